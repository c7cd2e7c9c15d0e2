#!/usr/bin/env python3
"""Clock tree insertion, skew and slew"""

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

# Targets of the specification, section Clocking, gating and reset: the tree is built to 300 ps, inside
# the 350 ps limit
MAX_INSERTION_PS = 300.0
MAX_SKEW_PS = 80.0

WORST_PINS = 50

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


def read_slews(path, expected):
    pins = []
    with open(path, errors="replace") as stream:
        if stream.readline().split() != ["pin", "cell", "rise_ps", "fall_ps"]:
            raise RunError(f"{path} has no header line")
        for number, line in enumerate(stream, 2):
            words = line.split()
            if len(words) != 4:
                raise RunError(f"cannot read line {number} of {path}: '{line.rstrip()}'")
            name, cell, rise, fall = words
            if rise == "-" and fall == "-":
                pins.append((name, cell, None, None))
                continue
            try:
                pins.append((name, cell, float(rise), float(fall)))
            except ValueError:
                raise RunError(f"cannot read line {number} of {path}: '{line.rstrip()}'")
    if len(pins) != expected:
        raise RunError(f"{path} holds {len(pins)} pins, the timer read {expected}")
    return pins


def measure(corner, mode, libs, sdc, spef, args):
    folder = os.path.join(args.out, f"{corner}_{mode}")
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "timer.log")
    for name in os.listdir(folder):
        if name.startswith("slews_"):
            os.remove(os.path.join(folder, name))
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_MODE=mode, CLOCK_LIBS=" ".join(libs), CLOCK_FOLDER=folder,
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
        row = dict(results[clock], **slews[clock], corner=corner, mode=mode)
        try:
            for key in ("insertion_ps", "earliest_ps", "skew_ps", "limit_rise_ps", "limit_fall_ps"):
                row[key] = float(row[key])
            for key in ("registers", "macros", "blocks", "unclocked", "orphans", "pins", "untimed"):
                row[key] = int(row[key])
            missing = [key for key in ("latest", "earliest") if not row.get(key)]
            if missing:
                raise KeyError(", ".join(missing))
        except (KeyError, ValueError) as error:
            raise RunError(f"{corner} {mode}: cannot read the result of clock {clock} ({error}), see {log_path}")

        # Read the slew of every pin of the clock network
        pins = read_slews(os.path.join(folder, f"slews_{clock}.txt"), row["pins"])
        timed = [pin for pin in pins if pin[2] is not None]
        if not timed:
            raise RunError(f"{corner} {mode}: no pin of clock {clock} has a slew, see {log_path}")
        if len(pins) - len(timed) != row["untimed"]:
            raise RunError(f"{corner} {mode}: the pin file and the timer disagree on the untimed pins of clock {clock}")
        worst = max(timed, key=lambda pin: max(pin[2], pin[3]))
        row["pin_slews"] = pins
        row["slew_worst_ps"] = max(worst[2], worst[3])
        row["slew_at"] = worst[0]
        row["over"] = sorted((pin for pin in timed if pin[2] > row["limit_rise_ps"] or pin[3] > row["limit_fall_ps"]),
                             key=lambda pin: -max(pin[2], pin[3]))
        rows.append(row)
    return rows


def limit_text(row):
    if row["limit_rise_ps"] == row["limit_fall_ps"]:
        return f"{row['limit_rise_ps']:.1f} ps"
    return f"{row['limit_rise_ps']:.1f}/{row['limit_fall_ps']:.1f} ps"


