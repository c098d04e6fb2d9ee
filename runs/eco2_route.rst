ECO 2: the timeout fix in release 1.2's routed block
====================================================

ECO 2 writes the transaction table's fix (``eco/cce_txn_table.patch``) into
release 1.2's final database as a netlist change (``flow/eco2.tcl``, ``make
eco2``). The fix clears the next state of ``timeout_valid`` and of the two
``lookup_pending`` registers when the offered or waiting tag opens again.
Every term already exists in release 1.2's netlist: the registers' own D
inputs, the D input of ``pending_timeout`` (under ``lookup_ren`` it is the
take of that half), ``!lookup_ren[h]`` (the select that the seven
``pending_row`` D gates of a half share), ``open_valid`` (the input of
``opened``'s D gate that is not the reset) and the registers
``timeout_tag``, ``candidate_row``, ``next_half`` and ``pending_row``. The
script finds each of them from register names and gate structure, adds
53 gates and no register, places each gate in the nearest run of filler
cells that is wide enough, in its row's orientation, fills the rest of the
run again, and routes only the nets whose pins changed. The patched RTL is
resynthesised by the flow's own script (``build/eco2/1_synth.v``) as the
equivalence reference.

Route r1 of the stage
---------------------

The first form of the netlist change compared ``alloc_tag`` with the D
inputs of ``timeout_tag`` and ``pending_row``, which arrive late, and missed
by 114.7 ps on placement estimates at ``timeout_valid_reg``. The RTL was
then written so that the compares take registers alone, and the late nets
(``open_valid``, ``lookup_ren``, the take) enter one AO32 and one AOI21
ahead of each register. On estimates the three registers read +51.5,
+55.0 and +47.2 ps. After the route, on the stage's own extraction::

    eco2:   block setup -3.99 ps, hold 10.87 ps (both modes)
    eco2:   timeout_valid_reg                    setup   46.77 ps  hold   44.57 ps
    eco2:   u_txn_table.lookup_pending[0]_reg    setup   -3.99 ps  hold   52.74 ps
    eco2:   u_txn_table.lookup_pending[1]_reg    setup   25.53 ps  hold   53.95 ps
    FLOW CHECK FAILED: changed registers at -3.99 ps after the route

The path runs from ``u_rx_buffer.pick[3][10]_reg`` through the decoder's
take logic to ``!lookup_ren[0]`` (``_116456_``, whose load rose from 6.1 to
9.4 fF with the new taps), then through ``pending_timeout[0]``'s AO32 and
AND2 (``_209561_``, ``_209562_``), the new AO32 and the AOI21.

Route r2 of the stage
---------------------

Those gates, their half-1 twins and the new inverters on the path take the
SLVT flavour, which has the same footprint and pins (12 cells, 4 of them
release 1.2's). On estimates ``lookup_pending[0]`` rose from +55.0 to
+92.4 ps, and after the route the stage read +7.49 ps for the block and
+42.9, +30.7 and +47.0 ps at the three registers. The make signoff that
followed read otherwise: on the final database's own extraction the clock
report gave setup -85.9 ps at SS func, at ``timeout_valid_reg``::

    1   10.7   99.2   46.9 1200.7 v eco2_offer_d_n/Y (INVx1_ASAP7_75t_L)
    1    9.5  136.6   89.4 1290.1 ^ eco2_offer_d/Y (AOI21x1_ASAP7_75t_L)
                             -85.9   slack (VIOLATED)

The new nets had taken their cells' names (``eco2_offer_d`` for both), so
the stage's session found no parasitics for them in its own SPEF and timed
them as bare pins; the flow renames such nets only at the end. The gates
at the D pins also stood where the centroid of their nets put them, up to
60 um from the register. That make signoff was stopped.

Routes r3 and r4 of the stage
-----------------------------

New nets are named ``eco2_NAME_net``, and the stage fails unless its own
extraction leaves no new driver without parasitics and no more than release
1.2's extraction did (304, tie cells and the like). The gates at a
register's D pin, and the term that feeds each, are placed next to that
register. Route r3 then read -0.90 ps at ``lookup_pending[1]``: the new taps
on ``!lookup_ren[1]`` stood next to the register, 17.1 fF on a root that had
11.8 fF, and the register's own path through that root lost 27 ps. Route
r4 taps ``!lookup_ren[h]`` at its buffered copy beside the register (the
net that enters the register's own D logic), and that buffer and the root
gate take SLVT too (16 cells on SLVT, 7 of them release 1.2's, 3 already
SLVT). ``make eco2 NUM_CORES=14`` took 27 minutes:

=====================================  ==================  ==================
figure                                 release 1.2         ECO 2 (route r4)
=====================================  ==================  ==================
setup, block, SS func                  +7.49 ps            +7.49 ps
hold, block, both modes                +10.87 ps           +10.87 ps
``timeout_valid_reg`` setup / hold     +76.9 / +81.1 ps    +38.2 / +47.3 ps
``lookup_pending[0]`` setup / hold     +122.4 / +66.2 ps   +81.0 / +70.5 ps
``lookup_pending[1]`` setup / hold     +78.1 / +74.0 ps    +59.4 / +72.7 ps
slew and capacitance violations        0                   0
=====================================  ==================  ==================

What the stage changed (its log; the sign-off's frozen check gives its own
counts in ``signoff_eco2.txt``):

* 53 logic cells added (no register), 85 filler cells removed under them
  and 104 filler cells placed in the rest of their runs; 7 cells of release
  1.2 resized (the SLVT swap), 0 moved. The frozen check keeps ports, pins,
  pin order, outline, clock tree and placement; fillers are not counted.
* 101 nets changed or added by the script, 48 of them existing nets whose
  wires were removed. The incremental global route rerouted those 101 nets
  with no overflow. The detailed route took 17.2 minutes and went from
  646 violations after its first pass to 0 after the fourth. The frozen
  check of release 1.3's sign-off counted 201 nets rerouted on route r4's
  database (179 on route r1's): the script's nets and the wires that the
  router moved beside them.
* Release 1.2's ECO stage destroyed every signal wire and routed the whole
  block again along the guides, and ECO 1 ran the detailed route over the
  whole block. Here every other wire is kept; the detailed route still
  reads the whole block, which is most of its 17 minutes.

On route r1's database, with the same logic, the sign-off's equivalence
check against the resynthesised patched RTL passed (6 of 6 items, 789 s),
and so did structure and frozen.

Not done by the stage: antenna repair, and repair of any net other than
the changed ones.
