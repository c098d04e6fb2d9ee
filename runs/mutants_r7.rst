Mutant survivors of release 1.0
===============================

The release run of release 1.0 (``signoff_r7_release.txt``) caught 27 of
30 mutants drawn over all modules and 17 of 20 drawn in control logic, with
two more in each draw proved equivalent by the tool. Six survived:

======  =======  =================  ====  ===================================================
number  draw     module             line  change
======  =======  =================  ====  ===================================================
4       all      ``cce_rx_port``    162   bit 0 of ``credit[c]`` stuck at 0 in ``above_option``
22      all      ``cce_txn_table``  166   ``!b[i]`` inverted in ``at_least``, the tick compare
31      all      ``cce_txn_table``  195   bit 10 of the low tag nibble inverted in ``taken``
95      control  ``cce_sync``       13    reset value of ``meta`` stuck at 1 in
                                          ``u_emu_bridge.u_alive_sync``
97      control  ``cce_dir_bank``   486   ``s6_checked`` stuck at 1 as the load enable of
                                          ``recent_row`` and ``recent_entry`` (bank 3)
98      control  ``cce_txn_table``  249   age enable of tag 78 set instead of clear at its
                                          timeout take
======  =======  =================  ====  ===================================================

The mutated netlist of that run (``mutated.v``) names the single bit that
each change reaches, which is quoted below. Mutants 31 and 95 are now
caught, and so is mutant 22 since the interface specification states the
tick that follows a ``TIMEOUT_TICK`` write. Mutants 4 and 97 are
equivalent. Mutant 98 changes only timing that the specification leaves
free, and stays a survivor.

Mutant 31: a lost request declared a tick late
----------------------------------------------

The change reaches the decode product of tag 186 alone, so a take of any
other tag from 176 to 191 counts as a take of tag 186. When such a tag is
taken by the timeout while tag 186 is open and already expired, the expired
mark of tag 186 is cleared and set again only at the next tick. The request
on tag 186 is then declared lost between 4 and 5 ticks after it opens,
against the 3 to 4 ticks of the specification (Whitecap-CCE interface,
Timeout).

