Gain optimizer integration notes
================================

The gain optimizer is delivered to the SoC as a hard macro: one flat level,
``gain_optimizer``, of 2,736.72 x 1,368.36 um with eight SRAM macros inside.
It is timed by the SoC through Liberty models and placed from its LEF
abstract. The functional ports and the packet formats are described in *Gain
optimizer interface*.

Figures that depend on the layout are marked with the run that made them.
Release 1.2 is run r18 (whose frozen layout is run r17's, and which run
r19 rebuilt byte for byte from a clean checkout), release 1.1 is
run r12, and release 1.0 is run r10, whose layout equals run r09's. Both
configurations of release 1.2 passed
sign-off, with a setup slack of 0.264 ns at the slow corner and a hold slack
of 0.085 ns at the fast corner for the frozen design (0.303 ns and 0.087 ns
after the kit-update ECO). The outline, pins and power grid are frozen and
will not change with the next layout.

Changes from release 1.3
------------------------

Release 1.4 changes one count of the output stage. At ``DEPTH_KNOTS`` = 24
the fit of a 1024 x 256 frame takes 17,378 core cycles and outlasts a
512 x 64 frame that follows it, so a complete frame can end while the
previous fit runs and be the next one fitted. Release 1.3 then counts that
fit's length from the end of the frame before it, too long by the distance
between the two frame ends (29,455 cycles for 13,067 in the bench case
``status_fit_k24``). In release 1.4 the length counts from the end of the
fitted frame at every K. At K = 12 to 20 every fit ends within the shortest
complete frame, so there the length and every other output at the ports are
release 1.3's, cycle for cycle. The block is delivered at K = 12.

Release 1.4 is run r24 (``runs/build_r24.rst``): both configurations
passed sign-off with ``--record`` and under the release bars, and it
replaces release 1.3 as the delivered design. Since the netlist changed,
the layout is new. What changes from release 1.3 (run r22):

* Spare cells: 1,794 in 78 clusters (``spare_c00`` to ``spare_c77``),
  2.38% of the 75,226 logic cells, with 312 tie cells of their own; no
  logic cell is more than 144.8 um from a cluster. The spare list
  (``spare_cells.tsv``) is new.
* Scan: 12,374 scan flip-flops, 1,547 on chains 0 to 5 and 1,546 on
  chains 6 and 7, with the lockup latch on chain 2. The ports are
  unchanged; the order of the flip-flops on each chain is new
  (``scan_chains.txt`` in the views).
* Power: 45.72 mW at typical on the workload (45.11 mW in release 1.3),
  the kit-update ECO 46.35 mW (45.89 mW). The clock network takes
  19.49 mW (19.07 mW).
* Timing: setup at slow +0.212 ns and hold at fast +0.080 ns for the
  frozen design (+0.259 and +0.081 ns), +0.129 and +0.081 ns after
  the kit-update ECO (+0.173 and +0.081 ns).
* The timing models are new. The core_clk pin's capacitance in the frozen
  design's model at slow is 0.153 pF (0.206 pF), 0.168 pF in the ECO's
  (0.230 pF); the netlist, the SPEF and the GDS are new.

