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
  logic [2:0]  startup_ticks;
  logic        startup_done;

  assign tick = ({1'b0, tick_count} + 17'd1) >= {1'b0, cfg_age_tick};
  assign startup_done = startup_ticks[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count    <= '0;
      startup_ticks <= '0;
    end else begin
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

  logic ack_failed;
  logic ack_match;

  assign ack_failed = failed_mask[rx_ack_node] || (fail_valid && fail_holder == rx_ack_node);
  assign ack_match  = waiting[rx_ack_tag] && !tag_join[rx_ack_tag] && tag_holder[rx_ack_tag] == rx_ack_node;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= rx_ack_valid && (ack_failed || !ack_match);
    end
  end

  // ==========================================================================
  // Completion port selection
  // ==========================================================================

  // Direct completions alternate with tag completions so that neither side
  // starves the other while both are busy.
  logic        last_direct;
  logic        take_direct;
  logic        take_tag;
  logic [31:0] done_lowest;
  logic [4:0]  pick;

  assign done_lowest  = done & (~done + 32'd1);
  assign direct_ready = !(last_direct && (|done));
  assign take_direct  = direct_valid && direct_ready;
  assign take_tag     = !take_direct && (|done);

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
      last_direct      <= 1'b0;
      cache_ack_valid  <= 1'b0;
      cache_ack_error  <= 1'b0;
      done_valid       <= 1'b0;
    end else begin
      last_direct      <= take_direct;
      cache_ack_valid  <= take_direct || (take_tag && !tag_join[pick]);
      cache_ack_error  <= take_direct || (take_tag && !tag_join[pick] && done_status[pick]);
      done_valid       <= take_tag;
    end
  end

  assign error_completion = cache_ack_error;

  // completion fields
  always_ff @(posedge clk) begin
    if (take_direct) begin
      cache_ack_slot <= direct_slot;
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

  logic        alloc_fire;
  logic        ack_take;
  logic [31:0] fail_hit;
  logic [31:0] age_hit;
  logic [31:0] timeout_lowest;
  logic [31:0] waiting_next;
  logic [31:0] done_next;

  assign alloc_fire = alloc_valid && alloc_ready;
  assign ack_take   = rx_ack_valid && !ack_failed && ack_match;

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
      if (alloc_fire && alloc_tag == 5'(i)) begin
        waiting_next[i] = 1'b1;
      end else if (release_valid && release_tag == 5'(i)) begin
        waiting_next[i] = 1'b0;
      end else if (fail_hit[i] || (ack_take && rx_ack_tag == 5'(i))) begin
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
      if (alloc_fire && alloc_tag == 5'(i)) begin
        tag_holder[i] <= alloc_holder;
        tag_slot[i]   <= alloc_slot;
        tag_leave[i]  <= alloc_leave;
        tag_join[i]   <= alloc_join;
        age[i]        <= 2'd0;
      end else if (tick && waiting[i] && age[i] != 2'd3) begin
        age[i] <= age[i] + 2'd1;
      end

      if (fail_hit[i]) begin
        done_status[i] <= 1'b1;
      end else if (ack_take && rx_ack_tag == 5'(i)) begin
        done_status[i] <= rx_ack_error;
      end
    end
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // The next tag is chosen one cycle ahead from the registered table, with
  // the tag handed out this cycle removed. A tag freed this cycle becomes a
  // candidate one cycle later.
  logic [31:0] free_now;
  logic [31:0] free_after;
  logic [4:0]  lowest_now;
  logic [4:0]  lowest_after;

  assign free_now   = ~(waiting | done);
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
