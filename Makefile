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
