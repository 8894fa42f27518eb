Fit constants
=============

The fit has four constants besides the knot count. The ridge (4096, or 1/16)
keeps the normal equations positive definite. The smallest regularization
weight, LAMBDA_MIN, keeps the knots that no depth row reaches under the control
of the second-difference penalty. The largest weight, LAMBDA_MAX, bounds the
precision lost in the fixed-point solve. The pivot floor, PIVOT_FLOOR, skips a
fit whose fixed-point solve has broken down. All were
derived with the reference model. ``python3 model/derive_constants.py`` prints
the weight and pivot figures, and ``python3 model/check_fit.py`` the accuracy
figures.

.. list-table:: Fit constants
   :header-rows: 1

   * - Name
     - Value
     - Basis
   * - LAMBDA_MIN
     - 512 (2.0)
     - Three times the smallest weight that gives smooth knot gains at Td = 8
       for every K from 12 to 24 (170)
   * - LAMBDA_MAX
     - 4096 (16.0)
     - Largest weight at which the fixed-point gains stay within 0.25 dB of a
       floating-point solve
   * - PIVOT_FLOOR
     - 8193 (0.125)
     - Smallest pivot whose Q.28 reciprocal fits a signed 32-bit word, below
       the smallest pivot that any frame can have (9,081.6)

Centring
--------

The ridge pulls every unknown toward zero. Without centring, zero is log
level 0, which is full gain, so the ridge bent the knots toward full gain in
proportion to the tissue level. A first version of the model without centring
needed a weight of 1,153 to 1,340 for smooth gains, extrapolated gains of deep
rows without tissue up to 38.7 dB wrong, and lost precision quickly above a
weight of 1,792. The fit now takes the logs relative to the mean tissue log mu
and adds mu back into the knot gains, so the ridge pulls toward the mean
level.

Smallest regularization weight
------------------------------

A depth row touches the two knots on either side of its centre. With Td = 8
and K = 24 the row centres lie 2.9 knots apart, so 8 of the 24 knots carry no
data at all, and each row fixes only one combination of its two knots. At
weight 0 the knot gains form a sawtooth.

The test frame has Td = 8, every tile tissue, and a tissue level of 12.0 at
the top falling 0.5 per depth row. The gains are smooth when the largest
second difference of the knot gains is at most 1 dB.

.. list-table:: Largest second difference of the knot gains (dB), Td = 8, Tc = 8 / 32
   :header-rows: 1

   * - K
     - Weight 0
     - Weight 256
     - Weight 512
     - Smallest smooth weight
   * - 12
     - 24.7 / 25.1
     - 0.25 / 0.24
     - 0.14 / 0.12
     - 56 / 56
   * - 16
     - 22.4 / 22.5
     - 0.59 / 0.60
     - 0.31 / 0.31
     - 144 / 148
   * - 20
     - 35.6 / 36.5
     - 0.67 / 0.69
     - 0.35 / 0.35
     - 167 / 170
   * - 24
     - 49.9 / 51.1
     - 0.65 / 0.66
     - 0.34 / 0.36
     - 154 / 158

A configured weight below LAMBDA_MIN is raised to it when the configuration
packet is committed, so a weight of 0 gives the smooth fit of the second
column.

Pivot floor
-----------

The reciprocal of a pivot, invD = floor(2\ :sup:`44` / D), is held as a
signed 32-bit Q.28 value. A pivot of 8192 or less would give a reciprocal of
2\ :sup:`31` or more, which wraps to a negative value, so PIVOT_FLOOR is
8193, the smallest pivot whose reciprocal fits. The divider forms the
reciprocal correctly for any pivot above 4096.

No frame comes near the floor. The data term of the normal equations and the
penalty are both positive semidefinite, so each pivot of a frame is at least
the matching pivot of the penalty and the ridge alone, and the pivots grow
with the weight. The pivots depend only on the tissue mask, the geometry, K
and the weight, not on the tile levels. The factorization runs from the
shallowest knot to the deepest, and the bound is smallest at the deepest knot.

.. list-table:: Smallest exact pivot of the penalty and the ridge alone, weight 512
   :header-rows: 1

   * - K
     - 12
     - 16
     - 20
     - 24
   * - Pivot
     - 9,081.6
     - 9,087.0
     - 9,090.2
     - 9,090.5

The fixed-point solve rounds each term on its own, so its pivots can fall a
few units below the exact ones. The smallest fixed-point pivot found, on a
frame with a single tissue tile, is 9,083. The floor lies 10.8% below the
bound. A pivot under it can only come from a fault in the arithmetic, and the
skip then keeps the previous gains. The pivot test is therefore never taken
on a valid frame, and no bench case reaches it.

