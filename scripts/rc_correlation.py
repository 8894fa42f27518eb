#!/usr/bin/env python3
"""Correlate the global-route parasitic estimate with the extraction of the routed database.

Runs scripts/rc_correlation.tcl on the global-route database, fits the effective capacitance and resistance per um
of every routing layer and the resistance of every via to the extraction by least squares over nets, prints the
correlation table, and writes the per-corner wire RC file for the flow.

    python3 scripts/rc_correlation.py --grt-db build/gain_optimizer/5_1_grt.odb \
        --routed-db build/gain_optimizer/5_route.odb --extraction build/gain_optimizer/5_3_eco_setup_in.spef --build build/rc \
        --output flow/gain_optimizer/wire_rc.tcl
"""

import argparse
import os
import re
import subprocess
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
# unit values that scripts/rc_correlation.tcl sets on one layer at a time
UNIT_CAPACITANCE = 1e-3
UNIT_RESISTANCE = 1.0

UNIT_SCALE = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    """Return {net: (total capacitance in pF, sum of resistors in ohm)}."""
    name_map = {}
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    section = None
    net = None
    cap = 0.0
    res = 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    fields = line.split()
                    # writers differ in which characters they escape
                    net = name_map.get(fields[1], fields[1]).replace("\\", "")
                    cap = float(fields[2]) * cap_scale
                    res = 0.0
                    section = None
                elif word == "*RES":
                    section = "res"
                elif word in ("*CAP", "*CONN", "*INDUC"):
                    section = None
                elif word == "*END":
                    nets[net] = (cap, res * res_scale)
                    net = None
                    section = None
                elif word == "*NAME_MAP":
                    section = "map"
                elif word == "*C_UNIT":
                    fields = line.split()
                    cap_scale = float(fields[1]) * UNIT_SCALE[fields[2].upper()] / 1e-12
                elif word == "*R_UNIT":
                    fields = line.split()
                    res_scale = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
                elif section == "map":
                    fields = line.split()
                    if len(fields) == 2 and fields[0][1:].isdigit():
                        name_map[fields[0]] = fields[1]
                continue
            if section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    res += float(fields[3])
    return nets


