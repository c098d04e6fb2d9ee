Route r13: release 1.4's clean run
==================================

Route r13 is `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` from a fresh
clone with an empty build folder, on the sources with ECO 2's fix, the five
mends (``rtl_mends.rst``) and the spare cells. It started at ``0522792``
at 02:00 and stopped at 03:00 in the stitch stage's own check::

    FLOW CHECK FAILED: synchronizer stage u_regs.u_core_sync.meta_reg feeds 0 flops

The crossing reset now also qualifies the register serve, and synthesis
built the second stage's synchronous reset as an inverter and an AND, where
the check looked one gate behind the first stage. The check now looks up to
three gates behind it (``21e8f3d``), and ``make signoff`` was started again
in the same clone and build folder at 03:16. The content stamps of
synthesis to the clock tree were unchanged, so those stages were not run
again. Commits after it change only the bench and documents, which no stage
reads, and were pulled into the clone while the flow ran.

Stages
------

The clock tree and the stitch stages' figures equal those of route r12 in
kind. The new RTL closes setup at placement, where route r12 read -81.3 ps.

==================  ===========  ======================================================
stage               ended        figures
==================  ===========  ======================================================
synthesis, scan     02:05        118,847 cells before scan
floorplan to legal  02:22        71 spare groups, 2,201 spare cells fixed
place               02:34        setup +0.60 ps, 129,403 instances, 62.39% utilization
clock tree          02:52        setup +9.26 ps, hold +5.01 ps, 1,068 clock buffers
stitch              03:22        16 chains, 20,099 flops, 4 lockup latches
route               04:11        setup +12.10 ps, hold +8.87 ps, 0 overflow, 924 scan
                                 hold buffers (790 and 134 in two rounds)
detailed route      05:43        0 violations, 76.0 minutes of routing, 22.6 GB peak
==================  ===========  ======================================================

The final global route, after fill, took 2:18 with no long run of overflow
iterations (route r12: 87 extra iterations, 26 minutes), so the route
stage took 46 minutes against route r12's 61. The 47 trunk-rule nets had
92.7% to 99.5% of their guides on M6 and M7. The detailed route's
violations were 46,394 after the first pass, then 7,704, 6,279, 196, 9
and 0. It shared the machine with bench, coverage and mutant runs of 2 to 3
jobs each, and took longer than route r12's 56.6 minutes at 8 threads.

Checks on the routed stages
---------------------------

The spare check on the global route's database (``make spare-check
SPARE_DATABASE=build/flow/5_grt.odb``)::

    spare check: 71 groups of 71 in the floorplan, 2201 spare cells
    spare check: spare cell area 248.4 um2, standard cell area 18027.5 um2, share 1.38% (limit 2.0%)
    spare check: worst flop g_bank\[0\].u_dir_bank.s6_entry\[0\]_reg at (78.38, 2.83) um, 18.90 um from spare_g02
    spare check: passed

``flow/trunk_layers.tcl`` on the detailed route::

    trunk-layers: clknet_2_0_0_clk_r4_root                       63.4 um,  72.5% on M6 and M7
    trunk-layers: 47 trunk-rule nets, lowest share on M6 and M7 72.5%, 0 under 50%

The floorplan picture ``layout_floorplan.png`` is ``flow/layout_image.tcl``
on the detailed route's database (47 trunk nets and 2,201 spare cells
highlighted).

ECO stage and final database
----------------------------

The ECO stage of the first start was stopped by the end of that work
session at 06:05, after its clock and slew changes. ``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record`` was started again at ``03bcf93`` in
the same clone and build folder at 06:44, alone on the machine but for a
mutants run of 3 jobs in its first 20 minutes. Every stage through the
detailed route kept its content stamp and was not run again. The ECO
stage read the detailed route's own extraction into both corners::

    eco: before repair, both corners extracted
    worst slack max 8.26
    worst slack min 4.10
    eco: before repair, both corners extracted, shift
    worst slack min 2.08
    eco: 0 clock drivers upsized, 0 clock buffers moved
    eco: 49 pins over 270.0 ps on 2 data nets
    eco: 6 split buffers
    [INFO RSZ-0032] Inserted 127 hold buffers.
    [INFO RSZ-0032] Inserted 148 hold buffers.
    eco: cells new 281, resized 2, moved 0, mirrored 0
    eco: 557 nets changed by the repair (281 new), 0 of their wires destroyed here
    eco: 152 other nets routed again, their kept wires cut on their own pins at the router's window edges
    eco: 0 violations left
    eco: 28 other nets moved by the detailed route
    eco: detailed route 34.9 min
    eco: after the route
    worst slack max 14.33
    worst slack min 10.03

