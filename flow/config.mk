# Flow settings of the burst despreader, by stage

# Design
export DESIGN := despreader
export REVISION ?= a
# Derived settings are assigned with := so that a sub-make for the other
# revision does not take them from the environment
export BUILD_DIR := build/$(REVISION)
# Placement and the tree repeat exactly only at a fixed thread count
export THREADS := 2

# Kit
KIT := $(PDK_ROOT)/sky130A/libs.ref
export TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# The flow reads a run-time copy of the cell LEF whose diode has no gate
# area (flow/scripts/antenna_lef.py, flow/flow.mk)
export CELL_LEF_SOURCE := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
export CELL_LEF := build/views/sky130_fd_sc_hd.lef
export MACRO_LEF_SOURCES := $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export MACRO_ANTENNA_GATE_AREA := 0.06
export CELL_LIB_DIR := $(KIT)/sky130_fd_sc_hd/lib
export MACRO_LIB_SOURCES := $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export MACRO_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export SLOW_CORNER := ss_100C_1v60
export TYPICAL_CORNER := tt_025C_1v80
export FAST_CORNER := ff_n40C_1v95
export DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Synthesis
export SYNTH_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(SLOW_CORNER).lib
export SYNTH_DONT_USE := $(DONT_USE) sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_* \
	sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
export ABC_SCRIPT := flow/abc_delay.script
export ABC_DELAY_PS := 13333
export SYNTH_UNITS := control sample_buffer despreader_bank estimator redespreader
export CHECKER_CELLS := sky130_fd_sc_hd__maj3_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__a22o_1
export TIE_CELL := sky130_fd_sc_hd__conb_1
# Cells whose NPC layer stops short of their left edge over part of its
# height: beside a cell whose NPC reaches that edge there, the gap breaks the
# kit's npc.2 spacing of 0.27 um (0.16 um between an o21ai_1 and an and2_0
# in sign-off's DRC of the 26% outline, runs/closure_h.rst). They keep one
# site free on that side from the tree stage on. scripts/npc_edges.py finds
# them in the kit's cell GDS; conb_1 is the other cell it finds, on both
# sides, and TIE_CELL pads it already.
export NPC_PAD_LEFT := sky130_fd_sc_hd__and2_0

# Scan
export SCAN_CHAINS := 8

# Floorplan
# Revision B, which gives up the north 5%, bounds the outline of both. In
# this arrangement its strips need about 245 to 280 um of height together
# (runs/route_demand.rst): from revision A's outline at 30% it overflowed in
# the global route by 8,775, at 27% (aspect 1.45) by 384 and at 26% by 152.
# The outline is drawn at 26%, with the width of the 30% outline kept, so
# revision A stands at 1.43:1 and revision B at about 1.5:1.
export CORE_UTILIZATION := 26
export ASPECT_RATIO := 1.43
export DIE_MARGIN := 20
export NORTH_STRIP_PCT := 5
export SITE := unithd
# Macro arrangement (flow/scripts/macros.tcl): rows or payload_south
export MACRO_ARRANGEMENT := rows
export MACRO_GAP := 60
export MACRO_HALO := 3
export MACRO_CHANNEL := 70
export MACRO_BAND_RAISE := 0
export GCELL_UM := 6.9
export TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE := 14

# Power grid
export POWER_NET := VPWR
export GROUND_NET := VGND
export STRAP_MET4_PITCH := 55.2
export STRAP_MET4_OFFSET := 27.6
export STRAP_MET5_PITCH := 54.4
export STRAP_MET5_OFFSET := 27.2
export STRAP_WIDTH := 1.6

# Pins
export PIN_LAYER_HORIZONTAL := met3
export PIN_LAYER_VERTICAL := met2
export PIN_STRIP_HEIGHT := 30

# Placement and routing layers
export MIN_ROUTING_LAYER := met1
export MAX_ROUTING_LAYER := met4
# The logic spreads over every strip at a target density a little above the
# cells' share of the free rows (0.37), and stays out of the gaps between the
# macros of a row, which are left to the wires (PLACE_CHANNEL_BLOCKAGES). At
# 0.62 the placer packed it between F1 and F0 (54% of that band's rows
# against 35% overall), and the detailed route stalled on met1 markers there.
# At 0.40 with the gaps open, the global route overflowed by 539; at 0.44
# with the gaps blocked, by 47 (runs/route_a.rst).
export PLACE_DENSITY := 0.44
export PLACE_BINS := 256
export PLACE_OVERFLOW := 0.13
export PLACE_CHANNEL_BLOCKAGES := 1
# Revision B's global placer also stays out of the south strip west of F1's
# east edge. F1 reaches the core's west edge, so logic there reaches K only
# over F1: in run r5 the placer put 2,794 of the bank's cells there, 591 of
# the global route's overflow of 1,358 lay over F1 on the bank's nets, and
# the detailed route still had 5,667 markers after nine passes. With the
# strip kept free the overflow was 153 (runs/closure_k.rst). Revision A's
# placement only orders the scan chains, so it stays as it was.
export PLACE_SOUTH_WEST_BLOCKAGE := $(if $(filter b,$(REVISION)),1,0)
export PORT_BUFFER := sky130_fd_sc_hd__buf_4

# Clock tree trial
export TREE_MAX_LATENCY_NS := 3.5
export TREE_MAX_SKEW_NS := 0.7
export TREE_ROOT_BUFFER := sky130_fd_sc_hd__clkbuf_16
export TREE_BUFFERS := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
