// ============================================================================
// pse_secded_dec39.sv : Hsiao (39,32) correction from a syndrome
// ============================================================================

module pse_secded_dec39 (
  input  logic [31:0] data,
  input  logic [6:0]  syndrome,
  output logic [31:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Parity-check rows, the same as in pse_secded_enc39
  localparam logic [223:0] ROW_MASK = {
    32'hFA691A40,
    32'hD5549524,
    32'hACB24C92,
    32'h638E2389,
    32'h1F81E078,
    32'h007FE007,
    32'h00001FFF
  };

  logic [31:0] data_flip;
  logic [6:0]  check_flip;

  // Data bit columns
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_data
    logic [6:0] column;

    for (genvar row = 0; row < 7; row++) begin : g_row
      assign column[row] = ROW_MASK[32*row + bit_index];
    end

    assign data_flip[bit_index] = (syndrome == column);
  end

  // Check bit columns
  for (genvar row = 0; row < 7; row++) begin : g_check
    assign check_flip[row] = (syndrome == (7'd1 << row));
  end

  assign corrected    = data ^ data_flip;
  assign single_error = (|data_flip) | (|check_flip);
  assign double_error = (|syndrome) & ~single_error;

endmodule
