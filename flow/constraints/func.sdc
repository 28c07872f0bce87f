# Functional mode of the despreader

# Every query below must match, so that a renamed port or cell stops the run
proc found {args} {
    set objects [uplevel 1 $args]
    if {[llength $objects] == 0} {
        error "func.sdc: '$args' matches nothing"
    }
    return $objects
}

# Main clock
create_clock -name clk -period 13.333 [found get_ports clk]

# AXI4-Lite clock
set lite_gate [found get_cells -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4" lite_clock_gate*]
# The lite clock gate passes every second pulse of clk, in the fabric clock's phase
create_generated_clock -name clk_lite -source [get_ports clk] -edges {1 2 5} \
    [found get_pins -of_objects $lite_gate -filter "direction == output"]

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

# Scan is off in functional mode, and the scan enable also holds every clock
# gate's test enable low
set_case_analysis 0 [found get_ports scan_en]
# Test mode is off, so the resets pass their synchronizers
set_case_analysis 0 [found get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [found get_ports {s_axil_*ready s_axil_bresp* s_axil_bvalid s_axil_rdata* s_axil_rresp* s_axil_rvalid irq parity_err}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival clk_lite]

# Burst detector, north
set stream_in [found get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser}]
set_input_delay {*}$main_outside -max 5.3 $stream_in
set_input_delay {*}$main_outside -min 0.0 $stream_in
set_output_delay {*}$main_outside -max 5.3 [found get_ports s_axis_tready]
set_output_delay {*}$main_outside -min 0.0 [found get_ports s_axis_tready]

# Symbol stream, east
set stream_out [found get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$main_outside -max 6.0 $stream_out
set_output_delay {*}$main_outside -min 0.0 $stream_out
set_input_delay {*}$main_outside -max 6.0 [found get_ports m_axis_tready]
set_input_delay {*}$main_outside -min 0.0 [found get_ports m_axis_tready]

# Lite clock enable, west, captured by the lite clock gate's latch
set_input_delay {*}$main_outside -max 6.0 [found get_ports clk_lite_en]
set_input_delay {*}$main_outside -min 0.0 [found get_ports clk_lite_en]

# Scan ports
# The stitched chains also run through the functional flops, so their ends
# keep the shift budgets here, to stay timed in both modes.
set_input_delay {*}$main_outside -max 10.0 [found get_ports scan_in*]
set_input_delay {*}$main_outside -min 0.0 [found get_ports scan_in*]
set_output_delay {*}$main_outside -max 10.0 [found get_ports scan_out*]
set_output_delay {*}$main_outside -min 0.0 [found get_ports scan_out*]

# AXI4-Lite, south
set lite_in [found get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set lite_out [found get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$lite_outside -max 13.3 $lite_in
set_input_delay {*}$lite_outside -min 0.0 $lite_in
set_output_delay {*}$lite_outside -max 13.3 $lite_out
set_output_delay {*}$lite_outside -min 0.0 $lite_out

# Interrupt and error, south
set_output_delay {*}$lite_outside -max 6.7 [found get_ports {irq parity_err}]
set_output_delay {*}$lite_outside -min 0.0 [found get_ports {irq parity_err}]

# Resets, west
set resets [found get_ports {rst_n lite_rst_n}]
set_input_delay -clock clk 0.0 $resets
# The resets are asynchronous and reach only the first stage of their
# synchronizers, so only the wire from the pin is bounded
set_max_delay 5.0 -ignore_clock_latency -from $resets
# A synchronizer's first stage takes the reset at any time, so it has no hold check
set_false_path -hold -from $resets
