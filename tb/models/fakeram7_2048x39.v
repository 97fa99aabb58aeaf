// ============================================================================
// fakeram7_2048x39.v : 2048x39 single-port SRAM simulation model
// ============================================================================

module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [38:0] rd_out;
  input      [10:0] addr_in;
  input             we_in;
  input      [38:0] wd_in;
  input             clk;
  input             ce_in;

  reg [38:0] storage [0:2047];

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
