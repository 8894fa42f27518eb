#!/usr/bin/env python3
# bit-exact model of gain_optimizer, used by the other scripts in model/
# python3 model/gain_model.py checks its own tables, tile words and one fit

import math

DEPTH_KNOTS = 12
RIDGE = 4096
PIVOT_FLOOR = 8193
LAMBDA_MIN = 512
LAMBDA_MAX = 4096
LATENCY = 10

# fit end, in core cycles after the statistics set swap, as far as the model can bound it
# a skip still needs the segmentation pass, 32 fit cycles at the smallest geometry
FIT_EARLIEST = 256
FIT_EARLIEST_SKIP = 64
FIT_LATEST = 16384

# fit length in fit cycles from start to done, by K and (Td, Tc), as the specification gives it
FIT_LENGTH = {
    12: {(16, 32): 5673, (8, 8): 2043},
    16: {(16, 32): 6304, (8, 8): 2698},
    20: {(16, 32): 7291, (8, 8): 3929},
    24: {(16, 32): 8689, (8, 8): 5613},
}

# the fit starts at most 16 core cycles after the swap, and its start and end each cross between the clocks
FIT_OVERRUN = 24

ANECHOIC = 0
NOISE = 1
TISSUE = 2

OUTCOME_NONE = 0
OUTCOME_WRITTEN = 1
OUTCOME_FEW_TISSUE = 2
OUTCOME_PIVOT = 3

DEFAULT_CONFIG = {
    "samples": 1024,
    "lines": 256,
    "noise_floor": 32,
    "speckle_low": 16,
    "speckle_high": 80,
    "weight": 1024,
    "min_tissue": 16,
    "target": 12288,
}

LOG_TABLE = [math.floor(1024 * math.log2(1 + index / 32) + 0.5) for index in range(33)]
EXP_TABLE = [math.floor(32768 * 2 ** (index / 32) + 0.5) for index in range(33)]
RECIPROCAL = [0] + [math.floor(2 ** 20 / (16 * count + 1) + 0.5) for count in range(1, 17)]


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# sample generator

def line_samples(seed, tile_map, line, first_depth, count):
    column = min(line >> 3, 31)
    base = (seed ^ ((line * 0x9E3779B1) & 0xFFFFFFFF)) & 0xFFFFFFFF
    samples = []
    for depth in range(first_depth, first_depth + count):
        x = base ^ ((depth * 0x85EBCA77) & 0xFFFFFFFF)
        x ^= x >> 15
        x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
        x ^= x >> 12
        x = (x * 0x297A2D39) & 0xFFFFFFFF
        x ^= x >> 15
        entry = tile_map[min(depth >> 6, 15) * 32 + column]
        if entry & 0x10000:
            samples.append(entry & 0xFFFF)
        else:
            samples.append(((entry & 0xFFFF) * (x >> 24)) >> 8)
    return samples


# statistics words

class StatisticsSet:
    def __init__(self):
        self.words = {}
        self.remainders = [0] * 16

    def add_line(self, line, segment_sums):
        column = line >> 3
        step = line & 7
        for row, (total, squares) in segment_sums.items():
            low = squares & 3
            if step == 0:
                self.words[(row, column)] = [total, squares >> 2]
                self.remainders[row] = low
            elif step < 7:
                word = self.words.setdefault((row, column), [0, 0])
                word[0] += total
                word[1] += squares >> 2
                self.remainders[row] += low
            else:
                word = self.words.setdefault((row, column), [0, 0])
                word[0] += total
                word[1] += (squares >> 2) + ((self.remainders[row] + low + 2) >> 2)

    def word(self, row, column):
        total, squares = self.words.get((row, column), [0, 0])
        return ((squares & ((1 << 39) - 1)) << 25) | (total & ((1 << 25) - 1))


