"""Gate-level simulation support"""

import glob
import gzip
import os
import re
import shlex
import signal
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class RunError(Exception):
    pass


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise RunError(f"{what} {path} does not exist")
    return path


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


# A parsed function is 'not', 'and', 'or', 'xor', 'pin' or 'constant' over its operands
class Expression:
    def __init__(self, kind, *operands):
        self.kind = kind
        self.operands = operands

    def pins(self):
        if self.kind == "pin":
            return {self.operands[0]}
        if self.kind == "constant":
            return set()
        return set().union(*(operand.pins() for operand in self.operands))

    def value(self, values):
        if self.kind == "pin":
            return values[self.operands[0]]
        if self.kind == "constant":
            return self.operands[0]
        results = [operand.value(values) for operand in self.operands]
        if self.kind == "not":
            return 1 - results[0]
        if self.kind == "and":
            return int(all(results))
        if self.kind == "or":
            return int(any(results))
        return sum(results) % 2

    def verilog(self):
        if self.kind == "pin":
            return self.operands[0]
        if self.kind == "constant":
            return f"1'b{self.operands[0]}"
        if self.kind == "not":
            return "~" + self.operands[0].verilog()
        joint = {"and": " & ", "or": " | ", "xor": " ^ "}[self.kind]
        return "(" + joint.join(operand.verilog() for operand in self.operands) + ")"


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("pin", name))
        elif constant:
            tokens.append(("constant", int(constant)))
        elif symbol.strip():
            tokens.append(("symbol", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        if position >= len(tokens):
            raise RunError(f"the function '{text}' ends early")
        position += 1
        return tokens[position - 1]

    # Liberty binds inversion first, then XOR, then AND, then OR
    def parse_or():
        terms = [parse_and()]
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else Expression("or", *terms)

    def parse_and():
        factors = [parse_xor()]
        while True:
            kind, value = peek()
            if (kind, value) in (("symbol", "*"), ("symbol", "&")):
                take()
            elif not (kind in ("pin", "constant") or (kind, value) in (("symbol", "("), ("symbol", "!"))):
                break
            factors.append(parse_xor())
        return factors[0] if len(factors) == 1 else Expression("and", *factors)

    def parse_xor():
        factors = [parse_unary()]
        while peek() == ("symbol", "^"):
            take()
            factors.append(parse_unary())
        return factors[0] if len(factors) == 1 else Expression("xor", *factors)

    def parse_unary():
        if peek() == ("symbol", "!"):
            take()
            return Expression("not", parse_unary())
        kind, value = take()
        if kind == "pin":
            result = Expression("pin", value)
        elif kind == "constant":
            result = Expression("constant", value)
        elif (kind, value) == ("symbol", "("):
            result = parse_or()
            if take() != ("symbol", ")"):
                raise RunError(f"unbalanced parentheses in the function '{text}'")
        else:
            raise RunError(f"cannot read the function '{text}'")
        while peek() == ("symbol", "'"):
            take()
            result = Expression("not", result)
        return result

    expression = parse_or()
    if position != len(tokens):
        raise RunError(f"cannot read the function '{text}'")
    return expression


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.roles = {}
        self.storage = None
        self.gating = None
        self.statetable = False
        self.three_state = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_sequential(self):
        return self.storage is not None

    # Give the inversion of a buffer or inverter, or None for any other cell
    def follower(self):
        if self.storage or self.gating or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions.get(self.outputs[0])
        if function is None or function.pins() != set(self.inputs):
            return None
        values = [function.value({self.inputs[0]: level}) for level in (0, 1)]
        return {(0, 1): 0, (1, 0): 1}.get(tuple(values))


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;?\s*$')
QUOTED = re.compile(r'"[^"]*"')


def open_text(path):
    return gzip.open(path, "rt", errors="replace") if path.endswith(".gz") else open(path, errors="replace")


# Read pins, functions, storage and clock gating of the wanted cells
def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        need_file(path, "library")
        stack = []
        cell = None
        pin = None
        storage = None
        in_string = False
        with open_text(path) as source:
            for line in source:
                if in_string:
                    if '"' not in line:
                        continue
                    line = line.split('"', 1)[1]
                    in_string = False
                bare = QUOTED.sub("", line)
                if '"' in bare:
                    bare = bare.split('"', 1)[0]
                    in_string = True
                opens = bare.count("{")
                closes = bare.count("}")

                if opens:
                    match = GROUP.match(line)
                    kind, name = (match.group(1), match.group(2).strip('"')) if match else ("", "")
                    for _ in range(opens):
                        stack.append((kind, name))
                    depth = len(stack)
                    if kind == "cell" and depth == 2:
                        cell = Cell(name) if wanted is None or name in wanted else None
                        if cell is not None:
                            cells.setdefault(name, cell)
                    elif cell is not None and kind == "pin" and depth == 3:
                        pin = name
                    elif cell is not None and kind in ("ff", "latch") and depth == 3:
                        variables = [variable.strip() for variable in name.split(",")]
                        storage = {"kind": kind, "variables": variables}
                        cell.storage = storage
                    elif cell is not None and kind == "statetable" and depth == 3:
                        cell.statetable = True
                    elif cell is not None and kind == "bus" and depth == 3:
                        pin = None

                elif cell is not None and not closes:
                    match = ATTRIBUTE.match(line)
                    if match:
                        key, value = match.groups()
                        depth = len(stack)
                        group = stack[-1][0] if stack else ""
                        if depth == 2 and key == "clock_gating_integrated_cell":
                            cell.gating = value
                        elif depth == 3 and group == "pin" and pin is not None:
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key in ("function", "state_function"):
                                cell.functions[pin] = parse_function(value)
                            elif key == "three_state":
                                cell.three_state = True
                            elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                                cell.roles[key] = pin
                        elif depth == 3 and group in ("ff", "latch") and storage is not None:
                            storage[key] = value

                for _ in range(closes):
                    kind, _name = stack.pop() if stack else ("", "")
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    elif kind == "pin" and len(stack) == 2:
                        pin = None
                    elif kind in ("ff", "latch") and len(stack) == 2:
                        storage = None
    return cells


# Verilog models of the cells

def write_cell_models(cells, names, path, generator):
    blocks = []
    for name in sorted(names):
        cell = cells.get(name)
        if cell is None:
            raise RunError(f"no library describes the cell {name}")
        blocks.append(cell_model(cell))
    with open(path, "w") as out:
        out.write(f"// Generated by {generator} from the Liberty functions of the cells\n")
        out.write("`timescale 1ns/1ps\n\n")
        out.write("\n\n".join(blocks) + "\n")


def cell_model(cell):
    if cell.three_state:
        raise RunError(f"{cell.name} has a three-state output, which the models do not cover")
    ports = cell.inputs + cell.outputs
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in cell.inputs]
    lines += [f"  output {pin};" for pin in cell.outputs]

    if cell.gating:
        lines += gate_model(cell)
    elif cell.statetable:
        raise RunError(f"{cell.name} has a state table that is not a clock gate")
    elif cell.storage and cell.storage["kind"] == "ff":
        lines += flip_flop_model(cell)
    elif cell.storage:
        lines += latch_model(cell)

    for pin in cell.outputs:
        function = cell.functions.get(pin)
        if function is None:
            raise RunError(f"{cell.name} pin {pin} has no function")
        lines.append(f"  assign {pin} = {function.verilog()};")
    lines.append("endmodule")
    return "\n".join(lines)


def storage_variables(cell):
    names = cell.storage["variables"]
    lines = [f"  reg {names[0]};"]
    if len(names) > 1 and names[1]:
        lines.append(f"  wire {names[1]} = ~{names[0]};")
    return names[0], lines


def flip_flop_model(cell):
    storage = cell.storage
    if "clear" in storage or "preset" in storage:
        raise RunError(f"{cell.name} has an asynchronous clear or preset, which the models do not cover")
    state, lines = storage_variables(cell)
    clock = parse_function(storage["clocked_on"]).verilog()
    lines += [
        f"  wire clock_pin = {clock};",
        f"  wire next_state = {parse_function(storage['next_state']).verilog()};",
        "  reg clock_was;",
        "",
        "  // An edge through X leaves the state unknown unless it already equals the next state",
        "  always @(clock_pin) clock_was <= clock_pin;",
        "  always @(posedge clock_pin)",
        f"    if (clock_was === 1'b0 && clock_pin === 1'b1) {state} <= next_state;",
        f"    else if ({state} !== next_state) {state} <= 1'bx;",
        "",
    ]
    return lines


def latch_model(cell):
    storage = cell.storage
    if "clear" in storage or "preset" in storage:
        raise RunError(f"{cell.name} has an asynchronous clear or preset, which the models do not cover")
    state, lines = storage_variables(cell)
    lines += [
        f"  wire enable = {parse_function(storage['enable']).verilog()};",
        f"  wire data = {parse_function(storage['data_in']).verilog()};",
        "",
        "  always @*",
        f"    if (enable === 1'b1) {state} = data;",
        f"    else if (enable !== 1'b0 && {state} !== data) {state} = 1'bx;",
        "",
    ]
    return lines


def gate_model(cell):
    if cell.gating != "latch_posedge_precontrol":
        raise RunError(f"{cell.name} is a clock gate of the kind {cell.gating}, which the models do not cover")
    roles = cell.roles
    clock = roles.get("clock_gate_clock_pin")
    enable = roles.get("clock_gate_enable_pin")
    output = roles.get("clock_gate_out_pin")
    if not (clock and enable and output):
        raise RunError(f"{cell.name} does not mark its clock, enable and output pins")
    terms = [enable] + ([roles["clock_gate_test_pin"]] if "clock_gate_test_pin" in roles else [])
    internal = sorted(cell.functions[output].pins() - {clock})
    if len(internal) != 1:
        raise RunError(f"{cell.name} has an output function that the models do not cover")
    state = internal[0]
    return [
        f"  reg {state};",
        f"  wire enable = {' | '.join(terms)};",
        "",
        "  // Open the latch while the clock is low",
        "  always @*",
        f"    if ({clock} === 1'b0) {state} = enable;",
        f"    else if ({clock} !== 1'b1 && {state} !== enable) {state} = 1'bx;",
        "",
    ]


# Netlists

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


# Read the ports, instances and assigns of a flat gate-level module
def read_netlist(path, top):
    text = open(need_file(path, "netlist"), errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = NETLIST_TOKEN.findall(text)
    netlist = None
    widths = {}
    index = 0

    def statement(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return tokens[start:end], end + 1

    # Expand a connection into single-bit net names
    def bits(parts):
        if not parts:
            return []
        if parts[0] == "{":
            inner = parts[1:-1]
            result = []
            depth = 0
            item = []
            for token in inner + [","]:
                if token == "," and depth == 0:
                    result += bits(item)
                    item = []
                    continue
                depth += token in "{[("
                depth -= token in "}])"
                item.append(token)
            return result
        name = parts[0].rstrip()
        if len(parts) >= 4 and parts[1] == "[" and parts[3] == "]":
            return [f"{name}[{parts[2]}]"]
        if len(parts) >= 6 and parts[1] == "[" and parts[3] == ":":
            high, low = int(parts[2]), int(parts[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            name = tokens[index + 1]
            body, index = statement(index)
            if name == top:
                netlist = Netlist()
            continue
        if token == "endmodule":
            if netlist is not None:
                break
            index += 1
            continue
        if netlist is None:
            index += 1
            continue
        body, index = statement(index)
        if token in DECLARATIONS:
            width = None
            names = body[1:]
            if len(names) >= 5 and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in (name for name in names if name != ","):
                name = name.rstrip()
                if width:
                    widths[name] = width
                if token in ("input", "output", "inout"):
                    netlist.ports[name] = (token, width)
        elif token == "assign":
            split = body.index("=")
            left, right = bits(body[1:split]), bits(body[split + 1:])
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        else:
            master = token
            position = 1
            if body[position] == "#":
                depth = 0
                while True:
                    depth += body[position] == "("
                    depth -= body[position] == ")"
                    position += 1
                    if depth == 0 and body[position - 1] == ")":
                        break
            instance = body[position].rstrip()
            connections = {}
            position += 2
            while position < len(body) - 1:
                if body[position] == ".":
                    pin = body[position + 1]
                    depth = 0
                    start = position + 3
                    end = start
                    while not (body[end] == ")" and depth == 0):
                        depth += body[end] == "("
                        depth -= body[end] == ")"
                        end += 1
                    connections[pin] = bits(body[start:end])
                    position = end + 1
                else:
                    position += 1
            netlist.instances[instance] = (master, connections)
    if netlist is None:
        raise RunError(f"{path} defines no module {top}")
    for port, (direction, width) in netlist.ports.items():
        netlist.ports[port] = (direction, bits([port]))
    return netlist


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", open(need_file(path, "model")).read(), re.M))
    return names


# Masters that no library describes and that connect to nothing, such as taps
def physical_cells(netlist, cells):
    unconnected = {}
    for master, connections in netlist.instances.values():
        if master not in cells:
            unconnected[master] = unconnected.get(master, True) and not any(connections.values())
    return {master for master, empty in unconnected.items() if empty}


def write_empty_models(names, path, generator):
    with open(path, "w") as out:
        out.write(f"// Generated by {generator} for cells without logic\n")
        for name in sorted(names):
            out.write(f"module {name};\nendmodule\n")


# Runs

def run_logged(command, log_path, timeout, what):
    with open(log_path, "w") as output:
        process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise RunError(f"{what} ran past {timeout} s, see {log_path}")


def tail(path, count=5):
    with open(path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    return lines[-count:]


def write_layout_netlist(writer, layout, lefs, path, log_path, timeout):
    need_file(layout, "layout")
    for lef in lefs:
        need_file(lef, "LEF")
    script = os.path.splitext(path)[0] + "_write.tcl"
    with open(script, "w") as out:
        for lef in lefs:
            out.write(f"read_lef {{{os.path.abspath(lef)}}}\n")
        out.write(f"read_def {{{os.path.abspath(layout)}}}\n")
        out.write(f"write_verilog {{{os.path.abspath(path)}}}\n")
    if os.path.exists(path):
        os.remove(path)
    status = run_logged(shlex.split(writer) + [script], log_path, timeout, "the netlist writer")
    if status != 0 or not os.path.isfile(path):
        raise RunError(f"the netlist writer exited with {status} and no netlist, see {log_path}")


def clock_period_ps(sdc):
    match = re.search(r"^\s*create_clock\b.*-period\s+([0-9.]+)", open(need_file(sdc, "constraints")).read(), re.M)
    if not match:
        raise RunError(f"{sdc} creates no clock with a period")
    return round(float(match.group(1)))


# Checks on a gate-level netlist

def add_arguments(parser, netlist_help, layout_help):
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help=netlist_help)
    source.add_argument("--def", dest="def_file", help=layout_help)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--writer", help="layout tool command that runs the netlist script")
    parser.add_argument("--liberty", action="append", default=[], help="libraries of the standard cells")
    parser.add_argument("--models", action="append", default=[], help="own models of macros and clock gates")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")


# Read the netlist, written from the layout where one is given, and the logic of its cells
def load_design(args, top, log):
    os.makedirs(args.out, exist_ok=True)
    models = sorted({path for pattern in args.models for path in glob.glob(pattern)})
    if args.models and not models:
        raise RunError("no own model matches " + " ".join(args.models))

    path = args.netlist
    if args.def_file:
        if not args.writer or not args.lef:
            raise RunError("a DEF needs --writer and its --lef files")
        path = os.path.join(args.out, top + ".v")
        log(f"writing the netlist of {args.def_file}")
        write_layout_netlist(args.writer, args.def_file, args.lef, path, os.path.join(args.out, "netlist.log"),
                             args.timeout)
    log(f"reading {path}")
    netlist = read_netlist(path, top)
    masters = {master for master, _ in netlist.instances.values()}
    log(f"{len(netlist.instances)} instances of {len(masters)} cells")

    log(f"reading {len(args.liberty)} libraries")
    cells = read_liberty(args.liberty, masters)
    own = defined_modules(models)
    empty = physical_cells(netlist, cells) - own
    missing = sorted(masters - set(cells) - own - empty)
    if missing:
        raise RunError(f"no library or own model describes {len(missing)} cells: " + ", ".join(missing[:8])
                       + (f" and {len(missing) - 8} more" if len(missing) > 8 else ""))
    return {"path": path, "netlist": netlist, "cells": cells, "models": models,
            "generated": sorted(masters - own - empty), "empty": sorted(empty), "own": sorted(own & masters)}


# Write the cell models and the file list, and run the bench, given as one file or a list
def simulate(design, bench, top, plusargs, args, generator):
    benches = [bench] if isinstance(bench, str) else list(bench)
    for path in benches:
        need_file(path, "testbench")
    generated = os.path.join(args.out, "cell_models.v")
    physical = os.path.join(args.out, "physical_cells.v")
    write_cell_models(design["cells"], design["generated"], generated, generator)
    write_empty_models(design["empty"], physical, generator)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        for path in [generated, physical] + design["models"] + [design["path"]] + benches:
            out.write(os.path.abspath(path) + "\n")

    template = args.simulator
    if "{files}" not in template or "{top}" not in template:
        raise RunError("the simulator command must hold {files} and {top}")
    command = shlex.split(template.replace("{files}", shlex.quote(file_list)).replace("{top}", top)) + plusargs
    log_path = os.path.join(args.out, "sim.log")
    status = run_logged(command, log_path, args.timeout, "the simulator")
    return status, log_path
