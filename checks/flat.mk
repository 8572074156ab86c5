# ============================================================================
# flat.mk : flat timing of the top with its partitions
# ============================================================================
# make flat-timing       both modes at SS and FF, judged and summed up
# make flat-timing-bad   each bad case must be rejected

FLAT_DIR               ?= build/flat_timing
FLAT_SPEF_DIR          ?= $(FLAT_DIR)/spef
FLAT_CONSTRAINTS       ?= constraints
FLAT_TOP               := hase_gbx
FLAT_PARTITION         := hase_lane
FLAT_INSTANCES         := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_MODES             := func shift
FLAT_CORNERS           := SS FF
FLAT_THREADS           := 4
FLAT_PLATFORM          ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
FLAT_FLAVORS           := RVT LVT SLVT
FLAT_MEMORY_VIEWS      ?= $(foreach master,fakeregfile_64x64 fakeregfile_128x64,build/memory_views/$(master).lib)
FLAT_PHYSICAL_CELLS    := FILLER* TAPCELL*
FLAT_UNANNOTATED_LIMIT := 0
FLAT_DETAILED_PATHS    := 5
FLAT_SESSION_LIMIT_S   := 900

# routed databases of both levels
FLAT_TOP_DB            ?= build/$(FLAT_TOP)/results/10_final.odb
FLAT_PARTITION_DB      ?= build/$(FLAT_PARTITION)/results/10_final.odb
FLAT_DB_$(FLAT_TOP)       = $(FLAT_TOP_DB)
FLAT_DB_$(FLAT_PARTITION) = $(FLAT_PARTITION_DB)

FLAT_TOP_NETLIST       ?= $(FLAT_SPEF_DIR)/$(FLAT_TOP).v
FLAT_TOP_SPEF          ?= $(FLAT_SPEF_DIR)/$(FLAT_TOP).spef
FLAT_PARTITION_NETLIST ?= $(FLAT_SPEF_DIR)/$(FLAT_PARTITION).v
FLAT_PARTITION_SPEF    ?= $(FLAT_SPEF_DIR)/$(FLAT_PARTITION).spef
FLAT_INPUTS            := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF)

FLAT_JUDGE             := python3 checks/flat_timing.py --instances $(FLAT_INSTANCES) \
                          --unannotated-limit $(FLAT_UNANNOTATED_LIMIT) --worst $(FLAT_DETAILED_PATHS)

.PHONY: flat-timing flat-timing-bad FORCE_FLAT

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Each level's routed database gives its wires and, from the same read, its
# netlist. The database is never a prerequisite, so that timing takes the
# layouts as they are and no layout stage is started from here. A stamp
# with its hash starts the extraction again when it changes.
FORCE_FLAT:

.PRECIOUS: $(FLAT_SPEF_DIR)/%.source

$(FLAT_SPEF_DIR)/%.source: FORCE_FLAT
	@mkdir -p $(@D)
	@test -s "$(FLAT_DB_$*)" || { echo "the routed database of $* ($(FLAT_DB_$*)) is missing"; exit 1; }
	@sha256sum $(FLAT_DB_$*) flow/scripts/spef.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLAT_SPEF_DIR)/%.spef: $(FLAT_SPEF_DIR)/%.source
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	NUM_THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(FLAT_PLATFORM) SPEF_SOURCE=$(FLAT_DB_$*) \
	  SPEF_FILE=$(FLAT_SPEF_DIR)/$*.spef SPEF_NETLIST=$(FLAT_SPEF_DIR)/$*.v \
	  $(PNR_RUN) flow/scripts/spef.tcl > $(FLAT_SPEF_DIR)/$*.log 2>&1 || \
	  (tail -n 20 $(FLAT_SPEF_DIR)/$*.log; rm -f $(FLAT_SPEF_DIR)/$*.spef $(FLAT_SPEF_DIR)/$*.v; exit 1)

