Route r2
========

Route r2 is the second full pass to GDS: the RTL of ``813950c`` with the
regional gates forced open during core reset, and the flow fixes that the
ECO on route r1 proved, moved into the main stages. It ran ``make signoff``
at 8 threads through the final database and the project's own checks; the
whole ``signoff run`` was started by hand beside the own checks, to save
their 20 minutes, with ``--record --out build/signoff/r2``.

Changes from route r1
---------------------

- Placement splits the tie cells of every threshold flavour (346 TIELO and
  663 TIEHI LVT copies; route r1 had one of each feeding 259 pins).
- Stitching adds a port buffer at every scan input that has none (16 this
  time, since placement left every scan input unbuffered).
- The clock tree as in the clock tree record of route r2 (gates halfway to
  their regions, head buffers, strongest ICG, clusters of 24, slew resizing,
  the padding rule).
- Global route repairs hold in shift mode as well as functional mode, at an
  8 ps margin (a 15 ps margin faced 4,864 endpoints and had not finished its
  first pass after 25 minutes, so it was stopped).
- The detailed route renames nets that share an instance's name before it
  writes the database, so the extraction keeps every clock net.

Stages
------

==============  =====================================================================
stage           result
==============  =====================================================================
placement       103,073 instances, cells and taps 14,332 um2, 52.57% of the core
clock tree      928 clock buffers; estimated worst sink 345.7 ps, skew 59.2 ps
global route    func hold 347 buffers, shift hold 1,162 buffers, 42 setup buffers and
                116 resized; overflow 0; setup +1.06 ps, hold +4.10 ps (estimates)
detailed route  0 markers after 8 iterations (26,157 after the first), 41 min, 19.6 GB
==============  =====================================================================

Clock report on the routed block
--------------------------------

``make clock-report`` on the final database's own extraction (func; shift
gives the same regional figures):

======  ==========  =========  =========  ===========  ============  ===============
corner  worst sink  mean       skew       port offset  clock pins    tree pins > 60
======  ==========  =========  =========  ===========  ============  ===============
SS      356.8 ps    316.4 ps   74.9 ps    33.8 ps      51.8 ps       67, worst 97.7 ps
TT      291.6       251.9      68.7       33.1         50.1          58, worst 96.6
FF      259.5       219.3      67.0       33.5         50.6          61, worst 101.6
======  ==========  =========  =========  ===========  ============  ===============

Against route r1 the clock pins now stay under 60 ps at every corner (64.5 ps
at SS before) and the pins over 60 ps in the tree fell from 268 to 67
(worst 136 to 98 ps, all at leaf buffer inputs and SRAM clock buffers).
The worst sink moved the other way, from 348.8 to 356.8 ps at SS, over the
350 ps limit: the gates halfway from the pin save trunk slew but add a head
buffer level, and region 1's far corner is the latest sink. The tree's
attempts are listed in the clock tree record; none of the five builds met
both the insertion limit and the clock path slew limit on estimates.

The report fails at every corner: insertion at SS, and the clock path slew
limit at all three.

Own checks
----------

=====================  ======================================================
check                  result
=====================  ======================================================
``vt-share``           100,810 cells, 1,129 SLVT (1.12%, limit 28%)
``ir-feed``            44 points on their straps (24 VDD, 20 VSS), none
                       farther than 40 um
``scan-shift``         16 chains, 17,290 flops, 2,446 cycles at 100 MHz, pass
``xprop``              see the sign-off excerpt
``clock-report``       fails as above
=====================  ======================================================

Sign-off
--------

``runs/signoff_r2.txt`` keeps the verdict lines; ``runs/signoff.csv`` the
figures. The run ends SIGNOFF FAIL only because the pending row for the
unbuffered scan inputs no longer has anything under it; every other miss is
open under a pending row::

    SIGNOFF FAIL whitecap_cce (not signed off): 22 passed; failed: electrical;
    open: bench, coverage, mutants, gatesim, slack, goals

=============================  ==========================  ==========================
figure                         route r1                    route r2
=============================  ==========================  ==========================
setup, func SS                 -12.7 ps (5 endpoints)      -9.5 ps (6 endpoints)
hold, worst over modes         -25.2 ps shift FF (445)     -22.5 ps FF (36), both modes
slew over Liberty limit        259 pins, worst 32.4 ns     27 pins, worst 0.38 ns
clock pins, TT (sign-off)      59.4 ps                     50.1 ps
core_clk mean, SS              290.9 ps                    293.5 ps
port registers from the mean   26.9 ps                     33.8 ps
IR drop                        2.90% (20.3 mV)             2.83% (19.8 mV)
power, workload, TT            88.9 mW                     85.4 mW
rtl check                      4,098 registers differ      pass, fully proved
gate simulation, final         tx_valid in reset           only the credit runs fail
=============================  ==========================  ==========================

The setup miss is a new path (``u_txn_table.pending_row`` to
``u_xbar.candidate_bank``); route r1's ECO closed a miss of the same size by
threshold swaps on extracted parasitics. The hold misses are the scan input
paths (``scan_in[0]`` to ``inj_slot[114]_reg/SI``): the new scan input
buffers sit at the pins, and the global-route repair on estimates left them
short by up to 22.5 ps at FF. The slew misses are long data wires behind
repair buffers (``place15863/A``). The ECO stage, now rerouting from a new
global route, was not run on route r2 in this session. The ``rtl`` check,
listed as a tool row since route r1, passes on route r2's database.