def write_worst_pins(row, path):
    untimed = [pin for pin in row["pin_slews"] if pin[2] is None]
    timed = sorted((pin for pin in row["pin_slews"] if pin[2] is not None), key=lambda pin: -max(pin[2], pin[3]))
    with open(path, "w") as stream:
        stream.write(f"Clock-path slew of clock {row['clock']} at {row['corner']} {row['mode']}, worst {WORST_PINS} "
                     f"of {row['pins']} pins, limit {row['limit_rise_ps']:.1f} ps rise and "
                     f"{row['limit_fall_ps']:.1f} ps fall\n\n")
        stream.write(f"{'pin':60} {'cell':24} {'rise_ps':>8} {'fall_ps':>8} {'margin_ps':>9}\n")
        for name, cell, rise, fall in (untimed + timed)[:WORST_PINS]:
            if rise is None:
                stream.write(f"{name:60} {cell:24} {'-':>8} {'-':>8} {'untimed':>9}\n")
                continue
            margin = min(row["limit_rise_ps"] - rise, row["limit_fall_ps"] - fall)
            stream.write(f"{name:60} {cell:24} {rise:8.2f} {fall:8.2f} {margin:9.2f}\n")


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
        if parasitics and len(parasitics) < len(libraries):
            raise RunError("SPEF is given for " + " ".join(parasitics) + " but not for "
                           + " ".join(corner for corner in libraries if corner not in parasitics))
        if not parasitics:
            need_file(args.rc or "", "wire RC settings")
        for mode, sdc in modes.items():
            if not CLOCK_PATH_LIMIT.search(open(sdc).read()):
                raise RunError(f"the constraints of mode {mode} ({sdc}) set no clock-path transition limit")
        os.makedirs(args.out, exist_ok=True)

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
    log(f"{'corner':6} {'mode':6} {'clock':6} {'registers':>9} {'macros':>6} {'insertion':>10} {'skew':>8} "
        f"{'pins':>6} {'slew':>8} {'limit':>8}  worst pin")
    for row in rows:
        insertion = row["insertion_ps"]
        skew = row["skew_ps"]
        slew = row["slew_worst_ps"]
        log(f"{row['corner']:6} {row['mode']:6} {row['clock']:6} {row['registers']:>9} {row['macros']:>6} "
            f"{insertion:7.1f} ps {skew:5.1f} ps {row['pins']:>6} {slew:5.1f} ps {limit_text(row):>8}  {row['slew_at']}")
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
        if row["untimed"]:
            first = next(pin[0] for pin in row["pin_slews"] if pin[2] is None)
            failures.append(f"{where}: {row['untimed']} clock network pins have no slew, such as {first}")
        if row["over"]:
            name, cell, rise, fall = row["over"][0]
            failures.append(f"{where}: {len(row['over'])} pins over the clock-path limit of {limit_text(row)}, "
                            f"worst {rise:.1f} ps rise and {fall:.1f} ps fall at {name}")

    # Keep the pins of the worst corner and mode
    worst_insertion = max(rows, key=lambda row: row["insertion_ps"])
    worst_skew = max(rows, key=lambda row: row["skew_ps"])
    worst_slew = max(rows, key=lambda row: (row["untimed"], row["slew_worst_ps"]))
    pins_path = os.path.join(args.out, "worst_slew_pins.txt")
    write_worst_pins(worst_slew, pins_path)
    log(f"worst slew {worst_slew['slew_worst_ps']:.1f} ps at {worst_slew['slew_at']} ({worst_slew['corner']} "
        f"{worst_slew['mode']}), limit {limit_text(worst_slew)}; its worst {WORST_PINS} pins are in {pins_path}")

    summary = (f"insertion {worst_insertion['insertion_ps']:.1f} ps (limit {MAX_INSERTION_PS:.0f}, "
               f"{worst_insertion['corner']} {worst_insertion['mode']}), skew {worst_skew['skew_ps']:.1f} ps "
               f"(limit {MAX_SKEW_PS:.0f}, {worst_skew['corner']} {worst_skew['mode']}), "
               f"slew {worst_slew['slew_worst_ps']:.1f} ps (limit {limit_text(worst_slew)}, "
               f"{worst_slew['corner']} {worst_slew['mode']}, {worst_slew['pins']} pins)")
    for failure in failures:
        log(failure)
    log(("FAIL " if failures else "PASS ") + summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
