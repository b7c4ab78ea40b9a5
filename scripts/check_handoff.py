#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from decimal import Decimal
from itertools import zip_longest
from pathlib import Path

OUTPUT_CLOCKS = ("clk", "hclk")


# RTL PORTS
def rtl_ports(path, module):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = re.search(rf"\bmodule\s+{module}\s*#\s*\((.*?)\)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"check_handoff: no header of module {module} in {path}")
    parameters = {name: int(value) for name, value in
                  re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", header.group(1))}
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)", header.group(2)):
        width = None
        if msb:
            width = abs(eval(msb, {"__builtins__": {}}, parameters) - eval(lsb, {"__builtins__": {}}, parameters)) + 1
        ports[name] = (direction, width)
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
        else:
            bits.update({f"{name}[{index}]": direction for index in range(width)})
    return bits


def compare_bits(expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    problems = []
    for label, names in (("missing", missing), ("extra", extra), ("wrong direction", turned)):
        if names:
            problems.append(f"{len(names)} {label}, such as {', '.join(names[:3])}")
    return problems


# TOOL SESSIONS
def run_session(command, script):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    try:
        result = subprocess.run(command + [file.name], capture_output=True, text=True)
    except OSError as error:
        return 1, str(error)
    finally:
        Path(file.name).unlink()
    output = result.stdout + result.stderr
    return (result.returncode or len(error_lines(output))), output


def error_lines(output):
    return [line for line in output.splitlines() if line.startswith("Error") or "[ERROR" in line]


def failure(output):
    return (error_lines(output) or output.strip().splitlines() or ["no output"])[0][:160]


def liberty_pins(path, library, cell):
    script = f"""read_liberty {{{path}}}
foreach pin [get_lib_pins {{{library}/{cell}/*}}] {{
  if {{[$pin is_bus]}} continue
  puts "pin [get_name $pin] [get_property $pin direction]"
}}
"""
    status, output = run_session(["sta", "-no_init", "-exit"], script)
    pins = dict(re.findall(r"^pin (\S+) (\w+)$", output, re.M))
    return status, output, pins


def lef_facts(tech_lef, block_lef, cell):
    script = f"""read_lef {{{tech_lef}}}
read_lef {{{block_lef}}}
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
foreach layer [$tech getLayers] {{
  if {{[$layer getType] eq "ROUTING"}} {{ puts "layer [$layer getName] [$layer getRoutingLevel]" }}
}}
set master [[ord::get_db] findMaster {cell}]
puts "size [expr {{[$master getWidth] / double($micron)}}] [expr {{[$master getHeight] / double($micron)}}]"
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  set layer [$box getTechLayer]
  if {{$layer ne "NULL"}} {{ puts "obstruction [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }}
}}
puts "width [$master getWidth] height [$master getHeight]"
"""
    status, output = run_session(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"], script)
    return status, output


# LIBERTY TABLES
def liberty_groups(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "file", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1]["attributes"][name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"type": name, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1]["attributes"].setdefault(name, args)
                position = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            position += 1
    return root


def liberty_cell(path, cell):
    """The cell's pin groups {pin: direction}, {pin: (rise, fall)} of the late arcs from a clock
    to each output at the tables' first point, and {pin: related pins} of every timing group."""
    root = liberty_groups(path)
    cells = [group for library in root["groups"] for group in library["groups"]
             if group["type"] == "cell" and group["args"] == [cell]]
    if not cells:
        return {}, {}, {}
    pins = {}
    arcs = {}
    related = {}

    def visit(group, direction):
        for child in group["groups"]:
            own = child["attributes"].get("direction", direction)
            if child["type"] == "pin":
                pins[child["args"][0]] = own
                for timing in child["groups"]:
                    if timing["type"] == "timing":
                        related.setdefault(child["args"][0], set()).update(
                            timing["attributes"].get("related_pin", "").split())
            if child["type"] == "pin" and own == "output":
                for timing in child["groups"]:
                    attributes = timing["attributes"]
                    if (timing["type"] != "timing" or attributes.get("related_pin") not in OUTPUT_CLOCKS
                            or attributes.get("timing_type") != "rising_edge" or "sdf_cond" in attributes):
                        continue
                    tables = {table["type"]: table["attributes"]["values"] for table in timing["groups"]
                              if table["type"] in ("cell_rise", "cell_fall")}
                    if len(tables) == 2:
                        arcs[child["args"][0]] = tuple(float(tables[edge][0].split(",")[0])
                                                       for edge in ("cell_rise", "cell_fall"))
            if child["type"] in ("bus", "bundle"):
                visit(child, own)

    visit(cells[0], None)
    return pins, arcs, related


# ABSTRACT AS WRITTEN
# The abstract is read as text, so coordinates compare at the precision the file gives.
class AbstractError(Exception):
    pass


NUMBER = re.compile(r"-?(\d+\.?\d*|\.\d+)")


def shown(word):
    return format(Decimal(word).normalize(), "f") if NUMBER.fullmatch(word) else word


def read_abstract(path, design):
    tokens = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            tokens += [(number, word) for word in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0])]
    position = 0

    def fail(message, at=None):
        at = min(position if at is None else at, len(tokens) - 1)
        raise AbstractError(f"{path} line {tokens[at][0] if tokens else 0}: {message}")

    def look(within):
        if position >= len(tokens):
            fail(f"file ends inside {within}")
        return tokens[position][1]

    def take(within, expected=None):
        nonlocal position
        word = look(within)
        if expected is not None and word != expected:
            fail(f"{expected} expected in {within}, found {word}")
        position += 1
        return word

    def statement(within):
        nonlocal position
        words = []
        while look(within) != ";":
            if tokens[position][1] == "END" and words:
                fail(f"no ';' after {' '.join(words)}")
            words.append(take(within))
        position += 1
        if not words:
            fail(f"empty statement in {within}")
        return words

    def coordinate(word, at):
        if not NUMBER.fullmatch(word):
            fail(f"{word} is not a coordinate", at)
        return Decimal(word)

    # PORT SHAPES
    def read_port(within, shapes):
        layer = None
        while look(within) != "END":
            at = position
            words = statement(within)
            if words[0] == "LAYER":
                if len(words) != 2:
                    fail(f"LAYER with options is not read: {' '.join(words)}", at)
                layer = words[1]
                continue
            if words[0] not in ("RECT", "POLYGON"):
                fail(f"{words[0]} in a PORT is not read", at)
            if layer is None:
                fail(f"{words[0]} before any LAYER", at)
            mask = words[2] if len(words) > 2 and words[1] == "MASK" else ""
            values = [coordinate(word, at) for word in words[3 if mask else 1:]]
            if words[0] == "RECT":
                if len(values) != 4:
                    fail(f"RECT with {len(values)} coordinates", at)
                values = [min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])]
            elif len(values) < 6 or len(values) % 2:
                fail(f"POLYGON with {len(values)} coordinates", at)
            shapes.append((layer, words[0], mask, tuple(values)))
        take(within)

    # PINS
    def read_pin(name):
        within = f"PIN {name}"
        pin = {"statements": {}, "shapes": [], "ports": 0}
        while look(within) != "END":
            if look(within) == "PORT":
                take(within)
                pin["ports"] += 1
                read_port(within, pin["shapes"])
            else:
                words = statement(within)
                pin["statements"].setdefault(words[0], []).append(" ".join(map(shown, words[1:])))
        take(within)
        take(within, name)
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        return pin

    # MACRO
    def read_macro(name):
        within = f"MACRO {name}"
        macro = {"statements": {}, "pins": {}}
        while look(within) != "END":
            if look(within) == "PIN":
                take(within)
                pin = take(within)
                if pin in macro["pins"]:
                    fail(f"pin {pin} given twice")
                macro["pins"][pin] = read_pin(pin)
            elif look(within) == "OBS":
                take(within)
                while look("OBS") != "END":
                    statement("OBS")
                take("OBS")
            else:
                words = statement(within)
                macro["statements"].setdefault(words[0], []).append(" ".join(map(shown, words[1:])))
        take(within)
        take(within, name)
        size = macro["statements"].get("SIZE", [])
        if len(size) != 1 or not re.fullmatch(r"\S+ BY \S+", size[0]) or not all(
                NUMBER.fullmatch(word) for word in size[0].split(" BY ")):
            fail(f"macro {name} needs one SIZE, found {size or 'none'}")
        # A macro without ORIGIN has its origin at 0 0.
        macro["statements"].setdefault("ORIGIN", ["0 0"])
        return macro

    # LIBRARY
    found = None
    units = None
    while position < len(tokens):
        word = take("the library")
        if word == "UNITS":
            while look("UNITS") != "END":
                words = statement("UNITS")
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3 and words[2].isdigit():
                    units = int(words[2])
            take("UNITS")
            take("UNITS", "UNITS")
        elif word == "MACRO":
            name = take("the library")
            macro = read_macro(name)
            if name == design:
                found = macro
        elif word == "END":
            take("the library", "LIBRARY")
            if position < len(tokens):
                fail(f"{tokens[position][1]} after END LIBRARY")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            position -= 1
            statement("the library")
        else:
            position -= 1
            fail(f"{word} is not read at the top of an abstract")
    if found is None:
        raise AbstractError(f"{path}: no MACRO {design}")
    if units is None:
        raise AbstractError(f"{path}: no DATABASE MICRONS")
    found["statements"]["UNITS"] = [str(units)]

    # OFF-GRID COORDINATES
    for name, pin in found["pins"].items():
        for layer, kind, mask, values in pin["shapes"]:
            if any(value * units % 1 for value in values):
                raise AbstractError(f"{path}: pin {name} has a {kind} on {layer} off the {1 / units:g} um grid")
    return found


