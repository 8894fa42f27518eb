Gain optimizer interface
========================

The block has one AXI4-Stream input and one AXI4-Stream output, neither with
tready: the acquisition line rate can't stall, so every beat offered is taken
and every beat produced is delivered. Configuration travels in-band on the
input, and a status packet travels in-band on the output between frames.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 7 14 48

   * - Port
     - Dir
     - Width
     - Edge
     - Timed by
     - Meaning
   * - s_axis_tdata
     - in
     - 32
     - west
     - core_clk
     - Two samples, [15:0] the shallower (even depth), or a configuration word
   * - s_axis_tvalid
     - in
     - 1
     - west
     - core_clk
     - Beat valid
   * - s_axis_tuser
     - in
     - 3
     - west
     - core_clk
     - [0] start of frame, [1] start of line, [2] configuration beat
   * - s_axis_tlast
     - in
     - 1
     - west
     - core_clk
     - Last beat of a line or of a configuration packet
   * - m_axis_tdata
     - out
     - 48
     - east
     - core_clk
     - Samples in [19:0] and [43:24], other bits zero, or a status word
   * - m_axis_tvalid
     - out
     - 1
     - east
     - core_clk
     - Beat valid
   * - m_axis_tuser
     - out
     - 3
     - east
     - core_clk
     - [0] start of frame, [1] start of line, [2] status beat
   * - m_axis_tlast
     - out
     - 1
     - east
     - core_clk
     - Last beat of a line or of the status packet
   * - core_clk
     - in
     - 1
     - south
     -
     - Core clock, 137.5 MHz
   * - scan_clk
     - in
     - 1
     - south
     -
     - Scan shift clock, 25 MHz
   * - rst_n
     - in
     - 1
     - south
     - asynchronous
     - Reset, active low
   * - test_mode
     - in
     - 1
     - south
     - static
     - Selects scan_clk and bypasses the reset synchronizer
   * - scan_enable
     - in
     - 1
     - south
     - scan_clk
     - Shift enable, also opens every clock gate
   * - scan_in
     - in
     - 8
     - south
     - scan_clk
     - Chain inputs
   * - scan_out
     - out
     - 8
     - south
     - scan_clk
     - Chain outputs

Port budgets in func are 2.9 ns input and 3.3 ns output delay against the mean
clock arrival at the port registers, with an ``sg13g2_buf_4`` driver and a
20 fF load. Shift uses 40% and 45% of the scan_clk period.

Every input is captured by a register at the port, and every output comes
from a register. While m_axis_tvalid is low, m_axis_tdata, m_axis_tuser and
m_axis_tlast are zero.

Input stream
------------

A beat is taken at a rising edge of core_clk when s_axis_tvalid is high. A beat
with tuser[2] set is a configuration beat. Every other beat is a sample beat,
and its flags and the frame checks of the specification (*Line and frame
checks*) decide whether it is forwarded.

A line is Ns/2 beats, the first with start of line and the last with tlast.
The first beat of a frame carries start of frame. The input must leave at
least four cycles without a sample beat between the last beat of a frame and
the next start of frame, or the status packet of that frame is lost.

Output stream
-------------

Each forwarded sample beat leaves exactly 10 cycles after it was taken, with
the two scaled samples in [19:0] and [43:24], and tuser[1:0] and tlast copied
from the input beat. tuser[2] is 0. When start of frame is set on the input,
output tuser[1] is set too.

Configuration packet
--------------------

A configuration packet is exactly four configuration beats, the last with
tlast. Configuration beats may come at any time, also in the middle of a line,
and take no part in line or frame counting.

.. list-table:: Configuration packet
   :header-rows: 1
   :widths: 8 10 22 14 46

   * - Beat
     - Bits
     - Field
     - Reset value
     - Rule
   * - 0
     - [10:0]
     - Samples per line, Ns
     - 1024
     - Multiple of 64, 512 to 1024
   * - 0
     - [24:16]
     - Lines per frame, Nl
     - 256
     - Multiple of 8, 64 to 256
   * - 1
     - [15:0]
     - Noise floor (tile mean)
     - 32
     - Any
   * - 1
     - [23:16]
     - Speckle band low, lo (1/128)
     - 16
     - Any
   * - 1
     - [31:24]
     - Speckle band high, hi (1/128)
     - 80
     - Any
   * - 2
     - [15:0]
     - Regularization weight, lambda (unsigned Q8.8)
     - 1024
     - Clamped to LAMBDA_MIN to LAMBDA_MAX (512 to 4096)
   * - 2
     - [25:16]
     - Minimum tissue tiles
     - 16
     - Raised to 1 if 0
   * - 3
     - [15:0]
     - Target level (signed Q5.10)
     - 12288 (12.0)
     - Any

