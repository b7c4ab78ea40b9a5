Daisy-LFE specification
=======================

Daisy-LFE (``daisy_lfe``) is the route lookup front end of one ingress pipeline
of a 12.8 Tb/s line-card forwarding ASIC, which holds four of these blocks.
Twelve selectors each take one 64-bit key a cycle (an IPv6 /64 or a
VRF-qualified IPv4 address), look it up in their own copy of a 512-entry
popular-key cache, and send misses to one of eight table partitions in the
neighbor block. The forwarding table is split across the partitions by address
range, and each selector picks the partition by comparing its key with seven
programmable boundaries. When two or more selectors want the same partition in
one cycle, one wins and the others hold, and the winner's result is later
written into all twelve caches. Popular keys then stop contending.

The block is flat, in ASAP7, at 1.08 GHz (925.9 ps) in the base revision and
1.12 GHz (892.9 ps) in the second stepping, which is reached by timing ECO on
the routed base database. Its ports and registers are specified in the
interface document, and its integration in the integration notes.

Background
----------

The scheme follows the reference letter on adaptive block selection
("Throughput Increase in Packet Forwarding Engines Using Adaptive
Block-Selection Scheme", IEEE Communications Letters, vol. 9, no. 9, 2005). Its
section II gives the parts we use:

- a range detector per selector that picks one table block for each key,
- one contention resolver per block that grants the highest-priority requester
  and holds the rest, with priorities that rotate every cycle so that none of
  the M selectors holds for more than M − 1 cycles,
- a small popular-prefix table next to each selector, identical in all
  selectors, into which the next result of a block is placed whenever that
  block sees contention.

We depart from the letter in four ways. We cache exact keys rather than
expanded prefixes. The cache is a 2-way set-associative RAM rather than a fully
associative TCAM. A held miss waits in a short queue of its own selector
instead of stopping the selector, and hits keep flowing past it. A table update
flushes the caches by epoch. The letter's section III defines the change in
traffic bias that our workload uses. The filter-based engine of the Caesar
paper ("Caesar: High-Speed and Memory-Efficient Forwarding Engine for Future
Internet Architecture", section 2.2) is background only, and its filter-based
lookup has no part in this block.

Size parameter
--------------

The selector count is ``NUM_SELECTORS``, 12 as planned, with an accepted range
of 8 to 14. At 8 the block loses about a third of its area and the sustained
throughput scales down with it. The retry bound under any arbiter that grants
once a cycle is ``NUM_SELECTORS - 1`` cycles, which meets the required 11 only
at 12 or fewer selectors. We keep 12. The count would only be lowered if the
first synthesis came out far above the planned size. ``NUM_PARTITIONS`` is 8
and ``PARTITION_LATENCY`` is 8, both fixed by the neighbor.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - module
     - count
     - function
   * - ``lfe_ingress``
     - 12
     - west-edge skid buffer (2 entries) and registered ``ing_ready``
   * - ``lfe_range_select``
     - 12
     - set hash, seven 64-bit boundary compares, request epoch
   * - ``lfe_selector``
     - 12
     - RAM port, tag compare, victim choice, request queue, head request,
       issue register, output queue, ``res_`` register
   * - ``lfe_arbiter``
     - 8
     - rotating-priority grant across the selectors, contention flag
   * - ``lfe_request_xbar``
     - 1
     - 12-to-8 mux of the issue registers by the registered grants, ``preq_``
       registers
   * - ``lfe_return_path``
     - 1
     - per-partition delay line of who asked, ``pres_`` registers, 8-to-12
       result steering, missing and unexpected results
   * - ``lfe_fill``
     - 1
     - fill scheduling, fill contexts, row assembly, fan-out to 24 RAMs, sweep
       writes
   * - ``lfe_epoch``
     - 1
     - committed boundaries, epoch, staged commit, reset and commit sweeps,
       ``table_ready``
   * - ``lfe_regs``
     - 1
     - AHB-Lite slave in ``hclk``, shadow boundaries, both sides of the
       crossings
   * - ``lfe_counters``
     - 1
     - event counters in ``clk``, each behind its own clock gate
   * - wrappers
     -
     - ``lfe_tag_ram``, ``lfe_result_ram``, ``lfe_clock_gate`` (ICG),
       ``lfe_sync`` (two-flop synchronizer), ``lfe_reset_sync``

Each selector instantiates one tag RAM and one result RAM.

Pipeline
--------

Edges are numbered from the ingress register (E1). Without contention a key
moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - lookup and miss path
   * - E1
     - key in the west-edge skid buffer
   * - E1 to E2
     - set hash and boundary compares, set address to the RAMs, request epoch
       sampled in the same cycle as the boundaries
   * - E2
     - RAMs sample the set address (unless a cache write takes the cycle).
       The partition and request epoch are registered with the key.
   * - E2 to E3
     - RAM read, tag compare on both ways, victim choice
   * - E3
     - a miss is written into the request queue, a hit into the output queue
   * - E3 to E4
     - arbitration, grant or hold back to the selector
   * - E4
     - grant registered at the arbiter (``grant_q``), contention flag
       (``contention_q``), issue register holds the entry that was arbitrated
   * - E4 to E5
     - crossbar mux from the issue registers by ``grant_q``
   * - E5
     - ``preq_`` registers at the east edge

A key accepted in cycle t is on ``preq_`` in cycle t + 5, against the
specification's limit of 6. The result path is three registers. R1 takes
``pres_`` at the east edge, R2 holds the result steered to its selector, and R3
is the selector's ``res_`` register at the north edge. A miss result is
therefore on ``res_`` three cycles after it is on ``pres_``, and a hit four
cycles after its key was accepted.

Read stops
~~~~~~~~~~

A selector issues a RAM read only when it can take the result. No read is
issued in the three cases below, all decided from registered state. The key
then stays at E1 in the skid buffer, which drops ``ing_ready`` once it holds
two keys.

- A cache write takes the cycle (``cache_write``). The selector knows of it two
  cycles ahead from ``cache_write_soon`` and needs no global stall.
- The request queue's registered free count cannot take the reads already in
  flight. A read is issued only if ``free_q`` ≥ 1 + (a read was issued in the
  last cycle).
- The output queue's registered count plus the reads in flight would exceed its
  four entries.

Because every read issued can end in either queue, both queue conditions apply
to every read. No read result is ever dropped (DR2).

Queues and results
~~~~~~~~~~~~~~~~~~

- Request queue, 3 entries of 187 bits each: key (64), tag (8), set (8),
  partition (3), request epoch (7), victim way (1), kept way's tag word (64)
  and result word (32).
- Output queue, 4 entries of tag (8) and next hop (24).
- A returning miss result always takes its selector's ``res_`` register in that
  cycle, since ``res_`` has no ready and the result returns at a fixed latency.
  Hits leave the output queue, in order, only in cycles with no returning miss.
- Hits never wait behind a held miss, and a selector's results can therefore
  leave out of order. The order on ``res_`` is free and the packet tag
  identifies each result.

Return path
~~~~~~~~~~~

The partitions return only ``pres_valid`` and ``pres_next_hop``. The return
path keeps a delay line of L stages per partition, loaded from the granted
issue register with the selector index, the packet tag, the request epoch and
an expected flag. When a stage leaves the line with its flag set, a result is
due in that cycle.

- A due result with ``pres_valid`` high is steered to its selector (R2).
- A due result with ``pres_valid`` low produces nothing for that key.
  RESULT_MISSING counts it, and a fill waiting for it is dropped.
- ``pres_valid`` high with no result due is ignored and counted in
  RESULT_UNEXPECTED.

Cache
-----

Each selector has a 2-way cache of 256 sets, 512 entries, with the same content
in all twelve.

- Set index: ``set = key[7:0] ^ key[15:8] ^ ... ^ key[63:56]``, the XOR of the
  eight bytes. The stored tag is ``key[63:8]``, so set and tag give back the
  exact key.
- Tag RAM row (``fakeram_256x128``): way w at bits ``[64*w +: 64]``, holding
  valid in bit 63, epoch in bits 62:56 and ``key[63:8]`` in bits 55:0.
- Result RAM row (``fakeram_256x64``): way w at bits ``[32*w +: 32]``, holding
  8 reserved bits written 0 and the next hop in bits 23:0.
- Hit: valid, entry epoch equal to the current epoch, and tag equal. An entry
  of another epoch is a miss. If both ways hit (the same key filled twice), way
  0 is used, and both hold the same next hop because both came from requests of
  the current epoch.
- Victim: an invalid way or a way whose epoch is not current comes first, way 0
  before way 1. Otherwise the selector's own alternating bit picks the way, and
  the bit flips on every miss that the selector enqueues.
- The kept way is the way that is not the victim. Its 64 tag bits and 32 result
  bits travel with the miss, because the RAMs have no write mask and a fill
  writes the whole row.

All twelve caches receive the same row writes and stay identical. A fill writes
the kept way as its selector read it, which can undo an entry written to that
set after the read. The lost entry costs only a later miss, and every kept way
is written invalid unless it belongs to the current epoch, so no wrong next hop
can come back.

Arbitration and the grant loop
------------------------------

Each of the eight arbiters grants one requesting selector per cycle by rotating
priority. A counter gives the top-priority selector. It is 0 after reset and
advances by one every cycle (modulo N), independent of the grants. The winner
is the first requesting selector at or after the top-priority index in
increasing order, wrapping at N. The winner pops its queue head and the losers
hold, so a head request is granted within N − 1 = 11 cycles of first
requesting, as the letter's section II argues for its contention resolvers.

The loop is: head request register, wire to the arbiter, arbitration, grant
back to the selector, next head request. The head request register holds only a
valid bit and the partition in one-hot form (9 bits), and it and the queue's
head pointer are the only state on the loop. A granted selector loads its next
queued request at the grant edge and presents it in the following cycle without
a gap. ``grant[s]`` is combinational, the OR over the partitions of this
cycle's grants for s.

Every cycle, with no enable, each selector's issue register copies the queue
entry that was at the head. The crossbar, the return path's delay line and the
fill unit read the granted key, tag, epoch and kept way from it in the next
cycle, with the registered grant ``grant_q``. This keeps the wide entry off the
loop and makes the crossbar read the arbitrated entry, not the one behind it
(DR1).

``contention_q[p]`` is 1 when two or more selectors requested partition p in
the arbitration cycle. It drives the fill trigger and the CONTENTION counter.

Because the loop crosses the macro field in both directions, it is placed and
timed first and its cells get the SLVT budget first. Our estimate is 750 to 800
ps against about 824 ps left at the ECO clock after uncertainty and OCV (Timing
margins). The synthesized and placed figures are in the run records.

Fill
----

A contention at partition p schedules the result of that cycle's winner at p as
a fill candidate. The fill unit decides in the cycle after the arbitration,
when ``contention_q`` is seen, and takes the winner's key, set, victim, kept
way and request epoch from its issue register with ``grant_q``.

- At most one fill or commit-sweep row is accepted every four cycles. A fill
  candidate or commit-sweep row is accepted only if neither was accepted in the
  three decision cycles before. The reset sweep takes a row in every cycle and
  holds no later write slot.
- Among several contending partitions in one cycle, the fill unit picks the
  first at or after a pointer, wrapping at P. The pointer starts at partition 0
  after ``rst_n`` and moves to the partition after the chosen one whenever a
  candidate is accepted.
- From the apply cycle until its last row has a write slot, a commit sweep
  takes every free slot and every fill candidate is dropped, as during the
  reset sweep.
- Every candidate not written with a valid new entry is counted in
  FILLS_DROPPED, which can add several in one cycle (the counter's event is a
  count of up to P + 1).

An accepted candidate holds one of three fill contexts from its decision until
its row is assembled. The context lives for L + 3 cycles and decisions come at
most every fourth cycle, so ceil((L + 3) / 4) = 3 contexts suffice at L = 8.

Fill timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - fill path (result on ``pres_`` in cycle c)
   * - F1
     - edge c + 1: ``pres_`` registered at the east edge (R1)
   * - F2
     - edge c + 2: row assembled in the centre of the die
   * - F3
     - edge c + 3: row in the staging registers, one bank per column pair
   * - F4
     - edge c + 4: RAM write edge in all 24 macros

The fill latency is 4 cycles against the specification's limit of 5. The
interface document gives how the testbench sees it through hits. Counted from
the arbitration cycle a, the result is on ``pres_`` in cycle a + 2 + L and the
write edge is a + 6 + L. The fill unit therefore knows of a write L + 4 cycles
before the cycle in which it happens, far more than the two cycles of notice
that ``cache_write_soon`` gives.

Row assembly
~~~~~~~~~~~~

At F2 the fill unit builds both rows from the context and the result.

- The new entry goes into the victim way with valid set, the request epoch and
  ``key[63:8]``, and the next hop into the same way of the result row.
- If the request epoch is not the current epoch, the new entry is written
  invalid and the candidate counts as dropped.
- A kept way whose epoch is not current is written invalid.
- If ``pres_valid`` was low for the result, the candidate is dropped.
- A candidate dropped after it took a write slot may still write the row with
  the new way invalid and the kept way as above, or skip the write. Either is
  allowed, because the read slot was given up in any case and both leave the
  cache correct.

Write fan-out
~~~~~~~~~~~~~

A cache write takes the RAM port of every selector for that cycle (``ce`` = 1,
``we`` = 1). The fill unit drives ``cache_write`` (1 in the cycle whose ending
edge writes), ``cache_write_set``, ``cache_write_tag_row`` and
``cache_write_result_row`` from its staging registers, one copy per column
pair, and ``cache_write_soon``, a register that is 1 exactly two cycles before
``cache_write``. The row therefore crosses the die in two register stages (F2
in the centre, F3 at the column pairs) before it reaches the 24 macros.

Table update and epoch
----------------------

The epoch is 7 bits and is 0 after ``rst_n``. Software writes the shadow
boundaries and then COMMIT. The commit crosses to the clk domain by a toggle,
where it is copied into a staged copy of the boundaries, and the acknowledge
returns to clear COMMIT_PENDING.

- With no sweep running, a commit is applied as soon as it is copied. Applying
  it loads all seven boundaries and advances the epoch by one (modulo 128) at
  one clk edge. The apply cycle is the cycle that begins at that edge, the
  first to use the new values. A commit sweep then writes every row (256) with
  all ways invalid, one row per write slot, from the first free slot in or
  after the apply cycle. Its length is given under STATUS in the interface
  document.
- Lookups continue during a commit sweep, and fill candidates are dropped while
  it owns the write slots (Fill).
- A commit that arrives while a sweep runs is copied into the staged copy at
  once and applied when the sweep ends. It is never lost.
- While one commit is staged, a further commit is not copied and gets no
  acknowledge, so at most one commit is staged and one is pending on the AHB
  side. The shadow stays stable meanwhile because writes to it are refused
  while COMMIT_PENDING is 1.
- Because the epoch advances only after a full sweep, every row of an older
  epoch has been cleared long before that epoch value comes round again.

Request epoch
~~~~~~~~~~~~~

The request epoch is sampled in the same cycle as the boundaries used for the
range compare, registered with the partition at E2 and carried through the
queue, the issue register and the fill context. A key whose range selection
comes before the apply cycle is routed by the old boundaries with the old
epoch, and its result is not cached (second review, case 2). Hits still compare
against the current epoch.

Reset sweep and table_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~

RAM contents are unknown after power-up and after ``rst_n``. When the clk
domain leaves reset, the reset sweep writes all 256 rows invalid, one row per
cycle, with lookups off (``sweep_reset``). ``table_ready`` rises when the reset
sweep has finished and a commit has loaded the boundaries, and ``ing_ready``
stays 0 until then, at power-up too. The committed boundaries reset to zero,
which would send every key to partition 7. No key may therefore be taken before
a commit (second review, case 4). A commit written during the reset sweep is
staged and applied when it ends.

Memories
--------

The block has 24 macros as placed, one ``fakeram_256x128`` (16.72 x 84 um) and
one ``fakeram_256x64`` (16.72 x 42 um) per selector, 25,280 um2 in all. Their
pins are on the left edge in M4, M1 to M4 are blocked over them, and M5 to M7
route over them.

- Their Liberty is typical only, with 218 ps clock to output and 50 ps setup
  and hold. Sign-off therefore derates them by 10% (240 ps and 55 ps). Figures
  that rest on it are estimates.
- A RAM's read data is used only in the cycle after the read edge, and
  everything taken from the row is registered at E3.
- At SS the driving flops' clock to output covers the 55 ps hold. At FF it does
  not, and 55 ps of hold on about 2,500 RAM inputs would cost thousands of hold
  buffers. The RAM clock pins are therefore planned to arrive about 30 ps
  before the registers that drive them, sized from the FF hold need, which also
  helps the read path.

Simulation models (DR3)
~~~~~~~~~~~~~~~~~~~~~~~

The kit's Verilog models of these macros OR each write into the stored row.
With them, a row that powers up unknown stays unknown after the reset sweep
writes 0, a fill of key K over key A leaves the tag A OR K and can give a false
hit, and no sweep can clear a valid bit. We therefore use our own models of
both macros (``rtl/models``) in every RTL and netlist simulation.

- A write overwrites the row.
- ``rd_out`` is unknown after a cycle without ``ce_in`` and after a write
  cycle.
- An unknown value on ``addr_in``, ``ce_in`` or ``we_in`` while the macro may
  be enabled makes the whole array unknown.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - clock
     - func
     - shift
     - registers
   * - ``clk``
     - 925.9 ps, 892.9 ps in the ECO revision
     - 10 ns
     - about 20,700 (estimate) and 24 RAMs
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - 10 ns
     - about 800 (estimate)

Setup uncertainty is 3% of the period and hold uncertainty 8 ps, with 5% OCV.
Timing is checked at SS, 0.63 V, 100 C, and hold also at FF.

Crossings
~~~~~~~~~

- Commit: a request toggle from ``hclk`` to ``clk`` and an acknowledge toggle
  back. The boundaries stay stable in the shadow until the acknowledge, because
  writes to them are refused while the commit is pending.
- Register read: a request toggle with the address, and an acknowledge toggle
  with 32 data bits held stable and qualified by the acknowledge.
- Status bits (CLK_IN_RESET, SWEEP_ACTIVE, TABLE_READY): two-flop
  synchronizers.
- Resets: each side synchronizes the other side's reset and stretches it to
  cover the far side's synchronizers.

The crossing paths are bounded in the constraints by a maximum delay, so that
held data settles before its qualifying toggle is seen on the other side.

While a side is in reset, or sees the other side in reset, its received-toggle
reference follows the synchronized toggle instead of reacting to it. A reset
therefore never creates a commit or a read that software did not issue (DR4).

After ``hresetn`` ends, the hclk side holds ``ahb_hreadyout`` low on any access
that needs the clk side (COMMIT and the RO clk registers) until LINK_READY,
which is set once the clk side's own view of the hclk reset, synchronized back,
has been seen high and then low. Until then the clk side would not react to a
toggle. The wait keeps the first access after ``hresetn`` from being swallowed
(second review, case 1).

We assume that a synchronizer whose input changes close to its clock edge may
pass the change one cycle late, and never two. The message model (Protocol
models) gives each synchronizer of the crossings that choice at every edge
where its input has just changed: ``lfe_reset_sync`` on ``rst_n``, the
``hresetn`` flag and both request toggles into ``clk``, and CLK_IN_RESET, the
``hresetn`` view and both acknowledges into ``hclk``. Except for SWEEP_ACTIVE
and TABLE_READY, it proves each bound of the interface document with and
without late resolution, and with late resolution it finds a counterexample to
each bound one ``hclk`` cycle tighter. The bounds are counted in ``hclk`` edges
after the event.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - bound
     - on time
     - one cycle late
     - one tighter, late
   * - CLK_IN_RESET 1 after the first reset edge of the clk domain
     - 2
     - 3
     - fails
   * - CLK_IN_RESET 1 after ``rst_n`` falls
     - 4
     - 5
     - fails
   * - CLK_IN_RESET 0 after the last reset edge
     - 8
     - 9
     - fails
   * - LINK_READY after the first edge that samples ``hresetn`` high
     - 7
     - 9
     - fails
   * - COMMIT_PENDING clear after the COMMIT data phase, or after a staged
       commit is applied
     - 4
     - 5
     - fails
   * - wait states of a read of a RO clk register
     - 6
     - 7
     - fails
   * - SWEEP_ACTIVE or TABLE_READY after the ``clk`` edge that changes it,
       through the same two flops as CLK_IN_RESET
     - 2
     - 3
     - not modelled

A bound of 4 cycles for CLK_IN_RESET holds from the first reset edge, but not
from ``rst_n`` falling. The model's counterexample has ``rst_n`` fall just
before an ``hclk`` edge, ``clk`` at two edges per ``hclk`` period, the reset
edge three ``clk`` edges later, and the ``hclk`` synchronizer taking
CLK_IN_RESET one edge late, so the flag is 1 only after the fifth edge.

The model lets ``clk`` make two or three edges per ``hclk`` period, which
includes the real ratio of 2.7 to 2.8. The bounds therefore hold at the real
ratio, but they are shown to be tight only at the model's. The testbench has no
metastability and checks the interface document's bounds, except those of
SWEEP_ACTIVE and TABLE_READY. Set to the on-time figures, its resets, commit,
registers, workload and latency runs pass as well, and in ``+test=resets``
CLK_IN_RESET meets its figure of 2 with no margin.

Resets
~~~~~~

Both resets are synchronous, because ASAP7 scan flops have no asynchronous
reset.

- ``rst_n`` goes through ``lfe_reset_sync`` (two flops) and resets the clk
  domain. Only the synchronizers' own flops are not scanned.
- ``hresetn`` is used directly as the hclk side's synchronous reset, because
  the AHB fabric releases it in step with ``hclk`` and a local synchronizer
  would keep the slave in reset for two cycles after the master leaves it
  (DR6). The integration notes state this assumption.

A reset of the clk domain alone clears the selectors, queues, the return path,
the fill unit, the epoch, the committed and staged boundaries and the counters,
and starts the reset sweep. Every key in flight is lost. ``ing_ready`` stays 0
until the sweep has ended and a commit has loaded the boundaries. The hclk side
sees the reset, clears COMMIT_PENDING, ends a read in flight with ERROR and
answers ERROR to COMMIT and the RO clk registers. The shadow keeps its values,
and software only writes COMMIT again.

A reset of the hclk domain alone resets the slave, COMMIT_PENDING, LINK_READY
and any handshake in flight. The clk side keeps running with its boundaries,
epoch, staged commit and counters. The shadow boundaries have no reset, so a
commit already copied is applied with the values it was issued with, and one
not yet copied is cancelled (second review, case 3). Lookups continue
throughout.

Modes and scan
--------------

The block has two modes, ``func`` and ``shift``, with both clocks at 10 ns in
shift.

- Full scan with mux-D flops (SDFH, which gives only QN, so the chains invert).
  16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, with ``scan_en`` and
  ``test_mode``. Chains are kept within one clock domain and stitched by
  placement. We plan 15 chains on ``clk`` of about 1,400 flops each and one on
  ``hclk`` (estimates).
- The scan ports exist in the RTL, with ``scan_out`` tied low, and the chains
  are inserted in the layout.
- Clock gates are the kit's ICG cell (``ICGx1_ASAP7_75t_R`` or larger, pins
  CLK, ENA, SE, GCLK) inside ``lfe_clock_gate``, with its test enable driven by
  ``scan_en | test_mode``. They sit on the selector pipeline stages whose
  registers load only on valid data, and on every counter. The hold and grant
  signals are never a clock-gate enable.
- The RAMs are not in the chains. Their contents are unknown after a scan load,
  and a functional ``rst_n`` sweeps them.

Power
-----

- M1 and M2 rails, M5 and M6 straps over the cell areas and over the RAMs
  (whose supply pins are on M4), M7, and an M8 and M9 mesh that carries the
  supply to the block pins. Signals use M1 to M7.
- The static IR-drop limit is 3% per rail, 21 mV of the 0.7 V nominal supply.
  The analysis adds 5 mW per tag RAM and 3 mW per result RAM at 1.12 GHz
  (estimates), 96 mW for the 24 macros.
- Our estimate of total power is 150 to 250 mW, about 3 W/mm2 over the outline.
  The grid is therefore sized from the first power run with the workload's
  activity and not from stock settings.

Floorplan
---------

The floorplan follows the data flow. Keys enter on the west edge, misses leave
and results return on the east edge, results leave on the north edge, and the
AHB slave sits on the south edge.

Outline
~~~~~~~

The outline is a rectangle of width W and height 1.5 W. W is chosen so that the
starting utilization (synthesized cells and macros over the core area) is 58%.
The floorplan script derives it from the synthesized netlist. At the first
synthesis of the full RTL (run record r01) the cells take 11,189 um2 and the
macros 25,281 um2, so the core is 36,470 / 0.58 = 62,911 um2. With a core margin
of 1.08 um on each side, snapped to the placement grid, the die is
206.55 x 309.96 um. The outline is fixed at RTL freeze from the synthesized area
of that time.

Rows and columns
~~~~~~~~~~~~~~~~

::

    north: res_ pins above each selector's column
    +------+-----+----+----+-----+----+----+-----+----+----+------------+
    |      | ch0 | T0 | T1 | ch1 | T4 | T5 | ch2 | T8 | T9 | ch3        |
    |      |     | R0 | R1 |     | R4 | R5 |     | R8 | R9 |            |
    | west +-----+----+----+-----+----+----+-----+----+----+ preq_ and  |
    | band |  mid channel: arbiters, crossbar, return path,  | pres_      |
    |      |  fill unit, committed boundaries                | registers  |
    |      +-----+----+----+-----+----+----+-----+----+----+            |
    |      | ch0 | R2 | R3 | ch1 | R6 | R7 | ch2 | R10| R11|            |
    |      |     | T2 | T3 |     | T6 | T7 |     | T10| T11|            |
    +------+-----+----+----+-----+----+----+-----+----+----+------------+
    south: AHB slave and counters, clock and reset entry, scan ports

- Six macro columns in three back-to-back pairs. The left column of a pair has
  its pins on its west edge and the right column on its east edge, so all pins
  face outward into the channels ch0 to ch3.
- Selector s = 4k + 2h + j sits in column pair k, in the north half for h = 0
  and the south half for h = 1, in the west column of the pair for j = 0. The
  fill unit's staging bank k then serves selectors 4k to 4k + 3, the four
  selectors of pair k.
- Each column holds one selector's tag RAM (T) and result RAM (R) in each half,
  with the result RAMs toward the middle.
- Each selector's lookup and request logic sits in the channel at its RAM pins.
  ch0 serves one column and ch1 and ch2 two each. ch3 serves one column and
  also holds the partition request and result registers of the east edge.
- The arbiters sit at the centre of the mid channel, the crossbar and the
  return path toward the east, and the fill unit at the centre.

The west band and the mid channel are set by hand, and the channels share the
rest of the width by the number of selector columns each one serves (ch3
counts as two for the east-edge registers). The built widths:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - x or y range (um)
     - size (um)
   * - west band
     - x 1.08 to 31.08
     - 30.0
   * - ch0
     - x 31.08 to 41.66
     - 10.6
   * - ch1
     - x 74.93 to 96.09
     - 21.2
   * - ch2
     - x 129.36 to 150.53
     - 21.2
   * - ch3 with the east-edge registers
     - x 183.80 to 205.47
     - 21.7
   * - mid channel
     - y 140.28 to 170.64
     - 30.4
   * - north band (above the macros)
     - y 297.8 to 308.9
     - 11.0
   * - south band (below the macros)
     - y 1.08 to 14.0
     - 13.0

From south to north this gives 13.0 + 126 (R and T) + 30.4 + 126 + 11.0, plus
halos and margins, for 309.96 um. The farthest head request register sits about
110 um from the arbiters. The first placement (run record r02) reached 63%
utilization with positive slack, so the mid channel stays at 30.4 um.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - edge
     - ports
     - pins
     - placement
   * - west
     - ``ing_`` (12 selectors x 74)
     - 888
     - over the whole edge. North-half selectors take the upper half of the
       edge and south-half selectors the lower half, with column 0 outermost.
   * - east
     - ``preq_`` and ``pres_`` (8 partitions x 98)
     - 784
     - in the middle 150 um, grouped by partition.
   * - north
     - ``res_`` (12 selectors x 33)
     - 396
     - above each selector's column pair.
   * - south
     - ``ahb_``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 132
     - AHB in the middle, clocks near the centre of the edge

Horizontal pins use M4 and M6, vertical pins M5 and M7.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - unit
     - cells (estimate)
     - flops (estimate)
   * - ingress and range select, 12
     - 20,000
     - 3,600
   * - selectors, 12 (request queues, issue registers, output queues)
     - 30,000
     - 11,000
   * - crossbar and arbiters
     - 11,000
     - 600
   * - return path
     - 6,000
     - 1,900
   * - fill unit (three fill contexts, staging)
     - 5,000
     - 1,600
   * - registers, counters, crossings
     - 6,000
     - 2,800
   * - total synthesized
     - about 78,000
     - about 21,500

The cell area estimate is about 14,000 um2 (an SDFHx1 flop is 0.3645 um2). The
placed design adds clock tree, repair and hold buffers, for about 82,000
instances. The counts by unit at the first synthesis are in the run records,
and the outline follows them at RTL freeze.

Timing margins
--------------

Port budgets count from the mean clock arrival at the registers. An input
budget of x% means the outside uses x% of the period and the block has the rest
for the path from the pin to its first register. An output budget works the
same way from the last register to the pin. The tables subtract the setup
uncertainty. The 5% OCV derate then takes about 5% of what is left. The clk
setup uncertainty stays at 27.8 ps in the ECO revision, where 3% would be 26.8
ps.

.. list-table:: clk, in ps
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - base (925.9)
     - ECO (892.9)
   * - setup uncertainty
     - 27.8
     - 27.8
   * - hold uncertainty
     - 8
     - 8
   * - period less setup uncertainty
     - 898.1
     - 865.1
   * - same, less 5% OCV (register to register)
     - 855.3
     - 823.9
   * - ``ing_`` inputs and ``ing_ready`` (65%): outside
     - 601.8
     - 580.4
   * - ``ing_`` inputs and ``ing_ready``: inside, less uncertainty
     - 296.3
     - 284.7
   * - ``preq_`` and ``pres_`` (45%): outside
     - 416.7
     - 401.8
   * - ``preq_`` and ``pres_``: inside, less uncertainty
     - 481.4
     - 463.3
   * - ``res_`` (50%): outside
     - 463.0
     - 446.5
   * - ``res_``: inside, less uncertainty
     - 435.2
     - 418.7

.. list-table:: hclk and shift, in ps
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - hclk func (2,500)
     - shift (10,000)
   * - setup uncertainty
     - 75
     - 300
   * - hold uncertainty
     - 8
     - 8
   * - port budget (50%): outside
     - 1,250
     - 5,000
   * - port budget: inside, less uncertainty
     - 1,175
     - 4,700

What the margins mean for the design:

- With about 285 ps at the ECO clock, ``ing_ready`` comes straight from a
  register next to its pin, and the skid buffer takes ``ing_key`` into
  registers at the west edge with no logic in front.
- The ``preq_``, ``pres_`` and ``res_`` registers sit at their edges, and the
  return path and fill start from the R1 registers.
- The grant loop has about 824 ps at the ECO clock against an estimated 750 to
  800 ps.
- The RAM read path has 898.1 − 240 = 658 ps (625 ps at the ECO clock) for the
  tag compares and the queue write, before OCV.
- Port registers must stay close to the mean clock arrival (the sign-off bar
  for ASAP7 is 5% of the period or 30 ps), and the tree builder balances them
  with the rest of the domain.

The clock trees have aims of their own, which ``make check-clocks`` holds the
last stage of the layout to, at the slow and the fast corner:

- The arrivals at every register of a clock spread over at most 60 ps, about
  6.5% of the clk period.
- No register or RAM clock pin is reached later than 420 ps after the clock
  port. The OCV derate takes 10% of the insertion delay from every port path, so
  this keeps that loss under about 40 ps.
- The RAM clock pins arrive, on average, no more than 10 ps after and no more
  than 50 ps before the registers that drive the RAMs, at both corners. The RAM
  inputs meet their 50 ps hold at the fast corner with no lead (99% of them
  with 4.6 ps or more to spare under ideal clocks), and a lead delays the rest
  of the tree: 30 ps asked at the RAMs made every other sink 55 ps later at the
  slow corner.

ECO revision
------------

The second stepping runs ``clk`` at 892.9 ps. It is reached by timing ECO rounds
on the routed base database, and it keeps every other limit of the base,
including the 27.8 ps setup uncertainty and the port budgets as percentages of
its own period. The rules of the change are:

- Cells may be resized, swapped to another threshold, buffered or moved. No
  flop is added, and SLVT stays at 35% of the cells or less.
- The RAMs, the pins, the power grid and the clock tree stay as they are.
- There are at most four rounds, and at most 6% of the base's instances are
  touched over all of them. An instance is touched when it is added, removed,
  resized, swapped or moved. ``scripts/check_eco.py`` counts these by instance
  name from the base's DEF and the last round's DEF, over every instance except
  taps, fill and decaps, and checks that the count agrees with the frozen
  figures of the ECO revision's sign-off.
- Each round is proved equal to the RTL, as the base is, so that it is equal to
  the frozen base netlist too.
- Static IR drop is held to 3% per rail with the RAM powers above, which are
  given at 1.12 GHz, so the drop of the ECO revision is the one that the limit
  binds.

A round times the database before it with OpenSTA on that database's sign-off
parasitics at 892.9 ps. It takes every endpoint under 10 ps of setup slack,
about 1% of the period, so that the revision does not stand on paths that meet
by a picosecond or two, and moves the cells of those paths one threshold
faster. Cells on a fast-corner hold path with less than 10 ps of slack are left
alone. A threshold swap keeps the footprint and the place of its cell, so no
wire changes.

Revision B0
-----------

B0 is a full-layer revision of the block at the final clock of 892.9 ps. It lays
out the base's synthesized netlist again, unchanged, from the same floorplan, pin
placement and outline, so the chip places and routes to it as to the base. The
floorplan script puts its RAMs where the base has them. Its grid below M9, its
clock tree, placement and repair are its own, and it carries spare cells. Every limit of the specification binds it as it binds
the ECO revision, with clk at 892.9 ps and the setup uncertainty at 27.8 ps.

B0 does not synthesize again, because synthesis at 892.9 ps would give another
netlist. Its build folder is ``build/b0`` (``make b0``), its sign-off
configuration ``signoff/daisy_lfe_b0.toml``, and the base's stages, scripts and
settings are left as they are, so that the base still rebuilds to the same routed
DEF.

Where the base's clock went
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clk pin stands on the south edge at x = 59.8 um, and the farthest registers
are about 460 um of wire away. The base's tree (tree builder alone, from the pin)
reaches its latest sink at 386 ps at the slow corner:

- 32 ps for the port's driver into the root buffer's large input pin.
- About 120 ps to reach the middle of the die, through buffers up to 155 um apart
  of the smallest size (BUFx4f), each 38 to 62 ps.
- Nine to eleven levels in all. The builder's tree from the middle halves at each
  level and wanders: one path to a RAM clock pin went up to y = 153 um and back
  down through five levels to y = 99 um.
- The clock gates. 152 gates clock 11,536 registers, and most gates' registers
  are spread over the die (a request slot's 192 registers over up to 200 x 265
  um), so each gate has a deep tree of its own behind it, and the builder delays
  the rest of the clock to match. Gates of RVT cells added 40 ps each.

Copies of a gate near its registers would shorten those trees, but the
equivalence job cannot prove a netlist with copied gates equal to the RTL (it
ends with no answer), so B0 keeps one gate for each enable.

B0's tree
~~~~~~~~~

- A root (BUFx12f) at the clk pin, one trunk stage (BUFx24) up the logic channel
  between the pin and the middle, and a hub (BUFx24) at the middle of the mid
  channel. The trunk's nets have twice the width and spacing on M5 to M7.
- Every clock gate at the centroid of its registers, in SLVT. The builder may
  size gates but not take them back to RVT or LVT.
- The builder works below the hub, with BUFx12f to BUFx24 in SLVT, leaf
  clusters of up to 64 sinks within 40 um, and a skew limit of 40 ps. With
  15 ps it held 41 ps of the tree back as a reserve and delayed every sink by
  it. 40 ps stays within the port registers' 5% of the period about the mean
  and within the clock check's 60 ps.
- The tree's inner nets route on M5 to M7 and its leaf nets as signals do.
- No register is built early. A lead of 25 ps for the registers on input ports
  other than the ingress keys made the whole tree 8 ps later, so hold at the
  input ports is repaired with delay cells, bit by bit.

``make check-clocks`` holds B0 to an insertion of 330 ps at the latest register
or RAM clock pin, with the same skew and RAM lead aims as the base.

Hold repair and timing
~~~~~~~~~~~~~~~~~~~~~~

- Repairs and reports time the inputs of a gate one by one, as sign-off does.
- Repairs aim at 25 ps of setup, since the ingress inputs are the tightest
  paths and their hold cells cost setup.
- Hold is repaired once, by the routed rounds on extracted wires. The tree
  stage and global route repair setup alone. Repairs on estimated wires put in
  hold buffers that the routed layout mostly did not need (r17, r18).
- The repair's hold margin is -0.1 ps. At zero, the router's repair also pads
  ends that already meet hold, and just below zero it leaves them alone.
- The routed rounds read every clock with 3 ps more hold uncertainty than the
  constraints' 8 ps, since on routed trials sign-off read up to 2.4 ps less hold
  than the router's timer at some ends (r18).
- The ingress registers are repaired to 8 ps of hold above the others, the 7.4
  ps that the hand-off asks of them rounded up, on top of those 3 ps.
- The kit's delay cells are kept for hold repair. Placement and setup repair
  would otherwise take them as small buffers, and their slow-corner delay then
  sits on setup paths (r18).

Port buffers
~~~~~~~~~~~~

Timing-driven placement buffers some port nets itself, so buffer_ports leaves
those ports alone, and placement's design repair put buffers of its own in place
of others. Such a buffer stands near the logic that it drives. In B0's first
build 15 AHB write ports drove 30 to 75 um of wire that way. A timing view
carries that wire as the pin's capacitance, without its resistance, so the
chip's driver is timed slower than in the block. At ``ahb_hwdata[26]`` (67 um,
12.9 fF) the views read 5.8 ps from flat timing, over the hand-off's 5 ps
(r20).

