# Burst despreader

include flow/flow.mk

.PHONY: synth floorplan pdn pins place picture floorplan_check tree_trial flow_ci

synth: build/a/1_synth.v
floorplan: $(BUILD_DIR)/2_3_tapcell.odb
pdn: $(BUILD_DIR)/3_pdn.odb
pins: $(BUILD_DIR)/4_pins.odb
place: $(BUILD_DIR)/5_place.odb
picture: $(BUILD_DIR)/5_place.png
floorplan_check: $(BUILD_DIR)/reports/floorplan.json
	python3 scripts/check_floorplan.py $<
tree_trial: $(foreach corner,$(TREE_CORNERS),$(BUILD_DIR)/reports/6_tree_trial_$(corner).txt)

# CI: revision A through global placement, held to the constraints, the
# macro and supply checks of every stage and the floorplan targets
flow_ci: place floorplan_check

# Sign-off groups that need only the sources
.PHONY: function early checker xcheck accuracy ci
function:
	signoff run signoff/despreader.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# Constraints and taps of the placed revision A
early: place
	signoff run signoff/despreader.toml --early build/a/5_place.odb --out build/ci/early

# Project checks on the synthesized netlist
checker: build/a/1_synth.v
	python3 scripts/check_checker.py build/a/1_synth.v --hypotheses 8

xcheck: build/a/1_synth.v
	scripts/reset_xcheck.sh build/a/1_synth.v

accuracy:
	python3 model/check_accuracy.py

# The README's test command
ci: function flow_ci early checker xcheck accuracy

# Sign-off: revision A from a clean checkout to GDS and its views, the
# command in both modes at every corner, then the project's own scripts on
# the routed design. Every item runs, and the target fails if any failed.
.PHONY: signoff own_checks power_sources
# The feed points of the sign-off configuration follow the power grid's
# straps, which move with the outline; the sign-off target checks them
power_sources: $(BUILD_DIR)/3_pdn.odb
	ODB=$< $(OPENROAD) scripts/power_sources.tcl

signoff: gds handoff
	ODB=build/a/final.odb CHECK=1 $(OPENROAD) scripts/power_sources.tcl
	signoff run signoff/despreader.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/a/logs/signoff.log; \
		status=$${PIPESTATUS[0]}; $(MAKE) own_checks || status=1; exit $$status

own_checks: build/a/final.odb build/a/reports/scan_chains.txt
	@status=0; \
	python3 scripts/check_checker.py build/a/1_synth.v --hypotheses 8 || status=1; \
	python3 scripts/check_checker.py build/a/final.v --hypotheses 8 || status=1; \
	scripts/reset_xcheck.sh build/a/1_synth.v || status=1; \
	python3 scripts/scan_shift_sim.py build/a/final.v build/a/reports/scan_chains.txt \
		--out build/a/scan_shift_final | tee build/a/reports/scan_shift_final.txt || status=1; \
	for corner in $(TREE_CORNERS); do \
		TREE_ODB=build/a/final.odb TREE_CORNER=$$corner TREE_SPEF=build/a/handoff/$(DESIGN)_$$corner.spef \
			$(OPENROAD) scripts/clock_tree_report.tcl > build/a/reports/9_clock_tree_$$corner.log 2>&1 || status=1; \
		grep '^corner' build/a/reports/9_clock_tree_$$corner.log || status=1; \
	done; \
	$(MAKE) floorplan_check || status=1; \
	exit $$status
