#!/usr/bin/env python3

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHECKED_BITS = 256
LEAST_CHECKED = 64
INSTANCE = re.compile(r"^ *(\w+) +(\\\S+|\w+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^(){}]*)\)")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")


# CELL MODELS
def read_models(files):
    """Output pins and port declarations of each kit cell, by name without its threshold."""
    outputs = {}
    headers = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"^module (\w+) *\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            base = re.sub(r"_R$", "", name)
            declarations = re.findall(r"^\s*((input|output)\s+([^;]+);)", body, re.M)
            outputs[base] = {n.strip() for d, direction, names in declarations if direction == "output"
                             for n in names.split(",")}
            headers[base] = (ports, [d for d, _, _ in declarations])
    return outputs, headers


def threshold_wrappers(masters, headers):
    """The kit models only the regular threshold, so the other two wrap that model."""
    lines = []
    for master in sorted(masters):
        found = re.fullmatch(r"(\w+)_(L|SL)", master)
        if not found or found.group(1) not in headers:
            continue
        ports, declarations = headers[found.group(1)]
        lines.append(f"module {master} ({ports});")
        lines += [f"  {d}" for d in declarations]
        lines.append(f"  {found.group(1)}_R model (.*);")
        lines.append("endmodule\n")
    return "\n".join(lines)


# NETLIST
def read_netlist(text):
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master != "module":
            cells[name] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    ports = re.findall(r"^ *(input|output) +(?:\[\d+:\d+\] +)?(\w+);", text, re.M)
    return cells, ports


def trace_chains(cells, outputs, chains):
    """Each chain traced back from its scan_out through buffers, inverters and SI to QN."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in outputs.get(re.sub(r"_(R|L|SL)$", "", master), ()):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)

    traces = {}
    chained = set()
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        fault = None
        while fault is None and not net.startswith("scan_in["):
            name, pin = drivers.get(net, (None, None))
            master, pins = cells.get(name, ("", {}))
            if name is None:
                fault = f"net {net} has no driver"
            elif master.startswith("SDFH") and pin == "QN":
                if name in chained:
                    fault = f"{name} is reached twice"
                flops.append(name)
                chained.add(name)
                net = pins.get("SI", "")
            elif BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                net = pins.get("A", "")
            else:
                fault = f"net {net} is driven by {master} {name}"
        if fault is None and net != f"scan_in[{chain}]":
            fault = f"scan_out[{chain}] leads back to {net}"
        traces[chain] = fault or (flops[::-1], (len(flops) + inversions) % 2 == 1)
    unchained = sorted(n for n, (m, _) in cells.items() if m.startswith("SDFH") and n not in chained)
    return traces, unchained


# FAULT
def cut_scan_input(text, flop):
    """The netlist with the flop's scan input moved to an undriven wire."""
    start = re.search(rf"^ *\w+ +{re.escape(flop)} *\(", text, re.M).start()
    end = text.index(";", start)
    statement = re.sub(r"\.SI\([^)]*\)", ".SI(scan_cut)", text[start:end])
    text = text[:start] + statement + text[end:]
    first_wire = text.index("\n wire ")
    return text[:first_wire] + "\n wire scan_cut;" + text[first_wire:]


