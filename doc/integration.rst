Integration notes
=================

``whitecap_cce`` is placed twice on the speed-bridge chip, once per x16 port.
Each copy connects on its west edge to one port's link layer, on its east
edge to the emulator cable transceiver, and on its north edge to the fabric's
AHB-Lite interconnect. It is one flat ASAP7 block with a die of 157.248 x
233.820 um, eleven SRAM macros, one supply pair and three asynchronous
clocks. Signals use M1 to M7, and the block's supply pins are its M9 straps.

Release 1.4
-----------

Release 1.4 is a new build of the base layers. Its ports, pins, pin order,
outline, clocks, modes, constraints and supply grid are those of release
1.0 to 1.3, and its hand-off views are the same views of the same kinds,
written from release 1.4's final database.

ECO 2's fix of release 1.3 is in the sources and therefore in the base
layers: a timeout whose tag was freed and opened again for a new request
is dropped, as one that its answer overtook, and the new request keeps its
own age (Whitecap-CCE interface, Timeout). Release 1.2's behaviour, where
such a timeout closed the new request and raised ``VIOL_LOST``, is gone.

Five further changes against release 1.3 can be seen at the ports:

- ``SEED1`` to ``SEED3`` reset to 0x80A4_85A3, 0x8020_8402 and
  0x0010_04B1 (were 0x2, 0x3 and 0x4), and a zero seed loads its source's
  reset value, so the reset configuration gives other requests than
  before.
- In the device role a new request never leaves ahead of the answer to a
  snoop on its line that the engine has already checked.
- After a role change, a message taken before the change is checked and
  answered in the old role, and one that uses an old channel's credit
  after it is ignored.
- ``hrst_n`` alone leaves the configuration registers as they are, with
  region 4 asleep as well.
- A core-side register read that ``core_rst_n`` cuts gets ERROR or the
  register's value, never OKAY with 0.

Spare cells
-----------

The block carries 71 groups of spare cells for a fix in the metal layers
alone. The groups stand on a 22 um grid over the whole core, each at the
free place nearest its grid point, so that every placed flop lies within
20 um of a group. There is none inside the SRAMs and their halos, in the
west port strip or at the core_clk root at the middle of the south edge.
Every group is two abutting rows, named ``spare_gNN_aK`` and
``spare_gNN_bK``:

=========  =====================================================================
threshold  cells of one group
=========  =====================================================================
RVT        XNOR2x1 (5), XOR2x1, AO22x1 (2), AND4x1 (2), AND3x1, AND2x2 (2),
           NAND2x1 (2), NOR2x1 (2), OAI21x1, AOI21x1, INVx1 (2), BUFx2, BUFx4f,
           and two TIELOx1
SLVT       AOI21x1, AO32x1, AND2x2, INVx1 (2)
LVT        SDFHx1, the design's scan flop
=========  =====================================================================

A metal fix takes a gate of a group as it stands, with its threshold, since
a metal change cannot move an implant: a path that needs SLVT speed uses
the SLVT gates. An AO22 with an INVx1 on its select serves as a 2:1 mux,
which the kit lacks. Every input of a spare is tied low through its row's
TIELOx1 net (``spare_gNN_a_tie``, ``spare_gNN_b_tie``) and must be cut from
it when used, and no output is connected. The spare flop is clocked: its
clock pin is on the leaf net of the nearest functional flop, which gives
it that region's gated clock or the emu_clk or hclk tree, and its data,
scan input and scan enable are tied low. It is on no scan chain. A fix
that uses it keeps that clock or moves it to another leaf net in metal, and
can stitch it into the chain beside it. ECO 2's 53 gates could be built
from the spares within 30 um of its three registers.

Clocks and modes
----------------

Each clock enters on the edge of the logic that it serves. The three clocks
are asynchronous to each other. The block synchronizes every crossing between
them itself (see Crossings), so the chip needs no timing relation between
them.

==========  =========  ==========================  ===========  =====================================  ===========
clock       frequency  source                      pin          domain                                 setup
                                                                                                       uncertainty
