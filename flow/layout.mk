# ============================================================================
# layout.mk : floorplan to GDS, one checkpoint a stage
# ============================================================================

LEVEL        ?= hase_lane
NUM_THREADS  ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_DIR      ?= constraints
SETTINGS_DIR ?= flow
NETLIST      ?= $(BUILD_DIR)/$(LEVEL)/synth/1_synth.v
SDC_FILE     ?= $(SDC_DIR)/$(LEVEL)_func.sdc
PICTURE_SIZE ?= 800
PICTURE_NAME ?= $(LEVEL)

BUILD_DIR    ?= build
LAYOUT_DIR   ?= $(BUILD_DIR)/$(LEVEL)
RESULTS_DIR  := $(LAYOUT_DIR)/results
REPORTS_DIR  := $(LAYOUT_DIR)/reports
LOGS_DIR     := $(LAYOUT_DIR)/logs
ABSTRACT_DIR := $(LAYOUT_DIR)/abstract
SETTINGS     ?= $(SETTINGS_DIR)/$(LEVEL)/settings.tcl
# files that the constraints source, such as a grade's clock periods
SDC_SOURCES  := $(wildcard $(SDC_DIR)/clocks.tcl)
SCRIPTS      := flow/scripts
LAYOUT_MK    := $(lastword $(MAKEFILE_LIST))

export LEVEL NUM_THREADS PLATFORM_DIR NETLIST SDC_FILE RESULTS_DIR REPORTS_DIR BUILD_DIR
export LEVEL_SETTINGS := $(SETTINGS)

# Footprint: a folder of LEVEL_footprint.def files, each the outline and
# pins of another layout, which the floorplan takes over in place of those
# it would derive. FOOTPRINT_LEVELS limits it to some levels.
FOOTPRINT_DIR    ?=
FOOTPRINT_LEVELS ?= hase_lane hase_gbx
FOOTPRINT_DEF    := $(if $(and $(FOOTPRINT_DIR),$(filter $(LEVEL),$(FOOTPRINT_LEVELS))),$(FOOTPRINT_DIR)/$(LEVEL)_footprint.def)
export FOOTPRINT_DEF

# Pin order: a folder of LEVEL_footprint.def files whose pins the floorplan
# keeps in order on each edge of its own outline
PIN_ORDER_DIR ?=
PIN_ORDER_DEF := $(if $(PIN_ORDER_DIR),$(PIN_ORDER_DIR)/$(LEVEL)_footprint.def)
export PIN_ORDER_DEF

# Spare groups: SPARES=1 places and ties them at detailed placement
SPARES          ?=
SPARE_SETTINGS  ?= flow/spares.tsv

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The top places hardened partitions, whose abstracts and timing views come
# from their own layout. The top's floorplan stacks them, and its clock tree
# clocks their pins early, so both have scripts of their own, while the
# other stages serve both levels.
PARTITIONS_hase_gbx       := hase_lane
FLOORPLAN_SCRIPT_hase_gbx := floorplan_top
CTS_SCRIPT_hase_gbx       := cts_top

PARTITIONS       := $(PARTITIONS_$(LEVEL))
FLOORPLAN_SCRIPT := $(or $(FLOORPLAN_SCRIPT_$(LEVEL)),floorplan)
CTS_SCRIPT       := $(or $(CTS_SCRIPT_$(LEVEL)),cts)

# Corners of the timing views; the first is the setup corner
ABSTRACT_CORNERS := SS FF TT
ABSTRACT_SOURCE  := 10_final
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
LAYOUT_STAGES := 1_floorplan 2_pdn 3_scan 4_place_global 5_place_detail \
                 6_cts 7_route_global 8_route_detail 8_1_eco 9_fill 10_final

