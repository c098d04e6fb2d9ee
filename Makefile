NUM_CORES ?= 4
BUILD ?= build
NUM_BANKS ?= 6
DESIGN_JSON ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CLOCK_PERIOD_PS ?= 1000

FLOW_DIR = $(BUILD)/flow
LOG_DIR = $(FLOW_DIR)/logs
STAMP_DIR = $(FLOW_DIR)/stamps
SIGNOFF_DIR = $(BUILD)/signoff
CONFIG = signoff/whitecap_cce.toml

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"] or []))' $(DESIGN_JSON))
CONSTRAINTS = constraints/whitecap_cce_func.sdc constraints/whitecap_cce_shift.sdc
OPENROAD_SETUP = flow/libraries.tcl flow/checks.tcl

export NUM_CORES NUM_BANKS PLATFORM_DIR FLOW_DIR CLOCK_PERIOD_PS RTL_FILES RTL_INCLUDES

OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: txn-table txn-table-bad spare-check spare-check-bad trunk-layers trunk-layers-bad scan-enable-trace scan-enable-trace-bad all synth scan floorplan pins pdn legal legal-db place stitch stitch-check-bad cts route droute eco final clock-report clock-report-bad vt-share ir-feed scan-shift scan-shift-bad xprop xprop-bad own-checks ir-feed-bad vt-share-bad handoff handoff-views handoff-check handoff-bad handoff-bad-views pin-orders pin-order-check signoff model bench early clean FORCE
all: place

# A stage runs again only when the hash of its inputs changes, because the
# build folder outlives the checkout and its dates say nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define check_stage
	DATABASE=$(1) STAGE=$(2) $(OPENROAD) -log $(LOG_DIR)/$(2)_check.log flow/check_stage.tcl
endef

# synthesis
synth: $(FLOW_DIR)/1_synth.v

$(STAMP_DIR)/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(RTL_FILES) $(RTL_INCLUDES) $(NUM_BANKS) $(CLOCK_PERIOD_PS) $(PLATFORM_DIR))

$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(LOG_DIR)
	yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl

# scan flops
scan: $(FLOW_DIR)/1_scan.odb

$(STAMP_DIR)/scan: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/scan.tcl $(OPENROAD_SETUP) $(CONSTRAINTS),$(PLATFORM_DIR))

$(FLOW_DIR)/1_scan.odb: $(STAMP_DIR)/scan
	NETLIST=$(FLOW_DIR)/1_synth.v $(OPENROAD) -log $(LOG_DIR)/scan.log flow/scan.tcl

# floorplan
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(STAMP_DIR)/floorplan: $(FLOW_DIR)/1_scan.odb FORCE
	$(call stamp,$(FLOW_DIR)/1_scan.v flow/floorplan.tcl flow/spares.tcl flow/spare_plan.tcl $(OPENROAD_SETUP) flow/check_stage.tcl $(CONSTRAINTS),$(PLATFORM_DIR) $(CORE_SIZE))

$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	NETLIST=$(FLOW_DIR)/1_scan.v $(OPENROAD) -log $(LOG_DIR)/floorplan.log flow/floorplan.tcl

# The checks of the stages up to the legal placement run beside the next
# stage (make -j): a stage reads its predecessor's database, not its check,
# and the place stage waits for all four.
$(STAMP_DIR)/floorplan.checked: $(FLOW_DIR)/2_floorplan.odb
	$(call check_stage,$<,floorplan)
	touch $@

# power grid
pdn: $(FLOW_DIR)/2_pdn.odb

$(STAMP_DIR)/pdn: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(OPENROAD_SETUP),)

$(FLOW_DIR)/2_pdn.odb: $(STAMP_DIR)/pdn
	$(OPENROAD) -log $(LOG_DIR)/pdn.log flow/pdn.tcl

$(STAMP_DIR)/pdn.checked: $(FLOW_DIR)/2_pdn.odb
	$(call check_stage,$<,pdn)
	touch $@

# pins
pins: $(FLOW_DIR)/2_pins.odb

$(STAMP_DIR)/pins: $(FLOW_DIR)/2_pdn.odb FORCE
	$(call stamp,$< flow/pins.tcl,)