$(FLAT_SPEF_DIR)/%.v: $(FLAT_SPEF_DIR)/%.spef
	@test -s $@ || { echo "$@ was not written with its SPEF"; exit 1; }

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One session: mode, corner, folder, and any settings that replace the
# defaults. Its exit status is kept for the judge, which fails the run on
# anything but 0, and a session that hangs is stopped.
define flat_session
	@echo "flat timing $(1) $(2)"
	@rm -rf $(3)
	@mkdir -p $(3)
	@NUM_THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(FLAT_PLATFORM) \
	  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) \
	  FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) FLAT_INSTANCES='$(FLAT_INSTANCES)' \
	  FLAT_FLAVORS='$(FLAT_FLAVORS)' FLAT_MEMORY_VIEWS='$(FLAT_MEMORY_VIEWS)' \
	  FLAT_PHYSICAL_CELLS='$(FLAT_PHYSICAL_CELLS)' FLAT_DETAILED_PATHS=$(FLAT_DETAILED_PATHS) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  FLAT_TOP_SDC=$(FLAT_CONSTRAINTS)/$(FLAT_TOP)_$(1).sdc \
	  FLAT_PARTITION_SDC=$(FLAT_CONSTRAINTS)/$(FLAT_PARTITION)_$(1).sdc \
	  $(4) timeout $(FLAT_SESSION_LIMIT_S) $(PNR_RUN) checks/flat_timing.tcl > $(3)/flat.log 2>&1; \
	  echo $$? > $(3)/status

endef

lower_case = $(shell echo $(1) | tr A-Z a-z)
flat_folder = $(FLAT_DIR)/$(1)_$(call lower_case,$(2))

flat-timing: override NUM_THREADS = $(FLAT_THREADS)
flat-timing: $(FLAT_INPUTS)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	@rm -f $(FLAT_DIR)/summary.txt
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,$(mode),$(corner),$(call flat_folder,$(mode),$(corner)))))
	$(FLAT_JUDGE) --summary $(FLAT_DIR)/summary.txt \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),--run $(call flat_folder,$(mode),$(corner))))

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each case runs the functional mode at SS with one input replaced, and
# must be rejected for its own fault:
#   port        a top SDC that gives one partition input 50 ps
#   exception   a partition SDC with a crossing whose cells do not exist
#   spef        a partition SPEF that is not there
FLAT_BAD_DIR := $(FLAT_DIR)/bad

FLAT_BAD_SETTINGS_port      := FLAT_TOP_SDC=tests/cases/flat_timing_bad_port.sdc \
                               FLAT_BASE_SDC=$(FLAT_CONSTRAINTS)/$(FLAT_TOP)_func.sdc
FLAT_BAD_SETTINGS_exception := FLAT_PARTITION_SDC=tests/cases/flat_timing_bad_exception.sdc \
                               FLAT_BASE_SDC=$(FLAT_CONSTRAINTS)/$(FLAT_PARTITION)_func.sdc
FLAT_BAD_SETTINGS_spef      := FLAT_PARTITION_SPEF=$(FLAT_BAD_DIR)/spef/absent.spef

FLAT_BAD_FAULT_port         := setup through u_lane1/host_word[7]
FLAT_BAD_FAULT_exception    := u_lane0: get_cells matches nothing
FLAT_BAD_FAULT_spef         := missing input partition_spef

FLAT_BAD_CASES := port exception spef

define flat_bad_case
$(call flat_session,func,SS,$(FLAT_BAD_DIR)/$(1),$(FLAT_BAD_SETTINGS_$(1)))
	@if $(FLAT_BAD_SETTINGS_$(1)) $(FLAT_JUDGE) --run $(FLAT_BAD_DIR)/$(1) \
	    --summary $(FLAT_BAD_DIR)/$(1)/summary.txt > $(FLAT_BAD_DIR)/$(1)/judge.log 2>&1; then \
	  echo "bad case $(1) was accepted"; exit 1; fi
	@grep -F '$(FLAT_BAD_FAULT_$(1))' $(FLAT_BAD_DIR)/$(1)/judge.log || \
	  { echo "bad case $(1) not rejected for: $(FLAT_BAD_FAULT_$(1))"; exit 1; }

endef

flat-timing-bad: override NUM_THREADS = $(FLAT_THREADS)
flat-timing-bad: $(FLAT_INPUTS)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	$(foreach case,$(FLAT_BAD_CASES),$(call flat_bad_case,$(case)))
	@echo "every bad flat timing case rejected"
