ECO on route r1
===============

The ECO stage (``flow/eco.tcl``, run directly on a copy of route r1's
detailed route at 4 threads) repaired the routed block on its own OpenRCX
extraction and then routed the changed block. The repairs worked; the
incremental detailed route did not.

Repair on extracted parasitics
------------------------------

Before the repair, on the extraction of the routed block (functional
constraints with the straps free, so shift paths are also timed)::

    worst slack max -12.73
    tns max -57.76
    worst slack min -6.53
    tns min -102.19

The stage then split the tie cells of every threshold flavour, repaired hold
in functional and in shift mode, and setup::

    [INFO RSZ-0042] Inserted 325 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 662 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0032] Inserted 204 hold buffers.        (func)
    [INFO RSZ-0032] Inserted 1063 hold buffers.       (shift)
    [INFO RSZ-0051] Resized 48 instances: 1 up, 0 up match, 0 down, 47 VT

=====================================  ===========  ===========
figure                                 route r1     after repair
=====================================  ===========  ===========
setup WNS, SS, func                    -12.7 ps     +5.7 ps
hold endpoints repaired, func / shift  206 / 401    0 / 0
LVT tie cells                          2            989
=====================================  ===========  ===========

So the setup miss of route r1 (``slot_chan`` to the RX slot buffer) closes by
threshold swaps alone on extracted parasitics, and the shift-mode hold misses
at the west inputs take about a thousand delay buffers.

Incremental route
-----------------

The incremental global route and the detailed route that followed did not
keep the existing wires: iteration 0 rerouted the whole block and ended with
441,887 markers, after which the router reported unvisited pins and broken
nets and the process stopped on a segmentation fault (exit 139) after
about 55 minutes::

    Completing 100% with 441887 violations.
    Error: net13296 5 pin not visited #guides = 43
    Error: checkConnectivity break, net _000660_

No routed database came out of it. The stage now removes every signal wire
after the repair and routes the block again from a new global route, which
costs about as much as the first detailed route (40 minutes at 8 threads)
but starts from a consistent state. The tie cells, the scan input buffers and
the hold repair in shift mode also moved into the main flow (placement,
stitching and global route), so that the next full run needs the ECO only
for what its own extraction still shows.
