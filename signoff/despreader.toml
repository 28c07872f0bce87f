# Sign-off of the burst despreader, revision A or B (-D revision=b)
# Each revision adds its feed points, which follow its power grid, and
# revision B its frozen items
include = ["signoff/despreader.limits.toml", "signoff/power_$revision.toml", "signoff/revision_$revision.toml"]
name = "despreader-$revision"
design = "design.json"

[vars]
revision = "a"

# Both revisions are built from revision A's synthesized netlist
[files]
synth = "build/a/1_synth.v"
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
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM views limit the slew at the address inputs to 0.04 ns, which no
# cell of the kit meets (83 address pins were over it at every corner in the
# whole run of commit 13a5d48). The flow's copy of the views drops that limit
# (flow/flow.mk) and the SDC's 0.75 ns holds at these pins as everywhere else.
[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*"]
reason = "the SRAM view's 0.04 ns input slew limit on the address pins, which no cell meets; the SDC's max_transition of 0.75 ns holds instead"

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

