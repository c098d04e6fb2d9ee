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

![routed layout, route r7](runs/layout_final.png)

## Test

    bash .ci/run

CI runs the bench, coverage and mutants through the sign-off command, builds
the flow through scan stitching with its own checks, runs `signoff run
--early` on the stitched database, the floorplan check, and the scan shift and
reset simulations, each of the project's checks also on the bad input that it
must fail. It needs the tools of the ASAP7 flow machine (Yosys, OpenROAD,
OpenSTA, Verilator, Icarus Verilog) and the `signoff` command, which is the
project's sign-off and is not part of this repository: only its SIGNOFF
PASS signs the block off. The last CI run passed in 3,410 s, about an hour
against the 20-minute aim, most of it the flow's placement.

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

The block's sign-off passes: route r7's `make signoff` ended SIGNOFF PASS at
`whitecap_cce` (`runs/signoff_r7.txt`, `runs/signoff.csv`). One of the
project's own checks fails: the clock report finds 2 clock tree pins over
the 60 ps clock path limit at SS (worst 63.4 ps), 1 at TT and 2 at FF, a
miss that three attempts did not close (Known weaknesses), so `make
signoff` exits non-zero on it.

Route r7 (`runs/route_r7.rst`) is the whole flow built from a clean
checkout: route r6 (`runs/route_r6.rst`) ran every stage from synthesis in a
fresh clone of `05fe1b5` with an empty build folder at 14 threads; route r7
is a fresh clone of `04cccb6` whose build folder took route r6's stages up
to the detailed route, whose inputs had not changed (content stamps), and
ran the ECO stage and the final stage again; then `make -j 3 signoff
SIGNOFF_ARGS=--record NUM_CORES=11` there.

Closed on route r7: hold at every corner and mode (+4.4 ps at FF;
route r5 -9.0 ps), slew (route r5: 32 pins over 320 ps at SS; route r6: 10
pins at FF, from the ECO stage timing the fast corner without its
extraction), setup (+11.3 ps at SS), the 335 ps insertion aim (333.0
ps). Open: 2 clock tree pins over 60 ps at SS in the own clock report.
`signoff/pending` lists it with its figure.

## Release

Release 1.0 is commit `55e6c77`: its flow is that of `04cccb6`, whose
`make signoff` from a clean checkout (route r7) ended SIGNOFF PASS, and
`signoff run signoff/whitecap_cce.toml --release` on the same build is
recorded in `runs/signoff_r7_release.txt`: SIGNOFF PASS whitecap_cce: 30 passed; not applicable: frozen, antenna, levels, faults. The hand-off
views were built from route r7's final database by `make handoff` and read
back clean, and `make handoff-bad` passed (`runs/handoff_r7.txt`,
`runs/pin_order_r7.txt`). The own clock report's miss above stands with
it. An earlier candidate, `40eb871` (route r4), failed its release run
(`runs/signoff_r4.txt`) and is superseded.

## Targets

