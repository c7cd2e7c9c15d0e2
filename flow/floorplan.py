#!/usr/bin/env python3
"""Floorplan of the isolation engine."""

import argparse
import json
import math
import os
import re
import sys

STATUS_MACRO = "fakeram_256x64"
LINE_MACRO = "fakeram7_64x256"
LINE_COUNT = 6

# Share of the width left beside the two macro columns: west, channel, east
REGION_SHARES = (26.0, 58.0, 42.0)

# Span of column B's pin edge beside which each lane's output registers stand, as a line buffer and the
# gap between its pin buses: between the read and the write pins, or above the write pins
LANE_SPANS = {0: (5, "between"), 1: (4, "above"), 2: (3, "above"), 3: (3, "between")}
LANE_SPAN_HEIGHT = 9.0
LANE_SETBACK = 4.6

NOT_CELLS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def log(text):
    print(f"floorplan: {text}", flush=True)


def read_lefs(paths):
    sites = {}
    cells = {}
    for path in paths:
        name = None
        site = None
        signal = False
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2 and name is None:
                    site = words[1]
                elif words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    cells[name] = {"class": None, "size": None, "pin_layer": None, "pin_y": None, "buses": {}}
                elif words[0] == "PIN" and name is not None:
                    signal = True
                    bus = words[1].split("[")[0]
                elif words[0] == "OBS" and name is not None:
                    signal = False
                elif words[0] == "USE" and name is not None:
                    signal = words[1].rstrip(";") in ("SIGNAL", "CLOCK")
                elif words[0] == "LAYER" and name is not None:
                    layer = words[1]
                elif words[0] == "RECT" and name is not None and signal and len(words) >= 5:
                    low, high = sorted((float(words[2]), float(words[4])))
                    extent = cells[name]["buses"].setdefault(bus, [low, high])
                    extent[0], extent[1] = min(extent[0], low), max(extent[1], high)
                    if cells[name]["pin_y"] is None:
                        cells[name]["pin_layer"] = layer
                        cells[name]["pin_y"] = (low + high) / 2
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if name is not None:
                        cells[name]["size"] = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "CLASS" and name is not None and cells[name]["class"] is None:
                    cells[name]["class"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == name:
                        name = None
                    elif words[1] == site:
                        site = None
    return sites, cells


def read_tracks(path):
    tracks = {}
    with open(path) as script:
        for line in script:
            words = line.split()
            if len(words) >= 2 and words[0] == "make_tracks" and "-y_pitch" in words:
                tracks.setdefault(words[1], (float(words[words.index("-y_offset") + 1]), float(words[words.index("-y_pitch") + 1])))
    return tracks


def read_instances(path, cells):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    found = []
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match or match.group(1) in NOT_CELLS:
                continue
            master, name = match.groups()
            if master not in cells:
                continue
            found.append((master, name.lstrip("\\")))
    return found


def snap(value, pitch, up=False):
    steps = value / pitch
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * pitch, 4)


def on_tracks(y, cell, orientation, tracks):
    """Whether a macro at y has its pins, all on one horizontal layer, on that layer's tracks."""
    offset, pitch = tracks[cell["pin_layer"]]
    flipped = orientation in ("MX", "R180")
    pin = y + (cell["size"][1] - cell["pin_y"] if flipped else cell["pin_y"])
    steps = (pin - offset) / pitch
    return abs(steps - round(steps)) < 1e-6


def snap_macro(y, cell, orientation, tracks, origin, row_height, up):
    """The row nearest y, from y up or down, at which the macro's pins lie on their tracks."""
    row = (y - origin) / row_height
    row = math.ceil(row - 1e-9) if up else math.floor(row + 1e-9)
    for step in range(200):
        candidate = round(origin + (row + (step if up else -step)) * row_height, 4)
        if on_tracks(candidate, cell, orientation, tracks):
            return candidate
    sys.exit(f"floorplan: no row near {y} puts the pins of the macro on their tracks")