def frame_words(seed, tile_map, samples, lines):
    # a whole frame under one seed and tile map
    stats = StatisticsSet()
    rows = samples // 64
    for line in range(lines):
        values = line_samples(seed, tile_map, line, 0, samples)
        sums = {}
        for row in range(rows):
            segment = values[64 * row:64 * row + 64]
            sums[row] = (sum(segment), sum(v * v for v in segment))
        stats.add_line(line, sums)
    return {(row, column): stats.word(row, column) for row in range(rows) for column in range(lines // 8)}


def split_word(word):
    return word & ((1 << 25) - 1), word >> 25


# segmenter

def log2_q10(total):
    position = total.bit_length() - 1
    if position >= 10:
        fraction = (total >> (position - 10)) & 1023
    else:
        fraction = (total << (10 - position)) & 1023
    index = fraction >> 5
    rest = fraction & 31
    step = LOG_TABLE[index + 1] - LOG_TABLE[index]
    return ((position - 9) << 10) + LOG_TABLE[index] + ((step * rest) >> 5)


def tile_label(total, squares, noise_floor, low, high):
    if total == 0 or total < 512 * noise_floor:
        return ANECHOIC
    variance = 2048 * squares - total * total
    if low * total * total <= 128 * variance <= high * total * total:
        return TISSUE
    return NOISE


class Segmentation:
    def __init__(self, words, params):
        rows = params["rows"]
        columns = params["columns"]
        self.rows = rows
        self.columns = columns
        self.label = [[0] * columns for _ in range(rows)]
        self.mask = [[0] * columns for _ in range(rows)]
        self.log = [[0] * columns for _ in range(rows)]
        self.row_count = [0] * rows
        self.column_count = [0] * columns
        self.row_sum = [0] * rows
        self.column_sum = [0] * columns
        self.total = 0
        self.total_sum = 0
        self.anechoic = 0
        for row in range(rows):
            for column in range(columns):
                total, squares = split_word(words[(row, column)])
                label = tile_label(total, squares, params["noise_floor"],
                                   params["speckle_low"], params["speckle_high"])
                self.label[row][column] = label
                if label == ANECHOIC:
                    self.anechoic += 1
                if label != TISSUE:
                    continue
                y = log2_q10(total)
                self.mask[row][column] = 1
                self.log[row][column] = y
                self.row_count[row] += 1
                self.column_count[column] += 1
                self.row_sum[row] += y
                self.column_sum[column] += y
                self.total += 1
                self.total_sum += y


# fit

def knot_step(knots, rows):
    return ((knots - 1) << 14) // rows


def hat(position):
    fraction = (position >> 4) & 0xFFFF
    return position >> 20, 65536 - fraction, fraction


def second_difference_gram(knots):
    gram = [[0] * knots for _ in range(knots)]
    for centre in range(1, knots - 1):
        taps = {centre - 1: 1, centre: -2, centre + 1: 1}
        for k, a in taps.items():
            for l, b in taps.items():
                gram[k][l] += a * b
    return gram


class FitResult:
    def __init__(self):
        self.outcome = OUTCOME_NONE
        self.pivot_index = 0
        self.mean_log = 0
        self.tissue = 0
        self.anechoic = 0
        self.knot_gain = []
        self.column_gain = []
        self.depth_gain = []
        self.line_gain = []
        self.trace = {}


def fit(words, params, knots=DEPTH_KNOTS, ridge=RIDGE, pivot_floor=PIVOT_FLOOR):
    result = FitResult()
    seg = Segmentation(words, params)
    trace = result.trace
    trace["segmentation"] = seg
    result.tissue = seg.total
    result.anechoic = seg.anechoic
    rows = seg.rows
    columns = seg.columns
    if seg.total < params["min_tissue"]:
        result.outcome = OUTCOME_FEW_TISSUE
        return result

    # row space
    mask = seg.mask
    row_count = seg.row_count
    reciprocal = [RECIPROCAL[n] for n in seg.column_count]
    # a ridge other than the specified one is only used to show that check_fit.py catches it
    if ridge != RIDGE:
        reciprocal = [0 if n == 0 else math.floor(2 ** 16 / (n + ridge / 65536) + 0.5) for n in seg.column_count]
    inverse_total = (1 << 24) // seg.total
    # logs are taken relative to the tissue mean, so that the ridge pulls toward the mean level
    mean_log = (seg.total_sum * inverse_total) >> 24
    row_sum = [seg.row_sum[d] - row_count[d] * mean_log for d in range(rows)]
    column_sum = [seg.column_sum[c] - seg.column_count[c] * mean_log for c in range(columns)]
    total_sum = seg.total_sum - seg.total * mean_log
    result.mean_log = mean_log
    coupling = [[0] * rows for _ in range(rows)]
    matrix_rows = [[0] * rows for _ in range(rows)]
    for d in range(rows):
        for e in range(rows):
            p = wrap32(sum(reciprocal[c] for c in range(columns) if mask[d][c] and mask[e][c]))
            coupling[d][e] = p
            diagonal = row_count[d] << 16 if d == e else 0
            matrix_rows[d][e] = wrap32(diagonal - p + ((row_count[d] * row_count[e] * inverse_total) >> 8))
    weighted = [wrap32((column_sum[c] * reciprocal[c]) >> 10) for c in range(columns)]
    rhs_rows = []
    for d in range(rows):
        value = (row_sum[d] << 6) - sum(weighted[c] for c in range(columns) if mask[d][c])
        value += (row_count[d] * total_sum * inverse_total) >> 18
        rhs_rows.append(wrap32(value))
    trace.update(reciprocal=reciprocal, inverse_total=inverse_total, mean_log=mean_log, coupling=coupling,
                 row_matrix=matrix_rows, column_weighted=weighted, row_rhs=rhs_rows)

    # knot space
    step = knot_step(knots, rows)
    row_hat = [hat((64 * d + 32) * step) for d in range(rows)]
    matrix = [[0] * knots for _ in range(knots)]
    for d in range(rows):
        kd, w0d, w1d = row_hat[d]
        for e in range(rows):
            ke, w0e, w1e = row_hat[e]
            for a, wa in ((0, w0d), (1, w1d)):
                for b, wb in ((0, w0e), (1, w1e)):
                    k = kd + a
                    l = ke + b
                    if k <= l:
                        matrix[k][l] = wrap32(matrix[k][l] + ((matrix_rows[d][e] * ((wa * wb) >> 16)) >> 16))
    gram = second_difference_gram(knots)
    for k in range(knots):
        for l in range(k, knots):
            matrix[k][l] = wrap32(matrix[k][l] + ((params["weight"] * gram[k][l]) << 8))
        matrix[k][k] = wrap32(matrix[k][k] + ridge)
    rhs = [0] * knots
    for d in range(rows):
        kd, w0d, w1d = row_hat[d]
        rhs[kd] = wrap32(rhs[kd] + ((w0d * rhs_rows[d]) >> 16))
        rhs[kd + 1] = wrap32(rhs[kd + 1] + ((w1d * rhs_rows[d]) >> 16))
    trace.update(step=step, row_hat=row_hat, matrix=[row[:] for row in matrix], rhs=rhs[:])

    # factorization
    def upper(i, j):
        return matrix[j][i] if i > j else matrix[i][j]

    lower = [[0] * knots for _ in range(knots)]
    pivot = [0] * knots
    inverse_pivot = [0] * knots
    trace.update(lower=lower, pivot=pivot, inverse_pivot=inverse_pivot)
    for j in range(knots):
        scaled = [wrap32((lower[j][k] * pivot[k]) >> 16) for k in range(j)]
        column = {}
        for i in range(j, knots):
            column[i] = wrap32(upper(i, j) - sum((lower[i][k] * scaled[k]) >> 16 for k in range(j)))
        pivot[j] = column[j]
        if pivot[j] < pivot_floor:
            result.outcome = OUTCOME_PIVOT
            result.pivot_index = j
            return result
        inverse_pivot[j] = wrap32((1 << 44) // pivot[j])
        for i in range(j + 1, knots):
            lower[i][j] = wrap32((column[i] * inverse_pivot[j]) >> 28)

    # solve
    forward = [0] * knots
    for i in range(knots):
        forward[i] = wrap32(rhs[i] - sum((lower[i][k] * forward[k]) >> 16 for k in range(i)))
    scaled = [wrap32((forward[i] * inverse_pivot[i]) >> 28) for i in range(knots)]
    level = [0] * knots
    for i in reversed(range(knots)):
        level[i] = wrap32(scaled[i] - sum((lower[k][i] * level[k]) >> 16 for k in range(i + 1, knots)))
    trace.update(forward=forward, scaled=scaled, level=level)

    # column terms
    row_level = []
    for d in range(rows):
        kd, w0d, w1d = row_hat[d]
        row_level.append(wrap32(((w0d * level[kd]) >> 16) + ((w1d * level[kd + 1]) >> 16)))
    column_term = []
    for c in range(columns):
        residual = wrap32((column_sum[c] << 6) - sum(row_level[d] for d in range(rows) if mask[d][c]))
        column_term.append(wrap32((residual * reciprocal[c]) >> 16))
    trace.update(row_level=row_level, column_term=column_term)

    # gains
    result.outcome = OUTCOME_WRITTEN
    result.knot_gain = [sat16(params["target"] - mean_log - (f >> 6)) for f in level]
    result.column_gain = [sat16(-(b >> 6)) for b in column_term]
    samples = rows * 64
    for z in range(samples):
        k0, w0, w1 = hat(z * step + (step >> 1))
        result.depth_gain.append((w0 * result.knot_gain[k0] + w1 * result.knot_gain[k0 + 1]) >> 16)
    result.line_gain = [result.column_gain[line >> 3] for line in range(columns * 8)]
    return result


def table_writes(result):
    # (lateral, address, data) for depth words, then line words
    writes = []
    depth = result.depth_gain
    for address in range(len(depth) // 4):
        data = 0
        for lane in range(4):
            data |= (depth[4 * address + lane] & 0xFFFF) << (16 * lane)
        writes.append((0, address, data))
    for address, gain in enumerate(result.line_gain):
        writes.append((1, address, gain & 0xFFFF))
    return writes


# apply

def apply_gain(value, gain):
    gain = max(-16384, min(16383, gain))
    integer = gain >> 10
    fraction = gain & 1023
    index = fraction >> 5
    rest = fraction & 31
    mantissa = EXP_TABLE[index] + (((EXP_TABLE[index + 1] - EXP_TABLE[index]) * rest) >> 5)
    product = value * mantissa
    shift = 15 - integer
    out = product if shift == 0 else (product + (1 << (shift - 1))) >> shift
    return min(out, (1 << 20) - 1)


def fit_params(config, rows=None, columns=None):
    return {
        "rows": rows if rows is not None else config["samples"] // 64,
        "columns": columns if columns is not None else config["lines"] // 8,
        "noise_floor": config["noise_floor"],
        "speckle_low": config["speckle_low"],
        "speckle_high": config["speckle_high"],
        "weight": config["weight"],
        "min_tissue": config["min_tissue"],
        "target": to_signed(config["target"], 16),
    }


def committed(config):
    # limits that a committed packet applies
    return dict(config, weight=min(max(config["weight"], LAMBDA_MIN), LAMBDA_MAX), min_tissue=max(config["min_tissue"], 1))



# cycle-level model of the block

class ModelError(Exception):
    pass


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


def config_beats(samples=1024, lines=256, noise_floor=32, speckle_low=16, speckle_high=80,
                 weight=1024, min_tissue=16, target=12288):
    return [
        (samples & 0x7FF) | ((lines & 0x1FF) << 16),
        (noise_floor & 0xFFFF) | ((speckle_low & 0xFF) << 16) | ((speckle_high & 0xFF) << 24),
        (weight & 0xFFFF) | ((min_tissue & 0x3FF) << 16),
        target & 0xFFFF,
    ]


def parse_config(beats):
    samples = beats[0] & 0x7FF
    lines = (beats[0] >> 16) & 0x1FF
    if samples % 64 or not 512 <= samples <= 1024 or lines % 8 or not 64 <= lines <= 256:
        return None
    return {
        "samples": samples,
        "lines": lines,
        "noise_floor": beats[1] & 0xFFFF,
        "speckle_low": (beats[1] >> 16) & 0xFF,
        "speckle_high": (beats[1] >> 24) & 0xFF,
        "weight": min(max(beats[2] & 0xFFFF, LAMBDA_MIN), LAMBDA_MAX),
        "min_tissue": max((beats[2] >> 16) & 0x3FF, 1),
        "target": beats[3] & 0xFFFF,
    }


class Frame:
    def __init__(self, number, config, stats):
        self.number = number
        self.config = config
        self.stats = stats
        self.line = 0
        self.beat = 0
        self.short = False
        self.long = False
        self.tlast_error = False
        self.stray_after = False
        self.end = None
        self.table = 0
        self.sums = {}

    @property
    def complete(self):
        return self.end is not None and not (self.short or self.long or self.stray_after)

    def flush_line(self):
        if self.sums:
            self.stats.add_line(self.line, self.sums)
        self.sums = {}


def fit_latest(knots, rows, columns):
    # At K = 24 the longest fit outlasts the shortest frame, so the bound follows the fit length there. A K between
    # the table's rows takes the next row up, and a geometry without a length of its own takes the longest one's.
    lengths = next(FIT_LENGTH[k] for k in sorted(FIT_LENGTH) if k >= knots)
    length = lengths.get((rows, columns + columns % 2), lengths[(16, 32)])
    return max(FIT_LATEST, 2 * length + FIT_OVERRUN)


class FitJob:
    def __init__(self, frame, swap, result, latest=FIT_LATEST):
        self.frame = frame
        self.swap = swap
        self.result = result
        self.table = 0
        earliest = FIT_EARLIEST if result.outcome == OUTCOME_WRITTEN else FIT_EARLIEST_SKIP
        self.window = (swap + earliest, swap + latest)


class StatusPacket:
    def __init__(self, frame, end):
        self.frame = frame
        self.end = end
        self.first = end + LATENCY + 1
        self.beats = [0, 0, 0, 0]
        self.masks = [(1 << 48) - 1] * 4


class GainOptimizer:
    def __init__(self, knots=DEPTH_KNOTS, outputs=False):
        self.knots = knots
        self.outputs = [] if outputs else None
        self.cycle = 0
        self.seed = 0
        self.tile_map = [0] * 512
        self.packets = []
        self.tables = {}
        self.fits_run = []
        self.recent = []
        self._reset_state(capture_from=0)

    def _reset_state(self, capture_from):
        self.capture_from = capture_from
        self.shadow = dict(DEFAULT_CONFIG)
        self.active = dict(DEFAULT_CONFIG)
        self.config_received = []
        self.frame = None
        self.ended = None
        self.next_number = 0
        self.sets = [StatisticsSet(), StatisticsSet()]
        self.fill = 0
        self.counts = {"stray": 0, "cut": 0, "lost": 0, "rejected": 0, "committed": 0}
        self.events = 0
        self.pending = []
        self.fits = []
        self.table_active = None
        self.table_pending = None

    # packet bookkeeping

    def _count(self, name):
        self.counts[name] += 1
        self.events += 1

    def _resolve(self, up_to):
        for packet in list(self.pending):
            if up_to > packet.end + 14:
                self._send(packet)

    def _send(self, packet):
        if packet.events != self.events:
            raise ModelError("cycle %d: a counted event falls in the status window of the frame ended at %d"
                             % (self.cycle, packet.end))
        self.pending.remove(packet)
        self._fit_fields(packet)
        for name in self.counts:
            self.counts[name] = 0
        self.packets.append(packet)

    def _drop(self, packet):
        self.pending.remove(packet)
        self.counts["lost"] += 1

    def _end_frame(self, frame, cycle):
        frame.end = cycle
        frame.flush_line()
        self.frame = None
        self.ended = frame
        packet = StatusPacket(frame, cycle)
        packet.events = self.events
        counts = self.counts
        packet.beats[0] = (frame.number | (frame.line + 1) << 16 | int(frame.complete) << 32
                           | int(frame.short) << 33 | int(frame.long) << 34
                           | int(frame.tlast_error) << 35 | int(frame.table != 0) << 36)
        packet.beats[1] = (saturate(counts["stray"], 16) | saturate(counts["cut"], 8) << 16
                           | saturate(counts["lost"], 8) << 24 | saturate(counts["rejected"], 8) << 32
                           | saturate(counts["committed"], 8) << 40)
        self.pending.append(packet)

    def _fit_fields(self, packet):
        start = packet.first - 2
        stop = packet.first + 3
        last = None
        for job in self.fits:
            low, high = job.window
            if stop > low and start < high:
                packet.masks[2] = 0
                packet.masks[3] = (1 << 48) - 1 - 0x1FFFFF
                return
            if start >= high:
                last = job
        if last is None:
            return
        result = last.result
        packet.beats[2] = (last.frame.number | result.outcome << 16 | result.tissue << 18
                           | result.anechoic << 28)
        packet.beats[3] = result.pivot_index << 16
        packet.masks[3] &= ~0xFFFF

    # input cycles

    def _remember(self, cycle, record):
        self.recent.append((cycle, record))
        if len(self.recent) > 32:
            del self.recent[:16]

    def idle(self, count):
        self.cycle += count
        self._resolve(self.cycle)

    def reset(self, count):
        if count < 4:
            raise ModelError("cycle %d: reset shorter than four cycles" % self.cycle)
        start = self.cycle
        self._resolve(start - 1)
        for packet in self.pending:
            raise ModelError("cycle %d: reset inside the status window of the frame ended at %d"
                             % (start, packet.end))
        for cycle, record in self.recent:
            if record[0] and cycle + LATENCY == start - 1:
                raise ModelError("cycle %d: forwarded beat leaves in the cycle before reset" % start)
            if record[0] and cycle + LATENCY >= start:
                record[0] = False
                record[1] = 0
        self.recent = []
        if self.frame:
            self.frame.sums = {}
        self.cycle += count
        self._reset_state(capture_from=self.cycle + 2)

    def set_map(self, seed, tile_map):
        self.seed = seed
        self.tile_map = list(tile_map)

    def config(self, words, tlast):
        records = []
        for index, word in enumerate(words):
            cycle = self.cycle
            self._resolve(cycle)
            if cycle >= self.capture_from:
                self.config_received.append(word)
                if tlast and index == len(words) - 1:
                    parsed = parse_config(self.config_received) if len(self.config_received) == 4 else None
                    if parsed:
                        self.shadow = parsed
                        self._count("committed")
                    else:
                        self._count("rejected")
                    self.config_received = []
            records.append(None)
            self.cycle += 1
        return records

    def beats(self, line, first, count, start_of_frame=False, start_of_line=False, last=False):
        # one [forwarded, table] record per beat, cleared later if a reset catches the beat in flight
        records = []
        for index in range(count):
            cycle = self.cycle
            self._resolve(cycle)
            record = [False, 0]
            if cycle >= self.capture_from:
                frame = self._sample_beat(cycle, line, first + index,
                                          start_of_frame and index == 0,
                                          start_of_line and index == 0,
                                          last and index == count - 1)
                if frame is not None:
                    record = [True, frame.table]
                    if self.outputs is not None:
                        self._output(cycle, frame, line, first + index, record,
                                     start_of_frame and index == 0, start_of_line and index == 0,
                                     last and index == count - 1)
                    for packet in list(self.pending):
                        if packet.end < cycle <= packet.end + 4:
                            self._drop(packet)
            records.append(record)
            self._remember(cycle, record)
            self.cycle += 1
        return records

    def _output(self, cycle, frame, line, beat, record, start_of_frame, start_of_line, last):
        data = 0
        values = line_samples(self.seed, self.tile_map, line, 2 * beat, 2)
        for lane, (depth, value) in enumerate(zip((2 * beat, 2 * beat + 1), values)):
            gain = 0
            if frame.table:
                result = self.tables[frame.table].result
                gain = result.depth_gain[depth] + result.line_gain[line]
            data |= apply_gain(value, gain) << (24 * lane)
        user = int(start_of_frame) | int(start_of_frame or start_of_line) << 1
        self.outputs.append((cycle + LATENCY, data, user, int(last), record))

    def _sample_beat(self, cycle, line, beat, start_of_frame, start_of_line, last):
        frame = self.frame
        if start_of_frame:
            return self._start_frame(cycle, line, beat, last)
        if frame is None:
            self._count("stray")
            if self.ended is not None:
                self.ended.stray_after = True
            return None
        per_line = frame.config["samples"] // 2
        if start_of_line:
            if frame.beat < per_line:
                frame.short = True
            if frame.line == frame.config["lines"] - 1:
                self._count("stray")
                frame.stray_after = True
                self._end_frame(frame, cycle)
                return None
            frame.flush_line()
            frame.line += 1
            frame.beat = 0
        elif frame.beat >= per_line:
            frame.long = True
            return None
        return self._forward(frame, cycle, line, beat, last)

    def _forward(self, frame, cycle, line, beat, last):
        per_line = frame.config["samples"] // 2
        if (line, beat) != (frame.line, frame.beat):
            raise ModelError("cycle %d: beat given as line %d beat %d is line %d beat %d of the frame"
                             % (cycle, line, beat, frame.line, frame.beat))
        if last != (frame.beat == per_line - 1):
            frame.tlast_error = True
        entry = frame.sums.get(beat >> 5)
        if entry is None:
            entry = frame.sums[beat >> 5] = [0, 0]
        for value in line_samples(self.seed, self.tile_map, line, 2 * beat, 2):
            entry[0] += value
            entry[1] += value * value
        frame.beat += 1
        if frame.line == frame.config["lines"] - 1 and frame.beat == per_line:
            frame.flush_line()
            self._end_frame(frame, cycle)
            frame.sums = {}
        return frame

    def _start_frame(self, cycle, line, beat, last):
        before = self.frame if self.frame is not None else self.ended
        if self.frame is not None:
            self._count("cut")
            self.frame.sums = {}
        self.active = dict(self.shadow)

        pending = self.table_pending
        if pending is not None:
            if cycle >= pending.window[1]:
                self.table_active = pending
                self.table_pending = None
            elif cycle > pending.window[0]:
                raise ModelError("cycle %d: start of frame while the fit of frame %d may end (swap at %d)"
                                 % (cycle, pending.frame.number, pending.swap))

        if before is not None and before.complete:
            for job in self.fits:
                if cycle < job.window[1]:
                    raise ModelError("cycle %d: statistics set swapped while the fit of frame %d may run"
                                     % (cycle, job.frame.number))
            params = fit_params(before.config)
            words = {(d, c): before.stats.word(d, c)
                     for d in range(params["rows"]) for c in range(params["columns"])}
            job = FitJob(before, cycle, fit(words, params, self.knots),
                         fit_latest(self.knots, params["rows"], params["columns"]))
            if job.result.outcome == OUTCOME_WRITTEN:
                job.table = len(self.tables) + 1
                self.tables[job.table] = job
                self.table_pending = job
            self.fits.append(job)
            self.fits_run.append(job)
            self.fill ^= 1

        stats = self.sets[self.fill]
        frame = Frame(self.next_number & 0xFFFF, dict(self.active), stats)
        self.next_number += 1
        self.ended = None
        self.frame = frame
        geometry = (self.active["samples"], self.active["lines"])
        active = self.table_active
        if active is not None:
            fitted = active.frame.config
            if (fitted["samples"], fitted["lines"]) == geometry:
                frame.table = active.table
        return self._forward(frame, cycle, line, beat, last)

    def finish(self, wait=64):
        self.idle(wait)
        for packet in list(self.pending):
            raise ModelError("status packet of the frame ended at %d still open at the end" % packet.end)


def table_image(job):
    depth = list(job.result.depth_gain) + [0] * (1024 - len(job.result.depth_gain))
    lines = list(job.result.line_gain) + [0] * (256 - len(job.result.line_gain))
    return depth, lines


if __name__ == "__main__":
    assert LOG_TABLE[0] == 0 and LOG_TABLE[32] == 1024
    assert EXP_TABLE[0] == 32768 and EXP_TABLE[32] == 65536
    assert all(apply_gain(v, 0) == v for v in (0, 1, 1000, 65535))
    assert apply_gain(65535, 16383) == (1 << 20) - 1 and apply_gain(40000, -16384) == 1

    # tile words against the whole-tile sums
    tile_map = [max(64, 9000 - 500 * (i // 32)) for i in range(512)]
    words = frame_words(7, tile_map, 640, 72)
    for (row, column), word in words.items():
        values = [v for line in range(8 * column, 8 * column + 8)
                  for v in line_samples(7, tile_map, line, 64 * row, 64)]
        total, squares = split_word(word)
        assert total == sum(values) and squares == (sum(v * v for v in values) + 2) // 4

    params = fit_params(DEFAULT_CONFIG, 10, 9)
    result = fit(words, params)
    print("outcome", result.outcome, "tissue", result.tissue, "knot gains", result.knot_gain)
