First placement
===============

Cause
-----

The first global placement of the real RTL (flat ABC mapping) showed a slow
corner WNS of -8.4 ns. The tile writer's 39-bit three-operand add
(``u_tile_writer.merge_squares``) had become a ripple-carry chain of 47 cells
and 11.2 ns. Flat ABC ran area recovery up to the depth of the slowest path of
the whole design, which its wire-load estimate put near the unbuffered
high-fanout nets, so every shorter path was mapped for area. ``map -D`` had no
effect.

Fix
---

Booth multipliers, Kogge-Stone carries and one ABC run per unit before the
design is flattened. The same adder path is then 26 cells. The cost is
76,024 cells and 1.11 mm2, against 61,173 and 1.01 mm2 from the flat mapping
of the same RTL.

Result (run r03)
----------------

Die 2,744.28 x 1,372.14 um (core 2,691.36 x 1,349.46 um), 52.02% at the
floorplan, eight scan chains of 1,400 and 1,401 flip-flops (11,202 scan
flip-flops).

.. code-block:: text

   Iter  | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
      0* |       0 |       0 |        0 | ... |   -8.315 |     -521.1 |    -1692.7 |  1456
   final |      45 |     750 |      437 | ... |   -0.337 |       -1.8 |       -1.6 |    10
   Design area 1982444 um^2 55% utilization.

.. list-table:: Slow corner, ideal clocks, scan flip-flops, clock gates, OCV and uncertainty
   :header-rows: 1

   * - Group
     - Before repair (ns)
     - After repair (ns)
     - Worst endpoint after repair
   * - core_clk
     - -1.56
     - -0.06
     - u_apply_lane1.shifted[20]
   * - fit_clk
     - -8.31
     - -0.34
     - u_fit_domain.u_segmenter.band[57]
   * - reset recovery
     - -1.10
     - +0.08
     - fit sequencer registers

This meets the placement target of the first pass (within 5% of each
period). The repair needed 750 resized cells on paths that the RTL makes
long: the apply partial products, the tile writer merge, the divider inputs
behind the multiply-accumulate result, and the segmenter's speckle band
multiply, which starts from core-domain parameter registers and so has one
core period. Those paths are being shortened in the RTL before freeze.

.. image:: place.png
