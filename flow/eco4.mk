# ============================================================================
# eco4.mk : power recovery on the routed layouts of release 1.3
# ============================================================================
# make eco4-final LEVEL=hase_lane|hase_gbx   sizing, fill, GDS, views, report
# make eco4-layout                           the partition, then the top
# make eco4-frozen LEVEL=hase_lane|hase_gbx  changed cells into the sign-off settings
# make eco4-forecast LEVEL=hase_lane|hase_gbx each lever's power on release 1.3
# make eco4-tree-trial                        the partition's clock tree built anew
# make eco4-spare-plan                        the spare plan at ECO 4's slack
# make eco4-power                             power of release 1.3 and of ECO 4, by kind and unit

ECO4_DIR          := build/eco4
ECO4_LEVEL_DIR     = $(ECO4_DIR)/$(LEVEL)
ECO4_RESULTS       = $(ECO4_LEVEL_DIR)/results
ECO4_REPORTS       = $(ECO4_LEVEL_DIR)/reports
ECO4_LOGS          = $(ECO4_LEVEL_DIR)/logs
ECO4_SETTINGS     := flow/eco4_settings.tcl

# Release 1.3's routed layouts, which make rebuilds, are the start: the
# partition of ECO 2 and the top of ECO 3, with the top's constraints of ECO 3.
ECO4_BASE_hase_lane := $(ECO2_DIR)/hase_lane/results/10_final
ECO4_BASE_hase_gbx  := $(ECO3_DIR)/hase_gbx/results/10_final
ECO4_BASE            = $(ECO4_BASE_$(LEVEL))
ECO4_SDC_hase_lane  := constraints/hase_lane_func.sdc
ECO4_SDC_hase_gbx   := $(ECO3_DIR)/src/constraints/hase_gbx_func.sdc
ECO4_SDC             = $(ECO4_SDC_$(LEVEL))
ECO4_SHIFT_SDC       = $(subst _func,_shift,$(ECO4_SDC))
ECO4_CHAINS_hase_lane := $(ECO2_DIR)/hase_lane/results/3_scan_chains.txt
ECO4_CHAINS_hase_gbx  := $(ECO3_DIR)/hase_gbx/results/3_scan_chains.txt

# The top reads the partition's views and GDS of ECO 4.
ECO4_PARTITION_VIEWS := $(patsubst $(BUILD_DIR)/%,$(ECO4_DIR)/%,$(PARTITION_VIEWS))
ECO4_PARTITION_GDS   := $(foreach partition,$(PARTITIONS),$(ECO4_DIR)/$(partition)/results/10_final.gds)

ECO4_SESSION = RESULTS_DIR=$(ECO4_RESULTS) REPORTS_DIR=$(ECO4_REPORTS) BUILD_DIR=$(ECO4_DIR) \
               LEVEL_SETTINGS=$(SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
               SDC_FILE=$(ECO4_SDC) ECO4_SETTINGS=$(ECO4_SETTINGS)

.PHONY: eco4-final eco4-stages eco4-layout eco4-abstract eco4-modes eco4-picture FORCE_ECO4

FORCE_ECO4:

$(ECO4_RESULTS) $(ECO4_REPORTS) $(ECO4_LOGS):
	mkdir -p $@

# ============================================================================
# Stages
# ============================================================================
# r1_size   cells resized into the slack, their nets routed again
# r2_final  fill, checks and the final database (the ECOs' final stage)
$(ECO4_LEVEL_DIR)/r1_size.inputs: $(ECO4_PARTITION_VIEWS) FORCE_ECO4 | $(ECO4_RESULTS)
	@sha256sum $(ECO4_BASE).odb $(ECO4_SDC) $(ECO4_PARTITION_VIEWS) $(SETTINGS) $(ECO4_SETTINGS) \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/eco_report.tcl $(SCRIPTS)/eco4_size.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO4_LEVEL_DIR)/r2_final.inputs: $(ECO4_RESULTS)/r1_size.odb FORCE_ECO4
	@sha256sum $(ECO4_RESULTS)/r1_size.odb $(ECO4_SDC) $(ECO4_PARTITION_VIEWS) $(SETTINGS) \
	  $(SCRIPTS)/common.tcl $(SCRIPTS)/eco_report.tcl $(SCRIPTS)/eco_final.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach suffix,odb def v cells clock removed nets,$(ECO4_RESULTS)/r1_size.$(suffix)) &: \
    $(ECO4_LEVEL_DIR)/r1_size.inputs | $(ECO4_REPORTS) $(ECO4_LOGS)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	$(ECO4_SESSION) ECO4_BASE=$(ECO4_BASE).odb $(PNR_RUN) $(SCRIPTS)/eco4_size.tcl > $(ECO4_LOGS)/r1_size.log 2>&1 || \
	  (tail -n 30 $(ECO4_LOGS)/r1_size.log; exit 1)
	@sed -n '/^==== r1_size/,$$p' $(ECO4_REPORTS)/r1_size.rpt

