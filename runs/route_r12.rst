Route r12: release 1.4's sources with spare cells
=================================================

Route r12 is the first build of release 1.4: ECO 2's fix and bench in the
sources (``f4fb209``), the spare cells of the implementation plan, the
trunk rule through every global route and the trunk nets routed again on
their own layer range (``f0d3a85``). It ran stage by stage with
``NUM_CORES=8`` into an empty build folder under ``/var/cache``, while the
scripts of the later stages were still being written, so it is not a clean
``make signoff``. Records of the spares at the floorplan and the legal
placement are in ``spares_r1.rst``.

Stages, with the times that their logs and databases give::

    synthesis and scan                 11:31 to 11:36
    floorplan to the legal placement   11:58 to 12:08    (global placement 8 min)
    place (setup repair)               to 12:13
    clock tree                         to 12:27
    stitch                             to 12:34
    route (global, repair, scan hold)  12:37 to 13:38    (first global route 1:07, final 25:56, trunk nets 3:42)

::

    place: 129187 instances, cells and taps 17688.2 um2, macros 4119.8 um2, utilization 62.14%
    worst slack max -81.30                  (tx_valid, see below)
    cts: 71 spare flops on the clock nets of their nearest flops: clk_r1 25 clk_r4 13 clk_r3 18 clk_r2 14 core_clk 1
    cts: 1082 clock buffers
    worst slack max 7.62
    worst slack min 4.92
    stitch: 20095 scan flops, 64 synchronizer stages left out
    stitch: 20079 scan paths, 875 between leaf clock nets, 401 of them with a later capture clock (worst 17.9 ps)
    stitch: 4 lockup latches
    route: trunk rule on 42 clock nets
    route: scan hold round 1, 784 buffers on 875 scan paths between clock nets, worst of them 22.1 ps
    route: scan hold round 2, 99 buffers on 875 scan paths between clock nets, worst of them 28.0 ps
    worst slack max 22.56
    worst slack min 7.22

The place stage's worst path was the ``tx_valid`` output: its port flop
sits in the west strip, and the new placement put two of its internal
loads 90 um away at (92.9, 170.9) um, where release 1.2's were 30 um away,
so the flop's inverter drove 26.7 fF at 292 ps. The clock tree stage's
repair buffered it, and setup met from there on (+7.6 ps after the tree,
+22.6 ps on the final global route, against +13.9 ps on route r11).

Trunk nets in the global route
------------------------------

With the trunk rule off while the global router ran (route r11), 3 of 39
trunk nets had under 80% of their guides on M6 and M7, and on the detailed
route ``clknet_0_clk_r3_root`` put 70 of its 72 um on M5 although its guides
were on M7. The router gives its clock layer range only to clock nets that
reach no register clock pin, and an ICG's clock pin counts as one. A probe
on route r11's ``5_grt.odb`` (4 threads) gave::

    rule off, whole route:         3 of 39 under 80% on M6 and M7
    rule on, whole route:          0 of 39 under 80% (1:32 for the route)
    rule off, trunk nets alone
      on M6 and M7:                0 of 39 under 80%, 12 s, other nets' guides kept

Route r12 keeps the rule on through every global route and then routes the
trunk nets alone with M6 and M7 as their range (``set_nets_to_route``),
whose guides replace their old ones in the database. The 42 trunk nets had
94.0% to 99.2% of their guides on M6 and M7 after both routes. The cost is
time: the final global route, after fill, spent 87 extra iterations on
overflow (25:56 against 27 s on route r11) and ended with none, and the
trunk route 50 iterations (3:42), so the route stage took 61 minutes
against 32.

Detailed route
--------------

``make droute NUM_CORES=8``, 14:02 to 15:00: 50,339 violations after the
first pass, then 8,648, 6,714, 279, 10, 3, 3 and 0, 56.6 minutes of
routing with a peak of 22.0 GB (route r11: 45,588 after the first pass, 48
minutes at 10 threads). ``flow/trunk_layers.tcl`` on ``5_route.odb``::

    trunk-layers: clknet_1_1_0_clock_free_root                   59.1 um,  81.1% on M6 and M7
    trunk-layers: 42 trunk-rule nets, lowest share on M6 and M7 81.1%, 0 under 50%

On release 1.2's final database the same check reads 2 of 39 under 50%
(``clknet_0_clk_r3_root`` 1.9%, ``clknet_2_0_0_clock_free_root`` 40.5%) and
fails, which is its run on a bad input.

The ``make droute`` that started it first found a changed content stamp
of the floorplan: ``flow/spare_plan.tcl``, which the spare check reads too,
took the right name of ``timeout_valid_reg`` after the floorplan had run,
so make ran the floorplan, grid, pin and global placement stages again (11
minutes). Their databases came out byte for byte as before, so the
content stamps of the later stages held and nothing after the legal
placement ran again.

Sign-off of the first detailed route, and the ECO stage
-------------------------------------------------------

``make signoff FINAL_SOURCE=5_route.odb NUM_CORES=12`` took the first
detailed route as the final database. Every own check and bad case passed
(``signoff_r12.txt``). Its sign-off run was stopped by the out-of-memory
killer after 24 minutes, beside another detailed route, with 10 checks
passed. A second run of the remaining timing and layout checks at 3 jobs
passed lvs (7 of 7, with the spare cells), equiv (6 of 6, with the spare
flops), slack (39 of 39), routing (5 of 5) and gatesim (24 of 24), and
failed electrical on 9 pins at SS and 23 at FF up to 327.2 ps against the
320 ps slew limit, the data slews that the ECO stage repairs. Its
constrained, clocks and drc checks had not ended when it was stopped at the
end of the session.

The ECO stage (``make eco NUM_CORES=12``) started on this database at
16:32 and reached its detailed route::

    eco: cells new 201, resized 0, moved 0, mirrored 0
    eco: 394 nets changed by the repair (201 new), 0 of their wires destroyed here
    eco: 155 other nets routed again, their kept wires cut on their own pins at the router's window edges

It was stopped in that route at the end of the session, so its figures,
the final database after it and its sign-off are not known.

``layout_floorplan_r12.png`` is ``flow/layout_image.tcl`` on the final
database of the first detailed route: macros, flops in grey, the 2,201
spare cells of the 71 groups and the 42 trunk-rule nets highlighted.
