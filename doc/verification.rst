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
start and end each cross between the clocks. The model checks that no start
of frame falls between 256 cycles after a statistics set swap and the fit's
latest end, since only there would the fit length decide which gains a frame
uses. The latest end is 16,384 cycles after the swap, or 2L + 24 where the
longest fit at the case's K takes longer (K = 24, whose 1024 x 256 fit takes
17,378 core cycles). The model refuses a case that breaks this rule.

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

The case ``short_frames`` is not one of the bench's runs. It streams eight
512 x 64 frames with a fit on every frame, and gives the activity for the
power of a stream of the shortest frames (``signoff/gain_optimizer_frames.toml``).
The bench passed it on the RTL and on run r12's final netlist.

The case ``status_fit`` checks the fit fields of status packets (beats 2 and
3) that leave while a fit runs. The bench runs twelve cases at most, and the
twelve above are the locked ones, so sign-off runs this case as the
configuration's extra bench (``[[extra_bench]]``: the same bench with
``+case=status_fit``), whose runs count for coverage and mutants but not at a
release. Frame 0 is complete and frame 1, of one beat a line, starts five
cycles after it, swaps the statistics sets and starts the first fit after
reset; frame 1's packet leaves 75 cycles after that swap, with beats 2 and 3
compared in full as zero. Frame 2 is complete and ends after frame 0's fit,
which ran while frame 1 ended; its packet reports frame 0's fit. Frame 3, of
one beat a line, swaps the sets and starts the fit of frame 2, and its packet,
75 cycles later, reports frame 0's fit, every field compared. Frame 4 follows
after frame 2's fit has ended and reports it. The length in beat 3 [15:0] is
compared with the LENGTH window of the packet, as in every case, and not
exactly, since the specification bounds the fit's start after the swap and
does not fix it.

The case ``status_fit_k24`` runs the same bench on the RTL built with
``DEPTH_KNOTS`` = 24 (``make status-k24``), where the fit of a 1024 x 256
frame outlasts a 512 x 64 frame that follows it. The bench sets no parameter
of the design, so ``scripts/knots_bench.sh`` compiles a copy of the RTL whose
``gain_optimizer.sv`` takes the K as its default. Frame 0 is 1024 x 256 and
frame 1, a complete 512 x 64 frame, starts five cycles after it, swaps the
sets and starts frame 0's fit, which ends 1,000 cycles or so after frame 1
does. Frame 2, of one beat a line, starts once that fit has ended, swaps the
sets and starts frame 1's fit, and its packet reports frame 0's fit. Frame 3
is complete, frame 1's fit ends during it, and its packet reports that fit,
whose length must count from frame 1's end (13,067 cycles) and not from
frame 0's. Frame 4 uses frame 1's gains. ``make status-k24-bad`` runs the
case on a copy of the output stage whose count restarts at a frame end only
while no fit runs, and passes only when the bench fails on that one length.

Formal checks of the fit domain
-------------------------------

Two properties of the fit domain that no bench case covers are proved with
SymbiYosys on the RTL. The harnesses in ``formal/`` instantiate the units
unchanged and read their internal signals through probe modules bound into
them. In the fit engine, the multiply-accumulate result, the vector read back
by the sequencer and the knot map's clock-gated registers are cut points, which
take any value in every cycle. This can only add behaviour, so a property
proved on the cut model holds for the RTL. The proofs use abc pdr, which
covers every reachable state, and the bad inputs use bounded model checking
(abc bmc3), which stops at the first failing assertion. A proof passes only
when sby ends with PASS, and a timeout or an undecided engine fails its
target.

Knot positions
~~~~~~~~~~~~~~

When a fit starts, the sequencer starts the segmenter and the knot step
division in the same cycle, and it leaves segmentation when ``segment_done``
and the knot map's ``ready`` are both high. ``ready`` stays high from the
previous fit until the knot map starts on the new knot step, so the order
holds only because segmentation takes longer than the division.
``make knot-check`` proves it in two steps.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Proof
     - Level
     - What it shows
   * - knot_segmenter
     - ``segmenter``
     - ``done`` stays low for 127 cycles after the cycle of a start.
   * - knot_ready
     - ``fit_engine``, with its sequencer, divider and knot map
     - While the sequencer is past segmentation, a knot map pass has begun
       after this fit's knot step was written and has ended, the map is idle
       with ``ready`` high, and the knot step is not written again.

