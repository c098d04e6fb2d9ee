ECO 1: the clock path slew miss of release 1.0, on its routed block
===================================================================

Release 1.0 (``55e6c77``, route r7) passed the sign-off command, but its own
clock report found 2 clock tree pins over the SDC's 60 ps clock path limit
at SS (63.4 ps at ``clkbuf_4_1_0_clk_r3_root/A``, 62.3 ps at
``clkbuf_4_0_0_clk_r3_root/A``), 1 at TT and 2 at FF. ECO 1
(``flow/eco1.tcl``, ``make eco1``) reads release 1.0's final database as
make rebuilds it and writes its own final database and GDS in
``build/eco1``. Release 1.0's stages and scripts are unchanged.

Cause
-----

Read on release 1.0's final database with its own extraction
(``build/flow/6_final.spef``), slow corner, by the stage's first step
(``build/eco1/logs/eco1.log``)::

    eco1: net clknet_2_0_0_clk_r3_root, driver clkbuf_2_0_0_clk_r3_root/Y (BUFx24_ASAP7_75t_SL) output slew 33.8 ps
    eco1:   load clkbuf_4_0_0_clk_r3_root_half/A     at   66.2   32.7 um  slew  59.3 ps  arrival  236.8 ps
    eco1:   load clkbuf_4_1_0_clk_r3_root_half/A     at   77.4   34.8 um  slew  56.4 ps  arrival  235.5 ps
    eco1:   load clkbuf_4_2_0_clk_r3_root_half/A     at   68.4   71.8 um  slew  39.0 ps  arrival  227.1 ps
    eco1:   load clkbuf_4_3_0_clk_r3_root_half/A     at   70.7   92.3 um  slew  43.6 ps  arrival  229.6 ps
    eco1:   load clock_macro_g_bank_0_..._clk_r3_root/A  at   81.6   33.8 um  slew  57.4 ps  arrival  235.9 ps
    eco1:   load clkbuf_4_3_0_clk_r3_root/A          at   70.7   81.8 um  slew  42.1 ps  arrival  228.8 ps
    eco1:   load clkbuf_4_2_0_clk_r3_root/A          at   66.6   64.5 um  slew  37.1 ps  arrival  225.8 ps
    eco1:   load clkbuf_4_1_0_clk_r3_root/A          at   76.1   21.3 um  slew  63.4 ps  arrival  238.6 ps
    eco1:   load clkbuf_4_0_0_clk_r3_root/A          at   65.6   21.6 um  slew  62.3 ps  arrival  238.1 ps
    Net clknet_2_0_0_clk_r3_root
     Wire capacitance: 19.30-19.30
     Total capacitance: 35.18-40.40

Both pins are on one net. The BUFx24 ``clkbuf_2_0_0_clk_r3_root`` at
(73.6, 65.3) um drives nine buffers spread from y = 21 to 92 um; its own
output slew is 33.8 ps and its output arrives at 220.3 ps, so the wire adds
29.6 ps of slew and 18.3 ps of delay to the far pair. The driver stands 14
um above its loads' centroid (72.1, 50.7), and the five loads of the south
group hang on one branch. Release 1.0's DEF routes the net on minimum-width
metal only: 72.6 um of M5 and 35.9 um of M4 at 0.024 um, under 1 um on M2
and M3; the path to the far pair is about 62 um of it. Its extraction gives
the net 19.3 fF of wire and 2,891 ohm over its 46 resistor segments.

The clock tree stage gives every trunk net above the leaf level the
``clock_trunk`` rule (double width and spacing on M4 to M7), and this net
had it through the global route (``5_grt.odb``). ``flow/droute.tcl`` clears
the rule on all 190 such nets before the detailed route, because 0.048 um is
not in the width tables of M4 and M5 and the router left RECTONLY markers
there. The trunk rule therefore never reached these wires: the miss is the
wire's resistance, not the driver (already the largest buffer) or the
loads' place.

The three attempts on route r5 changed the tree builder's target, the
driver's size and the loads' position (``eco_r5.rst``). None changed the
wire.

Fix
---

The width tables of M6 and M7 allow 0.16 um (five times the minimum). ECO 1
gives every clock net with a tree pin over the 60 ps limit at the slow
corner (only ``clknet_2_0_0_clk_r3_root``) a rule ``clock_wide`` of 0.16 um
on M6 and M7 at double spacing, lets the global route take it up again with
clock layers M6 and M7 (the net is made anew under its name, since the
incremental global route takes up only nets whose connections change), and
routes it with every other wire kept. No cell is added, moved or resized.
The stage then extracts the routed block in a session of its own and
repairs setup or hold only where either falls under 3 ps; neither did, so
the change stays metal-only. Its global route put the net on 29 M6 and 10
M7 guide boxes, with vias down to the pins::

    eco1: clknet_2_0_0_clk_r3_root guides by layer: M1 10 M2 10 M3 10 M4 10 M5 10 M6 29 M7 10

Two attempts at judging the change on estimates before the detailed route
gave the net no wire at all (the incremental global route left the
destroyed net unrouted, and a SPEF read after the placement estimate
dropped it), so the change is judged on the detailed route's own extraction
instead. The router's first pass over the block left 82 markers around the
new wires, removed in three more passes; 25 minutes at 10 threads.

The first run of the stage wrote its database after the extraction, whose
re-encoded wires have thousands of DRC markers in the GDS (route r5's ECO
record); it was stopped before sign-off and the stage now extracts from
the written database in a separate session.

Result
------

