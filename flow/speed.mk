# ============================================================================
# speed.mk : the speed grade, synthesis to GDS at both levels
# ============================================================================
# make speed-final LEVEL=hase_lane|hase_gbx   synthesis, layout, views
# make speed-layout                           the partition, then the top
# make signoff-speed                          both levels signed off

SPEED_DIR        := build/speed
SPEED_SDC_DIR    := constraints/speed
SPEED_CLOCKS     := $(SPEED_SDC_DIR)/clocks.tcl
SPEED_SETTINGS   := flow/speed
SPEED_THREADS    ?= $(NUM_THREADS)

# Release 1.3's function: the partition's sources with ECO 1's patches, the
# top's with ECO 1's and ECO 3's
SPEED_SOURCE_hase_lane := $(ECO1_DIR)/src
SPEED_SOURCE_hase_gbx  := $(ECO3_DIR)/src
SPEED_SOURCE            = $(SPEED_SOURCE_$(LEVEL))
SPEED_RTL_hase_lane     = $(call json_files,$(SPEED_SOURCE_hase_lane)/hase_lane.json)
SPEED_RTL_hase_gbx      = $(filter-out $(filter-out $(SPEED_SOURCE_hase_gbx)/rtl/lane/hase_lane.sv, \
                            $(wildcard $(SPEED_SOURCE_hase_gbx)/rtl/lane/*.sv)),$(call json_files,$(SPEED_SOURCE_hase_gbx)/hase_gbx.json))

# Release 1.4's routed layouts give the outline and the pins, so that either
# grade fits the same chip floorplan.
SPEED_FOOTPRINT  := $(ECO4_DIR)

# Every variable of the layout is given, since the calling make exports its
# own level's netlist and constraints.
SPEED_LAYOUT = $(MAKE) --no-print-directory -f flow/layout.mk LEVEL=$(LEVEL) BUILD_DIR=$(SPEED_DIR) \
                 LAYOUT_DIR=$(SPEED_DIR)/$(LEVEL) NETLIST=$(SPEED_DIR)/$(LEVEL)/synth/1_synth.v \
                 SDC_DIR=$(SPEED_SDC_DIR) SDC_FILE=$(SPEED_SDC_DIR)/$(LEVEL)_func.sdc \
                 SETTINGS_DIR=$(SPEED_SETTINGS) SETTINGS=$(SPEED_SETTINGS)/$(LEVEL)/settings.tcl \
                 FOOTPRINT_BUILD=$(SPEED_FOOTPRINT) SPARES=1 NUM_THREADS=$(SPEED_THREADS) \
                 PNR_RUN='$(PNR_RUN)' FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: speed-source speed-synth speed-footprint speed-final speed-layout speed-stage FORCE_SPEED

FORCE_SPEED:

# The grade's design descriptions: release 1.3's, with the grade's clock
# periods, constraints and settings
SPEED_DESIGN_hase_lane := $(SPEED_DIR)/src/hase_lane.json
SPEED_DESIGN_hase_gbx  := $(SPEED_DIR)/src/hase_gbx.json
SPEED_CLOCKS_TOOL      := python3 scripts/speed_clocks.py $(SPEED_CLOCKS)

speed-source: $(SPEED_SOURCE)/hase_gbx.json $(SPEED_DESIGN_hase_lane) $(SPEED_DESIGN_hase_gbx)

$(SPEED_DESIGN_hase_lane): $(SPEED_SOURCE_hase_lane)/hase_gbx.json $(SPEED_CLOCKS) scripts/speed_clocks.py
	@mkdir -p $(@D)
	$(SPEED_CLOCKS_TOOL) --design $(SPEED_SOURCE_hase_lane)/hase_lane.json --out $@ \
	  --sdc-dir $(SPEED_SDC_DIR) --settings-dir $(SPEED_SETTINGS)

$(SPEED_DESIGN_hase_gbx): $(SPEED_SOURCE_hase_gbx)/hase_gbx.json $(SPEED_CLOCKS) scripts/speed_clocks.py
	@mkdir -p $(@D)
	$(SPEED_CLOCKS_TOOL) --design $(SPEED_SOURCE_hase_gbx)/hase_gbx.json --out $@ \
	  --sdc-dir $(SPEED_SDC_DIR) --settings-dir $(SPEED_SETTINGS)

# A period written as an expression must stop the reader.
.PHONY: speed-clocks-bad
speed-clocks-bad:
	@if $(SPEED_CLOCKS_TOOL:$(SPEED_CLOCKS)=tests/cases/speed_clocks_bad.tcl) --get host_period_ns \
	    > /dev/null 2>$(SPEED_DIR)/speed_clocks_bad.log; then \
	  echo "bad clock periods were accepted"; exit 1; fi
	@grep -q "is not a period" $(SPEED_DIR)/speed_clocks_bad.log || \
	  { cat $(SPEED_DIR)/speed_clocks_bad.log; echo "bad clock periods rejected for another reason"; exit 1; }
	@echo "bad clock periods rejected"

speed-synth: speed-source
	$(MAKE) --no-print-directory synth LEVEL=$(LEVEL) SYNTH_DIR=$(SPEED_DIR)/$(LEVEL)/synth \
	  RTL_FILES_$(LEVEL)='$(strip $(SPEED_RTL_$(LEVEL)))' FUNC_SDC=$(SPEED_SDC_DIR)/$(LEVEL)_func.sdc \
	  NUM_THREADS=$(SPEED_THREADS)

# The footprint is never rebuilt from here, only checked for.
speed-footprint:
	@test -s $(SPEED_FOOTPRINT)/$(LEVEL)/results/10_final.def || \
	  { echo "speed: release 1.4's layout of $(LEVEL) is missing, run make eco4-final LEVEL=$(LEVEL)"; exit 1; }

# One stage and those before it, such as make speed-stage LEVEL=hase_lane
# STAGE=place_detail
speed-stage: speed-synth speed-footprint
	$(SPEED_LAYOUT) $(STAGE)

SPEED_FINAL_hase_lane := final abstract
SPEED_FINAL_hase_gbx  := final

speed-final: speed-synth speed-footprint
	$(SPEED_LAYOUT) $(SPEED_FINAL_$(LEVEL))

speed-layout:
	$(MAKE) --no-print-directory speed-final LEVEL=hase_lane
	$(MAKE) --no-print-directory speed-final LEVEL=hase_gbx
