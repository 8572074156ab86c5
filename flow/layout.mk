# ============================================================================
# layout.mk : floorplan to detailed placement, one checkpoint a stage
# ============================================================================

LEVEL        ?= hase_lane
NUM_THREADS  ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST      ?= build/$(LEVEL)/synth/1_synth.v
SDC_FILE     ?= constraints/$(LEVEL)_func.sdc
PICTURE_SIZE ?= 800

BUILD_DIR    := build
LAYOUT_DIR   ?= $(BUILD_DIR)/$(LEVEL)
RESULTS_DIR  := $(LAYOUT_DIR)/results
REPORTS_DIR  := $(LAYOUT_DIR)/reports
LOGS_DIR     := $(LAYOUT_DIR)/logs
ABSTRACT_DIR := $(LAYOUT_DIR)/abstract
SETTINGS     ?= flow/$(LEVEL)/settings.tcl
SCRIPTS      := flow/scripts
LAYOUT_MK    := $(lastword $(MAKEFILE_LIST))

export LEVEL NUM_THREADS PLATFORM_DIR NETLIST SDC_FILE RESULTS_DIR REPORTS_DIR BUILD_DIR
export LEVEL_SETTINGS := $(SETTINGS)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The top places hardened partitions, whose abstracts and timing views come
# from their own layout. The top's floorplan stacks them and has a script of
# its own, while the later stages serve both levels.
PARTITIONS_hase_gbx       := hase_lane
FLOORPLAN_SCRIPT_hase_gbx := floorplan_top

PARTITIONS       := $(PARTITIONS_$(LEVEL))
FLOORPLAN_SCRIPT := $(or $(FLOORPLAN_SCRIPT_$(LEVEL)),floorplan)

# Corners of the timing views; the first is the setup corner
ABSTRACT_CORNERS := SS FF TT
ABSTRACT_SOURCE  := 5_place_detail
lower             = $(shell echo $(1) | tr A-Z a-z)
abstract_views    = $(BUILD_DIR)/$(1)/abstract/$(1).lef \
                    $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD_DIR)/$(1)/abstract/$(1)_$(call lower,$(corner)).lib)
