Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner; hold is at the slow corner with ideal clocks until a clock tree is
built. Overflow and DRC are blank until global and detailed routing run.

========  ========  ===========  ========  ==========  =======  ========  ======  ========================================
run       commit    stage        WNS (ps)  TNS (ps)    hold     overflow  DRC     area (um2, cells and taps / core %)
========  ========  ===========  ========  ==========  =======  ========  ======  ========================================
synth     314890d   synthesis                                                     20,427 chip (127,503 cells, 8 banks)
place r1  d9f9b97   detailed pl  -236.4    -99,537     -31.5                      14,048 / 53.18% (no setup repair)
place r1  d9f9b97   detailed pl  -31.9     -661        -31.5                      14,058 / 53.21%
place r2  4ccda98   detailed pl  +21.4     0           -31.4                      14,364 / 52.43%
cts r1    4ccda98   clock tree   +10.3     0           +4.8 FF                    105,022 instances
place     5c1dbcb   detailed pl  +20.8     0           -31.5                      14,304 / 52.49%
route r1  5c1dbcb   clock tree   +8.4      0           +5.0                       1,246 hold buffers
route r1  5c1dbcb   global rte   -18.6     -236        +4.5     0                 after repair and fill
route r1  (a)       sign-off     -12.7     -57.8       -25.2    0         0       14,726 / 54.17% (99,439 cells)
eco r1    fa579bc   ECO repair   +5.7                  +5.0                       stopped in the reroute, no database
cts r2    0592e50   clock tree   (b)                                              five builds, see cts_r2.rst
route r2  dd5418f   clock tree   +11.0     0           +5.0                       928 clock buffers
route r2  dd5418f   global rte   +1.1      0           +4.1     0                 1,509 hold buffers, both modes
route r2  (c)       sign-off     -9.5      -31.6       -22.5    0         0       103,073 placed instances
route r3  (d)       global rte   -1.7      -2.0        +4.0     0                 127,909 placed instances (grown outline)
route r4  034e19f   placement    -16.2                 -31.5                      17,486 / 61.56% (126,617 instances)
route r4  034e19f   clock tree   +8.7      0           +5.0                       1,044 clock buffers, 1,489 hold buffers
route r4  034e19f   global rte   -21.2     -231        +3.4     0                 1,876 hold buffers, both modes
route r4  034e19f   detailed rt  -5.0      -23.4       -7.7     0                 own extraction (ECO stage report)
eco r4    241edbe   ECO repair   -4.9      -17.0       -7.7                       3 threshold swaps; 12 nets open (e)
route r4  (f)       sign-off     -5.0      -23.4       -10.7    0         0       17,969 / 63.41% (125,732 cells)
route r5  947b617   clock tree   +10.3     0           +5.0                       1,072 clock buffers (32 splits)
route r5  fc494cb   global rte   +20.4     0           +6.4     0                 1,582 hold and 8,622 scan hold buffers
route r5  (g)       sign-off     +11.0     0           -9.0     0         0       133,589 cells before fill
eco r5    97e1f6b   ECO route    +7.8                  +4.8               0       first ECO, own extraction (h)
eco r5    (h)       sign-off     met       0           met      0         24,467  timing met; drc, lvs, routing failed
eco r5    e4dc131   ECO route    +9.1                  -3.0 FF            0       third ECO, clock buffers to 25 um (i)
eco r5    e36c295   ECO route    +5.3                  +5.0               0       fourth ECO; sign-off cut off (j)
route r6  05fe1b5   placement    -16.2                 -31.5                      17,486 / 61.56% (126,617 instances)
route r6  05fe1b5   global rte   +20.4     0           +6.4     0                 route r5's figures
route r6  05fe1b5   ECO route    +5.9                  +2.6               0       own extraction, both corners
route r6  (k)       sign-off     +5.9      0           +3.6     0         0       134,154 cells; slew 322.3 ps FF
route r7  04cccb6   ECO route    +11.3                 +4.4               0       extraction in each corner
route r7  (l)       sign-off     +11.3     0           +4.4     0         0       134,032 cells; SIGNOFF PASS
route r7  55e6c77   release      +11.3     0           +4.4     0         0       --release: SIGNOFF PASS
eco1 r1   d3f8122   ECO route    +11.3                 +5.4               0       one clock net on M6/M7, no cell changed
eco1 r1   (m)       sign-off     +11.3     0           +5.4     0         0       134,032 cells; goals: RX 999
bench     d01c70b   function                                                      RX 1,000; function checks only (n)
eco1 r1   (o)       sign-off     +11.3     0           +5.4     0         0       134,032 cells; SIGNOFF PASS
bench     1d3fc6b   function                                                      mutants 29 of 30, 18 of 20 (p)
eco1 r1   (q)       sign-off     +11.3     0           +5.4     0         0       134,032 cells; SIGNOFF PASS
bench     ea0879a   function                                                      mutants 29 of 30, 18 of 20 (r)
eco1 r1   f962bcf   release      +11.3     0           +5.4     0         0       --release: SIGNOFF PASS (s)
place r3  4917ba5   detailed pl  -16.2     -16.2       -31.5                      17,486 / 61.56%; split at the legal placement (t)
place r3  f34a953   detailed pl  +10.6     0                                      61.48% (126,257 instances); no synthesis buffers (t)
route r8  3731ecd   clock tree   +9.8      0           +5.0 FF                    1,071 clock buffers; chains on the tree (u)
route r8  3731ecd   global rte   +12.0     0           +4.2     0                 928 scan hold buffers; 125,342 cells (u)
route r8  3731ecd   detailed rt  +4.6                  +16 sc   0         0       own extraction, no ECO stage; 5 clock pins over 60 ps (u)
route r9  60ebd47   placement    +10.6     0           -31.5                      61.48% (126,257 instances) (v)
route r9  60ebd47   global rte   +23.8     0           +6.2     0                 897 scan hold buffers; 124,661 cells (v)
r10       617c4db   global rte   +13.9     0           +7.6     0                 895 scan hold buffers; 124,674 cells (v)
r11       e99e15c   global rte   +13.9     0           +7.6     0                 route r10's figures; clean run (w)
r11       e99e15c   detailed rt  +2.8                  +5.3 FF  0         0       own extraction; shift hold -1.6 (w)
r11       e99e15c   ECO route    +7.5                  +10.9              0       2 cells resized, 136 hold buffers, no clock change (w)
r11       (w)       sign-off     +7.5      0           +10.9    0         0       124,897 cells; make signoff exit 0, SIGNOFF PASS
r11       47ac033   release      +7.5      0           +10.9    0         0       --release: SIGNOFF PASS (x)
eco2 r1   b362cab   ECO 2 route  -4.0                  +10.9    0         0       lookup_pending[0] under the floor; stopped (y)
eco2 r2   5ba3fc5   ECO 2 route  +7.5                  +10.9    0         0       new nets unannotated; final extraction -85.9 (y)
eco2 r3   2635c5b   ECO 2 route  -0.9                  +10.9    0         0       lookup_pending[1] under the floor (y)
eco2 r4   2635c5b   ECO 2 route  +7.5                  +10.9    0         0       53 cells added, 7 resized, 0 moved (y)
eco2 r4   (z)       sign-off     +7.5      0           +10.9    0         0       124,950 cells; make signoff exit 0, SIGNOFF PASS
eco2 r4   1ba97a5   release                                                       --release stopped for memory after 6 min
eco2 r4   0dbc0b8   release      +7.5      0           +10.9    0         0       --release: SIGNOFF PASS (za)
fold      f4fb209   function                                                      bench 17 of 17, faults 1 of 1 on rtl/ with ECO 2 folded in
r12       f0d3a85   floorplan                                                     71 spare groups, 248.4 um2 (1.44%) (zb)
r12       f0d3a85   detailed pl  -81.3     -83.4       -31.5                      17,688 / 62.14% (129,187 instances, spares in)
r12       f0d3a85   clock tree   +7.6      0           +4.9                       1,082 clock buffers; spare flops on their neighbours' nets
r12       f0d3a85   global rte   +22.6     0           +7.2     0                 883 scan hold buffers; trunk nets 94.0% or more on M6-M7
r12       f0d3a85   detailed rt                                 0         0       56.6 min at 8 threads; trunk nets 81.1% or more on M6-M7
r12       (zb)      sign-off                                                      stopped for memory after 24 min; 10 checks passed
r12       (zb)      sign-off     met                   met                        lvs, equiv, slack, routing, gatesim pass; electrical 23 slews
eco inc   03869c4   ECO route    +11.4                 +10.6              0       route r11's input: 453 nets changed, 28.1 min at 6 threads (zc)
r12       03869c4   ECO route                                                     394 nets changed; stopped in the detailed route at the session's end
r13       0522792   stitch                                                        stopped by the stitch check on u_core_sync (zd)
r13       21e8f3d   detailed pl  +0.6      0           -30.8                      17,778 / 62.39% (129,403 instances, spares in)
r13       21e8f3d   clock tree   +9.3      0           +5.0                       1,068 clock buffers
r13       21e8f3d   global rte   +12.1     0           +8.9     0                 924 scan hold buffers; trunk nets 92.7% or more on M6-M7
r13       21e8f3d   detailed rt                                 0         0       76.0 min at 12 threads, shared; trunk nets 72.5% or more
r13       03bcf93   ECO route    +14.3                 +10.0              0       281 cells new (275 hold buffers, 6 split), 2 resized
r13       (zd)      sign-off     +14.3     0           +10.0    0         0       128,225 cells; SIGNOFF FAIL on rtl alone (ze)
r13       f0b1adc   ECO route    +13.3                 +10.0              0       output port buffers at their pins (4 moved); 281 cells new
r13       (zf)      sign-off     +13.3     0           +10.0    0         0       128,225 cells; SIGNOFF FAIL on rtl alone; hand-off passes
r13       7861e58   sign-off     +13.3     0           +10.0    0         0       with the rtl tool row: SIGNOFF OPEN, 30 passed, open rtl
========  ========  ===========  ========  ==========  =======  ========  ======  ========================================

