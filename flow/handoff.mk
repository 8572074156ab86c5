# ============================================================================
# handoff.mk : hand-off views of the partition and the top
# ============================================================================
# make handoff        views of both levels of every build of ECO 5, read
#                     back and judged
# make handoff-shipped the same for releases 1.4 to 1.7 as shipped, and
#                     their footprints and pin order compared
# make handoff-grade  one grade's views, as the variables below give it
# make handoff-bad    each bad constraints case must be rejected

HANDOFF_DIR       ?= build/handoff
# The shipped layouts are release 1.4's, both levels of ECO 4, with the
# top's constraints of ECO 3. Release 1.3 is HANDOFF_LANE_BUILD=build/eco2
# with HANDOFF_TOP_BUILD=build/eco3. HANDOFF_BUILD gives both levels from one
# folder, build/eco2 for release 1.2 (with HANDOFF_TOP_SDC_DIR set to
# constraints), build/eco1 for 1.1 and build for 1.0.
HANDOFF_LANE_BUILD  ?= build/eco4
HANDOFF_TOP_BUILD   ?= build/eco4
HANDOFF_TOP_SDC_DIR ?= $(if $(HANDOFF_BUILD),constraints,build/eco3/src/constraints)
HANDOFF_BUILD_hase_lane = $(or $(HANDOFF_BUILD),$(HANDOFF_LANE_BUILD))
HANDOFF_BUILD_hase_gbx  = $(or $(HANDOFF_BUILD),$(HANDOFF_TOP_BUILD))
HANDOFF_SDC_DIR_hase_lane = $(or $(HANDOFF_SDC_DIR),constraints)
HANDOFF_SDC_DIR_hase_gbx  = $(or $(HANDOFF_SDC_DIR),$(HANDOFF_TOP_SDC_DIR))
HANDOFF_SETTINGS_DIR     ?= flow
# a partition's settings from another folder than the top's
HANDOFF_LANE_SETTINGS_DIR ?=
HANDOFF_SETTINGS_DIR_hase_lane = $(or $(HANDOFF_LANE_SETTINGS_DIR),$(HANDOFF_SETTINGS_DIR))
HANDOFF_SETTINGS_DIR_hase_gbx  = $(HANDOFF_SETTINGS_DIR)
HANDOFF_LEVELS    := hase_lane hase_gbx
HANDOFF_PARTITION := hase_lane
HANDOFF_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift
HANDOFF_THREADS   := 4
HANDOFF_PLATFORM  ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
HANDOFF_RULES     ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules

HANDOFF_WORK      := $(HANDOFF_DIR)/work
HANDOFF_INPUTS    := $(HANDOFF_WORK)/inputs
HANDOFF_STAMP     := $(HANDOFF_WORK)/inputs.sha256
HANDOFF_SCRIPTS   := $(wildcard flow/scripts/handoff_*) flow/scripts/common.tcl flow/handoff.mk
HANDOFF_JUDGE     := python3 flow/scripts/handoff_judge.py

handoff_lower      = $(shell echo $(1) | tr A-Z a-z)
handoff_first      = $(firstword $(HANDOFF_CORNERS))

# every session of these rules keeps to the hand-off thread count
$(HANDOFF_DIR)/%: override NUM_THREADS = $(HANDOFF_THREADS)
handoff-grade handoff-bad: override NUM_THREADS = $(HANDOFF_THREADS)

.PHONY: handoff handoff-shipped handoff-grade handoff-bad handoff-footprint-bad FORCE_HANDOFF

FORCE_HANDOFF:

