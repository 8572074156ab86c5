# ============================================================================
# eco5_bench.mk : ECO 5 reset scenarios on the shipped and repaired tops
# ============================================================================
ECO5_BENCH_DIR      := build/eco5_bench
ECO5_BENCH_SHIPPED  := $(ECO5_BENCH_DIR)/shipped
ECO5_BENCH_REPAIRED := $(ECO5_BENCH_DIR)/repaired
ECO5_BENCH_PATCH    := eco/eco5_bench.patch
ECO5_BENCH_REPAIR   := eco/eco5_resets.patch
ECO5_BENCH_THREADS  ?= 4

# copy that eco5-bench-bad runs on
ECO5_BENCH_BAD_TOP  ?= $(ECO5_BENCH_SHIPPED)

# scenarios and the failure each must show on the shipped top
ECO5_BENCH_RUNS             := reset_axi_held reset_host_pulse reset_line_pulse control_toggle
ECO5_FAULT_reset_axi_held   := AXI reset [0-9]* at .*: line lanes send words in
ECO5_FAULT_reset_host_pulse := (LOCK_LOST|BUFFER_ERROR|PORT_UP) not set in IRQ_STATUS
ECO5_FAULT_reset_line_pulse := line reset [0-9]* of .*: line lanes send words in
ECO5_FAULT_control_toggle   := CONTROL change [0-9]*, .*: line lanes send words in

.PHONY: eco5-bench-bad eco5-bench-repaired

# ============================================================================
# Source copies
# ============================================================================
$(ECO5_BENCH_SHIPPED)/hase_gbx.json: $(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO5_BENCH_PATCH) $(ECO3_RELEASED) scripts/eco_design.py
	$(call eco_copy,$(ECO5_BENCH_SHIPPED),$(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO5_BENCH_PATCH),$(ECO3_RELEASED))

$(ECO5_BENCH_REPAIRED)/hase_gbx.json: $(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO5_BENCH_REPAIR) $(ECO5_BENCH_PATCH) $(ECO3_RELEASED) scripts/eco_design.py
	$(call eco_copy,$(ECO5_BENCH_REPAIRED),$(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO5_BENCH_REPAIR) $(ECO5_BENCH_PATCH),$(ECO3_RELEASED))

# ============================================================================
# Scenario runs
# ============================================================================
# The scenarios are not runs of the released design description, so a copy
# of it is written whose bench runs are the four +test=NAME entries alone.
define ECO5_BENCH_DESIGN
import json, sys
design = json.load(open(sys.argv[1]))
design["bench"]["plusargs"] = ["+test=" + run for run in sys.argv[3:]]
json.dump(design, open(sys.argv[2], "w"), indent=2)
endef
export ECO5_BENCH_DESIGN

# Arguments: report, target, pass or fail, scenarios
define ECO5_BENCH_VERDICT
import json, sys
report, target, wanted, runs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
items = {item["name"]: item["status"] for item in json.load(open(report))["checks"]["bench"]["items"]
         if item["name"].startswith("run/")}
names = ["run/test=" + run for run in runs]
if sorted(items) != sorted(names):
    sys.exit("%s: FAIL, runs %s, expected %s" % (target, ", ".join(sorted(items)), ", ".join(names)))
wrong = [name for name in names if (items[name] == "pass") != (wanted == "pass")]
if wrong:
    sys.exit("%s: FAIL, expected to %s: %s" % (target, wanted, ", ".join(wrong)))
endef
export ECO5_BENCH_VERDICT

# Arguments: copy, run folder, target
define ECO5_BENCH_SCENARIOS
	@rm -rf $(2)
	@mkdir -p $(2)
	@python3 -c "$$ECO5_BENCH_DESIGN" $(1)/hase_gbx.json $(2)/hase_gbx.json $(ECO5_BENCH_RUNS)
	@{ echo 'include = "signoff/hase_gbx.limits.toml"'; \
	   echo 'design = "$(2)/hase_gbx.json"'; \
	   for size in 64x64 128x64; do \
	     echo; echo '[[macro]]'; echo "name = \"fakeregfile_$$size\""; \
	     echo "model = [\"$(1)/tb/models/fakeregfile_$$size.sv\"]"; \
	   done; } > $(2)/bench.toml
	@signoff run $(2)/bench.toml --only bench --out $(2)/signoff \
	  -j $(ECO5_BENCH_THREADS) > $(2)/signoff.out 2>&1 || true
	@grep -q '^[A-Z]*  *bench' $(2)/signoff.out || { cat $(2)/signoff.out; \
	  echo "$(3): FAIL, the bench did not run"; exit 1; }
	@grep -E '^[A-Z]*  *bench|^ *fail run/' $(2)/signoff.out | cut -c 1-200
endef

# ============================================================================
# Targets
# ============================================================================
# Every scenario must fail on the shipped top, and on its own check
eco5-bench-bad: $(ECO5_BENCH_BAD_TOP)/hase_gbx.json
	$(call ECO5_BENCH_SCENARIOS,$(ECO5_BENCH_BAD_TOP),$(ECO5_BENCH_DIR)/bad,eco5-bench-bad)
	@python3 -c "$$ECO5_BENCH_VERDICT" $(ECO5_BENCH_DIR)/bad/signoff/report.json $@ fail $(ECO5_BENCH_RUNS)
	@$(foreach run,$(ECO5_BENCH_RUNS),line=$$(grep -E -m 1 'BENCH FAIL at .*: $(ECO5_FAULT_$(run))' \
	  $(ECO5_BENCH_DIR)/bad/signoff/bench/run.test=$(run).log) || \
	  { echo "eco5-bench-bad: FAIL, $(run) failed, but not on its own check"; exit 1; }; \
	  printf '%.200s\n' "$$line";)
	@echo "eco5-bench-bad: PASS, every scenario fails on $(ECO5_BENCH_BAD_TOP) on its own check"

# Every scenario must pass with the repair
eco5-bench-repaired: $(ECO5_BENCH_REPAIRED)/hase_gbx.json
	$(call ECO5_BENCH_SCENARIOS,$(ECO5_BENCH_REPAIRED),$(ECO5_BENCH_DIR)/repaired_runs,eco5-bench-repaired)
	@python3 -c "$$ECO5_BENCH_VERDICT" $(ECO5_BENCH_DIR)/repaired_runs/signoff/report.json $@ pass $(ECO5_BENCH_RUNS)
	@echo "eco5-bench-repaired: PASS, every scenario passes on $(ECO5_BENCH_REPAIRED)"
