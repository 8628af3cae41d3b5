THREADS ?= 8
VT_LIST ?= L R SL
BUILD_DIR ?= build/csch

export THREADS VT_LIST BUILD_DIR

# RTL in reading order, from design.json once it is there
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell jq -r '.files[]' design.json)
else
RTL_FILES := rtl/csch_pkg.sv $(filter-out rtl/csch_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
export RTL_FILES

YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null | head -1)
SCAN_SCRIPTS := $(wildcard flow/scan/*.tcl)

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place ci-flow early test clean-flow FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place_congestion.png

# STAGE INPUTS
# Each stage keeps a hash of what it reads beside its checkpoint. The hash file is rewritten only
# when its content changes, so a stage is redone when an input's content changes, not its date.
define input_hash
	@mkdir -p $(BUILD_DIR)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD_DIR)/1_synth.hash: FORCE
	$(call input_hash,$(RTL_FILES) flow/synth.tcl flow/settings.tcl,$(VT_LIST) $(YOSYS_VERSION))

$(BUILD_DIR)/2_floorplan.hash: $(BUILD_DIR)/1_synth.v FORCE
	$(call input_hash,$< flow/floorplan.tcl flow/settings.tcl flow/csch.pins $(SCAN_SCRIPTS),$(VT_LIST) $(OPENROAD_VERSION))

$(BUILD_DIR)/3_pdn.hash: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call input_hash,$< flow/pdn.tcl flow/settings.tcl,$(VT_LIST) $(OPENROAD_VERSION))

$(BUILD_DIR)/4_place.hash: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call input_hash,$< flow/place.tcl flow/picture.tcl flow/settings.tcl constraints/*.sdc /opt/signoff/sdc.tcl $(SCAN_SCRIPTS),$(VT_LIST) $(OPENROAD_VERSION))

$(BUILD_DIR)/4_place_congestion.hash: $(BUILD_DIR)/4_place.odb FORCE
	$(call input_hash,$< flow/congestion.tcl flow/picture.tcl flow/settings.tcl,$(VT_LIST) $(OPENROAD_VERSION))

# STAGES
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.hash
	TMPDIR=/tmp yosys -c flow/synth.tcl > $(BUILD_DIR)/1_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/1_synth.log; exit 1; }
	@grep "^CELL COUNT" $(BUILD_DIR)/1_synth.log

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.hash
	openroad -no_init -exit flow/floorplan.tcl > $(BUILD_DIR)/2_floorplan.log 2>&1 || { tail -20 $(BUILD_DIR)/2_floorplan.log; exit 1; }
	@cat $(BUILD_DIR)/2_floorplan.rpt

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.hash
	openroad -no_init -exit flow/pdn.tcl > $(BUILD_DIR)/3_pdn.log 2>&1 || { tail -20 $(BUILD_DIR)/3_pdn.log; exit 1; }
	@grep "PSM-0040" $(BUILD_DIR)/3_pdn.log

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.hash
	openroad -no_init -exit flow/place.tcl > $(BUILD_DIR)/4_place.log 2>&1 || { tail -20 $(BUILD_DIR)/4_place.log; exit 1; }
	@cat $(BUILD_DIR)/4_place.summary

$(BUILD_DIR)/4_place_congestion.png: $(BUILD_DIR)/4_place_congestion.hash
	openroad -no_init -exit flow/congestion.tcl > $(BUILD_DIR)/4_place_congestion.log 2>&1 || { tail -20 $(BUILD_DIR)/4_place_congestion.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(BUILD_DIR)/4_place_congestion.log
	@grep "worst bin" $(BUILD_DIR)/4_place_congestion.log

# CHECKS
# CI runs the flow through placement. Each stage stops on its own check: a macro off the grid, outside
# the core or overlapping (floorplan), an unconnected supply pin (pdn, place), a constraint that matches
# nothing or an unconstrained endpoint (place, and both modes again on the placed design).
ci-flow: $(BUILD_DIR)/4_place.odb
	MODE=func openroad -no_init -exit flow/check_mode.tcl > $(BUILD_DIR)/check_func.log 2>&1 || { tail -20 $(BUILD_DIR)/check_func.log; exit 1; }
	@tail -1 $(BUILD_DIR)/check_func.log
	MODE=shift openroad -no_init -exit flow/check_mode.tcl > $(BUILD_DIR)/check_shift.log 2>&1 || { tail -20 $(BUILD_DIR)/check_shift.log; exit 1; }
	@tail -1 $(BUILD_DIR)/check_shift.log

early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/csch.toml --early $<

clean-flow:
	rm -rf $(BUILD_DIR)

# TEST
# What CI runs: the RTL and testbench checks of the sign-off command, the flow through placement
# with its own checks, the early sign-off run on the placed database and the floorplan check.
test:
	signoff run signoff/csch.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j $(THREADS)
	$(MAKE) ci-flow
	signoff run signoff/csch.toml --early $(BUILD_DIR)/4_place.odb --out build/ci/early -j $(THREADS)
	openroad -no_init -exit scripts/check_floorplan.tcl
