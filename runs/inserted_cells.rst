Inserted cells of releases 1.1 and 1.2
=======================================

Release 1.1's frozen layout (run r12, commit 6b51663) holds 73,194
synthesized cells and 11,147 cells that the flow inserted: 2,676 hold cells
and 8,471 repair buffers. The tables below are from ``make inserted-cells``
on its final database, which times the fast corner on the flow's extraction
in the functional mode with ``scan_enable`` free, as hold repair does, and
reads the clock tree database to give each hold path's slack before repair.
Every inserted cell was classified. Release 1.0's layout (run r10) holds
2,637 hold cells and 8,453 repair buffers, in the same classes.

Hold cells
----------

A hold cell is counted in the class of the endpoint with the least hold
slack among the loads of its chain.

.. list-table::
   :header-rows: 1

   * - Path class
     - Cells
     - Endpoints
     - Main units
   * - scan shift, into the scan inputs
     - 1,199
     - 1,055
     - u_fit_domain 1,000
   * - SRAM pins
     - 996
     - 492
     - u_stats_banks 613, u_gain_tables 383
   * - within fit_clk
     - 275
     - 109
     - u_fit_domain
   * - core_clk to fit_clk
     - 49
     - 49
     - u_fit_domain
   * - within core_clk
     - 36
     - 35
     - top level, u_tile_writer
   * - fit_clk to core_clk
     - 4
     - 2
     - u_gain_tables
   * - input and output ports
     - 117
     - 85
     - u_input_stage 64, ports 53
   * - total
     - 2,676
     - 1,827
     -

The repair after the tree inserted 2,538 of them. The ECO rounds added 84
in the functional hold round and 54 in the shift round, of which 53 are on
the paths to output ports that only shift mode times at its port budget.

Repair buffers
--------------

.. list-table::
   :header-rows: 1

   * - Net class
     - Buffers
     - Largest trees
   * - high fanout (over the kit's 8 loads)
     - 7,978
     - ``scan_enable`` 2,200 for 12,009 loads; the reset net ``_066860_`` 655 for 3,642 loads
   * - long wire (8 loads or fewer)
     - 318
     - u_stats_banks 125
   * - ports
     - 112
     - output ports 61, inputs 47
   * - timing repair (rebuffer)
     - 44
     -
   * - SRAM pins
     - 10
     -
   * - clock nets (port clock and clock slew steps)
     - 9
     -

The scan enable and the reset take 2,855 of the 7,978 high-fanout buffers.
The reset's tree is built of ``sg13g2_buf_2`` fanout buffers (run r11's
failing recovery path passed ten of them in a row), and it carries the worst
setup path of global route, the reset's recovery into fit_clk registers
(-0.10 ns there in run r12).

Cause of the largest class
--------------------------

The scan chains are stitched in placement order, so 9,532 of the 12,003
scan hops join flip-flops on different leaf nets of the tree. Most hold
cells sit on two kinds of hop.

* From an ungated flip-flop to one behind a clock gate of the fit domain:
  235 of 376 such hops carry hold cells (345 cells). At the fast corner the
  gated fit_clk flip-flops are clocked 1.289 ns after the source on average,
  the ungated ones 0.957 ns, so these paths start with 0.32 ns of skew
  against them (0.53 ns at most), so the tree is not balanced between the
  fit domain's gated subtrees and its free ones.
* From core_clk to fit_clk: 273 of 318 hops carry hold cells (359 cells),
  with 0.18 ns of skew on average.

A third group is not caused by skew. On 447 paths between two clock gates
the skew is 0.04 ns, and the mean slack before repair was 0.066 ns with the
SDC's derates (0.147 ns without), so the repair's 0.1 ns margin with the 5%
derates called for 449 cells. Shift mode reads the same slack within 5 ps on
1,050 of the 1,055 paths, so the cells are needed in both modes.

Two changes are expected to remove most of the class, and neither has been
tried: stitching each chain within one clock subtree, with a lockup latch
where a chain must cross, and balancing the fit domain's gated subtrees
against its free ones. Neither cause is a fault that the release must not
carry. Sign-off times every one of these paths, and hold passes at every
corner.

The SRAM pin class was counted but its cause was not analysed.

Release 1.2 against release 1.1
-------------------------------

