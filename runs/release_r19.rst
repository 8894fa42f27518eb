Run r19: release 1.2 from one clean make
========================================

Run r19 built release 1.2 from a clean clone of the release commit 221557c
with an empty build folder, in one ``make -j2 signoff THREADS=7`` from
11:10:35 to 16:59:30. No stage was taken from an earlier run. It made the
frozen design, its views, sign-off with ``--record`` and own checks, then
the kit-update ECO on that design, its views, sign-off with ``--record``
and own checks, and make ended with status 0.

Run r18 (``runs/release_r18.rst``), which the release commit's figures and
views come from, was not such a run: it took run r17's stages up to
detailed route and built the kit-update ECO in a second checkout. Run r19
rebuilt every database of r18 byte for byte, so the figures, views and
record of the release commit are also run r19's.

Equality with run r18
---------------------

Every stage's database of both configurations was compared with run r18's
by ``cmp``, the SPEF files without their ``*DATE`` line, and the GDS files
record by record without the time stamps of their ``BGNLIB`` and
``BGNSTR`` records.

.. list-table::
   :header-rows: 1

   * - Files
     - Frozen design
     - Kit-update ECO
   * - synthesis netlist
     - equal
     - (the frozen design's)
   * - floorplan, placement, tree, global and detailed route databases
     - equal
     - (the frozen design's)
   * - each ECO round's database
     - equal (six rounds)
     - equal (start and six rounds)
   * - final database, DEF, netlist and SDC
     - equal
     - equal
   * - SPEF, nominal, slow and fast
     - equal but for ``*DATE``
     - equal but for ``*DATE``
   * - GDS
     - equal but for time stamps (12,495,031 records)
     - equal but for time stamps (12,523,472 records)
   * - LEF abstract and six Liberty models
     - equal to ``views/frozen``
     - equal to ``views/eco``

Stage times
-----------

Every stage ran with seven threads. With ``-j2``, the frozen design's
views, sign-off and own checks ran beside the kit-update ECO.

.. list-table:: Stage times of run r19
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - synthesis
     - 11:11:58
     - 0 h 01
   * - floorplan and grid
     - 11:12:13
     - 0 h 00
   * - global and detailed placement, planned trees, scan stitching
     - 11:16:57
     - 0 h 05
   * - clock tree and hold repair
     - 11:21:13
     - 0 h 04
   * - global route
     - 11:38:51
     - 0 h 18
   * - detailed route
     - 12:46:46
     - 1 h 08
   * - six ECO rounds
     - 14:57:56
     - 2 h 11
   * - finish (fill, GDS, final reports)
     - 15:00:48
     - 0 h 03
   * - frozen design: views, then sign-off with --record and own checks
     - 15:59:33
     - 0 h 59
   * - kit-update ECO: start and six rounds, finish
     - 16:07:54
     - 1 h 07
   * - kit-update ECO: views, then sign-off with --record and own checks
     - 16:59:30
     - 0 h 52

Sign-off with --record
----------------------

.. code-block:: text

   SIGNOFF PASS gain_optimizer: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS gain_optimizer-eco: 31 passed; not applicable: levels, faults, record

Both runs left ``runs/signoff.csv`` unchanged, since every recorded
figure equals run r18's. Of the 91 figures in the frozen design's report
only the RTL simulation time differs from run r18's (20.5 s against
29.4 s); of the ECO's 96, again only that time (17.8 s against 26.4 s). The figures are those of the README's
targets table and of ``runs/release_r18.rst``: setup at slow +0.264 ns
(ECO +0.303 ns), hold at fast +0.085 ns (ECO +0.087 ns), power at typical
on the workload 44.62 mW (ECO 45.21 mW). DRC took 2,994 s in the frozen
run and 2,853 s in the ECO's.

Every own check passed in both configurations, and each bad-input run
failed as it must, with the lines given in ``runs/release_r18.rst``.

Release sign-off
----------------

The release bars ran in the same clone, on the views that the make had
just written and the record committed at 221557c, by ``signoff run
signoff/NAME.toml -j 7 -v --release`` with an ``--out`` folder of their
own, so that they left the ``--record`` runs' reports alone. The frozen
half ran from 15:59:38, beside the kit-update ECO's last rounds, and ended
with status 0 at 16:17:58:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  drc          3 of 3 items passed, 833 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gain_optimizer: 31 passed; not applicable: frozen, levels, faults

The ECO half ran from 16:26:14, after the frozen half and while the ECO's
``--record`` run (16:09 to 16:58) was still running, and ended with
status 0 at 16:45:59:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  drc          3 of 3 items passed, 971 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gain_optimizer-eco: 32 passed; not applicable: levels, faults

The own checks were not run again with the release halves; they ran once
in the make, on the same files.

Files
-----

The netlists, databases and views equal run r18's, whose sizes and
SHA-256 are in ``runs/release_r18.rst``. The GDS and SPEF files carry
their writing time, so their hashes are run r19's own:

.. list-table:: GDS and SPEF of run r19
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - frozen ``6_final.gds``
     - 127,083,274
     - 4914cde6d2aa68246b6131ee15adfe8a5ddf4b63728be52286e113c3ecf01f6f
   * - frozen ``6_final.spef``
     - 100,342,034
     - 4b65fec8499cb8df1766e13e376fdbf361feb307941db1254422cf5fade60c48
   * - ECO ``6_final.gds``
     - 127,303,878
     - 232a28e35c50a668f2336e110a43c597f1032efbac120e1b750f017a4dc6bd14
   * - ECO ``6_final.spef``
     - 100,565,344
     - 03f2bd4386b48181d88d16cf70a295141c2971c16689d70f3d6d515464a59fa2

Left open
---------

* The release bars' ECO half ran beside the ECO's ``--record`` run, not
  after it, to end within the working session; both read the same files.
* The own checks were not repeated under the release bars.
* The open items of the README (the electrical step's 5% margin, the
  high-fanout buffers between tree roots and their trees, the core-to-fit
  hold class) are unchanged by this run.
