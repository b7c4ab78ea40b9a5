Revision B0: buffers at the input pins
======================================

B0 of r19 passed sign-off but failed its hand-off check. Its Liberty views read
5.8 ps less setup and 5.3 ps more hold than flat timing at ``ahb_hwdata[26]``, at
every corner, where ``make REVISION=b0 check-handoff`` allows 5 ps either way. Every
other port agreed within 3.2 ps.

Cause
-----

The view gives ``ahb_hwdata[26]`` a pin capacitance of 12.9 fF, against 0.6 fF at
``ahb_hwdata[25]``. On the routed layout the port drove 67 um of wire on M7 and M5
to a buffer that placement's design repair had put in (``load_slew21713``), with no
cell near the pin. A timing view holds that wire as the pin's capacitance and drops
its resistance, so the chip's driving cell sees the whole capacitance, where in flat
timing the resistance shields part of it. The driver is then timed slower, which is
the same few ps at every corner.

We listed the cell on every port net and its distance from the pin, on each stage of
r19's layout. From placement on, 15 AHB write ports drove 30 to 75 um of wire (14 of
``ahb_hwdata`` and ``ahb_hwrite``). Eight of them drove a buffer that timing-driven
global placement had put in before ``buffer_ports``, which then leaves a port alone,
and seven a buffer of placement's design repair in place of the port's own. The
ingress ports' buffers stand 15 to 22 um from their pins, beside the fences that hold
only ingress registers. The base has the same pattern, and its views read up to
2.8 ps at ``ahb_hwdata[20]``.

Trials
------

Each trial was built from the floorplan with ``make REVISION=b0`` in a folder of its
own (``BUILD=build/trial_N``, eight threads), and timed with
``signoff run signoff/daisy_lfe_b0.toml --only timing``, its hand-off views and a census
on those parasitics where the table says so. A port counts as far when its nearest
cell stands more than 25 um from its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 12 12 10 10 10

   * - trial
     - far ports
     - setup SS (ps)
     - hold FF (ps)
     - views, largest difference (ps)
     - latest clock (ps, flow)
     - census unneeded
     - power TT (mW)
   * - r19, as released
     - 15
     - +31.1
     - +1.4
     - -5.8 / +5.3
     - 315.2
     - 12.8%
     - 234.9
   * - P1: port nets kept from repair (``set_dont_touch`` after ``buffer_ports``)
     - 5
     - +26.5 (flow)
     - +3.0 (flow)
     - not run
     - not read
     - not run
     - not run
   * - P2: P1, and the port buffers held through placement's repairs
     - 5
     - +25.9 (flow)
     - +3.1 (flow)
     - not run
     - not read
     - not run
     - not run
   * - P3: P2, and the cell on each port net moved to its pin first
     - 0
     - +23.8
     - +1.4
     - -0.8 / -0.4
     - 332.6, over the 330 aim
     - not finished
     - 235.0
   * - Q1: r19's placement, and a buffer at the pin of each far input port after the tree
     - 6
     - +29.4
     - +1.5
     - -6.0 / +5.4, at ``ahb_hwdata[10]``
     - 315.8
     - 17.9%
     - 234.5
   * - Q2: Q1, with the new buffers and their port nets kept from repair (committed)
     - 0
     - +27.1
     - +0.6
     - -0.7 / -0.7
     - 317.5
     - 16.6%
     - 234.7

P1 and P2 left the far ports as they were, because the far cells were not port
buffers that repair had moved: the placer had put them in before ``buffer_ports``. P3
moved each port's cell to its pin before placement's repairs and closed the views
within 0.8 ps at every port, but the new placement moved the clock tree. The late
branch was selector 5's E2 gate, whose arrival rose from 208.9 to 221.7 ps, and its
farthest register's from 318.2 to 342.3 ps on sign-off's parasitics::

   FAIL  clk insertion delay at slow        mean 304.6 ps, latest 332.6 ps (at most 330)

A first build of P3 placed every port cell on one point, through a fault in the script,
and missed setup by 330 ps at global route. It was stopped there and is not in the
table.

Q1 and Q2 keep r19's placement byte for byte and add the buffers once the tree stands,
so the tree is r19's. In Q1 the tree stage's setup repair took 6 of the 15 new buffers
out again, and ``ahb_hwdata[10]`` drove its 66 um once more. Q2 keeps the new buffers
and their port nets from every later repair, and all 15 stand at their pins in the
routed layout.

On Q2 every port's view agrees with flat timing within 0.75 ps, at every corner::

   b0 views: slow     setup  2187 ports, largest difference   -0.7499 ps at preq_key[336]
   b0 views: slow     hold   2187 ports, largest difference   -0.7313 ps at preq_key[261]
   b0 views: fast     hold   2187 ports, largest difference   -0.4761 ps at preq_key[4]
   b0 views: PASS (at most 5.0 ps above and 5.0 ps below)

``ahb_hwdata[26]`` now has a pin capacitance of 0.66 fF, and its view reads within
0.2 ps of flat timing. The other figures of B0 stay within their aims. The ingress
inputs read +27.1 ps of setup and +8.3 ps of hold in flat timing with the hand-off SDC
(aims above +19.8 and +7.4 ps), the latest clock is 317.5 ps (aim 330), and the census
passes::

   hold buffers           2236    1882  84.2%         354  15.8%
   delay cells              46      21  45.7%          25  54.3%
   together               2282    1903  83.4%         379  16.6%
   target, at most 20% of the hold buffers and delay cells not needed: 379 of 2282 (16.6%) not needed, PASS

Hold at the fast corner is +0.6 ps, 0.8 ps below r19's, at a tag RAM's write data
pin (``wd_in[97]`` of selector 9, from the fill unit), where sign-off and the router's
timer differ most (r18). The 15 new buffers are
RVT and are kept from repair, so none is sized. B0's recorded figures were renewed
from Q2's layout (``signoff run signoff/daisy_lfe_b0.toml --record --only
slack,placement,routing,power``).

Not run
-------

- P1 and P2 were judged by the cell distances and the flow's figures alone.
- P3's census was stopped when its clock check failed.
- Q2's static IR drop, equivalence, scan shift and the rest of sign-off were left to
  the release run.
