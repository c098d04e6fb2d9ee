  // device requests against unanswered snoops

  int snoop_meets = 0;

  // A device request that leaves while the host still waits for the answer to
  // a snoop on its line was built before that snoop was checked, so it must
  // be legal for the line's state before the snoop. The flit is read at the
  // falling edge, after the peer has taken the answers that it carries.
  always @(negedge core_clk) if (!edge_link && core_rst_n && peer.role && tx_valid) begin
    logic [127:0] s;
    int l;
    s = tx_flit[127:0];
    if (s[127] && s[126:125] == CH_D2H && s[124:120] >= OP_RD_SHARED && s[124:120] <= OP_DIRTY_EVICT
        && peer.in_pool(s[111:96])) begin
      l = int'(s[106:96]);
      for (int p = 0; p < 256; p++)
        if (peer.peer_open[p] && peer.peer_line[p] == l && peer.peer_sent[p] < peer.cycle
            && (peer.peer_op[p] == OP_SNP_INV || peer.peer_op[p] == OP_SNP_DATA)) begin
          snoop_meets++;
          if (!peer.engine_request_legal_for(CH_D2H, s[124:120], peer.peer_prev_dev[p], HOST_I))
            peer.fail($sformatf("device request op %h line %h sent ahead of the answer to snoop tag %0d, illegal for the state %0d before the snoop",
                                s[124:120], s[111:96], p, peer.peer_prev_dev[p]));
        end
    end
  end

  // The host snoops every line as soon as it has granted it, so a grant and
  // its snoop reach the bank a cycle or two apart. A request that the
  // generator draws for the line in that cycle and builds from the state
  // after the snoop must wait for the snoop's answer.
  task automatic snoop_after_grant(int cycles);
    logic [1:0] seen [cce_tb_peer::LINES];
    int meets;
    int snoops;
    int l;
    int saved [8];
    bit traffic;
    saved = '{peer.viol_rate, peer.pool_rate, peer.stale_rate, peer.lost_rate, peer.wrong_answer_rate,
              peer.duplicate_rate, peer.uncredited_rate, peer.answer_delay_max};
    traffic = peer.traffic_on;
    meets = snoop_meets;
    snoops = 0;
    peer.viol_rate = 0;
    peer.pool_rate = 0;
    peer.stale_rate = 0;
    peer.lost_rate = 0;
    peer.wrong_answer_rate = 0;
    peer.duplicate_rate = 0;
    peer.uncredited_rate = 0;
    peer.answer_delay_max = 0;
    peer.traffic_on = 1'b0;
    for (int k = 0; k < cce_tb_peer::LINES; k++)
      seen[k] = peer.view_dev[k];
    repeat (cycles) begin
      @(negedge core_clk);
      for (int bank = 0; bank < peer.num_banks; bank++)
        for (int row = 0; row < 128; row += 2) begin
          l = int'(peer.pool_line(bank, row));
          if (peer.view_dev[l] != seen[l] && peer.view_dev[l] != DEV_I && peer.peer_open_line[l] == 0
              && peer.peer_total < cce_tb_peer::OPEN_LIMIT) begin
            void'(peer.peer_request(16'(l), 1'b1, CH_H2D, OP_SNP_INV));
            snoops++;
          end
          seen[l] = peer.view_dev[l];
        end
    end
    meets = snoop_meets - meets;
    peer.note($sformatf("%0d snoops after a grant, %0d device requests sent ahead of a snoop answer on their line",
                        snoops, meets));
    {peer.viol_rate, peer.pool_rate, peer.stale_rate, peer.lost_rate} = {saved[0], saved[1], saved[2], saved[3]};
    {peer.wrong_answer_rate, peer.duplicate_rate, peer.uncredited_rate, peer.answer_delay_max} = {saved[4], saved[5], saved[6], saved[7]};
    peer.traffic_on = traffic;
  endtask

  // Directory updates at the reset seeds, with the peer of the sustained
  // rate: 48 requests open, answers at once, TX credit plentiful.
  task automatic reset_seed_rate(int warm, int window);
    logic [31:0] updates_start;
    logic [31:0] updates_end;
    longint read_start;
    longint start_cycle;
    longint end_cycle;
    longint rate;
    core_reset(16);
    wait_link_up();
    wait_core_side();
    peer.timeout_tick = 256;
    peer.gen_mix = 32'h30F;
    reg_expect(A_GEN_MIX, 32'h30F, "GEN_MIX after reset");
    reg_expect(A_TIMEOUT_TICK, 32'd256, "TIMEOUT_TICK after reset");
    for (int n = 0; n < 4; n++)
      reg_expect(A_SEED0 + 12'(4 * n), SEED_RESET[n], "SEED after reset");
    random_traffic_settings();
    peer.peer_max = cce_tb_peer::OPEN_LIMIT;
    peer.request_attempts = 8;
    peer.answer_delay_max = 0;
    peer.credit_reserve = 2;
    peer.uncredited_rate = 0;
    peer.viol_rate = 0;
    peer.pool_rate = 0;
    peer.stale_rate = 0;
    peer.crossing_rate = 0;
    peer.traffic_on = 1'b1;
    write_ctrl(1'b1);
    wait_cycles(warm);

    read_start = peer.cycle;
    reg_read(A_DIR_UPDATES, updates_start);
    start_cycle = (read_start + peer.cycle) / 2;
    wait_cycles(window);
    read_start = peer.cycle;
    reg_read(A_DIR_UPDATES, updates_end);
    end_cycle = (read_start + peer.cycle) / 2;
    rate = longint'(updates_end - updates_start) * 1000 / (end_cycle - start_cycle);
    peer.note($sformatf("reset seeds: %0d directory updates per 1000 cycles over %0d cycles", rate,
                        end_cycle - start_cycle));
    if (rate < 4000)
      peer.fail($sformatf("%0d directory updates per 1000 cycles at the reset seeds, below 4000", rate));
    final_checks();
  endtask
