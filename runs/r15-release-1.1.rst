Release 1.1 sign-off of both revisions
======================================

We ran ``make signoff SIGNOFF_ARGS=--release THREADS=8 CPUS=0-7`` from a clean clone of
61c5902 with an empty build folder. It synthesized the RTL, built the base to GDS,
signed it off, ran ECO round 1 on the base's sign-off parasitics, signed off the ECO
revision, and ran the project checks of both, the views' comparison with flat timing at
5 ps either way included. Both sign-off runs held the release bars.

::

   SIGNOFF PASS daisy_lfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   eco_choose: 5 endpoints under 10 ps (worst 6.8 ps), 86 swaps; skipped hold 0, fastest 33, touched cap 0, SLVT cap 0
   SIGNOFF PASS daisy_lfe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco views: PASS (at most 5.0 ps above and 5.0 ps below)
   signoff: every step passed

The clone stood outside the folder that holds the locked limits, so sign-off's lock
check had nothing to compare ("there is no ../shared/lock, so nothing was compared")
and counted as not applicable. ``signoff run CONFIG --only lock`` in the project's own
work tree at the same commit passed for both configurations (2 of 2 and 1 of 1 items),
and the limits file is the same in both. Every other check ran.

The routed DEFs are equal byte for byte to those of release 1.0: a clean build of
c45daf2, the commit of release 1.0, gave the same base DEF (SHA-256 90eeb13ff48b82e7...),
and the ECO revision's DEF (00e64528d031be1d...) is that of r14, whose round chose the
same 86 swaps as r13. Every recorded figure matched runs/signoff.csv (``record``, 18 of
18 items in each run).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base, 925.9 ps
     - ECO revision, 892.9 ps
   * - verdict
     - SIGNOFF PASS, release bars, 28 checks
     - SIGNOFF PASS, release bars, 29 checks, [frozen] included
   * - setup WNS, func, SS
     - +31.3 ps (31.344)
     - +11.2 ps (11.197)
   * - hold WNS, FF
     - +7.2 ps (7.211)
     - +7.2 ps (7.211)
   * - power on the workload, TT
     - 229.0 mW
     - 233.9 mW
   * - mutants, default draw
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - bench, RTL and both netlists
     - every run passes, 7.55 lookups a cycle
     - the same at 892.9 ps

The bench of this commit holds the new checks of r14, so ``gatesim`` ran the longer
commit, resets and registers runs on both netlists from four starts each (the commit
run on the routed netlist takes about 220 s), and passed.

The run took 99 minutes, with sign-off's drc under further seeds running on
the other seven cores.

The project checks of both revisions passed: floorplan, slack, SLVT, clocks, scan
shift of both netlists, equivalence of both netlists to the RTL, xprop, check-eco with
the frozen figures, the hand-off views read back, the hand-off constraints within 0.001
ps of sign-off's, and the views within -2.7951 and +2.3774 ps of flat timing in both
revisions under the bound of 5 ps either way, the same figures as r14.

Not part of this run: ``make model``, ``make timer-agreement``, ``make hold-removal``
and sign-off's drc and mutants under other seeds. They ran on r14's build, whose
layouts are the same byte for byte, and their records are in r14.
