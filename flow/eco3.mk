# ============================================================================
# eco3.mk : AXI reset change on the top of release 1.2
# ============================================================================
# make eco3-plan    the change found and timed on the released top
# make eco3-final   synthesis of the patched RTL, the metal change, views

ECO3_TOP_DIR      := $(ECO3_DIR)/hase_gbx
ECO3_RESULTS      := $(ECO3_TOP_DIR)/results
ECO3_REPORTS      := $(ECO3_TOP_DIR)/reports
ECO3_LOGS         := $(ECO3_TOP_DIR)/logs
ECO3_SETTINGS     := flow/hase_gbx/settings.tcl
ECO3_FUNC_SDC     := $(ECO3_DIR)/src/constraints/hase_gbx_func.sdc
ECO3_SHIFT_SDC    := $(ECO3_DIR)/src/constraints/hase_gbx_shift.sdc

# Release 1.2's top, which make rebuilds, is the start. The partition stays
# that of ECO 2.
ECO3_BASE         := $(ECO2_DIR)/hase_gbx/results/10_final
ECO3_LANE_VIEWS   := $(foreach corner,ss tt ff,$(ECO2_DIR)/hase_lane/abstract/hase_lane_$(corner).lib) \
                     $(ECO2_DIR)/hase_lane/abstract/hase_lane.lef
