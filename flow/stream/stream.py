import argparse
import collections
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts merged in.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout and stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()

# READER SETTINGS
# The kit's layer map and datatypes. A LEF path in a .lyt counts from the DEF's folder, so the files are
# given here, taken from the current folder, and no LEF that lies beside the DEF is read.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = args.gds
config.net_property_name = None
config.produce_placement_blockages = False
config.produce_regions = False

# READ
layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    sys.exit(f"error: {args.def_file} has no design {args.top}")
top = layout.cell(args.top)
print(f"read {args.def_file}: {layout.cells()} cells in {time.time() - start:.1f} s")

# DUPLICATES
# A hardened block brings its own copies of the cells and vias, which the reader renames NAME$1. Each
# copy that draws exactly what the original draws is replaced by it.
def same_drawing(first, second):
    for index in layout.layer_indexes():
        mine = db.Region(first.begin_shapes_rec(index))
        theirs = db.Region(second.begin_shapes_rec(index))
        if not (mine ^ theirs).is_empty():
            return False
    return True


faults = []
originals = {}
for copy in [cell for cell in layout.each_cell() if "$" in cell.name]:
    name = copy.name.rsplit("$", 1)[0]
    original = layout.cell(name)
    if original is None or not same_drawing(copy, original):
        faults.append(f"cell {copy.name} differs from {name}")
    else:
        originals[copy.cell_index()] = original.cell_index()
parents = {parent for index in originals for parent in layout.cell(index).each_parent_cell()}
for parent in map(layout.cell, parents):
    moved = [instance for instance in parent.each_inst() if instance.cell_index in originals]
    for instance in moved:
        instance.cell_index = originals[instance.cell_index]
if originals:
    layout.delete_cells(list(originals))
    print(f"{len(originals)} duplicate cells replaced by their originals")

# CELLS
# A macro that no layout holds comes in as a ghost cell, which the writer would leave undefined.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.bbox().empty():
        continue
    if cell.name in args.black_box:
        cell.ghost_cell = False
        print(f"black box: {cell.name}, {cell.parent_cells()} parents")
    else:
        faults.append(f"cell {cell.name} has no layout in {' '.join(args.gds)}")
others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if others:
    faults.append(f"top cells besides {args.top}: {' '.join(others[:5])}")

# PINS
# The reader puts port shapes on the pin datatype alone. The kit's deck reads metal on datatype 0 only,
# so the shapes are copied there too, or a wire that stops at a pin's edge reads as a gap.
PIN, DRAWN = 251, 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == PIN and not top.shapes(index).is_empty():
        drawn = layout.layer(info.layer, DRAWN)
        top.shapes(drawn).insert(top.shapes(index))
        print(f"pins: {top.shapes(index).size()} shapes on {info.layer}/{PIN} copied to {info.layer}/{DRAWN}")

# SUMMARY
masters = collections.Counter(instance.cell.name for instance in top.each_inst() if not instance.cell.name.startswith("VIA_"))
print(f"{sum(masters.values())} instances of {len(masters)} masters in {args.top}")
for name in sorted(masters):
    if not name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
        print(f"  {name}: {masters[name]}")
for index in layout.layer_indexes():
    count = top.shapes(index).size()
    if count:
        print(f"  layer {layout.get_info(index)}: {count} shapes")

if faults:
    for fault in faults:
        print(f"error: {fault}")
    sys.exit(1)

# WRITE
# No time stamps, so that the same DEF gives the same bytes.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.write_context_info = False
save.gds2_libname = args.top
layout.write(args.out, save)
print(f"wrote {args.out} in {time.time() - start:.1f} s")
