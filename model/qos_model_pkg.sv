package qos_model_pkg;

  // SIZES AND FIXED LATENCIES
  localparam int PORTS          = 8;
  localparam int TAGS           = 128;
  localparam int MAX_TENANTS    = 24;
  localparam int QUEUE_ROWS     = 512;
  localparam int XBAR_CYCLES    = 3;
  localparam int PORT_BOUND     = 7;
  localparam int DRAIN_CYCLES   = 1024;
  localparam int LINK_RESET_MIN = 64;  // link_clk cycles
  localparam int HCLK_RESET_MIN = 32;  // hclk cycles
  localparam int RESET_STAGES   = 5;   // edges from a reset pin to the logic's reset input
  localparam int SETTLE_CYCLES  = 3;   // pick to settlement
  localparam int RESERVATION    = 256;
  localparam int RTT_CAP        = 65535;

  // AHB TARGETS
  localparam int TOP_TARGET = 8;

  // TOP REGISTERS
  localparam logic [11:0] TOP_ID      = 12'h000;
  localparam logic [11:0] TOP_STATUS  = 12'h004;
  localparam logic [11:0] TIMESTAMP   = 12'h008;
  localparam logic [11:0] SCRATCH     = 12'h00C;

  localparam logic [31:0] TOP_ID_VALUE = 32'h5153_0105;

  // PARTITION REGISTERS
  localparam logic [11:0] EPOCH         = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] ISSUE_COUNT   = 12'h008;
  localparam logic [11:0] CPL_COUNT     = 12'h00C;
  localparam logic [11:0] DROP_COUNT    = 12'h010;
  localparam logic [11:0] DISCARD_COUNT = 12'h014;
  localparam logic [11:0] MBIST_CTRL    = 12'h018;
  localparam logic [11:0] MBIST_STATUS  = 12'h01C;
  localparam logic [11:0] CONFIG        = 12'h020;

  localparam logic [11:0] SETTINGS_BASE = 12'h400;
  localparam logic [11:0] STATE_BASE    = 12'h800;
  localparam int          TENANT_STRIDE = 'h20;

  // tenant settings, offsets within a tenant's block
  localparam int QUANTUM    = 'h00;
  localparam int RATE       = 'h04;
  localparam int BURST      = 'h08;
  localparam int WIN_MIN    = 'h0C;
  localparam int WIN_MAX    = 'h10;
  localparam int AIMD       = 'h14;
  localparam int RTT_TARGET = 'h18;

  // tenant status, offsets within a tenant's block
  localparam int WINDOW      = 'h00;
  localparam int TOKENS      = 'h04;
  localparam int DEFICIT     = 'h08;
  localparam int OUTSTANDING = 'h0C;
  localparam int RTT_AVG     = 'h10;
  localparam int QUEUE_LEVEL = 'h14;

  // STATUS bits
  localparam int STATUS_DRAIN      = 0;
  localparam int STATUS_MBIST_BUSY = 1;
  localparam int STATUS_DROP_SEEN  = 2;

  // DESCRIPTOR FIELDS
  function automatic int desc_port(logic [127:0] desc);
    return int'(desc[2:0]);
  endfunction

  function automatic int desc_tenant(logic [127:0] desc);
    return int'(desc[7:3]);
  endfunction

  function automatic int desc_len(logic [127:0] desc);
    return int'(desc[15:8]) + 1;
  endfunction

  function automatic logic [127:0] desc_with_port(logic [127:0] desc, int port);
    logic [127:0] result;
    result = desc;
    result[2:0] = 3'(port);
    return result;
  endfunction

  // Network completion expected for a request that entered on its source
  // port, left on link port 'link_port' and came back with 'status'.
  function automatic logic [31:0] net_completion(logic [127:0] issued_desc, int link_port,
                                                 logic [1:0] status);
    logic [31:0] result;
    result        = '0;
    result[2:0]   = 3'(link_port);
    result[7:3]   = issued_desc[7:3];
    result[23:8]  = issued_desc[47:32];
    result[25:24] = status;
    result[26]    = issued_desc[16];
    return result;
  endfunction

  function automatic logic [31:0] link_completion(int tag, logic [1:0] status);
    logic [31:0] result;
    result      = '0;
    result[6:0] = 7'(tag);
    result[8:7] = status;
    return result;
  endfunction

  // ROUND TRIP AND WINDOW RULES
  function automatic int rtt_average_next(int average, int rtt);
    int sample;
    int difference;
    sample = (rtt > RTT_CAP) ? RTT_CAP : rtt;
    difference = sample - average;
    return average + (difference >>> 3);
  endfunction

  function automatic int window_next(int window, int rtt_average, int rtt_target, int ai_step,
                                     int md_shift, int win_min, int win_max);
    int result;
    if (rtt_average <= rtt_target) begin
      result = window + ai_step;
      if (result > win_max) result = win_max;
    end else begin
      result = window - (window >> md_shift);
      if (result < win_min) result = win_min;
    end
    return result;
  endfunction

  function automatic int sign_extend(logic [31:0] value, int width);
    logic [31:0] result;
    result = value;
    for (int bit_index = width; bit_index < 32; bit_index++) begin
      result[bit_index] = value[width-1];
    end
    return int'(result);
  endfunction

  // TENANT SETTINGS
  class tenant_settings;
    int quantum    = 256;
    int rate       = 256;
    int burst      = 4096;
    int win_min    = 256;
    int win_max    = 65535;
    int ai_step    = 256;
    int md_shift   = 1;
    int rtt_target = 512;
  endclass

  // PARTITION REGISTERS AND TENANT STATE
  // The register part is exact. Dynamic state is predicted only where the
  // bench can know it: counters always, per-tenant state when the port is
  // idle, and the window as a range when epochs have ended at unknown times.
  class partition_model;
    int tenants;
    int epoch;
    tenant_settings settings[MAX_TENANTS];
    int window[MAX_TENANTS];
    int rtt_average[MAX_TENANTS];
    bit window_known[MAX_TENANTS];
    bit tokens_known[MAX_TENANTS];
    int unsigned issue_count;
    int unsigned cpl_count;
    int unsigned drop_count;
    int unsigned discard_count;
    bit drain;
    bit drop_seen;
    bit mbist_done;
    bit mbist_started;

    function new(int tenants);
      this.tenants = tenants;
      for (int tenant = 0; tenant < MAX_TENANTS; tenant++) settings[tenant] = new();
      reset();
    endfunction

    function void reset();
      epoch = 256;
      for (int tenant = 0; tenant < MAX_TENANTS; tenant++) begin
        settings[tenant] = new();
        window[tenant] = 65535;
        rtt_average[tenant] = 0;
        window_known[tenant] = 1'b1;
        tokens_known[tenant] = 1'b1;
      end
      issue_count = 0;
      cpl_count = 0;
      drop_count = 0;
      discard_count = 0;
      drain = 1'b1;
      drop_seen = 1'b0;
      mbist_done = 1'b0;
      mbist_started = 1'b0;
    endfunction

    static function int raise(int value, int minimum);
      return (value < minimum) ? minimum : value;
    endfunction

    // Decodes a tenant block; returns -1 for an offset outside any tenant
    // block of a configured tenant.
    function int tenant_of(logic [11:0] offset, logic [11:0] base);
      int index;
      if (offset < base || offset >= base + 12'h400) return -1;
      index = int'(offset - base) / TENANT_STRIDE;
      if (index >= tenants) return -1;
      return index;
    endfunction

    function void write(logic [11:0] offset, logic [31:0] data);
      int tenant;
      int field;
      if (offset == EPOCH) begin
        epoch = raise(int'(data[15:0]), 256);
        return;
      end
      if (offset == MBIST_CTRL) begin
        if (data[0]) begin
          mbist_started = 1'b1;
          mbist_done = 1'b0;
        end
        return;
      end
      if (offset == STATUS) begin
        if (data[STATUS_DROP_SEEN]) drop_seen = 1'b0;
        return;
      end
      tenant = tenant_of(offset, SETTINGS_BASE);
      if (tenant >= 0) begin
        field = int'(offset - SETTINGS_BASE) % TENANT_STRIDE;
        case (field)
          QUANTUM:    settings[tenant].quantum = raise(int'(data[11:0]), 256);
          RATE:       settings[tenant].rate = int'(data[8:0]);
          BURST: begin
            if (int'(data[15:0]) < settings[tenant].burst) tokens_known[tenant] = 1'b0;
            settings[tenant].burst = int'(data[15:0]);
          end
          WIN_MIN:    settings[tenant].win_min = raise(int'(data[15:0]), 256);
          WIN_MAX:    settings[tenant].win_max = int'(data[15:0]);
          AIMD: begin
            settings[tenant].ai_step = int'(data[11:0]);
            settings[tenant].md_shift = int'(data[19:16]);
          end
          RTT_TARGET: settings[tenant].rtt_target = int'(data[15:0]);
          default: ;
        endcase
        return;
      end
      tenant = tenant_of(offset, STATE_BASE);
      if (tenant >= 0 && (int'(offset - STATE_BASE) % TENANT_STRIDE) == WINDOW) begin
        window[tenant] = int'(data[15:0]);
        window_known[tenant] = 1'b1;
      end
    endfunction

    // Expected read data. Returns 0 where the value depends on timing the
    // bench does not see; 'idle' says that the port has no traffic and has
    // been quiet long enough for the token buckets to refill.
    function bit expect_read(logic [11:0] offset, bit idle, output logic [31:0] value);
      int tenant;
      int field;
      value = '0;
      case (offset)
        EPOCH: begin
          value = 32'(epoch);
          return 1'b1;
        end
        STATUS: begin
          value[STATUS_DRAIN] = drain;
          value[STATUS_DROP_SEEN] = drop_seen;
          return idle;
        end
        ISSUE_COUNT: begin
          value = issue_count;
          return idle;
        end
        CPL_COUNT: begin
          value = cpl_count;
          return idle;
        end
        DROP_COUNT: begin
          value = drop_count;
          return idle;
        end
        DISCARD_COUNT: begin
          value = discard_count;
          return idle;
        end
        MBIST_CTRL: begin
          return !mbist_started || mbist_done;
        end
        MBIST_STATUS: begin
          return !mbist_started;
        end
        CONFIG: begin
          value[4:0] = 5'(tenants);
          value[15:8] = 8'(QUEUE_ROWS / tenants);
          return 1'b1;
        end
        default: ;
      endcase
      tenant = tenant_of(offset, SETTINGS_BASE);
      if (tenant >= 0) begin
        field = int'(offset - SETTINGS_BASE) % TENANT_STRIDE;
        case (field)
          QUANTUM:    value = 32'(settings[tenant].quantum);
          RATE:       value = 32'(settings[tenant].rate);
          BURST:      value = 32'(settings[tenant].burst);
          WIN_MIN:    value = 32'(settings[tenant].win_min);
          WIN_MAX:    value = 32'(settings[tenant].win_max);
          AIMD:       value = {12'h0, 4'(settings[tenant].md_shift), 4'h0, 12'(settings[tenant].ai_step)};
          RTT_TARGET: value = 32'(settings[tenant].rtt_target);
          default:    value = '0;
        endcase
        return 1'b1;
      end
      tenant = tenant_of(offset, STATE_BASE);
      if (tenant >= 0) begin
        field = int'(offset - STATE_BASE) % TENANT_STRIDE;
        case (field)
          // Below WIN_MAX the window moves at epoch ends the bench cannot see.
          WINDOW: begin
            value = 32'(window[tenant]);
            return window_known[tenant] && window[tenant] == settings[tenant].win_max;
          end
          TOKENS: begin
            value = 32'(settings[tenant].burst);
            return idle && tokens_known[tenant];
          end
          DEFICIT, OUTSTANDING, QUEUE_LEVEL: begin
            value = '0;
            return idle;
          end
          RTT_AVG: begin
            value = 32'(rtt_average[tenant]);
            return idle;
          end
          default: begin
            value = '0;
            return 1'b1;
          end
        endcase
      end
      // unmapped offsets and tenants at or above TENANTS
      value = '0;
      return 1'b1;
    endfunction

    // Bytes a read may sit above the expected value. An idle bucket rests
    // up to 255 above BURST for each settlement that was in flight after the
    // last pick.
    function int read_slack(logic [11:0] offset);
      if (tenant_of(offset, STATE_BASE) >= 0 && (int'(offset - STATE_BASE) % TENANT_STRIDE) == TOKENS) begin
        return 255 * SETTLE_CYCLES;
      end
      return 0;
    endfunction

    function void drop();
      drop_count++;
      drop_seen = 1'b1;
    endfunction

    function void completion(int tenant, int rtt);
      cpl_count++;
      rtt_average[tenant] = rtt_average_next(rtt_average[tenant], rtt);
      if (rtt_average[tenant] > settings[tenant].rtt_target) window_known[tenant] = 1'b0;
    endfunction

    // Windows of a tenant whose round-trip average sits on one side of its
    // target: 'windows[k]' is the window after k epoch updates.
    function void window_sequence(int tenant, int start, int updates, bit above_target,
                                  ref int windows[$]);
      int current;
      tenant_settings tenant_setting;
      tenant_setting = settings[tenant];
      windows.delete();
      current = start;
      windows.push_back(current);
      for (int update = 0; update < updates; update++) begin
        current = window_next(current, above_target ? tenant_setting.rtt_target + 1 : 0,
                              tenant_setting.rtt_target, tenant_setting.ai_step,
                              tenant_setting.md_shift, tenant_setting.win_min,
                              tenant_setting.win_max);
        windows.push_back(current);
      end
    endfunction
  endclass

  // ISSUE ARBITER AND TENANT STATE
  // A cycle-level port: per-tenant queues, token bucket, window and deficit
  // round robin with reservations, one pick per step. The pick works on
  // registered ready and eligible vectors that leave out the settlement of
  // their own cycle, as the specification's pick rules state.
  class tenant_state;
    int count;
    int tokens;
    int outstanding;
    int deficit;
    int queued;
    int reserved;
    int window;
    int lengths[$];

    function new();
      count = 0;
      tokens = 4096;
      outstanding = 0;
      deficit = 0;
      queued = 0;
      reserved = 0;
      window = 65535;
    endfunction

    function bit ready();
      bit token_ok;
      bit window_ok;
      token_ok = (tokens >= 0) || (queued <= tokens + RESERVATION * reserved);
      window_ok = (outstanding < window) ||
                  (outstanding - RESERVATION * reserved + queued <= window);
      return (count != 0) && token_ok && window_ok;
    endfunction
  endclass

  typedef struct {
    int tenant;
    int length;
    int due;
  } pending_t;

  class port_model;
    int tenants;
    int last_winner;
    int now;
    int settle_delay;
    int release_delay;
    tenant_settings settings[MAX_TENANTS];
    tenant_state state[MAX_TENANTS];
    int picks[MAX_TENANTS];
    pending_t settles[$];
    pending_t releases[$];
    bit ready_vector[MAX_TENANTS];
    bit eligible_vector[MAX_TENANTS];

    function new(int tenants, int settle_delay = SETTLE_CYCLES, int release_delay = 130);
      this.tenants = tenants;
      this.settle_delay = settle_delay;
      this.release_delay = release_delay;
      last_winner = tenants - 1;
      now = 0;
      for (int tenant = 0; tenant < MAX_TENANTS; tenant++) begin
        settings[tenant] = new();
        state[tenant] = new();
        picks[tenant] = 0;
        ready_vector[tenant] = 1'b0;
        eligible_vector[tenant] = 1'b0;
      end
    endfunction

    function void accept(int tenant, int bytes);
      tenant_state target;
      target = state[tenant];
      target.count++;
      target.queued += bytes;
      target.lengths.push_back(bytes);
    endfunction

    // One cycle: the pick over the registered vectors, the refill, the
    // winner's update, the releases that are due, the next vectors, and then
    // the settlements that are due. Returns the winner or -1.
    function int step();
      bit any_eligible;
      bit any_ready;
      bit restart;
      int winner;
      int candidate;

      any_eligible = 1'b0;
      any_ready = 1'b0;
      for (int tenant = 0; tenant < tenants; tenant++) begin
        any_eligible |= eligible_vector[tenant];
        any_ready |= ready_vector[tenant];
      end

      for (int tenant = 0; tenant < tenants; tenant++) begin
        if (state[tenant].tokens < settings[tenant].burst) begin
          state[tenant].tokens += settings[tenant].rate;
          if (state[tenant].tokens > settings[tenant].burst) begin
            state[tenant].tokens = settings[tenant].burst;
          end
        end
      end

      winner = -1;
      restart = !any_eligible && any_ready;
      for (int offset = 1; offset <= tenants && winner < 0; offset++) begin
        candidate = (last_winner + offset) % tenants;
        if (any_eligible ? eligible_vector[candidate] : ready_vector[candidate]) winner = candidate;
      end

      if (restart) begin
        for (int tenant = 0; tenant < tenants; tenant++) begin
          if (ready_vector[tenant]) state[tenant].deficit += settings[tenant].quantum;
        end
      end

      if (winner >= 0) begin
        pending_t entry;
        tenant_state picked;
        last_winner = winner;
        picks[winner]++;
        state[winner].count--;
        state[winner].reserved++;
        state[winner].tokens -= RESERVATION;
        state[winner].deficit -= RESERVATION;
        state[winner].outstanding += RESERVATION;
        entry.tenant = winner;
        picked = state[winner];
        entry.length = picked.lengths.pop_front();
        entry.due = now + settle_delay;
        settles.push_back(entry);
      end

      while (releases.size() > 0 && releases[0].due <= now) begin
        pending_t entry;
        entry = releases.pop_front();
        state[entry.tenant].outstanding -= entry.length;
      end

      // A settlement never changes the second form of either ready rule, so
      // leaving it out only delays a bit that it opens.
      for (int tenant = 0; tenant < tenants; tenant++) begin
        ready_vector[tenant] = state[tenant].ready();
        eligible_vector[tenant] = ready_vector[tenant] && state[tenant].deficit > 0;
      end

      while (settles.size() > 0 && settles[0].due <= now) begin
        pending_t entry;
        entry = settles.pop_front();
        state[entry.tenant].reserved--;
        state[entry.tenant].queued -= entry.length;
        state[entry.tenant].tokens += RESERVATION - entry.length;
        state[entry.tenant].deficit += RESERVATION - entry.length;
        state[entry.tenant].outstanding -= RESERVATION - entry.length;
        entry.due = now + release_delay;
        releases.push_back(entry);
      end

      for (int tenant = 0; tenant < tenants; tenant++) begin
        if (state[tenant].count == 0 && state[tenant].reserved == 0) state[tenant].deficit = 0;
        if (state[tenant].deficit > settings[tenant].quantum + RESERVATION) begin
          state[tenant].deficit = settings[tenant].quantum + RESERVATION;
        end
      end

      now++;
      return winner;
    endfunction
  endclass

endpackage
