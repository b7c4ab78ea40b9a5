Daisy-LFE design review
=======================

The plan was reviewed twice before design work, each time against the
requirements alone, by working concrete cases through it. The first review gave
DR1 to DR8, the second R2-1 to R2-4. The model checks and the testbench added
MC1 to MC5 and TB1 and TB2. Each row below has its failing case, the
fix now in the specification, and the testbench run (a ``+test=`` plusarg of
the top-level testbench), assertion, model check (``make model``) or run record
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A selector holds miss A for partition 3 with miss B for partition 6
       behind it. A wins, the head register moves on to B, and the crossbar,
       reading with the registered grant one cycle later, sends B's key on
       ``preq_3``. A is never sent, B goes twice, and a fill at partition 3
       would cache B's key with A's answer in all twelve caches.
     - high
     - An issue register per selector copies the arbitrated entry every cycle
       with no enable. The crossbar, the return path and the fill unit read
       it with the registered grant. Only the head request is on the loop.
     - ``+test=dr1``: back-to-back misses to different partitions from one
       selector under contention, every ``preq_`` and every fill checked
       against its key
   * - DR2
     - A stall that reaches the selector a cycle late leaves two lookups
       already past the RAM with no register to land in, and ``rd_out`` is
       unknown a cycle later. Two packets never get a result.
     - high
     - Three-entry request queue. A read is issued only when the registered
       free count covers the reads in flight. Hits bypass a held miss and the
       order on ``res_`` is free.
     - ``+test=dr2``: holds of 1, 2 and 11 cycles with hits and misses behind,
       exactly one result per accepted key
   * - DR3
     - The kit's RAM models OR each write into the row. An unknown power-up
       row stays unknown after the reset sweep, a fill of K over A leaves
       A OR K and can give a false hit, and no sweep clears a valid bit.
     - high
     - The project's own models of both macros overwrite, give unknown read
       data after an idle or write cycle, and corrupt on an unknown address
       or enable. The specification says why the kit's are not used.
     - the project's models in every RTL and netlist run, a way replacement
       inside ``+test=dr2`` that checks the old key then misses, and the
       four-state reset run
   * - DR4
     - After one commit both toggles are 1. A one-cycle ``hresetn`` clears
       the hclk toggle after the clk side has left its view of the reset, so
       the clk side sees an edge and commits the shadow. A short ``rst_n``
       clears the clk reference the same way. Either makes a phantom commit.
     - high
     - Each side synchronizes the other's reset and stretches it over the far
       side's synchronizers. While a side is in reset or sees the other in
       reset, its received-toggle reference follows the toggle instead of
       reacting.
     - ``+test=resets``: each reset alone in mid-traffic, mid-commit and
       mid-read, then an access in the first cycle after it, and the message
       model under ``make model``
   * - DR5
     - Hits and returning misses reach ``res_`` in the same cycles. With
       alternating misses and hits on one selector, two results a cycle come
       for 12 cycles, and a queue able to absorb a full round trip would need
       about 18 entries per selector.
     - medium
     - A miss result always takes the selector's ``res_`` slot. Hits use the
       free slots through a four-entry output queue, and reads stop from
       registered state before it overflows.
     - ``+test=dr5``: alternating bursts of hits and misses at full rate, no
       lost or duplicated result, cycles with ``ing_ready`` low counted
   * - DR6
     - A two-flop reset synchronizer on the slave keeps it in reset for two
       ``hclk`` cycles after the bus. A write in the first cycle after
       ``hresetn`` gets OKAY from reset values and never happens.
     - medium
     - ``hresetn`` is the hclk side's synchronous reset directly. The fabric
       releases it in step with ``hclk``, as the integration notes require.
     - ``+test=resets``: AHB write and read in the first cycle after
       ``hresetn``, checked by readback
   * - DR7
     - At 14 selectors all on one partition, the last waits 13 cycles under
       any arbiter that grants once a cycle, so a fixed 11-retry check fails.
     - low
     - The bound is ``NUM_SELECTORS - 1``, and the count stays at 12, where
       it is 11.
     - the retry assertion in ``+test=one_partition``, and the pipeline
       model's retry bound
   * - DR8
     - The size table left out the request, issue and output queue registers
       and the fill contexts, about 4,800 to 7,200 flops, and the cell area
       was short by about 2,000 um2 and the outline by about 5 x 8 um.
     - low
     - The size table and the outline estimate were updated. The outline is
       fixed at RTL freeze from the measured area.
     - the first synthesis run record (``runs/``), with cells and area by
       unit
   * - R2-1
     - ``hresetn`` ends and the master reads a counter at once. The request
       toggle reaches the clk side while it still sees the stretched hclk
       reset, so it only follows the toggle. No acknowledge comes and the bus
       hangs. A commit issued then is lost the same way.
     - high
     - After ``hresetn`` the slave holds ``ahb_hreadyout`` low on COMMIT and
       RO clk accesses until LINK_READY shows that the clk side has seen the
       end of the reset.
     - ``+test=resets``: a counter read and a commit in the first cycle after
       ``hresetn`` both complete, and the message model
   * - R2-2
     - A key is range-selected with the old boundaries just before a commit
       and tag-compared after it, so its miss took the new epoch. The old
       partition's answer is then cached under the new epoch and served until
       the next commit.
     - high
     - The request epoch is sampled with the boundaries used for the compare
       and carried with the miss. Hits still compare against the current
       epoch.
     - ``+test=commit``: keys at the commit cycle and commits in mid-traffic,
       no old next hop after EPOCH shows the new epoch, and the pipeline
       model
   * - R2-3
     - A commit waits behind a sweep with its boundaries only in the shadow.
       ``hresetn`` alone clears the shadow, and the clk side later applies the
       cleared values, routing live traffic wrongly.
     - high
     - The clk side copies the boundaries into its staged copy when the
       commit arrives and applies it from there. The shadow has no reset.
     - ``+test=resets``: ``hresetn`` while a commit is staged and while one
       is pending, applied boundaries checked against those issued, and the
       message model
   * - R2-4
     - After ``rst_n`` alone the committed boundaries reset while the
       neighbor's tables keep their split. ``ing_ready`` rose after the
       256-cycle sweep, and keys went to the wrong partition and wrong next
       hops were delivered and cached until software committed again.
     - high
     - ``ing_ready`` stays 0 until the reset sweep has ended and a commit has
       loaded the boundaries (TABLE_READY), at power-up too.
     - ``+test=resets``: no key taken after ``rst_n`` or at power-up before a
       commit, and the pipeline model
   * - MC1
     - Found by the message model with LINK_READY left out: a COMMIT written
       in the first hclk cycles after ``hresetn`` is swallowed while the clk
       side still follows, or takes an acknowledge meant for an earlier
       commit.
     - high
     - The R2-1 fix (accesses that need the clk side wait for LINK_READY).
     - ``+test=resets`` (COMMIT and a counter read at once after
       ``hresetn``), message model
   * - MC2
     - Message model: the clk acknowledge toggles cleared in the first or
       second cycle of ``rst_n`` reach hclk before CLK_IN_RESET, and a read
       waiting there completes with data never captured for it.
     - high
     - The toggles are cleared on the fourth clk edge after reset, while the
       hclk side already follows.
     - ``+test=resets`` (a read in flight across ``rst_n`` at several
       phases), message model
   * - MC3
     - Message model: with CLK_IN_RESET stretched 10 cycles, a read toggled
       just before the flag is seen is captured after the stretch and
       acknowledged after the hclk side ended it with ERROR.
     - medium
     - CLK_IN_RESET is held 12 clk cycles after reset.
     - ``+test=resets`` (reads 0 to 4 hclk cycles after ``rst_n``), message
       model
   * - MC4
     - Message model: a clk-side view of ``hresetn`` stretched only 4
       cycles can be missed by a late-resolving hclk synchronizer, and
       LINK_READY never rises.
     - high
     - The view is stretched 8 cycles.
     - ``+test=resets``: LINK_READY after one-cycle ``hresetn`` pulses at
       eight phases, held to the earliest edge that the 8-cycle view allows,
       and the message model for the late-resolving synchronizer
   * - MC5
     - Message model: two ``hresetn`` pulses about four hclk cycles apart.
       The stale view of the first sets LINK_READY while the clk side
       follows again, and the next COMMIT is swallowed.
     - medium
     - LINK_READY waits two settle cycles before it looks for the view.
     - ``+test=resets`` (two pulses 3, 4 and 5 cycles apart), message model
   * - TB1
     - Found by the testbench: a read right behind a write to the same
       boundary word returned the old value.
     - medium
     - The read data takes the write data of the cycle.
     - ``+test=registers``
   * - TB2
     - Found by the testbench: a counter read acknowledged just before
       ``rst_n`` returned 0, since the held read word was cleared by the
       reset while its acknowledge was crossing.
     - medium
     - The held read word has no reset.
     - ``+test=resets``

