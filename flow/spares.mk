# ============================================================================
# spares.mk : spare groups on the layouts of ECO 1
# ============================================================================
# make spare-final LEVEL=hase_lane|hase_gbx   sites, spares, fill, views
# make spare-layout                           the partition, then the top
# make spare-plan                             the plan's figures

ECO2_DIR         := build/eco2
SPARE_LEVEL_DIR   = $(ECO2_DIR)/$(LEVEL)
SPARE_RESULTS     = $(SPARE_LEVEL_DIR)/results
SPARE_REPORTS     = $(SPARE_LEVEL_DIR)/reports
SPARE_LOGS        = $(SPARE_LEVEL_DIR)/logs
SPARE_SETTINGS   := flow/spares.tsv

# ECO 1's layout, which make rebuilds, is the start
SPARE_BASE        = $(ECO1_DIR)/$(LEVEL)/results/10_final
SPARE_START       = $(SPARE_BASE).odb $(SPARE_BASE).def $(ECO1_DIR)/$(LEVEL)/results/3_scan_chains.txt

# The top reads the partition's views and GDS of ECO 2
SPARE_PARTITION_VIEWS := $(patsubst $(BUILD_DIR)/%,$(ECO2_DIR)/%,$(PARTITION_VIEWS))
SPARE_PARTITION_GDS   := $(foreach partition,$(PARTITIONS),$(ECO2_DIR)/$(partition)/results/10_final.gds)
SPARE_LEFS             = $(KIT_LEFS) $(foreach master,fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(master).lef) \
                         $(filter %.lef,$(SPARE_PARTITION_VIEWS))

.PHONY: spare-start spare-sites spare-final spare-layout spare-abstract spare-plan FORCE_SPARE

FORCE_SPARE:

$(SPARE_RESULTS) $(SPARE_REPORTS) $(SPARE_LOGS):
	mkdir -p $@

# ECO 1's whole flow, which reruns only what its stamps call for
spare-start:
	$(MAKE) --no-print-directory eco-final LEVEL=$(LEVEL) SETTINGS=$(SETTINGS)

# ============================================================================
# Free sites
# ============================================================================
SPARE_SITES := $(SPARE_RESULTS)/s0_sites.tsv

spare-sites: $(SPARE_SITES)

