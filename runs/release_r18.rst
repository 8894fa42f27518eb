Run r18: release 1.2 with the electrical repair on the extraction
=================================================================

Run r17 (``runs/release_r17.rst``) built release 1.2 with the planned net
trees from a clean checkout; its frozen design passed sign-off and its half
of the release bars, and its kit-update ECO failed sign-off on one pin,
``u_stats_banks.read_register[13]$_DFF_/Q`` at 610.8 fF against 600 fF at
slow. Run r18 adds the missing step and builds both configurations again.

The cause
---------

The ECO rounds time the routed database on the flow's own extraction, and
that extraction read the pin over its limit before every round of r17's
kit-update ECO (612.7 fF before the first). Each setup round runs
repair_design with a 25% capacitance margin, but on a routed database
repair_design has no estimated parasitics (EST-0027: "no estimated
parasitics. Using wire load models"), so it sizes and buffers on its own
estimate of the net. The driver is a ``sg13g2_sdfrbpq_2``, the largest
drive of its cell, at an SRAM's read port, and its net runs 680 um to two
NAND2 gates; repair_design left it in every round. In the frozen design the
same pin reads 557.8 fF, under the limit; the kit update's raised wire
capacitance takes it over.

The fix
-------

``flow/extracted_electrical.tcl`` (commit 636042b) runs in each setup round
at slow, after repair_design and the fanout split. It reads every
capacitance and slew check of the round's timing view (report_check_types
over all pins, each line parsed, an unparsed line stopping the round), and
takes every driver whose net reads within 5% of a capacitance limit or of
the slew limit of any of its pins (``eco_extracted_margin``). Such a driver
first takes the next larger drive of its cell; a driver that still reads so
gets a ``sg13g2_buf_4`` beside it that takes all its loads. Ports, planned
trees, and clock, supply and constant nets are named and left alone. The
round then legalises and routes the changed nets as before.

On run r17's first kit round, with the step run by hand on its start
database, it sized up seven drivers (five register outputs from
``sg13g2_sdfrbpq_1`` to ``_2`` and two inverters from ``_2`` to ``_4``) and
buffered ``read_register[13]``.

How the run was made
--------------------

Run r18 is not one uninterrupted make from an empty build folder; run r17
was one, at d2d0af9. Run r18 ran at commit 636042b, which adds
``flow/extracted_electrical.tcl`` to d2d0af9 and changes no file that the
stages up to detailed route read:

