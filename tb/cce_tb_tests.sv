  // run control

  real watchdog_ns = 100000.0;
  logic [31:0] ctrl_value = 32'h0;
  bit holds_trace = 1'b0;
  bit event_enable = 1'b1;

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic end_run();
    $display("FIGURE cycles %0d", peer.cycle);
    if (peer.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", peer.errors, peer.first_error);
    $finish(0);
  endtask

  initial begin
    while ($realtime < watchdog_ns)
      #1000.0;
    peer.fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    end_run();
  end

  // resets

  function automatic void new_epoch();
    peer.epoch++;
    peer.old_epoch_until = peer.cycle + 80;
    peer.markers_may_be_lost();
    peer.events_from_index = peer.expected.size();
    peer.evt_drops_base = 0;
    peer.log_from_index = peer.expected.size();
    peer.log_drops_base = 0;
    peer.log_records_read = 0;
  endfunction

  // reset edges stay 14 ps off every clock edge, so that no edge races a reset that moves with it
  task automatic core_reset(int length);
    #(core_period * real'(peer.random_range(5, 95)) / 100.0 + 0.014);
    core_rst_n = 1'b0;
    new_epoch();
    repeat (length) @(posedge core_clk);
    #(core_period * real'(peer.random_range(5, 95)) / 100.0 + 0.014);
    core_rst_n = 1'b1;
  endtask

  task automatic emu_reset(int length);
    #(emu_period * real'(peer.random_range(5, 95)) / 100.0 + 0.014);
    emu_rst_n = 1'b0;
    peer.markers_may_be_lost();
    repeat (length) @(posedge emu_clk);
    #(emu_period * real'(peer.random_range(5, 95)) / 100.0 + 0.014);
    emu_rst_n = 1'b1;
  endtask

  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (!peer.link_up) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400) begin
        peer.fail("no initial rx_credit grant after core reset");
        return;
      end
    end
  endtask

  // core-side registers answer ERROR until the sweep has ended, and OKAY from shortly after
  task automatic wait_core_side();
    logic [31:0] data;
    bit error;
    bit aborted;
    for (int i = 0; i < 200; i++) begin
      ahb_access(A_STATUS, 1'b0, 32'h0, 3'd2, data, error, aborted);
      if (aborted)
        continue;
      if (!error) begin
        if (ahb_address_edge < peer.grant_edge - 3 && core_rst_n)
          peer.fail($sformatf("core-side access accepted at edge %0d, inside the sweep", ahb_address_edge));
        return;
      end
      if (ahb_address_edge > peer.grant_edge - 2 + 24)
        peer.fail($sformatf("core-side access refused at edge %0d after the core reset", ahb_address_edge));
    end
    peer.fail("core side never answered");
  endtask

  // the engine may start before the write's response, so the bench knows first
  task automatic write_ctrl(bit gen);
    ctrl_value = {29'h0, event_enable, peer.role, gen};
    if (gen)
      peer.gen_on = 1'b1;
    reg_write(A_CTRL, ctrl_value);
    if (event_enable && !peer.events_on) begin
      peer.events_on = 1'b1;
      peer.events_on_since = peer.cycle;
    end
    if (!gen && peer.gen_on) begin
      peer.gen_on = 1'b0;
      peer.gen_off_at = peer.cycle;
    end
  endtask

  task automatic configure(bit new_role, int tick, logic [31:0] mix, bit after_reset = 1'b1);
    logic [31:0] status;
    if (after_reset) begin
      wait_core_side();
      reg_read(A_STATUS, status);
      peer.num_banks = int'(status[23:16]);
      if (peer.num_banks < 6 || peer.num_banks > 9)
        peer.fail($sformatf("STATUS gives NUM_BANKS %0d", peer.num_banks));
      reg_expect(A_CTRL, 32'h0, "CTRL after reset");
      reg_expect(A_GATE_CTRL, 32'h0, "GATE_CTRL after reset");
      reg_expect(A_TIMEOUT_TICK, 32'd256, "TIMEOUT_TICK after reset");
      reg_expect(A_GEN_MIX, 32'h30F, "GEN_MIX after reset");
      for (int n = 0; n < 4; n++)
        reg_expect(A_SEED0 + 12'(4 * n), SEED_RESET[n], "SEED after reset");
    end
    // the new channels' grant may come before the write has finished
    if (new_role != peer.role) begin
      peer.role = new_role;
      peer.role_changed();
    end
    write_ctrl(1'b0);
    peer.timeout_tick = tick;
    reg_write(A_TIMEOUT_TICK, 32'(tick));
    peer.gen_mix = mix;
    reg_write(A_GEN_MIX, mix);
    for (int n = 0; n < 4; n++) begin
      peer.seed_expected[n] = peer.random_word();
      reg_write(A_SEED0 + 12'(4 * n), peer.seed_expected[n]);
    end
    reg_expect(A_CTRL, ctrl_value, "CTRL");
    peer.tx_plenty_since = peer.cycle;
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    emu_rst_n = 1'b0;
    hrst_n = 1'b0;
    #(40.0 + real'(peer.random_range(0, 100)) / 10.0);
    emu_rst_n = 1'b1;
    #(real'(peer.random_range(0, 50)) / 10.0);
    core_rst_n = 1'b1;
    #(real'(peer.random_range(0, 50)) / 10.0);
    hrst_n = 1'b1;
    // the first access right after the register port leaves reset
    reg_expect(A_ID, ID_VALUE, "ID in the first cycle after hrst_n");
    wait_link_up();
  endtask

  function automatic int hold_count();
    int n;
    n = 0;
    for (int t = 0; t < 256; t++)
      if (peer.eng_open[t] && peer.eng_mode[t] == cce_tb_peer::MODE_HOLD)
        n++;
    return n;
  endfunction

  function automatic void release_holds();
    for (int t = 0; t < 256; t++)
      if (peer.eng_open[t] && peer.eng_mode[t] == cce_tb_peer::MODE_HOLD) begin
        peer.eng_mode[t] = cce_tb_peer::MODE_ANSWER;
        peer.eng_due[t] = peer.cycle + peer.random_range(0, 8);
      end
  endfunction

  function automatic bit busy();
    if (peer.send_queue.size() != 0 || peer.peer_total != 0 || peer.script_active)
      return 1'b1;
    for (int t = 0; t < 256; t++)
      if (peer.eng_alloc[t] && (peer.eng_mode[t] == cce_tb_peer::MODE_ANSWER || peer.eng_mode[t] == cce_tb_peer::MODE_LOST || peer.eng_mode[t] == cce_tb_peer::MODE_LATE))
        return 1'b1;
    return peer.cycle - peer.last_tx_cycle < 30 || peer.cycle - peer.last_rx_cycle < 30;
  endfunction

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (busy()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int t = 0; t < 256; t++)
          if (peer.peer_open[t])
            peer.note($sformatf("peer tag %0d op %h line %h open since %0d", t, peer.peer_op[t], peer.peer_line[t], peer.peer_sent[t]));
        peer.fail($sformatf("no quiet after %0d cycles: %0d peer requests open, %0d queued", limit, peer.peer_total,
                       peer.send_queue.size()));
        return;
      end
    end
  endtask

  task automatic drain(int limit);
    peer.traffic_on = 1'b0;
    peer.sweep_stream = 0;
    if (peer.gen_on)
      write_ctrl(1'b0);
    peer.withhold_all = 1'b0;
    release_holds();
    wait_quiet(limit);
  endtask

  // counters, log and events against everything the peer expects since the last core reset
  task automatic final_checks();
    logic [31:0] log_drops;
    logic [31:0] evt_drops;
    drain(20000);
    peer.event_hold = 1'b0;
    peer.event_ready_rate = 1000;
    wait_cycles(800);
    for (int c = 0; c < 4; c++)
      reg_expect(A_VIOL_ILLEGAL + 12'(4 * c), 32'(peer.expected_class[c]), $sformatf("violations of class %0d", c));
    reg_expect(A_RX_FLITS, 32'(peer.rx_flits), "RX_FLITS");
    reg_expect(A_TX_FLITS, 32'(peer.tx_flits), "TX_FLITS");
    reg_expect(A_OPEN_TAGS, 32'h0, "OPEN_TAGS when quiet");
    reg_expect(A_DIR_UPDATES, 32'(peer.expected_updates), "DIR_UPDATES");
    log_read_new();
    if (peer.log_records_read < 256) begin
      logic [127:0] record;
      log_read(peer.log_records_read, record);
      if (record != 128'h0)
        peer.fail($sformatf("log record %0d, at LOG_COUNT, reads %h", peer.log_records_read, record));
    end
    reg_read(A_LOG_DROPS, log_drops);
    reg_read(A_EVT_DROPS, evt_drops);
    peer.final_tally(log_drops, evt_drops, event_enable);
  endtask

  // a test of the edge link, from its own power-on; the peer stays idle from here on
  task automatic edge_test(string name, real budget_ns);
    int errors_before;
    errors_before = edges.errors;
    peer.traffic_on = 1'b0;
    peer.note($sformatf("edge test %s", name));
    watchdog_ns = $realtime + budget_ns;
    edge_link = 1'b1;
    edges.run(name);
    if (edges.errors != errors_before)
      peer.fail($sformatf("edge test %s: %0d errors, the first: %s", name, edges.errors - errors_before, edges.first_error));
  endtask

  // directed cases from tests/cases

  logic [159:0] case_rows [0:4095];

  task automatic run_case(string name, bit read_while_playing, bit index_writes = 1'b0);
    string path;
    logic [31:0] value;
    logic [31:0] count;
    logic [31:0] drops;
    logic [127:0] record;
    logic [127:0] got [$];
    logic [31:0] base [$];
    logic [31:0] moved [$];
    int waited;
    bit all;

    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < 4096; i++)
      case_rows[i] = '0;
    $readmemh(path, case_rows);
    for (int i = 0; i < 4096; i++)
      peer.case_rows[i] = case_rows[i];
    if (!peer.case_parse(path))
      return;
    peer.note($sformatf("case %s", name));

    // a fresh engine for every case
    peer.traffic_on = 1'b0;
    core_reset(16);
    wait_link_up();
    configure(peer.case_role, 256, peer.case_role ? 32'h30F : 32'h20F);

    // bind the engine requests that the case answers
    if (peer.ref_count > 0) begin
      peer.timeout_tick = 0;
      reg_write(A_TIMEOUT_TICK, 32'h0);
      peer.binding = 1'b1;
      write_ctrl(1'b1);
      waited = 0;
      all = 1'b0;
      while (waited < 4000 && !all) begin
        all = 1'b1;
        for (int r = 0; r < peer.ref_count; r++)
          all &= peer.ref_bound[r];
        wait_cycles(10);
        waited += 10;
      end
      write_ctrl(1'b0);
      wait_cycles(150);
      peer.binding = 1'b0;
      if (!all) begin
        peer.fail($sformatf("case %s: not every reference bound to an engine request", name));
        drain(5000);
        return;
      end
    end
    peer.case_resolve();

    log_clear();
    foreach (peer.case_count_address[i]) begin
      reg_read(12'(peer.case_count_address[i]), value);
      base.push_back(value);
    end
    if (peer.case_gated) begin
      wait_cycles(60);
      reg_read(A_STATUS, value);
      if (value[6:4] != 3'b000)
        peer.fail($sformatf("case %s: region clocks %b still running after idle", name, value[7:4]));
    end

    peer.script_index = 0;
    peer.script_late = 1'b0;
    peer.script_last = peer.cycle;
    peer.script_active = 1'b1;
    while (peer.script_active) begin
      if (index_writes)
        reg_write(A_LOG_CTRL, 32'h0);
      else if (read_while_playing)
        log_read_new();
      else if (holds_trace) begin
        int index;
        index = peer.script_index;
        wait (peer.script_index != index || !peer.script_active);
        wait_cycles(25);
        reg_read(A_BANK_HOLDS, value);
        foreach (peer.case_count_address[i])
          if (peer.case_count_address[i] == int'(A_BANK_HOLDS))
            peer.note($sformatf("after flit %0d BANK_HOLDS %0d", peer.script_index - 1, value - base[i]));
      end else
        wait_cycles(20);
    end
    wait_cycles(200);

    // counters and log against the model
    foreach (peer.case_count_address[i]) begin
      reg_read(12'(peer.case_count_address[i]), value);
      moved.push_back(value - base[i]);
    end
    reg_read(A_LOG_COUNT, count);
    for (int i = 0; i < int'(count); i++) begin
      log_read(i, record);
      got.push_back(record);
      if (i >= peer.log_records_read) begin
        peer.log_check_record(i, record);
        peer.log_records_read = i + 1;
      end
    end
    reg_read(A_LOG_DROPS, drops);
    peer.case_compare(name, got, drops - peer.log_drops_base, moved);

    release_holds();
    wait_quiet(5000);
  endtask

  // tests

  // a mixed load: with more of the peer's requests open, answers hold every TX
  // flit and the engine's own requests wait
  task automatic random_traffic_settings();
    peer.peer_max = 8;
    peer.request_attempts = 2;
    peer.uncredited_rate = 20;
    peer.answer_delay_max = 4;
    peer.flit_rate = 1000;
    peer.credit_reserve = 0;
    peer.tx_credit_mode = 0;
    peer.tx_plenty_since = peer.cycle;
  endtask

  task automatic test_workload();
    longint start_cycle;
    longint end_cycle;
    longint tx_start;
    longint rx_start;
    logic [31:0] updates_start;
    logic [31:0] updates_end;
    logic [31:0] holds_start;
    logic [31:0] holds_end;
    longint read_start;
    longint read_end;
    longint flit_start;
    longint flit_end;
    longint tx_end;
    longint rx_end;
    longint msg_tx_start;
    longint msg_rx_start;
    longint requests_start;
    watchdog_ns = 60000.0;
    power_on();
    configure(1'b0, 256, 32'h30F);
    random_traffic_settings();
    // the peer's own limit of open requests sets the peak load, and every cycle carries a flit
    // Eight request attempts a cycle keep the send queue from running dry. With four, the
    // silent writes' traffic left one cycle of the window with nothing queued (999 per kcycle).
    peer.peer_max = cce_tb_peer::OPEN_LIMIT;
    peer.request_attempts = 8;
    peer.answer_delay_max = 0;
    peer.credit_reserve = 2;
    if ($value$plusargs("peer_max=%d", peer.peer_max))
      ;
    if ($value$plusargs("attempts=%d", peer.request_attempts))
      ;
    peer.viol_rate = 2;
    peer.pool_rate = 1;
    peer.stale_rate = 2;
    peer.crossing_rate = 60;
    peer.traffic_on = 1'b1;
    write_ctrl(1'b1);
    wait_cycles(400);

    // steady window; the counter is read over AHB, so its window runs between
    // the middles of the two reads
    read_start = peer.cycle;
    reg_read(A_DIR_UPDATES, updates_start);
    start_cycle = (read_start + peer.cycle) / 2;
    reg_read(A_BANK_HOLDS, holds_start);
    flit_start = peer.cycle;
    tx_start = peer.tx_flits;
    rx_start = peer.rx_flits;
    msg_tx_start = peer.tx_msgs;
    msg_rx_start = peer.rx_msgs;
    requests_start = peer.engine_requests;
    while (peer.cycle < flit_start + 3000) begin
      peer.queue_marker();
      log_read_new();
      wait_cycles(150);
    end
    flit_end = peer.cycle;
    tx_end = peer.tx_flits;
    rx_end = peer.rx_flits;
    read_end = peer.cycle;
    reg_read(A_DIR_UPDATES, updates_end);
    end_cycle = (read_end + peer.cycle) / 2;
    reg_read(A_BANK_HOLDS, holds_end);
    $display("FIGURE tx_flits_per_kcycle %0d", (tx_end - tx_start) * 1000 / (flit_end - flit_start));
    $display("FIGURE rx_flits_per_kcycle %0d", (rx_end - rx_start) * 1000 / (flit_end - flit_start));
    $display("FIGURE dir_updates_per_kcycle %0d", longint'(updates_end - updates_start) * 1000 / (end_cycle - start_cycle));
    $display("FIGURE bank_holds_per_kcycle %0d", longint'(holds_end - holds_start) * 1000 / (peer.cycle - flit_start));
    peer.note($sformatf("window: %0d engine requests", peer.engine_requests - requests_start));
    peer.note($sformatf("window of %0d cycles: %0d messages sent, %0d received", flit_end - flit_start,
                   peer.rx_msgs - msg_rx_start, peer.tx_msgs - msg_tx_start));

    // a mixed load for the rest of the run, with the engine's snoops crossing the peer's requests
    random_traffic_settings();
    peer.crossing_rate = 200;
    wait_cycles(2000);
    peer.note($sformatf("after the mixed load: %0d engine requests, %0d held requests", peer.engine_requests,
                        peer.held_grants));

    // stop and start from the emulator, with the generator's TX going quiet between
    peer.command_queue.push_back({8'h02, 56'h0});
    wait_cycles(300);
    if (peer.cycle - peer.last_tx_cycle < 100 && peer.peer_total == 0)
      peer.note("TX still busy after the stop command");
    peer.command_queue.push_back({8'h01, 56'h0});
    wait_cycles(300);

    // seeds from the emulator
    for (int n = 3; n >= 0; n--)
      peer.command_queue.push_back({8'h04, 6'h0, 2'(n), 16'h0, peer.random_word()});
    wait_cycles(300);
    for (int n = 0; n < 4; n++)
      reg_expect(A_SEED0 + 12'(4 * n), peer.seed_expected[n], "SEED after a seed command");
    final_checks();
  endtask

  task automatic test_device();
    watchdog_ns = 80000.0;
    power_on();
    configure(1'b1, 64, 32'h30F);
    random_traffic_settings();
    // every line after the sweep: snoop data, then read, must give no violation
    peer.sweep_stream = 1;
    peer.sweep_next = 0;
    peer.traffic_on = 1'b1;
    while (peer.sweep_stream != 0)
      wait_cycles(20);
    peer.traffic_on = 1'b0;
    wait_quiet(3000);
    if (peer.expected.size() != 0)
      peer.fail("bench: the sweep stream expects a violation");

    peer.viol_rate = 30;
    peer.pool_rate = 10;
    peer.stale_rate = 20;
    peer.wrong_answer_rate = 20;
    peer.duplicate_rate = 15;
    peer.lost_rate = 20;
    peer.lost_budget = 6;
    peer.answer_delay_max = 20;
    peer.traffic_on = 1'b1;
    write_ctrl(1'b1);
    wait_cycles(2500);

    // the host snoops the lines that the engine holds while the generator
    // builds requests from the state after each snoop, so a request meets the
    // snoop's answer on its line and must not share its flit
    begin
      int meets;
      meets = peer.requests_after_snoop;
      peer.viol_rate = 0;
      peer.pool_rate = 0;
      peer.lost_rate = 0;
      peer.wrong_answer_rate = 0;
      peer.duplicate_rate = 0;
      peer.answer_delay_max = 8;
      peer.snoop_held_lines = 1'b1;
      wait_cycles(1500);
      peer.snoop_held_lines = 1'b0;
      meets = peer.requests_after_snoop - meets;
      peer.note($sformatf("%0d device requests within 8 cycles of a snoop answer on their line", meets));
      if (meets == 0)
        peer.fail("no device request met a snoop answer on its line");
      peer.viol_rate = 30;
      peer.pool_rate = 10;
    end
    snoop_after_grant(8000);

    // generator off with requests open while the host snoops the lines the engine holds
    peer.answer_delay_max = 150;
    wait_cycles(200);
    write_ctrl(1'b0);
    peer.viol_rate = 0;
    peer.pool_rate = 0;
    peer.snoop_held_lines = 1'b1;
    wait_cycles(600);
    peer.snoop_held_lines = 1'b0;
    final_checks();

    // the host role on the directory that the device role left
    configure(1'b0, 64, 32'h30F, 1'b0);
    peer.traffic_on = 1'b1;
    write_ctrl(1'b1);
    wait_cycles(1500);
    final_checks();
    run_case("violations_device", 1'b0);
    final_checks();
    edge_test("device_traffic", 40000.0);
  endtask

  task automatic test_violations();
    watchdog_ns = 80000.0;
    power_on();
    configure(1'b0, 24, 32'h30F);
    random_traffic_settings();
    peer.viol_rate = 20;
    peer.pool_rate = 10;
    peer.stale_rate = 20;
    peer.wrong_answer_rate = 30;
    peer.duplicate_rate = 30;
    peer.lost_rate = 60;
    peer.lost_budget = 10;
    peer.crossing_rate = 150;
    peer.idle_noise = 1'b1;
    peer.traffic_on = 1'b1;
    write_ctrl(1'b1);
    wait_cycles(1500);
    peer.message_without_credit = 1'b1;
    wait_cycles(500);

    write_ctrl(1'b0);
    peer.traffic_on = 1'b0;
    final_checks();

    run_case("six_violations", 1'b0);
    run_case("violations_host", 1'b0);
    // log reads back to back while records arrive in pairs
    run_case("log_buffer", 1'b0, 1'b1);
    final_checks();
    edge_test("timeout", 200000.0);
  endtask

  task automatic test_conflicts();
    watchdog_ns = 60000.0;
    power_on();
    configure(1'b0, 256, 32'h30F);
    run_case("r1_table_conflict", 1'b0);
    run_case("r2_wake", 1'b0);
    force_regions();
    run_case("r6_bank_conflict", 1'b0);
    run_case("r10_forward", 1'b0);
    run_case("r10_forward_device", 1'b0);
    final_checks();
    zero_seeds();
    final_checks();
    reset_seed_rate(1000, 4000);
    role_change_sweep();
  endtask

  // regions forced awake stay open while idle, and the others close
  task automatic force_regions();
    logic [31:0] status;
    logic [3:0] forced [4] = '{4'b0101, 4'b1010, 4'b1111, 4'b0000};
    foreach (forced[i]) begin
      reg_write(A_GATE_CTRL, {28'h0, forced[i]});
      reg_expect(A_GATE_CTRL, {28'h0, forced[i]}, "GATE_CTRL");
      wait_cycles(60);
      reg_read(A_STATUS, status);
      // the read itself wakes region 4
      if (status[6:4] != forced[i][2:0] || !status[7])
        peer.fail($sformatf("region clocks %b while idle with GATE_CTRL %b", status[7:4], forced[i]));
    end
  endtask

  // the first requests after a start with zero seeds are those of the reset seeds
  task automatic zero_seeds();
    logic [30:0] first [$];
    int start;
    for (int pass = 0; pass < 2; pass++) begin
      core_reset(16);
      wait_link_up();
      configure(1'b0, 0, 32'h30F);
      for (int n = 0; n < 4; n++) begin
        peer.seed_expected[n] = n % 2 == 0 ? (pass == 0 ? 32'h0 : SEED_RESET[n]) : 32'h8000_0000 >> n;
        reg_write(A_SEED0 + 12'(4 * n), peer.seed_expected[n]);
      end
      peer.withhold_all = 1'b1;
      start = peer.request_trace.size();
      write_ctrl(1'b1);
      while (peer.request_trace.size() < start + 24)
        wait_cycles(1);
      write_ctrl(1'b0);
      for (int i = 0; i < 24; i++)
        if (pass == 0)
          first.push_back(peer.request_trace[start + i]);
        else if (peer.request_trace[start + i] != first[i])
          peer.fail($sformatf("request %0d after a start with zero seeds: %h, with the reset seeds: %h", i, first[i],
                              peer.request_trace[start + i]));
      drain(3000);
    end
  endtask

  task automatic test_log_full();
    logic [31:0] value;
    int taken;
    watchdog_ns = 80000.0;
    power_on();
    configure(1'b0, 256, 32'h30F);
    peer.event_ready_rate = 400;
    run_case("r7_log", 1'b1);
    // an empty log takes the next record at 0
    log_clear();
    peer.viol_rate = 1000;
    peer.peer_max = 1;
    peer.request_attempts = 1;
    peer.traffic_on = 1'b1;
    wait_cycles(3);
    peer.traffic_on = 1'b0;
    wait_quiet(2000);
    reg_expect(A_LOG_COUNT, 32'h1, "log count after one violation");
    log_read_new();
    final_checks();

    // every tag open
    random_traffic_settings();
    peer.timeout_tick = 0;
    reg_write(A_TIMEOUT_TICK, 32'h0);
    peer.withhold_all = 1'b1;
    write_ctrl(1'b1);
    for (int i = 0; i < 300; i++) begin
      reg_read(A_OPEN_TAGS, value);
      if (value == 32'd256)
        break;
      wait_cycles(10);
    end
    wait_cycles(200);
    reg_expect(A_OPEN_TAGS, 32'd256, "OPEN_TAGS with every tag open");
    if (hold_count() != 256)
      peer.fail($sformatf("%0d engine requests open, expected 256", hold_count()));
    write_ctrl(1'b0);
    peer.withhold_all = 1'b0;
    release_holds();
    wait_quiet(4000);
    reg_expect(A_OPEN_TAGS, 32'h0, "OPEN_TAGS after the answers");

    // the event FIFO full, then markers fill the command FIFO
    peer.event_hold = 1'b1;
    peer.viol_rate = 1000;
    peer.peer_max = 16;
    peer.request_attempts = 2;
    peer.traffic_on = 1'b1;
    wait_cycles(150);
    peer.traffic_on = 1'b0;
    wait_quiet(2000);
    taken = peer.commands_taken;
    peer.command_rate = 1000;
    for (int i = 0; i < 90; i++)
      peer.queue_marker();
    wait_cycles(1500);
    if (emu_cmd_ready)
      peer.fail("emu_cmd_ready high with the command FIFO full");
    if (peer.commands_taken - taken > 66 || peer.commands_taken - taken < 60)
      peer.fail($sformatf("%0d commands taken before the command FIFO filled", peer.commands_taken - taken));
    peer.event_hold = 1'b0;
    wait_cycles(2500);
    final_checks();
  endtask

  task automatic test_credit_stall();
    int open;
    watchdog_ns = 80000.0;
    power_on();
    configure(1'b0, 256, 32'h30F);
    random_traffic_settings();
    peer.viol_rate = 5;
    peer.traffic_on = 1'b1;
    write_ctrl(1'b1);
    wait_cycles(200);
    // every request the peer may open, then no TX credit for 60 cycles
    peer.peer_max = cce_tb_peer::OPEN_LIMIT;
    peer.request_attempts = 4;
    for (int k = 0; k < 3; k++) begin
      while (peer.peer_total < cce_tb_peer::OPEN_LIMIT)
        wait_cycles(1);
      peer.tx_credit_mode = 2;
      wait_cycles(60);
      peer.tx_credit_mode = 0;
      peer.tx_plenty_since = peer.cycle;
      wait_cycles(150);
    end
    // many engine requests open, then no TX credit for 500 cycles
    peer.peer_max = 2;
    peer.answer_delay_max = 400;
    wait_cycles(400);
    open = 0;
    for (int t = 0; t < 256; t++)
      open += peer.eng_open[t];
    peer.note($sformatf("%0d engine requests open when TX credit stops", open));
    peer.tx_credit_mode = 2;
    wait_cycles(500);
    peer.tx_credit_mode = 0;
    peer.tx_plenty_since = peer.cycle;
    peer.answer_delay_max = 4;
    peer.peer_max = 8;
    wait_cycles(600);
    peer.tx_credit_mode = 1;
    wait_cycles(1500);
    peer.tx_credit_mode = 0;
    peer.tx_plenty_since = peer.cycle;
    final_checks();
    edge_test("rx_credit", 30000.0);
  endtask

  // TX credit held back for longer than the request timeout, in both roles.
  // Requests in slot 0 wait for their credit, so none is declared lost or sent
  // without credit. A host snoop opens only with credit for every message
  // ahead of it, and may be declared lost in the response queue only while H2D
  // credit is held back; it is then sent late and its answer is a late answer.
  // The third pass runs the host role from a core reset with a link layer
  // pool of four credits per channel, also held back past the timeout.
  task automatic test_credit_timeout();
    logic [31:0] lost;
    int lost_before;
    int withheld_before;
    int snoops_before;
    int snoops;
    watchdog_ns = 60000.0;
    power_on();
    for (int pass = 0; pass < 3; pass++) begin
      if (pass > 0) begin
        core_reset(16);
        peer.tx_credit_mode = pass == 2 ? 3 : 0;
        wait_link_up();
      end
      lost_before = peer.lost_in_queue;
      withheld_before = peer.snoops_withheld;
      configure(pass == 1, 24, 32'h30F);
      random_traffic_settings();
      peer.viol_rate = 5;
      peer.traffic_on = 1'b1;

      if (pass < 2) begin
        // no TX credit from the start
        peer.tx_credit_mode = 2;
        write_ctrl(1'b1);
        wait_cycles(300);

        // credit stops in mid-traffic, with answers and requests queued for it
        for (int k = 0; k < 12; k++) begin
          peer.tx_credit_mode = 1;
          wait_cycles(peer.random_range(60, 200));
          peer.tx_credit_mode = 2;
          wait_cycles(4 * 24 + peer.random_range(150, 300));
        end
      end else begin
        // a pool of four, with the peer's requests crossing the engine's snoops
        peer.tx_credit_mode = 3;
        peer.crossing_rate = 200;
        snoops_before = snoop_count();
        write_ctrl(1'b1);
        wait_cycles(1200);
        for (int k = 0; k < 3; k++) begin
          peer.tx_credit_mode = 2;
          wait_cycles(4 * 24 + peer.random_range(50, 150));
          peer.tx_credit_mode = 3;
          wait_cycles(peer.random_range(300, 500));
        end
        // credit back close to a snoop's timeout, so that the snoop can
        // leave just before its lost-snoop event reaches the peer
        for (int k = 0; k < 16; k++) begin
          peer.tx_credit_mode = 2;
          wait_cycles(3 * 24 + peer.random_range(0, 30));
          peer.tx_credit_mode = 0;
          wait_cycles(4);
          peer.tx_credit_mode = 3;
          wait_cycles(peer.random_range(150, 250));
        end
        snoops = snoop_count() - snoops_before;
        if (snoops < 100)
          peer.fail($sformatf("%0d snoops sent with a pool of four H2D credits", snoops));
        peer.note($sformatf("pool of four: %0d snoops sent", snoops));
        // the queue drains through the pool of four
        peer.traffic_on = 1'b0;
        write_ctrl(1'b0);
        wait_quiet(3000);
      end
      peer.tx_credit_mode = 0;
      peer.tx_plenty_since = peer.cycle;
      wait_cycles(300);
      final_checks();
      // the counter also counts the late answers
      reg_read(A_VIOL_LOST, lost);
      if (lost != 32'(2 * (peer.lost_in_queue - lost_before + peer.snoops_withheld - withheld_before)))
        peer.fail($sformatf("VIOL_LOST reads %0d after TX credit was held back past the timeout in pass %0d, with %0d snoops lost in the queue and %0d left unanswered",
                            lost, pass, peer.lost_in_queue - lost_before, peer.snoops_withheld - withheld_before));
    end
  endtask

  function automatic int snoop_count();
    int n;
    n = 0;
    foreach (peer.request_trace[i])
      n += int'(peer.request_trace[i][30:29] == CH_H2D);
    return n;
  endfunction

  task automatic test_reset_core();
    longint seen;
    int refused;
    watchdog_ns = 80000.0;
    power_on();
    configure(1'b0, 40, 32'h30F);
    random_traffic_settings();
    peer.viol_rate = 10;
    peer.stale_rate = 10;
    peer.lost_rate = 30;
    peer.lost_budget = 4;
    peer.traffic_on = 1'b1;
    write_ctrl(1'b1);
    for (int i = 0; i < 8; i++) begin
      peer.queue_marker();
      wait_cycles(100);
    end

    // alone in mid-traffic at its minimum length, with a register access inside;
    // the stream that follows is the first traffic after the reset and meets
    // every cache line, legal for a cleared directory only
    fork
      core_reset(16);
      begin
        wait_cycles(4);
        reg_expect_error(A_STATUS, 1'b0, 3'd2, "core-side read during core reset");
      end
      begin
        wait (!core_rst_n);
        peer.traffic_on = 1'b0;
        peer.lost_rate = 0;
        peer.viol_rate = 0;
        peer.stale_rate = 0;
        wait (core_rst_n);
        peer.sweep_stream = 1;
        peer.sweep_next = 0;
        peer.traffic_on = 1'b1;
      end
    join
    wait_link_up();
    configure(1'b0, 40, 32'h30F);
    while (peer.sweep_stream != 0)
      wait_cycles(20);
    peer.traffic_on = 1'b0;
    wait_quiet(3000);
    // then as device the cache lines again and the memory lines, which no one has used since
    configure(1'b1, 40, 32'h30F, 1'b0);
    peer.sweep_stream = 1;
    peer.sweep_next = 0;
    peer.traffic_on = 1'b1;
    while (peer.sweep_stream != 0)
      wait_cycles(20);
    peer.traffic_on = 1'b0;
    wait_quiet(3000);
    if (peer.expected.size() != peer.events_from_index)
      peer.fail("bench: the sweep stream expects a violation");
    peer.traffic_on = 1'b1;
    peer.tx_credit_mode = 1;
    write_ctrl(1'b1);
    peer.viol_rate = 10;
    wait_cycles(600);
    peer.tx_credit_mode = 0;
    peer.tx_plenty_since = peer.cycle;

    // with the regions asleep
    write_ctrl(1'b0);
    peer.traffic_on = 1'b0;
    wait_quiet(3000);
    wait_cycles(100);
    core_reset(16);
    peer.traffic_on = 1'b1;
    peer.viol_rate = 0;
    wait_link_up();
    configure(1'b0, 40, 32'h30F);
    wait_cycles(300);

    // in each peer.cycle of a command crossing into the core
    peer.traffic_on = 1'b0;
    wait_quiet(3000);
    for (int k = 0; k < 15; k++) begin
      seen = peer.commands_taken;
      peer.queue_marker();
      while (peer.commands_taken == seen)
        @(posedge emu_clk);
      #(real'(k) * core_period);
      core_reset(16);
      peer.queue_marker();
      wait_link_up();
      wait_cycles(60);
    end
    configure(1'b0, 40, 32'h30F);

    // in each half hclk cycle of a core-side access, which must end with either response
    refused = 0;
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          logic [31:0] data;
          bit error;
          bit aborted;
          ahb_access(A_STATUS, 1'b0, 32'h0, 3'd2, data, error, aborted);
          refused += int'(error);
        end
        begin
          wait (ahb_hsel && ahb_htrans[1]);
          @(posedge hclk);
          #(real'(k) * hclk_period / 2.0);
          core_reset(16);
        end
      join
      wait_link_up();
    end
    peer.note($sformatf("%0d of 8 reads cut by core_rst_n answered ERROR", refused));
    core_reset_near_read_end();
    configure(1'b0, 40, 32'h30F);
    peer.traffic_on = 1'b1;
    peer.viol_rate = 10;
    write_ctrl(1'b1);
    wait_cycles(400);
    final_checks();
  endtask

  task automatic test_reset_emu();
    longint seen;
    watchdog_ns = 80000.0;
    power_on();
    configure(1'b0, 256, 32'h30F);
    random_traffic_settings();
    peer.viol_rate = 10;
    peer.traffic_on = 1'b1;
    write_ctrl(1'b1);
    peer.event_ready_rate = 300;
    for (int i = 0; i < 6; i++) begin
      peer.queue_marker();
      wait_cycles(80);
    end

    // alone in mid-traffic, with both FIFOs partly full
    peer.viol_rate = 0;
    wait_cycles(50);
    for (int i = 0; i < 4; i++)
      peer.queue_marker();
    emu_reset(4);
    peer.queue_marker();
    wait_cycles(150);
    reg_read(A_EVT_DROPS, peer.evt_drops_base);
    peer.events_from_index = peer.expected.size();
    peer.viol_rate = 10;
    wait_cycles(400);

    // in each peer.cycle of a command crossing
    peer.viol_rate = 0;
    peer.event_ready_rate = 1000;
    for (int k = 0; k < 30; k++) begin
      seen = peer.commands_taken;
      peer.queue_marker();
      while (peer.commands_taken == seen)
        @(posedge emu_clk);
      #(real'(k) * 0.5 * core_period);
      emu_reset(4);
      peer.queue_marker();
      wait_cycles(40);
    end
    wait_cycles(100);
    reg_read(A_EVT_DROPS, peer.evt_drops_base);
    peer.events_from_index = peer.expected.size();
    peer.viol_rate = 10;
    wait_cycles(400);
    final_checks();
  endtask

  task automatic test_reset_hclk();
    logic [31:0] seed_before;
    logic [31:0] seed_now;
    logic [31:0] wanted;
    watchdog_ns = $realtime + 60000.0;
    new_epoch();
    power_on();
    configure(1'b0, 256, 32'h30F);
    random_traffic_settings();
    peer.viol_rate = 5;
    peer.traffic_on = 1'b1;
    write_ctrl(1'b1);
    seed_before = peer.seed_expected[0];
    // in each peer.cycle of a register access crossing to the core
    for (int k = 0; k < 24; k++) begin
      wanted = peer.random_word();
      fork
        begin
          logic [31:0] unused;
          bit error;
          bit aborted;
          ahb_access(A_SEED0, 1'b1, wanted, 3'd2, unused, error, aborted);
        end
        begin
          @(posedge hclk);
          #(real'(k) * 0.7);
          hrst_n = 1'b0;
          repeat (4) @(posedge hclk);
          #(hclk_period * real'(peer.random_range(5, 95)) / 100.0 + 0.014);
          hrst_n = 1'b1;
        end
      join
      wait (hrst_n);
      reg_expect(A_ID, ID_VALUE, "ID in the first cycle after hrst_n");
      reg_read(A_SEED0, seed_now);
      if (seed_now != wanted && seed_now != seed_before)
        peer.fail($sformatf("SEED0 %h after a write of %h cut by hrst_n, was %h", seed_now, wanted, seed_before));
      seed_before = seed_now;
      reg_expect(A_GEN_MIX, peer.gen_mix, "GEN_MIX after hrst_n");
      reg_expect(A_CTRL, ctrl_value, "CTRL after hrst_n");
      reg_write(A_SEED0 + 12'h4, wanted ^ 32'h5A5A_5A5A);
      reg_expect(A_SEED0 + 12'h4, wanted ^ 32'h5A5A_5A5A, "SEED1 after hrst_n");
      wait_cycles(peer.random_range(0, 30));
    end
    reg_write(A_ID, ~ID_VALUE);
    reg_expect(A_ID, ID_VALUE, "ID after a write");
    reg_expect_error(12'h0F0, 1'b0, 3'd2, "unmapped address");
    reg_expect_error(A_CTRL, 1'b0, 3'd0, "byte access");
    reg_expect_error(A_CTRL, 1'b1, 3'd1, "halfword access");
    hrst_after_core_write();
    wait_cycles(200);
    final_checks();
  endtask

  task automatic test_reset_all();
    watchdog_ns = 100000.0;
    power_on();
    for (int iteration = 0; iteration < 4; iteration++) begin
      bit next_role;
      next_role = iteration % 2;
      configure(next_role, 64, 32'h30F);
      random_traffic_settings();
      peer.sweep_stream = 1;
      peer.sweep_next = 0;
      peer.traffic_on = 1'b1;
      while (peer.sweep_stream != 0)
        wait_cycles(20);
      peer.viol_rate = 15;
      peer.stale_rate = 10;
      peer.lost_rate = 20;
      peer.lost_budget = 3;
      write_ctrl(1'b1);
      for (int i = 0; i < 4; i++) begin
        peer.queue_marker();
        wait_cycles(100 + peer.random_range(0, 100));
      end
      // all three resets, overlapping from random points
      fork
        begin
          #(real'(peer.random_range(0, 300)) / 10.0);
          core_reset(16 + peer.random_range(0, 8));
        end
        begin
          #(real'(peer.random_range(0, 300)) / 10.0);
          emu_reset(4 + peer.random_range(0, 3));
        end
        begin
          #(real'(peer.random_range(0, 300)) / 10.0);
          #(hclk_period * real'(peer.random_range(5, 95)) / 100.0 + 0.014);
          hrst_n = 1'b0;
          repeat (4 + peer.random_range(0, 3)) @(posedge hclk);
          #(hclk_period * real'(peer.random_range(5, 95)) / 100.0 + 0.014);
          hrst_n = 1'b1;
        end
      join
      reg_expect(A_ID, ID_VALUE, "ID in the first cycle after hrst_n");
      peer.traffic_on = 1'b0;
      peer.viol_rate = 0;
      peer.stale_rate = 0;
      peer.lost_rate = 0;
      peer.queue_marker();
      wait_link_up();
    end
    configure(1'b0, 64, 32'h30F);
    random_traffic_settings();
    peer.viol_rate = 10;
    peer.traffic_on = 1'b1;
    write_ctrl(1'b1);
    wait_cycles(500);
    final_checks();
    edge_test("resets", 30000.0);
  endtask

  // hclk edges from the release of hrst_n to the first address phase that the
  // slave takes, with a read of ID offered at every edge
  task automatic hrst_release_edges(output int edges);
    wait (!bus_request);
    @(posedge hclk);
    #(hclk_period / 4.0);
    hrst_n = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = A_ID;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    repeat (4) @(posedge hclk);
    #(hclk_period / 2.0);
    hrst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge hclk);
      edges++;
    end while (ahb_hrdata != ID_VALUE && edges < 12);
    // the data sampled at edge n answers the address phase of edge n - 1
    edges--;
    #(hclk_period / 4.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // emu_clk edges from the release of emu_rst_n to the first that samples emu_cmd_ready high
  task automatic emu_release_edges(output int edges);
    @(posedge emu_clk);
    #(emu_period / 4.0);
    emu_rst_n = 1'b0;
    peer.markers_may_be_lost();
    repeat (4) @(posedge emu_clk);
    #(emu_period / 2.0);
    emu_rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge emu_clk);
      edges++;
    end while (!emu_cmd_ready && edges < 12);
  endtask

  // The tester holds test_mode high with scan_en low in capture, where every
  // reset acts straight from its pin. The release then skips the two
  // synchronizer flops, so each domain comes out of reset two edges sooner.
  task automatic test_test_mode();
    int bypass_hclk;
    int bypass_emu;
    int functional_hclk;
    int functional_emu;
    watchdog_ns = 60000.0;
    test_mode = 1'b1;
    peer.grant_edge = 130;
    power_on();
    configure(1'b0, 64, 32'h30F);
    random_traffic_settings();
    peer.viol_rate = 10;
    peer.stale_rate = 10;
    peer.traffic_on = 1'b1;
    write_ctrl(1'b1);
    for (int i = 0; i < 4; i++) begin
      peer.queue_marker();
      wait_cycles(100);
    end

    // each reset alone in mid-traffic
    fork
      core_reset(16);
      begin
        wait (!core_rst_n);
        peer.traffic_on = 1'b0;
        peer.viol_rate = 0;
        peer.stale_rate = 0;
      end
    join
    wait_link_up();
    configure(1'b0, 64, 32'h30F);
    peer.traffic_on = 1'b1;
    write_ctrl(1'b1);
    wait_cycles(200);
    for (int i = 0; i < 3; i++)
      peer.queue_marker();
    emu_reset(4);
    peer.queue_marker();
    wait_cycles(150);
    @(posedge hclk);
    #(hclk_period * real'(peer.random_range(5, 95)) / 100.0 + 0.014);
    hrst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #(hclk_period * real'(peer.random_range(5, 95)) / 100.0 + 0.014);
    hrst_n = 1'b1;
    reg_expect(A_ID, ID_VALUE, "ID in the first cycle after hrst_n");
    reg_expect(A_CTRL, ctrl_value, "CTRL after hrst_n");
    wait_cycles(200);

    // release timing at the ports, first bypassed, then through the synchronizers
    drain(3000);
    wait_cycles(50);
    hrst_release_edges(bypass_hclk);
    emu_release_edges(bypass_emu);
    wait_cycles(50);
    // every reset is high and settled, so the switch moves none of them
    test_mode = 1'b0;
    hrst_release_edges(functional_hclk);
    emu_release_edges(functional_emu);
    peer.note($sformatf("first address phase at hclk edge %0d in test mode, %0d in functional mode",
                        bypass_hclk, functional_hclk));
    peer.note($sformatf("emu_cmd_ready at emu_clk edge %0d in test mode, %0d in functional mode",
                        bypass_emu, functional_emu));
    if (functional_hclk > 5)
      peer.fail($sformatf("first address phase at hclk edge %0d after hrst_n", functional_hclk));
    if (bypass_hclk != functional_hclk - 2)
      peer.fail($sformatf("hrst_n releases at hclk edge %0d in test mode and %0d in functional mode",
                          bypass_hclk, functional_hclk));
    if (bypass_emu != 4 || functional_emu != 6)
      peer.fail($sformatf("emu_cmd_ready first sampled high at emu_clk edge %0d in test mode and %0d in functional mode, not 4 and 6",
                          bypass_emu, functional_emu));

    // the core reset, whose grant the peer checks at its edge
    peer.grant_edge = 132;
    core_reset(16);
    wait_link_up();
    test_mode = 1'b1;
    peer.grant_edge = 130;
    core_reset(16);
    wait_link_up();
    configure(1'b0, 64, 32'h30F);
    random_traffic_settings();
    peer.viol_rate = 10;
    peer.traffic_on = 1'b1;
    write_ctrl(1'b1);
    for (int i = 0; i < 3; i++) begin
      peer.queue_marker();
      wait_cycles(100);
    end
    final_checks();
  endtask

  // TX credit at the edges with the edge link, from power-on
  task automatic test_credit_edges();
    edge_test("traffic", 40000.0);
  endtask

  initial begin
    longint unsigned seed;
    real period;
    if ($value$plusargs("test=%s", peer.test_name))
      ;
    seed = 64'd1;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("trace_line=%h", peer.trace_line))
      ;
    holds_trace = $test$plusargs("holds_trace");
    peer.random_state = peer.random_state ^ (seed * 64'hD6E8_FEB8_6659_FD93);
    for (int i = 0; i < peer.test_name.len(); i++)
      peer.random_state = (peer.random_state ^ longint'(peer.test_name[i])) * 64'h1000_0000_01B3;
    if (peer.random_state == 0)
      peer.random_state = 1;
    peer.peer_reset();
    $display("test %s", peer.test_name);
    case (peer.test_name)
      "workload": test_workload();
      "device": test_device();
      "violations": test_violations();
      "conflicts": test_conflicts();
      "log_full": test_log_full();
      "credit_stall": test_credit_stall();
      "credit_timeout": test_credit_timeout();
      "credit_edges": test_credit_edges();
      "reset_core": test_reset_core();
      "reset_emu": begin
        test_reset_emu();
        test_reset_hclk();
      end
      "reset_all": test_reset_all();
      "test_mode": test_test_mode();
      default: peer.fail($sformatf("unknown test %s", peer.test_name));
    endcase
    end_run();
  end
