// Free-running link-cycle counter with a copy for every partition.
module timestamp (
  input  logic         clk,
  input  logic         rst_n,
  output logic [31:0]  count,
  output logic [159:0] port_value          // bits 19:0 for each partition
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

  // PARTITION COPIES
  // One register per partition at its west edge, so every partition sees the
  // count with the same delay.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      port_value[20*p +: 20] <= count[19:0];
    end
  end

endmodule