Once the tree stands, every input port whose nearest cell is more than 25 um
from its pin gets a BUFx4 at the pin, and the flow stops on an output port
driven from farther. The reach clears the ingress ports, whose cells stand
beside their fences up to 22 um from the pins, since the fences hold only
ingress registers.

Scan chains
~~~~~~~~~~~

B0 keeps the base's 16 chains, ports and domains. Once the tree stands, the
scan flops of each domain are ordered together: the clock leaves run in a
serpentine of upright lanes, two for each chain, each lane starting and ending
near the south edge where the scan ports are, the flops of a leaf follow a short
path, and the domain's sequence is cut into its chains in order.

Spare cells
~~~~~~~~~~~

Groups of spare cells are placed after global placement on a lattice of
28.3 um, so that every register has a group within 20 um. A group holds two
inverters, two NAND2, two NOR2, an AOI21, an AO22, two flops and a low and a
high tie cell. The kit has no mux cell, so the AO22 with one of the group's
inverters on its select serves as one. Every spare instance is named
``spare_g<group>_<function>_<index>``. The gates and ties are kept from repair
and fill, and every input is on a tie. The flops are on the clock tree and
have their D input on the low tie, and they are left out of the scan chains
by name.

Biased workload
---------------

The throughput target (at least 5 lookups per cycle) is measured on this
workload.

