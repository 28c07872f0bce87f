# Streams the final DEF to GDS with KLayout: the DEF's wiring and vias from
# the kit's LEF and layer map, then each cell's layout from the kit's GDS.
import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
kit = os.environ["KIT"]
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["MACRO_LEFS"].split()]
cell_gds = [
    f"{kit}/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds",
    *(f"{kit}/sky130_sram_macros/gds/{name}.gds" for name in os.environ["MACRO_MASTERS"].split()),
]

# LEF and DEF with absolute paths, so that no via depends on the folder
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.dbu = 0.001
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Cells from LEF carry only their abstracts: empty them and take the kit's
# layout in their place. Vias generated from the DEF stay.
abstract = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstract.add(cell.name)
for path in cell_gds:
    layout.read(path)

missing = sorted(name for name in abstract if layout.cell(name).is_empty())
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# The top cell and the cells below it
top.write(gds_path)
print(f"{gds_path}: top {top.name}, {len(abstract)} cells from the kit")
