Revision B0: build and sign-off
===============================

We built revision B0 with ``make b0`` at commit 4e57331, from the base's
synthesized netlist (SHA-256 545721f60a0ef6fb..., the netlist of release 1.1) and
the settings of the revision B0 block of the Makefile, and signed it off with
``signoff run signoff/daisy_lfe_b0.toml -j 8 --release``. The layout took 2.1
minutes from the tree stage on, and the sign-off 34 minutes. Every check passed but
one::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for daisy_lfe_b0: run once with --record, and commit it
   SIGNOFF FAIL daisy_lfe_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record is written by a run of its own (``--record``, which the release bars
refuse), and the release run followed it on the same layout (39 minutes)::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS daisy_lfe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       4 of 4 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS daisy_lfe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The second run held the release bars. Its [frozen] check held B0's ports, pins, pin
order and outline to the base's routed DEF.

The routed B0, cells coloured by unit as in the README's picture of the base. The
spare groups are the small grey marks on their lattice, and the floorplan, the RAMs
and the fences are the base's:

.. image:: images/b0_final_units.png
   :width: 480

Figures
-------

The figures are sign-off's unless the row says otherwise, on the same layout in
every run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - B0 must reach
     - B0
     - ECO revision
   * - sign-off
     - SIGNOFF PASS with the release bars
     - SIGNOFF PASS with the release bars, 30 checks
     - SIGNOFF PASS (r15)
   * - setup WNS at SS, 892.9 ps
     - at least +11.2 ps
     - +8.0 ps, missed
     - +11.2 ps
   * - hold WNS at FF, both modes
     - at least 0
     - +8.1 ps
     - +7.2 ps
   * - ingress inputs, hand-off SDC
     - setup above +19.8 ps at SS, hold above +7.4 ps at FF
     - setup +8.0 ps, missed; hold +8.5 ps (sign-off's constraints, to which the hand-off SDC is held within 0.01 ps)
     - +19.8 ps and +7.4 ps
   * - clock insertion at SS, latest register or RAM clock pin
     - at most 330 ps (``make check-clocks``)
     - 327.1 ps (flow's extraction), mean 305.6 ps
     - latest 386.3 ps, mean 361.0 ps
   * - hold buffers and delay cells unneeded
     - at most a fifth (``make hold-removal``)
     - 4,370 of 5,664 (77.2%), missed
     - 7,345 of 8,598 (85.4%) on the base, by the same census
   * - routed instances, spares included
     - fewer than 97,122
     - 94,100
     - 97,122
   * - power on the workload at TT
     - below 233.9 mW
     - 235.1 mW, missed
     - 233.9 mW
   * - SLVT share
     - at most 35%
     - 9.4% (8,833 cells)
     - 9.3%
   * - static IR drop
     - at most 3% per rail
     - 1.37% (9.6 mV)
     - 1.34%
   * - port register skew
     - 5% of the period about the mean (44.6 ps)
     - 18.5 ps
     - 26.3 ps

Other figures: clk skew 48.4 ps over the registers, clock slew at most 41.8 ps,
shift-mode setup +3,815 ps, 0 router violations, 0 drc violations beyond the stock
classes, LVS clean with the RAMs as black boxes, mutants 28 of 30 (20 of 20 in
control logic), coverage 99.7% of lines and 99.6% of branches. The tree has
986 clock-leaf changes in its scan chains (``make REVISION=b0 check-scan-order``),
against 2,341 in the base by the same count.

Setup and the ingress inputs
----------------------------

The worst setup paths are ingress inputs, and so are the worst hold paths with the
ingress margin. On the committed layout an ingress register is clocked about 12 ps
before the reference register at the slow corner and about 17 ps after it at the
fast corner (r16), so every ingress bit pays hold with delay cells whose slow-corner
delay is 1.6 to 1.8 times their fast-corner delay. Three settings were tried for
that window, each routed:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - settings
     - global route setup (ps)
     - routed setup (ps, flow)
     - latest clock (ps)
   * - repairs at 15 ps, ingress margin 10 ps at every stage
     - -22.9, stopped
     - not routed
     -
   * - repairs at 25 ps, ingress margin 8 ps at every stage
     - -0.1, stopped
     - +2.3 (routed outside the flow)
     - 327.3
   * - repairs at 25 ps, ingress margin 8 ps, none at global route (committed)
     - -0.0
     - +6.1
     - 327.1

With a margin of 10 ps after placement, the same placement gave +25.4 ps at 332.2
ps (r16, y4). A margin chosen for its outcome would not stand as a setting of the
flow, and the 8 ps rests on the hand-off's bar.

The census
----------

``make REVISION=b0 hold-removal`` (11.5 minutes on two cores), in both modes at FF:

::

   hold buffers           3665    1258  34.3%        2407  65.7%
   delay cells            1999      36   1.8%        1963  98.2%
   together               5664    1294  22.8%        4370  77.2%
   hold buffers needed by stage: clock tree 1144 of 2202, global route 112 of 1006, routed repair 2 of 457
   delay cells needed by stage: placement 0 of 1738, clock tree 34 of 182, global route 2 of 50, routed repair 0 of 29
   target, at most 20% of the hold buffers and delay cells not needed: 4370 of 5664 (77.2%) not needed, FAIL

B0 has 3,665 hold buffers where the base has 6,512, and the hold margin of -0.1 ps
at global route left 1,006 there where the base took 4,089. The rest is unneeded
for three reasons:

- 1,738 delay cells were already in place after placement, where repair takes the
  freed delay cells as buffers. They serve no hold path, and a BUFx2 serves as well.
- The repairs before routing time hold on estimated wires, and most of their buffers
  are not needed on the extracted layout (1,058 of the tree stage's, 894 of global
  route's).
- The ingress bits are repaired to 8 ps above the others, and a delay cell is a
  coarse step, so a bit often ends with one cell more than the 7.4 ps bar needs.

One attempt was made (the -0.1 ps margin). Keeping the delay cells out of every
repair but hold, and repairing hold on the routed layout alone, are the next steps,
and were not tried.

Sign-off's drc under further seeds
----------------------------------

On idle cores beside B0's runs we ran ``signoff run CONFIG --only drc --seed N --out
build/seeds/REVISION_sN`` on the released layouts, as r14 did, and placed the windows
with ``scripts/drc_windows.py``. Every draw passed, with no marker beyond the stock
classes:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - draw
     - base, new windows
     - base, covered
     - ECO, new windows
     - ECO, covered
   * - default and seeds 1 to 7 (r14)
     -
     - 384
     -
     - 349
   * - ECO seed 3
     -
     -
     - 19
     - 368
   * - ECO seed 6
     -
     -
     - 16
     - 384
   * - base seed 8
     - 10
     - 394
     -
     -
   * - ECO seed 8
     -
     -
     - 10
     - 394

So 394 of the die's 672 windows (58.6%) have been checked on each released revision.
The seeds 9 were stopped before the landing. Each run took 37 to 41 minutes on two cores. B0's drc ran on the
default draw of 135 windows alone.

CI
--

``.ci/run`` from a clean clone of 45a659f with no ``HOME`` passed all 15 steps in
1,037 s (17.3 minutes, aim 30)::

   --- flow through detailed routing and GDS: passed in 213 s
   --- ECO round 1 at 892.9 ps: passed in 285 s
   15 passed, 0 failed in 1037 s

The clone's base came out as the released routed DEF byte for byte (SHA-256
90eeb13ff48b82e7...), and its early sign-off step took B0 through placement and its
spare cells to the same DEF as the signed-off B0 (3f0a3f7afb1ea0a5...) and passed
``signoff run --early`` on it (4 passed). B0's tree, routing and sign-off are left to
``make signoff-b0``.

Not run
-------

- B0's tree and routing from a clean checkout. The layout stages are deterministic
  (r08), and CI reproduced B0 up to its spares, but the routed B0 was built in the
  work tree only.
- The release run of release 2.0 (a clean-checkout ``make signoff
  SIGNOFF_ARGS=--release`` with B0 in it).
- ``make timer-agreement`` on B0.
