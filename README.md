# gain_optimizer

The adaptive gain and dynamic-range optimizer of a portable ultrasound SoC, on
IHP SG13G2 at 137.5 MHz. It sits between envelope detection and log
compression, takes two 16-bit envelope samples per cycle on an AXI4-Stream
input, measures the echo level of every 64 x 8 tile of a frame, fits a smooth
depth gain and a lateral gain to the tissue tiles, and applies the fitted gains
to a later frame on a 48-bit AXI4-Stream output. The block is one flat level
with eight single-port SRAM macros, a 137.5 MHz core clock and a fit clock at
half that rate.

![routed layout of run r24, release 1.4's build (frozen design): SRAMs grey, standard cells blue, spare cells orange](runs/final_r24.png)

The specification is in `doc/specification.rst`, the ports and packets in
`doc/interface.rst`, the test plan and case format in `doc/verification.rst`,
the fit constants in `doc/fit_constants.rst`, the review findings in
`doc/design_review.rst`, and the notes for chip integration in
`doc/integration.rst`.

## Release 1.4

Release 1.4 is release 1.3's block with one RTL change, commit 7fc3cd7:
the fit length in beat 3 of the status packet counts from the end of the
fitted frame also when that frame ended while the previous fit ran, which
happens only at `DEPTH_KNOTS` = 24 (see Gain optimizer integration notes,
Changes from release 1.3). At K = 12, as the block is built, its function
at the ports is release 1.3's, and every bench case passes unchanged. The
case `status_fit_k24` (`make status-k24`) checks the change at K = 24; it
fails on release 1.3's RTL (`make status-k24-bad`, on a rewrite of the old
count).

Release 1.4 is signed off: it is the design at commit 5246578 with run
r24's views and sign-off records (commits d9cd270 and ce659c9 for the
frozen design, 3a22f1b and 67b47b0 for the kit-update ECO). Both
configurations ended SIGNOFF PASS with `--record` and under the release
bars on run r24's build. Release 1.3 stays available at commit 6d4384b. Its LEF abstracts equal
release 1.2's and release 1.3's byte for byte, and the own frozen check's
script, run against run r22's frozen layout, finds the macro placement and
the VDD and VSS grid unchanged (`runs/build_r24.rst`, Against release
1.3).

Run r24 (`runs/build_r24.rst`) is its layout: `make -j2 signoff
THREADS=12` in a clean clone of commit 5246578 with an empty build folder,
started on 2026-12-29 at 15:16 UTC, and a second start of `make kit-eco
views-eco THREADS=12` in the same clone and build folder on 2026-12-30 at
01:18 UTC, after the first had been stopped in the kit-update ECO's fourth
round. The second start ran the ECO again from its start; the frozen
design's final databases were not built again (its wire repair stage ran
again, found no split net, and left the final layout as it was). The sign-off runs with `--record`
and under the release bars ran on that build folder in checkouts of the
commits that hold the views and records. Commit 5246578 changes the flow
alone: the spare cell sites reach every signal pin, since the port buffers
beside the pins are placed after the sites are chosen (run r23, stopped,
and the reason are in the run record).

The figures below and in Targets and results are run r24's, from the
sign-off reports of `--record`. The frozen design ended SIGNOFF PASS with
`--record` (30 checks) and under the release bars (31 checks); the
kit-update ECO ended SIGNOFF PASS with `--record` (31 checks) and under
the release bars (32 checks). Every own check of the frozen design
passed, each bad input failing as it must; every own check of the
ECO passed as well. The GDS, netlist and SPEF files stay in the run's build
folder, listed in the run record with size and SHA-256.

| Figure | Release 1.3 (r22) | Run r24 | Release 1.3 target, kept |
|---|---|---|---|
| Spare cells | 1,748 in 76 clusters, 2.33% of 74,931 logic cells | 1,794 in 78 clusters, 2.38% of the 75,226 logic cells (312 tie cells apart); farthest logic cell 144.8 um from a cluster | 1.5% to 2.5%, within 150 um: met |
| Decoupling cells | 98,487, 91.8% of the free sites | 98,447 in the frozen layout, 91.7% of the free sites; 147 runs of plain fill of four sites or more beside routed wires; sign-off DRC passes | as release 1.3 |
| Power at typical, workload | 45.11 mW (ECO 45.89 mW) | 45.72 mW (ECO 46.35 mW) | at most 46.0 mW: met by the frozen design (45.72 mW), missed by the ECO (46.35 mW) |
| Hold cells | 641 | 782 | at most 800: met |
| Repair and planned-tree buffers | 7,315 | 7,274 (787 repair, 2,393 reset and scan-enable trees, 4,094 other trees) | at most 7,527: met |
| Setup at slow, frozen / ECO | +0.259 / +0.173 ns | +0.212 / +0.129 ns | at least +0.15 ns: met by the frozen design, missed by the ECO (+0.129 ns) |
| Hold at fast, frozen / ECO | +0.081 / +0.081 ns | +0.080 / +0.081 ns | at least +0.05 ns: met |
| LEF abstract | equal to release 1.2's | equal to release 1.2's byte for byte, both configurations | met |
| Sign-off with `--record` | SIGNOFF PASS, both | frozen SIGNOFF PASS (30 checks), ECO SIGNOFF PASS (31 checks) | SIGNOFF PASS in the release run |
| Release bars | SIGNOFF PASS, both | frozen SIGNOFF PASS (31 checks), ECO SIGNOFF PASS (32 checks) | SIGNOFF PASS |
| Metal-only trial change | signed off on run r21's layout only | not run on run r24's layout | - |

