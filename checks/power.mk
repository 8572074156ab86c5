# ============================================================================
# power.mk : idle power and virus activity on the final netlists
# ============================================================================
# make power-activity      idle against virus standard-cell power, and R3
# make power-activity-bad  a constant payload and a busy idle must fail

POWER_DIR               ?= build/power_activity
POWER_THREADS           ?= 4
POWER_PLATFORM          ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
POWER_TOP_NETLIST       ?= build/hase_gbx/results/10_final.v
POWER_PARTITION_NETLIST ?= build/hase_lane/results/10_final.v
POWER_TOP_DB            ?= build/hase_gbx/results/10_final.odb
POWER_PARTITION_DB      ?= build/hase_lane/results/10_final.odb
POWER_SDC               ?= constraints/hase_gbx_func.sdc
POWER_PARTITIONS        ?= u_lane0 u_lane1 u_lane2 u_lane3
POWER_SCOPE             := hase_gbx_tb/dut

# The bench, its period and the memory models come from one design
# description and the tree that holds it, such as a patched source copy.
POWER_DESIGN            ?= design.json
POWER_MODELS             = $(dir $(POWER_DESIGN))tb/models

POWER_PERIOD_NS  = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
                     $(POWER_DESIGN))
POWER_BENCH      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
                     $(POWER_DESIGN))
POWER_LEFS       = $(foreach tag,R L SL,$(POWER_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                   $(POWER_PLATFORM)/lef/fakeregfile_64x64.lef $(POWER_PLATFORM)/lef/fakeregfile_128x64.lef
POWER_RUNS       = virus random idle

ACTIVITY         = python3 checks/activity.py
POWER_SESSION    = PLATFORM_DIR=$(POWER_PLATFORM) NUM_THREADS=$(POWER_THREADS) $(PNR_RUN) checks/power.tcl

# every session of these rules keeps to the power thread count
$(POWER_DIR)/%: override NUM_THREADS = $(POWER_THREADS)
power-activity power-activity-bad: override NUM_THREADS = $(POWER_THREADS)

.PHONY: power-activity power-activity-bad
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)_pins.saif)

# ============================================================================
# Inputs
# ============================================================================
# The layout's results are copied once at the start and only the copies are
# read, so that a layout rebuilt meanwhile cannot mix two netlists into one
# run. They are never prerequisites here, so no layout rule starts from this
# file. A new copy whose content differs from the last restarts the chain.
POWER_COPY       = $(POWER_DIR)/inputs
POWER_LAYOUT     = $(POWER_PARTITION_NETLIST) $(POWER_TOP_NETLIST) $(POWER_PARTITION_DB) $(POWER_TOP_DB)
POWER_NETLISTS   = $(POWER_COPY)/hase_lane.v $(POWER_COPY)/hase_gbx.v
POWER_SOURCES    = $(POWER_SDC) $(POWER_DESIGN) $(POWER_BENCH) $(POWER_MODELS)/fakeregfile_64x64.sv \
                   $(POWER_MODELS)/fakeregfile_128x64.sv tools/gate_bench.sh checks/activity.py checks/power.tcl \
                   tools/tools.mk
POWER_STAMP      = $(POWER_DIR)/inputs.sha256

