#!/usr/bin/env python3
"""Windows of the die that sign-off's sampled DRC runs covered."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# V1 to V6, whose shapes the window cut keeps inside the window and its margin
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]
BOUNDARY_LAYER = (235, 0)
WINDOW_UM = 10.0


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    vias = db.Region()
    die = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.Region(top.begin_shapes_rec(index))
        if (info.layer, info.datatype) in VIA_LAYERS:
            vias += shapes
        elif (info.layer, info.datatype) == BOUNDARY_LAYER and not shapes.is_empty():
            die = shapes.bbox()
    if vias.is_empty() or die is None:
        return None, None
    box = vias.bbox()
    centre = ((box.left + box.right) / 2 * layout.dbu, (box.bottom + box.top) / 2 * layout.dbu)
    return centre, (die.width() * layout.dbu, die.height() * layout.dbu)


def block_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        size = None
        block = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, size, block = words[1], None, False
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif name and words and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    if block and size:
                        sizes[name] = size
                    name = None
    return sizes


def macro_boxes(def_path, sizes):
    with open(def_path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    pattern = r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, text):
        if match.group(2) not in sizes:
            continue
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = int(match.group(3)) / units
        bottom = int(match.group(4)) / units
        boxes.append((left, bottom, left + width, bottom + height))
    return boxes


def drc_result(run):
    try:
        with open(os.path.join(run, "report.json")) as stream:
            check = json.load(stream)["checks"]["drc"]
        violations = check["figures"]["drc_violations"]["value"]
    except (OSError, KeyError, TypeError, ValueError):
        return None
    return f"{check['status']}, {violations} violations"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--def", dest="def_path", help="final DEF, to sort the windows left out by their share of macro")
    parser.add_argument("--lef", action="append", default=[], help="LEF files that size the macros")
    args = parser.parse_args()

    covered = {}
    status = 0
    total = None
    grid = None
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")), key=lambda name: int(re.findall(r"\d+", os.path.basename(name))[0]))
        if not files:
            print(f"drc_windows: FAIL no window files in {run}")
            status = 1
            continue
        seen = set()
        for path in files:
            centre, die = window_centre(path)
            if centre is None:
                print(f"drc_windows: FAIL {path} has no via or boundary shape to place it by")
                status = 1
                continue
            columns = math.ceil(die[0] / WINDOW_UM)
            rows = math.ceil(die[1] / WINDOW_UM)
            total = columns * rows
            grid = (columns, rows, die[0] / columns, die[1] / rows)
            column = int(centre[0] / (die[0] / columns))
            row = int(centre[1] / (die[1] / rows))
            seen.add((column, row))
        found = drc_result(run)
        if found is None:
            print(f"drc_windows: FAIL {run} has no drc result in its report.json")
            status = 1
            found = "no result"
        new = seen - set(covered)
        for window in seen:
            covered.setdefault(window, run)
        print(f"drc_windows: {run}: {len(files)} windows, {len(seen)} distinct, {len(new)} new, {len(covered)} covered so far; drc {found}")
    if total is not None:
        print(f"drc_windows: {len(covered)} of {total} windows covered by {len(args.runs)} runs")

    # Sort the windows left out by how much of them a macro covers
    if args.def_path and grid is not None:
        boxes = macro_boxes(args.def_path, block_sizes(args.lef))
        if not boxes:
            print(f"drc_windows: FAIL no macro of the LEF files found in {args.def_path}")
            sys.exit(1)
        columns, rows, width, height = grid
        counts = {"wholly over a macro": 0, "partly over a macro": 0, "clear of the macros": 0}
        totals = dict(counts)
        for column in range(columns):
            for row in range(rows):
                left, bottom = column * width, row * height
                area = 0.0
                for box in boxes:
                    overlap_x = max(0.0, min(left + width, box[2]) - max(left, box[0]))
                    overlap_y = max(0.0, min(bottom + height, box[3]) - max(bottom, box[1]))
                    area += overlap_x * overlap_y
                share = area / (width * height)
                key = "wholly over a macro" if share > 0.99 else "partly over a macro" if share > 0 else "clear of the macros"
                totals[key] += 1
                if (column, row) not in covered:
                    counts[key] += 1
        print("drc_windows: left out " + ", ".join(f"{count} {key}" for key, count in counts.items()))
        print("drc_windows: covered " + ", ".join(f"{totals[key] - counts[key]} of {totals[key]} {key}" for key in totals))
    sys.exit(status)


if __name__ == "__main__":
    main()