The metal-only trial change `eco/metal_trial.toml` was written from run
r21's kit-update ECO (release 1.2's RTL) and signed off on it at commit
33da5f4 (`make signoff-metal` in a checkout of 33da5f4 on r21's build). It
stays in the tree as the example of the patch format; only `make
metal-eco` and `make signoff-metal` read it, not `make signoff` or CI, and
it does not apply to run r22's or run r24's layout, and no metal-only
change has been signed off on them.

Not run for release 1.4: a clean `make signoff` from the release commit in
one start (run r24 took two starts, the second for the kit-update ECO
alone), the metal-only trial change on run r24's layout, and the stream of
512 x 64 frames.

## Release 1.3

Release 1.3 puts spare cells and decoupling cells into the rows, so that the
SoC can make a later fix in Metal1 to Metal5 alone on the kit-update ECO's
layout, and fixes erratum E2 of release 1.2 (the fit fields of the status
packet, see Release 1.2). It keeps release 1.2's function at the ports
otherwise, and its outline, pins, pin order, macro placement and power grid.
The flow for the spares and decoupling cells is in the tree from commit
9fd046d: 76 clusters of 23 spare cells (`flow/spares.tcl`), decoupling cells
in every gap of four sites or more before detailed routing, ECO and antenna
rounds that put back every fill and decoupling cell that no new, moved or
resized cell covers, and the metal-only flow (`make metal-eco`, `make
signoff-metal`, `signoff/gain_optimizer_metal.toml`). The fix of erratum E2
is commit a184dc0, with the bench case `status_fit`.

Release 1.4 above replaces release 1.3. Release 1.3 was signed off: it is
the design at commit 0dcd0a3 with run r22's views and sign-off records
(commits 4e638e9 and 1f4e1e5). Both configurations ended SIGNOFF PASS with
`--record` and under the release bars on run r22's build. Release 1.2 below stays available at commit
221557c.

Run r22 (`runs/build_r22.rst`) is release 1.3's build: one clean clone with
an empty build folder and twelve threads a stage, started at commit a184dc0
and carried on in the same folder as the flow's faults that it met were
fixed (EST-0104 in global route, commit ba89506; a re-run of kept ECO
rounds, commit 3a36be6; a net that the extraction split in two, commit
0dcd0a3). The figures below are run r22's, at
commit 0dcd0a3, from the sign-off reports of `--record`. The frozen design
ended SIGNOFF PASS with `--record` (30 checks) and under the release bars
(31 checks); the kit-update ECO ended SIGNOFF PASS with `--record` (31 checks) and
under the release bars (32 checks). Every own check of the frozen design passed,
each bad input failing as it must; every own check of the ECO passed as well (its power breakdown on a
second start, since the first ran before the sign-off had written its
report). The GDS, netlist and SPEF
files stay in the run's build folder, listed in the run record with size
and SHA-256.

A full clean `make signoff THREADS=12` from the release commit, in one
start, has not been run for this flow: run r22 reached its layouts in five
starts of the same make, and each start rebuilt only the stages whose inputs
had changed.

The metal-only trial change `eco/metal_trial.toml` was written from run
r21's kit-update ECO (release 1.2's RTL) and signed off on it at commit
33da5f4 (`make signoff-metal` in a checkout of 33da5f4 on r21's build); it
does not apply to run r22's layout, and neither `make signoff` nor CI runs
it. No metal-only change has been signed off on run r22's layout.

| Figure | Release 1.2 (r18) | Run r22 | Release 1.3 target |
|---|---|---|---|
| Spare cells | none | 1,748 in 76 clusters, 2.33% of the 74,931 logic cells (304 tie cells apart); farthest logic cell 144.1 um from a cluster | 1.5% to 2.5%, within 150 um: met |
| Decoupling cells | none | 98,487 in the frozen layout, 91.8% of the free sites; 147 runs of plain fill of four sites or more, left by the ECO rounds beside routed wires; sign-off DRC passes | every free gap of 1.92 um where DRC holds: met before the ECO rounds; the ECO rounds' gaps take plain fill by rule |
| Power at typical, workload | 44.62 mW (ECO 45.21 mW) | 45.11 mW (ECO 45.89 mW) | at most 46.0 mW: met |
| Hold cells | 762 | 641 | at most 800: met |
| Repair and planned-tree buffers | 7,169 | 7,315 (836 repair, 2,387 reset and scan-enable trees, 4,092 other trees) | at most 7,527: met |
| Setup at slow, frozen / ECO | +0.264 / +0.303 ns | +0.259 / +0.173 ns | at least +0.15 ns: met |
| Hold at fast, frozen / ECO | +0.085 / +0.087 ns | +0.081 / +0.081 ns | at least +0.05 ns: met |
| LEF abstract | equal to 1.1's | equal to release 1.2's byte for byte, both configurations | met |
| Sign-off with `--record` | SIGNOFF PASS, both | frozen SIGNOFF PASS (30 checks), ECO SIGNOFF PASS (31 checks) | SIGNOFF PASS in the release run |
| Release bars | SIGNOFF PASS, both | frozen SIGNOFF PASS (31 checks), ECO SIGNOFF PASS (32 checks) | SIGNOFF PASS |
| Metal-only trial change | - | not run on r22's layout; signed off on run r21's at 33da5f4 (see above) | SIGNOFF PASS under `gain_optimizer-metal`: met on run r21's layout only |

Trial run r20 (`runs/trial_r20.rst`) took the flow through detailed
routing first; its findings (the clock gate's enable, the clusters' clearance
from the macro halos, the fit spare gates' branch, the global route's retry)
are in the flow that r21 ran.

Nothing of the release remains to be run. Not run for it: a clean
`make signoff` from the release commit in one start, the metal-only trial
change on run r22's layout, and the stream of 512 x 64 frames (see
What is closed and what is open).

