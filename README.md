# gain_optimizer

The adaptive gain and dynamic-range optimizer of a portable ultrasound SoC, on
IHP SG13G2 at 137.5 MHz. It sits between envelope detection and log
compression, takes two 16-bit envelope samples per cycle on an AXI4-Stream
input, measures the echo level of every 64 x 8 tile of a frame, fits a smooth
depth gain and a lateral gain to the tissue tiles, and applies the fitted gains
to a later frame on a 48-bit AXI4-Stream output. The block is one flat level
with eight single-port SRAM macros, a 137.5 MHz core clock and a fit clock at
half that rate.

![routed layout: SRAMs grey, standard cells blue](runs/final.png)

The specification is in `doc/specification.rst`, the ports and packets in
`doc/interface.rst`, the test plan and case format in `doc/verification.rst`,
the fit constants in `doc/fit_constants.rst`, and the review findings in
`doc/design_review.rst`.

## Targets and results

Figures are from commit 7b3e89b: the bench rows from the signoff bench, the
layout rows from the first whole `signoff run` on the routed layout (run r05,
`runs/first_signoff.rst`). The design is **not signed off**: that run ended
SIGNOFF FAIL, and every miss is listed in `signoff/pending`.

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput | 2 samples per cycle | 2.0 | bench run `workload` |
| Sample latency | at most 10 cycles | 10 | bench, all runs |
| Fit length | at most 16,384 core cycles | 11,357 at 1024 x 256, K = 12 | bench run `workload` |
| Setup, slow corner, OCV, func | slack >= 0 at 7.27 / 14.54 ns | -0.995 ns, 72 endpoints (tile writer to statistics address) | r05 |
| Hold, fast and typical corners | slack >= 0 | -0.035 ns at fast on 10 SRAM data inputs; shift outputs -0.17 ns | r05 |
| Port budgets and port-register skew | 2.9 / 3.3 ns (func), 40% / 45% (shift) | sdc and constrained pass; fit_clk port skew 0.59 ns against 0.5 | r05 |
| Slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | 454 fF against 300 fF, slew 4.15 ns at slow; clock fanout within 8 (own report) | r05 |
| Static IR drop | at most 3% per rail | not measured: the final netlist does not read into Yosys | r05 |
| DRC and LVS | no marker, every pin matched | pass, pass | r05 |
| Routing | no open, short or router marker | pass; 25 antenna nets fail | r05 |
| TopMetal2 | nothing of the block | 34,608 fill shapes (own check fails) | r05 |
| Cells | planned 62,000 in the locked limits (the requirements say about 31,000) | 71,451 | r05, size |
| Coverage | 90% of lines and branches | 99.54% lines, 99.29% branches | r05 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | r05 |
| Banned cells after the kit-update ECO | none | ECO not started | |

## What is closed and what is open

Closed:

- The specification, interface and verification documents, the fit constants
  and the review table (`doc/`).
- The bit-exact reference model and its twelve bench cases, and the
  fixed-point fit check against a floating-point solve (0.13 dB at most).
- The RTL at full size, with `DEPTH_KNOTS` = 12 set from the first synthesis
  (`runs/first_synthesis.rst`), and the self-checking testbench: all twelve
  runs pass, coverage and mutant bars are met.
- The flow to GDS, with scan stitched into eight chains, the floorplan of
  the plan, the placement target of the first pass
  (`runs/first_placement.rst`), and one whole sign-off run recorded
  (`runs/first_signoff.rst`).
- The own checks: scan shift through all eight chains of the final netlist,
  clock fanout, four-state simulation, floorplan and scan targets; each has
  been seen to fail on its bad input.
- CI: `make ci` (cases, fit accuracy, signoff lock, design, bench and mutants,
  the flow through global placement, the four-state simulation and its bad
  input, `signoff --early`, the floorplan and scan check and its bad input).

Open:

- The first complete layout is routed with no router violation and passes
  DRC and LVS, but misses setup, hold, slew, capacitance, antennas and port
  skew, and its final netlist does not read into Yosys because split tie
  nets share their cells' names, so gate-level simulation, equivalence,
  structure, crossings, power and IR drop could not run. The fill covers
  TopMetal2. Causes and fixes are in `runs/first_signoff.rst`, figures in
  `signoff/pending`.
- The cell count is about twice the requirements' 31,000 (see
  `runs/first_synthesis.rst`).
- A fit is skipped when the deepest depth rows hold no tissue
  (`doc/fit_constants.rst`), which keeps the previous gains on such frames.
- Four mutant survivors are listed in `signoff/pending`, two of them not analysed
  yet.
- Hand-off views: `flow/views.tcl` wrote the LEF abstract and the slow,
  typical and fast Liberty models of run r05's layout, each corner in its
  own session. They are read with the func SDC, whose driving cell
  `write_timing_model` counts into every arc, and the SPEF lacks the split
  tie nets. `make signoff` has not yet been run from a clean checkout.
- The kit-update ECO.

RTL freeze: commit 468ba56, K = 12, 71,531 cells after synthesis, die
2,736.72 x 1,368.36 um (core 2,686.56 x 1,345.68 um) at 52% starting
utilization. CI runs coverage from then on.

The design is one flat level, so no flat-timing script across levels is
needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `gain_optimizer` |
| tb/ | the self-checking testbench, the four-state and scan-shift benches, unit benches of the fit domain |
| model/ | the bit-exact reference model, the case generator, the fit accuracy check |
| tests/cases/ | test inputs generated by `model/make_cases.py`, and the bad inputs of the own checks |
| constraints/ | one SDC per mode, `func` and `shift` |
| flow/ | the Tcl flow library, with the block's own setup, floorplan, grid and clock files in `flow/gain_optimizer/` |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| runs/ | the run table, run records, the layout picture |
| doc/ | the documents |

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
scan check with its bad-input run.

Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stage by stage, one database each under `build/gain_optimizer/` |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the whole flow from a clean checkout, `signoff run`, and the own checks |

`build/` may be a link to a folder elsewhere. Stages rerun when the content of
their inputs changes. `THREADS` (default 8) pins the thread count.
