Daisy-LFE ports and registers
=============================

``daisy_lfe`` is the route lookup front end of one ingress pipeline. Each of
its twelve west-edge ports takes one 64-bit key with an 8-bit packet tag per
cycle. The key is looked up in its selector's popular-key cache. A key that
misses is sent on one of eight east-edge partition request ports, picked by
seven programmable range boundaries, and its next hop comes back on the same
partition's result port a fixed number of cycles later. Every accepted key
leaves as one result on the north-edge port of the selector that took it.
Software programs the boundaries, commits them and reads the counters through
an AHB-Lite slave on the south edge.

This document gives what is seen at the ports and registers, fully enough to
verify the block from. The internals (cache rows, victim choice, fill rules,
sweeps) are in the specification, which this document refers to by section.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - parameter
     - value
     - meaning
   * - ``NUM_SELECTORS`` (N)
     - 12
     - selectors, ingress ports and result ports. Accepted range 8 to 14.
   * - ``NUM_PARTITIONS`` (P)
     - 8
     - partition request and result ports
   * - ``PARTITION_LATENCY`` (L)
     - 8
     - cycles from a partition request to its result

Port widths below are written with these parameters, with the value at the
defaults in parentheses.

Cycles
------

We number the rising edges of ``clk``. Cycle k is the clock period that begins
at edge k, so a signal "in cycle k" is the value sampled by edge k+1, and a
register loaded at edge k shows its new value in cycle k. The ``hclk`` side is
counted the same way on ``hclk``. Every latency below is a difference of cycle
numbers.

Ports
-----

Every port is timed against its own clock. The budget column gives the external
delay as a share of that clock's period (input delay for inputs, output delay
for outputs), and the block has the rest. The figures in picoseconds are
derived in the specification (Timing margins).

West edge: ingress
~~~~~~~~~~~~~~~~~~

Selector s uses bit s of ``ing_valid`` and ``ing_ready``, bits ``[s*64 +: 64]``
of ``ing_key`` and bits ``[s*8 +: 8]`` of ``ing_tag``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 7 7 7 13 40

   * - name
     - width
     - dir
     - clock
     - edge
     - budget
     - meaning
   * - ``ing_valid``
     - N (12)
     - in
     - clk
     - west
     - input 65%
     - selector s is offered a key in this cycle
   * - ``ing_key``
     - N×64 (768)
     - in
     - clk
     - west
     - input 65%
     - the key, an IPv6 /64 or a VRF-qualified IPv4 address
   * - ``ing_tag``
     - N×8 (96)
     - in
     - clk
     - west
     - input 65%
     - packet tag, returned unchanged with the key's result
   * - ``ing_ready``
     - N (12)
     - out
     - clk
     - west
     - output 65%
     - selector s takes a key offered in this cycle. It comes straight from a
       register at the west edge.

East edge: partition requests and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition p uses bit p of ``preq_valid`` and ``pres_valid``, bits ``[p*64 +:
64]`` of ``preq_key``, ``[p*8 +: 8]`` of ``preq_tag`` and ``[p*24 +: 24]`` of
``pres_next_hop``. The ports sit in the middle 150 um of the east edge.

.. list-table::
   :header-rows: 1
   :widths: 16 12 7 7 7 13 38

   * - name
     - width
     - dir
     - clock
     - edge
     - budget
     - meaning
   * - ``preq_valid``
     - P (8)
     - out
     - clk
     - east
     - output 45%
     - a request to partition p in this cycle
   * - ``preq_key``
     - P×64 (512)
     - out
     - clk
     - east
     - output 45%
     - key of the request
   * - ``preq_tag``
     - P×8 (64)
     - out
     - clk
     - east
     - output 45%
     - packet tag of the key, for the neighbor's own use. It is not returned.
   * - ``pres_valid``
     - P (8)
     - in
     - clk
     - east
     - input 45%
     - partition p returns a next hop in this cycle
   * - ``pres_next_hop``
     - P×24 (192)
     - in
     - clk
     - east
     - input 45%
     - the next hop for the request sent exactly L cycles before