(a) RTL of ``813950c``; flow scripts as committed with the run record. The
sign-off row is the whole ``signoff run`` on the GDS of the detailed route;
its hold figure is the worst over both modes and all corners (shift mode,
FF).

(b) Worst sink on estimates per build in the record; none met both the
350 ps insertion limit and the 60 ps clock path slew limit.

(c) RTL of ``813950c`` with the regional gates forced open during core
reset, flow of ``dd5418f``; the whole ``signoff run`` on the GDS of the
detailed route, hold the worst over both modes and all corners (FF).

(d) The rate change's RTL on the flow of ``dd5418f``, whose floorplan still
sized the core from 52% of the synthesized area; stopped at global route.

(e) The release sign-off of that database failed its parasitics check on
the 12 nets of the 3 swapped cells; the final database is taken from the
detailed route since (``eco_r2.rst``).

(f) The rate change's RTL in the frozen outline, a fresh clone with an empty
build folder, final database from the detailed route; ``signoff run
--release`` on the build of ``make signoff`` at ``40eb871``, hold the worst
over both modes and all corners (FF) (``route_r4.rst``, ``signoff_r4.txt``).

(g) Route r4's stitched database with the clock tree splits, enable-flop
buffers, global route margins and scan hold buffers; ``make -j 3 signoff
SIGNOFF_ARGS=--record`` at ``74903d4``; setup is the own clock report's
figure at SS (every sign-off setup item passes), hold the sign-off's worst
over both modes and all corners (FF) (``route_r5.rst``, ``signoff_r5.txt``).

