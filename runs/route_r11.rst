Route r11: release 1.2's clean run
==================================

Route r11 is ``make -j 3 signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` in a
fresh clone of ``e99e15c`` whose build folder was an empty folder under
``/var/cache``, started at 21:35 UTC on 2026-12-26 and timed with
``time``. Its stages up to the global route gave route r10's figures
exactly (same thread count): the same placement, the same 31 far sinks
moved, the same chains and the same scan hold buffers. Route r10's own
detailed route, started at 4 threads beside this run, was stopped in its
first iteration once the clean run's placement showed that it would
repeat it.

Stages, with the times that their logs and databases give::

    synthesis to the legal placement   21:35 to 21:59     (global placement 21:43 to 21:56)
    place (setup repair)               to 22:04
    clock tree                         to 22:15
    stitch                             to 22:21
    route (global, repair, scan hold)  to 22:53
    detailed route                     to 23:49           (48 min of routing, 0 violations, 22.2 GB peak)
    ECO stage                          to 01:08           (52 min of routing after the repair, 0 violations)
    final                              to 01:16           (GDS at 01:15:48)
    own checks (extraction, clock report, vt-share, ir-feed, scan-shift, xprop)  to 01:28
    sign-off run (-j 10, --record)     to 02:27:20        (make exited 0 after 293 min 1 s)

::

    place: 126257 instances, cells and taps 17456.9 um2, macros 4119.8 um2, utilization 61.48%
    worst slack max 10.56
    cts: 31 far sinks moved to a nearer leaf buffer
    stitch: 20079 scan paths, 868 between leaf clock nets, 388 of them with a later capture clock (worst 29.2 ps)
    stitch: 39813 um of flop-to-flop distance in the chains
    stitch: 4 lockup latches
    route: trunk rule on 39 clock nets: clk_r1 clk_r2 clk_r3 clk_r4 clock_trunk_r1 ...
    route: scan hold round 1, 782 buffers on 868 scan paths between clock nets, worst of them 20.6 ps
    route: scan hold round 2, 113 buffers on 868 scan paths between clock nets, worst of them 28.0 ps
    worst slack max 13.94
    worst slack min 7.58
    droute: 0 violations left

The chains have the lengths and lockup latches of release 1.0's and 1.1's
(chains 4, 7, 11 and 13 carry one latch each), since the latches stand only
where a chain passes between regional gates.

The ECO stage
-------------

On the detailed route's own extraction, read into the slow and the fast
corner, the ECO stage found (``logs/eco.log``)::

    eco: before repair, both corners extracted
    worst slack max 2.75
    worst slack min 5.30
    eco: before repair, both corners extracted, shift
    worst slack min -1.61
    eco: 0 clock drivers upsized, 0 clock buffers moved
    eco: 0 pins over 270.0 ps on 0 data nets
    eco: 0 split buffers
    [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 12 hold buffers.
    [INFO RSZ-0032] Inserted 124 hold buffers.
    eco: after repair, before the route (changed nets on placement estimates)
    worst slack max 13.24
    worst slack min 12.00
    eco: trunk rule on 39 clock nets

Its clock step changed nothing: no clock tree pin was over 56 ps at the
slow corner on the extraction, so no clock driver was upsized and no clock
buffer moved. What it repaired was setup on 2 cells (its margin is 10 ps;
the extraction read +2.75 ps) and hold with its 12 ps margin: 12 buffers
in func and 124 in shift (route r8's detailed route, release 1.1's
placement, needed a clock step on 5 pins). Release 1.1's ECO stage
(route r7) had to upsize and move clock buffers.

Estimates against the extraction on this build
----------------------------------------------

``flow/rc_compare.py`` on this build's ``5_grt.odb`` and ``5_route.odb``
with the ECO stage's ``5_route.spef`` (15 minutes at 4 threads, beside the
ECO stage; the tables in ``rc_estimates.rst`` are those of release 1.1's
build)::

    clock nets per routed um                  nets  routed um  C fF/um  R ohm/um  R vias out
    extraction, clock, rule at global route   39    3016       0.1331   19.6      13.3
    estimate, clock, rule at global route     39    3016       0.1611   11.2      -

    what the ECO stage repairs, counted on each  estimate  extraction
    setup endpoints under 10 ps                  0         3
    hold endpoints under 12 ps                   31        109
    clock tree pins over 56 ps                   0         0
    shift hold endpoints under 12 ps             76        233

On release 1.1's build the nets with the rule at the global route read
1.616 kohm extracted against 978 ohm estimated on ``clk_r1``, because the
rule was cleared before the detailed route; here the rule is drawn, and
the 39 nets read an estimate/extraction ratio of 1.22 in C (spread 0.10)
and 0.55 in R (spread 0.14): the estimate takes the 0.16 um width at M6's
and M7's per-um values, while the extraction also counts the vias down to
the leaf level (13.3 ohm/um without them). The estimates are still
optimistic for hold at FF (109 endpoints under the ECO stage's 12 ps
margin on the extraction against 31 on the estimates), which is what the
ECO stage's 136 hold buffers mend.

Clock report of the final database
----------------------------------

``make clock-report`` on the final database with the final stage's
extraction (``clock_report_r11.txt``), every corner and mode passed::

    corner  insertion (worst)  skew   above the leaf level      worst clock tree pin   pins over 60 ps
    SS      306.4 ps           51.2   46.4 clkbuf_4_0_0_clk_r3_root/A   51.8 clock_enable_r4/A   0
    TT      243.3 ps           45.0   40.9 clkbuf_4_0_0_clk_r3_root/A   48.7 clock_enable_r4/A   0
    FF      212.6 ps           44.3   40.0 clock_port_strip_root/A      48.0 clock_enable_r4/A   0

Shift reads the same tree figures. The port buffers: emu_clk tree buffers
27.2 ps and hclk 28.9 ps at SS (release 1.1: ``hclk_root/A`` 59.0 ps).
Route r8, with release 1.1's placement and no far-sink move, had read 5
tree pins up to 64.7 ps at SS on its first detailed route; here the
ECO stage's clock step found nothing to change.

The sign-off
------------

``signoff run signoff/whitecap_cce.toml -j 10 --record`` inside ``make
signoff`` (``signoff_r11.txt``): SIGNOFF PASS whitecap_cce, 29 passed; not
applicable: frozen, antenna, levels, faults, record (the figures were
written). Setup +7.5 ps (SS, func; ``u_rx_buffer.head[2]_reg`` to
``e2_sig[60]_reg``), hold +10.9 ps (FF, both modes; a scan path in
``g_bank[1]``), IR drop 2.65% (VSS), power 82.18 mW at TT, 124,897 placed
cells, cell area 17,960 um2, wire length 832,752 um, 0 router markers and
0 DRC, LVS 7 of 7, gate simulation 24 of 24, mutants 29 of 30 and 18 of
20.

The hand-off views (``make handoff`` then ``make handoff-bad``, 36 and 3
minutes at 2 threads beside the sign-off run) read back clean, with the pin
order of release 1.0 (``handoff_r11.txt``).

The release run
---------------

``signoff run signoff/whitecap_cce.toml --release -j 14`` on the same
build, in the same clone moved to ``47ac033`` (the clean run's recorded
figures committed), 52 minutes: SIGNOFF PASS whitecap_cce, 30 passed (the
record check 20 of 20 against ``runs/signoff.csv``); not applicable:
frozen, antenna, levels, faults (``signoff_r11_release.txt``).
