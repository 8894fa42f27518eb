Gain optimizer specification
============================

The gain optimizer sits between envelope detection and log compression in the
ultrasound SoC. It measures the echo level of every tile of a frame, fits a
smooth depth gain and a lateral gain to the tissue tiles, and applies the fitted
gains to a later frame. It streams two 16-bit envelope samples per core_clk
cycle in and two 20-bit scaled samples per cycle out, with no backpressure on
either side. The block is one flat level, ``gain_optimizer``, on IHP SG13G2,
with eight single-port SRAM macros.

The ports, the configuration and status packets and the ordering rules are in
the interface description (*Gain optimizer interface*). This document gives the
function, the arithmetic, the clocks and resets, and the floorplan.

Frames and tiles
----------------

A frame holds Ns samples per line and Nl lines. Ns is a multiple of 64 from 512
to 1024 and Nl a multiple of 8 from 64 to 256. A beat carries two samples of
one line, so a line is Ns/2 beats. The sample at depth z of line l is carried
by beat z/2 of that line, in the low half of the data word for even z.

A tile is 64 depth samples by 8 lines. Tile (d, c) holds depths 64d to 64d+63
of lines 8c to 8c+7. A frame has Td = Ns/64 depth rows (8 to 16) and Tc = Nl/8
tile columns (8 to 32), at most 512 tiles.

The knot count K is the parameter ``DEPTH_KNOTS`` (12 to 24).

Data flow
---------

Frame N is accumulated into the fill set of the statistics banks. At the start
of frame N+1 the sets swap, and the fit engine reads frame N while frame N+1
fills the other set. The fit writes the back buffer of the gain tables, which
becomes active at the first start of frame after the fit ends. The fit always
ends within the shortest complete frame, so the gains of frame N are applied
from frame N+2.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 18 10 54

   * - Unit
     - Module
     - Clock
     - Function
   * - Input stage
     - ``input_stage``
     - core_clk
     - Port registers, beat classification, configuration parser, line and
       frame checks, status counts
   * - Squarer lanes (2)
     - ``square_lane``
     - core_clk
     - Lane 0 takes even depths, lane 1 odd ones. Each keeps the sum and sum of
       squares of its 32 samples of the current tile line segment
   * - Tile writer
     - ``tile_writer``
     - core_clk
     - Adds the lanes' segment sums and does the read-modify-write of the tile
       word once every 32 cycles
   * - Statistics banks
     - ``stats_banks``
     - core_clk
     - Four 256x64 banks as two sets of two, and the read port of the fit
   * - Segmenter
     - ``segmenter``
     - fit_clk
     - Reads the fit set one tile pair every four fit cycles, labels each
       tile, takes log2 of the tissue means, and forms the row and column sums
   * - Fit engine
     - ``fit_engine``
     - fit_clk
     - Builds the reduced normal equations, factors them (LDL\ :sup:`T`) and
       solves for the knots and the column terms
   * - Table writer
     - ``table_writer``
     - fit_clk
     - Expands the knots into depth gains and the column terms into line
       gains, and writes the back gain buffer
   * - Gain tables
     - ``gain_tables``
     - core_clk
     - Two 256x64 depth banks, two 256x16 lateral banks, the buffer swap and
       the gain prefetch
   * - Apply lanes (2)
     - ``apply_lane``
     - core_clk
     - Add the depth and lateral log gains, convert to linear, scale and
       saturate
   * - Output stage
     - ``output_stage``
     - core_clk
     - Output registers and the status packet
   * - Clocks and resets
     - ``clock_reset``
     - both
     - Clock multiplexer, fit clock gate, reset synchronizer

SRAMs, clock gates, the clock multiplexer and synchronizers sit behind the
wrappers ``sram_256x64``, ``sram_256x16``, ``clock_gate``, ``clock_mux`` and
``synchronizer``. Each SRAM ties A_DLY high, its bit mask high and its BIST
inputs off.

Line and frame checks
---------------------

The input stage tracks the frame that is open. It keeps the line index and the
beat index of the current line, and classifies every sample beat as follows.

* A beat with start of frame (tuser[0]) opens a new frame with the geometry
  that is active from this beat on. It is beat 0 of line 0, whether or not its
  start-of-line flag is set. If a frame was still open, that frame is cut
  short: it is counted as ended early, it gets no status packet, and it is
  incomplete.