The hold buffers are for the 12 ps margin in func (127) and shift (148)
on extracted parasitics. The detailed route of the changed nets went from
1,755 violations after its first pass to 194, 84, 3, 3 and 0, at 12
threads with a peak of 26.4 GB. The stage ended at 08:03 and the final
database and GDS at 08:07.

Own checks on the final database
--------------------------------

Every own check and bad case of ``make signoff`` passed (log of the run,
08:07 to 08:29)::

    clock report: passed at slow, typical and fast in func and shift
    vt share: 128225 cells, RVT 88906, LVT 36411, SLVT 2908 (2.27%, limit 28.0%)
    ir feed points: passed, 44 points on their straps, none farther than 40.0 um
    spare check: spare cell area 248.4 um2, standard cell area 18048.3 um2, share 1.38% (limit 2.0%)
    spare check: worst flop g_bank\[0\].u_dir_bank.s6_entry\[0\]_reg at (78.38, 2.83) um, 18.90 um from spare_g02
    spare check: passed
    SCAN SHIFT PASS: 16 chains, 20099 flops, 2848 cycles at 100 MHz, 270 s
    XPROP PASS: 6_final.v, 11 start states, every control output idle from the first edge of reset and known after it, 369 s
    trunk-layers: 47 trunk-rule nets, lowest share on M6 and M7 72.5%, 0 under 50%

The clock report (``clock_report_r13.txt``) at the slow corner in func:
insertion 306.4 ps at the latest flop (28.6 ps under the 335 ps aim),
skew 52.7 ps over the block, gate depth 2, gated share 97.2%, port
registers -27.7 to 15.1 ps from the flop mean, 0 pins over 60 ps, and
44.1 ps above the leaf level at ``clk_r1_root/A`` against 56 ps.


Sign-off of the first ECO's database
------------------------------------

