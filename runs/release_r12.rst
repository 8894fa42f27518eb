Run r12: release 1.1
====================

Run r12 is one ``make -j2 signoff THREADS=8`` at commit 6b51663, from a clean
checkout and an empty build folder, started at 04:52 and ended at 09:05
(4 h 13 min). It built the frozen design from synthesis to GDS, took the kit
update by ECO on that GDS's database, and ran ``signoff run --record`` and
the own checks on both. With ``-j2`` the frozen design's sign-off ran beside
the kit-update ECO, and every stage kept eight threads. Both configurations
ended SIGNOFF PASS, and every own check and its bad-input run passed, so make
ended with status 0. The release bars followed, one configuration after the
other (Release sign-off below).

The design is main's RTL with the odd tile-column fix (review row R13), at
release 1.0's knot count, outline, pins, pin order, macro placement and
power grid. The scripts and constants of the floorplan, pins, macros and
grid (``flow/floorplan.tcl``, ``flow/pdn.tcl``, ``flow/gain_optimizer/``
``setup.tcl``, ``floorplan.tcl`` and ``pdn.tcl``, ``constraints/``) have an
empty diff from release 1.0's commit 6897935. The LEF abstract that
``flow/views.tcl`` writes (the session of ``make views`` that writes it)
was written from run r10's final database, with the scripts of 6897935, and
from run r12's. The two files are equal byte for byte.

Run r11 failed
--------------

