#!/usr/bin/env python3

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\S+) +(\\\S+ |\S+) *\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def truth_table(function, inputs):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    table = []
    for values in itertools.product((False, True), repeat=len(inputs)):
        table.append(bool(eval(expression, {}, dict(zip(inputs, values)))))
    return tuple(table)


LIBERTY = re.compile(r"^\s*(cell|pin|direction|function|ff|ff_bank|latch|latch_bank|area)\s*"
                     r"(?:\(\s*\"?([^\")]*)|:\s*\"?([^\";\n]*))", re.M)


def read_library(paths):
    """Cells by name: input pins, output pins with their truth tables, area and whether they store."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        cell = pin = None
        for key, group, attribute in LIBERTY.findall(text):
            value = (group or attribute).strip()
            if key == "cell":
                cell = cells.setdefault(value, {"inputs": [], "outputs": {}, "area": 0.0, "stores": False})
                pin = None
            elif cell is None:
                continue
            elif key == "pin":
                pin = value
            elif key == "direction" and pin:
                if value == "input":
                    cell["inputs"].append(pin)
                else:
                    cell["outputs"].setdefault(pin, None)
            elif key == "function" and pin:
                cell["outputs"][pin] = value
            elif key == "area":
                cell["area"] = float(value)
            elif key != "direction":
                cell["stores"] = True
    for cell in cells.values():
        cell["inputs"].sort()
        for pin, function in cell["outputs"].items():
            if function and not cell["stores"]:
                cell["outputs"][pin] = truth_table(function, cell["inputs"])
    return cells


def read_netlist(text, cells):
    instances = {}
    drivers = {}
    loads = {}
    for found in INSTANCE.finditer(text):
        cell, name = found.group(1), found.group(2).strip()
        if cell not in cells:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(found.group(3))}
        instances[name] = {"cell": cell, "pins": pins, "span": found.span(1)}
        for pin, net in pins.items():
            if pin in cells[cell]["outputs"]:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def passes_through(cell):
    """True for a buffer or an inverter."""
    if cell["stores"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return False
    return next(iter(cell["outputs"].values())) in ((False, True), (True, False))


def complement(name, cells):
    """The smallest cell of the same threshold whose output is the inverse of this one's."""
    cell = cells[name]
    if len(cell["outputs"]) != 1 or None in cell["outputs"].values():
        return None
    (pin, table), = cell["outputs"].items()
    inverse = tuple(not value for value in table)
    suffix = name.rsplit("_", 1)[-1]
    matches = [other for other, data in cells.items()
               if other.endswith("_" + suffix) and not data["stores"] and data["inputs"] == cell["inputs"]
               and data["outputs"] == {pin: inverse}]
    return min(matches, key=lambda other: (cells[other]["area"], other)) if matches else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--port", required=True, help="output bit, such as 'ing_ready[3]'")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_library(args.liberty)
    text = Path(args.netlist).read_text()
    instances, drivers, loads = read_netlist(text, cells)

    # PORT BACK TO ITS REGISTER
    net = args.port
    while True:
        if net not in drivers:
            sys.exit(f"plant: {net} has no driver in {args.netlist}")
        name, _ = drivers[net]
        instance = instances[name]
        if cells[instance["cell"]]["stores"]:
            break
        if not passes_through(cells[instance["cell"]]):
            sys.exit(f"plant: {args.port} reaches {instance['cell']} {name} before any register")
        net = instance["pins"][cells[instance["cell"]]["inputs"][0]]
    register = name

    # GATE INTO ITS DATA PIN
    data = instances[register]["pins"].get(args.data_pin)
    if data not in drivers:
        sys.exit(f"plant: the {args.data_pin} pin of {register} has no driving gate")
    gate, _ = drivers[data]
    old = instances[gate]["cell"]
    if cells[old]["stores"]:
        sys.exit(f"plant: {register} takes its data straight from register {gate}")
    if len(loads.get(data, [])) != 1:
        sys.exit(f"plant: {gate} also drives other loads than {register}")
    new = complement(old, cells)
    if not new:
        sys.exit(f"plant: no inverse of {old} in the libraries")

    # PLANTED COPY
    start, end = instances[gate]["span"]
    Path(args.out).write_text(text[:start] + new + text[end:])
    print(f"plant: {gate} {old} -> {new}, into {args.data_pin} of {register}, seen at {args.port}")


if __name__ == "__main__":
    main()
