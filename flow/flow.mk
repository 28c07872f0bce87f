# Flow rules, run from the repository's root. A stage runs again when the
# content of its scripts, settings or previous checkpoint changes: each stage
# has a stamp that lists their hashes and is rewritten only when they change.

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

RTL_FILES := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

# Revision A starts from the synthesized netlist. Revision B takes revision
# A's stitched netlist (flow/scan.mk), the one that both revisions use, and
# revision A's outline record, from which its own outline follows.
ifeq ($(REVISION),b)
export NETLIST := build/a/5_1_scan.v
export OUTLINE_A := build/a/outline.tcl
build/a/5_1_scan.v build/a/outline.tcl build/a/reports/scan_chains.txt:
	$(MAKE) REVISION=a build/a/5_1_scan.v
else
export NETLIST := build/a/1_synth.v
endif
export MACRO_LIBS := $(addprefix build/views/,$(notdir $(MACRO_LIB_SOURCES)))
export MACRO_LEFS := $(addprefix build/views/,$(notdir $(MACRO_LEF_SOURCES)))

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
OPENROAD := openroad -no_init -no_splash -exit
PYTHON_EXE ?= python3
export PYTHON_EXE

FORCE:

# $(call stamp,settings): the hashes of the prerequisites and the named settings.
# The new list has the shell's process number in its name: make signoff runs
# the two revisions' sign-off side by side, and both walk revision B's stamps.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(foreach v,$(1),echo '$(v)=$($(v))';) } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$(@F): inputs changed"; fi
endef

# $(call stage,script,log): one OpenROAD session
define stage
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(LOGS)/$(2).log
endef

# SRAM views for the flow, without the input slew limit that stops repair
build/views/%.lib: $(KIT)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	{ echo "/* Generated from $< by flow/flow.mk without max_transition */"; sed '/max_transition *: *0.04 *;/d' $<; } > $@

# Cell LEF for the flow: the kit's, with no gate area on the antenna diode,
# which check_antennas added to the gate area of the net it stands on, and
# a gate area on any input pin that states none (flow/scripts/antenna_lef.py).
# With the kit's LEF a diode passed nets whose side area over their real
# gates was over the limit in the GDS (scripts/antenna_gds.py).
$(CELL_LEF): $(CELL_LEF_SOURCE) flow/scripts/antenna_lef.py
	@mkdir -p $(@D)
	python3 flow/scripts/antenna_lef.py $< $@ $(MACRO_ANTENNA_GATE_AREA)

# SRAM abstracts for the flow, with a gate area on every input pin. The kit's
# LEFs state none, so the antenna check would pass nets into the macros that
# break the rule in the layout.
build/views/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk -v area=$(MACRO_ANTENNA_GATE_AREA) '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA " area " ;" }' $< > $@.body
	{ echo "# Generated from $< by flow/flow.mk with ANTENNAGATEAREA $(MACRO_ANTENNA_GATE_AREA) on every input"; cat $@.body; } > $@
	rm $@.body

# 1 Synthesis
# Two processes: the second reads the first's generic netlist and maps it on
# one thread, so that every run gives the same netlist (flow/synth.tcl)
build/a/stamps/synth: $(RTL_FILES) flow/synth.tcl flow/synth_map.tcl $(ABC_SCRIPT) $(MACRO_LIBS) FORCE
	$(call stamp,SYNTH_LIB ABC_DELAY_PS SYNTH_UNITS SYNTH_DONT_USE TIE_CELL)

build/a/1_synth.v: build/a/stamps/synth
	@mkdir -p build/a/logs
	BUILD_DIR=build/a yosys -c flow/synth.tcl > build/a/logs/1_synth.log 2>&1 || { tail -20 build/a/logs/1_synth.log; exit 1; }
	YOSYS_MAX_THREADS=1 BUILD_DIR=build/a yosys -c flow/synth_map.tcl > build/a/logs/1_synth_map.log 2>&1 || { tail -20 build/a/logs/1_synth_map.log; exit 1; }
	@cat build/a/synth_cells.txt

