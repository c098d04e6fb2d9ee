// The edge link: a second model of the link and its peer, which the main
// bench switches to for the timeout window, tag reuse and credit edge tests.
// It sends at zero credit margin, gives every engine request a chosen fate and
// drives the ports itself from its own power-on.

module cce_tb_edges
  import cce_pkg::*;
(
  input  logic         core_clk,
  input  logic         emu_clk,
  input  logic         hclk,
  output logic         core_rst_n,
  output logic         emu_rst_n,
  output logic         hrst_n,
  output logic [527:0] rx_flit,
  output logic         rx_valid,
  input  logic [15:0]  rx_credit,
  input  logic [527:0] tx_flit,
  input  logic         tx_valid,
  output logic [15:0]  tx_credit,
  output logic [63:0]  emu_cmd_data,
  output logic         emu_cmd_valid,
  input  logic         emu_cmd_ready,
  input  logic [63:0]  emu_evt_data,
  input  logic         emu_evt_valid,
  output logic         emu_evt_ready,
  output logic         ahb_hsel,
  output logic [11:0]  ahb_haddr,
  output logic [1:0]   ahb_htrans,
  output logic         ahb_hwrite,
  output logic [2:0]   ahb_hsize,
  output logic [31:0]  ahb_hwdata,
  input  logic [31:0]  ahb_hrdata,
  input  logic         ahb_hreadyout,
  input  logic         ahb_hresp
);

  // the peer's limits
  localparam int SLOTS = cce_tb_peer::SLOTS;
  localparam int OPEN_LIMIT = cce_tb_peer::OPEN_LIMIT;

  // run control

  bit active = 1'b0;
  bit device = 1'b0;
  bit trace = 1'b0;
  int errors = 0;
  longint cycle = 0;

  initial begin
    core_rst_n = 1'b0;
    emu_rst_n = 1'b0;
    hrst_n = 1'b0;
    rx_flit = '0;
    rx_valid = 1'b0;
    tx_credit = '0;
    emu_cmd_data = '0;
    emu_cmd_valid = 1'b0;
    emu_evt_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  string first_error = "";

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    $display("ERROR at %0.3f ns, edge cycle %0d: %s", $realtime, cycle, text);
  endfunction

  always @(posedge core_clk)
    if (errors > 20) begin
      $display("BENCH FAIL: %0d errors in the edge tests", errors);
      $finish(0);
    end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // register access

  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_GEN_MIX = 12'h020;
  localparam logic [11:0] A_TIMEOUT_TICK = 12'h024;
  localparam logic [11:0] A_VIOL_ILLEGAL = 12'h04C;
  localparam logic [11:0] A_VIOL_STALE = 12'h050;
  localparam logic [11:0] A_VIOL_LOST = 12'h054;
  localparam logic [11:0] A_VIOL_POOL = 12'h058;
  localparam logic [11:0] A_LOG_DROPS = 12'h05C;
  localparam logic [11:0] A_EVT_DROPS = 12'h060;
  localparam logic [11:0] A_OPEN_TAGS = 12'h06C;

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(posedge hclk);
    #1.0;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do @(posedge hclk); while (!ahb_hreadyout);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    do @(posedge hclk); while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, addr, data, unused, error);
    if (error)
      fail($sformatf("write of %h answered ERROR", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, addr, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %h answered ERROR", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != value)
      fail($sformatf("%s: register %h reads %0d, expected %0d", what, addr, data, value));
  endtask

  // messages of the peer

  typedef struct {
    logic [1:0] chan;
    logic [4:0] op;
    logic [7:0] tag;
    logic [15:0] line;
    logic [63:0] data;
    bit over;
  } message_t;

  message_t pending [$];
  int rx_count [4];
  bit link_up = 1'b0;
  int sent_credited [4];
  int sent_uncredited [4];

  function automatic logic [127:0] slot_of(message_t m);
    return {1'b1, m.chan, m.op, m.tag, m.line, 32'h0, m.data};
  endfunction

  // engine requests, by tag
  localparam int NEVER = -1;
  bit tag_busy [256];
  bit line_busy [65536];
  logic [1:0] req_chan [256];
  logic [4:0] req_op [256];
  logic [15:0] req_line [256];
  logic [63:0] req_data [256];
  longint req_sent [256];
  bit req_lost [256];
  longint answer_at [256];
  longint line_free_at [256];
  longint answered_at [256];
  int requests_seen = 0;
  int top_tag = 0;
  bit allocated [256];
  int requests_chan [4];
  logic [31:0] line_signature [65536];

  // peer requests, by peer tag
  bit peer_open [OPEN_LIMIT];
  logic [15:0] peer_line [OPEN_LIMIT];
  logic [4:0] peer_op [OPEN_LIMIT];
  bit line_shared [65536];
  bit line_pending [65536];
  int peer_answers = 0;

  // violations expected as events
  typedef struct {
    logic [1:0] kind;
    logic [1:0] chan;
    logic [4:0] op;
    logic [7:0] tag;
    logic [13:0] line;
    longint earliest;
    longint latest;
  } expected_t;

  expected_t expected [$];
  int events_seen = 0;

  function automatic void expect_violation(logic [1:0] kind, logic [1:0] chan, logic [4:0] op, logic [7:0] tag,
                                           logic [15:0] line, longint earliest, longint latest);
    expected_t e;
    e.kind = kind;
    e.chan = chan;
    e.op = op;
    e.tag = tag;
    e.line = line[13:0];
    e.earliest = earliest;
    e.latest = latest;
    expected.push_back(e);
  endfunction

  // answer policy of the timeout test
  int tick = 32;
  int early_margin = 14;
  int fate_mode = 0;
  int answer_min = 20;
  int answer_max = 60;

  localparam int FATE_ANSWER = 0;
  localparam int FATE_EARLY = 1;
  localparam int FATE_LATE = 2;
  localparam int FATE_NEVER = 3;
  localparam int FATE_WATCH = 4;

  int fate [256];
  int fate_count [5];

  // fate 7 leaves a run of consecutive requests unanswered and answers the rest
  // long after the burst, so that the burst takes its tags in table order;
  // never_first counts requests since power-on
  int never_first = 0;
  int never_count = 0;

  function automatic bit is_snoop(logic [1:0] chan);
    return chan == CH_H2D;
  endfunction

  function automatic logic [1:0] peer_chan();
    return device ? CH_M2S : CH_D2H;
  endfunction

  message_t beyond [$];
  int beyond_age [$];

  function automatic void message_ignored(message_t m);
    sent_uncredited[m.chan]++;
    if (m.chan == peer_chan() && m.op < 5'h08) begin
      peer_open[m.tag] = 1'b0;
      line_pending[m.line] = 1'b0;
    end
  endfunction

  // a message of the peer leaves in this cycle
  function automatic void message_sent(message_t m, bit credited);
    int t;
    if (trace)
      $display("%0d rx chan %0d op %h tag %0d line %h credited %0d count %0d", cycle, m.chan, m.op, m.tag, m.line, credited, rx_count[m.chan]);
    if (!credited) begin
      beyond.push_back(m);
      beyond_age.push_back(0);
      return;
    end
    sent_credited[m.chan]++;
    t = m.tag;
    if (m.chan == peer_chan() && m.op < 5'h08) begin
      if (queue_test)
        queue_flit[m.tag] = cycle;
      return;
    end
    if (m.chan == CH_S2M && probe_mode)
      return;
    // an answer to an engine request
    if (!tag_busy[t] || answer_at[t] < 0) begin
      fail($sformatf("answer for tag %0d that is not waiting", t));
      return;
    end
    if (req_lost[t] || fate[t] == FATE_LATE) begin
      expect_violation(m.chan == CH_D2H ? VIOL_LOST : VIOL_ILLEGAL, m.chan, m.op, m.tag, req_line[t],
                       cycle, cycle + 250);
    end else if ((req_chan[t] == CH_M2S && req_op[t] == OP_MEM_WR) || (req_chan[t] == CH_D2H && req_op[t] == OP_DIRTY_EVICT)) begin
      line_signature[req_line[t]] = req_data[t][63:32] ^ req_data[t][31:0];
    end
    tag_busy[t] = 1'b0;
    line_busy[req_line[t]] = 1'b0;
    answer_at[t] = NEVER;
    answered_at[t] = cycle;
  endfunction

  function automatic message_t answer_for(int t);
    message_t m;
    m.tag = 8'(t);
    m.line = 16'h0;
    m.over = 1'b0;
    m.data = 64'h0;
    if (device) begin
      m.chan = CH_H2D;
      m.op = req_op[t] == OP_RD_SHARED ? OP_GO_S : req_op[t] == OP_RD_OWN ? OP_GO_E : OP_GO_I;
      if (m.op != OP_GO_I)
        m.data = {32'h0, line_signature[req_line[t]]};
    end else if (req_chan[t] == CH_H2D) begin
      m.chan = CH_D2H;
      m.op = OP_RSP_I_HIT_I;
    end else if (req_op[t] == OP_MEM_RD_S || req_op[t] == OP_MEM_RD_A) begin
      m.chan = CH_S2M;
      m.op = OP_MEM_DATA;
      m.data = {32'h0, line_signature[req_line[t]]};
    end else begin
      m.chan = CH_S2M;
      m.op = OP_CMP;
    end
    return m;
  endfunction

  // rx side: credits counted, messages sent at zero margin in queue order
  always @(posedge core_clk) begin
    logic [527:0] flit;
    int placed;
    int i;
    if (!core_rst_n) begin
      cycle = 0;
      for (int c = 0; c < 4; c++)
        rx_count[c] = 0;
      link_up = 1'b0;
      pending.delete();
      rx_flit <= '0;
      rx_valid <= 1'b0;
    end else begin
      cycle++;
      // the engine counts a credit that it returns at the edge where a message arrives for that message
      for (int c = 0; c < 4; c++) begin
        int field;
        field = int'(rx_credit[4 * c +: 4]);
        foreach (beyond[i])
          if (beyond[i].chan == c && field > 0) begin
            field--;
            sent_credited[c]++;
            beyond_age[i] = 2;
          end
        rx_count[c] += field;
      end
      for (int i = beyond.size() - 1; i >= 0; i--)
        if (beyond_age[i] == 2 || beyond_age[i] == 1) begin
          if (beyond_age[i] == 1)
            message_ignored(beyond[i]);
          beyond.delete(i);
          beyond_age.delete(i);
        end else begin
          beyond_age[i]++;
        end
      if (trace && rx_credit != 0)
        $display("%0d credit %h", cycle, rx_credit);
      if (rx_credit != 16'h0)
        link_up = 1'b1;

      // flits of the event queue test
      while (script.size() > 0 && script_at[0] <= cycle) begin
        pending.push_back(script.pop_front());
        void'(script_at.pop_front());
      end

      // answers that are due
      for (int t = 0; t < 256; t++)
        if (tag_busy[t] && answer_at[t] >= 0 && answer_at[t] == cycle)
          pending.push_back(answer_for(t));

      flit = '0;
      placed = 0;
      i = 0;
      while (i < pending.size() && placed < SLOTS) begin
        message_t m;
        m = pending[i];
        if (rx_count[m.chan] > 0 || m.over) begin
          bit credited;
          credited = rx_count[m.chan] > 0;
          if (credited)
            rx_count[m.chan]--;
          flit[128 * placed +: 128] = slot_of(m);
          message_sent(m, credited);
          pending.delete(i);
          placed++;
        end else begin
          i++;
        end
      end
      if (placed > 0) begin
        // spread the used slots over the flit, keeping their order
        if (placed < SLOTS && $urandom_range(0, 1) == 1) begin
          int gap;
          gap = $urandom_range(1, SLOTS - placed);
          flit[511:0] = flit[511:0] << (128 * gap);
        end
        rx_flit <= flit;
        rx_valid <= 1'b1;
      end else begin
        rx_flit <= {17{$urandom()}};
        rx_valid <= 1'b0;
      end
    end
  end

  // tx credits
  localparam int TX_NONE = 0;
  localparam int TX_PLENTY = 2;
  localparam int TX_SCARCE = 3;

  int tx_mode = TX_NONE;
  int tx_granted [4];
  int tx_used [4];
  int tx_extra [4];
  int tx_limit [4];

  always @(posedge core_clk) begin
    logic [15:0] grant;
    grant = '0;
    if (core_rst_n && link_up) begin
      for (int c = 0; c < 4; c++) begin
        int outstanding;
        int give;
        if ((c == 1 || c == 2) == device)
          continue;
        outstanding = tx_granted[c] - tx_used[c];
        give = 0;
        if (tx_extra[c] > 0) begin
          give = tx_extra[c] > 15 ? 15 : tx_extra[c];
          tx_extra[c] -= give;
        end else begin
          case (tx_mode)
            TX_PLENTY: give = outstanding < 40 ? 4 : 0;
            TX_SCARCE:
              if (outstanding < 3 && $urandom_range(0, 3) == 0)
                give = $urandom_range(0, 19) == 0 ? 15 : $urandom_range(1, 3);
            default: give = 0;
          endcase
        end
        if (tx_limit[c] >= 0 && tx_granted[c] + give > tx_limit[c])
          give = tx_limit[c] - tx_granted[c];
        if (outstanding + give > 255)
          give = 255 - outstanding;
        if (give < 0)
          give = 0;
        grant[4 * c +: 4] = 4'(give);
        tx_granted[c] += give;
      end
    end
    tx_credit <= grant;
  end

  // tx monitor
  int answer_expect_chan = CH_D2H;
  int tx_flits = 0;
  logic [7:0] tx_seq = 8'h0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_flits = 0;
      for (int c = 0; c < 4; c++) begin
        tx_used[c] = 0;
        tx_granted[c] = 0;
      end
    end else if (tx_valid) begin
      if (tx_flit[527:520] != 8'(tx_flits))
        fail($sformatf("flit sequence %0d, expected %0d", tx_flit[527:520], 8'(tx_flits)));
      tx_flits++;
      for (int k = 0; k < 4; k++) begin
        logic [127:0] slot;
        logic [1:0] chan;
        logic [4:0] op;
        int t;
        logic [15:0] line;
        slot = tx_flit[128 * k +: 128];
        if (!slot[SLOT_VALID])
          continue;
        chan = slot[SLOT_CHAN_HI:SLOT_CHAN_LO];
        op = slot[SLOT_OP_HI:SLOT_OP_LO];
        t = int'(slot[SLOT_TAG_HI:SLOT_TAG_LO]);
        line = slot[SLOT_LINE_HI:SLOT_LINE_LO];
        tx_used[chan]++;
        if (tx_used[chan] > tx_granted[chan])
          fail($sformatf("message %0d on channel %0d with %0d credits granted", tx_used[chan], chan, tx_granted[chan]));
        if (device && chan == CH_D2H && op < 5'h08) begin
          engine_request(t, chan, op, line, slot[63:0]);
        end else if (device && chan == CH_S2M) begin
          if (t >= OPEN_LIMIT || !peer_open[t]) begin
            fail($sformatf("completion %h for peer tag %0d that is not open", op, t));
            continue;
          end
          if (op != (peer_op[t] == OP_MEM_RD_S ? OP_MEM_DATA : OP_CMP))
            fail($sformatf("answer %h to peer request %h, peer tag %0d", op, peer_op[t], t));
          line_shared[peer_line[t]] = peer_op[t] == OP_MEM_RD_S;
          line_pending[peer_line[t]] = 1'b0;
          peer_open[t] = 1'b0;
          peer_answers++;
        end else if (device) begin
          fail($sformatf("message %h on channel %0d that the test does not ask for", op, chan));
        end else if (chan == CH_H2D && op >= OP_GO_S) begin
          // an answer to a peer request
          if (t >= OPEN_LIMIT || !peer_open[t]) begin
            fail($sformatf("grant %h for peer tag %0d that is not open", op, t));
            continue;
          end
          if (op != (peer_op[t] == OP_RD_SHARED ? OP_GO_S : OP_GO_I))
            fail($sformatf("answer %h to peer request %h, peer tag %0d", op, peer_op[t], t));
          line_shared[peer_line[t]] = peer_op[t] == OP_RD_SHARED;
          line_pending[peer_line[t]] = 1'b0;
          peer_open[t] = 1'b0;
          peer_answers++;
        end else if (chan == CH_H2D || chan == CH_M2S) begin
          engine_request(t, chan, op, line, slot[63:0]);
        end else begin
          fail($sformatf("message %h on channel %0d that the host does not send", op, chan));
        end
      end
    end
  end

  function automatic void engine_request(int t, logic [1:0] chan, logic [4:0] op, logic [15:0] line, logic [63:0] data);
          requests_seen++;
          if (requests_seen == burst_base + 1)
            burst_first_at = cycle;
          if (trace)
            $display("%0d tx chan %0d op %h tag %0d line %h", cycle, chan, op, t, line);
          requests_chan[chan]++;
          if (tag_busy[t])
            fail($sformatf("tag %0d reused while its request (line %h, sent at %0d) is open or lost",
                           t, req_line[t], req_sent[t]));
          if (line_busy[line])
            fail($sformatf("second request on line %h, open since %0d", line, req_sent[line_owner(line)]));
          tag_busy[t] = 1'b1;
          line_busy[line] = 1'b1;
          if (t > top_tag)
            top_tag = t;
          allocated[t] = 1'b1;
          req_chan[t] = chan;
          req_op[t] = op;
          req_line[t] = line;
          req_data[t] = data;
          req_sent[t] = cycle;
          req_lost[t] = 1'b0;
          choose_fate(t);
  endfunction

  function automatic int line_owner(logic [15:0] line);
    for (int t = 0; t < 256; t++)
      if (tag_busy[t] && req_line[t] == line)
        return t;
    return 0;
  endfunction

  // the timeout window as seen from the send cycle; the tag opens at most 4 cycles earlier
  function automatic void choose_fate(int t);
    int f;
    if (fate_mode == 0) begin
      f = FATE_ANSWER;
      answer_at[t] = cycle + $urandom_range(answer_min, answer_max);
    end else begin
      if (fate_mode == 2)
        f = (t % 5 == 0 || t % 16 == 10) ? FATE_NEVER : $urandom_range(FATE_EARLY, FATE_LATE);
      else if (fate_mode == 5)
        f = FATE_NEVER;
      else if (fate_mode == 6)
        f = $urandom_range(0, 3) < 2 ? FATE_NEVER : $urandom_range(FATE_EARLY, FATE_LATE);
      else if (fate_mode == 3)
        f = $urandom_range(0, 4) < 3 ? FATE_NEVER : FATE_LATE;
      else if (fate_mode == 7)
        f = requests_seen > never_first && requests_seen <= never_first + never_count ? FATE_NEVER : FATE_ANSWER;
      else if (fate_mode == 8)
        f = cycle >= watch_from && cycle < watch_to ? FATE_WATCH : FATE_ANSWER;
      else if (fate_mode == 9)
        f = stale_fate(t);
      else
        f = $urandom_range(FATE_EARLY, FATE_LATE);
      case (f)
        FATE_ANSWER: answer_at[t] = cycle + $urandom_range(answer_min, answer_max);
        FATE_EARLY: answer_at[t] = cycle + 3 * tick - early_margin;
        FATE_LATE: answer_at[t] = cycle + 4 * tick + 3 + 120;
        default: answer_at[t] = NEVER;
      endcase
      if (f == FATE_ANSWER || f == FATE_WATCH) begin
        line_free_at[t] = NEVER;
      end else if (f != FATE_EARLY) begin
        expect_violation(VIOL_LOST, req_chan[t], req_op[t], 8'(t), req_line[t], cycle + 3 * tick - 4,
                         cycle + 4 * tick + 3 + 250);
        // the timeout closes the request, and the line may be requested again
        line_free_at[t] = cycle + 3 * tick - 4;
      end else begin
        line_free_at[t] = NEVER;
      end
    end
    fate[t] = f;
    fate_count[f]++;
  endfunction

  always @(posedge core_clk)
    if (core_rst_n)
      for (int t = 0; t < 256; t++)
        if (tag_busy[t] && line_free_at[t] == cycle && fate[t] != FATE_EARLY) begin
          line_busy[req_line[t]] = 1'b0;
          req_lost[t] = 1'b1;
        end

  // Ages rise together, so no request is declared lost after one that opened
  // later. With memory requests alone a tag opens in the cycle in which its
  // request takes slot 0, so send order is open order. Losses of one tick
  // reach the event port one per emu_clk cycle, which order_slack allows for.
  int order_slack = 0;
  bit timeout_seen [256];
  longint timeout_seen_at [256];
  longint timeout_sent [256];

  function automatic void timeout_order(int t);
    for (int u = 0; u < 256; u++)
      if (timeout_seen[u] && timeout_sent[u] > req_sent[t] && cycle - timeout_seen_at[u] > order_slack)
        fail($sformatf("request tag %0d sent at %0d declared lost %0d cycles after tag %0d, sent later at %0d",
                       t, req_sent[t], cycle - timeout_seen_at[u], u, timeout_sent[u]));
    timeout_seen[t] = 1'b1;
    timeout_seen_at[t] = cycle;
    timeout_sent[t] = req_sent[t];
  endfunction

  // event queue test
  bit queue_test = 1'b0;
  message_t script [$];
  longint script_at [$];
  longint queue_flit [256];
  logic [31:0] queue_seen [$];

  // events
  // the emulator takes no event while its own reset is asserted: at the first
  // emu_clk edge that samples a reset the output still shows its power-up
  // value (the interface holds it idle from that edge on, which the reset
  // monitor below checks from the second edge)
  always @(posedge emu_clk)
    if (active && emu_rst_n && emu_evt_valid && emu_evt_ready) begin : event_check
      logic [31:0] word;
      bit found;
      word = emu_evt_data[31:0];
      events_seen++;
      if (emu_evt_data[63:56] == 8'h02)
        disable event_check;
      if (trace)
        $display("%0d event %h after %0d", cycle, word, cycle - req_sent[word[21:14]]);
      found = 1'b0;
      if (emu_evt_data[63:56] != 8'h01 || !word[31])
        fail($sformatf("event %h is not a violation", emu_evt_data));
      if (queue_test) begin
        queue_seen.push_back(word);
        disable event_check;
      end
      if (fate[word[21:14]] == FATE_WATCH) begin
        watch_event(word);
        disable event_check;
      end
      for (int i = 0; i < expected.size(); i++)
        if (expected[i].kind == word[30:29] && expected[i].tag == word[21:14] && expected[i].chan == word[28:27]
            && expected[i].op == word[26:22] && expected[i].line == word[13:0]) begin
          if (cycle < expected[i].earliest)
            fail($sformatf("violation %h %0d cycles early", word, expected[i].earliest - cycle));
          // a timeout carries the request's own channel, a late answer the answer's
          if (order_slack > 0 && word[30:29] == VIOL_LOST && word[28:27] == req_chan[word[21:14]])
            timeout_order(int'(word[21:14]));
          expected.delete(i);
          found = 1'b1;
          break;
        end
      if (!found)
        fail($sformatf("unexpected violation %h, tag last sent at %0d with fate %0d, answered at %0d", word,
                       req_sent[word[21:14]], fate[word[21:14]], answered_at[word[21:14]]));
    end

  always @(posedge core_clk)
    foreach (expected[i])
      if (expected[i].latest == cycle)
        fail($sformatf("violation class %0d tag %0d not seen by cycle %0d", expected[i].kind, expected[i].tag, cycle));

  // bring-up

  // every reset asserted and the model cleared, as at power-on
  task automatic power_on();
    core_rst_n = 1'b0;
    emu_rst_n = 1'b0;
    hrst_n = 1'b0;
    link_up = 1'b0;
    emu_low = 0;
    core_low = 0;
    hrst_low = 0;
    emu_cmd_valid = 1'b0;
    emu_evt_ready = 1'b1;
    device = 1'b0;
    probe_mode = 1'b0;
    one_bank = 1'b0;
    expect_ready = 1'b0;
    pending.delete();
    expected.delete();
    beyond.delete();
    beyond_age.delete();
    tag_busy = '{default: 1'b0};
    line_busy = '{default: 1'b0};
    req_lost = '{default: 1'b0};
    answer_at = '{default: NEVER};
    line_free_at = '{default: NEVER};
    answered_at = '{default: 0};
    allocated = '{default: 1'b0};
    line_signature = '{default: 32'h0};
    peer_open = '{default: 1'b0};
    line_shared = '{default: 1'b0};
    line_pending = '{default: 1'b0};
    for (int c = 0; c < 4; c++) begin
      sent_credited[c] = 0;
      sent_uncredited[c] = 0;
      requests_chan[c] = 0;
      fate_count[c] = 0;
      tx_extra[c] = 0;
      tx_limit[c] = -1;
    end
    requests_seen = 0;
    top_tag = 0;
    peer_answers = 0;
    peer_next = 0;
    events_seen = 0;
    tick = 32;
    early_margin = 14;
    fate_mode = 0;
    answer_min = 20;
    answer_max = 60;
    tx_mode = TX_NONE;
    #20.3;
    hrst_n = 1'b1;
    emu_rst_n = 1'b1;
    #10.2;
    core_rst_n = 1'b1;
    wait (link_up);
    wait_cycles(20);
  endtask

  task automatic wait_quiet(int limit);
    int n;
    n = 0;
    while (n < limit && (expected.size() > 0 || pending.size() > 0 || waiting_answers() > 0)) begin
      wait_cycles(10);
      n += 10;
    end
    if (n >= limit)
      fail($sformatf("not quiet after %0d cycles: %0d violations expected, %0d messages pending, %0d answers due",
                     limit, expected.size(), pending.size(), waiting_answers()));
  endtask

  function automatic int waiting_answers();
    int n;
    n = 0;
    for (int t = 0; t < 256; t++)
      if (tag_busy[t] && answer_at[t] >= 0)
        n++;
    for (int t = 0; t < OPEN_LIMIT; t++)
      if (peer_open[t])
        n++;
    return n;
  endfunction

  function automatic int held_tags();
    int n;
    n = 0;
    for (int t = 0; t < 256; t++)
      if (tag_busy[t])
        n++;
    return n;
  endfunction

  function automatic int held_half(int parity);
    int n;
    n = 0;
    for (int t = parity; t < 256; t += 2)
      if (tag_busy[t])
        n++;
    return n;
  endfunction

  task automatic wait_requests(int count, int limit);
    int n;
    n = 0;
    while (requests_seen < count && n < limit) begin
      wait_cycles(1);
      n++;
    end
    if (requests_seen < count)
      fail($sformatf("%0d requests seen, %0d expected", requests_seen, count));
  endtask

  // tests

  // the generator runs with plenty of credit, in bursts that stop on a register write
  int burst_base = 0;
  longint burst_first_at = 0;

  task automatic burst(int mode, int count);
    int base;
    fate_mode = mode;
    base = requests_seen;
    burst_base = base;
    reg_write(A_CTRL, 32'h5);
    wait_requests(base + count, 2000);
    reg_write(A_CTRL, 32'h4);
  endtask

  function automatic int open_now();
    int n;
    n = 0;
    for (int t = 0; t < 256; t++)
      if (tag_busy[t] && !req_lost[t])
        n++;
    return n;
  endfunction

  task automatic long_tick_pass();
    int answered;
    never_first = requests_seen + 168;
    never_count = 28;
    order_slack = tick / 2;
    timeout_seen = '{default: 1'b0};
    burst(7, 200);
    wait_quiet(4 * tick + 1000);
    order_slack = 0;
    answered = 0;
    for (int t = 0; t < 256; t++)
      if (tag_busy[t] && answer_at[t] < 0) begin
        if (t < 167 || t > 168 + never_count)
          fail($sformatf("long tick: unanswered request on tag %0d, outside the run from tag 168", t));
        answer_at[t] = cycle + 5 + 6 * answered;
        answered++;
      end
    if (answered != never_count)
      fail($sformatf("long tick: %0d requests unanswered, expected %0d", answered, never_count));
    wait_cycles(300 + 6 * answered);
    wait_quiet(2000);
    reg_expect(A_OPEN_TAGS, 32'h0, "open tags after the long tick");
  endtask

  // tick phase across a write of TIMEOUT_TICK
  longint watch_from = 0;
  longint watch_to = 0;
  int watch_lead = 10;
  bit watch_lost [256];
  longint watch_lost_first = 0;
  int watch_late = 0;

  function automatic void watch_event(logic [31:0] word);
    int t;
    if (stale_watching()) begin
      stale_event(word);
      return;
    end
    t = int'(word[21:14]);
    if (word[30:29] == VIOL_LOST && word[28:27] == req_chan[t] && !watch_lost[t]) begin
      if (watch_lost_first == 0)
        watch_lost_first = cycle;
      watch_lost[t] = 1'b1;
    end else if (word[30:29] == VIOL_ILLEGAL && word[28:27] == CH_S2M && watch_lost[t]) begin
      watch_late++;
    end else begin
      fail($sformatf("violation %h for a watched request, tag %0d sent at %0d", word, t, req_sent[t]));
    end
  endfunction

  // A request that opens before a tick has aged one tick more than one that
  // opens in the tick's cycle or later, so the watched requests fall into two
  // groups declared lost one tick apart. They are answered between the two
  // losses. The tick then lies after the send cycle of the last request lost
  // and at or before that of the first request kept, both seen at tx_flit.
  task automatic tick_phase_pass(int offset, output int value, output longint after, output longint by);
    longint written;
    longint spacing;
    int lost;
    int watched;
    int answered;

    // same phase of all three clocks in every pass
    @(posedge core_clk);
    while ($rtoi($realtime) % 20 != 0)
      @(posedge core_clk);
    power_on();
    tx_mode = TX_PLENTY;
    answer_min = 12;
    answer_max = 12;
    fate = '{default: FATE_ANSWER};
    watch_lost = '{default: 1'b0};
    watch_lost_first = 0;
    watch_late = 0;

    // The watched requests go out every second cycle at most, and these seeds
    // put one in the cycle in which the swept value lands. Other seeds can
    // leave that cycle empty, and the tick then never seems to move.
    for (int k = 0; k < 4; k++)
      reg_write(12'h010 + 12'(4 * k), 32'(k + 1));
    reg_write(A_GEN_MIX, 32'h20F);
    reg_write(A_TIMEOUT_TICK, 32'h0);
    fate_mode = 8;
    watch_from = NEVER;
    watch_to = NEVER;
    reg_write(A_CTRL, 32'h5);
    written = cycle;

    // The count runs from this write, and the next write lands one write
    // spacing later, when the count is past the new value for the lower offsets.
    // The watch is placed from the register's write times, which puts that
    // landing near its middle.
    reg_write(A_TIMEOUT_TICK, 32'hFFFF);
    spacing = cycle - written;
    value = int'(spacing) + offset;
    watch_from = cycle + spacing / 2 - watch_lead;
    watch_to = cycle + spacing / 2 + watch_lead;
    reg_write(A_TIMEOUT_TICK, 32'(value));
    tick = 96;
    reg_write(A_TIMEOUT_TICK, 32'(tick));
    reg_write(A_CTRL, 32'h4);

    // Requests still open after the first loss are answered at once, the lost
    // ones 6 cycles apart. The late answers of consecutive cycles would
    // otherwise fill the log's event queue, which drops an event though the
    // event FIFO has room.
    while (watch_lost_first == 0 && cycle < watch_from + 4 * tick + 400)
      wait_cycles(1);
    if (watch_lost_first == 0)
      fail("tick phase: no watched request declared lost");
    wait_cycles(tick / 2);
    answered = 0;
    for (int t = 0; t < 256; t++)
      if (tag_busy[t] && fate[t] == FATE_WATCH && !watch_lost[t]) begin
        answer_at[t] = cycle + 2 + answered / 4;
        answered++;
      end
    answered = 0;
    for (int t = 0; t < 256; t++)
      if (tag_busy[t] && fate[t] == FATE_WATCH && watch_lost[t]) begin
        answer_at[t] = cycle + 20 + 6 * answered;
        answered++;
      end
    wait_cycles(40 + 6 * answered);
    wait_quiet(1000);
    wait_cycles(100);

    after = NEVER;
    by = NEVER;
    lost = 0;
    watched = 0;
    for (int t = 0; t < 256; t++)
      if (fate[t] == FATE_WATCH) begin
        watched++;
        if (watch_lost[t]) begin
          lost++;
          if (req_sent[t] > after)
            after = req_sent[t];
        end else if (by == NEVER || req_sent[t] < by) begin
          by = req_sent[t];
        end
      end
    if (watch_late != lost)
      fail($sformatf("tick phase: %0d late answers for %0d lost requests", watch_late, lost));
    if (lost == 0 || by == NEVER)
      fail($sformatf("tick phase: %0d of %0d watched requests lost, so no tick falls inside the watch", lost, watched));
    else if (after > by)
      fail($sformatf("tick phase: request sent at %0d lost and one sent earlier at %0d kept", after, by));
    fate_mode = 0;
    $display("tick phase: TIMEOUT_TICK %0d written %0d cycles after the last write, tick after %0d and by %0d, %0d of %0d watched requests lost",
             value, spacing, after, by, lost, watched);
  endtask

  // The count since the last tick passes the new value before it lands for the
  // lowest offsets, so those ticks come in the first cycle with the new value.
  // From the first offset at which it does not, the tick moves one cycle later
  // for every step of the value.
  task automatic test_tick_phase();
    int value [5];
    longint after [5];
    longint by [5];
    for (int k = 0; k < 5; k++) begin
      tick_phase_pass(k - 2, value[k], after[k], by[k]);
      if (k == 0)
        continue;
      if (by[k] <= after[k - 1])
        fail($sformatf("tick phase: tick by %0d with TIMEOUT_TICK %0d, after %0d with %0d", by[k], value[k],
                       after[k - 1], value[k - 1]));
      if (after[k] > by[k - 1])
        fail($sformatf("tick phase: tick after %0d with TIMEOUT_TICK %0d, by %0d with %0d", after[k], value[k],
                       by[k - 1], value[k - 1]));
    end
    if (after[4] < by[0])
      fail("tick phase: the tick does not move, so no write landed after the count passed its value");
  endtask

  // event queue

  int queue_banks = 6;
  int queue_tag = 0;

  // a D2H request on a device-attached memory line is an illegal transition that changes no entry and gets no answer
  function automatic logic [31:0] queue_message(int bank, longint at);
    message_t m;
    m.chan = CH_D2H;
    m.op = OP_RD_SHARED;
    m.tag = 8'(queue_tag);
    m.line = 16'({7'($urandom_range(0, 63) * 2 + 1), 4'(bank)});
    m.data = 64'h0;
    m.over = 1'b0;
    script.push_back(m);
    script_at.push_back(at);
    queue_tag = (queue_tag + 1) % 256;
    return {1'b1, VIOL_ILLEGAL, m.chan, m.op, m.tag, m.line[13:0]};
  endfunction

  // Each size is the number of messages, in distinct banks, of one flit, and
  // the flits go in consecutive cycles. The groups are then taken from the
  // cycles in which the messages left, so a flit held back for credit still
  // gives the right groups.
  task automatic queue_burst(string what, int sizes [$], output int dropped);
    logic [31:0] word [256];
    int bank [256];
    int tags [$];
    int total;
    longint start;
    longint first;
    longint last;
    int waiting [$];
    int group [$];
    logic [31:0] order [$];
    logic [31:0] evt_before;
    logic [31:0] illegal_before;
    logic [31:0] value;
    int n;

    reg_read(A_EVT_DROPS, evt_before);
    reg_read(A_VIOL_ILLEGAL, illegal_before);
    queue_seen.delete();
    start = cycle + 2;
    foreach (sizes[k]) begin
      int banks [$];
      for (int b = 0; b < queue_banks; b++)
        banks.push_back(b);
      banks.shuffle();
      for (int s = 0; s < sizes[k]; s++) begin
        int t;
        t = queue_tag;
        tags.push_back(t);
        bank[t] = banks[s];
        word[t] = queue_message(banks[s], start + k);
      end
    end
    total = tags.size();
    while (script.size() > 0 || pending.size() > 0)
      wait_cycles(1);

    // two groups wait, the head gives one event a cycle, and a group that
    // finds both places taken after that cycle's event is dropped whole
    first = queue_flit[tags[0]];
    last = queue_flit[tags[total - 1]];
    dropped = 0;
    for (longint c = first; c <= last; c++) begin
      if (waiting.size() > 0) begin
        waiting[0]--;
        if (waiting[0] == 0)
          void'(waiting.pop_front());
      end
      group.delete();
      foreach (tags[i])
        if (queue_flit[tags[i]] == c)
          group.push_back(tags[i]);
      if (group.size() == 0)
        continue;
      if (waiting.size() == 2) begin
        dropped += group.size();
        continue;
      end
      waiting.push_back(group.size());
      group.sort() with (bank[item]);
      foreach (group[i])
        order.push_back(word[group[i]]);
    end

    n = 0;
    while (queue_seen.size() < order.size() && n < 2000) begin
      wait_cycles(10);
      n += 10;
    end
    wait_cycles(100);
    for (int i = 0; i < order.size() || i < queue_seen.size(); i++) begin
      if (i >= queue_seen.size()) begin
        fail($sformatf("event queue, %s: event %0d of %0d (%h) not seen", what, i, order.size(), order[i]));
        break;
      end
      if (i >= order.size()) begin
        fail($sformatf("event queue, %s: event %h beyond the %0d expected", what, queue_seen[i], order.size()));
        break;
      end
      if (queue_seen[i] != order[i]) begin
        fail($sformatf("event queue, %s: event %0d is %h, expected %h", what, i, queue_seen[i], order[i]));
        break;
      end
    end
    reg_read(A_EVT_DROPS, value);
    if (value - evt_before != 32'(dropped))
      fail($sformatf("event queue, %s: EVT_DROPS rose by %0d, expected %0d", what, value - evt_before, dropped));
    reg_read(A_VIOL_ILLEGAL, value);
    if (value - illegal_before != 32'(total))
      fail($sformatf("event queue, %s: %0d illegal transitions counted for %0d sent", what, value - illegal_before, total));
    $display("event queue, %s: %0d violations in %0d cycles, %0d events, %0d dropped", what, total,
             last - first + 1, queue_seen.size(), dropped);
  endtask

  // At most 60 events are written between bursts, and each burst waits until
  // the event port has taken them, so the 64-entry FIFO never fills.
  task automatic test_event_queue();
    int sizes [$];
    int dropped;
    logic [31:0] status;

    power_on();
    reg_read(12'h008, status);
    queue_banks = int'(status[23:16]);
    reg_write(A_CTRL, 32'h4);
    queue_tag = 0;
    queue_test = 1'b1;

    // one violation a cycle
    sizes.delete();
    repeat (60)
      sizes.push_back(1);
    queue_burst("one a cycle", sizes, dropped);
    if (dropped != 0)
      fail("event queue: the rule drops a violation at one a cycle");

    // four a cycle
    sizes.delete();
    repeat (8)
      sizes.push_back(4);
    queue_burst("four a cycle", sizes, dropped);
    if (dropped == 0)
      fail("event queue: no group dropped at four a cycle");

    // two a cycle, then random flits
    sizes.delete();
    repeat (12)
      sizes.push_back(2);
    queue_burst("two a cycle", sizes, dropped);
    for (int pass = 0; pass < 4; pass++) begin
      sizes.delete();
      repeat (15)
        sizes.push_back($urandom_range(0, 4));
      sizes[0] = 3;
      queue_burst($sformatf("random flits %0d", pass), sizes, dropped);
    end

    queue_test = 1'b0;
    reg_expect(A_LOG_DROPS, 32'h0, "event queue: log drops");
    test_log_groups();
  endtask

  task automatic test_timeout();
    int answered;
    int bursts;
    logic [31:0] value;
    longint first;
    longint lead;
    power_on();
    reg_write(A_TIMEOUT_TICK, 32'(tick));
    tx_mode = TX_PLENTY;
    bursts = 8;

    // answered before, after or never past the window
    for (int b = 0; b < bursts; b++) begin
      burst(b % 2 == 0 ? 3 : 2, 12);
      wait_quiet(2000);
    end
    reg_expect(A_OPEN_TAGS, 32'h0, "open tags after the first timeouts");

    // timeouts with the generator stopped and the link idle
    burst(3, 12);
    value = 32'(open_now());
    reg_expect(A_OPEN_TAGS, value, "open tags after the idle burst");
    wait_quiet(2000);
    reg_expect(A_OPEN_TAGS, 32'h0, "open tags after the idle timeouts");

    // late answers to half of the held tags free them
    answered = 0;
    for (int t = 0; t < 256; t++)
      if (tag_busy[t] && answer_at[t] < 0 && t != 80) begin
        if (answered % 2 == 0)
          answer_at[t] = cycle + 5 + 6 * answered;
        answered++;
      end
    wait_cycles(300);
    wait_quiet(1000);

    // more traffic must pass the tags still held
    for (int b = 0; b < 3; b++) begin
      burst(1, 12);
      wait_quiet(2000);
    end

    // held tags push the allocation through the whole table, then late answers free them all
    for (int pass = 0; pass < 3; pass++) begin
      int rounds;
      rounds = 0;
      while (held_half(0) < 124 && held_half(1) < 124 && rounds < 40) begin
        burst(6, held_half(0) < 116 && held_half(1) < 116 ? 12 : 4);
        wait_quiet(2000);
        rounds++;
      end
      answered = 0;
      for (int t = 0; t < 256; t++)
        if (tag_busy[t] && answer_at[t] < 0) begin
          answer_at[t] = cycle + 5 + 6 * answered;
          answered++;
        end
      wait_cycles(300 + 6 * answered);
      wait_quiet(2000);
      reg_expect(A_OPEN_TAGS, 32'h0, "open tags after a pass over the table");
    end

    // every tag freed by a late answer can be taken again, so the table fills completely
    allocated = '{default: 1'b0};
    for (int rounds = 0; rounds < 30 && held_tags() < 256; rounds++) begin
      burst(5, held_tags() < 232 ? 12 : 1);
      wait_quiet(2000);
    end
    for (int t = 0; t < 256; t++)
      if (!allocated[t])
        fail($sformatf("tag %0d not taken while the table filled", t));
    answered = 0;
    for (int t = 0; t < 256; t++)
      if (tag_busy[t] && answer_at[t] < 0) begin
        answer_at[t] = cycle + 5 + 6 * answered;
        answered++;
      end
    wait_cycles(300 + 6 * answered);
    wait_quiet(2000);

    // a long tick, with a run of memory requests in the upper half of the
    // table left unanswered; the second pass starts half a tick later in the
    // tick's phase, so that a tick falls inside the run in at most one pass
    tick = 512;
    reg_write(A_TIMEOUT_TICK, 32'(tick));
    reg_write(A_GEN_MIX, 32'h20F);
    answer_min = 1000;
    answer_max = 1100;
    first = 0;
    lead = 0;
    for (int pass = 0; pass < 2; pass++) begin
      longint called;
      if (pass == 1)
        while ((cycle + lead - first) % tick != tick / 2)
          wait_cycles(1);
      called = cycle;
      long_tick_pass();
      lead = burst_first_at - called;
      first = burst_first_at;
    end
    reg_write(A_GEN_MIX, 32'h30F);

    // a short tick
    tick = 6;
    reg_write(A_TIMEOUT_TICK, 32'(tick));
    for (int b = 0; b < 3; b++) begin
      burst(4, 12);
      wait_quiet(2000);
    end
    reg_expect(A_OPEN_TAGS, 32'h0, "open tags at the end");
    reg_read(A_VIOL_LOST, value);
    reg_expect(A_EVT_DROPS, 32'h0, "event drops");
    reg_expect(A_VIOL_STALE, 32'h0, "stale data");
    reg_expect(A_VIOL_POOL, 32'h0, "outside the pool");
    $display("requests %0d, early %0d, late %0d, never %0d, events %0d, lost %0d, held %0d, top tag %0d, tag 80 %0d",
             requests_seen, fate_count[FATE_EARLY], fate_count[FATE_LATE], fate_count[FATE_NEVER], events_seen,
             value, held_tags(), top_tag, fate[80]);

    test_tick_phase();
    test_event_queue();
    test_stale_offer();
  endtask

  task automatic check_clean(string what);
    reg_expect(A_OPEN_TAGS, 32'h0, {what, ": open tags"});
    reg_expect(A_VIOL_ILLEGAL, 32'h0, {what, ": illegal transitions"});
    reg_expect(A_VIOL_STALE, 32'h0, {what, ": stale data"});
    reg_expect(A_VIOL_LOST, 32'h0, {what, ": lost snoops"});
    reg_expect(A_VIOL_POOL, 32'h0, {what, ": outside the pool"});
  endtask

  // slow answers and scarce tx credits, then the whole 255-credit count
  task automatic test_traffic();
    int n;
    power_on();
    reg_write(A_TIMEOUT_TICK, 32'h0);
    fate_mode = 0;
    answer_min = 30;
    answer_max = 400;
    tx_mode = TX_SCARCE;
    reg_write(A_CTRL, 32'h1);
    wait_cycles(7000);
    reg_write(A_CTRL, 32'h0);
    tx_mode = TX_NONE;
    wait_quiet(3000);
    check_clean("after scarce credits");
    $display("scarce credits: requests %0d, top tag %0d, H2D %0d of %0d, M2S %0d of %0d", requests_seen, top_tag,
             tx_used[1], tx_granted[1], tx_used[2], tx_granted[2]);

    answer_min = 4;
    answer_max = 40;
    for (int c = 1; c <= 2; c++)
      tx_extra[c] = 255 - (tx_granted[c] - tx_used[c]);
    wait_cycles(40);
    reg_write(A_CTRL, 32'h1);
    n = 0;
    while (n < 8000 && (tx_used[1] < tx_granted[1] || tx_used[2] < tx_granted[2])) begin
      wait_cycles(10);
      n += 10;
    end
    wait_cycles(200);
    reg_write(A_CTRL, 32'h0);
    for (int c = 1; c <= 2; c++)
      if (tx_used[c] != tx_granted[c])
        fail($sformatf("channel %0d: %0d messages for %0d credits", c, tx_used[c], tx_granted[c]));

    // a request may hold its tag while it waits for credit
    tx_extra[1] = 2;
    tx_extra[2] = 2;
    wait_cycles(100);
    wait_quiet(2000);
    check_clean("after 255 credits");
    $display("requests %0d, H2D %0d, M2S %0d, top tag %0d", requests_seen, tx_used[1], tx_used[2], top_tag);
  endtask

  // the device role with slow answers and scarce credits on its request channel
  task automatic test_device_traffic();
    int n;
    power_on();
    reg_write(A_TIMEOUT_TICK, 32'h0);
    link_up = 1'b0;
    device = 1'b1;
    reg_write(A_CTRL, 32'h2);
    wait (link_up);
    wait_cycles(20);
    fate_mode = 0;
    answer_min = 30;
    answer_max = 300;
    tx_mode = TX_SCARCE;
    reg_write(A_CTRL, 32'h3);
    wait_cycles(5000);
    reg_write(A_CTRL, 32'h2);
    tx_mode = TX_NONE;
    tx_extra[0] = 2;
    wait_quiet(3000);
    check_clean("device role, scarce credits");

    answer_min = 4;
    answer_max = 40;
    tx_extra[0] = 255 - (tx_granted[0] - tx_used[0]);
    wait_cycles(40);
    reg_write(A_CTRL, 32'h3);
    n = 0;
    while (n < 6000 && tx_used[0] < tx_granted[0]) begin
      wait_cycles(10);
      n += 10;
    end
    wait_cycles(200);
    reg_write(A_CTRL, 32'h2);
    if (tx_used[0] != tx_granted[0])
      fail($sformatf("D2H: %0d messages for %0d credits", tx_used[0], tx_granted[0]));
    tx_extra[0] = 2;
    wait_cycles(100);
    wait_quiet(2000);
    check_clean("device role, 255 credits");

    // peer memory requests answered under scarce S2M credit
    tx_mode = TX_SCARCE;
    stream(3000, 1'b1, 1'b0, 0);
    if (peer_answers != sent_credited[CH_M2S])
      fail($sformatf("%0d answers for %0d memory requests", peer_answers, sent_credited[CH_M2S]));
    tx_mode = TX_NONE;
    check_clean("device role, memory requests");
    $display("memory requests %0d, S2M %0d of %0d", sent_credited[CH_M2S], tx_used[3], tx_granted[3]);
    $display("device requests %0d, D2H %0d of %0d, top tag %0d", requests_seen, tx_used[0], tx_granted[0], top_tag);
  endtask

  // peer requests and stray completions at zero credit margin
  bit probe_mode = 1'b0;
  bit one_bank = 1'b0;
  int one_bank_number = 0;
  int peer_next = 0;

  function automatic bit add_peer_request(bit over);
    message_t m;
    int t;
    int tries;
    t = -1;
    for (int i = 0; i < OPEN_LIMIT; i++)
      if (!peer_open[(peer_next + i) % OPEN_LIMIT]) begin
        t = (peer_next + i) % OPEN_LIMIT;
        break;
      end
    if (t < 0)
      return 1'b0;
    peer_next = t + 1;
    tries = 0;
    do begin
      m.line = 16'({7'($urandom_range(0, 63) * 2 + (device ? 1 : 0)), 4'(one_bank ? one_bank_number : $urandom_range(0, 5))});
      tries++;
    end while (line_pending[m.line] && tries < 50);
    if (line_pending[m.line])
      return 1'b0;
    m.chan = peer_chan();
    if (device)
      m.op = line_shared[m.line] ? OP_MEM_INV : OP_MEM_RD_S;
    else
      m.op = line_shared[m.line] ? OP_CLEAN_EVICT : OP_RD_SHARED;
    m.tag = 8'(t);
    m.data = 64'h0;
    m.over = over;
    peer_open[t] = 1'b1;
    peer_op[t] = m.op;
    peer_line[t] = m.line;
    line_pending[m.line] = 1'b1;
    pending.push_back(m);
    return 1'b1;
  endfunction

  function automatic void add_probe(bit over);
    message_t m;
    m.chan = CH_S2M;
    m.op = OP_CMP;
    m.tag = 8'($urandom_range(128, 255));
    m.line = 16'h0;
    m.data = 64'h0;
    m.over = over;
    pending.push_back(m);
  endfunction

  function automatic int queued(logic [1:0] chan);
    int n;
    n = 0;
    foreach (pending[i])
      if (pending[i].chan == chan)
        n++;
    return n;
  endfunction

  function automatic int open_requests();
    int n;
    n = 0;
    for (int t = 0; t < OPEN_LIMIT; t++)
      n += int'(peer_open[t]);
    return n;
  endfunction

  task automatic stream(int cycles, bit requests, bit probes, int over_rate);
    repeat (cycles) begin
      @(posedge core_clk);
      if (requests)
        while (queued(peer_chan()) < 6)
          if (!add_peer_request(over_rate > 0 && $urandom_range(1, over_rate) == 1))
            break;
      if (probes)
        while (queued(CH_S2M) < 6)
          add_probe(over_rate > 0 && $urandom_range(1, over_rate) == 1);
    end
    wait (pending.size() == 0);
    // every open request answered, however scarce the TX credit
    for (int n = 0; n < 3000 && open_requests() > 0; n++)
      wait_cycles(1);
    wait_cycles(150);
    $display("%0d quiet: credits held D2H %0d S2M %0d, answers %0d, D2H %0d/%0d S2M %0d/%0d", cycle, rx_count[0], rx_count[3],
             peer_answers, sent_credited[0], sent_uncredited[0], sent_credited[3], sent_uncredited[3]);
  endtask

  task automatic test_rx_credit();
    logic [31:0] illegal;
    power_on();
    probe_mode = 1'b1;
    tx_mode = TX_PLENTY;
    reg_write(A_CTRL, 32'h0);

    // one channel, then the other, then both
    stream(800, 1'b1, 1'b0, 0);
    if (peer_answers != sent_credited[CH_D2H])
      fail($sformatf("%0d answers for %0d requests", peer_answers, sent_credited[CH_D2H]));
    stream(600, 1'b0, 1'b1, 0);
    reg_expect(A_VIOL_ILLEGAL, 32'(sent_credited[CH_S2M]), "stray completions");
    stream(1500, 1'b1, 1'b1, 0);

    // messages beyond the credits are ignored; the 32 cache credits run out
    // only while one bank takes every request
    stream(1500, 1'b1, 1'b1, 5);
    one_bank = 1'b1;
    stream(600, 1'b1, 1'b0, 3);
    // stray completions name tags whose recorded line is 0, so they go to the
    // same bank as the requests, which then holds the D2H credits at zero
    // whatever the seed (requests alone keep the count near one)
    stream(600, 1'b1, 1'b1, 3);
    one_bank = 1'b0;
    if (peer_answers != sent_credited[CH_D2H])
      fail($sformatf("%0d answers for %0d requests", peer_answers, sent_credited[CH_D2H]));
    reg_expect(A_VIOL_ILLEGAL, 32'(sent_credited[CH_S2M]), "stray completions");
    reg_expect(A_VIOL_STALE, 32'h0, "stale data");
    reg_expect(A_VIOL_LOST, 32'h0, "lost snoops");
    reg_expect(A_VIOL_POOL, 32'h0, "outside the pool");
    for (int c = 0; c < 4; c += 3)
      if (sent_uncredited[c] == 0)
        fail($sformatf("no message beyond the credits on channel %0d", c));
    $display("D2H %0d with credit, %0d without; S2M %0d with credit, %0d without", sent_credited[0],
             sent_uncredited[0], sent_credited[3], sent_uncredited[3]);
  endtask

  // resets of each domain, alone and overlapping
  int emu_low = 0;
  int core_low = 0;
  int emu_high = 0;
  bit ready_seen = 1'b0;
  bit expect_ready = 1'b0;

  always @(posedge emu_clk) begin
    emu_low = emu_rst_n ? 0 : emu_low + 1;
    core_low = core_rst_n ? 0 : core_low + 1;
    if (active && (emu_low >= 2 || core_low >= 2) && (emu_cmd_ready || emu_evt_valid))
      fail($sformatf("emu_cmd_ready %0d, emu_evt_valid %0d with a reset asserted", emu_cmd_ready, emu_evt_valid));
    if (emu_low > 0 || core_low > 0) begin
      emu_high = 0;
      ready_seen = 1'b0;
    end else begin
      emu_high++;
      ready_seen |= emu_cmd_ready;
      if (emu_high == 9 && !ready_seen && expect_ready)
        fail("emu_cmd_ready not up within 8 emu_clk edges of the reset release");
    end
  end

  int hrst_low = 0;

  always @(posedge hclk) begin
    hrst_low = hrst_n ? 0 : hrst_low + 1;
    if (active && hrst_low >= 2 && !ahb_hreadyout)
      fail("ahb_hreadyout low during hrst_n");
  end

  task automatic marker(logic [55:0] value);
    longint start;
    @(posedge emu_clk);
    #1.0;
    emu_cmd_data = {8'h03, value};
    emu_cmd_valid = 1'b1;
    do @(posedge emu_clk); while (!emu_cmd_ready);
    #1.0;
    emu_cmd_valid = 1'b0;
    start = cycle;
    while (!(emu_evt_valid && emu_evt_ready) && cycle < start + 400)
      @(posedge emu_clk);
    if (!(emu_evt_valid && emu_evt_ready) || emu_evt_data != {8'h02, value})
      fail($sformatf("marker %h not returned", value));
    @(posedge emu_clk);
  endtask

  task automatic pulse(ref logic rst, input real period, input int edges);
    #(period * 0.37);
    rst = 1'b0;
    repeat (edges) @(posedge core_clk);
    #(period * 0.41);
    rst = 1'b1;
  endtask

  task automatic expect_core_error(logic [11:0] addr, string what);
    logic [31:0] data;
    bit error;
    ahb_access(1'b0, addr, 32'h0, data, error);
    if (!error)
      fail($sformatf("%s: core-side read of %h not answered ERROR", what, addr));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    power_on();
    probe_mode = 1'b1;
    expect_ready = 1'b1;
    tx_mode = TX_PLENTY;
    reg_write(A_CTRL, 32'h0);
    marker(56'h1);

    // emulator reset alone keeps the core state
    stream(200, 1'b1, 1'b0, 0);
    reg_read(12'h044, value);
    if (value == 0)
      fail("no received flits counted");
    reg_write(A_TIMEOUT_TICK, 32'h77);
    @(posedge emu_clk);
    #1.3;
    emu_rst_n = 1'b0;
    repeat (6) @(posedge emu_clk);
    #1.1;
    emu_rst_n = 1'b1;
    reg_expect(12'h044, value, "received flits after emu_rst_n");
    reg_expect(A_TIMEOUT_TICK, 32'h77, "TIMEOUT_TICK after emu_rst_n");
    marker(56'h2);

    // register reset alone keeps the core state
    @(posedge hclk);
    #1.3;
    hrst_n = 1'b0;
    repeat (6) @(posedge hclk);
    #1.1;
    hrst_n = 1'b1;
    repeat (6) @(posedge hclk);
    reg_expect(A_TIMEOUT_TICK, 32'h77, "TIMEOUT_TICK after hrst_n");
    reg_expect(12'h044, value, "received flits after hrst_n");
    marker(56'h3);

    // core reset clears the counters and registers, and the emulator side waits for it
    #0.37;
    core_rst_n = 1'b0;
    link_up = 1'b0;
    repeat (20) @(posedge core_clk);
    expect_core_error(A_TIMEOUT_TICK, "core in reset");
    reg_expect(12'h000, 32'h57C0_0100, "ID during core reset");
    #0.41;
    core_rst_n = 1'b1;
    wait (link_up);
    wait_cycles(20);
    line_shared = '{default: 1'b0};
    reg_expect(12'h044, 32'h0, "received flits after core_rst_n");
    reg_expect(A_TIMEOUT_TICK, 32'd256, "TIMEOUT_TICK after core_rst_n");
    marker(56'h4);

    // overlapping resets released in either order
    for (int order = 0; order < 2; order++) begin
      #0.37;
      core_rst_n = 1'b0;
      emu_rst_n = 1'b0;
      link_up = 1'b0;
      repeat (30) @(posedge core_clk);
      if (order == 0) begin
        #0.41;
        core_rst_n = 1'b1;
        repeat (20) @(posedge emu_clk);
        #1.1;
        emu_rst_n = 1'b1;
      end else begin
        #1.1;
        emu_rst_n = 1'b1;
        repeat (20) @(posedge emu_clk);
        #0.41;
        core_rst_n = 1'b1;
      end
      wait (link_up);
      wait_cycles(20);
      line_shared = '{default: 1'b0};
      marker(56'h10 + 56'(order));
    end

    // the link still works
    stream(300, 1'b1, 1'b1, 0);
    if (peer_answers != sent_credited[CH_D2H])
      fail($sformatf("%0d answers for %0d requests", peer_answers, sent_credited[CH_D2H]));
  endtask


  task automatic run(string test);
    active = 1'b1;
    trace = $test$plusargs("edge_trace");
    case (test)
      "timeout": test_timeout();
      "traffic": test_traffic();
      "device_traffic": test_device_traffic();
      "rx_credit": test_rx_credit();
      "resets": test_resets();
      default: fail($sformatf("unknown edge test %s", test));
    endcase
  endtask

  `include "cce_tb_stale.sv"
  `include "cce_tb_log_groups.sv"

endmodule
