#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CHAIN_BUFFERS = re.compile(r"(BUF|INV|CKINV|HB)")


def unescape(name):
    return name.replace("\\", "")


# DEF
def sections(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_scan_order: no {section} section")
    return [s.strip() for s in re.split(r"^\s*- ", match.group(1), flags=re.M) if s.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    masters = {}
    places = {}
    for statement in sections(text, "COMPONENTS"):
        words = statement.split()
        masters[words[0]] = words[1]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", statement)
        if place:
            places[words[0]] = (float(place[1]) / units, float(place[2]) / units)
    for statement in sections(text, "PINS"):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", statement)
        if place:
            places[("PIN", statement.split()[0])] = (float(place[1]) / units, float(place[2]) / units)
    members = {}
    for statement in sections(text, "NETS"):
        name = statement.split()[0]
        members[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
    return masters, places, members


class Design:
    def __init__(self, path):
        self.masters, self.places, members = read_def(path)
        self.members = members
        self.net_of = {}
        for net, pins in members.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
        self.roots = {}

    def through_buffers(self, start):
        reached = [start]
        for net in reached:
            for inst, pin in self.members[net]:
                if pin == "A" and CHAIN_BUFFERS.match(self.masters.get(inst, "")):
                    out = self.net_of.get((inst, "Y"))
                    if out and out not in reached:
                        reached.append(out)
        return reached

    def clock_root(self, net):
        """Port at the root of a clock net, through tree buffers and clock gates."""
        if net in self.roots:
            return self.roots[net]
        root = None
        for inst, pin in self.members.get(net, []):
            if inst == "PIN":
                root = pin
            elif pin in ("Y", "GCLK"):
                source = self.net_of.get((inst, "CLK" if pin == "GCLK" else "A"))
                root = self.clock_root(source) if source else None
            if root:
                break
        self.roots[net] = root
        return root


def trace(design, chain, taken):
    net = design.net_of.get(("PIN", f"scan_in[{chain}]"))
    if net is None:
        raise ValueError(f"scan_in[{chain}] is not connected")
    exit_pin = ("PIN", f"scan_out[{chain}]")
    flops = []
    while True:
        reached = design.through_buffers(net)
        ends = any(exit_pin in design.members[n] for n in reached)
        following = [inst for n in reached for inst, pin in design.members[n] if pin == "SI"]
        if not following and ends:
            return flops
        if len(following) != 1 or ends:
            raise ValueError(f"chain {chain} forks or stops after {len(flops)} flops")
        flop = following[0]
        if flop in taken:
            raise ValueError(f"chain {chain} meets {unescape(flop)} a second time")
        taken.add(flop)
        flops.append(flop)
        net = design.net_of.get((flop, "QN"))
        if net is None:
            raise ValueError(f"chain {chain} stops at {unescape(flop)}, whose QN is open")


def span(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--first-stage", required=True)
    parser.add_argument("--spare", default="spare_*")
    args = parser.parse_args()

    design = Design(args.def_file)
    errors = []
    taken = set()
    totals = Counter()
    domains = defaultdict(list)
    print(f"{'chain':>5} {'clock':>6} {'flops':>6} {'leaf changes':>12} {'flop wire um':>12} {'end wire um':>11}")
    for chain in range(args.chains):
        try:
            flops = trace(design, chain, taken)
        except ValueError as error:
            errors.append(str(error))
            continue
        leaves = [design.net_of.get((flop, "CLK")) for flop in flops]
        roots = {design.clock_root(leaf) if leaf else None for leaf in leaves}
        if len(roots) != 1 or None in roots:
            errors.append(f"chain {chain} is clocked from {sorted(map(str, roots))}")
        changes = sum(1 for a, b in zip(leaves, leaves[1:]) if a != b)
        wire = sum(span(design.places[a], design.places[b]) for a, b in zip(flops, flops[1:]))
        ends = 0.0
        if flops:
            ends = (span(design.places[("PIN", f"scan_in[{chain}]")], design.places[flops[0]])
                    + span(design.places[flops[-1]], design.places[("PIN", f"scan_out[{chain}]")]))
        else:
            errors.append(f"chain {chain} holds no flops")
        if flops and fnmatch.fnmatch(unescape(flops[-1]), args.first_stage):
            errors.append(f"chain {chain} ends on the synchronizer stage {unescape(flops[-1])}")
        spares = [f for f in flops if fnmatch.fnmatch(unescape(f), args.spare)]
        if spares:
            errors.append(f"chain {chain} holds the spare {unescape(spares[0])}")
        domain = "/".join(sorted(map(str, roots)))
        domains[domain].append(len(flops))
        totals.update(flops=len(flops), changes=changes, wire=wire, ends=ends)
        print(f"{chain:>5} {domain:>6} {len(flops):>6} {changes:>12} {wire:>12.0f} {ends:>11.0f}")
    print(f"{'all':>5} {'':>6} {totals['flops']:>6} {totals['changes']:>12} {totals['wire']:>12.0f} {totals['ends']:>11.0f}")

    scan_flops = {name for name, master in design.masters.items()
                  if master.startswith("SDFH") and not fnmatch.fnmatch(unescape(name), args.spare)}
    left_out = sorted(scan_flops - taken)
    if left_out:
        errors.append(f"{len(left_out)} scan flops on no chain, such as {unescape(left_out[0])}")
    for domain, lengths in domains.items():
        print(f"{domain}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")

    for error in errors:
        print(f"FAIL {error}")
    print(f"scan order: {args.chains} chains, {len(taken)} of {len(scan_flops)} scan flops, "
          f"{totals['changes']} leaf changes, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
