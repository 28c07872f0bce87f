# Revision B is revision A less the north strip: the same stitched netlist,
# placed and routed again in the lower outline
[frozen]
start = "build/a/final.odb"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["s_axis_*"]
reason = "the burst detector's pins stand on the north edge and move down with it by the height of the strip that revision B gives up"