North edge: results
~~~~~~~~~~~~~~~~~~~

Selector s uses bit s of ``res_valid``, bits ``[s*8 +: 8]`` of ``res_tag`` and
``[s*24 +: 24]`` of ``res_next_hop``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 7 7 7 13 38

   * - name
     - width
     - dir
     - clock
     - edge
     - budget
     - meaning
   * - ``res_valid``
     - N (12)
     - out
     - clk
     - north
     - output 50%
     - a result for a key that selector s accepted
   * - ``res_tag``
     - N×8 (96)
     - out
     - clk
     - north
     - output 50%
     - the packet tag of that key
   * - ``res_next_hop``
     - N×24 (288)
     - out
     - clk
     - north
     - output 50%
     - its next hop

South edge: AHB-Lite slave
~~~~~~~~~~~~~~~~~~~~~~~~~~

All AHB ports are timed on ``hclk`` with a budget of 50% of its period, input
and output.

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 67

   * - name
     - width
     - dir
     - meaning
   * - ``ahb_hsel``
     - 1
     - in
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - byte address. Bits [1:0] must be 0.
   * - ``ahb_htrans``
     - 2
     - in
     - transfer type. Only NONSEQ and SEQ start a transfer.
   * - ``ahb_hwrite``
     - 1
     - in
     - 1 for a write
   * - ``ahb_hsize``
     - 3
     - in
     - must be 2 (32 bits)
   * - ``ahb_hburst``
     - 3
     - in
     - ignored
   * - ``ahb_hprot``
     - 4
     - in
     - ignored
   * - ``ahb_hmastlock``
     - 1
     - in
     - ignored
   * - ``ahb_hwdata``
     - 32
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - the bus is ready, so an address phase may be taken
   * - ``ahb_hrdata``
     - 32
     - out
     - read data, valid in the last cycle of an OKAY read
   * - ``ahb_hreadyout``
     - 1
     - out
     - the slave ends its data phase in this cycle
   * - ``ahb_hresp``
     - 1
     - out
     - 1 for ERROR

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

These ports enter on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 13 8 6 20 53

   * - name
     - width
     - dir
     - timing
     - meaning
   * - ``clk``
     - 1
     - in
     - 925.9 ps, 892.9 ps in the ECO revision, 10 ns in shift
     - core clock
   * - ``rst_n``
     - 1
     - in
     - asynchronous, bounded in the constraints
     - active-low reset of the clk domain, synchronized inside
   * - ``hclk``
     - 1
     - in
     - 2.5 ns, 10 ns in shift
     - AHB fabric clock, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - hclk, input 50%
     - active-low reset of the hclk domain, used directly as a synchronous
       reset. It must be released in step with ``hclk``.
   * - ``scan_en``
     - 1
     - in
     - shift, input 50% of 10 ns
     - scan shift enable, held 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - shift, input 50% of 10 ns
     - test mode, held 0 in functional mode
   * - ``scan_in``
     - 16
     - in
     - shift, input 50% of 10 ns
     - scan chain inputs. Unused in the RTL.
   * - ``scan_out``
     - 16
     - out
     - shift, output 50% of 10 ns
     - scan chain outputs. Tied low in the RTL. The chains are stitched in
       the layout.

Lookups
-------

Ingress
~~~~~~~

A key is accepted by selector s in cycle t when ``ing_valid[s]`` and
``ing_ready[s]`` are both 1 in cycle t. Nothing is taken in any other cycle,
and the block places no rule on ``ing_valid``, ``ing_key`` or ``ing_tag`` while
``ing_ready`` is 0. A selector can accept a key in every cycle.

``ing_ready[s]`` is 0:

- in every cycle in which the clk domain is in reset (see Resets),
- from the end of a reset until the reset sweep has finished and a commit has
  loaded the boundaries (STATUS.TABLE_READY), at power-up too. It rises in the
  cycle after that commit's apply cycle (Table updates),
