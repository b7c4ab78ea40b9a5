First synthesis of the full RTL
===============================

Run on the full RTL as committed in 3e8ff31, less that commit's two small fixes in the register block (a read bypass and an unreset read word), ``make synth`` and ``make units``,
slow corner, all three thresholds offered, registers kept one to one with the RTL.

The flat netlist has 68,219 cells, of which 24 are the RAMs and 21,237 are registers, and
152 clock gates. Cell area is 11,189 um2 and the RAMs add 25,281 um2. SLVT is 4.1% and LVT
12.1% of the cells. The size limit of the specification (1.5 times 164,000 cells) is far
away, and the plan's estimate of about 78,000 synthesized cells and 21,500 flops holds
within 13% and 2%.

Cells by unit, from the second synthesis that keeps the units apart (its totals differ
slightly from the flat run):

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - area (um2)
     - plan (cells)
   * - ``lfe_selector`` (RAMs excluded)
     - 12
     - 28,656
     - 5,197.4
     - 30,000
   * - ``lfe_range_select``
     - 12
     - 9,923
     - 1,172.9
     - 20,000 with ingress
   * - ``lfe_ingress``
     - 12
     - 6,278
     - 911.7
     -
   * - ``lfe_counters``
     - 1
     - 6,200
     - 921.8
     - 6,000 with registers
   * - ``lfe_return_path``
     - 1
     - 4,837
     - 746.0
     - 6,000
   * - ``lfe_fill``
     - 1
     - 4,823
     - 747.7
     - 5,000
   * - ``lfe_request_xbar``
     - 1
     - 4,238
     - 665.4
     - 11,000 with arbiters
   * - ``lfe_epoch``
     - 1
     - 2,787
     - 418.8
     -
   * - ``lfe_regs``
     - 1
     - 1,986
     - 283.8
     -
   * - ``lfe_arbiter``
     - 8
     - 1,075
     - 125.6
     -
   * - ``lfe_regs_clk``
     - 1
     - 195
     - 28.7
     -

The crossbar and arbiters came out at half the plan's estimate, because the crossbar is
an AND-OR of registered one-hot grants and the arbiters are 134 cells each. The range
select is the largest unit after the selectors, since each of the twelve compares its key
with seven 64-bit boundaries. The design review's size finding (DR8) is confirmed: the
request queues, issue registers and output queues are in the selector figure.

The placed figure is larger (see the first placement record): 9,254 tap cells and about
20,000 repair buffers and inverters come on top, so the placed design holds 96,597
instances against the specification's estimate of 82,000. Nothing was padded or cut.
