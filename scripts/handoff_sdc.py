#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from pathlib import Path

# A port delay of sign-off's constraints counts from the clock arrival at a reference
# register. The timer takes the late arrival for -max and the early one for -min, on
# inputs and outputs alike, so the number is the delay plus that arrival for an input,
# and the delay less it for an output.
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+) (.*) -reference_pin \[get_pins \{([^}]+)\}\] "
                   r"(\[get_ports .*\])$")

# Commands that the written constraints may hold. Anything else, a variable or a sourced
# file among them, stops the script.
COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_driving_cell", "set_load",
    "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_clock_gating_check",
}


def read_references(path):
    with open(path, newline="") as file:
        rows = csv.DictReader(file, delimiter="\t")
        return {row["pin"]: (row["clock"], float(row["early_ps"]), float(row["late_ps"])) for row in rows}


def standalone(line, references):
    match = DELAY.match(line)
    if not match:
        if "-reference_pin" in line:
            raise SystemExit(f"handoff_sdc: a reference that this script does not read: {line}")
        return [line]
    command, value, options, pin, ports = match.groups()
    words = options.split()
    if {"-rise", "-fall", "-clock_fall"} & set(words):
        raise SystemExit(f"handoff_sdc: an edge option that this script does not read: {line}")
    if pin not in references:
        raise SystemExit(f"handoff_sdc: no clock arrival for the reference pin {pin}")
    clock, early, late = references[pin]
    if f"[get_clocks {{{clock}}}]" not in options:
        raise SystemExit(f"handoff_sdc: {pin} was measured for {clock}, not for this line: {line}")
    sides = [side for side in ("-min", "-max") if side in words] or ["-min", "-max"]
    common = " ".join(word for word in words if word not in ("-min", "-max"))
    sign = 1 if command == "set_input_delay" else -1
    lines = []
    for side in sides:
        arrival = late if side == "-max" else early
        number = float(value) + sign * arrival
        lines.append(f"{command} {number:.4f} {common.replace('-add_delay', side + ' -add_delay')} {ports}")
    return lines


def statements(lines):
    statement = []
    for line in lines:
        statement.append(line)
        if not line.endswith("\\"):
            yield " ".join(part.rstrip("\\").strip() for part in statement)
            statement = []
    if statement:
        yield " ".join(statement)


def main():
    parser = argparse.ArgumentParser(
        description="Writes constraints that stand alone from those that sign-off wrote out, by corner")
    parser.add_argument("--written", required=True, help="the constraints as the timer wrote them")
    parser.add_argument("--references", required=True, help="clock arrivals at the reference pins")
    parser.add_argument("--constraints", required=True, help="the project's constraints that were read")
    parser.add_argument("--layout", required=True, help="the routed DEF that was timed")
    parser.add_argument("--parasitics", required=True, help="the SPEF that was read with it")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    references = read_references(args.references)
    written = Path(args.written).read_text().splitlines()
    body = []
    for line in written:
        if line.startswith("#"):
            continue
        if "-add_delay" not in line and DELAY.match(line):
            raise SystemExit(f"handoff_sdc: a delay without -add_delay: {line}")
        body.extend(standalone(line, references))

    for statement in statements(body):
        command = statement.split()[0] if statement.split() else ""
        if command not in COMMANDS or "[expr" in statement or "$::" in statement or "-reference_pin" in statement:
            raise SystemExit(f"handoff_sdc: not plain constraints: {statement[:120]}")

    arrivals = sorted({(clock, early, late) for clock, early, late in references.values()})
    header = [
        f"# Written by scripts/handoff_sdc.py from {args.constraints} in mode {args.mode}, as timed at the "
        f"{args.corner} corner on {args.layout} with {args.parasitics}.",
        "# Port delays count from the ideal clock edge. They hold the clock arrival at the register that "
        "sign-off measures them from:",
    ]
    header += [f"#   {clock}: early {early:.4f} ps, late {late:.4f} ps" for clock, early, late in arrivals]
    header.append("set_units -time ps -capacitance fF")
    Path(args.out).write_text("\n".join(header + body) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
