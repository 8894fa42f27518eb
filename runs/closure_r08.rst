Run r08: the rebuild after the review
=====================================

Run r08 rebuilds the design from synthesis with the review's findings fixed
at their causes, from a clean checkout and an empty build folder, by ``make
signoff-frozen`` at eight threads. Its first attempt at commit 24c5629
stopped at global route (below), and the run was resumed at commit 4db1d9b
from the global-route stage, with every earlier stage's inputs unchanged in
content, so make kept their databases.

Changes at the cause
--------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix
   * - A fit is skipped on frames whose deepest rows hold no tissue
     - PIVOT_FLOOR (16,384) stood above the pivots of knots held by the
       penalty and the ridge alone (about 9,100)
     - The floor is 8,193, the smallest pivot whose reciprocal fits its
       32-bit register; the knots without data follow the penalty's
       extrapolation (``doc/fit_constants.rst``, review row R12, bench run
       ``skips``)
   * - The outline moves with the netlist
     - The floorplan derived the die from the cell area at every run
     - The die and core are the frozen figures in
       ``flow/gain_optimizer/setup.tcl``; the floorplan log and check report
       the starting utilization (52.7% in r08)
   * - Pre-route timing does not read sign-off's slow corner
     - The platform's layer RC, one value for every corner, read Metal5 at
       half its extracted capacitance and no corner scale
     - ``flow/gain_optimizer/wire_rc.tcl``, fitted layer by layer against
       r07's extraction (``runs/rc_correlation.rst``), with sign-off's
       capacitance scale per corner, in placement, tree, global route and the
       ECO rounds
   * - One register drives the same input of two or four macros
     - One write data register served all four statistics banks and all four
       gain-table macros
     - Every macro has its own address and write data registers, fixed at
       its pins (496 registers); the write data loads only on its own macro's
       writes
   * - The rtl check fails
     - Synthesis recoded the fit sequencer's and the knot map's state
       machines to one-hot, and named registers by unit before flattening
     - ``synth -nofsm``, and flip-flops renamed after their flat output nets
       (``flow/synth.tcl``); the rebuilt netlist passed rtl and equiv alone

Trials at placement and global route
------------------------------------

