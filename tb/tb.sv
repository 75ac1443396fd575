`timescale 1ns/1ps

module tb;
  import qos_model_pkg::*;

  // CLOCKS
  real  period_ns;
  logic link_clk;
  logic hclk;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    link_clk = 1'b0;
    forever #(period_ns / 2.0) link_clk = ~link_clk;
  end

  // The fabric clock runs 0.2% slow against its 2.0 ns, so its phase to
  // link_clk walks through every value about every 250 hclk cycles.
  initial begin
    hclk = 1'b0;
    #0.37;
    forever #1.002 hclk = ~hclk;
  end

  // DUT
  logic          link_rst_n;
  logic          hresetn;
  logic [7:0]    net_req_valid;
  logic [7:0]    net_req_ready;
  logic [1023:0] net_req_desc;
  logic [7:0]    net_cpl_valid;
  logic [7:0]    net_cpl_ready;
  logic [255:0]  net_cpl_data;
  logic [7:0]    link_req_valid;
  logic [7:0]    link_req_ready;
  logic [1023:0] link_req_desc;
  logic [55:0]   link_req_tag;
  logic [7:0]    link_cpl_valid;
  logic [7:0]    link_cpl_ready;
  logic [255:0]  link_cpl_data;
  logic          ahb_hsel;
  logic [15:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          scan_en;
  logic [47:0]   scan_in;
  logic [47:0]   scan_out;

  qos_regulator dut (
    .link_clk       (link_clk),
    .hclk           (hclk),
    .link_rst_n     (link_rst_n),
    .hresetn        (hresetn),
    .net_req_valid  (net_req_valid),
    .net_req_ready  (net_req_ready),
    .net_req_desc   (net_req_desc),
    .net_cpl_valid  (net_cpl_valid),
    .net_cpl_ready  (net_cpl_ready),
    .net_cpl_data   (net_cpl_data),
    .link_req_valid (link_req_valid),
    .link_req_ready (link_req_ready),
    .link_req_desc  (link_req_desc),
    .link_req_tag   (link_req_tag),
    .link_cpl_valid (link_cpl_valid),
    .link_cpl_ready (link_cpl_ready),
    .link_cpl_data  (link_cpl_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // A single slave on the bus, so the bus ready is the slave's own.
  assign ahb_hready = ahb_hreadyout;

  // RUN STATE
  localparam int TENANT_CODES = 32;

  // Loop bounds are variables so that the simulator keeps the loops rolled.
  int     port_count = PORTS;
  int     tag_count = TAGS;
  int     code_count = TENANT_CODES;

  string  test_name;
  int     errors;
  int     max_errors = 20;
  longint cycle;
  int     tenants;
  partition_model regs[PORTS];
  logic [31:0]    scratch_model;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors, run %s stopped", errors, test_name);
      $finish;
    end
  endfunction

  // SCOREBOARD STATE
  typedef struct {
    logic [127:0] desc;
    longint       accept_cycle;
    bit           timed;
  } sent_t;

  typedef struct {
    logic [127:0] desc;
    bit           timed;
  } script_t;

  typedef struct {
    bit           valid;
    logic [127:0] desc;
    longint       present_cycle;
  } tag_entry_t;

  typedef struct {
    logic [31:0] data;
    longint      due;
    bit          stale;
  } link_cpl_t;

  sent_t       expected_desc[PORTS][PORTS][TENANT_CODES][$];  // [source][link port][tenant]
  int          inflight[PORTS][TENANT_CODES];                 // presented or accepted, not issued
  tag_entry_t  tag_table[PORTS][TAGS];
  int          outstanding_bytes[PORTS][TENANT_CODES];
  int          outstanding_peak[PORTS][TENANT_CODES];
  logic [31:0] expected_cpl[PORTS][PORTS][$];                 // [link port][network port]
  int          cpl_held_ahead[PORTS][PORTS][$];               // held-port completions taken before each one
  longint      issues_total[PORTS];
  longint      last_issue_cycle[PORTS];
  longint      rtt_cross_cycle[PORTS][TENANT_CODES];

  // uncontended latency, from acceptance on net_req to issue, less the crossbar
  int          latency_max;
  int          latency_count;
  longint      timed_accepts[$];

  // measurement window [window_first, window_last)
  longint      window_first;
  longint      window_last;
  int          window_issues[PORTS];
  int          window_completions[PORTS];
  int          window_tenant_issues[PORTS][TENANT_CODES];

  // HELD NETWORK PORT
  // A run may hold one network port's net_cpl_ready low. Per link port, the
  // bench counts that port's completions taken on link_cpl and delivered, and
  // for every other completion delivered, how many taken before it were
  // still waiting.
  localparam int MERGE_PAIR_LIMIT = 8;  // four in the pair's queue, two in each stage below it

  int held_port;                // -1 for none
  int held_taken[PORTS];
  int held_delivered[PORTS];
  int held_peak[PORTS];
  int held_flow[PORTS];         // completions delivered to other network ports

  // SOURCES
  localparam int DEST_FIXED       = 0;
  localparam int DEST_PERMUTATION = 1;
  localparam int DEST_RANDOM      = 2;
  localparam int DEST_AVOID       = 3;  // random, never source_dest

  bit      source_stream[PORTS];
  int      source_dest_mode[PORTS];
  int      source_dest[PORTS];
  int      source_tenants[PORTS][$];  // empty: every configured tenant
  int      source_len_low[PORTS];
  int      source_len_high[PORTS];
  int      source_cap[PORTS];         // per-tenant limit on descriptors in flight, 0 for none
  script_t script[PORTS][$];
  bit      source_busy[PORTS];
  script_t source_item[PORTS];
  int      permutation[PORTS];

  // LINK LAYER MODEL
  int          link_latency[PORTS];
  int          link_ready_percent[PORTS];
  link_cpl_t   link_pending[PORTS][$];
  logic [31:0] link_inject[PORTS][$];
  bit          link_present_active[PORTS];
  longint      link_present_cycle[PORTS];
  logic [127:0] link_present_desc[PORTS];
  logic [6:0]  link_present_tag[PORTS];

  // COMPLETION SINKS
  int          sink_ready_percent[PORTS];
  bit          sink_present_active[PORTS];
  logic [31:0] sink_present_data[PORTS];

  // LINK RESET TRACKING
  // The bench judges nothing before the first reset has acted. A reset
  // reaches the logic's reset input on the fifth edge after the pin changes
  // and acts on the sixth, so what the seventh edge samples after a fall is
  // in reset: the scoreboard drops what was in flight, and every link-side
  // port must stay closed through the sixth edge after the pin rises.
  int     link_low_cycles;
  bit     link_armed;
  int     link_resets;
  longint link_release_cycle;

  // DROP TRACKING
  // Cycle in which the last dropped completion was taken on link_cpl
  longint drop_cycle[PORTS];
  int     drop_total[PORTS];
  real    link_edge_ns;  // time of the last link_clk edge

  // TAG VERDICT TRACKING
  typedef struct {
    logic [31:0] data;
    longint      cycle;
    bit          dropped;
  } taken_t;

  typedef struct {
    int     tag;
    longint cycle;
  } issued_t;

  longint  tag_end_cycle[PORTS][TAGS];  // cycle whose edge took the completion that ended the tag
  bit      link_log_on;
  taken_t  link_taken[PORTS][$];
  issued_t link_issued[PORTS][$];
  longint  cpl_delivered[PORTS];         // network completions, by the link port they came from

  function automatic bit in_drain();
    return (cycle - link_release_cycle) < DRAIN_CYCLES;
  endfunction

  function automatic void count_presented(int port, bit add);
    int dest;
    int tenant;
    dest = desc_port(source_item[port].desc);
    tenant = desc_tenant(source_item[port].desc);
    if (tenant < tenants) inflight[dest][tenant] += add ? 1 : -1;
  endfunction

  function automatic void link_reset_acted();
    for (int source = 0; source < port_count; source++) begin
      for (int port = 0; port < port_count; port++) begin
        for (int tenant = 0; tenant < code_count; tenant++) expected_desc[source][port][tenant].delete();
      end
    end
    for (int port = 0; port < port_count; port++) begin
      for (int tenant = 0; tenant < code_count; tenant++) begin
        inflight[port][tenant] = 0;
        outstanding_bytes[port][tenant] = 0;
      end
      for (int tag = 0; tag < tag_count; tag++) tag_table[port][tag].valid = 1'b0;
      for (int index = 0; index < link_pending[port].size(); index++) link_pending[port][index].stale = 1'b1;
      for (int source = 0; source < port_count; source++) begin
        expected_cpl[port][source].delete();
        cpl_held_ahead[port][source].delete();
      end
      held_taken[port] = 0;
      held_delivered[port] = 0;
      link_present_active[port] = 1'b0;
      sink_present_active[port] = 1'b0;
      if (regs[port] != null) regs[port].reset();
    end
    for (int source = 0; source < port_count; source++) begin
      if (source_busy[source]) count_presented(source, 1'b1);
    end
    scratch_model = '0;
    link_resets++;
    link_armed = 1'b1;
  endfunction

  // SOURCE ITEMS
  function automatic bit next_source_item(int port, output script_t item);
    int dest;
    int tenant;
    int length;
    int candidates[$];
    item.timed = 1'b0;
    item.desc = '0;
    if (script[port].size() > 0) begin
      item = script[port].pop_front();
      return 1'b1;
    end
    if (!source_stream[port]) return 1'b0;
    case (source_dest_mode[port])
      DEST_PERMUTATION: dest = permutation[port];
      DEST_RANDOM:      dest = int'($urandom_range(PORTS - 1));
      DEST_AVOID:       dest = (source_dest[port] + 1 + int'($urandom_range(PORTS - 2))) % PORTS;
      default:          dest = source_dest[port];
    endcase
    if (source_tenants[port].size() > 0) begin
      candidates = source_tenants[port];
    end else begin
      for (int index = 0; index < tenants; index++) candidates.push_back(index);
    end
    if (source_cap[port] > 0) begin
      tenant = -1;
      foreach (candidates[index]) begin
        if (inflight[dest][candidates[index]] < source_cap[port] &&
            (tenant < 0 || inflight[dest][candidates[index]] < inflight[dest][tenant])) begin
          tenant = candidates[index];
        end
      end
      if (tenant < 0) return 1'b0;
    end else begin
      tenant = candidates[$urandom_range(candidates.size() - 1)];
    end
    length = int'($urandom_range(source_len_high[port], source_len_low[port]));
    item.desc = {$urandom, $urandom, $urandom, $urandom};
    item.desc[2:0] = 3'(dest);
    item.desc[7:3] = 5'(tenant);
    item.desc[15:8] = 8'(length - 1);
    return 1'b1;
  endfunction

  function automatic void new_permutation();
    int other;
    int swap;
    for (int index = 0; index < port_count; index++) permutation[index] = index;
    for (int index = port_count - 1; index > 0; index--) begin
      other = int'($urandom_range(index));
      swap = permutation[index];
      permutation[index] = permutation[other];
      permutation[other] = swap;
    end
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return int'($urandom_range(99)) < percent;
  endfunction

  // SCOREBOARD EVENTS
  function automatic void accept_descriptor(int source);
    sent_t  entry;
    int     dest;
    int     tenant;
    entry.desc = source_item[source].desc;
    entry.accept_cycle = cycle;
    entry.timed = source_item[source].timed;
    dest = desc_port(entry.desc);
    tenant = desc_tenant(entry.desc);
    if (entry.timed) timed_accepts.push_back(cycle);
    if (tenant >= tenants) begin
      regs[dest].discard_count++;
    end else begin
      expected_desc[source][dest][tenant].push_back(entry);
    end
    source_busy[source] = 1'b0;
  endfunction

  function automatic void issue_descriptor(int port, logic [127:0] desc, int tag, longint present_cycle);
    int        source;
    int        tenant;
    int        latency;
    sent_t     entry;
    link_cpl_t completion;

    if (in_drain()) fail($sformatf("link port %0d issued during the drain, %0d cycles after reset", port, cycle - link_release_cycle));
    source = desc_port(desc);
    tenant = desc_tenant(desc);
    if (tenant >= tenants || expected_desc[source][port][tenant].size() == 0) begin
      fail($sformatf("link port %0d issued an unexpected descriptor %h (source %0d tenant %0d)", port, desc, source, tenant));
    end else begin
      entry = expected_desc[source][port][tenant].pop_front();
      inflight[port][tenant]--;
      if (desc !== desc_with_port(entry.desc, source)) begin
        fail($sformatf("link port %0d descriptor %h, expected %h (source %0d tenant %0d, in order)", port, desc,
                       desc_with_port(entry.desc, source), source, tenant));
      end
      if (entry.timed) begin
        latency = int'(cycle - entry.accept_cycle) - XBAR_CYCLES;
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        $display("latency link port %0d tenant %0d length %0d: %0d cycles", port, tenant, desc_len(desc), latency);
        if (latency > PORT_BOUND) fail($sformatf("latency %0d cycles above the bound of %0d", latency, PORT_BOUND));
      end
    end

    if (tag_table[port][tag].valid) begin
      fail($sformatf("link port %0d issued tag %0d while it is outstanding", port, tag));
    end else if (tag_end_cycle[port][tag] == cycle) begin
      fail($sformatf("link port %0d issued tag %0d at the edge that took its completion", port, tag));
    end
    if (link_log_on) link_issued[port].push_back('{tag, cycle});
    tag_table[port][tag].valid = 1'b1;
    tag_table[port][tag].desc = desc;
    tag_table[port][tag].present_cycle = present_cycle;
    if (tenant < TENANT_CODES) begin
      outstanding_bytes[port][tenant] += desc_len(desc);
      if (outstanding_bytes[port][tenant] > outstanding_peak[port][tenant]) begin
        outstanding_peak[port][tenant] = outstanding_bytes[port][tenant];
      end
    end
    if (regs[port] != null) regs[port].issue_count++;
    issues_total[port]++;
    last_issue_cycle[port] = cycle;
    if (cycle >= window_first && cycle < window_last) begin
      window_issues[port]++;
      if (tenant < TENANT_CODES) window_tenant_issues[port][tenant]++;
    end

    completion.data = link_completion(tag, 2'($urandom));
    completion.due = cycle + link_latency[port];
    completion.stale = 1'b0;
    link_pending[port].push_back(completion);
  endfunction

  function automatic void take_link_completion(int port, link_cpl_t completion);
    int          tag;
    int          source;
    int          tenant;
    int          rtt;
    logic [127:0] desc;
    if (completion.stale || in_drain()) begin
      if (!completion.stale) fail($sformatf("link port %0d: a new completion was taken during the drain", port));
      return;
    end
    tag = int'(completion.data[6:0]);
    if (completion.data[31:9] != 0 || !tag_table[port][tag].valid) begin
      regs[port].drop();
      drop_cycle[port] = cycle;
      drop_total[port]++;
      if (link_log_on) link_taken[port].push_back('{completion.data, cycle, 1'b1});
      return;
    end
    if (link_log_on) link_taken[port].push_back('{completion.data, cycle, 1'b0});
    desc = tag_table[port][tag].desc;
    tag_table[port][tag].valid = 1'b0;
    tag_end_cycle[port][tag] = cycle;
    source = desc_port(desc);
    tenant = desc_tenant(desc);
    outstanding_bytes[port][tenant] -= desc_len(desc);
    rtt = int'(cycle - tag_table[port][tag].present_cycle) + 2;
    regs[port].completion(tenant, rtt);
    if (rtt_cross_cycle[port][tenant] < 0 &&
        regs[port].rtt_average[tenant] > regs[port].settings[tenant].rtt_target) begin
      rtt_cross_cycle[port][tenant] = cycle;
    end
    expected_cpl[port][source].push_back(net_completion(desc, port, completion.data[8:7]));
    cpl_held_ahead[port][source].push_back(held_taken[port]);
    if (source == held_port) held_taken[port]++;
  endfunction

  function automatic void deliver_completion(int source, logic [31:0] data);
    int          port;
    int          held;
    logic [31:0] expected;
    port = int'(data[2:0]);
    cpl_delivered[port]++;
    if (cycle >= window_first && cycle < window_last) window_completions[source]++;
    if (expected_cpl[port][source].size() == 0) begin
      fail($sformatf("network port %0d got an unexpected completion %h", source, data));
      return;
    end
    expected = expected_cpl[port][source].pop_front();
    if (data !== expected) begin
      fail($sformatf("network port %0d completion %h, expected %h (from link port %0d, in order)", source, data,
                     expected, port));
    end

    // A partition's completions leave it in order, so every held-port
    // completion taken before this one had entered the merge when this one
    // did.
    held = cpl_held_ahead[port][source].pop_front() - held_delivered[port];
    if (source == held_port) begin
      held_delivered[port]++;
    end else if (held_port >= 0) begin
      held_flow[port]++;
      if (held > held_peak[port]) held_peak[port] = held;
      if (held > MERGE_PAIR_LIMIT) begin
        fail($sformatf("network port %0d got a completion from link port %0d behind %0d for held network port %0d, limit %0d",
                       source, port, held, held_port, MERGE_PAIR_LIMIT));
      end
    end
  endfunction

  // A tag whose completion is taken at this edge may not be on link_req in
  // this cycle, because it may be handed out again only in the next one.
  function automatic bit tag_busy(int port, int tag);
    return tag_table[port][tag].valid || tag_end_cycle[port][tag] == cycle;
  endfunction

  function automatic int tags_outstanding(int port);
    int total;
    total = 0;
    for (int tag = 0; tag < tag_count; tag++) if (tag_table[port][tag].valid) total++;
    return total;
  endfunction

  function automatic int queued_descriptors(int port);
    int total;
    total = 0;
    for (int source = 0; source < port_count; source++) begin
      for (int tenant = 0; tenant < code_count; tenant++) total += expected_desc[source][port][tenant].size();
    end
    return total;
  endfunction

  // completions taken on link_cpl and not yet delivered to the network
  function automatic int undelivered(int port);
    int total;
    total = 0;
    for (int source = 0; source < port_count; source++) total += expected_cpl[port][source].size();
    return total;
  endfunction

  // CYCLE ENGINE
  // Every stream port is sampled and driven here: handshakes are taken from
  // the values before the edge, and the next values go out by nonblocking
  // assignment.
  logic [7:0]    next_net_req_valid;
  logic [1023:0] next_net_req_desc;
  logic [7:0]    next_net_cpl_ready;
  logic [7:0]    next_link_req_ready;
  logic [7:0]    next_link_cpl_valid;
  logic [255:0]  next_link_cpl_data;

  always @(posedge link_clk) begin
    bit           closed;
    logic [127:0] desc;
    logic [31:0]  data;
    link_cpl_t    completion;

    // link reset
    if (!link_rst_n) begin
      link_low_cycles++;
      if (link_low_cycles == RESET_STAGES + 2) link_reset_acted();
    end else if (link_low_cycles > 0) begin
      link_low_cycles = 0;
      link_release_cycle = cycle;
    end
    closed = link_low_cycles > RESET_STAGES + 1 || (link_armed && link_low_cycles == 0 && cycle - link_release_cycle <= RESET_STAGES);

    // A reset may withdraw a valid, so held outputs are not tracked while
    // link_rst_n is low.
    if (link_low_cycles > 0) begin
      for (int port = 0; port < port_count; port++) begin
        link_present_active[port] = 1'b0;
        sink_present_active[port] = 1'b0;
      end
    end

    if (closed) begin
      if (net_req_ready != 0 || link_cpl_ready != 0 || net_cpl_valid != 0 || link_req_valid != 0) begin
        fail($sformatf("a link-side port is open during link reset (net_req_ready %b link_cpl_ready %b net_cpl_valid %b link_req_valid %b)",
                       net_req_ready, link_cpl_ready, net_cpl_valid, link_req_valid));
      end
    end
    if (link_armed && link_low_cycles <= RESET_STAGES + 1) begin
      if (cycle == link_release_cycle + DRAIN_CYCLES) begin
        for (int port = 0; port < port_count; port++) begin
          foreach (link_pending[port][index]) begin
            if (link_pending[port][index].stale) begin
              fail($sformatf("link port %0d: a completion from before the reset was not taken during the drain", port));
              break;
            end
          end
        end
      end
      if (cycle == link_release_cycle + DRAIN_CYCLES + 64) begin
        for (int port = 0; port < port_count; port++) if (regs[port] != null) regs[port].drain = 1'b0;
      end

      // network requests
      for (int source = 0; source < port_count; source++) begin
        if (net_req_valid[source] && net_req_ready[source]) accept_descriptor(source);
      end

      // A completion is judged before an issue at the same edge, so one that
      // arrives with the issue of its tag is dropped.
      for (int port = 0; port < port_count; port++) begin
        if (link_cpl_valid[port] && link_cpl_ready[port]) begin
          completion = link_pending[port].pop_front();
          take_link_completion(port, completion);
        end
      end

      // link requests
      for (int port = 0; port < port_count; port++) begin
        desc = link_req_desc[port*128 +: 128];
        if (link_req_valid[port]) begin
          if (!link_present_active[port]) begin
            link_present_active[port] = link_low_cycles == 0;
            link_present_cycle[port] = cycle;
            link_present_desc[port] = desc;
            link_present_tag[port] = link_req_tag[port*7 +: 7];
            if (link_present_active[port] && !link_req_ready[port] && tag_busy(port, int'(link_present_tag[port]))) begin
              fail($sformatf("link port %0d presented tag %0d while it is outstanding", port, link_present_tag[port]));
            end
          end else if (desc !== link_present_desc[port] || link_req_tag[port*7 +: 7] !== link_present_tag[port]) begin
            fail($sformatf("link port %0d changed its descriptor before the transfer", port));
          end
          if (link_req_ready[port]) begin
            link_present_active[port] = 1'b0;
            issue_descriptor(port, desc, int'(link_req_tag[port*7 +: 7]), link_present_cycle[port]);
          end
        end else if (link_present_active[port]) begin
          fail($sformatf("link port %0d dropped link_req_valid before the transfer", port));
          link_present_active[port] = 1'b0;
        end
      end

      // network completions
      for (int source = 0; source < port_count; source++) begin
        data = net_cpl_data[source*32 +: 32];
        if (net_cpl_valid[source]) begin
          if (!sink_present_active[source]) begin
            sink_present_active[source] = link_low_cycles == 0;
            sink_present_data[source] = data;
          end else if (data !== sink_present_data[source]) begin
            fail($sformatf("network port %0d changed its completion before the transfer", source));
          end
          if (net_cpl_ready[source]) begin
            sink_present_active[source] = 1'b0;
            deliver_completion(source, data);
          end
        end else if (sink_present_active[source]) begin
          fail($sformatf("network port %0d dropped net_cpl_valid before the transfer", source));
          sink_present_active[source] = 1'b0;
        end
      end
    end

    // next values
    new_permutation();
    next_net_req_valid = '0;
    next_net_req_desc = net_req_desc;
    next_net_cpl_ready = '0;
    next_link_req_ready = '0;
    next_link_cpl_valid = '0;
    next_link_cpl_data = link_cpl_data;
    if (link_armed) begin
      for (int source = 0; source < port_count; source++) begin
        if (!source_busy[source] && next_source_item(source, source_item[source])) begin
          source_busy[source] = 1'b1;
          count_presented(source, 1'b1);
        end
        next_net_req_valid[source] = source_busy[source];
        if (source_busy[source]) next_net_req_desc[source*128 +: 128] = source_item[source].desc;
        next_net_cpl_ready[source] = chance(sink_ready_percent[source]);
      end
      for (int port = 0; port < port_count; port++) begin
        next_link_req_ready[port] = chance(link_ready_percent[port]);
        // Injected completions go to the front, but never in place of one
        // that is already presented.
        if (!(link_cpl_valid[port] && !link_cpl_ready[port])) begin
          while (link_inject[port].size() > 0) begin
            completion.data = link_inject[port].pop_back();
            completion.due = cycle;
            completion.stale = 1'b0;
            link_pending[port].push_front(completion);
          end
        end
        if (link_pending[port].size() > 0 && link_pending[port][0].due <= cycle + 1) begin
          next_link_cpl_valid[port] = 1'b1;
          next_link_cpl_data[port*32 +: 32] = link_pending[port][0].data;
        end
      end
    end

    net_req_valid  <= next_net_req_valid;
    net_req_desc   <= next_net_req_desc;
    net_cpl_ready  <= next_net_cpl_ready;
    link_req_ready <= next_link_req_ready;
    link_cpl_valid <= next_link_cpl_valid;
    link_cpl_data  <= next_link_cpl_data;
    link_edge_ns = $realtime;
    cycle++;
  end

  // AHB MONITOR
  // The first reset starts from an unknown state and is judged once it has
  // acted. Every later one is judged from its first edge, and once more
  // just after the pin falls.
  localparam real FALL_SAMPLE_NS = 0.05;

  int  hclk_low_cycles;
  int  hclk_high_cycles;
  bit  ahb_armed;
  bit  ahb_error_first;
  int  fabric_reset_edges;  // edges judged with hresetn low
  int  fabric_reset_falls;  // falls judged before the next edge

  always @(posedge hclk) begin
    if (!hresetn) begin
      hclk_low_cycles++;
      hclk_high_cycles = 0;
      if (ahb_armed || hclk_low_cycles > RESET_STAGES + 1) begin
        ahb_armed = 1'b1;
        fabric_reset_edges++;
        if (!ahb_hreadyout || ahb_hresp) begin
          fail($sformatf("hreadyout low or hresp ERROR while the AHB slave is in reset, edge %0d after hresetn fell",
                         hclk_low_cycles));
        end
      end
      ahb_error_first = 1'b0;
    end else begin
      hclk_low_cycles = 0;
      hclk_high_cycles++;
      // From the pin's rise until its logic leaves reset, the slave refuses a
      // transfer with the same two-cycle ERROR as any other.
      if (ahb_armed) begin
        if (ahb_hresp && ahb_hreadyout && !ahb_error_first) fail("ERROR response without its first cycle");
        if (ahb_error_first && !(ahb_hresp && ahb_hreadyout)) fail("ERROR response not completed in its second cycle");
        ahb_error_first = ahb_hresp && !ahb_hreadyout;
      end
    end
  end

  always @(negedge hresetn) begin
    if (ahb_armed) begin
      #(FALL_SAMPLE_NS);
      if (!hresetn) begin
        fabric_reset_falls++;
        if (!ahb_hreadyout || ahb_hresp) fail("hreadyout low or hresp ERROR right after hresetn fell");
      end
    end
  end

  // AHB MASTER
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int         AHB_WAIT_LIMIT = 4000;

  // The simulator runs nonblocking assignments in initial blocks as blocking
  // ones, so tasks drive their outputs a picosecond after the edge instead.
  localparam real SKEW_NS = 0.001;

  event ahb_address_taken;
  int   ahb_last_waits;
  bit   ahb_last_aborted;

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
  endtask

  // Called right after an hclk edge when 'immediate' is set, so the address
  // phase is presented in the cycle that follows that edge.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input bit immediate,
                              output logic [31:0] rdata, output bit error);
    int count;
    rdata = '0;
    error = 1'b0;
    ahb_last_aborted = 1'b0;
    ahb_last_waits = 0;
    if (!immediate) begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_last_aborted = 1'b1;
        return;
      end
    end
    #(SKEW_NS);
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;

    // address phase
    count = 0;
    do begin
      @(posedge hclk);
      count++;
      if (!hresetn) begin
        ahb_last_aborted = 1'b1;
        return;
      end
    end while (!ahb_hready && count < AHB_WAIT_LIMIT);
    -> ahb_address_taken;
    #(SKEW_NS);
    if (hresetn) ahb_idle();
    ahb_hwdata = wdata;

    // data phase
    count = 0;
    do begin
      @(posedge hclk);
      count++;
      if (!hresetn) begin
        ahb_last_aborted = 1'b1;
        return;
      end
    end while (!ahb_hreadyout && count < AHB_WAIT_LIMIT);
    if (count >= AHB_WAIT_LIMIT) fail($sformatf("AHB transfer to %h did not end", address));
    ahb_last_waits = count;
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  function automatic logic [15:0] register_address(int target, logic [11:0] offset);
    return {4'(target), offset};
  endfunction

  task automatic reg_read(input int target, input logic [11:0] offset, output logic [31:0] data, output bit error);
    ahb_transfer(1'b0, register_address(target, offset), '0, 3'd2, 1'b0, data, error);
  endtask

  task automatic reg_write(input int target, input logic [11:0] offset, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    ahb_transfer(1'b1, register_address(target, offset), data, 3'd2, 1'b0, unused, error);
  endtask

  // Expected value of a register; returns 0 where the bench cannot know it.
  function automatic bit expected_register(int target, logic [11:0] offset, bit idle, output logic [31:0] value);
    value = '0;
    if (target == TOP_TARGET) begin
      case (offset)
        TOP_ID:     value = TOP_ID_VALUE;
        TOP_STATUS: value = '0;
        TIMESTAMP:  return 1'b0;
        SCRATCH:    value = scratch_model;
        default:    value = '0;
      endcase
      return 1'b1;
    end
    return regs[target].expect_read(offset, idle, value);
  endfunction

  task automatic check_register(int target, logic [11:0] offset, bit idle);
    logic [31:0] data;
    logic [31:0] expected;
    int          slack;
    bit          error;
    reg_read(target, offset, data, error);
    if (error) begin
      fail($sformatf("read of %h ended with ERROR", register_address(target, offset)));
    end else if (expected_register(target, offset, idle, expected)) begin
      slack = (target == TOP_TARGET) ? 0 : regs[target].read_slack(offset);
      if (data < expected || data > expected + 32'(slack)) begin
        if (slack == 0) fail($sformatf("read of %h returned %h, expected %h", register_address(target, offset), data, expected));
        else fail($sformatf("read of %h returned %h, expected %h to %h", register_address(target, offset), data, expected,
                            expected + 32'(slack)));
      end
    end
  endtask

  task automatic write_register(int target, logic [11:0] offset, logic [31:0] data);
    bit error;
    reg_write(target, offset, data, error);
    if (error) begin
      fail($sformatf("write of %h ended with ERROR", register_address(target, offset)));
    end else if (target == TOP_TARGET) begin
      if (offset == SCRATCH) scratch_model = data;
    end else begin
      regs[target].write(offset, data);
    end
  endtask

  function automatic logic [11:0] setting(int tenant, int field);
    return SETTINGS_BASE + 12'(TENANT_STRIDE * tenant + field);
  endfunction

  function automatic logic [11:0] state(int tenant, int field);
    return STATE_BASE + 12'(TENANT_STRIDE * tenant + field);
  endfunction

  task automatic read_value(int target, logic [11:0] offset, output logic [31:0] data);
    bit error;
    reg_read(target, offset, data, error);
    if (error) fail($sformatf("read of %h ended with ERROR", register_address(target, offset)));
  endtask

  // RUN CONTROL
  task automatic wait_cycles(int count);
    repeat (count) @(posedge link_clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge link_clk);
  endtask

  function automatic void stop_sources();
    for (int source = 0; source < port_count; source++) source_stream[source] = 1'b0;
  endfunction

  function automatic void start_source(int source, int dest_mode, int dest, int len_low, int len_high, int cap = 0);
    source_dest_mode[source] = dest_mode;
    source_dest[source] = dest;
    source_len_low[source] = len_low;
    source_len_high[source] = len_high;
    source_cap[source] = cap;
    source_stream[source] = 1'b1;
  endfunction

  function automatic void send(int source, int dest, int tenant, int length, bit timed);
    script_t item;
    item.desc = {$urandom, $urandom, $urandom, $urandom};
    item.desc[2:0] = 3'(dest);
    item.desc[7:3] = 5'(tenant);
    item.desc[15:8] = 8'(length - 1);
    item.timed = timed;
    script[source].push_back(item);
  endfunction

  function automatic void set_link(int ready_percent, int latency);
    for (int port = 0; port < port_count; port++) begin
      link_ready_percent[port] = ready_percent;
      link_latency[port] = latency;
    end
  endfunction

  function automatic void set_sinks(int ready_percent);
    for (int source = 0; source < port_count; source++) sink_ready_percent[source] = ready_percent;
  endfunction

  function automatic bit traffic_left();
    for (int source = 0; source < port_count; source++) begin
      if (source_busy[source] || script[source].size() > 0) return 1'b1;
      for (int port = 0; port < port_count; port++) begin
        for (int tenant = 0; tenant < code_count; tenant++) begin
          if (expected_desc[source][port][tenant].size() > 0) return 1'b1;
        end
        if (expected_cpl[port][source].size() > 0) return 1'b1;
      end
    end
    for (int port = 0; port < port_count; port++) begin
      if (link_pending[port].size() > 0 || link_inject[port].size() > 0) return 1'b1;
      for (int tag = 0; tag < tag_count; tag++) if (tag_table[port][tag].valid) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void report_left();
    for (int source = 0; source < port_count; source++) begin
      for (int port = 0; port < port_count; port++) begin
        for (int tenant = 0; tenant < code_count; tenant++) begin
          if (expected_desc[source][port][tenant].size() > 0) begin
            fail($sformatf("%0d descriptors from network port %0d to link port %0d tenant %0d never left",
                           expected_desc[source][port][tenant].size(), source, port, tenant));
          end
        end
        if (expected_cpl[port][source].size() > 0) begin
          fail($sformatf("%0d completions from link port %0d never reached network port %0d",
                         expected_cpl[port][source].size(), port, source));
        end
      end
      if (source_busy[source]) fail($sformatf("network port %0d: descriptor never accepted", source));
    end
    for (int port = 0; port < port_count; port++) begin
      if (link_pending[port].size() > 0) fail($sformatf("link port %0d: %0d completions never taken", port, link_pending[port].size()));
    end
  endfunction

  // Stops the sources and waits until every descriptor and completion has
  // left, then lets the token buckets refill.
  task automatic quiesce(int limit = 20000);
    longint deadline;
    stop_sources();
    set_sinks(100);
    for (int port = 0; port < port_count; port++) link_ready_percent[port] = 100;
    deadline = cycle + limit;
    while (traffic_left() && cycle < deadline) @(posedge link_clk);
    if (traffic_left()) report_left();
    wait_cycles(64);
  endtask

  task automatic wait_drain_end();
    logic [31:0] data;
    wait_until_cycle(link_release_cycle + DRAIN_CYCLES + 64);
    for (int port = 0; port < port_count; port++) begin
      read_value(port, STATUS, data);
      if (data[STATUS_DRAIN]) fail($sformatf("partition %0d still drains %0d cycles after reset", port, cycle - link_release_cycle));
    end
  endtask

  // Opens a measurement window 'delay' cycles ahead and waits for its end.
  task automatic measure(int delay, int length);
    for (int port = 0; port < port_count; port++) begin
      window_issues[port] = 0;
      window_completions[port] = 0;
      for (int tenant = 0; tenant < code_count; tenant++) window_tenant_issues[port][tenant] = 0;
    end
    window_first = cycle + delay;
    window_last = window_first + length;
    wait_until_cycle(window_last + 1);
  endtask

  function automatic int window_total(bit completions);
    int total;
    total = 0;
    for (int port = 0; port < port_count; port++) total += completions ? window_completions[port] : window_issues[port];
    return total;
  endfunction

  // Counters and state of every partition once the block is idle.
  task automatic check_idle(int full_ports[$], int tenant_list[$]);
    for (int port = 0; port < port_count; port++) begin
      check_register(port, STATUS, 1'b1);
      check_register(port, ISSUE_COUNT, 1'b1);
      check_register(port, CPL_COUNT, 1'b1);
      check_register(port, DROP_COUNT, 1'b1);
      check_register(port, DISCARD_COUNT, 1'b1);
    end
    foreach (full_ports[index]) begin
      foreach (tenant_list[entry]) begin
        for (int field = 0; field < 'h18; field += 4) begin
          check_register(full_ports[index], state(tenant_list[entry], field), 1'b1);
        end
      end
    end
  endtask

  task automatic check_counters();
    int none[$];
    check_idle(none, none);
  endtask

  // START-UP
  // Both resets are asserted together from the first instant, with the
  // design in whatever state it starts in, and held for their minimum length.
  task automatic start_up();
    logic [31:0] data;
    bit          error;
    longint      deadline;

    fork
      begin
        repeat (LINK_RESET_MIN) @(posedge link_clk);
        #(SKEW_NS);
        link_rst_n = 1'b1;
      end
      begin
        repeat (HCLK_RESET_MIN) @(posedge hclk);
        #(SKEW_NS);
        hresetn = 1'b1;
      end
    join
    wait_cycles(32);

    reg_read(TOP_TARGET, TOP_ID, data, error);
    if (error || data !== TOP_ID_VALUE) fail($sformatf("TOP_ID read %h (error %0d)", data, error));
    deadline = cycle + 400;
    do begin
      reg_read(TOP_TARGET, TOP_STATUS, data, error);
    end while (data[0] && cycle < deadline);
    if (data !== 32'h0) fail($sformatf("TOP_STATUS still %h after link reset", data));

    reg_read(0, CONFIG, data, error);
    tenants = int'(data[4:0]);
    $display("run %s: TENANTS = %0d, CONFIG %h", test_name, tenants, data);
    if (!(tenants inside {12, 16, 20, 24})) begin
      fail($sformatf("CONFIG gives %0d tenants", tenants));
      tenants = 16;
    end
    for (int port = 0; port < port_count; port++) regs[port] = new(tenants);
    for (int port = 0; port < port_count; port++) check_register(port, CONFIG, 1'b0);
  endtask

  // RUN: workload
  // Power-virus load: every port and tenant back to back, random bits, a new
  // destination permutation every cycle. Covers R1, R2, R5, R6, R7, R11 and S2.
  task automatic run_workload();
    int   lowest;
    real  issue_rate;
    real  completion_rate;
    int   all_tenants[$];

    wait_drain_end();
    set_link(100, 126);
    set_sinks(100);
    for (int source = 0; source < port_count; source++) start_source(source, DEST_PERMUTATION, 0, 1, 256);
    measure(600, 2048);
    $display("FIGURE window_start_ns %0.0f", real'(window_first) * period_ns);
    $display("FIGURE window_end_ns %0.0f", real'(window_last) * period_ns);

    lowest = window_issues[0];
    for (int port = 1; port < port_count; port++) if (window_issues[port] < lowest) lowest = window_issues[port];
    issue_rate = real'(window_total(1'b0)) / 2048.0;
    completion_rate = real'(window_total(1'b1)) / 2048.0;
    $display("FIGURE issue_per_cycle %0.3f", issue_rate);
    $display("FIGURE port_issue_per_cycle %0.3f", real'(lowest) / 2048.0);
    $display("completions per cycle %0.3f", completion_rate);
    if (completion_rate < 0.99 * issue_rate) fail($sformatf("completion rate %0.3f below issue rate %0.3f", completion_rate, issue_rate));

    quiesce();
    for (int tenant = 0; tenant < tenants; tenant++) all_tenants.push_back(tenant);
    check_idle('{0, 5}, all_tenants);
    for (int port = 0; port < port_count; port++) begin
      for (int tenant = 0; tenant < tenants; tenant++) check_register(port, state(tenant, RTT_AVG), 1'b1);
    end
  endtask

  // RUN: latency
  // Uncontended acceptance-to-issue latency, and the deficit a lone tenant
  // carries between picks. Covers R1, S5 and S6.
  task automatic run_latency();
    logic [31:0] data;
    longint      first_accept;
    longint      refill_first[2];
    longint      refill_last[2];
    int          tokens_first;

    wait_drain_end();
    set_link(100, 126);
    set_sinks(100);

    // a lone descriptor per link port, deficit 0 after reset and drain
    for (int port = 0; port < port_count; port++) begin
      send((port + 3) % PORTS, port, (port * 5) % tenants, int'($urandom_range(256, 1)), 1'b1);
      wait_cycles(40);
    end

    // quantum written below the floor, 256-byte descriptors
    write_register(5, setting(6, QUANTUM), 32'd64);
    check_register(5, setting(6, QUANTUM), 1'b0);
    send(2, 5, 6, 256, 1'b1);
    wait_cycles(40);
    send(2, 5, 6, 256, 1'b1);
    wait_cycles(40);

    // four 64-byte descriptors in consecutive cycles with 256 tokens
    write_register(1, setting(2, RATE), 32'd1);
    check_register(1, setting(2, RATE), 1'b0);
    write_register(1, setting(2, BURST), 32'd256);
    check_register(1, setting(2, RATE), 1'b0);
    wait_cycles(20);
    read_value(1, state(2, TOKENS), data);
    if (data !== 32'd4096) fail($sformatf("TOKENS %0d after BURST was lowered, expected 4096 left alone", data));
    for (int index = 0; index < 16; index++) send(0, 1, 2, 256, 1'b0);

    // the bucket refills by RATE in every cycle between the two reads
    wait_cycles(80);
    refill_first[0] = cycle;
    read_value(1, state(2, TOKENS), data);
    refill_first[1] = cycle;
    tokens_first = sign_extend(data, 18);
    wait_cycles(60);
    refill_last[0] = cycle;
    read_value(1, state(2, TOKENS), data);
    refill_last[1] = cycle;
    if (sign_extend(data, 18) - tokens_first < refill_last[0] - refill_first[1] ||
        sign_extend(data, 18) - tokens_first > refill_last[1] - refill_first[0]) begin
      fail($sformatf("TOKENS went from %0d to %0d at RATE 1 in %0d to %0d cycles", tokens_first, sign_extend(data, 18),
                     refill_last[0] - refill_first[1], refill_last[1] - refill_first[0]));
    end
    wait_cycles(60);
    read_value(1, state(2, TOKENS), data);
    if (sign_extend(data, 18) > 256 || sign_extend(data, 18) < 0) fail($sformatf("TOKENS %0d while refilling", sign_extend(data, 18)));
    wait_cycles(300);
    read_value(1, state(2, TOKENS), data);
    if (data !== 32'd256) fail($sformatf("TOKENS %0d before the burst, expected 256", data));
    regs[1].tokens_known[2] = 1'b1;
    for (int index = 0; index < 4; index++) send(0, 1, 2, 64, 1'b1);
    wait_cycles(40);
    first_accept = timed_accepts[timed_accepts.size() - 4];
    for (int index = 1; index < 4; index++) begin
      if (timed_accepts[timed_accepts.size() - 4 + index] != first_accept + index) begin
        fail("the four descriptors were not accepted in consecutive cycles");
      end
    end

    $display("FIGURE issue_latency_cycles %0d", latency_max);
    if (latency_count != PORTS + 2 + 4) fail($sformatf("%0d timed descriptors seen", latency_count));
    quiesce();
    wait_cycles(300);
    check_idle({1, 5}, {2, 6});

    write_register(1, setting(2, RATE), 32'd256);
    write_register(1, setting(2, BURST), 32'd4096);
    check_deficit_carry();
    check_counters();
  endtask

  // Every tenant of every port alone at QUANTUM 544, behind a 768-byte
  // window, with five 256-byte descriptors. The round restart leaves a
  // deficit of 288, so the tenant is still eligible after its second pick
  // and takes a third without a restart. The window then holds the deficit
  // still for the read.
  localparam int CARRY_QUANTUM = 544;
  localparam int CARRY_WINDOW  = 768;
  localparam int CARRY_SENDS   = 5;
  localparam int CARRY_LATENCY = 400;

  task automatic check_deficit_carry();
    port_model   lone;
    int          expected_deficit;
    int          expected_picks;
    int          tenant;
    longint      issues_before[PORTS];
    logic [31:0] data;

    lone = new(tenants, SETTLE_CYCLES, 1 << 20);
    lone.settings[0].quantum = CARRY_QUANTUM;
    lone.state[0].window = CARRY_WINDOW;
    for (int index = 0; index < CARRY_SENDS; index++) lone.accept(0, 256);
    for (int step = 0; step < 40; step++) void'(lone.step());
    expected_deficit = lone.state[0].deficit;
    expected_picks = lone.picks[0];
    $display("lone tenant at QUANTUM %0d: %0d picks, DEFICIT %0d", CARRY_QUANTUM, expected_picks, expected_deficit);

    // link latency long enough that no completion reopens a window before
    // the reads
    for (int port = 0; port < port_count; port++) link_latency[port] = CARRY_LATENCY;
    for (int round = 0; round < tenants; round++) begin
      for (int port = 0; port < port_count; port++) begin
        tenant = (round + port) % tenants;
        write_register(port, setting(tenant, QUANTUM), CARRY_QUANTUM);
        write_register(port, setting(tenant, WIN_MAX), CARRY_WINDOW);
        write_register(port, state(tenant, WINDOW), CARRY_WINDOW);
        issues_before[port] = issues_total[port];
      end
      for (int port = 0; port < port_count; port++) begin
        tenant = (round + port) % tenants;
        for (int index = 0; index < CARRY_SENDS; index++) send(port, port, tenant, 256, 1'b0);
      end
      wait_cycles(40);
      for (int port = 0; port < port_count; port++) begin
        tenant = (round + port) % tenants;
        read_value(port, state(tenant, DEFICIT), data);
        if (sign_extend(data, 14) != expected_deficit || issues_total[port] - issues_before[port] != expected_picks) begin
          fail($sformatf("port %0d tenant %0d alone at QUANTUM %0d: %0d issues and DEFICIT %0d, expected %0d and %0d",
                         port, tenant, CARRY_QUANTUM, issues_total[port] - issues_before[port], sign_extend(data, 14),
                         expected_picks, expected_deficit));
        end
      end
      quiesce();
    end
    set_link(100, 126);
  endtask

  // RUN: single_tenant
  // One tenant alone at full rate on each of four ports. Covers R1.
  // With 256-byte descriptors and QUANTUM 256 every pick is a round restart
  // that adds back exactly what the pick takes, so the deficit reads 0
  // throughout.
  task automatic run_single_tenant();
    int          lone_ports[4] = '{0, 1, 4, 6};
    int          lone_tenants[4];
    int          lone_sources[4] = '{3, 5, 2, 7};
    int          limited_ports[4] = '{0, 2, 4, 7};
    int          limited_tenants[4] = '{5, 10, 7, 3};
    int          deficit;
    logic [31:0] data;

    wait_drain_end();
    set_link(100, 126);
    set_sinks(100);
    lone_tenants = '{tenants - 1, 1, 7, 9};
    for (int index = 0; index < 4; index++) begin
      source_tenants[lone_sources[index]] = {lone_tenants[index]};
      if (index < 2) start_source(lone_sources[index], DEST_FIXED, lone_ports[index], 1, 128);
      else start_source(lone_sources[index], DEST_FIXED, lone_ports[index], 256, 256);
    end

    // one-byte descriptors at the largest quantum keep the deficit high, and
    // a lower QUANTUM then caps it at once, on a pick as well
    write_register(7, setting(2, QUANTUM), 32'd4095);
    source_tenants[6] = {2};
    start_source(6, DEST_FIXED, 7, 1, 1);
    fork
      measure(300, 1024);
      begin
        wait_cycles(300);
        read_value(7, state(2, DEFICIT), data);
        if (sign_extend(data, 14) <= 1024) fail($sformatf("port 7 tenant 2 DEFICIT %0d at QUANTUM 4095", sign_extend(data, 14)));
        write_register(7, setting(2, QUANTUM), 32'd256);
        read_value(7, state(2, DEFICIT), data);
        deficit = sign_extend(data, 14);
        if (deficit <= -256 || deficit > 512) fail($sformatf("port 7 tenant 2 DEFICIT %0d after QUANTUM went to 256", deficit));
        for (int index = 0; index < 10; index++) begin
          for (int lone = 0; lone < 4; lone++) begin
            read_value(lone_ports[lone], state(lone_tenants[lone], DEFICIT), data);
            deficit = sign_extend(data, 14);
            if (lone >= 2 && deficit != 0) begin
              fail($sformatf("port %0d lone tenant %0d DEFICIT %0d with 256-byte descriptors, expected 0",
                             lone_ports[lone], lone_tenants[lone], deficit));
            end
            if (deficit <= -256 || deficit > regs[lone_ports[lone]].settings[lone_tenants[lone]].quantum + 256) begin
              fail($sformatf("port %0d lone tenant %0d DEFICIT %0d out of range", lone_ports[lone], lone_tenants[lone],
                             deficit));
            end
          end
        end
      end
    join
    for (int lone = 0; lone < 4; lone++) begin
      $display("port %0d lone tenant %0d issues per cycle %0.3f", lone_ports[lone], lone_tenants[lone],
               real'(window_issues[lone_ports[lone]]) / 1024.0);
      if (window_issues[lone_ports[lone]] < 1023) begin
        fail($sformatf("lone tenant %0d issued %0d descriptors in 1024 cycles on port %0d", lone_tenants[lone],
                       window_issues[lone_ports[lone]], lone_ports[lone]));
      end
    end
    if (window_issues[7] < 1023) fail($sformatf("one-byte tenant issued %0d descriptors in 1024 cycles on port 7", window_issues[7]));
    quiesce();
    check_idle({0, 1, 4, 6, 7}, {1, 2, 7, 9, tenants - 1});

    // window-limited tenants fed one descriptor at a time
    for (int index = 0; index < 4; index++) begin
      write_register(limited_ports[index], setting(limited_tenants[index], WIN_MAX), 32'd1024);
      write_register(limited_ports[index], state(limited_tenants[index], WINDOW), 32'd1024);
      source_tenants[limited_ports[index]] = {limited_tenants[index]};
      outstanding_peak[limited_ports[index]][limited_tenants[index]] = 0;
      start_source(limited_ports[index], DEST_FIXED, limited_ports[index], 256, 256, 1);
    end
    wait_cycles(700);
    for (int index = 0; index < 4; index++) begin
      if (outstanding_peak[limited_ports[index]][limited_tenants[index]] > 1024 + 255) begin
        fail($sformatf("port %0d tenant %0d reached %0d bytes outstanding at a 1024-byte window", limited_ports[index],
                       limited_tenants[index], outstanding_peak[limited_ports[index]][limited_tenants[index]]));
      end
    end
    quiesce();
    for (int index = 0; index < 4; index++) regs[limited_ports[index]].window_known[limited_tenants[index]] = 1'b0;
    check_counters();
  endtask

  // RUN: shares
  // A window-limited tenant beside a full-rate one, two always-ready tenants
  // at quanta 256 and 768, two pairs of one-byte and 256-byte descriptors,
  // and two window-limited tenants with one descriptor queued at a time.
  // Covers R3 and S6.
  task automatic run_shares();
    port_model   limited;
    port_model   weighted;
    port_model   short_pair[2];
    int          predicted_limited;
    int          predicted_light;
    int          predicted_heavy;
    int          cap;
    logic [31:0] data;
    int          deficit;
    int          tokens;
    int          empty_reads;
    int          read_ports[8] = '{2, 2, 5, 5, 3, 3, 4, 4};
    int          read_tenants[8] = '{1, 4, 7, 9, 3, 6, 8, 11};
    int          deficit_low[8];
    int          deficit_high[8];
    int          short_ports[2] = '{3, 4};
    int          short_tenants[2] = '{3, 8};
    int          long_tenants[2] = '{6, 11};
    int          single_tenants[2] = '{8, 10};
    int          predicted;
    int          measured;

    wait_drain_end();
    set_link(100, 126);
    set_sinks(100);
    // A network port delivers at most one descriptor per cycle, the same as
    // the issue rate, so queues only stay deep if they are filled first while
    // link_req_ready is low and then kept topped up.
    cap = QUEUE_ROWS / tenants - 2;
    empty_reads = 0;
    for (int pair = 0; pair < 8; pair++) begin
      deficit_low[pair] = 1 << 20;
      deficit_high[pair] = -(1 << 20);
    end

    // link port 2: tenant 1 limited to a 1024-byte window, tenant 4 free
    write_register(2, setting(1, WIN_MAX), 32'd1024);
    write_register(2, state(1, WINDOW), 32'd1024);
    source_tenants[6] = {1, 4};
    start_source(6, DEST_FIXED, 2, 256, 256, cap);

    // link port 5: tenants 7 and 9 at quanta 256 and 768
    write_register(5, setting(9, QUANTUM), 32'd768);
    check_register(5, setting(9, QUANTUM), 1'b0);
    source_tenants[0] = {7, 9};

    // link ports 3 and 4: a one-byte tenant at QUANTUM 288 beside a 256-byte
    // one, so that settlements lift the deficit to its ceiling
    for (int pair = 0; pair < 2; pair++) begin
      write_register(short_ports[pair], setting(short_tenants[pair], QUANTUM), 32'd288);
      source_tenants[1 + 2 * pair] = {short_tenants[pair]};
      source_tenants[2 + 2 * pair] = {long_tenants[pair]};
    end

    // link port 6: window-limited tenants fed one descriptor at a time
    for (int index = 0; index < 2; index++) begin
      write_register(6, setting(single_tenants[index], WIN_MAX), 32'd1024);
      write_register(6, state(single_tenants[index], WINDOW), 32'd1024);
    end
    source_tenants[5] = {8, 10};
    start_source(5, DEST_FIXED, 6, 256, 256, 1);

    for (int port = 2; port <= 5; port++) link_ready_percent[port] = 0;
    start_source(0, DEST_FIXED, 5, 256, 256, cap);
    for (int pair = 0; pair < 2; pair++) begin
      start_source(1 + 2 * pair, DEST_FIXED, short_ports[pair], 1, 1, cap);
      start_source(2 + 2 * pair, DEST_FIXED, short_ports[pair], 256, 256, cap);
    end
    wait_cycles(2 * cap + 40);
    for (int port = 2; port <= 5; port++) link_ready_percent[port] = 100;

    wait_cycles(500);
    for (int tenant = 0; tenant < code_count; tenant++) begin
      outstanding_peak[2][tenant] = outstanding_bytes[2][tenant];
      outstanding_peak[6][tenant] = outstanding_bytes[6][tenant];
    end
    fork
      measure(0, 1024);
      begin
        for (int index = 0; index < 6; index++) begin
          for (int pair = 0; pair < 8; pair++) begin
            int port;
            int tenant;
            port = read_ports[pair];
            tenant = read_tenants[pair];
            read_value(port, state(tenant, DEFICIT), data);
            deficit = sign_extend(data, 14);
            if (data !== 32'(deficit)) fail($sformatf("DEFICIT %h is not sign extended", data));
            if (deficit <= -256 || deficit > regs[port].settings[tenant].quantum + 256) begin
              fail($sformatf("port %0d tenant %0d DEFICIT %0d outside (-256, %0d]", port, tenant, deficit,
                             regs[port].settings[tenant].quantum + 256));
            end
            read_value(port, state(tenant, TOKENS), data);
            tokens = sign_extend(data, 18);
            if (data !== 32'(tokens)) fail($sformatf("TOKENS %h is not sign extended", data));
            read_value(port, state(tenant, QUEUE_LEVEL), data);
            if (data == 0 && tenant != 1) empty_reads++;
            if (deficit < deficit_low[pair]) deficit_low[pair] = deficit;
            if (deficit > deficit_high[pair]) deficit_high[pair] = deficit;
          end
        end
      end
    join

    // Model: the window comes back 134 cycles after the settlement, which is
    // the issue a cycle later, L = 126, and about eight cycles through the
    // completion path. The specification leaves that path's length open, so
    // the window-limited share is compared within 10%, plus the four picks
    // of one burst that the window edges may cut off.
    limited = new(tenants, SETTLE_CYCLES, 1 + 126 + 7);
    limited.settings[1].win_max = 1024;
    limited.state[1].window = 1024;
    weighted = new(tenants);
    weighted.settings[9].quantum = 768;
    for (int pair = 0; pair < 2; pair++) begin
      short_pair[pair] = new(tenants);
      short_pair[pair].settings[short_tenants[pair]].quantum = 288;
    end
    for (int step = 0; step < 1524; step++) begin
      for (int tenant = 0; tenant < tenants; tenant++) begin
        if (tenant == 1 || tenant == 4) begin
          if (limited.state[tenant].count < 8) limited.accept(tenant, 256);
        end
        if (tenant == 7 || tenant == 9) begin
          if (weighted.state[tenant].count < 8) weighted.accept(tenant, 256);
        end
      end
      for (int pair = 0; pair < 2; pair++) begin
        if (short_pair[pair].state[short_tenants[pair]].count < 8) short_pair[pair].accept(short_tenants[pair], 1);
        if (short_pair[pair].state[long_tenants[pair]].count < 8) short_pair[pair].accept(long_tenants[pair], 256);
        void'(short_pair[pair].step());
      end
      void'(limited.step());
      void'(weighted.step());
      if (step == 499) begin
        for (int tenant = 0; tenant < MAX_TENANTS; tenant++) begin
          limited.picks[tenant] = 0;
          weighted.picks[tenant] = 0;
          short_pair[0].picks[tenant] = 0;
          short_pair[1].picks[tenant] = 0;
        end
      end
    end
    for (int pair = 0; pair < 8; pair++) begin
      $display("port %0d tenant %0d DEFICIT read between %0d and %0d", read_ports[pair], read_tenants[pair],
               deficit_low[pair], deficit_high[pair]);
    end

    // The comparison only holds while every tenant but the limited one stays
    // backlogged.
    if (empty_reads > 0) fail($sformatf("%0d queue level reads found a backlogged tenant empty", empty_reads));
    predicted_limited = limited.picks[1];
    predicted_light = weighted.picks[7];
    predicted_heavy = weighted.picks[9];
    $display("window-limited tenant: %0d issues, model %0d; free tenant %0d", window_tenant_issues[2][1],
             predicted_limited, window_tenant_issues[2][4]);
    $display("quanta 256 and 768: %0d and %0d issues, model %0d and %0d", window_tenant_issues[5][7],
             window_tenant_issues[5][9], predicted_light, predicted_heavy);
    if (window_tenant_issues[2][1] - predicted_limited > 4 + predicted_limited / 10 ||
        predicted_limited - window_tenant_issues[2][1] > 4 + predicted_limited / 10) begin
      fail("window-limited share differs from the model by more than 10% and one burst");
    end
    if (window_issues[2] < 1023) fail($sformatf("link port 2 issued %0d in 1024 cycles beside a window-limited tenant", window_issues[2]));
    if (outstanding_peak[2][1] > 1024 + 255) fail($sformatf("window-limited tenant reached %0d bytes outstanding", outstanding_peak[2][1]));
    // One round of the arbiter is four picks here, so the counts may differ
    // from the model by one round at either end of the window.
    if (window_tenant_issues[5][7] - predicted_light > 4 || predicted_light - window_tenant_issues[5][7] > 4 ||
        window_tenant_issues[5][9] - predicted_heavy > 4 || predicted_heavy - window_tenant_issues[5][9] > 4) begin
      fail("weighted shares differ from the model by more than one round");
    end

    // The one-byte pairs repeat a short pattern, so the window may cut one
    // pattern at either end.
    for (int pair = 0; pair < 2; pair++) begin
      predicted = short_pair[pair].picks[long_tenants[pair]];
      measured = window_tenant_issues[short_ports[pair]][long_tenants[pair]];
      $display("port %0d one-byte tenant %0d: %0d issues, model %0d; 256-byte tenant %0d: %0d issues, model %0d",
               short_ports[pair], short_tenants[pair], window_tenant_issues[short_ports[pair]][short_tenants[pair]],
               short_pair[pair].picks[short_tenants[pair]], long_tenants[pair], measured, predicted);
      if (measured - predicted > 4 || predicted - measured > 4) begin
        fail($sformatf("port %0d: the 256-byte tenant's share differs from the model by more than one pattern",
                       short_ports[pair]));
      end
      if (window_issues[short_ports[pair]] < 1023) begin
        fail($sformatf("link port %0d issued %0d in 1024 cycles", short_ports[pair], window_issues[short_ports[pair]]));
      end
    end

    foreach (single_tenants[index]) begin
      $display("port 6 tenant %0d: %0d issues, at most %0d bytes outstanding", single_tenants[index],
               window_tenant_issues[6][single_tenants[index]], outstanding_peak[6][single_tenants[index]]);
      if (window_tenant_issues[6][single_tenants[index]] == 0) fail($sformatf("port 6 tenant %0d never issued", single_tenants[index]));
      if (outstanding_peak[6][single_tenants[index]] > 1024 + 255) begin
        fail($sformatf("port 6 tenant %0d reached %0d bytes outstanding at a 1024-byte window", single_tenants[index],
                       outstanding_peak[6][single_tenants[index]]));
      end
    end

    quiesce();
    check_idle({2, 3, 4, 5, 6}, {1, 3, 4, 6, 7, 8, 9, 10, 11});
  endtask

  // RUN: tags
  // All 128 tags out with completions held, link_req_ready toggling, and
  // the tag lifetime at L = 127. Covers R4, R6 and R11.
  task automatic run_tags();
    logic [31:0] data;
    longint      issues_before;
    longint      deadline;

    wait_drain_end();
    set_link(100, 126);
    link_ready_percent[0] = 50;
    set_sinks(0);
    for (int source = 0; source < 4; source++) start_source(source, DEST_FIXED, 0, 1, 128);
    deadline = cycle + 4000;
    while (cycle < deadline && (issues_total[0] < 128 || cycle - last_issue_cycle[0] < 300)) @(posedge link_clk);
    read_value(0, STATUS, data);
    $display("link port 0 stopped after %0d issues, STATUS %h", issues_total[0], data);
    // A completion taken on link_cpl ends its tag while it still waits in
    // the partition, so STATUS may count fewer than the 128 tags in use.
    // Every tag in use is outstanding or has a completion not yet delivered.
    if (data[15:8] != 8'(tags_outstanding(0))) begin
      fail($sformatf("STATUS shows %0d tags outstanding, expected %0d", data[15:8], tags_outstanding(0)));
    end
    if (tags_outstanding(0) + undelivered(0) < TAGS) begin
      fail($sformatf("link port 0 stopped with %0d tags outstanding and %0d completions undelivered, fewer than %0d",
                     tags_outstanding(0), undelivered(0), TAGS));
    end
    issues_before = issues_total[0];
    wait_cycles(200);
    if (issues_total[0] != issues_before) fail("link port 0 issued with every tag in use");

    stop_sources();
    set_sinks(100);
    quiesce();

    // Completions held in the link_cpl skid still count their round trip to
    // the cycle after they were accepted there: 24 descriptors, and the
    // network stops taking completions while they come back.
    for (int index = 0; index < 24; index++) send(2, 1, 0, 64, 1'b0);
    wait_cycles(120);
    set_sinks(0);
    wait_cycles(100);
    set_sinks(100);
    quiesce();
    check_register(1, state(0, RTT_AVG), 1'b1);

    for (int source = 0; source < port_count; source++) start_source(source, DEST_RANDOM, 0, 1, 256);
    set_link(60, 126);
    set_sinks(70);
    wait_cycles(800);
    quiesce();

    // tag lifetime L + 2 = 129 cycles
    link_latency[2] = 127;
    start_source(5, DEST_FIXED, 2, 1, 128);
    measure(500, 129 * 6);
    $display("link port 2 at L = 127: %0d issues in %0d cycles", window_issues[2], 129 * 6);
    if (window_issues[2] < 128 * 6 - 1 || window_issues[2] > 128 * 6 + 1) begin
      fail($sformatf("link port 2 at L = 127 issued %0d in %0d cycles, expected %0d", window_issues[2], 129 * 6, 128 * 6));
    end
    quiesce();
    check_idle({0, 2}, {0, 1, 2, 3});
  endtask

  // RUN: aimd
  // Round trips above target cut the window every epoch down to a minimum
  // that was written as 0, and the tenant keeps issuing. Covers R9.
  //
  // Epoch boundaries are not visible, so a window read is checked against
  // every update count possible between the write that set the start value
  // and the read, with a margin for the walk over the tenants.
  task automatic check_window(int port, int tenant, longint start_first, longint start_last, int start,
                              bit above_target, output int value);
    longint read_first;
    longint read_last;
    int     lowest;
    int     highest;
    int     windows[$];
    logic [31:0] data;
    bit     found;
    read_first = cycle;
    read_value(port, state(tenant, WINDOW), data);
    read_last = cycle;
    value = int'(data);
    lowest = int'((read_first - start_last - 40) / regs[port].epoch);
    if (lowest < 0) lowest = 0;
    highest = int'((read_last - start_first + 40) / regs[port].epoch) + 1;
    regs[port].window_sequence(tenant, start, highest, above_target, windows);
    found = 1'b0;
    for (int updates = lowest; updates <= highest; updates++) if (windows[updates] == value) found = 1'b1;
    if (!found) begin
      fail($sformatf("port %0d tenant %0d WINDOW %0d, expected one of updates %0d to %0d from %0d", port, tenant,
                     value, lowest, highest, start));
    end
  endtask

  task automatic run_aimd();
    longint start_first;
    longint start_last;
    longint increase_first;
    longint increase_last;
    int     value;
    longint issues_at_floor;
    longint floor_cycle;
    bit     peak_armed;
    longint epoch_issues[3];

    // Window updates come one epoch apart. Port 2 tenant 5 holds a 256-byte
    // window that grows by AI_STEP at each update, and its completions stay
    // out, so it issues one more 256-byte descriptor per update. EPOCH is
    // written before the first epoch after a link reset ends, because the
    // first update after reset is the one compared with the next.
    pulse_link_reset(1'b1);
    wait_link_up();
    write_register(2, EPOCH, 32'd1100);
    if (cycle - link_release_cycle > 200) fail($sformatf("EPOCH write landed %0d cycles after reset", cycle - link_release_cycle));
    write_register(2, state(5, WINDOW), 32'd256);
    link_latency[2] = 1500;
    for (int index = 0; index < 4; index++) send(3, 2, 5, 256, 1'b0);
    fork
      begin
        for (int index = 0; index < 3; index++) begin
          while (issues_total[2] <= index) @(posedge link_clk);
          epoch_issues[index] = last_issue_cycle[2];
        end
      end
    join_none

    wait_drain_end();
    set_link(100, 126);
    link_latency[0] = 300;
    link_latency[2] = 1500;
    set_sinks(100);

    write_register(0, EPOCH, 32'd0);
    check_register(0, EPOCH, 1'b0);
    write_register(0, setting(0, WIN_MIN), 32'd0);
    check_register(0, setting(0, WIN_MIN), 1'b0);
    write_register(0, setting(0, RTT_TARGET), 32'd200);
    write_register(1, setting(2, WIN_MAX), 32'd4096);

    source_tenants[4] = {0};
    start_source(4, DEST_FIXED, 0, 256, 256, 8);
    source_tenants[5] = {2};
    start_source(5, DEST_FIXED, 1, 256, 256, 8);

    // wait until the average of port 0 tenant 0 is above its target
    while (rtt_cross_cycle[0][0] < 0) @(posedge link_clk);
    wait_cycles(8);
    start_first = cycle;
    write_register(0, state(0, WINDOW), 32'd2048);
    start_last = cycle;
    increase_first = cycle;
    write_register(1, state(2, WINDOW), 32'd1024);
    increase_last = cycle;

    issues_at_floor = -1;
    floor_cycle = -1;
    peak_armed = 1'b0;
    for (int index = 0; index < 16; index++) begin
      wait_cycles(150);
      check_window(0, 0, start_first, start_last, 2048, 1'b1, value);
      if (value == 256 && issues_at_floor < 0) begin
        issues_at_floor = issues_total[0];
        floor_cycle = cycle;
      end
      // Descriptors issued under the larger window are still out for one
      // round trip, so the peak is taken from then on.
      if (floor_cycle >= 0 && !peak_armed && cycle > floor_cycle + 400) begin
        peak_armed = 1'b1;
        for (int tenant = 0; tenant < code_count; tenant++) outstanding_peak[0][tenant] = outstanding_bytes[0][tenant];
      end
      check_window(1, 2, increase_first, increase_last, 1024, 1'b0, value);
    end
    if (issues_at_floor < 0) begin
      fail("the window never reached its minimum of 256");
    end else begin
      $display("port 0 tenant 0 issued %0d descriptors at the minimum window", issues_total[0] - issues_at_floor);
      if (issues_total[0] - issues_at_floor < 2) fail("the tenant stopped issuing at the minimum window");
      if (!peak_armed) fail("no full round trip at the minimum window");
      if (outstanding_peak[0][0] > 256 + 255) fail($sformatf("%0d bytes outstanding at a 256-byte window", outstanding_peak[0][0]));
    end

    // round trips now within target: the window grows again
    start_first = cycle;
    write_register(0, setting(0, RTT_TARGET), 32'd4000);
    start_last = cycle;
    for (int index = 0; index < 6; index++) begin
      wait_cycles(150);
      check_window(0, 0, start_first, start_last, 256, 1'b0, value);
    end

    quiesce();
    $display("port 2 issues at %0d, %0d and %0d cycles after reset", epoch_issues[0] - link_release_cycle,
             epoch_issues[1] - link_release_cycle, epoch_issues[2] - link_release_cycle);
    if (epoch_issues[2] - epoch_issues[1] != longint'(regs[2].epoch)) begin
      fail($sformatf("port 2 window updates %0d cycles apart at EPOCH %0d", epoch_issues[2] - epoch_issues[1], regs[2].epoch));
    end
    regs[0].window_known[0] = 1'b0;
    regs[1].window_known[2] = 1'b0;
    regs[2].window_known[5] = 1'b0;
    check_idle({0, 1}, {0, 2});
  endtask

  // RUN: resets
  // Each reset alone in mid-traffic, at each cycle of a bridge transfer,
  // both together, all at their minimum length, with an access in the first
  // cycle after each reset ends. Covers R8, S1 and S4.
  // An unaligned pulse starts and ends at the same random point within a
  // cycle, so it is exactly the minimum length as well.
  task automatic pulse_link_reset(bit aligned);
    real offset;
    offset = (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0) * period_ns;
    @(posedge link_clk);
    if (aligned) begin
      #(SKEW_NS);
      link_rst_n = 1'b0;
      repeat (LINK_RESET_MIN) @(posedge link_clk);
      #(SKEW_NS);
      link_rst_n = 1'b1;
    end else begin
      #(offset);
      link_rst_n = 1'b0;
      repeat (LINK_RESET_MIN) @(posedge link_clk);
      #(offset);
      link_rst_n = 1'b1;
    end
  endtask

  // Holds hresetn for its minimum length, with the master idle as AHB-Lite
  // requires during reset.
  task automatic pulse_fabric_reset();
    #(SKEW_NS);
    hresetn = 1'b0;
    ahb_idle();
    repeat (HCLK_RESET_MIN) @(posedge hclk);
    #(SKEW_NS);
    hresetn = 1'b1;
  endtask

  // An access in the first hclk cycle after a reset ends: a write of SCRATCH
  // either takes effect with OKAY or has none with ERROR. A write that ends
  // OKAY without effect is counted and reported once at the end of the run.
  int lost_first_writes;
  int first_writes;

  task automatic first_cycle_access(logic [31:0] value);
    logic [31:0] unused;
    logic [31:0] data;
    bit          error;
    bit          read_error;
    ahb_transfer(1'b1, register_address(TOP_TARGET, SCRATCH), value, 3'd2, 1'b1, unused, error);
    if (ahb_last_aborted) begin
      fail("first access after reset was aborted");
      return;
    end
    first_writes++;
    while (hclk_high_cycles <= RESET_STAGES + 1) @(posedge hclk);
    wait_link_up();
    reg_read(TOP_TARGET, SCRATCH, data, read_error);
    if (read_error) begin
      fail("SCRATCH read after reset ended with ERROR");
    end else if (error && data === value && value !== scratch_model) begin
      fail($sformatf("SCRATCH write in the first cycle after reset ended with ERROR but took effect (%h)", data));
    end else if (!error && data !== value) begin
      lost_first_writes++;
      $display("first-cycle write of SCRATCH %h ended OKAY, SCRATCH reads %h", value, data);
    end
    if (!read_error) scratch_model = data;
  endtask

  task automatic wait_link_up();
    logic [31:0] data;
    bit          error;
    longint      deadline;
    deadline = cycle + 2000;
    do begin
      reg_read(TOP_TARGET, TOP_STATUS, data, error);
    end while (data[0] && cycle < deadline);
    if (data[0]) fail("LINK_RESET did not clear after the link reset");
  endtask

  task automatic check_tenant_settings(int port, int tenant);
    for (int field = 0; field < 'h1C; field += 4) check_register(port, setting(tenant, field), 1'b0);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          error;
    int          transfer_waits;
    int          port;
    int          tenant;
    longint      issues_before;

    wait_drain_end();
    set_link(90, 126);
    set_sinks(90);
    for (int source = 0; source < port_count; source++) start_source(source, DEST_RANDOM, 0, 1, 256);
    wait_cycles(400);

    // link reset alone, with requests in flight (S1); the old completions
    // come back after the reset and must be dropped in the drain
    fork
      pulse_link_reset(1'b0);
      begin
        @(posedge link_rst_n);
        @(posedge hclk);
        first_cycle_access(32'h1234_5678);
      end
    join
    wait_link_up();
    check_register(TOP_TARGET, SCRATCH, 1'b0);
    wait_cycles(200);
    read_value(3, STATUS, data);
    if (!data[STATUS_DRAIN]) fail("STATUS.DRAIN clear during the drain");
    wait_drain_end();
    wait_cycles(600);

    // fabric reset alone in mid-traffic: the link side runs on
    issues_before = issues_total[0];
    pulse_fabric_reset();
    first_cycle_access(32'h0bad_cafe);
    check_register(TOP_TARGET, SCRATCH, 1'b0);
    wait_cycles(300);
    if (issues_total[0] == issues_before) fail("link port 0 stopped during a fabric reset");

    // length of a bridge write
    write_register(4, setting(3, RATE), 32'd200);
    transfer_waits = ahb_last_waits;
    $display("bridge write takes %0d hclk cycles", transfer_waits);

    // fabric reset at each cycle of a bridge write (S4); the write lands
    // whole or not at all, and nothing else moves
    for (int offset = 0; offset <= transfer_waits + 1; offset++) begin
      port = offset % PORTS;
      tenant = offset % tenants;
      void'(regs[port].expect_read(setting(tenant, RATE), 1'b0, old_value));
      new_value = 32'(offset * 37 + 11) & 32'h1FF;
      fork
        reg_write(port, setting(tenant, RATE), new_value, error);
        begin
          @(ahb_address_taken);
          repeat (offset) @(posedge hclk);
          pulse_fabric_reset();
          first_cycle_access(32'(offset) + 32'hA000);
        end
      join
      check_register(TOP_TARGET, SCRATCH, 1'b0);
      read_value(port, setting(tenant, RATE), data);
      if (data === new_value) begin
        regs[port].write(setting(tenant, RATE), new_value);
      end else if (data !== old_value) begin
        fail($sformatf("RATE %h after a fabric reset in its write, neither old %h nor new %h", data, old_value, new_value));
      end
      check_tenant_settings(port, tenant);
      check_tenant_settings(port, (tenant + 1) % tenants);
      check_register(port, EPOCH, 1'b0);
    end

    // fabric reset at each cycle of a bridge read; the next read must not
    // return the old data
    write_register(6, setting(5, BURST), 32'h0000_0777);
    for (int offset = 0; offset <= transfer_waits + 1; offset++) begin
      fork
        reg_read(6, setting(5, BURST), data, error);
        begin
          @(ahb_address_taken);
          repeat (offset) @(posedge hclk);
          pulse_fabric_reset();
          first_cycle_access(32'(offset) + 32'hB000);
        end
      join
      check_register(TOP_TARGET, SCRATCH, 1'b0);
      check_register(6, setting(5, QUANTUM), 1'b0);
    end

    // link reset at each link cycle of a bridge write
    for (int offset = 0; offset <= 2 * transfer_waits + 2; offset++) begin
      port = (offset + 3) % PORTS;
      tenant = (offset + 1) % tenants;
      new_value = 32'(offset * 53 + 7) & 32'hFFF;
      fork
        reg_write(port, setting(tenant, QUANTUM), new_value, error);
        begin
          @(ahb_address_taken);
          repeat (offset) @(posedge link_clk);
          pulse_link_reset(1'b1);
          @(posedge hclk);
          first_cycle_access(32'(offset) + 32'hC000);
        end
      join
      wait_link_up();
      check_register(TOP_TARGET, SCRATCH, 1'b0);
      // every link-side register is back at its reset value
      check_register(port, setting(tenant, QUANTUM), 1'b0);
      check_register(port, EPOCH, 1'b0);
    end
    wait_drain_end();
    wait_cycles(300);

    // both resets together from a random point
    fork
      pulse_link_reset(1'b0);
      begin
        real offset;
        offset = 0.1 + 1.8 * real'($urandom_range(1000)) / 1000.0;
        @(posedge hclk);
        #(offset);
        hresetn = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        repeat (HCLK_RESET_MIN) @(posedge hclk);
        #(offset);
        hresetn = 1'b1;
        @(posedge hclk);
        first_cycle_access(32'h5555_aaaa);
      end
    join
    wait_link_up();
    check_register(TOP_TARGET, SCRATCH, 1'b0);
    wait_drain_end();
    wait_cycles(600);

    quiesce();
    check_idle({3}, {0, 1});
    if (lost_first_writes > 0) begin
      fail($sformatf("%0d of %0d writes in the first cycle after a reset ended OKAY without effect",
                     lost_first_writes, first_writes));
    end
  endtask

  // RUN: ahb
  // Responses, reset values, access rules and error counters. Covers R8.
  task automatic expect_error(bit write, logic [15:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    bit          error;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, 1'b0, data, error);
    if (!error) fail($sformatf("%s at %h ended OKAY, expected ERROR", what, address));
  endtask

  task automatic idle_transfer(logic [1:0] trans);
    @(posedge hclk);
    #(SKEW_NS);
    ahb_hsel   = 1'b1;
    ahb_htrans = trans;
    ahb_haddr  = register_address(0, setting(0, QUANTUM));
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    #(SKEW_NS);
    ahb_idle();
    ahb_hwdata = 32'h0000_0FFF;
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp) fail($sformatf("htrans %b did not get a zero-wait OKAY", trans));
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    longint      written_first;
    longint      written_last;
    logic [31:0] first;
    longint      read_cycle;
    int          tag;
    int          probe_ports[$];
    logic [11:0] read_only[$];
    logic [11:0] unmapped[$];
    logic [31:0] floor_probes[5] = '{32'd0, 32'd100, 32'd255, 32'd256, 32'd300};
    logic [31:0] setting_defaults[7] = '{32'd256, 32'd256, 32'd4096, 32'd256, 32'd65535, 32'h0001_0100, 32'd512};
    logic [11:0] top_read_only[3] = '{TOP_ID, TOP_STATUS, TIMESTAMP};
    logic [11:0] top_unmapped[3] = '{12'h010, 12'h400, 12'hFFC};
    logic [2:0]  bad_sizes[3] = '{3'd0, 3'd1, 3'd3};

    // reset values
    read_value(2, STATUS, data);
    if (data !== 32'h1) fail($sformatf("STATUS %h during the first drain, expected 1", data));
    for (int offset = 0; offset < 'h14; offset += 4) check_register(TOP_TARGET, 12'(offset), 1'b0);
    probe_ports = {0, 7};
    foreach (probe_ports[index]) begin
      for (int offset = 0; offset <= 'h20; offset += 4) begin
        if (offset != STATUS) check_register(probe_ports[index], 12'(offset), 1'b1);
      end
      for (int tenant = 0; tenant < tenants; tenant++) begin
        check_tenant_settings(probe_ports[index], tenant);
        check_register(probe_ports[index], state(tenant, WINDOW), 1'b0);
        check_register(probe_ports[index], state(tenant, TOKENS), 1'b1);
        check_register(probe_ports[index], state(tenant, DEFICIT), 1'b1);
      end
    end
    wait_drain_end();

    // EPOCH of every partition, and WINDOW and BURST of every tenant, read
    // back with QUANTUM. With no round trips yet every window grows by
    // AI_STEP at each epoch end.
    for (int port = 0; port < port_count; port++) write_register(port, EPOCH, 32'(300 + 8 * port));
    written_first = cycle;
    for (int port = 0; port < port_count; port++) begin
      for (int tenant = 0; tenant < tenants; tenant++) begin
        write_register(port, state(tenant, WINDOW), 32'(1000 + 16 * tenant));
        write_register(port, setting(tenant, BURST), 32'(2000 + 16 * port + tenant));
      end
    end
    written_last = cycle;
    for (int port = 0; port < port_count; port++) begin
      check_register(port, EPOCH, 1'b0);
      for (int tenant = 0; tenant < tenants; tenant++) begin
        longint read_first;
        int     growth;
        int     lowest;
        int     highest;
        read_first = cycle;
        read_value(port, state(tenant, WINDOW), data);
        growth = int'(data) - (1000 + 16 * tenant);
        lowest = int'((read_first - written_last) / regs[port].epoch) - 1;
        highest = int'((cycle - written_first) / regs[port].epoch) + 1;
        if (growth % 256 != 0 || growth / 256 < lowest || growth / 256 > highest) begin
          fail($sformatf("port %0d tenant %0d WINDOW %0d, expected %0d plus 256 for each of %0d to %0d epochs", port,
                         tenant, data, 1000 + 16 * tenant, lowest, highest));
        end
        check_register(port, setting(tenant, BURST), 1'b0);
        check_register(port, setting(tenant, QUANTUM), 1'b0);
      end
    end

    // timestamp counts link cycles
    read_cycle = cycle;
    read_value(TOP_TARGET, TIMESTAMP, first);
    wait_cycles(500);
    read_value(TOP_TARGET, TIMESTAMP, data);
    if (int'(data - first) < int'(cycle - read_cycle) - 40 || int'(data - first) > int'(cycle - read_cycle) + 40) begin
      fail($sformatf("TIMESTAMP moved %0d in %0d cycles", data - first, cycle - read_cycle));
    end
    if (longint'(data) > cycle - link_release_cycle) fail($sformatf("TIMESTAMP %0d ahead of the link reset", data));

    // field masks and raised minimums
    write_register(TOP_TARGET, SCRATCH, 32'hFFFF_FFFF);
    check_register(TOP_TARGET, SCRATCH, 1'b0);
    write_register(TOP_TARGET, SCRATCH, 32'h2468_ace0);
    check_register(TOP_TARGET, SCRATCH, 1'b0);
    for (int field = 0; field < 'h1C; field += 4) begin
      write_register(3, setting(4, field), 32'hFFFF_FFFF);
      check_register(3, setting(4, field), 1'b0);
    end
    write_register(3, EPOCH, 32'hFFFF_FFFF);
    check_register(3, EPOCH, 1'b0);
    write_register(3, state(4, WINDOW), 32'hFFFF_FFFF);
    check_register(3, state(4, WINDOW), 1'b0);
    foreach (floor_probes[index]) begin
      logic [31:0] value;
      value = floor_probes[index];
      write_register(3, setting(4, QUANTUM), value);
      check_register(3, setting(4, QUANTUM), 1'b0);
      write_register(3, setting(4, WIN_MIN), value);
      check_register(3, setting(4, WIN_MIN), 1'b0);
      write_register(3, EPOCH, value);
      check_register(3, EPOCH, 1'b0);
    end
    // a distinct value in every field of every tenant, read back after all
    // of them; the link reset below restores the defaults
    for (int tenant = 0; tenant < tenants; tenant++) begin
      for (int field = 0; field < 'h1C; field += 4) begin
        write_register(3, setting(tenant, field), 32'h000F_0321 + 32'(field * 'h111 + tenant * 'h1001));
      end
    end
    for (int tenant = 0; tenant < tenants; tenant++) check_tenant_settings(3, tenant);
    write_register(3, EPOCH, 32'd256);
    for (int field = 0; field < 'h1C; field += 4) begin
      write_register(3, setting(4, field), setting_defaults[field / 4]);
    end
    check_tenant_settings(3, 4);
    write_register(3, state(4, WINDOW), 32'd65535);

    // read-only registers ignore writes
    read_only = {STATUS, ISSUE_COUNT, CPL_COUNT, DROP_COUNT, DISCARD_COUNT, MBIST_STATUS, CONFIG,
                  state(1, TOKENS), state(1, DEFICIT), state(1, OUTSTANDING), state(1, RTT_AVG),
                  state(1, QUEUE_LEVEL)};
    foreach (read_only[index]) begin
      write_register(1, read_only[index], 32'hFFFF_FFFF);
      check_register(1, read_only[index], 1'b1);
    end
    foreach (top_read_only[index]) write_register(TOP_TARGET, top_read_only[index], 32'hFFFF_FFFF);
    check_register(TOP_TARGET, TOP_ID, 1'b0);
    check_register(TOP_TARGET, TOP_STATUS, 1'b0);

    // unmapped offsets read zero and ignore writes
    unmapped = {12'h024, 12'h3FC, setting(0, 'h1C), setting(tenants, QUANTUM), setting(23, RTT_TARGET),
                 state(0, 'h18), state(0, 'h1C), state(tenants, WINDOW), 12'hC00, 12'hFFC};
    foreach (unmapped[index]) begin
      write_register(4, unmapped[index], 32'hFFFF_FFFF);
      check_register(4, unmapped[index], 1'b0);
    end
    foreach (top_unmapped[index]) begin
      write_register(TOP_TARGET, top_unmapped[index], 32'hFFFF_FFFF);
      check_register(TOP_TARGET, top_unmapped[index], 1'b0);
    end

    // ERROR responses, with no effect
    foreach (bad_sizes[index]) begin
      expect_error(1'b1, register_address(2, setting(0, RATE)), bad_sizes[index], "transfer size");
      expect_error(1'b0, register_address(2, setting(0, RATE)), bad_sizes[index], "transfer size");
    end
    for (int low = 1; low < 4; low++) begin
      expect_error(1'b1, register_address(2, setting(0, RATE)) | 16'(low), 3'd2, "misaligned address");
      expect_error(1'b0, register_address(TOP_TARGET, SCRATCH) | 16'(low), 3'd2, "misaligned address");
    end
    for (int target = 9; target < 16; target++) begin
      expect_error(1'b1, register_address(target, setting(0, RATE)), 3'd2, "unmapped target");
      expect_error(1'b0, register_address(target, TOP_ID), 3'd2, "unmapped target");
    end
    check_register(2, setting(0, RATE), 1'b0);
    check_register(1, setting(0, RATE), 1'b0);
    check_register(TOP_TARGET, SCRATCH, 1'b0);

    // IDLE and BUSY get a zero-wait OKAY and write nothing
    idle_transfer(HTRANS_IDLE);
    idle_transfer(HTRANS_BUSY);
    check_register(0, setting(0, QUANTUM), 1'b0);

    // link-side accesses during a link reset end with ERROR and reach nothing
    fork
      begin
        @(posedge link_clk);
        #(SKEW_NS);
        link_rst_n = 1'b0;
        repeat (600) @(posedge link_clk);
        #(SKEW_NS);
        link_rst_n = 1'b1;
      end
      begin
        wait_cycles(LINK_RESET_MIN + 16);
        read_value(TOP_TARGET, TOP_STATUS, data);
        if (data !== 32'h1) fail($sformatf("TOP_STATUS %h during link reset", data));
        check_register(TOP_TARGET, TOP_ID, 1'b0);
        expect_error(1'b1, register_address(TOP_TARGET, SCRATCH), 3'd2, "SCRATCH write in link reset");
        if (ahb_last_waits > 3) fail($sformatf("ERROR in link reset took %0d cycles", ahb_last_waits));
        expect_error(1'b0, register_address(TOP_TARGET, TIMESTAMP), 3'd2, "TIMESTAMP read in link reset");
        for (int port = 0; port < port_count; port++) begin
          expect_error(1'b1, register_address(port, setting(1, QUANTUM)), 3'd2, "partition write in link reset");
          expect_error(1'b0, register_address(port, CONFIG), 3'd2, "partition read in link reset");
        end
      end
    join
    wait_link_up();
    check_register(TOP_TARGET, SCRATCH, 1'b0);
    check_register(0, setting(1, QUANTUM), 1'b0);
    check_register(7, setting(1, QUANTUM), 1'b0);
    wait_drain_end();

    // dropped completions: an unknown tag, then reserved bits on an
    // outstanding tag, which stays outstanding for its own completion
    set_link(100, 126);
    set_sinks(100);
    link_latency[3] = 300;
    link_inject[3].push_back(link_completion(5, 2'b01));
    wait_cycles(20);
    send(1, 3, 2, 64, 1'b0);
    wait_cycles(60);
    tag = -1;
    for (int index = 0; index < tag_count; index++) if (tag_table[3][index].valid) tag = index;
    if (tag < 0) begin
      fail("descriptor to link port 3 was not issued");
    end else begin
      data = link_completion(tag, 2'b10);
      data[20] = 1'b1;
      link_inject[3].push_back(data);
    end
    wait_cycles(400);

    // discarded descriptors: tenants at and above TENANTS
    send(2, 4, tenants, 32, 1'b0);
    send(2, 4, tenants + 1, 32, 1'b0);
    send(2, 4, 31, 32, 1'b0);
    send(2, 4, 0, 32, 1'b0);
    wait_cycles(300);

    quiesce();
    if (regs[3].drop_count != 2) fail($sformatf("bench counted %0d dropped completions", regs[3].drop_count));
    if (regs[4].discard_count != 3) fail($sformatf("bench counted %0d discarded descriptors", regs[4].discard_count));
    check_idle({3, 4}, {0, 2});
    check_drop_seen();
  endtask

  // DROP STATUS
  // A dropped completion taken on link_cpl in cycle C is counted at the edge
  // that ends C+2. A partition request on ctl_req_valid in cycle T reads the
  // bit after the edge that ends T, and a write lands at the edge that ends
  // T+1.
  localparam int DROP_DELAY       = 2;
  localparam int BRIDGE_DELAY_MIN = DROP_DELAY + 1;  // earliest aim after the slave's take
  localparam int BRIDGE_DELAY_MAX = 40;                // end of the search
  localparam int RACE_TRIES       = 10;                // per partition
  localparam int RACE_CYCLES_MAX  = 250;               // half the hclk phase walk through a link cycle

  // Link cycles from the hclk edge at which the slave takes a partition
  // access to its request on ctl_req_valid, as last measured
  int bridge_delay;

  // A completion whose tag is not outstanding, so the partition drops it.
  // Only for an idle port, where no tag can be issued before it arrives.
  function automatic void inject_drop(int port);
    int tag;
    tag = int'($urandom_range(TAGS - 1));
    for (int step = 0; step < tag_count && tag_table[port][tag].valid; step++) tag = (tag + 1) % TAGS;
    link_inject[port].push_back(link_completion(tag, 2'($urandom)));
  endfunction

  task automatic wait_drops(int port, int total);
    longint deadline;
    deadline = cycle + 40;
    while (drop_total[port] < total && cycle < deadline) @(posedge link_clk);
    if (drop_total[port] < total) fail($sformatf("link port %0d took no injected completion", port));
  endtask

  // STATUS apart from DROP_SEEN
  function automatic void check_status_rest(int port, logic [31:0] data);
    logic [31:0] expected;
    void'(regs[port].expect_read(STATUS, 1'b1, expected));
    expected[STATUS_DROP_SEEN] = data[STATUS_DROP_SEEN];
    if (data !== expected) fail($sformatf("partition %0d STATUS %h, expected %h apart from DROP_SEEN", port, data, expected));
  endfunction

  // A STATUS access with a drop aimed at the edge that ends cycle
  // take + bridge_delay + aim. 'take' is the link cycle in which the slave
  // takes the access, 'phase' the place of that hclk edge within the cycle,
  // and 'counted' the cycle whose ending edge counts the drop.
  task automatic timed_status(int port, bit write, logic [31:0] value, int aim, output logic [31:0] data,
                              output longint take, output real phase, output longint counted);
    bit     error;
    int     drops_before;
    longint inject;

    drops_before = drop_total[port];
    @(posedge hclk);
    fork
      ahb_transfer(write, register_address(port, STATUS), value, 3'd2, 1'b1, data, error);
      begin
        @(ahb_address_taken);
        #(SKEW_NS);
        take = cycle;
        phase = ($realtime - SKEW_NS - link_edge_ns) / period_ns;

        // A completion injected while 'cycle' reads c is taken at the edge that ends c+1.
        inject = take + bridge_delay + aim - DROP_DELAY - 1;
        while (cycle < inject) begin
          @(posedge link_clk);
          #(SKEW_NS);
        end
        inject_drop(port);
      end
    join
    if (error) fail($sformatf("%s of %h ended with ERROR", write ? "write" : "read", register_address(port, STATUS)));
    wait_drops(port, drops_before + 1);
    counted = drop_cycle[port] + DROP_DELAY;
    wait_until_cycle(counted + 1);
  endtask

  // A read that sees a drop counted at the edge that ends take + delay
  // shows that the delay is at least that long, so the delay is stepped up
  // until a read misses its drop.
  task automatic find_bridge_delay(int port);
    logic [31:0] data;
    longint      take;
    real         phase;
    longint      counted;

    bridge_delay = BRIDGE_DELAY_MIN;
    while (bridge_delay <= BRIDGE_DELAY_MAX) begin
      write_register(port, STATUS, 32'h0000_0004);
      timed_status(port, 1'b0, '0, 0, data, take, phase, counted);
      check_status_rest(port, data);
      if (!data[STATUS_DROP_SEEN]) begin
        bridge_delay = int'(counted - take) - 1;
        if (bridge_delay < BRIDGE_DELAY_MIN) fail($sformatf("partition %0d read a drop counted %0d cycles after the access was taken",
                                                            port, counted - take));
        return;
      end
      bridge_delay = int'(counted - take) + 1;
    end
    fail($sformatf("partition %0d read every drop up to %0d cycles after the access was taken", port, BRIDGE_DELAY_MAX));
  endtask

  // One race of a drop against a clearing write, aimed 'offset' edges from
  // the write's landing edge. The write's delay is bounded from below by a
  // read before it that sees its drop, and from above by a read after it
  // that misses its drop. The delay can only grow with the hclk phase until
  // the phase wraps, so equal bounds with no wrap give the write's delay
  // exactly. Otherwise the race is not judged and the delay is corrected.
  // 'seen' is the bit as the write finds it. 'hits' counts judged races by
  // that value and by where the drop fell.
  task automatic race_drop_seen(int port, int offset, bit seen, logic [31:0] value, ref int hits[6]);
    logic [31:0] data;
    logic [31:0] result;
    logic [31:0] expected;
    longint      take[3];
    real         phase[3];
    longint      counted[3];
    int          lowest;
    int          highest;
    longint      landing;

    // delay from below
    write_register(port, STATUS, 32'h0000_0004);
    timed_status(port, 1'b0, '0, 0, data, take[0], phase[0], counted[0]);
    check_status_rest(port, data);
    if (!data[STATUS_DROP_SEEN]) begin
      bridge_delay = int'(counted[0] - take[0]) - 1;
      return;
    end
    lowest = int'(counted[0] - take[0]);
    if (!seen) write_register(port, STATUS, 32'h0000_0004);

    // the race, judged once the delay is known
    timed_status(port, 1'b1, value, 1 + offset, data, take[1], phase[1], counted[1]);
    read_value(port, STATUS, result);
    check_status_rest(port, result);
    regs[port].drop_seen = result[STATUS_DROP_SEEN];
    if (result[STATUS_DROP_SEEN]) write_register(port, STATUS, 32'h0000_0004);

    // delay from above
    timed_status(port, 1'b0, '0, 1, data, take[2], phase[2], counted[2]);
    check_status_rest(port, data);
    if (data[STATUS_DROP_SEEN]) begin
      bridge_delay = int'(counted[2] - take[2]);
      return;
    end
    highest = int'(counted[2] - take[2]) - 1;
    if (highest != lowest || phase[1] < phase[0] || phase[2] < phase[1] || take[2] - take[0] > RACE_CYCLES_MAX) return;

    landing = take[1] + lowest + 1;
    regs[port].drop_seen = counted[1] >= landing;
    void'(regs[port].expect_read(STATUS, 1'b1, expected));
    if (result !== expected) begin
      fail($sformatf("partition %0d STATUS %h, expected %h, with DROP_SEEN %0d and a drop counted %0d edges from the landing of a write of %h",
                     port, result, expected, seen, counted[1] - landing, value));
    end
    if (counted[1] < landing) hits[3 * seen]++;
    else if (counted[1] == landing) hits[3 * seen + 1]++;
    else hits[3 * seen + 2]++;
    regs[port].drop_seen = 1'b1;
  endtask

  task automatic check_drop_seen();
    logic [31:0] data;
    bit          error;
    int          hits[6];
    int          races;
    logic [31:0] expected;
    logic [31:0] tokens[PORTS];  // tenant 0's TOKENS with the bit clear
    int          rate;
    logic [11:0] offsets[$];
    logic [11:0] tenant_bits[4] = '{12'h044, 12'h084, 12'h104, 12'h204};

    set_link(100, 126);
    set_sinks(100);

    // a drop sets the bit, and DROP_COUNT counts it
    for (int port = 0; port < port_count; port++) begin
      write_register(port, STATUS, 32'h0000_0004);
      check_register(port, STATUS, 1'b1);
      read_value(port, state(0, TOKENS), tokens[port]);
      inject_drop(port);
    end
    wait_cycles(20);
    for (int port = 0; port < port_count; port++) begin
      check_register(port, STATUS, 1'b1);
      check_register(port, DROP_COUNT, 1'b1);

      // a write with bit 2 at 0 keeps it, and the other bits do nothing
      write_register(port, STATUS, 32'hFFFF_FFFB);
      check_register(port, STATUS, 1'b1);

      // so does a write with bit 2 at 1 to another register
      write_register(port, EPOCH, 32'(regs[port].epoch) | 32'h4);
      check_register(port, STATUS, 1'b1);
      check_register(port, STATUS, 1'b1);

      // or to an offset near STATUS, and reads there do not show it. The
      // tenant field's other bits are taken one per partition.
      rate = regs[port].settings[0].rate;
      offsets = {12'h00C, 12'h014, 12'h024, state(0, TOKENS), setting(0, RATE), 12'hC04, tenant_bits[port % 4]};
      foreach (offsets[index]) begin
        logic [11:0] offset;
        offset = offsets[index];

        // An idle bucket may rest above BURST, as far as the model's slack,
        // so TOKENS is held to its value with the bit clear as well.
        if (offset == state(0, TOKENS)) begin
          read_value(port, offset, data);
          if (data !== tokens[port]) fail($sformatf("partition %0d TOKENS of tenant 0 read %h with DROP_SEEN set, %h with it clear",
                                                    port, data, tokens[port]));
          if (regs[port].expect_read(offset, 1'b1, expected) && (data < expected || data > expected + 32'(regs[port].read_slack(offset)))) begin
            fail($sformatf("read of %h returned %h, expected %h", register_address(port, offset), data, expected));
          end
        end else begin
          check_register(port, offset, 1'b1);
        end

        write_register(port, offset, 32'hFFFF_FFFF);
        check_register(port, STATUS, 1'b1);
        if (offset == setting(0, RATE)) write_register(port, offset, 32'(rate));
      end

      // a write of 1 clears it, and other bits do not set it
      write_register(port, STATUS, 32'h0000_0004);
      check_register(port, STATUS, 1'b1);
      write_register(port, STATUS, 32'hFFFF_FFFB);
      check_register(port, STATUS, 1'b1);

      // the next partition keeps its own
      if (port + 1 < port_count) check_register(port + 1, STATUS, 1'b1);
    end

    // a drop counted before, at and after the landing edge of the clearing
    // write, with the bit set and with it clear, in every partition
    find_bridge_delay(0);
    for (int port = 0; port < port_count; port++) begin
      hits = '{0, 0, 0, 0, 0, 0};
      races = 0;
      for (int offset = -1; offset <= 1; offset++) begin
        while (hits[offset + 4] == 0 && races < RACE_TRIES) begin
          race_drop_seen(port, offset, 1'b1, (races % 2 == 0) ? 32'h0000_0004 : 32'hFFFF_FFFF, hits);
          races++;
        end
      end

      // races with the bit clear, one place per partition in turn
      while (hits[port % 3] == 0 && races < RACE_TRIES) begin
        race_drop_seen(port, port % 3 - 1, 1'b0, (races % 2 == 0) ? 32'h0000_0004 : 32'hFFFF_FFFF, hits);
        races++;
      end
      $display("partition %0d: %0d races, STATUS requests %0d cycles after the take, drops counted before, at and after the landing: %0d %0d %0d with DROP_SEEN set, %0d %0d %0d with it clear",
               port, races, bridge_delay, hits[3], hits[4], hits[5], hits[0], hits[1], hits[2]);
      if (hits[3] == 0 || hits[4] == 0 || hits[5] == 0 || hits[port % 3] == 0) begin
        fail($sformatf("partition %0d: no judged race with a drop counted before, at or after the landing edge", port));
      end
      check_register(port, DROP_COUNT, 1'b1);
    end

    // each reset alone at its minimum length in mid-traffic, with a read in
    // the first cycle after it ends
    for (int port = 0; port < port_count; port++) inject_drop(port);
    wait_cycles(20);
    set_link(90, 126);
    set_sinks(90);
    for (int source = 0; source < port_count; source++) start_source(source, DEST_RANDOM, 0, 1, 256);
    wait_cycles(200);

    // a fabric reset keeps the bit
    @(posedge hclk);
    pulse_fabric_reset();
    ahb_transfer(1'b0, register_address(2, STATUS), '0, 3'd2, 1'b1, data, error);
    if (ahb_last_aborted || !error) fail("STATUS read in the first cycle after a fabric reset ended OKAY, expected ERROR");
    while (hclk_high_cycles <= RESET_STAGES + 1) @(posedge hclk);
    for (int port = 0; port < port_count; port++) begin
      read_value(port, STATUS, data);
      if (data[STATUS_DROP_SEEN] !== 1'b1) fail($sformatf("partition %0d STATUS %h after a fabric reset, DROP_SEEN lost", port, data));
    end

    // a link reset clears the bit
    fork
      pulse_link_reset(1'b0);
      begin
        @(posedge link_rst_n);
        @(posedge hclk);
        ahb_transfer(1'b0, register_address(5, STATUS), '0, 3'd2, 1'b1, data, error);
        if (ahb_last_aborted || !error) fail("STATUS read in the first cycle after a link reset ended OKAY, expected ERROR");
      end
    join
    wait_link_up();
    for (int port = 0; port < port_count; port++) begin
      read_value(port, STATUS, data);
      if (data[STATUS_DROP_SEEN] !== 1'b0) fail($sformatf("partition %0d STATUS %h after a link reset, DROP_SEEN still set", port, data));
    end
    wait_drain_end();
    quiesce();
    check_counters();
  endtask

  // RUN: mbist
  // March test of every partition's macros on an idle port, no shorter than
  // its reads, and traffic afterwards; a descriptor sent during the test
  // waits for its end.
  localparam int MBIST_MIN_CYCLES = 5 * 128;

  task automatic run_mbist();
    longint      start_cycle[PORTS];
    logic [31:0] data;
    logic [31:0] status;
    longint      issue_cycle;
    longint      issues_before;
    longint      deadline;
    longint      busy_seen;
    longint      read_start;
    bit          busy;

    wait_drain_end();
    set_link(100, 126);
    set_sinks(100);
    for (int port = 0; port < port_count; port++) begin
      start_cycle[port] = cycle;
      write_register(port, MBIST_CTRL, 32'h1);
    end
    read_value(6, MBIST_CTRL, data);
    if (data[0] !== 1'b1) fail("MBIST_CTRL does not show the test busy");
    read_value(6, STATUS, data);
    if (data[STATUS_MBIST_BUSY] !== 1'b1) fail("STATUS.MBIST_BUSY clear during the test");
    send(1, 6, 3, 128, 1'b0);

    // Five of the six elements read every row, and each macro has one read
    // port, so no port may finish before 640 cycles.
    for (int port = 0; port < port_count; port++) begin
      wait_until_cycle(start_cycle[port] + MBIST_MIN_CYCLES - 100);
      read_value(port, MBIST_CTRL, data);
      if (cycle >= start_cycle[port] + MBIST_MIN_CYCLES) begin
        fail($sformatf("MBIST_CTRL of partition %0d read too late to judge the test length", port));
      end else if (!data[0]) begin
        fail($sformatf("memory test of partition %0d ended within %0d cycles, shorter than five reads of 128 rows",
                       port, cycle - start_cycle[port]));
      end
    end

    deadline = cycle + 40000;
    busy_seen = cycle;
    do begin
      wait_cycles(200);
      busy = 1'b0;
      for (int port = 0; port < port_count; port++) begin
        read_start = cycle;
        read_value(port, MBIST_CTRL, data);
        if (data[0]) begin
          busy = 1'b1;
          if (port == 6) busy_seen = read_start;
        end
      end
    end while (busy && cycle < deadline);
    if (busy) fail("memory test did not finish");
    for (int port = 0; port < port_count; port++) begin
      read_value(port, MBIST_STATUS, data);
      $display("partition %0d MBIST_STATUS %h", port, data);
      if (data[1:0] !== 2'b01) fail($sformatf("partition %0d MBIST_STATUS %h, expected DONE without FAIL", port, data));
      regs[port].mbist_done = 1'b1;
    end
    wait_cycles(50);
    if (last_issue_cycle[6] > 0 && last_issue_cycle[6] <= busy_seen) fail("link port 6 issued during its memory test");

    for (int source = 0; source < port_count; source++) start_source(source, DEST_RANDOM, 0, 1, 256);
    wait_cycles(400);
    quiesce();
    check_idle({6}, {3});

    // A test on a port with a descriptor waiting: port 2 tenant 5 has one
    // descriptor out against a 256-byte window and one queued. A WINDOW write
    // during the test opens the window, but no pick may happen until the test
    // ends, and WIN_MAX brings the window back to 256 at the next epoch. The
    // queued descriptor is lost to the test, so a link reset clears the port
    // before the outstanding completion returns in its drain.
    link_latency[2] = 3000;
    issues_before = issues_total[2];
    write_register(2, setting(5, WIN_MAX), 32'd256);
    write_register(2, state(5, WINDOW), 32'd256);
    send(4, 2, 5, 256, 1'b0);
    send(4, 2, 5, 256, 1'b0);
    wait_cycles(60);
    issue_cycle = last_issue_cycle[2];
    read_value(2, state(5, QUEUE_LEVEL), data);
    if (data !== 32'd1) fail($sformatf("port 2 tenant 5 QUEUE_LEVEL %0d against a full window, expected 1", data));
    write_register(2, MBIST_CTRL, 32'h1);
    write_register(2, state(5, WINDOW), 32'd65535);
    wait_cycles(20);
    read_value(2, state(5, QUEUE_LEVEL), data);
    read_value(2, STATUS, status);
    if (!status[STATUS_MBIST_BUSY]) fail("the memory test of port 2 ended before its queue was read");
    else if (data !== 32'd1) fail($sformatf("port 2 tenant 5 QUEUE_LEVEL %0d during the memory test, expected 1", data));
    do begin
      wait_cycles(100);
      read_value(2, MBIST_CTRL, data);
    end while (data[0] && cycle < issue_cycle + 2400);
    if (data[0]) fail("second memory test of port 2 did not finish");
    if (issues_total[2] != issues_before + 1) fail("port 2 issued during or after its memory test with the window closed");
    wait_until_cycle(issue_cycle + 2500);
    pulse_link_reset(1'b1);
    wait_link_up();
    wait_drain_end();
    check_counters();
  endtask

  // RUN: random_dest
  // Uniform random destinations; the rate is information. Covers R5.
  task automatic run_random_dest();
    wait_drain_end();
    set_link(100, 126);
    set_sinks(100);
    for (int source = 0; source < port_count; source++) start_source(source, DEST_RANDOM, 0, 1, 256);
    measure(300, 1024);
    $display("FIGURE random_dest_issue_per_cycle %0.3f", real'(window_total(1'b0)) / 1024.0);
    quiesce();
    check_counters();

    // a round trip above 65,535 cycles counts as 65,535
    link_latency[1] = 65534;
    send(0, 1, 4, 64, 1'b0);
    wait_cycles(65600);
    quiesce();
    check_register(1, state(4, RTT_AVG), 1'b1);
  endtask

  // RUN: cpl_backlog
  // Every port backlogged behind link_req_ready low, so issue order leaves
  // arrival order and completions collide on network ports. Covers S3.
  // The interface note expects about 7.4 per cycle once backlogged tenants
  // scatter completions over uniform random network ports. The bound sits
  // below that for the window's noise and far above the 5 per cycle of a
  // merge with head-of-line blocking.
  localparam real BACKLOG_BOUND = 7.2;

  task automatic run_cpl_backlog();
    real issue_rate;
    real completion_rate;

    wait_drain_end();
    set_link(0, 126);
    set_sinks(100);
    for (int source = 0; source < port_count; source++) start_source(source, DEST_PERMUTATION, 0, 1, 256);
    wait_cycles(300);
    set_link(100, 126);
    measure(200, 1024);
    issue_rate = real'(window_total(1'b0)) / 1024.0;
    completion_rate = real'(window_total(1'b1)) / 1024.0;
    $display("FIGURE cpl_backlog_issue_per_cycle %0.3f", issue_rate);
    $display("completions per cycle %0.3f", completion_rate);
    if (issue_rate < BACKLOG_BOUND) fail($sformatf("backlogged issue rate %0.3f below %0.1f", issue_rate, BACKLOG_BOUND));
    if (completion_rate < BACKLOG_BOUND) fail($sformatf("backlogged completion rate %0.3f below %0.1f", completion_rate, BACKLOG_BOUND));
    quiesce();
    check_counters();
  endtask

  // RUN: cpl_stall
  // Network port 1 holds net_cpl_ready low. Link port 0 returns completions
  // for network ports 1 and 2 in turn, link port 5 returns four for port 1,
  // and the other sources load link ports 1 to 7. Covers T1.
  localparam int STALL_PORT   = 1;
  localparam int OPEN_PORT    = 2;
  localparam int STALL_LINK   = 0;
  localparam int STALL_CYCLES = 1024;
  localparam int STALL_LATE   = 512;

  task automatic run_cpl_stall();
    int flow_before[PORTS];

    wait_drain_end();
    set_link(100, 126);
    set_sinks(100);
    held_port = STALL_PORT;
    sink_ready_percent[STALL_PORT] = 0;
    for (int index = 0; index < 40; index++) begin
      send(STALL_PORT, STALL_LINK, 3, 64, 1'b0);
      send(OPEN_PORT, STALL_LINK, 3, 64, 1'b0);
    end
    for (int index = 0; index < 4; index++) send(STALL_PORT, 5, 3, 64, 1'b0);
    for (int source = 0; source < port_count; source++) begin
      if (source != STALL_PORT && source != OPEN_PORT) start_source(source, DEST_AVOID, STALL_LINK, 1, 256);
    end

    // late part of the stall, with link port 0 blocked
    wait_cycles(STALL_CYCLES - STALL_LATE);
    flow_before = held_flow;
    wait_cycles(STALL_LATE);
    $display("completions for network port %0d ahead of one for another port, most per link port: %0d %0d %0d %0d %0d %0d %0d %0d",
             STALL_PORT, held_peak[0], held_peak[1], held_peak[2], held_peak[3], held_peak[4], held_peak[5],
             held_peak[6], held_peak[7]);
    if (held_peak[STALL_LINK] != MERGE_PAIR_LIMIT) begin
      fail($sformatf("link port %0d reached %0d completions for held network port %0d in the merge, expected %0d",
                     STALL_LINK, held_peak[STALL_LINK], STALL_PORT, MERGE_PAIR_LIMIT));
    end
    for (int port = 0; port < port_count; port++) begin
      if (port == STALL_LINK && held_flow[port] != flow_before[port]) begin
        fail($sformatf("link port %0d delivered %0d completions to other network ports behind its head for held port %0d",
                       port, held_flow[port] - flow_before[port], STALL_PORT));
      end
      if (port != STALL_LINK && held_flow[port] == flow_before[port]) begin
        fail($sformatf("link port %0d delivered no completion in the last %0d cycles of the stall", port, STALL_LATE));
      end
    end

    // release and drain
    quiesce();
    held_port = -1;
    check_counters();
  endtask

  // RUN: tags, completion verdicts
  // Completions on one partition judged against the tags outstanding at
  // their acceptance: the tag of a descriptor that waits untaken on
  // link_req, the cycles around the issue of the only free tag, and a second
  // completion for a tag whose first one waits behind a held network port.
  localparam int VERDICT_LINK    = 0;
  localparam int VERDICT_SOURCE  = 2;
  localparam int VERDICT_WAITING = 8;        // descriptors queued behind 128 outstanding tags
  localparam int HOLD_LATENCY    = 1 << 30;  // the link keeps a completion until the run releases it
  localparam int VERDICT_HOLD    = 300;      // cycles that the network port holds net_cpl_ready low

  task automatic next_cycle();
    @(posedge link_clk);
    #(SKEW_NS);
  endtask

  // Puts a completion into the link model's queue, to be presented from
  // cycle 'due' on. It goes behind every completion due no later and never
  // ahead of one that is presented now.
  function automatic void schedule_completion(int port, link_cpl_t completion);
    int index;
    if (completion.due <= cycle) fail($sformatf("link port %0d: completion %h scheduled for a past cycle", port, completion.data));
    index = link_cpl_valid[port] ? 1 : 0;
    while (index < link_pending[port].size() && link_pending[port][index].due <= completion.due) index++;
    link_pending[port].insert(index, completion);
  endfunction

  function automatic void schedule_data(int port, logic [31:0] data, longint due);
    link_cpl_t completion;
    completion.data = data;
    completion.due = due;
    completion.stale = 1'b0;
    schedule_completion(port, completion);
  endfunction

  // Takes the link model's latest completion for a tag out of its queue;
  // returns 0 if it holds none.
  function automatic bit unschedule(int port, int tag, output link_cpl_t completion);
    for (int index = link_pending[port].size() - 1; index >= (link_cpl_valid[port] ? 1 : 0); index--) begin
      if (!link_pending[port][index].stale && int'(link_pending[port][index].data[6:0]) == tag) begin
        completion = link_pending[port][index];
        link_pending[port].delete(index);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void return_completion(int port, int tag, longint due);
    link_cpl_t completion;
    if (!unschedule(port, tag, completion)) begin
      fail($sformatf("link port %0d: the link model holds no completion for tag %0d", port, tag));
      return;
    end
    completion.due = due;
    schedule_completion(port, completion);
  endfunction

  function automatic void release_completions(int port);
    for (int index = 0; index < link_pending[port].size(); index++) begin
      if (link_pending[port][index].due > cycle) link_pending[port][index].due = cycle;
    end
  endfunction

  // STATUS with bits 15:8 against the tags that the bench holds
  // outstanding, and the completion counters. Called only while nothing is
  // issued or completed on the port.
  task automatic check_tag_counters(int port);
    logic [31:0] data;
    logic [31:0] expected;
    read_value(port, STATUS, data);
    void'(regs[port].expect_read(STATUS, 1'b1, expected));
    expected[15:8] = 8'(tags_outstanding(port));
    if (data !== expected) begin
      fail($sformatf("partition %0d STATUS %h, expected %h with %0d tags outstanding", port, data, expected,
                     tags_outstanding(port)));
    end
    check_register(port, ISSUE_COUNT, 1'b1);
    check_register(port, CPL_COUNT, 1'b1);
    check_register(port, DROP_COUNT, 1'b1);
  endtask

  // Waits until the port has taken 'count' completions since the log was
  // cleared; a check that cannot see them fails.
  task automatic wait_taken(int port, int count, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (link_taken[port].size() < count && cycle < deadline) next_cycle();
    if (link_taken[port].size() < count) begin
      fail($sformatf("link port %0d took %0d of %0d completions", port, link_taken[port].size(), count));
    end
  endtask

  task automatic wait_issues(int port, longint total, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (issues_total[port] < total && cycle < deadline) next_cycle();
    if (issues_total[port] < total) fail($sformatf("link port %0d issued %0d of %0d descriptors", port, issues_total[port], total));
  endtask

  // Fills the port to 'count' tags outstanding with their completions held
  // by the link, and 'queued' descriptors waiting behind them.
  task automatic hold_tags(int port, int count, int queued);
    int missing;
    link_latency[port] = HOLD_LATENCY;
    link_ready_percent[port] = 100;
    missing = count - tags_outstanding(port);
    for (int index = 0; index < missing + queued; index++) send(VERDICT_SOURCE, port, index % tenants, 64, 1'b0);
    wait_issues(port, issues_total[port] + missing, 2 * missing + 40);
    wait_cycles(queued + 40);
    if (tags_outstanding(port) != count || queued_descriptors(port) != queued) begin
      fail($sformatf("link port %0d holds %0d tags outstanding and %0d descriptors queued, expected %0d and %0d", port,
                     tags_outstanding(port), queued_descriptors(port), count, queued));
    end
    check_tag_counters(port);
  endtask

  // Case A: a descriptor presented on link_req with tag T and not taken.
  // T is not outstanding, so a completion for it is dropped, and T stays
  // with the waiting descriptor.
  task automatic verdict_untaken();
    int     port;
    int     tag;
    longint start;
    longint present;
    longint deadline;
    longint delivered;
    longint issues_before;

    port = VERDICT_LINK;
    link_ready_percent[port] = 0;
    link_latency[port] = HOLD_LATENCY;
    link_taken[port].delete();
    link_issued[port].delete();
    issues_before = issues_total[port];
    delivered = cpl_delivered[port];

    next_cycle();
    start = cycle;
    send(VERDICT_SOURCE, port, 1, 256, 1'b0);
    deadline = cycle + 40;
    while (!link_present_active[port] && cycle < deadline) next_cycle();
    if (!link_present_active[port]) begin
      fail($sformatf("link port %0d presented nothing with link_req_ready low", port));
      return;
    end
    present = link_present_cycle[port];
    tag = int'(link_present_tag[port]);
    $display("untaken descriptor presented on tag %0d, %0d cycles after it was sent", tag, present - start);

    // completion for the untaken tag, four cycles into the wait
    schedule_data(port, link_completion(tag, 2'b01), present + 4);
    wait_taken(port, 1, 40);
    if (link_taken[port].size() == 1 && link_taken[port][0].cycle != present + 4) begin
      fail($sformatf("completion for the untaken tag taken %0d cycles after the presentation, aimed at 4",
                     link_taken[port][0].cycle - present));
    end
    wait_cycles(20);
    check_tag_counters(port);
    if (!link_present_active[port] || issues_total[port] != issues_before) fail("the untaken descriptor left link_req during the check");
    if (cpl_delivered[port] != delivered) fail("a network completion left for the untaken descriptor");

    // the link takes it on the same tag
    link_ready_percent[port] = 100;
    wait_issues(port, issues_before + 1, 20);
    if (link_issued[port].size() != 1 || link_issued[port][0].tag != tag) fail($sformatf("the waiting descriptor was not issued on tag %0d", tag));
    wait_cycles(20);
    check_tag_counters(port);

    // its own completion is good
    return_completion(port, tag, cycle + 2);
    wait_taken(port, 2, 40);
    wait_cycles(20);
    if (cpl_delivered[port] != delivered + 1) fail($sformatf("%0d network completions for the descriptor, expected 1", cpl_delivered[port] - delivered));
    check_tag_counters(port);
  endtask

  // Case B: 127 tags held outstanding, so the next descriptor must take the
  // one free tag. A completion for it is aimed at each of the four cycles
  // before the issue, at the issue edge and at the edge after it.
  task automatic verdict_issue_edge();
    int         port;
    int         free_tag;
    int         latency;
    int         offsets[6] = '{4, 3, 2, 1, 0, -1};  // issue edge less the completion's edge
    longint     start;
    longint     issue;
    longint     issues_before;
    longint     delivered;
    link_cpl_t  completion;

    port = VERDICT_LINK;
    hold_tags(port, TAGS - 1, 0);
    free_tag = -1;
    for (int tag = 0; tag < tag_count; tag++) if (!tag_table[port][tag].valid) free_tag = tag;
    if (free_tag < 0) return;

    // latency from the network port to the issue on the free tag
    next_cycle();
    start = cycle;
    issues_before = issues_total[port];
    link_issued[port].delete();
    send(VERDICT_SOURCE, port, 3, 64, 1'b1);
    wait_issues(port, issues_before + 1, 40);
    latency = int'(last_issue_cycle[port] - start);
    if (link_issued[port].size() != 1 || link_issued[port][0].tag != free_tag) fail($sformatf("descriptor not issued on the free tag %0d", free_tag));
    return_completion(port, free_tag, cycle + 2);
    link_taken[port].delete();
    wait_taken(port, 1, 40);
    wait_cycles(20);

    foreach (offsets[index]) begin
      next_cycle();
      start = cycle;
      issue = start + latency;
      issues_before = issues_total[port];
      delivered = cpl_delivered[port];
      link_issued[port].delete();
      link_taken[port].delete();
      send(VERDICT_SOURCE, port, 3 + index, 64, 1'b1);
      schedule_data(port, link_completion(free_tag, 2'(index)), issue - offsets[index]);
      wait_issues(port, issues_before + 1, 40);
      wait_taken(port, 1, 40);
      if (link_issued[port].size() != 1 || link_issued[port][0].tag != free_tag || link_issued[port][0].cycle != issue ||
          link_taken[port].size() != 1 || link_taken[port][0].cycle != issue - offsets[index]) begin
        fail($sformatf("completion aimed %0d edges before the issue on tag %0d, not reached", offsets[index], free_tag));
        return;
      end
      $display("completion taken %0d edges before the issue of tag %0d, judged %s", offsets[index], free_tag,
               link_taken[port][0].dropped ? "dropped" : "good");
      if (link_taken[port][0].dropped != (offsets[index] >= 0)) fail("the bench's own verdict on the aimed completion is wrong");

      // The descriptor's own completion is still held unless the aimed one
      // was it.
      if (offsets[index] < 0) void'(unschedule(port, free_tag, completion));
      wait_cycles(20);
      check_tag_counters(port);
      if (offsets[index] >= 0) begin
        return_completion(port, free_tag, cycle + 2);
        wait_taken(port, 2, 40);
        wait_cycles(20);
      end
      if (cpl_delivered[port] != delivered + 1) fail($sformatf("%0d network completions for the descriptor, expected 1", cpl_delivered[port] - delivered));
    end
  endtask

  // Case C: all 128 tags outstanding and descriptors queued behind them.
  // While the network port holds net_cpl_ready low, the link returns 'ahead'
  // completions, then A for tag X and, 'gap' cycles later, B for X again. A
  // ends X at its acceptance, so B is dropped unless X was issued again in
  // between. 'hold_link' holds link_req_ready low from A until after B so
  // that X cannot be.
  task automatic verdict_duplicate(int ahead, int gap, bit hold_link);
    int      port;
    int      tags[$];
    int      tag;
    longint  base;
    longint  issues_before;
    longint  delivered;
    int      drops_before;
    int      reissued;
    int      reissued_early;
    taken_t  first;
    taken_t  second;

    port = VERDICT_LINK;

    // enough queued for every tag that can be freed
    for (int index = queued_descriptors(port); index < ahead + 2 + VERDICT_WAITING; index++) begin
      send(VERDICT_SOURCE, port, index % tenants, 64, 1'b0);
    end
    wait_cycles(ahead + 2 + VERDICT_WAITING + 20);
    if (tags_outstanding(port) != TAGS || queued_descriptors(port) < ahead + 2) begin
      fail($sformatf("link port %0d: %0d tags outstanding and %0d descriptors queued before a duplicate", port,
                     tags_outstanding(port), queued_descriptors(port)));
      return;
    end
    for (int step = 0; step < tag_count; step++) begin
      if (tags.size() <= ahead && tag_table[port][(step * 37) % TAGS].valid) tags.push_back((step * 37) % TAGS);
    end
    tag = tags[ahead];
    issues_before = issues_total[port];
    delivered = cpl_delivered[port];
    drops_before = drop_total[port];
    link_issued[port].delete();
    link_taken[port].delete();

    sink_ready_percent[VERDICT_SOURCE] = 0;
    wait_cycles(4);
    next_cycle();
    base = cycle + 2;
    for (int index = 0; index < ahead; index++) return_completion(port, tags[index], base + index);
    return_completion(port, tag, base + ahead);
    schedule_data(port, link_completion(tag, 2'b11), base + ahead + gap);
    if (hold_link) begin
      while (cycle < base + ahead - 1) next_cycle();
      link_ready_percent[port] = 0;
    end
    wait_taken(port, ahead + 2, 100);
    if (link_taken[port].size() < ahead + 2) return;
    first = link_taken[port][ahead];
    second = link_taken[port][ahead + 1];
    if (first.data[6:0] != 7'(tag) || second.data[6:0] != 7'(tag) || second.cycle - first.cycle != gap) begin
      fail($sformatf("second completion for tag %0d taken %0d cycles after the first, aimed at %0d", tag,
                     second.cycle - first.cycle, gap));
    end
    reissued_early = 0;
    for (int index = 0; index < link_issued[port].size(); index++) begin
      if (link_issued[port][index].tag == tag && link_issued[port][index].cycle < second.cycle) reissued_early++;
    end
    wait_cycles(10);
    link_ready_percent[port] = 100;
    while (cycle < base + VERDICT_HOLD) next_cycle();
    if (cpl_delivered[port] != delivered) fail("a network completion left while its port held net_cpl_ready low");

    // release the network port
    sink_ready_percent[VERDICT_SOURCE] = 100;
    wait_cycles(60);
    reissued = 0;
    for (int index = 0; index < link_issued[port].size(); index++) if (link_issued[port][index].tag == tag) reissued++;
    $display("%0d ahead, second completion for tag %0d %0d cycles after the first: %s, tag issued again %0d times (%0d before it), %0d network completions",
             ahead, tag, second.cycle - first.cycle, second.dropped ? "dropped" : "good", reissued, reissued_early,
             cpl_delivered[port] - delivered);
    if (cpl_delivered[port] - delivered != ahead + 2 - (drop_total[port] - drops_before)) begin
      fail($sformatf("%0d network completions for %0d good ones", cpl_delivered[port] - delivered,
                     ahead + 2 - (drop_total[port] - drops_before)));
    end
    if (reissued != (second.dropped ? 1 : 2)) fail($sformatf("tag %0d issued %0d times after its first completion", tag, reissued));
    if (issues_total[port] - issues_before != ahead + 1 + (second.dropped ? 0 : 1)) begin
      fail($sformatf("link port %0d issued %0d descriptors on the %0d freed tags", port, issues_total[port] - issues_before,
                     ahead + 1 + (second.dropped ? 0 : 1)));
    end
    check_tag_counters(port);
  endtask

  task automatic run_cpl_verdict();
    int port;

    port = VERDICT_LINK;
    wait_drain_end();
    set_link(100, 126);
    set_sinks(100);
    link_log_on = 1'b1;

    // Held completions make round trips of thousands of cycles, which would
    // cut every window to its minimum and stall the issue, so the targets
    // are raised to the largest round trip.
    for (int tenant = 0; tenant < tenants; tenant++) write_register(port, setting(tenant, RTT_TARGET), 32'd65535);

    verdict_untaken();
    verdict_issue_edge();

    hold_tags(port, TAGS, VERDICT_WAITING);
    for (int gap = 1; gap <= 7; gap++) verdict_duplicate(4, gap, 1'b0);
    for (int gap = 1; gap <= 7; gap++) verdict_duplicate(12, gap, 1'b0);
    verdict_duplicate(12, 1, 1'b1);
    verdict_duplicate(12, 7, 1'b1);

    link_latency[port] = 126;
    release_completions(port);
    quiesce();
    link_log_on = 1'b0;
    check_counters();
  endtask

  // RUN: resets, fabric reset in a wait state
  // A fabric reset that falls while a partition access waits for the link
  // side, 300 ps after a falling edge of hclk or 100 ps after a rising one,
  // with a read and with a write in flight, and in an ERROR response. The monitor holds the slave to
  // hreadyout high and OKAY from the fall. This run makes sure that it
  // judged every edge, and that the slave serves again after the reset.
  task automatic reset_in_wait(bit write, int port, logic [11:0] offset, logic [31:0] value, int wait_edges,
                               bit after_fall, real delay_ns);
    logic [31:0] old_value;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    bit          waiting;
    int          edges_before;
    int          falls_before;

    void'(regs[port].expect_read(offset, 1'b0, old_value));
    edges_before = fabric_reset_edges;
    falls_before = fabric_reset_falls;
    waiting = 1'b0;
    aborted = 1'b0;
    @(posedge hclk);
    fork
      begin
        ahb_transfer(write, register_address(port, offset), value, 3'd2, 1'b1, data, error);
        aborted = ahb_last_aborted;
      end
      begin
        @(ahb_address_taken);
        repeat (wait_edges) @(posedge hclk);
        if (after_fall) @(negedge hclk);
        else @(posedge hclk);
        #(delay_ns);
        waiting = !ahb_hreadyout;
        hresetn = 1'b0;
        ahb_idle();
        repeat (HCLK_RESET_MIN) @(posedge hclk);
        #(delay_ns);
        hresetn = 1'b1;
        @(posedge hclk);
        first_cycle_access(value ^ 32'h5A5A_0000);
      end
    join

    $display("fabric reset %s %0.2f ns after a %s edge of hclk, %0d edges into a %s: %0d edges judged", write ? "write" : "read",
             delay_ns, after_fall ? "falling" : "rising", wait_edges, write ? "write" : "read", fabric_reset_edges - edges_before);
    if (!waiting) fail($sformatf("%s of %h had ended when hresetn fell", write ? "write" : "read", register_address(port, offset)));
    if (!aborted) fail("the master saw no reset in its data phase");
    if (fabric_reset_edges - edges_before < HCLK_RESET_MIN) fail($sformatf("%0d hclk edges judged in reset", fabric_reset_edges - edges_before));
    if (fabric_reset_falls != falls_before + 1) fail("the fall of hresetn was not judged");

    // the slave serves again
    check_register(TOP_TARGET, TOP_ID, 1'b0);
    check_register(TOP_TARGET, SCRATCH, 1'b0);
    if (write) begin
      read_value(port, offset, data);
      if (data === value) regs[port].write(offset, value);
      else if (data !== old_value) fail($sformatf("%h reads %h after a fabric reset in its write, neither old %h nor new %h",
                                                  register_address(port, offset), data, old_value, value));
    end
    check_register(port, offset, 1'b0);
    check_register(port, EPOCH, 1'b0);
  endtask

  // A fabric reset that falls in the first cycle of an ERROR response, while
  // the slave drives hresp high itself.
  task automatic reset_in_error(bit after_fall, real delay_ns);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    bit          erroring;
    int          edges_before;
    int          falls_before;
    int          count;

    edges_before = fabric_reset_edges;
    falls_before = fabric_reset_falls;
    erroring = 1'b0;
    aborted = 1'b0;
    @(posedge hclk);
    fork
      begin
        ahb_transfer(1'b0, register_address(2, CONFIG) | 16'h2, '0, 3'd2, 1'b1, data, error);
        aborted = ahb_last_aborted;
      end
      begin
        @(ahb_address_taken);
        count = 0;
        do begin
          @(posedge hclk);
          #(SKEW_NS);
          count++;
        end while (!ahb_hresp && count < 8);
        if (after_fall) @(negedge hclk);
        #(delay_ns);
        erroring = ahb_hresp && !ahb_hreadyout;
        hresetn = 1'b0;
        ahb_idle();
        repeat (HCLK_RESET_MIN) @(posedge hclk);
        #(delay_ns);
        hresetn = 1'b1;
        repeat (RESET_STAGES + 2) @(posedge hclk);
      end
    join

    $display("fabric reset %0.2f ns after a %s edge of hclk in an ERROR response: %0d edges judged", delay_ns,
             after_fall ? "falling" : "rising", fabric_reset_edges - edges_before);
    if (!erroring) fail("the misaligned read was not in the first cycle of its ERROR response when hresetn fell");
    if (!aborted) fail("the master saw no reset in its data phase");
    if (fabric_reset_edges - edges_before < HCLK_RESET_MIN) fail($sformatf("%0d hclk edges judged in reset", fabric_reset_edges - edges_before));
    if (fabric_reset_falls != falls_before + 1) fail("the fall of hresetn was not judged");
    check_register(TOP_TARGET, TOP_ID, 1'b0);
    check_register(2, CONFIG, 1'b0);
  endtask

  task automatic run_ahb_reset();
    wait_drain_end();
    set_link(100, 126);
    set_sinks(100);
    for (int source = 0; source < port_count; source++) start_source(source, DEST_RANDOM, 0, 1, 256, 2);

    check_register(2, CONFIG, 1'b0);
    $display("partition read takes %0d hclk cycles", ahb_last_waits);
    reset_in_wait(1'b0, 2, CONFIG, '0, 0, 1'b1, 0.3);
    reset_in_wait(1'b0, 2, CONFIG, '0, 1, 1'b0, 0.1);
    reset_in_wait(1'b1, 5, setting(3, RATE), 32'h0000_00A5, 1, 1'b1, 0.3);
    reset_in_wait(1'b1, 6, setting(2, BURST), 32'h0000_0A55, 0, 1'b0, 0.1);
    reset_in_error(1'b1, 0.3);
    reset_in_error(1'b0, 0.1);

    // the other registers and the bench's access rules still hold
    write_register(TOP_TARGET, SCRATCH, 32'h3C3C_5A5A);
    check_register(TOP_TARGET, SCRATCH, 1'b0);
    check_register(TOP_TARGET, TOP_STATUS, 1'b0);
    expect_error(1'b0, register_address(2, CONFIG) | 16'h2, 3'd2, "misaligned address");
    expect_error(1'b1, register_address(9, CONFIG), 3'd2, "unmapped target");
    idle_transfer(HTRANS_IDLE);
    for (int port = 0; port < port_count; port++) check_register(port, CONFIG, 1'b0);
    quiesce();
    check_counters();
    if (lost_first_writes > 0) begin
      fail($sformatf("%0d of %0d writes in the first cycle after a reset ended OKAY without effect",
                     lost_first_writes, first_writes));
    end
  endtask

  // MAIN
  initial begin
    int     seed;
    real    limit_ns;

    link_rst_n = 1'b0;
    hresetn = 1'b0;
    net_req_valid = '0;
    net_req_desc = '0;
    net_cpl_ready = '0;
    link_req_ready = '0;
    link_cpl_valid = '0;
    link_cpl_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    errors = 0;
    cycle = 0;
    link_edge_ns = 0.0;
    tenants = 16;
    scratch_model = '0;
    link_low_cycles = 0;
    link_armed = 1'b0;
    link_resets = 0;
    link_release_cycle = 0;
    hclk_low_cycles = 0;
    hclk_high_cycles = 0;
    lost_first_writes = 0;
    first_writes = 0;
    ahb_armed = 1'b0;
    ahb_error_first = 1'b0;
    fabric_reset_edges = 0;
    fabric_reset_falls = 0;
    latency_max = 0;
    latency_count = 0;
    window_first = -1;
    window_last = -1;
    held_port = -1;
    for (int port = 0; port < port_count; port++) begin
      source_stream[port] = 1'b0;
      source_busy[port] = 1'b0;
      source_cap[port] = 0;
      link_latency[port] = 126;
      link_ready_percent[port] = 100;
      sink_ready_percent[port] = 100;
      link_present_active[port] = 1'b0;
      sink_present_active[port] = 1'b0;
      issues_total[port] = 0;
      last_issue_cycle[port] = 0;
      drop_cycle[port] = -1;
      drop_total[port] = 0;
      held_taken[port] = 0;
      held_delivered[port] = 0;
      held_peak[port] = 0;
      held_flow[port] = 0;
      for (int tenant = 0; tenant < code_count; tenant++) begin
        inflight[port][tenant] = 0;
        outstanding_bytes[port][tenant] = 0;
        outstanding_peak[port][tenant] = 0;
        rtt_cross_cycle[port][tenant] = -1;
      end
      for (int tag = 0; tag < tag_count; tag++) begin
        tag_table[port][tag].valid = 1'b0;
        tag_end_cycle[port][tag] = -1;
      end
      cpl_delivered[port] = 0;
    end
    link_log_on = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("max_errors=%d", max_errors));

    case (test_name)
      "resets":      limit_ns = 200000.0;
      "mbist":       limit_ns = 100000.0;
      "random_dest": limit_ns = 100000.0;
      default:       limit_ns = 60000.0;
    endcase
    fork
      begin
        #(limit_ns);
        $display("BENCH FAIL: run %s hit its watchdog at %0.0f ns", test_name, limit_ns);
        $finish;
      end
    join_none

    start_up();
    case (test_name)
      "workload":      run_workload();
      "latency":       run_latency();
      "single_tenant": run_single_tenant();
      "shares":        run_shares();
      "tags":          begin run_tags(); run_cpl_verdict(); end
      "aimd":          run_aimd();
      "resets":        begin run_resets(); run_ahb_reset(); end
      "ahb":           run_ahb();
      "mbist":         run_mbist();
      "random_dest":   run_random_dest();
      "cpl_backlog":   run_cpl_backlog();
      "cpl_stall":     run_cpl_stall();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase

    if (traffic_left()) report_left();
    $display("run %s: %0d cycles, %0d link resets, issues %0d %0d %0d %0d %0d %0d %0d %0d", test_name, cycle,
             link_resets, issues_total[0], issues_total[1], issues_total[2], issues_total[3], issues_total[4],
             issues_total[5], issues_total[6], issues_total[7]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  end

endmodule
