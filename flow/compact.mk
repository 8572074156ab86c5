# ============================================================================
# compact.mk : the compact derivative, synthesis to GDS at both levels
# ============================================================================
# make compact-final LEVEL=hase_lane|hase_gbx   synthesis, layout, views
# make compact-layout                           the partition, then the top
# make signoff-compact                          both levels signed off

COMPACT_DIR       := build/compact
COMPACT_SETTINGS  := flow/compact
COMPACT_THREADS   ?= $(NUM_THREADS)

# Release 1.3's function at the base clocks: the released sources with
# ECO 1's and ECO 3's patches, and the constraints of both levels, in a
# copy of the derivative's own
COMPACT_SOURCE_DIR := $(COMPACT_DIR)/src
COMPACT_SDC_DIR    := $(COMPACT_SOURCE_DIR)/constraints
COMPACT_PATCHES    := $(ECO1_PATCHES) $(ECO3_PATCHES)
COMPACT_RELEASED   := $(ECO3_RELEASED) $(wildcard constraints/hase_lane_*.sdc)
COMPACT_RTL_hase_lane = $(call json_files,$(COMPACT_SOURCE_DIR)/hase_lane.json)
COMPACT_RTL_hase_gbx  = $(filter-out $(filter-out $(COMPACT_SOURCE_DIR)/rtl/lane/hase_lane.sv, \
                          $(wildcard $(COMPACT_SOURCE_DIR)/rtl/lane/*.sv)),$(call json_files,$(COMPACT_SOURCE_DIR)/hase_gbx.json))

# The outline comes from the derivative's utilization. The pins keep
# release 1.4's order on each edge, read from the speed grade's copies of
# release 1.4's footprints.
COMPACT_PIN_ORDER := $(SPEED_FOOTPRINT)

COMPACT_LAYOUT = $(MAKE) --no-print-directory -f flow/layout.mk LEVEL=$(LEVEL) BUILD_DIR=$(COMPACT_DIR) \
                   LAYOUT_DIR=$(COMPACT_DIR)/$(LEVEL) NETLIST=$(COMPACT_DIR)/$(LEVEL)/synth/1_synth.v \
                   SDC_DIR=$(COMPACT_SDC_DIR) SDC_FILE=$(COMPACT_SDC_DIR)/$(LEVEL)_func.sdc \
                   SETTINGS_DIR=$(COMPACT_SETTINGS) SETTINGS=$(COMPACT_SETTINGS)/$(LEVEL)/settings.tcl \
                   FOOTPRINT_DIR= PIN_ORDER_DIR=$(COMPACT_PIN_ORDER) SPARES=1 NUM_THREADS=$(COMPACT_THREADS) \
                   PNR_RUN='$(PNR_RUN)' FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: compact-source compact-synth compact-final compact-layout compact-stage

compact-source: $(COMPACT_SOURCE_DIR)/hase_gbx.json

$(COMPACT_SOURCE_DIR)/hase_gbx.json: $(COMPACT_PATCHES) $(COMPACT_RELEASED) scripts/eco_design.py scripts/speed_clocks.py
	$(call eco_copy,$(COMPACT_SOURCE_DIR),$(COMPACT_PATCHES),$(COMPACT_RELEASED))
	@for level in hase_lane hase_gbx; do \
	  python3 scripts/speed_clocks.py --design $(COMPACT_SOURCE_DIR)/$$level.json --out $(COMPACT_SOURCE_DIR)/$$level.json \
	    --sdc-dir $(COMPACT_SDC_DIR) --settings-dir $(COMPACT_SETTINGS) || exit 1; \
	done

compact-synth: compact-source
	$(MAKE) --no-print-directory synth LEVEL=$(LEVEL) SYNTH_DIR=$(COMPACT_DIR)/$(LEVEL)/synth \
	  RTL_FILES_$(LEVEL)='$(strip $(COMPACT_RTL_$(LEVEL)))' FUNC_SDC=$(COMPACT_SDC_DIR)/$(LEVEL)_func.sdc \
	  NUM_THREADS=$(COMPACT_THREADS)

# One stage and those before it, such as make compact-stage LEVEL=hase_lane
# STAGE=place_detail
compact-stage: compact-synth
	$(COMPACT_LAYOUT) $(STAGE)

COMPACT_FINAL_hase_lane := final abstract
COMPACT_FINAL_hase_gbx  := final

compact-final: compact-synth
	$(COMPACT_LAYOUT) $(COMPACT_FINAL_$(LEVEL))

compact-layout:
	$(MAKE) --no-print-directory compact-final LEVEL=hase_lane
	$(MAKE) --no-print-directory compact-final LEVEL=hase_gbx

# ============================================================================
# Sign-off settings, checks and pictures of the derivative
# ============================================================================
# The feed points of both levels come from the derivative's grid stage at
# the top, whose bumps are laid anew on its outline.
COMPACT_POWER_SOURCES_hase_lane := $(COMPACT_DIR)/hase_gbx/results/partition_sources.toml
COMPACT_POWER_SOURCES_hase_gbx  := $(COMPACT_DIR)/hase_gbx/results/power_sources.toml

.PHONY: compact-power-sources compact-check-floorplan compact-pictures signoff-compact

compact-power-sources:
	python3 $(SCRIPTS)/power_sources.py --level $(LEVEL) $(COMPACT_POWER_SOURCES_$(LEVEL)) signoff/$(LEVEL)_compact.toml

# The floorplan check counts every cell into the placed utilization, so it
# reads the routed level before fill. Spare flip-flops join no scan chain.
COMPACT_FLOORPLAN_hase_gbx = FLOORPLAN_LEFS=$(COMPACT_DIR)/hase_lane/abstract/hase_lane.lef \
                             BUMP_CONFIG=signoff/hase_gbx_compact.toml PARTITION_FEED_CONFIG=signoff/hase_lane_compact.toml \
                             PARTITION_FEED_LAYOUT=$(COMPACT_DIR)/hase_lane/results/10_final.def

compact-check-floorplan:
	$(COMPACT_LAYOUT) check-floorplan FLOORPLAN_PLACED=$(COMPACT_DIR)/$(LEVEL)/results/8_1_eco.def \
	  FLOORPLAN_SPARES=$(SPEED_SPARE_PREFIX) $(COMPACT_FLOORPLAN_$(LEVEL))

compact-pictures:
	$(COMPACT_LAYOUT) layout-picture routed-picture congestion-picture PICTURE_NAME=$(LEVEL)_compact

# Release 1.4 first, whose layouts give the pin order and the frozen
# check's start, then the derivative and its own checks
signoff-compact:
	bash scripts/signoff.sh compact

# The spare check against the plan, with the derivative's partition
# abstract at the top, and its bad cases in the derivative's folder
COMPACT_SPARE_LEFS = $(KIT_LEFS) $(if $(filter hase_gbx,$(LEVEL)),$(COMPACT_DIR)/hase_lane/abstract/hase_lane.lef)

.PHONY: compact-spare-check compact-spare-check-bad

compact-spare-check:
	$(MAKE) --no-print-directory spare-check LEVEL=$(LEVEL) SPARE_CHECK_DEF=$(COMPACT_DIR)/$(LEVEL)/results/10_final.def \
	  SPARE_CHECK_LEFS='$(COMPACT_SPARE_LEFS)'

compact-spare-check-bad:
	$(MAKE) --no-print-directory spare-check-bad LEVEL=$(LEVEL) SPARE_CHECK_DEF=$(COMPACT_DIR)/$(LEVEL)/results/10_final.def \
	  SPARE_CHECK_LEFS='$(COMPACT_SPARE_LEFS)' SPARE_LEVEL_DIR=$(COMPACT_DIR)/$(LEVEL)/spare_check