- All 12 ports offer a key in every cycle. A port holds its key while
  ``ing_ready`` is 0 and draws the next one when its key is accepted.
- Keys come from a set of 65,536 distinct 64-bit keys. The key of rank r is
  drawn with probability proportional to 1 / r (Zipf, exponent 1.0).
- After every 1,000 accepted lookups (over all ports), 10 of the 100 most
  popular keys change, as the letter's section III defines bias change. Ten
  ranks drawn from 1 to 100 swap keys with ten ranks drawn uniformly from 101
  to 65,536.
- The boundaries split the key space so that each partition holds an equal
  share of the keys (8,192 each). B[i] is the key at position 8,192 × (i + 1)
  in sorted order.
- The partition model answers with a next hop that is a fixed function of the
  key and the table version, chosen so that most keys change next hop between
  versions.
- ``lookups_per_cycle`` is the number of results delivered divided by the
  number of cycles in a window after warm-up. The warm-up covers at least the
  first commit sweep (1,024 cycles) and 1,000 more cycles, and the window is at
  least 8,000 cycles.

This run also gives the switching activity for the power analysis.

Protocol models
---------------

The fill, epoch, sweep and reset-handshake protocol is model-checked in Murphi
before the fill unit's RTL (``make model``, outside CI). A message that a state
does not expect is an error in both models.

