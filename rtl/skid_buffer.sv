// Two-entry pipeline stage whose ready comes from a register.
module skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // CONTROL
  logic main_valid;
  logic skid_valid;
  logic ready;
  logic in_fire;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic main_valid_next;
  logic skid_valid_next;

  assign in_fire         = in_valid && ready;
  assign main_free       = !main_valid || out_ready;
  assign main_load       = main_free && (skid_valid || in_fire);
  assign skid_load       = in_fire && !main_free;
  assign main_valid_next = !main_free || skid_valid || in_fire;
  assign skid_valid_next = skid_load || (skid_valid && !main_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready      <= !skid_valid_next;
    end
  end

  assign in_ready  = ready;
  assign out_valid = main_valid;

  // DATA
  logic             main_clk;
  logic             skid_clk;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign out_data = main_data;

endmodule
