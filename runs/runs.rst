Runs
====

One row per run that decided something. Slack figures are at the slow corner with 5% OCV
and the uncertainties of the specification; hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 3e8ff31
     - synthesis
     - -106 (ideal, before repair)
     - -19,892 (ideal, before repair)
     - not run
     - not run
     - not run
     - 35,956
     - r01-first-synthesis.rst
   * - r02a
     - 3e8ff31
     - placement, synthesis at default effort
     - -145
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - r02-first-placement.rst
   * - r02
     - 3e8ff31
     - placement
     - +17.8
     - 0
     - not run
     - not run
     - not run
     - 39,712
     - r02-first-placement.rst
   * - r03a
     - cc6a026
     - placement (CI from a clean clone)
     - -336.8
     - -336.8
     - not run
     - not run
     - not run
     - not kept
     - r03-weak-adder.rst
   * - r03
     - 8f6d160
     - placement
     - +16.6
     - 0
     - not run
     - not run
     - not run
     - not kept
     - r03-weak-adder.rst
   * - r04
     - 8f6d160
     - placement with ingress fences
     - -122.7
     - -748
     - not timed
     - not run
     - not run
     - 39,954
     - r04-first-route.rst
   * - r04
     - 8f6d160
     - clock tree
     - -64.4
     - -7,692
     - -8.4
     - not run
     - not run
     - not kept
     - r04-first-route.rst
   * - r04
     - 8f6d160
     - global route
     - -69.4
     - -21,204
     - -0.7
     - 0 edges
     - not run
     - not kept
     - r04-first-route.rst
   * - r04
     - 8f6d160
     - detailed route, fill, GDS
     - -102.2
     - -3,912
     - -11.4
     - 0 edges
     - 0
     - 42,452
     - r04-first-route.rst
   * - r05
     - 8f6d160
     - clock tree
     - -117.1
     - -31,143
     - -6.5
     - not run
     - not run
     - not kept
     - r05-route-repair.rst
   * - r05
     - 8f6d160
     - global route
     - -199.2
     - -201,044
     - 0.0
     - 0 edges
     - not run
     - not kept
     - r05-route-repair.rst
   * - r05
     - 8f6d160
     - detailed route, four repair rounds, fill, GDS
     - -21.4
     - -711
     - -1.1
     - 0 edges
     - 0
     - not kept
     - r05-route-repair.rst
   * - r06
     - 3e8ff31
     - full sign-off of the r05 layout, both modes, SS, TT and FF
     - +32.1 (sign-off)
     - 0 (sign-off)
     - +6.2 (sign-off)
     - 0 edges
     - 0
     - 42,185
     - r06-first-signoff.rst
   * - r07
     - 3e8ff31
     - ``make signoff`` from a clean checkout of 5c9eca3: flow to GDS, SIGNOFF PASS
     - +32.1 (sign-off), -21.4 (flow)
     - 0 (sign-off)
     - +6.2 (sign-off), -1.1 (flow)
     - 0 edges
     - 0
     - 42,185
     - r07-clean-signoff.rst

   * - x1
     - 3e8ff31
     - global route, timer reading as sign-off, delay cells, input lead 20 ps
     - +8.4 (flow)
     - 0
     - +5.8 (flow)
     - 0 edges
     - not run
     - 40,535
     - r08-hold-and-timer.rst
   * - x2
     - 3e8ff31
     - GDS, as x1 with input lead 0
     - +0.6 (flow); -20.4 at 892.9 ps
     - 0; -1,386 at 892.9 ps
     - +8.7 (flow)
     - 0 edges
     - 0
     - 40,308
     - r08-hold-and-timer.rst
   * - x3
     - 3e8ff31
     - GDS, as x2 with a setup margin of 25 ps
     - +31.1 (flow); +2.0 at 892.9 ps
     - 0
     - +0.1 (flow)
     - 0 edges
     - 0
     - 40,393
     - r08-hold-and-timer.rst
   * - x4, r08
     - 3e8ff31
     - GDS, as x2 with a setup margin of 33 ps (b34c825)
     - +23.1 (flow); +7.0 at 892.9 ps
     - 0
     - +8.0 (flow)
     - 0 edges
     - 0
     - 40,520
     - r08-hold-and-timer.rst
   * - x5
     - 3e8ff31
     - global route, as x4 with the RAM clocks asked 30 ps early
     - -5.3 (flow)
     - -88 (flow)
     - -4.5 (flow)
     - 0 edges
     - not run
     - 40,676
     - r08-hold-and-timer.rst
   * - r09
     - 3e8ff31
     - ``make signoff`` from a clean checkout of bc8a370: flow to GDS, SIGNOFF PASS
     - +31.3 (sign-off), +28.6 (flow)
     - 0 (sign-off)
     - +7.2 (sign-off), +7.3 (flow)
     - 0 edges
     - 0
     - 40,469
     - r09-closure-signoff.rst
   * - r10
     - 3e8ff31
     - ECO round 1 at 892.9 ps on r09: 86 threshold swaps; a trial round at 870 ps
     - +6.8 before, +11.2 after, at 892.9 ps (OpenSTA, sign-off SPEF)
     - 0
     - +7.2 (r09)
     - 0 edges
     - 0
     - 40,469
     - r10-eco-headroom.rst

   * - r11
     - 3e8ff31
     - full sign-off of ECO round 1 at 892.9 ps (60c4a03): 29 checks pass, record has no row yet
     - +11.2 (sign-off, 892.9 ps)
     - 0 (sign-off)
     - +7.2 (sign-off)
     - 0 edges
     - 0
     - 40,469
     - r11-eco-signoff.rst
   * - r12
     - 3e8ff31
     - full sign-off of ECO round 1 with ``--record`` (f997dba): 29 checks pass, figures recorded
     - +11.2 (sign-off, 892.9 ps)
     - 0 (sign-off)
     - +7.2 (sign-off)
     - 0 edges
     - 0
     - 40,469
     - r12-eco-record.rst
   * - r13
     - 3e8ff31
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of c45daf2: both revisions SIGNOFF PASS with the release bars
     - +31.3 (base), +11.2 (ECO, 892.9 ps)
     - 0 (sign-off)
     - +7.2 (sign-off, both)
     - 0 edges
     - 0
     - 40,469
     - r13-release.rst
   * - r14
     - 3e8ff31
     - ``make signoff`` at 3c9409f, then the views, the timer comparison, the crossing model, the hold-buffer census and sign-off's drc and mutants under further seeds on that build: both revisions SIGNOFF PASS, views within 5 ps of flat timing
     - +31.3 (base), +11.2 (ECO, 892.9 ps)
     - 0 (sign-off)
     - +7.2 (sign-off, both)
     - 0 edges
     - 0
     - 40,469
     - r14-release-1.1-checks.rst
   * - r15
     - 3e8ff31
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 61c5902: both revisions SIGNOFF PASS with the release bars (lock not applicable outside the work tree), every project check passed, views within 5 ps
     - +31.3 (base), +11.2 (ECO, 892.9 ps)
     - 0 (sign-off)
     - +7.2 (sign-off, both)
     - 0 edges
     - 0
     - 40,469
     - r15-release-1.1.rst
   * - r16
     - 3e8ff31
     - revision B0 at 892.9 ps, clock tree trials from B0's placement, some routed (flow figures)
     - +6.1 to +25.4 (flow, routed trials)
     - 0 (flow, routed trials)
     - +0.1 to +4.7 (flow)
     - 0 edges
     - 0
     - not kept
     - r16-b0-clock-tree.rst
   * - r17
     - 3e8ff31
     - revision B0 routed (``make b0``) and signed off: every check but record passed, the record run passed, then SIGNOFF PASS with the release bars, 30 checks
     - +8.0 (sign-off, 892.9 ps)
     - 0 (sign-off)
     - +8.1 (sign-off)
     - 0 edges
     - 0
     - 14,923 (cells, sign-off)
     - r17-b0.rst
   * - r18
     - 3e8ff31
     - revision B0 trials A2 to A9 (A4 stopped at global route), A2, A3, A5 and A7 timed by sign-off (``--only timing``), A3, A7 and A9 powered; the committed settings (A7) then recorded (``--record --only slack,placement,routing,power``)
     - +31.1 (sign-off, A7)
     - 0 (sign-off, A7)
     - +1.4 (sign-off, A7)
     - 0 edges
     - 0
     - 14,877 (cells, sign-off, A7)
     - r18-b0-hold-repair.rst
   * - r19
     - 3e8ff31
     - release 2.0: clean-checkout ``make signoff SIGNOFF_ARGS=--release`` of 567fa41; base, ECO revision and B0 SIGNOFF PASS; B0's check-handoff failed
     - +31.3 base, +11.2 ECO, +31.1 B0
     - 0
     - +7.2 base and ECO, +1.4 B0
     - 0 edges
     - 0
     - 14,877 (B0 cells, sign-off)
     - r19-release-2.0.rst
   * - r20
     - 3e8ff31
     - revision B0 trials P1 to P3 and Q1, Q2 with buffers at the input pins, P3, Q1 and Q2 timed by sign-off with their hand-off views; Q2 (committed) recorded (``--record --only slack,placement,routing,power``)
     - +27.1 (sign-off, Q2)
     - 0 (sign-off, Q2)
     - +0.6 (sign-off, Q2)
     - 0 edges
     - 0
     - 14,844 (cells, sign-off, Q2)
     - r20-b0-port-buffers.rst
   * - r21
     - 3e8ff31
     - release 2.0: clean-checkout ``make signoff SIGNOFF_ARGS=--release`` of f555133; base, ECO revision and B0 SIGNOFF PASS and every project check passed; B0's timer agreement; drc seeds
     - +31.3 base, +11.2 ECO, +27.1 B0
     - 0
     - +7.2 base and ECO, +0.6 B0
     - 0 edges
     - 0
     - 14,844 (B0 cells, sign-off)
     - r21-release-2.0-b0.rst

