# ============================================================================
# eco5.mk : ECO 5, the reset repair, on the top of every build
# ============================================================================
# make eco5-source BUILD=base|speed|compact|lp   the build's patched copy
# make eco5-final BUILD=...                      its top, synthesis to GDS
# make eco5-stage BUILD=... STAGE=...            up to one stage
# make eco5-layout                               the tops of all four builds
#
# ECO 5 changes the top's RTL and constraints alone, so each build keeps its
# routed partition and lays out a new top in the footprint of its shipped
# one: the same die, ports, pins and pin order.

ECO5_DIR         := build/eco5
ECO5_BUILDS      := base speed compact lp
ECO5_THREADS     ?= $(NUM_THREADS)
ECO5_OWN_PATCHES := eco/eco5_resets.patch eco/eco5_constraints.patch $(wildcard eco/eco5_bench.patch)
BUILD            ?= base

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# Per build: the released files and patches of its copy, the folder of its
# partition, the settings of its top, its shipped layouts and, for the speed
# grade, its clock periods. The shipped tops of the base grade, the speed
# grade and the low-power release share release 1.4's footprint, which the
# speed grade's settings keep. The compact derivative's is written from its
# own layouts.
ECO5_RELEASED_base     := $(ECO3_RELEASED) $(wildcard constraints/hase_lane_*.sdc)
ECO5_PATCHES_base      := $(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO5_OWN_PATCHES)
ECO5_PARTITION_base    := $(ECO4_DIR)
ECO5_SETTINGS_base     := flow/eco5
ECO5_LANE_SETTINGS_base := flow
ECO5_SHIPPED_base      := $(ECO4_DIR)
ECO5_FOOTPRINT_base    := $(SPEED_FOOTPRINT)
ECO5_SDC_base          := constraints

