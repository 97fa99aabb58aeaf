// ============================================================================
// pse_tb_if.sv : testbench signals of the engine's ports
// ============================================================================

interface pse_tb_if;

  logic         clk             = 1'b0;
  logic         rst_n           = 1'b0;
  logic         cache_valid     = 1'b0;
  logic         cache_last      = 1'b0;
  logic         cache_leave     = 1'b0;
  logic [10:0]  cache_slot      = '0;
  logic [255:0] cache_data      = '0;
  logic         cache_ready;
  logic         cache_ack_valid;
  logic         cache_ack_error;
  logic [10:0]  cache_ack_slot;
  logic         peer_in_valid   = 1'b0;
  logic [23:0]  peer_in_header  = '0;
  logic [255:0] peer_in_data    = '0;
  logic         peer_in_credit;
  logic         peer_out_valid;
  logic [23:0]  peer_out_header;
  logic [255:0] peer_out_data;
  logic         peer_out_credit = 1'b0;
  logic         apb_pclk        = 1'b0;
  logic         apb_presetn     = 1'b0;
  logic         apb_psel        = 1'b0;
  logic         apb_penable     = 1'b0;
  logic         apb_pwrite      = 1'b0;
  logic [11:0]  apb_paddr       = '0;
  logic [31:0]  apb_pwdata      = '0;
  logic [3:0]   apb_pstrb       = '0;
  logic [2:0]   apb_pprot       = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic [31:0]  scan_in         = '0;
  logic [31:0]  scan_out;

  // requests to the APB master of the testbench
  logic         apb_request     = 1'b0;
  logic         apb_done        = 1'b0;
  logic         apb_req_write   = 1'b0;
  logic         apb_req_now     = 1'b0;
  logic [11:0]  apb_req_addr    = '0;
  logic [31:0]  apb_req_wdata   = '0;
  logic [3:0]   apb_req_strb    = '0;
  logic [31:0]  apb_rsp_rdata   = '0;
  logic         apb_rsp_error   = 1'b0;
  logic         apb_rsp_timeout = 1'b0;
  int           apb_rsp_waits   = 0;
  real          apb_skew_ns     = 1.0;

endinterface
