// Queue pointers, token bucket, window and deficit of one tenant.
module tenant_entry #(
  parameter int         ROWS     = 32,
  parameter logic [6:0] BASE_ROW = 7'd0
) (
  input  logic               clk,
  input  logic               rst_n,

  // EVENTS
  input  logic               accept_hit,
  input  logic [8:0]         accept_len,
  input  logic               pick_hit,
  input  logic               restart,
  input  logic               settle_hit,
  input  logic [7:0]         settle_len_m1,
  input  logic               complete_hit,
  input  logic [8:0]         complete_len,
  input  logic               average_hit,
  input  logic [15:0]        average_value,
  input  logic               window_write_hit,
  input  logic [15:0]        window_write_value,
  input  logic               window_update_hit,
  input  logic [15:0]        window_update_value,

  // SETTINGS
  input  logic [11:0]        quantum,
  input  logic [8:0]         rate,
  input  logic [15:0]        burst,

  // STATE
  output logic               ready,
  output logic               eligible,
  output logic               full,
  output logic [6:0]         head,
  output logic [6:0]         tail,
  output logic [5:0]         count,
  output logic signed [17:0] tokens,
  output logic signed [13:0] deficit,
  output logic [16:0]        outstanding,
  output logic [15:0]        window,
  output logic [15:0]        rtt_average
);

  localparam logic [6:0]         LAST_ROW      = BASE_ROW + 7'(ROWS - 1);
  localparam logic [5:0]         CAPACITY      = 6'(ROWS);
  localparam logic signed [17:0] TOKENS_RESET  = 18'sd4096;
  localparam logic [15:0]        WINDOW_RESET  = 16'd65535;

  logic [14:0] queued;                     // bytes accepted and not yet settled
  logic [1:0]  reserved;                   // picks not yet settled

  // EVENT TERMS
  logic [7:0]  settle_back;                // 256 - len, returned at settlement
  logic [8:0]  settle_len;
  logic [8:0]  complete_bytes;
  logic        restart_hit;

  assign settle_back    = settle_hit ? ~settle_len_m1 : 8'd0;
  assign settle_len     = settle_hit ? {1'b0, settle_len_m1} + 9'd1 : 9'd0;
  assign complete_bytes = complete_hit ? complete_len : 9'd0;
  assign restart_hit    = restart && ready;

  // COUNTS
  // Every value below exists twice, as if this tenant loses the pick (kept)
  // and as if it wins (picked), and the winner's one-hot selects at the end.
  logic [5:0]  count_kept;
  logic [5:0]  count_picked;
  logic [1:0]  reserved_kept;
  logic [1:0]  reserved_picked;
  logic [8:0]  accepted_bytes;
  logic [14:0] queued_next;

  assign count_kept      = count + 6'(accept_hit);
  assign count_picked    = count_kept - 6'd1;
  assign reserved_kept   = reserved - 2'(settle_hit);
  assign reserved_picked = reserved_kept + 2'd1;
  assign accepted_bytes  = accept_hit ? accept_len : 9'd0;
  assign queued_next     = queued + 15'(accepted_bytes) - 15'(settle_len);

  // TOKEN BUCKET
  // A bucket at or above BURST gets no refill, so a lowered BURST drains it.
  // The refilled bucket is one of three candidates (kept, capped at BURST or
  // refilled). Every sum and compare below is made on each candidate from
  // registered values and the candidate is selected last, so the refill
  // compare never sits in front of an adder.
  logic signed [19:0] tokens_wide;
  logic signed [19:0] burst_wide;
  logic signed [19:0] rate_wide;
  logic signed [19:0] settle_wide;
  logic signed [19:0] settle_less;             // settlement less the pick's 256
  logic               tokens_at_burst;
  logic               tokens_capped;
  logic signed [17:0] tokens_kept;
  logic signed [17:0] tokens_picked;

  assign tokens_wide     = 20'(tokens);
  assign burst_wide      = {4'd0, burst};
  assign rate_wide       = {11'd0, rate};
  assign settle_wide     = {12'd0, settle_back};
  assign settle_less     = {12'hFFF, settle_back};
  assign tokens_at_burst = tokens_wide >= burst_wide;
  assign tokens_capped   = burst_wide - tokens_wide < rate_wide;

  always_comb begin
    if (tokens_at_burst) begin
      tokens_kept   = 18'(tokens_wide + settle_wide);
      tokens_picked = 18'(tokens_wide + settle_less);
    end else if (tokens_capped) begin
      tokens_kept   = 18'(burst_wide + settle_wide);
      tokens_picked = 18'(burst_wide + settle_less);
    end else begin
      tokens_kept   = 18'(tokens_wide + rate_wide + settle_wide);
      tokens_picked = 18'(settle_less + rate_wide + tokens_wide);
    end
  end

  // DEFICIT
  // A round restart arrives late in the cycle, so the deficit is computed both
  // with and without the quantum and restart selects. Because the limit is
  // QUANTUM + 256, a restarted deficit exceeds it exactly when the deficit
  // plus settlement exceeds 256. The settlement is the last operand of every
  // sum, so it passes one carry chain only.
  logic signed [15:0] deficit_wide;
  logic signed [15:0] deficit_limit;
  logic signed [15:0] deficit_settle;
  logic signed [15:0] deficit_quantum;
  logic               deficit_over_kept;
  logic               deficit_over_picked;
  logic               deficit_clear_kept;
  logic               deficit_clear_picked;
  logic signed [13:0] deficit_sum_kept;
  logic signed [13:0] deficit_sum_picked;
  logic signed [13:0] deficit_kept;
  logic signed [13:0] deficit_picked;

  assign deficit_wide    = 16'(deficit);
  assign deficit_limit   = $signed({4'd0, quantum}) + 16'sd256;
  assign deficit_settle  = {8'd0, settle_back};
  assign deficit_quantum = deficit_wide + $signed({4'd0, quantum});

  always_comb begin
    if (restart_hit) begin
      deficit_sum_kept    = 14'(deficit_quantum + deficit_settle);
      deficit_sum_picked  = 14'(deficit_quantum - 16'sd256 + deficit_settle);
      deficit_over_kept   = deficit_wide - 16'sd256 + deficit_settle > 16'sd0;
      deficit_over_picked = deficit_wide - 16'sd512 + deficit_settle > 16'sd0;
    end else begin
      deficit_sum_kept    = 14'(deficit_wide + deficit_settle);
      deficit_sum_picked  = 14'(deficit_wide - 16'sd256 + deficit_settle);
      deficit_over_kept   = deficit_wide - deficit_limit + deficit_settle > 16'sd0;
      deficit_over_picked = deficit_wide - deficit_limit - 16'sd256 + deficit_settle > 16'sd0;
    end
  end

  assign deficit_clear_kept   = count_kept == 6'd0 && reserved_kept == 2'd0;
  assign deficit_clear_picked = count_picked == 6'd0 && reserved_picked == 2'd0;

  always_comb begin
    deficit_kept = deficit_sum_kept;
    if (deficit_over_kept) begin
      deficit_kept = deficit_limit[13:0];
    end
    if (deficit_clear_kept) begin
      deficit_kept = 14'sd0;
    end
  end

  always_comb begin
    deficit_picked = deficit_sum_picked;
    if (deficit_over_picked) begin
      deficit_picked = deficit_limit[13:0];
    end
    if (deficit_clear_picked) begin
      deficit_picked = 14'sd0;
    end
  end

  // WINDOW
  logic [15:0] window_next;
  logic [16:0] outstanding_kept;
  logic [16:0] outstanding_picked;

  assign window_next        = window_write_hit ? window_write_value : window_update_hit ? window_update_value : window;
  assign outstanding_kept   = outstanding - 17'(complete_bytes) - 17'(settle_back);
  assign outstanding_picked = outstanding - 17'(complete_bytes) - 17'(settle_back) + 17'd256;

  // READY AND ELIGIBLE
  // These rules leave out this cycle's settlement. The second form of each
  // rule does not change at a settlement, and the first form only gains from
  // it, so the vectors can lag by one cycle but never admit a wrong pick.
  // The accepted bytes are the last operand of each compare.
  logic signed [19:0] queued_wide;
  logic signed [19:0] accepted_wide;
  logic signed [19:0] reserved_bytes;
  logic signed [19:0] outstanding_wide;
  logic signed [19:0] complete_wide;
  logic signed [19:0] window_wide;
  logic signed [19:0] window_margin;            // outstanding less the window
  logic               tokens_open_kept;
  logic               tokens_open_picked;
  logic               tokens_fit;
  logic               window_open_kept;
  logic               window_open_picked;
  logic               window_fit;
  logic               ready_kept;
  logic               ready_picked;
  logic               eligible_kept;
  logic               eligible_picked;

  assign queued_wide      = {5'd0, queued};
  assign accepted_wide    = {11'd0, accepted_bytes};
  assign reserved_bytes   = {10'd0, reserved, 8'd0};
  assign outstanding_wide = {3'd0, outstanding};
  assign complete_wide    = {11'd0, complete_bytes};
  assign window_wide      = {4'd0, window_next};
  assign window_margin    = outstanding_wide - complete_wide - window_wide;

  always_comb begin
    if (tokens_at_burst) begin
      tokens_open_kept   = 1'b1;
      tokens_open_picked = tokens_wide >= 20'sd256;
      tokens_fit         = queued_wide - tokens_wide - reserved_bytes + accepted_wide <= 20'sd0;
    end else if (tokens_capped) begin
      tokens_open_kept   = 1'b1;
      tokens_open_picked = burst_wide >= 20'sd256;
      tokens_fit         = queued_wide - burst_wide - reserved_bytes + accepted_wide <= 20'sd0;
    end else begin
      tokens_open_kept   = tokens_wide >= -rate_wide;
      tokens_open_picked = tokens_wide >= 20'sd256 - rate_wide;
      tokens_fit         = queued_wide - tokens_wide - rate_wide - reserved_bytes + accepted_wide <= 20'sd0;
    end
  end

  assign window_open_kept   = window_margin < 20'sd0;
  assign window_open_picked = window_margin < -20'sd256;
  assign window_fit         = queued_wide - reserved_bytes + outstanding_wide - complete_wide - window_wide + accepted_wide <= 20'sd0;
  assign ready_kept         = count_kept != 6'd0 && (tokens_open_kept || tokens_fit) && (window_open_kept || window_fit);
  assign ready_picked       = count_picked != 6'd0 && (tokens_open_picked || tokens_fit) && (window_open_picked || window_fit);
  assign eligible_kept      = ready_kept && (restart_hit ? deficit_quantum > 16'sd0 : deficit_wide > 16'sd0);
  assign eligible_picked    = ready_picked && (restart_hit ? deficit_quantum > 16'sd256 : deficit_wide > 16'sd256);

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= BASE_ROW;
      tail        <= BASE_ROW;
      count       <= 6'd0;
      reserved    <= 2'd0;
      queued      <= 15'd0;
      tokens      <= TOKENS_RESET;
      deficit     <= 14'sd0;
      outstanding <= 17'd0;
      window      <= WINDOW_RESET;
      rtt_average <= 16'd0;
      ready       <= 1'b0;
      eligible    <= 1'b0;
      full        <= 1'b0;
    end else begin
      if (pick_hit) begin
        head <= head == LAST_ROW ? BASE_ROW : head + 7'd1;
      end
      if (accept_hit) begin
        tail <= tail == LAST_ROW ? BASE_ROW : tail + 7'd1;
      end
      if (average_hit) begin
        rtt_average <= average_value;
      end
      queued <= queued_next;
      window <= window_next;
      if (pick_hit) begin
        count       <= count_picked;
        reserved    <= reserved_picked;
        tokens      <= tokens_picked;
        deficit     <= deficit_picked;
        outstanding <= outstanding_picked;
        ready       <= ready_picked;
        eligible    <= eligible_picked;
        full        <= count_picked == CAPACITY;
      end else begin
        count       <= count_kept;
        reserved    <= reserved_kept;
        tokens      <= tokens_kept;
        deficit     <= deficit_kept;
        outstanding <= outstanding_kept;
        ready       <= ready_kept;
        eligible    <= eligible_kept;
        full        <= count_kept == CAPACITY;
      end
    end
  end

endmodule
