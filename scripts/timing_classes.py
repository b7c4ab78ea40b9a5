#!/usr/bin/env python3

import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

INTERFACES = ["ing_", "pres_", "preq_", "res_", "ahb_", "scan_"]
PHYSICAL_CELLS = ["TAPCELL*", "FILLER*", "DECAP*"]
COLUMNS = ["endpoint", "end_kind", "end_clock", "startpoint", "start_kind", "start_clock", "slack_ps", "instances"]


def read_endpoints(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)}")
        rows = list(reader)
    for row in rows:
        row["slack_ps"] = float(row["slack_ps"])
        row["instances"] = row["instances"].split()
    return rows


def interface(port):
    for prefix in INTERFACES:
        if port.startswith(prefix):
            return prefix + "*"
    return re.sub(r"\[\d+\]$", "", port)


def path_class(row):
    start, end = row["start_kind"], row["end_kind"]
    if start == "port" and end == "port":
        return f"input {interface(row['startpoint'])} to output {interface(row['endpoint'])}"
    if start == "port":
        return f"input {interface(row['startpoint'])} to {end}"
    if end == "port":
        return f"{start} to output {interface(row['endpoint'])}"
    return f"{start} to {end}"


def unit(row):
    """The unit of the capturing register or RAM, or of the launching one for an output."""
    pin = row["startpoint"] if row["end_kind"] == "port" else row["endpoint"]
    if row["end_kind"] == "port" and row["start_kind"] == "port":
        return "(ports)"
    parts = pin.rsplit("/", 1)[0].split(".")
    if len(parts) == 1:
        return "(top)"
    name = ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]
    return re.sub(r"\[\d+\]", "[*]", name)


def selector(row):
    pin = row["startpoint"] if row["end_kind"] == "port" else row["endpoint"]
    match = re.match(r"g_selector\[(\d+)\]\.", pin)
    return int(match.group(1)) if match else None


def count_instances(def_path, physical):
    """Instances of the DEF that an ECO can touch: no fill, decap, tap or macro."""
    count = macros = 0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if not inside or len(words) < 3 or words[0] != "-":
                continue
            master = words[2]
            if any(fnmatch.fnmatch(master, pattern) for pattern in physical):
                continue
            if master.startswith("fakeram"):
                macros += 1
                continue
            count += 1
    return count, macros


def summarize(rows, key):
    groups = defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    summary = {}
    for name, members in groups.items():
        instances = set()
        for row in members:
            instances.update(row["instances"])
        summary[name] = {
            "endpoints": len(members),
            "worst": min(row["slack_ps"] for row in members),
            "tns": sum(min(row["slack_ps"], 0.0) for row in members),
            "instances": instances,
        }
    return summary


def print_table(title, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)
    print()


def class_table(title, label, failing, near, key, cap):
    summary = summarize(failing, key)
    near_counts = defaultdict(int)
    for row in near or []:
        near_counts[key(row)] += 1
    names = sorted(set(summary) | set(near_counts),
                   key=lambda name: (summary[name]["worst"] if name in summary else float("inf"), str(name)))
    header = [label, "endpoints", "worst ps", "TNS ps", "instances", "of cap"]
    if near is not None:
        header.append("near at base")
    lines = []
    for name in names:
        entry = summary.get(name)
        if entry:
            line = [name, entry["endpoints"], f"{entry['worst']:.1f}", f"{entry['tns']:.1f}",
                    len(entry["instances"]), f"{100.0 * len(entry['instances']) / cap:.1f}%"]
        else:
            line = [name, 0, "", "", 0, ""]
        if near is not None:
            line.append(near_counts[name])
        lines.append(line)
    print_table(title, header, lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="endpoint list from flow/explore_timing.tcl")
    parser.add_argument("--below", type=float, default=0.0, help="ps of slack that counts as failing")
    parser.add_argument("--base", help="endpoint list of the base period, cut at the margin")
    parser.add_argument("--margin", type=float, default=33.0, help="ps of slack at the base period")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed base")
    parser.add_argument("--cap-pct", type=float, default=6.0)
    parser.add_argument("--physical", nargs="*", default=PHYSICAL_CELLS)
    args = parser.parse_args()

    try:
        rows = read_endpoints(args.endpoints)
        near = None
        if args.base:
            near = [row for row in read_endpoints(args.base) if row["slack_ps"] < args.margin]
        instances, macros = count_instances(args.def_path, args.physical)
    except (OSError, ValueError) as error:
        print(error, file=sys.stderr)
        return 1
    if instances == 0:
        print(f"{args.def_path}: no instances", file=sys.stderr)
        return 1
    cap = instances * args.cap_pct / 100.0

    # TOTALS
    failing = [row for row in rows if row["slack_ps"] < args.below]
    touched = set()
    for row in failing:
        touched.update(row["instances"])
    print(f"base: {instances} instances besides fill, decap, taps and {macros} macros; "
          f"{args.cap_pct:g}% of them is {int(cap)}")
    line = f"endpoints under {args.below:g} ps: {len(failing)}"
    if failing:
        line += (f", worst {min(row['slack_ps'] for row in failing):.1f} ps"
                 f", TNS {sum(min(row['slack_ps'], 0.0) for row in failing):.1f} ps"
                 f", {len(touched)} instances on their data paths ({100.0 * len(touched) / cap:.1f}% of the cap)")
    print(line)
    if near is not None:
        print(f"endpoints under {args.margin:g} ps at the base period: {len(near)}")
    print()

    # TABLES
    class_table("By path class", "class", failing, near, path_class, cap)
    class_table("By unit", "unit", failing, near, unit, cap)
    selectors = [row for row in failing if selector(row) is not None]
    near_selectors = None if near is None else [row for row in near if selector(row) is not None]
    class_table("By selector", "selector", selectors, near_selectors, selector, cap)
    return 0


if __name__ == "__main__":
    sys.exit(main())