Message model
~~~~~~~~~~~~~

The message model (``formal/lfe_link.m``) follows the RTL of the register
block's crossings edge by edge on both clocks. It holds the hclk side's
address and data phases for COMMIT, boundary writes and one counter read, the
wait for LINK_READY, the request toggles and their acknowledges with the
received references on both sides, the flop that sends ``hresetn`` to the clk
side, COMMIT_PENDING, LINK_READY with its settle cycles, the staged commit, a
sweep, the apply, TABLE_READY, the CLK_IN_RESET stretch with the late clearing
of the acknowledge toggles, the clk side's view of ``hresetn``, and the two
cycles of the counter read pipeline. It has eight two-flop synchronizers, and
the constant ``LATE_RESOLUTION`` lets the first flop of each resolve one
receiving edge late when its input has just changed. ``clk`` makes two or three
edges per ``hclk`` period in any order (the real ratio is 2.7 to 2.8).
``rst_n`` falls between any two edges and rises once the first flop of
``lfe_reset_sync`` has taken it, so the clk domain is in reset for one cycle,
or two when the release resolves late. ``hresetn`` comes as a one-cycle pulse
released in step with ``hclk``. A trace has at most two pulses. Every toggle
change carries a stamp that tells a software issue from a reset, so a phantom
or doubled commit or read is caught.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - check
     - result
   * - no commit or counter read captured that software did not issue, and
       none captured twice
     - holds
   * - the boundaries captured are those committed
     - holds
   * - an acknowledge arrives only when the hclk side expects one, and a read
       returns the data captured for it
     - holds
   * - every AHB access ends
     - holds
   * - every commit completed on the bus is applied, except as below
     - holds
   * - a staged commit is applied
     - holds

