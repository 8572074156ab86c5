# ============================================================================
# mbist.mk : memory BIST of the 40 register files, final netlists
# ============================================================================
# make mbist-final          BIST through the register port, every memory clean
# make mbist-final-bad      a stuck bit in a 64x64 and a 128x64 memory must fail
# make mbist-final-join     two joined rows of equal parity, caught in every run
# make mbist-final-rise     a cell that cannot rise, caught in every run
# make mbist-final-fall     a cell that cannot fall, caught in every run
# make mbist-final-classes  the four fault classes, judged run by run

MBIST_DIR               ?= build/mbist
MBIST_THREADS           ?= 4
MBIST_TIMEOUT_S         ?= 900
MBIST_TOP_NETLIST       ?= build/hase_gbx/results/10_final.v
MBIST_PARTITION_NETLIST ?= build/hase_lane/results/10_final.v

# bench and memory models of a source tree, such as a patched copy
MBIST_SOURCE            ?= .
MBIST_DESIGN            ?= design.json

# A deskew memory of the top and an interleaver memory of one partition, one
# bit held at 1 and one at 0. The bench is not told of them.
MBIST_BAD_FAULTS        ?= u_deskew.g_lane[2].g_slot[1].u_ram:17:1,u_lane3.u_interleaver.g_branch[1].u_ram:40:0
MBIST_BAD_MEMORIES      ?= u_deskew.g_lane[2].g_slot[1].u_ram u_lane3.u_interleaver.g_branch[1].u_ram

# Fault classes, each in one deskew memory of the top and one interleaver
# memory of a partition. Rows 2 and 4, and rows 10 and 42, have equal parity.
# Row 5 bit 9 and row 37 bit 41 are written 1 and then 0 in each BIST run,
# so that their fall is tried at once and their rise only by the next run.
MBIST_CLASS_TOP         ?= u_deskew.g_lane[1].g_slot[0].u_ram
MBIST_CLASS_PARTITION   ?= u_lane2.u_interleaver.g_branch[2].u_ram
MBIST_JOIN_FAULTS       ?= $(MBIST_CLASS_TOP):join:2:4,$(MBIST_CLASS_PARTITION):join:10:42
MBIST_RISE_FAULTS       ?= $(MBIST_CLASS_TOP):rise:5:9,$(MBIST_CLASS_PARTITION):rise:37:41
MBIST_FALL_FAULTS       ?= $(MBIST_CLASS_TOP):fall:5:9,$(MBIST_CLASS_PARTITION):fall:37:41
# A write of a low row that also reaches a higher row, the other way
MBIST_ALIAS_FAULTS      ?= $(MBIST_CLASS_TOP):alias:0:1,$(MBIST_CLASS_PARTITION):alias:3:100

MBIST_MODELS  = $(patsubst ./%,%,$(MBIST_SOURCE)/tb/models)
MBIST_SOURCES = $(MBIST_DESIGN) $(MBIST_MODELS)/fakeregfile_64x64.sv $(MBIST_MODELS)/fakeregfile_128x64.sv \
                tools/gate_bench.sh

.PHONY: mbist-final mbist-final-bad mbist-final-join mbist-final-alias mbist-final-rise mbist-final-fall mbist-final-classes

# ============================================================================
# Judging
# ============================================================================
# Reads the AXI trace of the bench's BIST test. After each of its three
# finished tests (two runs, then one after a line reset) the bench reads
# STATUS, BIST_FAIL_TOP and BIST_FAIL_LANE, and those reads are the result.
# The bench's own verdict and its end in the status file must agree.
define MBIST_JUDGE
function value(text,    result, i, digit) {
  result = 0
  for (i = 1; i <= length(text); i++) {
    digit = index("0123456789abcdef", tolower(substr(text, i, 1))) - 1
    if (digit < 0) return -1
    result = result * 16 + digit
  }
  return result
}

function bit(word, position) {
  return int(word / 2 ^ position) % 2
}

