#!/usr/bin/env python3

import json
import math
import re
import sys
import tomllib
from pathlib import Path


def snap_down(value, step, offset=0.0):
    return math.floor((value - offset) / step + 1e-9) * step + offset


def snap_up(value, step, offset=0.0):
    return math.ceil((value - offset) / step - 1e-9) * step + offset


def selector_of(name):
    found = re.search(r"\\?\[(\d+)\\?\]", name)
    if not found:
        sys.exit(f"floorplan: no selector index in macro name {name}")
    return int(found.group(1))


def outline(settings, cell_area, macro_area, site):
    target = (cell_area + macro_area) / settings["outline"]["utilization"]
    margin = settings["outline"]["core_margin"]
    aspect = settings["outline"]["aspect"]
    # (w - 2m)(aspect w - 2m) = target, solved for w
    a = aspect
    b = -2.0 * margin * (1.0 + aspect)
    c = 4.0 * margin * margin - target
    width = (-b + math.sqrt(b * b - 4.0 * a * c)) / (2.0 * a)
    width = snap_up(width, site["width"])
    height = snap_up(aspect * width, site["height"])
    return width, height


def main():
    facts = json.loads(Path(sys.argv[1]).read_text())
    settings = tomllib.loads(Path(sys.argv[2]).read_text())
    script_path = Path(sys.argv[3])
    plan_path = Path(sys.argv[4])

    site = facts["site"]
    names = settings["macros"]
    macros = facts["macros"]
    tags = {selector_of(m["name"]): m for m in macros if m["master"] == names["tag"]}
    results = {selector_of(m["name"]): m for m in macros if m["master"] == names["result"]}
    selectors = sorted(tags)
    if len(selectors) % 4 or sorted(results) != selectors:
        sys.exit("floorplan: expected one tag and one result RAM per selector, four selectors per column pair")

    # OUTLINE
    macro_area = sum(m["width"] * m["height"] for m in macros)
    width, height = outline(settings, facts["cell_area"], macro_area, site)
    margin = settings["outline"]["core_margin"]
    core = (margin, margin, width - margin, height - margin)

    # COLUMNS
    # Selector 4k + 2h + j sits in column pair k, north (h = 0) or south half, and in the
    # west (j = 0) or east column of the pair. A pair stands back to back, so the west
    # column faces its pins west and the east column faces them east.
    pairs = len(selectors) // 4
    column_width = max(m["width"] for m in macros)
    tag_height = tags[selectors[0]]["height"]
    result_height = results[selectors[0]]["height"]
    x_step = 0.432                       # sites and M5 tracks coincide
    y_step = 2.16                        # rows and M4 tracks coincide

    bands = settings["bands"]
    weights = bands["channel_weights"]
    if len(weights) != pairs + 1:
        sys.exit(f"floorplan: {pairs + 1} channel weights needed")
    free = (core[2] - core[0]) - bands["west"] - 2 * pairs * column_width
    if free <= 0:
        sys.exit("floorplan: the outline leaves no room for the channels")
    channels = [free * w / sum(weights) for w in weights]

    # The east column of a pair starts on the first site past its partner and the gap
    # that the macros keep between them.
    east_offset = snap_up(column_width + settings["macros"]["pair_gap"], site["width"])
    x = core[0] + bands["west"]
    channel_spans = []
    pair_x = []
    for k in range(pairs):
        channel_spans.append((x, x + channels[k]))
        x = snap_down(x + channels[k], x_step)
        pair_x.append(x)
        x += east_offset + column_width
    channel_spans.append((x, core[2]))

    # HALVES
    # Result RAMs face the mid channel. Mirrored macros sit half a step up, so that their
    # pins land on M4 tracks too.
    centre = (core[1] + core[3]) / 2.0
    north_result_y = snap_up(centre + bands["mid"] / 2.0, y_step)
    north_tag_y = snap_up(north_result_y + result_height, y_step)
    south_result_y = snap_down(centre - bands["mid"] / 2.0 - result_height, y_step, y_step / 2)
    south_tag_y = snap_down(south_result_y - tag_height, y_step, y_step / 2)
    if north_tag_y + tag_height > core[3] or south_tag_y < core[1]:
        sys.exit("floorplan: the macro stacks do not fit the core height")

    placements = []
    plan_selectors = {}
    for s in selectors:
        k, rest = divmod(s, 4)
        half, side = divmod(rest, 2)
        x = pair_x[k] + side * east_offset
        if half == 0:
            orient = "R0" if side == 0 else "MY"
            tag_y, result_y = north_tag_y, north_result_y
        else:
            orient = "MX" if side == 0 else "R180"
            tag_y, result_y = south_tag_y, south_result_y
        placements.append((tags[s]["name"], x, tag_y, orient))
        placements.append((results[s]["name"], x, result_y, orient))
        plan_selectors[s] = {
            "pair": k,
            "half": "north" if half == 0 else "south",
            "column": 2 * k + side,
            "pins_face": "west" if side == 0 else "east",
            "x": [x, x + column_width],
            "channel": k + side,
            "tag": tags[s]["name"],
            "result": results[s]["name"],
        }

    # SCRIPT
    halo = settings["macros"]["halo"]
    lines = [
        f"set macro_halo {halo:.3f}",
        f"initialize_floorplan -site {site['name']} "
        f"-die_area {{0 0 {width:.3f} {height:.3f}}} "
        f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
    ]
    for name, x, y, orient in placements:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orient} -exact")
    script_path.write_text("\n".join(lines) + "\n")

    plan = {
        "die": [0.0, 0.0, width, height],
        "core": list(core),
        "halo": halo,
        "centre": centre,
        "mid_channel": [south_result_y + result_height, north_result_y],
        "west_band": [core[0], core[0] + bands["west"]],
        "channels": channel_spans,
        "cell_area": facts["cell_area"],
        "macro_area": macro_area,
        "selectors": {str(s): v for s, v in sorted(plan_selectors.items())},
        "orientations": {name: orient for name, _, _, orient in placements},
    }
    plan_path.write_text(json.dumps(plan, indent=1) + "\n")

    utilization = (facts["cell_area"] + macro_area) / ((core[2] - core[0]) * (core[3] - core[1]))
    mid = north_result_y - (south_result_y + result_height)
    print(f"floorplan: die {width:.3f} x {height:.3f} um, core utilization {100 * utilization:.1f}%, "
          f"channels {' '.join(f'{c:.1f}' for c in channels)} um, mid channel {mid:.2f} um, "
          f"north band {core[3] - north_tag_y - tag_height:.2f} um, south band {south_tag_y - core[1]:.2f} um")


if __name__ == "__main__":
    main()
