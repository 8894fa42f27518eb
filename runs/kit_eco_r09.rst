Run r09e: the kit-update ECO of record
======================================

Run r09e takes the kit update by ECO on run r09's final database, the frozen
design of record. It ran ``make -o build/gain_optimizer/6_final.gds kit-eco
THREADS=8`` at commit fb546ca, in a checkout whose build folder links to
r09's frozen build, from 20:18 to 21:19 (61 minutes at eight threads, beside
r09's own sign-off). ``-o`` keeps make from rebuilding the frozen stages:
fb546ca's ECO script differs from d3352e9's, so their stamp changed, and the
ECO must start from the frozen database as signed off. The ECO's own checks
and views were then run with ``-o`` on both final databases, and
``signoff run signoff/gain_optimizer_eco.toml -j 8 -v --record``.

The update, from ``make kit-update``: nine banned cells (the tri-state
buffers and inverters, dlygate4sd1_1 and dlygate4sd2_1, and the scan
flip-flop with asynchronous set and reset), wire capacitance raised 10% on
Metal1 to Metal5 and 6% on TopMetal1 in the placement RC and in the
extraction rules, which are written for each corner at sign-off's x1.12 and
x0.88 as well.

Start
-----

The start removed r09's fill shapes and swapped no cell, because r09 holds
no banned cell. Its 2,637 hold cells are all dlygate4sd3_1, which the
update keeps: hold repair after the tree and in the rounds picks
dlygate4sd3_1 alone, so the withdrawn delay gates have no instance to
replace, and the planned replacement of hold cells had nothing to act on.

Rounds
------

Each round reads the flow's own extraction of its input, with the update's
rules at sign-off's scale for its corner, before it repairs.

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Repair
     - Nets routed again
     - Ended
   * - 7_1 setup, func, slow
     - setup -0.04 ns, TNS -0.09
     - 26 buffers in 92 nets and 26 resized (slew, capacitance), 17
       resized and 10 pin swaps for setup (17 of them registers fixed at
       macro pins); 22 antenna diodes
     - 234
     - 20:50
   * - 7_2 hold, func, fast
     - hold +0.04 ns
     - 9 endpoints under the 0.08 ns margin
     - 14
     - 21:02
   * - 7_3 hold, shift, fast
     - hold +0.04 ns
     - none; the round kept its input
     - 0
     - 21:04
   * - 7_4 setup, func, slow
     - setup -0.04 ns, TNS -0.04
     - 2 buffers in 67 nets, 5 resized and 6 pin swaps for setup
     - 27
     - 21:16
   * - 7_5 hold, func, fast
     - hold +0.04 ns
     - none; the round kept its input
     - 0
     - 21:18

The two rounds that changed nothing took under a minute each, where the
same rounds of the r08 trial routed the whole design again for 12 to 15
minutes.

Sign-off
--------

``signoff run signoff/gain_optimizer_eco.toml -j 8 -v --record`` ended
SIGNOFF PASS with 30 checks in 47 minutes. It read the update's rules at
1,208.1 pF of wire at slow, 1,078.6 at typical and 949.2 at fast, against
the frozen design's 1,100.4, 982.5 and 864.6. Excerpts:

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.18323 ns (at least 0), u_tile_writer.add_squares[1]$_DFF_/Q to u_stats_banks.bank_write_data[191]$_DFF_/D
   pass hold/func/fast_1p32V_m40C: 0.036776 ns (at least 0)
   pass hold/shift/fast_1p32V_m40C: 0.036772 ns (at least 0)
   pass port_skew/func/slow_1p08V_125C/fit_clk: 0.30222 ns (at most 0.5); 0 of 8 port registers over
   pass port_skew/func/slow_1p08V_125C/core_clk: 0.17229 ns (at most 0.5); 0 of 100 port registers over
   pass slew/func/slow_1p08V_125C: 0 pins over; worst u_stats_banks.u_bank0.u_macro/A_DIN[63] 0.3348 ns (at most 0.5952)
   pass logic: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass total: 58.6 mW on the run case=workload, mode func, corner typ_1p20V_25C
   pass drop/VDD: 0.09225 % (at most 3)
   pass deck: ran 862 KLayout rules
   SIGNOFF PASS gain_optimizer-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Against r09, sign-off counts 35 cells added, none removed, 48 resized, 33
moved and 427 nets routed again. Setup lost 0.093 ns and hold 0.006 ns to
the update. Its record is in ``runs/signoff.csv`` under
gain_optimizer-eco (commit 55f99ca).

With that record committed, ``signoff run signoff/gain_optimizer_eco.toml
-j 8 -v --release`` on the same layout, at commit 55f99ca, ended SIGNOFF
PASS in 16.7 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 846 s
           pass deck: ran 590 KLayout rules
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gain_optimizer-eco: 31 passed; not applicable: rebuilt, levels, faults

Own checks
----------

.. code-block:: text

   PASS banned_cells: none of 9 banned cells among 90062 instances
   pass   macros       8 frozen, 0 lost, 0 added
   pass   VDD          41538 frozen, 0 lost, 0 added
   pass   VSS          43034 frozen, 0 lost, 0 added

Each was seen to fail on its bad input in the same session (a planted
tri-state buffer; a macro moved by 10 um). The views of the ECO were
written by ``make views-eco`` with ``-o`` on both final databases (3.5
minutes at two threads).
