Run r17: release 1.2 with the planned net trees
===============================================

Run r17 built release 1.2 again with one change in the flow: every net
over the kit's fanout limit, other than the clocks, the reset, the scan
enable and the ports' nets, is built as a planned tree before repair_design
(``flow/net_trees.tcl``, commit a273ac8). The RTL, constraints, floorplan,
grid, scan order and ECO scripts are release 1.2's of run r15 (commit
7399b04). The change was judged first at global route in trial t16
(``runs/inserted_cells.rst``, Planned trees of the other high-fanout nets).

It ran as ``make -j2 signoff THREADS=7`` in a clean clone of commit d2d0af9
with an empty build folder, from 22:53:40 on 26 December, and no file of
the checkout was changed while make ran. d2d0af9 is a273ac8 with the
Liberty models left out of ``[[rebuilt]]`` (the committed ones were run
r15's, which this layout does not reproduce); the LEF comparison stayed in.
The views and the sign-off record that the run wrote were committed after
it (89bc91a for the frozen design), as the release's views must come from
its own run. The kit-update ECO failed its sign-off on one capacitance pin
(below), so its views were not committed and release 1.2 stays run r15's.
Run r18 (``runs/release_r18.rst``) adds the missing repair to the ECO
rounds and signs off both configurations.

Run r16: a clean rebuild of 7399b04
-----------------------------------

Beside r17, run r16 rebuilt release 1.2 as run r15 made it: ``make -j2
signoff THREADS=7`` in a clean clone of 7399b04 with an empty build folder,
from 22:28:29, at a lower scheduling priority once r17 started. Its routed
database, its final database, DEF and netlist equal run r15's byte for byte,
and so do its three SPEF files except for the ``*DATE`` line. Its GDS has
r15's size (125,078,458 bytes) and differs from it only in the BGNLIB and
BGNSTR records, which hold the time of writing. So the interrupted run r15
is what a clean ``make signoff`` at 7399b04 builds. r16 was stopped at
02:58 during the frozen design's sign-off and the ECO's fourth round, since
r17 replaces its layout; its sign-off was not completed.

A GDS written by the flow carries its writing time, so its SHA-256 differs
from run to run even where every shape is equal. The hashes below identify
the files of r17, not a rebuild of them.

Stage times
-----------

Every stage ran with seven threads. With ``-j2``, the frozen design's views
and sign-off ran beside the kit-update ECO.

.. list-table:: Stage times of run r17
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - synthesis
     - 22:54:37
     - 0 h 01
   * - floorplan and grid
     - 22:54:45
     - 0 h 00
   * - global and detailed placement, planned trees, scan stitching
     - 22:58:36
     - 0 h 04
   * - clock tree and hold repair
     - 23:02:09
     - 0 h 04
   * - global route
     - 23:15:17
     - 0 h 13
   * - detailed route
     - 00:13:48
     - 0 h 59
   * - six ECO rounds
     - 02:13:04
     - 1 h 59
   * - finish (fill, GDS, final reports)
     - 02:16:23
     - 0 h 03
   * - frozen design: views, then sign-off with --record and own checks
     - 03:38
     - 1 h 22
   * - kit-update ECO: start and six rounds, finish
     - 04:04:30
     - 1 h 48
   * - kit-update ECO: views, then sign-off with --record and own checks
     - 05:11:14
     - 1 h 07

The global route database equals trial t16's byte for byte. The frozen
design's ECO rounds: the first setup round took 51 minutes (318 nets routed
again), the functional hold round 19 (265 nets), the shift round 16 (2
nets), the second setup round 16 (25 nets), the second functional hold
round 16 (2 nets), and the final sizing round found nothing to change. On
the flow's extraction setup read -0.33 ns at slow before the first round
(-0.15 ns in r15), +0.43 ns after it, -0.25 ns after the functional hold
round's 137 cells, and +0.26 ns after the second setup round; hold read
-0.25 ns at fast before the functional hold round and +0.08 ns after it.
In the kit-update ECO the update took setup to -0.01 ns at slow; its first
setup round brought it to +0.18 ns (154 nets routed again) and its second to
+0.27 ns (12 nets); the hold rounds added one cell each, and the shift round
and the final sizing round found nothing to change. No cell of the frozen
layout is banned by the update.

Sign-off with --record
----------------------

.. code-block:: text

   SIGNOFF PASS gain_optimizer: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF FAIL gain_optimizer-eco (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record

The ECO's one failure:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_stats_banks.read_register[13]$_DFF_/Q 610.8 fF (at most 600)
   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_stats_banks.read_register[13]$_DFF_/Q 610.8 fF (at most 600)

The flow's own extraction shows the same pin over its limit (0.61 pF
against 0.60) before every round of the kit-update ECO, from the first one
on, so the update's raised wire capacitance put it there; in the frozen
design it is under the limit. Both setup rounds run repair_design with a
25% capacitance margin and left it; why was not established (repair_design
may time the net on its global route's estimate rather than on the
extraction). The hold rounds and the final sizing round do not repair
capacitance. The fix is a step of the
ECO rounds that repairs every pin that the extraction itself shows over a
slew or capacitance limit; it has not been written or run.

