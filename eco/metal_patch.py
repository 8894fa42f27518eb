#!/usr/bin/env python3
"""Read a metal-only patch and write it as Tcl lists for flow/metal_eco.tcl.

A patch is a TOML file with one [[change]] table for each change:

    [[change]]
    place = "output edge"                                # free text for the log
    spares = ["spare_c31_buf_2_0"]                       # the spare cells that the change uses
    new_nets = ["metal_spare_c31_buf_2_0"]               # nets that the change creates
    connect = [["spare_c31_buf_2_0/A", "u_output_stage.status_word1[28]"],
               ["spare_c31_buf_2_0/X", "metal_spare_c31_buf_2_0"],
               ["u_output_stage.status_word1[29]$_DFF_/D", "metal_spare_c31_buf_2_0"]]
    disconnect = []                                      # pins left open

Cells, pins and nets are named as the netlist names them. A connected pin leaves the net that it was on. The patch is
refused, before any database is read, when a change names a cell that is not on the spare list, when a spare is used
twice, or when a pin is named that the spare's cell does not have.
"""

import argparse
import re
import sys
import tomllib

CHANGE_KEYS = {"place", "spares", "new_nets", "connect", "disconnect"}


def read_spares(path):
    spares = {}
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file if line.strip()]
    if not lines or not lines[0].startswith("instance"):
        raise ValueError(f"{path}: no header line starting with 'instance'")
    header = lines[0].split("\t")
    if header[:2] != ["instance", "master"]:
        raise ValueError(f"{path}: header '{lines[0]}' does not start with instance and master")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"{path} line {number}: {len(fields)} columns, the header has {len(header)}")
        spares[fields[0]] = fields[1]
    if not spares:
        raise ValueError(f"{path}: no spare cells")
    return spares


def read_signal_pins(paths):
    pins = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = set()
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    pins[macro].add(pin)
                elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[macro].discard(pin)
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return pins


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def tcl_word(text):
    if not text or re.search(r"[{}\\\n]", text):
        raise ValueError(f"name '{text}' cannot be passed to the flow")
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_word(item) for item in items)


def check(patch, spares, signal_pins):
    faults = []
    changes = patch.get("change")
    unknown = set(patch) - {"change"}
    if unknown:
        faults.append(f"unknown keys {sorted(unknown)}")
    if not isinstance(changes, list) or not changes:
        faults.append("no [[change]] table")
        return faults, []

    used = {}
    twice = set()
    named_pins = {}
    created = {}
    resolved = []
    for number, change in enumerate(changes, 1):
        label = f"change {number}" + (f" ({change['place']})" if isinstance(change.get("place"), str) else "")
        unknown = set(change) - CHANGE_KEYS
        if unknown:
            faults.append(f"{label}: unknown keys {sorted(unknown)}")
        names = change.get("spares", [])
        new_nets = change.get("new_nets", [])
        connect = change.get("connect", [])
        disconnect = change.get("disconnect", [])
        if not isinstance(names, list) or not names or not all(isinstance(name, str) for name in names):
            faults.append(f"{label}: spares must be a list of cell names")
            continue
        if not isinstance(new_nets, list) or not all(isinstance(net, str) for net in new_nets):
            faults.append(f"{label}: new_nets must be a list of net names")
            continue
        if not isinstance(connect, list) or not all(
                isinstance(pair, list) and len(pair) == 2 and all(isinstance(word, str) for word in pair)
                for pair in connect):
            faults.append(f"{label}: connect must be a list of [pin, net] pairs")
            continue
        if not isinstance(disconnect, list) or not all(isinstance(pin, str) for pin in disconnect):
            faults.append(f"{label}: disconnect must be a list of pins")
            continue
        if not connect and not disconnect:
            faults.append(f"{label}: connects and disconnects nothing")

        for name in names:
            if name not in spares:
                faults.append(f"{label}: {name} is not a spare cell")
            elif name in used:
                faults.append(f"{label}: spare {name} is used twice, first in change {used[name]}")
                twice.add(name)
            else:
                used[name] = number

        for net in new_nets:
            if net in created:
                faults.append(f"{label}: new net {net} is created twice, first in change {created[net]}")
            created[net] = number

        pins = [pin for pin, _ in connect] + disconnect
        for pin in pins:
            instance, slash, terminal = pin.rpartition("/")
            if not slash or not instance or not terminal:
                faults.append(f"{label}: '{pin}' is not INSTANCE/PIN")
                continue
            if re.search(r"\s", pin):
                faults.append(f"{label}: pin '{pin}' holds white space")
            if pin in named_pins and instance not in twice:
                faults.append(f"{label}: pin {pin} is named twice, first in change {named_pins[pin]}")
            named_pins[pin] = number
            if instance in spares:
                if instance not in names:
                    faults.append(f"{label}: pin {pin} is on spare {instance}, which the change does not list")
                master = spares[instance]
                if master not in signal_pins:
                    faults.append(f"{label}: spare {instance} is a {master}, which no LEF has")
                elif terminal not in signal_pins[master]:
                    faults.append(f"{label}: spare {instance} ({master}) has no pin {terminal}")
        for name in names:
            if name in spares and not any(pin.rpartition("/")[0] == name for pin in pins):
                faults.append(f"{label}: spare {name} is listed but none of its pins is named")
        for net in [net for _, net in connect] + new_nets:
            if not net or re.search(r"\s", net):
                faults.append(f"{label}: net name '{net}' is empty or holds white space")

        resolved.append((label, names, new_nets, connect, disconnect))
    return faults, resolved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patch")
    parser.add_argument("--spares", required=True, help="spare list (instance, master, x_um, y_um, cluster, domain)")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, for their pins")
    parser.add_argument("--out", help="Tcl file for flow/metal_eco.tcl")
    arguments = parser.parse_args()

    try:
        with open(arguments.patch, "rb") as file:
            patch = tomllib.load(file)
        spares = read_spares(arguments.spares)
        signal_pins = read_signal_pins(arguments.lef)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL metal_patch: {error}")
        return 1

    faults, resolved = check(patch, spares, signal_pins)
    if faults:
        for fault in faults:
            print(f"FAIL metal_patch: {fault}")
        print(f"metal patch: {arguments.patch} refused, {plural(len(faults), 'fault')}")
        return 1

    lines = [f"# written by eco/metal_patch.py from {arguments.patch}", "set patch_changes {}"]
    try:
        for label, names, new_nets, connect, disconnect in resolved:
            pairs = " ".join("{" + tcl_list(pair) + "}" for pair in connect)
            lines.append(f"lappend patch_changes [list {tcl_word(label)} [list {tcl_list(names)}] "
                         f"[list {tcl_list(new_nets)}] [list {pairs}] [list {tcl_list(disconnect)}]]")
    except ValueError as error:
        print(f"FAIL metal_patch: {error}")
        return 1
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write("\n".join(lines) + "\n")
    spare_count = sum(len(names) for _, names, _, _, _ in resolved)
    pin_count = sum(len(connect) + len(disconnect) for _, _, _, connect, disconnect in resolved)
    print(f"metal patch: {arguments.patch}, {plural(len(resolved), 'change')}, {plural(spare_count, 'spare cell')}, "
          f"{plural(pin_count, 'pin')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
