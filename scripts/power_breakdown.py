#!/usr/bin/env python3
"""Power by root clock gate branch and by cell group"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

import spare_use

WORKLOADS = ("idle", "typical", "full")
GROUPS = ("tree", "flip-flops", "logic", "hold", "repair", "ports")
ROOT_GATE = re.compile(r"^u_clock_ctrl\.(cg_\w+(?:\\?\[\d+\\?\])?)\.u_icg$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def log(message):
    print(f"power_breakdown: {message}", flush=True)


def fail(message):
    print(f"power_breakdown: FAIL {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()


# Read the flat netlist into cells and their pin connections, bus pins as lists of bit nets
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
    for part in re.split(r";\s*\n", body):
        part = part.strip()
        if not part or part.split()[0] in ("input", "output", "wire", "assign", "endmodule", "inout"):
            continue
        match = statement.match(part + ";")
        if not match:
            continue
        master, name, pins = match.groups()
        connections = {}
        for pin, net in connection.findall(pins.strip()):
            if net.startswith("{"):
                connections[pin] = [plain(bit) for bit in re.findall(r"\\\S+|[^\s,{}]+", net[1:-1])]
            elif net:
                connections[pin] = [plain(net)]
        cells[plain(name)] = (master, connections)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def is_output(master, pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reports", required=True, help="folder with WORKLOAD/instances.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="also write each cell's branch, group and power to this file")
    args = parser.parse_args()

    log(f"reading {args.netlist}")
    cells = read_netlist(args.netlist)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if is_output(master, pin):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    log(f"{len(cells)} cells")

    # Find the unused spares, with each cell's pins as the netlist connects them anywhere
    pin_sets = collections.defaultdict(set)
    members = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        pin_sets[master].update(pins)
        for pin, nets in pins.items():
            for net in nets:
                members[net].append((name, pin))
    unused = spare_use.unused_spares({name: master for name, (master, _) in cells.items()}, members,
                                     lambda master: {pin: "output" if is_output(master, pin) else "input"
                                                     for pin in pin_sets[master]})
    log(f"{len(unused)} unused spares")

    def outputs(name):
        master, pins = cells[name]
        return [net for pin, nets in pins.items() if is_output(master, pin) for net in nets]

    # Trace each root gate's branch through tree buffers and local gates to its sinks
    branch = {}
    tree_cells = set()
    roots = sorted(name for name in cells if ROOT_GATE.match(name))
    if not roots:
        fail("no root clock gate found")

    def trace(start, label):
        queue = [start]
        while queue:
            cell = queue.pop()
            for net in outputs(cell):
                for load, pin in loads[net]:
                    master = cells[load][0]
                    if load in branch:
                        continue
                    if pin in ("CLK", "clk") or master.startswith("ICG") and pin == "CLK":
                        branch[load] = label
                        if master.startswith("ICG"):
                            tree_cells.add(load)
                            queue.append(load)
                    elif re.match(r"^(BUF|INV|CKINV|HB)", master) and pin == "A":
                        branch[load] = label
                        tree_cells.add(load)
                        queue.append(load)

    for root in roots:
        label = ROOT_GATE.match(root).group(1).replace("\\", "")
        branch[root] = label
        tree_cells.add(root)
        trace(root, label)

    # The trunk: cells on the clock port's net up to the root gates, and what it clocks directly
    port_loads = [(load, pin) for load, pin in loads["clk"]]
    queue = []
    for load, pin in port_loads:
        if load not in branch:
            branch[load] = "ungated"
            master = cells[load][0]
            if not SEQUENTIAL.match(master) or master.startswith("ICG"):
                tree_cells.add(load)
                queue.append(load)
    while queue:
        cell = queue.pop()
        for net in outputs(cell):
            for load, pin in loads[net]:
                if load in branch:
                    continue
                branch[load] = "ungated"
                master = cells[load][0]
                if re.match(r"^(BUF|INV|CKINV)", master) and pin == "A":
                    tree_cells.add(load)
                    queue.append(load)
                elif master.startswith("ICG") and pin == "CLK":
                    tree_cells.add(load)
                    queue.append(load)

    # Give every other cell the branch of the registers that it feeds, the nearest first
    def fed_branch(name):
        seen = {name}
        frontier = [name]
        for _ in range(40):
            found = collections.Counter()
            following = []
            for cell in frontier:
                for net in outputs(cell):
                    for load, pin in loads[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        master = cells[load][0]
                        if SEQUENTIAL.match(master) or load in branch and load not in tree_cells:
                            found[branch.get(load, "ungated")] += 1
                        elif master.startswith("fakeram"):
                            found[branch.get(load, "memory")] += 1
                        else:
                            following.append(load)
            if found:
                return found.most_common(1)[0][0]
            if not following:
                return "outputs"
            frontier = following
        return "unresolved"

    def group(name):
        master = cells[name][0]
        if name in tree_cells or name.startswith(("clkbuf", "clkload", "memory_clock", "clock_leaf")):
            return "tree"
        if SEQUENTIAL.match(master):
            return "flip-flops"
        if name.startswith("hold"):
            return "hold"
        if name.startswith(("rebuffer", "split", "wire", "max_cap", "max_length", "load_slew")):
            return "repair"
        if name.startswith(("input", "output")):
            return "ports"
        return "logic"

    # Add up each workload's power
    tables = {}
    placed = {}
    for workload in WORKLOADS:
        path = Path(args.reports) / workload / "instances.json"
        if not path.exists():
            fail(f"missing {path}")
        table = collections.defaultdict(float)
        unmatched = 0
        # The timer writes escaped instance names with bare backslashes, which JSON does not allow
        text = re.sub(r'\\(?!["\\/bfnrtu])', r"\\\\", path.read_text())
        for entry in json.loads(text):
            name = plain(entry["name"])
            if name not in cells:
                unmatched += 1
                continue
            master = cells[name][0]
            if master.startswith("fakeram"):
                continue
            kind = group(name)
            # Unused spares, tied and unread, form a branch of their own
            if name in unused:
                where = "spare"
            elif kind in ("tree", "flip-flops"):
                where = branch.get(name, "unclocked")
            else:
                if name not in branch:
                    branch[name] = fed_branch(name)
                where = branch[name]
            table[(where, kind)] += entry["total"]
            placed.setdefault(name, (master, where, kind, {}))[3][workload] = entry["total"]
        if unmatched:
            fail(f"{workload}: {unmatched} instances of the report are not in the netlist")
        tables[workload] = table
        log(f"{workload}: {sum(table.values()) * 1e3:.3f} mW of standard cells")

    # Write the table: each branch and group, then the totals
    branches = sorted({key[0] for table in tables.values() for key in table})
    lines = ["# Generated by scripts/power_breakdown.py from " + str(args.netlist),
             f"{'branch':<14}{'group':<12}" + "".join(f"{w + ' mW':>12}" for w in WORKLOADS) + f"{'typical/full':>14}"]
    def row(label, kind, values):
        ratio = f"{100 * values[1] / values[2]:.1f}%" if values[2] > 0 else "-"
        lines.append(f"{label:<14}{kind:<12}" + "".join(f"{1e3 * v:>12.4f}" for v in values) + f"{ratio:>14}")
    for where in branches:
        for kind in GROUPS:
            values = [tables[w].get((where, kind), 0.0) for w in WORKLOADS]
            if any(values):
                row(where, kind, values)
    for kind in GROUPS:
        row("all", kind, [sum(v for (b, k), v in tables[w].items() if k == kind) for w in WORKLOADS])
    for where in branches:
        row(where, "all", [sum(v for (b, k), v in tables[w].items() if b == where) for w in WORKLOADS])
    row("all", "all", [sum(tables[w].values()) for w in WORKLOADS])
    Path(args.out).write_text("\n".join(lines) + "\n")
    if args.cells:
        with open(args.cells, "w") as stream:
            stream.write("cell\tmaster\tbranch\tgroup\t" + "\t".join(f"{w}_mW" for w in WORKLOADS) + "\n")
            for name, (master, where, kind, power) in sorted(placed.items()):
                stream.write(f"{name}\t{master}\t{where}\t{kind}\t"
                             + "\t".join(f"{1e3 * power.get(w, 0.0):.6f}" for w in WORKLOADS) + "\n")
        log(f"cells written to {args.cells}")
    print("\n".join(lines[1:]))


if __name__ == "__main__":
    main()
