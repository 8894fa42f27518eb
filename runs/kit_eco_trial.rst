Kit-update ECO, trial on run r07
================================

The kit-update ECO (``make kit-eco``) ran once to the end as a trial, from
run r07's final database, in a build folder of its own (``make -o
build/gain_optimizer/6_final.gds ECO_BUILD=build/kit_r07 THREADS=6
kit-eco``). Run r07 is not the frozen design of record (run r08 replaces
it), so this is a test of the ECO's stages and not the ECO of record. Its
first round ran the ECO script of commit 6c30e4f, and the later rounds the
one of commit 82b7d36, which times re-routed nets on the calibrated wire RC
raised by the kit update's capacitance per layer.

The start removed r07's 165,831 fill shapes and swapped no cell: r07 holds
none of the nine banned cells, and its 2,861 hold cells are all
dlygate4sd3_1, which the update keeps. Hold repair in the frozen flow
chooses dlygate4sd3_1 alone (the 2,503 hold cells after the tree in run
r08 too), so the two small delay gates that the update withdraws have no
instance to replace in either layout.

.. list-table:: Rounds (setup at slow from the flow's own extraction with the kit update's rules at x1.12, before each round)
   :header-rows: 1

   * - Round
     - WNS before (ns)
     - TNS before (ns)
     - Repair
     - Nets routed again
   * - 7_1 setup, func, slow
     - -1.21
     - -28.60
     - 57 buffers, 111 resized (17 of them registers fixed at macro pins)
     - 479
   * - 7_2 hold, func, fast
     - -0.42
     - -1.59
     - 6 hold buffers
     - 11
   * - 7_3 hold, shift, fast
     - -0.42
     - -1.59
     - none
     - 4
   * - 7_4 setup, func, slow
     - -0.42
     - -1.59
     - 35 buffers, 26 resized
     - 174
   * - 7_5 hold, func, fast
     - +0.05
     - 0
     - 4 hold buffers
     - 10

After the last round, the banned-cell check passed (``PASS banned_cells:
none of 9 banned cells among 89081 instances``), and the check of macros
and grid against r07's database passed (8 macros, 41,694 VDD and 42,878 VSS
shapes, none lost or added). Not run on the trial: ``signoff run
signoff/gain_optimizer_eco.toml``, and hold at fast on the extraction after
the last round.
