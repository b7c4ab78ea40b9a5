Sign-off of the base after the closure work
===========================================

We cloned commit bc8a370 into an empty folder, with an empty build folder and no
``HOME``, and ran ``make signoff SIGNOFF_ARGS=--record``. The flow took 6 minutes
on eight threads, the sign-off 70 (4,184 s), and the project checks and hand-off views
the rest. The layout is the one that ``make route`` gives in the work tree, byte for
byte in its DEF. The run gave SIGNOFF PASS with the outline goals of the locked limits
among the nine goals, and every project check passed.

A first run of the same kind on b34c825 was stopped after 40 minutes, once its
electrical check had failed on 14 scan outputs with no port buffer (r08). Its other
checks up to then had passed.

Verdict
-------

::

   PASS  electrical   13 of 13 items passed, 869 s
   PASS  slack        36 of 36 items passed, 879 s
   PASS  power        4 of 4 items passed, 1772 s
   PASS  ir           2 of 2 items passed, 2277 s
   PASS  mutants      2 of 2 items passed, 3190 s
   PASS  drc          3 of 3 items passed, 3219 s
   PASS  clocks       16 of 16 items passed, 4182 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS daisy_lfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project checks that followed::

   PASS: 0 checks failed                               (check-floorplan)
   final: 8 items meet their bounds, 0 fail, 0 are pending      (check-slack)
   PASS: SLVT 9.3% of 97122 cells (at most 35%)        (check-vt)
   PASS: 0 checks failed                               (check-clocks, RAM lead 5.0 and 2.2 ps)
   SCAN SHIFT PASS                                     (21235 flops on 16 chains)
   equiv: EQUAL (exit 0): proved after 21 s of 300
   XPROP PASS

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r07
     - r09
   * - setup WNS, func, SS
     - +32.1 ps
     - +31.3 ps
   * - hold WNS, func and shift, FF
     - +6.2 ps
     - +7.2 ps
   * - setup WNS, shift, SS
     - +3,878 ps
     - +3,853 ps
   * - port register skew, clk, SS
     - 26.2 ps (at most 46.3)
     - 26.3 ps
   * - clk latency, skew and slew
     - 361.6 ps, 48.3 ps, 35.8 ps
     - 362.4 ps, 52.5 ps, 41.7 ps
   * - power on the workload, TT (estimate)
     - 237.4 mW, 170.2 in the RAMs
     - 229.0 mW, 170.1 in the RAMs
   * - leakage, TT
     - 3.35 mW
     - 3.24 mW
   * - static IR drop
     - 1.27%
     - 1.30% (9.1 mV)
   * - cells placed, utilization
     - 116,816, 67.1%
     - 97,122, 64.0%
   * - standard cell area (sign-off)
     - 16,904 um2
     - 14,918 um2
   * - wire length, vias
     - 1.389 m, 1,307,635
     - 1.335 m, 1,171,792
   * - die
     - 207.144 x 310.770 um, 64,374.1 um2
     - the same
   * - DRC, router, LVS
     - 0, 0, clean
     - 0 (91,182 markers in the stock classes), 0, clean
   * - mutants, all and control logic
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.7%, 99.6%
     - 99.7%, 99.6%

The setup margin at the base clock stays about where it was, now with 33 ps kept by the
repairs for the ECO clock instead of a timer that read 50 ps too low. The worst path is
again an ingress input. Five endpoints lie within 33 ps of failing at 925.9 ps (r10).
``runs/signoff.csv`` holds the figures this run recorded, as the sign-off command wrote
them.

What this run does not cover
----------------------------

- The ECO revision, which r10 and r11 cover.
- The hand-off views were built and read back by this run on the r09 layout, but not yet
  compared with flat timing of the block.
