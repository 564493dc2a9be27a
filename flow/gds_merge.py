# GDS merge of the wgd block

import re
import sys

import pya


def fail(message):
    print(f"gds_merge: {message}")
    sys.exit(1)


# Read the DEF with the kit's layer map
# KLayout sets tech_file, lef_files, gds_files, def_file, out_file, top and
# allow_empty from its -rd options. The LEF files are given with whole
# paths, because the .lyt's own LEF paths count from the DEF's folder and
# would be lost without an error.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds_merge: reading {def_file}")
layout.read(def_file, options)
if not layout.has_cell(top):
    fail(f"no cell {top} in {def_file}")
top_index = layout.cell(top).cell_index()

# Empty every cell but the top and the vias
# Their LEF views are replaced by the kit's layouts below.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.lower().startswith("via"):
        cell.clear()

# Merge the kit's cell layouts
for gds_file in gds_files.split():
    print(f"gds_merge: merging {gds_file}")
    layout.read(gds_file)

# Copy the top cell and what it uses into a layout of its own
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

# Check that every cell has a layout, but the black boxes
allowed = re.compile(allow_empty)
missing = []
black_boxes = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.bbox().empty():
        continue
    if allowed.fullmatch(cell.name):
        black_boxes.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
print(f"gds_merge: black boxes {' '.join(sorted(black_boxes))}")

# Write the GDS
merged.write(out_file)
print(f"gds_merge: wrote {out_file} with {merged.cells()} cells")
