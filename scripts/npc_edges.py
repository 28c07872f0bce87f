#!/usr/bin/env python3
"""Standard cells whose NPC layer breaks npc.2 beside a neighbour.

The kit's npc.2 rule asks 0.27 um between NPC shapes that are not merged.
Two cells that abut merge their NPC wherever both reach the shared edge, but
where one cell's NPC reaches the edge and the other's stops short of it by
less than 0.27 um, the gap breaks the rule (0.16 um between an o21ai_1 and an
and2_0 in sign-off's DRC of the 26% outline). For each cell of the library
GDS and each side, the script puts a neighbour whose NPC covers the whole
shared edge beside the cell, the worst case, and counts npc.2 markers that the
cell alone does not have. The cells it prints need a free site on that side;
flow/config.mk pads them (NPC_PAD_LEFT, and TIE_CELL for conb_1).

Run with the klayout module ($PYTHON_EXE):
    $PYTHON_EXE scripts/npc_edges.py [LIBRARY.gds]
    $PYTHON_EXE scripts/npc_edges.py --self-test
"""
import os
import sys

import klayout.db as db

NPC = (95, 20)
BOUNDARY = (236, 0)
SPACING_NM = 270


def sides_at_risk(layout, cell):
    """The sides ('left', 'right') on which the cell breaks npc.2 beside a
    neighbour whose NPC covers the shared edge"""
    npc = db.Region(cell.begin_shapes_rec(layout.layer(*NPC)))
    npc.merge()
    if npc.is_empty():
        return []
    box = db.Region(cell.begin_shapes_rec(layout.layer(*BOUNDARY))).bbox()
    if box.empty():
        return []
    alone = npc.space_check(SPACING_NM).count() + npc.notch_check(SPACING_NM).count()
    found = []
    for side in ("left", "right"):
        if side == "left":
            neighbour = db.Box(box.left - 1000, box.bottom - 1000, box.left, box.top + 1000)
        else:
            neighbour = db.Box(box.right, box.bottom - 1000, box.right + 1000, box.top + 1000)
        both = npc + db.Region(neighbour)
        both.merge()
        markers = both.space_check(SPACING_NM).count() + both.notch_check(SPACING_NM).count()
        if markers > alone:
            found.append(side)
    return found


def library_cells(path):
    layout = db.Layout()
    layout.read(path)
    result = {}
    for cell in layout.each_cell():
        if not cell.name.startswith("sky130_fd_sc_hd__"):
            continue
        sides = sides_at_risk(layout, cell)
        if sides:
            result[cell.name] = sides
    return result


def self_test():
    """A cell with an NPC step short of its left edge is caught; a cell whose
    NPC reaches both edges over its whole height is not"""
    layout = db.Layout()
    layout.dbu = 0.001
    npc = layout.layer(*NPC)
    boundary = layout.layer(*BOUNDARY)
    clean = layout.create_cell("sky130_fd_sc_hd__clean")
    clean.shapes(boundary).insert(db.Box(0, 0, 1840, 2720))
    clean.shapes(npc).insert(db.Box(0, 975, 1840, 1645))
    stepped = layout.create_cell("sky130_fd_sc_hd__stepped")
    stepped.shapes(boundary).insert(db.Box(0, 0, 2300, 2720))
    stepped.shapes(npc).insert(db.Box(0, 745, 2300, 1345))
    stepped.shapes(npc).insert(db.Box(160, 1345, 2300, 1900))
    got_clean = sides_at_risk(layout, clean)
    got_stepped = sides_at_risk(layout, stepped)
    ok = got_clean == [] and got_stepped == ["left"]
    print(f"self-test: clean cell {got_clean}, stepped cell {got_stepped}: {'pass' if ok else 'FAIL'}")
    return 0 if ok else 1


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    default = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
    path = sys.argv[1] if len(sys.argv) > 1 else default
    cells = library_cells(path)
    for name in sorted(cells):
        print(f"{name} {' '.join(cells[name])}")
    print(f"{len(cells)} cells break npc.2 beside a neighbour")
    return 0


if __name__ == "__main__":
    sys.exit(main())
