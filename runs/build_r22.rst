Run r22: the build of release 1.3 with the status-packet fix
============================================================

Run r22 builds release 1.3 from a clean clone of commit a184dc0 (the fix of
erratum E2 in the output stage) with an empty build folder and twelve
threads a stage: the frozen design to GDS, the power feed points, the
views, the kit-update ECO and its views, by ``make -j2 finish power-sources
views kit-eco views-eco THREADS=12``. Its views replace run r21's under
``views/``, because the RTL changed; both configurations are signed off
with ``--record`` on r22's build with those views committed, and under the
release bars.

.. figure:: final_r22.png

   Run r22's final frozen layout, drawn by ``scripts/layout_picture.py`` from
   ``6_final.def``: standard cells blue, spare cells orange, SRAMs grey.

How the run was made
--------------------

The make was started five times in the same clone and build folder; each
start found the stages whose inputs had not changed up to date.

1. 17:56:42 on 2026-12-28, commit a184dc0. Synthesis, floorplan, placement
   and the clock tree ended by 18:06:01. Global route stopped at 18:20:30
   with EST-0104 (inconsistent parasitics state), at the ``repair_design``
   after the antenna repair. Commit ba89506 clears the estimator's record of
   edited nets before that repair; it changes ``flow/global_route.tcl``
   alone.
2. 18:59:13, commit ba89506. Global route stopped twice on GRT-0183 (heap
   underflow in the maze router) on gated clock nets of the fit engine's
   matrix,
   ``clknet_0_u_fit_domain.u_fit_engine.u_matrix.g_row[7].g_column[9].u_gate.gated_clk``
   and ``...g_row[1].g_column[1]...``; the stage's own retry took each net's
   non-default rule off and ran the stage again, and the third attempt
   ended at 19:51:15. This is the first run in which that retry ran by
   itself. Detailed route, the six ECO rounds, the finish and the frozen
   views followed (23:09:33). The kit-update ECO started at 23:06:49 and
   ended with the session, in its first round.
3. 23:36 on 2026-12-28, commit 1390de1 (r22's frozen views committed), ``make
   -j2 kit-eco views-eco``. Make ran the frozen round 5_7 again: rounds 5_7
   and 5_8 had changed nothing and kept their input by a file copy, which
   keeps the input's date to the second, so ``5_7_eco.odb`` (23:01:45.000)
   was older than ``5_6_eco_setup.odb`` (23:01:45.994). It was stopped
   after a minute, having written ``5_7_eco_in*.spef`` again and replaced
   the logs ``5_7_eco.log`` and ``5_7_eco_extract.log`` of the second start.
   Commit 3a36be6 touches each round's result after the round. The dates of
   ``5_7_eco.odb`` and ``5_8_eco_final.odb``, whose content equals
   ``5_6_eco_setup.odb`` (same MD5), were set by hand to 23:01:46.5 and
   23:01:47.
4. 23:38, commit 3a36be6, the same make. The kit-update ECO started again;
   beside it, sign-off with ``--record`` of the frozen design ran from
   23:39 and ended SIGNOFF FAIL: 29 checks passed and ``parasitics`` failed
   at every corner on one net, ``spare_c43_tie_3_out`` (a spare cluster's
   tie net of nine pins), whose extraction fell into two pieces; DRC
   (3,330 s) and LVS passed. The ECO was stopped by hand at 00:20 in its
   first round, since the frozen layout had to change.
5. 00:56 on 2026-12-29, commit 0dcd0a3, ``make -j2 finish power-sources views
   kit-eco views-eco THREADS=12``: the new wire repair stage, the finish,
   the frozen views and the kit-update ECO (see below).

The split net
-------------

The flow's own extraction of every database from the detailed route on
(``5_3_eco_setup_in.spef`` to ``6_final_slow.spef``) shows the same split as
sign-off's. The net's shapes join (LVS passed): the tie cell's Metal3 path
runs to a Via2 down onto a vertical Metal2 path, which ends at a point where
the next collinear Metal2 path of the same line, two horizontal Metal2
paths and a Via1 down to a load pin meet. odb's ``orderWires``, which the
extraction runs first, ended the tie cell's tree at that point, and the
loads behind it formed a second tree.

Commit b556b6f added a stage that routed such nets again. Run at 00:20, it
routed the net in one detailed route (about 20 minutes, the first
iterations searching the whole die) and gave the same wire and the same
extraction, and the stage failed on its own check of the result. Commit
0dcd0a3 replaced it: ``flow/split_nets.tcl`` writes the wire of each net
that ``flow/split_nets.py`` finds split in the extraction again with the
same metal, each line of collinear paths of one layer that touch as one
path. On r22's net it merged three pairs of Metal2 paths, the extraction of
the result joined all nine pins, and the stage passed:

.. code-block:: text

   split_nets: 1 of 89740 nets fall apart in build/gain_optimizer/5_9_split_nets_in.spef
   split nets: spare_c43_tie_3_out written again, 28 paths read, 3 merged into others
   split_nets: 0 of 89740 nets fall apart in build/gain_optimizer/5_9_split_nets_out.spef

The stage took 1 min 55 s (two extractions at twelve threads and the
rewrite). The flow's timing did not change (+0.26 ns setup at slow before
and after). ``6_final.gds`` is 130,431,294 bytes (252 fewer than before the
stage), and the frozen views written from it equal the committed
``views/frozen`` byte for byte. ``make split-nets-test`` runs the finder on
two written SPEF inputs in CI; ``split_nets.py --none`` failed as it must on
``6_final_slow.spef`` of the second start.

