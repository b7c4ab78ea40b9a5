#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", default="spare_*", help="names of the spare cells")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        print(f"plant_spare: no COMPONENTS section in {args.def_file}")
        return 1
    flops = [name for name, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M)
             if master.startswith("DFF") and fnmatch.fnmatch(name, args.pattern)]
    if not flops:
        print(f"plant_spare: no flop named {args.pattern} in {args.def_file}")
        return 1

    # RENAME
    # The first spare flop takes a name outside the pattern, in its component and on its nets.
    old = flops[0]
    new = f"planted_{old}"
    text, count = re.subn(rf"(?<=[\s(]){re.escape(old)}(?=\s)", new, text)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"plant_spare: {old} renamed {new} in {count} places, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
