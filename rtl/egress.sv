// Queue bank read, settlement, egress queue, tag allocation and east output register.
module egress #(
  parameter int TENANTS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PICK
  input  logic                  pick_valid,
  input  logic [4:0]            winner_index,
  input  logic [6:0]            pick_row,
  output logic                  credit,

  // BANK READ
  output logic [3:0]            read_enable,
  output logic [6:0]            read_row,
  input  logic [3:0][127:0]     read_data,

  // SETTLEMENT
  output logic [TENANTS-1:0]    settle_hit,
  output logic [7:0]            settle_len_m1,

  // TAGS
  input  logic                  hold,
  input  logic                  release_valid,
  input  logic [6:0]            release_tag,
  output logic [127:0]          free_tags,
  input  logic [19:0]           ts_value,
  output logic                  table_write_enable,
  output logic [6:0]            table_write_row,
  output logic [63:0]           table_write_data,

  // EAST PORT
  output logic                  link_req_valid,
  input  logic                  link_req_ready,
  output logic [127:0]          link_req_desc,
  output logic [6:0]            link_req_tag,
  output logic                  issued
);

  localparam int QUEUE_DEPTH = 8;

  // READ STAGE
  logic       read_valid;
  logic [4:0] read_tenant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_enable <= 4'd0;
    end else begin
      read_valid <= pick_valid;
      for (int b = 0; b < 4; b++) begin
        read_enable[b] <= pick_valid && winner_index[1:0] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_row    <= pick_row;
    read_tenant <= winner_index;
  end

  // FETCH STAGE
  logic       fetch_valid;
  logic [4:0] fetch_tenant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_tenant <= read_tenant;
  end

  // DATA REGISTER
  // Settlement runs from the data register rather than from the macro
  // output, so the bank read and the per-tenant adders stay in separate
  // cycles. The settled tenant is kept decoded for the same reason.
  logic         data_valid;
  logic [127:0] data_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      settle_hit <= '0;
    end else begin
      data_valid <= fetch_valid;
      for (int t = 0; t < TENANTS; t++) begin
        settle_hit[t] <= fetch_valid && fetch_tenant == 5'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      data_desc <= read_data[fetch_tenant[1:0]];
    end
  end

  assign settle_len_m1 = data_desc[15:8];

  // EGRESS QUEUE
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   queue_count;
  logic [127:0] queue_entry [QUEUE_DEPTH];     // entry outputs for the read mux
  logic         queue_empty;
  logic         load;
  logic         enqueue;
  logic         dequeue;

  assign queue_empty = queue_count == 4'd0;
  assign enqueue     = data_valid && !(load && queue_empty);
  assign dequeue     = load && !queue_empty;

  // CREDIT
  // Queue entries plus the picks in flight, counted on next-state values and
  // registered, so the pick sees credit straight from a flop. A load and a
  // pick move the count by one each and are selected last.
  logic [3:0] committed;

  assign committed = queue_count + 4'(data_valid) + 4'(fetch_valid) + 4'(read_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b1;
    end else if (pick_valid && !load) begin
      credit <= committed + 4'd1 < 4'(QUEUE_DEPTH);
    end else if (pick_valid || !load) begin
      credit <= committed < 4'(QUEUE_DEPTH);
    end else begin
      credit <= committed - 4'd1 < 4'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      queue_count   <= 4'd0;
    end else begin
      if (enqueue) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (dequeue) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(enqueue) - 4'(dequeue);
    end
  end

  // Each entry has its own clock gate. The entry under the write pointer is
  // always free, so it is written whenever the data register is valid, even
  // when the descriptor then bypasses the queue.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic [127:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_valid && write_pointer == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= data_desc;
    end

    assign queue_entry[e] = stored;
  end

  // TAG ALLOCATION
  // The first free tag is registered, as an index and as a one-hot mask, so
  // the search for the next one starts from registers. A tag released this
  // cycle is handed straight to the allocator when no other tag is free, so
  // a tag's lifetime is exactly the measured round trip. Otherwise the
  // released tag joins the free vector.
  typedef struct packed {
    logic         valid;
    logic [6:0]   index;
    logic [127:0] mask;
  } lowest_t;

  function automatic lowest_t lowest_tag(input logic [127:0] tags);
    logic [15:0]      group_any;
    logic [15:0][7:0] group_first;
    logic [15:0][2:0] group_offset;
    logic [15:0]      group_below;
    logic [15:0]      group_pick;
    logic [7:0]       below;
    lowest_t          result;

    for (int g = 0; g < 16; g++) begin
      group_any[g]    = |tags[8*g +: 8];
      group_offset[g] = 3'd0;
      below           = '0;
      for (int i = 1; i < 8; i++) begin
        below[i] = below[i-1] | tags[8*g+i-1];
      end
      group_first[g] = tags[8*g +: 8] & ~below;
      for (int i = 0; i < 8; i++) begin
        group_offset[g] = group_offset[g] | (group_first[g][i] ? 3'(i) : 3'd0);
      end
    end

    group_below = '0;
    for (int g = 1; g < 16; g++) begin
      group_below[g] = group_below[g-1] | group_any[g-1];
    end
    group_pick   = group_any & ~group_below;

    result.valid = |group_any;
    result.index = 7'd0;
    for (int g = 0; g < 16; g++) begin
      result.index          = result.index | (group_pick[g] ? {4'(g), group_offset[g]} : 7'd0);
      result.mask[8*g +: 8] = group_pick[g] ? group_first[g] : 8'd0;
    end

    return result;
  endfunction

  lowest_t      first;
  lowest_t      second;
  lowest_t      released;
  lowest_t      first_next;
  logic [127:0] free_next;
  logic         tag_ready;
  logic [6:0]   allocate_tag;

  always_comb begin
    released.valid = release_valid;
    released.index = release_tag;
    for (int i = 0; i < 128; i++) begin
      released.mask[i] = release_valid && release_tag == 7'(i);
    end
  end

  assign second       = lowest_tag(free_tags & ~first.mask);
  assign tag_ready    = first.valid || release_valid;
  assign allocate_tag = first.valid ? first.index : release_tag;

  always_comb begin
    if (!load) begin
      free_next  = free_tags | released.mask;
      first_next = first.valid ? first : released;
    end else if (first.valid) begin
      free_next  = (free_tags & ~first.mask) | released.mask;
      first_next = second.valid ? second : released;
    end else begin
      free_next  = free_tags;
      first_next = first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_tags <= '1;
      first     <= '{valid: 1'b1, index: 7'd0, mask: 128'd1};
    end else begin
      free_tags <= free_next;
      first     <= first_next;
    end
  end

  // EAST OUTPUT REGISTER
  logic [127:0] source_desc;

  assign source_desc = queue_empty ? data_desc : queue_entry[read_pointer];
  assign load        = (!link_req_valid || link_req_ready) && (data_valid || !queue_empty) && tag_ready && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_req_valid <= 1'b0;
      issued         <= 1'b0;
    end else begin
      if (load) begin
        link_req_valid <= 1'b1;
      end else if (link_req_ready) begin
        link_req_valid <= 1'b0;
      end
      issued <= link_req_valid && link_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      link_req_desc <= source_desc;
      link_req_tag  <= allocate_tag;
    end
  end

  // TAG TABLE WRITE
  // Registered, so the new owner's row is written one edge after the
  // allocation, after any completion read of the same row. A row holds, from
  // bit 52 down, the timestamp, tenant, length less one, source port, write
  // bit and transaction id.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_enable <= 1'b0;
    end else begin
      table_write_enable <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      table_write_row  <= allocate_tag;
      table_write_data <= {11'd0, ts_value, source_desc[7:3], source_desc[15:8], source_desc[2:0], source_desc[16], source_desc[47:32]};
    end
  end

endmodule
