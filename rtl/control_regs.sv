// Control port register map, tenant settings, counters and the link drain.
module control_regs #(
  parameter int TENANTS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // CONTROL PORT
  input  logic                     ctl_req_valid,
  input  logic                     ctl_req_write,
  input  logic [11:2]              ctl_req_addr,
  // No writable field lies above bit 19.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              ctl_req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     ctl_rsp_valid,
  output logic [31:0]              ctl_rsp_rdata,

  // SETTINGS
  output logic [15:0]              epoch,
  output logic [TENANTS-1:0][11:0] quantum,
  output logic [TENANTS-1:0][8:0]  rate,
  output logic [TENANTS-1:0][15:0] burst,
  output logic [TENANTS-1:0][15:0] win_min,
  output logic [TENANTS-1:0][15:0] win_max,
  output logic [TENANTS-1:0][11:0] ai_step,
  output logic [TENANTS-1:0][3:0]  md_shift,
  output logic [TENANTS-1:0][15:0] rtt_target,

  // WINDOW WRITE
  output logic [TENANTS-1:0]       window_write_hit,
  output logic [15:0]              window_write_value,

  // TENANT STATUS
  input  logic [TENANTS-1:0][15:0] window,
  input  logic [TENANTS-1:0][17:0] tokens,
  input  logic [TENANTS-1:0][13:0] deficit,
  input  logic [TENANTS-1:0][16:0] outstanding,
  input  logic [TENANTS-1:0][15:0] rtt_average,
  input  logic [TENANTS-1:0][5:0]  count,

  // EVENTS
  input  logic                     issued,
  input  logic                     completed,
  input  logic                     dropped,
  input  logic                     discarded,
  input  logic [7:0]               tags_outstanding,
  output logic                     drain,
  output logic                     hold,

  // MEMORY TEST
  output logic                     mbist_start,
  input  logic                     mbist_busy,
  input  logic                     mbist_done,
  input  logic                     mbist_fail,
  input  logic [3:0]               mbist_fail_index
);

  localparam logic [11:0] QUANTUM_RESET    = 12'd256;
  localparam logic [8:0]  RATE_RESET       = 9'd256;
  localparam logic [15:0] BURST_RESET      = 16'd4096;
  localparam logic [15:0] WIN_MIN_RESET    = 16'd256;
  localparam logic [15:0] WIN_MAX_RESET    = 16'd65535;
  localparam logic [11:0] AI_STEP_RESET    = 12'd256;
  localparam logic [3:0]  MD_SHIFT_RESET   = 4'd1;
  localparam logic [15:0] RTT_TARGET_RESET = 16'd512;
  localparam logic [15:0] EPOCH_RESET      = 16'd256;
  localparam logic [15:0] FLOOR            = 16'd256;
  localparam logic [7:0]  ROWS             = 8'(512 / TENANTS);

  // REQUEST REGISTER
  // The tenant is decoded on the way in, since a WINDOW write selects the
  // window compares of its tenant in the next cycle.
  logic               request_valid;
  logic               request_write;
  logic [11:2]        request_addr;
  logic [19:0]        request_wdata;
  logic [TENANTS-1:0] tenant_hit;
  logic               request_window;            // WINDOW write of a valid tenant

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_window <= 1'b0;
    end else begin
      request_valid  <= ctl_req_valid;
      request_window <= ctl_req_valid && ctl_req_write && ctl_req_addr[11:10] == 2'd2 && ctl_req_addr[9:5] < 5'(TENANTS) && ctl_req_addr[4:2] == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_req_valid) begin
      request_write <= ctl_req_write;
      request_addr  <= ctl_req_addr;
      request_wdata <= ctl_req_wdata[19:0];
      for (int t = 0; t < TENANTS; t++) begin
        tenant_hit[t] <= ctl_req_addr[9:5] == 5'(t);
      end
    end
  end

  // DECODE
  logic [1:0]         space;
  logic [4:0]         tenant;
  logic [2:0]         offset;
  logic               global_hit;
  logic               config_hit;
  logic               settings_hit;
  logic               status_hit;
  logic               write;
  logic               settings_write;
  logic               epoch_write;

  assign space        = request_addr[11:10];
  assign tenant       = request_addr[9:5];
  assign offset       = request_addr[4:2];
  assign global_hit   = space == 2'd0 && tenant == 5'd0;
  assign config_hit   = space == 2'd0 && tenant == 5'd1 && offset == 3'd0;
  assign settings_hit = space == 2'd1 && tenant < 5'(TENANTS);
  assign status_hit   = space == 2'd2 && tenant < 5'(TENANTS);
  assign write        = request_valid && request_write;

  assign settings_write     = write && settings_hit && offset != 3'd7;
  assign epoch_write        = write && global_hit && offset == 3'd0;
  assign window_write_hit   = request_window ? tenant_hit : '0;
  assign window_write_value = request_wdata[15:0];

  // SETTINGS
  // The settings hold between writes, so they sit behind one clock gate. The
  // gate also opens during reset, because the reset is synchronous.
  logic settings_clock;

  clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (settings_write || epoch_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  // QUANTUM, WIN_MIN and EPOCH take at least 256.
  logic [15:0] write_floored;
  logic [11:0] quantum_floored;

  assign write_floored   = request_wdata[15:0] < FLOOR ? FLOOR : request_wdata[15:0];
  assign quantum_floored = request_wdata[11:0] < FLOOR[11:0] ? FLOOR[11:0] : request_wdata[11:0];

  always_ff @(posedge settings_clock) begin
    if (!rst_n) begin
      epoch <= EPOCH_RESET;
      for (int t = 0; t < TENANTS; t++) begin
        quantum[t]    <= QUANTUM_RESET;
        rate[t]       <= RATE_RESET;
        burst[t]      <= BURST_RESET;
        win_min[t]    <= WIN_MIN_RESET;
        win_max[t]    <= WIN_MAX_RESET;
        ai_step[t]    <= AI_STEP_RESET;
        md_shift[t]   <= MD_SHIFT_RESET;
        rtt_target[t] <= RTT_TARGET_RESET;
      end
    end else begin
      if (epoch_write) begin
        epoch <= write_floored;
      end
      for (int t = 0; t < TENANTS; t++) begin
        if (settings_write && tenant_hit[t]) begin
          case (offset)
            3'd0: quantum[t] <= quantum_floored;
            3'd1: rate[t] <= request_wdata[8:0];
            3'd2: burst[t] <= request_wdata[15:0];
            3'd3: win_min[t] <= write_floored;
            3'd4: win_max[t] <= request_wdata[15:0];
            3'd5: begin
              ai_step[t]  <= request_wdata[11:0];
              md_shift[t] <= request_wdata[19:16];
            end
            3'd6: rtt_target[t] <= request_wdata[15:0];
            default: ;
          endcase
        end
      end
    end
  end

  // COUNTERS
  logic [31:0] issue_count;
  logic [31:0] completion_count;
  logic [31:0] drop_count;
  logic [31:0] discard_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count      <= 32'd0;
      completion_count <= 32'd0;
      drop_count       <= 32'd0;
      discard_count    <= 32'd0;
    end else begin
      issue_count      <= issue_count + 32'(issued);
      completion_count <= completion_count + 32'(completed);
      drop_count       <= drop_count + 32'(dropped);
      discard_count    <= discard_count + 32'(discarded);
    end
  end

  // DROP STATUS
  // A drop in the cycle of a clearing write wins, so that no drop goes unseen.
  // STATUS is decoded from the registered tenant compare, as the read of its
  // bit is.
  logic drop_seen;
  logic drop_status;
  logic drop_clear;

  assign drop_status = space == 2'd0 && tenant_hit[0] && offset == 3'd1;
  assign drop_clear  = write && drop_status && request_wdata[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= dropped || (drop_seen && !drop_clear);
    end
  end

  // DRAIN
  logic [9:0] drain_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain        <= 1'b1;
      drain_cycles <= 10'd0;
    end else if (drain) begin
      drain        <= drain_cycles != 10'd1023;
      drain_cycles <= drain_cycles + 10'd1;
    end
  end

  // MEMORY TEST START
  // Hold closes the port from the start pulse until the test has finished.
  // It is one register, because it gates the accept in front of the ready
  // compares.
  logic start_write;

  assign start_write = write && global_hit && offset == 3'd6 && request_wdata[0] && !mbist_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
      hold        <= 1'b0;
    end else begin
      mbist_start <= start_write;
      if (start_write) begin
        hold <= 1'b1;
      end else if (!mbist_start && !mbist_busy) begin
        hold <= 1'b0;
      end
    end
  end

  // READ MUX
  logic [31:0] global_data;
  logic [31:0] settings_data;
  logic [31:0] status_data;
  logic [31:0] read_data;

  always_comb begin
    case (offset)
      3'd0: global_data = {16'd0, epoch};
      3'd1: global_data = {16'd0, tags_outstanding, 6'd0, mbist_busy, drain};
      3'd2: global_data = issue_count;
      3'd3: global_data = completion_count;
      3'd4: global_data = drop_count;
      3'd5: global_data = discard_count;
      3'd6: global_data = {31'd0, mbist_busy};
      default: global_data = {20'd0, mbist_fail_index, 6'd0, mbist_fail, mbist_done};
    endcase
  end

  always_comb begin
    settings_data = 32'd0;
    status_data   = 32'd0;
    for (int t = 0; t < TENANTS; t++) begin
      if (tenant_hit[t]) begin
        case (offset)
          3'd0: settings_data = {20'd0, quantum[t]};
          3'd1: settings_data = {23'd0, rate[t]};
          3'd2: settings_data = {16'd0, burst[t]};
          3'd3: settings_data = {16'd0, win_min[t]};
          3'd4: settings_data = {16'd0, win_max[t]};
          3'd5: settings_data = {12'd0, md_shift[t], 4'd0, ai_step[t]};
          3'd6: settings_data = {16'd0, rtt_target[t]};
          default: settings_data = 32'd0;
        endcase
        case (offset)
          3'd0: status_data = {16'd0, window[t]};
          3'd1: status_data = {{14{tokens[t][17]}}, tokens[t]};
          3'd2: status_data = {{18{deficit[t][13]}}, deficit[t]};
          3'd3: status_data = {15'd0, outstanding[t]};
          3'd4: status_data = {16'd0, rtt_average[t]};
          3'd5: status_data = {26'd0, count[t]};
          default: status_data = 32'd0;
        endcase
      end
    end
  end

  always_comb begin
    read_data = 32'd0;
    if (global_hit) begin
      read_data = global_data;
    end else if (settings_hit) begin
      read_data = settings_data;
    end else if (status_hit) begin
      read_data = status_data;
    end else if (config_hit) begin
      read_data = {16'd0, ROWS, 3'd0, 5'(TENANTS)};
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_rsp_valid <= 1'b0;
      ctl_rsp_rdata <= 32'd0;
    end else begin
      ctl_rsp_valid <= request_valid;
      ctl_rsp_rdata <= request_valid && !request_write ? read_data | {29'd0, drop_status && drop_seen, 2'd0} : 32'd0;
    end
  end

endmodule
