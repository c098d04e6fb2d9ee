Route r4: the release run
=========================

Route r4 is the first full pass of the sustained-rate RTL in the frozen
outline, and the run from which release 1.0 is taken. It ran in a fresh
clone with an empty build folder, at 8 threads: ``make cts`` first at
``94b7018`` (placement, stitching and clock tree only, identical in the
later commit's scripts but for ``flow/checks.tcl``), then ``make droute`` at
``034e19f``, which rebuilt every stage from scan insertion on since the
common setup script had changed, then the rest under ``make signoff`` at the
commits named below. The commits that followed changed the ECO stage's script (``a20a3b9``,
``241edbe``) before that stage ran, then took the final database from the
detailed route again (``4cf1d68``, after the first release run found the
swapped cells' nets open), and the pending list (``40eb871``). The last
``make signoff`` ran at ``40eb871``; it rebuilt the final database and GDS
from the detailed route and ran every own check and the whole sign-off with
``--record``. ``signoff run --release`` ran beside it on the same build.

Changes from route r2
---------------------

- RTL: the sustained-rate change (README, RTL freeze) on top of route r2's.
- Global route: slew and capacitance repaired with 20% and 10% margin; the
  16 scan input paths repaired for hold against a minimum input delay 50 ps
  below the constraints' (``scan_input_hold_margin`` in
  ``flow/checks.tcl``; route r2 read +24.0 ps there on estimates and
  -22.5 ps in sign-off).
- ECO: rewritten as threshold swaps only, and then left out of the final
  database (ECO record of route r2).

Stages
------

==============  =====================================================================
stage           result
==============  =====================================================================
synthesis       118,191 cells
placement       126,617 instances, cells and taps 17,485.6 um2, 61.56% of the core
                (60.33% from the synthesized cells); setup -16.2 ps on estimates
stitching       16 chains (14 of 1,422 or 1,423 core_clk flops, 93 emu_clk, 83 hclk),
                4 lockup latches, 64 synchronizer stages left out
clock tree      1,044 clock buffers; estimated worst sink 351.4 ps (region 3), mean
                295.5 ps; after repair setup +8.7 ps, hold +5.0 ps, 1,489 hold buffers
global route    overflow 0 (30.2% of M2 to M7 resources); before repair setup -37.8 ps;
                repair: 54 slew buffers, 75 setup buffers and 869 resized (830 threshold
                swaps), 610 func and 1,266 shift hold buffers; after fill and the last
                global route setup -21.2 ps (TNS -231 ps), hold +3.4 ps (estimates)
detailed route  0 markers after 6 iterations (33,411 after the first), pin access
                25 min, 82 min in all at 8 threads, 22.2 GB
ECO report      own extraction of the detailed route: setup -5.01 ps (TNS -23.4),
                hold -7.66 ps in both modes (fast corner, two corners loaded),
                19 slew violations; 3 threshold swaps gave -4.92 ps and 12 open nets
final           from the detailed route (``5_route.odb``), GDS streamed
==============  =====================================================================

Own checks
----------

=====================  ======================================================
check                  result
=====================  ======================================================
``vt-share``           125,732 cells: RVT 88,033, LVT 35,184, SLVT 2,515
                       (2.00%, limit 28%)
``ir-feed``            44 points on their straps (24 VDD, 20 VSS), none
                       farther than 40 um
``scan-shift``         16 chains, 20,095 flops, 2,846 cycles at 100 MHz, pass
                       (139 s)
``xprop``              11 start states, every control output idle from the
                       first edge of reset and known after it, pass (275 s)
``clock-report``       fails, see below
=====================  ======================================================

Clock report on the routed block
--------------------------------

``make clock-report`` on the final database's own extraction; the first
lines of each corner and mode are in ``clock_report_r4.txt``:

======  ==========  =========  =========  ===========  ============  ===================
corner  worst sink  mean over  skew       port offset  clock pins,   tree pins > 60 ps
        (func)      flops                              worst
