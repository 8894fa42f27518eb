#!/usr/bin/env python3
import argparse
import os
import re
import sys

# wire capacitance factors of the update, by routing layer
CAP_FACTORS = {"Metal1": 1.10, "Metal2": 1.10, "Metal3": 1.10, "Metal4": 1.10, "Metal5": 1.10, "TopMetal1": 1.06}
# sign-off's capacitance scale of the kit's nominal extraction rules at its slow and fast corners; sign-off reads a
# project's own rules as they are, so the update writes one file for each corner
CORNER_SCALES = {"slow": 1.12, "fast": 0.88}
# layer numbers of the extraction rules, from the bottom
RULE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def liberty_cells(text):
    """Yield (name, body) for each cell group of a Liberty file."""
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def banned_cells(liberty):
    with open(liberty) as handle:
        text = handle.read()
    tri_state = []
    delay_gates = []
    set_reset_scan = []
    for name, body in liberty_cells(text):
        if re.search(r"\bthree_state\s*:", body):
            tri_state.append(name)
        if "dlygate" in name:
            area = float(re.search(r"\barea\s*:\s*([\d.eE+-]+)", body).group(1))
            delay_gates.append((area, name))
        flip_flop = re.search(r"\bff\s*\(.*?\)\s*\{(.*?)\}", body, re.S)
        if flip_flop and re.search(r"\bclear\s*:", flip_flop.group(1)) and re.search(r"\bpreset\s*:", flip_flop.group(1)) \
                and re.search(r"\btest_cell\s*\(|signal_type\s*:\s*\"?test_scan_enable", body):
            set_reset_scan.append(name)
    delay_gates.sort()
    if not tri_state or len(delay_gates) < 2 or not set_reset_scan:
        sys.exit(f"kit_update: {liberty} lacks a class of banned cell (tri-state {len(tri_state)}, "
                 f"delay gates {len(delay_gates)}, scan flops with set and reset {len(set_reset_scan)})")
    return {
        "tri-state buffers and inverters": sorted(tri_state),
        "the two smallest delay gates": [name for area, name in delay_gates[:2]],
        "scan flip-flops with asynchronous set and reset": sorted(set_reset_scan),
    }


def scale_set_rc(source):
    """Raise -capacitance on the Metal layers and the wire RC averages of the platform's setRC.tcl."""
    lines = []
    with open(source) as handle:
        for line in handle:
            layer = re.search(r"-layer\s+(\S+)", line)
            average = re.match(r"\s*set_wire_rc\b", line)
            factor = None
            if layer and layer.group(1) in CAP_FACTORS:
                factor = CAP_FACTORS[layer.group(1)]
            elif average:
                factor = CAP_FACTORS["Metal2"]
            if factor is not None:
                line = re.sub(r"(-capacitance\s+)([\d.eE+-]+)",
                              lambda match: f"{match.group(1)}{float(match.group(2)) * factor:.6E}", line)
            lines.append(line)
    return lines


def top_metal_rc(tech_lef):
    """TopMetal1's capacitance per um from the technology LEF, raised, as the platform sets no RC for it."""
    with open(tech_lef) as handle:
        text = handle.read()
    layer = re.search(r"LAYER TopMetal1\b(.*?)END TopMetal1", text, re.S).group(1)
    width = float(re.search(r"\bWIDTH\s+([\d.]+)", layer).group(1))
    area_cap = float(re.search(r"CPERSQDIST\s+([\d.eE+-]+)", layer).group(1))
    edge_cap = float(re.search(r"EDGECAPACITANCE\s+([\d.eE+-]+)", layer).group(1))
    capacitance = (area_cap * width + 2 * edge_cap) * CAP_FACTORS["TopMetal1"]
    return f"set_layer_rc -layer TopMetal1 -capacitance {capacitance:.6E}\n"


def scale_rules(source, target, corner_scale=1.0):
    """Raise the coupling and fringe capacitance of every table of a Metal 1..6 pattern by the update's factor, and
    every table's by corner_scale; resistance stays."""
    factor = 1.0
    rows = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] == ["Metal"] and len(words) >= 3:
                layer = RULE_LAYERS[int(words[1]) - 1]
                factor = 1.0 if words[2] == "RESOVER" else CAP_FACTORS.get(layer, 1.0) * corner_scale
            elif len(words) == 4 and factor != 1.0 and re.match(r"^[\d.eE+-]+$", words[0]):
                words[1] = f"{float(words[1]) * factor:g}"
                words[2] = f"{float(words[2]) * factor:g}"
                line = " ".join(words) + "\n"
                rows += 1
            out.write(line)
    if rows == 0:
        sys.exit(f"kit_update: no capacitance row scaled in {source}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    os.makedirs(args.out, exist_ok=True)

    banned = banned_cells(os.path.join(platform, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as out:
        out.write("# generated by eco/kit_update.py from the kit's typical Liberty\n")
        for group, names in banned.items():
            out.write(f"# {group}\n")
            for name in names:
                out.write(name + "\n")

    lines = scale_set_rc(os.path.join(platform, "setRC.tcl"))
    with open(os.path.join(args.out, "setRC.tcl"), "w") as out:
        out.write("# generated by eco/kit_update.py: the platform's setRC.tcl with wire capacitance raised 10% on Metal1 "
                  "to Metal5 and 6% on TopMetal1\n")
        out.writelines(lines)
        out.write(top_metal_rc(os.path.join(platform, "lef", "sg13g2_tech.lef")))

    rules = os.path.join(platform, "rcx_patterns.rules")
    rows = scale_rules(rules, os.path.join(args.out, "rcx_patterns.rules"))
    for corner, scale in CORNER_SCALES.items():
        scale_rules(rules, os.path.join(args.out, f"rcx_patterns_{corner}.rules"), scale)
    print(f"kit_update: {sum(len(names) for names in banned.values())} banned cells, {rows} extraction rows raised, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
