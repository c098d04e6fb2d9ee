Route r5: clock tree splits, margins at global route, bench corrections
=======================================================================

Route r5 rebuilds route r4's block from its stitched database (same RTL,
synthesis, placement and stitching; the stages up to stitching were not
rerun since none of their inputs changed) in the clone that holds route r4's
build, at 8 threads: ``make cts`` at ``947b617``, ``make route`` at
``fc494cb`` (14 threads), then ``make final`` (detailed route and GDS, 14
threads) and ``make signoff`` at the commits named below.

Changes from route r4
---------------------

Bench (edge tests; no RTL change):

- The event monitor took an event at the first emu_clk edge of power-on,
  while ``emu_rst_n`` was asserted: at that edge the event output still
  shows its power-up value, and the interface holds it idle only from that
  edge on (Reset, Each control output ...). From random and all-ones start
  states this failed ``credit_edges`` on both netlists of route r4
  (``event ffffffffffffffff is not a violation`` at 3.81 ns). The monitor
  now takes no event while ``emu_rst_n`` is asserted; the reset monitor
  still checks the output idle from the second edge.
- ``credit_stall`` at seed 2 (gate level, route r4) and seeds 2, 4, 5 and 8
  at RTL sent no D2H message beyond the credits: with one bank taking every
  request, the peer's 48 open requests hold the D2H credit count near one.
  Eight more rounds of the same stream did not change it at those seeds (tried,
  taken out). A further 600 cycles with the requests and the stray completions
  into the same bank (the stray completions' tags read line 0 after the
  sweep) send D2H beyond the credits 46 to 63 times at seeds 1 to 5 and 8.
- ``signoff run --only gatesim`` on route r4's synthesized and final
  netlists with this bench: 24 of 24 runs pass (340 s).

Clock tree (``flow/cts.tcl``):

- The regional gates' enable flops of regions 1, 3 and 4 stood 81.4, 50.5
  and 68.3 um from the upper-level buffer of the ungated tree that clocked
  them (route r4: 64.2 ps at TT at ``u_gate_r1.enable_reg/CLK``). Each now
  gets a BUFx4f beside it.
- A tree net still over the 45 ps target with a BUFx24 driver is split at
  the median of its loads along its longer side, the second half on a copy
  of the buffer fed from the same input net (32 splits). On placement
  estimates at SS the worst core_clk sink moves from 351.4 ps to 327.4 ps
  (region 3 325.2 ps), the worst tree net from 93.5 ps to 59.6 ps, the port
  strip takes 3 pads instead of 5; the estimate clock report has 3 tree pins
  over 60 ps (route r4's estimate: 123).

Global route (``flow/route.tcl``):

- Slew margin 35% (route r4: 20%, and one 52-load net read 346 ps at SS).
  A flow-only fanout limit of 40 tried first buffered 880 nets without
  regard to timing and left -317 ps before repair (stopped).
- Setup margin 25 ps (route r4: 10 ps; its estimates read +10.3 ps after
  repair, -21.2 ps after the last global route and -5.0 ps extracted).
- Scan hold margin: the scan paths whose two flops hang on different clock
  nets (7,410) get a BUFx2 in front of the SI pin while their hold slack in
  shift mode is under 28 ps, at most twice, inside an incremental global
  route, after the last functional setup repair (route r4: SI paths met 8 ps
  on estimates and missed by up to 10.7 ps at FF extracted, their capture
  clock on a slower leaf buffer input). On one leaf net the skew is the same
  on estimates and extracted, so those paths keep the 8 ps margin.

Tries of the global route stage that were stopped or failed, in order:

==  ==========================================================================
1   fanout limit 40 with the first margins: 880 nets buffered, -317 ps before
    repair; stopped
2   repairer at 28 ps on all SI paths in shift mode (ports and other data
    pins set apart by false paths): 18,898 endpoints, more than 15 minutes
    without finishing an iteration; stopped
3   the same on the 7,049 cross-net SI paths: more than 25 minutes; stopped
4   buffers by database calls before the last setup repair: that repair
    stopped with EST-0104 (inconsistent parasitics state), also when the
    buffers were put in inside an incremental global route (try 5)
6   the resizer's insert_buffer: signal 8 in Opendp::pointOffMacro without
    the detailed placer's grid; with it, more than 10 minutes without
    finishing; stopped
7   database calls after the last setup repair (this record)
==  ==========================================================================

Stages
------

==============  =====================================================================
stage           result
==============  =====================================================================
clock tree      1,072 clock buffers (3 enable-flop buffers, 32 splits); worst sink
                327.4 ps at SS on placement estimates (route r4 351.4 ps), port
                strip 3 pads; after repair setup +10.3 ps, hold +5.0 ps; the estimate
                clock report has 3 tree pins over 60 ps (route r4: 123), worst clock
                pin 69.4 ps at ``slot_line[50]_reg/CLK``, worst tree pin 77.1 ps at
                ``hclk_root/A``
global route    overflow 0 (30.6% of M2 to M7 resources); before repair setup
                -39.6 ps; 349 slew buffers in 199 nets, 31 setup buffers and 930
                resized (894 threshold swaps), 389 func and 1,193 shift hold
                buffers at 8 ps, 7,049 and 1,573 scan hold buffers in two rounds
                (worst cross-net SI path 27.6 ps in shift mode); 133,589 cells before
                fill; after fill and the last global route setup +20.4 ps, hold
                +6.4 ps (estimates; route r4 -21.2 ps and +3.4 ps)
detailed route  0 markers after 6 iterations (47,087 after the first), pin access 4 min,
                31 min in all at 14 threads, 23.2 GB peak
final           from the detailed route, GDS streamed
==============  =====================================================================

Own checks (make signoff)
-------------------------

=====================  ======================================================
check                  result
=====================  ======================================================
clock report           fails on 5 tree pins over 60 ps at SS (3 at TT and FF),
                       worst 78.7 ps at ``clk_r1_root/A``, the head buffer after
                       the region 1 gate; insertion 341.9 ps worst (region 1),
                       skew 77.3 ps over all sinks, clock pin slew 52.7 ps,
                       port offsets -42.9 to 31.9 ps, enable slack >= 152.6 ps,
                       setup +11.0 ps, hold +22.4 ps (SS, func); route r4: 147
                       pins, 353.9 ps, 71.8 ps, 67.6 ps (``clock_report_r5.txt``)
vt-share               2.00% SLVT of 133,589 cells
ir-feed                44 points on their straps
scan-shift             16 chains, 20,095 flops, 2,846 cycles, pass
xprop                  11 start states, pass
=====================  ======================================================

Sign-off
--------

See ``signoff_r5.txt`` for the verdict lines. Setup passes at every corner
and mode (route r4 -5.0 ps). Hold misses by 9.0 ps at FF over 17
endpoints in both modes, now on functional paths
(``g_bank[5].u_dir_bank.resp_word[25]_reg/QN`` to
``u_gen.lane_entry[72]_reg/D``), which had the 8 ps margin on estimates;
no scan path misses. Electrical: 32 pins over 320 ps at SS (43 at FF),
worst 355 ps at ``_165567_/A2``, more than route r4's 19 at a 20% margin:
the cause is not yet read. Gate simulation passes 24 of 24.
