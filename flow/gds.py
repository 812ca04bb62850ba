import os
import re
import sys

import klayout.db as db

# The DEF, the LEF files and the layer map make the layout, and every cell
# takes its drawn view from the GDS files. Cells that match the allowed pattern
# may stay empty: the kit ships no layout for its fake memories.
design, def_path, out_path, allowed = sys.argv[1:5]
lef_paths = os.environ["GDS_LEFS"].split()
gds_paths = os.environ["GDS_CELLS"].split()
technology = db.Technology()
technology.load(os.environ["GDS_TECH"])

# LAYOUT FROM THE DEF
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_paths]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_path, options)

# DRAWN CELLS
# The first file to hold a cell gives its layout, so a block's GDS does not
# add its copy of the standard cells a second time.
for path in gds_paths:
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(path, cell_options)

top = layout.cell(design)
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        empty.append(cell.name)
missing = sorted(name for name in empty if not re.fullmatch(allowed, name))
for name in sorted(set(empty) - set(missing)):
    print(f"no layout for {name}, allowed")
if missing:
    sys.exit(f"no layout for {', '.join(missing)}")

# WRITE
# Only the design's own tree goes out, not the unused cells of the libraries,
# and without dates, so that the same layout gives the same file.
result = db.Layout()
result.dbu = layout.dbu
result.cell(result.add_cell(design)).copy_tree(top)
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out_path, save_options)
print(f"wrote {out_path}: {len(list(result.each_cell()))} cells")
