#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# root net, name prefix of the planned buffers, and the most buffers allowed from the root to a load (0 for no limit)
TREES = {
    "reset": ("reset_n", "reset_tree_", 6),
    "scan_enable": ("scan_enable", "scan_enable_tree_", 0),
}
MAX_FANOUT = 8
# Antenna diodes are not loads for the fanout limit, as in the sign-off's electrical check.
DIODE_CELLS = {"sg13g2_antennanp"}
# the reset synchronizer's own flip-flops are reset from the port
RESET_PORTS = {"rst_n"}
SPARE_FLOP = re.compile(r"spare_c\d+_dff\d+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def liberty_groups(text):
    """Parse Liberty text into nested groups of (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*)|\}', text)
    root = ("library", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
    return root


def read_cells(liberty_files):
    """Pin directions, buffers, constant drivers, asynchronous pins and scan-enable pins of each cell."""
    cells = {}
    for file_name in liberty_files:
        with open(file_name) as handle:
            library = liberty_groups(handle.read())
        for top in library[3]:
            for cell in (group for group in top[3] if group[0] == "cell"):
                pins = {}
                functions = {}
                asynchronous = set()
                scan_enable = set()
                for group in cell[3]:
                    if group[0] == "pin":
                        pins[group[1]] = group[2].get("direction", "")
                        functions[group[1]] = group[2].get("function", "")
                    elif group[0] in ("ff", "latch"):
                        for key in ("clear", "preset"):
                            asynchronous.update(re.findall(r"\w+", group[2].get(key, "")))
                    elif group[0] == "test_cell":
                        for pin in group[3]:
                            if pin[0] == "pin" and pin[2].get("signal_type") == "test_scan_enable":
                                scan_enable.add(pin[1])
                inputs = [pin for pin, direction in pins.items() if direction == "input"]
                outputs = [pin for pin, direction in pins.items() if direction == "output"]
                cells[cell[1]] = {
                    "outputs": set(outputs),
                    "buffer": len(inputs) == 1 and len(outputs) == 1 and functions[outputs[0]] == inputs[0],
                    "constant": not inputs and bool(outputs),
                    "asynchronous": asynchronous & set(inputs),
                    "scan_enable": scan_enable & set(inputs),
                    "input": inputs[0] if len(inputs) == 1 else None,
                }
    return cells


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(file_name):
    """Instances as {name: (cell, {pin: net}, span)}, input ports, and net aliases from assign statements."""
    with open(file_name) as handle:
        text = handle.read()
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in connection.findall(body) if net}
        instances[net_name(name)] = (cell, pins, match.span())
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        width = match.group(1)
        for name in (net_name(item) for item in match.group(2).split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
    aliases = {net_name(left): net_name(right) for left, right in
               re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", text, re.M)}
    return text, instances, inputs, aliases


class Netlist:
    def __init__(self, file_name, cells):
        self.text, self.instances, self.inputs, self.aliases = read_netlist(file_name)
        if not self.instances:
            raise ValueError(f"no cell instance read from {file_name}")
        unknown = sorted({cell for cell, pins, span in self.instances.values() if cell not in cells})
        if unknown:
            raise ValueError(f"cells without a Liberty view: {' '.join(unknown[:5])}")
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.diodes = 0
        for name, (cell, pins, span) in self.instances.items():
            if cell in DIODE_CELLS:
                self.diodes += 1
                continue
            for pin, net in pins.items():
                net = self.resolve(net, self.aliases)
                if pin in cells[cell]["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def resolve(net, aliases):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def buffer_output(self, name):
        cell, pins, span = self.instances[name]
        if not self.cells[cell]["buffer"]:
            return None
        return pins.get(next(iter(self.cells[cell]["outputs"])))

    def source(self, net):
        """The net at the top of a net's buffer chain, and how many buffers lie between."""
        buffers = 0
        while net in self.drivers:
            name, pin = self.drivers[net]
            cell, pins, span = self.instances[name]
            if not self.cells[cell]["buffer"]:
                break
            net = pins.get(self.cells[cell]["input"])
            buffers += 1
        return net, buffers

    def planned_path(self, net, root, prefix):
        """Whether a net hangs below the root behind at least one buffer, every one of them a planned one."""
        net = self.resolve(net, self.aliases)
        buffers = 0
        seen = set()
        while net != root:
            if net not in self.drivers or net in seen:
                return False
            seen.add(net)
            name, pin = self.drivers[net]
            cell, pins, span = self.instances[name]
            if not self.cells[cell]["buffer"] or not name.startswith(prefix):
                return False
            net = self.resolve(pins.get(self.cells[cell]["input"], ""), self.aliases)
            buffers += 1
        return buffers > 0

    def walk(self, root):
        """Each load below a root net through buffers, with its depth, and the tree's nets and buffers."""
        depths = {}
        nets = [root]
        buffers = []
        frontier = [(root, 0)]
        while frontier:
            net, depth = frontier.pop()
            for name, pin in self.loads.get(net, []):
                output = self.buffer_output(name)
                if output is None:
                    depths[(name, pin)] = depth
                else:
                    buffers.append(name)
                    nets.append(output)
                    frontier.append((output, depth + 1))
        return depths, nets, buffers


def expected_loads(netlist, kind):
    """Asynchronous set and reset pins that no tie cell or port drives, or every scan-enable pin."""
    found = []
    for name, (cell, pins, span) in netlist.instances.items():
        for pin in sorted(netlist.cells[cell]["asynchronous" if kind == "reset" else "scan_enable"]):
            net = pins.get(pin)
            if net is None:
                found.append((name, pin))
                continue
            if kind == "reset":
                top, buffers = netlist.source(net)
                driver = netlist.drivers.get(top)
                if top in RESET_PORTS:
                    continue
                if driver and netlist.cells[netlist.instances[driver[0]][0]]["constant"]:
                    continue
            found.append((name, pin))
    return found


def check(netlist, kind, failures):
    root, prefix, depth_limit = TREES[kind]
    if root not in netlist.loads:
        failures.append(f"{kind}: no net {root} with loads")
        return
    depths, nets, buffers = netlist.walk(root)
    expected = expected_loads(netlist, kind)
    if not expected:
        failures.append(f"{kind}: no {kind} pin found in the netlist")
        return

    missing = [f"{name}/{pin}" for name, pin in expected if (name, pin) not in depths]
    expected_set = set(expected)
    others = Counter(netlist.instances[name][0] for name, pin in depths if (name, pin) not in expected_set)
    histogram = Counter(depths[load] for load in expected if load in depths)
    deepest = max(histogram) if histogram else 0
    crowded = [(net, len(netlist.loads.get(net, []))) for net in nets
               if len(netlist.loads.get(net, [])) > MAX_FANOUT]
    unplanned = [name for name in buffers if not name.startswith(prefix)]
    masters = Counter(netlist.instances[name][0] for name in buffers)

    print(f"tree_depth: {kind}: {len(expected)} loads below {root}, {len(buffers)} buffers "
          f"({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})")
    print(f"tree_depth: {kind}: buffers from the root to a load: "
          + ", ".join(f"{depth}: {count}" for depth, count in sorted(histogram.items())) + f"; most {deepest}")
    most = max(len(netlist.loads.get(net, [])) for net in nets)
    print(f"tree_depth: {kind}: {len(nets)} tree nets, most loads on one {most}"
          f"; {len(unplanned)} buffers not named {prefix}*; other loads: "
          + (", ".join(f"{count} {master}" for master, count in sorted(others.items())) or "none"))

    if depth_limit and deepest > depth_limit:
        over = sum(count for depth, count in histogram.items() if depth > depth_limit)
        failures.append(f"{kind}: {over} loads more than {depth_limit} buffers deep (most {deepest})")
    for net, count in crowded[:5]:
        failures.append(f"{kind}: tree net {net} drives {count} loads, over {MAX_FANOUT}")
    if len(crowded) > 5:
        failures.append(f"{kind}: {len(crowded)} tree nets over {MAX_FANOUT} loads in all")
    for load in missing[:5]:
        failures.append(f"{kind}: {load} is not reached through the tree")
    if len(missing) > 5:
        failures.append(f"{kind}: {len(missing)} loads not reached through the tree in all")
    if unplanned:
        failures.append(f"{kind}: {len(unplanned)} buffers in the tree that are not planned ones, "
                        f"such as {unplanned[0]}")

    # A metal-only change cannot give a spare flip-flop its reset later, so each one must hang on the planned tree.
    if kind == "reset":
        spares = [(name, pin) for name, (cell, pins, span) in sorted(netlist.instances.items())
                  if SPARE_FLOP.match(name) for pin in sorted(netlist.cells[cell]["asynchronous"])]
        stray = [f"{name}/{pin}" for name, pin in spares
                 if not netlist.planned_path(netlist.instances[name][1].get(pin, ""), root, prefix)]
        print(f"tree_depth: reset: spare flip-flops: {len(spares) - len(stray)} reset pins through the tree")
        for load in stray[:5]:
            failures.append(f"reset: spare flip-flop {load} is not reached through the tree")
        if len(stray) > 5:
            failures.append(f"reset: {len(stray)} spare flip-flop reset pins not reached through the tree in all")


def main():
    parser = argparse.ArgumentParser(description="Depth, fanout and reach of the planned reset and scan-enable trees")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        netlist = Netlist(arguments.netlist, read_cells(arguments.liberty))
    except (OSError, ValueError) as error:
        print(f"FAIL tree_depth: {error}")
        sys.exit(1)
    for kind in TREES:
        check(netlist, kind, failures)

    for failure in failures:
        print(f"FAIL tree_depth: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS tree_depth: {arguments.netlist}")


if __name__ == "__main__":
    main()
