#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import json
import re
import sys

import spare_use

LINE_MACRO = "fakeram7_64x256"
STATUS_MACRO = "fakeram_256x64"
POWER_LAYERS = {"M1", "M2", "M8", "M9"}
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SOUTH_PORTS = re.compile(r"^(clk|rst_n|scan_\w+)(\[\d+\])?$")
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}

failures = []


def log(text):
    print(f"check: {text}", flush=True)


def check(ok, text):
    if ok:
        log(f"ok    {text}")
    else:
        log(f"FAIL  {text}")
        failures.append(text)


def unescape(name):
    return name.replace("\\", "")


# Sizes of the cells, and the direction of each signal pin
def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    pins[name] = {}
                elif name and len(words) >= 4 and words[0] == "SIZE" and pin is None:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) == 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[name][pin] = words[1].rstrip(";").lower()
                elif pin and len(words) >= 2 and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pins[name][pin] = "supply"
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes, pins


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        sys.exit(f"check: the DEF has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {}
    design["units"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    scale = design["units"]
    die = [int(value) / scale for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    design["rows"] = rows

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if placed:
            entry["status"] = placed.group(1)
            entry["x"] = int(placed.group(2)) / scale
            entry["y"] = int(placed.group(3)) / scale
            entry["orient"] = placed.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        if halo:
            entry["halo"] = [int(value) / scale for value in halo.groups()]
        components[name] = entry
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS"):
        words = statement.split()
        name = unescape(words[1])
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        special = "+ SPECIAL" in statement
        pins[name] = {
            "layers": layers,
            "x": int(placed.group(1)) / scale if placed else None,
            "y": int(placed.group(2)) / scale if placed else None,
            "net": unescape(net.group(1)) if net else name,
            "special": special,
        }
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for statement in section(text, "NETS"):
        words = statement.split()
        name = unescape(words[1])
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        nets[name] = connections
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special_layers = set()
    for statement in section(text, "SPECIALNETS"):
        for layer, rest in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+ [^\n]*)", statement):
            # Patches that pdngen adds between the vias of a stack belong to the stack
            if "SHAPE DRCFILL" in rest:
                continue
            shape = re.search(r"\( (-?\d+|\*) (-?\d+|\*)( -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)", rest)
            if shape:
                special_layers.add(layer)
    design["special_layers"] = special_layers
    return design


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def box_of(entry, sizes):
    width, height = sizes[entry["master"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [entry["x"], entry["y"], entry["x"] + width, entry["y"] + height]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def on_grid(value, origin, pitch):
    steps = (value - origin) / pitch
    return abs(steps - round(steps)) < 1e-6


def check_outline(design, floorplan, sizes, args):
    die = design["die"]
    core = floorplan["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = max(width / height, height / width)
    check(aspect <= args.max_aspect, f"core {width:.2f} x {height:.2f} um, aspect ratio {aspect:.3f} (at most {args.max_aspect})")
    check(all(abs(a - b) < 1e-6 for a, b in zip(floorplan["die"], die)), f"die {die} as planned")
    utilization = (floorplan["std_area_um2"] + floorplan["macro_area_um2"]) / (width * height)
    check(abs(utilization - args.utilization) <= 0.01,
          f"starting utilization {100 * utilization:.2f}% (within a point of {100 * args.utilization:.0f}%)")
    placed = sum(sizes[entry["master"]][0] * sizes[entry["master"]][1]
                 for entry in design["components"].values() if entry["master"] in sizes)
    log(f"info  utilization of cells, taps and macros now {100 * placed / (width * height):.2f}%")
    rows = design["rows"]
    if rows:
        low_x = min(row[0] for row in rows)
        low_y = min(row[1] for row in rows)
        check(low_x >= core[0] - 1e-6 and low_y >= core[1] - 1e-6, "rows lie inside the core")


def check_macros(design, floorplan, sizes, args):
    site_width, row_height = floorplan["site"]
    core = floorplan["core"]
    halo = args.halo
    macros = {name: entry for name, entry in design["components"].items() if entry["master"] in (LINE_MACRO, STATUS_MACRO)}
    lines = sorted((name for name, entry in macros.items() if entry["master"] == LINE_MACRO), key=natural)
    status = [name for name, entry in macros.items() if entry["master"] == STATUS_MACRO]
    check(len(lines) == 6 and len(status) == 1, f"{len(lines)} line buffers and {len(status)} status memory")

    planned = {}
    for name, slot in zip(lines, floorplan["line_buffers"]):
        planned[name] = slot
    if status:
        planned[status[0]] = floorplan["status"]

    boxes = {}
    for name, entry in sorted(macros.items()):
        if entry["x"] is None:
            check(False, f"{name} is placed")
            continue
        box = box_of(entry, sizes)
        boxes[name] = box
        check(entry["status"] in ("FIXED", "FIRM"), f"{name} is fixed ({entry['status']})")
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        check(inside, f"{name} lies inside the core")
        check(on_grid(entry["x"], core[0], site_width) and on_grid(entry["y"], core[1], row_height),
              f"{name} at ({entry['x']}, {entry['y']}) is on the site and row grid")
        slot = planned.get(name)
        if slot:
            orient = DEF_ORIENT.get(entry["orient"], entry["orient"])
            check(orient == slot["orientation"], f"{name} faces the channel ({orient}, planned {slot['orientation']})")
            check(abs(entry["x"] - slot["x"]) < 1e-6 and abs(entry["y"] - slot["y"]) < 1e-6, f"{name} stands where planned")
        check(entry["halo"] is not None and min(entry["halo"]) >= halo - 1e-6, f"{name} has a halo of {entry['halo']} um")

    names = sorted(boxes)
    for index, first in enumerate(names):
        grown = [boxes[first][0] - halo, boxes[first][1] - halo, boxes[first][2] + halo, boxes[first][3] + halo]
        for second in names[index + 1:]:
            check(not overlaps(grown, boxes[second]), f"{first} and {second} keep their halos apart")

    # Keep rows and cells out of each halo
    crowded = []
    for name, box in boxes.items():
        grown = [box[0] - halo + 1e-6, box[1] - halo + 1e-6, box[2] + halo - 1e-6, box[3] + halo - 1e-6]
        for row in design["rows"]:
            if overlaps(grown, [row[0], row[1], row[0] + row[2], row[1] + row_height]):
                crowded.append(f"row at {row[1]} by {name}")
                break
    check(not crowded, f"no row reaches into a macro's halo {crowded[:3]}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_pins(design, floorplan):
    die = design["die"]
    tolerance = 0.5
    wrong = []
    layers = set()
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        layers.update(pin["layers"])
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        if name.startswith("in_"):
            side_ok = abs(pin["x"] - die[0]) < tolerance
            side = "west"
        elif name.startswith("out_"):
            side_ok = abs(pin["x"] - die[2]) < tolerance
            side = "east"
        elif SOUTH_PORTS.match(name):
            low, high = floorplan["pins"]["south_span"]
            side_ok = abs(pin["y"] - die[1]) < tolerance and low - tolerance <= pin["x"] <= high + tolerance
            side = "south, at the channel"
        else:
            wrong.append(f"{name} has no planned side")
            continue
        if not side_ok:
            wrong.append(f"{name} not {side} at ({pin['x']}, {pin['y']})")
    count = sum(1 for pin in design["pins"].values() if not pin["special"])
    check(not wrong, f"{count} signal pins on their planned sides {wrong[:5]}")
    check(layers <= SIGNAL_LAYERS, f"signal pins on {sorted(layers)}, within M1 to M7")


def check_layers(design, settings):
    check(settings.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    special = design["special_layers"]
    check(special <= POWER_LAYERS, f"supply wires on {sorted(special)}, only rails on M1 and M2 and straps on M8 and M9")
    check({"M8", "M9"} <= special, "supply straps on M8 and M9")
    routed = design["routed_layers"]
    check(routed <= SIGNAL_LAYERS, f"signal wires on {sorted(routed) or 'no layer yet'}, within M1 to M7")
    supply_pins = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    check(supply_pins <= {"M8", "M9"} and supply_pins, f"supply pins on {sorted(supply_pins)}")


def check_scan(design, pins, args):
    components = design["components"]
    # Unused spare flip-flops stay off the chains, with every input tied
    unused = spare_use.unused_spares({name: entry["master"] for name, entry in components.items()}, design["nets"],
                                     lambda master: pins.get(master, {}))
    flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH") and name not in unused}
    log(f"{sum(1 for name in unused if components[name]['master'].startswith('SDFH'))} unused spare flip-flops "
        f"left out of the chains")
    plain = [name for name, entry in components.items() if re.match(r"^(DFF|DHL|DLL)", entry["master"])]
    check(not plain, f"every flip-flop is a scan flip-flop ({len(plain)} are not) {plain[:3]}")
    if not flops:
        check(False, "the design holds scan flip-flops")
        return

    # Find where each net goes
    loads = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            net_of[(inst, pin)] = net
            master = components.get(inst, {}).get("master", "")
            loads.setdefault(net, []).append((inst, pin, master))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    # Step from a net to the next scan input, or to the chain's end, through buffers and inverters
    def next_hop(net, end):
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                if current == end:
                    return "end"
                for inst, pin, master in loads.get(current, []):
                    if master.startswith("SDFH") and pin == "SI":
                        return inst
                for inst, pin, master in loads.get(current, []):
                    if re.match(r"^(BUF|INV|HB)", master) and (inst, "Y") in net_of:
                        following.append(net_of[(inst, "Y")])
            frontier = following
        return None

    chains = []
    seen = set()
    index = 0
    while f"scan_in[{index}]" in port_net:
        net = port_net[f"scan_in[{index}]"]
        end = port_net.get(f"scan_out[{index}]")
        length = 0
        broken = None
        while True:
            hop = next_hop(net, end)
            if hop == "end":
                break
            if hop is None or hop in seen:
                broken = net
                break
            seen.add(hop)
            length += 1
            net = net_of.get((hop, "QN"))
            if net is None:
                broken = f"{hop}/QN"
                break
        chains.append(length)
        check(broken is None, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] through {length} flip-flops"
              + (f", broken at {broken}" if broken else ""))
        index += 1
    check(len(chains) == args.chains, f"{len(chains)} scan chains ({args.chains} planned)")
    if chains:
        check(max(chains) - min(chains) <= 1, f"chains balanced within one flip-flop ({min(chains)} to {max(chains)})")
    check(seen == flops, f"{len(seen)} of {len(flops)} scan flip-flops on a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--max-aspect", type=float, default=1.3)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    log(f"reading {args.def_file}")
    design = read_def(args.def_file)
    with open(args.floorplan) as stream:
        floorplan = json.load(stream)
    settings = read_config(args.config)
    sizes, pins = read_lef_sizes(args.lef)

    check_outline(design, floorplan, sizes, args)
    check_macros(design, floorplan, sizes, args)
    check_pins(design, floorplan)
    check_layers(design, settings)
    check_scan(design, pins, args)

    if failures:
        log(f"{len(failures)} checks failed")
        sys.exit(1)
    log("all checks passed")


if __name__ == "__main__":
    main()
