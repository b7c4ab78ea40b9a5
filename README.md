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

<img src="runs/images/final.png" width="240" alt="routed daisy_lfe">

The picture is the routed design of run r05: three back-to-back macro column pairs with
their pins facing the channels, the mid channel with the arbiters, crossbar, return path
and fill unit, the west ingress band, and the partition ports in the middle of the east
edge.

## Status

The design is **not signed off**, and the sign-off command has not yet been run on the
layout. The full-size RTL passes its testbench (ten runs), its mutants and coverage. It
places, routes with no router violation and streams to GDS at 925.9 ps, and the
routed netlist is proved equal to the RTL, but setup misses by 21.4 ps at the slow
corner and hold by 1.1 ps at the fast corner after detailed routing. The RTL is not frozen. The figures come from commit 8f6d160 of the RTL and
synthesis, and from the runs named in the last column (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, biased workload | at least 5 lookups per cycle | 7.55 | bench `+test=workload`, RTL |
| key to partition request, no contention | at most 6 cycles | 5 | bench `+test=latency`, RTL |
| partition result to fill in every cache | at most 5 cycles | 4 | bench `+test=latency`, RTL |
| retry bound | at most 11 retries | asserted as `NUM_SELECTORS - 1`, holds | bench `+test=one_partition` |
| core clock, base, placed | 925.9 ps | WNS +16.6 ps (ideal clocks); -122.7 ps with the ingress fences of r04 and r05 | r03, r05 |
| core clock, base, routed | 925.9 ps, SS, 5% OCV | WNS -21.4 ps, TNS -711 ps (flow's timer, not sign-off) | r05 |
| hold at FF | no violation | WNS -1.1 ps, one endpoint | r05 |
| core clock, ECO | 892.9 ps | not run | |
| instances | about 82,000 (estimate) | 116,816 routed (no taps or fill), 22,456 of them hold buffers; 68,219 synthesized | r01, r05 |
| SRAM macros | 24 | 24 | r05 |
| SLVT share | at most 35% | 12.2% routed | r05 |
| outline | rectangle, height 1.5 x width, 58% start | 207.14 x 310.77 um, 58.0% (follows synthesis until freeze) | r03 |
| signal layers | M1 to M7, power on M8 and M9 | routed on M2 to M7, supply pins on M9, no router violation | r05 |
| static IR drop | 3% per rail | not run | |
| port budgets | limits file | in the constraints; early sign-off passes (PARTIAL by design) | `make early` |
| scan | 16 chains, full scan | 16 chains, 21,235 flops, shift simulation passes on the routed netlist | r05 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | signoff mutants |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | signoff coverage |

What is open stands in [signoff/pending](signoff/pending) with its figure. CI proves the
routed netlist equal to the RTL.

## Known weaknesses

- The selector's assertion that its local copy of the cache write slot equals the fill
  unit's can fire at time 0 when the RTL starts from a random state, before the reset
  synchronizer has acted. Runs that start from reset values are not affected.
- Two mutants survive that only a late-resolving synchronizer shows: the acknowledge
  toggles cleared at the eleventh instead of the fourth clk edge after `rst_n`, and a
  shorter clk-side view of `hresetn`. The message model covers both (CE2, CE4); the
  simulator has no metastability. A third survivor inverts a toggle inside a
  synchronizer and changes nothing.
- The ingress fences trade placed slack for the port paths (r04, r05). The remaining
  routed misses are all ingress input paths, and the routed slack moves by tens of ps
  with small changes of the clock-tree leads.
- The r04 layout was not the RTL's logic: its scan reorder cut functional loads from a
  buffer. The equivalence check caught it and r05 fixes it.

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
make route            # clock tree, global and detailed routing, fill, GDS
make check-slack      # the flow's figures of the last stage against signoff/pending
make scan-shift       # a pattern shifted through every scan chain in simulation
make equiv            # the last netlist of the flow against the RTL
make xprop            # four-state reset check of the control outputs
make model            # the Murphi models (outside CI)
```

`.ci/run` is what CI runs on every landing.