Both configurations compared their LEF abstracts with the committed one
(``[[rebuilt]]``, 1 of 1 each), which is release 1.1's. The main figures
against releases 1.1 (run r12) and 1.2's first build (run r15), from the
reports of the ``--record`` runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, r12
     - Frozen, r15
     - Frozen, r17
     - ECO, r12
     - ECO, r15
     - ECO, r17
   * - setup at slow (ns)
     - +0.316
     - +0.335
     - +0.264
     - +0.086
     - +0.245
     - +0.274
   * - hold at fast (ns)
     - +0.054
     - +0.086
     - +0.085
     - +0.066
     - +0.082
     - +0.087
   * - recovery at slow (ns)
     - +0.568
     - +3.556
     - +3.219
     - +0.647
     - +3.423
     - +3.036
   * - port-register skew at slow, core_clk / fit_clk (ns)
     - 0.107 / 0.309
     - 0.254 / 0.098
     - 0.285 / 0.095
     - 0.111 / 0.319
     - 0.283 / 0.105
     - 0.308 / 0.095
   * - worst SRAM pin slew at slow (ns, limit 0.595)
     - 0.413
     - 0.403
     - 0.423
     - 0.446
     - 0.433
     - 0.435
   * - clock-pin slew at typical (ps, limit 150)
     - 110
     - 126
     - 112
     - 119
     - 119
     - 118
   * - IR drop, VDD / VSS (%)
     - 0.069 / 0.062
     - 0.077 / 0.051
     - 0.080 / 0.067
     - 0.082 / 0.065
     - 0.079 / 0.052
     - 0.082 / 0.072
   * - power at typical, workload (mW)
     - 58.01
     - 44.57
     - 44.62
     - 58.70
     - 45.16
     - 45.22
   * - cell area (mm2)
     - 1.60
     - 1.578
     - 1.583
     - 1.60
     - 1.579
     - 1.584
   * - DRC, LVS
     - pass, pass
     - pass (2,858 s), pass
     - pass (4,047 s), pass
     - pass, pass
     - pass (2,937 s), pass
     - pass (3,670 s), pass

The frozen design's worst setup path runs from the tile writer's
``add_word[25]`` to ``u_stats_banks.bank_write_data[254]`` (r15: an apply
lane's gain register), and its worst hold path at fast from
``u_square_lane1.square[28]`` to a scan input of the tile writer. The fit
engine path that limited release 1.1's ECO (``row_b_select`` to
``coupling_sum``) is not the worst in either configuration.

Power by group
--------------

``make power-breakdown`` (an own check) splits the sign-off's power on the
workload at typical:

.. list-table:: Power at typical, workload (mW)
   :header-rows: 1

   * - Group
     - Release 1.1 (r12)
     - Release 1.2, frozen (r15)
     - Release 1.2, frozen (r17)
     - Release 1.2, ECO (r17)
   * - Clock network (tree, gates)
     - 25.68
     - 18.48
     - 18.62
     - 18.93
   * - Registers
     - 23.77
     - 17.98
     - 18.19
     - 18.26
   * - Combinational
     - 6.17
     - 5.72
     - 5.43
     - 5.63
   * - Macros
     - 2.39
     - 2.39
     - 2.39
     - 2.39
   * - Total
     - 58.01
     - 44.57
     - 44.62
     - 45.22

The combinational group fell by 0.30 mW with the fewer and larger tree
buffers; the clock network and the registers rose by 0.35 mW together, with
a tree built on a different placement. On the stream of 512 x 64 frames
(``signoff/gain_optimizer_frames.toml``, the sign-off's power check alone on
r17's frozen layout) release 1.2 takes 52.63 mW (r15: 52.55 mW; release 1.1:
63.10 mW).

Clock arrivals
--------------

``make clock-report`` on the final layouts, mean arrival by register group
(ns, without derates):

.. list-table:: Mean clock arrival differences (ns)
   :header-rows: 1

   * - Corner
     - Fit gated against free, r12
     - r15
     - r17
     - Fit against core, r12
     - r15
     - r17
   * - slow
     - +0.757
     - -0.024
     - -0.035
     - +0.695
     - +0.107
     - +0.081
   * - fast
     - +0.337
     - -0.013
     - -0.027
     - +0.312
     - +0.009
     - -0.013

Inserted cells
--------------