The first review also noted, without a failing case, that the grant loop closes
with little margin at the ECO clock. Only the head request stays on the loop,
and it is placed and timed first. That is followed in the synthesis and
placement run records.

Hand-off review
---------------

Reading the release 1.0 hand-off as chip integration would gave HO1 to HO5.
Each is closed at its cause, or stands in the README's known weaknesses with
its figure.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - HO1
     - The Liberty views of both revisions read up to 16.3 ps pessimistic on
       hold and 10.2 ps on setup at the AHB inputs against flat timing of the
       block, and the comparison's bound had been widened to 20 ps on the
       pessimistic side. A chip would add hold buffers that no path needs.
     - medium
     - The router's timer, which writes the views, times the inputs of a gate
       that carry one signal as switching together. The views' session now
       times them one by one, as the chip's timer does, and the bound is 5 ps
       either way again.
     - ``make check-handoff``: both revisions within -2.8 to +2.4 ps at every
       port, mode and corner (run r14)
   * - HO2
     - The router's timer read setup 6 to 9 ps apart from sign-off's on the
       same parasitics of the later layouts (ECO round 1: -0.1 ps against
       +11.2 ps), and every repair of the base was driven by it.
     - medium
     - Same cause as HO1, on the late side: on the ECO revision one OA332x1
       arc reads 78.5 ps against 67.2 ps. With the inputs timed one by one
       the timers agree within 0.27 ps. A new build takes that setting
       (``TIMER_INPUTS=separate``); the released base keeps its own.
     - ``make timer-agreement`` on both revisions, setup and hold at SS and
       FF (run r14): the released hook fails on the ECO revision with 11
       endpoints up to 11.5 ps apart, the new one passes on both
   * - HO3
     - The interface's bound for CLK_IN_RESET (1 within 4 ``hclk`` cycles of
       the clk domain entering reset) failed in 14 of 30 seeds of a model with
       one cycle of late resolution at a synchronizer, and that model was not
       in the project.
     - medium
     - The crossing model follows the RTL edge by edge and lets any of the
       eight synchronizers resolve one cycle late. Every crossing bound in
       the interface specification is now the bound proven so (CLK_IN_RESET 3
       cycles from the reset edge, 5 from ``rst_n`` falling, 9 to clear;
       LINK_READY 9; COMMIT_PENDING 5; 7 read wait states).
     - ``make model``: each bound passes with and without late resolution,
       and each bound one cycle tighter fails, the old 4 from ``rst_n``
       included; the bench checks the stated bounds in ``+test=resets``,
       ``+test=commit`` and ``+test=registers``
   * - HO4
     - Release 1.0 never checked how many of its 6,512 hold buffers the routed
       design still needs, 4,089 of them from hold repair at global route.
     - low
     - None in the released layouts, which keep their buffers. The cause is
       the router's last hold repair at global route, which at a margin of
       zero also pads ends that meet hold. A new build may set
       ``GROUTE_HOLD_MARGIN=-0.1``: a global-route trial added 115 buffers
       in place of 4,089, with setup unchanged.
     - ``make hold-removal`` on both revisions (run r14): 639 and 650 needed
       at FF in both modes, 610 and 621 of them on input ports, 29 on clock-leaf
       crossings; ``make hold-removal-planted``
   * - HO5
     - Sign-off's drc ran on 135 of the die's 672 windows in each release run,
       and its mutants were one draw, where a hand-off is expected to have
       been checked over the whole die.
     - low
     - Further draws on both revisions. The mutants that the new draws left
       alive and that differ at the ports got new checks in the bench.
     - drc under seeds 1 to 7 (run r14): every draw passed, 384 of 672
       windows checked on the base and 349 on the ECO revision, the rest
       never; mutants under seeds 1 to 7: every draw passed, and nine new
       checks catch 16 of the 31 survivors, the other 15 showing no
       difference at the ports; drc seeds 3, 6 and 8 (r17), 394 windows on
       each revision; seeds 9 to 11 on both and 1 to 4 on B0 (r21), every
       draw passed, B0 on 333 windows

