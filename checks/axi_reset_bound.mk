# ============================================================================
# axi_reset_bound.mk : AXI handshake fall at the AXI reset
# ============================================================================
# make axi-reset-bound       the five outputs of one routed top, judged
# make axi-reset-bound-bad   a tightened bound and a hidden path must be rejected

AXI_RESET_DB              ?= build/eco4/hase_gbx/results/10_final.odb
AXI_RESET_SDC             ?= build/eco3/src/constraints/hase_gbx_func.sdc
AXI_RESET_LANE_DIR        ?= build/eco4/hase_lane
AXI_RESET_OUT             ?= build/axi_reset_bound/eco4
AXI_RESET_BOUND_SDC       ?= constraints/handshake_reset.sdc
AXI_RESET_SETTINGS        ?= flow/hase_gbx/settings.tcl
# the synchronizer whose clear drops the outputs; u_reset_axi on the tops
# shipped before ECO 5
AXI_RESET_SYNC            ?= u_reset_axi_port
AXI_RESET_PLATFORM        ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
AXI_RESET_THREADS         := 4
AXI_RESET_SESSION_LIMIT_S := 900

# The layout's partition views, which the top's session finds under the
# folder above the partition's
AXI_RESET_LANE            := $(patsubst %/,%,$(AXI_RESET_LANE_DIR))
AXI_RESET_VIEWS            = $(AXI_RESET_LANE)/abstract/hase_lane.lef \
                             $(foreach corner,ss ff,$(AXI_RESET_LANE)/abstract/hase_lane_$(corner).lib)

.PHONY: axi-reset-bound axi-reset-bound-bad

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# Folder, functional constraints and bound. The report's last line is the
# verdict, and a session that fails or hangs leaves none.
define axi_reset_session
	@mkdir -p $(1)
	@rm -f $(1)/axi_reset_bound.rpt $(1)/axi_reset_path.rpt $(1)/status
	@NUM_THREADS=$(AXI_RESET_THREADS) PLATFORM_DIR=$(AXI_RESET_PLATFORM) LEVEL_SETTINGS=$(AXI_RESET_SETTINGS) \
	  BUILD_DIR=$(patsubst %/,%,$(dir $(AXI_RESET_LANE))) RESULTS_DIR=$(1) REPORTS_DIR=$(1) \
	  AXI_RESET_DB=$(AXI_RESET_DB) SDC_FILE=$(2) AXI_RESET_BOUND_SDC=$(3) AXI_RESET_SYNC=$(AXI_RESET_SYNC) \
	  AXI_RESET_REPORT=$(1)/axi_reset_bound.rpt \
	  timeout $(AXI_RESET_SESSION_LIMIT_S) $(PNR_RUN) flow/scripts/axi_reset_bound.tcl \
	  > $(1)/axi_reset_bound.log 2>&1; echo $$? > $(1)/status

endef

axi_reset_verdict = tail -n 1 $(1)/axi_reset_bound.rpt 2>/dev/null | grep -E '^(PASS|FAIL) '

