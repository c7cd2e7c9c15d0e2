#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import os
import re
import sys

import gate_sim
import spare_use
from gate_sim import RunError

ROOT = gate_sim.ROOT
TOP = "iso_engine"
BENCH = "scan_shift_tb"
GENERATOR = "scripts/scan_shift.py"
MARGIN = 16
SHOWN = 20

RESPONSE = re.compile(r"^[01xXzZ]+$")


class ChainFault(Exception):
    pass


def log(message):
    sys.stdout.write("scan_shift: " + message + "\n")
    sys.stdout.flush()


def port_bits(netlist, name, chains):
    if name not in netlist.ports:
        raise ChainFault(f"the netlist has no port {name}")
    bits = netlist.ports[name][1]
    if len(bits) != chains:
        raise ChainFault(f"{name} has {len(bits)} bits, not one for each of the {chains} chains")
    return [f"{name}[{index}]" for index in range(chains)]


# Find the inversion from SI to each output of a scan flip-flop, or None for any other cell
def scan_pins(cell):
    pins = set(cell.pins)
    if not cell.is_sequential() or cell.storage["kind"] != "ff" or not {"SI", "SE"} <= pins:
        return None
    next_state = gate_sim.parse_function(cell.storage["next_state"])
    variables = cell.storage["variables"]
    inversions = {}
    for output in cell.outputs:
        seen = set()
        for levels in range(1 << len(cell.inputs)):
            values = {pin: (levels >> bit) & 1 for bit, pin in enumerate(cell.inputs)}
            values["SE"] = 1
            state = next_state.value(values)
            stored = {variables[0]: state}
            if len(variables) > 1:
                stored[variables[1]] = 1 - state
            seen.add((values["SI"], cell.functions[output].value(stored)))
        if seen == {(0, 0), (1, 1)}:
            inversions[output] = 0
        elif seen == {(0, 1), (1, 0)}:
            inversions[output] = 1
        else:
            raise RunError(f"{cell.name} does not pass SI to {output} while SE is high")
    return inversions


def trace_chains(netlist, cells, chains):
    inputs = port_bits(netlist, "scan_in", chains)
    outputs = port_bits(netlist, "scan_out", chains)
    ending = {netlist.net(port): index for index, port in enumerate(outputs)}

    # Collect the loads of every net
    loads = {}
    scan = {}
    followers = {}
    for instance, (master, connections) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, nets in connections.items():
            if cell.pins.get(pin) == "input":
                for net in nets:
                    loads.setdefault(netlist.net(net), []).append((instance, pin))
        if master not in scan:
            scan[master] = scan_pins(cell)
        if master not in followers:
            followers[master] = cell.follower()

    # Find the scan inputs and chain ends that a net reaches through buffers and inverters
    def successors(net, parity):
        found = []
        pending = [(net, parity)]
        visited = set()
        while pending:
            net, parity = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in ending:
                found.append(("port", ending[net], parity))
            for instance, pin in loads.get(net, []):
                master, connections = netlist.instances[instance]
                if scan[master] and pin == "SI":
                    found.append(("flop", instance, parity))
                elif followers[master] is not None:
                    output = cells[master].outputs[0]
                    for target in connections.get(output, []):
                        pending.append((netlist.net(target), parity ^ followers[master]))
        return sorted(set(found), key=str)

    results = []
    placed = {}
    for index, port in enumerate(inputs):
        order = []
        parity = 0
        net = netlist.net(port)
        while True:
            found = successors(net, parity)
            where = order[-1] if order else port
            if not found:
                raise ChainFault(f"chain {index} stops after {where}: nothing reaches a scan input or scan_out")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise ChainFault(f"chain {index} forks after {where} into {names}")
            kind, target, parity = found[0]
            if kind == "port":
                if target != index:
                    raise ChainFault(f"chain {index} from scan_in[{index}] ends at scan_out[{target}]")
                break
            if target in placed:
                raise ChainFault(f"{target} is on chain {placed[target]} and again on chain {index}")
            placed[target] = index
            order.append(target)
            master, connections = netlist.instances[target]
            driven = [(pin, nets) for pin, nets in connections.items() if pin in scan[master] and nets]
            if len(driven) != 1:
                raise ChainFault(f"{target} drives {len(driven)} outputs, so its chain cannot be followed")
            pin, nets = driven[0]
            net = netlist.net(nets[0])
            parity ^= scan[master][pin]
        results.append({"flops": order, "parity": parity})
    return results, placed


# Find the unused spares of the netlist by their connections
def unused_spares(netlist, cells):
    members = {}
    for instance, (master, connections) in netlist.instances.items():
        for pin, nets in connections.items():
            for net in nets:
                members.setdefault(netlist.net(net), []).append((instance, pin))
    for port, (direction, bits) in netlist.ports.items():
        for bit in bits:
            members.setdefault(netlist.net(bit), []).append(("PIN", bit))
    masters = {instance: master for instance, (master, _) in netlist.instances.items()}

    def pins(master):
        cell = cells.get(master)
        return {pin: kind for pin, kind in cell.pins.items() if kind in ("input", "output")} if cell else {}
    return spare_use.unused_spares(masters, members, pins)


