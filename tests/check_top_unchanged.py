#!/usr/bin/env python3
# The top of release 1.1 against the top of release 1.0.1, in their GDS: the top cell's own shapes on
# every layer and its instances (cell, place and orientation) must be the same, and so must every
# cell below it but the partition, whose layout the ECO changes

import sys

import klayout.db as db

released_path, changed_path, partition = sys.argv[1:4]
released = db.Layout()
released.read(released_path)
changed = db.Layout()
changed.read(changed_path)


def instances(cell):
    return sorted(f"{instance.cell.name} {instance.dcplx_trans}" for instance in cell.each_inst())


def shapes(layout, cell, info):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


faults = []
released_top = released.top_cell()
changed_top = changed.top_cell()
if released_top.name != changed_top.name:
    faults.append(f"top cells {released_top.name} and {changed_top.name}")

# the top and every cell that it places outside the partition, with the cells below them
def own_cells(layout):
    found = set()
    pending = [layout.top_cell()]
    while pending:
        cell = pending.pop()
        if cell.name in found or cell.name == partition:
            continue
        found.add(cell.name)
        pending.extend(instance.cell for instance in cell.each_inst())
    return found


names = sorted(own_cells(released) | own_cells(changed))
layers = sorted({str(info) for info in released.layer_infos()} | {str(info) for info in changed.layer_infos()})
checked = 0
for name in names:
    if name == partition:
        continue
    old = released.cell(name)
    new = changed.cell(name)
    if old is None or new is None:
        faults.append(f"cell {name} is in one layout only")
        continue
    if instances(old) != instances(new):
        faults.append(f"cell {name}: instances differ")
    for text in layers:
        info = db.LayerInfo.from_string(text)
        difference = shapes(released, old, info) ^ shapes(changed, new, info)
        if not difference.is_empty():
            box = difference.bbox()
            faults.append(f"cell {name}: layer {text} differs in {difference.count()} polygons, first near "
                          f"({box.left * released.dbu:.3f}, {box.bottom * released.dbu:.3f}) um")
    checked += 1

for fault in faults[:20]:
    print(f"check_top_unchanged: {fault}")
if faults:
    print(f"check_top_unchanged: FAIL, {len(faults)} differences in {checked} cells")
    sys.exit(1)
print(f"check_top_unchanged: passes, {checked} cells and {len(layers)} layers the same, {partition} left out")
