# ============================================================================
# Makefile : synthesis, equivalence, early checks and layout
# ============================================================================
# make synth  LEVEL=hase_lane|hase_gbx
# make equiv  LEVEL=hase_lane|hase_gbx   (also under the checker's name)
# make early  LEVEL=hase_lane|hase_gbx
# make bench
# make four-state, four-state-final
# make flat-timing, flat-ir, power-activity   (each with a -bad case)
# make signoff, signoff-eco1, signoff-eco2, signoff-eco3

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

LEVEL       ?= hase_gbx
NUM_THREADS ?= 8

include tools/tools.mk

# layout stages, which read build/LEVEL/synth/1_synth.v and the func SDC
-include flow/layout.mk

# flat timing across the hierarchy, from each level's routed database
include checks/flat.mk

# idle and virus power and the virus's switching, on the final netlists
include checks/power.mk

# memory BIST of every register file on the final netlists
include checks/mbist.mk

# arrival spread of the Gray write pointer at its synchronizer
include checks/gray_skew.mk

# fall of the AXI handshake outputs at the AXI reset, against its bound
include checks/axi_reset_bound.mk

# hand-off views of both levels, read back and judged
include flow/handoff.mk

# patched source copies of the released design
include eco/eco.mk

# functional ECO on the released routed layouts of both levels
include flow/eco.mk

# spare groups on the layouts of ECO 1
include flow/spares.mk

# AXI reset change on the top of ECO 2, and its bench
include flow/eco3.mk
-include eco/eco3_bench.mk

# power recovery on the layouts of release 1.3
include flow/eco4.mk

# the speed grade, synthesis to GDS at both levels
include flow/speed.mk

# release 1.3 timed at the speed grade's clocks
include flow/speed_plan.mk

# the compact derivative, synthesis to GDS at both levels
include flow/compact.mk

# the low-power release, synthesis to GDS at both levels, and its bench checks
include flow/lp.mk
-include eco/lp_bench.mk

# ECO 5, the reset repair, on the top of every build
include flow/eco5.mk
-include eco/eco5_bench.mk

# ============================================================================
# Levels
# ============================================================================
DESIGN_JSON_hase_gbx  = design.json
DESIGN_JSON_hase_lane = designs/hase_lane.json
DESIGN_JSON           = $(DESIGN_JSON_$(LEVEL))

ifeq ($(DESIGN_JSON),)
$(error LEVEL must be hase_lane or hase_gbx)
endif

# The top is built with each partition as a black box, so the lane's own
# modules are left out and only its port list is read.
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

