// Reset synchronizer with registered distribution to several regions.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_rst_n,
  output logic [COPIES-1:0] rst_n
);

  logic synced_n;
  logic spine_n;

  synchronizer #(.STAGES(3)) u_synchronizer (
    .clk (clk),
    .d   (async_rst_n),
    .q   (synced_n)
  );

  // DISTRIBUTION
  // One central stage, then one register per region. The copies are equal by
  // design and must stay separate, each beside the logic it resets.
  always_ff @(posedge clk) begin
    spine_n <= synced_n;
    rst_n   <= {COPIES{spine_n}};
  end

endmodule
