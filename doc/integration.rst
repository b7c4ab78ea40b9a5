Daisy-LFE integration notes
===========================

The chip holds four ``daisy_lfe`` blocks, one per ingress pipeline, each
working on its own. Each block sits between the header parser (west), the table
partitions of the neighbor block (east), the next-hop stage (north) and the
AHB-Lite fabric (south). Its ports, registers and transfer rules are in the
interface document, and its design in the specification. These notes give what
the chip must provide and may assume.

Revisions
---------

Three revisions are delivered. The base and the ECO revision share the RTL, the
ports, the pin positions, the RAM places, the power grid, the clock tree and every
wire, so the chip sees one abstract for both. Revision B0 lays the base's
synthesized netlist out again at the ECO revision's clock, in the same outline and
with the same pins, and is described below (Revision B0).

.. list-table::
   :header-rows: 1
   :widths: 19 21 30 30

   * - item
     - base
     - ECO revision
     - B0
   * - core clock ``clk``
     - 925.9 ps (1.08 GHz)
     - 892.9 ps (1.12 GHz)
     - 892.9 ps (1.12 GHz)
   * - sign-off configuration
     - ``signoff/daisy_lfe.toml``
     - ``signoff/daisy_lfe_eco.toml``
     - ``signoff/daisy_lfe_b0.toml``
   * - layout
     - the routed base
     - the base with 86 cells moved to a faster threshold in place, in round 1
     - the base's netlist placed and routed again, with a clock tree, repair and
       spare cells of its own
   * - port budgets
     - the same percentages of each revision's own period
     - the same percentages of each revision's own period
     - the same percentages of each revision's own period

The 86 swapped cells keep their footprint and their place, so no net changed and the
ECO revision's GDS differs from the base only inside those cells. The ECO revision
draws slightly more leakage (the power figures are in the README).

Changes from release 1.0 to 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 keeps release 1.0's RTL, netlists, layouts and GDS of both
revisions, byte for byte. What changed for the chip:

- The Liberty views are written with the inputs of each gate timed one by one,
  as the chip's timer does, and now agree with flat timing of the block within
  -2.8 and +2.4 ps at every port (Hand-off below). Release 1.0's views were up
  to 16.3 ps pessimistic on hold at the AHB inputs. Take the new views.
- The crossing bounds of the register interface were restated as proven with
  a synchronizer resolving one cycle late (Software below). CLK_IN_RESET may
  read 0 for up to 5 ``hclk`` cycles after ``rst_n`` falls, where release
  1.0's document promised 4 cycles from the clk domain's reset. The other
  bounds became tighter.
- The hand-off SDC, the abstract, the netlist, the SPEF and the port timing are
  unchanged.

Revision B0
-----------

B0 takes the base's synthesized netlist unchanged and lays it out again at 892.9
ps (1.12 GHz), from the base's floorplan, pin placement and outline. Its clock tree,
placement, timing repair and spare cells are its own. ``make b0`` builds it in
``build/b0`` (``REVISION=b0``), its sign-off configuration is
``signoff/daisy_lfe_b0.toml``, and ``make REVISION=b0 handoff`` writes its views to
``build/b0/handoff``. Run r20 is its build record (r17, r18 and r19 its earlier
builds), run r21 its release sign-off, and the specification (Revision B0) gives its
design.

The sections from Clocks to Hand-off hold for B0 as they do for the ECO revision,
except where this section says otherwise.

Same for the chip
~~~~~~~~~~~~~~~~~

The chip places and routes B0 as it does the base. These are the same as in the
base:

- the outline, 207.144 x 310.770 um,
- every signal pin and its place,
- the M9 supply pins,
- the RAM places,
- the RTL and the synthesized netlist, and with them the ports, the registers and
  their behaviour,
- the 16 scan chains, on the same ports and in the same domains (chains 0 to 14
  on ``clk`` and chain 15 on ``hclk``),
- the port budgets as percentages of the period, which at 892.9 ps are the ECO
  revision's figures in ps (Port timing).

