#!/usr/bin/env python3
"""Spare cells of a layout"""

import argparse
import collections
import json
import re
import sys

# Plan of the specification, section Spare cells
PREFIX = "spare_"
CLUSTER = {
    "INVx2_ASAP7_75t_L": 2,
    "BUFx2_ASAP7_75t_L": 2,
    "NAND2x1_ASAP7_75t_L": 2,
    "NOR2x1_ASAP7_75t_L": 2,
    "AOI21x1_ASAP7_75t_L": 1,
    "OAI21x1_ASAP7_75t_L": 1,
    "AOI22x1_ASAP7_75t_L": 1,
    "OAI22x1_ASAP7_75t_L": 1,
    "XOR2x1_ASAP7_75t_L": 1,
    "XNOR2x1_ASAP7_75t_L": 1,
    "AO22x1_ASAP7_75t_L": 1,
    "SDFHx1_ASAP7_75t_L": 1,
}
TIES = {"TIELOx1_ASAP7_75t_L": 1, "TIEHIx1_ASAP7_75t_L": 1}
CLUSTERS = {"west": 4, "channel": 12, "east": 8}

CLOCK_PORT = "clk"
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")
NOT_PLACED = ("TAPCELL", "FILLER", "DECAP")
SHOWN = 10

NETLIST_KEYWORDS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class RunError(Exception):
    pass


def log(message):
    print(f"check_spares: {message}", flush=True)


def plain(name):
    return name.strip().replace("\\", "")