Stage times
-----------

.. list-table:: Stage times of run r22 (twelve threads a stage)
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - synthesis, floorplan and grid (first start)
     - 17:57:59
     - 0 h 01
   * - global placement with spares, detailed placement, planned trees, scan
       stitching (first start)
     - 18:02:40
     - 0 h 05
   * - clock tree and hold repair (first start)
     - 18:06:01
     - 0 h 03
   * - global route (first start, stopped on EST-0104)
     - 18:20:30
     - 0 h 14
   * - global route, three attempts (second start from 18:59:13)
     - 19:51:15
     - 0 h 52
   * - detailed route with decoupling cells, antenna rounds
     - 20:53:03
     - 1 h 02
   * - six ECO rounds (the last two changed nothing and kept their input)
     - 23:01:45
     - 2 h 09
   * - wire repair stage (fifth start from 00:56:07)
     - 00:58:02
     - 0 h 02
   * - finish (fill, GDS, final reports)
     - 00:59:50
     - 0 h 02
   * - power feed points and the frozen design's views
     - 01:02:47
     - 0 h 03
   * - frozen design: sign-off with --record (beside the kit-update ECO,
       from 01:06:19)
     - 01:57:13
     - 0 h 51
   * - frozen design: release bars and own checks (from 01:59)
     - 02:40:42
     - 0 h 41
   * - kit-update ECO: start, six rounds, wire repair stage, finish (from
       00:59:54)
     - 03:22:53
     - 2 h 23
   * - kit-update ECO: views
     - 03:26:32
     - 0 h 04
   * - kit-update ECO: sign-off with --record (from 03:26:42)
     - 04:23:42
     - 0 h 57

A CI run of commit ba89506 shared the machine from about 19:00 to 19:15
(13 of 13 passed).

Frozen design, on the flow's own extraction
-------------------------------------------

.. list-table:: Frozen ECO rounds (the flow's timing at the start of each
   round, on its own extraction)
   :header-rows: 1

   * - Round
     - Setup at slow (ns)
     - Hold (ns)
     - Nets routed again
   * - 5_3, setup
     - -0.39
     - -0.14
     - 375
   * - 5_4, hold at fast
     - \+2.56 (fast)
     - -0.05
     - 106
   * - 5_5, shift hold
     - \+18.37 (shift, fast)
     - \+0.07
     - 28
   * - 5_6, setup
     - \+0.24
     - \+0.22 (slow)
     - 42
   * - 5_7, hold at fast; 5_8, final sizing
     - \-
     - \-
     - 0 (input kept)

The finish stage's reports (one mode and corner a session, on the flow's
extraction) give setup +0.26 ns at slow and hold +0.08 ns at fast in func,
and +17.62 and +0.08 ns in shift.

Frozen design: sign-off with --record
-------------------------------------

``signoff run signoff/gain_optimizer.toml -j 8 -v --record`` at commit
0dcd0a3, from 01:06:19 to 01:57:13, beside the kit-update ECO:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 246 s
   PASS  drc          3 of 3 items passed, 3044 s
   SIGNOFF PASS gain_optimizer: 30 passed; not applicable: frozen, levels, faults, record