* The frozen design: ``make finish THREADS=7`` in a clean clone of 636042b
  whose build folder held a copy of run r17's stages up to detailed route,
  from 05:45. Their stamps, which hold the checksums of each stage's
  inputs, were unchanged, so make reran only the six ECO rounds, whose
  stamp names the new script, and the finish stage. The new step found no
  driver near a limit in either setup round (``extracted electrical: 0
  drivers resized, 0 buffers``), and every round's database, the final
  database, DEF and netlist equal run r17's byte for byte; the three SPEF
  files differ only in their ``*DATE`` line and the GDS (127,083,274 bytes,
  r17's size) in 1,578 bytes of its time records.
* The kit-update ECO: ``make -o build/gain_optimizer/6_final.gds kit-eco
  THREADS=7`` in a second clean clone of 636042b, from a copy of run r17's
  frozen final database and GDS (equal to r18's as above), from 05:44 to
  07:21, beside the frozen rounds. Its build folder, with the kit update's
  files, was then copied into the first clone's, with each file's date set
  in stage order so that make takes the stages as made.
* Views, sign-off with ``--record`` and own checks of each configuration
  in the first clone: ``make -o build/gain_optimizer/6_final.gds
  signoff-frozen THREADS=7`` from 08:19 and ``make -o
  build/gain_optimizer/6_final.gds signoff-eco THREADS=7`` from 08:48.

A first sign-off of the ECO in the second clone (from 07:27) passed every
layout and timing check, the electrical one included, but ended SIGNOFF
FAIL on ``size``, ``equiv`` and ``gatesim`` and on the own check
``banned-cells-bad``, because that clone held only the frozen final
database and GDS and not the synthesized and final netlists
(``files.synth: there is no file build/gain_optimizer/1_synth.v``). That is
why the ECO's sign-off ran again in the first clone.

Stage times
-----------

Every stage ran with seven threads, the frozen design's ECO rounds beside
the kit-update ECO.

.. list-table:: Stage times of run r18
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - synthesis to detailed route
     - (run r17's)
     - (2 h 20 in r17)
   * - frozen design: six ECO rounds (first clone)
     - 08:08:41
     - 2 h 23
   * - frozen design: finish (fill, GDS, final reports)
     - 08:13:07
     - 0 h 04
   * - kit-update ECO: start and six rounds (second clone)
     - 07:13:20
     - 1 h 29
   * - kit-update ECO: finish
     - 07:20:51
     - 0 h 08
   * - frozen design: views, then sign-off with --record and own checks
     - 09:30:12
     - 1 h 11
   * - kit-update ECO: views, then sign-off with --record and own checks
     - 09:57:20
     - 1 h 09

ECO rounds
----------

The frozen design's rounds routed again 318, 265, 2, 25 and 2 nets, and
the final sizing round found nothing to change, as in run r17.

In the kit-update ECO the update took setup to -0.01 ns at slow on the
flow's extraction. The first setup round's repair_design inserted 54
buffers and resized 10 cells; the new step then sized up seven drivers
(``u_stats_banks.read_register[105]``, ``[166]``, ``[168]`` and ``[242]``
and ``u_fit_domain.u_fit_engine.matrix_column_select[7]`` from
``sg13g2_sdfrbpq_1`` to ``_2``, two inverters from ``sg13g2_inv_2`` to
``_4``) and put ``read_register[13]``'s three loads behind a buffer
(``extracted_11649``); setup then repaired by resizing five cells, and 190
nets were routed again, which brought setup to +0.23 ns. The functional
hold round added three hold buffers (6 nets), and the shift round found
nothing to change. In the second setup round repair_design inserted 7
buffers and the new step buffered one more register output,
``u_stats_banks.read_register[207]`` (572.1 fF against 600, within the 5%
margin); 17 nets were routed again and setup read +0.30 ns. The second
hold round and the final sizing round found nothing to change. After the
last round the flow's extraction reads no pin over a capacitance limit
(r17: ``read_register[13]`` at 0.61 pF). No cell of the frozen layout is
banned by the update.

Sign-off's frozen check counts the ECO's changes against the frozen
layout: 67 cells added, none removed, 23 resized, 15 moved and 444 nets
routed again.

Sign-off with --record
----------------------

.. code-block:: text

   SIGNOFF PASS gain_optimizer: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS gain_optimizer-eco: 31 passed; not applicable: levels, faults, record

The frozen design's record equals run r17's line for line, so
``runs/signoff.csv`` kept its frozen rows; the ECO's rows are new. Both
configurations compared their LEF abstracts with the committed one
(``[[rebuilt]]``, 1 of 1 each), which is release 1.1's. The main figures
against release 1.1 (run r12) and run r17, from the reports of the
``--record`` runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, r12
     - Frozen, r17 and r18
     - ECO, r12
     - ECO, r17 (failed)
     - ECO, r18
   * - setup at slow (ns)
     - +0.316
     - +0.264
     - +0.086
     - +0.274
     - +0.303
   * - hold at fast (ns)
     - +0.054
     - +0.085
     - +0.066
     - +0.087
     - +0.087
   * - recovery at slow (ns)
     - +0.568
     - +3.219
     - +0.647
     - +3.036
     - +3.039
   * - port-register skew at slow, core_clk / fit_clk (ns)
     - 0.107 / 0.309
     - 0.285 / 0.095
     - 0.111 / 0.319
     - 0.308 / 0.095
     - 0.314 / 0.096
   * - worst capacitance at slow (fF)
     - -
     - 271.8 of 300
     - -
     - 610.8 of 600
     - 284.9 of 300
   * - worst SRAM pin slew at slow (ns, limit 0.595)
     - 0.413
     - 0.423
     - 0.446
     - 0.435
     - 0.435
   * - clock-pin slew at typical (ps, limit 150)
     - 110
     - 112
     - 119
     - 118
     - 117
   * - IR drop, VDD / VSS (%)
     - 0.069 / 0.062
     - 0.080 / 0.067
     - 0.082 / 0.065
     - 0.082 / 0.072
     - 0.082 / 0.072
   * - power at typical, workload (mW)
     - 58.01
     - 44.62
     - 58.70
     - 45.22
     - 45.21
   * - cell area (mm2)
     - 1.60
     - 1.583
     - 1.60
     - 1.584
     - 1.584
   * - DRC, LVS
     - pass, pass
     - pass (3,630 s in r18), pass
     - pass, pass
     - pass (3,670 s), pass
     - pass (3,902 s), pass

The worst setup path of both configurations runs from the tile writer's
``add_word[25]`` to ``u_stats_banks.bank_write_data[254]``; the fit engine
path that limited release 1.1's ECO (``row_b_select`` to ``coupling_sum``)
is not the worst in either. The ECO's worst hold path at fast runs from
``u_stats_banks.bank_write_data[94]`` to the scan input of
``read_register[94]``.

The ECO's power by group (``make power-breakdown``, an own check): clock
network 18.94 mW, registers 18.26 mW, combinational 5.62 mW, macros
2.39 mW, leakage 0.02 mW, 45.21 mW in all (run r17's ECO: 18.93, 18.26,
5.63, 2.39 and 45.22 mW). The frozen design's is run r17's
(``runs/release_r17.rst``, Power by group). ``make inserted-cells`` on the
frozen final database gives run r17's table (``runs/inserted_cells.rst``),
since the database is the same file.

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
   PASS banned_cells: none of 9 banned cells among 89022 instances
   frozen check: all passed
   pass   macros       8 frozen, 0 lost, 0 added
   pass   VDD          41538 frozen, 0 lost, 0 added
   pass   VSS          43034 frozen, 0 lost, 0 added
   PASS topmetal2                                    (ECO GDS)
   PASS tree_depth: build/gain_optimizer_eco/6_final.v
   PASS power_breakdown: 224,957 instances, 45.212 mW as the sign-off gives it

make ended with status 0 for each configuration (frozen at 09:30:12, ECO
at 09:57:20).

Release sign-off
----------------

The release bars ran in the first clone after the ``--record`` runs, one
configuration after the other, with ``make -o`` on both final GDS files so
that make rebuilt no stage; views were written again and equalled the
committed ones.

The frozen half, ``make -o build/gain_optimizer/6_final.gds -o
build/gain_optimizer_eco/6_final.gds signoff-frozen SIGNOFF_MODE=--release
THREADS=7``, ran from 09:30:56 with the checkout at 636042b, whose frozen
views, frozen configuration and frozen record rows are those of the release
commit 221557c (which changed only the ECO's views, configuration and
rows). It ended with status 0 at 10:07:41, beside the end of the ECO's
``--record`` run:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1146 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gain_optimizer: 31 passed; not applicable: frozen, levels, faults

The ECO half, the same command with ``signoff-eco``, ran from 10:09:14 with
the checkout at 221557c. It ended with status 0 at 10:44:05:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1368 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gain_optimizer-eco: 32 passed; not applicable: levels, faults

The record checks compare every figure with ``runs/signoff.csv`` of
221557c. Each half's own checks passed again, each bad-input run failing
as it must.

Hand-off views
--------------

``make signoff-frozen`` and ``make signoff-eco`` wrote the views of both
configurations from their final databases (``make views``, ``make
views-eco``), one OpenROAD session per mode and corner, and ``make
views-commit`` copied the LEF abstracts and the six Liberty models of each
under ``views/`` (221557c). The frozen design's LEF and Liberty models equal the committed ones of run r17 byte for byte, so ``views/frozen`` is unchanged; the ECO's replace run r15's under ``views/eco``. Both LEF abstracts
equal release 1.1's byte for byte. Both configurations compare the
committed views with the built ones (``[[rebuilt]]``, LEF and Liberty).

.. list-table:: Files of run r18 not committed
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - frozen ``6_final.gds``
     - 127,083,274
     - 8013dad5b7a0deceb2dbcd4176b1025e430fa28240e286d9e520962600c41f61
   * - frozen ``6_final.v``
     - 13,902,771
     - 4f0b2f1555a5b61d9ad0461dd776fcdae9c9e323d32bc41a80b627ad6af31157
   * - frozen ``6_final.spef``
     - 100,342,034
     - e255a5e1526568a8307d1239aa2f0f68e98269098fd7f67e2f86d1affb216e8e
   * - ECO ``6_final.gds``
     - 127,303,878
     - c5891ed4818464e2cca404a7309c3a8e399cb9dc4b14eabbca54d849733e5099
   * - ECO ``6_final.v``
     - 13,905,751
     - 86fb47c26cb13b51e6542571ce317c34a7a4079b73ef91d601e1d18973bae4e2
   * - ECO ``6_final.spef``
     - 100,565,344
     - 7a82672f2fecebe61b13c083cd4b376cc7d3c5c844f4366813d757b9016d28d1

A GDS or SPEF written by the flow carries its writing time, so the frozen
GDS and SPEF hashes differ from run r17's while the netlist's is the same.

Left open and not run
---------------------

* Run r18 is not one uninterrupted ``make signoff`` at the release commit
  from an empty build folder (see How the run was made). Such a run has not
  been made since run r17.
* The new step's margin is 5%: pins between 90% and 95% of a limit stay as
  they are. The worst capacitance pin of the ECO at sign-off is
  ``u_stats_banks.read_register[97]`` Q at 284.9 fF against 300.
* The step buffers on the round's timing view, where a net that the round
  has just buffered keeps its old parasitics until the next extraction; a
  buffer so placed is only judged by the next round or by sign-off.
* 215 repair buffers remain in the high-fanout class; their causes were
  not analysed.
* The core-to-fit hold class stays at 97 cells (parameter copies on the fit
  domain's free branch); no change has been made for it.
