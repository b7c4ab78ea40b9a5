#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys

from check_eco import read_def

FASTER = {"R": "L", "L": "SL"}
PHYSICAL_CELLS = ["TAPCELL*", "FILLER*", "DECAP*"]


def read_components(path):
    components, _ = read_def(path)
    return {name.replace("\\", ""): master for name, (master, _) in components.items()}


def read_paths(path, slack_below):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or "instances" not in reader.fieldnames or "slack_ps" not in reader.fieldnames:
            sys.exit(f"eco_choose: {path} is no endpoint list")
        for row in reader:
            slack = float(row["slack_ps"])
            if slack < slack_below:
                rows.append((slack, row["endpoint"], row["instances"].split()))
    return sorted(rows)


def logic_cell(master):
    return not master.startswith("fakeram") and not any(fnmatch.fnmatch(master, p) for p in PHYSICAL_CELLS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="setup endpoints at the slow corner")
    parser.add_argument("--hold", required=True, help="hold endpoints at the fast corner with little slack")
    parser.add_argument("--def", dest="def_path", required=True, help="the database before this round")
    parser.add_argument("--base-def", required=True, help="the frozen base")
    parser.add_argument("--setup-target-ps", type=float, default=0.0)
    parser.add_argument("--hold-keep-ps", type=float, default=10.0)
    parser.add_argument("--max-touched-pct", type=float, required=True)
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_components(args.def_path)
    base = read_components(args.base_def)
    base_count = sum(1 for master in base.values() if logic_cell(master))
    touched = {name for name, master in masters.items() if base.get(name) != master}
    touched |= {name for name in base if name not in masters}
    cells = [master for master in masters.values() if logic_cell(master)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))

    failing = read_paths(args.setup, args.setup_target_ps)
    guarded = set()
    for _, _, instances in read_paths(args.hold, args.hold_keep_ps):
        guarded.update(instances)

    # CHOICE
    # Every cell on a failing path moves one threshold faster, worst path first, unless it
    # is a hold delay cell, sits on a path with little hold slack, or a cap is reached.
    edits = {}
    skipped = {"hold": 0, "fastest": 0, "touched cap": 0, "SLVT cap": 0}
    for slack, endpoint, instances in failing:
        for name in instances:
            master = masters.get(name)
            if master is None:
                sys.exit(f"eco_choose: {name} of the path to {endpoint} is not in the DEF")
            if name in edits or master.startswith("HB"):
                continue
            if name in guarded:
                skipped["hold"] += 1
                continue
            match = re.fullmatch(r"(.+_ASAP7_75t_)(R|L|SL)", master)
            if not match or match.group(2) not in FASTER:
                skipped["fastest"] += 1
                continue
            new = match.group(1) + FASTER[match.group(2)]
            if name not in touched and len(touched) + 1 > args.max_touched_pct / 100.0 * base_count:
                skipped["touched cap"] += 1
                continue
            if new.endswith("_SL") and slvt + 1 > args.max_slvt_pct / 100.0 * len(cells):
                skipped["SLVT cap"] += 1
                continue
            edits[name] = new
            touched.add(name)
            slvt += new.endswith("_SL")

    with open(args.out, "w") as out:
        out.write(f"# {len(failing)} endpoints under {args.setup_target_ps:g} ps, {len(edits)} swaps\n")
        for name, master in edits.items():
            out.write(f"{name}\t{master}\n")
    worst = f"{failing[0][0]:.1f} ps" if failing else "none"
    print(f"eco_choose: {len(failing)} endpoints under {args.setup_target_ps:g} ps (worst {worst}), "
          f"{len(edits)} swaps; skipped " + ", ".join(f"{k} {v}" for k, v in skipped.items()))
    print(f"eco_choose: {len(touched)} of {base_count} base instances touched "
          f"({100.0 * len(touched) / base_count:.2f}%), SLVT {100.0 * slvt / len(cells):.1f}%")


if __name__ == "__main__":
    main()
