// Link completion skid, tag release, round trip and completion out to the west.
module completion #(
  parameter int TENANTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // EAST PORT
  input  logic         link_req_valid,
  input  logic         link_req_ready,
  input  logic [6:0]   link_req_tag,
  input  logic         link_cpl_valid,
  output logic         link_cpl_ready,
  input  logic [31:0]  link_cpl_data,

  // CONTROL
  input  logic         hold,
  input  logic         drain,

  // TAGS
  input  logic [127:0] free_tags,
  output logic         release_valid,
  output logic [6:0]   release_tag,
  output logic         table_read_enable,
  output logic [6:0]   table_read_row,
  // The top 11 bits of a tag-table row are spare.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  table_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [19:0]  ts_value,

  // TENANT STATE
  output logic [TENANTS-1:0] complete_hit,
  output logic [8:0]   complete_len,
  output logic [15:0]  complete_rtt,

  // WEST PORT
  output logic         cpl_out_valid,
  input  logic         cpl_out_ready,
  output logic [31:0]  cpl_out_data,

  // COUNTERS
  output logic [7:0]   tags_outstanding,
  output logic         accepted,
  output logic         dropped
);

  localparam int OUT_DEPTH = 4;

  // SKID
  // Each entry keeps the tag, the status, the timestamp of its acceptance and
  // two flags: accepted during the drain, and the verdict that it ended its
  // tag (outside the drain, with zero reserved bits and its tag outstanding).
  // The round trip ends at acceptance, not when the entry leaves a backed-up
  // skid.
  typedef struct packed {
    logic        discard;
    logic        ends;
    logic [1:0]  status;
    logic [6:0]  tag;
    logic [19:0] arrival;
  } skid_entry_t;

  skid_entry_t incoming;
  skid_entry_t head;
  skid_entry_t spare;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        head_valid;
  logic        reserved_set;
  logic        push;
  logic        pop;
  logic        outstanding;
  logic        waiting_hit;
  logic        head_hit;

  assign reserved_set     = |link_cpl_data[31:9];
  assign incoming.discard = drain;
  assign incoming.ends    = !drain && !reserved_set && outstanding;
  assign incoming.status  = link_cpl_data[8:7];
  assign incoming.tag     = link_cpl_data[6:0];
  assign incoming.arrival = ts_value;

  // OUTSTANDING TAGS
  // A tag is outstanding from its transfer on link_req until a completion
  // with that tag is accepted. Each completion is judged at its acceptance,
  // and the verdict travels with it through the skid. The allocator holds a
  // tag from the load of the east output register until the completion that
  // ended it leaves the skid, so the outstanding tags are the allocated ones
  // less two kinds: the tag that waits in the output register, not yet taken
  // by the link, and the tags that entries still in the skid have ended. A
  // completion accepted at the edge that issues its tag, or at the edge that
  // pops the entry which ended it, is judged before that edge: not
  // outstanding. The skid takes a completion only while it holds one entry
  // or none, so the head is the only entry to compare.
  assign waiting_hit = link_req_valid && link_req_tag == incoming.tag;
  assign head_hit    = head_valid && head.ends && head.tag == incoming.tag;
  assign outstanding = !free_tags[incoming.tag] && !waiting_hit && !head_hit;

  // STATUS bits 15:8 count the same tags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_outstanding <= 8'd0;
    end else begin
      tags_outstanding <= tags_outstanding + 8'(link_req_valid && link_req_ready) - 8'(push && incoming.ends);
    end
  end

  assign head_valid      = skid_count != 2'd0;
  assign push            = link_cpl_valid && link_cpl_ready;
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count     <= 2'd0;
      link_cpl_ready <= 1'b0;
    end else begin
      skid_count     <= skid_count_next;
      link_cpl_ready <= skid_count_next != 2'd2 && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= skid_count == 2'd2 ? spare : incoming;
    end else if (push && skid_count == 2'd0) begin
      head <= incoming;
    end
    if (push) begin
      spare <= incoming;
    end
  end

  // RELEASE
  // A completion leaves the skid only when the output queue has room for it
  // after the two stages in flight, because those stages cannot stall.
  logic [OUT_DEPTH-1:0] out_valid;
  logic                 read_valid;
  logic                 write_valid;
  logic                 out_credit;
  logic                 good;

  always_comb begin
    logic [2:0] used;
    used = 3'(read_valid) + 3'(write_valid);
    for (int i = 0; i < OUT_DEPTH; i++) begin
      used = used + 3'(out_valid[i]);
    end
    out_credit = used < 3'(OUT_DEPTH);
  end

  assign pop               = head_valid && !hold && out_credit;
  assign good              = head.ends;
  assign release_valid     = pop && good;
  assign release_tag       = head.tag;
  assign table_read_enable = release_valid;
  assign table_read_row    = head.tag;

  // READ STAGE
  logic [1:0]  read_status;
  logic [19:0] read_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      accepted   <= 1'b0;
      dropped    <= 1'b0;
    end else begin
      read_valid <= release_valid;
      accepted   <= release_valid;
      dropped    <= pop && !head.discard && !good;
    end
  end

  always_ff @(posedge clk) begin
    read_status <= head.status;
    read_time   <= head.arrival + 20'd1;
  end

  // ROUND TRIP
  // The difference is registered whole and held at 65,535 after the
  // register, so the macro output sees only the subtractor.
  logic [19:0] elapsed;

  assign elapsed = read_time - table_read_data[52:33];

  // WRITE STAGE
  logic [31:0] write_word;
  logic [19:0] write_elapsed;

  // The tenant leaves decoded, because it selects adders in every tenant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      complete_hit <= '0;
    end else begin
      write_valid <= read_valid;
      for (int t = 0; t < TENANTS; t++) begin
        complete_hit[t] <= read_valid && table_read_data[32:28] == 5'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      complete_len  <= {1'b0, table_read_data[27:20]} + 9'd1;
      write_elapsed <= elapsed;
      write_word    <= {5'd0, table_read_data[16], read_status, table_read_data[15:0], table_read_data[32:28], table_read_data[19:17]};
    end
  end

  assign complete_rtt = |write_elapsed[19:16] ? 16'hFFFF : write_elapsed[15:0];

  // OUTPUT QUEUE
  // Entry 0 drives the port, so valid and data come straight from registers.
  logic [OUT_DEPTH-1:0][31:0] out_entry;
  logic [OUT_DEPTH-1:0][31:0] shifted_entry;
  logic [OUT_DEPTH-1:0]       shifted_valid;
  logic [OUT_DEPTH-1:0]       filled_below;
  logic [OUT_DEPTH-1:0]       out_write;
  logic                       out_pop;

  assign out_pop       = out_valid[0] && cpl_out_ready;
  assign shifted_valid = out_pop ? out_valid >> 1 : out_valid;
  assign shifted_entry = out_pop ? out_entry >> 32 : out_entry;
  assign filled_below  = {shifted_valid[OUT_DEPTH-2:0], 1'b1};
  assign out_write     = write_valid ? ~shifted_valid & filled_below : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= shifted_valid | out_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_entry[i] <= out_write[i] ? write_word : shifted_entry[i];
    end
  end

  assign cpl_out_valid = out_valid[0];
  assign cpl_out_data  = out_entry[0];

endmodule
