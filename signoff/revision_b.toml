# Revision B is revision A less the north strip: the same stitched netlist,
# placed and routed in the lower outline, and revision A is this layout with
# the strip added (flow/scripts/grow_north.tcl). The frozen items are judged
# against revision A's final database all the same, so that a change to
# either revision's last stages shows.
[frozen]
start = "build/a/final.odb"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["s_axis_*"]
reason = "the burst detector's pins stand on the north edge and move down with it by the height of the strip that revision B gives up"
