#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE = re.compile(r"spare_g(\d+)_([a-z0-9]+)_(\d+)")


def function_of(master):
    """The kit's name of a cell's function, as the spare names carry it (NAND2x1_... is nand2)."""
    return re.sub(r"x[0-9].*$", "", master).lower()


def read_components(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise SystemExit(f"spares_list: {path} has no units or no COMPONENTS section")
    units = float(units.group(1))
    components = []
    for statement in section.group(1).split(";"):
        if not statement.strip():
            continue
        name = re.match(r"\s*- (\S+) (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
        if not name:
            raise SystemExit(f"spares_list: cannot read the component '{statement.strip()[:80]}'")
        components.append({
            "name": name.group(1),
            "master": name.group(2),
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "orient": place.group(3) if place else None,
        })
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--mix", nargs="+", required=True, metavar="MASTER",
                        help="masters of one group, ties included, with repeats")
    parser.add_argument("--out", required=True, help="TSV file of the spare cells")
    args = parser.parse_args()

    faults = []
    groups = defaultdict(list)
    for comp in read_components(args.def_file):
        if not comp["name"].startswith("spare_"):
            continue
        found = SPARE.fullmatch(comp["name"])
        if not found:
            faults.append(f"{comp['name']} is not named spare_gGROUP_FUNCTION_INDEX")
            continue
        if found.group(2) != function_of(comp["master"]):
            faults.append(f"{comp['name']} is a {comp['master']}")
        if comp["orient"] is None:
            faults.append(f"{comp['name']} is not placed")
        comp["group"] = int(found.group(1))
        comp["function"] = found.group(2)
        groups[comp["group"]].append(comp)

    # MIX
    mix = Counter(args.mix)
    for group, cells in sorted(groups.items()):
        have = Counter(c["master"] for c in cells)
        if have != mix:
            missing = ", ".join(f"{m} {n}" for m, n in (mix - have).items()) or "none"
            extra = ", ".join(f"{m} {n}" for m, n in (have - mix).items()) or "none"
            faults.append(f"group {group} lacks {missing} and has extra {extra}")

    # LIST
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as listing:
        listing.write("instance\tmaster\tfunction\tgroup\tx_um\ty_um\torientation\n")
        for group, cells in sorted(groups.items()):
            for c in sorted(cells, key=lambda c: c["name"]):
                x = f"{c['x']:.3f}" if c["x"] is not None else ""
                y = f"{c['y']:.3f}" if c["y"] is not None else ""
                listing.write(f"{c['name']}\t{c['master']}\t{c['function']}\t{group}\t{x}\t{y}\t{c['orient'] or ''}\n")

    # SUMMARY
    functions = Counter(c["function"] for cells in groups.values() for c in cells)
    cells = sum(functions.values())
    print(f"spares_list: {len(groups)} groups, {cells} cells ("
          + ", ".join(f"{f} {n}" for f, n in sorted(functions.items())) + f"), listed in {out}")
    if not groups:
        faults.append(f"no spare cells in {args.def_file}")
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    if len(faults) > 10:
        print(f"FAIL and {len(faults) - 10} more")
    print(f"spares_list: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
