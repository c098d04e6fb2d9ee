# Whitecap-CCE

Whitecap-CCE is a CXL.cache and CXL.mem coherence stimulus and checker engine.
It sits between a x16 port's link layer and the emulator transactor of an
emulator speed-bridge chip, sends generated D2H, H2D, M2S and S2M traffic into
the link layer at one 528-bit flit per cycle, and checks every message that
comes back against a per-line directory for illegal transitions, stale data
and lost snoops. It is one flat block, `whitecap_cce`, on ASAP7 at 1.0 GHz,
with SRAM directory banks, a transaction table, a verdict log and two
emulator FIFOs, three clocks, two modes and a core_clk trunk to four gated
regions.

![release 1.3 floorplan (release 1.2's, with ECO 2's gates): SRAM macros, flops in grey, the 39 clock nets with the trunk rule highlighted](runs/layout_floorplan.png)

## Test

    bash .ci/run

CI runs the lock, design, bench, coverage and mutants checks of the
sign-off command, and beside them the transaction table's unit bench and its
bad case (`make txn-table txn-table-bad`), beside the flow through global
placement and legalisation (`make legal-db`, the checkpoint that the place
stage starts from, with the checks of the floorplan, grid and pin stages
running beside the next stage). On that database it then runs, side by
side, the placement checks (`make legal`), the floorplan check, which must
also fail on a copy with one SRAM moved and two flit pins swapped, the
spare check and its bad case (`make spare-check spare-check-bad` on the
legal placement), and `signoff run --early`. Setup repair, scan stitching, the scan
shift and reset simulations and the rest of the flow belong to `make
signoff`. `CI_JOBS` sets the thread count (by default the machine's cores,
at most 14). CI installs make, a C++ compiler and the utilities that it
calls from Debian, and needs the tools of the ASAP7 flow machine (Yosys,
OpenROAD, Verilator) and the `signoff` command, which is the project's
sign-off and is not part of this repository: only its SIGNOFF PASS signs
the block off.

From a fresh clone of `1ba97a5`, with ECO 2's function checks, an empty
HOME and an empty build folder at `CI_JOBS=8`, CI took 1,218 s (20.3 min;
8 of 8 steps passed), with a release run at 8 jobs on the machine for its
first 6 minutes (`runs/ci_time.txt`); the function checks took 967 s and the flow
1,077 s. The CI of the landing of `0dbc0b8` reported 1,124 s, and that of
`830701d` 934 s. From a fresh clone of `60ebd47` with an empty HOME and an empty build
folder at `CI_JOBS=8`, CI took 1,485 s (24.8 min) with two other flow runs
on the machine (`runs/ci_time.txt`), and the CI of the landing of `e99e15c`
reported 1,314 s (21.9 min): inside the 25-minute bound, over the 20-minute
aim. Release 1.1's CI took 3,214 s. The place stage's first timing point
had taken 19 minutes on one thread, walking the supply nets of the
synthesis buffers; global placement now starts without them
(`runs/place_r3.rst`). In the CI run of `60ebd47`, 385 s of the flow's
1,276 s went to the stage checks of the floorplan, grid, pins and legal
placement (log times), run one after the other; since `79751e2` they run
beside the next stage and beside the early sign-off. That CI ran once from a fresh clone at `CI_JOBS=4`,
with the clean run of release 1.2 on the machine, and passed (7 of 7 steps,
1,632 s, bound by the function checks at 2 jobs); it has not been timed
at 8 jobs.

## Build and sign-off

`make signoff` builds from a clean checkout to the final GDS (synthesis,
scan, floorplan with the spare cells, grid, pins, global placement and
legalisation, setup repair, clock tree, scan stitching on the built tree,
global route with repair, detailed route, ECO stage, final database and
GDS), then runs the project's own checks on the final database with the bad
cases of the spare check, the unit bench and the trunk layer check, and
`signoff run signoff/whitecap_cce.toml` whole, and exits 0 only when all of
them pass. `SIGNOFF_ARGS=--record` records the sign-off's figures in
`runs/signoff.csv`. Release 1.2's clean run of the same flow from an empty
build folder (route r11) took 293 minutes (4 h 53 min) at `NUM_CORES=10`.
The sources hold ECO 2's fix and bench (Release 1.4), so the head builds it
into the base layers and no ECO stage of a release runs after the flow.

The released builds stay reproducible from their commits: `git checkout
0dbc0b8 && make signoff` rebuilds release 1.2's stages, applies ECO 2 and
signs off release 1.3 with `signoff/whitecap_cce_eco2.toml`, `git checkout
47ac033 && make signoff` rebuilds and signs off release 1.2, `git checkout
f962bcf && make signoff` rebuilds release 1.0's flow, applies ECO 1 and
signs off release 1.1 with `signoff/whitecap_cce_eco1.toml`, and `git
checkout 55e6c77 && make signoff` rebuilds and signs off release 1.0. Their
sign-off now compares their bench with the locked bench, which is release
1.3's: `signoff run --only lock` at `47ac033` and at `0dbc0b8` (with either
configuration) fails with 4 of the 7 locked bench files changed or missing
(`runs/lock_old_releases.txt`), so a rebuild of an earlier release passes
every check but the lock, and only release 1.4 can end SIGNOFF PASS now.
The head no longer holds ECO 1's or ECO 2's stages, configurations, patches
or targets.

The own checks are also targets of their own:

| target | checks | fails on |
|---|---|---|
| `clock-report` | per-region core_clk report and the slew at every pin of the three clock trees, from the routed database at the slow, typical and fast corners in func and shift (`reports/clock_final_CORNER_MODE.rpt`) | insertion over 350 ps, skew over 80 ps, gate depth over 2, gated share under 85%, port registers over 50 ps from the mean, a gate enable failing setup (func), clock-pin slew over 60 ps, a clock tree pin over the SDC's clock path slew limit, a pin above the leaf level over 56 ps at SS |
| `vt-share` | SLVT share of the placed cells | over 28% |
| `ir-feed` | the IR feed points lie on their M9 straps and cover the core at a 40 um pitch | a point off its strap, a gap |
| `scan-shift` | flushes a pattern through all 16 chains of the routed netlist at 100 MHz | a broken chain, a wrong length or polarity |
| `xprop` | four-state simulation of the routed netlist through reset, from an unknown start, from closed regional gates and from eight random start states | an unknown control output after reset, a control output not idle from the first edge of a reset that holds it |
| `spare-check` | the spare cells of the final database against the floorplan's (`flow/spare_check.tcl`, plan in `flow/spare_plan.tcl`) | a group missing, a cell of the wrong kind, flavour or count, an input not on a tie cell (the flop's clock aside, which must reach a clock port), an output with a net, a spare moved, turned, resized or not fixed, spare area over 2% of the standard cells, a placed flop over 20 um from every group, ECO 2's 53 gates not buildable from spares within 30 um of its three registers |
| `trunk-layers` | the share of each trunk-rule net's routed wire on M6 and M7 | a net under 50% |
| `txn-table` | unit bench of the transaction table (`tests/txn_table`): random opens, answers on time, late or never, E3 holds, ticks, `TIMEOUT_TICK` writes and resets, each timeout checked at E3 against the request that it was offered for, four runs | a timeout closing a request other than its own, a live offer withdrawn, a wrong `OPEN_TAGS` |

