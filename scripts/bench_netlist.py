#!/usr/bin/env python3
"""Testbench runs on a gate-level netlist"""

import argparse
import glob
import json
import os
import sys

import gate_sim
from gate_sim import RunError

ROOT = gate_sim.ROOT
TOP = "iso_engine"
GENERATOR = "scripts/bench_netlist.py"
CLOCK_GATE = "ICGx2_ASAP7_75t_L"

# Line that the bench prints once it has found every probed gate cell and macro
PROBED = "gate and memory pin checks start on"


def log(message):
    sys.stdout.write("bench_netlist: " + message + "\n")
    sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    gate_sim.add_arguments(parser, "synthesized or final gate-level netlist", "layout, whose netlist is written first")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description with the runs")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "bench_netlist"))
    args = parser.parse_args()
    folder = os.path.abspath(args.out)

    try:
        # Take the runs and the clock period from the design description
        description = json.load(open(gate_sim.need_file(args.design, "design description")))
        bench = description["bench"]
        period = description["clocks"][0]["period_ns"]
        # The bench probes the clock gates through their own model, so they must stay cells
        design = gate_sim.load_design(args, TOP, log)

        # Take the bench's files but for the models, which the design list already holds
        models = {os.path.abspath(path) for path in design["models"]}
        sources = []
        for pattern in bench["files"]:
            found = sorted(glob.glob(os.path.join(ROOT, pattern)))
            if not found:
                raise RunError(f"no bench file matches {pattern}")
            sources += [path for path in found if os.path.abspath(path) not in models]
        if CLOCK_GATE not in design["own"]:
            raise RunError(f"the netlist holds no {CLOCK_GATE} with an own model, so the bench cannot probe its gates")
        log(f"{len(design['generated'])} cell models from the libraries, own models of " + ", ".join(design["own"]))

        # Run every case in four states
        failed = []
        for plusargs in bench["plusargs"]:
            name = plusargs.lstrip("+").replace(" +", ",")
            args.out = os.path.join(folder, name)
            os.makedirs(args.out, exist_ok=True)
            status, sim_log = gate_sim.simulate(design, sources, bench["top"], plusargs.split() + [f"+period_ns={period:g}"],
                                                args, GENERATOR)
            lines = [line.strip() for line in open(sim_log, errors="replace") if line.strip()]
            probed = any(PROBED in line for line in lines)
            passed = status == 0 and probed and lines and lines[-1] == "BENCH PASS"
            log(f"{name}: {'pass' if passed else 'FAIL'}, exit {status}, "
                + ("gate cells probed" if probed else "gate cells not probed") + f", log in {sim_log}")
            if not passed:
                failed.append(name)
                for line in gate_sim.tail(sim_log):
                    log("  " + line)
    except (RunError, OSError, KeyError, ValueError) as error:
        log(f"cannot run: {error}")
        log("FAIL")
        return 2

    log(("FAIL " + ", ".join(failed)) if failed else f"PASS {len(bench['plusargs'])} runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
