#!/usr/bin/env python3
"""Release manifest of the hand-off views"""

import argparse
import hashlib
import json
import os
import sys

VIEWS = (
    ("layout", "{top}.gds"),
    ("abstract", "{top}.lef"),
    ("timing model, slow corner", "{top}_ss.lib"),
    ("timing model, fast corner", "{top}_ff.lib"),
    ("timing model in scan shift, slow corner", "{top}_shift_ss.lib"),
    ("timing model in scan shift, fast corner", "{top}_shift_ff.lib"),
    ("netlist", "{top}.v"),
    ("parasitics", "{top}.spef"),
    ("constraints, function mode", "{top}.sdc"),
    ("constraints, scan shift mode", "{top}_shift.sdc"),
    ("constraints of the function-mode timing models", "{top}_model.sdc"),
    ("constraints of the scan shift timing models", "{top}_shift_model.sdc"),
)


def log(text):
    print(f"manifest: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_source(path):
    """Commit and count of changed files that the views step recorded."""
    if not os.path.exists(path):
        return None
    fields = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 2 or words[0] not in ("commit", "changed"):
                sys.exit(f"manifest: unread line in {path}: {line.rstrip()}")
            fields[words[0]] = words[1]
    if set(fields) != {"commit", "changed"}:
        sys.exit(f"manifest: {path} lacks the commit or the count of changed files")
    return fields


def signoff_verdict(path, gds_digest):
    """The sign-off verdict and whether it was given to this GDS."""
    if not os.path.exists(path):
        return "not run"
    with open(path) as report:
        data = json.load(report)
    verdict = data.get("verdict")
    if verdict not in ("PASS", "FAIL"):
        sys.exit(f"manifest: {path} gives no verdict")
    signed = {digest for name, digest in data.get("inputs", {}).items() if name.endswith(".gds")}
    if not signed:
        sys.exit(f"manifest: {path} names no GDS among its inputs")
    if gds_digest not in signed:
        return f"SIGNOFF {verdict} for another GDS ({', '.join(sorted(digest[:12] for digest in signed))}), so not for these views"
    return f"SIGNOFF {verdict}"


def last_verdict(path, prefix):
    """The last line of a check log that starts with prefix, or "not run"."""
    if not os.path.exists(path):
        return "not run"
    lines = [line.strip() for line in open(path) if line.startswith(prefix)]
    return lines[-1][len(prefix):].strip() if lines else "no verdict in the log"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", default="iso_engine")
    parser.add_argument("--source", required=True, help="commit record written by the views step")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--checks", required=True, help="result of the views step's own check")
    parser.add_argument("--readback", required=True, help="compare log of the read-back")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)

    # Size and digest of every view
    rows = []
    faults = []
    listed = set()
    digests = {}
    for kind, pattern in VIEWS:
        name = pattern.format(top=args.top)
        path = os.path.join(args.views, name)
        listed.add(name)
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            faults.append(f"{path} is empty")
            continue
        digests[name] = sha256(path)
        rows.append([kind, f"``{name}``", f"{size:,}", f"``{digests[name]}``"])
        log(f"{name} {size} bytes {digests[name]}")
    others = sorted(set(os.listdir(args.views)) - listed) if os.path.isdir(args.views) else []
    if others:
        faults.append(f"{args.views} holds files that are no view: {', '.join(others)}")
    if faults:
        for fault in faults:
            log(f"FAIL {fault}")
        sys.exit(1)

    # Where the views came from and what they were given
    source = read_source(args.source)
    if source is None:
        commit = "not recorded by the views step"
    elif source["changed"] == "0":
        commit = source["commit"]
    else:
        commit = f"{source['commit']}, with {source['changed']} changed files in the work tree"
    signoff = signoff_verdict(args.signoff, digests[f"{args.top}.gds"])
    checks = last_verdict(args.checks, "views:")
    readback = last_verdict(args.readback, "readback:")
    log(f"commit {commit}")
    log(f"sign-off {signoff}")

    # Write the manifest
    title = f"Release manifest of {args.top}"
    lines = [f".. Generated by scripts/release_manifest.py from {args.views}; do not edit.", "", title, "=" * len(title), ""]
    lines += table(["View", "File", "Bytes", "SHA-256"], rows)
    lines += [""]
    lines += table(["Item", "Value"], [
        ["built from commit", commit],
        ["sign-off", signoff],
        ["views check", checks],
        ["read-back", readback],
    ])
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
