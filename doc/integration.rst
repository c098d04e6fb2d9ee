Integration notes
=================

``whitecap_cce`` is placed twice on the speed-bridge chip, once per x16 port.
Each copy connects on its west edge to one port's link layer, on its east
edge to the emulator cable transceiver, and on its north edge to the fabric's
AHB-Lite interconnect.

Clocks
------

core_clk comes from the chip PLL and enters at the middle of the south edge.
The block's own tree balances every core_clk sink, flops and SRAM clock pins,
to the insertion delay stated in the plan, so the link layer's registers
should be balanced to the same insertion delay. emu_clk and hclk are
asynchronous to core_clk and to each other; the block synchronizes every
crossing itself, and the chip needs no timing between them.

Resets
------

Each reset must be held for its minimum length with its clock running (see
the interface document, Resets). ``core_rst_n`` must also clear the link
layer's credit state: after it, the link layer sends no flit and grants no
TX credit until it sees the engine's first ``rx_credit`` grant.

Crossings
---------

The three clocks meet only in the emulator bridge and the register block.
Every signal that passes between them is listed below, with the structure
that carries it. Each crossing path is bounded by a maximum delay of 1.0 ns
without clock latency, in both modes, and has no hold check.

==============================  ========  ========  ===========================================
signal                          from      to        structure
==============================  ========  ========  ===========================================
command FIFO write pointer      emu_clk   core_clk  Gray code, two-flop ``u_cmd_wptr_sync``
command FIFO read pointer       core_clk  emu_clk   Gray code, two-flop ``u_cmd_rptr_sync``
event FIFO write pointer        core_clk  emu_clk   Gray code, two-flop ``u_evt_wptr_sync``
event FIFO read pointer         emu_clk   core_clk  Gray code, two-flop ``u_evt_rptr_sync``
FIFO words                      either    either    SRAM with one clock a port, read only once
                                                    the synchronized write pointer passes them
core side out of reset          core_clk  emu_clk   two-flop ``u_alive_sync``
register access request         hclk      core_clk  toggle, two-flop ``u_core_sync``
register access acknowledge     core_clk  hclk      toggle, two-flop ``u_ack_sync``
core side ready                 core_clk  hclk      level, two-flop ``u_ready_sync``
access address and write data   hclk      core_clk  held from request to acknowledge
read data and error             core_clk  hclk      held from acknowledge to the next request
``core_rst_n``, ``emu_rst_n``,  pin       each      ``cce_reset_sync`` in every domain that it
``hrst_n``                                          clears
core reset copies               core_clk  emu_clk,  ``cce_reset_sync`` (``u_core_reset_copy``)
                                          hclk
==============================  ========  ========  ===========================================

The sign-off crossing check finds every crossing in the final netlist and
verifies that it has the listed structure. It does not judge Gray coding,
pulse width or the stability of held data, which are left to the testbench.
In shift mode the resets are held inactive and no crossing is searched.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted at 100 MHz with ``scan_en`` and ``test_mode`` at 1 on every clock.
Chains 0 to 13 are on core_clk, chain 14 on emu_clk and chain 15 on hclk.
``scan_en`` and ``test_mode`` must be held at 0 in functional operation.

Power
-----

The block has one supply, VDD and VSS. Its grid ends in straps on M7 to M9,
and the chip's grid feeds the top straps at a 40 um pitch; the IR analysis
uses feed points at that pitch. Signals use M1 to M7 only.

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
from the final database.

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
(the core_clk figures are in the table below), or the west budgets no longer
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
clock there. The shift SDC leaves 27,274 endpoints unconstrained, exactly as
the source constraints do, and its read-back fails on them. The shift models
carry arcs only for the scan chains outside the gates, and the chains behind
the gates must be judged by the scan shift simulation (see the DFT document).

Read-back figures
~~~~~~~~~~~~~~~~~

From ``make handoff`` on the final database of route r1. Slack differences
are the largest over all ports, in ps; the SDC is compared with the source
constraints and the model with the flat block under the model's constraints.

=====  =======  ========  ==========  ==========  ===============  ===========  ======
mode   corner   core_clk  SDC slack   model       model            model        model
                mean      difference  input       clock-to-output  output hold  reset
                arrival                                            (not         (not
                                                                   judged)      judged)
=====  =======  ========  ==========  ==========  ===============  ===========  ======
func   slow     290.9     0.1         0.0         -6.7             29.2         272.9
func   typical  232.2     0.1         0.1         -4.4             21.5         228.0
func   fast     201.3     0.1         0.1         -2.9             17.8         201.4
shift  slow     273.7     fails       0.1         -6.7             22.5         none
shift  typical  224.1     fails       0.1         -4.4             17.7         none
shift  fast     199.2     fails       0.1         -2.9             14.7         none
=====  =======  ========  ==========  ==========  ===============  ===========  ======

The abstract read back with 1,348 signal pins for 1,348 ports on a 157.248 x
233.820 um outline, and the netlists and GDS with the database's 244,956
instances (11 SRAM macros). In func mode the hand-off SDC gives the source's
worst slacks at every corner (setup -12.7, 147.3 and 181.3 ps, hold -4.4,
-1.5 and -10.6 ps at slow, typical and fast).
