#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# DEF orientations that put a pin drawn on the LEF's west edge on the east edge
FLIPS_X = {"FN", "S", "E", "FW"}
NORTH_ORIENTS = {"N", "FN"}
SOUTH_ORIENTS = {"FS", "S"}


def unescape(name):
    return name.replace("\\", "")


def layer_rank(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else -1


# LEF
def read_lef(path, cells):
    name = None
    pins_x = []
    signal = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"class": None, "size": None, "pin_x": []}
        elif name and words[0] == "CLASS" and cells[name]["class"] is None:
            cells[name]["class"] = words[1]
        elif name and words[0] == "SIZE":
            cells[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            signal = True
        elif name and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            signal = False
        elif name and signal and words[0] == "RECT":
            pins_x.append((name, (float(words[1]) + float(words[3])) / 2))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    for cell, x in pins_x:
        cells[cell]["pin_x"].append(x)


# DEF
def statements(text, section):
    """Statements of one DEF section, each from its '-' to its ';'."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_floorplan: no {section} section")
    body = match.group(1)
    return [s.strip() for s in re.split(r"^\s*- ", body, flags=re.M) if s.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for m in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M):
        x, y, count, step = float(m[1]), float(m[2]), int(m[3]), float(m[4])
        rows.append((x / units, y / units, (x + count * step) / units))

    components = {}
    for s in statements(text, "COMPONENTS"):
        words = s.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", s)
        components[words[0]] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for s in statements(text, "PINS"):
        name = s.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", s)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", s)
        special = "+ SPECIAL" in s
        pins.setdefault(name, []).append({
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "special": special,
        })

    nets = {}
    wire_layers = defaultdict(set)
    for s in statements(text, "NETS"):
        name = s.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", s.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", s):
            wire_layers[name].add(layer)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text[text.find("SPECIALNETS"):]))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "special_layers": special_layers}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def core_box(design, row_height):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height)


def areas(design, cells, row_height):
    cell_area = macro_area = 0.0
    for comp in design["components"].values():
        cell = cells[comp["master"]]
        w, h = cell["size"]
        if cell["class"] == "BLOCK":
            macro_area += w * h
        elif not comp["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += w * h
    core = core_box(design, row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return cell_area, macro_area, core_area


def selector_of(name):
    found = re.search(r"\[(\d+)\]", unescape(name))
    return int(found.group(1)) if found else None


def bus_bit(port):
    found = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (found.group(1), int(found.group(2))) if found else (port, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--scan-exclude", required=True, nargs="+", action="extend", metavar="PATTERN",
                        help="names of flops that stay off the chains")
    parser.add_argument("--first-stage", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--routing-layers", nargs=2, required=True, metavar=("LOWEST", "HIGHEST"))
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    cells = {}
    for lef in sorted(Path(args.lef_dir).glob("asap7sc7p5t_28_*_1x_220121a.lef")):
        read_lef(lef, cells)
    for macro in (settings["macros"]["tag"], settings["macros"]["result"]):
        read_lef(Path(args.lef_dir) / f"{macro}.lef", cells)

    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    report = Report()
    row_height = 0.27

    # OUTLINE
    die = placed["die"]
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    report.check("aspect", abs(aspect - settings["outline"]["aspect"]) < 0.005,
                 f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, height/width {aspect:.4f}")
    report.check("outline frozen", floorplan["die"] == die, "placed die equals the floorplan's")

    # UTILIZATION
    cell_area, macro_area, core_area = areas(floorplan, cells, row_height)
    start = (cell_area + macro_area) / core_area
    report.check("starting utilization", abs(start - settings["outline"]["utilization"]) < 0.005,
                 f"{100 * start:.2f}% of {core_area:.0f} um2 ({cell_area:.0f} cells, {macro_area:.0f} macros)")
    cell_area, macro_area, core_area = areas(placed, cells, row_height)
    final = (cell_area + macro_area) / core_area
    limit = settings["placed"]["max_utilization"]
    report.check("placed utilization", final <= limit, f"{100 * final:.2f}% (limit {100 * limit:.0f}%)")
    unplaced = [n for n, c in placed["components"].items() if c["status"] == "UNPLACED"]
    report.check("all placed", not unplaced, f"{len(unplaced)} unplaced instances")

    # MACROS
    macros = {n: c for n, c in placed["components"].items() if cells[c["master"]]["class"] == "BLOCK"}
    core = core_box(placed, row_height)
    centre_y = (core[1] + core[3]) / 2
    boxes = {}
    for name, comp in macros.items():
        w, h = cells[comp["master"]]["size"]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[name] = (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)
    report.check("macros fixed", all(c["status"] == "FIXED" for c in macros.values()),
                 f"{len(macros)} macros")
    outside = [n for n, b in boxes.items()
               if b[0] < core[0] or b[1] < core[1] or b[2] > core[2] or b[3] > core[3]]
    report.check("macros inside core", not outside, f"{len(outside)} outside")
    off_grid = [n for n, c in macros.items()
                if abs((c["x"] - core[0]) / 0.054 - round((c["x"] - core[0]) / 0.054)) > 1e-3
                or abs((c["y"] - core[1]) / row_height - round((c["y"] - core[1]) / row_height)) > 1e-3]
    report.check("macros on grid", not off_grid, f"{len(off_grid)} off the site and row grid")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] - 1e-6 and boxes[b][0] < boxes[a][2] - 1e-6
                and boxes[a][1] < boxes[b][3] - 1e-6 and boxes[b][1] < boxes[a][3] - 1e-6]
    report.check("macros apart", not overlaps, f"{len(overlaps)} overlapping pairs")

    wrong_orient = []
    pin_sides = {}
    for name, comp in macros.items():
        box = boxes[name]
        north = (box[1] + box[3]) / 2 > centre_y
        if comp["orient"] not in (NORTH_ORIENTS if north else SOUTH_ORIENTS):
            wrong_orient.append(f"{unescape(name)} {comp['orient']}")
        pin_x = cells[comp["master"]]["pin_x"]
        lef_west = sum(pin_x) / len(pin_x) < cells[comp["master"]]["size"][0] / 2
        pin_sides[name] = "west" if lef_west != (comp["orient"] in FLIPS_X) else "east"
    report.check("macro orientation", not wrong_orient,
                 "north N/FN, south FS/S" + (f"; {wrong_orient[0]}" if wrong_orient else ""))

    # Pins face outward: the pin edge looks into a channel, the other edge meets the
    # macro of the same half back to back.
    blocked = []
    for name, box in boxes.items():
        side = pin_sides[name]
        edge = box[0] if side == "west" else box[2]
        back = box[2] if side == "west" else box[0]
        for other, obox in boxes.items():
            if other == name or obox[1] >= box[3] or box[1] >= obox[3]:
                continue
            facing = obox[2] if side == "west" else obox[0]
            if abs(facing - edge) < 2 * settings["macros"]["halo"]:
                blocked.append(f"{unescape(name)} pins against {unescape(other)}")
        reach = settings["macros"]["pair_gap"] + 0.054
        partner = [o for o, ob in boxes.items() if o != name and abs((ob[0] if side == "west" else ob[2]) - back) < reach
                   and ob[1] < box[3] and box[1] < ob[3]]
        if not partner:
            blocked.append(f"{unescape(name)} has no partner back to back")
    report.check("macro pins face channels", not blocked, blocked[0] if blocked else "every pin edge on a channel")

    misplaced = []
    columns = {}
    for name, comp in macros.items():
        s = selector_of(name)
        columns.setdefault(s, {})[comp["master"]] = boxes[name]
    for s, pair in columns.items():
        tag = pair.get(settings["macros"]["tag"])
        result = pair.get(settings["macros"]["result"])
        if not tag or not result or abs(tag[0] - result[0]) > 1e-3:
            misplaced.append(f"selector {s} RAMs not in one column")
        elif abs((result[1] + result[3]) / 2 - centre_y) > abs((tag[1] + tag[3]) / 2 - centre_y):
            misplaced.append(f"selector {s} result RAM farther from the middle than its tag RAM")
    report.check("macro columns", not misplaced,
                 misplaced[0] if misplaced else f"{len(columns)} selectors, result RAMs toward the middle")

    # KEEP-OUTS
    halo = settings["macros"]["halo"] - 1e-6
    intruders = []
    for name, comp in placed["components"].items():
        cell = cells[comp["master"]]
        if cell["class"] == "BLOCK" or comp["x"] is None:
            continue
        w, h = cell["size"]
        for box in boxes.values():
            if comp["x"] < box[2] + halo and box[0] - halo < comp["x"] + w and \
               comp["y"] < box[3] + halo and box[1] - halo < comp["y"] + h:
                intruders.append(unescape(name))
                break
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells within {settings['macros']['halo']} um of a macro"
                 + (f", such as {intruders[0]}" if intruders else ""))

    # PIN SIDES
    window = settings["pins"]["east_window"]
    column_centre = {}
    for s, pair in columns.items():
        box = next(iter(pair.values()))
        column_centre[s] = (box[0] + box[2]) / 2
    results_per_selector = {"res_valid": 1, "res_tag": 8, "res_next_hop": 24}
    wrong_side = []
    for port, shapes in placed["pins"].items():
        shape = shapes[0]
        if shape["special"]:
            continue
        x, y = shape["x"], shape["y"]
        edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        bus, bit = bus_bit(port)
        if bus.startswith("ing_"):
            expected = edge == "west"
        elif bus.startswith(("preq_", "pres_")):
            expected = edge == "east" and abs(y - centre_y) <= window / 2
        elif bus.startswith("res_"):
            owner = bit // results_per_selector[bus]
            nearest = min(column_centre, key=lambda s: (abs(column_centre[s] - x), s))
            expected = edge == "north" and abs(column_centre[nearest] - column_centre[owner]) < 1e-3
        else:
            expected = edge == "south"
        if not expected:
            wrong_side.append(f"{port} on the {edge} edge at ({x:.2f}, {y:.2f})")
    report.check("pin sides", not wrong_side,
                 wrong_side[0] if wrong_side else "ing_ west, preq_/pres_ east middle, res_ north over "
                 "their columns, the rest south")

    # ROUTING LAYERS
    low = layer_rank(settings["layers"]["signal_min"])
    high = layer_rank(settings["layers"]["signal_max"])
    bad_pins = [p for p, shapes in placed["pins"].items() for s in shapes
                if not s["special"] and not low <= layer_rank(s["layer"]) <= high]
    bad_wires = [n for n, layers in placed["wire_layers"].items()
                 if any(not low <= layer_rank(layer) <= high for layer in layers)]
    report.check("signal layers", not bad_pins and not bad_wires,
                 f"{len(bad_pins)} pins and {len(bad_wires)} nets outside "
                 f"{settings['layers']['signal_min']}-{settings['layers']['signal_max']}")
    flow_low, flow_high = (layer_rank(layer) for layer in args.routing_layers)
    report.check("flow routing layers", low <= flow_low <= flow_high <= high,
                 f"the flow routes signals on {args.routing_layers[0]}-{args.routing_layers[1]}")
    supply_top = max(layer_rank(s["layer"]) for shapes in placed["pins"].values() for s in shapes if s["special"])
    report.check("supply pins", supply_top == layer_rank(settings["layers"]["supply_max"]),
                 f"block supply pins on M{supply_top}")

    # SCAN
    flops = {n: c for n, c in placed["components"].items() if re.match(r"(DFF|SDF)", c["master"])}
    excluded = {pattern: 0 for words in args.scan_exclude for pattern in words.split()}
    plain = []
    for name, comp in flops.items():
        if comp["master"].startswith("SDFH"):
            continue
        pattern = next((p for p in excluded if fnmatch.fnmatch(unescape(name), p)), None)
        if pattern is None:
            plain.append(name)
        else:
            excluded[pattern] += 1
    report.check("scan flops", not plain,
                 f"{len(flops) - len(plain)} of {len(flops)} flops scanned or excluded ("
                 + ", ".join(f"{p} {count}" for p, count in excluded.items()) + ")"
                 + (f"; {unescape(plain[0])} is {flops[plain[0]]['master']}" if plain else ""))

    pin_net = {}
    net_loads = defaultdict(list)
    for net, members in placed["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
            net_loads[net].append((inst, pin))

    def through_buffers(start):
        """Nets reached from start through buffers and inverters."""
        seen = {start}
        todo = [start]
        while todo:
            net = todo.pop()
            for inst, pin in net_loads[net]:
                master = placed["components"].get(inst, {}).get("master", "")
                if pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master):
                    out = pin_net.get((inst, "Y"))
                    if out and out not in seen:
                        seen.add(out)
                        todo.append(out)
        return seen

    enable_nets = through_buffers(pin_net[("PIN", "scan_en")])
    loose = [n for n, c in flops.items() if c["master"].startswith("SDFH") and pin_net.get((n, "SE")) not in enable_nets]
    report.check("scan enable", not loose, f"{len(loose)} scan flops whose SE is not on the scan_en tree")

    chained = set()
    broken = []
    for chain in range(args.chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        last = None
        while net is not None:
            reached = through_buffers(net)
            if any(("PIN", f"scan_out[{chain}]") in net_loads[n] for n in reached):
                break
            nexts = [(i, p) for n in reached for i, p in net_loads[n] if p == "SI" and i not in chained]
            if len(nexts) != 1:
                broken.append(f"chain {chain} stops after {length} flops")
                net = None
                break
            last = nexts[0][0]
            chained.add(last)
            length += 1
            net = pin_net.get((last, "QN"))
        if net is not None and last and fnmatch.fnmatch(unescape(last), args.first_stage):
            broken.append(f"chain {chain} ends on the synchronizer stage {unescape(last)}")
    scanned = sum(1 for c in flops.values() if c["master"].startswith("SDFH"))
    report.check("scan chains", not broken and len(chained) == scanned,
                 broken[0] if broken else f"{args.chains} chains hold {len(chained)} of {scanned} scan flops")

    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
