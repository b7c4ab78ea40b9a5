A weak full adder at placement
==============================

The first CI run of the flow from a clean clone (RTL of commit cc6a026, which holds the
two register-block fixes) placed with a worst setup slack of -336.8 ps on one endpoint,
against +17.8 ps for r02. The flow's slack gate failed, as it should:

::

    FAIL flow_placed_setup: setup_wns_ps -336.8, setup_tns_ps -336.8

The path ran from the fill unit's read pointer to the counters' fill-drop event
register. Synthesis had built the 4-bit drop count with a full adder, and the layout
left that FAx1 driving a 6.4 fF wire from its inverted sum output:

::

    _112454_/SN (FAx1_ASAP7_75t_R)   cap 6.4 fF   slew 304.7 ps   delay 469.6 ps

FAx1 comes in one size only, and repair neither resized nor buffered it. The small RTL
change between r02 and this run moved the adder onto a long net. We barred FAx1 in
synthesis (commit 8f6d160), so adders are built from gates that repair can size.

The same run's floorplan check failed on the scan chains:

::

    FAIL scan chains: chain 3 ends on the synchronizer stage u_regs_clk.u_toggle_sync.meta[0]

The stitch swapped the last two flops when the last was a synchronizer's first stage,
but both were bits of one two-bit synchronizer. It now moves the last flop that is not
a first stage to the end (commit b9ba107).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack (ps)
     - -336.8
     - +16.6
   * - total negative slack (ps)
     - -336.8
     - 0
   * - die (um)
     - 206.66 x 310.23
     - 207.14 x 310.77
   * - SLVT / LVT / RVT share of cells
     - 12.9% / 20.0% / 67.1%
     - 9.9% / 18.4% / 71.7%
   * - scan chains
     - chain 3 ends on a first stage
     - 16 chains, 21,235 flops, none ends on a first stage

The outline grew by 0.5 um because the cells without FAx1 take 178 um2 more; it follows
the synthesized area until RTL freeze. The early sign-off (lock, placement, exceptions,
constrained, sdc) and the equivalence of the placed netlist to the RTL passed in the
same run.
