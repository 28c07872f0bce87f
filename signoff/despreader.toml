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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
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
