--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -218,6 +218,12 @@
   int     link_resets;
   longint link_release_cycle;
 
+  // DROP TRACKING
+  // Cycle in which the last dropped completion was taken on link_cpl
+  longint drop_cycle[PORTS];
+  int     drop_total[PORTS];
+  real    link_edge_ns;  // time of the last link_clk edge
+
   function automatic bit in_drain();
     return (cycle - link_release_cycle) < DRAIN_CYCLES;
   endfunction
@@ -408,7 +414,9 @@
     end
     tag = int'(completion.data[6:0]);
     if (completion.data[31:9] != 0 || !tag_table[port][tag].valid) begin
-      regs[port].drop_count++;
+      regs[port].drop();
+      drop_cycle[port] = cycle;
+      drop_total[port]++;
       return;
     end
     desc = tag_table[port][tag].desc;
@@ -615,6 +623,7 @@
     link_req_ready <= next_link_req_ready;
     link_cpl_valid <= next_link_cpl_valid;
     link_cpl_data  <= next_link_cpl_data;
+    link_edge_ns = $realtime;
     cycle++;
   end
 
@@ -2117,6 +2126,303 @@
     if (regs[3].drop_count != 2) fail($sformatf("bench counted %0d dropped completions", regs[3].drop_count));
     if (regs[4].discard_count != 3) fail($sformatf("bench counted %0d discarded descriptors", regs[4].discard_count));
     check_idle({3, 4}, {0, 2});
