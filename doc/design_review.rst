Design review
=============

The plan was reviewed against the statement of work before design work, and
a second review of the plan added the S-cases. The review of the changed
architecture for the sustained update rate added the T-cases, and the review of
release 1.2's scan and trunk plan the U-cases. The review of ECO 2's
transaction-table fix added the V-cases. Each row gives the failing
case, its severity, the fix in the design, and the test or run that covers
it. The status column says whether that test or run has been run and passed
on the current design, by ``signoff run``. Bench runs are named by their plusargs.
Since the rate change the statuses refer to the bench of the changed
specification on the changed design.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - Two even-tag completions in one flit need two reads of one table half
       at E2, which has one read port; the second went on with no line.
     - serious
     - Each half serves one lookup a cycle; a flit holds at E2 for each extra
       lookup in one half. The generator opens at most one tag a cycle, even
       and odd in turn.
     - bench ``+test=conflicts`` (case r1_table_conflict: two, three and four completions in one half); ``+test=workload`` with completions in random order
     - passes
   * - R2
     - An isolated flit after idle found regions 2, 3 and 4 asleep at their
       first input edge.
     - serious
     - Each region wakes from a condition registered at Ek-2 by a flop that
       runs while it sleeps; region 2 samples ``rx_valid`` itself; enables
       fall after two idle cycles.
     - bench ``+test=conflicts`` (case r2_wake: gates closed, then one flit of four completions and flit pairs 1 to 3 cycles apart)
     - passes
   * - R3
     - Region 1 slept with requests open while bank results still had to
       write its line marks and response queue.
     - serious
     - Region 1 stays awake while region 3 is awake or a response waits.
     - bench ``+test=credit_stall`` (TX credit withheld in mid-traffic, generator stopped with requests open)
     - passes
   * - R4
     - SRAMs have no reset, and sleeping regions got no edge during reset.
     - serious
     - Enables forced on during core reset; 128-cycle sweep of every bank
       after release with ``rx_credit`` at zero and the generator idle.
     - bench ``+test=reset_core`` (reset while regions sleep, access in the first allowed cycle); gate-level runs from random SRAM contents
     - reset_core passes; gate-level not run
   * - R5
     - A reset of one side of a crossing corrupted the FIFO pointers or the
       AHB handshake.
     - serious
     - A reset of either side resets both sides; ready and valid low while
       either side is in reset; core-side AHB accesses get ERROR.
     - bench ``+test=reset_emu`` (each of emu_rst_n and hrst_n alone), ``+test=reset_all``
     - passes; no formal FIFO check
   * - R6
     - Three or four slots on one bank, and whole-flit holds that throttled
       the link and changed its rate with ``NUM_BANKS``.
     - serious
     - Bank queues taking several writes a cycle in slot order (four entries
       and two writes at first, six and three since the rate change, T3).
     - bench ``+test=conflicts`` (case r6_bank_conflict: three and four slots on one bank) and ``+test=workload`` at the built ``NUM_BANKS``
     - passes at 6 banks; rate at 8 and 9 banks not recorded
   * - R7
     - Four violations a cycle into a one-port log and a slow event FIFO.
     - serious
     - Up to four violations a record, a two-record buffer, counted drops.
     - bench ``+test=log_full`` (case r7_log: four violations a flit with AHB log reads)
     - passes
   * - R8
     - The directory floorplan fails at nine banks, and the first outline
       missed 52%.
     - serious at 9 banks
     - Outline from the measured area; three columns of three at nine banks.
     - floorplan check in CI; ``signoff run --early`` on the placed database
     - both pass at 6 banks (place r2); 9 banks not placed
   * - R9
     - Port registers held to the wrong mean arrival.
     - minor
     - Window stated against the mean of all core_clk flops, aimed at 35 ps.
     - ``signoff run --only timing`` port_skew items; per-region clock report
     - passes: port skew 26.9 ps against 30 ps in the whole sign-off run of
       route r1 (clocks 22 of 22)
   * - R10
     - With the write-back sampled at E8, a read three cycles behind missed
       it with a two-result forward.
     - minor
     - The SRAM samples the write-back at E7 from the result logic.
     - bank pipeline model (``make model``: write-back at E7 passes, at E8
       with two results gives the counterexample); bench ``+test=conflicts``
       (case r10_forward: same-line pairs at gaps of 1 to 4 cycles)
     - model and conflicts pass
   * - R11
     - IR feed points not stated, so a grid fed along every strap showed
       almost no drop.
     - risk
     - Feed points on the top straps at a 40 um pitch as the IR sources.
     - ``ir`` check with those sources
     - passes: 2.90% (20.3 mV) against 3% in the whole sign-off run of route
       r1, fed at the points that ``flow/pdn.tcl`` generates; ``make
       ir-feed`` holds the points to their straps

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - S1
     - A host snoop opened only a table entry, so a device request for the
       same line that arrived first was granted and the snoop answer then
       undid the grant.
     - serious
     - Host snoops pass through the line's bank, which records the open
       snoop and its tag before the snoop is sent; a grant checked while a
       snoop is open is held in the entry until the answer.
     - message model (``make model``, variant msg_grant_at_request); bench ``+test=violations`` and ``+test=workload`` (snoops crossing device requests)
     - model passes; bench runs pass
   * - S2
     - A core reset alone left the link layer's credit state out of step with
       the engine's in both directions.
     - serious
     - The interface requires the link layer to clear its credit state with
       ``core_rst_n`` and to wait for the engine's first RX credit grant.
     - bench ``+test=reset_core`` (core reset alone in mid-traffic, link layer credit state cleared)
     - passes
   * - S3
     - A snoop that is never answered was never flagged.
     - serious
     - Each open tag ages on a ``TIMEOUT_TICK`` tick; an expired tag goes
       through its bank as an internal message and is logged as lost.
     - bench ``+test=violations`` (snoop never answered, flagged at its timeout); message model with the timeout
     - passes
   * - S4
     - Responses had no guaranteed space, so they were lost or the link
       deadlocked.
     - serious
     - The peer may keep at most 48 requests open; the response queue holds
       64 entries (48 for the peer, 16 for host snoops); responses take TX
       slots and TX credit first; a tag opens only with its TX credit.
     - bench ``+test=credit_stall`` (tx_credit stopped for 60 cycles with 48 peer requests open)
     - passes
   * - S5
     - Regions 3 and 4 could sleep while they still had work: the reset sweep,
       and completions that wait for a table lookup.
     - serious
     - Region 3 awake for the whole sweep; region 4 awake while region 2 holds
       any message.
     - bench ``+test=conflicts`` (case r2_wake with the generator stopped) and ``+test=reset_core`` (legal stream right after the sweep)
     - passes
   * - S6
     - Six violations in one cycle, and the log took four.
     - serious
     - The log takes a violation from every bank each cycle, queues them per
       bank, and counts every one that it drops.
     - bench ``+test=violations`` (case six_violations: banks 0, 0, 1, 1 then 2 to 5)
     - passes

