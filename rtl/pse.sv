// ============================================================================
// pse.sv : Fillmore-PSE parity stripe engine top level
// ============================================================================

module pse #(
  parameter int PEER_QUEUE_DEPTH = 4
) (
  // clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // cache intake
  input  logic         cache_valid,
  input  logic         cache_last,
  input  logic         cache_leave,
  input  logic [10:0]  cache_slot,
  input  logic [255:0] cache_data,
  output logic         cache_ready,

  // cache completion
  output logic         cache_ack_valid,
  output logic         cache_ack_error,
  output logic [10:0]  cache_ack_slot,

  // peer in
  input  logic         peer_in_valid,
  input  logic [23:0]  peer_in_header,
  input  logic [255:0] peer_in_data,
  output logic         peer_in_credit,

  // peer out
  output logic         peer_out_valid,
  output logic [23:0]  peer_out_header,
  output logic [255:0] peer_out_data,
  input  logic         peer_out_credit,

  // APB4
  input  logic         apb_pclk,
  input  logic         apb_presetn,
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

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic main_rst_n;
  logic apb_rst_n;

  pse_reset_sync u_rst_sync_main (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (main_rst_n)
  );

  pse_reset_sync u_rst_sync_apb (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Reset copies
  // The synchronized main reset is registered once more for each unit, so
  // that no single flop drives the resets of the whole die. Every copy
  // samples the same stage, so all units leave reset in the same cycle. In
  // test_mode the pin bypasses the copies as it bypasses the synchronizer.
  localparam int RESET_COPIES = 10;

  logic [RESET_COPIES-1:0] unit_rst_n;
  logic                    top_rst_n;
  logic                    peer_rx_rst_n;
  logic                    bank0_rst_n;
  logic                    bank1_rst_n;
  logic                    member_rst_n;
  logic                    peer_tx_rst_n;
  logic                    intake_rst_n;
  logic                    map_rst_n;
  logic                    tags_rst_n;
  logic                    regs_rst_n;

  for (genvar u = 0; u < RESET_COPIES; u++) begin : g_reset_copy
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= main_rst_n;
    end

    assign unit_rst_n[u] = test_mode ? rst_n : copy;
  end

  assign {regs_rst_n, tags_rst_n, map_rst_n, intake_rst_n, peer_tx_rst_n,
          member_rst_n, bank1_rst_n, bank0_rst_n, peer_rx_rst_n, top_rst_n} = unit_rst_n;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  logic         main_ready;
  logic         bank0_init_done;
  logic         bank1_init_done;
  logic         map_init_done;
  logic         member_init_done;

  logic [2:0]   cfg_node_id;
  logic [7:0]   cfg_node_hot;
  logic         cfg_enable;
  logic [7:0]   cfg_holders;
  logic [15:0]  cfg_age_tick;
  logic [12:0]  inject_single;
  logic [12:0]  inject_double;
  logic [12:0]  injected;

  logic         rx_ack_valid;
  logic         rx_ack_error;
  logic [2:0]   rx_ack_node;
  logic [4:0]   rx_ack_tag;

  logic [1:0]   bank_start_valid;
  logic [1:0]   bank_start_kind;
  logic [7:0]   bank_start_row;
  logic [2:0]   bank_start_node;
  logic [4:0]   bank_start_tag;
  logic         bank_start_leave;
  logic [511:0] bank_start_delta;
  logic [1:0]   bank_ack_valid;
  logic [1:0]   bank_ack_error;
  logic [5:0]   bank_ack_node;
  logic [9:0]   bank_ack_tag;
  logic [1:0]   bank_rebuild_valid;
  logic [511:0] bank0_rebuild_parity;
  logic [511:0] bank1_rebuild_parity;
  logic [1:0]   bank_rebuild_double_error;
  logic [1:0]   bank_ecc_corrected;
  logic [1:0]   bank_ecc_uncorrectable;

  logic [511:0] stripe_live;
  logic         reject_valid;
  logic [2:0]   reject_node;
  logic [4:0]   reject_tag;

  logic         member_op_ready;
  logic         member_op_valid;
  logic         member_op_snapshot;
  logic [8:0]   member_op_stripe;
  logic [2:0]   member_op_node;
  logic         leave_result_valid;
  logic         leave_listed;
  logic         snap_valid;
  logic [111:0] snap_entry;
  logic         snap_double_error;
  logic         snap_live;
  logic         member_join_valid;
  logic [2:0]   member_join_node;
  logic [10:0]  member_join_slot;
  logic [4:0]   member_join_tag;
  logic         clear_valid;
  logic [8:0]   clear_stripe;
  logic         clear_ready;
  logic         notice_valid;
  logic [2:0]   notice_node;
  logic [1:0]   notice_status;
  logic [8:0]   notice_stripe;
  logic [4:0]   notice_tag;
  logic [15:0]  notice_generation;
  logic [10:0]  notice_slot;
  logic [7:0]   join_rsp_free;
  logic [7:0]   drop_free;
  logic         purge_start;
  logic [2:0]   purge_node;
  logic         purge_busy;
  logic [7:0]   purge_hot;
  logic         tx_purge_waiting;
  logic         intake_purge_waiting;

  logic         tx_rebuild_free;
  logic         rebuild_start;
  logic [2:0]   rebuild_node;
  logic [8:0]   rebuild_stripe;

  logic         join_rsp_valid;
  logic [2:0]   join_rsp_holder;
  logic [1:0]   join_rsp_status;
  logic [8:0]   join_rsp_stripe;
  logic [4:0]   join_rsp_tag;
  logic [15:0]  join_rsp_generation;
  logic [10:0]  join_rsp_slot;
  logic         rbld_rsp_valid;
  logic [1:0]   rbld_rsp_kind;
  logic [2:0]   rbld_rsp_holder;
  logic [8:0]   rbld_rsp_stripe;
  logic [255:0] rbld_rsp_data;

  logic         lookup_ready;
  logic         lookup_valid;
  logic [10:0]  lookup_slot;
  logic         result_valid;
  logic [10:0]  result_slot;
  logic         result_entry_valid;
  logic         result_lost;
  logic [2:0]   result_holder;
  logic [8:0]   result_stripe;
  logic [15:0]  result_generation;
  logic         mapw_ready;
  logic         mapw_valid;
  logic [10:0]  mapw_slot;
  logic         mapw_entry_valid;
  logic         mapw_lost;
  logic [2:0]   mapw_holder;
  logic [8:0]   mapw_stripe;
  logic [15:0]  mapw_generation;

  logic         alloc_ready;
  logic [4:0]   alloc_tag;
  logic         alloc_valid;
  logic [2:0]   alloc_holder;
  logic [10:0]  alloc_slot;
  logic         alloc_leave;
  logic         alloc_join;
  logic         release_valid;
  logic [4:0]   release_tag;
  logic         done_valid;
  logic [4:0]   done_tag;
  logic [10:0]  done_slot;
  logic         done_leave;
  logic         done_join;
  logic         done_error;
  logic [2:0]   done_holder;
  logic         direct_ready;
  logic         direct_valid;
  logic [10:0]  direct_slot;

  logic         local_ready;
  logic         local_valid;
  logic [2:0]   local_type;
  logic [2:0]   local_node;
  logic [8:0]   local_stripe;
  logic [4:0]   local_tag;
  logic         local_leave;
  logic [10:0]  local_slot;
  logic [511:0] local_data;

  logic         rreq_valid;
  logic         rreq_ready;
  logic [2:0]   rreq_holder;
  logic [8:0]   rreq_stripe;
  logic         rreq_sent;

  logic         fail_valid;
  logic [2:0]   fail_holder;
  logic         restore_valid;
  logic [2:0]   restore_holder;
  logic         clear_lost_valid;
  logic [10:0]  clear_lost_slot;
  logic         sweep_busy;
  logic [7:0]   failed_mask;

  logic         rx_protocol_error;
  logic         intake_protocol_error;
  logic         tags_protocol_error;
  logic         member_protocol_error;
  logic         map_ecc_corrected;
  logic         map_ecc_uncorrectable;
  logic         member_ecc_corrected;
  logic         member_ecc_uncorrectable;
  logic         error_ack_sent;
  logic         error_completion;
  logic         timeout;
  logic         intake_lost_marked;
  logic         map_lost_marked;

  // The init flags lie in four units across the die, so their AND is
  // registered before it fans out to the units that wait for it. The
  // transmit unit has a copy of its own, placed by its loads in the north
  // band, because its start decision reaches the peer_out registers in the
  // same cycle. Both copies change in the same cycle.
  logic main_ready_next;
  logic main_ready_tx;

  assign main_ready_next = bank0_init_done & bank1_init_done & map_init_done & member_init_done;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      main_ready <= 1'b0;
    end else begin
      main_ready <= main_ready_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!peer_tx_rst_n) begin
      main_ready_tx <= 1'b0;
    end else begin
      main_ready_tx <= main_ready_next;
    end
  end

  // ==========================================================================
  // Holder role
  // ==========================================================================

  pse_peer_rx #(
    .DEPTH (PEER_QUEUE_DEPTH)
  ) u_peer_rx (
    .clk                 (clk),
    .rst_n               (peer_rx_rst_n),
    .test_mode           (test_mode),
    .main_ready          (main_ready),
    .cfg_node_id         (cfg_node_id),
    .peer_in_valid       (peer_in_valid),
    .peer_in_header      (peer_in_header),
    .peer_in_data        (peer_in_data),
    .peer_in_credit      (peer_in_credit),
    .rx_ack_valid        (rx_ack_valid),
    .rx_ack_error        (rx_ack_error),
    .rx_ack_node         (rx_ack_node),
    .rx_ack_tag          (rx_ack_tag),
    .bank_start_valid    (bank_start_valid),
    .bank_start_kind     (bank_start_kind),
    .bank_start_row      (bank_start_row),
    .bank_start_node     (bank_start_node),
    .bank_start_tag      (bank_start_tag),
    .bank_start_leave    (bank_start_leave),
    .bank_start_delta    (bank_start_delta),
    .stripe_live         (stripe_live),
    .reject_valid        (reject_valid),
    .reject_node         (reject_node),
    .reject_tag          (reject_tag),
    .member_op_ready     (member_op_ready),
    .member_op_valid     (member_op_valid),
    .member_op_snapshot  (member_op_snapshot),
    .member_op_stripe    (member_op_stripe),
    .member_op_node      (member_op_node),
    .member_join_valid   (member_join_valid),
    .member_join_node    (member_join_node),
    .member_join_slot    (member_join_slot),
    .member_join_tag     (member_join_tag),
    .clear_valid         (clear_valid),
    .clear_stripe        (clear_stripe),
    .clear_ready         (clear_ready),
    .tx_rebuild_free     (tx_rebuild_free),
    .rebuild_start       (rebuild_start),
    .rebuild_node        (rebuild_node),
    .rebuild_stripe      (rebuild_stripe),
    .join_rsp_valid      (join_rsp_valid),
    .join_rsp_holder     (join_rsp_holder),
    .join_rsp_status     (join_rsp_status),
    .join_rsp_stripe     (join_rsp_stripe),
    .join_rsp_tag        (join_rsp_tag),
    .join_rsp_generation (join_rsp_generation),
    .join_rsp_slot       (join_rsp_slot),
    .rbld_rsp_valid      (rbld_rsp_valid),
    .rbld_rsp_kind       (rbld_rsp_kind),
    .rbld_rsp_holder     (rbld_rsp_holder),
    .rbld_rsp_stripe     (rbld_rsp_stripe),
    .rbld_rsp_data       (rbld_rsp_data),
    .purge_hot           (purge_hot),
    .protocol_error      (rx_protocol_error)
  );

  pse_bank u_bank0 (
    .clk                  (clk),
    .rst_n                (bank0_rst_n),
    .test_mode            (test_mode),
    .start_valid          (bank_start_valid[0]),
    .start_kind           (bank_start_kind),
    .start_row            (bank_start_row),
    .start_node           (bank_start_node),
    .start_tag            (bank_start_tag),
    .start_leave          (bank_start_leave),
    .start_delta          (bank_start_delta),
    .leave_result_valid   (leave_result_valid),
    .leave_listed         (leave_listed),
    .ack_valid            (bank_ack_valid[0]),
    .ack_error            (bank_ack_error[0]),
    .ack_node             (bank_ack_node[2:0]),
    .ack_tag              (bank_ack_tag[4:0]),
    .rebuild_valid        (bank_rebuild_valid[0]),
    .rebuild_parity       (bank0_rebuild_parity),
    .rebuild_double_error (bank_rebuild_double_error[0]),
    .init_done            (bank0_init_done),
    .ecc_corrected        (bank_ecc_corrected[0]),
    .ecc_uncorrectable    (bank_ecc_uncorrectable[0]),
    .inject_single        (inject_single[5:1]),
    .inject_double        (inject_double[5:1]),
    .injected             (injected[5:1])
  );

  pse_bank u_bank1 (
    .clk                  (clk),
    .rst_n                (bank1_rst_n),
    .test_mode            (test_mode),
    .start_valid          (bank_start_valid[1]),
    .start_kind           (bank_start_kind),
    .start_row            (bank_start_row),
    .start_node           (bank_start_node),
    .start_tag            (bank_start_tag),
    .start_leave          (bank_start_leave),
    .start_delta          (bank_start_delta),
    .leave_result_valid   (leave_result_valid),
    .leave_listed         (leave_listed),
    .ack_valid            (bank_ack_valid[1]),
    .ack_error            (bank_ack_error[1]),
    .ack_node             (bank_ack_node[5:3]),
    .ack_tag              (bank_ack_tag[9:5]),
    .rebuild_valid        (bank_rebuild_valid[1]),
    .rebuild_parity       (bank1_rebuild_parity),
    .rebuild_double_error (bank_rebuild_double_error[1]),
    .init_done            (bank1_init_done),
    .ecc_corrected        (bank_ecc_corrected[1]),
    .ecc_uncorrectable    (bank_ecc_uncorrectable[1]),
    .inject_single        (inject_single[10:6]),
    .inject_double        (inject_double[10:6]),
    .injected             (injected[10:6])
  );

  pse_member u_member (
    .clk                (clk),
    .rst_n              (member_rst_n),
    .test_mode          (test_mode),
    .cfg_node_hot       (cfg_node_hot),
    .init_done          (member_init_done),
    .stripe_live        (stripe_live),
    .op_ready           (member_op_ready),
    .op_valid           (member_op_valid),
    .op_snapshot        (member_op_snapshot),
    .op_stripe          (member_op_stripe),
    .op_node            (member_op_node),
    .leave_result_valid (leave_result_valid),
    .leave_listed       (leave_listed),
    .snap_valid         (snap_valid),
    .snap_entry         (snap_entry),
    .snap_double_error  (snap_double_error),
    .snap_live          (snap_live),
    .join_valid         (member_join_valid),
    .join_node          (member_join_node),
    .join_slot          (member_join_slot),
    .join_tag           (member_join_tag),
    .clear_valid        (clear_valid),
    .clear_stripe       (clear_stripe),
    .clear_ready        (clear_ready),
    .notice_valid       (notice_valid),
    .notice_node        (notice_node),
    .notice_status      (notice_status),
    .notice_stripe      (notice_stripe),
    .notice_tag         (notice_tag),
    .notice_generation  (notice_generation),
    .notice_slot        (notice_slot),
    .join_rsp_free      (join_rsp_free),
    .drop_free          (drop_free),
    .purge_start        (purge_start),
    .purge_node         (purge_node),
    .purge_busy         (purge_busy),
    .purge_hot          (purge_hot),
    .tx_purge_waiting   (tx_purge_waiting),
    .intake_waiting     (intake_purge_waiting),
    .ecc_corrected      (member_ecc_corrected),
    .ecc_uncorrectable  (member_ecc_uncorrectable),
    .protocol_error     (member_protocol_error),
    .inject_single      (inject_single[12:11]),
    .inject_double      (inject_double[12:11]),
    .injected           (injected[12:11])
  );

  pse_peer_tx #(
    .DEPTH (PEER_QUEUE_DEPTH)
  ) u_peer_tx (
    .clk                  (clk),
    .rst_n                (peer_tx_rst_n),
    .test_mode           (test_mode),
    .main_ready           (main_ready_tx),
    .cfg_node_id          (cfg_node_id),
    .peer_out_valid       (peer_out_valid),
    .peer_out_header      (peer_out_header),
    .peer_out_data        (peer_out_data),
    .peer_out_credit      (peer_out_credit),
    .local_valid          (local_valid),
    .local_ready          (local_ready),
    .local_type           (local_type),
    .local_node           (local_node),
    .local_stripe         (local_stripe),
    .local_tag            (local_tag),
    .local_leave          (local_leave),
    .local_slot           (local_slot),
    .local_data           (local_data),
    .rreq_valid           (rreq_valid),
    .rreq_ready           (rreq_ready),
    .rreq_holder          (rreq_holder),
    .rreq_stripe          (rreq_stripe),
    .bank_ack_valid       (bank_ack_valid),
    .bank_ack_error       (bank_ack_error),
    .bank_ack_node        (bank_ack_node),
    .bank_ack_tag         (bank_ack_tag),
    .reject_valid         (reject_valid),
    .reject_node          (reject_node),
    .reject_tag           (reject_tag),
    .notice_valid         (notice_valid),
    .notice_node          (notice_node),
    .notice_status        (notice_status),
    .notice_stripe        (notice_stripe),
    .notice_tag           (notice_tag),
    .notice_generation    (notice_generation),
    .notice_slot          (notice_slot),
    .join_rsp_free        (join_rsp_free),
    .drop_free            (drop_free),
    .rebuild_start        (rebuild_start),
    .rebuild_node         (rebuild_node),
    .rebuild_stripe       (rebuild_stripe),
    .rebuild_parity_valid (|bank_rebuild_valid),
    .rebuild_parity       (bank_rebuild_valid[1] ? bank1_rebuild_parity : bank0_rebuild_parity),
    .rebuild_parity_error (|(bank_rebuild_valid & bank_rebuild_double_error)),
    .rebuild_member_valid (snap_valid),
    .rebuild_member_entry (snap_entry),
    .rebuild_member_error (snap_double_error),
    .rebuild_member_live  (snap_live),
    .tx_rebuild_free      (tx_rebuild_free),
    .purge_hot            (purge_hot),
    .purge_waiting        (tx_purge_waiting),
    .error_ack_sent       (error_ack_sent)
  );

  // ==========================================================================
  // Member role
  // ==========================================================================

  pse_intake u_intake (
    .clk                 (clk),
    .rst_n               (intake_rst_n),
    .test_mode           (test_mode),
    .main_ready          (main_ready),
    .cfg_enable          (cfg_enable),
    .cfg_node_hot        (cfg_node_hot),
    .cfg_holders         (cfg_holders),
    .failed_mask         (failed_mask),
    .cache_valid         (cache_valid),
    .cache_last          (cache_last),
    .cache_leave         (cache_leave),
    .cache_slot          (cache_slot),
    .cache_data          (cache_data),
    .cache_ready         (cache_ready),
    .lookup_ready        (lookup_ready),
    .lookup_valid        (lookup_valid),
    .lookup_slot         (lookup_slot),
    .result_valid        (result_valid),
    .result_slot         (result_slot),
    .result_entry_valid  (result_entry_valid),
    .result_lost         (result_lost),
    .result_holder       (result_holder),
    .result_stripe       (result_stripe),
    .result_generation   (result_generation),
    .mapw_ready          (mapw_ready),
    .mapw_valid          (mapw_valid),
    .mapw_slot           (mapw_slot),
    .mapw_entry_valid    (mapw_entry_valid),
    .mapw_lost           (mapw_lost),
    .mapw_holder         (mapw_holder),
    .mapw_stripe         (mapw_stripe),
    .mapw_generation     (mapw_generation),
    .alloc_ready         (alloc_ready),
    .alloc_tag           (alloc_tag),
    .alloc_valid         (alloc_valid),
    .alloc_holder        (alloc_holder),
    .alloc_slot          (alloc_slot),
    .alloc_leave         (alloc_leave),
    .alloc_join          (alloc_join),
    .release_valid       (release_valid),
    .release_tag         (release_tag),
    .done_valid          (done_valid),
    .done_tag            (done_tag),
    .done_slot           (done_slot),
    .done_leave          (done_leave),
    .done_join           (done_join),
    .done_error          (done_error),
    .done_holder         (done_holder),
    .direct_ready        (direct_ready),
    .direct_valid        (direct_valid),
    .direct_slot         (direct_slot),
    .local_ready         (local_ready),
    .local_valid         (local_valid),
    .local_type          (local_type),
    .local_node          (local_node),
    .local_stripe        (local_stripe),
    .local_tag           (local_tag),
    .local_leave         (local_leave),
    .local_slot          (local_slot),
    .local_data          (local_data),
    .join_rsp_valid      (join_rsp_valid),
    .join_rsp_holder     (join_rsp_holder),
    .join_rsp_status     (join_rsp_status),
    .join_rsp_stripe     (join_rsp_stripe),
    .join_rsp_tag        (join_rsp_tag),
    .join_rsp_generation (join_rsp_generation),
    .join_rsp_slot       (join_rsp_slot),
    .purge_hot           (purge_hot),
    .purge_waiting       (intake_purge_waiting),
    .lost_marked         (intake_lost_marked),
    .protocol_error      (intake_protocol_error)
  );

  pse_map u_map (
    .clk                (clk),
    .rst_n              (map_rst_n),
    .test_mode          (test_mode),
    .init_done          (map_init_done),
    .lookup_ready       (lookup_ready),
    .lookup_valid       (lookup_valid),
    .lookup_slot        (lookup_slot),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_entry_valid (result_entry_valid),
    .result_lost        (result_lost),
    .result_holder      (result_holder),
    .result_stripe      (result_stripe),
    .result_generation  (result_generation),
    .mapw_ready         (mapw_ready),
    .mapw_valid         (mapw_valid),
    .mapw_slot          (mapw_slot),
    .mapw_entry_valid   (mapw_entry_valid),
    .mapw_lost          (mapw_lost),
    .mapw_holder        (mapw_holder),
    .mapw_stripe        (mapw_stripe),
    .mapw_generation    (mapw_generation),
    .fail_start         (fail_valid),
    .fail_holder        (fail_holder),
    .clear_lost_valid   (clear_lost_valid),
    .clear_lost_slot    (clear_lost_slot),
    .sweep_busy         (sweep_busy),
    .lost_marked        (map_lost_marked),
    .ecc_corrected      (map_ecc_corrected),
    .ecc_uncorrectable  (map_ecc_uncorrectable),
    .inject_single      (inject_single[0]),
    .inject_double      (inject_double[0]),
    .injected           (injected[0])
  );

  pse_tags u_tags (
    .clk              (clk),
    .rst_n            (tags_rst_n),
    .main_ready       (main_ready),
    .cfg_age_tick     (cfg_age_tick),
    .alloc_ready      (alloc_ready),
    .alloc_tag        (alloc_tag),
    .alloc_valid      (alloc_valid),
    .alloc_holder     (alloc_holder),
    .alloc_slot       (alloc_slot),
    .alloc_leave      (alloc_leave),
    .alloc_join       (alloc_join),
    .release_valid    (release_valid),
    .release_tag      (release_tag),
    .rx_ack_valid     (rx_ack_valid),
    .rx_ack_error     (rx_ack_error),
    .rx_ack_node      (rx_ack_node),
    .rx_ack_tag       (rx_ack_tag),
    .done_valid       (done_valid),
    .done_tag         (done_tag),
    .done_slot        (done_slot),
    .done_leave       (done_leave),
    .done_join        (done_join),
    .done_error       (done_error),
    .done_holder      (done_holder),
    .direct_ready     (direct_ready),
    .direct_valid     (direct_valid),
    .direct_slot      (direct_slot),
    .cache_ack_valid  (cache_ack_valid),
    .cache_ack_error  (cache_ack_error),
    .cache_ack_slot   (cache_ack_slot),
    .fail_valid       (fail_valid),
    .fail_holder      (fail_holder),
    .restore_valid    (restore_valid),
    .restore_holder   (restore_holder),
    .failed_mask      (failed_mask),
    .timeout          (timeout),
    .error_completion (error_completion),
    .protocol_error   (tags_protocol_error)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  assign rreq_sent = peer_out_valid & (peer_out_header[23:21] == 3'd5);

  pse_regs u_regs (
    .apb_pclk             (apb_pclk),
    .apb_rst_n            (apb_rst_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .apb_pprot            (apb_pprot),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk                  (clk),
    .rst_n                (regs_rst_n),
    .main_ready           (main_ready),
    .cfg_node_id          (cfg_node_id),
    .cfg_node_hot         (cfg_node_hot),
    .cfg_enable           (cfg_enable),
    .cfg_holders          (cfg_holders),
    .cfg_age_tick         (cfg_age_tick),
    .inject_single        (inject_single),
    .inject_double        (inject_double),
    .injected             (injected),
    .fail_valid           (fail_valid),
    .fail_holder          (fail_holder),
    .restore_valid        (restore_valid),
    .restore_holder       (restore_holder),
    .clear_lost_valid     (clear_lost_valid),
    .clear_lost_slot      (clear_lost_slot),
    .purge_start          (purge_start),
    .purge_node           (purge_node),
    .rreq_valid           (rreq_valid),
    .rreq_ready           (rreq_ready),
    .rreq_sent            (rreq_sent),
    .rreq_holder          (rreq_holder),
    .rreq_stripe          (rreq_stripe),
    .sweep_busy           (sweep_busy),
    .purge_busy           (purge_busy),
    .failed_mask          (failed_mask),
    .rbld_rsp_valid       (rbld_rsp_valid),
    .rbld_rsp_kind        (rbld_rsp_kind),
    .rbld_rsp_holder      (rbld_rsp_holder),
    .rbld_rsp_stripe      (rbld_rsp_stripe),
    .rbld_rsp_data        (rbld_rsp_data),
    .ev_protocol          ({member_protocol_error, tags_protocol_error, intake_protocol_error, rx_protocol_error}),
    .ev_ecc_corrected     ({member_ecc_corrected, map_ecc_corrected, bank_ecc_corrected}),
    .ev_ecc_uncorrectable ({member_ecc_uncorrectable, map_ecc_uncorrectable, bank_ecc_uncorrectable}),
    .map_error_slot       (result_slot),
    .ev_error_ack_sent    (error_ack_sent),
    .ev_error_completion  (error_completion),
    .ev_timeout           (timeout),
    .ev_lost              ({map_lost_marked, intake_lost_marked})
  );

endmodule
