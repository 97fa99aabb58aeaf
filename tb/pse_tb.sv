// ============================================================================
// pse_tb.sv : self-checking top-level testbench
// ============================================================================

module pse_tb;

  pse_tb_if  bus ();
  pse_tb_env env;
  real       period_ns = 1.0;
  logic      clk = 1'b0;
  logic      apb_pclk = 1'b0;

  // Outputs reach the interface at the falling edge of their clock, where they
  // are settled, because writes to an interface signal from the design's
  // combinational logic keep Verilator's scheduler from converging.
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

  // The APB master is a process of this module, because accesses driven
  // from the class through the virtual interface were not seen by the
  // register file in Verilator.
  logic         master_psel    = 1'b0;
  logic         master_penable = 1'b0;
  logic         master_pwrite  = 1'b0;
  logic [11:0]  master_paddr   = '0;
  logic [31:0]  master_pwdata  = '0;
  logic [3:0]   master_pstrb   = '0;

  pse dut (
    .clk             (clk),
    .rst_n           (bus.rst_n),
    .cache_valid     (bus.cache_valid),
    .cache_last      (bus.cache_last),
    .cache_leave     (bus.cache_leave),
    .cache_slot      (bus.cache_slot),
    .cache_data      (bus.cache_data),
    .cache_ready     (cache_ready),
    .cache_ack_valid (cache_ack_valid),
    .cache_ack_error (cache_ack_error),
    .cache_ack_slot  (cache_ack_slot),
    .peer_in_valid   (bus.peer_in_valid),
    .peer_in_header  (bus.peer_in_header),
    .peer_in_data    (bus.peer_in_data),
    .peer_in_credit  (peer_in_credit),
    .peer_out_valid  (peer_out_valid),
    .peer_out_header (peer_out_header),
    .peer_out_data   (peer_out_data),
    .peer_out_credit (bus.peer_out_credit),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (bus.apb_presetn),
    .apb_psel        (master_psel),
    .apb_penable     (master_penable),
    .apb_pwrite      (master_pwrite),
    .apb_paddr       (master_paddr),
    .apb_pwdata      (master_pwdata),
    .apb_pstrb       (master_pstrb),
    .apb_pprot       (bus.apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (bus.test_mode),
    .scan_en         (bus.scan_en),
    .scan_in         (bus.scan_in),
    .scan_out        (scan_out)
  );

  always @(negedge clk)
    bus.cache_ready = cache_ready;

  always @(negedge clk)
    bus.cache_ack_valid = cache_ack_valid;

  always @(negedge clk)
    bus.cache_ack_error = cache_ack_error;

  always @(negedge clk)
    bus.cache_ack_slot = cache_ack_slot;

  always @(negedge clk)
    bus.peer_in_credit = peer_in_credit;

  always @(negedge clk)
    bus.peer_out_valid = peer_out_valid;

  always @(negedge clk)
    bus.peer_out_header = peer_out_header;

  always @(negedge clk)
    bus.peer_out_data = peer_out_data;

  always @(negedge apb_pclk)
    bus.apb_prdata = apb_prdata;

  always @(negedge apb_pclk)
    bus.apb_pready = apb_pready;

  always @(negedge apb_pclk)
    bus.apb_pslverr = apb_pslverr;

  always @(negedge clk)
    bus.scan_out = scan_out;

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Inputs change apb_skew_ns after the rising edge of apb_pclk, or with the
  // edge itself when the skew is zero.
  task automatic apb_set(logic psel, logic penable, logic pwrite, logic [11:0] paddr, logic [31:0] pwdata,
                         logic [3:0] pstrb, bit delayed);
    if (delayed && bus.apb_skew_ns > 0.0)
      #(bus.apb_skew_ns);
    if (bus.apb_skew_ns > 0.0 || !delayed) begin
      master_psel    = psel;
      master_penable = penable;
      master_pwrite  = pwrite;
      master_paddr   = paddr;
      master_pwdata  = pwdata;
      master_pstrb   = pstrb;
    end else begin
      master_psel    <= psel;
      master_penable <= penable;
      master_pwrite  <= pwrite;
      master_paddr   <= paddr;
      master_pwdata  <= pwdata;
      master_pstrb   <= pstrb;
    end
  endtask

  always @(bus.apb_request) begin : apb_master
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [3:0]  strb;
    int          waits;
    write = bus.apb_req_write;
    addr  = bus.apb_req_addr;
    wdata = bus.apb_req_wdata;
    strb  = write ? bus.apb_req_strb : 4'h0;
    bus.apb_rsp_timeout = 1'b0;
    if (!bus.apb_req_now)
      @(posedge apb_pclk);
    apb_set(1'b1, 1'b0, write, addr, wdata, strb, !bus.apb_req_now);
    @(posedge apb_pclk);
    apb_set(1'b1, 1'b1, write, addr, wdata, strb, 1'b1);
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (!bus.apb_presetn && !bus.apb_req_now) begin
        bus.apb_rsp_rdata = '0;
        bus.apb_rsp_error = 1'b1;
        break;
      end
      if (apb_pready) begin
        bus.apb_rsp_rdata = apb_prdata;
        bus.apb_rsp_error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 200) begin
        bus.apb_rsp_rdata   = '0;
        bus.apb_rsp_error   = 1'b1;
        bus.apb_rsp_timeout = 1'b1;
        break;
      end
    end
    bus.apb_rsp_waits = waits;
    apb_set(1'b0, 1'b0, write, addr, wdata, 4'h0, 1'b1);
    bus.apb_done = ~bus.apb_done;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(clk)
    bus.clk = clk;

  always @(apb_pclk)
    bus.apb_pclk = apb_pclk;

  // APB clock of 10 ns, started off the main clock's edges
  initial begin
    #3.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    env = new(bus, period_ns);
    env.run();
  end

endmodule
