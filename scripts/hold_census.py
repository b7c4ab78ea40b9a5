#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CLASSES = ["ingress inputs", "other inputs", "scan SI", "RAM inputs", "output ports", "register to register"]


def read_slacks(path):
    slacks = {}
    pattern = re.compile(r"^(\S+)(?: \([^)]*\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)")
    with open(path) as report:
        for line in report:
            match = pattern.match(line)
            if match:
                slacks.setdefault(match.group(1), float(match.group(2)))
    if not slacks:
        sys.exit(f"hold_census: no endpoint slack in {path}")
    return slacks


def stage_of_buffers(netlists):
    first = {}
    for stage, path in netlists:
        with open(path) as netlist:
            for name in re.findall(r"^\s*\S+\s+(hold\d+)\s*\(", netlist.read(), re.M):
                first.setdefault(name, stage)
    return first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("census", help="TSV written by flow/hold_census.tcl")
    parser.add_argument("--stages", nargs="*", default=[], metavar="STAGE=NETLIST",
                        help="netlists in flow order, to tell which stage added each buffer")
    args = parser.parse_args()

    slow = read_slacks(args.census + ".slow")
    fast = read_slacks(args.census + ".fast")
    stages = [item.split("=", 1) for item in args.stages]
    first_stage = stage_of_buffers(stages) if stages else {}

    chains = collections.Counter()
    buffers = collections.Counter()
    area = collections.Counter()
    binding = collections.defaultdict(collections.Counter)
    added = collections.defaultdict(collections.Counter)
    with open(args.census) as census:
        header = census.readline().rstrip("\n").split("\t")
        for line in census:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            kind = row["class"]
            if kind not in CLASSES:
                sys.exit(f"hold_census: unknown class {kind!r}")
            count = int(row["buffers"])
            chains[kind] += 1
            buffers[kind] += count
            area[kind] += float(row["area"])
            ends = row["endpoint"].split(",") if row["endpoint"] else []
            slow_slack = min((slow.get(end, 1e9) for end in ends), default=1e9)
            fast_slack = min((fast.get(end, 1e9) for end in ends), default=1e9)
            corner = "fast" if fast_slack <= slow_slack else "slow"
            binding[kind][corner] += count
            for name in row.get("names", "").split(","):
                if name and first_stage:
                    added[kind][first_stage.get(name, "?")] += 1

    total = sum(buffers.values())
    if not total:
        sys.exit("hold_census: no hold buffers found")
    stage_names = [stage for stage, _ in stages]
    print(f"{'class':22} {'mode':6} {'chains':>7} {'buffers':>8} {'share':>6} {'area um2':>9} "
          f"{'fast':>6} {'slow':>6}" + "".join(f" {stage:>8}" for stage in stage_names))
    for kind in CLASSES:
        if not buffers[kind]:
            continue
        mode = "shift" if kind == "scan SI" else "func"
        row = (f"{kind:22} {mode:6} {chains[kind]:7d} {buffers[kind]:8d} {100.0 * buffers[kind] / total:5.1f}% "
               f"{area[kind]:9.1f} {binding[kind]['fast']:6d} {binding[kind]['slow']:6d}")
        row += "".join(f" {added[kind][stage]:8d}" for stage in stage_names)
        print(row)
    print(f"{'total':22} {'':6} {sum(chains.values()):7d} {total:8d} {100.0:5.1f}% {sum(area.values()):9.1f}")


if __name__ == "__main__":
    main()
