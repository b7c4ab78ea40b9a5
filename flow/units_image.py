#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units in legend order: the start of the instance name, the legend text and the colour.
# The two reset synchronizer flops are drawn with the register block.
UNITS = [
    (r"g_selector\\?\[\d+\\?\]\.u_ingress\.", "ingress", 0x2166ac),
    (r"g_selector\\?\[\d+\\?\]\.u_selector\.", "selector", 0x8fd18a),
    (r"g_arbiter\\?\[\d+\\?\]\.", "arbiters", 0xd62728),
    (r"u_request_xbar\.", "crossbar", 0xff7f0e),
    (r"u_return_path\.", "return path", 0x8e5fc2),
    (r"u_fill\.", "fill", 0xe8c000),
    (r"u_epoch\.", "epoch", 0x17becf),
    (r"u_(regs|regs_clk|reset_sync)\.", "registers", 0xf06bc4),
    (r"u_counters\.", "counters", 0x8c564b),
]
COLOURS = {
    "none": 0xa8a8a8, "core": 0xefefef, "die": 0x9a9a9a, "ram": 0x4a525e, "ram_pins": 0x101010,
    "ram_text": 0xffffff, "channel": 0x000000, "pins0": 0x2a2a2a, "pins1": 0x9a9a9a,
    "text": 0x202020,
}

PHYSICAL_NAMES = re.compile(r"(FILLER|TAP|PHY_)")
CLOCK_NAMES = re.compile(r"clkbuf")

# Loads that say nothing of a unit: scan stitching, scan enable and clock pins.
IGNORED_PINS = {"SI", "SE", "CLK"}

# Port buses: the interface and the bits of one port.
PORT_BUSES = {
    "ing_key": ("ingress", 64), "ing_tag": ("ingress", 8), "ing_valid": ("ingress", 1),
    "ing_ready": ("ingress", 1),
    "preq_key": ("partitions", 64), "preq_tag": ("partitions", 8), "preq_valid": ("partitions", 1),
    "pres_next_hop": ("partitions", 24), "pres_valid": ("partitions", 1),
    "res_next_hop": ("results", 24), "res_tag": ("results", 8), "res_valid": ("results", 1),
}
NUMBERED = {"ingress", "partitions", "results"}

LABEL_SIZE = 7.0
NUMBER_SIZE = 6.0
PIN_DEPTH = 3.0
PIN_GAP = 1.0


def split_lines(path):
    with open(path) as file:
        for line in file:
            words = line.split()
            if words:
                yield words


# LEF
def read_lefs(paths):
    sizes = {}
    blocks = set()
    outputs = defaultdict(set)
    pin_x = defaultdict(list)
    for path in paths:
        macro = pin = None
        signal = False
        for words in split_lines(path):
            if words[0] == "MACRO":
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, signal = words[1], True
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                signal = False
            elif words[0] == "RECT" and pin and signal:
                pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None
    return sizes, blocks, outputs, pin_x


