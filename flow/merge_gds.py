"""GDS of a routed layout: the DEF's wiring with the cells' own GDS."""

import sys

import klayout.db as db

technology_file, def_file, out_file = sys.argv[1:4]
lef_files = sys.argv[4].split()
gds_files = sys.argv[5].split()
block_files = sys.argv[6].split() if len(sys.argv) > 6 else []

# Read the DEF with empty cells, so that the libraries' GDS fills them
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"FLOW gds: read {def_file}, top cell {top.name}")

# Merge the cell libraries
for gds_file in gds_files:
    layout.read(gds_file)
    print(f"FLOW gds: merged {gds_file}")

# Merge the hardened blocks
# Their standard cells are drawn already, so only cells that are still empty are taken.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for block_file in block_files:
    layout.read(block_file, block_options)
    print(f"FLOW gds: merged block {block_file}")

# Report the cells that no library draws
used = set(top.called_cells())
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
for name in empty:
    print(f"FLOW gds: cell {name} has no GDS and stays empty")

layout.write(out_file)
print(f"FLOW gds: wrote {out_file} with {len(empty)} empty cells")
