// Round-robin arbiter that grants one request per cycle.
module round_robin_arbiter #(
  parameter int REQUESTS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [REQUESTS-1:0] request,
  input  logic                enable,
  output logic [REQUESTS-1:0] grant
);

  // Priority mask: the positions after the last winner. The search runs over
  // the masked requests first and wraps to all requests when none is left.
  logic [REQUESTS-1:0] mask;
  logic [REQUESTS-1:0] masked_request;
  logic [REQUESTS-1:0] masked_grant;
  logic [REQUESTS-1:0] plain_grant;
  logic [REQUESTS-1:0] choice;

  assign masked_request = request & mask;
  assign masked_grant   = masked_request & (~masked_request + 1'b1);
  assign plain_grant    = request & (~request + 1'b1);
  assign choice         = |masked_request ? masked_grant : plain_grant;
  assign grant          = enable ? choice : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (enable && |request) begin
      mask <= ~(choice | (choice - 1'b1));
    end
  end

endmodule
