# ============================================================================
# eco.mk : patched source copies of the released design
# ============================================================================
# The released RTL, bench and design descriptions stay as they are. Each
# change after the release is a patch here, applied in order to a copy under
# build/, and the copy's design descriptions name the patched files.
#
# make eco-source         build/eco1/src: every patch of ECO 1
# make eco-fault-source   build/eco1/faults: the released design with the
#                         memory models' fault injection alone
# make eco3-source        build/eco3/src: ECO 1's patches, then ECO 3's,
#                         with the top's constraints

ECO1_DIR          := build/eco1
ECO1_FAULT_PATCH  := eco/eco1_memory_faults.patch
ECO1_PATCHES      := $(ECO1_FAULT_PATCH) eco/eco1_bist.patch
ECO1_RELEASED     := $(shell find rtl tb designs -type f | sort) design.json

# ECO 3 changes the top's functional constraints as well
ECO3_DIR          := build/eco3
ECO3_PATCHES      := eco/eco3_axi_reset.patch eco/eco3_constraints.patch eco/eco3_bench.patch
ECO3_RELEASED     := $(ECO1_RELEASED) $(wildcard constraints/hase_gbx_*.sdc)

# copy DIR, PATCHES[, FILES]
define eco_copy
	@rm -rf $(1) $(1).new
	@mkdir -p $(1).new
	@cp -r --parents $(or $(3),$(ECO1_RELEASED)) $(1).new/
	@for patch in $(2); do \
	  patch -s -p1 -d $(1).new --no-backup-if-mismatch -r - < $$patch || \
	    { echo "eco: FAIL, $$patch does not apply to the released sources"; exit 1; }; \
	done
	@python3 scripts/eco_design.py --copy $(1) --staged $(1).new --design $(1).new/design.json --out $(1).new/hase_gbx.json
	@python3 scripts/eco_design.py --copy $(1) --staged $(1).new --design $(1).new/designs/hase_lane.json --out $(1).new/hase_lane.json
	@mv $(1).new $(1)
	@echo "eco: $(1) holds the released sources with $(notdir $(2))"
endef

.PHONY: eco-source eco-fault-source eco3-source

eco-source: $(ECO1_DIR)/src/hase_gbx.json
eco-fault-source: $(ECO1_DIR)/faults/hase_gbx.json

$(ECO1_DIR)/src/hase_gbx.json: $(ECO1_PATCHES) $(ECO1_RELEASED) scripts/eco_design.py
	$(call eco_copy,$(ECO1_DIR)/src,$(ECO1_PATCHES))

$(ECO1_DIR)/faults/hase_gbx.json: $(ECO1_FAULT_PATCH) $(ECO1_RELEASED) scripts/eco_design.py
	$(call eco_copy,$(ECO1_DIR)/faults,$(ECO1_FAULT_PATCH))

eco3-source: $(ECO3_DIR)/src/hase_gbx.json

$(ECO3_DIR)/src/hase_gbx.json: $(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO3_RELEASED) scripts/eco_design.py
	$(call eco_copy,$(ECO3_DIR)/src,$(ECO1_PATCHES) $(ECO3_PATCHES),$(ECO3_RELEASED))
