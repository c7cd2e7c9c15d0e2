#!/usr/bin/env python3
"""Spare cells of a layout"""

import argparse
import collections
import json
import re
import sys

import spare_use

# Plan of the specification, section Spare cells
PREFIX = spare_use.PREFIX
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
    "HB4xp67_ASAP7_75t_L": 1,
    "SDFHx1_ASAP7_75t_L": 1,
}
TIES = {"TIELOx1_ASAP7_75t_L": 1, "TIEHIx1_ASAP7_75t_L": 1}
CLUSTERS = {"west": 4, "channel": 12, "east": 8}

NOT_PLACED = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram7_64x256", "fakeram_256x64")
SHOWN = 10

# Reach of the clusters, counted along x and y, and the pins that the plan puts a cluster beside
REACH_UM = (12.0, 22.0)
SAMPLE_UM = 0.54
STATUS_MACRO = "fakeram_256x64"
STATUS_READ = re.compile(r"^rd_out\[\d+\]$")

NETLIST_KEYWORDS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class RunError(Exception):
    pass


def log(message):
    print(f"check_spares: {message}", flush=True)


def plain(name):
    return name.strip().replace("\\", "")


# Pin directions, first shapes and sizes of the cells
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
                elif pin is not None and words[0] == "RECT" and "rect" not in cell["pins"][pin]:
                    cell["pins"][pin]["rect"] = tuple(float(word) for word in words[1:5])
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


