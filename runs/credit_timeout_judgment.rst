Credit timeout: snoops sent just before their lost-snoop event
==============================================================

A host snoop opens its tag in the response queue and can wait there while
the link layer holds back H2D credit. If it waits past its timeout it is
declared lost there, and it is still sent once credit returns (Whitecap-CCE
interface, Timeout). Its answer is then a late answer. The lost-snoop event
crosses into ``emu_clk`` and reaches the peer some tens of core_clk cycles
after the verdict, so the snoop can be sent before its event arrives.

The peer of the testbench (``tb/cce_tb_peer.sv``) handled only the other
order. When the event came first, ``snoop_lost_in_queue`` found the tag not
allocated (``eng_alloc``), checked the H2D credit of the window, and set
``lost_before_sent`` so that the snoop was taken as a late one when it was
sent. When the snoop came first, the peer took it as a new request, set
``eng_alloc`` and answered it within ``answer_delay_max`` cycles as a
normal completion, which cleared ``eng_alloc`` again. The event that came
next was then judged in one of two wrong ways:

* ``eng_alloc`` was set, because the answer was still due or because the
  late answer had freed the tag and the engine had opened it again, so the
  event was not expected;
* the tag was still free, so ``snoop_lost_in_queue`` passed, the peer set
  ``lost_before_sent`` for a snoop that it had already seen, and the next
  request on that tag was taken for the late snoop ("sent late is not a
  snoop").

The late answer's own violation was not expected either, and the counters,
the log and the event tally then differed. The RTL follows the interface.
The committed ``test=credit_timeout`` gives credit back only well after the
timeouts of the waiting snoops, so none of its snoops left in that window.

Test
----

The pool-of-four pass of ``test=credit_timeout`` now ends with 16 holds of
H2D credit of three ticks plus 0 to 30 cycles, each followed by four cycles
of full credit and 150 to 250 cycles of the pool of four. Credit then comes
back near the timeouts of the snoops that wait for it.

On the bench as committed, with the RTL as committed and seed 1, the run
fails in the new phase. The peer sees SnpData tag 3 on
line ``0705`` at 25216.6 ns, answers it in the same cycle, and the
lost-snoop event for that snoop comes 32 cycles later::

    [25216.637 ns] engine sends chan 1 op 02 tag 3 line 0705 data 0000000000000000
    [25216.637 ns] peer sends chan 0 op 08 tag 3 line 0000 data 0000000000000000 (dev 0 host 0 sig 00000000)
    ERROR at 25248.810 ns: violation event c880c705 not expected
    ERROR at 25253.810 ns: violation event c200c705 not expected
    ERROR at 25263.810 ns: violation event c2010162 not expected
    ERROR at 25271.637 ns: engine request tag 4 op 04 line 0550 sent late is not a snoop
    ERROR at 25393.810 ns: violation event d1010550 not expected
    ERROR at 25404.637 ns: engine request tag 4 op 01 line 0195 sent after the engine declared it lost
    ...
    ERROR at 30770.770 ns: violations of class 2: register 054 reads 0000001f, expected 0000000c
    BENCH FAIL: 60 errors, the first: violation event c880c705 not expected

The first two lines come from ``+trace_line=705``. Seeds 2 to 5 fail the
same way.

Fix
---

When a host snoop is sent, the peer asks whether it may already be lost.
That is the case when, for some cycle of the last 200 (``EVENT_WAIT``), the
three ticks before it (less 20 cycles, as in the existing check) gave the
engine no more than 64 H2D credits, counting what it held at the start, and
when from the start of that window until the snoop left the engine never
kept H2D credit while it sent fewer than four messages. Two such cycles are
allowed for the credit pipeline. As host the response queue holds only H2D
messages and is sent in order, so while a snoop waits there the engine
sends four messages or uses all its H2D credit in every cycle.

Such a snoop gets no answer. Its lost-snoop verdict is expected when its
event comes, or when the peer closes it as timed out (its held grant is
released, a new request opens on its line, or 4 ticks plus 280 cycles have
passed), since the verdict may have come before the snoop was seen. The
peer then sends the late answer as for any lost request. Every other snoop
is judged as before, and an event for a snoop that does not meet the
condition is still not expected. The check in ``snoop_lost_in_queue`` that
fails when the H2D credit in the window would have let the snoop leave is
unchanged, for events that come before the snoop.

The ``VIOL_LOST`` check at the end of each pass counts two violations for
each of these snoops as well as for each snoop lost in the queue.

Runs
----

The table's first and last rows come from the bench built with Verilator
5.046 and the sign-off's bench options, run with ``+verilator+seed+1
+period_ns=1``. The twelve runs come from ``signoff run
signoff/whitecap_cce.toml --only design,bench -j 4`` on the clone, and on a
copy in which ``eco/cce_txn_table.patch`` is applied to
``rtl/cce_txn_table.sv``. Their times are the sign-off's simulation time of
all twelve runs together (``rtl_simulation_s``) on a shared machine. The
release 1.2 sign-off's bench check gave 7.2 s for the bench as committed.

========================================  ================  ==================
run                                       bench as          bench with the fix
                                          committed
========================================  ================  ==================
``test=credit_timeout``, new phase, RTL   BENCH FAIL (60)   BENCH PASS
twelve runs, RTL                          PASS (no phase)   12 PASS, 8.0 s
twelve runs, patched RTL                  not run           12 PASS, 10.4 s
``test=credit_timeout``, seeds 2 to 11    2 to 5 FAIL       10 PASS
========================================  ================  ==================

With the fix, seed 1 prints for the pool-of-four pass::

    [37770.770 ns] 13 snoops sent after three ticks short of H2D credit and left unanswered
    [37770.770 ns] 12 of their lost-snoop events came before the peer closed them, the soonest 3 cycles after the snoop

The patched RTL prints the same lines. The first two passes keep their
figures (13 snoops lost in the queue, no snoop left unanswered), and no
other run leaves a snoop unanswered.
``test=credit_timeout`` ends at 37,799 cycles (39,843 before the fix, with
the failing phase). Seeds 2 to 11 reach the case 5 to 14 times each, the
soonest event 1 to 18 cycles after its snoop.

Not run
-------

Seeds 6 to 11 were not run on the bench as committed. The mutants,
coverage and gate simulations were not run with the new bench. No RTL was
altered to show that the new condition fails a lost-snoop verdict given
with H2D credit to spare, so that side rests on the unchanged event check.
A snoop declared lost after it was sent and before its answer arrived is
accepted only when it meets the condition above.

Reference model
---------------

``model/cce_ref.py`` runs the directed cases only. The testbench binds each
case's engine requests with ``TIMEOUT_TICK`` at 0, and every bound request
opens once and closes at most once, so the model has no lost-request
verdict, no timeout offer and no reopened tag, and the rule that withdraws
a timeout offer for a reopened tag cannot arise in it. The model now
refuses a case with a nonzero timeout tick. The ten committed case files,
written again by the model, are byte-identical to ``tests/cases``.