- while the selector's two-entry skid buffer is full. It fills when RAM reads
  are held for a cache write, for a nearly full request queue or for a nearly
  full output queue (specification, Pipeline).

The tag is carried unchanged to ``res_tag`` of the same selector and is never
looked at. Because results of one selector can leave out of order, the source
should keep a tag unique among that selector's keys in flight if it needs to
tell the results apart.

Partition requests and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request to partition p is sent in every cycle q with ``preq_valid[p]`` = 1.
The partition has no ready and must take a request in every cycle. It must
return ``pres_valid[p]`` = 1 with the next hop on ``pres_next_hop[p]`` in cycle
q + L, exactly. ``preq_key`` and ``preq_tag`` are not defined while
``preq_valid`` is 0, and ``pres_next_hop`` is ignored while ``pres_valid`` is
0.

- If ``pres_valid[p]`` is 0 in a cycle in which a result is due, that key gets
  no result. RESULT_MISSING counts it, and a fill planned from that result is
  dropped and counted in FILLS_DROPPED.
- If ``pres_valid[p]`` is 1 in a cycle in which no result is due, it is ignored
  and RESULT_UNEXPECTED counts it. After a reset of the clk domain, results
  still arriving for requests sent before it are of this kind.
- While the clk domain is in reset, ``pres_valid`` is ignored and counted
  nowhere. The exact cycles are given under Resets.

Results
~~~~~~~

Each cycle with ``res_valid[s]`` = 1 delivers one result for one key accepted
by selector s. ``res_`` has no ready, and the next-hop stage must take a result
in every cycle. ``res_tag`` and ``res_next_hop`` are not defined while
``res_valid`` is 0.

- Every accepted key gets exactly one result, except a key whose result was due
  with ``pres_valid`` low and the keys lost to a reset of the clk domain.
- A key that misses gets the next hop that its partition returned for it.
- A key that hits gets the next hop held in the cache, which was returned by a
  partition for an earlier request of the same key sent under the current
  epoch.
- The order on ``res_`` is free. Hits of one selector leave in the order they
  were accepted, and miss results of one selector leave in the order of their
  requests, but hits overtake held misses and misses can overtake queued hits.

RAM reads
~~~~~~~~~

Each selector reads its cache once for every key it takes, in the order taken,
with at most one read per edge. The read of the next waiting key goes ahead at
an edge unless one of these holds, each decided from registers loaded at the
edge before:

- a cache write takes that edge,
- the request queue's free count (three less the misses it holds) is less than
  one plus the reads in flight, which is one if a read went ahead at the edge
  before and none otherwise,
- the hits waiting in the output queue plus the reads in flight are four or
  more.

A miss is held in the request queue from the edge after its read to the edge
that ends its arbitration cycle, two cycles before its ``preq_`` cycle. A
selector that holds one or two misses and has no read in flight therefore
reads its next key at once. For example, a hit taken while its selector holds
two misses, with no other key waiting or in flight, leaves 4 cycles after its
handshake, or 5 if a cache write took its read edge, as long as the output
queue is empty and no miss result takes its ``res_`` slot. With three misses
held, no key is read until one of them is granted.

Cache replacement
~~~~~~~~~~~~~~~~~

A fill writes its key into the victim way that the contention's winner chose
at its lookup, and writes the other way back as the winner read it
(specification, Cache). Where both ways hold entries of the current epoch, the
winner's alternating bit picks the victim. Each selector's alternating bit is 0
after ``rst_n`` and flips on every miss that the selector enqueues. Every
enqueued miss is sent on ``preq_`` once, so the bit that a key uses is the
parity of the requests that its selector sent since the reset for keys looked
up before it. When two selectors with equal bits fill the keys of one set one
at a time, the key that each fill evicts follows from this, whichever of them
wins.

Latencies
~~~~~~~~~