$(FLOW_DIR)/2_pins.odb: $(STAMP_DIR)/pins
	$(OPENROAD) -log $(LOG_DIR)/pins.log flow/pins.tcl

$(STAMP_DIR)/pins.checked: $(FLOW_DIR)/2_pins.odb
	$(call check_stage,$<,pins)
	touch $@

# global placement and legalisation, the checkpoint that CI stops at
# The placement checks (constraints, macros, supplies) run on it as on the
# repaired database.
EARLY_CHECKS = $(addprefix $(STAMP_DIR)/,floorplan.checked pdn.checked pins.checked)
legal: $(FLOW_DIR)/3_legal.odb $(EARLY_CHECKS) $(STAMP_DIR)/legal.checked

# the legal placement and the checks before it, without its own check, which
# CI runs beside the early sign-off
legal-db: $(FLOW_DIR)/3_legal.odb $(EARLY_CHECKS)

$(STAMP_DIR)/legal: $(FLOW_DIR)/2_pins.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/spares.tcl flow/spare_plan.tcl $(OPENROAD_SETUP) $(CONSTRAINTS),)

$(FLOW_DIR)/3_legal.odb: $(STAMP_DIR)/legal
	$(OPENROAD) -log $(LOG_DIR)/global_place.log flow/global_place.tcl

$(STAMP_DIR)/legal.checked: $(FLOW_DIR)/3_legal.odb
	DATABASE=$< STAGE=place $(OPENROAD) -log $(LOG_DIR)/legal_check.log flow/check_stage.tcl
	touch $@

# setup repair
place: $(FLOW_DIR)/3_place.odb

$(STAMP_DIR)/place: $(FLOW_DIR)/3_legal.odb $(EARLY_CHECKS) $(STAMP_DIR)/legal.checked FORCE
	$(call stamp,$< flow/place.tcl flow/check_floorplan.tcl $(OPENROAD_SETUP) $(CONSTRAINTS),)

$(FLOW_DIR)/3_place.odb: $(STAMP_DIR)/place
	$(OPENROAD) -log $(LOG_DIR)/place.log flow/place.tcl
	$(call check_stage,$@,place)
	CHECK_DB=$@ CHECK_SCAN=none $(OPENROAD) -log $(LOG_DIR)/check_floorplan.log flow/check_floorplan.tcl

# clock tree, and the per-region clock report at each corner
# The report on estimated wires is kept for the record and stops nothing;
# the one on the routed block is the check (clock-report).
cts: $(FLOW_DIR)/4_cts.odb

$(STAMP_DIR)/cts: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/cts.tcl $(OPENROAD_SETUP) $(CONSTRAINTS),)

$(FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/cts
	$(OPENROAD) -log $(LOG_DIR)/cts.log flow/cts.tcl
	$(call check_stage,$@,cts)
	-CORNER=slow MODE=func $(OPENROAD) -log $(LOG_DIR)/clock_report_slow.log flow/clock_report.tcl
	-CORNER=fast MODE=func $(OPENROAD) -log $(LOG_DIR)/clock_report_fast.log flow/clock_report.tcl

# scan chains, ordered on the built clock tree
stitch: $(FLOW_DIR)/4_stitch.odb

$(STAMP_DIR)/stitch: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$< flow/stitch.tcl $(OPENROAD_SETUP) $(CONSTRAINTS),)

$(FLOW_DIR)/4_stitch.odb: $(STAMP_DIR)/stitch
	$(OPENROAD) -log $(LOG_DIR)/stitch.log flow/stitch.tcl
	$(call check_stage,$@,stitch)
	CHECK_DB=$@ $(OPENROAD) -log $(LOG_DIR)/check_stitch.log flow/check_floorplan.tcl

# a chain with its middle flop taken out must fail the chain rules
stitch-check-bad: $(FLOW_DIR)/4_stitch.odb
	mkdir -p $(BUILD)/ci
	CHECK_SOURCE_DB=$< CHAIN_FILE=$(FLOW_DIR)/scan_chains.txt CHECK_DB=$(BUILD)/ci/bad_chain.odb \
	  $(OPENROAD) -log $(LOG_DIR)/chain_short.log tests/cases/chain_short.tcl
	! CHECK_DB=$(BUILD)/ci/bad_chain.odb $(OPENROAD) -log $(LOG_DIR)/check_stitch_bad.log flow/check_floorplan.tcl
	grep -q '^FAIL chain_balance' $(LOG_DIR)/check_stitch_bad.log

