ECO on route r5: repair on the routed block's extraction, then a new route
==========================================================================

Route r5's recorded sign-off (``signoff_r5.txt``) failed on three classes
that the global route's estimates had not shown: hold at FF on 17
functional paths, slew on 32 pins at SS, and five clock tree pins over the
60 ps clock path limit in the own clock report. This record covers the
ECO stage (``flow/eco.tcl``) that repairs them on the detailed route's own
extraction and then routes the block again. It ran on route r5's detailed
route (``build/flow/5_route.odb`` of the route r5 clone, whose stages up to
the detailed route did not run again: none of their inputs changed), ``make
final NUM_CORES=14`` at the commit of the stage (``97e1f6b``), 46 minutes in
all. Four ECO runs were made, all from the same route r5 databases: the first
(below) was signed off and failed on its layout, the second was stopped,
the third met the layout checks but not hold, and the fourth, from a clone
at ``e36c295``, repeats the first one's repair with the layout fixes and
gives the recorded block.

Causes, read on route r5's final database
-----------------------------------------

Each from OpenSTA on the sign-off's own FF parasitics (one corner loaded)
and the database:

- Hold. The worst path, ``g_bank[5].u_dir_bank.resp_word[25]_reg`` to
  ``u_gen.lane_entry[72]_reg/D`` (-9.0 ps at FF), launches in region 3
  (clock at the flop 186.4 ps) and captures in region 1 (231.6 ps); its data
  path is an OR4 and a NAND2, 48.8 ps. Region 1's head buffer
  ``clk_r1_root`` took 42.0 ps at FF against 31.4 ps for region 3's,
  because the gate's wire to it is long (below). The global route had
  repaired these paths to +6.4 ps or more with an 8 ps margin on estimates.
  On the extraction, 18 register inputs are under 0 ps, 103 under 10 ps,
  1,497 under 15 ps and 10,493 under 20 ps, so a larger margin for every
  path at global route would have cost thousands of buffers.
- Slew. All 43 pins over 320 ps at FF (32 at SS) are loads of two nets:
  ``net19882``, a BUFx24 (``place19882``, from the resizer) driving 113
  AO21 and NOR2 inputs of ``u_verdict_log`` over about 15 x 20 um, and
  ``net24233`` with 129 loads. The driver's output slew is 20 ps and its
  loads read up to 388 ps at FF with 122 fF on the net: the routed wire's
  resistance over so many loads, which the global route's estimates did
  not show.
- Clock tree pins. Each gate stands halfway from the clock pin to its
  region's centre and the head buffer at 80%, so the ICGx5 drives the
  longest wire of the branch: 78.6 um to ``clk_r1_root`` (78.7 ps at SS)
  and 77.5 um to ``clk_r3_root`` (61.9 ps). The other three pins
  (``clkbuf_4_0_0_clk_r3_root``, its ``_half`` copy and
  ``clkbuf_4_1_0_clk_r3_root``, 62.1 to 65.9 ps) hang on a BUFx16f,
  ``clkbuf_2_0_0_clk_r3_root``, 44 um above them.

The stage
---------