Other bits are ignored. The input stage counts configuration beats from reset
or from the last configuration beat with tlast. A configuration beat with tlast
commits the packet to the shadow registers when it is the fourth such beat and
Ns and Nl are valid. Otherwise the packet is rejected and counted, and the
shadow registers keep their values. A packet that lost its first beats to a
reset is therefore rejected, as is one that was cut and continued by another.

The shadow registers become active at the next start of frame, and that start
of frame already uses them.

Status packet
-------------

After a frame ends (normally, or by the start of line after its last line) the
output stage sends a status packet of four beats, with tuser[2] set, tuser[1:0]
clear and tlast on the fourth. The first status beat leaves 11 cycles after the
frame's last beat was taken. The packet occupies the four output cycles right after the
frame's last forwarded beat (or, for a frame ended by a start of line, the
four cycles after the one in which that beat would have left). If a sample
beat is due in any of those cycles, the packet is dropped and the lost-packet
count is raised. A frame that is cut short by a start of frame gets no packet.
Counts marked "since the last packet" are cleared when a packet is sent, and
keep counting when one is dropped. A packet takes in every beat taken up to 4
cycles after the frame's end (the edge that took its last beat, or the start of
line that ended it). A later beat counts toward the next packet.

.. list-table:: Status packet
   :header-rows: 1
   :widths: 8 10 82

   * - Beat
     - Bits
     - Field
   * - 0
     - [15:0]
     - Frame number of the frame that ended (the first frame after reset is 0,
       and every start of frame, a cut one included, takes the next number
       modulo 65,536)
   * - 0
     - [24:16]
     - Lines seen in that frame
   * - 0
     - [32]
     - Frame complete as of that cycle (a later stray beat can still withdraw it)
   * - 0
     - [33]
     - Short line seen
   * - 0
     - [34]
     - Long line seen
   * - 0
     - [35]
     - tlast error seen
   * - 0
     - [36]
     - The frame used fitted gains
   * - 1
     - [15:0]
     - Stray beats dropped since the last packet (saturating)
   * - 1
     - [23:16]
     - Frames cut short by a start of frame since the last packet (saturating)
   * - 1
     - [31:24]
     - Status packets lost since the last packet (saturating)
   * - 1
     - [39:32]
     - Configuration packets rejected since the last packet (saturating)
   * - 1
     - [47:40]
     - Configuration packets committed since the last packet (saturating)
   * - 2
     - [15:0]
     - Frame number of the last fit that ended
   * - 2
     - [17:16]
     - Its outcome: 0 no fit yet, 1 gains written, 2 skipped for too few
       tissue tiles, 3 skipped for a pivot below the floor
   * - 2
     - [27:18]
     - Its tissue tile count N
   * - 2
     - [37:28]
     - Its anechoic tile count
   * - 3
     - [15:0]
     - Its length in core cycles, from the end of the fitted frame to the last
       gain-table write or to the skip (saturating)
   * - 3
     - [20:16]
     - Its first pivot below the floor (outcome 3), else 0

All other bits are zero. Until the first fit after reset ends, beats 2 and 3
are zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Configuration commit and start of frame
     - They are different beats. A packet committed by a beat before the start
       of frame applies to that frame; one committed later applies from the
       next start of frame.
   * - Configuration beats inside a line
     - Taken as configuration. The line continues with the next sample beat,
       and no output slot is used.
   * - Status packet and sample beats
     - Samples are never delayed. The packet goes in the four cycles after the
       frame's end or is dropped and counted.
   * - Statistics set swap and tile writes in flight
     - Each line segment carries its set select, so the last writes of a frame
       land in its own set after the swap. The fit starts after them.
   * - Start of frame after an incomplete frame
     - No swap: the new frame refills the same set, and a running fit keeps
       its set and parameters.
   * - Gain-table swap and end of a fit
     - The tables swap at a start of frame only if the fit's last table write
       happened in an earlier cycle. Otherwise they swap at the next start of
       frame. With L the fit's reported length, a start of frame taken L + 2 or
       more cycles after the fitted frame's end swaps the tables, and an earlier
       one does not.
   * - Fit writes and apply reads
     - Different buffers, so the order is free.
   * - Reset during a fit, a packet or a frame
     - Everything in flight is dropped. The gain tables are marked empty.
