Closure by ECO rounds
=====================

Runs r06 and r07 take the first layout's misses (run r05) through ECO rounds on
the routed database. Both start from the same detailed route of commit
9acff77 (no router violation, no antenna violation after two diode rounds),
whose split tie nets now have names of their own.

Run r06: a probe of the rounds
------------------------------

Run r06 was made from the working tree between commits 9acff77 and 33cf542:
one shift-mode hold round and one functional round, each timed in a session
with the slow and fast corners loaded, on the flow's own extraction at
nominal capacitance, then the finish stage with TopMetal2 left out of the
fill. Its whole ``signoff run`` (7 cores, 55 minutes) gave SIGNOFF FAIL with
17 checks passing and these results against run r05.

.. list-table::
   :header-rows: 1

   * - Item
     - r05
     - r06
   * - Setup, func, slow
     - -0.995 ns, 72 endpoints
     - -0.540 ns, 27 endpoints (fit engine, coupling sum)
   * - Hold, fast; shift output hold
     - -0.035 ns; -0.17 ns
     - +0.045 ns; pass
   * - fit_clk port skew, slow
     - 0.59 ns
     - pass
   * - Clock-pin slew, typical
     - 437 ps
     - 128 ps
   * - Capacitance, slow
     - 88 pins, 454 fF
     - 60 pins, 387 fF (read registers)
   * - Antennas
     - 25 nets
     - 0
   * - Final netlist read by Yosys (gatesim, equiv, structure, crossings)
     - error
     - pass
   * - Power; IR drop
     - error
     - 58.0 mW at typical; 0.093% (VSS), 0.084% (VDD)
   * - TopMetal2 (own check)
     - 34,608 fill shapes
     - pass

Two causes were read from the reports for what stayed open.

* The flow's sessions read the slow corner too fast. Sign-off reads one
  extraction and times the slow corner with ``*C_UNIT 1.12 PF`` and the fast
  one with 0.88, while the flow read the same SPEF at nominal. The fit
  engine's path from ``tile_row_select[7]`` to ``coupling_sum[16]`` read
  +0.29 ns in the flow and -0.54 ns in sign-off, with the same parasitics
  and the same required time (15.75 against 15.80 ns), because every
  capacitance-bound stage was 6 to 9% slower (``fanout3837`` 0.72 against
  0.79 ns).
* Capacitance. Repair ran before hold repair, which then hung delay cells on
  read-register nets (``hold9784`` on ``read_register[80]``), and the 10%
  margin was below the 12% of the slow corner.

Fixes in commit 33cf542: each ECO round loads one corner and reads the
extraction at sign-off's scale for it, and the functional round is split into
a setup round at slow and a hold round at fast, followed by the shift-mode
hold round. Slew and capacitance are repaired with a 25% margin.

Own checks on r06: scan shift through all eight chains (1,721 cycles),
clock fanout and TopMetal2 pass.

The rtl check found 688 of 11,597 registers' next states differing from the
RTL. It pairs registers by name, and 166 registers of the RTL (for example
``done_tc[0]``) have no partner in the final netlist, while 159 of the
netlist (for example ``u_fit_domain.done_tc[0]``) have none in the RTL.
Outputs, clocks, resets and macro inputs were all proved equal, equivalence
of the final netlist to the synthesized one passes, and gate-level simulation
of the final netlist passes. The cause of the unpaired names was not analysed
further, and the item stays listed.

Run r07: three rounds of one corner each
----------------------------------------

Run r07 ran the rounds of commit ffdc9df on the same detailed route: setup,
slew and capacitance at slow (x1.12 capacitance), hold at fast (x0.88) in the
func mode, then hold at fast in the shift mode, then the finish stage. The
setup round ran with the script of commit 33cf542, whose slow-corner branch
the later commit left as it was. A hold round that repaired slew again after
hold repair stopped with ``RSZ-0074`` (no global route for a net that hold
repair had split) and was dropped.

.. list-table:: The flow's own timing at slow, x1.12 capacitance, before each round
   :header-rows: 1

   * - Database
     - WNS (ns)
     - TNS (ns)
     - Slew, capacitance and fanout violators
     - Round's repair
   * - detailed route
     - -1.44
     - -20.46
     - 188
     - 111 buffers, 217 resized; 64 fixed read registers resized; 838 nets routed again
   * - after the setup round
     - -0.33
     - -1.15
     - 34
     - 71 hold buffers (129 endpoints), 217 nets routed again
   * - after the hold round
     - -0.33
     - -1.17
     - 34
     - 1 hold buffer in shift, 114 nets routed again

``signoff run`` on r07's layout, with ``--record`` (7 cores, 64 minutes),
ended SIGNOFF FAIL with 26 checks passing, among them DRC (3,483 s), LVS,
routing, antennas, clocks, power (58.0 mW), IR drop (0.095%), gate-level
simulation and equivalence of the final netlist. It read the same setup
slack as the flow, and wrote ``runs/signoff.csv``. Own checks on r07's
layout: scan shift through all eight chains, clock fanout, TopMetal2 and the
banned-cell check pass.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.33405 ns (at least 0), u_fit_domain.u_multiplier.product[18]$_DFF_P_/Q
        to u_fit_domain.u_table_writer.depth_lanes[30]$_DFFE_PN0P_/D; 4 of 24073 endpoints miss, by 1.174 ns in all
   fail hold/func/fast_1p32V_m40C: -0.003016 ns (at least 0), u_gain_tables.write_data[12]$_DFF_PN0_/Q
        to u_gain_tables.u_depth1.u_macro/A_DIN[12]; 1 of 24073 endpoints miss, by 0.003016 ns in all
   fail slew/func/slow_1p08V_125C: 20 pins over; worst u_stats_banks.u_bank0.u_macro/A_DIN[33] 0.6937 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst hold9193/X 355 fF (at most 300), wire11004/X 318.9 fF

What is left is the work of one more pair of rounds. The setup round ended
its repair at -0.045 ns, reading the nets it had changed on global-route
estimates. Once they were routed the slack was -0.33 ns, on four fit-domain
paths from the multiplier to the table writer. The slew misses are
SRAM data and enable pins that one register drives on both macros of a pair,
and the capacitance misses are nets of delay cells and wire buffers that the
hold round left, since its slew repair was dropped. The next round repairs
slew, capacitance and setup at slow again in a fresh session, followed by a
hold round.

A trial of that pair, made by hand on r07's database in a build folder of its
own and not through sign-off, took the flow's slow-corner timing from -0.33 ns
(TNS -1.17 ns) to +0.10 ns (TNS 0) with 69 nets routed again, and left 22
slew, capacitance and fanout violators. The Makefile after this record runs
that pair after the shift-mode round, in the frozen flow and in the
kit-update ECO alike.