$(POWER_STAMP): FORCE
	@mkdir -p $(POWER_DIR)
	@for input in $(POWER_LAYOUT) $(POWER_SOURCES); do \
	  [ -f $$input ] || { echo "power-activity: FAIL, $$input is missing"; exit 1; }; \
	done
	@[ -n "$(POWER_PERIOD_NS)" ] && [ -n "$(POWER_BENCH)" ] || \
	  { echo "power-activity: FAIL, $(POWER_DESIGN) gives no clock period or bench files"; exit 1; }
	@rm -rf $(POWER_COPY).new && mkdir -p $(POWER_COPY).new
	@cp $(POWER_PARTITION_NETLIST) $(POWER_COPY).new/hase_lane.v
	@cp $(POWER_TOP_NETLIST) $(POWER_COPY).new/hase_gbx.v
	@cp $(POWER_PARTITION_DB) $(POWER_COPY).new/hase_lane.odb
	@cp $(POWER_TOP_DB) $(POWER_COPY).new/hase_gbx.odb
	@hash=$$({ cat $(POWER_COPY).new/* $(POWER_SOURCES); \
	  echo '$(POWER_LAYOUT) $(POWER_PERIOD_NS) $(PNR_VERSION)'; } | sha256sum | cut -c1-64); \
	if echo "$$hash" | cmp -s - $@ && [ -d $(POWER_COPY) ]; then \
	  rm -rf $(POWER_COPY).new; \
	else \
	  rm -rf $(POWER_COPY) && mv $(POWER_COPY).new $(POWER_COPY) && echo "$$hash" > $@; \
	  echo "power-activity: inputs copied to $(POWER_COPY)"; \
	fi

GATE_BENCH       = GATE_BENCH_THREADS=$(POWER_THREADS) bash tools/gate_bench.sh --out $(POWER_DIR)/sim \
                   --design $(POWER_DESIGN) --models $(POWER_MODELS) \
                   $(foreach netlist,$(POWER_NETLISTS),--netlist $(netlist))

# ============================================================================
# Simulation
# ============================================================================
# The virus window is the one that the workload's FIGURE lines give. The
# random payload takes the same window, and idle one of the same length at
# the end of its run.
$(POWER_DIR)/sim/virus_nets.saif: $(POWER_STAMP)
	@mkdir -p $(@D)
	$(GATE_BENCH) --activity $@.part --from virus_from_ns --to virus_to_ns \
	  virus +test=workload +period_ns=$(POWER_PERIOD_NS)
	mv $@.part $@

$(POWER_DIR)/sim/random_nets.saif: $(POWER_STAMP)
	@mkdir -p $(@D)
	$(GATE_BENCH) --activity $@.part --from virus_from_ns --to virus_to_ns \
	  random +test=workload +payload=random +period_ns=$(POWER_PERIOD_NS)
	mv $@.part $@

$(POWER_DIR)/sim/idle_nets.saif: $(POWER_DIR)/sim/virus_nets.saif
	@mkdir -p $(@D)
	$(GATE_BENCH) --activity $@.part --to end \
	  --length $$(awk '{ printf "%.3f", $$2 - $$1 }' $(POWER_DIR)/sim/virus.window) \
	  idle +test=idle +period_ns=$(POWER_PERIOD_NS)
	mv $@.part $@

# ============================================================================
# Pin activity and parasitics
# ============================================================================
$(POWER_DIR)/%_pins.saif: $(POWER_DIR)/sim/%_nets.saif
	$(ACTIVITY) pins --saif $< $(foreach netlist,$(POWER_NETLISTS),--netlist $(netlist)) \
	  --top hase_gbx --scope $(POWER_SCOPE) --out $@.part
	mv $@.part $@

$(POWER_DIR)/spef/%.spef: $(POWER_STAMP)
	@mkdir -p $(@D)
	POWER_STEP=spef POWER_DB=$(POWER_COPY)/$*.odb POWER_SPEF=$@.part $(POWER_SESSION) > $(@D)/$*.log 2>&1 \
	  || { tail -n 20 $(@D)/$*.log; exit 1; }
	mv $@.part $@

POWER_SPEFS = - $(POWER_DIR)/spef/hase_gbx.spef \
              $(foreach partition,$(POWER_PARTITIONS),$(partition) $(POWER_DIR)/spef/hase_lane.spef)

# ============================================================================
# Power, typical corner
# ============================================================================
$(POWER_DIR)/%_power.rpt: $(POWER_DIR)/%_pins.saif $(POWER_DIR)/spef/hase_gbx.spef $(POWER_DIR)/spef/hase_lane.spef
	POWER_STEP=power POWER_NETLISTS='$(POWER_NETLISTS)' POWER_TOP=hase_gbx POWER_SDC=$(POWER_SDC) \
	POWER_SPEFS='$(POWER_SPEFS)' POWER_SAIF=$< POWER_SCOPE=$(POWER_SCOPE) POWER_REPORT=$@.part \
	  $(POWER_SESSION) > $(POWER_DIR)/$*_power.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*_power.log; exit 1; }
	mv $@.part $@

# ============================================================================
# Judging
# ============================================================================
power-activity: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)_power.rpt)
	$(ACTIVITY) judge --top-netlist $(POWER_COPY)/hase_gbx.v --partition-netlist $(POWER_COPY)/hase_lane.v \
	  $(foreach lef,$(POWER_LEFS),--lef $(lef)) \
	  --virus $(POWER_DIR)/sim/virus_nets.saif --random $(POWER_DIR)/sim/random_nets.saif \
	  --idle $(POWER_DIR)/sim/idle_nets.saif \
	  --virus-power $(POWER_DIR)/virus_power.rpt --idle-power $(POWER_DIR)/idle_power.rpt \
	  --random-power $(POWER_DIR)/random_power.rpt --summary $(POWER_DIR)/summary.txt

# ============================================================================
# Bad input
# ============================================================================
# Small netlists of both levels with net activity as the simulator writes
# it. The virus carries a constant payload, so the shifter outputs, the
# parity outputs and the XOR cells stand still, and idle draws what the
# virus draws. Each of these must be rejected.
POWER_BAD_DIR      = $(POWER_DIR)/bad
POWER_BAD_NETLISTS = tests/cases/activity_bad_lane.v tests/cases/activity_bad_top.v
POWER_BAD_FAULTS   = 'idle power' 'shifter outputs lane 0' 'parity outputs u_lane0' \
                     'u_lane0 staging XOR cells' 'u_lane3 encoder XOR cells'

power-activity-bad:
	@rm -rf $(POWER_BAD_DIR)
	@mkdir -p $(POWER_BAD_DIR)
	@for run in $(POWER_RUNS); do \
	  $(ACTIVITY) pins --saif tests/cases/activity_bad_$$run.saif \
	    $(foreach netlist,$(POWER_BAD_NETLISTS),--netlist $(netlist)) \
	    --top hase_gbx --scope $(POWER_SCOPE) --out $(POWER_BAD_DIR)/$${run}_pins.saif || exit 1; \
	  POWER_STEP=power POWER_NETLISTS='$(POWER_BAD_NETLISTS)' POWER_TOP=hase_gbx \
	  POWER_SAIF=$(POWER_BAD_DIR)/$${run}_pins.saif POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_REPORT=$(POWER_BAD_DIR)/$${run}_power.rpt \
	    $(POWER_SESSION) > $(POWER_BAD_DIR)/$${run}_power.log 2>&1 \
	    || { tail -n 20 $(POWER_BAD_DIR)/$${run}_power.log; exit 1; }; \
	done
	@if $(ACTIVITY) judge --top-netlist tests/cases/activity_bad_top.v \
	    --partition-netlist tests/cases/activity_bad_lane.v $(foreach lef,$(POWER_LEFS),--lef $(lef)) \
	    --virus tests/cases/activity_bad_virus.saif --random tests/cases/activity_bad_random.saif \
	    --idle tests/cases/activity_bad_idle.saif \
	    --virus-power $(POWER_BAD_DIR)/virus_power.rpt --idle-power $(POWER_BAD_DIR)/idle_power.rpt \
	    --summary $(POWER_BAD_DIR)/summary.txt --word-bits 2 --parity-outputs 1 \
	    > $(POWER_BAD_DIR)/judge.log 2>&1; then \
	  cat $(POWER_BAD_DIR)/judge.log; echo "bad activity case was accepted"; exit 1; fi
	@cat $(POWER_BAD_DIR)/judge.log
	@for fault in $(POWER_BAD_FAULTS); do \
	  grep -q "^FAIL $$fault" $(POWER_BAD_DIR)/judge.log || \
	    { echo "bad activity case not rejected for $$fault"; exit 1; }; \
	done
	@grep -q '^PASS annotation virus' $(POWER_BAD_DIR)/judge.log || \
	  { echo "bad activity case not fully annotated, so it was not judged as intended"; exit 1; }
	@echo "bad activity case rejected"

# ============================================================================
# Target
# ============================================================================
# make power-target      the virus's standard-cell power against the target
#                        of release 1.4 (specification, section 13.6)
# make power-target-bad  a summary over the target, and one without the
#                        figure, must fail
POWER_TARGET_MW   ?= 118.8
POWER_TARGET_READ  = awk -v limit=$(POWER_TARGET_MW) \
                       '/^ *standard-cell power virus: / { found = 1; value = $$4 } \
                        END { if (!found) { print "power-target: FAIL, no virus figure in " FILENAME; exit 1 } \
                              verdict = (value <= limit) ? "PASS" : "FAIL"; \
                              printf "power-target: %s, %.3f mW at the virus (at most %.3f mW)\n", verdict, value, limit; \
                              exit verdict != "PASS" }'

.PHONY: power-target power-target-bad
power-target:
	@[ -f $(POWER_DIR)/summary.txt ] || { echo "power-target: FAIL, $(POWER_DIR)/summary.txt is missing"; exit 1; }
	@$(POWER_TARGET_READ) $(POWER_DIR)/summary.txt

power-target-bad:
	@for case in tests/cases/power_summary_over.txt tests/cases/power_summary_cut.txt; do \
	  if $(POWER_TARGET_READ) $$case; then echo "power-target: the bad case $$case passed"; exit 1; fi; \
	done
	@echo "power-target: both bad summaries rejected"