======  ==========  =========  =========  ===========  ============  ===================
SS      353.9 ps    296.0 ps   71.8 ps    27.5 ps      67.6 ps       147, worst 127.5 ps
TT      291.6       236.6      68.2       20.9         64.2          123, worst 128.4
FF      261.5       206.6      68.4       22.1         63.0          125, worst 135.3
======  ==========  =========  =========  ===========  ============  ===================

The latest sinks are now in region 3 (the directory banks and their
SRAMs), 353.9 ps at SS; the worst tree pins are leaf buffer inputs there
(``clkbuf_leaf_26_clk_r3_root/A``). The only clock pins over 60 ps are the
regional gates' enable flops on the trunk (``u_gate_r1.enable_reg/CLK``,
67.6 ps at SS, 64.2 ps at TT); on route r2 every clock pin met 60 ps. The
tree was built as on route r2; no build was changed for this run.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=7`` at ``40eb871`` built the
final database and GDS and ran the own checks (all pass but the clock
report); its whole sign-off run was killed by the kernel's out-of-memory
killer after 26 minutes (a 13 GB check process), since ``signoff run
--release -j 5`` ran beside it on the same build. The release run finished
(46 min) and its verdict lines are in ``signoff_r4.txt``::

    SIGNOFF FAIL whitecap_cce (not signed off): 25 passed; failed: gatesim,
    slack, clocks, electrical, record; not applicable: frozen, antenna,
    levels, faults

Under ``--release`` a pending row does not excuse a miss, so every open item
fails there. ``record`` fails because ``runs/signoff.csv`` still held route
r2's figures (cell area, power, synthesized cells, timed endpoints, wire
length), and is answered by the recorded run that follows.

``make -j 3 signoff SIGNOFF_ARGS=--record NUM_CORES=8`` then ran again on the
same build at ``585b1bf`` (records only changed; no stage rebuilt): the own
checks as above, and the whole sign-off run (36 min at 8 jobs)::

    SIGNOFF OPEN whitecap_cce (not signed off): 25 passed; open: gatesim,
    slack, clocks, electrical; not applicable: frozen, antenna, levels,
    faults, record

Its figures are in ``signoff.csv``; ``make`` exits non-zero on the clock
report.

=============================  ==========================  ==========================
figure                         route r2                    route r4
=============================  ==========================  ==========================
setup, func SS                 -9.5 ps (6 endpoints)       -5.0 ps (9 endpoints)
hold, worst over modes         -22.5 ps FF (scan inputs)   -10.7 ps FF (40, scan paths)
slew over Liberty limit        27 pins, worst 382 ps       19 pins, worst 345.9 ps
clock pins, TT (sign-off)      50.1 ps                     64.2 ps (2 pins over)
core_clk mean, SS              293.5 ps                    296.0 ps
port registers from the mean   33.8 ps                     27.5 ps
IR drop                        2.83% (19.8 mV)             2.58% (18.1 mV)
power, workload, TT            85.4 mW                     81.6 mW
directory updates per kcycle   2,245                       4,133
gate simulation, final         credit runs fail            credit runs fail
placed cells                   100,810                     125,732
cell area, utilization         14,687 um2, 54.1%           17,969 um2, 63.4%
=============================  ==========================  ==========================

The setup miss is a new path (``slot_chan[4]_reg`` to the RX slot buffer),
the hold misses are scan shift paths in the directory banks at FF (the
global-route repair on estimates left hold at +3.4 ps), the slew pins are
data wires, and the clock pins over 60 ps are the regional gates' enable
flops on the trunk. The two gate-level credit runs fail on both the
synthesized and the final netlist from random and all-ones start states
while the RTL bench passes them and equiv passes; the cause is not yet
found.

The hand-off views were built and read back on this database (``make
handoff handoff-check``, all checks passed; ``handoff_r4.txt``), and the pin
order is ``pin_order_r7.txt`` (unchanged since).