Reset is asserted in the first cycle only. Every register on these paths
outside the cut points has an asynchronous reset, so a later reset returns
the units to the same state. The geometry is valid (Td from 8 to 16, Tc from
8 to 32). The fit engine proof holds it constant while the sequencer is not
idle, because the fit domain copies it only while the sequencer waits for a
start, and the segmenter proof holds it from a start to ``done``. The fit
engine proof assumes that ``segment_done`` stays low for 11 cycles after the cycle of ``segment_start``, which the segmenter proof covers
with 127. A bounded run with the bound set to 10 cycles (parameter
``SEGMENT_CYCLES`` = 11) finds a fit that leaves segmentation on the previous
fit's knot map, so the knot map starts on the new knot step at least 116
cycles before segmentation can end. Every other input is free.

The check fails on ``fresh_map`` with either of two bad inputs:

* A copy of ``fit_engine.sv`` in which the knot map starts 60 cycles after the
  knot step is written, as a division slower than the segmenter's bound
  would. ``formal/knot_late_step.py`` writes it into the build folder at run
  time. The second fit leaves segmentation on the first fit's knot map.
* The segmenter's bound left out, so that ``segment_done`` can come at once.

The first bad input runs on a fixed stimulus (fits back to back at Td = 8,
Tc = 8, each skipped for too few tissue tiles, with ``segment_done`` as early
as the bound allows), so that bounded model checking finds the trace in
seconds.

Pivot skip
~~~~~~~~~~

The fit engine compares each pivot with PIVOT_FLOOR. A pivot below it keeps
the divider from running and sets ``pivot_low``, and the sequencer then ends
the fit with the pivot outcome. ``make pivot-skip-proof`` proves on
``fit_engine`` that neither branch is taken while every pivot that reaches the
compare is at least PIVOT_FLOOR: the divider always runs, ``pivot_low`` stays
low, the sequencer never takes the skip and the outcome is never the pivot
code. The pivot value is a cut point, and the floor is the only assumption on
it, besides reset and a valid geometry.

With the floor assumption dropped, bounded model checking on one fit at
Td = 8, Tc = 8 reaches the engine's branch (``divider_runs`` fails), and with
the engine's assertions left out it reaches the sequencer's skip (``no_skip``
fails).

The numeric step is open. That every fixed-point pivot of a valid frame is at
least PIVOT_FLOOR is not proved. It rests on the exact pivot bound of the
penalty and the ridge alone (9,081.6 at K = 12 and weight 512) and on the
smallest fixed-point pivot that the reference model found (9,083), both in
*Fit constants*, Pivot floor. The first holds in exact arithmetic and the
second is a search, so the skip is proved unreachable only under the
assumption that this step supplies.

Results
~~~~~~~

The figures below are from one run of each make target on the files of
commit a3eb94d, two targets at a time on one thread each.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 24 14

   * - Target
     - Run
     - Engine
     - Result
     - Time
   * - knot-check
     - knot_segmenter
     - abc pdr
     - PASS
     - 394 s
   * - knot-check
     - knot_ready proof
     - abc pdr
     - PASS
     - 29 s
   * - knot-check-bad
     - late knot map start
     - abc bmc3
     - ``fresh_map`` fails at step 119
     - 9 s
   * - knot-check-bad
     - segmenter bound dropped
     - abc bmc3
     - ``fresh_map`` fails at step 48
     - 4 s
   * - pivot-skip-proof
     - pivot_skip proof
     - abc pdr
     - PASS
     - 2 s
   * - pivot-skip-proof-bad
     - floor dropped
     - abc bmc3
     - ``divider_runs`` fails at step 416
     - 56 s
   * - pivot-skip-proof-bad
     - floor dropped, engine assertions left out
     - abc bmc3
     - ``no_skip`` fails at step 424
     - 54 s

Idle fit clock gate
-------------------