The bench missed it because every test that leaves requests unanswered
runs at a ``TIMEOUT_TICK`` of 64 cycles or less (24 to 64 on the main
bench, 32 and 6 in the edge link's timeout test). The loss windows allow
150 to 253 cycles after four ticks for losses that reach the event port
one per emu_clk cycle, so a delay of one tick stays inside them.

The edge link's timeout test (run ``test=violations``) now has a long-tick
phase. ``TIMEOUT_TICK`` is 512 and ``GEN_MIX`` allows memory requests only,
since such a request opens its tag in the cycle in which it takes slot 0,
so the requests open in the order in which they are sent. A burst of 200
requests starts from an empty table. Requests 169 to 196 are never answered
(tags 168 to 195), and the others are answered 1,000 to 1,100 cycles after
they were sent, after the burst. The test checks that every loss comes in
its window and, because ages rise together, that no request is declared
lost more than half a tick after one that was sent later. The phase runs
twice, the second burst starting half a tick later in the tick's phase, so
that a tick can fall inside the run in only one of the passes.

On mutant 31 the first pass fails. In a traced run, the other unanswered
requests were reported lost 2,061 to 2,105 cycles after they were sent,
and tag 186 after 2,522. The sign-off run below gives
(``mutants/runs/31.log``)::

    ERROR at 97123.637 ns, edge cycle 48602: violation class 2 tag 186 not seen by cycle 48602
    ERROR at 97343.810 ns, edge cycle 48823: request tag 186 sent at 46301 declared lost 420 cycles after tag 188, sent later at 46311
    BENCH FAIL: 1 errors, the first: edge test timeout: 19 errors

Mutant 95: emu_cmd_ready one edge early
---------------------------------------

Mutant 95 sets the first flop of the synchronizer that takes
``core_alive`` into emu_clk while the emulator's own reset is asserted,
which alone resets it. After an emulator reset the synchronizer shows the
core side up one emu_clk edge early. The core side of the crossing leaves
reset within three core_clk cycles of the release, before
``emu_cmd_ready`` can take the early value, so ``emu_cmd_ready`` rises one
edge sooner and never while either side is in reset.

The specification asked only for the rise within 8 edges of the later
release and for the two-edge difference in test mode, which the mutant
meets. It now states the edge that the RTL gives (Whitecap-CCE interface,
Resets). With the core out of reset, and the first emu_clk edge that
samples ``emu_rst_n`` high counted as edge 1, ``emu_cmd_ready`` rises at
edge 5, so edge 6 is the first to sample it high. In test mode it rises at
edge 3 if the release comes more than one core_clk cycle before edge 1,
because ``core_alive`` is then set before edge 1 samples it. The bench
releases ``emu_rst_n`` half an emu_clk period before edge 1.

``test=test_mode`` checked only the difference of the two counts, and now
checks that they are exactly 4 and 6::

    RTL        emu_cmd_ready at emu_clk edge 4 in test mode, 6 in functional mode
    mutant 95  emu_cmd_ready at emu_clk edge 3 in test mode, 5 in functional mode
    mutant 95  BENCH FAIL: 1 errors, the first: emu_cmd_ready first sampled high at emu_clk edge 3 in test mode and 5 in functional mode, not 4 and 6

The bench's other checks of the rise stay at 8 edges, because they also
cover a core reset released after the emulator's, where the count runs
through a synchronizer into emu_clk and can vary by an edge.

Mutants 4 and 97: equivalent
----------------------------

Mutant 4 hits the read of ``credit[3]`` in the term ``credit[c] > n + m - r``
with ``n + m - r`` equal to 3 (``{credit[5:1], 1'b0} > 3`` in the mutated
netlist), and the read feeds nothing else. A count with bit 0 cleared is
above 3 exactly when the count is 4 or more, because 3 is odd, so every
value of ``credit[3]`` gives the same compare.

Mutant 97 loads ``recent_row`` and ``recent_entry`` of bank 3 in every
cycle instead of only after a checked message. They are read in three
places, and each read needs a checked message in E6 in the cycle before
the load that it reads:

* ``recent_entry`` when ``s6_forward_recent`` is set, which needs
  ``s6_checked`` in the previous cycle
* ``recent_row`` in the compare for ``s6_forward_older``, which needs
  ``recent_valid``, the registered ``s6_checked``
* ``older_entry``, the next cycle's copy of ``recent_entry``, when
  ``s6_forward_older`` is set, under the same condition

The extra loads therefore write only values that are never read. A
one-off SymbiYosys proof on ``cce_dir_bank`` alone, not kept in the
repository, agrees. Two copies, one with the change, got the same inputs
and the same SRAM read data, with the SRAM cut out, and every output and
SRAM pin was compared in every cycle from a start of zeros. ``abc pdr``
proved them equal in 55 s, and the same setup failed at step 5 with
``recent_valid`` loaded from ``s6_valid`` instead. The tool's own proofs of
both mutants run on the whole design and ran out of time.

Mutant 22: a tick one cycle late after a lowered TIMEOUT_TICK
-------------------------------------------------------------

Mutant 22 changes the least significant term of the tick compare
``tick_count >= TIMEOUT_TICK``. It differs only when ``tick_count`` is one
above an even ``TIMEOUT_TICK``. The counter restarts at 1 on every tick
and never passes ``TIMEOUT_TICK`` unless the register is written with a
lower value. The mutant then ticks one cycle later, once, and every later
tick keeps that delay.

The specification gave no tick phase across a write. It now states the
RTL's rule (Whitecap-CCE interface, Timeout). A tick comes in the first
cycle in which at least ``TIMEOUT_TICK`` cycles have passed since the last
tick, so a write at or below the cycles already passed gives a tick in the
first cycle with the new value, and while the register is 0 the count
restarts in every cycle.

The register crossing has no latency given to the cycle, so the test
compares passes that differ only in the value written. The edge link's
timeout test (run ``test=violations``) ends with a tick phase of five
passes, each from its own power-on at the same phase of the three clocks.
In each pass ``GEN_MIX`` allows memory requests only, ``TIMEOUT_TICK`` is
written 0, the generator is started, and ``TIMEOUT_TICK`` is written
0xFFFF, which starts the count. The next write, one write spacing (28
cycles) later, sets the swept value of 26 to 30, and then 96 follows and
the generator stops. By the rule, the first tick after that write comes in
the same cycle for every value up to the count at the landing, and one
cycle later for every step above it.

The tick is placed from the ports. A request that opens before the tick
has aged one tick more than one that opens in the tick's cycle or later,
so the two groups are declared lost 96 cycles apart. Requests sent within
10 cycles of the middle of the write spacing are left unanswered. Once the
first of them is declared lost, the others are answered at once and the
lost ones 6 cycles apart. The tick then lies after the send cycle of the
last request lost and at or before that of the first request kept. The
test fails when a higher value gives a tick that is surely earlier, when
one step of the value surely moves the tick by more than a cycle, and when
the tick never moves across the sweep. On the RTL::

    tick phase: TIMEOUT_TICK 26 written 28 cycles after the last write, tick after 275 and by 277, 6 of 9 watched requests lost
    tick phase: TIMEOUT_TICK 27 written 28 cycles after the last write, tick after 275 and by 277, 6 of 9 watched requests lost
    tick phase: TIMEOUT_TICK 28 written 28 cycles after the last write, tick after 275 and by 277, 6 of 9 watched requests lost
    tick phase: TIMEOUT_TICK 29 written 28 cycles after the last write, tick after 275 and by 277, 6 of 9 watched requests lost
    tick phase: TIMEOUT_TICK 30 written 28 cycles after the last write, tick after 277 and by 279, 7 of 9 watched requests lost

The write lands at cycle 277 in these coordinates, when the count is 29.
With the value 28 the mutant ticks at 278, so the request sent at 277 is
lost, and the pass with 29 then ticks earlier than the pass with 28.
The sign-off run below gives (``mutants/runs/22.log``)::

    tick phase: TIMEOUT_TICK 28 written 28 cycles after the last write, tick after 277 and by 279, 7 of 9 watched requests lost
    tick phase: TIMEOUT_TICK 29 written 28 cycles after the last write, tick after 275 and by 277, 6 of 9 watched requests lost
    ERROR at 104913.637 ns, edge cycle 822: tick phase: tick by 277 with TIMEOUT_TICK 29, after 277 with 28
    BENCH FAIL: 1 errors, the first: edge test timeout: 1 errors

In these passes the watched requests go out in every second cycle at
most, so each tick is placed within two cycles. The mutant is caught
because one was sent in the cycle of the landing. A change of the
generator's request stream could move that request and lose the mutant,
while the RTL would still pass.

A first version of the phase answered all watched requests in consecutive
flits. The log then dropped the event of one late answer (``EVT_DROPS``
1 after 16 violations, with the event FIFO nearly empty), because
``cce_log`` keeps two
groups of violations waiting for the event FIFO and drops a third that
arrives while both wait. The specification gives only a full event FIFO
(64 entries) as a cause of a dropped event. The phase now spaces the late
answers as the rest of the timeout test does. The interface has since
stated the queue's rule, and the event queue phase of the same test checks
it (``event_drops.rst``).

Mutant 98: a second timeout offer that is not made
--------------------------------------------------

Mutant 98 raises the age of tag 78 when its timeout is taken, from 3 to
0, where the RTL keeps it at 3. The age of a taken tag matters only if a
tick falls between the take and the table lookup, which a bank conflict can
hold back. The RTL then marks the tag expired again and offers a second
timeout for it, which the crossbar drops because the lookup has closed the
tag. The mutant does not make that second offer. The only difference at
the ports is the group position in E2 that the dropped timeout takes
behind a bank hold, and the verdict latency that the specification states
does not apply under a bank conflict.

A test would have to predict that group position to the cycle, which
needs a cycle-exact model of the crossbar and bank pipeline. It was not
attempted, and mutant 98 survives.

Runs
----

The bench was built with Verilator 5.046 and the tool's bench options, at
``-O0`` to save compile time, once on the frozen RTL and once on the
release run's ``mutated.v``, whose mutant is chosen by
``+signoff_mutant=N``. Each run used ``+verilator+seed+1 +period_ns=1`` as
the tool does.

============================================  ===========================
run                                           result
============================================  ===========================
``test=violations``, RTL                      BENCH PASS
``test=violations``, ``mutated.v``, none      BENCH PASS
``test=violations``, ``mutated.v``, 31        BENCH FAIL (19 errors)
``test=test_mode``, RTL                       BENCH PASS
``test=test_mode``, ``mutated.v``, none       BENCH PASS
``test=test_mode``, ``mutated.v``, 95         BENCH FAIL (1 error)
============================================  ===========================

The long-tick phase adds about 6,000 cycles to ``test=violations``
(``$finish`` at 102 us, 96 us before).

The tick phase was run the same way on the RTL, and on ``mutated.v`` by the
sign-off run below, which builds the bench with its own options:

==================================================  ===========================
run                                                 result
==================================================  ===========================
``test=violations``, RTL, ``-O0``                   BENCH PASS
``test=violations``, RTL, sign-off bench            BENCH PASS
``test=violations``, ``mutated.v``, none            BENCH PASS, twice
``test=violations``, ``mutated.v``, 22              BENCH FAIL (1 error)
``test=violations``, ``mutated.v``, 98              BENCH PASS
==================================================  ===========================

Every run that passes prints the five tick phase lines quoted above. The
phase adds about 4,000 cycles to ``test=violations`` (``$finish`` at 106
us, 102 us before).

``signoff run signoff/whitecap_cce.toml -j 6 --only
lock,design,bench,mutants`` (signoff 1.6d) passed lock, design, bench (12
runs, 128 s) and mutants (612 s). The draw is the release run's, and every
mutant keeps its number:

=======  ===============  ===============  ================  ================
draw     release 1.0      long-tick phase  exact ready edge  tick phase
=======  ===============  ===============  ================  ================
all      27 of 30 (90%)   28 of 30         28 of 30          29 of 30
                          (93.3%)          (93.3%)           (96.7%)
control  17 of 20 (85%)   17 of 20 (85%)   18 of 20 (90%)    18 of 20 (90%)
=======  ===============  ===============  ================  ================

In the long-tick run, mutant 31 is caught by ``test=violations``, and 4,
22, 95, 97 and 98 survive. That run compiled the bench before a last edit
of a comment and a local variable in the long-tick phase.
``test=violations`` gives the same output line for line with and without
that edit, on the RTL and on ``mutated.v`` with no mutant and with mutant
31.

The same command at ``-j 4``, with the exact check of the ready edge in
``test=test_mode``, passed lock, design, bench (17 items, 332 s) and
mutants (902 s). Mutant 95 is caught by ``test=test_mode``, as in
``mutants/runs/95.log``::

    ERROR at 2728.810 ns: emu_cmd_ready first sampled high at emu_clk edge 3 in test mode and 5 in functional mode, not 4 and 6

Mutants 4, 22, 97 and 98 survive, and the tool proved two mutants of each
draw equivalent, as before. ``test=test_mode`` on the RTL prints edges 4
and 6 and ends BENCH PASS in that run.

The same command at ``-j 3``, with the tick phase, passed lock (2 items),
design (14 items), bench (17 items, 644 s) and mutants (1,459 s)::

    PASS  mutants      2 of 2 items passed, 1459 s
            note: survivor 4 (all): rtl/cce_rx_port.sv:162: bit 0 of 'credit[c]' stuck at 0, in the logic of u_rx_port.above_option (Yosys's $memrd_v2, pin DATA, bit 0 of 6)
            note: survivor 97 (control): rtl/cce_dir_bank.sv:486: g_bank[3].u_dir_bank.s6_checked stuck at 1 as the condition of 'if (s6_checked) begin', in the logic of g_bank[3].u_dir_bank.recent_entry
            note: survivor 98 (control): rtl/cce_txn_table.sv:249: bit 0 of a constant inverted in 'lost_bits[t] <= 1'b0;', in the logic of u_txn_table.age
    figures: bench_tx_flits_per_kcycle=1000 bench_rx_flits_per_kcycle=1000 bench_dir_updates_per_kcycle=4161 bench_bank_holds_per_kcycle=47 bench_cycles=13023

Its ``mutants.csv`` lists mutant 22 as caught by ``test=violations``, and
the tool proved two mutants of each draw equivalent, as before. The
workload run still reads 1,000 TX and 1,000 RX flits per kcycle.

Not run: coverage, gate-level simulation and the rest of the sign-off. The
edge test changes no stimulus outside ``test=violations``, and the exact
ready edge changes no stimulus at all. The tick phase runs after every
other part of the timeout test, from its own power-on.
