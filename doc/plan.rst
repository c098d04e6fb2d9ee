Whitecap-CCE implementation plan
================================

Whitecap-CCE is a CXL.cache and CXL.mem coherence stimulus and checker engine.
One engine sits between a x16 port's link layer and the emulator transactor
of an emulator speed-bridge chip. It sends generated traffic into the link
layer and checks the coherence of the traffic that comes back. The block is
one flat level, ``whitecap_cce``, on ASAP7 at 1.0 GHz. This document is the
specification of the block's structure, floorplan and clocking. What is seen
at its ports and registers is specified in the interface document.

The block is not partitioned, because every clock target (insertion delay,
skew, gate depth) spans all core_clk sinks. Flat timing is therefore the
sign-off's own timing, and no timing model of a sub-block is needed.

Units
-----

=================  ===================  =======  ==========================================
unit               module               region   function
=================  ===================  =======  ==========================================
generator          ``cce_gen``          1        four LFSR sources, line marks, response
                                                 queue, slot packer, TX credit check, tag
                                                 allocation, host snoop issue
TX port            ``cce_tx_port``      1        flit output register at the west edge
RX port            ``cce_rx_port``      ungated  flit input register, RX credit return
RX slot buffer     ``cce_rx_buffer``    2        48 message slots, four writes and four
                                                 reads a cycle
receive decoder    ``cce_rx_decode``    2        message decode, table-half conflict hold,
                                                 timeout message injection
transaction table  ``cce_txn_table``    4        256 tags in two 128x64 SRAMs, open and busy
                                                 bits, ages, free-tag search
crossbar           ``cce_xbar``         2        four slots and one snoop issue to
                                                 ``NUM_BANKS`` bank queues
directory bank     ``cce_dir_bank``     3        bank queue, 128x64 SRAM, check pipeline
verdict log        ``cce_log``          4        violation records in the 256x128 SRAM
emulator bridge    ``cce_emu_bridge``   4, emu   command and event FIFOs in 64x64 SRAMs
register block     ``cce_regs``         4, hclk  AHB-Lite slave, counters, log window
clock control      ``cce_clk_ctrl``     ungated  gate enables, idle detection, TX credit
                                                 counters, reset sweep
=================  ===================  =======  ==========================================

Every macro and special cell sits behind a wrapper: ``cce_ram_2p_128x64``,
``cce_ram_1p_256x128``, ``cce_ram_2c_64x64``, ``cce_clock_gate``, ``cce_sync``
and ``cce_reset_sync``.

Check pipeline
--------------

A received message takes the same path whether or not it needs a table
lookup, so order per line holds.

=====  ==========================================================================
edge   stage
=====  ==========================================================================
E0     flit captured in the RX port register
E1     slots written to the RX slot buffer, decoded at its output
E2     transaction table read address (completions); other messages delayed alike
E3     table read data registered, line and bank known
E4     crossbar output registered at the bank queue
E5     directory SRAM read address
E6     directory read data registered
E7     forward, transition check and verdict registered; the SRAM samples the
       write-back
=====  ==========================================================================

The forward is one cycle. In the E6 to E7 cycle the row of the registered read
data is compared with the rows of the previous two results, the newest match
replaces the SRAM data, and the transition check runs on that value. The
write-back address and data come from the logic that loads the result register,
so the SRAM samples them at E7. A read at E5 can miss only the writes of the
two messages ahead of it, which are exactly the two results that the forward
holds. A read of a row that is written on the same edge is never used.

A host snoop does not go straight to the link. The generator opens its tag
and injects it into the crossbar as an internal message, the bank records the
open snoop and its tag in the directory entry at E7, and the snoop leaves
through the response queue. A peer request that the bank checks while the
snoop is open has its grant held in the entry until the snoop answer is
checked. The bank is therefore the single point at which the order of every
event on a line is decided, and the order on the link follows it.

Each table half serves one lookup a cycle. A flit whose completions need two
lookups in one half holds at E2 for one more cycle for each extra lookup, and
the hold is counted as a bank conflict. Each bank queue holds six messages
and takes up to three a cycle in slot order, so a group waits at the
crossbar only when all four of its slots need one bank or a queue lacks
room.

Sustained rate
--------------

The specification asks for four directory updates a cycle, sustained. In
the host role, which the workload run uses, updates come from four sources:

=========================  ======  ================================  =======================
source                     rate    bound                             updates per message
=========================  ======  ================================  =======================
peer requests              *p*     open limit *L* over round trip    1
                                   *R*
engine snoops              *s*     one tag a cycle, *s* + *m* <= 1   2 (issue and answer)
engine memory requests     *m*     one tag a cycle                   1 (completion)
=========================  ======  ================================  =======================

Each of these is one message on the link in each direction, so both
directions carry *X* = *p* + *s* + *m* messages a cycle, at most four, and
the update rate is *U* = *X* + *s*. Four a cycle needs a link that is nearly
full in both directions, with the snoop issues as the margin. With one tag a
cycle and the generator drawing cache and memory lines alike, *s* is about
0.5, so the peer must supply *p* = 4 - *s* - *m*, about 3 a cycle. The first
specification capped this in three places. The open limit of 32 over a
round trip of 13 gave at most 2.5 peer requests a cycle, a flit carried
answers or new requests but never both, and the crossbar took two slots a
cycle per bank. The workload run of the first full pass gave 2,247 updates
per 1,000 cycles.

One tag a cycle is kept. A second tag would raise *s* and *m*, but *X* is
already limited by the four slots, and two opens a cycle would put two
lookups into one table half in many groups, each an E2 hold.

The round trip of a peer request, counted from the RTL with no wait in the
response queue and with the testbench's peer, which takes an answer at the
first edge that sees it on ``tx_flit`` and sends its next request in the flit
after that edge:

=====  ================================================================
edge   step
=====  ================================================================
E0     request captured in the RX port register
E1     written to the RX slot buffer
E2-E7  check pipeline; the bank registers the answer word at E7
E8     bank answers compacted into the response queue input register
E9     answer in the queue, or in the four-entry send window when the
       queue is empty
E10    slot packer output registered
E11    TX port register drives ``tx_flit``
E12    link layer samples the answer; the peer frees the request
E13    the peer's next request captured, E0 again
=====  ================================================================

*R* is 13 cycles with this peer, of which 11 are the engine's. A link layer
that takes five cycles from ``tx_flit`` to the next request's arrival, the
same share that it has of the RX credit loop, gives *R* = 16. The open limit
is set to 3 x 16 = 48, which keeps three peer requests a cycle at that round
trip and gives 3.7 a cycle with the testbench's peer. Beyond three a cycle
the link fills and answers wait in the queue, which lengthens *R* until
*p* = *L* / *R* again.

A flit now carries a new request in slot 0 together with up to three
answers in slots 1 to 3. Answers take slots and TX credit first, in queue
order, and the request takes slot 0 only when fewer than four answers are
waiting and its channel has a credit left after them. A host snoop leaves
from the response queue like an answer. A candidate request that cannot open
its tag in its cycle is dropped and the generator goes on with its next
draw, so a memory request that finds no slot does not hold back the snoops
behind it. With the link full the memory requests give way, which costs
little in *U*, since *U* = *X* + *s*. If a waiting memory request held the
generator instead, *s* would fall to *m*, about 0.18, and *U* to about 4.0.

In the host role the engine's slot-0 requests go to memory lines and its
answers to cache lines, so a request never passes an answer on its own line.
In the device role a D2H request and a snoop answer can be on one line, and
the peer checks the slots of a flit in order. A request in slot 0 built from
the state after the snoop would reach the peer ahead of the snoop's answer
and be flagged there. The device role therefore keeps the first
specification's rule: a new request waits for an empty response queue. Its
*U* is at most *X* and is not the measured goal.