==========  =========  ==========================  ===========  =====================================  ===========
core_clk    1.0 GHz    chip PLL                    middle of    engine, flit ports, SRAMs, core sides  30 ps
                                                   south edge   of the FIFOs and registers
emu_clk     200 MHz    emulator cable transceiver  east edge    emulator ports, emulator sides of the  150 ps
                                                                FIFOs
hclk        250 MHz    fabric                      north edge   AHB-Lite slave, hclk side of the       120 ps
                                                                registers
==========  =========  ==========================  ===========  =====================================  ===========

Hold uncertainty is 10 ps on every clock. The block has two modes.

=======  =====================  ===========  =============  ==========================
mode     clocks                 ``scan_en``  ``test_mode``  resets
=======  =====================  ===========  =============  ==========================
func     as above               0            0              in use
shift    all three at 100 MHz   1            1              held inactive (1)
=======  =====================  ===========  =============  ==========================

In shift the setup uncertainty is 30 ps on core_clk and 300 ps on emu_clk and
hclk. There is no capture mode (see Scan).

core_clk arrival
----------------

The block's core_clk tree runs from the pin through a root buffer, at most
one more buffer level and four regional clock gates to the leaves, and the
ungated flops are balanced with the gated ones. At the slow corner the late
arrival is at most 350 ps at every flop and SRAM clock pin. The registers
behind the flit ports sit at the west edge and are held within 50 ps of the
mean arrival over all core_clk flops at every corner.

The west budgets count from that mean (see Port budgets), so the link layer
must clock its flit and credit registers at the mean arrival of the table
below, at each corner. Any offset of its registers from the mean comes out of
the 650 ps that the link layer has. The mean is taken midway between the early
and the late arrival, so it carries no derate. The east and north budgets
count from the means of emu_clk and hclk in the same way.

Clock arrival on the final database of release 1.4 (route r13), in ps:

======  ========  ===========  ==============  ===============  =====  ========  ========
corner  core_clk  port         port register   all core_clk     skew   emu_clk   hclk
        mean      registers,   offsets from    sinks, late               mean      mean
                  largest      the mean        arrival
                  offset
======  ========  ===========  ==============  ===============  =====  ========  ========
SS      258.9     27.7         -27.7 to 15.1   248.2 to 306.4   52.7   106.7     87.4
TT      203.9     20.3         -20.3 to 13.4   196.7 to 242.4   41.6   84.7      68.1
FF      175.8     16.8         -16.8 to 12.7   168.1 to 209.8   38.6   73.6      58.0
======  ========  ===========  ==============  ===============  =====  ========  ========

The means are from release 1.4's sign-off run in its ``make signoff``
(its clocks check; the same in shift as in func), whose largest port
register offset at SS is 27.7 ps over 742 port registers; the offset
ranges, the late arrivals over all 20,052 sinks (SRAM clock pins included)
and the skew are from the clock report on the same database
(``runs/clock_report_r13.txt``), which takes as port registers the 715
flops within six gates of a west port. The skew is the spread of the
midway arrivals over all sinks, while the late arrivals carry the 5%
derate; the sign-off's own skew figure is 69.5 ps. Release 1.2 (route
r11) read 263.3, 207.4 and 178.7 ps as the means, 306.4 ps as the latest
sink and 51.2 ps of skew at SS; release 1.4's core_clk mean is about 4 ps
earlier, and its emu_clk and hclk means are 8 and 15 ps later at SS, from
their rebuilt trees.
The hand-off shift SDC gives lower core_clk means, because OpenSTA clocks
no register behind the regional gates there.

Port budgets
------------

Every budget is the part of the period outside the block, counted from the
mean arrival of the port's clock at the block's registers (see core_clk
arrival). Each budget assumes a ``BUFx2_ASAP7_75t_R`` driving every input,
clocks and resets included, and a load of 5 fF on every output.

=========  ==================================  ========  =========  =========  =========  =========
interface  ports                               clock     input      input      output     output
                                                         max        min        max        min
