// ============================================================================
// fakeram_256x64.v : 256x64 single-port SRAM simulation model
// ============================================================================

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] storage [0:255];

  // A write replaces the word, and the old word appears on rd_out
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        storage[addr_in] <= wd_in;
      end
      rd_out <= storage[addr_in];
    end
  end

endmodule
