# ============================================================================
# eco.mk : functional ECO on the released routed layouts
# ============================================================================
# make eco-final LEVEL=hase_lane|hase_gbx   synthesis, edits, layout, views
# make eco-frozen LEVEL=hase_lane|hase_gbx  removed cells into the sign-off settings
# make eco-layout                           the partition, then the top

ECO_LEVEL_DIR  = $(ECO1_DIR)/$(LEVEL)
ECO_RESULTS    = $(ECO_LEVEL_DIR)/results
ECO_REPORTS    = $(ECO_LEVEL_DIR)/reports
ECO_LOGS       = $(ECO_LEVEL_DIR)/logs
ECO_EDITS_DIR  = $(ECO_LEVEL_DIR)/edits

# The patched copy of the sources; another copy can stand in for it.
ECO_SOURCE_DIR ?= $(ECO1_DIR)/src

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The changed module of each level, and the macros whose pin directions the
# edit generator needs. The top's partition pins come from the ECO's own
# abstract.
ECO_MODULE_hase_lane     := u_lane_bist
ECO_MODULE_hase_gbx      := u_mbist_ctrl
ECO_MEMORY_LEFS          := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ECO_PARTITION_LEF        := $(ECO1_DIR)/hase_lane/abstract/hase_lane.lef
ECO_EDIT_LEFS_hase_lane  := $(ECO_MEMORY_LEFS)
ECO_EDIT_LEFS_hase_gbx   := $(ECO_PARTITION_LEF) $(ECO_MEMORY_LEFS)

# The top reads the partition's abstract, timing views and GDS of the ECO.
ECO_PARTITION_VIEWS      := $(patsubst $(BUILD_DIR)/%,$(ECO1_DIR)/%,$(PARTITION_VIEWS))
ECO_PARTITION_GDS        := $(foreach partition,$(PARTITIONS),$(ECO1_DIR)/$(partition)/results/10_final.gds)

# Synthesized netlist with the change. Another netlist of the patched RTL
# can stand in for a level's own, such as ECO_SYNTH_hase_lane=PATH.
ECO_SYNTH_hase_lane      ?= $(ECO1_DIR)/hase_lane/synth/1_synth.v
ECO_SYNTH_hase_gbx       ?= $(ECO1_DIR)/hase_gbx/synth/1_synth.v
ECO_SYNTH                 = $(ECO_SYNTH_$(LEVEL))