function memories(top, lane,    names, position, l, b) {
  names = ""
  for (position = 0; position < 32; position++) {
    if (!bit(top, position)) continue
    if (position < 12) names = names sprintf(" u_deskew.g_lane[%d].g_slot[%d].u_ram", int(position / 3), position % 3)
    else names = names sprintf(" BIST_FAIL_TOP[%d]", position)
  }
  for (position = 0; position < 32; position++) {
    if (!bit(lane, position)) continue
    l = int(position / 7)
    b = position % 7
    if (position >= 28) names = names sprintf(" BIST_FAIL_LANE[%d]", position)
    else if (b < 3) names = names sprintf(" u_lane%d.u_interleaver.g_branch[%d].u_ram", l, b)
    else names = names sprintf(" u_lane%d.g_eb_bank[%d].u_ram", l, b - 3)
  }
  return substr(names, 2)
}

FILENAME == status {
  if ($$1 == "finish") finished = 1
  next
}

/^BENCH PASS$$/ { bench_pass = 1 }

/^BENCH FAIL at / {
  if ($$0 !~ / read 0(08|24|28): / && $$0 !~ / BIST_FAIL_TOP [0-9a-fx]+ after the abandoned test/ && other == "") other = $$0
}

/^\[[0-9.]+ ns\] bist: BIST .*done after [0-9]+ host cycles$$/ {
  runs++
  wanted["008"] = 1
  wanted["024"] = 1
  wanted["028"] = 1
}

$$3 == "axi" && $$4 == "rst" {
  if ($$17 == "11") address = $$18
  if ($$20 == "11" && address != "") {
    if (runs > 0 && (address in wanted)) {
      answer[runs, address] = $$21
      if ($$22 != "00") bad_response = bad_response " " address ":" $$22
      delete wanted[address]
    }
    address = ""
  }
}

END {
  top = 0
  lane = 0
  failed_runs = 0
  for (run = 1; run <= runs; run++) {
    if (!((run, "008") in answer) || !((run, "024") in answer) || !((run, "028") in answer)) {
      problem = "run " run " read back no complete result"
      break
    }
    status_word = value(answer[run, "008"])
    top_word = value(answer[run, "024"])
    lane_word = value(answer[run, "028"])
    if (status_word < 0 || top_word < 0 || lane_word < 0) {
      problem = "run " run " read STATUS " answer[run, "008"] ", BIST_FAIL_TOP " answer[run, "024"] ", BIST_FAIL_LANE " answer[run, "028"]
      break
    }
    if (!bit(status_word, 9) || bit(status_word, 8) || bit(status_word, 10) != (top_word + lane_word > 0)) {
      problem = "run " run " STATUS " answer[run, "008"] " disagrees with its BIST result"
      break
    }
    printf "mbist: run %d STATUS %s BIST_FAIL_TOP %s BIST_FAIL_LANE %s\n", run, answer[run, "008"], answer[run, "024"], answer[run, "028"]
    printf "mbist: run %d reported %s\n", run, (top_word + lane_word > 0 ? memories(top_word, lane_word) : "no memory")
    if (top_word + lane_word > 0) failed_runs++
    for (position = 0; position < 32; position++) {
      if (bit(top_word, position) && !bit(top, position)) top += 2 ^ position
      if (bit(lane_word, position) && !bit(lane, position)) lane += 2 ^ position
    }
  }
  if (problem == "" && !finished) problem = "the simulation did not reach the bench's end"
  if (problem == "" && runs != 3) problem = runs " BIST tests finished, not 3"
  if (problem == "" && bad_response != "") problem = "read responses" bad_response
  if (problem == "" && other != "") problem = "the bench failed on more than the BIST result: " other
  if (problem != "") {
    print "FAIL, " problem
    exit 1
  }
  if (top + lane > 0) {
    printf "FAIL, %d of 3 BIST runs failed, BIST_FAIL_TOP %08x BIST_FAIL_LANE %08x: %s\n", failed_runs, top, lane, memories(top, lane)
    exit 1
  }
  if (!bench_pass) {
    print "FAIL, the BIST result is clean but the bench did not pass"
    exit 1
  }
  print "PASS, 40 memories clean in 3 BIST runs, BIST_FAIL_TOP 00000000 BIST_FAIL_LANE 00000000 read through AXI"
}
endef