What does not change: the outline, every pin, the pin order, the blockages
and the supply pins (the LEF abstracts of run r24's frozen design and ECO
equal release 1.2's byte for byte), the ports, packets, clocks, modes, port
budgets, the macro placement, the power grid and the TopMetal2 rules of this
document.

Changes from release 1.2
------------------------

Release 1.3 is run r22 (``runs/build_r22.rst``): both configurations
passed sign-off with ``--record`` and under the release bars, and it
replaced release 1.2 as the delivered design.
The figures of this section are run r22's (``runs/build_r22.rst``), the
build of release 1.3 with the fix of erratum E2.

Release 1.3 puts spare cells and decoupling cells into the rows, so that the
SoC can make a later fix in Metal1 to Metal5 alone (see Spare cells and
metal-only changes), and fixes erratum E2 of release 1.2. Apart from that fix
its function at the ports is release 1.2's, cycle for cycle.

Erratum E2 of release 1.2 and earlier: beats 2 and 3 of a status packet that
leaves while a fit runs describe the running fit (its frame number, outcome 0
and its tissue and anechoic counts so far) instead of the last fit that
ended, and a frame that ends while a fit runs moves the start of that fit's
reported length to its own end, so the length comes out short by the
distance between the two frame ends. Samples and gains are not affected. In
release 1.3 every field of beats 2 and 3 is taken together when a fit ends,
the length counts from the end of the fitted frame (at K = 24 only when that
frame did not end while the previous fit ran, see Changes from release 1.3),
and beats 2 and 3 are zero until the first fit after reset ends. An SoC that reads those fields
from release 1.2 can rely on beat 2 and the pivot field only in packets that
leave while no fit runs, and on the length only when no frame ended while
that fit ran.

What changes:

* Spare cells: 1,748 in 76 clusters, 2.33% of the 74,931 logic cells, with
  304 tie cells of their own; no logic cell is more than 144.1 um from a
  cluster. Their list is a new hand-off view, ``spare_cells.tsv``.
* Scan: the eight chains take the 304 spare flip-flops and the registers of
  the fix of erratum E2, 12,351 scan flip-flops in all, and hold 1,544
  (chains 0 to 6) and 1,543 flip-flops (chain 7; 1,501 and 1,500 in release
  1.2). Their ports
  are unchanged; the order of the flip-flops on each chain is new
  (``scan_chains.txt`` in the views).
* Reset: the planned reset tree drives the spare flip-flops too, 304 pins
  more, five buffers deep as before.
* Decoupling cells: 85,603 ``sg13g2_decap_8`` and 12,884 ``sg13g2_decap_4``
  cells take 91.8% of the free sites of the rows.
* Power: 45.11 mW at typical on the workload (44.62 mW in release 1.2), the
  kit-update ECO 45.89 mW (45.21 mW). The clock network takes 19.07 mW
  (18.62 mW).
* Timing: setup at slow +0.259 ns and hold at fast +0.081 ns for the frozen
  design (+0.264 and +0.085 ns), +0.173 and +0.081 ns after the kit-update
  ECO (+0.303 and +0.087 ns).
* The timing models, the netlist, the SPEF and the GDS are new.

What does not change: the outline, every pin, the pin order, the blockages
and the supply pins (the LEF abstracts of run r22's frozen design and ECO
equal release 1.2's byte for byte), the ports, packets, clocks, modes, port
budgets, the macro placement, the power grid and the TopMetal2 rules of this
document.

Changes from release 1.1
------------------------

Release 1.2 takes less power and fewer inserted cells. Its function at the
ports is release 1.1's, cycle for cycle: the testbench passes unchanged.

What changed:

* Power: 44.62 mW at typical on the workload (58.01 mW in release 1.1) and
  52.63 mW on a stream of 512 x 64 frames (63.10 mW), see Power. The
  clock network takes 18.62 mW (25.68 mW) and the registers 18.19 mW
  (23.77 mW).
* Idle fit clock: the fit gate passes no edge while the fit domain is idle,
  so fit_clk runs only during a fit (see Clocks). On the workload it passes
  7,716 edges instead of 139,306.
* Scan: the chains are ordered by clock domain and clock gate, and one
  lockup latch (``sg13g2_dllrq_1``) sits where chain 2 crosses from the core
  domain to the fit domain. The chains keep their ports and lengths (1,501
  flip-flops on chains 0 to 2, 1,500 on the others), but the order of the
  flip-flops on each chain is new (``scan_chains.txt`` in the views).
* Reset and scan enable reach their 3,631 and 12,003 pins through planned
  trees, five buffers deep, that no repair touches. The reset's recovery
  slack at the slow corner is 3.22 ns (0.57 ns in release 1.1).
* Every other net over the fanout limit of 8 is built as a planned tree
  before repair, so the layout holds 7,169 repair and tree buffers (8,471
  in release 1.1).
* The fit domain's clock arrives with the core domain's: mean arrival of
  fit registers against core registers +0.081 ns at slow and -0.013 ns at
  fast (+0.695 and +0.312 ns in release 1.1).
* The timing models, the netlist, the SPEF and the GDS are new.

What did not change: the outline, every pin, the pin order, the blockages
and the supply pins (the LEF abstracts of run r18's frozen design and ECO
equal release 1.1's byte for byte), the ports, packets, clocks, modes, port
budgets, the macro placement, the power grid and the TopMetal2 rules of this
document.

Changes from release 1.0
------------------------

Release 1.1 fixes erratum E1 of release 1.0. In release 1.0 a frame with an
odd number of tile columns (Nl = 72, 88 and so on up to 248) lost its last
tile column, and the fitted columns were taken one slot off, so release 1.0
must be given frames whose Nl is a multiple of 16. In release 1.1 an odd
last column is read as a whole pair, and the tile beside it is left out of
every sum, as *Gain optimizer specification* requires. The fix does not
change how a frame with an even number of tile columns is read.

The SoC's view of the block is otherwise unchanged:

* the LEF abstract, written from runs r10 and r12, is equal byte for byte,
  so the outline, every pin, the pin order, the blockages and the supply
  pins are the same;
* the ports, packets, clocks, modes, port budgets and the TopMetal2 and
  power-grid rules of this document are the same;
* the scan chains keep their ports, and their lengths change by one
  flip-flop at most (chains 0 to 2 hold 1,501 in run r12, the others 1,500,
  12,003 in all against 12,000);
* the timing models, the netlist, the SPEF and the GDS are new, since the fit
  domain's logic and the layout inside the outline changed.

The layout figures change a little. Setup at the slow corner is 0.316 ns
(0.277 ns in release 1.0), hold at the fast corner 0.054 ns (0.043 ns), the
power at typical on the workload 58.01 mW (57.92 mW), and the static IR drop
0.069% on VDD (0.090%).

Outline and pins
----------------

The outline is a 2:1 rectangle, long side east-west. Every signal pin is on
one of three edges, and no pin is on the north edge.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - west
     - Metal3
     - s_axis_tdata, s_axis_tvalid, s_axis_tuser, s_axis_tlast
     - y = 640.08 to 715.68
   * - east
     - Metal3
     - m_axis_tdata, m_axis_tvalid, m_axis_tuser, m_axis_tlast
     - y = 637.98 to 747.18
   * - south
     - Metal2
     - scan_in, test_mode, scan_enable, core_clk, scan_clk, rst_n, scan_out
     - x = 1,357.92 to 1,405.92, core_clk at 1,381.92

The block must be placed with its west edge toward the envelope detector and
its east edge toward the log compressor. Its own routing uses Metal1 to Metal5, and its supply pins
are on TopMetal1.

Ports and timing budgets
------------------------

Every input is captured by a register at the port and every output leaves
from one. Neither stream has backpressure, and the input must leave the gap
between frames that *Gain optimizer interface* (Input stream) asks for, or
status packets are lost. The budgets are set against the mean clock arrival at the block's
port registers, with an ``sg13g2_buf_4`` driving each input and 20 fF on each
output, and are the same in every corner. The minimum delays are 0, so an
outside path may change a port right at the clock edge.

.. list-table:: Port budgets by mode
   :header-rows: 1

   * - Ports
     - Func (core_clk, 7.27 ns)
     - Shift (scan_clk, 40 ns)
   * - s_axis_tdata, s_axis_tvalid, s_axis_tuser, s_axis_tlast
     - Input delay 2.9 ns (40%)
     - Input delay 16.0 ns (40%)
   * - m_axis_tdata, m_axis_tvalid, m_axis_tuser, m_axis_tlast
     - Output delay 3.3 ns (45%)
     - Output delay 18.0 ns (45%)
   * - scan_in
     - Input delay 2.9 ns, reaches no register while scan_enable is low
     - Input delay 16.0 ns (40%)
   * - scan_out
     - Output delay 3.3 ns (45%)
     - Output delay 18.0 ns (45%)
   * - rst_n
     - Asynchronous. Release within 7.27 ns of the port at the synchronizer,
       no hold check
     - Held high
   * - test_mode
     - Held low
     - Held high
   * - scan_enable
     - Held low
     - Held high

The SoC's logic must deliver every input within 2.9 ns of the core_clk edge
at the block's port registers, and must capture every output with at most
3.3 ns of its own path and setup time, in shift 16.0 and 18.0 ns of
scan_clk. test_mode and scan_enable are constant in each mode and are not
timed, so they may change only while the clocks are stopped.

Clocks
------

Both clocks enter at the south edge and meet at a clock multiplexer
(``u_clock_reset.u_clock_mux``, an ``sg13g2_mux2_2``), which test_mode
switches. Every register and every SRAM is clocked from its output. fit_clk is
made inside the block by the fit gate (``u_clock_reset.u_fit_gate``, an
``sg13g2_slgcp_1``), which passes every second rising edge of core_clk while
the fit domain has work, and needs nothing from the SoC.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty, setup / hold
     - Mode
   * - core_clk
     - port core_clk, test_mode low
     - 7.27 ns (137.5 MHz)
     - 0.22 / 0.05 ns
     - func
   * - fit_clk
     - fit gate output (``u_fit_gate.u_cell/GCLK``), edges 1, 2, 5 of
       core_clk
     - 14.54 ns
     - 0.44 / 0.05 ns
     - func
   * - scan_clk
     - port scan_clk, test_mode high
     - 40 ns (25 MHz)
     - 1.0 / 0.05 ns
     - shift

The block's clock tree starts at the multiplexer. Its insertion delay is in
the Liberty models as the clock tree path of core_clk and scan_clk. In run
r09, core_clk reaches the registers 1.64 to 2.35 ns after the pin at the slow
corner, 1.08 to 1.62 ns at typical and 0.76 to 1.19 ns at the fast corner.

The fit gate is open only from the edge that accepts a fit's start request to
the return of the fit sequencer to IDLE, because its enable is fit_phase high
and ``fit_idle`` low. Between fits the fit domain gets no clock edge, and every
fit-domain register also holds while fit_idle is high, so the ports are the
same cycle for cycle as with a free-running fit_clk. In shift the gate is held
open through its test enable (SCE pin) as before, so the scan chains and their
timing are unchanged. fit_clk keeps its generated-clock definition, and the
gate's enable is timed against core_clk.

The SoC must deliver core_clk at 137.5 MHz or slower, and balance its own tree
so that the registers that drive and receive the stream ports are clocked at
the block's insertion delay. The multiplexer is a plain cell and not a
glitch-free switch, so test_mode may change only while both clocks are
stopped. core_clk and scan_clk never run in the same mode, and are never
timed against each other.

Reset
-----

``rst_n`` is active low and asynchronous. It reaches only the two flip-flops
of the reset synchronizer (``u_clock_reset.u_reset_sync``), and the second
stage drives the asynchronous reset of every register that has one, in both
clock domains. Assertion therefore clears the block with or without a running
clock. In run r09 the reset reaches the last register 5.0 ns after the second
stage's output falls, at the slow corner. ``fit_phase`` is cleared with the
rest and fit_idle rises, so the fit gate closes at the next falling edge of
core_clk and fit_clk stops without a short pulse.

After rst_n rises, the first rising edge of core_clk sets the first stage and
the second ends reset for the whole block. The third edge is the first that
captures a beat. fit_clk has no edge until the first start request of a fit.
The release of rst_n is timed to one core_clk period from the port to the
synchronizer, with no hold check, because the two stages absorb a release
that lands near a clock edge.

rst_n must stay low for at least four core_clk cycles (29.1 ns). The RTL
needs less than that. Once the second stage is cleared, the block stays in
reset until the second core_clk edge after the release however short the
pulse was, so the pulse itself must only meet the synchronizer cells' minimum
reset width (``sg13g2_sdfrbpq``, 0.18 ns at the slow corner with a sharp edge
and 4.1 ns at a 2.5 ns slew). Four cycles is the length that the testbench's
reset run applies and that the reference model accepts, and no shorter reset
is verified.

The SoC must drive rst_n free of glitches, since any low pulse resets the
block, and must run core_clk for two edges after the release before it sends
the first beat. rst_n must be high in shift mode, because test_mode bypasses
the synchronizer. After a return from shift to func mode the block must be
reset before use.

Scan
----

The block has full scan in both clock domains. In shift mode test_mode and
scan_enable are high, every register and SRAM is clocked by scan_clk, every
clock gate is held open, and the reset synchronizer is bypassed. The eight
chains are ordered by clock domain and by clock gate, then by placement, so
that a chain enters each gated subtree once. The core domain fills the first
chains and the fit domain the last, and the one chain that crosses from core
to fit passes a lockup latch (``sg13g2_dllrq_1``, transparent while its clock
is low), clocked by the last core flip-flop. Every chain's first and last
flip-flop sit on the free subtree of their domain. Their lengths are from
``scan_chains.txt`` of run r18 (release 1.2, equal to run r15's), written
by the scan stitching at global placement. Stitching follows placement, so the lengths can change by a few
flip-flops with the next layout, and the latch can move to another chain.

.. list-table:: Scan chains, run r18
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flip-flops
     - Lockup latch
   * - 0
     - scan_in[0]
     - scan_out[0]
     - 1,501
     -
   * - 1
     - scan_in[1]
     - scan_out[1]
     - 1,501
     -
   * - 2
     - scan_in[2]
     - scan_out[2]
     - 1,501
     - core to fit
   * - 3
     - scan_in[3]
     - scan_out[3]
     - 1,500
     -
   * - 4
     - scan_in[4]
     - scan_out[4]
     - 1,500
     -
   * - 5
     - scan_in[5]
     - scan_out[5]
     - 1,500
     -
   * - 6
     - scan_in[6]
     - scan_out[6]
     - 1,500
     -
   * - 7
     - scan_in[7]
     - scan_out[7]
     - 1,500
     -

The 12,003 scan flip-flops take 1,501 scan_clk cycles to load, 60.0 us at
25 MHz. The latch adds no cycle, because it passes its data in the low half of
the same scan_clk cycle. No chain ends on a synchronizer's first stage.

The sign-off times the shift (shift mode) and not the capture. A capture
cycle is one scan_clk edge with test_mode high and scan_enable low, on which
every flip-flop loads its functional input. It is timed by an own check,
``make scan-capture`` (``make scan-capture-eco`` for the ECO), on the final
layout at the slow and the fast corner, with the constraints in
``constraints/gain_optimizer.capture.sdc``: the scan_clk period of 40 ns and
the shift mode's port delays. On the final layouts of run r19 (release 1.2)
every path meets setup and hold in capture. The worst hold on a functional
input is +0.095 ns at fast in the frozen design and +0.092 ns in the ECO
(``runs/scan_capture.rst``). Only a capture at the scan_clk rate is timed. A
capture at the core_clk rate, as a transition-fault test would need, is not.

The SoC's test controller must connect all eight chains, hold rst_n high and
test_mode high for the whole test, and switch scan_enable only while scan_clk
is stopped. The order of the flip-flops on each chain is in the views
(``scan_chains.txt``).

Supplies and power grid
-----------------------

The block has one supply, VDD at 1.2 V nominal (1.08 V at the slow corner and
1.32 V at the fast one), and ground VSS. The SRAMs' array supply is joined to
VDD inside the block. The supply pins are vertical TopMetal1 straps, 4 um
wide, over the full height of the block. They alternate every 30 um: VSS
straps are centred at x = 44.96 + 60 n um (45 straps) and VDD straps at
x = 74.96 + 60 n um (44 straps). Inside, Metal5 straps cross the SRAMs and
Metal1 rails feed the cells.

The block's IR-drop figure assumes that the SoC feeds it from a TopMetal2 grid
of east-west straps, each net every 200 um: VDD straps at y = 50 + 200 n um
and VSS straps at y = 150 + 200 n um above the block's south edge, seven of
each across the block. The feed points are where these straps cross the
block's TopMetal1 straps of the same net, 308 for VDD and 315 for VSS.
``scripts/power_sources.tcl`` writes them from the final layout into
``signoff/gain_optimizer.power.toml`` (``make power-sources``). With these
feeds, the static IR drop of run r09 at the workload's power is 0.090% on
VDD, the worse rail, and 0.061% on VSS.

The SoC must place its TopMetal2 straps at this pitch and these offsets or
denser, with a TopVia2 array at every crossing of a strap with a block strap
of the same net. A coarser grid, or a shifted one, needs the feed points
written again and the drop judged again. The drops of the two levels add, and
the limit is 3% per rail in all, so the SoC's own drop down to the feed points
must stay within 3% less the block's share (2.91% on VDD and 2.94% on VSS
with run r09's figures).

TopMetal2 keep-out
------------------

The block draws nothing on TopMetal2. The metal fill leaves the layer out,
and the project's TopMetal2 check finds no shape on it in the GDS of run r09.
The LEF abstract blocks Metal1 to TopMetal1 over the whole outline, with the
supply pins on TopMetal1, and leaves TopMetal2 free.

The SoC may route its own TopMetal2 across the block. Its lines there,
supply straps included, must keep the kit's TM2.bR rule: 5 um between lines
where one is wider than 5 um and they run side by side for over 50 um. The
SoC must not route anything on TopMetal1 or below within the outline.

Power
-----

The block's power depends on how often the fit domain works. The testbench's
sustained workload streams two samples in and out every core_clk cycle, and
its three frames (two of them 1024 x 256) take two fits, so the fit domain
works 5.5% of the time.
A stream of the shortest frames (512 x 64, each fitted while the next one
streams) keeps it busy 25% of the time, and is the case for sustained use.
Both figures are at the typical corner (1.2 V, 25 C), from the sign-off's
power check on the final layout.

.. list-table:: Power at typical
   :header-rows: 1

   * - Release
     - Activity
     - Fit domain busy
     - Power
     - Current from VDD
   * - 1.1 (run r12)
     - Workload (testbench case ``workload``, whole run)
     - 5.5%
     - 58.01 mW
     - 48.3 mA
   * - 1.1 (run r12)
     - Stream of 512 x 64 frames (case ``short_frames``, frames 2 to 7)
     - 25%
     - 63.10 mW
     - 52.6 mA
   * - 1.2 (run r18)
     - Workload (testbench case ``workload``, whole run)
     - 5.5%
     - 44.62 mW
     - 37.2 mA
   * - 1.2 (run r18)
     - Stream of 512 x 64 frames (case ``short_frames``, frames 2 to 7)
     - 25%
     - 52.63 mW
     - 43.9 mA
   * - 1.3 (run r22)
     - Workload (testbench case ``workload``, whole run)
     - 5.5%
     - 45.11 mW
     - 37.6 mA
   * - 1.4 (run r24)
     - Workload (testbench case ``workload``, whole run)
     - 5.5%
     - 45.72 mW
     - 38.1 mA

The stream of 512 x 64 frames was not run on releases 1.3 and 1.4. Power at
the slow and fast corners was not reported. The SoC must budget its
supply and its grid for the stream of the shortest frames. In release 1.2
the fit clock stops between fits, so the saving is largest where fits are
rare: 13.4 mW on the workload, 10.47 mW on the stream of short frames.

Spare cells and metal-only changes
----------------------------------

From release 1.3 the rows hold spare cells and decoupling cells, so that a
later fix can be made in Metal1 to Metal5 and their vias alone, with every
cell and fill cell where it was. The spares stand in clusters on a grid with
every other row shifted by half a column (12 columns of 223.9 um, rows
224.3 um apart), thinned to the sites that the logic needs and completed by
a row along the middle of each statistics pair's channel. No cluster lies
within 20 um of a macro's halo, where the registers at the macro pins stand.
Every cell's name starts with ``spare_`` and its cluster (``spare_c00`` to
``spare_c77`` in release 1.4), and the list of all spares with kind, place, cluster and clock
domain is a hand-off view (``spare_cells.tsv``).

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Cells
     - Kind
     - Connection
   * - 4
     - ``sg13g2_sdfrbpq_1`` (``_dff0`` to ``_dff3``)
     - in a scan chain, reset by the reset tree, data tied low
   * - 1
     - ``sg13g2_slgcp_1`` (``_gate``)
     - clock from the free subtree of the surrounding domain, test enable on
       ``test_enable``, enable from ``_dff0``
   * - 2
     - ``sg13g2_mux2_1``
     - inputs tied low, output open
   * - 3 each
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - inputs tied low, output open
   * - 2 each
     - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - inputs tied low, output open
   * - 2
     - ``sg13g2_antennanp``
     - open
   * - 1 each
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``
     - inputs tied low, output open

The gates' inputs are tied low by four tie cells of the cluster
(``_tie_0`` to ``_tie_3``, at most eight inputs each). Gates, diodes, tie
cells and their nets are dont_touch, so no repair or ECO round changes them.
The flip-flops and their clock gate are ordinary members of the design: the
scan chains pass through them and the reset tree drives them. The gate's
enable comes from the cluster's first flip-flop, which resets to 0 and loads
0, so the gate passes no edge in functional mode after reset, and in shift
mode its test enable holds it open. A tie cell on the enable would make the
gated clock a constant for timing, and the spare flip-flops and the scan
inputs after them would then be unconstrained. A change that uses the spare
flip-flops connects the gate's enable to a signal of the change (or ties it
high) and their data inputs to their new sources.

Each cluster holds four spare flip-flops and 16 spare gates (its diodes and
tie cells apart). The table gives the clusters within 300 um of each unit's
worst-placed logic cell (the one farthest from any cluster) and of the
unit's centroid, in run r24's final frozen layout (release 1.4), from ``make
spare-reach``. A unit is the first part of a cell's hierarchical name;
``top`` holds the cells whose name has none (the logic that synthesis
flattened into the top level, the trees, and the hold and repair cells).

.. list-table:: Spare clusters within 300 um of each unit (run r24)
   :header-rows: 1

   * - Unit
     - Logic cells
     - Clusters near the worst-placed cell
     - Clusters near the centroid
   * - ``top``
     - 77,977
     - 2 (8 flip-flops, 32 gates)
     - 4 (16 flip-flops, 64 gates)
   * - ``u_apply_lane0``
     - 298
     - 5 (20 flip-flops, 80 gates)
     - 7 (28 flip-flops, 112 gates)
   * - ``u_apply_lane1``
     - 298
     - 4 (16 flip-flops, 64 gates)
     - 6 (24 flip-flops, 96 gates)
   * - ``u_clock_reset``
     - 4
     - 4 (16 flip-flops, 64 gates)
     - 7 (28 flip-flops, 112 gates)
   * - ``u_fit_domain``
     - 8,606
     - 3 (12 flip-flops, 48 gates)
     - 5 (20 flip-flops, 80 gates)
   * - ``u_gain_tables``
     - 714
     - 3 (12 flip-flops, 48 gates)
     - 6 (24 flip-flops, 96 gates)
   * - ``u_input_stage``
     - 206
     - 4 (16 flip-flops, 64 gates)
     - 5 (20 flip-flops, 80 gates)
   * - ``u_output_stage``
     - 329
     - 4 (16 flip-flops, 64 gates)
     - 7 (28 flip-flops, 112 gates)
   * - ``u_square_lane0``
     - 113
     - 4 (16 flip-flops, 64 gates)
     - 7 (28 flip-flops, 112 gates)
   * - ``u_square_lane1``
     - 113
     - 4 (16 flip-flops, 64 gates)
     - 6 (24 flip-flops, 96 gates)
   * - ``u_stats_banks``
     - 557
     - 3 (12 flip-flops, 48 gates)
     - 5 (20 flip-flops, 80 gates)
   * - ``u_tile_writer``
     - 328
     - 4 (16 flip-flops, 64 gates)
     - 6 (24 flip-flops, 96 gates)

A metal-only change is a patch in ``eco/``, a TOML file with one
``[[change]]`` table for each change: the spares that it uses, the nets that
it creates, the pins that it connects to a net and the pins that it leaves
open (the format is described in ``eco/metal_patch.py``). ``make metal-eco``
reads the patch against the spare list and the cells' LEF before any
database is read, and refuses a patch that names a cell that is not a spare,
uses a spare twice or names a pin that the spare lacks. It then applies the
patch to the kit-update ECO's final database, routes again only the nets
whose pins changed, closes antennas on them by layer jumpers or, where a
jumper does not serve, by a free spare diode of the nearest cluster, and
draws the metal fill again on Metal1 to Metal5. TopMetal1, with the grid and
its fill, is not touched. ``make signoff-metal`` finishes the change and
signs it off under ``signoff/gain_optimizer_metal.toml``, which holds every
cell, fill cell, pin and the outline to the ECO's layout and the layers from
TopVia1 up unchanged.

Hand-off views
--------------

``make views`` writes the views of the frozen design's final layout from
``$(BUILD)`` (``build/gain_optimizer``) into ``$(VIEWS)`` (``build/views``),
and ``make views-eco`` writes those of the kit-update ECO from
``build/gain_optimizer_eco`` into ``$(ECO_VIEWS)`` (``build/views_eco``). Both
depend on their layout's GDS, so a stale flow is rebuilt first. To write the
views of a layout as it stands, the GDS is marked old, for example
``make -o build/gain_optimizer/6_final.gds views``.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Content
   * - gain_optimizer.gds
     - Layout, with the standard cells' and SRAMs' layouts merged in
   * - gain_optimizer.lef
     - Abstract: pins, supply straps and obstructions
   * - gain_optimizer.v
     - Final netlist, fill cells left out
   * - gain_optimizer_slow_1p08V_125C.spef, gain_optimizer_typ_1p20V_25C.spef,
       gain_optimizer_fast_1p32V_m40C.spef
     - Parasitics for each corner: the nominal extraction with ``*C_UNIT``
       1.12, 1 and 0.88, the scales that sign-off uses
   * - gain_optimizer_func_CORNER.lib, gain_optimizer_shift_CORNER.lib
     - Liberty timing model for each mode at each of the three corners, timed
       on that corner's SPEF
   * - gain_optimizer.func.sdc, gain_optimizer.shift.sdc
     - Constraints of each mode, with the port budgets resolved against the
       layout's port registers
   * - scan_chains.txt
     - Each chain's input, length, flip-flops in shift order, and output, as
       stitched (the ECO keeps the frozen design's chains)
   * - spare_cells.tsv
     - From release 1.3: every spare cell with its master, the lower-left
       corner of its place in um, its cluster and its clock domain
       (``scripts/spare_view.tcl``)

Each Liberty model is written in a session of its own with one corner loaded,
from the mode's SDC without its driving cell, because the model would
otherwise carry the driver's delay into every input arc and show the block's
hold as better than it is. The models carry no driving cell, so the SoC's own
drivers are timed in full. The ECO's views are timed on the ECO's own
extraction, made with the kit update's raised wire capacitance.

Run r09's views were written with that command from run r09's build folder.
All six sessions ended without an error, and each reported 493 drivers
without parasitics, all of them the clock tree's load cells
(``clkload``), which drive no routed wire.

Release 1.2's LEF abstracts and Liberty models are committed under
``views/frozen`` (frozen design) and ``views/eco`` (kit-update ECO), written
by run r18 with ``make signoff-frozen`` and ``make signoff-eco``, the two
halves of ``make signoff``, which write the views of both configurations,
and copied there by ``make views-commit``. Both sign-off
configurations compare the committed files with the ones that a run has just
built (``[[rebuilt]]``). The GDS, netlist, SPEF and SDC files are not
committed; ``runs/release_r18.rst`` lists the GDS, netlist and SPEF of run
r18 with size and SHA-256.
