  // Role change with the peer's requests in flight. Two flits of four
  // requests each, on eight lines of one bank, meet a write of CTRL.role in
  // both directions. The posts lead the flits by the register port's latency
  // as well, so that the role changes from before the first flit to after the
  // second. Every request that the engine takes is checked and
  // answered in the old role (GO_S for RdShared, MemData for MemRdS). One
  // that it ignores leaves no trace, and the new channels get their grant.

  bit role_watch = 1'b0;
  int role_credit [4];

  always @(posedge core_clk)
    if (role_watch)
      for (int c = 0; c < 4; c++)
        role_credit[c] += int'(rx_credit[4 * c +: 4]);

  task automatic role_counts(output logic [31:0] updates, output logic [31:0] violations);
    logic [31:0] value;
    edges.reg_read(A_DIR_UPDATES, updates);
    violations = 32'h0;
    for (int c = 0; c < 4; c++) begin
      edges.reg_read(A_VIOL_ILLEGAL + 12'(4 * c), value);
      violations += value;
    end
  endtask

  task automatic role_change_case(bit to_device, int number, int offset, inout logic [31:0] updates,
                                  inout logic [31:0] violations, output int taken);
    logic [1:0] chan;
    logic [4:0] op;
    logic [1:0] cache_chan;
    logic [1:0] memory_chan;
    logic [15:0] line;
    logic [31:0] updates_after;
    logic [31:0] violations_after;
    longint first;
    int answers_before;
    int answers;
    int open;

    chan = to_device ? CH_D2H : CH_M2S;
    op = to_device ? OP_RD_SHARED : OP_MEM_RD_S;
    cache_chan = to_device ? CH_H2D : CH_D2H;
    memory_chan = to_device ? CH_M2S : CH_S2M;
    edges.device = !to_device;
    answers_before = edges.peer_answers;

    // fresh lines of one bank, cache lines toward the device role and memory lines back
    first = edges.cycle + 30;
    for (int k = 0; k < 8; k++) begin
      line = {5'h0, 6'(8 * (number / 6) + k), !to_device, 4'(number % 6)};
      edges.peer_open[k] = 1'b1;
      edges.peer_op[k] = op;
      edges.peer_line[k] = line;
      edges.script.push_back('{chan: chan, op: op, tag: 8'(k), line: line, data: 64'h0, over: 1'b0});
      edges.script_at.push_back(first + k / 4);
    end
    edges.rx_count[chan] = 8;

    while (edges.cycle < first + offset)
      @(posedge core_clk);
    for (int c = 0; c < 4; c++)
      role_credit[c] = 0;
    role_watch = 1'b1;
    edges.reg_write(A_CTRL, to_device ? 32'h2 : 32'h0);
    edges.wait_cycles(120);
    role_watch = 1'b0;
    role_counts(updates_after, violations_after);

    answers = edges.peer_answers - answers_before;
    open = 0;
    for (int k = 0; k < 8; k++)
      if (edges.peer_open[k]) begin
        open++;
        edges.peer_open[k] = 1'b0;
      end
    taken = int'(updates_after - updates);
    if (violations_after != violations || taken != answers || answers + open != 8)
      peer.fail($sformatf("role change to %s, write posted %0d cycles after the first flit: %0d requests checked, %0d answered in the old role, %0d violations",
                          to_device ? "device" : "host", offset, taken, answers, violations_after - violations));
    updates = updates_after;
    violations = violations_after;
    if (role_credit[cache_chan] != 32 || role_credit[memory_chan] != 16 || role_credit[chan] > taken)
      peer.fail($sformatf("role change to %s, write posted %0d cycles after the first flit: rx_credit gave %0d, %0d and %0d on channels %0d, %0d and %0d",
                          to_device ? "device" : "host", offset, role_credit[cache_chan], role_credit[memory_chan],
                          role_credit[chan], cache_chan, memory_chan, chan));
  endtask

  task automatic role_change_sweep();
    int errors_before;
    int taken;
    logic [31:0] updates;
    logic [31:0] violations;
    int none [2];
    int all [2];
    errors_before = edges.errors;
    peer.traffic_on = 1'b0;
    peer.note("role change sweep");
    watchdog_ns = $realtime + 60000.0;
    edge_link = 1'b1;
    edges.active = 1'b1;
    edges.power_on();
    edges.tx_mode = edges.TX_PLENTY;
    role_counts(updates, violations);
    none = '{0, 0};
    all = '{0, 0};
    for (int offset = -26; offset <= -2; offset++)
      for (int direction = 1; direction >= 0; direction--) begin
        role_change_case(direction[0], offset + 26, offset, updates, violations, taken);
        none[direction] += taken == 0 ? 1 : 0;
        all[direction] += taken == 8 ? 1 : 0;
      end
    peer.note($sformatf("role change sweep: toward the device %0d cases none taken, %0d all; toward the host %0d and %0d",
                        none[1], all[1], none[0], all[0]));
    if (none[0] == 0 || none[1] == 0 || all[0] == 0 || all[1] == 0)
      peer.fail("role change sweep: the writes do not span the two flits");
    if (edges.errors != errors_before)
      peer.fail($sformatf("role change sweep: %0d errors, the first: %s", edges.errors - errors_before, edges.first_error));
  endtask
