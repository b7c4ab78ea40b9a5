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

**Release 2.0** is marked at commit f555133 (run r21). One
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of that commit rebuilt the
base to GDS (its routed DEF equal byte for byte to release 1.1's), applied the ECO round
(the same DEF again), built revision B0, and ran the sign-off command with the release
bars and every project check on all three. All three gave SIGNOFF PASS and passed every
project check (`signoff: every step passed`, 2 h 43 min). Release 2.0 was first marked
at 567fa41 (r19), where B0's views missed their bound; the commits between the two
change B0's flow and the documents alone.

**B0 is signed off** with the release bars, [frozen] included, and meets every target
of its own but one: it draws 234.7 mW on the workload against an aim below 233.9 mW,
which stands in signoff/pending after three attempts (r18, r20). B0 is the base's
netlist laid out again at 892.9 ps with a clock tree of its own, hold repaired once on
the routed wires, the timer setting of release 1.1, a buffer at the pin of every input
port whose nearest cell was more than 25 um away, and spare cells, for a full-layer
stepping. Its Liberty views read within 0.75 ps of flat timing at every port, mode and
corner (r21).

| revision | clock | sign-off | layout | figures |
|---|---|---|---|---|
| base, `signoff/daisy_lfe.toml` | 925.9 ps (1.08 GHz) | SIGNOFF PASS with the release bars (r21) | the routed base | setup +31.3 ps, hold +7.2 ps, 97,122 cells, 229.0 mW |
| ECO, `signoff/daisy_lfe_eco.toml` | 892.9 ps (1.12 GHz) | SIGNOFF PASS with the release bars (r21) | the base with 86 threshold swaps | setup +11.2 ps, hold +7.2 ps, 97,122 cells, 233.9 mW |
| B0, `signoff/daisy_lfe_b0.toml` | 892.9 ps (1.12 GHz) | SIGNOFF PASS with the release bars (r21), [frozen] included; views within 0.75 ps of flat timing | laid out again: own tree, placement, repair, 15 buffers at input pins, 1,020 spare cells | setup +27.1 ps, hold +0.6 ps, 92,991 cells, 234.7 mW (r21) |

| B0 target | B0 must reach | B0 (r21) | released figure |
|---|---|---|---|
| sign-off | SIGNOFF PASS with the release bars, [frozen] included | SIGNOFF PASS, 29 checks, and every project check | base and ECO revision pass |
| setup WNS at SS, 892.9 ps | at least +11.2 ps | +27.1 ps | +11.2 ps |
| hold WNS at FF, both modes | at least 0 | +0.6 ps | +7.2 ps |
| ingress inputs, flat timing with B0's hand-off SDC | setup above +19.8 ps, hold above +7.4 ps | setup +27.1 ps, hold +8.3 ps | +19.8 and +7.4 ps |
| clock insertion at SS, latest register or RAM clock pin | at most 330 ps, `make check-clocks` | 317.5 ps (mean 297.5) | latest 386.3 ps (mean 361.0) |
| hold buffers and delay cells unneeded | at most a fifth, `make hold-removal` | 379 of 2,282 (16.6%) | 85.4% on the base by the same census |
| routed instances, spares included | fewer than 97,122 | 92,991 | 97,122 |
| power on the workload at TT | below 233.9 mW | 234.7 mW, **missed** (lowest layout 234.5, r20) | 233.9 mW |
| views against flat timing | within 5 ps at every port, mode and corner, `make check-handoff` | within 0.75 ps | within 2.8 ps |
| SLVT share | at most 35% | 9.6% (8,953 cells) | 9.3% |
| static IR drop | at most 3% per rail | 1.76% (12.3 mV) | 1.34% |
| port register skew | 5% of the period about the mean (44.6 ps) | 12.7 ps | 26.3 ps |

B0's clock tree has a trunk from the clk pin to a hub at the middle of the die, its
clock gates at the centroids of their registers in SLVT, and the tree builder below the
hub with a skew limit of 40 ps (doc/specification.rst, Revision B0; trials in r16). Hold
is repaired only by the routed rounds, with the kit's delay cells kept for that repair
(r18). Its scan chains are re-formed along the clock leaves (961 leaf changes
against the base's 2,341), and its 85 groups of spare cells put every register within
18.6 um of one (doc/integration.rst, Revision B0).

**Release 1.1.** Its figures come from commit 61c5902 (run r15): a
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of that commit rebuilt the
base to GDS, applied the ECO round, ran the sign-off command with the release bars on
both configurations, and then every project check of both revisions:

| revision | clock | sign-off | figures |
|---|---|---|---|
| base, `signoff/daisy_lfe.toml` | 925.9 ps (1.08 GHz) | SIGNOFF PASS with the release bars, 28 checks | runs/r15-release-1.1.rst |
| ECO, `signoff/daisy_lfe_eco.toml` | 892.9 ps (1.12 GHz) | SIGNOFF PASS with the release bars, 29 checks, [frozen] included | runs/r15-release-1.1.rst |

The project checks of both revisions then passed, the comparison of the Liberty views
with flat timing at 5 ps either way included (`signoff: every step passed`, 99
minutes). The clean checkout stood outside the folder of the locked limits, so sign-off's
lock check was not applicable there. It passed in the project's work tree at the same
commit (runs/r15-release-1.1.rst).

Release 1.1 ships the same RTL, netlists and layouts as release 1.0: the routed DEFs of
both revisions are equal byte for byte to those of release 1.0, which a clean build of c45daf2 gave again. What changed is
listed in doc/integration.rst (Changes from release 1.0 to 1.1):

- The Liberty views are written with the inputs of each gate timed one by one, as the
  chip's timer does. Both revisions' views now read within -2.8 and +2.4 ps of flat
  timing at every port, mode and corner, and `make check-handoff` holds them to 5 ps
  either way (r14). Release 1.0's read up to 16.3 ps pessimistic on hold.
- The router's timer and sign-off's now agree within 0.27 ps on the worst endpoints
  of both revisions with the same setting (`make timer-agreement`, r14). A new build can
  take it (`TIMER_INPUTS=separate`); the released base keeps its own.
- Every crossing bound of the register interface is proven in the crossing model with
  any synchronizer resolving one cycle late (`make model`, r14), and the interface
  specification and the integration notes give those bounds.
- `make hold-removal` counts the hold buffers that the routed design still needs (639
  of 6,512 in the base, r14) and finds the cause of the rest; `GROUTE_HOLD_MARGIN` is
  the setting for a new build.
- Sign-off's drc and mutants ran under seeds 1 to 7 on both revisions and passed every
  draw (r14). The drc draws checked 384 of the die's 672 windows on the base. Nine new
  bench checks catch 16 of the 31 mutants that the new draws left alive.

| release | commit | run | base, 925.9 ps | ECO revision, 892.9 ps | views against flat timing |
|---|---|---|---|---|---|
| 1.0 | c45daf2 | r13 | SIGNOFF PASS, release bars; setup +31.3 ps, hold +7.2 ps | SIGNOFF PASS, release bars; setup +11.2 ps, hold +7.2 ps, 86 swaps | -16.3 to +2.2 ps, under a bound widened to 3 ps above and 20 below |
| 1.1 | 61c5902 | r15 | SIGNOFF PASS, release bars; setup +31.3 ps, hold +7.2 ps | SIGNOFF PASS, release bars; setup +11.2 ps, hold +7.2 ps, 86 swaps | -2.8 to +2.4 ps, bound 5 ps either way |
| 2.0, first mark | 567fa41 | r19 | SIGNOFF PASS, release bars; setup +31.3 ps, hold +7.2 ps | SIGNOFF PASS, release bars; setup +11.2 ps, hold +7.2 ps, 86 swaps | -2.8 to +2.4 ps; B0 -5.8 to +5.3 ps, over the bound, so B0 not signed off |
| 2.0 | f555133 | r21 | SIGNOFF PASS, release bars; setup +31.3 ps, hold +7.2 ps | SIGNOFF PASS, release bars; setup +11.2 ps, hold +7.2 ps, 86 swaps | -2.8 to +2.4 ps; B0 within 0.75 ps, signed off (setup +27.1 ps, hold +0.6 ps) |

What is closed for the base and the ECO revision: both at their own clocks with every target of the
specification held (table below), the ECO round within its caps, the hand-off views of
both revisions within 5 ps of flat timing, and the integration notes
(doc/integration.rst). What is open is listed under Known weaknesses: none of it is a
target of the specification. signoff/pending holds one row of B0, its power (`b0_power`).
Release 2.0 adds revision B0 to release 1.1's layouts, which are unchanged.

The RTL is frozen at commit 3e8ff31 (synthesis settings 8f6d160); later RTL commits
touch simulation-only checks, and synthesis gives the same netlist byte for byte. The
clean rebuild of r13 gave the same routed DEF as r09, byte for byte. The figures below
come from the runs named in the last column (records in `runs/`).

| target | specification | base, 925.9 ps | ECO revision, 892.9 ps | run |
|---|---|---|---|---|
| sustained throughput, biased workload | at least 5 lookups per cycle | 7.55 | 7.55 | bench `+test=workload`, RTL and both netlists |
| key to partition request, no contention | at most 6 cycles | 5 | 5 | bench `+test=latency` |
| partition result to fill in every cache | at most 5 cycles | 4 | 4 | bench `+test=latency` |
| retry bound | at most 11 retries | asserted as `NUM_SELECTORS - 1`, holds | same RTL | bench `+test=one_partition` |
| core clock | 925.9 ps base, 892.9 ps ECO, SS, 5% OCV | setup WNS +31.3 ps | setup WNS +11.2 ps | r13, r15 |
| hold | no violation, FF | WNS +7.2 ps | WNS +7.2 ps | r13, r15 |
| shift mode | 10 ns | setup +3,853 ps, hold +7.2 ps | setup +3,853 ps, hold +7.2 ps | r13 |
| port register skew | 5% of the period about the mean | 26.3 ps of 46.3 ps at SS | 26.3 ps of 44.6 ps | r13 |
| ECO change | at most 4 rounds, 6% of instances touched, no new flops | | 1 round, 86 cells swapped (0.09%), none added, removed or moved | r10, r13 |
| instances | about 82,000 (estimate) | 71,495 synthesized; 97,122 routed (no taps or fill), 6,512 of them hold buffers | 97,122 | r01, r08 |
| SRAM macros | 24 | 24 | 24, unmoved | r13 |
| SLVT share | at most 35% | 9.3% (9,003 cells) | 9.3% (9,079 cells) | `make check-vt`, `make check-eco` |
| outline | goals of the locked limits: 207.10 to 207.19 x 310.72 to 310.82 um, 64,360 to 64,390 um2 | 207.144 x 310.770 um, 64,374.1 um2 | the same | r13 |
| signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7, supply pins on M9, 0 router violations | the same wires | r13 |
| static IR drop | 3% per rail | 1.30% (9.1 mV) | 1.34% (9.4 mV) | r13 (RAM power from the specification, at 1.12 GHz) |
| power | 150 to 250 mW (plan's estimate) | 229.0 mW at TT on the workload, 170.1 mW in the RAMs | 233.9 mW, 172.8 mW in the RAMs | r13 (estimate) |
| DRC, LVS | no class beyond a stock block's | 0 beyond a stock block's classes; LVS clean (RAMs as black boxes) | the same | r13 |
| scan | 16 chains, full scan | 16 chains, 21,235 flops, shift simulation passes on the routed netlist | shift simulation passes on the ECO netlist | r13 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | r13, r15; seeds 1 to 7 in r14 |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches | the same | r13 |

### ECO rounds

The ECO revision is the routed base with one round of threshold swaps (`make eco`).
A round times its database on sign-off's parasitics with OpenSTA at 892.9 ps, moves
the cells of every path under 10 ps of slack one threshold faster within the SLVT and
6% caps, and leaves cells with under 10 ps of hold alone. Swapped cells keep their
footprint and place, so no wire changes.

| round | run | setup WNS, SS | TNS, SS | hold WNS, FF | touched in round | touched in total | SLVT | equivalence | sign-off |
|---|---|---|---|---|---|---|---|---|---|
| base at 892.9 ps | r10 | +6.8 ps (OpenSTA) | 0 | +7.2 ps | | | 9.3% | | |
| 1 | r10, r11, r12, r13 | +11.2 ps | 0 | +7.2 ps | 86 (0.09%) | 86 (0.09%) of 97,122 | 9.3% | equal to the RTL (`make check-eco` and sign-off's equiv) | SIGNOFF PASS (r13, release bars) |
| trial at 870 ps, not a round | r10 | +0.43 ps at 870 ps (OpenSTA), from -16.1 | 0, from -343 ps | not timed | 859 (0.88%) | | 10.0% | equal to the RTL (`make check-eco`) | not run |

No round failed. The trial showed how far the same method reaches: it closed a 16.1
ps miss at 870 ps on 53 endpoints.

From a clean clone of 19eddc9 with no `HOME`, CI passed all 15 steps in 21.4 minutes
(r21; 17.3 minutes at 45a659f in r17). It rebuilt the base to the released routed DEF
byte for byte, and took B0 through placement and spares, byte for byte B0's
signed-off placement, and through early sign-off.

CI builds the base from a clean clone, proves its netlist equal to the RTL, extracts
it with the flow's own rules, runs ECO round 1 at 892.9 ps on that extraction, and
checks the round against its caps and the RTL. It leaves both sign-off runs, the ECO
round on sign-off's parasitics and the hand-off to `make signoff`. From a clean clone of
d82d614 with no `HOME`, CI passed all 15 steps in 20.6 minutes (the aim is 30). On the flow's
own extraction the base reads +1.1 ps at 892.9 ps, so CI's round swaps 500 cells
(0.51%) where the round on sign-off's parasitics swaps 86.

## Known weaknesses

- B0 draws 234.7 mW on the workload at TT, 0.8 mW over the ECO revision (r20). Fewer
  hold cells, power recovery by the router and a lower setup aim were tried (best
  234.7 mW, r18), and the lowest of its layouts drew 234.5 mW (r20). Its clock tree of SLVT buffers of x12 and larger draws about 9 mW in the leaf
  buffers alone.
- B0's clock insertion (317.5 ps, aim 330) moved by up to 13 ps between placements that
  differed only in a setting that placement does not time (r16), and a placement with
  every port cell moved to its pin took it to 332.6 ps (r20). A change anywhere before
  the tree can take it over its aim.
- B0's routed rounds repair hold with 3 ps more uncertainty than the constraints, since
  sign-off read up to 2.4 ps less hold than the router's timer on routed trials (r18).
  354 of its 2,236 hold buffers are not needed (r20), most of them bought by that margin.
- B0's hold slack at FF is +0.6 ps (r21), at a tag RAM's write data pin of selector 9,
  against +7.2 ps in the base and the ECO revision. It meets the target of 0, with the
  least margin of the three.
- `make REVISION=b0 timer-agreement` fails: on the 20 worst setup
  endpoints at SS, all ingress registers, the router's timer reads up to 2.4 ps more
  slack than sign-off's (bound 2 ps; hold and the fast corner within 0.53 ps, r21). The
  timers agree on every delay. The SDC's reference register for the port delays is
  picked in each session as the one nearest the mean arrival, and the two sessions
  pick registers whose late arrivals differ by 2.4 ps. The flow's repairs therefore see
  the setup of B0's clk input ports 2.4 ps better than sign-off does; the hand-off SDC
  carries sign-off's arrivals.

- Mutant 9 survives: the acknowledge toggles cleared at the same clk edge as the end of
  the clk side's reset view instead of eight edges earlier. Without metastability, and
  with one cycle of late resolution, the hclk side sees no difference at any port; only a
  skew of two edges, which the crossing model excludes, would show it. Mutant 14 inverts
  the commit acknowledge toggle in its first synchronizer stage, which the receiving side
  compares with itself one edge later, so no output can change.
- The simulator has no metastability, and sign-off's design check refuses plusargs and
  `ifdef SYNTHESIS` in the RTL, so the bench cannot make a synchronizer resolve late.
  The crossing model (`make model`) covers that: every crossing bound of the interface
  specification holds with any synchronizer resolving one cycle late, and is tight at
  the model's ratio of two to three `clk` edges per `hclk` cycle (r14). Release 1.0's
  bound of 4 `hclk` cycles for CLK_IN_RESET fails when counted from `rst_n` falling
  (5 hold), so software that asserts `rst_n` must first see CLK_IN_RESET at 1
  (doc/integration.rst).
- The ingress input paths are the tightest of the design, since their registers take the
  OCV derate on the whole clock insertion delay and their hold is bought with setup by
  delay cells. At 892.9 ps the ECO cannot widen that window, and the base was built with
  the 33 ps between the clocks in hand for that reason (r08).
- The routed base needs 639 of its 6,512 hold buffers against a bar of 0 (r14), and
  1,195 of them, with 58 of its 2,086 delay cells, once the ingress endpoints are judged
  against their own bar of 7.4 ps (`make hold-removal` as it now stands, on the same
  layout). The released layouts keep the rest, which cost area and leakage but no
  timing. The router's last hold repair at global route added 3,974 of them at ends that
  already met hold. B0 repairs hold only on the routed layout, and needs 1,903 of its
  2,282 hold buffers and delay cells (r20).
- The Liberty views read up to 2.4 ps more hold slack than flat timing of the block, at
  `ahb_hwdata[20]`, which has 182.9 ps of hold slack at the slow corner and 81.3 ps at
  the fast one (r14). The views carry no derate on their delay arcs, so the chip must
  derate them as its own cells (doc/integration.rst).
- The released base was built with the router's timer reading gates whose inputs share
  one signal as switching together, up to 11.5 ps pessimistic on setup against sign-off
  on some paths (r14). Its repairs were driven by that reading. A new build may time
  those inputs one by one (`TIMER_INPUTS=separate`), which agrees with sign-off within
  0.27 ps on the ECO revision (r14, r21). B0 is built with it; the base and the ECO
  revision keep their released reading.
- Sign-off's drc has checked 394 of the die's 672 windows on the base and on the ECO
  revision over nine draws each (r14, r17), and seeds 9 to 11 drew 311 windows on each
  (r21), whose union with the earlier draws was not formed because their window tables
  were not kept. B0 has been checked on 333 windows over five draws (r21). The draws
  favour some windows, so up to 278 windows of the released revisions and 339 of B0's
  have never been run through the deck. Under seeds 1 to 7 the mutants
  left 15 survivors with no difference at the ports (a never-selected input, counter
  gates that add zero on extra edges, undefined read cycles and counter bits beyond 2^23
  events), listed in runs/r14-release-1.1-checks.rst.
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
make hold-census      # the hold buffers by chain and class of path, on the last sign-off's parasitics
make scan-shift       # a pattern shifted through every scan chain in simulation
make equiv            # the last netlist of the flow against the RTL
make equiv-planted    # the same job must reject a copy with one inverted gate
make xprop            # four-state reset check of the control outputs
make model            # the Murphi models (outside CI)
make signoff          # RTL to GDS, sign-off of the base, the ECO round, sign-off of the
                      # ECO revision, then every project check of both
make eco              # one timing ECO round at 892.9 ps on the routed base (ECO_ROUND=N for later ones)
make check-eco        # instances touched, RAMs, power grid, SLVT and equivalence of the ECO
make flow-parasitics  # the flow's own extraction of the routed base, for an ECO round in CI
make handoff          # GDS, LEF, Liberty, netlist, SPEF and standalone SDC of both revisions
make check-handoff    # the views read back, the SDC against sign-off's, the views against flat timing
make timer-agreement  # the router's timer against sign-off's on one revision (AGREEMENT_REVISION=eco; REVISION=b0 for B0)
make hold-removal     # each hold buffer timed without it, on sign-off's parasitics
make hold-removal-planted  # the census must count a buffer as needed once its partner is gone
make b0               # revision B0 from the base's netlist to GDS in build/b0 (REVISION=b0)
make signoff-b0       # B0's layout, its sign-off and every project check of B0
make REVISION=b0 check-scan-order  # B0's chains traced port to port, with their leaf changes
make REVISION=b0 spares-list       # the hand-off list of B0's spare cells
make REVISION=b0 check-floorplan-spares-planted  # the scan rules must fail on a renamed spare flop
```

The layout, check, census and hand-off targets take `REVISION=b0` for revision B0,
whose settings stand in their own block of the Makefile. `make signoff` runs `make signoff-b0` after the base and the
ECO revision.

`.ci/run` is what CI runs on every landing.