PARTITION_VIEWS  := $(foreach partition,$(PARTITIONS),$(call abstract_views,$(partition)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes. Each .inputs file
# holds their hashes and is rewritten only when one differs, so dates of
# unchanged files never start a stage. The constraints and the partitions'
# views are not kept in a checkpoint, so every stage hashes them.
LAYOUT_STAGES := 1_floorplan 2_pdn 3_scan 4_place_global 5_place_detail

STAGE_INPUTS_1_floorplan      := $(NETLIST)
STAGE_INPUTS_2_pdn            := $(RESULTS_DIR)/1_floorplan.odb
STAGE_INPUTS_3_scan           := $(RESULTS_DIR)/2_pdn.odb
STAGE_INPUTS_4_place_global   := $(RESULTS_DIR)/3_scan.odb
STAGE_INPUTS_5_place_detail   := $(RESULTS_DIR)/4_place_global.odb

STAGE_SCRIPT_1_floorplan      := $(FLOORPLAN_SCRIPT)
STAGE_SCRIPT_2_pdn            := pdn
STAGE_SCRIPT_3_scan           := scan
STAGE_SCRIPT_4_place_global   := place_global
STAGE_SCRIPT_5_place_detail   := place_detail

.PHONY: floorplan pdn scan place_global place_detail abstract layout-picture \
        check-floorplan check-floorplan-bad clean-layout FORCE_LAYOUT

floorplan:    $(RESULTS_DIR)/1_floorplan.odb
pdn:          $(RESULTS_DIR)/2_pdn.odb
scan:         $(RESULTS_DIR)/3_scan.odb
place_global: $(RESULTS_DIR)/4_place_global.odb
place_detail: $(RESULTS_DIR)/5_place_detail.odb

$(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR) $(ABSTRACT_DIR):
	mkdir -p $@

define layout_stage
$(LAYOUT_DIR)/$(1).inputs: $(STAGE_INPUTS_$(1)) $(SDC_FILE) $(PARTITION_VIEWS) FORCE_LAYOUT | $(RESULTS_DIR)
	@sha256sum $(STAGE_INPUTS_$(1)) $(SDC_FILE) $(PARTITION_VIEWS) $(SETTINGS) $(SCRIPTS)/common.tcl \
	  $(SCRIPTS)/$(STAGE_SCRIPT_$(1)).tcl > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(RESULTS_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs | $(REPORTS_DIR) $(LOGS_DIR)
	$$(if $$(PNR_RUN),,$$(error PNR_RUN is not set: include the tools' make file))
	$$(PNR_RUN) $(SCRIPTS)/$(STAGE_SCRIPT_$(1)).tcl > $(LOGS_DIR)/$(1).log 2>&1 || \
	  (tail -n 30 $(LOGS_DIR)/$(1).log; exit 1)
	@grep -hE '^(clock +worst|clk_)' $(REPORTS_DIR)/$(1).rpt || true
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

FORCE_LAYOUT:

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# A partition's LEF abstract and one timing view a corner, each corner in a
# session of its own and from its constraints without driving cells.
abstract: $(ABSTRACT_DIR)/$(LEVEL).lef

$(LAYOUT_DIR)/6_abstract.inputs: $(RESULTS_DIR)/$(ABSTRACT_SOURCE).odb $(SDC_FILE) FORCE_LAYOUT | $(ABSTRACT_DIR)
	@sha256sum $(RESULTS_DIR)/$(ABSTRACT_SOURCE).odb $(SDC_FILE) $(SETTINGS) $(SCRIPTS)/common.tcl \
	  $(SCRIPTS)/abstract.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(call abstract_views,$(LEVEL)) &: $(LAYOUT_DIR)/6_abstract.inputs | $(LOGS_DIR)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	@set -e; first=1; for corner in $(ABSTRACT_CORNERS); do \
	  echo "abstract $(LEVEL) $$corner"; \
	  LIB_CORNER=$$corner ABSTRACT_LEF=$$first ABSTRACT_DIR=$(ABSTRACT_DIR) SDC_NO_DRIVERS=1 \
	    ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(PNR_RUN) $(SCRIPTS)/abstract.tcl \
	    > $(LOGS_DIR)/6_abstract_$$corner.log 2>&1 || \
	    (tail -n 30 $(LOGS_DIR)/6_abstract_$$corner.log; exit 1); \
	  first=0; \
	done

# The top asks each partition's own flow for its views. Every level's
# variables are given again, so that none of the top's reach the partition.
ifneq ($(PARTITIONS),)
$(PARTITION_VIEWS) &: FORCE_LAYOUT
	$(foreach partition,$(PARTITIONS),$(MAKE) --no-print-directory -f $(LAYOUT_MK) abstract \
	  LEVEL=$(partition) NETLIST=$(BUILD_DIR)/$(partition)/synth/1_synth.v \
	  SDC_FILE=constraints/$(partition)_func.sdc LAYOUT_DIR=$(BUILD_DIR)/$(partition) \
	  SETTINGS=flow/$(partition)/settings.tcl PNR_RUN='$(PNR_RUN)' &&) true
endif

# ----------------------------------------------------------------------------
# Picture of the placed level
# ----------------------------------------------------------------------------
# The partition shows its M5 and M6 straps. At the top's scale straps would
# hide the cells.
PICTURE_STRAPS_hase_lane := M5 M6
PICTURE_STRAPS           := $(PICTURE_STRAPS_$(LEVEL))

doc/images/$(LEVEL)_placed.png: $(RESULTS_DIR)/5_place_detail.odb $(SCRIPTS)/picture.py | $(LOGS_DIR)
	mkdir -p $(dir $@)
	PICTURE_DEF=$(RESULTS_DIR)/5_place_detail.def PICTURE_FILE=$@ PICTURE_SIZE=$(PICTURE_SIZE) \
	  PICTURE_LEFS='$(filter %.lef,$(PARTITION_VIEWS))' PICTURE_STRAPS='$(PICTURE_STRAPS)' \
	  klayout -zz -r $(SCRIPTS)/picture.py > $(LOGS_DIR)/picture.log 2>&1

layout-picture: doc/images/$(LEVEL)_placed.png

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
FLOORPLAN_CHECK := python3 checks/floorplan_targets.py --platform $(PLATFORM_DIR) \
                   $(foreach lef,$(filter %.lef,$(PARTITION_VIEWS)),--lef $(lef))

check-floorplan: $(RESULTS_DIR)/5_place_detail.odb
	$(FLOORPLAN_CHECK) --settings $(SETTINGS) \
	  --floorplan $(RESULTS_DIR)/1_floorplan.def --placed $(RESULTS_DIR)/5_place_detail.def

# Each level's bad case must be rejected, and for the faults that it was
# made with.
BAD_FLOORPLAN_hase_lane := tests/cases/floorplan_bad.def
BAD_FAULTS_hase_lane    := orientation 'pin side'
BAD_FLOORPLAN_hase_gbx  := tests/cases/floorplan_top_bad.def
BAD_FAULTS_hase_gbx     := 'partition order' 'partition channel' orientation 'pin side' 'routing layers' 'scan chain'

check-floorplan-bad: | $(LOGS_DIR)
	@if $(FLOORPLAN_CHECK) --settings $(SETTINGS) \
	    --floorplan $(BAD_FLOORPLAN_$(LEVEL)) --placed $(BAD_FLOORPLAN_$(LEVEL)) \
	    > $(LOGS_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "bad floorplan was accepted"; exit 1; fi
	@for fault in $(BAD_FAULTS_$(LEVEL)); do \
	  grep -q "^FAIL.*$$fault" $(LOGS_DIR)/check_floorplan_bad.log || \
	    { echo "bad floorplan not rejected for $$fault"; exit 1; }; \
	done
	@echo "bad floorplan rejected"

clean-layout:
	rm -rf $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR) $(ABSTRACT_DIR) $(LAYOUT_DIR)/*.inputs