``signoff.csv`` holds the figures that the sign-off command recorded, as it wrote them:
those of the base in r09 (``make signoff SIGNOFF_ARGS=--record``) and those of the ECO
revision in r12. Later sign-off runs are
held to within 2% of them.

ECO rounds
----------

The ECO revision at 892.9 ps, round by round. Setup is at the slow corner and hold at
the fast corner, both on sign-off's parasitics. Instances touched count every added,
removed, resized, swapped or moved instance against the 97,146 of the base (taps,
fill and decaps left out).

.. list-table::
   :header-rows: 1

   * - round
     - runs
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - touched in the round
     - touched in total
     - SLVT
     - equivalence
     - sign-off
   * - base
     - r10
     - +6.8 (OpenSTA)
     - 0
     - +7.2
     - none
     - none
     - 9.3%
     - equal to the RTL (r09)
     - not a revision
   * - 1
     - r10, r11, r12, r13
     - +11.2
     - 0
     - +7.2
     - 86 (0.09%)
     - 86 (0.09%)
     - 9.3%
     - equal to the RTL (check-eco and sign-off's equiv)
     - SIGNOFF PASS with the release bars (r13)
   * - trial at 870 ps, not a round
     - r10
     - +0.43 at 870 ps, from -16.1
     - 0, from -343
     - not timed
     - 859 (0.88%)
     - not applicable
     - 10.0%
     - equal to the RTL (check-eco)
     - not run

No round failed, and one round was enough.
