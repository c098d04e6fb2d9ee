  // register crossing under resets

  task automatic hrst_pulse(real offset, int length);
    @(posedge hclk);
    #(offset);
    hrst_n = 1'b0;
    repeat (length) @(posedge hclk);
    #(hclk_period * real'(peer.random_range(5, 95)) / 100.0 + 0.014);
    hrst_n = 1'b1;
  endtask

  // hrst_n alone with region 4 asleep, after a core-side write that an emulator
  // seed command has since overwritten; the configuration must stay as it is
  task automatic hrst_after_core_write();
    real offsets [4] = '{0.1, 0.9, 1.7, 2.5};
    logic [31:0] written;
    logic [31:0] seeded;
    int waited;
    longint seen;
    drain(3000);
    wait_cycles(50);

    // every pass meets hrst_n after an odd number of core-side accesses, the last a write
    hrst_pulse(0.3, 4);
    foreach (offsets[i]) begin
      written = peer.random_word();
      seeded = peer.random_word();
      if (seeded == written)
        seeded = ~written;
      reg_write(A_SEED0, written);
      seen = peer.commands_taken;
      peer.command_queue.push_back({8'h04, 6'h0, 2'd0, 16'h0, seeded});
      waited = 0;
      while (peer.commands_taken == seen && waited < 200) begin
        @(posedge emu_clk);
        waited++;
      end
      if (peer.commands_taken == seen)
        peer.fail("seed command not taken");
      wait_cycles(100);
      hrst_pulse(offsets[i], 4 + i % 3);
      reg_expect(A_SEED0, seeded, $sformatf("SEED0 after hrst_n at %0.1f ns with region 4 asleep", offsets[i]));
      reg_expect(A_CTRL, ctrl_value, "CTRL after hrst_n with region 4 asleep");
    end
  endtask

  // core_rst_n alone at a lead L before a SEED0 read would end; the read gets
  // ERROR or the written value
  task automatic core_reset_near_read_end();
    real leads [13] = '{3.0, 3.5, 4.0, 4.5, 5.0, 5.5, 6.0, 6.5, 7.0, 7.5, 8.0, 8.5, 9.0};
    logic [31:0] value;
    logic [31:0] data;
    real address_time;
    real length;
    bit error;
    bit aborted;
    string answers;
    answers = "";
    foreach (leads[i]) begin
      value = peer.random_word() | 32'h2;
      reg_write(A_SEED0, value);
      reg_expect(A_SEED0, value, "SEED0 before the core reset");

      // an undisturbed read gives the time from the address phase to the end
      fork
        ahb_access(A_SEED0, 1'b0, 32'h0, 3'd2, data, error, aborted);
        begin
          wait (ahb_hsel && ahb_htrans[1]);
          @(posedge hclk);
          address_time = $realtime;
        end
      join
      length = $realtime - address_time;
      if (error || data != value)
        peer.fail($sformatf("SEED0 read before the core reset: %h, error %0d", data, error));

      fork
        ahb_access(A_SEED0, 1'b0, 32'h0, 3'd2, data, error, aborted);
        begin
          wait (ahb_hsel && ahb_htrans[1]);
          @(posedge hclk);
          #(length - leads[i] + 0.014);
          core_rst_n = 1'b0;
          new_epoch();
          repeat (16 + peer.random_range(0, 8)) @(posedge core_clk);
          #(core_period * real'(peer.random_range(5, 95)) / 100.0 + 0.014);
          core_rst_n = 1'b1;
        end
      join
      if (aborted)
        peer.fail("SEED0 read cut by hrst_n");
      else if (!error && data != value)
        peer.fail($sformatf("SEED0 read with core_rst_n %0.1f ns before its end: OKAY with %h, written %h",
                            leads[i], data, value));
      answers = {answers, $sformatf(" %0.1f:%s", leads[i], error ? "ERROR" : "OKAY")};
      wait_link_up();
      wait_core_side();
    end
    peer.note($sformatf("read %0.0f ns long; core_rst_n lead and answer:%s", length, answers));
  endtask