Run r11 was the first run of the fix (commit 2b6df19, the same RTL, with
release 1.0's flow). It reached GDS, and its frozen sign-off then failed one
item before the session ended and stopped it:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 202 s
           fail recovery/func/slow_1p08V_125C: -0.025534 ns (at least 0), u_clock_reset.reset_synced$_DFF_/Q
             to u_fit_domain.u_fit_engine.u_sequencer.l[4]$_DFF_/RESET_B; 8 of 3633 endpoints miss, by 0.1858 ns in all

The path is the reset's release into fit_clk registers, one core_clk cycle
from the synchronizer. On that path the reset passes ten ``sg13g2_buf_2``
fanout buffers in a row, and it takes 6.06 ns of the 7.27 from the
synchronizer's output. The flow's
extraction read +0.34 ns of setup before the second setup round and -0.03 ns
after it. That round's electrical repair put three fanout buffers
(``fanout11135`` to ``fanout11137``, absent from the round's input) into
the failing path, on nets that also carry antenna diodes, and its timing
repair judged them on estimates without routes. The hold rounds that
followed do not time setup, so nothing in the flow saw the miss.

The fix adds a last round at the slow corner (``5_8_eco_final``, and
``7_6_eco_final`` in the kit-update ECO) that sizes cells only, with no new
buffer, on the extraction of the whole layout. Applied to r11's last
database it found the 8 endpoints, sized one buffer up, and the extraction
of its result read +0.34 ns. In r12 the round found no endpoint under its
0.05 ns margin and kept its input.

Electrical repair after antenna repair
--------------------------------------

Until release 1.0, global route repaired slew, capacitance and fanout before
antenna repair, whose diodes add load and whose jumpers lengthen nets. In
runs r08 to r10 this left three write data nets at 0.79 pF and 5 ns of slew
for the first ECO round. The last electrical repair of global route now
comes after antenna repair, with a 20% margin on slew and capacitance for the
estimate's gap to the extraction, and a second antenna repair follows it
for the nets that its buffers split.

.. list-table::
   :header-rows: 1

   * - Pins over the limit
     - Slew
     - Capacitance
     - Fanout
   * - r12, after antenna repair, before the last electrical repair (estimate)
     - 52
     - 9
     - 9
   * - r11, end of global route (estimate)
     - 0
     - 0
     - 9
   * - r12, end of global route (estimate)
     - 0
     - 0
     - 1
   * - r11, first extraction after detailed route
     - 33
     - 16
     - 10
   * - r12, first extraction after detailed route
     - 0
     - 0
     - 3

The one fanout miss at the end of global route is a diode of the second
antenna repair. Repair of that net in the same stage stopped on an
inconsistent parasitics state (EST-0104) in a trial, so it is left to the
first ECO round. The first ECO round then inserted 34 buffers against r11's
86, and setup after detailed route read +0.31 ns against r11's -0.46 ns. At
the end of global route, setup read -0.10 ns against +0.09 ns in r11. The
worst path is now the reset's recovery into fit_clk registers, where r11
read +0.47 ns or more at the same point. Which step of the new repair made
it slower was not traced, and the first ECO round closed it. The cell area at global route
grew by 3,930 um2 (0.2%).

Per-corner final report
-----------------------

The finish stage no longer times the layout itself. ``flow/final_report.tcl``
reads the final database and the finish stage's extraction at one corner's
capacitance scale, one mode and one corner a session, as the ECO rounds do,
and writes ``6_report_MODE_CORNER.log``:

.. code-block:: text

   6_report_func_slow.log   worst slack max 0.32 worst slack min 0.26
   6_report_func_fast.log   worst slack max 2.79 worst slack min 0.05
   6_report_shift_slow.log  worst slack max 19.35 worst slack min 0.26
   6_report_shift_fast.log  worst slack max 20.27 worst slack min 0.05

Release 1.0's finish log read a hold slack of -0.45 ns, with both corners in
one session. Sign-off read +0.054 ns at the fast corner in r12.

Own checks
----------

The own-check targets no longer depend on the build's rules. Each reads its
files, and fails with the name of any that is missing, so after ``make -o``
on a kept database they run without rebuilding it. The TopMetal2 check and
its bad input now run on the ECO's GDS too (``topmetal2-eco``,
``topmetal2-eco-bad``), and the bad input of both is the layout itself with
a planted pair of wide lines.

.. code-block:: text

   PASS four_state: 127 cycles, 64 sample beats, 4 status beats
   PASS scan_shift: 8 chains, 1757 cycles
   PASS topmetal2                                    (frozen GDS)
   PASS clock_report: no clock net drives more than 8 pins
   floorplan check: all passed
   pass   scan         8 chains of 1501 1501 1501 1500 1500 1500 1500 1500, 12003 of 12003 scan flip-flops, 0 without scan
   PASS banned_cells: none of 9 banned cells among 90528 instances
   pass   macros       8 frozen, 0 lost, 0 added
   pass   VDD          41538 frozen, 0 lost, 0 added
   pass   VSS          43034 frozen, 0 lost, 0 added
   PASS topmetal2                                    (ECO GDS)

Each bad-input run failed as it must, the TopMetal2 check on both layouts
with the planted lines (``FAIL topmetal2: 8 shapes on TopMetal2`` and one
TM2.bR place).

Elapsed time
------------

From the build folders' log times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis (kit update beside it)
     - 04:52:51
     - 0.8
   * - floorplan and grid
     - 04:52:59
     - 0.1
   * - global placement
     - 04:55:36
     - 2.6
   * - placement
     - 04:56:25
     - 0.8
   * - tree, and hold after it
     - 04:59:23
     - 3.0
   * - global route
     - 05:06:02
     - 6.7
   * - detailed route, antenna rounds
     - 06:08:48
     - 62.8
   * - ECO rounds, six
     - 07:16:46
     - 68.0
   * - finish (GDS), final reports
     - 07:18:46
     - 2.0
   * - frozen sign-off, ``--record``
     - about 08:12
     - about 54
   * - frozen own checks
     - about 08:18
     - about 5
   * - kit-update ECO, six rounds and finish (beside the frozen sign-off)
     - 08:16:26
     - 57.6
   * - ECO sign-off, ``--record``
     - 09:05
     - 49
   * - ECO own checks
     - 09:05:31
     - 0.5

The frozen design took 2 h 27 min to GDS. Its second hold round and its final
sizing round changed nothing and kept their inputs, as did the ECO's shift
round, second hold round and final round. The longest checks of the frozen
sign-off were drc (3,118 s), rtl (1,178 s), mutants (1,074 s), lvs (980 s)
and ir (930 s), which ran side by side.

Sign-off with --record
----------------------

.. code-block:: text

   SIGNOFF PASS gain_optimizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gain_optimizer-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The main figures against release 1.0's (run r10), from the two reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, r10
     - Frozen, r12
     - ECO, r10
     - ECO, r12
   * - setup at slow (ns)
     - +0.277
     - +0.316
     - +0.183
     - +0.086
   * - hold at fast (ns)
     - +0.043
     - +0.054
     - +0.037
     - +0.066
   * - recovery at slow (ns)
     - -
     - +0.568
     - -
     - +0.647
   * - port-register skew at slow, core_clk / fit_clk (ns)
     - 0.171 / 0.293
     - 0.107 / 0.309
     - 0.172 / 0.302
     - 0.111 / 0.319
   * - worst SRAM pin slew at slow (ns, limit 0.595)
     - 0.313
     - 0.413
     - 0.335
     - 0.446
   * - clock-pin slew at typical (ps)
     - 108
     - 110
     - 117
     - 119
   * - IR drop, VDD / VSS (%)
     - 0.090 / 0.061
     - 0.069 / 0.062
     - 0.092 / 0.064
     - 0.082 / 0.065
   * - power at typical, workload (mW)
     - 57.92
     - 58.01
     - 58.6
     - 58.70
   * - logic cells / placed cells
     - 72,903 / -
     - 73,194 / 90,468
     - -
     - 73,194 / 90,520
   * - DRC, LVS
     - pass, pass
     - pass, pass
     - pass, pass
     - pass, pass

Release 1.0's run record does not give its recovery figures. The frozen design's
worst setup path moved from the statistics banks' write data to an apply
lane's gain register. The ECO's worst setup path is in the fit engine
(``u_fit_domain.row_b_select[12]`` to ``u_fit_engine.coupling_sum[12]``),
at +0.086 ns after the update's 10% wire capacitance. The final sizing round
works only below 0.05 ns on the flow's extraction, which read +0.09 ns, so it
left the path alone. That margin is half of release 1.0's.

Against the frozen layout, sign-off counts 41 cells added by the ECO, none
removed, 22 resized and 11 moved, with 320 nets routed again, and the logic,
pins, pin order and outline unchanged. No cell of the frozen layout is
banned by the update, so the ECO's start swapped none.

Release sign-off
----------------

The two halves ran one after the other in the same checkout and build
folder, each with ``make -o`` on its final GDS, so that make could rebuild
nothing. The frozen half (``make -o build/gain_optimizer/6_final.gds
signoff-frozen SIGNOFF_MODE=--release THREADS=8``) ran from 08:41 to 09:04,
beside the ECO's ``--record`` sign-off, with its OOM score raised so that
the kernel would stop it and not the record run if memory ran out. The ECO half (``make -o
build/gain_optimizer/6_final.gds -o build/gain_optimizer_eco/6_final.gds
signoff-eco SIGNOFF_MODE=--release THREADS=8``) ran from 09:08 to 09:26. The
first command of each was the feed-point script or sign-off itself, and the
own checks ran on the kept databases without rebuilding a stage. Both ended
with status 0.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 895 s
           pass deck: ran 590 KLayout rules
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gain_optimizer: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 906 s
           pass deck: ran 590 KLayout rules
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gain_optimizer-eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compares every recorded figure with ``runs/signoff.csv`` as
``--record`` wrote it in this checkout, which is the file committed with this
record. The own checks passed again in both halves, each with its
bad-input run failing as it must.

Not run in r12
--------------

The hand-off views other than the LEF were not written for release 1.1.
``make views`` and ``make views-eco`` write them from r12's build folders.

