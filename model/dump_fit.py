#!/usr/bin/env python3
# fit vectors for unit tests, into build/model/fit/: python3 model/dump_fit.py [--preset NAME] [--knots K]
# own statistics: python3 model/dump_fit.py --stats FILE.stats.hex --rows 16 --columns 32 [--weight 1024 ...]

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gain_model as gm

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model", "fit")


def decaying_map(top, fall):
    return [max(1, int(top * 2 ** (-fall * row))) for row in range(16) for column in range(32)]


def preset_frames():
    frames = {}

    frames["td8_tc8"] = (8, 8, 11, decaying_map(8192, 0.4), {})
    frames["td16_tc8"] = (16, 8, 12, decaying_map(16384, 0.3), {})
    frames["td8_tc32"] = (8, 32, 13, decaying_map(6000, 0.5), {})
    frames["td12_tc20"] = (12, 20, 14, decaying_map(12000, 0.25), {"weight": 300, "target": 10240})
    frames["td8_tc9"] = (8, 9, 24, decaying_map(7000, 0.45), {})
    frames["td16_tc31"] = (16, 31, 25, decaying_map(15000, 0.3), {"weight": 700})

    tile_map = decaying_map(20000, 0.35)
    for row in range(5, 9):
        for column in range(10, 16):
            tile_map[row * 32 + column] = 20
    for row in range(12, 16):
        for column in range(24, 32):
            tile_map[row * 32 + column] = 0x10000 | 900
    frames["td16_tc32"] = (16, 32, 15, tile_map, {})

    frames["few_tissue"] = (16, 32, 16, [10] * 512, {})
    single = [0x10000 | 3000] * 512
    for column in range(32):
        single[5 * 32 + column] = 6000
    frames["single_row"] = (16, 32, 17, single, {"min_tissue": 4})
    frames["weight_zero"] = (8, 32, 18, decaying_map(8192, 0.5), {"weight": 0})
    top_rows = [0x10000 | 40] * 512
    for row in range(3):
        for column in range(32):
            top_rows[row * 32 + column] = 7000 - 1500 * row
    frames["top_rows"] = (16, 32, 19, top_rows, {})
    tie = [2056] * 512
    for row in range(16):
        tie[row * 32 + 31] = 0x10000 | 2000
    frames["level_tie"] = (16, 32, 20, tie, {})
    zero = decaying_map(4000, 0.2)
    for row in range(16):
        for column in range(8):
            zero[row * 32 + column] = 0x10000
    frames["zero_region"] = (16, 32, 21, zero, {"noise_floor": 0})
    frames["low_level"] = (10, 16, 22, decaying_map(6, 0.1), {"noise_floor": 0, "target": 20000})
    frames["gain_limit"] = (16, 16, 23, decaying_map(3, 0.0), {"noise_floor": 0, "target": 32767,
                                                               "weight": 65535})
    return frames


def read_stats(path, rows, columns):
    lines = [line.split("//")[0].strip() for line in open(path)]
    lines = [line for line in lines if line]
    words = {}
    for address, text in enumerate(lines[:256]):
        value = int(text, 16)
        row = address & 15
        for bank in range(2):
            column = ((address >> 4) << 1) | bank
            if row < rows and column < columns:
                words[(row, column)] = (value >> (64 * bank)) & ((1 << 64) - 1)
    return words


# {odd-column word, even-column word} per address {c[4:1], d[3:0]}, random words outside the geometry
def write_stats(path, words):
    junk = random.Random(99)
    with open(path, "w") as out:
        for address in range(256):
            row = address & 15
            value = 0
            for bank in range(2):
                column = ((address >> 4) << 1) | bank
                word = words.get((row, column))
                if word is None:
                    word = junk.getrandbits(64)
                value |= word << (64 * bank)
            out.write("%032x\n" % value)