# exported to these targets alone, since the program is long
mbist-final mbist-final-bad mbist-final-join mbist-final-alias mbist-final-rise mbist-final-fall: export MBIST_JUDGE_PROGRAM = $(MBIST_JUDGE)

# ============================================================================
# Fault classes
# ============================================================================
# Reads the placed faults from the bench's log and the reported memories of
# each BIST run from the judge's lines. A simulation counts only when the
# judge found it complete, clean or failed on the BIST result alone. Each of
# the three BIST runs is judged on its own, since the memories keep their
# content from one run to the next. Exit status 0 means caught in every run,
# 1 an escape and 2 a simulation that cannot be judged.
define MBIST_CLASS
function ends(text, tail) {
  return length(text) >= length(tail) && substr(text, length(text) - length(tail) + 1) == tail
}

FILENAME ~ /bist\.log$$/ && /^mem_fault: / && $$0 ~ (" " kind "$$") {
  size = ""
  for (i = 3; i <= NF; i++) if ($$i == "(64x64)" || $$i == "(128x64)") { size = $$i; path = $$(i - 1) }
  if (size != "" && !((size, path) in seen)) {
    seen[size, path] = 1
    count[size]++
    placed[size] = path
  }
  next
}

FILENAME ~ /gate_bench\.out$$/ && $$1 == "mbist:" && $$2 == "run" && $$4 == "reported" {
  reported[$$3] = ($$5 == "no" && $$6 == "memory") ? "" : substr($$0, index($$0, " reported ") + 10)
  printed[$$3] = ($$5 == "no" && $$6 == "memory") ? "no memory" : reported[$$3]
}

END {
  if (verdict !~ /^PASS, 40 memories clean / && verdict !~ /^FAIL, [0-3] of 3 BIST runs failed, /) {
    problem = "the run was not judged complete (" verdict ")"
  } else if (count["(64x64)"] != 1 || count["(128x64)"] != 1) {
    problem = sprintf("the faults were placed in %d memories of 64x64 and %d of 128x64, not 1 and 1",
                      count["(64x64)"], count["(128x64)"])
  } else if (!ends(placed["(64x64)"], "." top ".u_macro") || !ends(placed["(128x64)"], "." partition ".u_macro")) {
    problem = "the faults were placed in " placed["(64x64)"] " and " placed["(128x64)"] ", not in " top " and " partition
  } else {
    for (run = 1; run <= 3; run++) if (!(run in printed)) problem = "run " run " reported no result"
  }
  if (problem != "") {
    print label ": FAIL, " problem
    exit 2
  }

  escapes = ""
  split(top " " partition, faulty, " ")
  for (run = 1; run <= 3; run++) {
    delete found
    extra = ""
    count_reported = split(reported[run], name, " ")
    for (i = 1; i <= count_reported; i++) {
      if (name[i] == top || name[i] == partition) found[name[i]] = 1
      else extra = extra " and " name[i]
    }
    caught = ""
    escaped = ""
    for (i = 1; i <= 2; i++) {
      if (faulty[i] in found) caught = caught " and " faulty[i]
      else escaped = escaped " and " faulty[i]
    }
    if (escaped == "") line = "caught in both memories"
    else if (caught == "") line = "escaped in both memories"
    else line = "caught in " substr(caught, 6) ", escaped in " substr(escaped, 6)
    if (extra != "") line = line ", also " substr(extra, 6) " outside this class"
    printf "%s run %d: reported %s, %s\n", label, run, printed[run], line
    if (caught == "") escapes = escapes ", run " run " in both memories"
    else if (escaped != "") escapes = escapes ", run " run " in " substr(escaped, 6)
    if (extra != "") escapes = escapes ", run " run " reported " substr(extra, 6) " outside this class"
  }
  if (escapes != "") {
    print label ": FAIL, not caught in every run: " substr(escapes, 3)
    exit 1
  }
  print label ": PASS, caught in all 3 runs in " top " and " partition
}
endef