`make clock-report-bad vt-share-bad ir-feed-bad scan-shift-bad xprop-bad
stitch-check-bad spare-check-bad trunk-layers-bad txn-table-bad` run the
same checks on bad inputs (for the unit bench, release 1.2's transaction
table, made from `rtl/` by the stale offer fault; for the clock report, a
clock path slew limit of 10 ps and a limit of 20 ps above the leaf level;
for the stitch stage's floorplan check, a chain with one flop taken out;
for the spare check, a copy with one group removed and one spare input left
floating, where it must name both; for the trunk layer check, a limit of
100%) and pass only when the check fails. The trunk layer check also fails
on release 1.2's final database, where 2 of its 39 trunk-rule nets run
mostly below M6. The clock report also holds the pins above
the leaf level (root, trunk and tree buffers, gates, port buffers) to 56 ps
at the slow corner. The ECO stage (`make eco`,
`flow/eco.tcl`) extracts the detailed route, reads the extraction into
the slow and the fast corner, and repairs on those parasitics what the
global route's estimates could not see (clock tree pins over 56 ps at the
slow corner, data nets with pins over 270 ps at either corner, hold in both modes with a 12 ps
margin, setup with 10 ps), then destroys every signal wire and routes the
block again along the stored guides; the final database is taken from it
(`make final FINAL_SOURCE=5_route.odb` takes it from the first detailed
route instead). `ECO_DRY=1` stops the stage before its route, for judging a
repair. `make model` runs the Murphi models (needs the `rumur` package).

`make handoff` writes the views that chip integration reads into
`build/handoff` from the final database as it stands: GDS, LEF abstract,
netlists with and without supplies, SPEF, plain SDC and Liberty timing
models for each mode at the slow, typical and fast corners, and the pin
order of every edge (`make pin-orders` alone). Each view is read back and
checked (`make handoff-check`), the pin order is compared with release 1.0's
(`runs/pin_order_r7.txt`), and `make handoff-bad` passes only when every
check fails on a spoiled copy of its view. OpenSTA passes no clock edge
through an ICG whose test enable is held, so the shift SDC's check counts
unconstrained endpoints with `scan_en` released. `doc/integration.rst` describes the views, the limits
of the timing models and the read-back figures.

The block is one flat level, so flat timing is the sign-off's own timing.

## RTL freeze

The RTL was frozen at commit `813950c`. The outline that 52% starting
utilization gives from the measured cell and macro area is a die of
157.248 x 233.820 um (core 152.928 x 229.500 um), 1.5:1 with the long side
west, and is a goal of the locked limits (`die_area_um2` at most 36,768).
Changes since the freeze, each with its reason:

| change | reason | in layout |
|---|---|---|
| each regional gate is forced open while the synchronized core reset is asserted (`cce_clock_gate`) | gate-level simulation of the routed netlist of route r1 from random starts: `tx_valid` high at the second core_clk edge of reset | route r2 |
| sustained rate: peer open limit 48, response queue 64, RX buffer 48 with a 32/16 credit split and a three-cycle first grant, bank queues of six taking three a cycle, a new request in slot 0 beside answers in the host role, a tag opened only when its request can leave | workload run of route r1: 2,247 directory updates per 1,000 cycles against the goal of 4,000; the reviewed specification change is in `doc/plan.rst` and `doc/design_review.rst` (T1 to T8) | route r4 |
| a timeout offer whose tag opens again is withdrawn, at the take or while it waits in E2, so that it cannot close the new request (`cce_txn_table`, ECO 2's fix) | the stale offer phase of `test=violations`, which fails on release 1.2's RTL (`runs/eco2_directed_test.txt`) | release 1.3 as ECO 2; release 1.4 in the base (route r12) |

## Status

Release 1.4, a new build of the base layers with ECO 2's fix in the
sources and spare cells for metal-only fixes (Release 1.4), is not signed
off and not released: its flow has been judged stage by stage on route r12
through the first detailed route and a sign-off of that route without the
ECO stage (`runs/route_r12.rst`, `runs/signoff_r12.txt`), and its clean
`make signoff` and release run have not been made. Release 1.3 stays the
released block.

Release 1.3, ECO 2 on release 1.2's routed database (Release), is signed
off: its `make signoff` at `2635c5b`, on a build folder that held release
1.2's stages from a build with the same inputs, ran ECO 2 and every project
script, ended SIGNOFF PASS whitecap_cce_eco2 and exited 0
(`runs/signoff_eco2.txt`). Its release run, `signoff run
signoff/whitecap_cce_eco2.toml --release -j 14` on the same build at
`0dbc0b8` (the recorded figures committed at `1ba97a5`), ended SIGNOFF PASS
whitecap_cce_eco2 with 32 checks (`runs/signoff_eco2_release.txt`), so
release 1.3 is the released block. Release 1.2 stays buildable from
`47ac033`.

Release 1.2 is signed off: its `make signoff` from a clean checkout with
an empty build folder (route r11, `e99e15c`) ended SIGNOFF PASS with every
project script passing and exited 0. `signoff run --release` on the same build, at `47ac033` with the recorded figures committed, ended SIGNOFF PASS whitecap_cce (`runs/signoff_r11_release.txt`), so release 1.2 was the released block until release 1.3. Release 1.1 stays
buildable from `f962bcf` and release 1.0 from `55e6c77` (Build and
sign-off).

Release 1.0 is not signed off. The specification counts a block as signed
off only when one `make signoff` run from a clean checkout gives SIGNOFF PASS
and the project's scripts pass, so release 1.0 is not signed off: its `make
signoff` (route r7) ended SIGNOFF PASS at `whitecap_cce`, but the project's
clock report found 2 clock tree pins over the SDC's 60 ps clock path limit
at SS (63.4 ps at `clkbuf_4_1_0_clk_r3_root/A`, 62.3 ps at
`clkbuf_4_0_0_clk_r3_root/A`), 1 at TT and 2 at FF, and make exited
non-zero.

Release 1.1 is ECO 1 on release 1.0's routed database, and it is signed
off. `make signoff` at `5027773` ran in a fresh clone whose build folder
held release 1.0's stages and ECO 1's stage from an earlier build with the
same inputs, so make ran neither again (content stamps). It ran every
project script and the sign-off command on the ECO's database: the clock
report, vt-share, ir-feed, scan-shift and xprop passed, with no clock tree
pin over 60 ps at any corner or mode, the sign-off ended SIGNOFF PASS with
30 checks, and make exited 0 after 79 minutes (`runs/signoff_eco1_r3.txt`).
The release run at `f962bcf` also ended SIGNOFF PASS (Release). The same
`make signoff` at `f51f682`, before the tick phase test was added to the
bench, also exited 0 (`runs/signoff_eco1_r2.txt`).

The first `make signoff` of ECO 1, at `d3f8122`, failed on one goal: the
bench workload run's RX rate was 999 flits per kcycle against the
specification's 1,000 (`runs/signoff_eco1.txt`). The cause was the bench's
stimulus, since in one cycle of the workload window the peer had nothing
queued (Known weaknesses). The workload run now makes eight request
attempts a cycle and reads 1,000.

## Release

### Release 1.4

Release 1.4 builds the block again from its sources, with ECO 2 in them and
spare cells in the floorplan, so that the next fix after a tape-out can be
made in the metal layers alone. It is in progress, and nothing below is
signed off. The outline, pins and pin order stay frozen.

What changed, and why:

- Sources. `eco/cce_txn_table.patch` and ECO 2's two bench patches are
  applied to `rtl/` and `tb/` exactly as they stood (`f4fb209`), and the
  bench equals the locked bench. The stale offer fault
  (`tests/faults/stale_timeout.patch`, the fix taken out of `rtl/`) is a
  `[[fault]]` of `signoff/whitecap_cce.toml`, and the transaction table's
  unit bench runs on `rtl/` with release 1.2's table, made by that patch,
  as its bad case. `signoff run --only lock,design,bench,faults` at
  `f0d3a85`: lock 3 of 3, design 14 of 14, bench 17 of 17 (TX and RX 1,000
  flits per kcycle, 4,161 directory updates), faults 1 of 1. ECO 2's stage,
  configuration, patches and targets left the head.
- Spare cells (implementation plan, Spare cells; integration notes, Spare
  cells). 71 groups of 31 cells on a 22 um grid, 248.4 um2, 1.38% of the
  standard cells of route r12's final database; every placed flop within
  19.0 um of a group; ECO 2's 53 gates buildable from 7 groups within 30 um
  of its three registers. The floorplan places them fixed before global
  placement, the global placement stage marks all but the flops
  do-not-touch, and the clock tree stage puts each spare flop on its
  nearest flop's clock net, since a flop with a tied clock fails
  `check_setup` (`runs/spares_r1.rst`). `make spare-check` holds the final
  database to the plan and `make spare-check-bad` passes only when it fails
  on a copy with one group removed and one input floating.
- Trunk nets. The trunk rule stays on through every global route, and the
  trunk nets are then routed again alone with M6 and M7 as their layer
  range, since the router gives its clock range only to clock nets that
  reach no register clock pin and an ICG's clock pin is one. On route r12
  the 42 trunk-rule nets had 94.0% to 99.2% of their guides on M6 and M7 and
  81.1% or more of their detailed wires (release 1.2's route r11: 2 of 39
  under 50%, 1.9% at the lowest). `make trunk-layers` fails on release
  1.2's final database and passes on route r12's. The cost is 29 more minutes of
  global routing (the final route spent 87 extra iterations on overflow and
  ended with none).
- ECO stage. `flow/eco.tcl` now routes again only the nets that its repair
  changed and keeps every other wire (`runs/eco_incremental.rst`). On route
  r11's first detailed route at 6 threads, the input of release 1.2's
  stage, it changed 453 nets (224 of them new) and routed again 143 more
  whose kept wires the router would cut on their own pins; the router
  moved 37 other nets, and the detailed route took 28.1 minutes (17 of them
  routing), against every signal net and 52 minutes of routing at 10
  threads for release 1.2. It ended with 0 violations, setup +11.4 ps and
  hold +10.6 ps on its own extraction. For that the legaliser now moves
  only new and changed cells, the extraction before the repair runs in a
  session of its own, and no cell is mirrored before the route. On route
  r12 it has not run to its end.

Route r12 (`runs/route_r12.rst`) built the sources stage by stage at 8
threads: setup +22.6 ps and hold +7.2 ps on the final global route, 0
overflow, 883 scan hold buffers, 0 violations after 56.6 minutes of
detailed routing. Taking its first detailed route as the final database,
`make signoff FINAL_SOURCE=5_route.odb` ran every own check and bad case,
and all passed: the clock report at SS, TT and FF in func and shift (SS:
insertion 306.8 ps, skew 55.9 ps, 52.8 ps above the leaf level at
`clk_r1_root/A`, no pin over 60 ps), vt-share 2.35%, scan-shift, xprop,
the spare check, the unit bench and the trunk layer check. Its sign-off run
was stopped by the out-of-memory killer after 24 minutes, beside another
detailed route, with 10 checks passed and none failed. A second run of the
remaining checks passed lvs, equiv, slack, routing and gatesim with the
spare cells in, and failed electrical on 9 pins at SS and 23 at FF up to
327.2 ps against 320 ps, the data slews that the ECO stage repairs; its
constrained, clocks and drc checks did not end (`runs/signoff_r12.txt`).
The ECO stage on route r12 reached its detailed route (394 nets changed,
201 cells added, none moved) and was stopped there.

Open: the ECO stage's change, the whole sign-off of a final database, the
clean `make signoff` at the head, the release run, `make handoff`, the power
share of the spares and the release 1.4 figures of the targets below. The
pictures and targets below are release 1.3's.

### Release 1.3

Release 1.3 is commit `0dbc0b8`, at which its release run passed, with
the flow and sources of `2635c5b`. It is ECO 2 on release 1.2's routed
database: a functional fix of
the transaction table found after release 1.2, written into the final
database by a scripted stage, with every other cell and wire of release
1.2 kept. Its `make -j 3 signoff NUM_CORES=12 SIGNOFF_ARGS=--record` at
`2635c5b` ran in a build folder that held release 1.2's stages from the
clean run's build (same inputs by content stamps, so no stage of release
1.2 ran again) and ECO 2's route r4: every own check passed (the clock
report at SS, TT and FF in func and shift, vt-share, ir-feed, scan-shift,
xprop, the transaction table's unit bench and its bad case), the sign-off
ended SIGNOFF PASS whitecap_cce_eco2 with 31 checks (not applicable:
antenna, levels, record, the last because `--record` wrote the figures),
and make exited 0 after 68 minutes (`runs/signoff_eco2.txt`; figures in
`runs/signoff.csv`, commit `1ba97a5`). The release run, `signoff run
signoff/whitecap_cce_eco2.toml --release -j 14` on the same build at
`0dbc0b8` (after `1ba97a5` only the README, documentation and run records
changed), alone on the machine, ended SIGNOFF PASS whitecap_cce_eco2: 32
passed, not applicable antenna and levels, with the same figures as the
recorded run (setup +7.486 ps, hold +10.875 ps, 82.193 mW), in 63 minutes
(`runs/signoff_eco2_release.txt`). Release 1.3 is therefore the released
block. Its first start, at 8 jobs beside a CI run at 8 jobs, had been
stopped by the kernel's out-of-memory killer after 6 minutes with the
sign-off command at 13.9 GB (`runs/signoff_eco2_release_oom.txt`): the
release run needs the machine to itself.

The bug. Release 1.2's table did not withdraw a timeout offer when its tag's
request was answered and the tag opened again for a new request, and did
not cancel a taken timeout whose tag opened again while the timeout waited
in E2. The stale timeout then closed the new request: a lost-snoop
violation and event for a request that was not late, `VIOL_LOST` up by one,
and the new request's answer logged as a late answer. Two paths lead there:
a second offer made by a tick while the first timeout is held in E2 behind
a bank hold and taken after the lost request's late answer frees the tag,
and an offer that the request's own answer overtakes, after the bank closes
the tag. Both break the interface (Whitecap-CCE interface, Timeout).

The failing test. The stale offer phase of `test=violations` ties up every
even tag but tag 78 with lost requests, gives tag 78 its late answer, and
runs 84 passes of a late first request with the answer's lead swept around
the timeout and bank 5's queue held full by a flood of peer requests; it
checks from the ports that tag 78's new request raises no violation and
that `VIOL_LOST` counts only the first requests (`runs/eco2_stale_timeout.rst`).
On release 1.2's RTL it fails (`make eco2-bench-release`,
`runs/eco2_directed_test.txt`):

    stale offer: request declared lost before its own timeout, tag 78 (violation d0538014) seen 36 cycles after the tag was reused by the request sent at 19375, 32 cycles after the first request, lost, was sent
    stale offer: VIOL_LOST rose by 76 in 84 passes with 74 first requests lost

On the patched RTL it passes (84 passes, 0 wrong violations). The unit bench
of the table (`make eco2-txn-table`) fails on release 1.2's table in 4 of
4 runs and passes on the patched one in 4 of 4.

The fix (`eco/cce_txn_table.patch`, 15 lines in and 2 out): a standing
offer whose tag opens again is withdrawn, and a timeout lookup is cancelled when its tag
opens in the cycle of the take or while it waits in E2, so that the
crossbar drops it as a timeout that its answer overtook. A take in the
cycle of a withdrawal leaves the next offer to the search's next pass. The
interface states the rule (Timeout), `doc/design_review.rst` gives the
review of the fix (V1 to V11), and `doc/integration.rst` the change for the
integrator. The bench's two changes are patches too:
`eco/bench_stale_timeout.patch` (the phase above) and
`eco/bench_credit_timeout.patch`, which corrects the peer's judgment of a
snoop sent just before its lost-snoop event (`runs/credit_timeout_judgment.rst`).
The reference model runs the directed cases with the timeout stopped, so
the rule cannot arise there; it now refuses a case with a timeout.

The ECO (`make eco2`, `flow/eco2.tcl`, `runs/eco2_route.rst`). Every term of
the fix exists in release 1.2's netlist (the registers' D inputs,
`pending_timeout`'s D input, `!lookup_ren`, `open_valid` and registers), so
the stage taps those nets and adds 53 gates and no register, with the
compares on registers and the late nets one AO32 and one AOI21 ahead of the
register. Each gate takes the nearest run of filler cells wide enough, in
its row's orientation, the gates at a register's D pin next to that
register; the fillers around it are placed again. Only the changed nets
are routed again (incremental global route, then the detailed route over
the block with every other wire kept), then the block is extracted and
streamed. The patched RTL is resynthesised by the flow's own script as the
equivalence reference (`signoff/whitecap_cce_eco2.toml`, `files.synth`).
Its `[frozen]` table, started from release 1.2's final database, keeps
ports, pins, pin order, outline, clock tree and placement, with nothing
excepted, and its `[[fault]]` (`eco/faults/stale_timeout.patch`) takes the
fix out of the patched copy and must fail the bench.

Targets of release 1.3 against release 1.2 (ECO 2 route r4 and the sign-off
run of release 1.3's `make signoff`, `runs/signoff_eco2.txt`):

| figure | release 1.2 | release 1.3 | run | target |
|---|---|---|---|---|
| stale offer phase of `test=violations`: release 1.2's RTL / patched RTL / ECO 2's netlist (gate simulation) | not run | fails / passes / passes | `make eco2-bench-release`; release 1.3 sign-off (bench, gatesim 24 of 24) | met |
| `[[fault]]` taking the fix out of the patched copy | none | fails the bench | release 1.3 sign-off (faults 1 of 1) | met |
| equivalence with the resynthesised patched RTL; patched RTL against the final database | pass | pass (equiv 6 of 6, rtl 6 of 6 proved) | release 1.3 sign-off | met |
| cells of release 1.2 moved | | 0 (53 added, 7 resized to SLVT, 0 removed; 85 fillers replaced) | frozen check; `runs/eco2_route.rst` | met |
| nets routed again | every signal net | 101 changed by the script; 201 counted by the frozen check, with the wires that the router moved beside them; detailed route 17.2 min at 14 threads | route r4 | recorded |
| setup and hold, both modes, SS/TT/FF | +7.5 / +10.9 ps | +7.5 ps (SS, func) / +10.9 ps (FF, both modes); changed registers +38.2 ps worst | release 1.3 sign-off; route r4 | met |
| clock report: pins over 60 ps, every corner and mode; pins above the leaf level at SS | 0; 46.4 ps | 0; 46.4 ps (`clkbuf_4_0_0_clk_r3_root/A`) | `runs/clock_report_eco2.txt` | met (56 ps) |
| insertion (aim 335 ps, limit 350), skew, gate depth, gated share, enable slack, port registers | met | 306.5 ps; 51.2 ps (sign-off 58.9 ps); 2; 97.2%; 181.9 ps; 29.7 ps | `runs/clock_report_eco2.txt`, sign-off | met |
| IR drop, SLVT share, DRC, LVS, electrical, scan flush, xprop, gate simulation | met | 2.65%; 2.33%; 0; 7 of 7; 13 of 13; 16 chains; 11 start states; 24 of 24 | release 1.3 `make signoff` | met |
| outline, pins, pin order | frozen | unchanged; pin order equal to release 1.0's | frozen check; `runs/handoff_eco2.txt` | met |
| TX and RX flits per kcycle, directory updates, coverage, mutants | 1,000 / 1,000, 4,161, 99.60 / 99.32%, 29 of 30 and 18 of 20 | 1,000 / 1,000, 4,161, 99.60 / 99.32%, 29 of 30 and 18 of 20 | release 1.3 sign-off | met |
| power at TT, locked workload | 82.18 mW | 82.19 mW: the ECO's share +0.01 mW (53 gates, 17,967 against 17,960 um2 of cells) | release 1.3 sign-off | recorded |
| CI from a fresh clone, 8 jobs, with ECO 2's function checks | 1,314 s | 1,218 s (8 of 8 steps); a release run at 8 jobs shared its first 6 minutes; the landing CI of `0dbc0b8` reported 1,124 s | `runs/ci_time.txt`; landing CI | met (25 min); aim of 20 min missed by 18 s in the timed fresh clone, met at the landing |

The same survivors as release 1.2's remain (4, 97 and 98, Known
weaknesses). The first `make signoff` of release 1.3, on ECO 2's route r2,
was stopped when its clock report read -85.9 ps at SS (`runs/eco2_route.rst`):
the stage had timed its new nets without parasitics. Routes r3 and r4 of
the stage followed, and the release's `make signoff` ran on route r4.

`make handoff` wrote the views from ECO 2's database; they read back clean,
the pin order equals release 1.0's, and `make handoff-bad` passed
(`runs/handoff_eco2.txt`). The routed picture of ECO 2's database is
`runs/layout_final.png` (release 1.2's is `runs/layout_final_r11.png`), its
floorplan picture `runs/layout_floorplan.png`, and `runs/layout_eco2.png`
shows the 53 gates and their nets highlighted over release 1.2's cells
(`make image-eco2`).

Open after release 1.3: the stale offer phase reaching the fault in only 2 of its 84 passes, mutant
98, and the older items under Known weaknesses.

### Release 1.2

Release 1.2 is commit `47ac033`: the flow of `e99e15c`, whose clean `make
signoff` is below, with that run's recorded figures and records. It is the
frozen RTL of release 1.1 built again in the same
outline, with the same pins and pin order and the same constraints, by the
flow of `e99e15c`. Its `make -j 3 signoff NUM_CORES=10
SIGNOFF_ARGS=--record` ran in a fresh clone of `e99e15c` with an empty
build folder (route r11, `runs/route_r11.rst`): every own check passed,
the sign-off ended SIGNOFF PASS whitecap_cce with 29 checks (not applicable: frozen, antenna, levels, faults, record, the last because `--record` wrote the figures), and make exited 0 after 293 minutes (4 h 53 min)
(`runs/signoff_r11.txt`). `signoff run signoff/whitecap_cce.toml --release -j 14` on the same build, at `47ac033` (the clean run's recorded figures committed), ended SIGNOFF PASS whitecap_cce: 30 passed; not applicable: frozen, antenna, levels, faults in 52 minutes (`runs/signoff_r11_release.txt`).

What changed in the flow, and why:

| change | reason | record |
|---|---|---|
| scan chains stitched after the clock tree, whole leaf clusters in band order, clock arrival falling along a chain | release 1.1's chains, stitched before the tree, joined flops on different leaf nets at 7,334 scan paths, and each took a hold buffer for the 28 ps margin | `runs/scan_order.rst` |
| clock nets above the leaf level on M6 and M7, those spanning over 50 um at 0.16 um width through the detailed route, with M6 and M7 at full capacity in the global route | release 1.0 cleared the trunk rule before the detailed route; the wire, not the driver, made its 63.4 ps, and the estimates read a trunk width that was never drawn | `runs/eco1_r1.rst`, `runs/rc_estimates.rst`, `runs/route_r8.rst` |
| a flop more than 30 um from its leaf buffer moves to a leaf buffer of its branch at less than half the distance; the tree builder's dummy loads count as tree cells for the rule | route r9's estimates read 99.1 ps at a flop hung on a leaf buffer 125 um away, and a port strip net went without the rule | `runs/route_r9.rst` |
| emu_clk and hclk port buffers `BUFx6f`, held at their pins | release 1.1's `hclk_root` stood 41 um from its pin and read 59.0 ps | `runs/route_r8.rst` |
| global placement without the fanout buffers of synthesis, CI stopped at the legal placement | the first timing point walked the supply nets of those buffers for 19 minutes | `runs/place_r3.rst` |

Before and after, release 1.1 against release 1.2 (route r11):

| figure | release 1.1 | release 1.2 | run | target of release 1.2 |
|---|---|---|---|---|
| buffers in front of scan inputs, the route stage's scan hold buffers | 8,622 | 895 (782 and 113 in two rounds) | route r11 | met (at most 1,000) |
| every buffer whose output feeds only scan inputs, traced on the final database (`tests/power/power_groups.tcl`) | 9,545 | 1,134 (895 scan hold, 144 hold repair, 79 other repair, 16 scan-in port buffers) | route r11 | recorded |
| placed cells (the sign-off's count) | 134,032 | 124,897 (cell area 17,960 um2 against 18,633) | route r11 sign-off | met (at most 127,000) |
| power at TT, locked workload | 82.6 mW | 82.18 mW | route r11 sign-off | met: lower by 0.45 mW |
| clock tree pins over 60 ps, every corner and mode, final database | 0 after ECO 1 | 0, with no clock ECO (the ECO stage's clock step changed nothing) | route r11 clock report | met |
| pins above the leaf level (root, trunk, gates, tree and port buffers), SS | 59.0 ps (`hclk_root/A`) | 46.4 ps (`clkbuf_4_0_0_clk_r3_root/A`); 40.9 ps TT, 40.0 ps FF | route r11 clock report | met (at most 56 ps) |
| core_clk insertion at every flop and SRAM clock pin, SS | 331.7 ps | 306.4 ps | route r11 clock report | met (aim 335 ps) |
| skew, SS | 67.2 ps | 51.2 ps | route r11 clock report | met (80 ps) |
| gate depth, gated share, worst enable slack (SS) | 2, 97.2%, 153.5 ps | 2, 97.2%, 183.0 ps | route r11 clock report | met |
| port registers from the mean, SS | 36.1 ps | 29.7 ps | route r11 clock report | met (50 ps) |
| clock pin slew, SS | 52.5 ps | 38.8 ps | route r11 clock report | met (60 ps) |
| setup and hold, both modes, SS/TT/FF | +11.3 / +5.4 ps | +7.5 ps setup (SS, func) / +10.9 ps hold (FF, both modes) | route r11 sign-off | met |
| IR drop, worst rail | 2.60% | 2.65% (18.5 mV, VSS; VDD 1.97%) | route r11 sign-off | met (3%) |
| SLVT share | 1.99% | 2.32% | route r11 vt-share | met (28%) |
| DRC, LVS, electrical, scan flush, xprop, gate simulation | met | 0 DRC, LVS 7 of 7, electrical 13 of 13, 16 chains flushed, xprop 11 start states, gate simulation 24 of 24 | route r11 | met |
| outline, pins, pin order | frozen | unchanged: 157.248 x 233.820 um, 1,348 ports; the pin order equals release 1.0's (`runs/pin_order_r7.txt`) | route r11, `make handoff` | met |
| CI from a fresh clone, 8 jobs | 3,214 s | 1,314 s at the landing of `e99e15c` (1,485 s from a fresh clone of `60ebd47` with two flow runs on the machine) | `runs/ci_time.txt` | met (25 min); aim of 20 min not met |

Why the power changed: the sign-off's power on the same locked workload
(same bench, same activity window of 13,023 ns) fell from 82.63 to 82.18
mW. By the sign-off's groups, the clock network fell from 12.17 to 11.94
mW, combinational logic from 8.28 to 8.09 mW and sequential cells from
15.53 to 15.50 mW, with the macros (46.65 mW) and leakage (1.60 mW) the
same. Summed per instance by `tests/power/power_groups.py` over the two
sign-off runs' power tables, the clock tree cells drew 11.78 mW against
12.05 mW (-0.27 mW) and the buffers in front of scan inputs 0.026 mW
against 0.178 mW (-0.15 mW); the rest moved by under 0.05 mW. The clock
tree has the same 1,082 cells: its wires are what changed, the trunk nets
drawn on M6 and M7 at 0.16 um, which on this build's extraction carry
0.133 fF/um against 0.163 fF/um on the clock nets without the rule
(`runs/route_r11.rst`), and no flop hung far from its leaf buffer. Release
1.1's trunk was drawn at minimum width on M4 to M7, where that figure was
not read. The block's wire capacitance fell from 153.8 to 145.1 pF and its
wire length from 867 to 833 mm. The scan hold buffers cost little power
in the workload, because the SI net switches only when the flop before it
does; their removal shows in area (cell area 18,633 to 17,960 um2) more
than in power.

Closed by release 1.2's work: the scan hold buffers (8,622 to 895), the
trunk rule kept through the detailed route (39 nets at 0.16 um on M6 and
M7), the clock tree pins above the leaf level under 56 ps at SS with no
clock ECO, the placed cell count, the CI time's bound. Open: a trunk-rule
net that the router takes below M6 (Known weaknesses), the 28 ps scan hold
margin untried below, the CI aim of 20 minutes, and the older items under
Known weaknesses.

`make handoff` wrote the hand-off views from route r11's final database
on its build (one corner per session, SDCs without driving cells); they
read back clean, the pin order equals release 1.0's, and `make
handoff-bad` passed (`runs/handoff_r11.txt`). `doc/integration.rst` gives
the new clock arrival, timing model read-back, IR and power figures.

Layout pictures of route r11's final database: the floorplan with the
macros, the flops (grey) and the 39 clock nets that carry the trunk rule
(highlighted) in `runs/layout_floorplan.png` (`make image`), shown at the
top; every wire in `runs/layout_final.png` (`make image-final`). Release
1.1's routed picture is `runs/layout_final_eco1.png`.

### Release 1.1

Release 1.1 is commit `f962bcf`, ECO 1 on release 1.0's routed database
(`flow/eco1.tcl`, `runs/eco1_r1.rst`), with the bench and records of
`5027773`, whose `make signoff` exited 0. `signoff run
signoff/whitecap_cce_eco1.toml --release -j 12` at `f962bcf`, on the build
of that `make signoff`, ended SIGNOFF PASS whitecap_cce_eco1: 31 passed
(record 20 of 20 against `runs/signoff.csv`), not applicable: antenna,
levels, faults, in 63 minutes (`runs/signoff_eco1_release.txt`).
The commits after it change only the bench (the event queue phase of
`test=violations`), the interface's event queue rule and documents. The
function checks (lock, design, bench, coverage, mutants) pass on them
(`runs/event_drops.rst`); `make signoff` has not been run on them.

ECO 1 changed one net and no cell. The clock net
`clknet_2_0_0_clk_r3_root`, which release 1.0 routed on minimum-width M4
and M5 (the clock tree stage's double-width rule is cleared before the
detailed route, since M4 and M5 do not allow that width), was routed again
on M6 and M7 at 0.16 um under a rule of its own, with every other wire kept.
The sign-off's frozen check counts 3 nets rerouted, this one among them: the
router also mended wires next to the new ones.

| ECO 1 target | limit | measured | status |
|---|---|---|---|
| clock tree pins over the clock path limit, every corner and mode | none over 60 ps | none; the ECO's net 51.1 ps SS (release 1.0 63.4 ps), worst tree pin 59.0 ps SS (`hclk_root/A`, unchanged) | met |
| insertion at every flop and SRAM clock pin | 335 ps (aim), 350 ps | 331.7 ps SS | met |
| skew | 80 ps | 67.2 ps | met |
| setup and hold, both modes, every corner | 0 ps | +11.3 ps setup (SS), +5.4 ps hold (FF) | met |
| frozen figures | recorded | 0 cells added, removed, resized or moved; 3 nets rerouted; ports, pins, pin order, outline, logic, base layers and clock tree kept | met |

The hand-off views were built from ECO 1's database by `make handoff` in the
build of `d3f8122`, whose stages the runs above reused, and read back clean, with the pin order equal to release 1.0's
(`runs/handoff_eco1.txt`). Layout picture: `runs/layout_final_eco1.png` (ECO 1's
database); clock report excerpt: `runs/clock_report_eco1.txt`.

Closed by release 1.1's work: the clock path slew miss (ECO 1), mutants
22, 31 and 95 (new checks in the edge bench and the test-mode run), the
device copy in M (settled in `doc/interface.rst`, the models, the bench and
the coverage exclusion), CI reduced to what the specification puts in it.
Open: mutant 98, the CI time, and the other items under Known weaknesses.

### Release 1.0

Release 1.0 is commit `55e6c77`: its flow is that of `04cccb6`, whose
`make signoff` from a clean checkout (route r7) ended SIGNOFF PASS, and
`signoff run signoff/whitecap_cce.toml --release` on the same build is
recorded in `runs/signoff_r7_release.txt`: SIGNOFF PASS whitecap_cce: 30
passed; not applicable: frozen, antenna, levels, faults. Its own clock
report failed on the 2 pins above, so release 1.0 is not signed off. The
hand-off views were built from route r7's final database by `make handoff`
and read back clean, and `make handoff-bad` passed (`runs/handoff_r7.txt`,
`runs/pin_order_r7.txt`). Release 1.0 stays buildable from its frozen RTL
and scripts: `git checkout 55e6c77 && make signoff` (Build and sign-off). An earlier candidate, `40eb871` (route r4),
failed its release run (`runs/signoff_r4.txt`) and is superseded.

## Targets

Figures of release 1.3 from the sign-off run of its `make signoff` (ECO 2
route r4: `runs/signoff_eco2.txt`, `runs/signoff.csv` rows
`whitecap_cce_eco2`), its own checks and clock report
(`runs/clock_report_eco2.txt`) and its stage (`runs/eco2_route.rst`); the
release run at `0dbc0b8` read the same sign-off figures
(`runs/signoff_eco2_release.txt`). Release 1.2's are in `runs/signoff_r11.txt` and `runs/clock_report_r11.txt`,
release 1.1's in `runs/signoff_eco1_r3.txt` and
`runs/clock_report_eco1.txt`, release 1.0's in `runs/signoff_r7.txt` and
`runs/clock_report_r7.txt`.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, func and shift, SS/TT/FF, routed | 0 ps | +7.5 ps worst (SS, func); +96.3 ps SS shift; ECO 2's registers +38.2 ps worst | release 1.3 sign-off | met |
| hold, func and shift, routed | 0 ps | +10.9 ps worst (FF, both modes); +19.0 TT, +35.8 SS | release 1.3 sign-off | met |
| core_clk insertion at every flop and SRAM clock pin | 350 ps | 306.5 ps worst (region 4), 263.4 ps mean over flops (SS, extracted) | release 1.3 clock report | met, aim of 335 ps met |
| core_clk skew | 80 ps | 51.2 ps over all sinks at SS (clock report); 58.9 ps as the sign-off's figure | release 1.3 | met |
| regional gates within two buffer levels, 85% of flops gated | 2 levels, 85% | 2 levels, 97.2% | release 1.3 clock report | met |
| gate enables meet setup at the gate | 0 ps | 181.9 ps worst (SS) | release 1.3 clock report | met |
| clock-pin slew | 60 ps | 35.1 ps (sign-off, TT), 38.8 ps SS (clock report) | release 1.3 | met |
| clock path slew at every clock tree pin, every corner and mode | 60 ps (SDC) | no pin over; worst 51.8 ps SS at a leaf buffer (`clock_enable_r4/A`), 48.7 ps TT | release 1.3 clock report | met |
| pins above the leaf level (root, trunk, gates, tree and port buffers) | 56 ps at SS | 46.4 ps at `clkbuf_4_0_0_clk_r3_root/A`; emu_clk 27.2 ps, hclk 28.9 ps | release 1.3 clock report | met, with no clock ECO |
| port registers near the mean clock arrival | 50 ps | 29.7 ps (sign-off); -29.7 to 14.0 ps (clock report, SS) | release 1.3 | met |
| outline, frozen | die at most 36,768 um2 | 157.248 x 233.820 um (36,767.7 um2) | release 1.3 sign-off (frozen) | met |
| pins and pin order, frozen | release 1.0's | 1,348 ports on their edges in release 1.0's order | release 1.3 `make handoff`, frozen check | met |
| placed cells | at most 127,000 (release 1.2) | 124,950 placed cells (sign-off's count; release 1.2 124,897); 118,951 in the resynthesised patched RTL | release 1.3 sign-off | met |
| buffers in front of scan inputs | at most 1,000 (release 1.2) | 895 scan hold buffers; 1,134 buffers feeding only scan inputs in all (ECO 2 adds none) | route r11 | met |
| SLVT share | 28% of cells | 2.33% of 124,950 | `vt-share` on ECO 2 | met |
| static IR drop | 3% per rail | 2.65% (18.5 mV, VSS) | release 1.3 sign-off | met |
| signal layers | M1 to M7 | M2 to M7 | release 1.3 sign-off | met |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC, LVS 7 of 7 | release 1.3 sign-off | met |
| electrical | Liberty and SDC limits | no pin over at any corner or mode | release 1.3 sign-off | met |
| scan | 16 chains, shift at 100 MHz | 16 chains, 20,095 flops, 4 lockup latches, flush passes (ECO 2 adds no flop) | `scan-shift` on ECO 2 | met |
| control outputs idle from the first edge of reset, known after it | | pass | `xprop` on ECO 2 | met |
| crossings, structure, equivalence, RTL against the final database | clean | pass (2,469 crossings; equivalence with the resynthesised patched RTL and rtl against it proved) | release 1.3 sign-off | met |
| gate simulation | all runs, random starts | 24 of 24, with the stale offer phase | release 1.3 sign-off | met |
| power, workload | recorded (release 1.3) | 82.19 mW at TT (46.65 mW macros), estimate; release 1.2 82.18 mW | release 1.3 sign-off | recorded |
| TX and RX flits per kcycle | 1,000 each | 1,000 and 1,000 | release 1.3 sign-off | met |
| directory updates per kcycle | 4,000 | 4,161 | release 1.3 sign-off | met |
| bench runs | all pass | 17 of 17 items | release 1.3 sign-off | met |
| coverage | 90% lines and branches | 99.60% lines, 99.32% branches | release 1.3 sign-off | met |
| mutants, main bench alone | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 18 of 20 (90%) on the patched RTL | release 1.3 sign-off | met |
| CI from a fresh clone | 25 min (aim 20) | 1,218 s at 8 jobs from a fresh clone of `1ba97a5`; 1,124 s at the landing of `0dbc0b8`, 934 s at that of `830701d` | CI | met; aim met at the landings, not in the timed run |

## Known weaknesses

- The trunk-rule nets stay on M6 and M7 on route r12's first detailed
  route (81.1% of the wire at the lowest, `clknet_1_1_0_clock_free_root`),
  but the detailed router may still leave a net's guides, since it takes
  no layer range per net; `make trunk-layers` fails a final database where
  one runs mostly below M6. Keeping the rule on through the final global
  route made that route spend 87 extra iterations (26 minutes) on overflow
  after fill before it ended with none.
- The spare groups leave the flops beside the clock root's keep-out at the
  south edge 19.0 um from the nearest group against the 20 um bound, and
  six grid points have no group (four in the log SRAM, one between the
  transaction table's SRAMs, one at the clock root).
- Each spare flop is a sink of the nearest flop's leaf net (71 sinks in
  all), since a tied clock fails `check_setup`; a fix that needs it on
  another clock moves its clock pin in metal.
- The route stage still puts a scan hold buffer on every scan path between
  leaf nets that reads under 28 ps on the estimates (895 on route r11). On
  route r8 those paths moved by -0.8 ps on average from the estimates to the
  extraction (worst -15.2 ps), so a smaller margin would hold, but none has
  been tried. The estimates stay optimistic for hold at FF as a whole: on
  route r11, 109 functional and 233 shift endpoints read under the ECO
  stage's 12 ps margin on the extraction against 31 and 76 on the
  estimates, and the ECO stage added 136 hold buffers
  (`runs/route_r11.rst`).
- Where a chain passes from one region to the next, the lockup latch and
  the next flop can lie far apart (332 um on chain 4 of route r8), and the
  first estimate read -224 ps on that path until the slew repair buffered it.
- The fitted layer values of the wire comparison (`flow/layer_rc.tcl`) are
  not used by the stages: with them the worst setup path read 28 ps
  optimistic on the estimates, against 15 ps with the platform's values
  (`runs/rc_estimates.rst`).
- The workload run's TX and RX rates meet the specification's 1,000 flits
  per kcycle exactly, with no margin. One cycle in which the bench's peer has
  nothing queued truncates the RX figure to 999, as in ECO 1's first
  sign-off at `d3f8122`, when the peer's silent writes had changed the
  random traffic (cycle 2784 of the 4,309-cycle window, credit on both of
  the peer's channels, 46 of its 48 requests open). The workload run now
  makes eight request attempts a cycle instead of four, and a change to the
  random stream can still starve the peer.
- Hold and slew on the routed block rest on the ECO stage, which repairs
  on the detailed route's extraction (route r12's first detailed route had
  9 pins at SS and 23 at FF up to 327 ps against the 320 ps slew limit,
  `runs/signoff_r12.txt`). Its route now keeps every wire that the repair
  did not change, but the rule that finds the kept wires the router would
  cut on their own pins takes the router's window size and offsets (7
  gcells, shifted by 0, -2 and -5) as fixed, and has run on one database
  (`runs/eco_incremental.rst`).
- The scan hold buffers are put in by database calls after the last setup
  repair, since the resizer's own insertion did not finish and the next
  repair stopped on inconsistent parasitics after them (`runs/route_r5.rst`).
- The RTL simulated from random start states (Verilator, seed 2) shows
  `tx_valid` and `rx_credit` not idle at the second core_clk edge of
  power-on: the simulator's edge-triggered model of an asynchronous clear
  does nothing while the reset is already low at time zero, so the reset
  synchronizer clears only at the first clock edge; a level-sensitive clear
  in silicon acts at once. The sign-off's gate simulation from random starts
  passes; the probe is not part of any check.
- The edge bench's rx_credit test reaches D2H messages beyond the credits
  only with the stray completions sent into the one bank as well: with the
  requests alone the peer's 48 open requests hold the count near one, and
  seeds 2, 4, 5 and 8 sent none.
- Mutant 98 (control draw, `cce_txn_table`) survives the main bench and is
  not shown equivalent. It raises the age of tag 78 at its timeout take, so
  that a tick while the take waits in E2 gives no second offer of the tag.
  On the patched table of ECO 2 a second offer is withdrawn or dropped, and
  the only difference left at the ports is where the dropped offer sits in a
  group behind a bank hold, which the interface leaves free. The stale offer
  phase of `test=violations` (ECO 2) runs this sequence on tag 78 and gives
  line for line the same output with and without the mutant, applied by hand
  to a copy of the patched table (`runs/eco2_stale_timeout.rst`); the mutant
  draw on ECO 2's sources is the sign-off's. Survivors 4 and 97 are
  equivalent by reasoning on their lines (`runs/mutants_r7.rst`).
- Mutant 22 is caught by one request of the tick phase test: the
  watched requests go out every second cycle at most, so each tick is
  placed within two cycles, and a change of the generator's request stream
  can lose the mutant while the RTL still passes. The test compares passes
  that begin at the same phase of the three clocks, so it holds only with
  hclk at exactly four core_clk periods, as the sign-off's bench runs it.
- `cce_log` keeps the violations of two core_clk cycles waiting for the
  event FIFO and drops the violations of a third cycle together, each
  counted in `EVT_DROPS`, even when the FIFO has room, so a burst of late
  answers or illegal messages can lose events with the FIFO nearly empty.
  After release 1.1, the interface states this rule (Verdict log and
  events), and the event queue phase of `test=violations` checks it from
  the ports: no drop at one violation a cycle, and every event word and the
  `EVT_DROPS` rise in bursts of two to four a cycle (`runs/event_drops.rst`). Not covered:
  a marker written during a burst, a FIFO-full drop in the same burst, and
  more than four violations in one cycle. The main bench's random runs
  check that the events seen and `EVT_DROPS` add up to the violations, not
  which violations the rule may drop.
- The reference model (`model/cce_ref.py`) has no rule for the host-role
  snoop answers, since no directed case reaches them; RspIFwdM from a
  silently written E copy is checked by the bench's peer alone.
- Release 1.2's transaction table lets a stale timeout offer close a
  reopened tag: a second offer made by a tick while the first timeout waits
  in E2, or an offer whose request its answer overtook, is taken after the
  tag was freed and opened again, and the new request is declared lost at
  once. The stale offer phase of `test=violations` reproduces it on release
  1.2's RTL (`runs/eco2_directed_test.txt`), and ECO 2 fixes it (Release
  1.3). The phase reaches the fault in 2 of its 84 passes, found by a sweep
  of the answer lead and the flood timing, so a change of the generator's
  stream or the bank pipeline could lose both hits while the patched RTL
  still passes; its drift check proves the first timeout, the late answer
  and the reopening, but not the second offer, which leaves no trace at the
  ports on the patched RTL. The unit bench `tests/txn_table` covers the
  sequence at random (`make eco2-txn-table`, which release 1.2's table
  fails). It reads the table's own tick strobe to age its model.
- The credit_timeout judgment of a snoop sent just before its lost-snoop
  event is fixed in ECO 2's bench (`runs/credit_timeout_judgment.rst`). The
  peer now leaves such a snoop unanswered when the H2D credit of the three
  ticks before it and every later cycle could have kept it in the queue, so
  its verdict time is no longer bounded for those snoops. The two bench
  constants of that condition (200 cycles, two cycles of credit pipeline)
  rest on reasoning, and no altered RTL was run to show it failing on a
  verdict given with spare credit.
- CI took 1,218 s at 8 jobs from a fresh clone of `1ba97a5`, a release run
  sharing its first 6 minutes (`runs/ci_time.txt`), 18 s over the 20-minute aim
  and inside the 25-minute bound; the landings of `0dbc0b8` and `830701d`
  reported 1,124 s and 934 s.
  No timing at 8 jobs on an otherwise idle machine has been made. The flow
  to the legal placement (1,077 s at 4 threads) is the longest step.

## Documents

- `doc/plan.rst`: the specification of structure, floorplan and clocking
- `doc/interface.rst`: ports, registers, messages and every ordering outcome
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `doc/dft.rst`: scan chains, the shift procedure and the scan and reset simulations
- `runs/`: the table of runs and a record of each run that decided something
