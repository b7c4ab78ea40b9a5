#!/usr/bin/env python3
import argparse
import collections
import csv
import fnmatch
import math
import os
import random
import re
import sys

KINDS = ["hold buffer", "delay cell"]
CLASSES = ["scan input", "register to register", "ingress input", "other input port", "clock-leaf crossing",
           "output port"]
STAGES = {"placed": "placement", "cts": "clock tree", "grouted": "global route", "routed": "routed repair"}
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^HB[1-4]xp67_")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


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


# CELLS
def instances(path):
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    with open(path) as netlist:
        for master, name in pattern.findall(netlist.read()):
            if master not in KEYWORDS:
                found[name.lstrip("\\")] = master
    if not found:
        fail(f"{path} has no instances")
    return found


# A delay cell goes back to the last plain buffer that it was before the stage that sized
# it. One that was a delay cell in every netlist gets the plain buffer of its threshold.
def plain_master(master, history, plain_buffer):
    plain = [index for index, (_, earlier) in enumerate(history) if not DELAY_MASTER.match(earlier)]
    if plain:
        index = plain[-1]
        return history[index][1], history[index][0], history[index + 1][0]
    return DELAY_MASTER.sub(plain_buffer + "_", master), "none", history[0][0]


def cells(args):
    revision = instances(args.netlist)
    stages = []
    for item in args.stages:
        stage, path = item.split("=", 1)
        if stage not in STAGES:
            fail(f"unknown stage {stage}")
        stages.append((STAGES[stage], instances(path)))

    rows = []
    for name, master in revision.items():
        seen = [(label, found[name]) for label, found in stages if name in found]
        if HOLD_NAME.match(name):
            rows.append([name, "hold buffer", master, "remove", "", seen[0][0] if seen else "revision"])
        elif DELAY_MASTER.match(master):
            plain, origin, sized = plain_master(master, seen + [("revision", master)], args.plain_buffer)
            if not plain.startswith("BUF"):
                fail(f"{name} was {plain} before it became {master}, which is no plain buffer")
            barred = [pattern for pattern in args.dont_use if fnmatch.fnmatchcase(plain, pattern)]
            if barred:
                fail(f"{name} would go back to {plain}, which the don't-use pattern {barred[0]} bars")
            rows.append([name, "delay cell", master, plain, origin, sized])
    counts = collections.Counter(row[1] for row in rows)
    if not counts["hold buffer"]:
        fail(f"{args.netlist} has no hold buffers")
    with open(args.out, "w") as handle:
        handle.write("cell\tkind\tmaster\tchange\torigin\tstage\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    fresh = sum(row[1] == "delay cell" and row[4] == "none" for row in rows)
    print(f"hold_removal: {counts['hold buffer']} hold buffers and {counts['delay cell']} delay cells, "
          f"{fresh} of these with no plain buffer in the stage netlists")


# PREPARE
def prepare(args):
    rows = read_table(args.estimate)
    for row in rows:
        row["limit"] = number(row["bar_ps"]) + args.margin_ps
        if args.every_delay_cell and row["kind"] == "delay cell" and number(row["estimate_ps"]) != math.inf:
            row["limit"] = math.inf
    chosen = [row for row in rows if number(row["estimate_ps"]) < row["limit"]]
    sample = []
    for kind in KINDS:
        others = [row for row in rows if row["kind"] == kind and number(row["estimate_ps"]) != math.inf
                  and number(row["estimate_ps"]) >= row["limit"]]
        sample += random.Random(args.seed).sample(others, min(args.sample, len(others)))
    chosen += sample
    removed = [row for row in chosen if row["change"] == "remove"]
    nets = {row["input_net"] for row in removed} | {row["output_net"] for row in removed}
    spef = Spef(args.spef, nets)
    os.makedirs(args.pieces, exist_ok=True)
    with open(os.path.join(args.pieces, "header.spef"), "w") as handle:
        handle.write("".join(spef.header))
    for row in removed:
        merged, input_block, output_block = merged_block(spef, row["cell"], row["input_net"], row["output_net"])
        pieces = {"merged": merged, "input": input_block, "output": output_block}
        for kind, lines in pieces.items():
            with open(os.path.join(args.pieces, f"{row['cell']}.{kind}.spef"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        ids = used_ids(merged + input_block + output_block)
        with open(os.path.join(args.pieces, f"{row['cell']}.map"), "w") as handle:
            handle.write("\n".join(spef.map_lines[key] for key in sorted(ids, key=lambda key: int(key[1:]))) + "\n")
    with open(args.out, "w") as handle:
        handle.write("cell\tchange\tmaster\tinput_net\toutput_net\tdriver\tloads\tsampled\n")
        for row in chosen:
            handle.write("\t".join([row["cell"], row["change"], row["master"], row["input_net"], row["output_net"],
                                    row["driver"], row["loads"], "1" if row in sample else "0"]) + "\n")
    for kind in KINDS:
        near = sum(row["kind"] == kind and row not in sample for row in chosen)
        drawn = sum(row["kind"] == kind for row in sample)
        print(f"hold_removal: {near} {kind}s near their bar or timed in full and {drawn} sampled beyond "
              f"the margin go to the exact re-time")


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
    rows = {row["cell"]: row for row in read_table(args.estimate)}
    if args.buffer not in rows:
        fail(f"{args.buffer} is not in {args.estimate}")
    row = rows[args.buffer]
    if row["change"] != "remove":
        fail(f"{args.buffer} is a delay cell, which the census never takes out")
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
Decision = collections.namedtuple("Decision", "method needed slack bar setup")


def path_class(row):
    if row["start_kind"] == "ingress":
        return "ingress input"
    if row["start_kind"] == "port":
        return "other input port"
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
        name = row["cell"]
        value = number(row["estimate_ps"])
        bar = number(row["bar_ps"])
        if value == math.inf:
            decisions[name] = Decision("no hold path", False, math.inf, bar, number(row["setup_estimate_ps"]))
        elif name in exact:
            hold = number(exact[name]["hold_slack_ps"])
            end_bar = number(exact[name]["hold_bar_ps"])
            decisions[name] = Decision("exact", hold < end_bar, hold, end_bar, number(exact[name]["setup_slack_ps"]))
        elif value < bar + margin:
            fail(f"{name} is less than the margin above its bar but has no exact re-time")
        else:
            decisions[name] = Decision("estimate", value < bar, value, bar, number(row["setup_estimate_ps"]))
    return decisions


def share(part, whole):
    return f"{100.0 * part / whole:5.1f}%" if whole else "    -"


def share_table(title, needed, totals):
    lines = [f"{title:22} {'total':>6} {'needed':>7} {'share':>6} {'not needed':>11} {'share':>6}"]
    rows = [(f"{kind}s", needed[kind], totals[kind]) for kind in KINDS]
    rows.append(("together", sum(needed.values()), sum(totals.values())))
    for label, count, total in rows:
        lines.append(f"  {label:20} {total:6d} {count:7d} {share(count, total)} {total - count:11d} "
                     f"{share(total - count, total)}")
    return lines


def census(args):
    cells = {row["cell"]: row for row in read_table(args.cells)}
    totals = collections.Counter(row["kind"] for row in cells.values())
    modes = {}
    for item in args.mode:
        mode, paths = item.split("=", 1)
        estimate_path, exact_path = paths.split(",")
        estimate = read_table(estimate_path)
        exact = {row["cell"]: row for row in read_table(exact_path)}
        timed = {row["cell"] for row in estimate}
        if timed != set(cells):
            fail(f"mode {mode} timed {len(timed)} cells, the netlist has {len(cells)}")
        for row in estimate:
            listed = cells[row["cell"]]
            if (row["kind"], row["change"]) != (listed["kind"], listed["change"]):
                fail(f"mode {mode} timed {row['cell']} as a {row['kind']} ({row['change']}), "
                     f"the cell list has a {listed['kind']} ({listed['change']})")
        if set(exact) - timed:
            fail(f"mode {mode} has an exact re-time of cells that it did not estimate")
        modes[mode] = (estimate, exact, decide(estimate, exact, args.margin_ps))

    lines = []
    needed_any = collections.defaultdict(bool)
    class_of = {}
    for mode, (estimate, exact, decisions) in modes.items():
        methods = collections.Counter()
        needed = collections.Counter()
        by_class = collections.defaultdict(collections.Counter)
        by_stage = collections.defaultdict(collections.Counter)
        by_bar = collections.Counter()
        crossing = collections.Counter()
        setup_lost = collections.Counter()
        for row in estimate:
            name = row["cell"]
            kind = row["kind"]
            decision = decisions[name]
            methods[(kind, decision.method, decision.needed)] += 1
            path = path_class(row) if decision.method != "no hold path" else "no hold path"
            if decision.needed:
                needed[kind] += 1
                needed_any[name] = True
                class_of[name] = path
                by_class[kind][path] += 1
                by_stage[kind][cells[name]["stage"]] += 1
                if decision.slack >= 0:
                    by_bar[kind] += 1
                if path == "clock-leaf crossing":
                    crossing["RAM input" if row["end_kind"] == "ram" else
                             "scan input" if row["endpoint"].endswith("/SI") else "data input"] += 1
            else:
                class_of.setdefault(name, path)
                if decision.setup < 0:
                    setup_lost[decision.method] += 1

        lines += share_table(f"mode {mode}", needed, totals)
        for (kind, method, is_needed), count in sorted(methods.items()):
            lines.append(f"  {kind}s decided by {method:13} {'needed' if is_needed else 'not needed':11} {count:6d}")

        # Estimate against exact re-time, on every cell that had both.
        for kind in KINDS:
            errors = []
            sampled = 0
            disagree = 0
            for row in estimate:
                name = row["cell"]
                value = number(row["estimate_ps"])
                if row["kind"] != kind or name not in exact or value == math.inf:
                    continue
                if number(exact[name]["path_slack_ps"]) != math.inf:
                    errors.append(number(exact[name]["path_slack_ps"]) - value)
                if value >= number(row["bar_ps"]) + args.margin_ps:
                    sampled += 1
                    disagree += (value < number(row["bar_ps"])) != decisions[name].needed
            if errors:
                median = sorted(errors)[len(errors) // 2]
                lines.append(f"  {kind}s, exact minus estimate behind the cell over {len(errors)}: "
                             f"min {min(errors):+.2f} ps, median {median:+.2f} ps, max {max(errors):+.2f} ps")
            lines.append(f"  {kind}s timed exactly beyond the margin: {sampled}, "
                         f"estimate and exact disagree on {disagree}")
        lines.append("  not needed, but setup below zero without them: " + ", ".join(
            f"{setup_lost[method]} by {method}" for method in ("exact", "estimate")))
        for kind in KINDS:
            lines.append(f"  {kind}s needed by class: " + ", ".join(
                f"{path} {by_class[kind][path]}" for path in CLASSES))
            lines.append(f"  {kind}s needed by stage: " + ", ".join(
                f"{label} {by_stage[kind][label]}" for label in list(STAGES.values()) + ["revision"]
                if by_stage[kind][label] or label != "revision"))
        lines.append("  crossings by endpoint: " + ", ".join(
            f"{kind} {count}" for kind, count in sorted(crossing.items())))
        lines.append("  needed by the ingress bar alone (slack of zero or more): " + ", ".join(
            f"{kind}s {by_bar[kind]}" for kind in KINDS))

    needed = collections.Counter(cells[name]["kind"] for name in needed_any if needed_any[name])
    lines += share_table("either mode", needed, totals)
    for kind in KINDS:
        by_class = collections.Counter(class_of[name] for name in needed_any
                                       if needed_any[name] and cells[name]["kind"] == kind)
        by_stage = collections.Counter(cells[name]["stage"] for name in needed_any
                                       if needed_any[name] and cells[name]["kind"] == kind)
        every_stage = collections.Counter(row["stage"] for row in cells.values() if row["kind"] == kind)
        lines.append(f"  {kind}s needed by class: " + ", ".join(f"{path} {by_class[path]}" for path in CLASSES))
        lines.append(f"  {kind}s needed by stage: " + ", ".join(
            f"{label} {by_stage[label]} of {every_stage[label]}" for label in list(STAGES.values()) + ["revision"]
            if every_stage[label] or label != "revision"))
    origins = collections.Counter(row["origin"] == "none" for row in cells.values() if row["kind"] == "delay cell")
    lines.append(f"  delay cells judged against their earlier buffer {origins[False]}, "
                 f"against the plain buffer of their threshold {origins[True]}")

    unneeded = sum(totals.values()) - sum(needed.values())
    percent = 100.0 * unneeded / sum(totals.values())
    met = percent <= args.max_unneeded_pct
    lines.append(f"target, at most {args.max_unneeded_pct:g}% of the hold buffers and delay cells not needed: "
                 f"{unneeded} of {sum(totals.values())} ({percent:.1f}%) not needed, {'PASS' if met else 'FAIL'}")

    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("cell\tkind\tchange\tstage\tclass\tneeded\t" + "\t".join(
                f"{mode}_method\t{mode}_slack_ps\t{mode}_bar_ps\t{mode}_setup_ps" for mode in modes) + "\n")
            for name, row in cells.items():
                fields = [name, row["kind"], row["change"], row["stage"], class_of[name],
                          "1" if needed_any[name] else "0"]
                for _, _, decisions in modes.values():
                    decision = decisions[name]
                    fields += [decision.method, f"{decision.slack:.3f}", f"{decision.bar:g}", f"{decision.setup:.3f}"]
                handle.write("\t".join(fields) + "\n")

    problems = []
    for name in args.expect_needed + args.expect_bar:
        if name not in cells:
            problems.append(f"{name} is neither a hold buffer nor a delay cell of the netlist")
        elif not needed_any[name]:
            problems.append(f"{name} is expected as needed but counted as not needed")
    for name in args.expect_bar:
        below = [mode for mode, (_, _, decisions) in modes.items()
                 if name in decisions and decisions[name].needed and decisions[name].slack < 0]
        if below:
            problems.append(f"{name} falls below zero in {' '.join(below)}, so it no longer tests the ingress bar")
    for problem in problems:
        print(f"hold_removal: {problem}", file=sys.stderr)
    if (args.expect_needed or args.expect_bar) and not problems:
        print(f"hold_removal: every expected cell is counted as needed "
              f"({' '.join(args.expect_needed + args.expect_bar)})")
    if problems or not met:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("cells", help="list the hold buffers and delay cells with the change of each")
    step.add_argument("--netlist", required=True)
    step.add_argument("--stages", nargs="+", required=True, metavar="STAGE=NETLIST",
                      help="the stage netlists in flow order, to tell which stage added or sized each cell")
    step.add_argument("--plain-buffer", required=True, help="drive of the buffer for a cell with no earlier one")
    step.add_argument("--dont-use", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=cells)

    step = commands.add_parser("prepare",
                               help="choose the cells for the exact re-time and cut the parasitics of the buffers")
    step.add_argument("--estimate", required=True)
    step.add_argument("--spef", required=True)
    step.add_argument("--margin-ps", type=float, required=True)
    step.add_argument("--sample", type=int, default=0,
                      help="cells of each kind beyond the margin re-timed as a check")
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--every-delay-cell", action="store_true",
                      help="time every delay cell with a hold path exactly, whatever its estimate")
    step.add_argument("--pieces", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=prepare)

    step = commands.add_parser("census", help="count the cells that are still needed")
    step.add_argument("--mode", action="append", required=True, metavar="MODE=ESTIMATE,EXACT")
    step.add_argument("--cells", required=True, help="the cell list, whose cells must all be timed")
    step.add_argument("--margin-ps", type=float, required=True)
    step.add_argument("--max-unneeded-pct", type=float, required=True)
    step.add_argument("--summary")
    step.add_argument("--table")
    step.add_argument("--expect-needed", nargs="*", default=[])
    step.add_argument("--expect-bar", nargs="*", default=[],
                      help="cells that must be needed with a slack of zero or more, by the ingress bar alone")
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