# The final stage writes its report under ECO 1's stage name
$(foreach suffix,odb def v,$(ECO4_RESULTS)/10_final.$(suffix)) &: \
    $(ECO4_LEVEL_DIR)/r2_final.inputs | $(ECO4_REPORTS) $(ECO4_LOGS)
	$(ECO4_SESSION) ECO_SOURCE=r1_size $(PNR_RUN) $(SCRIPTS)/eco_final.tcl > $(ECO4_LOGS)/r2_final.log 2>&1 || \
	  (tail -n 30 $(ECO4_LOGS)/r2_final.log; exit 1)
	cp $(ECO4_REPORTS)/e3_final.rpt $(ECO4_REPORTS)/r2_final.rpt
	@sed -n '/^==== e3_final/,$$p' $(ECO4_REPORTS)/r2_final.rpt

# Sizing changes no chain
$(ECO4_RESULTS)/3_scan_chains.txt: $(ECO4_CHAINS_$(LEVEL)) | $(ECO4_RESULTS)
	cp $< $@

# ============================================================================
# Report before and after, both modes
# ============================================================================
# Slack by clock at SS and FF, the worst paths, the histogram of cell slack
# and the masters of the clock tree and the registers, for release 1.3 and
# for ECO 4, in the functional and the shift mode
ECO4_MODE_REPORTS = $(foreach layout,released final,$(foreach mode,func shift,$(ECO4_REPORTS)/slack_$(layout)_$(mode).rpt))

eco4-modes: $(ECO4_MODE_REPORTS)
	@for report in $^; do sed -n '/^==== summary/,/^==== end/p' $$report | sed "s|^|$$(basename $$report .rpt): |"; done

$(ECO4_REPORTS)/slack_released_%.rpt: $(ECO4_BASE).odb $(SCRIPTS)/eco4_report.tcl | $(ECO4_LOGS)
	$(ECO4_SESSION) BUILD_DIR=$(if $(PARTITIONS),$(ECO3_VIEWS_DIR),$(ECO4_DIR)) ECO4_DB=$< \
	  SDC_FILE=$(subst _func,_$*,$(ECO4_SDC)) ECO4_REPORT=$@ ECO4_TITLE="release 1.3, $*" \
	  $(PNR_RUN) $(SCRIPTS)/eco4_report.tcl > $(ECO4_LOGS)/slack_released_$*.log 2>&1 || \
	  (tail -n 30 $(ECO4_LOGS)/slack_released_$*.log; exit 1)

$(ECO4_REPORTS)/slack_final_%.rpt: $(ECO4_RESULTS)/10_final.odb $(SCRIPTS)/eco4_report.tcl | $(ECO4_LOGS)
	$(ECO4_SESSION) ECO4_DB=$< SDC_FILE=$(subst _func,_$*,$(ECO4_SDC)) ECO4_REPORT=$@ ECO4_TITLE="ECO 4, $*" \
	  $(PNR_RUN) $(SCRIPTS)/eco4_report.tcl > $(ECO4_LOGS)/slack_final_$*.log 2>&1 || \
	  (tail -n 30 $(ECO4_LOGS)/slack_final_$*.log; exit 1)

# Release 1.3's top was built with the partition views of ECO 2
ECO3_VIEWS_DIR := $(ECO2_DIR)

# ============================================================================
# GDS and partition views
# ============================================================================
ECO4_KLAYOUT_TECH = $(ECO4_LEVEL_DIR)/objects/klayout.lyt

$(ECO4_KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt | $(ECO4_RESULTS)
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) $(filter %.lef,$(ECO4_PARTITION_VIEWS)) --reference-dir $(ECO4_RESULTS)

$(ECO4_RESULTS)/10_final.gds: $(ECO4_RESULTS)/10_final.odb $(ECO4_KLAYOUT_TECH) $(ECO4_PARTITION_GDS) | $(ECO4_LOGS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(LEVEL) \
	  -rd in_def=$(ECO4_RESULTS)/10_final.def -rd in_files='$(KIT_GDS) $(ECO4_PARTITION_GDS)' \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(ECO4_KLAYOUT_TECH) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO4_LOGS)/10_gds.log 2>&1 || \
	  (tail -n 30 $(ECO4_LOGS)/10_gds.log; rm -f $@; exit 1)

