# GDS of a routed level: the DEF read with its LEFs, the cells and macros
# replaced by the kit's layouts

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
definition = os.environ["FINAL_DEF"]
output = os.environ["GDS"]
layouts = [os.environ["CELL_GDS"]] + os.environ.get("MACRO_GDS", "").split()
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ.get("MACRO_LEFS", "").split()

# The platform's technology gives the layer map. Its LEF paths would count
# from the DEF's folder, so every LEF is named here with its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(definition, options)
top = layout.top_cell()

# Cell and macro layouts
# Every placed master is emptied and marked as a ghost, which a layout of the
# same name then fills. Cells that are already filled, such as the standard
# cells inside a partition's GDS, are kept as they are.
library_cells = set()
for path in layouts:
    source = pya.Layout()
    source.read(path)
    library_cells.update(cell.name for cell in source.each_cell())

used = [layout.cell(index) for index in top.called_cells()]
missing = sorted(cell.name for cell in used
                 if cell.name not in library_cells and not cell.name.upper().startswith("VIA"))
if missing:
    print(f"merge: no layout for {len(missing)} cells, first {missing[:5]}")
    sys.exit(1)

emptied = [cell.cell_index() for cell in used if cell.name in library_cells]
for index in emptied:
    layout.cell(index).clear()
    layout.cell(index).ghost_cell = True
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in layouts:
    layout.read(path, merge_options)

empty = sorted(layout.cell(index).name for index in emptied
               if layout.cell(index).is_ghost_cell() or layout.cell(index).is_empty())
if empty:
    print(f"merge: {len(empty)} cells left without a layout, first {empty[:5]}")
    sys.exit(1)

# Library cells that the design does not place
keep = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in keep:
        layout.delete_cell(index)
if len(layout.top_cells()) != 1:
    print(f"merge: {len(layout.top_cells())} top cells after the merge")
    sys.exit(1)

layout.write(output)
placed = sum(1 for _ in top.each_inst())
print(f"merge: {output}, top cell {top.name}, {placed} instances, {len(keep) - 1} cells")
