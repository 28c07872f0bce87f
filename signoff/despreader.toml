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
