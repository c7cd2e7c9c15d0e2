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
    args = parser.parse_args()

    covered = {}
    status = 0
    total = None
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
    sys.exit(status)


if __name__ == "__main__":
    main()