## Release 1.2

Release 1.2 is the design at commit 221557c. Run r19
(`runs/release_r19.rst`) built it in one `make -j2 signoff THREADS=7` from a
clean clone of that commit with an empty build folder, and every database,
netlist and view of both configurations equals run r18's
(`runs/release_r18.rst`), whose figures the commit records. It keeps release
1.1's function at the ports, outline, pins, pin order, macro placement and
power grid (both LEF abstracts equal release 1.1's byte for byte), stops the
fit clock while the fit domain is idle, and builds every net over the fanout
limit as a planned tree. In run r19 both configurations ended **SIGNOFF
PASS** with `signoff run --record` (30 and 31 checks), which left the
committed record unchanged, and every own check passed. The release bars,
run on the views that the make had written, ended **SIGNOFF PASS** for the
frozen design (31 checks) and for the ECO (32 checks), each comparing its
LEF and six Liberty models with the committed ones and every figure with the
record. The ECO's half ran beside the ECO's `--record` run rather than after
it, on the same files.

Run r18 made the release commit's views and record without one
uninterrupted make: it took run r17's stages up to detailed route and
built the kit-update ECO in a second checkout, after commit 636042b added
the ECO rounds' repair of every driver that the flow's extraction reads
within 5% of a capacitance or slew limit (`flow/extracted_electrical.tcl`).
Run r17, the last clean make before it, failed the ECO's sign-off on one
pin's capacitance (`runs/release_r17.rst`).

Release 1.2 has one known fault (erratum E2), fixed in release 1.3: beats
2 and 3 of a status packet that leaves while a fit runs describe the running
fit instead of the last fit that ended, and a frame that ends while a fit
runs shortens that fit's reported length (Gain optimizer integration notes,
Changes from release 1.2). Samples and gains are not affected. Releases 1.0
and 1.1 have it too.

Release 1.2 was first built by run r15 at commit 7399b04, without the
planned trees of the other nets, which missed the repair-buffer target by
241 (`runs/release_r15.rst`).

| Figure (release 1.2 targets) | Release 1.1 (r12) | Release 1.2 (r18, r19) | Target |
|---|---|---|---|
| Power at typical, workload, frozen design | 58.01 mW | 44.62 mW (ECO 45.21 mW) | at most 52.2 mW: met |
| Power, stream of 512 x 64 frames | 63.10 mW | 52.63 mW | given |
| Hold cells | 2,676 | 762 | at most 2,100: met |
| of which scan shift | 1,199 | 70 | at most 600: met |
| Repair buffers, planned trees included | 8,471 | 7,169 (820 repair, 2,285 reset and scan-enable trees, 4,064 other trees) | at most 8,000: met |
| Gated against free fit flip-flops, mean clock arrival | +0.757 ns slow, +0.337 ns fast | -0.035 ns slow, -0.027 ns fast | at most 0.10 ns: met |
| Core to fit, mean clock arrival | +0.695 ns slow, +0.312 ns fast | +0.081 ns slow, -0.013 ns fast | no larger than 1.1's: met |
| Setup at slow, frozen / ECO | +0.316 / +0.086 ns | +0.264 / +0.303 ns | at least +0.15 ns: met |
| Hold at fast, frozen / ECO | +0.054 / +0.066 ns | +0.085 / +0.087 ns | at least +0.05 ns: met |
| LEF abstract | | equal to 1.1's byte for byte, frozen and ECO | equal: met |

The clock arrivals are `make clock-report` on the final layouts (release
1.1's figures from the same script on run r12's final database), the power
is the sign-off's, and the cells are `make inserted-cells`
(`runs/inserted_cells.rst`). `doc/integration.rst` lists what changed for
the SoC.

## Release 1.1

Release 1.1 is the design at commit 6b51663, built and signed off by run r12
(`runs/release_r12.rst`): both configurations ended SIGNOFF PASS with
`--record` and under the release bars. It is rebuilt with `make signoff` in
a clean checkout of 6b51663 (4 h 13 min at `-j2` and eight threads). It
carries the odd tile-column fix (review row R13), so erratum E1 is closed
for it.

## Release 1.0

Release 1.0 is the design at commit 6897935, built and signed off by run r10
(`runs/release_r10.rst`): both configurations ended SIGNOFF PASS with
`--record` and under the release bars. It is rebuilt with `make signoff` in
a clean checkout of 6897935 (4 h 19 min at `-j2` and eight threads).

Release 1.0 has one known fault (erratum E1). A frame with an odd number of
tile columns (Nl = 72, 88 and so on up to 248) loses its last tile column,
and its gains differ from the specification's (review row R13). Frames with
Nl a multiple of 16 are not affected. Release 1.1 has the fix.

