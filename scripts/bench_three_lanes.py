#!/usr/bin/env python3
"""Testbench runs of the three-lane engine on the RTL"""

import argparse
import glob
import json
import os
import re
import shlex
import sys
import time

import gate_sim
from gate_sim import RunError

ROOT = gate_sim.ROOT
TOP = "iso_engine_three_lanes_tb"
TOP_FILE = os.path.join("tests", TOP + ".sv")
EXPECTED = "three_lanes"

# Directed cases of the three-lane ranking, run after the sign-off runs
DIRECTED = ["+test=lane_drops"]

# Lines of a failed check, a failed assertion or a simulator error
FAILURE = re.compile(r"^\s*%?(error|fatal)\b|BENCH FAIL|assertion failed", re.I)


def log(message):
    sys.stdout.write("bench_three_lanes: " + message + "\n")
    sys.stdout.flush()


def expand(patterns, what):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            raise RunError(f"no {what} file matches {pattern}")
        paths += found
    return paths


# Find what a run is missing before the simulator starts
def missing_files(cases, name):
    needed = [os.path.join(cases, name, "stim.hex")]
    needed += [os.path.join(cases, name, EXPECTED, file) for file in ("meta.hex", "cand.hex", "trl.hex", "rsp.hex", "work.hex")]
    return [path for path in needed if not os.path.isfile(path)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description with the runs")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"), help="folder of the cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "bench_three_lanes"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()
    folder = os.path.abspath(args.out)
    cases = os.path.abspath(args.cases)

    try:
        # Take the RTL, the bench and the runs from the design description, with the three-lane top in place of its own
        description = json.load(open(gate_sim.need_file(args.design, "design description")))
        bench = description["bench"]
        period = description["clocks"][0]["period_ns"]
        sources = expand(description["files"], "RTL")
        sources += [path for path in expand(bench["files"], "bench") if os.path.basename(path) != bench["top"] + ".sv"]
        sources.append(gate_sim.need_file(os.path.join(ROOT, TOP_FILE), "three-lane top"))
        os.makedirs(folder, exist_ok=True)
        file_list = os.path.join(folder, "files.f")
        with open(file_list, "w") as out:
            out.write("\n".join(sources) + "\n")

        template = args.simulator
        if "{files}" not in template or "{top}" not in template:
            raise RunError("the simulator command must hold {files} and {top}")
        command = shlex.split(template.replace("{files}", shlex.quote(file_list)).replace("{top}", TOP))
        runs = bench["plusargs"] + DIRECTED
        log(f"{len(runs)} runs of {TOP} on {len(sources)} files, cases in {cases}")

        # Run every case and judge its log
        failed = []
        total = 0.0
        for plusargs in runs:
            name = plusargs.lstrip("+").replace(" +", ",")
            test = dict(arg.lstrip("+").split("=", 1) for arg in plusargs.split() if "=" in arg).get("test", "")
            missing = missing_files(cases, test)
            if missing:
                log(f"{name}: FAIL, missing " + ", ".join(missing))
                failed.append(name)
                continue
            run_folder = os.path.join(folder, name)
            os.makedirs(run_folder, exist_ok=True)
            sim_log = os.path.join(run_folder, "sim.log")
            started = time.monotonic()
            status = gate_sim.run_logged(command + plusargs.split() + [f"+cases={cases}", f"+period_ns={period:g}"],
                                         sim_log, args.timeout, "the simulator")
            seconds = time.monotonic() - started
            total += seconds
            lines = [line.strip() for line in open(sim_log, errors="replace") if line.strip()]
            failures = [line for line in lines if FAILURE.search(line)]
            passed = status == 0 and not failures and lines and lines[-1] == "BENCH PASS"
            log(f"{name}: {'pass' if passed else 'FAIL'}, exit {status}, {seconds:.1f} s, log in {sim_log}")
            if not passed:
                failed.append(name)
                for line in (failures[:3] or []) + gate_sim.tail(sim_log):
                    log("  " + line)
    except (RunError, OSError, KeyError, ValueError) as error:
        log(f"cannot run: {error}")
        log("FAIL")
        return 2

    log(f"{total:.1f} s in the simulator")
    log(("FAIL " + ", ".join(failed)) if failed else f"PASS {len(runs)} runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
