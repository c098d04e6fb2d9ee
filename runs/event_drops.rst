Event drops with the event FIFO nearly empty
============================================

The verdict log (``rtl/cce_log.sv``) takes the violations of one core_clk
cycle, at most one per bank, as a group. Its event queue holds two groups
and writes one event a cycle from the older one, lowest bank first. A group
that arrives while both places are still taken after that cycle's event is
dropped whole. The log adds the size of a dropped group, and one for an
event that finds the FIFO full, to a four-bit count per cycle (at most 7 at
six banks, so it cannot overflow), which the register block adds to the
32-bit ``EVT_DROPS`` counter. A dropped group is therefore counted per
violation, and the counter wraps like every other counter.

The interface gave only a full event FIFO as a cause of a dropped event.
The first version of the tick phase test lost one event after 16
violations with the FIFO nearly empty, because its late answers came in
consecutive flits (``mutants_r7.rst``, mutant 22). The RTL is frozen, so
the interface now states the RTL's rule (Whitecap-CCE interface, Verdict
log and events), and the register table gives ``EVT_DROPS`` as the count of
violations whose event was dropped. The rule gives no latency from a
verdict to its event.

Test
----

The event queue phase ends the edge link's timeout test (run
``test=violations``) from its own power-on, in the host role with the
generator stopped and ``CTRL.event_enable`` set. Every violation is a D2H
RdShared on a device-attached memory line, which is an illegal transition
that changes no entry and gets no answer. The messages of one flit go to
distinct banks, so their verdicts fall in one cycle, and consecutive flits
give consecutive cycles. The bench applies the rule to the cycles in which
the messages left and predicts the events in order and the drops. For each
burst it checks every event word in order against that prediction, and the
rise of ``EVT_DROPS`` and ``VIOL_ILLEGAL``, so that events and drops add up
to the violations. ``LOG_DROPS`` must stay zero.

=====================  ===========================================
burst                  flits in consecutive cycles
=====================  ===========================================
one a cycle            60 of one violation, none may be dropped
four a cycle           8 of four, at least one group dropped
two a cycle            12 of two
random flits, 4 times  15 of 0 to 4 violations, the first of 3
=====================  ===========================================

Each burst writes at most 60 events after the event port has taken those
of the last one, so the 64-entry FIFO never fills, and no marker is given.
On the RTL the phase prints::

    event queue, one a cycle: 60 violations in 60 cycles, 60 events, 0 dropped
    event queue, four a cycle: 32 violations in 8 cycles, 12 events, 20 dropped
    event queue, two a cycle: 24 violations in 12 cycles, 14 events, 10 dropped
    event queue, random flits 0: 28 violations in 15 cycles, 17 events, 11 dropped
    event queue, random flits 1: 27 violations in 14 cycles, 19 events, 8 dropped
    event queue, random flits 2: 39 violations in 15 cycles, 21 events, 18 dropped
    event queue, random flits 3: 31 violations in 15 cycles, 19 events, 12 dropped

The phase adds about 2,700 cycles to ``test=violations`` (``$finish`` at
109 us, 106 us before).

Runs
----

The bench was first built with Verilator 5.046 and the tool's bench options
at ``-O0``, with ``+verilator+seed+1 +period_ns=1`` as the tool runs it, on
the RTL and on two altered copies of ``cce_log.sv`` that are not kept. One
counts a dropped group as one drop. The other drops a group that arrives
while two groups waited at the start of its cycle, although the older one
leaves in that cycle.

=====================================================  ==========================================
run                                                    result
=====================================================  ==========================================
``test=violations``, RTL                               BENCH PASS
``test=violations``, a dropped group counted once      BENCH FAIL, first in the four a cycle
                                                       burst (``EVT_DROPS`` rose by 5, expected 20)
``test=violations``, a group dropped before the        BENCH FAIL, first in the four a cycle
older one leaves                                       burst (event 8 is ``80544151``, expected
                                                       ``80538372``)
=====================================================  ==========================================

``signoff run signoff/whitecap_cce.toml -j 3 --only
lock,design,bench,coverage,mutants`` (signoff 1.6d) at ``ea0879a`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        17 of 17 items passed, 559 s
    PASS  coverage     7 of 7 items passed, 562 s
    PASS  mutants      2 of 2 items passed, 1206 s
            note: survivor 4 (all): rtl/cce_rx_port.sv:162: bit 0 of 'credit[c]' stuck at 0, in the logic of u_rx_port.above_option (Yosys's $memrd_v2, pin DATA, bit 0 of 6)
            note: survivor 97 (control): rtl/cce_dir_bank.sv:486: g_bank[3].u_dir_bank.s6_checked stuck at 1 as the condition of 'if (s6_checked) begin', in the logic of g_bank[3].u_dir_bank.recent_entry
            note: survivor 98 (control): rtl/cce_txn_table.sv:249: bit 0 of a constant inverted in 'lost_bits[t] <= 1'b0;', in the logic of u_txn_table.age
    figures: bench_tx_flits_per_kcycle=1000 bench_rx_flits_per_kcycle=1000 bench_dir_updates_per_kcycle=4161 bench_bank_holds_per_kcycle=47 bench_cycles=13023

=================================  ======================  ======================
figure                             before, run table row   event queue phase
=================================  ======================  ======================
bench items                        17 of 17 (p)            17 of 17
TX, RX flits per kcycle            1,000, 1,000 (p)        1,000, 1,000
line, branch coverage              99.60%, 99.32% (n)      99.60%, 99.32%
mutants, all draw                  29 of 30 (p)            29 of 30
mutants, control draw              18 of 20 (p)            18 of 20
=================================  ======================  ======================

Run (p) of the run table did not measure coverage, so the coverage before
is that of run (n). The run's ``test=violations`` log prints the seven event queue lines
quoted above and ends BENCH PASS. The draw's two mutants
in ``cce_log`` (10 and 104) lie in the record path and are caught by
``test=test_mode`` as before.

Not run: gate-level simulation of the bench, every layout and timing check,
and ``make signoff``. The phase gives no marker command, never fills the
FIFO and never makes more than four violations in one cycle, so the
marker's hold, a FIFO-full drop inside a burst and groups of five or six
are not tested against the rule. No mutant of the drawn sets lies in the
event queue.