With late resolution the run explores 6,144,666 states in 194 s on two threads
with no error. A COMMIT that
completed OKAY is lost only if ``hresetn`` comes before the clk side has copied
it, or ``rst_n`` comes before it is applied. Nothing else loses a commit, and
no reset creates or repeats one.

The model left out data values (it tracks only whether the shadow was written),
AHB pipelining and the shape of ERROR, the hclk-only registers, the
SWEEP_ACTIVE and TABLE_READY synchronizers, which nothing in the model reads,
resets held longer than the model's, more than two pulses in one trace, clock
ratios outside two to three edges, and sweeps longer than two cycles.

Each crossing bound (Crossings) is an invariant over a timer of ``hclk`` edges
with its bound as a constant. ``CHECKED_BOUND`` selects the one timer that runs,
because all six together multiply the state space, and the liveness checks run
only with no bound selected. ``make model`` runs the model once with late
resolution and no bound, and then 18 bound cases: each bound at its stated value
with and without late resolution, which must pass, and one cycle tighter with
late resolution, which must fail on that bound's invariant. On two threads a
case with late resolution takes 6.2 to 9.4 million states and 56 to 89 s, one
without it 0.7 to 0.9 million states and under 10 s, and each tighter case
stops at its counterexample within a second. The whole target takes 16 minutes.

