// ============================================================================
// pse_tags.sv : outstanding request tags and completion port
// ============================================================================

module pse_tags (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         main_ready,
  input  logic [15:0]  cfg_age_tick,

  // allocation
  output logic         alloc_ready,
  output logic [4:0]   alloc_tag,
  input  logic         alloc_valid,
  input  logic [2:0]   alloc_holder,
  input  logic [10:0]  alloc_slot,
  input  logic         alloc_leave,
  input  logic         alloc_join,
  input  logic         release_valid,
  input  logic [4:0]   release_tag,

  // acknowledgments from peer in
  input  logic         rx_ack_valid,
  input  logic         rx_ack_error,
  input  logic [2:0]   rx_ack_node,
  input  logic [4:0]   rx_ack_tag,

  // completions to the intake
  output logic         done_valid,
  output logic [4:0]   done_tag,
  output logic [10:0]  done_slot,
  output logic         done_leave,
  output logic         done_join,
  output logic         done_error,
  output logic [2:0]   done_holder,

  // completions without a tag
  output logic         direct_ready,
  input  logic         direct_valid,
  input  logic [10:0]  direct_slot,

  // completion port pins
  output logic         cache_ack_valid,
  output logic         cache_ack_error,
  output logic [10:0]  cache_ack_slot,

  // failed holders
  input  logic         fail_valid,
  input  logic [2:0]   fail_holder,
  input  logic         restore_valid,
  input  logic [2:0]   restore_holder,
  output logic [7:0]   failed_mask,

  output logic         timeout,
  output logic         error_completion,
  output logic         protocol_error
);

  // ==========================================================================
  // Tag table
  // ==========================================================================

  logic [31:0] waiting;
  logic [31:0] done;
  logic [31:0] done_status;
  logic [31:0] timeout_pending;
  logic [1:0]  age         [32];
  logic [2:0]  tag_holder  [32];
  logic [10:0] tag_slot    [32];
  logic        tag_leave   [32];
  logic        tag_join    [32];

  // ==========================================================================
  // Age tick
  // ==========================================================================

  logic [15:0] tick_count;
  logic        tick;
  logic        tick_next;
  logic [2:0]  startup_ticks;
  logic        startup_done;

  // The tick is registered, so the count compare stays off the 32 age
  // counters. It is formed from the count that the next cycle will hold.
  assign tick_next = tick ? (17'd1 >= {1'b0, cfg_age_tick}) :
                            (({1'b0, tick_count} + 17'd2) >= {1'b0, cfg_age_tick});
  assign startup_done = startup_ticks[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count    <= '0;
      tick          <= 17'd1 >= {1'b0, cfg_age_tick};
      startup_ticks <= '0;
    end else begin
      tick <= tick_next;

      if (tick) begin
        tick_count <= '0;
      end else begin
        tick_count <= tick_count + 16'd1;
      end

      if (tick && !startup_done) begin
        startup_ticks <= startup_ticks + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Acknowledgment match
  // ==========================================================================

  // Acknowledgments are registered on entry, because peer_rx drives them from
  // its input registers at the far end of the port band.
  logic       ack_valid;
  logic       ack_error;
  logic [2:0] ack_node;
  logic [4:0] ack_tag;
  logic       ack_failed;
  logic       ack_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= rx_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_error <= rx_ack_error;
    ack_node  <= rx_ack_node;
    ack_tag   <= rx_ack_tag;
  end

  assign ack_failed = failed_mask[ack_node] || (fail_valid && fail_holder == ack_node);
  assign ack_match  = waiting[ack_tag] && !tag_join[ack_tag] && tag_holder[ack_tag] == ack_node;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= ack_valid && (ack_failed || !ack_match);
    end
  end

  // ==========================================================================
  // Completion port selection
  // ==========================================================================

  // Direct completions alternate with tag completions so that neither side
  // starves the other while both are busy. A direct completion waits in its
  // own register, and the choice is made from registers only, to keep the
  // intake's line decision off the completion port and the done bits.
  logic        any_done;
  logic        last_direct;
  logic        held_valid;
  logic        held_valid_next;
  logic [10:0] held_slot;
  logic        direct_fire;
  logic        take_direct;
  logic        take_tag;
  logic [31:0] done_lowest;
  logic [4:0]  pick;
  logic [31:0] done_next;

  assign done_lowest     = done & (~done + 32'd1);
  assign take_direct     = held_valid && !(last_direct && any_done);
  assign take_tag        = !take_direct && any_done;
  assign direct_fire     = direct_valid && direct_ready;
  assign held_valid_next = direct_fire || (held_valid && !take_direct);

  always_comb begin
    pick = '0;
    for (int i = 31; i >= 0; i--) begin
      if (done[i]) begin
        pick = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_done         <= 1'b0;
      last_direct      <= 1'b0;
      held_valid       <= 1'b0;
      direct_ready     <= 1'b1;
      cache_ack_valid  <= 1'b0;
      cache_ack_error  <= 1'b0;
      done_valid       <= 1'b0;
    end else begin
      any_done         <= |done_next;
      last_direct      <= take_direct;
      held_valid       <= held_valid_next;
      direct_ready     <= !held_valid_next || !(take_direct && (|done_next));
      cache_ack_valid  <= take_direct || (take_tag && !tag_join[pick]);
      cache_ack_error  <= take_direct || (take_tag && !tag_join[pick] && done_status[pick]);
      done_valid       <= take_tag;
    end
  end

  // The intake presents the slot of a direct completion one cycle after
  // direct_valid, from registers. It is kept in the cycle after the handshake
  // and used directly if the completion leaves in that cycle.
  logic        held_fresh;
  logic [10:0] take_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_fresh <= 1'b0;
    end else begin
      held_fresh <= direct_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (held_fresh) begin
      held_slot <= direct_slot;
    end
  end

  assign take_slot = held_fresh ? direct_slot : held_slot;

  assign error_completion = cache_ack_error;

  // completion fields
  always_ff @(posedge clk) begin
    if (take_direct) begin
      cache_ack_slot <= take_slot;
    end else begin
      cache_ack_slot <= tag_slot[pick];
    end

    done_tag    <= pick;
    done_slot   <= tag_slot[pick];
    done_leave  <= tag_leave[pick];
    done_join   <= tag_join[pick];
    done_error  <= done_status[pick];
    done_holder <= tag_holder[pick];
  end

  // ==========================================================================
  // Tag state
  // ==========================================================================

  // A tag handed out is written into the table one cycle later, when the
  // intake presents its holder, slot and flags from registers. The intake's
  // line decision thus reaches only the pending flops and the next-tag
  // choice. The pending tag is neither free nor waiting for that cycle, and
  // no acknowledgment or join response can name it yet.
  logic        alloc_fire;
  logic        pend_valid;
  logic [4:0]  pend_tag;
  logic        pend_failed;
  logic [31:0] pend_hit;

  assign alloc_fire = alloc_valid && alloc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= alloc_fire;
    end
  end

  always_ff @(posedge clk) begin
    pend_tag <= alloc_tag;
  end

  // A tag for a holder declared failed while it was pending completes with
  // an error at once, as a waiting tag of that holder does.
  assign pend_failed = failed_mask[alloc_holder] || (fail_valid && fail_holder == alloc_holder);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pend_hit[i] = pend_valid && pend_tag == 5'(i);
    end
  end

  logic        ack_take;
  logic [31:0] fail_hit;
  logic [31:0] age_hit;
  logic [31:0] timeout_lowest;
  logic [31:0] waiting_next;

  assign ack_take = ack_valid && !ack_failed && ack_match;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      fail_hit[i] = fail_valid && waiting[i] && tag_holder[i] == fail_holder;
      age_hit[i]  = tick && waiting[i] && age[i] == 2'd2;
    end
  end

  always_comb begin
    waiting_next = waiting;
    done_next    = done;
    for (int i = 0; i < 32; i++) begin
      if (pend_hit[i]) begin
        waiting_next[i] = !pend_failed;
        done_next[i]    = pend_failed;
      end else if (release_valid && release_tag == 5'(i)) begin
        waiting_next[i] = 1'b0;
      end else if (fail_hit[i] || (ack_take && ack_tag == 5'(i))) begin
        waiting_next[i] = 1'b0;
        done_next[i]    = 1'b1;
      end

      if (take_tag && done_lowest[i]) begin
        done_next[i] = 1'b0;
      end
    end
  end

  assign timeout_lowest = timeout_pending & (~timeout_pending + 32'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting         <= '0;
      done            <= '0;
      timeout_pending <= '0;
      timeout         <= 1'b0;
    end else begin
      waiting         <= waiting_next;
      done            <= done_next;
      timeout_pending <= (timeout_pending & ~timeout_lowest) | age_hit;
      timeout         <= |timeout_pending;
    end
  end

  // per-tag fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (pend_hit[i]) begin
        tag_holder[i] <= alloc_holder;
        tag_slot[i]   <= alloc_slot;
        tag_leave[i]  <= alloc_leave;
        tag_join[i]   <= alloc_join;
        age[i]        <= 2'd0;
      end else if (tick && waiting[i] && age[i] != 2'd3) begin
        age[i] <= age[i] + 2'd1;
      end

      if ((pend_hit[i] && pend_failed) || fail_hit[i]) begin
        done_status[i] <= 1'b1;
      end else if (ack_take && ack_tag == 5'(i)) begin
        done_status[i] <= ack_error;
      end
    end
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // The next tag is chosen one cycle ahead from the registered table, with
  // the pending tag and the tag handed out this cycle removed. A tag freed
  // this cycle becomes a candidate one cycle later.
  logic [31:0] free_now;
  logic [31:0] free_after;
  logic [4:0]  lowest_now;
  logic [4:0]  lowest_after;

  assign free_now   = ~(waiting | done | pend_hit);
  assign free_after = free_now & ~(32'd1 << alloc_tag);

  always_comb begin
    lowest_now   = '0;
    lowest_after = '0;
    for (int i = 31; i >= 0; i--) begin
      if (free_now[i]) begin
        lowest_now = 5'(i);
      end
      if (free_after[i]) begin
        lowest_after = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
      alloc_tag   <= '0;
    end else if (alloc_fire) begin
      alloc_ready <= main_ready && startup_done && (|free_after);
      alloc_tag   <= lowest_after;
    end else begin
      alloc_ready <= main_ready && startup_done && (|free_now);
      alloc_tag   <= lowest_now;
    end
  end

  // ==========================================================================
  // Failed holders
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed_mask <= '0;
    end else begin
      for (int h = 0; h < 8; h++) begin
        if (fail_valid && fail_holder == 3'(h)) begin
          failed_mask[h] <= 1'b1;
        end else if (restore_valid && restore_holder == 3'(h)) begin
          failed_mask[h] <= 1'b0;
        end
      end
    end
  end

endmodule
