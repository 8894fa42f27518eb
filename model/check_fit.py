#!/usr/bin/env python3
# fixed-point fit against a floating-point solve of the same problem: python3 model/check_fit.py [--weight 512]
# a wrong ridge in the fixed-point fit (--ridge 8192) makes it fail, and so does the old pivot floor
# (--pivot-floor 16384), which skips frames whose deepest rows hold no tissue

import argparse
import math
import os
import random
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gain_model as gm

DB_PER_LSB = 20 * math.log10(2) / 1024

# The smallest weight is chosen so that no knot gain departs from its neighbours by more than 1 dB.
# Arithmetic may take a quarter of that, 0.25 dB (42 LSB of Q5.10).
BOUND_DB = 0.25


def float_fit(seg, params, knots):
    rows = seg.rows
    columns = seg.columns
    weight = params["weight"] / 256
    ridge = gm.RIDGE / 65536
    unknowns = knots + columns
    # the same centring on the mean tissue log as the fixed-point fit
    mean = seg.total_sum / 1024 / seg.total
    normal = numpy.zeros((unknowns, unknowns))
    rhs = numpy.zeros(unknowns)
    hat = numpy.zeros((rows, knots))
    for d in range(rows):
        position = (64 * d + 32) * (knots - 1) / (64 * rows)
        k0 = min(int(position), knots - 2)
        hat[d, k0] = k0 + 1 - position
        hat[d, k0 + 1] = position - k0

    # data term
    for d in range(rows):
        for c in range(columns):
            if not seg.mask[d][c]:
                continue
            row = numpy.zeros(unknowns)
            row[:knots] = hat[d]
            row[knots + c] = 1
            normal += numpy.outer(row, row)
            rhs += row * (seg.log[d][c] / 1024 - mean)

    # level tie
    tie = numpy.zeros(unknowns)
    for d in range(rows):
        tie[:knots] += seg.row_count[d] * hat[d]
    normal += numpy.outer(tie, tie) / seg.total
    rhs += tie * (seg.total_sum / 1024 - seg.total * mean) / seg.total

    # penalty and ridge
    difference = numpy.zeros((knots - 2, unknowns))
    for j in range(1, knots - 1):
        difference[j - 1, j - 1:j + 2] = (1, -2, 1)
    normal += weight * difference.T @ difference
    normal += ridge * numpy.eye(unknowns)

    solution = numpy.linalg.solve(normal, rhs)
    level = solution[:knots]
    terms = solution[knots:]
    knot_gain = params["target"] / 1024 - mean - level
    column_gain = numpy.where(numpy.array(seg.column_count) > 0, -terms, 0.0)
    return knot_gain, column_gain


def synthetic_frame(generator, rows, columns, style, free=0):
    # level profile and lateral shading, with anechoic and noise patches in the patched style
    # the deepest free rows hold no tissue, anechoic for an even count and noise for an odd one
    top = generator.uniform(8, 14)
    fall = generator.uniform(0, 0.6) if style != "flat" else 0.0
    shading = [generator.uniform(-0.5, 0.5) for _ in range(columns)]
    words = {}
    for d in range(rows):
        for c in range(columns):
            level = top - fall * d + shading[c] + generator.gauss(0, 0.15)
            total = max(1, int(512 * 2 ** level))
            ratio = generator.uniform(0.2, 0.4)
            kind = "tissue"
            if style == "patches" and generator.random() < 0.15:
                kind = generator.choice(["anechoic", "noise"])
            if d >= rows - free:
                kind = "anechoic" if free % 2 == 0 else "noise"
            if kind == "anechoic":
                total = generator.randint(0, 512 * 20)
            elif kind == "noise":
                ratio = generator.uniform(0.0, 0.05)
            squares = int(total * total * (1 + ratio) / 2048)
            words[(d, c)] = (squares << 25) | total
    return words


def frames():
    generator = random.Random(2024)
    for rows in (8, 12, 16):
        for columns in (8, 20, 32):
            for style in ("flat", "slope", "patches"):
                yield rows, columns, style, synthetic_frame(generator, rows, columns, style)


def deep_frames(knots):
    # every count of free rows from one to all but one, at the geometries of the pivot floor finding
    generator = random.Random(2025 + knots)
    for rows in (8, 16):
        for columns in (8, 32):
            for free in range(1, rows):
                for style in ("flat", "slope"):
                    yield rows, columns, free, style, synthetic_frame(generator, rows, columns, style, free)