# The layout flow's abstract rule, one corner a session
eco4-abstract: $(ECO4_RESULTS)/10_final.odb
	$(MAKE) --no-print-directory -f $(LAYOUT_MK) abstract LEVEL=$(LEVEL) BUILD_DIR=$(ECO4_DIR) \
	  LAYOUT_DIR=$(ECO4_LEVEL_DIR) NETLIST=$(ECO1_DIR)/$(LEVEL)/synth/1_synth.v SDC_FILE=$(ECO4_SDC) \
	  SETTINGS=$(SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) PNR_RUN='$(PNR_RUN)' -o $(ECO4_RESULTS)/10_final.odb

# Released top databases keep the partition abstract that they were built
# with, so sizing must leave the partition's abstract as it was.
ECO4_SAME_ABSTRACT = $(foreach partition,$(PARTITIONS),cmp -s $(ECO2_DIR)/$(partition)/abstract/$(partition).lef \
                       $(ECO4_DIR)/$(partition)/abstract/$(partition).lef || \
                       { echo "eco4: FAIL, the abstract of $(partition) differs from release 1.3's"; exit 1; };)

ifneq ($(PARTITIONS),)
$(ECO4_PARTITION_VIEWS) $(ECO4_PARTITION_GDS) &: FORCE_ECO4
	$(foreach partition,$(PARTITIONS),$(MAKE) --no-print-directory eco4-final LEVEL=$(partition) \
	  SETTINGS=flow/$(partition)/settings.tcl &&) true
	@$(ECO4_SAME_ABSTRACT) true
endif

# ============================================================================
# Whole ECO
# ============================================================================
# Release 1.3's layouts, which make rebuilds, then the recovery
ECO4_START_hase_lane := spare-final LEVEL=hase_lane SETTINGS=flow/hase_lane/settings.tcl
ECO4_START_hase_gbx  := eco3-final
ECO4_FINAL_hase_lane := eco4-abstract

eco4-final:
	$(MAKE) --no-print-directory $(ECO4_START_$(LEVEL))
	$(MAKE) --no-print-directory eco4-stages LEVEL=$(LEVEL) SETTINGS=$(SETTINGS)

eco4-stages: $(ECO4_RESULTS)/10_final.gds $(ECO4_RESULTS)/3_scan_chains.txt $(ECO4_FINAL_$(LEVEL)) $(ECO4_MODE_REPORTS)
	@sed -n '/^clock buffers/,/^logic cells/p' $(ECO4_REPORTS)/r1_size.rpt
	@sed -n '/^==== r1_size/,$$p' $(ECO4_REPORTS)/r1_size.rpt
	@sed -n '/^==== e3_final/,$$p' $(ECO4_REPORTS)/r2_final.rpt
	@for report in $(ECO4_MODE_REPORTS); do sed -n '/^==== summary/,/^==== end/p' $$report | \
	  sed "s|^|$$(basename $$report .rpt): |"; done

eco4-layout:
	$(MAKE) --no-print-directory eco4-final LEVEL=hase_lane SETTINGS=flow/hase_lane/settings.tcl
	$(MAKE) --no-print-directory eco4-final LEVEL=hase_gbx SETTINGS=flow/hase_gbx/settings.tcl

# ============================================================================
# Forecast
# ============================================================================
# Power at TT of each lever alone on release 1.3's layout, with the virus
# activity of release 1.3's power check (make power-activity with POWER_DIR
# set to ECO4_ACTIVITY_DIR and release 1.3's netlists)
ECO4_ACTIVITY_DIR   ?= $(ECO3_DIR)/power_activity
ECO4_SCOPE_hase_lane := hase_gbx_tb/dut/u_lane0
ECO4_SCOPE_hase_gbx  := hase_gbx_tb/dut
ECO4_FORECAST_CORNERS := SS FF TT

.PHONY: eco4-forecast
eco4-forecast: | $(ECO4_REPORTS) $(ECO4_LOGS)
	@[ -f $(ECO4_ACTIVITY_DIR)/virus_pins.saif ] || \
	  { echo "eco4-forecast: FAIL, $(ECO4_ACTIVITY_DIR)/virus_pins.saif is missing"; exit 1; }
	$(ECO4_SESSION) BUILD_DIR=$(if $(PARTITIONS),$(ECO3_VIEWS_DIR),$(ECO4_DIR)) ECO4_DB=$(ECO4_BASE).odb \
	  ECO4_SCOPE=$(ECO4_SCOPE_$(LEVEL)) ECO4_SAIF=$(ECO4_ACTIVITY_DIR)/virus_pins.saif \
	  LEVEL_SETTINGS=$(ECO4_LEVEL_DIR)/forecast_settings.tcl \
	  $(PNR_RUN) $(SCRIPTS)/eco4_forecast.tcl > $(ECO4_LOGS)/forecast.log 2>&1 || \
	  (tail -n 30 $(ECO4_LOGS)/forecast.log; exit 1)
	@sed -n '/^lever/,$$p' $(ECO4_LOGS)/forecast.log | grep -v '^\[' | tee $(ECO4_REPORTS)/forecast.rpt

