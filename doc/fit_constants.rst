Fit constants
=============

The fit has four constants besides the knot count. The ridge (4096, or 1/16)
keeps the normal equations positive definite. The smallest regularization
weight, LAMBDA_MIN, keeps the knots that no depth row reaches under the control
of the second-difference penalty. The largest weight, LAMBDA_MAX, bounds the
precision lost in the fixed-point solve. The pivot floor, PIVOT_FLOOR, skips a
fit whose deepest knots are held by the penalty and the ridge alone. All were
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
     - 16384 (0.25)
     - Four times the ridge, above the pivots of knots held by the penalty and
       the ridge (about 9,100) and below the smallest pivot of a frame with
       tissue across its deepest row (31,910)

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

The pivots depend only on the tissue mask, the geometry, K and the weight, not
on the tile levels. They are smallest at the smallest weight. The
factorization runs from the shallowest knot to the deepest, so the last pivot
measures how firmly the deepest knot is tied to the data.

.. list-table:: Smallest pivot at weight 512
   :header-rows: 1

   * - K
     - Every tile tissue (all Td and Tc)
     - Two rows, one the deepest
     - One row, not the deepest (smallest)
     - The deepest row only
   * - 12
     - 157,205
     - 110,482
     - 57,813
     - 111,673
   * - 16
     - 85,936
     - 61,685
     - 35,561
     - 62,077
   * - 24
     - 44,447
     - 31,910
     - 16,559
     - 32,024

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

A fit is therefore skipped when the deepest depth rows hold no tissue: from
one row at Td = 8 (K 16 and 24) to three rows at Td = 16. The previous gains
then stay. This is a limitation of the design, since deep rows below the noise
floor are common in practice. A lower floor (8192) would accept those frames,
whose extrapolated gains the centred fit keeps near the level of the deepest
tissue rows, but would leave the pivot test without any frame that trips it.
A single row of tissue that is not the deepest passes the test (at least
16,559).

Arithmetic accuracy
-------------------

``python3 model/check_fit.py`` compares the knot and column gains of the
fixed-point fit with a floating-point solve of the same centred problem, on
frames of Td 8, 12 and 16, Tc 8, 20 and 32, K 12, 16 and 24, with flat, sloped
and patched tissue, leaving out those that the pivot floor skips. Its bound is
0.25 dB, a quarter of the knot-to-knot step that the smoothness criterion
allows. A wrong ridge (``--ridge 8192``) makes it fail with 6.4 dB.

.. list-table:: Largest gain error of the fixed-point fit (dB)
   :header-rows: 1

   * - Weight
     - Knot gain
     - Column gain
   * - 512
     - 0.021
     - 0.007
   * - 2048
     - 0.078
     - 0.007
   * - 4096
     - 0.127
     - 0.007
