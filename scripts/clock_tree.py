#!/usr/bin/env python3
"""Clock tree insertion and skew"""

import argparse
import concurrent.futures
import os
import re
import shlex
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "clock_tree.tcl")

# Limits of the specification, section Clocking, gating and reset
MAX_INSERTION_PS = 350.0
MAX_SKEW_PS = 80.0

# Clock-path slew at the typical corner, held only where the constraints set a clock-path limit
MAX_CLOCK_SLEW_PS = 60.0

RESULT = re.compile(r"^clock_tree: (\S+) (\S+): result (.*)$")
SLEW = re.compile(r"^clock_tree: (\S+) (\S+): slew (.*)$")
CLOCK_PATH_LIMIT = re.compile(r"^\s*set_max_transition\b.*-clock_path\b.*$", re.M)


class RunError(Exception):
    pass


def log(message):
    sys.stdout.write("clock_tree: " + message + "\n")
    sys.stdout.flush()


def pairs(values, what):
    table = {}
    for value in values:
        key, separator, path = value.partition("=")
        if not separator or not key or not path:
            raise RunError(f"{what} '{value}' is not NAME=FILE")
        table.setdefault(key, []).append(path)
    return table


def need_file(path, what):
    if not os.path.isfile(path):
        raise RunError(f"{what} {path} does not exist")
    return path


def fields(text):
    return dict(item.split("=", 1) for item in text.split())


