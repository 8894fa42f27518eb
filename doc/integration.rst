Gain optimizer integration notes
================================

The block is delivered as a hard macro: GDS, LEF abstract, Liberty timing
models for the slow, typical and fast corners, the final netlist, its SPEF and
the two SDC files (``make views`` writes them to ``build/views``). It is one
flat level with eight SRAM macros inside.

Placement and pins
------------------

The outline is a 2:1 rectangle, long side east-west. The input stream and its
flags are on the west edge, facing the envelope detector, and the output
stream on the east edge, facing the log compressor. Clocks, reset and the
scan ports are on the south edge near the centre. Signal pins are on Metal2
and Metal3.

Supplies
--------

The block has two supplies, VDD (1.2 V nominal) and VSS. Its supply pins are
the vertical TopMetal1 straps, 4 um wide, alternating VDD and VSS every 30 um.
The SRAMs' array supply is joined to VDD inside the block. TopMetal2 carries
nothing of the block and belongs to the SoC.

The block's IR-drop figure assumes that the SoC feeds it only where its own
TopMetal2 straps cross the block's TopMetal1 straps: east-west straps of each
net every 200 um, VDD from 50 um and VSS from 150 um above the block's south
edge. A coarser SoC grid needs the drop judged again. The SoC's own drop down
to TopMetal2 adds to the block's, so the 3% limit is shared between the two
levels.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - core_clk
     - 137.5 MHz (7.27 ns) in func mode
   * - scan_clk
     - 25 MHz (40 ns) in shift mode only, with test_mode high
   * - rst_n
     - Asynchronous, active low, at least four core_clk cycles. Its release is
       timed to one core_clk period by set_max_delay.
   * - test_mode
     - Static: low in func, high in shift
   * - scan_enable
     - Low in func, high in shift

fit_clk is generated inside the block and needs nothing outside it.

Port timing
-----------

Inputs are budgeted 2.9 ns and outputs 3.3 ns against the mean clock arrival
at the block's port registers, with an ``sg13g2_buf_4`` driver and a 20 fF
load. In shift the budgets are 40% and 45% of the scan_clk period. The SoC's
clock tree must deliver core_clk to the block's clock pin so that the
registers that drive and receive these ports meet the same budgets.

Scan
----

Eight chains run from scan_in[i] to scan_out[i], balanced to 1,400 or 1,401
flip-flops, through both clock domains. In shift every clock gate is open and
the reset synchronizer is bypassed.

Stream protocol
---------------

The input may never be stalled and the output never stalls. The input must
leave at least four cycles without a sample beat between frames for the
status packet to be sent. The packet formats are in *Gain optimizer
interface*.