Crossing rules settled by the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are the ones the RTL uses. Each smaller value was shown to
fail by a counterexample, and each counterexample is a directed case in
``+test=resets``.

- The hclk request toggles (commit, read) are cleared by ``hresetn``. The clk
  side takes a request when the synchronized toggle differs from its reference,
  and then flips the acknowledge toggle.
- The clk side follows (its reference takes the synchronized toggle and nothing
  is captured) while it is in reset, while its CLK_IN_RESET counter is not
  zero, while its synchronized ``hresetn`` is low, and while its ``hresetn``
  view counter is not zero.
- CLK_IN_RESET is a flop equal to (counter ≠ 0), with the counter loaded with
  12 in every reset cycle of the clk domain and counting down. A stretch of 10
  lets a read sent just before the hclk side sees the reset be captured after
  that read has already ended with ERROR (CE3).
- The clk acknowledge toggles are not cleared at the reset edge but at the
  fourth ``clk`` edge after the last reset cycle. Clearing them in the first or
  second cycle lets the cleared toggle reach the hclk side before CLK_IN_RESET,
  where it completes a waiting read with data never captured for it (CE2).
- The clk side's view of ``hresetn`` is a counter loaded with 8 while the
  synchronized ``hresetn`` is low, and its flag (counter ≠ 0) goes back to
  ``hclk``. With 4 the flag can be shorter than two ``hclk`` periods and be
  missed. LINK_READY then never rises and the first access after ``hresetn``
  hangs (CE4).
