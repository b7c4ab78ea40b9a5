Repair after detailed routing, and a scan reorder that broke the logic
======================================================================

Run on the RTL and synthesis of commit 8f6d160, ``make route`` with four rounds of
timing repair after detailed routing, each routed again, and the scan chains reordered
after the clock tree. Setup at the slow corner, hold at the fast one, 5% OCV.

The routed netlist of r04 could not be proved equal to the RTL: the check found no
relation between the registers and gave no answer after 1,009 s. The cause was the scan
reorder after the clock tree. Where a scan input was fed by a buffer that also drove
functional logic, the reorder moved that buffer, so the functional load was cut from its
driver. The r04 layout is therefore not the RTL's logic. The reorder now only moves
scan-only connections, and the routed netlist is proved equal to the RTL in about 25 s.

r04 had no repair after detailed routing. Four rounds took setup from -175.8 ps to the
figures below. The global route itself is worse than in r04, because its repair now
leaves more to the post-route rounds.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - SLVT
   * - placement, ingress fenced
     - -122.7
     - -748
     - not timed
     - 90,927
     - 9.1%
   * - clock tree
     - -117.1
     - -31,143
     - -6.5
     - 108,783
     - 10.4%
   * - global route
     - -199.2
     - -201,044
     - 0.0
     - 114,281
     - 9.9%
   * - detailed route, four repair rounds, fill
     - -21.4
     - -711
     - -1.1
     - 116,816
     - 12.2%

Detailed routing leaves no router violation. The final netlist holds 22,456 hold
buffers (19% of the cells) and 2,590 clock buffers. The clk tree has 358.6 ps mean
insertion at the slow corner and 234.3 ps at the fast one. The RAM clock pins lead the
registers that drive them by 35.4 ps and 30.9 ps.

Every remaining setup miss is an ingress input path (``ing_key``, ``ing_valid`` and
``ing_tag`` into the skid and lookup registers). The input budget leaves 35% of the
period, each of these paths pays about 70 ps in clock derates, and the 1,976 registers
behind them are clocked 20 ps early to help their hold, with hold buffers on the same
paths. The one hold miss is on the same kind of endpoint. The results move a lot with
small changes: the same settings with a 10 ps register lead gave -99.6 ps.
