#!/usr/bin/env python3
# The top of the ECO release against the top of release 1.0.1. The ECO writes no layout of the top, so
# the top's DEF must be the released one byte for byte, and in the GDS the top cell's own shapes on
# every layer and its instances (cell, place and orientation) must be the same, and so must every cell
# below it but the partition, whose layout the ECO changes

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("RELEASED", "CHANGED"))
parser.add_argument("--gds", nargs=2, required=True, metavar=("RELEASED", "CHANGED"))
parser.add_argument("--partition", required=True)
arguments = parser.parse_args()
partition = arguments.partition
faults = []

# DEF, byte for byte
with open(arguments.defs[0], "rb") as file:
    released_def = file.read().splitlines(keepends=True)
with open(arguments.defs[1], "rb") as file:
    changed_def = file.read().splitlines(keepends=True)
if released_def != changed_def:
    line = next((number for number, (old, new) in enumerate(zip(released_def, changed_def), 1) if old != new),
                min(len(released_def), len(changed_def)) + 1)
    faults.append(f"DEF differs from line {line} on ({len(released_def)} and {len(changed_def)} lines)")

# GDS, all but the partition
released = db.Layout()
released.read(arguments.gds[0])
changed = db.Layout()
changed.read(arguments.gds[1])


def instances(cell):
    return sorted(f"{instance.cell.name} {instance.dcplx_trans}" for instance in cell.each_inst())


def shapes(layout, cell, info):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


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
    print(f"check_top_unchanged: FAIL, {len(faults)} differences in the DEF and {checked} cells of the GDS")
    sys.exit(1)
print(f"check_top_unchanged: passes, DEF the same in {len(released_def)} lines, {checked} cells and "
      f"{len(layers)} layers of the GDS the same, {partition} left out")
