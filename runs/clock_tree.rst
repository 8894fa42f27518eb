Clock tree and global route
===========================

Run r04 takes the RTL after the timing fixes (71,531 cells, 1.10 mm2 before
scan) through placement, the clock tree and global routing.

Placement
---------

With the RTL's long paths shortened, placement repair is light: slow corner
WNS +0.04 ns and TNS 0 with ideal clocks, against -0.34 ns before the RTL
fixes (run r03). Utilization after placement is 54%.

Tree structure
--------------

The fit clock gate sits beside the clock multiplexer, and its clock pin is
moved to the multiplexer's output after the tree is built, so fit_clk starts
at the root of core_clk's tree. The tree is built with
``-no_insertion_delay`` and a 200 um buffer distance. The stock insertion
delay balancing put 24 delay buffers at the root and clocked the fit domain
5.5 ns late.

.. list-table:: Slow-corner register clock latency (ns), tree variants on the same placement
   :header-rows: 1

   * - Variant
     - core_clk min..max (mean)
     - fit_clk min..max (mean)
     - Delay buffers
   * - no insertion delay, fit gate at the root
     - 1.94..3.41 (2.36)
     - 1.91..3.07 (2.63)
     - 0
   * - the same, each gate moved up its branch
     - 1.97..2.87 (2.18)
     - 2.13..4.17 (3.32)
     - 0
   * - stock insertion delay, -balance_levels
     - 2.50..3.28 (2.82)
     - 5.68..5.92 (5.83)
     - many
   * - stock insertion delay, fit_clk removed during the tree
     - 4.07..4.78 (4.32)
     - 3.33..3.62 (3.48)
     - 182

Moving a gate up its branch shortens the latency of the registers behind it,
but the fit domain's 200 gates then fill the upper nets of the tree and drag
long wires, so only the 16 core-domain gates are moved
(``flow/clock_gates.tcl``). -balance_levels changed nothing measurable.

SRAM read registers
-------------------

Global routing first showed -0.25 ns on ``u_stats_banks.read_register``,
with 0.28 pF on an SRAM data output against the macro's 0.06 pF limit: the
placer had pulled the read registers toward their loads. The 416 registers
loaded straight from a macro output are now placed at their pin, outside the
keep-out, and fixed (``flow/macro_registers.tcl``). Hold buffers after the
tree fell from 2,328 to 1,671.

Result (run r04)
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Utilization
   * - placement
     - +0.04
     - -
     - -
     - 54%
   * - clock tree, after repair
     - -0.01
     - +0.05
     - -
     - 59%
   * - global route, after repair
     - +0.048
     - +0.051
     - 0
     - -

The global route's repair fixed 39 setup endpoints (worst -0.443 ns on the
segmenter band) and 129 hold endpoints with 106 buffers. Antenna violations
fell from 163 to 0 with jumpers and 353 diodes.

Not yet measured on this tree: the own clock report (fanout of gated clock
nets, skew per clock). The first tree had five gated nets above the fanout
limit of 8.