# ============================================================================
# Inputs
# ============================================================================
# The routed results are copied once at the start and only the copies are
# read, so that a layout rerun meanwhile cannot mix two databases into one
# hand-off. They are never prerequisites, so no layout stage is started from
# here. A copy whose content differs from the last one starts every session
# again.
HANDOFF_PARTITION_BUILD := $(HANDOFF_BUILD_$(HANDOFF_PARTITION))
HANDOFF_LAYOUT  := $(foreach level,$(HANDOFF_LEVELS),$(foreach kind,odb gds,$(HANDOFF_BUILD_$(level))/$(level)/results/10_final.$(kind))) \
                   $(HANDOFF_PARTITION_BUILD)/$(HANDOFF_PARTITION)/abstract/$(HANDOFF_PARTITION).lef \
                   $(foreach corner,$(HANDOFF_CORNERS), \
                     $(HANDOFF_PARTITION_BUILD)/$(HANDOFF_PARTITION)/abstract/$(HANDOFF_PARTITION)_$(call handoff_lower,$(corner)).lib)
handoff_sdc      = $(HANDOFF_SDC_DIR_$(1))/$(1)_$(2).sdc
HANDOFF_SOURCES := $(HANDOFF_SCRIPTS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SETTINGS_DIR_$(level))/$(level)/settings.tcl \
                     $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(mode))) \
                     $(wildcard $(HANDOFF_SDC_DIR_$(level))/clocks.tcl)) \
                   $(HANDOFF_RULES) tools/tools.mk
HANDOFF_LEVEL_PATTERN := $(subst $(eval) ,|,$(strip $(HANDOFF_LEVELS)))

$(HANDOFF_STAMP): FORCE_HANDOFF
	@mkdir -p $(HANDOFF_WORK)
	@for input in $(HANDOFF_LAYOUT) $(HANDOFF_SOURCES); do \
	  [ -s $$input ] || { echo "handoff: FAIL, $$input is missing"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_INPUTS).new
	@for input in $(HANDOFF_LAYOUT); do \
	  copy=$$(echo $$input | sed -E 's#^.*/($(HANDOFF_LEVEL_PATTERN))/#\1/#') && \
	  mkdir -p $(HANDOFF_INPUTS).new/$$(dirname $$copy) && \
	  cp $$input $(HANDOFF_INPUTS).new/$$copy || exit 1; \
	done
	@hash=$$({ cd $(HANDOFF_INPUTS).new && find . -type f | sort | xargs cat; cd $(CURDIR); \
	  cat $(HANDOFF_SOURCES); echo '$(HANDOFF_CORNERS) $(HANDOFF_MODES) $(PNR_VERSION)'; } | sha256sum | cut -c1-64); \
	if echo "$$hash" | cmp -s - $@ && [ -d $(HANDOFF_INPUTS) ]; then \
	  rm -rf $(HANDOFF_INPUTS).new; \
	else \
	  rm -rf $(HANDOFF_INPUTS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level) $(HANDOFF_WORK)/$(level)); \
	  mv $(HANDOFF_INPUTS).new $(HANDOFF_INPUTS) && echo "$$hash" > $@; \
	fi

# ============================================================================
# Sessions
# ============================================================================
# Settings of a session on one level. The layout's make file exports its
# own values of several of these, so each is given here.
handoff_session = NUM_THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(HANDOFF_PLATFORM) BUILD_DIR=$(HANDOFF_INPUTS) \
                  LEVEL=$(1) LEVEL_SETTINGS=$(HANDOFF_SETTINGS_DIR_$(1))/$(1)/settings.tcl RESULTS_DIR=$(HANDOFF_INPUTS)/$(1)/results \
                  REPORTS_DIR=$(HANDOFF_WORK)/$(1) HANDOFF_RULES=$(HANDOFF_RULES) \
                  HANDOFF_SOURCE=$(HANDOFF_INPUTS)/$(1)/results/10_final.odb

# run a session into a log, and show the log's end if it fails
handoff_run = mkdir -p $(dir $(2)) && $(1) $(PNR_RUN) $(3) > $(2) 2>&1 || \
              { tail -n 20 $(2); echo "handoff: FAIL, see $(2)"; exit 1; }