Review of the sustained-rate change
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - T1
     - A credit held for a host snoop from its open sat behind an answer
       without credit in the in-order response queue: with an H2D pool of
       four, four snoops held every credit and a grant at the head of the
       queue waited for good. With a large pool and credit held back past
       the timeout, queued snoops were declared lost and then sent.
     - serious
     - No credit is held for a particular message; the queue takes credit in
       order. A snoop opens only while the H2D credit left after the flit in
       flight exceeds the queue entries plus the snoops open and not yet
       sent. A snoop that still times out in the queue (credit held back for
       nearly three ticks) is sent later and its answer is a late answer, as
       the interface states.
     - bench ``+test=credit_stall`` (``tx_credit_mode`` 1, a pool of a few credits); ``+test=credit_timeout`` (TX credit held back past the timeout in both roles, then a host pass from a core reset with a link-layer pool of four credits per channel, also held back past the timeout; a snoop declared lost in the queue is accepted only with at most 64 H2D credits in the three ticks before its verdict, and must be sent later and answered late)
     - passes
   * - T2
     - Device role: a RdOwn in slot 0, built from the state after a snoop,
       left in the same flit as the snoop's RspIHitSE in slot 1. The peer
       checks slot 0 first and flagged a legal request.
     - serious
     - In the device role a new request waits for an empty response queue, as
       in the first specification. In the host role slot-0 requests go to
       memory lines and answers to cache lines, so they never share a
       line.
     - bench ``+test=device`` (the host snoops the engine's lines while the generator runs; a device flit with answers and a new request fails)
     - passes
   * - T3
     - The crossbar bound counted only four slots on one bank. Bank queues
       at a load near 0.7 also lack room in 5 to 9% of cycles, and a room
       rule of "three while it holds three" gave about 3.7 updates a
       cycle.
     - serious
     - The room rule is exact: a queue takes *k* while the entries held after
       the one read that cycle, plus *k*, are six or fewer. The depth is a
       package parameter, so eight entries can follow if the workload run
       falls short.
     - bench ``+test=workload`` (``dir_updates_per_kcycle``, ``BANK_HOLDS``); ``+test=conflicts`` (case r6_bank_conflict)
     - passes: 4,133 updates per 1,000 cycles and 1,000 flits each way
       with the peer's open limit of 48
   * - T4
     - A memory request waiting for slot 0 would have held the snoops behind
       it, so *s* fell to *m* and the rate to about 4.0 a cycle.
     - serious
     - A candidate that cannot open its tag in its cycle is dropped and the
       generator goes on with its next draw; the specification now says
       so.
     - bench ``+test=workload`` (``dir_updates_per_kcycle``)
     - passes: 4,133 updates per 1,000 cycles and 1,000 flits each way
       with the peer's open limit of 48
   * - T5
     - Table-half holds: snoops leave about ten cycles after they open and
       memory requests at once, so a flit pairs tags of either parity. A
       peer that answers four completions of random parity a flit limits
       RX to about 2.7 messages a cycle.
     - risk
     - None in the design: a second lookup a cycle per half would double the
       table's read ports. The rate of four a cycle is stated for a peer
       that answers in order.
     - bench ``+test=workload`` (``BANK_HOLDS`` in the steady window)
     - passes
   * - T6
     - Numbers that verification needs were missing: response-queue writes
       a cycle, slot order of queued messages, the order of answers of
       several banks in one cycle and of a snoop issue among the slots, and
       what happens to an answer lost above the open limit.
     - minor
     - The interface states them: one answer from every bank a cycle in bank
       order, slots filled in queue order from the lowest free one, the
       snoop issue offered after the four slots, and a lost answer dropped
       without a count.
     - bench ``+test=workload`` and ``+test=credit_stall`` (every answer once, in order)
     - passes
   * - T7
     - The 16 snoop entries of the response queue were sized by a rate of
       0.5 snoops a cycle; with memory requests off the rate is 1.
     - minor
     - The generator opens no snoop while 16 are open and not yet sent, and
       the specification sizes the entries by that count.
     - bench ``+test=credit_stall`` (TX credit stopped with the generator running)
     - passes
   * - T8
     - The area estimate took half a flop per stored bit for write and read
       selects, about a quarter to a half of what four-port queues and
       buffers need, so utilization would reach 59 to 61%, not 58%.
     - risk
     - A trial synthesis of the changed RTL replaces the estimate before the
       layout run.
     - ``make synth``: cells and flops against the frozen netlist
     - open: 121,004 cells and 20,173 flops against 95,509 and 17,368
       (19,580 um2 against 16,725 um2 with macros), about 64% utilization
       expected in the frozen outline

Review of the release 1.2 scan and trunk plan
---------------------------------------------

The plan for release 1.2 (chains stitched on the built clock tree in leaf
clusters, the trunk rule on M6 and M7 kept through the detailed route, held
port buffers and the 56 ps limit above the leaf level) was read against the
specification and the plan by a reviewer new to it, before the full run.
The U-cases are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - U1
     - The chain order rests on clock arrivals read on placement estimates before the
       trunk rule exists, and the 28 ps scan hold margin on global-route
       estimates. Release 1.1 lost 15.5 ps on such paths from estimates to
       extraction, so the ordering's gain and the buffer count may not hold on
       the routed block.
     - risk
     - The trunk rule is in place while the route stage repairs on its estimates,
       which removes the trunk width that the estimates saw and the detailed
       route did not draw. The scan paths are measured again on the extraction.
     - ``flow/scan_hold_cause.tcl`` on release 1.2's final database against
       ``reports/scan_hops.txt``; shift hold at FF in sign-off; skew and port
       offsets in the clock report
     - run: on route r8's detailed route the 877 scan paths moved by
       -0.8 ps on average from estimate to extraction (worst -15.2 ps); on
       release 1.2's clean run (route r11) the ECO stage added 124 hold
       buffers in shift on the extraction, after which shift hold read
       +10.9 ps, and the sign-off's shift hold at FF passed
   * - U2
     - ``doc/dft.rst`` described a 4 ps window on the cluster order that the code did
       not implement, and named 18,898 scan paths where the chains hold 20,075
       flop-to-flop paths.
     - minor
     - ``doc/dft.rst`` states the window of four clusters, the 12 um reach, the rule
       on the rise and the figures of the cause record.
     - reading against ``flow/stitch.tcl``
     - fixed
   * - U3
     - A cluster at the head of the window could be passed over until the walk came
       back, up to a band later, with a long wire back to it.
     - minor
     - A cluster passed over three times is taken next.
     - largest flop-to-flop distance and hops over 40 um in ``reports/scan_hops.txt``
     - fixed: 35 hops over 40 um, release 1.1 34
   * - U4
     - The emu_clk and hclk port buffers became ``BUFx6f``, which no clock slew repair
       could upsize, and they are held in place.
     - risk
     - ``BUFx6f`` is the foot of the clock buffer ladders of the clock tree and ECO
       stages.
     - clock report at SS, emu_clk and hclk tree buffer rows
     - passed on route r11: emu_clk tree buffers 27.2 ps, hclk 28.9 ps at SS
   * - U5
     - The 56 ps limit above the leaf level failed the clock report at every corner,
       where the target is set at SS only.
     - risk
     - The limit is judged at the slow corner; a miss is listed as pending with its
       figure.
     - ``make clock-report`` on release 1.2's final database; ``make clock-report-
       bad``
     - fixed in the check; route r11 passes it at every corner and mode
       (46.4 ps at SS)
   * - U6
     - The trunk rule's double spacing (0.064 um) is below the 0.072 um that the kit's
       spacing table asks next to a 0.16 um wire, and the final global route
       reserves one track where the detailed route needs about five.
     - risk
     - The rule gives the width only and the kit's spacing applies. M6 and M7 carry
       about 4% of their tracks in signals, and the detailed route is judged
       for markers near the west M6 pins.
     - detailed route marker count of route r8; trunk widths in the final database
     - run: route r11's detailed route and ECO route ended with 0
       markers and the sign-off's DRC passed. Of the 30 nets with the rule
       that the wire comparison read on the first detailed route, 28 run
       mostly on M6 and M7 (88% of their length), and 2 mostly below,
       where the rule sets no width (``clknet_0_clk_r3_root``, 71 of 72
       um; ``clknet_2_0_0_clock_free_root``, 40 of 64 um); every pin above
       the leaf level reads 46.4 ps or less at SS
   * - U7
     - The ECO stage moved clock buffers and routed them incrementally with the rule
       attached, the condition in which the global router drops rules, and
       never recomputed which nets span over 50 um.
     - risk
     - The trunk procedures are shared (``flow/trunk.tcl``); the ECO stage takes the
       rule off around its incremental route and recomputes the set after it.
     - ECO log for GRT-0273; clock nets over 50 um without the rule in ``5_eco.odb``
     - run on route r11: no GRT-0273 in the ECO log, the rule on the same
       39 nets after the ECO stage as after the route stage
   * - U8
     - The two emulator FIFO write-clock nets and the SRAM clock buffer nets drive no
       register clock pin in the global router's sense, so they route on M6 and
       M7 and reach their M4 pins by vias.
     - minor
     - ``doc/plan.rst`` states it; the nets keep minimum width.
     - layer lengths of those nets in the final database; hold at the FIFO write pins
       at FF
     - partly run: the sign-off's hold at FF passed on route r11; the
       layer lengths have not been read
   * - U9
     - The hand-off clock figures in ``doc/integration.rst``, its chain table and the
       README still gave release 1.1's flow.
     - minor
     - The chain table and the README follow the new flow; the integration figures are
       replaced from release 1.2's sign-off, and until then the README says
       they are release 1.1's.
     - ``make handoff handoff-check`` on release 1.2
     - run: the views of route r11 read back clean and
       ``doc/integration.rst`` gives its figures
   * - U10
     - No document gave the chain lengths and lockup count, and no check held the
       balance.
     - minor
     - ``doc/dft.rst`` gives them; the floorplan check fails unless chains 0 to 13
       differ by at most one flop.
     - ``make stitch-check-bad`` (chain 0 one flop short fails)
     - fixed: the bad case fails on chain_balance
   * - U11
     - The new bad case of the clock report matched its failure only when it came
       first on the FAILED line.
     - minor
     - The pattern matches it anywhere on the line.
     - ``make clock-report-bad``
     - fixed
   * - U12
     - The clock routing range was repeated in three stage scripts with nothing
       holding them equal.
     - minor
     - One procedure sets the range for the route, detailed route and ECO stages
       (``flow/trunk.tcl``).
     - reading
     - fixed

Review of ECO 2's timeout fix
-----------------------------

The fix was read against the interface (Timeout) and the table's other
sequences, and a unit bench of the table (``tests/txn_table``) was written
for it. The bench drives ``cce_txn_table`` alone with a model of the take,
E2 and E3 with random holds, bank closes, answers on time, late or never,
``TIMEOUT_TICK`` writes and core resets, and checks each timeout at E3
against the request that it was offered for. The review read the first form
of the patch. The final form also leaves the next offer to the search's next
pass when a take meets a withdrawal, and the unit bench was run again on it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - V1
     - The on-time answer overtakes the offer, the bank closes the tag and a
       new request opens it while the timeout is still offered or waits in E2:
       the timeout closes the new request.
     - serious
     - The offer is withdrawn when its tag opens, and a taken timeout whose
       tag opens is cancelled.
     - ``make eco2-txn-table``, and ``make eco2-txn-table-bad`` on release
       1.2's table
     - passes; the release table fails (``runs/eco2_stale_timeout.rst``)
   * - V2
     - A second offer made by a tick while the first timeout waits in E2
       outlives the request: the late answer frees the tag, the tag reopens
       and the second timeout declares the new request lost.
     - serious
     - As V1.
     - bench ``+test=violations`` (stale offer phase) on the patched copy
     - passes; fails on release 1.2's RTL
   * - V3
     - A late answer frees the tag in the cycle of the stale offer's take.
     - serious
     - The taken timeout is cancelled if the tag reopens before it leaves E2.
     - ``make eco2-txn-table``; the stale offer phase's failing passes on
       release 1.2 take the offer one cycle after the late answer
     - passes
   * - V4
     - The take, a tick and the reopening fall in one cycle.
     - minor
     - The opening has priority in the tag state, and the take is cancelled.
     - ``make eco2-txn-table`` (random; not aimed at the cycle)
     - passes
   * - V5
     - A core reset or a ``TIMEOUT_TICK`` write falls inside the sequence.
     - minor
     - Every register of the fix is reset. ``pending_row`` is not, and counts
       only with ``pending_timeout``.
     - ``make eco2-txn-table`` (resets and writes at random)
     - passes; no four-state run of this case
   * - V6
     - A live timeout could be withdrawn or cancelled, so that a late request
       is never declared lost.
     - serious
     - Each term needs ``open_valid`` for exactly the offered or waiting tag,
       and ``alloc_tag`` is always a free tag.
     - ``make eco2-txn-table`` (no live offer withdrawn or cancelled); bench
       ``+test=violations`` and ``+test=credit_timeout`` (lost requests at
       their time)
     - passes
   * - V7
     - A cancelled timeout still takes group position 0 and its half's table
       read.
     - minor
     - None: the cost equals that of a timeout overtaken by its answer, which
       the interface drops.
     - reading
     - accepted
   * - V8
     - ``OPEN_TAGS`` or region 4's clock gating with a cancelled lookup.
     - minor
     - ``lookup_open`` is 0, so nothing is counted; region 4 is woken by
       region 2's busy signal and by the opening.
     - ``make eco2-txn-table`` (``open_tags`` each cycle); gating by reading
     - passes
   * - V9
     - The interface gave an expired tag at most three more cycles to be
       taken, which holds for one tag alone: the search offers one tag at a
       time, a quarter of the tags a cycle.
     - minor
     - The interface (Timeout) states the wait as it is.
     - reading
     - fixed
   * - V10
     - The fix's comment named only the late answer.
     - minor
     - It names the answer on time or late.
     - reading
     - fixed
   * - V11
     - The new terms lengthen the paths into ``timeout_valid`` and
       ``lookup_pending``.
     - serious
     - The compares use registers alone, and the late nets enter one AO32 and
       one AOI21 ahead of the register.
     - ECO 2's route and the sign-off's timing (``runs/eco2_route.rst``)
     - passes: +38.2 ps worst at the three registers after route r4, and
       the block's setup and hold as release 1.2's
