Run r24: the build of release 1.4 with the fit length count
===========================================================

Run r24 builds release 1.4 from a clean clone of commit 5246578 with an
empty build folder and twelve threads a stage, by ``make -j2 signoff
THREADS=12``: the frozen design to GDS, the power feed points, the views,
sign-off with ``--record`` and the own checks, and beside them the
kit-update ECO, its views, its sign-off and its own checks. The RTL differs
from release 1.3's in the output stage's fit length count alone (commit
7fc3cd7), and the flow in the choice of the spare cell sites (commit
5246578).

This record was written while the run went on. Its state at this commit:
the frozen design's fourth ECO round (setup at slow) was running, and
nothing of the run had been signed off.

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
   * - first ECO round (setup at slow)
     - 18:07:41
     - 0 h 37
   * - second ECO round (hold at fast, func)
     - 18:50:15
     - 0 h 43
   * - third ECO round (hold at fast, shift)
     - 19:33:27
     - 0 h 43

Two CI runs of eight threads shared the machine with runs r23 and r24,
at commit c021309 (failed at placement) and at commit 8966e21 (passed).
