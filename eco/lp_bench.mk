# ============================================================================
# lp_bench.mk : bench checks of the low-power release and their bad cases
# ============================================================================
# eco/lp_bench.patch adds to the bench of the low-power copy the checks that
# its shorter staging calls for, all read at the ports: the start count (the
# fill mark and the staging in the host cycles from the marker to the run
# request), the buffer's margins, fill mark and write pipeline from its two
# errors in both modes, and the (128,120) parity of every codeword at the
# line pins. The bench states the release's staging in LP_STAGE_ENTRIES.
#
# make lp-bench              the bench passes on build/lp/src, with every
#                            check judged
# make lp-bench-bad          every bad case below is rejected for its reason
# make lp-bench-bad-fill     the release's staging with the fill mark of
#                            release 1.3 (24 pairs): fill mark check
# make lp-bench-bad-stage    six entries with 25 pairs: staging check
# make lp-bench-bad-depth    the other short staging with its own mark (four
#                            entries and 25 pairs for a release at three,
#                            three and 26 for one at four), whose word 0
#                            leaves on time: staging check
# make lp-bench-bad-words    bypass filled at 33 words: bypass start count
# make lp-bench-bad-parity   a staging entry that leaves info bit 64 out of
#                            the parity: parity check
# make lp-bench-bad-flush    a flush that leaves one unit in the write count:
#                            bypass start count
#
# Each bad case is a copy of build/lp/src with its edit, judged by the sign-off
# bench (signoff run --only bench) on a configuration written beside it. A
# target passes only when the bench fails and a run fails on the check that
# the case is made for. Include with -include eco/lp_bench.mk in the Makefile,
# or run as make -f Makefile -f eco/lp_bench.mk TARGET.

LP_BENCH_DIR     := build/lp_bench
LP_BENCH_THREADS ?= 4
LP_BENCH_SOURCE  := $(LP_SOURCE_DIR)
LP_BENCH_CONFIG  := signoff/hase_gbx_lp.toml

.PHONY: lp-bench lp-bench-bad lp-bench-bad-fill lp-bench-bad-stage lp-bench-bad-depth \
        lp-bench-bad-words lp-bench-bad-parity lp-bench-bad-flush

# ============================================================================
# The release's own copy
# ============================================================================
# Must pass, with a start counted in every run that brings the port up, the
# fill mark and the staging judged in the lock run and in bypass, and
# codewords checked in the inner-FEC runs.
lp-bench: lp-source
	@rm -rf $(LP_BENCH_DIR)/good
	@mkdir -p $(LP_BENCH_DIR)/good
	@signoff run $(LP_BENCH_CONFIG) --only lock,design,bench --out $(LP_BENCH_DIR)/good/signoff \
	  -j $(LP_BENCH_THREADS) > $(LP_BENCH_DIR)/good/signoff.out 2>&1 || true
	@cat $(LP_BENCH_DIR)/good/signoff.out
	@grep -q '^PASS  bench' $(LP_BENCH_DIR)/good/signoff.out || { echo "lp-bench: FAIL, the bench fails"; exit 1; }
	@logs=$(LP_BENCH_DIR)/good/signoff/bench; \
	grep -h 'LP start 1 \|LP margin\|LP fill mark\|LP checks' $$logs/run.test=workload.log \
	  $$logs/run.test=bypass.log $$logs/run.test=lock.log $$logs/run.test=resets.log; \
	for run in workload bypass lock skew resets axi; do \
	  grep -q 'LP start 1 ' $$logs/run.test=$$run.log || { echo "lp-bench: FAIL, no start counted in $$run"; exit 1; }; \
	done; \
	for run in lock bypass; do \
	  grep -q 'LP checks: .*fill mark and staging judged' $$logs/run.test=$$run.log || \
	    { echo "lp-bench: FAIL, no fill mark judged in $$run"; exit 1; }; \
	done; \
	for run in workload lock skew; do \
	  grep -q 'LP checks: .* [1-9][0-9]* codewords checked' $$logs/run.test=$$run.log || \
	    { echo "lp-bench: FAIL, no codeword checked in $$run"; exit 1; }; \
	done
	@echo "lp-bench: PASS, the bench with the low-power checks passes on $(LP_BENCH_SOURCE)"

# ============================================================================
# Bad cases
# ============================================================================
# Edits: FILE | TEXT | REPLACEMENT, several joined by ' || '. Each TEXT must
# stand exactly once in the file; a TEXT that ends in '<n>' stands for that
# text followed by a number.
LP_BAD_fill   := rtl/hase_pkg.sv | EB_FILL_MARK / EB_BANKS + (6 - STAGE_DEPTH + 1) / 2; | EB_FILL_MARK / EB_BANKS;
LP_BAD_stage  := rtl/hase_pkg.sv | localparam int STAGE_DEPTH  = <n> | localparam int STAGE_DEPTH  = 6 \
              || rtl/hase_pkg.sv | (6 - STAGE_DEPTH + 1) / 2; | 1;
LP_BAD_depth  := rtl/hase_pkg.sv | localparam int STAGE_DEPTH  = <n> | <other>
LP_BAD_words  := rtl/lane/eb_write.sv | 8'(EB_FILL_MARK / SLOTS_PER_WORD); | 8'(EB_FILL_MARK / SLOTS_PER_WORD + 1);
LP_BAD_parity := rtl/lane/staging.sv | for (int i = LOW; i < HIGH; i++) begin | for (int i = LOW; i < HIGH; i++) if (i != 64) begin
LP_BAD_flush  := rtl/lane/eb_write.sv | unit_count_q <= 8'd0; | unit_count_q <= 8'(rst_n);

