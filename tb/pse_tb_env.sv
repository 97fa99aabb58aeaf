// ============================================================================
// pse_tb_env.sv : testbench hub model, agents and runs
// ============================================================================

import pse_ref::*;

class pse_tb_env;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int HUB_ENTRIES  = 8;
  localparam int HUB_RETURN   = 2;

  // A credit high in cycle c lets the hub start a message in cycle c + 4, so a
  // credit goes round from first beat to first beat in 8 cycles.
  localparam int CREDIT_TO_BEAT = 4;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_HOLDERS        = 12'h008;
  localparam logic [11:0] ADDR_AGE_TICK       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h014;
  localparam logic [11:0] ADDR_CMD            = 12'h018;
  localparam logic [11:0] ADDR_CMD_STATUS     = 12'h01C;
  localparam logic [11:0] ADDR_INJECT         = 12'h020;
  localparam logic [11:0] ADDR_CNT_PROTOCOL   = 12'h100;
  localparam logic [11:0] ADDR_CNT_ECC_CORR   = 12'h104;
  localparam logic [11:0] ADDR_CNT_ECC_UNCORR = 12'h108;
  localparam logic [11:0] ADDR_CNT_ERR_ACK    = 12'h10C;
  localparam logic [11:0] ADDR_CNT_ERR_COMPL  = 12'h110;
  localparam logic [11:0] ADDR_CNT_TIMEOUT    = 12'h114;
  localparam logic [11:0] ADDR_CNT_LOST       = 12'h118;
  localparam logic [11:0] ADDR_STATUS         = 12'h11C;
  localparam logic [11:0] ADDR_MAP_ERROR      = 12'h120;
  localparam logic [11:0] ADDR_RBLD_PARITY    = 12'h200;
  localparam logic [11:0] ADDR_RBLD_MEMBER    = 12'h240;

  localparam int OP_FAIL_HOLDER    = 1;
  localparam int OP_RESTORE_HOLDER = 2;
  localparam int OP_CLEAR_LOST     = 3;
  localparam int OP_PURGE_MEMBER   = 4;
  localparam int OP_RBLD_REQ       = 5;

  localparam int MODE_GOOD   = 0;
  localparam int MODE_ERROR  = 1;
  localparam int MODE_SILENT = 2;
  localparam int MODE_MIXED  = 3;
  localparam int MODE_FULL   = 1;
  localparam int MODE_HELD   = 4;

  localparam int ACTION_NONE       = 0;
  localparam int ACTION_DELTA      = 1;
  localparam int ACTION_JOIN_REQ   = 2;
  localparam int ACTION_RBLD_REQ   = 3;
  localparam int ACTION_JOINED     = 4;
  localparam int ACTION_FULL       = 5;
  localparam int ACTION_DROPPED    = 6;

  virtual pse_tb_if vif;

  int own_node = 5;

  // ==========================================================================
  // Cycle count and result
  // ==========================================================================

  real     period_ns;
  longint  cycle = 0;
  longint  release_cycle = 0;
  string   test_name = "workload";
  int      errors = 0;
  string   first_error = "";
  longint  watchdog_ns = 400000;
  bit      verbose = 1'b0;
  real     apb_skew_ns = 1.0;

  function void fail(string message);
    errors++;
    if (errors == 1)
      first_error = $sformatf("%s: %s (cycle %0d)", test_name, message, cycle);
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  endfunction

  function void report(string message);
    if (message != "")
      fail(message);
  endfunction

  function void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  task finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endtask
  // ==========================================================================
  // Reference models
  // ==========================================================================

  pse_holder_model holder;
  pse_member_model member;

  // ==========================================================================
  // Hub model
  // ==========================================================================

  typedef struct {
    logic [23:0]  header0;
    logic [255:0] data0;
    logic [23:0]  header1;
    logic [255:0] data1;
    int           beats;
    longint       not_before;
    int           action;
    int           node;
    int           stripe;
    int           slot;
    int           tag;
    bit           leave;
  } hub_message_t;

  typedef struct {
    int     holder;
    int     tag;
    longint due;
  } hub_ack_t;

  typedef struct {
    int holder;
    int tag;
    bit error;
  } held_ack_t;

  hub_message_t hub_queue [$];
  hub_message_t held_joins [$];
  hub_ack_t     ack_queue [$];
  hub_message_t tx_current;
  bit           tx_second = 1'b0;

  bit           hub_started = 1'b0;
  bit           advertising = 1'b0;
  int           depth = 0;
  int           credits_in_use = 0;
  longint       credit_ready [$];

  longint       out_return_due [$];
  longint       out_given = 0;
  longint       out_messages = 0;
  bit           out_hold = 1'b0;
  bit           out_stray = 1'b0;
  int           out_extra_delay = 0;
  int           out_return_delay = HUB_RETURN;
  int           out_capacity = HUB_ENTRIES;
  int           out_parked = 0;

  bit           rx_second = 1'b0;
  logic [23:0]  rx_header0;
  logic [255:0] rx_data0;

  bit           member_tag_busy [NODES][TAGS];
  int           member_tag_next [NODES];
  bit           member_lowest_tag = 1'b0;
  int           delta_gap = 0;
  longint       delta_last_start = 0;
  int           join_tag_next = 0;
  int           joined_q [NODES][$];
  bit           rbld_busy [NODES];

  int           ack_mode [NODES];
  int           join_mode [NODES];
  int           ack_delay_min = 2;
  int           ack_delay_max = 6;
  int           join_delay = 3;
  int           next_stripe [NODES];
  int           stray_acks = 0;
  int           error_acks_seen = 0;
  int           messages_seen [8];
  int           join_requests_seen = 0;
  int           join_last_node = -1;
  longint       ack_not_before = 0;
  int           mixed_phase = 0;
  held_ack_t    mixed_held [int];
  int           deltas_seen = 0;

  longint       delta_hi_cycle [NODES][TAGS];
  bit           measure = 1'b0;
  int           latency_max = 0;
  int           latency_count = 0;
  longint       peer_hi_cycles [$];

  int           own_rbld_count = 0;
  logic [511:0] own_rbld_parity;
  logic [114:0] own_rbld_member;
  logic [255:0] own_rbld_beat;
  logic [2:0]   own_rbld_flags = '0;
  int           own_rbld_wait = 5;
  int           own_rbld_decoy_node = -1;
  int           own_rbld_decoy_stripe = 0;
  int           member_stripes [NODES][$];

  bit           check_reset_outputs = 1'b0;
  int           reset_edges = 0;

  function void hub_reset();
    hub_queue.delete();
    held_joins.delete();
    ack_queue.delete();
    tx_second          = 1'b0;
    hub_started        = 1'b0;
    advertising        = 1'b0;
    credits_in_use     = 0;
    depth              = 0;
    credit_ready.delete();
    out_return_due.delete();
    out_given          = 0;
    out_messages       = 0;
    rx_second          = 1'b0;
    for (int n = 0; n < NODES; n++) begin
      for (int t = 0; t < TAGS; t++)
        member_tag_busy[n][t] = 1'b0;
      member_tag_next[n] = 0;
      joined_q[n].delete();
      rbld_busy[n] = 1'b0;
    end
  endfunction

  // credits from the engine's peer in queue
  task hub_take_credit_pulse();
    if (!hub_started) begin
      hub_started        = 1'b1;
      advertising        = 1'b1;
      for (int i = 0; i < HUB_ENTRIES; i++)
        out_return_due.push_back(cycle + 1);
    end
    if (advertising)
      depth++;
    else if (credits_in_use == 0)
      fail("peer_in_credit pulse with no peer in entry in use (credit created)");
    else
      credits_in_use--;
    credit_ready.push_back(cycle + CREDIT_TO_BEAT);
  endtask

  function bit hub_credit_usable();
    return !advertising && credit_ready.size() != 0 && credit_ready[0] <= cycle + 1;
  endfunction

  // member engines hand out their tags in rotation, so every tag is used,
  // or each its lowest free tag
  function int free_member_tag(int node);
    for (int i = 0; i < TAGS; i++) begin
      int t;
      t = member_lowest_tag ? i : (member_tag_next[node] + i) % TAGS;
      if (!member_tag_busy[node][t] && !holder.ack_outstanding(node, t))
        return t;
    end
    return -1;
  endfunction

  // actions taken when a message's first beat goes on peer_in
  function void hub_start_message(ref hub_message_t message);
    case (message.action)
      ACTION_DELTA: begin
        int tag;
        tag = free_member_tag(message.node);
        message.tag           = tag;
        message.header1[13:9] = tag[4:0];
        member_tag_busy[message.node][tag] = 1'b1;
        member_tag_next[message.node]      = (tag + 1) % TAGS;
        delta_last_start                   = cycle + 1;
        holder.delta(message.node, message.stripe, tag, message.leave, {message.data1, message.data0});
      end
      ACTION_JOIN_REQ:
        holder.join_request(message.node, message.tag, message.slot);
      ACTION_RBLD_REQ:
        holder.rebuild_request(message.node, message.stripe);
      ACTION_JOINED:
        member.join_joined(message.node, message.stripe, message.slot);
      ACTION_FULL:
        member.join_full(message.node, message.slot);
      ACTION_DROPPED:
        member.drop_notice(message.slot);
      default: ;
    endcase
  endfunction

  function bit hub_can_start(hub_message_t message);
    if (message.not_before > cycle + 1)
      return 1'b0;
    if (message.action == ACTION_DELTA && free_member_tag(message.node) < 0)
      return 1'b0;
    if (message.action == ACTION_DELTA && cycle + 1 < delta_last_start + delta_gap)
      return 1'b0;
    return hub_credit_usable();
  endfunction

  function void hub_attach_ack(ref logic [23:0] header);
    if (header[8]) begin
      if (!member.ack_sent(header[7:5], header[4:0], header[23:21] == TYPE_NONE && header[17]))
        stray_acks++;
      return;
    end
    if (ack_queue.size() == 0 || ack_queue[0].due > cycle + 1)
      return;
    header[8]   = 1'b1;
    header[7:5] = ack_queue[0].holder[2:0];
    header[4:0] = ack_queue[0].tag[4:0];
    if (!member.ack_sent(ack_queue[0].holder, ack_queue[0].tag, 1'b0))
      stray_acks++;
    void'(ack_queue.pop_front());
  endfunction

  task hub_drive();
    logic [23:0]  header;
    logic [255:0] data;
    bit           drive;
    drive  = 1'b0;
    header = '0;
    data   = '0;
    if (tx_second) begin
      header    = tx_current.header1;
      data      = tx_current.data1;
      drive     = 1'b1;
      tx_second = 1'b0;
      if (tx_current.action == ACTION_DELTA) begin
        delta_hi_cycle[tx_current.node][tx_current.tag] = cycle + 1;
        if (measure)
          peer_hi_cycles.push_back(cycle + 1);
      end
    end else if (hub_started) begin
      if (hub_queue.size() != 0 && hub_can_start(hub_queue[0])) begin
        tx_current = hub_queue.pop_front();
        void'(credit_ready.pop_front());
        credits_in_use++;
        hub_start_message(tx_current);
        header = tx_current.header0;
        data   = tx_current.data0;
        drive  = 1'b1;
        tx_second = tx_current.beats == 2;
      end else if (hub_queue.size() == 0 && ack_queue.size() != 0 && ack_queue[0].due <= cycle + 1
                   && hub_credit_usable()) begin
        void'(credit_ready.pop_front());
        credits_in_use++;
        header = make_header(TYPE_NONE, ack_queue[0].holder[2:0], 9'd0, 1'b0, 3'd0, 5'd0);
        drive  = 1'b1;
      end
    end
    if (drive)
      hub_attach_ack(header);
    vif.peer_in_valid  = drive;
    vif.peer_in_header = header;
    vif.peer_in_data   = data;
  endtask

  task hub_return_credits();
    // The unit copies leave reset at the third clk edge after the release, so
    // a pulse sampled up to that edge must not be counted.
    if (out_stray && cycle >= release_cycle && cycle <= release_cycle + 1) begin
      vif.peer_out_credit = 1'b1;
    end else if (!out_hold && out_return_due.size() != 0 && out_return_due[0] <= cycle + 1) begin
      void'(out_return_due.pop_front());
      out_given++;
      vif.peer_out_credit = 1'b1;
    end else begin
      vif.peer_out_credit = 1'b0;
    end
  endtask

  // Credits beyond the hub's capacity are parked until it is raised again.
  function void schedule_return();
    longint due;
    if (out_given - out_messages + out_return_due.size() >= out_capacity) begin
      out_parked++;
      return;
    end
    due = cycle + out_return_delay + (out_extra_delay > 0 ? $urandom_range(out_extra_delay, 0) : 0);
    if (out_return_due.size() != 0 && out_return_due[$] > due)
      due = out_return_due[$];
    out_return_due.push_back(due);
  endfunction

  function void schedule_ack(int node, int tag, bit leave);
    hub_ack_t entry;
    hub_message_t message;
    longint due;
    due = cycle + $urandom_range(ack_delay_max, ack_delay_min);
    if (due < ack_not_before)
      due = ack_not_before;
    if (ack_mode[node] == MODE_SILENT)
      return;
    if (ack_mode[node] == MODE_MIXED) begin
      mixed_held[tag] = '{holder: node, tag: tag, error: (tag + mixed_phase) % 3 == 0 && !leave};
      return;
    end
    if (ack_mode[node] == MODE_ERROR) begin
      message = '{header0: make_header(TYPE_NONE, node[2:0], 9'h100, 1'b1, node[2:0], tag[4:0]),
                  data0: '0, header1: '0, data1: '0, beats: 1, not_before: due, action: ACTION_NONE,
                  node: node, stripe: 0, slot: 0, tag: tag, leave: 0};
      hub_queue.push_back(message);
      return;
    end
    if (ack_queue.size() != 0 && ack_queue[$].due > due)
      due = ack_queue[$].due;
    entry.holder = node;
    entry.tag    = tag;
    entry.due    = due;
    ack_queue.push_back(entry);
  endfunction

  // messages from the engine
  task hub_message(logic [23:0] header0, logic [255:0] data0, logic [23:0] header1, logic [255:0] data1);
    int node;
    int arg;
    node = header0[20:18];
    arg  = header0[17:9];
    if (node == reset_member && header0[23:21] == TYPE_JOIN_RSP)
      reset_member_answers++;
    if (member_port_discard(node, $sformatf("message of type %0d", header0[23:21])))
      return;
    messages_seen[header0[23:21]]++;
    case (header0[23:21])
      TYPE_DELTA_LO: begin
        deltas_seen++;
        if (node == guard_node && arg == guard_stripe)
          guard_deltas++;
        check(header1[16:14] == 3'd0, $sformatf("DELTA_HI arg[7:5] = %0d, expected zero", header1[16:14]));
        check(header1[20:18] == header0[20:18], "DELTA_HI to another node than its DELTA_LO");
        report(member.delta_sent(node, arg, header1[13:9], header1[17], {data1, data0}));
        schedule_ack(node, header1[13:9], header1[17]);
      end
      TYPE_JOIN_REQ: begin
        hub_message_t message;
        int status;
        join_requests_seen++;
        join_last_node = node;
        if (guard_slot >= 0 && data0[10:0] == guard_slot)
          guard_joins++;
        report(member.join_request_sent(node, arg[4:0], data0[10:0]));
        if (join_mode[node] != MODE_SILENT) begin
          status = join_mode[node] == MODE_FULL ? STATUS_FULL : STATUS_JOINED;
          message = '{header0: make_header(TYPE_JOIN_RSP, node[2:0], 9'(next_stripe[node]), 1'b0, 3'd0, 5'd0),
                      data0: '0, header1: '0, data1: '0, beats: 1, not_before: cycle + join_delay,
                      action: status == STATUS_FULL ? ACTION_FULL : ACTION_JOINED,
                      node: node, stripe: next_stripe[node], slot: data0[10:0], tag: arg[4:0], leave: 0};
          message.data0[4:0]   = arg[4:0];
          message.data0[9:8]   = status[1:0];
          message.data0[31:16] = 16'($urandom);
          message.data0[42:32] = data0[10:0];
          if (status == STATUS_JOINED)
            next_stripe[node] = (next_stripe[node] + 1) % STRIPES;
          if (join_mode[node] == MODE_HELD)
            held_joins.push_back(message);
          else
            hub_queue.push_back(message);
        end
      end
      TYPE_RBLD_REQ: begin
        hub_message_t message;
        own_rbld_count++;
        own_rbld_parity = {random_beat(), random_beat()};
        own_rbld_beat   = random_beat();
        own_rbld_member = {own_rbld_flags, own_rbld_beat[111:0]};

        // a whole response from a holder or for a stripe that was not asked
        if (own_rbld_decoy_node >= 0) begin
          logic [8:0] decoy_stripe;
          decoy_stripe = 9'(arg + own_rbld_decoy_stripe);
          message = '{header0: make_header(TYPE_RBLD_DATA, 3'(own_rbld_decoy_node), decoy_stripe, 1'b0, 3'd0, 5'd0),
                      data0: random_beat(),
                      header1: make_header(TYPE_RBLD_DATA, 3'(own_rbld_decoy_node), decoy_stripe, 1'b0, 3'd0, 5'd0),
                      data1: random_beat(), beats: 2, not_before: cycle + 3, action: ACTION_NONE,
                      node: own_rbld_decoy_node, stripe: decoy_stripe, slot: 0, tag: 0, leave: 0};
          hub_queue.push_back(message);
          message.header0 = make_header(TYPE_RBLD_MEMBER, 3'(own_rbld_decoy_node), decoy_stripe, 1'b0, 3'd0, 5'd0);
          message.data0   = {141'd0, 3'b100, own_rbld_beat[255:144]};
          message.beats   = 1;
          hub_queue.push_back(message);
        end

        message = '{header0: make_header(TYPE_RBLD_DATA, node[2:0], arg[8:0], 1'b0, 3'd0, 5'd0),
                    data0: own_rbld_parity[255:0],
                    header1: make_header(TYPE_RBLD_DATA, node[2:0], arg[8:0], 1'b0, 3'd0, 5'd0),
                    data1: own_rbld_parity[511:256], beats: 2, not_before: cycle + own_rbld_wait, action: ACTION_NONE,
                    node: node, stripe: arg, slot: 0, tag: 0, leave: 0};
        hub_queue.push_back(message);
        message.header0 = make_header(TYPE_RBLD_MEMBER, node[2:0], arg[8:0], 1'b0, 3'd0, 5'd0);
        message.data0   = {141'd0, own_rbld_member};
        message.beats   = 1;
        hub_queue.push_back(message);
      end
      TYPE_JOIN_RSP: begin
        report(holder.join_response(node, arg, data0));
        if (data0[9:8] == STATUS_JOINED)
          joined_q[node].push_back(arg);
        else if (data0[9:8] == STATUS_FULL)
          joined_q[node].push_back(-1);
      end
      TYPE_RBLD_DATA:
        report(holder.rebuild_data(node, arg, {data1, data0}));
      TYPE_RBLD_MEMBER: begin
        report(holder.rebuild_member(node, arg, data0));
        rbld_busy[node] = 1'b0;
      end
      default: ;
    endcase
  endtask

  task hub_ack_seen(logic [23:0] header);
    bit error;
    int node;
    int tag;
    if (!header[8])
      return;
    if (member_port_discard(header[7:5], "acknowledgment"))
      return;
    node  = header[7:5];
    tag   = header[4:0];
    error = header[23:21] == TYPE_NONE && header[17];
    if (error) begin
      error_acks_seen++;
      check(header[20:18] == header[7:5], "error ack NONE whose node is not its ack_node");
    end
    if (ack_order_watch)
      ack_order.push_back('{node: node, tag: tag, error: error});
    if (holder.ack_outstanding(node, tag)) begin
      if (measure) begin
        int latency;
        latency = int'(cycle - delta_hi_cycle[node][tag]);
        if (latency > latency_max)
          latency_max = latency;
        latency_count++;
      end
      member_tag_busy[node][tag] = 1'b0;
    end
    report(holder.ack(node, tag, error));
  endtask

  task hub_receive();
    if (rx_second) begin
      rx_second = 1'b0;
      if (!vif.peer_out_valid) begin
        fail($sformatf("second beat of a message of type %0d missing on peer_out", rx_header0[23:21]));
        return;
      end
      hub_ack_seen(vif.peer_out_header);
      if (vif.peer_out_header[23:21] != (rx_header0[23:21] == TYPE_DELTA_LO ? TYPE_DELTA_HI : TYPE_RBLD_DATA)) begin
        fail($sformatf("beat of type %0d after a first beat of type %0d", vif.peer_out_header[23:21], rx_header0[23:21]));
        return;
      end
      schedule_return();
      hub_message(rx_header0, rx_data0, vif.peer_out_header, vif.peer_out_data);
    end else if (vif.peer_out_valid) begin
      hub_ack_seen(vif.peer_out_header);
      if (out_given - out_messages <= 0)
        fail("message on peer_out without a hub credit");
      out_messages++;
      case (vif.peer_out_header[23:21])
        TYPE_DELTA_LO, TYPE_RBLD_DATA: begin
          rx_second  = 1'b1;
          rx_header0 = vif.peer_out_header;
          rx_data0   = vif.peer_out_data;
        end
        TYPE_DELTA_HI:
          fail("DELTA_HI on peer_out without DELTA_LO");
        default: begin
          schedule_return();
          hub_message(vif.peer_out_header, vif.peer_out_data, '0, '0);
        end
      endcase
    end
  endtask

  task hub_step();
    if (verbose) begin
      if (vif.peer_out_valid)
        $display("%0d out %h %h", cycle, vif.peer_out_header, vif.peer_out_data[63:0]);
      if (vif.peer_in_valid)
        $display("%0d in  %h %h", cycle, vif.peer_in_header, vif.peer_in_data[63:0]);
      if (vif.peer_in_credit)
        $display("%0d in credit", cycle);
      if (vif.peer_out_credit)
        $display("%0d out credit", cycle);
      if (vif.cache_valid && vif.cache_ready)
        $display("%0d cache beat slot %0d last %0d", cycle, vif.cache_slot, vif.cache_last);
      if (vif.cache_ack_valid)
        $display("%0d completion slot %0d error %0d", cycle, vif.cache_ack_slot, vif.cache_ack_error);
    end
    if (!vif.rst_n) begin
      hub_reset();
      vif.peer_in_valid   = 1'b0;
      vif.peer_out_credit = out_stray;
    end else begin
      // The advertisement is the run of pulses that starts with the first
      // one, and the hub sends nothing until it has ended.
      if (vif.peer_in_credit)
        hub_take_credit_pulse();
      else
        advertising = 1'b0;
      hub_receive();
      hub_return_credits();
      hub_drive();
    end
  endtask

  // ==========================================================================
  // Hub requests played for the other controllers
  // ==========================================================================

  function hub_message_t blank_message();
    hub_message_t message;
    message = '{header0: '0, data0: '0, header1: '0, data1: '0, beats: 1, not_before: 0,
                action: ACTION_NONE, node: 0, stripe: 0, slot: 0, tag: 0, leave: 0};
    return message;
  endfunction

  function void hub_delta(int node, int stripe, bit leave = 1'b0, longint not_before = 0);
    hub_message_t message;
    message            = blank_message();
    message.header0    = make_header(TYPE_DELTA_LO, node[2:0], stripe[8:0], 1'b0, 3'd0, 5'd0);
    message.header1    = make_header(TYPE_DELTA_HI, node[2:0], {leave, 8'd0}, 1'b0, 3'd0, 5'd0);
    message.data0      = random_beat();
    message.data1      = random_beat();
    message.beats      = 2;
    message.not_before = not_before;
    message.action     = ACTION_DELTA;
    message.node       = node;
    message.stripe     = stripe;
    message.leave      = leave;
    hub_queue.push_back(message);
  endfunction

  function void hub_join(int node, int slot);
    hub_message_t message;
    message         = blank_message();
    message.tag     = join_tag_next;
    join_tag_next   = (join_tag_next + 1) % TAGS;
    message.header0 = make_header(TYPE_JOIN_REQ, node[2:0], 9'(message.tag), 1'b0, 3'd0, 5'd0);
    message.data0[10:0] = slot[10:0];
    message.action  = ACTION_JOIN_REQ;
    message.node    = node;
    message.slot    = slot;
    hub_queue.push_back(message);
  endfunction

  function void hub_raw(logic [23:0] header0, logic [255:0] data0, int beats = 1,
                                  logic [23:0] header1 = '0, logic [255:0] data1 = '0, longint not_before = 0);
    hub_message_t message;
    message            = blank_message();
    message.header0    = header0;
    message.data0      = data0;
    message.header1    = header1;
    message.data1      = data1;
    message.beats      = beats;
    message.not_before = not_before;
    hub_queue.push_back(message);
  endfunction

  task hub_rebuild(int node, int stripe);
    hub_message_t message;
    int waited;
    waited = 0;
    while (rbld_busy[node] && waited < 3000) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    check(!rbld_busy[node], $sformatf("rebuild read of member %0d never answered", node));
    rbld_busy[node] = 1'b1;
    message         = blank_message();
    message.header0 = make_header(TYPE_RBLD_REQ, node[2:0], stripe[8:0], 1'b0, 3'd0, 5'd0);
    message.action  = ACTION_RBLD_REQ;
    message.node    = node;
    message.stripe  = stripe;
    hub_queue.push_back(message);
  endtask

  function void release_joins();
    foreach (held_joins[i])
      hub_queue.push_back(held_joins[i]);
    held_joins.delete();
  endfunction

  // member nodes join the engine's stripes, one request per node at a time
  task members_join(int nodes[$], int rounds);
    for (int r = 0; r < rounds; r++) begin
      int waited;
      foreach (nodes[i])
        hub_join(nodes[i], (8 * r + nodes[i] + 64) % SLOTS);
      waited = 0;
      while (waited < 5000) begin
        bit done;
        done = 1'b1;
        foreach (nodes[i])
          if (joined_q[nodes[i]].size() == 0)
            done = 1'b0;
        if (done)
          break;
        @(posedge vif.clk) #0.01;
        waited++;
      end
      foreach (nodes[i]) begin
        if (joined_q[nodes[i]].size() == 0) begin
          fail($sformatf("JOIN_REQ of member %0d not answered", nodes[i]));
          return;
        end
        member_stripes[nodes[i]].push_back(joined_q[nodes[i]].pop_front());
      end
    end
  endtask

  task rebuild_stripes(int stripes[$]);
    int node;
    node = 0;
    foreach (stripes[i]) begin
      if (node == own_node)
        node = (node + 1) % NODES;
      hub_rebuild(node, stripes[i]);
      node = (node + 1) % NODES;
    end
  endtask

  // ==========================================================================
  // Cache intake driver and completion monitor
  // ==========================================================================

  typedef struct {
    logic [10:0]  slot;
    bit           leave;
    bit           last;
    logic [255:0] data;
  } cache_beat_t;

  cache_beat_t  cache_queue [$];
  logic [255:0] cache_first;
  longint       line_cycles [$];
  int           lines_accepted = 0;
  int           completions_seen = 0;
  int           error_completions_seen = 0;
  int           slot_completions [SLOTS];
  int           watch_slot = -1;
  longint       watch_last = -1;
  int           watch_gap = 0;
  int           watch_others = 0;
  int           watch_between = 0;

  function void send_line(int slot, bit leave = 1'b0);
    cache_beat_t beat;
    beat.slot  = slot[10:0];
    beat.leave = leave;
    beat.last  = 1'b0;
    beat.data  = random_beat();
    cache_queue.push_back(beat);
    beat.last  = 1'b1;
    beat.data  = random_beat();
    cache_queue.push_back(beat);
  endfunction

  task cache_step();
    if (!vif.rst_n) begin
      vif.cache_valid = vif.cache_valid && cache_queue.size() != 0;
    end else begin
      if (vif.cache_valid && vif.cache_ready) begin
        if (vif.cache_last) begin
          member.line_accepted(vif.cache_slot, {vif.cache_data, cache_first}, vif.cache_leave);
          lines_accepted++;
          if (measure)
            line_cycles.push_back(cycle);
        end else begin
          cache_first = vif.cache_data;
        end
        if (cache_queue.size() != 0)
          void'(cache_queue.pop_front());
      end
      if (cache_queue.size() != 0) begin
        vif.cache_valid = 1'b1;
        vif.cache_slot  = cache_queue[0].slot;
        vif.cache_leave = cache_queue[0].leave;
        vif.cache_last  = cache_queue[0].last;
        vif.cache_data  = cache_queue[0].data;
      end else begin
        vif.cache_valid = 1'b0;
      end
    end
  endtask

  task completion_step();
    if (vif.rst_n && vif.cache_ack_valid) begin
      completions_seen++;
      slot_completions[vif.cache_ack_slot]++;
      // gaps in a stream of completions of one slot, and what came between
      if (vif.cache_ack_slot == watch_slot) begin
        if (watch_last >= 0 && cycle - watch_last > watch_gap)
          watch_gap = int'(cycle - watch_last);
        watch_last     = cycle;
        watch_between += watch_others;
        watch_others   = 0;
      end else if (watch_slot >= 0 && watch_last >= 0) begin
        watch_others++;
      end
      if (vif.cache_ack_error)
        error_completions_seen++;
      report(member.completion(vif.cache_ack_slot, vif.cache_ack_error));
    end
  endtask

  // outputs while the main domain is in reset or sweeping its memories
  task reset_output_step();
    if (check_reset_outputs) begin
      reset_edges++;
      // Registers clear at the first edge after the synchronizer asserts;
      // one more edge is allowed for the asynchronous assertion itself.
      if (reset_edges >= 3) begin
        check(!vif.cache_ready, "cache_ready high during main reset or memory sweep");
        check(!vif.peer_out_valid, "peer_out_valid high during main reset or memory sweep");
        check(!vif.cache_ack_valid, "cache_ack_valid high during main reset or memory sweep");
        check(!(vif.peer_in_credit && !vif.rst_n), "peer_in_credit high during main reset");
      end
      if (hub_started)
        check_reset_outputs = 1'b0;
    end else begin
      reset_edges = 0;
    end
  endtask

  // ==========================================================================
  // APB requests
  // ==========================================================================

  int apb_last_waits = 0;

  // An access starts at the next rising edge of apb_pclk, or at once when now
  // is set (the first cycle after a reset).
  task apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
                  output logic [31:0] rdata, output bit error, input bit now = 1'b0);
    vif.apb_req_write = write;
    vif.apb_req_addr  = addr;
    vif.apb_req_wdata = wdata;
    vif.apb_req_strb  = strb;
    vif.apb_req_now   = now;
    vif.apb_request   = ~vif.apb_request;
    @(vif.apb_done);
    rdata          = vif.apb_rsp_rdata;
    error          = vif.apb_rsp_error;
    apb_last_waits = vif.apb_rsp_waits;
    if (verbose)
      $display("%0t apb %s %h %h rdata %h error %0d waits %0d", $realtime, write ? "write" : "read", addr, wdata,
               rdata, error, apb_last_waits);
    if (vif.apb_rsp_timeout)
      fail($sformatf("APB access to %h never completed", addr));
  endtask

  task apb_write(logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb = 4'hF, bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, addr, wdata, strb, rdata, error);
    check(error == expect_error, $sformatf("APB write %h to %h: PSLVERR %0d, expected %0d", wdata, addr, error, expect_error));
  endtask

  task apb_read(logic [11:0] addr, output logic [31:0] rdata, input bit expect_error = 1'b0);
    bit error;
    apb_access(1'b0, addr, '0, 4'h0, rdata, error);
    check(error == expect_error, $sformatf("APB read of %h: PSLVERR %0d, expected %0d", addr, error, expect_error));
  endtask

  task apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    apb_read(addr, value);
    check((value & mask) == (expected & mask),
          $sformatf("register %h reads %h, expected %h (mask %h)", addr, value, expected, mask));
  endtask

  task apb_idle(int count);
    repeat (count) @(posedge vif.apb_pclk);
  endtask

  task command(int opcode, int argument, bit expect_error = 1'b0);
    logic [31:0] status;
    int polls;
    apb_write(ADDR_CMD, {opcode[3:0], argument[27:0]}, 4'hF, expect_error);
    if (expect_error)
      return;
    polls = 0;
    do begin
      apb_read(ADDR_CMD_STATUS, status);
      polls++;
    end while (status[0] && polls < 2000);
    check(!status[0], $sformatf("command %0d still busy", opcode));
  endtask

  // A sweep command outlasts these reads, so busy must read 1 in every one.
  task command_sweep(int opcode, int argument, int reads);
    logic [31:0] status;
    int polls;
    apb_write(ADDR_CMD, {opcode[3:0], argument[27:0]});
    for (int i = 0; i < reads; i++) begin
      bit error;
      apb_access(1'b0, ADDR_CMD_STATUS, '0, 4'h0, status, error, 1'b1);
      check(status[0] && !error, $sformatf("CMD_STATUS.busy 0 in read %0d after command %0d was accepted", i, opcode));
    end
    polls = 0;
    do begin
      apb_read(ADDR_CMD_STATUS, status);
      polls++;
    end while (status[0] && polls < 2000);
    check(!status[0], $sformatf("command %0d still busy", opcode));
  endtask

  // ==========================================================================
  // Bring-up, configuration and quiet points
  // ==========================================================================

  logic [7:0] holders_mask = 8'hFF & ~(8'd1 << own_node);
  logic [7:0] failed_mask  = '0;

  task wait_cycles_until_completions(int slot, int count, int limit);
    int waited;
    waited = 0;
    while (slot_completions[slot] < count && waited < limit) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
  endtask

  // true when every slot has reached its count of completions
  function bit slots_completed(int slots[$], int counts[$]);
    foreach (slots[i])
      if (slot_completions[slots[i]] < counts[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task wait_slots_completed(int slots[$], int counts[$], int limit, string where);
    int waited;
    waited = 0;
    while (!slots_completed(slots, counts) && waited < limit) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    foreach (slots[i])
      check(slot_completions[slots[i]] >= counts[i],
            $sformatf("%s: slot %0d has %0d of %0d completions after %0d cycles", where, slots[i],
                      slot_completions[slots[i]], counts[i], limit));
  endtask

  task wait_main_ready();
    int waited;
    logic [31:0] status;
    waited = 0;
    while (!hub_started && waited < 20000) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    check(hub_started, "no peer_in_credit after reset");
    repeat (10) @(posedge vif.clk) #0.01;
    check(depth >= 2 && depth <= 6, $sformatf("engine advertised %0d peer in entries", depth));
    waited = 0;
    do begin
      apb_read(ADDR_CMD_STATUS, status);
      waited++;
    end while (!status[1] && waited < 100);
    check(status[1], "CMD_STATUS main ready never set");
  endtask

  task configure(bit after_sweep = 1'b0);
    // the rotation must reach the main domain before lines are taken
    apb_write(ADDR_HOLDERS, {24'd0, holders_mask});
    apb_write(ADDR_CTRL, 32'h100 | own_node);
    member.own_node = own_node;
    member.eligible = holders_mask & ~(8'd1 << own_node) & ~failed_mask;

    // The idle check runs within the APB idle time, so the APB phase of the
    // accesses that follow stays as it was.
    fork
      apb_idle(8);
      if (after_sweep)
        check_macros_idle("after the memory sweep");
    join
  endtask

  task bring_up();
    vif.rst_n       = 1'b0;
    vif.apb_presetn = 1'b0;
    repeat (8) @(posedge vif.apb_pclk);
    @(posedge vif.clk) #0.01;
    vif.rst_n = 1'b1;
    @(posedge vif.apb_pclk);
    vif.apb_presetn = 1'b1;
    @(posedge vif.clk) #0.01;
    release_cycle = cycle;
    wait_main_ready();
    configure(1'b1);
  endtask

  function bit work_quiet();
    return cache_queue.size() == 0 && member.lines_open == 0 && member.completions_open == 0
        && member.tags_busy() == 0 && !member.join_active && hub_queue.size() == 0
        && ack_queue.size() == 0 && !tx_second && !rx_second && holder.acks_pending == 0
        && holder.rebuilds_pending() == 0 && holder.joins_pending() == 0;
  endfunction

  task wait_quiet(string where, int limit = 20000, bit allow_busy_tags = 1'b0);
    int waited;
    waited = 0;
    while (waited < limit) begin
      if (work_quiet() || (allow_busy_tags && cache_queue.size() == 0 && hub_queue.size() == 0
                           && ack_queue.size() == 0 && holder.acks_pending == 0))
        break;
      @(posedge vif.clk) #0.01;
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: traffic did not drain (cache %0d beats, lines %0d, completions %0d, tags %0d, join %0d, hub %0d, acks to engine %0d, acks from engine %0d, rebuilds %0d, joins %0d)",
                     where, cache_queue.size(), member.lines_open, member.completions_open, member.tags_busy(),
                     member.join_active, hub_queue.size(), ack_queue.size(), holder.acks_pending,
                     holder.rebuilds_pending(), holder.joins_pending()));
      return;
    end
    repeat (30) @(posedge vif.clk) #0.01;
    check_credits(where);
  endtask

  // The specification's memory section: an idle engine enables no macro.
  task check_macros_idle(string where);
    pse_macro_watch::enables = 0;
    pse_macro_watch::idle    = 1'b1;
    repeat (20) @(posedge vif.clk) #0.01;
    pse_macro_watch::idle    = 1'b0;
    check(pse_macro_watch::enables == 0,
          $sformatf("%s: %0d macro chip enables in 20 idle cycles", where, pse_macro_watch::enables));
  endtask

  task check_credits(string where);
    check(credits_in_use == 0 && credit_ready.size() == depth,
          $sformatf("%s: hub holds %0d peer in credits and %0d in use, engine advertised %0d",
                    where, credit_ready.size(), credits_in_use, depth));
    if (!out_hold)
      check(out_return_due.size() == 0 && out_given - out_messages == HUB_ENTRIES,
            $sformatf("%s: engine holds %0d peer out credits, expected %0d", where, out_given - out_messages, HUB_ENTRIES));
  endtask

  task read_counter(logic [11:0] addr, output int value);
    logic [31:0] data;
    apb_read(addr, data);
    value = data;
  endtask

  // local slots joined through the hub, one line each
  task local_join(int slots[$]);
    foreach (slots[i])
      send_line(slots[i]);
    wait_quiet("local joins", 40000);
  endtask

  function int stripe_in_bank(int node, int bank, int index);
    int seen;
    seen = 0;
    foreach (member_stripes[node][i])
      if (member_stripes[node][i] >= 0 && member_stripes[node][i] % 2 == bank) begin
        if (seen == index)
          return member_stripes[node][i];
        seen++;
      end
    return -1;
  endfunction

  function int shared_stripe(int node_a, int node_b, int bank);
    foreach (member_stripes[node_a][i])
      foreach (member_stripes[node_b][j])
        if (member_stripes[node_a][i] == member_stripes[node_b][j] && member_stripes[node_a][i] >= 0
            && member_stripes[node_a][i] % 2 == bank)
          return member_stripes[node_a][i];
    return -1;
  endfunction

  task expect_counter(logic [11:0] addr, int expected, string what);
    int value;
    read_counter(addr, value);
    check(value == expected, $sformatf("%s: counter %h reads %0d, expected %0d", what, addr, value, expected));
  endtask

  // protocol error counter rises by at least low and at most high
  task expect_protocol(inout int count, input int low, input int high, input string what);
    int value;
    read_counter(ADDR_CNT_PROTOCOL, value);
    check(value >= count + low && value <= count + high,
          $sformatf("%s: CNT_PROTOCOL %0d -> %0d, expected a rise of %0d to %0d", what, count, value, low, high));
    count = value;
  endtask

  task expect_irq(int bit_index, bit expected, string what);
    logic [31:0] value;
    apb_read(ADDR_IRQ_STATUS, value);
    check(value[bit_index] == expected, $sformatf("%s: IRQ_STATUS[%0d] = %0d, expected %0d", what, bit_index, value[bit_index], expected));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task test_workload();
    int slots[$];
    int nodes[$];
    int peer_lines;
    int local_lines;
    bring_up();
    ack_delay_min = 2;
    ack_delay_max = 4;
    join_delay    = 2;
    for (int i = 0; i < 256; i++)
      slots.push_back(8 * i + 1);
    local_join(slots);
    nodes = '{0};
    members_join(nodes, 256);
    wait_quiet("peer joins");

    // both streams at full rate
    line_cycles.delete();
    peer_hi_cycles.delete();
    measure = 1'b1;
    foreach (slots[i])
      send_line(slots[i]);
    foreach (member_stripes[0][i])
      hub_delta(0, member_stripes[0][i]);
    wait_quiet("workload", 40000);
    measure = 1'b0;
    local_lines = line_cycles.size();
    peer_lines  = peer_hi_cycles.size();
    check(local_lines == 256 && peer_lines == 256,
          $sformatf("workload measured %0d local and %0d peer lines", local_lines, peer_lines));
    if (local_lines > 1)
      $display("FIGURE local_cycles_per_line %0.3f", real'(line_cycles[$] - line_cycles[0]) / real'(local_lines - 1));
    if (peer_lines > 1)
      $display("FIGURE peer_cycles_per_line %0.3f", real'(peer_hi_cycles[$] - peer_hi_cycles[0]) / real'(peer_lines - 1));

    // parity of every stripe
    rebuild_stripes(member_stripes[0]);
    wait_quiet("workload rebuild reads");
    check(holder.rebuilds_checked == 256, $sformatf("%0d rebuild reads checked", holder.rebuilds_checked));
    check_macros_idle("after the workload");
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task test_latency();
    int nodes[$];
    bring_up();
    nodes = '{1};
    members_join(nodes, 6);
    wait_quiet("latency joins");
    measure       = 1'b1;
    latency_max   = 0;
    latency_count = 0;
    for (int i = 0; i < 16; i++) begin
      int bank;
      int phase;
      int stripe;
      longint start;
      bank   = i % 2;
      phase  = (i / 2) % 2;
      stripe = stripe_in_bank(1, bank, (i / 4) % 2);
      start  = cycle + 6 + $urandom_range(3, 0);
      if ((start + 1 - release_cycle) % 2 != phase)
        start++;
      hub_delta(1, stripe, 1'b0, start);
      wait_quiet("latency delta");
    end
    measure = 1'b0;
    check(latency_count == 16, $sformatf("%0d of 16 latency deltas acknowledged", latency_count));
    $display("FIGURE ack_latency_cycles %0d", latency_max);
    rebuild_stripes(member_stripes[1]);
    wait_quiet("latency rebuild reads");
  endtask

  // ==========================================================================
  // Run: same-stripe forwarding
  // ==========================================================================

  task forward_pattern(int stripes[$], int gap);
    longint start;
    start = cycle + 8;
    foreach (stripes[i]) begin
      hub_delta(2, stripes[i], 1'b0, gap == 0 ? 0 : start);
      start += 2 + gap;
    end
  endtask

  task test_forward();
    int nodes[$];
    int a[2];
    int b[2];
    int c[2];
    int all[$];
    bring_up();
    nodes = '{2};
    members_join(nodes, 8);
    wait_quiet("forward joins");
    for (int bank = 0; bank < 2; bank++) begin
      a[bank] = stripe_in_bank(2, bank, 0);
      b[bank] = stripe_in_bank(2, bank, 1);
      c[bank] = stripe_in_bank(2, bank, 2);
      check(a[bank] >= 0 && b[bank] >= 0 && c[bank] >= 0, $sformatf("three stripes in bank %0d", bank));
    end
    foreach (member_stripes[2][i])
      all.push_back(member_stripes[2][i]);

    for (int gap = 0; gap < 5; gap++) begin
      for (int bank = 0; bank < 2; bank++) begin
        forward_pattern('{a[bank], a[bank]}, gap);
        forward_pattern('{a[bank], b[bank], a[bank]}, gap);
        forward_pattern('{a[bank], b[bank], c[bank], a[bank]}, gap);
        forward_pattern('{a[bank], a[bank], a[bank], a[bank], a[bank]}, gap);
        forward_pattern('{a[bank], b[bank], a[bank], b[bank], a[bank], b[bank]}, gap);
        forward_pattern('{a[bank], a[1 - bank], a[bank], b[1 - bank], a[bank]}, gap);
        forward_pattern('{a[bank], b[bank], b[bank], a[bank], c[bank], a[bank]}, gap);
      end
      wait_quiet($sformatf("forward gap %0d", gap));
      rebuild_stripes(all);
      wait_quiet($sformatf("forward gap %0d rebuild reads", gap));
    end

    // random stripes and gaps
    for (int i = 0; i < 300; i++) begin
      int pick;
      pick = $urandom_range(5, 0);
      hub_delta(2, pick < 3 ? (pick == 0 ? a[0] : pick == 1 ? b[0] : c[0]) : (pick == 3 ? a[1] : pick == 4 ? b[1] : c[1]),
                1'b0, $urandom_range(3, 0) == 0 ? cycle + 2 * i + $urandom_range(6, 0) : 0);
    end
    wait_quiet("forward random", 40000);
    rebuild_stripes(all);
    wait_quiet("forward random rebuild reads");
  endtask

  // ==========================================================================
  // Run: joins and leaves
  // ==========================================================================

  task test_joins();
    int nodes[$];
    int requests;
    int protocol;
    int parked[$];
    int passing[$];
    int waited;
    logic [31:0] value;
    bring_up();
    local_join('{10, 11, 12});

    // lines of one slot while its join is in flight
    requests   = join_requests_seen;
    join_delay = 40;
    send_line(20);
    send_line(20);
    send_line(20);
    send_line(10);
    send_line(11);
    send_line(21);
    send_line(10);
    send_line(21);
    wait_quiet("lines behind a join");
    check(join_requests_seen - requests == 2,
          $sformatf("%0d JOIN_REQs for two new slots", join_requests_seen - requests));
    join_delay = 3;

    // Lines of other slots pass two parked lines while the join stays
    // unanswered. The first round parks lines in buffers 0 and 2, and the
    // second in buffers 2 and 1 with the passing line in buffer 0.
    for (int n = 0; n < NODES; n++)
      join_mode[n] = MODE_HELD;
    parked = '{slot_completions[22], slot_completions[23]};
    passing = '{slot_completions[10] + 1, slot_completions[11] + 1, slot_completions[12] + 1};
    send_line(22);
    send_line(10);
    send_line(23);
    send_line(11);
    send_line(12);
    wait_slots_completed('{10, 11, 12}, passing, 300, "lines passing parked lines in buffers 0 and 2");
    check(held_joins.size() == 1, $sformatf("%0d JOIN_REQs held, expected one", held_joins.size()));
    release_joins();
    wait_slots_completed('{22}, '{parked[0] + 1}, 400, "parked line after its join");
    waited = 0;
    while (held_joins.size() == 0 && waited < 400) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    check(held_joins.size() == 1, "no JOIN_REQ for the second parked slot");
    send_line(10);
    send_line(23);
    wait_slots_completed('{10}, '{passing[0] + 1}, 300, "line ahead of a parked line in buffer 1");
    send_line(11);
    send_line(12);
    wait_slots_completed('{11, 12}, '{passing[1] + 1, passing[2] + 1}, 300,
                         "lines passing parked lines in buffers 2 and 1");
    check(slot_completions[23] == parked[1], "line of slot 23 completed before its join was answered");
    for (int n = 0; n < NODES; n++)
      join_mode[n] = MODE_GOOD;
    release_joins();
    wait_quiet("parked lines after their joins");

    // lines of one slot while its leave is in flight
    requests      = join_requests_seen;
    ack_delay_min = 30;
    ack_delay_max = 30;
    send_line(10, 1'b1);
    send_line(10);
    send_line(10);
    send_line(11);
    send_line(12, 1'b1);
    send_line(12);
    wait_quiet("lines behind a leave");
    check(join_requests_seen - requests == 2,
          $sformatf("%0d JOIN_REQs after two leaves", join_requests_seen - requests));

    // a line right behind its leave, from each entry of the line FIFO
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < k; i++)
        send_line(11);
      send_line(12, 1'b1);
      send_line(12);
      wait_quiet($sformatf("line right behind its leave after %0d lines", k));
    end

    // A line that follows its leave by a few cycles, with up to seven other
    // leaves in flight, so that the leave takes each entry of the leave
    // table while the line lands in each buffer. The other slots join again
    // after each round.
    local_join('{13, 14, 15, 16, 17, 18, 19});
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 2; k++) begin
        for (int gap = 0; gap < 6; gap++) begin
          ack_delay_min = 60;
          ack_delay_max = 60;
          for (int i = 0; i < p; i++)
            send_line(13 + i, 1'b1);
          for (int i = 0; i < k; i++)
            send_line(11);
          send_line(12, 1'b1);
          while (cache_queue.size() != 0)
            @(posedge vif.clk) #0.01;
          repeat (gap) @(posedge vif.clk) #0.01;
          send_line(12);
          wait_quiet($sformatf("line %0d cycles behind its leave with %0d leaves ahead", gap, p));
          ack_delay_min = 2;
          ack_delay_max = 6;
          for (int i = 0; i < p; i++)
            send_line(13 + i);
          if (p != 0)
            wait_quiet("slots joined again after their leaves");
        end
      end
    end
    ack_delay_min = 2;
    ack_delay_max = 6;

    // a whole round of full answers
    for (int n = 0; n < NODES; n++)
      join_mode[n] = MODE_FULL;
    requests = join_requests_seen;
    send_line(30);
    send_line(30);
    wait_quiet("full round");
    check(join_requests_seen - requests == 7, $sformatf("%0d JOIN_REQs in a round of seven holders", join_requests_seen - requests));
    parked_lines_after_full_round();

    // an array of four controllers
    holders_mask = 8'b0010_1110;
    configure();
    requests = join_requests_seen;
    send_line(31);
    send_line(32);
    wait_quiet("full round of three holders");
    check(join_requests_seen - requests == 6, $sformatf("%0d JOIN_REQs in two rounds of three holders", join_requests_seen - requests));
    for (int n = 0; n < NODES; n++)
      join_mode[n] = MODE_GOOD;
    send_line(31);
    wait_quiet("join after a full round");
    holders_mask = 8'hFF & ~(8'd1 << own_node);
    configure();

    // a dropped notice from a holder
    read_counter(ADDR_CNT_PROTOCOL, protocol);
    begin
      hub_message_t message;
      message = blank_message();
      message.header0 = make_header(TYPE_JOIN_RSP, member.map_holder[11], member.map_stripe[11], 1'b0, 3'd0, 5'd0);
      message.data0[9:8]   = STATUS_DROPPED;
      message.data0[42:32] = 11'd11;
      message.action = ACTION_DROPPED;
      message.slot   = 11;
      hub_queue.push_back(message);
    end
    wait_quiet("dropped notice");
    expect_counter(ADDR_CNT_LOST, 1, "dropped notice");
    expect_irq(4, 1'b1, "dropped notice");
    expect_counter(ADDR_CNT_PROTOCOL, protocol, "dropped notice is no protocol error");
    send_line(11);
    send_line(11);
    wait_quiet("lines of a lost slot");
    command(OP_CLEAR_LOST, 11);
    member.clear_lost(11);
    send_line(11);
    wait_quiet("line after CLEAR_LOST");
    ack_beside_new_leave();

    // the engine as holder answers seven members until full
    nodes = '{};
    for (int n = 0; n < NODES; n++)
      if (n != own_node)
        nodes.push_back(n);
    members_join(nodes, STRIPES + 1);
    wait_quiet("members joined until full");
    foreach (nodes[i]) begin
      int joined;
      joined = 0;
      foreach (member_stripes[nodes[i]][j])
        if (member_stripes[nodes[i]][j] >= 0)
          joined++;
      check(joined == STRIPES && member_stripes[nodes[i]][$] == -1,
            $sformatf("member %0d joined %0d stripes before full", nodes[i], joined));
    end
    rebuild_stripes('{0, 1, 2, 255, 256, 510, 511});
    wait_quiet("full table rebuild reads");
    apb_read(ADDR_IRQ_STATUS, value);
  endtask

  // ==========================================================================
  // Joins run: parked lines after a whole round of full answers
  // ==========================================================================

  // Both lines are parked when the last full answer arrives, so they wait at
  // the completion port together and leave in consecutive cycles.
  task parked_lines_after_full_round();
    int slot;
    int modes[NODES];
    slot = 33;
    for (int n = 0; n < NODES; n++) begin
      modes[n]     = join_mode[n];
      join_mode[n] = MODE_FULL;
    end
    watch_slot = slot;
    watch_last = -1;
    watch_gap  = 0;
    send_line(slot);
    send_line(slot);
    wait_quiet("parked lines after a full round");
    watch_slot = -1;
    check(slot_completions[slot] == 2, $sformatf("%0d completions of two parked lines", slot_completions[slot]));
    check(watch_gap == 1, $sformatf("parked lines after a full round completed %0d cycles apart, expected 1", watch_gap));
    for (int n = 0; n < NODES; n++)
      join_mode[n] = modes[n];
  endtask

  // ==========================================================================
  // Run: rebuild reads
  // ==========================================================================

  task own_rebuild(int target, int stripe, logic [2:0] flags);
    logic [31:0] value;
    int polls;
    int count;
    count          = own_rbld_count;
    own_rbld_flags = flags;
    apb_write(ADDR_IRQ_STATUS, 32'h40);
    command(OP_RBLD_REQ, (stripe << 4) | target);
    polls = 0;
    do begin
      apb_read(ADDR_CMD_STATUS, value);
      polls++;
    end while (value[2] && polls < 500);
    check(!value[2], "CMD_STATUS rebuild busy never cleared");
    check(value[3] == (flags[0] | flags[1]), $sformatf("CMD_STATUS rebuild error %0d for flags %b", value[3], flags));
    check(own_rbld_count == count + 1, "RBLD_REQ of the CMD register not seen on peer_out");
    expect_irq(6, 1'b1, "own rebuild read");
    for (int i = 0; i < 16; i++)
      apb_expect(ADDR_RBLD_PARITY + 12'(4 * i), own_rbld_parity[32 * i +: 32]);
    for (int i = 0; i < 4; i++) begin
      logic [127:0] expected;
      expected = {13'd0, own_rbld_member};
      apb_expect(ADDR_RBLD_MEMBER + 12'(4 * i), expected[32 * i +: 32], i == 3 ? 32'h0007_FFFF : 32'hFFFF_FFFF);
    end
  endtask

  task test_rebuild();
    int nodes[$];
    int shared;
    int protocol;
    bring_up();
    nodes = '{1, 2, 3};
    members_join(nodes, 4);
    wait_quiet("rebuild joins");

    // rebuild reads during updates
    for (int r = 0; r < 40; r++) begin
      foreach (nodes[i])
        hub_delta(nodes[i], member_stripes[nodes[i]][r % 4]);
      if (r % 3 == 0)
        hub_rebuild(r % 2 == 0 ? 6 : 7, member_stripes[1 + r % 3][(r / 3) % 4]);
      if (r % 5 == 0)
        hub_rebuild(0, member_stripes[1][r % 4]);
      repeat ($urandom_range(6, 0)) @(posedge vif.clk) #0.01;
    end
    wait_quiet("rebuild during updates");

    // a leave and a join right behind a rebuild read
    for (int bank = 0; bank < 2; bank++) begin
      shared = shared_stripe(1, 2, bank);
      check(shared >= 0, $sformatf("members 1 and 2 share a stripe in bank %0d", bank));
      hub_delta(1, shared);
      hub_rebuild(6, shared);
      hub_delta(2, shared, 1'b1);
      hub_delta(1, shared);
      hub_rebuild(7, shared);
      hub_join(2, 300 + bank);
      hub_rebuild(4, shared);
      hub_delta(1, shared);
      wait_quiet("leave and join behind rebuild reads");
      void'(joined_q[2].pop_front());
    end

    // the engine's own rebuild reads
    own_rebuild(1, 5, 3'b100);
    own_rebuild(2, 42, 3'b100);
    own_rebuild(7, 511, 3'b000);
    own_rebuild(3, 200, 3'b101);
    own_rebuild(4, 201, 3'b110);
    wait_quiet("own rebuild reads");

    // a response from another holder, then one for another stripe, each
    // ahead of the requested one
    read_counter(ADDR_CNT_PROTOCOL, protocol);
    own_rbld_decoy_node   = 6;
    own_rbld_decoy_stripe = 0;
    own_rebuild(2, 77, 3'b100);
    expect_protocol(protocol, 2, 2, "RBLD_DATA and RBLD_MEMBER from a holder that was not asked");
    own_rbld_decoy_node   = 3;
    own_rbld_decoy_stripe = 1;
    own_rebuild(3, 130, 3'b100);
    expect_protocol(protocol, 2, 2, "RBLD_DATA and RBLD_MEMBER for a stripe that was not asked");
    own_rbld_decoy_node = -1;
    wait_quiet("rebuild responses that match no request");
  endtask

  // ==========================================================================
  // Run: ECC injection
  // ==========================================================================

  task inject(int select, bit double_error);
    apb_write(ADDR_INJECT, {26'd0, double_error, !double_error, select[3:0]});
    apb_idle(8);
  endtask

  task test_ecc();
    int nodes[$];
    int corrected;
    int uncorrected;
    int value;
    int stripe;
    int index[2];
    bring_up();
    nodes = '{1};
    members_join(nodes, 24);
    wait_quiet("ecc joins");
    index = '{0, 0};

    // bank data and check macros
    for (int select = 1; select <= 10; select++) begin
      int bank;
      bank = select >= 6;

      read_counter(ADDR_CNT_ECC_CORR, corrected);
      read_counter(ADDR_CNT_ECC_UNCORR, uncorrected);
      stripe = stripe_in_bank(1, bank, index[bank]++);
      inject(select, 1'b0);
      hub_delta(1, stripe);
      wait_quiet("single error write");
      hub_delta(1, stripe);
      wait_quiet("single error read");
      rebuild_stripes('{stripe});
      wait_quiet("single error rebuild read");
      expect_counter(ADDR_CNT_ECC_CORR, corrected + 1, $sformatf("single error in memory %0d", select));
      expect_counter(ADDR_CNT_ECC_UNCORR, uncorrected, $sformatf("single error in memory %0d", select));

      stripe = stripe_in_bank(1, bank, index[bank]++);
      inject(select, 1'b1);
      hub_delta(1, stripe);
      wait_quiet("double error write");
      holder.mark_parity_bad(stripe);
      hub_delta(1, stripe);
      wait_quiet("double error read");
      hub_delta(1, stripe);
      wait_quiet("double error read again");
      rebuild_stripes('{stripe, stripe});
      wait_quiet("double error rebuild reads");
      read_counter(ADDR_CNT_ECC_UNCORR, value);
      check(value >= uncorrected + 2, $sformatf("double error in memory %0d: CNT_ECC_UNCORR %0d -> %0d", select, uncorrected, value));
    end
    expect_irq(1, 1'b1, "bank single errors");
    expect_irq(2, 1'b1, "bank double errors");
    apb_write(ADDR_IRQ_STATUS, 32'h6);
    expect_irq(1, 1'b0, "IRQ_STATUS cleared");

    // local map
    local_join('{40});
    read_counter(ADDR_CNT_ECC_CORR, corrected);
    inject(0, 1'b0);
    send_line(41);
    wait_quiet("map single error");
    send_line(41);
    wait_quiet("map single error again");
    read_counter(ADDR_CNT_ECC_CORR, value);
    check(value >= corrected + 1, $sformatf("map single error: CNT_ECC_CORR %0d -> %0d", corrected, value));
    read_counter(ADDR_CNT_ECC_UNCORR, uncorrected);
    // the join writes the corrupted entry, and the parked line's second lookup
    // finds it uncorrectable, so that line already completes with an error
    inject(0, 1'b1);
    member.map_corrupt[42] = 1'b1;
    send_line(42);
    wait_quiet("map double error join", 20000, 1'b0);
    send_line(42);
    wait_quiet("map double error line");
    read_counter(ADDR_CNT_ECC_UNCORR, value);
    check(value >= uncorrected + 1, $sformatf("map double error: CNT_ECC_UNCORR %0d -> %0d", uncorrected, value));
    member.map_corrupt[42] = 1'b0;
    member.clear_lost(42);

    // membership macros, written by a leave of a second member
    nodes = '{2};
    members_join(nodes, 4);
    wait_quiet("ecc second member");
    for (int select = 11; select <= 12; select++) begin
      int bank;
      bank   = select - 11;
      stripe = shared_stripe(1, 2, bank);
      check(stripe >= 0, $sformatf("members 1 and 2 share a stripe in bank %0d", bank));
      read_counter(ADDR_CNT_ECC_CORR, corrected);
      inject(select, 1'b0);
      hub_delta(2, stripe, 1'b1);
      wait_quiet("membership single error write");
      rebuild_stripes('{stripe});
      wait_quiet("membership single error rebuild read");
      read_counter(ADDR_CNT_ECC_CORR, value);
      check(value >= corrected + 1, $sformatf("membership single error: CNT_ECC_CORR %0d -> %0d", corrected, value));
      hub_join(2, 500 + select);
      wait_quiet("membership rejoin");
      void'(joined_q[2].pop_front());
    end
    nodes = '{3};
    members_join(nodes, 4);
    wait_quiet("ecc third member");
    for (int select = 11; select <= 12; select++) begin
      int bank;
      bank   = select - 11;
      stripe = shared_stripe(1, 3, bank);
      check(stripe >= 0, $sformatf("members 1 and 3 share a stripe in bank %0d", bank));
      read_counter(ADDR_CNT_ECC_UNCORR, uncorrected);
      inject(select, 1'b1);
      hub_delta(3, stripe, 1'b1);
      wait_quiet("membership double error write");
      holder.mark_member_bad(stripe);
      rebuild_stripes('{stripe, stripe});
      wait_quiet("membership double error rebuild reads");
      hub_delta(1, stripe);
      wait_quiet("delta to a stripe with a membership double error");
      read_counter(ADDR_CNT_ECC_UNCORR, value);
      check(value >= uncorrected + 1, $sformatf("membership double error: CNT_ECC_UNCORR %0d -> %0d", uncorrected, value));
    end

    map_error_report();
  endtask

  // ==========================================================================
  // Run: credits and back-pressure
  // ==========================================================================

  task test_credits();
    int nodes[$];
    int slots[$];
    int sent;
    int waited;
    own_node     = 2;
    holders_mask = 8'hFF & ~(8'd1 << own_node);
    bring_up();
    for (int i = 0; i < 48; i++)
      slots.push_back(3 * i + 700);
    local_join(slots);
    for (int n = 0; n < NODES; n++)
      if (n != own_node)
        nodes.push_back(n);
    members_join(nodes, 4);
    wait_quiet("credit joins");

    // seven members at once with local lines
    for (int r = 0; r < 24; r++) begin
      foreach (nodes[i])
        hub_delta(nodes[i], member_stripes[nodes[i]][r % 4]);
      if (r % 4 == 0)
        foreach (nodes[i])
          if (!rbld_busy[nodes[i]])
            hub_rebuild(nodes[i], member_stripes[nodes[(i + 1) % nodes.size()]][r % 4]);
      send_line(slots[r]);
      send_line(slots[r + 24]);
    end
    wait_quiet("seven members", 40000);

    // peer_out credits withheld with JOIN_REQ and RBLD_REQ at the head of peer in
    for (int round = 0; round < 2; round++) begin
      out_hold = 1'b1;
      foreach (slots[i])
        send_line(slots[i]);
      repeat (60) @(posedge vif.clk) #0.01;
      foreach (nodes[i]) begin
        hub_join(nodes[i], 900 + 8 * round + nodes[i]);
        hub_rebuild(nodes[i], member_stripes[nodes[i]][round]);
      end
      // Every tag of every member is used while no credit is free, so each
      // normal ack leaves the store through the registered pick.
      for (int r = 0; r < TAGS - 1; r++)
        foreach (nodes[i])
          hub_delta(nodes[i], member_stripes[nodes[i]][(r + round) % 4]);

      // error acks pile up in the store while no credit is free
      foreach (nodes[i])
        hub_delta(nodes[i], 400 + 8 * round + nodes[i]);
      waited = 0;
      while ((hub_queue.size() != 0 || credits_in_use != 0) && waited < 2000) begin
        @(posedge vif.clk) #0.01;
        waited++;
      end
      check(hub_queue.size() == 0 && credits_in_use == 0,
            $sformatf("peer in did not drain while peer_out credits were withheld (%0d messages left, %0d entries in use)",
                      hub_queue.size(), credits_in_use));
      check(out_messages - out_given <= 0, "engine sent more messages than the hub's credits");
      repeat (100) @(posedge vif.clk) #0.01;
      out_hold = 1'b0;
      wait_quiet("credits released", 40000);
      foreach (nodes[i])
        while (joined_q[nodes[i]].size() != 0)
          member_stripes[nodes[i]].push_back(joined_q[nodes[i]].pop_front());
    end

    // many rebuild reads with slow hub credits
    out_extra_delay = 12;
    for (int r = 0; r < 120; r++) begin
      hub_rebuild(nodes[r % 7], member_stripes[nodes[(r + 3) % 7]][r % 4]);
      if (r % 2 == 0)
        hub_delta(nodes[(r + 1) % 7], member_stripes[nodes[(r + 1) % 7]][r % 4]);
      if (r % 3 == 0)
        send_line(slots[r % 48]);
    end
    wait_quiet("many rebuild reads", 60000);
    out_extra_delay = 0;
    wait_quiet("credits at the end");
    check(holder.rebuilds_checked >= 120, $sformatf("%0d rebuild reads checked", holder.rebuilds_checked));

    normal_ack_waits('{0, 1, 3}, 100);
    ack_store_order(slots);
  endtask

  // ==========================================================================
  // Run: protocol errors, timeouts, failed holders and purge
  // ==========================================================================

  task test_errors();
    int nodes[$];
    int protocol;
    int value;
    int lost;
    int silent_slot;
    int silent_holder;
    int other_slot;
    int error_acks;
    logic [31:0] status;
    bring_up();
    local_join('{50, 51, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63});
    nodes = '{1, 2};
    members_join(nodes, 3);
    wait_quiet("error joins");
    read_counter(ADDR_CNT_PROTOCOL, protocol);
    check(protocol == 0, $sformatf("CNT_PROTOCOL %0d before any protocol error", protocol));

    // out-of-sequence beats and unrequested responses
    hub_raw(make_header(TYPE_DELTA_HI, 3'd1, 9'd0, 1'b0, 3'd0, 5'd0), random_beat());
    wait_quiet("DELTA_HI alone");
    expect_protocol(protocol, 1, 1, "DELTA_HI without DELTA_LO");

    // more than 255 protocol errors
    for (int i = 0; i < 300; i++)
      hub_raw(make_header(TYPE_DELTA_HI, 3'(1 + i % 4), 9'd0, 1'b0, 3'd0, 5'd0), random_beat());
    wait_quiet("stray DELTA_HI beats");
    expect_protocol(protocol, 300, 300, "300 DELTA_HI beats without DELTA_LO");

    hub_raw(make_header(TYPE_DELTA_LO, 3'd1, 9'(member_stripes[1][0]), 1'b0, 3'd0, 5'd0), random_beat(), 1, '0, '0, cycle + 10);
    hub_raw(make_header(TYPE_NONE, 3'd1, 9'd0, 1'b0, 3'd0, 5'd0), '0, 1, '0, '0, cycle + 14);
    wait_quiet("DELTA_LO alone");
    expect_protocol(protocol, 1, 1, "first beat without its second");
    hub_raw(make_header(TYPE_RBLD_DATA, 3'd2, 9'd7, 1'b0, 3'd0, 5'd0), random_beat(), 2,
            make_header(TYPE_RBLD_DATA, 3'd2, 9'd7, 1'b0, 3'd0, 5'd0), random_beat());
    wait_quiet("RBLD_DATA without request");
    expect_protocol(protocol, 1, 1, "RBLD_DATA without request");
    hub_raw(make_header(TYPE_RBLD_MEMBER, 3'd2, 9'd7, 1'b0, 3'd0, 5'd0), random_beat());
    hub_raw(make_header(TYPE_JOIN_RSP, 3'd2, 9'd7, 1'b0, 3'd0, 5'd0), random_beat() & {245'd0, 11'h0FF});
    wait_quiet("responses without request");
    expect_protocol(protocol, 2, 2, "RBLD_MEMBER and JOIN_RSP without request");
    hub_raw(make_header(TYPE_JOIN_REQ, 3'(own_node), 9'd3, 1'b0, 3'd0, 5'd0), 256'd77);
    wait_quiet("JOIN_REQ from own node");
    expect_protocol(protocol, 1, 1, "JOIN_REQ from own node");
    hub_join(3, 400);
    hub_raw(make_header(TYPE_JOIN_REQ, 3'd3, 9'd4, 1'b0, 3'd0, 5'd0), 256'd401);
    wait_quiet("duplicate JOIN_REQ");
    check(joined_q[3].size() == 1, $sformatf("%0d JOIN_RSPs for a join and its duplicate", joined_q[3].size()));
    void'(joined_q[3].pop_front());
    expect_protocol(protocol, 1, 1, "duplicate JOIN_REQ");

    // A JOIN_REQ and a duplicate from every member, highest node first and
    // then lowest first, so that each request meets the pending joins of the
    // nodes sent before it.
    for (int round = 0; round < 2; round++) begin
      int order[$];
      for (int n = 0; n < NODES; n++)
        if (n != own_node)
          order.push_back(n);
      if (round == 0)
        order.reverse();
      foreach (order[i]) begin
        hub_join(order[i], 410 + 8 * round + order[i]);
        hub_raw(make_header(TYPE_JOIN_REQ, 3'(order[i]), 9'(20 + i), 1'b0, 3'd0, 5'd0), 256'(440 + order[i]));
      end
      wait_quiet("JOIN_REQ and duplicate of every member");
      foreach (order[i]) begin
        check(joined_q[order[i]].size() == 1,
              $sformatf("%0d JOIN_RSPs to member %0d for a join and its duplicate", joined_q[order[i]].size(), order[i]));
        void'(joined_q[order[i]].pop_front());
      end
      expect_protocol(protocol, order.size(), order.size(), "duplicate JOIN_REQ of every member");
    end

    hub_rebuild(4, member_stripes[1][0]);
    hub_raw(make_header(TYPE_RBLD_REQ, 3'd4, 9'(member_stripes[1][0]), 1'b0, 3'd0, 5'd0), '0);
    wait_quiet("duplicate RBLD_REQ");
    expect_protocol(protocol, 1, 1, "duplicate RBLD_REQ");
    hub_raw(make_header(TYPE_NONE, 3'd2, 9'd0, 1'b1, 3'd2, 5'd17), '0);
    wait_quiet("ack for a tag that is not waiting");
    expect_protocol(protocol, 1, 1, "ack for a tag that is not waiting");
    expect_irq(0, 1'b1, "protocol errors");

    // deltas to stripes that are not live
    read_counter(ADDR_CNT_ERR_ACK, value);
    hub_delta(1, 490);
    hub_delta(2, 491);
    hub_delta(1, 492, 1'b1);
    wait_quiet("deltas to stripes that are not live");
    expect_counter(ADDR_CNT_ERR_ACK, value + 3, "error acks for stripes that are not live");

    // more than 255 error acks
    error_acks = error_acks_seen;
    for (int i = 0; i < 300; i++)
      hub_delta(1 + i % 2, 493 + i % 16, i % 7 == 0);
    wait_quiet("300 deltas to stripes that are not live");
    check(error_acks_seen - error_acks == 300, $sformatf("%0d error acks for 300 deltas to stripes that are not live",
                                                         error_acks_seen - error_acks));
    expect_counter(ADDR_CNT_ERR_ACK, value + 303, "error acks for 303 deltas to stripes that are not live");
    error_ack_waits(1, 8);

    // a holder that never answers
    silent_slot   = 50;
    silent_holder = member.map_holder[silent_slot];
    apb_write(ADDR_AGE_TICK, 32'd16);
    apb_idle(8);
    ack_mode[silent_holder] = MODE_SILENT;
    send_line(silent_slot);
    for (int s = 51; s <= 63; s++)
      if (member.map_holder[s] == silent_holder) begin
        send_line(s);
        break;
      end
    repeat (400) @(posedge vif.clk) #0.01;
    expect_irq(3, 1'b1, "silent holder");
    read_counter(ADDR_CNT_TIMEOUT, value);
    check(value >= 1, "CNT_TIMEOUT after a silent holder");
    check(member.tags_busy() >= 1, "silent holder's tags");
    check(member.completions_open == 0, "no completion of a timed-out line");

    // a line of another holder, its acknowledgment held back until the
    // silent holder has been declared failed
    other_slot = -1;
    for (int s = 51; s <= 63; s++)
      if (other_slot < 0 && member.map_valid[s] && member.map_holder[s] != silent_holder)
        other_slot = s;
    check(other_slot >= 0, "a joined slot at a holder other than the silent one");
    ack_not_before = cycle + 1000000;
    if (other_slot >= 0)
      send_line(other_slot);
    repeat (60) @(posedge vif.clk) #0.01;
    check(ack_queue.size() == 1, $sformatf("%0d acknowledgments held back for the other holder's line", ack_queue.size()));

    // the silent holder is declared failed
    lost = member.lost_count(silent_holder);
    read_counter(ADDR_CNT_ERR_COMPL, value);
    member.fail_holder(silent_holder);
    command(OP_FAIL_HOLDER, silent_holder);
    failed_mask[silent_holder] = 1'b1;
    ack_not_before = 0;
    foreach (ack_queue[i])
      ack_queue[i].due = cycle + 2;
    wait_quiet("FAIL_HOLDER");
    expect_counter(ADDR_CNT_LOST, lost, "map entries marked lost by FAIL_HOLDER");
    apb_read(ADDR_STATUS, status);
    check(status[16 + silent_holder], $sformatf("STATUS failed holder mask %h", status[23:16]));
    expect_irq(5, 1'b1, "FAIL_HOLDER done");
    for (int s = 50; s <= 63; s++)
      if (member.map_lost[s])
        send_line(s);
    wait_quiet("lines of lost slots");
    read_counter(ADDR_CNT_PROTOCOL, protocol);
    hub_raw(make_header(TYPE_NONE, 3'(silent_holder), 9'd0, 1'b1, 3'(silent_holder), 5'd0), '0);
    wait_quiet("late ack from a failed holder");
    read_counter(ADDR_CNT_PROTOCOL, value);
    check(value == protocol + 1, $sformatf("ack from a failed holder: CNT_PROTOCOL %0d -> %0d", protocol, value));
    command(OP_CLEAR_LOST, silent_slot);
    member.clear_lost(silent_slot);
    send_line(silent_slot);
    wait_quiet("line after CLEAR_LOST");
    check(member.map_valid[silent_slot] && member.map_holder[silent_slot] != silent_holder,
          "slot rejoined at a holder other than the failed one");
    command(OP_RESTORE_HOLDER, silent_holder);
    failed_mask[silent_holder] = 1'b0;
    member.eligible[silent_holder] = 1'b1;
    ack_mode[silent_holder] = MODE_GOOD;
    apb_read(ADDR_STATUS, status);
    check(!status[16 + silent_holder], "STATUS failed holder mask after RESTORE_HOLDER");
    apb_write(ADDR_AGE_TICK, 32'h100);

    deep_tags();
    mixed_acks();

    // purge of a member listed with three others
    nodes = '{3, 4, 6};
    members_join(nodes, 3);
    wait_quiet("purge joins");
    holder.purge(1);
    command_sweep(OP_PURGE_MEMBER, 1, 3);
    begin
      int polls;
      polls = 0;
      do begin
        apb_read(ADDR_STATUS, status);
        polls++;
      end while (status[8] && polls < 500);
      check(!status[8], "purge still busy");
    end
    wait_quiet("purge notices");
    check(holder.drop_expected.size() == 0, $sformatf("%0d JOIN_RSP dropped notices missing", holder.drop_expected.size()));
    foreach (member_stripes[2][i])
      hub_delta(2, member_stripes[2][i]);
    foreach (member_stripes[4][i])
      hub_delta(4, member_stripes[4][i]);
    foreach (member_stripes[6][i])
      hub_delta(6, member_stripes[6][i]);
    wait_quiet("deltas after purge");
    rebuild_stripes(member_stripes[1]);
    wait_quiet("rebuild reads after purge");

    fail_beside_held_tags();
    commands_while_busy();
    member_reset_flush();
    member_reset_intake();
    unrequested_rebuild_data();
    join_answer_at_failure();
  endtask

  // ==========================================================================
  // Errors run: every tag at a silent holder, then the holder fails
  // ==========================================================================

  localparam int DEEP_HOLDER = 6;
  localparam int LEAVES      = 8;
  localparam int LOST_LINES  = 100;
  localparam int LOST_GAP    = 12;

  int deep_slots[$];
  int leave_slots[$];
  int beside_slots[$];

  task set_holders(logic [7:0] mask);
    holders_mask = mask;
    configure();
  endtask

  // wait until count lines hold a tag
  task wait_tags_busy(int count, string where);
    int waited;
    waited = 0;
    while ((member.tags_busy() != count || cache_queue.size() != 0) && waited < 3000) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    check(member.tags_busy() == count, $sformatf("%s: %0d tags waiting, expected %0d", where, member.tags_busy(), count));
  endtask

  task deep_tags();
    logic [7:0]  all_holders;
    logic [31:0] status;
    int          timeouts;
    int          lost;
    int          lost_before;
    int          error_count;
    int          error_seen;
    int          done;
    int          slot;
    int          requests;
    int          waited;
    int          lost_slot;
    int          lost_done;

    // Slots of the deep holder, eight of them to leave, and for each of
    // those a slot that differs only in bit 4 at another holder
    all_holders = 8'hFF & ~(8'd1 << own_node);
    leave_slots.delete();
    beside_slots.delete();
    deep_slots.delete();
    for (int i = 0; i < LEAVES; i++) begin
      leave_slots.push_back(1024 + 32 * i);
      beside_slots.push_back((1024 + 32 * i) ^ 16);
    end
    for (int i = 0; i < 300; i++)
      deep_slots.push_back(1300 + i);
    set_holders(8'd1 << 2);
    local_join(beside_slots);
    set_holders(8'd1 << DEEP_HOLDER);
    local_join(leave_slots);
    local_join(deep_slots);
    set_holders(all_holders);

    // every tag once with a good ack
    ack_not_before = cycle + 100;
    foreach (beside_slots[i])
      for (int j = 0; j < 4; j++)
        send_line(beside_slots[i]);
    wait_quiet("every tag with a good ack");
    ack_not_before = 0;

    // 20 lines and eight leaves wait at the silent holder
    apb_write(ADDR_AGE_TICK, 32'd16);
    apb_idle(8);
    read_counter(ADDR_CNT_TIMEOUT, timeouts);
    ack_mode[DEEP_HOLDER]  = MODE_SILENT;
    join_mode[DEEP_HOLDER] = MODE_SILENT;
    for (int i = 0; i < 20; i++)
      send_line(deep_slots[i]);
    foreach (leave_slots[i])
      send_line(leave_slots[i], 1'b1);
    wait_tags_busy(28, "lines at a silent holder");

    // lines of other slots pass the waiting leaves
    foreach (beside_slots[i]) begin
      done = slot_completions[beside_slots[i]];
      for (int j = 0; j < 4; j++)
        send_line(beside_slots[i]);
      wait_cycles_until_completions(beside_slots[i], done + 4, 400);
      check(slot_completions[beside_slots[i]] == done + 4,
            $sformatf("lines of slot %0d held behind the leave of slot %0d", beside_slots[i], leave_slots[i]));
    end
    foreach (leave_slots[i])
      check(member.leave_in_flight[leave_slots[i]], $sformatf("leave of slot %0d no longer waiting", leave_slots[i]));

    // a join with 28 tags busy, kept away from the silent holder
    set_holders(all_holders & ~(8'd1 << DEEP_HOLDER));
    slot = 1600;
    done = slot_completions[slot];
    send_line(slot);
    wait_cycles_until_completions(slot, done + 1, 400);
    check(slot_completions[slot] == done + 1, "join with 28 tags busy did not complete");
    set_holders(all_holders);

    // new slots join until one join waits at the silent holder
    for (int i = 0; i < 8; i++) begin
      slot++;
      requests = join_requests_seen;
      done     = slot_completions[slot];
      send_line(slot);
      waited = 0;
      while (join_requests_seen == requests && waited < 400) begin
        @(posedge vif.clk) #0.01;
        waited++;
      end
      if (join_last_node == DEEP_HOLDER)
        break;
      wait_cycles_until_completions(slot, done + 1, 400);
      check(slot_completions[slot] == done + 1, $sformatf("line of new slot %0d did not complete", slot));
    end
    check(join_last_node == DEEP_HOLDER, "no join reached the silent holder");

    // the last three tags
    for (int i = 20; i < 23; i++)
      send_line(deep_slots[i]);
    wait_tags_busy(31, "every tag at a silent holder");
    repeat (400) @(posedge vif.clk) #0.01;
    expect_counter(ADDR_CNT_TIMEOUT, timeouts + 32, "32 tags at a silent holder");
    expect_irq(3, 1'b1, "32 tags at a silent holder");
    check(member.completions_open == 0 && member.tags_busy() == 31, "tags at a silent holder completed without an ack");

    // the holder fails during joins, parked lines and leaves of other slots
    lost = member.lost_count(DEEP_HOLDER);
    read_counter(ADDR_CNT_LOST, lost_before);
    read_counter(ADDR_CNT_ERR_COMPL, error_count);
    error_seen = error_completions_seen;

    // Lines of a lost slot complete at once, also while the failed holder's
    // 31 error completions leave, so none of them waits for all of those.
    lost_slot = -1;
    for (int s = 0; s < SLOTS && lost_slot < 0; s++)
      if (member.map_lost[s] && member.lines[s].size() == 0)
        lost_slot = s;
    check(lost_slot >= 0, "no lost slot for lines during FAIL_HOLDER");
    lost_done = slot_completions[lost_slot];
    for (int i = 0; i < LOST_LINES; i++)
      send_line(lost_slot);
    watch_slot    = lost_slot;
    watch_last    = -1;
    watch_gap     = 0;
    watch_others  = 0;
    watch_between = 0;
    for (int i = 0; i < 360; i++) begin
      send_line(1640 + i);
      send_line(1640 + i);
      send_line(1640 + i, 1'b1);
      send_line(1640 + i);
    end
    member.fail_holder(DEEP_HOLDER);
    failed_mask[DEEP_HOLDER] = 1'b1;
    requests = join_requests_seen;
    command_sweep(OP_FAIL_HOLDER, DEEP_HOLDER, 6);
    check(join_requests_seen - requests >= 100,
          $sformatf("%0d joins during the FAIL_HOLDER sweep", join_requests_seen - requests));
    wait_quiet("traffic during a FAIL_HOLDER sweep", 60000);
    watch_slot = -1;
    check(slot_completions[lost_slot] - lost_done == LOST_LINES,
          $sformatf("%0d of %0d lines of lost slot %0d completed", slot_completions[lost_slot] - lost_done, LOST_LINES, lost_slot));
    check(watch_between >= 31,
          $sformatf("only %0d other completions inside the stream of lost slot %0d", watch_between, lost_slot));
    check(watch_gap <= LOST_GAP,
          $sformatf("lines of lost slot %0d completed up to %0d cycles apart during FAIL_HOLDER", lost_slot, watch_gap));
    expect_counter(ADDR_CNT_LOST, lost_before + lost, "map entries marked lost by FAIL_HOLDER during traffic");
    expect_counter(ADDR_CNT_ERR_COMPL, error_count + error_completions_seen - error_seen,
                   "error completions after FAIL_HOLDER of 31 waiting lines");
    check(error_completions_seen - error_seen == 31 + LOST_LINES,
          $sformatf("%0d error completions after FAIL_HOLDER of 31 waiting lines and %0d lost lines",
                    error_completions_seen - error_seen, LOST_LINES));
    apb_read(ADDR_STATUS, status);
    check(status[16 + DEEP_HOLDER], $sformatf("STATUS failed holder mask %h", status[23:16]));

    command(OP_RESTORE_HOLDER, DEEP_HOLDER);
    failed_mask[DEEP_HOLDER] = 1'b0;
    member.eligible[DEEP_HOLDER] = 1'b1;
    ack_mode[DEEP_HOLDER]  = MODE_GOOD;
    join_mode[DEEP_HOLDER] = MODE_GOOD;
    apb_write(ADDR_AGE_TICK, 32'h100);
  endtask

  // ==========================================================================
  // Errors run: error and good acks of one holder in consecutive cycles
  // ==========================================================================

  // Held acks go out from the lowest tag up, an error ack alone in a
  // NONE and good acks in pairs in the beats of a member's delta.
  task release_mixed(int carrier_node, int carrier_stripe);
    hub_message_t message;
    int tags[$];
    int good[$];
    foreach (mixed_held[t])
      tags.push_back(t);
    foreach (tags[i]) begin
      held_ack_t held;
      held = mixed_held[tags[i]];
      if (held.error) begin
        message = blank_message();
        message.header0 = make_header(TYPE_NONE, held.holder[2:0], 9'h100, 1'b1, held.holder[2:0], held.tag[4:0]);
        hub_queue.push_back(message);
      end else begin
        good.push_back(i);
      end
      if (good.size() == 2 || (good.size() == 1 && (held.error || i == tags.size() - 1))) begin
        hub_delta(carrier_node, carrier_stripe);
        foreach (good[g]) begin
          held_ack_t pick;
          pick = mixed_held[tags[good[g]]];
          if (g == 0)
            hub_queue[$].header0[8:0] = {1'b1, pick.holder[2:0], pick.tag[4:0]};
          else
            hub_queue[$].header1[8:0] = {1'b1, pick.holder[2:0], pick.tag[4:0]};
        end
        good.delete();
      end
    end
    mixed_held.delete();
  endtask

  task mixed_acks();
    int slots[$];
    int leaves[$];
    int waited;
    logic [7:0] all_holders;
    all_holders = holders_mask;
    for (int i = 0; i < 90; i++)
      slots.push_back(200 + i);
    set_holders(8'd1 << 2);
    local_join(slots);
    set_holders(all_holders);

    // Lines of lost slots complete at once and take half of the completion
    // port, so acked tags wait in the engine while later acks arrive. Each
    // round gives the error acks to other tags.
    for (int round = 0; round < 3; round++) begin
      ack_mode[2] = MODE_MIXED;
      mixed_phase = round;
      leaves.delete();
      for (int i = 30 * round; i < 30 * round + 30; i++) begin
        send_line(slots[i], i % 5 == 0);
        if (i % 5 == 0)
          leaves.push_back(slots[i]);
      end
      for (int i = 0; i < 100; i++)
        send_line(deep_slots[100 * round + i]);
      waited = 0;
      while (mixed_held.size() < 30 && waited < 2000) begin
        @(posedge vif.clk) #0.01;
        waited++;
      end
      check(mixed_held.size() == 30, $sformatf("%0d of 30 deltas to a holder with mixed acks", mixed_held.size()));
      check(cache_queue.size() > 100, "lines of lost slots done before the acks");
      release_mixed(1, member_stripes[1][0]);
      wait_quiet($sformatf("error and good acks of one holder, round %0d", round), 40000);

      // slots after their good leave join again
      ack_mode[2] = MODE_GOOD;
      foreach (leaves[i])
        send_line(leaves[i]);
      wait_quiet("lines after leaves among error acks");
    end
  endtask

  // ==========================================================================
  // Errors run: FAIL_HOLDER beside waiting tags, commands during its sweep
  // ==========================================================================

  localparam int HELD_HOLDER   = 2;
  localparam int CREDIT_HOLDER = 1;
  localparam int FIRST_FAILED  = 0;
  localparam int SECOND_FAILED = 7;
  localparam int PURGED_NODE   = 3;

  int held_slots[$];
  int first_failed_slots[$];
  int second_failed_slots[$];
  int credit_slots[$];

  // the hub keeps the acks of these lines until release_held_acks
  task send_held_lines(int count);
    ack_not_before = cycle + 1000000;
    for (int i = 0; i < count; i++)
      send_line(held_slots[i]);
  endtask

  task release_held_acks();
    ack_not_before = 0;
    foreach (ack_queue[i])
      ack_queue[i].due = cycle + 2;
  endtask

  task expect_failed_mask(logic [7:0] expected, string what);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    check(status[23:16] == expected, $sformatf("%s: STATUS failed %h, expected %h", what, status[23:16], expected));
  endtask

  task expect_busy(int bit_index, string what);
    logic [31:0] status;
    apb_read(ADDR_CMD_STATUS, status);
    check(status[bit_index], $sformatf("%s: CMD_STATUS[%0d] already 0, so the window was missed", what, bit_index));
  endtask

  task wait_error_completions(int count, string what);
    int waited;
    waited = 0;
    while (error_completions_seen < count && waited < 2000) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    check(error_completions_seen == count, $sformatf("%s: %0d error completions, expected %0d", what,
                                                     error_completions_seen, count));
  endtask

  task fail_beside_held_tags();
    logic [7:0] all_holders;
    int         done[$];
    int         errors_before;
    int         requests;
    int         lost_slot;

    // slots at each holder, and stripes shared with the member to purge
    all_holders = holders_mask;
    for (int i = 0; i < TAGS; i++)
      held_slots.push_back(100 + i);
    for (int i = 0; i < 8; i++)
      first_failed_slots.push_back(140 + i);
    for (int i = 0; i < TAGS / 2; i++)
      second_failed_slots.push_back(160 + i);
    for (int i = 0; i < HUB_ENTRIES; i++)
      credit_slots.push_back(180 + i);
    set_holders(8'd1 << HELD_HOLDER);
    local_join(held_slots);
    set_holders(8'd1 << FIRST_FAILED);
    local_join(first_failed_slots);
    set_holders(8'd1 << SECOND_FAILED);
    local_join(second_failed_slots);
    set_holders(8'd1 << CREDIT_HOLDER);
    local_join(credit_slots);
    set_holders(all_holders);
    members_join('{PURGED_NODE, 4, 6}, 3);
    wait_quiet("members joined before the purge");

    // Every tag waits at another holder while a holder without tags fails,
    // so that each tag index meets the sweep's holder compare.
    foreach (held_slots[i])
      done.push_back(slot_completions[held_slots[i]]);
    errors_before = error_completions_seen;
    send_held_lines(TAGS);
    wait_tags_busy(TAGS, "every tag at a holder that keeps its acks");
    lost_slot = deep_slots[deep_slots.size() - 1];
    check(member.map_lost[lost_slot], $sformatf("slot %0d is not lost before the refused CLEAR_LOST", lost_slot));
    member.fail_holder(FIRST_FAILED);
    failed_mask[FIRST_FAILED] = 1'b1;
    apb_write(ADDR_CMD, {4'(OP_FAIL_HOLDER), 28'(FIRST_FAILED)});

    // commands refused during the map sweep
    command(OP_RESTORE_HOLDER, FIRST_FAILED, 1'b1);
    command(OP_CLEAR_LOST, lost_slot, 1'b1);
    command(OP_PURGE_MEMBER, PURGED_NODE, 1'b1);
    command(OP_FAIL_HOLDER, HELD_HOLDER, 1'b1);
    expect_busy(0, "commands during a FAIL_HOLDER sweep");
    wait_command_end("FAIL_HOLDER with every tag at another holder");
    expect_failed_mask(8'd1 << FIRST_FAILED, "RESTORE_HOLDER and FAIL_HOLDER refused during a sweep");
    apb_write(ADDR_IRQ_STATUS, 32'h20);
    apb_idle(40);
    expect_irq(5, 1'b0, "after commands refused during a FAIL_HOLDER sweep");

    // the held lines complete once each, without error
    foreach (held_slots[i])
      check(slot_completions[held_slots[i]] == done[i],
            $sformatf("line of slot %0d at holder %0d completed before its ack", held_slots[i], HELD_HOLDER));
    release_held_acks();
    wait_quiet("acks released after FAIL_HOLDER of another holder");
    foreach (held_slots[i])
      check(slot_completions[held_slots[i]] == done[i] + 1,
            $sformatf("slot %0d: %0d completions after FAIL_HOLDER of another holder, expected one",
                      held_slots[i], slot_completions[held_slots[i]] - done[i]));
    check(error_completions_seen == errors_before,
          $sformatf("%0d error completions of lines at holder %0d after FAIL_HOLDER of holder %0d",
                    error_completions_seen - errors_before, HELD_HOLDER, FIRST_FAILED));

    // the refused CLEAR_LOST and PURGE_MEMBER changed nothing
    requests = join_requests_seen;
    send_line(lost_slot);
    wait_quiet("line of a slot after a refused CLEAR_LOST");
    check(join_requests_seen == requests && error_completions_seen == errors_before + 1,
          $sformatf("line of slot %0d after a refused CLEAR_LOST did not complete with an error at once", lost_slot));
    foreach (member_stripes[PURGED_NODE][i])
      hub_delta(PURGED_NODE, member_stripes[PURGED_NODE][i]);
    wait_quiet("deltas of a member after a refused PURGE_MEMBER");

    // the same commands once the sweep has ended
    command(OP_RESTORE_HOLDER, FIRST_FAILED);
    failed_mask[FIRST_FAILED]     = 1'b0;
    member.eligible[FIRST_FAILED] = 1'b1;
    expect_failed_mask(8'h00, "RESTORE_HOLDER after the sweep");
    command(OP_CLEAR_LOST, lost_slot);
    member.clear_lost(lost_slot);
    requests = join_requests_seen;
    send_line(lost_slot);
    wait_quiet("line after CLEAR_LOST");
    check(join_requests_seen == requests + 1, $sformatf("line of slot %0d after CLEAR_LOST did not join", lost_slot));

    // half of the tags at the failing holder, half at another
    ack_mode[SECOND_FAILED] = MODE_SILENT;
    foreach (second_failed_slots[i])
      send_line(second_failed_slots[i]);
    wait_tags_busy(TAGS / 2, "lines at a silent holder");
    foreach (held_slots[i])
      done[i] = slot_completions[held_slots[i]];
    send_held_lines(TAGS / 2);
    wait_tags_busy(TAGS, "lines at a silent holder and at one that keeps its acks");
    errors_before = error_completions_seen;
    member.fail_holder(SECOND_FAILED);
    failed_mask[SECOND_FAILED] = 1'b1;
    command(OP_FAIL_HOLDER, SECOND_FAILED);
    wait_error_completions(errors_before + TAGS / 2, "FAIL_HOLDER with half of the tags at the failed holder");
    release_held_acks();
    wait_quiet("acks released after FAIL_HOLDER with tags at both holders");
    for (int i = 0; i < TAGS / 2; i++)
      check(slot_completions[held_slots[i]] == done[i] + 1,
            $sformatf("slot %0d: %0d completions after FAIL_HOLDER of holder %0d, expected one",
                      held_slots[i], slot_completions[held_slots[i]] - done[i], SECOND_FAILED));
    check(error_completions_seen == errors_before + TAGS / 2,
          $sformatf("%0d error completions for %0d lines at the failed holder", error_completions_seen - errors_before,
                    TAGS / 2));
    command(OP_RESTORE_HOLDER, SECOND_FAILED);
    failed_mask[SECOND_FAILED]     = 1'b0;
    member.eligible[SECOND_FAILED] = 1'b1;
    ack_mode[SECOND_FAILED]        = MODE_GOOD;
  endtask

  // ==========================================================================
  // Errors run: commands during a purge and a rebuild read
  // ==========================================================================

  task wait_credits_spent(string where);
    int waited;
    waited = 0;
    while ((cache_queue.size() != 0 || out_given != out_messages) && waited < 2000) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    check(out_given == out_messages, $sformatf("%s: engine still holds %0d hub credits", where, out_given - out_messages));
  endtask

  task commands_while_busy();
    int done[$];
    int errors_before;
    int count;

    // The hub keeps its credits, which holds the purge at its dropped
    // notices while FAIL_HOLDER is written.
    out_hold = 1'b1;
    foreach (held_slots[i])
      done.push_back(slot_completions[held_slots[i]]);
    errors_before = error_completions_seen;
    send_held_lines(HUB_ENTRIES + 4);
    wait_credits_spent("lines before PURGE_MEMBER");
    holder.purge(PURGED_NODE);
    check(holder.drop_expected.size() >= 2,
          $sformatf("%0d dropped notices for the purge of member %0d", holder.drop_expected.size(), PURGED_NODE));
    apb_write(ADDR_CMD, {4'(OP_PURGE_MEMBER), 28'(PURGED_NODE)});
    command(OP_FAIL_HOLDER, HELD_HOLDER, 1'b1);
    expect_busy(0, "FAIL_HOLDER during a purge");
    expect_failed_mask(8'h00, "FAIL_HOLDER refused during a purge");
    out_hold = 1'b0;
    wait_command_end("PURGE_MEMBER");
    release_held_acks();
    wait_quiet("purge with a refused FAIL_HOLDER");
    check(holder.drop_expected.size() == 0, $sformatf("%0d JOIN_RSP dropped notices missing", holder.drop_expected.size()));
    for (int i = 0; i < HUB_ENTRIES + 4; i++)
      check(slot_completions[held_slots[i]] == done[i] + 1,
            $sformatf("slot %0d: %0d completions after a refused FAIL_HOLDER, expected one",
                      held_slots[i], slot_completions[held_slots[i]] - done[i]));
    check(error_completions_seen == errors_before, "error completions after a refused FAIL_HOLDER");

    // the same FAIL_HOLDER once the purge has ended
    member.fail_holder(HELD_HOLDER);
    failed_mask[HELD_HOLDER] = 1'b1;
    command(OP_FAIL_HOLDER, HELD_HOLDER);
    expect_failed_mask(8'd1 << HELD_HOLDER, "FAIL_HOLDER after the purge");

    // RESTORE_HOLDER while an RBLD_REQ waits for a hub credit
    out_hold = 1'b1;
    foreach (credit_slots[i])
      send_line(credit_slots[i]);
    wait_quiet("lines that spend the hub credits");
    check(out_messages == out_given, $sformatf("engine still holds %0d hub credits", out_given - out_messages));
    count         = own_rbld_count;
    own_rbld_wait = 1000;
    apb_write(ADDR_CMD, {4'(OP_RBLD_REQ), 28'((300 << 4) | 4)});
    command(OP_RESTORE_HOLDER, HELD_HOLDER, 1'b1);
    expect_busy(0, "RESTORE_HOLDER while an RBLD_REQ waits for a credit");
    check(own_rbld_count == count, "RBLD_REQ on peer_out without a hub credit");
    expect_failed_mask(8'd1 << HELD_HOLDER, "RESTORE_HOLDER refused during an RBLD_REQ");
    out_hold = 1'b0;
    wait_command_end("RBLD_REQ with a refused RESTORE_HOLDER");
    check(own_rbld_count == count + 1, "RBLD_REQ not on peer_out at the end of the command");

    // a second RBLD_REQ while the response is still missing
    command(OP_RBLD_REQ, (301 << 4) | 6, 1'b1);
    expect_busy(2, "RBLD_REQ while a rebuild read waits for its response");
    command(OP_RESTORE_HOLDER, HELD_HOLDER);
    failed_mask[HELD_HOLDER]     = 1'b0;
    member.eligible[HELD_HOLDER] = 1'b1;
    expect_failed_mask(8'h00, "RESTORE_HOLDER while a rebuild read waits");
    wait_rebuild_response("RBLD_REQ beside a refused one");
    own_rbld_wait = 5;
    check(own_rbld_count == count + 1, $sformatf("%0d RBLD_REQs on peer_out for one accepted", own_rbld_count - count));
    own_rebuild(6, 301, 3'b100);
    wait_quiet("rebuild read after a refused one");
  endtask

  // ==========================================================================
  // Errors run: a member engine resets while messages to it wait here
  // ==========================================================================

  localparam int RESET_MEMBER = 2;
  localparam int STALE_TAG    = 9;
  localparam int STALE_SLOT   = 700;

  int reset_member         = -1;
  bit reset_member_down    = 1'b0;
  bit reset_member_watch   = 1'b0;
  int reset_member_dropped = 0;
  int reset_member_answers = 0;

  // The hub discards what it takes for a port that it holds down. Between
  // the release and the restarted engine's first request, anything for that
  // engine was posted before its reset.
  function bit member_port_discard(int node, string what);
    if (node != reset_member)
      return 1'b0;
    if (reset_member_down) begin
      reset_member_dropped++;
      return 1'b1;
    end
    if (reset_member_watch)
      fail($sformatf("%s to member %0d after the hub released its port, posted before the member's reset", what, node));
    return 1'b0;
  endfunction

  // the hub's flush at the member's reset, and the answers it no longer expects
  function void member_engine_reset(int node);
    hub_message_t kept [$];
    foreach (hub_queue[i])
      if (hub_queue[i].node != node)
        kept.push_back(hub_queue[i]);
    hub_queue = kept;
    for (int t = 0; t < TAGS; t++) begin
      if (holder.expected_ack[node][t] != 0) begin
        holder.expected_ack[node][t] = 0;
        holder.acks_pending--;
      end
      member_tag_busy[node][t] = 1'b0;
    end
    holder.join_pending[node]   = 1'b0;
    holder.rbld_pending[node]   = 1'b0;
    holder.rbld_have_data[node] = 1'b0;
    reset_member         = node;
    reset_member_down    = 1'b1;
    reset_member_dropped = 0;
  endfunction

  task member_reset_flush();
    int          stripes[$];
    int          protocol;
    int          waited;
    int          polls;
    int          fresh;
    logic [31:0] status;

    // empty membership, so that the purge owes no dropped notices
    main_reset_begin();
    main_reset_end();
    wait_main_ready();
    configure();
    member_stripes[RESET_MEMBER].delete();
    members_join('{RESET_MEMBER}, 2);
    wait_quiet("joins of the member before its reset");
    stripes = member_stripes[RESET_MEMBER];
    read_counter(ADDR_CNT_PROTOCOL, protocol);

    // The hub keeps its credits. The acks of the first deltas spend the
    // engine's credits and the last two stay in its ack store.
    out_hold = 1'b1;
    for (int i = 0; i < HUB_ENTRIES + 2; i++)
      hub_delta(RESET_MEMBER, stripes[i % 2]);
    waited = 0;
    while ((hub_queue.size() != 0 || holder.acks_pending != 2) && waited < 2000) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    check(holder.acks_pending == 2 && out_given == out_messages,
          $sformatf("%0d acks held and %0d hub credits left before the member's reset, expected 2 and 0",
                    holder.acks_pending, out_given - out_messages));

    // Join answers fill the peer out queue, the join response store and the
    // membership unit's answer. One rebuild response waits in its buffer and
    // a second request in the request store.
    for (int i = 0; i < 6; i++) begin
      hub_raw(make_header(TYPE_JOIN_REQ, 3'(RESET_MEMBER), 9'(STALE_TAG + i), 1'b0, 3'd0, 5'd0), 256'(STALE_SLOT + i));
      repeat (80) @(posedge vif.clk) #0.01;
    end
    foreach (stripes[i]) begin
      hub_raw(make_header(TYPE_RBLD_REQ, 3'(RESET_MEMBER), 9'(stripes[i]), 1'b0, 3'd0, 5'd0), '0);
      repeat (80) @(posedge vif.clk) #0.01;
    end
    check(out_given == out_messages, "engine sent a message while the hub kept its credits");

    // The member resets. FAIL_HOLDER and PURGE_MEMBER run while its port is
    // held down. The hub keeps the engine's credits until the purge ends or
    // for about 30 register reads, whichever comes first.
    member_engine_reset(RESET_MEMBER);
    member.fail_holder(RESET_MEMBER);
    failed_mask[RESET_MEMBER] = 1'b1;
    command(OP_FAIL_HOLDER, RESET_MEMBER);
    holder.purge(RESET_MEMBER);
    apb_write(ADDR_CMD, {4'(OP_PURGE_MEMBER), 28'(RESET_MEMBER)});
    polls = 0;
    do begin
      apb_read(ADDR_CMD_STATUS, status);
      polls++;
    end while (status[0] && polls < 30);
    $display("purge of member %0d: CMD_STATUS.busy %0d after %0d reads with the hub credits kept",
             RESET_MEMBER, status[0], polls);
    if (status[0]) begin
      out_hold = 1'b0;
      wait_command_end("PURGE_MEMBER of a member in reset");
    end
    $display("purge of member %0d: %0d messages and acks discarded at its held-down port",
             RESET_MEMBER, reset_member_dropped);

    // The port is released once the purge has ended, and nothing from before
    // the reset may follow.
    reset_member_down  = 1'b0;
    reset_member_watch = 1'b1;
    out_hold           = 1'b0;
    repeat (400) @(posedge vif.clk) #0.01;
    command(OP_RESTORE_HOLDER, RESET_MEMBER);
    failed_mask[RESET_MEMBER]     = 1'b0;
    member.eligible[RESET_MEMBER] = 1'b1;
    repeat (100) @(posedge vif.clk) #0.01;

    // the restarted member joins with the tag and slot of its first join
    reset_member_watch = 1'b0;
    join_tag_next = STALE_TAG;
    hub_join(RESET_MEMBER, STALE_SLOT);
    waited = 0;
    while (joined_q[RESET_MEMBER].size() == 0 && waited < 3000) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    check(joined_q[RESET_MEMBER].size() == 1,
          $sformatf("%0d JOIN_RSPs for the restarted member's join", joined_q[RESET_MEMBER].size()));
    fresh = joined_q[RESET_MEMBER].size() != 0 ? joined_q[RESET_MEMBER].pop_front() : -1;
    check(fresh >= 0, "restarted member's join not answered as joined");
    if (fresh >= 0) begin
      hub_delta(RESET_MEMBER, fresh);
      hub_delta(RESET_MEMBER, fresh);
    end
    wait_quiet("deltas of the restarted member");
    check(holder.drop_expected.size() == 0,
          $sformatf("%0d dropped notices missing after the purge", holder.drop_expected.size()));
    expect_protocol(protocol, 0, 0, "member reset with messages held for it");
    reset_member = -1;
  endtask

  // ==========================================================================
  // Errors run: a member engine resets while its messages wait in the intake
  // ==========================================================================

  localparam int INTAKE_FILL_SLOT  = 620;
  localparam int INTAKE_DELTA_SLOT = 640;
  localparam int INTAKE_JOIN_SLOT  = 641;

  task member_reset_intake();
    int          fill[$];
    int          protocol;
    int          taken;
    int          polls;
    int          done_delta;
    int          done_join;
    logic [31:0] status;

    main_reset_begin();
    main_reset_end();
    wait_main_ready();
    configure();
    for (int i = 0; i < HUB_ENTRIES + 4; i++)
      fill.push_back(INTAKE_FILL_SLOT + i);
    set_holders(8'd1 << 3);
    local_join(fill);
    set_holders(8'd1 << RESET_MEMBER);
    local_join('{INTAKE_DELTA_SLOT});
    check(member.map_valid[INTAKE_DELTA_SLOT] && member.map_holder[INTAKE_DELTA_SLOT] == RESET_MEMBER,
          $sformatf("slot %0d not joined at member %0d", INTAKE_DELTA_SLOT, RESET_MEMBER));
    read_counter(ADDR_CNT_PROTOCOL, protocol);
    done_delta = slot_completions[INTAKE_DELTA_SLOT];
    done_join  = slot_completions[INTAKE_JOIN_SLOT];

    // The hub keeps its credits. Lines to holder 3 take them and fill the
    // peer out queue, so a DELTA and a JOIN_REQ to the member stay in the
    // intake's output stage.
    out_hold = 1'b1;
    foreach (fill[i])
      send_line(fill[i]);
    wait_credits_spent("lines to holder 3 before the member's reset");
    repeat (50) @(posedge vif.clk) #0.01;
    send_line(INTAKE_DELTA_SLOT);
    send_line(INTAKE_JOIN_SLOT);
    repeat (100) @(posedge vif.clk) #0.01;
    taken = out_messages;
    set_holders(holders_mask | (8'd1 << 3));
    check(out_given == out_messages && member.join_active == 1'b0,
          "message to the member on peer_out while the hub kept its credits");

    // The member resets and its port is held down. FAIL_HOLDER ends both
    // tags and sends the join to holder 3, and PURGE_MEMBER follows.
    member_engine_reset(RESET_MEMBER);
    member.fail_holder(RESET_MEMBER);
    failed_mask[RESET_MEMBER] = 1'b1;
    command(OP_FAIL_HOLDER, RESET_MEMBER);
    holder.purge(RESET_MEMBER);
    apb_write(ADDR_CMD, {4'(OP_PURGE_MEMBER), 28'(RESET_MEMBER)});

    // A JOIN_REQ of the member during its own purge is refused as a protocol
    // error and never answered.
    repeat (40) @(posedge vif.clk) #0.01;
    reset_member_answers = 0;
    hub_raw(make_header(TYPE_JOIN_REQ, 3'(RESET_MEMBER), 9'(STALE_TAG), 1'b0, 3'd0, 5'd0), 256'(STALE_SLOT));
    polls = 0;
    while (hub_queue.size() != 0 && polls < 200) begin
      @(posedge vif.clk) #0.01;
      polls++;
    end
    expect_busy(0, "JOIN_REQ of the purged member");

    polls = 0;
    do begin
      apb_read(ADDR_CMD_STATUS, status);
      polls++;
    end while (status[0] && polls < 30);
    $display("purge of member %0d: CMD_STATUS.busy %0d after %0d reads with its messages in the intake",
             RESET_MEMBER, status[0], polls);
    if (status[0]) begin
      out_hold = 1'b0;
      wait_command_end("PURGE_MEMBER with messages in the intake");
    end

    // The port is released once the purge has ended.
    reset_member_down  = 1'b0;
    reset_member_watch = 1'b1;
    out_hold           = 1'b0;
    repeat (400) @(posedge vif.clk) #0.01;
    reset_member_watch = 1'b0;
    wait_quiet("lines after the purge of a member with messages in the intake");
    check(reset_member_answers == 0 && joined_q[RESET_MEMBER].size() == 0,
          $sformatf("%0d JOIN_RSPs to member %0d for its JOIN_REQ during its purge", reset_member_answers, RESET_MEMBER));
    check(slot_completions[INTAKE_DELTA_SLOT] == done_delta + 1 && slot_completions[INTAKE_JOIN_SLOT] == done_join + 1,
          "lines of the member's messages in the intake not completed once");
    check(member.map_valid[INTAKE_JOIN_SLOT] && member.map_holder[INTAKE_JOIN_SLOT] == 3,
          $sformatf("slot %0d not joined at holder 3 after FAIL_HOLDER", INTAKE_JOIN_SLOT));
    expect_protocol(protocol, 1, 1, "JOIN_REQ of a member during its purge");
    $display("purge of member %0d: %0d messages discarded at its held-down port, %0d taken from the engine",
             RESET_MEMBER, reset_member_dropped, out_messages - taken);

    command(OP_RESTORE_HOLDER, RESET_MEMBER);
    failed_mask[RESET_MEMBER]     = 1'b0;
    member.eligible[RESET_MEMBER] = 1'b1;
    reset_member = -1;
  endtask

  // ==========================================================================
  // Run: register access
  // ==========================================================================

  task test_registers();
    logic [31:0] value;
    bit error;
    bring_up();

    // reset values
    apb_expect(ADDR_ID, 32'h5053_4501);
    apb_expect(ADDR_AGE_TICK, 32'h0000_0100, 32'h0000_FFFF);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, 32'h7F);
    apb_expect(ADDR_IRQ_ENABLE, 32'h0, 32'h7F);
    apb_expect(ADDR_INJECT, 32'h0, 32'h3F);
    apb_expect(ADDR_CMD_STATUS, 32'h2, 32'hF);
    for (int i = 0; i < 7; i++)
      apb_expect(ADDR_CNT_PROTOCOL + 12'(4 * i), 32'h0);
    apb_expect(ADDR_STATUS, 32'h1, 32'h00FF_0301);
    check(apb_last_waits > 0, "main-domain read without PREADY wait states");
    apb_read(ADDR_ID, value);
    check(apb_last_waits == 0, $sformatf("APB-domain read with %0d wait states", apb_last_waits));

    // access types and strobes
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, 32'h5053_4501);
    apb_write(ADDR_HOLDERS, 32'hFFFF_FF5A);
    apb_expect(ADDR_HOLDERS, 32'h5A, 32'hFF);
    apb_write(ADDR_HOLDERS, 32'h0000_00A5, 4'b0010);
    apb_expect(ADDR_HOLDERS, 32'h5A, 32'hFF);
    apb_write(ADDR_HOLDERS, 32'h0000_00A5, 4'b0001);
    apb_expect(ADDR_HOLDERS, 32'hA5, 32'hFF);
    apb_write(ADDR_AGE_TICK, 32'h0000_1234);
    apb_write(ADDR_AGE_TICK, 32'h0000_5678, 4'b0010);
    apb_expect(ADDR_AGE_TICK, 32'h5634, 32'hFFFF);
    apb_write(ADDR_AGE_TICK, 32'h0000_0100);
    apb_write(ADDR_CTRL, 32'h0000_0007, 4'b0001);
    apb_expect(ADDR_CTRL, 32'h107, 32'h107);
    apb_write(ADDR_CTRL, 32'h0000_0000, 4'b0010);
    apb_expect(ADDR_CTRL, 32'h007, 32'h107);
    apb_write(ADDR_CTRL, 32'h100 | own_node);
    apb_expect(ADDR_CTRL, 32'h100 | own_node, 32'h107);
    apb_write(ADDR_IRQ_ENABLE, 32'h7F);
    apb_expect(ADDR_IRQ_ENABLE, 32'h7F, 32'h7F);
    apb_write(ADDR_IRQ_ENABLE, 32'h00, 4'b0001);
    apb_expect(ADDR_IRQ_ENABLE, 32'h00, 32'h7F);
    apb_write(ADDR_INJECT, 32'h0000_0013);
    apb_expect(ADDR_INJECT, 32'h13, 32'h3F);
    apb_write(ADDR_INJECT, 32'h0);
    apb_expect(ADDR_INJECT, 32'h0, 32'h3F);
    apb_write(ADDR_CMD_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_CMD_STATUS, 32'h2, 32'hF);
    apb_write(ADDR_HOLDERS, {24'd0, holders_mask});

    // write one to clear
    hub_raw(make_header(TYPE_DELTA_HI, 3'd1, 9'd0, 1'b0, 3'd0, 5'd0), '0);
    wait_quiet("protocol error for IRQ_STATUS");
    expect_irq(0, 1'b1, "protocol error");
    apb_write(ADDR_IRQ_STATUS, 32'h0);
    expect_irq(0, 1'b1, "IRQ_STATUS after writing zero");
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    expect_irq(0, 1'b0, "IRQ_STATUS after writing one");
    expect_counter(ADDR_CNT_PROTOCOL, 1, "protocol error");

    // commands
    for (int opcode = 0; opcode < 16; opcode++)
      if (opcode < 1 || opcode > 5)
        apb_write(ADDR_CMD, {opcode[3:0], 28'd0}, 4'hF, 1'b1);
    command(OP_RESTORE_HOLDER, 3);
    expect_irq(5, 1'b1, "command done");
    command(OP_CLEAR_LOST, 2000);
    busy_after_quick_command();

    // Busy right after a sweep command, from each phase of the status poll.
    // The own node names no map entry and no tag, so the sweep changes nothing.
    for (int phase = 0; phase < 8; phase++) begin
      apb_idle(phase);
      command_sweep(OP_FAIL_HOLDER, own_node, 4);
      command(OP_RESTORE_HOLDER, own_node);
    end
    for (int i = 0; i < 16; i++)
      apb_read(ADDR_RBLD_PARITY + 12'(4 * i), value);
    for (int i = 0; i < 4; i++)
      apb_read(ADDR_RBLD_MEMBER + 12'(4 * i), value);

    // main domain in reset and sweeping
    @(posedge vif.clk) #0.01;
    vif.rst_n = 1'b0;
    check_reset_outputs = 1'b1;
    repeat (2) @(posedge vif.apb_pclk);
    apb_access(1'b0, ADDR_CNT_PROTOCOL, '0, 4'h0, value, error);
    check(error, "main-domain read while rst_n is low without PSLVERR");
    apb_write(ADDR_CMD, {4'(OP_RESTORE_HOLDER), 28'd1}, 4'hF, 1'b1);
    @(posedge vif.clk) #0.01;
    vif.rst_n = 1'b1;
    member.reset();
    holder.reset();
    repeat (20) @(posedge vif.apb_pclk);
    apb_access(1'b0, ADDR_STATUS, '0, 4'h0, value, error);
    check(error, "main-domain read during the memory sweep without PSLVERR");
    apb_write(ADDR_CMD, {4'(OP_RESTORE_HOLDER), 28'd1}, 4'hF, 1'b1);
    apb_expect(ADDR_CMD_STATUS, 32'h0, 32'h2);
    apb_expect(ADDR_ID, 32'h5053_4501);
    apb_expect(ADDR_HOLDERS, {24'd0, holders_mask}, 32'hFF);
    wait_main_ready();
    apb_expect(ADDR_CNT_PROTOCOL, 32'h0);
    apb_expect(ADDR_STATUS, 32'h1, 32'h1);
    configure();
    local_join('{5, 6});
    send_line(5);
    wait_quiet("traffic after a main reset");
  endtask

  // ==========================================================================
  // Registers run: CMD_STATUS.busy after a command that ends at once
  // ==========================================================================

  // RESTORE_HOLDER ends in the main domain as soon as it is taken, so busy
  // shows only the hold for a poll started after the write. The write starts
  // in every phase of the poll.
  localparam int BUSY_FALL_LIMIT = 12;

  task busy_after_quick_command();
    logic [31:0] status;
    bit          error;
    realtime     written;
    int          cycles;
    for (int phase = 0; phase < 10; phase++) begin
      apb_idle(phase);
      apb_write(ADDR_CMD, {4'(OP_RESTORE_HOLDER), 28'd3});
      written = $realtime;
      apb_access(1'b0, ADDR_CMD_STATUS, '0, 4'h0, status, error, 1'b1);
      check(status[0] && !error, $sformatf("CMD_STATUS.busy 0 in the first read after RESTORE_HOLDER (phase %0d)", phase));
      while (status[0] && $realtime - written < 10.0 * (BUSY_FALL_LIMIT + 4))
        apb_access(1'b0, ADDR_CMD_STATUS, '0, 4'h0, status, error, 1'b1);
      cycles = int'(($realtime - written) / 10.0);
      check(!status[0] && cycles <= BUSY_FALL_LIMIT,
            $sformatf("CMD_STATUS.busy after RESTORE_HOLDER still 1 after %0d apb_pclk cycles (phase %0d)", cycles, phase));
    end
  endtask

  // ==========================================================================
  // Run: command status
  // ==========================================================================

  task wait_command_end(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_CMD_STATUS, status);
      polls++;
    end while (status[0] && polls < 2000);
    check(!status[0], $sformatf("%s still busy", what));
  endtask

  task wait_rebuild_response(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_CMD_STATUS, status);
      polls++;
    end while (status[2] && polls < 500);
    check(!status[2], $sformatf("%s: CMD_STATUS.rebuild_busy never cleared", what));
  endtask

  // RBLD_REQ written to CMD and followed until its end
  task command_rebuild(int target, int stripe, bit credits_held);
    logic [31:0] status;
    int count;
    int first_idle;
    count = own_rbld_count;
    apb_write(ADDR_IRQ_STATUS, 32'h7F);
    apb_write(ADDR_CMD, {4'(OP_RBLD_REQ), 28'((stripe << 4) | target)});

    // The request cannot leave while the engine holds no hub credit, so
    // busy must read 1 in every read of this window.
    if (credits_held) begin
      first_idle = -1;
      for (int i = 0; i < 12; i++) begin
        bit error;
        apb_access(1'b0, ADDR_CMD_STATUS, '0, 4'h0, status, error, 1'b1);
        check(!error, "PSLVERR on a read of CMD_STATUS");
        if (!status[0] && first_idle < 0)
          first_idle = i;
      end
      check(own_rbld_count == count, "RBLD_REQ on peer_out without a hub credit");
      check(first_idle < 0, $sformatf("CMD_STATUS.busy 0 from read %0d of 12 while the RBLD_REQ waits for a hub credit",
                                      first_idle));
      expect_irq(5, 1'b0, "RBLD_REQ not yet sent");
      out_hold = 1'b0;
    end

    wait_command_end("RBLD_REQ");
    check(own_rbld_count == count + 1, "CMD_STATUS.busy 0 before the RBLD_REQ was on peer_out");
    expect_irq(5, 1'b1, credits_held ? "end of RBLD_REQ after the hub credits returned" : "end of RBLD_REQ");
    wait_rebuild_response("RBLD_REQ");
    expect_irq(6, 1'b1, "rebuild response");
  endtask

  task test_command_status();
    int slots[$];
    int lost_slot;
    int requests;
    bring_up();
    for (int i = 0; i < HUB_ENTRIES; i++)
      slots.push_back(30 + i);
    local_join(slots);

    // RBLD_REQ with hub credits free
    command_rebuild(1, 9, 1'b0);
    wait_quiet("RBLD_REQ");

    // RBLD_REQ after the lines have spent every hub credit
    out_hold = 1'b1;
    foreach (slots[i])
      send_line(slots[i]);
    wait_quiet("lines that spend the hub credits");
    check(out_messages == out_given, $sformatf("engine still holds %0d hub credits", out_given - out_messages));
    command_rebuild(3, 200, 1'b1);
    wait_quiet("RBLD_REQ after the hub credits returned");

    // CLEAR_LOST of a slot lost by a dropped notice
    lost_slot = slots[0];
    begin
      hub_message_t message;
      message = blank_message();
      message.header0 = make_header(TYPE_JOIN_RSP, member.map_holder[lost_slot], member.map_stripe[lost_slot],
                                    1'b0, 3'd0, 5'd0);
      message.data0[9:8]   = STATUS_DROPPED;
      message.data0[42:32] = 11'(lost_slot);
      message.action = ACTION_DROPPED;
      message.slot   = lost_slot;
      hub_queue.push_back(message);
    end
    wait_quiet("dropped notice");
    send_line(lost_slot);
    wait_quiet("line of a lost slot");
    apb_write(ADDR_IRQ_STATUS, 32'h7F);
    apb_write(ADDR_CMD, {4'(OP_CLEAR_LOST), 28'(lost_slot)});
    wait_command_end("CLEAR_LOST");
    expect_irq(5, 1'b1, "end of CLEAR_LOST");

    // The map write has ended, so the next line finds no entry and joins.
    requests = join_requests_seen;
    member.clear_lost(lost_slot);
    send_line(lost_slot);
    wait_quiet("line after CLEAR_LOST");
    check(join_requests_seen == requests + 1, "line after the end of CLEAR_LOST did not join");
  endtask

  // ==========================================================================
  // Runs: resets
  // ==========================================================================

  // mid-traffic on both streams for a random number of cycles
  task random_traffic(int slots[$], int node, int cycles);
    for (int i = 0; i < 12; i++) begin
      send_line(slots[$urandom_range(slots.size() - 1, 0)]);
      hub_delta(node, member_stripes[node][$urandom_range(member_stripes[node].size() - 1, 0)]);
    end
    repeat (cycles) @(posedge vif.clk) #0.01;
  endtask

  task main_reset_begin();
    #(period_ns * real'($urandom_range(90, 10)) / 100.0);
    vif.rst_n = 1'b0;
    check_reset_outputs = 1'b1;
    cache_queue.delete();
    member.reset();
    holder.reset();
  endtask

  // asynchronous release after exactly four clk cycles
  task main_reset_end();
    #(4.0 * period_ns);
    vif.rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task apb_access_now(bit write, logic [11:0] addr, logic [31:0] wdata,
                      output logic [31:0] rdata, output bit error);
    apb_access(write, addr, wdata, 4'hF, rdata, error, 1'b1);
  endtask

  task restart_after_main_reset(string where, int stale_node, int stale_stripes[$]);
    int error_acks;
    wait_main_ready();
    configure();
    foreach (stale_stripes[i])
      hub_delta(stale_node, stale_stripes[i]);
    wait_quiet(where, 40000);
    expect_counter(ADDR_CNT_ERR_ACK, stale_stripes.size(), "error acks for stale deltas after a main reset");
  endtask

  task test_reset_main();
    int slots[$];
    int nodes[$];
    int stale[$];
    int protocol;
    logic [31:0] value;
    bring_up();
    slots = '{100, 101, 102, 103, 104, 105, 106, 107};
    for (int round = 0; round < 3; round++) begin
      local_join(slots);
      nodes = '{1};
      member_stripes[1].delete();
      members_join(nodes, 6);
      wait_quiet("joins before a main reset");
      stale = member_stripes[1];

      // peer_out_credit held high through the reset and the three release edges
      random_traffic(slots, 1, $urandom_range(120, 5));
      out_stray = 1'b1;
      main_reset_begin();
      main_reset_end();

      // traffic offered in the first cycle after the reset
      send_line(slots[0]);
      hub_raw(make_header(TYPE_NONE, 3'(member.map_holder[slots[1]]), 9'd0, 1'b1, 3'd1, 5'(round)), '0);
      restart_after_main_reset("traffic after a main reset", 1, stale);
      out_stray = 1'b0;
      expect_counter(ADDR_CNT_PROTOCOL, 1, "late ack of a tag from before the main reset");
      for (int i = 1; i < 4; i++)
        expect_counter(ADDR_CNT_PROTOCOL + 12'(4 * i), i == 3 ? stale.size() : 0, "counters after a main reset");
      apb_expect(ADDR_HOLDERS, {24'd0, holders_mask}, 32'hFF);

      // The engine holds only the hub's eight credits, so with the returns
      // withheld it sends eight messages and no more.
      out_hold = 1'b1;
      foreach (slots[i])
        send_line(slots[i]);
      repeat (300) @(posedge vif.clk) #0.01;
      check(out_messages == out_given, $sformatf("engine sent %0d messages on %0d hub credits after a main reset",
                                                 out_messages, out_given));
      out_hold = 1'b0;
      wait_quiet("lines after withheld credits", 40000);
    end
    member_stripes[1].delete();
    members_join(nodes, 4);
    foreach (member_stripes[1][i])
      hub_delta(1, member_stripes[1][i]);
    rebuild_stripes(member_stripes[1]);
    wait_quiet("traffic after the last main reset");

    joins_before_ctrl();
    reset_across_config_write();
  endtask

  task apb_reset_pulse(int delay);
    repeat (delay) @(posedge vif.apb_pclk);
    #1.7;
    vif.apb_presetn = 1'b0;
    #40.0;
    vif.apb_presetn = 1'b1;
  endtask

  task test_reset_apb();
    int slots[$];
    int nodes[$];
    logic [31:0] value;
    bit error;
    bring_up();
    slots = '{200, 201, 202};
    local_join(slots);
    nodes = '{1};
    members_join(nodes, 2);
    wait_quiet("joins before APB resets");

    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 10; delay++) begin
        fork
          begin
            case (kind)
              0: apb_access(1'b1, ADDR_CTRL, 32'h100 | own_node, 4'hF, value, error);
              1: apb_access(1'b1, ADDR_CMD, {4'(OP_RESTORE_HOLDER), 28'd0}, 4'hF, value, error);
              default: apb_access(1'b0, ADDR_CNT_PROTOCOL, '0, 4'h0, value, error);
            endcase
          end
          apb_reset_pulse(delay);
        join
        if (!vif.apb_presetn)
          @(posedge vif.apb_presetn);

        // an access in the first cycle after the reset
        apb_access_now(1'b1, ADDR_CTRL, 32'h100 | own_node, value, error);
        check(!error, "CTRL write in the first cycle after an APB reset answered PSLVERR");
        apb_expect(ADDR_CTRL, 32'h100 | own_node, 32'h107);
        apb_expect(ADDR_HOLDERS, 32'h0, 32'hFF);
        apb_expect(ADDR_AGE_TICK, 32'h100, 32'hFFFF);
        configure();
        command(OP_RESTORE_HOLDER, 0);
        expect_counter(ADDR_CNT_PROTOCOL, 0, $sformatf("main-domain read after an APB reset in phase %0d of kind %0d", delay, kind));

        // the main domain keeps running
        send_line(slots[delay % 3]);
        hub_delta(1, member_stripes[1][delay % 2]);
        wait_quiet($sformatf("traffic after an APB reset in phase %0d of kind %0d", delay, kind));
      end
    end

    // an APB reset in mid-traffic
    random_traffic(slots, 1, 3);
    apb_reset_pulse(0);
    apb_access_now(1'b0, ADDR_ID, '0, value, error);
    check(!error && value == 32'h5053_4501, $sformatf("ID read in the first cycle after an APB reset: %h", value));
    configure();
    wait_quiet("traffic across an APB reset");
    rebuild_stripes(member_stripes[1]);
    wait_quiet("rebuild reads after APB resets");

    holders_first_after_apb_reset();
    ctrl_first_after_apb_reset();
  endtask

  task test_reset_both();
    int slots[$];
    int nodes[$];
    int stale[$];
    logic [31:0] value;
    bit error;
    bring_up();
    slots = '{300, 301, 302, 303};
    for (int round = 0; round < 2; round++) begin
      local_join(slots);
      nodes = '{2};
      member_stripes[2].delete();
      members_join(nodes, 4);
      wait_quiet("joins before both resets");
      stale = member_stripes[2];
      random_traffic(slots, 2, $urandom_range(150, 5));

      // both resets from one instant, each for its minimum length
      #(period_ns * real'($urandom_range(90, 10)) / 100.0);
      vif.rst_n       = 1'b0;
      vif.apb_presetn = 1'b0;
      check_reset_outputs = 1'b1;
      cache_queue.delete();
      member.reset();
      holder.reset();
      #(4.0 * period_ns);
      vif.rst_n = 1'b1;
      release_cycle = cycle;
      send_line(slots[0]);
      #(40.0 - 4.0 * period_ns);
      vif.apb_presetn = 1'b1;
      apb_access_now(1'b0, ADDR_CMD_STATUS, '0, value, error);
      check(!error && value[1] == 1'b0, $sformatf("CMD_STATUS in the first cycle after both resets: %h error %0d", value, error));
      apb_access(1'b0, ADDR_CNT_PROTOCOL, '0, 4'h0, value, error);
      check(error, "main-domain read during the memory sweep without PSLVERR");
      apb_expect(ADDR_HOLDERS, 32'h0, 32'hFF);
      apb_expect(ADDR_CTRL, 32'h0, 32'h107);
      restart_after_main_reset("traffic after both resets", 2, stale);
      expect_counter(ADDR_CNT_PROTOCOL, 0, "CNT_PROTOCOL after both resets");
    end
    member_stripes[2].delete();
    members_join(nodes, 4);
    foreach (member_stripes[2][i])
      hub_delta(2, member_stripes[2][i]);
    rebuild_stripes(member_stripes[2]);
    wait_quiet("traffic after both resets");
  endtask

  // ==========================================================================
  // Construction
  // ==========================================================================

  function new(virtual pse_tb_if bus, real period);
    vif       = bus;
    period_ns = period;
    holder    = new();
    member    = new();
    for (int n = 0; n < NODES; n++) begin
      ack_mode[n]    = MODE_GOOD;
      join_mode[n]   = MODE_GOOD;
      next_stripe[n] = 3 + 17 * n;
    end
    hub_reset();
  endfunction

  // ==========================================================================
  // ECC run: slot of an uncorrectable map entry
  // ==========================================================================

  localparam int REPORTED_SLOT = 77;

  task expect_map_error(bit valid, int slot, string what);
    logic [31:0] value;
    apb_read(ADDR_MAP_ERROR, value);
    check(value == {valid, 20'd0, slot[10:0]},
          $sformatf("%s: MAP_ERROR reads %h, expected %h", what, value, {valid, 20'd0, slot[10:0]}));
  endtask

  // Slot 42 of the map part is reported first and held while the new slot's
  // entry fails, which only counts.
  task map_error_report();
    int slot;
    int uncorrected;
    int value;
    int requests;
    int lost;
    slot = REPORTED_SLOT;
    read_counter(ADDR_CNT_ECC_UNCORR, uncorrected);

    // join whose map write takes a double flip
    inject(0, 1'b1);
    member.map_corrupt[slot] = 1'b1;
    send_line(slot);
    wait_quiet("join with a double error in its map write");
    send_line(slot);
    wait_quiet("line of an uncorrectable map entry");
    read_counter(ADDR_CNT_ECC_UNCORR, value);
    check(value >= uncorrected + 2,
          $sformatf("uncorrectable map entry of slot %0d: CNT_ECC_UNCORR %0d -> %0d", slot, uncorrected, value));
    expect_map_error(1'b1, 42, "first uncorrectable map entry held");
    expect_map_error(1'b0, 0, "report after its read");

    // every lookup of the entry reports it again
    send_line(slot);
    wait_quiet("second line of an uncorrectable map entry");
    expect_map_error(1'b1, slot, "uncorrectable map entry of a later line");
    expect_map_error(1'b0, 0, "report after its read");

    // CLEAR_LOST reads the entry once more, reports it and clears it
    read_counter(ADDR_CNT_ECC_UNCORR, uncorrected);
    command(OP_CLEAR_LOST, slot);
    expect_counter(ADDR_CNT_ECC_UNCORR, uncorrected + 1, "CLEAR_LOST of an uncorrectable map entry");
    expect_map_error(1'b1, slot, "CLEAR_LOST of an uncorrectable map entry");

    // entry cleared, next line joins again
    member.map_corrupt[slot] = 1'b0;
    member.clear_lost(slot);
    requests = join_requests_seen;
    send_line(slot);
    wait_quiet("line after CLEAR_LOST of an uncorrectable map entry");
    check(join_requests_seen == requests + 1, "line after CLEAR_LOST of an uncorrectable map entry did not join");
    expect_counter(ADDR_CNT_ECC_UNCORR, uncorrected + 1, "line after CLEAR_LOST");
    expect_map_error(1'b0, 0, "line after CLEAR_LOST");

    // A failed-holder sweep reports slot 42 and writes its entry lost. The
    // own node names no entry, so nothing else changes.
    read_counter(ADDR_CNT_LOST, lost);
    command(OP_FAIL_HOLDER, own_node);
    command(OP_RESTORE_HOLDER, own_node);
    expect_counter(ADDR_CNT_ECC_UNCORR, uncorrected + 2, "failed-holder sweep over an uncorrectable map entry");
    expect_counter(ADDR_CNT_LOST, lost + 1, "failed-holder sweep over an uncorrectable map entry");
    expect_map_error(1'b1, 42, "failed-holder sweep over an uncorrectable map entry");
    command(OP_CLEAR_LOST, 42);
    expect_counter(ADDR_CNT_ECC_UNCORR, uncorrected + 2, "CLEAR_LOST of an entry that the sweep wrote lost");
    expect_map_error(1'b0, 0, "CLEAR_LOST of an entry that the sweep wrote lost");
  endtask

  // ==========================================================================
  // Main reset run: JOIN_REQs of nodes 0 and 1 before CTRL is copied
  // ==========================================================================

  task wait_joins_answered(int nodes[$], string what);
    int waited;
    waited = 0;
    while (waited < 5000) begin
      bit done;
      done = 1'b1;
      foreach (nodes[i])
        if (joined_q[nodes[i]].size() == 0)
          done = 1'b0;
      if (done)
        break;
      @(posedge vif.clk) #0.01;
      waited++;
    end
    foreach (nodes[i]) begin
      check(joined_q[nodes[i]].size() == 1,
            $sformatf("%s: %0d JOIN_RSPs to member %0d", what, joined_q[nodes[i]].size(), nodes[i]));
      joined_q[nodes[i]].delete();
    end
  endtask

  // From a main reset until a copy carries CTRL.node_id the engine has no
  // own node, so a JOIN_REQ of node 0 is answered like any other.
  task joins_before_ctrl();
    int nodes[$];
    nodes = '{0, 1};
    main_reset_begin();
    main_reset_end();
    wait_main_ready();

    hub_join(0, 640);
    hub_join(1, 641);
    wait_joins_answered(nodes, "JOIN_REQs before CTRL is copied");
    wait_quiet("JOIN_REQs before CTRL is copied");
    expect_counter(ADDR_CNT_PROTOCOL, 0, "JOIN_REQs of nodes 0 and 1 before CTRL is copied");

    // node 0 joins again once CTRL names the own node
    configure();
    hub_join(0, 642);
    hub_join(1, 643);
    wait_joins_answered(nodes, "JOIN_REQs after CTRL is copied");
    wait_quiet("JOIN_REQs after CTRL is copied");
    expect_counter(ADDR_CNT_PROTOCOL, 0, "JOIN_REQs of nodes 0 and 1 after CTRL is copied");
  endtask

  // ==========================================================================
  // Main reset run: main reset around the end of a configuration write
  // ==========================================================================

  localparam int    COPY_STEPS     = 61;
  localparam real   COPY_FIRST_NS  = -5.0;
  localparam real   COPY_LAST_NS   = 0.25;

  // rst_n falls at one of COPY_STEPS instants from 5 ns before to 0.25 ns
  // after the end of a write to HOLDERS, with CTRL.enable 1 in the APB
  // register, and is held for 4 to 6 clk cycles. The copy that this write
  // starts must be discarded, so the engine stays disabled after the sweep.
  task reset_across_config_write();
    int  enabled_steps;
    real first_enabled_ns;
    enabled_steps    = 0;
    first_enabled_ns = 0.0;
    for (int step = 0; step < COPY_STEPS; step++) begin
      real    offset_ns;
      realtime write_start;
      realtime write_end;
      int     ready_cycles;
      offset_ns = COPY_FIRST_NS + (COPY_LAST_NS - COPY_FIRST_NS) * step / (COPY_STEPS - 1);
      configure();

      // The write starts at the next apb_pclk edge and ends two edges later. The
      // master returns apb_skew_ns after that edge.
      @(posedge vif.apb_pclk);
      write_start = $realtime;
      fork
        begin
          apb_write(ADDR_HOLDERS, {24'd0, holders_mask});
          write_end = $realtime;
        end
        begin
          #(30.0 + offset_ns);
          vif.rst_n = 1'b0;
          cache_queue.delete();
          member.reset();
          holder.reset();
          #(real'(4 + step % 3) * period_ns);
          vif.rst_n = 1'b1;
          release_cycle = cycle;
        end
      join
      check(write_end - write_start == 30.0 + apb_skew_ns,
            $sformatf("HOLDERS write returned after %0.2f ns, the sweep assumes %0.2f ns",
                      write_end - write_start, 30.0 + apb_skew_ns));

      // no APB write after the reset
      wait_main_ready();
      ready_cycles = 0;
      repeat (100) begin
        @(posedge vif.clk) #0.01;
        if (vif.cache_ready)
          ready_cycles++;
      end
      if (ready_cycles != 0) begin
        if (enabled_steps == 0)
          first_enabled_ns = offset_ns;
        enabled_steps++;
      end
      apb_expect(ADDR_CTRL, 32'h100 | own_node, 32'h107);
    end
    check(enabled_steps == 0,
          $sformatf("cache_ready high after the sweep in %0d of %0d steps, the first with rst_n at %0.4f ns from the end of a HOLDERS write",
                    enabled_steps, COPY_STEPS, first_enabled_ns));
    configure();
    local_join('{650, 651});
    wait_quiet("lines after the main resets around a HOLDERS write");
  endtask

  // ==========================================================================
  // APB reset run: HOLDERS written first after an APB reset
  // ==========================================================================

  // HOLDERS names every node, the own node included, and a round of full
  // join answers runs across the APB reset. After the reset only HOLDERS is
  // written, so the main copy of CTRL must stay as it was: no join to the own
  // node, node 0 answered, and new lines taken.
  task holders_first_after_apb_reset();
    int protocol;
    int nodes[$];
    read_counter(ADDR_CNT_PROTOCOL, protocol);
    for (int n = 0; n < NODES; n++)
      join_mode[n] = MODE_FULL;
    join_delay = 40;
    send_line(660);
    repeat (60) @(posedge vif.clk) #0.01;

    apb_reset_pulse(0);
    if (!vif.apb_presetn)
      @(posedge vif.apb_presetn);
    apb_write(ADDR_HOLDERS, 32'hFF);
    apb_expect(ADDR_CTRL, 32'h0, 32'h107);
    nodes = '{0};
    hub_join(0, 661);
    wait_joins_answered(nodes, "JOIN_REQ of node 0 after HOLDERS alone");
    wait_quiet("join round across an APB reset", 40000);

    for (int n = 0; n < NODES; n++)
      join_mode[n] = MODE_GOOD;
    join_delay = 3;
    send_line(662);
    send_line(662);
    wait_quiet("lines after HOLDERS alone", 40000);
    expect_protocol(protocol, 0, 0, "HOLDERS alone after an APB reset");

    configure();
    send_line(662);
    wait_quiet("lines after CTRL is written again");
  endtask

  // ==========================================================================
  // APB reset run: CTRL written first after an APB reset
  // ==========================================================================

  // After the reset only CTRL is written, while HOLDERS reads 0 on the APB
  // side. The main copy of HOLDERS must stay as it was, so a line of a new
  // slot joins a holder of the rotation.
  task ctrl_first_after_apb_reset();
    int requests;
    int slot;
    slot = 670;
    apb_reset_pulse(0);
    if (!vif.apb_presetn)
      @(posedge vif.apb_presetn);
    apb_write(ADDR_CTRL, 32'h100 | own_node);
    apb_expect(ADDR_HOLDERS, 32'h0, 32'hFF);

    // copy in the main domain before the line
    apb_idle(8);
    requests = join_requests_seen;
    send_line(slot);
    wait_quiet("line of a new slot after CTRL alone");
    check(join_requests_seen == requests + 1 && member.map_valid[slot],
          $sformatf("%0d JOIN_REQs for a new slot after CTRL alone, slot joined %0d", join_requests_seen - requests,
                    member.map_valid[slot]));
    configure();
  endtask

  // ==========================================================================
  // Errors run: one count for each unrequested rebuild response
  // ==========================================================================

  task unrequested_rebuild_data();
    int protocol;
    logic [23:0] header;
    read_counter(ADDR_CNT_PROTOCOL, protocol);
    header = make_header(TYPE_RBLD_DATA, 3'd3, 9'd9, 1'b0, 3'd0, 5'd0);
    hub_raw(header, random_beat(), 2, header, random_beat());
    wait_quiet("one RBLD_DATA without a request");
    expect_protocol(protocol, 1, 1, "one RBLD_DATA without a request");

    hub_raw(header, random_beat(), 2, header, random_beat());
    hub_raw(header, random_beat(), 2, header, random_beat());
    wait_quiet("two RBLD_DATA without a request");
    expect_protocol(protocol, 2, 2, "two RBLD_DATA back to back without a request");

    hub_raw(header, random_beat(), 2, header, random_beat());
    hub_raw(make_header(TYPE_RBLD_MEMBER, 3'd3, 9'd9, 1'b0, 3'd0, 5'd0), random_beat());
    wait_quiet("a whole rebuild response without a request");
    expect_protocol(protocol, 2, 2, "RBLD_DATA and RBLD_MEMBER without a request");
  endtask

  // ==========================================================================
  // Joins and errors runs: join answers and leave acks at their race cycles
  // ==========================================================================

  localparam int RACE_SPAN      = 3;
  localparam int FAILING_HOLDER = 3;
  localparam int NEXT_HOLDER    = 4;
  localparam int SWEEP_SLOT     = 0;
  localparam int LEAVE_SLOT     = 40;
  localparam int EARLIER_SLOT   = 41;
  localparam int HOLDING_SLOT   = 42;
  localparam int LEAVE_HOLD     = 120;

  // Cycles from the start of each attempt. At offset 0 the join answer is
  // registered in the cycle in which the failed mask rises, and the earlier
  // slot's ack completes in the cycle after the new leave takes its entry.
  // The model takes the failure one cycle before the engine, so that an
  // answer sent after that is refused by both.
  localparam int ANSWER_DELAY   = 32;
  localparam int MODEL_DELAY    = 34;
  localparam int ACK_DELAY      = 2;

  // DELTAs to one stripe and JOIN_REQs of one slot, counted by hub_message
  int guard_node   = -1;
  int guard_stripe = -1;
  int guard_slot   = -1;
  int guard_deltas = 0;
  int guard_joins  = 0;

  task wait_until_cycle(longint target);
    while (cycle < target)
      @(posedge vif.clk) #0.01;
  endtask

  task wait_held_join(string where);
    int waited;
    waited = 0;
    while (held_joins.size() == 0 && waited < 400) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    check(held_joins.size() == 1, $sformatf("%s: %0d JOIN_REQs held, expected one", where, held_joins.size()));
  endtask

  // A line's leave is on its way once its DELTA has reached the hub.
  task wait_leave_sent(int slot, string where);
    int waited;
    waited = 0;
    while (!member.leave_in_flight[slot] && waited < 400) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    check(member.leave_in_flight[slot], $sformatf("%s: leave of slot %0d not sent", where, slot));
  endtask

  // The held ack of the slot's line moves to the front of the hub's acks,
  // due in the given cycle. An error ack is a NONE message of its own.
  function void release_ack(int slot, longint due);
    foreach (ack_queue[i]) begin
      if (member.tag_busy[ack_queue[i].tag] && member.tag_slot[ack_queue[i].tag] == slot) begin
        hub_ack_t entry;
        entry     = ack_queue[i];
        entry.due = due;
        ack_queue.delete(i);
        ack_queue.push_front(entry);
        return;
      end
    end
    foreach (hub_queue[i]) begin
      if (hub_queue[i].header0[23:21] == TYPE_NONE && hub_queue[i].header0[8] &&
          member.tag_busy[hub_queue[i].tag] && member.tag_slot[hub_queue[i].tag] == slot) begin
        hub_message_t message;
        message            = hub_queue[i];
        message.not_before = due;
        hub_queue.delete(i);
        hub_queue.push_front(message);
        return;
      end
    end
    fail($sformatf("no held ack for a line of slot %0d", slot));
  endfunction

  // Holder H's joined answer for slot 0 reaches the intake around the cycle
  // in which FAIL_HOLDER(H) takes effect. Slot 0 is the first slot that the
  // map sweep reads. An answer taken before the failure leaves the slot lost,
  // and a later one is a protocol error that sends the join on to the next
  // holder. Either way no valid entry may name H once the command has ended.
  task join_answer_at_failure();
    logic [7:0] all_holders;
    longint     start;
    int         requests;
    int         protocol;
    int         lost;
    int         errors_before;
    int         stripe;
    int         taken_count;
    bit         taken;
    string      where;
    all_holders = holders_mask;
    taken_count = 0;
    ack_mode[FAILING_HOLDER] = MODE_GOOD;
    ack_mode[NEXT_HOLDER]    = MODE_GOOD;
    join_mode[NEXT_HOLDER]   = MODE_GOOD;
    for (int offset = -RACE_SPAN; offset <= RACE_SPAN; offset++) begin
      where = $sformatf("join answer at FAIL_HOLDER, offset %0d", offset);

      // the join waits at H alone, and H's answer is timed against the command
      set_holders(8'd1 << FAILING_HOLDER);
      join_mode[FAILING_HOLDER] = MODE_HELD;
      requests      = join_requests_seen;
      errors_before = error_completions_seen;
      send_line(SWEEP_SLOT);
      wait_held_join(where);
      if (held_joins.size() != 1)
        return;
      stripe = held_joins[0].stripe;
      set_holders((8'd1 << FAILING_HOLDER) | (8'd1 << NEXT_HOLDER));
      read_counter(ADDR_CNT_PROTOCOL, protocol);
      read_counter(ADDR_CNT_LOST, lost);
      lost += member.lost_count(FAILING_HOLDER);

      // The APB setup phase starts at the next edge of apb_pclk.
      @(posedge vif.apb_pclk);
      start = cycle;
      held_joins[0].not_before = start + ANSWER_DELAY + offset;
      release_joins();
      fork
        apb_write(ADDR_CMD, {4'(OP_FAIL_HOLDER), 28'(FAILING_HOLDER)});
        begin
          wait_until_cycle(start + MODEL_DELAY);
          member.fail_holder(FAILING_HOLDER);
          failed_mask[FAILING_HOLDER] = 1'b1;
        end
      join
      wait_command_end(where);
      wait_quiet(where);

      taken = join_requests_seen - requests == 1;
      taken_count += taken;
      if (taken) begin
        check(error_completions_seen - errors_before == 1,
              $sformatf("%s: answer taken, but the line of slot %0d did not complete with an error", where,
                        SWEEP_SLOT));
        expect_counter(ADDR_CNT_LOST, lost + 1, $sformatf("%s, answer taken", where));
        expect_counter(ADDR_CNT_PROTOCOL, protocol, $sformatf("%s, answer taken", where));
      end else begin
        check(join_requests_seen - requests == 2 && join_last_node == NEXT_HOLDER,
              $sformatf("%s: %0d JOIN_REQs, the last to holder %0d, expected a second one to holder %0d", where,
                        join_requests_seen - requests, join_last_node, NEXT_HOLDER));
        check(error_completions_seen == errors_before,
              $sformatf("%s: line of slot %0d completed with an error after joining the next holder", where,
                        SWEEP_SLOT));
        expect_counter(ADDR_CNT_LOST, lost, $sformatf("%s, answer refused", where));
        expect_counter(ADDR_CNT_PROTOCOL, protocol + 1, $sformatf("%s, answer refused", where));
      end

      // the next line of the slot after H is restored must not reach H's stripe
      command(OP_RESTORE_HOLDER, FAILING_HOLDER);
      failed_mask[FAILING_HOLDER]     = 1'b0;
      member.eligible[FAILING_HOLDER] = 1'b1;
      join_mode[FAILING_HOLDER]       = MODE_GOOD;
      guard_node   = FAILING_HOLDER;
      guard_stripe = stripe;
      guard_deltas = 0;
      send_line(SWEEP_SLOT);
      wait_quiet(where);
      check(guard_deltas == 0,
            $sformatf("%s: line of slot %0d sent as a DELTA to stripe %0d of holder %0d, which had failed", where,
                      SWEEP_SLOT, stripe, FAILING_HOLDER));
      guard_node = -1;

      // slot 0 without an entry for the next offset
      if (taken) begin
        command(OP_CLEAR_LOST, SWEEP_SLOT);
        member.clear_lost(SWEEP_SLOT);
      end else begin
        send_line(SWEEP_SLOT, 1'b1);
        wait_quiet(where);
      end
    end
    check(taken_count > 0 && taken_count < 2 * RACE_SPAN + 1,
          $sformatf("join answer taken at %0d of %0d offsets, so the sweep missed the failure", taken_count,
                    2 * RACE_SPAN + 1));
    set_holders(all_holders);
  endtask

  // The ack of the earlier slot's leave completes in the cycle after a new
  // leave of the leave slot has taken the entry of the earlier slot's
  // previous leave, which still holds the earlier slot in that cycle. The
  // line behind the new leave must wait for its own ack. The earlier slot's
  // ack is good in the first pass and an error in the second.
  task ack_beside_new_leave();
    longint start;
    int     done;
    int     earlier_holder;
    string  where;
    string  kind[2] = '{"good", "error"};
    for (int error = 0; error < 2; error++) begin
      for (int offset = -RACE_SPAN; offset <= RACE_SPAN; offset++) begin
        where = $sformatf("%s ack beside a new leave, offset %0d", kind[error], offset);
        local_join('{LEAVE_SLOT, EARLIER_SLOT, HOLDING_SLOT});

        // the holding slot's leave keeps entry 0, the earlier slot's takes entry 1
        ack_not_before = cycle + 1000000;
        send_line(HOLDING_SLOT, 1'b1);
        wait_leave_sent(HOLDING_SLOT, where);
        send_line(EARLIER_SLOT, 1'b1);
        wait_leave_sent(EARLIER_SLOT, where);
        release_ack(EARLIER_SLOT, cycle + 2);
        wait_cycles_until_completions(EARLIER_SLOT, slot_completions[EARLIER_SLOT] + 1, 400);
        release_held_acks();
        wait_quiet(where);

        // the earlier slot joins again, and its second leave takes entry 0
        send_line(EARLIER_SLOT);
        wait_quiet(where);
        earlier_holder = member.map_holder[EARLIER_SLOT];
        ack_not_before = cycle + 1000000;
        if (error)
          ack_mode[earlier_holder] = MODE_ERROR;
        send_line(EARLIER_SLOT, 1'b1);
        wait_leave_sent(EARLIER_SLOT, where);
        ack_mode[earlier_holder] = MODE_GOOD;

        // the new leave takes entry 1, with a line of its slot right behind it
        done  = slot_completions[LEAVE_SLOT];
        start = cycle + 2 * RACE_SPAN;
        release_ack(EARLIER_SLOT, start + ACK_DELAY + offset);
        wait_until_cycle(start);
        send_line(LEAVE_SLOT, 1'b1);
        send_line(LEAVE_SLOT);
        wait_leave_sent(LEAVE_SLOT, where);
        guard_node   = member.map_holder[LEAVE_SLOT];
        guard_stripe = member.map_stripe[LEAVE_SLOT];
        guard_slot   = LEAVE_SLOT;
        guard_deltas = 0;
        guard_joins  = 0;
        repeat (LEAVE_HOLD) @(posedge vif.clk) #0.01;
        check(member.leave_in_flight[LEAVE_SLOT],
              $sformatf("%s: leave of slot %0d acknowledged while its ack was held", where, LEAVE_SLOT));
        check(guard_deltas == 0 && guard_joins == 0,
              $sformatf("%s: %0d DELTAs and %0d JOIN_REQs of slot %0d while its leave waits for its ack", where,
                        guard_deltas, guard_joins, LEAVE_SLOT));

        // after the new leave's good ack the line joins again
        release_held_acks();
        wait_quiet(where);
        check(slot_completions[LEAVE_SLOT] == done + 2 && guard_joins == 1,
              $sformatf("%s: %0d completions of slot %0d and %0d JOIN_REQs after its leave, expected 2 and 1", where,
                        slot_completions[LEAVE_SLOT] - done, LEAVE_SLOT, guard_joins));
        guard_node = -1;
        guard_slot = -1;
        if (error) begin
          command(OP_CLEAR_LOST, EARLIER_SLOT);
          member.clear_lost(EARLIER_SLOT);
        end
      end
    end
  endtask

  // ==========================================================================
  // Acknowledgment waits under load
  // ==========================================================================

  // DELTA_HI to acknowledgment without contention, counted as the latency
  // run counts it
  localparam int ACK_UNCONTENDED = 10;

  typedef struct {
    int     node;
    int     tag;
    bit     error;
    longint due;
    bit     counting;
    longint normal_base;
    longint start_base;
  } ack_wait_t;

  ack_wait_t wait_list [$];
  bit        wait_watch = 1'b0;
  bit        wait_second = 1'b0;
  longint    wait_normal_count = 0;
  longint    wait_start_count = 0;
  int        wait_normal_bound = 0;
  int        wait_start_bound = 0;
  int        wait_normal_worst = 0;
  int        wait_start_worst = 0;
  int        wait_normal_closed = 0;
  int        wait_error_closed = 0;
  longint    wait_beats = 0;

  function int wait_ahead(ack_wait_t watch);
    if (!watch.counting)
      return 0;
    if (watch.error)
      return int'(wait_start_count - watch.start_base);
    return int'(wait_normal_count - watch.normal_base);
  endfunction

  function void wait_judge(ack_wait_t watch, bit left);
    int    ahead;
    int    bound;
    string kind;
    string state;
    string counted;
    ahead   = wait_ahead(watch);
    bound   = watch.error ? wait_start_bound : wait_normal_bound;
    kind    = watch.error ? "error" : "normal";
    state   = left ? "left with" : "still waits with";
    counted = watch.error ? "message starts" : "normal acknowledgments";
    if (watch.error && ahead > wait_start_worst)
      wait_start_worst = ahead;
    if (!watch.error && ahead > wait_normal_worst)
      wait_normal_worst = ahead;
    if (ahead > bound)
      fail($sformatf("%s acknowledgment of member %0d tag %0d %s %0d %s ahead of it, bound %0d",
                     kind, watch.node, watch.tag, state, ahead, counted, bound));
  endfunction

  // Each DELTA_HI on peer_in opens a watch. From the cycle in which its
  // acknowledgment would be seen without contention, the watch counts the
  // normal acknowledgments (for a normal one) or the message starts (for an
  // error one) on peer_out ahead of it.
  task ack_wait_step();
    logic [23:0] header;
    bit          first;
    bit          error;
    int          index;
    if (!wait_watch)
      return;
    header = vif.peer_out_header;
    foreach (wait_list[i])
      if (!wait_list[i].counting && wait_list[i].due <= cycle) begin
        wait_list[i].counting    = 1'b1;
        wait_list[i].normal_base = wait_normal_count;
        wait_list[i].start_base  = wait_start_count;
      end

    // the beat on peer_out
    first = vif.peer_out_valid && !wait_second;
    error = header[23:21] == TYPE_NONE && header[17];
    if (vif.peer_out_valid)
      wait_second = first && (header[23:21] == TYPE_DELTA_LO || header[23:21] == TYPE_RBLD_DATA);
    if (vif.peer_out_valid && header[8]) begin
      index = -1;
      foreach (wait_list[i])
        if (index < 0 && wait_list[i].node == header[7:5] && wait_list[i].tag == header[4:0]
            && wait_list[i].error == error)
          index = i;
      if (index >= 0) begin
        wait_judge(wait_list[index], 1'b1);
        if (error)
          wait_error_closed++;
        else
          wait_normal_closed++;
        wait_list.delete(index);
      end
    end
    if (vif.peer_out_valid)
      wait_beats++;
    if (vif.peer_out_valid && header[8] && !error)
      wait_normal_count++;
    if (first)
      wait_start_count++;

    // waits past their bound end at once
    index = 0;
    while (index < wait_list.size()) begin
      if (wait_ahead(wait_list[index]) > (wait_list[index].error ? wait_start_bound : wait_normal_bound)) begin
        wait_judge(wait_list[index], 1'b0);
        wait_list.delete(index);
      end else begin
        index++;
      end
    end

    // a DELTA_HI driven for the next edge
    if (vif.peer_in_valid && vif.peer_in_header[23:21] == TYPE_DELTA_HI) begin
      ack_wait_t watch;
      watch.node     = vif.peer_in_header[20:18];
      watch.tag      = vif.peer_in_header[13:9];
      watch.error    = holder.expected_ack[watch.node][watch.tag] == 2;
      watch.due      = cycle + 1 + ACK_UNCONTENDED;
      watch.counting = 1'b0;
      wait_list.push_back(watch);
    end
  endtask

  task wait_watch_begin(int normal_bound, int start_bound);
    wait_list.delete();
    wait_second        = 1'b0;
    wait_normal_bound  = normal_bound;
    wait_start_bound   = start_bound;
    wait_normal_worst  = 0;
    wait_start_worst   = 0;
    wait_normal_closed = 0;
    wait_error_closed  = 0;
    wait_watch         = 1'b1;
  endtask

  task wait_watch_end(string where, int expected);
    wait_watch = 1'b0;
    check(wait_normal_closed + wait_error_closed == expected && wait_list.size() == 0,
          $sformatf("%s: %0d of %0d acknowledgments watched to their end, %0d still open", where,
                    wait_normal_closed + wait_error_closed, expected, wait_list.size()));
    if (wait_normal_closed != 0)
      $display("%s: %0d normal acknowledgments, at most %0d others ahead of one (bound %0d)",
               where, wait_normal_closed, wait_normal_worst, wait_normal_bound);
    if (wait_error_closed != 0)
      $display("%s: %0d error acknowledgments, at most %0d message starts ahead of one (bound %0d)",
               where, wait_error_closed, wait_start_worst, wait_start_bound);
  endtask

  // Members send deltas with their lowest free tags while the hub keeps one
  // peer_out credit and returns it ten cycles after each message, so normal
  // acknowledgments pile up in the engine. The deltas are six cycles apart,
  // so no bank waits and every acknowledgment is queued nine cycles after
  // its DELTA_HI. The bound is 32 others for each member that sends.
  task normal_ack_waits(int nodes[$], int rounds);
    int waited;
    wait_watch_begin(32 * nodes.size(), 0);
    member_lowest_tag = 1'b1;
    delta_gap         = 6;
    out_capacity      = 1;
    out_return_delay  = 10;
    for (int r = 0; r < rounds; r++)
      foreach (nodes[i])
        hub_delta(nodes[i], member_stripes[nodes[i]][0]);
    waited = 0;
    while (hub_queue.size() != 0 && waited < 40000) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    check(hub_queue.size() == 0, $sformatf("%0d deltas not sent under one hub credit", hub_queue.size()));

    // the hub's whole capacity again
    out_capacity     = HUB_ENTRIES;
    out_return_delay = HUB_RETURN;
    while (out_parked > 0) begin
      out_parked--;
      schedule_return();
    end
    wait_quiet("normal acknowledgments under one hub credit", 40000);
    member_lowest_tag = 1'b0;
    delta_gap         = 0;
    wait_watch_end("normal acknowledgments under one hub credit", rounds * nodes.size());
  endtask

  // The cache sends lines of joined slots at the full rate, so peer_out
  // carries a DELTA beat in every cycle, while a member sends deltas to a
  // stripe that is not live, one at a time. With no other error
  // acknowledgment ahead, at most one queued message may start first.
  task error_ack_waits(int node, int deltas);
    int slots[$];
    int stripe;
    int errors_before;
    int lines_before;
    int delay_min;
    int delay_max;
    int waited;
    longint beats;
    longint cycles;
    for (int i = 0; i < 64; i++)
      slots.push_back(800 + i);
    local_join(slots);
    stripe = -1;
    for (int s = STRIPES - 1; s >= 0 && stripe < 0; s--)
      if (!holder.live[s])
        stripe = s;
    errors_before = error_acks_seen;
    delay_min     = ack_delay_min;
    delay_max     = ack_delay_max;
    ack_delay_min = 2;
    ack_delay_max = 4;
    wait_watch_begin(0, 1);
    for (int r = 0; r < 2 * deltas; r++)
      foreach (slots[i])
        send_line(slots[i]);
    lines_before = lines_accepted;
    waited = 0;
    while (lines_accepted < lines_before + 16 && waited < 1000) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    beats  = wait_beats;
    cycles = cycle;
    for (int d = 0; d < deltas; d++) begin
      hub_delta(node, stripe);
      repeat (100) @(posedge vif.clk) #0.01;
    end
    beats  = wait_beats - beats;
    cycles = cycle - cycles;
    check(cache_queue.size() != 0 && beats * 10 >= cycles * 9,
          $sformatf("peer_out carried %0d beats in %0d cycles beside the deltas to a stripe that is not live",
                    beats, cycles));
    wait_quiet("error acknowledgments beside lines at the full rate", 40000);
    ack_delay_min = delay_min;
    ack_delay_max = delay_max;
    check(error_acks_seen - errors_before == deltas,
          $sformatf("%0d error acknowledgments for %0d deltas to a stripe that is not live", error_acks_seen - errors_before,
                    deltas));
    wait_watch_end("error acknowledgments beside lines at the full rate", deltas);
  endtask

  // ==========================================================================
  // Credits run: acknowledgment order behind withheld credits
  // ==========================================================================

  typedef struct {
    int node;
    int tag;
    bit error;
  } ack_seen_t;

  bit        ack_order_watch = 1'b0;
  ack_seen_t ack_order [$];

  // The hub keeps every credit that comes back while the engine spends its
  // own on error acknowledgments, so the acknowledgments that follow wait in
  // the stores. The last message start is then an error NONE.
  task spend_out_credits(int node, int stripe);
    int errors_before;
    int waited;
    out_hold      = 1'b1;
    errors_before = error_acks_seen;
    for (int i = 0; i < HUB_ENTRIES; i++)
      hub_delta(node, stripe);
    waited = 0;
    while ((error_acks_seen - errors_before < HUB_ENTRIES || out_given != out_messages) && waited < 2000) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    check(error_acks_seen - errors_before == HUB_ENTRIES && out_given == out_messages,
          $sformatf("%0d error acknowledgments for %0d deltas, %0d peer out credits left", error_acks_seen - errors_before,
                    HUB_ENTRIES, out_given - out_messages));
  endtask

  // a delta of a member with a chosen tag, its acknowledgment queued before
  // the task returns
  task delta_with_tag(int node, int stripe, int tag);
    int waited;
    member_tag_next[node] = tag;
    hub_delta(node, stripe);
    waited = 0;
    while (hub_queue.size() != 0 && waited < 200) begin
      @(posedge vif.clk) #0.01;
      waited++;
    end
    check(member_tag_busy[node][tag], $sformatf("delta of member %0d did not start with tag %0d", node, tag));
    repeat (12) @(posedge vif.clk) #0.01;
  endtask

  // Member 3's tag 10 and member 1's tag 20 are picked last. Member 3's tags
  // 10, 5 and 15 then arrive in that order behind withheld credits, and tag
  // 10, offered as it arrives, leaves first. Round robin after tag 10 must
  // then give 15 ahead of 5, whatever member 1's last tag.
  task ack_store_order(int slots[$]);
    int    stripe;
    int    tags[$];
    string order;
    stripe = -1;
    for (int s = STRIPES - 1; s >= 0 && stripe < 0; s--)
      if (!holder.live[s])
        stripe = s;

    // last picks of members 1 and 3
    spend_out_credits(1, stripe);
    delta_with_tag(3, member_stripes[3][0], 9);
    delta_with_tag(3, member_stripes[3][1], 10);
    delta_with_tag(1, member_stripes[1][0], 20);
    out_hold = 1'b0;
    wait_quiet("acknowledgments picked for members 1 and 3");

    // member 3's tags on both sides of its last pick
    spend_out_credits(1, stripe);
    ack_order.delete();
    ack_order_watch = 1'b1;
    delta_with_tag(3, member_stripes[3][0], 10);
    delta_with_tag(3, member_stripes[3][1], 5);
    delta_with_tag(3, member_stripes[3][2], 15);
    out_hold = 1'b0;
    wait_quiet("acknowledgments of member 3 around its last pick");
    ack_order_watch = 1'b0;
    order = "";
    foreach (ack_order[i])
      if (ack_order[i].node == 3 && !ack_order[i].error) begin
        tags.push_back(ack_order[i].tag);
        order = $sformatf("%s %0d", order, ack_order[i].tag);
      end
    check(tags.size() == 3 && tags[0] == 10 && tags[1] == 15 && tags[2] == 5,
          $sformatf("member 3's acknowledgments left in tag order%s after tag 10 was picked last, expected 10 15 5", order));

    // An error acknowledgment arrives while normal ones wait and two local
    // lines wait at the head of peer_out. The last start was an error NONE,
    // so the first line alone starts ahead of it.
    spend_out_credits(1, stripe);
    send_line(slots[0]);
    send_line(slots[1]);
    repeat (60) @(posedge vif.clk) #0.01;
    wait_watch_begin(32, 1);
    delta_with_tag(3, member_stripes[3][0], 1);
    delta_with_tag(3, member_stripes[3][1], 2);
    delta_with_tag(3, member_stripes[3][2], 3);
    delta_with_tag(1, stripe, 7);
    repeat (20) @(posedge vif.clk) #0.01;
    out_hold = 1'b0;
    wait_quiet("error acknowledgment beside waiting normal ones");
    wait_watch_end("error acknowledgment beside waiting normal ones", 4);
    check(wait_start_worst == 1,
          $sformatf("%0d message starts ahead of the error acknowledgment, expected the first line alone", wait_start_worst));
  endtask

  // ==========================================================================
  // Clock loop and watchdog
  // ==========================================================================

  // Every per-cycle agent runs in one fixed order at each edge, so they all
  // see the same cycle number.
  task clock_loop();
    forever begin
      @(posedge vif.clk) #0.01;
      hub_step();
      ack_wait_step();
      cache_step();
      completion_step();
      reset_output_step();
      cycle++;
    end
  endtask

  task watchdog();
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0t ns", $realtime));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  task run();
    int seed;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("apb_skew_ns=%f", apb_skew_ns));
    vif.apb_skew_ns = apb_skew_ns;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      clock_loop();
      watchdog();
    join_none
    $display("TEST %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "forward":    test_forward();
      "joins":      test_joins();
      "rebuild":    test_rebuild();
      "ecc":        test_ecc();
      "credits":    test_credits();
      "errors":     test_errors();
      "registers":  test_registers();
      "reset_main": test_reset_main();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "command_status": test_command_status();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

endclass