mbist-final-join mbist-final-alias mbist-final-rise mbist-final-fall mbist-final-classes: export MBIST_CLASS_PROGRAM = $(MBIST_CLASS)

# Shell commands that judge one class and leave the result in judged.
# Arguments: run name, class, end of its mem_fault lines, top memory,
# partition memory.
define MBIST_CLASS_JUDGE
mkdir -p $(MBIST_DIR)/$(1); \
log=$(MBIST_DIR)/$(1)/bist.log; [ -f $$log ] || log=/dev/null; \
lines=$(MBIST_DIR)/$(1)/gate_bench.out; [ -f $$lines ] || lines=/dev/null; \
awk -v label='$(2)' -v kind='$(3)' -v top='$(4)' -v partition='$(5)' \
  -v verdict="$$(cat $(MBIST_DIR)/$(1)/verdict 2>/dev/null || echo no verdict)" \
  "$$MBIST_CLASS_PROGRAM" $$log $$lines > $(MBIST_DIR)/$(1)/classes 2>&1; \
judged=$$?; \
if [ $$judged -gt 2 ] || ! tail -n 1 $(MBIST_DIR)/$(1)/classes | grep -qE '^$(2): (PASS|FAIL), '; then \
  echo "$(2): FAIL, the class judge ended with status $$judged" >> $(MBIST_DIR)/$(1)/classes; \
  judged=2; \
elif [ $$judged -eq 0 ] && ! tail -n 1 $(MBIST_DIR)/$(1)/classes | grep -q '^$(2): PASS, '; then \
  judged=2; \
fi
endef

