Stale timeout offer after a tag is reused
=========================================

The transaction table offers one expired tag at a time to the receive
decoder (``timeout_valid``, ``timeout_tag``). The decoder puts the offer in
position 0 of the next group that it loads into E2, and the table looks the
tag up when that group moves on to E3. A tag that is still open then gives a
``KIND_TIMEOUT`` message, and a tag that is no longer open gives nothing.

The take clears the tag's lost bit but leaves its age at 3. When a bank hold
keeps the group in E2 across a tick, the tick sets the lost bit again and the
quarter search can load a second offer of the same tag. If that offer is
loaded in the cycle before the first lookup completes or in that cycle, it
outlives the request. The late answer of the lost request frees the tag, the
generator opens it again for a new request, and the second timeout's lookup
then finds the tag open. The new request is declared lost at once: a
lost-snoop violation with its own channel and opcode, ``VIOL_LOST`` rises,
and its answer is then taken as a late answer. The interface gives every
request 3 to 4 ticks (Whitecap-CCE interface, Timeout).

The fix in ``eco/cce_txn_table.patch`` cancels an offer whose tag is opened
again, both while it is offered and while its lookup waits in E2.

Test
----

The stale offer phase ends the edge link's timeout test (run
``test=violations``), from its own power-on, in the host role with memory
requests only (``GEN_MIX`` 0x20F). The bench changes are
``tb/cce_tb_stale.sv``, included at the end of ``cce_tb_edges``, and small
hooks in ``tb/cce_tb_edges.sv`` (fate mode 9, the watched events, the bank of
the one-bank requests, the text of the first error) and
``tb/cce_tb_tests.sv`` (that text in the BENCH FAIL line).
``tb/cce_tb_peer.sv`` is not changed.

Setup. With ``TIMEOUT_TICK`` at 16 and one M2S credit every eight cycles,
every even request is left unanswered and every odd one is answered, until
all 128 even tags are held by lost requests. The request on tag 78 then gets
its late answer. Tag 78 is the only free even tag from then on, so the
generator opens it in the first cycle in which it is free again, and no even
request can open while it is held.

Passes. Each pass writes ``TIMEOUT_TICK`` and new seeds, starts a flood of
four peer requests to bank 5 every fourth cycle, which keeps that bank's
queue full and holds every group in E3 for up to four cycles, and starts the
generator. The first request on tag 78 gets its answer a fixed lead after
it was sent, near its timeout, and every later request on tag 78 and every
odd request is answered 3 cycles after it was sent, well before its own
timeout. A MemWr on tag 78 is answered at once, since the peer cannot tell
whether its completion lands before the timeout. There are 84 passes:
``TIMEOUT_TICK`` 5, 6 and 7, each with leads from 4 ticks minus 3 to 4 ticks
plus 10 cycles, every lead twice with the second flood one cycle longer
before the start, and new seeds in every pass.

Checks, from the ports only:

* The events of tag 78 in a pass are either none (the answer beat the
  timeout) or exactly the first request's loss (class 2, M2S) and then its
  late answer (class 0, S2M). Any other violation of tag 78 fails and names
  the reused request.
* ``VIOL_LOST`` rises by the number of first requests seen lost.
* ``OPEN_TAGS`` is 0 and ``EVT_DROPS`` 0 at the end.
* At least half of the passes without a MemWr must have lost the first
  request, given its late answer and opened tag 78 again. Otherwise the
  stimulus has drifted and the phase fails.

The phase adds 51 us of simulated time to ``test=violations`` (``$finish``
at 160 us, 109 us before).

Cycle trace
-----------

A scratch copy of the table with the fix and the mutation behind plusargs
and a trace of tag 78 (not kept) gave this on the release RTL, in the table's
own cycles, for the first failing pass below (``TIMEOUT_TICK`` 6, bench
edge cycle 19375 for the new request):

=======  =========================================================================
cycle    tag 78
=======  =========================================================================
57926    first request opens
57930    tick, age 1; further ticks at 57936 and 57942 give ages 2 and 3
57948    tick at age 3: lost bit set
57952    offered by the quarter 1 search of the cycle before
57953    first offer taken with a half-0 lookup, which waits in E2
57954    tick while E3 is held: lost bit set again, age still 3
57955    first lookup done (``KIND_TIMEOUT``, tag closed and retired); the
         quarter 1 search loads a second offer; E2 loads the group of the late
         answer
57956    late answer's lookup done: tag freed; second offer valid
57957    second offer taken as soon as it is armed, its lookup waits in E2
57958    generator opens tag 78 for the new request while E3 is held
57959    second lookup done with tag 78 open: ``KIND_TIMEOUT`` for the new
         request, which is declared lost 1 cycle after it opened
