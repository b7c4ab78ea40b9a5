Daisy-LFE integration notes
===========================

The chip holds four ``daisy_lfe`` blocks, one per ingress pipeline, each
working on its own. Each block sits between the header parser (west), the table
partitions of the neighbor block (east), the next-hop stage (north) and the
AHB-Lite fabric (south). Its ports, registers and transfer rules are in the
interface document, and its design in the specification. These notes give what
the chip must provide and may assume.

Clocks
------

- ``clk`` is the core clock, 925.9 ps (1.08 GHz) in the base revision and 892.9
  ps (1.12 GHz) in the ECO revision. The block builds its own tree from the
  ``clk`` pin.
- ``hclk`` is the 400 MHz AHB fabric clock (2.5 ns), asynchronous to ``clk``.
  Every path between the two domains goes through the block's own synchronizers
  and is bounded inside, so the chip must not time ``clk`` against ``hclk``.
- In scan shift both clocks run at 10 ns.
- Each clock must run while its own reset is asserted, because both resets are
  synchronous. The clk-side status and crossings also need ``clk`` to run for
  any AHB access that reads through the clk domain to complete.

Resets
------

- ``rst_n`` resets the clk domain. It may be asserted and released at any time,
  because it goes through a two-flop synchronizer. One low sample at a ``clk``
  edge is a full reset, and we recommend holding it low for at least two
  ``clk`` cycles so that a short pulse is never missed.
- ``hresetn`` resets the hclk domain and is used directly as a synchronous
  reset, with no synchronizer. We assume that the fabric releases it in step
  with ``hclk``, meeting the same 50% input budget as the AHB inputs. A release
  that is not aligned to ``hclk`` can leave part of the slave in reset for one
  cycle longer than the rest. The first edge that samples it high already takes
  an address phase.
- Either reset may come alone, at any time, and the other domain keeps running.
  The interface document says what each does at the ports.
- ``rst_n`` loses every key in flight, including those accepted in the two
  cycles before the reset takes effect, and every commit. The header parser and
  the next-hop stage must be able to retire packet tags that never get a result
  (after ``rst_n``, or when a partition does not answer).

Software
--------

At power-up and after every ``rst_n``:

1. Wait until STATUS.CLK_IN_RESET reads 0.
2. Write the seven boundaries (BOUND_LO and BOUND_HI). The shadow keeps its
   values through either reset, and after ``rst_n`` alone this step may be
   skipped.
3. Write 1 to COMMIT.
4. Wait until STATUS.TABLE_READY reads 1. ``ing_ready`` rises once the reset
   sweep has ended and the commit has loaded the boundaries.

To update the table, write the boundaries while COMMIT_PENDING reads 0, then
write COMMIT. A write to the boundaries or to COMMIT while a commit is pending
ends with ERROR. Software therefore polls STATUS first. After ``hresetn``
alone, COMMIT_PENDING reads 0 even if a commit was pending. Read EPOCH to learn
whether that commit was applied or staged, and commit again if it was not.

Table partitions (east)
-----------------------

The block assumes the following of the neighbor.

- Each partition takes a request in every cycle, with no ready.
- Each partition returns ``pres_valid`` with the next hop exactly
  ``PARTITION_LATENCY`` (8) cycles after the request. A result at any other
  time is ignored and counted (RESULT_UNEXPECTED), and the key whose result did
  not come gets none (RESULT_MISSING). If the neighbor's latency changes, the
  parameter changes and the block is built again.
- ``pres_`` comes from registers and arrives within 45% of the period after the
  clock edge, and ``preq_`` is taken by registers with 55% of the period left
  to them.
- A table update keeps the old routing working until it has drained. The
  neighbor holds the new table in place before software commits the new
  boundaries. Requests routed by the old boundaries can still be sent up to 3 ×
  ``NUM_SELECTORS`` + 4 = 40 cycles after the cycle in which the block applies
  the commit, and the partition that receives them must still answer them. The
  block caches none of those answers.
- The partition's answer is taken as given. The block checks nothing about it
  beyond its timing.

Header parser (west) and next-hop stage (north)
-----------------------------------------------

- ``ing_key``, ``ing_tag`` and ``ing_valid`` arrive with 65% of the period used
  outside, and ``ing_ready`` leaves a register with 35% of the period left for
  the parser, because the parser sits beyond the table partitions.
- The parser need not hold a key while ``ing_ready`` is 0.
- Each ``res_`` port delivers at most one result per cycle with no ready, so
  the next-hop stage must take every result. Results of one selector can come
  out of order, and the packet tag identifies them. ``res_`` leaves registers
  with 50% of the period left outside.

Port budgets and electrical assumptions
---------------------------------------

The budgets are the specification's limits, counted from the mean clock arrival
at the block's registers. The percentages are listed by port in the interface
document and the picosecond figures for both revisions in the specification
(Timing margins). The block is timed with every input driven by a
BUFx2_ASAP7_75t_R and every output loaded with 5 fF, so a port that sees a
weaker driver or a larger load needs a buffer at the chip level. The
constraints are in ``constraints/daisy_lfe_func.sdc`` and
``constraints/daisy_lfe_shift.sdc``.

Scan
----

- 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, each within one clock
  domain, stitched by placement in the layout. The chains invert, because the
  scan flops give only QN. The chain order and lengths come with the netlist.
- ``scan_en`` selects shift, and ``test_mode`` holds the clock gates open. Both
  are 0 in functional mode and must be tied or driven low there.
- Shift runs at 10 ns on both clocks with 50% input and output budgets. Hold
  ``rst_n`` and ``hresetn`` high while shifting.
- The reset synchronizer flops and the 24 RAMs are not in the chains. After a
  scan test, assert ``rst_n`` before functional use, so that the reset sweep
  clears the RAMs.

Power
-----

- The supply reaches the block through its M9 pins (ten for VDD and ten for
  VSS), on the straps of its M8 and M9 mesh.
  Signals use M1 to M7 only. The block's abstract blocks M1 to M8 over its
  whole area and leaves M9 open, so the chip's grid can reach the pins.
- The block is signed off at 3% static IR drop per rail, measured from its own
  pins, with 5 mW per tag RAM and 3 mW per result RAM at 1.12 GHz (estimates).
  Because the drops of the levels add, the chip grid's drop down to these pins
  must fit within the chip's own share of its total budget.
- Our estimate of the block's power is 150 to 250 mW. The power report of the
  workload run gives the figure for each revision.

Hand-off
--------

Both revisions are delivered, the base at 925.9 ps and the ECO revision at
892.9 ps. The ECO revision keeps the base's ports, pin positions, macros, power
grid and clock tree, and the chip sees the same abstract. ``make handoff``
builds these views of the base revision from its routed database into
``build/flow/handoff``:

- GDS and LEF,
- Liberty timing views for each sign-off corner, written from a constraint set
  without the driving-cell lines,
- the Verilog netlist with the scan chains stitched,
- one SPEF, which serves every corner because the kit has one set of
  extraction rules,
- the SDC for the ``func`` and ``shift`` modes.

The ECO revision has no routed database yet, so its views are not built.

The ``func`` SDC takes its port delays from the mean clock arrival through the
``at_mean_arrival`` procedure of the sign-off command's ``sdc.tcl``, which it
sources, and holds ``scan_en`` and ``test_mode`` at 0 only when the environment
sets ``SIGNOFF_MODE``. A chip flow that reads it must provide both, or replace
those lines with its own.

The runs table in ``runs/`` gives the sign-off figures of each revision,
including the round-by-round ECO table of WNS, TNS, hold and instances touched.
