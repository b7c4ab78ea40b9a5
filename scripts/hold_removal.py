#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import random
import re
import sys

from hold_census import stage_of_buffers

CLASSES = ["scan input", "register to register", "input port", "clock-leaf crossing", "output port"]
STAGES = [("cts", "clock tree"), ("grouted", "global route"), ("routed", "routed repair")]


def fail(message):
    sys.exit(f"hold_removal: {message}")


def number(text):
    return math.inf if text == "inf" else float(text)


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


# SPEF
# The D_NET blocks of chosen nets and the name map entries that they use, in one pass.
class Spef:
    def __init__(self, path, nets):
        self.header = []
        self.map_lines = {}
        self.ids = {}
        self.blocks = {}
        wanted = set()
        state = "header"
        current = None
        with open(path) as handle:
            for line in handle:
                if state == "header":
                    if line.startswith("*NAME_MAP"):
                        state = "map"
                    else:
                        self.header.append(line)
                    continue
                if state == "map":
                    if line.startswith("*D_NET") or line.startswith("*PORTS"):
                        state = "nets"
                        wanted = {self.ids[net] for net in nets if net in self.ids}
                    else:
                        words = line.split(None, 1)
                        if len(words) == 2:
                            name = words[1].strip()
                            self.ids[name] = words[0]
                            self.map_lines[words[0]] = line.rstrip("\n")
                        continue
                if line.startswith("*D_NET"):
                    current = line.split()[1]
                    if current in wanted:
                        self.blocks[current] = [line.rstrip("\n")]
                    else:
                        current = None
                    continue
                if current is not None:
                    self.blocks[current].append(line.rstrip("\n"))
                    if line.startswith("*END"):
                        current = None
        if not self.ids:
            fail(f"{path} has no name map")

    def block(self, net):
        key = self.ids.get(net) or self.ids.get(escape(net))
        if key is None or key not in self.blocks:
            fail(f"net {net} has no parasitics in the SPEF")
        return key, self.blocks[key]

    def instance_id(self, name):
        key = self.ids.get(name) or self.ids.get(escape(name))
        if key is None:
            fail(f"instance {name} is not in the SPEF's name map")
        return key


def escape(name):
    return re.sub(r"([\[\]./$])", r"\\\1", name.replace("\\", ""))


def sections(block):
    total = float(block[0].split()[2])
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    section = None
    for line in block[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] in parts:
            section = words[0]
        elif words[0] == "*END":
            break
        elif section:
            parts[section].append(words)
    return total, parts


def used_ids(lines):
    found = set()
    for line in lines:
        for word in line.split():
            match = re.match(r"^(\*\d+)", word)
            if match:
                found.add(match.group(1))
    return found


# The two extracted networks are joined where the buffer stood: its input and output pin
# nodes become inner nodes of the driving net, tied by 1 mOhm, and the nodes of the
# output net are renumbered into the driving net.
def merged_block(spef, buffer, input_net, output_net):
    input_key, input_block = spef.block(input_net)
    output_key, output_block = spef.block(output_net)
    cell = spef.instance_id(buffer)
    input_total, input_parts = sections(input_block)
    output_total, output_parts = sections(output_block)
    names = {f"{cell}:A": f"{input_key}:900001", f"{cell}:Y": f"{input_key}:900002"}

    def rename(node):
        if node in names:
            return names[node]
        if node.startswith(output_key + ":"):
            return f"{input_key}:{500000 + int(node.split(':')[1])}"
        return node

    connections = [words for words in input_parts["*CONN"] if words[1] != f"{cell}:A"]
    connections += [words for words in output_parts["*CONN"] if words[1] != f"{cell}:Y"]
    capacitors = [[rename(node) for node in words[1:]] for words in input_parts["*CAP"] + output_parts["*CAP"]]
    resistors = [[rename(node) for node in words[1:]] for words in input_parts["*RES"] + output_parts["*RES"]]
    resistors.append([f"{input_key}:900001", f"{input_key}:900002", "0.001"])
    lines = [f"*D_NET {input_key} {input_total + output_total:g}", "*CONN"]
    lines += [" ".join(words) for words in connections]
    lines.append("*CAP")
    lines += [f"{index} " + " ".join(words) for index, words in enumerate(capacitors, 1)]
    lines.append("*RES")
    lines += [f"{index} " + " ".join(words) for index, words in enumerate(resistors, 1)]
    lines.append("*END")
    return lines, input_block, output_block


