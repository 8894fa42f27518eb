Run r10: release 1.0
====================

Run r10 is one ``make -j2 signoff THREADS=8`` at commit 6897935, from a clean
checkout and an empty build folder, started at 22:45 and ended at 03:04
(4 h 19 min). It built the frozen design from synthesis to GDS, took the kit
update by ECO on that GDS's database, and ran ``signoff run --record`` and
the own checks on both. With ``-j2`` the frozen design's sign-off ran beside
the kit-update ECO, and every stage kept eight threads. Both configurations
ended SIGNOFF PASS, and every own check and its bad-input run passed, so make
ended with status 0.

Then ``make -j2 signoff THREADS=8 SIGNOFF_MODE=--release`` in the same
checkout and build folder ran both sign-offs under the release bars, which
compare every figure with the committed record. Its result is under Release
sign-off below.

Run r10 repeats runs r09 and r09e. Every stage log of the frozen design and
of the ECO, from synthesis to the ECO's finish, reads the same figures as
theirs, since the thread count is pinned and no stage input changed. The
record that ``--record`` wrote was equal, row for row, to the one already
committed (runs r09 and r09e), so ``runs/signoff.csv`` did not change. The
stage figures and the ECO's rounds are those of ``runs/closure_r09.rst``
and ``runs/kit_eco_r09.rst``.

Elapsed time
------------

From the build folder's log times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis (kit update beside it)
     - 22:46:12
     - 0.7
   * - floorplan and grid
     - 22:46:18
     - 0.1
   * - global placement
     - 22:48:32
     - 2.2
   * - placement
     - 22:49:26
     - 0.9
   * - tree, and hold after it
     - 22:51:44
     - 2.3
   * - global route
     - 22:55:49
     - 4.1
   * - detailed route, three antenna rounds
     - 23:48:33
     - 52.7
   * - ECO rounds, five
     - 01:09:47
     - 81.2
   * - finish (GDS), feed points
     - 01:11:23
     - 1.6
   * - frozen sign-off, ``--record``
     - 01:59:08
     - 47.8
   * - frozen own checks
     - 02:04:28
     - 5.3
   * - kit-update ECO, five rounds and finish (beside the frozen sign-off)
     - 02:15:26
     - 64.1
   * - ECO sign-off, ``--record``
     - 03:03:43
     - 48.3
   * - ECO own checks
     - 03:04:08
     - 0.4

The frozen design took 2 h 26 min to GDS. The longest checks of the frozen
sign-off were drc (2,866 s), rtl (1,038 s), mutants (922 s), ir (860 s) and
lvs (819 s), which ran side by side. The ECO's rounds took 3 minutes longer
than r09e's, since they shared the machine with the frozen sign-off.

Sign-off with --record
----------------------

.. code-block:: text

   SIGNOFF PASS gain_optimizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gain_optimizer-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Figures of the frozen design, from its report:

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns=0.27653
   hold_slack_func_fast_1p32V_m40C_ns=0.042749 hold_slack_shift_fast_1p32V_m40C_ns=0.042742
   ir_drop_pct=0.089667 power_mw=57.917 logic_cells=72903 utilisation_pct=60.954
   drc_violations=0 router_violations=0 clock_slew_ps=107.87
   lines_percent=99.201 branches_percent=98.951 mutants_percent=93.333 control_mutants_percent=90

And of the ECO:

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.18323 ns (at least 0), u_tile_writer.add_squares[1]$_DFF_/Q to u_stats_banks.bank_write_data[191]$_DFF_/D
   pass hold/func/fast_1p32V_m40C: 0.036776 ns (at least 0)
   pass logic: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass total: 58.6 mW on the run case=workload, mode func, corner typ_1p20V_25C
   pass drop/VDD: 0.09225 % (at most 3), 1.11 mV at hold9047 (27.076, 680.715)
   PASS  drc          3 of 3 items passed, 2894 s

Own checks
----------

.. code-block:: text

   PASS four_state: 127 cycles, 64 sample beats, 4 status beats
   PASS scan_shift: 8 chains, 1756 cycles
   PASS topmetal2
   PASS clock_report: no clock net drives more than 8 pins
   pass   scan         8 chains of 1500 1500 1500 1500 1500 1500 1500 1500, 12000 of 12000 scan flip-flops, 0 without scan
   PASS banned_cells: none of 9 banned cells among 90062 instances
   pass   macros       8 frozen, 0 lost, 0 added
   pass   VDD          41538 frozen, 0 lost, 0 added
   pass   VSS          43034 frozen, 0 lost, 0 added

Each bad-input run failed as it must: four-state on a netlist without
reset, scan shift on a cut chain, TopMetal2 on a planted wide line, clock
fanout at 16 pins, the floorplan check on a moved and turned macro, the
banned-cell check on a planted cell, and the frozen check on a macro moved
by 10 um.

Release sign-off
----------------

``make -j2 signoff THREADS=8 SIGNOFF_MODE=--release`` started at 03:06 in
the same checkout and build folder, beside the first ECO rounds of the next
run, which ran at the lowest priority. The frozen design's release sign-off
ended SIGNOFF PASS in 19 minutes, and its own checks passed. The ECO's
sign-off did not end: at 03:15 the kernel's out-of-memory killer stopped
its main process (10.7 GB resident), with both sign-offs' DRC, LVS and IR
runs and the other run's ECO round in memory at once, so make ended with
status 2. ``make signoff-eco THREADS=8 SIGNOFF_MODE=--release`` then ran the
ECO half alone (03:31 to 03:49) and ended with status 0.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 902 s
           pass deck: ran 590 KLayout rules
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gain_optimizer: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 906 s
           pass deck: ran 590 KLayout rules
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gain_optimizer-eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compares every recorded figure with ``runs/signoff.csv``,
and all 18 of each configuration matched. The own checks passed again in
both halves, each with its bad-input run failing as it must.

The two halves of ``make signoff SIGNOFF_MODE=--release`` need more memory
side by side than this machine's 47 GB leaves beside another layout run.
One after the other, as here and in runs r09 and r09e, they fit.

Not run in r10
--------------

The hand-off views were not written again. ``make views`` and ``make
views-eco`` wrote them from r09 and r09e, whose stage logs r10 repeats.
