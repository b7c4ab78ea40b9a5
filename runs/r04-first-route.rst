First clock tree and route
==========================

Run on the RTL and synthesis of commit 8f6d160, with the clock tree, global route,
detailed route, fill and GDS stages of the flow (``make route``), 925.9 ps, setup at the
slow corner and hold at the fast one, 5% OCV. The same run was repeated from a clean
clone through the GDS and gave the same figures to the last digit. The scan shift check
passed on its routed netlist: 16 chains, 21,235 flops, 1,637 shift cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - cells
     - SLVT
   * - placement, ingress fenced
     - -122.7
     - -748
     - not timed
     - not timed
     - 90,927
     - 9.1%
   * - clock tree and repair
     - -64.4
     - -7,692
     - -8.4
     - -242
     - 108,459
     - 13.5%
   * - global route
     - -69.4
     - -21,204
     - -0.7
     - -0.7
     - 115,869
     - 15.1%
   * - detailed route, fill
     - -102.2
     - -3,912
     - -11.4
     - -4,069
     - 115,869
     - 15.1%

This run fences each selector's ingress registers into a 10 um strip at the west edge
beside its own pins. Left free, the placer drew them up to 90 um toward the RAM address
pins, and the input budget (65% of the period outside, counted from the mean clock
arrival after the tree) leaves the pin-to-register paths only about a third of the
period. The fence costs the paths from the ingress registers on to the E2 registers in
the channels: placed slack went from +16.6 ps (r03, ideal clocks) to -122.7 ps, with
those paths on top. The trade is not settled. The ingress-to-E2 paths need either a
register stage or a placement of the E2 key copy next to the ingress band, which is RTL
work for the freeze.

Global routing had no overflowed edge (153 congested gcells) after the routing
adjustments of the flow (0.3 on M2 and M3, 0.1 above). At the platform's flat quarter
the mid channel's horizontal traffic had overfilled 4,600 gcell edges. Detailed routing
left no router violation and no antenna violation. Utilization after fill is 67%
(42,452 um2 of instances). The GDS was merged with the RAMs as black boxes.

The clock tree was built from the floorplan: the RAM clock pins lead the registers that
drive them by 32.4 ps at the slow corner and 28.4 ps at the fast one, against an aim of
33 ps sized from the fast-corner hold of 2,544 RAM inputs. Insertion delay and skew by
group, from the flow's own clock report:

::

    clock  group           corner  sinks    first     mean     last    skew
    clk    RAMs            slow       24    300.1    310.8    323.3    23.2
    clk    all             slow    20714    326.4    356.9    382.9    56.5
    clk    all             fast    20714    210.3    233.0    247.7    37.4
    clk    port registers  slow     2957    326.4    338.8    365.1    38.7
    hclk   all             slow      523    172.9    176.7    180.9     8.0

The worst setup paths after detailed routing:

::

    -102.2  g_selector[9].u_ingress.lookup_key[58] -> g_selector[9].u_selector.e2_key_q[58]
     -92.2  u_return_path.g_line[2].expected_q[8] -> u_return_path.ret_next_hop[115]
     -79.3  g_selector[4].u_selector.request_head_q[0] -> g_selector[4].u_selector.issue_q[183]
     -73.7  g_selector[1].u_selector.e2_key_q[39] -> g_selector[1].u_selector.ev_hit

The worst is a plain register-to-register copy from the ingress band at the west edge
to the selector's E2 register in its channel. It spends 290 ps in an INVx2 that drives
31 fF with 262 ps of slew, and 150 ps in five hold buffers that hold repair at the fast
corner put on the same path. Repair after the route had not been run on these nets.
Hold fails at the ingress ports (``ing_valid`` and ``ing_tag`` into the skid registers,
-11.4 ps at the fast corner), where the input budget gives a minimum delay of 0.

Not yet done: timing and hold repair after detailed routing, the sign-off run on this
layout, and the equivalence of the routed netlist (the check ended without an answer,
with no register relation found; the placed netlist is proved in CI). Run r05 found
the cause: the scan reorder after the clock tree had cut functional loads from a
buffer, so this routed layout is not the RTL's logic.