=========  ==================================  ========  =========  =========  =========  =========
west       ``rx_flit``, ``rx_valid``,          core_clk  650 ps     40 ps      650 ps     0
           ``tx_credit`` in, ``tx_flit``,
           ``tx_valid``, ``rx_credit`` out
east       ``emu_cmd_*``, ``emu_evt_*``        emu_clk   2.25 ns    0          2.25 ns    0
north      ``ahb_*``                           hclk      1.6 ns     0          1.6 ns     0
scan,      ``scan_in``, ``scan_out``           chain's   40% of     0          40% of     0
func                                           clock     period                period
shift      every timed port                    100 MHz   4 ns       0          4 ns       0
=========  ==================================  ========  =========  =========  =========  =========

The west budgets leave the block 350 ps of the core_clk period for the port
buffer, a few um of wire and the port flop, with 30 ps of uncertainty and a
5% derate. The 650 ps outside are the link layer's share, for its CRC and
retry buffer. The east budget is 45% of the emu_clk period and the north
budget 40% of the hclk period. In func the scan ports are timed on their
chain's clock (400 ps on core_clk, 2.0 ns on emu_clk, 1.6 ns on hclk),
although they carry no functional data.

The reset inputs and every crossing between clocks are bounded by a maximum
delay of 1.0 ns without clock latency, and have no hold check.

Resets
------

Each domain has its own active-low reset, which the chip may assert and
release asynchronously. Inside, each reset is released through a two-flop
reset synchronizer (``cce_reset_sync``) in every domain that it clears. Every
domain's clock must run while its reset is asserted, for at least the
minimum length below (*Whitecap-CCE interface*, Resets).

===============  ======  =================  ================================================
reset            pin     minimum length     clears
===============  ======  =================  ================================================
``core_rst_n``   south   16 core_clk        the engine, the credit counters and the core
                         cycles             sides of both FIFOs and of the register
                                            crossing, then the directory sweep of 128 cycles
``emu_rst_n``    east    4 emu_clk cycles   the emulator sides of both FIFOs, and their core
                                            sides through a synchronized copy
``hrst_n``       north   4 hclk cycles      the AHB slave and the hclk side of the register
                                            crossing, and its core side through a copy
===============  ======  =================  ================================================

A reset of either side of a crossing resets both sides of it, and the
commands and events in the FIFOs are lost. Each control output is at its
idle value from the first rising edge of its own clock that samples a reset
which holds it, and no port accepts a transfer while the logic behind it is
in reset.

After the release, the core_clk edges are counted from the first rising
edge that samples ``core_rst_n`` high as edge 1. Each port accepts its first
transfer as follows.

=================================  ============================================================
port                               first transfer
=================================  ============================================================
``rx_flit``, ``rx_valid``          a flit whose messages use credits that the engine has
                                   granted. ``rx_credit`` is zero until edge 131, after the
                                   sweep, and then carries the initial grant. A flit that
                                   arrives at the edge that drives a credit may use it.
``tx_credit``                      sampled from edge 3, but the link layer grants nothing
                                   before the first ``rx_credit`` grant (see below)
``tx_flit``, ``tx_valid``          ``tx_valid`` stays low until the generator is enabled or a
                                   response is due
``emu_cmd_*``                      when ``emu_cmd_ready`` is high, which it is within 8
                                   emu_clk edges of the later release of ``emu_rst_n`` and
                                   ``core_rst_n``, and never while either is asserted
``emu_evt_*``                      ``emu_evt_valid`` stays low while either reset is asserted
``ahb_*``                          the first address phase at the fifth hclk rising edge that
                                   samples ``hrst_n`` high. A core-side register access gets
                                   ERROR while the core is in reset or in its sweep, and OKAY
                                   if its address phase comes at the fourth hclk rising edge
                                   after core_clk edge 131, or later.
=================================  ============================================================

With ``test_mode`` at 1 each reset bypasses its synchronizer and acts from
the pin, so every domain leaves reset two edges sooner. Test mode is meant
for scan and for reset control by a tester, never for functional operation.

