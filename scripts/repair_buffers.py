#!/usr/bin/env python3
"""Repair buffers by the net that they were put on"""

import argparse
import collections
import re
import sys
from pathlib import Path

REPAIR = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew)\d+$")
WORKLOADS = ("idle", "typical", "full")
GROUPS = ("scan enable", "ports", "macro read data", "macro inputs", "selects and enables", "long nets", "setup", "other")
HIGH_FANOUT = 16
LONG_NET = 40.0


def log(message):
    print(f"repair_buffers: {message}", flush=True)


def fail(message):
    print(f"repair_buffers: FAIL {message}", flush=True)
    sys.exit(1)


# Read the nets that the layout tool wrote: length, then pins with cell, pin, direction and place
def read_nets(path):
    nets = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "net":
            current = {"length": float(fields[2]), "pins": []}
            nets[fields[1]] = current
        elif fields[0] == "pin":
            name, master, pin, direction, x, y = fields[1:7]
            current["pins"].append((name, master, pin, direction, float(x), float(y)))
    if not nets:
        fail(f"no nets in {path}")
    return nets


def read_cells(path):
    cells = {}
    lines = Path(path).read_text().splitlines()
    for line in lines[1:]:
        name, master, branch, group, *power = line.split("\t")
        cells[name] = (branch, group, [float(value) for value in power])
    return cells


# Name the first stage whose DEF holds each repair buffer
def read_stages(pairs):
    first = {}
    for pair in pairs:
        stage, path = pair.split("=", 1)
        for match in re.finditer(r"^\s*-\s+(\S+)\s", Path(path).read_text(), re.M):
            name = match.group(1).replace("\\", "")
            if REPAIR.match(name):
                first.setdefault(name, stage)
    return first