(h) ECO stage on route r5's detailed route, figures after its new route on
its own extraction; the sign-off at ``7ad8af7`` met setup, hold, slew and
the clocks check, and failed drc (24,467 V1.M2.EN.2 and corner-spacing
markers), lvs (17 wires missing from the GDS) and routing, from the
database written after the closing extraction and from KLayout's joined
path ends (``eco_r5.rst``).

(i) Hold with the fast corner alone loaded, on two SRAM write pins behind a
moved clock buffer; drc, lvs and routing passed on its GDS.

(j) The first ECO's repair with both layout fixes; its sign-off run was cut
off with its machine and its build folder lost (``eco_r5.rst``).

(k) The whole flow from a fresh clone of ``05fe1b5`` with an empty build
folder at 14 threads, then ``make -j 3 signoff SIGNOFF_ARGS=--record``;
only electrical failed (10 pins of one net over 320 ps at FF, the ECO
stage's fast corner having been timed without its extraction)
(``route_r6.rst``, ``signoff_r6.txt``).

(l) Route r6's stages up to the detailed route (unchanged inputs) and the
ECO stage of ``04cccb6``, in a fresh clone; ``make -j 3 signoff
SIGNOFF_ARGS=--record``: SIGNOFF PASS, the own clock report failing on 2
tree pins at SS (``route_r7.rst``, ``signoff_r7.txt``, ``clock_report_r7.txt``,
``handoff_r7.txt``); the release run at ``55e6c77`` on the same build is
``signoff_r7_release.txt``.

(m) ECO 1 on route r7's final database, in a fresh clone of ``d3f8122``
whose build folder took route r7's stages and the ECO stage (unchanged
inputs); ``make -j 3 signoff SIGNOFF_ARGS=--record NUM_CORES=12``: every
own check passed, the sign-off failed on the bench workload's RX rate goal
alone (``eco1_r1.rst``, ``signoff_eco1.txt``, ``clock_report_eco1.txt``,
``handoff_eco1.txt``).