``make REVISION=b0 check-handoff`` compares B0's abstract with the base's pin by
pin, supply pins included.

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - item
     - base and ECO revision
     - B0
   * - clock tree
     - built by the tree builder from the ``clk`` pin
     - a trunk from the ``clk`` pin to a hub at the middle of the die, with the
       clock gates at the centroids of their registers
   * - latest ``clk`` register, slow corner
     - 386.3 ps in the base (mean 361.0 ps)
     - 317.5 ps (mean 297.5 ps)
   * - hand-off SDC
     - port delays from the mean clock arrival at the registers of the base's tree
     - port delays from the mean clock arrival at B0's registers
   * - reference register arrivals
     - Port timing
     - Clock below
   * - scan chain order
     - stitched by placement, 2,341 clock-leaf changes
     - re-formed along the clock leaves, 961 clock-leaf changes
   * - spare cells
     - none
     - 1,020 cells in 85 groups (Spare cells below)
   * - views
     - ``build/flow/handoff`` and ``build/eco/handoff``
     - B0's GDS, netlist, SPEF, Liberty and SDC in ``build/b0/handoff``
   * - power
     - Power
     - B0's figures below

The clock-leaf changes are counted by ``scripts/check_scan_order.py`` as pairs of
consecutive flops in a chain whose clock nets differ. The chain order and lengths
come with B0's netlist.

B0's hand-off SDC differs from the ECO revision's although the period and the
budgets are the same, because B0's shorter tree moves the mean clock arrival at its
registers. The chip must take B0's SDC and balance its launching and capturing
registers to B0's mean insertion delay, not to the base's.

Hold is repaired once, on the routed wires, and the ingress registers to 8 ps of hold
above the others. Every input port's first cell stands within 25 um of its pin, so
each view's pin capacitance is that of a cell and a short wire.

The figures below come from B0's sign-off and hand-off in the release run (r21).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - B0
   * - static IR drop used of the block's 3%, in % and mV
     - 1.76% (12.3 mV)
   * - workload power at the typical corner, and the RAMs' share
     - 234.7 mW, 172.7 mW of it in the RAMs (estimate)
   * - views against flat timing, largest setup and hold difference at each
       corner (``make REVISION=b0 check-handoff``)
     - slow -0.75 / -0.73 ps, typical -0.73 / -0.53 ps, fast -0.66 / -0.48 ps
   * - tightest ingress input in flat timing with the hand-off SDC, setup at the
       slow corner and hold at the fast corner
     - setup +27.1 ps, hold +8.3 ps

Clock
~~~~~

B0's ``clk`` tree runs as a trunk from the ``clk`` pin to a hub at the middle of
the die, and the tree builder works below the hub. The clock gates are placed at
the centroids of their registers. At the slow corner the tree reaches its latest
register at 317.5 ps, with a mean arrival of 297.5 ps over its registers, against
386.3 and 361.0 ps in the base. At the fast corner the latest arrival is 215.3 ps
and the mean 198.1 ps. The tree builder works to a skew limit of 40 ps,
and the arrivals at the ``clk`` registers spread over 40.6 ps at the slow
corner and 34.2 ps at the fast corner.

Sign-off measures B0's port budgets from B0's reference registers, chosen and used
as Port timing describes. Their arrivals on sign-off's parasitics, in ps, are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - corner
     - B0, early / late
   * - clk
     - slow
     - 279.18 / 327.42
   * - clk
     - typical
     - 220.08 / 255.68
   * - clk
     - fast
     - 188.37 / 219.49
   * - hclk
     - slow
     - 127.10 / 148.37
   * - hclk
     - typical
     - 95.19 / 110.56
   * - hclk
     - fast
     - 78.36 / 90.66

Spare cells
~~~~~~~~~~~

B0 carries groups of spare cells, so that a later stepping can change the logic in
metal alone. There are 85 groups of 12 cells, 1,020 cells in all (1.04% of the
instances), and every register lies within 18.6 um of a group. Each group holds
the following RVT cells.

.. list-table::
   :header-rows: 1
   :widths: 22 10 28 10 30

   * - function
     - name
     - master
     - per group
     - inputs
   * - inverter
     - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 2
     - low tie
   * - 2-input NAND
     - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - high tie
   * - 2-input NOR
     - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - low tie
   * - AND-OR-invert (2-1)
     - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - low tie
   * - AND-OR (2-2)
     - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - low tie
   * - flop, rising edge
     - ``dffhqn``
     - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - ``D`` on the low tie, ``CLK`` on the ``clk`` tree
   * - tie low
     - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - none
   * - tie high
     - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - none