def module(name):
    return name.split(".")[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="nets written by scripts/repair_buffers.tcl")
    parser.add_argument("--cells", required=True, help="cells written by scripts/power_breakdown.py --cells")
    parser.add_argument("--stage", action="append", default=[], help="STAGE=DEF, earliest stage first")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", type=int, default=40, help="trees listed one by one")
    args = parser.parse_args()

    nets = read_nets(args.nets)
    cells = read_cells(args.cells)
    stages = read_stages(args.stage)
    log(f"{len(nets)} nets, {len(cells)} cells with power, {len(stages)} buffers found in the stages")

    # Find each buffer's input and output net, and each net's driver
    buffer_in = {}
    buffer_out = {}
    driver = {}
    for name, net in nets.items():
        for cell, master, pin, direction, x, y in net["pins"]:
            if direction == "out":
                driver[name] = (cell, master, pin, x, y)
            if REPAIR.match(cell):
                if direction == "out":
                    buffer_out[cell] = name
                else:
                    buffer_in[cell] = name
    roots = [name for name in nets if name in driver and not REPAIR.match(driver[name][0])]
    log(f"{len(buffer_out)} repair buffers on {len(roots)} trees")

    # Walk each tree from its root net through the repair buffers to the loads
    trees = []
    for root in roots:
        buffers = []
        loads = []
        length = 0.0
        queue = [root]
        while queue:
            name = queue.pop()
            length += max(nets[name]["length"], 0.0)
            for cell, master, pin, direction, x, y in nets[name]["pins"]:
                if direction == "out":
                    continue
                if REPAIR.match(cell) and cell in buffer_out:
                    buffers.append((cell, master))
                    queue.append(buffer_out[cell])
                else:
                    loads.append((cell, master, pin, x, y))
        if not buffers:
            continue
        cell, master, pin, x, y = driver[root]
        xs = [x] + [load[3] for load in loads]
        ys = [y] + [load[4] for load in loads]
        power = [sum(cells.get(b, (None, None, [0.0] * 3))[2][i] for b, _ in buffers) for i in range(3)]
        branches = collections.Counter()
        for name, _ in buffers:
            if name in cells:
                branches[cells[name][0]] += cells[name][2][1]
        stage_count = collections.Counter(stages.get(name, "unknown") for name, _ in buffers)
        load_modules = collections.Counter(module(load[0]) for load in loads)
        tree = {
            "root": root, "driver": cell, "driver_master": master, "driver_pin": pin,
            "driver_module": module(cell), "loads": loads, "fanout": len(loads), "buffers": buffers,
            "hpwl": (max(xs) - min(xs)) + (max(ys) - min(ys)), "routed": length, "power": power,
            "branch": branches.most_common(1)[0][0] if branches else "-",
            "stage": "+".join(f"{stage} {count}" for stage, count in stage_count.most_common()),
            "main_stage": stage_count.most_common(1)[0][0],
            "load_module": load_modules.most_common(1)[0][0],
        }
        tree["group"] = classify(tree)
        trees.append(tree)
    counted = sum(len(tree["buffers"]) for tree in trees)
    if counted != len(buffer_out):
        fail(f"{counted} buffers on trees, {len(buffer_out)} repair buffers in the nets")

    # Sum by group, then list the trees that take the most typical power
    trees.sort(key=lambda tree: -tree["power"][1])
    total = [sum(tree["power"][i] for tree in trees) for i in range(3)]
    lines = [f"# Generated by scripts/repair_buffers.py from {args.nets} and {args.cells}",
             f"{'group':<22}{'trees':>6}{'buffers':>8}{'fanout':>8}{'HPWL um':>9}{'routed um':>10}"
             + "".join(f"{w + ' mW':>12}" for w in WORKLOADS) + f"{'typical %':>10}  stages"]
    for group in GROUPS:
        members = [tree for tree in trees if tree["group"] == group]
        if not members:
            continue
        power = [sum(tree["power"][i] for tree in members) for i in range(3)]
        stage_count = collections.Counter()
        for tree in members:
            for name, _ in tree["buffers"]:
                stage_count[stages.get(name, "unknown")] += 1
        lines.append(f"{group:<22}{len(members):>6}{sum(len(t['buffers']) for t in members):>8}"
                     f"{sum(t['fanout'] for t in members):>8}{sum(t['hpwl'] for t in members):>9.0f}"
                     f"{sum(t['routed'] for t in members):>10.0f}" + "".join(f"{v:>12.4f}" for v in power)
                     + f"{100 * power[1] / total[1] if total[1] else 0:>9.1f}%  "
                     + ", ".join(f"{stage} {count}" for stage, count in stage_count.most_common()))
    lines.append(f"{'all':<22}{len(trees):>6}{counted:>8}{sum(t['fanout'] for t in trees):>8}"
                 f"{sum(t['hpwl'] for t in trees):>9.0f}{sum(t['routed'] for t in trees):>10.0f}"
                 + "".join(f"{v:>12.4f}" for v in total) + f"{100.0:>9.1f}%")
    by_branch = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for tree in trees:
        for name, _ in tree["buffers"]:
            if name in cells:
                for i in range(3):
                    by_branch[cells[name][0]][i] += cells[name][2][i]
    lines.append("")
    lines.append(f"{'branch':<22}" + "".join(f"{w + ' mW':>12}" for w in WORKLOADS))
    for branch, power in sorted(by_branch.items(), key=lambda item: -item[1][1]):
        lines.append(f"{branch:<22}" + "".join(f"{v:>12.4f}" for v in power))
    lines.append("")
    lines.append("group\tnet\tdriver\tdriver cell\tloads in\tfanout\tbuffers\tHPWL um\trouted um\tstages\tbranch\t"
                 + "\t".join(f"{w} mW" for w in WORKLOADS) + "\tload cells")
    for tree in trees[:args.top]:
        masters = collections.Counter(f"{load[1].split('_ASAP7')[0]}/{load[2]}" for load in tree["loads"])
        lines.append("\t".join([tree["group"], tree["root"], tree["driver"], tree["driver_master"],
                                tree["load_module"], str(tree["fanout"]), str(len(tree["buffers"])),
                                f"{tree['hpwl']:.1f}", f"{tree['routed']:.1f}", tree["stage"], tree["branch"]]
                               + [f"{v:.4f}" for v in tree["power"]]
                               + [", ".join(f"{count} {name}" for name, count in masters.most_common(3))]))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:len(GROUPS) + 3]))
    log(f"table written to {args.out}")


# Name what the buffers of a tree serve, by its driver, loads and fanout
def classify(tree):
    masters = [load[1] for load in tree["loads"]]
    if sum(load[2] == "SE" for load in tree["loads"]) > tree["fanout"] / 2:
        return "scan enable"
    if tree["driver_master"] == "port" or "port" in masters or tree["driver"].startswith("input") \
            or any(load[0].startswith("output") for load in tree["loads"]):
        return "ports"
    if tree["driver_master"].startswith("fakeram"):
        return "macro read data"
    if any(master.startswith("fakeram") for master in masters):
        return "macro inputs"
    if tree["fanout"] >= HIGH_FANOUT:
        return "selects and enables"
    if tree["main_stage"] == "cts":
        return "setup"
    if tree["hpwl"] >= LONG_NET:
        return "long nets"
    return "other"


if __name__ == "__main__":
    main()
