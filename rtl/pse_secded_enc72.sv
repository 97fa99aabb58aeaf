// ============================================================================
// pse_secded_enc72.sv : Hsiao (72,64) check-bit encoder
// ============================================================================

module pse_secded_enc72 (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Parity-check rows
  // Data bits 0 to 55 take the 56 weight-3 columns in ascending order and bits
  // 56 to 63 the weight-5 columns 8'h1F rotated left by 0 to 7, so every row
  // holds 26 data bits. The decoder keeps the same rows.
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

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & ROW_MASK[64*row +: 64]);
    end
  end

endmodule
