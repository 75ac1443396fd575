// Memory test of the partition through its control port, with faults planted in its macros.
`timescale 1ns/1ps
module mbist_fault_tb;

  import macro_fault_pkg::*;

  localparam int          RESET_CYCLES = 64;
  localparam logic [11:2] MBIST_CTRL = 10'h006;  // byte offset 0x018
  localparam logic [11:2] MBIST_STATUS = 10'h007;
  localparam int          POLL_CYCLES = 64;
  localparam int          TEST_LIMIT_CYCLES = 2000;  // March C- takes 10 x 128 cycles
  localparam int          TABLE_INDEX = 8;

  localparam string MACRO_NAMES[9] = '{"u_bank0_lo", "u_bank0_hi", "u_bank1_lo", "u_bank1_hi",
                                       "u_bank2_lo", "u_bank2_hi", "u_bank3_lo", "u_bank3_hi",
                                       "u_tag_table"};

  string root;                                   // this testbench's instance path

  initial root = $sformatf("%m");

  logic link_clk = 1'b0;
  logic link_rst_n = 1'b0;

  always #0.5 link_clk = ~link_clk;

  // DESIGN
  // The west and east streams stay idle, with every ready high, so the port
  // is idle as the memory test requires.
  logic         ctl_req_valid = 1'b0;
  logic         ctl_req_write = 1'b0;
  logic [11:2]  ctl_req_addr = '0;
  logic [31:0]  ctl_req_wdata = '0;
  logic         ctl_rsp_valid;
  logic [31:0]  ctl_rsp_rdata;
  logic         req_in_ready;
  logic         cpl_out_valid;
  logic [31:0]  cpl_out_data;
  logic         link_req_valid;
  logic [127:0] link_req_desc;
  logic [6:0]   link_req_tag;
  logic         link_cpl_ready;
  logic [3:0]   scan_out;

  qos_port dut (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .req_in_valid   (1'b0),
    .req_in_ready   (req_in_ready),
    .req_in_desc    ('0),
    .cpl_out_valid  (cpl_out_valid),
    .cpl_out_ready  (1'b1),
    .cpl_out_data   (cpl_out_data),
    .ctl_req_valid  (ctl_req_valid),
    .ctl_req_write  (ctl_req_write),
    .ctl_req_addr   (ctl_req_addr),
    .ctl_req_wdata  (ctl_req_wdata),
    .ctl_rsp_valid  (ctl_rsp_valid),
    .ctl_rsp_rdata  (ctl_rsp_rdata),
    .ts_value       ('0),
    .link_req_valid (link_req_valid),
    .link_req_ready (1'b1),
    .link_req_desc  (link_req_desc),
    .link_req_tag   (link_req_tag),
    .link_cpl_valid (1'b0),
    .link_cpl_ready (link_cpl_ready),
    .link_cpl_data  ('0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL mbist: %s", message);
  endfunction

  // CYCLE COUNT
  longint cycle = 0;

  always @(posedge link_clk) cycle <= cycle + 1;

  // RESPONSE TIMING
  // Every request gets exactly one response two cycles later, and no
  // response comes without one.
  logic [1:0] request_age = '0;

  always @(posedge link_clk) begin
    request_age <= {request_age[0], link_rst_n && ctl_req_valid};
  end

  always @(negedge link_clk) begin
    if (link_rst_n) begin
      if (ctl_rsp_valid !== request_age[1]) begin
        fail($sformatf("cycle %0d: ctl_rsp_valid %b, %b expected", cycle, ctl_rsp_valid, request_age[1]));
      end else if (ctl_rsp_valid && $isunknown(ctl_rsp_rdata)) begin
        fail($sformatf("cycle %0d: ctl_rsp_rdata unknown (%h)", cycle, ctl_rsp_rdata));
      end
    end
  end

  // CONTROL PORT ACCESS
  // One request, then its response; the next request may follow at once.
  task automatic access(input logic write, input logic [11:2] address, input logic [31:0] write_data,
                        output logic [31:0] read_data);
    @(negedge link_clk);
    ctl_req_valid = 1'b1;
    ctl_req_write = write;
    ctl_req_addr  = address;
    ctl_req_wdata = write_data;
    @(negedge link_clk);
    ctl_req_valid = 1'b0;
    @(negedge link_clk);
    read_data = ctl_rsp_rdata;
  endtask

  task automatic write_register(input logic [11:2] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:2] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  // ONE MEMORY TEST
  // The fault is planted while the port is idle and taken away after the
  // result is read. A planted fault that never acted means the model missed
  // its target, which is a failure of the check itself.
  typedef struct {
    fault_kind_e kind;
    int          macro;
    int          row;
    int          bit_index;
    int          alias_address;
  } fault_case_t;

  function automatic string describe(fault_case_t fault);
    case (fault.kind)
      NO_FAULT:        return "no fault";
      STUCK_AT_0:      return $sformatf("stuck-at-0 in %s at row %0d bit %0d", MACRO_NAMES[fault.macro], fault.row, fault.bit_index);
      STUCK_AT_1:      return $sformatf("stuck-at-1 in %s at row %0d bit %0d", MACRO_NAMES[fault.macro], fault.row, fault.bit_index);
      COUPLING_INVERT: return $sformatf("inverting coupling in %s from row %0d to row %0d at bit %0d", MACRO_NAMES[fault.macro],
                                        fault.row, fault.row + 1, fault.bit_index);
      COUPLING_FORCE:  return $sformatf("forcing coupling in %s from row %0d to row %0d at bit %0d", MACRO_NAMES[fault.macro],
                                        fault.row, fault.row + 1, fault.bit_index);
      default:         return $sformatf("address fault in %s, address %0d reaching row %0d", MACRO_NAMES[fault.macro],
                                        fault.alias_address, fault.row);
    endcase
  endfunction

  task automatic run_test(fault_case_t fault);
    logic [31:0] data;
    logic [31:0] expected;
    longint      start_cycle;
    string       name;

    name = describe(fault);
    if (fault.kind != NO_FAULT) begin
      fault_target = $sformatf("%s.dut.%s.u_macro", root, MACRO_NAMES[fault.macro]);
      fault_row    = fault.row;
      fault_bit    = fault.bit_index;
      fault_alias  = fault.alias_address;
    end
    fault_activations = 0;
    fault_kind = fault.kind;

    start_cycle = cycle;
    write_register(MBIST_CTRL, 32'h1);
    read_register(MBIST_CTRL, data);
    if (data !== 32'h1) begin
      fail($sformatf("%s: MBIST_CTRL %h after the start, busy expected", name, data));
    end
    while (data !== 32'h0 && cycle - start_cycle < TEST_LIMIT_CYCLES) begin
      repeat (POLL_CYCLES) @(negedge link_clk);
      read_register(MBIST_CTRL, data);
      if ($isunknown(data)) begin
        fail($sformatf("%s: MBIST_CTRL unknown (%h)", name, data));
      end
    end
    if (data !== 32'h0) begin
      fail($sformatf("%s: time-out, the test still busy after %0d cycles", name, cycle - start_cycle));
    end
    read_register(MBIST_STATUS, data);

    expected = fault.kind == NO_FAULT ? 32'h1 : {20'd0, 4'(fault.macro), 8'h3};
    if ($isunknown(data)) begin
      fail($sformatf("%s: MBIST_STATUS unknown (%h)", name, data));
    end else if (fault.kind != NO_FAULT && data[1:0] == 2'b01) begin
      fail($sformatf("%s: not detected (MBIST_STATUS %h)", name, data));
    end else if (data !== expected) begin
      fail($sformatf("%s: MBIST_STATUS %h, %h expected", name, data, expected));
    end else begin
      $display("mbist: %s, MBIST_STATUS %h after %0d cycles", name, data, cycle - start_cycle);
    end
    if (fault.kind != NO_FAULT && fault_activations == 0) begin
      fail($sformatf("%s: the fault never acted, so the model did not find %s", name, fault_target));
    end
    fault_kind = NO_FAULT;
  endtask

  // TIME LIMIT
  initial begin
    #100us;
    $fatal(1, "FAIL mbist: time-out of the whole sequence at cycle %0d", cycle);
  end

  // SEQUENCE
  // A stuck-at-0 fault goes into each of the nine macros in turn, which
  // checks every index of MBIST_STATUS. Each other kind goes into one queue
  // bank macro and into the tag table.
  fault_case_t cases[$];

  initial begin
    logic [31:0] data;

    cases.push_back('{NO_FAULT, 0, 0, 0, 0});
    for (int m = 0; m < 9; m++) begin
      cases.push_back('{STUCK_AT_0, m, 15 * m + 3, 7 * m + 2, 0});
    end
    cases.push_back('{STUCK_AT_1, 3, 127, 63, 0});
    cases.push_back('{STUCK_AT_1, TABLE_INDEX, 0, 0, 0});
    cases.push_back('{COUPLING_INVERT, 4, 63, 31, 0});
    cases.push_back('{COUPLING_INVERT, TABLE_INDEX, 126, 62, 0});
    cases.push_back('{COUPLING_FORCE, 7, 0, 1, 0});
    cases.push_back('{COUPLING_FORCE, TABLE_INDEX, 40, 20, 0});
    cases.push_back('{ADDRESS_ALIAS, 1, 18, 0, 69});
    cases.push_back('{ADDRESS_ALIAS, TABLE_INDEX, 100, 0, 5});
    cases.push_back('{NO_FAULT, 0, 0, 0, 0});

    repeat (RESET_CYCLES) @(negedge link_clk);
    link_rst_n = 1'b1;

    read_register(MBIST_STATUS, data);
    if (data !== 32'h0) begin
      fail($sformatf("MBIST_STATUS %h after reset, 00000000 expected", data));
    end

    foreach (cases[i]) begin
      run_test(cases[i]);
    end

    if (failures != 0) begin
      $fatal(1, "FAIL mbist: %0d failures in %0d memory tests", failures, cases.size());
    end
    $display("mbist: all %0d memory tests as expected in %0d cycles", cases.size(), cycle);
    $finish;
  end

endmodule
