// March C- memory test of several macros in parallel.
module mbist #(
  parameter int MACROS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic                 fail,
  output logic [3:0]           fail_index,
  output logic                 bist_en,
  output logic                 bist_rd_en,
  output logic [6:0]           bist_rd_addr,
  output logic                 bist_wr_en,
  output logic [6:0]           bist_wr_addr,
  output logic [63:0]          bist_wr_data,
  input  logic [MACROS*64-1:0] bist_rd_data
);

  // Elements: 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
  // 4 down (r1, w0), 5 up (r0).
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // SEQUENCER
  logic       running;
  logic [2:0] element;
  logic [6:0] address;
  logic       write_phase;                 // second cycle of a read-write pair

  logic       step_read;
  logic       step_write;
  logic       step_value;
  logic       descending;
  logic       element_end;
  logic       address_end;
  logic [2:0] next_element;

  assign step_read    = running && element != 3'd0 && !write_phase;
  assign step_write   = running && (element == 3'd0 || write_phase);
  assign step_value   = element[0];        // w1 in odd elements, r1 in even ones
  assign descending   = element == 3'd3 || element == 3'd4;
  assign address_end  = descending ? address == 7'd0 : address == 7'd127;
  assign element_end  = address_end && (element == 3'd0 || element == LAST_ELEMENT || write_phase);
  assign next_element = element + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      element     <= 3'd0;
      address     <= 7'd0;
      write_phase <= 1'b0;
    end else if (start && !busy) begin
      running     <= 1'b1;
      element     <= 3'd0;
      address     <= 7'd0;
      write_phase <= 1'b0;
    end else if (running) begin
      if (element != 3'd0 && element != LAST_ELEMENT) begin
        write_phase <= !write_phase;
      end
      if (element_end) begin
        running     <= element != LAST_ELEMENT;
        element     <= next_element;
        address     <= next_element == 3'd3 || next_element == 3'd4 ? 7'd127 : 7'd0;
        write_phase <= 1'b0;
      end else if (element == 3'd0 || element == LAST_ELEMENT || write_phase) begin
        address <= descending ? address - 7'd1 : address + 7'd1;
      end
    end
  end

  // MACRO PORT REGISTERS
  logic       read_issue;
  logic       write_issue;
  logic [6:0] issue_address;
  logic       write_value;
  logic       read_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue  <= 1'b0;
      write_issue <= 1'b0;
    end else begin
      read_issue  <= step_read;
      write_issue <= step_write && element != LAST_ELEMENT;
    end
  end

  always_ff @(posedge clk) begin
    issue_address <= address;
    write_value   <= step_value;
    read_expect   <= !step_value;
  end

  assign bist_rd_en   = read_issue;
  assign bist_rd_addr = issue_address;
  assign bist_wr_en   = write_issue;
  assign bist_wr_addr = issue_address;
  assign bist_wr_data = {64{write_value}};

  // COMPARE
  // Read data arrive the cycle after the read. The per-macro mismatch is
  // registered before the result update to keep the macro output path short.
  logic              data_valid;
  logic              data_expect;
  logic              check_valid;
  logic [MACROS-1:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid  <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      data_valid  <= read_issue;
      check_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_expect <= read_expect;
    for (int m = 0; m < MACROS; m++) begin
      mismatch[m] <= |(bist_rd_data[64*m +: 64] ^ {64{data_expect}});
    end
  end

  // RESULT
  logic [3:0] first_index;

  always_comb begin
    first_index = 4'd0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (mismatch[m]) begin
        first_index = 4'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done       <= 1'b0;
      fail       <= 1'b0;
      fail_index <= 4'd0;
    end else if (start && !busy) begin
      done       <= 1'b0;
      fail       <= 1'b0;
      fail_index <= 4'd0;
    end else begin
      if (check_valid && |mismatch && !fail) begin
        fail       <= 1'b1;
        fail_index <= first_index;
      end
      if (busy && !running && !read_issue && !write_issue && !data_valid && !check_valid) begin
        done <= 1'b1;
      end
    end
  end

  // BUSY
  // Busy covers the drain of the last reads, so the macros stay with the test
  // until every compare has been made.
  logic active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start && !busy) begin
      active <= 1'b1;
    end else if (!running && !read_issue && !write_issue && !data_valid && !check_valid) begin
      active <= 1'b0;
    end
  end

  assign busy    = active;
  assign bist_en = active;

endmodule
