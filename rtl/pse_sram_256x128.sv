// ============================================================================
// pse_sram_256x128.sv : 256x128 single-port SRAM wrapper
// ============================================================================

module pse_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         inject_single,
  input  logic         inject_double,
  output logic         injected
);

  logic [127:0] flip;
  logic         write;

  // Error injection on the next write
  assign write    = ce & we;
  assign injected = write & (inject_single | inject_double);
  assign flip     = {{126{1'b0}}, write & inject_double, injected};

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata ^ flip),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