def measure(corner, mode, libs, sdc, spef, args):
    folder = os.path.join(args.out, f"{corner}_{mode}")
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "timer.log")
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_MODE=mode, CLOCK_LIBS=" ".join(libs),
                       CLOCK_SDC=sdc, CLOCK_SPEF=spef or "", CLOCK_RC=args.rc or "",
                       CLOCK_DEF=args.def_file or "", CLOCK_ODB=args.odb or "", CLOCK_LEFS=" ".join(args.lef))
    command = shlex.split(args.timer) + [SCRIPT]
    log(f"{corner} {mode}: timing, log in {log_path}")
    with open(log_path, "w") as output:
        process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise RunError(f"{corner} {mode}: the timer ran past {args.timeout} s, see {log_path}")

    results = {}
    slews = {}
    for line in open(log_path, errors="replace"):
        line = line.rstrip()
        for pattern, table in ((RESULT, results), (SLEW, slews)):
            match = pattern.match(line)
            if match and match.group(1) == corner and match.group(2) == mode:
                values = fields(match.group(3))
                table[values["clock"]] = values
    if status != 0 or not results or results.keys() != slews.keys():
        tail = [line.rstrip() for line in open(log_path, errors="replace") if line.strip()][-5:]
        raise RunError(f"{corner} {mode}: the timer exited with {status} without a full result, see {log_path}:\n  "
                       + "\n  ".join(tail))

    # Keep the figures as numbers
    rows = []
    for clock in sorted(results):
        row = dict(results[clock], **{"slew_" + key: value for key, value in slews[clock].items()},
                   corner=corner, mode=mode)
        try:
            for key in ("insertion_ps", "earliest_ps", "skew_ps", "slew_worst_ps"):
                row[key] = float(row[key])
            for key in ("registers", "macros", "blocks", "unclocked", "orphans", "slew_pins"):
                row[key] = int(row[key])
            missing = [key for key in ("latest", "earliest", "slew_at") if not row.get(key)]
            if missing:
                raise KeyError(", ".join(missing))
        except (KeyError, ValueError) as error:
            raise RunError(f"{corner} {mode}: cannot read the result of clock {clock} ({error}), see {log_path}")
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file", help="layout with its clock tree")
    layout.add_argument("--odb", help="database of the layout, in place of --def and --lef")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE, in reading order")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE; parasitics are estimated without")
    parser.add_argument("--mode", action="append", default=[], help="MODE=SDC")
    parser.add_argument("--rc", help="wire RC settings for estimated parasitics")
    parser.add_argument("--typical", default="tt", help="corner of the slew limit")
    parser.add_argument("--timer", required=True, help="timer command that runs a Tcl script")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each corner and mode")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "clock_tree"))
    args = parser.parse_args()

    try:
        # Check the inputs before any run
        libraries = pairs(args.liberty, "--liberty")
        parasitics = {corner: paths[-1] for corner, paths in pairs(args.spef, "--spef").items()}
        modes = {mode: paths[-1] for mode, paths in pairs(args.mode, "--mode").items()}
        if not libraries or not modes:
            raise RunError("give at least one --liberty CORNER=FILE and one --mode MODE=SDC")
        if args.typical not in libraries:
            raise RunError(f"the typical corner {args.typical} has no libraries")
        for corner in parasitics:
            if corner not in libraries:
                raise RunError(f"--spef names the corner {corner}, which has no libraries")
        need_file(args.def_file or args.odb, "layout")
        for path in args.lef:
            need_file(path, "LEF")
        if args.def_file and not args.lef:
            raise RunError("a DEF needs its LEF files")
        for paths in libraries.values():
            for path in paths:
                need_file(path, "library")
        for path in list(parasitics.values()) + list(modes.values()) + [SCRIPT]:
            need_file(path, "input")
        if len(parasitics) < len(libraries):
            need_file(args.rc or "", "wire RC settings")
        os.makedirs(args.out, exist_ok=True)

        # Find the modes whose constraints limit the slew on clock paths
        limited = [mode for mode, sdc in modes.items() if CLOCK_PATH_LIMIT.search(open(sdc).read())]
        log("layout " + (args.def_file or args.odb))
        log(f"corners {' '.join(libraries)}, modes {' '.join(modes)}, "
            + ("parasitics from SPEF at " + " ".join(parasitics) if parasitics else "estimated parasitics"))

        # Time every corner in every mode
        rows = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            runs = [pool.submit(measure, corner, mode, libraries[corner], sdc, parasitics.get(corner), args)
                    for corner in libraries for mode, sdc in modes.items()]
            for run in runs:
                rows.extend(run.result())
    except (RunError, OSError, KeyError, ValueError) as error:
        log(f"cannot run: {error}")
        log("FAIL")
        return 2

    # Hold each run to the limits
    failures = []
    log(f"{'corner':6} {'mode':6} {'clock':10} {'registers':>9} {'macros':>6} {'insertion':>10} {'skew':>8} {'slew':>8}")
    for row in rows:
        insertion = row["insertion_ps"]
        skew = row["skew_ps"]
        slew = row["slew_worst_ps"]
        log(f"{row['corner']:6} {row['mode']:6} {row['clock']:10} {row['registers']:>9} {row['macros']:>6} "
            f"{insertion:7.1f} ps {skew:5.1f} ps {slew:5.1f} ps")
        where = f"{row['corner']} {row['mode']} {row['clock']}"
        if row["unclocked"]:
            failures.append(f"{where}: {row['unclocked']} register clock pins have no arrival")
        if row["orphans"]:
            failures.append(f"{row['corner']} {row['mode']}: no clock reaches {row['orphans']} register clock pins")
        if row["macros"] < row["blocks"]:
            failures.append(f"{where}: the clock reaches {row['macros']} of the {row['blocks']} macros")
        if insertion > MAX_INSERTION_PS:
            failures.append(f"{where}: insertion delay {insertion:.1f} ps over {MAX_INSERTION_PS:.0f} ps at {row['latest']}")
        if skew > MAX_SKEW_PS:
            failures.append(f"{where}: skew {skew:.1f} ps over {MAX_SKEW_PS:.0f} ps, "
                            f"from {row['earliest']} to {row['latest']}")
        if row["corner"] == args.typical and row["mode"] in limited and slew > MAX_CLOCK_SLEW_PS:
            failures.append(f"{where}: clock slew {slew:.1f} ps over {MAX_CLOCK_SLEW_PS:.0f} ps at {row['slew_at']}")

    worst_insertion = max(rows, key=lambda row: row["insertion_ps"])
    worst_skew = max(rows, key=lambda row: row["skew_ps"])
    typical = [row for row in rows if row["corner"] == args.typical]
    worst_slew = max(typical, key=lambda row: row["slew_worst_ps"])
    log(f"worst slew at {args.typical}: {worst_slew['slew_worst_ps']:.1f} ps at {worst_slew['slew_at']} "
        f"({worst_slew['mode']}), "
        + (f"held to {MAX_CLOCK_SLEW_PS:.0f} ps in {' '.join(limited)}" if limited
           else "reported only, since the constraints set no clock-path slew limit"))
    summary = (f"insertion {worst_insertion['insertion_ps']:.1f} ps (limit {MAX_INSERTION_PS:.0f}, "
               f"{worst_insertion['corner']} {worst_insertion['mode']}), skew {worst_skew['skew_ps']:.1f} ps "
               f"(limit {MAX_SKEW_PS:.0f}, {worst_skew['corner']} {worst_skew['mode']}), "
               f"slew {worst_slew['slew_worst_ps']:.1f} ps at {args.typical}")
    for failure in failures:
        log(failure)
    log(("FAIL " if failures else "PASS ") + summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