STAGE_INPUTS_1_floorplan      := $(NETLIST) $(FOOTPRINT_DEF) $(PIN_ORDER_DEF)
STAGE_INPUTS_2_pdn            := $(RESULTS_DIR)/1_floorplan.odb
STAGE_INPUTS_3_scan           := $(RESULTS_DIR)/2_pdn.odb
STAGE_INPUTS_4_place_global   := $(RESULTS_DIR)/3_scan.odb
STAGE_INPUTS_5_place_detail   := $(RESULTS_DIR)/4_place_global.odb
STAGE_INPUTS_6_cts            := $(RESULTS_DIR)/5_place_detail.odb
STAGE_INPUTS_7_route_global   := $(RESULTS_DIR)/6_cts.odb
STAGE_INPUTS_8_route_detail   := $(RESULTS_DIR)/7_route_global.odb
STAGE_INPUTS_8_1_eco          := $(RESULTS_DIR)/8_route_detail.odb
STAGE_INPUTS_9_fill           := $(RESULTS_DIR)/8_1_eco.odb
STAGE_INPUTS_10_final         := $(RESULTS_DIR)/9_fill.odb

STAGE_SCRIPT_1_floorplan      := $(FLOORPLAN_SCRIPT)
STAGE_SCRIPT_2_pdn            := pdn
STAGE_SCRIPT_3_scan           := scan
STAGE_SCRIPT_4_place_global   := place_global
STAGE_SCRIPT_5_place_detail   := place_detail
STAGE_SCRIPT_6_cts            := $(CTS_SCRIPT)
STAGE_SCRIPT_7_route_global   := route_global
STAGE_SCRIPT_8_route_detail   := route_detail
STAGE_SCRIPT_8_1_eco          := eco
STAGE_SCRIPT_9_fill           := fill
STAGE_SCRIPT_10_final         := final

# scripts of the tools' own that a stage sources, and further constraints
STAGE_HOOKS_8_route_detail    := $(ROUTED_REPAIR_SCRIPT)
STAGE_HOOKS_8_1_eco           := $(SDC_DIR)/$(LEVEL)_shift.sdc

# With spares, detailed placement finds their free sites on its legal
# rows and places and ties the groups there, so that the tree, the repairs
# and the router work around them. After detailed routing a top-up stage
# adds a group beside any cell that the repairs put beyond the groups'
# reach, such as a buffer in a channel between partitions.
SPARE_STAGE_LEFS = $(KIT_LEFS) $(filter %.lef,$(PARTITION_VIEWS))
SPARE_SITES_TOOL = python3 $(SCRIPTS)/spare_sites.py --settings $(SPARE_SETTINGS) --level $(LEVEL) \
                   $(foreach lef,$(SPARE_STAGE_LEFS),--lef $(lef))
ifneq ($(SPARES),)
STAGE_HOOKS_5_place_detail    := $(SPARE_SETTINGS) $(SCRIPTS)/spare_sites.py checks/spare_settings.py \
                                 $(SCRIPTS)/spare_cells.tcl
export SPARE_SITES_COMMAND = $(SPARE_SITES_TOOL) --share-at-final
LAYOUT_STAGES := $(subst 8_route_detail,8_route_detail 8_0_spares,$(LAYOUT_STAGES))
STAGE_INPUTS_8_0_spares       := $(RESULTS_DIR)/8_route_detail.odb
STAGE_INPUTS_8_1_eco          := $(RESULTS_DIR)/8_0_spares.odb
STAGE_SCRIPT_8_0_spares       := spare_topup
STAGE_HOOKS_8_0_spares        := $(SPARE_SETTINGS) $(SCRIPTS)/spare_sites.py checks/spare_settings.py \
                                 $(SCRIPTS)/spare_cells.tcl $(SCRIPTS)/eco_report.tcl
endif
ECO_FIRST_SOURCE := $(if $(SPARES),8_0_spares,8_route_detail)

