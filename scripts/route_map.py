#!/usr/bin/env python3
"""Global-route congestion map"""

import argparse
import collections
import json
import os
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
MACRO_NAMES = {
    "u_status_mem.u_sram.u_status": "status memory",
    **{f"u_line_ctrl.g_buffer[{n}].u_buffer.u_line": f"line buffer {n}" for n in range(6)},
}
TOP_CELLS = [
    (re.compile(r"^hold\d"), "hold buffer"),
    (re.compile(r"^(rebuffer|split|wire|load_slew|max_length|max_cap)\d"), "repair buffer"),
    (re.compile(r"^(clkbuf|clkload|memory_clock|cts)"), "clock tree"),
    (re.compile(r"^(input|output|scan_out_buffer_)\d"), "port buffer"),
]
SHADES = " .:-=+*#"
BANDS = [(0.25, 0xDCE9F5), (0.5, 0x9CC3E4), (0.75, 0x4A90C8), (None, 0x1F4E79)]


def log(text):
    print(f"route map: {text}", flush=True)


def fail(text):
    sys.exit(f"route map: FAIL  {text}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def def_section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"the DEF has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / scale for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    components = {}
    for statement in def_section(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not placed:
            fail(f"component {words[1]} is not placed")
        components[plain(words[1])] = (words[2], int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3))
    vias = {}
    for statement in def_section(text, "VIAS"):
        words = statement.split()
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if layers:
            vias[words[1]] = (layers.group(1), layers.group(2))
    stacks = collections.defaultdict(set)
    for statement in def_section(text, "SPECIALNETS"):
        for x, y, name in re.findall(r"\+ SHAPE \w+ \( (-?\d+) (-?\d+) \) (\S+)", statement):
            if name in vias:
                for layer in vias[name]:
                    stacks[layer].add((int(x) / scale, int(y) / scale))
    nets = {}
    for statement in def_section(text, "NETS"):
        words = statement.split()
        head = statement.split("+")[0]
        nets[plain(words[1])] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return scale, die, components, nets, stacks


def read_guides(path, scale):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = plain(words[0])
            elif len(words) == 5:
                guides[net].append(tuple(int(value) / scale for value in words[:4]) + (words[4],))
            elif words and words[0] not in "()":
                fail(f"unparsed line in {path}: {line.strip()[:80]}")
    if not guides:
        fail(f"no guides in {path}")
    return guides


def read_overflow(path):
    """Edges over capacity in the router's final congestion table, from its log."""
    with open(path) as stream:
        text = stream.read()
    table = text.split("Final congestion report", 1)
    if len(table) < 2:
        fail(f"{path} has no final congestion report")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)", table[1], re.M)
    if not total:
        fail(f"{path} has no total in its final congestion report")
    return int(total.group(3))


def read_congestion(path, expected):
    # The router writes no report when nothing overflows, so an old one may still lie there
    if not os.path.exists(path):
        if expected:
            fail(f"{path} is missing, and the router's log gives {expected} edges over capacity")
        return []
    with open(path) as stream:
        text = stream.read()
    edges = []
    for block in text.split("violation type:")[1:]:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", block)
        load = re.search(r"capacity:(\d+) usage:(\d+)", block)
        if not box or not load:
            fail(f"unparsed entry in {path}: {block.strip()[:80]}")
        edges.append({
            "kind": block.split("\n")[0].strip(),
            "box": tuple(float(value) for value in box.groups()[:4]),
            "capacity": int(load.group(1)),
            "usage": int(load.group(2)),
            "nets": [plain(net) for net in re.findall(r"net:(\S+)", block)],
        })
    if len(edges) != expected:
        fail(f"{path} lists {len(edges)} edges over capacity, the router's log {expected}")
    return edges


def macro_boxes(components, masters):
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if masters[master]["class"] != "BLOCK":
            continue
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def kind_of(inst, pin, components, masters):
    """An end of a net as a macro pin bus, a port, or a unit's registers or logic."""
    if inst == "PIN":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    master = components[inst][0]
    if inst in MACRO_NAMES:
        return MACRO_NAMES[inst] + " " + pin.split("[")[0]
    if "." not in inst:
        for pattern, name in TOP_CELLS:
            if pattern.match(inst):
                return name
        return "top-level logic"
    unit = inst.split(".")[0]
    return f"{unit} {'registers' if re.match(r'^(SDF|DFF)', master) else 'logic'}"


def split_net(net, nets, components, masters):
    driver, loads = None, []
    for inst, pin in nets[net]:
        output = inst != "PIN" and pin in masters[components[inst][0]]["outputs"]
        if output and driver is None:
            driver = (inst, pin)
        else:
            loads.append((inst, pin))
    if driver is None:
        ports = [end for end in loads if end[0] == "PIN"]
        if ports:
            driver = ports[0]
            loads.remove(driver)
    return driver, loads


