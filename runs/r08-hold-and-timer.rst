Hold buffers and the flow's timer
=================================

The routed design of r07 held 22,456 hold buffers, 19% of its 116,816 cells, and 42%
more instances than the specification's estimate of 82,000. The flow's own timer read
its worst path 53 ps below sign-off. Both had one main cause, and we fixed it and the
smaller causes in commits 9c9520b, b34c825 and bc8a370.

Census of r07
-------------

``make hold-census`` (``flow/hold_census.tcl``, then ``scripts/hold_census.py``) takes
every tree of hold buffers behind one net and classes it by what it feeds and where
its paths start. It times the layout on the sign-off parasitics at the slow and the
fast corner. The binding corner is the one with the lower hold slack at the chain's
endpoints, and the last three columns count the buffers by the stage that added them.
All hold repair in the flow runs in one mode, with the scan controls free, so the scan
inputs are shift paths and the rest functional ones.

::

   class                  mode    chains  buffers  share  area um2   fast   slow      cts  grouted   routed
   ingress inputs         func      1632     2420  10.8%     183.1      0   2420     1917      485       18
   other inputs           func       298      670   3.0%      55.8     77    593      544       33       93
   scan SI                shift     2180     4381  19.5%     365.1   4311     70     3144      609      628
   RAM inputs             func       848     1939   8.6%     159.2   1912     27     1726       16      197
   output ports           func       353      390   1.7%      30.1    389      1       40       22      328
   register to register   func      6600    12656  56.4%    1065.3  12622     34     7765     3667     1224
   total                           11911    22456 100.0%    1858.7

Register-to-register paths took more than half. On a routed block with a skew of
48 ps and 8 ps of hold uncertainty, few such paths should need any.

Causes
------

- **The timer's aim.** The layout hook gave ``set_signoff_aim`` with its defaults, which
  suit a sign-off that counts crosstalk: a factor on late data in a design with clock
  gates, and coupling. Our sign-off times by the Liberty tables and the SDC's derates
  alone. On the r07 layout with the sign-off SPEF, the flow's timer read setup
  -17.5 ps and hold -11.7 ps where sign-off reads +32.1 ps and +6.2 ps. Every repair,
  from the tree on, padded hold by about 18 ps beyond need and chased 50 ps of setup
  that sign-off does not ask for. The earlier comparison (tools/README.rst) blamed the
  router's delays, because the aim is kept in the database and was still active in a
  session without the hook. With ``set_signoff_aim -placed`` the same reading gives
  +32.0 ps and +6.2 ps, and +29.1 ps and +6.2 ps on the router's own extraction.
- **No delay cells.** The ``*xp*`` pattern of ``DONT_USE_CELLS`` also bars the kit's
  hold-delay cells HB1xp67 to HB4xp67, so every fix was a chain of plain buffers (1.9
  buffers a chain on average). The layout now frees the RVT delay cells
  (``HOLD_CELLS``), while synthesis keeps its own list.
- **The input register lead.** The registers behind the input ports were built 20 ps
  early. That buys input hold with ingress setup, which the ECO clock shortens by
  11.6 ps. They are now built at the mean arrival that the port budgets count from
  (``INPUT_REGISTER_LEAD`` 0).
- **Scan order.** The chains are already ordered by clock leaf after the tree
  (``flow/restitch.tcl``), so a scan input needs a fix only where its chain changes
  leaf. That part was left as it is. The fixes above took the scan class from 4,381 to
  1,720 buffers.

Trials
------

Each trial ran from synthesis to the stage shown, with four threads, in a build folder
of its own. Figures are the flow's timer with the new aim, at 925.9 ps. The 892.9 ps
column times the final layout on the router's extraction with the clock at the ECO
period, everything else as sign-off's functional mode.

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - cells
     - setup WNS
     - hold WNS
     - SLVT
     - at 892.9 ps
   * - x1
     - aim, delay cells, input lead 20 ps
     - 96,319 (groute)
     - +8.4 ps
     - +5.8 ps
     - 6.7%
     - not routed
   * - x2
     - x1 with input lead 0
     - 95,201
     - +0.6 ps
     - +8.7 ps
     - 6.9%
     - -20.4 ps, TNS -1,386 ps, 286 endpoints (257 ingress)
   * - x3
     - x2 with a setup margin of 25 ps
     - 96,165
     - +31.1 ps
     - +0.1 ps
     - 9.3%
     - +2.0 ps
   * - x4
     - x2 with a setup margin of 33 ps
     - 97,261
     - +23.1 ps
     - +8.0 ps
     - 10.4%
     - +7.0 ps
   * - x5
     - x4 with the RAM clocks asked 30 ps early
     - 98,701 (groute)
     - -5.3 ps
     - -4.5 ps
     - 7.9%
     - not routed