# ============================================================================
# One run
# ============================================================================
# The final netlists are copied first and only the copies are read, so that
# a layout rebuilt meanwhile cannot mix two netlists into one run. They are
# never prerequisites here, so no layout rule starts from this file. The
# bench must come from the same tree as the memory models.
# Arguments: run name, extra plusargs. Writes the judge's verdict to
# $(MBIST_DIR)/NAME/verdict and leaves the failure to the caller.
define MBIST_RUN
	@rm -rf $(MBIST_DIR)/$(1)
	@mkdir -p $(MBIST_DIR)/$(1)/inputs
	@for input in $(MBIST_TOP_NETLIST) $(MBIST_PARTITION_NETLIST) $(MBIST_SOURCES); do \
	  [ -f $$input ] || { echo "FAIL, $$input is missing" > $(MBIST_DIR)/$(1)/verdict; exit 0; }; \
	done; \
	bench="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	  $(MBIST_DESIGN) 2>/dev/null)"; \
	[ -n "$$bench" ] || { echo "FAIL, $(MBIST_DESIGN) names no bench files" > $(MBIST_DIR)/$(1)/verdict; exit 0; }; \
	for input in $$bench; do \
	  case "$$(realpath -m $$input)" in \
	    "$$(realpath -e $(MBIST_SOURCE))"/*) ;; \
	    *) echo "FAIL, the bench file $$input lies outside $(MBIST_SOURCE)" > $(MBIST_DIR)/$(1)/verdict; exit 0 ;; \
	  esac; \
	  [ -f $$input ] || { echo "FAIL, $$input is missing" > $(MBIST_DIR)/$(1)/verdict; exit 0; }; \
	done; \
	cp $(MBIST_PARTITION_NETLIST) $(MBIST_DIR)/$(1)/inputs/hase_lane.v; \
	cp $(MBIST_TOP_NETLIST) $(MBIST_DIR)/$(1)/inputs/hase_gbx.v; \
	(cd $(MBIST_DIR)/$(1)/inputs && sha256sum hase_gbx.v hase_lane.v) > $(MBIST_DIR)/$(1)/inputs.sha256; \
	sha256sum $(MBIST_DESIGN) $$bench $(MBIST_MODELS)/fakeregfile_64x64.sv $(MBIST_MODELS)/fakeregfile_128x64.sv \
	  >> $(MBIST_DIR)/$(1)/inputs.sha256; \
	top=$(MBIST_DIR)/$(1)/inputs/hase_gbx.v; \
	partition=$(MBIST_DIR)/$(1)/inputs/hase_lane.v; \
	counts="$$(grep -cE '^ *fakeregfile_64x64 \\u_deskew\.g_lane\[[0-3]\]\.g_slot\[[0-2]\]\.u_ram\.u_macro ' $$top) \
	  $$(grep -cE '^ *fakeregfile_(64|128)x64 ' $$top) $$(grep -cE '^ *hase_lane u_lane[0-3] ' $$top) \
	  $$(grep -cE '^ *fakeregfile_128x64 \\u_interleaver\.g_branch\[[0-2]\]\.u_ram\.u_macro ' $$partition) \
	  $$(grep -cE '^ *fakeregfile_64x64 \\g_eb_bank\[[0-3]\]\.u_ram\.u_macro ' $$partition) \
	  $$(grep -cE '^ *fakeregfile_(64|128)x64 ' $$partition)"; \
	if [ "$$(echo $$counts)" != "12 12 4 3 4 7" ]; then \
	  echo "FAIL, the netlists hold other memories than 12 deskew, 4 partitions of 3 interleaver and 4 elastic-buffer (counts $$(echo $$counts))" \
	    > $(MBIST_DIR)/$(1)/verdict; \
	  exit 0; \
	fi; \
	start=$$(date +%s); \
	GATE_BENCH_THREADS=$(MBIST_THREADS) timeout -k 30 $(MBIST_TIMEOUT_S) bash tools/gate_bench.sh --out $(MBIST_DIR)/$(1) \
	  --design $(MBIST_DESIGN) --models $(MBIST_MODELS) --netlist $$partition --netlist $$top \
	  bist +test=bist +axi_trace $(2) > $(MBIST_DIR)/$(1)/gate_bench.out 2>&1; \
	bench_status=$$?; \
	echo "mbist: bench exit status $$bench_status, $$(( $$(date +%s) - start )) s" >> $(MBIST_DIR)/$(1)/gate_bench.out; \
	if [ $$bench_status -ge 124 ]; then \
	  echo "FAIL, the bench was stopped after $(MBIST_TIMEOUT_S) s or by a signal (exit status $$bench_status)" > $(MBIST_DIR)/$(1)/verdict; \
	elif [ ! -f $(MBIST_DIR)/$(1)/bist.log ] || [ ! -f $(MBIST_DIR)/$(1)/bist.log.status ]; then \
	  echo "FAIL, the bench wrote no log (exit status $$bench_status)" > $(MBIST_DIR)/$(1)/verdict; \
	else \
	  awk -v status=$(MBIST_DIR)/$(1)/bist.log.status "$$MBIST_JUDGE_PROGRAM" \
	    $(MBIST_DIR)/$(1)/bist.log $(MBIST_DIR)/$(1)/bist.log.status > $(MBIST_DIR)/$(1)/judge.out 2>&1; \
	  judge_status=$$?; \
	  grep '^mbist: ' $(MBIST_DIR)/$(1)/judge.out >> $(MBIST_DIR)/$(1)/gate_bench.out; \
	  grep -vE '^mbist: ' $(MBIST_DIR)/$(1)/judge.out | tail -n 1 > $(MBIST_DIR)/$(1)/verdict; \
	  if [ $$judge_status -eq 0 ] && { [ $$bench_status -ne 0 ] || ! grep -q '^PASS, ' $(MBIST_DIR)/$(1)/verdict; }; then \
	    echo "FAIL, the judge passed a run whose bench exited with $$bench_status" > $(MBIST_DIR)/$(1)/verdict; \
	  elif [ $$judge_status -ne 0 ] && ! grep -q '^FAIL, ' $(MBIST_DIR)/$(1)/verdict; then \
	    echo "FAIL, the judge ended with status $$judge_status" > $(MBIST_DIR)/$(1)/verdict; \
	  fi; \
	fi; \
	grep -hE '^mem_fault: |^simulation: ' $(MBIST_DIR)/$(1)/bist.log 2>/dev/null || true; \
	grep -hE '^mbist: ' $(MBIST_DIR)/$(1)/gate_bench.out || true
endef

# ============================================================================
# Targets
# ============================================================================
mbist-final:
	$(call MBIST_RUN,final,)
	@echo "mbist-final: $$(cat $(MBIST_DIR)/final/verdict)"
	@grep -q '^PASS, ' $(MBIST_DIR)/final/verdict || { tail -n 5 $(MBIST_DIR)/final/gate_bench.out 2>/dev/null; exit 1; }

# Must fail on the two memories alone, in every run, with the faults placed
# in exactly one memory of each kind.
mbist-final-bad:
	$(call MBIST_RUN,final_bad,'+mem_fault=$(MBIST_BAD_FAULTS)')
	@verdict="$$(cat $(MBIST_DIR)/final_bad/verdict)"; \
	echo "mbist-final (stuck bits): $$verdict"; \
	placed="$$(grep -c '^mem_fault: bit .* (64x64) held' $(MBIST_DIR)/final_bad/bist.log) \
	  $$(grep -c '^mem_fault: bit .* (128x64) held' $(MBIST_DIR)/final_bad/bist.log)"; \
	if [ "$$(echo $$placed)" != "1 1" ]; then \
	  echo "mbist-final-bad: FAIL, the faults were placed in $$(echo $$placed) memories of 64x64 and 128x64, not 1 1"; exit 1; \
	fi; \
	case "$$verdict" in \
	  "FAIL, 3 of 3 BIST runs failed, "*": $(MBIST_BAD_MEMORIES)") \
	    echo "mbist-final-bad: PASS, the stuck bits of $(MBIST_BAD_MEMORIES) were caught in every run" ;; \
	  *) echo "mbist-final-bad: FAIL, the BIST did not report exactly $(MBIST_BAD_MEMORIES)"; exit 1 ;; \
	esac

# ----------------------------------------------------------------------------
# Fault classes of the pattern
# ----------------------------------------------------------------------------
# Each must be reported in every BIST run, in the two memories that hold it
# and in no other, for the target to pass.
mbist-final-join:
	$(call MBIST_RUN,final_join,'+mem_fault=$(MBIST_JOIN_FAULTS)')
	@echo "mbist-final (joined rows): $$(cat $(MBIST_DIR)/final_join/verdict)"
	@$(call MBIST_CLASS_JUDGE,final_join,join,joined,$(MBIST_CLASS_TOP),$(MBIST_CLASS_PARTITION)); \
	sed 's/^join/mbist-final-join/' $(MBIST_DIR)/final_join/classes; \
	[ $$judged -eq 0 ]

mbist-final-alias:
	$(call MBIST_RUN,final_alias,'+mem_fault=$(MBIST_ALIAS_FAULTS)')
	@echo "mbist-final (aliased rows): $$(cat $(MBIST_DIR)/final_alias/verdict)"
	@$(call MBIST_CLASS_JUDGE,final_alias,alias,aliased,$(MBIST_CLASS_TOP),$(MBIST_CLASS_PARTITION)); \
	sed 's/^alias/mbist-final-alias/' $(MBIST_DIR)/final_alias/classes; \
	[ $$judged -eq 0 ]

mbist-final-rise:
	$(call MBIST_RUN,final_rise,'+mem_fault=$(MBIST_RISE_FAULTS)')
	@echo "mbist-final (no rise): $$(cat $(MBIST_DIR)/final_rise/verdict)"
	@$(call MBIST_CLASS_JUDGE,final_rise,rise,cannot rise,$(MBIST_CLASS_TOP),$(MBIST_CLASS_PARTITION)); \
	sed 's/^rise/mbist-final-rise/' $(MBIST_DIR)/final_rise/classes; \
	[ $$judged -eq 0 ]

mbist-final-fall:
	$(call MBIST_RUN,final_fall,'+mem_fault=$(MBIST_FALL_FAULTS)')
	@echo "mbist-final (no fall): $$(cat $(MBIST_DIR)/final_fall/verdict)"
	@$(call MBIST_CLASS_JUDGE,final_fall,fall,cannot fall,$(MBIST_CLASS_TOP),$(MBIST_CLASS_PARTITION)); \
	sed 's/^fall/mbist-final-fall/' $(MBIST_DIR)/final_fall/classes; \
	[ $$judged -eq 0 ]

# The four runs go one after another, and every class is judged again from
# its run's files, so that a class target that stops early leaves no pass.
# The stuck bits keep the memories of mbist-final-bad.
mbist-final-classes:
	@rm -rf $(MBIST_DIR)/final_bad $(MBIST_DIR)/final_join $(MBIST_DIR)/final_alias $(MBIST_DIR)/final_rise $(MBIST_DIR)/final_fall
	@mkdir -p $(MBIST_DIR)
	@for class in bad join alias rise fall; do \
	  $(MAKE) --no-print-directory mbist-final-$$class; \
	  echo $$? > $(MBIST_DIR)/final_$$class.status; \
	done
	@failed=""; \
	for class in stuck join alias rise fall; do \
	  case $$class in \
	    stuck) run=final_bad ;; \
	    *)     run=final_$$class ;; \
	  esac; \
	  case $$class in \
	    stuck) $(call MBIST_CLASS_JUDGE,final_bad,stuck,held at [01],$(word 1,$(MBIST_BAD_MEMORIES)),$(word 2,$(MBIST_BAD_MEMORIES))) ;; \
	    join)  $(call MBIST_CLASS_JUDGE,final_join,join,joined,$(MBIST_CLASS_TOP),$(MBIST_CLASS_PARTITION)) ;; \
	    alias) $(call MBIST_CLASS_JUDGE,final_alias,alias,aliased,$(MBIST_CLASS_TOP),$(MBIST_CLASS_PARTITION)) ;; \
	    rise)  $(call MBIST_CLASS_JUDGE,final_rise,rise,cannot rise,$(MBIST_CLASS_TOP),$(MBIST_CLASS_PARTITION)) ;; \
	    fall)  $(call MBIST_CLASS_JUDGE,final_fall,fall,cannot fall,$(MBIST_CLASS_TOP),$(MBIST_CLASS_PARTITION)) ;; \
	  esac; \
	  target_status=$$(cat $(MBIST_DIR)/$$run.status 2>/dev/null || echo none); \
	  if [ $$judged -eq 0 ] && [ "$$target_status" != 0 ]; then \
	    echo "$$class: FAIL, its target ended with status $$target_status" >> $(MBIST_DIR)/$$run/classes; \
	    judged=2; \
	  fi; \
	  sed 's/^/mbist-final-classes: /' $(MBIST_DIR)/$$run/classes; \
	  [ $$judged -eq 0 ] || failed="$$failed $$class"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "mbist-final-classes: FAIL, not caught in every run in both memories:$$failed"; \
	  exit 1; \
	fi; \
	echo "mbist-final-classes: PASS, stuck bits, joined rows, aliased rows, rise and fall caught in all 3 runs in both memories"
