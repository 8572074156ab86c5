# ============================================================================
# lp.mk : the low-power release, synthesis to GDS at both levels
# ============================================================================
# make lp-final LEVEL=hase_lane|hase_gbx   synthesis, layout, views
# make lp-layout                           the partition, then the top
# make signoff-lp                          both levels signed off

LP_DIR       := build/lp
LP_SETTINGS  := flow/lp
LP_THREADS   ?= $(NUM_THREADS)

# Release 1.3's function with four staging entries: the released sources
# with ECO 1's and ECO 3's patches and the release's own, and the
# constraints of both levels, in a copy of the release's own
LP_SOURCE_DIR := $(LP_DIR)/src
LP_SDC_DIR    := $(LP_SOURCE_DIR)/constraints
LP_OWN_PATCHES := eco/lp_staging.patch $(wildcard eco/lp_bench.patch) eco/lp_virus.patch eco/lp_constraints.patch
LP_PATCHES    := $(ECO1_PATCHES) $(ECO3_PATCHES) $(LP_OWN_PATCHES)
LP_RELEASED   := $(ECO3_RELEASED) $(wildcard constraints/hase_lane_*.sdc)
LP_RTL_hase_lane = $(call json_files,$(LP_SOURCE_DIR)/hase_lane.json)
LP_RTL_hase_gbx  = $(filter-out $(filter-out $(LP_SOURCE_DIR)/rtl/lane/hase_lane.sv, \
                     $(wildcard $(LP_SOURCE_DIR)/rtl/lane/*.sv)),$(call json_files,$(LP_SOURCE_DIR)/hase_gbx.json))

# The top takes release 1.4's die, ports and pin positions from the speed
# grade's copies of its footprints. The partition is sized anew and keeps
# release 1.4's pin order on its own edges.
LP_FOOTPRINT := $(SPEED_FOOTPRINT)

LP_LAYOUT = $(MAKE) --no-print-directory -f flow/layout.mk LEVEL=$(LEVEL) BUILD_DIR=$(LP_DIR) \
              LAYOUT_DIR=$(LP_DIR)/$(LEVEL) NETLIST=$(LP_DIR)/$(LEVEL)/synth/1_synth.v \
              SDC_DIR=$(LP_SDC_DIR) SDC_FILE=$(LP_SDC_DIR)/$(LEVEL)_func.sdc \
              SETTINGS_DIR=$(LP_SETTINGS) SETTINGS=$(LP_SETTINGS)/$(LEVEL)/settings.tcl \
              FOOTPRINT_DIR=$(LP_FOOTPRINT) FOOTPRINT_LEVELS=hase_gbx PIN_ORDER_DIR=$(LP_FOOTPRINT) \
              SPARES=1 SPARE_TOPUP_AFTER_POWER=1 NUM_THREADS=$(LP_THREADS) \
              PNR_RUN='$(PNR_RUN)' FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: lp-source lp-synth lp-final lp-layout lp-stage FORCE_LP

lp-source: $(LP_SOURCE_DIR)/hase_gbx.json

# The list of patches is a prerequisite too, so that a patch added to it
# makes the copy again.
$(LP_DIR)/patches.txt: FORCE_LP
	@mkdir -p $(LP_DIR)
	@echo $(LP_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE_LP:

$(LP_SOURCE_DIR)/hase_gbx.json: $(LP_DIR)/patches.txt $(LP_PATCHES) $(LP_RELEASED) scripts/eco_design.py scripts/speed_clocks.py
	$(call eco_copy,$(LP_SOURCE_DIR),$(LP_PATCHES),$(LP_RELEASED))
	@for level in hase_lane hase_gbx; do \
	  python3 scripts/speed_clocks.py --design $(LP_SOURCE_DIR)/$$level.json --out $(LP_SOURCE_DIR)/$$level.json \
	    --sdc-dir $(LP_SDC_DIR) --settings-dir $(LP_SETTINGS) || exit 1; \
	done

lp-synth: lp-source
	$(MAKE) --no-print-directory synth LEVEL=$(LEVEL) SYNTH_DIR=$(LP_DIR)/$(LEVEL)/synth \
	  RTL_FILES_$(LEVEL)='$(strip $(LP_RTL_$(LEVEL)))' FUNC_SDC=$(LP_SDC_DIR)/$(LEVEL)_func.sdc \
	  NUM_THREADS=$(LP_THREADS)

# One stage and those before it, such as make lp-stage LEVEL=hase_lane
# STAGE=place_detail
lp-stage: lp-synth
	$(LP_LAYOUT) $(STAGE)

LP_FINAL_hase_lane := final abstract
LP_FINAL_hase_gbx  := final

lp-final: lp-synth
	$(LP_LAYOUT) $(LP_FINAL_$(LEVEL))

lp-layout:
	$(MAKE) --no-print-directory lp-final LEVEL=hase_lane
	$(MAKE) --no-print-directory lp-final LEVEL=hase_gbx

# ============================================================================
# Sign-off settings, checks and pictures of the release
# ============================================================================
# The feed points of both levels come from the release's grid stage at the
# top, whose bumps are release 1.4's.
LP_POWER_SOURCES_hase_lane := $(LP_DIR)/hase_gbx/results/partition_sources.toml
LP_POWER_SOURCES_hase_gbx  := $(LP_DIR)/hase_gbx/results/power_sources.toml

.PHONY: lp-power-sources lp-check-floorplan lp-pictures signoff-lp

lp-power-sources:
	python3 $(SCRIPTS)/power_sources.py --level $(LEVEL) $(LP_POWER_SOURCES_$(LEVEL)) signoff/$(LEVEL)_lp.toml

# The floorplan check counts every cell into the placed utilization, so it
# reads the routed level before fill. Spare flip-flops join no scan chain.
LP_FLOORPLAN_hase_gbx = FLOORPLAN_LEFS=$(LP_DIR)/hase_lane/abstract/hase_lane.lef \
                        BUMP_CONFIG=signoff/hase_gbx_lp.toml PARTITION_FEED_CONFIG=signoff/hase_lane_lp.toml \
                        PARTITION_FEED_LAYOUT=$(LP_DIR)/hase_lane/results/10_final.def

lp-check-floorplan:
	$(LP_LAYOUT) check-floorplan FLOORPLAN_PLACED=$(LP_DIR)/$(LEVEL)/results/8_1_eco.def \
	  FLOORPLAN_SPARES=$(SPEED_SPARE_PREFIX) $(LP_FLOORPLAN_$(LEVEL))

lp-pictures:
	$(LP_LAYOUT) layout-picture routed-picture PICTURE_NAME=$(LEVEL)_lp
	$(if $(filter hase_lane,$(LEVEL)),$(LP_LAYOUT) congestion-picture PICTURE_NAME=$(LEVEL)_lp)

# Release 1.4 first, whose layouts give the footprint and the frozen
# check's start, then the release and its own checks
signoff-lp:
	bash scripts/signoff.sh lp

# The spare check against the plan, with the release's partition abstract
# at the top, and its bad cases in the release's folder
LP_SPARE_LEFS = $(KIT_LEFS) $(if $(filter hase_gbx,$(LEVEL)),$(LP_DIR)/hase_lane/abstract/hase_lane.lef)

.PHONY: lp-spare-check lp-spare-check-bad

lp-spare-check:
	$(MAKE) --no-print-directory spare-check LEVEL=$(LEVEL) SPARE_CHECK_DEF=$(LP_DIR)/$(LEVEL)/results/10_final.def \
	  SPARE_CHECK_LEFS='$(LP_SPARE_LEFS)'

lp-spare-check-bad:
	$(MAKE) --no-print-directory spare-check-bad LEVEL=$(LEVEL) SPARE_CHECK_DEF=$(LP_DIR)/$(LEVEL)/results/10_final.def \
	  SPARE_CHECK_LEFS='$(LP_SPARE_LEFS)' SPARE_LEVEL_DIR=$(LP_DIR)/$(LEVEL)/spare_check

# ============================================================================
# Power by kind and unit
# ============================================================================
# The release's power check has run on its final netlists. Its breakdown
# is set beside release 1.3's and 1.4's, whose power checks ECO 4's
# breakdown has run.
LP_POWER_RUNS := virus idle

.PHONY: lp-power
lp-power:
	@for run in $(LP_POWER_RUNS); do \
	  for base in eco3:1.3 eco4:1.4; do \
	    folder=build/$${base%%:*}/power_activity; \
	    [ -f $$folder/$${run}_power.rpt ] || { echo "lp-power: FAIL, $$folder/$${run}_power.rpt is missing (make eco4-power)"; exit 1; }; \
	    python3 scripts/power_breakdown.py --report $(LP_DIR)/power_activity/$${run}_power.rpt \
	      --compare $$folder/$${run}_power.rpt \
	      --partition-netlist $(LP_DIR)/power_activity/inputs/hase_lane.v \
	      --top-netlist $(LP_DIR)/power_activity/inputs/hase_gbx.v \
	      --out $(LP_DIR)/power_$${run}_vs_$${base##*:}.txt --tsv $(LP_DIR)/power_$${run}_vs_$${base##*:}.tsv || exit 1; \
	    echo "---- $$run against release $${base##*:}"; \
	    sed -n '/^All levels/,/^all cells/p' $(LP_DIR)/power_$${run}_vs_$${base##*:}.txt; \
	  done; \
	done
