Headroom for the ECO clock, and the first ECO round
===================================================

The second stepping runs clk at 892.9 ps, 33 ps under the base's 925.9 ps, and is
reached by timing ECO rounds on the routed base with its clock tree, RAMs, pins and
power grid frozen. The rounds may resize, swap thresholds, buffer and move cells, and
touch at most 6% of the base's instances over all rounds. We timed each base at the ECO
clock before choosing what the base itself must change.

How the bases were timed
------------------------

``flow/explore_timing.tcl`` times a routed DEF in OpenSTA (openroad) with the SPEF that
its sign-off run extracted, the functional mode of the SDC and the clock period of
``CLK_PERIOD_PS``, and writes every endpoint under a slack with the instances on its
data path. ``scripts/timing_classes.py`` sorts them by class of path and by unit. On the
r07 layout at 925.9 ps it gave +32.09 ps, as sign-off did (+32.1 ps). The ECO
configuration (``signoff/daisy_lfe_eco.toml``, with ``designs/daisy_lfe_eco.json``) sets
the SDC's period to 892.9 ps, keeps the locked uncertainties and the port budgets as
shares of the period, and freezes ports, pins, pin order, outline, clock tree and logic
against the routed base. Given the base's 925.9 ps it fails its own clock target, as it
should.

Results
-------

.. list-table::
   :header-rows: 1

   * - base
     - timer
     - WNS at 892.9 ps
     - failing endpoints
     - endpoints under 33 ps at 892.9 ps
   * - r07 (5c9eca3)
     - OpenSTA, sign-off SPEF
     - +20.5 ps
     - 0
     - 141, all ingress inputs, 764 instances on their paths
   * - x2 (no setup margin, r08)
     - router, own extraction
     - -20.4 ps, TNS -1,386 ps
     - 286: 257 ingress inputs, 27 in the selectors, 2 others
     - not counted
   * - bc8a370 (r09)
     - OpenSTA, sign-off SPEF
     - +6.8 ps
     - 0
     - 770: 658 ingress inputs (worst +19.8 ps), 112 register to register (worst
       +6.8 ps, 109 of them the selectors' boundary compares), 5,287 instances on their
       paths
   * - bc8a370 (r09)
     - router, own extraction
     - -0.1 ps
     - 1 (a selector boundary compare)
     - not counted

The r07 base met the ECO clock because its repairs aimed at a timer that read 50 ps
worse than sign-off (r08). Once the timer was corrected (x2), the design met the base
clock with nothing in hand, and the ECO clock failed on the ingress input paths above
all. Their window is set by the clock arrival of the port registers, which the ECO may
not touch, and their hold is bought with delay cells that also cost setup.

At the base clock the same timer reads +31.3 ps on bc8a370, and 5 endpoints, all
ingress inputs, lie within 33 ps of failing. The 770 endpoints within 33 ps at the ECO
clock carry 5,287 instances on their paths, 91% of the ECO's cap of 5,827, so a round
must choose its cells, not take whole paths, once the misses grow.

On r07 the worst ingress path at 892.9 ps had 312.5 ps of budget less 27.8 ps of
uncertainty. The clock took 72.4 ps of it: 24 ps because its register was clocked ahead
of the mean (the input lead of then), and about 48 ps for the early and late derates on
two insertion delays that share no path. Setup time took 34 ps and the data 158 ps, of
which 29.5 ps was the port's drive, 21 ps a hold buffer, 28 ps the input buffer and 78 ps
four gates of skid logic. Only the base can change the first part.

The configuration fails as it should when given the base's constraints (a scratch copy
with ``CLK_PERIOD_PS`` at 925.9)::

   fail target/clk: 0.9259 ns (at most 0.8929), the shortest period of any mode, against the design's target_ns

The locked entry for clk comes first, so it binds the period check, and the design's
``target_ns`` of 0.8929 is what holds the SDC to 892.9 ps. The port budgets are shares
of the SDC's own period and so follow it; no run has shown a budget below its share at
892.9 ps failing.

What the base now does for the ECO
----------------------------------

- The port registers are built at the mean clock arrival that the port budgets count
  from, with no early lead (``INPUT_REGISTER_LEAD`` 0, r08).
- Every repair keeps 33 ps of setup in hand (``SETUP_MARGIN``), for 2.2% more cells.
- The RAM clocks are not asked to lead: a 30 ps lead delayed the rest of the tree by
  55 ps (x5, r08).
- The scan chains stay ordered by clock leaf, and their port buffers now survive the
  reorder (bc8a370).
- The ingress fences and the west pin order are as before. With the margin, the ingress
  paths meet the ECO clock, so we left the placement of the skid registers alone.

Round 1
-------

``make eco`` ran round 1 on the routed base of bc8a370 with the parasitics of its
sign-off run. No endpoint missed at 892.9 ps (WNS +6.8 ps). A round aimed at zero would
have changed nothing, and the sign-off command refuses a [frozen] start that is the final
layout itself, so a round takes on every endpoint under 10 ps, about 1% of the period
(``ECO_SETUP_TARGET``, 60c4a03). Five endpoints lay under it, all selector boundary
compares. ``scripts/eco_choose.py`` moved the 86 cells on their paths one threshold
faster and left 33 that were SLVT already; ``flow/eco_round.tcl`` swapped them in place,
with no cell moved and no wire changed.

.. list-table::
   :header-rows: 1

   * - round
     - WNS at 892.9 ps, SS (OpenSTA)
     - TNS
     - hold WNS, FF
     - instances touched (round, total)
     - SLVT
     - equivalence
     - sign-off
   * - base (r09)
     - +6.8 ps
     - 0
     - +7.2 ps
     - 0, 0
     - 9.3%
     - equal (r09)
     - not run at 892.9 ps
   * - 1
     - +11.2 ps
     - 0
     - +7.2 ps
     - 86, 86 (0.09% of 97,146)
     - 9.3%
     - equal, 30 s
     - 29 checks pass; record has no row yet (r11)

The round's WNS is OpenSTA on the base's sign-off SPEF, which the swaps leave valid since
no wire changes. ``make check-eco`` passed: 86 of 97,146 instances touched, the 24 RAMs
in place, the power grid unchanged, SLVT 9.3%, and the round's netlist proved equal to
the RTL.

To see that a round does its work, we ran one at 870.0 ps on the same base, in a folder
of its own (a trial, not a target). There 53 endpoints missed by up to 16.1 ps (TNS
-343 ps), all but three of them the selectors' boundary compares. The round moved the
859 cells on their paths one threshold faster (0.88% of the instances, SLVT 9.3% to
10.0%). It left 7 cells on paths with under 10 ps of hold at the fast corner and 260
already at SLVT alone. OpenSTA on the base's SPEF, which the swaps leave valid since no
wire changes, then read +0.43 ps with no failing endpoint, and ``make check-eco`` passed on it (859 of
97,146 instances touched, proved equal to the RTL in 20 s).

Open
----

- The router's timer, on the sign-off SPEF, read the 870 ps trial at -9.0 ps where
  OpenSTA read +0.43 ps, and the base at 892.9 ps at +12.6 ps where OpenSTA read
  +6.8 ps. On r07 at 925.9 ps the two agreed to 0.1 ps. We have not found the cause, so
  the rounds choose their endpoints with OpenSTA alone, and the ECO's sign-off run
  decides.
- Rounds after the first need the sign-off parasitics of the round before, which only a
  sign-off run of the ECO configuration gives. ``make signoff`` does not yet run the ECO.
