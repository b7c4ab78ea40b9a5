#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def components(path):
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_vt: {path} has no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(found) != int(match.group(1)):
        raise SystemExit(f"check_vt: {path} declares {match.group(1)} components, {len(found)} read")
    return found


def main():
    parser = argparse.ArgumentParser(description="Share of each threshold flavour among the standard cells of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--physical", nargs="*", default=[], help="masters left out, such as taps and fill")
    args = parser.parse_args()

    counts = Counter()
    unknown = []
    for name, master in components(args.def_file):
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.physical):
            continue
        match = re.fullmatch(r".+_ASAP7_75t_(R|L|SL)", master)
        if match:
            counts[match.group(1)] += 1
        elif master.startswith("fakeram"):
            continue
        else:
            unknown.append(f"{name} ({master})")

    total = sum(counts.values())
    if unknown or not total:
        print(f"check_vt: FAIL, {len(unknown)} cells of no known flavour, such as {unknown[:3]}; {total} counted")
        return 1
    for flavour in FLAVOURS:
        print(f"{FLAVOURS[flavour]:5s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f}%")
    share = 100.0 * counts["SL"] / total
    failed = share > args.max_slvt_pct
    print(f"{'FAIL' if failed else 'PASS'}: SLVT {share:.1f}% of {total} cells (at most {args.max_slvt_pct:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
