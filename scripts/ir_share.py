#!/usr/bin/env python3
"""Block share of the static IR drop"""

import argparse
import csv
import os
import re
import sys

# Share of the specification's 3% limit that the block keeps, section Power grid
BLOCK_SHARE_PCT = 1.5
RAILS = ("VDD", "VSS")
SHOWN = 5

PERCENT = re.compile(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%\s*$")
WORST = re.compile(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V\s*$")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V\s*$")


def log(message):
    print(f"ir_share: {message}", flush=True)


# Read the drop of one rail from the sign-off run's report
def read_report(folder, rail):
    path = os.path.join(folder, f"{rail}.log")
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    percent = None
    worst = None
    supply = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            match = PERCENT.match(line)
            if match:
                percent = float(match.group(1))
            match = WORST.match(line)
            if match:
                worst = float(match.group(1))
            match = SUPPLY.match(line)
            if match:
                supply = float(match.group(1))
    if percent is None or worst is None or supply is None:
        raise RuntimeError(f"{path} lacks its 'Percentage drop', 'Worstcase IR drop' or 'Supply voltage' line")
    return percent, worst, supply


# List the instances at the worst points of one rail
def worst_points(folder, rail, supply):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                voltage = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, ValueError):
                raise RuntimeError(f"{path}: cannot read the row {row}")
            drop = supply - voltage if rail == "VDD" else voltage
            points.append((drop, row["Instance"], x, y))
    if not points:
        raise RuntimeError(f"{path} holds no points")
    points.sort(reverse=True)
    return points[:SHOWN]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off run's IR folder")
    parser.add_argument("--share", type=float, default=BLOCK_SHARE_PCT, help="block share in percent")
    args = parser.parse_args()

    log(f"reading {args.ir}")
    failures = []
    try:
        for rail in RAILS:
            percent, worst, supply = read_report(args.ir, rail)
            log(f"{rail}: {percent:.2f}% ({worst * 1000:.1f} mV), block share {args.share:.2f}%")
            for drop, instance, x, y in worst_points(args.ir, rail, supply):
                log(f"  {rail} {drop * 1000:.2f} mV at {instance} ({x:.1f}, {y:.1f})")
            if percent > args.share:
                failures.append(f"{rail} drop {percent:.2f}% over the block share of {args.share:.2f}%")
    except RuntimeError as error:
        log(f"FAIL: {error}")
        return 1

    for failure in failures:
        log(f"FAIL: {failure}")
    if failures:
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
