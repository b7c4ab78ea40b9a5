#!/usr/bin/env python3

import argparse
import csv
import math
import sys
from pathlib import Path

INTERFACES = (
    ("ingress", ("ing_",)),
    ("partition requests", ("preq_",)),
    ("partition results", ("pres_",)),
    ("results", ("res_",)),
    ("AHB-Lite", ("ahb_",)),
    ("resets", ("rst_n", "hresetn")),
    ("scan", ("scan_in", "scan_out")),
)
CHECKS = (("setup", "setup_ps"), ("hold", "hold_ps"))


def interface(port):
    for name, prefixes in INTERFACES:
        if port.startswith(prefixes):
            return name
    return "other"


def read_slack(path):
    rows = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            rows[row["port"]] = {check: float(row[column]) if row[column] != "INF" else math.inf
                                 for check, column in CHECKS}
    if not rows:
        raise SystemExit(f"compare_slack: no ports in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compares the worst setup and hold slack at every port of two timings")
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "REFERENCE", "CANDIDATE"),
                        help="the port slack tables of one corner")
    parser.add_argument("--names", nargs=2, default=("reference", "candidate"), help="the two timings, for the table")
    parser.add_argument("--above-ps", type=float, required=True, help="how far the candidate may read above")
    parser.add_argument("--below-ps", type=float, required=True, help="how far the candidate may read below")
    parser.add_argument("--table", help="a table of the worst and the most different ports of each interface")
    parser.add_argument("--title", default="compare_slack")
    args = parser.parse_args()

    failed = []
    lines = []
    picked = {}
    for corner, reference_path, candidate_path in args.pair:
        reference = read_slack(reference_path)
        candidate = read_slack(candidate_path)
        if set(reference) != set(candidate):
            failed.append(f"{corner}: the tables list other ports ({len(reference)} and {len(candidate)})")
            continue
        for check, _ in CHECKS:
            timed = [port for port in reference if math.isfinite(reference[port][check])]
            one_sided = sorted(port for port in reference
                               if math.isfinite(reference[port][check]) != math.isfinite(candidate[port][check]))
            if one_sided:
                failed.append(f"{corner} {check}: a path on one side only at {len(one_sided)} ports, "
                              f"such as {', '.join(one_sided[:3])}")
            compared = [port for port in timed if port not in one_sided]
            if not compared:
                failed.append(f"{corner} {check}: no port has a path")
                continue
            differences = {port: candidate[port][check] - reference[port][check] for port in compared}
            largest = max(compared, key=lambda port: (abs(differences[port]), port))
            highest = max(compared, key=lambda port: (differences[port], port))
            lowest = min(compared, key=lambda port: (differences[port], port))
            line = (f"{corner:8s} {check:5s} {len(compared):5d} ports, largest difference {differences[largest]:+9.4f} ps "
                    f"at {largest}")
            lines.append(line)
            if differences[highest] > args.above_ps:
                failed.append(f"{corner} {check}: {differences[highest]:+.4f} ps at {highest}, "
                              f"more than {args.above_ps} ps above")
            if differences[lowest] < -args.below_ps:
                failed.append(f"{corner} {check}: {differences[lowest]:+.4f} ps at {lowest}, "
                              f"more than {args.below_ps} ps below")

            # TABLE ROWS
            by_interface = {}
            for port in compared:
                by_interface.setdefault(interface(port), []).append(port)
            for name, ports in by_interface.items():
                worst = min(ports, key=lambda port: (reference[port][check], port))
                most = max(ports, key=lambda port: (abs(differences[port]), port))
                for port in (worst, most):
                    picked[(name, port, check, corner)] = (reference[port][check], candidate[port][check],
                                                           differences[port])

    for line in lines:
        print(f"{args.title}: {line}")
    if args.table:
        order = [name for name, _ in INTERFACES] + ["other"]
        corners = [corner for corner, _, _ in args.pair]
        rows = sorted(picked.items(), key=lambda item: (order.index(item[0][0]), item[0][2], corners.index(item[0][3]),
                                                         item[0][1]))
        width = max([len(port) for _, port, _, _ in picked] + [4])
        header = f"{'port':{width}s}  {'interface':18s}  check  {'corner':7s}  {args.names[0]:>12s}  " \
                 f"{args.names[1]:>12s}  {'difference':>10s}"
        folders = sorted({str(Path(path).parent) for _, *paths in args.pair for path in paths})
        table = [f"{args.title}: {args.names[1]} against {args.names[0]}, written by scripts/compare_slack.py "
                 f"from the port slack tables in {' and '.join(folders)}", "", header, "-" * len(header)]
        for (name, port, check, corner), (first, second, difference) in rows:
            table.append(f"{port:{width}s}  {name:18s}  {check:5s}  {corner:7s}  {first:12.4f}  {second:12.4f}  "
                         f"{difference:+10.4f}")
        table += ["", "Slack in ps. Each interface shows its worst port and the port with the largest difference, "
                  "for each check and corner.", *lines,
                  f"Bounds {args.above_ps} ps above and {args.below_ps} ps below: {'FAIL' if failed else 'PASS'}"]
        Path(args.table).write_text("\n".join(table) + "\n")
    for line in failed:
        print(f"{args.title}: FAIL {line}")
    print(f"{args.title}: {'FAIL' if failed else 'PASS'} (at most {args.above_ps} ps above and {args.below_ps} ps below)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
