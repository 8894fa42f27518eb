#!/usr/bin/env python3
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

if len(sys.argv) != 2:
    sys.exit("usage: inserted_cells.py WORK_FOLDER")
work = sys.argv[1]

failures = []
meta = {}
census = {}
spares = Counter()
holds = []
repairs = []
hops = []
arrivals = {}

final_file = os.path.join(work, "final.tsv")
if not os.path.exists(final_file):
    print(f"FAIL inserted_cells: no {final_file}, the final stage did not run")
    sys.exit(1)

fields = {
    "hold": 15,
    "repair": 10,
    "hop": 14,
    "arrival": 2,
    "census": 2,
    "spare": 2,
    "meta": 2,
}
with open(final_file) as handle:
    for line_number, line in enumerate(handle, 1):
        record = line.rstrip("\n").split("\t")
        kind, values = record[0], record[1:]
        if kind not in fields or len(values) != fields[kind]:
            failures.append(f"line {line_number} of {final_file} not understood: {line.strip()[:80]}")
            continue
        if kind == "meta":
            meta[values[0]] = values[1]
        elif kind == "census":
            census[values[0]] = int(values[1])
        elif kind == "spare":
            spares[values[0]] = int(values[1])
        elif kind == "arrival":
            arrivals[values[0]] = float(values[1])
        elif kind == "hold":
            holds.append(dict(zip(
                "name master endpoint_kind endpoint capture_pin capture_clock capture_gate capture_leaf "
                "launch_pin launch_clocks launch_gate launch_leaf kinds slack round".split(), values)))
        elif kind == "repair":
            repairs.append(dict(zip(
                "name master root_kind root root_net loads clock sram port load_unit".split(), values)))
        else:
            hops.append(dict(zip(
                "launch capture scan holds root_kind launch_clock launch_gate launch_leaf capture_clock "
                "capture_gate capture_leaf launch_arrival capture_arrival slack".split(), values)))


def read_before(stage):
    found = defaultdict(dict)
    path = os.path.join(work, f"{stage}.tsv")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                record = line.rstrip("\n").split("\t")
                if record[0] == "meta":
                    found["meta"][record[1]] = record[2]
                elif record[0] == "missing":
                    found["missing"][record[1]] = 1
                elif record[2] not in ("INF", "-INF"):
                    found[record[0]][record[1]] = float(record[2])
    return found


before = read_before("before")
before_shift = read_before("before_shift")
before_meta = before["meta"]
before_slack = before["slack"]
before_nominal = before["nominal"]
before_arrival = before["arrival"]
shift_slack = before_shift["slack"]


def unit(name):
    if name.startswith("logic:") or name in ("-", ""):
        return "-"
    if "/" not in name:
        return "ports"
    instance = name.split("/")[0]
    return instance.split(".")[0] if "." in instance else "top"


def number(value):
    return f"{value:,}"


def table(header, rows, first=24, width=10):
    layout = f"{{:<{first}}}" + f" {{:>{width}}}" * (len(header) - 1)
    lines = [layout.format(*header)]
    lines += [layout.format(*[number(item) if isinstance(item, int) else item for item in row]) for row in rows]
    return "\n".join(lines)


def mean(values):
    return f"{statistics.mean(values):.3f}" if values else "-"


def below(slacks):
    if not slacks:
        return ["-", "-"]
    return [sum(1 for slack in slacks if slack < 0), sum(1 for slack in slacks if 0 <= slack < margin)]


def spread(values):
    if not values:
        return "-"
    return f"{statistics.mean(values):.3f}/{max(values):.3f}"


