// ============================================================================
// four_state_tb.sv : control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module pse_four_state_tb;

  localparam int RESET_APB_CYCLES = 8;
  localparam int SETTLE_CYCLES    = 3000;
  localparam int CHECK_CYCLES     = 40;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk      = 1'b0;
  logic apb_pclk = 1'b0;

  always #0.5 clk      = ~clk;
  always #5.0 apb_pclk = ~apb_pclk;

  // ==========================================================================
  // Inputs held at known values
  // ==========================================================================

  logic         rst_n           = 1'b0;
  logic         apb_presetn     = 1'b0;
  logic         cache_valid     = 1'b0;
  logic         cache_last      = 1'b0;
  logic         cache_leave     = 1'b0;
  logic [10:0]  cache_slot      = '0;
  logic [255:0] cache_data      = '0;
  logic         peer_in_valid   = 1'b0;
  logic [23:0]  peer_in_header  = '0;
  logic [255:0] peer_in_data    = '0;
  logic         peer_out_credit = 1'b0;
  logic         apb_psel        = 1'b0;
  logic         apb_penable     = 1'b0;
  logic         apb_pwrite      = 1'b0;
  logic [11:0]  apb_paddr       = '0;
  logic [31:0]  apb_pwdata      = '0;
  logic [3:0]   apb_pstrb       = '0;
  logic [2:0]   apb_pprot       = '0;
  logic         test_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic [31:0]  scan_in         = '0;

  logic         cache_ready;
  logic         cache_ack_valid;
  logic         cache_ack_error;
  logic [10:0]  cache_ack_slot;
  logic         peer_in_credit;
  logic         peer_out_valid;
  logic [23:0]  peer_out_header;
  logic [255:0] peer_out_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [31:0]  scan_out;

  pse dut (.*);

  // ==========================================================================
  // Reset, settle, check
  // ==========================================================================

  int failures = 0;

  task automatic check_known(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (failures == 0) begin
        $display("FOUR_STATE FAIL %s", name);
      end
      failures++;
    end
  endtask

  initial begin
    repeat (RESET_APB_CYCLES) @(posedge apb_pclk);
    rst_n       = 1'b1;
    apb_presetn = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);

    // Sample on the falling edge, away from the register updates
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_known("cache_ready",     cache_ready);
      check_known("cache_ack_valid", cache_ack_valid);
      check_known("cache_ack_error", cache_ack_error);
      check_known("peer_in_credit",  peer_in_credit);
      check_known("peer_out_valid",  peer_out_valid);
      check_known("apb_pready",      apb_pready);
      check_known("apb_pslverr",     apb_pslverr);
    end

    if (failures == 0) begin
      $display("FOUR_STATE PASS");
      $finish;
    end
    $fatal(1, "%0d unknown control output samples", failures);
  end

endmodule
