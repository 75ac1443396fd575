// West port skid, tenant decode and queue bank write command.
module ingress #(
  parameter int TENANTS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // WEST PORT
  input  logic                    req_in_valid,
  output logic                    req_in_ready,
  input  logic [127:0]            req_in_desc,

  // TENANT STATE
  input  logic                    hold,
  input  logic [TENANTS-1:0]      full,
  input  logic [TENANTS-1:0][6:0] tail,
  output logic [TENANTS-1:0]      accept,
  output logic [8:0]              accept_len,
  output logic                    discard,

  // BANK WRITE
  output logic [3:0]              write_enable,
  output logic [6:0]              write_row,
  output logic [127:0]            write_data
);

  // SKID
  // Two entries behind a registered ready, so the crossbar's valid and this
  // ready never form a combinational loop across the partition edge. Each
  // entry also keeps its tenant decoded and its length, because the accept
  // feeds the tenant state's ready compares in the next cycle.
  typedef struct packed {
    logic [TENANTS-1:0] tenant_hit;
    logic [8:0]         len;
    logic [127:0]       desc;
  } entry_t;

  entry_t     incoming;
  entry_t     head;
  entry_t     spare;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       head_valid;
  logic       push;
  logic       pop;

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      incoming.tenant_hit[t] = req_in_desc[7:3] == 5'(t);
    end
  end

  assign incoming.len  = {1'b0, req_in_desc[15:8]} + 9'd1;
  assign incoming.desc = req_in_desc;

  assign head_valid      = skid_count != 2'd0;
  assign push            = req_in_valid && req_in_ready;
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count   <= 2'd0;
      req_in_ready <= 1'b0;
    end else begin
      skid_count   <= skid_count_next;
      req_in_ready <= skid_count_next != 2'd2 && !hold;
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

  // ACCEPT
  // A tenant at or above TENANTS decodes to no hit, so it is discarded.
  logic in_range;
  logic tenant_full;

  assign in_range    = |head.tenant_hit;
  assign tenant_full = |(head.tenant_hit & full);
  assign accept      = head_valid && !hold ? head.tenant_hit & ~full : '0;
  assign accept_len  = head.len;
  assign pop         = head_valid && !hold && !(in_range && tenant_full);
  assign discard     = pop && !in_range;

  // WRITE COMMAND
  logic [6:0] tail_row;

  always_comb begin
    tail_row = 7'd0;
    for (int t = 0; t < TENANTS; t++) begin
      tail_row = tail_row | (head.tenant_hit[t] ? tail[t] : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        write_enable[b] <= |accept && head.desc[4:3] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_row  <= tail_row;
    write_data <= head.desc;
  end

endmodule
