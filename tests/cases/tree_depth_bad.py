#!/usr/bin/env python3
# Writes a copy of a final netlist with four faults in its planned trees: the deepest reset pin three buffers
# further down, the first other spare flip-flop reset from a buffer of its own, one tree net given a ninth load, and
# one scan-enable pin fed from test_mode instead of the tree.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import tree_depth  # noqa: E402


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--liberty", action="append", required=True)
arguments = parser.parse_args()

netlist = tree_depth.Netlist(arguments.source, tree_depth.read_cells(arguments.liberty))
edits = []
added = []

# the deepest reset pin, behind three more buffers
root, prefix, limit = tree_depth.TREES["reset"]
depths, nets, buffers = netlist.walk(root)
reset_pins = set(tree_depth.expected_loads(netlist, "reset"))
deepest = max((load for load in depths if load in reset_pins), key=lambda load: depths[load])
name, pin = deepest
source_net = netlist.instances[name][1][pin]
previous = verilog_name(source_net)
for step in range(1, 4):
    added.append(f" sg13g2_buf_2 {prefix}bad_{step} (.A({previous}), .X({prefix}bad_{step}_out));")
    previous = f"{prefix}bad_{step}_out"
edits.append((name, pin, previous))

# A netlist without spare flip-flops would leave this input short of a fault, so it stops here.
spares = sorted(load for load in reset_pins if tree_depth.SPARE_FLOP.match(load[0]) and load != deepest)
if not spares:
    print(f"FAIL tree_depth_bad: no spare flip-flop in {arguments.source}")
    sys.exit(1)
spare = spares[0]
added.append(f" sg13g2_buf_2 tree_bad_spare (.A({verilog_name(root)}), .X(tree_bad_spare_out));")
edits.append((*spare, "tree_bad_spare_out"))

# a ninth load on the scan-enable tree net with the most, taken from another leaf net
root, prefix, limit = tree_depth.TREES["scan_enable"]
depths, nets, buffers = netlist.walk(root)
scan_pins = set(tree_depth.expected_loads(netlist, "scan_enable"))
leaf_nets = [net for net in nets if any(load in depths for load in netlist.loads.get(net, []))]
crowded = max(leaf_nets, key=lambda net: len(netlist.loads[net]))
donor = next(net for net in leaf_nets if net != crowded and sum(load in scan_pins for load in netlist.loads[net]) >= 2)
moved = next(load for load in netlist.loads[donor] if load in scan_pins)
edits.append((*moved, verilog_name(crowded)))

# a scan-enable pin on a buffer of its own from test_mode
stray = next(load for net in leaf_nets if net not in (crowded, donor)
             for load in netlist.loads[net] if load in scan_pins and load != moved)
added.append(" sg13g2_buf_2 tree_bad_stray (.A(test_mode), .X(tree_bad_stray_out));")
edits.append((*stray, "tree_bad_stray_out"))

text = netlist.text
for name in sorted({edit[0] for edit in edits}, key=lambda name: netlist.instances[name][2][0], reverse=True):
    start, end = netlist.instances[name][2]
    statement = text[start:end]
    for pin, net in [(pin, net) for other, pin, net in edits if other == name]:
        statement, count = re.subn(rf"\.{pin}\s*\([^)]*\)", lambda match: f".{pin}({net})", statement)
        if count != 1:
            sys.exit(f"tree_depth_bad: pin {pin} of {name} not found")
    text = text[:start] + statement + text[end:]
end = text.rindex("endmodule")
text = text[:end] + "\n".join(added) + "\n" + text[end:]
with open(arguments.target, "w") as handle:
    handle.write(text)
print(f"tree_depth_bad: {deepest[0]}/{deepest[1]} three buffers deeper, {spare[0]}/{spare[1]} on a buffer of its "
      f"own, {moved[0]}/{moved[1]} moved to {crowded}, {stray[0]}/{stray[1]} fed from test_mode")
