Run r24: the build of release 1.4 with the fit length count
===========================================================

Run r24 builds release 1.4 from a clean clone of commit 5246578 with an
empty build folder and twelve threads a stage, by ``make -j2 signoff
THREADS=12``: the frozen design to GDS, the power feed points, the views,
sign-off with ``--record`` and the own checks, and beside them the
kit-update ECO, its views, its sign-off and its own checks. The RTL differs
from release 1.3's in the output stage's fit length count alone (commit
7fc3cd7), and the flow in the choice of the spare cell sites (commit
5246578). The make ran in two starts in the same clone and build folder
(see How the run was made). Its views replace run r22's under ``views/``,
since the layout changed; both configurations are signed off with
``--record`` on r24's build with those views committed, and under the
release bars.

.. figure:: final_r24.png

   Run r24's final frozen layout, drawn by ``scripts/layout_picture.py`` from
   ``6_final.def``: standard cells blue, spare cells orange, SRAMs grey.

How the run was made
--------------------

Run r23, a clean clone of commit 7fc3cd7 with an empty build folder and
the same make, started at 14:35:49 on 2026-12-29 and was stopped by hand
at 15:16:32 in detailed routing. CI at commit c021309 had failed its
placement step on the floorplan check of the placed database, and r23's
own placed database gave the same result:

.. code-block:: text

   spares: 75 clusters, 74 of 89 candidates on a 12 x 6 grid of 223.9 x 224.3 um and its pair channels, 1 added for reach; farthest logic cell 144.4 um from a cluster
   FAIL   spares       75 clusters, 1725 cells and 300 tie cells, 2.29% of 75226 synthesised logic cells (2.05% of 84240 in the layout), farthest logic cell 158.9 um from a cluster (input43), beyond 150 um, chains within 1, faults none

The spare sites are chosen from the logic cells at their global placement,
and ``buffer_ports`` adds the port buffers after that, each beside its pin.
``input43``, the buffer of ``scan_in[3]``, stands at (1,363.2, 11.3) um on
the south edge, 155 um from cluster 33 and 162 um from cluster 39. Run r22
had a cluster added for reach near there, because of other logic cells;
with the RTL change of 7fc3cd7 the placement moved and that site was not
needed. Commit 5246578 counts every signal pin as a logic cell when the
sites are chosen. It changes ``flow/spares.tcl`` alone.

Run r24 started at 15:16:38 in a new clean clone of commit 5246578 and a
new empty build folder. Its placed database passes the floorplan check:

.. code-block:: text

   spares: 78 clusters, 75 of 89 candidates on a 12 x 6 grid of 223.9 x 224.3 um and its pair channels, 3 added for reach; farthest logic cell 146.2 um from a cluster
   pass   spares       78 clusters, 1794 cells and 312 tie cells, 2.38% of 75226 synthesised logic cells (2.13% of 84249 in the layout), farthest logic cell 144.8 um from a cluster (u_gain_tables.lateral_write_data\[15\]$_DFF_), within 150 um, chains within 1, faults none

CI at commit 8966e21 passed its sixteen steps, the placement step among
them.

The first start of ``make -j2 signoff THREADS=12`` built the frozen design
to GDS and its views by 20:44:53 and ran its sign-off with ``--record``,
which ended SIGNOFF FAIL on ``rebuilt`` alone (29 passed): the committed
views were run r22's, and the new layout's Liberty models differ from
them, while its LEF abstract equals the committed one. The frozen design's
own checks ran after it and were stopped with the make. The kit-update
ECO, started at 20:39, was in its fourth round (7_4, setup at slow) when
the make was stopped at about 22:14.

The frozen design's views were then committed (commit d9cd270), and its
sign-off with ``--record`` and the release bars ran again on the same build
in a checkout of that commit and of the record's commit (see below). The
second start, ``make kit-eco views-eco THREADS=12`` in the same clone and
build folder at 01:18:21 on 2026-12-30, ran the kit-update ECO again from
its start, since the make keeps no ECO round between starts, and wrote its
views. It also ran the frozen design's wire repair stage again: where no
net splits, the stage's database carries its input's time stamp cut to the
second, so make finds it older than its input at every start. The stage
found no split net again, and the finish stage was not run again (the GDS, database and netlist have
the SHA-256 sums given under Files, taken before and after the second
start).

Global route and the first ECO round
------------------------------------

