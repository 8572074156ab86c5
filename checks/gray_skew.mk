# ============================================================================
# gray_skew.mk : arrival spread of the Gray write pointer
# ============================================================================
# make gray-skew       each pointer bit at SS and FF, judged against the bound
# make gray-skew-bad   a late bit and a missing bit must be rejected

GRAY_SKEW_DB              ?= build/eco4/hase_lane/results/10_final.odb
GRAY_SKEW_SDC             ?= constraints/hase_lane_func.sdc
GRAY_SKEW_OUT             ?= build/eco4/gray_skew
GRAY_SKEW_PLATFORM        ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
GRAY_SKEW_CORNERS         := SS FF
GRAY_SKEW_THREADS         := 4
GRAY_SKEW_FLAVORS         := RVT LVT SLVT
GRAY_SKEW_MEMORIES        := fakeregfile_64x64 fakeregfile_128x64
GRAY_SKEW_SESSION_LIMIT_S := 900

# pointer registers, first synchronizer stage and the clock that launches
GRAY_SKEW_POINTER         := u_eb_write.gray_q*
GRAY_SKEW_STAGE           := *stage1_q*
GRAY_SKEW_CLOCK           := clk_host
GRAY_SKEW_BITS            := 8

# capture window, the functional clocks' setup and hold uncertainty (ps)
GRAY_SKEW_SETUP_PS        := 25
GRAY_SKEW_HOLD_PS         := 8

GRAY_SKEW_SPEF            := $(GRAY_SKEW_OUT)/spef/hase_lane.spef
GRAY_SKEW_JUDGE           := python3 checks/gray_skew.py --clock $(GRAY_SKEW_CLOCK) --bits $(GRAY_SKEW_BITS) \
                             --setup $(GRAY_SKEW_SETUP_PS) --hold $(GRAY_SKEW_HOLD_PS)

lower_case ?= $(shell echo $(1) | tr A-Z a-z)
gray_skew_report = $(GRAY_SKEW_OUT)/gray_skew_$(call lower_case,$(1)).rpt
gray_skew_log    = $(GRAY_SKEW_OUT)/gray_skew_$(call lower_case,$(1)).log

.PHONY: gray-skew gray-skew-bad FORCE_GRAY_SKEW

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The database is not a prerequisite, so that no layout stage starts from
# here. A stamp with its hash starts the extraction again when it changes.
FORCE_GRAY_SKEW:

$(GRAY_SKEW_OUT)/spef/source: FORCE_GRAY_SKEW
	@mkdir -p $(@D)
	@test -s "$(GRAY_SKEW_DB)" || { echo "gray-skew: FAIL, the routed database $(GRAY_SKEW_DB) is missing"; exit 1; }
	@sha256sum $(GRAY_SKEW_DB) flow/scripts/spef.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRAY_SKEW_SPEF): override NUM_THREADS = $(GRAY_SKEW_THREADS)
$(GRAY_SKEW_SPEF): $(GRAY_SKEW_OUT)/spef/source
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	NUM_THREADS=$(GRAY_SKEW_THREADS) PLATFORM_DIR=$(GRAY_SKEW_PLATFORM) SPEF_SOURCE=$(GRAY_SKEW_DB) \
	  SPEF_FILE=$@ SPEF_NETLIST=$(@D)/hase_lane.v \
	  $(PNR_RUN) flow/scripts/spef.tcl > $(@D)/spef.log 2>&1 || \
	  (tail -n 20 $(@D)/spef.log; rm -f $@ $(@D)/hase_lane.v; exit 1)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One corner a session, because the timer mixes the corners' figures when
# several are read. A session that fails or hangs leaves its report without
# the closing line, which the judge rejects.
define gray_skew_session
	@echo "gray skew $(1)"
	@rm -f $(call gray_skew_report,$(1))
	@NUM_THREADS=$(GRAY_SKEW_THREADS) PLATFORM_DIR=$(GRAY_SKEW_PLATFORM) \
	  GRAY_SKEW_CORNER=$(1) GRAY_SKEW_REPORT=$(call gray_skew_report,$(1)) \
	  GRAY_SKEW_DB=$(GRAY_SKEW_DB) GRAY_SKEW_SPEF=$(GRAY_SKEW_SPEF) GRAY_SKEW_SDC=$(GRAY_SKEW_SDC) \
	  GRAY_SKEW_FLAVORS='$(GRAY_SKEW_FLAVORS)' GRAY_SKEW_MEMORIES='$(GRAY_SKEW_MEMORIES)' \
	  GRAY_SKEW_POINTER='$(GRAY_SKEW_POINTER)' GRAY_SKEW_STAGE='$(GRAY_SKEW_STAGE)' \
	  timeout $(GRAY_SKEW_SESSION_LIMIT_S) $(PNR_RUN) checks/gray_skew.tcl \
	  > $(call gray_skew_log,$(1)) 2>&1 || tail -n 20 $(call gray_skew_log,$(1))

endef

gray-skew: override NUM_THREADS = $(GRAY_SKEW_THREADS)
gray-skew: $(GRAY_SKEW_SPEF)
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	@test -s $(GRAY_SKEW_SDC) || { echo "gray-skew: FAIL, the constraints $(GRAY_SKEW_SDC) are missing"; exit 1; }
	$(foreach corner,$(GRAY_SKEW_CORNERS),$(call gray_skew_session,$(corner)))
	$(GRAY_SKEW_JUDGE) --corners $(GRAY_SKEW_CORNERS) \
	  $(foreach corner,$(GRAY_SKEW_CORNERS),--report $(call gray_skew_report,$(corner))) \
	  | tee $(GRAY_SKEW_OUT)/gray_skew.txt

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------
# An SS report with bit 5 late by more than the bound, and an FF report
# without bit 3. Each must be rejected for its own fault and for no other.
GRAY_SKEW_BAD_DIR    := $(GRAY_SKEW_OUT)/bad
GRAY_SKEW_BAD_FAULTS := 'FAIL SS: spread 900.04 ps over the bound 870.50 ps' 'FAIL FF: bit 3 missing'

gray-skew-bad:
	@mkdir -p $(GRAY_SKEW_BAD_DIR)
	@if $(GRAY_SKEW_JUDGE) --corners SS FF --report tests/cases/gray_skew_bad_late.rpt \
	    --report tests/cases/gray_skew_bad_missing.rpt > $(GRAY_SKEW_BAD_DIR)/judge.log 2>&1; then \
	  cat $(GRAY_SKEW_BAD_DIR)/judge.log; echo "bad gray skew case was accepted"; exit 1; fi
	@for fault in $(GRAY_SKEW_BAD_FAULTS); do \
	  grep "^$$fault" $(GRAY_SKEW_BAD_DIR)/judge.log || \
	    { cat $(GRAY_SKEW_BAD_DIR)/judge.log; echo "bad gray skew case not rejected for: $$fault"; exit 1; }; \
	done
	@test $$(grep -c '^FAIL ' $(GRAY_SKEW_BAD_DIR)/judge.log) -eq 2 || \
	  { cat $(GRAY_SKEW_BAD_DIR)/judge.log; echo "bad gray skew case rejected for other faults too"; exit 1; }
	@echo "bad gray skew case rejected"
