  // Stale timeout offer. A request left unanswered is declared lost while a
  // flood of peer requests on one bank holds each group a few cycles in E2,
  // so a tick can fall between the timeout's take and its table lookup. The
  // late answer then frees the tag, and the generator opens the same tag
  // again for a new request, which must keep its own timeout. Every even tag
  // but the watched one is retired first, so the new request takes that tag
  // as soon as it is free.
  localparam int STALE_TAG = 78;
  localparam int STALE_SETUP = 0;
  localparam int STALE_WAIT = 1;
  localparam int STALE_FIRST = 2;
  localparam int STALE_AGAIN = 3;

  bit stale_active = 1'b0;
  int stale_stage = STALE_SETUP;
  int stale_lead = 0;
  int stale_answer_delay = 3;
  bit flood = 1'b0;
  longint stale_seen_sent = -1;
  longint stale_first_sent = 0;
  logic [15:0] stale_first_line = '0;
  longint stale_line_free = -1;
  int stale_skipped = 0;
  longint stale_again_sent [$];
  int stale_lost_seen = 0;
  int stale_late_seen = 0;
  int stale_wrong = 0;

  function automatic bit stale_watching();
    return stale_active;
  endfunction

  function automatic int stale_fate(int t);
    if (stale_stage == STALE_SETUP)
      return t % 2 == 0 ? FATE_NEVER : FATE_ANSWER;
    return t == STALE_TAG ? FATE_WATCH : FATE_ANSWER;
  endfunction

  // The watched tag gets two events: the loss of the unanswered request and
  // its late answer, and nothing for the requests after it. They can come in
  // either order, because the late answer is checked by the bank of its place
  // and the timeout by its line's bank, which the flood can hold longer.
  // Both name the first request's line, which tells them from a stale
  // timeout of a later request.
  function automatic void stale_event(logic [31:0] word);
    int t;
    string what;
    t = int'(word[21:14]);
    if (t != STALE_TAG) begin
      fail($sformatf("stale offer: violation %h for tag %0d", word, t));
    end else if (word[30:29] == VIOL_LOST && word[28:27] == CH_M2S && word[13:0] == stale_first_line[13:0] &&
                 stale_lost_seen == 0) begin
      stale_lost_seen++;
    end else if (word[30:29] == VIOL_ILLEGAL && word[28:27] == CH_S2M && word[13:0] == stale_first_line[13:0] &&
                 stale_late_seen == 0) begin
      stale_late_seen++;
    end else begin
      stale_wrong++;
      if (word[30:29] == VIOL_LOST)
        what = "request declared lost before its own timeout";
      else if (word[30:29] == VIOL_ILLEGAL)
        what = "answer taken as a late answer";
      else
        what = "violation";
      fail($sformatf("stale offer: %s, tag %0d (violation %h) seen %0d cycles after the tag was reused by the request sent at %0d, %0d cycles after the first request, lost, was sent",
                     what, t, word, stale_again_sent.size() > 0 ? cycle - stale_again_sent[0] : 0,
                     stale_again_sent.size() > 0 ? stale_again_sent[0] : 0,
                     stale_again_sent.size() > 0 ? stale_again_sent[0] - stale_first_sent : 0));
    end
  endfunction

  // Flood and answers of the watched tag. Four requests every fourth cycle
  // keep the bank queue full at its rate of one a cycle, so that every group
  // waits in E2 and the receive buffer stays short.
  always @(posedge core_clk) begin
    if (core_rst_n && flood && cycle % 4 == 0 && queued(peer_chan()) == 0)
      repeat (4)
        void'(add_peer_request(1'b0));
    if (core_rst_n && stale_active && tag_busy[STALE_TAG] && req_sent[STALE_TAG] != stale_seen_sent) begin
      stale_seen_sent = req_sent[STALE_TAG];
      if (stale_stage == STALE_WAIT) begin
        stale_stage = STALE_FIRST;
        stale_first_sent = stale_seen_sent;
        stale_first_line = req_line[STALE_TAG];
        stale_line_free = -1;
        // The peer cannot tell whether a MemWr's completion lands before or
        // after the timeout, and only then does the line take its data, so a
        // MemWr is answered at once and the pass gives no loss.
        if (req_op[STALE_TAG] == OP_MEM_WR) begin
          answer_at[STALE_TAG] = stale_seen_sent + stale_answer_delay;
          stale_skipped++;
        end else begin
          answer_at[STALE_TAG] = stale_seen_sent + stale_lead;
          stale_line_free = stale_seen_sent + 3 * tick - 4;
        end
      end else begin
        stale_stage = STALE_AGAIN;
        stale_again_sent.push_back(stale_seen_sent);
        answer_at[STALE_TAG] = stale_seen_sent + stale_answer_delay;
      end
    end
  end

  // the timeout closes the line, which the engine may then request again
  always @(posedge core_clk)
    if (core_rst_n && stale_active && stale_stage == STALE_FIRST && cycle == stale_line_free && tag_busy[STALE_TAG])
      line_busy[req_line[STALE_TAG]] = 1'b0;

  // One pass: the watched tag opens, its answer comes stale_lead cycles after
  // it was sent, and every later request on it is answered at once.
  task automatic stale_pass(int value, int lead, int offset, int number, output bit lost, output int again);
    int n;
    reg_write(A_TIMEOUT_TICK, 32'(value));

    // the sources load their seeds at every start, so each pass takes its own
    for (int k = 0; k < 4; k++)
      reg_write(12'h010 + 12'(4 * k), 32'h5EED_0000 + 32'(16 * number + k));
    tick = value;
    stale_lead = lead;
    stale_lost_seen = 0;
    stale_late_seen = 0;
    stale_again_sent.delete();
    stale_stage = STALE_WAIT;
    flood = 1'b1;
    wait_cycles(40 + offset);
    reg_write(A_CTRL, 32'h5);
    n = 0;
    while (stale_stage != STALE_AGAIN && n < 8 * value + 400) begin
      wait_cycles(1);
      n++;
    end
    reg_write(A_CTRL, 32'h4);
    if (stale_stage != STALE_AGAIN)
      fail($sformatf("stale offer: tag %0d not opened again with TIMEOUT_TICK %0d, answer lead %0d", STALE_TAG, value, lead));
    n = 0;
    while (tag_busy[STALE_TAG] && n < 1000) begin
      wait_cycles(1);
      n++;
    end
    flood = 1'b0;
    wait_quiet(2000);
    wait_cycles(300);
    lost = stale_lost_seen == 1 && stale_late_seen == 1;
    again = stale_again_sent.size();
    if (stale_lost_seen != stale_late_seen)
      fail($sformatf("stale offer: %0d losses and %0d late answers of the first request with TIMEOUT_TICK %0d, answer lead %0d",
                     stale_lost_seen, stale_late_seen, value, lead));
  endtask

  task automatic test_stale_offer();
    int values [3] = '{5, 6, 7};
    int passes;
    int first_lost;
    int reused;
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    bit lost;
    int again;

    // retire every even tag but the watched one, from fixed seeds like the passes
    power_on();
    for (int k = 0; k < 4; k++)
      reg_write(12'h010 + 12'(4 * k), 32'(k + 1));
    reg_write(A_GEN_MIX, 32'h20F);
    tick = 16;
    reg_write(A_TIMEOUT_TICK, 32'(tick));
    answer_min = 6;
    answer_max = 6;
    fate_mode = 9;
    stale_stage = STALE_SETUP;
    reg_write(A_CTRL, 32'h5);
    for (int n = 0; n < 6000 && held_half(0) < 128; n += 8) begin
      tx_extra[CH_M2S] = 1;
      wait_cycles(8);
    end
    reg_write(A_CTRL, 32'h4);
    if (held_half(0) < 128)
      fail($sformatf("stale offer: %0d even tags held after the setup", held_half(0)));
    wait_quiet(3000);
    answer_at[STALE_TAG] = cycle + 5;
    wait_cycles(100);
    wait_quiet(2000);

    // passes over the tick and the answer's lead
    answer_min = 3;
    answer_max = 3;
    tx_mode = TX_PLENTY;
    one_bank = 1'b1;
    one_bank_number = 5;
    stale_active = 1'b1;
    stale_skipped = 0;
    stale_wrong = 0;
    reg_read(A_VIOL_LOST, lost_before);
    passes = 0;
    first_lost = 0;
    reused = 0;
    foreach (values[i])
      for (int offset = 0; offset < 2; offset++)
        for (int lead = 4 * values[i] - 3; lead <= 4 * values[i] + 10; lead++) begin
          stale_pass(values[i], lead, offset, passes, lost, again);
          passes++;
          first_lost += int'(lost);
          reused += int'(lost && again > 0);
        end
    stale_active = 1'b0;
    one_bank = 1'b0;
    reg_read(A_VIOL_LOST, lost_after);
    if (lost_after - lost_before != 32'(first_lost))
      fail($sformatf("stale offer: VIOL_LOST rose by %0d in %0d passes with %0d first requests lost", lost_after - lost_before,
                     passes, first_lost));
    reg_expect(A_OPEN_TAGS, 32'h0, "stale offer: open tags");
    reg_expect(A_EVT_DROPS, 32'h0, "stale offer: event drops");
    if (reused < (passes - stale_skipped) / 2)
      fail($sformatf("stale offer: the first request lost and its tag opened again in only %0d of %0d passes", reused,
                     passes - stale_skipped));
    $display("stale offer: %0d passes, %0d with a MemWr answered at once, first request lost and late answer seen in %0d, tag %0d opened again after it in %0d, %0d wrong violations",
             passes, stale_skipped, first_lost, STALE_TAG, reused, stale_wrong);
  endtask
