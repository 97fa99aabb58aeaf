// ============================================================================
// pse_ref.sv : reference model of the parity stripe engine
// ============================================================================

package pse_ref;

  // ==========================================================================
  // Message format
  // ==========================================================================

  localparam logic [2:0] TYPE_NONE        = 3'd0;
  localparam logic [2:0] TYPE_DELTA_LO    = 3'd1;
  localparam logic [2:0] TYPE_DELTA_HI    = 3'd2;
  localparam logic [2:0] TYPE_JOIN_REQ    = 3'd3;
  localparam logic [2:0] TYPE_JOIN_RSP    = 3'd4;
  localparam logic [2:0] TYPE_RBLD_REQ    = 3'd5;
  localparam logic [2:0] TYPE_RBLD_DATA   = 3'd6;
  localparam logic [2:0] TYPE_RBLD_MEMBER = 3'd7;

  localparam int STATUS_JOINED  = 0;
  localparam int STATUS_FULL    = 1;
  localparam int STATUS_DROPPED = 2;

  localparam int STRIPES = 512;
  localparam int SLOTS   = 2048;
  localparam int TAGS    = 32;
  localparam int NODES   = 8;

  function automatic logic [23:0] make_header(logic [2:0] kind, logic [2:0] node, logic [8:0] arg,
                                              logic ack_valid, logic [2:0] ack_node, logic [4:0] ack_tag);
    return {kind, node, arg, ack_valid, ack_node, ack_tag};
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // ==========================================================================
  // Holder side: parity store, live bits, membership, expected acks
  // ==========================================================================

  typedef struct {
    logic [511:0] parity;
    logic [111:0] entry;
    logic         live;
    logic         parity_bad;
    logic         member_bad;
  } snapshot_t;

  class pse_holder_model;

    logic [511:0] parity       [STRIPES];
    logic         live         [STRIPES];
    logic         parity_bad   [STRIPES];
    logic         member_bad   [STRIPES];
    logic [7:0]   member_valid [STRIPES];
    logic [10:0]  member_slot  [STRIPES][NODES];
    logic [15:0]  generation   [STRIPES];
    int           version      [STRIPES];
    snapshot_t    history      [STRIPES][$];

    // expected acknowledgment per member and tag: 0 none, 1 good, 2 error
    int           expected_ack [NODES][TAGS];
    int           acks_pending;

    // join and rebuild requests of the members that the testbench plays
    logic         join_pending  [NODES];
    logic [4:0]   join_tag      [NODES];
    logic [10:0]  join_slot     [NODES];
    logic         rbld_pending  [NODES];
    logic [8:0]   rbld_stripe   [NODES];
    int           rbld_version  [NODES];
    logic         rbld_have_data[NODES];
    logic [511:0] rbld_parity   [NODES];
    int           rebuilds_checked;

    // purge notices the engine must send
    int           drop_expected [logic [14:0]];

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < STRIPES; s++) begin
        parity[s]       = '0;
        live[s]         = 1'b0;
        parity_bad[s]   = 1'b0;
        member_bad[s]   = 1'b0;
        member_valid[s] = '0;
        generation[s]   = '0;
        version[s]      = 0;
        for (int n = 0; n < NODES; n++)
          member_slot[s][n] = '0;
        history[s].delete();
        record(s);
      end
      for (int n = 0; n < NODES; n++) begin
        for (int t = 0; t < TAGS; t++)
          expected_ack[n][t] = 0;
        join_pending[n]   = 1'b0;
        rbld_pending[n]   = 1'b0;
        rbld_have_data[n] = 1'b0;
      end
      acks_pending = 0;
      drop_expected.delete();
    endfunction

    function logic [111:0] entry_of(int s);
      logic [111:0] value;
      value = '0;
      for (int n = 0; n < NODES; n++)
        value[12*n +: 12] = {member_valid[s][n], member_slot[s][n]};
      value[111:96] = generation[s];
      return value;
    endfunction

    function void record(int s);
      snapshot_t state;
      state.parity     = parity[s];
      state.entry      = entry_of(s);
      state.live       = live[s];
      state.parity_bad = parity_bad[s];
      state.member_bad = member_bad[s];
      history[s].push_back(state);
      if (history[s].size() > 64)
        void'(history[s].pop_front());
      version[s]++;
    endfunction

    // delta sent to the engine, in peer_in order
    function void delta(int node, int s, int tag, bit leave, logic [511:0] data);
      bit error;
      error = !live[s] || parity_bad[s] || (leave && !member_valid[s][node]);
      if (!error) begin
        parity[s] = parity[s] ^ data;
        if (leave) begin
          member_valid[s][node] = 1'b0;
          member_slot[s][node]  = '0;
          generation[s]         = generation[s] + 16'd1;
          if (member_valid[s] == '0)
            live[s] = 1'b0;
        end
        record(s);
      end
      expected_ack[node][tag] = error ? 2 : 1;
      acks_pending++;
    endfunction

    function string ack(int node, int tag, bit error);
      int expected;
      expected = expected_ack[node][tag];
      if (expected == 0)
        return $sformatf("ack for member %0d tag %0d that has no delta outstanding", node, tag);
      expected_ack[node][tag] = 0;
      acks_pending--;
      if (expected == 2 && !error)
        return $sformatf("good ack for member %0d tag %0d, error ack expected", node, tag);
      if (expected == 1 && error)
        return $sformatf("error ack for member %0d tag %0d, good ack expected", node, tag);
      return "";
    endfunction

    function bit ack_outstanding(int node, int tag);
      return expected_ack[node][tag] != 0;
    endfunction

    function void join_request(int node, int tag, int slot);
      join_pending[node] = 1'b1;
      join_tag[node]     = tag[4:0];
      join_slot[node]    = slot[10:0];
    endfunction

    // JOIN_RSP seen on peer_out, addressed to member node
    function string join_response(int node, int s, logic [255:0] data);
      int status;
      status = data[9:8];
      if (status == STATUS_DROPPED)
        return drop_notice(node, s, data);
      if (!join_pending[node])
        return $sformatf("JOIN_RSP to member %0d without a pending join", node);
      join_pending[node] = 1'b0;
      if (data[4:0] != join_tag[node] || data[42:32] != join_slot[node])
        return $sformatf("JOIN_RSP to member %0d: tag %0d slot %0d, expected tag %0d slot %0d",
                         node, data[4:0], data[42:32], join_tag[node], join_slot[node]);
      if (status == STATUS_FULL) begin
        for (int i = 0; i < STRIPES; i++)
          if (!member_valid[i][node])
            return $sformatf("JOIN_RSP full to member %0d while stripe %0d has its position free", node, i);
        return "";
      end
      if (status != STATUS_JOINED)
        return $sformatf("JOIN_RSP to member %0d with status %0d", node, status);
      if (member_valid[s][node])
        return $sformatf("JOIN_RSP joined member %0d to stripe %0d, where it is already listed", node, s);
      if (!live[s]) begin
        parity[s]     = '0;
        parity_bad[s] = 1'b0;
        live[s]       = 1'b1;
      end
      member_valid[s][node] = 1'b1;
      member_slot[s][node]  = join_slot[node];
      generation[s]         = generation[s] + 16'd1;
      record(s);
      if (data[31:16] != generation[s])
        return $sformatf("JOIN_RSP stripe %0d generation %0d, expected %0d", s, data[31:16], generation[s]);
      return "";
    endfunction

    // purge of member E: the notices the engine owes and the cleared entries
    function void purge(int node);
      for (int s = 0; s < STRIPES; s++) begin
        if (member_valid[s][node]) begin
          for (int m = 0; m < NODES; m++)
            if (m != node && member_valid[s][m])
              drop_expected[{m[2:0], 3'd0, s[8:0]}] = member_slot[s][m];
          member_valid[s] = '0;
          for (int m = 0; m < NODES; m++)
            member_slot[s][m] = '0;
          generation[s] = '0;
          live[s]       = 1'b0;
          record(s);
        end
      end
    endfunction

    function string drop_notice(int node, int s, logic [255:0] data);
      logic [14:0] key;
      key = {node[2:0], 3'd0, s[8:0]};
      if (!drop_expected.exists(key))
        return $sformatf("JOIN_RSP dropped to member %0d for stripe %0d not expected", node, s);
      if (data[42:32] != drop_expected[key][10:0])
        return $sformatf("JOIN_RSP dropped to member %0d stripe %0d slot %0d, expected slot %0d",
                         node, s, data[42:32], drop_expected[key]);
      drop_expected.delete(key);
      return "";
    endfunction

    function void rebuild_request(int node, int s);
      rbld_pending[node]   = 1'b1;
      rbld_stripe[node]    = s[8:0];
      rbld_version[node]   = version[s];
      rbld_have_data[node] = 1'b0;
    endfunction

    function string rebuild_data(int node, int s, logic [511:0] data);
      if (!rbld_pending[node] || rbld_have_data[node])
        return $sformatf("RBLD_DATA to member %0d without a pending rebuild read", node);
      if (rbld_stripe[node] != s[8:0])
        return $sformatf("RBLD_DATA to member %0d for stripe %0d, requested %0d", node, s, rbld_stripe[node]);
      rbld_have_data[node] = 1'b1;
      rbld_parity[node]    = data;
      return "";
    endfunction

    // the parity and the membership entry must come from one state of the stripe
    function string rebuild_member(int node, int s, logic [255:0] data);
      int first;
      int oldest;
      if (!rbld_pending[node] || !rbld_have_data[node])
        return $sformatf("RBLD_MEMBER to member %0d without RBLD_DATA before it", node);
      if (rbld_stripe[node] != s[8:0])
        return $sformatf("RBLD_MEMBER to member %0d for stripe %0d, requested %0d", node, s, rbld_stripe[node]);
      rbld_pending[node] = 1'b0;
      rebuilds_checked++;
      oldest = version[s] - history[s].size();
      first  = rbld_version[node] - 1 - oldest;
      if (first < 0)
        first = 0;
      for (int i = history[s].size() - 1; i >= first; i--) begin
        snapshot_t state;
        state = history[s][i];
        if (data[112] != state.parity_bad || data[113] != state.member_bad || data[114] != state.live)
          continue;
        if (!state.parity_bad && rbld_parity[node] != state.parity)
          continue;
        if (!state.member_bad && data[111:0] != state.entry)
          continue;
        return "";
      end
      return $sformatf("rebuild of stripe %0d for member %0d: parity %h entry %h flags %b match no state since the request (live %0d, entry %h, parity %h)",
                       s, node, rbld_parity[node][63:0], data[111:0], data[114:112], live[s], entry_of(s), parity[s][63:0]);
    endfunction

    function void mark_parity_bad(int s);
      parity_bad[s] = 1'b1;
      record(s);
    endfunction

    function void mark_member_bad(int s);
      member_bad[s] = 1'b1;
      record(s);
    endfunction

    function int rebuilds_pending();
      int count;
      count = 0;
      for (int n = 0; n < NODES; n++)
        count += rbld_pending[n];
      return count;
    endfunction

    function int joins_pending();
      int count;
      count = 0;
      for (int n = 0; n < NODES; n++)
        count += join_pending[n];
      return count;
    endfunction

  endclass

  // ==========================================================================
  // Member side: local map, lines in flight, tags, completions
  // ==========================================================================

  typedef struct {
    logic [511:0] data;
    bit           leave;
  } line_t;

  class pse_member_model;

    logic         map_valid  [SLOTS];
    logic         map_lost   [SLOTS];
    logic [2:0]   map_holder [SLOTS];
    logic [8:0]   map_stripe [SLOTS];
    int           slot_of    [logic [11:0]];

    line_t        lines      [SLOTS][$];
    bit           completions[SLOTS][$];
    logic         error_without_message [SLOTS];
    logic         map_corrupt           [SLOTS];
    logic         leave_in_flight [SLOTS];
    int           lines_open;
    int           completions_open;

    logic         tag_busy   [TAGS];
    logic [2:0]   tag_holder [TAGS];
    logic [10:0]  tag_slot   [TAGS];
    bit           tag_leave  [TAGS];

    bit           join_active;
    int           join_slot;
    int           join_holder;
    logic [7:0]   join_full_holders;
    logic [7:0]   eligible;
    int           own_node;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SLOTS; s++) begin
        map_valid[s]             = 1'b0;
        map_lost[s]              = 1'b0;
        map_holder[s]            = '0;
        map_stripe[s]            = '0;
        lines[s].delete();
        completions[s].delete();
        map_corrupt[s]           = 1'b0;
        error_without_message[s] = 1'b0;
        leave_in_flight[s]       = 1'b0;
      end
      slot_of.delete();
      for (int t = 0; t < TAGS; t++)
        tag_busy[t] = 1'b0;
      lines_open        = 0;
      completions_open  = 0;
      join_active       = 1'b0;
      join_holder       = -1;
      join_full_holders = '0;
    endfunction

    function void line_accepted(int slot, logic [511:0] data, bit leave);
      line_t line;
      line.data  = data;
      line.leave = leave;
      lines[slot].push_back(line);
      lines_open++;
      if (map_lost[slot])
        error_without_message[slot] = 1'b1;
    endfunction

    function string delta_sent(int holder, int s, int tag, bit leave, logic [511:0] data);
      line_t line;
      int slot;
      if (!slot_of.exists({holder[2:0], s[8:0]}))
        return $sformatf("DELTA to holder %0d stripe %0d, which no slot of this engine maps to", holder, s);
      slot = slot_of[{holder[2:0], s[8:0]}];
      if (lines[slot].size() == 0)
        return $sformatf("DELTA to holder %0d stripe %0d (slot %0d) without a line", holder, s, slot);
      if (tag_busy[tag])
        return $sformatf("DELTA with tag %0d, which is still outstanding", tag);
      if (leave_in_flight[slot])
        return $sformatf("DELTA of slot %0d while its leave is in flight", slot);
      line = lines[slot].pop_front();
      lines_open--;
      if (line.data != data || line.leave != leave)
        return $sformatf("DELTA of slot %0d: data %h leave %0d, expected %h leave %0d",
                         slot, data[63:0], leave, line.data[63:0], line.leave);
      tag_busy[tag]   = 1'b1;
      tag_holder[tag] = holder[2:0];
      tag_slot[tag]   = slot[10:0];
      tag_leave[tag]  = leave;
      if (leave)
        leave_in_flight[slot] = 1'b1;
      return "";
    endfunction

    function string join_request_sent(int holder, int tag, int slot);
      if (holder == own_node || !eligible[holder])
        return $sformatf("JOIN_REQ to holder %0d, which is not in the rotation (%b)", holder, eligible);
      if (map_valid[slot])
        return $sformatf("JOIN_REQ for slot %0d, which has a valid map entry", slot);
      if (lines[slot].size() == 0)
        return $sformatf("JOIN_REQ for slot %0d without a waiting line", slot);
      if (join_active && join_slot != slot)
        return $sformatf("JOIN_REQ for slot %0d while the join of slot %0d is in flight", slot, join_slot);
      if (join_full_holders[holder])
        return $sformatf("JOIN_REQ for slot %0d to holder %0d twice in one round", slot, holder);
      if (tag_busy[tag])
        return $sformatf("JOIN_REQ with tag %0d, which is still outstanding", tag);
      join_active                 = 1'b1;
      join_slot                   = slot;
      join_holder                 = holder;
      error_without_message[slot] = 1'b0;
      return "";
    endfunction

    // An answer that the join no longer waits for is a protocol error.
    function void join_joined(int holder, int s, int slot);
      if (!join_active || holder != join_holder)
        return;
      join_active       = 1'b0;
      join_full_holders = '0;
      map_valid[slot]   = 1'b1;
      map_lost[slot]    = 1'b0;
      map_holder[slot]  = holder[2:0];
      map_stripe[slot]  = s[8:0];
      slot_of[{holder[2:0], s[8:0]}] = slot;

      // an entry stored with a double error reads back as lost
      if (map_corrupt[slot]) begin
        map_valid[slot]             = 1'b0;
        map_lost[slot]              = 1'b1;
        error_without_message[slot] = 1'b1;
        slot_of.delete({holder[2:0], s[8:0]});
      end
    endfunction

    function void join_full(int holder, int slot);
      if (!join_active || holder != join_holder)
        return;
      join_holder               = -1;
      join_full_holders[holder] = 1'b1;
      if ((eligible & ~join_full_holders) == '0) begin
        join_active                 = 1'b0;
        join_full_holders           = '0;
        error_without_message[slot] = 1'b1;
      end
    endfunction

    function void drop_notice(int slot);
      if (map_valid[slot])
        slot_of.delete({map_holder[slot], map_stripe[slot]});
      map_valid[slot] = 1'b0;
      map_lost[slot]  = 1'b1;
      if (lines[slot].size() != 0)
        error_without_message[slot] = 1'b1;
    endfunction

    // ack sent by the testbench as holder; returns 0 when no tag waits on it
    function bit ack_sent(int holder, int tag, bit error);
      int slot;
      if (!tag_busy[tag] || tag_holder[tag] != holder[2:0])
        return 1'b0;
      slot          = tag_slot[tag];
      tag_busy[tag] = 1'b0;
      completions[slot].push_back(error);
      completions_open++;
      if (tag_leave[tag])
        leave_in_flight[slot] = 1'b0;
      if (tag_leave[tag] && !error && map_valid[slot]) begin
        slot_of.delete({map_holder[slot], map_stripe[slot]});
        map_valid[slot] = 1'b0;
      end

      // an error acknowledgment leaves the parity without the delta, so the slot is lost
      if (error && map_valid[slot]) begin
        drop_notice(slot);
      end
      return 1'b1;
    endfunction

    // a join in flight to the failed holder counts as a full answer
    function void fail_holder(int holder);
      eligible[holder] = 1'b0;
      if (join_active && join_holder == holder)
        join_full(holder, join_slot);
      for (int t = 0; t < TAGS; t++)
        if (tag_busy[t] && tag_holder[t] == holder[2:0]) begin
          tag_busy[t] = 1'b0;
          leave_in_flight[tag_slot[t]] = 1'b0;
          completions[tag_slot[t]].push_back(1'b1);
          completions_open++;
        end
      for (int s = 0; s < SLOTS; s++)
        if (map_valid[s] && map_holder[s] == holder[2:0]) begin
          drop_notice(s);
          if (lines[s].size() != 0)
            error_without_message[s] = 1'b1;
        end
    endfunction

    function int lost_count(int holder);
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++)
        if (map_valid[s] && map_holder[s] == holder[2:0])
          count++;
      return count;
    endfunction

    function void clear_lost(int slot);
      map_lost[slot]              = 1'b0;
      error_without_message[slot] = 1'b0;
    endfunction

    function string completion(int slot, bit error);
      for (int i = 0; i < completions[slot].size(); i++)
        if (completions[slot][i] == error) begin
          completions[slot].delete(i);
          completions_open--;
          return "";
        end
      if (error && error_without_message[slot] && lines[slot].size() != 0) begin
        void'(lines[slot].pop_front());
        lines_open--;
        if (lines[slot].size() == 0 && !map_lost[slot])
          error_without_message[slot] = 1'b0;
        return "";
      end
      return $sformatf("completion of slot %0d with error %0d not expected (%0d completions and %0d lines open for it)",
                       slot, error, completions[slot].size(), lines[slot].size());
    endfunction

    function int tags_busy();
      int count;
      count = 0;
      for (int t = 0; t < TAGS; t++)
        count += tag_busy[t];
      return count;
    endfunction

  endclass

endpackage