The sign-off command of the same ``make signoff`` (``signoff run
signoff/whitecap_cce.toml -j 12 --record``, 3,818 s) passed 29 checks and
failed one (``signoff_r13.txt``)::

    SIGNOFF FAIL whitecap_cce (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, record

Its figures: setup +14.328 ps and hold +10.026 ps over 83,235 timed
endpoints; cell area 18,297 um2 on a core of 35,097 um2; 835,080 um of
wire; 82.176 mW; bench rates TX and RX 1,000 flits, 4,161 directory
updates and 47 bank holds per 1,000 cycles over 13,023 cycles; mutants
29 of 30 and 18 of 20 killed (survivors 4, 97 and 98); gatesim 24 of 24,
equiv 6 of 6, lvs 7 of 7, drc 3 of 3. ``make`` exited 2 on the ``rtl``
failure after 3:02:04, with 27.0 GB resident at most.

The RTL check
-------------

``rtl`` failed on registers and macro inputs that it could not pair::

    FAIL  rtl          4 of 6 items passed, 3119 s
            fail registers: 6055 of 20191 registers' next states differ from the RTL: u_rx_port.grant_add[1][1], e2_bank[0], e2_bank[10], e2_bank[11], e2_bank[12] and 6050 more
            fail macros: 36 of 1595 macro inputs differ from the RTL: u_txn_table.u_txn_odd.u_macro/wdata_in[39], ... and 31 more
            note: 742 registers of the RTL have no partner: u_rx_port.grant_add[1][2], u_rx_port.grant_add[0][2], g_bank[2].u_dir_bank.viol_word[31], u_rx_buffer.rotate[2][2], u_rx_buffer.rotate[2][1] and 737 more
            note: 536 registers of the final netlist have no partner: _214853_, _214854_, g_bank[0].u_dir_bank.queue_write[0], g_bank[0].u_dir_bank.queue_write[1], g_bank[0].u_dir_bank.queue_write[2] and 531 more

Its ``points.txt`` lists 6,054 unmatched registers, one that differs
(``u_rx_port.grant_add[1][1]``), 10 undecided registers and 7 undecided
macro inputs. The pattern is route r1's (``rtl_row.rst``): 512 of the
netlist's unpartnered registers are ``u_txn_table.age`` bits that synthesis
names by bit and entry, four are the lockup latches, and the RTL's
``grant_add[*][2]`` bits are merged with their equal ``[*][3]`` bits. The
experiment of route r1 was repeated on this database: a copy of
``6_final.odb`` with all 20,099 SI pins moved to their D nets (every other
change of the stitch and later stages kept), checked alone::

    signoff run signoff/whitecap_cce.toml --only rtl -j 2 --out build/signoff/rtl_sid
    PASS  rtl          6 of 6 items passed, 1722 s

With ``scan_en`` held at 0 the SI pins reach no next state, so the verdict
follows the SI wiring alone, as on route r1, and the netlist is not
functionally different from the RTL. ``equiv`` proves the final netlist
equal to the synthesised one, and the gate-level simulation of the final
netlist passes 24 of 24 runs.

Hand-off views
--------------

``make handoff NUM_CORES=3`` on the same database (08:33 to 09:35) wrote
every view; the LEF, netlist, GDS and SDC read-backs passed, and the
Liberty read-back failed at the slow corner in both modes on one port
(``handoff_r13.txt``)::

    check lib: largest output/max difference -16.2 ps at ahb_hresp
    FLOW CHECK FAILED: build/handoff/whitecap_cce_func_slow.lib: 1 slacks differ by more than 10.0 ps from the flat block's: ahb_hresp max slack 2142.9, expected 2159.1

The typical and fast views passed with -9.9 and -6.7 ps at the same port.
Over the 429 timed outputs of the func slow view the model's error follows
the capacitance that the view gives the output pin (correlation -0.95):
``ahb_hresp`` has 8.2 fF, every other output 1.8 fF or less and an error
of 6.1 ps or less. Its port buffer ``output557`` stood at (140.45, 184.41)
um, 61 um from its pin at the north edge, from global placement on: the
placement stage pulls only the link ports' buffers to their edge. With
that pin's capacitance set to 0 in a scratch copy of the view, the same
read-back gave +10.5 ps, so the model counts the port wire neither once
nor twice exactly, and the cure is in the layout. The ECO stage now moves
each output port's buffer that stands more than 10 um from its pin beside
it (``flow/eco.tcl``, step 1b); a trial on the detailed route's database
moved four: ``ahb_hresp`` (61.2 um), ``emu_evt_valid`` (16.3),
``emu_evt_data[4]`` (12.3) and ``emu_cmd_ready`` (11.6).

Second ECO stage: output port buffers at their pins
---------------------------------------------------

``make -j 3 signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` at ``f0b1adc``
(the ECO stage with step 1b) in the same build folder, 15:13 to 17:57,
2:44:13 and 27.3 GB at most. Every stage through the detailed route kept
its content stamp, so the ECO stage ran again on the same detailed route;
the first ECO's ``5_eco.odb``, ``6_final.odb`` and GDS were kept aside
first. The stage's report::

    eco: output buffer output557 of ahb_hresp moved to its pin from 61.2 um away
    eco: output buffer output558 of emu_cmd_ready moved to its pin from 11.6 um away
    eco: output buffer output603 of emu_evt_data[4] moved to its pin from 12.3 um away
    eco: output buffer output623 of emu_evt_valid moved to its pin from 16.3 um away
    eco: 4 output port buffers moved to their pins
    eco: 6 split buffers
    [INFO RSZ-0032] Inserted 127 hold buffers.
    [INFO RSZ-0032] Inserted 148 hold buffers.
    eco: cells new 281, resized 2, moved 4, mirrored 0
    eco: 565 nets changed by the repair (281 new), 0 of their wires destroyed here
    eco: 152 other nets routed again, their kept wires cut on their own pins at the router's window edges
    eco: 0 violations left
    eco: 27 other nets moved by the detailed route
    eco: detailed route 30.8 min
    eco: after the route
    worst slack max 13.32
    worst slack min 10.02

The repairs are those of the first ECO (the same 281 cells); the four
moved buffers add 8 nets to the route. ``output557`` now stands at
(152.44, 231.39) um, beside its pin at (152.58, 233.58). The detailed route
went from 1,801 violations after its first pass to 189, 85, 2, 2 and 0.

Every own check and bad case passed (``signoff_r13b.txt``), with the
figures of the first ECO's database: clock report at every corner and
mode, vt share 2.27%, IR feed points, spare check 1.38% and 18.90 um, scan
shift of 16 chains, xprop from 11 start states, trunk layers 72.5% at the
lowest, and the transaction table's unit bench. The clock report's timing
line at FF in shift reads hold -2.2 ps (TNS -61.6 ps), as on the first
ECO's database: its worst endpoints are the D pins of west port flops
(``u_clk_ctrl.credit_in[15]_reg/D``, ``slot_op[12]_reg/D``), timed with
``scan_en`` held at 1, where a scan flop loads SI; the sign-off's shift
hold at FF is +10.0 ps. The scan enable trace, committed after the run
started, passed on the same database afterwards and failed on its bad
case.

The sign-off passed 29 checks and failed ``rtl`` with the same figures as
on the first ECO's database (6,055 registers, 36 macro inputs, 742 and
536 registers without partner)::

    SIGNOFF FAIL whitecap_cce (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, record

Setup +13.324 ps (SS, func) and hold +10.024 ps (FF) over 83,235
endpoints; 128,225 placed cells, 18,297 um2 of cells (64.3%), 835,075 um of
wire; IR drop 2.58% (VSS, 18.0 mV) and 1.89% (VDD); 82.18 mW; electrical
13 of 13 (data slew 0.2605 ns at worst against 0.32); clock slew 43.4 ps;
port skew 27.7 ps at SS; mutants 29 of 30 and 18 of 20 (survivors 4, 97,
98); coverage 99.60% of lines and 99.32% of branches. The figures are in
``runs/signoff.csv``.

``make handoff NUM_CORES=3`` ran beside the sign-off (16:31 to 17:22) and
every read-back passed, the largest model clock-to-output error now 6.1 ps
at ``rx_credit[12]`` (slow) against the 10 ps tolerance; ``make
handoff-bad`` failed every spoiled view (``handoff_r13b.txt``).

The spares' power, summed by ``tests/power/power_groups.py`` over the
sign-off's power table with the groups of ``tests/power/power_groups.tcl``
on the final database::

    group            r13 cells      r13 mW  leak uW
    clock                 1078      11.758     66.0
    logic               103521       8.055     53.1
    macro                   11      31.646   1417.9
    physical            141554       0.143      1.1
    scan_buffer           1154       0.022      0.2
    sequential           20181      15.500     54.9
    spare                 2201       0.053      3.2
    total               269700      67.176   1596.5

The table's total leaves out the 15.0 mW that the limits add for the
SRAMs (``power.macro_mw``), which the sign-off's 82.18 mW holds. The
spare cells draw 0.053 mW, 0.06% of the block.

The RTL check on the final database
-----------------------------------

The check was run again alone on the first ECO's database (``signoff run
signoff/whitecap_cce.toml --only rtl -j 4``, 1,380 s) and failed with the
same figures. On the final
database it fails with them too. A copy of the final database with all
20,099 SI pins moved to their D nets (the OpenROAD loop of
``rtl_row.rst``, every other wire and cell kept), with the synthesised
netlist and the GDS of the build beside it, passed::

    signoff run signoff/whitecap_cce.toml --only rtl -j 4 --out build/signoff/rtl_sid2
    PASS  rtl          6 of 6 items passed, 1492 s

So ``signoff/pending`` holds ``whitecap_cce:rtl`` as a ``tool:`` row, and
``make scan-enable-trace`` stands in for it. With the row committed
(``7861e58``), a whole sign-off run on the final database (``signoff run
signoff/whitecap_cce.toml -j 12 --out build/signoff/open``, 18:32 to
19:37) ended::

    SIGNOFF OPEN whitecap_cce (not signed off): 30 passed; open: rtl; not applicable: frozen, antenna, levels

with ``record`` comparing its 20 figures to ``runs/signoff.csv``
(``signoff_r13_open.txt``).