The crossbar bound follows from the bank count. A group of four slots over
six banks has three or four slots on one bank in 126 of 1,296 cases (9.7%).
When a bank queue takes two a cycle each such group costs a cycle, and *X*
is at most 4 / 1.097 = 3.65, which leaves no margin once table-half holds are
added. A bank queue that takes three a cycle waits for slot count alone only
when all four slots need one bank, 6 of 1,296 cases (0.5%). Each bank checks
one message a cycle at a load of *U* / 6, about 0.7, and takes messages in
bursts of up to three, so a group also waits when a queue lacks room. The
room rule is exact: a queue of six entries takes *k* messages in a cycle
while the entries that it holds after the one that it reads in that cycle,
plus *k*, are six or fewer. The review of the changed architecture
estimated with a cycle model of these rules that groups wait in 6 to 9% of
cycles and that *U* is 4.0 to 4.3 a cycle with the testbench's peer. A rule
that took three only into a queue holding three or fewer would give 3.7.
The margin is small, so the queue depth is a package parameter (eight
entries gave 4.0 to 4.4 in the same model). The testbench's workload run
(``+test=workload``, the peer's open limit of 48) measures 4,133 updates
per 1,000 cycles and 1,000 flits per 1,000 cycles each way.

Table-half holds are rare with a peer that answers in the order in which it
receives requests, such as the testbench's peer, because the generator opens
even and odd tags in turn. Memory requests leave as they open and snoops
about ten cycles later, so a flit still pairs tags of either parity, and
holds take a few percent of cycles. A peer that answers four completions of
random parity in every flit would hold E2 in most such flits and limit the
received rate to about 2.7 messages a cycle. The rate of four a cycle is
therefore stated for a peer that answers in order.

The receive channels must carry the same mix. As host, D2H carries the
peer's requests and the snoop answers (*p* + *s*, about 3.5 a cycle) and S2M
only the memory completions (*m*, at most 1). With the eight-cycle RX credit
loop a channel carries its credits over eight messages a cycle, so 16
credits would cap D2H at two. The RX slot buffer grows to 48 messages, with
32 credits on the cache channel (4 a cycle) and 16 on the memory channel (2
a cycle). In the device role the cache channel carries the peer's snoops and
the grants for the engine's requests, and the memory channel the peer's
memory requests. The device role issues no snoops, so its *U* equals *X*,
at most four.

The response queue must hold every answer that the engine can owe while TX
credit is withheld, so that received messages never wait for it:

==================================  =======
held in the queue                   entries
==================================  =======
answers to open peer requests       48
host snoops issued and not sent     16
total                               64
==================================  =======

The queue takes an answer from every bank in the same cycle (six at the
built ``NUM_BANKS``), in bank order, into eight columns. A memory request
needs no entry, because it opens its tag only as it takes slot 0. The
generator counts the snoops that are open and not yet sent and opens no
snoop while there are 16, so the 16 entries hold at any snoop rate.

A tag opens only when its request can leave. A request in slot 0 opens its
tag in the cycle in which it is sent. A host snoop opens its tag only while
the H2D credit left after the flit in flight exceeds the entries in the
response queue plus the snoops that are open and not yet sent, so that it
has a credit behind every message ahead of it. The first specification let
a tag open without TX credit, so with credit held back a request could be
declared lost at its timeout and then still be sent. Credit is not held for
a particular snoop, because a snoop cannot pass the answers ahead of it in
the queue. A credit held for it would leave an answer at the head of the
queue without credit, and with a small link-layer pool TX would stop for
good. Answers that reach the queue after a snoop opened still go ahead of
it, so a snoop can still time out in the queue, but only while the link
layer holds back H2D credit for nearly three timeout ticks.

Neither end can hang on the other's credits. The engine returns RX credit
as messages leave the RX slot buffer, and a received message never waits
for the response queue, so RX credit never depends on TX credit. When the
link layer holds back TX credit, answers collect in the queue (at most 64),
new requests and snoop issues stop for want of credit, and
the check pipeline goes on. When credit returns, the head of the queue takes
it first, whatever the pool size, so a new request never takes a credit that
an answer of its flit needs. When the
peer sends nothing, the engine's requests stay open until their timeout, and
answers still leave. A peer that keeps more than 48 requests open while TX
credit is held back can find the queue full, and the answer is then lost.

The sizes and their cost:

========================  ======  ======  ===========  ==============
item                      before  after   entry bits   flops added
========================  ======  ======  ===========  ==============
peer open limit           32      48
response queue            48      64      47           752
RX slot buffer            32      48      63           1,008
RX buffer pointers, full                                 80
bank queue (6 banks)      4       6       73           876
snoop buffer, counters                                   about 40
total                                                  about 2,760
========================  ======  ======  ===========  ==============

At about 0.3 um2 for an ASAP7 flop the new flops take about 830 um2. The
write enables and read selects of the queue, buffer and bank queue entries
are taken as half a flop's area for each stored bit, about 410 um2, so the
change adds about 1,250 um2 and 6,000 cells. That is 3.6% of the core
(152.928 x 229.500 um), which raises utilization from 54.2% to about 58% in
the frozen outline. These figures are estimates from the entry counts
above. The review of the changed architecture counted the select inputs of
the new queue and buffer ports at about 20,000, which would add 1,000 to
1,600 um2 rather than 410 um2.

A trial synthesis of the changed RTL (``make synth``, the flow's own script
at ``NUM_BANKS`` = 6) settles the estimate. The flops match it, but the
selects cost more than either estimate:

==================  ==========  ==========  =========
netlist             cells       flops       area (um2)
==================  ==========  ==========  =========
frozen RTL          95,509      17,368      16,725
rate change         121,004     20,173      19,580
==================  ==========  ==========  =========

The area includes the macros. Synthesized one at a time with the same
mapping, the RX slot buffer grows by 6,760 cells, the six bank queues by
7,360, the generator by 4,130, the crossbar by 1,150 and the RX port by 230.
The standard cells grow by 2,855 um2 (23%). If placement and repair scale
them as they did in the frozen layout, utilization rises from 54.2% to about
64% in the frozen outline. This is an estimate from the synthesized area,
not from a placement.

Memories
--------

======================  ======================  ===============  ==============
instances               macro                   use              clocks
======================  ======================  ===============  ==============
``u_bank`` (per bank)   ``fakeregfile_128x64``  directory        core_clk
``u_txn_even``,         ``fakeregfile_128x64``  transaction      core_clk
``u_txn_odd``                                   table
``u_log``               ``fakeram_256x128``     verdict log      core_clk
``u_cmd_fifo``          ``fakeregfile_64x64``   commands         emu_clk write,
                                                                 core_clk read
``u_evt_fifo``          ``fakeregfile_64x64``   events           core_clk write,
                                                                 emu_clk read
======================  ======================  ===============  ==============

Thirteen SRAMs at the planned ``NUM_BANKS`` of 8, and eleven at the built
value of 6 (see Bank count). The platform ships no usable simulation
model for these macros, so the project's own models are in ``models/``. Their
Liberty views are typical only, so every timing and power figure that rests
on them is an estimate, and a 10% derate is applied to them at every corner.

Clocks, resets and modes
------------------------

=========  ========  =========================  ===================================
clock      period    source                     domain
=========  ========  =========================  ===================================
core_clk   1.0 ns    chip PLL, mid south edge   engine, flit ports, table, log,
                                                FIFO core sides
emu_clk    5.0 ns    emulator cable, east edge  emulator ports, FIFO emulator sides
hclk       4.0 ns    fabric, north edge         AHB-Lite slave
=========  ========  =========================  ===================================

The three clocks are asynchronous to each other. Every crossing uses a
two-flop synchronizer, Gray-coded FIFO pointers or a toggle handshake, and is
bounded by a maximum delay of one core_clk period.

Each domain has its own active-low reset, asserted asynchronously and
released through ``cce_reset_sync``. Flops use a synchronous reset from that
output, because no ASAP7 scan flop has an asynchronous reset. While
``core_rst_n`` is asserted every regional enable is forced on, so sleeping
regions are reset too. The SRAMs have no reset. After ``core_rst_n`` every
bank is cleared row by row in 128 cycles, and ``rx_credit`` stays at zero and
the generator stays idle until the sweep ends. A reset of either side of a
crossing resets both sides of it through a synchronized copy.

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at
100 MHz with ``scan_en`` and ``test_mode`` at 1. There are 16 scan chains, each
within one clock domain, with a lockup latch wherever a chain passes from one
regional gate to another.

Clock trunk and regions
-----------------------

core_clk enters at the middle of the south edge. A root buffer at the pin
drives at most one more buffer level, then four regional gates
(``cce_clock_gate``, an ICG cell with its test enable on ``scan_en``).

The layout places each regional gate halfway from the pin to the centre of
its region's sinks, with its enable flop beside it, and its branch buffer a
third of the way from the pin to the gate, so that the root net's legs stay
short and each branch buffer drives one wire to one gate. A head buffer at
80% of the way from the pin to the region's centre takes the gate's output
to the region's tree, and the gate is the kit's strongest ICG
(``ICGx5_ASAP7_75t_SL``) because it drives that wire. The port strip and
the other ungated sinks get the same shape with a buffer in place of the
gate. emu_clk and hclk get a root buffer at their pins. The tree builder
clusters up to 24 sinks within 35 um under each leaf buffer, and any tree
buffer whose slowest load exceeds 45 ps on placement estimates is resized up
to ``BUFx24_ASAP7_75t_SL``. Early branches are then padded with buffers
until every sink lies within 64 ps of the latest sink, without passing it.
The clock tree record of route r2 in ``runs/`` gives the builds that led
here.

======  ===================================  ==================================================
region  contents                             awake while
======  ===================================  ==================================================
1       generator, TX port                   the generator is enabled and has TX credit, a
                                             flit is in flight, a response waits, a snoop
                                             issue waits, or region 3 is awake
2       RX slot buffer, decoder, crossbar    ``rx_valid`` was sampled, or a message is in
                                             the region
3       directory banks                      a message has reached the table stage (E2), a
                                             bank queue or pipeline holds one, or the reset
                                             sweep runs
4       transaction table, log, emulator     ``rx_valid`` was sampled, region 2 holds any
        bridge, core side of the registers   message, the generator opens a tag, a bank
                                             pipeline holds a message, a tag is open with the
                                             timeout running, or a FIFO or register access
                                             is pending
======  ===================================  ==================================================

Each gate's enable comes from one flop of ``cce_clk_ctrl`` placed beside the
gate, on the ungated clock, and is forced on inside the gate wrapper while the
synchronized core reset is asserted, so that the first edge of reset reaches
every gated flop whatever state the enable flop and the gate's latch power up
in. A region whose first input edge is Ek wakes from
a condition registered at Ek-2 by a flop that runs while it sleeps, so its
enable flop is set at Ek-1. Region 2 cannot see its input coming, so its
enable flop samples the ``rx_valid`` input itself at E0, and the flit captured
at E0 by the ungated RX port register finds the region's clock running at E1.
An ungated flop holds each region's wake for two cycles after every sampled
``rx_valid``. An enable falls only after the region's own registered idle has
held for two cycles. The ungated part holds the enable flops, idle detection,
TX credit counters and synchronizers, and stays under 15% of core_clk flops.

Floorplan
---------

The die is a rectangle 1.5 times as tall as it is wide, with the long side
west, sized at 52% utilization (standard cells, taps and macros over the
core).

.. code-block:: text

    +-----+---------------------+-----------+---------------+   north: AHB, hclk
    | TX  |  region 1           | bank col A| regs   evt/cmd |
    | port|  generator          |           | log SRAM       |
    |     |  slot packer        |           | FIFOs          |-- east: emulator
    |-----+---------------------|           | region 4       |
    |     | txn table SRAMs     | bank col B|               |
    | RX  |  region 2           |  region 3 |               |
    | port|  slot buffer,       |           |               |
    |     |  decoder, crossbar  |           |               |
    +-----+---------------------+-----------+---------------+
      west: link                 south: core_clk, core_rst_n, scan

Port flops sit in a strip along the west edge, TX in the north half and RX in
the south half, each bit in pin order beside its pin. The directory banks
stand in columns between the crossbar and the east side: two columns of
three at the built ``NUM_BANKS`` of 6, two of four at 8, and three of three
at 9, since a column of five does not fit the height. The transaction table sits between the generator,
which opens entries, and the decoder, which closes them. The log and the
emulator FIFOs sit on the east side near the emulator pins, and the AHB slave
at the north edge. Macros keep R0 or MY so that their M4 pins face the logic
they serve, and sit flush with the core edge or 8 um or more from each other.

Signals route on M1 to M7. The grid runs M1 and M2 rails, M5 and M6 straps
and M7 to M9 straps, and is designed for 3% static drop per rail. The block is
a flat level, so the whole 3% is its own. The supply enters at feed points on
the top straps at the 40 um pitch of the chip grid above the block, which are
the IR analysis sources.

Spare cells
-----------

A fix found after tape-out is made in the metal layers alone, from cells
that are already in the base layers. The block therefore carries groups of
unused cells over the whole core. A fix can use a spare only in the
threshold flavour that it was built with, because a metal change cannot
move an implant.

The kinds follow the one real fix of the block, ECO 2 of release 1.3, and
the usual ECO set. ECO 2 compared tags of 7 and 8 bits three times (22
XNOR2, 6 AND4, 2 AND3) and gated three register inputs (7 AO22, 2 AND2, 2
AO32, 3 AOI21, 9 INV), with the gates on its timing path in SLVT. Each
group also holds NAND2, NOR2, OAI21 and XOR2 gates, buffers of two
strengths and one scan flop. The kit has no 2:1 mux cell, so an AO22 with
an INV on its select serves as one.

===  ============================================================  =====  ==========
row  cells                                                         count  area (um2)
===  ============================================================  =====  ==========
a    TIELOx1, XNOR2x1 (5), AND4x1 (2), AND3x1, AND2x2 (2),         15     1.73
     NAND2x1 (2) and NOR2x1 (2), all RVT
b    TIELOx1, BUFx2, BUFx4f, XOR2x1, AO22x1 (2), OAI21x1, AOI21x1   16     1.76
     and INVx1 (2) in RVT, AOI21x1, AO32x1, AND2x2 and INVx1 (2)
     in SLVT, and one SDFHx1 in LVT like the design's flops
===  ============================================================  =====  ==========

A group is two abutting rows about 6.5 um long, 3.5 um2 in all. Every input
of a group is tied low to the tie cell at the start of its row, and no
output is connected, so a group draws leakage alone. The spare flop is the
exception. A register whose clock pin is tied fails the sign-off's
``check_setup`` as unclocked, so the flop's clock pin is on the clock net of
the nearest functional flop, which puts it on that region's or domain's
leaf cluster at the cost of one sink. Its data, scan input and scan enable
are tied low, and it is on no scan chain. A fix that uses it as a register
keeps that clock or moves it to another leaf net in metal, and can stitch
it into a chain beside it.

Groups stand on a square grid with a pitch of 22 um, centred on the core,
so that every point of the core lies within 15.6 um of a grid point. Each
group takes the free place nearest its grid point within 8 um. Free means
inside a row (the rows stop 2.16 um beside each macro and 1.08 um above and
below it), clear of the tap and end cap sites, of the soft blockages
between stacked macros, of the west port strip (12 um) and of the clock
root and branch buffers at the core_clk pin (28 x 18 um). The 7 x 11 grid
places 71 groups. Six points have no such place: four inside the log SRAM,
one between the transaction table's SRAMs and one at the clock root. The
groups take 248 um2, 1.4% of the standard cells against a bound of 2%.

The floorplan stage places every spare cell as a fixed instance before
global placement, and all but the flops are marked do-not-touch before any
repair, so that placement, repair, the tie fanout split, the clock tree,
the scan stitch and the ECO stage leave them where the floorplan put them.
The spare check (``make spare-check``) holds the final database to this
section: every group present with its cells, inputs on tie cells, outputs
unloaded, every spare where the floorplan put it, the area within 2%, a
group within 20 um of every placed flop, and ECO 2's 53 gates buildable from
spares within 30 um of the three registers that it changed.

Derived sizes
-------------

Macro area is fixed by the platform's abstracts:

=======================  =====  =============  ==========
macro                    count  size (um)      area (um2)
=======================  =====  =============  ==========
``fakeregfile_128x64``   10     8.36 x 33.60   2,809.0
``fakeram_256x128``      1      16.72 x 84.00  1,404.5
``fakeregfile_64x64``    2      8.36 x 28.00   468.2
total                    13                    4,681.6
=======================  =====  =============  ==========

With the first estimate of 6,500 um2 of standard cells, 52% utilization
needs a core of (6,500 + 4,682) / 0.52 = 21,504 um2, which at 1.5:1 is about
120 x 180 um. The outline is fixed at RTL freeze from the measured area.

The west edge carries 1,090 signal pins (528 + 1 + 16 for each direction). On
a 180 um edge that is one pin per 0.165 um. Pins alternate between M4
(0.048 um pitch) and M6 (0.064 um pitch), which gives each pin about seven M4
tracks or five M6 tracks.

Bank count
----------

``NUM_BANKS`` was set after the first synthesis of the full RTL, with scan
flops not yet inserted, by counting cells at the values that the plan allows
(Yosys with ABC mapped for delay at the slow corner):

==========  ==========  ======  ==================  ===============
NUM_BANKS   cells       flops   cell area (um2)     SRAMs
==========  ==========  ======  ==================  ===============
8           110,440     19,425  14,288              13
6           94,867      16,853  12,269              11
==========  ==========  ======  ==================  ===============

Both are well above the planned 50,000 cells: the line marks, the response
queue and the transaction table's per-tag state are flops, and together they
hold about 40% of the cells. The value nearest the plan is 6, which is built.
Throughput depends little on the bank count, because each bank queue takes
three messages a cycle and a group waits only for four slots on one bank
(see Sustained rate). The synthesis figures are from the first count after the area work on
the receive path and the generator (runs/synth_count.rst).

Budgets
-------

=====================  ==========================================================
item                   budget
=====================  ==========================================================
flit input             650 ps outside, 350 ps inside: port buffer, a few um of
                       wire, flop setup, 30 ps uncertainty, 5% derate
flit output            650 ps outside: flop clock-to-output and port buffer
                       inside 350 ps
core_clk insertion     at most 350 ps at every flop and SRAM clock pin, slow corner,
                       aimed at 335 ps
core_clk skew          at most 80 ps across all core_clk sinks, ungated ones
                       included
port registers         within 50 ps of the mean arrival over all core_clk flops at
                       every corner, aimed at 35 ps; the ungated RX strip gets a
                       delay matched to the ICG stage
clock slew             60 ps at every pin of the three clock trees, every corner
gate enable            launched at a leaf about 300 ps late, captured at a gate
                       about 100 ps early, so the enable path has about 600 ps
                       after setup and uncertainty: a flop and a wire
emulator ports         2.25 ns of 5.0 ns outside
AHB ports              1.6 ns of 4.0 ns outside
SLVT                   at most 28% of cells
cells                  about 50,000 placed, set by ``NUM_BANKS``
=====================  ==========================================================

Clock slew
----------

Sign-off holds the registers' clock pins to 60 ps of slew at the typical
corner. Both SDCs turn this into one limit at every pin of the three clock
trees and at every corner (``set_max_transition 60 -clock_path`` on
``core_clk``, ``emu_clk`` and ``hclk``, in ps). The sinks see their highest
slew at the slow corner. On route r1 the worst clock pin had 64.5 ps there
against 59.4 ps at typical, about 9% more. A tree that meets 60 ps at the
slow corner therefore gives the sinks about 55 ps at typical, which leaves
the sign-off limit a margin instead of a tie. The same limit also holds at
the root, trunk and leaf buffers and the regional gates, because a slow edge
at a buffer input adds delay and spread to every sink below it without
showing at any one clock pin. The tree is built to meet the limit at the
slow corner. The clock report (``make clock-report``) measures every pin of
the routed trees at the slow, typical and fast corners in both modes, and
holds the pins above the leaf level (root, trunk and tree buffers, gates and
the emu_clk and hclk port buffers) to 56 ps, so that a new route leaves the
60 ps limit a margin where a slow edge costs every sink below.

Clock nets above the leaf level route on M6 and M7, and those whose pins
span more than 50 um take the ``clock_trunk`` rule of 0.16 um width there,
with the kit's spacing for that width (0.072 um), through the detailed
route. The global router counts as above the leaf level every clock net that
drives no register clock pin, so the SRAMs' clock buffer nets also route on
M6 and M7 and reach the SRAMs' M4 pins by vias. 0.16 um is the narrowest
width above the minimum in both layers' width tables. M4 and M5 allow
nothing between 0.024 and 0.12 um, so the double width that release 1.0
gave the trunk on M4 to M7 broke their tables and was cleared before the
detailed route. That left a region 3 net on 62 um of minimum-width M4 and M5
at 63.4 ps (``runs/eco1_r1.rst``), which ECO 1 routed again on M6 and M7 at
0.16 um. The emu_clk and hclk port buffers are ``BUFx6f`` cells held at
their pins, because the constraints drive the ports from a ``BUFx2``: release
1.1's ``BUFx12f`` at hclk stood 41 um from its pin after the tree was built
and read 59.0 ps at its input at SS. On release 1.2's clean run (route
r11) 39 clock nets carry the rule through the detailed route. Of the 30
that the wire comparison read on its first detailed route, 28 ran mostly
on M6 and M7 and 2 mostly below them, where the rule sets no width
(``runs/route_r11.rst``). The global router gives its clock layer range only
to clock nets that reach no register clock pin, and an ICG's clock pin is
one. The rule therefore stays on through every global route, so that the
router counts the tracks of the wide wire, and the trunk nets are then
routed again alone with M6 and M7 as their range. On route r12 the 42
trunk-rule nets had 94% or more of their guides and 81% or more of their
detailed wires on M6 and M7 (``runs/route_r12.rst``), and the trunk layer
check (``make trunk-layers``) fails a final database where one runs mostly
below them.