# ----------------------------------------------------------------------------
# Views of a level at one corner
# ----------------------------------------------------------------------------
# Parasitics and timing model, from constraints without driving cells, each
# corner in a session of its own. The first corner's session also writes the
# netlists and the abstract.
define handoff_views
$(HANDOFF_WORK)/$(1)/views_$(2).done: $(HANDOFF_STAMP)
	@echo "handoff $(1) views $(2)"
	@rm -f $$@
	@$(call handoff_run,$(call handoff_session,$(1)) SDC_FILE=$(call handoff_sdc,$(1),func) SDC_NO_DRIVERS=1 \
	  LIB_CORNER=$(2) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_LAYOUT_VIEWS=$(if $(filter $(2),$(handoff_first)),1,0),$(HANDOFF_WORK)/$(1)/views_$(2).log,\
	  flow/scripts/handoff_views.tcl)
	@touch $$@

endef

# ----------------------------------------------------------------------------
# Constraints of a level in one mode at one corner
# ----------------------------------------------------------------------------
# Written from the routed database in a session that holds one corner, as
# sign-off times each corner, with the project's results of that session
# kept for the read-back. Port budgets count from the register clock pin
# nearest that corner's mean arrival, which the project's constraints pick
# at each corner alone; with several corners loaded one pin served all
# of them and the clock latencies of the corners mixed, so that a file
# written there could not give sign-off's slack at every corner.
define handoff_constraints
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(call handoff_lower,$(3)).sdc: $(HANDOFF_STAMP)
	@echo "handoff $(1) constraints $(2) $(3)"
	@rm -f $$@
	@$(call handoff_run,env -u SDC_NO_DRIVERS $(call handoff_session,$(1)) SDC_FILE=$(call handoff_sdc,$(1),$(2)) \
	  HANDOFF_CORNERS='$(3)' HANDOFF_BLOCK_DIR=$(HANDOFF_INPUTS)/$(HANDOFF_PARTITION)/abstract \
	  HANDOFF_SDC=$$@ HANDOFF_REFERENCE_DIR=$(HANDOFF_WORK)/$(1)/reference_$(2)_$(call handoff_lower,$(3)),\
	  $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(call handoff_lower,$(3)).log,flow/scripts/handoff_sdc.tcl)

endef

# ----------------------------------------------------------------------------
# Read-back of a mode's constraints at their corner
# ----------------------------------------------------------------------------
# A fresh session with the hand-off netlist, parasitics and constraints
# alone, and at the top the partition's hand-off abstract and timing view.
# The session's status is kept for the judge, which fails on anything but 0.
handoff_block_views = $(if $(filter $(1),$(HANDOFF_PARTITION)),,\
                        $(HANDOFF_WORK)/$(HANDOFF_PARTITION)/views_$(2).done \
                        $(HANDOFF_WORK)/$(HANDOFF_PARTITION)/views_$(handoff_first).done)

handoff_check_settings = $(call handoff_session,$(1)) HANDOFF_CORNER=$(3) \
                         HANDOFF_CHECK_DIR=$(4) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
                         HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_lower,$(3)).spef \
                         HANDOFF_SDC=$(5) HANDOFF_BLOCK_DIR=$(HANDOFF_DIR)/$(HANDOFF_PARTITION)

define handoff_check
$(HANDOFF_WORK)/$(1)/check_$(2)_$(call handoff_lower,$(3))/status: $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(call handoff_lower,$(3)).sdc \
    $(HANDOFF_WORK)/$(1)/views_$(3).done $(HANDOFF_WORK)/$(1)/views_$(handoff_first).done \
    $(call handoff_block_views,$(1),$(3))
	@echo "handoff $(1) read-back $(2) $(3)"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@$(call handoff_check_settings,$(1),$(2),$(3),$$(@D),$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(call handoff_lower,$(3)).sdc) \
	  $(PNR_RUN) flow/scripts/handoff_check.tcl > $$(@D)/check.log 2>&1; echo $$$$? > $$@

