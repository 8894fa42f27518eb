#!/usr/bin/env python3
"""Figures of a metal-only change for its run record, from the start and final DEF, the change's log and the final
timing reports of both builds."""

import argparse
import re
import sys

MODES = ("func_slow", "func_fast", "shift_slow", "shift_fast")


def plain(name):
    return name.replace("\\", "")


def route_shapes(words):
    """The wires, vias and patches of a net's routing, as a set, so that their order does not count."""
    shapes = set()
    index = 0
    layer = None
    point = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            point = None
            index += 2
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                layer += ":" + words[index]
                index += 1
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                shapes.add((layer, min(point, (x, y)), max(point, (x, y))))
            point = (x, y)
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            shapes.add((layer, "rect", point, tuple(words[index + 2:end])))
            index = end + 1
        elif word in ("+", "SHAPE", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
            index += 1
        elif re.fullmatch(r"\d+", word):
            index += 1
        else:
            shapes.add((layer, "via", word, point))
            index += 1
    return frozenset(shapes)


def read_def(path):
    """Routing and clock use of each net, and fill shapes by layer."""
    nets = {}
    clocks = set()
    fills = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "FILLS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "FILLS":
                if words[0] == "-" and words[1] == "LAYER":
                    fills[words[2]] = fills.get(words[2], 0) + 1
            elif section == "NETS":
                statement.extend(words)
                if words[-1] == ";":
                    name = plain(statement[1])
                    for position, word in enumerate(statement[:-1]):
                        if word == "USE" and statement[position + 1] == "CLOCK":
                            clocks.add(name)
                    routing = statement[statement.index("ROUTED"):-1] if "ROUTED" in statement else []
                    nets[name] = route_shapes(routing)
                    statement = []
    if not nets:
        raise ValueError(f"{path}: no NETS section")
    return nets, clocks, fills


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            found = re.match(r"worst slack (max|min) (\S+)$", line.strip())
            if found:
                slacks[found.group(1)] = float(found.group(2))
    if set(slacks) != {"max", "min"}:
        raise ValueError(f"{path}: no worst slack max and min")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="build folder of the start database")
    parser.add_argument("--final", required=True, help="build folder of the change")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        start_nets, start_clocks, start_fills = read_def(f"{arguments.start}/6_final.def")
        final_nets, final_clocks, final_fills = read_def(f"{arguments.final}/6_final.def")
        with open(f"{arguments.final}/metal_rerouted.txt") as file:
            rerouted = {plain(line.strip()) for line in file if line.strip()}
        with open(f"{arguments.final}/5_metal.log") as file:
            log = file.read()
        before = {mode: read_slacks(f"{arguments.start}/6_report_{mode}.log") for mode in MODES}
        after = {mode: read_slacks(f"{arguments.final}/6_report_{mode}.log") for mode in MODES}
    except (OSError, ValueError) as error:
        print(f"FAIL metal_record: {error}")
        return 1

    moved = sorted(name for name in final_nets if name not in rerouted and name in start_nets
                   and final_nets[name] != start_nets[name])
    moved_clocks = [name for name in moved if name in final_clocks]
    lost = sorted(set(start_nets) - set(final_nets) - rerouted)
    global_antennas = re.findall(r"\[INFO GRT-0012\] Found (\d+) antenna violations", log)
    jumpers = re.findall(r"\[INFO GRT-\d+\] (.*jumper.*)", log, flags=re.IGNORECASE)
    diodes = re.findall(r"^metal eco: antenna on (\S+), spare diode (\S+)", log, flags=re.MULTILINE)
    left = re.search(r"^metal eco: spare diodes connected: \d+, nets with antenna violations left: (\d+)$", log,
                     flags=re.MULTILINE)
    cells = re.search(r"^metal eco: (\d+) cells as in the start database", log, flags=re.MULTILINE)
    if not left or not cells or not global_antennas:
        print(f"FAIL metal_record: {arguments.final}/5_metal.log has no antenna or cell summary")
        return 1

    lines = [
        f"start: {arguments.start}/6_final.def",
        f"change: {arguments.final}/6_final.def",
        f"cells as in the start database: {cells.group(1)}",
        f"nets rerouted (pins changed): {len(rerouted)}",
        f"untouched nets whose wires moved: {len(moved)} of {len(final_nets) - len(rerouted)}, "
        f"{len(moved_clocks)} of them clock nets",
        f"untouched nets missing from the change: {len(lost)}",
        f"antenna violations on the global routes: {', '.join(global_antennas)}",
        f"layer jumpers: {'; '.join(jumpers) if jumpers else 'none reported'}",
        f"spare diodes connected: {len(diodes)}",
        f"antenna violations left: {left.group(1)}",
    ]
    for layer in sorted(set(start_fills) | set(final_fills)):
        lines.append(f"fill shapes on {layer}: {start_fills.get(layer, 0)} before, {final_fills.get(layer, 0)} after")
    lines.append("")
    lines.append(f"{'mode and corner':<16}{'setup before':>14}{'after':>8}{'hold before':>14}{'after':>8}")
    for mode in MODES:
        lines.append(f"{mode:<16}{before[mode]['max']:>+14.2f}{after[mode]['max']:>+8.2f}"
                     f"{before[mode]['min']:>+14.2f}{after[mode]['min']:>+8.2f}")
    for net, diode in diodes:
        lines.append(f"diode {diode} on {net}")
    for name in moved_clocks[:20]:
        lines.append(f"clock net moved: {name}")
    for name in [name for name in moved if name not in final_clocks][:20]:
        lines.append(f"net moved: {name}")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("") + len(MODES) + 2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