# the failure that names each case's check
LP_FAULT_fill   := LP fill mark: the fill runs .* in inner-FEC mode
LP_FAULT_stage  := LP staging: the flags' mid point
LP_FAULT_depth  := LP staging: the flags' mid point
LP_FAULT_words  := LP start count: .* in bypass
LP_FAULT_parity := LP parity: line lane
LP_FAULT_flush  := LP start count: .* in bypass

LP_WHAT_fill   := the release's staging filled at 24 pairs
LP_WHAT_stage  := six staging entries filled at 25 pairs
LP_WHAT_depth  := the other short staging with its own fill mark
LP_WHAT_words  := bypass filled at 33 words
LP_WHAT_parity := a staging entry without info bit 64
LP_WHAT_flush  := a flush that leaves one unit in the write count

# <other>: four entries for a release at three, else three
define LP_BENCH_EDIT
import re, sys
copy, edits = sys.argv[1], sys.argv[2]
for edit in edits.split(" || "):
    name, old, new = (part.strip() for part in edit.split(" | "))
    path = copy + "/" + name
    text = open(path).read()
    if old.endswith("<n>"):
        found = re.findall(re.escape(old[:-3]) + r"(\d+)", text)
        if len(found) != 1:
            sys.exit("lp-bench-bad: FAIL, %s holds %r %d times" % (path, old, len(found)))
        old = old[:-3] + found[0]
        if new == "<other>":
            new = old[:-len(found[0])] + ("4" if found[0] == "3" else "3")
    if text.count(old) != 1:
        sys.exit("lp-bench-bad: FAIL, %s holds %r %d times, not once" % (path, old, text.count(old)))
    open(path, "w").write(text.replace(old, new))
    print("lp-bench-bad: %s: %s -> %s" % (name, old, new))
endef
export LP_BENCH_EDIT

# One bad case: the copy, its configuration, the bench, and the verdict.
# Argument: case.
define LP_BENCH_BAD
	@rm -rf $(LP_BENCH_DIR)/bad_$(1)
	@mkdir -p $(LP_BENCH_DIR)/bad_$(1)
	@cp -r $(LP_BENCH_SOURCE) $(LP_BENCH_DIR)/bad_$(1)/src
	@python3 -c "$$LP_BENCH_EDIT" $(LP_BENCH_DIR)/bad_$(1)/src "$(LP_BAD_$(1))"
	@sed -i 's#$(LP_BENCH_SOURCE)/#$(LP_BENCH_DIR)/bad_$(1)/src/#g' $(LP_BENCH_DIR)/bad_$(1)/src/hase_gbx.json
	@{ echo 'include = "signoff/hase_gbx.limits.toml"'; \
	   echo 'design = "$(LP_BENCH_DIR)/bad_$(1)/src/hase_gbx.json"'; \
	   for size in 64x64 128x64; do \
	     echo; echo '[[macro]]'; echo "name = \"fakeregfile_$$size\""; \
	     echo "model = [\"$(LP_BENCH_DIR)/bad_$(1)/src/tb/models/fakeregfile_$$size.sv\"]"; \
	   done; } > $(LP_BENCH_DIR)/bad_$(1)/bench.toml
	@signoff run $(LP_BENCH_DIR)/bad_$(1)/bench.toml --only bench --out $(LP_BENCH_DIR)/bad_$(1)/signoff \
	  -j $(LP_BENCH_THREADS) > $(LP_BENCH_DIR)/bad_$(1)/signoff.out 2>&1 || true
	@grep -q '^[A-Z]*  *bench' $(LP_BENCH_DIR)/bad_$(1)/signoff.out || { cat $(LP_BENCH_DIR)/bad_$(1)/signoff.out; \
	  echo "lp-bench-bad-$(1): FAIL, the bench did not run with $(LP_WHAT_$(1))"; exit 1; }
	@if grep -q '^PASS  bench' $(LP_BENCH_DIR)/bad_$(1)/signoff.out; then \
	  echo "lp-bench-bad-$(1): FAIL, the bench passed with $(LP_WHAT_$(1))"; exit 1; \
	fi
	@cd $(LP_BENCH_DIR)/bad_$(1)/signoff/bench && grep -c 'BENCH FAIL at ' run.*.log | grep -v ':0$$' || true
	@grep -q "BENCH FAIL at .*: $(LP_FAULT_$(1))" $(LP_BENCH_DIR)/bad_$(1)/signoff/bench/run.*.log || \
	  { echo "lp-bench-bad-$(1): FAIL, the bench failed with $(LP_WHAT_$(1)), but not on $(LP_FAULT_$(1))"; exit 1; }
	@grep -h -m 1 "BENCH FAIL at .*: $(LP_FAULT_$(1))" $(LP_BENCH_DIR)/bad_$(1)/signoff/bench/run.*.log | head -2
	@echo "lp-bench-bad-$(1): PASS, $(LP_WHAT_$(1)) is rejected by its check"
endef

lp-bench-bad: lp-bench-bad-fill lp-bench-bad-stage lp-bench-bad-depth lp-bench-bad-words \
              lp-bench-bad-parity lp-bench-bad-flush

lp-bench-bad-fill: lp-source
	$(call LP_BENCH_BAD,fill)

lp-bench-bad-stage: lp-source
	$(call LP_BENCH_BAD,stage)

lp-bench-bad-depth: lp-source
	$(call LP_BENCH_BAD,depth)

lp-bench-bad-words: lp-source
	$(call LP_BENCH_BAD,words)

lp-bench-bad-parity: lp-source
	$(call LP_BENCH_BAD,parity)

lp-bench-bad-flush: lp-source
	$(call LP_BENCH_BAD,flush)