RTL_FILES_hase_lane = $(call json_files,$(DESIGN_JSON_hase_lane))
RTL_FILES_hase_gbx  = $(filter-out $(filter-out rtl/lane/hase_lane.sv,$(wildcard rtl/lane/*.sv)),$(call json_files,$(DESIGN_JSON_hase_gbx)))
RTL_FILES           = $(RTL_FILES_$(LEVEL))

BLACKBOX_hase_lane  =
BLACKBOX_hase_gbx   = hase_lane
RESETS_hase_lane    = rst_host_n rst_line_n
RESETS_hase_gbx     = rst_host_n rst_line_n rst_axi_n

FUNC_SDC            = constraints/$(LEVEL)_func.sdc

# ============================================================================
# Input stamps
# ============================================================================
# A stage is redone when the content of its inputs changes. Each stamp holds
# a hash of the inputs and settings, and is rewritten only when that changes.
content_hash = $(shell { cat $(1) 2>/dev/null; echo '$(2)'; } | sha256sum | cut -c1-64)

.PHONY: FORCE
FORCE:

define write_stamp
	@mkdir -p $(@D)
	@echo '$(1)' | cmp -s - $@ || echo '$(1)' > $@
endef

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_DIR    = build/$(LEVEL)/synth
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(wildcard $(dir $(FUNC_SDC))clocks.tcl) $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_HASH   = $(call content_hash,$(SYNTH_INPUTS),$(LEVEL) $(RTL_FILES) $(BLACKBOX_$(LEVEL)) $(SYNTH_VT) $(SYNTH_VERSION))

.PHONY: synth
synth: $(SYNTH_DIR)/1_synth.v $(SYNTH_DIR)/1_synth.sdc

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call write_stamp,$(SYNTH_HASH))

$(SYNTH_DIR)/1_synth.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	SYNTH_TOP=$(LEVEL) \
	SYNTH_FILES='$(RTL_FILES)' \
	SYNTH_BLACKBOX='$(BLACKBOX_$(LEVEL))' \
	SYNTH_RESETS='$(RESETS_$(LEVEL))' \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_VT='$(SYNTH_VT)' \
	ASAP7_LIB=$(ASAP7_LIB) \
	NUM_THREADS=$(NUM_THREADS) \
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/summary.txt $(SYNTH_DIR)/reports/clock_slack.txt

$(SYNTH_DIR)/1_synth.sdc: $(SYNTH_DIR)/inputs.sha256
	cp $(FUNC_SDC) $@

# ============================================================================
# Equivalence of the synthesized netlist with the RTL
# ============================================================================
EQUIV_NETLIST ?= $(SYNTH_DIR)/1_synth.v
EQUIV_INPUTS = $(RTL_FILES) $(EQUIV_NETLIST) $(EQUIV_JOB) tools/tools.mk
EQUIV_HASH   = $(call content_hash,$(EQUIV_INPUTS),$(LEVEL) $(EQUIV_WALL_S) $(EQUIV_VERSION) $(SCAN))

.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) FORCE
	$(call write_stamp,$(EQUIV_HASH))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256 $(EQUIV_NETLIST)
	rm -f $@
	LEVEL=$(LEVEL) \
	RTL_FILES='$(RTL_FILES)' \
	BLACKBOX='$(BLACKBOX_$(LEVEL))' \
	NETLIST=$(EQUIV_NETLIST) \
	SCAN=$(SCAN) \
	STAGES=$(SYNTH_DIR)/stages \
	WORK_DIR=$(EQUIV_DIR) \
	ASAP7_LIB=$(ASAP7_LIB) \
	NUM_THREADS=$(NUM_THREADS) \
	EQUIV_WALL_S=$(EQUIV_WALL_S) \
	bash $(EQUIV_JOB)
	touch $@

# ============================================================================
# Sign-off
# ============================================================================
# The early check reads the placed DEF once layout has written one, and the
# synthesized netlist before that.
PLACED_DEF  ?= build/$(LEVEL)/results/5_place_detail.def
EARLY_INPUT ?= $(firstword $(wildcard $(PLACED_DEF)) $(SYNTH_DIR)/1_synth.v)

.PHONY: early bench
early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT) --out build/$(LEVEL)/early

bench:
	signoff run signoff/hase_gbx.toml --only lock,design,bench --out build/signoff_bench

# ============================================================================
# Four-state reset simulation
# ============================================================================
# power-on and enable with unknowns checked, then the same on a copy of the
# RTL with one reset removed, which must fail
.PHONY: four-state four-state-final
four-state:
	bash tools/four_state.sh --self-test

# The same bench on the final netlists of both levels, spares included, then
# on a copy of the top's in which an unclocked spare flip-flop drives a
# partition input, which must fail
FOUR_STATE_FINAL ?= build/eco4/hase_lane/results/10_final.v build/eco4/hase_gbx/results/10_final.v
four-state-final:
	FOUR_STATE_NETLISTS='$(FOUR_STATE_FINAL)' bash tools/four_state.sh --self-test

# ============================================================================
# Whole sign-off
# ============================================================================
# release 1.0 rebuilt to GDS, ECOs 1 to 4, the speed grade, the compact
# derivative and the low-power release to GDS, then ECO 5's new top of each
# build, the whole sign-off of each build's partition and new top and every
# own check on them, one line each and a summary in build/signoff_all
.PHONY: signoff signoff-shipped signoff-eco1 signoff-eco2 signoff-eco3
signoff:
	bash scripts/signoff.sh

# Releases 1.4 to 1.7 as shipped, each with the whole sign-off of both
# levels and every own check, summary in build/signoff_shipped
signoff-shipped:
	bash scripts/signoff.sh shipped

# The whole sign-off of release 1.1's configurations on the ECO 1 layouts
signoff-eco1:
	$(MAKE) --no-print-directory eco-layout
	signoff run signoff/hase_lane_eco1.toml -j 8 --out build/eco1/hase_lane/signoff
	signoff run signoff/hase_gbx_eco1.toml -j 8 --out build/eco1/hase_gbx/signoff

# The whole sign-off of release 1.2's configurations on the ECO 2 layouts
signoff-eco2:
	$(MAKE) --no-print-directory spare-layout
	signoff run signoff/hase_lane_eco2.toml -j 8 --out build/eco2/hase_lane/signoff
	signoff run signoff/hase_gbx_eco2.toml -j 8 --out build/eco2/hase_gbx/signoff

# The whole sign-off of release 1.3's configurations, the partition of ECO 2
# and the top of ECO 3
signoff-eco3:
	$(MAKE) --no-print-directory eco3-final
	signoff run signoff/hase_lane_eco2.toml -j 8 --out build/eco2/hase_lane/signoff
	signoff run signoff/hase_gbx_eco3.toml -j 8 --out build/eco3/hase_gbx/signoff

# ============================================================================
# Continuous integration
# ============================================================================
.PHONY: ci
ci:
	bash scripts/ci.sh

# ============================================================================
# Scan shift and cell counts
# ============================================================================
# make scan-shift      LEVEL=hase_lane|hase_gbx   shift through every chain
# make scan-shift-bad  LEVEL=hase_lane|hase_gbx   a moved scan input must fail
# make counts                                     cells, SLVT share, channels
# make counts-bad                                 the bad case must fail
#
# Each reads the result that a level's layout wrote last, from detailed
# placement on, so that a stage rerun early is not hidden by an older final
# netlist. The top's shift runs with the partition's own netlist in each of
# its four places.
LATEST_STAGES = 5_place_detail 6_cts 7_route_global 8_route_detail 8_1_eco 9_fill 10_final
stage_results = $(wildcard $(foreach stage,$(LATEST_STAGES),build/$(1)/results/$(stage).$(2)))
latest_result = $(firstword $(if $(call stage_results,$(1),$(2)),$(shell ls -t $(call stage_results,$(1),$(2)))) \
                  build/$(1)/results/5_place_detail.$(2))

SCAN_NETLIST            ?= $(call latest_result,$(LEVEL),v)
SCAN_CHAINS             ?= build/$(LEVEL)/results/3_scan_chains.txt
SCAN_PARTITION_hase_gbx  = $(call latest_result,hase_lane,v) build/hase_lane/results/3_scan_chains.txt
SCAN_PARTITION          ?= $(SCAN_PARTITION_$(LEVEL))

.PHONY: scan-shift scan-shift-bad counts counts-bad

scan-shift:
	SCAN_SPARES='$(SCAN_SPARES)' bash tools/scan_shift.sh $(LEVEL) $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_PARTITION)

scan-shift-bad:
	SCAN_SPARES='$(SCAN_SPARES)' bash tools/scan_shift.sh --bad $(LEVEL) $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_PARTITION)

COUNTS_PARTITION_DEF ?= $(call latest_result,hase_lane,def)
COUNTS_TOP_DEF       ?= $(call latest_result,hase_gbx,def)
COUNTS_LEFS          ?= $(wildcard build/hase_lane/abstract/hase_lane.lef)
COUNTS_DIR           := build/counts
CELL_COUNTS          := python3 checks/cell_counts.py --platform $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)

counts:
	$(CELL_COUNTS) --partition $(COUNTS_PARTITION_DEF) --top $(COUNTS_TOP_DEF) \
	  $(foreach lef,$(COUNTS_LEFS),--lef $(lef))

# The bad top has SLVT cells over the limit and a channel of 12 um, and
# must be rejected for both.
BAD_COUNTS_FAULTS := 'SLVT share hase_gbx' 'partition channel: u_lane1 to u_lane2'

counts-bad:
	@mkdir -p $(COUNTS_DIR)
	@if $(CELL_COUNTS) --partition tests/cases/counts_bad_lane.def --top tests/cases/counts_bad_top.def \
	    > $(COUNTS_DIR)/counts_bad.log 2>&1; then \
	  echo "bad counts case was accepted"; exit 1; fi
	@for fault in $(BAD_COUNTS_FAULTS); do \
	  grep "^FAIL $$fault" $(COUNTS_DIR)/counts_bad.log || \
	    { echo "bad counts case not rejected for $$fault"; exit 1; }; \
	done
	@echo "bad counts case rejected"

# ============================================================================
# Flat static drop
# ============================================================================
# make flat-ir       the partition's own drop added to the top's at each copy
# make flat-ir-bad   the bad case, whose sum is over the limit, must fail
#
# Both read the rail maps of each level's whole sign-off run, which lie in
# the layout folders.
FLAT_IR_TOP       ?= build/hase_gbx/signoff/ir
FLAT_IR_PARTITION ?= build/hase_lane/signoff/ir
FLAT_IR           := python3 checks/flat_ir.py

.PHONY: flat-ir flat-ir-bad

flat-ir:
	$(FLAT_IR) --top $(FLAT_IR_TOP) --partition $(FLAT_IR_PARTITION) --instances u_lane0,u_lane1,u_lane2,u_lane3

flat-ir-bad:
	@mkdir -p build/flat_ir
	@if $(FLAT_IR) --top tests/cases/flat_ir_bad/top --partition tests/cases/flat_ir_bad/partition \
	    --instances u_lane0,u_lane1 > build/flat_ir/flat_ir_bad.log 2>&1; then \
	  echo "bad flat IR case was accepted"; exit 1; fi
	@grep -q "^MISS VSS u_lane0: 2.500% over 2.4%" build/flat_ir/flat_ir_bad.log || \
	  { echo "bad flat IR case not rejected for VSS at u_lane0"; exit 1; }
	@echo "bad flat IR case rejected"

# ============================================================================
# Drop maps
# ============================================================================
# make ir-maps   pictures of each rail's drop at the top, in the partition
#                and in the flat block, red at each level's share of the
#                limit (top 14.0 mV, partition 2.8 mV, flat 16.8 mV)
#
# By default the maps of each level's whole sign-off run are drawn under the
# plain names. IR_MAP_TAG=before with IR_MAP_TOP and IR_MAP_PARTITION set to
# other runs' map folders writes doc/images/*_ir_{vdd,vss}_before.png.
# The flat check exits 1 on a miss, which must not withhold the maps, so
# the recipe looks for its two tables instead of its exit status.
IR_MAP               := python3 flow/scripts/ir_map.py
IR_MAP_TAG           ?=
IR_MAP_TOP           ?= build/hase_gbx/signoff/ir
IR_MAP_PARTITION     ?= build/hase_lane/signoff/ir
IR_MAP_TOP_DEF       ?= build/hase_gbx/results/10_final.def
IR_MAP_BUMPS         ?= build/hase_gbx/results/bumps.csv
IR_MAP_PARTITION_DEF ?= build/hase_lane/results/10_final.def
IR_MAP_WORK          ?= build/ir_maps
IR_MAP_SUFFIX        := $(if $(IR_MAP_TAG),_$(IR_MAP_TAG))
IR_MAP_FLAT          := $(IR_MAP_WORK)/flat$(IR_MAP_SUFFIX)

.PHONY: ir-maps

ir-maps:
	@mkdir -p doc/images $(IR_MAP_WORK)
	@rm -rf $(IR_MAP_FLAT)
	@$(FLAT_IR) --top $(IR_MAP_TOP) --partition $(IR_MAP_PARTITION) --instances u_lane0,u_lane1,u_lane2,u_lane3 \
	  --voltages-out $(IR_MAP_FLAT) --def $(IR_MAP_TOP_DEF) > $(IR_MAP_FLAT).log 2>&1; \
	grep "^worst flat drop" $(IR_MAP_FLAT).log; \
	[ $$(grep -c "^flat voltages: " $(IR_MAP_FLAT).log) -eq 2 ] || \
	  { cat $(IR_MAP_FLAT).log; echo "no flat voltage tables written"; exit 1; }
	@for rail in VDD VSS; do \
	  lower=$$(echo $$rail | tr A-Z a-z); \
	  $(IR_MAP) $(IR_MAP_TOP)/$$rail.voltage.csv doc/images/hase_gbx_ir_$${lower}$(IR_MAP_SUFFIX).png --rail $$rail \
	    --def $(IR_MAP_TOP_DEF) --full-scale 14.0 --bumps $(IR_MAP_BUMPS) \
	    --mark u_lane0,u_lane1,u_lane2,u_lane3 || exit 1; \
	  $(IR_MAP) $(IR_MAP_PARTITION)/$$rail.voltage.csv doc/images/hase_lane_ir_$${lower}$(IR_MAP_SUFFIX).png --rail $$rail \
	    --def $(IR_MAP_PARTITION_DEF) --full-scale 2.8 --pixel 0.25 || exit 1; \
	  $(IR_MAP) $(IR_MAP_FLAT)/$$rail.voltage.csv doc/images/flat_ir_$${lower}$(IR_MAP_SUFFIX).png --rail $$rail \
	    --def $(IR_MAP_TOP_DEF) --full-scale 16.8 --bumps $(IR_MAP_BUMPS) \
	    --source "the flat sum of $(IR_MAP_TOP) and $(IR_MAP_PARTITION)" || exit 1; \
	done