# TESTBENCH
def write_testbench(path, top, ports, pattern_file, cycles, chains):
    zero = "'0"
    held = {"clk": "clock", "hclk": "clock", "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in"}
    connections = [f"    .{name}({held.get(name, zero)})" for direction, name in ports if direction == "input"]
    connections = ",\n".join(connections + ["    .scan_out(scan_out)"])
    path.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];

  {top} dut (
{connections}
  );

  always #5 clock = ~clock;

  // scan_out is sampled and the next scan_in bits are driven half a period before
  // each rising edge.
  initial begin
    $readmemh("{pattern_file}", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $finish;
  end
endmodule
""")


# SIMULATION
def simulate(simulator, build, files):
    listing = build / "files.f"
    listing.write_text("".join(f"{f}\n" for f in files))
    run = subprocess.run([*shlex.split(simulator), "-f", str(listing), "--top", "scan_shift_tb"],
                         capture_output=True, text=True)
    log = build / "simulation.log"
    log.write_text(run.stdout + run.stderr)
    values = re.findall(r"^SHIFT \d+ ([01xzXZ]+)$", run.stdout, re.M)
    if run.returncode != 0 or not values:
        return None, f"the simulation ended with status {run.returncode}, see {log}"
    return values, None


def stream(values, chain, chains):
    """Bits of one chain as integers, bit n from cycle n: the values and the unknowns."""
    bits = unknown = 0
    for cycle, value in enumerate(values):
        digit = value[chains - 1 - chain]
        bits |= (digit == "1") << cycle
        unknown |= (digit not in "01") << cycle
    return bits, unknown


def window(first, cycles):
    return ((1 << cycles) - 1) & ~((1 << first) - 1)


def shifted_by(in_bits, out_bits, unknown, cycles):
    """The delay and polarity at which scan_out repeats scan_in, if any."""
    for delay in range(1, cycles - LEAST_CHECKED + 1):
        mask = window(delay, cycles)
        difference = (out_bits ^ (in_bits << delay)) & mask
        if not unknown & mask and difference in (0, mask):
            return delay, difference != 0
    return None


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--ram-models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="a four-state simulator's command")
    parser.add_argument("--build", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="check a copy of the netlist in which this chain is cut halfway")
    args = parser.parse_args()

    begin = time.time()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    missing = [f for f in [args.netlist, *args.cell_models, *args.ram_models] if not Path(f).is_file()]
    if missing:
        print(f"FAIL missing file: {' '.join(missing)}")
        return 1
    if not args.simulator.strip():
        print("FAIL no simulator given")
        return 1

    # TRACE
    outputs, headers = read_models(args.cell_models)
    netlist = Path(args.netlist).resolve()
    text = netlist.read_text()
    cells, ports = read_netlist(text)
    traces, unchained = trace_chains(cells, outputs, args.chains)

    if args.break_chain is not None:
        trace = traces.get(args.break_chain)
        if not isinstance(trace, tuple):
            print(f"FAIL chain {args.break_chain} does not trace, so it cannot be broken")
            return 1
        position = len(trace[0]) // 2
        netlist = build / "broken.v"
        netlist.write_text(cut_scan_input(text, trace[0][position]))
        print(f"broken copy {netlist}: SI of flop {position + 1} of chain {args.break_chain} "
              f"({trace[0][position]}) cut")
        cells, ports = read_netlist(netlist.read_text())
        traces, unchained = trace_chains(cells, outputs, args.chains)

    # PATTERN
    lengths = [len(t[0]) for t in traces.values() if isinstance(t, tuple)]
    cycles = max(lengths, default=0) + CHECKED_BITS
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(args.chains) for _ in range(cycles)]
    pattern_file = build / "pattern.hex"
    pattern_file.write_text("".join(f"{v:x}\n" for v in pattern))

    # SIMULATION
    wrappers = build / "thresholds.v"
    wrappers.write_text(threshold_wrappers({m for m, _ in cells.values()}, headers))
    testbench = build / "scan_shift_tb.v"
    write_testbench(testbench, args.top, ports, pattern_file, cycles, args.chains)
    values, error = simulate(args.simulator, build,
                             [*args.cell_models, wrappers, *args.ram_models, netlist, testbench])
    if error or len(values) != cycles:
        print(f"FAIL {error or f'the simulation gave {len(values)} of {cycles} cycles'}")
        return 1

    # CHECK
    failed = 0
    for chain in range(args.chains):
        in_bits, _ = stream([f"{v:0{args.chains}b}" for v in pattern], chain, args.chains)
        out_bits, unknown = stream(values, chain, args.chains)
        seen = shifted_by(in_bits, out_bits, unknown, cycles)
        if seen:
            observed = f"the simulation shifts in {seen[0]} cycles{', inverted' if seen[1] else ''}"
        else:
            observed = (f"the simulation matches no delay up to {cycles - LEAST_CHECKED} cycles, "
                        f"with scan_out unknown in {bin(unknown).count('1')} of {cycles}")
        trace = traces[chain]
        if not isinstance(trace, tuple):
            failed += 1
            print(f"FAIL chain {chain}: {trace}, and {observed}")
            continue
        flops, inverted = trace
        mask = window(len(flops), cycles)
        expected = (in_bits << len(flops)) ^ (mask if inverted else 0)
        wrong = bin((out_bits ^ expected) & mask & ~unknown).count("1")
        unknowns = bin(unknown & mask).count("1")
        summary = f"{len(flops)} flops{', inverted' if inverted else ''}, {cycles - len(flops)} bits checked"
        if wrong or unknowns:
            failed += 1
            print(f"FAIL chain {chain}: {summary}, {wrong} wrong and {unknowns} unknown, {observed}")
        else:
            print(f"PASS chain {chain}: {summary}")
    if unchained:
        failed += 1
        print(f"FAIL {len(unchained)} scan flops are on no chain, {unchained[0]} first")

    print(f"scan shift: {sum(lengths)} flops on {len(lengths)} chains, {cycles} cycles, {time.time() - begin:.0f} s")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