# global route with repair, then fill
route: $(FLOW_DIR)/5_grt.odb

$(STAMP_DIR)/route: $(FLOW_DIR)/4_stitch.odb FORCE
	$(call stamp,$< flow/route.tcl flow/trunk.tcl $(OPENROAD_SETUP) $(CONSTRAINTS),)

$(FLOW_DIR)/5_grt.odb: $(STAMP_DIR)/route
	$(OPENROAD) -log $(LOG_DIR)/route.log flow/route.tcl
	$(call check_stage,$@,route)

# detailed route
droute: $(FLOW_DIR)/5_route.odb

$(STAMP_DIR)/droute: $(FLOW_DIR)/5_grt.odb FORCE
	$(call stamp,$< flow/droute.tcl flow/trunk.tcl $(OPENROAD_SETUP),)

$(FLOW_DIR)/5_route.odb: $(STAMP_DIR)/droute
	$(OPENROAD) -log $(LOG_DIR)/droute.log flow/droute.tcl

# repair on the detailed route's own extraction, then a new detailed route
# along the stored guides (flow/eco.tcl)
eco: $(FLOW_DIR)/5_eco.odb

$(STAMP_DIR)/eco: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/trunk.tcl flow/spef_drop.py $(OPENROAD_SETUP) $(CONSTRAINTS),)

$(FLOW_DIR)/5_eco.odb: $(STAMP_DIR)/eco
	$(OPENROAD) -log $(LOG_DIR)/eco.log flow/eco.tcl
	$(call check_stage,$@,eco)

# final database, netlist and GDS
# The signed-off pass is taken from the ECO stage. FINAL_SOURCE=5_route.odb
# takes it from the first detailed route instead.
FINAL_SOURCE ?= 5_eco.odb
final: $(FLOW_DIR)/6_final.gds

$(STAMP_DIR)/final: $(FLOW_DIR)/$(FINAL_SOURCE) FORCE
	$(call stamp,$< flow/final.tcl flow/wire_patches.py flow/stream.py $(OPENROAD_SETUP),$(FINAL_SOURCE))

