#!/usr/bin/env python3
import argparse
import csv
import pathlib
import sys


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_reading(folder, name):
    folder = pathlib.Path(folder)
    endpoints = {}
    for row in read_table(folder / f"{name}.endpoints.tsv"):
        endpoints[row["endpoint"]] = row
    arcs = {}
    for row in read_table(folder / f"{name}.arcs.tsv"):
        arcs.setdefault(row["endpoint"], []).append((row["pin"], float(row["arrival_ps"])))
    summary = {}
    for line in (folder / f"{name}.summary.txt").read_text().splitlines():
        key, value = line.split()
        summary[key] = float(value)
    if not endpoints:
        raise SystemExit(f"compare_paths: {folder}/{name}.endpoints.tsv lists no endpoint")
    return endpoints, arcs, summary


def worst(endpoints, count):
    ranked = sorted(endpoints.values(), key=lambda row: float(row["slack_ps"]))
    return [row["endpoint"] for row in ranked[:count]]


# Arcs whose delay differs between the readings, where both took the same path.
def arc_differences(reference, test, threshold):
    if [pin for pin, _ in reference] != [pin for pin, _ in test]:
        return None
    rows = []
    for index in range(1, len(reference)):
        reference_delay = reference[index][1] - reference[index - 1][1]
        test_delay = test[index][1] - test[index - 1][1]
        if abs(test_delay - reference_delay) > threshold:
            rows.append((reference[index - 1][0], reference[index][0], reference_delay, test_delay))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="folder of sign-off's timer")
    parser.add_argument("--test", required=True, help="folder of the timer under test")
    parser.add_argument("--names", nargs="+", required=True, help="readings, such as setup_SS")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--bound-ps", type=float, required=True)
    parser.add_argument("--arc-ps", type=float, default=0.2)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0
    for name in args.names:
        reference, reference_arcs, reference_summary = read_reading(args.reference, name)
        test, test_arcs, test_summary = read_reading(args.test, name)
        wns_difference = test_summary["wns_ps"] - reference_summary["wns_ps"]
        status = "PASS" if abs(wns_difference) <= args.bound_ps else "FAIL"
        failures += status == "FAIL"
        lines.append(f"{status}  {name}: worst slack {reference_summary['wns_ps']:.3f} ps by sign-off's timer, "
                     f"{test_summary['wns_ps']:.3f} ps under test ({wns_difference:+.3f})")

        endpoints = []
        for endpoint in worst(reference, args.worst) + worst(test, args.worst):
            if endpoint not in endpoints:
                endpoints.append(endpoint)
        largest = 0.0
        for endpoint in endpoints:
            if endpoint not in reference or endpoint not in test:
                failures += 1
                lines.append(f"FAIL  {name}: {endpoint} is not among both readings' listed endpoints")
                continue
            difference = float(test[endpoint]["slack_ps"]) - float(reference[endpoint]["slack_ps"])
            largest = max(largest, abs(difference))
            if abs(difference) <= args.bound_ps:
                continue
            failures += 1
            lines.append(f"FAIL  {name}: {endpoint} {float(reference[endpoint]['slack_ps']):.3f} against "
                         f"{float(test[endpoint]['slack_ps']):.3f} ps ({difference:+.3f})")
            arcs = arc_differences(reference_arcs[endpoint], test_arcs[endpoint], args.arc_ps)
            if arcs is None:
                lines.append("        the readings take different paths")
                continue
            for source, sink, reference_delay, test_delay in arcs:
                lines.append(f"        {source} -> {sink}: {reference_delay:.3f} against {test_delay:.3f} ps")
        lines.append(f"      {name}: {len(endpoints)} endpoints compared, largest difference {largest:.3f} ps "
                     f"(bound {args.bound_ps} ps)")

    lines.append(f"{'PASS' if failures == 0 else 'FAIL'}: {failures} differences over {args.bound_ps} ps")
    pathlib.Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
