#!/usr/bin/env python3
# Writes a copy of a netlist with its first delay gate swapped for the smallest one, which the kit update bans.
import re
import sys

source, target = sys.argv[1:]
with open(source) as handle:
    text = handle.read()
text, swaps = re.subn(r"^(\s*)sg13g2_dlygate4sd3_1(\s)", r"\1sg13g2_dlygate4sd1_1\2", text, count=1, flags=re.M)
if swaps != 1:
    sys.exit(f"banned_cell_bad: no delay gate in {source}")
with open(target, "w") as handle:
    handle.write(text)