# DEF
def read_def(path):
    scale = 1000.0
    components = {}
    pins = []
    nets = []
    section = None
    statement = []
    connecting = False
    for words in split_lines(path):
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END" and words[1:] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and "(" in words:
            place = words.index("(")
            components[words[1]] = (words[2], float(words[place + 1]) / scale,
                                    float(words[place + 2]) / scale, words[place + 4])
        elif section == "PINS":
            statement += words
            if words[-1] == ";":
                pins.append(statement)
                statement = []
        elif section == "NETS":
            # Only the connections are read, which stand before the first '+'.
            if words[0] == "-":
                statement = words[2:]
                connecting = True
            elif connecting and words[0] != "+":
                statement += words
            if connecting and ("+" in words or words[-1] == ";"):
                end = statement.index("+") if "+" in statement else len(statement)
                nets.append([(statement[i + 1], statement[i + 2]) for i in range(0, end - 3, 4)])
                connecting = False

    die_pins = []
    for words in pins:
        if "SPECIAL" in words:
            continue
        layer = words.index("LAYER")
        shape = [float(word) / scale for word in words[layer + 2:layer + 10] if word not in ("(", ")")]
        place = next(i for i, word in enumerate(words) if word in ("FIXED", "PLACED"))
        x, y = float(words[place + 2]) / scale, float(words[place + 3]) / scale
        die_pins.append((words[1], x + shape[0], y + shape[1], x + shape[2], y + shape[3]))
    return components, die_pins, nets


# UNITS
def assign_units(components, nets, outputs):
    patterns = [re.compile(pattern) for pattern, _text, _colour in UNITS]
    unit = {}
    logic = set()
    for name in components:
        if PHYSICAL_NAMES.match(name) or CLOCK_NAMES.match(name):
            continue
        found = [index for index, pattern in enumerate(patterns) if pattern.match(name)]
        if found:
            unit[name] = found[0]
        else:
            logic.add(name)

    loads = defaultdict(list)
    drivers = defaultdict(list)
    silent = set(logic)
    for connections in nets:
        cells = [(inst, pin, pin in outputs[components[inst][0]])
                 for inst, pin in connections if inst != "PIN"]
        sources = [inst for inst, _pin, output in cells if output]
        sinks = [inst for inst, pin, output in cells if not output and pin not in IGNORED_PINS]
        to_port = any(inst == "PIN" for inst, _pin in connections)
        for source in sources:
            loads[source] += sinks
            if sinks or to_port:
                silent.discard(source)
            for sink in sinks:
                drivers[sink].append(source)

    # Gates and buffers without hierarchy take the unit that most of their loads have.
    # They are decided from the registers and RAMs backwards, each after all its loads.
    waiting = {name: sum(1 for sink in loads[name] if sink in logic) for name in logic}
    ready = [name for name, count in waiting.items() if count == 0]
    while ready:
        name = ready.pop()
        votes = Counter(unit[sink] for sink in loads[name] if unit.get(sink) is not None)
        unit[name] = votes.most_common(1)[0][0] if votes else None
        for driver in drivers[name]:
            if driver in waiting:
                waiting[driver] -= 1
                if waiting[driver] == 0:
                    ready.append(driver)

    # What leads only to ports takes the unit of its drivers. What feeds only scan and
    # clock pins keeps no unit.
    undecided = [name for name in logic if unit.get(name) is None and name not in silent]
    while undecided:
        decided = []
        for name in undecided:
            votes = Counter(unit[driver] for driver in drivers[name] if unit.get(driver) is not None)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                decided.append(name)
        if not decided:
            break
        undecided = [name for name in undecided if unit.get(name) is None]
    return unit


# DRAWING
def um_box(x1, y1, x2, y2):
    return db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000))