# The top is synthesized with the partition as a black box, so the lane's
# own modules of the copy are left out, as for release 1.0.
eco_files                 = $(call json_files,$(ECO_SOURCE_DIR)/$(1).json)
ECO_RTL_hase_lane         = $(call eco_files,hase_lane)
ECO_RTL_hase_gbx          = $(filter-out $(filter-out $(ECO_SOURCE_DIR)/rtl/lane/hase_lane.sv, \
                              $(wildcard $(ECO_SOURCE_DIR)/rtl/lane/*.sv)),$(call eco_files,hase_gbx))

# ----------------------------------------------------------------------------
# Released layout
# ----------------------------------------------------------------------------
# The released files are hashed into the stamps but are never
# prerequisites, so that no ECO target can start a stage of release 1.0.
ECO_BASE                 := $(BUILD_DIR)/$(LEVEL)/results/10_final.odb
ECO_RELEASED_SYNTH       := $(BUILD_DIR)/$(LEVEL)/synth/1_synth.v
ECO_RELEASED_NETLIST     := $(BUILD_DIR)/$(LEVEL)/results/10_final.v
ECO_RELEASED_CHAINS      := $(BUILD_DIR)/$(LEVEL)/results/3_scan_chains.txt

.PHONY: eco-synth eco-edits eco-place eco-route eco-final eco-abstract eco-gds eco-layout FORCE_ECO

FORCE_ECO:

$(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_EDITS_DIR):
	mkdir -p $@

# ============================================================================
# Synthesis
# ============================================================================
# The level's own synthesis rule, with the copy's files and a folder of the
# ECO. It keeps its own input stamp, so an unchanged copy is not synthesized
# again and its netlist keeps its date. Inside that call the synthesis rule
# owns the netlist.
eco-synth: $(ECO_SYNTH_$(LEVEL))

ifneq ($(origin SYNTH_DIR),command line)
$(ECO1_DIR)/$(LEVEL)/synth/1_synth.v: $(ECO_SOURCE_DIR)/hase_gbx.json FORCE_ECO
	$(MAKE) --no-print-directory synth LEVEL=$(LEVEL) SYNTH_DIR=$(ECO1_DIR)/$(LEVEL)/synth \
	  RTL_FILES_$(LEVEL)='$(strip $(ECO_RTL_$(LEVEL)))'
endif

# ============================================================================
# Netlist edits
# ============================================================================
# Edit script, new scan chains and a summary, from the released synthesis
# and routed netlist to the new synthesis
ECO_EDITS        := $(ECO_EDITS_DIR)/edits.tcl
ECO_CHAINS       := $(ECO_RESULTS)/3_scan_chains.txt
ECO_EDIT_INPUTS   = $(ECO_SYNTH) $(ECO_EDIT_LEFS_$(LEVEL)) $(SCRIPTS)/eco_netlist.py

eco-edits: $(ECO_EDITS)

$(ECO_LEVEL_DIR)/e0_edits.inputs: $(ECO_EDIT_INPUTS) FORCE_ECO | $(ECO_EDITS_DIR)
	@sha256sum $(ECO_RELEASED_SYNTH) $(ECO_RELEASED_NETLIST) $(ECO_RELEASED_CHAINS) $(ECO_EDIT_INPUTS) > $@.new
	@echo '$(ECO_MODULE_$(LEVEL))' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_EDITS) $(ECO_CHAINS) &: $(ECO_LEVEL_DIR)/e0_edits.inputs | $(ECO_RESULTS)
	python3 $(SCRIPTS)/eco_netlist.py --released-synth $(ECO_RELEASED_SYNTH) \
	  --routed $(ECO_RELEASED_NETLIST) --new-synth $(ECO_SYNTH) --chains $(ECO_RELEASED_CHAINS) \
	  --module $(ECO_MODULE_$(LEVEL)) $(foreach lef,$(ECO_EDIT_LEFS_$(LEVEL)),--lef $(lef)) \
	  --tcl $(ECO_EDITS).new --chains-out $(ECO_CHAINS).new --summary $(ECO_EDITS_DIR)/summary.txt
	mv $(ECO_CHAINS).new $(ECO_CHAINS)
	mv $(ECO_EDITS).new $(ECO_EDITS)

# ============================================================================
# Stages
# ============================================================================
# e1_netlist  edits on the released database, new cells placed and legalized
# e2_route    their routes, then a repair of the changed logic in each mode
# e3_final    fillers, checks and the final database
#
# A stage reruns when the content of its inputs changes, as in the layout
# flow. The constraints of both modes and the partition's views are hashed
# by every stage. The new and touched names that a stage hands on are kept
# beside its database.
ECO_STAGES            := e1_netlist e2_route e3_final
ECO_SDCS               = $(foreach mode,$(ECO_MODES),constraints/$(LEVEL)_$(mode).sdc)

ECO_INPUTS_e1_netlist  = $(ECO_EDITS)
ECO_INPUTS_e2_route    = $(foreach suffix,odb cells nets,$(ECO_RESULTS)/e1_netlist.$(suffix))
ECO_INPUTS_e3_final    = $(ECO_RESULTS)/e2_route.odb

ECO_SCRIPT_e1_netlist := eco_place
ECO_SCRIPT_e2_route   := eco_route
ECO_SCRIPT_e3_final   := eco_final

# Every session reads the ECO's folders and, through BUILD_DIR, the ECO's
# partition views.
ECO_SESSION = RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) BUILD_DIR=$(ECO1_DIR) \
              LEVEL_SETTINGS=$(SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS)

define eco_stage_inputs
$(ECO_LEVEL_DIR)/$(1).inputs: $(ECO_INPUTS_$(1)) $(ECO_PARTITION_VIEWS) FORCE_ECO | $(ECO_RESULTS)
	@sha256sum $(ECO_BASE) $(ECO_INPUTS_$(1)) $(ECO_SDCS) $(ECO_PARTITION_VIEWS) $(SETTINGS) $(SCRIPTS)/common.tcl \
	  $(SCRIPTS)/eco_report.tcl $(SCRIPTS)/$(ECO_SCRIPT_$(1)).tcl > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage_inputs,$(stage))))

# run SCRIPT, LOG and further variables of the session
define eco_run
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	$(ECO_SESSION) $(3) $(PNR_RUN) $(SCRIPTS)/$(1).tcl > $(ECO_LOGS)/$(2).log 2>&1 || \
	  (tail -n 30 $(ECO_LOGS)/$(2).log; exit 1)
endef

eco-place: $(ECO_RESULTS)/e1_netlist.odb
eco-route: $(ECO_RESULTS)/e2_route.odb

# A released top database keeps the partition abstract that it was built
# with, whatever LEF a session reads before it, so the ECO's abstract must
# equal the released one.
ECO_SAME_ABSTRACT = $(foreach partition,$(PARTITIONS),cmp -s $(BUILD_DIR)/$(partition)/abstract/$(partition).lef \
                      $(ECO1_DIR)/$(partition)/abstract/$(partition).lef || \
                      { echo "eco: FAIL, the abstract of $(partition) differs from release 1.0"; exit 1; };)

$(foreach suffix,odb def v cells nets,$(ECO_RESULTS)/e1_netlist.$(suffix)) &: \
    $(ECO_LEVEL_DIR)/e1_netlist.inputs | $(ECO_REPORTS) $(ECO_LOGS)
	@$(ECO_SAME_ABSTRACT) true
	$(call eco_run,eco_place,e1_netlist,ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_EDITS) \
	  SDC_FILE=constraints/$(LEVEL)_func.sdc)
	@sed -n '/^==== e1_netlist/,$$p' $(ECO_REPORTS)/e1_netlist.rpt

# Each mode's session reads the last one's database, so that shift mode's
# hold is repaired on what func mode left, as in the timing ECO.
$(foreach suffix,odb def v cells nets,$(ECO_RESULTS)/e2_route.$(suffix)) &: \
    $(ECO_LEVEL_DIR)/e2_route.inputs | $(ECO_REPORTS) $(ECO_LOGS)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	@set -e; source=e1_netlist; for mode in $(ECO_MODES); do \
	  target=e2_route_$$mode; \
	  $(ECO_SESSION) ECO_MODE=$$mode ECO_SOURCE=$$source ECO_TARGET=$$target \
	    SDC_FILE=constraints/$(LEVEL)_$$mode.sdc $(PNR_RUN) $(SCRIPTS)/eco_route.tcl \
	    > $(ECO_LOGS)/$$target.log 2>&1 || (tail -n 30 $(ECO_LOGS)/$$target.log; exit 1); \
	  grep -h '^eco ' $(ECO_REPORTS)/$$target.rpt; \
	  source=$$target; \
	done
	@for suffix in odb def v cells nets; do \
	  cp $(ECO_RESULTS)/e2_route_$(lastword $(ECO_MODES)).$$suffix $(ECO_RESULTS)/e2_route.$$suffix; \
	done
	@for mode in $(ECO_MODES); do sed -n '/^==== e2_route/,$$p' $(ECO_REPORTS)/e2_route_$$mode.rpt; done \
	  | tee $(ECO_REPORTS)/e2_route.rpt

$(foreach suffix,odb def v,$(ECO_RESULTS)/10_final.$(suffix)) &: \
    $(ECO_LEVEL_DIR)/e3_final.inputs | $(ECO_REPORTS) $(ECO_LOGS)
	$(call eco_run,eco_final,e3_final,ECO_SOURCE=e2_route SDC_FILE=constraints/$(LEVEL)_func.sdc)
	@sed -n '/^==== e3_final/,$$p' $(ECO_REPORTS)/e3_final.rpt

# ============================================================================
# GDS
# ============================================================================
# The layout flow's merge, with the ECO's DEF and the partition's GDS of the
# ECO. The technology file names its LEFs relative to the ECO's results.
ECO_KLAYOUT_TECH := $(ECO_LEVEL_DIR)/objects/klayout.lyt

eco-gds: $(ECO_RESULTS)/10_final.gds

$(ECO_KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt | $(ECO_RESULTS)
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) $(filter %.lef,$(ECO_PARTITION_VIEWS)) --reference-dir $(ECO_RESULTS)

$(ECO_RESULTS)/10_final.gds: $(ECO_RESULTS)/10_final.odb $(ECO_KLAYOUT_TECH) $(ECO_PARTITION_GDS) | $(ECO_LOGS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(LEVEL) \
	  -rd in_def=$(ECO_RESULTS)/10_final.def -rd in_files='$(KIT_GDS) $(ECO_PARTITION_GDS)' \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(ECO_KLAYOUT_TECH) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/10_gds.log 2>&1 || \
	  (tail -n 30 $(ECO_LOGS)/10_gds.log; rm -f $@; exit 1)

# ============================================================================
# Partition views
# ============================================================================
# The layout flow's own abstract rule, one corner a session, on the ECO's
# final database. The database is made here, so that flow is told not to
# remake it.
eco-abstract: $(ECO_RESULTS)/10_final.odb
	$(MAKE) --no-print-directory -f $(LAYOUT_MK) abstract LEVEL=$(LEVEL) BUILD_DIR=$(ECO1_DIR) \
	  LAYOUT_DIR=$(ECO_LEVEL_DIR) NETLIST=$(ECO_SYNTH) SDC_FILE=constraints/$(LEVEL)_func.sdc \
	  SETTINGS=$(SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) PNR_RUN='$(PNR_RUN)' -o $(ECO_RESULTS)/10_final.odb

# The top asks for the partition's whole ECO, which reruns only what its
# stamps call for.
ifneq ($(PARTITIONS),)
$(ECO_PARTITION_VIEWS) $(ECO_PARTITION_GDS) &: FORCE_ECO
	$(foreach partition,$(PARTITIONS),$(MAKE) --no-print-directory eco-final LEVEL=$(partition) \
	  SETTINGS=flow/$(partition)/settings.tcl &&) true
endif

# ============================================================================
# Whole ECO
# ============================================================================
ECO_FINAL_hase_lane := eco-abstract

eco-final: $(ECO_RESULTS)/10_final.gds $(ECO_CHAINS) $(ECO_FINAL_$(LEVEL))
	@for stage in e1_netlist e2_route e3_final; do echo "---- $$stage"; \
	  sed -n '/^==== /,$$p' $(ECO_REPORTS)/$$stage.rpt | grep -v '^====' | head -n 40; done

eco-layout:
	$(MAKE) --no-print-directory eco-final LEVEL=hase_lane SETTINGS=flow/hase_lane/settings.tcl
	$(MAKE) --no-print-directory eco-final LEVEL=hase_gbx SETTINGS=flow/hase_gbx/settings.tcl

# ============================================================================
# Removed cells for the sign-off's frozen check
# ============================================================================
# Reads the released and the ECO's final DEF as they stand and never reruns
# a stage. Run it whenever the edits change, and commit the settings.
.PHONY: eco-frozen

eco-frozen:
	python3 $(SCRIPTS)/eco_frozen.py --level $(LEVEL) $(BUILD_DIR)/$(LEVEL)/results/10_final.def \
	  $(ECO_RESULTS)/10_final.def signoff/$(LEVEL)_eco1.toml

# ============================================================================
# Picture
# ============================================================================
# The ECO's final layout with its new and repaired cells in red
.PHONY: eco-picture

eco-picture: $(ECO_RESULTS)/10_final.def | $(ECO_LOGS)
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_RESULTS)/10_final.def PICTURE_FILE=doc/images/$(LEVEL)_eco1.png \
	  PICTURE_SIZE=$(PICTURE_SIZE) PICTURE_LEFS='$(filter %.lef,$(ECO_PARTITION_VIEWS))' PICTURE_STRAPS= \
	  PICTURE_MARK=$(ECO_RESULTS)/e2_route.cells klayout -zz -r $(SCRIPTS)/picture.py > $(ECO_LOGS)/picture.log 2>&1
