// ============================================================================
// pse_intake.sv : cache delta intake, lookup and join control
// ============================================================================

module pse_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         main_ready,
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_node_hot,
  input  logic [7:0]   cfg_holders,
  input  logic [7:0]   failed_mask,

  // cache intake pins
  input  logic         cache_valid,
  input  logic         cache_last,
  input  logic         cache_leave,
  input  logic [10:0]  cache_slot,
  input  logic [255:0] cache_data,
  output logic         cache_ready,

  // map lookup
  input  logic         lookup_ready,
  output logic         lookup_valid,
  output logic [10:0]  lookup_slot,
  input  logic         result_valid,
  input  logic [10:0]  result_slot,
  input  logic         result_entry_valid,
  input  logic         result_lost,
  input  logic [2:0]   result_holder,
  input  logic [8:0]   result_stripe,
  input  logic [15:0]  result_generation,

  // map writes
  input  logic         mapw_ready,
  output logic         mapw_valid,
  output logic [10:0]  mapw_slot,
  output logic         mapw_entry_valid,
  output logic         mapw_lost,
  output logic [2:0]   mapw_holder,
  output logic [8:0]   mapw_stripe,
  output logic [15:0]  mapw_generation,

  // tag allocation
  input  logic         alloc_ready,
  input  logic [4:0]   alloc_tag,
  output logic         alloc_valid,
  output logic [2:0]   alloc_holder,
  output logic [10:0]  alloc_slot,
  output logic         alloc_leave,
  output logic         alloc_join,
  output logic         release_valid,
  output logic [4:0]   release_tag,

  // tag completions
  input  logic         done_valid,
  input  logic [4:0]   done_tag,
  input  logic [10:0]  done_slot,
  input  logic         done_leave,
  input  logic         done_join,
  input  logic         done_error,
  input  logic [2:0]   done_holder,

  // completions without a tag
  input  logic         direct_ready,
  output logic         direct_valid,
  output logic [10:0]  direct_slot,

  // messages to the holders
  input  logic         local_ready,
  output logic         local_valid,
  output logic [2:0]   local_type,
  output logic [2:0]   local_node,
  output logic [8:0]   local_stripe,
  output logic [4:0]   local_tag,
  output logic         local_leave,
  output logic [10:0]  local_slot,
  output logic [511:0] local_data,

  // join responses
  input  logic         join_rsp_valid,
  input  logic [2:0]   join_rsp_holder,
  input  logic [1:0]   join_rsp_status,
  input  logic [8:0]   join_rsp_stripe,
  input  logic [4:0]   join_rsp_tag,
  input  logic [15:0]  join_rsp_generation,
  input  logic [10:0]  join_rsp_slot,

  // purge of a failed member
  input  logic [7:0]   purge_hot,
  output logic         purge_waiting,

  output logic         lost_marked,
  output logic         protocol_error
);
  localparam logic [1:0] LOOKUP_NEED  = 2'd0;
  localparam logic [1:0] LOOKUP_SENT  = 2'd1;
  localparam logic [1:0] LOOKUP_READY = 2'd2;

  localparam logic [1:0] KIND_NONE  = 2'd0;
  localparam logic [1:0] KIND_VALID = 2'd1;
  localparam logic [1:0] KIND_LOST  = 2'd2;

  localparam logic [1:0] JOIN_IDLE  = 2'd0;
  localparam logic [1:0] JOIN_REQ   = 2'd1;
  localparam logic [1:0] JOIN_WAIT  = 2'd2;
  localparam logic [1:0] JOIN_WRITE = 2'd3;

  localparam logic [1:0] STATUS_JOINED  = 2'd0;
  localparam logic [1:0] STATUS_FULL    = 2'd1;
  localparam logic [1:0] STATUS_DROPPED = 2'd2;

  localparam logic [2:0] TYPE_DELTA    = 3'd1;
  localparam logic [2:0] TYPE_JOIN_REQ = 3'd3;

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  // Four line buffers hold the line FIFO (up to three lines) and the side
  // buffer (two lines), four lines at most together. Lines move between the
  // two by index only.
  logic [3:0]   line_busy;
  logic [3:0]   line_complete;
  logic [3:0]   line_leave;
  logic [3:0]   line_fail;
  logic [10:0]  line_slot    [4];
  logic [1:0]   line_lookup  [4];
  logic [1:0]   line_kind    [4];
  logic [2:0]   line_holder  [4];
  logic [8:0]   line_stripe  [4];
  logic [255:0] line_low     [4];
  logic [255:0] line_high    [4];

  logic [1:0]   fifo_index   [3];
  logic [1:0]   fifo_count;
  logic [1:0]   side_index   [2];
  logic [1:0]   side_count;

  logic [1:0]   receive_index;
  logic [1:0]   fifo_count_next;
  logic [1:0]   side_count_next;
  logic         fifo_pop;
  logic         side_remove;

  // ==========================================================================
  // Beat intake
  // ==========================================================================

  // The beat is registered on entry, because the cache pins arrive half a
  // period late. The buffers work from the registered beat one cycle later.
  logic         pin_fire;
  logic         pin_first;
  logic         pin_receiving;
  logic         pin_receiving_next;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic         beat_leave;
  logic [10:0]  beat_slot;
  logic [255:0] beat_data;

  assign pin_fire           = cache_valid && cache_ready;
  assign pin_first          = pin_fire && !pin_receiving;
  assign pin_receiving_next = pin_first ? !cache_last : (pin_receiving && !(pin_fire && cache_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid    <= 1'b0;
      pin_receiving <= 1'b0;
    end else begin
      beat_valid    <= pin_fire;
      pin_receiving <= pin_receiving_next;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= !pin_receiving;
    beat_last  <= cache_last;
    beat_leave <= cache_leave;
    beat_slot  <= cache_slot;
  end

  // The entry data register loads in every cycle of cache_ready, so its gate
  // enable comes from a flop.
  logic entry_clk;

  pse_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (cache_ready),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    beat_data <= cache_data;
  end

  logic       first_beat;
  logic       last_beat;
  logic [1:0] free_index;

  assign first_beat = beat_valid && beat_first;
  assign last_beat  = beat_valid && !beat_first;

  always_comb begin
    free_index = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (!line_busy[b]) begin
        free_index = 2'(b);
      end
    end
  end

  // line data registers
  for (genvar b = 0; b < 4; b++) begin : g_line
    logic low_clk;
    logic high_clk;

    pse_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (first_beat && free_index == 2'(b)),
      .test_enable (test_mode),
      .gated_clk   (low_clk)
    );

    pse_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (last_beat && receive_index == 2'(b)),
      .test_enable (test_mode),
      .gated_clk   (high_clk)
    );

    logic [255:0] low_data;
    logic [255:0] high_data;

    always_ff @(posedge low_clk) begin
      low_data <= beat_data;
    end

    always_ff @(posedge high_clk) begin
      high_data <= beat_data;
    end

    assign line_low[b]  = low_data;
    assign line_high[b] = high_data;
  end

  // ==========================================================================
  // Slots in flight
  // ==========================================================================

  logic [1:0]  join_state;
  logic [10:0] join_slot;
  logic [2:0]  join_holder;
  logic [4:0]  join_tag;
  logic [7:0]  join_tried;
  logic [2:0]  join_pointer;
  logic [8:0]  join_stripe;
  logic [15:0] join_generation;

  logic [7:0]  leave_valid;
  logic [7:0]  leave_clear;
  logic [10:0] leave_slot [8];
  logic        leave_full;

  assign leave_full = &leave_valid;

  // Slot equality between the line buffers is registered when a line is
  // written, because the slot of a busy line never changes.
  logic [3:0] same_slot [4];
  logic [3:0] cache_same;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cache_same[c] = beat_slot == line_slot[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      same_slot[b][b] <= 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (c != b && first_beat && free_index == 2'(b)) begin
          same_slot[b][c] <= cache_same[c];
          same_slot[c][b] <= cache_same[c];
        end
      end
    end
  end

  // Matches of each line against the join slot and the leave slots are kept
  // as flags, set when either side is written, to keep the slot compares off
  // the decision path.
  logic [3:0] join_match;
  logic [7:0] leave_match [4];
  logic [3:0] line_in_flight;
  logic       leave_start;
  logic [2:0] leave_free_index;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      line_in_flight[b] = (join_state != JOIN_IDLE && join_match[b]) || |(leave_valid & leave_match[b]);
    end
  end

  logic [3:0] line_in_side;
  logic [3:0] line_side_match;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      line_in_side[b] = (side_count != 2'd0 && side_index[0] == 2'(b)) ||
                        (side_count == 2'd2 && side_index[1] == 2'(b));

      line_side_match[b] = (side_count != 2'd0 && same_slot[b][side_index[0]]) ||
                           (side_count == 2'd2 && same_slot[b][side_index[1]]);
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic       pipe1_valid;
  logic [1:0] pipe1_index;
  logic       pipe2_valid;
  logic [1:0] pipe2_index;

  logic [3:0] result_here;
  logic [3:0] line_ready;
  logic [1:0] line_result_kind [4];
  logic [1:0] result_kind;

  assign result_kind = result_lost        ? KIND_LOST  :
                       result_entry_valid ? KIND_VALID : KIND_NONE;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      result_here[b] = result_valid && pipe2_valid && pipe2_index == 2'(b) && line_lookup[b] == LOOKUP_SENT;
      line_ready[b]  = result_here[b] || line_lookup[b] == LOOKUP_READY;
      if (result_here[b]) begin
        line_result_kind[b] = result_kind;
      end else begin
        line_result_kind[b] = line_kind[b];
      end
    end
  end

  // A parked line is eligible only when its slot is out of flight and no
  // older parked line of the same slot remains. The request is chosen from
  // the registers of one cycle and issued from a register in the next, so
  // the map address does not wait for the line state. A line that changes in
  // that cycle is harmless to read, because every map write of a slot sends
  // its lines back to a new lookup. The slot is taken from the buffer in the
  // cycle of issue.
  logic       side_second_free;
  logic       drop_pending;
  logic       drop_pending_next;
  logic       lookup_fire;
  logic       request_valid;
  logic [1:0] request_index;
  logic [1:0] lookup_index;

  assign side_second_free = !same_slot[side_index[1]][side_index[0]];
  assign lookup_fire      = lookup_valid && lookup_ready;

  always_comb begin
    request_valid = 1'b0;
    request_index = free_index;
    if (first_beat) begin
      request_valid = 1'b1;
      request_index = free_index;
    end
    for (int p = 2; p >= 0; p--) begin
      if (2'(p) < fifo_count && line_lookup[fifo_index[p]] == LOOKUP_NEED) begin
        request_valid = 1'b1;
        request_index = fifo_index[p];
      end
    end
    if (side_count == 2'd2 && side_second_free && line_lookup[side_index[1]] == LOOKUP_NEED &&
        !line_fail[side_index[1]] && !line_in_flight[side_index[1]]) begin
      request_valid = 1'b1;
      request_index = side_index[1];
    end
    if (side_count != 2'd0 && line_lookup[side_index[0]] == LOOKUP_NEED &&
        !line_fail[side_index[0]] && !line_in_flight[side_index[0]]) begin
      request_valid = 1'b1;
      request_index = side_index[0];
    end

    // the map port takes one lookup every two cycles, and drop notices first
    if (lookup_fire || drop_pending_next) begin
      request_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_index <= request_index;
  end

  assign lookup_slot = line_slot[lookup_index];

  // ==========================================================================
  // Join target
  // ==========================================================================

  logic [7:0] join_rotation;
  logic [7:0] join_eligible;
  logic [2:0] join_target;

  // The failed mask stays unregistered, so a holder is skipped from the
  // cycle it is declared failed.
  always_ff @(posedge clk) begin
    join_rotation <= cfg_holders & ~cfg_node_hot;
  end

  assign join_eligible = join_rotation & ~failed_mask & ~join_tried;

  always_comb begin
    join_target = join_pointer;
    for (int k = 7; k >= 0; k--) begin
      if (join_eligible[3'(join_pointer + 3'(k))]) begin
        join_target = 3'(join_pointer + 3'(k));
      end
    end
  end

  // ==========================================================================
  // Line decisions
  // ==========================================================================

  // One action per cycle: the join engine first, then the oldest parked
  // line, then the FIFO head.
  logic       join_send;
  logic       join_round_failed;
  logic       act_send;
  logic       act_direct;
  logic       act_park;
  logic       act_start_join;
  logic       act_side;
  logic       act_fifo;
  logic [1:0] act_index;
  logic       act_position;

  logic [1:0] side_can;
  logic [1:0] side_send;
  logic [1:0] side_direct;
  logic [1:0] side_join;
  logic       fifo_send;
  logic       fifo_direct;
  logic       fifo_park;
  logic       fifo_join;
  logic       send_room;

  // A message is decided while the output stage will have an entry free for
  // it one cycle later and a tag is ready. The room is counted from
  // registers only, to keep local_ready off the line decision and the tag
  // allocation.
  logic       load_valid;
  logic [1:0] out_count;
  logic       out_free;

  assign out_free  = 3'(out_count) + 3'(load_valid) <= 3'd1;
  assign send_room = alloc_ready && out_free;

  // Line conditions are formed for every buffer in parallel and selected by
  // position afterwards, to keep the buffer muxes off the decision path.
  logic       result_usable;
  logic [3:0] line_valid_entry;
  logic [3:0] line_open;
  logic [3:0] line_send_ok;
  logic [3:0] line_direct_ok;
  logic [3:0] line_join_ok;
  logic [3:0] line_park_ok;

  assign result_usable = result_kind == KIND_VALID && !failed_mask[result_holder];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (result_here[b]) begin
        line_valid_entry[b] = result_usable;
      end else begin
        line_valid_entry[b] = line_kind[b] == KIND_VALID && !failed_mask[line_holder[b]];
      end
      line_open[b]      = line_complete[b] && !line_in_flight[b];
      line_send_ok[b]   = line_open[b] && line_ready[b] && line_valid_entry[b] && !(line_leave[b] && leave_full);
      line_direct_ok[b] = line_open[b] && line_ready[b] && !line_valid_entry[b] &&
                          (line_result_kind[b] != KIND_NONE || line_leave[b]);
      line_join_ok[b]   = line_open[b] && line_ready[b] && line_result_kind[b] == KIND_NONE && !line_leave[b];
      line_park_ok[b]   = line_complete[b] &&
                          (line_in_flight[b] || line_side_match[b] ||
                           (line_ready[b] && line_result_kind[b] == KIND_NONE && !line_leave[b]));
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [1:0] b;
      logic       position_ok;
      b              = side_index[p];
      position_ok    = 2'(p) < side_count && (p == 0 || side_second_free);
      side_send[p]   = position_ok && !line_fail[b] && line_send_ok[b] && send_room;
      side_direct[p] = position_ok && direct_ready && (line_direct_ok[b] || (line_open[b] && line_fail[b]));
      side_join[p]   = position_ok && !line_fail[b] && line_join_ok[b] && join_state == JOIN_IDLE;
      side_can[p]    = side_send[p] || side_direct[p] || side_join[p];
    end
  end

  always_comb begin
    logic [1:0] b;
    logic       head_ok;
    b           = fifo_index[0];
    head_ok     = fifo_count != 2'd0;
    fifo_park   = head_ok && side_count != 2'd2 && line_park_ok[b];
    fifo_join   = head_ok && side_count != 2'd2 && line_join_ok[b] && !line_side_match[b] && join_state == JOIN_IDLE;
    fifo_send   = head_ok && line_send_ok[b] && !line_side_match[b] && send_room;
    fifo_direct = head_ok && line_direct_ok[b] && !line_side_match[b] && direct_ready;
  end

  assign join_round_failed = join_state == JOIN_REQ && join_eligible == 8'd0;
  assign join_send         = join_state == JOIN_REQ && join_eligible != 8'd0 && send_room;

  always_comb begin
    act_side       = 1'b0;
    act_fifo       = 1'b0;
    act_position   = 1'b0;
    act_index      = fifo_index[0];
    act_send       = 1'b0;
    act_direct     = 1'b0;
    act_park       = 1'b0;
    act_start_join = 1'b0;
    if (join_send || join_round_failed) begin
      act_index = fifo_index[0];
    end else if (side_can[0] || side_can[1]) begin
      act_side       = 1'b1;
      act_position   = !side_can[0];
      act_index      = side_index[act_position];
      act_send       = side_send[act_position];
      act_direct     = side_direct[act_position];
      act_start_join = side_join[act_position];
    end else if (fifo_send || fifo_direct || fifo_park) begin
      act_fifo       = 1'b1;
      act_send       = fifo_send;
      act_direct     = fifo_direct;
      act_park       = fifo_park;
      act_start_join = fifo_join;
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // A decided message is registered in the load stage with its buffer
  // index, and its line and fields are copied into the output stage in the
  // next cycle, so the wide selects come from registers. The line buffer is
  // freed by the decision but cannot be written again before the end of
  // that next cycle, and the join fields are stable by then.
  logic         out_load;
  logic [1:0]   load_index;
  logic         load_join;
  logic [2:0]   load_type;
  logic [2:0]   load_node;
  logic [8:0]   load_stripe;
  logic [4:0]   load_tag;
  logic         load_leave;
  logic [10:0]  load_slot;
  logic [511:0] load_data;

  assign out_load = join_send || act_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= out_load;
    end
  end

  always_ff @(posedge clk) begin
    load_index <= act_index;
    load_join  <= join_send;
    load_tag   <= alloc_tag;
  end

  assign load_type   = load_join ? TYPE_JOIN_REQ : TYPE_DELTA;
  assign load_node   = load_join ? join_holder : line_holder[load_index];
  assign load_stripe = line_stripe[load_index];
  assign load_leave  = !load_join && line_leave[load_index];
  assign load_slot   = load_join ? join_slot : line_slot[load_index];
  assign load_data   = {line_high[load_index], line_low[load_index]};

  // Two entries are written in turn and read in turn. The write enables
  // come from registers and never see local_ready, which only moves the read
  // side.
  logic       write_entry;
  logic       read_entry;
  logic       out_take;
  logic       out_valid;
  logic [1:0] out_count_next;

  assign out_take       = out_valid && local_ready;
  assign out_count_next = out_count + 2'(load_valid) - 2'(out_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count   <= '0;
      out_valid   <= 1'b0;
      write_entry <= 1'b0;
      read_entry  <= 1'b0;
    end else begin
      out_count <= out_count_next;
      out_valid <= out_count_next != 2'd0;
      if (load_valid) begin
        write_entry <= !write_entry;
      end
      if (out_take) begin
        read_entry <= !read_entry;
      end
    end
  end

  logic [2:0]   entry_type   [2];
  logic [2:0]   entry_node   [2];
  logic [8:0]   entry_stripe [2];
  logic [4:0]   entry_tag    [2];
  logic         entry_leave  [2];
  logic [10:0]  entry_slot   [2];
  logic [511:0] entry_data   [2];

  for (genvar e = 0; e < 2; e++) begin : g_out
    logic entry_write;
    logic header_clk;
    logic data_clk;

    assign entry_write = load_valid && write_entry == 1'(e);

    pse_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gated_clk   (header_clk)
    );

    pse_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    logic [2:0]   type_q;
    logic [2:0]   node_q;
    logic [8:0]   stripe_q;
    logic [4:0]   tag_q;
    logic         leave_q;
    logic [10:0]  slot_q;
    logic [511:0] data_q;

    always_ff @(posedge header_clk) begin
      type_q   <= load_type;
      node_q   <= load_node;
      stripe_q <= load_stripe;
      tag_q    <= load_tag;
      leave_q  <= load_leave;
      slot_q   <= load_slot;
    end

    always_ff @(posedge data_clk) begin
      data_q <= load_data;
    end

    assign entry_type[e]   = type_q;
    assign entry_node[e]   = node_q;
    assign entry_stripe[e] = stripe_q;
    assign entry_tag[e]    = tag_q;
    assign entry_leave[e]  = leave_q;
    assign entry_slot[e]   = slot_q;
    assign entry_data[e]   = data_q;
  end

  assign local_valid  = out_valid;
  assign local_type   = entry_type[read_entry];
  assign local_node   = entry_node[read_entry];
  assign local_stripe = entry_stripe[read_entry];
  assign local_tag    = entry_tag[read_entry];
  assign local_leave  = entry_leave[read_entry];
  assign local_slot   = entry_slot[read_entry];
  assign local_data   = entry_data[read_entry];

  // ==========================================================================
  // Messages left for the purged node
  // ==========================================================================

  // A message to a node decided before FAIL_HOLDER of that node can still
  // wait here while the hub keeps the credits, so the purge of the node
  // waits until none is left. The purged node is registered on arrival from
  // the membership unit. Each entry's match is a flop, loaded from the load
  // stage when the entry is written, which keeps the compare off the output
  // stage's own enables.
  logic [7:0] purge_node_hot;
  logic       load_purged;
  logic [1:0] entry_purged;
  logic [1:0] entry_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purge_node_hot <= 8'd0;
    end else begin
      purge_node_hot <= purge_hot;
    end
  end

  assign load_purged = purge_node_hot[load_node];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (load_valid && write_entry == 1'(e)) begin
        entry_purged[e] <= load_purged;
      end else begin
        entry_purged[e] <= purge_node_hot[entry_node[e]];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_held[e] = out_count == 2'd2 || (out_count == 2'd1 && read_entry == 1'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purge_waiting <= 1'b0;
    end else begin
      purge_waiting <= (load_valid && load_purged) || (entry_held & entry_purged) != 2'd0;
    end
  end

  // ==========================================================================
  // Tags and direct completions
  // ==========================================================================

  // The tag is taken when the message enters the output stage.
  assign alloc_valid  = out_load;
  assign alloc_holder = load_node;
  assign alloc_slot   = load_slot;
  assign alloc_leave  = load_leave;
  assign alloc_join   = load_join;

  assign direct_valid = act_direct;
  assign direct_slot  = line_slot[load_index];

  // ==========================================================================
  // Join responses
  // ==========================================================================

  // Join responses are registered on entry, since peer_rx decodes them from
  // its queue head at the far end of the port band.
  logic        rsp_valid;
  logic [2:0]  rsp_holder;
  logic [1:0]  rsp_status;
  logic [8:0]  rsp_stripe;
  logic [4:0]  rsp_tag;
  logic [15:0] rsp_generation;
  logic [10:0] rsp_slot;
  logic        rsp_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= join_rsp_valid;
    end
  end

  pse_clock_gate u_gate_rsp (
    .clk         (clk),
    .enable      (join_rsp_valid),
    .test_enable (test_mode),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_holder     <= join_rsp_holder;
    rsp_status     <= join_rsp_status;
    rsp_stripe     <= join_rsp_stripe;
    rsp_tag        <= join_rsp_tag;
    rsp_generation <= join_rsp_generation;
    rsp_slot       <= join_rsp_slot;
  end

  logic rsp_match;
  logic rsp_joined;
  logic rsp_full;
  logic rsp_dropped;
  logic join_failed;

  // An answer from a holder already marked failed is refused. Its join ends
  // as a full answer when the tag table completes the join tag.
  assign rsp_match   = join_state == JOIN_WAIT && rsp_tag == join_tag &&
                       rsp_holder == join_holder && rsp_slot == join_slot &&
                       !failed_mask[rsp_holder];
  assign rsp_joined  = rsp_valid && rsp_status == STATUS_JOINED && rsp_match;
  assign rsp_full    = rsp_valid && rsp_status == STATUS_FULL && rsp_match;
  assign rsp_dropped = rsp_valid && rsp_status == STATUS_DROPPED;
  assign join_failed = done_valid && done_join && join_state == JOIN_WAIT && done_tag == join_tag;

  assign release_valid = rsp_joined || rsp_full;
  assign release_tag   = join_tag;

  // ==========================================================================
  // Map writes
  // ==========================================================================

  // drop notice queue
  logic [10:0] drop_slot [4];
  logic [2:0]  drop_count;
  logic [2:0]  drop_count_next;
  logic        drop_pop;
  logic        drop_overflow;

  // An error acknowledgment means the parity lacks that delta, so the slot is
  // lost too. Completions of a failed holder are left to the map sweep.
  logic        error_done;
  logic [2:0]  drop_push;
  logic [2:0]  drop_space;

  assign error_done    = done_valid && done_error && !done_join && !failed_mask[done_holder];
  assign drop_push     = 3'(rsp_dropped) + 3'(error_done);
  assign drop_pending  = drop_count != 3'd0;
  assign drop_space    = 3'd4 - drop_count + 3'(drop_pop);
  assign drop_overflow = drop_push > drop_space;

  assign drop_count_next   = drop_overflow ? drop_count - 3'(drop_pop) : drop_count + drop_push - 3'(drop_pop);
  assign drop_pending_next = drop_count_next != 3'd0;

  logic       leave_write;
  logic [2:0] leave_write_index;
  logic       join_write;
  logic       join_write_lost;
  logic       mapw_fire;

  always_comb begin
    leave_write_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (leave_clear[i]) begin
        leave_write_index = 3'(i);
      end
    end
  end

  assign leave_write = |leave_clear;
  assign join_write  = join_state == JOIN_WRITE;
  assign mapw_valid  = drop_pending || join_write || leave_write;
  assign mapw_fire   = mapw_valid && mapw_ready;
  assign drop_pop    = drop_pending && mapw_ready;

  // A join whose holder is marked failed by the time of its map write is
  // written lost, so that no valid entry names a failed holder whatever the
  // order of this write and the failed-holder sweep.
  assign join_write_lost = join_write && failed_mask[join_holder];

  always_comb begin
    mapw_slot        = leave_slot[leave_write_index];
    mapw_entry_valid = 1'b0;
    mapw_lost        = 1'b0;
    mapw_holder      = '0;
    mapw_stripe      = '0;
    mapw_generation  = '0;
    if (drop_pending) begin
      mapw_slot = drop_slot[0];
      mapw_lost = 1'b1;
    end else if (join_write_lost) begin
      mapw_slot = join_slot;
      mapw_lost = 1'b1;
    end else if (join_write) begin
      mapw_slot        = join_slot;
      mapw_entry_valid = 1'b1;
      mapw_holder      = join_holder;
      mapw_stripe      = join_stripe;
      mapw_generation  = join_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_pop) begin
      drop_slot[0] <= drop_slot[1];
      drop_slot[1] <= drop_slot[2];
      drop_slot[2] <= drop_slot[3];
    end
    if (rsp_dropped && !drop_overflow) begin
      drop_slot[2'(drop_count - 3'(drop_pop))] <= rsp_slot;
    end
    if (error_done && !drop_overflow) begin
      drop_slot[2'(drop_count - 3'(drop_pop) + 3'(rsp_dropped))] <= done_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_marked    <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      lost_marked    <= drop_pop || (mapw_fire && join_write_lost && !drop_pending);
      protocol_error <= (rsp_valid && !rsp_joined && !rsp_full && !rsp_dropped) || drop_overflow;
    end
  end

  // ==========================================================================
  // Join engine
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_state   <= JOIN_IDLE;
      join_pointer <= '0;
    end else begin
      case (join_state)
        JOIN_IDLE: begin
          if (act_start_join) begin
            join_state <= JOIN_REQ;
          end
        end
        JOIN_REQ: begin
          if (join_round_failed) begin
            join_state <= JOIN_IDLE;
          end else if (join_send) begin
            join_state   <= JOIN_WAIT;
            join_pointer <= join_target + 3'd1;
          end
        end
        JOIN_WAIT: begin
          if (rsp_joined) begin
            join_state <= JOIN_WRITE;
          end else if (rsp_full || join_failed) begin
            join_state <= JOIN_REQ;
          end
        end
        default: begin
          if (mapw_fire && !drop_pending) begin
            join_state <= JOIN_IDLE;
          end
        end
      endcase
    end
  end

  // The join slot is written one cycle after the start from the registered
  // buffer index, to keep the line decision off its enables. Nothing reads
  // it in that cycle except the compare of a new first beat, which takes
  // the buffer's slot instead.
  logic join_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_started <= 1'b0;
    end else begin
      join_started <= act_start_join;
    end
  end

  always_ff @(posedge clk) begin
    if (join_started) begin
      join_slot <= line_slot[load_index];
    end
    if (act_start_join) begin
      join_tried <= '0;
    end
    if (join_send) begin
      join_holder <= join_target;
      join_tag    <= alloc_tag;
    end
    if (rsp_full || join_failed) begin
      join_tried[join_holder] <= 1'b1;
    end
    if (rsp_joined) begin
      join_stripe     <= rsp_stripe;
      join_generation <= rsp_generation;
    end
  end

  // ==========================================================================
  // Leaves in flight
  // ==========================================================================

  assign leave_start = act_send && line_leave[act_index];

  // leave slot written one cycle late
  logic       leave_pending;
  logic [2:0] leave_pending_entry;
  logic [1:0] leave_pending_line;

  always_comb begin
    leave_free_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!leave_valid[i]) begin
        leave_free_index = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_valid <= '0;
      leave_clear <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (done_valid && done_leave && !done_join && leave_valid[i] && !leave_clear[i] &&
            !(leave_pending && leave_pending_entry == 3'(i)) && leave_slot[i] == done_slot) begin
          leave_valid[i] <= !done_error;
          leave_clear[i] <= !done_error;
        end
        if (mapw_fire && !drop_pending && !join_write && leave_write_index == 3'(i)) begin
          leave_valid[i] <= 1'b0;
          leave_clear[i] <= 1'b0;
        end
        if (leave_start && leave_free_index == 3'(i)) begin
          leave_valid[i] <= 1'b1;
          leave_clear[i] <= 1'b0;
        end
      end
    end
  end

  // The slot of a new leave is written one cycle late from the registered
  // buffer index, to keep the line decision off the leave slot enables. The
  // buffer keeps its slot during that cycle. The entry still holds the slot
  // of its previous leave then, so acks skip it. Its own ack cannot come yet,
  // because its tag enters the tag table only in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_pending <= 1'b0;
    end else begin
      leave_pending <= leave_start;
    end
  end

  always_ff @(posedge clk) begin
    leave_pending_entry <= leave_free_index;
    leave_pending_line  <= act_index;
    if (leave_pending) begin
      leave_slot[leave_pending_entry] <= line_slot[leave_pending_line];
    end
  end

  // slot match flags
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (first_beat && free_index == 2'(b)) begin
        if (act_start_join) begin
          join_match[b] <= cache_same[act_index];
        end else if (join_started) begin
          join_match[b] <= cache_same[load_index];
        end else begin
          join_match[b] <= beat_slot == join_slot;
        end
        for (int i = 0; i < 8; i++) begin
          if (leave_start && leave_free_index == 3'(i)) begin
            leave_match[b][i] <= cache_same[act_index];
          end else if (leave_pending && leave_pending_entry == 3'(i)) begin
            leave_match[b][i] <= cache_same[leave_pending_line];
          end else begin
            leave_match[b][i] <= beat_slot == leave_slot[i];
          end
        end
      end else begin
        if (act_start_join) begin
          join_match[b] <= same_slot[b][act_index];
        end
        if (leave_start) begin
          leave_match[b][leave_free_index] <= same_slot[b][act_index];
        end
      end
    end
  end

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  logic act_free;

  assign act_free = act_send || act_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_busy   <= '0;
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
    end else begin
      pipe1_valid <= lookup_fire;
      pipe2_valid <= pipe1_valid;

      for (int b = 0; b < 4; b++) begin
        if (first_beat && free_index == 2'(b)) begin
          line_busy[b] <= 1'b1;
        end else if (act_free && act_index == 2'(b)) begin
          line_busy[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe1_index <= lookup_index;
    pipe2_index <= pipe1_index;

    if (first_beat) begin
      receive_index <= free_index;
    end

    for (int b = 0; b < 4; b++) begin
      if (first_beat && free_index == 2'(b)) begin
        line_slot[b]     <= beat_slot;
        line_leave[b]    <= beat_leave;
        line_complete[b] <= beat_last;
        line_fail[b]     <= 1'b0;
      end else begin
        if (last_beat && receive_index == 2'(b)) begin
          line_leave[b]    <= line_leave[b] || beat_leave;
          line_complete[b] <= beat_last;
        end
        if (join_round_failed && line_in_side[b] && join_match[b]) begin
          line_fail[b] <= 1'b1;
        end
      end

      if (first_beat && free_index == 2'(b)) begin
        line_lookup[b] <= LOOKUP_NEED;
      end else if (mapw_fire && line_slot[b] == mapw_slot) begin
        line_lookup[b] <= LOOKUP_NEED;
      end else if (lookup_fire && lookup_index == 2'(b)) begin
        line_lookup[b] <= LOOKUP_SENT;
      end else if (result_here[b]) begin
        line_lookup[b] <= LOOKUP_READY;
      end

      if (result_here[b]) begin
        line_kind[b]   <= result_kind;
        line_holder[b] <= result_holder;
        line_stripe[b] <= result_stripe;
      end
    end
  end

  // ==========================================================================
  // FIFO and side buffer order
  // ==========================================================================

  assign fifo_pop        = act_fifo;
  assign side_remove     = act_side && act_free;
  assign fifo_count_next = fifo_count + 2'(first_beat) - 2'(fifo_pop);
  assign side_count_next = side_count + 2'(act_park) - 2'(side_remove);

  // A first beat taken in the next cycle reaches the buffers one cycle after
  // that, with the line taken in this cycle (pin_first) ahead of it. It needs
  // a FIFO position and a free buffer then, counted without any later
  // decision. The counts are formed from registers for each outcome of this
  // cycle's decision, which selects among them at the end, and the pin terms
  // enter only at the last gate.
  logic [2:0] fifo_held;
  logic [2:0] lines_held;
  logic       room_after_first;
  logic       room_without_first;

  assign fifo_held  = 3'(fifo_count) + 3'(first_beat);
  assign lines_held = 3'(fifo_count) + 3'(side_count) + 3'(first_beat);

  assign room_after_first   = (fifo_pop ? fifo_held <= 3'd2 : fifo_held <= 3'd1) &&
                              (act_free ? lines_held <= 3'd3 : lines_held <= 3'd2);
  assign room_without_first = (fifo_pop || fifo_held <= 3'd2) &&
                              (act_free || lines_held <= 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count  <= '0;
      side_count  <= '0;
      cache_ready <= 1'b0;
    end else begin
      fifo_count  <= fifo_count_next;
      side_count  <= side_count_next;
      cache_ready <= main_ready && cfg_enable &&
                     (pin_receiving_next || (pin_first ? room_after_first : room_without_first));
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      fifo_index[0] <= fifo_index[1];
      fifo_index[1] <= fifo_index[2];
    end
    if (first_beat) begin
      fifo_index[fifo_count - 2'(fifo_pop)] <= free_index;
    end

    if (side_remove && !act_position) begin
      side_index[0] <= side_index[1];
    end
    if (act_park) begin
      side_index[1'(side_count)] <= act_index;
    end
  end

endmodule