``rebuilt`` compared the LEF abstract (equal to release 1.2's byte for byte)
and the six Liberty models with the committed ``views/frozen`` and passed.
The 17 figures went into ``runs/signoff.csv`` (commit 5568548).

The release bars then ran on the same build with that record committed,
``signoff run signoff/gain_optimizer.toml -j 4 -v --release --out
build/signoff_release/gain_optimizer``, from 01:59 to 02:40, beside the own
checks and the kit-update ECO:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1541 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gain_optimizer: 31 passed; not applicable: frozen, levels, faults

At the release the DRC ran 590 of the deck's rules (862 in the ``--record``
run).

.. list-table:: Main figures of the frozen design, from the ``--record``
   reports
   :header-rows: 1

   * - Figure
     - Release 1.2 (r18)
     - Run r21
     - Run r22
   * - setup at slow (ns)
     - +0.264
     - +0.273
     - +0.259
   * - hold at fast (ns)
     - +0.085
     - +0.080
     - +0.081
   * - power at typical, workload (mW)
     - 44.62
     - 45.37
     - 45.11
   * - cell area (mm2)
     - 1.583
     - 1.637
     - 1.643
   * - wire length (m)
     - 6.198
     - 6.400
     - 6.421
   * - IR drop, VDD / VSS (%)
     - 0.080 / 0.067
     - 0.171 / 0.069
     - 0.229 / 0.059
   * - DRC, LVS
     - pass, pass
     - pass (2,980 s), pass
     - pass (3,044 s), pass

The worst setup path at slow runs from ``u_fit_domain.row_a_select[3]`` to
``u_fit_domain.u_fit_engine.coupling_sum[12]`` (fit_clk), the worst hold
path at fast from ``u_fit_domain.u_fit_engine.count_product[6]`` to the
scan input of ``coupling[8]``, in both modes. The worst VDD drop, 2.75 mV
at a hold cell near the west edge (52.5, 665.0 um), is larger than run
r21's 2.05 mV and far below the limit of 3%; its cause was not analysed.
Port-register skew: core_clk 0.327 ns, fit_clk 0.334 ns at slow (limit
0.5). Coverage 99.21% of lines and 98.99% of branches; mutants 29 of 30,
17 of 20 in control.

Inserted cells
--------------

``make inserted-cells`` on the frozen final database
(``build/checks/inserted_cells.txt``):

.. code-block:: text

   hold cells                                        641
   repair buffers                                    836
   logic and registers                            74,936
   clock tree                                      4,115
   reset and scan-enable trees                     2,387
   planned trees of other nets over fanout 8       4,092
   tie cells                                       2,183
   spare cells                                     2,052
   macros                                              8
   total                                          91,250
   (antenna diodes 470 and fillers 137,530 not counted)

   round                         scan      core       fit  core>fit  fit>core      SRAM     other     total
   after the tree, func            88       101         7       119         5       202        52       574
   ECO 5_4, func                   17         3         0         0         0        24         9        53
   ECO 5_5, shift                   0         0         0         0         0         0        14        14
   ECO 5_7, func                    0         0         0         0         0         0         0         0

The 641 hold cells are 63 fewer than run r21's 704 and 121 fewer than
release 1.2's 762. The repair and planned-tree buffers are 836, 2,387 and
4,092, 7,315 in all (run r21: 7,303; release 1.2: 7,169).

Power by group
--------------

``make power-breakdown`` (an own check) on the frozen design's sign-off
power, against release 1.2's run r17 and run r21:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.2
     - Run r21
     - Run r22
   * - clock network
     - 18.62
     - 19.19
     - 19.07
   * - registers
     - 18.19
     - 18.23
     - 18.10
   * - combinational
     - 5.43
     - 5.57
     - 5.56
   * - macros
     - 2.39
     - 2.39
     - 2.39
   * - total
     - 44.62
     - 45.37
     - 45.11

The 137,530 fill and decoupling cells take 0.073 mW of leakage, counted in
combinational.

Spare cells and decoupling cells
--------------------------------

.. code-block:: text

   spares: 76 clusters, 74 of 89 candidates on a 12 x 6 grid of 223.9 x 224.3 um and its pair channels, 2 added for reach; farthest logic cell 144.1 um from a cluster
   spares: 304 flip-flops behind 76 gates, 31 clusters on core_clk and 45 on fit_clk
   spares: 1368 gates and diodes in 76 clusters, with 304 tie cells, dont_touch