``make inserted-cells`` on release 1.2's frozen final database (run r15),
timed as above, classifies every inserted cell: 729 hold cells, 5,956 repair
buffers and the planned reset and scan-enable trees (2,285 buffers), beside
75,022 logic cells. The 1.2 RTL, whose change is the idle fit gate and its
holds, has 1,828 logic cells more than release 1.1's 73,194.

.. list-table:: Hold cells by path class, final frozen layouts
   :header-rows: 1

   * - Path class
     - Release 1.1 (r12)
     - Release 1.2 (r15)
   * - scan shift, into the scan inputs
     - 1,199
     - 66
   * - SRAM pins
     - 996
     - 403
   * - within fit_clk
     - 275
     - 9
   * - core_clk to fit_clk
     - 49
     - 97
   * - within core_clk
     - 36
     - 70
   * - fit_clk to core_clk
     - 4
     - 1
   * - input and output ports
     - 117
     - 83
   * - total
     - 2,676
     - 729

Of release 1.2's hold cells, the repair after the tree inserted 639, the
first functional ECO round 87, the shift round 2 and the second functional
round 1. The scan-shift class fell with the chain order by clock domain and
gate, the SRAM class with the SRAMs' own branches of the tree (review row
R21), and the fit class with the fit gates' own branch (R15). The core to fit
class rose: the fit domain's parameter copies sit on its free branch, which
runs 0.18 ns after the swap-gated ``fit_config`` registers that load them at
fast after the tree (0.07 ns in r12).

.. list-table:: Repair buffers by net class, final frozen layouts
   :header-rows: 1

   * - Net class
     - Release 1.1 (r12)
     - Release 1.2 (r15)
   * - high fanout (over the kit's 8 loads)
     - 7,978, of which scan enable 2,200 and reset 655
     - 5,357
   * - planned reset and scan-enable trees
     - none
     - 2,285 (reset 532, scan enable 1,753)
   * - long wire (8 loads or fewer)
     - 318
     - 394
   * - ports
     - 112
     - 109
   * - timing repair (rebuffer)
     - 44
     - 61
   * - SRAM pins
     - 10
     - 10
   * - clock nets (port clock and clock slew steps)
     - 9
     - 25
   * - total, planned trees included
     - 8,471
     - 8,241

The planned trees take 2,285 buffers where release 1.1's repair took 2,855
for the same two nets. The other high-fanout trees did not shrink: the idle
holds added nets of their own (``fit_idle`` drives 720 loads through 135
buffers), and repair_design's trees take about a third more buffers than the
fanout limit needs (5,376 buffers on 1,241 nets at global route in run r14,
where one buffer for every seven loads past the eighth makes 4,027). Release
1.2 thus misses the target of 8,000 repair buffers by 241; building the
non-critical high-fanout nets as planned trees is the change that the count
points to, and it has not been made.

Planned trees of the other high-fanout nets
-------------------------------------------

The second attempt at the target builds every other net over the fanout
limit as a planned tree before repair_design (``flow/net_trees.tcl``, after
the reset and scan-enable trees in the global placement stage). A net of N
loads gets groups of at most eight neighbouring loads, each driven by a
buffer at its centre, level by level; at the last level the loads nearest the
driver stay on its net beside that level's buffers, so that a tree uses
close to ceil((N - 8) / 7) buffers. Clock nets, the reset and scan-enable
trees and nets with a port are left out. The trees are not dont_touch: later
repair sizes, moves and removes their buffers as it does its own. Each buffer
is the smallest of ``sg13g2_buf_2`` to ``sg13g2_buf_16`` whose drive
resistance times its load stays within the planned trees' slew target.

It was judged at global route in trial t16, from run r15's floorplan
database with seven threads, against run r15's global route (the same
stages, the same thread count):

.. list-table:: Trial t16 against run r15, at the end of global route
   :header-rows: 1

   * - Figure
     - Run r15
     - Trial t16
   * - nets over the fanout limit, other than reset and scan enable
     - 1,240 (repaired by repair_design)
     - 1,240 (planned trees)
   * - their buffers after global placement
     - 5,446 (repair_design)
     - 4,064 (trees; 4,009 at ceil((N - 8) / 7)) and 221 (repair_design)
   * - repair buffers and planned trees at global route
     - 8,171
     - 7,053 (704 repair, 2,285 reset and scan enable, 4,064 other trees)
   * - worst setup slack at global route, all corners (ns)
     - +0.13
     - +0.16
   * - worst hold slack at global route, all corners (ns)
     - -0.44
     - -0.52
   * - hold cells after the tree
     - 639
     - 623
   * - design area at global route (um2)
     - 2,190,360
     - 2,193,205
   * - global route overflow, wirelength (um)
     - 0, 7,934,061
     - 0, 7,968,240

