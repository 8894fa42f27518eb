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

Kit-update ECO, trial on run r08
================================

The second trial ran ``make -o build/gain_optimizer/6_final.gds
signoff-eco THREADS=6`` at commit d3352e9, on a copy of run r08's build
folder: the five rounds, the finish, and ``signoff run
signoff/gain_optimizer_eco.toml -j 6 -v``. Run r08 is not the frozen design
of record either (run r09 is), so this too is a test of the ECO's stages.
Its rounds took 104 minutes at six threads beside run r09.

.. list-table:: Rounds (the flow's own extraction with the kit update's rules at sign-off's scale, read before each round)
   :header-rows: 1

   * - Round
     - Before
     - Repair
     - Nets routed again
   * - 7_1 setup, func, slow
     - setup -0.04 ns, TNS -0.09
     - the two late fit_clk port registers moved up their branch; slew,
       capacitance and setup repair
     - 237
   * - 7_2 hold, func, fast
     - hold -0.08 ns
     - hold repair to the 0.08 ns margin
     - 20
   * - 7_3 hold, shift, fast
     - hold +0.04 ns
     - none
     - 0
   * - 7_4 setup, func, slow
     - setup -0.02 ns
     - 3 buffers in 68 nets, 5 resized, 6 pin swaps
     - 29
   * - 7_5 hold, func, fast
     - hold +0.04 ns
     - none
     - 0

Its sign-off ended SIGNOFF FAIL with 30 checks passed, on the record check
alone (``runs/signoff.csv had no row for gain_optimizer-eco``): setup +0.521
ns at slow, hold +0.036 ns at fast, port skew, DRC, LVS, frozen logic, pins
and outline, IR drop 0.092% and power 58.59 mW passed; 39 cells added, 48
resized, 435 nets routed again against r08.

Reading that run showed a fault of the ECO's configuration: the
kit update's extraction rules were named for all three corners, and
sign-off reads a project's own rules as they are, without the x1.12 and
x0.88 that it applies to the kit's nominal rules at slow and fast. The run
therefore read 1,078.6 pF of wire at every corner, against the frozen
design's 1,100.4 at slow, and its slow-corner setup figure is optimistic.
After the trial, ``eco/kit_update.py`` also writes the raised rules at x1.12
and x0.88, and the ECO configuration names them by corner (commit
fb546ca). The flow's own ECO timing had used the scaled figures throughout.
The ECO's sign-off now runs with ``--record``.

The trial's own ECO checks were not completed: the recursive make of
``own-checks-eco`` does not inherit ``-o``, found the frozen stamps changed
against r08's copy, and began the frozen ECO rounds again; it was stopped.
