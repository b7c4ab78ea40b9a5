#!/usr/bin/env python3

import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


def buses(ports):
    """Bits of each bus, lowest first; scalars are buses of one bit."""
    found = defaultdict(list)
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            found[match.group(1)].append(int(match.group(2)))
        else:
            found[port].append(None)
    return {name: sorted(bits, key=lambda b: -1 if b is None else b) for name, bits in found.items()}


def port_name(bus, bit):
    return bus if bit is None else f"{bus}[{bit}]"


def slices(bus_bits, bus, units):
    """Bits of one bus split evenly over units (selectors or partitions)."""
    bits = bus_bits[bus]
    size = len(bits) // units
    return [[port_name(bus, b) for b in bits[u * size:(u + 1) * size]] for u in range(units)]


def spread(names, start, end):
    """Positions along an edge, evenly spaced inside [start, end]."""
    step = (end - start) / len(names)
    return [(name, start + (i + 0.5) * step) for i, name in enumerate(names)]


def main():
    facts = json.loads(Path(sys.argv[1]).read_text())
    plan = json.loads(Path(sys.argv[2]).read_text())
    settings = tomllib.loads(Path(sys.argv[3]).read_text())
    script_path = Path(sys.argv[4])

    bus_bits = buses(facts["ports"])
    selectors = {int(s): v for s, v in plan["selectors"].items()}
    count = len(selectors)
    partitions = len(bus_bits["preq_valid"])
    die = plan["die"]
    centre = plan["centre"]
    horizontal = settings["pins"]["horizontal_layers"]
    vertical = settings["pins"]["vertical_layers"]

    placed = []                          # (port, edge, position)

    # WEST: INGRESS
    # North selectors take the upper half and south selectors the lower one, column 0
    # outermost, so the edge mirrors the floorplan about the mid channel.
    ingress = [slices(bus_bits, bus, count) for bus in ("ing_valid", "ing_key", "ing_tag", "ing_ready")]
    slot = (die[3] - die[1]) / count
    for s, where in selectors.items():
        rank = where["column"]
        if where["half"] == "north":
            top = die[3] - rank * slot
            bottom = top - slot
        else:
            bottom = die[1] + rank * slot
            top = bottom + slot
        names = [name for bus in ingress for name in bus[s]]
        placed += [(name, "west", y) for name, y in spread(names, bottom, top)]

    # EAST: PARTITION REQUESTS AND RESULTS
    window = settings["pins"]["east_window"]
    requests = [slices(bus_bits, bus, partitions)
                for bus in ("preq_valid", "preq_key", "preq_tag", "pres_valid", "pres_next_hop")]
    slot = window / partitions
    for p in range(partitions):
        top = centre + window / 2 - p * slot
        names = [name for bus in requests for name in bus[p]]
        placed += [(name, "east", y) for name, y in spread(names, top - slot, top)]

    # NORTH: RESULTS
    # Each column's two selectors, north then south, above the column.
    results = [slices(bus_bits, bus, count) for bus in ("res_valid", "res_tag", "res_next_hop")]
    columns = defaultdict(list)
    for s, where in sorted(selectors.items(), key=lambda item: item[1]["half"] != "north"):
        columns[where["column"]].append(s)
    centres = {c: sum(selectors[m[0]]["x"]) / 2 for c, m in columns.items()}
    order = sorted(centres)
    bounds = [(centres[a] + centres[b]) / 2 for a, b in zip(order, order[1:])]
    bounds = [2 * centres[order[0]] - bounds[0]] + bounds + [2 * centres[order[-1]] - bounds[-1]]
    for i, column in enumerate(order):
        names = [name for s in columns[column] for bus in results for name in bus[s]]
        placed += [(name, "north", x) for name, x in spread(names, bounds[i], bounds[i + 1])]

    # SOUTH: AHB, CLOCKS, RESETS AND SCAN
    south = []
    south += [port_name("scan_in", b) for b in bus_bits["scan_in"]]
    south += ["scan_en", "test_mode", "rst_n", "clk", "hclk", "hresetn"]
    ahb = sorted((bus for bus in bus_bits if bus.startswith("ahb_")),
                 key=lambda bus: (facts["directions"][port_name(bus, bus_bits[bus][0])] != "INPUT", bus))
    south += [port_name(bus, b) for bus in ahb for b in bus_bits[bus]]
    south += [port_name("scan_out", b) for b in bus_bits["scan_out"]]
    width = die[2] - die[0]
    placed += [(name, "south", x) for name, x in spread(south, die[0] + 0.2 * width, die[2] - 0.2 * width)]

    missing = set(facts["ports"]) - {name for name, _, _ in placed}
    if missing:
        sys.exit(f"pins: no edge for {len(missing)} ports, such as {sorted(missing)[0]}")

    # SCRIPT
    lines = []
    edge_count = defaultdict(int)
    for name, edge, position in placed:
        layers = horizontal if edge in ("west", "east") else vertical
        layer = layers[edge_count[edge] % len(layers)]
        edge_count[edge] += 1
        x, y = {
            "west": (die[0], position),
            "east": (die[2], position),
            "north": (position, die[3]),
            "south": (position, die[1]),
        }[edge]
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-force_to_die_boundary")
    script_path.write_text("\n".join(lines) + "\n")
    print("pins: " + ", ".join(f"{edge} {n}" for edge, n in sorted(edge_count.items())))


if __name__ == "__main__":
    main()