The trees' buffers are larger than repair_design's (the same slew target
that sizes the reset and scan-enable trees for the kit update's raised
capacitance), so the area rose by 0.13% while the count fell by 1,118. Hold
at global route is repaired in the ECO rounds, as in run r15. The change
went into the flow at commit a273ac8, and run r17 takes it to sign-off.

Run r17 took the trees to sign-off (``runs/release_r17.rst``). ``make
inserted-cells`` on its frozen final database:

.. list-table:: Inserted cells of the final frozen layouts
   :header-rows: 1

   * - Class
     - Release 1.1 (r12)
     - Run r15
     - Run r17
   * - hold cells
     - 2,676
     - 729
     - 762
   * - of which scan shift
     - 1,199
     - 66
     - 70
   * - of which SRAM pins
     - 996
     - 403
     - 373
   * - of which within core_clk
     - 36
     - 70
     - 120
   * - of which core_clk to fit_clk
     - 49
     - 97
     - 97
   * - of which within fit_clk, fit_clk to core_clk, ports
     - 396
     - 93
     - 102
   * - repair buffers, high fanout
     - 7,978
     - 5,357
     - 215
   * - repair buffers, long wire, SRAM pins, timing, ports, clock nets
     - 493
     - 599
     - 605
   * - planned reset and scan-enable trees
     - none
     - 2,285
     - 2,285
   * - planned trees of the other high-fanout nets
     - none
     - none
     - 4,064
   * - repair buffers and planned trees
     - 8,471
     - 8,241
     - 7,169

The repair and planned-tree buffers meet the target of 8,000 with 831 to
spare. The trees' 4,064 buffers on 1,240 nets are 55 more than one buffer
for every seven loads past the eighth. Of the hold cells, the repair after
the tree inserted 623 and the ECO rounds 139; the class within core_clk rose
from 70 to 120 with the new placement, and every class stays far below
release 1.1's.

215 repair buffers are still in the high-fanout class, whose loads are
counted through buffers and include antenna diodes. ``make
high-fanout-buffers`` (``scripts/high_fanout_buffers.tcl``) lists each one
with its root net, its place in the tree and the first stage database that
holds it. On run r17's frozen final database, 213 of them sit on 170 nets
that ``flow/net_trees.tcl`` built as planned trees at global placement,
so the tree rule did not miss those nets.

.. list-table:: Repair buffers of the high-fanout class, run r17's frozen layout
   :header-rows: 1

   * - Cause
     - Buffers
     - First stage
   * - slew, capacitance and wire buffers between the root driver and the
       top of its planned tree
     - 195
     - global placement 118, global route 38, ECO setup rounds 39
   * - fanout buffers on tree nets of at most eight loads, taken past
       eight pins by antenna diodes
     - 18
     - global route and ECO setup rounds
   * - fanout buffers on a three-load net with nine antenna diodes
       (``u_gain_tables.depth_read_register[58]``)
     - 2
     - global route

The planned trees size each tree buffer for its own group but leave the
root driver's own net unchecked. That net joins a drive 1 or 2 cell, most
often a scan flip-flop's Q, to the top-level tree buffers spread over the
tree. The root nets that repair_design buffered at global placement span a
median half-perimeter of 1,390 um, against 404 um for all 1,240 trees.
Holding the root net to the tree's slew rule, by sizing the driver up or by
a tree buffer beside it, would plan these. The fanout buffers come from
repair_design counting antenna diodes as loads, which sign-off's fanout
check does not. Leaving one pin free on each tree net, as the reset and
scan-enable trees do, would avoid the 7 cases with a single diode over
eight loads. Neither change has been made.

Run r18, release 1.2 (``runs/release_r18.rst``), rebuilt run r17's frozen
final database byte for byte, so the table above is also release 1.2's.