Link layer credits after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the engine's credit counters in both directions, and the
link layer must clear its own credit state with it. After ``core_rst_n`` the
link layer sends no flit and grants no TX credit until it sees the engine's
first grant on ``rx_credit``. The size of the initial grant on each channel
and the cycles over which it is spread are given in *Whitecap-CCE interface*,
Credits. The link layer should count the initial grant from ``rx_credit`` as
it counts every later return, and not assume fixed numbers.

Two figures of that section bind the link layer's design. The engine counts
at most 255 TX credits on a channel, so the link layer must never have more
outstanding. For the full rate the link layer has five cycles from a credit
returned on ``rx_credit`` to the next message that uses it.

``emu_rst_n`` and ``hrst_n`` leave the link credits alone.

Crossings
---------

The three clocks meet only in the emulator bridge and the register block,
and emu_clk never meets hclk. Every signal that passes between clocks is
listed below. The sign-off configuration (``signoff/whitecap_cce.toml``)
names the same crossings, each with its scheme and the reason for it.

==============================  ========  ==========  ================  ==========================
crossing                        from      to          scheme            synchronizer
==============================  ========  ==========  ================  ==========================
command FIFO write pointer      emu_clk   core_clk    Gray code         ``u_cmd_wptr_sync``
command FIFO read pointer       core_clk  emu_clk     Gray code         ``u_cmd_rptr_sync``
event FIFO write pointer        core_clk  emu_clk     Gray code         ``u_evt_wptr_sync``
event FIFO read pointer         emu_clk   core_clk    Gray code         ``u_evt_rptr_sync``
FIFO words                      either    either      two-clock SRAM,   none
                                                      read behind the
                                                      write pointer
core side out of reset          core_clk  emu_clk     level             ``u_alive_sync``
register access request         hclk      core_clk    toggle            ``u_core_sync``
register access acknowledge     core_clk  hclk        toggle            ``u_ack_sync``
core side ready                 core_clk  hclk        level             ``u_ready_sync``
access address and write data   hclk      core_clk    held from         none
                                                      request to
                                                      acknowledge
read data and error             core_clk  hclk        held from         none
                                                      acknowledge to
                                                      next request
``core_rst_n``, ``emu_rst_n``,  pin       each        reset             ``cce_reset_sync`` in every
``hrst_n``                                                              domain that it clears
core reset copies               core_clk  emu_clk,    reset             ``cce_reset_sync``
                                          hclk                          (``u_core_reset_copy``)
==============================  ========  ==========  ================  ==========================

Every synchronizer has two flops. Each crossing path is bounded by a maximum
delay of 1.0 ns without clock latency, in both modes, and has no hold check.

The sign-off crossing check finds every crossing in the final netlist and
verifies that it has the listed structure. The sign-offs of route r7, ECO 1, release 1.2 (route r11) and release 1.4 (route r13) found 2,469
crossing paths, each of a listed structure. The check does not judge Gray
coding, pulse width or the stability of held data, which are left to the
testbench. In shift mode the resets are held inactive and no crossing is
searched.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
whose pins are on the south edge. Each chain lies within one clock domain.
The chains, their order and their simulation are described in *Design for
test*.

A tester shifts as follows:

* ``scan_en`` and ``test_mode`` are held at 1, and ``core_rst_n``,
  ``emu_rst_n`` and ``hrst_n`` at 1, for the whole shift. Test mode takes
  the resets past their synchronizers, so a reset asserted during shift would
  clear the chains.
* Every clock runs at 100 MHz. ``scan_en`` also opens the four regional clock
  gates through their test enables.
* ``scan_in[i]`` is sampled at the rising edge of the chain's clock, and
  ``scan_out[i]`` changes after the rising edge. Both have 4 ns of the 10 ns
  period outside the block.
* A bit reaches ``scan_out[i]`` after as many rising edges as the chain has
  flops, so a full load takes as many cycles as the longest chain.

``scan_en`` and ``test_mode`` must be held at 0 in functional operation.

