"""Slack gap between two extractions"""

import argparse
import math
import statistics
import sys

PERCENTILES = (0.1, 1, 5, 50, 95, 99, 99.9)
KINDS = ("cell", "macro", "port")


class TableError(Exception):
    pass


# Read a table of end, kind and slack in ps, with the session's settings in comment lines
def read_table(path):
    ends = {}
    header = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            words = line[1:].split()
            if len(words) >= 6 and words[0] == "corner":
                header = {"corner": words[1], "side": words[3]}
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in KINDS:
            raise TableError(f"{path}:{number}: unparsed line: {line!r}")
        try:
            slack = float(fields[2])
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed slack: {line!r}")
        if not math.isfinite(slack):
            raise TableError(f"{path}:{number}: slack is not finite: {line!r}")
        if fields[0] in ends:
            raise TableError(f"{path}:{number}: end {fields[0]} is listed twice")
        ends[fields[0]] = (fields[1], slack)
    if not header:
        raise TableError(f"{path}: no corner line")
    if not ends:
        raise TableError(f"{path}: no ends")
    return header, ends


# Pair the two tables by end, and fail on an end or kind that only one of them has
def join(flow_path, flow, other_path, other):
    only_flow = sorted(set(flow) - set(other))
    only_other = sorted(set(other) - set(flow))
    for name, path, missing in ((flow_path, other_path, only_flow), (other_path, flow_path, only_other)):
        if missing:
            shown = ", ".join(missing[:5])
            raise TableError(f"{len(missing)} ends of {name} are missing from {path}: {shown}")
    rows = []
    for end, (kind, flow_slack) in flow.items():
        other_kind, other_slack = other[end]
        if other_kind != kind:
            raise TableError(f"{end} is a {kind} end in {flow_path} and a {other_kind} end in {other_path}")
        rows.append((other_slack - flow_slack, end, kind, flow_slack, other_slack))
    rows.sort()
    return rows


# Percentile with linear interpolation between the nearest ranks
def percentile(values, share):
    position = (len(values) - 1) * share / 100
    low = math.floor(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def summary(rows, title, worst):
    lines = [title, ""]
    gaps = [row[0] for row in rows]
    if not gaps:
        return lines + ["no ends", ""]

    # Count, mean, spread and percentiles
    spread = statistics.stdev(gaps) if len(gaps) > 1 else 0.0
    lines.append(f"{'ends':<12}{len(gaps):>10}")
    lines.append(f"{'mean':<12}{statistics.fmean(gaps):>10.2f} ps")
    lines.append(f"{'std dev':<12}{spread:>10.2f} ps")
    lines.append(f"{'min':<12}{gaps[0]:>10.2f} ps")
    for share in PERCENTILES:
        lines.append(f"{'p' + format(share, 'g'):<12}{percentile(gaps, share):>10.2f} ps")
    lines.append(f"{'max':<12}{gaps[-1]:>10.2f} ps")
    lines.append("")

    # Each kind of end, and cells with macros
    lines.append(f"{'kind':<14}{'ends':>7}{'mean':>8}{'min':>8}{'p0.1':>8}{'p1':>8}{'p50':>8}{'p99':>8}{'max':>8}")
    for kinds in (("cell",), ("macro",), ("port",), ("cell", "macro")):
        part = [row[0] for row in rows if row[2] in kinds]
        if part:
            shares = "".join(f"{percentile(part, share):>8.2f}" for share in (0.1, 1, 50, 99))
            lines.append(f"{' and '.join(kinds):<14}{len(part):>7}{statistics.fmean(part):>8.2f}{part[0]:>8.2f}"
                         f"{shares}{part[-1]:>8.2f}")
    lines.append("")

    # Histogram in 1 ps bins, each bin from its lower edge
    bins = {}
    for gap in gaps:
        bins[math.floor(gap)] = bins.get(math.floor(gap), 0) + 1
    peak = max(bins.values())
    lines.append("histogram, 1 ps bins (sign-off minus flow)")
    for low in range(min(bins), max(bins) + 1):
        count = bins.get(low, 0)
        bar = "#" * math.ceil(50 * count / peak) if count else ""
        lines.append(f"{low:>+5d} to {low + 1:>+4d} ps {count:>7}  {bar}")
    lines.append("")

    # Worst ends, and the worst cell and macro ends where ports lead
    lines += worst_ends(rows, worst, "ends")
    if any(row[2] == "port" for row in rows[:worst]):
        lines += worst_ends([row for row in rows if row[2] != "port"], worst, "cell and macro ends")
    return lines


def worst_ends(rows, count, label):
    lines = [f"worst {min(count, len(rows))} {label} (ps)", f"{'gap':>8}{'flow':>9}{'sign-off':>10}  {'kind':<6} end"]
    for gap, end, kind, flow_slack, other_slack in rows[:count]:
        lines.append(f"{gap:>8.2f}{flow_slack:>9.2f}{other_slack:>10.2f}  {kind:<6} {end}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="slacks on the flow's own extraction")
    parser.add_argument("--signoff", required=True, help="slacks on sign-off's parasitics")
    parser.add_argument("--aim", type=float, help="slack aim in ps; with --near, adds the ends near it")
    parser.add_argument("--near", type=float, default=30.0, help="ps on either side of the aim")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        flow_header, flow = read_table(args.flow)
        other_header, other = read_table(args.signoff)
        if flow_header != other_header:
            raise TableError(f"{args.flow} is {flow_header} and {args.signoff} is {other_header}")
        rows = join(args.flow, flow, args.signoff, other)
    except TableError as error:
        print(f"extraction_gap: {error}", file=sys.stderr)
        return 1

    side = "hold" if flow_header["side"] == "min" else "setup"
    label = f"{side} at the {flow_header['corner']} corner"
    print(f"extraction_gap: {label}, {len(rows)} ends joined")
    lines = [f"Slack on sign-off's parasitics minus slack on the flow's extraction, {label}",
             f"flow: {args.flow}", f"sign-off: {args.signoff}", ""]
    lines += summary(rows, "every end", args.worst)
    if args.aim is not None:
        near = [row for row in rows if abs(row[3] - args.aim) <= args.near]
        lines += summary(near, f"ends whose flow slack lies within {args.near:g} ps of {args.aim:g} ps", args.worst)

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    gaps = [row[0] for row in rows]
    print(f"extraction_gap: {label}: mean {statistics.fmean(gaps):+.2f} ps, min {gaps[0]:+.2f} ps at {rows[0][1]}, "
          f"max {gaps[-1]:+.2f} ps, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
