# ============================================================================
# eco3_bench.mk : AXI reset bench of ECO 3 on the final netlists
# ============================================================================
# make eco3-bench-final   the reset test on the final netlists must pass
# make eco3-bench-bad     axi_awready without its reset must fail the bench

ECO3_BENCH_LANE     ?= build/eco2/hase_lane/results/10_final.v
ECO3_BENCH_TOP      ?= build/eco3/hase_gbx/results/10_final.v
ECO3_BENCH_DESIGN   ?= build/eco3/src/hase_gbx.json
ECO3_BENCH_THREADS  ?= 4
ECO3_BENCH_FINAL    ?= build/eco3/bench_final
ECO3_BENCH_BAD      ?= build/eco3/bench_bad

# the assertion on the synchronized reset, and the releases that the reset
# test checks at E3
ECO3_BENCH_FAULT    := AXI ready or valid high while the synchronized AXI reset is asserted
ECO3_BENCH_RELEASES := 3

.PHONY: eco3-bench-final eco3-bench-bad

# ============================================================================
# One run
# ============================================================================
# The partition's netlist is copied first and only the copies are read, so
# that a layout rebuilt meanwhile cannot mix two netlists into one run. The
# top's copy, plain or bad, is the target's own. The cell models go beside
# the simulation folder. Argument: folder.
define ECO3_BENCH_INPUTS
	@rm -rf $(1)
	@mkdir -p $(1)/inputs
	@for input in $(ECO3_BENCH_LANE) $(ECO3_BENCH_TOP) $(ECO3_BENCH_DESIGN); do \
	  [ -f $$input ] || { echo "$(notdir $(1)): FAIL, $$input is missing"; exit 1; }; \
	done
	@cp $(ECO3_BENCH_LANE) $(1)/inputs/hase_lane.v
endef

# The bench's exit status is left in FOLDER/status. Argument: folder.
define ECO3_BENCH_RUN
	@(cd $(1)/inputs && sha256sum hase_lane.v hase_gbx.v) > $(1)/inputs.sha256
	@start=$$(date +%s); \
	GATE_BENCH_THREADS=$(ECO3_BENCH_THREADS) bash tools/gate_bench.sh --out $(1)/sim --design $(ECO3_BENCH_DESIGN) \
	  --netlist $(1)/inputs/hase_lane.v --netlist $(1)/inputs/hase_gbx.v \
	  resets +test=resets > $(1)/gate_bench.out 2>&1; \
	echo $$? > $(1)/status; \
	echo "$(notdir $(1)): bench exit status $$(cat $(1)/status), $$(( $$(date +%s) - start )) s" >> $(1)/gate_bench.out
endef

# ============================================================================
# Targets
# ============================================================================
# Must pass, with every release of the reset test taken at E3
eco3-bench-final: eco3-source
	$(call ECO3_BENCH_INPUTS,$(ECO3_BENCH_FINAL))
	@cp $(ECO3_BENCH_TOP) $(ECO3_BENCH_FINAL)/inputs/hase_gbx.v
	$(call ECO3_BENCH_RUN,$(ECO3_BENCH_FINAL))
	@cat $(ECO3_BENCH_FINAL)/gate_bench.out
	@[ "$$(cat $(ECO3_BENCH_FINAL)/status)" = 0 ] || { echo "eco3-bench-final: FAIL"; exit 1; }
	@releases=$$(grep -c 'AXI release: .* taken at E3$$' $(ECO3_BENCH_FINAL)/sim/resets.log); \
	grep 'AXI release: ' $(ECO3_BENCH_FINAL)/sim/resets.log; \
	if [ "$$releases" != $(ECO3_BENCH_RELEASES) ]; then \
	  echo "eco3-bench-final: FAIL, $$releases AXI releases checked at E3, not $(ECO3_BENCH_RELEASES)"; exit 1; \
	fi
	@echo "eco3-bench-final: PASS, +test=resets on $(ECO3_BENCH_LANE) and $(ECO3_BENCH_TOP)"

# Must fail, and on the assertion
eco3-bench-bad: eco3-source
	$(call ECO3_BENCH_INPUTS,$(ECO3_BENCH_BAD))
	@python3 scripts/eco3_bad_netlist.py --netlist $(ECO3_BENCH_TOP) --out $(ECO3_BENCH_BAD)/inputs/hase_gbx.v
	$(call ECO3_BENCH_RUN,$(ECO3_BENCH_BAD))
	@if [ "$$(cat $(ECO3_BENCH_BAD)/status)" = 0 ]; then \
	  echo "eco3-bench-bad: FAIL, the bench passed with axi_awready out of reset"; exit 1; \
	fi
	@grep -m 3 'BENCH FAIL at ' $(ECO3_BENCH_BAD)/sim/resets.log || true
	@grep -q 'BENCH FAIL at .*: $(ECO3_BENCH_FAULT)' $(ECO3_BENCH_BAD)/sim/resets.log || \
	  { echo "eco3-bench-bad: FAIL, the bench failed, but not on the synchronized reset"; exit 1; }
	@echo "eco3-bench-bad: PASS, axi_awready out of reset was rejected by the synchronized reset assertion"
