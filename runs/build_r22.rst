Run r22: the build of release 1.3 with the status-packet fix
============================================================

Run r22 builds release 1.3 from a clean clone of commit a184dc0 (the fix of
erratum E2 in the output stage) with an empty build folder and twelve
threads a stage: the frozen design to GDS, the power feed points, the
views, the kit-update ECO and its views, by ``make -j2 finish power-sources
views kit-eco views-eco THREADS=12``. Its views replace run r21's under
``views/``, because the RTL changed; both configurations are then signed off
with ``--record`` on r22's build with those views committed, and under the
release bars.

How the run was made
--------------------

The first start, at 17:56:42 on 2026-12-28 from a184dc0, stopped in global
route at 18:20:30 with EST-0104 (inconsistent parasitics state), at the
``repair_design`` after the antenna repair. Synthesis, floorplan, placement
and the clock tree had ended by 18:06:01. Commit ba89506 clears the
estimator's record of edited nets before that repair (its message gives the
cause and the session that showed it); it changes ``flow/global_route.tcl``
alone, so the stamps of the earlier stages kept their content. The clone was
reset to ba89506 and the same make started again at 18:59:13 in the same
build folder: it found synthesis to the clock tree up to date and ran from
global route on.

Global route then stopped twice on GRT-0183 (heap underflow in the maze
router) on a gated clock net of the fit engine's matrix,
``clknet_0_u_fit_domain.u_fit_engine.u_matrix.g_row[7].g_column[9].u_gate.gated_clk``
in the incremental route after the electrical repair, then
``...g_row[1].g_column[1]...`` in the second antenna repair. The stage's own
retry took each net's non-default rule off and ran the stage again, and the
third attempt ended at 19:51:15. This is the first run in which that retry
ran by itself.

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
   * - finish (fill, GDS, final reports)
     - 23:06:11
     - 0 h 04
   * - power feed points and the frozen design's views
     - 23:09:33
     - 0 h 03

A CI run of commit ba89506 shared the machine from about 19:00 to 19:15
(13 of 13 passed). The kit-update ECO started at 23:06:49.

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

The finish stage's reports (one mode and corner a session, on the flow's
extraction) give setup +0.26 ns at slow and hold +0.08 ns at fast in func,
and +17.62 and +0.08 ns in shift. These are the flow's figures, not
sign-off's.

The frozen design's LEF abstract equals release 1.2's byte for byte; its six
Liberty models differ from run r21's, as the RTL changed, and are committed
under ``views/frozen``. ``6_final.gds`` is 130,431,546 bytes.

Not yet run
-----------

When this record was written the kit-update ECO was in its first round. Not
run on run r22: the kit-update ECO to its views, sign-off with ``--record``
of both configurations (the frozen one with the committed ``views/frozen``,
the ECO's after its views are committed), the own checks, the release bars
of both, ``make inserted-cells``, ``make decap-census`` and ``make
power-breakdown``. A clean rebuild at twelve threads from the commit that
holds these views is expected to reproduce them, as run r19 reproduced run
r18; that has not been tried for this flow.