``make inserted-cells`` on the frozen final database: 762 hold cells
(release 1.1: 2,676; r15: 729), of which 70 on scan shift paths (1,199;
66) and 373 at SRAM pins (996; 403); 820 repair buffers, 2,285 buffers of
the planned reset and scan-enable trees and 4,064 of the planned trees of
the other high-fanout nets, 7,169 together (8,471; 8,241).
``runs/inserted_cells.rst`` gives the classes.

Own checks
----------

In both configurations every own check passed and each bad-input run failed
as it must:

.. code-block:: text

   PASS four_state: 127 cycles, 64 sample beats, 4 status beats
   PASS scan_shift: 8 chains, 1757 cycles
   PASS topmetal2                                    (frozen GDS)
   PASS clock_report: no clock net drives more than 8 pins
   floorplan check: all passed
   pass   scan         8 chains of 1501 1501 1501 1500 1500 1500 1500 1500, 12003 of 12003 scan flip-flops, 0 without scan
   pass   scan_ends    first and last flip-flops on free subtrees, 0 faults
   pass   lockup       1 domain crossings, 1 lockup latches, 0 faults
   PASS tree_depth: build/gain_optimizer/6_final.v
   PASS power_breakdown: 224,936 instances, 44.624 mW as the sign-off gives it
   PASS banned_cells: none of 9 banned cells among 89006 instances
   frozen check: all passed
   pass   macros       8 frozen, 0 lost, 0 added
   pass   VDD          41538 frozen, 0 lost, 0 added
   pass   VSS          43034 frozen, 0 lost, 0 added
   PASS topmetal2                                    (ECO GDS)
   PASS tree_depth: build/gain_optimizer_eco/6_final.v
   PASS power_breakdown: 224,947 instances, 45.215 mW as the sign-off gives it

make ended with status 2 at 05:11:14, from the ECO's sign-off.

Hand-off views
--------------

``make signoff`` wrote the views of both configurations from their final
databases (``make views``, ``make views-eco``), one OpenROAD session per
mode and corner. The frozen design's LEF abstract equals release 1.1's and
run r15's byte for byte. Its LEF and six Liberty models are committed under
``views/frozen`` (89bc91a), and the frozen configuration compares them with
the built ones (``[[rebuilt]]``). The ECO's LEF equals them too; its Liberty
models were written but not committed, since its sign-off failed, and
``views/eco`` still holds run r15's.

.. list-table:: Files of run r17 not committed
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - frozen ``6_final.gds``
     - 127,083,274
     - ad8ad56426b804606be3093c29f38ca0b2aefe593e2493c7fe86c6284912dd77
   * - frozen ``6_final.v``
     - 13,902,771
     - 4f0b2f1555a5b61d9ad0461dd776fcdae9c9e323d32bc41a80b627ad6af31157
   * - frozen ``6_final.spef``
     - 100,342,034
     - 317cdf4ff873b2106dd2babd661798859dc6c31335f8c2070985e95135cc979b
   * - ECO ``6_final.gds``
     - 127,270,664
     - fc963282c4a6f1d58dc2fb2b2cb68b7f7399778ac3080c5e49ddbbc045c8686f
   * - ECO ``6_final.v``
     - 13,904,875
     - e9413f1acd06e57b98d4c23c96adaa46f81d664c16ec566dd37dc12600d9f244
   * - ECO ``6_final.spef``
     - 100,542,233
     - db713f6a4faed9554f83e6f0b604865cd1ee2af49637a6c418324d69e69ca29d

Release sign-off
----------------

The frozen half of the release bars runs in r17's checkout and build
folder after its ``--record`` run, with the committed views and
``[[rebuilt]]`` entries of 89bc91a copied in and ``make -o`` on the final
GDS, so that make rebuilds no stage (``make -o
build/gain_optimizer/6_final.gds signoff-frozen SIGNOFF_MODE=--release
THREADS=7``, from 03:39:18, beside the kit-update ECO). It ended with
status 0 at 04:17:01:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1245 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gain_optimizer: 31 passed; not applicable: frozen, levels, faults

The record check compares every figure with ``runs/signoff.csv`` as the
frozen ``--record`` run wrote it, which is the file of 89bc91a. The own
checks passed again, each with its bad-input run failing as it must.
The ECO half was not run, since the ECO's ``--record`` run failed.

Left open and not run
---------------------

* The kit-update ECO of r17 fails sign-off on one pin's capacitance at
  slow (610.8 fF against 600); the ECO rounds lack a repair of what the
  extraction shows over a limit. Its views are not committed, and the ECO
  half of the release bars was not run. Release 1.2 stays commit 7399b04
  (run r15).
* 215 repair buffers remain in the high-fanout class; their causes were
  not analysed.
* The core-to-fit hold class stays at 97 cells (parameter copies on the fit
  domain's free branch); no change has been made for it.