ECO3_SESSION       = RESULTS_DIR=$(ECO3_RESULTS) REPORTS_DIR=$(ECO3_REPORTS) BUILD_DIR=$(ECO2_DIR) \
                     LEVEL_SETTINGS=$(ECO3_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
                     SDC_FILE=$(ECO3_FUNC_SDC) ECO3_BASE=$(ECO3_BASE).odb

.PHONY: eco3-plan eco3-synth eco3-final eco3-modes eco3-picture eco3-layers eco3-layers-bad FORCE_ECO3

FORCE_ECO3:

$(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS):
	mkdir -p $@

# ============================================================================
# Plan
# ============================================================================
eco3-plan: $(ECO3_DIR)/src/hase_gbx.json | $(ECO3_REPORTS) $(ECO3_LOGS)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	$(ECO3_SESSION) $(PNR_RUN) $(SCRIPTS)/eco3_plan.tcl > $(ECO3_LOGS)/eco3_plan.log 2>&1 || \
	  (tail -n 30 $(ECO3_LOGS)/eco3_plan.log; exit 1)
	@cat $(ECO3_REPORTS)/eco3_plan.rpt

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
# The netlist that equivalence compares the changed layout with. The top is
# synthesized with the partition as a black box, as for release 1.0.
ECO3_SYNTH        := $(ECO3_TOP_DIR)/synth/1_synth.v
ECO3_RTL           = $(filter-out $(filter-out $(ECO3_DIR)/src/rtl/lane/hase_lane.sv, \
                       $(wildcard $(ECO3_DIR)/src/rtl/lane/*.sv)),$(call json_files,$(ECO3_DIR)/src/hase_gbx.json))

eco3-synth: $(ECO3_SYNTH)

ifneq ($(origin SYNTH_DIR),command line)
$(ECO3_SYNTH): $(ECO3_DIR)/src/hase_gbx.json FORCE_ECO3
	$(MAKE) --no-print-directory synth LEVEL=hase_gbx SYNTH_DIR=$(ECO3_TOP_DIR)/synth \
	  RTL_FILES_hase_gbx='$(strip $(ECO3_RTL))' FUNC_SDC=$(ECO3_FUNC_SDC)
endif

# ============================================================================
# Stages
# ============================================================================
# m1_metal  the pin moved, its old and new nets routed again
# m2_final  fill checked, the final database (the ECOs' final stage)
$(ECO3_TOP_DIR)/m1_metal.inputs: $(ECO3_DIR)/src/hase_gbx.json FORCE_ECO3 | $(ECO3_RESULTS)
	@sha256sum $(ECO3_BASE).odb $(ECO3_FUNC_SDC) $(ECO3_LANE_VIEWS) $(ECO3_SETTINGS) $(SCRIPTS)/common.tcl \
	  $(SCRIPTS)/eco_report.tcl $(SCRIPTS)/eco3_query.tcl $(SCRIPTS)/eco3_metal.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_TOP_DIR)/m2_final.inputs: $(ECO3_RESULTS)/m1_metal.odb FORCE_ECO3
	@sha256sum $(ECO3_RESULTS)/m1_metal.odb $(ECO3_FUNC_SDC) $(ECO3_LANE_VIEWS) $(ECO3_SETTINGS) \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/eco_report.tcl $(SCRIPTS)/eco_final.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach suffix,odb def v nets,$(ECO3_RESULTS)/m1_metal.$(suffix)) &: \
    $(ECO3_TOP_DIR)/m1_metal.inputs | $(ECO3_REPORTS) $(ECO3_LOGS)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	$(ECO3_SESSION) $(PNR_RUN) $(SCRIPTS)/eco3_metal.tcl > $(ECO3_LOGS)/m1_metal.log 2>&1 || \
	  (tail -n 30 $(ECO3_LOGS)/m1_metal.log; exit 1)
	@sed -n '/^==== m1_metal/,$$p' $(ECO3_REPORTS)/m1_metal.rpt

# The final stage writes its report under ECO 1's stage name
$(foreach suffix,odb def v,$(ECO3_RESULTS)/10_final.$(suffix)) &: \
    $(ECO3_TOP_DIR)/m2_final.inputs | $(ECO3_REPORTS) $(ECO3_LOGS)
	$(ECO3_SESSION) ECO_SOURCE=m1_metal $(PNR_RUN) $(SCRIPTS)/eco_final.tcl > $(ECO3_LOGS)/m2_final.log 2>&1 || \
	  (tail -n 30 $(ECO3_LOGS)/m2_final.log; exit 1)
	cp $(ECO3_REPORTS)/e3_final.rpt $(ECO3_REPORTS)/m2_final.rpt
	@sed -n '/^==== e3_final/,$$p' $(ECO3_REPORTS)/m2_final.rpt

# The chains are those of ECO 2
$(ECO3_RESULTS)/3_scan_chains.txt: $(ECO2_DIR)/hase_gbx/results/3_scan_chains.txt | $(ECO3_RESULTS)
	cp $< $@

# ============================================================================
# Handshake paths in both modes, before and after
# ============================================================================
ECO3_MODE_REPORTS := $(foreach layout,released final,$(foreach mode,func shift,$(ECO3_REPORTS)/modes_$(layout)_$(mode).rpt))

eco3-modes: $(ECO3_MODE_REPORTS)
	@for report in $^; do grep -A7 '^output ' $$report | sed "s|^|$$(basename $$report .rpt): |"; done

$(ECO3_REPORTS)/modes_released_%.rpt: $(ECO3_BASE).odb $(SCRIPTS)/eco3_modes.tcl | $(ECO3_LOGS)
	$(ECO3_SESSION) ECO3_DB=$< SDC_FILE=$(ECO3_DIR)/src/constraints/hase_gbx_$*.sdc ECO3_REPORT=$@ \
	  ECO3_TITLE="release 1.2, $*" $(PNR_RUN) $(SCRIPTS)/eco3_modes.tcl > $(ECO3_LOGS)/modes_released_$*.log 2>&1 || \
	  (tail -n 30 $(ECO3_LOGS)/modes_released_$*.log; exit 1)

$(ECO3_REPORTS)/modes_final_%.rpt: $(ECO3_RESULTS)/10_final.odb $(SCRIPTS)/eco3_modes.tcl | $(ECO3_LOGS)
	$(ECO3_SESSION) ECO3_DB=$< SDC_FILE=$(ECO3_DIR)/src/constraints/hase_gbx_$*.sdc ECO3_REPORT=$@ \
	  ECO3_TITLE="ECO 3, $*" $(PNR_RUN) $(SCRIPTS)/eco3_modes.tcl > $(ECO3_LOGS)/modes_final_$*.log 2>&1 || \
	  (tail -n 30 $(ECO3_LOGS)/modes_final_$*.log; exit 1)

# ============================================================================
# GDS
# ============================================================================
# The layout flow's merge, with the partition's GDS of ECO 2
ECO3_KLAYOUT_TECH := $(ECO3_TOP_DIR)/objects/klayout.lyt
ECO3_LANE_GDS     := $(ECO2_DIR)/hase_lane/results/10_final.gds

$(ECO3_KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt | $(ECO3_RESULTS)
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) $(ECO2_DIR)/hase_lane/abstract/hase_lane.lef --reference-dir $(ECO3_RESULTS)

$(ECO3_RESULTS)/10_final.gds: $(ECO3_RESULTS)/10_final.odb $(ECO3_KLAYOUT_TECH) $(ECO3_LANE_GDS) | $(ECO3_LOGS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=hase_gbx \
	  -rd in_def=$(ECO3_RESULTS)/10_final.def -rd in_files='$(KIT_GDS) $(ECO3_LANE_GDS)' \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(ECO3_KLAYOUT_TECH) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO3_LOGS)/10_gds.log 2>&1 || \
	  (tail -n 30 $(ECO3_LOGS)/10_gds.log; rm -f $@; exit 1)

# ============================================================================
# Whole ECO
# ============================================================================
# ECO 2's layouts of both levels, which make rebuilds, then the change
eco3-final: $(ECO3_DIR)/src/hase_gbx.json
	$(MAKE) --no-print-directory spare-final LEVEL=hase_lane SETTINGS=flow/hase_lane/settings.tcl
	$(MAKE) --no-print-directory spare-final LEVEL=hase_gbx SETTINGS=flow/hase_gbx/settings.tcl
	$(MAKE) --no-print-directory eco3-synth
	$(MAKE) --no-print-directory eco3-stages

.PHONY: eco3-stages
eco3-stages: $(ECO3_RESULTS)/10_final.gds $(ECO3_RESULTS)/3_scan_chains.txt $(ECO3_MODE_REPORTS)
	@sed -n '/^==== eco3 change/,/^nets of/p' $(ECO3_REPORTS)/m1_metal.rpt
	@sed -n '/^==== m1_metal/,$$p' $(ECO3_REPORTS)/m1_metal.rpt
	@sed -n '/^==== e3_final/,$$p' $(ECO3_REPORTS)/m2_final.rpt
	@for report in $(ECO3_MODE_REPORTS); do grep -A6 '^output ' $$report | sed "s|^|$$(basename $$report .rpt): |"; done

# ============================================================================
# Picture
# ============================================================================
# The top with the two rewired nets marked, whole and around the change (um)
ECO3_PICTURE_WINDOW := 6 0 40 16

eco3-picture: $(ECO3_RESULTS)/10_final.def | $(ECO3_LOGS)
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO3_RESULTS)/10_final.def PICTURE_FILE=doc/images/hase_gbx_eco3.png \
	  PICTURE_SIZE=$(PICTURE_SIZE) PICTURE_LEFS='$(ECO2_DIR)/hase_lane/abstract/hase_lane.lef' PICTURE_STRAPS= \
	  PICTURE_MARK_NETS=$(ECO3_RESULTS)/m1_metal.nets klayout -zz -r $(SCRIPTS)/picture.py > $(ECO3_LOGS)/picture.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO3_RESULTS)/10_final.def PICTURE_FILE=doc/images/hase_gbx_eco3_detail.png \
	  PICTURE_SIZE=$(PICTURE_SIZE) PICTURE_LEFS='$(ECO2_DIR)/hase_lane/abstract/hase_lane.lef' PICTURE_STRAPS= \
	  PICTURE_WINDOW='$(ECO3_PICTURE_WINDOW)' PICTURE_MARK_SIZES='0.05 1.5 0.2' PICTURE_MARK_NETS=$(ECO3_RESULTS)/m1_metal.nets \
	  klayout -zz -r $(SCRIPTS)/picture.py > $(ECO3_LOGS)/picture_detail.log 2>&1

# ============================================================================
# Mask layers
# ============================================================================
# make eco3-layers      release 1.2's GDS against ECO 3's: only V1 and M2
#                       to M7 may differ
# make eco3-layers-bad  the same with an M1 box added, which must fail
ECO3_ALLOWED_LAYERS := V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7
ECO3_LAYER_XOR       = python3 checks/layer_xor.py --before $(ECO3_BASE).gds --top hase_gbx \
                         --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --allow $(ECO3_ALLOWED_LAYERS)

eco3-layers:
	$(ECO3_LAYER_XOR) --after $(ECO3_RESULTS)/10_final.gds

eco3-layers-bad: | $(ECO3_LOGS)
	python3 scripts/layer_xor_bad_case.py $(ECO3_RESULTS)/10_final.gds $(ECO3_TOP_DIR)/bad_m1.gds \
	  --top hase_gbx --at 24.0,2.0
	@if $(ECO3_LAYER_XOR) --after $(ECO3_TOP_DIR)/bad_m1.gds > $(ECO3_LOGS)/layers_bad.log 2>&1; then \
	  echo "layer xor: FAIL, the bad GDS passed"; exit 1; fi
	@grep "^FAIL M1 " $(ECO3_LOGS)/layers_bad.log || \
	  { tail -n 5 $(ECO3_LOGS)/layers_bad.log; echo "layer xor: FAIL, the bad GDS did not fail on M1"; exit 1; }
	@echo "layer xor: PASS, the bad GDS fails on M1"