$(SPARE_LEVEL_DIR)/s0_sites.inputs: $(SPARE_PARTITION_VIEWS) FORCE_SPARE | $(SPARE_RESULTS)
	@sha256sum $(SPARE_BASE).def $(SPARE_SETTINGS) $(SCRIPTS)/spare_sites.py checks/spare_settings.py \
	  $(filter %.lef,$(SPARE_PARTITION_VIEWS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_SITES): $(SPARE_LEVEL_DIR)/s0_sites.inputs | $(SPARE_REPORTS)
	python3 $(SCRIPTS)/spare_sites.py --settings $(SPARE_SETTINGS) --level $(LEVEL) --def $(SPARE_BASE).def \
	  $(foreach lef,$(SPARE_LEFS),--lef $(lef)) --out $@.new --report $(SPARE_REPORTS)/s0_sites.rpt
	mv $@.new $@

# ============================================================================
# Stages
# ============================================================================
# s1_spares  spare groups and tie cells placed, tie nets routed
# s2_final   fillers, checks and the final database (ECO 1's final stage)
SPARE_SESSION = RESULTS_DIR=$(SPARE_RESULTS) REPORTS_DIR=$(SPARE_REPORTS) BUILD_DIR=$(ECO2_DIR) \
                LEVEL_SETTINGS=$(SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
                SDC_FILE=constraints/$(LEVEL)_func.sdc

$(SPARE_LEVEL_DIR)/s1_spares.inputs: $(SPARE_SITES) $(SPARE_PARTITION_VIEWS) FORCE_SPARE
	@sha256sum $(SPARE_BASE).odb $(SPARE_SITES) $(ECO_SDCS) $(SPARE_PARTITION_VIEWS) $(SETTINGS) \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/eco_report.tcl $(SCRIPTS)/spare_place.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_LEVEL_DIR)/s2_final.inputs: $(SPARE_RESULTS)/s1_spares.odb FORCE_SPARE
	@sha256sum $(SPARE_RESULTS)/s1_spares.odb $(SETTINGS) $(SCRIPTS)/common.tcl $(SCRIPTS)/eco_report.tcl \
	  $(SCRIPTS)/eco_final.tcl $(SPARE_PARTITION_VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach suffix,odb def v cells nets,$(SPARE_RESULTS)/s1_spares.$(suffix)) &: \
    $(SPARE_LEVEL_DIR)/s1_spares.inputs | $(SPARE_REPORTS) $(SPARE_LOGS)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	$(SPARE_SESSION) SPARE_BASE=$(SPARE_BASE).odb SPARE_SITES=$(SPARE_SITES) \
	  $(PNR_RUN) $(SCRIPTS)/spare_place.tcl > $(SPARE_LOGS)/s1_spares.log 2>&1 || \
	  (tail -n 30 $(SPARE_LOGS)/s1_spares.log; exit 1)
	@sed -n '/^==== s1_spares/,$$p' $(SPARE_REPORTS)/s1_spares.rpt

# The final stage writes its report under ECO 1's stage name
$(foreach suffix,odb def v,$(SPARE_RESULTS)/10_final.$(suffix)) &: \
    $(SPARE_LEVEL_DIR)/s2_final.inputs | $(SPARE_REPORTS) $(SPARE_LOGS)
	$(SPARE_SESSION) ECO_SOURCE=s1_spares $(PNR_RUN) $(SCRIPTS)/eco_final.tcl > $(SPARE_LOGS)/s2_final.log 2>&1 || \
	  (tail -n 30 $(SPARE_LOGS)/s2_final.log; exit 1)
	cp $(SPARE_REPORTS)/e3_final.rpt $(SPARE_REPORTS)/s2_final.rpt
	@sed -n '/^==== e3_final/,$$p' $(SPARE_REPORTS)/s2_final.rpt

# The spares join no chain
$(SPARE_RESULTS)/3_scan_chains.txt: $(ECO1_DIR)/$(LEVEL)/results/3_scan_chains.txt | $(SPARE_RESULTS)
	cp $< $@

# ============================================================================
# GDS and partition views
# ============================================================================
SPARE_KLAYOUT_TECH := $(SPARE_LEVEL_DIR)/objects/klayout.lyt

$(SPARE_KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt | $(SPARE_RESULTS)
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) $(filter %.lef,$(SPARE_PARTITION_VIEWS)) --reference-dir $(SPARE_RESULTS)

$(SPARE_RESULTS)/10_final.gds: $(SPARE_RESULTS)/10_final.odb $(SPARE_KLAYOUT_TECH) $(SPARE_PARTITION_GDS) | $(SPARE_LOGS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(LEVEL) \
	  -rd in_def=$(SPARE_RESULTS)/10_final.def -rd in_files='$(KIT_GDS) $(SPARE_PARTITION_GDS)' \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(SPARE_KLAYOUT_TECH) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SPARE_LOGS)/10_gds.log 2>&1 || \
	  (tail -n 30 $(SPARE_LOGS)/10_gds.log; rm -f $@; exit 1)

# The layout flow's abstract rule, one corner a session
spare-abstract: $(SPARE_RESULTS)/10_final.odb
	$(MAKE) --no-print-directory -f $(LAYOUT_MK) abstract LEVEL=$(LEVEL) BUILD_DIR=$(ECO2_DIR) \
	  LAYOUT_DIR=$(SPARE_LEVEL_DIR) NETLIST=$(ECO_SYNTH) SDC_FILE=constraints/$(LEVEL)_func.sdc \
	  SETTINGS=$(SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) PNR_RUN='$(PNR_RUN)' -o $(SPARE_RESULTS)/10_final.odb

# A released top database keeps the partition abstract that it was built
# with, so the spares must leave the partition's abstract as it was.
SPARE_SAME_ABSTRACT = $(foreach partition,$(PARTITIONS),cmp -s $(ECO1_DIR)/$(partition)/abstract/$(partition).lef \
                        $(ECO2_DIR)/$(partition)/abstract/$(partition).lef || \
                        { echo "spares: FAIL, the abstract of $(partition) differs from ECO 1's"; exit 1; };)

ifneq ($(PARTITIONS),)
$(SPARE_PARTITION_VIEWS) $(SPARE_PARTITION_GDS) &: FORCE_SPARE
	$(foreach partition,$(PARTITIONS),$(MAKE) --no-print-directory spare-final LEVEL=$(partition) \
	  SETTINGS=flow/$(partition)/settings.tcl &&) true
	@$(SPARE_SAME_ABSTRACT) true
endif

# ============================================================================
# Whole ECO
# ============================================================================
SPARE_FINAL_hase_lane := spare-abstract

spare-final: spare-start
	$(MAKE) --no-print-directory spare-stages LEVEL=$(LEVEL) SETTINGS=$(SETTINGS)

.PHONY: spare-stages
spare-stages: $(SPARE_RESULTS)/10_final.gds $(SPARE_RESULTS)/3_scan_chains.txt $(SPARE_FINAL_$(LEVEL))
	@cat $(SPARE_REPORTS)/s0_sites.rpt | tail -n 1
	@for stage in s1_spares s2_final; do echo "---- $$stage"; \
	  sed -n '/^==== /,$$p' $(SPARE_REPORTS)/$$stage.rpt | grep -v '^====' | head -n 40; done

spare-layout:
	$(MAKE) --no-print-directory spare-final LEVEL=hase_lane SETTINGS=flow/hase_lane/settings.tcl
	$(MAKE) --no-print-directory spare-final LEVEL=hase_gbx SETTINGS=flow/hase_gbx/settings.tcl

# ============================================================================
# Plan and picture
# ============================================================================
# The plan's figures, from ECO 1's final layouts. The driver types of each
# level's worst setup path are those of release 1.1's sign-off reports.
SPARE_PATH_hase_lane := SDFHx1_ASAP7_75t_R,BUFx2_ASAP7_75t_R,BUFx3_ASAP7_75t_R,BUFx4_ASAP7_75t_R,INVx1_ASAP7_75t_R,INVx2_ASAP7_75t_R,AO32x1_ASAP7_75t_R
SPARE_PATH_hase_gbx  := SDFHx4_ASAP7_75t_SL,INVx3_ASAP7_75t_R,INVx4_ASAP7_75t_L,INVx5_ASAP7_75t_R,BUFx2_ASAP7_75t_L,BUFx2_ASAP7_75t_R,BUFx4_ASAP7_75t_R,BUFx5_ASAP7_75t_R,BUFx12f_ASAP7_75t_R,OA21x2_ASAP7_75t_R

spare-plan:
	python3 scripts/spare_plan.py --settings $(SPARE_SETTINGS) --platform $(PLATFORM_DIR) \
	  --def hase_lane=$(ECO1_DIR)/hase_lane/results/10_final.def --def hase_gbx=$(ECO1_DIR)/hase_gbx/results/10_final.def \
	  --lef $(ECO1_DIR)/hase_lane/abstract/hase_lane.lef --slack hase_lane=121.3 --slack hase_gbx=110.9 \
	  --path hase_lane=$(SPARE_PATH_hase_lane) --path hase_gbx=$(SPARE_PATH_hase_gbx)

.PHONY: spare-picture
spare-picture: $(SPARE_RESULTS)/10_final.def | $(SPARE_LOGS)
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(SPARE_RESULTS)/10_final.def PICTURE_FILE=doc/images/$(LEVEL)_eco2.png \
	  PICTURE_SIZE=$(PICTURE_SIZE) PICTURE_LEFS='$(filter %.lef,$(SPARE_PARTITION_VIEWS))' PICTURE_STRAPS= \
	  PICTURE_MARK=$(SPARE_RESULTS)/s1_spares.cells klayout -zz -r $(SCRIPTS)/picture.py > $(SPARE_LOGS)/picture.log 2>&1

# ============================================================================
# Spare check
# ============================================================================
# make spare-check LEVEL=     the final layout against the plan
# make spare-check-bad LEVEL= the same layout with a group taken out and
#                             with an input off its tie net, which must fail
SPARE_CHECK_DEF ?= $(SPARE_RESULTS)/10_final.def
SPARE_CHECK_LEFS ?= $(SPARE_LEFS)
SPARE_CHECK = python3 checks/spares.py --settings $(SPARE_SETTINGS) --level $(LEVEL) \
                $(foreach lef,$(SPARE_CHECK_LEFS),--lef $(lef)) $(foreach partition,$(PARTITIONS),--partition $(partition))

.PHONY: spare-check spare-check-bad
spare-check:
	$(SPARE_CHECK) --def $(SPARE_CHECK_DEF)

spare-check-bad: | $(SPARE_LOGS)
	python3 scripts/spares_bad_case.py $(SPARE_CHECK_DEF) $(SPARE_LEVEL_DIR)/bad --settings $(SPARE_SETTINGS) \
	  $(foreach lef,$(SPARE_CHECK_LEFS),--lef $(lef))
	@set -e; for case in group_removed:reach input_open:ties; do \
	  file=$${case%%:*}; fault=$${case##*:}; \
	  if $(SPARE_CHECK) --def $(SPARE_LEVEL_DIR)/bad/$$file.def > $(SPARE_LOGS)/spare_check_$$file.log 2>&1; then \
	    echo "spare check: FAIL, $$file passed"; exit 1; fi; \
	  grep -q "^FAIL $$fault:" $(SPARE_LOGS)/spare_check_$$file.log || \
	    { echo "spare check: FAIL, $$file did not fail on $$fault"; exit 1; }; \
	  grep "^FAIL" $(SPARE_LOGS)/spare_check_$$file.log; \
	done
	@echo "spare check: PASS, both bad layouts fail"
