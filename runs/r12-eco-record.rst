Recorded sign-off of the ECO revision
=====================================

We ran the whole ECO configuration again with ``--record``
(``signoff run signoff/daisy_lfe_eco.toml -j 8 --record``) on the same round 1 as r11,
in the work tree of f997dba. The run took 56 minutes.

All 29 checks that judge the design passed again, with the same figures as r11. The
run wrote the 16 recorded figures of ``daisy_lfe_eco`` to runs/signoff.csv. The
``record`` item then failed only because the pending row for it was no longer needed,
and the command asks for that row to go::

   PASS  frozen       6 of 6 items passed, 748 s
   PASS  slack        36 of 36 items passed, 666 s
   PASS  ir           2 of 2 items passed, 2208 s
   PASS  drc          3 of 3 items passed, 2616 s
   PASS  mutants      2 of 2 items passed, 2630 s
   PASS  goals        9 of 9 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row daisy_lfe_eco:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL daisy_lfe_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

We removed the row, so signoff/pending is empty. The ECO revision is signed off only
once a run compares its figures with these and passes, which the next ``make signoff``
does.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - recorded figure
     - ECO round 1
   * - setup WNS, func, SS
     - +11.2 ps at 892.9 ps
   * - hold WNS, FF
     - +7.2 ps
   * - power on the workload, TT
     - 233.9 mW, 172.8 in the RAMs, 3.2 leakage
   * - static IR drop
     - 1.34% (9.4 mV)
   * - frozen against the base
     - 86 resized, 0 added, removed or moved, 0 nets rerouted