## Targets and results

The figures are run r24's (release 1.4's build, at commit 5246578), from
the sign-off reports of `--record`, against the locked limits. Release
1.3's (run r22) are in `runs/build_r22.rst` and in Release 1.3 above,
release 1.2's (run r18) in `runs/release_r18.rst`, release 1.1's (run r12)
in `runs/release_r12.rst`, release 1.0's (run r10) in
`runs/release_r10.rst`.

| Target | Limit | Frozen design, r24 | Kit-update ECO, r24 |
|---|---|---|---|
| Throughput | 2 samples per cycle | 2.0 (bench run `workload`) | same RTL |
| Sample latency | at most 10 cycles | 10 (bench, all runs) | same RTL |
| Fit length | at most 16,384 core cycles | 11,357 at 1024 x 256, K = 12 | same RTL |
| Setup, every corner, both modes, OCV | slack >= 0 at 7.27 / 14.54 ns | +0.212 ns at slow (fit_clk) | +0.129 ns at slow (core_clk), on the update's rules at sign-off's scale |
| Hold, every corner, both modes | slack >= 0 | +0.080 ns at fast (shift; +0.081 ns in func) | +0.081 ns at fast (func and shift) |
| Recovery of the reset | slack >= 0 | +2.480 ns at slow | +2.284 ns at slow |
| Port budgets | 2.9 / 3.3 ns (func), 40% / 45% (shift) | pass | pass |
| Port-register skew | 0.5 ns (func), 1.2 ns (shift) | core_clk 0.125 ns, fit_clk 0.324 ns at slow | core_clk 0.132 ns, fit_clk 0.340 ns at slow |
| Slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | pass; worst SRAM pin slew 0.366 ns against 0.595 at slow; worst capacitance 280.7 fF against 300 | pass; worst SRAM pin slew 0.389 ns against 0.595 at slow; worst capacitance 275.9 fF against 300 |
| Clock-pin slew at typical | 150 ps | 127 ps | 129 ps |
| Static IR drop | at most 3% per rail | 0.187% VDD, 0.089% VSS, with the SoC's TopMetal2 feed points | 0.197% VDD, 0.090% VSS |
| Power | none set | 45.72 mW at typical on the `workload` run; the stream of 512 x 64 frames was not run on r24 | 46.35 mW |
| DRC and LVS | no marker, every pin matched | pass (862 rules, 3,796 s), pass | pass (862 rules, 3,341 s), pass |
| Routing and antennas | no open, short, router marker or antenna violation | pass | pass |
| Parasitics | every loaded net extracted in full | pass | pass |
| RTL against netlist | rtl and equiv | pass, pass | pass, pass |
| Outline, pins, macros, grid | die at most 3,745,000 um2; the ECO keeps all four | 2,736.72 x 1,368.36 um, 53.3% starting utilization; LEF equal to release 1.2's | logic, pins, pin order and outline unchanged (sign-off); macros, spare cells and VDD/VSS grid unchanged (own check) |
| Banned cells after the kit update | none | - | none of 9 among 92,070 instances (own check) |
| TopMetal2 | nothing of the block; TM2.bR | no shape (own check) | no shape (own check) |
| Cells | planned 62,000 in the locked limits (the requirements say about 31,000) | 75,226 logic cells (75,298 synthesized) | 75,226 logic cells (sign-off's count, buffers and ties aside) |
| Coverage | 90% of lines and branches | 99.21% lines, 99.00% branches | same RTL |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (one proved equivalent in each) | same RTL |

## What is closed and what is open

Closed:

- The specification, interface, verification and integration documents, the
  fit constants and the review table (`doc/`).
- The bit-exact reference model, its twelve bench cases and the status-packet
  case `status_fit` (run as sign-off's extra bench), and the
  fixed-point fit check against a floating-point solve (0.137 dB at most,
  frames with the deepest rows free of tissue included).
- The RTL at full size, with `DEPTH_KNOTS` = 12, and the self-checking
  testbench: all twelve runs and `status_fit` pass, coverage and mutant bars
  are met. The case `status_fit_k24` passes on the RTL built with
  `DEPTH_KNOTS` = 24 (from commit 7fc3cd7, see Release 1.4).
- The review's findings on the first full pass, each fixed at its cause
  (`runs/closure_r08.rst`): a fit is no longer skipped when the deepest rows
  hold no tissue (pivot floor 8,193, review row R12); the outline is the
  frozen one; placement, tree and global route time each corner on a wire
  RC calibrated layer by layer against the extraction
  (`runs/rc_correlation.rst`); every SRAM has its own address and write
  data registers at its pins; synthesis keeps the RTL's state encoding and
  register names, so the rtl check pairs every register.
- The two misses of run r08, each fixed at its cause and gone in run r09:
  hold at a scan port (the ECO rounds now read the extraction before the
  SDC, so the port delays count from sign-off's reference register), and
  fit_clk port-register skew (the port-clock step moves late port
  registers up their own branch of the tree).
- Release 1.0 (run r10): one `make signoff` from a clean checkout builds
  both configurations, and both end SIGNOFF PASS with `--record` and under
  the release bars, with every own check passing.
- Release 1.1 (run r12): the same from a clean checkout of the odd
  tile-column fix, which closes erratum E1 (see Release 1.1).
- Release 1.2 (runs r18 and r19): the idle fit clock, the power breakdown, the
  scan chain order, the planned reset and scan-enable trees, the planned trees
  of the other high-fanout nets and the clock tree's own branches for the fit
  gates and the SRAMs, signed off in both configurations and under the release
  bars, with the views committed under `views/`, and built by one clean `make
  signoff` at the release commit (run r19). Its first build, run r15 at
  7399b04, missed the repair-buffer target; run r16 rebuilt r15's databases
  byte for byte from a clean checkout.
- Release 1.3 (run r22): spare cells and decoupling cells, the fix of
  erratum E2 with the bench case `status_fit`, and the wire repair stage;
  both configurations SIGNOFF PASS with `--record` and under the release
  bars, every release 1.3 target met on run r22 but the metal-only trial
  change (signed off on run r21's layout only), the LEF abstracts equal to
  release 1.2's, and the views committed under `views/`
  (`runs/build_r22.rst`).
- Release 1.4 (run r24): the fit length count of commit 7fc3cd7 with the
  case `status_fit_k24` at `DEPTH_KNOTS` = 24, and the spare sites that
  reach the signal pins (commit 5246578); both configurations SIGNOFF PASS
  with `--record` and under the release bars, the LEF abstracts equal to
  release 1.2's, the ports, outline, pins, pin order, macro placement and
  power grid unchanged, and the views committed under `views/`
  (`runs/build_r24.rst`).
- Run r17's kit-update ECO failed sign-off on one register output's
  capacitance at slow (610.8 fF against 600), which repair_design left in
  every round, since on a routed database it times nets on wire-load
  estimates. Each setup round now sizes up or buffers every driver that the
  extraction reads within 5% of a limit (`flow/extracted_electrical.tcl`),
  and run r18's ECO ends with no pin over a limit.
- Run r11, the fix's first run on release 1.0's flow, failed sign-off on the
  reset's recovery into fit_clk registers (-0.026 ns at slow). The cause was
  fanout buffers that the last setup round added to the reset tree and
  judged on estimates; a last ECO round at slow now sizes cells only, on
  the extraction of the whole layout (`runs/release_r12.rst`).
- The flow to GDS from a clean checkout (3 h 50 min at seven threads in r19,
  2 h 27 min at eight in r12), with scan stitched into eight chains, hold
  repair after the tree in a session of the fast corner alone, the last
  electrical repair of global route after its antenna repair, and six ECO
  rounds on the routed database, each timed on the flow's own extraction at
  sign-off's capacitance scale for its corner; a round that changes nothing
  keeps its input. A wire repair stage then writes again, with the same
  metal, the wire of each net that the flow's extraction splits into pieces
  (`flow/split_nets.tcl`, from run r22 on), and fails unless the extraction
  of its result joins every net. The finish stage's timing is reported per mode and
  corner, one corner a session (`6_report_MODE_CORNER.log`).
- The own checks: scan shift through all eight chains of the final netlist,
  clock fanout, TopMetal2 and TM2.bR on the frozen and the ECO layout,
  four-state simulation, floorplan and scan targets, banned cells, scan
  capture timing of both layouts, and macros and grid of the ECO against
  the frozen layout; each has been seen to fail on its bad input. They read
  built files and build nothing, so they run on a kept database after
  `make -o`.
- The kit-update ECO: the update on the frozen final database in six rounds
  (1 h 07 min in r19, 57 minutes in r12), with no banned cell, the outline,
  pins, macros and grid unchanged, and SIGNOFF PASS under
  `signoff/gain_optimizer_eco.toml` with the update's extraction rules at
  each corner's scale.
- Where the inserted cells go (`make inserted-cells`,
  `runs/inserted_cells.rst`): 2,676 hold cells, of which 1,199 are on scan
  shift paths that the chain order takes across clock subtrees, and 8,471
  repair buffers, 7,978 of them on nets of over 8 loads.
- The hand-off views (`make views`, `make views-eco`: GDS, LEF, netlist,
  SPEF per corner, Liberty per corner and mode, SDC per mode, scan chains)
  were written once from r09 and once from r09e, with `make -o` on the
  final databases. For release 1.1 only the LEF was written (from r12, equal
  to release 1.0's); the other views of r12 were not written. `make
  signoff` now writes the views of both configurations; release 1.2's LEF
  and Liberty models (run r18) are committed under `views/` and compared
  with the built ones by both configurations.
- Scan capture (`make scan-capture`, `scan-capture-eco`): a capture cycle,
  test_mode high and scan_enable low at the scan_clk period of 40 ns, timed
  on the final layout at slow and fast with
  `constraints/gain_optimizer.capture.sdc`. On run r19's final layouts
  every endpoint meets setup and hold, the worst hold on a functional input
  being +0.095 ns in the frozen design and +0.092 ns in the ECO at fast, and
  `make scan-capture-bad` sees the check fail with the hold uncertainty
  raised to 0.5 ns (`runs/scan_capture.rst`).
- The knot map's `ready` window: `make knot-check` proves that a fit leaves
  segmentation only after a knot map pass on its own knot step, with 116
  cycles to spare (Gain optimizer verification, Knot positions), and
  `make knot-check-bad` sees it fail on a knot map started late.
- CI: `make ci` (cases, fit accuracy, signoff lock, design, bench, coverage
  and mutants, the flow through global placement, the four-state simulation
  and its bad input, `signoff --early`, the floorplan and scan check and its
  bad input, the ECO rounds' electrical step on a two-net netlist and on
  a malformed check report, the split-net finder on two written SPEF
  inputs, and the status case at `DEPTH_KNOTS` = 24 with its bad input).
- The ECO rounds' electrical step (`flow/extracted_electrical.tcl`): `make
  extracted-electrical` runs it at the slow corner on a netlist of two
  buffers, one loaded to 97% of its capacitance limit, which must take the
  next larger drive while the other stays, and `make
  extracted-electrical-bad` sees the step stop on a check report with a
  malformed line. The step's buffer insertion needs a placed design and is
  exercised only by the ECO rounds.

Open:

- Release 1.4 (above): not rebuilt by one clean `make signoff` from the
  release commit in one start (run r24 took two starts, the second for the
  kit-update ECO alone, which the make runs again from its start after a
  stop, since its six rounds are one recipe; the wire repair stage is run
  again at every start, since its database keeps its input's time stamp cut
  to the second), no metal-only change signed off on run r24's layout, and
  the stream of 512 x 64 frames not run on it. The frozen check of the
  metal-only configuration holds TopVia1 to TopMetal2 and not Metal1 to
  Metal5, because sign-off's `[frozen] layers` lists the layers that must
  stay as they were; the own frozen check (`frozen-check-metal`) holds the
  grid's Metal5 stripes. The spare clock gates take their enable from the
  cluster's first spare flip-flop and not from a tie cell, so that the
  timer sees the spares clocked. Within 300 um of each unit's worst-placed
  cell stand 2 to 5 clusters in run r24, fewer than the seven that the
  plan's sizing assumed (`make spare-reach`). The VDD drop rose from 0.080%
  (release 1.2) to 0.229% (run r22) and 0.187% (run r24), far below the
  limit of 3%; its cause was not analysed. The 147 runs of plain fill that
  the ECO rounds leave beside routed wires could take decoupling cells
  where DRC holds; the flow does not try.
- Run r24's kit-update ECO misses two of release 1.3's targets, which
  release 1.4 keeps: setup at slow is +0.129 ns against +0.15 ns, and
  power on the workload 46.35 mW against 46.0 mW (the frozen design meets
  both, +0.212 ns and 45.72 mW). Its worst setup path, in core_clk from
  `u_tile_writer.add_word[29]` to `u_stats_banks.bank_write_data[191]`,
  got input pin swaps in the last two setup rounds, judged on estimated
  wires at +0.27 and +0.23 ns, which the extraction of the routed result
  did not confirm (+0.11 and +0.13 ns). The flow has not been changed for
  either miss.
- Run r24's frozen design holds 782 hold cells (run r22: 641), the rise
  mostly on SRAM data pins after the clock tree (322 against 202), and
  its clock network takes 0.42 mW more than run r22's; neither cause was
  analysed.
- The status packet case `status_fit` runs as sign-off's extra bench, so
  sign-off's coverage and mutants run it but its bench check does not, and
  at a release it does not count (the bench allows twelve runs, all of them
  locked cases). The fit length in beat 3 is checked against the model's
  window, not exactly, since the specification bounds the fit's start after
  the swap without fixing it. At `DEPTH_KNOTS` = 24 only the case
  `status_fit_k24` runs (`make status-k24`, outside sign-off); the twelve
  cases, `status_fit`, the proofs and the layout are at K = 12. At K = 24 a
  start of frame soon after a complete 512 x 64 frame that follows a 1024 x
  256 frame swaps the statistics sets while the fit still reads them, as the
  specification allows for (Gain optimizer specification, Fit schedule: K
  = 24 does not fit the shortest frame); the model refuses such a case, so the workload case cannot be
  built at K = 24.
- The wire repair stage (`flow/split_nets.tcl`) handles the wire forms that
  the detailed router writes (straight paths, vias, patches); a net with
  another form stops the stage. It has met one net, in run r22's frozen
  design, whose split came from the extraction's ordering of the wire and
  not from its metal.
- The cell count is about twice the requirements' 31,000 (see
  `runs/first_synthesis.rst`); the locked limits plan 62,000.
- Four mutant survivors of release 1.0 are argued equivalent, each with the
  reason why no output can differ. With the fix the draw changes, and
  `signoff/pending` lists the three that survive (the table data reset is no
  longer drawn). `make mutant-proofs` proves each reason with a
  miter of the original and mutated units (abc pdr, the divider start with
  scorr first), and `make mutant-proofs-bad` sees each give a counterexample
  on a bad input. The proofs hold at `DEPTH_KNOTS` = 12 from a start of
  zeros, some cut points rest on argument, and the table data reason holds
  only in func and shift mode, because the gain tables sample the data on a
  write (Gain optimizer verification, Mutant proofs). Since no output can
  differ, no bench case can kill them.
- The fit's pivot skip can no longer be reached by a valid frame, so its two
  branches (`rtl/fit_engine.sv`, `rtl/fit_sequencer.sv`) are untested by the
  bench, and a mutant drawn there would survive. `make pivot-skip-proof`
  proves them unreachable while every pivot is at least the pivot floor, but
  that every fixed-point pivot of a valid frame is, rests on the exact bound
  and a search of the model (Gain optimizer verification, Pivot skip).
- Below the deepest tissue row, the penalty's extrapolation gives noise up to
  11.3 dB more gain at the largest weight (`doc/fit_constants.rst`).
- Hold margin is +0.080 ns at fast in r24 (+0.081 ns in the ECO), against
  a repair margin of 0.08 ns in the rounds. The final sizing round does not
  time hold; sign-off does.
- At the end of global route a few nets are over the fanout limit in the
  flow's count (in r14 and r15 four nets of the planned reset tree, from
  antenna diodes, which the sign-off leaves out of the fanout, and two NAND2
  outputs of the fit engine with nine loads from synthesis). repair_design
  reports the two NAND2 nets in every stage and leaves them; the first ECO
  round now splits them (`flow/fanout_split.tcl`), and run r14, made before
  that, failed sign-off's fanout check on them. At the end of run r17's global
  route no net is over the limit in the flow's count.
- Scan capture is timed by an own check at the scan_clk rate only, not by
  sign-off, whose modes are func and shift. A capture at the core_clk rate
  (transition-fault test) is not timed (`runs/scan_capture.rst`).
- Nine flip-flops hold a constant in functional mode and serve only as scan
  cells: bit 1 of the squares' partial products in both lanes, three bits of
  `u_input_stage.committed_config` and bit 15 of `table_base` in both apply
  lanes. Synthesis keeps every register of the RTL by name for the rtl check
  (`runs/scan_capture.rst`, Tied inputs).
- The idle holds add about 1,600 cells (2.2%) that act on no edge in
  functional mode, since the gate removes every idle edge; they make the
  idle-gate proof hold from any state. `fit_idle` drives 720 loads through
  135 repair buffers in run r15, and through a planned tree in run r17.
- The ECO's new electrical step uses a margin of 5%, and pins between 90%
  and 95% of a limit stay as they are (the worst in run r18's ECO:
  `u_stats_banks.read_register[97]` at 284.9 fF against 300).
- 215 repair buffers of run r17's frozen layout (run r18's) are still in
  the high-fanout class. 195 of them sit between a planned tree's root
  driver and its top-level buffers, a net that the planned trees do not
  check, and 20 are fanout buffers on nets that antenna diodes take past
  eight pins in repair_design's count (`runs/inserted_cells.rst`,
  `make high-fanout-buffers`). The flow has not been changed for either.
- Hold cells from the core domain into the fit domain's parameter copies
  rose from 49 to 97 on the final layouts (r12 against r15, and r17 and
  r18). The copies sit on
  the fit domain's free branch, 0.18 ns at fast after the swap-gated
  `fit_config` registers that load them (0.07 ns in r12); no change has
  been made for it.

RTL freeze: commit 468ba56, K = 12, die 2,736.72 x 1,368.36 um (core
2,686.56 x 1,345.68 um). Two RTL changes followed it before release 1.0,
each with its reason: the pivot floor (review row R12) and the SRAM input
registers (run r07's slew report). The odd tile-column fix (review row R13)
followed release 1.0 and is in release 1.1. CI runs coverage from then on.

The design is one flat level, so no flat-timing script across levels is
needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `gain_optimizer` |
| tb/ | the self-checking testbench, the four-state and scan-shift benches, unit benches of the fit domain |
| model/ | the bit-exact reference model, the case generator, the fit accuracy check |
| tests/cases/ | test inputs generated by `model/make_cases.py`, and the bad inputs of the own checks |
| tests/split_nets/ | two SPEF inputs written by hand, a joined net and split nets, for `make split-nets-test` |
| constraints/ | one SDC per mode, `func` and `shift`, and the capture constraints of the own check `make scan-capture` |
| flow/ | the Tcl flow library, with the block's own setup, floorplan, grid and clock files in `flow/gain_optimizer/` |
| eco/ | the kit update and the kit-update ECO's start, the metal-only flow's patch reader, and the trial patch `metal_trial.toml`, generated by `make metal-trial-patch` (`scripts/metal_trial_patch.tcl`) from run r21's kit-update ECO |
| scripts/ | the project's own checks |
| formal/ | the formal proofs of the mutant survivors (miters and the line edits that make each mutant), of the knot map's ready window and of the pivot skip |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| runs/ | the run table, run records, the layout picture |
| doc/ | the documents |
| views/ | the hand-off LEF and Liberty models of the current release, frozen design and ECO, generated by `make views` and `make views-eco` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also needs Yosys (with
read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy,
and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts'
ihp-sg13g2 platform in `$FLOW_HOME`.

## Commands

The test command, run by CI on every landing:

    make ci

It checks that the committed cases equal the generator's output, runs the fit
accuracy check, runs `signoff run signoff/gain_optimizer.toml --only
lock,design,bench,coverage,mutants`, the four-state simulation, the flow through global
placement, `signoff run --early` on the placed database, and the floorplan and
scan check with its bad-input run, the spare list of the placed database,
the metal patch reader on its three bad patches, the split-net finder of
the wire repair stage on a joined and a split input (`make split-nets-test`),
and the status case at `DEPTH_KNOTS` = 24 with its bad input (`make
status-k24`, `status-k24-bad`).

Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make status-k24` | the locked bench on the RTL built with `DEPTH_KNOTS` = 24, on the case `status_fit_k24` (`status-k24-bad` runs it on an output stage whose fit length restarts at a frame end only while no fit runs, and must fail on that length alone) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow stage by stage, one database each under `build/gain_optimizer/` |
| `make views` | the hand-off views into `build/views`: GDS, LEF, netlist, SPEF and Liberty per corner, Liberty and SDC per mode, scan chains |
| `make views-eco` | the same views of the kit-update ECO, into `build/views_eco` |
| `make eco` | the six ECO rounds on the routed database (setup at slow, hold at fast in func and shift, setup and hold once more, then a round at slow that sizes cells only) |
| `make split-nets-test` | the split-net finder of the wire repair stage (`flow/split_nets.py`) on two written SPEF inputs in `tests/split_nets/`: the joined one must pass, the split one must fail and name its two broken nets |
| `make kit-update` | the kit update into `build/kit_update`: banned cells, raised placement RC and extraction rules |
| `make kit-eco` | the kit-update ECO from the frozen final database, in `build/gain_optimizer_eco/` |
| `make banned-cells` | the banned-cell check of the ECO netlist (`banned-cells-bad` runs it on a bad netlist) |
| `make topmetal2`, `topmetal2-eco` | nothing on TopMetal2 and TM2.bR in the frozen and the ECO GDS (`topmetal2-bad`, `topmetal2-eco-bad` plant wide lines into each) |
| `make power-breakdown` | power at typical by group, unit and clock domain, and of the inserted cells by class, from the power folder of a sign-off run (`POWER_DIR`, default `build/signoff/gain_optimizer/power`), into `build/checks/power_breakdown.txt` (`power-breakdown-bad` runs it on a cut `instances.tsv`); `signoff/gain_optimizer_frames.toml` gives the power folder of a stream of 512 x 64 frames |
| `make inserted-cells` | hold cells by path class and unit, and repair buffers by net class, of a final database (`INSERTED_DB`), into `build/checks/inserted_cells.txt` |
| `make frozen-check` | compares the ECO's macros and power grid with the frozen final database (`frozen-check-bad` runs it on a moved macro) |
| `make idle-gate-proof` | the proof that every fit-domain register keeps its value on an edge where `fit_idle` is high, into `build/idle_gate/` (`idle-gate-proof-bad` runs it on RTL whose segmenter phase counter runs while idle, and must name that register) |
| `make fit-gate-enable-proof` | the proof that the fit gate's enable is low in the cycle after every fit edge, which the two-cycle paths from the fit domain to the gate rest on (`fit-gate-enable-proof-bad` runs it on an enable formed without `fit_phase`) |
| `make clock-report` | clock arrivals, fanout and slew of the clock nets at slow and fast, and the mean arrival of each domain's free and gated registers, of a database with a tree (`CLOCK_DB`) |
| `make tree-depth`, `tree-depth-eco` | buffers from the root to every load of the planned reset and scan-enable trees in the frozen and the ECO netlist, at most six for the reset and eight loads a net (`tree-depth-bad` runs it on a netlist with a deeper reset pin, a ninth load and a load off the tree) |
| `make scan-capture`, `scan-capture-eco` | setup and hold of a capture cycle (test_mode high, scan_enable low, scan_clk at 40 ns) on the frozen and the ECO final layout at slow and fast, each corner in a session of its own (`scan-capture-bad` runs it with the hold uncertainty raised to 0.5 ns) |
| `make knot-check`, `pivot-skip-proof` | the formal checks of the knot map's ready window and of the pivot skip into `build/knot/` (`knot-check-bad` and `pivot-skip-proof-bad` run them on bad inputs) |
| `make mutant-proofs` | the formal proofs of the mutant survivors' reasons into `build/proof/` (`mutant-proofs-bad` runs each on a bad input, which must give a counterexample) |
| `make signoff` | the whole flow and the kit-update ECO from a clean checkout, the hand-off views of both, `signoff run` on both configurations, and the own checks; with `-j2` the frozen design's sign-off runs beside the ECO (5 h 49 min at seven threads in r19, 4 h 13 min at eight in r12). Under `SIGNOFF_MODE=--release` run the two halves one after the other, since side by side with another layout run they ran out of memory in r10 |
| `make metal-trial-patch` | writes the trial patch of the metal-only flow from the kit-update ECO's final layout (`METAL_TRIAL`, default `eco/metal_trial.toml`) |
| `make metal-eco`, `metal-finish` | applies the patch (`METAL_PATCH`) to the kit-update ECO's final database in `build/gain_optimizer_metal/`, finishes it and writes the change's record (`metal_record.txt`); `metal-patch-bad` runs the patch reader on three bad patches |
| `make signoff-metal` | the change, `signoff run signoff/gain_optimizer_metal.toml` and the own checks that apply to it |
| `make spare-reach` | spare flip-flops and gates within 300 um of each unit of a final layout (`SPARE_DB`), as a table for the integration notes (`spare-reach-bad` runs it without the clusters near the output stage) |
| `make decap-census` | decoupling and fill cells of a layout (`DECAP_DB`), with the gaps of four sites or more that hold plain fill |
| `make signoff-frozen`, `signoff-eco` | the two halves of `make signoff`: the frozen design and the kit-update ECO, each with `signoff run --record` and its own checks; `SIGNOFF_MODE=--release` runs both under the release bars instead, once their records are committed |

`build/` may be a link to a folder elsewhere. Stages rerun when the content of
their inputs changes. `THREADS` (default 8) pins the thread count.
