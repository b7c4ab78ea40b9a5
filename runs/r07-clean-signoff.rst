Sign-off of a clean checkout
============================

We cloned commit 5c9eca3 into an empty folder, with an empty build folder and an
empty ``HOME``, and ran ``make signoff SIGNOFF_ARGS=--record``. That builds the
design from the RTL to GDS, runs the whole sign-off in both modes at SS, TT and FF,
and then every project check. The whole target took 102 minutes on eight cores: 19
for the flow, 81 for the sign-off and 2 for the project checks.

The flow repeated r05 exactly: the same figures at every stage (-117.1 ps after the
tree, -199.2 ps at global route, -21.4 ps and -1.1 ps after the repair rounds on the
flow's own timer) and 116,816 cells. The sign-off figures equal those of r06.

Verdict
-------

::

   PASS  crossings    7 of 7 items passed, 475 s
   PASS  slack        36 of 36 items passed, 958 s
   PASS  power        4 of 4 items passed, 2703 s
   PASS  ir           2 of 2 items passed, 3130 s
   PASS  drc          3 of 3 items passed, 3740 s
   PASS  mutants      2 of 2 items passed, 3808 s
   PASS  clocks       16 of 16 items passed, 4882 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS daisy_lfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project checks that followed all passed::

   PASS: 0 checks failed                               (check-floorplan, 20 checks)
   final: 6 items meet their bounds, 0 fail, 2 are pending      (check-slack)
   PASS: SLVT 12.2% of 116816 cells (at most 35%)      (check-vt)
   PASS: 0 checks failed                               (check-clocks, 12 checks)
   SCAN SHIFT PASS                                     (21235 flops on 16 chains)
   equiv: final.v against the RTL, exit 0
   XPROP PASS
   signoff: every step passed

The two pending items of check-slack are the flow's own timing of the routed design,
-21.4 ps setup and -1.1 ps hold. OpenSTA reads +32.1 ps and +6.2 ps on the same
layout, as the sign-off run does. The router's timer is pessimistic by about 49 ps on
the worst ingress path with the same parasitics (tools/README.rst, section on the
timer), so these rows stay listed as the flow's figures and are not sign-off misses.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - setup WNS, func, SS
     - +32.1 ps (``ing_valid[4]`` into ``skid_valid_q``)
   * - hold WNS, func and shift, FF
     - +6.2 ps (a scan input)
   * - port register skew, clk, SS
     - 26.2 ps (at most 46.3)
   * - clk latency and skew, SS
     - 361.6 ps and 48.3 ps
   * - power on the workload, TT
     - 237.4 mW
   * - static IR drop
     - 1.27% (at most 3%)
   * - cells placed, utilization
     - 116,816 and 67.1%
   * - wire length
     - 1.389 m, none on M1, M8 or M9
   * - DRC, router, LVS
     - 0, 0, clean

``runs/signoff.csv`` holds the recorded figures that later sign-off runs are compared
with. It is written by the sign-off command in this run, and committed as written.

What this run does not cover
----------------------------

- The ECO revision at 892.9 ps, which has not been started.
- The hand-off views (``make handoff``), which came in a later commit and were built
  and checked on the r05 database only.
- The RAM timing, power and drop figures rest on the RAMs' typical-only views and
  the specification's power estimates.
