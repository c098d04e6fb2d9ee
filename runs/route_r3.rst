Route r3 (global route only)
============================

Route r3 took the RTL of the sustained-rate change (peer open limit 48,
response queue 64, RX buffer 48, bank queues of six taking three a cycle, a
request beside answers in one flit) through the flow of route r2 to global
route, at 6 threads beside route r2, to judge its size and timing before a
full pass. It stopped at global route by plan.

==================  ======================  ======================
figure              route r2 (frozen RTL)   route r3 (rate change)
==================  ======================  ======================
synthesized cells   95,782                  118,191
flops               17,368                  20,173
placed instances    103,073                 127,909
cell and tap area   14,332 um2              17,561 um2
core                152.928 x 229.500 um    164.808 x 247.320 um
clock tree, worst   345.7 ps (estimate)     354.7 ps before padding
global route        overflow 0              overflow 0
setup after repair  +1.06 ps                -1.67 ps (TNS -2.0 ps)
hold after repair   +4.10 ps                +3.95 ps
==================  ======================  ======================

The floorplan stage still sized the core from 52% of the synthesized area,
so route r3 ran on a die of 169.128 x 251.640 um, larger than the outline
frozen at the RTL freeze (157.248 x 233.820 um, the locked goal of at most
36,768 um2). The stage now keeps the frozen outline unless told otherwise,
and the floorplan check holds the core to it. In the frozen core the rate
change starts at about 60% utilization (16,889 um2 of cells, 4,120 um2 of
macros and about 180 um2 of taps over 35,097 um2), which no run has placed
or routed yet.

The timing at global route is within 2 ps of route r2's, so the added logic
(crossbar to three candidates a bank, the RX buffer's one-hot rank) did not
create a new critical path at this outline. Whether that holds at 60% in
the frozen core is open.