def side_of(inst, components, column):
    if inst == "PIN":
        return "edge"
    x = components[inst][1]
    return "west" if x < column[0] else "east" if x > column[1] else "column"


def crossing_spans(boxes, column):
    """Spans along the macro column from south to north: over each macro, and south, between and north of them."""
    stack = sorted((box[1], box[3], MACRO_NAMES.get(name, name).replace("line buffer", "buffer")) for name, box in boxes.items()
                   if box[0] >= column[0] - 1e-6 and box[2] <= column[1] + 1e-6)
    if not stack:
        fail(f"no macro in the column from x {column[0]} to {column[1]}")
    spans = [(None, stack[0][0], f"south of {stack[0][2]}")]
    for index, (bottom, top, name) in enumerate(stack):
        spans.append((bottom, top, f"over {name}"))
        if index + 1 < len(stack):
            spans.append((top, stack[index + 1][0], f"{name} to {stack[index + 1][2].split()[-1]}"))
    spans.append((stack[-1][1], None, f"north of {stack[-1][2]}"))
    return spans


def span_of(y, spans):
    for low, high, name in spans:
        if (low is None or y >= low) and (high is None or y < high):
            return name
    fail(f"y {y} lies in no span")


def crossings(guides, nets, components, masters, column, spans):
    """Each crossing of the column's middle line by a horizontal guide, by the flow of its net."""
    middle = (column[0] + column[1]) / 2
    flows = collections.defaultdict(collections.Counter)
    crossing_nets = set()
    for net, shapes in guides.items():
        runs = [shape for shape in shapes if shape[4] in HORIZONTAL and shape[0] <= middle <= shape[2]]
        if not runs:
            continue
        if net not in nets:
            fail(f"net {net} of the guides is not in the DEF")
        crossing_nets.add(net)
        driver, loads = split_net(net, nets, components, masters)
        source = "undriven" if driver is None else f"{kind_of(*driver, components, masters)} ({side_of(driver[0], components, column)})"
        sinks = ", ".join(sorted({f"{kind_of(*end, components, masters)} ({side_of(end[0], components, column)})" for end in loads}))
        for shape in runs:
            flows[(source, sinks)][span_of((shape[1] + shape[3]) / 2, spans)] += 1
    return crossing_nets, flows


def hot_nets(edges, nets, components, masters):
    """Nets on the edges over capacity, by what they join."""
    groups = collections.defaultdict(set)
    for edge in edges:
        for net in edge["nets"]:
            if net not in nets:
                fail(f"net {net} of the congestion report is not in the DEF")
            driver, loads = split_net(net, nets, components, masters)
            source = "undriven" if driver is None else kind_of(*driver, components, masters)
            sinks = ", ".join(sorted({kind_of(*end, components, masters) for end in loads}))
            groups[f"{source} -> {sinks}"].add(net)
    return groups


def demand_grid(guides, layer, die, pitch):
    """Nets with a guide on the layer in each gcell."""
    columns = int((die[2] - die[0]) / pitch) + 1
    rows = int((die[3] - die[1]) / pitch) + 1
    grid = [[0] * columns for _ in range(rows)]
    for shapes in guides.values():
        covered = set()
        for x0, y0, x1, y1, name in shapes:
            if name != layer:
                continue
            for row in range(int((y0 - die[1]) / pitch + 1e-6), min(rows, int((y1 - die[1]) / pitch - 1e-6) + 1)):
                for column in range(int((x0 - die[0]) / pitch + 1e-6), min(columns, int((x1 - die[0]) / pitch - 1e-6) + 1)):
                    covered.add((row, column))
        for row, column in covered:
            grid[row][column] += 1
    return grid


def text_map(grid, pitch, die, boxes, edges, capacity, window):
    x0, y0, x1, y1 = window
    first_row, last_row = int((y0 - die[1]) / pitch), int((y1 - die[1]) / pitch)
    first_column, last_column = int((x0 - die[0]) / pitch), int((x1 - die[0]) / pitch)
    over = set()
    for edge in edges:
        bx0, by0, bx1, by1 = edge["box"]
        over.add((int(((by0 + by1) / 2 - die[1]) / pitch), int(((bx0 + bx1) / 2 - die[0]) / pitch)))
    lines = []
    for row in range(last_row, first_row - 1, -1):
        y = die[1] + (row + 0.5) * pitch
        characters = []
        for column in range(first_column, last_column + 1):
            left = die[0] + column * pitch
            if (row, column) in over:
                characters.append("X")
                continue
            edge = next((mark for box in boxes.values() if box[1] <= y <= box[3]
                         for mark, x in (("[", box[0]), ("]", box[2])) if left <= x < left + pitch), None)
            if edge:
                characters.append(edge)
                continue
            count = grid[row][column]
            characters.append(SHADES[min(len(SHADES) - 1, 1 + int(count / capacity * (len(SHADES) - 2)))] if count else " ")
        lines.append(f"{y:7.2f} " + "".join(characters))
    lines.append("        " + "".join("^" if column % 10 == 0 else " " for column in range(first_column, last_column + 1)))
    lines.append(f"        first column at x {die[0] + first_column * pitch:.2f} um, a ^ every {10 * pitch:.2f} um")
    return lines


