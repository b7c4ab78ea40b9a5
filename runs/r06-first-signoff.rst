First full sign-off of the routed design
========================================

We ran the whole sign-off (``signoff run signoff/daisy_lfe.toml``, both modes, SS,
TT and FF) on the routed layout of r05: RTL of commit 3e8ff31, synthesis settings of
8f6d160 and the flow of daa3cfb. The run took 65 minutes on eight threads, most of
it in the exception audit of the two SS timing sessions.

Verdict
-------

Every check of the layout, timing, power and function passed. Three failed:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - what it reported
     - cause and fix
   * - structure
     - 9 unread inputs not listed: ``ahb_hburst``, ``ahb_hprot``,
       ``ahb_hmastlock``, ``ahb_htrans[0]``
     - The register block decodes no bursts, protection or locking, and gives
       BUSY the same zero-wait OKAY as IDLE. Listed under ``[[allow]]`` with the
       interface specification's section as the reason (cd901d1).
   * - crossings
     - 503 crossings with no ``[[crossing]]`` entry
     - The configuration listed no crossing yet. The status bits, reset views and
       handshake toggles are now listed as synchronizers, the AHB side's reset as a
       reset crossing, and the shadow boundaries, read address and read data as
       qualified data (cd901d1).
   * - record
     - runs/signoff.csv has no row for daisy_lfe
     - No run had been recorded. The sign-off of the clean checkout (r07) records it.

Run again on the same layout with the new configuration, structure passed (7 of 7)
and crossings passed (7 of 7, 164 s). No miss of this run needs an RTL change, and no
row of signoff/pending belongs to the sign-off command.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - sign-off
     - flow's own timer (r05)
   * - setup WNS, func, SS
     - +32.1 ps
     - -21.4 ps
   * - hold WNS, func, FF
     - +6.2 ps
     - -1.1 ps
   * - setup WNS, shift, SS
     - +3,878 ps
     - not timed
   * - port register skew, clk, SS
     - 26.2 ps (at most 46.3)
     -
   * - mean clk arrival, SS / FF
     - 361.6 ps / 237.9 ps
     - 358.6 ps / 234.3 ps
   * - clock slew at registers, TT
     - 35.8 ps (at most 60)
     -
   * - power, workload, TT
     - 237.4 mW, of which 170.2 mW in the RAMs
     -
   * - static IR drop, VDD / VSS
     - 1.27% / 1.27% (at most 3%)
     -
   * - DRC, LVS, router markers
     - 0, 0 opens and shorts, 0
     - 0
   * - gate-level runs, synthesized and final netlist
     - 20 of 20 pass, four start states each
     -

The worst setup path at sign-off is the same kind that the flow reports worst, an
ingress input into a skid register::

   setup/func/SS  0.032087 ns (at least 0), ing_valid[4] to g_selector[4].u_ingress.skid_valid_q$_SDFF_PP0_/D
   hold/func/FF   0.006156 ns (at least 0), u_fill.cache_write_tag_row[97]$_DFF_P_/QN to g_selector[3].u_selector.issue_q[95]$_DFF_P_/SI
   drop/VDD       1.2696 % (at most 3), 8.89 mV at hold40430 (205.605, 194.13)
   port_skew/func/SS/clk  0.02622 ns (at most 0.046295), 0 of 2983 port registers over

The flow's timer reads the worst setup slack 53 ps lower than sign-off. We have not
traced that difference path by path. The flow's worst path runs through a hold buffer
that it times at 65 ps right after ``ing_valid[8]``, and sign-off's worst through one of
21 ps after ``ing_valid[4]``, with clock arrivals that agree within 4 ps. The flow rows
of signoff/pending stand for the flow's own figures and stay listed, since CI checks
the flow against them.

Power and IR drop
-----------------

The power comes from the sustained workload run on the final netlist at the TT
corner, with the clk period of the base revision and every pin annotated. The RAMs'
figure adds the specification's 5 mW for each tag RAM and 3 mW for each result RAM
to their Liberty power, so both power and drop are estimates. The drop is measured
from the block's own M9 pins, as the integration notes say, so the chip grid's drop
down to those pins comes on top.

Project checks
--------------

Each of the project's checks of what sign-off does not measure was run on the r05
layout and passed, and each was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - bad input
     - result
   * - starting utilization
     - settings asking 60% instead of 58%
     - FAIL starting utilization
   * - outline shape
     - settings asking a height of 1.4 widths
     - FAIL aspect
   * - macro orientation
     - selector 0's tag RAM turned from N to FS in a copy of the DEF
     - FAIL macro orientation
   * - port pin sides
     - ``ing_valid[0]`` moved to the east edge
     - FAIL pin sides
   * - routing layers
     - ``ing_valid[0]``'s pin on M8; the flow asked to route on M2 to M8
     - FAIL signal layers; FAIL flow routing layers
   * - scan chains
     - one scan input cut from its net; a first-stage pattern that matches every flop
     - FAIL scan chains (chain 3 stops after 802 flops; chain 0 ends on a
       synchronizer stage)
   * - SLVT share
     - every RVT cell renamed SLVT
     - FAIL, SLVT 84.2% (at most 35%)
   * - clock skew, insertion and RAM lead
     - a RAM lead of 4 ps at the fast corner
     - FAIL RAM lead at fast

On the r05 layout: starting utilization 57.97%, SLVT 12.2%, clk skew 51.9 ps at SS
and 39.0 ps at FF, latest clk sink 381.1 ps, RAM lead 30.9 ps at FF.

RTL freeze
----------

The RTL is frozen at commit 3e8ff31 (``rtl/``), with the synthesis settings of
8f6d160. No sign-off miss asked for an RTL change. The outline follows from the
measured synthesis of that RTL:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - synthesized standard cells, area
     - 11,389.9 um2 (71,495 instances with the RAMs)
   * - RAM macros, area as placed (24, LEF outlines)
     - 25,280.6 um2
   * - core area at 58% starting utilization
     - 63,225 um2
   * - core, snapped to the row and site grid
     - 204.984 x 308.610 um, 63,260.1 um2 (57.97%)
   * - die, with 1.08 um from core to die edge
     - width 207.144 um, height 310.770 um (1.5003 widths)
   * - die area
     - 64,374.1 um2

These are the outline figures to join the specification's limits. The synthesis
tool's own area for the RAMs (24,766.9 um2) is smaller than their LEF outlines, so
the layout counts the LEF.

What was not run
----------------

- The RAMs are black boxes with typical-only timing views, so paths through them,
  their power and the drop near them are estimates.
- The sign-off command's record check needs a recorded run; r07 gives it.
