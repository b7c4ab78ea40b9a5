#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

# Item, figure, and the first and last stage at which the figure must be there. An item
# fails when its figure is missing or out of bounds. Overflow belongs to global routing
# alone; after detailed routing the router's own violations take its place.
ITEMS = [
    ("setup", "setup_wns_ps", "placed", "final"),
    ("hold", "hold_wns_ps", "cts", "final"),
    ("unconstrained", "unconstrained_endpoints", "placed", "final"),
    ("placement", "placement_errors", "placed", "final"),
    ("macros", "illegal_macros", "placed", "final"),
    ("supply", "unconnected_supplies", "placed", "final"),
    ("overflow", "overflow_edges", "grouted", "grouted"),
    ("antennas", "antenna_violations", "grouted", "final"),
    ("drc", "router_violations", "routed", "final"),
]
STAGES = ["placed", "cts", "grouted", "routed", "final"]


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    return figures


def read_pending(path):
    """Keys without a colon are the project's own rows; signoff's items have one."""
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--hold-from", choices=STAGES, default="cts",
                        help="first stage that repairs hold, where a revision leaves it to a later one")
    args = parser.parse_args()

    path = Path(args.reports) / f"{args.stage}.figures.txt"
    if not path.exists():
        print(f"FAIL {args.stage}: no figures in {path}")
        return 1
    figures = read_figures(path)
    pending = read_pending(Path(args.pending))
    reached = STAGES.index(args.stage)

    passed = failed = listed = 0
    for item, figure, first, last in ITEMS:
        if STAGES.index(first) > reached and figure not in figures:
            continue
        if STAGES.index(last) < reached:
            continue
        key = f"flow_{args.stage}_{item}"
        if item == "hold" and reached < STAGES.index(args.hold_from):
            print(f"NOT JUDGED {key}: hold is repaired from {args.hold_from} on")
            continue
        if figure not in figures:
            ok, detail = False, f"{figure} is missing"
        else:
            value = figures[figure]
            ok = value >= 0 if figure.endswith("_ps") else value == 0
            detail = f"{figure} {value:g}"
            if figure == "setup_wns_ps" and "setup_tns_ps" in figures:
                detail += f", setup_tns_ps {figures['setup_tns_ps']:g}"
        if ok:
            passed += 1
            print(f"PASS {key}: {detail}")
        elif key in pending:
            listed += 1
            print(f"PENDING {key}: {detail}")
        else:
            failed += 1
            print(f"FAIL {key}: {detail}")

    print(f"{args.stage}: {passed} items meet their bounds, {failed} fail, {listed} are pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
