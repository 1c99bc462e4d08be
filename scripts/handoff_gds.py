#!/usr/bin/env python3
"""Checks that a top's GDS holds a partition's own GDS under every instance of it, and that no other cell is empty.

Usage: handoff_gds.py TOP_GDS PARTITION_GDS [--empty PATTERN]
"""
import argparse
import re
import sys

import klayout.db as db


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"ERROR cannot read {path}: {error}")
        sys.exit(2)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# The flow's merge adds a cell that both files hold into one, so the top's copy of a kit cell holds every shape twice.
# Cells are therefore compared by their distinct shapes and instances.
def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = {shape.to_s() for shape in cell.shapes(index).each()}
    children = {(layout.cell(instance.cell_index).name, instance.trans.to_s()) for instance in cell.each_inst()}
    return cell.bbox().to_s(), shapes, children


parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("partition")
parser.add_argument("--empty", default="fakeregfile_.*", help="cells that may hold nothing, as a regular expression")
args = parser.parse_args()

top, top_cell = read(args.top)
partition, partition_cell = read(args.partition)
if top.dbu != partition.dbu:
    fail(f"{args.top} has a unit of {top.dbu} um and {args.partition} one of {partition.dbu} um")

# PARTITION INSTANCES
merged = top.cell(partition_cell.name)
if merged is None:
    fail(f"{args.top} has no cell {partition_cell.name}")
placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == merged.cell_index())
if not placed:
    fail(f"{top_cell.name} places no {partition_cell.name}")

# PARTITION CELLS
names = [partition.cell(index).name for index in partition_cell.called_cells()] + [partition_cell.name]
differences = []
for name in names:
    other = top.cell(name)
    if other is None:
        differences.append(f"{name} is missing")
    elif contents(partition, partition.cell(name)) != contents(top, other):
        differences.append(f"{name} differs")
if differences:
    fail(f"{args.top} holds another {partition_cell.name} than {args.partition}: {', '.join(differences[:5])}"
         f"{' and more' if len(differences) > 5 else ''}")

# EMPTY CELLS
empty = [cell.name for cell in top.each_cell() if cell.is_empty() and not re.fullmatch(args.empty, cell.name)]
if empty:
    fail(f"{args.top} has {len(empty)} empty cells, such as {empty[0]}")

print(f"PASS {top_cell.name} places {placed} {partition_cell.name}, whose {len(names)} cells equal those of "
      f"{args.partition}")
