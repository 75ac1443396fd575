// Per-tenant queue, bucket, window and deficit state with the registered pick vectors.
module tenant_state #(
  parameter int TENANTS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // ACCEPT
  input  logic [TENANTS-1:0]       accept,
  input  logic [8:0]               accept_len,

  // PICK
  input  logic [TENANTS-1:0]       winner,
  input  logic                     restart,
  output logic [6:0]               pick_row,

  // SETTLEMENT
  input  logic [TENANTS-1:0]       settle_hit,
  input  logic [7:0]               settle_len_m1,

  // COMPLETION
  input  logic [TENANTS-1:0]       complete_hit,
  input  logic [8:0]               complete_len,
  input  logic [15:0]              complete_rtt,

  // WINDOW WRITE AND UPDATE
  input  logic [TENANTS-1:0]       window_write_hit,
  input  logic [15:0]              window_write_value,
  input  logic [TENANTS-1:0]       window_update_hit,
  input  logic [15:0]              window_update_value,

  // SETTINGS
  input  logic [TENANTS-1:0][11:0] quantum,
  input  logic [TENANTS-1:0][8:0]  rate,
  input  logic [TENANTS-1:0][15:0] burst,

  // STATE
  output logic [TENANTS-1:0]       ready,
  output logic [TENANTS-1:0]       eligible,
  output logic [TENANTS-1:0]       full,
  output logic [TENANTS-1:0][6:0]  tail,
  output logic [TENANTS-1:0][5:0]  count,
  output logic [TENANTS-1:0][17:0] tokens,
  output logic [TENANTS-1:0][13:0] deficit,
  output logic [TENANTS-1:0][16:0] outstanding,
  output logic [TENANTS-1:0][15:0] window,
  output logic [TENANTS-1:0][15:0] rtt_average
);

  localparam int ROWS = 512 / TENANTS;

  logic [TENANTS-1:0][6:0] head;

  // ROUND-TRIP AVERAGE
  // One datapath serves every tenant, since at most one completion lands per
  // cycle.
  logic [15:0]        average_old;
  logic signed [16:0] average_error;
  logic [15:0]        average_new;

  always_comb begin
    average_old = 16'd0;
    for (int t = 0; t < TENANTS; t++) begin
      average_old = average_old | (complete_hit[t] ? rtt_average[t] : 16'd0);
    end
  end

  assign average_error = $signed({1'b0, complete_rtt}) - $signed({1'b0, average_old});
  assign average_new   = average_old + 16'(average_error >>> 3);

  // WINNER HEAD ROW
  always_comb begin
    pick_row = 7'd0;
    for (int t = 0; t < TENANTS; t++) begin
      pick_row = pick_row | (winner[t] ? head[t] : 7'd0);
    end
  end

  // TENANTS
  for (genvar t = 0; t < TENANTS; t++) begin : g_tenant
    tenant_entry #(
      .ROWS     (ROWS),
      .BASE_ROW (7'((t / 4) * ROWS))
    ) u_entry (
      .clk                 (clk),
      .rst_n               (rst_n),
      .accept_hit          (accept[t]),
      .accept_len          (accept_len),
      .pick_hit            (winner[t]),
      .restart             (restart),
      .settle_hit          (settle_hit[t]),
      .settle_len_m1       (settle_len_m1),
      .complete_hit        (complete_hit[t]),
      .complete_len        (complete_len),
      .average_hit         (complete_hit[t]),
      .average_value       (average_new),
      .window_write_hit    (window_write_hit[t]),
      .window_write_value  (window_write_value),
      .window_update_hit   (window_update_hit[t]),
      .window_update_value (window_update_value),
      .quantum             (quantum[t]),
      .rate                (rate[t]),
      .burst               (burst[t]),
      .ready               (ready[t]),
      .eligible            (eligible[t]),
      .full                (full[t]),
      .head                (head[t]),
      .tail                (tail[t]),
      .count               (count[t]),
      .tokens              (tokens[t]),
      .deficit             (deficit[t]),
      .outstanding         (outstanding[t]),
      .window              (window[t]),
      .rtt_average         (rtt_average[t])
    );
  end

endmodule
