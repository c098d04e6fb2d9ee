Design for test
===============

Every functional flop of ``whitecap_cce`` is an ASAP7 mux-D scan flop
(``SDFH``), with ``scan_en`` on its SE pin. Scan insertion after synthesis
swaps each flop for its scan twin and joins SI to D, so that no pin floats
and no path is added before the chains exist. The flops are stitched after
the clock tree is built, into 16 chains, each within one clock domain. The
SDFH cell has only an inverted output, so the data is inverted at every flop
of a chain.

The 71 spare flops of the spare cell groups are on no chain. Their data,
scan input and scan enable are tied low and their clock pins are on the
leaf nets of their nearest flops, so in shift mode they load a zero at each
edge and drive nothing. A fix that uses one can join it to the chain
beside it in metal.

Chain order
-----------

The chains follow the clock tree. The flops under one leaf clock buffer form
a cluster, and a chain takes each of its clusters whole, so that most scan
paths join two flops on one leaf net, whose clock arrivals lie within a few
ps of each other. A scan path between two leaf nets must hold whatever lead
the capture clock has over the launch clock. At FF such a path holds about
17 ps of that lead with no margin, from 33 ps of clock to QN, less 5.5 ps of
hold time and 10 ps of uncertainty (``runs/scan_order.rst``).

The core_clk clusters are laid out region by region (regions 1 to 4, then
the ungated flops), in bands 16 um high that alternate in direction, by
their centroids. That order is cut into 14 chains of equal length, so that
each chain covers one area of the core. A chain then reorders its clusters
only within a window of the next four. Among those four that have a flop
within 12 um of the chain's last flop (or the nearest one, if none has), it
takes the latest one whose mean clock arrival does not exceed the last
flop's, so that the arrival falls slowly along the chain, and failing that
the one with the least rise. The first cluster of the window is taken once
it has been passed over three times. Inside a cluster the flops follow the
nearest neighbour. Arrivals are read at the fast corner on placement
estimates of the built tree, and the stitch stage prints the rise at every
change of leaf net (``build/flow/reports/scan_hops.txt``).

Where a chain passes from one regional gate to another, or to the ungated
flops, a lockup latch (``DLLx1``, transparent while its clock is low)
clocked like the launching flop sits between the two flops. A change of
leaf net within one region gets no latch. The emu_clk and hclk flops each
form one chain in the same cluster order.

=======  ========  =====================  ================================
chain    clock     flops                  lockup latches
=======  ========  =====================  ================================
0 to 13  core_clk  1,422 or 1,423 each    one each where the chain enters
                                          a new region (4 in all)
14       emu_clk   93                     none
15       hclk      83                     none
=======  ========  =====================  ================================

The floorplan check of the stitch stage fails unless 16 chains trace from
``scan_in`` to ``scan_out`` and chains 0 to 13 differ by at most one flop.

Release 1.1 stitched the chains by location before the tree existed, in
bands of two rows. The tree then split them over its leaf buffers, so that
7,334 of the 20,075 flop-to-flop scan paths joined flops on different leaf
nets, and the global route stage put 8,622 buffers in front of scan inputs
to meet its 28 ps hold margin on them (``runs/scan_order.rst``).

Synchronizer stages are left out of the chains (64 flops in routes r1, r4 and r6), with
SI still joined to D, so that a first stage feeds only its second stage in
every mode. So are the 14 reset-synchronizer flops (``DFFASRHQN``), which
have no scan twin.

``scan_in[i]`` reaches its chain's first flop through a port buffer. A scan
input can reach placement with no load, since SI is still joined to D then,
and placement leaves such a port unbuffered. The stitch stage therefore adds
a ``BUFx2_ASAP7_75t_R`` at the pin of every scan input that has no buffer. ``scan_out[i]`` keeps the buffer that placement gave it, whose
input moves from the tie cell that held it low to the chain's last flop.

Shift procedure
---------------

Shift runs at 100 MHz on all three clocks with these inputs held:

==============  =====  ====================================================
port            value  reason
==============  =====  ====================================================
``scan_en``     1      selects SI on every flop and opens the four regional
                       gates through their SE pins
``test_mode``   1      each domain's reset comes from its pin, bypassing the
                       reset synchronizer
``core_rst_n``  1      resets inactive
``emu_rst_n``   1
``hrst_n``      1
==============  =====  ====================================================

``scan_in[i]`` is sampled at the rising edge of the chain's clock, and
``scan_out[i]`` changes after the rising edge. A bit reaches ``scan_out[i]``
after as many rising edges as the chain has flops. A lockup latch adds no
shift cycle, because it passes its input in the low phase that follows the
launching edge. The bit comes out inverted when the chain has an odd number of
flops.

Chain file
----------

The stitch stage writes ``build/flow/scan_chains.txt``. For each chain it
gives a header line ``chain <index> <clock> <flops> <latches>``, followed by
the instance names of the chain's flops and latches, one a line, from
``scan_in`` to ``scan_out``. The shift simulation takes its expected lengths
from this file.