def shape_text(shape):
    if shape is None:
        return "none"
    layer, kind, mask, values = shape
    return " ".join([layer] + ([] if kind == "RECT" else [kind]) + ([f"MASK {mask}"] if mask else [])
                    + [format(value.normalize(), "f") for value in values])


def abstract_differences(reference, revision):
    differences = []

    def compare(subject, what, expected, found):
        if expected != found:
            differences.append((subject, f"{what}: {'; '.join(expected) or 'none'} in the reference, "
                                         f"{'; '.join(found) or 'none'} in the revision"))

    for keyword in sorted(set(reference["statements"]) | set(revision["statements"])):
        compare(None, keyword, reference["statements"].get(keyword, []), revision["statements"].get(keyword, []))

    for name in sorted(set(reference["pins"]) | set(revision["pins"])):
        expected = reference["pins"].get(name)
        found = revision["pins"].get(name)
        if not (expected and found):
            pin = expected or found
            shapes = pin["shapes"]
            summary = ", ".join([f"{keyword} {'; '.join(values)}" for keyword, values in sorted(pin["statements"].items())]
                                + [shape_text(shapes[0]) if len(shapes) == 1 else
                                   f"{len(shapes)} shapes on {' '.join(sorted({shape[0] for shape in shapes}))}"])
            differences.append((name, f"{summary} in the reference, missing from the revision" if expected
                                else f"not in the reference, {summary} in the revision"))
            continue
        for keyword in sorted(set(expected["statements"]) | set(found["statements"])):
            compare(name, keyword, expected["statements"].get(keyword, []), found["statements"].get(keyword, []))
        compare(name, "ports", [str(expected["ports"])], [str(found["ports"])])
        only_expected = sorted((Counter(expected["shapes"]) - Counter(found["shapes"])).elements())
        only_found = sorted((Counter(found["shapes"]) - Counter(expected["shapes"])).elements())
        for old, new in zip_longest(only_expected, only_found):
            differences.append((name, f"shape: {shape_text(old)} in the reference, {shape_text(new)} in the revision"))
    return differences