def text(words, size, x, y, align="centre", vertical=False):
    """Text as polygons, placed by the middle of its left edge, centre or right edge."""
    region = db.TextGenerator.default_generator().text(words.upper(), 0.001, size)
    box = region.bbox()
    anchor = {"left": box.left, "centre": box.center().x, "right": box.right}[align]
    region.move(-anchor, -box.center().y)
    if vertical:
        region.transform(db.Trans.R90)
    return region.moved(round(x * 1000), round(y * 1000))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="floorplan plan of the flow (JSON)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=960, help="picture width in pixels")
    args = parser.parse_args()

    sizes, blocks, outputs, pin_x = read_lefs(args.lef)
    components, die_pins, nets = read_def(args.def_file)
    unit = assign_units(components, nets, outputs)
    with open(args.plan) as file:
        plan = json.load(file)
    die = plan["die"]
    core = plan["core"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    # DIE AND CORE
    die_region = db.Region(um_box(*die))
    shapes("die").insert(die_region - die_region.sized(-400))
    shapes("core").insert(um_box(*core))

    # CELLS
    counts = Counter()
    rams = []
    for name, (master, x, y, orient) in components.items():
        if PHYSICAL_NAMES.match(name):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master in blocks:
            rams.append((name, master, x, y, orient, width, height))
            continue
        key = unit.get(name)
        key = "none" if key is None else key
        counts[key] += 1
        shapes(key).insert(um_box(x, y, x + width, y + height))
    missing = [words for index, (_pattern, words, _colour) in enumerate(UNITS) if not counts[index]]
    if missing or not rams:
        sys.exit(f"units_image: no cells of {', '.join(missing) or 'the RAMs'} in {args.def_file}")

    # RAMS
    # Each RAM is drawn a little inside its outline so that the back-to-back pairs read
    # as two, and the dark strip is its pin edge.
    inset = 0.5
    strip = 1.5
    for name, master, x, y, orient, width, height in rams:
        shapes("ram").insert(um_box(x + inset, y + inset, x + width - inset, y + height - inset))
        pins_west = sum(position < width / 2 for position in pin_x[master]) * 2 >= len(pin_x[master])
        if pins_west == (orient in ("N", "FS")):
            shapes("ram_pins").insert(um_box(x + inset, y + inset, x + inset + strip, y + height - inset))
        else:
            shapes("ram_pins").insert(um_box(x + width - inset - strip, y + inset, x + width - inset,
                                             y + height - inset))
        selector = re.search(r"\[(\d+)\\?\]", name).group(1)
        kind = "tag" if "u_tag_ram" in name else "res"
        shapes("ram_text").insert(text(f"{kind} {selector}", LABEL_SIZE, x + width / 2, y + height / 2,
                                       vertical=True))

    # MID CHANNEL
    low, high = plan["mid_channel"]
    channel = db.Region(um_box(core[0], low, core[2], high))
    shapes("channel").insert(channel - channel.sized(-500))

    # PINS
    # One bar a port outside the die edge, in alternating shades.
    groups = defaultdict(list)
    for name, *box in die_pins:
        bus, bit = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name).groups()
        if bus in PORT_BUSES:
            interface, bits = PORT_BUSES[bus]
            groups[(interface, int(bit or 0) // bits)].append(box)
        elif bus.startswith("ahb_"):
            groups[("ahb", 0)].append(box)
        elif bus == "scan_out":
            groups[("scan out", 0)].append(box)
        else:
            groups[("scan in, clocks", 0)].append(box)

    outside = PIN_GAP + PIN_DEPTH
    number_offset = outside + 1.5
    sides = defaultdict(list)
    for (interface, port), boxes in sorted(groups.items()):
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        upper = max(box[3] for box in boxes)
        middle_x, middle_y = (left + right) / 2, (bottom + upper) / 2
        side = min((middle_x - die[0], "west"), (die[2] - middle_x, "east"),
                   (middle_y - die[1], "south"), (die[3] - middle_y, "north"))[1]
        bar = {
            "west": (die[0] - outside, bottom, die[0] - PIN_GAP, upper),
            "east": (die[2] + PIN_GAP, bottom, die[2] + outside, upper),
            "south": (left, die[1] - outside, right, die[1] - PIN_GAP),
            "north": (left, die[3] + PIN_GAP, right, die[3] + outside),
        }[side]
        shapes(f"pins{port % 2}").insert(um_box(*bar))
        sides[(side, interface)].append((middle_x, middle_y))
        if interface not in NUMBERED:
            continue
        number = {
            "west": (die[0] - number_offset, middle_y, "right"),
            "east": (die[2] + number_offset, middle_y, "left"),
            "north": (middle_x, die[3] + number_offset + NUMBER_SIZE * 0.35, "centre"),
        }[side]
        shapes("text").insert(text(str(port), NUMBER_SIZE, number[0], number[1], number[2]))

    # EDGE LABELS
    number_width = 9.0
    for (side, interface), middles in sides.items():
        along = sum(middle[1 if side in ("west", "east") else 0] for middle in middles) / len(middles)
        numbered = number_width if interface in NUMBERED else 0.0
        away = number_offset + numbered + LABEL_SIZE * 0.35
        if side == "west":
            region = text(interface, LABEL_SIZE, die[0] - away, along, vertical=True)
        elif side == "east":
            region = text(interface, LABEL_SIZE, die[2] + away, along, vertical=True)
        elif side == "south":
            region = text(interface, NUMBER_SIZE, along, die[1] - number_offset - LABEL_SIZE * 0.35)
        else:
            region = text(interface, LABEL_SIZE, along, die[3] + number_offset + NUMBER_SIZE + LABEL_SIZE * 0.35)
        shapes("text").insert(region)

    # LEGEND
    legend_x = die[2] + number_offset + number_width + LABEL_SIZE + 8.0
    y = die[3] - 4.0
    entries = [(index, words) for index, (_pattern, words, _colour) in enumerate(UNITS)]
    entries += [("none", "no unit"), ("ram", "RAMs")]
    swatch = 7.0
    for key, words in entries:
        shapes(key).insert(um_box(legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2))
        shapes("text").insert(text(words, LABEL_SIZE, legend_x + swatch + 3.0, y, "left"))
        y -= 11.0
    frame = db.Region(um_box(legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2))
    shapes("channel").insert(frame - frame.sized(-500))
    shapes("text").insert(text("mid channel", LABEL_SIZE, legend_x + swatch + 3.0, y, "left"))

    # VIEW
    colours = {index: colour for index, (_pattern, _words, colour) in enumerate(UNITS)}
    colours.update(COLOURS)
    view = lay.LayoutView()
    cellview = view.cellview(view.create_layout(True))
    cellview.layout().assign(layout)
    cellview.cell = cellview.layout().top_cell()
    for key, layer in layers.items():
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layer
        node.source_cellview = cellview.index()
        node.fill_color = node.frame_color = colours[key]
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()

    bounds = cellview.layout().top_cell().dbbox().enlarged(3.0, 3.0)
    height = round(args.width * bounds.height() / bounds.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, bounds, False)
    print("units_image: " + ", ".join(f"{words} {counts[key]}" for key, words in entries if key in counts)
          + f", {len(rams)} RAMs, {len(die_pins)} pins")


if __name__ == "__main__":
    main()