endef

$(foreach level,$(HANDOFF_LEVELS),\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views,$(level),$(corner))))\
  $(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_constraints,$(level),$(mode),$(corner)))\
      $(eval $(call handoff_check,$(level),$(mode),$(corner))))))

# ============================================================================
# Judgement
# ============================================================================
# The merged GDS is the layout's own, copied. The top's folder also holds
# the partition's netlist, which its netlist instantiates as a module.
HANDOFF_TOP := $(lastword $(HANDOFF_LEVELS))

HANDOFF_ALL := $(foreach level,$(HANDOFF_LEVELS),\
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/views_$(corner).done) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                   $(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(call handoff_lower,$(corner)).sdc \
                   $(HANDOFF_WORK)/$(level)/check_$(mode)_$(call handoff_lower,$(corner))/status)))

handoff-grade: $(HANDOFF_ALL)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	@$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF_INPUTS)/$(level)/results/10_final.gds $(HANDOFF_DIR)/$(level)/$(level).gds &&) true
	@cp $(HANDOFF_DIR)/$(HANDOFF_PARTITION)/$(HANDOFF_PARTITION).v $(HANDOFF_DIR)/$(HANDOFF_TOP)/
	@$(HANDOFF_JUDGE) --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK) --levels $(HANDOFF_LEVELS) \
	  --partition $(HANDOFF_PARTITION) --instances $(HANDOFF_INSTANCES) --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES) --rules $(HANDOFF_RULES) --platform $(HANDOFF_PLATFORM)

# ----------------------------------------------------------------------------
# Both grades
# ----------------------------------------------------------------------------
# The speed grade's views in a folder of their own, from its layouts,
# constraints and settings, then each level's abstract against the base
# grade's: outline, pins, their layers and shapes must be the same.
HANDOFF_SPEED_DIR := build/handoff_speed
HANDOFF_SPEED     := HANDOFF_DIR=$(HANDOFF_SPEED_DIR) HANDOFF_BUILD=build/speed HANDOFF_SDC_DIR=constraints/speed \
                     HANDOFF_SETTINGS_DIR=flow/speed
HANDOFF_FOOTPRINT := python3 checks/lef_footprint.py

# The compact derivative's views in a folder of their own too. Its outline
# and pin positions are new, so each level's abstract is held to the base
# grade's pins on the same edges in the same order.
HANDOFF_COMPACT_DIR := build/handoff_compact
HANDOFF_COMPACT     := HANDOFF_DIR=$(HANDOFF_COMPACT_DIR) HANDOFF_BUILD=build/compact \
                       HANDOFF_SDC_DIR=build/compact/src/constraints HANDOFF_SETTINGS_DIR=flow/compact

# The low-power release's views in a folder of their own as well. Its top
# keeps the base grade's footprint, and its partition, sized anew, the base
# grade's pins on the same edges in the same order.
HANDOFF_LP_DIR := build/handoff_lp
HANDOFF_LP     := HANDOFF_DIR=$(HANDOFF_LP_DIR) HANDOFF_BUILD=build/lp \
                  HANDOFF_SDC_DIR=build/lp/src/constraints HANDOFF_SETTINGS_DIR=flow/lp

