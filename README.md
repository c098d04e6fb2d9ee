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

![routed layout, route r5](runs/layout_final.png)

## Test

    bash .ci/run

CI runs the bench, coverage and mutants through the sign-off command, builds
the flow through scan stitching with its own checks, runs `signoff run
--early` on the stitched database, the floorplan check, and the scan shift and
reset simulations, each of the project's checks also on the bad input that it
must fail. It needs the tools of the ASAP7 flow machine (Yosys, OpenROAD,
OpenSTA, Verilator, Icarus Verilog) and the `signoff` command, which is the
project's sign-off and is not part of this repository.

## Build and sign-off

`make signoff` builds from a clean checkout to GDS (synthesis, scan, floorplan,
grid, pins, placement, stitching, clock tree, global and detailed route,
ECO stage, final database and GDS), then runs the project's own checks and
`signoff run signoff/whitecap_cce.toml` whole. The own checks are also
targets of their own:

| target | checks | fails on |
|---|---|---|
| `clock-report` | per-region core_clk report and the slew at every pin of the three clock trees, from the routed database at the slow, typical and fast corners in func and shift (`reports/clock_final_CORNER_MODE.rpt`) | insertion over 350 ps, skew over 80 ps, gate depth over 2, gated share under 85%, port registers over 50 ps from the mean, a gate enable failing setup (func), clock-pin slew over 60 ps, a clock tree pin over the SDC's clock path slew limit |
| `vt-share` | SLVT share of the placed cells | over 28% |
| `ir-feed` | the IR feed points lie on their M9 straps and cover the core at a 40 um pitch | a point off its strap, a gap |
| `scan-shift` | flushes a pattern through all 16 chains of the routed netlist at 100 MHz | a broken chain, a wrong length or polarity |
| `xprop` | four-state simulation of the routed netlist through reset, from an unknown start, from closed regional gates and from eight random start states | an unknown control output after reset, a control output not idle from the first edge of a reset that holds it |

`make clock-report-bad vt-share-bad ir-feed-bad scan-shift-bad xprop-bad` run
the same checks on bad inputs (for the clock report, a clock path slew limit
of 10 ps) and pass only when the check fails. The ECO stage (`make eco`,
`flow/eco.tcl`) extracts the detailed route and repairs on those
parasitics what the global route's estimates could not see (clock tree pins
over 56 ps, data nets with pins over 270 ps, hold in both modes with a 12 ps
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
checked (`make handoff-check`), and `make handoff-bad` passes only when every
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

## Status

The block is not signed off. The latest build is route r5 (`runs/route_r5.rst`):
route r4's stitched database, RTL unchanged, with the clock tree split
where its strongest buffer was not enough, the regional gates' enable flops
buffered, larger slew and setup margins at global route and scan hold
buffers on the scan paths between clock nets; built in the clone that held
route r4's build (clock tree at 8 threads, global and detailed route at 14),
then `make -j 3 signoff SIGNOFF_ARGS=--record NUM_CORES=10` at `74903d4`.
Its figures are in `runs/signoff_r5.txt` and `runs/signoff.csv`.

Closed on route r5 against route r4: setup (now met at every corner and
mode; -5.0 ps before), the scan path hold misses (-10.7 ps over 40 SI
paths), the gate-level credit runs (bench faults, corrected; 24 of 24), the
clock report's insertion (341.9 ps, 353.9 before) and clock pin slew (52.7 ps
at SS). Open: hold -9.0 ps at FF over 17 functional paths (both modes), 32
slew pins over 320 ps (worst 355 ps), and 5 clock tree pins over 60 ps at SS
(worst 78.7 ps at the region 1 head buffer). Every miss is in
`signoff/pending` with its figure.

## Release

