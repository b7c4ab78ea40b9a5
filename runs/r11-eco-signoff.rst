First sign-off of the ECO revision
==================================

We ran the whole ECO configuration (``signoff run signoff/daisy_lfe_eco.toml -j 8``,
both modes, SS, TT and FF, clk at 892.9 ps) on round 1 of r10, in the work tree of
60c4a03 with the base of r09. The run took 65 minutes.

Every check passed but one, ``record``: runs/signoff.csv has no row for
``daisy_lfe_eco`` yet, and the command asks for one run with ``--record`` to make it.
As with the base (r06, then r07), that run comes next. Until then the item stands in
signoff/pending, so the revision is not signed off.

::

   PASS  frozen       6 of 6 items passed, 749 s
   PASS  electrical   13 of 13 items passed, 769 s
   PASS  slack        36 of 36 items passed, 796 s
   PASS  power        4 of 4 items passed, 2110 s
   PASS  ir           2 of 2 items passed, 2486 s
   PASS  mutants      2 of 2 items passed, 3151 s
   PASS  drc          3 of 3 items passed, 3337 s
   PASS  clocks       16 of 16 items passed, 3922 s
   PASS  sdc          21 of 21 items passed, 3925 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for daisy_lfe_eco: run once with --record, and commit it
   SIGNOFF FAIL daisy_lfe_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base (r09, 925.9 ps)
     - ECO round 1 (892.9 ps)
   * - setup WNS, func, SS
     - +31.3 ps
     - +11.2 ps
   * - hold WNS, FF
     - +7.2 ps
     - +7.2 ps
   * - setup WNS, shift, SS
     - +3,853 ps
     - +3,853 ps
   * - port register skew, clk, SS
     - 26.3 ps (at most 46.3)
     - 26.3 ps (at most 44.6)
   * - power on the workload, TT (estimate)
     - 229.0 mW
     - 233.9 mW, 172.8 in the RAMs
   * - static IR drop
     - 1.30%
     - 1.34% (9.4 mV)
   * - frozen against the base
     - not run
     - 86 cells resized, none added, removed or moved, no net rerouted
   * - DRC, LVS
     - 0, clean
     - 0, clean

OpenSTA on the base's SPEF had read +11.2 ps for round 1, as the sign-off run does on
its own extraction. The IR drop is the one the limit holds, since the RAM powers of the
specification are given at 1.12 GHz.