Revision B0 review
------------------

The plan for revision B0 was read for faults in ordinary operation, at the limits
and mode changes, and against the budgets, before its first layout. That gave B1 to
B5. Building B0 gave B6 to B11, and its release run B12.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Built in its own folder with clk at 892.9 ps, B0 would synthesize again,
       since the synthesis script reads the functional constraints and the
       stage's settings hold the period. Its netlist would differ from the
       base's, and B0's settings would change the base's scripts.
     - high
     - B0 reads the base's netlist and has no synthesis rule of its own
       (``REVISION=b0``). Its settings stand in their own block and its
       stages where it differs in scripts of their own (``cts_b0.tcl``,
       ``restitch_b0.tcl``, ``spares.tcl``).
     - CI from a clean clone of 45a659f rebuilt the base to the released routed
       DEF byte for byte (90eeb13f...) and B0's spared placement to the one that
       was signed off (3f0a3f7a...); B0's sign-off reads
       ``build/flow/synth/daisy_lfe.v`` as its netlist (r17)
   * - B2
     - A spare flop on no chain fails the scan rules of the floorplan check and
       the scan shift, and a dont-touch flop stops the tree builder.
     - high
     - Spare flops are named ``spare_*``, which the scan checks pass by name
       with the reason beside the setting, and get no dont-touch. Only the
       spare gates and ties are kept from repair.
     - ``make check-floorplan`` and ``make scan-shift`` pass on B0;
       ``make check-floorplan-spares-planted`` fails the check on a spare flop
       renamed (r17)
   * - B3
     - The chip reuses the base's constraints and clock balance point for B0,
       but the hand-off constraints count port delays from the mean arrival at
       the block's registers, which B0's shorter tree moves, while the ingress
       hold has only a few ps. B0's own grid could also move the supply pins.
     - medium
     - The integration notes give B0's own constraints and arrival table under
       what differs. The hand-off check holds B0's abstract to the base's pin
       by pin, supply pins included.
     - ``make REVISION=b0 check-handoff`` (r17)
   * - B4
     - A B0 item that misses after three attempts would stand listed, so a
       release run with the release bars could never pass on all three
       configurations, and the base and the ECO revision could not be
       released again.
     - medium
     - Release 2.0 needs the release bars on the base and the ECO revision.
       B0 joins if it passes, and otherwise its misses stay listed and the
       README says that B0 is not signed off.
     - the release run's record gives each configuration's verdict
   * - B5
     - The census counts an ingress bit that reads +3 ps without its delay cell
       as unneeded, although the ingress inputs need more than +7.4 ps. A
       delay cell that repair sized from a port's buffer cannot be judged by
       removing it, since every switching port keeps a buffer.
     - medium
     - The census judges each cell against its endpoint's own bar (7.4 ps at
       the ingress inputs, 0 elsewhere), and a sized delay cell by putting the
       plain buffer back.
     - ``make REVISION=b0 hold-removal`` (r17), and ``make hold-removal-planted``
       on the base's layout, which fails on a buffer whose partner is gone and on an
       ingress delay cell left between 0 and the bar
   * - B6
     - Copies of the clock gates near their registers would shorten the gated
       branches, which set B0's insertion delay, but the equivalence job gives
       no answer on a netlist with copied gates.
     - medium
     - No copies. Gates go to the centroids of their registers in SLVT, and
       the tree is built from a hub at the middle of the die.
     - r16 (trial B and the equivalence job on its netlist)
   * - B7
     - The first B0 tree stage stopped: a scan chain could not be traced past a
       flop whose output repair had buffered with a clock inverter cell
       (CKINVDCx20), which the chain tracing did not take for an inverter.
     - low
     - B0's chain order and ``check_scan_order.py`` trace through clock
       inverter cells too. The base's scripts are unchanged.
     - B0's tree stage, which stops on a chain it cannot trace
   * - B8
     - The ingress registers along the west edge are clocked about 12 ps before
       the reference register at the slow corner and 17 ps after it at the fast
       corner, so their hold cells cost their setup, and repairing hold with a
       margin at global route, before the routed rounds, left the tightest
       ingress paths without setup.
     - medium
     - Hold, the ingress margin with it, is repaired by the routed rounds
       alone, after every setup repair on estimated wires. The ingress setup
       then reads +31.1 ps on a trial (r18).
     - r16, r17, r18
   * - B9
     - Placement's design and setup repair took the freed delay cells as small
       buffers (1,738 of them in r17). They serve no hold path, and their
       slow-corner delay sits on setup paths.
     - medium
     - B0 frees the delay cells for hold repair alone
       (``DELAY_CELLS_FOR_HOLD``).
     - r18 (trial A2: setup +8.0 to +22.8 ps, no delay cell after placement)
   * - B10
     - With hold repaired once, on the routed layout, at a margin just below
       zero, sign-off read up to 2.4 ps less hold than the router's timer at
       some ends, and 36 ends failed by up to 2.3 ps.
     - high
     - The routed rounds read every clock with 3 ps more hold uncertainty
       (``HOLD_TIMER_MARGIN``). Placement and the earlier stages do not see it.
     - r18 (trials A5 and A7), and B0's sign-off in the release run
   * - B11
     - B0's Liberty views read 5.8 ps from flat timing at ``ahb_hwdata[26]``
       (r19). Placement's own buffers left 15 AHB write ports driving 30 to
       75 um of wire, which a view carries as pin capacitance without its
       resistance.
     - medium
     - Once the tree stands, each input port whose nearest cell is more than
       25 um from its pin gets a buffer at the pin, and the flow stops on an
       output port driven from farther. Holding the port nets and moving their
       cells to the pins at placement also closed the views, but the new
       placement took the latest clock to 332.6 ps.
     - r20, r21 (the release run), and ``make REVISION=b0 check-handoff``
   * - B12
     - The flow's sessions and sign-off's each pick the reference register of
       the port delays as the one nearest the mean clock arrival. On B0 they
       pick registers whose late arrivals differ by 2.4 ps, so the flow reads
       the setup of B0's clk input ports 2.4 ps better than sign-off, and the
       timer agreement fails on the ingress registers.
     - low
     - None in the layout: B0 meets its ingress aim at sign-off (+27.1 ps),
       and the hand-off SDC carries sign-off's arrivals. Listed as a known
       weakness.
     - r21, ``make REVISION=b0 timer-agreement`` (fails,
       listed)
