Release 2.0 sign-off of the base, the ECO revision and B0
=========================================================

We ran ``make signoff SIGNOFF_ARGS=--release CPUS=0-14`` (eight threads) from a clean
clone of 567fa41 with an empty build folder. It synthesized the RTL, built the base to
GDS, signed it off, ran ECO round 1 on the base's sign-off parasitics, signed off the
ECO revision, ran the project checks of both and their hand-off, and then built B0,
signed it off and ran its project checks, census and hand-off. Every sign-off run held
the release bars. The run took 10,108 s (2 h 48 min) and ended with one failed step::

   SIGNOFF PASS daisy_lfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS daisy_lfe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS daisy_lfe_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   b0 views: FAIL slow setup: -5.8447 ps at ahb_hwdata[26], more than 5.0 ps below
   b0 views: FAIL slow hold: +5.2765 ps at ahb_hwdata[26], more than 5.0 ps above
   signoff-b0: failed: check-handoff
   signoff: failed: b0

The clone stood outside the folder of the locked limits, so sign-off's lock check was
not applicable there. ``signoff run CONFIG --only lock`` in the project's work tree at
567fa41 passed for all three configurations (3 of 3, 2 of 2 and 2 of 2 items).

The base's routed DEF is that of releases 1.0 and 1.1 byte for byte (SHA-256
90eeb13ff48b82e7...), and the ECO revision's too (00e64528d031be1d...). B0's routed DEF
(a22d91f45f9bdb3f...) is that of trial A7 in r18, built in the work tree with the same
settings. Every recorded figure of the three lay within 2% of runs/signoff.csv.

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
     - SIGNOFF PASS, 29 checks
   * - setup WNS, func, SS
     - +31.3 ps
     - +11.2 ps
     - +31.1 ps
   * - hold WNS, FF
     - +7.2 ps
     - +7.2 ps
     - +1.4 ps
   * - ingress inputs, setup SS and hold FF
     -
     - +19.8 ps and +7.4 ps
     - +31.1 ps and +7.9 ps
   * - power on the workload, TT
     - 229.0 mW
     - 233.9 mW
     - 234.9 mW
   * - static IR drop
     - 1.30%
     - 1.34%
     - 1.72% (12.0 mV)
   * - port register skew
     - 26.3 ps
     - 26.3 ps
     - 9.7 ps
   * - routed instances, RAMs, taps and fill left out
     - 97,122
     - 97,122
     - 93,032, 1,020 spare cells among them
   * - SLVT (``make check-vt``)
     - 9.3%
     - 9.3%
     - 9.6% (8,933 cells)
   * - views against flat timing
     - -2.8 to +2.4 ps
     - -2.8 to +2.4 ps
     - -5.8 to +5.3 ps, failed

The ingress row is the worst slack of the endpoints whose paths start at an ingress
port, read from sign-off's timing tables of each configuration. It gives the released
ECO revision's figures again (+19.8 and +7.4 ps). B0's hand-off constraints agree with
sign-off's within 0.001 ps, so the same figures hold with B0's hand-off SDC.

B0's project checks: floorplan, scan order (961 clock-leaf changes), the planted spare
flop (the scan rule failed on it, as it must), the spares list, slack, SLVT, clocks
(latest sink 315.2 ps against the aim of 330), scan shift through all 16 chains,
equivalence to the RTL (proved in 16 s), and the census passed::

   target, at most 20% of the hold buffers and delay cells not needed: 299 of 2339 (12.8%) not needed, PASS

``make REVISION=b0 check-handoff`` wrote and read back every view, and held B0's LEF
equal to the base's in every pin, the M9 supply shapes included. It failed on the views'
timing alone: at ``ahb_hwdata[26]`` the Liberty views read 5.8 ps less setup and 5.3 ps
more hold than flat timing of the block, at every corner. That input has 701 ps of
setup and 148 ps of hold at the slow corner, so it binds no path of the chip, but the
check's bound of 5 ps is the hand-off's promise. The base's and the ECO revision's
views, written by the same scripts, stay within 2.8 ps. The cause was not diagnosed
in this run, and B0 is not signed off.

Not run
-------

- Sign-off's drc under further seeds: every core served this run.
- CI from a clean clone of the records' commit. The commit's own CI run measures it.
- ``make timer-agreement`` on B0.
