Release 1.2 flow: runs r13 and r14
==================================

Release 1.2 keeps release 1.1's function, ports, outline, pins, macros and
grid, and changes the fit clock, the clock tree, the scan order and the
buffering of the reset and scan-enable nets. This record covers the trials
on release 1.1's placement, run r13 (the first full pass of the changes) and
run r14 (with the fixes that r13 called for). Release 1.1's figures are run
r12's.

Trials on release 1.1's placement
---------------------------------

The clock tree was rebuilt on run r12's placed database (``3_place.odb``),
one change at a time, and judged after the tree and its hold repair.

.. list-table:: Mean clock arrival (ns, without derates) and hold cells after the tree, r12's placement
   :header-rows: 1

   * - Tree
     - Fit gated against free, fast / slow
     - Fit against core, fast / slow
     - SRAM clock, fast
     - Hold cells after the tree
   * - r12 as built
     - +0.36 / +0.82
     - +0.31 / +0.69
     - 1.12
     - 2,538
   * - fit gates on a branch of their own
     - -0.05 / -0.05
     - -0.04 / +0.04
     - 1.12
     - 1,903
   * - and two SRAM branches from the root
     - -0.05 / -0.05
     - -0.04 / +0.04
     - 0.78
     - 1,178

In r12 the fit domain's 137 clock gates hung on leaves of the fit tree like
flip-flops, so every gated register ran a gate and a subtree behind the free
ones. The gates now get a branch of their own from the fit gate, beside the
free registers' branch. With 137 sinks instead of 2,318 that branch is four
levels deep instead of ten, and each gate is then moved up it to the free
registers' mean arrival, as the core gates already were. The free branch
keeps its load and depth, so the fit domain is not delayed against the core
domain. The first attempt hung the two branch buffers, 2 x buf_16, on the fit
gate's weak output and let the tree builder move them toward their sinks,
which delayed the whole fit domain by 0.37 ns at fast. The buffers are now
buf_8 and stay beside the gate.

The SRAM-pin class of hold cells (996 in r12) comes from the macros' own hold
requirement at fast: 0.356 ns on a 256x64 A_DIN pin and 0.30 ns on A_ADDR,
against 0.16 ns of clock-to-output and wire from the register at the pin.
The SRAM clocks were within 0.1 ns of their input registers' clocks in r12,
so skew was not the cause. Clocking the input registers later would move the
hold onto the paths into them, while clocking the SRAMs earlier costs only
margins that are large: read data hold at least 1.48 ns, input setup at
least 5.07 ns. The statistics banks and the gain tables each get a short
branch from the root. The tree builder split one branch of all eight macros
into two by itself and left the copy of the driver with an open input, so
the flow builds the two branches itself.

Run r13
-------

Run r13 took the whole release 1.2 set (idle fit gate, tree branches, scan
order, planned trees) from synthesis. Placement repair ended at -2.82 ns, on
paths from ``start_toggle`` into the segmenter. The idle holds had been
written into the segmenter's ``clearing`` and ``accumulate`` terms, which the
data paths read, so the start request, a core_clk register, reached deep
fit-domain logic with one core cycle to spare. With the hold applied only at
the register enables and clock gate enables (commit 20c6c8f) placement
repair ends at +0.15 ns, and port traces of the twelve bench cases are equal
to release 1.1's in every cycle (a scratch comparison).

After the tree, r13 read -1.75 ns. The fit gate's enable is checked at the
gate's clock pin beside the root, a whole tree before the sequencer's
registers that launch it, and setup repair strung 50 buffers one after
another on the side branch of ``start_toggle`` into ``start_seen`` while it
isolated that branch from the gate's path. The enable is ``fit_phase &
~fit_idle``, and ``fit_phase`` is low in every cycle that follows a fit edge,
so a fit register reaches the gate's decision only at the end of the second
core cycle. The functional SDC now times those paths over two cycles,
``make fit-gate-enable-proof`` proves the premise, and buffer chains left by
setup repair are removed after it (all but their first buffer). On the same
placement the tree then reads -0.40 ns before global route and global route
+0.13 ns.

Run r13 stopped twice in its first ECO round: the ECO rounds do not source
the flow's common setup, so the antenna repair procedure was missing, and
removing buffers on routed nets stopped the incremental global route
(GRT-0703). Both are fixed (commits c219601 and 293725b), and r13's ECO
rounds were rerun on its routed database with ``make -o``.

