// ============================================================================
// fakeram_256x64.v : 256x64 single-port SRAM simulation model
// ============================================================================

// The testbench sets idle while no line, message, command or sweep is in
// progress, and every chip enable seen then is counted. The package stands
// in each model because any one of them may be compiled first. Icarus, used
// by the four-state and scan shift checks, rejects it, so only the testbench
// build compiles it.
`ifdef VERILATOR
`ifndef PSE_MACRO_WATCH
`define PSE_MACRO_WATCH
package pse_macro_watch;
  bit idle    = 1'b0;
  int enables = 0;
endpackage
`endif
`endif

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

`ifdef VERILATOR
  // enables while idle
  always @(posedge clk) begin
    if (ce_in === 1'b1 && pse_macro_watch::idle) begin
      pse_macro_watch::enables = pse_macro_watch::enables + 1;
    end
  end
`endif

endmodule
