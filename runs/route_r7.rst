Route r7: the ECO stage with its extraction in each corner
==========================================================

Route r6 (``route_r6.rst``) failed sign-off only on slew at FF, on the
loads of one net that the ECO stage had judged without the routed wires at
the fast corner. Route r7 is route r6 with the ECO stage of ``04cccb6``,
which reads its extraction into the slow and the fast corner. It was built
in a fresh clone of ``04cccb6`` whose build folder took route r6's stages
up to the detailed route: their inputs are unchanged, so their content
stamps matched and make ran none of them again (``make droute`` in the
clone ran nothing). ``make final NUM_CORES=14``, 60 min, 27.2 GB peak.

ECO stage
---------

Stage log (``build/flow/logs/eco.log``), with route r6's figures beside::

    eco: before repair, slow corner extracted
    worst slack max 10.70
    worst slack min -10.70                    (the fast corner without extraction)
    eco: clock buffer clk_r3_root moved halfway to its driver (61.9 ps, 77.5 um from u_gate_r3.u_cell)
    eco: clock buffer clk_r1_root moved halfway to its driver (78.7 ps, 78.6 um from u_gate_r1.u_cell)
    eco: 3 clock drivers upsized, 2 clock buffers moved   (as route r6)
    eco: before repair, both corners extracted
    worst slack max 10.70
    worst slack min -9.19
    max slew violations 43                    (route r6: 32)
    eco: 129 pins over 270.0 ps on 5 data nets    (route r6: 64 pins on 2 nets)
    eco: net net19882 with 113 loads split into 8 groups
    eco: net net15906 with 56 loads split into 4 groups
    eco: net net18283 with 94 loads split into 4 groups
    eco: net net24233 with 129 loads split into 8 groups
    eco: net net21934 with 87 loads split into 4 groups
    eco: 28 split buffers
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 250 hold buffers.    (func; route r6: 342)
    [INFO RSZ-0032] Inserted 165 hold buffers.    (shift; route r6: 207)
    eco: after repair, before the route (changed nets on placement estimates)
    worst slack max 10.30
    worst slack min 12.06
    [INFO DRT-0199]   Number of violations = 0.   (6 iterations, 50,362 after the first; 32 min)
    eco: after the route
    worst slack max 11.30
    worst slack min 4.36

The fast corner's hold view now has its wires, so the stage inserted fewer
hold buffers (415 against 549) and ended with more hold slack after the
route (+4.36 against +2.64 ps). The stream added 146,297 wire rectangles
of 12,488 nets. Layout picture: ``layout_final.png``.

Own checks (make signoff)
-------------------------

=====================  ======================================================
check                  result
=====================  ======================================================
clock report           fails on 2 tree pins over 60 ps at SS (63.4 and
                       62.3 ps at ``clkbuf_4_1_0_clk_r3_root/A`` and
                       ``clkbuf_4_0_0_clk_r3_root/A``), 1 at TT (60.6 ps), 2
                       at FF (61.6 ps); insertion 333.0 ps worst (region 1,
                       2.0 ps under the 335 ps aim), skew 68.4 ps over all
                       sinks, mean over flops 276.8 ps, clock pin slew
                       52.5 ps, port offsets -36.8 to 28.3 ps, enable slack
                       153.9 ps or more (SS, func); route r6: 3, 2 and 2
                       pins, worst 64.0 ps (``clock_report_r7.txt``)
vt-share               1.99% SLVT of 134,032 cells
ir-feed                44 points on their straps
scan-shift             16 chains, 20,095 flops, pass
xprop                  pass
=====================  ======================================================

Sign-off
--------

``make -j 3 signoff SIGNOFF_ARGS=--record NUM_CORES=11`` in the same clone,
55 min (verdict lines in ``signoff_r7.txt``, figures in ``signoff.csv``)::

    PASS  electrical   13 of 13 items passed, 1130 s
    PASS  slack        39 of 39 items passed, 1133 s
    PASS  clocks       22 of 22 items passed, 2181 s
    SIGNOFF PASS whitecap_cce: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +11.3 ps (SS, func), hold +4.4 ps (FF, both modes), static IR drop
2.57%, 81.7 mW on the workload at TT. ``make`` exited 1 on the own clock
report. ``make handoff`` and ``make handoff-bad`` passed on the same
database beside it (``handoff_r7.txt``; pin order ``pin_order_r7.txt``).

Release run
-----------

``signoff run signoff/whitecap_cce.toml --release -j 14 --out
build/signoff/release`` at ``55e6c77`` (the commit that recorded
``signoff.csv``; its flow is ``04cccb6``'s) on the same build, 1:08:59
(``signoff_r7_release.txt``)::

    SIGNOFF PASS whitecap_cce: 30 passed; not applicable: frozen, antenna, levels, faults