A spare is named ``spare_g<group>_<function>_<index>`` with the name of its function
from the table (for example ``spare_g12_nand2_0``), and the tie nets of a group are
``spare_g<group>_low`` and ``spare_g<group>_high``. ``make REVISION=b0
spares-list`` writes the hand-off list ``build/b0/handoff/daisy_lfe_spares.tsv``,
which gives the instance, master, function, group, x and y in um, and orientation
of each spare.

Each group has its own two tie cells. The NAND inputs rest on the high tie and all
other inputs on the low tie, so a NAND or NOR gate becomes an inverter when one of
its inputs is cut from its tie. The kit has no mux cell, and the AO22 with one of
the group's inverters on its select serves as one. The outputs are left open. The
gates and tie cells are dont-touch, so that repair and fill leave them in place.
The flops are on the ``clk`` tree like any other register, and they are left out
of the scan chains by name.

A metal-only change is made as follows:

1. Choose a group near the logic to be changed, from the hand-off list.
2. Cut each chosen input off its tie, and leave the unused inputs on their ties.
3. Route the new nets on M2 to M7, with the vias V1 to V6. The base layers (the
   cells' layers and the rows), M8 and M9 must not change.
4. Run the equivalence job against the changed RTL, and sign off again.

A spare flop needs only its ``D`` and ``QN`` wired, because it already has its
clock. A flop that is put to use stays off the scan chains and keeps its spare
name, since the scan checks pass it by that name.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Revision B0 is new, with its views and the list of its spare cells in
``build/b0/handoff``. The base and the ECO revision are unchanged from release 1.1.

Clocks
------

- ``clk`` is the core clock, 925.9 ps (1.08 GHz) in the base revision and 892.9
  ps (1.12 GHz) in the ECO revision. The block builds its own tree from the
  ``clk`` pin.
- ``hclk`` is the 400 MHz AHB fabric clock (2.5 ns), asynchronous to ``clk``.
  Every path between the two domains goes through the block's own synchronizers
  and is bounded inside: the data and toggles of each crossing must arrive within
  one ``clk`` period, which the block's constraints hold with
  ``set_max_delay -ignore_clock_latency`` and no hold check, and which sign-off
  times. No port path crosses between the clocks, and the timing views have no
  arc or check between ``clk`` and ``hclk``. The chip must therefore declare the
  two clocks asynchronous to each other and has nothing to time between them at
  the block.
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

1. Wait until STATUS.CLK_IN_RESET reads 0. CLK_IN_RESET rises only up to 5
   ``hclk`` cycles after ``rst_n`` falls, so software that asserts ``rst_n``
   itself must first see CLK_IN_RESET at 1, or let those 5 cycles pass, before
   it takes a 0 as the end of the reset. It reads 0 again within 9 ``hclk``
   cycles of the clk domain's last reset cycle.
2. Write the seven boundaries (BOUND_LO and BOUND_HI). The shadow keeps its
   values through either reset, and after ``rst_n`` alone this step may be
   skipped.
3. Write 1 to COMMIT.
4. Wait until STATUS.TABLE_READY reads 1. ``ing_ready`` rises once the reset
   sweep has ended and the commit has loaded the boundaries.

To update the table, write the boundaries while COMMIT_PENDING reads 0, then
write COMMIT. A write to the boundaries or to COMMIT while a commit is pending
ends with ERROR. Software therefore polls STATUS first. COMMIT_PENDING clears
within 5 ``hclk`` cycles of the COMMIT write, or of the staged commit's apply
when one was already waiting for a sweep. After ``hresetn`` alone,
COMMIT_PENDING reads 0 even if a commit was pending. Read EPOCH to learn
whether that commit was applied or staged, and commit again if it was not.

The bus itself waits for the clk side, so no software delay is needed after
``hresetn``. The first access to COMMIT or to a RO clk register after it holds
``ahb_hreadyout`` low until LINK_READY, which is set within 9 ``hclk`` cycles.
A read of a RO clk register then has at most 7 wait states, so a bus time-out
must allow at least 16 wait states for that first access. These figures hold
with a synchronizer resolving one cycle late, and the interface document gives
them with the events they are counted from.

Table partitions (east)
-----------------------

The block assumes the following of the neighbor.

- Each partition takes a request in every cycle, with no ready.
- Each partition returns ``pres_valid`` with the next hop exactly
  ``PARTITION_LATENCY`` (8) cycles after the request. A result at any other
  time is ignored and counted (RESULT_UNEXPECTED), and the key whose result did
  not come gets none (RESULT_MISSING). If the neighbor's latency changes, the
  parameter changes and the block is built again.
- ``pres_`` comes from registers and may use 45% of the period outside the
  block. ``preq_`` leaves the block's registers and reaches its pins within 55%
  of the period, which leaves 45% to the partition.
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

- ``ing_key``, ``ing_tag`` and ``ing_valid`` may use 65% of the period outside
  the block, and ``ing_ready`` reaches its pin within 35% of the period, which
  leaves 65% to the parser. The parser sits beyond the table partitions, so it
  gets the larger share.
- The parser need not hold a key while ``ing_ready`` is 0.
- Each ``res_`` port delivers at most one result per cycle with no ready, so
  the next-hop stage must take every result. Results of one selector can come
  out of order, and the packet tag identifies them. ``res_`` leaves registers
  and reaches its pins within 50% of the period.

Port timing
-----------

Each budget is the share of its clock's period that the chip may use outside the
block (the input or output delay). It counts from the mean clock arrival at the
block's registers, so the chip must balance its own launching and capturing
registers to the block's mean insertion delay. The budgets are the
specification's limits, and they are the same percentages in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 26 30 8 12 12 12

   * - interface
     - ports
     - clock
     - budget
     - base (ps)
     - ECO (ps)
   * - header parser (west)
     - ``ing_valid``, ``ing_key``, ``ing_tag`` in, ``ing_ready`` out
     - clk
     - 65%
     - 601.8
     - 580.4
   * - table partitions (east)
     - ``preq_`` out, ``pres_`` in
     - clk
     - 45%
     - 416.7
     - 401.8
   * - next-hop stage (north)
     - ``res_`` out
     - clk
     - 50%
     - 463.0
     - 446.5
   * - core reset and clk scan chains
     - ``rst_n``, ``scan_in[14:0]`` in, ``scan_out[14:0]`` out
     - clk
     - 50%
     - 463.0
     - 446.5
   * - scan controls
     - ``scan_en``, ``test_mode`` in
     - clk
     - 0%
     - 0
     - 0
   * - AHB-Lite (south)
     - ``ahb_`` in and out
     - hclk
     - 50%
     - 1,250
     - 1,250
   * - AHB reset and hclk scan chain
     - ``hresetn``, ``scan_in[15]`` in, ``scan_out[15]`` out
     - hclk
     - 50%
     - 1,250
     - 1,250

The minimum input and output delay is 0 on every port, so a path outside the
block may be as short as the chip likes. ``scan_en`` and ``test_mode`` are held
steady by the tester round every capture, so they are given the whole period
inside the block. Both are held at 0 in functional timing.

The block is timed with every input driven by a BUFx2_ASAP7_75t_R and every
output loaded with 5 fF, so a port that sees a weaker driver or a larger load
needs a buffer at the chip level.

Sign-off measures each budget from the clock arrival at one reference register,
the one nearest the mean arrival of its clock. The hand-off constraints give
the same delays as numbers from the ideal clock edge at the block's clock pin.
An input's maximum delay is its budget plus the reference register's late
arrival, and its minimum delay is that register's early arrival. An output's
maximum delay is its budget less the late arrival, and its minimum delay is the
negative early arrival. The arrivals on sign-off's parasitics, in ps, are:

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - clock
     - corner
     - base, early / late
     - ECO revision, early / late
   * - clk
     - slow
     - 337.15 / 387.73
     - 337.15 / 387.73
   * - clk
     - typical
     - 258.15 / 295.85
     - 258.15 / 295.85
   * - clk
     - fast
     - 216.14 / 248.30
     - 215.80 / 248.63
   * - hclk
     - slow
     - 145.89 / 168.92
     - 145.89 / 168.92
   * - hclk
     - typical
     - 110.85 / 127.83
     - 110.85 / 127.83
   * - hclk
     - fast
     - 92.53 / 106.21
     - 92.53 / 106.21

The reference register of clk at the fast corner differs between the revisions,
because the threshold swaps moved the mean by less than 0.1 ps. Shift mode
chooses its reference registers on its own, and its clk arrivals lie within
1 ps of these.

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
  The block takes that 3% of the chip's IR-drop budget, and it uses 1.30% (9.1
  mV) in the base revision and 1.34% (9.4 mV) in the ECO revision, with ideal
  supplies on its twenty M9 pin shapes. Because the drops of the levels add,
  the chip grid's drop down to these pins must fit within what is left of the
  chip's total budget after the block's 3%.
