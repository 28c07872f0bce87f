# Burst despreader sign-off limits, from the specification
kind = "block"
kit = "sky130hd"

# planned size 37,000 cells, ceiling at twice that
cells = 74000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

# met5 carries only the chip's power grid
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# the SRAM macros have no power model
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_lite"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Burst detector interface, north
[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tuser"]
modes = ["func"]
input_ns = [0.0, 5.3]

# Symbol stream, east
[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast"]
modes = ["func"]
output_ns = [0.0, 6.0]

# AXI4-Lite, south
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]

# Interrupt and error outputs, south
[[timing.port]]
name = ["irq", "parity_err"]
modes = ["func"]
output_ns = [0.0, 6.7]

# Throughput, from the workload run of the testbench
[[goal]]
figure = "bench_burst_cycles"
max = 12500

# Outline at about 40% starting utilization (standard-cell area of the scan
# netlist at the floorplan over the core that the macros leave): 315,204 um2
# of cells and 2,373,194 um2 of macros give a 2,177.6 x 1,451.7 um core at
# 1.5:1 and a 3,305,190 um2 die with its 20 um margin; the bound allows 38%
[[goal]]
figure = "die_area_um2"
max = 3350000