+    check_drop_seen();
+  endtask
+
+  // DROP STATUS
+  // A dropped completion taken on link_cpl in cycle C is counted at the edge
+  // that ends C+2. A partition request on ctl_req_valid in cycle T reads the
+  // bit after the edge that ends T, and a write lands at the edge that ends
+  // T+1.
+  localparam int DROP_DELAY       = 2;
+  localparam int BRIDGE_DELAY_MIN = DROP_DELAY + 1;  // earliest aim after the slave's take
+  localparam int BRIDGE_DELAY_MAX = 40;                // end of the search
+  localparam int RACE_TRIES       = 10;                // per partition
+  localparam int RACE_CYCLES_MAX  = 250;               // half the hclk phase walk through a link cycle
+
+  // Link cycles from the hclk edge at which the slave takes a partition
+  // access to its request on ctl_req_valid, as last measured
+  int bridge_delay;
+
+  // A completion whose tag is not outstanding, so the partition drops it.
+  // Only for an idle port, where no tag can be issued before it arrives.
+  function automatic void inject_drop(int port);
+    int tag;
+    tag = int'($urandom_range(TAGS - 1));
+    for (int step = 0; step < tag_count && tag_table[port][tag].valid; step++) tag = (tag + 1) % TAGS;
+    link_inject[port].push_back(link_completion(tag, 2'($urandom)));
+  endfunction
+
+  task automatic wait_drops(int port, int total);
+    longint deadline;
+    deadline = cycle + 40;
+    while (drop_total[port] < total && cycle < deadline) @(posedge link_clk);
+    if (drop_total[port] < total) fail($sformatf("link port %0d took no injected completion", port));
+  endtask
+
+  // STATUS apart from DROP_SEEN
+  function automatic void check_status_rest(int port, logic [31:0] data);
+    logic [31:0] expected;
+    void'(regs[port].expect_read(STATUS, 1'b1, expected));
+    expected[STATUS_DROP_SEEN] = data[STATUS_DROP_SEEN];
+    if (data !== expected) fail($sformatf("partition %0d STATUS %h, expected %h apart from DROP_SEEN", port, data, expected));
+  endfunction
+
+  // A STATUS access with a drop aimed at the edge that ends cycle
+  // take + bridge_delay + aim. 'take' is the link cycle in which the slave
+  // takes the access, 'phase' the place of that hclk edge within the cycle,
+  // and 'counted' the cycle whose ending edge counts the drop.
+  task automatic timed_status(int port, bit write, logic [31:0] value, int aim, output logic [31:0] data,
+                              output longint take, output real phase, output longint counted);
+    bit     error;
+    int     drops_before;
+    longint inject;
+
+    drops_before = drop_total[port];
+    @(posedge hclk);
+    fork
+      ahb_transfer(write, register_address(port, STATUS), value, 3'd2, 1'b1, data, error);
+      begin
+        @(ahb_address_taken);
+        #(SKEW_NS);
+        take = cycle;
+        phase = ($realtime - SKEW_NS - link_edge_ns) / period_ns;
+
+        // A completion injected while 'cycle' reads c is taken at the edge that ends c+1.
+        inject = take + bridge_delay + aim - DROP_DELAY - 1;
+        while (cycle < inject) begin
+          @(posedge link_clk);
+          #(SKEW_NS);
+        end
+        inject_drop(port);
+      end
+    join
+    if (error) fail($sformatf("%s of %h ended with ERROR", write ? "write" : "read", register_address(port, STATUS)));
+    wait_drops(port, drops_before + 1);
+    counted = drop_cycle[port] + DROP_DELAY;
+    wait_until_cycle(counted + 1);
+  endtask
+
+  // A read that sees a drop counted at the edge that ends take + delay
+  // shows that the delay is at least that long, so the delay is stepped up
+  // until a read misses its drop.
+  task automatic find_bridge_delay(int port);
+    logic [31:0] data;
+    longint      take;
+    real         phase;
+    longint      counted;
+
+    bridge_delay = BRIDGE_DELAY_MIN;
+    while (bridge_delay <= BRIDGE_DELAY_MAX) begin
+      write_register(port, STATUS, 32'h0000_0004);
+      timed_status(port, 1'b0, '0, 0, data, take, phase, counted);
+      check_status_rest(port, data);
+      if (!data[STATUS_DROP_SEEN]) begin
+        bridge_delay = int'(counted - take) - 1;
+        if (bridge_delay < BRIDGE_DELAY_MIN) fail($sformatf("partition %0d read a drop counted %0d cycles after the access was taken",
+                                                            port, counted - take));
+        return;
+      end
+      bridge_delay = int'(counted - take) + 1;
+    end
+    fail($sformatf("partition %0d read every drop up to %0d cycles after the access was taken", port, BRIDGE_DELAY_MAX));
+  endtask
+
+  // One race of a drop against a clearing write, aimed 'offset' edges from
+  // the write's landing edge. The write's delay is bounded from below by a
+  // read before it that sees its drop, and from above by a read after it
+  // that misses its drop. The delay can only grow with the hclk phase until
+  // the phase wraps, so equal bounds with no wrap give the write's delay
+  // exactly. Otherwise the race is not judged and the delay is corrected.
+  // 'seen' is the bit as the write finds it. 'hits' counts judged races by
+  // that value and by where the drop fell.
+  task automatic race_drop_seen(int port, int offset, bit seen, logic [31:0] value, ref int hits[6]);
+    logic [31:0] data;
+    logic [31:0] result;
+    logic [31:0] expected;
+    longint      take[3];
+    real         phase[3];
+    longint      counted[3];
+    int          lowest;
+    int          highest;
+    longint      landing;
+
+    // delay from below
+    write_register(port, STATUS, 32'h0000_0004);
+    timed_status(port, 1'b0, '0, 0, data, take[0], phase[0], counted[0]);
+    check_status_rest(port, data);
+    if (!data[STATUS_DROP_SEEN]) begin
+      bridge_delay = int'(counted[0] - take[0]) - 1;
+      return;
+    end
+    lowest = int'(counted[0] - take[0]);
+    if (!seen) write_register(port, STATUS, 32'h0000_0004);
+
+    // the race, judged once the delay is known
+    timed_status(port, 1'b1, value, 1 + offset, data, take[1], phase[1], counted[1]);
+    read_value(port, STATUS, result);
+    check_status_rest(port, result);
+    regs[port].drop_seen = result[STATUS_DROP_SEEN];
+    if (result[STATUS_DROP_SEEN]) write_register(port, STATUS, 32'h0000_0004);
+
+    // delay from above
+    timed_status(port, 1'b0, '0, 1, data, take[2], phase[2], counted[2]);
+    check_status_rest(port, data);
+    if (data[STATUS_DROP_SEEN]) begin
+      bridge_delay = int'(counted[2] - take[2]);
+      return;
+    end
+    highest = int'(counted[2] - take[2]) - 1;
+    if (highest != lowest || phase[1] < phase[0] || phase[2] < phase[1] || take[2] - take[0] > RACE_CYCLES_MAX) return;
+
+    landing = take[1] + lowest + 1;
+    regs[port].drop_seen = counted[1] >= landing;
+    void'(regs[port].expect_read(STATUS, 1'b1, expected));
+    if (result !== expected) begin
+      fail($sformatf("partition %0d STATUS %h, expected %h, with DROP_SEEN %0d and a drop counted %0d edges from the landing of a write of %h",
+                     port, result, expected, seen, counted[1] - landing, value));
+    end
+    if (counted[1] < landing) hits[3 * seen]++;
+    else if (counted[1] == landing) hits[3 * seen + 1]++;
+    else hits[3 * seen + 2]++;
+    regs[port].drop_seen = 1'b1;
+  endtask
+
+  task automatic check_drop_seen();
+    logic [31:0] data;
+    bit          error;
+    int          hits[6];
+    int          races;
+    logic [31:0] expected;
+    logic [31:0] tokens[PORTS];  // tenant 0's TOKENS with the bit clear
+    int          rate;
+    logic [11:0] offsets[$];
+    logic [11:0] tenant_bits[4] = '{12'h044, 12'h084, 12'h104, 12'h204};
+
+    set_link(100, 126);
+    set_sinks(100);
+
+    // a drop sets the bit, and DROP_COUNT counts it
+    for (int port = 0; port < port_count; port++) begin
+      write_register(port, STATUS, 32'h0000_0004);
+      check_register(port, STATUS, 1'b1);
+      read_value(port, state(0, TOKENS), tokens[port]);
+      inject_drop(port);
+    end
+    wait_cycles(20);
+    for (int port = 0; port < port_count; port++) begin
+      check_register(port, STATUS, 1'b1);
+      check_register(port, DROP_COUNT, 1'b1);
+
+      // a write with bit 2 at 0 keeps it, and the other bits do nothing
+      write_register(port, STATUS, 32'hFFFF_FFFB);
+      check_register(port, STATUS, 1'b1);
+
+      // so does a write with bit 2 at 1 to another register
+      write_register(port, EPOCH, 32'(regs[port].epoch) | 32'h4);
+      check_register(port, STATUS, 1'b1);
+      check_register(port, STATUS, 1'b1);
+
+      // or to an offset near STATUS, and reads there do not show it. The
+      // tenant field's other bits are taken one per partition.
+      rate = regs[port].settings[0].rate;
+      offsets = {12'h00C, 12'h014, 12'h024, state(0, TOKENS), setting(0, RATE), 12'hC04, tenant_bits[port % 4]};
+      foreach (offsets[index]) begin
+        logic [11:0] offset;
+        offset = offsets[index];
+
+        // An idle bucket may rest above BURST, as far as the model's slack,
+        // so TOKENS is held to its value with the bit clear as well.
+        if (offset == state(0, TOKENS)) begin
+          read_value(port, offset, data);
+          if (data !== tokens[port]) fail($sformatf("partition %0d TOKENS of tenant 0 read %h with DROP_SEEN set, %h with it clear",
+                                                    port, data, tokens[port]));
+          if (regs[port].expect_read(offset, 1'b1, expected) && (data < expected || data > expected + 32'(regs[port].read_slack(offset)))) begin
+            fail($sformatf("read of %h returned %h, expected %h", register_address(port, offset), data, expected));
+          end
+        end else begin
+          check_register(port, offset, 1'b1);
+        end
+
+        write_register(port, offset, 32'hFFFF_FFFF);
+        check_register(port, STATUS, 1'b1);
+        if (offset == setting(0, RATE)) write_register(port, offset, 32'(rate));
+      end
+
+      // a write of 1 clears it, and other bits do not set it
+      write_register(port, STATUS, 32'h0000_0004);
+      check_register(port, STATUS, 1'b1);
+      write_register(port, STATUS, 32'hFFFF_FFFB);
+      check_register(port, STATUS, 1'b1);
+
+      // the next partition keeps its own
+      if (port + 1 < port_count) check_register(port + 1, STATUS, 1'b1);
+    end
+
+    // a drop counted before, at and after the landing edge of the clearing
+    // write, with the bit set and with it clear, in every partition
+    find_bridge_delay(0);
+    for (int port = 0; port < port_count; port++) begin
+      hits = '{0, 0, 0, 0, 0, 0};
+      races = 0;
+      for (int offset = -1; offset <= 1; offset++) begin
+        while (hits[offset + 4] == 0 && races < RACE_TRIES) begin
+          race_drop_seen(port, offset, 1'b1, (races % 2 == 0) ? 32'h0000_0004 : 32'hFFFF_FFFF, hits);
+          races++;
+        end
+      end
+
+      // races with the bit clear, one place per partition in turn
+      while (hits[port % 3] == 0 && races < RACE_TRIES) begin
+        race_drop_seen(port, port % 3 - 1, 1'b0, (races % 2 == 0) ? 32'h0000_0004 : 32'hFFFF_FFFF, hits);
+        races++;
+      end
+      $display("partition %0d: %0d races, STATUS requests %0d cycles after the take, drops counted before, at and after the landing: %0d %0d %0d with DROP_SEEN set, %0d %0d %0d with it clear",
+               port, races, bridge_delay, hits[3], hits[4], hits[5], hits[0], hits[1], hits[2]);
+      if (hits[3] == 0 || hits[4] == 0 || hits[5] == 0 || hits[port % 3] == 0) begin
+        fail($sformatf("partition %0d: no judged race with a drop counted before, at or after the landing edge", port));
+      end
+      check_register(port, DROP_COUNT, 1'b1);
+    end
+
+    // each reset alone at its minimum length in mid-traffic, with a read in
+    // the first cycle after it ends
+    for (int port = 0; port < port_count; port++) inject_drop(port);
+    wait_cycles(20);
+    set_link(90, 126);
+    set_sinks(90);
+    for (int source = 0; source < port_count; source++) start_source(source, DEST_RANDOM, 0, 1, 256);
+    wait_cycles(200);
+
+    // a fabric reset keeps the bit
+    @(posedge hclk);
+    pulse_fabric_reset();
+    ahb_transfer(1'b0, register_address(2, STATUS), '0, 3'd2, 1'b1, data, error);
+    if (ahb_last_aborted || !error) fail("STATUS read in the first cycle after a fabric reset ended OKAY, expected ERROR");
+    while (hclk_high_cycles <= RESET_STAGES + 1) @(posedge hclk);
+    for (int port = 0; port < port_count; port++) begin
+      read_value(port, STATUS, data);
+      if (data[STATUS_DROP_SEEN] !== 1'b1) fail($sformatf("partition %0d STATUS %h after a fabric reset, DROP_SEEN lost", port, data));
+    end
+
+    // a link reset clears the bit
+    fork
+      pulse_link_reset(1'b0);
+      begin
+        @(posedge link_rst_n);
+        @(posedge hclk);
+        ahb_transfer(1'b0, register_address(5, STATUS), '0, 3'd2, 1'b1, data, error);
+        if (ahb_last_aborted || !error) fail("STATUS read in the first cycle after a link reset ended OKAY, expected ERROR");
+      end
+    join
+    wait_link_up();
+    for (int port = 0; port < port_count; port++) begin
+      read_value(port, STATUS, data);
+      if (data[STATUS_DROP_SEEN] !== 1'b0) fail($sformatf("partition %0d STATUS %h after a link reset, DROP_SEEN still set", port, data));
+    end
+    wait_drain_end();
+    quiesce();
+    check_counters();
   endtask
 
   // RUN: mbist
@@ -2355,6 +2661,7 @@
 
     errors = 0;
     cycle = 0;
+    link_edge_ns = 0.0;
     tenants = 16;
     scratch_model = '0;
     link_low_cycles = 0;
@@ -2383,6 +2690,8 @@
       sink_present_active[port] = 1'b0;
       issues_total[port] = 0;
       last_issue_cycle[port] = 0;
+      drop_cycle[port] = -1;
+      drop_total[port] = 0;
       held_taken[port] = 0;
       held_delivered[port] = 0;
       held_peak[port] = 0;