Frames whose deepest rows hold no tissue approach the bound as more rows are
freed. The old floor of 16384 (four times the ridge) skipped them from one
free row at Td = 8 with K 16 or 24, from two at Td = 8 with K = 12, and from
two or three at Td = 16, so a probe that images to its depth limit was never
fitted after reset.

.. list-table:: Smallest pivot (thousands) with the deepest n rows free of tissue, weight 512
   :header-rows: 1

   * - K, Td, Tc
     - n = 0
     - 1
     - 2
     - 3
     - 4
   * - 16, 8, 8
     - 85.9
     - 14.6
     - 9.6
     - 9.2
     - 9.2
   * - 16, 16, 32
     - 681.8
     - 77.7
     - 24.8
     - 13.7
     - 10.5
   * - 24, 8, 8
     - 44.4
     - 9.8
     - 9.2
     - 9.2
     - 9.1
   * - 24, 16, 32
     - 270.7
     - 25.9
     - 12.1
     - 9.5
     - 9.2

Knots without data
------------------

Below the deepest tissue row the knots follow the penalty's straight-line
continuation of the fitted level, drawn back toward the mean tissue level by
the ridge. Near the data the penalty dominates and the gain carries on with
the trend of the tissue rows. Further down the ridge takes over and the gain
levels off toward the gain of the mean tissue level. A larger weight carries
the trend further.

This was chosen over holding the gain of the deepest tissue row for three
reasons. It is what the second-difference penalty is in the fit for, and the
depth gain stays smooth across the deepest tissue row. It needs no logic
beyond the solve, whereas a hold needs the deepest tissue row of each frame
found and its gain copied into the deeper knots, which is new logic in the
fit sequencer and the table writer. And the ridge already bounds the
continuation, so the gain below the tissue does not run away. The cost is
that noise below the penetration depth is raised by the continued trend. On
the frames of the accuracy check, whose tissue falls by up to 3.6 dB a depth
row, the depth gain below the deepest tissue row rises at most 2.7 dB above
the gain at that row's centre at LAMBDA_MIN and at most 11.3 dB at
LAMBDA_MAX (next section).

Arithmetic accuracy
-------------------

``python3 model/check_fit.py`` compares the knot and column gains of the
fixed-point fit with a floating-point solve of the same centred problem. Its
bound is 0.25 dB, a quarter of the knot-to-knot step that the smoothness
criterion allows, and this is the accuracy that the fixed-point fit must
reach. The check also fails when a frame is skipped. The figures below are
from that command at PIVOT_FLOOR = 8193, which passes. A wrong ridge
(``--ridge 8192``) makes it fail with 7.4 dB, and the old floor
(``--pivot-floor 16384``) makes it fail by skipping 38 to 85 of every 88
frames with free rows.

The first set of frames has Td 8, 12 and 16, Tc 8, 20 and 32, K 12, 16 and 24,
and flat, sloped and patched tissue, 81 frames for each weight.

.. list-table:: Largest gain error of the fixed-point fit (dB)
   :header-rows: 1

   * - Weight
     - Knot gain
     - Column gain
   * - 512
     - 0.026
     - 0.007
   * - 1024
     - 0.052
     - 0.007
   * - 2048
     - 0.089
     - 0.007
   * - 4096
     - 0.127
     - 0.007

The second set has the deepest 1 to Td-1 rows free of tissue (anechoic or
noise), at Td 8 and 16 and Tc 8 and 32, with flat and sloped tissue above, 88
frames for each K and weight. Every frame is fitted and every error is
within the bound. The rise is the largest depth gain below the deepest tissue
row over the gain at that row's centre.

.. list-table:: Frames with the deepest rows free of tissue: largest error and rise (dB), smallest pivot
   :header-rows: 1

   * - K
     - Weight
     - Knot gain
     - Column gain
     - Rise
     - Pivot
   * - 12
     - 512
     - 0.048
     - 0.006
     - 2.7
     - 9,111
   * - 12
     - 1024
     - 0.069
     - 0.006
     - 4.0
     - 10,466
   * - 12
     - 2048
     - 0.077
     - 0.006
     - 8.4
     - 11,994
   * - 12
     - 4096
     - 0.137
     - 0.006
     - 11.3
     - 13,365
   * - 16
     - 512
     - 0.030
     - 0.006
     - 2.3
     - 9,084
   * - 16
     - 4096
     - 0.083
     - 0.007
     - 6.2
     - 13,819
   * - 24
     - 512
     - 0.033
     - 0.006
     - 1.0
     - 9,086
   * - 24
     - 4096
     - 0.098
     - 0.007
     - 2.7
     - 13,638

The rows for K 16 and 24 at weights 1024 and 2048 lie between those shown.
