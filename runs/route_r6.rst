Route r6: the whole flow again from a clean checkout, with the ECO stage
========================================================================

The fourth ECO of route r5 (``eco_r5.rst``) was built in a clone whose
build folder held route r4's stages up to stitching and route r5's clock
tree and routes; that folder was lost with its machine before its sign-off
run ended. Route r6 is the same flow and RTL built from nothing: a fresh
clone of ``05fe1b5`` with an empty build folder, ``make final NUM_CORES=14``
(every stage at 14 threads), started 17:00 and ended 19:36 (2 h 36 min, 25.2 GB peak).

Stages
------

Each stage's figures from its own log (``build/flow/logs``), against the
builds whose databases were lost:

==============  ====================  ====================================================
stage           time at 14 threads    result
==============  ====================  ====================================================
synthesis       2.5 min               1_synth.v; scan swaps 20,159 flops, 14 left without
                                      scan
floorplan to    2.5 min               outline, grid, pins as before; 1,348 ports on their
pins                                  planned edges
placement       25 min                126,617 instances, cells and taps 17,485.6 um2,
                                      61.56%, setup -16.21 ps before the tree: the same
                                      figures as route r4's placement
stitching       1 min                 16 chains of 83 to 1,423 flops; floorplan check 9 of
                                      9
clock tree      13 min                1,072 clock buffers, worst sink 327.4 ps at SS on
                                      estimates (``clk_r1_root`` branch), setup +10.33 ps,
                                      hold +5.00 ps: the same as route r5's tree built at 8
                                      threads
global route    32 min                overflow 0; before repair setup -39.64 ps; 349 slew
                                      buffers in 199 nets, 31 setup buffers, 389 func and
                                      1,193 shift hold buffers, 7,049 and 1,573 scan hold
                                      buffers in two rounds; after fill setup +20.44 ps,
                                      hold +6.40 ps (estimates): route r5's figures
detailed route  29 min                0 markers after 6 iterations (47,084 after the first,
                                      route r5 47,087)
ECO stage       43 min                on its own extraction before repair setup +10.70 ps,
                                      hold -9.28 ps (fourth ECO of route r5: +10.96 and
                                      -9.09); the same clock moves, upsizing and net splits;
                                      4 resized cells, 342 func and 207 shift hold buffers
                                      (337 and 207); 0 markers after the new route (23 min
                                      40 s); after it setup +5.91 ps, hold +2.64 ps (+5.33
                                      and +4.97), both corners in one session
final           1.5 min               146,582 wire rectangles of 12,487 nets added to the
                                      stream; layout picture ``layout_final.png``
==============  ====================  ====================================================

Own checks (make signoff)
-------------------------

=====================  ======================================================
check                  result
=====================  ======================================================
clock report           fails on 3 tree pins over 60 ps at SS (worst 64.0 ps
                       at ``clkbuf_4_1_0_clk_r3_root/A``), 2 at TT (61.3 ps)
                       and FF (62.5 ps); insertion 331.6 ps worst, skew
                       67.0 ps over all sinks, mean over flops 276.9 ps,
                       port offsets -36.7 to 28.3 ps (SS, func); setup
                       +5.9 ps at SS, hold +3.6 ps at FF
vt-share               1.99% SLVT of 134,154 cells
ir-feed                44 points on their straps
scan-shift             16 chains, 20,095 flops, pass
xprop                  pass
=====================  ======================================================

Sign-off
--------

``make -j 3 signoff SIGNOFF_ARGS=--record NUM_CORES=11`` in the same clone
(50 min 29 s; verdict lines in ``signoff_r6.txt``)::

    FAIL  electrical   11 of 13 items passed, 897 s
            fail slew/func/FF: 10 pins over; worst _153561_/A2 0.3223 ns (at most 0.32), _153564_/B 0.3221 ns (at most 0.32)
            fail slew/shift/FF: 10 pins over; worst _153561_/A2 0.3223 ns (at most 0.32), _153564_/B 0.3221 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 903 s
    PASS  clocks       22 of 22 items passed, 1882 s
    SIGNOFF FAIL whitecap_cce (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

Setup (+5.9 ps at SS), hold (+3.6 ps at FF, +35.7 at SS) and every other
check passed; ``make handoff`` and ``make handoff-bad`` passed on the same
database (``handoff_r6.txt``).

Cause of the slew miss, read on the stage's own databases: the 10 pins are
loads of ``net18283``, a BUFx24 (``place18283``) driving 94 AO21 and NOR2
inputs. With the ECO stage's detailed-route extraction
(``build/flow/5_route.spef``) in a session of the flow's two corners:

    read once                worst load slew 264.1 ps
    read with -corner each   worst load slew 282.9 ps

The SPEF read without ``-corner`` did not reach the fast corner (the
worst slew rose when it was read into that corner too), so the stage
judged the fast corner without the routed wires, found the net
under its 270 ps target and left it; sign-off, one corner a session, read
322.3 ps at FF on the new route. The ECO stage now reads its extraction
into each corner (``04cccb6``), with the clock step still judging the slow
corner alone so that its decisions stay as they were (route r7).
