Release 2.0 sign-off with B0's port buffers
===========================================

We ran ``make signoff SIGNOFF_ARGS=--release CPUS=0-14`` (eight threads) from a clean
clone of f555133 with an empty build folder, on a machine that had no earlier build. It
synthesized the RTL, built the base to GDS, signed it off, ran ECO round 1 on the base's
sign-off parasitics, signed off the ECO revision, ran the project checks of both and
their hand-off, and then built B0 with the buffers at its input pins (r20), signed it off
and ran its project checks, census and hand-off. Every sign-off run held the release
bars. The run took 9,772 s (2 h 43 min) and every step passed::

   SIGNOFF PASS daisy_lfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS daisy_lfe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS daisy_lfe_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   b0 views: PASS (at most 5.0 ps above and 5.0 ps below)
   signoff-b0: every step passed
   signoff: every step passed

The clone stood outside the folder of the locked limits, so sign-off's lock check was
not applicable there. ``signoff run CONFIG --only lock`` in the project's work tree,
whose locked files are those of f555133, passed for all three configurations (3 of 3,
2 of 2 and 2 of 2 items).

The base's routed DEF is that of releases 1.0 and 1.1 byte for byte (SHA-256
90eeb13ff48b82e7...), and the ECO revision's too (00e64528d031be1d...). B0's routed DEF
is a3681c128a3d3a9b... Its recorded figures (cell area, wire length, setup, hold and
power) equal those that r20 wrote into runs/signoff.csv from trial Q2, and the record
check passed 18 of 18 items on each of the three configurations.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - figure
     - base, 925.9 ps
     - ECO revision, 892.9 ps
     - B0, 892.9 ps
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks, [frozen] included
   * - setup WNS, func, SS
     - +31.3 ps
     - +11.2 ps
     - +27.1 ps
   * - hold WNS, FF
     - +7.2 ps
     - +7.2 ps
     - +0.6 ps
   * - ingress inputs, setup SS and hold FF, flat timing with the hand-off SDC
     -
     - +19.8 ps and +7.4 ps
     - +27.1 ps and +8.3 ps
   * - power on the workload, TT
     - 229.0 mW
     - 233.9 mW
     - 234.7 mW
   * - static IR drop
     - 1.30% (9.1 mV)
     - 1.34% (9.4 mV)
     - 1.76% (12.3 mV)
   * - port register skew
     - 26.3 ps
     - 26.3 ps
     - 12.7 ps
   * - latest clk register or RAM clock pin, SS
     - 386.3 ps
     - 386.3 ps
     - 317.5 ps (mean 297.5)
   * - routed instances, RAMs, taps and fill left out
     - 97,122
     - 97,122
     - 92,991, 1,020 spare cells among them
   * - SLVT (``make check-vt``)
     - 9.3%
     - 9.3%
     - 9.6% (8,953 cells)
   * - views against flat timing
     - within 2.8 ps
     - within 2.8 ps
     - within 0.75 ps

.. image:: images/b0_r21_final_units.png
   :width: 480
   :alt: B0 as released, cells coloured by unit

The picture is B0's routed DEF from this run, every cell coloured by its unit, drawn
by ``flow/units_image.py`` as the Makefile's ``final_units.png`` rule does.

B0's ingress row is the worst slack of the ``ing_`` ports in flat timing with B0's
hand-off SDC (``build/b0/handoff/work/func_CORNER.handoff.tsv``). Its hand-off constraints
agree with sign-off's within 0.001 ps.

B0's project checks all passed: floorplan, scan order (16 chains, 961 clock-leaf
changes), the planted spare flop (the scan rule failed on it, as it must), the spares
list (85 groups, 1,020 cells), slack, SLVT, clocks, scan shift through all 16 chains
(21,235 flops, 1,637 cycles), equivalence to the RTL (proved in 16 s), the census and
the hand-off::

   PASS  clk insertion delay at slow        mean 297.5 ps, latest 317.5 ps (at most 330)
   PASS  clk register skew at slow          40.6 ps over 20884 registers (at most 60)
   PASS  RAM clock spread at slow           30.9 ps over 24 RAMs, mean 293.2 ps
   target, at most 20% of the hold buffers and delay cells not needed: 379 of 2282 (16.6%) not needed, PASS
   b0 views: slow     setup  2187 ports, largest difference   -0.7499 ps at preq_key[336]
   b0 views: slow     hold   2187 ports, largest difference   -0.7313 ps at preq_key[261]
   b0 views: fast     hold   2187 ports, largest difference   -0.4761 ps at preq_key[4]

``make REVISION=b0 check-handoff`` also read every view back and held B0's LEF equal to
the base's in every pin, the M9 supply pins included. B0's power, 234.7 mW against an
aim below 233.9 mW, is not a check of sign-off's, and stays in signoff/pending
(``b0_power``).

The router's timer against sign-off's on B0
-------------------------------------------

