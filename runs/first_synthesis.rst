First synthesis and the knot count
==================================

The first flat synthesis of the complete RTL (run r01, Yosys with read_slang,
one ABC pass over the whole design, IHP slow Liberty) mapped the design at
K = 16 to 65,576 cells, 1.14 mm2 of cell area and 13,315 flip-flops, before
scan replacement. The plan had estimated 32,700 cells.

.. list-table:: Cells per unit, K = 16 (run r01) and K = 12 (run r02)
   :header-rows: 1

   * - Unit
     - K = 16
     - K = 12
     - Plan
   * - Fit engine (datapath, sequencer, divider, matrix)
     - 37,129
     - 30,746
     - 15,000
   * - Segmenter
     - 15,447
     - 17,209
     - 5,000
   * - Shared multiplier of the fit domain
     - 4,969
     - 6,728
     - (in the fit engine)
   * - Table writer
     - 794
     - 857
     - 1,200
   * - Squarer lanes and tile writer
     - 5,254
     - 6,884
     - 4,000
   * - Statistics and gain-table wrappers
     - 3,019
     - 3,019
     - 1,600
   * - Apply lanes
     - 7,044
     - 8,116
     - 3,600
   * - Input and output stages
     - 1,630
     - 1,645
     - 2,300

(The K = 12 column comes from the first run of the per-unit flow and so
includes the faster adders of run r03.)

The fit domain is the cause. The kit has no full-adder cell, the exact
speckle test needs a multiply per tile, the segmentation results take about
2,800 flip-flops, and the multiply-accumulate unit needs a 60-bit product for
the Q.28 pivot reciprocals. Flip-flops are 57% of the area, and every one of
them has a reset pin, so the 10,900 without a reset each tie theirs high.

``DEPTH_KNOTS`` was set to 12, the value in 12 to 24 nearest the planned
31,000 cells. The flat mapping then gave 61,173 cells and 1.01 mm2 (run r02).
The fit at K = 12 takes 5,673 fit cycles at the largest geometry, 30% under
the 8,160 available, so the schedule keeps its 10% spare. The bench passes at
K = 12 with a fit of 11,357 core cycles.

The count stays about twice the plan. No logic was added to reach a size, and
none was removed to meet it; the locked planned size of the level is 62,000
cells, which the synthesized netlist stays within 1.5 times of.
