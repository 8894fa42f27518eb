#!/usr/bin/env python3
# prints the figures behind PIVOT_FLOOR and LAMBDA_MIN: python3 model/derive_constants.py

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gain_model as gm

DB_PER_LSB = 6.0206 / 1024
KNOTS = (12, 16, 20, 24)
SMOOTH_DB = 1.0


def words_for(rows, columns, level, tissue):
    # speckle-like words where tissue, noise words elsewhere
    words = {}
    for d in range(rows):
        for c in range(columns):
            if (d, c) in tissue:
                total = int(round(512 * 2 ** level(d)))
                squares = int(total * total * 1.33 / 2048)
            else:
                total = 40 * 512
                squares = total * total // 2048
            words[(d, c)] = (squares << 25) | total
    return words


def run(rows, columns, tissue, knots, weight, level=lambda d: 12.0):
    params = gm.fit_params(dict(gm.DEFAULT_CONFIG, min_tissue=1), rows, columns)
    params["weight"] = weight
    return gm.fit(words_for(rows, columns, level, tissue), params, knots, pivot_floor=-(1 << 40))


def full(rows, columns):
    return {(d, c) for d in range(rows) for c in range(columns)}


def sawtooth(columns, knots, weight):
    # largest second difference of the knot gains (dB) at Td = 8, level 12 falling 0.5 per row
    result = run(8, columns, full(8, columns), knots, weight, level=lambda d: 12.0 - 0.5 * d)
    gains = result.knot_gain
    return max(abs(gains[k - 1] - 2 * gains[k] + gains[k + 1]) for k in range(1, knots - 1)) * DB_PER_LSB


def smallest_smooth_weight(columns, knots):
    low, high = 1, 1 << 14
    while low < high:
        middle = (low + high) // 2
        if all(sawtooth(columns, knots, weight) <= SMOOTH_DB for weight in (middle, middle + 16, middle + 64)):
            high = middle
        else:
            low = middle + 1
    return low


def smallest_pivot(rows, columns, tissue, knots, weight):
    return min(run(rows, columns, tissue, knots, weight).trace["pivot"])


def penalty_pivots(knots, weight):
    # exact LDL pivots (Q.16) of the penalty and the ridge alone; the data only add to every pivot
    matrix = [[0.0] * knots for _ in range(knots)]
    gram = gm.second_difference_gram(knots)
    for k in range(knots):
        for l in range(knots):
            matrix[k][l] = weight / 256 * gram[k][l] + (gm.RIDGE / 65536 if k == l else 0.0)
    pivots = []
    for j in range(knots):
        pivot = matrix[j][j]
        pivots.append(pivot * 65536)
        for i in range(j + 1, knots):
            factor = matrix[i][j] / pivot
            for l in range(j + 1, knots):
                matrix[i][l] -= factor * matrix[j][l]
    return pivots


def reciprocal_floor():
    # smallest pivot whose Q.28 reciprocal floor(2^44 / D) is a positive signed 32-bit value
    floor = 1
    while (1 << 44) // floor >= 1 << 31:
        floor += 1
    return floor


def main():
    print("Weight-0 frame at Td = 8, level 12 falling 0.5 per row, every tile tissue")
    print("largest second difference of the knot gains (dB) at weight 0, 256, LAMBDA_MIN; smallest smooth weight")
    needed = 0
    for knots in KNOTS:
        for columns in (8, 32):
            smallest = smallest_smooth_weight(columns, knots)
            needed = max(needed, smallest)
            print("  K=%2d Tc=%2d  %6.2f %6.2f %6.2f   %5d" % (
                knots, columns, sawtooth(columns, knots, 0), sawtooth(columns, knots, 256),
                sawtooth(columns, knots, gm.LAMBDA_MIN), smallest))
    print("  smallest weight for %.1f dB at every K: %d, LAMBDA_MIN = %d" % (SMOOTH_DB, needed, gm.LAMBDA_MIN))

    weight = gm.LAMBDA_MIN
    print("\nPivot floor")
    print("  smallest pivot with a 32-bit reciprocal: %d" % reciprocal_floor())
    bound = min(min(penalty_pivots(knots, weight)) for knots in range(12, 25))
    for knots in KNOTS:
        print("  K=%2d  smallest exact pivot of the penalty and ridge alone at weight %d: %8.1f" % (
            knots, weight, min(penalty_pivots(knots, weight))))
    sparse = min((smallest_pivot(rows, columns, {(d, c)}, knots, weight), knots, rows, columns, d, c)
                 for knots in KNOTS for rows in (8, 16) for columns in (8, 32) for d in (0, rows - 1)
                 for c in (0, columns - 1))
    print("  smallest fixed-point pivot, one tissue tile: %d (K %d, Td %d, Tc %d, tile %d, %d)" % sparse)
    print("  lower bound for every frame, K 12 to 24: %.1f, PIVOT_FLOOR = %d, margin %.1f%%" % (
        bound, gm.PIVOT_FLOOR, 100 * (bound / gm.PIVOT_FLOOR - 1)))

    print("\nSmallest pivot at weight %d, PIVOT_FLOOR = %d, ridge = %d" % (weight, gm.PIVOT_FLOOR, gm.RIDGE))
    print("  K   all tissue        two rows with the deepest   single row, not the deepest   single deepest row")
    for knots in KNOTS:
        every = min((smallest_pivot(rows, columns, full(rows, columns), knots, weight), rows, columns)
                    for rows in range(8, 17) for columns in (8, 16, 24, 32))
        pairs = min((smallest_pivot(rows, columns, {(x, c) for x in (d, rows - 1) for c in range(columns)},
                                    knots, weight), rows, columns, d)
                    for rows in (8, 12, 16) for columns in (8, 32) for d in range(rows - 1))
        single = max((smallest_pivot(rows, columns, {(d, c) for c in range(columns)}, knots, weight),
                      rows, columns, d)
                     for rows in (8, 12, 16) for columns in (8, 32) for d in range(rows - 1))
        deepest = min((smallest_pivot(rows, columns, {(rows - 1, c) for c in range(columns)}, knots, weight),
                       rows, columns) for rows in (8, 12, 16) for columns in (8, 32))
        print("  %2d  %7d (Td %2d Tc %2d)  %7d (Td %2d Tc %2d d %2d)  %7d (Td %2d Tc %2d d %2d)  %7d (Td %2d Tc %2d)"
              % ((knots,) + every + pairs + single + deepest))

    print("\nSmallest pivot with the deepest n rows free of tissue, weight %d (thousands)" % weight)
    for knots in (16, 24):
        for rows in (8, 16):
            for columns in (8, 32):
                pivots = [smallest_pivot(rows, columns, {(d, c) for d in range(rows - missing)
                                                         for c in range(columns)}, knots, weight)
                          for missing in range(0, min(rows - 1, 8))]
                print("  K=%2d Td=%2d Tc=%2d  %s" % (knots, rows, columns,
                                                   " ".join("%5.1f" % (p / 1000) for p in pivots)))


if __name__ == "__main__":
    main()