``make REVISION=b0 AGREEMENT_REVISION=b0 timer-agreement`` (new after f555133, where
the agreement took the base and the ECO revision alone; the revision now follows
``REVISION``, and one that does not match the build folder stops make, as it did for
``make REVISION=b0 AGREEMENT_REVISION=eco timer-agreement``) timed the release run's B0
on its sign-off parasitics with B0's own setting, the inputs of each gate timed one by
one. It took 148 s on eight cores and failed on setup at SS::

   FAIL  setup_SS: worst slack 27.102 ps by sign-off's timer, 29.487 ps under test (+2.385)
         setup_SS: 20 endpoints compared, largest difference 2.391 ps (bound 2.0 ps)
   PASS  hold_SS: worst slack 19.952 ps by sign-off's timer, 19.962 ps under test (+0.010)
   PASS  setup_FF: worst slack 152.113 ps by sign-off's timer, 153.044 ps under test (+0.931)
   PASS  hold_FF: worst slack 0.620 ps by sign-off's timer, 0.793 ps under test (+0.173)
   FAIL: 21 differences over 2.0 ps

The 20 worst setup endpoints at SS are all ingress registers, fed from ``ing_key`` and
``ing_tag``. Along the worst path both timers agree arc for arc; the whole difference
is the input delay, which counts from the clock arrival at a reference register::

   point                    sign-off    router's timer
   input external delay     907.802     905.408
   ...D of lookup_key[6]   1100.010    1097.629

The SDC takes that register from sign-off's SDC procedure ``at_mean_arrival``, which picks the
register whose arrival, midway between early and late, lies nearest the mean. The two
sessions picked different registers, whose midway arrivals differ by 0.01 ps but whose
late arrivals differ by 2.4 ps. Both timers read the two registers' clock pins within
0.06 ps of each other (one session of each on the same files)::

   register clock pin                                          late, sign-off / router   early, sign-off / router
   g_selector[10].u_ingress.skid_tag_q[3] (sign-off's pick)    327.417 / 327.361         279.181 / 279.172
   g_selector[8].u_selector...entry_q[41] (the router's pick)  325.010 / 325.023         281.614 / 281.603

So the timers agree on delay; the flow's sessions take a reference register with a
late arrival 2.4 ps earlier than sign-off's, and read every input port's setup 2.4 ps
better than sign-off does. On the ECO revision, timed the same way in this run
(``make AGREEMENT_REVISION=eco timer-agreement``, PASS, largest difference 0.27 ps
among the worst 20), the 318 ingress endpoints among the 400 worst differ by 0.13 to
0.21 ps. B0 still meets its ingress aim at sign-off (+27.1 ps against above +19.8 ps),
and the hand-off SDC carries sign-off's reference arrivals, so the chip is not
affected. This is listed as a known weakness; no change was made.

Sign-off's drc under further seeds
----------------------------------

On cores left idle by the release run and after it, we ran ``signoff run CONFIG --only
drc --seed N -j 2 --out SEEDS/REVISION_sN`` in the release clone, on the layouts above,
and ``scripts/drc_windows.py`` placed each streamed window on the die. Every draw
passed, with no marker beyond the stock classes. Each run took 36 to 44 minutes on two
cores. The base and the ECO revision took seeds 9 to 11, which no earlier run had
drawn, and B0 seeds 1 to 4:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - draw
     - base, new
     - base, covered
     - ECO, new
     - ECO, covered
     - B0, new
     - B0, covered
   * - default (the release run)
     - 135
     - 135
     - 135
     - 135
     - 135
     - 135
   * - seed 1
     -
     -
     -
     -
     - 74
     - 209
   * - seed 2
     -
     -
     -
     -
     - 58
     - 267
   * - seed 3
     -
     -
     -
     -
     - 34
     - 301
   * - seed 4
     -
     -
     -
     -
     - 32
     - 333
   * - seed 9
     - 84
     - 219
     - 84
     - 219
     -
     -
   * - seed 10
     - 54
     - 273
     - 54
     - 273
     -
     -
   * - seed 11
     - 38
     - 311
     - 38
     - 311
     -
     -

So B0 has been checked on 333 of the die's 672 windows (49.6%), against 135 before.
For a given seed the base and the ECO revision drew the same windows, and B0's seeds 1
to 4 added nearly the counts that the same seeds added on the base in r14 (74, 59, 35,
31). The windows of the draws in r14 and r17 (default and seeds 1 to 8, 394 windows on
each released revision) were counted but not kept, so the union of those with seeds 9
to 11 cannot be formed from the files here; it is at least 394. The tables are
``runs/r21-drc-windows-REVISION.txt`` and the maps, one letter a window, north row
first, ``runs/r21-drc-map-REVISION.txt``, both written by ``scripts/drc_windows.py``,
which now heads them so.

CI
--

``.ci/run`` from a clean clone of 19eddc9 (this record's first commit) with an empty
``HOME`` passed all 15 steps in 1,284 s (21.4 minutes, aim 30)::

   --- flow through detailed routing and GDS: passed in 204 s
   --- early sign-off of the base's and B0's placed designs: passed in 643 s
   --- ECO round 1 at 892.9 ps: passed in 383 s
   15 passed, 0 failed in 1284 s

Its base came out as the released routed DEF byte for byte (90eeb13ff48b82e7...), and
B0's floorplan, grid, scan, placed and spares DEFs equal those of the release run byte
for byte. The commit that adds this section changes records alone.

Not run
-------

- The mutants under further seeds.
