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

The picture is the routed design of runs r05 and r07 (the same layout): three back-to-back macro column pairs with
their pins facing the channels, the mid channel with the arbiters, crossbar, return path
and fill unit, the west ingress band, and the partition ports in the middle of the east
edge.

## Status

The base revision at 925.9 ps is **signed off**: `make signoff` from a clean
checkout of commit 5c9eca3 rebuilt the design to GDS and gave SIGNOFF PASS (28
checks, both modes, SS, TT and FF), and every project check passed (run r07). The
flow's own timer still reads the routed design 21.4 ps short in setup and 1.1 ps
in hold, which stand in signoff/pending as its figures. Sign-off reads +32.1 ps and
+6.2 ps on the same layout, and the router's timer is about 49 ps more pessimistic
than OpenSTA on the worst path (see `tools/README.rst`). The ECO revision at
892.9 ps has not been started. The RTL is frozen at commit 3e8ff31 (synthesis
settings 8f6d160), and the outline below follows from its measured synthesis. The
figures come from those commits and the runs named in the last column (records in
`runs/`).

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, biased workload | at least 5 lookups per cycle | 7.55 | bench `+test=workload`, RTL and both netlists |
| key to partition request, no contention | at most 6 cycles | 5 | bench `+test=latency` |
| partition result to fill in every cache | at most 5 cycles | 4 | bench `+test=latency` |
| retry bound | at most 11 retries | asserted as `NUM_SELECTORS - 1`, holds | bench `+test=one_partition` |
| core clock, base | 925.9 ps, SS, 5% OCV | setup WNS +32.1 ps (sign-off); the flow's own timer reads -21.4 ps | r06, r07 |
| hold | no violation, FF | WNS +6.2 ps (sign-off); the flow's own timer reads -1.1 ps | r06, r07 |
| shift mode | 10 ns | setup +3,878 ps, hold +6.2 ps | r06 |
| core clock, ECO | 892.9 ps | not run | |
| port register skew | 5% of the period about the mean | 26.2 ps of 46.3 ps at SS | r06 |
| instances | about 82,000 (estimate) | 71,495 synthesized; 116,816 routed (no taps or fill), 22,456 of them hold buffers | r01, r05 |
| SRAM macros | 24 | 24 | r05 |
| SLVT share | at most 35% | 12.2% routed | r05, `make check-vt` |
| outline | rectangle, height 1.5 x width, 58% start, fixed at RTL freeze | 207.144 x 310.770 um, 64,374 um2, 57.97% | r06 |
| signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7, supply pins on M9, 0 router violations | r06 |
| static IR drop | 3% per rail | 1.27% VDD, 1.27% VSS, from the block's pins (estimate: RAM power from the specification) | r06 |
| power | 150 to 250 mW (plan's estimate) | 237.4 mW at TT on the workload, 170.2 mW of it in the RAMs (estimate) | r06 |
| DRC, LVS | no class beyond a stock block's | 0 beyond a stock block's classes; LVS clean (RAMs as black boxes) | r06, r07 |
| scan | 16 chains, full scan | 16 chains, 21,235 flops, shift simulation passes on the routed netlist | r07 |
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
- The setup margin at sign-off is thin (+32.1 ps, 3.5% of the period) and sits on the
  ingress input paths, whose registers are clocked up to 26 ps before the mean
  arrival that their port budget counts from, and which pay the OCV derate on the
  whole insertion delay. The ECO clock of 892.9 ps takes 33 ps
  more, so these paths are where the ECO rounds start.
- The flow's own timer is pessimistic against sign-off, so the repairs after routing
  aim at margin that sign-off does not ask for. The routed design holds 22,456 hold
  buffers (19% of its cells), and hold at the fast corner passes by only 6.2 ps.
- The ingress fences trade placed slack for the port paths (r04, r05), and the routed
  slack moves by tens of ps with small changes of the clock-tree leads.
- The hand-off views are built and read back by `make handoff check-handoff`, but the
  Liberty views have not been compared with flat timing of the block, and the timing
  model leaves out the clk to hclk bounds.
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
make check-vt         # the SLVT share of the last stage
make check-clocks     # clock skew, insertion delay and RAM lead of the last stage
make scan-shift       # a pattern shifted through every scan chain in simulation
make equiv            # the last netlist of the flow against the RTL
make xprop            # four-state reset check of the control outputs
make model            # the Murphi models (outside CI)
make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC of the routed block
make check-handoff    # the hand-off views read back and held to the RTL and the layout
make signoff          # from the RTL to GDS, the whole sign-off, then every project check
```

`.ci/run` is what CI runs on every landing.
