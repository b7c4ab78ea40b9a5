Checks for release 1.1 on the rebuilt release 1.0
=================================================

We ran ``make signoff THREADS=8 CPUS=0-7`` at commit 3c9409f from an empty build
folder, without the release bars. It rebuilt the base, signed it off, ran ECO round 1,
signed off the ECO revision and ran every project check, in 106 minutes with other
runs beside it on the remaining cores:

::

   SIGNOFF PASS daisy_lfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco_choose: 5 endpoints under 10 ps (worst 6.8 ps), 86 swaps; skipped hold 0, fastest 33, touched cap 0, SLVT cap 0
   signoff: every step passed

Round 1 chose the same 86 swaps as release 1.0, and every sign-off figure equals
release 1.0's (r13). The routed DEFs have the SHA-256 sums 90eeb13ff48b82e7... (base)
and 00e64528d031be1d... (ECO revision). The checks below all read this build.

Timing views
------------

With the released scripts the views of both revisions read up to 16.3 ps pessimistic
on hold and 10.2 ps on setup (``ahb_haddr[3]``, slow corner), and passed only under
the bound of 3 ps above and 20 ps below. The router's timer writes the views, and by
default it times the inputs of a gate that carry one signal as switching together.
The views' session now times them one by one (``tools/hooks/pre_views.tcl``), and
``make handoff check-handoff`` on the same build passed under the bound of 5 ps either
way:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - corner, check
     - released views
     - views with inputs one by one
   * - slow, setup
     - -10.2211 ps (``ahb_haddr[3]``)
     - -2.6102 ps (``ahb_hwdata[20]``)
   * - slow, hold
     - -16.3040 ps (``ahb_haddr[3]``)
     - +2.3648 ps (``ahb_hwdata[20]``)
   * - typical, setup
     - -6.8103 ps (``ahb_haddr[3]``)
     - -2.5788 ps (``ahb_hwdata[20]``)
   * - typical, hold
     - -11.5249 ps (``ahb_haddr[2]``)
     - +2.3774 ps (``ahb_hwdata[20]``)
   * - fast, setup
     - -5.2043 ps (``ahb_haddr[3]``)
     - -2.7951 ps (``ahb_hwdata[7]``)
   * - fast, hold
     - -8.6072 ps (``ahb_haddr[4]``)
     - +2.3552 ps (``ahb_hwdata[20]``)

Both revisions gave the same figures. The hand-off constraints stayed within 0.001 ps
of sign-off's.

The router's timer against sign-off's
-------------------------------------

``make timer-agreement`` times one revision in the router and in OpenSTA on
sign-off's SPEF and compares the worst 20 endpoints of each reading, setup and hold at
SS and FF, within 2 ps. With the released hook the ECO revision failed on setup at SS:

::

   FAIL  setup_SS: worst slack 11.197 ps by sign-off's timer, 6.539 ps under test (-4.658)
   FAIL  setup_SS: g_selector[8].u_selector.e2_low_at_or_above_q[0]$_DFF_P_/D 18.010 against 6.539 ps (-11.471)
           _112027_/A1 -> _112027_/Y: 67.187 against 78.474 ps
   FAIL: 11 differences over 2.0 ps

Every differing arc was of a gate with one net on several inputs (``_112027_`` is an
OA332x1 with the same net on A1, B1 and C1). With the inputs timed one by one
(``tools/hooks/post_read_separate_inputs.tcl``) both revisions passed at both corners,
the largest difference among the worst endpoints being 0.27 ps. On the base the
released hook passed too (largest 0.42 ps), because no such gate lies on its worst 20
paths at 925.9 ps. The table is in tools/README.rst.

Crossing bounds under late resolution
-------------------------------------

The link model (``formal/lfe_link.m``) now follows the RTL edge by edge, the reset
synchronizer of ``rst_n`` included, and ``LATE_RESOLUTION`` lets each of the eight
synchronizers take a change one cycle late, by free choice on any edge. ``make model``
runs each bound of the interface document at its stated value with and without late
resolution, and one cycle tighter with it, where the model must find a counterexample
to that bound's invariant. On two threads the whole target took 15 minutes:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - bound, in ``hclk`` cycles
     - without late resolution
     - with it (stated)
     - one tighter, with it
   * - CLK_IN_RESET at 1 after the clk domain's first reset edge
     - 2
     - 3
     - fails
   * - CLK_IN_RESET at 1 after ``rst_n`` falls
     - 4
     - 5
     - fails (the old 4)
   * - CLK_IN_RESET at 0 after the last reset edge
     - 8
     - 9
     - fails
   * - LINK_READY after ``hresetn`` is sampled high
     - 7
     - 9
     - fails
   * - COMMIT_PENDING clear
     - 4
     - 5
     - fails
   * - wait states of a read of a RO clk register
     - 6
     - 7
     - fails

