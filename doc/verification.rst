Gain optimizer verification
===========================

The block is verified against a bit-exact reference model. The model
(``model/``) computes, from a description of the input stream, every
forwarded beat, every gain table and every status packet. It writes each test
case as a command file in ``tests/cases/``. The self-checking testbench
(``tb/``) replays the commands cycle by cycle, generates the samples itself,
computes each expected output sample from the model's gain tables with its own
implementation of the apply arithmetic, and compares every output beat and its
cycle.

Sample generator
----------------

Both the model and the bench derive every sample from the frame's seed and its
tile map, so the command files hold no sample data. For depth z and line l
(all arithmetic modulo 2\ :sup:`32`):

.. code-block:: text

   x = seed ^ (l * 0x9E3779B1) ^ (z * 0x85EBCA77)
   x = x ^ (x >> 15)
   x = x * 0x2C1B3C6D
   x = x ^ (x >> 12)
   x = x * 0x297A2D39
   x = x ^ (x >> 15)
   t = map[min(z / 64, 15)][min(l / 8, 31)]
   sample = t[16] ? t[15:0] : (t[15:0] * (x >> 24)) >> 8

A map entry with bit 16 set gives a constant tile (variance zero, so noise).
Otherwise the samples are uniform on 0 to A, whose variance over squared mean
(about 0.33) lies in the default speckle band, so the tile is tissue unless
its mean is below the noise floor.

Command file
------------

A command file is read with ``$readmemh``: one 32-bit hexadecimal word per
line, and ``//`` comments. A command is an opcode in bits [31:24] with its
argument in [23:0], followed by its payload words. The bench holds rst_n low
for at least four cycles at power-on, and cycle 0 is the third rising edge of
core_clk after rst_n rises, the first that can capture a beat. Each command
that takes cycles drives the inputs for consecutive rising edges.

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 50

   * - Opcode
     - Name
     - Payload
     - Meaning
   * - 00
     - END
     - none
     - End of the case. The bench waits 64 cycles, checks that nothing is
       still expected, and passes.
   * - 01
     - IDLE
     - none
     - Argument n: n cycles with s_axis_tvalid low.
   * - 02
     - RESET
     - none
     - Argument n: rst_n low for n cycles with tvalid low. rst_n is high from
       the next cycle on.
   * - 03
     - MAP
     - seed, then 512 entries
     - Sets the seed and the tile map for the beats that follow. Entry d x 32
       + c is tile (d, c): [15:0] amplitude, [16] constant. Takes no cycle.
   * - 04
     - BEATS
     - two words
     - Argument n: n sample beats of one line, one per cycle. Word 1: [9:0]
       line l, [25:16] first beat index b (beat b+i carries depths 2(b+i) and
       2(b+i)+1), [26] start of frame on the first beat, [27] start of line on
       the first beat, [28] tlast on the last beat. Word 2: [0] the beats are
       forwarded, [15:8] the gain table that they use (0 for unity gain),
       [16] start of a throughput window, [17] end of it.
   * - 05
     - CONFIG
     - n data words
     - Argument [7:0] n beats, [8] tlast on the last beat: configuration
       beats, one per cycle.
   * - 06
     - TABLE
     - 1280 words
     - Argument t (1 to 255): defines gain table t, 1024 depth gains then 256
       line gains, each a signed 16-bit value in [15:0]. Takes no cycle.
   * - 07
     - STATUS
     - 17 words
     - Expects a status packet. Word 1: the cycle of its first beat at the
       output. Words 2 to 9: beats 0 to 3, each as [31:0] then [47:32].
       Words 10 to 17: the compare mask of each beat in the same layout (a bit
       set is compared). Takes no cycle.
   * - 08
     - MODE
     - none
     - Argument [0]: test_mode. The bench stops the clock in use in its low
       phase, sets test_mode while both clocks are low, and runs the cycles
       that follow on scan_clk (40 ns) when test_mode is high, or on
       core_clk otherwise. Takes no cycle.
   * - 09
     - LENGTH
     - two words
     - The smallest and largest fit length (status beat 3, [15:0]) that the
       packet of the STATUS command just before may report. Takes no cycle.

An expected status packet is placed in the file before the command whose
cycles contain its first beat. Fit fields whose value depends on the exact fit
length are masked.

A packet that reports a fit with gains written, at a geometry for which the
specification gives the fit length (Td = 16 with Tc = 31 or 32, or Td = 8 with
Tc = 8), is followed by a LENGTH command. Its range is D + 2L - 4 to
D + 2L + 24 core cycles, where D is the distance from the frame's last beat
to the start of frame that swapped the statistics sets and L the fit length
in fit cycles. The fit starts at most 16 core cycles after the swap, and its
start and end each cross between the clocks. The model checks that no start of frame falls between
256 and 16,384 cycles after a statistics set swap, since only there would the
fit length decide which gains a frame uses.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - workload
     - Sustained traffic: a 1024 x 256 frame followed at once by a 512 x 64
       frame, and further frames so that each fit takes effect two frames
       later. Prints FIGURE samples_per_cycle, FIGURE latency_cycles and
       FIGURE fit_cycles, and gives the activity for power.
   * - geometry
     - Smallest and largest geometry, geometry and threshold changes, a
       configuration packet in the middle of a line, gains taking effect at
       frame N+2, and a frame whose geometry differs from the table's. Then
       odd column counts: 1024 x 248 (Tc = 31) and 512 x 72 (Tc = 9), each
       column at its own level, where the 72-line fits read a set whose
       column 9 still holds tissue and anechoic tiles of a 248-line frame.
   * - errors
     - Short and long lines, early and missing start of frame, too many lines,
       tlast errors, frame gaps of zero, three and four cycles.
   * - reset
     - Reset alone in mid-traffic, a beat in each of the first three cycles
       after reset, the minimum reset length, reset in the middle of a
       configuration packet and of a fit, and reset in each cycle of the fit
       start between core_clk and fit_clk.
   * - skips
     - Regularization weight 0 at Td = 8, no tissue, tissue only in the top
       rows, tissue in a single row, a zero region with noise floor 0. Then,
       each right after a reset, frames at Td = 8 and Td = 16 whose deepest 2
       to 15 rows hold no tissue, all fitted, and frames that use their gains.
   * - extremes
     - Gains above the upper clamp, below the lower clamp and from 15.0 to
       16.0, output saturation, a weight above LAMBDA_MAX and below
       LAMBDA_MIN, a minimum tissue count of 0, and lines of 1 to 3 beats on
       a frame with fitted gains.
   * - scan_clock
     - With test_mode high and core_clk stopped, beats that open a frame
       pass at unity gain on scan_clk. Then a reset and a frame on core_clk.
   * - review
     - One case for each finding of the design reviews that is not covered
       above.