The 1,748 spare cells are 2.33% of the 74,931 logic cells that sign-off
counts (2.74% with their 304 tie cells). ``make spare-reach`` found spare
flip-flops and gates within 300 um of every logic cell of each of the 12
units: two to five clusters within 300 um of each unit's worst-placed cell,
four to seven of its centroid.

``make decap-census`` on the frozen final layout:

.. code-block:: text

   decap census: sg13g2_decap_8     85603 cells  1087226.6 um2
   decap census: sg13g2_decap_4     12884 cells    93506.9 um2
   decap census: decoupling cells 98487, 1180733.5 um2, 91.8% of 709028 free sites (40.3% of all row sites)
   decap census: 147 runs of plain fill four sites or wider, 805 sites in all

As in run r21, the runs of plain fill four sites wide or more are gaps that
the ECO and antenna rounds opened or refilled beside routed wires, where the
flow draws plain fill only.

Own checks
----------

``make own-checks-frozen THREADS=4`` on the frozen design (from 01:59,
beside the release bars and the kit-update ECO) ended with status 0: every
own check passed and each bad-input run failed as it must (four_state,
scan_shift through the eight chains, topmetal2, clock_report, floorplan
check, tree_depth, power_breakdown, scan_capture at slow and fast, spare
view, spare reach, decap census).

Kit-update ECO
--------------

The kit-update ECO of the fifth start ran from 00:59:54 to 03:22:53 (start,
six rounds, the wire repair stage and the finish), beside the frozen
design's sign-off, release bars and own checks; its views followed by
03:26:32. The kit start swapped no banned cell (``kit start: 0 banned
instances swapped``).

.. list-table:: Kit-update ECO rounds (the flow's timing at the start of
   each round, on its own extraction under the kit update)
   :header-rows: 1

   * - Round
     - Setup at slow (ns)
     - Hold (ns)
     - Nets routed again
   * - 7_1, setup
     - -0.46
     - \+0.24 (slow)
     - 329
   * - 7_2, hold at fast
     - \+2.54 (fast)
     - \+0.07
     - 6
   * - 7_3, shift hold
     - \+18.35 (shift, fast)
     - \+0.08
     - 0 (input kept)
   * - 7_4, setup
     - -0.04
     - \+0.23 (slow)
     - 68
   * - 7_5, hold at fast
     - \+2.54 (fast)
     - -0.06
     - 6
   * - 7_6, final sizing
     - \+0.17
     - \+0.23 (slow)
     - 0 (input kept)

The first round took 52 minutes. The wire repair stage found no split net
in the ECO (``split_nets: 0 of 89840 nets fall apart``, before and after).
The finish stage's reports give setup +0.17 ns at slow and hold +0.08 ns at
fast in func, and +17.58 and +0.08 ns in shift, on the flow's extraction.
The ECO's LEF abstract equals release 1.2's byte for byte; its six Liberty
models and spare list differ from run r21's and are committed under
``views/eco`` (commit 4e638e9).

Kit-update ECO: sign-off with --record
--------------------------------------