# The forecast session holds the typical corner beside the repair corners.
$(ECO4_LEVEL_DIR)/forecast_settings.tcl: $(SETTINGS) | $(ECO4_RESULTS)
	printf 'source %s\nset repair_corners {%s}\n' $(abspath $(SETTINGS)) '$(ECO4_FORECAST_CORNERS)' > $@

eco4-forecast: $(ECO4_LEVEL_DIR)/forecast_settings.tcl

# ============================================================================
# Power before and after
# ============================================================================
# The project's power check on release 1.3's layouts and on ECO 4's, then
# the breakdown by kind of cell and unit at the virus and idle, ECO 4
# against release 1.3
ECO4_POWER_RUNS := virus idle

.PHONY: eco4-power
eco4-power:
	$(MAKE) --no-print-directory power-activity POWER_DIR=$(ECO3_DIR)/power_activity \
	  POWER_DESIGN=$(ECO3_DIR)/src/hase_gbx.json POWER_TOP_NETLIST=$(ECO4_BASE_hase_gbx).v \
	  POWER_PARTITION_NETLIST=$(ECO4_BASE_hase_lane).v POWER_TOP_DB=$(ECO4_BASE_hase_gbx).odb \
	  POWER_PARTITION_DB=$(ECO4_BASE_hase_lane).odb
	$(MAKE) --no-print-directory power-activity POWER_DIR=$(ECO4_DIR)/power_activity \
	  POWER_DESIGN=$(ECO3_DIR)/src/hase_gbx.json POWER_TOP_NETLIST=$(ECO4_DIR)/hase_gbx/results/10_final.v \
	  POWER_PARTITION_NETLIST=$(ECO4_DIR)/hase_lane/results/10_final.v \
	  POWER_TOP_DB=$(ECO4_DIR)/hase_gbx/results/10_final.odb POWER_PARTITION_DB=$(ECO4_DIR)/hase_lane/results/10_final.odb
	@for run in $(ECO4_POWER_RUNS); do \
	  python3 scripts/power_breakdown.py --report $(ECO4_DIR)/power_activity/$${run}_power.rpt \
	    --compare $(ECO3_DIR)/power_activity/$${run}_power.rpt \
	    --partition-netlist $(ECO4_DIR)/power_activity/inputs/hase_lane.v \
	    --top-netlist $(ECO4_DIR)/power_activity/inputs/hase_gbx.v \
	    --out $(ECO4_DIR)/power_$${run}.txt --tsv $(ECO4_DIR)/power_$${run}.tsv || exit 1; \
	  echo "---- $$run"; sed -n '/^All levels/,/^all cells/p' $(ECO4_DIR)/power_$${run}.txt; \
	done

# ============================================================================
# Clock tree trial
# ============================================================================
# The partition's tree built again from release 1.0's placement with the
# tree's two smaller buffers alone, against the released tree at the same
# stage, both on placement estimates with release 1.3's virus activity
ECO4_TREE_DIR := $(ECO4_DIR)/tree_trial

