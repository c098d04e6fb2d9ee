// the link layer and the peer across it, with the peer's view of every line

class cce_tb_peer;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // errors
  int errors = 0;
  string first_error = "";
  string test_name = "workload";

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (first_error == "")
      first_error = message;
  endfunction

  function void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // xorshift random numbers, seeded from +seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function bit chance(int per_mille);
    return int'(random_word() % 1000) < per_mille;
  endfunction

  function logic [31:0] signature_of(logic [63:0] data);
    return data[63:32] ^ data[31:0];
  endfunction

  function logic [63:0] data_with_signature(logic [31:0] sig);
    logic [31:0] upper;
    upper = random_word();
    return {upper, upper ^ sig};
  endfunction

  function logic [127:0] make_slot(logic [1:0] chan, logic [4:0] op, logic [7:0] tag,
                                             logic [15:0] line, logic [63:0] data);
    return {1'b1, chan, op, tag, line, 32'h0, data};
  endfunction

  // link and peer limits
  localparam int SLOTS = 4;
  localparam int OPEN_LIMIT = 48;
  localparam int QUEUE_LIMIT = 12;

  localparam int LINES = 2048;
  localparam int HISTORY = 3;
  localparam int RECENT = 48;
  localparam int MODE_ANSWER = 0;
  localparam int MODE_LOST = 1;
  localparam int MODE_HOLD = 2;
  localparam int MODE_DONE = 3;
  localparam int MODE_LATE = 4;
  // verdict to event at the peer, with a backlog of events
  localparam int EVENT_WAIT = 200;

  // traffic settings, changed by the tests
  bit role = 1'b0;
  int num_banks = 8;
  int timeout_tick = 256;
  logic [31:0] gen_mix = 32'h30F;
  bit gen_on = 1'b0;
  longint gen_off_at = 0;
  bit traffic_on = 1'b0;
  int peer_max = OPEN_LIMIT;
  int request_attempts = 4;
  int viol_rate = 0;
  int pool_rate = 0;
  int stale_rate = 0;
  int wrong_answer_rate = 0;
  int duplicate_rate = 0;
  int lost_rate = 0;
  int lost_budget = 0;
  int crossing_rate = 0;
  int answer_delay_max = 0;
  int flit_rate = 1000;
  int credit_reserve = 0;
  int tx_credit_mode = 0;
  longint tx_plenty_since = 0;
  bit withhold_all = 1'b0;
  bit idle_noise = 1'b0;
  int sweep_stream = 0;
  bit snoop_held_lines = 1'b0;
  int sweep_next = 0;
  int write_rate = 500;

  // time
  longint cycle = 0;
  int edge_count = 0;
  bit core_in_reset = 1'b1;
  // the grant driven at edge 131 is sampled at 132; test mode takes the
  // release straight from the pin, two edges sooner
  int grant_edge = 132;

  // every engine request in order: channel, opcode, tag and line
  logic [30:0] request_trace [$];

  // the peer's view of each line, in the order its messages reach the engine
  logic [1:0] view_dev [LINES];
  logic [1:0] view_host [LINES];
  logic [31:0] view_sig [LINES];
  logic [1:0] old_dev [LINES][HISTORY];
  logic [1:0] old_host [LINES][HISTORY];
  logic [31:0] old_sig [LINES][HISTORY];
  longint old_until [LINES][HISTORY];
  bit snoop_open [LINES];
  bit snoop_lost [LINES];
  longint snoop_seen [LINES];
  longint snoop_answered_at [LINES];
  longint line_busy_until [LINES];
  longint snoop_answer_at [LINES];
  int requests_after_snoop = 0;
  int peer_open_line [LINES];
  int engine_tag_of [LINES];
  int held_tag [LINES];
  logic [1:0] held_dev [LINES];

  // As host the engine records E for the device's exclusive copy, which the
  // device may write without telling it. The written copy is kept here until
  // RspIFwdM or DirtyEvict carries it to the engine.
  bit copy_modified [LINES];
  logic [63:0] copy_data [LINES];
  int silent_writes = 0;
  int forwarded_writes = 0;
  int evicted_writes = 0;
  int exclusive_snoops = 0;

  // engine requests, by engine tag; a lost tag stays allocated until its late answer
  bit eng_open [256];
  bit eng_alloc [256];
  bit eng_known [256];
  logic [15:0] eng_line [256];
  logic [1:0] eng_chan [256];
  logic [4:0] eng_op [256];
  logic [63:0] eng_data [256];
  longint eng_seen [256];
  int eng_mode [256];
  longint eng_due [256];
  int eng_ref [256];
  bit lost_unsent [256];
  bit lost_before_sent [256];
  bit lost_maybe [256];

  // peer requests, by peer tag
  bit peer_open [256];
  int peer_line [256];
  logic [4:0] peer_op [256];
  logic [1:0] peer_ans_chan [256];
  logic [4:0] peer_ans_op [256];
  logic [63:0] peer_ans_data [256];
  bit peer_held [256];
  logic [1:0] peer_prev_dev [256];
  longint peer_sent [256];
  int peer_total = 0;
  int peer_tag_next = 0;

  // expected verdicts
  typedef struct {
    logic [31:0] word;
    logic [31:0] mask;
    int line;
    bit pool_line;
    longint created;
    longint t_min;
    longint t_max;
    int epoch;
    bit event_seen;
    bit event_required;
    bit log_seen;
  } expect_t;
  expect_t expected [$];
  int expected_class [4];
  longint expected_updates = 0;
  int epoch = 0;
  bit events_on = 1'b0;
  longint events_on_since = 0;
  longint old_epoch_until = 0;

  // link counters since the last core reset
  int rx_credits [4];
  longint rx_returned [4];
  longint rx_sent [4];
  int rx_initial [4];
  longint rx_flits = 0;
  longint tx_flits = 0;
  logic [7:0] rx_seq = 8'h0;
  logic [7:0] tx_seq_next = 8'h0;
  bit tx_seq_known = 1'b0;
  bit link_up = 1'b0;
  int tx_avail [4];
  int tx_grant_1 [4];
  int tx_grant_2 [4];
  int tx_grant_3 [4];
  int tx_outstanding [4];
  longint tx_msgs = 0;
  longint rx_msgs = 0;
  longint last_tx_cycle = 0;
  longint last_rx_cycle = 0;
  longint answer_latency_sum = 0;
  longint answers_seen = 0;
  int crossings = 0;
  int crossing_writebacks = 0;
  int held_grants = 0;
  int lost_seen = 0;
  int released_at_timeout = 0;
  int uncredited = 0;
  int uncredited_rate = 0;

  // messages waiting for the link, already applied to the view
  typedef struct {
    logic [127:0] slot;
    bit glue;
  } queued_t;
  queued_t send_queue [$];

  // directed case player
  logic [127:0] script_slot [$];
  int script_gap [$];
  int script_index = 0;
  bit script_active = 1'b0;
  longint script_last = 0;
  bit script_late = 1'b0;
  int ref_tag [64];
  logic [15:0] ref_line [64];
  bit ref_bound [64];
  int ref_count = 0;
  int ref_bank [64];
  int ref_parity [64];
  logic [1:0] ref_chan [64];
  logic [31:0] ref_ops [64];
  bit binding = 1'b0;
  bit case_line_used [LINES];
  bit message_without_credit = 1'b0;

  function bit in_pool(logic [15:0] line);
    return line[15:11] == 5'h0 && int'(line[3:0]) < num_banks;
  endfunction

  function logic [15:0] pool_line(int bank, int row);
    return {5'h0, 7'(row), 4'(bank)};
  endfunction

  // row bit 0 set: a memory line, CXL.mem only; clear: a cache line, CXL.cache only
  function logic [15:0] random_pool_line(bit memory);
    return pool_line(random_range(0, num_banks - 1), 2 * random_range(0, 63) + int'(memory));
  endfunction

  function void line_set(int l, logic [1:0] dev, logic [1:0] host, logic [31:0] sig);
    if (dev == view_dev[l] && host == view_host[l] && sig == view_sig[l])
      return;
    for (int i = HISTORY - 1; i > 0; i--) begin
      old_dev[l][i] = old_dev[l][i - 1];
      old_host[l][i] = old_host[l][i - 1];
      old_sig[l][i] = old_sig[l][i - 1];
      old_until[l][i] = old_until[l][i - 1];
    end
    old_dev[l][0] = view_dev[l];
    old_host[l][0] = view_host[l];
    old_sig[l][0] = view_sig[l];
    old_until[l][0] = cycle;
    view_dev[l] = dev;
    view_host[l] = host;
    view_sig[l] = sig;
  endfunction

  function void peer_reset();
    for (int l = 0; l < LINES; l++) begin
      view_dev[l] = DEV_I;
      view_host[l] = HOST_I;
      view_sig[l] = 32'h0;
      for (int i = 0; i < HISTORY; i++) begin
        old_dev[l][i] = DEV_I;
        old_host[l][i] = HOST_I;
        old_sig[l][i] = 32'h0;
        old_until[l][i] = -NEVER;
      end
      snoop_open[l] = 1'b0;
      snoop_lost[l] = 1'b0;
      snoop_seen[l] = 0;
      snoop_answered_at[l] = 0;
      line_busy_until[l] = 0;
      snoop_answer_at[l] = -NEVER;
      peer_open_line[l] = 0;
      engine_tag_of[l] = -1;
      held_tag[l] = -1;
      copy_modified[l] = 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      eng_open[t] = 1'b0;
      eng_alloc[t] = 1'b0;
      eng_known[t] = 1'b0;
      eng_mode[t] = MODE_DONE;
      eng_ref[t] = -1;
      lost_unsent[t] = 1'b0;
      lost_before_sent[t] = 1'b0;
      lost_maybe[t] = 1'b0;
      peer_open[t] = 1'b0;
      peer_held[t] = 1'b0;
    end
    peer_total = 0;
    send_queue.delete();
    script_active = 1'b0;
    for (int c = 0; c < 4; c++) begin
      rx_credits[c] = 0;
      rx_returned[c] = 0;
      rx_sent[c] = 0;
      rx_initial[c] = 0;
      tx_avail[c] = 0;
      tx_grant_1[c] = 0;
      tx_grant_2[c] = 0;
      tx_grant_3[c] = 0;
      tx_outstanding[c] = 0;
      expected_class[c] = 0;
    end
    rx_flits = 0;
    tx_flits = 0;
    for (int k = 0; k < 1024; k++)
      h2d_credit_at[k] = 0;
    expected_updates = 0;
    rx_seq = 8'h0;
    tx_seq_known = 1'b0;
    link_up = 1'b0;
    regrant_waiting = 1'b0;
    regrant_edge = -1;
    gen_on = 1'b0;
    role = 1'b0;
    events_on = 1'b0;
  endfunction

  // expected verdicts

  function void expect_violation(int cls, logic [1:0] chan, logic [4:0] op, logic [7:0] tag,
                                           int line, bit chanop_known, longint t_min = 0, bit bank_known = 1'b1);
    expect_t e;
    logic [15:0] l16;
    l16 = 16'(line);
    e.word = {1'b1, 2'(cls), chan, op, tag, (line >= 0) ? l16[13:0] : 14'h0};
    e.mask = 32'hFFFF_FFFF;
    if (line < 0)
      e.mask[13:0] = 14'h0;
    if (!chanop_known)
      e.mask[28:22] = 7'h0;
    e.line = line;
    e.pool_line = line >= 0 && in_pool(l16) && bank_known;
    e.created = cycle;
    e.t_min = t_min;
    e.t_max = NEVER;
    e.epoch = epoch;
    e.event_seen = 1'b0;
    // CTRL.event_enable resets to 0, and a violation close to its change may or may not give an event
    e.event_required = events_on && cycle > events_on_since + 50;
    e.log_seen = 1'b0;
    expected.push_back(e);
    expected_class[cls]++;
  endfunction

  // peer requests

  function void peer_request_open(logic [7:0] tag, int l, logic [4:0] op, logic [1:0] ans_chan,
                                            logic [4:0] ans_op, logic [63:0] ans_data, bit held, logic [1:0] prev);
    if (peer_open[tag])
      fail($sformatf("bench: peer tag %0d sent while open", tag));
    peer_open[tag] = 1'b1;
    peer_line[tag] = l;
    peer_op[tag] = op;
    peer_ans_chan[tag] = ans_chan;
    peer_ans_op[tag] = ans_op;
    peer_ans_data[tag] = ans_data;
    peer_held[tag] = held;
    peer_prev_dev[tag] = prev;
    peer_sent[tag] = cycle;
    peer_open_line[l]++;
    peer_total++;
    if (held)
      held_grants++;
  endfunction

  function bit snoop_pending(int l);
    return snoop_open[l] || snoop_lost[l];
  endfunction

  // a held request takes effect when its snoop closes; a held grant carries the data of that moment
  function void release_held(int l);
    int p;
    p = held_tag[l];
    if (p < 0)
      return;
    held_tag[l] = -1;
    line_set(l, held_dev[l], view_host[l], view_sig[l]);
    if (peer_ans_op[p] != OP_GO_I)
      peer_ans_data[p] = {32'h0, view_sig[l]};
  endfunction

  // the peer learns that its open request on a snooped line was checked after the snoop
  function void hold_open_request(int l);
    for (int p = 0; p < 256; p++)
      if (peer_open[p] && peer_line[p] == l && !peer_held[p] && held_tag[l] < 0) begin
        peer_held[p] = 1'b1;
        held_grants++;
        held_tag[l] = p;
        held_dev[l] = view_dev[l];
        line_set(l, peer_prev_dev[p], view_host[l], view_sig[l]);
      end
  endfunction

  function void engine_request_close(int t, bit answered = 1'b1);
    int l;
    l = int'(eng_line[t][10:0]);
    eng_open[t] = 1'b0;
    if (engine_tag_of[l] == t)
      engine_tag_of[l] = -1;
    if (!role && eng_chan[t] == CH_H2D) begin
      snoop_open[l] = 1'b0;
      snoop_lost[l] = 1'b0;
      snoop_answered_at[l] = answered ? cycle : 0;
      release_held(l);
    end
  endfunction

  function logic [63:0] answer_data(int l, logic [1:0] chan, logic [4:0] op);
    if ((chan == CH_H2D && (op == OP_GO_S || op == OP_GO_E)) || (chan == CH_S2M && op == OP_MEM_DATA))
      return {32'h0, view_sig[l]};
    return 64'h0;
  endfunction

  // a completion: not open, of the wrong kind, or matching its open request
  function int completion_kind(logic [7:0] tag, logic [1:0] chan, logic [4:0] op);
    if (!eng_open[tag])
      return 0;
    if (!role) begin
      if (chan == CH_D2H)
        return (eng_chan[tag] == CH_H2D && (op != OP_RSP_S_HIT_SE || eng_op[tag] == OP_SNP_DATA)) ? 2 : 1;
      if (op == OP_CMP)
        return (eng_op[tag] == OP_MEM_WR || eng_op[tag] == OP_MEM_INV) ? 2 : 1;
      return (eng_op[tag] == OP_MEM_RD_S || eng_op[tag] == OP_MEM_RD_A) ? 2 : 1;
    end
    case (op)
      OP_GO_S: return eng_op[tag] == OP_RD_SHARED ? 2 : 1;
      OP_GO_E: return (eng_op[tag] == OP_RD_SHARED || eng_op[tag] == OP_RD_OWN) ? 2 : 1;
      default: return (eng_op[tag] == OP_CLEAN_EVICT || eng_op[tag] == OP_DIRTY_EVICT) ? 2 : 1;
    endcase
  endfunction

  function void completion_not_matching(int kind, logic [1:0] chan, logic [4:0] op, logic [7:0] tag);
    // which channel and opcode a late answer is logged with is left open, and
    // so is the bank that checks a completion whose tag is not open
    if (kind == 0) begin
      expect_violation((chan == CH_D2H && !role) ? VIOL_LOST : VIOL_ILLEGAL, chan, op, tag,
                       eng_known[tag] ? int'(eng_line[tag]) : -1, eng_mode[tag] != MODE_LATE, 0, 1'b0);
      return;
    end
    // the wrong kind closes the tag and changes nothing else
    expect_violation(VIOL_ILLEGAL, chan, op, tag, int'(eng_line[tag]), 1'b1);
    eng_alloc[tag] = 1'b0;
    if (!role && eng_chan[tag] == CH_H2D)
      expected_updates++;
    engine_request_close(tag);
  endfunction

  // the engine's check of a message that the peer sends, in send order
  function void model_host_message(logic [1:0] chan, logic [4:0] op, logic [7:0] tag,
                                             logic [15:0] line, logic [63:0] data);
    int l;
    int kind;
    bit legal;
    logic [1:0] dev;
    logic [1:0] after;
    logic [4:0] answer;
    if (chan == CH_D2H && op >= OP_RD_SHARED && op <= OP_DIRTY_EVICT) begin
      if (!in_pool(line)) begin
        expect_violation(VIOL_POOL, chan, op, tag, int'(line), 1'b1);
        return;
      end
      l = int'(line[10:0]);
      if (line[4]) begin
        expect_violation(VIOL_ILLEGAL, chan, op, tag, int'(line), 1'b1);
        return;
      end
      expected_updates++;
      dev = view_dev[l];
      case (op)
        OP_RD_SHARED: begin legal = dev == DEV_I; answer = OP_GO_S; after = DEV_S; end
        OP_RD_OWN: begin legal = dev == DEV_I || dev == DEV_S; answer = OP_GO_E; after = DEV_E; end
        OP_CLEAN_EVICT: begin legal = dev == DEV_S || dev == DEV_E; answer = OP_GO_I; after = DEV_I; end
        default: begin legal = dev == DEV_E; answer = OP_GO_I; after = DEV_I; end
      endcase
      if (snoop_pending(l) && held_tag[l] >= 0)
        legal = 1'b0;
      if (!legal)
        expect_violation(VIOL_ILLEGAL, chan, op, tag, int'(line), 1'b1);
      if (op == OP_DIRTY_EVICT)
        line_set(l, dev, view_host[l], signature_of(data));
      peer_request_open(tag, l, op, CH_H2D, answer, answer_data(l, CH_H2D, answer), 1'b0, dev);
      if (snoop_pending(l) && held_tag[l] < 0) begin
        // checked while the snoop is open: the effect waits for the snoop to close
        peer_held[tag] = 1'b1;
        held_grants++;
        held_tag[l] = int'(tag);
        held_dev[l] = after;
      end else begin
        line_set(l, after, view_host[l], view_sig[l]);
        peer_ans_data[tag] = answer_data(l, CH_H2D, answer);
      end
      return;
    end
    if ((chan == CH_D2H && op >= OP_RSP_I_HIT_I && op <= OP_RSP_I_FWD_M) || (chan == CH_S2M && (op == OP_CMP || op == OP_MEM_DATA))) begin
      kind = completion_kind(tag, chan, op);
      if (kind != 2) begin
        completion_not_matching(kind, chan, op, tag);
        return;
      end
      l = int'(eng_line[tag][10:0]);
      dev = view_dev[l];
      expected_updates++;
      eng_alloc[tag] = 1'b0;
      if (chan == CH_D2H) begin
        case (op)
          OP_RSP_I_HIT_I: legal = 1'b1;
          OP_RSP_I_HIT_SE: legal = dev == DEV_S || dev == DEV_E;
          OP_RSP_S_HIT_SE: legal = dev == DEV_S || dev == DEV_E;
          default: legal = dev == DEV_E;
        endcase
        if (!legal)
          expect_violation(VIOL_ILLEGAL, chan, op, tag, int'(eng_line[tag]), 1'b1);
        // an RspIFwdM does not write its signature over a held DirtyEvict's
        line_set(l, op == OP_RSP_S_HIT_SE ? DEV_S : DEV_I, view_host[l],
                 (op == OP_RSP_I_FWD_M && !(held_tag[l] >= 0 && peer_op[held_tag[l]] == OP_DIRTY_EVICT))
                   ? signature_of(data) : view_sig[l]);
        engine_request_close(tag);
        return;
      end
      if (op == OP_CMP) begin
        legal = view_host[l] == HOST_S || view_host[l] == HOST_A;
        if (!legal)
          expect_violation(VIOL_ILLEGAL, chan, op, tag, int'(eng_line[tag]), 1'b1);
        line_set(l, view_dev[l], HOST_I, eng_op[tag] == OP_MEM_WR ? signature_of(eng_data[tag]) : view_sig[l]);
      end else begin
        if (signature_of(data) != view_sig[l])
          expect_violation(VIOL_STALE, chan, op, tag, int'(eng_line[tag]), 1'b1);
        line_set(l, view_dev[l], eng_op[tag] == OP_MEM_RD_S ? HOST_S : HOST_A, view_sig[l]);
      end
      engine_request_close(tag);
      return;
    end
    expect_violation(VIOL_ILLEGAL, chan, op, tag, -1, 1'b1);
  endfunction

  function void model_device_message(logic [1:0] chan, logic [4:0] op, logic [7:0] tag,
                                               logic [15:0] line, logic [63:0] data);
    int l;
    int kind;
    bit legal;
    logic [1:0] dev;
    logic [1:0] host;
    logic [4:0] answer;
    if ((chan == CH_H2D && (op == OP_SNP_INV || op == OP_SNP_DATA))
        || (chan == CH_M2S && op >= OP_MEM_RD_S && op <= OP_MEM_INV)) begin
      if (!in_pool(line)) begin
        expect_violation(VIOL_POOL, chan, op, tag, int'(line), 1'b1);
        return;
      end
      l = int'(line[10:0]);
      if (line[4] != (chan == CH_M2S)) begin
        expect_violation(VIOL_ILLEGAL, chan, op, tag, int'(line), 1'b1);
        return;
      end
      expected_updates++;
      dev = view_dev[l];
      host = view_host[l];
      if (chan == CH_H2D) begin
        if (dev == DEV_I)
          answer = OP_RSP_I_HIT_I;
        else
          answer = op == OP_SNP_INV ? OP_RSP_I_HIT_SE : OP_RSP_S_HIT_SE;
        peer_request_open(tag, l, op, CH_D2H, answer, answer_data(l, CH_D2H, answer), 1'b0, dev);
        line_set(l, (op == OP_SNP_DATA && (dev == DEV_S || dev == DEV_E)) ? DEV_S : DEV_I, host, view_sig[l]);
        return;
      end
      if (op == OP_MEM_RD_S || op == OP_MEM_RD_A)
        legal = host == HOST_I || host == HOST_S;
      else
        legal = host == HOST_S || host == HOST_A;
      if (!legal)
        expect_violation(VIOL_ILLEGAL, chan, op, tag, int'(line), 1'b1);
      case (op)
        OP_MEM_RD_S: line_set(l, dev, HOST_S, view_sig[l]);
        OP_MEM_RD_A: line_set(l, dev, HOST_A, view_sig[l]);
        OP_MEM_WR: line_set(l, dev, HOST_I, signature_of(data));
        default: line_set(l, dev, HOST_I, view_sig[l]);
      endcase
      answer = (op == OP_MEM_RD_S || op == OP_MEM_RD_A) ? OP_MEM_DATA : OP_CMP;
      peer_request_open(tag, l, op, CH_S2M, answer, answer_data(l, CH_S2M, answer), 1'b0, dev);
      return;
    end
    if (chan == CH_H2D && op >= OP_GO_S && op <= OP_GO_I) begin
      kind = completion_kind(tag, chan, op);
      if (kind != 2) begin
        completion_not_matching(kind, chan, op, tag);
        return;
      end
      l = int'(eng_line[tag][10:0]);
      expected_updates++;
      eng_alloc[tag] = 1'b0;
      if (op == OP_GO_I)
        line_set(l, DEV_I, view_host[l], eng_op[tag] == OP_DIRTY_EVICT ? signature_of(eng_data[tag]) : view_sig[l]);
      else begin
        if (signature_of(data) != view_sig[l])
          expect_violation(VIOL_STALE, chan, op, tag, int'(eng_line[tag]), 1'b1);
        line_set(l, op == OP_GO_S ? DEV_S : DEV_E, view_host[l], view_sig[l]);
      end
      engine_request_close(tag);
      return;
    end
    expect_violation(VIOL_ILLEGAL, chan, op, tag, -1, 1'b1);
  endfunction

  int trace_line = -1;
  longint engine_requests = 0;

  function void model_message(logic [127:0] s);
    if (trace_line >= 0 && (int'(s[106:96]) == trace_line || (s[111:96] == 0 && eng_known[s[119:112]] && int'(eng_line[s[119:112]][10:0]) == trace_line)))
      note($sformatf("peer sends chan %0d op %h tag %0d line %h data %h (dev %0d host %0d sig %h)", s[126:125],
                     s[124:120], s[119:112], s[111:96], s[63:0], view_dev[trace_line], view_host[trace_line], view_sig[trace_line]));
    if (!role)
      model_host_message(s[126:125], s[124:120], s[119:112], s[111:96], s[63:0]);
    else
      model_device_message(s[126:125], s[124:120], s[119:112], s[111:96], s[63:0]);
  endfunction

  function void peer_send(logic [127:0] s, bit glue);
    queued_t q;
    model_message(s);
    q.slot = s;
    q.glue = glue;
    send_queue.push_back(q);
  endfunction

  function int peer_tag_alloc();
    for (int i = 0; i < 256; i++) begin
      peer_tag_next = (peer_tag_next + 1) & 255;
      if (!peer_open[peer_tag_next])
        return peer_tag_next;
    end
    return -1;
  endfunction

  // the device's own copy in the host role

  function bit may_write(int l);
    return !role && view_dev[l] == DEV_E && peer_open_line[l] == 0 && held_tag[l] < 0 && engine_tag_of[l] < 0
           && !snoop_pending(l);
  endfunction

  function void silent_write(int l);
    copy_modified[l] = 1'b1;
    copy_data[l] = data_with_signature(random_word());
    silent_writes++;
  endfunction

  // DirtyEvict of an exclusive copy carries the written data, of a clean one
  // a write made just before it
  function logic [63:0] evict_data(int l);
    if (!copy_modified[l])
      silent_write(l);
    copy_modified[l] = 1'b0;
    evicted_writes++;
    return copy_data[l];
  endfunction

  // answers of the peer to the engine's requests

  function void peer_answer(int t);
    int l;
    int p;
    logic [127:0] s;
    logic [4:0] op;
    logic [63:0] data;
    l = int'(eng_line[t][10:0]);
    data = 64'h0;
    if (!role) begin
      if (eng_chan[t] == CH_H2D) begin
        // with a request of its own on the line, the device answers from the copy it had
        p = -1;
        for (int q = 0; q < 256; q++)
          if (peer_open[q] && peer_line[q] == l)
            p = q;
        // a device that has sent DirtyEvict may still forward the data of its copy
        if (p >= 0 && peer_op[p] == OP_DIRTY_EVICT && chance(500)) begin
          op = OP_RSP_I_FWD_M;
          data = data_with_signature(random_word());
        end else if (p >= 0)
          op = peer_prev_dev[p] == DEV_I ? OP_RSP_I_HIT_I : OP_RSP_I_HIT_SE;
        else if (view_dev[l] == DEV_I)
          op = chance(wrong_answer_rate) ? OP_RSP_I_HIT_SE : OP_RSP_I_HIT_I;
        else if (view_dev[l] == DEV_S)
          op = eng_op[t] == OP_SNP_INV ? OP_RSP_I_HIT_SE : OP_RSP_S_HIT_SE;
        else begin
          exclusive_snoops++;
          if (copy_modified[l]) begin
            op = OP_RSP_I_FWD_M;
            data = copy_data[l];
            copy_modified[l] = 1'b0;
            forwarded_writes++;
          end else
            op = eng_op[t] == OP_SNP_INV ? OP_RSP_I_HIT_SE : OP_RSP_S_HIT_SE;
        end
        s = make_slot(CH_D2H, op, 8'(t), 16'h0, data);
      end else begin
        if (eng_op[t] == OP_MEM_RD_S || eng_op[t] == OP_MEM_RD_A) begin
          op = OP_MEM_DATA;
          data = data_with_signature(chance(stale_rate) ? view_sig[l] ^ (random_word() | 32'h1) : view_sig[l]);
        end else
          op = OP_CMP;
        s = make_slot(CH_S2M, op, 8'(t), 16'h0, data);
      end
    end else begin
      case (eng_op[t])
        OP_RD_SHARED: op = chance(300) ? OP_GO_E : OP_GO_S;
        OP_RD_OWN: op = OP_GO_E;
        default: op = OP_GO_I;
      endcase
      // a grant of the wrong kind
      if (chance(wrong_answer_rate))
        op = op == OP_GO_I ? (chance(500) ? OP_GO_E : OP_GO_S) : OP_GO_I;
      if (op != OP_GO_I)
        data = data_with_signature(chance(stale_rate) ? view_sig[l] ^ (random_word() | 32'h1) : view_sig[l]);
      s = make_slot(CH_H2D, op, 8'(t), 16'h0, data);
    end
    peer_send(s, 1'b0);
    if (chance(duplicate_rate))
      peer_send(s, 1'b1);
  endfunction

  // the late answer to a request that the engine has declared lost frees its tag
  function void peer_late_answer(int t);
    logic [1:0] chan;
    logic [4:0] op;
    if (!role) begin
      chan = eng_chan[t] == CH_H2D ? CH_D2H : CH_S2M;
      op = eng_chan[t] == CH_H2D ? OP_RSP_I_HIT_I : (eng_op[t] <= OP_MEM_RD_A ? OP_MEM_DATA : OP_CMP);
    end else begin
      chan = CH_H2D;
      op = eng_op[t] <= OP_RD_OWN ? OP_GO_E : OP_GO_I;
    end
    peer_send(make_slot(chan, op, 8'(t), 16'h0, 64'h0), 1'b0);
    eng_alloc[t] = 1'b0;
    eng_mode[t] = MODE_DONE;
  endfunction

  // the peer's own requests

  // a request of the peer on a line; a random legal one unless the opcode is given
  function bit peer_request(logic [15:0] line, bit given, logic [1:0] chan_given, logic [4:0] op_given);
    int l;
    int tag;
    logic [1:0] chan;
    logic [4:0] op;
    logic [63:0] data;
    bit bad;
    l = int'(line[10:0]);
    tag = peer_tag_alloc();
    if (tag < 0)
      return 1'b0;
    data = 64'h0;
    bad = chance(viol_rate);
    if (given) begin
      chan = chan_given;
      op = op_given;
    end else if (!role) begin
      chan = CH_D2H;
      case (view_dev[l])
        DEV_I: op = bad ? (chance(500) ? OP_CLEAN_EVICT : OP_DIRTY_EVICT) : (chance(500) ? OP_RD_SHARED : OP_RD_OWN);
        DEV_S: op = bad ? (chance(500) ? OP_RD_SHARED : OP_DIRTY_EVICT) : (chance(500) ? OP_RD_OWN : OP_CLEAN_EVICT);
        default: op = bad ? (chance(500) ? OP_RD_SHARED : OP_RD_OWN)
                          : ((copy_modified[l] || chance(500)) ? OP_DIRTY_EVICT : OP_CLEAN_EVICT);
      endcase
    end else if (!line[4]) begin
      chan = CH_H2D;
      op = chance(500) ? OP_SNP_INV : OP_SNP_DATA;
    end else begin
      chan = CH_M2S;
      case (view_host[l])
        HOST_I: op = bad ? (chance(500) ? OP_MEM_WR : OP_MEM_INV) : (chance(500) ? OP_MEM_RD_S : OP_MEM_RD_A);
        HOST_S: op = 5'(random_range(1, 4));
        default: op = bad ? (chance(500) ? OP_MEM_RD_S : OP_MEM_RD_A) : (chance(500) ? OP_MEM_WR : OP_MEM_INV);
      endcase
    end
    if (chan == CH_D2H && op == OP_DIRTY_EVICT && view_dev[l] == DEV_E)
      data = evict_data(l);
    else if ((chan == CH_D2H && op == OP_DIRTY_EVICT) || (chan == CH_M2S && op == OP_MEM_WR))
      data = data_with_signature(random_word());
    // an illegal RdShared or RdOwn from E gives up the written copy
    if (!role)
      copy_modified[l] = 1'b0;
    peer_send(make_slot(chan, op, 8'(tag), line, data), 1'b0);
    return 1'b1;
  endfunction

  // outside the pool, an unknown opcode, or a request on a line of the other kind
  function void peer_odd_message();
    int tag;
    int pick;
    logic [15:0] line;
    tag = peer_tag_alloc();
    if (tag < 0)
      return;
    pick = random_range(0, 2);
    if (pick == 0) begin
      line = chance(500) ? {5'(random_range(1, 31)), 11'(random_word())} : {5'h0, 7'(random_word()), 4'hF};
      if (!role)
        peer_send(make_slot(CH_D2H, chance(500) ? OP_RD_SHARED : OP_RD_OWN, 8'(tag), line, 64'h0), 1'b0);
      else
        peer_send(make_slot(chance(500) ? CH_H2D : CH_M2S, OP_SNP_INV, 8'(tag), line, 64'h0), 1'b0);
    end else if (pick == 1) begin
      if (!role)
        peer_send(make_slot(CH_D2H, 5'(random_range(12, 23)), 8'(tag), 16'h0, 64'h0), 1'b0);
      else
        peer_send(make_slot(CH_M2S, 5'(random_range(5, 15)), 8'(tag), 16'h0, 64'h0), 1'b0);
    end else begin
      if (!role)
        peer_send(make_slot(CH_D2H, OP_RD_SHARED, 8'(tag), random_pool_line(1'b1), 64'h0), 1'b0);
      else if (chance(500))
        peer_send(make_slot(CH_H2D, OP_SNP_DATA, 8'(tag), random_pool_line(1'b1), 64'h0), 1'b0);
      else
        peer_send(make_slot(CH_M2S, OP_MEM_RD_S, 8'(tag), random_pool_line(1'b0), 64'h0), 1'b0);
    end
  endfunction

  // every pool line once: RdShared of the cache lines as host; as device a
  // SnpData of every cache line, then a MemRdS of every memory line
  function bit sweep_request();
    logic [15:0] line;
    int lines;
    lines = num_banks * 64;
    if (sweep_next >= lines) begin
      if (role && sweep_stream == 1) begin
        sweep_stream = 2;
        sweep_next = 0;
      end else begin
        sweep_stream = 0;
        return 1'b0;
      end
    end
    line = pool_line(sweep_next % num_banks, 2 * (sweep_next / num_banks) + (sweep_stream == 2 ? 1 : 0));
    if (peer_open_line[int'(line[10:0])] > 0)
      return 1'b0;
    if (!role)
      void'(peer_request(line, 1'b1, CH_D2H, OP_RD_SHARED));
    else if (sweep_stream == 1)
      void'(peer_request(line, 1'b1, CH_H2D, OP_SNP_DATA));
    else
      void'(peer_request(line, 1'b1, CH_M2S, OP_MEM_RD_S));
    sweep_next++;
    return 1'b1;
  endfunction

  function void peer_new_requests();
    logic [15:0] line;
    int l;
    for (int i = 0; i < request_attempts; i++) begin
      if (peer_total >= peer_max || send_queue.size() >= QUEUE_LIMIT)
        return;
      if (sweep_stream != 0) begin
        if (!sweep_request())
          return;
        continue;
      end
      if (chance(pool_rate)) begin
        peer_odd_message();
        continue;
      end
      line = random_pool_line(role && chance(600));
      // snoops of the lines that the engine holds
      if (role && snoop_held_lines)
        for (int k = 0; k < 16; k++) begin
          line = random_pool_line(1'b0);
          if (view_dev[int'(line[10:0])] != DEV_I)
            break;
        end
      l = int'(line[10:0]);
      if (peer_open_line[l] > 0 || cycle < line_busy_until[l] || snoop_lost[l])
        continue;
      void'(peer_request(line, 1'b0, 2'h0, 5'h0));
    end
  endfunction

  // messages of the engine

  function bit engine_request_legal_for(logic [1:0] chan, logic [4:0] op, logic [1:0] dev,
                                                  logic [1:0] host);
    if (!role) begin
      if (chan == CH_H2D)
        return op == OP_SNP_INV || op == OP_SNP_DATA;
      case (op)
        OP_MEM_RD_S: return host == HOST_I;
        OP_MEM_RD_A: return host == HOST_I || host == HOST_S;
        OP_MEM_WR: return host == HOST_A;
        OP_MEM_INV: return host == HOST_S || host == HOST_A;
        default: return 1'b0;
      endcase
    end
    case (op)
      OP_RD_SHARED: return dev == DEV_I;
      OP_RD_OWN: return dev == DEV_I || dev == DEV_S;
      OP_CLEAN_EVICT: return dev != DEV_I;
      OP_DIRTY_EVICT: return dev == DEV_E;
      default: return 1'b0;
    endcase
  endfunction

  // legal for the line's state now, or for a state it had a short time ago,
  // since the engine builds a request from the state that it last recorded
  function bit engine_request_legal(int l, logic [1:0] chan, logic [4:0] op);
    if (engine_request_legal_for(chan, op, view_dev[l], view_host[l]))
      return 1'b1;
    for (int i = 0; i < HISTORY; i++)
      if (cycle - old_until[l][i] < RECENT && engine_request_legal_for(chan, op, old_dev[l][i], old_host[l][i]))
        return 1'b1;
    return 1'b0;
  endfunction

  function bit timed_out(int t);
    return eng_mode[t] == MODE_LOST && timeout_tick != 0 && (lost_maybe[t] || cycle >= eng_seen[t] + 3 * timeout_tick - 40);
  endfunction

  // the timeout closes the request as if answered, and the tag waits for its late answer
  function void lost_closes(int t);
    if (lost_maybe[t]) begin
      lost_maybe[t] = 1'b0;
      expect_violation(VIOL_LOST, eng_chan[t], eng_op[t], 8'(t), int'(eng_line[t]), 1'b1);
    end
    if (!role && eng_chan[t] == CH_H2D)
      expected_updates++;
    engine_request_close(t, 1'b0);
    eng_mode[t] = MODE_LATE;
    eng_due[t] = cycle + random_range(20, 200);
    lost_seen++;
  endfunction

  function void bind_reference(int t);
    int l;
    l = int'(eng_line[t][10:0]);
    if (case_line_used[l] || view_dev[l] != DEV_I || view_host[l] != HOST_I || view_sig[l] != 0)
      return;
    for (int r = 0; r < ref_count; r++)
      if (!ref_bound[r] && ref_chan[r] == eng_chan[t] && ref_ops[r][eng_op[t]]
          && ref_parity[r] == t % 2 && ref_bank[r] == int'(eng_line[t][3:0])) begin
        ref_bound[r] = 1'b1;
        ref_tag[r] = t;
        ref_line[r] = eng_line[t];
        eng_ref[t] = r;
        return;
      end
  endfunction

  function void engine_request(logic [1:0] chan, logic [4:0] op, logic [7:0] tag, logic [15:0] line,
                                         logic [63:0] data);
    int l;
    int t;
    int other;
    int p_tag;
    bit unsure;
    t = int'(tag);
    if (!in_pool(line)) begin
      fail($sformatf("engine request outside the pool: chan %0d op %h line %h", chan, op, line));
      return;
    end
    l = int'(line[10:0]);
    // a host snoop declared lost in the response queue is sent late and gets a late answer
    if (lost_before_sent[t]) begin
      lost_before_sent[t] = 1'b0;
      lost_maybe[t] = 1'b0;
      if (line[4] || chan != CH_H2D)
        fail($sformatf("engine request tag %0d op %h line %h sent late is not a snoop", t, op, line));
      engine_requests++;
      sent_after_lost++;
      request_trace.push_back({chan, op, tag, line});
      eng_alloc[t] = 1'b1;
      eng_open[t] = 1'b0;
      eng_known[t] = 1'b1;
      eng_line[t] = line;
      eng_chan[t] = chan;
      eng_op[t] = op;
      eng_data[t] = data;
      eng_seen[t] = cycle;
      eng_ref[t] = -1;
      eng_mode[t] = MODE_LATE;
      eng_due[t] = cycle + random_range(20, 200);
      return;
    end
    if (lost_unsent[t])
      fail($sformatf("engine request tag %0d op %h line %h sent after the engine declared it lost", t, op, line));
    lost_unsent[t] = 1'b0;
    if (line[4] != (chan == CH_M2S))
      fail($sformatf("engine request chan %0d op %h on a line of the other kind %h", chan, op, line));
    if (eng_alloc[t]) begin
      if (eng_open[t] && timed_out(t))
        lost_closes(t);
      fail($sformatf("engine tag %0d sent again before its answer (line %h)", t, line));
    end
    other = engine_tag_of[l];
    if (other >= 0) begin
      if (timed_out(other))
        lost_closes(other);
      else
        fail($sformatf("engine request on line %h while its tag %0d is open", line, other));
    end
    if (!role && chan == CH_H2D && !gen_mix[8])
      fail("engine snoop while snoops are not allowed");
    if (!role && chan == CH_M2S && !gen_mix[9])
      fail("engine memory request while memory requests are not allowed");
    if (!gen_on && cycle > gen_off_at + 200 && tx_credit_mode == 0 && cycle > tx_plenty_since + 200)
      fail($sformatf("engine request while the generator is disabled: op %h line %h", op, line));
    if (!engine_request_legal(l, chan, op))
      fail($sformatf("engine request op %h chan %0d illegal for line %h (dev %0d host %0d)", op, chan, line,
                     view_dev[l], view_host[l]));
    if (!(op == OP_DIRTY_EVICT && role) && !(op == OP_MEM_WR && !role) && data != 0)
      fail($sformatf("engine request op %h carries data %h", op, data));
    // A snoop that may have waited out its timeout in the response queue gets
    // no answer before its lost-snoop verdict, whose event may still be on
    // the way. Its tag opened at a time that the peer cannot see.
    unsure = !role && chan == CH_H2D && !binding && !withhold_all && snoop_may_be_lost();
    lost_maybe[t] = unsure;
    engine_requests++;
    if (role && cycle - snoop_answer_at[l] < 8)
      requests_after_snoop++;
    request_trace.push_back({chan, op, tag, line});
    eng_open[t] = 1'b1;
    eng_alloc[t] = 1'b1;
    eng_known[t] = 1'b1;
    eng_line[t] = line;
    eng_chan[t] = chan;
    eng_op[t] = op;
    eng_data[t] = data;
    eng_seen[t] = cycle;
    eng_ref[t] = -1;
    engine_tag_of[l] = t;
    if (!role && chan == CH_H2D) begin
      expected_updates++;
      snoop_open[l] = 1'b1;
      snoop_seen[l] = cycle;
      hold_open_request(l);
    end
    if (binding) begin
      eng_mode[t] = MODE_HOLD;
      bind_reference(t);
    end else if (withhold_all) begin
      eng_mode[t] = MODE_HOLD;
    end else if (unsure || (timeout_tick != 0 && lost_budget > 0 && chance(lost_rate))) begin
      eng_mode[t] = MODE_LOST;
      // the verdict of an unsure snoop may come before it was seen, so it is
      // expected when its event comes or when the peer closes the snoop
      if (unsure)
        snoops_withheld++;
      else begin
        lost_budget--;
        // the tag opened before the request was seen, so the earliest verdict is
        // known only while TX credit has been plentiful
        if (tx_credit_mode == 0 && cycle > tx_plenty_since + 4 * timeout_tick + 100)
          expect_violation(VIOL_LOST, chan, op, tag, int'(line), 1'b1, cycle + 3 * timeout_tick - 60);
        else
          expect_violation(VIOL_LOST, chan, op, tag, int'(line), 1'b1);
        expected[expected.size() - 1].t_max = cycle + 4 * timeout_tick + 150;
      end
      if (!role && chan == CH_H2D) begin
        snoop_open[l] = 1'b0;
        snoop_lost[l] = 1'b1;
        line_busy_until[l] = cycle + 4 * timeout_tick + 100;
        // a request of the peer held behind the lost snoop until its timeout
        if (!unsure && traffic_on && chance(500) && peer_open_line[l] == 0 && peer_total < peer_max && view_dev[l] == DEV_I) begin
          p_tag = peer_tag_alloc();
          if (p_tag >= 0)
            peer_send(make_slot(CH_D2H, OP_RD_SHARED, 8'(p_tag), line, 64'h0), 1'b0);
        end
      end
    end else begin
      eng_mode[t] = MODE_ANSWER;
      eng_due[t] = cycle + random_range(0, answer_delay_max);
      // a request of the peer on the snooped line, checked while the snoop is open
      if (!role && chan == CH_H2D && traffic_on && chance(crossing_rate) && peer_open_line[l] == 0
          && peer_total < peer_max) begin
        p_tag = peer_tag_alloc();
        if (p_tag >= 0) begin
          case (view_dev[l])
            DEV_I: peer_send(make_slot(CH_D2H, chance(500) ? OP_RD_SHARED : OP_RD_OWN, 8'(p_tag), line, 64'h0), 1'b0);
            DEV_S: peer_send(make_slot(CH_D2H, chance(500) ? OP_RD_OWN : OP_CLEAN_EVICT, 8'(p_tag), line, 64'h0), 1'b0);
            default: peer_send(make_slot(CH_D2H, OP_DIRTY_EVICT, 8'(p_tag), line, evict_data(l)), 1'b0);
          endcase
          crossings++;
          if (eng_due[t] < cycle + 2)
            eng_due[t] = cycle + 2;
        end
      end
    end
  endfunction

  function void engine_answer(logic [1:0] chan, logic [4:0] op, logic [7:0] tag, logic [15:0] line,
                                        logic [63:0] data);
    int t;
    int l;
    int p_tag;
    t = int'(tag);
    if (line != 16'h0)
      fail($sformatf("answer op %h tag %0d has line %h", op, tag, line));
    if (!peer_open[t]) begin
      fail($sformatf("answer chan %0d op %h for peer tag %0d with no open request", chan, op, tag));
      return;
    end
    l = peer_line[t];
    // a grant held behind a lost snoop leaves at the engine's timeout, 3 to 4
    // ticks after the snoop's tag opened, a few cycles before the snoop was seen
    if (peer_held[t] && held_tag[l] == t && snoop_lost[l] && engine_tag_of[l] >= 0
        && (cycle >= snoop_seen[l] + 3 * timeout_tick - 30 || lost_maybe[engine_tag_of[l]])) begin
      if (cycle > snoop_seen[l] + 4 * timeout_tick + 20)
        fail($sformatf("grant held behind the lost snoop on line %h released %0d cycles after the snoop", l,
                       cycle - snoop_seen[l]));
      lost_closes(engine_tag_of[l]);
      released_at_timeout++;
    end
    if (peer_held[t] && held_tag[l] == t)
      fail($sformatf("answer to peer tag %0d on line %h before its snoop closed", t, l));
    else if (chan != peer_ans_chan[t] || op != peer_ans_op[t])
      fail($sformatf("answer to peer tag %0d (op %h line %h): got chan %0d op %h, expected chan %0d op %h",
                     t, peer_op[t], l, chan, op, peer_ans_chan[t], peer_ans_op[t]));
    else if (data != peer_ans_data[t])
      fail($sformatf("answer %h to peer tag %0d line %h: data %h, expected %h", op, t, l, data, peer_ans_data[t]));
    if (peer_held[t] && snoop_answered_at[l] != 0 && cycle < snoop_answered_at[l] + 8)
      fail($sformatf("held answer on line %h %0d cycles after the snoop answer", l, cycle - snoop_answered_at[l]));
    if (role && chan == CH_D2H)
      snoop_answer_at[l] = cycle;
    answer_latency_sum += cycle - peer_sent[t];
    answers_seen++;
    peer_open[t] = 1'b0;
    peer_open_line[l]--;
    peer_total--;
    if (op == OP_GO_E && may_write(l) && chance(write_rate))
      silent_write(l);
    // a write-back right after a grant that waited for a snoop must be legal
    if (!role && peer_held[t] && op == OP_GO_E && peer_open_line[l] == 0 && traffic_on && !snoop_pending(l)) begin
      p_tag = peer_tag_alloc();
      if (p_tag >= 0 && view_dev[l] == DEV_E) begin
        peer_send(make_slot(CH_D2H, OP_DIRTY_EVICT, 8'(p_tag), 16'(l), evict_data(l)), 1'b0);
        crossing_writebacks++;
      end
    end
    peer_held[t] = 1'b0;
  endfunction

  function bit is_answer(logic [1:0] chan, logic [4:0] op);
    if (!role)
      return chan == CH_H2D && op >= OP_GO_S;
    return (chan == CH_D2H && op >= OP_RSP_I_HIT_I) || chan == CH_S2M;
  endfunction

  function void engine_message(logic [127:0] s);
    logic [1:0] chan;
    logic [4:0] op;
    if (trace_line >= 0 && (int'(s[106:96]) == trace_line || (s[111:96] == 0 && peer_open[s[119:112]] && peer_line[s[119:112]] == trace_line)))
      note($sformatf("engine sends chan %0d op %h tag %0d line %h data %h", s[126:125], s[124:120], s[119:112],
                     s[111:96], s[63:0]));
    chan = s[126:125];
    op = s[124:120];
    if (s[95:64] != 32'h0)
      fail($sformatf("sent slot has bits 95:64 = %h", s[95:64]));
    if (!role) begin
      if (chan == CH_H2D && (op == OP_SNP_INV || op == OP_SNP_DATA))
        engine_request(chan, op, s[119:112], s[111:96], s[63:0]);
      else if (chan == CH_H2D && op >= OP_GO_S && op <= OP_GO_I)
        engine_answer(chan, op, s[119:112], s[111:96], s[63:0]);
      else if (chan == CH_M2S && op >= OP_MEM_RD_S && op <= OP_MEM_INV)
        engine_request(chan, op, s[119:112], s[111:96], s[63:0]);
      else
        fail($sformatf("host engine sent chan %0d op %h", chan, op));
    end else begin
      if (chan == CH_D2H && op >= OP_RD_SHARED && op <= OP_DIRTY_EVICT)
        engine_request(chan, op, s[119:112], s[111:96], s[63:0]);
      else if ((chan == CH_D2H && op >= OP_RSP_I_HIT_I && op <= OP_RSP_I_FWD_M)
               || (chan == CH_S2M && (op == OP_CMP || op == OP_MEM_DATA)))
        engine_answer(chan, op, s[119:112], s[111:96], s[63:0]);
      else
        fail($sformatf("device engine sent chan %0d op %h", chan, op));
    end
  endfunction

  // flit checks on the TX port
  function void tx_check(logic tx_valid, logic [527:0] tx_flit);
    int used [4];
    bit any;
    bit answers;
    bit requests;
    logic [127:0] s;
    // a grant driven at edge d is sampled at d+1 and first used by the flit
    // registered at d+2, which is seen here at d+3
    h2d_left_at[cycle % 1024] = tx_avail[CH_H2D];
    for (int c = 0; c < 4; c++) begin
      tx_avail[c] += tx_grant_3[c];
      if (c == CH_H2D)
        h2d_credit_at[cycle % 1024] = tx_grant_3[c];
      used[c] = 0;
    end
    h2d_spare_at[cycle % 1024] = tx_avail[CH_H2D] > 0;
    if (!tx_valid)
      return;
    tx_flits++;
    last_tx_cycle = cycle;
    if (tx_flit[519:512] != 8'h0)
      fail($sformatf("flit header bits 7:0 = %h", tx_flit[519:512]));
    if (tx_seq_known ? tx_flit[527:520] != tx_seq_next : tx_flit[527:520] != 8'h0)
      fail($sformatf("flit sequence %0d, expected %0d", tx_flit[527:520], tx_seq_known ? tx_seq_next : 8'h0));
    tx_seq_known = 1'b1;
    tx_seq_next = tx_flit[527:520] + 8'd1;
    any = 1'b0;
    answers = 1'b0;
    requests = 1'b0;
    for (int k = 0; k < 4; k++) begin
      s = tx_flit[128 * k +: 128];
      if (!s[127]) begin
        if (s != 128'h0)
          fail($sformatf("invalid slot %0d not zero", k));
        continue;
      end
      any = 1'b1;
      used[s[126:125]]++;
      if (is_answer(s[126:125], s[124:120])) begin
        answers = 1'b1;
      end else if (role || s[126:125] == CH_M2S) begin
        // a host snoop leaves from the response queue in any slot, a new request only in slot 0
        requests = 1'b1;
        if (k != 0)
          fail($sformatf("new request op %h in slot %0d", s[124:120], k));
      end
    end
    if (!any)
      fail("flit sent with no valid slot");
    // a device's request may be on the line of a snoop answer, so the two never share a flit
    if (role && answers && requests)
      fail("device flit carries answers and a new request together");
    for (int c = 0; c < 4; c++) begin
      if (used[c] > tx_avail[c])
        fail($sformatf("%0d messages on channel %0d with %0d credits", used[c], c, tx_avail[c]));
      tx_avail[c] -= used[c];
      tx_outstanding[c] -= used[c];
    end
    h2d_spare_at[cycle % 1024] = tx_avail[CH_H2D] > 0 && used[CH_H2D] < SLOTS;
    for (int k = 0; k < 4; k++) begin
      s = tx_flit[128 * k +: 128];
      if (s[127]) begin
        tx_msgs++;
        engine_message(s);
      end
    end
  endfunction

  // credits on the RX side; after the sweep and after a role change the
  // channels that the role receives get 32 (cache) and 16 (memory) credits
  // in three cycles
  int regrant_edge = -1;
  bit regrant_waiting = 1'b0;

  function int initial_grant(bit cache, int step);
    case (step)
      0: return 15;
      1: return cache ? 15 : 1;
      default: return cache ? 2 : 0;
    endcase
  endfunction

  function bit receives(int c);
    return role ? (c == 1 || c == 2) : (c == 0 || c == 3);
  endfunction

  function bit cache_channel(int c);
    return role ? c == 1 : c == 0;
  endfunction

  function void rx_credit_check(logic [15:0] rx_credit);
    int field;
    int step;
    if (regrant_waiting)
      for (int c = 0; c < 4; c++)
        if (receives(c) && rx_credit[4 * c +: 4] != 4'h0) begin
          regrant_waiting = 1'b0;
          regrant_edge = edge_count;
        end
    for (int c = 0; c < 4; c++) begin
      field = int'(rx_credit[4 * c +: 4]);
      if (edge_count <= grant_edge - 1 && field != 0)
        fail($sformatf("rx_credit %h at edge %0d, before the sweep ends", rx_credit, edge_count));
      step = -1;
      if (edge_count >= grant_edge && edge_count <= grant_edge + 2)
        step = edge_count - grant_edge;
      else if (regrant_edge >= 0 && edge_count >= regrant_edge && edge_count <= regrant_edge + 2)
        step = edge_count - regrant_edge;
      if (step >= 0) begin
        if (field != (receives(c) ? initial_grant(cache_channel(c), step) : 0))
          fail($sformatf("%s grant cycle %0d: rx_credit %h at edge %0d", regrant_edge >= 0 ? "role change" : "initial",
                         step + 1, rx_credit, edge_count));
        rx_initial[c] += field;
      end else begin
        rx_returned[c] += field;
      end
      rx_credits[c] += field;
      if (rx_returned[c] > rx_sent[c])
        fail($sformatf("channel %0d: %0d credits returned for %0d messages", c, rx_returned[c], rx_sent[c]));
    end
    if (!link_up && edge_count == grant_edge + 2)
      link_up = 1'b1;
  endfunction

  // after a role change the old channels' credits are void and the new ones get their initial grant
  function void role_changed();
    regrant_waiting = 1'b1;
    regrant_edge = -1;
    for (int l = 0; l < LINES; l++)
      copy_modified[l] = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (!receives(c))
        rx_credits[c] = 0;
      rx_initial[c] = 0;
      rx_returned[c] = 0;
      rx_sent[c] = 0;
      tx_outstanding[c] = 0;
    end
  endfunction

  logic [527:0] next_flit;
  bit next_valid;
  logic [15:0] tx_credit_value = 16'h0;

  function void send_flit(logic [527:0] flit);
    for (int k = 0; k < 4; k++)
      if (flit[128 * k + 127]) begin
        rx_credits[flit[128 * k + 125 +: 2]]--;
        rx_sent[flit[128 * k + 125 +: 2]]++;
        rx_msgs++;
      end
    flit[527:512] = {rx_seq, 8'h0};
    rx_seq = rx_seq + 8'd1;
    rx_flits++;
    last_rx_cycle = cycle;
    next_flit = flit;
    next_valid = 1'b1;
  endfunction

  // the link sees a returned credit a cycle after the engine has counted it, so
  // only a channel that the role does not receive is surely without credit
  function bit uncredited_allowed(logic [1:0] chan);
    return role ? (chan == CH_D2H || chan == CH_S2M) : (chan == CH_H2D || chan == CH_M2S);
  endfunction

  function void link_send_random();
    logic [527:0] flit;
    bit uncredited_extra;
    logic [1:0] spare;
    int used [4];
    int n;
    int k;
    int take;
    int room;
    logic [1:0] chan;
    bit ok;
    flit = '0;
    for (int c = 0; c < 4; c++)
      used[c] = 0;
    if ((send_queue.size() == 0 && !(traffic_on && chance(uncredited_rate))) || !chance(flit_rate))
      return;
    // how many of the queued messages fit, in order; a glued message shares its predecessor's flit.
    // Messages after a flit's first keep credit_reserve credits back on their channel, so that
    // the next flit has credit while these make their round trip.
    take = 0;
    ok = 1'b1;
    while (ok && take < send_queue.size()) begin
      n = (take + 1 < send_queue.size() && send_queue[take + 1].glue) ? 2 : 1;
      if (take + n > SLOTS)
        break;
      for (int j = 0; j < n; j++) begin
        chan = send_queue[take + j].slot[126:125];
        if (rx_credits[chan] <= used[chan] + (take + j > 0 ? credit_reserve : 0))
          ok = 1'b0;
        used[chan]++;
      end
      if (ok)
        take += n;
    end
    uncredited_extra = traffic_on && take < SLOTS && chance(uncredited_rate);
    if (uncredited_extra) begin
      // a channel that the role does not receive
      spare = 2'(random_range(0, 3));
      for (int c = 0; c < 4 && (rx_credits[spare] > used[spare] || !uncredited_allowed(spare)); c++)
        spare = spare + 2'd1;
      uncredited_extra = rx_credits[spare] <= used[spare] && uncredited_allowed(spare);
    end
    if (take == 0 && !uncredited_extra)
      return;
    // positions in slot order, with random gaps
    room = (uncredited_extra ? SLOTS - 1 : SLOTS) - take;
    k = 0;
    n = 0;
    while (n < take) begin
      if (room > 0 && chance(250)) begin
        room--;
        k++;
        continue;
      end
      flit[128 * k +: 128] = send_queue[0].slot;
      void'(send_queue.pop_front());
      k++;
      n++;
    end
    send_flit(flit);

    // the message without credit, which the engine must ignore
    if (uncredited_extra) begin
      next_flit[128 * (SLOTS - 1) +: 128] = make_slot(spare, spare[0] ? OP_SNP_INV : OP_RD_SHARED, 8'(random_word()),
                                                     pool_line(random_range(0, num_banks - 1), 2 * random_range(0, 63) + int'(spare[1])),
                                                     64'h0);
      uncredited++;
    end
  endfunction

  function logic [127:0] script_resolve(logic [159:0] row);
    logic [127:0] s;
    int r;
    s = row[127:0];
    r = int'(row[135:128]);
    if (row[136])
      s[119:112] = 8'(ref_tag[r]);
    if (row[137])
      s[111:96] = ref_line[r];
    return s;
  endfunction

  function void link_send_script();
    logic [527:0] flit;
    int need [4];
    logic [127:0] s;
    if (script_index * 4 >= script_slot.size()) begin
      script_active = 1'b0;
      return;
    end
    if (cycle < script_last + script_gap[script_index])
      return;
    for (int c = 0; c < 4; c++)
      need[c] = 0;
    for (int k = 0; k < 4; k++) begin
      s = script_slot[4 * script_index + k];
      if (s[127])
        need[s[126:125]]++;
    end
    for (int c = 0; c < 4; c++)
      if (need[c] > rx_credits[c]) begin
        if (!script_late)
          fail($sformatf("directed flit %0d waits for credit on channel %0d", script_index, c));
        script_late = 1'b1;
        return;
      end
    flit = '0;
    for (int k = 0; k < 4; k++) begin
      s = script_slot[4 * script_index + k];
      flit[128 * k +: 128] = s;
      if (s[127])
        model_message(s);
    end
    send_flit(flit);
    script_last = cycle;
    script_index++;
  endfunction

  // one message on a channel that has no credit; it must be ignored
  function void link_send_uncredited();
    logic [527:0] flit;
    int tag;
    flit = '0;
    tag = peer_tag_alloc();
    flit[127:0] = role ? make_slot(CH_D2H, OP_RD_SHARED, 8'(tag), pool_line(0, 9), 64'h0)
                       : make_slot(CH_H2D, OP_SNP_INV, 8'(tag), pool_line(0, 9), 64'h0);
    flit[527:512] = {rx_seq, 8'h0};
    rx_seq = rx_seq + 8'd1;
    rx_flits++;
    next_flit = flit;
    next_valid = 1'b1;
  endfunction

  function void tx_grant();
    logic [15:0] grant;
    int g;
    bit sends;
    grant = 16'h0;
    for (int c = 0; c < 4; c++) begin
      sends = role ? (c == 0 || c == 3) : (c == 1 || c == 2);
      g = 0;
      if (link_up && sends)
        case (tx_credit_mode)
          0: g = (tx_outstanding[c] < 200) ? 8 : 0;
          1: g = (tx_outstanding[c] < 200 && chance(300)) ? random_range(0, 3) : 0;
          // a link layer whose pool holds four credits per channel
          3: g = tx_outstanding[c] < 4 ? 4 - tx_outstanding[c] : 0;
          default: g = 0;
        endcase
      grant[4 * c +: 4] = 4'(g);
      tx_outstanding[c] += g;
      tx_grant_3[c] = tx_grant_2[c];
      tx_grant_2[c] = tx_grant_1[c];
      tx_grant_1[c] = g;
    end
    tx_credit_value = grant;
  endfunction

  function void peer_timers();
    for (int t = 0; t < 256; t++) begin
      if (!eng_alloc[t])
        continue;
      if (eng_mode[t] == MODE_ANSWER && eng_due[t] <= cycle) begin
        eng_mode[t] = MODE_DONE;
        peer_answer(t);
      end else if (eng_mode[t] == MODE_LOST && cycle > eng_seen[t] + 4 * timeout_tick + 80 + (lost_maybe[t] ? EVENT_WAIT : 0)) begin
        lost_closes(t);
      end else if (eng_mode[t] == MODE_LATE && eng_due[t] <= cycle && !script_active) begin
        peer_late_answer(t);
      end
    end
  endfunction

  // emulator side: commands with random valid, events with random ready

  logic [63:0] command_queue [$];
  logic [55:0] markers_expected [$];
  bit marker_may_be_lost [$];
  logic [31:0] seed_expected [4];
  int command_rate = 600;
  int event_ready_rate = 1000;
  bit event_hold = 1'b0;
  int commands_taken = 0;
  int markers_seen = 0;
  int violation_events = 0;
  logic [55:0] marker_next = 56'h1;
  int events_from_index = 0;
  int event_last_of_line [int];
  int log_last_of_line [int];
  bit emu_expect_ready = 1'b1;
  int emu_low_edges = 0;
  int core_low_emu_edges = 0;
  int emu_since_release = 100;
  bit ready_seen = 1'b1;

  function void queue_marker();
    command_queue.push_back({8'h03, marker_next});
    marker_next++;
  endfunction

  function void markers_may_be_lost();
    for (int i = 0; i < marker_may_be_lost.size(); i++)
      marker_may_be_lost[i] = 1'b1;
  endfunction

  function void command_taken(logic [63:0] data, bit in_reset);
    commands_taken++;
    case (data[63:56])
      8'h01: gen_on = 1'b1;
      8'h02: begin
        gen_on = 1'b0;
        gen_off_at = cycle;
      end
      // a command taken at an edge that already sees a reset may be lost
      8'h03: begin
        markers_expected.push_back(data[55:0]);
        marker_may_be_lost.push_back(in_reset);
      end
      8'h04: seed_expected[data[49:48]] = data[31:0];
      default: ;
    endcase
  endfunction

  function void marker_event(logic [55:0] value);
    int found;
    found = -1;
    for (int i = 0; i < markers_expected.size(); i++)
      if (markers_expected[i] == value) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("marker event %h was not sent or came twice", value));
      return;
    end
    for (int i = 0; i < found; i++)
      if (!marker_may_be_lost[i])
        fail($sformatf("marker %h lost, %h came first", markers_expected[i], value));
    for (int i = 0; i <= found; i++) begin
      void'(markers_expected.pop_front());
      void'(marker_may_be_lost.pop_front());
    end
    markers_seen++;
  endfunction

  function bit epoch_live(int e);
    return e == epoch || (e == epoch - 1 && cycle < old_epoch_until);
  endfunction

  // first expected verdict not yet seen that the word matches, after the last one seen of its line
  function int match_expected(logic [31:0] word, bit by_event);
    int key;
    for (int i = 0; i < expected.size(); i++) begin
      if (by_event ? expected[i].event_seen : expected[i].log_seen)
        continue;
      if (!epoch_live(expected[i].epoch))
        continue;
      if ((word & expected[i].mask) != (expected[i].word & expected[i].mask))
        continue;
      if (expected[i].line >= 0) begin
        key = expected[i].line + 65536 * expected[i].epoch;
        if (by_event ? (event_last_of_line.exists(key) && event_last_of_line[key] > i)
                     : (log_last_of_line.exists(key) && log_last_of_line[key] > i))
          continue;
      end
      return i;
    end
    return -1;
  endfunction

  // A host snoop that waits in the response queue while the link layer holds
  // back H2D credit can be declared lost before it is sent. The queue holds
  // 64 messages, so with more H2D credit than that in the three ticks before
  // the verdict the snoop would have left.
  int h2d_credit_at [1024];
  int h2d_left_at [1024];
  bit h2d_spare_at [1024];
  int lost_in_queue = 0;
  int sent_after_lost = 0;
  int snoops_withheld = 0;
  int withheld_lost = 0;
  longint withheld_soonest = NEVER;

  // The snoop being sent may have been declared lost at some cycle of the
  // last EVENT_WAIT, after three ticks in which the engine had no more H2D
  // credit than the queue holds. It then waited until now, and the engine
  // left no H2D credit unused while it sent fewer than four messages. Two
  // such cycles are allowed for the credit pipeline.
  function bit snoop_may_be_lost();
    int window;
    int credit;
    int spare;
    if (timeout_tick == 0)
      return 1'b0;
    window = 3 * timeout_tick - 20;
    if (window > 1000 - EVENT_WAIT)
      window = 1000 - EVENT_WAIT;
    if (cycle < window + EVENT_WAIT)
      return 1'b0;
    credit = 0;
    spare = 0;
    for (longint k = cycle - window + 1; k <= cycle; k++) begin
      credit += h2d_credit_at[k % 1024];
      if (k < cycle - 1)
        spare += h2d_spare_at[k % 1024];
    end
    for (longint last = cycle; last >= cycle - EVENT_WAIT; last--) begin
      if (spare > 2)
        return 1'b0;
      if (h2d_left_at[(last - window + 1) % 1024] + credit <= 64)
        return 1'b1;
      credit += h2d_credit_at[(last - window) % 1024] - h2d_credit_at[last % 1024];
      spare += h2d_spare_at[(last - window) % 1024];
    end
    return 1'b0;
  endfunction

  function bit snoop_lost_in_queue(logic [31:0] word);
    int t;
    int credit;
    int window;
    t = int'(word[21:14]);
    if (role || timeout_tick == 0 || word[30:29] != VIOL_LOST || word[28:27] != CH_H2D
        || !(word[26:22] == OP_SNP_INV || word[26:22] == OP_SNP_DATA) || eng_alloc[t] || lost_before_sent[t]
        || !gen_mix[8] || word[4])
      return 1'b0;
    window = 3 * timeout_tick - 20;
    if (window > 1000)
      window = 1000;
    credit = 0;
    for (int k = 0; k < window; k++)
      credit += h2d_credit_at[(cycle - k) % 1024];
    if (credit > 64) begin
      fail($sformatf("snoop tag %0d declared lost unsent after %0d H2D credits in %0d cycles", t, credit, window));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function void violation_event(logic [31:0] word);
    int i;
    int t;
    int key;
    i = match_expected(word, 1'b1);
    violation_events++;
    t = int'(word[21:14]);
    if (i < 0 && lost_maybe[t] && eng_open[t] && word[30:29] == VIOL_LOST && word[28:27] == CH_H2D
        && word[26:22] == eng_op[t] && word[13:0] == eng_line[t][13:0]) begin
      withheld_lost++;
      if (cycle - eng_seen[t] < withheld_soonest)
        withheld_soonest = cycle - eng_seen[t];
      lost_closes(t);
      i = expected.size() - 1;
    end
    if (i < 0 && snoop_lost_in_queue(word)) begin
      expect_violation(VIOL_LOST, CH_H2D, word[26:22], word[21:14], int'(word[13:0]), 1'b1);
      // the snoop's issue and its timeout
      expected_updates += 2;
      lost_before_sent[word[21:14]] = 1'b1;
      lost_in_queue++;
      i = expected.size() - 1;
    end
    if (i < 0) begin
      fail($sformatf("violation event %h not expected", word));
      // a request that the engine declared lost before the peer saw it
      if (word[30:29] == VIOL_LOST && !eng_alloc[word[21:14]] && uncredited_allowed(word[28:27])
          && !is_answer(word[28:27], word[26:22]))
        lost_unsent[word[21:14]] = 1'b1;
      return;
    end
    expected[i].event_seen = 1'b1;
    if (cycle < expected[i].t_min)
      fail($sformatf("violation %h made %0d cycles before its timeout", word, expected[i].t_min - cycle));
    if (cycle > expected[i].t_max && event_ready_rate == 1000 && !event_hold)
      fail($sformatf("lost-request event %h came %0d cycles after its timeout", word, cycle - expected[i].t_max));
    if (expected[i].line >= 0) begin
      key = expected[i].line + 65536 * expected[i].epoch;
      if (event_last_of_line.exists(key) && event_last_of_line[key] > i)
        fail($sformatf("violation events of line %h out of order", expected[i].line));
      event_last_of_line[key] = i;
    end
  endfunction


  // verdict log

  int log_from_index = 0;
  int log_records_read = 0;
  int log_words_read = 0;
  logic [31:0] log_drops_base = 0;
  logic [31:0] evt_drops_base = 0;

  // words packed from word 0, banks rising, each one an expected verdict in line order
  function void log_check_record(int index, logic [127:0] record);
    longint last_created;
    int i;
    int key;
    int last_bank;
    bit ended;
    logic [31:0] word;
    last_bank = -1;
    last_created = 0;
    ended = 1'b0;
    if (!record[31])
      fail($sformatf("log record %0d has no word 0", index));
    for (int w = 0; w < 4; w++) begin
      word = record[32 * w +: 32];
      if (!word[31]) begin
        ended = 1'b1;
        if (word != 32'h0)
          fail($sformatf("log record %0d word %0d invalid but not zero", index, w));
        continue;
      end
      if (ended)
        fail($sformatf("log record %0d word %0d follows an unused word", index, w));
      log_words_read++;
      i = match_expected(word, 1'b0);
      if (i < 0) begin
        fail($sformatf("log record %0d word %0d %h not expected", index, w, word));
        continue;
      end
      expected[i].log_seen = 1'b1;
      if (expected[i].pool_line) begin
        if (int'(word[3:0]) <= last_bank)
          fail($sformatf("log record %0d %h: bank %0d after bank %0d (verdicts expected at cycles %0d and %0d)",
                         index, record, word[3:0], last_bank, last_created, expected[i].created));
        last_created = expected[i].created;
        last_bank = int'(word[3:0]);
      end
      if (expected[i].line >= 0) begin
        key = expected[i].line + 65536 * expected[i].epoch;
        if (log_last_of_line.exists(key) && log_last_of_line[key] > i)
          fail($sformatf("log words of line %h out of order", expected[i].line));
        log_last_of_line[key] = i;
      end
    end
  endfunction


  bit prev_core_rst_n = 1'b1;

  function void core_edge(logic core_rst_n, logic tx_valid, logic [527:0] tx_flit, logic [15:0] rx_credit);
    cycle++;
    next_valid = 1'b0;
    next_flit = '0;
    if (!core_rst_n) begin
      if (!prev_core_rst_n) begin
        if (tx_valid)
          fail("tx_valid high during core reset");
        if (rx_credit != 16'h0)
          fail("rx_credit not zero during core reset");
      end
      edge_count = 0;
      core_in_reset = 1'b1;
      peer_reset();
      tx_credit_value = 16'h0;
    end else begin
      edge_count++;
      core_in_reset = 1'b0;
      rx_credit_check(rx_credit);
      tx_check(tx_valid, tx_flit);
      peer_timers();
      if (traffic_on && !script_active)
        peer_new_requests();
      if (script_active && send_queue.size() == 0)
        link_send_script();
      else if (message_without_credit) begin
        message_without_credit = 1'b0;
        link_send_uncredited();
      end else
        link_send_random();
      tx_grant();
    end
    prev_core_rst_n = core_rst_n;
  endfunction

  // end of a run: logged and dropped violations, seen and dropped events
  function void final_tally(logic [31:0] log_drops, logic [31:0] evt_drops, bit events);
    int in_log;
    int logged;
    int required;
    int matched;
    in_log = 0;
    logged = 0;
    required = 0;
    matched = 0;
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].epoch != epoch)
        continue;
      if (i >= log_from_index) begin
        in_log++;
        if (expected[i].log_seen)
          logged++;
      end
      if (i >= events_from_index && expected[i].event_required) begin
        required++;
        if (expected[i].event_seen)
          matched++;
      end
    end
    if (int'(log_drops - log_drops_base) != in_log - logged)
      fail($sformatf("%0d violations logged, %0d dropped, of %0d", logged, log_drops - log_drops_base, in_log));
    if (events && int'(evt_drops - evt_drops_base) != required - matched) begin
      fail($sformatf("%0d violation events seen, %0d dropped, of %0d", matched, evt_drops - evt_drops_base, required));
      for (int i = events_from_index; i < expected.size(); i++)
        if (expected[i].epoch == epoch && expected[i].event_required && !expected[i].event_seen)
          note($sformatf("  no event for %h, expected from cycle %0d", expected[i].word, expected[i].created));
    end
    for (int i = 0; i < markers_expected.size(); i++)
      if (!marker_may_be_lost[i])
        fail($sformatf("marker %h never came", markers_expected[i]));
    note($sformatf("checked %0d violations (%0d %0d %0d %0d by class), %0d flits sent, %0d received",
                   in_log, expected_class[0], expected_class[1], expected_class[2], expected_class[3],
                   rx_flits, tx_flits));
    note($sformatf("held requests %0d, crossings %0d with %0d write-backs, lost requests %0d, markers %0d",
                   held_grants, crossings, crossing_writebacks, lost_seen, markers_seen));
    note($sformatf("%0d engine requests, %0d grants released by a timeout, %0d messages sent without credit",
                   engine_requests, released_at_timeout, uncredited));
    note($sformatf("%0d snoops declared lost in the response queue, %0d of them sent later", lost_in_queue,
                   sent_after_lost));
    note($sformatf("%0d snoops sent after three ticks short of H2D credit and left unanswered", snoops_withheld));
    if (withheld_lost > 0)
      note($sformatf("%0d of their lost-snoop events came before the peer closed them, the soonest %0d cycles after the snoop",
                     withheld_lost, withheld_soonest));
    note($sformatf("%0d silent writes of exclusive copies, %0d forwarded by RspIFwdM, %0d written back by DirtyEvict",
                   silent_writes, forwarded_writes, evicted_writes));
    if (exclusive_snoops >= 20 && forwarded_writes == 0)
      fail($sformatf("bench: %0d snoops of exclusive copies and no modified data forwarded", exclusive_snoops));
    if (answers_seen > 0)
      note($sformatf("%0d answers to the peer, %0d.%0d cycles from request to answer on average", answers_seen,
                     answer_latency_sum / answers_seen, (answer_latency_sum * 10 / answers_seen) % 10));
  endfunction

  // directed cases: rows of 160 bits, kind in bits 159:152
  logic [159:0] case_rows [4096];
  bit case_role;
  bit case_gated;
  logic [127:0] case_want [$];
  logic [11:0] case_want_flags [$];
  int case_count_address [$];
  logic [31:0] case_count_value [$];

  function bit case_parse(string path);
    int end_row;
    logic [159:0] r;
    if (case_rows[0][159:152] != 8'h01) begin
      fail($sformatf("case %s could not be read", path));
      return 1'b0;
    end
    case_role = case_rows[0][0];
    case_gated = case_rows[0][1];
    ref_count = 0;
    for (int l = 0; l < LINES; l++)
      case_line_used[l] = 1'b0;
    script_slot.delete();
    script_gap.delete();
    case_want.delete();
    case_want_flags.delete();
    case_count_address.delete();
    case_count_value.delete();
    end_row = -1;
    for (int i = 0; i < 4096; i++) begin
      r = case_rows[i];
      case (r[159:152])
        8'h02: begin
          ref_bound[ref_count] = 1'b0;
          ref_parity[ref_count] = int'(r[8]);
          ref_bank[ref_count] = int'(r[15:12]);
          ref_chan[ref_count] = r[17:16];
          ref_ops[ref_count] = {24'h0, r[31:24]};
          ref_count++;
        end
        8'h03: script_gap.push_back(int'(r[15:0]));
        8'h04: begin
          script_slot.push_back(128'h0);
          if (r[127] && !r[137])
            case_line_used[int'(r[106:96])] = 1'b1;
        end
        8'h05: begin
          case_want.push_back(r[127:0]);
          case_want_flags.push_back(r[147:136]);
        end
        8'h06: begin
          case_count_address.push_back(int'(r[11:0]));
          case_count_value.push_back(r[63:32]);
        end
        default: ;
      endcase
      if (r[159:152] == 8'h0F) begin
        end_row = i;
        break;
      end
    end
    if (end_row < 0 || script_slot.size() != 4 * script_gap.size()) begin
      fail($sformatf("case %s is malformed", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function void case_resolve();
    int n;
    n = 0;
    for (int i = 0; i < 4096; i++) begin
      if (case_rows[i][159:152] == 8'h0F)
        break;
      if (case_rows[i][159:152] == 8'h04) begin
        script_slot[n] = script_resolve(case_rows[i]);
        n++;
      end
    end
  endfunction

  // every logged word is the next model word that it matches; with the model's
  // drops, each sits in the model's record and place
  function void case_compare(string name, logic [127:0] got [$], logic [31:0] drops, logic [31:0] moved [$]);
    logic [31:0] model_word [$];
    logic [31:0] model_mask [$];
    int model_place [$];
    int model_drops;
    int model_count;
    int got_words;
    int pointer;
    bit exact;
    logic [31:0] word;
    logic [31:0] want_word;
    logic [31:0] mask;
    model_drops = 0;
    model_count = 0;
    foreach (case_count_address[i]) begin
      if (case_count_address[i] == 12'h05C)
        model_drops = int'(case_count_value[i]);
      else if (case_count_address[i] == 12'h068)
        model_count = int'(case_count_value[i]);
      else if (moved[i] != case_count_value[i])
        fail($sformatf("case %s: register %h moved by %0d, the model gives %0d", name, case_count_address[i],
                       moved[i], case_count_value[i]));
    end
    foreach (case_want[i])
      for (int w = 0; w < 4; w++) begin
        want_word = case_want[i][32 * w +: 32];
        if (!want_word[31])
          continue;
        mask = 32'hFFFF_FFFF;
        if (case_want_flags[i][w])
          want_word[21:14] = 8'(ref_tag[int'(want_word[21:14])]);
        if (case_want_flags[i][4 + w])
          want_word[13:0] = ref_line[int'(want_word[13:0])][13:0];
        if (case_want_flags[i][8 + w])
          mask[13:0] = 14'h0;
        model_word.push_back(want_word);
        model_mask.push_back(mask);
        model_place.push_back(4 * i + w);
      end
    exact = int'(drops) == model_drops && got.size() == model_count;
    got_words = 0;
    pointer = 0;
    for (int i = 0; i < got.size(); i++)
      for (int w = 0; w < 4; w++) begin
        word = got[i][32 * w +: 32];
        if (!word[31])
          continue;
        got_words++;
        while (pointer < model_word.size() && (word & model_mask[pointer]) != (model_word[pointer] & model_mask[pointer]))
          pointer++;
        if (pointer >= model_word.size()) begin
          fail($sformatf("case %s: log record %0d word %0d %h is not the model's next word", name, i, w, word));
          exact = 1'b0;
          break;
        end
        if (model_place[pointer] != 4 * i + w)
          exact = 1'b0;
        pointer++;
      end
    if (got_words + int'(drops) != model_word.size() + model_drops) begin
      fail($sformatf("case %s: %0d words logged and %0d dropped, the model gives %0d", name, got_words, drops,
                     model_word.size() + model_drops));
      exact = 1'b0;
    end
    // drops that the model does not give may split records; otherwise the log is the model's
    if (int'(drops) != model_drops)
      note($sformatf("case %s: %0d records and %0d drops, the model gives %0d and %0d", name, got.size(), drops,
                     model_count, model_drops));
    else if (!exact)
      fail($sformatf("case %s: %0d log records differ from the model's %0d", name, got.size(), model_count));
    if (!exact)
      for (int r = 0; r < ref_count; r++)
        note($sformatf("  reference %0d: tag %0d line %h", r, ref_tag[r], ref_line[r]));
    if (!exact)
      for (int i = 0; i < case_want.size() || i < got.size(); i++)
        note($sformatf("  record %0d: log %h model %h flags %h", i, i < got.size() ? got[i] : 128'h0,
                       i < case_want.size() ? case_want[i] : 128'h0, i < case_want.size() ? case_want_flags[i] : 12'h0));
  endfunction

endclass
