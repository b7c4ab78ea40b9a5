Revision B0: the clock tree
===========================

Revision B0 lays the base's netlist out again at 892.9 ps, and its clock tree must
reach every register and RAM clock pin within 330 ps at the slow corner, against the
base's 386 ps. We read the base's latest path, tried one change at a time on B0's
own placement, and took the trials that moved the latest sink through global and
detailed routing. Figures are the flow's own, at the slow corner, midway between the
early and late arrival, as ``make check-clocks`` reads them. The trials ran outside
the committed flow, from copies of B0's spared placement, and only the last row is
the committed configuration.

The base's latest path
----------------------

On the routed base the latest sink is a selector's pipeline register behind its
clock gate, at 386 ps::

   clk (in)                         31.7   port driver into the root's input pin
   clkbuf_0_clk       BUFx24        64.7
   clkbuf_1_0_0_clk   BUFx4f       103.3   long wire, small buffer
   clkbuf_2_0_0_clk   BUFx24       153.0
   clkbuf_3_1__f_clk  BUFx16f      192.3
   clkbuf_leaf_3_clk  BUFx24       217.9
   u_e2_gate.u_icg    ICGx2        245.5
   clkbuf_0__023607_  BUFx24       271.0
   clkbuf_2_1__f_...  BUFx4f       333.2   62 ps into a long wire
   clkbuf_leaf_7_...  BUFx4f       358.5   (early edge, late edge 413.6)

The gate's 108 registers spread over 187 x 223 um, and 36 request-slot gates have
192 registers each over up to 200 x 265 um. Every gated register therefore sits
three levels behind its gate, and the builder delays the whole clock to match.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 14 12

   * - trial
     - change (each on top of the row it names)
     - latest at the tree (ps)
     - latest routed (ps)
     - setup routed (ps)
   * - A
     - the base's tree settings on B0's placement
     - 362.6
     - not routed
     -
   * - B
     - A, gates copied by the builder (152 became 953)
     - 369.0
     - not routed
     -
   * - T1
     - own trunk of three buffers from the pin to the middle, kept by the builder
     - 382.9
     - not routed
     -
   * - V1
     - T1 with gates at the centroids of their registers, BUFx12f to BUFx24 only,
       clusters of 64 within 40 um
     - 343.1
     - not routed
     -
   * - V3
     - V1 with every gate in SLVT
     - 326.3
     - not routed
     -
   * - w3
     - V3 in the flow, the tree's inner nets on M5 to M7
     - 324.0
     - 330.1
     - +12.7
   * - w6
     - w3 with the inner nets on M6 and M7
     - 318.3
     - 330.5
     - +10.8
   * - w7
     - w6 with the trunk at twice the width and spacing
     - 307.2
     - 339.4
     - +15.6
   * - w9
     - w3 with the wide trunk and the new scan order
     - 312.2
     - 329.2
     - +18.9
   * - r2a
     - w9 with repairs aiming at 25 ps and the ingress hold margin
     - 339.9
     - 360.3
     - +23.7
   * - y2
     - r2a with a skew limit of 40 ps
     - 310.9
     - 345.1
     - +10.5
   * - y4
     - y2 without the 25 ps lead for registers on other input ports
     - 303.2
     - 332.2
     - +25.4
   * - r17
     - y4 with the ingress hold margin at 8 ps, and none at global route
       (the committed settings)
     - 303.0
     - 327.1
     - +6.1

Copying gates (B) moved nothing, since the builder still balances every copy to the
latest one, and the equivalence job gave no answer on the copied netlist
("the registers are not those of the golden"), so B0 keeps one gate for each enable.
Moving the gates that spread over the die next to the hub (two trials) gave 318 and
321 ps at the tree: the mid channel is full there, and legalization put them up to
50 um away.

What the trials show
--------------------

- The trunk, the gates at their centroids and the SLVT gates took 59 ps off at the
  tree. Port and trunk now reach the hub at about 128 ps, and the hub's sinks take
  five levels more, a gate among them on every gated path.
- The skew limit of 15 ps cost about 30 ps: the builder reported that it kept 41 ps
  back as a reserve (CTS-0911), and with 40 ps the tree ended 29 ps earlier.
- From the tree to the routed design the latest sink moved by +6 to +34 ps. The
  builder estimates inner nets as M5 wire, and routed they are slower, most of all
  long nets behind gates (a gate's first buffer 50 to 90 um from its next one took
  47 to 68 ps routed).
- The placement moved the routed figure by up to 13 ps. Placement does not time
  hold, yet three placements that differed only in the hold uncertainty on the
  ingress clock pins came out different, and gave 327.1 ps (margin 8 ps, the
  committed settings), 338.7 ps (10 ps) and 340.2 ps (10 ps, none at placement).
  With 10 ps on the first placement the tree gave 332.2 ps (y4).

The ingress window
------------------

The ingress inputs keep both setup and a hold margin only in a narrow window. On the
committed layout the ingress registers are clocked about 12 ps before the
reference register at the slow corner and about 17 ps after it at the fast corner,
since their branch along the west edge has more wire and fewer cells than the mean.
Setup at SS and hold at FF both lose by it, so the hold cells that the ingress bits
take cost their setup. The ingress rows of B0's targets rest on this (see the
sign-off record, r17).