Each trial ran from synthesis of the new RTL at four threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placement WNS (ns)
     - After the tree: hold buffers
     - Global route
   * - A
     - calibrated wire RC
     - -0.13
     - 3,677 (both corners in one session)
     - 23 overflows at the east ends of the statistics pair channels
   * - B
     - A, and buf_1 out of repair
     - +0.10
     - 3,694 (both corners in one session)
     - 23 overflows, same place
   * - C
     - B, hold repair in a session of the fast corner alone
     - (B's)
     - 2,533
     - not run

Trial A's worst path at global placement ran through buf_1 fanout stages at
about 1 ns each, as on r07's worst sign-off path, so buf_1 left repair. With
both corners loaded, the fit clock's latency up to the fit gate took the slow
corner's delays at the fast corner, so hold at fast read fit_clk paths about
0.4 ns worse than a session of one corner does, and 1,139 of trial A's delay
cells went into the fit domain. The overflow sat where the nets of 276
registers in each 60 um pair channel leave it at its east end, so the
channels became 19 rows (71.82 um) tall.

The record run
--------------

Slack is the flow's own figure. Up to global route it comes from sessions
with both corners loaded, on the calibrated wire RC, except the hold repair
after the tree, which has the fast corner alone. From the detailed route on,
each figure comes from a session of one corner on the flow's own extraction
at sign-off's scale, read before the round named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow (ns)
     - Setup TNS (ns)
     - Hold at fast (ns)
     - Repair
   * - global placement, before timing repair
     - -4.80
     - -48.26
     - -
     - 8,037 buffers in 1,313 nets (electrical)
   * - placement
     - +0.20
     - 0
     - -
     - setup repair on ideal clocks
   * - tree
     - +0.16
     - 0
     - -
     - setup repair on the built tree
   * - hold after the tree, fast corner alone
     - -
     - -
     - +0.10
     - 2,503 hold cells (dlygate4sd3_1)
   * - global route
     - -0.82
     - -3.55
     - -0.55 (both corners loaded)
     - 125 buffers, 65 resized; no overflow
   * - detailed route (before the setup round)
     - -0.72
     - -1.83
     - -
     - 88 buffers, 54 resized, 406 nets routed again
   * - before the hold round, func
     - +0.28
     - 0
     - -0.07
     - hold repair to +0.08 (RSZ-0032 reports 1 hold buffer; 129 cells
       legalised, +0.1% area), 258 nets routed again
   * - before the hold round, shift
     - +0.28
     - 0
     - +0.04
     - none
   * - before the second setup round
     - +0.28
     - 0
     - -
     - 7 buffers in 63 nets (slew and capacitance with 25% margin), 19 nets
       routed again
   * - before the second hold round
     - +0.28
     - 0
     - +0.04
     - none

Global route against detailed route, the aim of the RC calibration: the
global-route stage read -0.82 ns and the extraction of its detailed route
-0.72 ns, both on the same three write data paths, and fit_clk +0.19 against
+0.26 ns. Those three paths were not a calibration miss. Each ran through an
inv_1 that drives one write data bit to the write-enable gates of all four
statistics banks, in the two pair channels 1,000 um apart (0.79 pF, 5 ns of
slew). Repair at global route had no such net. Antenna repair then inserted
diodes and jumpers on it, after the last electrical repair of the stage, and
the first ECO round's repair buffered it. Antenna diodes also raised two
nets from 8 to 11 loads, which the second setup round repaired.

The finish stage's own report reads hold -0.44 ns with both corners loaded,
from the fit clock's mixed latency; the rounds read +0.04 ns at fast alone.

Sign-off
--------

``make signoff-frozen`` ran ``signoff run signoff/gain_optimizer.toml -j 8
-v --record`` on the final layout, with the open items of commit 4db1d9b.
It ended SIGNOFF FAIL (25 checks passed). Setup, slew, capacitance, fanout and the rtl check
passed, so their pending rows were removed after the run. DRC passed all 862 rules of the kit's deck in 2,923 s, and LVS, routing, antennas, grid, IR drop, power, gate-level simulation, equivalence, coverage and mutants passed.

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.27553 ns (at least 0), statistics_samples[1]$_DFF_/Q to u_square_lane0.product_cross[12]$_DFF_/D
   pass slew/func/slow_1p08V_125C: 0 pins over; worst u_stats_banks.u_bank0.u_macro/A_DIN[63] 0.3134 ns (at most 0.5952)
   pass hold/shift/fast_1p32V_m40C: 0.043002 ns (at least 0)
   fail hold/func/fast_1p32V_m40C: -0.073989 ns (at least 0), scan_in[5] to u_fit_domain.u_fit_engine.u_sequencer.slot[0]$_DFF_/SCD; 1 of 24647 endpoints miss
   fail port_skew/func/slow_1p08V_125C/fit_clk: 0.51833 ns (at most 0.5), u_fit_domain.reciprocals[321]$_DFF_/CLK at 3.333, mean 2.815; 2 of 8 port registers over
   pass total: 57.92 mW on the run case=workload, mode func, corner typ_1p20V_25C
   pass drop/VDD: 0.089667 % (at most 3)

Both misses are at the scan ports in func mode. slot[0] is the register
behind scan_in[5], and the port-clock step of the setup rounds put three
buf_2 on its clock to bring it within the port skew of its clock's mean
arrival. That made its scan input's hold from the port 0.074 ns short at
fast. The hold rounds read the same path at +0.085 ns. They read the SDC
before the extraction, and the SDC's port delays count from the register at
the mean clock arrival, which it picks as it is read: on unextracted wires
that was u_stats_banks.bank_address[20] at 1.040 ns at fast, where sign-off,
reading the extraction first, picks u_input_stage.committed_config[52] at
0.881 ns. A session on r08's layout with sign-off's fast parasitics read
+0.0847 ns in the flow's order and -0.0740 ns, sign-off's figure, with the
extraction read first. After r08, the ECO rounds, extraction, finish and
views read the extraction before the SDC; that change has not been run
through the flow yet. The fit_clk skew comes from two port
registers that arrive late (u_fit_domain.reciprocals[321] 0.52 ns after the
mean at slow); the port-clock step only holds back early ones.

With the new pending rows, ``signoff run --only slack,clocks,electrical``
on r08's layout gave OPEN for slack and clocks and PASS for electrical.

The own checks on r08's layout passed, each with its bad input failing:
four-state simulation, scan shift through the eight chains of 1,500
flip-flops, TopMetal2 and TM2.bR, the clock report (no clock net over 8
pins) and the floorplan and scan check.

Not done in this run: the kit-update ECO from r08 (``make signoff-eco``),
the views, and ``signoff run --release``.
