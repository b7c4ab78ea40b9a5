# Daisy-LFE

`daisy_lfe` is the route lookup front end of one ingress pipeline of a 12.8 Tb/s
line-card forwarding ASIC. Twelve selectors each take one 64-bit key a cycle, look it up
in their own copy of a 512-entry popular-key cache (24 SRAM macros), and send misses to
one of eight table partitions chosen by seven programmable range boundaries. Eight
rotating-priority arbiters resolve contention, and the result of a contended partition is
written into all twelve caches, so popular keys stop contending. An AHB-Lite register
block programs the boundaries, commits table epochs and reads the counters. The block is
flat in ASAP7, at 1.08 GHz for the base revision and 1.12 GHz for the second stepping by
timing ECO on the routed base.

<img src="runs/images/placed.png" width="240" alt="placed daisy_lfe">

The picture is the placed design of run r02 (three back-to-back macro column pairs, the
mid channel with the arbiters, crossbar, return path and fill unit, the west ingress
band).

## Status

The design is **not signed off**. The full-size RTL passes its testbench and is placed on
the designed floorplan at 925.9 ps with positive slack at the slow corner (ideal clocks).
The clock tree, routing, GDS and the full sign-off run are the next steps. Figures below
come from commit 3e8ff31 of the RTL and the runs named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, biased workload | at least 5 lookups per cycle | 7.55 | bench `+test=workload`, RTL |
| key to partition request, no contention | at most 6 cycles | 5 | bench `+test=latency`, RTL |
| partition result to fill in every cache | at most 5 cycles | 4 | bench `+test=latency`, RTL |
| retry bound | at most 11 retries | asserted as `NUM_SELECTORS - 1`, holds | bench `+test=one_partition` |
| core clock, base | 925.9 ps, SS, 5% OCV | placed WNS +17.8 ps, TNS 0 (ideal clocks) | r02 |
| core clock, ECO | 892.9 ps | not run | |
| hold at FF | no violation | not run | |
| instances | about 82,000 (estimate) | 96,597 placed, 9,254 of them taps; 68,219 synthesized | r01, r02 |
| SRAM macros | 24 | 24 | r02 |
| SLVT share | at most 35% | 12.9% placed | r02 |
| outline | rectangle, height 1.5 x width, 58% start | 206.55 x 309.96 um, 58.0% | r02 |
| signal layers | M1 to M7, power on M8 and M9 | set in the flow, not routed yet | |
| static IR drop | 3% per rail | not run | |
| port budgets | limits file | in the constraints; early sign-off PARTIAL | `make early` |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, control bar met | signoff mutants |

What is open stands in [signoff/pending](signoff/pending) with its figure.

## Layout of the repository

- `rtl/` the RTL, one module per file; `rtl/models/` the project's own RAM models
- `tb/`, `model/`, `tests/cases/` the testbench, the Python reference model and the
  generated vectors
- `formal/` the Murphi models of the crossings and of the fill and epoch pipeline
- `doc/` the specification, the interface, the design review and the integration notes
- `constraints/` the SDC of each mode; `flow/` the layout's scripts; `scripts/` the
  project's own checks
- `tools/` everything that names the synthesis, layout, simulation and equivalence tools
  (see [tools/README.rst](tools/README.rst) for versions and which tool runs each step)
- `signoff/` the sign-off configuration, the locked limits and the pending list
- `runs/` the table of runs and a record of each run that decided something

## Building

The project needs the installed `signoff` command, which is its sign-off, and the tools
listed in `tools/README.rst`. `build/` is the output folder.

```
make bench            # every testbench run in Verilator
make synth units      # synthesis, and the cells of each unit
make place image      # floorplan, power grid, scan, placement and the picture
make check-floorplan  # the placed design against the floorplan and scan targets
make early            # early sign-off on the placed design
make model            # the Murphi models (outside CI)
```

`.ci/run` is what CI runs on every landing.
