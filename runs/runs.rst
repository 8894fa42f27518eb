Runs
====

Each row is one run of the flow on the committed sources of the commit named.
Slack is at the slow corner with OCV and uncertainty; WNS and TNS are setup,
hold is the worst hold slack at the fast corner. Area is the standard-cell
area reported by the stage, macros excluded. A dash means the stage did not
measure the figure. ``runs/signoff.csv`` is written by ``signoff run
--record`` and holds the figures of run r24 (frozen design and kit-update
ECO) and of run r21's metal-only trial change; release 1.3's are those of
run r22 at commit 1f4e1e5, release 1.2's those of run r18 at commit
221557c.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - r01
     - 974807b
     - synthesis, K = 16
     - -
     - -
     - -
     - -
     - -
     - 1.14
     - first_synthesis.rst
   * - r02
     - 11fd8ad
     - synthesis, K = 12, flat mapping
     - -
     - -
     - -
     - -
     - -
     - 1.01
     - first_synthesis.rst
   * - r03
     - 11fd8ad
     - detailed placement, per-unit mapping
     - -0.34
     - -1.95
     - -
     - -
     - -
     - 1.37
     - first_placement.rst
   * - r04
     - 468ba56
     - global route
     - +0.048
     - 0.0
     - +0.051
     - 0
     - -
     - -
     - clock_tree.rst
   * - r05
     - 7b3e89b
     - detailed route, GDS, whole sign-off run
     - -0.995
     - -19.74
     - -0.035
     - 0
     - 0
     - -
     - first_signoff.rst
   * - r06
     - 9acff77 and working tree
     - two ECO rounds (probe), GDS, whole sign-off run
     - -0.540
     - -6.55
     - +0.045
     - 0
     - 0
     - 1.55
     - closure.rst
   * - r07
     - ffdc9df
     - three ECO rounds, GDS, whole sign-off run with --record
     - -0.334
     - -1.17
     - -0.003
     - 0
     - 0
     - 1.55
     - closure.rst
   * - r08
     - 4db1d9b, from a clean checkout
     - five ECO rounds, GDS, whole sign-off run with --record
     - +0.276
     - 0
     - -0.074
     - 0
     - 0
     - 1.58
     - closure_r08.rst
   * - r09
     - d3352e9, from a clean checkout and an empty build folder
     - five ECO rounds, GDS, whole sign-off run with --record
     - +0.277
     - 0
     - +0.043
     - 0
     - 0
     - 1.59
     - closure_r09.rst
   * - r09e
     - fb546ca, kit-update ECO from r09's final database
     - five ECO rounds under the kit update, GDS, whole sign-off run with
       --record, then --release
     - +0.183
     - 0
     - +0.037
     - 0
     - 0
     - 1.59
     - kit_eco_r09.rst
   * - r10
     - 6897935, from a clean checkout and an empty build folder
     - ``make -j2 signoff``: frozen design and kit-update ECO to GDS, whole
       sign-off run of each with --record, then --release (release 1.0)
     - +0.277 (ECO +0.183)
     - 0
     - +0.043 (ECO +0.037)
     - 0
     - 0
     - 1.59
     - release_r10.rst
   * - r11
     - 2b6df19 (the odd tile-column fix on release 1.0's flow), from a clean
       checkout and an empty build folder
     - five ECO rounds, GDS; frozen sign-off stopped with the session after
       slack failed on the reset's recovery (-0.026 ns)
     - -0.026
     - -0.186
     - +0.037
     - 0
     - 0
     - -
     - release_r12.rst (Run r11 failed)
   * - r12
     - 6b51663, from a clean checkout and an empty build folder
     - ``make -j2 signoff``: frozen design and kit-update ECO to GDS, six
       ECO rounds each, whole sign-off run of each with --record, then
       --release (release 1.1)
     - +0.316 (ECO +0.086)
     - 0
     - +0.054 (ECO +0.066)
     - 0
     - 0
     - 1.60
     - release_r12.rst
   * - r13
     - 621f827 (release 1.2 RTL and flow, first pass), then 20c6c8f, from a
       clean checkout; ECO rounds rerun with c219601 and 293725b
     - first ECO round; stopped by hand once r14 carried the fixes
     - -0.57
     - -
     - -0.23
     - -
     - 0
     - -
     - closure_r13.rst
   * - r14
     - 8d888c2, from a clean checkout and an empty build folder (``make -j2
       signoff``); ``flow/eco.tcl``, ``flow/open.tcl`` and ``flow/repair.tcl``
       of 293725b copied in before its ECO rounds
     - frozen design to GDS and its sign-off (plain, not --record), ECO
       rounds continued from the functional hold round in the next session;
       SIGNOFF FAIL on fanout and clock-pin slew
     - +0.310 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 0
     - 0
     - 1.58
     - closure_r13.rst
   * - r15
     - a13db62, from a clean checkout and an empty build folder (``make -j2
       signoff THREADS=7``); ECO scripts of fbae066 pulled in before its ECO
       rounds, which were stopped once and made again
     - ``make -j2 signoff``: frozen design and kit-update ECO to GDS, views
       of both, sign-off of both with --record, then --release
       (release 1.2)
     - +0.335 (ECO +0.245)
     - 0
     - +0.086 (ECO +0.082)
     - 0
     - 0
     - 1.58
     - release_r15.rst
   * - t16
     - ed53df3 with ``flow/net_trees.tcl`` (committed as a273ac8), from run
       r15's floorplan database
     - global route (trial of the planned net trees)
     - +0.16 (global route)
     - 0
     - -0.52 (global route, all corners)
     - 0
     - -
     - -
     - inserted_cells.rst
   * - r16
     - 7399b04, from a clean checkout and an empty build folder (``make -j2
       signoff THREADS=7``)
     - frozen design to GDS, equal to r15's but for the time of writing;
       stopped during sign-off and the ECO's fourth round
     - (r15's)
     - -
     - (r15's)
     - 0
     - -
     - 1.58
     - release_r17.rst
   * - r17
     - d2d0af9, from a clean checkout and an empty build folder (``make -j2
       signoff THREADS=7``)
     - ``make -j2 signoff``: frozen design and kit-update ECO to GDS, views
       of both, sign-off of both with --record; frozen SIGNOFF PASS and its
       --release half PASS, ECO SIGNOFF FAIL on one pin's capacitance
     - +0.264 (ECO +0.274)
     - 0
     - +0.085 (ECO +0.087)
     - 0
     - 0
     - 1.58
     - release_r17.rst
   * - r18
     - 636042b: run r17's stages up to detailed route, then the frozen ECO
       rounds and finish; the kit-update ECO in a second checkout from r17's
       frozen final database (``runs/release_r18.rst``)
     - frozen design equal to r17's byte for byte; kit-update ECO to GDS;
       views, sign-off with --record and own checks of both: SIGNOFF PASS
       and SIGNOFF PASS
     - +0.264 (ECO +0.303)
     - 0
     - +0.085 (ECO +0.087)
     - 0
     - 0
     - 1.58
     - release_r18.rst
   * - r19
     - 221557c, clean clone, empty build folder (``make -j2 signoff
       THREADS=7``)
     - frozen design and kit-update ECO to GDS, views, sign-off with
       --record and own checks of both: SIGNOFF PASS and SIGNOFF PASS, then
       both halves of the release bars PASS; every database and view equal
       to r18's
     - +0.264 (ECO +0.303)
     - 0
     - +0.085 (ECO +0.087)
     - 0
     - 0
     - 1.58
     - release_r19.rst
   * - r20
     - 9fd046d (working tree), trial of release 1.3's flow: spare and
       decoupling cells (``runs/trial_r20.rst``)
     - detailed route; the routed copy finished without the ECO rounds and
       signed off in part; a metal-only trial patch on that copy (frozen
       check 9 of 9); the ECO rounds not finished by this record
     - -0.43 (routed copy, sign-off)
     - -0.92 (routed copy, sign-off)
     - -0.32 (routed copy, before hold repair)
     - 0
     - 0 (router)
     - -
     - trial_r20.rst
   * - r21
     - c10b5ab, clean clone, empty build folder (``make -j2 signoff
       THREADS=12``), release 1.2's RTL
     - frozen design and kit-update ECO to GDS with spare and decoupling
       cells, views, sign-off with --record of both (frozen: 29 passed,
       rebuilt failed against release 1.2's Liberty; ECO, second start with
       r21's views: SIGNOFF PASS), metal-only trial change SIGNOFF PASS
     - +0.273 (ECO +0.251)
     - 0
     - +0.080 (ECO +0.081)
     - 0
     - 0
     - 1.64
     - build_r21.rst
   * - r22
     - a184dc0 to the clock tree, ba89506 (global route fix) to the frozen
       ECO rounds, 0dcd0a3 (wire repair stage) from there on; clean clone,
       empty build folder, five starts of ``make -j2 finish power-sources
       views kit-eco views-eco THREADS=12``
     - frozen design and kit-update ECO to GDS, views, sign-off with
       --record of both (frozen: SIGNOFF PASS, 30 checks; ECO: SIGNOFF PASS, 31 checks),
       release bars (frozen: SIGNOFF PASS, 31 checks; ECO: SIGNOFF PASS, 32 checks)
     - +0.259 (ECO +0.173)
     - 0
     - +0.081 (ECO +0.081)
     - 0
     - 0
     - 1.64
     - build_r22.rst
   * - r23
     - 7fc3cd7 (fit length count); clean clone, empty build folder, ``make
       -j2 signoff THREADS=12``
     - stopped by hand in detailed routing, after its placed database
       failed the floorplan check's spare reach (158.9 um against 150)
     - -
     - -
     - -
     - -
     - -
     - -
     - build_r24.rst
   * - r24
     - 5246578 (spare sites reach the signal pins); clean clone, empty
       build folder, ``make -j2 signoff THREADS=12``, then ``make kit-eco
       views-eco THREADS=12`` in the same folder
     - frozen design and kit-update ECO to GDS, views, sign-off with
       --record of both (frozen: SIGNOFF PASS, 30 checks; ECO: SIGNOFF PASS,
       31 checks), release bars (frozen: SIGNOFF PASS, 31 checks; ECO:
       SIGNOFF PASS, 32 checks)
     - +0.212 (ECO +0.129)
     - 0
     - +0.080 (ECO +0.081)
     - 0
     - 0
     - 1.64
     - build_r24.rst