Figures from route r7's recorded sign-off run (`runs/signoff_r7.txt`,
`runs/signoff.csv`), its own checks and clock report (`runs/route_r7.rst`,
`runs/clock_report_r7.txt`), built at commit `04cccb6`.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, func and shift, SS/TT/FF, routed | 0 ps | +11.3 ps worst (SS, func) | route r7 sign-off | met |
| hold, func and shift, routed | 0 ps | +4.4 ps worst (FF, both modes); +19.1 TT, +36.1 SS | route r7 sign-off | met |
| core_clk insertion at every flop and SRAM clock pin | 350 ps | 333.0 ps worst (region 1), 276.8 ps mean over flops (SS, extracted) | route r7 clock report | met, aim of 335 ps met |
| core_clk skew | 80 ps | 68.4 ps over all sinks at SS (clock report); 68.4 ps as the sign-off's figure | route r7 | met |
| regional gates within two buffer levels, 85% of flops gated | 2 levels, 85% | 2 levels, 97.2% | route r7 clock report | met |
| gate enables meet setup at the gate | 0 ps | 153.9 ps worst (SS) | route r7 clock report | met |
| clock-pin slew | 60 ps | 49.9 ps (sign-off), 52.5 ps SS (clock report) | route r7 | met |
| clock path slew at every clock tree pin, every corner | 60 ps (SDC) | 63.4 ps SS at `clkbuf_4_1_0_clk_r3_root/A`; 2 pins over at SS, 1 at TT, 2 at FF | route r7 clock report | missed |
| port registers near the mean clock arrival | 50 ps | 36.8 ps (sign-off); -36.8 to 28.3 ps (clock report, SS) | route r7 | met |
| outline, frozen | die at most 36,768 um2 | 157.248 x 233.820 um (36,767.7 um2) | route r7 sign-off | met |
| placed cells, against the plan as corrected after the first synthesis (about 95,000 synthesized at `NUM_BANKS` = 6), grown by the rate change | | 118,180 synthesized, 134,032 placed cells (sign-off's count) | route r7 sign-off | recorded |
| SLVT share | 28% of cells | 1.99% of 134,032 | `vt-share` on route r7 | met |
| static IR drop | 3% per rail | 2.57% (18.0 mV) | route r7 sign-off | met |
| signal layers | M1 to M7 | M2 to M7 | route r7 sign-off | met |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC, LVS 7 of 7 | route r7 sign-off | met |
| electrical | Liberty and SDC limits | no pin over at any corner or mode | route r7 sign-off | met |
| scan | 16 chains, shift at 100 MHz | 16 chains, 20,095 flops, 4 lockup latches, flush passes | `scan-shift` on route r7 | met |
| control outputs idle from the first edge of reset, known after it | | pass | `xprop` on route r7 | met |
| crossings, structure, equivalence, RTL against the final database | clean | pass (2469 crossings; rtl proved) | route r7 sign-off | met |
| gate simulation | all runs, random starts | 24 of 24 | route r7 sign-off | met |
| power, workload | | 81.7 mW at TT (46.1 mW macros), estimate | route r7 sign-off | recorded |
| TX and RX flits per kcycle | 1,000 each | 1,000 and 1,000 | route r7 sign-off | met |
| directory updates per kcycle | 4,000 | 4,133.0 | route r7 sign-off | met |
| bench runs | all pass | 17 of 17 items | route r7 sign-off | met |
| coverage | 90% lines and branches | 99.60% lines, 99.32% branches (points left out listed by the coverage check) | route r7 sign-off | met |
| mutants, main bench alone | 26 of 30, 14 of 20 | 27 of 30 (90%), 17 of 20 (85%) | route r7 sign-off | met |

## Known weaknesses

- Clock path slew: 2 tree pins at SS (1 at TT, 2 at FF) are over the 60 ps
  clock path limit, worst 63.4 ps at `clkbuf_4_1_0_clk_r3_root/A`; the two
  region 3 buffers hang 44 to 52 um below their BUFx24 driver. Three
  attempts did not close it: the tree split at a 45 ps target on estimates
  (route r5), the ECO stage upsizing their driver (route r5, 65.9 to
  64.5 ps), and the ECO stage moving them to 25 um from it, which met these
  pins but took the leaf buffers below them to 79.8 ps and hold to -3.0 ps
  (`runs/eco_r5.rst`). The sign-off's clocks and electrical checks pass;
  the miss is found by the project's clock report, which reads the SDC's
  clock path limit at every tree pin.
- Hold and slew on the routed block rest on the ECO stage, which repairs on
  the detailed route's extraction and then routes every signal net again
  (`runs/eco_r5.rst`, `runs/route_r7.rst`). An incremental detailed route
  that keeps the untouched wires ran into 3.8 million markers and crashed
  twice (`runs/eco_r2.rst`), so each ECO costs a whole detailed route.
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
- CI takes about an hour (the last run 3,410 s), most of it the flow's
  placement through stitching; the 20-minute aim is not met.

## Documents

- `doc/plan.rst`: the specification of structure, floorplan and clocking
- `doc/interface.rst`: ports, registers, messages and every ordering outcome
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `doc/dft.rst`: scan chains, the shift procedure and the scan and reset simulations
- `runs/`: the table of runs and a record of each run that decided something
