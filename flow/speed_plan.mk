# ============================================================================
# speed_plan.mk : release 1.3 timed at the speed grade
# ============================================================================
# make speed-baseline       both levels, both modes, SS and FF, then the kinds
# make speed-baseline-bad   the bad endpoint table must be rejected

BASELINE_DIR          := build/speed/baseline
BASELINE_CONSTRAINTS  := constraints/speed
BASELINE_LEVELS       := hase_lane hase_gbx
BASELINE_MODES        := func shift
BASELINE_CORNERS      := SS FF
BASELINE_THREADS      := 4
BASELINE_SESSION_S    := 900
BASELINE_PLATFORM     ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
BASELINE_PATHS        := python3 scripts/speed_paths.py --partitions hase_lane

# Release 1.3: the partition of ECO 2 and the top of ECO 3, which reads the
# partition's views of ECO 2
BASELINE_DB_hase_lane := build/eco2/hase_lane/results/10_final.odb
BASELINE_DB_hase_gbx  := build/eco3/hase_gbx/results/10_final.odb
BASELINE_VIEWS        := build/eco2

speed_folder = $(BASELINE_DIR)/$(1)/$(2)_$(shell echo $(3) | tr A-Z a-z)

.PHONY: speed-baseline speed-baseline-bad

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One session a level, mode and corner, with that corner's views alone
define speed_session
	@echo "speed baseline $(1) $(2) $(3)"
	@rm -rf $(4)
	@mkdir -p $(4)
	@LEVEL_SETTINGS=flow/$(1)/settings.tcl BUILD_DIR=$(BASELINE_VIEWS) PLATFORM_DIR=$(BASELINE_PLATFORM) \
	  RESULTS_DIR=$(4) REPORTS_DIR=$(4) NUM_THREADS=$(BASELINE_THREADS) LIB_CORNER=$(3) \
	  SDC_FILE=$(BASELINE_CONSTRAINTS)/$(1)_$(2).sdc SPEED_DB=$(BASELINE_DB_$(1)) SPEED_MODE=$(2) SPEED_DIR=$(4) \
	  timeout $(BASELINE_SESSION_S) $(PNR_RUN) flow/scripts/speed_baseline.tcl > $(4)/session.log 2>&1 || \
	  { tail -n 20 $(4)/session.log; echo "speed baseline $(1) $(2) $(3) failed"; exit 1; }
	@sed -n '/^====/,/^==== end/p' $(4)/slack.rpt

endef

speed-baseline: override NUM_THREADS = $(BASELINE_THREADS)
speed-baseline:
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	$(foreach level,$(BASELINE_LEVELS),$(foreach mode,$(BASELINE_MODES),$(foreach corner,$(BASELINE_CORNERS),\
	  $(call speed_session,$(level),$(mode),$(corner),$(call speed_folder,$(level),$(mode),$(corner))))))
	$(BASELINE_PATHS) --summary $(BASELINE_DIR)/summary.txt \
	  $(foreach level,$(BASELINE_LEVELS),$(foreach mode,$(BASELINE_MODES),$(foreach corner,$(BASELINE_CORNERS),\
	    $(call speed_folder,$(level),$(mode),$(corner))/endpoints.tsv)))

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------
# A table whose third row has a slack that is no number
BASELINE_BAD_TABLE := tests/cases/speed_paths_bad.tsv
BASELINE_BAD_FAULT := line 4: slack is not a number

speed-baseline-bad:
	@mkdir -p $(BASELINE_DIR)/bad
	@if $(BASELINE_PATHS) $(BASELINE_BAD_TABLE) > $(BASELINE_DIR)/bad/speed_paths.log 2>&1; then \
	  echo "bad endpoint table was accepted"; exit 1; fi
	@grep -F '$(BASELINE_BAD_FAULT)' $(BASELINE_DIR)/bad/speed_paths.log || \
	  { cat $(BASELINE_DIR)/bad/speed_paths.log; echo "bad endpoint table not rejected for: $(BASELINE_BAD_FAULT)"; exit 1; }
	@echo "bad endpoint table rejected"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
BASELINE_FLAT_DIR := $(BASELINE_DIR)/flat

.PHONY: speed-flat

speed-flat:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BASELINE_FLAT_DIR) FLAT_CONSTRAINTS=$(BASELINE_CONSTRAINTS) \
	  FLAT_TOP_DB=$(BASELINE_DB_hase_gbx) FLAT_PARTITION_DB=$(BASELINE_DB_hase_lane)

# ----------------------------------------------------------------------------
# The grade's own layouts
# ----------------------------------------------------------------------------
# The same sessions and kinds on the grade's final layouts, the top with
# the grade's partition views
.PHONY: speed-paths

speed-paths:
	$(MAKE) --no-print-directory speed-baseline BASELINE_DIR=build/speed/paths \
	  BASELINE_DB_hase_lane=build/speed/hase_lane/results/10_final.odb \
	  BASELINE_DB_hase_gbx=build/speed/hase_gbx/results/10_final.odb BASELINE_VIEWS=build/speed
