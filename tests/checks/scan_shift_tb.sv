// Shift test of every scan chain of a final netlist at 100 MHz.
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 48;
`else
  localparam int CHAINS = 4;
`endif
  localparam int CHECKED = 256;                  // bits compared at each chain's output
  localparam int MAX_LENGTH = 4096;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clock = ~clock;

  // DESIGN
  // Every functional input is held low. Both clocks are driven by the tester
  // clock, as in the shift mode.
`ifdef SCAN_TOP
  qos_regulator dut (
    .link_clk       (clock),
    .hclk           (clock),
    .link_rst_n     (1'b0),
    .hresetn        (1'b0),
    .net_req_valid  ('0),
    .net_req_ready  (),
    .net_req_desc   ('0),
    .net_cpl_valid  (),
    .net_cpl_ready  ('0),
    .net_cpl_data   (),
    .link_req_valid (),
    .link_req_ready ('0),
    .link_req_desc  (),
    .link_req_tag   (),
    .link_cpl_valid ('0),
    .link_cpl_ready (),
    .link_cpl_data  ('0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      ('0),
    .ahb_htrans     ('0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      ('0),
    .ahb_hwdata     ('0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .ahb_hrdata     (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  qos_port dut (
    .link_clk       (clock),
    .link_rst_n     (1'b0),
    .req_in_valid   (1'b0),
    .req_in_ready   (),
    .req_in_desc    ('0),
    .cpl_out_valid  (),
    .cpl_out_ready  (1'b0),
    .cpl_out_data   (),
    .ctl_req_valid  (1'b0),
    .ctl_req_write  (1'b0),
    .ctl_req_addr   ('0),
    .ctl_req_wdata  ('0),
    .ctl_rsp_valid  (),
    .ctl_rsp_rdata  (),
    .ts_value       ('0),
    .link_req_valid (),
    .link_req_ready (1'b0),
    .link_req_desc  (),
    .link_req_tag   (),
    .link_cpl_valid (1'b0),
    .link_cpl_ready (),
    .link_cpl_data  ('0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // CHAIN LENGTHS
  // One line a chain: its number and its length in flops.
  int length [CHAINS];
  int longest;

  initial begin
    string path;
    int    file;
    int    chain;
    int    value;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    foreach (length[c]) length[c] = 0;
    while ($fscanf(file, "%d %d", chain, value) == 2) begin
      if (chain < 0 || chain >= CHAINS || value < 1 || value > MAX_LENGTH) begin
        $fatal(1, "bad line in %s: chain %0d length %0d", path, chain, value);
      end
      length[chain] = value;
    end
    $fclose(file);
    longest = 0;
    foreach (length[c]) begin
      if (length[c] == 0) begin
        $fatal(1, "no length for chain %0d", c);
      end
      if (length[c] > longest) longest = length[c];
    end
  end

  // SHIFT
  // Each chain gets its own pseudo-random stream, driven on the falling edge.
  // The bit driven in cycle n must leave the chain in cycle n + length, either
  // as it went in or inverted, since every stage of a chain inverts.
  logic [CHAINS-1:0] pattern [MAX_LENGTH + CHECKED];
  logic [31:0]       state [CHAINS];
  int                polarity [CHAINS];
  int                errors [CHAINS];
  int                failed;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    foreach (state[c]) state[c] = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (c * 32'h85eb_ca6b);
    foreach (polarity[c]) polarity[c] = -1;
    foreach (errors[c]) errors[c] = 0;
    #1;

    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        int age;
        age = cycle - length[c];
        if (age >= 0 && age < CHECKED) begin
          if ($isunknown(scan_out[c])) begin
            errors[c]++;
            if (errors[c] <= 3) $display("chain %0d cycle %0d: scan_out is %b", c, cycle, scan_out[c]);
          end else if (polarity[c] < 0) begin
            polarity[c] = scan_out[c] ^ pattern[age][c];
          end else if ((scan_out[c] ^ pattern[age][c]) != polarity[c]) begin
            errors[c]++;
            if (errors[c] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c],
                       pattern[age][c] ^ polarity[c][0]);
            end
          end
        end
        state[c] = {state[c][30:0], state[c][31] ^ state[c][21] ^ state[c][1] ^ state[c][0]};
        pattern[cycle][c] = state[c][0];
      end
      scan_in = pattern[cycle];
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string kind;
      kind = polarity[c] == 1 ? "inverting" : polarity[c] == 0 ? "true     " : "unknown  ";
      $display("chain %2d length %4d %s %0d errors in %0d bits  %s", c, length[c], kind,
               errors[c], CHECKED, errors[c] == 0 && polarity[c] >= 0 ? "PASS" : "FAIL");
      if (errors[c] != 0 || polarity[c] < 0) failed++;
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains PASS", CHAINS);
    end
    $finish;
  end

endmodule
