# ============================================================================
# speed.mk : the speed grade, synthesis to GDS at both levels
# ============================================================================
# make speed-final LEVEL=hase_lane|hase_gbx   synthesis, layout, views
# make speed-layout                           the partition, then the top
# make signoff-speed                          both levels signed off

SPEED_DIR        := build/speed
SPEED_SDC_DIR    := constraints/speed
SPEED_CLOCKS     := $(SPEED_SDC_DIR)/clocks.tcl
SPEED_SETTINGS   := flow/speed
SPEED_THREADS    ?= $(NUM_THREADS)

# Release 1.3's function: the released sources with ECO 1's and ECO 3's
# patches, in a copy of the grade's own. ECO 3 leaves the partition's
# sources as ECO 1 made them, and its testbench is release 1.3's.
SPEED_SOURCE_DIR := $(SPEED_DIR)/src
SPEED_PATCHES    := $(ECO1_PATCHES) $(ECO3_PATCHES)
SPEED_RTL_hase_lane  = $(call json_files,$(SPEED_SOURCE_DIR)/hase_lane.json)
SPEED_RTL_hase_gbx   = $(filter-out $(filter-out $(SPEED_SOURCE_DIR)/rtl/lane/hase_lane.sv, \
                         $(wildcard $(SPEED_SOURCE_DIR)/rtl/lane/*.sv)),$(call json_files,$(SPEED_SOURCE_DIR)/hase_gbx.json))

# Release 1.4's routed layouts give the outline and the pins, so that either
# grade fits the same chip floorplan. Their footprints are kept in the
# grade's settings, and sign-off's frozen check holds the grade to the
# layouts themselves.
SPEED_FOOTPRINT  := $(SPEED_SETTINGS)

# Every variable of the layout is given, since the calling make exports its
# own level's netlist and constraints.
SPEED_LAYOUT = $(MAKE) --no-print-directory -f flow/layout.mk LEVEL=$(LEVEL) BUILD_DIR=$(SPEED_DIR) \
                 LAYOUT_DIR=$(SPEED_DIR)/$(LEVEL) NETLIST=$(SPEED_DIR)/$(LEVEL)/synth/1_synth.v \
                 SDC_DIR=$(SPEED_SDC_DIR) SDC_FILE=$(SPEED_SDC_DIR)/$(LEVEL)_func.sdc \
                 SETTINGS_DIR=$(SPEED_SETTINGS) SETTINGS=$(SPEED_SETTINGS)/$(LEVEL)/settings.tcl \
                 FOOTPRINT_DIR=$(SPEED_FOOTPRINT) SPARES=1 NUM_THREADS=$(SPEED_THREADS) \
                 PNR_RUN='$(PNR_RUN)' FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: speed-source speed-synth speed-footprint speed-final speed-layout speed-stage FORCE_SPEED

FORCE_SPEED:

# The grade's design descriptions are those of the copy with the grade's
# clock periods, constraints and settings.
SPEED_CLOCKS_TOOL := python3 scripts/speed_clocks.py $(SPEED_CLOCKS)

speed-source: $(SPEED_SOURCE_DIR)/hase_gbx.json

$(SPEED_SOURCE_DIR)/hase_gbx.json: $(SPEED_PATCHES) $(ECO3_RELEASED) scripts/eco_design.py $(SPEED_CLOCKS) scripts/speed_clocks.py
	$(call eco_copy,$(SPEED_SOURCE_DIR),$(SPEED_PATCHES),$(ECO3_RELEASED))
	@for level in hase_lane hase_gbx; do \
	  $(SPEED_CLOCKS_TOOL) --design $(SPEED_SOURCE_DIR)/$$level.json --out $(SPEED_SOURCE_DIR)/$$level.json \
	    --sdc-dir $(SPEED_SDC_DIR) --settings-dir $(SPEED_SETTINGS) || exit 1; \
	done

# A period written as an expression must stop the reader.
.PHONY: speed-clocks-bad
speed-clocks-bad:
	@if $(SPEED_CLOCKS_TOOL:$(SPEED_CLOCKS)=tests/cases/speed_clocks_bad.tcl) --get host_period_ns \
	    > /dev/null 2>$(SPEED_DIR)/speed_clocks_bad.log; then \
	  echo "bad clock periods were accepted"; exit 1; fi
	@grep -q "is not a period" $(SPEED_DIR)/speed_clocks_bad.log || \
	  { cat $(SPEED_DIR)/speed_clocks_bad.log; echo "bad clock periods rejected for another reason"; exit 1; }
	@echo "bad clock periods rejected"

speed-synth: speed-source
	$(MAKE) --no-print-directory synth LEVEL=$(LEVEL) SYNTH_DIR=$(SPEED_DIR)/$(LEVEL)/synth \
	  RTL_FILES_$(LEVEL)='$(strip $(SPEED_RTL_$(LEVEL)))' FUNC_SDC=$(SPEED_SDC_DIR)/$(LEVEL)_func.sdc \
	  NUM_THREADS=$(SPEED_THREADS)

# The footprint files, written again from release 1.4's routed layouts
speed-footprint:
	@for level in hase_lane hase_gbx; do \
	  python3 scripts/footprint_def.py $(ECO4_DIR)/$$level/results/10_final.def \
	    $(SPEED_FOOTPRINT)/$${level}_footprint.def || exit 1; \
	done

# One stage and those before it, such as make speed-stage LEVEL=hase_lane
# STAGE=place_detail
speed-stage: speed-synth
	$(SPEED_LAYOUT) $(STAGE)

SPEED_FINAL_hase_lane := final abstract
SPEED_FINAL_hase_gbx  := final

speed-final: speed-synth
	$(SPEED_LAYOUT) $(SPEED_FINAL_$(LEVEL))

speed-layout:
	$(MAKE) --no-print-directory speed-final LEVEL=hase_lane
	$(MAKE) --no-print-directory speed-final LEVEL=hase_gbx

# ============================================================================
# Sign-off settings, checks and pictures of the grade
# ============================================================================
# The feed points of both levels come from the grade's grid stage at the
# top, as for the base grade.
SPEED_POWER_SOURCES_hase_lane := $(SPEED_DIR)/hase_gbx/results/partition_sources.toml
SPEED_POWER_SOURCES_hase_gbx  := $(SPEED_DIR)/hase_gbx/results/power_sources.toml

.PHONY: speed-power-sources speed-check-floorplan speed-pictures signoff-speed

speed-power-sources:
	python3 $(SCRIPTS)/power_sources.py --level $(LEVEL) $(SPEED_POWER_SOURCES_$(LEVEL)) signoff/$(LEVEL)_speed.toml

# The floorplan check counts every cell into the placed utilization, so it
# reads the routed level before fill. Spare flip-flops join no scan chain.
SPEED_SPARE_PREFIX    = $(shell awk -F'\t' '$$1 == "setting" && $$2 == "prefix" {print $$3}' flow/spares.tsv)
SPEED_FLOORPLAN_hase_gbx = FLOORPLAN_LEFS=$(SPEED_DIR)/hase_lane/abstract/hase_lane.lef \
                           BUMP_CONFIG=signoff/hase_gbx_speed.toml PARTITION_FEED_CONFIG=signoff/hase_lane_speed.toml \
                           PARTITION_FEED_LAYOUT=$(SPEED_DIR)/hase_lane/results/10_final.def

speed-check-floorplan:
	$(SPEED_LAYOUT) check-floorplan FLOORPLAN_PLACED=$(SPEED_DIR)/$(LEVEL)/results/8_1_eco.def \
	  FLOORPLAN_SPARES=$(SPEED_SPARE_PREFIX) $(SPEED_FLOORPLAN_$(LEVEL))

speed-pictures:
	$(SPEED_LAYOUT) layout-picture routed-picture PICTURE_NAME=$(LEVEL)_speed

# Release 1.4 first, whose layouts are the footprint, then the grade and
# its own checks
signoff-speed:
	bash scripts/signoff.sh speed

# The spare check against the plan, with the grade's partition abstract at
# the top, and its bad cases in the grade's folder
SPEED_SPARE_LEFS = $(KIT_LEFS) $(if $(filter hase_gbx,$(LEVEL)),$(SPEED_DIR)/hase_lane/abstract/hase_lane.lef)

.PHONY: speed-spare-check speed-spare-check-bad

speed-spare-check:
	$(MAKE) --no-print-directory spare-check LEVEL=$(LEVEL) SPARE_CHECK_DEF=$(SPEED_DIR)/$(LEVEL)/results/10_final.def \
	  SPARE_CHECK_LEFS='$(SPEED_SPARE_LEFS)'

speed-spare-check-bad:
	$(MAKE) --no-print-directory spare-check-bad LEVEL=$(LEVEL) SPARE_CHECK_DEF=$(SPEED_DIR)/$(LEVEL)/results/10_final.def \
	  SPARE_CHECK_LEFS='$(SPEED_SPARE_LEFS)' SPARE_LEVEL_DIR=$(SPEED_DIR)/$(LEVEL)/spare_check

# The spare plan's figures at the grade's worst setup slack at sign-off,
# with the data drivers of each level's worst path there
SPEED_SLACK_hase_lane := 165.1
SPEED_SLACK_hase_gbx  := 82.8
SPEED_PATH_hase_lane  := SDFHx1_ASAP7_75t_R,SDFHx2_ASAP7_75t_R,AND2x2_ASAP7_75t_R,NAND2x1_ASAP7_75t_R,NOR2x1_ASAP7_75t_R,OA211x2_ASAP7_75t_R,OA331x1_ASAP7_75t_R,OR2x2_ASAP7_75t_R
SPEED_PATH_hase_gbx   := BUFx4_ASAP7_75t_R,BUFx8_ASAP7_75t_R,SDFHx1_ASAP7_75t_R

.PHONY: speed-spare-plan
speed-spare-plan:
	python3 scripts/spare_plan.py --settings $(SPARE_SETTINGS) --platform $(PLATFORM_DIR) \
	  --def hase_lane=$(SPEED_DIR)/hase_lane/results/10_final.def --def hase_gbx=$(SPEED_DIR)/hase_gbx/results/10_final.def \
	  --lef $(SPEED_DIR)/hase_lane/abstract/hase_lane.lef \
	  --slack hase_lane=$(SPEED_SLACK_hase_lane) --slack hase_gbx=$(SPEED_SLACK_hase_gbx) \
	  --path hase_lane=$(SPEED_PATH_hase_lane) --path hase_gbx=$(SPEED_PATH_hase_gbx)