axi-reset-bound: override NUM_THREADS = $(AXI_RESET_THREADS)
axi-reset-bound:
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	@test -s "$(AXI_RESET_DB)" || { echo "axi-reset-bound: FAIL, the routed database $(AXI_RESET_DB) is missing"; exit 1; }
	@test -s "$(AXI_RESET_SDC)" || { echo "axi-reset-bound: FAIL, the constraints $(AXI_RESET_SDC) are missing"; exit 1; }
	@for view in $(AXI_RESET_VIEWS); do \
	  test -s $$view || { echo "axi-reset-bound: FAIL, the partition view $$view is missing"; exit 1; }; \
	done
	@echo "axi reset bound $(AXI_RESET_DB)"
	$(call axi_reset_session,$(AXI_RESET_OUT),$(AXI_RESET_SDC),$(AXI_RESET_BOUND_SDC))
	@$(call axi_reset_verdict,$(AXI_RESET_OUT)) > /dev/null || \
	  { tail -n 20 $(AXI_RESET_OUT)/axi_reset_bound.log; \
	    echo "axi-reset-bound: FAIL, the session ended with status $$(cat $(AXI_RESET_OUT)/status) and no verdict"; exit 1; }
	@sed -n '/^output /,$$p' $(AXI_RESET_OUT)/axi_reset_bound.rpt | head -n -1
	@verdict=$$($(call axi_reset_verdict,$(AXI_RESET_OUT))); echo "axi-reset-bound: $$verdict"; \
	  [ "$$(cat $(AXI_RESET_OUT)/status)" = 0 ] && [ "$${verdict%% *}" = PASS ]

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each runs the same layout with one input replaced, and must be rejected
# for its own fault:
#   late    the bound at 100 ps, far below every output's fall
#   hidden  the functional constraints with a false path from rst_axi_n to
#           axi_arready, which takes that output's path away
AXI_RESET_BAD_DIR      := $(AXI_RESET_OUT)/bad
AXI_RESET_BAD_BOUND_PS := 100
AXI_RESET_BAD_HIDDEN   := axi_arready

AXI_RESET_BAD_FAULT_late   := ^FAIL late axi_awready axi_wready axi_bvalid axi_arready axi_rvalid,
AXI_RESET_BAD_FAULT_hidden := ^FAIL .*no path $(AXI_RESET_BAD_HIDDEN)[ ,]

define axi_reset_bad_case
$(call axi_reset_session,$(AXI_RESET_BAD_DIR)/$(1),$(2),$(3))
	@$(call axi_reset_verdict,$(AXI_RESET_BAD_DIR)/$(1)) || \
	  { tail -n 20 $(AXI_RESET_BAD_DIR)/$(1)/axi_reset_bound.log; echo "bad case $(1) gave no verdict"; exit 1; }
	@if [ "$$(cat $(AXI_RESET_BAD_DIR)/$(1)/status)" = 0 ]; then echo "bad case $(1) was accepted"; exit 1; fi
	@$(call axi_reset_verdict,$(AXI_RESET_BAD_DIR)/$(1)) | grep -q '$(AXI_RESET_BAD_FAULT_$(1))' || \
	  { echo "bad case $(1) not rejected for: $(AXI_RESET_BAD_FAULT_$(1))"; exit 1; }

endef

axi-reset-bound-bad: override NUM_THREADS = $(AXI_RESET_THREADS)
axi-reset-bound-bad:
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: include the tools' make file))
	@test -s "$(AXI_RESET_DB)" || { echo "axi-reset-bound-bad: the routed database $(AXI_RESET_DB) is missing"; exit 1; }
	@mkdir -p $(AXI_RESET_BAD_DIR)
	@sed 's/^set handshake_reset_bound .*/set handshake_reset_bound $(AXI_RESET_BAD_BOUND_PS)/' \
	  $(AXI_RESET_BOUND_SDC) > $(AXI_RESET_BAD_DIR)/late.sdc
	@grep -q '^set handshake_reset_bound $(AXI_RESET_BAD_BOUND_PS)$$' $(AXI_RESET_BAD_DIR)/late.sdc || \
	  { echo "the bound of $(AXI_RESET_BOUND_SDC) was not tightened"; exit 1; }
	@{ echo 'source $(abspath $(AXI_RESET_SDC))'; \
	   echo 'set_false_path -from [get_ports rst_axi_n] -to [get_ports $(AXI_RESET_BAD_HIDDEN)]'; } \
	  > $(AXI_RESET_BAD_DIR)/hidden.sdc
	$(call axi_reset_bad_case,late,$(AXI_RESET_SDC),$(AXI_RESET_BAD_DIR)/late.sdc)
	$(call axi_reset_bad_case,hidden,$(AXI_RESET_BAD_DIR)/hidden.sdc,$(AXI_RESET_BOUND_SDC))
	@echo "every bad axi reset bound case rejected"