def compare(result, params, knots):
    seg = result.trace["segmentation"]
    knot_gain, column_gain = float_fit(seg, params, knots)
    knot_error = max(abs(q / 1024 - ref) for q, ref in zip(result.knot_gain, knot_gain))
    column_error = max(abs(g / 1024 - ref) for g, ref in zip(result.column_gain, column_gain))
    return knot_error * 1024 * DB_PER_LSB, column_error * 1024 * DB_PER_LSB


def deep_rise(result, rows, free):
    # largest depth gain below the deepest tissue row, over the gain at that row's centre
    deepest = 64 * (rows - free - 1) + 32
    return (max(result.depth_gain[deepest:]) - result.depth_gain[deepest]) * DB_PER_LSB


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ridge", type=int, default=gm.RIDGE, help="ridge of the fixed-point fit")
    parser.add_argument("--pivot-floor", type=int, default=gm.PIVOT_FLOOR, help="pivot floor of the fixed-point fit")
    parser.add_argument("--knots", type=int, action="append")
    parser.add_argument("--weight", type=int, action="append")
    args = parser.parse_args()

    failed = False
    print("weight  frames  knot gain error  column gain error  (largest, dB)")
    for weight in args.weight or [gm.LAMBDA_MIN, 1024, 2048, gm.LAMBDA_MAX]:
        worst_knot = (0.0, None)
        worst_column = (0.0, None)
        count = 0
        for knots in args.knots or [12, 16, 24]:
            for rows, columns, style, words in frames():
                config = gm.committed(dict(gm.DEFAULT_CONFIG, weight=weight, min_tissue=1))
                params = gm.fit_params(config, rows, columns)
                result = gm.fit(words, params, knots, ridge=args.ridge, pivot_floor=args.pivot_floor)
                if result.outcome != gm.OUTCOME_WRITTEN:
                    continue
                count += 1
                knot_error, column_error = compare(result, params, knots)
                label = "K=%d Td=%d Tc=%d %s" % (knots, rows, columns, style)
                worst_knot = max(worst_knot, (knot_error, label))
                worst_column = max(worst_column, (column_error, label))
        print("%6d  %6d  %7.3f %-22s %7.3f %s" % (params["weight"], count, worst_knot[0], worst_knot[1],
                                                 worst_column[0], worst_column[1]))
        if count == 0 or max(worst_knot[0], worst_column[0]) > BOUND_DB:
            failed = True

    # deepest rows free of tissue
    print("\nDeepest 1 to Td-1 rows free of tissue, Td 8 and 16, Tc 8 and 32; rise is the largest depth gain below"
          " the deepest tissue row over the gain there, pivot the smallest pivot")
    print("   K  weight  frames  skipped  knot gain error               column gain error (largest, dB)"
          "     rise (dB)  pivot")
    for knots in args.knots or [12, 16, 24]:
        for weight in args.weight or [gm.LAMBDA_MIN, 1024, 2048, gm.LAMBDA_MAX]:
            worst_knot = (0.0, None)
            worst_column = (0.0, None)
            rise = 0.0
            pivot = None
            count = 0
            skipped = 0
            for rows, columns, free, style, words in deep_frames(knots):
                config = gm.committed(dict(gm.DEFAULT_CONFIG, weight=weight, min_tissue=1))
                params = gm.fit_params(config, rows, columns)
                result = gm.fit(words, params, knots, ridge=args.ridge, pivot_floor=args.pivot_floor)
                count += 1
                if result.outcome != gm.OUTCOME_WRITTEN:
                    skipped += 1
                    continue
                knot_error, column_error = compare(result, params, knots)
                label = "Td=%d Tc=%d n=%d %s" % (rows, columns, free, style)
                worst_knot = max(worst_knot, (knot_error, label))
                worst_column = max(worst_column, (column_error, label))
                rise = max(rise, deep_rise(result, rows, free))
                smallest = min(result.trace["pivot"])
                pivot = smallest if pivot is None else min(pivot, smallest)
            print("  %2d  %6d  %6d  %7d  %7.3f %-22s %7.3f %-22s %5.1f  %6s" % (
                knots, params["weight"], count, skipped, worst_knot[0], worst_knot[1], worst_column[0],
                worst_column[1], rise, pivot))
            if skipped or max(worst_knot[0], worst_column[0]) > BOUND_DB:
                failed = True
    if failed:
        print("FAIL: error above %.2f dB, no frame, or a fit skipped" % BOUND_DB)
        return 1
    print("PASS: every error within %.2f dB" % BOUND_DB)
    return 0


if __name__ == "__main__":
    sys.exit(main())