# CHECKS
def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and holds them to the RTL's ports")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first, fastest last")
    parser.add_argument("--rtl", required=True, help="the top-level RTL file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that gives the die")
    parser.add_argument("--top-signal-layer", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--modes", nargs="+", required=True, help="the modes that have constraints at every corner")
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"], help="asynchronous clock pins")
    parser.add_argument("--show-pin", default="res_valid[0]")
    parser.add_argument("--reference-lef", help="an abstract that the revision's must equal in every pin and in its outline")
    args = parser.parse_args()

    views = Path(args.views)
    bits = port_bits(rtl_ports(args.rtl, args.design))
    failed = 0

    def check(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'}  {name:34s} {detail}")
        failed += 0 if ok else 1

    def present(path):
        ok = path.is_file() and path.stat().st_size > 0
        if not ok:
            check(path.name, False, "missing or empty")
        return ok

    # LIBERTY
    delays = {}
    for corner in args.corners:
        path = views / f"{args.design}_{corner}.lib"
        if not present(path):
            continue
        status, output, pins = liberty_pins(path, f"{args.design}_{corner}", args.design)
        check(f"{path.name} read", status == 0 and bool(pins), f"{len(pins)} pins" if status == 0 else failure(output))
        if status:
            continue
        problems = compare_bits(bits, pins)
        check(f"{path.name} ports", not problems, "; ".join(problems) or f"{len(bits)} port bits as in the RTL")
        groups, delays[corner], related = liberty_cell(path, args.design)
        problems = compare_bits(bits, groups)
        check(f"{path.name} pin groups", not problems, "; ".join(problems) or f"{len(bits)} port bits as in the RTL")

        # The clocks are asynchronous, and their crossings are bounded inside the block.
        crossing = sorted(f"{pin} from {other}" for pin in args.clocks for other in related.get(pin, ())
                          if other in args.clocks and other != pin)
        both = sorted(pin for pin, others in related.items() if len(set(args.clocks) & others) > 1)
        check(f"{path.name} clocks apart", not crossing,
              f"no arc or check between {' and '.join(args.clocks)}; {len(both)} ports timed against both"
              + (f", such as {', '.join(both[:3])}" if both else "") if not crossing
              else f"{len(crossing)} arcs between the clocks, such as {', '.join(crossing[:3])}")

    outputs = sorted(name for name, direction in bits.items() if direction == "output")
    if len(args.corners) < 2:
        check("clock to output by corner", False, "needs two corners or more")
    elif len(delays) == len(args.corners):
        for corner in args.corners:
            rise, fall = delays[corner].get(args.show_pin, (float("nan"), float("nan")))
            print(f"      clock to {args.show_pin} at {corner:8s} rise {rise:7.1f} ps  fall {fall:7.1f} ps")
        unordered = []
        for name in outputs:
            found = [delays[corner].get(name) for corner in args.corners]
            if None in found or any(later[edge] >= earlier[edge] for earlier, later in zip(found, found[1:])
                                    for edge in (0, 1)):
                unordered.append(name)
        check("clock to output by corner", not unordered and args.show_pin in delays[args.corners[0]],
              f"{len(outputs) - len(unordered)} of {len(outputs)} outputs faster at each corner than at the one before"
              + (f", not {', '.join(unordered[:3])}" if unordered else ""))
    else:
        check("clock to output by corner", False, "a timing view is missing or unread")

    # ABSTRACT
    die = None
    with open(args.def_file) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                def_micron = int(line.split()[3])
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                die = ((x1 - x0) / def_micron, (y1 - y0) / def_micron)
                break
    lef = views / f"{args.design}.lef"
    if present(lef) and die:
        status, output = lef_facts(args.tech_lef, lef, args.design)
        levels = {name: int(level) for name, level in re.findall(r"^layer (\S+) (\d+)$", output, re.M)}
        size = re.search(r"^size (\S+) (\S+)$", output, re.M)
        extent = re.search(r"^width (\d+) height (\d+)$", output, re.M)
        check(f"{lef.name} read", status == 0 and bool(size and extent),
              "read" if status == 0 else failure(output))
        if size and extent:
            width, height = float(size.group(1)), float(size.group(2))
            check(f"{lef.name} size", abs(width - die[0]) < 0.0005 and abs(height - die[1]) < 0.0005,
                  f"{width:.3f} x {height:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")
            pins = {}
            supply = {}
            for name, io_type, signal, layer, *box in re.findall(
                    r"^pin (\S+) (\w+) (\w+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", output, re.M):
                if signal in ("POWER", "GROUND"):
                    supply.setdefault(name, []).append((layer, *map(int, box)))
                else:
                    pins[name] = {"INPUT": "input", "OUTPUT": "output"}.get(io_type, io_type.lower())
            problems = compare_bits(bits, pins)
            check(f"{lef.name} ports", not problems, "; ".join(problems) or f"{len(bits)} port bits as in the RTL")

            obstructions = {}
            for layer, *box in re.findall(r"^obstruction (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", output, re.M):
                obstructions.setdefault(layer, []).append(tuple(map(int, box)))
            whole = (0, 0, int(extent.group(1)), int(extent.group(2)))
            top = levels.get(args.top_signal_layer, 0)
            signal_layers = sorted((layer for layer, level in levels.items() if 1 <= level <= top), key=levels.get)
            open_layers = [layer for layer in signal_layers if not any(
                box[0] <= whole[0] and box[1] <= whole[1] and box[2] >= whole[2] and box[3] >= whole[3]
                for box in obstructions.get(layer, []))]
            check("signal layers blocked", bool(signal_layers) and not open_layers,
                  f"{signal_layers[0]} to {signal_layers[-1]} over the whole block" if signal_layers and not open_layers
                  else f"not blocked over the whole block: {', '.join(open_layers) or 'no layers'}")

            shapes = [shape for name in ("VDD", "VSS") for shape in supply.get(name, [])]
            on_layer = all(shape[0] == args.supply_layer for shape in shapes)
            covered = [shape for shape in shapes for box in obstructions.get(args.supply_layer, [])
                       if box[0] < shape[3] and shape[1] < box[2] and box[1] < shape[4] and shape[2] < box[3]]
            check("supply pins", all(supply.get(name) for name in ("VDD", "VSS")) and on_layer and not covered,
                  f"VDD {len(supply.get('VDD', []))} and VSS {len(supply.get('VSS', []))} shapes on {args.supply_layer}, "
                  f"{len(covered)} under an obstruction" + ("" if on_layer else ", some on other layers"))
    elif not die:
        check("die", False, f"no DIEAREA in {args.def_file}")

    # ABSTRACT AGAINST THE REFERENCE
    if args.reference_lef:
        abstracts = []
        for label, path in (("reference", Path(args.reference_lef)), ("revision", lef)):
            try:
                abstracts.append(read_abstract(path, args.design))
            except (OSError, ValueError, AbstractError) as error:
                check(f"{label} abstract read", False, str(error))
        if len(abstracts) == 2:
            differences = abstract_differences(*abstracts)
            for subject, difference in differences:
                print(f"      {'macro' if subject is None else 'pin ' + subject} {difference}")
            pins = abstracts[0]["pins"]
            supply = [shape for pin in pins.values() if pin["statements"].get("USE") in (["POWER"], ["GROUND"])
                      for shape in pin["shapes"]]
            layers = " ".join(sorted({shape[0] for shape in supply}))
            differing = len({subject for subject, difference in differences if subject is not None})
            macro = "the macro" if any(subject is None for subject, difference in differences) else ""
            check("abstract against reference", not differences,
                  f"{len(pins)} pins with {sum(len(pin['shapes']) for pin in pins.values())} shapes, "
                  f"{len(supply)} of them supply shapes on {layers or 'no layer'}, and the macro as in "
                  f"{args.reference_lef}" if not differences
                  else f"{len(differences)} difference{'s' * (len(differences) > 1)} in "
                  + " and ".join(filter(None, [f"{differing} pin{'s' * (differing > 1)}" if differing else "", macro]))
                  + f", against {args.reference_lef}")

    # NETLIST
    netlist = views / f"{args.design}.v"
    if present(netlist):
        text = netlist.read_text()
        module = re.search(rf"\bmodule\s+{args.design}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        found = {}
        listed = []
        if module:
            listed = re.findall(r"\\?[\w\[\]$]+", module.group(1))
            for direction, msb, lsb, names in re.findall(
                    r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M):
                for name in names.replace(",", " ").split():
                    found[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else None)
        expected = rtl_ports(args.rtl, args.design)
        differ = sorted(name for name in set(expected) | set(found) if expected.get(name) != found.get(name))
        check(f"{netlist.name} ports", bool(module) and not differ and sorted(listed) == sorted(found),
              f"{len(found)} ports, names, directions and widths as in the RTL" if module and not differ
              else f"{len(differ)} differ, such as {', '.join(differ[:3])}" if module else "no module header")

    # SPEF
    spef = views / f"{args.design}.spef"
    if present(spef):
        design = None
        ports = {}
        section = False
        with open(spef) as file:
            for line in file:
                if line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
                elif line.startswith("*PORTS"):
                    section = True
                elif section and line.startswith("*") and not line.startswith("*PORTS"):
                    break
                elif section and line.strip():
                    name, direction = line.split()[:2]
                    ports[name] = {"I": "input", "O": "output"}.get(direction, direction)
        problems = compare_bits(bits, ports)
        check(f"{spef.name} ports", design == args.design and not problems,
              "; ".join(problems) or f"design {design}, {len(ports)} ports as in the RTL")

    # GDS AND CONSTRAINTS
    gds = views / f"{args.design}.gds"
    if present(gds):
        check(gds.name, True, f"{gds.stat().st_size} bytes")
    for mode in args.modes:
        for corner in args.corners:
            path = views / f"{args.design}_{mode}_{corner}.sdc"
            if not present(path):
                continue
            lines = path.read_text().splitlines()
            clocks = sum(line.startswith("create_clock ") for line in lines)
            loose = [line for line in lines if re.search(r"-reference_pin|^\s*(source|if|foreach|set)\s|\$::|\[expr", line)]
            check(path.name, lines[0].startswith("# Written by") and clocks > 0 and not loose,
                  f"{clocks} clocks, {len(lines)} lines, each a plain command" if not loose
                  else f"not plain constraints: {loose[0][:80]}")

    print(f"check_handoff: {'FAIL, ' + str(failed) + ' failed' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