# Power recovery: a level whose settings hold 'set power_recovery 1' is
# sized into its slack with ECO 4's stage and settings before the ECO
# stage, which then mends what sizing left in either mode.
POWER_RECOVERY  := $(shell awk '$$1 == "set" && $$2 == "power_recovery" {print $$3}' $(SETTINGS))
ECO4_SETTINGS   ?= flow/eco4_settings.tcl
# settings that ECO4_SETTINGS sources, hashed with it
ECO4_SETTINGS_SOURCED ?=
ifeq ($(POWER_RECOVERY),1)
LAYOUT_STAGES := $(subst 8_1_eco,8_0_power 8_1_eco,$(LAYOUT_STAGES))
STAGE_INPUTS_8_0_power        := $(RESULTS_DIR)/$(ECO_FIRST_SOURCE).odb
STAGE_INPUTS_8_1_eco          := $(RESULTS_DIR)/8_0_power.odb
STAGE_SCRIPT_8_0_power        := eco4_size
STAGE_HOOKS_8_0_power         := $(ECO4_SETTINGS) $(ECO4_SETTINGS_SOURCED) $(SCRIPTS)/eco_report.tcl
ECO_FIRST_SOURCE := 8_0_power
endif

# SPARE_TOPUP_AFTER_POWER=1 tops the spares up after sizing instead of
# before it, so that a cell that sizing made wider is judged where it ends.
SPARE_TOPUP_AFTER_POWER ?=
SPARE_TOPUP_SOURCE      := 8_route_detail
ifneq ($(and $(SPARES),$(filter 1,$(POWER_RECOVERY)),$(SPARE_TOPUP_AFTER_POWER)),)
LAYOUT_STAGES := $(subst 8_0_spares 8_0_power,8_0_power 8_0_spares,$(LAYOUT_STAGES))
SPARE_TOPUP_SOURCE            := 8_0_power
STAGE_INPUTS_8_0_power        := $(RESULTS_DIR)/8_route_detail.odb
STAGE_INPUTS_8_0_spares       := $(RESULTS_DIR)/8_0_power.odb
STAGE_INPUTS_8_1_eco          := $(RESULTS_DIR)/8_0_spares.odb
ECO_FIRST_SOURCE := 8_0_spares
endif

# The ECO runs once for each mode, each session reading the last one's
# database, so that shift mode's hold is fixed on what func mode left.
ECO_MODES := func shift

.PHONY: floorplan pdn scan place_global place_detail cts route_global route_detail eco fill \
        final gds memory-views abstract layout-picture routed-picture congestion-picture check-floorplan \
        check-floorplan-bad clean-layout FORCE_LAYOUT

floorplan:    $(RESULTS_DIR)/1_floorplan.odb
pdn:          $(RESULTS_DIR)/2_pdn.odb
scan:         $(RESULTS_DIR)/3_scan.odb
place_global: $(RESULTS_DIR)/4_place_global.odb
place_detail: $(RESULTS_DIR)/5_place_detail.odb
cts:          $(RESULTS_DIR)/6_cts.odb
route_global: $(RESULTS_DIR)/7_route_global.odb
route_detail: $(RESULTS_DIR)/8_route_detail.odb
eco:          $(RESULTS_DIR)/8_1_eco.odb
fill:         $(RESULTS_DIR)/9_fill.odb
final:        $(RESULTS_DIR)/10_final.odb $(RESULTS_DIR)/10_final.gds memory-views
gds:          $(RESULTS_DIR)/10_final.gds

$(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR) $(ABSTRACT_DIR):
	mkdir -p $@