$(FLOW_DIR)/6_final.gds: $(STAMP_DIR)/final
	FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) -log $(LOG_DIR)/final.log flow/final.tcl
	$(call check_stage,$(FLOW_DIR)/6_final.odb,final)
	openroad -no_init -exit -python flow/wire_patches.py $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.patches > $(LOG_DIR)/wire_patches.log 2>&1 || { tail $(LOG_DIR)/wire_patches.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream.py > $(LOG_DIR)/stream.log 2>&1 || { tail $(LOG_DIR)/stream.log; exit 1; }

# own checks on the routed block
# These read the final database as it stands and never rebuild it, so that
# a change to a check's script restarts no stage.
$(STAMP_DIR)/extract: FORCE
	$(call stamp,$(FLOW_DIR)/6_final.odb flow/extract.tcl,)

$(FLOW_DIR)/6_final.spef: $(STAMP_DIR)/extract
	@mkdir -p $(LOG_DIR)
	SPEF=$@ $(OPENROAD) -log $(LOG_DIR)/extract.log flow/extract.tcl

# Every corner and mode runs before the target fails, so that each report
# is written.
CLOCK_REPORT = DATABASE=$(FLOW_DIR)/6_final.odb SPEF=$(FLOW_DIR)/6_final.spef $(OPENROAD)
clock-report: $(FLOW_DIR)/6_final.spef
	@status=0; \
	for corner in slow typical fast; do \
	  for mode in func shift; do \
	    report=$(FLOW_DIR)/reports/clock_final_$${corner}_$$mode.rpt; \
	    rm -f $$report; \
	    echo "clock report: $$corner $$mode"; \
	    CORNER=$$corner MODE=$$mode REPORT=$$report $(CLOCK_REPORT) \
	      -log $(LOG_DIR)/clock_final_$${corner}_$$mode.log flow/clock_report.tcl > /dev/null || status=1; \
	    if [ -s $$report ]; then tail -n 1 $$report; else echo "no report written"; status=1; fi; \
	  done; \
	done; \
	exit $$status

# a clock path slew limit below every pin of the tree, and a limit above the
# leaf level below the trunk's slew, must each fail
clock-report-bad: $(FLOW_DIR)/6_final.spef
	rm -f $(FLOW_DIR)/reports/clock_bad.rpt
	! CORNER=fast MODE=func CLOCK_PATH_SLEW_LIMIT_PS=10 REPORT=$(FLOW_DIR)/reports/clock_bad.rpt $(CLOCK_REPORT) \
	  -log $(LOG_DIR)/clock_bad.log flow/clock_report.tcl > /dev/null
	grep -q '^FAILED: .*clock path slew over the limit at [0-9]* pins, worst [0-9.]* ps > 10 at' $(FLOW_DIR)/reports/clock_bad.rpt
	rm -f $(FLOW_DIR)/reports/clock_bad_upper.rpt
	! CORNER=slow MODE=func UPPER_TREE_SLEW_LIMIT_PS=20 REPORT=$(FLOW_DIR)/reports/clock_bad_upper.rpt $(CLOCK_REPORT) \
	  -log $(LOG_DIR)/clock_bad_upper.log flow/clock_report.tcl > /dev/null
	grep -q '^FAILED: .*slew above the leaf level [0-9.]* ps > 20 at' $(FLOW_DIR)/reports/clock_bad_upper.rpt

vt-share:
	DATABASE=$(FLOW_DIR)/6_final.odb $(OPENROAD) -log $(LOG_DIR)/vt_share.log flow/vt_share.tcl

ir-feed:
	DATABASE=$(FLOW_DIR)/6_final.odb SOURCES=signoff/whitecap_cce.power.toml \
	  $(OPENROAD) -log $(LOG_DIR)/ir_feed.log flow/ir_feed.tcl

# one feed point moved 2 um off its strap, and a Vt limit below the block's
# share, must fail
ir-feed-bad:
	mkdir -p $(BUILD)/ci
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"\[\"M9\", ([0-9.]+),", lambda m: "[\"M9\", %.3f," % (float(m.group(1)) + 2.0), text, count=1), end="")' \
	  signoff/whitecap_cce.power.toml > $(BUILD)/ci/bad_sources.toml
	! DATABASE=$(FLOW_DIR)/6_final.odb SOURCES=$(BUILD)/ci/bad_sources.toml \
	  $(OPENROAD) -log $(LOG_DIR)/ir_feed_bad.log flow/ir_feed.tcl

vt-share-bad:
	! DATABASE=$(FLOW_DIR)/6_final.odb SLVT_LIMIT_PCT=0.1 $(OPENROAD) -log $(LOG_DIR)/vt_share_bad.log flow/vt_share.tcl

# spare cells of a database against the floorplan that placed them
SPARE_DATABASE ?= $(FLOW_DIR)/6_final.odb
SPARE_FLOORPLAN ?= $(FLOW_DIR)/2_floorplan.odb
spare-check:
	@mkdir -p $(LOG_DIR)
	DATABASE=$(SPARE_DATABASE) FLOORPLAN=$(SPARE_FLOORPLAN) REPORT=$(FLOW_DIR)/reports/spare_check.rpt \
	  $(OPENROAD) -log $(LOG_DIR)/spare_check.log flow/spare_check.tcl

# a copy with one group removed and one spare input left floating must fail
# on both
spare-check-bad:
	mkdir -p $(BUILD)/ci $(LOG_DIR)
	CHECK_SOURCE_DB=$(SPARE_DATABASE) CHECK_DB=$(BUILD)/ci/bad_spares.odb \
	  $(OPENROAD) -log $(LOG_DIR)/spare_broken.log tests/cases/spare_broken.tcl
	! DATABASE=$(BUILD)/ci/bad_spares.odb FLOORPLAN=$(SPARE_FLOORPLAN) \
	  $(OPENROAD) -log $(LOG_DIR)/spare_check_bad.log flow/spare_check.tcl
	grep '^FAILED groups: spare_g[0-9]* missing' $(LOG_DIR)/spare_check_bad.log
	grep '^FAILED inputs: spare_g[0-9]*_[a-z]*[0-9]*/[A-Z0-9]* floating' $(LOG_DIR)/spare_check_bad.log

