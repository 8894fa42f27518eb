#!/usr/bin/env python3
# usage: $PYTHON_EXE scripts/topmetal2_check.py GDS [TOP_CELL]
import os
import sys

import klayout.db as db

# the kit's TM2.bR, in um
WIDE_LINE = 5.0
SPACE = 5.0
PARALLEL_RUN = 50.0


def fail(message):
    print(f"FAIL topmetal2: {message}")
    sys.exit(1)


def topmetal2_layers():
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.map")
    if not os.path.isfile(path):
        fail(f"layer map {path} not found")
    layers = set()
    drawing = None
    with open(path) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) != 4 or not (fields[0] == "TopMetal2" or fields[1].startswith("TopMetal2/")):
                continue
            layer = (int(fields[2]), int(fields[3]))
            layers.add(layer)
            if fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                drawing = layer
    if drawing is None:
        fail(f"no TopMetal2 drawing layer in {path}")
    return drawing, layers


def main():
    if len(sys.argv) < 2:
        fail("no GDS given")
    path = sys.argv[1]
    if not os.path.isfile(path):
        fail(f"{path} not found")
    drawing, layers = topmetal2_layers()

    layout = db.Layout()
    layout.read(path)
    if len(sys.argv) > 2:
        top = layout.cell(sys.argv[2])
        if top is None:
            fail(f"no cell {sys.argv[2]} in {path}")
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        fail(f"{path} has {len(layout.top_cells())} top cells, name one")
    micron = 1.0 / layout.dbu
    failed = False

    # nothing of the block on TopMetal2, whatever the datatype
    numbers = {number for number, _ in layers}
    count = 0
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = sum(1 for _ in top.begin_shapes_rec(index).each())
        if shapes:
            count += shapes
            found.append(f"{info.layer}/{info.datatype}: {shapes}")
    if count:
        print(f"FAIL topmetal2: {count} shapes on TopMetal2 ({', '.join(found)})")
        failed = True
    else:
        print(f"topmetal2: no shape on layers {', '.join(f'{n}/{d}' for n, d in sorted(layers))} in {top.name}")

    # TM2.bR: lines wider than 5 um keep 5 um from any line along a run of more than 50 um
    metal = db.Region(top.begin_shapes_rec(layout.layer(*drawing)))
    metal.merge()
    half = round(WIDE_LINE / 2 * micron)
    wide = metal.sized(-half).sized(half) & metal
    # Shielding is off, because each wide line would shield itself from its own copy in the full layer. No line
    # fits into a gap below 5 um at TopMetal2's own width and space, so none can shield another.
    violations = metal.separation_check(
        wide, round(SPACE * micron), False, db.Metrics.Projection, None, round(PARALLEL_RUN * micron) + 1, None, False
    )
    places = violations.polygons().merged()
    if places.count():
        print(f"FAIL topmetal2: TM2.bR, places where a wide line is closer than {SPACE} um: {places.count()}")
        for place in list(places.each())[:10]:
            print(f"  {place.bbox().to_dtype(layout.dbu)}")
        failed = True
    else:
        print(f"topmetal2: TM2.bR holds over {metal.count()} TopMetal2 shapes, {wide.count()} of them wide")

    if failed:
        sys.exit(1)
    print("PASS topmetal2")


main()