Shift simulation
----------------

The shift simulation flushes a pseudo-random pattern through every chain of a
stitched gate netlist::

    python3 tests/scan/shift_sim.py --netlist build/flow/6_final.v \
        --chains build/flow/scan_chains.txt --workdir build/scan_shift

It first checks that every instance named in the chain file is in the
netlist, is a scan flop or a latch, is named once, and that the counts agree
with the chain's header line. It then shifts for twice the longest chain's
length and, for each chain, compares ``scan_out`` from the cycle equal to the
chain's length onwards with the bits shifted in that many cycles earlier,
inverted for an odd length. A failing chain is reported with the length and
polarity that do reproduce the pattern, if any. The script prints one line
per chain and a final ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``, and exits
non-zero on failure.

The default simulator is Verilator, which builds the 97,000-cell netlist in
about two minutes on two cores and runs in seconds. The combinational cells
come from the ASAP7 kit's Verilog models, read from ``$FLOW_HOME`` at run
time. The kit's flops, latches and clock gates are written as UDP tables,
which Verilator cannot read, so ``tests/scan/verilator_cells.v`` models them.
Verilator is two-state, so every flop and latch starts from a random value
and the flush is run with two seeds. A ``scan_out`` bit inside the check
window that differs between the seeds counts as unknown. ``--simulator
icarus`` runs the same testbench four-state in Icarus with the kit's own
models, where ``x`` and ``z`` at ``scan_out`` fail directly. It takes about
13 minutes on one core, so it is kept for confirmation rather than for every
run.

The bad input ``--break-chain INDEX:cut`` leaves the SI pin of the middle flop
of one chain open in a copy of the netlist, and ``--break-chain INDEX:swap``
exchanges the SI nets of two of its flops, which turns the chain into a
shorter path and a loop. Both must fail.

The simulation has zero delay, so it shows connectivity, order and polarity,
not shift timing, which the shift-mode timing analysis covers. It does not
exercise capture, the functional paths into D, or flops left out of the
chains, and it prints the count of scan flops outside the chains. The
constraints have no capture mode either, so capture is neither timed nor
simulated.

Reset simulation
----------------

A four-state simulation in Icarus checks that no control output of the block
is unknown after reset, with every flop and SRAM starting at ``x``::

    python3 tests/xprop/xprop_sim.py --netlist build/flow/1_synth.v \
        --workdir build/xprop

It takes any gate netlist of the block (synthesized, scan or final), with the
kit's cell models and the SRAM models in ``models/``. The three clocks run at
their functional periods (core_clk 1 ns, emu_clk 5 ns, hclk 4 ns), all other
inputs are idle and ``scan_en`` and ``test_mode`` are 0. The three resets are
asserted together at time zero and each is released after its minimum length
from the interface specification: 16 core_clk, 4 emu_clk and 4 hclk rising
edges. Each output is then judged at every falling edge of its own clock from
the point at which the interface specification says the domain is ready,
until 256 core_clk cycles after the last of these points.

=================  ========  ==================================================
output             clock     judged from
=================  ========  ==================================================
``tx_valid``       core_clk  edge 131 after the core reset ends
``rx_credit``      core_clk  edge 131 after the core reset ends
``emu_cmd_ready``  emu_clk   8 emu_clk edges after the later of the emulator
                             and core resets ends
``emu_evt_valid``  emu_clk   as ``emu_cmd_ready``
``ahb_hreadyout``  hclk      the fifth hclk edge after the hclk reset ends
``ahb_hresp``      hclk      as ``ahb_hreadyout``
=================  ========  ==================================================

Any ``x`` or ``z`` on one of these bits fails the run, and so does a run in
which the initial ``rx_credit`` grant never appears.

The same compile also runs from known start states, loaded into every flop
and latch before the first clock edge: two with every clock gate's latch
closed and its enable flop holding the enable low (the other flops random in
one and complemented in the other) and eight random seeds (``--seeds``).
In those runs each control output must also be at its idle value at the
falling edge after every rising edge that samples a reset holding it, from
the first edge of reset, and each reset is asserted a second time, between
edges, once the block is running. The data outputs
(``tx_flit``, ``emu_evt_data``, ``ahb_hrdata``) and ``scan_out`` may be
unknown while their valid or ready is low and are not judged; their unknown
bits at the end of the run are printed for information. The script exits
non-zero and prints ``XPROP FAIL`` on failure.

The kit's flop and latch models get a 10 ps clock-to-output delay in the
generated cell library, because their zero-delay outputs would otherwise race
flops whose clock passes through more gates in the same time step. Specify
blocks are not compiled, since Icarus rejects the kit's edge-sensitive
``ifnone`` paths. The RTL is not simulated here, because Icarus 13 rejects
the variable indices into packed two-dimensional arrays in ``cce_gen``.

The bad input ``--cut-reset`` opens the ``RESETN`` pins of the core reset
synchronizer's two flops in a copy of the netlist, and must fail.
