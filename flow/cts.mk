# 6 Clock tree and timing repair

# Revision A's tree is built on its stitched placement. Revision B's
# placement already holds the stitched netlist, so its tree starts there.
export CTS_INPUT := $(if $(filter a,$(REVISION)),5_1_scan,5_place)
export TAP_BUFFER := sky130_fd_sc_hd__clkbuf_4
export TREE_TRUNK_SEGMENT_UM := 800
export TAP_MIN_SINKS := 8
export TAP_MAX_SINKS := 180
export TREE_TRUNK_INVERTER := sky130_fd_sc_hd__clkinv_16
export TREE_END_FANOUT := 6
export TREE_DELAY_CELL := sky130_fd_sc_hd__clkbuf_2
export TREE_DELAY_NS := 0.165
export TREE_BALANCE_ROUNDS := 6
export HOLD_MARGIN_NS := 0.1
# Hold repair takes plain buffers. Left free, it put the largest delay cell,
# dlygate4sd3_1, on every endpoint it mended: 0.03 ns short at the fast
# corner, a scan input's path then took 1.85 ns more at the slow corner and
# missed setup there by 0.19 ns.
export HOLD_DONT_USE := sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
# Setup margin of the repair after the tree. On the whole run of revision A,
# 0.3 ns on the tree stage's estimates left the worst path at -0.931 ns once
# routed and extracted; 0.8 ns took 30 buffers, 97 upsized gates and 3
# clones on the inverting trunk (runs/closure_a.rst).
export CTS_SETUP_MARGIN_NS := 0.8

# Tree and setup repair at the slow corner
$(STAMPS)/cts: $(BUILD_DIR)/$(CTS_INPUT).odb $(MACRO_LIBS) flow/scripts/load.tcl flow/scripts/cts.tcl \
		flow/scripts/clock_trunk.tcl flow/constraints/func.sdc FORCE
	$(call stamp,CTS_INPUT DONT_USE SLOW_CORNER TIE_CELL NPC_PAD_LEFT MIN_ROUTING_LAYER MAX_ROUTING_LAYER TREE_ROOT_BUFFER \
		TREE_BUFFERS TAP_BUFFER TREE_TRUNK_SEGMENT_UM TAP_MIN_SINKS TAP_MAX_SINKS TREE_TRUNK_INVERTER TREE_END_FANOUT TREE_DELAY_CELL TREE_DELAY_NS TREE_BALANCE_ROUNDS CTS_SETUP_MARGIN_NS)

$(BUILD_DIR)/6_cts.odb: export CTS_STEP := tree
$(BUILD_DIR)/6_cts.odb: $(STAMPS)/cts
	$(call stage,cts,6_cts)

# Hold repair at the fast corner
$(STAMPS)/cts_hold: $(BUILD_DIR)/6_cts.odb $(MACRO_LIBS) flow/scripts/load.tcl flow/scripts/cts.tcl \
		flow/scripts/clock_trunk.tcl flow/constraints/func.sdc FORCE
	$(call stamp,DONT_USE FAST_CORNER TIE_CELL NPC_PAD_LEFT MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_MARGIN_NS HOLD_DONT_USE)

$(BUILD_DIR)/6_1_repair.odb: export CTS_STEP := hold
$(BUILD_DIR)/6_1_repair.odb: $(STAMPS)/cts_hold
	$(call stage,cts,6_1_repair)

# Insertion delay, skew and worst slack of the repaired tree at each corner
$(BUILD_DIR)/reports/6_clock_tree_%.txt: $(BUILD_DIR)/6_1_repair.odb scripts/clock_tree_report.tcl
	TREE_ODB=$< TREE_CORNER=$* $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $@.log
	@grep '^corner' $@.log > $@

.PHONY: cts
cts: $(foreach corner,$(TREE_CORNERS),$(BUILD_DIR)/reports/6_clock_tree_$(corner).txt)