.. list-table:: Run r13 and r14 by stage
   :header-rows: 1

   * - Stage
     - r12
     - r13
     - r14
   * - placement, setup (ns)
     - +0.07
     - -2.82
     - +0.15
   * - tree, setup (ns)
     - +0.16
     - -1.75
     - -0.40
   * - hold cells after the tree
     - 2,538
     - 639
     - 639
   * - global route, setup / hold (ns)
     - -0.10 / -0.50
     - -1.02 / -0.42
     - +0.13 / -0.44
   * - global route, reset recovery (ns)
     - -0.10
     - +2.82
     - +3.14

Run r13 was stopped after its first ECO round, where setup read -0.57 ns on
the buffer chain into ``start_seen`` and hold -0.23 ns, once run r14 carried
the fixes.

Inserted cells at global route
------------------------------

``make inserted-cells`` on the global-route databases of runs r12 and r14
(fast corner, placement estimate, before the ECO rounds):

.. list-table:: Inserted cells at global route
   :header-rows: 1

   * - Class
     - r12
     - r14
   * - Hold cells
     - 2,538
     - 639
   * - of which scan shift
     - 1,167
     - 45
   * - of which SRAM pins
     - 957
     - 386
   * - of which fit_clk
     - 271
     - 9
   * - of which core_clk to fit_clk
     - 42
     - 95
   * - Repair buffers
     - 8,427
     - 5,886
   * - Planned reset and scan-enable trees
     - none
     - 2,285
   * - Repair and planned buffers together
     - 8,427
     - 8,171
   * - Cells in all
     - 89,981
     - 89,564

