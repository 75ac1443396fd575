// Rotating-priority pick of one tenant per cycle over the registered vectors.
module issue_arbiter #(
  parameter int TENANTS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [TENANTS-1:0] ready,
  input  logic [TENANTS-1:0] eligible,
  input  logic               enable,
  output logic               pick_valid,
  output logic [TENANTS-1:0] winner,
  output logic [4:0]         winner_index,
  output logic               restart
);

  // Tenants after the last winner; all ones from reset, so tenant 0 goes first.
  logic [TENANTS-1:0] after_last;

  function automatic logic [TENANTS-1:0] first_set(input logic [TENANTS-1:0] vector);
    logic [TENANTS-1:0] below;
    below = '0;
    for (int t = 1; t < TENANTS; t++) begin
      below[t] = below[t-1] | vector[t-1];
    end
    return vector & ~below;
  endfunction

  function automatic logic [TENANTS-1:0] rotate_pick(input logic [TENANTS-1:0] request, input logic [TENANTS-1:0] after);
    logic [TENANTS-1:0] upper;
    upper = request & after;
    return |upper ? first_set(upper) : first_set(request);
  endfunction

  // PICK
  // Both candidates are resolved in parallel and the eligible one wins.
  logic               any_eligible;
  logic               any_ready;
  logic [TENANTS-1:0] eligible_pick;
  logic [TENANTS-1:0] ready_pick;

  assign any_eligible  = |eligible;
  assign any_ready     = |ready;
  assign eligible_pick = rotate_pick(eligible, after_last);
  assign ready_pick    = rotate_pick(ready, after_last);
  assign pick_valid    = enable && any_ready;
  assign restart       = enable && any_ready && !any_eligible;
  assign winner        = !enable ? '0 : any_eligible ? eligible_pick : ready_pick;

  always_comb begin
    winner_index = 5'd0;
    for (int t = 0; t < TENANTS; t++) begin
      winner_index = winner_index | (winner[t] ? 5'(t) : 5'd0);
    end
  end

  // PRIORITY
  logic [TENANTS-1:0] after_winner;

  always_comb begin
    after_winner = '0;
    for (int t = 1; t < TENANTS; t++) begin
      after_winner[t] = after_winner[t-1] | winner[t-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (pick_valid) begin
      after_last <= after_winner;
    end
  end

endmodule
