// ============================================================================
// pse_regs.sv : APB4 register file and main-domain status
// ============================================================================

module pse_regs (
  // APB4
  input  logic         apb_pclk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // main domain
  input  logic         clk,
  input  logic         rst_n,
  input  logic         main_ready,

  // configuration copy
  output logic [2:0]   cfg_node_id,
  output logic [7:0]   cfg_node_hot,
  output logic         cfg_enable,
  output logic [7:0]   cfg_holders,
  output logic [15:0]  cfg_age_tick,
  output logic [12:0]  inject_single,
  output logic [12:0]  inject_double,
  input  logic [12:0]  injected,

  // commands
  output logic         fail_valid,
  output logic [2:0]   fail_holder,
  output logic         restore_valid,
  output logic [2:0]   restore_holder,
  output logic         clear_lost_valid,
  output logic [10:0]  clear_lost_slot,
  output logic         purge_start,
  output logic [2:0]   purge_node,
  output logic         rreq_valid,
  input  logic         rreq_ready,
  input  logic         rreq_sent,
  output logic [2:0]   rreq_holder,
  output logic [8:0]   rreq_stripe,
  input  logic         sweep_busy,
  input  logic         purge_busy,
  input  logic [7:0]   failed_mask,

  // rebuild responses
  input  logic         rbld_rsp_valid,
  input  logic [1:0]   rbld_rsp_kind,
  input  logic [2:0]   rbld_rsp_holder,
  input  logic [8:0]   rbld_rsp_stripe,
  input  logic [255:0] rbld_rsp_data,

  // event pulses for counters and interrupts
  input  logic [3:0]   ev_protocol,
  input  logic [3:0]   ev_ecc_corrected,
  input  logic [3:0]   ev_ecc_uncorrectable,
  input  logic [10:0]  map_error_slot,
  input  logic         ev_error_ack_sent,
  input  logic         ev_error_completion,
  input  logic         ev_timeout,
  input  logic [1:0]   ev_lost
);

  // ==========================================================================
  // Register map (word addresses)
  // ==========================================================================

  localparam logic [9:0]  WORD_ID          = 10'h000;
  localparam logic [9:0]  WORD_CTRL        = 10'h001;
  localparam logic [9:0]  WORD_HOLDERS     = 10'h002;
  localparam logic [9:0]  WORD_AGE_TICK    = 10'h003;
  localparam logic [9:0]  WORD_IRQ_STATUS  = 10'h004;
  localparam logic [9:0]  WORD_IRQ_ENABLE  = 10'h005;
  localparam logic [9:0]  WORD_CMD         = 10'h006;
  localparam logic [9:0]  WORD_CMD_STATUS  = 10'h007;
  localparam logic [9:0]  WORD_INJECT      = 10'h008;
  localparam logic [9:0]  WORD_COUNTERS    = 10'h040;
  localparam logic [9:0]  WORD_MAP_ERROR   = 10'h048;
  localparam logic [9:0]  WORD_RBLD_FIRST  = 10'h080;
  localparam logic [9:0]  WORD_RBLD_LAST   = 10'h093;

  localparam logic [31:0] ID_VALUE         = 32'h5053_4501;

  localparam logic [3:0]  OP_FAIL_HOLDER   = 4'd1;
  localparam logic [3:0]  OP_RESTORE       = 4'd2;
  localparam logic [3:0]  OP_CLEAR_LOST    = 4'd3;
  localparam logic [3:0]  OP_PURGE         = 4'd4;
  localparam logic [3:0]  OP_RBLD_REQ      = 4'd5;

  // interrupt and event bits
  localparam int          EV_PROTOCOL      = 0;
  localparam int          EV_CORRECTED     = 1;
  localparam int          EV_UNCORRECTABLE = 2;
  localparam int          EV_TIMEOUT       = 3;
  localparam int          EV_LOST          = 4;
  localparam int          EV_COMMAND_DONE  = 5;
  localparam int          EV_REBUILD_DONE  = 6;

  // ==========================================================================
  // Crossing nets
  // ==========================================================================

  localparam int CONFIG_WIDTH  = 40;
  localparam int REQUEST_WIDTH = 33;
  localparam int RESPONSE_WIDTH = 33;
  localparam int POLL_WIDTH    = 10;

  logic                      main_ready_sync;

  logic                      config_start;
  logic                      config_busy;
  logic                      config_valid;
  logic [CONFIG_WIDTH-1:0]   config_source;
  logic [CONFIG_WIDTH-1:0]   config_word;

  logic                      request_start;
  logic                      request_busy;
  logic                      request_done;
  logic [REQUEST_WIDTH-1:0]  request_source;
  logic [RESPONSE_WIDTH-1:0] request_response;
  logic                      request_valid;
  logic [REQUEST_WIDTH-1:0]  request_word;
  logic [RESPONSE_WIDTH-1:0] request_answer;

  logic                      poll_start;
  logic                      poll_busy;
  logic                      poll_done;
  logic [POLL_WIDTH-1:0]     poll_response;
  logic                      poll_valid;
  logic [POLL_WIDTH-1:0]     poll_answer;

  // ==========================================================================
  // APB domain: decode
  // ==========================================================================

  logic [9:0]  word;
  logic        access;
  logic        is_local;
  logic        is_counter;
  logic        is_map_error;
  logic        is_rebuild;
  logic        is_command;
  logic [3:0]  opcode;
  logic        opcode_valid;
  logic        needs_transfer;
  logic        transfer_active;
  logic [31:0] local_data;
  logic [15:0] strobe_mask;

  assign word           = apb_paddr[11:2];
  assign access         = apb_psel & apb_penable;
  assign is_local       = word <= WORD_INJECT;
  assign is_counter     = word[9:3] == WORD_COUNTERS[9:3];
  assign is_map_error   = word == WORD_MAP_ERROR;
  assign is_rebuild     = (word >= WORD_RBLD_FIRST) & (word <= WORD_RBLD_LAST);
  assign is_command     = apb_pwrite & (word == WORD_CMD);
  assign opcode         = apb_pwdata[31:28];
  assign opcode_valid   = (opcode >= OP_FAIL_HOLDER) & (opcode <= OP_RBLD_REQ);
  assign needs_transfer = (!apb_pwrite & (is_counter | is_map_error | is_rebuild)) | (is_command & opcode_valid);
  assign strobe_mask    = {{8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};

  // ==========================================================================
  // APB domain: transfer control
  // ==========================================================================

  // A main-domain access holds PREADY low until its response returns, and
  // ends with PSLVERR as soon as the synchronized main_ready is low.
  always_comb begin
    apb_pready  = 1'b1;
    apb_pslverr = 1'b0;
    apb_prdata  = local_data;
    if (access & needs_transfer) begin
      apb_prdata = request_response[31:0];
      if (transfer_active & request_done) begin
        apb_pslverr = request_response[32];
      end else if (!main_ready_sync) begin
        apb_pslverr = 1'b1;
      end else begin
        apb_pready = 1'b0;
      end
    end else if (access) begin
      apb_pslverr = !(is_local | is_counter | is_map_error | is_rebuild) | (is_command & !opcode_valid);
    end

    // an access in the release cycles of the reset waits for its end
    if (!apb_rst_n) begin
      apb_pready  = 1'b0;
      apb_pslverr = 1'b0;
    end
  end

  assign request_start  = access & needs_transfer & main_ready_sync & !transfer_active & !request_busy;
  assign request_source = {is_command, is_command ? apb_pwdata : {20'd0, apb_paddr}};

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      transfer_active <= 1'b0;
    end else if (access & apb_pready) begin
      transfer_active <= 1'b0;
    end else if (request_start) begin
      transfer_active <= 1'b1;
    end
  end

  // ==========================================================================
  // APB domain: registers
  // ==========================================================================

  logic        write_local;
  logic [2:0]  ctrl_node_id;
  logic        ctrl_enable;
  logic [7:0]  holders;
  logic [15:0] age_tick;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [3:0]  inject_select;
  logic        inject_single_bit;
  logic        inject_double_bit;
  logic        config_dirty;
  logic [4:0]  config_written;
  logic        inject_new;
  logic        main_ready_last;
  logic        main_ready_fall;
  logic        config_write;

  assign write_local     = access & apb_pwrite & is_local;
  assign main_ready_fall = main_ready_last & !main_ready_sync;
  assign config_write    = write_local & ((word == WORD_CTRL) | (word == WORD_HOLDERS) |
                                          (word == WORD_AGE_TICK) | (word == WORD_INJECT));

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      ctrl_node_id      <= 3'd0;
      ctrl_enable       <= 1'b0;
      holders           <= 8'd0;
      age_tick          <= 16'h0100;
      irq_enable        <= 7'd0;
      inject_select     <= 4'd0;
      inject_single_bit <= 1'b0;
      inject_double_bit <= 1'b0;
    end else if (write_local) begin
      case (word)
        WORD_CTRL: begin
          if (apb_pstrb[0]) ctrl_node_id <= apb_pwdata[2:0];
          if (apb_pstrb[1]) ctrl_enable  <= apb_pwdata[8];
        end
        WORD_HOLDERS: begin
          if (apb_pstrb[0]) holders <= apb_pwdata[7:0];
        end
        WORD_AGE_TICK: begin
          age_tick <= (age_tick & ~strobe_mask) | (apb_pwdata[15:0] & strobe_mask);
        end
        WORD_IRQ_ENABLE: begin
          if (apb_pstrb[0]) irq_enable <= apb_pwdata[6:0];
        end
        WORD_INJECT: begin
          if (apb_pstrb[0]) begin
            inject_select     <= apb_pwdata[3:0];
            inject_single_bit <= apb_pwdata[4];
            inject_double_bit <= apb_pwdata[5];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // interrupt status, set by polled events, cleared by writing ones
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      irq_status <= 7'd0;
    end else begin
      irq_status <= (irq_status & ~((write_local & (word == WORD_IRQ_STATUS) & apb_pstrb[0]) ? apb_pwdata[6:0] : 7'd0))
                  | (poll_done ? poll_response[9:3] : 7'd0);
    end
  end

  // Byte lanes of CTRL, HOLDERS and AGE_TICK written since the APB reset.
  // A copy updates only these in the main domain, so the first write after
  // an APB reset does not carry the reset values of the other registers.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      config_written <= 5'd0;
    end else if (write_local) begin
      case (word)
        WORD_CTRL:     config_written[1:0] <= config_written[1:0] | apb_pstrb[1:0];
        WORD_HOLDERS:  config_written[2]   <= config_written[2] | apb_pstrb[0];
        WORD_AGE_TICK: config_written[4:3] <= config_written[4:3] | apb_pstrb[1:0];
        default: begin
        end
      endcase
    end
  end

  // A main reset discards the copy and any write not yet sent. Writes made
  // while main_ready is low are sent once it rises.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      main_ready_last <= 1'b0;
      config_dirty    <= 1'b0;
      inject_new      <= 1'b0;
    end else begin
      main_ready_last <= main_ready_sync;
      if (config_write) begin
        config_dirty <= 1'b1;
      end else if (config_start | main_ready_fall) begin
        config_dirty <= 1'b0;
      end
      if (write_local & (word == WORD_INJECT) & apb_pstrb[0]) begin
        inject_new <= 1'b1;
      end else if (config_start | main_ready_fall) begin
        inject_new <= 1'b0;
      end
    end
  end

  assign config_start  = config_dirty & main_ready_sync & !config_busy;
  assign config_source = {config_written, inject_new, inject_double_bit, inject_single_bit,
                          inject_select, age_tick, holders, ctrl_enable, ctrl_node_id};

  // ==========================================================================
  // APB domain: status poll
  // ==========================================================================

  // Status is polled continuously. After an accepted command the busy bits
  // read 1 until a poll that started after the acceptance has returned.
  logic       status_stale;
  logic       poll_fresh;
  logic       last_rebuild;
  logic       command_accepted;
  logic       polled_busy;
  logic       polled_rebuild_busy;
  logic       polled_rebuild_error;

  assign poll_start       = main_ready_sync & !poll_busy;
  assign command_accepted = transfer_active & request_done & request_source[32] & !request_response[32];

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      status_stale         <= 1'b0;
      poll_fresh           <= 1'b0;
      last_rebuild         <= 1'b0;
      polled_busy          <= 1'b0;
      polled_rebuild_busy  <= 1'b0;
      polled_rebuild_error <= 1'b0;
    end else begin
      if (poll_start) begin
        poll_fresh <= 1'b1;
      end else if (command_accepted) begin
        poll_fresh <= 1'b0;
      end

      if (command_accepted) begin
        status_stale <= 1'b1;
        last_rebuild <= opcode == OP_RBLD_REQ;
      end else if (poll_done & poll_fresh) begin
        status_stale <= 1'b0;
      end

      if (poll_done) begin
        polled_busy          <= poll_response[2];
        polled_rebuild_busy  <= poll_response[1];
        polled_rebuild_error <= poll_response[0];
      end
    end
  end

  // ==========================================================================
  // APB domain: read data
  // ==========================================================================

  always_comb begin
    local_data = 32'd0;
    case (word)
      WORD_ID:         local_data = ID_VALUE;
      WORD_CTRL:       local_data = {23'd0, ctrl_enable, 5'd0, ctrl_node_id};
      WORD_HOLDERS:    local_data = {24'd0, holders};
      WORD_AGE_TICK:   local_data = {16'd0, age_tick};
      WORD_IRQ_STATUS: local_data = {25'd0, irq_status};
      WORD_IRQ_ENABLE: local_data = {25'd0, irq_enable};
      WORD_CMD_STATUS: local_data = {28'd0,
                                     polled_rebuild_error,
                                     polled_rebuild_busy | (status_stale & last_rebuild),
                                     main_ready_sync,
                                     polled_busy | status_stale};
      WORD_INJECT:     local_data = {26'd0, inject_double_bit, inject_single_bit, inject_select};
      default:         local_data = 32'd0;
    endcase
  end

  // ==========================================================================
  // Crossings
  // ==========================================================================

  // Crossing: main_ready, two-stage synchronizer
  pse_sync #(
    .WIDTH (1)
  ) u_main_ready_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (main_ready),
    .q     (main_ready_sync)
  );

  // Crossing: configuration copy, held data qualified by a handshake
  pse_cdc_handshake #(
    .REQ_WIDTH (CONFIG_WIDTH),
    .RSP_WIDTH (1)
  ) u_config_xfer (
    .src_clk      (apb_pclk),
    .src_rst_n    (apb_rst_n),
    .src_start    (config_start),
    .src_abort    (!main_ready_sync),
    .src_data     (config_source),
    .src_busy     (config_busy),
    .src_done     (),
    .src_response (),
    .dst_clk      (clk),
    .dst_rst_n    (rst_n),
    .dst_ready    (main_ready),
    .dst_valid    (config_valid),
    .dst_data     (config_word),
    .dst_response (1'b0)
  );

  // Crossing: commands and main-domain reads, held data qualified by a handshake
  pse_cdc_handshake #(
    .REQ_WIDTH (REQUEST_WIDTH),
    .RSP_WIDTH (RESPONSE_WIDTH)
  ) u_request_xfer (
    .src_clk      (apb_pclk),
    .src_rst_n    (apb_rst_n),
    .src_start    (request_start),
    .src_abort    (!main_ready_sync),
    .src_data     (request_source),
    .src_busy     (request_busy),
    .src_done     (request_done),
    .src_response (request_response),
    .dst_clk      (clk),
    .dst_rst_n    (rst_n),
    .dst_ready    (main_ready),
    .dst_valid    (request_valid),
    .dst_data     (request_word),
    .dst_response (request_answer)
  );

  // Crossing: status poll, held data qualified by a handshake
  pse_cdc_handshake #(
    .REQ_WIDTH (1),
    .RSP_WIDTH (POLL_WIDTH)
  ) u_poll_xfer (
    .src_clk      (apb_pclk),
    .src_rst_n    (apb_rst_n),
    .src_start    (poll_start),
    .src_abort    (!main_ready_sync),
    .src_data     (1'b0),
    .src_busy     (poll_busy),
    .src_done     (poll_done),
    .src_response (poll_response),
    .dst_clk      (clk),
    .dst_rst_n    (rst_n),
    .dst_ready    (main_ready),
    .dst_valid    (poll_valid),
    .dst_data     (),
    .dst_response (poll_answer)
  );

  // ==========================================================================
  // Main domain: configuration copy
  // ==========================================================================

  logic [4:0]  config_update;
  logic        config_inject_new;
  logic        config_inject_double;
  logic        config_inject_single;
  logic [3:0]  config_inject_select;
  logic [12:0] inject_target;

  assign config_update        = {5{config_valid}} & config_word[39:35];
  assign config_inject_new    = config_word[34];
  assign config_inject_double = config_word[33];
  assign config_inject_single = config_word[32];
  assign config_inject_select = config_word[31:28];
  assign inject_target        = (config_valid & config_inject_new) ? 13'd1 << config_inject_select : 13'd0;

  // The own node is held one-hot, and it is zero (no own node) from a main
  // reset until a copy carries CTRL.node_id.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_node_id  <= 3'd0;
      cfg_node_hot <= 8'd0;
      cfg_enable   <= 1'b0;
      cfg_holders  <= 8'd0;
      cfg_age_tick <= 16'h0100;
    end else begin
      if (config_update[0]) begin
        cfg_node_id  <= config_word[2:0];
        cfg_node_hot <= 8'd1 << config_word[2:0];
      end
      if (config_update[1]) begin
        cfg_enable <= config_word[3];
      end
      if (config_update[2]) begin
        cfg_holders <= config_word[11:4];
      end
      if (config_update[3]) begin
        cfg_age_tick[7:0] <= config_word[19:12];
      end
      if (config_update[4]) begin
        cfg_age_tick[15:8] <= config_word[27:20];
      end
    end
  end

  // injection requests, held until the wrapper reports the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_single <= 13'd0;
      inject_double <= 13'd0;
    end else begin
      inject_single <= (inject_single & ~injected & ~inject_target) | (config_inject_single ? inject_target : 13'd0);
      inject_double <= (inject_double & ~injected & ~inject_target) | (config_inject_double ? inject_target : 13'd0);
    end
  end

  // ==========================================================================
  // Main domain: commands
  // ==========================================================================

  logic        request_is_command;
  logic [9:0]  request_address;
  logic [3:0]  request_opcode;
  logic [27:0] request_argument;
  logic        command_accept;
  logic        fail_running;
  logic        purge_running;
  logic        rebuild_busy;
  logic        rebuild_error;
  logic        rebuild_cancel;
  logic        rreq_pending;
  logic        command_done;

  assign request_is_command = request_word[32];
  assign request_address    = request_word[11:2];
  assign request_opcode     = request_word[31:28];
  assign request_argument   = request_word[27:0];

  // A command is refused while another is running, whatever its opcode.
  logic command_busy;

  assign command_busy = fail_running | purge_running | rreq_pending;

  always_comb begin
    command_accept = 1'b0;
    case (request_opcode)
      OP_FAIL_HOLDER: command_accept = !sweep_busy;
      OP_RESTORE:     command_accept = 1'b1;
      OP_CLEAR_LOST:  command_accept = !sweep_busy;
      OP_PURGE:       command_accept = !purge_busy;
      OP_RBLD_REQ:    command_accept = !rebuild_busy;
      default:        command_accept = 1'b0;
    endcase
    command_accept = command_accept & !command_busy & main_ready;
  end

  logic start_fail;
  logic start_restore;
  logic start_clear_lost;
  logic start_purge;
  logic start_rebuild;

  assign start_fail       = request_valid & request_is_command & command_accept & (request_opcode == OP_FAIL_HOLDER);
  assign start_restore    = request_valid & request_is_command & command_accept & (request_opcode == OP_RESTORE);
  assign start_clear_lost = request_valid & request_is_command & command_accept & (request_opcode == OP_CLEAR_LOST);
  assign start_purge      = request_valid & request_is_command & command_accept & (request_opcode == OP_PURGE);
  assign start_rebuild    = request_valid & request_is_command & command_accept & (request_opcode == OP_RBLD_REQ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_valid       <= 1'b0;
      restore_valid    <= 1'b0;
      clear_lost_valid <= 1'b0;
      purge_start      <= 1'b0;
    end else begin
      fail_valid       <= start_fail;
      restore_valid    <= start_restore;
      clear_lost_valid <= start_clear_lost;
      purge_start      <= start_purge;
    end
  end

  always_ff @(posedge clk) begin
    if (start_fail) begin
      fail_holder <= request_argument[2:0];
    end
    if (start_restore) begin
      restore_holder <= request_argument[2:0];
    end
    if (start_clear_lost) begin
      clear_lost_slot <= request_argument[10:0];
    end
    if (start_purge) begin
      purge_node <= request_argument[2:0];
    end
  end

  // The request ends when its header leaves on peer_out, not when the
  // transmit queue takes it, because the queue waits for a hub credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_pending <= 1'b0;
    end else if (start_rebuild) begin
      rreq_pending <= 1'b1;
    end else if (rreq_sent) begin
      rreq_pending <= 1'b0;
    end
  end

  // A command that starts a sweep is running until the sweep's busy is low.
  // The busy of the unit rises a few cycles after the command pulse, so a
  // short grace count covers that gap.
  logic [1:0] fail_grace;
  logic [1:0] purge_grace;
  logic       fail_running_next;
  logic       purge_running_next;

  assign fail_running_next  = start_fail | (fail_running & (sweep_busy | (fail_grace != 2'd0)));
  assign purge_running_next = start_purge | (purge_running & (purge_busy | (purge_grace != 2'd0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_running  <= 1'b0;
      purge_running <= 1'b0;
      fail_grace    <= 2'd0;
      purge_grace   <= 2'd0;
      command_done  <= 1'b0;
    end else begin
      fail_running  <= fail_running_next;
      purge_running <= purge_running_next;
      fail_grace    <= start_fail ? 2'd3 : fail_grace - {1'b0, fail_grace != 2'd0};
      purge_grace   <= start_purge ? 2'd3 : purge_grace - {1'b0, purge_grace != 2'd0};
      command_done  <= start_restore | start_clear_lost | (rreq_pending & rreq_sent)
                     | (fail_running & !fail_running_next)
                     | (purge_running & !purge_running_next);
    end
  end

  // ==========================================================================
  // Main domain: rebuild buffer
  // ==========================================================================

  logic [2:0]   rebuild_wait;
  logic         rebuild_match;
  logic [2:0]   rebuild_take;
  logic         rebuild_protocol_error;
  logic         rebuild_done;
  logic [511:0] rebuild_parity;
  logic [114:0] rebuild_member;

  // A response is registered before it is matched, because the fields come
  // from the peer dispatch late in the cycle. Its kind is registered one-hot
  // and its holder and stripe are compared on the way in, so that the
  // capture enables of the buffer are ANDs of flops. The request registers
  // change only with rreq_valid rising, which blocks the match in the next
  // cycle anyway.
  logic         response_valid;
  logic [2:0]   response_kind_hot;
  logic         response_for_request;
  logic [255:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rbld_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_kind_hot    <= 3'(4'd1 << rbld_rsp_kind);
    response_for_request <= (rbld_rsp_holder == rreq_holder) & (rbld_rsp_stripe == rreq_stripe);
    response_data        <= rbld_rsp_data;
  end

  // The expected kind is held one-hot and is zero while no rebuild is busy.
  // An unrequested message is counted once, at its first beat, so the second
  // beat of RBLD_DATA never counts.
  assign rebuild_busy   = rebuild_wait != 3'd0;
  assign rebuild_take   = {3{response_valid & response_for_request & !rreq_valid}} & response_kind_hot & rebuild_wait;
  assign rebuild_match  = rebuild_take != 3'd0;
  assign rebuild_protocol_error = response_valid & !rebuild_match & !response_kind_hot[1];
  assign rebuild_cancel = start_fail & rebuild_busy & (request_argument[2:0] == rreq_holder);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_valid    <= 1'b0;
      rebuild_wait  <= 3'd0;
      rebuild_error <= 1'b0;
      rebuild_done  <= 1'b0;
    end else begin
      rebuild_done <= rebuild_take[2] | rebuild_cancel;
      if (start_rebuild) begin
        rreq_valid <= 1'b1;
      end else if (rreq_ready) begin
        rreq_valid <= 1'b0;
      end
      if (start_rebuild) begin
        rebuild_wait  <= 3'b001;
        rebuild_error <= 1'b0;
      end else if (rebuild_cancel) begin
        rebuild_wait  <= 3'd0;
        rebuild_error <= 1'b1;
      end else if (rebuild_match) begin
        rebuild_wait <= {rebuild_wait[1:0], 1'b0};
        if (rebuild_take[2]) begin
          rebuild_error <= response_data[112] | response_data[113];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_rebuild) begin
      rreq_holder <= request_argument[2:0];
      rreq_stripe <= request_argument[12:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rebuild_take[0]) begin
      rebuild_parity[255:0] <= response_data;
    end
    if (rebuild_take[1]) begin
      rebuild_parity[511:256] <= response_data;
    end
    if (rebuild_take[2]) begin
      rebuild_member <= response_data[114:0];
    end
  end

  // ==========================================================================
  // Main domain: counters
  // ==========================================================================

  // Event counts are registered first, then added, to keep the 32-bit adders
  // apart from the event sources across the block.
  logic [2:0] count_protocol;
  logic [2:0] count_corrected;
  logic [2:0] count_uncorrectable;
  logic       count_error_ack;
  logic       count_error_completion;
  logic       count_timeout;
  logic [1:0] count_lost;

  logic [31:0] counter_protocol;
  logic [31:0] counter_corrected;
  logic [31:0] counter_uncorrectable;
  logic [31:0] counter_error_ack;
  logic [31:0] counter_error_completion;
  logic [31:0] counter_timeout;
  logic [31:0] counter_lost;

  function automatic logic [2:0] ones(input logic [4:0] bits);
    ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]} + {2'd0, bits[4]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_protocol         <= 3'd0;
      count_corrected        <= 3'd0;
      count_uncorrectable    <= 3'd0;
      count_error_ack        <= 1'b0;
      count_error_completion <= 1'b0;
      count_timeout          <= 1'b0;
      count_lost             <= 2'd0;
    end else begin
      count_protocol         <= ones({rebuild_protocol_error, ev_protocol});
      count_corrected        <= ones({1'b0, ev_ecc_corrected});
      count_uncorrectable    <= ones({1'b0, ev_ecc_uncorrectable});
      count_error_ack        <= ev_error_ack_sent;
      count_error_completion <= ev_error_completion;
      count_timeout          <= ev_timeout;
      count_lost             <= {1'b0, ev_lost[0]} + {1'b0, ev_lost[1]};
    end
  end

  // Each counter is split after bit 7. The upper part and its successor are
  // both held in registers, so a carry out of the low byte only selects
  // between them and no 32-bit carry chain is left in one cycle.
  logic [2:0]  increment [7];
  logic [31:0] counter   [7];

  assign increment[0] = count_protocol;
  assign increment[1] = count_corrected;
  assign increment[2] = count_uncorrectable;
  assign increment[3] = {2'd0, count_error_ack};
  assign increment[4] = {2'd0, count_error_completion};
  assign increment[5] = {2'd0, count_timeout};
  assign increment[6] = {1'b0, count_lost};

  for (genvar n = 0; n < 7; n++) begin : g_counter
    logic [7:0]  low;
    logic [23:0] high;
    logic [23:0] high_next;
    logic        high_full;
    logic [8:0]  low_sum;

    assign low_sum = {1'b0, low} + {6'd0, increment[n]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low       <= 8'd0;
        high      <= 24'd0;
        high_next <= 24'd1;
        high_full <= 1'b0;
      end else if (low_sum[8] & high_full) begin
        low <= 8'hFF;
      end else if (low_sum[8]) begin
        low       <= low_sum[7:0];
        high      <= high_next;
        high_next <= high_next + 24'd1;
        high_full <= high_next == 24'hFF_FFFF;
      end else begin
        low <= low_sum[7:0];
      end
    end

    assign counter[n] = {high, low};
  end

  assign counter_protocol         = counter[0];
  assign counter_corrected        = counter[1];
  assign counter_uncorrectable    = counter[2];
  assign counter_error_ack        = counter[3];
  assign counter_error_completion = counter[4];
  assign counter_timeout          = counter[5];
  assign counter_lost             = counter[6];

  // ==========================================================================
  // Main domain: uncorrectable map entry
  // ==========================================================================

  // The first slot is held until a read of MAP_ERROR takes it. An event in
  // the cycle of that read is held as the next report.
  logic        map_error_event;
  logic        map_error_read;
  logic        map_error_valid;
  logic [10:0] map_error_held;

  // event sources: bank 0, bank 1, map, membership
  assign map_error_event = ev_ecc_uncorrectable[2];
  assign map_error_read  = request_valid & !request_is_command & (request_address == WORD_MAP_ERROR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_error_valid <= 1'b0;
    end else begin
      map_error_valid <= (map_error_valid & !map_error_read) | map_error_event;
    end
  end

  always_ff @(posedge clk) begin
    if (map_error_event & (!map_error_valid | map_error_read)) begin
      map_error_held <= map_error_slot;
    end
  end

  // ==========================================================================
  // Main domain: events for the status poll
  // ==========================================================================

  logic [6:0] events_now;
  logic [6:0] events_held;

  assign events_now[EV_PROTOCOL]      = count_protocol != 3'd0;
  assign events_now[EV_CORRECTED]     = count_corrected != 3'd0;
  assign events_now[EV_UNCORRECTABLE] = count_uncorrectable != 3'd0;
  assign events_now[EV_TIMEOUT]       = count_timeout;
  assign events_now[EV_LOST]          = count_lost != 2'd0;
  assign events_now[EV_COMMAND_DONE]  = command_done;
  assign events_now[EV_REBUILD_DONE]  = rebuild_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_held <= 7'd0;
    end else if (poll_valid) begin
      events_held <= 7'd0;
    end else begin
      events_held <= events_held | events_now;
    end
  end

  assign poll_answer = {events_held | events_now, fail_running | purge_running | rreq_pending, rebuild_busy, rebuild_error};

  // ==========================================================================
  // Main domain: read data
  // ==========================================================================

  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (request_address[9:3] == WORD_COUNTERS[9:3]) begin
      case (request_address[2:0])
        3'd0:    read_data = counter_protocol;
        3'd1:    read_data = counter_corrected;
        3'd2:    read_data = counter_uncorrectable;
        3'd3:    read_data = counter_error_ack;
        3'd4:    read_data = counter_error_completion;
        3'd5:    read_data = counter_timeout;
        3'd6:    read_data = counter_lost;
        default: read_data = {8'd0, failed_mask, 6'd0, sweep_busy, purge_busy, 7'd0, main_ready};
      endcase
    end else if (request_address[9:3] == WORD_MAP_ERROR[9:3]) begin
      read_data = {map_error_valid, 20'd0, map_error_valid ? map_error_held : 11'd0};
    end else if (request_address[4]) begin
      case (request_address[1:0])
        2'd0:    read_data = rebuild_member[31:0];
        2'd1:    read_data = rebuild_member[63:32];
        2'd2:    read_data = rebuild_member[95:64];
        default: read_data = {13'd0, rebuild_member[114:96]};
      endcase
    end else begin
      read_data = rebuild_parity[{request_address[3:0], 5'd0} +: 32];
    end
  end

  assign request_answer = request_is_command ? {!command_accept, 32'd0} : {1'b0, read_data};

endmodule