Global route met GRT-0183 (heap underflow in the maze router) once, on
``clknet_0_u_fit_domain.u_fit_engine.u_matrix.g_row[6].g_column[8].u_gate.gated_clk``,
and its retry took that net's non-default rule off and ran the stage
again, as in run r22. The stage ended at -0.59 ns of setup at slow on the
flow's estimate (run r22: -0.00 ns), although its setup repair had ended
at +0.164 ns. The worst path runs from
``u_fit_domain.u_fit_engine.product_shift[2]`` to
``u_matrix.g_read[18].bits[70]`` through the planned tree of
``u_fit_domain.column_level[12]``, whose driver is an ``sg13g2_inv_1``
(0.241 pF, 2.09 ns). The repair after the antenna repair had put a fanout
buffer ``fanout1379`` (``sg13g2_buf_2``) on one tree net, which a diode
had taken to nine loads, and that buffer drove 0.358 pF in 0.90 ns. Both
are weak drivers that resizing mends, so detailed routing was let run. The
first ECO round, on the flow's own extraction of the detailed routes,
started at -1.03 ns (run r22: -0.39 ns) and ended at +0.283 ns after
resizing four cells:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.030 |      -10.7 |      -50.4 |     67 | u_fit_domain.u_fit_engine.u_matrix.g_read\[18\].bits\[70\]$_DFF_/D
    final |       0 |       4 |        0 |      0 |     1 |    +0.0% |    0.283 |        0.0 |        0.0 |      0 | u_fit_domain.u_fit_engine.u_sequencer.gain_b\[5\]$_DFF_/D

Detailed routing took four antenna rounds (three in run r22).

Stage times
-----------

.. list-table:: Stage times of run r24 (twelve threads a stage)
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - synthesis, floorplan and grid
     - 15:17:52
     - 0 h 01
   * - global placement with spares, detailed placement, planned trees, scan
       stitching
     - 15:22:18
     - 0 h 04
   * - clock tree and hold repair
     - 15:27:37
     - 0 h 05
   * - global route, two attempts
     - 16:02:54
     - 0 h 35
   * - detailed route with decoupling cells, four antenna rounds
     - 17:30:12
     - 1 h 27
   * - six ECO rounds (the last changed nothing and kept its input)
     - 20:34:36
     - 3 h 04
   * - wire repair stage
     - 20:37:30
     - 0 h 03
   * - finish (fill, GDS, final reports)
     - 20:40:17
     - 0 h 03
   * - power feed points and the frozen design's views
     - 20:44:53
     - 0 h 05
   * - frozen design: sign-off with --record, first start (failed on
       ``rebuilt``), and own checks; kit-update ECO to round 7_4 (from 20:39)
     - about 22:14 (stopped)
     - 1 h 35
   * - second start (01:18:21): wire repair stage of the frozen design again
     - 01:20:48
     - 0 h 02
   * - frozen design: sign-off with --record at commit d9cd270 (beside the
       kit-update ECO, from 01:23:25)
     - 02:26:52
     - 1 h 03
   * - frozen design: release bars and own checks (from 02:37:30)
     - 03:23:08
     - 0 h 46
   * - kit-update ECO: start, six rounds, wire repair stage, finish (second
       start, from 01:20:48)
     - 03:35:25
     - 2 h 15
   * - kit-update ECO: views
     - 03:39:25
     - 0 h 04
   * - kit-update ECO: sign-off with --record at commit 3a22f1b (from
       03:46:40)
     - 04:42:31
     - 0 h 56
   * - kit-update ECO: release bars and own checks (from 04:49)
     - 05:12:54
     - 0 h 24

The frozen ECO rounds took 3 h 04 (run r22: 2 h 09), the first three 37,
43 and 43 minutes. Two CI runs of eight threads shared the machine with
runs r23 and r24 on 2026-12-29, at commit c021309 (failed at placement) and
at commit 8966e21 (passed).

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
     - -1.03
     - -0.15
     - 289
   * - 5_4, hold at fast
     - \+2.68 (fast)
     - -0.30
     - 167
   * - 5_5, shift hold
     - \+18.49 (shift, fast)
     - \+0.05
     - 40
   * - 5_6, setup
     - \+0.03
     - \+0.14 (slow)
     - 29
   * - 5_7, hold at fast
     - \+2.68 (fast)
     - \+0.08
     - 10
   * - 5_8, final sizing
     - \+0.21
     - \+0.14 (slow)
     - 0 (input kept)

