#!/usr/bin/env python3
"""DRC windows that an ECO's rerouted nets cross, and which of them sign-off's draws checked.

usage: eco_drc_windows.py FINAL.def NETS.txt [DRC_FOLDER ...]

Sign-off cuts the die into 15 x 9 windows and runs its deck on a draw of them, one GDS a
window. A drawn window is found from the centre of the first of a few layers that its GDS
clips to the window: a cell layer, or a via layer of the grid where the window holds no cell.
"""

import glob
import re
import sys

import klayout.db as db

COLUMNS = 15
ROWS = 9
WINDOW_LAYERS = [(21, 0), (35, 0), (55, 0)]


def die_and_routes(def_path, names):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        name = match.group(1)
        if name not in names:
            continue
        body = match.group(2)
        if "+ ROUTED" not in body:
            sys.exit(f"windows: net {name} has no wires")
        wiring = body[body.index("+ ROUTED") + len("+ ROUTED"):]
        boxes = []
        for path in re.split(r"\bNEW\b", wiring):
            points = []
            last = None
            for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                x, y = point.groups()
                if last is None and "*" in (x, y):
                    sys.exit(f"windows: net {name} starts a path with '*'")
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                points.append((x, y))
                last = (x, y)
            if not points:
                continue
            for start, end in zip(points, points[1:] or points):
                boxes.append((min(start[0], end[0]), min(start[1], end[1]),
                              max(start[0], end[0]), max(start[1], end[1])))
        segments[name] = boxes
    missing = sorted(set(names) - set(segments))
    if missing:
        sys.exit(f"windows: nets not in {def_path}: {', '.join(missing)}")
    return die, segments


def window_span(low, high, origin, size, count):
    first = max(0, min(count - 1, int((low - origin) // size)))
    last = max(0, min(count - 1, int((high - origin) // size)))
    return range(first, last + 1)


def drawn_windows(folder, die):
    width = (die[2] - die[0]) / COLUMNS
    height = (die[3] - die[1]) / ROWS
    files = glob.glob(f"{folder}/window*.gds")
    if not files:
        sys.exit(f"windows: no window GDS in {folder}")
    drawn = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        box = db.DBox()
        for number in WINDOW_LAYERS:
            layer = layout.find_layer(*number)
            if layer is not None:
                box = layout.top_cell().dbbox_per_layer(layer)
                if not box.empty():
                    break
        if box.empty():
            sys.exit(f"windows: {path} holds none of the layers {WINDOW_LAYERS}")
        centre = box.center()
        drawn.add((int((centre.x - die[0]) // width), int((centre.y - die[1]) // height)))
    return drawn


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    def_path, list_path, folders = sys.argv[1], sys.argv[2], sys.argv[3:]
    names = open(list_path).read().split()
    die, segments = die_and_routes(def_path, names)
    width = (die[2] - die[0]) / COLUMNS
    height = (die[3] - die[1]) / ROWS

    crossed = {}
    for name, boxes in segments.items():
        for x0, y0, x1, y1 in boxes:
            for column in window_span(x0, x1, die[0], width, COLUMNS):
                for row in window_span(y0, y1, die[1], height, ROWS):
                    crossed.setdefault((column, row), set()).add(name)

    draws = [(folder, drawn_windows(folder, die)) for folder in folders]
    print(f"windows: {len(crossed)} of {COLUMNS * ROWS} windows ({width:.2f} x {height:.2f} um) "
          f"hold wires of the {len(names)} rerouted nets")
    for key in sorted(crossed):
        column, row = key
        marks = " ".join("checked" if key in drawn else "-" for _, drawn in draws)
        print(f"  ({column:2d},{row}) x {die[0] + column * width:6.1f} to {die[0] + (column + 1) * width:6.1f}, "
              f"y {die[1] + row * height:5.1f} to {die[1] + (row + 1) * height:5.1f}  {len(crossed[key]):2d} nets  {marks}")
    reached = set()
    for folder, drawn in draws:
        hits = sorted(set(crossed) & drawn)
        reached |= set(hits)
        print(f"windows: {folder} drew {len(drawn)} windows, {len(hits)} of them crossed")
    if draws:
        left = sorted(set(crossed) - reached)
        print(f"windows: {len(left)} crossed windows reached by no draw: "
              + (", ".join(f"({column},{row})" for column, row in left) or "none"))


if __name__ == "__main__":
    main()
