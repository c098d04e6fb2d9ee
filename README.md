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

![release 1.4 floorplan (route r13's final database): SRAM macros, flops in grey, spare groups, the clock nets with the trunk rule highlighted](runs/layout_floorplan.png)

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

From a fresh clone of `b75c979` (release 1.4), with an empty HOME and an
empty build folder at `CI_JOBS=8` and nothing else on the machine, CI took
1,404 s (23.4 min; 8 of 8 steps passed; function checks 1,188 s, flow
1,176 s; `runs/ci_time.txt`): inside the 25-minute bound, over the
20-minute aim. The CI of the landing of `03bcf93`, on the same sources,
reported 2,247 s (37.5 min). From a fresh clone of `1ba97a5`, with ECO 2's function checks, an empty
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
cases of the spare check, the unit bench, the trunk layer check and the
scan enable trace, and
`signoff run signoff/whitecap_cce.toml` whole, and exits 0 only when all of
them pass. `SIGNOFF_ARGS=--record` records the sign-off's figures in
`runs/signoff.csv`. The sources hold ECO 2's fix and the five mends of
release 1.4, so the head builds them into the base layers and no ECO of an
earlier release runs after the flow.

The released builds stay reproducible from their commits: `git checkout
0dbc0b8 && make signoff` rebuilds release 1.2's stages, applies ECO 2 and
signs off release 1.3 with `signoff/whitecap_cce_eco2.toml`, `git checkout
47ac033 && make signoff` rebuilds and signs off release 1.2, `git checkout
f962bcf && make signoff` rebuilds release 1.0's flow, applies ECO 1 and
signs off release 1.1 with `signoff/whitecap_cce_eco1.toml`, and `git
checkout 55e6c77 && make signoff` rebuilds and signs off release 1.0. The
lock holds the limits file alone, and `signoff run --only lock` passes at
`0dbc0b8` (with either configuration) and at `47ac033`
(`runs/lock_old_releases.txt`). ECO 1's and ECO 2's scripts,
configurations and patches stay in `eco/eco1` and `eco/eco2` as they ran
at `f962bcf` and `0dbc0b8`; they run only at those commits, and neither
the build nor CI reads them.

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
| `scan-enable-trace` | every SE pin of a scan flop or clock gate against the `scan_en` port (`flow/scan_enable_trace.tcl`); it stands in for the sign-off's `rtl` check (Status) | an SE pin on a net that `scan_en` reaches through anything but buffers, and not tied low |
| `txn-table` | unit bench of the transaction table (`tests/txn_table`): random opens, answers on time, late or never, E3 holds, ticks, `TIMEOUT_TICK` writes and resets, each timeout checked at E3 against the request that it was offered for, four runs | a timeout closing a request other than its own, a live offer withdrawn, a wrong `OPEN_TAGS` |

`make clock-report-bad vt-share-bad ir-feed-bad scan-shift-bad xprop-bad
stitch-check-bad spare-check-bad trunk-layers-bad txn-table-bad
scan-enable-trace-bad` run the
same checks on bad inputs (for the unit bench, release 1.2's transaction
table, made from `rtl/` by the stale offer fault; for the clock report, a
clock path slew limit of 10 ps and a limit of 20 ps above the leaf level;
for the stitch stage's floorplan check, a chain with one flop taken out;
for the spare check, a copy with one group removed and one spare input left
floating, where it must name both; for the trunk layer check, a limit of
100%; for the scan enable trace, a copy with one SE pin behind a new
inverter, which it must name) and pass only when the check fails. The trunk layer check also fails
on release 1.2's final database, where 2 of its 39 trunk-rule nets run
mostly below M6. The clock report also holds the pins above
the leaf level (root, trunk and tree buffers, gates, port buffers) to 56 ps
at the slow corner. The ECO stage (`make eco`,
`flow/eco.tcl`) extracts the detailed route, reads the extraction into
the slow and the fast corner, and repairs on those parasitics what the
global route's estimates could not see (clock tree pins over 56 ps at the
slow corner, output port buffers more than 10 um from their pins, which
move beside them, data nets with pins over 270 ps at either corner, hold in both modes with a 12 ps
margin, setup with 10 ps), moves only new and changed cells, and routes
again only the nets that the repair changed and those whose kept wires the
router would cut on their own pins, keeping every other wire
(`eco_routed_nets.txt` and `eco_moved_nets.txt` in the build's flow
folder list them); the final database is taken from it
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
| a timeout offer whose tag opens again is withdrawn, at the take or while it waits in E2, so that it cannot close the new request (`cce_txn_table`, ECO 2's fix) | the stale offer phase of `test=violations`, which fails on release 1.2's RTL (`runs/eco2_directed_test.txt`) | release 1.3 as ECO 2; release 1.4 in the base |
| in the device role a new request also waits while an answer is in the response queue's compaction register (`cce_gen`) | `snoop_after_grant` in `test=device`: 4 device requests ahead of the answer to a snoop on their line in 8,000 cycles on release 1.3's RTL | release 1.4 |
| the checks and answers keep the old role until the regrant, which waits for the RX pipeline and the bank queues, and the old channels' credits are void from the change (`cce_rx_port`, top) | `role_change_sweep` in `test=conflicts`: 54 errors on release 1.3's RTL (requests taken under the old role answered in the new format) | release 1.4 |
| nothing is served while the register crossing is in reset (`cce_regs`) | `hrst_after_core_write` in `test=reset_emu`: `hrst_n` alone wrote the last core-side write again on release 1.3's RTL | release 1.4 |
| the read data held across the register crossing has no reset (`cce_regs`) | `core_reset_near_read_end` in `test=reset_core`: OKAY with 0 for a core reset 4.5 to 8.0 ns before the end of a read on release 1.3's RTL | release 1.4 |
| reset seeds 2^30 steps apart on the LFSR sequence, and a zero seed loads its source's reset seed (`cce_gen`, `cce_regs`) | `reset_seed_rate` in `test=conflicts`: 3,861 directory updates per 1,000 cycles at the reset seeds on release 1.3's RTL, below 4,000 | release 1.4 |

## Status

Release 1.4 is the block built again from its sources, with ECO 2's fix,
the five mends of the RTL freeze table and the spare cells, from route
r13's final database (`runs/route_r13.rst`). It is not signed off. Its
`make signoff` (at `f0b1adc`, the flow's stages through the detailed route
kept by their content stamps from the clean run) ended with every own
check passing and `SIGNOFF FAIL whitecap_cce: 29 passed; failed: rtl`
(`runs/signoff_r13b.txt`), and `make handoff` read every view back within
its tolerances (`runs/handoff_r13b.txt`).

The `rtl` failure is a fault of the sign-off command and stands in
`signoff/pending` as a row whose reason begins `tool:`; with it, a whole
sign-off run on the same database ended `SIGNOFF OPEN whitecap_cce: 30
passed; open: rtl` (`runs/signoff_r13_open.txt`, record 20 of 20). The check compares the RTL with the final
netlist with `scan_en` and `test_mode` held at 0; on the stitched netlist it
pairs 742 RTL and 536 netlist registers with no partner and reports 6,055
of 20,191 registers and 36 SRAM inputs different. A copy of the same
database with its 20,099 SI pins moved to their D nets passes `rtl` fully
proved, and with `scan_en` at 0 the SI pins reach no next state, so the
verdict follows dead wiring, as on route r1 (`runs/rtl_row.rst`). Releases
1.0 to 1.3 passed `rtl` on their stitched netlists. `make
scan-enable-trace` stands in for it: every SE pin of the 20,167 scan
flops and clock gates is on a net that `scan_en` reaches through buffers
alone, and the 71 spare flops' SE pins are tied low; the sign-off's `equiv`
proves the final netlist equal to the synthesised one, and its gate-level
simulation of the final netlist passes 24 of 24 runs.

Release 1.3 (`0dbc0b8`) is the last signed-off release, and every earlier
release stays buildable from its commit (Build and sign-off).

## Releases

| release | commit | what | sign-off |
|---|---|---|---|
| 1.0 | `55e6c77` | first layout (route r7) | SIGNOFF PASS, but its own clock report found 2 clock tree pins over 60 ps, so not signed off |
| 1.1 | `f962bcf` | ECO 1 on release 1.0: one clock net moved to M6 and M7 | signed off |
| 1.2 | `47ac033` | release 1.1's RTL built again (route r11) | signed off |
| 1.3 | `0dbc0b8` | ECO 2 on release 1.2: the stale offer fix in 53 gates | signed off, released |
| 1.4 | `f0b1adc` (flow) | ECO 2 and five mends in the sources, spare cells (route r13) | not signed off: SIGNOFF OPEN, with `rtl` a fault of the sign-off command |

`runs/releases.md` gives how each earlier release was signed off, with its
runs.

## Release 1.4

Release 1.4 builds the block again from its sources, with ECO 2's fix and
five functional mends in them and spare cells in the floorplan, so that the
next fix after a tape-out can be made in the metal layers alone. The
outline, pins and pin order stay frozen.

What changed, and why:

- Sources. ECO 2's fix and bench are in `rtl/` and `tb/` (`f4fb209`), and
  the stale offer fault (`tests/faults/stale_timeout.patch`, the fix taken
  out of `rtl/`) is a `[[fault]]` of `signoff/whitecap_cce.toml`; the
  transaction table's unit bench runs on `rtl/` with release 1.2's table as
  its bad case.
- Five mends of faults seen at the ports (RTL freeze table,
  `runs/rtl_mends.rst`): a device-role request no longer leaves ahead of
  the answer to a snoop on its line; a role change checks and answers the
  messages taken before it in the old role and ignores messages on old
  credits; `hrst_n` alone no longer repeats the last core-side register
  write; a core reset near the end of a register read no longer gives OKAY
  with 0; the reset seeds no longer make the generator's sources repeat
  each other (4,166 directory updates per 1,000 cycles at the reset seeds
  against 3,865). Each has a bench phase that fails on release 1.3's RTL.
- Spare cells (implementation plan, Spare cells; integration notes, Spare
  cells). 71 groups of 31 cells on a 22 um grid, placed fixed before global
  placement and kept through every repair, the stitch and the ECO stage,
  each spare flop on its nearest flop's clock net, since a flop with a tied
  clock fails `check_setup` (`runs/spares_r1.rst`). On route r13's final database the
  spare check passed: 71 groups, 2,201 cells, 248.4 um2 or 1.38% of the
  18,048.3 um2 of standard cells, every placed flop within 18.9 um of a
  group, and ECO 2's 53 gates buildable from spares within 30 um of its
  registers.
- Trunk nets. The trunk rule stays on through every global route, and the
  trunk nets are then routed again alone with M6 and M7 as their layer
  range, since the router gives its clock range only to clock nets that
  reach no register clock pin and an ICG's clock pin is one. Release 1.2's
  route r11 had 2 of its 39 trunk-rule nets mostly below M6 (1.9% on M6 and
  M7 at the lowest); route r13's 47 have 92.7% to 99.5% of their guides
  and 72.5% or more of their detailed wire there, and `make trunk-layers`
  fails on release 1.2's final database. The final global route can spend
  long on overflow with the rule on (route r12: 26 minutes; route r13: none).
- ECO stage. `flow/eco.tcl` routes again only the nets that its repair
  changed and those whose kept wires the router would cut on their own
  pins, and keeps every other wire; release 1.2's stage routed every signal
  net again (52 minutes of routing at 10 threads). On route r11's first
  detailed route it changed 453 nets, routed 143 more whose kept wires the
  router would cut, and took 28.1 minutes of detailed routing at 6 threads
  with 0 violations (`runs/eco_incremental.rst`). On route r13 it changed
  565 nets and routed them in 30.8 minutes at 12 threads with 0
  violations. It now also moves every output port's buffer that stands
  more than 10 um from its pin beside it: the placer had left
  `ahb_hresp`'s buffer 61 um away, and the slow Liberty views read that
  port's clock-to-output 16.2 ps over the flat block's, over the hand-off
  read-back's 10 ps (`runs/handoff_r13.txt`); with it moved, the largest
  error is 6.1 ps.

Route r13 (`runs/route_r13.rst`) is release 1.4's clean `make signoff` at
`NUM_CORES=12`. It stopped once in the stitch stage's own check, which
looked for a synchronizer's second stage only one gate behind the first,
and ran on in the same build folder once the check was mended (`21e8f3d`).
Setup closed at placement (+0.6 ps; route r12 -81.3 ps), the global route
read setup +12.1 ps and hold +8.9 ps with 0 overflow and 924 scan hold
buffers, and the detailed route ended with 0 violations after 76 minutes at
12 threads. Its first ECO stage (at `03bcf93`) ended at setup +14.3 and
hold +10.0 ps; every own check passed, the sign-off failed `rtl` alone
(`runs/signoff_r13.txt`), and the slow Liberty views failed the read-back
on `ahb_hresp`. With the output port buffer step the ECO stage ran again
on the same detailed route (at `f0b1adc`, 2:44:13 for the ECO stage, final
database, own checks and sign-off, 27.3 GB at most): setup +13.3 and hold
+10.0 ps, the same own checks and sign-off result, and a hand-off that
reads back clean. That database is release 1.4's.

The function checks ran in that sign-off on the sources: bench 17 of 17
(TX and RX 1,000 flits per kcycle, 4,161 directory updates), coverage
99.60% of lines and 99.32% of branches, faults 1 of 1, mutants 29 of 30
and 18 of 20 (survivors 4, 97 and 98 as in release 1.3; mutant 111 is
killed by the log groups pass of `13e9f22`).

## Targets

Release 1.4's figures, from the final database of route r13 and its `make
signoff` at `f0b1adc` (`runs/route_r13.rst`, `runs/signoff_r13b.txt`,
`runs/clock_report_r13.txt`, `runs/handoff_r13b.txt`). Release 1.3's
figures are in `runs/releases.md`.

| target | limit | release 1.4 | run | status |
|---|---|---|---|---|
| setup and hold, both modes, SS/TT/FF, routed | 0 ps | +13.3 ps setup (SS, func) / +10.0 ps hold (FF, both modes), 83,235 endpoints | route r13 sign-off | met |
| clock report: pins over 60 ps, pins above the leaf level at SS | 0; 56 ps | 0 at every corner and mode; 44.1 ps at `clk_r1_root/A` | route r13 clock report | met |
| insertion (aim 335, limit 350 ps), skew (80), gate depth (2), gated share (85%), enable slack, port registers (50 ps) | | 306.4 ps at SS; 52.7 ps; 2; 97.2%; 68.6 ps at worst (region 3); -27.7 to 15.1 ps from the flop mean | route r13 clock report | met |
| trunk-rule nets mostly below M6 | 0 | 0 of 47 (lowest 72.5% on M6 and M7) | route r13 trunk-layers | met |
| spare cells: area, distance to flops, ECO 2's gates | 2%, 20 um, 30 um | 1.38% (248.4 um2), 18.9 um, buildable | route r13 spare check | met |
| placed cells other than spares; scan hold buffers | 127,000; 1,000 | 126,024 (128,225 placed, 2,201 spares); 924 | route r13 sign-off, route stage | met |
| IR drop, worst rail | 3% | 2.58% (18.0 mV, VSS; VDD 1.89%) | route r13 sign-off | met |
| SLVT share | 28% | 2.27% | route r13 vt-share | met |
| DRC, LVS, electrical, scan flush, xprop, gate simulation | pass | 0 DRC, LVS 7 of 7, electrical 13 of 13, 16 chains flushed, xprop 11 start states, gate simulation 24 of 24 | route r13 | met |
| RTL against the final netlist | sign-off `rtl` | fails on pairing (6,055 registers) where a copy with SI on D passes fully proved; `make scan-enable-trace` passes | route r13 sign-off | open: `tool:` row (Status) |
| outline, pins, pin order | frozen | 157.248 x 233.820 um, 1,348 ports; the pin order equals release 1.0's | route r13, `make handoff` | met |
| hand-off views read back | 10 ps on judged arcs | largest model error 6.1 ps (clock-to-output, slow); SDC 0.1 ps | route r13 `make handoff` | met |
| TX and RX flits per kcycle, directory updates | 1,000 / 1,000, 4,000 | 1,000 / 1,000, 4,161; 4,166 at the reset seeds | route r13 sign-off; `runs/rtl_mends.rst` | met |
| coverage | 90% lines and branches | 99.60%, 99.32% | route r13 sign-off | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | route r13 sign-off | met |
| the five mends | a bench phase each that fails on release 1.3's RTL | all five fail there and pass | `runs/rtl_mends.rst` | met |
| power at TT | recorded, with the spares' share | 82.18 mW (macros 46.6, clock 11.9, sequential 15.6, combinational 8.1; leakage 1.6); spare cells 0.053 mW (0.06%) | route r13 sign-off, `tests/power/power_groups.py` | recorded |
| clean `make signoff` | exit 0, time and threads recorded | exit 2 on `rtl` alone (SIGNOFF OPEN with the `tool:` row); clean run through the detailed route at 12 threads, then 2:44:13 for the ECO stage to the sign-off at 12 threads, 27.3 GB at most | route r13 | open: the `tool:` row |
| CI from a fresh clone, 8 jobs | 25 min (aim 20) | 1,404 s (23.4 min) from a fresh clone of `b75c979`; 2,247 s at the landing of `03bcf93` | `runs/ci_time.txt` | met (25 min) from a fresh clone; aim of 20 min not met (Known weaknesses) |

## Known weaknesses

- Release 1.4 is not signed off: the sign-off's `rtl` check fails on the
  stitched netlist (Status), and its `tool:` row leaves the verdict at
  SIGNOFF OPEN. No workaround in the flow was tried: keeping the RTL's
  register names and encodings through synthesis, so that no pairing rests
  on function, would need a new layout. The stand-in, `make
  scan-enable-trace`, shows only that the SI wiring is dead with `scan_en`
  at 0; it proves no next state against the RTL.
- The output port buffers are placed by the global placer and brought to
  their pins only in the ECO stage (four moved on route r13, up to 61 um).
  The input port buffers are not moved: `hrst_n`'s stands 58 um from its
  pin and those of `ahb_hwdata` 41 to 51 um, which the Liberty views carry
  within 0.1 ps, but which lengthen the port wires that the chip drives.
- The clock report's timing line reads hold -2.2 ps at FF in shift (TNS
  -61.6 ps) on release 1.4, at the D pins of west port flops timed with
  `scan_en` held at 1, where the flops load SI; the sign-off's shift hold
  at FF is +10.0 ps. The line is printed and judges nothing.
- The interface states when events are dropped (two core_clk cycles of
  violations waiting) but not the same rule for the verdict log: a third
  cycle's violations are left out of the log and counted in `LOG_DROPS`
  while the buffer and the log have room. The log groups pass of
  `test=violations` checks only that logged words and `LOG_DROPS` add up.
  Its stimulus reaches cycles of five and six violations only while each
  bank checks one message a cycle, and nothing guards that.
- In the device role, a request built before a snoop reached its line can
  still leave ahead of the snoop's answer (1 in 3,709 snoops after a grant
  in `test=device`); the interface allows it, since the request is legal
  for the state before the snoop.
- After a role change, the regrant waits for the RX pipeline and the bank
  queues, not for the old role's answers to leave on `tx_flit`; an answer's
  channel and opcode are fixed when its bank writes it, so they leave in
  the old format. A role changed again during the three-cycle regrant is
  not tested.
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
- The tick phase and the stale offer phase of `test=violations` write
  seeds 1 to 4, release 1.3's reset seeds, since their stimulus was timed
  on that request stream.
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
- CI misses its 20-minute aim: 1,404 s at 8 jobs from a fresh clone of
  `b75c979`, against 1,218 s from a fresh clone of `1ba97a5`
  (`runs/ci_time.txt`), and the landing of `03bcf93` reported 2,247 s, over
  the 25-minute bound. The function checks (1,188 s) and the flow to the
  legal placement (1,176 s) are about equal. The function checks' cost is
  the bench's build: Verilator turns its main initial block into one C++ function of about 2 million lines (106
  MB), which took about 108 s to verilate and 222 s to compile on one
  thread, for every build of the bench that the function checks make.
  Marking the stimulus tasks `no_inline_task` compiled in 55 s in an own
  build with the same logs, but the sign-off's split of long functions
  then declares class members twice and its build fails, and Verilator
  5.046 misses writes to the DUT's inputs from tasks that are not inlined;
  inlining less without them took 720 s to compile. The bench
  is left as it is.

## Documents

- `doc/plan.rst`: the specification of structure, floorplan and clocking
- `doc/interface.rst`: ports, registers, messages and every ordering outcome
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `doc/dft.rst`: scan chains, the shift procedure and the scan and reset simulations
- `runs/`: the table of runs and a record of each run that decided something