``make eco1 NUM_CORES=10`` in the build folder of route r7 (release 1.0's
stages unchanged, so make ran none of them), 47 minutes. The stage's own
figures, both corners loaded, on release 1.0's extraction and then on the
new route's (``build/eco1/make_eco1.out``)::

    eco1: release 1.0, its extraction
    eco1: 7 clock tree pins over 56 ps, worst 63.4 ps at clkbuf_4_1_0_clk_r3_root/A
    worst slack max 11.30
    worst slack min 4.36
    [INFO DRT-0199]   Number of violations = 82.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.     (fourth pass)
    eco1: net clknet_2_0_0_clk_r3_root, driver clkbuf_2_0_0_clk_r3_root/Y (BUFx24_ASAP7_75t_SL) output slew 32.9 ps
    eco1:   load clkbuf_4_0_0_clk_r3_root/A          at   65.6   21.6 um  slew  51.1 ps  arrival  234.1 ps
    eco1:   load clkbuf_4_1_0_clk_r3_root/A          at   76.1   21.3 um  slew  50.3 ps  arrival  233.7 ps
    eco1:   load clock_macro_g_bank_0_..._clk_r3_root/A  at   81.6   33.8 um  slew  48.6 ps  arrival  232.9 ps
     Wire capacitance: 16.53-16.53
    eco1: wide clock nets routed, own extraction
    eco1: 2 clock tree pins over 56 ps, worst 59.0 ps at hclk_root/A
    worst slack max 11.30
    worst slack min 5.42
    eco1: setup 11.30 ps, hold 5.42 ps: no repair
    eco1: 0 clock tree pins over 60 ps, worst 59.0 ps at hclk_root/A

=======================================  ===============  ===============
figure (slow corner unless named)        release 1.0      ECO 1
=======================================  ===============  ===============
``clkbuf_4_1_0_clk_r3_root/A`` slew      63.4 ps          50.3 ps
``clkbuf_4_0_0_clk_r3_root/A`` slew      62.3 ps          51.1 ps
slowest pin of the net                   63.4 ps          51.1 ps
far pin clock arrival                    238.6 ps         233.7 ps
net wire capacitance                     19.3 fF          16.5 fF
routed length by layer (um)              M4 35.9, M5      M4 0.6, M5 12.7,
                                         72.6             M6 35.2, M7 62.0
setup, both modes                        +11.30 ps        +11.30 ps
hold, both modes                         +4.36 ps         +5.42 ps
cells added, moved, resized              (start)          0, 0, 0
=======================================  ===============  ===============

The far pair now arrives 4.5 to 4.9 ps earlier. The worst hold path rose
by 1.1 ps, and no setup or hold path fell under the 3 ps floors, so the
stage made no repair. The worst tree pin left over 56 ps is the hclk
port's buffer ``hclk_root/A`` at 59.0 ps, which the change did not touch
(release 1.0 had it at the same figure).

Sign-off
--------

``make -j 3 signoff SIGNOFF_ARGS=--record NUM_CORES=12`` in a fresh clone of
``d3f8122`` whose build folder was a copy of the one above: release 1.0's
stages and ECO 1's stage had unchanged inputs, so make ran none of them and
went on to the own checks on ``build/eco1`` and ``signoff run
signoff/whitecap_cce_eco1.toml`` (77 minutes in all; ``signoff_eco1.txt``).

==================  ==========================================================
check               result
==================  ==========================================================
clock report        passes at SS, TT and FF in both modes: no tree pin over
                    60 ps (worst 59.0 ps SS at ``hclk_root/A``, 53.6 ps TT,
                    55.6 ps FF), insertion 331.7 ps, skew 67.2 ps
                    (``clock_report_eco1.txt``)
vt-share            1.99% SLVT of 134,032 cells
ir-feed             44 points on their straps, none farther than 40 um
scan-shift          16 chains, 20,095 flops, pass
xprop               11 start states, pass
sign-off            29 checks pass, frozen 7 of 7 (0 cells added, removed,
                    resized or moved, 3 nets rerouted), drc and lvs clean,
                    setup +11.3 ps, hold +5.4 ps; SIGNOFF FAIL on goals:
                    ``bench_rx_flits_per_kcycle: 999 (at least 1000)``
==================  ==========================================================

The goal that failed is the bench workload run's, whose traffic changed with
the bench in the same commit (the peer now writes its exclusive copies
without telling the engine); the database is the one above. Power on that
workload read 87.2 mW at TT (release 1.0: 81.7 mW on the earlier workload)
and the IR drop 2.76%. The release run was not made.

The RX rate goal
----------------

The bench's workload run printed ``FIGURE rx_flits_per_kcycle 999`` over a
window of 4,309 cycles (release 1.0's bench: 1,000 over 5,709). A copy of
the bench with a print at each early return of the peer's flit sender,
built as the sign-off builds it and run on the same seed, gave the same
figures and one cycle without an RX flit::

    WINDOW start cycle=1163
    RXIDLE cycle=2784 reason=    empty queue=0 peer_total=46 credits=11/0/0/15
    WINDOW end cycle=5472
    FIGURE rx_flits_per_kcycle 999

The send queue was empty, with credit on both of the peer's channels (D2H
11, S2M 15) and 46 of its 48 requests open, so the stimulus had nothing to
offer in that cycle: the engine held no credit back. The figure truncates
4,308 flits in 4,309 cycles to 999. The silent writes changed the random
traffic and the window's length, which let such a cycle occur. A run with
``+attempts=8`` gave 1,000 with the bench passing; one with the silent
writes off gave 1,000 too but fails the bench's own check that modified
data is forwarded. The workload run now makes eight request attempts a
cycle (``d01c70b``); the function checks alone then read 1,000 TX and
1,000 RX flits per kcycle (``signoff_benchfix.txt``). The whole ``make
signoff`` at that commit has not been run.
