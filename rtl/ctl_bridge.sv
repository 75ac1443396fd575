// Register bridge from the AHB clock to the partitions' control ports.
module ctl_bridge (
  // Fabric side
  input  logic         hclk,
  input  logic         hclk_rst_n,
  input  logic         start,
  input  logic         start_write,
  input  logic [15:2]  start_address,
  input  logic [31:0]  write_data,         // AHB write data, valid in the start cycle
  output logic         idle,
  output logic         response_valid,
  output logic         response_error,
  output logic [31:0]  response_data,
  output logic         link_reset,

  // Link side
  input  logic         link_clk,
  input  logic         spine_rst_n,
  input  logic [7:0]   edge_rst_n,
  input  logic [31:0]  timestamp,
  output logic [7:0]   ctl_req_valid,
  output logic [7:0]   ctl_req_write,
  output logic [79:0]  ctl_req_addr,       // bits 11:2 for each partition
  output logic [255:0] ctl_req_wdata,
  input  logic [7:0]   ctl_rsp_valid,
  input  logic [255:0] ctl_rsp_rdata
);

  // FABRIC SIDE HANDSHAKE
  // The copy of the acknowledge line resets to busy, so a new request waits
  // until the link side has been seen idle.
  logic        request;
  logic        acknowledge;
  logic        acknowledge_line;
  logic        acknowledge_seen;
  logic        complete;
  logic        abort;
  logic [15:2] held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;

  synchronizer #(.STAGES(3)) u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_line)
  );

  assign idle     = !request && !acknowledge_line && !acknowledge_seen;
  assign complete = request && acknowledge_line && !acknowledge_seen;
  assign abort    = request && !complete && link_reset;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      request          <= 1'b0;
      acknowledge_seen <= 1'b1;
    end else begin
      acknowledge_seen <= acknowledge_line;
      if (start && idle) begin
        request <= 1'b1;
      end else if (complete || abort) begin
        request <= 1'b0;
      end
    end
  end

  // Held fields: no reset, loaded only when a handshake starts
  always_ff @(posedge hclk) begin
    if (start && idle) begin
      held_address <= start_address;
      held_write   <= start_write;
      held_wdata   <= write_data;
    end
  end

  assign response_valid = complete || abort;
  assign response_error = abort;
  assign response_data  = held_rdata;

  // LINK RESET STATE
  logic link_in_reset;
  logic link_reset_line;

  synchronizer #(.STAGES(3)) u_link_reset_sync (
    .clk (hclk),
    .d   (link_in_reset),
    .q   (link_reset_line)
  );

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      link_reset <= 1'b1;
    end else begin
      link_reset <= link_reset_line;
    end
  end

  // The state stays set for 16 cycles after the release, which covers the
  // partitions' own reset stages before the first access reaches them.
  logic [3:0] settle;

  always_ff @(posedge link_clk) begin
    if (!spine_rst_n) begin
      settle        <= 4'd0;
      link_in_reset <= 1'b1;
    end else begin
      if (settle != 4'd15) begin
        settle <= settle + 4'd1;
      end
      link_in_reset <= settle != 4'd15;
    end
  end

  // LINK SIDE HANDSHAKE
  // The copy of the request line resets to busy, so a request raised before
  // or during a link reset is never served.
  logic request_line;
  logic request_seen;
  logic begin_access;
  logic busy;
  logic [2:0] timer;
  logic capture;

  synchronizer #(.STAGES(3)) u_request_sync (
    .clk (link_clk),
    .d   (request),
    .q   (request_line)
  );

  assign begin_access = request_line && !request_seen && !busy && !acknowledge;
  assign capture      = busy && timer == 3'd4;

  always_ff @(posedge link_clk) begin
    if (!spine_rst_n) begin
      request_seen <= 1'b1;
      busy         <= 1'b0;
      timer        <= 3'd0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_line;
      if (begin_access) begin
        busy  <= 1'b1;
        timer <= 3'd0;
      end else if (capture) begin
        busy        <= 1'b0;
        acknowledge <= 1'b1;
      end else if (busy) begin
        timer <= timer + 3'd1;
      end
      if (acknowledge && !request_line) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // TARGET DECODE
  logic       partition_target;
  logic [2:0] partition;
  logic [9:0] offset;

  assign partition_target = !held_address[15];
  assign partition        = held_address[14:12];
  assign offset           = held_address[11:2];

  // TOP LINK REGISTERS
  logic [31:0] scratch;
  logic [31:0] top_data;

  always_ff @(posedge link_clk) begin
    if (!spine_rst_n) begin
      scratch <= 32'd0;
    end else if (begin_access && !partition_target && offset == 10'h003 && held_write) begin
      scratch <= held_wdata;
    end
  end

  always_comb begin
    case (offset)
      10'h002: top_data = timestamp;
      10'h003: top_data = scratch;
      default: top_data = 32'd0;
    endcase
  end

  // ISSUE STAGE
  logic [7:0]  issue_valid;
  logic        issue_write;
  logic [9:0]  issue_address;
  logic [31:0] issue_wdata;

  always_ff @(posedge link_clk) begin
    if (!spine_rst_n) begin
      issue_valid <= 8'd0;
    end else begin
      issue_valid <= begin_access && partition_target ? 8'd1 << partition : 8'd0;
    end
  end

  always_ff @(posedge link_clk) begin
    if (begin_access) begin
      issue_write   <= held_write;
      issue_address <= offset;
      issue_wdata   <= held_wdata;
    end
  end

  // PARTITION EDGE STAGES
  // Response data are read exactly five cycles after the access begins: two
  // stages out, the partition's two cycles, and one stage back.
  logic [7:0]  answer_valid;
  logic [31:0] answer_data [8];
  logic [31:0] answer;

  for (genvar p = 0; p < 8; p++) begin : g_edge
    always_ff @(posedge link_clk) begin
      if (!edge_rst_n[p]) begin
        ctl_req_valid[p] <= 1'b0;
        answer_valid[p]  <= 1'b0;
      end else begin
        ctl_req_valid[p] <= issue_valid[p];
        answer_valid[p]  <= ctl_rsp_valid[p];
      end
    end

    always_ff @(posedge link_clk) begin
      ctl_req_write[p]            <= issue_write;
      ctl_req_addr[10*p +: 10]    <= issue_address;
      ctl_req_wdata[32*p +: 32]   <= issue_wdata;
      answer_data[p]              <= ctl_rsp_rdata[32*p +: 32];
    end
  end

  always_comb begin
    answer = 32'd0;
    for (int p = 0; p < 8; p++) begin
      if (answer_valid[p]) begin
        answer = answer | answer_data[p];
      end
    end
  end

  // Read data: no reset, loaded only while an access is served
  always_ff @(posedge link_clk) begin
    if (capture) begin
      held_rdata <= held_write ? 32'd0 : partition_target ? answer : top_data;
    end
  end

endmodule
