#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def libraries(platform, corner):
    cells = Path(platform) / "lib" / "NLDM"
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found += sorted(cells.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
    return found


def without_outputs(source, target, top, ports):
    """Copy of a flat netlist whose top has lost the named outputs; their nets stay as wires."""
    text = Path(source).read_text()
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {top} in {source}")
    names = [n.strip() for n in header.group(1).split(",")]
    kept = [n for n in names if n not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"equiv: {source} lacks some of the ports {' '.join(ports)}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]+\]\s*)?){re.escape(port)};",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} in {source}")
    Path(target).write_text(text)


def link_tree(source, target):
    """Hard links, since the checker refuses inputs reached through a symbolic link."""
    shutil.copytree(source, target, copy_function=os.link)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stage folder that synthesis wrote")
    parser.add_argument("--run", required=True, help="working folder, made afresh")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", default=[], metavar="PORT=LEVEL")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--constants", nargs="+", default=[], metavar="PORT=LEVEL")
    parser.add_argument("--remove-outputs", nargs="+", default=[])
    parser.add_argument("--budget", type=int, required=True, help="wall seconds")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # Real paths throughout: the checker refuses a path through a symbolic link, and
    # its inputs must lie one folder below where it runs.
    run = Path(os.path.realpath(args.run))
    if run.exists():
        shutil.rmtree(run)
    inputs = run / "in"
    inputs.mkdir(parents=True)
    netlist = Path(os.path.realpath(args.netlist))
    stages = Path(os.path.realpath(args.stages))
    for needed in (netlist, stages / "hints.lec"):
        if not needed.exists():
            sys.exit(f"equiv: {needed} is missing")

    # REFERENCE
    cells = Path(args.platform) / "lib" / "NLDM"
    macro_libs = [cells / f"{macro}.lib" for macro in args.macros]
    slow = libraries(args.platform, "SS")
    reference = [
        "gatesyn", "ref", "--top", args.top,
        *[word for lib in slow + macro_libs for word in ("--lib", str(lib))],
        *[word for port in args.remove_outputs for word in ("--remove-port", port)],
        "--findings", str(inputs / "reference.findings"),
        "-o", str(inputs / "reference.v"),
        *args.rtl,
    ]
    with open(run / "reference.log", "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"equiv: the reference could not be written, see {run / 'reference.log'}")

    # NETLIST AND HINTS
    without_outputs(netlist, inputs / "netlist.v", args.top, args.remove_outputs)
    link_tree(stages, inputs / "stages")

    # JOB
    # The reference holds x (an out-of-range read of the shadow boundaries), so an x of
    # the reference may take any value, which needs free registers and a named reset.
    def levels(pairs):
        return "{" + ", ".join(p.replace("=", ": ") for p in pairs) + "}"

    boxes = "in/reference.v.boxes"
    job = [
        "input_paths:",
        f"  - ['in/reference.v', '{boxes}']",
        f"  - ['in/netlist.v', '{boxes}']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {quoted(slow + macro_libs)}",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        "control_rule: off",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: equiv.log",
    ]
    if args.resets:
        job += [f"reset: {levels(args.resets)}", f"reset_cycles: {args.reset_cycles}"]
    if args.constants:
        job.append(f"constants: {levels(args.constants)}")
    (run / "job.yaml").write_text("\n".join(job) + "\n")

    # CHECK
    # Only exit 0 is a proof: 1 is a difference, 2 no answer in the budget, the rest a
    # refused input or job.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=run, capture_output=True, text=True)
    (run / "eqcheck.out").write_text(result.stdout + result.stderr)
    verdict = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict:" in line]
    print(f"equiv: {netlist.name} against the RTL, exit {result.returncode}")
    print(verdict[-1].split("] ", 3)[-1] if verdict else "equiv: no verdict, see " + str(run / "eqcheck.out"))
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
