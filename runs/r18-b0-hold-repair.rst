Revision B0: hold repaired on the routed layout
===============================================

B0 of r17 met its own hold targets but missed three others. Setup at SS was +8.0 ps
(aim +11.2), the ingress inputs' setup was +8.0 ps (aim above +19.8), and the census
found 4,370 of its 5,664 hold buffers and delay cells unneeded (77.2%, aim at most a
fifth). Its records pointed at the same causes for all three:

- 1,738 delay cells were in place after placement. Placement's design and setup repair
  took the freed HB cells as small buffers, and their slow-corner delay then sat on
  setup paths, the ingress paths among them.
- The tree stage and the routed rounds repaired hold at a margin of zero. At that margin
  the router's repair also pads ends that already meet hold (tools/README.rst, Hold
  repair at global route), and it did so on estimated wires at the tree stage. The
  census found 1,058 of the tree stage's 2,202 buffers and 455 of the routed rounds'
  457 unneeded.

We built each trial below from the floorplan with ``make REVISION=b0`` in a folder of
its own (``BUILD=build/trial_N``, eight threads, as the release builds), and timed
each one with ``signoff run signoff/daisy_lfe_b0.toml --only timing`` and a census on
those parasitics. Power is sign-off's ``--only power`` on the same layout.

Trials
------

The sign-off figures are the worst slack of any endpoint in the functional mode. The
ingress columns are the worst slack of the endpoints whose paths start at ``ing_valid``,
``ing_key`` or ``ing_tag``, read from sign-off's own timing tables
(``timing/func/CORNER/sta.tsv``).

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 10 12 10 12

   * - trial
     - setup SS (ps)
     - hold FF (ps)
     - ingress hold FF (ps)
     - census unneeded
     - power TT (mW)
     - latest clock (ps, flow)
     - cells (flow)
   * - r17, as released in B0's first build
     - +8.0
     - +8.1
     - +8.5
     - 77.2%
     - 235.1
     - 327.1
     - 93,924
   * - A2: delay cells for hold repair alone
     - +22.8
     - +6.7
     - +6.7, missed
     - 66.6%
     - not run
     - 317.3
     - 95,013
   * - A3: A2, and hold repaired in the routed rounds alone, margin 0
     - +28.9
     - -1.5, failed
     - +6.6, missed
     - 40.8%
     - 234.7
     - 316.8
     - 93,534
   * - A4: A2, and margin -0.1 ps at the tree stage
     - stopped at global route, setup -0.3 ps (flow)
     -
     -
     -
     -
     -
     -
   * - A5: A3 at margin -0.1 ps
     - +29.3
     - -2.3, failed (36 ends)
     - +4.9, missed
     - 9.6%
     - not run
     - 316.8
     - 92,366
   * - A7: A5, and 3 ps more hold uncertainty in the routed rounds (committed)
     - +31.1
     - +1.4
     - +7.9
     - 12.8%
     - 234.9
     - 315.2
     - 92,862

A2 took every delay cell out of placement and setup repair, and setup rose by 15 ps.
A3 and A5 then left hold to the routed rounds, where the wires are extracted. At a
margin of zero (A3) the rounds still padded, and the census found 1,264 of 3,099 cells
unneeded. At -0.1 ps (A5) the rounds put in 1,627 buffers for 1,631 ends and the
census found 181 of 1,891 unneeded, but sign-off read hold below zero at 36 ends::

   fail hold/func/FF: -0.002276 ns (at least 0), pres_next_hop[9] to u_return_path.pres_q_next_hop[9]$_DFF_P_/D; 36 of 45159 endpoints miss, by 0.03289 ns in all

The router's timer had read +0.17 ps on that path, so sign-off read 2.4 ps less hold;
on A3 the gap was 1.7 ps at a tag RAM's write data pin. The routed rounds of A7
therefore read every clock with 3 ps more hold uncertainty than the constraints' 8 ps,
and the ingress registers with 8 ps more on top of that. Placement, the tree and global
route do not see that margin, so A7 kept A5's placement byte for byte. The margin
costs some census: 292 of A7's 2,304 hold buffers are unneeded, most of them raising
ends that met zero by less than the 3 ps. The census passes::

   hold buffers           2304    2012  87.3%         292  12.7%
   delay cells              35      28  80.0%           7  20.0%
   together               2339    2040  87.2%         299  12.8%
   hold buffers needed by stage: placement 0 of 0, clock tree 21 of 100, global route 12 of 33, routed repair 1979 of 2171
   target, at most 20% of the hold buffers and delay cells not needed: 299 of 2339 (12.8%) not needed, PASS

The tree stage and global route still put in a few hold buffers (100 and 33) from
inside their setup repair, which checks hold as it sizes. A6 gave the 2 ps margin on
the command line, which reached placement too and changed it; it was not signed off.
The flow's slack check no longer judges hold at global route for B0, since hold is
repaired later (``--hold-from routed``). Without that option it fails on A7's global
route (``FAIL flow_grouted_hold: hold_wns_ps -37``), as it should.

Power
-----

B0 draws about 1 mW more than the ECO revision, whose 233.9 mW hold 172.8 mW in the
RAMs. On A7, 172.7 mW are the RAMs', 12.1 mW the clock network's, 25.5 mW the
registers' and 24.6 mW the other logic's. Three attempts were made, and each missed:

- Fewer hold cells (A3, A7): 234.7 and 234.9 mW, against 235.1 mW in r17.
- Power recovery at global route (A8: ``repair_timing -recover_power 100`` after the
  setup repair, keeping the 25 ps setup aim). The router took the recovery back, since
  it gained no area without costing slack, and the layout was A7's. The setting was
  not kept.
- A lower setup aim (A9: ``SETUP_MARGIN=20`` for every repair, from placement on):
  234.7 mW, 0.2 mW below A7. The flow read setup +20.8 ps, and the new placement moved
  the latest clock from 315.2 to 321.1 ps. It was not kept.

The rest of the gap is the clock tree. Its SLVT leaf buffers (931 of them) draw about
9 mW, and a tree of smaller or slower buffers lengthens the insertion that B0 was built
to shorten. Power stays listed as missed.

Not run
-------

- A full sign-off of any trial: A2, A3, A5 and A7 were timed (``--only timing``), and
  A3, A7 and A9 powered. A4, A6 and A8 were not timed by sign-off. A7's sign-off as part of the release run is in r19.
- The census on the slow corner.