def plan(args):
    sites, cells = read_lefs(args.lef)
    tracks = read_tracks(args.tracks)
    site_width, row_height = sites[args.site]
    instances = read_instances(args.netlist, cells)

    # Sum the synthesized areas
    std_area = 0.0
    macro_area = 0.0
    macros = {}
    for master, name in instances:
        width, height = cells[master]["size"]
        if cells[master]["class"] == "BLOCK":
            macro_area += width * height
            macros.setdefault(master, []).append(name)
        else:
            std_area += width * height
    count = {master: len(names) for master, names in macros.items()}
    log(f"{len(instances)} instances, standard cells {std_area:.1f} um2, macros {macro_area:.1f} um2 ({count})")
    if count.get(LINE_MACRO) != LINE_COUNT or count.get(STATUS_MACRO) != 1:
        sys.exit(f"floorplan: expected {LINE_COUNT} x {LINE_MACRO} and 1 x {STATUS_MACRO}, found {count}")

    line_width, line_height = cells[LINE_MACRO]["size"]
    status_width, status_height = cells[STATUS_MACRO]["size"]
    halo = args.halo

    # Size the core from the area, no lower than the macro columns
    core_target = (std_area + macro_area) / args.utilization
    column_height = 3 * (line_height + 2 * halo)
    height = max(column_height, math.sqrt(core_target / args.aspect))
    height = snap(height, row_height, up=True)
    width = snap(core_target / height, site_width)

    # Keep the outline that was fixed at RTL freeze
    if args.core:
        width, height = args.core
        log(f"core fixed at {width:.3f} x {height:.3f} um, {core_target:.1f} um2 at the target utilization")
    aspect = max(width / height, height / width)
    utilization = (std_area + macro_area) / (width * height)
    log(f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f}, starting utilization {100 * utilization:.2f}%")
    if aspect > args.max_aspect:
        sys.exit(f"floorplan: aspect ratio {aspect:.3f} is over {args.max_aspect}")

    # Split the width into west, column A, channel, column B and east
    column_width = line_width + 2 * halo
    rest = width - 2 * column_width
    west, channel, east = (rest * share / sum(REGION_SHARES) for share in REGION_SHARES)
    if min(west, channel, east) < status_width + 2 * halo:
        sys.exit(f"floorplan: regions of {west:.1f}, {channel:.1f} and {east:.1f} um are too narrow")
    column_a = west
    column_b = west + column_width + channel
    east_start = column_b + column_width

    # Place the line buffers: column A north to south with pins east, column B south to north with pins west.
    # Each stands on the nearest row, toward the middle of the core, that puts its pins on the routing tracks.
    margin = args.margin
    slot = height / 3
    slots = []
    for index in range(LINE_COUNT):
        column_x = column_a if index < 3 else column_b
        row = 2 - index if index < 3 else index - 3
        orientation = "MY" if index < 3 else "R0"
        x = snap(margin + column_x + halo, site_width)
        y = snap_macro(margin + row * slot + (slot - line_height) / 2, cells[LINE_MACRO], orientation, tracks,
                       margin, row_height, up=row == 0)
        slots.append({"index": index, "x": x, "y": y, "orientation": orientation})

    # Place the status memory in the north-west corner, pins east toward the mask logic.
    # It is turned rather than mirrored so that its clock pin, at the end of the pin edge, lies at the south
    # corner beside the rows, where its clock buffer can stand.
    status = {
        "x": snap(margin + halo, site_width),
        "y": snap_macro(margin + height - halo - status_height, cells[STATUS_MACRO], "R180", tracks,
                        margin, row_height, up=False),
        "orientation": "R180",
    }

    # Keep global placement out of the narrow strip between the status memory and column A
    strip = [round(margin + halo + status_width + halo, 3), round(status["y"] - halo, 3),
             round(margin + column_a, 3), round(margin + height, 3)]

    # Clear rows in two bands across the core at the gaps between stacked line buffers, for the M8 straps
    band_half = snap(args.band / 2, row_height, up=True)
    bands = []
    for lower, upper in ((slots[2], slots[1]), (slots[1], slots[0])):
        middle = snap((lower["y"] + line_height + upper["y"]) / 2, row_height)
        bands.append([round(middle - band_half, 4), round(middle + band_half, 4)])

    # Put each lane's output registers west of column B beside a span of its pin edge that holds no pins,
    # so that the wires to the lanes cross the column away from the read and write pins. They stand back
    # from the pins to leave the rows beside them to the read registers and the memories' hold buffers.
    buses = cells[LINE_MACRO]["buses"]
    lane_spans = {}
    for lane, (index, gap) in LANE_SPANS.items():
        slot = slots[index]
        if slot["orientation"] in ("MX", "R180"):
            sys.exit(f"floorplan: lane spans expect line buffer {index} upright, not {slot['orientation']}")
        if gap == "between":
            low, high = buses["rd_out"][1], buses["wd_in"][0]
        else:
            low, high = buses["wd_in"][1], line_height
        low, high = slot["y"] + low, slot["y"] + high
        for band_low, band_high in bands:
            if band_low < high and band_high > low:
                if band_low > low:
                    high = band_low
                else:
                    low = band_high
        centre = (low + high) / 2
        reach = min(high - low, LANE_SPAN_HEIGHT) / 2
        east = margin + column_b - LANE_SETBACK
        lane_spans[lane] = [round(east, 3), round(centre - reach, 3), round(centre + reach, 3)]
        log(f"lane {lane} registers beside line buffer {index}, {gap} its pins: x up to {east:.2f}, y {centre - reach:.2f} to {centre + reach:.2f}")

    # Give the outline and the span of the south pins in die coordinates
    die = [0.0, 0.0, round(width + 2 * margin, 4), round(height + 2 * margin, 4)]
    core = [margin, margin, round(margin + width, 4), round(margin + height, 4)]
    south = [round(margin + column_a + column_width, 3), round(margin + column_b, 3)]

    return {
        "generator": "flow/floorplan.py",
        "std_area_um2": round(std_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "utilization_target": args.utilization,
        "utilization": round(utilization, 5),
        "aspect_ratio": round(aspect, 4),
        "max_aspect_ratio": args.max_aspect,
        "halo_um": halo,
        "site": [site_width, row_height],
        "die": die,
        "core": core,
        "regions": {
            "west": [core[0], round(margin + west, 3)],
            "column_a": [round(margin + column_a, 3), round(margin + column_a + column_width, 3)],
            "channel": south,
            "column_b": [round(margin + column_b, 3), round(margin + column_b + column_width, 3)],
            "east": [round(margin + east_start, 3), core[2]],
        },
        "line_buffers": slots,
        "status": status,
        "power_bands": bands,
        "lane_spans": lane_spans,
        "soft_blockages": [strip] if strip[2] - strip[0] > 0.1 else [],
        "pins": {"west": "in_*", "east": "out_*", "south": ["clk", "rst_n", "scan_*"], "south_span": south},
    }


def write_make(floorplan, path):
    die = " ".join(f"{value:g}" for value in floorplan["die"])
    core = " ".join(f"{value:g}" for value in floorplan["core"])
    with open(path, "w") as out:
        out.write("# Generated by flow/floorplan.py\n")
        out.write(f"export DIE_AREA = {die}\n")
        out.write(f"export CORE_AREA = {core}\n")


def write_macros(floorplan, path):
    halo = floorplan["halo_um"]
    lines = [
        "# Generated by flow/floorplan.py",
        "",
        "# Find macros by master",
        "proc macros_of {master} {",
        "  set names {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }",
        "  }",
        "  return [lsort -dictionary $names]",
        "}",
        "",
        "# Place the line buffers in the cascade order of their names",
        f"set buffers [macros_of {LINE_MACRO}]",
        f"if {{[llength $buffers] != {LINE_COUNT}}} {{ error \"floorplan: found [llength $buffers] {LINE_MACRO}, expected {LINE_COUNT}\" }}",
        "set slots {",
    ]
    for slot in floorplan["line_buffers"]:
        lines.append(f"  {{{slot['x']} {slot['y']} {slot['orientation']}}}")
    status = floorplan["status"]
    lines += [
        "}",
        "foreach name $buffers slot $slots {",
        "  lassign $slot x y orientation",
        "  puts \"floorplan: $name at $x $y $orientation\"",
        "  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact",
        "}",
        "",
        "# Place the status memory",
        f"set status [macros_of {STATUS_MACRO}]",
        f"if {{[llength $status] != 1}} {{ error \"floorplan: found [llength $status] {STATUS_MACRO}, expected 1\" }}",
        f"puts \"floorplan: $status at {status['x']} {status['y']} {status['orientation']}\"",
        f"place_macro -macro_name [lindex $status 0] -location {{{status['x']} {status['y']}}} -orientation {status['orientation']} -exact",
        "",
        "# Fix macros and give each its halo",
        f"set halo [ord::microns_to_dbu {halo}]",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {[[$inst getMaster] isBlock]} {",
        "    $inst setPlacementStatus FIRM",
        "    odb::dbBox_create $inst $halo $halo $halo $halo",
        "  }",
        "}",
        "",
        "# Keep global placement out of narrow channels beside macros",
    ]
    for box in floorplan["soft_blockages"]:
        lines.append(f"create_blockage -region {{{' '.join(str(value) for value in box)}}} -soft")
    lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_bands(floorplan, path):
    bands = " ".join(f"{{{low} {high}}}" for low, high in floorplan["power_bands"])
    with open(path, "w") as out:
        out.write("# Generated by flow/floorplan.py\n")
        out.write(f"set power_bands {{{bands}}}\n")


def write_lane_spans(floorplan, path):
    spans = " ".join(f"{lane} {{{' '.join(str(value) for value in span)}}}" for lane, span in floorplan["lane_spans"].items())
    with open(path, "w") as out:
        out.write("# Generated by flow/floorplan.py\n")
        out.write(f"set lane_spans {{{spans}}}\n")


def write_pins(floorplan, path):
    die = floorplan["die"]
    low, high = floorplan["pins"]["south_span"]
    lines = [
        "# Generated by flow/floorplan.py",
        "",
        "proc port_names {pattern} { lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }] }",
        "",
        "# Put the tower input on the west edge, in bit order",
        "set_io_pin_constraint -region left:* -pin_names [port_names in_*]",
        "set_io_pin_constraint -group -order -pin_names [port_names in_*]",
        "",
        "# Put the candidate lanes on the east edge, lane 0 to the north",
        "set lanes [llength [get_ports out_valid*]]",
        "set width [expr {[llength [get_ports out_data*]] / $lanes}]",
        f"set band [expr {{{die[3]} / $lanes}}]",
        "for {set lane 0} {$lane < $lanes} {incr lane} {",
        "  set names [list out_valid\\[$lane\\]]",
        "  for {set bit 0} {$bit < $width} {incr bit} { lappend names out_data\\[[expr {$lane * $width + $bit}]\\] }",
        "  if {$lane == 0} { lappend names {*}[port_names out_resp] {*}[port_names out_eoe] }",
        f"  set top [expr {{{die[3]} - $lane * $band}}]",
        "  set_io_pin_constraint -region right:[expr {$top - $band}]-$top -pin_names $names",
        "  set_io_pin_constraint -group -order -pin_names $names",
        "}",
        "",
        "# Put the clock, reset and scan ports at the south end of the channel",
        f"set_io_pin_constraint -region bottom:{low}-{high} -pin_names [concat [port_names clk] [port_names rst_n] [port_names scan_*]]",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--aspect", type=float, default=1.25)
    parser.add_argument("--max-aspect", type=float, default=1.3)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--band", type=float, default=5.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    floorplan = plan(args)
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(floorplan, out, indent=2)
    write_make(floorplan, os.path.join(args.out, "floorplan.mk"))
    write_macros(floorplan, os.path.join(args.out, "macros.tcl"))
    write_pins(floorplan, os.path.join(args.out, "pins.tcl"))
    write_bands(floorplan, os.path.join(args.out, "power_bands.tcl"))
    write_lane_spans(floorplan, os.path.join(args.out, "lane_spans.tcl"))
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
