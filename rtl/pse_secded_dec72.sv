// ============================================================================
// pse_secded_dec72.sv : Hsiao (72,64) correction from a syndrome
// ============================================================================

module pse_secded_dec72 (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Parity-check rows, the same as in pse_secded_enc72
  localparam logic [511:0] ROW_MASK = {
    64'hF8ED348D221A4420,
    64'h7CDAAA4A91152210,
    64'h3EB65926488C9108,
    64'h1F71C711C4438884,
    64'h8F0FC0F03C207842,
    64'hC7003FF003E007C1,
    64'hE300000FFFE0003F,
    64'hF1000000001FFFFF
  };

  logic [63:0] data_flip;
  logic [7:0]  check_flip;

  // Data bit columns
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_data
    logic [7:0] column;

    for (genvar row = 0; row < 8; row++) begin : g_row
      assign column[row] = ROW_MASK[64*row + bit_index];
    end

    assign data_flip[bit_index] = (syndrome == column);
  end

  // Check bit columns
  for (genvar row = 0; row < 8; row++) begin : g_check
    assign check_flip[row] = (syndrome == (8'd1 << row));
  end

  assign corrected    = data ^ data_flip;
  assign single_error = (|data_flip) | (|check_flip);
  assign double_error = (|syndrome) & ~single_error;

endmodule
