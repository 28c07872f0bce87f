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
.PHONY: function early checker xcheck accuracy probes ci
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

# Assertions on the RTL's own state (unit clocks, pending flags), which the
# sign-off bench may not reach
probes:
	python3 tb/rtl_probes.py --out build/ci/probes

# The GDS antenna check on a probe layout (tests/antenna/probe.def): a
# buffer input on 500 um of met1 must fail, the same with a diode must pass
.PHONY: antenna_probe
antenna_probe: tests/antenna/probe.def scripts/antenna_gds.py flow/scripts/stream_gds.py $(CELL_LEF)
	@mkdir -p build/antenna_probe
	MACRO_LEFS= MACRO_MASTERS= $(PYTHON_EXE) flow/scripts/stream_gds.py $< build/antenna_probe/probe.gds
	MACRO_LEFS= $(PYTHON_EXE) scripts/antenna_gds.py build/antenna_probe/probe.gds $< $(TECH_LEF) \
		build/antenna_probe/antenna.txt; test $$? -eq 1
	cat build/antenna_probe/antenna.txt
	grep -q '^nets over the limit: 1$$' build/antenna_probe/antenna.txt
	grep -q '^met1 long_exposed: .* gates exposed/A$$' build/antenna_probe/antenna.txt

# The README's test command
ci: function flow_ci early checker xcheck accuracy probes antenna_probe

# Sign-off of both revisions from a clean checkout: revision A through its
# scan stage, whose stitched netlist revision B takes, then revision B's
# layout to GDS and its views, then revision A's, which is revision B's last
# ECO database with the north strip added (flow/scripts/grow_north.tcl), then
# on each revision, side by side, the command in both modes at every corner
# and the project's own scripts. Revision B's frozen items and abstract are judged
# against revision A's. Every item runs, and the target fails if any failed.
# signoff_revision does one revision (REVISION=a or b) whose layout is built.
.PHONY: signoff signoff_revision own_checks power_sources
signoff:
	$(MAKE) REVISION=a BUILD_DIR=build/a build/a/5_1_scan.v
	@mkdir -p build/a/logs build/b/logs
	status=0; \
	$(MAKE) REVISION=b BUILD_DIR=build/b gds handoff > build/b/logs/make_layout.log 2>&1 \
		|| { status=1; tail -20 build/b/logs/make_layout.log; }; \
	$(MAKE) REVISION=a BUILD_DIR=build/a gds handoff > build/a/logs/make_layout.log 2>&1 \
		|| { status=1; tail -20 build/a/logs/make_layout.log; }; \
	$(MAKE) REVISION=a BUILD_DIR=build/a signoff_revision > build/a/logs/make_signoff.log 2>&1 & revision_a=$$!; \
	$(MAKE) REVISION=b BUILD_DIR=build/b signoff_revision > build/b/logs/make_signoff.log 2>&1 || status=1; \
	wait $$revision_a || status=1; \
	tail -n 3 build/a/logs/make_signoff.log build/b/logs/make_signoff.log; \
	exit $$status

# The feed points of the sign-off configuration follow the power grid's
# straps, which move with the outline; the sign-off target checks them
power_sources: $(BUILD_DIR)/3_pdn.odb
	ODB=$< $(OPENROAD) scripts/power_sources.tcl

signoff_revision: gds handoff
	ODB=$(BUILD_DIR)/final.odb CHECK=1 $(OPENROAD) scripts/power_sources.tcl
	signoff run signoff/despreader.toml -D revision=$(REVISION) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log; \
		status=$${PIPESTATUS[0]}; $(MAKE) own_checks || status=1; exit $$status

own_checks: $(BUILD_DIR)/final.odb build/a/reports/scan_chains.txt
	@status=0; \
	python3 scripts/check_checker.py build/a/1_synth.v --hypotheses 8 || status=1; \
	python3 scripts/check_checker.py $(BUILD_DIR)/final.v --hypotheses 8 || status=1; \
	scripts/reset_xcheck.sh build/a/1_synth.v || status=1; \
	python3 scripts/scan_shift_sim.py $(BUILD_DIR)/final.v build/a/reports/scan_chains.txt \
		--out $(BUILD_DIR)/scan_shift_final | tee $(BUILD_DIR)/reports/scan_shift_final.txt || status=1; \
	for corner in $(TREE_CORNERS); do \
		TREE_ODB=$(BUILD_DIR)/final.odb TREE_CORNER=$$corner TREE_SPEF=$(BUILD_DIR)/handoff/$(DESIGN)_$$corner.spef \
			$(OPENROAD) scripts/clock_tree_report.tcl > $(BUILD_DIR)/reports/9_clock_tree_$$corner.log 2>&1 || status=1; \
		grep '^corner' $(BUILD_DIR)/reports/9_clock_tree_$$corner.log || status=1; \
	done; \
	$(MAKE) handoff_check || status=1; \
	$(MAKE) antenna_gds || status=1; \
	$(MAKE) floorplan_check || status=1; \
	if [ $(REVISION) = b ]; then $(MAKE) abstracts || status=1; fi; \
	exit $$status

# The kept edges' pins of the two revisions' abstracts, and the same at the
# pin stage, which both revisions reach before routing
.PHONY: abstracts abstracts_pins
abstracts: build/a/handoff/$(DESIGN).lef build/b/handoff/$(DESIGN).lef
	python3 scripts/compare_abstracts.py $^ | tee build/b/reports/abstracts.txt

abstracts_pins: build/a/4_pins.odb build/b/4_pins.odb scripts/write_abstract.tcl scripts/compare_abstracts.py
	for revision in a b; do \
		ODB=build/$$revision/4_pins.odb LEF=build/$$revision/reports/4_pins.lef $(OPENROAD) scripts/write_abstract.tcl || exit 1; \
	done
	python3 scripts/compare_abstracts.py build/a/reports/4_pins.lef build/b/reports/4_pins.lef | tee build/b/reports/abstracts_pins.txt
