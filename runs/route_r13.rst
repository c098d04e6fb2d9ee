Route r13: release 1.4's clean run
==================================

Route r13 is `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` from a fresh
clone with an empty build folder, on the sources with ECO 2's fix, the five
mends (``rtl_mends.rst``) and the spare cells. It started at ``0522792``
at 02:00 and stopped at 03:00 in the stitch stage's own check::

    FLOW CHECK FAILED: synchronizer stage u_regs.u_core_sync.meta_reg feeds 0 flops

The crossing reset now also qualifies the register serve, and synthesis
built the second stage's synchronous reset as an inverter and an AND, where
the check looked one gate behind the first stage. The check now looks up to
three gates behind it (``21e8f3d``), and ``make signoff`` was started again
in the same clone and build folder at 03:16. The content stamps of
synthesis to the clock tree were unchanged, so those stages were not run
again. Commits after it change only the bench and documents, which no stage
reads, and were pulled into the clone while the flow ran.

Stages
------

The clock tree and the stitch stages' figures equal those of route r12 in
kind. The new RTL closes setup at placement, where route r12 read -81.3 ps.

==================  ===========  ======================================================
stage               ended        figures
==================  ===========  ======================================================
synthesis, scan     02:05        118,847 cells before scan
floorplan to legal  02:22        71 spare groups, 2,201 spare cells fixed
place               02:34        setup +0.60 ps, 129,403 instances, 62.39% utilization
clock tree          02:52        setup +9.26 ps, hold +5.01 ps, 1,068 clock buffers
stitch              03:22        16 chains, 20,099 flops, 4 lockup latches
route               04:11        setup +12.10 ps, hold +8.87 ps, 0 overflow, 924 scan
                                 hold buffers (790 and 134 in two rounds)
detailed route      05:43        0 violations, 76.0 minutes of routing, 22.6 GB peak
==================  ===========  ======================================================

The final global route, after fill, took 2:18 with no long run of overflow
iterations (route r12: 87 extra iterations, 26 minutes), so the route
stage took 46 minutes against route r12's 61. The 47 trunk-rule nets had
92.7% to 99.5% of their guides on M6 and M7. The detailed route's
violations were 46,394 after the first pass, then 7,704, 6,279, 196, 9
and 0. It shared the machine with bench, coverage and mutant runs of 2 to 3
jobs each, and took longer than route r12's 56.6 minutes at 8 threads.

Checks on the routed stages
---------------------------

The spare check on the global route's database (``make spare-check
SPARE_DATABASE=build/flow/5_grt.odb``)::

    spare check: 71 groups of 71 in the floorplan, 2201 spare cells
    spare check: spare cell area 248.4 um2, standard cell area 18027.5 um2, share 1.38% (limit 2.0%)
    spare check: worst flop g_bank\[0\].u_dir_bank.s6_entry\[0\]_reg at (78.38, 2.83) um, 18.90 um from spare_g02
    spare check: passed

``flow/trunk_layers.tcl`` on the detailed route::

    trunk-layers: clknet_2_0_0_clk_r4_root                       63.4 um,  72.5% on M6 and M7
    trunk-layers: 47 trunk-rule nets, lowest share on M6 and M7 72.5%, 0 under 50%

The floorplan picture ``layout_floorplan.png`` is ``flow/layout_image.tcl``
on the detailed route's database (47 trunk nets and 2,201 spare cells
highlighted).

Not reached
-----------

The ECO stage started at 05:43. By 06:05 it had read the extraction into
both corners and made its clock and slew changes::

    eco: 0 clock drivers upsized, 0 clock buffers moved
    eco: 49 pins over 270.0 ps on 2 data nets
    eco: net net23631 with 52 loads split into 4 groups
    eco: net net21144 with 47 loads split into 2 groups
    eco: 6 split buffers

Its hold and setup repair and its route, the final database, the own
checks and the sign-off run had not ended when the work was landed, so no
figure of the final database is recorded here.