The fit gate removes every fit_clk edge on which ``fit_idle`` is high.
``make idle-gate-proof`` shows that such an edge would change no register of
``fit_domain``. ``formal/idle_gate/idle_gate.py`` elaborates the fit domain
with ``read_slang``, flattens it, turns each register into a free present
state and a next state (a register behind one of the domain's own clock
gates takes the gate's enable as a load enable), and leaves the asynchronous
resets out, since the check holds reset_n high. It then proves with the Yosys
SAT solver that the next state equals the present state for every register
wherever fit_idle is high and test_enable low. A register that can still
change is named from the counterexample, and the proof is repeated without it
until every such register is listed.

The check assumes one invariant: in IDLE the sequencer's stall count, op,
one-hot selects and start pulses hold their reset values. Every transition
into IDLE assigns them, and the script proves the invariant inductive on the
same model before it uses it. ``make idle-gate-proof-bad`` runs the check on a
copy whose segmenter phase counter runs while idle, and passes only when the
check fails and names ``u_segmenter.phase`` alone.

The mutant proofs idle_decode and idle_parameters (below) use the same model
twice, with a shared present state and the RTL's undefined constants at 0 in
both copies, to show that a hold stuck open changes no output. Equal next
states and outputs from any shared state, with equal reset values, give equal
outputs in every cycle after reset.

Mutant proofs
-------------

The mutant analysis of sign-off leaves four survivors, listed in
``signoff/pending`` with the reason why none of them changes an output. Each
reason is checked by a SymbiYosys proof on the smallest cluster of units where
it holds. ``make mutant-proofs`` runs every proof and fails unless each ends
PASS, so a failed, unknown or timed-out proof fails the target.
``make mutant-proofs-bad`` runs each proof on a bad input (a mutation that does
change an output, or a key assumption dropped), and passes only when each run
ends with a counterexample trace.

A proof elaborates its cluster twice with ``read_slang``: once from ``rtl/``
and once with a mutated copy of one file, which ``formal/mutate.py`` writes
into ``build/proof/`` from the line edits of ``formal/mutants.txt``. A miter
compares the outputs below in every step of the global clock. Both copies
start from zeros, as the mutant analysis does, and every input is free unless
an assumption below restricts it. The schedule checks (matrix_schedule and
divider_schedule) elaborate the original alone, and table_data elaborates two
original copies of the gain tables. Where a clock gate or a latch lies in the
cluster (frame_end, table_data, matrix_gate), clocks, latches and asynchronous
resets are modelled with ``multiclock on``, so a reset can start between any
two clock edges. The other clusters have one clock, and every step is an edge
of it. The kit's clock gate and clock multiplexer are replaced by
behavioural models (``formal/cells.v``). An SRAM macro is cut out of each copy:
its pins become outputs that the miter compares, and its read data an input
that both copies share, which holds for any contents while the pins agree.
A block of the fit engine can be cut out in the same way, and the miter then
compares its inputs, since a block that starts from zeros and sees equal
inputs in both copies gives equal outputs. Up to the first cycle in which an
assertion fails, the free input therefore takes the value that both uncut
copies have, so a proof of the cut miter holds for the uncut one.
Every proof is unbounded (``abc pdr``), so no bound needs an argument. The
divider_start proof runs ``abc scorr`` first, which proves by induction which
registers agree in every reachable state and merges them. The bad runs use
``abc bmc3``, or ``abc pdr`` where the counterexample is several hundred
cycles deep. The fit-domain proofs are elaborated at ``DEPTH_KNOTS`` = 12.

A lost reset cannot be written on one line of a shared ``always_ff`` block.
The mutated copy therefore deletes the register's assignments and adds an
``always_ff`` without reset before ``endmodule``, with the same next-state
function (three line edits for ``frame_end``, four for ``table_data``).

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 36

   * - Proof
     - Cluster
     - Assumptions
     - What it shows
   * - frame_end
     - ``clock_reset``, ``input_stage``, ``output_stage``
     - core_clk toggles every step. test_mode is static.
     - With ``frame_end`` never reset, the output port and every other
       output of the input stage agree in every cycle. The reset
       synchronizer holds reset for at least two core_clk edges, and the
       first loads 0.
   * - table_writer
     - ``table_writer``
     - None.
     - With ``table_data`` never reset, ``table_write``, ``table_lateral`` and
       ``table_address`` always agree, and ``table_data`` agrees whenever
       ``table_write`` is high.
   * - table_data
     - ``clock_reset``, ``gain_tables`` (two original copies)
     - core_clk toggles every step. Functional mode (test_mode and
       scan_enable low). The two ``table_data`` inputs agree while
       ``table_write`` is high, which the table_writer proof shows.
     - The gains, ``frame_uses_gains``, ``fit_done`` and the pins of all four
       SRAMs agree, so the gain tables never use ``table_data`` outside a
       table write.
   * - matrix_gate
     - ``fit_matrix``
     - fit_clk toggles every step. Inputs change only at a rising fit_clk
       edge. test_enable is low (functional mode). Word (2, 2) is not
       selected for a read in a cycle that writes it, which the
       matrix_schedule proof shows.
     - With the clock of word (2, 2)'s gate inverted, ``read_data`` agrees in
       every step.
   * - matrix_schedule
     - ``fit_engine`` (original only)
     - None. The divider, the knot map, ``pivot_low``, ``mean`` and
       ``level1_data`` are cut from the sequencer and left free.
     - The sequencer never selects word (2, 2) for a read in the cycle in
       which the product stage writes it.
   * - divider_start
     - ``fit_engine``
     - segment_done stays low for 31 fit cycles after the segmenter takes
       ``segment_start`` (it reads at least 32 words, one every four
       cycles). Cut blocks: the divider's quotient, the pivot floor compare,
       ``mean``, the knot map, and the read data of the matrix and the three
       vectors. The sequencer reads the knot step from a shared input.
     - With the divider start stuck at 1 in the load of ``running_job``,
       every output of the engine agrees in every cycle, and so do the
       inputs of the cut blocks and ``knot_step``. ``inverse_total`` (invN)
       agrees whenever an op reads it.
   * - divider_schedule
     - ``fit_engine`` (original only)
     - The segment_done assumption of divider_start. The quotient, the pivot
       floor compare and the sequencer's inputs from the datapath and the
       knot map are cut and left free.
     - The same claim on one copy, with the mutant's ``running_job`` as a
       register beside it that loads ``divider_job`` on every edge. A
       division that ends on a pivot writes invN in the mutant only, and the
       sequencer reads invN only after the next tissue-count division has
       written it in both. No division ends where the two ``running_job``
       values differ on the knot step.
   * - idle_decode
     - ``fit_domain``, one fit edge from a shared present state
     - Functional mode (test_enable low, reset_n high). The fit gate passes
       an edge only where fit_idle is low.
     - With the idle hold of the product stage's decoded controls stuck
       open, the next state of every register and every output agree, and
       so does fit_idle.
   * - idle_parameters
     - ``fit_domain``, one fit edge from a shared present state
     - As idle_decode. While the sequencer is out of IDLE, each parameter
       input equals its copy, because the core domain holds the fitted
       frame's parameters until the fit ends.
     - With the load of the parameter copies stuck at 1, the same
       agreement.

The results below are from one run of the targets at commit d999e36, one
after the other, and the divider_schedule bad run from its own run at the same
commit. The divider_start proof is from a run of ``make mutant-proofs`` at
commit 03be079, in which every proof passed, and its bad run from its own run
at the same commit.

.. list-table::
   :header-rows: 1
   :widths: 16 20 36 28

   * - Proof
     - Proof run
     - Bad input
     - Bad run
   * - frame_end
     - proved, 341 s
     - reset value 1 for ``frame_end``
     - counterexample, 8 s
   * - table_writer
     - proved, 2 s
     - reset value 1 for ``table_write``
     - counterexample, 1 s
   * - table_data
     - proved, 143 s
     - the two data inputs may differ during a write
     - counterexample, 2 s
   * - matrix_gate
     - proved, 11 s
     - word (2, 2) may be read in its write cycle
     - counterexample, 3 s
   * - matrix_schedule
     - proved, 3 s
     - FACTOR_SCALE selects column j - 1 (``fit_sequencer.sv`` line 447)
     - counterexample, 25 s
   * - divider_start
     - proved, 81 s
     - ``running_job`` loads the tissue-count job at every start, relations
       between the copies left out
     - counterexample at step 12 (``knot_step``), 13 s
   * - divider_schedule
     - proved, 58 s
     - the sequencer does not wait for the tissue-count division
       (``fit_sequencer.sv`` line 241)
     - counterexample at step 367, 444 s

The divider_start miter compared only ``knot_step``, ``map_start`` and invN
at first, and ``abc pdr`` did not decide it in 900 seconds. The knot step
reaches the sequencer's table addressing, so each copy kept a sequencer of its
own, and pdr had to find that the two agree. The sequencer now reads the knot
step from a shared input, and ``abc scorr`` merges the sequencers and the
datapath of the copies before pdr runs. What remains for pdr is the relation
between the copies' ``running_job`` and invN, which the miter states as
assertions of its own:

* ``division_finished`` agrees.
* ``running_job`` holds the knot step job in both copies or in neither.
* Where the original holds the tissue-count job, the mutant holds it too.
* A flag set where a finished division loads invN in the mutant alone, and
  cleared where one loads it in both, is set wherever invN differs.
* The sequencer never reads invN while that flag is set.

The bad run leaves these relations out, so that its counterexample is on the
knot step. A run of the miter at commit 03be079 with one more assertion, that
the flag stays clear, gave a counterexample at step 345 after 361 s, so the
mutant's invN does differ from the original's in the proof's model. The
divider_schedule check proves the same claim on one copy, with the mutant's
``running_job`` modelled by a register in the check rather than taken from the
mutated file.

Some steps of the reasons rest on argument and are not proved:

* The proofs hold at ``DEPTH_KNOTS`` = 12 and from a start of zeros.
* The matrix_gate miter lets its inputs change only at a rising fit_clk
  edge. This leaves out a reset that starts between the falling and the
  rising edge of a cycle that writes word (2, 2), after which the mutant holds
  the new word and the original the old one. BUILD writes every word of the
  matrix before the first read after a reset, which is argued from the
  sequencer and not proved.
* In divider_schedule, ``running_job`` is read only by the loads of
  ``knot_step``, ``map_start`` and ``inverse_total`` (lines 235 to 241 of
  ``fit_engine.sv``), and ``inverse_total`` only through operand b. So the
  claim that they agree where they are read covers every output, but this
  last step is read from the RTL. divider_start compares every output.
* The cluster of divider_start takes the multiplier's product and the
  segmenter's results as inputs that both copies share. Both units lie
  outside ``fit_engine``, and what they take from it are outputs that the
  miter compares.
* table_data assumes functional mode. In shift mode test_mode holds reset_n
  high, so a lost reset cannot act.

The first table_data miter, of writer and gain tables together, gave a
counterexample while scan_enable was free: a pulse of scan_enable with
test_mode low opens the clock gates of the first-word registers, which then
load a ``table_data`` left over from before a reset. That combination is not a
mode of the block (func holds both low, shift both high), so the proofs assume
it away. The reason given for the survivor is therefore narrower than stated:
``table_data`` is harmless because the gain tables sample it only on a table
write, not because reset marks the tables empty.

Runs on the fixed RTL
---------------------

The odd tile-column fix (review row R13) changed the segmenter's geometry
port and moved lines of ``fit_sequencer.sv`` and ``table_writer.sv``. The
segmenter check now drives ``tile_columns`` from 8 to 32, and the edit table
of the mutants names the moved lines. At commit e883a49, ``make -j3
mutant-proofs knot-check pivot-skip-proof`` proved every property (frame_end
399 s, table_data 158 s, divider_start 126 s, divider_schedule 86 s, the
rest under 15 s), and ``make -j3 mutant-proofs-bad knot-check-bad
pivot-skip-proof-bad`` found a counterexample for each bad input
(divider_schedule 435 s, the rest under 30 s). The figures in the tables
above are those of the first runs, before the fix.