(n) The workload run with eight request attempts a cycle; ``signoff run
--only lock,design,bench,coverage,mutants,goals`` on ECO 1's configuration
(``signoff_benchfix.txt``, ``eco1_r1.rst``). No layout check ran.

(o) The same build as (m), in a fresh clone of ``f51f682`` (the workload
run's fix); ``make -j 3 signoff SIGNOFF_ARGS=--record NUM_CORES=12``:
every own check passed and SIGNOFF PASS with 30 checks, make exited 0
after 92 minutes (``signoff_eco1_r2.txt``).

(p) The tick phase test added to ``test=violations``; ``signoff run --only
lock,design,bench,mutants`` on release 1.0's configuration at 3 jobs
(``mutants_r7.rst``). No layout check, coverage or gate simulation ran.

(q) The same build as (m), in a fresh clone of ``5027773`` (the tick phase
test); ``make -j 3 signoff SIGNOFF_ARGS=--record NUM_CORES=12``: every own
check passed and SIGNOFF PASS with 30 checks, mutants 29 of 30 and 18 of
20, make exited 0 after 79 minutes (``signoff_eco1_r3.txt``).

(r) The event queue phase added to ``test=violations`` and the event queue
rule stated in the interface; ``signoff run --only
lock,design,bench,coverage,mutants`` on release 1.0's configuration at 3
jobs (``event_drops.rst``). No layout check or gate simulation ran.

(s) Release 1.1: ``signoff run signoff/whitecap_cce_eco1.toml --release
-j 12`` on the build of (q), 31 checks, record 20 of 20, 63 minutes
(``signoff_eco1_release.txt``).

(t) The place stage timed step by step and split at the legal placement,
where CI now stops (``place_r3.rst``); the second row removes the fanout
buffers of synthesis before global placement. Both rows are the place
stage alone, at 2 threads.

(u) Release 1.1's placement with the clock tree, stitch and route stages of
``3731ecd`` (chains on the built tree, trunk rule), ``make route
NUM_CORES=8`` (``route_r8.rst``). Cells without fill, taps and macros. The
detailed route row is the clock report's setup figure and the worst hold
slack of the 877 scan paths between leaf nets (sc, 15.97 ps), on the route's own
extraction.

(v) The placement without synthesis buffers, through the global route of
``60ebd47``, ``make route NUM_CORES=4``, and again from the clock tree with
the fixes of ``617c4db`` (route r10, row r10) (``route_r9.rst``).

(w) Release 1.2's clean run: ``make -j 3 signoff NUM_CORES=10
SIGNOFF_ARGS=--record`` in a fresh clone of ``e99e15c`` with an empty build
folder (``route_r11.rst``, ``signoff_r11.txt``, ``clock_report_r11.txt``,
``handoff_r11.txt``). The detailed route row is the ECO stage's reading of
the first detailed route's extraction in both corners; the ECO route row
its reading after its own route.

(x) Release 1.2: ``signoff run signoff/whitecap_cce.toml --release -j 14``
on the build of (w), at ``47ac033`` (its recorded figures committed),
52 minutes (``signoff_r11_release.txt``).

(y) ECO 2 on release 1.2's final database, ``make eco2`` at 12 threads
(``eco2_route.rst``): the stage's own extraction after the route of the
changed nets. Route r1 stopped on the changed registers' floor; route r2
put the take's path on SLVT but timed its new nets without parasitics;
route r3 named them apart and placed the D-pin gates at their registers;
route r4 taps the select beside the register. Route r3 ran at a working
copy of ``2635c5b``'s script before its last change.

(z) Release 1.3's ``make -j 3 signoff NUM_CORES=12 SIGNOFF_ARGS=--record``
at ``2635c5b``, on the build that held release 1.2's stages and route r4
(``signoff_eco2.txt``, ``clock_report_eco2.txt``, ``handoff_eco2.txt``).

(za) Release 1.3: ``signoff run signoff/whitecap_cce_eco2.toml --release -j
14`` on the build of (z), at ``0dbc0b8`` (the recorded figures committed at
``1ba97a5``; later commits change only the README, documentation and run
records), alone
on the machine, 63 minutes: SIGNOFF PASS whitecap_cce_eco2, 32 passed, not
applicable antenna and levels (``signoff_eco2_release.txt``). The start
before it, at ``1ba97a5`` beside a CI run, was stopped by the out-of-memory
killer (``signoff_eco2_release_oom.txt``).

(zb) Route r12, the first build of release 1.4's sources with the spare
cells, stage by stage at ``NUM_CORES=8`` into an empty build folder while
the later stages' scripts were still being written (``spares_r1.rst``,
``route_r12.rst``). The sign-off of its first detailed route, taken as the
final database without the ECO stage, is in ``signoff_r12.txt``.