handoff-shipped:
	$(MAKE) --no-print-directory handoff-grade
	$(MAKE) --no-print-directory handoff-grade $(HANDOFF_SPEED)
	$(MAKE) --no-print-directory handoff-grade $(HANDOFF_COMPACT)
	$(MAKE) --no-print-directory handoff-grade $(HANDOFF_LP)
	@$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FOOTPRINT) $(HANDOFF_DIR)/$(level)/$(level).lef \
	  $(HANDOFF_SPEED_DIR)/$(level)/$(level).lef &&) true
	@$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FOOTPRINT) --order $(HANDOFF_DIR)/$(level)/$(level).lef \
	  $(HANDOFF_COMPACT_DIR)/$(level)/$(level).lef &&) true
	$(HANDOFF_FOOTPRINT) $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef $(HANDOFF_LP_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef
	$(HANDOFF_FOOTPRINT) --order $(HANDOFF_DIR)/$(HANDOFF_PARTITION)/$(HANDOFF_PARTITION).lef \
	  $(HANDOFF_LP_DIR)/$(HANDOFF_PARTITION)/$(HANDOFF_PARTITION).lef

# ----------------------------------------------------------------------------
# ECO 5
# ----------------------------------------------------------------------------
# Each build's new top on its partition, in a folder of its own. The tops'
# outlines and pins are those of the shipped tops, which their sign-off's
# frozen check holds.
handoff_eco5 = HANDOFF_DIR=build/handoff_eco5_$(1) HANDOFF_BUILD= HANDOFF_LANE_BUILD=$(2) \
               HANDOFF_TOP_BUILD=build/eco5/$(1) HANDOFF_SDC_DIR=$(3) HANDOFF_SETTINGS_DIR=$(4) \
               HANDOFF_LANE_SETTINGS_DIR=$(5)

handoff:
	$(MAKE) --no-print-directory handoff-grade $(call handoff_eco5,base,build/eco4,build/eco5/base/src/constraints,flow/eco5,flow)
	$(MAKE) --no-print-directory handoff-grade \
	  $(call handoff_eco5,speed,build/speed,build/eco5/speed/src/constraints/speed,flow/speed,flow/speed)
	$(MAKE) --no-print-directory handoff-grade \
	  $(call handoff_eco5,compact,build/compact,build/eco5/compact/src/constraints,flow/compact,flow/compact)
	$(MAKE) --no-print-directory handoff-grade $(call handoff_eco5,lp,build/lp,build/eco5/lp/src/constraints,flow/lp,flow/lp)

# A copy of the base grade's abstract with one pin moved must be rejected,
# and a smaller one with two pins swapped must fail the order.
handoff-footprint-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	@if $(HANDOFF_FOOTPRINT) tests/cases/lef_footprint_base.lef tests/cases/lef_footprint_moved.lef \
	    > $(HANDOFF_WORK)/bad/footprint.log 2>&1; then \
	  echo "bad footprint was accepted"; exit 1; fi
	@grep -q "^FAIL pin host_valid" $(HANDOFF_WORK)/bad/footprint.log || \
	  { cat $(HANDOFF_WORK)/bad/footprint.log; echo "bad footprint rejected for another reason"; exit 1; }
	@echo "bad footprint rejected"
	@if $(HANDOFF_FOOTPRINT) --order tests/cases/lef_order_base.lef tests/cases/lef_order_swapped.lef \
	    > $(HANDOFF_WORK)/bad/order.log 2>&1; then \
	  echo "bad pin order was accepted"; exit 1; fi
	@grep -q "^FAIL order west: position 0 holds host_word\[0\] and host_word\[1\]" $(HANDOFF_WORK)/bad/order.log && \
	  grep -q "^PASS order east" $(HANDOFF_WORK)/bad/order.log || \
	  { cat $(HANDOFF_WORK)/bad/order.log; echo "bad pin order rejected for another reason"; exit 1; }
	@echo "bad pin order rejected"

# ============================================================================
# Bad cases
# ============================================================================
# Each case is the partition's functional constraints with one fault, and
# must be rejected for it:
#   source   a line that sources the sign-off command's procedures, a call
#            of one of them and an environment variable
#   port     a port name that matches nothing, read back on the
#            partition's hand-off views at the slow corner
#   corner   the partition's functional constraints of the first corner
#            read back at the last one, whose reference pin they do not
#            hold: the slack must differ from the project's there
HANDOFF_BAD_DIR  := $(HANDOFF_WORK)/bad
HANDOFF_BAD_PORT := tests/cases/handoff_bad_port.sdc

HANDOFF_BAD_FAULTS_source := 'command source' 'command at_mean_arrival' 'variable ::env'
HANDOFF_BAD_FAULTS_port   := 'unmatched get_ports host_wrod' 'warning'
HANDOFF_BAD_FAULTS_corner := 'slack.rpt differs'
handoff_last      = $(lastword $(HANDOFF_CORNERS))
HANDOFF_BAD_CORNER_SDC := $(HANDOFF_DIR)/$(HANDOFF_PARTITION)/$(HANDOFF_PARTITION)_func_$(call handoff_lower,$(handoff_first)).sdc

handoff-bad: $(HANDOFF_WORK)/$(HANDOFF_PARTITION)/views_$(handoff_first).done \
    $(HANDOFF_WORK)/$(HANDOFF_PARTITION)/views_$(handoff_last).done $(HANDOFF_BAD_CORNER_SDC) \
    $(HANDOFF_DIR)/$(HANDOFF_PARTITION)/$(HANDOFF_PARTITION)_func_$(call handoff_lower,$(handoff_last)).sdc
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	@if $(HANDOFF_JUDGE) --sdc tests/cases/handoff_bad_source.sdc > $(HANDOFF_BAD_DIR)/source.log 2>&1; then \
	  echo "bad case source was accepted"; exit 1; fi
	@$(call handoff_check_settings,$(HANDOFF_PARTITION),func,$(handoff_first),$(HANDOFF_BAD_DIR)/port,$(HANDOFF_BAD_PORT)) \
	  $(PNR_RUN) flow/scripts/handoff_check.tcl \
	  > $(HANDOFF_BAD_DIR)/port_session.log 2>&1; echo $$? > $(HANDOFF_BAD_DIR)/port_status
	@if $(HANDOFF_JUDGE) --sdc $(HANDOFF_BAD_PORT) --session $(HANDOFF_BAD_DIR)/port \
	    --log $(HANDOFF_BAD_DIR)/port_session.log --status $(HANDOFF_BAD_DIR)/port_status \
	    > $(HANDOFF_BAD_DIR)/port.log 2>&1; then \
	  echo "bad case port was accepted"; exit 1; fi
	@$(call handoff_check_settings,$(HANDOFF_PARTITION),func,$(handoff_last),$(HANDOFF_BAD_DIR)/corner,$(HANDOFF_BAD_CORNER_SDC)) \
	  $(PNR_RUN) flow/scripts/handoff_check.tcl \
	  > $(HANDOFF_BAD_DIR)/corner_session.log 2>&1; echo $$? > $(HANDOFF_BAD_DIR)/corner_status
	@if $(HANDOFF_JUDGE) --sdc $(HANDOFF_BAD_CORNER_SDC) --session $(HANDOFF_BAD_DIR)/corner \
	    --log $(HANDOFF_BAD_DIR)/corner_session.log --status $(HANDOFF_BAD_DIR)/corner_status \
	    --reference $(HANDOFF_WORK)/$(HANDOFF_PARTITION)/reference_func_$(call handoff_lower,$(handoff_last)) \
	    --corner $(handoff_last) > $(HANDOFF_BAD_DIR)/corner.log 2>&1; then \
	  echo "bad case corner was accepted"; exit 1; fi
	@for case in source port corner; do \
	  case $$case in source) faults=($(HANDOFF_BAD_FAULTS_source));; port) faults=($(HANDOFF_BAD_FAULTS_port));; \
	    corner) faults=($(HANDOFF_BAD_FAULTS_corner));; esac; \
	  for fault in "$${faults[@]}"; do \
	    grep -qi "^FAIL.*$$fault" $(HANDOFF_BAD_DIR)/$$case.log || \
	      { echo "bad case $$case not rejected for: $$fault"; exit 1; }; \
	  done; \
	  echo "bad case $$case rejected"; \
	done
