// Register-file macro model that carries the fault planted in macro_fault_pkg.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  import macro_fault_pkg::*;

  logic [63:0] memory [128];
  string       name;

  initial name = $sformatf("%m");

  // FAULT SELECT
  function automatic logic planted(fault_kind_e kind);
    return fault_kind == kind && fault_target == name;
  endfunction

  function automatic logic [6:0] row_of(logic [6:0] address);
    if (planted(ADDRESS_ALIAS) && address == 7'(fault_alias)) begin
      fault_activations++;
      return 7'(fault_row);
    end
    return address;
  endfunction

  // WRITE
  logic [6:0]  write_row;
  logic [63:0] write_value;
  logic        old_bit;

  always @(posedge wclk) begin
    if (wen_in) begin
      write_row   = row_of(waddr_in);
      write_value = (memory[write_row] & ~wmask_in) | (wdata_in & wmask_in);
      old_bit     = memory[write_row][fault_bit];

      if (planted(STUCK_AT_0) && write_row == 7'(fault_row) && write_value[fault_bit] !== 1'b0) begin
        write_value[fault_bit] = 1'b0;
        fault_activations++;
      end
      if (planted(STUCK_AT_1) && write_row == 7'(fault_row) && write_value[fault_bit] !== 1'b1) begin
        write_value[fault_bit] = 1'b1;
        fault_activations++;
      end
      memory[write_row] <= write_value;

      // Only a transition between known values couples, so the first
      // writes after power-up leave the victim alone.
      if (write_row == 7'(fault_row) && fault_row < 127 && !$isunknown({old_bit, write_value[fault_bit]})
          && old_bit != write_value[fault_bit]) begin
        if (planted(COUPLING_INVERT)) begin
          memory[fault_row + 1][fault_bit] <= ~memory[fault_row + 1][fault_bit];
          fault_activations++;
        end
        if (planted(COUPLING_FORCE) && write_value[fault_bit]) begin
          memory[fault_row + 1][fault_bit] <= 1'b0;
          fault_activations++;
        end
      end
    end
  end

  // READ
  // As in the shipped model, a read of a row written on the same edge
  // returns the old data.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[row_of(raddr_in)];
    end
  end

endmodule