# scan and reset simulations, on the routed netlist unless told otherwise
SHIFT_NETLIST ?= $(FLOW_DIR)/6_final.v
XPROP_NETLIST ?= $(FLOW_DIR)/6_final.v

$(FLOW_DIR)/4_stitch.v: $(FLOW_DIR)/4_stitch.odb
	DATABASE=$< NETLIST=$@ $(OPENROAD) -log $(LOG_DIR)/stitch_netlist.log flow/write_netlist.tcl

scan-shift:
	python3 tests/scan/shift_sim.py --netlist $(SHIFT_NETLIST) --chains $(FLOW_DIR)/scan_chains.txt \
	  --workdir $(BUILD)/scan_shift --jobs $(NUM_CORES)

# a chain with its SI pins swapped must fail
scan-shift-bad:
	! python3 tests/scan/shift_sim.py --netlist $(SHIFT_NETLIST) --chains $(FLOW_DIR)/scan_chains.txt \
	  --workdir $(BUILD)/scan_shift_bad --jobs $(NUM_CORES) --break-chain 4:swap

xprop:
	python3 tests/xprop/xprop_sim.py --netlist $(XPROP_NETLIST) --workdir $(BUILD)/xprop

# a reset synchronizer with its reset pins cut must fail
xprop-bad:
	! python3 tests/xprop/xprop_sim.py --netlist $(XPROP_NETLIST) --workdir $(BUILD)/xprop_bad --cut-reset

# unit bench of the transaction table's timeouts and tag reuse; release
# 1.2's table, which lacks the stale offer fix, must fail it
TXN_TABLE_DIR = $(BUILD)/txn_table
txn-table:
	bash tests/txn_table/run.sh rtl/cce_txn_table.sv $(TXN_TABLE_DIR)/table

txn-table-bad:
	rm -rf $(TXN_TABLE_DIR)/release_1_2
	mkdir -p $(TXN_TABLE_DIR)/release_1_2/rtl
	cp rtl/cce_txn_table.sv $(TXN_TABLE_DIR)/release_1_2/rtl/
	patch -p1 -s -d $(TXN_TABLE_DIR)/release_1_2 < tests/faults/stale_timeout.patch
	! bash tests/txn_table/run.sh $(TXN_TABLE_DIR)/release_1_2/rtl/cce_txn_table.sv $(TXN_TABLE_DIR)/bad

# every trunk-rule net must run mostly on M6 and M7; a limit of 100% must
# fail, since every net leaves them at its pins
trunk-layers:
	DATABASE=$(FLOW_DIR)/6_final.odb $(OPENROAD) -log $(LOG_DIR)/trunk_layers.log flow/trunk_layers.tcl

trunk-layers-bad:
	! DATABASE=$(FLOW_DIR)/6_final.odb TRUNK_SHARE_LIMIT_PCT=100 $(OPENROAD) -log $(LOG_DIR)/trunk_layers_bad.log flow/trunk_layers.tcl

# The SE pins against the scan_en port (flow/scan_enable_trace.tcl), the
# stand-in for the sign-off's rtl check on the stitched netlist; its bad case
# puts one flop's SE behind an inverter.
scan-enable-trace:
	DATABASE=$(FLOW_DIR)/6_final.odb $(OPENROAD) -log $(LOG_DIR)/scan_enable_trace.log flow/scan_enable_trace.tcl

scan-enable-trace-bad:
	mkdir -p $(BUILD)/ci $(LOG_DIR)
	CHECK_SOURCE_DB=$(FLOW_DIR)/6_final.odb CHECK_DB=$(BUILD)/ci/bad_scan_enable.odb \
	  $(OPENROAD) -log $(LOG_DIR)/se_inverted.log tests/cases/se_inverted.tcl
	! DATABASE=$(BUILD)/ci/bad_scan_enable.odb $(OPENROAD) -log $(LOG_DIR)/scan_enable_trace_bad.log flow/scan_enable_trace.tcl
	grep -q '^FLOW CHECK FAILED: 1 SE pins not reached from scan_en.*se_trace_bad_net' $(LOG_DIR)/scan_enable_trace_bad.log