1. Extraction of the detailed route (OpenRCX, the kit's rules), read into a
   session with both corners: setup +10.96 ps, hold -9.09 ps (both modes),
   32 slew violations; sign-off read +11.0 and -9.0 on the same database.
2. Clock tree pins over 56 ps (4 ps under the limit, for the new route):
   a driver below BUFx24 is upsized; otherwise each such buffer more than
   20 um from its driver moves halfway towards it.
3. Data nets with a pin over 270 ps (50 ps under the limit): split by
   halving along the longer side of the loads' spread into groups of at
   most 24, each group behind a BUFx4f at its centre.
4. Placement estimates for the nets that 2 and 3 changed, the extraction
   for every other (``flow/spef_drop.py`` copies the SPEF without the
   changed nets); then the resizer: setup with a 10 ps margin, hold in
   both modes with a 12 ps margin.
5. Legalisation, fill, the global route's incremental update, and a new
   detailed route of every signal net along the guides, then a new
   extraction and report.

First ECO, stage log (``build/flow/logs/eco.log``)::

    eco: clock buffer clk_r3_root moved halfway to its driver (61.9 ps, 77.5 um from u_gate_r3.u_cell)
    eco: clock buffer clk_r1_root moved halfway to its driver (78.7 ps, 78.6 um from u_gate_r1.u_cell)
    eco: clock driver clkbuf_2_1_0_clk_r3_root upsized to BUFx24_ASAP7_75t_SL for 2 tree pins over 56 ps
    eco: clock driver clkbuf_2_0_0_clk_r3_root upsized to BUFx24_ASAP7_75t_SL for 5 tree pins over 56 ps
    eco: clock driver clkbuf_4_2_0_clk_r4_root upsized to BUFx24_ASAP7_75t_SL for 2 tree pins over 56 ps
    eco: 3 clock drivers upsized, 2 clock buffers moved
    eco: 64 pins over 270.0 ps on 2 data nets
    eco: net net19882 with 113 loads split into 8 groups
    eco: net net24233 with 129 loads split into 8 groups
    eco: 16 split buffers
    spef_drop: 6 nets dropped, 134713 kept
    eco: after the clock and slew changes
    worst slack max -18.83
    worst slack min -8.28
    [INFO RSZ-0051] Resized 4 instances: 2 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 337 hold buffers.          (func)
    [INFO RSZ-0032] Inserted 207 hold buffers.          (shift)
    eco: after repair, before the route (changed nets on placement estimates)
    worst slack max 10.55
    worst slack min 12.00
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:22:10, elapsed time = 00:26:06, memory = 23051.89 (MB), peak = 25748.34 (MB)
    eco: 0 violations left
    eco: after the route
    worst slack max 7.83
    worst slack min 4.75
    max slew violations 62        (against the stage's own 270 ps target)
    eco: after the route, shift
    worst slack min 4.75

The -18.8 ps after step 3 came from the split nets' new buffer stage and
the earlier region 1 clock; four resized cells took it back to +10.6 ps.
The stage's own slew count after the route is against its 270 ps target,
which stays set in the session; against the 320 ps Liberty limit, one
corner a session on the stage's extraction, the routed block has no slew
violation at the slow or the fast corner (setup +7.83 ps at slow, hold
+3.53 ps at fast).

First ECO: sign-off
-------------------

``make -j 3 signoff SIGNOFF_ARGS=--record NUM_CORES=10`` at ``7ad8af7`` on
that database (its figures are not committed: the run failed on its
layout, below)::

    FAIL  lvs          6 of 7 items passed, 470 s
            fail gds/wires: 17 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 6.597 um, on M2 at 122.556 18.945 um, on M2 at 80.934 43.623 um, ...
    FAIL  drc          2 of 8 items passed, 1097 s
            fail rule/M2.S.6: 414 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 2073 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/V1.M2.EN.2: 24467 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  electrical   13 of 14 items passed, 1267 s
            fail pending/slew/*: nothing fails under the pending row whitecap_cce:electrical:slew/*: remove the row
    FAIL  slack        39 of 41 items passed, 1277 s
            fail pending/hold/func/*: nothing fails under the pending row whitecap_cce:slack:hold/func/*: remove the row
            fail pending/hold/shift/*: nothing fails under the pending row whitecap_cce:slack:hold/shift/*: remove the row
    PASS  clocks       22 of 22 items passed, 2371 s
    FAIL  routing      4 of 20 items passed, 2821 s
            fail rules/Min_Area/M2: 20643 in .../routing/violations.txt ...
            fail rules/Corner_Spacing/M3: 10211 in .../routing/violations.txt ...
    SIGNOFF FAIL whitecap_cce (not signed off): 24 passed; failed: routing, drc, lvs, slack, electrical

So hold, setup and slew were met at every corner and mode, and the clocks
check passed; the own clock report still failed on 3 pins at SS (worst
64.5 ps at ``clkbuf_4_1_0_clk_r3_root/A``, upsizing its driver had taken it
from 65.9 ps only) and at FF on ``clk_r1_root/A`` (66.0 ps after the halfway
move). The layout failed, for two causes:

- The stage wrote its database after its closing extraction. OpenRCX
  re-encodes the wires that it reads: route r5's detailed route, written as
  DEF before and after ``extract_parasitics`` in one session, gave 861,279
  lines with VIA23 before and 474,809 after, ``net23532`` 274 DEF lines
  before and 49 after. The sign-off's routing check, which reads the
  database, found 20,643 M2 minimum-area and over 15,000 corner-spacing
  markers on the re-encoded wires, and the GDS streamed from them the drc
  markers above; route r5's database, written straight after routing, had
  none. The stage now writes its database before the extraction
  (``e4dc131``).
- KLayout joins a short end segment with an explicit extension, such as
  ``( 80940 * ) ( 80937 * 0 )`` at a scan input's M2 pin, into the path
  before it (``Joining path ... because of short-edged begin or end
  segments``, 20 warnings), so the path ends 6 nm short of the database's
  wire, which keeps the half-width extension of the segment before it. The
  stream now adds the wire rectangles of every net with an explicit
  extension as the database has them (``flow/wire_patches.py``,
  ``de76f2b``; 155,809 rectangles of 12,474 nets on this database).

Second ECO (stopped)
--------------------

The clock rule was changed so that a buffer over 56 ps more than 25 um from
its driver moves towards it until 25 um away, its driver upsized as well
where it can be (``75144de``). This ECO was stopped in its detailed route
once the first one's layout failures were read, since it still wrote its
database after the extraction. Its clock changes, which the third ECO
repeats::

    eco: clock buffer clk_r3_root moved to 25.0 um from its driver (61.9 ps, 77.5 um from u_gate_r3.u_cell)
    eco: clock buffer clk_r1_root moved to 25.0 um from its driver (78.7 ps, 78.6 um from u_gate_r1.u_cell)
    eco: clock driver clkbuf_2_1_0_clk_r3_root upsized to BUFx24_ASAP7_75t_SL for 2 tree pins over 56 ps
    eco: clock buffer clock_macro_g_bank_3_u_dir_bank_u_bank_u_macro_clk_r3_root moved to 25.0 um from its driver (56.3 ps, 54.4 um from clkbuf_2_1_0_clk_r3_root)
    eco: clock buffer clkbuf_4_5_0_clk_r3_root moved to 25.0 um from its driver (56.4 ps, 54.9 um from clkbuf_2_1_0_clk_r3_root)
    eco: clock driver clkbuf_2_0_0_clk_r3_root upsized to BUFx24_ASAP7_75t_SL for 5 tree pins over 56 ps
    eco: clock buffer clkbuf_4_0_0_clk_r3_root_half moved to 25.0 um from its driver (62.1 ps, 40.6 um from clkbuf_2_0_0_clk_r3_root)
    eco: clock buffer clkbuf_4_1_0_clk_r3_root_half moved to 25.0 um from its driver (58.3 ps, 33.9 um from clkbuf_2_0_0_clk_r3_root)
    eco: clock buffer clock_macro_g_bank_0_u_dir_bank_u_bank_u_macro_clk_r3_root moved to 25.0 um from its driver (59.5 ps, 39.1 um from clkbuf_2_0_0_clk_r3_root)
    eco: clock buffer clkbuf_4_1_0_clk_r3_root moved to 25.0 um from its driver (65.9 ps, 46.1 um from clkbuf_2_0_0_clk_r3_root)
    eco: clock buffer clkbuf_4_0_0_clk_r3_root moved to 25.0 um from its driver (64.8 ps, 52.2 um from clkbuf_2_0_0_clk_r3_root)
    eco: clock driver clkbuf_4_2_0_clk_r4_root upsized to BUFx24_ASAP7_75t_SL for 2 tree pins over 56 ps
    eco: 3 clock drivers upsized, 9 clock buffers moved

Notes on the run:

- ``eco: wires of 0 nets destroyed``: no signal net had a wire left when
  the stage came to destroy them, so the incremental global route had
  already removed them, and the detailed route was a whole new route (its
  iterations follow route r5's: 47,087 / 7,385 markers after the first two
  there, 50,657 / 8,471 here). It took 26 minutes at 14 threads against 31
  for route r5's.
- A dry run of an earlier form of the stage (``ECO_DRY=1``, 56 ps replaced
  by 52 ps for the clock target) moved nine clock buffers, among them six
  leaf buffers at 53 to 55 ps; the target was raised to 56 ps so that leaf
  buffers under the limit stay by their flops.
- ``optimize_mirroring`` mirrored 60,059 cells before the route; every net
  was routed again, so no wire had to follow.

Third ECO: layout fixes, clock buffers moved to 25 um
-----------------------------------------------------

``make final NUM_CORES=14`` at ``e4dc131`` (database written before the
extraction, wire rectangles in the stream, clock buffers moved to 25 um
from their drivers). It made the second ECO's clock changes above, the same
slew splits, 12 resized cells and 648 hold buffers (394 func, 254 shift);
before its route
setup +10.18 ps and hold +12.00 ps on placement estimates for the changed
nets, and after it::

    eco: after the route
    worst slack max 9.07
    worst slack min -7.75
    eco: after the route, shift
    worst slack min -7.75

With the fast corner alone loaded, as the sign-off loads it, hold on its
extraction was -3.02 ps over 2 endpoints, both on ``g_bank[3]``'s SRAM
write pins (``waddr_in[2]``, ``wdata_in[12]``; 50 ps hold time), whose
clock buffer ``clock_macro_g_bank_3_u_dir_bank_u_bank_u_macro_clk_r3_root``
the rule had moved 29.4 um towards its driver. ``signoff run --only drc,lvs,routing`` on its GDS
and database (``-j 5``, beside the fourth ECO)::

    PASS  lvs          7 of 7 items passed, 168 s
    PASS  routing      5 of 5 items passed, 773 s
    PASS  drc          3 of 3 items passed, 980 s

so the two layout fixes hold.

A second round of the same stage on this route (``make eco2``, ``41d314f``)
was stopped after its clock step: the buffers moved to 25 um had carried
their output wires with them, and 23 leaf buffers below them read 57 to
79.8 ps, all of which it would have moved again. Moving a buffer shifts the
long wire from its input to its output; the rule and the second round were
taken out (``e36c295``).

Fourth ECO: the first ECO's repair with the layout fixes
--------------------------------------------------------

``make final NUM_CORES=14`` at ``e36c295`` in the same clone: the first
ECO's rule (halfway moves), database written before the extraction, wire
rectangles in the stream. Its repair decisions are the first ECO's, line
for line::

    eco: clock buffer clk_r3_root moved halfway to its driver (61.9 ps, 77.5 um from u_gate_r3.u_cell)
    eco: clock buffer clk_r1_root moved halfway to its driver (78.7 ps, 78.6 um from u_gate_r1.u_cell)
    eco: 3 clock drivers upsized, 2 clock buffers moved
    eco: net net19882 with 113 loads split into 8 groups
    eco: net net24233 with 129 loads split into 8 groups

with 4 resized cells and 337 func and 207 shift hold buffers, as in the
first ECO. After its route, on the stage's own extraction: setup +5.33 ps,
hold +4.97 ps; the stream added 146,235 wire rectangles of 12,475 nets.
Its own checks (``make own-checks`` in the same clone):

=============  ==========================================================
check          result
=============  ==========================================================
clock report   fails on 3 tree pins over 60 ps at SS (64.5, 63.4 and
               60.7 ps at ``clkbuf_4_1_0_clk_r3_root/A``,
               ``clkbuf_4_0_0_clk_r3_root/A`` and its ``_half`` copy), 2 at
               TT (worst 61.8 ps) and FF (62.9 ps); insertion 331.7 ps worst,
               skew 66.2 ps, mean over flops 276.6 ps, clock pin slew
               52.4 ps at SS, port offsets -35.6 to 28.8 ps, enable slack
               154.7 ps or more (``clock_report_r5_eco.txt``)
vt-share       1.99% SLVT of 134,149 cells
ir-feed        44 points on their straps
scan-shift     2,846 cycles, pass
xprop          11 start states, pass
=============  ==========================================================

Its recorded sign-off run (``make -j 3 signoff SIGNOFF_ARGS=--record
NUM_CORES=12`` in the same clone) was cut off with its machine after its
first items (lock, rebuilt, size, structure, design, placement, grid, bench
17 of 17, coverage, equiv: all passed); the build folder went with it, so
the figures above are the only ones read on that database. The block is
built again from a clean checkout of the same flow (``route_r6.rst``).