# Send alternating bits, a walking one and a walking zero, each longer than the longest chain, then a flush.
# The walking bits sit at another place on each chain, so that two crossed chains cannot both match.
def patterns(chains, length):
    segment = length + MARGIN
    rows = []
    for index in range(chains):
        alternating = [(bit + index) % 2 for bit in range(segment)]
        one = [int(bit == (7 + 5 * index) % segment) for bit in range(segment)]
        zero = [int(bit != (3 + 5 * index) % segment) for bit in range(segment)]
        flush = [0] * segment
        rows.append(alternating + one + zero + flush)
    return rows


# Find the smallest delay and the inversion with which a chain output repeats its input
def delivered(sent, seen):
    cycles = len(sent)
    for inversion in (0, 1):
        expected = "".join(str(bit ^ inversion) for bit in sent)
        for delay in range(1, cycles):
            if seen[delay - 1:] == expected[:cycles - delay + 1]:
                return delay, inversion
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    gate_sim.add_arguments(parser, "scan-stitched gate-level netlist", "placed layout, whose netlist is written first")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "shift.sdc"), help="shift constraints")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--bench", default=os.path.join(ROOT, "tests", "scan_shift_tb.sv"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    args = parser.parse_args()

    try:
        period = gate_sim.clock_period_ps(args.sdc)
        design = gate_sim.load_design(args, TOP, log)
        netlist = design["netlist"]
        cells = design["cells"]

        # Trace the chains in the netlist
        log(f"tracing {args.chains} chains from scan_in to scan_out")
        chains, placed = trace_chains(netlist, cells, args.chains)
        sequential = [instance for instance, (master, _) in netlist.instances.items()
                      if master in cells and cells[master].is_sequential()]
        # Unused spare flip-flops stay off the chains, with every input tied
        storage = sorted(set(sequential) - unused_spares(netlist, cells))
        log(f"{len(sequential) - len(storage)} unused spare flip-flops left out")
        for index, chain in enumerate(chains):
            log(f"chain {index}: {len(chain['flops'])} flip-flops, "
                + ("inverting" if chain["parity"] else "not inverting") + " from scan_in to scan_out")
        lengths = [len(chain["flops"]) for chain in chains]
        longest = max(lengths)
    except ChainFault as fault:
        log(str(fault))
        log("FAIL the chains cannot be followed from scan_in to scan_out")
        return 1
    except (RunError, OSError) as error:
        log(f"cannot run: {error}")
        log("FAIL")
        return 2

    failures = []
    unchained = [instance for instance in storage if instance not in placed]
    if unchained:
        for instance in unchained[:SHOWN]:
            log(f"not on a chain: {instance} ({netlist.instances[instance][0]})")
        failures.append(f"{len(unchained)} of {len(storage)} flip-flops are on no chain")
    else:
        log(f"every one of the {len(storage)} flip-flops is on a chain")
    if longest - min(lengths) > 1:
        failures.append(f"chains hold {min(lengths)} to {longest} flip-flops, more than one apart")
    if min(lengths) == 0:
        failures.append("a chain holds no flip-flop")

    try:
        # Write the stimulus of every chain
        rows = patterns(args.chains, longest)
        cycles = len(rows[0])
        stimulus = os.path.join(args.out, "stimulus.txt")
        response = os.path.join(args.out, "response.txt")
        with open(stimulus, "w") as out:
            for cycle in range(cycles):
                out.write("".join(str(rows[index][cycle]) for index in reversed(range(args.chains))) + "\n")
        if os.path.exists(response):
            os.remove(response)

        # Shift with scan_en high at the shift period
        log(f"shifting {cycles} cycles at {period} ps with scan_en high")
        plusargs = [f"+period_ps={period}", f"+cycles={cycles}", f"+stimulus={os.path.abspath(stimulus)}",
                    f"+response={os.path.abspath(response)}"]
        log(f"simulating, log in {os.path.join(args.out, 'sim.log')}")
        status, sim_log = gate_sim.simulate(design, args.bench, BENCH, plusargs, args, GENERATOR)
        lines = [line.strip() for line in open(response)] if os.path.exists(response) else []
        if status != 0 or len(lines) != cycles or not all(RESPONSE.match(line) for line in lines):
            raise RunError(f"the simulator exited with {status} after {len(lines)} of {cycles} cycles, "
                           f"see {sim_log}:\n  " + "\n  ".join(gate_sim.tail(sim_log)))
    except (RunError, OSError) as error:
        log(f"cannot run: {error}")
        log("FAIL")
        return 2

    # Check that each chain repeats its input after exactly its length
    for index, chain in enumerate(chains):
        seen = "".join(line[args.chains - 1 - index] for line in lines).lower()
        length = len(chain["flops"])
        result = delivered(rows[index], seen)
        if result is None:
            first = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
            log(f"chain {index}: the pattern never came out"
                + ("" if first is None else f" (first known at edge {first})"))
            failures.append(f"chain {index} did not deliver the pattern")
            continue
        delay, inversion = result
        log(f"chain {index}: delivered after {delay} edges, " + ("inverted" if inversion else "not inverted")
            + f", for {length} flip-flops")
        if delay != length or inversion != chain["parity"]:
            failures.append(f"chain {index} delivered after {delay} edges "
                            + ("inverted" if inversion else "not inverted")
                            + f", where its {length} flip-flops give {length} edges "
                            + ("inverted" if chain["parity"] else "not inverted"))

    summary = (f"{args.chains} chains of {min(lengths)} to {longest} flip-flops, "
               f"{len(placed)} of {len(storage)} flip-flops chained")
    for failure in failures:
        log(failure)
    log(("FAIL " if failures else "PASS ") + summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