own-checks: clock-report vt-share ir-feed scan-shift xprop spare-check txn-table trunk-layers scan-enable-trace

# hand-off views of the routed block, each read back
# Like the own checks, these read the final database as it stands and never
# rebuild it. The kit's RC rules give one extraction corner, so one SPEF
# serves the slow, typical and fast timing views.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CASES = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/whitecap_cce,.lef .v _pg.v .spef .gds) \
  $(HANDOFF_CASES:%=$(HANDOFF_DIR)/whitecap_cce_%.sdc) $(HANDOFF_CASES:%=$(HANDOFF_DIR)/whitecap_cce_%.lib)
HANDOFF_CHECKS = handoff-lef-check handoff-netlist-check handoff-gds-check \
  $(HANDOFF_CASES:%=handoff-sdc-check-%) $(HANDOFF_CASES:%=handoff-lib-check-%)
HANDOFF_COUNTS = $(HANDOFF_DIR)/timing/whitecap_cce.counts
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
case_mode = $(word 1,$(subst _, ,$*))
case_corner = $(word 2,$(subst _, ,$*))

handoff:
	$(MAKE) handoff-views

handoff-views: $(HANDOFF_VIEWS) pin-orders
	$(MAKE) handoff-check

handoff-check: $(HANDOFF_CHECKS) pin-order-check

# every release keeps release 1.0's pin order (runs/pin_order_r7.txt)
PIN_ORDER_1_0 = runs/pin_order_r7.txt
pin-order-check:
	python3 tests/handoff/same_pin_order.py $(PIN_ORDER_1_0) $(HANDOFF_DIR)/whitecap_cce.pin_order

$(HANDOFF_DIR)/whitecap_cce.lef $(HANDOFF_DIR)/whitecap_cce.v $(HANDOFF_DIR)/whitecap_cce_pg.v &: $(FLOW_DIR)/6_final.odb flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -log $(HANDOFF_LOGS)/views.log flow/handoff_views.tcl

$(HANDOFF_DIR)/whitecap_cce.spef: $(FLOW_DIR)/6_final.odb flow/extract.tcl
	@mkdir -p $(HANDOFF_LOGS)
	SPEF=$@ $(OPENROAD) -log $(HANDOFF_LOGS)/extract.log flow/extract.tcl

# The GDS is the final stage's own; naming it as a prerequisite would rebuild
# the flow, so it is taken as it stands beside the database.
$(HANDOFF_DIR)/whitecap_cce.gds: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.gds $@

$(HANDOFF_DIR)/whitecap_cce_%.sdc: $(FLOW_DIR)/6_final.odb $(HANDOFF_DIR)/whitecap_cce.spef flow/handoff_sdc.tcl flow/handoff_timing.tcl flow/corner_libraries.tcl $(CONSTRAINTS)
	MODE=$(case_mode) CORNER=$(case_corner) SPEF=$(HANDOFF_DIR)/whitecap_cce.spef HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/sdc_$*.log flow/handoff_sdc.tcl

$(HANDOFF_DIR)/whitecap_cce_%.lib: $(HANDOFF_DIR)/whitecap_cce_%.sdc flow/handoff_lib.tcl
	MODE=$(case_mode) CORNER=$(case_corner) SPEF=$(HANDOFF_DIR)/whitecap_cce.spef HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/lib_$*.log flow/handoff_lib.tcl

pin-orders:
	@mkdir -p $(HANDOFF_LOGS)
	PIN_ORDER=$(HANDOFF_DIR)/whitecap_cce.pin_order $(OPENROAD) -log $(HANDOFF_LOGS)/pin_order.log flow/pin_order.tcl

# read-back checks
handoff-lef-check: $(HANDOFF_DIR)/whitecap_cce.lef
	LEF=$< $(OPENROAD) -log $(HANDOFF_LOGS)/check_lef.log flow/check_lef.tcl

