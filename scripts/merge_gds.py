# Block layouts merged into a parent GDS

import sys

import pya

names = {name: globals().get(name) for name in ("parent_gds", "block_gds", "gds_out")}
missing = [name for name, value in names.items() if not value]
if missing:
    print(f"merge_gds: missing -rd {', '.join(missing)}")
    sys.exit(1)
black_box_list = set(globals().get("black_boxes", "").split())

# read the parent, whose blocks are empty cells
layout = pya.Layout()
layout.read(names["parent_gds"])
top = layout.top_cell()
print(f"merge_gds: read {names['parent_gds']}, top cell {top.name}, {layout.cells()} cells")

# Stop when a block shares a cell name with the parent but not its layout,
# because the merge keeps only the parent's copy of such a cell.
faults = 0
for path in names["block_gds"].split():
    block = pya.Layout()
    block.read(path)
    if block.dbu != layout.dbu:
        print(f"merge_gds: {path} has a database unit of {block.dbu}, the parent {layout.dbu}")
        faults += 1
        continue
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None or not target.is_empty():
        print(f"merge_gds: the parent has no empty cell {block_top.name} to take {path}")
        faults += 1
        continue
    shared = 0
    for cell in block.each_cell():
        other = layout.cell(cell.name)
        if other is None or cell.cell_index() == block_top.cell_index():
            continue
        shared += 1
        if other.bbox() != cell.bbox() or other.child_cells() != cell.child_cells():
            print(f"merge_gds: cell {cell.name} differs between {names['parent_gds']} and {path}")
            faults += 1

    # Fill the empty block cell and skip the cells that the parent already has.
    # Only a ghost cell takes the content of a skipped conflict, and the
    # parent's GDS defines the block as an empty cell, so mark it as one.
    target.ghost_cell = True
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    print(f"merge_gds: merged {path} into cell {block_top.name}, {shared} cells shared with the parent")
if faults:
    sys.exit(1)

# stop on a cell without layout, other than a black box
for cell in layout.each_cell():
    if cell.is_empty() and cell.name not in black_box_list:
        print(f"merge_gds: cell {cell.name} has no layout")
        faults += 1
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"merge_gds: cell {cell.name} is an orphan")
        faults += 1
if faults:
    sys.exit(1)

layout.write(names["gds_out"])
print(f"merge_gds: wrote {names['gds_out']}, {len(list(layout.each_cell()))} cells, black boxes: {' '.join(sorted(black_box_list))}")
