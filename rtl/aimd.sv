// Epoch counter and the additive-increase, multiplicative-decrease window update.
module aimd #(
  parameter int TENANTS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [15:0]              epoch,

  // TENANT STATE AND SETTINGS
  input  logic [TENANTS-1:0][15:0] window,
  input  logic [TENANTS-1:0][15:0] rtt_average,
  input  logic [TENANTS-1:0][11:0] ai_step,
  input  logic [TENANTS-1:0][3:0]  md_shift,
  input  logic [TENANTS-1:0][15:0] win_min,
  input  logic [TENANTS-1:0][15:0] win_max,
  input  logic [TENANTS-1:0][15:0] rtt_target,

  // WINDOW WRITE
  input  logic [TENANTS-1:0]       window_write_hit,

  // UPDATE
  output logic [TENANTS-1:0]       update_hit,
  output logic [15:0]              update_window
);

  localparam logic [4:0] LAST_TENANT = 5'(TENANTS - 1);

  // EPOCH
  logic [15:0] elapsed;
  logic        epoch_end;

  assign epoch_end = elapsed >= epoch - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed <= 16'd0;
    end else if (epoch_end) begin
      elapsed <= 16'd0;
    end else begin
      elapsed <= elapsed + 16'd1;
    end
  end

  // SWEEP
  // EPOCH is at least 256 and a sweep takes one cycle per tenant, so a sweep
  // always ends before the next epoch does.
  logic       sweep_valid;
  logic [4:0] sweep_tenant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_valid  <= 1'b0;
      sweep_tenant <= 5'd0;
    end else if (epoch_end) begin
      sweep_valid  <= 1'b1;
      sweep_tenant <= 5'd0;
    end else if (sweep_valid) begin
      sweep_valid  <= sweep_tenant != LAST_TENANT;
      sweep_tenant <= sweep_tenant + 5'd1;
    end
  end

  // SAMPLE STAGE
  // A window write to a tenant between its sample and its update cancels the
  // update, so a written window is never replaced by one computed from the
  // old value.
  logic        sweep_written;
  logic        sample_valid;
  logic [4:0]  sample_tenant;
  logic [15:0] sample_window;
  logic        sample_grow;
  logic [11:0] sample_step;
  logic [3:0]  sample_shift;
  logic [15:0] sample_min;
  logic [15:0] sample_max;

  always_comb begin
    sweep_written = 1'b0;
    for (int t = 0; t < TENANTS; t++) begin
      sweep_written = sweep_written | (window_write_hit[t] && sweep_tenant == 5'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= sweep_valid && !sweep_written;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      sample_tenant <= sweep_tenant;
      sample_window <= window[sweep_tenant];
      sample_grow   <= rtt_average[sweep_tenant] <= rtt_target[sweep_tenant];
      sample_step   <= ai_step[sweep_tenant];
      sample_shift  <= md_shift[sweep_tenant];
      sample_min    <= win_min[sweep_tenant];
      sample_max    <= win_max[sweep_tenant];
    end
  end

  // UPDATE STAGE
  logic [16:0] grown;
  logic [15:0] cut;
  logic [15:0] next_window;

  assign grown = {1'b0, sample_window} + {5'd0, sample_step};
  assign cut   = sample_window - (sample_window >> sample_shift);

  always_comb begin
    if (sample_grow) begin
      next_window = grown > {1'b0, sample_max} ? sample_max : grown[15:0];
    end else begin
      next_window = cut < sample_min ? sample_min : cut;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_hit <= '0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        update_hit[t] <= sample_valid && sample_tenant == 5'(t) && !window_write_hit[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      update_window <= next_window;
    end
  end

endmodule