handoff-netlist-check: $(HANDOFF_DIR)/whitecap_cce.v $(HANDOFF_DIR)/whitecap_cce_pg.v $(HANDOFF_DIR)/whitecap_cce.spef
	NETLIST=$(HANDOFF_DIR)/whitecap_cce.v SPEF=$(HANDOFF_DIR)/whitecap_cce.spef COUNTS=$(HANDOFF_COUNTS) CORNER=typical \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/check_netlist.log flow/check_netlist.tcl
	NETLIST=$(HANDOFF_DIR)/whitecap_cce_pg.v SUPPLIES=1 COUNTS=$(HANDOFF_COUNTS) CORNER=typical \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/check_netlist_pg.log flow/check_netlist.tcl

handoff-gds-check: $(HANDOFF_DIR)/whitecap_cce.gds $(HANDOFF_DIR)/whitecap_cce.lef
	GDS=$< COUNTS=$(HANDOFF_COUNTS) python3 flow/check_gds.py

handoff-sdc-check-%: $(HANDOFF_DIR)/whitecap_cce_%.sdc
	SDC=$< REFERENCE=$(HANDOFF_DIR)/timing/whitecap_cce_$*.source.slacks CORNER=$(case_corner) SPEF=$(HANDOFF_DIR)/whitecap_cce.spef \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/check_sdc_$*.log flow/check_sdc.tcl

handoff-lib-check-%: $(HANDOFF_DIR)/whitecap_cce_%.lib
	LIBERTY=$< SDC=$(HANDOFF_DIR)/timing/whitecap_cce_$*.model.sdc REFERENCE=$(HANDOFF_DIR)/timing/whitecap_cce_$*.flat.slacks \
	  sta -no_init -exit flow/check_lib.tcl > $(HANDOFF_LOGS)/check_lib_$*.log 2>&1 || { tail -3 $(HANDOFF_LOGS)/check_lib_$*.log; exit 1; }
	@grep '^check lib' $(HANDOFF_LOGS)/check_lib_$*.log

# Each read-back check on a spoiled copy of its view must fail: a LEF with
# one pin gone, a Liberty with one setup arc 50 ps longer, an SDC with a port
# name misspelt, netlists with one instance and one supply pin gone, a SPEF
# with one net gone, a GDS with one macro gone and a pin order with two ports
# swapped.
HANDOFF_BAD = $(HANDOFF_DIR)/bad

handoff-bad:
	$(MAKE) handoff-bad-views

