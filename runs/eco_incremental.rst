ECO stage r1 on route r11's detailed route
==========================================

The ECO stage (``flow/eco.tcl``) now routes again only the nets that its
repair changed and keeps every other wire. It was run at 6 threads
(``openroad -threads 6``, ``NUM_CORES=6``) on release 1.2's first detailed
route, route r11's ``5_route.odb``, which is the input of release 1.2's own
ECO stage, in a build folder of its own. Release 1.2's stage destroyed every
signal wire after the same repair and took 52 minutes of detailed routing
at 10 threads.

What the stage routes again
---------------------------

Before the repair the stage records the master, location and orientation of
every cell and the pins of every signal net. After legalisation, fill and
the incremental global route, a net is changed when it is new, when its
pins differ, or when it has a pin on a cell that is new, moved, mirrored or
of another master; fillers and decaps have no signal pins. Only these nets
lose their wires. Three things had to change for the rest to stay as they
were, each found by a run that was stopped (below):

* The legaliser is given only the new and changed cells, with every other
  cell locked, and ``optimize_mirroring`` is no longer run before the route.
* The extraction of the routed block before the repair runs in a session of
  its own, since OpenRCX re-encodes every wire that it reads. Its SPEF
  equals the one extracted inside the stage's session but for the date line.
* Kept wires that the router would cut on a pin of their own net, at an
  edge of its 7-gcell windows away from the pin's access point, are routed
  again too.

Stage log (``logs/eco.log``)::

    [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 100 hold buffers.
    [INFO RSZ-0032] Inserted 124 hold buffers.
    eco: cells new 224, resized 2, moved 0, mirrored 0
    eco: 453 nets changed by the repair (224 new), 0 of their wires destroyed here
    eco: 0 other nets without their wires after the incremental global route
    eco: 143 other nets routed again, their kept wires cut on their own pins at the router's window edges
    [INFO DRT-0199]   Number of violations = 1674.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (seventh pass)
    eco: 0 violations left
    eco: 37 other nets moved by the detailed route
    eco: detailed route 28.1 min

The incremental global route had already removed the wires of all 453
changed nets. The legaliser placed the 224 hold buffers and the 2 resized
cells, 513.9 um of displacement in all and 5.4 um at most, and moved no
other cell. The 28.1 minutes of ``detailed_route`` hold 10 minutes of pin
access and 17.3 minutes of routing (``DRT-0267``, 25.3 GB peak). The 37
moved nets are nets outside the 596 routed again whose wire geometry (per
layer the length and its first moments, per via the count and position
sums) differs after the route; one of them is the leaf clock net
``clknet_leaf_47_clk_r2_root``. The names are in ``eco_routed_nets.txt``
(the 453 changed nets and the 143 cut ones) and ``eco_moved_nets.txt``;
``eco_changed_nets.txt`` keeps its meaning, the nets given placement
estimates (none here).

The repair
----------

The extraction read what release 1.2's stage read (setup +2.75 ps, hold
+5.30 ps in functional mode and -1.61 ps in shift mode), and setup was
repaired by resizing 2 cells, as there. Hold in functional mode took 100
buffers against release 1.2's 12. Release 1.2's first legalisation, before
the repair, turned the mirrored cells back to their rows' orientation
(52,881 in this stage's first run; no cell displaced, HPWL from 681,350 to
692,026 um), and its log, like a dry run of this stage with the legaliser
unlocked (which also gave 12), shows ``EST-0026`` warnings from the
resizer's estimates during the hold repair, which this run does not. The
likely cause is that the resizer then timed the nets of those cells on
placement estimates instead of the extraction, and estimates are optimistic
for hold at FF (route r11 record). This was not checked further.

======================================  ===================  ===================
figure                                  release 1.2's stage  this stage (r1)
======================================  ===================  ===================
threads                                 10                   6
hold buffers, functional / shift        12 / 124             100 / 124
cells resized                           2                    2
cells mirrored before the route         53,417               0
signal nets routed again                every one            596
violations after the first pass         46,235               1,674
passes to 0 violations                  6                    7
routing (``DRT-0267``)                  51 min 47 s          17 min 17 s
setup after the route, SS func          +7.49 ps             +11.43 ps
hold after the route, func / shift      +10.87 / +10.87 ps   +10.56 / +10.56 ps
slew violations (270 ps), capacitance   22, 0                0, 0
======================================  ===================  ===================

The slack figures are those of each stage's own extraction of its routed
database, both corners loaded (``eco: after the route``). The shift figure
of this run comes from a separate session on the stage's ``5_eco.odb`` and
``5_eco.spef``, which also repeated +11.43 ps of setup; read with the
functional constraints once, that session gave +11.41 ps of functional
hold, while the stage's figure follows its own mode switches.

Runs that stopped
-----------------

1. Without ``optimize_mirroring`` but with the legaliser free, the
   legaliser turned the mirrored cells back and the incremental global
   route removed the wires of every net on them::

       eco: cells new 223, resized 2, moved 849, mirrored 52881
       eco: 93636 nets changed by the repair (223 new), 0 of their wires destroyed here

   It was stopped in pin access.
2. With the legaliser locked but the extraction inside the session, the
   first pass read ``Completing 60% with 2824559 violations`` and was
   stopped at 70% (29 GB). On route r11's database the extraction changes
   the encoding of 125,825 of 126,046 wires.
3. With the extraction apart, the route stopped in its first pass on
   ``[ERROR DRT-1231] Pin u_txn_table.open_bits\[222\]_reg/SE does not have
   access point``. The kept wire of ``net26926`` runs on M2 along that
   pin's M2 bar and crosses the window edge at x = 111.720 um, while the
   pin's access point is at 111.717 um. The check of the 143 cut nets finds
   ``net26926`` among them.

Not checked
-----------

The final stage, the stream and its DRC, LVS, the clock report and the
sign-off were not run on this database, and antenna rules are not repaired
by the stage. The stage's process was paused twice by a memory guard while another run
needed the memory,
for 22 minutes before the route and again after its functional report
following the route; it was continued once and ended after the second stop,
so its shift report and its exit were not reached (the violation check had
already found 0). The window rule takes the router's window size and offsets
(7 gcells; 0, -2 and -5) as fixed rather than from the tool. Release 1.2's
database holds no spare cells: the stage leaves do-not-touch cells and nets
out of its own clock and slew edits, and fails when a do-not-touch cell is
moved, resized or removed; that check was seen to fail with the stage's own
lines on this database, on a cell marked do-not-touch and then moved, and
the database itself refuses to remove such a cell (``ODB-0362``).