=======  =========================================================================

The two holds are one cycle each. With ``TIMEOUT_TICK`` 6 the first offer is
taken one tick less a cycle after the loss, so the next tick falls in the
first hold, and the second offer is loaded in the cycle of the first lookup.

Results
-------

The bench was built with Verilator 5.046 at ``-O0`` (the options of the
build below) once with ``rtl/`` as committed and once with
``rtl/cce_txn_table.sv`` replaced by the patched copy
(``patch -p1 < eco/cce_txn_table.patch`` on a copy of ``rtl/``). Every run
used ``+verilator+seed+1 +period_ns=1``.

=========================  ==============  ===============================
run                        release RTL     patched RTL
=========================  ==============  ===============================
``test=violations``        BENCH FAIL      BENCH PASS
the other eleven runs      BENCH PASS      BENCH PASS
=========================  ==============  ===============================

On the release RTL two of the 84 passes reach the fault, one with ``TIMEOUT_TICK`` 6 and one with 7::

    ERROR at 127983.810 ns, edge cycle 19411: stale offer: request declared lost before its own timeout, tag 78 (violation d0538014) seen 36 cycles after the tag was reused by the request sent at 19375, 32 cycles after the first request, lost, was sent
    ERROR at 127988.810 ns, edge cycle 19416: stale offer: answer taken as a late answer, tag 78 (violation 985386d0) seen 41 cycles after the tag was reused by the request sent at 19375, 32 cycles after the first request, lost, was sent
    ERROR at 154038.810 ns, edge cycle 45466: stale offer: request declared lost before its own timeout, tag 78 (violation d0538053) seen 35 cycles after the tag was reused by the request sent at 45431, 36 cycles after the first request, lost, was sent
    ERROR at 154043.810 ns, edge cycle 45471: stale offer: answer taken as a late answer, tag 78 (violation 98938773) seen 40 cycles after the tag was reused by the request sent at 45431, 36 cycles after the first request, lost, was sent
    ERROR at 159654.770 ns, edge cycle 51082: stale offer: VIOL_LOST rose by 76 in 84 passes with 74 first requests lost
    stale offer: 84 passes, 5 with a MemWr answered at once, first request lost and late answer seen in 74, tag 78 opened again after it in 74, 4 wrong violations
    ERROR at 159710.770 ns: edge test timeout: 5 errors, the first: stale offer: request declared lost before its own timeout, tag 78 (violation d0538014) seen 36 cycles after the tag was reused by the request sent at 19375, 32 cycles after the first request, lost, was sent
    BENCH FAIL: 1 errors, the first: edge test timeout: 5 errors, the first: stale offer: request declared lost before its own timeout, tag 78 (violation d0538014) seen 36 cycles after the tag was reused by the request sent at 19375, 32 cycles after the first request, lost, was sent

On the patched RTL::

    stale offer: 84 passes, 4 with a MemWr answered at once, first request lost and late answer seen in 75, tag 78 opened again after it in 75, 0 wrong violations
    BENCH PASS

Mutant 98
---------

Mutant 98 sets the age enable of tag 78 at its take, so the age wraps from 3
to 0. It changes only the second offer: with the mutant a tick between the
take and the lookup raises the age to 1, and no second offer is made. On the
patched RTL a second offer is either taken after the lookup has closed the
tag, and dropped, or cancelled when the tag is opened again. All that it
changes is that it takes an offer and position 0 of one group, with a half-0
lookup, for a tag that gives no message.

The phase reaches this: in the traced copy with the fix, tag 78 was taken 9
times while not open, against 4 with the fix and the mutant (the other 4 are
offers that their answer overtook). The printed output of
``test=violations`` is the same line for line with and without the mutant
on the patched RTL, and both end BENCH PASS, so the mutant survives.

No check can catch it from the interface. The extra take can delay the
messages that follow in the buffer by a group, add a ``BANK_HOLDS`` count
when one of them is a lookup of the same half, and delay the offer of
another expired tag, which can change whether that tag's timeout or its
answer is taken first. The interface states none of these under a bank
hold: it gives no verdict latency under a bank or table-half conflict, and
a timeout that its answer overtakes is dropped whenever that happens.
Nothing in the interface says that a tag is offered twice, so a check that
needs the second offer would hold a correct block that never makes it to
the RTL's own timing.

Not run
-------

The sign-off (``signoff run``) with its own bench options, coverage and the
mutant draw were not run, so the run times at the sign-off's options are not
measured. The literal mutant 98 (the release run's ``mutated.v``) was not
run: the mutation was applied by hand to the patched table in the scratch
copy. The edge test's other phases were not changed.
