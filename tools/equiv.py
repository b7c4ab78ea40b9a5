#!/usr/bin/env python3

import argparse
import contextlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

# EXITS
# The checker's own codes, which the job passes on. Only 0 is a proof.
OUTCOMES = {0: "EQUAL", 1: "NOT EQUAL", 2: "NO ANSWER", 3: "REFUSED", 4: "REFUSED", 5: "ERROR"}
VERDICTS = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT"}
ERROR = 5
GRACE_S = 60


def finish(code, detail):
    print(f"equiv: {OUTCOMES[code]} (exit {code}): {detail}")
    return code


def fail(detail):
    sys.exit(finish(ERROR, detail))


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
        fail(f"no module {top} in {source}")
    names = [n.strip() for n in header.group(1).split(",")]
    kept = [n for n in names if n not in ports]
    if len(kept) != len(names) - len(ports):
        fail(f"{source} lacks some of the ports {' '.join(ports)}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]+\]\s*)?){re.escape(port)};",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in {source}")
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
    parser.error = fail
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
            fail(f"{needed} is missing")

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
            fail(f"the reference could not be written, see {run / 'reference.log'}")

    # NETLIST AND HINTS
    without_outputs(netlist, inputs / "netlist.v", args.top, args.remove_outputs)
    link_tree(stages, inputs / "stages")

    # JOB
    # The reference holds x (an out-of-range read of the shadow boundaries), so an x of
    # the reference may take any value, which needs free registers and a named reset.
    # The search is kept to moved registers, because the full one spent the whole budget
    # on planted faults and never reported the difference.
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
        "search: moved",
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
    # Exits 0 and 1 count only beside the matching verdict in the report, so that a crash
    # is never taken for a proof or a difference. A checker still running a minute past its
    # budget is stopped and gives no answer, and its helper processes go with it.
    started = time.monotonic()
    with open(run / "eqcheck.out", "w") as out:
        checker = subprocess.Popen(["eqcheck", "--config", "job.yaml"], cwd=run, stdout=out,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = checker.wait(timeout=args.budget + GRACE_S)
        except subprocess.TimeoutExpired:
            code = None
        finally:
            with contextlib.suppress(ProcessLookupError):
                os.killpg(checker.pid, signal.SIGKILL)
            checker.wait()
    seconds = round(time.monotonic() - started)

    # VERDICT
    lines = [line for line in (run / "eqcheck.out").read_text().splitlines() if "Verdict:" in line]
    report = json.loads((run / "report.json").read_text()) if (run / "report.json").exists() else {}
    why = report.get("why", "").split(";")[0] or f"see {run / 'eqcheck.out'}"
    spent = f"after {seconds} s of {args.budget}"
    print(f"equiv: {netlist.name} against the RTL, checker " + ("stopped" if code is None else f"exit {code}"))
    if lines:
        print(lines[-1].split("] ", 3)[-1])
    if code is None:
        return finish(2, f"the checker was stopped {GRACE_S} s past its budget, {spent}, with no verdict")
    if code < 0:
        return finish(ERROR, f"the checker ended on signal {-code} {spent}, with no verdict")
    if code not in OUTCOMES:
        return finish(ERROR, f"the checker ended with exit {code} {spent}, which it does not define")
    if code in VERDICTS and report.get("verdict") != VERDICTS[code]:
        return finish(ERROR, f"the checker's exit {code} and its verdict {report.get('verdict')} disagree")
    if code == 0:
        return finish(0, f"proved {spent}")
    return finish(code, f"{why}, {spent}")


# Python ends an uncaught error with exit 1, which is the checker's code for a difference.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        sys.exit(finish(ERROR, f"the job failed: {error!r}"))