The scan flop (``SDFH``) has only an inverted output, so the data is
inverted at every flop. A chain with an odd number of flops delivers its
bits inverted at ``scan_out``. Where a chain passes from one clock net to
another (from one regional gate to the next, or to the ungated flops), a
lockup latch clocked like the launching flop sits between the two flops. It
does not invert and adds no shift cycle.

Chains of release 1.4 (route r13), from the chain file of its stitch
stage, which orders them on the built clock tree (*Design for test*, Chain
order). The spare flops are in no chain. Against release 1.2's chains
(1,422 or 1,423 core_clk flops each), every core_clk chain but one now has
1,423 flops, and chain 13 has 1,424:

=====================  ========  =====  =======  ==============
chains                 clock     flops  lockup   ``scan_out``
                                        latches
=====================  ========  =====  =======  ==============
0, 1, 2, 3, 5, 6, 8,   core_clk  1,423  0        inverted
9, 10, 12
4, 7, 11               core_clk  1,423  1        inverted
13                     core_clk  1,424  1        as shifted in
14                     emu_clk   93     0        inverted
15                     hclk      83     0        inverted
=====================  ========  =====  =======  ==============

The chain file (``build/flow/scan_chains.txt``, written by the stitch stage)
lists every chain's flops and latches in shift order, and is the reference
for pattern generation.

The constraints have two modes, func and shift, and no capture mode. Capture
(a clock edge with ``scan_en`` at 0 and ``test_mode`` at 1) is neither timed
nor simulated for this block. Shift timing is analysed by the sign-off in
shift mode, where release 1.4 meets setup and hold at every corner, and the scan
shift simulation checks the connectivity, order and polarity of every chain
at zero delay.

Power and IR drop
-----------------

The block has one supply pair, ``VDD`` and ``VSS``. Its grid runs M1 and M2
rails, M5 and M6 straps, and M7 to M9 straps. The M9 straps are the supply
pins of the abstract, and the chip's grid lands on them.

The chip's grid must feed the block at the points that
``signoff/whitecap_cce.power.toml`` lists, 24 for ``VDD`` and 20 for
``VSS``, on the M9 straps at a pitch of about 40 um. The power grid stage
writes this list with the grid, and sign-off checks that the committed copy
equals the one just built. The block's IR analysis takes the supply as ideal
at exactly these points and nowhere else.

The specification limits static IR drop to 3% per rail. The block is a flat
level and takes the whole 3% itself. The drops of the levels add, so any drop
of the chip's grid up to the feed points comes on top of the block's figures
below.

IR drop and power from the sign-off run of release 1.4's ``make signoff``
(route r13), beside release 1.2's (route r11):

================  ===============  ===============  ================================================
figure            release 1.4      release 1.2      where or on what
================  ===============  ===============  ================================================
IR drop           2.58% (18.0 mV)  2.65% (18.5 mV)  worst rail (VSS), static, ideal supply at the
                                                    44 feed points; VDD 1.89% (13.2 mV)
power, total      82.2 mW          82.2 mW          bench workload run's activity, func mode,
                                                    typical corner
macros            46.6 mW          46.6 mW
clock network     11.9 mW          11.9 mW
sequential        15.6 mW          15.5 mW
combinational     8.1 mW           8.1 mW
leakage           1.6 mW           1.6 mW           part of the groups above
spare cells       0.05 mW                           2,201 cells; their flops' clock pins and leakage
================  ===============  ===============  ================================================

Both runs use the same bench and workload. The spare cells' share is
summed per instance by ``tests/power/power_groups.py`` over release 1.4's
power table (0.053 mW, 3.2 uW of it leakage, 0.06% of the total): each
spare flop is a sink of its neighbour's leaf net, so its clock pin draws,
and the tied gates draw only leakage. Release 1.2's clock network drew
less than release 1.1's because its trunk nets are drawn on M6 and M7 at
0.16 um, with less capacitance per um than release 1.1's minimum-width M4
and M5, and no flop hangs far from its leaf buffer; its combinational
figure fell with the 8,622 scan hold buffers that the new chain order no
longer needs (release 1.2's per-instance sums are in the run record of
releases 1.0 to 1.3). Release 1.0 read 2.57%
and 81.7 mW on the workload run of its bench, whose peer did not yet write
its exclusive copies without telling the engine.

