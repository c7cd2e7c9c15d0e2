#!/usr/bin/env python3
"""Netlist cell statistics"""

import argparse
import collections
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
VT_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")


def read_statements(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return text.split(";")


def vt_of(master):
    for suffix, name in VT_SUFFIX.items():
        if master.endswith("ASAP7_75t" + suffix):
            return name
    return "macro"


def unit_of(instance):
    name = instance.lstrip("\\")
    for separator in ("/", "."):
        if separator in name:
            return name.split(separator)[0]
    return "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="iso_engine")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    parser.add_argument("--min-gated-pct", type=float, default=90.0)
    parser.add_argument("--json")
    args = parser.parse_args()

    # Collect the top module's instances
    instances = []
    in_top = False
    for statement in read_statements(args.netlist):
        body = statement.strip()
        if body.startswith("module"):
            in_top = body.split()[1].split("(")[0] == args.top
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            in_top = False
            if body.startswith("module"):
                in_top = body.split()[1].split("(")[0] == args.top
            continue
        if not in_top or not body:
            continue
        first = body.split()[0]
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(body + ";")
        if not match:
            print(f"netlist_stats: unparsed statement: {body[:80]}", file=sys.stderr)
            return 2
        master, name, connections = match.groups()
        pins = dict(CONNECTION.findall(connections))
        instances.append((master, name, pins))
    if not instances:
        print(f"netlist_stats: no instance of module {args.top} found", file=sys.stderr)
        return 2
    print(f"netlist_stats: {len(instances)} instances read")

    # Count cells, flavours and flip-flops
    logic_cells = [i for i in instances if not i[0].startswith(PHYSICAL) and vt_of(i[0]) != "macro"]
    flavours = collections.Counter(vt_of(master) for master, _, _ in logic_cells)
    flops = [i for i in logic_cells if re.match(r"(S?DFF|SDF)", i[0])]
    gates = [i for i in logic_cells if i[0].startswith("ICG")]
    units = collections.defaultdict(lambda: {"cells": 0, "flops": 0})
    for master, name, _ in logic_cells:
        units[unit_of(name)]["cells"] += 1
    for master, name, _ in flops:
        units[unit_of(name)]["flops"] += 1

    # Trace each flip-flop clock back through buffers to a gate or the port
    driver = {}
    for master, name, pins in logic_cells:
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q"):
                driver[net] = (master, pins)
    gated = 0
    for master, name, pins in flops:
        net = pins.get("CLK", "")
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            if source[0].startswith("ICG"):
                gated += 1
                break
            if re.match(r"(BUF|INV|CKINV|HB)", source[0]):
                net = source[1].get("A", "")
                continue
            break

    cell_count = len(logic_cells)
    slvt_pct = 100.0 * flavours["SLVT"] / cell_count
    gated_pct = 100.0 * gated / len(flops) if flops else 0.0
    figures = {
        "cells": cell_count,
        "flops": len(flops),
        "clock_gates": len(gates),
        "gated_flops": gated,
        "gated_pct": round(gated_pct, 2),
        "slvt_pct": round(slvt_pct, 2),
        "flavours": dict(flavours),
        "units": dict(sorted(units.items())),
    }
    print(json.dumps({k: v for k, v in figures.items() if k != "units"}))
    for unit, counts in sorted(units.items()):
        print(f"  {unit:24s} {counts['cells']:7d} cells {counts['flops']:6d} flops")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)

    # Hold the shares to their limits
    failed = False
    if slvt_pct > args.max_slvt_pct:
        print(f"netlist_stats: FAIL SLVT share {slvt_pct:.1f}% over {args.max_slvt_pct}%")
        failed = True
    if gated_pct < args.min_gated_pct:
        print(f"netlist_stats: FAIL gated share {gated_pct:.1f}% under {args.min_gated_pct}%")
        failed = True
    if not failed:
        print("netlist_stats: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
