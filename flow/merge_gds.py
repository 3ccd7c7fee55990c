import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", action="append", default=[], help="cells that may have no layout")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# DEF

# Reader settings (layer map, pins, labels, vias) come from the kit's
# technology file. LEF paths are given whole, because the file's own are
# relative and would silently lose the vias from any other folder.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"merge_gds: the DEF gave {len(top_cells)} top cells")
top = top_cells[0]

# CELLS

gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, gds_options)

# Cells of the libraries that the design does not use become top cells of
# their own, and go.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")

# PINS

# Block pins come out of the DEF on the pin datatype alone. They are copied
# to the drawn datatype, so that the metal reaches the pin's edge for the
# wires of a level above.
pin_datatype = 251
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    source = layout.layer(info)
    target = layout.layer(db.LayerInfo(info.layer, 0))
    pins = db.Region(top.shapes(source))
    top.shapes(target).insert(pins)

layout.write(args.output)
print(f"merge_gds: wrote {args.output} ({top.name}, {len(list(top.each_child_cell()))} cell masters)")