define stage_inputs
$(LAYOUT_DIR)/$(1).inputs: $(STAGE_INPUTS_$(1)) $(SDC_FILE) $(PARTITION_VIEWS) FORCE_LAYOUT | $(RESULTS_DIR)
	@sha256sum $(STAGE_INPUTS_$(1)) $(SDC_FILE) $(SDC_SOURCES) $(PARTITION_VIEWS) $(SETTINGS) $(SCRIPTS)/common.tcl \
	  $(SCRIPTS)/$(STAGE_SCRIPT_$(1)).tcl $(STAGE_HOOKS_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define layout_stage
$(RESULTS_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs | $(REPORTS_DIR) $(LOGS_DIR)
	$$(if $$(PNR_RUN),,$$(error PNR_RUN is not set: include the tools' make file))
	$$(PNR_RUN) $(SCRIPTS)/$(STAGE_SCRIPT_$(1)).tcl > $(LOGS_DIR)/$(1).log 2>&1 || \
	  (tail -n 30 $(LOGS_DIR)/$(1).log; exit 1)
	@grep -hE '^(clock +worst|clk_)' $(REPORTS_DIR)/$(1).rpt || true
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_inputs,$(stage))))
$(foreach stage,$(filter-out 8_0_spares 8_0_power 8_1_eco,$(LAYOUT_STAGES)),$(eval $(call layout_stage,$(stage))))

# The sizing stage writes its results under its own name.
$(RESULTS_DIR)/8_0_power.odb: $(LAYOUT_DIR)/8_0_power.inputs | $(REPORTS_DIR) $(LOGS_DIR)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	ECO4_BASE=$(STAGE_INPUTS_8_0_power) ECO4_SETTINGS=$(ECO4_SETTINGS) \
	  $(PNR_RUN) $(SCRIPTS)/eco4_size.tcl > $(LOGS_DIR)/8_0_power.log 2>&1 || \
	  (tail -n 30 $(LOGS_DIR)/8_0_power.log; exit 1)
	@for suffix in odb def v; do cp $(RESULTS_DIR)/r1_size.$$suffix $(RESULTS_DIR)/8_0_power.$$suffix; done
	@sed -n '/^==== r1_size/,$$p' $(REPORTS_DIR)/r1_size.rpt

$(RESULTS_DIR)/8_1_eco.odb: $(LAYOUT_DIR)/8_1_eco.inputs | $(REPORTS_DIR) $(LOGS_DIR)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	@set -e; source=$(ECO_FIRST_SOURCE); for mode in $(ECO_MODES); do \
	  target=8_1_eco_$$mode; \
	  ECO_MODE=$$mode ECO_SOURCE=$$source ECO_TARGET=$$target SDC_FILE=$(SDC_DIR)/$(LEVEL)_$$mode.sdc \
	    $(PNR_RUN) $(SCRIPTS)/eco.tcl > $(LOGS_DIR)/$$target.log 2>&1 || \
	    (tail -n 30 $(LOGS_DIR)/$$target.log; exit 1); \
	  grep -h '^eco ' $(REPORTS_DIR)/$$target.rpt; \
	  source=$$target; \
	done
	@for suffix in odb def v; do cp $(RESULTS_DIR)/8_1_eco_$(lastword $(ECO_MODES)).$$suffix $(RESULTS_DIR)/8_1_eco.$$suffix; done

# The top-up's sites come from the routed rows and cells. With none to
# add, the routed level passes on as it is.
$(RESULTS_DIR)/8_0_spares.odb: $(LAYOUT_DIR)/8_0_spares.inputs | $(REPORTS_DIR) $(LOGS_DIR)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	$(SPARE_SITES_TOOL) --top-up --def $(RESULTS_DIR)/$(SPARE_TOPUP_SOURCE).def \
	  --out $(RESULTS_DIR)/8_0_spares_sites.tsv --report $(REPORTS_DIR)/8_0_spares_sites.rpt > $(LOGS_DIR)/8_0_spares_sites.log 2>&1 || \
	  (cat $(LOGS_DIR)/8_0_spares_sites.log; exit 1)
	@tail -n 1 $(REPORTS_DIR)/8_0_spares_sites.rpt
	@if grep -q '^cell' $(RESULTS_DIR)/8_0_spares_sites.tsv; then \
	  SPARE_SITES=$(RESULTS_DIR)/8_0_spares_sites.tsv SPARE_TOPUP_SOURCE=$(SPARE_TOPUP_SOURCE) \
	    $(PNR_RUN) $(SCRIPTS)/spare_topup.tcl > $(LOGS_DIR)/8_0_spares.log 2>&1 || \
	    (tail -n 30 $(LOGS_DIR)/8_0_spares.log; exit 1); \
	  grep '^spares added' $(LOGS_DIR)/8_0_spares.log; \
	else \
	  for suffix in odb def v; do cp $(RESULTS_DIR)/$(SPARE_TOPUP_SOURCE).$$suffix $(RESULTS_DIR)/8_0_spares.$$suffix; done; \
	  echo "spares added: none"; \
	fi

FORCE_LAYOUT:

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The routed DEF is streamed with the flow's merge script and the kit's cell
# layouts in place. The technology file names its LEFs relative to the
# DEF's folder, so it is generated for that folder. The register files have
# no layout of their own and stay empty cells, and a partition's own GDS
# comes from its flow.
KLAYOUT_TECH    := $(LAYOUT_DIR)/objects/klayout.lyt
KIT_FLAVORS     := R L SL
KIT_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach tag,$(KIT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                   $(wildcard $(PLATFORM_DIR)/lef/fakeregfile_*.lef)
KIT_GDS         := $(foreach tag,$(KIT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PARTITION_GDS   := $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/results/10_final.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt | $(RESULTS_DIR)
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) $(filter %.lef,$(PARTITION_VIEWS)) --reference-dir $(RESULTS_DIR)

$(RESULTS_DIR)/10_final.gds: $(RESULTS_DIR)/10_final.odb $(KLAYOUT_TECH) $(PARTITION_GDS) | $(LOGS_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(LEVEL) \
	  -rd in_def=$(RESULTS_DIR)/10_final.def -rd in_files='$(KIT_GDS) $(PARTITION_GDS)' \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS_DIR)/10_gds.log 2>&1 || \
	  (tail -n 30 $(LOGS_DIR)/10_gds.log; rm -f $@; exit 1)

# ----------------------------------------------------------------------------
# Register-file views for sign-off's power
# ----------------------------------------------------------------------------
# Sign-off adds the specification's power for IR to each register file, so
# its Liberty copy for sign-off has the kit's internal power taken out.
MEMORY_VIEWS_DIR := $(BUILD_DIR)/memory_views
MEMORY_MASTERS   := fakeregfile_64x64 fakeregfile_128x64
MEMORY_VIEWS     := $(foreach master,$(MEMORY_MASTERS),$(MEMORY_VIEWS_DIR)/$(master).lib)

$(MEMORY_VIEWS) &: $(SCRIPTS)/memory_power_views.py
	python3 $(SCRIPTS)/memory_power_views.py --out $(MEMORY_VIEWS_DIR) \
	  $(foreach master,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

memory-views: $(MEMORY_VIEWS)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# A partition's LEF abstract and one timing view a corner, from its routed
# database and extracted wires, each corner in a session of its own and
# from its constraints without driving cells.
abstract: $(ABSTRACT_DIR)/$(LEVEL).lef

$(LAYOUT_DIR)/11_abstract.inputs: $(RESULTS_DIR)/$(ABSTRACT_SOURCE).odb $(SDC_FILE) FORCE_LAYOUT | $(ABSTRACT_DIR)
	@sha256sum $(RESULTS_DIR)/$(ABSTRACT_SOURCE).odb $(SDC_FILE) $(SDC_SOURCES) $(SETTINGS) $(SCRIPTS)/common.tcl \
	  $(SCRIPTS)/abstract.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(call abstract_views,$(LEVEL)) &: $(LAYOUT_DIR)/11_abstract.inputs | $(LOGS_DIR)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	@set -e; first=1; for corner in $(ABSTRACT_CORNERS); do \
	  echo "abstract $(LEVEL) $$corner"; \
	  LIB_CORNER=$$corner ABSTRACT_LEF=$$first ABSTRACT_DIR=$(ABSTRACT_DIR) SDC_NO_DRIVERS=1 \
	    ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(PNR_RUN) $(SCRIPTS)/abstract.tcl \
	    > $(LOGS_DIR)/11_abstract_$$corner.log 2>&1 || \
	    (tail -n 30 $(LOGS_DIR)/11_abstract_$$corner.log; exit 1); \
	  first=0; \
	done

# The top asks each partition's own flow for its views and its GDS. Every
# level's variables are given again, so that none of the top's reach the
# partition. PARTITION_VIEWS_FIXED=1 takes them as another build left them.
PARTITION_VIEWS_FIXED ?=

ifneq ($(PARTITIONS),)
ifneq ($(PARTITION_VIEWS_FIXED),)
$(PARTITION_VIEWS) $(PARTITION_GDS):
	@echo "layout: FAIL, $@ is missing"; exit 1
else
$(PARTITION_VIEWS) $(PARTITION_GDS) &: FORCE_LAYOUT
	$(foreach partition,$(PARTITIONS),$(MAKE) --no-print-directory -f $(LAYOUT_MK) abstract gds \
	  LEVEL=$(partition) BUILD_DIR=$(BUILD_DIR) NETLIST=$(BUILD_DIR)/$(partition)/synth/1_synth.v \
	  SDC_DIR=$(SDC_DIR) SDC_FILE=$(SDC_DIR)/$(partition)_func.sdc LAYOUT_DIR=$(BUILD_DIR)/$(partition) \
	  SETTINGS=$(SETTINGS_DIR)/$(partition)/settings.tcl FOOTPRINT_DIR=$(FOOTPRINT_DIR) FOOTPRINT_LEVELS='$(FOOTPRINT_LEVELS)' PIN_ORDER_DIR=$(PIN_ORDER_DIR) SPARES=$(SPARES) \
	  PNR_RUN='$(PNR_RUN)' &&) true
endif
endif

# ----------------------------------------------------------------------------
# Picture of the placed level
# ----------------------------------------------------------------------------
# The partition shows its M5 and M6 straps. At the top's scale straps would
# hide the cells.
PICTURE_STRAPS_hase_lane := M5 M6
PICTURE_STRAPS           := $(PICTURE_STRAPS_$(LEVEL))

doc/images/$(PICTURE_NAME)_placed.png: $(RESULTS_DIR)/5_place_detail.odb $(SCRIPTS)/picture.py | $(LOGS_DIR)
	mkdir -p $(dir $@)
	PICTURE_DEF=$(RESULTS_DIR)/5_place_detail.def PICTURE_FILE=$@ PICTURE_SIZE=$(PICTURE_SIZE) \
	  PICTURE_LEFS='$(filter %.lef,$(PARTITION_VIEWS))' PICTURE_STRAPS='$(PICTURE_STRAPS)' \
	  klayout -zz -r $(SCRIPTS)/picture.py > $(LOGS_DIR)/picture.log 2>&1

layout-picture: doc/images/$(PICTURE_NAME)_placed.png

# The routed level shows its upper signal wires in place of the straps,
# which would cover them.
doc/images/$(PICTURE_NAME)_routed.png: $(RESULTS_DIR)/10_final.odb $(SCRIPTS)/picture.py | $(LOGS_DIR)
	mkdir -p $(dir $@)
	PICTURE_DEF=$(RESULTS_DIR)/10_final.def PICTURE_FILE=$@ PICTURE_SIZE=$(PICTURE_SIZE) \
	  PICTURE_LEFS='$(filter %.lef,$(PARTITION_VIEWS))' PICTURE_STRAPS= \
	  PICTURE_WIRES=1 klayout -zz -r $(SCRIPTS)/picture.py > $(LOGS_DIR)/picture_routed.log 2>&1

routed-picture: doc/images/$(PICTURE_NAME)_routed.png

# Global-route congestion, from a routing heat map that OpenROAD's GUI
# builds off screen on the level's global routes
CONGESTION_LEFS := $(KIT_LEFS) $(filter %.lef,$(PARTITION_VIEWS))

doc/images/$(PICTURE_NAME)_congestion.png: $(RESULTS_DIR)/7_route_global.odb $(SCRIPTS)/congestion_map.tcl \
    $(SCRIPTS)/congestion_map.py | $(LOGS_DIR)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen CONGESTION_LEFS='$(CONGESTION_LEFS)' CONGESTION_DEF=$(RESULTS_DIR)/7_route_global.def \
	  CONGESTION_CSV=$(LAYOUT_DIR)/congestion.csv timeout 900 openroad -gui -no_init -exit $(SCRIPTS)/congestion_map.tcl \
	  > $(LOGS_DIR)/congestion_map.log 2>&1 || (tail -n 20 $(LOGS_DIR)/congestion_map.log; exit 1)
	python3 $(SCRIPTS)/congestion_map.py $(LAYOUT_DIR)/congestion.csv $@ --def $(RESULTS_DIR)/7_route_global.def \
	  $(foreach lef,$(CONGESTION_LEFS),--lef $(lef))

congestion-picture: doc/images/$(PICTURE_NAME)_congestion.png

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Reads the grid stage's file as it stands and never reruns a stage, so the
# sign-off settings follow the last grid run. A partition's points come from
# the top's grid stage, where the top's straps cross the partition's pins.
.PHONY: power-sources
POWER_SOURCES_hase_lane := $(BUILD_DIR)/hase_gbx/results/partition_sources.toml
POWER_SOURCES           := $(or $(POWER_SOURCES_$(LEVEL)),$(RESULTS_DIR)/power_sources.toml)

power-sources:
	python3 $(SCRIPTS)/power_sources.py --level $(LEVEL) $(POWER_SOURCES) signoff/$(LEVEL).toml

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# The placed DEF is the last placement stage's. A layout that keeps the
# floorplan, such as an ECO copy, gives its final DEF instead, with the
# abstracts of its own partitions.
FLOORPLAN_PLACED ?= $(RESULTS_DIR)/5_place_detail.def
# Name prefix of spare flip-flops, which join no scan chain (ECO 2's layouts)
FLOORPLAN_SPARES ?=
FLOORPLAN_LEFS   ?= $(filter %.lef,$(PARTITION_VIEWS))
FLOORPLAN_CHECK  := python3 checks/floorplan_targets.py --platform $(PLATFORM_DIR) \
                    $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef))

# The top's bumps and feed points, from the grid stage and the sign-off
# settings
BUMP_CONFIG         ?= signoff/hase_gbx.toml
BUMP_CHECK_hase_gbx := --bumps $(RESULTS_DIR)/bumps.csv --power-sources $(RESULTS_DIR)/power_sources.toml \
                       --signoff-config $(BUMP_CONFIG)

# The partition's feed points in its sign-off settings, against its supply
# pins, the top's straps over every instance and the grid stage's file. The
# pins are read from the partition's own DEF, not from the abstract that the
# grid stage read. Another layout, such as an ECO copy, sets all three.
PARTITION_FEED_CONFIG  ?= signoff/$(PARTITIONS).toml
PARTITION_FEED_LAYOUT  ?= $(BUILD_DIR)/$(PARTITIONS)/results/10_final.def
PARTITION_FEED_SOURCES ?= $(RESULTS_DIR)/partition_sources.toml
FEED_CHECK_hase_gbx    := --partition-config $(PARTITION_FEED_CONFIG) --partition-layout $(PARTITION_FEED_LAYOUT) \
                          --partition-sources $(PARTITION_FEED_SOURCES)

check-floorplan: $(RESULTS_DIR)/5_place_detail.odb
	$(FLOORPLAN_CHECK) --settings $(SETTINGS) \
	  --floorplan $(RESULTS_DIR)/1_floorplan.def --placed $(FLOORPLAN_PLACED) \
	  $(BUMP_CHECK_$(LEVEL)) $(FEED_CHECK_$(LEVEL)) $(if $(FLOORPLAN_SPARES),--spares $(FLOORPLAN_SPARES))

# Each level's bad case must be rejected, and for the faults that it was
# made with.
BAD_FLOORPLAN_hase_lane := tests/cases/floorplan_bad.def
BAD_FAULTS_hase_lane    := orientation 'pin side'
BAD_FLOORPLAN_hase_gbx  := tests/cases/floorplan_top_bad.def
BAD_FAULTS_hase_gbx     := 'partition order' 'partition channel' orientation 'pin side' 'routing layers' 'scan chain'

# The bumps have a bad case of their own, a moved bump over a small DEF
# with the M9 straps, so that it needs no layout run. Its feed points stand
# in a settings file of the case, not in the top's sign-off settings, so
# that a new grid leaves the case as it was made.
BAD_BUMPS_hase_gbx       := --placed tests/cases/bumps_bad.def --bumps tests/cases/bumps_bad.csv \
                            --power-sources tests/cases/bumps_bad_sources.toml \
                            --signoff-config tests/cases/bumps_bad_config.toml
BAD_BUMP_FAULTS_hase_gbx := 'bump grid' 'bump coverage' 'bump feed pad' 'bump fed'
BAD_BUMP_MISSES_hase_gbx := 4

# So do the partition's feed points, with one point moved 0.5 um off its
# strap along its pin over small DEFs of both levels. The point must still
# be found on its pin.
BAD_FEED_hase_gbx        := --placed tests/cases/partition_feed_bad_top.def \
                            --partition-layout tests/cases/partition_feed_bad_lane.def \
                            --partition-sources tests/cases/partition_feed_bad_sources.toml \
                            --partition-config tests/cases/partition_feed_bad.toml
BAD_FEED_FAULTS_hase_gbx := 'partition feed strap' 'partition feed coverage' 'partition feed file'

check-floorplan-bad: | $(LOGS_DIR)
ifneq ($(BAD_BUMPS_$(LEVEL)),)
	@if python3 checks/floorplan_targets.py --only bumps --settings $(SETTINGS) $(BAD_BUMPS_$(LEVEL)) \
	    > $(LOGS_DIR)/check_bumps_bad.log 2>&1; then \
	  echo "bad bumps were accepted"; exit 1; fi
	@for fault in $(BAD_BUMP_FAULTS_$(LEVEL)); do \
	  grep -q "^FAIL $$fault:" $(LOGS_DIR)/check_bumps_bad.log || \
	    { echo "bad bumps not rejected for $$fault"; exit 1; }; \
	done
	@grep -q "^FAILED: $(BAD_BUMP_MISSES_$(LEVEL)) misses" $(LOGS_DIR)/check_bumps_bad.log || \
	  { echo "bad bumps rejected for more than the moved bump"; exit 1; }
	@echo "bad bumps rejected"
endif
ifneq ($(BAD_FEED_$(LEVEL)),)
	@if python3 checks/floorplan_targets.py --only partition-feed --settings $(SETTINGS) $(BAD_FEED_$(LEVEL)) \
	    > $(LOGS_DIR)/check_feed_bad.log 2>&1; then \
	  echo "bad partition feed points were accepted"; exit 1; fi
	@for fault in $(BAD_FEED_FAULTS_$(LEVEL)); do \
	  grep -q "^FAIL $$fault:" $(LOGS_DIR)/check_feed_bad.log || \
	    { echo "bad partition feed points not rejected for $$fault"; exit 1; }; \
	done
	@grep -q "^PASS partition feed pin:" $(LOGS_DIR)/check_feed_bad.log || \
	  { echo "bad partition feed points rejected off their pins, not off their straps"; exit 1; }
	@echo "bad partition feed points rejected"
endif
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
	rm -rf $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR) $(ABSTRACT_DIR) $(LAYOUT_DIR)/objects \
	  $(LAYOUT_DIR)/*.inputs
