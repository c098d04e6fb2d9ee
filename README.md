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

![routed layout, route r1](runs/layout_final.png)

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
final database and GDS), then runs the project's own checks and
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
of 10 ps) and pass only when the check fails. `make eco` repairs timing on
extracted parasitics, splits the tie cells and buffers the scan inputs on the
routed database; `make final FINAL_SOURCE=5_eco.odb` takes the final database
from it. `make model` runs the Murphi models (needs the `rumur` package).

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
| sustained rate: peer open limit 48, response queue 64, RX buffer 48 with a 32/16 credit split and a three-cycle first grant, bank queues of six taking three a cycle, a new request in slot 0 beside answers in the host role, a tag opened only when its request can leave | workload run of route r1: 2,247 directory updates per 1,000 cycles against the goal of 4,000; the reviewed specification change is in `doc/plan.rst` and `doc/design_review.rst` (T1 to T8) | global route only (route r3) |

## Targets

Every target against its figure. Unless a row says otherwise, the figures are
from the whole sign-off run of route r1 (`runs/route_r1.rst`), on the GDS of
the detailed route at commit `813950c` of the RTL and the flow of this
commit. The block is not signed off: the run ends SIGNOFF OPEN, and
`signoff/pending` lists every open item with its figure.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, func and shift, SS/TT/FF, routed | 0 ps | -12.7 ps func SS (5 endpoints); TT +147, FF +181; shift SS +132 | route r1 sign-off | missed |
| hold, func and shift, routed | 0 ps | func -4.3 SS, -1.5 TT, -10.6 FF; shift -25.2 FF (445 endpoints) | route r1 sign-off | missed |
| core_clk insertion at every flop and SRAM clock pin | 350 ps | 348.8 ps worst, 290.9 ps mean (SS, extracted) | route r1 clock report and sign-off | met |
| core_clk skew | 80 ps | 70.8 ps over all sinks at SS (clock report); 56.7 ps in sign-off | route r1 | met |
| regional gates within two buffer levels, 85% of flops gated | 2 levels, 85% | 2 levels, 96.8% | route r1 clock report | met |
| gate enables meet setup at the gate | 0 ps | 356.8 ps worst (SS) | route r1 clock report | met |
| clock-pin slew, typical | 60 ps | 59.4 ps (64.5 ps at SS, where the report also applies the limit) | route r1 sign-off and clock report | met at typical |
| clock path slew at every clock tree pin, every corner | 60 ps (SDC) | 136.2 ps SS, 133.2 TT, 138.7 FF at a leaf buffer input (`clkbuf_leaf_109_clk_r4/A`); 268 pins over at SS | `clock-report` on route r1 | missed |
| port registers near the mean clock arrival | 30 ps (ASAP7) | 26.9 ps | route r1 sign-off | met |
| starting utilization | 52% | 51.95% (54.17% routed) | route r1 | met |
| outline 1.5:1, long side west | | die 157.248 x 233.820 um | route r1 | met, stated for the limits |
| placed cells | about 50,000 | 99,439 (95,498 synthesized) at `NUM_BANKS` = 6 | route r1 sign-off | missed |
| SLVT share | 28% of cells | 1.67% | `vt-share` on route r1 | met |
| static IR drop | 3% per rail | 2.90% (20.3 mV), fed at the 40 um points | route r1 sign-off | met |
| signal layers | M1 to M7 | M2 to M7, nothing above M7 | route r1 sign-off | met |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC, LVS 7 of 7 | route r1 sign-off | met |
| electrical | Liberty and SDC limits | 259 pins over slew at tie-cell nets; two scan inputs unbuffered | route r1 sign-off | missed |
| scan | 16 chains, shift at 100 MHz | 16 chains, 4 lockup latches, flush passes | `scan-shift` on route r1 | met |
| no control output unknown after reset | | passes | `xprop` on route r1 | met |
| crossings, structure, equivalence | clean | pass | route r1 sign-off | met |
| RTL against the final netlist | clean | 4,098 registers reported different after stitching | route r1 sign-off | open (tool row) |
| gate simulation | all runs, random starts | synthesized netlist 11 of 11; final netlist fails from two random starts (tx_valid at the second edge of reset) | route r1 sign-off | missed |
| power, workload | | 88.9 mW (51.8 mW macros) | route r1 sign-off | recorded |
| TX flits per kcycle | 1,000 | 1,000 | bench workload | met |
| RX flits per kcycle | 1,000 | 999 | bench workload | missed |
| directory updates per kcycle | 4,000 | 2,247 | bench workload | missed |
| bench runs | all pass | 11 of 11 main, 5 of 5 edge | route r1 sign-off | met |
| coverage | 90% lines and branches | 99.6% lines, 99.3% branches | route r1 sign-off | met |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 with both benches; 20 of 30 and 16 of 20 by the main bench alone, which binds at a release | route r1 sign-off | met in CI, missed for a release |

## Known weaknesses

- From a random power-up state, `tx_valid` can be high at the second
  core_clk edge of reset: its register is behind the region 1 gate, whose
  enable flop and gate latch need one edge each before the reset reaches it.
  The gate simulation of the final netlist shows it. The RTL and the
  synthesized netlist pass; that the zero-delay simulation lets the new
  enable through the gate latch at the same edge there is likely but has not
  been examined.
- The generator opens a tag before the request has TX credit, so with TX
  credit held back a request can be declared lost at its timeout and then
  still be sent. The specification says requests wait for credit; no run
  shows it failing yet.
- The directory update rate is bounded by the peer's 32 open requests and
  one engine tag a cycle, below the four a cycle that the specification asks
  for.
- The double width that the clock tree stage gives the trunk nets is not
  legal on ASAP7's M4 and M5, so detailed routing clears it and the trunk
  runs at default width.
- The interface lists a snoop answer RspIFwdM from a device copy in M, but no
  message sets the device copy to M, so that case is excluded from coverage.
- Placement buffers only RVT tie cells and never the scan inputs, and the
  flow repairs hold in functional mode only; the ECO stage handles all three
  but has not yet produced a signed pass.

## Documents

- `doc/plan.rst`: the specification of structure, floorplan and clocking
- `doc/interface.rst`: ports, registers, messages and every ordering outcome
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `doc/dft.rst`: scan chains, the shift procedure and the scan and reset simulations
- `runs/`: the table of runs and a record of each run that decided something