# 2 Scan replacement and outline
$(STAMPS)/floorplan: $(NETLIST) $(OUTLINE_A) $(MACRO_LIBS) $(MACRO_LEFS) $(CELL_LEF) flow/scripts/load.tcl flow/scripts/floorplan.tcl FORCE
	$(call stamp,REVISION DONT_USE CHECKER_CELLS SCAN_CHAINS CORE_UTILIZATION ASPECT_RATIO DIE_MARGIN NORTH_STRIP_PCT SITE)

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call stage,floorplan,2_1_floorplan)

# 2 Macros and halos
$(STAMPS)/macros: $(BUILD_DIR)/2_1_floorplan.odb flow/scripts/load.tcl flow/scripts/macros.tcl FORCE
	$(call stamp,MACRO_ARRANGEMENT MACRO_GAP MACRO_HALO MACRO_CHANNEL MACRO_BAND_RAISE GCELL_UM TAP_DISTANCE STRAP_WIDTH STRAP_MET5_PITCH STRAP_MET5_OFFSET)

$(BUILD_DIR)/2_2_macros.odb: $(STAMPS)/macros
	$(call stage,macros,2_2_macros)

# 2 Taps
$(STAMPS)/tapcell: $(BUILD_DIR)/2_2_macros.odb flow/scripts/load.tcl flow/scripts/tapcell.tcl FORCE
	$(call stamp,TAP_CELL TAP_DISTANCE MACRO_HALO)

$(BUILD_DIR)/2_3_tapcell.odb: $(STAMPS)/tapcell
	$(call stage,tapcell,2_3_tapcell)

# 3 Power grid
$(STAMPS)/pdn: $(BUILD_DIR)/2_3_tapcell.odb flow/scripts/load.tcl flow/scripts/pdn.tcl FORCE
	$(call stamp,POWER_NET GROUND_NET MACRO_MASTERS STRAP_WIDTH STRAP_MET4_PITCH STRAP_MET4_OFFSET STRAP_MET5_PITCH STRAP_MET5_OFFSET)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn
	$(call stage,pdn,3_pdn)

# 4 Pins
$(STAMPS)/pins: $(BUILD_DIR)/3_pdn.odb flow/scripts/load.tcl flow/scripts/pins.tcl FORCE
	$(call stamp,PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_STRIP_HEIGHT)

$(BUILD_DIR)/4_pins.odb: $(STAMPS)/pins
	$(call stage,pins,4_pins)

# 5 Placement
$(STAMPS)/place: $(BUILD_DIR)/4_pins.odb $(MACRO_LIBS) flow/scripts/load.tcl flow/scripts/place.tcl \
		flow/constraints/func.sdc FORCE
	$(call stamp,DONT_USE PLACE_DENSITY PLACE_BINS PLACE_OVERFLOW PLACE_CHANNEL_BLOCKAGES PLACE_SOUTH_WEST_BLOCKAGE PORT_BUFFER MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLOW_CORNER)

$(BUILD_DIR)/5_place.odb: $(STAMPS)/place
	$(call stage,place,5_place)

# Picture of the placement
$(BUILD_DIR)/5_place.png: $(BUILD_DIR)/5_place.odb flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py $(BUILD_DIR)/5_place.def $@

# Floorplan facts of the placement, for scripts/check_floorplan.py
$(BUILD_DIR)/reports/floorplan.json: $(BUILD_DIR)/5_place.odb flow/scripts/floorplan_report.tcl
	$(call stage,floorplan_report,floorplan_report)

# Trial clock tree on the placement
$(STAMPS)/tree_trial: $(BUILD_DIR)/5_place.odb $(MACRO_LIBS) flow/scripts/tree_trial.tcl flow/constraints/func.sdc FORCE
	$(call stamp,DONT_USE TREE_ROOT_BUFFER TREE_BUFFERS)

$(BUILD_DIR)/6_tree_trial.odb: $(STAMPS)/tree_trial
	$(call stage,tree_trial,6_tree_trial)

# Insertion delay and skew of the trial tree at each corner
TREE_CORNERS := $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
$(BUILD_DIR)/reports/6_tree_trial_%.txt: $(BUILD_DIR)/6_tree_trial.odb scripts/clock_tree_report.tcl
	TREE_ODB=$< TREE_CORNER=$* $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $@.log
	@grep '^corner' $@.log > $@

# Later stages, each in a file of its own
-include flow/scan.mk
-include flow/cts.mk
-include flow/route.mk