The drop is static, at the workload run's power. The power figures and the
drop that rests on them are estimates, because the SRAM macros have a
typical Liberty view only, and the activity comes from a simulation without
cell delays, which leaves glitch power out.

Pins
----

Every signal pin sits on the die edge of its interface, on two layers that
alternate from one pin to the next. The pin order file gives, for each edge,
the ports in order with the layer and offset of each pin. West and east run
from south to north, north and south from west to east, and the offset is the
distance of the pin's centre from the die's south-west corner along the edge,
in micrometres.

=====  =====  ======  ===========================================================
edge   pins   layers  order
=====  =====  ======  ===========================================================
west   1,090  M4, M6  ``rx_credit``, ``rx_valid``, ``rx_flit`` in the south half,
                      then ``tx_flit``, ``tx_valid``, ``tx_credit``, each bus from
                      bit 0
east   134    M4, M6  event stream, then ``emu_clk`` and ``emu_rst_n``, then the
                      command stream
north  88     M5, M7  AHB-Lite control, ``hclk``, ``hrst_n``, write data, read
                      data and response
south  36     M5, M7  ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``, then
                      ``core_rst_n`` and ``core_clk``
=====  =====  ======  ===========================================================

``make pin-orders`` writes the file (``build/handoff/whitecap_cce.pin_order``)
from the final database. The release build's copy is
``runs/pin_order_r7.txt`` (1,348 ports), the same as route r4's.

Hand-off views
--------------

``make handoff`` writes the views below from the final database into
``build/handoff`` and reads each one back. ``make handoff-check`` repeats the
read-back alone, and ``make handoff-bad`` feeds each check a spoiled copy of
its view and passes only when every check fails.

==========================  ============================  =========================================
view                        file                          read-back check
==========================  ============================  =========================================
layout                      ``whitecap_cce.gds``          one top cell, every instance and macro of
                                                          the database, layout in every cell but the
                                                          SRAM macros, nothing beyond the die
abstract                    ``whitecap_cce.lef``          outline equals the die, one pin for each
                                                          port on its layer and shape, M1 to M7
                                                          covered, M8 straps, supply pins on M9
netlist                     ``whitecap_cce.v``,           instance and port counts of the database,
                            ``whitecap_cce_pg.v``         every supply pin on its rail
parasitics                  ``whitecap_cce.spef``         every net of the netlist annotated
constraints                 ``whitecap_cce_MODE_CORNER``  every object matched, no unconstrained
                            ``.sdc``                      endpoint, every port's slack within
                                                          0.5 ps of the source constraints'
timing model                ``whitecap_cce_MODE_CORNER``  input setup and hold and clock-to-output
                            ``.lib``                      slack within 10 ps of the flat block's
==========================  ============================  =========================================

