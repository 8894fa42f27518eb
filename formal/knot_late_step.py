#!/usr/bin/env python3
# bad input of the knot check: writes a copy of fit_engine.sv whose knot map starts DELAY cycles after the knot step
# is written, as a slower knot step division would
# python3 formal/knot_late_step.py rtl/fit_engine.sv COPY [--delay DELAY]
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("copy", type=pathlib.Path)
parser.add_argument("--delay", type=int, default=100)
arguments = parser.parse_args()

text = arguments.source.read_text()

declaration = "  logic                 map_start;\n"
delay_logic = (
    declaration
    + "  logic                 map_start_late;\n"
    + "  logic [7:0]           map_delay;\n"
    + "\n"
    + "  always_ff @(posedge clk or negedge reset_n) begin\n"
    + "    if (!reset_n) begin\n"
    + "      map_delay <= '0;\n"
    + "    end else if (map_start) begin\n"
    + "      map_delay <= 8'd1;\n"
    + "    end else if (map_delay != '0) begin\n"
    + "      map_delay <= map_delay + 8'd1;\n"
    + "    end\n"
    + "  end\n"
    + "\n"
    + f"  assign map_start_late = map_delay == 8'd{arguments.delay};\n"
)
connection = "    .start       (map_start),\n"

for anchor in (declaration, connection):
    if text.count(anchor) != 1:
        sys.exit(f"knot_late_step: expected one line {anchor.strip()!r} in {arguments.source}")

text = text.replace(declaration, delay_logic)
text = text.replace(connection, "    .start       (map_start_late),\n")
arguments.copy.parent.mkdir(parents=True, exist_ok=True)
arguments.copy.write_text(text)