The scan-shift, fit_clk and SRAM classes fell as the changes aimed. The
core-to-fit class rose from 42 to 95, all on the fit domain's parameter
copies, loaded from the core's ``fit_config`` registers (80) and frame number
(15). At fast after the tree, ``fit_config`` (behind the core's swap gate,
moved up to the core mean) is clocked at 0.905 ns and the copies (on the fit
domain's free branch, one branch buffer deeper than before) at 1.086 ns, a
skew of 0.18 ns against hold where r12 had 0.07 ns (0.955 and 1.03 ns); the
hold slack of such a path before repair fell from 0.23 to 0.12 ns. The
planned trees replace 2,855 repair buffers of r12 with 2,285, but the idle
holds added high-fanout nets of their own: ``fit_idle`` drives 720 loads
through 135 repair buffers. Repair and planned buffers together are 8,171,
over the target of 8,000, before the ECO rounds add theirs.

Power before the ECO rounds
---------------------------

The sign-off's power check was run alone (``--only power``, a scratch
configuration that names run r14's routed database, ``5_route.odb``) on the
workload's activity at typical, and broken down with ``make
power-breakdown``:

.. list-table:: Power at typical, workload (mW)
   :header-rows: 1

   * - Group
     - r12, final layout
     - r14, routed, before the ECO rounds
   * - Clock network
     - 25.68
     - 18.32
   * - Registers
     - 23.77
     - 17.99
   * - Combinational
     - 6.17
     - 5.69
   * - Macros
     - 2.39
     - 2.39
   * - Total
     - 58.01
     - 44.39

The fit domain's free clock tree and registers fell from 7.92 and 6.22 mW to
0.45 and 0.39 mW, which is the saving that ``runs/power_r12.rst`` expected
(44.5 mW in all). The ECO rounds and the final layout will move the figure a
little. With the activity of the stream of 512 x 64 frames (testbench case
``short_frames``, frames 2 to 7, fit domain busy a quarter of the time) the
same layout takes 52.36 mW, against 63.10 mW for release 1.1.

Own checks on run r14's databases
---------------------------------

On the tree database (``4_cts.odb``) the floorplan and scan check passes,
with eight chains of 1,501, 1,501, 1,501 and five of 1,500 flip-flops, every
first and last flip-flop on a free subtree, and one lockup latch at the one
domain crossing, and the scan-shift simulation passes all eight chains. On
a netlist written from the routed database the tree depth check passes:
every reset pin (3,631) and scan-enable pin (12,003) is five buffers from its
root, through 532 and 1,753 planned buffers, with at most eight loads a net.
None of these has been run on a final layout of release 1.2.

ECO rounds of run r14
---------------------

On the flow's extraction of the detailed routes, setup read -0.15 ns at slow
before the first ECO round, on a fit engine path whose gates drove 0.25 to
0.29 pF with 2.3 ns slews, and +0.08 ns after it. The functional hold round
at fast started from -0.27 ns and inserted 123 hold cells, so the layout held
762 hold cells before the shift-mode round, which started from +0.06 ns.
The session that started r14 ended in that round.

The next session continued r14 from the database of its functional hold
round (``make -o build/gain_optimizer/5_4_eco_hold.odb signoff-frozen
THREADS=7`` with the plain sign-off, not ``--record``, in r14's checkout with
the ECO scripts of r14's rounds). The remaining rounds and the finish stage
ran from 15:50 to 16:47; the final sizing round found nothing to change.
The flow's final report read +0.31 ns of setup at slow and +0.06 ns of hold at
fast.

Sign-off of run r14's frozen design
-----------------------------------

``signoff run signoff/gain_optimizer.toml -j 7`` on r14's final layout ran
from 16:49 to 17:44. It ended SIGNOFF FAIL: 27 checks passed, and three
failed.

* electrical: two NAND2 outputs of the fit engine (``_095930_/Y``,
  ``_095931_/Y``) drive nine loads each, over the fanout limit of 8. The
  nets come with nine loads from synthesis, and every later repair_design
  reports them as fanout violations and leaves them.
* clocks: 16 register clock pins are over the 150 ps clock-pin slew at
  typical, at most 265.56 ps (``u_stats_banks.read_register[10]``). On the
  database of the shift-mode round, timed at typical on the flow's
  extraction, the 16 pins over were seven port registers and nine registers
  of the input stage. The first ECO round's port clock step had moved 14
  port registers from their leaf straight onto upper nets of the tree; two
  of them came 0.66 ns ahead of the mean on a net two levels up, and the
  long new wires gave seven of them up to 349 ps of slew (sign-off's check
  of that database, run alone, also failed core_clk's port skew at
  0.659 ns). The nine sat behind slew buffers that the same round placed at
  the centre of sinks of one leaf of the input stage's beat2_clk subtree
  that lie 1.4 mm apart.
* record: the figures differ from release 1.1's record, as they must until
  release 1.2 is recorded.

Its figures: setup +0.310 ns at slow, hold +0.080 ns at fast in both modes,
recovery +3.55 ns, port-register skew 0.189 ns (core_clk) and 0.099 ns
(fit_clk) at slow, power 44.51 mW at typical on the workload, IR drop
0.077% (VDD) and 0.052% (VSS), DRC clean on 862 rules (3,033 s), LVS, gate
simulation, equivalence, antenna and routing passing.

The own checks passed, all but the clock report, which failed on two clock
nets of nine pins: slew buffers of the second setup round had taken the far
sinks off nets whose eight antenna diodes stayed behind, and the report
counted the diodes as loads where sign-off and the tree depth check do not.
The clock report on r14's final layout:

.. list-table:: Mean clock arrival, run r14 final layout (ns)
   :header-rows: 1

   * - Corner
     - fit gated against free
     - fit against core
   * - slow
     - -0.024
     - +0.078
   * - fast
     - -0.013
     - -0.013

Changes after run r14
---------------------

Each of the three failures got a change in the ECO rounds or the check, made
from r14's databases and tried there in scratch sessions:

* ``flow/fanout_split.tcl``: after repair_design in each setup round, a
  driver over the fanout limit gets one buffer for the farther half of its
  loads, placed among them. On r14's database it took both NAND2 nets to five
  and five loads.
* ``flow/port_clock.tcl``: a port register that is moved up the tree goes
  behind a chain of buffers placed among the moved registers, in groups of
  four, with as many buffers as bring it nearest the mean. On r14's routed
  database the moved registers then read 2.36 to 2.39 ns against a mean of
  2.33 ns, with 76 to 98 ps of slew at slow, on placement estimates.
* ``flow/clock_slew.tcl``: the far sinks of a clock net are grouped by place
  in boxes of 150 um (width plus height), one buffer each.
* ``scripts/clock_report.tcl``: antenna diodes are no loads in its fanout
  count.

Not run
-------

No release 1.2 layout has passed sign-off in run r14. The kit-update ECO,
the hand-off views, the final inserted-cell table and the LEF comparison
with release 1.1 wait for the release run, which takes these changes.