.PHONY: eco4-tree-trial
eco4-tree-trial: $(ECO4_DIR)/hase_lane/forecast_settings.tcl
	@[ -f $(ECO4_ACTIVITY_DIR)/virus_pins.saif ] || \
	  { echo "eco4-tree-trial: FAIL, $(ECO4_ACTIVITY_DIR)/virus_pins.saif is missing"; exit 1; }
	rm -rf $(ECO4_TREE_DIR) && mkdir -p $(ECO4_TREE_DIR)/results $(ECO4_TREE_DIR)/reports
	cp $(BUILD_DIR)/hase_lane/results/5_place_detail.odb $(ECO4_TREE_DIR)/results/
	printf 'source %s\nset clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}\nset clock_root_buffer BUFx8_ASAP7_75t_R\n' \
	  $(abspath flow/hase_lane/settings.tcl) > $(ECO4_TREE_DIR)/settings.tcl
	LEVEL=hase_lane LEVEL_SETTINGS=$(ECO4_TREE_DIR)/settings.tcl RESULTS_DIR=$(ECO4_TREE_DIR)/results \
	  REPORTS_DIR=$(ECO4_TREE_DIR)/reports PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
	  SDC_FILE=constraints/hase_lane_func.sdc $(PNR_RUN) $(SCRIPTS)/cts.tcl > $(ECO4_TREE_DIR)/cts.log 2>&1 || \
	  (tail -n 30 $(ECO4_TREE_DIR)/cts.log; exit 1)
	@for tree in released:$(BUILD_DIR)/hase_lane/results/6_cts.odb trial:$(ECO4_TREE_DIR)/results/6_cts.odb; do \
	  LEVEL=hase_lane LEVEL_SETTINGS=$(ECO4_DIR)/hase_lane/forecast_settings.tcl RESULTS_DIR=$(ECO4_TREE_DIR)/results \
	    REPORTS_DIR=$(ECO4_TREE_DIR)/reports PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
	    SDC_FILE=constraints/hase_lane_func.sdc ECO4_DB=$${tree#*:} ECO4_PLACED=1 ECO4_SCOPE=$(ECO4_SCOPE_hase_lane) \
	    ECO4_SAIF=$(ECO4_ACTIVITY_DIR)/virus_pins.saif $(PNR_RUN) $(SCRIPTS)/eco4_forecast.tcl \
	    > $(ECO4_TREE_DIR)/$${tree%%:*}.log 2>&1 || { tail -n 30 $(ECO4_TREE_DIR)/$${tree%%:*}.log; exit 1; }; \
	  echo "---- $${tree%%:*} tree"; sed -n '/^lever/,$$p' $(ECO4_TREE_DIR)/$${tree%%:*}.log | grep -v '^\['; \
	done | tee $(ECO4_TREE_DIR)/trial.rpt

# ============================================================================
# Spare reach
# ============================================================================
# The spare plan's figures at ECO 4's worst setup slack at sign-off, with
# the driver types of each level's worst path on the stage's layout
ECO4_SLACK_hase_lane := 75.6
ECO4_SLACK_hase_gbx  := 61.0
ECO4_PATH_hase_lane  := SDFHx1_ASAP7_75t_R,AND2x2_ASAP7_75t_R,AO21x1_ASAP7_75t_R,AO221x1_ASAP7_75t_L,AO32x1_ASAP7_75t_L,INVx1_ASAP7_75t_R,NOR2x1_ASAP7_75t_R,OA211x2_ASAP7_75t_L,OR2x2_ASAP7_75t_R,OR3x1_ASAP7_75t_R,XOR2x2_ASAP7_75t_R
ECO4_PATH_hase_gbx   := BUFx2_ASAP7_75t_L,BUFx2_ASAP7_75t_R,BUFx3_ASAP7_75t_SL,BUFx4_ASAP7_75t_R

.PHONY: eco4-spare-plan
eco4-spare-plan:
	python3 scripts/spare_plan.py --settings $(SPARE_SETTINGS) --platform $(PLATFORM_DIR) \
	  --def hase_lane=$(ECO4_DIR)/hase_lane/results/10_final.def --def hase_gbx=$(ECO4_DIR)/hase_gbx/results/10_final.def \
	  --lef $(ECO4_DIR)/hase_lane/abstract/hase_lane.lef \
	  --slack hase_lane=$(ECO4_SLACK_hase_lane) --slack hase_gbx=$(ECO4_SLACK_hase_gbx) \
	  --path hase_lane=$(ECO4_PATH_hase_lane) --path hase_gbx=$(ECO4_PATH_hase_gbx)

# ============================================================================
# Sign-off settings
# ============================================================================
# The resized clock buffers and the removed buffers into the [frozen]
# exceptions of the level's ECO 4 settings
.PHONY: eco4-frozen
eco4-frozen: $(ECO4_RESULTS)/r1_size.clock
	python3 $(SCRIPTS)/eco4_frozen.py --level $(LEVEL) --names $< --names $(ECO4_RESULTS)/r1_size.removed signoff/$(LEVEL)_eco4.toml

# ============================================================================
# Picture
# ============================================================================
# Each level with its resized cells marked
eco4-picture: $(ECO4_RESULTS)/10_final.def | $(ECO4_LOGS)
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO4_RESULTS)/10_final.def PICTURE_FILE=doc/images/$(LEVEL)_eco4.png \
	  PICTURE_SIZE=$(PICTURE_SIZE) PICTURE_LEFS='$(filter %.lef,$(ECO4_PARTITION_VIEWS))' PICTURE_STRAPS= \
	  PICTURE_MARK=$(ECO4_RESULTS)/r1_size.cells klayout -zz -r $(SCRIPTS)/picture.py > $(ECO4_LOGS)/picture.log 2>&1
