# ============================================================================
# tools.mk : tool commands and options of the flow
# ============================================================================

NUM_THREADS ?= 8
FLOW_HOME   ?= /opt/orfs/flow
ASAP7_LIB   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)

# thresholds in order of use, the first one gives flops and clock cells
SYNTH_VT      = R L SL

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR_RUN       = laypnr -no_init -exit -threads $(NUM_THREADS)

# the router's own repair rounds after detailed routing
ROUTED_REPAIR_SCRIPT = tools/route_repair.tcl
export ROUTED_REPAIR_SCRIPT
PNR_VERSION   = $(shell laypnr -version 2>/dev/null)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM           = poppy sim
SIM_VERILATE  = poppy verilate
SIM_VERSION   = $(shell poppy --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV         = eqcheck
EQUIV_JOB     = tools/equiv_job.sh
EQUIV_WALL_S  = 3600
EQUIV_VERSION = $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_DIR     = build/eqcheck/$(LEVEL)

# the target under the checker's own name
.PHONY: eqcheck
eqcheck: equiv
