THREADS ?= 8
# The detailed router gets more threads, since it runs alone and is most of the run.
ROUTE_THREADS ?= 14
VT_LIST ?= L R SL
BUILD_DIR ?= build/csch

export THREADS VT_LIST BUILD_DIR ROUTE_END_ITERATION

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
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place cts grt route final views ci-flow ci-function early four-state four-state-negative targets scan-shift signoff test clean-flow sched-sweep classes-sweep FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place_congestion.png
cts: $(BUILD_DIR)/5_cts.odb
grt: $(BUILD_DIR)/6_1_grt.odb
route: $(BUILD_DIR)/6_2_route.odb
final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_floorplan.png
views: $(BUILD_DIR)/views/csch_slow.lib $(BUILD_DIR)/views/csch_fast.lib $(BUILD_DIR)/views/csch.lef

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

$(BUILD_DIR)/5_cts.hash: $(BUILD_DIR)/4_place.odb FORCE
	$(call input_hash,$< flow/cts.tcl flow/summary.tcl flow/picture.tcl flow/settings.tcl constraints/*.sdc /opt/signoff/sdc.tcl,$(VT_LIST) $(OPENROAD_VERSION))

$(BUILD_DIR)/6_1_grt.hash: $(BUILD_DIR)/5_cts.odb FORCE
	$(call input_hash,$< flow/grt.tcl flow/summary.tcl flow/settings.tcl constraints/*.sdc /opt/signoff/sdc.tcl,$(VT_LIST) $(OPENROAD_VERSION))

$(BUILD_DIR)/6_2_route.hash: $(BUILD_DIR)/6_1_grt.odb FORCE
	$(call input_hash,$< flow/route.tcl flow/extract.tcl flow/summary.tcl flow/settings.tcl constraints/*.sdc /opt/signoff/sdc.tcl,$(VT_LIST) $(OPENROAD_VERSION) $(ROUTE_THREADS) $(ROUTE_END_ITERATION))

$(BUILD_DIR)/6_final.hash: $(BUILD_DIR)/6_2_route.odb FORCE
	$(call input_hash,$< flow/final.tcl flow/stream_gds.py flow/render_gds.py flow/summary.tcl flow/settings.tcl constraints/*.sdc /opt/signoff/sdc.tcl,$(VT_LIST) $(OPENROAD_VERSION) $(KLAYOUT_VERSION))

$(BUILD_DIR)/views.hash: $(BUILD_DIR)/6_final.odb FORCE
	$(call input_hash,$< flow/views.tcl flow/abstract.tcl flow/settings.tcl,$(VT_LIST) $(OPENROAD_VERSION))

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

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.hash
	openroad -no_init -exit flow/cts.tcl > $(BUILD_DIR)/5_cts.log 2>&1 || { tail -20 $(BUILD_DIR)/5_cts.log; exit 1; }
	@cat $(BUILD_DIR)/5_cts.summary

$(BUILD_DIR)/6_1_grt.odb: $(BUILD_DIR)/6_1_grt.hash
	openroad -no_init -exit flow/grt.tcl > $(BUILD_DIR)/6_1_grt.log 2>&1 || { tail -20 $(BUILD_DIR)/6_1_grt.log; exit 1; }
	@cat $(BUILD_DIR)/6_1_grt.summary

$(BUILD_DIR)/6_2_route.odb: $(BUILD_DIR)/6_2_route.hash
	THREADS=$(ROUTE_THREADS) openroad -no_init -exit flow/route.tcl > $(BUILD_DIR)/6_2_route.log 2>&1 || { tail -20 $(BUILD_DIR)/6_2_route.log; exit 1; }
	@cat $(BUILD_DIR)/6_2_route.summary

# The final stage writes the database, DEF, netlist, GDS, SDC and SPEF together.
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.hash
	openroad -no_init -exit flow/final.tcl > $(BUILD_DIR)/6_final.log 2>&1 || { tail -20 $(BUILD_DIR)/6_final.log; exit 1; }
	@cat $(BUILD_DIR)/6_final.summary

# The floorplan picture of the README: macros, cells by unit, keep-out, pins and the M5 to M7 wires
$(BUILD_DIR)/6_final_floorplan.png: $(BUILD_DIR)/6_final.odb flow/floorplan_picture.tcl
	openroad -no_init -exit flow/floorplan_picture.tcl > $(BUILD_DIR)/6_final_floorplan.log 2>&1 || { tail -20 $(BUILD_DIR)/6_final_floorplan.log; exit 1; }

$(BUILD_DIR)/views/csch_%.lib: $(BUILD_DIR)/views.hash
	CORNER=$* openroad -no_init -exit flow/views.tcl > $(BUILD_DIR)/views_$*.log 2>&1 || { tail -20 $(BUILD_DIR)/views_$*.log; exit 1; }

$(BUILD_DIR)/views/csch.lef: $(BUILD_DIR)/views.hash
	openroad -no_init -exit flow/abstract.tcl > $(BUILD_DIR)/views_lef.log 2>&1 || { tail -20 $(BUILD_DIR)/views_lef.log; exit 1; }

# CHECKS
# CI runs the flow through placement. Each stage stops on its own check: a macro off the grid, outside
# the core or overlapping (floorplan), an unconnected supply pin (pdn, place), a constraint that matches
# nothing or an unconstrained endpoint (place, and both modes again on the placed design).
ci-flow: $(BUILD_DIR)/4_place.odb
	MODE=func openroad -no_init -exit flow/check_mode.tcl > $(BUILD_DIR)/check_func.log 2>&1 || { tail -20 $(BUILD_DIR)/check_func.log; exit 1; }
	@tail -1 $(BUILD_DIR)/check_func.log
	MODE=shift openroad -no_init -exit flow/check_mode.tcl > $(BUILD_DIR)/check_shift.log 2>&1 || { tail -20 $(BUILD_DIR)/check_shift.log; exit 1; }
	@tail -1 $(BUILD_DIR)/check_shift.log

# OWN CHECKS
# The four-state simulation, and once more on a copy of the grant port whose skid count has lost
# its reset, which must fail.
# The scheduler alone against a simple bank model, outside CI and sign-off: random row shapes at
# weights up to 5 and up to 255, three classes in one bank, full bank groups at one to four credits,
# the directed shapes of review cases V5 and W1, and the shape files of X2 and X3 with banks full at
# random or for one cycle at a read of the reserved row.
sched-sweep:
	status=0; \
	tests/sched/run.sh $(BUILD_DIR)/sched/random 1 3000 || status=1; \
	tests/sched/run.sh $(BUILD_DIR)/sched/credits 1 1500 +mode=2 +short_requests=1 +trickle=1 || status=1; \
	tests/sched/run.sh $(BUILD_DIR)/sched/heavy 1 3000 +heavy=1 || status=1; \
	tests/sched/run.sh $(BUILD_DIR)/sched/one_bank 1 800 +mode=1 +classes=3 +full=0 || status=1; \
	tests/sched/run.sh $(BUILD_DIR)/sched/heavy_bank 1 400 +heavy=1 +mode=2 +classes=3 +full=0 || status=1; \
	tests/sched/run.sh $(BUILD_DIR)/sched/four_classes 1 1000 +classes=4 || status=1; \
	CLASSES=12 tests/sched/run.sh $(BUILD_DIR)/sched/twelve_classes 1 1000 +classes=12 || status=1; \
	CLASSES=12 tests/sched/run.sh $(BUILD_DIR)/sched/twelve_heavy 1 500 +classes=12 +heavy=1 || status=1; \
	for shape in x2_full_a x2_full_b; do tests/sched/run.sh $(BUILD_DIR)/sched/$$shape 1 12 +mode=8 +shape=tests/cases/sched/$$shape.txt +full=10 || status=1; done; \
	tests/sched/run.sh $(BUILD_DIR)/sched/x2_pulse 1 1 +mode=8 +shape=tests/cases/sched/x2_pulse.txt +pulses=1 +pulse_after=3000 || status=1; \
	tests/sched/run.sh $(BUILD_DIR)/sched/x3_pulse 1 1 +mode=8 +shape=tests/cases/sched/x3_pulse.txt +pulses=1 || status=1; \
	for mode in 4 5 6 7; do tests/sched/run.sh $(BUILD_DIR)/sched/mode$$mode 1 1 +mode=$$mode || status=1; done; \
	exit $$status

classes-sweep:
	tests/classes/run.sh $(BUILD_DIR)/classes 1 180

four-state:
	tclsh tests/four_state/run.tcl $(BUILD_DIR)/four_state

four-state-negative:
	@mkdir -p $(BUILD_DIR)/four_state_negative
	sed '/skid_count  <= 2.d0;/d' rtl/csch_grant_port.sv > $(BUILD_DIR)/four_state_negative/csch_grant_port.sv
	! cmp -s rtl/csch_grant_port.sv $(BUILD_DIR)/four_state_negative/csch_grant_port.sv
	! tclsh tests/four_state/run.tcl $(BUILD_DIR)/four_state_negative $(BUILD_DIR)/four_state_negative/csch_grant_port.sv > $(BUILD_DIR)/four_state_negative/run.log
	@grep -E '^(MISS|FOUR-STATE)' $(BUILD_DIR)/four_state_negative/run.log

targets: $(BUILD_DIR)/6_final.odb
	openroad -no_init -exit scripts/check_targets.tcl > $(BUILD_DIR)/check_targets.log 2>&1; status=$$?; \
	  grep -E '^(ok|MISS|TARGETS|      )' $(BUILD_DIR)/check_targets.log || tail -20 $(BUILD_DIR)/check_targets.log; \
	  exit $$status

scan-shift: $(BUILD_DIR)/6_final.odb
	tclsh tests/scan_shift/run.tcl $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/scan_shift

# SIGN-OFF
# The whole sign-off run on the final layout, then the project's own checks. Every step runs
# even when an earlier one fails, and the target fails if any did. The floorplan picture is made
# first, since a run record keeps it. SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the figures.
signoff: $(BUILD_DIR)/6_final.odb views
	status=0; \
	$(MAKE) $(BUILD_DIR)/6_final_floorplan.png || status=1; \
	signoff run signoff/csch.toml --out build/signoff/csch -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) four-state-negative || status=1; \
	openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

ci-function:
	signoff run signoff/csch.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j $(THREADS)

early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/csch.toml --early $<

clean-flow:
	rm -rf $(BUILD_DIR)

# ECO REVISION
# The ECO's RTL and testbench changes are patches in eco/, applied to a copy of rtl/ and tb/, so the
# frozen revision stays as it is. A patch that needs any fuzz to apply fails.
ECO_DIR := build/csch_eco
ECO_RTL_FILES := $(shell jq -r '.files[]' eco/design.json)

.PHONY: eco-rtl eco-synth eco-function eco-bank-check eco-bank-check-negative

eco-rtl:
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl tb $(ECO_DIR)/src
	for patch in eco/*.patch; do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR)/src < $$patch || exit 1; done

$(ECO_DIR)/1_synth.hash: eco-rtl FORCE
	$(call input_hash,$(ECO_RTL_FILES) flow/synth.tcl flow/settings.tcl,$(VT_LIST) $(YOSYS_VERSION))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.hash
	BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" TMPDIR=/tmp yosys -c flow/synth.tcl > $(ECO_DIR)/1_synth.log 2>&1 || { tail -20 $(ECO_DIR)/1_synth.log; exit 1; }
	@grep "^CELL COUNT" $(ECO_DIR)/1_synth.log

eco-synth: $(ECO_DIR)/1_synth.v

# ECO LAYOUT
# The ECO stage starts from the base revision's final layout, netlist and chain file, and writes the
# routed and filled ECO revision into its own folder. The final stage and the views then run there
# with the base revision's scripts.
$(ECO_DIR)/6_2_route.hash: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/1_synth.v FORCE
	$(call input_hash,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/scan_chains.txt $(ECO_DIR)/1_synth.v flow/eco.tcl flow/eco_netlist.tcl flow/access_points.tcl flow/extract.tcl flow/summary.tcl flow/settings.tcl constraints/*.sdc /opt/signoff/sdc.tcl,$(VT_LIST) $(OPENROAD_VERSION) $(ROUTE_THREADS) $(ROUTE_END_ITERATION))

# A router stop on a pin without an access point (DRT-1231) adds the pin's net to a list and asks
# for the stage again, which takes that net's wires off before its router runs.
$(ECO_DIR)/6_2_route.odb: $(ECO_DIR)/6_2_route.hash
	rm -f $(ECO_DIR)/6_2_route_dropped_nets.txt $(ECO_DIR)/6_2_route_attempt_*.log
	for attempt in 1 2 3 4 5; do \
	  BASE_DIR=$(BUILD_DIR) BUILD_DIR=$(ECO_DIR) THREADS=$(ROUTE_THREADS) openroad -no_init -exit flow/eco.tcl > $(ECO_DIR)/6_2_route.log 2>&1 && break; \
	  if [ $$attempt -eq 5 ] || ! grep -q "ECO STAGE AGAIN" $(ECO_DIR)/6_2_route.log; then tail -20 $(ECO_DIR)/6_2_route.log; exit 1; fi; \
	  grep "ECO STAGE AGAIN" $(ECO_DIR)/6_2_route.log | head -1; \
	  mv $(ECO_DIR)/6_2_route.log $(ECO_DIR)/6_2_route_attempt_$$attempt.log; \
	done
	@sed -n '1,11p' $(ECO_DIR)/6_eco.rpt

# Wires of every net compared with the base revision's final layout, by layer
$(ECO_DIR)/6_eco_wires.rpt: $(ECO_DIR)/6_2_route.odb flow/eco_wires.tcl
	rm -f $@
	BASE_ODB=$(BUILD_DIR)/6_final.odb ECO_ODB=$< REPORT=$@ openroad -no_init -exit flow/eco_wires.tcl > $(ECO_DIR)/6_eco_wires.log 2>&1 || { tail -20 $(ECO_DIR)/6_eco_wires.log; exit 1; }
	@grep '^nets_wires_changed' $@

$(ECO_DIR)/6_final.hash: $(ECO_DIR)/6_2_route.odb FORCE
	$(call input_hash,$< flow/final.tcl flow/stream_gds.py flow/render_gds.py flow/summary.tcl flow/settings.tcl constraints/*.sdc /opt/signoff/sdc.tcl,$(VT_LIST) $(OPENROAD_VERSION) $(KLAYOUT_VERSION))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.hash
	BUILD_DIR=$(ECO_DIR) openroad -no_init -exit flow/final.tcl > $(ECO_DIR)/6_final.log 2>&1 || { tail -20 $(ECO_DIR)/6_final.log; exit 1; }
	@cat $(ECO_DIR)/6_final.summary

$(ECO_DIR)/views.hash: $(ECO_DIR)/6_final.odb FORCE
	$(call input_hash,$< flow/views.tcl flow/abstract.tcl flow/settings.tcl,$(VT_LIST) $(OPENROAD_VERSION))

$(ECO_DIR)/6_final_floorplan.png: $(ECO_DIR)/6_final.odb flow/floorplan_picture.tcl
	BUILD_DIR=$(ECO_DIR) openroad -no_init -exit flow/floorplan_picture.tcl > $(ECO_DIR)/6_final_floorplan.log 2>&1 || { tail -20 $(ECO_DIR)/6_final_floorplan.log; exit 1; }

$(ECO_DIR)/views/csch_%.lib: $(ECO_DIR)/views.hash
	BUILD_DIR=$(ECO_DIR) CORNER=$* openroad -no_init -exit flow/views.tcl > $(ECO_DIR)/views_$*.log 2>&1 || { tail -20 $(ECO_DIR)/views_$*.log; exit 1; }

$(ECO_DIR)/views/csch.lef: $(ECO_DIR)/views.hash
	BUILD_DIR=$(ECO_DIR) openroad -no_init -exit flow/abstract.tcl > $(ECO_DIR)/views_lef.log 2>&1 || { tail -20 $(ECO_DIR)/views_lef.log; exit 1; }

.PHONY: eco-route eco-wires eco-final eco-views eco-signoff
eco-route: $(ECO_DIR)/6_2_route.odb
eco-wires: $(ECO_DIR)/6_eco_wires.rpt
eco-final: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final_floorplan.png
eco-views: $(ECO_DIR)/views/csch_slow.lib $(ECO_DIR)/views/csch_fast.lib $(ECO_DIR)/views/csch.lef

# The ECO revision's floorplan picture and wire comparison, its sign-off run and the project's own
# checks on its layout: targets, the scan shift through every chain with the new flops, the
# four-state simulation of the patched RTL and the floorplan check on the final database.
eco-signoff: $(ECO_DIR)/6_final.odb eco-views
	status=0; \
	$(MAKE) $(ECO_DIR)/6_final_floorplan.png || status=1; \
	$(MAKE) $(ECO_DIR)/6_eco_wires.rpt || status=1; \
	signoff run signoff/csch_eco.toml --out build/signoff/csch_eco -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	BUILD_DIR=$(ECO_DIR) START_FLOORPLAN_ODB=$(BUILD_DIR)/2_floorplan.odb openroad -no_init -exit scripts/check_targets.tcl > $(ECO_DIR)/check_targets.log 2>&1 || status=1; \
	grep -E '^(ok|MISS|TARGETS|      )' $(ECO_DIR)/check_targets.log || tail -20 $(ECO_DIR)/check_targets.log; \
	tclsh tests/scan_shift/run.tcl $(ECO_DIR)/6_final.odb $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/scan_shift || status=1; \
	tclsh tests/four_state/run.tcl $(ECO_DIR)/four_state $(ECO_DIR)/src/rtl/csch_bank_arbiter.sv || status=1; \
	BUILD_DIR=$(ECO_DIR) FLOORPLAN_ODB=$(ECO_DIR)/6_final.odb START_FLOORPLAN_ODB=$(BUILD_DIR)/2_floorplan.odb ECO_REPORT=$(ECO_DIR)/6_eco.rpt openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	exit $$status

eco-function: eco-rtl
	signoff run signoff/csch_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/eco_function -j $(THREADS)

# The bank port checker is bound inside csch_bank, where a sign-off bench may not reach, so the ECO's
# own runs are repeated here with it. On the frozen arbiter, whose rule never displaces a grant, they
# must fail.
eco-bank-check: eco-rtl
	tclsh eco/bank_check.tcl $(ECO_DIR)/bank_check

eco-bank-check-negative: eco-rtl
	! tclsh eco/bank_check.tcl $(ECO_DIR)/bank_check_negative rtl/csch_bank_arbiter.sv > $(ECO_DIR)/bank_check_negative.log
	@grep -E '^(ok|FAIL|BANK CHECK)' $(ECO_DIR)/bank_check_negative.log

# TEST
# What CI runs: the RTL and testbench checks of the sign-off command on both revisions with the ECO's
# bank port check, the flow through placement with its own checks, the early sign-off run on the
# placed database, the floorplan check and the four-state simulation. The function checks read no
# flow output, so they run beside the flow.
test:
	$(MAKE) --output-sync=target -j 5 ci-function ci-flow eco-function eco-bank-check eco-bank-check-negative
	signoff run signoff/csch.toml --early $(BUILD_DIR)/4_place.odb --out build/ci/early -j $(THREADS)
	openroad -no_init -exit scripts/check_floorplan.tcl
	$(MAKE) four-state four-state-negative