MODE is ``func`` or ``shift`` and CORNER is ``slow``, ``typical`` or
``fast`` (the kit's SS, TT and FF libraries). The kit's extraction rules give
one RC corner, so one SPEF serves all three.

SRAM macros
~~~~~~~~~~~

The kit ships layout for its standard cells only. ``fakeram_256x128``,
``fakeregfile_128x64`` and ``fakeregfile_64x64`` have LEF, Liberty and a
Verilog model but no GDS, so the block's GDS holds each macro as an empty cell
of its own name at the macro's place. The GDS stream
allows exactly these cells to be empty and stops on any other. The chip's
layout must bring the macros' layout under the same cell names, and DRC and
LVS of the block were run on the GDS with the cells empty.

Abstract
~~~~~~~~

M1 to M7 are covered whole, so the chip routes nothing across the block on
the signal layers. The grid's M8 straps are given as obstructions and its M9
straps as the ``VDD`` and ``VSS`` pins, so that the chip's grid lands on M9
and can route between the straps above the block.

Constraints
~~~~~~~~~~~

The block's own constraints count every port budget from the mean clock
arrival at the block's registers, through a helper of the sign-off tool that
names a register near that mean as the reference pin. The hand-off SDC has
that arrival resolved into plain numbers, so it holds one file for each mode
and corner. A ``-max`` budget takes the reference register's late arrival, a
``-min`` budget its early one, and every clock is propagated. Each file
states, above its port budgets, the mean arrival of each clock at that
corner. The link layer must clock its flit registers at that same arrival
(see core_clk arrival), or the west budgets no longer
hold.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA from the routed block with its parasitics,
one corner to a session, from the hand-off SDC without driving cells and
derates. A driving cell on the clock port would be counted into every arc,
and the model sets derates aside. Scan shift has its own models, because
shift holds ``scan_en`` at 1 and so puts the scan paths in place of the
functional ones.

The model keeps only the late clock-to-output, so hold at the block's
outputs reads optimistic from it (by up to the figure in the table). The
resets are bounded by a maximum delay without clock latency, which the model
cannot honour because its recovery arcs already hold the clock latency. Both
are printed by the read-back and not judged; the chip should time them on the
netlist with its SPEF.

In shift mode OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so the registers behind the regional gates have no
clock there. The shift SDC leaves those endpoints unconstrained, exactly as
the source constraints do (27,274 on route r1), so its read-back counts
unconstrained endpoints with ``scan_en`` released; on route r7, ECO 1, release 1.2 and release 1.4 it passes in
every corner. The shift models
carry arcs only for the scan chains outside the gates, and the chains behind
the gates must be judged by the scan shift simulation (*Design for test*, Shift
simulation).

Read-back figures
~~~~~~~~~~~~~~~~~

From ``make handoff handoff-check`` on the final database of release 1.4
(route r13, ``runs/handoff_r13b.txt``); release 1.2's are in
``runs/handoff_r11.txt``, ECO 1's in ``runs/handoff_eco1.txt`` and route
r7's in ``runs/handoff_r7.txt``. Differences are the largest over all
ports, in ps; the SDC is compared with the source constraints and the
model with the flat block under the model's constraints (tolerance 10 ps
on judged arcs).

=====  =======  ==========  ==========  ===============  ===========  ======
mode   corner   SDC slack   model       model            model        model
                difference  input       clock-to-output  output hold  reset
                                                         (not         (not
                                                         judged)      judged)
=====  =======  ==========  ==========  ===============  ===========  ======
func   slow     0.1         0.0         -6.1             25.8         246.3
func   typical  0.1         -0.1        -3.9             18.5         200.4
func   fast     0.1         0.0         -2.4             14.4         173.0
shift  slow     0.1         0.1         -6.1             23.2         0.0
shift  typical  0.1         0.1         -3.9             16.8         0.0
shift  fast     0.1         -0.1        -2.4             13.0         0.0
=====  =======  ==========  ==========  ===============  ===========  ======

The model's clock-to-output error grows with the capacitance that
``write_timing_model`` gives an output pin, which is the port's wire inside
the block: on the first final database of route r13, whose ``ahb_hresp``
buffer stood 61 um from its pin (8.2 fF), the slow views read that port
16.2 ps over the flat block's and failed the read-back
(``runs/handoff_r13.txt``). The ECO stage now moves every output port's
buffer that stands more than 10 um from its pin beside it, and the largest
error is 6.1 ps at ``rx_credit[12]``. Input ports' buffers are not moved:
the model's input arcs read back within 0.1 ps.

The abstract read back with 1,348 signal pins for 1,348 ports on a 157.248 x
233.820 um outline, and the netlists and GDS with the database's 269,700
instances (fill and the 2,201 spare cells included; 11 SRAM macros). In
func mode the hand-off SDC gives the source's worst slacks at every corner
(setup 13.3, 122.7 and 163.6 ps, hold 36.7, 19.9 and 10.0 ps at slow,
typical and fast). The pin order equals release 1.0's
(``runs/pin_order_r7.txt``, 1,348 ports). ``make handoff-bad`` passed:
every read-back check failed on its spoiled view. The views were written
by ``make handoff`` at ``f0b1adc`` on the build of route r13, one corner per
session and from SDCs without driving cells.
