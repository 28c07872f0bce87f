# Scan shift mode of the despreader

# Every query below must match, so that a renamed port stops the run
proc found {args} {
    set objects [uplevel 1 $args]
    if {[llength $objects] == 0} {
        error "shift.sdc: '$args' matches nothing"
    }
    return $objects
}

# Shift clock, through every clock gate
create_clock -name scan_clk -period 40.0 [found get_ports clk]

# Margins
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays get 10% each way
set_timing_derate -early -cell_delay 0.90 [found get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [found get_lib_cells */sky130_sram_*]

# The flow's copy of the SRAM views drops their 0.04 ns input limit, which no
# cell meets; this limit holds for their pins and every other net instead
set_max_transition 0.75 [current_design]

# Every flip-flop shifts, and the scan enable opens every clock gate
set_case_analysis 1 [found get_ports scan_en]
# Test mode routes the reset pins around their synchronizers
set_case_analysis 1 [found get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [found get_ports {s_axil_*ready s_axil_bresp* s_axil_bvalid s_axil_rdata* s_axil_rresp* s_axil_rvalid irq parity_err}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# Scan chains, west
set_input_delay {*}$tester -max 10.0 [found get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$tester -min 0.0 [found get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$tester -max 10.0 [found get_ports scan_out*]
set_output_delay {*}$tester -min 0.0 [found get_ports scan_out*]

# The tester drives and strobes every other port like the scan ports, and the
# resets reach the flip-flops directly in test mode, so they count as its inputs
set other_inputs [found get_ports {rst_n lite_rst_n clk_lite_en s_axis_tdata* s_axis_tvalid s_axis_tuser m_axis_tready s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$tester -max 10.0 $other_inputs
set_input_delay {*}$tester -min 0.0 $other_inputs
set other_outputs [found get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq parity_err}]
set_output_delay {*}$tester -max 10.0 $other_outputs
set_output_delay {*}$tester -min 0.0 $other_outputs
