// ============================================================================
// pse_peer_tx.sv : peer transmit queue, acknowledgments and credits
// ============================================================================

module pse_peer_tx #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         main_ready,
  input  logic [2:0]   cfg_node_id,

  // peer out pins
  output logic         peer_out_valid,
  output logic [23:0]  peer_out_header,
  output logic [255:0] peer_out_data,
  input  logic         peer_out_credit,

  // local messages from the intake (DELTA or JOIN_REQ)
  input  logic         local_valid,
  output logic         local_ready,
  input  logic [2:0]   local_type,
  input  logic [2:0]   local_node,
  input  logic [8:0]   local_stripe,
  input  logic [4:0]   local_tag,
  input  logic         local_leave,
  input  logic [10:0]  local_slot,
  input  logic [511:0] local_data,

  // rebuild requests from the register file
  input  logic         rreq_valid,
  output logic         rreq_ready,
  input  logic [2:0]   rreq_holder,
  input  logic [8:0]   rreq_stripe,

  // acknowledgments from the banks
  input  logic [1:0]   bank_ack_valid,
  input  logic [1:0]   bank_ack_error,
  input  logic [5:0]   bank_ack_node,
  input  logic [9:0]   bank_ack_tag,
  input  logic         reject_valid,
  input  logic [2:0]   reject_node,
  input  logic [4:0]   reject_tag,

  // join responses and drop notices from the membership unit
  input  logic         notice_valid,
  input  logic [2:0]   notice_node,
  input  logic [1:0]   notice_status,
  input  logic [8:0]   notice_stripe,
  input  logic [4:0]   notice_tag,
  input  logic [15:0]  notice_generation,
  input  logic [10:0]  notice_slot,
  output logic [7:0]   join_rsp_free,
  output logic [7:0]   drop_free,

  // rebuild response
  input  logic         rebuild_start,
  input  logic [2:0]   rebuild_node,
  input  logic [8:0]   rebuild_stripe,
  input  logic         rebuild_parity_valid,
  input  logic [511:0] rebuild_parity,
  input  logic         rebuild_parity_error,
  input  logic         rebuild_member_valid,
  input  logic [111:0] rebuild_member_entry,
  input  logic         rebuild_member_error,
  input  logic         rebuild_member_live,
  output logic         tx_rebuild_free,

  // purge of a failed member
  input  logic [7:0]   purge_hot,
  output logic         purge_waiting,

  output logic         error_ack_sent
);

  // ==========================================================================
  // Message types
  // ==========================================================================

  localparam logic [2:0] TYPE_NONE        = 3'd0;
  localparam logic [2:0] TYPE_DELTA_LO    = 3'd1;
  localparam logic [2:0] TYPE_DELTA_HI    = 3'd2;
  localparam logic [2:0] TYPE_JOIN_REQ    = 3'd3;
  localparam logic [2:0] TYPE_JOIN_RSP    = 3'd4;
  localparam logic [2:0] TYPE_RBLD_REQ    = 3'd5;
  localparam logic [2:0] TYPE_RBLD_DATA   = 3'd6;
  localparam logic [2:0] TYPE_RBLD_MEMBER = 3'd7;

  localparam logic [1:0] STATUS_DROPPED = 2'd2;

  localparam int SOURCE_LOCAL   = 0;
  localparam int SOURCE_RREQ    = 1;
  localparam int SOURCE_JOIN    = 2;
  localparam int SOURCE_DROP    = 3;
  localparam int SOURCE_REBUILD = 4;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [7:0] grant_round_robin(
    input logic [7:0] request,
    input logic [2:0] first
  );
    logic [7:0] upper;
    upper = request & ~((8'd1 << first) - 8'd1);
    if (upper != 8'd0) begin
      return upper & (~upper + 8'd1);
    end
    return request & (~request + 8'd1);
  endfunction

  function automatic logic [7:0] grant_after(
    input logic [7:0] request,
    input logic [7:0] after
  );
    logic [7:0] upper;
    upper = request & after;
    if (upper != 8'd0) begin
      return upper & (~upper + 8'd1);
    end
    return request & (~request + 8'd1);
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (onehot[k]) begin
        index = index | 3'(k);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] lowest32(input logic [31:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int k = 31; k >= 0; k--) begin
      if (bits[k]) begin
        index = 5'(k);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Hub credits
  // ==========================================================================

  logic [3:0] hub_credits;
  logic       spend_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_credits <= '0;
    end else if (peer_out_credit & !spend_credit & (hub_credits != 4'd15)) begin
      hub_credits <= hub_credits + 4'd1;
    end else if (!peer_out_credit & spend_credit) begin
      hub_credits <= hub_credits - 4'd1;
    end
  end

  // ==========================================================================
  // Purged node
  // ==========================================================================

  // The purged node comes from the membership unit on the south edge and is
  // registered here once. While it is set, that node's acknowledgments and
  // its join response and drop notice stores are cleared in every cycle.
  // The acknowledgment clear shares the gate of the reset, one net per node.
  logic [7:0] purge_node_hot;
  logic [7:0] ack_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purge_node_hot <= 8'd0;
    end else begin
      purge_node_hot <= purge_hot;
    end
  end

  assign ack_clear = {8{!rst_n}} | purge_node_hot;

  // ==========================================================================
  // Acknowledgment stores
  // ==========================================================================

  // Store 0 holds normal acks, store 1 error acks, one bit per {node, tag}.
  // A registered pick offers an ack from the map, and the ack set in the last
  // cycle is offered directly when no pick waits, so that it leaves in the
  // next header. An offer stays until a beat takes it. The pick is round
  // robin over the nodes after the one last picked, then over the tags after
  // the one last picked for that node.
  logic [255:0] ack_map     [2];
  logic [255:0] ack_set     [2];
  logic         fresh_valid [2];
  logic [7:0]   fresh_index [2];
  logic         pick_valid  [2];
  logic [7:0]   pick_index  [2];
  logic         offer_valid [2];
  logic [7:0]   offer_index [2];
  logic         offer_taken [2];
  logic         fresh_next  [2];
  logic [7:0]   fresh_next_index [2];

  always_comb begin
    ack_set[0]          = '0;
    ack_set[1]          = '0;
    fresh_next[0]       = 1'b0;
    fresh_next[1]       = 1'b0;
    fresh_next_index[0] = '0;
    fresh_next_index[1] = '0;
    if (reject_valid) begin
      ack_set[1][{reject_node, reject_tag}] = 1'b1;
      fresh_next[1]       = 1'b1;
      fresh_next_index[1] = {reject_node, reject_tag};
    end
    for (int b = 1; b >= 0; b--) begin
      if (bank_ack_valid[b]) begin
        ack_set[int'(bank_ack_error[b])][{bank_ack_node[3*b +: 3], bank_ack_tag[5*b +: 5]}] = 1'b1;
        fresh_next[int'(bank_ack_error[b])]       = 1'b1;
        fresh_next_index[int'(bank_ack_error[b])] = {bank_ack_node[3*b +: 3], bank_ack_tag[5*b +: 5]};
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_store
    logic [255:0] offer_mask;
    logic [255:0] remaining;
    logic [7:0]   node_any;
    logic [7:0]   node_after;
    logic [31:0]  tag_after [8];
    logic [4:0]   tag_last [8];
    logic [4:0]   node_lowest [8];
    logic [31:0]  node_lowest_hot [8];
    logic [7:0]   node_grant;
    logic [4:0]   grant_tag;
    logic [31:0]  grant_tag_hot;
    logic [7:0]   fresh_node_hot;
    logic [31:0]  fresh_tag_hot;
    logic [7:0]   pick_node_hot;
    logic [31:0]  pick_tag_hot;
    logic [7:0]   fresh_offer_hot;
    logic [7:0]   offer_node_hot;
    logic         offer_kept;
    logic         fresh_kept;

    assign offer_valid[s] = pick_valid[s] | fresh_valid[s];
    assign offer_index[s] = pick_valid[s] ? pick_index[s] : fresh_index[s];

    // The offer is also kept in one-hot form, so the offer mask needs no
    // 256-way decode ahead of the next pick. Both node vectors are zero
    // when their source is empty, so the mask is an AND-OR of the two and
    // pick_valid reaches only the eight node terms, not the 256 mask bits.
    assign fresh_offer_hot = fresh_node_hot & {8{!pick_valid[s]}};
    assign offer_node_hot  = pick_node_hot | fresh_offer_hot;

    always_comb begin
      for (int n = 0; n < 8; n++) begin
        offer_mask[32*n +: 32] = (pick_tag_hot & {32{pick_node_hot[n]}}) |
                                 (fresh_tag_hot & {32{fresh_offer_hot[n]}});
      end
    end

    // The next pick leaves out the current offer and is loaded only when a
    // beat takes the offer. Until then the registers of the offer hold, so
    // the late offer_taken reaches their clock gate and not the pick logic.
    // An offer of a node being purged is dropped. A kept fresh offer stays
    // in the fresh registers with the pick empty, and acks set meanwhile
    // wait in the map for the pick.
    assign remaining  = ack_map[s] & ~offer_mask;
    assign offer_kept = offer_valid[s] & !offer_taken[s] & ((offer_node_hot & purge_node_hot) == 8'd0);
    assign fresh_kept = offer_kept & !pick_valid[s];

    // Round-robin masks decoded from registers
    always_comb begin
      for (int n = 0; n < 8; n++) begin
        node_after[n] = 3'(n) > pick_index[s][7:5];
        tag_after[n]  = ~((32'd2 << tag_last[n]) - 32'd1);
      end
    end

    // Whether a node keeps a request after the offer is formed for both
    // offer sources from the map alone, so the offer select comes last.
    always_comb begin
      for (int n = 0; n < 8; n++) begin
        logic        map_any;
        logic        pick_rest;
        logic        fresh_rest;
        logic [31:0] node_rest;
        logic [31:0] node_upper;
        map_any    = ack_map[s][32*n +: 32] != 32'd0;
        pick_rest  = (ack_map[s][32*n +: 32] & ~pick_tag_hot) != 32'd0;
        fresh_rest = (ack_map[s][32*n +: 32] & ~fresh_tag_hot) != 32'd0;
        if (pick_node_hot[n]) begin
          node_any[n] = pick_rest;
        end else if (fresh_offer_hot[n]) begin
          node_any[n] = fresh_rest;
        end else begin
          node_any[n] = map_any;
        end
        node_rest  = remaining[32*n +: 32];
        node_upper = node_rest & tag_after[n];
        if (node_upper != 32'd0) begin
          node_lowest[n]     = lowest32(node_upper);
          node_lowest_hot[n] = node_upper & (~node_upper + 32'd1);
        end else begin
          node_lowest[n]     = lowest32(node_rest);
          node_lowest_hot[n] = node_rest & (~node_rest + 32'd1);
        end
      end
    end

    assign node_grant = grant_after(node_any, node_after);

    always_comb begin
      grant_tag     = '0;
      grant_tag_hot = '0;
      for (int n = 0; n < 8; n++) begin
        grant_tag     = grant_tag | (node_lowest[n] & {5{node_grant[n]}});
        grant_tag_hot = grant_tag_hot | (node_lowest_hot[n] & {32{node_grant[n]}});
      end
    end

    always_ff @(posedge clk) begin
      for (int n = 0; n < 8; n++) begin
        if (ack_clear[n]) begin
          ack_map[s][32*n +: 32] <= '0;
        end else begin
          ack_map[s][32*n +: 32] <= (ack_map[s][32*n +: 32] & ~(offer_mask[32*n +: 32] & {32{offer_taken[s]}}))
                                  | ack_set[s][32*n +: 32];
        end
      end
    end

    // The wide registers have no reset and load in every reset cycle, since
    // no offer is kept then.
    always_ff @(posedge clk) begin
      if (!fresh_kept) begin
        fresh_index[s] <= fresh_next_index[s];
        fresh_node_hot <= {7'd0, fresh_next[s]} << fresh_next_index[s][7:5];
        fresh_tag_hot  <= 32'd1 << fresh_next_index[s][4:0];
      end
    end

    // tag_last shares the enable of the pick, and its reset comes through
    // the data, because no offer is kept during reset.
    always_ff @(posedge clk) begin
      if (!offer_kept) begin
        pick_index[s] <= {encode8(node_grant), grant_tag};
        pick_node_hot <= node_grant;
        pick_tag_hot  <= grant_tag_hot;
        for (int n = 0; n < 8; n++) begin
          tag_last[n] <= (node_grant[n] ? node_lowest[n] : tag_last[n]) & {5{rst_n}};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fresh_valid[s] <= 1'b0;
        pick_valid[s]  <= 1'b0;
      end else begin
        if (!fresh_kept) begin
          fresh_valid[s] <= fresh_next[s];
        end
        if (!offer_kept) begin
          pick_valid[s] <= node_any != 8'd0;
        end
      end
    end
  end

  // ==========================================================================
  // Join response and drop notice stores
  // ==========================================================================

  logic [7:0]  join_waiting;
  logic        join_full     [8];
  logic [8:0]  join_stripe   [8];
  logic [4:0]  join_tag      [8];
  logic [15:0] join_gen      [8];
  logic [10:0] join_slot     [8];
  logic [7:0]  drop_waiting;
  logic [8:0]  drop_stripe   [8];
  logic [10:0] drop_slot     [8];
  logic [2:0]  join_first;
  logic [2:0]  drop_first;
  logic [7:0]  join_grant;
  logic [7:0]  drop_grant;
  logic [7:0]  source_grant;
  logic [7:0]  join_post;
  logic [7:0]  drop_post;

  always_comb begin
    join_post = '0;
    drop_post = '0;
    join_post[notice_node] = notice_valid & (notice_status != STATUS_DROPPED);
    drop_post[notice_node] = notice_valid & (notice_status == STATUS_DROPPED);
  end

  // The grants are registered from the next state of the waiting bits and
  // the round-robin pointers, so the store selects ahead of the queue entry
  // data start from flops.
  logic [7:0] join_waiting_next;
  logic [7:0] drop_waiting_next;
  logic [2:0] join_first_next;
  logic [2:0] drop_first_next;

  assign join_waiting_next = (join_waiting & ~purge_node_hot & ~(join_grant & {8{source_grant[SOURCE_JOIN]}})) | join_post;
  assign drop_waiting_next = (drop_waiting & ~purge_node_hot & ~(drop_grant & {8{source_grant[SOURCE_DROP]}})) | drop_post;
  assign join_first_next   = source_grant[SOURCE_JOIN] ? encode8(join_grant) + 3'd1 : join_first;
  assign drop_first_next   = source_grant[SOURCE_DROP] ? encode8(drop_grant) + 3'd1 : drop_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_waiting <= '0;
      drop_waiting <= '0;
      join_first   <= '0;
      drop_first   <= '0;
      join_grant   <= '0;
      drop_grant   <= '0;
    end else begin
      join_waiting <= join_waiting_next;
      drop_waiting <= drop_waiting_next;
      join_first   <= join_first_next;
      drop_first   <= drop_first_next;
      join_grant   <= grant_round_robin(join_waiting_next, join_first_next);
      drop_grant   <= grant_round_robin(drop_waiting_next, drop_first_next);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (join_post[n]) begin
        join_full[n]   <= notice_status[0];
        join_stripe[n] <= notice_stripe;
        join_tag[n]    <= notice_tag;
        join_gen[n]    <= notice_generation;
        join_slot[n]   <= notice_slot;
      end
      if (drop_post[n]) begin
        drop_stripe[n] <= notice_stripe;
        drop_slot[n]   <= notice_slot;
      end
    end
  end

  assign join_rsp_free = ~join_waiting;
  assign drop_free     = ~drop_waiting;

  // ==========================================================================
  // Rebuild response buffer
  // ==========================================================================

  logic         rebuild_busy;
  logic         rebuild_have_parity;
  logic         rebuild_have_member;
  logic         rebuild_data_sent;
  logic [2:0]   rebuild_dest;
  logic [8:0]   rebuild_number;
  logic [511:0] rebuild_word;
  logic         rebuild_word_error;
  logic [111:0] rebuild_entry;
  logic         rebuild_entry_error;
  logic         rebuild_entry_live;
  logic         rebuild_ready;
  logic         parity_capture;
  logic         member_capture;
  logic         parity_clk;
  logic         member_clk;

  assign parity_capture = rebuild_busy & !rebuild_have_parity & rebuild_parity_valid;
  assign member_capture = rebuild_busy & !rebuild_have_member & rebuild_member_valid;

  // The response is ready when busy and both halves are held. The flag is
  // registered from the next state of those three, so the arbiter and the
  // wide data select start from flops. Each use has its own copy.
  logic rebuild_ready_next;
  logic rebuild_ready_wide;

  assign rebuild_ready_next = rebuild_busy
                            & (rebuild_have_parity | rebuild_parity_valid)
                            & (rebuild_have_member | rebuild_member_valid)
                            & !(source_grant[SOURCE_REBUILD] & rebuild_data_sent);

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuild_ready <= 1'b0;
    end else begin
      rebuild_ready <= rebuild_ready_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuild_ready_wide <= 1'b0;
    end else begin
      rebuild_ready_wide <= rebuild_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuild_busy        <= 1'b0;
      rebuild_have_parity <= 1'b0;
      rebuild_have_member <= 1'b0;
      rebuild_data_sent   <= 1'b0;
    end else if (!rebuild_busy) begin
      rebuild_busy        <= rebuild_start;
      rebuild_have_parity <= 1'b0;
      rebuild_have_member <= 1'b0;
      rebuild_data_sent   <= 1'b0;
    end else begin
      rebuild_have_parity <= rebuild_have_parity | rebuild_parity_valid;
      rebuild_have_member <= rebuild_have_member | rebuild_member_valid;
      if (source_grant[SOURCE_REBUILD]) begin
        rebuild_data_sent <= 1'b1;
        rebuild_busy      <= !rebuild_data_sent;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rebuild_busy & rebuild_start) begin
      rebuild_dest   <= rebuild_node;
      rebuild_number <= rebuild_stripe;
    end
  end

  pse_clock_gate u_gate_parity (
    .clk         (clk),
    .enable      (parity_capture),
    .test_enable (test_mode),
    .gated_clk   (parity_clk)
  );

  pse_clock_gate u_gate_member (
    .clk         (clk),
    .enable      (member_capture),
    .test_enable (test_mode),
    .gated_clk   (member_clk)
  );

  always_ff @(posedge parity_clk) begin
    rebuild_word       <= rebuild_parity;
    rebuild_word_error <= rebuild_parity_error;
  end

  always_ff @(posedge member_clk) begin
    rebuild_entry       <= rebuild_member_entry;
    rebuild_entry_error <= rebuild_member_error;
    rebuild_entry_live  <= rebuild_member_live;
  end

  assign tx_rebuild_free = !rebuild_busy;

  // ==========================================================================
  // Source arbiter
  // ==========================================================================

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [7:0]       source_request;
  logic [2:0]       source_first;
  logic             queue_room;
  logic             queue_write;

  assign queue_room = (entry_valid & write_pointer) == '0;

  always_comb begin
    source_request                 = '0;
    source_request[SOURCE_LOCAL]   = local_valid;
    source_request[SOURCE_RREQ]    = rreq_valid;
    source_request[SOURCE_JOIN]    = join_waiting != 8'd0;
    source_request[SOURCE_DROP]    = drop_waiting != 8'd0;
    source_request[SOURCE_REBUILD] = rebuild_ready;
  end

  assign source_grant = grant_round_robin(source_request, source_first) & {8{queue_room}};
  assign queue_write  = queue_room & (source_request != 8'd0);
  // The ready is the grant that local would get if it asked, so it never
  // depends on local_valid.
  logic [7:0] local_view;

  assign local_view  = grant_round_robin(source_request | (8'd1 << SOURCE_LOCAL), source_first) & {8{queue_room}};
  assign local_ready = local_view[SOURCE_LOCAL];
  assign rreq_ready   = source_grant[SOURCE_RREQ];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_first <= '0;
    end else if (queue_write) begin
      source_first <= encode8(source_grant) + 3'd1;
    end
  end

  // ==========================================================================
  // Message build
  // ==========================================================================

  logic [2:0]   write_type;
  logic [2:0]   write_node;
  logic [8:0]   write_arg;
  logic [8:0]   write_second_arg;
  logic [255:0] write_low;
  logic [140:0] write_fields;
  logic [255:0] write_high;
  logic         local_delta;
  logic [2:0]   join_node;
  logic [42:0]  join_fields;
  logic [8:0]   join_number;
  logic [2:0]   drop_node;
  logic [42:0]  drop_fields;
  logic [8:0]   drop_number;

  assign local_delta = local_type != TYPE_JOIN_REQ;
  assign join_node   = encode8(join_grant);
  assign drop_node   = encode8(drop_grant);

  always_comb begin
    join_fields = '0;
    join_number = '0;
    drop_fields = '0;
    drop_number = '0;
    for (int n = 0; n < 8; n++) begin
      if (join_grant[n]) begin
        join_fields = join_fields | {join_slot[n], join_gen[n], 6'd0, 1'b0, join_full[n], 3'd0, join_tag[n]};
        join_number = join_number | join_stripe[n];
      end
      if (drop_grant[n]) begin
        drop_fields = drop_fields | {drop_slot[n], 16'd0, 6'd0, STATUS_DROPPED, 3'd0, 5'd0};
        drop_number = drop_number | drop_stripe[n];
      end
    end
  end

  // Only the two-beat sources fill bits 255:141 of the low half and the high
  // half. Which of them the arbiter would take depends on source_first alone,
  // so those bits are selected without the grant and its wide fanout. A
  // one-beat entry never sends them (see the output registers).
  logic local_two_beats;
  logic rebuild_two_beats;
  logic wide_from_rebuild;

  assign local_two_beats   = local_valid & local_delta;
  assign rebuild_two_beats = rebuild_ready_wide & !rebuild_data_sent;
  assign wide_from_rebuild = rebuild_two_beats & (!local_two_beats | ((source_first >= 3'd1) & (source_first <= 3'd4)));
  assign write_low  = {wide_from_rebuild ? rebuild_word[255:141] : local_data[255:141], write_fields};
  assign write_high = wide_from_rebuild ? rebuild_word[511:256] : local_data[511:256];

  always_comb begin
    write_type       = '0;
    write_node       = '0;
    write_arg        = '0;
    write_second_arg = '0;
    write_fields     = '0;
    if (source_grant[SOURCE_LOCAL]) begin
      write_node = local_node;
      if (local_delta) begin
        write_type       = TYPE_DELTA_LO;
        write_arg        = local_stripe;
        write_second_arg = {local_leave, 3'd0, local_tag};
        write_fields     = local_data[140:0];
      end else begin
        write_type       = TYPE_JOIN_REQ;
        write_arg        = {4'd0, local_tag};
        write_fields     = {130'd0, local_slot};
      end
    end
    if (source_grant[SOURCE_RREQ]) begin
      write_type = TYPE_RBLD_REQ;
      write_node = rreq_holder;
      write_arg  = rreq_stripe;
    end
    if (source_grant[SOURCE_JOIN]) begin
      write_type       = TYPE_JOIN_RSP;
      write_node       = join_node;
      write_arg        = join_number;
      write_fields     = {98'd0, join_fields};
    end
    if (source_grant[SOURCE_DROP]) begin
      write_type       = TYPE_JOIN_RSP;
      write_node       = drop_node;
      write_arg        = drop_number;
      write_fields     = {98'd0, drop_fields};
    end
    if (source_grant[SOURCE_REBUILD]) begin
      write_node       = rebuild_dest;
      write_arg        = rebuild_number;
      write_second_arg = rebuild_number;
      if (rebuild_data_sent) begin
        write_type       = TYPE_RBLD_MEMBER;
        write_fields     = {26'd0, rebuild_entry_live, rebuild_entry_error, rebuild_word_error, rebuild_entry};
      end else begin
        write_type       = TYPE_RBLD_DATA;
        write_fields     = rebuild_word[140:0];
      end
    end
  end

  // ==========================================================================
  // Queue entries
  // ==========================================================================

  logic [2:0]   entry_type       [DEPTH];
  logic [2:0]   entry_node       [DEPTH];
  logic [8:0]   entry_arg        [DEPTH];
  logic [8:0]   entry_second_arg [DEPTH];
  logic [255:0] entry_low        [DEPTH];
  logic [255:0] entry_high       [DEPTH];
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clk;

  // The entry at the write pointer is clocked in every cycle in which it is
  // free, whether or not a message is written, so that the gate enable comes
  // from two flops and not from the arbiter. A free entry is never read, and
  // only queue_write marks it valid. A one-beat entry never reads its high
  // half.
  assign entry_enable = write_pointer & ~entry_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    pse_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    logic [2:0]   type_q;
    logic [2:0]   node_q;
    logic [8:0]   arg_q;
    logic [8:0]   second_arg_q;
    logic [255:0] low_q;
    logic [255:0] high_q;

    always_ff @(posedge entry_clk[i]) begin
      type_q       <= write_type;
      node_q       <= write_node;
      arg_q        <= write_arg;
      second_arg_q <= write_second_arg;
      low_q        <= write_low;
      high_q       <= write_high;
    end

    assign entry_type[i]       = type_q;
    assign entry_node[i]       = node_q;
    assign entry_arg[i]        = arg_q;
    assign entry_second_arg[i] = second_arg_q;
    assign entry_low[i]        = low_q;
    assign entry_high[i]       = high_q;
  end

  // ==========================================================================
  // Messages left for the purged node
  // ==========================================================================

  // Entries already queued for the purged node are not removed. They leave in
  // order and the hub discards them while it holds that node's port down, so
  // the purge waits until none is left. Each entry's match is registered,
  // which keeps the compare off the queue's own paths. The match of an entry
  // written in the last cycle is not yet known, so such an entry counts as
  // waiting.
  logic [DEPTH-1:0] entry_purged;
  logic [DEPTH-1:0] entry_settled;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_purged[i] <= purge_node_hot[entry_node[i]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_settled <= '0;
      purge_waiting <= 1'b0;
    end else begin
      entry_settled <= entry_valid;
      purge_waiting <= ((entry_valid & (entry_purged | ~entry_settled)) != '0)
                     | (rebuild_busy & purge_node_hot[rebuild_dest]);
    end
  end

  // ==========================================================================
  // Queue head
  // ==========================================================================

  logic         head_valid;
  logic [2:0]   head_type;
  logic [2:0]   head_node;
  logic [8:0]   head_arg;
  logic [8:0]   head_second_arg;
  logic [255:0] head_low;
  logic [255:0] head_high;
  logic         head_two_beats;
  logic         head_release;

  always_comb begin
    head_valid      = 1'b0;
    head_type       = '0;
    head_node       = '0;
    head_arg        = '0;
    head_second_arg = '0;
    head_low        = '0;
    head_high       = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_valid      = head_valid | (read_pointer[i] & entry_valid[i]);
      head_type       = head_type | (entry_type[i] & {3{read_pointer[i]}});
      head_node       = head_node | (entry_node[i] & {3{read_pointer[i]}});
      head_arg        = head_arg | (entry_arg[i] & {9{read_pointer[i]}});
      head_second_arg = head_second_arg | (entry_second_arg[i] & {9{read_pointer[i]}});
      head_low        = head_low | (entry_low[i] & {256{read_pointer[i]}});
      head_high       = head_high | (entry_high[i] & {256{read_pointer[i]}});
    end
  end

  assign head_two_beats = (head_type == TYPE_DELTA_LO) | (head_type == TYPE_RBLD_DATA);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
    end else begin
      entry_valid <= (entry_valid & ~(read_pointer & {DEPTH{head_release}})) |
                     (write_pointer & {DEPTH{queue_write}});
      if (queue_write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (head_release) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
    end
  end

  // ==========================================================================
  // Beat selection
  // ==========================================================================

  logic second_pending;
  logic prefer_error;
  logic can_start;
  logic send_second;
  logic take_head;
  logic take_error;
  logic take_none;
  logic carry_ack;
  logic beat_out;

  assign can_start   = main_ready & !second_pending & (hub_credits != 4'd0);
  assign send_second = second_pending;
  assign take_head   = can_start & head_valid & (!offer_valid[1] | !prefer_error);
  assign take_error  = can_start & offer_valid[1] & (!head_valid | prefer_error);
  assign take_none   = can_start & !head_valid & !offer_valid[1] & offer_valid[0];
  assign carry_ack   = offer_valid[0] & (send_second | take_head | take_none);
  assign beat_out    = send_second | take_head | take_error | take_none;

  assign offer_taken[0] = carry_ack;
  assign offer_taken[1] = take_error;
  assign spend_credit   = take_head | take_error | take_none;
  assign head_release   = send_second | (take_head & !head_two_beats);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      prefer_error   <= 1'b0;
    end else begin
      second_pending <= take_head & head_two_beats;
      if (take_head) begin
        prefer_error <= 1'b1;
      end else if (take_error) begin
        prefer_error <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic [23:0]  header_next;
  logic [255:0] data_next;
  logic [8:0]   ack_field;
  logic         data_clk;

  assign ack_field = {carry_ack, offer_index[0]};

  always_comb begin
    header_next = '0;
    if (send_second) begin
      header_next = {(head_type == TYPE_DELTA_LO) ? TYPE_DELTA_HI : TYPE_RBLD_DATA, head_node, head_second_arg, ack_field};
    end else if (take_head) begin
      header_next = {head_type, head_node, head_arg, ack_field};
    end else if (take_error) begin
      header_next = {TYPE_NONE, offer_index[1][7:5], 9'h100, 1'b1, offer_index[1]};
    end else if (take_none) begin
      header_next = {TYPE_NONE, offer_index[0][7:5], 9'h000, 1'b1, offer_index[0]};
    end
  end

  always_comb begin
    data_next = '0;
    if (send_second) begin
      data_next = head_high;
    end else if (take_head) begin
      data_next = {head_low[255:141] & {115{head_two_beats}}, head_low[140:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_out_valid  <= 1'b0;
      peer_out_header <= '0;
      error_ack_sent  <= 1'b0;
    end else begin
      peer_out_valid  <= beat_out;
      peer_out_header <= header_next;
      error_ack_sent  <= take_error;
    end
  end

  pse_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (beat_out),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    peer_out_data <= data_next;
  end

endmodule
