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

.PHONY: eco3-plan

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