Release 1.0 is commit `40eb871`: its `make signoff` from a clean checkout
built route r4's routed database, GDS and hand-off views, and `signoff run
--release` on that build is recorded in `runs/signoff_r4.txt`. Route r5
(the figures under Targets) was built after it in the same clone; no
release run and no hand-off rebuild were made on route r5. It is not a signed-off release: the release bars
fail on the misses listed under Status, each of which has been attempted at
least three times (setup on routes r1, r2 and r4 and the ECO stage, hold on
routes r1, r2 and r4 and the ECO stage, the clock tree in five builds and
routes r1, r2 and r4), and the block is handed on from the best routed
database, route r4's.

## Targets

Figures from route r5's recorded sign-off run (`runs/signoff_r5.txt`,
`runs/signoff.csv`), its own checks and clock report
(`runs/route_r5.rst`, `runs/clock_report_r5.txt`), commit `74903d4`.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, func and shift, SS/TT/FF, routed | 0 ps | +11.0 ps worst (SS, func) | route r5 sign-off and clock report | met |
| hold, func and shift, routed | 0 ps | -9.0 ps FF (17 functional endpoints), both modes; SS +22.4 | route r5 sign-off | missed |
| core_clk insertion at every flop and SRAM clock pin | 350 ps | 341.9 ps worst (region 1), 282.5 ps mean over flops (SS, extracted) | route r5 clock report | met (aim 335 ps missed) |
| core_clk skew | 80 ps | 77.3 ps over all sinks at SS (clock report); 80.1 ps as the sign-off's figure | route r5 | met in the clock report, over in the sign-off figure |
| regional gates within two buffer levels, 85% of flops gated | 2 levels, 85% | 2 levels, 97.2% | route r5 clock report | met |
| gate enables meet setup at the gate | 0 ps | 152.6 ps worst (SS) | route r5 clock report | met |
| clock-pin slew | 60 ps | 50.1 ps TT (sign-off), 52.7 ps SS (clock report) | route r5 | met |
| clock path slew at every clock tree pin, every corner | 60 ps (SDC) | 78.7 ps SS at `clk_r1_root/A`; 5 pins over at SS, 3 at TT and FF | route r5 clock report | missed |
| port registers near the mean clock arrival | 50 ps | 42.9 ps | route r5 sign-off | met |
| outline, frozen | die at most 36,768 um2 | 157.248 x 233.820 um (36,767.7 um2) | route r5 sign-off | met |
| placed cells, against the plan as corrected after the first synthesis (about 95,000 synthesized at `NUM_BANKS` = 6), grown by the rate change | | 118,180 synthesized, 125,732 placed, 61.6% starting utilization | route r4 | recorded |
| SLVT share | 28% of cells | 2.00% of 133,589 | `vt-share` on route r5 | met |
| static IR drop | 3% per rail | 2.57% (18.0 mV) | route r5 sign-off | met |
| signal layers | M1 to M7 | M2 to M7 | route r5 sign-off | met |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC, LVS 7 of 7 | route r5 sign-off | met |
| electrical | Liberty and SDC limits | 32 pins over 320 ps at SS (43 at FF), worst 355 ps | route r5 sign-off | missed |
| scan | 16 chains, shift at 100 MHz | 16 chains, 20,095 flops, 4 lockup latches, flush passes (2,846 cycles) | `scan-shift` on route r5 | met |
| control outputs idle from the first edge of reset, known after it | | 11 start states pass | `xprop` on route r5 | met |
| crossings, structure, equivalence, RTL against the final database | clean | pass (2,469 crossings; rtl fully proved) | route r5 sign-off | met |
| gate simulation | all runs, random starts | 24 of 24 | route r5 sign-off | met |
| power, workload | | 81.7 mW at TT (46.1 mW macros), estimate | route r5 sign-off | recorded |
| TX and RX flits per kcycle | 1,000 each | 1,000 and 1,000 | route r5 sign-off | met |
| directory updates per kcycle | 4,000 | 4,133 | route r5 sign-off | met |
| bench runs | all pass | 17 of 17 items | route r5 sign-off | met |
| coverage | 90% lines and branches | 99.60% lines, 99.32% branches (1 of 878 points left out: RspIFwdM from M) | route r5 sign-off | met |
| mutants, main bench alone | 26 of 30, 14 of 20 | 27 of 30 (90%), 17 of 20 (85%) | route r5 sign-off | met |

## Known weaknesses

- The clock tree meets the 350 ps insertion limit (341.9 ps) but not the
  335 ps aim, and 5 tree pins at SS (3 at TT and FF) are over the 60 ps
  clock path limit, the worst the head buffer input after the region 1 gate
  (route r5). Earlier builds are in `runs/cts_r2.rst`.
- Hold is repaired only before detailed routing, on estimates. After
  routing, OpenROAD's detailed router could not route a few added hold
  buffers without rerouting the whole block (3.8 million markers and a
  crash, twice), and threshold swaps on the routed block leave the swapped
  cells' pins unconnected (`runs/eco_r2.rst`). On route r5, 17 functional
  paths that met the 8 ps margin on estimates miss by up to 9.0 ps at FF.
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
- Six mutants survive the main bench (`runs/signoff.csv`); no test yet
  reaches them.
- The interface lists a snoop answer RspIFwdM from a device copy in M, but no
  message sets the device copy to M, so that case is excluded from coverage.

## Documents

- `doc/plan.rst`: the specification of structure, floorplan and clocking
- `doc/interface.rst`: ports, registers, messages and every ordering outcome
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `doc/dft.rst`: scan chains, the shift procedure and the scan and reset simulations
- `runs/`: the table of runs and a record of each run that decided something
