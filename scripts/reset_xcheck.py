#!/usr/bin/env python3
"""Four-state reset of a gate-level netlist"""

import argparse
import os
import re
import sys

import gate_sim
from gate_sim import RunError

ROOT = gate_sim.ROOT
TOP = "iso_engine"
BENCH = "reset_xcheck_tb"
GENERATOR = "scripts/reset_xcheck.py"

# Minimum reset length of the specification, section Clocking, gating and reset
RESET_EDGES = 8

# First edge with rst_n sampled low from which the interface, section Reset, defines the control outputs
FIRST_CHECKED_EDGE = 3

RESULT = re.compile(r"^reset_xcheck_tb: result samples=(\d+) unknown=(\d+) active=(\d+) first_known=(-?\d+)$")
UNKNOWN = re.compile(r"^reset_xcheck_tb: unknown at edge ")


def log(message):
    sys.stdout.write("reset_xcheck: " + message + "\n")
    sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    gate_sim.add_arguments(parser, "synthesized or final gate-level netlist", "layout, whose netlist is written first")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"), help="function constraints")
    parser.add_argument("--run-edges", type=int, default=400, help="edges with rst_n high")
    parser.add_argument("--bench", default=os.path.join(ROOT, "tests", "reset_xcheck_tb.sv"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "reset_xcheck"))
    args = parser.parse_args()

    try:
        period = gate_sim.clock_period_ps(args.sdc)
        design = gate_sim.load_design(args, TOP, log)
        log(f"{len(design['generated'])} cell models from the libraries, own models of "
            + (", ".join(design["own"]) or "nothing"))

        # Reset from an all-X start with idle inputs
        log(f"rst_n low for {RESET_EDGES} edges, then high for {args.run_edges}, at {period} ps, from an all-X start")
        plusargs = [f"+period_ps={period}", f"+reset_edges={RESET_EDGES}", f"+run_edges={args.run_edges}",
                    f"+first_checked={FIRST_CHECKED_EDGE}"]
        log(f"simulating, log in {os.path.join(args.out, 'sim.log')}")
        status, sim_log = gate_sim.simulate(design, args.bench, BENCH, plusargs, args, GENERATOR)
        lines = [line.strip() for line in open(sim_log, errors="replace")]
        results = [match for match in map(RESULT.match, lines) if match]
        if status != 0 or len(results) != 1:
            raise RunError(f"the simulator exited with {status} and no result, see {sim_log}:\n  "
                           + "\n  ".join(gate_sim.tail(sim_log)))
        samples, unknown, active, first_known = (int(value) for value in results[0].groups())
        expected = RESET_EDGES + args.run_edges - FIRST_CHECKED_EDGE + 1
        if samples != expected:
            raise RunError(f"the bench checked {samples} samples, not {expected}")
    except (RunError, OSError) as error:
        log(f"cannot run: {error}")
        log("FAIL")
        return 2

    # Judge the control outputs from the third reset edge on
    for line in lines:
        if UNKNOWN.match(line):
            log(line.split(": ", 1)[1])
    log(("control outputs never known" if first_known < 0 else f"control outputs known from edge {first_known}")
        + f", high in {active} of {samples} samples")
    summary = (f"out_valid, out_resp and out_eoe unknown in {unknown} of {samples} samples "
               f"from edge {FIRST_CHECKED_EDGE} of the {RESET_EDGES}-edge reset")
    log(("FAIL " if unknown else "PASS ") + summary)
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