(zd) Route r13, release 1.4's clean ``make signoff`` at ``NUM_CORES=12``
from an empty build folder, restarted in the same folder after the stitch
check was mended (``route_r13.rst``). Place, clock tree and global route
figures are the stages' own estimates.

(ze) The resumed ``make signoff`` of route r13 at ``03bcf93`` (3:02:04, 27.0
GB at most): every own check passed, and the sign-off passed 29 checks and
failed ``rtl`` alone, on 6,055 registers' next states and 36 macro inputs
that it could not pair (``signoff_r13.txt``). A copy of the database with
every SI pin moved to its D net passed ``rtl`` fully proved, as on route r1
(``rtl_row.rst``, ``route_r13.rst``). Its hand-off views failed the Liberty
read-back at the slow corner on ``ahb_hresp`` (``handoff_r13.txt``).

(zf) The ECO stage run again at ``f0b1adc`` on route r13's detailed route,
with each output port's buffer farther than 10 um from its pin moved
beside it (``route_r13.rst``, ``signoff_r13b.txt``, ``handoff_r13b.txt``):
every own check passed, the sign-off failed ``rtl`` alone as before, and
the hand-off views read back within tolerance. This is release 1.4's
final database.

(zc) The ECO stage that routes only the nets that its repair changed, on
route r11's first detailed route in a build folder of its own
(``eco_incremental.rst``): 0 violations; setup and hold on its own
extraction.

Records: ``synth_count.rst`` (first synthesis and the bank count),
``place_r1.rst``, ``place_r2.rst``, ``cts_r1.rst``, ``route_r1.rst``,
``rtl_row.rst`` (the RTL check on the stitched database), ``eco_r1.rst``,
``cts_r2.rst``, ``route_r2.rst``, ``route_r3.rst``, ``signoff_r2.txt``,
``eco_r2.rst``, ``route_r4.rst``, ``signoff_r4.txt``, ``route_r5.rst``, ``signoff_r5.txt``, ``eco_r5.rst``, ``route_r6.rst``,
``signoff_r6.txt``, ``handoff_r6.txt``, ``eco1_r1.rst``, ``mutants_r7.rst``,
``signoff_eco1_r2.txt``, ``signoff_eco1_r3.txt``, ``event_drops.rst``,
``signoff_eco1_release.txt``, ``scan_order.rst``, ``rc_estimates.rst``,
``place_r3.rst``, ``route_r8.rst``, ``route_r9.rst``, ``ci_time.txt``,
``route_r11.rst``, ``signoff_r11.txt``, ``clock_report_r11.txt``, ``handoff_r11.txt``,
``signoff_r11_release.txt``, ``eco2_stale_timeout.rst``,
``eco2_directed_test.txt``, ``credit_timeout_judgment.rst``,
``eco2_route.rst``, ``signoff_eco2_function.txt``, ``signoff_eco2.txt``,
``clock_report_eco2.txt``, ``handoff_eco2.txt``, ``signoff_eco2_release_oom.txt``,
``signoff_eco2_release.txt``, ``lock_old_releases.txt``, ``spares_r1.rst``, ``route_r12.rst``, ``signoff_r12.txt``, ``eco_incremental.rst``,
``rtl_mends.rst``, ``route_r13.rst``, ``signoff_r13.txt``, ``clock_report_r13.txt``,
``handoff_r13.txt``, ``signoff_r13b.txt``, ``handoff_r13b.txt``, ``signoff_r13_open.txt``, ``releases.md``.
