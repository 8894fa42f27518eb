#!/usr/bin/env python3
# bad input of make status-k24: writes a copy of output_stage.sv whose fit length count restarts at a frame end only
# while no fit runs, so that a fit started after a frame that ended during the fit before it counts from an older
# frame's end
# python3 tests/cases/fit_length_idle_restart.py rtl/output_stage.sv COPY
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("copy", type=pathlib.Path)
arguments = parser.parse_args()

text = arguments.source.read_text()

changes = [
    ("  logic [15:0] fit_count;\n",
     "  logic        fit_running;\n"),
    ("      fit_count <= '0;\n",
     "      fit_running <= 1'b0;\n"),
    ("      if (frame_end) begin\n        cycle_count <= '0;\n",
     "      if (frame_end && (!fit_running || fit_done)) begin\n        cycle_count <= '0;\n"),
    ("      if (stats_swap) begin\n"
     "        fit_count <= frame_end ? '0 : cycle_count + {15'd0, ~&cycle_count};\n"
     "      end else begin\n"
     "        fit_count <= fit_count + {15'd0, ~&fit_count};\n"
     "      end\n",
     "      if (stats_swap) begin\n"
     "        fit_running <= 1'b1;\n"
     "      end else if (fit_done) begin\n"
     "        fit_running <= 1'b0;\n"
     "      end\n"),
    ("      fit_cycles <= fit_count;\n",
     "      fit_cycles <= cycle_count;\n"),
]

for old, _ in changes:
    if text.count(old) != 1:
        sys.exit(f"fit_length_idle_restart: expected one {old.strip().splitlines()[0]!r} in {arguments.source}")

for old, new in changes:
    text = text.replace(old, new)
arguments.copy.parent.mkdir(parents=True, exist_ok=True)
arguments.copy.write_text(text)
