Run r15: release 1.2
====================

How the run was made
--------------------

Run r15 is the release run of release 1.2. It ended with make's status 0 at
21:49:56, 6 h 04 min after it started, of which 1 h 23 min went to ECO
rounds that were stopped and made again. It started as one ``make -j2
signoff THREADS=7`` at commit a13db62, from a clean checkout and an empty
build folder, at 15:45:49. Synthesis to
detailed routing ran on a13db62's sources and ended at 17:13. Its routed
database (``5_route.odb``) is byte for byte run r14's, which was built at
8d888c2 with the same thread count: no source that those stages read
changed between the two commits.

While it routed, the plain sign-off of run r14's frozen design showed the
fanout and clock-pin slew failures (``runs/closure_r13.rst``). Their
changes (commits 59b9a66, deecf99, cf902d2 and b279378) were pulled into
r15's checkout at 16:28 and 16:34, before the first ECO round began; they
touch only the ECO rounds' scripts, the kit-update ECO's stamp list and the
clock report, which no stage before the ECO rounds reads.

First ECO rounds, stopped
-------------------------

The first setup round moved 14 late port registers up the tree, as in run
r14, and now hung them in four groups behind buffer chains placed among the
registers. The chains' inputs sat on the upper tree net
``clknet_3_2_1_clk``, whose driver stands about 1 mm from the input stage's
port registers. On the flow's extraction after the round, that driver took
0.25 ns at fast and the next buffer below it 0.35 ns, so a whole subtree of
core_clk registers was clocked about 0.6 ns late at fast. The functional
hold round then padded paths into that subtree: two delay cells
(``sg13g2_dlygate4sd3_1``, 1.29 ns together at slow) went onto a path from
``u_tile_writer.add_word[29]`` to ``u_stats_banks.bank_write_data[254]``,
whose setup fell to -0.96 ns at slow.

The rounds were stopped at 18:36 in the shift-mode hold round, their
databases moved out of the build folder, and commit fbae066 pulled in: a
moved group's chain now starts with an ``sg13g2_buf_8`` beside the upper
net's driver, so the net gains a short stub. On run r14's routed database
(the same as r15's), timed on placement estimates at slow, the subtree's
buffer ``clkbuf_5_11_0_clk`` then reads 2.088 ns against 2.071 ns without
any move and 2.226 ns with the stopped rounds' chains, and the moved
registers 2.49 ns against a mean of about 2.33 ns (2.68 ns unmoved). make
was started again at 18:36:41 and went on from the first ECO round, since
only the ECO stamp had changed.

A clean ``make signoff`` at fbae066, or at the release commit 7399b04,
which adds only the committed views, their ``[[rebuilt]]`` entries and
documents, runs the same scripts at every stage. With seven threads it is
expected to rebuild r15's layout, as r15 rebuilt r14's routed database, but
that rebuild has not been run.

Stage times
-----------

Every stage ran with seven threads. With ``-j2``, the frozen design's views
and sign-off ran beside the kit-update ECO.

.. list-table:: Stage times of run r15
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - synthesis
     - 15:46:39
     - 0 h 01
   * - floorplan and grid
     - 15:46:46
     - 0 h 00
   * - global and detailed placement, planned trees, scan stitching
     - 15:49:42
     - 0 h 03
   * - clock tree and hold repair
     - 15:52:49
     - 0 h 03
   * - global route
     - 16:02:06
     - 0 h 09
   * - detailed route
     - 17:13:29
     - 1 h 11
   * - first ECO rounds (stopped and discarded, see above)
     - 18:36
     - 1 h 23
   * - six ECO rounds, from 18:36:41
     - 20:03:55
     - 1 h 27
   * - finish (fill, GDS, final reports)
     - 20:07:39
     - 0 h 04
   * - frozen design: views, then sign-off with --record and own checks
     - 21:07
     - 0 h 59
   * - kit-update ECO: start and six rounds, finish
     - 20:56:29
     - 0 h 49
   * - kit-update ECO: views, then sign-off with --record and own checks
     - 21:49:56
     - 0 h 53

The frozen design's ECO rounds: the first setup round took 29 minutes (182
nets routed again), the functional hold round 14 (174 nets), the shift round
15 (4 nets), the second setup round 15 (6 nets), the second functional hold
round 14 (2 nets), and the final sizing round found nothing to change. On
the flow's extraction setup read -0.15 ns at slow before the first round,
+0.14 ns after it and after each hold round, and +0.33 ns after the second
setup round; hold read -0.12 ns at fast before the functional hold round
and +0.08 ns after it. In the kit-update ECO the update took setup to
-0.33 ns at slow; its first setup round brought it to +0.20 ns and its
second to +0.24 ns, and its hold rounds and final sizing round found nothing
to change. No cell of the frozen layout is banned by the update.