The cases with late resolution explored 6.2 to 9.4 million states in 55 to 86 s
each, those without it 0.7 to 0.9 million in 6 to 8 s, and each tighter case failed on
its own invariant within a second, after 228 to 148,076 states. The protocol run of the
link model (6,144,666 states, 178 s) and the pipeline model (7,725,063 states, 188 s)
found no error. The target itself was
seen to fail when a passing case was listed as one that must fail, and the other way
round. The bounds are tight at the model's clock ratio of two to three ``clk`` edges
per ``hclk`` cycle, and hold at the real 2.7 to 2.8. The bench, which has no
metastability, checks the stated bounds in ``+test=resets``, ``+test=commit`` and
``+test=registers``, and each check was seen to fail with its bound set too small.

Hold-buffer census
------------------

``make hold-removal`` times each of the 6,512 hold buffers and delay cells named
``hold*`` without it, at FF on sign-off's parasitics, in the functional mode and in
scan shift with its 8 ps of hold uncertainty. A first-order estimate (the hold slack
through the buffer less its own early delay and its output wire) clears the buffers
that are far from zero. Every buffer whose estimate is under 10 ps (2,124 in the
base), and 100 others
drawn at random, is then taken out of the timer's netlist, with the two extracted
networks joined where it stood, and timed again. A buffer is needed if some hold
endpoint that its driver reaches falls below zero without it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - hold buffers at FF, both modes
     - base, 925.9 ps
     - ECO revision, 892.9 ps
   * - needed
     - 639
     - 650
   * - not needed, by the estimate
     - 4,287
     - 4,265
   * - not needed, by the exact re-time
     - 1,585
     - 1,596
   * - needed on an input port path
     - 610
     - 621
   * - needed on a clock-leaf crossing (24 RAM inputs, 5 scan inputs)
     - 29
     - 29
   * - needed on a scan or register path within one leaf
     - 0
     - 0
   * - needed, added by the clock tree stage
     - 611 of 2,376
     - 622
   * - needed, added at global route
     - 28 of 4,089
     - 28
   * - needed, added by the routed repair
     - 0 of 47
     - 0

Both modes need the same buffers, because both time hold at the D and SI pins. One
buffer, on ``scan_en``, has no hold path at all. At the slow corner the base needs 188,
all on input ports and all among the 639. No sampled buffer changed its verdict under
the exact re-time, and over the 2,224 buffers re-timed the exact slack lay between 6.78
ps below and 63.5 ps above the estimate, inside the margin of 10 ps, and setup stays at +158.9 ps or more at FF and +41.4 ps at SS with
any one buffer removed. ``make hold-removal-planted`` takes ``hold25535`` out of a copy
of the base and requires its chain partner ``hold36309`` to be counted as needed
(-10.25 ps without it, +17.18 ps on the released layout). The same expectation fails on
the released layout.

The surplus comes from the last hold repair at global route. That call found two ends
below zero (-0.081 ps at worst) and added 3,974 buffers, since at a margin of zero the
router's repair also pads ends that already meet hold: by its own reading it raised
99.5% of the ends under 5 ps, 95% of those from 5 to 10 ps and over half of those from
10 to 20 ps. Sign-off needs none of those 3,974. Of the 115 that the setup repair
inserted before it, at ends the flow read as failing, sign-off needs 28. On a sample of
70 unneeded buffers the flow's estimate at global route put the capture clock 21 to 25
ps later than sign-off and the launch clock 17.7 ps later, from its estimate of the
clock nets, while the data cells differed by 1.4 to 2.4 ps and the wires by 0.3 ps.
That estimate explains 87 of the 115, and none of the padding.

A trial of the global-route stage alone on a copy of the released clock-tree
database, at four threads, with ``GROUTE_HOLD_MARGIN=-0.1`` (off by default, so the
released build does not take it):

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - setting at global route
     - hold buffers added
     - hold WNS
     - setup WNS
     - cells
   * - released (margin 0)
     - 4,089
     - +0.1 ps
     - +28.1 ps
     - 97,070
   * - margin -0.1 ps
     - 115
     - -0.1 ps
     - +28.2 ps
     - 93,096

With the option off the stage wrote the released netlist again, byte for byte. The
trial was not routed, so what the routed repair adds after it is not known. The 2,086
delay cells that repair sized from existing buffers, whose names do not start with
``hold``, are outside the census, and a removal is timed on joined extracted wires,
where a real removal would reroute the net.

Mutants under further seeds
---------------------------