* With no frame open, every other sample beat is a stray beat. It is dropped
  and counted. A stray beat that arrives after a frame has ended and before the
  next start of frame also makes that ended frame incomplete (too many lines).
* A beat with start of line (tuser[1]) in an open frame starts the next line.
  If the previous line had fewer than Ns/2 beats, the frame has a short line.
  If the previous line was the last one (index Nl-1), the frame ends before
  this beat, which is then a stray beat.
* A beat without start of line whose line already has Ns/2 beats is beyond the
  line. It is dropped, and the frame has a long line.
* A beat whose tlast differs from "beat index is Ns/2-1" is a tlast error. It
  is still forwarded and counted in the statistics. Dropped beats are not
  checked for tlast.
* The frame ends normally with beat Ns/2-1 of line Nl-1.

A frame is complete when it ended normally or by the start of line after its
last line, has no short line and no long line, and no stray beat followed it
before the next start of frame. Beats that are forwarded enter the statistics
and the apply pipeline. Dropped beats do neither.

Sample beats are dropped from reset until the first start of frame.
Configuration beats are never forwarded.

Statistics
----------

For each tile the block keeps the sum of its 512 samples and their sum of
squares. The tile word is 64 bits.

.. list-table:: Statistics word
   :header-rows: 1

   * - Bits
     - Field
   * - [24:0]
     - S, the exact sum of the 512 samples (at most 33,553,920)
   * - [63:25]
     - Q, the exact sum of squares rounded once to the nearest multiple of
       four and divided by four: floor((sum of squares + 2) / 4)

Each squarer lane sums its 32 samples and their squares over a 64-sample line
segment of one tile. The tile writer adds the two lanes, and for line 8c+j of
the tile does the following, where s and q are the segment's sum and sum of
squares.

* j = 0: the word is written without reading: S = s, Q = floor(q/4), and the
  tile's 5-bit remainder is set to q mod 4.
* j = 1 to 6: S += s, Q += floor(q/4), remainder += q mod 4.
* j = 7: S += s and Q += floor(q/4) + floor((remainder + q mod 4 + 2) / 4).

There are 16 remainders, one for each tile of the current tile column. The
result is the rounded sum of squares of the whole tile, because the eight
partial remainders never exceed 24.

The four banks form set A (banks 0 and 1) and set B (banks 2 and 3). Within a
set, the bank is the column's low bit and the address is {c[4:1], d[3:0]}.
After reset set A fills first. At a start of frame the sets swap only if the
frame before it is complete. Otherwise the new frame fills the same set again,
and a fit that is running keeps its set and its parameters.

A complete frame lasts at least 16,384 cycles, and the fit ends within that
time, so the fit set is never swapped while it is read. The fit starts once
the last tile write of the frame has landed, at most 16 core cycles after the
swap.

Each frame's parameters (geometry, noise floor, speckle band, regularization
weight, minimum tissue count, target level and frame number) travel with its
statistics to the fit.

Segmenter
---------

The segmenter reads both banks of the fit set at once, one column pair at a
time. With an odd Tc, the word beside the last column belongs to no column of
the frame and can hold an older frame's tile, so it enters no label, count or
sum.

For each tile of the fit set, with S and Q from its word and the parameters of
its frame:

* The tile is anechoic if S = 0 or S < 512 x noise floor.
* Otherwise V = 2048 Q - S\ :sup:`2` (signed). The tile is tissue if
  lo x S\ :sup:`2` <= 128 V <= hi x S\ :sup:`2`, where lo and hi are the
  speckle band in units of 1/128, and noise otherwise.

V / S\ :sup:`2` equals the variance over the squared mean, v/m\ :sup:`2`, so
the band is on that ratio. Fully developed speckle gives about 0.27, and a
uniform sample distribution about 0.33.

For each tissue tile the segmenter takes y = log2(S) - 9, the log of the tile
mean, as a signed Q5.10 value:

* p is the position of the leading one of S (0 to 24).
* The 10 bits below the leading one form the fraction f (S shifted left when
  p < 10). i = f[9:5] and r = f[4:0].
* T[i] = round(1024 log2(1 + i/32)) for i = 0 to 32 (T[0] = 0, T[32] = 1024).
* y = ((p - 9) << 10) + T[i] + (((T[i+1] - T[i]) r) >> 5).

It then forms, with m(d, c) = 1 for a tissue tile and 0 otherwise:

.. list-table:: Segmenter results
   :header-rows: 1

   * - Name
     - Definition
   * - m(d, c)
     - The 512-bit tissue mask
   * - r_d, n_c, N
     - Tissue count of row d, of column c, and of the frame
   * - Yr_d, Yc_c, Yt
     - Sum of y over the tissue tiles of row d, of column c, and of the frame
   * - anechoic count
     - For the status packet

Fit
---

The depth level f is piecewise linear over K knots spaced evenly over the
frame's depth, and each tile column c has a term b_c. The fit minimizes

    sum over tissue tiles of (y(d, c) - (Hf)_d - b_c)\ :sup:`2`
    + lambda x sum over k of (f[k-1] - 2 f[k] + f[k+1])\ :sup:`2`
    + rho x (sum f\ :sup:`2` + sum b\ :sup:`2`)
    + N x (mean over tissue tiles of (Hf)_d - mean of y)\ :sup:`2`

where (Hf)_d is f at the centre of depth row d and rho = 1/16 is a fixed
ridge. The last term fixes the level that the knots and the column terms
share: adding a constant to f and subtracting it from every b_c changes
neither the data error nor the penalty, and without this term only the ridge
would split the level between them. With it, the knots carry the tissue level
and the column terms average zero over the tissue tiles, so a column with no
tissue gets the average lateral gain.

The column terms are eliminated first. What remains is a K x K system in f,
solved by LDL\ :sup:`T`. All fit arithmetic is fixed point and is defined
below exactly, since the reference model is bit-exact to the RTL.

Number formats and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Log values (y, the knots' gains, the gain tables) are signed Q5.10 in 16
  bits.
* Fit quantities are signed 32-bit Q.16 values (value x 2\ :sup:`16`). Every
  stored fit quantity is kept modulo 2\ :sup:`32`.
* A product is exact. ``(a b) >> s`` is an arithmetic shift, so it rounds
  toward minus infinity. Every such term is rounded on its own before it is
  added, so the order of the additions does not matter.
* The ridge is 4096 (1/16). The pivot floor is PIVOT_FLOOR and the smallest
  regularization weight LAMBDA_MIN, both given under *Fit constants*.

Hat weights
~~~~~~~~~~~

ustep = floor(((K-1) << 14) / Td) is the knot spacing per sample in units of
2\ :sup:`-20` knots. A depth position u, in the same units, gives the knot
k0 = u >> 20 and the weights w1 = (u >> 4) mod 65536 and w0 = 65536 - w1
(Q.16, so w0 can be 65536). For depth row d, u = (64d + 32) ustep. For depth
sample z, u = z ustep + (ustep >> 1). In both cases k0 <= K-2.

Centring
~~~~~~~~

The logs are taken relative to the mean tissue log, so that the ridge pulls
the knots toward the mean level and not toward level 0 (full gain).
invN = floor(2\ :sup:`24` / N) and mu = (Yt invN) >> 24. The row, column and
frame sums below are the centred ones:

* Yr'_d = Yr_d - r_d mu, Yc'_c = Yc_c - n_c mu, Yt' = Yt - N mu

Row space
~~~~~~~~~

R[n] = round(2\ :sup:`20` / (16n + 1)) for n = 1 to 16 is 1/(n + rho) in Q.16,
and R[0] = 0.

For each pair of depth rows (d, e):

* P(d, e) = sum over c of m(d, c) m(e, c) R[n_c]
* A(d, e) = [d = e] (r_d << 16) - P(d, e) + ((r_d r_e invN) >> 8)

For each row d, with Wc_c = (Yc'_c R[n_c]) >> 10:

* g_d = (Yr'_d << 6) - sum over c of m(d, c) Wc_c + (((r_d Yt') invN) >> 18)

Knot space
~~~~~~~~~~

W_d[0] = w0 and W_d[1] = w1 are the weights of row d, on knots k0_d and k0_d+1.
The matrix M is symmetric and only its upper triangle (k <= l) is formed:

* For every ordered pair (d, e) of rows and a, b in {0, 1}, with
  k = k0_d + a and l = k0_e + b: if k <= l,
  M[k][l] += (A(d, e) ((W_d[a] W_e[b]) >> 16)) >> 16.
* M[k][l] += (lambda DD[k][l]) << 8, where DD is D\ :sup:`T` D of the second
  difference operator (rows e_{j-1} - 2 e_j + e_{j+1} for j = 1 to K-2) and
  lambda is the regularization weight in Q8.8.
