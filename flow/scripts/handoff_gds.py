import sys

import klayout.db as db

# gds, out, top, kit, blocks, abstracts and merge come from klayout's -rd options.
kit_files = kit.split()
block_files = dict(entry.split("=", 1) for entry in blocks.split())
abstract_cells = abstracts.split()
faults = []

layout = db.Layout()
layout.read(gds)

# MERGE
# Each block's own GDS, then the kit's, replaces what the flow's stream holds under the same cell names. The
# flow's merge adds a block's copies of kit cells and vias to the top's own, which leaves every shape of those
# cells twice.
if merge == "1":
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for source in list(block_files.values()) + kit_files:
        layout.read(source, options)
    for cell in layout.top_cells():
        if cell.name != top:
            layout.prune_cell(cell.cell_index(), -1)
layout.write(out)

# CHECKS
result = db.Layout()
result.read(out)
names = [cell.name for cell in result.top_cells()]
if names != [top]:
    faults.append("top cells %s, expected %s alone" % (" ".join(names), top))
box = result.cell(top).dbbox() if result.has_cell(top) else db.DBox()
print("%s: top cell %s, %.3f x %.3f um, %d cells" % (out, " ".join(names), box.width(), box.height(),
                                                      result.cells()))

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
for name in empty:
    if name not in abstract_cells:
        faults.append("cell %s is empty" % name)
for name in abstract_cells:
    if not result.has_cell(name):
        faults.append("abstract %s is not in the layout" % name)
print("empty cells: %s" % (" ".join(empty) or "none"))


def equal(cell, source, name):
    # A layer that only one side has would count as a difference by itself.
    for one, other in ((result, source), (source, result)):
        for index in one.layer_indexes():
            other.layer(one.get_info(index))
    return db.LayoutDiff().compare(cell, source.cell(name), db.LayoutDiff.Silent)


# Every kit cell and every block must equal its own source, shape for shape.
compared = 0
differing = 0
for kit_file in kit_files:
    source = db.Layout()
    source.read(kit_file)
    for cell in list(result.each_cell()):
        if source.has_cell(cell.name):
            compared += 1
            if not equal(cell, source, cell.name):
                differing += 1
                faults.append("kit cell %s differs from %s" % (cell.name, kit_file))
print("kit cells: %d, of which %d differ from the kit's GDS" % (compared, differing))

for name, block_file in block_files.items():
    source = db.Layout()
    source.read(block_file)
    if not result.has_cell(name) or not source.has_cell(name):
        faults.append("block %s is missing from the layout or from %s" % (name, block_file))
    elif not equal(result.cell(name), source, name):
        faults.append("block %s differs from %s" % (name, block_file))
    else:
        print("block %s equals %s" % (name, block_file))

for fault in faults[:20]:
    print("FAULT %s" % fault)
if faults:
    print("GDS CHECK FAIL %s: %d faults" % (top, len(faults)))
    sys.exit(1)
print("GDS CHECK PASS %s" % top)
