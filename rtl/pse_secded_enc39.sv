// ============================================================================
// pse_secded_enc39.sv : Hsiao (39,32) check-bit encoder
// ============================================================================

module pse_secded_enc39 (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // Parity-check rows
  // Data bits take the weight-3 columns in ascending order, leaving out rows
  // {0,1,2}, {3,4,5} and {0,1,6}, so rows hold 13 or 14 data bits. The decoder
  // keeps the same rows.
  localparam logic [223:0] ROW_MASK = {
    32'hFA691A40,
    32'hD5549524,
    32'hACB24C92,
    32'h638E2389,
    32'h1F81E078,
    32'h007FE007,
    32'h00001FFF
  };

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check[row] = ^(data & ROW_MASK[32*row +: 32]);
    end
  end

endmodule
