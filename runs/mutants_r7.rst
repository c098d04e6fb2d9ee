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
caught. Mutants 4 and 97 are equivalent. Mutants 22 and 98 change only
timing that the interface specification leaves free, and stay survivors.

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

Mutants 22 and 98: timing that the specification leaves free
-------------------------------------------------------------

Mutant 22 changes the least significant term of the tick compare
``tick_count >= TIMEOUT_TICK``. It differs only when ``tick_count`` is one
above an even ``TIMEOUT_TICK``. The counter restarts at 1 on every tick
and never passes ``TIMEOUT_TICK`` unless the register is written with a
lower value. The mutant then ticks one cycle later, once. The
specification gives only the 3 to 4 tick window of a loss and no tick phase
across a write, so no port check follows from it.

The RTL's behaviour is simple to state. A write that sets ``TIMEOUT_TICK``
at or below the number of cycles since the last tick gives a tick in the
first cycle with the new value, and the ticks run from there. The rule is
not added to the specification, because it needs that cycle, and a
register write reaches the core through the register crossing, whose
latency the specification does not give to the cycle. A check would also
need a port event tied to the tick to the cycle, over a sweep of write
phases, so that one write lands on the count one above the new value. It
was not attempted.

Mutant 98 raises the age of tag 78 when its timeout is taken, from 3 to
0, where the RTL keeps it at 3. The age of a taken tag matters only if a
tick falls between the take and the table lookup, which a bank conflict can
hold back. The RTL then marks the tag expired again and offers a second
timeout for it, which the crossbar drops because the lookup has closed the
tag. The mutant does not make that second offer. The only difference at
the ports is the group position in E2 that the dropped timeout takes
behind a bank hold, and the verdict latency that the specification states
does not apply under a bank conflict.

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

``signoff run signoff/whitecap_cce.toml -j 6 --only
lock,design,bench,mutants`` (signoff 1.6d) passed lock, design, bench (12
runs, 128 s) and mutants (612 s). The draw is the release run's, and every
mutant keeps its number:

=======  ====================  ====================  ====================
draw     release 1.0           long-tick phase       exact ready edge
=======  ====================  ====================  ====================
all      27 of 30 (90%)        28 of 30 (93.3%)      28 of 30 (93.3%)
control  17 of 20 (85%)        17 of 20 (85%)        18 of 20 (90%)
=======  ====================  ====================  ====================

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

Not run: coverage, gate-level simulation and the rest of the sign-off. The
edge test changes no stimulus outside ``test=violations``, and the exact
ready edge changes no stimulus at all.
