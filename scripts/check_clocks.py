#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")


def read_table(path):
    groups = {}
    leads = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("clock "):
            continue
        lead = re.fullmatch(r"RAM clocks lead their drivers by (-?[\d.]+) ps at (\w+)", line.strip())
        if lead:
            leads[lead.group(2)] = float(lead.group(1))
            continue
        row = re.fullmatch(r"(\S+)\s+(.+?)\s+(slow|fast)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line.strip())
        if not row:
            raise SystemExit(f"check_clocks: unread line in {path}: {line!r}")
        clock, group, corner = row.group(1), row.group(2), row.group(3)
        sinks, first, mean, last, skew = int(row.group(4)), *map(float, row.groups()[4:])
        groups[(clock, group, corner)] = {"sinks": sinks, "first": first, "mean": mean, "last": last, "skew": skew}
    return groups, leads


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and RAM lead against the project's targets")
    parser.add_argument("report", help="the flow's clock table of one stage")
    parser.add_argument("--max-skew-ps", type=float, required=True, help="spread of arrivals over every register of a clock")
    parser.add_argument("--max-insertion-ps", type=float, required=True, help="latest arrival at any register or RAM")
    parser.add_argument("--ram-lead-ps", type=float, nargs=2, required=True, metavar=("LEAST", "MOST"))
    args = parser.parse_args()

    groups, leads = read_table(args.report)
    failed = 0

    def check(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'}  {name:34s} {detail}")
        failed += 0 if ok else 1

    for clock in ("clk", "hclk"):
        for corner in CORNERS:
            row = groups.get((clock, "all", corner))
            if row is None:
                check(f"{clock} registers at {corner}", False, "missing from the report")
                continue
            check(f"{clock} register skew at {corner}", row["skew"] <= args.max_skew_ps,
                  f"{row['skew']:.1f} ps over {row['sinks']} registers (at most {args.max_skew_ps:.0f})")
            latest = max(groups[key]["last"] for key in groups if key[0] == clock and key[2] == corner)
            check(f"{clock} insertion delay at {corner}", latest <= args.max_insertion_ps,
                  f"mean {row['mean']:.1f} ps, latest {latest:.1f} ps (at most {args.max_insertion_ps:.0f})")

    for corner in CORNERS:
        rams = groups.get(("clk", "RAMs", corner))
        if rams is None or corner not in leads:
            check(f"RAM clocks at {corner}", False, "missing from the report")
            continue
        check(f"RAM clock spread at {corner}", rams["skew"] <= args.max_skew_ps,
              f"{rams['skew']:.1f} ps over {rams['sinks']} RAMs, mean {rams['mean']:.1f} ps")
        least, most = args.ram_lead_ps
        check(f"RAM lead at {corner}", least <= leads[corner] <= most,
              f"{leads[corner]:.1f} ps ahead of their drivers (between {least:.0f} and {most:.0f})")

    print(f"{'FAIL' if failed else 'PASS'}: {failed} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
