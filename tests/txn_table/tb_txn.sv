// The model ages its tags on the table's own tick strobe (dut.tick), which
// the tick phase test of the main bench holds to the interface.
module tb_txn;
  import cce_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  always #5 clk = ~clk;

  logic [15:0]  timeout_tick;
  logic         alloc_ready;
  logic [7:0]   alloc_tag;
  logic         open_valid;
  logic [63:0]  open_entry;
  logic [1:0]   lookup_ren;
  logic [13:0]  lookup_row;
  logic         lookup_done;
  logic [1:0]   lookup_open;
  logic [127:0] lookup_data;
  logic         timeout_valid;
  logic [7:0]   timeout_tag;
  logic         timeout_take;
  logic [7:0]   close_valid;
  logic [63:0]  close_tag;
  logic [8:0]   open_tags;
  logic         r4_busy;

  cce_txn_table #(.NUM_BANKS(8)) dut (
    .clk(clk), .rst_n(rst_n), .sweep_active(1'b0), .sweep_row(7'd0),
    .timeout_tick(timeout_tick),
    .alloc_ready(alloc_ready), .alloc_tag(alloc_tag),
    .open_valid(open_valid), .open_entry(open_entry),
    .lookup_ren(lookup_ren), .lookup_row(lookup_row), .lookup_done(lookup_done),
    .lookup_open(lookup_open), .lookup_data(lookup_data),
    .timeout_valid(timeout_valid), .timeout_tag(timeout_tag), .timeout_take(timeout_take),
    .close_valid(close_valid), .close_tag(close_tag),
    .open_tags(open_tags), .r4_busy(r4_busy)
  );

  // model state per tag
  bit          gen_open [256];
  bit          gen_lost [256];
  bit          close_wait [256];
  bit          answered [256];
  int          gen_id [256];
  int          ticks [256];
  int          fourth_tick_cycle [256];
  int          answer_at [256];
  int          close_at [256];
  int          model_open;
  int          count_history [3];

  // offer and E2 model
  bit          armed;
  int          offer_gen;
  bit          e2_valid;
  bit          e2_timeout;
  logic [7:0]  e2_timeout_tag;
  int          e2_timeout_gen;
  bit          e2_comp [2];
  logic [7:0]  e2_comp_tag [2];
  logic [7:0]  buffer [$];

  int cycle;
  int seed;
  int cycles;
  int errors;
  int n_open, n_timeout, n_stale_drop, n_comp, n_late, n_withdraw, n_resets;
  int n_cancel_take, n_cancel_pending, worst_wait;
  int hold_left;
  int hold_rate;
  int trace_tag = -1, trace_from, trace_to;
  int fixed_tick;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  task automatic model_reset();
    for (int t = 0; t < 256; t++) begin
      gen_open[t] = 0; gen_lost[t] = 0; close_wait[t] = 0; answered[t] = 0;
      ticks[t] = 0; answer_at[t] = -1; close_at[t] = -1; fourth_tick_cycle[t] = -1;
    end
    model_open = 0;
    count_history = '{0, 0, 0};
    armed = 0; e2_valid = 0; e2_timeout = 0; e2_comp = '{0, 0};
    buffer.delete();
    hold_left = 0;
  endtask

  initial begin
    bit prev_valid, prev_take;
    logic [7:0] prev_tag;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("hold=%d", hold_rate)) hold_rate = 8;
    void'($urandom(seed));
    if ($value$plusargs("trace=%d", trace_tag)) begin
      void'($value$plusargs("from=%d", trace_from));
      void'($value$plusargs("to=%d", trace_to));
    end
    errors = 0;
    if (!$value$plusargs("tick=%d", fixed_tick)) fixed_tick = 0;
    timeout_tick = fixed_tick == 0 ? 16'd8 : 16'(fixed_tick);
    open_valid = 0; open_entry = '0; lookup_ren = 0; lookup_row = 0; lookup_done = 0;
    timeout_take = 0; close_valid = 0; close_tag = 0;
    for (int t = 0; t < 256; t++) gen_id[t] = 0;
    model_reset();
    repeat (4) @(posedge clk);
    #1 rst_n = 1;
    prev_valid = 0; prev_take = 0; prev_tag = 0;

    for (cycle = 0; cycle < cycles + 4000; cycle++) begin
      bit draining;
      bit e3_load, e2_load, present, do_reset;
      bit [1:0] used;
      int taken_n;
      draining = cycle >= cycles;

      // offer bookkeeping after the edge
      if (rst_n) begin
        if (timeout_valid && (!prev_valid || prev_take)) begin
          offer_gen = gen_id[timeout_tag];
          if (!gen_open[timeout_tag] && !gen_lost[timeout_tag] && !close_wait[timeout_tag])
            fail($sformatf("offer of tag %0d that is neither open nor retired", timeout_tag));
        end
        if (prev_valid && !prev_take && !timeout_valid) begin
          n_withdraw++;
          if (gen_open[prev_tag] && gen_id[prev_tag] == offer_gen)
            fail($sformatf("live offer of tag %0d withdrawn", prev_tag));
        end
        if (open_tags != 9'(count_history[1]))
          fail($sformatf("open_tags %0d, model %0d", open_tags, count_history[1]));
      end

      // inputs for this cycle
      do_reset = !draining && $urandom_range(0, 19999) == 0;
      if (fixed_tick == 0 && $urandom_range(0, 2999) == 0 && !draining) begin
        case ($urandom_range(0, 6))
          0: timeout_tick = 16'd0;
          1: timeout_tick = 16'd1;
          2: timeout_tick = 16'd2;
          3: timeout_tick = 16'd5;
          4: timeout_tick = 16'd8;
          5: timeout_tick = 16'd13;
          default: timeout_tick = 16'd40;
        endcase
      end
      if (draining && timeout_tick == 0) timeout_tick = 16'd8;

      if (hold_left > 0) hold_left--;
      else if (!draining && $urandom_range(0, 99) < hold_rate) hold_left = $urandom_range(1, 30);
      e3_load = hold_left == 0;
      lookup_done = e3_load;
      e2_load = e3_load || !e2_valid;
      present = timeout_valid && armed;

      // group formation
      used = 2'b00;
      lookup_ren = 2'b00;
      lookup_row = '0;
      timeout_take = 0;
      taken_n = 0;
      if (e2_load) begin
        if (present) begin
          timeout_take = 1;
          used[timeout_tag[0]] = 1;
          lookup_ren[timeout_tag[0]] = 1;
          lookup_row[timeout_tag[0]*7 +: 7] = timeout_tag[7:1];
        end
        while (buffer.size() > taken_n && taken_n + int'(present) < 4 && !used[buffer[taken_n][0]]) begin
          used[buffer[taken_n][0]] = 1;
          lookup_ren[buffer[taken_n][0]] = 1;
          lookup_row[buffer[taken_n][0]*7 +: 7] = buffer[taken_n][7:1];
          taken_n++;
        end
      end

      // opens
      open_valid = !draining && alloc_ready && $urandom_range(0, 99) < 40;
      open_entry = {56'd0, alloc_tag};

      // closes due now
      close_valid = '0;
      close_tag = '0;
      begin
        int b;
        b = 0;
        for (int t = 0; t < 256 && b < 8; t++) begin
          if (close_wait[t] && close_at[t] <= cycle) begin
            close_valid[b] = 1;
            close_tag[b*8 +: 8] = 8'(t);
            close_wait[t] = 0;
            b++;
          end
        end
      end

      #1;

      if (trace_tag >= 0 && cycle > trace_from && cycle < trace_to)
        $display("c%0d tv %0d tt %0d take %0d open %0d alloc %0d e3 %0d e2v %0d e2to %0d/%0d ren %b pend %b ptmo %b lo %b tick %0d ob %0d lb %0d bb %0d age %0d gen %0d/%0d",
          cycle, timeout_valid, timeout_tag, timeout_take, open_valid, alloc_tag, e3_load, e2_valid, e2_timeout, e2_timeout_tag,
          lookup_ren, dut.lookup_pending, dut.pending_timeout, lookup_open, dut.tick,
          dut.open_bits[trace_tag], dut.lost_bits[trace_tag], dut.busy_bits[trace_tag], dut.age[trace_tag], gen_id[trace_tag], gen_open[trace_tag]);

      // E3 load: check the group leaving E2 against the model
      if (rst_n && e3_load && e2_valid) begin
        if (e2_timeout) begin
          logic [7:0] t;
          bit live;
          t = e2_timeout_tag;
          live = gen_open[t] && gen_id[t] == e2_timeout_gen;
          if (lookup_open[t[0]] != live)
            fail($sformatf("timeout of tag %0d gen %0d: lookup_open %0d, live %0d (current gen %0d open %0d ticks %0d)",
                           t, e2_timeout_gen, lookup_open[t[0]], live, gen_id[t], gen_open[t], ticks[t]));
          if (lookup_open[t[0]]) begin
            n_timeout++;
            if (ticks[t] < 4) fail($sformatf("tag %0d declared lost after %0d ticks", t, ticks[t]));
            if (!answered[t] && fourth_tick_cycle[t] >= 0 && cycle - fourth_tick_cycle[t] > worst_wait)
            begin
              worst_wait = cycle - fourth_tick_cycle[t];
              if (trace_tag == -2) $display("worst wait %0d: tag %0d at cycle %0d, fourth tick at %0d", worst_wait, t, cycle, fourth_tick_cycle[t]);
            end
            gen_open[t] = 0;
            gen_lost[t] = 1;
            model_open--;
          end else begin
            n_stale_drop++;
          end
        end
        for (int h = 0; h < 2; h++) begin
          if (e2_comp[h]) begin
            logic [7:0] t;
            t = e2_comp_tag[h];
            if (lookup_open[h] != gen_open[t])
              fail($sformatf("answer of tag %0d: lookup_open %0d, model open %0d", t, lookup_open[h], gen_open[t]));
            if (gen_open[t]) begin
              n_comp++;
              gen_open[t] = 0;
              model_open--;
              close_wait[t] = 1;
              close_at[t] = cycle + $urandom_range(3, 9);
            end else if (gen_lost[t]) begin
              n_late++;
              gen_lost[t] = 0;
            end else begin
              fail($sformatf("answer of tag %0d that is neither open nor retired", t));
            end
          end
        end
      end

      // E2 load
      if (rst_n && e2_load) begin
        e2_valid = timeout_take || taken_n > 0;
        e2_timeout = timeout_take;
        e2_timeout_tag = timeout_tag;
        e2_timeout_gen = offer_gen;
        e2_comp = '{0, 0};
        for (int i = 0; i < taken_n; i++) begin
          logic [7:0] t;
          t = buffer.pop_front();
          e2_comp[t[0]] = 1;
          e2_comp_tag[t[0]] = t;
        end
        if (timeout_take && open_valid && alloc_tag == timeout_tag) n_cancel_take++;
      end
      if (rst_n && e2_valid && e2_timeout && !e2_load && open_valid && alloc_tag == e2_timeout_tag)
        n_cancel_pending++;

      // ticks, then the open of this cycle
      if (rst_n && dut.tick) begin
        for (int t = 0; t < 256; t++) begin
          if (gen_open[t]) begin
            ticks[t]++;
            if (ticks[t] == 4) fourth_tick_cycle[t] = cycle;
          end
        end
      end
      if (rst_n && open_valid) begin
        logic [7:0] t;
        t = alloc_tag;
        if (gen_open[t] || gen_lost[t] || close_wait[t])
          fail($sformatf("tag %0d given while in use", t));
        n_open++;
        gen_open[t] = 1;
        gen_id[t]++;
        ticks[t] = 0;
        fourth_tick_cycle[t] = -1;
        answered[t] = 0;
        model_open++;
        answer_at[t] = $urandom_range(0, 9) == 0 ? -1 : cycle + $urandom_range(2, 6 * (timeout_tick == 0 ? 8 : int'(timeout_tick)) + 4);
      end

      // peer answers arrive in the buffer
      for (int t = 0; t < 256; t++) begin
        if (answer_at[t] >= 0 && answer_at[t] <= cycle) begin
          buffer.push_back(8'(t));
          answered[t] = 1;
          answer_at[t] = -1;
        end
      end
      if (draining) begin
        for (int t = 0; t < 256; t++) begin
          if (answer_at[t] >= 0) answer_at[t] = cycle + 1;
        end
      end

      count_history[1] = count_history[0];
      count_history[0] = model_open;
      prev_valid = timeout_valid;
      prev_take = timeout_take;
      prev_tag = timeout_tag;
      armed = rst_n && timeout_valid;

      @(posedge clk);

      if (do_reset) begin
        #1 rst_n = 0;
        n_resets++;
        model_reset();
        prev_valid = 0; prev_take = 0;
        open_valid = 0; lookup_ren = 0; lookup_done = 0; timeout_take = 0; close_valid = 0;
        repeat (3) @(posedge clk);
        #1 rst_n = 1;
        @(posedge clk);
      end
      #1;
    end

    // drained: every unanswered request is declared lost
    for (int t = 0; t < 256; t++) begin
      if (gen_open[t]) fail($sformatf("tag %0d still open after the drain (ticks %0d)", t, ticks[t]));
    end
    $display("seed %0d: opens %0d, timeouts %0d, stale dropped %0d, completions %0d, late %0d, withdrawn %0d, take cancels %0d, pending cancels %0d, resets %0d, worst wait after 4th tick %0d cycles",
             seed, n_open, n_timeout, n_stale_drop, n_comp, n_late, n_withdraw, n_cancel_take, n_cancel_pending, n_resets, worst_wait);
    $display("%s errors %0d", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
