# Sign-off of the burst despreader, revision A or B (-D revision=b)
include = "signoff/despreader.limits.toml"
name = "despreader-$revision"
design = "design.json"

[vars]
revision = "a"

[files]
synth = "build/$revision/1_synth.v"
odb = "build/$revision/final.odb"
gds = "build/$revision/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Feed points: both ends of every met5 strap, where the chip grid's straps
# cross the block's west and east edges (the integration notes' feed model)
[power]
sources.VPWR = [
    ["met5", 20.78, 73.44], ["met5", 2285.20, 73.44], ["met5", 20.78, 127.84], ["met5", 2285.20, 127.84],
    ["met5", 20.78, 182.24], ["met5", 2285.20, 182.24], ["met5", 20.78, 236.64], ["met5", 2285.20, 236.64],
    ["met5", 20.78, 291.04], ["met5", 2285.20, 291.04], ["met5", 20.78, 345.44], ["met5", 2285.20, 345.44],
    ["met5", 20.78, 399.84], ["met5", 2285.20, 399.84], ["met5", 20.78, 454.24], ["met5", 2285.20, 454.24],
    ["met5", 20.78, 508.64], ["met5", 2285.20, 508.64], ["met5", 20.78, 563.04], ["met5", 2285.20, 563.04],
    ["met5", 20.78, 617.44], ["met5", 2285.20, 617.44], ["met5", 20.78, 671.84], ["met5", 2285.20, 671.84],
    ["met5", 20.78, 726.24], ["met5", 2285.20, 726.24], ["met5", 20.78, 780.64], ["met5", 2285.20, 780.64],
    ["met5", 20.78, 835.04], ["met5", 2285.20, 835.04], ["met5", 20.78, 889.44], ["met5", 2285.20, 889.44],
    ["met5", 20.78, 943.84], ["met5", 2285.20, 943.84], ["met5", 20.78, 998.24], ["met5", 2285.20, 998.24],
    ["met5", 20.78, 1052.64], ["met5", 2285.20, 1052.64], ["met5", 20.78, 1107.04], ["met5", 2285.20, 1107.04],
    ["met5", 20.78, 1161.44], ["met5", 2285.20, 1161.44], ["met5", 20.78, 1215.84], ["met5", 2285.20, 1215.84],
    ["met5", 20.78, 1270.24], ["met5", 2285.20, 1270.24], ["met5", 20.78, 1324.64], ["met5", 2285.20, 1324.64],
    ["met5", 20.78, 1379.04], ["met5", 2285.20, 1379.04], ["met5", 20.78, 1433.44], ["met5", 2285.20, 1433.44],
]
sources.VGND = [
    ["met5", 20.78, 46.24], ["met5", 2285.20, 46.24], ["met5", 20.78, 100.64], ["met5", 2285.20, 100.64],
    ["met5", 20.78, 155.04], ["met5", 2285.20, 155.04], ["met5", 20.78, 209.44], ["met5", 2285.20, 209.44],
    ["met5", 20.78, 263.84], ["met5", 2285.20, 263.84], ["met5", 20.78, 318.24], ["met5", 2285.20, 318.24],
    ["met5", 20.78, 372.64], ["met5", 2285.20, 372.64], ["met5", 20.78, 427.04], ["met5", 2285.20, 427.04],
    ["met5", 20.78, 481.44], ["met5", 2285.20, 481.44], ["met5", 20.78, 535.84], ["met5", 2285.20, 535.84],
    ["met5", 20.78, 590.24], ["met5", 2285.20, 590.24], ["met5", 20.78, 644.64], ["met5", 2285.20, 644.64],
    ["met5", 20.78, 699.04], ["met5", 2285.20, 699.04], ["met5", 20.78, 753.44], ["met5", 2285.20, 753.44],
    ["met5", 20.78, 807.84], ["met5", 2285.20, 807.84], ["met5", 20.78, 862.24], ["met5", 2285.20, 862.24],
    ["met5", 20.78, 916.64], ["met5", 2285.20, 916.64], ["met5", 20.78, 971.04], ["met5", 2285.20, 971.04],
    ["met5", 20.78, 1025.44], ["met5", 2285.20, 1025.44], ["met5", 20.78, 1079.84], ["met5", 2285.20, 1079.84],
    ["met5", 20.78, 1134.24], ["met5", 2285.20, 1134.24], ["met5", 20.78, 1188.64], ["met5", 2285.20, 1188.64],
    ["met5", 20.78, 1243.04], ["met5", 2285.20, 1243.04], ["met5", 20.78, 1297.44], ["met5", 2285.20, 1297.44],
    ["met5", 20.78, 1351.84], ["met5", 2285.20, 1351.84], ["met5", 20.78, 1406.24], ["met5", 2285.20, 1406.24],
]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on revision A's placement; scan_out is tied low in the RTL"

# Ready and enable budgets of the specification
[[timing.port]]
name = ["clk_lite_en", "m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 5.3]

# Scan ports, and every other port in shift mode
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["irq", "parity_err", "s_axil_*"]
load_ff = 20

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate tree to another"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY (interface, register access)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits on word-aligned byte addresses, so the two low address bits are ignored"

# Reset inputs, asynchronous to the block, each into its own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["main_reset_sync.stage_1_reg"]
modes = ["func"]
reason = "asynchronous reset, asserted and released through the clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["lite_rst_n"]
to = ["lite_reset_sync.stage_1_reg"]
modes = ["func"]
reason = "asynchronous reset, asserted and released through the clk_lite synchronizer"

