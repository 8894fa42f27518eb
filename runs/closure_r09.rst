Run r09: the frozen design to sign-off
======================================

Run r09 is one ``make signoff-frozen THREADS=8`` at commit d3352e9, from a
clean checkout and an empty build folder, started at 17:30 and ended at
20:52 (3 h 22 min, of which sign-off took 50 min). It rebuilt the frozen
design from synthesis to GDS, ran ``signoff run signoff/gain_optimizer.toml
-j 8 -v --record`` and the own checks.

Changes since run r08
---------------------

.. list-table::
   :header-rows: 1

   * - Miss in r08
     - Cause
     - Fix
   * - Hold in func mode, -0.074 ns at fast, scan_in[5] to the scan input
       of u_fit_domain.u_fit_engine.u_sequencer.slot[0]
     - The ECO rounds read the SDC before the extraction, so the register at
       the mean clock arrival, from which the SDC counts every port delay,
       was picked on unextracted wires, 0.16 ns later at fast than
       sign-off's; the hold rounds read the path at +0.085 ns
     - The ECO rounds, extraction, finish and views read the extraction
       before the SDC (commit 8194956)
   * - fit_clk port-register skew, 0.518 ns against 0.5 at slow
     - The fit domain's two scan-out registers, reciprocals[321] and [337],
       hang at the leaves of the segmenter's gated subtree, six buffer
       levels below its clock gate, 0.52 ns after fit_clk's mean arrival;
       the port-clock step could only hold back early registers
     - The port-clock step moves a late port register's clock pin up its own
       branch, through buffers and never past a clock gate, to the first net
       within 0.2 ns of the mean that stays under the fanout limit (commit
       d3352e9)

Stages
------

Run r09 repeats run r08 exactly up to the detailed route: every log from
synthesis to the detailed route reads the same figures, since neither change
touches those stages and the thread count is pinned. The stage figures up to
there are r08's (``runs/closure_r08.rst``): global placement -4.80 ns,
placement +0.20, tree +0.16, hold after the tree +0.10 with 2,503
dlygate4sd3_1, global route -0.82 ns and TNS -3.55, no overflow.

Elapsed time of each stage, from the build folder's log times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis
     - 17:30:58
     - 0.8
   * - floorplan and grid
     - 17:31:05
     - 0.1
   * - global placement
     - 17:33:45
     - 2.7
   * - placement
     - 17:34:46
     - 1.0
   * - tree, and hold after it
     - 17:37:31
     - 2.8
   * - global route
     - 17:41:57
     - 4.4
   * - detailed route, three antenna rounds
     - 18:37:40
     - 55.7
   * - ECO rounds, five
     - 19:55:46
     - 78.1
   * - finish
     - 19:57:13
     - 1.5
   * - ``signoff run``
     - 20:47
     - 50
   * - own checks
     - 20:52
     - 5

The ECO rounds, each timed on the flow's own extraction at sign-off's scale
for its corner, read before the round named:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at slow (ns)
     - Hold (ns)
     - Repair
   * - setup, func, slow
     - -0.72 (TNS -1.83)
     - -
     - port clock: 6 buf_2 ahead of two early registers, two late registers
       moved up their branch; 88 buffers and 52 resized for slew,
       capacitance and fanout; 2 resized for setup; 409 nets routed again
   * - hold, func, fast
     - -
     - -0.08
     - 85 endpoints under the 0.08 ns margin, 2 hold buffers; 158 nets
       routed again
   * - hold, shift, fast
     - -
     - -0.09
     - 56 endpoints under the margin, 1 hold buffer; 108 nets routed again
   * - setup, func, slow
     - +0.28
     - -
     - 6 buffers in 62 nets (slew and capacitance with 25% margin); 17 nets
       routed again
   * - hold, func, fast
     - -
     - +0.04
     - 3 endpoints under the margin; 2 nets routed again

The hold round in func mode now reads the scan port path that r08 missed:
with the extraction read first, its miss came to the round's view and was
repaired with the rest.

Sign-off
--------

The run's ``signoff run`` ended SIGNOFF FAIL with 27 checks passed, and
slack and clocks failed only on the two pending rows of run r08: nothing
failed under either of them any more, and a pending row with nothing under
it fails. Both rows are removed after the run. Excerpts from its log:

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.27653 ns (at least 0), statistics_samples[1]$_DFF_/Q to u_square_lane0.product_cross[12]$_DFF_/D
   pass hold/func/fast_1p32V_m40C: 0.042749 ns (at least 0), u_tile_writer.sums_last$_DFF_/Q to u_fit_domain.u_fit_engine.u_matrix.g_read[30].bits[49]$_DFF_/SCD
   pass hold/shift/fast_1p32V_m40C: 0.042742 ns (at least 0)
   pass port_skew/func/slow_1p08V_125C/fit_clk: 0.29347 ns (at most 0.5), u_fit_domain.u_fit_engine.knot_step[13]$_DFF_/CLK at 2.546, mean 2.839; 0 of 8 port registers over
   pass port_skew/func/slow_1p08V_125C/core_clk: 0.17129 ns (at most 0.5); 0 of 100 port registers over
   pass slew/func/slow_1p08V_125C: 0 pins over; worst u_stats_banks.u_bank0.u_macro/A_DIN[63] 0.3134 ns (at most 0.5952)
   pass total: 57.92 mW on the run case=workload, mode func, corner typ_1p20V_25C
   pass drop/VDD: 0.089667 % (at most 3)
   pass drop/VSS: 0.060667 % (at most 3)
   pass deck: ran 862 KLayout rules
   fail pending/hold/func/*: nothing fails under the pending row gain_optimizer:slack:hold/func/*: remove the row
   fail pending/port_skew/func/slow_1p08V_125C/fit_clk: nothing fails under the pending row ...: remove the row
   SIGNOFF FAIL gain_optimizer (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

DRC passed in 3,015 s; LVS, routing, antennas, grid, IR drop, power,
gate-level simulation, equivalence, the rtl check, coverage and mutants
passed. ``runs/signoff.csv`` is this run's record.

The own checks passed, each with its bad input failing: four-state
simulation, scan shift through the eight chains of 1,500 flip-flops,
TopMetal2 and TM2.bR, the clock report and the floorplan and scan check.

Release run
-----------

With the two rows removed and r09's record committed (commit 537398f),
``signoff run signoff/gain_optimizer.toml -j 7 -v --release`` on r09's
unchanged build folder ended SIGNOFF PASS in 18.5 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 151 s
   PASS  clocks       13 of 13 items passed, 292 s
   PASS  drc          3 of 3 items passed, 854 s
           pass deck: ran 590 KLayout rules
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gain_optimizer: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release of over 10,000 cells sign-off leaves out the deck's extra
rules (590 rules run against 862); r09's own run passed all 862. Every
figure of the release run matched r09's record (the record check). The release run was not made
by ``make``: the checkout at commit 537398f differs from d3352e9 in the
ECO script, which changes the stamp of the frozen ECO rounds, so ``make
signoff-frozen`` there would have rebuilt them. The change (a round that
changes nothing keeps its input) cannot act on r09's frozen rounds, each
of which routed nets again, so the rounds would come out the same; that was
argued from the logs and not rerun.

The hand-off views of r09 were written afterwards with ``make -o
build/gain_optimizer/6_final.gds views THREADS=2`` in a checkout of commit
fb546ca whose build folder links to r09's (4 minutes).
