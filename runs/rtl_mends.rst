Five RTL mends of release 1.4
=============================

Five faults seen at the ports of release 1.3's RTL were mended in the
sources, each with a bench phase that fails on the old RTL and passes on the
new. All bench runs below are `make bench` (lock, design, bench) at 2 or 3
jobs, each in a clone of its own.

Causes and mends
----------------

1. Device role, request ahead of a snoop answer (`cce_gen`). A bank pushes
   a snoop's answer in the cycle in which it writes the line's mark, and the
   answer spends one cycle in the response queue's compaction register before
   the queue count sees it. A request built from the new mark could issue in
   that cycle. The device role's slot test now also waits for an empty
   compaction register (`q1_empty`, one flop). No other cycle was found in
   which an answer lies between the bank and the count.
2. Role change with messages in flight (`cce_rx_port`, top). The RX buffer,
   decoder and directory banks read `CTRL.role` directly. They now take the
   RX port's granted role, which changes only at the regrant, and the
   regrant also waits for an empty RX pipeline and empty bank queues
   (registered). From the edge after the change the credit counters hold
   zero, so a message on an old credit is ignored. Three flops.
3. `hrst_n` alone repeats the last core-side write (`cce_regs`). The crossing
   reset cleared `req_core` on the free-running clock while
   `ack_toggle_core`, on region 4's gated clock, kept its value until the
   region woke, and `serve` was not qualified by the crossing reset. `serve`
   now is, and region 4 wakes within the reset (`reg_busy` holds the crossing
   reset), so both halves clear before it ends.
4. OKAY with 0 after `core_rst_n` near the end of a read (`cce_regs`).
   `core_rdata` was cleared by the core reset while the hclk side could
   still take it. It now has no reset and loads only on a served read.
5. Generator sources repeating each other at the reset seeds (`cce_gen`,
   `cce_regs`). The sources step one right-shifting LFSR, so 0x2 and 0x4
   reach 0x1 in one and two steps and sources 1 and 3 drew the lines that
   source 0 had drawn 5 to 11 cycles before, while still open. The reset
   seeds are now 0x1, 0x80A4_85A3, 0x8020_8402 and 0x0010_04B1, 2^30 steps
   apart on the sequence (period 2^32 - 1), and a zero seed loads its
   source's reset seed. A mend with one polynomial per source was tried
   first and dropped, since it changed every run's stream; the reset values
   change only the runs that keep them.

Bench phases
------------

==============================  ====================  ================================================
phase                           run                   checks
==============================  ====================  ================================================
``snoop_after_grant``           ``test=device``       the host snoops each line as it grants it for
                                                      8,000 cycles; a device request that leaves
                                                      before the snoop's answer must be legal for the
                                                      state before the snoop (checked in every device
                                                      run)
``role_change_sweep``           ``test=conflicts``    50 role changes against two flits of requests
                                                      on one bank, the write posted from 26 to 2
                                                      cycles before the first flit, both directions
``hrst_after_core_write``       ``test=reset_emu``    ``hrst_n`` at 0.1, 0.9, 1.7 and 2.5 ns after an
                                                      hclk edge, region 4 asleep, after an AHB write
                                                      that an emulator command overwrote
``core_reset_near_read_end``    ``test=reset_core``   ``core_rst_n`` at 13 leads from 3.0 to 9.0 ns
                                                      before the end of a ``SEED0`` read: ERROR or the
                                                      written value
``reset_seed_rate``             ``test=conflicts``    the plan's peer at the reset seeds, 4,000 cycles
                                                      after 1,000: at least 4,000 directory updates
                                                      per 1,000 cycles
==============================  ====================  ================================================

The reset seed rate phase measures 4,000 cycles instead of 8,000 to keep the
bench's runs short; the two RTLs differ there by 7% (3,865 against 4,166).

Results
-------

The final bench (``e170ee2``) on release 1.3's RTL: bench 6 of 17, every
run failing first on the new reset values (``SEED after reset: register 014
reads 00000002, expected 80a485a3``), and further::

  test=device      device request op 01 line 05a5 sent ahead of the answer to snoop tag 202, illegal for the state 2 before the snoop
  test=conflicts   reset seeds: 3865 directory updates per 1000 cycles over 4024 cycles
  test=conflicts   message 02 on channel 3 that the host does not send
  test=reset_core  SEED0 read with core_rst_n 4.5 ns before its end: OKAY with 00000000, written 925ad1ae
  test=reset_emu   SEED0 after hrst_n at 0.1 ns with region 4 asleep: register 010 reads 5628e069, expected 07e887ed
  test=reset_emu   SEED0 after hrst_n at 0.9 ns with region 4 asleep: register 010 reads d2a96ce6, expected 9a76f3b9

Before the reset values changed, the same phases on the old RTL failed on
their own: ``test=conflicts`` 54 errors (``role change to device, write
posted -14 cycles after the first flit: 0 requests checked, 0 answered in
the old role, 8 violations``), ``test=reset_core`` 8 errors,
``test=reset_emu`` 4 errors (one for each ``hrst_n`` offset).

On the new RTL: bench 17 of 17 (TX and RX 1,000 flits per kcycle, 4,161
directory updates in the workload run, which writes its own seeds), faults 1
of 1 (the stale offer fault fails ``test=violations``)::

  reset seeds: 4166 directory updates per 1000 cycles over 4024 cycles
  role change sweep: toward the device 12 cases none taken, 13 all; toward the host 12 and 13
  3709 snoops after a grant, 1 device requests sent ahead of a snoop answer on their line

The one request ahead of a snoop answer was built before the snoop reached
its line, from the state before it, which the interface allows.

Two earlier phases and the new reset values
-------------------------------------------

The tick phase of ``test=violations`` runs at the reset seeds, and with the
new ones its watched requests fell only on even cycles, so none went out in
the cycle in which the swept ``TIMEOUT_TICK`` lands and the tick seemed not
to move. The phase now writes seeds 1 to 4 and gives release 1.3's lines
again, 112 cycles later for the four writes. Mutant 22 applied by hand to a
copy of the RTL still fails it (``tick by 389 with TIMEOUT_TICK 29, after
389 with 28``).

The stale offer phase retires its tags at the reset seeds. With the new
ones, one of its 84 passes (``TIMEOUT_TICK`` 5, answer lead 17) failed:
``answer taken as a late answer, tag 78 (violation 98938015)``. A trace of
the table showed the timeout taken one cycle before the answer arrived, so
the answer was late and both violations were right, but the late answer
was checked by bank 0 (its place) and the timeout by bank 5, its line's
bank, which the phase floods, so the late answer's event came five cycles
before the loss's. The phase required the loss first, which the interface
does not promise. It now takes the two in either order, each once and each
with the first request's line, and its setup writes seeds 1 to 4. With the
setup at the new reset seeds the corrected phase passes (70 of 84 passes
with the first request lost and its late answer seen, 0 wrong violations);
with seeds 1 to 4, 75 of 84, as in release 1.3.