Sign-off with --record
----------------------

.. code-block:: text

   SIGNOFF PASS gain_optimizer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gain_optimizer-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ``[[rebuilt]]`` entries were added to both configurations after these
runs, with the views that they wrote (below), so the record runs did not
judge them.

The main figures against release 1.1's (run r12), from the reports of the
``--record`` runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, r12
     - Frozen, r15
     - ECO, r12
     - ECO, r15
   * - setup at slow (ns)
     - +0.316
     - +0.335
     - +0.086
     - +0.245
   * - hold at fast (ns)
     - +0.054
     - +0.086
     - +0.066
     - +0.082
   * - recovery at slow (ns)
     - +0.568
     - +3.556
     - +0.647
     - +3.423
   * - port-register skew at slow, core_clk / fit_clk (ns)
     - 0.107 / 0.309
     - 0.254 / 0.098
     - 0.111 / 0.319
     - 0.283 / 0.105
   * - worst SRAM pin slew at slow (ns, limit 0.595)
     - 0.413
     - 0.403
     - 0.446
     - 0.433
   * - clock-pin slew at typical (ps, limit 150)
     - 110
     - 126
     - 119
     - 119
   * - IR drop, VDD / VSS (%)
     - 0.069 / 0.062
     - 0.077 / 0.051
     - 0.082 / 0.065
     - 0.079 / 0.052
   * - power at typical, workload (mW)
     - 58.01
     - 44.57
     - 58.70
     - 45.16
   * - logic cells (sign-off's count, buffers and ties aside)
     - 73,194
     - 75,019
     - 73,194
     - 75,019
   * - DRC, LVS
     - pass, pass
     - pass (862 rules, 2,858 s), pass
     - pass, pass
     - pass (862 rules, 2,937 s), pass

The frozen design's worst setup path is an apply lane's gain register
(``u_gain_tables.depth_choice[1]`` to ``u_apply_lane0.gain[16]``), and so is
the ECO's. The fit engine path that limited release 1.1's ECO
(``row_b_select`` to ``coupling_sum``) is no longer the worst in either. The
worst hold paths at fast are a fit parameter copy from ``fit_config``
(frozen) and a scan input of the input stage (ECO).

Power by group
--------------

``make power-breakdown`` (an own check) splits the sign-off's power on the
workload at typical:

.. list-table:: Power at typical, workload (mW)
   :header-rows: 1

   * - Group
     - Release 1.1 (r12)
     - Release 1.2, frozen (r15)
     - Release 1.2, ECO (r15)
   * - Clock network (tree, gates)
     - 25.68
     - 18.48
     - 18.78
   * - Registers
     - 23.77
     - 17.98
     - 18.04
   * - Combinational
     - 6.17
     - 5.72
     - 5.95
   * - Macros
     - 2.39
     - 2.39
     - 2.39
   * - Total
     - 58.01
     - 44.57
     - 45.16

In the frozen design the fit domain's free clock buffers take 0.45 mW and
its free registers 0.39 mW (7.92 and 6.22 mW in release 1.1), which is the
saving that ``runs/power_r12.rst`` expected. On the stream of 512 x 64
frames (``signoff/gain_optimizer_frames.toml``, the sign-off's power check
alone on r15's frozen layout) release 1.2 takes 52.55 mW, against 63.10 mW.

Clock arrivals
--------------

``make clock-report`` on the final layouts, mean arrival by register group
(ns, without derates; release 1.1's from the same script on run r12's final
database):

.. list-table:: Mean clock arrival differences (ns)
   :header-rows: 1

   * - Corner
     - Fit gated against free, r12
     - r15
     - Fit against core, r12
     - r15
   * - slow
     - +0.757
     - -0.024
     - +0.695
     - +0.107
   * - fast
     - +0.337
     - -0.013
     - +0.312
     - +0.009

Inserted cells
--------------

``make inserted-cells`` on the frozen final database: 729 hold cells
(release 1.1: 2,676), of which 66 on scan shift paths (1,199) and 403 at
SRAM pins (996); 5,956 repair buffers and 2,285 buffers of the planned reset
and scan-enable trees, 8,241 together (8,471). ``runs/inserted_cells.rst``
gives the classes. The repair-buffer target of 8,000 is missed by 241.

Own checks
----------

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
   PASS power_breakdown: 226,407 instances, 44.572 mW as the sign-off gives it
   PASS banned_cells: none of 9 banned cells among 90176 instances
   frozen check: all passed
   pass   macros       8 frozen, 0 lost, 0 added
   pass   VDD          41538 frozen, 0 lost, 0 added
   pass   VSS          43034 frozen, 0 lost, 0 added
   PASS topmetal2                                    (ECO GDS)
   PASS tree_depth: build/gain_optimizer_eco/6_final.v
   PASS power_breakdown: 226,444 instances, 45.158 mW as the sign-off gives it

Each bad-input run failed as it must.

Hand-off views
--------------

``make signoff`` wrote the views of both configurations from their final
databases (``make views``, ``make views-eco``), one OpenROAD session per
mode and corner. The LEF abstracts of the frozen design and of the ECO both
equal release 1.1's (written from run r12's final database) byte for byte.
The LEF and the six Liberty models of each configuration are committed under
``views/frozen`` and ``views/eco`` (``make views-commit``), and each
configuration now compares them with the built ones (``[[rebuilt]]``).

.. list-table:: Files of run r15 not committed
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - frozen ``6_final.gds``
     - 125,078,458
     - e253cd5c8b9637470aab47c2d498ffa86f68bcd83299136199358b0eabbe830b
   * - frozen ``6_final.v``
     - 13,404,337
     - 4030a514d4807724ede1c1daacf83903487b616c535078bc6ef735dfbb0bc28f
   * - frozen ``6_final.spef``
     - 99,919,225
     - 08ae0bf55523a7f14311f6e00d1b5c3b70daae6c85003276d539993cbf392af7
   * - ECO ``6_final.gds``
     - 125,234,436
     - 1afadb969ff8d5ad2f7570ff0be2cbc610eab2589fee3f2dd4825d3a412f1434
   * - ECO ``6_final.v``
     - 13,407,033
     - f9e2a4f82e03c3c16b206c9f317ffd0627a2b1c3b14f9e93fb71e827e1a43400
   * - ECO ``6_final.spef``
     - 100,058,843
     - 2efe73c86b7fd4df6a813cbb334681bdbf9e29d87950d9e62a9f5669b2f398a1

Release sign-off
----------------

The two halves ran in r15's checkout and build folder after their
``--record`` runs, with the committed views and ``[[rebuilt]]`` entries of
7399b04 pulled in and ``make -o`` on the final GDS, so that make rebuilt no
stage; ``make signoff-frozen`` and ``signoff-eco`` still write the views
again before sign-off. The frozen half (``make -o
build/gain_optimizer/6_final.gds signoff-frozen SIGNOFF_MODE=--release
THREADS=7``) ran from 21:08 to 21:37 beside the ECO's ``--record``
sign-off and ended with status 0:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  drc          3 of 3 items passed, 949 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gain_optimizer: 31 passed; not applicable: frozen, levels, faults

The ECO half (``make -o build/gain_optimizer/6_final.gds -o
build/gain_optimizer_eco/6_final.gds signoff-eco SIGNOFF_MODE=--release
THREADS=7``) ran from 21:50 to 22:13, after the ECO's ``--record`` run, and
ended with status 0:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 313 s
   PASS  drc          3 of 3 items passed, 908 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gain_optimizer-eco: 32 passed; not applicable: levels, faults

The record check compares every figure with ``runs/signoff.csv`` as the two
``--record`` runs wrote it in this checkout, which is the file committed
with this record. The own checks passed again in both halves, each with its
bad-input run failing as it must. ``make ci`` passed 9 of 9 at 6d049be from
a clean clone with an empty HOME.

Left open and not run
---------------------

* The repair-buffer target (8,000) is missed by 241; its cause is in
  ``runs/inserted_cells.rst``.
* A clean ``make signoff`` at the release commit, uninterrupted, to show
  that it rebuilds r15's GDS (the hashes above), has not been run.
* The core-to-fit hold class rose from 49 to 97 cells (parameter copies on
  the fit domain's free branch); no change has been made for it.
