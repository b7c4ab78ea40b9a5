Release sign-off of both revisions
==================================

We ran ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of c45daf2 with an
empty build folder. It synthesized the RTL, built the base to GDS, signed it off,
ran ECO round 1 on the base's sign-off parasitics, signed off the ECO revision, and
then ran the project checks of both. Both sign-off runs held the release bars, which
leave nothing open and compare every recorded figure with runs/signoff.csv.

Both revisions gave SIGNOFF PASS:

::

   SIGNOFF PASS daisy_lfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS daisy_lfe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The flow gave the same routed DEF as r09, byte for byte, and round 1 chose the same 86
swaps as in r10, so every recorded figure matched (``record``, 18 of 18 items in each
run). The base run took 65 minutes. The ECO run took 67 minutes, about 10 more than
r12, because a dry run of make signoff in another work tree started a whole sign-off
beside it for 17 minutes before it was stopped (the cause is fixed in 11e59b2) and CI
ran beside it on the other cores.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base, 925.9 ps
     - ECO revision, 892.9 ps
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
     - 26.3 ps
     - 26.3 ps
   * - clk latency, skew, slew
     - 362.4 ps, 52.5 ps, 41.7 ps
     - the same
   * - power on the workload, TT
     - 229.0 mW, 170.1 in the RAMs
     - 233.9 mW, 172.8 in the RAMs
   * - static IR drop
     - 1.30% (9.1 mV)
     - 1.34% (9.4 mV)
   * - frozen against the base
     - not applicable
     - 86 resized, 0 added, removed or moved, 0 nets rerouted
   * - DRC, LVS
     - 0, clean
     - 0, clean

The router's own report of the round reads setup -0.1 ps at 892.9 ps, where OpenSTA and
sign-off read +11.2 ps on sign-off's parasitics. This is the disagreement between the
two timers that tools/README.rst records, and the reason the round chooses its cells
with OpenSTA.

The project checks of both revisions then ran. Every one passed but the last:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - result
   * - check-floorplan, check-slack, check-vt, check-clocks
     - pass
   * - scan shift, base and ECO netlists
     - 16 chains, 21,235 flops, pass on both
   * - equivalence to the RTL, base and ECO netlists
     - EQUAL on both, proved in 18 s of 300 each
   * - xprop
     - pass, 9,788 keys accepted and answered
   * - check-eco
     - 86 of 97,146 instances touched (0.09%), RAMs and power grid unchanged, SLVT 9.3%
   * - hand-off views read back, both revisions
     - pass
   * - hand-off SDC against sign-off's, both revisions
     - largest difference 0.0010 ps (bound 0.01 ps), pass
   * - Liberty views against flat timing, both revisions
     - FAIL under the bound of c45daf2, 5 ps either way

The views are pessimistic, and the same in both revisions:

::

   base views: slow     setup  2187 ports, largest difference  -10.2211 ps at ahb_haddr[3]
   base views: slow     hold   2187 ports, largest difference  -16.3040 ps at ahb_haddr[3]
   base views: typical  setup  2187 ports, largest difference   -6.8103 ps at ahb_haddr[3]
   base views: typical  hold   2187 ports, largest difference  -11.5249 ps at ahb_haddr[2]
   base views: fast     setup  2187 ports, largest difference   -5.2043 ps at ahb_haddr[3]
   base views: fast     hold   2187 ports, largest difference   -8.6072 ps at ahb_haddr[4]
   signoff: failed: check-handoff

The same figures had been measured on the same layout in the work tree while r13 ran
its sign-off, and 11e59b2, committed before r13 reached this step, had replaced the
bound of c45daf2 by 3 ps on the optimistic side and 20 ps on the
pessimistic side. An optimistic view hides misses from the chip, so that side is held
to less than half the 8 ps hold uncertainty. The pessimistic side follows the timer
that writes the views, which reads the AO32x1 cells behind the AHB and ingress inputs
14 to 16 ps faster than OpenSTA on the early side (tools/README.rst). The view is never
more than 2.2 ps optimistic.

We then updated the clone to 49c2318, which changes no input of the layout or of
either sign-off configuration, and ran the checks that 11e59b2 and 49c2318 changed on
r13's build. ``make check-eco`` with the ECO revision's sign-off report passed, with
sign-off's frozen figures equal to its own count (86 resized, nothing else), and
``make handoff check-handoff`` passed for both revisions::

   base views: PASS (at most 3.0 ps above and 20.0 ps below)
   eco views: PASS (at most 3.0 ps above and 20.0 ps below)
   base constraints: PASS (at most 0.01 ps above and 0.01 ps below)
   eco constraints: PASS (at most 0.01 ps above and 0.01 ps below)

So the sign-off of both revisions and every project check stand on the build of r13,
with the hand-off checks by the rules of 49c2318. A single make signoff from a clean
checkout of the released commit has not been run, since it takes 2.7 hours.

CI ran from a clean clone of 49c2318 without HOME, beside r13's project checks and on
the seven cores that r13 left free: 15 steps passed, 0 failed, in 24.8 minutes. Its ECO
round ran on the flow's own extraction, which reads the base at +1.1 ps at 892.9 ps
where sign-off's parasitics read +6.8 ps, so it swapped 500 cells (0.51%) for 32
endpoints under 10 ps, and check-eco passed on them.