x1 against x2 shows that the input lead bought little. x2 has fewer hold buffers than
x1 (5,653 against 5,791 after global routing) and leaves the ingress paths at their
budget. The lead was worth having only while the timer padded hold.

x2 meets the base clock with nothing in hand. At 892.9 ps it misses by 20.4 ps on 286
endpoints, 257 of them ingress paths whose window the ECO cannot widen: their hold is
set by the port register clocks, which are frozen. A setup margin of 33 ps in every
repair, the difference between the two clocks, costs 2,060 cells (2.2%) and 3.5 points
of SLVT, and leaves the base with +7 ps at the ECO clock. We kept it (``SETUP_MARGIN``).

x5 asked the RAM clocks to lead their drivers by 30 ps, which the specification's clock
aims then asked for. The tree builder cannot reach the RAM pins sooner, so it delayed
every other sink: the mean insertion delay at the slow corner rose from 390 ps to 446 ps
and the latest sink to 471 ps, over the 420 ps aim. The port paths lost 5 to 6 ps each
way and global routing missed both setup and hold. The RAM inputs meet hold without a
lead (99% of them have 4.6 ps or more under ideal clocks), so the aim now allows the
RAM clocks from 10 ps behind to 50 ps ahead of their drivers, and the flow asks for no
lead.

Result
------

The flow of b34c825 at eight threads repeated x4 exactly, cell for cell, so the thread
count does not change the layout. Its first full sign-off failed one item: placement had
sized 14 of the scan outputs' port buffers to HB1 delay cells, the scan reorder took only
a BUF as a port's own buffer, and so tied those ports straight to their last flops
(electrical, port_buffers). bc8a370 takes a delay cell too, and its layout (r09) is the
one below. On the flow's timer it meets setup by 28.6 ps and hold by 7.3 ps, with no
overflow, no router violation and nothing on the pending list.

The census of the final layout, on the parasitics of its sign-off run (r09)::

   class                  mode    chains  buffers  share  area um2   fast   slow      cts  grouted   routed
   ingress inputs         func      1679     1897  29.1%     128.9      0   1897     1307      572       18
   other inputs           func       203      689  10.6%      47.1      0    689      203      486        0
   scan SI                shift     1073     1720  26.4%     101.3   1706     14      478     1232       10
   RAM inputs             func       301      545   8.4%      34.4    545      0      323      205       17
   register to register   func      1230     1661  25.5%      96.7   1661      0       65     1594        2
   total                            4486     6512 100.0%     408.4

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - bc8a370 (r09)
   * - cells, routed
     - 116,816
     - 97,122
   * - against the estimate of 82,000
     - +42%
     - +18.4%
   * - hold buffers (``hold*``)
     - 22,456 (19.2% of cells)
     - 6,512 (6.7%)
   * - their cell area
     - 1,858.7 um2
     - 408.4 um2
   * - cells that are delay cells (HB1 to HB4)
     - 0
     - 8,397
   * - setup repair buffers (``rebuffer*``)
     - 16,768
     - 14,759
   * - cell area (the flow's report)
     - 42,455 um2, 67%
     - 40,469 um2, 64%
   * - SLVT share
     - 12.2%
     - 9.3%
   * - flow's setup WNS, global route
     - -199.2 ps
     - +28.1 ps
   * - flow's setup WNS, final
     - -21.4 ps
     - +28.6 ps
   * - flow's hold WNS, final
     - -1.1 ps
     - +7.3 ps
   * - sign-off hold WNS, FF
     - +6.2 ps
     - +7.2 ps
   * - power on the workload, TT
     - 237.4 mW
     - 229.0 mW

The delay cells outnumber the hold buffers because hold repair also sized existing
buffers, the input port buffers among them, into delay cells.

What stands
-----------

- The ingress class is now the largest. Input ports are timed from the mean clock
  arrival with a minimum delay of 0 and no common clock path, so every input bit pays the
  late and early derates on the whole insertion delay (about 40 ps at the slow corner,
  where these chains bind) and needs one delay cell. Only a shorter tree or a minimum
  input delay from the chip would remove them.
- Global routing adds most of the rest (4,089 of 6,512), on scan inputs and
  register-to-register paths, when the wires are first estimated from routes. We have not
  checked how many of those the routed design still needs.
- The scan chains change clock leaf about 1,070 times with a fix; reordering the leaves
  by arrival was not tried.