# PREPARE
def prepare(args):
    rows = read_table(args.estimate)
    chosen = [row for row in rows if number(row["estimate_ps"]) < args.margin_ps]
    others = [row for row in rows if row not in chosen and number(row["estimate_ps"]) != math.inf]
    sample = random.Random(args.seed).sample(others, min(args.sample, len(others)))
    chosen += sample
    nets = {row["input_net"] for row in chosen} | {row["output_net"] for row in chosen}
    spef = Spef(args.spef, nets)
    os.makedirs(args.pieces, exist_ok=True)
    with open(os.path.join(args.pieces, "header.spef"), "w") as handle:
        handle.write("".join(spef.header))
    for row in chosen:
        merged, input_block, output_block = merged_block(spef, row["buffer"], row["input_net"], row["output_net"])
        pieces = {"merged": merged, "input": input_block, "output": output_block}
        for kind, lines in pieces.items():
            with open(os.path.join(args.pieces, f"{row['buffer']}.{kind}.spef"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        ids = used_ids(merged + input_block + output_block)
        with open(os.path.join(args.pieces, f"{row['buffer']}.map"), "w") as handle:
            handle.write("\n".join(spef.map_lines[key] for key in sorted(ids, key=lambda key: int(key[1:]))) + "\n")
    with open(args.out, "w") as handle:
        handle.write("buffer\tinput_net\toutput_net\tdriver\tloads\tsampled\n")
        for row in chosen:
            handle.write("\t".join([row["buffer"], row["input_net"], row["output_net"], row["driver"], row["loads"],
                                    "1" if row in sample else "0"]) + "\n")
    print(f"hold_removal: {len(chosen) - len(sample)} buffers below {args.margin_ps} ps and "
          f"{len(sample)} sampled beyond it go to the exact re-time")


# PLANTED CASE
# A copy of the routed design with one buffer taken out, its two nets joined in the DEF,
# the netlist and the SPEF, as the exact re-time joins them.
def bypass_def(path, out, buffer):
    with open(path) as handle:
        lines = handle.read().split("\n")
    result = []
    section = None
    entry = []
    nets = []
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
            section = words[0]
            result.append(f"{words[0]} {int(words[1]) - 1} ;")
            continue
        if section and words[:2] == ["END", section]:
            if section == "NETS":
                result.extend(join_nets(nets, buffer))
            section = None
            result.append(line)
            continue
        if section is None:
            result.append(line)
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            if section == "COMPONENTS":
                if entry[0].split()[1] != buffer:
                    result.extend(entry)
            else:
                nets.append(entry)
            entry = []
    with open(out, "w") as handle:
        handle.write("\n".join(result))


def join_nets(nets, buffer):
    def connections(entry):
        text = " ".join(entry)
        head = text.split(" + ")[0] if " + " in text else text.rstrip(" ;")
        return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    input_net = output_net = None
    for index, entry in enumerate(nets):
        found = connections(entry)
        if (buffer, "A") in found:
            input_net = index
        if (buffer, "Y") in found:
            output_net = index
    if input_net is None or output_net is None:
        fail(f"{buffer} is not on two nets in the DEF")
    moved = [pair for pair in connections(nets[output_net]) if pair != (buffer, "Y")]
    joined = []
    for line in nets[input_net]:
        line = re.sub(r"\(\s*" + re.escape(buffer) + r"\s+A\s*\)", "", line)
        joined.append(line)
    added = " ".join(f"( {instance} {pin} )" for instance, pin in moved)
    head, plus, tail = joined[0].partition(" + ")
    joined[0] = f"{head} {added}{plus}{tail}"
    result = []
    for index, entry in enumerate(nets):
        if index == output_net:
            continue
        result.extend(joined if index == input_net else entry)
    return result


def bypass(args):
    rows = {row["buffer"]: row for row in read_table(args.estimate)}
    if args.buffer not in rows:
        fail(f"{args.buffer} is not in {args.estimate}")
    row = rows[args.buffer]
    os.makedirs(args.out, exist_ok=True)
    bypass_def(args.defin, os.path.join(args.out, "final.def"), args.buffer)

    with open(args.netlist) as handle:
        text = handle.read()
    text, count = re.subn(r"^\s*\S+\s+" + re.escape(args.buffer) + r"\s*\(.*?\);\n", "", text, flags=re.M | re.S)
    if count != 1:
        fail(f"{args.buffer} is not in {args.netlist}")
    with open(os.path.join(args.out, "final.v"), "w") as handle:
        handle.write(text)

    for corner, path in (item.split("=", 1) for item in args.spef):
        spef = Spef(path, {row["input_net"], row["output_net"]})
        merged, _, _ = merged_block(spef, args.buffer, row["input_net"], row["output_net"])
        input_key, _ = spef.block(row["input_net"])
        output_key, _ = spef.block(row["output_net"])
        skip = None
        with open(path) as source, open(os.path.join(args.out, f"{corner}.spef"), "w") as target:
            for line in source:
                if line.startswith("*D_NET"):
                    key = line.split()[1]
                    if key == input_key:
                        target.write("\n".join(merged) + "\n")
                        skip = key
                        continue
                    if key == output_key:
                        skip = key
                        continue
                if skip:
                    if line.startswith("*END"):
                        skip = None
                    continue
                target.write(line)
    print(f"hold_removal: {args.buffer} taken out of the design in {args.out}")


# CENSUS

def path_class(row):
    if row["start_kind"] == "port":
        return "input port"
    if row["end_kind"] == "port":
        return "output port"
    if row["start_leaf"] and row["end_leaf"] and row["start_leaf"] != row["end_leaf"]:
        return "clock-leaf crossing"
    if row["endpoint"].endswith("/SI"):
        return "scan input"
    return "register to register"


def decide(estimate, exact, margin):
    decisions = {}
    for row in estimate:
        name = row["buffer"]
        value = number(row["estimate_ps"])
        if value == math.inf:
            decisions[name] = ("no hold path", False, math.inf, number(row["setup_estimate_ps"]))
        elif name in exact:
            hold = number(exact[name]["hold_slack_ps"])
            decisions[name] = ("exact", hold < 0, hold, number(exact[name]["setup_slack_ps"]))
        elif value < margin:
            fail(f"{name} is below the margin but has no exact re-time")
        else:
            decisions[name] = ("estimate", value < 0, value, number(row["setup_estimate_ps"]))
    return decisions


def census(args):
    stages = stage_of_buffers([(label, path) for (stage, label), path in zip(STAGES, args.stages)])
    with open(args.netlist) as netlist:
        listed = set(re.findall(r"^\s*\S+\s+(hold\d+)\s*\(", netlist.read(), re.M))
    if not listed:
        fail(f"{args.netlist} has no hold buffers")
    modes = {}
    for item in args.mode:
        mode, estimate_path, exact_path = item.split("=", 1)[0], *item.split("=", 1)[1].split(",")
        estimate = read_table(estimate_path)
        exact = {row["buffer"]: row for row in read_table(exact_path)}
        modes[mode] = (estimate, exact, decide(estimate, exact, args.margin_ps))

    lines = []
    total = None
    needed_any = collections.defaultdict(bool)
    class_of = {}
    for mode, (estimate, exact, decisions) in modes.items():
        if set(decisions) != listed:
            fail(f"mode {mode} timed {len(decisions)} buffers, the netlist has {len(listed)}")
        if total is None:
            total = len(decisions)
        elif len(decisions) != total:
            fail(f"mode {mode} has {len(decisions)} buffers against {total}")
        methods = collections.Counter()
        by_class = collections.Counter()
        by_stage = collections.Counter()
        crossing = collections.Counter()
        setup_lost = collections.Counter()
        for row in estimate:
            name = row["buffer"]
            method, needed, slack, setup = decisions[name]
            methods[(method, needed)] += 1
            kind = path_class(row) if method != "no hold path" else "no hold path"
            if needed:
                needed_any[name] = True
                class_of[name] = kind
                by_class[kind] += 1
                by_stage[stages.get(name, "?")] += 1
                if kind == "clock-leaf crossing":
                    crossing["RAM input" if row["end_kind"] == "ram" else
                             "scan input" if row["endpoint"].endswith("/SI") else "data input"] += 1
            else:
                class_of.setdefault(name, kind)
                if setup < 0:
                    setup_lost[method] += 1

        # Estimate against exact re-time, on every buffer that had both.
        errors = []
        for row in estimate:
            if row["buffer"] in exact and number(row["estimate_ps"]) != math.inf:
                errors.append(number(exact[row["buffer"]]["hold_slack_ps"]) - number(row["estimate_ps"]))
        sampled = [row for row in estimate if row["buffer"] in exact and number(row["estimate_ps"]) >= args.margin_ps]
        disagree = sum((number(row["estimate_ps"]) < 0) != (number(exact[row["buffer"]]["hold_slack_ps"]) < 0)
                       for row in sampled)

        needed = sum(by_class.values())
        lines.append(f"mode {mode}: {total} buffers, {needed} needed, {total - needed} not needed")
        for (method, is_needed), count in sorted(methods.items()):
            lines.append(f"  decided by {method:13} {'needed' if is_needed else 'not needed':11} {count:6d}")
        if errors:
            lines.append(f"  exact minus estimate over {len(errors)} buffers: min {min(errors):+.2f} ps, "
                         f"median {sorted(errors)[len(errors) // 2]:+.2f} ps, max {max(errors):+.2f} ps")
        lines.append(f"  sampled beyond the margin: {len(sampled)}, estimate and exact disagree on {disagree}")
        lines.append("  not needed, but setup below zero without them: " + ", ".join(
            f"{setup_lost[method]} by {method}" for method in ("exact", "estimate")))
        lines.append("  needed by class: " + ", ".join(f"{kind} {by_class[kind]}" for kind in CLASSES))
        lines.append("  crossings by endpoint: " + ", ".join(f"{kind} {count}" for kind, count in sorted(crossing.items())))
        lines.append("  needed by stage: " + ", ".join(f"{label} {by_stage[label]}" for _, label in STAGES)
                     + (f", unknown {by_stage['?']}" if by_stage["?"] else ""))

    by_class = collections.Counter(class_of[name] for name in needed_any if needed_any[name])
    by_stage = collections.Counter(stages.get(name, "?") for name in needed_any if needed_any[name])
    every_stage = collections.Counter(stages.get(name, "?") for name in class_of)
    needed = sum(by_class.values())
    lines.append(f"either mode: {needed} needed, {total - needed} not needed")
    lines.append("  needed by class: " + ", ".join(f"{kind} {by_class[kind]}" for kind in CLASSES))
    lines.append("  needed by stage: " + ", ".join(
        f"{label} {by_stage[label]} of {every_stage[label]}" for _, label in STAGES))
    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("buffer\tstage\tclass\tneeded\t" + "\t".join(
                f"{mode}_method\t{mode}_slack_ps\t{mode}_setup_ps" for mode in modes) + "\n")
            for name in class_of:
                cells = [name, stages.get(name, "?"), class_of[name], "1" if needed_any[name] else "0"]
                for mode, (_, _, decisions) in modes.items():
                    method, _, slack, setup = decisions[name]
                    cells += [method, f"{slack:.3f}", f"{setup:.3f}"]
                handle.write("\t".join(cells) + "\n")
    if args.expect_needed:
        missing = [name for name in args.expect_needed if not needed_any[name]]
        if missing:
            fail(f"expected as needed but counted as not needed: {' '.join(missing)}")
        print(f"hold_removal: every expected buffer is counted as needed ({' '.join(args.expect_needed)})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare", help="choose the buffers for the exact re-time and cut their parasitics")
    step.add_argument("--estimate", required=True)
    step.add_argument("--spef", required=True)
    step.add_argument("--margin-ps", type=float, required=True)
    step.add_argument("--sample", type=int, default=0, help="buffers beyond the margin re-timed as a check")
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--pieces", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=prepare)

    step = commands.add_parser("census", help="count the buffers that are still needed")
    step.add_argument("--mode", action="append", required=True, metavar="MODE=ESTIMATE,EXACT")
    step.add_argument("--netlist", required=True, help="the revision's netlist, whose hold buffers must all be timed")
    step.add_argument("--stages", nargs=3, required=True, metavar=("CTS", "GROUTED", "ROUTED"),
                      help="the base's stage netlists, to tell which stage added each buffer")
    step.add_argument("--margin-ps", type=float, required=True)
    step.add_argument("--summary")
    step.add_argument("--table")
    step.add_argument("--expect-needed", nargs="*", default=[])
    step.set_defaults(run=census)

    step = commands.add_parser("bypass", help="write a copy of the design with one buffer taken out")
    step.add_argument("--estimate", required=True, help="the estimate table, for the buffer's nets")
    step.add_argument("--def", dest="defin", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--spef", nargs="+", required=True, metavar="CORNER=SPEF")
    step.add_argument("--buffer", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=bypass)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