# hold classes
def hold_class(cell):
    endpoint = cell["endpoint_kind"]
    capture = cell["capture_clock"]
    launches = set(cell["launch_clocks"].split(","))
    if endpoint == "none":
        return "unclassified", "no endpoint with hold slack"
    if endpoint == "scan":
        return "scan shift", ""
    if endpoint == "sram":
        return "SRAM pins", ""
    if endpoint == "port":
        return "other", "into output ports"
    if capture not in ("core_clk", "fit_clk"):
        return "unclassified", f"capture clock {capture}"
    if launches & {"none", "-"} or any(clock.startswith("unknown") for clock in launches):
        return "unclassified", f"launch clock {cell['launch_clocks']}"
    other = launches - {capture, "port"}
    if other:
        return f"{'/'.join(sorted(other))} to {capture}", ""
    if capture in launches:
        return f"{capture}", ""
    return "other", "from input ports"


hold_classes = ["scan shift", "core_clk", "fit_clk", "core_clk to fit_clk", "fit_clk to core_clk", "SRAM pins",
                "other"]
hold_by_class = defaultdict(list)
other_reasons = Counter()
unclassified = Counter()
for cell in holds:
    name, reason = hold_class(cell)
    cell["class"] = name
    if name == "unclassified":
        unclassified[reason] += 1
    elif name == "other":
        other_reasons[reason] += 1
    hold_by_class[name].append(cell)
for name in hold_by_class:
    if name not in hold_classes and name != "unclassified":
        hold_classes.insert(-2, name)


# repair classes
def repair_class(cell):
    prefix = cell["name"].rstrip("0123456789").rstrip("_")
    cell["prefix"] = prefix
    loads = int(cell["loads"])
    if cell["root_kind"] == "none" or loads == 0:
        return "unclassified"
    if prefix in ("input", "output"):
        return "ports"
    if prefix in ("port_clock", "clock_slew") or int(cell["clock"]):
        return "clock nets"
    if int(cell["sram"]) or cell["root_kind"] == "sram":
        return "SRAM pins"
    if prefix in ("rebuffer", "split"):
        return "timing"
    if loads > 8:
        return "high fanout"
    if cell["root_kind"] == "port" or int(cell["port"]):
        return "ports"
    if prefix in ("wire", "max_length", "max_cap", "load_slew"):
        return "long wire"
    return "other"


repair_classes = ["high fanout", "long wire", "SRAM pins", "timing", "ports", "clock nets", "other"]
repair_by_class = defaultdict(list)
for cell in repairs:
    cell["class"] = repair_class(cell)
    repair_by_class[cell["class"]].append(cell)

print(f"Inserted cells of {meta.get('database', '?')}")
print("Generated by scripts/inserted_cells.tcl and scripts/inserted_cells.py. Fast corner, functional mode with")
print(f"scan_enable free as in hold repair; parasitics: {meta.get('parasitics', '?')}. Worst hold slack "
      f"{meta.get('worst_hold', '?')} ns.")
print()
others = sum(census.get(kind, 0) for kind in ("logic", "clock_tree", "planned_trees", "net_trees", "ties", "macros"))
print(table(["cells", "count"], [
    ["hold cells", census.get("hold", 0)],
    ["repair buffers", census.get("repair", 0)],
    ["logic and registers", census.get("logic", 0)],
    ["clock tree", census.get("clock_tree", 0)],
    ["reset and scan-enable trees", census.get("planned_trees", 0)],
    ["planned trees of other nets over fanout 8", census.get("net_trees", 0)],
    ["tie cells", census.get("ties", 0)],
    ["spare cells", sum(spares.values())],
    ["macros", census.get("macros", 0)],
    ["total", census.get("hold", 0) + census.get("repair", 0) + others + sum(spares.values())],
], first=42))
print(f"(antenna diodes {number(census.get('antenna', 0))} and fillers {number(census.get('fillers', 0))} not counted;"
      f" hold cells found by name alone {census.get('hold_by_name', 0)}, by master alone "
      f"{census.get('hold_by_master', 0)})")
print("spare cells by kind, their own tie cells and diodes included: "
      + (", ".join(f"{kind} {number(count)}" for kind, count in sorted(spares.items())) or "none"))