def picture(path, die, boxes, components, masters, grid, pitch, capacity, edges, stacks, layer, run, width):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("route_map")
    layers = []

    def add_layer(fill, frame=None, hollow=False, line=1):
        number = len(layers) + 1
        layers.append((number, fill, fill if frame is None else frame, hollow, line))
        return top.shapes(layout.layer(number, 0))

    # Shade each gcell by the layer's nets against its nominal capacity
    add_layer(0xF7F7F7).insert(db.DBox(*die))
    shades = [add_layer(color) for _, color in BANDS]
    for row, counts in enumerate(grid):
        for column, count in enumerate(counts):
            if count:
                share = count / capacity
                band = next(index for index, (limit, _) in enumerate(BANDS) if limit is None or share <= limit)
                x, y = die[0] + column * pitch, die[1] + row * pitch
                shades[band].insert(db.DBox(x, y, x + pitch, y + pitch))

    # Outline the macros and mark their pin edges
    outline = add_layer(0x4A5560, hollow=True, line=2)
    pins = add_layer(0x1D2730)
    for name, box in boxes.items():
        outline.insert(db.DBox(*box))
        west = components[name][3] in ("N", "FS")
        edge = box[0] if west else box[2] - 0.8
        pins.insert(db.DBox(edge, box[1], edge + 0.8, box[3]))

    # Mark the supply vias over the macros, which take tracks of the layer
    vias = add_layer(0x7A7A7A)
    for x, y in stacks:
        if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes.values()):
            vias.insert(db.DBox(x - 0.6, y - 0.12, x + 0.6, y + 0.12))

    # Grow each edge over capacity so that a single one shows
    over = add_layer(0xE0201B)
    for edge in edges:
        over.insert(db.DBox(*edge["box"]).enlarged(0.8, 0.8))
    add_layer(0x000000, hollow=True).insert(db.DBox(*die))

    # Label the macros and add the title and legend
    labels = add_layer(0x1D2730, line=0)
    for name, box in boxes.items():
        label = MACRO_NAMES.get(name, name).replace("status memory", "status")
        text = db.DText(label, db.DTrans(db.DVector((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))
        text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
        labels.insert(text)
    title = db.DText(f"{run}: {layer} nets per gcell, of {capacity:.1f} tracks", db.DTrans(db.DVector(die[0], die[3] + 3.5)))
    title.valign = db.VAlign.VAlignCenter
    labels.insert(title)
    legend = [("to 25%", shades[0]), ("to 50%", shades[1]), ("to 75%", shades[2]), ("more", shades[3]),
              ("supply via", vias), (f"{len(edges)} over capacity", over)]
    row_height = 4.2
    legend_top = die[1] - 3.0
    left = die[0]
    for label, shape in legend:
        corner = db.DPoint(left, legend_top - row_height)
        box = db.DBox(corner, corner + db.DVector(4.0, 2.8))
        shape.insert(box)
        text = db.DText(label, db.DTrans(db.DVector(box.right + 1.2, box.center().y)))
        text.valign = db.VAlign.VAlignCenter
        labels.insert(text)
        left = box.right + 1.2 + 2.2 * len(label) + 5.0

    # Render without routing
    view = lay.LayoutView()
    for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "true",
                       "text-font": "0", "text-color": "#1d2730", "apply-text-trans": "false"}.items():
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, fill, frame, hollow, line in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color, properties.frame_color = fill, frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    target = db.DBox(die[0] - 1.5, legend_top - row_height - 2.0, die[2] + 1.5, die[3] + 7.0)
    height = round(width * target.height() / target.width())
    view.save_image_with_options(path, width, height, 1, 1, 0, target, False)
    log(f"wrote {path}, {width} x {height} px, {os.path.getsize(path) / 1024:.0f} KB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the global-route stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--guides", required=True, help="route guides of that stage")
    parser.add_argument("--congestion", required=True, help="congestion report of the global router")
    parser.add_argument("--grt-log", required=True, help="log of the global router, for its final congestion table")
    parser.add_argument("--floorplan", required=True, help="floorplan.json, for the column that nets cross")
    parser.add_argument("--column", default="column_b")
    parser.add_argument("--run", required=True)
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--track-pitch", type=float, default=0.064)
    parser.add_argument("--derate", type=float, default=0.15)
    parser.add_argument("--window", type=float, nargs=4, default=(95.0, 40.0, 125.0, 110.0), metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--text", required=True)
    parser.add_argument("--png")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    # Read the layout, its guides and the congestion report
    masters = read_lefs(args.lef)
    scale, die, components, nets, stacks = read_def(args.def_path)
    missing = sorted({master for master, *_ in components.values() if master not in masters})
    if missing:
        fail(f"no LEF for {', '.join(missing[:3])}")
    guides = read_guides(args.guides, scale)
    edges = read_congestion(args.congestion, read_overflow(args.grt_log))
    with open(args.floorplan) as stream:
        column = json.load(stream)["regions"][args.column]
    log(f"{args.def_path}: {len(components)} components, {len(nets)} nets, {len(guides)} with guides, {len(edges)} edges over capacity")
    boxes = macro_boxes(components, masters)

    # Take the gcell from the guides, and the layer's nominal capacity from its pitch and derate
    sizes = collections.Counter(round(shape[2] - shape[0], 4) for shapes in list(guides.values())[:2000] for shape in shapes)
    pitch = sizes.most_common(1)[0][0]
    capacity = pitch / args.track_pitch * (1 - args.derate)
    log(f"gcell {pitch:.2f} um, {args.layer} holds {capacity:.1f} tracks a gcell")

    lines = [f"{args.run}: global route of {args.def_path}", ""]

    # List the edges over capacity
    lines.append(f"Edges over capacity: {len(edges)}, {sum(edge['usage'] - edge['capacity'] for edge in edges)} tracks")
    for edge in edges:
        bx0, by0, bx1, by1 = edge["box"]
        lines.append(f"  {edge['kind']:22s} x {bx0:7.2f} to {bx1:7.2f}, y {by0:7.2f} to {by1:7.2f}, "
                     f"capacity {edge['capacity']:2d}, usage {edge['usage']:2d}")
    lines.append("")

    # Count the supply vias on the layer over each macro, by column
    lines.append(f"Supply vias on {args.layer} over the macros, by x")
    for name, box in sorted(boxes.items(), key=lambda item: (item[1][0], item[1][1])):
        columns = collections.Counter(round(x, 2) for x, y in stacks[args.layer] if box[0] <= x <= box[2] and box[1] <= y <= box[3])
        spots = ", ".join(f"{count} at {x:.2f}" for x, count in sorted(columns.items()))
        lines.append(f"  {MACRO_NAMES.get(name, name):14s} x {box[0]:7.2f} to {box[2]:7.2f}: {spots or 'none'}")
    lines.append("")

    # Name the nets on those edges by what they join
    if edges:
        lines.append("Nets on those edges, by driver and loads")
        for key, members in sorted(hot_nets(edges, nets, components, masters).items(), key=lambda item: (-len(item[1]), item[0])):
            lines.append(f"  {len(members):4d}  {key}")
        lines.append("")

    # Count the crossings of the column by where they cross and what they join
    spans = crossing_spans(boxes, column)
    crossing_nets, flows = crossings(guides, nets, components, masters, column, spans)
    names = [name for _, _, name in spans]
    totals = collections.Counter()
    for counts in flows.values():
        totals.update(counts)
    middle = (column[0] + column[1]) / 2
    lines.append(f"Crossings of {args.column} (x {column[0]:.2f} to {column[1]:.2f} um) by horizontal guides at x {middle:.2f} um: "
                 f"{sum(totals.values())} by {len(crossing_nets)} nets")
    lines.append("  " + "".join(f"{name:>19s}" for name in names) + "  driver -> loads")
    lines.append("  " + "".join(f"{totals[name]:19d}" for name in names) + "  all")
    small = collections.Counter()
    for (source, sinks), counts in sorted(flows.items(), key=lambda item: (-sum(item[1].values()), item[0])):
        if sum(counts.values()) < 5:
            small.update(counts)
            continue
        lines.append("  " + "".join(f"{counts[name]:19d}" for name in names) + f"  {source} -> {sinks}")
    lines.append("  " + "".join(f"{small[name]:19d}" for name in names) + "  flows of fewer than 5")
    lines.append("")

    # Draw the layer's nets per gcell in the window
    grid = demand_grid(guides, args.layer, die, pitch)
    lines.append(f"{args.layer} nets per gcell in '{SHADES}' up to {capacity:.1f}, X an edge over capacity, [ and ] macro edges")
    lines += text_map(grid, pitch, die, boxes, edges, capacity, args.window)

    with open(args.text, "w") as out:
        out.write("\n".join(lines) + "\n")
    log(f"wrote {args.text}")
    if args.png:
        picture(args.png, die, boxes, components, masters, grid, pitch, capacity, edges, stacks[args.layer], args.layer,
                args.run, args.width)


if __name__ == "__main__":
    main()