# Pin directions and sizes of the cells
def read_lefs(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    cell = {"pins": {}, "size": None}
                    cells[words[1]] = cell
                elif cell is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    cell["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    cell["pins"][pin]["direction"] = words[1].rstrip(";")
                elif pin is not None and words[0] == "USE":
                    cell["pins"][pin]["use"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    if not cells:
        raise RunError("no cell in the LEF files")
    return cells


def def_section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise RunError(f"the DEF has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


# Components with their places, and the pins on each net
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise RunError(f"{path} gives no units")
    scale = int(units.group(1))

    components = {}
    for statement in def_section(text, "COMPONENTS"):
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise RunError(f"unparsed component in {path}: {statement[:80]}")
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[plain(name)] = {
            "master": master,
            "placed": placed is not None,
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    nets = {}
    for statement in def_section(text, "NETS"):
        match = re.match(r"^-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise RunError(f"unparsed net in {path}: {statement[:80]}")
        name, rest = match.groups()
        head = re.split(r"\s\+\s", rest, maxsplit=1)[0]
        members = []
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            members.append(("PIN", plain(pin)) if owner == "PIN" else (plain(owner), plain(pin)))
        nets[plain(name)] = members
    return components, nets


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = []
    current = []
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        index += 1
    rest = "".join(current).strip()
    if rest:
        statements.append(rest)
    return statements


# Read the connections of an instance, one net or a list of nets for each pin
def read_connections(text):
    connections = {}
    index = 0
    while index < len(text):
        if text[index].isspace() or text[index] == ",":
            index += 1
            continue
        match = re.compile(r"\.(\w+)\s*\(").match(text, index)
        if not match:
            raise RunError(f"cannot read the connection at '{text[index:index + 40]}'")
        pin = match.group(1)
        index = match.end()
        depth = 1
        start = index
        while depth:
            if index >= len(text):
                raise RunError(f"the connection of pin {pin} does not close")
            if text[index] == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        value = text[start:index - 1].strip()
        if value.startswith("{"):
            nets = [plain(bit) for bit in re.findall(r"\\\S+|[^\s,{}]+", value[1:-1])]
        else:
            nets = [plain(value)] if value else []
        connections[pin] = nets
    return connections


# Instances, ports and assignments of the top module of a flat netlist
def read_netlist(path, top):
    with open(path) as stream:
        statements = split_statements(stream.read())
    instances = {}
    ports = set()
    assigned = set()
    inside = False
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            inside = re.match(r"module\s+(\S+?)\s*(\(|$)", statement).group(1) == top
            continue
        if words[0] == "endmodule":
            rest = statement[len("endmodule"):].strip()
            inside = False
            if rest.startswith("module"):
                inside = re.match(r"module\s+(\S+?)\s*(\(|$)", rest).group(1) == top
            continue
        if not inside:
            continue
        if words[0] in NETLIST_KEYWORDS:
            match = re.match(r"^\w+\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if not match:
                raise RunError(f"unparsed declaration in {path}: {statement[:80]}")
            if words[0] in ("input", "output", "inout"):
                for name in re.findall(r"\\\S+|[^\s,]+", match.group(3)):
                    if match.group(1) is None:
                        ports.add(plain(name))
                        continue
                    low, high = sorted((int(match.group(1)), int(match.group(2))))
                    ports.update(f"{plain(name)}[{bit}]" for bit in range(low, high + 1))
            continue
        if words[0] == "assign":
            match = re.match(r"^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$", statement)
            if not match:
                raise RunError(f"unparsed assignment in {path}: {statement[:80]}")
            assigned.update(plain(name) for name in match.groups())
            continue
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise RunError(f"unparsed statement in {path}: {statement[:80]}")
        master, name, body = match.groups()
        instances[plain(name)] = (master, read_connections(body))
    if not instances:
        raise RunError(f"{path} holds no instance of module {top}")
    nets = collections.defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, bits in connections.items():
            for net in bits:
                nets[net].append((name, pin))
    for port in ports:
        if port in nets or port in assigned:
            nets[port].append(("PIN", port))
    for net in assigned:
        nets[net].append(("ASSIGN", net))
    return {name: master for name, (master, _) in instances.items()}, dict(nets)


# Nets from the clock port through buffers, inverters and clock gates
def clock_nets(masters, nets, cells):
    pins = collections.defaultdict(dict)
    for net, members in nets.items():
        for owner, pin in members:
            if owner not in ("PIN", "ASSIGN"):
                pins[owner][pin] = net
    found = set()
    pending = [CLOCK_PORT] if CLOCK_PORT in nets else []
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for owner, pin in nets.get(net, []):
            if owner in ("PIN", "ASSIGN"):
                continue
            master = masters[owner]
            if not (TREE_CELL.match(master) or CLOCK_GATE.match(master) and pin == "CLK"):
                continue
            for output, other in pins[owner].items():
                if cells.get(master, {}).get("pins", {}).get(output, {}).get("direction") == "OUTPUT":
                    pending.append(other)
    return found


def direction(cells, master, pin):
    entry = cells.get(master, {}).get("pins", {}).get(pin)
    if entry is None:
        return None
    if entry["use"] in ("POWER", "GROUND"):
        return "supply"
    return entry["direction"]


# Hold the spares of one view of the layout to their ties and open outputs
def check_connections(source, masters, nets, cells, failures):
    pins = collections.defaultdict(dict)
    for net, members in nets.items():
        for owner, pin in members:
            if owner not in ("PIN", "ASSIGN"):
                pins[owner][pin] = net
    tree = clock_nets(masters, nets, cells)
    if not tree - {CLOCK_PORT}:
        raise RunError(f"no clock tree found from port {CLOCK_PORT} in the {source}")

    def driver(net):
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                continue
            if owner == "ASSIGN" or direction(cells, masters[owner], pin) == "OUTPUT":
                return owner, pin
        return None

    spares = sorted(name for name in masters if name.startswith(PREFIX))
    problems = []
    tie_nets = set()
    for name in spares:
        master = masters[name]
        if master in TIES:
            continue
        for pin, info in cells[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND") or info["direction"] != "INPUT":
                continue
            net = pins[name].get(pin)
            source_pin = driver(net) if net else None
            if net is None:
                problems.append(f"{name}/{pin} is not connected")
            elif source_pin is not None and source_pin[0].startswith(PREFIX) and masters[source_pin[0]] in TIES:
                tie_nets.add(net)
            elif master.startswith("SDF") and pin == "CLK" and net in tree:
                problems.append(f"spare flip-flop {name} has its clock pin on {net}, a net of the clock tree")
            elif master.startswith("SDF") and pin in ("SI", "SE"):
                problems.append(f"spare flip-flop {name} reached a scan chain at {pin} (net {net})")
            else:
                held = "nothing" if source_pin is None else "/".join(source_pin)
                problems.append(f"{name}/{pin} is on net {net}, driven by {held}, not by a tie cell of the spares")

    # Outputs of gates, flip-flops and ties drive nothing but spare inputs
    for name in spares:
        master = masters[name]
        for pin, info in cells[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND") or info["direction"] != "OUTPUT":
                continue
            net = pins[name].get(pin)
            if net is None:
                continue
            others = [member for member in nets[net] if member != (name, pin)]
            if master in TIES:
                strangers = [f"{owner}/{other}" for owner, other in others if not owner.startswith(PREFIX)]
                if strangers:
                    problems.append(f"tie {name} of the spares also drives {', '.join(strangers[:3])}")
            elif others:
                problems.append(f"{name}/{pin} drives {', '.join('/'.join(member) for member in others[:3])}")

    for problem in problems[:SHOWN]:
        log(f"{source}: {problem}")
    if problems:
        failures.append(f"{len(problems)} faults in the spares' connections in the {source}")
    else:
        log(f"{source}: every spare input is tied, every spare output open, {len(tie_nets)} tie nets, "
            f"{len(tree)} clock tree nets clear of the spares")
    return len(problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of flow/floorplan.py")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--top", default="iso_engine")
    args = parser.parse_args()

    failures = []
    try:
        cells = read_lefs(args.lef)
        with open(args.floorplan) as stream:
            regions = json.load(stream).get("regions")
        if not regions:
            raise RunError(f"{args.floorplan} holds no regions")
        for region in CLUSTERS:
            if region not in regions:
                raise RunError(f"{args.floorplan} has no region {region}")
        for master in list(CLUSTER) + list(TIES):
            if master not in cells:
                raise RunError(f"no LEF describes {master}")

        log(f"reading {args.def_file}")
        components, def_nets = read_def(args.def_file)
        log(f"reading {args.netlist}")
        masters, netlist_nets = read_netlist(args.netlist, args.top)
        unknown = sorted({master for master in masters.values() if master not in cells})
        if unknown:
            raise RunError(f"no LEF describes {', '.join(unknown[:5])}")

        # Count the spares and the placed cells
        spares = {name: entry for name, entry in components.items() if name.startswith(PREFIX)}
        placed = [entry for entry in components.values()
                  if not entry["master"].startswith(NOT_PLACED) and cells.get(entry["master"], {}).get("size")
                  and entry["master"] not in ("fakeram7_64x256", "fakeram_256x64")]
        gates = [name for name, entry in spares.items() if entry["master"] not in TIES]
        log(f"{len(spares)} spare cells, {len(gates)} of them gates and flip-flops, {len(placed)} placed cells "
            f"without taps, fillers and macros, spares {100 * len(gates) / max(len(placed), 1):.2f}% of them")
        if not spares:
            failures.append("the layout holds no spare cell")

        # Hold the DEF and the netlist to the same spares
        in_netlist = {name: master for name, master in masters.items() if name.startswith(PREFIX)}
        differing = sorted(name for name in set(spares) | set(in_netlist)
                           if spares.get(name, {}).get("master") != in_netlist.get(name))
        for name in differing[:SHOWN]:
            log(f"{name} is {spares.get(name, {}).get('master', 'missing')} in the DEF "
                f"and {in_netlist.get(name, 'missing')} in the netlist")
        if differing:
            failures.append(f"{len(differing)} spares differ between the DEF and the netlist")

        # Count the spares of each region by kind, where the middle of each cell lies
        counts = collections.defaultdict(collections.Counter)
        for name, entry in sorted(spares.items()):
            if not entry["placed"]:
                failures.append(f"{name} is not placed")
                continue
            width, height = cells[entry["master"]]["size"]
            if entry["orient"] in ("E", "W", "FE", "FW"):
                width = height
            middle = entry["x"] + width / 2
            region = next((region for region, (low, high) in regions.items() if low <= middle < high), "outside")
            counts[region][entry["master"]] += 1
        planned = dict(CLUSTER, **TIES)
        for region, clusters in CLUSTERS.items():
            short = []
            for master, count in planned.items():
                want = clusters * count
                have = counts[region][master]
                if have < want:
                    short.append(f"{have} of {want} {master}")
            total = sum(counts[region].values())
            log(f"{region}: {total} spare cells for {clusters} clusters of {sum(planned.values())}"
                + (", short of " + ", ".join(short) if short else ""))
            if short:
                failures.append(f"region {region} lacks planned spares: {', '.join(short[:4])}")
        for region in sorted(set(counts) - set(CLUSTERS)):
            log(f"{region}: {sum(counts[region].values())} spare cells outside the planned regions")
        strange = sorted({entry["master"] for entry in spares.values()} - set(planned))
        if strange:
            failures.append(f"spares of kinds outside the plan: {', '.join(strange[:4])}")

        check_connections("DEF", {name: entry["master"] for name, entry in components.items()}, def_nets, cells, failures)
        check_connections("netlist", masters, netlist_nets, cells, failures)
    except (RunError, OSError, ValueError, KeyError) as error:
        log(f"cannot run: {error}")
        log("FAIL")
        return 2

    summary = (f"{len(spares)} spare cells in {sum(CLUSTERS.values())} planned clusters, "
               + ", ".join(f"{region} {sum(counts[region].values())}" for region in CLUSTERS))
    for failure in failures:
        log(failure)
    log(("FAIL " if failures else "PASS ") + summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