def write_routed_length(database, path):
    """Under openroad -python: write every net's routed wire length per layer (um) and via count per cut layer."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    cut_below = {layer: via for layer, via in zip(LAYERS, VIAS)}
    with open(path, "w") as output:
        output.write(",".join(["net"] + LAYERS + VIAS + ["clock"]) + "\n")
        for net in block.getNets():
            wire = net.getWire()
            if net.getSigType() in ("POWER", "GROUND") or wire is None:
                continue
            length = dict.fromkeys(LAYERS, 0.0)
            count = dict.fromkeys(VIAS, 0)
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path_item = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            while paths.getNextPath(path_item):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        count[cut_below[via.getBottomLayer().getName()]] += 1
                    else:
                        # a segment's box is its length plus one width
                        long_side = max(shape.getDX(), shape.getDY())
                        short_side = min(shape.getDX(), shape.getDY())
                        length[shape.getTechLayer().getName()] += (long_side - short_side) / scale
            values = [f"{length[layer]:.3f}" for layer in LAYERS] + [str(count[via]) for via in VIAS]
            values.append("1" if net.getSigType() == "CLOCK" else "0")
            output.write(",".join([net.getName().replace("\\", "")] + values) + "\n")


def read_routed_length(path):
    routed = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split(",")
            routed[fields[0]] = [float(value) for value in fields[1:]]
    return routed


def read_layer_rc(path):
    """Platform values from a setRC.tcl: {layer, via, "signal" or "clock": (resistance kohm/um, capacitance pF/um)}."""
    values = {}
    pattern = re.compile(r"-(layer|via|resistance|capacitance)\s+(\S+)")
    with open(path) as rc_file:
        for line in rc_file:
            line = line.split("#", 1)[0]
            options = dict(pattern.findall(line))
            if line.startswith("set_layer_rc"):
                name = options.get("layer", options.get("via"))
                values[name] = (float(options.get("resistance", 0.0)), float(options.get("capacitance", 0.0)))
            elif line.startswith("set_wire_rc"):
                kind = "clock" if "-clock" in line else "signal"
                values[kind] = (float(options["resistance"]), float(options["capacitance"]))
    return values


def read_cap_scale(path):
    scale = {}
    with open(path) as kit:
        for line in kit:
            match = re.match(r"\s*set cap_scale\((\w+)\)\s+(\S+)", line)
            if match:
                scale[match.group(1)] = float(match.group(2))
    return scale


def fit(matrix, target, columns):
    """Least squares over the given columns with every coefficient non-negative, by dropping a column whose
    coefficient comes out negative and solving again."""
    active = list(columns)
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        negative = [column for column, value in zip(active, solution) if value < 0]
        if not negative:
            break
        active = [column for column in active if column not in negative]
    coefficients = numpy.zeros(matrix.shape[1])
    coefficients[active] = solution
    return coefficients


def spread(estimate, extraction, mask):
    ratio = estimate[mask] / extraction[mask]
    error = estimate[mask] - extraction[mask]
    p10, p50, p90 = numpy.percentile(ratio, [10, 50, 90])
    return {
        "sum": estimate[mask].sum() / extraction[mask].sum(),
        "p10": p10,
        "p50": p50,
        "p90": p90,
        "rms": numpy.sqrt(numpy.mean(error ** 2)),
    }


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--routed-length":
        write_routed_length(sys.argv[2], sys.argv[3])
        return

    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--grt-db", required=True, help="global-route database")
    parser.add_argument("--routed-db", required=True, help="detailed-route database of the same netlist")
    parser.add_argument("--extraction", required=True, help="nominal extraction of the routed database")
    parser.add_argument("--build", required=True, help="folder for the estimate SPEF files")
    parser.add_argument("--output", required=True, help="wire RC file to write")
    parser.add_argument("--rc-file", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/ihp-sg13g2/setRC.tcl"))
    parser.add_argument("--kit", default="flow/kit.tcl")
    parser.add_argument("--design", default="gain_optimizer")
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    parser.add_argument("--min-length", type=float, default=0.0,
                        help="fit only nets of at least this estimated length (um)")
    parser.add_argument("--reuse", action="store_true", help="read the estimate files of an earlier run")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    routed_file = os.path.join(args.build, "routed_length.csv")
    if not args.reuse:
        environment = dict(os.environ, DESIGN=args.design, BUILD=args.build, THREADS=str(args.threads),
                           GRT_DB=args.grt_db, RC_FILE=args.rc_file)
        with open(os.path.join(args.build, "rc_correlation.log"), "w") as log:
            subprocess.run(["openroad", "-no_init", "-exit", "scripts/rc_correlation.tcl"], env=environment,
                           stdout=log, stderr=subprocess.STDOUT, check=True)
            subprocess.run(["openroad", "-python", __file__, "--routed-length", args.routed_db, routed_file],
                           stdout=log, stderr=subprocess.STDOUT, check=True)

    platform = read_layer_rc(args.rc_file)
    cap_scale = read_cap_scale(args.kit)
    if set(cap_scale) != {"slow", "fast"}:
        sys.exit(f"error: no cap_scale for slow and fast in {args.kit}")

    extraction = read_spef(args.extraction)
    routed = read_routed_length(routed_file)
    base = read_spef(os.path.join(args.build, "estimate_base.spef"))
    per_layer = {layer: read_spef(os.path.join(args.build, f"estimate_{layer}.spef")) for layer in LAYERS}

    nets = sorted(net for net in base if net in extraction and net in routed and extraction[net][0] > 0)
    print(f"nets: {len(nets)} compared, {len(extraction)} extracted, {len(base)} estimated, {len(routed)} routed")
    if len(nets) < 0.95 * len(extraction):
        sys.exit("error: fewer than 95% of the extracted nets are found in the estimate and the routed database")

    # per net: estimated wire length per layer (um) and via count per cut layer
    length = numpy.array([[per_layer[layer][net][0] / UNIT_CAPACITANCE for layer in LAYERS] for net in nets])
    vias = numpy.array([[per_layer[layer][net][1] / (UNIT_RESISTANCE * 1e3) for layer in LAYERS[:len(VIAS)]]
                        for net in nets])
    vias = numpy.rint(vias)
    routed_length = numpy.array([routed[net][:len(LAYERS)] for net in nets])
    clock = numpy.array([routed[net][-1] > 0 for net in nets])
    ext_cap = numpy.array([extraction[net][0] for net in nets])
    ext_res = numpy.array([extraction[net][1] for net in nets])
    base_cap = numpy.array([base[net][0] for net in nets])
    base_res = numpy.array([base[net][1] for net in nets])

    # The unit runs must rebuild the platform estimate, or the lengths are not those that the estimate uses.
    platform_cap = numpy.array([platform.get(layer, (0, 0))[1] for layer in LAYERS])
    platform_layer_res = numpy.array([platform.get(layer, (0, 0))[0] * 1e3 for layer in LAYERS])
    platform_via_res = numpy.array([platform.get(via, (0, 0))[0] * 1e3 for via in VIAS])
    rebuilt_cap = length @ platform_cap
    rebuilt_res = length @ platform_layer_res + vias @ platform_via_res
    cap_residual = numpy.max(numpy.abs(rebuilt_cap - base_cap))
    res_residual = numpy.max(numpy.abs(rebuilt_res - base_res) / numpy.maximum(base_res, 1.0))
    print(f"unit runs rebuild the estimate to {cap_residual * 1e3:.4f} fF and {res_residual * 100:.3f}% resistance")
    if cap_residual > 1e-4 or res_residual > 0.01:
        sys.exit("error: the per-layer runs do not add up to the estimate")

    # fits on the estimated lengths, which calibrate the estimate, and on the routed ones for comparison
    # (the unit runs leave about 1e-9 um on every layer, so a layer counts from 1 um on)
    used = [index for index in range(len(LAYERS)) if length[:, index].sum() > 1.0]
    used_vias = [index for index in range(len(VIAS)) if vias[:, index].sum() > 0]
    routed_used = [index for index in range(len(LAYERS)) if routed_length[:, index].sum() > 1.0]
    fitted = length.sum(axis=1) >= args.min_length
    cap_fit = fit(length[fitted], ext_cap[fitted], used)
    routed_cap_fit = fit(routed_length[fitted], ext_cap[fitted], routed_used)
    res_matrix = numpy.hstack([length, vias])
    res_fit = fit(res_matrix[fitted], ext_res[fitted], used + [len(LAYERS) + index for index in used_vias])
    layer_res_fit = res_fit[:len(LAYERS)]
    via_res_fit = res_fit[len(LAYERS):]
    fitted_cap = length @ cap_fit
    fitted_res = res_matrix @ res_fit

    total_length = length.sum(axis=0)
    total_routed = routed_length.sum(axis=0)
    print()
    print("layer     estimate  routed  routed/   C platform  C fitted  ratio  C routed   R platform  R fitted  ratio")
    print("          mm        mm      estimate  fF/um       fF/um            fF/um      ohm/um      ohm/um")
    for index, layer in enumerate(LAYERS):
        if index not in used and index not in routed_used:
            continue
        c_ratio = cap_fit[index] / platform_cap[index] if platform_cap[index] > 1e-9 else float("nan")
        r_ratio = layer_res_fit[index] / platform_layer_res[index] if platform_layer_res[index] else float("nan")
        length_ratio = total_routed[index] / total_length[index] if total_length[index] else float("nan")
        print(f"{layer:9s} {total_length[index] / 1e3:8.0f} {total_routed[index] / 1e3:7.0f} {length_ratio:8.2f} "
              f"{platform_cap[index] * 1e3:11.4f} {cap_fit[index] * 1e3:9.4f} {c_ratio:6.2f} "
              f"{routed_cap_fit[index] * 1e3:9.4f} {platform_layer_res[index]:11.3f} {layer_res_fit[index]:9.3f} "
              f"{r_ratio:6.2f}")
    print(f"{'total':9s} {total_length.sum() / 1e3:8.0f} {total_routed.sum() / 1e3:7.0f} "
          f"{total_routed.sum() / total_length.sum():8.2f}")
    print()
    print("via       estimate  routed  R platform  R fitted  ratio")
    print("          count     count   ohm         ohm")
    routed_vias = numpy.array([routed[net][len(LAYERS):len(LAYERS) + len(VIAS)] for net in nets]).sum(axis=0)
    for index in used_vias:
        via = VIAS[index]
        count = vias[:, index].sum()
        print(f"{via:9s} {count:8.0f} {routed_vias[index]:7.0f} {platform_via_res[index]:11.2f} "
              f"{via_res_fit[index]:9.2f} {via_res_fit[index] / platform_via_res[index]:6.2f}")

    # spread of the per-net estimate over extraction
    long_net = length.sum(axis=1) >= 100.0
    groups = [("signal", ~clock), ("signal >= 100 um", ~clock & long_net), ("clock", clock)]
    print()
    print("estimate / extraction               nets  total    p10    p50    p90      rms")
    for quantity, before, after, target, unit, scale in [
            ("C", base_cap, fitted_cap, ext_cap, "fF", 1e3), ("R", base_res, fitted_res, ext_res, "ohm", 1.0)]:
        for label, mask in groups:
            for stage, estimate in [("platform", before), ("fitted", after)]:
                mask_valid = mask & (target > 0)
                figures = spread(estimate, target, mask_valid)
                print(f"{quantity} {label:17s} {stage:9s} {mask_valid.sum():6d} {figures['sum']:6.3f} "
                      f"{figures['p10']:6.3f} {figures['p50']:6.3f} {figures['p90']:6.3f} "
                      f"{figures['rms'] * scale:8.2f} {unit}")

    # wire RC of the placement estimate, fitted on the Steiner lengths
    placement = read_spef(os.path.join(args.build, "estimate_placement.spef"))
    steiner = numpy.array([placement[net][0] / UNIT_CAPACITANCE if net in placement else 0.0 for net in nets])
    wire = {}
    print()
    print("wire      Steiner  routed  routed/   C platform  C fitted  ratio   R platform  R fitted  ratio")
    print("          mm       mm      Steiner   fF/um       fF/um             ohm/um      ohm/um")
    for kind, mask in [("signal", ~clock), ("clock", clock)]:
        rows = mask & fitted & (steiner > 0)
        capacitance = float(steiner[rows] @ ext_cap[rows] / (steiner[rows] @ steiner[rows]))
        resistance = float(steiner[rows] @ ext_res[rows] / (steiner[rows] @ steiner[rows]))
        wire[kind] = (resistance, capacitance)
        platform_res, platform_wire_cap = platform[kind]
        routed_total = routed_length[mask].sum()
        print(f"{kind:9s} {steiner[mask].sum() / 1e3:7.0f} {routed_total / 1e3:7.0f} "
              f"{routed_total / steiner[mask].sum():8.2f} {platform_wire_cap * 1e3:11.4f} {capacitance * 1e3:9.4f} "
              f"{capacitance / platform_wire_cap:6.2f} {platform_res * 1e3:11.3f} {resistance:9.3f} "
              f"{resistance / (platform_res * 1e3):6.2f}")
    for kind, mask in [("signal", ~clock), ("clock", clock)]:
        for stage, (resistance, capacitance) in [("platform", (platform[kind][0] * 1e3, platform[kind][1])),
                                                 ("fitted", wire[kind])]:
            rows = mask & (steiner > 0)
            figures = spread(steiner * capacitance, ext_cap, rows)
            print(f"C {kind:17s} {stage:9s} {rows.sum():6d} {figures['sum']:6.3f} {figures['p10']:6.3f} "
                  f"{figures['p50']:6.3f} {figures['p90']:6.3f} {figures['rms'] * 1e3:8.2f} fF")

    minimum = f"--min-length {args.min_length:g} " if args.min_length else ""
    command = (f"python3 scripts/rc_correlation.py {minimum}--grt-db {args.grt_db} --routed-db {args.routed_db} "
               f"--extraction {args.extraction} --build {args.build} --output {args.output}")
    lines = [
        "# Generated by scripts/rc_correlation.py, do not edit. Rebuild with",
        f"#   {command}",
        "# Layer RC of the global-route estimate fitted by least squares over nets to the nominal extraction of the",
        "# routed database, with capacitance scaled per corner as sign-off scales the extraction (cap_scale in",
        "# flow/kit.tcl) and by the kit update's raise over the installed kit (kit_cap in flow/kit.tcl). Units are",
        "# kohm/um and pF/um, and kohm per via. Layers and vias that the global route",
        "# leaves unused keep the platform's values. The wire RC, which the placement estimate uses, is fitted",
        "# on the Steiner lengths of the same nets.",
        "# Corners that the session does not define are skipped, so a session of one corner can source it.",
        "foreach rc_corner $corners {",
        "  if {[sta::find_scene $rc_corner] eq \"NULL\"} {",
        "    continue",
        "  }",
        "  set rc_scale $cap_scale($rc_corner)",
    ]
    for index, layer in enumerate(LAYERS):
        if index in used:
            resistance, capacitance = layer_res_fit[index] / 1e3, cap_fit[index]
        elif layer in platform:
            resistance, capacitance = platform[layer]
        else:
            continue
        lines.append(f"  set_layer_rc -corner $rc_corner -layer {layer} -resistance {resistance:.5e} "
                     f"-capacitance [expr {{{capacitance:.5e} * $rc_scale * $kit_cap({layer})}}]")
    for kind in ("signal", "clock"):
        resistance, capacitance = wire[kind]
        lines.append(f"  set_wire_rc -corner $rc_corner -{kind} -resistance {resistance / 1e3:.5e} "
                     f"-capacitance [expr {{{capacitance:.5e} * $rc_scale * $kit_cap({kind})}}]")
    for index, via in enumerate(VIAS):
        if index in used_vias:
            lines.append(f"  set_layer_rc -corner $rc_corner -via {via} -resistance {via_res_fit[index] / 1e3:.5e}")
    fitted_vias = [VIAS[index] for index in used_vias]
    for name, (resistance, capacitance) in platform.items():
        if "Via" in name and name not in fitted_vias:
            lines.append(f"  set_layer_rc -corner $rc_corner -via {name} -resistance {resistance:.5e}")
    lines.append("}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print()
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
