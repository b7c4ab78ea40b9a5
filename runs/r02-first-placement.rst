First placement at 925.9 ps
===========================

Run on the RTL of commit 3e8ff31 less its two small register-block fixes, ``make place``, slow corner, ideal clocks, scan flops
swapped in, 5% OCV and the 10% derate on the RAMs, setup uncertainty 27.8 ps.

The first placement of the full RTL, with synthesis at its default effort and the same
derates as the layout, read a worst setup slack of -145 ps (the log of that run was not
kept). Synthesis had sized every path to just meet the clock with its own estimate of the
wires, so the layout's wires across the 310 um die took the margin. We raised synthesis to
high effort and gave it a 10% late derate, twice the layout's, so that it leaves room for
the wires. The same RTL then placed with:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack (ps)
     - -145
     - +17.8
   * - total negative slack (ps)
     - not kept
     - 0
   * - placed instances
     - not kept
     - 96,597
   * - utilization
     - 58% start
     - 63%
   * - SLVT / LVT / RVT share of cells
     - not kept
     - 12.9% / 21.7% / 65.5%

The outline is 206.55 x 309.96 um (58.0% starting utilization, height 1.5007 times the
width). The picture (``runs/images/placed.png``) shows the three back-to-back macro
column pairs, the mid channel, the west ingress band and the filled channels.

The worst paths after the change:

::

    +17.8  u_counters.hit_q[3] -> u_counters.g_counter[15].value[31]      32-bit event counter increment
    +21.7  u_epoch.boundaries[386] -> g_selector[6].u_selector.e2_low_at_or_above_q[6]
    +22.0  g_selector[3].u_ingress.lookup_key[2] -> g_selector[3].u_selector.e2_low_at_or_above_q[6]
    +24.7  u_counters.g_counter[40].value[1] -> u_counters.g_counter[40].value[31]

The grant loop is not among the worst 30 paths. The counter increments are built as
ripple chains of about 19 OR gates, which synthesis chose because they met. The boundary
compares start from one central copy of the committed boundaries that fans out to all
twelve selectors. Both are the paths to watch at the ECO clock of 892.9 ps, where 33 ps
less is available. Clock tree, hold and routing are not in this run.
