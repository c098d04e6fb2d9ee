  // log records of a burst with cycles of more than four violations
  localparam logic [11:0] A_LOG_COUNT = 12'h068;
  localparam logic [11:0] A_LOG_CTRL = 12'h070;
  localparam logic [11:0] A_LOG_DATA0 = 12'h080;

  // Banks check their queues one message a cycle, so flits that pile several
  // messages on a few banks give the later cycles five and six violations,
  // followed by cycles of one and two. The sizes differ so that a lost group
  // shows in LOG_DROPS whichever group it is.
  task automatic test_log_groups();
    int banks [$] = '{0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 3, 4, 3, 4, 5, 0, 0, 0, 1};
    int flits [$] = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 4, 5, 5};
    logic [31:0] sent [$];
    logic [31:0] drops_before;
    logic [31:0] evt_before;
    logic [31:0] illegal_before;
    logic [31:0] value;
    logic [31:0] count;
    logic [127:0] record;
    longint start;
    int total;
    int logged;

    queue_test = 1'b1;
    reg_write(A_LOG_CTRL, 32'h8000_0000);
    reg_expect(A_LOG_COUNT, 32'h0, "log groups: log count after clear");
    reg_read(A_LOG_DROPS, drops_before);
    reg_read(A_EVT_DROPS, evt_before);
    reg_read(A_VIOL_ILLEGAL, illegal_before);
    queue_seen.delete();

    start = cycle + 2;
    foreach (banks[i])
      sent.push_back(queue_message(banks[i], start + flits[i]));
    total = sent.size();
    while (script.size() > 0 || pending.size() > 0)
      wait_cycles(1);
    wait_cycles(100);

    // every record holds violations of one cycle, lowest bank first, packed from word 0
    reg_read(A_LOG_COUNT, count);
    logged = 0;
    for (int i = 0; i < int'(count); i++) begin
      int last_bank;
      bit ended;
      reg_write(A_LOG_CTRL, 32'(i));
      for (int w = 0; w < 4; w++) begin
        reg_read(A_LOG_DATA0 + 12'(4 * w), value);
        record[32 * w +: 32] = value;
      end
      if (!record[31])
        fail($sformatf("log groups: record %0d of %0d has no word 0 (%h)", i, count, record));
      last_bank = -1;
      ended = 1'b0;
      for (int w = 0; w < 4; w++) begin
        int found [$];
        value = record[32 * w +: 32];
        if (!value[31]) begin
          ended = 1'b1;
          if (value != 32'h0)
            fail($sformatf("log groups: record %0d word %0d unused but not zero (%h)", i, w, value));
          continue;
        end
        if (ended)
          fail($sformatf("log groups: record %0d word %0d follows an unused word (%h)", i, w, record));
        if (int'(value[3:0]) <= last_bank)
          fail($sformatf("log groups: record %0d word %0d, bank %0d after bank %0d (%h)", i, w, value[3:0],
                         last_bank, record));
        last_bank = int'(value[3:0]);
        found = sent.find_first_index() with (item == value);
        if (found.size() == 0) begin
          fail($sformatf("log groups: record %0d word %0d is %h, not a violation sent or logged twice", i, w, value));
        end else begin
          sent.delete(found[0]);
          logged++;
        end
      end
    end

    // what is not logged is counted, and so are events
    reg_read(A_LOG_DROPS, value);
    if (value - drops_before != 32'(sent.size()))
      fail($sformatf("log groups: LOG_DROPS rose by %0d, but %0d of %0d violations are not in the log", value - drops_before,
                     sent.size(), total));
    reg_read(A_EVT_DROPS, value);
    if (32'(queue_seen.size()) + value - evt_before != 32'(total))
      fail($sformatf("log groups: %0d events and %0d counted in EVT_DROPS for %0d violations", queue_seen.size(),
                     value - evt_before, total));
    reg_read(A_VIOL_ILLEGAL, value);
    if (value - illegal_before != 32'(total))
      fail($sformatf("log groups: %0d illegal transitions counted for %0d sent", value - illegal_before, total));
    $display("log groups: %0d violations, %0d logged in %0d records, %0d not logged, %0d events", total, logged,
             count, sent.size(), queue_seen.size());
    queue_test = 1'b0;
  endtask
