#!/usr/bin/env python3
"""Geometry above M7 in the GDS of jibe_sq, by the kit's layer map"""

import argparse
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", nargs="?", default="build/jibe_sq/6_final.gds")
parser.add_argument("--layers", default="V7,M8,V8,M9")
parser.add_argument("--lyt", default=os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt"))
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL gds layers: {message}")
    sys.exit(2)


# Layer map
# Each entry of the technology file's map reads 'NAME : LAYER/DATATYPE'. A
# layer counts with all its purposes (drawing, label, pin) and every datatype
# of its GDS number.
try:
    with open(arguments.lyt) as handle:
        technology = handle.read()
except OSError as error:
    fail(f"cannot read the layer map: {error}")
entries = re.findall(r"'([A-Za-z0-9_]+)(?:\.[A-Z]+)?\s*:\s*(\d+)/(\d+)'", technology)
numbers = {}
for name, layer, _ in entries:
    numbers.setdefault(name, set()).add(int(layer))
wanted = [name.strip() for name in arguments.layers.split(",") if name.strip()]
missing = [name for name in wanted if name not in numbers]
if missing or not wanted:
    fail(f"no layer map entry for {', '.join(missing) or 'any layer'} in {arguments.lyt}")

layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
if layout.top_cells() == [] or layout.layers() == 0:
    fail(f"{arguments.gds} holds no layout")
top = layout.top_cell()

# Shapes on each layer, counted through the whole hierarchy
failed = 0
for name in wanted:
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in numbers[name]:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
    passed = count == 0
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} gds_{name} {count} shapes, limit 0, "
          f"layer {'/'.join(str(number) for number in sorted(numbers[name]))}")

print(f"gds layers: {'no geometry above M7' if not failed else f'{failed} layers hold geometry'} "
      f"in {arguments.gds}, top cell {top.name}")
sys.exit(1 if failed else 0)