# table 1
print()
print("Hold cells by path class (the endpoint of least hold slack among the loads of each chain)")
units = sorted({unit(cell["endpoint"]) for cell in holds})
rows = []
for name in hold_classes + (["unclassified"] if hold_by_class["unclassified"] else []):
    cells = hold_by_class[name]
    rows.append([name, len(cells), len({cell["endpoint"] for cell in cells}),
                 sum(1 for cell in cells if "," in cell["kinds"])])
rows.append(["total", len(holds), len({cell["endpoint"] for cell in holds}),
             sum(1 for cell in holds if "," in cell["kinds"])])
print(table(["class", "cells", "endpoints", "shared"], rows))
print("(shared: the chain also reaches endpoints of another kind)")
for reason, count in other_reasons.most_common():
    print(f"other: {count} {reason}")
for reason, count in unclassified.most_common():
    print(f"unclassified: {count}, {reason}")

short = {"scan shift": "scan", "core_clk": "core", "fit_clk": "fit", "core_clk to fit_clk": "core>fit",
         "fit_clk to core_clk": "fit>core", "SRAM pins": "SRAM", "other": "other", "unclassified": "unclass."}
columns = [name for name in hold_classes if hold_by_class[name]] + \
    (["unclassified"] if hold_by_class["unclassified"] else [])

print()
print("Hold cells by the repair round that inserted them (the first database of the flow that holds them)")
rounds = {"4_cts": "after the tree, func", "5_4_eco_hold": "ECO 5_4, func", "5_5_eco": "ECO 5_5, shift",
          "5_7_eco": "ECO 5_7, func", "-": "round not known"}
rows = []
for name, label in rounds.items():
    counts = Counter(cell["class"] for cell in holds if cell["round"] == name)
    if counts or name != "-":
        rows.append([label] + [counts[column] for column in columns] + [sum(counts.values())])
print(table(["round"] + [short.get(column, column) for column in columns] + ["total"], rows, width=9))
print("(all at the fast corner; the functional rounds leave scan_enable free, so they time the scan inputs too)")

print()
print("Hold cells by unit of the endpoint")
rows = []
for name in units:
    counts = Counter(cell["class"] for cell in holds if unit(cell["endpoint"]) == name)
    rows.append([name] + [counts[column] for column in columns] + [sum(counts.values())])
print(table(["unit"] + [short.get(column, column) for column in columns] + ["total"], rows, width=9))

# table 2
print()
print("Repair buffers by net class (the driver and loads of each buffer tree)")
prefixes = [prefix for prefix, count in Counter(cell["prefix"] for cell in repairs).most_common()]
rows = []
for name in repair_classes + (["unclassified"] if repair_by_class["unclassified"] else []):
    counts = Counter(cell["prefix"] for cell in repair_by_class[name])
    rows.append([name, len(repair_by_class[name])] + [counts[prefix] for prefix in prefixes])
totals = Counter(cell["prefix"] for cell in repairs)
rows.append(["total", len(repairs)] + [totals[prefix] for prefix in prefixes])
print(table(["class", "cells"] + prefixes, rows, first=14, width=9))
print("(high fanout: over 8 loads, the kit's fanout limit; long wire: 8 loads or fewer)")

trees = defaultdict(list)
for cell in repairs:
    trees[(cell["root_net"], cell["root"], cell["loads"])].append(cell)
largest = sorted(trees.items(), key=lambda item: -len(item[1]))[:5]
print("largest trees: " + ", ".join(
    f"{root} ({number(int(loads))} loads) {number(len(cells))}" for (net, root, loads), cells in largest))

print()
print("Repair buffers by unit of the driver, or of most loads where the driver has no hierarchical name")
for cell in repairs:
    cell["unit"] = unit(cell["root"])
    if re.match(r"_\d+_/", cell["root"]) and cell["load_unit"] != "-":
        cell["unit"] = cell["load_unit"]
units = sorted({cell["unit"] for cell in repairs})
columns = [name for name in repair_classes if repair_by_class[name]] + \
    (["unclassified"] if repair_by_class["unclassified"] else [])
