First complete layout and sign-off run
======================================

Run r05 is the first complete layout of the frozen RTL (commit 468ba56) and
the first whole ``signoff run signoff/gain_optimizer.toml``, in both modes at
the slow, typical and fast corners. Detailed routing finished with no
violation, and the GDS was streamed with KLayout.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 25 net violations.

Results
-------

.. list-table:: ``signoff run`` on the final layout (run r05), 50 minutes at 12 cores
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, coverage, mutants (28 of 30, 18 of 20), size
       (71,451 cells against 93,000), placement, macros, grid, routing, lvs
       (225,489 instances, 87,664 nets, 113 ports), drc (main and extra rules
       of the kit's deck, 2,859 s), corners, sdc, constrained, exceptions,
       goals
   * - fail
     - antenna (25 nets), parasitics (1,954 nets), slack (setup -0.995 ns at
       slow; hold -0.035 ns at fast; shift output hold -0.17 ns), clocks
       (fit_clk port skew 0.59 ns against 0.5; clock slew 437 ps at typical),
       electrical (454 fF against 300; slew 4.15 ns at slow)
   * - error
     - gatesim (final netlist), equiv, rtl, structure, crossings, power, ir:
       the final netlist does not read into Yosys; record: no row in
       runs/signoff.csv yet
   * - not applicable
     - frozen, rebuilt, levels, faults

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.9951 ns (at least 0), u_tile_writer.issue_row_line[1]$_DFF_PN0_/Q
        to u_stats_banks.set_address[15]$_DFF_PN0_/D; 72 of 24073 endpoints miss, by 19.74 ns in all
   fail hold/func/fast_1p32V_m40C: -0.034756 ns (at least 0), u_gain_tables.write_data[40]$_DFF_PN0_/Q
        to u_gain_tables.u_depth0.u_macro/A_DIN[40]; 10 of 24073 endpoints miss, by 0.1417 ns in all
   error run: yosys exited with 1: .../layout/final.v:366263: ERROR: Failed to detect width for identifier
        \tie_split_2022!
   SIGNOFF FAIL gain_optimizer (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure,
        crossings, antenna, power, ir, parasitics, slack, clocks, electrical, record

Causes of the misses
--------------------

* Split tie nets. The flow splits each tie cell's fanout into groups of eight
  and names each new net like its tie cell (``tie_split_N``). The final
  netlist then holds a net and a cell of one name, which Yosys cannot read
  (``Failed to detect width for identifier \tie_split_2022``), so gate-level
  simulation of the final netlist, power and IR drop could not run, and
  1,954 such nets carry no parasitics. The fix is a distinct net name.
* Fixed SRAM read registers. Placing the 416 read registers at their macro
  pins cut hold buffers and removed the SRAM output load problem, but the
  registers now drive long nets to their loads (up to 454 fF against 300 fF
  at slow) and sit on weak clock branches (437 ps clock slew at typical
  against 150 ps). They need a buffer after the register and a clock branch
  of their own.
* Setup. 72 endpoints miss by up to 0.995 ns at slow, all from the tile
  writer's row and line registers to the statistics set address. Global
  routing had +0.048 ns, so detailed routing's detours over the west pairs
  cost about 1 ns there.
* Hold. Ten gain-table SRAM data inputs miss by up to 35 ps at fast, and the
  shift-mode output ports by up to 0.17 ns: the flow repairs hold in func
  only, and the typical corner is not repaired.
* Antennas. The route stage has no antenna repair after detailed routing.
* Fill on TopMetal2. The finish stage's density fill covers every layer, so
  34,608 fill shapes land on TopMetal2, which belongs to the SoC (own check
  ``make topmetal2``).

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, all eight chains of the final netlist
     - pass, 1,721 shift cycles
   * - Clock report, fanout of every clock net
     - pass, no clock net drives more than 8 pins
   * - TopMetal2 (nothing drawn, TM2.bR spacing)
     - fail, 34,608 fill shapes on 134/22
   * - Four-state simulation of the synthesized netlist
     - pass (CI)

Every miss is listed in ``signoff/pending`` with its figure. The next round
renames the split tie nets, buffers the read registers and gives them their
own clock branch, repairs hold in both modes at all three corners, repairs
antennas after detailed routing and leaves TopMetal2 out of the fill.

.. image:: final.png
