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

<img src="runs/images/final_units.png" width="480" alt="routed daisy_lfe, cells coloured by unit">

The picture shows the routed base (run r09) with every cell coloured by the unit that it
belongs to. The dark boxes are the 24 RAMs, a tag RAM (TAG) and a result RAM (RES) for
each selector, and their darker edge is the pin edge, so each back-to-back pair faces
the channels on both sides. The logic of each selector (green) fills the channels
beside its RAMs, and its ingress registers (blue) stand in the fences along the west
edge. The arbiters, the request crossbar, the fill unit and the return path share the
outlined mid channel, and the crossbar and the return path run east to the partition
ports. The bars outside the die are the ports, numbered by port: ingress on the west,
partitions on the east, results on the north, and the AHB port on the south between
the scan and clock pins. Synthesized gates and the buffers that the flow added carry no
unit in their names, so they take the colour of the unit that they drive. The clock
tree and the scan buffers drive no unit's logic and are grey.

## Status

The base revision at 925.9 ps is **signed off**: `make signoff` from a clean checkout
of commit bc8a370 rebuilt the design to GDS and gave SIGNOFF PASS (28 checks, both
modes, SS, TT and FF), and every project check passed (run r09). The flow's timer now
reads paths as sign-off does (run r08), and the routed design holds 6,512 hold buffers
where r07 held 22,456.

The ECO revision at 892.9 ps is **not signed off**. Its sign-off configuration
(`signoff/daisy_lfe_eco.toml`) and its round (`make eco`, `make check-eco`) are in
place. The base is built with the 33 ps between the two clocks in hand, and on the
sign-off parasitics it meets 892.9 ps by 6.8 ps with no failing endpoint. Round 1 took
on the five endpoints under 10 ps with 86 threshold swaps, 0.09% of the instances (run
r10). Its first full sign-off passed every check, [frozen] included, with setup +11.2 ps
and hold +7.2 ps at 892.9 ps, but failed `record`: runs/signoff.csv has no row for the
ECO configuration until a run with `--record` writes one (run r11). That item stands in
signoff/pending. `make signoff` does not yet run the ECO, and the hand-off views of both
revisions and release 1.0 are still to come.

The RTL is frozen at commit 3e8ff31 (synthesis settings 8f6d160); later RTL commits
touch simulation-only checks, and synthesis gives the same netlist byte for byte. The
outline follows from its measured synthesis and is now part of the locked limits. The
figures below come from the runs named in the last column (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, biased workload | at least 5 lookups per cycle | 7.55 | bench `+test=workload`, RTL and both netlists |
| key to partition request, no contention | at most 6 cycles | 5 | bench `+test=latency` |
| partition result to fill in every cache | at most 5 cycles | 4 | bench `+test=latency` |
| retry bound | at most 11 retries | asserted as `NUM_SELECTORS - 1`, holds | bench `+test=one_partition` |
| core clock, base | 925.9 ps, SS, 5% OCV | setup WNS +31.3 ps (sign-off); the flow's timer reads +28.6 ps | r09 |
| hold | no violation, FF | WNS +7.2 ps (sign-off); the flow's timer reads +7.3 ps | r09 |
| shift mode | 10 ns | setup +3,853 ps, hold +7.2 ps | r09 |
| core clock, ECO | 892.9 ps | setup +11.2 ps, hold +7.2 ps after round 1 (86 swaps); all checks but `record` pass, not signed off | r10, r11 |
| port register skew | 5% of the period about the mean | 26.3 ps of 46.3 ps at SS | r09 |
| instances | about 82,000 (estimate) | 71,495 synthesized; 97,122 routed (no taps or fill), 6,512 of them hold buffers | r01, r08 |
| SRAM macros | 24 | 24 | r09 |
| SLVT share | at most 35% | 9.3% routed | r09, `make check-vt` |
| outline | goals of the locked limits: 207.10 to 207.19 x 310.72 to 310.82 um, 64,360 to 64,390 um2 | 207.144 x 310.770 um, 64,374.1 um2 | r09 |
| signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7, supply pins on M9, 0 router violations | r09 |
| static IR drop | 3% per rail | 1.30% (9.1 mV) from the block's pins (estimate: RAM power from the specification) | r09 |
| power | 150 to 250 mW (plan's estimate) | 229.0 mW at TT on the workload, 170.1 mW of it in the RAMs (estimate) | r09 |
| DRC, LVS | no class beyond a stock block's | 0 beyond a stock block's classes; LVS clean (RAMs as black boxes) | r09 |
| scan | 16 chains, full scan | 16 chains, 21,235 flops, shift simulation passes on the routed netlist | r09 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | r09 |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | r09 |

CI proves the routed netlist equal to the RTL, and `make equiv-planted` shows the same
job rejecting a copy with one inverted gate. From a clean clone of 8d8b500 with no
`HOME`, CI passed all 12 steps in 15.7 minutes (the aim is 30): the function sign-off
runs beside placement and the early sign-off beside routing, on the seven cores that
the flow leaves free.

## Known weaknesses

- Mutant 9 survives: the acknowledge toggles cleared at the same clk edge as the end of
  the clk side's reset view instead of eight edges earlier. Without metastability, and
  with one cycle of late resolution, the hclk side sees no difference at any port; only a
  skew of two edges, which the crossing model excludes, would show it. Mutant 14 inverts
  the commit acknowledge toggle in its first synchronizer stage, which the receiving side
  compares with itself one edge later, so no output can change.
- The simulator has no metastability. A model of the synchronizer that resolves a change
  one cycle late at random was tried outside the project: sign-off's design check refuses
  plusargs and `ifdef SYNTHESIS` in the RTL, and sign-off's mutants read the RTL as
  synthesis does, so it could not serve there. With it the reset test's bound of four
  hclk reads for CLK_IN_RESET (interface specification) was one cycle short in 14 of 30
  seeds, so that bound holds only without metastability. The model is not committed.
- The ingress input paths are the tightest of the design, since their registers take the
  OCV derate on the whole clock insertion delay and their hold is bought with setup by
  delay cells. At 892.9 ps the ECO cannot widen that window, and the base was built with
  the 33 ps between the clocks in hand for that reason (r08).
- Hold repair at global route adds most of the remaining hold buffers (4,089 of 6,512),
  on scan inputs and register-to-register paths, and the scan chains still cross clock
  leaves where a chain moves on. We have not checked how many of those buffers the routed
  design still needs.
- The hand-off views are built and read back by `make handoff check-handoff`, but the
  Liberty views have not been compared with flat timing of the block, and the timing
  model leaves out the clk to hclk bounds.
- The equivalence job gives no answer, rather than a clean 'not equal', on a fault in a
  register with no reset (tools/README.rst).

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
make hold-census      # the hold buffers by class of path, on the last sign-off's parasitics
make scan-shift       # a pattern shifted through every scan chain in simulation
make equiv            # the last netlist of the flow against the RTL
make equiv-planted    # the same job must reject a copy with one inverted gate
make xprop            # four-state reset check of the control outputs
make model            # the Murphi models (outside CI)
make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC of the routed block
make check-handoff    # the hand-off views read back and held to the RTL and the layout
make signoff          # from the RTL to GDS, the whole sign-off, then every project check
make eco              # one timing ECO round at 892.9 ps on the routed base (ECO_ROUND=N for later ones)
make check-eco        # instances touched, RAMs, power grid, SLVT and equivalence of the ECO
```

`.ci/run` is what CI runs on every landing.