handoff-bad-views:
	mkdir -p $(HANDOFF_BAD)/logs
	python3 tests/handoff/spoil.py lef-pin $(HANDOFF_DIR)/whitecap_cce.lef $(HANDOFF_BAD)/whitecap_cce.lef
	! LEF=$(HANDOFF_BAD)/whitecap_cce.lef $(OPENROAD) -log $(HANDOFF_BAD)/logs/check_lef.log flow/check_lef.tcl
	python3 tests/handoff/spoil.py lib-arc $(HANDOFF_DIR)/whitecap_cce_func_slow.lib $(HANDOFF_BAD)/whitecap_cce_func_slow.lib
	! LIBERTY=$(HANDOFF_BAD)/whitecap_cce_func_slow.lib SDC=$(HANDOFF_DIR)/timing/whitecap_cce_func_slow.model.sdc \
	  REFERENCE=$(HANDOFF_DIR)/timing/whitecap_cce_func_slow.flat.slacks sta -no_init -exit flow/check_lib.tcl > $(HANDOFF_BAD)/logs/check_lib.log 2>&1
	grep 'check lib\|FAILED' $(HANDOFF_BAD)/logs/check_lib.log
	python3 tests/handoff/spoil.py sdc-port $(HANDOFF_DIR)/whitecap_cce_func_slow.sdc $(HANDOFF_BAD)/whitecap_cce_func_slow.sdc
	! SDC=$(HANDOFF_BAD)/whitecap_cce_func_slow.sdc REFERENCE=$(HANDOFF_DIR)/timing/whitecap_cce_func_slow.source.slacks CORNER=slow \
	  SPEF=$(HANDOFF_DIR)/whitecap_cce.spef $(OPENROAD) -log $(HANDOFF_BAD)/logs/check_sdc.log flow/check_sdc.tcl
	python3 tests/handoff/spoil.py netlist-instance $(HANDOFF_DIR)/whitecap_cce.v $(HANDOFF_BAD)/whitecap_cce.v
	! NETLIST=$(HANDOFF_BAD)/whitecap_cce.v SPEF=$(HANDOFF_DIR)/whitecap_cce.spef COUNTS=$(HANDOFF_COUNTS) CORNER=typical \
	  $(OPENROAD) -log $(HANDOFF_BAD)/logs/check_netlist.log flow/check_netlist.tcl
	python3 tests/handoff/spoil.py netlist-supply $(HANDOFF_DIR)/whitecap_cce_pg.v $(HANDOFF_BAD)/whitecap_cce_pg.v
	! NETLIST=$(HANDOFF_BAD)/whitecap_cce_pg.v SUPPLIES=1 COUNTS=$(HANDOFF_COUNTS) CORNER=typical \
	  $(OPENROAD) -log $(HANDOFF_BAD)/logs/check_netlist_pg.log flow/check_netlist.tcl
	python3 tests/handoff/spoil.py spef-net $(HANDOFF_DIR)/whitecap_cce.spef $(HANDOFF_BAD)/whitecap_cce.spef
	! NETLIST=$(HANDOFF_DIR)/whitecap_cce.v SPEF=$(HANDOFF_BAD)/whitecap_cce.spef COUNTS=$(HANDOFF_COUNTS) CORNER=typical \
	  $(OPENROAD) -log $(HANDOFF_BAD)/logs/check_spef.log flow/check_netlist.tcl
	python3 tests/handoff/spoil.py gds-macro $(HANDOFF_DIR)/whitecap_cce.gds $(HANDOFF_BAD)/whitecap_cce.gds
	! GDS=$(HANDOFF_BAD)/whitecap_cce.gds COUNTS=$(HANDOFF_COUNTS) python3 flow/check_gds.py
	python3 tests/handoff/spoil.py pin-order-swap $(HANDOFF_DIR)/whitecap_cce.pin_order $(HANDOFF_BAD)/whitecap_cce.pin_order
	! python3 tests/handoff/same_pin_order.py $(PIN_ORDER_1_0) $(HANDOFF_BAD)/whitecap_cce.pin_order

# everything from a clean checkout to the final GDS, then the own checks,
# the bad cases of the spare check and the unit bench, and the whole
# sign-off run; SIGNOFF_ARGS=--record records its figures in runs/signoff.csv
signoff: $(FLOW_DIR)/6_final.gds
	status=0; \
	$(MAKE) -k own-checks spare-check-bad txn-table-bad trunk-layers-bad scan-enable-trace-bad || status=1; \
	signoff run $(CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# protocol models, outside CI
model:
	$(MAKE) -C model

# sign-off runs, each with its own folder
bench:
	signoff run $(CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

early: $(FLOW_DIR)/3_place.odb
	signoff run $(CONFIG) -j $(NUM_CORES) --early $< --out $(SIGNOFF_DIR)/early

clean:
	rm -rf $(FLOW_DIR) $(SIGNOFF_DIR)

# the README's floorplan picture: macros, flops and the clock trunk of the
# final database (flow/layout_image.tcl)
image:
	IMAGE_DB=$(FLOW_DIR)/6_final.odb IMAGE_FILE=$(FLOW_DIR)/layout_floorplan_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/layout_image.tcl
	convert $(FLOW_DIR)/layout_floorplan_full.png -resize 50% -colors 32 runs/layout_floorplan.png

# the routed picture, every wire on M2 to M7; both need the GUI build of
# OpenROAD, run offscreen
image-final:
	IMAGE_DB=$(FLOW_DIR)/6_final.odb IMAGE_WIRES=1 IMAGE_FILE=$(FLOW_DIR)/layout_final_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/layout_image.tcl
	convert $(FLOW_DIR)/layout_final_full.png -resize 50% -colors 32 runs/layout_final.png