Sign-off's mutants check draws 30 mutants of the RTL, 20 of them in control logic, and
runs every bench run on each (bars: 26 of 30 and 14 of 20). We drew seeds 1 to 7 on both
configurations with the bench of 3c9409f (``signoff run CONFIG --only mutants --seed N
--out build/seeds/...``, each with its own folder), wrote tests for the survivors that
differ at the ports, and drew again. The ECO configuration draws the same mutants as
the base for every seed. Three verdicts differ between them (seed 2 number 106, seed 5
number 30 and seed 6 number 0), each caught at 892.9 ps only, where the other clock
period moves ``clk`` against ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - seed
     - caught, bench of 3c9409f
     - caught, new bench
     - survivors left
   * - default
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 9, 14 (README, Known weaknesses)
   * - 1
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
     - 2, 95, 100
   * - 2
     - 30 of 30, 18 of 20
     - 30 of 30, 20 of 20
     - none
   * - 3
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 11, 101
   * - 4
     - 26 of 30, 19 of 20
     - 28 of 30, 20 of 20 (ECO the same)
     - 11, 13
   * - 5
     - 26 of 30, 20 of 20
     - 29 of 30, 20 of 20 (ECO the same)
     - 15
   * - 6
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 11, 102
   * - 7
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - none

Every run passed the check. The new bench was drawn again on the ECO configuration for
seeds 4 and 5 only. Nine new checks catch 16 of the 31 survivors:

- ``+test=commit`` walks EPOCH through all 128 values with fills that must hit at
  epochs 127 and 0, holds a staged commit to the old boundaries, has every selector win
  fills until its keys have shown both values of all 56 tag bits, and has selector 0 win
  fills from each of its three request slots to see which way a third fill evicts.
- ``+test=registers`` counts RESULT_UNEXPECTED at every partition, pairs selector 0
  with every other selector at every partition in CONTENTION, and checks that the fill
  priority rotates.
- ``+test=resets`` times the ``hclk`` edge at which CLK_IN_RESET is first read low at
  eight phases, takes a key of set 0xFF in the first cycle after ``rst_n``, resets while
  all selectors hold head requests, and cuts a counter read with ``rst_n`` at sixteen
  phases.

The 15 survivors left show no difference at the ports. Seed 1 number 2 is a stuck input
of the fill unit's gather that the one-hot winner never selects. Seed 1 number 95, seed 6
number 11, seed 3 number 11 and seed 5 number 15 give a counter's clock gate extra edges
on which it adds zero. Seed 4 number 13 inverts the clock of a counter's gate, so the
count moves half a cycle early, and the interface lets a read return the count of any
``clk`` edge of its transfer. Seed 1 number 100 changes ``ahb_hrdata`` only in cycles
where the interface leaves it undefined. Seed 3 number 101, seed 4 number 11 and seed 6
number 102 show only after 2^23 to 2^27 counter events. Six of the caught mutants (seed 5
number 30, seed 6 numbers 0 and 93, seed 2 number 106, seed 7 numbers 30 and 21) were
also built as copies of the RTL outside the project, and each failed the new tests at
both clock periods.

Sign-off's drc under further seeds
----------------------------------

On a die of 672 windows of 10 um, sign-off's drc streams 135 of them and runs the deck
on each, and ``--seed`` draws others. We ran ``signoff run CONFIG --only drc --seed N
--out build/seeds/REVISION_sN`` on r14's layouts, and ``scripts/drc_windows.py`` placed
each streamed window on the die by its via shapes and counted the windows that each
draw added. For a given seed both revisions draw the same windows. Every run passed,
with no marker beyond the stock classes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - draw
     - base, new windows
     - base, covered
     - ECO, new windows
     - ECO, covered
   * - default
     - 135
     - 135
     - 135
     - 135
   * - seed 1
     - 74
     - 209
     - 74
     - 209
   * - seed 2
     - 59
     - 268
     - 59
     - 268
   * - seed 3
     - 35
     - 303
     - not finished
     -
   * - seed 4
     - 31
     - 334
     - 38
     - 306
   * - seed 5
     - 21
     - 355
     - 26
     - 332
   * - seed 6
     - 20
     - 375
     - not finished
     -
   * - seed 7
     - 9
     - 384
     - 17
     - 349

So 384 of the 672 windows (57.1%) have been checked on the base and 349 (51.9%) on the
ECO revision, whose layout differs from the base only inside the 86 swapped cells. The
draws favour some windows, so each seed adds fewer new ones, and the other 288 windows
of the base have never been checked by the deck. A drc run took 19 to 38 minutes on two
to four cores, beside other runs. The script fails on a window that it cannot place,
which it did on a window over a RAM until the upper via layers were read.