- The hclk side sends its reset to the clk side from a flop that takes the
  inverted ``hresetn`` at every ``hclk`` edge. The view runs out at the tenth
  ``clk`` edge after the first ``hclk`` edge that samples ``hresetn`` high, at
  the earliest, and LINK_READY cannot be set before the third ``hclk`` edge
  after that (two synchronizer flops, then LINK_READY). The simulator has no
  metastability and never misses a short view, so ``+test=resets`` holds
  LINK_READY to this bound instead, after one-cycle ``hresetn`` pulses at
  eight phases.
- After ``hresetn`` the hclk side waits two settle cycles, then for the view
  high, then low, and only then sets LINK_READY. Without the settle cycles, two
  ``hresetn`` pulses about four cycles apart let a stale view set LINK_READY
  while the clk side still follows, and the next COMMIT is swallowed (CE5).
- The hclk side follows (its acknowledge reference takes the synchronized
  acknowledge and nothing completes) during ``hresetn``, while it sees
  CLK_IN_RESET and while LINK_READY is 0.
- Without the wait for LINK_READY, a COMMIT in the first cycles after
  ``hresetn`` is swallowed, or takes the acknowledge of a commit copied just
  before (CE1, second review case 1).

Pipeline model
~~~~~~~~~~~~~~

The pipeline model (``formal/lfe_pipeline.m``) runs cycle by cycle at two
selectors, two partitions, one set and two keys, with a 2-way row of valid,
epoch, key and result, and an epoch of two values standing for the 7-bit one. It holds
lookups, the request queue head and hold, the rotating arbiter, fill contexts
under the write-rate rule, the partition's fixed latency, commits with their
sweep and ``rst_n`` with the reset sweep, and only the stalls and bypasses
stated here. It checks data (no hit returns a next hop other than the partition
table's for the current epoch), order (each accepted key gets exactly one
result), the retry bound and deadlock, and covers the second review's cases 2
and 4.