- The workload run gives 229.0 mW at the typical corner for the base and 233.9
  mW for the ECO revision, of which the RAMs take 170.1 and 172.8 mW
  (estimates).

Hand-off
--------

``make handoff`` builds the views of each revision from its routed database, the
base into ``build/flow/handoff`` and the ECO revision into ``build/eco/handoff``:

- GDS, and an abstract LEF that blocks M1 to M8 and leaves the M9 supply pins open,
- a Liberty timing view at the slow, typical and fast corner, each written in a
  session of its own,
- the Verilog netlist with the scan chains stitched,
- sign-off's SPEF, which serves every corner because the kit has one set of
  extraction rules,
- the SDC of each mode at each corner (``daisy_lfe_func_slow.sdc`` and so on).

The hand-off SDC stands alone. It is plain SDC in ps, with every port delay as a
number from the ideal clock edge (Port timing above), ``scan_en`` and
``test_mode`` held at 0 in the ``func`` files, and nothing sourced. It is
written from sign-off's own constraints on the routed block and sign-off's
parasitics, and ``make check-handoff`` holds it to them: flat timing of the block
with either set gives the same worst setup and hold slack at every port, in both
modes and at every corner, to within 0.001 ps.

The Liberty views are written without the ports' driving cells, because the view
would otherwise count the driving cell into every arc of its port. Their delay
arcs carry no derate, while their setup and hold values already hold the block's
derated internal paths. The chip must therefore apply its own OCV derates to the
views as it does to its cells. A view left out of the derates reads outputs up to
34 ps more optimistic than the flat block.