The testbench measures these figures, except the two longest times, which
follow from the read stops, the queue sizes and the retry bound. "No
contention" means no other selector requests the same partition, and no read
is held.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - quantity
     - definition
     - value
   * - request latency (``request_latency_cycles``)
     - cycle of ``preq_valid`` minus cycle of the ``ing_valid`` and
       ``ing_ready`` handshake, without contention
     - 5 (the specification's limit is 6)
   * - miss result
     - cycle of ``res_valid`` minus cycle of ``pres_valid``
     - 3
   * - key to miss result
     - 5 + L + 3, without contention
     - 16
   * - key to miss result, longest
     - 5N + L + 3, under any contention and read stops, when the partition
       returns the result
     - 71
   * - key to hit result
     - cycle of ``res_valid`` minus cycle of the handshake, when the output
       queue is empty and no miss result takes that cycle's slot
     - 4
   * - key to hit result, longest
     - a hit leaves only in a cycle in which no miss result takes its
       selector's ``res_`` slot, and a selector can have a miss result in
       every cycle.
     - no bound
   * - RAM read of a key
     - a key accepted in cycle h is read at edge h + 2. If that edge is taken
       by a cache write or the read is held (RAM reads), it is read at the
       first later edge at which neither holds.
     -
   * - fill latency (``fill_latency_cycles``)
     - the result is on ``pres`` in cycle c and the cache write edge in every
       selector is edge c + 4 (it ends cycle c + 3)
     - 4 (the specification's limit is 5)
   * - fill latency as seen at the ports
     - h_first − c + 2, where h_first is the first acceptance cycle whose key
       hits in all twelve selectors (no ``preq``, and ``res_`` gives the
       filled next hop). A key accepted in cycle c + 2 is read at edge c + 5,
       after the write, and hits. One accepted in c + 1 is read at edge c + 3
       and misses.
     - 4

Retry bound
~~~~~~~~~~~

A selector's head request waits at most N − 1 cycles (11) from the first cycle
in which it requests a partition to the cycle in which it is granted. At the
ports this shows as follows. When every selector has a request waiting for the
same partition p in every cycle of a window, ``preq_valid[p]`` is 1 in every
cycle of that window shifted by two cycles (arbitration to ``preq_``), and any
N consecutive cycles of it carry exactly one key from each selector. A granted
selector presents its next queued request in the following cycle, without a
gap. The testbench asserts the bound as ``NUM_SELECTORS - 1``.

Throughput
~~~~~~~~~~

Each selector takes up to one key per cycle. On the specification's biased
workload (specification, Biased workload) the block delivers at least 5 results
per cycle on average. The testbench prints this as ``lookups_per_cycle``, the
number of results delivered divided by the number of cycles in a window after
warm-up.

Table updates
-------------

Software writes the shadow boundaries (BOUND_LO and BOUND_HI), then writes 1 to
COMMIT. The commit crosses to the clk domain. There it loads all seven
boundaries and advances the epoch by one (modulo 128) at one clk edge, and
starts a commit sweep (specification, Table update and epoch), whose length
is given under STATUS.
The apply cycle is the first cycle that uses the new boundaries and epoch.

- Range selection uses unsigned compares. The partition of a key is the number
  of boundaries i (0 to 6) with key ≥ B[i], so 0 to 7. The boundaries need not
  be sorted.
- A key whose range selection takes place in or after the apply cycle is routed
  by the new boundaries and carries the new epoch. One selected before it is
  routed by the old boundaries with the old epoch, even if its tag compare or
  arbitration falls after the apply cycle. Its result is delivered, but never
  cached.
- A hit requires an entry of the current epoch. After the apply cycle no key
  hits an entry cached under an older epoch.
- Once a read of EPOCH has returned the new epoch, every key accepted after
  that read is routed by the new boundaries. If it hits, the next hop is one
  that a partition returned for a request routed by the new boundaries.
- Lookups continue during a commit sweep. Fills are dropped while it runs, so
  hits become rarer until fills resume.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests on one resource
     - outcome
   * - two or more selectors on one partition in one cycle
     - One is granted by rotating priority and the others hold and retry in
       the next cycle. The order among them is free, within the retry bound.
       The cycle is a contention and creates one fill candidate, the winner's
       result.
   * - contention at several partitions in one cycle
     - At most one becomes a fill. The fill unit takes the first contending
       partition at or after a pointer, wrapping at P. The pointer is
       partition 0 after ``rst_n`` and moves to the partition after the
       chosen one whenever a candidate is accepted. The others are dropped
       and counted in FILLS_DROPPED.
   * - a fill candidate less than four cycles after an accepted one, or
       during a sweep
     - dropped and counted. The write slots of fills and sweeps are under
       specification, Fill.
   * - a fill and a lookup on one RAM row (or any row) in one cycle
     - The fill takes the cycle in all twelve selectors. The lookup reads in
       a later cycle and sees the new row.
   * - two fills to one set
     - The later write holds the row. A fill can overwrite an entry written
       after its own lookup, which only costs a later miss. The twelve caches
       stay identical.
   * - one key in both ways of a set
     - Both hold the same next hop, and way 0's is delivered.
   * - a miss result and a hit on one selector's ``res_`` slot in one cycle
     - The miss result takes the slot. The hit waits in the output queue.
   * - two miss results for one selector in one cycle
     - Cannot happen. A selector sends at most one request per cycle and each
       result returns exactly L cycles after its request.
   * - a commit while a sweep runs
     - The commit is copied into the clk side's staged copy at once and
       applied when the sweep ends. It is never lost. While one commit is
       staged, a further commit waits on the AHB side with COMMIT_PENDING at 1.
   * - a key in range selection before the apply cycle of a commit, and
       still in flight in it
     - It is routed by the old boundaries with the old epoch, and its result
       is not cached.
   * - a partition result when none is due
     - ignored and counted in RESULT_UNEXPECTED
   * - a result due with ``pres_valid`` low
     - no result for that key, counted in RESULT_MISSING. Its fill, if any,
       is dropped and counted.
   * - an AHB access while the clk domain is in reset (as STATUS.CLK_IN_RESET
       shows)
     - ID, CONFIG, STATUS and the BOUND registers work as usual. COMMIT and
       every register read through the clk domain end with ERROR.
   * - an AHB access while ``hresetn`` is low
     - not taken. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY.
   * - a write to BOUND or COMMIT while COMMIT_PENDING is 1
     - ERROR, and the register keeps its value
   * - a read of a counter or of EPOCH while it changes
     - The value is the register's value at one clk edge between the address
       phase and the end of the transfer. A counter includes an event by the
       third ``clk`` edge after the port cycle that shows it. That cycle is
       the handshake for LOOKUPS, ``preq_valid`` for REQUESTS and the hit's
       ``res_valid`` for HITS. RESULT_MISSING and RESULT_UNEXPECTED include
       it by the fourth edge after its ``pres_`` cycle. Read with the traffic
       stopped for an exact figure.

Register block
--------------

The slave is AHB-Lite, 32 bits wide, on ``hclk``, with word accesses only.

Transfers
~~~~~~~~~

- An address phase is taken at an ``hclk`` edge that samples ``ahb_hsel`` = 1,
  ``ahb_htrans[1]`` = 1 and ``ahb_hready`` = 1 with ``hresetn`` high, including
  the first edge at which ``hresetn`` is sampled high. IDLE and BUSY transfers
  get OKAY with no wait state and have no effect.
- ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored, so a burst
  is a series of single transfers, each checked on its own.
- Write data is taken from ``ahb_hwdata`` in the last cycle of the data phase.
- ``ahb_hreadyout`` is 1 whenever the slave has no data phase of its own.
- An OKAY read drives ``ahb_hrdata`` in its last data-phase cycle. At other
  times ``ahb_hrdata`` is not defined.
- A read that directly follows a write to the same register, in the next
  address phase, returns the written value.
- An ERROR response takes two cycles, ``ahb_hreadyout`` = 0 with ``ahb_hresp``
  = 1, then ``ahb_hreadyout`` = 1 with ``ahb_hresp`` = 1. An access that ends
  with ERROR has no effect.
- Wait states (``ahb_hreadyout`` = 0 with ``ahb_hresp`` = 0) occur only on
  COMMIT and on registers read through the clk domain (marked "RO clk").

Register map
~~~~~~~~~~~~

Offsets are byte addresses. Every address not listed, including counter offsets
for selectors at or above NUM_SELECTORS, is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 16 42

   * - offset
     - name
     - access
     - reset value
     - meaning
   * - 0x000
     - ID
     - RO
     - 0x4C46_4501
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - 0x0008_080C
     - [7:0] NUM_SELECTORS, [15:8] NUM_PARTITIONS, [23:16]
       PARTITION_LATENCY, [31:24] 0
   * - 0x008
     - STATUS
     - RO
     - see below
     - status bits, see below
   * - 0x00C
     - COMMIT
     - WO
     - reads 0
     - writing bit 0 = 1 commits the shadow boundaries. Other bits are
       ignored, and a write of 0 has no effect.
   * - 0x010
     - EPOCH
     - RO clk
     - 0 (rst_n)
     - [6:0] current epoch, [8] a commit is staged, other bits 0
   * - 0x100 + 8i
     - BOUND_LO[i]
     - RW
     - none
     - shadow boundary i bits [31:0], i = 0 to 6
   * - 0x104 + 8i
     - BOUND_HI[i]
     - RW
     - none
     - shadow boundary i bits [63:32]
   * - 0x200 + 4s
     - LOOKUPS[s]
     - RO clk
     - 0 (rst_n)
     - keys accepted by selector s, s = 0 to N − 1
   * - 0x240 + 4s
     - HITS[s]
     - RO clk
     - 0 (rst_n)
     - keys of selector s that hit in its cache
   * - 0x280 + 4p
     - REQUESTS[p]
     - RO clk
     - 0 (rst_n)
     - cycles with ``preq_valid[p]`` = 1, p = 0 to 7
   * - 0x2A0 + 4p
     - CONTENTION[p]
     - RO clk
     - 0 (rst_n)
     - arbitration cycles in which two or more selectors request partition p
   * - 0x2C0
     - FILLS_WRITTEN
     - RO clk
     - 0 (rst_n)
     - fill candidates written to the caches with a valid new entry
   * - 0x2C4
     - FILLS_DROPPED
     - RO clk
     - 0 (rst_n)
     - fill candidates not written with a valid new entry
   * - 0x2C8
     - RESULT_MISSING
     - RO clk
     - 0 (rst_n)
     - results due with ``pres_valid`` low
   * - 0x2CC
     - RESULT_UNEXPECTED
     - RO clk
     - 0 (rst_n)
     - partition cycles with ``pres_valid`` = 1 and no result due

The shadow boundaries have no reset, and neither ``hresetn`` nor ``rst_n``
changes them. A shadow register that was never written reads as unknown in
simulation. The testbench writes them before reading them.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 60

   * - bit
     - name
     - after hresetn
     - meaning
   * - 0
     - COMMIT_PENDING
     - 0
     - Set by a COMMIT write of 1 and cleared when the clk side acknowledges
       that it has copied the boundaries. It is also cleared while
       CLK_IN_RESET is 1.
   * - 1
     - CLK_IN_RESET
     - clk side
     - the hclk side's view of the clk domain's reset, stretched to cover the
       synchronizers of both sides
   * - 2
     - SWEEP_ACTIVE
     - clk side
     - a reset sweep or a commit sweep runs
   * - 3
     - TABLE_READY
     - clk side
     - Since the last ``rst_n``, the reset sweep has finished and a commit has
       loaded the boundaries. ``ing_ready`` can only be 1 while this holds.
   * - 4
     - LINK_READY
     - 0
     - The clk side has seen the end of the last ``hresetn``. It is set when
       the clk side's view of the hclk reset, synchronized back, has been seen
       high and then low.
   * - 31:5
     -
     - 0
     - read as 0

Bits 1 to 3 come from the clk domain through two-flop synchronizers, and
their lag is bounded under Responses. At the clk side, SWEEP_ACTIVE is set at
the first reset edge and at the edge that begins an apply cycle. It is cleared
at the edge after the cycle in which the sweep's last row takes a write slot.
That is edge m + 257 for the reset sweep (Resets), and 1,021 to 1,024 cycles
after the apply cycle begins for a commit sweep. A commit staged behind a
sweep is applied at the next edge, so SWEEP_ACTIVE is then 0 at the clk side
for one cycle, which STATUS can miss. TABLE_READY is cleared at the first reset
edge and set at the edge that begins the apply cycle.

Responses
~~~~~~~~~

The conditions are checked in the order of the table. The first that holds
gives the response.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - access
     - response
   * - unmapped address, ``ahb_haddr[1:0]`` not 0, ``ahb_hsize`` not 2, or a
       write to a RO register
     - ERROR
   * - write to BOUND or COMMIT while COMMIT_PENDING is 1
     - ERROR
   * - any access to COMMIT or to a RO clk register while CLK_IN_RESET is 1
     - ERROR
   * - access to COMMIT or to a RO clk register while LINK_READY is 0
     - wait states until LINK_READY is 1, then as below. If CLK_IN_RESET
       rises first, ERROR.
   * - read of a RO clk register
     - wait states until the clk side answers, then OKAY with the data. If
       CLK_IN_RESET rises first, ERROR.
   * - write of COMMIT
     - OKAY with no wait state. A write of 1 sets COMMIT_PENDING.
   * - read of COMMIT
     - OKAY, data 0
   * - read or write of ID, CONFIG, STATUS, BOUND
     - OKAY with no wait state

The bounds below hold while ``clk`` runs, and the testbench may use them as
time-outs. Each counts ``hclk`` edges after the event, so that "within 3" means
that the flag has its new value after the third edge and a STATUS read whose
address phase is taken at the fourth edge shows it. They also hold when any
synchronizer resolves a change one cycle late (specification, Crossings).

.. list-table::
   :header-rows: 1
   :widths: 55 45 10

   * - flag or access
     - counted from
     - bound
   * - CLK_IN_RESET is 1
     - the first reset edge of the clk domain (k + 2 below)
     - 3
   * - CLK_IN_RESET is 1
     - ``rst_n`` falling, if it stays low until a ``clk`` edge samples it
     - 5
   * - CLK_IN_RESET is 0
     - the last reset edge of the clk domain (m + 1 below)
     - 9
   * - SWEEP_ACTIVE or TABLE_READY has its new value
     - the ``clk`` edge at which the clk side changes it (STATUS)
     - 3
   * - LINK_READY is 1
     - the first edge at which ``hresetn`` is sampled high
     - 9
   * - COMMIT_PENDING is 0, no commit staged
     - the edge that ends the data phase of the COMMIT write
     - 5
   * - COMMIT_PENDING is 0, one commit staged
     - the ``clk`` edge that applies the staged commit, one cycle after the
       running sweep ends
     - 5
   * - wait states of a read of a RO clk register, with LINK_READY at 1 and
       the clk domain out of reset
     - the address phase
     - 7

Until CLK_IN_RESET has risen, STATUS still shows the clk domain as running. A
read of STATUS within 5 ``hclk`` cycles of ``rst_n`` falling can therefore
show CLK_IN_RESET at 0 although the reset is on its way.

Counters
~~~~~~~~

The counters are 32 bits wide, wrap, and clear when the clk domain is reset.
``hresetn`` leaves them alone. FILLS_DROPPED can add several in one cycle, one
for each candidate dropped. Every contention cycle creates exactly one fill
candidate, and each candidate ends as written or dropped. A candidate is
dropped when another partition's candidate was chosen in the same cycle, when a
fill or commit-sweep row was accepted in the three decision cycles before, when
a sweep runs, when its request epoch is no longer current at row assembly, or
when ``pres_valid`` was low for its result.

When no key is in flight and at least L + 6 cycles have passed since the last
arbitration, and no ``rst_n`` came in between, these hold:

- the sum of REQUESTS equals the sum of LOOKUPS minus the sum of HITS,
- FILLS_WRITTEN plus FILLS_DROPPED equals the sum of CONTENTION,
- the results delivered equal the sum of LOOKUPS minus RESULT_MISSING.

Resets
------

No port accepts a transfer while the logic behind it is in reset. ``ing_ready``
is 0 while the clk domain is in reset and until TABLE_READY, ``pres_`` is
ignored while the clk domain is in reset, and while ``hresetn`` is low the
slave takes no transfer, with ``ahb_hreadyout`` at 1 and ``ahb_hresp`` OKAY.

Clk domain (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` passes through a two-flop synchronizer. If edge k is the first to
sample ``rst_n`` low, the clk domain takes its reset values at edge k + 2. If
edge m is the first to sample it high again, the last reset edge is m + 1 and
the domain runs from cycle m + 2. One low sample is a full reset. The clock
must run during the reset.

- In cycles k + 2 to m + 1, ``ing_ready``, ``preq_valid`` and ``res_valid`` are
  0.
- ``pres_valid`` is ignored in cycles k + 1 to m and taken from cycle m + 1,
  where a ``pres_valid`` with no result due counts in RESULT_UNEXPECTED.
- Every key in flight is lost without a result, including keys accepted up to
  cycle k + 1. Results of earlier keys that appear before cycle k + 2 are
  normal results.
- The epoch returns to 0, the committed boundaries to zero, the staged commit
  is discarded and the counters clear.
- The reset sweep takes rows 0 to 255 in cycles m + 1 to m + 256, one per
  cycle, and writes them invalid, with lookups off (STATUS.SWEEP_ACTIVE).
- ``ing_ready`` stays 0 until the sweep has finished and a commit has loaded
  the boundaries (TABLE_READY), at power-up too. A commit that reaches the clk
  side during the reset sweep is staged and applied when the sweep ends, with
  apply cycle m + 258, and starts a commit sweep. ``ing_ready`` can therefore
  rise from cycle m + 259.
- The hclk side keeps running. While it sees the clk domain in reset
  (CLK_IN_RESET), COMMIT_PENDING is 0, a read in flight ends with ERROR, and
  accesses to COMMIT and the RO clk registers end with ERROR. ID, CONFIG,
  STATUS and the shadow boundaries work as usual, and the shadow keeps its
  values. Software commits again without rewriting them.

Hclk domain (``hresetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~

``hresetn`` is the hclk side's synchronous reset with no synchronizer. An edge
that samples it low resets the hclk side. The first edge that samples it high
already takes an address phase.

- COMMIT_PENDING and LINK_READY return to 0 and any transfer in progress is
  abandoned. The shadow boundaries keep their values.
- The clk domain keeps running. Lookups, fills, sweeps, the epoch, the
  committed boundaries, a staged commit and the counters are not touched.
- A commit already copied by the clk side is applied. One not yet copied is
  cancelled. EPOCH tells which, through its epoch value and staged bit.
- After the reset, an access to COMMIT or a RO clk register waits until
  LINK_READY, then completes. ID, CONFIG, STATUS and BOUND accesses complete at
  once. The first access after ``hresetn`` is never lost.

Both domains
~~~~~~~~~~~~

A reset of either domain, at any time, never creates a commit or a counter read
that software did not issue, and never applies a commit with values other than
those the shadow held when its COMMIT write completed. A commit issued a few
cycles before a reset may be applied or lost, and EPOCH and TABLE_READY tell
which. A read in flight ends with its own data or with ERROR, never with
another read's data, and the bus never hangs while ``clk`` and ``hclk`` run.

Test ports in functional mode
-----------------------------

``scan_en`` and ``test_mode`` are held at 0. ``scan_in`` is ignored and
``scan_out`` is 0 in the RTL. After scan insertion, ``scan_out`` is driven by
the chains and has no functional meaning.