``signoff run signoff/gain_optimizer_eco.toml -j 12 -v --record`` at commit
4e638e9 (the ECO's views committed), from 03:26:42 to 04:23:42:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 402 s
   PASS  drc          3 of 3 items passed, 3410 s
   SIGNOFF PASS gain_optimizer-eco: 31 passed; not applicable: levels, faults, record

``rebuilt`` found the LEF abstract, the six Liberty models and the spare
list equal to the committed ``views/eco``; ``frozen`` found no change of
logic, pins, pin order or outline against the frozen design. The figures
went into ``runs/signoff.csv`` (commit 1f4e1e5).

.. list-table:: Main figures of the kit-update ECO, from the ``--record``
   reports
   :header-rows: 1

   * - Figure
     - Release 1.2 (r18)
     - Run r21
     - Run r22
   * - setup at slow (ns)
     - +0.303
     - +0.251
     - +0.173
   * - hold at fast (ns)
     - +0.087
     - +0.081
     - +0.081
   * - power at typical, workload (mW)
     - 45.21
     - 45.98
     - 45.89
   * - cell area (mm2)
     - 1.584
     - 1.639
     - 1.645
   * - wire length (m)
     - 6.192
     - 6.401
     - 6.421
   * - IR drop, VDD / VSS (%)
     - 0.082 / 0.072
     - 0.173 / 0.070
     - 0.112 / 0.061
   * - DRC, LVS
     - pass, pass
     - pass (2,928 s), pass
     - pass (3,410 s), pass

The worst setup path at slow runs from ``u_fit_domain.row_a_select[11]`` to
``u_fit_domain.u_fit_engine.coupling_sum[12]``, 0.086 ns worse than the
frozen design's and 0.023 ns above the release target of +0.15 ns; the
worst hold path at fast runs from the spare flip-flop ``spare_c73_dff3`` to
the scan input of ``spare_c70_dff0``, in both modes. The worst slew is
2.372 ns at ``wire1302/A`` against its limit of 2.507 ns at slow (95%). The
worst VDD drop, 1.34 mV at a clock leaf buffer at the east edge, is about
half the frozen design's; the cause of the difference was not analysed.

``make power-breakdown-eco``: clock network 19.57 mW, registers 18.15 mW,
combinational 5.80 mW, macros 2.39 mW, 45.90 mW in all.

The release bars then ran on the same build with that record committed,
``signoff run signoff/gain_optimizer_eco.toml -j 8 -v --release --out
build/signoff_release/gain_optimizer-eco``, from 04:25 to 04:56:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 401 s
   PASS  drc          3 of 3 items passed, 1589 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gain_optimizer-eco: 32 passed; not applicable: levels, faults

The DRC ran 590 of the deck's rules at the release, as for the frozen
design.

Kit-update ECO: own checks
--------------------------

``make own-checks-eco THREADS=4`` ran from 03:36, beside the ECO's
sign-off, and ended with status 2: every check passed and each bad input
failed as it must (banned cells: none of 9 among 91,843 instances; frozen
check: 8 macros, 2,052 spare cells and the VDD and VSS grid unchanged, its
bad input failing on a moved macro and a moved spare; TopMetal2; tree
depth; scan capture at slow and fast; decap census), except
``power-breakdown-eco``, which started before the sign-off had written its
``report.json`` and failed on the missing file. Run again after the
sign-off, it passed (``PASS power_breakdown: 229,307 instances, 45.895 mW as
the sign-off gives it``). The ECO's decap census: 98,247 decoupling cells,
91.7% of the free sites, 214 runs of plain fill four sites or wider.

Files of run r22 not committed
------------------------------

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/gain_optimizer/6_final.gds``
     - 130,431,294
     - 7a1503ae459b49f4f1964946bd001e0eebc71872b1602a90364d0d00522a5f36
   * - ``build/gain_optimizer/6_final.v``
     - 14,245,008
     - fb007c60fae349ac9c7932062df11867d2552be3be81cb0110614f09f0c3f855
   * - ``build/gain_optimizer/6_final.odb``
     - 164,452,584
     - a114439bc2e69ed51a33f2ed6bc66d28a3cf47c008e279171040473c92765317
   * - ``build/gain_optimizer_eco/6_final.gds``
     - 130,665,410
     - 78ca9969739b0eed035beb204367ae0490e74f00e3a223310580e535bbd09b38
   * - ``build/gain_optimizer_eco/6_final.v``
     - 14,251,040
     - bea1de10ee65c14f02f2bacd57f5e4154cc21833c91f2bb79163d9370521af0e
   * - ``build/gain_optimizer_eco/6_final.odb``
     - 164,618,219
     - c83549236f54e77dab65c56a693ef0ac1889a900d953d97dabad82c6f1d62fc3

The SPEF files and the views' GDS, netlist and SDC stay in the build folder
as well.

Left open and not run
---------------------

* A clean ``make signoff THREADS=12`` from the release commit in one start:
  run r22 reached its layouts in five starts of the same make in one build
  folder, each start rebuilding only the stages whose inputs had changed.
  Whether such a make reproduces these views byte for byte has not been
  tried for this flow.
* The metal-only trial change was not written or signed off on run r22's
  layout; ``eco/metal_trial.toml`` belongs to run r21's.
* The stream of 512 x 64 frames (``signoff/gain_optimizer_frames.toml``)
  was not run on run r22.
* The VDD drop of the frozen design (0.229%, 2.75 mV) against the ECO's
  (0.112%) and run r21's (0.171%): the cause was not analysed.
* The 147 runs of plain fill in the frozen layout (214 in the ECO) that the
  ECO and antenna rounds leave beside routed wires.