rows = []
for name in units:
    counts = Counter(cell["class"] for cell in repairs if cell["unit"] == name)
    rows.append([name] + [counts[column] for column in columns] + [sum(counts.values())])
print(table(["unit"] + [column.split()[0] for column in columns] + ["total"], rows, width=9))


# table 3: the largest hold class, path by path
def relation(launch_clock, launch_gate, launch_leaf, capture_clock, capture_gate, capture_leaf):
    if launch_clock != capture_clock:
        return f"{launch_clock} to {capture_clock}"
    if launch_leaf == capture_leaf:
        return "same leaf net"
    if launch_gate == capture_gate:
        return "same subtree, other leaf"
    if launch_gate == "root":
        return "ungated to gated"
    if capture_gate == "root":
        return "gated to ungated"
    return "between two gates"


relations = ["same leaf net", "same subtree, other leaf", "ungated to gated", "gated to ungated", "between two gates",
             "core_clk to fit_clk", "fit_clk to core_clk", "from a port", "through logic"]
margin = float(meta.get("hold_margin", "0"))
largest_class = max((name for name in hold_by_class if name != "unclassified"),
                    key=lambda name: len(hold_by_class[name]), default=None)
print()
if largest_class is None:
    failures.append("no hold cell classified")
else:
    paths = defaultdict(list)
    for cell in hold_by_class[largest_class]:
        paths[(cell["launch_pin"], cell["endpoint"])].append(cell)
    groups = defaultdict(list)
    for (launch, endpoint), cells in paths.items():
        cell = cells[0]
        if launch.startswith("logic:"):
            kind = "through logic"
        elif cell["launch_clocks"] == "port":
            kind = "from a port"
        else:
            kind = relation(cell["launch_clocks"], cell["launch_gate"], cell["launch_leaf"], cell["capture_clock"],
                            cell["capture_gate"], cell["capture_leaf"])
        groups[kind].append((launch, endpoint, cell["capture_pin"], len(cells)))
    before_note = "before hold repair: " + (
        f"{before_meta.get('database', '?')}, {before_meta.get('parasitics', '?')}, worst hold slack "
        f"{float(before_meta.get('worst_hold', 'nan')):.3f} ns" if before_meta else "not measured, no database")
    if before["missing"]:
        print(f"{number(len(before['missing']))} pins not found in the database before hold repair")
    print(f"Largest hold class: {largest_class}, {number(len(hold_by_class[largest_class]))} cells on "
          f"{number(len(paths))} paths, by clock subtrees of launch and capture")
    print(f"skew: capture minus launch clock arrival, ns without derates, mean/max; {before_note}")
    rows = []
    for kind in relations:
        items = groups.get(kind, [])
        if not items:
            continue
        skews = [arrivals[capture] - arrivals[launch] for launch, endpoint, capture, cells in items
                 if launch in arrivals and capture in arrivals]
        early = [before_arrival[capture] - before_arrival[launch] for launch, endpoint, capture, cells in items
                 if launch in before_arrival and capture in before_arrival]
        slacks = [before_slack[endpoint] for launch, endpoint, capture, cells in items if endpoint in before_slack]
        nominal = [before_nominal[endpoint] for launch, endpoint, capture, cells in items
                   if endpoint in before_nominal]
        rows.append([kind, len(items), sum(cells for launch, endpoint, capture, cells in items), spread(skews),
                     spread(early), mean(slacks), mean(nominal), f"{min(slacks):.3f}" if slacks else "-",
                     *below(slacks)])
    slacks = [before_slack[endpoint] for launch, endpoint in paths if endpoint in before_slack]
    rows.append(["total", len(paths), len(hold_by_class[largest_class]), "", "", mean(slacks), "", "",
                 *below(slacks)])
    print(table(["launch to capture", "paths", "cells", "skew", "skew bef.", "slack bef", "no OCV", "worst",
                 "below 0", f"0 to {margin:g}"], rows, width=11))
    print("(slack bef: mean hold slack of the endpoint before repair, with the SDC's derates; no OCV: the same "
          "without them)")
    if shift_slack:
        pairs = [(before_slack[endpoint], shift_slack[endpoint]) for launch, endpoint in paths
                 if endpoint in before_slack and endpoint in shift_slack]
        close = sum(1 for functional, shift in pairs if abs(functional - shift) < 0.005)
        print(f"shift mode before repair: {number(close)} of {number(len(pairs))} endpoints within 5 ps of the "
              f"functional slack, {number(sum(1 for functional, shift in pairs if shift < margin))} below "
              f"{margin:g} ns")
    else:
        print("shift mode before repair: not measured")

    if largest_class == "scan shift":
        print()
        print("Every scan hop of the chains, by clock subtrees of launch and capture")
        groups = defaultdict(list)
        for hop in hops:
            if hop["root_kind"] == "port":
                kind = "from a port"
            elif hop["root_kind"] != "register":
                kind = "through logic"
            else:
                kind = relation(hop["launch_clock"], hop["launch_gate"], hop["launch_leaf"], hop["capture_clock"],
                                hop["capture_gate"], hop["capture_leaf"])
            groups[kind].append(hop)
        rows = []
        for kind in relations:
            items = groups.get(kind, [])
            if not items:
                continue
            skews = [float(hop["capture_arrival"]) - float(hop["launch_arrival"]) for hop in items
                     if hop["launch_arrival"] != "-"]
            slacks = [before_slack[hop["scan"]] for hop in items if hop["scan"] in before_slack]
            nominal = [before_nominal[hop["scan"]] for hop in items if hop["scan"] in before_nominal]
            held = [hop for hop in items if int(hop["holds"])]
            rows.append([kind, len(items), len(held), f"{100 * len(held) / len(items):.0f}%",
                         sum(int(hop["holds"]) for hop in items), spread(skews), mean(slacks), mean(nominal)])
        rows.append(["total", len(hops), sum(1 for hop in hops if int(hop["holds"])), "",
                     sum(int(hop["holds"]) for hop in hops), "", "", ""])
        print(table(["launch to capture", "hops", "held", "share", "cells", "skew", "slack bef", "no OCV"], rows,
                    width=10))
        print("(held: hops with a hold cell on them; cells counts every hold cell on a hop, whatever its class)")

        arrival = defaultdict(list)
        for hop in hops:
            arrival[(hop["capture_clock"], "gated" if hop["capture_gate"] != "root" else "ungated")].append(
                float(hop["capture_arrival"]))
        print("clock arrival at the scan flip-flops, ns mean (min to max): " + ", ".join(
            f"{clock} {gate} {statistics.mean(values):.3f} ({min(values):.3f} to {max(values):.3f}, "
            f"{number(len(values))})" for (clock, gate), values in sorted(arrival.items())))

# checks
if census.get("hold", -1) != len(holds):
    failures.append(f"{len(holds)} hold cells classified, {census.get('hold')} found")
if census.get("repair", -1) != len(repairs):
    failures.append(f"{len(repairs)} repair buffers classified, {census.get('repair')} found")
if hold_by_class["unclassified"]:
    names = " ".join(cell["name"] for cell in hold_by_class["unclassified"][:5])
    failures.append(f"{len(hold_by_class['unclassified'])} hold cells unclassified ({names})")
if repair_by_class["unclassified"]:
    names = " ".join(cell["name"] for cell in repair_by_class["unclassified"][:5])
    failures.append(f"{len(repair_by_class['unclassified'])} repair buffers unclassified ({names})")
if not hops:
    failures.append("no scan hop found")

print()
for failure in failures:
    print(f"FAIL inserted_cells: {failure}")
if failures:
    sys.exit(1)
print(f"PASS inserted_cells: {number(len(holds))} hold cells and {number(len(repairs))} repair buffers, every one "
      f"classified")
