# gain_optimizer

The adaptive gain and dynamic-range optimizer of a portable ultrasound SoC, on
IHP SG13G2 at 137.5 MHz. It sits between envelope detection and log
compression, takes two 16-bit envelope samples per cycle on an AXI4-Stream
input, measures the echo level of every 64 x 8 tile of a frame, fits a smooth
depth gain and a lateral gain to the tissue tiles, and applies the fitted gains
to a later frame on a 48-bit AXI4-Stream output. The block is one flat level
with eight single-port SRAM macros, a 137.5 MHz core clock and a fit clock at
half that rate.

![routed layout of run r07: SRAMs grey, standard cells blue](runs/final.png)

The specification is in `doc/specification.rst`, the ports and packets in
`doc/interface.rst`, the test plan and case format in `doc/verification.rst`,
the fit constants in `doc/fit_constants.rst`, and the review findings in
`doc/design_review.rst`.

## Targets and results

Figures are from run r07 (`runs/closure.rst`): the flow of commit ffdc9df on
the detailed route of commit 9acff77, and one whole `signoff run` on its
layout (26 checks pass; slack fails; electrical and rtl are open). The design
is **not signed off**: that run ended SIGNOFF FAIL, and every miss is listed
in `signoff/pending`. `runs/signoff.csv` holds r07's figures, written by
`signoff run --record`.

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput | 2 samples per cycle | 2.0 | bench run `workload` |
| Sample latency | at most 10 cycles | 10 | bench, all runs |
| Fit length | at most 16,384 core cycles | 11,357 at 1024 x 256, K = 12 | bench run `workload` |
| Setup, slow corner, OCV, func | slack >= 0 at 7.27 / 14.54 ns | -0.334 ns, 4 fit-domain endpoints; core_clk met | r07 |
| Hold, every corner, both modes | slack >= 0 | -0.003 ns on one SRAM data input at fast | r07 |
| Port budgets and port-register skew | 2.9 / 3.3 ns (func), 40% / 45% (shift), skew 0.5 ns | pass | r07 |
| Slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | 20 SRAM pins over the slew limit at slow (0.694 ns against 0.595), 5 nets over 300 fF | r07 |
| Clock-pin slew at typical | 150 ps | pass | r07 |
| Static IR drop | at most 3% per rail | 0.095% VSS, 0.084% VDD, with the SoC's TopMetal2 feed points | r07 |
| Power | none set | 58.0 mW at typical on the `workload` run | r07 |
| DRC and LVS | no marker, every pin matched | pass, pass | r07 |
| Routing and antennas | no open, short, router marker or antenna violation | pass | r07 |
| TopMetal2 | nothing of the block; TM2.bR | no shape (own check) | r07 |
| Cells | planned 62,000 in the locked limits (the requirements say about 31,000) | 71,451 | r07, size |
| Coverage | 90% of lines and branches | 99.54% lines, 99.29% branches | r07 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | r07 |
| Banned cells after the kit-update ECO | none | ECO not run yet; r07's netlist holds none of them | own check |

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
  the plan, and ECO rounds on the routed database that repair setup,
  capacitance and slew at the slow corner and hold at the fast corner in both
  modes, each timed on the flow's own extraction at sign-off's capacitance
  scale for that corner (`runs/closure.rst`).
- Whole sign-off runs recorded for runs r05, r06 and r07: DRC, LVS, routing,
  antennas, grid, IR drop, power, hold, port skew, clock slew, gate-level
  simulation and equivalence of the final netlist, structure and crossings
  pass.
- The own checks: scan shift through all eight chains of the final netlist,
  clock fanout, TopMetal2 and TM2.bR, four-state simulation, floorplan and
  scan targets, banned cells; each has been seen to fail on its bad input.
- CI: `make ci` (cases, fit accuracy, signoff lock, design, bench, coverage
  and mutants, the flow through global placement, the four-state simulation
  and its bad input, `signoff --early`, the floorplan and scan check and its
  bad input).

Open:

- Setup at slow (-0.334 ns on four fit-domain paths), hold at fast (-0.003 ns
  on one SRAM data input), and slew on 20 SRAM pins and capacitance on 5
  nets in run r07, after one setup round and the hold rounds. The flow's own
  timing of the slow corner read the same -0.33 ns. The flow now adds a
  second setup round at slow and a second hold round at fast; a trial of
  that pair on r07's database reached +0.10 ns on the flow's own timing, with
  22 slew, capacitance and fanout violators left, and has not been through
  sign-off (`runs/closure.rst`).
- The rtl check reports 688 registers differing from the RTL, with 166 RTL
  registers that pair with no netlist register by name; equivalence with the
  synthesized netlist and gate-level simulation pass. Not analysed yet.
- The cell count is about twice the requirements' 31,000 (see
  `runs/first_synthesis.rst`).
- A fit is skipped when the deepest depth rows hold no tissue
  (`doc/fit_constants.rst`), which keeps the previous gains on such frames.
- Four mutant survivors are listed in `signoff/pending`, each with the reason
  why no output can differ.
- `make signoff` has not been run from a clean checkout; runs r06 and r07
  were made stage by stage in the build folder.
- The kit-update ECO: the kit update (`eco/kit_update.py`), the ECO start and
  rounds (`make kit-eco`), the banned-cell check and the ECO's sign-off
  configuration (`signoff/gain_optimizer_eco.toml`, with the same limits and
  a `[frozen]` table) are written. `make kit-update` was run, and the
  banned-cell check and its bad input were run by hand on run r06's final
  netlist (no banned cell; one planted delay gate found). The ECO itself has
  not been run to the end.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow stage by stage, one database each under `build/gain_optimizer/` |
| `make views` | the hand-off views into `build/views`: GDS, LEF, netlist, SPEF and Liberty per corner, Liberty and SDC per mode, scan chains |
| `make views-eco` | the same views of the kit-update ECO, into `build/views_eco` |
| `make eco` | the three ECO rounds on the routed database |
| `make kit-update` | the kit update into `build/kit_update`: banned cells, raised placement RC and extraction rules |
| `make kit-eco` | the kit-update ECO from the frozen final database, in `build/gain_optimizer_eco/` |
| `make banned-cells` | the banned-cell check of the ECO netlist (`banned-cells-bad` runs it on a bad netlist) |
| `make frozen-check` | compares the ECO's macros and power grid with the frozen final database (`frozen-check-bad` runs it on a moved macro) |
| `make signoff` | the whole flow and the kit-update ECO from a clean checkout, `signoff run` on both configurations, and the own checks |

`build/` may be a link to a folder elsewhere. Stages rerun when the content of
their inputs changes. `THREADS` (default 8) pins the thread count.
