#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: banned_cells.py BANNED_LIST NETLIST")
banned_file, netlist_file = sys.argv[1:]

with open(banned_file) as handle:
    banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
if not banned:
    print(f"FAIL banned_cells: {banned_file} names no cell")
    sys.exit(1)

# instances as 'master name (' at the start of a statement
counts = {}
instances = 0
with open(netlist_file) as handle:
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+\\?\S+\s*\(", handle.read(), re.M):
        instances += 1
        master = match.group(1)
        if master in banned:
            counts[master] = counts.get(master, 0) + 1
if instances == 0:
    print(f"FAIL banned_cells: no cell instance read from {netlist_file}")
    sys.exit(1)

for master, count in sorted(counts.items()):
    print(f"banned_cells: {count} instances of {master}")
if counts:
    print(f"FAIL banned_cells: {sum(counts.values())} banned instances among {instances}")
    sys.exit(1)
print(f"PASS banned_cells: none of {len(banned)} banned cells among {instances} instances")