def dump(name, words, params, knots, frame_number=0):
    os.makedirs(OUTPUT, exist_ok=True)
    base = os.path.join(OUTPUT, name)
    write_stats(base + ".stats.hex", words)
    with open(base + ".params", "w") as out:
        for key in ("rows", "columns", "noise_floor", "speckle_low", "speckle_high", "weight",
                    "min_tissue", "target"):
            out.write("%s %d\n" % (key, params[key]))
        out.write("frame_number %d\nknots %d\n" % (frame_number, knots))

    result = gm.fit(words, params, knots)
    trace = result.trace
    seg = trace["segmentation"]
    lines = []

    def item(label, i, j, value):
        lines.append("%s %d %d %d" % (label, i, j, value))

    for d in range(seg.rows):
        for c in range(seg.columns):
            item("label", d, c, seg.label[d][c])
            item("log", d, c, seg.log[d][c])
    for d in range(seg.rows):
        item("row_count", d, 0, seg.row_count[d])
        item("row_sum", d, 0, seg.row_sum[d])
    for c in range(seg.columns):
        item("column_count", c, 0, seg.column_count[c])
        item("column_sum", c, 0, seg.column_sum[c])
    item("tissue", 0, 0, seg.total)
    item("tissue_sum", 0, 0, seg.total_sum)
    item("anechoic", 0, 0, seg.anechoic)

    if "coupling" in trace:
        item("inverse_total", 0, 0, trace["inverse_total"])
        for c in range(seg.columns):
            item("reciprocal", c, 0, trace["reciprocal"][c])
            item("column_weighted", c, 0, trace["column_weighted"][c])
        for d in range(seg.rows):
            for e in range(seg.rows):
                item("P", d, e, trace["coupling"][d][e])
                item("A", d, e, trace["row_matrix"][d][e])
            item("g", d, 0, trace["row_rhs"][d])
        item("ustep", 0, 0, trace["step"])
        for d in range(seg.rows):
            k0, w0, w1 = trace["row_hat"][d]
            item("row_knot", d, 0, k0)
            item("row_w0", d, 0, w0)
            item("row_w1", d, 0, w1)
        for k in range(knots):
            for l in range(k, knots):
                item("M", k, l, trace["matrix"][k][l])
            item("h", k, 0, trace["rhs"][k])
        factored = result.pivot_index + 1 if result.outcome == gm.OUTCOME_PIVOT else knots
        for j in range(factored):
            item("D", j, 0, trace["pivot"][j])
            item("invD", j, 0, trace["inverse_pivot"][j])
        for i in range(knots):
            for j in range(i):
                item("L", i, j, trace["lower"][i][j])
    if "level" in trace:
        for k in range(knots):
            item("z", k, 0, trace["forward"][k])
            item("v", k, 0, trace["scaled"][k])
            item("f", k, 0, trace["level"][k])
            item("q", k, 0, result.knot_gain[k])
        for d in range(seg.rows):
            item("F", d, 0, trace["row_level"][d])
        for c in range(seg.columns):
            item("b", c, 0, trace["column_term"][c])
            item("gc", c, 0, result.column_gain[c])
    item("outcome", 0, 0, result.outcome)
    item("pivot_index", 0, 0, result.pivot_index)

    # one "name i j value" line per quantity, in decimal
    with open(base + ".dump", "w") as out:
        out.write("\n".join(lines) + "\n")
    # {lateral, address[7:0], data[63:0]} per table write
    with open(base + ".tables.hex", "w") as out:
        for lateral, address, data in gm.table_writes(result):
            out.write("%019x\n" % ((lateral << 72) | (address << 64) | data))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--preset", action="append")
    parser.add_argument("--knots", type=int, action="append")
    parser.add_argument("--stats")
    parser.add_argument("--name", default="custom")
    parser.add_argument("--rows", type=int, default=16)
    parser.add_argument("--columns", type=int, default=32)
    for key, value in gm.DEFAULT_CONFIG.items():
        if key not in ("samples", "lines"):
            parser.add_argument("--" + key.replace("_", "-"), type=int, default=value)
    args = parser.parse_args()
    knot_list = args.knots or [12, 16, 20, 24]

    if args.stats:
        config = {key: getattr(args, key) for key in gm.DEFAULT_CONFIG if key not in ("samples", "lines")}
        params = gm.fit_params(gm.committed(dict(config, samples=0, lines=0)), args.rows, args.columns)
        words = read_stats(args.stats, args.rows, args.columns)
        for knots in knot_list:
            result = dump("%s_k%d" % (args.name, knots), words, params, knots)
            print("%s_k%d outcome %d tissue %d" % (args.name, knots, result.outcome, result.tissue))
        return

    frames = preset_frames()
    for name in args.preset or sorted(frames):
        rows, columns, seed, tile_map, overrides = frames[name]
        config = gm.committed(dict(gm.DEFAULT_CONFIG, samples=rows * 64, lines=columns * 8, **overrides))
        params = gm.fit_params(config)
        words = gm.frame_words(seed, tile_map, rows * 64, columns * 8)
        for knots in knot_list:
            result = dump("%s_k%d" % (name, knots), words, params, knots, frame_number=seed)
            print("%-14s K=%2d outcome %d tissue %3d anechoic %3d pivot %2d" % (
                name, knots, result.outcome, result.tissue, result.anechoic, result.pivot_index))
    print("written to", os.path.normpath(OUTPUT))


if __name__ == "__main__":
    main()
