# Releases 1.0 to 1.3

Each earlier release as it was signed off, with its runs. Section and figure
names are those of the README at the time.

## Release 1.3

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

## Release 1.2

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

## Release 1.1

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

## Release 1.0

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

## Targets of release 1.3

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
