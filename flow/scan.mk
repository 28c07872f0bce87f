# Scan chains, stitched once on revision A's placement

export SCAN_LOCKUP_CELL := sky130_fd_sc_hd__dlxtn_1
export SCAN_OUT_BUFFER := sky130_fd_sc_hd__buf_2

ifeq ($(REVISION),a)
$(STAMPS)/scan: $(BUILD_DIR)/5_place.odb $(MACRO_LIBS) flow/scripts/load.tcl flow/scripts/scan_stitch.tcl \
		flow/constraints/func.sdc FORCE
	$(call stamp,SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_OUT_BUFFER DONT_USE TIE_CELL TAP_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLOW_CORNER)

$(BUILD_DIR)/5_1_scan.odb $(BUILD_DIR)/5_1_scan.v $(BUILD_DIR)/reports/scan_chains.txt &: $(STAMPS)/scan
	$(call stage,scan_stitch,5_1_scan)

# Shift through every chain of the stitched netlist
$(BUILD_DIR)/reports/scan_shift.txt: $(BUILD_DIR)/5_1_scan.v $(BUILD_DIR)/reports/scan_chains.txt \
		scripts/scan_shift_sim.py tb/scan_shift_tb.sv
	python3 scripts/scan_shift_sim.py $(BUILD_DIR)/5_1_scan.v $(BUILD_DIR)/reports/scan_chains.txt \
		--out $(BUILD_DIR)/scan_shift | tee $@
endif
