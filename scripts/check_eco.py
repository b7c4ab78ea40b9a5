#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys

PHYSICAL_CELLS = ["TAPCELL*", "FILLER*", "DECAP*"]


def read_def(path):
    components = {}
    special = []
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "SPECIALNETS":
                special.append(" ".join(words))
            elif section == "COMPONENTS":
                entry += words
                if words[-1] == ";":
                    if entry[0] == "-":
                        placed = entry.index("+") if "+" in entry else len(entry)
                        components[entry[1]] = (entry[2], " ".join(entry[placed:]))
                    entry = []
    if not components or not special:
        sys.exit(f"check_eco: {path} has no components or no special nets")
    return components, special


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the frozen base")
    parser.add_argument("--eco", required=True, help="DEF of the last ECO round")
    parser.add_argument("--max-touched-pct", type=float, required=True)
    parser.add_argument("--frozen-report", help="sign-off's report.json of the ECO configuration")
    args = parser.parse_args()

    base, base_grid = read_def(args.base)
    eco, eco_grid = read_def(args.eco)

    def logic(master):
        return not any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_CELLS)

    base_cells = {name: value for name, value in base.items() if logic(value[0])}
    eco_cells = {name: value for name, value in eco.items() if logic(value[0])}
    added = [name for name in eco_cells if name not in base_cells]
    removed = [name for name in base_cells if name not in eco_cells]
    kept = [name for name in base_cells if name in eco_cells]
    changed = [name for name in kept if eco_cells[name][0] != base_cells[name][0]]
    moved = [name for name in kept if eco_cells[name][1] != base_cells[name][1]]
    touched = set(added) | set(removed) | set(changed) | set(moved)
    share = 100.0 * len(touched) / len(base_cells)

    failed = 0

    def check(name, passed, detail):
        nonlocal failed
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:28} {detail}")

    check("instances touched", share <= args.max_touched_pct,
          f"{len(touched)} of {len(base_cells)} ({share:.2f}%, at most {args.max_touched_pct:g}%): "
          f"{len(added)} added, {len(removed)} removed, {len(changed)} resized or swapped, {len(moved)} moved")
    # FROZEN FIGURES
    # Sign-off's frozen check counts the same four kinds of change on its own reading of
    # the two layouts. Both counts must agree, and its total is held to the cap too.
    if args.frozen_report:
        try:
            figures = json.load(open(args.frozen_report))["figures"]
            frozen = {kind: int(figures[f"cells_{kind}"]) for kind in ("added", "removed", "resized", "moved")}
        except (OSError, ValueError, KeyError) as error:
            check("frozen figures read", False, f"{args.frozen_report}: {error}")
        else:
            ours = {"added": len(added), "removed": len(removed), "resized": len(changed), "moved": len(moved)}
            check("frozen figures agree", frozen == ours,
                  ", ".join(f"{kind} {frozen[kind]} (here {ours[kind]})" for kind in frozen))
            total = sum(frozen.values())
            check("frozen total within cap", 100.0 * total / len(base_cells) <= args.max_touched_pct,
                  f"{total} of {len(base_cells)} ({100.0 * total / len(base_cells):.2f}%)")
    else:
        print("note  frozen figures not read: no sign-off report given")
    macros = [name for name, value in base_cells.items() if value[0].startswith("fakeram")]
    loose = [name for name in macros if eco_cells.get(name) != base_cells[name]]
    check("RAMs unchanged", not loose and bool(macros), f"{len(macros) - len(loose)} of {len(macros)} in place")
    differ = sum(1 for a, b in zip(base_grid, eco_grid) if a != b) + abs(len(base_grid) - len(eco_grid))
    check("power grid unchanged", differ == 0, f"{len(base_grid)} lines of special nets, {differ} differ")
    print(f"{'FAIL' if failed else 'PASS'}: {failed} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