The first round resized four cells (see Global route and the first ECO
round). The second started at -0.30 ns of hold at fast (run r22: -0.05 ns)
and routed 167 nets again. The wire repair stage found no split net
(``split_nets: 0 of 90129 nets fall apart``, before and after). The finish
stage's reports (one mode and corner a session, on the flow's extraction)
give setup +0.21 ns at slow and hold +0.08 ns at fast in func, and +17.80
and +0.08 ns in shift.

Frozen design: sign-off with --record
-------------------------------------

``signoff run signoff/gain_optimizer.toml -j 6 -v --record`` at commit
d9cd270 (the frozen design's views committed), from 01:23:25 to 02:26:52,
beside the kit-update ECO:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 1199 s
   PASS  power        4 of 4 items passed, 1971 s
   PASS  drc          3 of 3 items passed, 3796 s
   SIGNOFF PASS gain_optimizer: 30 passed; not applicable: frozen, levels, faults, record

``rebuilt`` compared the LEF abstract (equal to release 1.2's byte for byte)
and the six Liberty models with the committed ``views/frozen`` and passed.
The 17 figures went into ``runs/signoff.csv`` (commit ce659c9); they are
the same as those of the first start's ``--record`` run, which differed
only in failing ``rebuilt``.

The release bars then ran on the same build in a checkout of commit
ce659c9, with that record committed, ``signoff run
signoff/gain_optimizer.toml -j 4 -v --release --out
build/signoff_release/gain_optimizer``, from 02:37:30 to 03:23:08, beside
the own checks and the kit-update ECO:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lvs          11 of 11 items passed, 988 s
   PASS  drc          3 of 3 items passed, 2052 s
   PASS  mutants      2 of 2 items passed, 2644 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gain_optimizer: 31 passed; not applicable: frozen, levels, faults

At the release the DRC ran 590 of the deck's rules (862 in the ``--record``
run).

.. list-table:: Main figures of the frozen design, from the ``--record``
   reports
   :header-rows: 1

   * - Figure
     - Release 1.2 (r18)
     - Release 1.3 (r22)
     - Run r24
   * - setup at slow (ns)
     - +0.264
     - +0.259
     - +0.212
   * - hold at fast (ns)
     - +0.085
     - +0.081
     - +0.080
   * - power at typical, workload (mW)
     - 44.62
     - 45.11
     - 45.72
   * - cell area (mm2)
     - 1.583
     - 1.643
     - 1.644
   * - wire length (m)
     - 6.198
     - 6.421
     - 6.400
   * - IR drop, VDD / VSS (%)
     - 0.080 / 0.067
     - 0.229 / 0.059
     - 0.187 / 0.089
   * - DRC, LVS
     - pass, pass
     - pass (3,044 s), pass
     - pass (3,796 s), pass

The worst setup path at slow runs from
``u_fit_domain.u_fit_engine.u_sequencer.state[3]`` to
``u_fit_domain.u_fit_engine.u_sequencer.gain_b[5]`` (fit_clk); the worst
hold path at fast is ``u_output_stage.m_axis_tuser[1]`` to its port in
shift mode (+0.0797 ns), and from ``u_stats_banks.bank_write_data[68]`` to
a data pin of ``u_bank1``'s SRAM in func (+0.0806 ns). The worst VDD drop
is 2.25 mV at the hold cell ``hold674`` near the west edge (27.1, 687.6
um); the worst VSS drop 1.07 mV at a clock leaf buffer at the east edge.
Port-register skew: core_clk 0.125 ns, fit_clk 0.324 ns at slow (limit
0.5), scan_clk 0.350 ns (limit 1.2). Clock-pin slew at typical 126.8 ps
(limit 150). Worst capacitance 280.7 fF against 300
(``u_stats_banks.read_register[39]``), worst SRAM pin slew 0.366 ns
against 0.595 at slow. Coverage 99.21% of lines and 98.99% of branches;
mutants 29 of 30, 17 of 20 in control. Sign-off counts 75,226 logic cells
(75,298 synthesised).

Inserted cells
--------------

``make inserted-cells`` on the frozen final database
(``build/checks/inserted_cells.txt``):

.. code-block:: text

   hold cells                                        782
   repair buffers                                    787
   logic and registers                            75,229
   clock tree                                      4,056
   reset and scan-enable trees                     2,393
   planned trees of other nets over fanout 8       4,094
   tie cells                                       2,202
   spare cells                                     2,106
   macros                                              8
   total                                          91,657
   (antenna diodes 312 and fillers 137,879 not counted)

   round                         scan      core       fit  core>fit      SRAM     other     total
   after the tree, func           101       105        10        99       322        32       669
   ECO 5_4, func                   30        49         0         1         1         7        88
   ECO 5_5, shift                   0         3         0         0         1        16        20
   ECO 5_7, func                    0         1         0         0         4         0         5

The 782 hold cells are 141 more than run r22's 641, within the release 1.3
target of 800. Most of the rise is on SRAM pins after the tree, 322 (run
r22: 202), 146 of them into the gain tables' SRAMs and 182 into the
statistics banks'; its cause in the clock tree was not analysed. The repair
and planned-tree buffers are 787, 2,393 and 4,094, 7,274 in all (run r22:
7,315; the target is at most 7,527).

Power by group
--------------

``make power-breakdown`` (an own check) on the frozen design's sign-off
power:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.2
     - Release 1.3 (r22)
     - Run r24
   * - clock network
     - 18.62
     - 19.07
     - 19.49
   * - registers
     - 18.19
     - 18.10
     - 18.19
   * - combinational
     - 5.43
     - 5.56
     - 5.65
   * - macros
     - 2.39
     - 2.39
     - 2.39
   * - total
     - 44.62
     - 45.11
     - 45.72

The clock network takes 0.42 mW more than in run r22 with 59 fewer clock
tree cells; that was not analysed further. The 137,879 fill and
decoupling cells take 0.073 mW of leakage, counted in combinational.

Spare cells and decoupling cells
--------------------------------

.. code-block:: text

   spares: 78 clusters, 75 of 89 candidates on a 12 x 6 grid of 223.9 x 224.3 um and its pair channels, 3 added for reach; farthest logic cell 146.2 um from a cluster
   pass   spares       78 clusters, 1794 cells and 312 tie cells, 2.38% of 75226 synthesised logic cells (2.13% of 84280 in the layout), farthest logic cell 144.8 um from a cluster (u_gain_tables.lateral_write_data\[15\]$_DFF_), within 150 um, chains within 1, faults none

The second line is the floorplan check on the final layout. The 1,794
spare cells are 2.38% of the 75,226 logic cells that sign-off counts.
``make spare-reach`` found spare flip-flops and gates within 300 um of
every logic cell of each of the 12 units: two to five clusters within 300
um of each unit's worst-placed cell, four to seven of its centroid.

``make decap-census`` on the frozen final layout:

.. code-block:: text

   decap census: sg13g2_decap_8     85275 cells  1083060.7 um2
   decap census: sg13g2_decap_4     13172 cells    95597.1 um2
   decap census: decoupling cells 98447, 1178657.8 um2, 91.7% of 708375 free sites (40.2% of all row sites)
   decap census: 147 runs of plain fill four sites or wider, 820 sites in all

Own checks
----------

``make own-checks-frozen THREADS=4`` on the frozen design, in a checkout of
commit ce659c9 from 02:37:30, beside the release bars and the kit-update
ECO, ended with status 0: every own check passed and each bad-input run
failed as it must (four_state, scan_shift through the eight chains,
topmetal2, clock_report, floorplan check, tree_depth, power_breakdown
(``PASS power_breakdown: 229,848 instances, 45.723 mW as the sign-off gives
it``), scan_capture at slow and fast (worst hold +0.080 ns at fast), spare
view, spare reach, decap census). The first start's own checks, on the
same database after its failed sign-off, were stopped with the make in
the clock report, the fourth of them.

Kit-update ECO
--------------

The kit-update ECO of the second start ran from 01:18:21 to 03:35:25
(start, six rounds, the wire repair stage and the finish), beside the
frozen design's sign-off, release bars and own checks; its views followed
by 03:39:25. The kit start swapped no banned cell (``kit start: 0 banned
instances swapped``).

.. list-table:: Kit-update ECO rounds (the flow's timing at the start of
   each round, on its own extraction under the kit update)
   :header-rows: 1

   * - Round
     - Setup at slow (ns)
     - Hold (ns)
     - Nets routed again
   * - 7_1, setup
     - -0.45
     - \+0.16 (slow)
     - 236
   * - 7_2, hold at fast
     - \+2.68 (fast)
     - \+0.07
     - 10
   * - 7_3, shift hold
     - \+18.49 (shift, fast)
     - \+0.08
     - 0 (input kept)
   * - 7_4, setup
     - \+0.13
     - \+0.15 (slow)
     - 16
   * - 7_5, hold at fast
     - \+2.67 (fast)
     - \+0.08
     - 0 (input kept)
   * - 7_6, final sizing
     - \+0.11
     - \+0.16 (slow)
     - 2

The first round took 47 minutes. Its electrical step, on the extraction
under the kit update, resized seven drivers within 5% of a capacitance
limit and buffered two register outputs of the statistics banks that were
over it (``u_stats_banks.read_register[15]`` at 624.4 fF and
``read_register[142]`` at 611.8 fF, against 600). The wire repair stage
found no split net (``split_nets: 0 of 90202 nets fall apart``, before and
after). The finish stage's reports give setup +0.13 ns at slow and hold
+0.08 ns at fast in func, and +17.78 and +0.08 ns in shift, on the flow's
extraction. The ECO's LEF abstract equals release 1.2's byte for byte; its
six Liberty models and spare list differ from run r22's and are committed
under ``views/eco`` (commit 3a22f1b).

Kit-update ECO: sign-off with --record
--------------------------------------

``signoff run signoff/gain_optimizer_eco.toml -j 12 -v --record`` at commit
3a22f1b (the ECO's views committed), from 03:46:40 to 04:42:31:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 390 s
   PASS  lvs          11 of 11 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 3341 s
   SIGNOFF PASS gain_optimizer-eco: 31 passed; not applicable: levels, faults, record

``rebuilt`` found the LEF abstract, the six Liberty models and the spare
list equal to the committed ``views/eco``; ``frozen`` found no change of
logic, pins, pin order or outline against the frozen design. The figures
went into ``runs/signoff.csv`` (commit 67b47b0).

.. list-table:: Main figures of the kit-update ECO, from the ``--record``
   reports
   :header-rows: 1

   * - Figure
     - Release 1.2 (r18)
     - Release 1.3 (r22)
     - Run r24
   * - setup at slow (ns)
     - +0.303
     - +0.173
     - +0.129
   * - hold at fast (ns)
     - +0.087
     - +0.081
     - +0.081
   * - power at typical, workload (mW)
     - 45.21
     - 45.89
     - 46.35
   * - cell area (mm2)
     - 1.584
     - 1.645
     - 1.646
   * - wire length (m)
     - 6.192
     - 6.421
     - 6.394
   * - IR drop, VDD / VSS (%)
     - 0.082 / 0.072
     - 0.112 / 0.061
     - 0.197 / 0.090
   * - DRC, LVS
     - pass, pass
     - pass (3,410 s), pass
     - pass (3,341 s), pass

The worst setup path at slow, +0.129 ns, runs in core_clk from
``u_tile_writer.add_word[29]`` to ``u_stats_banks.bank_write_data[191]``,
0.083 ns worse than the frozen design's worst and 0.021 ns short of
release 1.3's target of +0.15 ns. The flow saw it: the last setup round
(7_4) and the final sizing round (7_6) each found this endpoint below
their margin, swapped input pins on its path, and ended at +0.268 and
+0.230 ns on the resizer's estimate of the nets that the swap changes;
the extraction of the routed result at the start of the next round and in
the finish reports gave +0.11 and +0.13 ns. A pin swap on a routed
database is judged on estimated wires, and its gain did not survive the
routing. The flow has not been changed for it. The worst hold path at fast
runs from ``u_fit_domain.u_fit_engine.u_level0.g_word[14].stored[14]`` to
the scan input of ``u_matrix.g_read[30].bits[68]``, in both modes
(+0.0805 ns). Port-register skew: core_clk 0.132 ns, fit_clk 0.340 ns at
slow, scan_clk 0.365 ns. Clock-pin slew at typical 128.9 ps. Worst
capacitance 275.9 fF against 300, worst SRAM pin slew 0.389 ns against
0.595 at slow. The reset's recovery slack is +2.284 ns at slow. Power
46.35 mW at typical on the workload, 0.35 mW over release 1.3's target of
46.0 mW (the clock network 19.81 mW, registers 18.26 mW, combinational
5.90 mW, macros 2.39 mW, from the record's figures).

The release bars then ran on the same build in a checkout of commit
67b47b0, with that record committed, ``signoff run
signoff/gain_optimizer_eco.toml -j 12 -v --release --out
build/signoff_release/gain_optimizer-eco``, from 04:49:21 to 05:12:54,
beside the ECO's own checks:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 381 s
   PASS  lvs          11 of 11 items passed, 1040 s
   PASS  drc          3 of 3 items passed, 1198 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gain_optimizer-eco: 32 passed; not applicable: levels, faults

The DRC ran 590 of the deck's rules at the release, as for the frozen
design.

Kit-update ECO: own checks
--------------------------

``make own-checks-eco THREADS=2`` in a checkout of commit 67b47b0, from
04:49:21 to 04:50:47 (after the ECO's ``--record`` run, beside its release
bars), ended with status 0: every check passed and each bad input failed
as it must (banned cells: none of 9 among 92,070 instances; frozen check:
8 macros, 2,106 spare cells (their tie cells included) and the VDD and VSS grid unchanged, its bad
input failing on a moved macro and a moved spare; TopMetal2; tree depth;
power breakdown, ``PASS power_breakdown: 229,901 instances, 46.350 mW as
the sign-off gives it``; scan capture at slow and fast, worst hold +0.081
ns at fast; decap census). The ECO's decap census: 98,242 decoupling
cells, 91.6% of the free sites, 215 runs of plain fill four sites or
wider.

Against release 1.3
-------------------

The LEF abstracts of both configurations equal release 1.2's, and so
release 1.3's, byte for byte: outline, pins, pin order, blockages and
supply pins are unchanged. The own frozen check's script
(``scripts/frozen_check.tcl``), run outside make with run r22's frozen
final database as the reference and run r24's as the one checked, found the
macro placement and the VDD and VSS grid unchanged:

.. code-block:: text

   pass   macros       8 frozen, 0 lost, 0 added
   pass   supplies     special nets VDD VSS, frozen VDD VSS
   pass   VDD          41538 frozen, 0 lost, 0 added
   pass   VSS          43034 frozen, 0 lost, 0 added

Its spare line failed there, as it must between two layouts whose spare
sites were chosen apart (2,024 of run r22's 2,052 spare cells moved, 54
added).

Files of run r24 not committed
------------------------------

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/gain_optimizer/6_final.gds``
     - 130,550,292
     - f0a60a5bae0695cfa91cbe7988058ca11320eb92c0c57e9d26e774aa2b760208
   * - ``build/gain_optimizer/6_final.v``
     - 14,268,667
     - 3be888ca76117672fea2cb8837138fd8718562459d35201bbe6777b7dc68e6c3
   * - ``build/gain_optimizer/6_final.odb``
     - 164,844,366
     - fd3648ef93f9bbd848f812e9dc52fd46be4b4fdd8f05d4590a3f30449c1fa364
   * - ``build/gain_optimizer_eco/6_final.gds``
     - 130,784,944
     - 294802c822386adce37fdedd22d5b5e1fa1a0d98d8d91c14775ee563a73623e4
   * - ``build/gain_optimizer_eco/6_final.v``
     - 14,272,361
     - 53b7f28254fb486fe6b28df777163b24d9a55dc35162cec62019246927b24d3d
   * - ``build/gain_optimizer_eco/6_final.odb``
     - 164,982,628
     - 63ef7a1ad9041b4acae9a9f15e12343e0ca198e45f8280cb7ef68fae0fd2c5ac

The frozen design's three files have the same SHA-256 before and after the
second start. The SPEF files and the views' GDS, netlist and SDC stay in
the build folder as well.

Left open and not run
---------------------

* A clean ``make signoff THREADS=12`` from the release commit in one start:
  run r24 took two starts, and its second ran ``make kit-eco views-eco``
  alone; the frozen design's sign-off, release bars and own checks, and the
  ECO's, ran on the build folder in checkouts of the view and record
  commits, as in run r22.
* The make keeps no kit-update ECO round between starts (the six rounds
  are one recipe), so a start after a stop in the ECO runs it again from
  its start; and the wire repair stage writes its database with its
  input's time stamp cut to the second, so make runs the stage again at
  every start. Neither changed a result here; the flow has not been
  changed for them.
* The kit-update ECO misses two of release 1.3's targets: setup +0.129 ns
  at slow against +0.15 ns, and 46.35 mW against 46.0 mW. Both configurations
  meet every locked limit and pass sign-off and the release bars.
* The 782 hold cells of the frozen design, 141 more than run r22's, most
  of them on SRAM data pins after the clock tree; the cause was not
  analysed. Nor was the clock network's 0.42 mW more than in run r22.
* The metal-only trial change was not written or signed off on run r24's
  layout; ``eco/metal_trial.toml`` belongs to run r21's.
* The stream of 512 x 64 frames (``signoff/gain_optimizer_frames.toml``)
  was not run on run r24.
* The 147 runs of plain fill in the frozen layout that the ECO and antenna
  rounds leave beside routed wires.