To stay small it scales the design down: one cache write per two decision
cycles instead of four, a partition latency of 1, an output queue of 2, a
commit sweep of two write slots and a reset sweep of two cycles, two commits and
one ``rst_n`` pulse per trace, two keys offered per selector. It leaves out the
counters, the AHB side (the message model has it) and the key and next-hop
widths. With the fixes of this specification it passes: 7,725,063 states in
131 s on four threads (``make model``). The second review's case 2 (a key routed by
the old boundaries cached under the new epoch) is closed twice over: by taking the
request epoch with the boundaries, and by the commit sweep owning every write slot.
With both taken away the model finds the case at once, and with either one alone it
passes. With ``ing_ready`` not waiting for TABLE_READY after ``rst_n`` it finds case 4
(a result from unprogrammed boundaries). At this size the request queue's free-count
stall never has to act, and removing the kept-way epoch check at assembly goes
unnoticed, so those two rules rest on the testbench.

The fill unit's RTL was written from the plan's fill rules and the message
model's findings while this model was still being built, and the model then
confirmed those rules. One difference stands. A staged commit is applied by the
RTL once the last sweep row has been accepted, which is up to L + 4 cycles
before that row is written. The model has a switch for that early apply
(``APPLY_AFTER_SWEEP_WRITES`` false). With its two-value epoch, which comes round
after two commits, the model then fails ("cached current entries hold current
results"), and with three epoch values it passes (9,360,631 states in 338 s on two
threads, run by hand outside ``make model`` because it takes more than five minutes). With the 7-bit epoch an early apply cannot bring a stale entry
back, so the RTL keeps it.