# Rows, components with their places, and the pins on each net
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise RunError(f"{path} gives no units")
    scale = int(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        if count_y != 1:
            raise RunError(f"row at {x} {y} in {path} is {count_y} sites high")
        rows.append((x / scale, y / scale, count_x * step_x / scale))
    if not rows:
        raise RunError(f"{path} has no rows")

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
    return components, nets, rows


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


# Signal pins of a cell as the spare use test wants them
def signal_pins(cells):
    def pins(master):
        return {pin: info["direction"].lower() for pin, info in cells.get(master, {}).get("pins", {}).items()
                if info["use"] not in ("POWER", "GROUND") and info["direction"] in ("INPUT", "OUTPUT")}
    return pins


# Find the output net of each cluster's TIELO cell
def tie_nets(masters, nets, pins):
    outputs = {}
    for net, members in nets.items():
        for owner, pin in members:
            master = masters.get(owner, "")
            if owner.startswith(PREFIX) and master.startswith(spare_use.TIE_LOW) and pins(master).get(pin) == "output":
                outputs[owner] = net
    return outputs


# Say how a spare is used: the inputs off its tie net and the outputs that drive something
def describe_use(name, masters, nets, pins, ties):
    connected = {}
    for net, members in nets.items():
        for owner, pin in members:
            if owner == name:
                connected[pin] = net
    cluster = spare_use.cluster_of(name)
    tie = next((net for owner, net in ties.items() if spare_use.cluster_of(owner) == cluster), None)
    parts = []
    for pin, direction in sorted(pins(masters[name]).items()):
        net = connected.get(pin)
        if direction == "input" and (net is None or net != tie):
            parts.append(f"{pin} on {net or 'no net'}")
        elif direction == "output" and net is not None and net != tie and len(nets.get(net, [])) > 1:
            parts.append(f"{pin} drives {len(nets[net]) - 1} pins of {net}")
    return ", ".join(parts) or f"the tie net {tie} of its cluster is not the cluster's own"


# Hold each cluster's tie net to the inputs of the cluster's own spares
def check_tie_nets(source, masters, nets, pins, failures):
    ties = tie_nets(masters, nets, pins)
    faults = []
    for name in sorted(masters):
        if name.startswith(PREFIX) and masters[name].startswith(spare_use.TIE_LOW) and name not in ties:
            faults.append(f"{name} drives no net")
    for name, net in sorted(ties.items()):
        cluster = spare_use.cluster_of(name)
        strangers = [f"{owner}/{pin}" for owner, pin in nets[net]
                     if owner != name and (spare_use.cluster_of(owner) != cluster
                                           or pins(masters.get(owner, "")).get(pin) != "input")]
        if strangers:
            faults.append(f"tie net {net} of {name} also feeds {', '.join(strangers[:3])}")
    for fault in faults[:SHOWN]:
        log(f"{source}: {fault}")
    if faults:
        failures.append(f"{len(faults)} tie nets of the spares in the {source} are not their cluster's own")
    return ties


# Share of the row length within each reach of the nearest cluster's centre, and the farthest point
def reach(rows, regions, centres, height):
    within = [0.0 for _ in REACH_UM]
    total = 0.0
    farthest = (0.0, None)
    for x, y, length in rows:
        middle = y + height / 2
        for low, high in regions:
            start, end = max(x, low), min(x + length, high)
            position = start
            while position < end:
                step = min(SAMPLE_UM, end - position)
                point = position + step / 2
                distance = min(abs(point - cx) + abs(middle - cy) for cx, cy in centres)
                for index, limit in enumerate(REACH_UM):
                    if distance <= limit:
                        within[index] += step
                total += step
                if distance > farthest[0]:
                    farthest = (distance, (point, middle))
                position += step
    if total == 0:
        raise RunError("no row lies in the regions of the spares")
    return [100 * value / total for value in within], total * height, farthest


# Area of the rows inside a span of x
def rows_area(rows, span, height):
    low, high = span
    return sum(max(0.0, min(x + length, high) - max(x, low)) * height for x, _, length in rows)


# Split the rows of a span of x into those south of a macro, beside it and north of it
def status_sides(rows, span, entry, cell, height):
    bottom = entry["y"]
    top = entry["y"] + (cell["size"][0] if entry["orient"] in ("E", "W", "FE", "FW") else cell["size"][1])
    sides = {"south": [], "beside": [], "north": []}
    for row in rows:
        y = row[1]
        side = "south" if y + height <= bottom else "north" if y >= top else "beside"
        sides[side].append(row)
    return {side: rows_area(chosen, span, height) for side, chosen in sides.items()}


# Place a macro pin's first shape on the die
def pin_point(entry, cell, pin):
    x0, y0, x1, y1 = cell["pins"][pin]["rect"]
    width, height = cell["size"]
    px, py = (x0 + x1) / 2, (y0 + y1) / 2
    flips = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py)}
    if entry["orient"] not in flips:
        raise RunError(f"cannot place a pin of a macro turned {entry['orient']}")
    dx, dy = flips[entry["orient"]]
    return entry["x"] + dx, entry["y"] + dy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of flow/floorplan.py")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--top", default="iso_engine")
    parser.add_argument("--used", action="append", default=[],
                        help="spares that a metal fix uses, separated by commas")
    args = parser.parse_args()
    named = sorted({name.strip() for group in args.used for name in group.split(",") if name.strip()})

    failures = []
    try:
        cells = read_lefs(args.lef)
        pins = signal_pins(cells)
        with open(args.floorplan) as stream:
            floorplan = json.load(stream)
        regions = floorplan.get("regions")
        if not regions:
            raise RunError(f"{args.floorplan} holds no regions")
        for region in CLUSTERS:
            if region not in regions:
                raise RunError(f"{args.floorplan} has no region {region}")
        for master in list(CLUSTER) + list(TIES):
            if master not in cells:
                raise RunError(f"no LEF describes {master}")

        log(f"reading {args.def_file}")
        components, def_nets, rows = read_def(args.def_file)
        log(f"reading {args.netlist}")
        masters, netlist_nets = read_netlist(args.netlist, args.top)
        unknown = sorted({master for master in masters.values() if master not in cells})
        if unknown:
            raise RunError(f"no LEF describes {', '.join(unknown[:5])}")
        def_masters = {name: entry["master"] for name, entry in components.items()}

        # Count the spares and the placed cells
        spares = {name: entry for name, entry in components.items() if name.startswith(PREFIX)}
        placed = [entry for entry in components.values()
                  if not entry["master"].startswith(NOT_PLACED) and cells.get(entry["master"], {}).get("size")
                  and entry["master"] not in MACROS]
        gates = [name for name, entry in spares.items() if entry["master"] not in TIES]
        log(f"{len(spares)} spare cells, {len(gates)} of them gates and flip-flops, {len(placed)} placed cells "
            f"without taps, fillers and macros, spares {100 * len(gates) / max(len(placed), 1):.2f}% of them")
        if not spares:
            failures.append("the layout holds no spare cell")

        # Price the spares against the core
        area = sum(cells[entry["master"]]["size"][0] * cells[entry["master"]]["size"][1] for entry in spares.values())
        x0, y0, x1, y1 = floorplan["core"]
        core = (x1 - x0) * (y1 - y0)
        start = floorplan["std_area_um2"] + floorplan["macro_area_um2"]
        log(f"{area:.2f} um2 of spares; starting utilization {100 * start / core:.2f}% without them, "
            f"{100 * (start + area) / core:.2f}% with them")

        # Hold the DEF and the netlist to the same spares
        in_netlist = {name: master for name, master in masters.items() if name.startswith(PREFIX)}
        differing = sorted(name for name in set(spares) | set(in_netlist)
                           if spares.get(name, {}).get("master") != in_netlist.get(name))
        for name in differing[:SHOWN]:
            log(f"{name} is {spares.get(name, {}).get('master', 'missing')} in the DEF "
                f"and {in_netlist.get(name, 'missing')} in the netlist")
        if differing:
            failures.append(f"{len(differing)} spares differ between the DEF and the netlist")

        # Sort the spares into unused and used by their connections, in both views
        ties = check_tie_nets("DEF", def_masters, def_nets, pins, failures)
        check_tie_nets("netlist", masters, netlist_nets, pins, failures)
        unused = spare_use.unused_spares(def_masters, def_nets, pins)
        used = sorted(set(spares) - unused)
        netlist_used = sorted(set(in_netlist) - spare_use.unused_spares(masters, netlist_nets, pins))
        if used != netlist_used:
            failures.append(f"the DEF has {len(used)} used spares and the netlist {len(netlist_used)}, "
                            f"differing in {', '.join(sorted(set(used) ^ set(netlist_used))[:4])}")
        log(f"{len(unused)} unused spares, {len(used)} used")
        for name in used:
            log(f"used: {name} ({describe_use(name, def_masters, def_nets, pins, ties)})")

        # Allow only the spares that the fix names as used
        strangers = [name for name in named if name not in spares]
        if strangers:
            failures.append(f"--used names {len(strangers)} cells that are no spares: {', '.join(strangers[:4])}")
        unnamed = [name for name in used if name not in named]
        if unnamed:
            failures.append(f"{len(unnamed)} spares are used without being named by --used: {', '.join(unnamed[:4])}")
        idle = [name for name in named if name in unused]
        if idle:
            failures.append(f"{len(idle)} spares named by --used are still unused: {', '.join(idle[:4])}")

        # Count the unused spares of each region by kind, where the middle of each cell lies
        def region_of(entry):
            width, height = cells[entry["master"]]["size"]
            if entry["orient"] in ("E", "W", "FE", "FW"):
                width = height
            middle = entry["x"] + width / 2
            return next((region for region, (low, high) in regions.items() if low <= middle < high), "outside")

        counts = collections.defaultdict(collections.Counter)
        spent = collections.defaultdict(collections.Counter)
        for name, entry in sorted(spares.items()):
            if not entry["placed"]:
                failures.append(f"{name} is not placed")
                continue
            if name in unused:
                counts[region_of(entry)][entry["master"]] += 1
            elif name in named:
                spent[region_of(entry)][entry["master"]] += 1
        planned = dict(CLUSTER, **TIES)
        for region, clusters in CLUSTERS.items():
            wrong = []
            for master, count in planned.items():
                want = clusters * count - spent[region][master]
                have = counts[region][master]
                if have != want:
                    wrong.append(f"{have} of {want} {master}")
            log(f"{region}: {sum(counts[region].values())} unused spare cells, "
                f"{sum(spent[region].values())} used by name, for {clusters} clusters of {sum(planned.values())}"
                + (", off the plan in " + ", ".join(wrong) if wrong else ""))
            if wrong:
                failures.append(f"region {region} is off the plan in {', '.join(wrong[:4])}")
        for region in sorted(set(counts) - set(CLUSTERS)):
            failures.append(f"{sum(counts[region].values())} unused spares lie outside the planned regions")
        strange = sorted({entry["master"] for entry in spares.values()} - set(planned))
        if strange:
            failures.append(f"spares of kinds outside the plan: {', '.join(strange[:4])}")

        # Measure the reach of the clusters over the rows, and from the status memory's read pins
        members = collections.defaultdict(list)
        for name, entry in spares.items():
            if entry["placed"]:
                width, height = cells[entry["master"]]["size"]
                members[spare_use.cluster_of(name)].append((entry["x"] + width / 2, entry["y"] + height / 2))
        centres = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                   for cluster, points in members.items() if cluster}
        if not centres:
            raise RunError("no placed cluster of spares")
        shares, row_area, (distance, point) = reach(rows, [regions[region] for region in CLUSTERS],
                                                    list(centres.values()), floorplan["site"][1])
        log(f"reach: {row_area:.0f} um2 of rows in the regions, "
            + ", ".join(f"{share:.1f}% within {limit:g} um" for share, limit in zip(shares, REACH_UM))
            + f" of a cluster's centre; farthest point {distance:.1f} um away, at {point[0]:.1f} {point[1]:.1f}")
        status = [(name, entry) for name, entry in components.items() if entry["master"] == STATUS_MACRO]
        if len(status) != 1:
            raise RunError(f"the DEF holds {len(status)} status memories")
        name, entry = status[0]
        log("rows: " + ", ".join(f"{region} {rows_area(rows, regions[region], floorplan['site'][1]):.1f} um2"
                                 for region in CLUSTERS)
            + "; in the west " + ", ".join(f"{area:.2f} um2 {side}" for side, area in
                                           status_sides(rows, regions["west"], entry, cells[STATUS_MACRO],
                                                        floorplan["site"][1]).items())
            + f" of {name}")
        read = [pin_point(entry, cells[STATUS_MACRO], pin) for pin in cells[STATUS_MACRO]["pins"] if STATUS_READ.match(pin)]
        if not read:
            raise RunError(f"{STATUS_MACRO} has no read pins")
        nearest = [min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items()) for x, y in read]
        log(f"reach: the {len(read)} read pins of {name} lie {min(nearest)[0]:.1f} to {max(nearest)[0]:.1f} um "
            f"from the centre of {', '.join(sorted({cluster for _, cluster in nearest}))}")
        for cluster, (cx, cy) in sorted(centres.items(), key=lambda item: (item[0].rsplit("_", 1)[0], int(item[0].rsplit("_", 1)[1]))):
            log(f"cluster {cluster}: centre {cx:.1f} {cy:.1f}, {len(members[cluster])} cells")
    except (RunError, OSError, ValueError, KeyError) as error:
        log(f"cannot run: {error}")
        log("FAIL")
        return 2

    summary = (f"{len(spares)} spare cells in {sum(CLUSTERS.values())} planned clusters, {len(used)} used, "
               + ", ".join(f"{region} {sum(counts[region].values())} unused" for region in CLUSTERS))
    for failure in failures:
        log(failure)
    log(("FAIL " if failures else "PASS ") + summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
