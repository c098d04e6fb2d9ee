Spare cells r1: the floorplan and the legal placement
=====================================================

Route r12 is the first build of release 1.4's sources (ECO 2's fix in
``rtl/``) with the spare cells of the implementation plan (Spare cells),
``make legal-db NUM_CORES=8`` into an empty build folder, at ``f4fb209``
with the floorplan scripts of ``f0d3a85``.

First builds
------------

The first floorplan tied every spare input low, the flop's clock too, and
marked the cells do-not-touch as it placed them. Two stage checks failed::

    FLOW CHECK FAILED: check_setup: Warning: There are 72 unclocked register/latch pins.
      spare_g00_b2/CLK spare_g01_b2/CLK ...
    FLOW CHECK FAILED: 4260 supply pins unconnected, for example spare_g70_b16/VDD, ...

The sign-off's constrained check asks for a clean ``check_setup`` too, so a
spare flop with a tied clock cannot stand in the block. Its clock pin now
goes to the core_clk port at the floorplan, and the clock tree stage moves
it to the clock net of the nearest flop. The grid stage's
``global_connect`` skips do-not-touch cells, so the supplies stayed open;
the cells are now marked by ``spare_protect`` in the global placement
stage, after ``global_connect`` and before any repair. The first floorplan
also took the core_clk pin's box for the clock root's keep-out before the
pin stage had placed it, so the keep-out stood at the die's corner and a
group sat on the clock root; the keep-out now stands at the middle of the
south edge, where the pin stage puts core_clk.

The floorplan
-------------

::

    spares: 71 groups on a 22.0 um grid of 7 x 11 points, 248.4 um2 of cells
    spares: 6 grid points without a free place within 8.0 um: (78.6, 6.9) (144.6, 6.9)
      (144.6, 28.9) (144.6, 50.9) (144.6, 72.9) (34.6, 116.9)

Four of the six points lie inside the log SRAM, one between the transaction
table's SRAMs and one on the clock root's keep-out.

The legal placement
-------------------

Global placement, its repair, the tie fanout split, the west strip pull and
detailed placement left all 2,201 spare cells where the floorplan put them,
and every tie net with its one TIELOx1 driver. ``make spare-check`` on
``3_legal.odb``::

    spare check: 71 groups of 71 in the floorplan, 2201 spare cells
    spare check: spare cell area 248.4 um2, standard cell area 17272.4 um2, share 1.44% (limit 2.0%)
    spare check: 20173 flops, 20173 placed, 0 unplaced and skipped
    spare check: worst flop g_bank\[0\].u_dir_bank.s6_entry\[42\]_reg at (78.54, 3.11) um, 19.01 um from spare_g02
    spare check: passed

ECO 2's 53 gates came from 7 groups within 30 um of its three registers:

==========  ======  =========  =====================
gate        needed  available  taken
==========  ======  =========  =====================
XNOR2 RVT   22      35         22
AO22 RVT    7       14         7
AND4 RVT    6       14         6
AND3 RVT    2       7          2
AND2 RVT    2       14         2
AO32 SLVT   2       7          2
AOI21 LVT   1       0          1, from SLVT
AOI21 SLVT  2       7          2
INV RVT     4       14         4
INV LVT     1       0          1, from SLVT
INV SLVT    4       14         4
==========  ======  =========  =====================

``make spare-check-bad`` on the same database passed: on the copy with
``spare_g35`` removed and ``spare_g36_a2/B`` left floating the check
printed ``FAILED groups: spare_g35 missing (at 137.81, 116.64 um in the
floorplan)`` and ``FAILED inputs: spare_g36_a2/B floating (no net)``. A
spare moved by one site, a wrong master, an input on a logic net, an
output with a load, a tie net reaching another group, a turned or resized
cell and a spare not fixed each failed on hand-made copies, and so did the
area, flop distance and ECO 2 bounds when tightened to 1%, 10 um and 12 um.

The worst flop lies 19.01 um from its group against the 20 um bound,
beside the clock root's keep-out at the south edge: the bound holds with
1 um to spare there.