ECO5_RELEASED_speed    := $(ECO3_RELEASED) $(wildcard constraints/speed/*)
ECO5_PATCHES_speed     := $(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO5_OWN_PATCHES) eco/eco5_speed_constraints.patch
ECO5_PARTITION_speed   := $(SPEED_DIR)
ECO5_SETTINGS_speed    := $(SPEED_SETTINGS)
ECO5_SHIPPED_speed     := $(SPEED_DIR)
ECO5_FOOTPRINT_speed   := $(SPEED_FOOTPRINT)
ECO5_SDC_speed         := constraints/speed
ECO5_CLOCKS_speed      := $(SPEED_CLOCKS)

ECO5_RELEASED_compact  := $(COMPACT_RELEASED)
ECO5_PATCHES_compact   := $(COMPACT_PATCHES) $(ECO5_OWN_PATCHES)
ECO5_PARTITION_compact := $(COMPACT_DIR)
ECO5_SETTINGS_compact  := $(COMPACT_SETTINGS)
ECO5_SHIPPED_compact   := $(COMPACT_DIR)
ECO5_FOOTPRINT_compact := $(ECO5_DIR)/compact/footprint
ECO5_SDC_compact       := constraints

ECO5_RELEASED_lp       := $(LP_RELEASED)
ECO5_PATCHES_lp        := $(LP_PATCHES) $(ECO5_OWN_PATCHES)
ECO5_PARTITION_lp      := $(LP_DIR)
ECO5_SETTINGS_lp       := $(LP_SETTINGS)
ECO5_SHIPPED_lp        := $(LP_DIR)
ECO5_FOOTPRINT_lp      := $(SPEED_FOOTPRINT)
ECO5_SDC_lp            := constraints

ifeq ($(filter $(BUILD),$(ECO5_BUILDS)),)
$(error BUILD must be one of $(ECO5_BUILDS))
endif

ECO5_BUILD_DIR   := $(ECO5_DIR)/$(BUILD)
ECO5_SOURCE_DIR  := $(ECO5_BUILD_DIR)/src
ECO5_SDC_DIR     := $(ECO5_SOURCE_DIR)/$(ECO5_SDC_$(BUILD))
ECO5_TOP_DIR     := $(ECO5_BUILD_DIR)/hase_gbx
ECO5_FOOTPRINT   := $(ECO5_FOOTPRINT_$(BUILD))
ECO5_RTL          = $(filter-out $(filter-out $(ECO5_SOURCE_DIR)/rtl/lane/hase_lane.sv, \
                      $(wildcard $(ECO5_SOURCE_DIR)/rtl/lane/*.sv)),$(call json_files,$(ECO5_SOURCE_DIR)/hase_gbx.json))

# The partition's views are taken as its build left them. Spares are
# topped up after the power sizing wherever the settings size for power.
ECO5_LAYOUT = $(MAKE) --no-print-directory -f flow/layout.mk LEVEL=hase_gbx BUILD_DIR=$(ECO5_PARTITION_$(BUILD)) \
                LAYOUT_DIR=$(ECO5_TOP_DIR) NETLIST=$(ECO5_TOP_DIR)/synth/1_synth.v \
                SDC_DIR=$(ECO5_SDC_DIR) SDC_FILE=$(ECO5_SDC_DIR)/hase_gbx_func.sdc \
                SETTINGS_DIR=$(ECO5_SETTINGS_$(BUILD)) SETTINGS=$(ECO5_SETTINGS_$(BUILD))/hase_gbx/settings.tcl \
                FOOTPRINT_DIR=$(ECO5_FOOTPRINT) FOOTPRINT_LEVELS=hase_gbx PIN_ORDER_DIR=$(ECO5_FOOTPRINT) \
                PARTITION_VIEWS_FIXED=1 SPARES=1 SPARE_TOPUP_AFTER_POWER=1 NUM_THREADS=$(ECO5_THREADS) \
                ECO4_SETTINGS=flow/eco5/power_settings.tcl ECO4_SETTINGS_SOURCED=flow/eco4_settings.tcl \
                PNR_RUN='$(PNR_RUN)' FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: eco5-source eco5-synth eco5-footprint eco5-stage eco5-final eco5-layout FORCE_ECO5

FORCE_ECO5:

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The list of patches is a prerequisite too, so that a patch added to it
# makes the copy again.
$(ECO5_BUILD_DIR)/patches.txt: FORCE_ECO5
	@mkdir -p $(@D)
	@echo $(ECO5_PATCHES_$(BUILD)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco5-source: $(ECO5_SOURCE_DIR)/hase_gbx.json

$(ECO5_SOURCE_DIR)/hase_gbx.json: $(ECO5_BUILD_DIR)/patches.txt $(ECO5_PATCHES_$(BUILD)) $(ECO5_RELEASED_$(BUILD)) \
                                  scripts/eco_design.py scripts/speed_clocks.py
	$(call eco_copy,$(ECO5_SOURCE_DIR),$(ECO5_PATCHES_$(BUILD)),$(ECO5_RELEASED_$(BUILD)))
	python3 scripts/speed_clocks.py $(ECO5_CLOCKS_$(BUILD)) --design $(ECO5_SOURCE_DIR)/hase_lane.json \
	  --out $(ECO5_SOURCE_DIR)/hase_lane.json --sdc-dir $(ECO5_SDC_DIR) \
	  --settings-dir $(or $(ECO5_LANE_SETTINGS_$(BUILD)),$(ECO5_SETTINGS_$(BUILD)))
	python3 scripts/speed_clocks.py $(ECO5_CLOCKS_$(BUILD)) --design $(ECO5_SOURCE_DIR)/hase_gbx.json \
	  --out $(ECO5_SOURCE_DIR)/hase_gbx.json --sdc-dir $(ECO5_SDC_DIR) --settings-dir $(ECO5_SETTINGS_$(BUILD))

# ----------------------------------------------------------------------------
# Footprint of the compact derivative
# ----------------------------------------------------------------------------
# Both levels' outlines and pins, from its routed layouts
ECO5_COMPACT_FOOTPRINTS := $(foreach level,hase_lane hase_gbx,$(ECO5_FOOTPRINT_compact)/$(level)_footprint.def)

$(ECO5_COMPACT_FOOTPRINTS): $(ECO5_FOOTPRINT_compact)/%_footprint.def: $(COMPACT_DIR)/%/results/10_final.def scripts/footprint_def.py
	@mkdir -p $(@D)
	python3 scripts/footprint_def.py $< $@

eco5-footprint: $(if $(filter compact,$(BUILD)),$(ECO5_COMPACT_FOOTPRINTS))

# ----------------------------------------------------------------------------
# Synthesis and layout of the top
# ----------------------------------------------------------------------------
eco5-synth: eco5-source
	$(MAKE) --no-print-directory synth LEVEL=hase_gbx SYNTH_DIR=$(ECO5_TOP_DIR)/synth \
	  RTL_FILES_hase_gbx='$(strip $(ECO5_RTL))' FUNC_SDC=$(ECO5_SDC_DIR)/hase_gbx_func.sdc \
	  NUM_THREADS=$(ECO5_THREADS)

# One stage and those before it, such as make eco5-stage BUILD=lp
# STAGE=place_detail
eco5-stage: eco5-synth eco5-footprint
	$(ECO5_LAYOUT) $(STAGE)

eco5-final: eco5-synth eco5-footprint
	$(ECO5_LAYOUT) final

eco5-layout:
	@for build in $(ECO5_BUILDS); do \
	  $(MAKE) --no-print-directory eco5-final BUILD=$$build || exit 1; \
	done

# ============================================================================
# Sign-off settings, checks and pictures of the new tops
# ============================================================================
ECO5_LANE_CONFIG_base    := signoff/hase_lane_eco5.toml
ECO5_LANE_CONFIG_speed   := signoff/hase_lane_speed.toml
ECO5_LANE_CONFIG_compact := signoff/hase_lane_compact.toml
ECO5_LANE_CONFIG_lp      := signoff/hase_lane_lp.toml
ECO5_TOP_CONFIG_base     := signoff/hase_gbx_eco5.toml
ECO5_TOP_CONFIG_speed    := signoff/hase_gbx_speed_eco5.toml
ECO5_TOP_CONFIG_compact  := signoff/hase_gbx_compact_eco5.toml
ECO5_TOP_CONFIG_lp       := signoff/hase_gbx_lp_eco5.toml

ECO5_LANE_DIR   := $(ECO5_PARTITION_$(BUILD))/hase_lane
ECO5_LANE_LEF   := $(ECO5_LANE_DIR)/abstract/hase_lane.lef
ECO5_SPARE_LEFS  = $(KIT_LEFS) $(ECO5_LANE_LEF)

.PHONY: eco5-power-sources eco5-check-floorplan eco5-spare-check eco5-spare-check-bad eco5-pictures eco5-ir-maps

# The bumps and the grid are the shipped top's, so the feed points of the
# new grid stage equal those in the configuration.
eco5-power-sources:
	python3 $(SCRIPTS)/power_sources.py --level hase_gbx $(ECO5_TOP_DIR)/results/power_sources.toml $(ECO5_TOP_CONFIG_$(BUILD))

# The floorplan check reads the routed top before fill. Spare flip-flops
# join no scan chain.
eco5-check-floorplan:
	$(ECO5_LAYOUT) check-floorplan FLOORPLAN_PLACED=$(ECO5_TOP_DIR)/results/8_1_eco.def \
	  FLOORPLAN_SPARES=$(SPEED_SPARE_PREFIX) FLOORPLAN_LEFS=$(ECO5_LANE_LEF) \
	  BUMP_CONFIG=$(ECO5_TOP_CONFIG_$(BUILD)) PARTITION_FEED_CONFIG=$(ECO5_LANE_CONFIG_$(BUILD)) \
	  PARTITION_FEED_LAYOUT=$(ECO5_LANE_DIR)/results/10_final.def

eco5-spare-check:
	$(MAKE) --no-print-directory spare-check LEVEL=hase_gbx SPARE_CHECK_DEF=$(ECO5_TOP_DIR)/results/10_final.def \
	  SPARE_CHECK_LEFS='$(ECO5_SPARE_LEFS)'

eco5-spare-check-bad:
	$(MAKE) --no-print-directory spare-check-bad LEVEL=hase_gbx SPARE_CHECK_DEF=$(ECO5_TOP_DIR)/results/10_final.def \
	  SPARE_CHECK_LEFS='$(ECO5_SPARE_LEFS)' SPARE_LEVEL_DIR=$(ECO5_TOP_DIR)/spare_check

eco5-pictures:
	$(ECO5_LAYOUT) layout-picture routed-picture PICTURE_NAME=hase_gbx_eco5_$(BUILD)

# Drop maps of the build's top, its partition and the flat sum from the
# whole sign-off runs, written as doc/images/*_ir_{vdd,vss}_eco5_BUILD.png.
# The base grade's partition is signed off under the new top in a folder of
# its own, as in the sign-off script.
ECO5_LANE_SIGNOFF = $(if $(filter base,$(BUILD)),$(ECO5_DIR)/base/hase_lane_signoff,$(ECO5_LANE_DIR)/signoff)

eco5-ir-maps:
	$(MAKE) --no-print-directory ir-maps IR_MAP_TAG=eco5_$(BUILD) \
	  IR_MAP_TOP=$(ECO5_TOP_DIR)/signoff/ir IR_MAP_PARTITION=$(ECO5_LANE_SIGNOFF)/ir \
	  IR_MAP_TOP_DEF=$(ECO5_TOP_DIR)/results/10_final.def IR_MAP_BUMPS=$(ECO5_TOP_DIR)/results/bumps.csv \
	  IR_MAP_PARTITION_DEF=$(ECO5_LANE_DIR)/results/10_final.def IR_MAP_WORK=build/ir_maps/eco5_$(BUILD)