* M[k][k] += 4096.

The right-hand side: for each row d, h[k0_d] += (w0 g_d) >> 16 and
h[k0_d + 1] += (w1 g_d) >> 16.

Factorization
~~~~~~~~~~~~~

M[i][j] for i > j means M[j][i]. For j = 0 to K-1:

* G_k = (L[j][k] D_k) >> 16 for k < j
* s_i = M[i][j] - sum over k < j of ((L[i][k] G_k) >> 16), for i = j to K-1
* D_j = s_j. If D_j < PIVOT_FLOOR (signed compare) the fit is skipped, and
  j is reported.
* invD_j = floor(2\ :sup:`44` / D_j), in Q.28
* L[i][j] = (s_i invD_j) >> 28 for i > j

Solve
~~~~~

* z_i = h_i - sum over k < i of ((L[i][k] z_k) >> 16), for i = 0 to K-1
* v_i = (z_i invD_i) >> 28
* f_i = v_i - sum over k > i of ((L[k][i] f_k) >> 16), for i = K-1 down to 0

Column terms
~~~~~~~~~~~~

* F_d = ((w0_d f[k0_d]) >> 16) + ((w1_d f[k0_d + 1]) >> 16)
* b_c = (((Yc'_c << 6) - sum over d of m(d, c) F_d) R[n_c]) >> 16

A column with no tissue gets b_c = 0.

Gains
~~~~~

sat16 clamps to -32768 to 32767.

* Knot gain: q_k = sat16(target - mu - (f_k >> 6))
* Column gain: gc_c = sat16(-(b_c >> 6))
* Depth gain of sample z: gd[z] = (w0 q[k0] + w1 q[k0 + 1]) >> 16, with k0, w0
  and w1 of sample z
* Line gain of line l: gl[l] = gc_{l >> 3}

The table writer writes gd[z] for z < Ns and gl[l] for l < Nl. Entries beyond
the geometry are not written and never read.

Skips
~~~~~

The fit is skipped, and the gain tables are left as they are, when

1. N is below the minimum tissue count (which is at least 1), or
2. a pivot D_j is below PIVOT_FLOOR.

The status packet gives the outcome. A fit that is skipped ends at the skip.

Every pivot of a frame is at least the matching pivot of the penalty and the
ridge alone, because the data add a positive semidefinite term to M. At
LAMBDA_MIN that bound is 9,081 (K = 12) to 9,090 (K = 24), above
PIVOT_FLOOR, so the second skip is taken only when the fixed-point solve
breaks down and never because some knots lack data.

Knots without data
~~~~~~~~~~~~~~~~~~

When the deepest depth rows of a frame hold no tissue, the knots below the
deepest tissue row are set by the penalty and the ridge, in the same solve as
every other knot. They follow the penalty's straight-line continuation of the
fitted level, which the ridge draws back toward the mean tissue level (f = 0)
the further a knot lies from the data. No gain is held from the deepest tissue
row, and the fit is not skipped.

Fit constants
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ridge
     - 4096 (1/16)
     - Added to every diagonal of M and inside R[n]
   * - PIVOT_FLOOR
     - 8193 (0.125)
     - Smallest pivot accepted, the smallest whose invD fits a signed 32-bit
       word
   * - LAMBDA_MIN
     - 512 (2.0)
     - Smallest regularization weight. A configured weight below it is
       raised to it when the packet is committed
   * - LAMBDA_MAX
     - 4096 (16.0)
     - Largest regularization weight. A configured weight above it is
       lowered to it when the packet is committed, since the fixed-point
       solve loses precision beyond it

The limits are derived with the reference model in *Fit constants*
(a document of its own), which also gives the accuracy that the fixed-point
fit must reach against a floating-point solve of the same problem.

Fit schedule
~~~~~~~~~~~~

The fit runs on one pipelined 32 x 32 multiply-accumulate unit with a 60-bit
product, one serial divider and one 32-input masked adder tree for the row
coupling P. The right-hand side, the column terms and the depth-gain
interpolation also run on the multiply-accumulate unit, and the segmenter
borrows it for S\ :sup:`2`. The length is a fixed function of K, Td and Tc,
and a skip ends it early.

.. list-table:: Fit length in fit cycles, start to done
   :header-rows: 1

   * - K
     - Td = 16, Tc = 32
     - Td = 8, Tc = 8
   * - 12
     - 5,673
     - 2,043
   * - 16
     - 6,304
     - 2,698
   * - 20
     - 7,291
     - 3,929
   * - 24
     - 8,689
     - 5,613

An odd Tc takes the length of Tc + 1, because the segmenter reads the last
column as a whole pair and the fit steps over the column slots of whole pairs,
so Td = 16 with Tc = 32 stays the longest geometry.

K = 24 does not fit the shortest frame as built, and K = 20 keeps only just
10% spare. It must end within the shortest complete frame, 64 lines of 512
samples, which is 16,384 core cycles or 8,192 fit cycles.

Apply
-----

A sample s at depth z of line l gets the gain g = gd[z] + gl[l] when the frame
uses fitted gains, and g = 0 otherwise.

* g is clamped to -16384 to 16383 (-16.0 to just under 16.0).
* I = g >> 10 (-16 to 15) and F = g mod 1024. i = F >> 5, r = F mod 32.
* E[i] = round(32768 x 2\ :sup:`i/32`) for i = 0 to 32 (E[0] = 32768,
  E[32] = 65536).
* m = E[i] + (((E[i+1] - E[i]) r) >> 5), a Q1.15 mantissa.
* p = s m, and with t = 15 - I (0 to 31): out = p when t = 0, else
  (p + 2\ :sup:`t-1`) >> t.
* out is saturated to 2\ :sup:`20` - 1.

A gain of 0 passes every sample unchanged.

At each start of frame the gain tables swap if a fit has written a new table
set since the last swap, and the table's geometry becomes that of the frame
that was fitted. The frame uses fitted gains if a table exists and its
geometry equals the frame's. Until the first fit after reset ends, every frame
is passed at unity gain.

Latency and throughput
----------------------

Two samples are accepted and two delivered every cycle. A sample captured by
the input register at rising edge c reaches the output register at edge c+10.

.. list-table:: Apply pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - Input port register
   * - 1
     - Beat classification, depth and line index, prefetched gains selected
   * - 2
     - Depth plus lateral log gain, both lanes
   * - 3
     - Clamp, split integer and fraction, exp2 table read
   * - 4
     - Interpolation product
   * - 5
     - Mantissa sum and rounding
   * - 6
     - Sample times mantissa, partial products
   * - 7
     - Product final add
   * - 8
     - Shift by the integer part, rounding
   * - 9
     - Saturation to 20 bits, packing
   * - 10
     - Output port register

The depth bank is read every second cycle (four gains a word). Word 0 of each
depth table and the line gain of the next line are held in registers, so that
the first beat of a line or of a frame after a swap needs no read.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty, setup / hold
     - Mode
   * - core_clk
     - port ``core_clk``
     - 7.27 ns
     - 0.22 / 0.05 ns
     - func
   * - fit_clk
     - ``clock_gate`` on core_clk, enabled every second cycle while the fit
       domain has work
     - 14.54 ns
     - 0.44 / 0.05 ns
     - func
   * - scan_clk
     - port ``scan_clk``
     - 40 ns
     - 1.0 / 0.05 ns
     - shift

fit_clk rises with at most every second rising edge of core_clk and shares
core_clk's tree below the clock multiplexer. Transfers between the two domains
are timed as single core_clk paths, all but the fit domain's paths into the
fit gate's enable (below). The SRAMs are clocked by core_clk, and the
fit domain reaches them through registers in the core domain. A signal from the
core domain to the fit domain is held for at least two core cycles, so that a
fit_clk edge sees it.

The fit gate passes an edge only where fit_phase is high and ``fit_idle`` is
low. fit_idle is high while the fit sequencer is in IDLE and the start toggle
equals the sequencer's own copy of it (``start_seen``). The gate is therefore
open for every edge of a segmentation, a fit and its table writes, and for the
edge that accepts a start request. That edge is also the one on which the fit
domain copies the parameters of the fitted frame. The table writes and the
multiplier and operand pipelines end before the sequencer returns to IDLE, so
the gate needs no drain edges.

fit_idle also holds every fit-domain register that would otherwise load on an
idle edge: the parameter copies, the segmenter's phase counter and pipeline,
the multiplier and operand pipelines, the divider, the knot map, the table
writer and the write enables of the matrix and vector words. An edge that the
gate removes would change no register, so the ports behave exactly as with a
free-running fit_clk. fit_idle is formed from registers of both domains, and
its path to the gate's enable ends at the gate's clock pin beside the root of
the tree. fit_phase is low in the cycle after every fit edge, so the enable is
low in that cycle whatever fit_idle does, and a path from a fit-domain
register to the enable is timed over two core_clk cycles. A path from a
core-domain register is timed over one. In shift the gate is held open
through its test enable as before.

.. list-table:: Idle gate checks
   :header-rows: 1

   * - Check
     - What it shows
   * - ``make idle-gate-proof``
     - With fit_idle high, the next state of every fit-domain register equals
       its present state. The one invariant it assumes (the sequencer in IDLE
       has no stall count, no operation and its selects and start pulses at
       their reset values) is proved inductive first.
   * - ``make idle-gate-proof-bad``
     - The same proof on a copy whose segmenter phase counter runs while idle
       must fail and name that register alone.
   * - ``make fit-gate-enable-proof``
     - In func mode, every cycle that ends in a fit edge is followed by one in
       which the gate's enable is low, with fit_idle free.
   * - ``make fit-gate-enable-proof-bad``
     - The same proof with the enable formed without fit_phase must fail.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on core_clk. Both domains share it, so neither domain can be reset
alone. rst_n must stay low for at least four core_clk cycles. The first two
rising edges of core_clk after rst_n rises accept nothing, and the third is the
first that captures a beat.

Reset clears the configuration to its defaults, the frame tracking, the set
selects and the fit, marks the gain tables empty (so frames pass at unity
gain), clears the status counts, drops a pending status packet and stops a fit
that is running. The SRAM contents are not cleared and are never used before
they are written. Registers have an asynchronous reset or none, and never an
asynchronous set.

The two modes are ``func`` and ``shift``. In shift, test_mode and scan_enable
are high, ``clock_mux`` selects scan_clk for every register and SRAM, every
clock gate is held open through its test enable, and the reset synchronizer is
bypassed with reset inactive. Only scan_clk exists in shift. Because test_mode
alone opens every clock gate, the fit gate included, registers behind the gates
load on every edge while it is high (fit-domain registers only while fit_idle
is low), so functional traffic in test mode is defined only for the beats that
open a frame. There are eight scan chains, balanced to within one flip-flop, ordered
by clock domain and clock gate and then by placement, with a lockup latch
where a chain passes from the core domain to the fit domain. Every chain
begins and ends on the free subtree of its domain, and none ends on a
synchronizer's first stage.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west, fixed at RTL freeze
(see below). The die is 2,736.72 x 1,368.36 um and the core runs from
(24.96, 11.34) to (2,711.52, 1,357.02) um, so the core edges lie on the
0.48 um site grid and the 3.78 um row grid. The flow draws exactly this
outline, and its floorplan log and the floorplan check report the starting
utilization (standard cells after scan replacement plus macros, over the core)
that a netlist gives in it.

Every SRAM has its pins on one long edge and blocks Metal1 to Metal4, so the
macros line the north and south edges with pins toward a central
east-west street of logic. The four statistics banks stand in the west half as
two facing pairs, one at the north-west corner and one at the south-west, each
pair sharing a pin channel of 71.82 um (19 rows) that holds the read
registers and the address and write data registers of both macros. The
depth banks stand at the north-east and south-east edges, and the lateral banks
beside them at the east end. The street carries the data flow from west to
east. The south pins sit near the centre, so the clock enters close to the
middle of the die.

Signals route on Metal1 to Metal5, and only Metal5 passes over the macros.
The power grid is Metal1 rails, horizontal Metal5 straps that cross the
macros' Metal4 supply pins, and vertical TopMetal1 straps that are the block's
supply pins. TopMetal2 carries nothing of the block.

RTL freeze
----------

The RTL is frozen at commit 468ba56, with ``DEPTH_KNOTS`` = 12. Its
synthesized netlist holds 71,531 cells and 1.10 mm2 of cell area, and
1.265 mm2 after scan replacement. With the macros (0.615 mm2) that gives, at
52% starting utilization and a 2:1 aspect, a core of 2,686.56 x 1,345.68 um
and a die of 2,736.72 x 1,368.36 um. The core keeps a margin of three rows
(11.34 um) to the die at north and south, and is centred east-west with its
width rounded down to whole sites. From freeze on, an RTL change needs a
reason from a report, a review or a failing test, and the outline stays as it
is.