``make check-handoff`` times each view in a small top with the same hand-off SDC
as the flat block, at every port of every interface, and compares the two. The
difference is the view's slack less the flat slack. It was the same in both
revisions (run r14), and every port is within the check's bound of 5 ps either
way:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - setup, largest difference
     - hold, largest difference
   * - slow
     - -2.6 ps (``ahb_hwdata[20]``)
     - +2.4 ps (``ahb_hwdata[20]``)
   * - typical
     - -2.6 ps (``ahb_hwdata[20]``)
     - +2.4 ps (``ahb_hwdata[20]``)
   * - fast
     - -2.8 ps (``ahb_hwdata[7]``)
     - +2.4 ps (``ahb_hwdata[20]``)

The views are written by the router's timer. By default it times the inputs of a
gate that carry one signal as switching together, and so read the AO32x1 cells
behind the AHB and ingress inputs 14 to 16 ps faster on the early side than the
chip's timer. Release 1.0's views were therefore up to 16.3 ps pessimistic on
hold and 10.2 ps on setup (``ahb_haddr[3]``, slow corner). The views are now
written with the inputs timed one by one. The port that reads 2.4 ps optimistic
on hold has 182.9 ps of hold slack in flat timing at the slow corner and 81.3
ps at the fast one. No view has an arc or a check between ``clk`` and ``hclk``,
and no port is timed against both.

The tightest ports in flat timing with the hand-off SDC are the ingress inputs:
setup +31.3 ps in the base and +19.8 ps in the ECO revision at the slow corner,
and hold +7.7 ps and +7.4 ps at the fast corner. Hold at the ingress inputs is
the first margin that a chip-level clock skew would eat.

The runs table in ``runs/`` gives the sign-off figures of each revision, and the
README the round-by-round ECO table of WNS, TNS, hold and instances touched.
