#!/usr/bin/env python3
# python3 model/make_cases.py regenerates tests/cases (*.hex and *.txt), or only the named cases (--out elsewhere)
# --outputs also lists every expected output beat in build/model/cases/NAME.out

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gain_model as gm

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")

END, IDLE, RESET, MAP, BEATS, CONFIG, TABLE, STATUS, MODE, LENGTH = range(10)
OUTCOMES = {0: "no fit yet", 1: "gains written", 2: "skipped, too few tissue tiles",
            3: "skipped, pivot below the floor"}

# the reported length runs from the frame's last beat to the last table write, and the fit starts at most 16 core
# cycles after the swap, with the start and the end each crossing between the clocks
LENGTH_BELOW = 4
LENGTH_ABOVE = 24


def amplitude(mean):
    return max(1, min(65535, int(round((mean + 0.5) * 256 / 127.5))))


def tissue_map(top_mean, fall=0.0, columns=32):
    # tissue everywhere, log2 level falling by fall per depth row
    return [amplitude(top_mean * 2 ** (-fall * row)) for row in range(16) for column in range(columns)]


def paint(tile_map, rows, columns, value):
    for row in rows:
        for column in columns:
            tile_map[row * 32 + column] = value
    return tile_map


def constant(value):
    return 0x10000 | value


class Case:
    def __init__(self, name, knots, outputs=False):
        self.name = name
        self.model = gm.GainOptimizer(knots, outputs)
        self.items = []
        self.notes = []

    # stimulus

    def idle(self, count):
        if count > 0:
            self.items.append([IDLE, self.model.cycle, count, None])
            self.model.idle(count)

    def reset(self, count=4):
        self.items.append([RESET, self.model.cycle, count, None])
        self.model.reset(count)

    def mode(self, test):
        self.items.append([MODE, self.model.cycle, 0, int(test)])

    def map(self, seed, tile_map):
        self.items.append([MAP, self.model.cycle, 0, (seed, list(tile_map))])
        self.model.set_map(seed, tile_map)

    def config(self, words, last=True):
        self.items.append([CONFIG, self.model.cycle, len(words), (list(words), last)])
        self.model.config(words, last)

    def beats(self, line, first, count, sof=False, sol=False, last=False, window_start=False,
              window_end=False):
        start = self.model.cycle
        records = self.model.beats(line, first, count, sof, sol, last)
        self.items.append([BEATS, start, count, (line, first, sof, sol, last, window_start, window_end, records)])

    def frame(self, samples, lines, line_gap=0, send_lines=None, sof=True, edits=None, gap_after=None,
              window=None):
        # edits[line] may give beats, sol, tlast_at, and config_at with words
        per_line = samples // 2
        edits = edits or {}
        count = lines if send_lines is None else send_lines
        for line in range(count):
            edit = edits.get(line, {})
            beats = edit.get("beats", per_line)
            tlast_at = edit.get("tlast_at", per_line - 1)
            sol = edit.get("sol", True)
            pieces = sorted(set([0, beats] + ([edit["config_at"]] if "config_at" in edit else [])
                                + ([tlast_at + 1] if 0 <= tlast_at < beats - 1 else [])))
            for begin, stop in zip(pieces, pieces[1:]):
                if edit.get("config_at") == begin:
                    self.config(edit["words"])
                self.beats(line, begin, stop - begin,
                           sof=sof and line == 0 and begin == 0,
                           sol=sol and begin == 0,
                           last=(stop - 1 == tlast_at),
                           window_start=window is not None and window[:2] == (line, begin),
                           window_end=window is not None and window[2] == line and stop == beats)
            if line_gap and line != count - 1:
                self.idle(line_gap)
        if gap_after is not None:
            self.idle(gap_after)

    def note(self, text):
        self.notes.append(text)

    # output

    def finish(self, wait=64):
        self.model.finish(wait)
        self.total = self.model.cycle

    def reported_fit(self, packet):
        # the fit that a status packet reports, when its fields are compared
        if packet.masks[2] == 0 or packet.beats[2] >> 16 & 3 == gm.OUTCOME_NONE:
            return None
        number = packet.beats[2] & 0xFFFF
        last_reset = max([start for kind, start, _, _ in self.items if kind == RESET and start < packet.first],
                         default=-1)
        jobs = [job for job in self.model.fits_run
                if job.frame.number == number and last_reset < job.swap and job.window[1] <= packet.first]
        return jobs[-1] if jobs else None

    def length_window(self, packet):
        job = self.reported_fit(packet)
        if job is None or job.result.outcome != gm.OUTCOME_WRITTEN:
            return None
        config = job.frame.config
        # an odd column count takes the length of the next even one
        columns = config["lines"] // 8
        length = gm.FIT_LENGTH.get(self.model.knots, {}).get((config["samples"] // 64, columns + columns % 2))
        if length is None:
            return None
        base = job.swap - job.frame.end + 2 * length
        return base - LENGTH_BELOW, base + LENGTH_ABOVE

    def commands(self):
        out = []
        tables_sent = set()
        for kind, start, cycles, payload in self.items:
            if kind == BEATS:
                line, first, sof, sol, last, window_start, window_end, records = payload
                index = 0
                while index < len(records):
                    stop = index
                    while stop < len(records) and records[stop] == records[index]:
                        stop += 1
                    forwarded, table = records[index]
                    if table and table not in tables_sent:
                        out.append((TABLE, start + index, 0, table))
                        tables_sent.add(table)
                    word1 = (line | (first + index) << 16 | int(sof and index == 0) << 26
                             | int(sol and index == 0) << 27 | int(last and stop == len(records)) << 28)
                    word2 = (int(forwarded) | table << 8 | int(window_start and index == 0) << 16
                             | int(window_end and stop == len(records)) << 17)
                    out.append((BEATS, start + index, stop - index, (word1, word2)))
                    index = stop
            else:
                out.append((kind, start, cycles, payload))

        for packet in sorted(self.model.packets, key=lambda p: p.first, reverse=True):
            position = len(out)
            for index, (kind, start, cycles, payload) in enumerate(out):
                if cycles and start <= packet.first < start + cycles:
                    position = index
                    break
                if start > packet.first:
                    position = index
                    break
            out.insert(position, (STATUS, packet.first, 0, packet))
            window = self.length_window(packet)
            if window:
                out.insert(position + 1, (LENGTH, packet.first, 0, window))
        return out

    def write(self):
        words = ["// generated by model/make_cases.py (%s), do not edit" % self.name]
        for kind, start, cycles, payload in self.commands():
            if kind == BEATS and payload[0] >> 26 & 1:
                words.append("// cycle %d: frame" % start)
            if kind == IDLE:
                words.append("%08x" % (IDLE << 24 | cycles))
            elif kind == MODE:
                words.append("// cycle %d: test_mode %d" % (start, payload))
                words.append("%08x" % (MODE << 24 | payload))
            elif kind == LENGTH:
                words.append("%08x" % (LENGTH << 24))
                words.extend("%08x" % bound for bound in payload)
            elif kind == RESET:
                words.append("// cycle %d: reset" % start)
                words.append("%08x" % (RESET << 24 | cycles))
            elif kind == MAP:
                seed, tile_map = payload
                words.append("%08x" % (MAP << 24))
                words.append("%08x" % seed)
                words.extend("%08x" % entry for entry in tile_map)
            elif kind == BEATS:
                words.append("%08x" % (BEATS << 24 | cycles))
                words.extend("%08x" % word for word in payload)
            elif kind == CONFIG:
                data, last = payload
                words.append("// cycle %d: configuration" % start)
                words.append("%08x" % (CONFIG << 24 | int(last) << 8 | len(data)))
                words.extend("%08x" % word for word in data)
            elif kind == TABLE:
                depth, lines = gm.table_image(self.model.tables[payload])
                words.append("// gain table %d, fitted on frame %d" % (payload, self.model.tables[payload].frame.number))
                words.append("%08x" % (TABLE << 24 | payload))
                words.extend("%08x" % (gain & 0xFFFF) for gain in depth + lines)
            elif kind == STATUS:
                packet = payload
                words.append("// status after frame %d" % packet.frame.number)
                words.append("%08x" % (STATUS << 24))
                words.append("%08x" % packet.first)
                for value in packet.beats + packet.masks:
                    words.append("%08x" % (value & 0xFFFFFFFF))
                    words.append("%08x" % (value >> 32))
        words.append("%08x" % (END << 24))
        with open(os.path.join(CASES, self.name + ".hex"), "w") as out:
            out.write("\n".join(words) + "\n")
        return sum(1 for word in words if not word.startswith("//"))

    def write_outputs(self, folder):
        beats = [(cycle, data, user, last, (1 << 48) - 1)
                 for cycle, data, user, last, record in self.model.outputs if record[0]]
        for packet in self.model.packets:
            for index in range(4):
                beats.append((packet.first + index, packet.beats[index], 4, int(index == 3), packet.masks[index]))
        with open(os.path.join(folder, self.name + ".out"), "w") as out:
            out.write("# cycle tdata tuser tlast compare-mask\n")
            for beat in sorted(beats):
                out.write("%d %012x %d %d %012x\n" % beat)

    def summary(self):
        model = self.model
        lines = ["# generated by model/make_cases.py, do not edit", "",
                 "Case %s: %d cycles, K = %d." % (self.name, self.total, model.knots), ""]
        lines += self.notes
        lines += ["", "Fits:", ""]
        for job in model.fits_run:
            result = job.result
            text = "  frame %d (%dx%d) from cycle %d: %s, %d tissue, %d anechoic tiles" % (
                job.frame.number, job.frame.config["samples"], job.frame.config["lines"], job.swap,
                OUTCOMES[result.outcome], result.tissue, result.anechoic)
            if result.outcome == gm.OUTCOME_PIVOT:
                text += ", pivot %d" % result.pivot_index
            if job.table:
                text += ", table %d" % job.table
            lines.append(text)
        lines += ["", "Status packets (cycle of the first beat, fields):", ""]
        for packet in model.packets:
            b0, b1, b2, b3 = packet.beats
            text = ("  %7d frame %d, %d lines, complete %d, short %d, long %d, tlast %d, fitted %d; "
                    "stray %d, cut %d, lost %d, rejected %d, committed %d" % (
                        packet.first, b0 & 0xFFFF, b0 >> 16 & 0x1FF, b0 >> 32 & 1, b0 >> 33 & 1,
                        b0 >> 34 & 1, b0 >> 35 & 1, b0 >> 36 & 1, b1 & 0xFFFF, b1 >> 16 & 0xFF,
                        b1 >> 24 & 0xFF, b1 >> 32 & 0xFF, b1 >> 40 & 0xFF))
            if packet.masks[2] == 0:
                text += "; last fit masked"
            else:
                text += "; last fit: frame %d, outcome %d, %d tissue, %d anechoic, pivot %d" % (
                    b2 & 0xFFFF, b2 >> 16 & 3, b2 >> 18 & 0x3FF, b2 >> 28 & 0x3FF, b3 >> 16 & 0x1F)
            window = self.length_window(packet)
            if window:
                text += ", length %d to %d" % window
            lines.append(text)
        with open(os.path.join(CASES, self.name + ".txt"), "w") as out:
            out.write("\n".join(lines) + "\n")


def small(case, seed, tile_map, **edits):
    case.map(seed, tile_map)
    case.frame(512, 64, **edits)


# workload

def workload(knots, outputs=False):
    case = Case("workload", knots, outputs)
    body = tissue_map(6000, 0.3)
    paint(body, range(4, 8), range(12, 18), 6)
    paint(body, range(10, 16), range(0, 6), amplitude(60))
    paint(body, range(2, 3), range(24, 26), constant(20000))
    case.map(101, body)
    case.frame(1024, 256, edits={254: {"config_at": 0, "words": gm.config_beats(512, 64)}},
               window=(0, 0, 253), gap_after=4)
    case.note("Frame 0 is 1024x256 with every line back to back. The throughput window covers its "
              "lines 0 to 253, and a configuration packet before line 254 sets 512x64 for frame 1.")
    case.map(102, tissue_map(2500, 0.25))
    case.frame(512, 64, edits={62: {"config_at": 0, "words": gm.config_beats(1024, 256)}}, gap_after=4)
    case.note("Frame 1 (512x64) follows after four idle cycles while frame 0 is fitted. Its status packet "
              "reports that fit, whose length is FIGURE fit_cycles.")
    case.map(103, body)
    case.frame(1024, 256, gap_after=4)
    case.note("Frame 2 (1024x256) uses the gains fitted on frame 0.")
    case.finish()
    return case


# geometry

def geometry(knots, outputs=False):
    case = Case("geometry", knots, outputs)
    case.config(gm.config_beats(512, 64))
    case.idle(10)
    small(case, 201, tissue_map(2000, 0.4), gap_after=20)
    thresholds = gm.config_beats(512, 64, noise_floor=40, speckle_low=20, speckle_high=70, weight=600,
                                 min_tissue=24, target=11000)
    small(case, 202, paint(tissue_map(3000, 0.2), range(0, 8), range(20, 24), 15),
          edits={17: {"config_at": 100, "words": thresholds}}, gap_after=20)
    case.note("Frame 1 carries a configuration packet in the middle of line 17 (new thresholds, weight "
              "and target), which takes effect at frame 2.")
    small(case, 203, tissue_map(1500, 0.5), edits={40: {"config_at": 0, "words": gm.config_beats(1024, 64)}},
          gap_after=20)
    case.note("Frame 2 uses the gains of frame 0 (two frames later) and sets 1024x64 for frame 3.")
    case.map(204, tissue_map(5000, 0.2))
    case.frame(1024, 64, edits={30: {"config_at": 0, "words": gm.config_beats(512, 64)}}, gap_after=20)
    case.note("Frame 3 (1024x64, 16 depth rows and 8 columns) differs from the table of frame 1, so it "
              "passes at unity gain.")
    small(case, 205, tissue_map(2500, 0.3), edits={10: {"config_at": 0, "words": gm.config_beats(1024, 64)}},
          gap_after=20)
    case.note("Frame 4 (512x64) uses the gains of frame 2.")
    case.map(206, tissue_map(4000, 0.35))
    case.frame(1024, 64, gap_after=20)
    case.note("Frame 5 (1024x64) uses the gains of frame 3.")
    odd_columns(case)
    case.finish()
    return case


def column_levels(top, fall, last):
    # tissue falling with depth, each column at a level of its own and the last column the brightest
    levels = [1.0, 0.5, 1.5, 0.7, 2.0, 0.9, 1.2, 0.6, 1.8]
    return [amplitude(top * (3.0 if column == last else levels[column % len(levels)]) * 2 ** (-fall * row))
            for row in range(16) for column in range(32)]


def odd_columns(case):
    case.config(gm.config_beats(1024, 248))
    case.idle(10)
    for index in range(3):
        case.map(207 + index, paint(column_levels(2500 + 500 * index, 0.3, 30), range(4, 8), [9], amplitude(12)))
        case.frame(1024, 248, gap_after=20,
                   edits={200: {"config_at": 0, "words": gm.config_beats(512, 72)}} if index == 2 else None)
    case.note("Frames 6 to 8 are 1024x248 (Tc = 31, the largest odd column count), each column at a level of its "
              "own, column 30 the brightest, and depth rows 4 to 7 of column 9 anechoic. Frame 8 uses the gains of "
              "frame 6 and sets 512x72 for frame 9.")
    for index in range(3):
        case.map(210 + index, column_levels(3000 - 400 * index, 0.4, 8))
        case.frame(512, 72, gap_after=20)
    case.note("Frames 9 to 11 are 512x72 (Tc = 9). Their fit sets still hold tissue and anechoic tiles of frames 7 "
              "and 8 in column 9, which shares a bank address with column 8 and must not be counted. Frame 9 passes at unity gain, "
              "since the table is 1024x248, and frame 11 uses the gains of frame 9.")


# errors

def errors(knots, outputs=False):
    case = Case("errors", knots, outputs)
    case.config(gm.config_beats(512, 64))
    case.idle(4)
    tiles = tissue_map(2500, 0.3)
    small(case, 301, tiles, edits={3: {"tlast_at": 100}, 9: {"tlast_at": 300}}, gap_after=4)
    case.note("Frame 0 has tlast on beat 100 of line 3 and none in line 9 (tlast errors, still complete). "
              "Gap of four cycles, so its status packet is sent.")
    small(case, 302, tiles, gap_after=3)
    case.note("Frame 1 is followed by a gap of three cycles, so its status packet is lost.")
    small(case, 303, tiles, gap_after=0)
    case.note("Frame 2 is followed at once by frame 3, so its status packet is lost.")
    small(case, 304, tiles, edits={8: {"beats": 200}}, line_gap=1, gap_after=20)
    case.note("Frame 3 has a short line 8 (first line of a tile column), so it is incomplete and the "
              "next start of frame does not swap the statistics sets.")
    small(case, 305, tiles, edits={5: {"beats": 300}}, gap_after=20)
    case.note("Frame 4 has a long line 5 (44 beats dropped).")
    small(case, 312, tiles, edits={63: {"beats": 200}})
    case.beats(64, 0, 1, sol=True)
    case.idle(20)
    case.note("Frame 5 has a short last line, so it ends with the start of line that follows, which is a "
              "stray beat. Its status packet follows that beat by 11 cycles.")
    small(case, 306, tiles, send_lines=60, gap_after=0)
    case.note("Frame 6 stops after 60 lines and is cut short by the start of frame 7 (no status packet).")
    small(case, 307, tiles, line_gap=16, gap_after=16)
    case.beats(64, 0, 256, sol=True, last=True)
    case.idle(20)
    case.note("Frame 7 has 16 idle cycles between lines and a 65th line, 16 cycles after its end. "
              "The extra line is 256 stray beats that withdraw the frame's completeness after its packet.")
    case.map(308, tiles)
    for line in range(2):
        case.beats(line, 0, 256, sol=True, last=True)
    case.idle(10)
    case.note("Two lines without a start of frame follow (512 stray beats).")
    small(case, 309, tiles, gap_after=20)
    small(case, 310, tiles, gap_after=20)
    small(case, 311, tiles, gap_after=20)
    case.note("Frames 8 to 10 are complete. Frame 10 uses the gains of frame 8.")
    case.finish()
    return case


# reset

def reset(knots, outputs=False):
    case = Case("reset", knots, outputs)
    tiles = tissue_map(2200, 0.3)
    case.idle(20)
    case.config(gm.config_beats(512, 64))
    case.idle(75)
    small(case, 401, tiles, gap_after=30)
    case.note("A configuration packet in cycles 20 to 23 after power-on reset sets 512x64 for frame 0, "
              "whose start of frame comes at cycle 99.")
    case.map(402, tiles)
    case.frame(512, 64, send_lines=10)
    case.beats(10, 0, 120, sol=True)
    case.idle(1)
    case.beats(10, 120, 10)
    case.reset(4)
    case.note("Reset of the minimum length (4 cycles) in the middle of line 10 of frame 1, while the fit "
              "of frame 0 runs. The last 10 beats before it never leave.")
    case.map(403, tiles)
    for index in range(3):
        case.beats(5, index, 1)
    case.idle(10)
    case.note("A stray beat in each of the first three cycles after reset: only the third is taken.")
    case.config(gm.config_beats(512, 64), last=True)
    case.idle(10)
    small(case, 404, tiles, gap_after=30)
    case.note("Frame 0 after that reset is complete. Its status packet shows the stray beat and no fit, "
              "and the frame passes at unity gain because reset marked the gain tables empty.")
    case.config(gm.config_beats(512, 64)[:2], last=False)
    case.reset(6)
    case.idle(2)
    case.config(gm.config_beats(512, 64)[2:], last=True)
    case.idle(5)
    case.config(gm.config_beats(512, 64), last=True)
    case.idle(10)
    small(case, 405, tiles, gap_after=30)
    case.note("A configuration packet is cut by a reset after two beats, and its last two beats follow "
              "once the block takes beats again: rejected.")
    case.reset(4)
    case.config(gm.config_beats(512, 64), last=True)
    case.idle(10)
    case.note("A reset followed at once by a packet: its first two beats are lost, so it is rejected.")
    case.config(gm.config_beats(512, 64), last=True)
    case.idle(10)

    offsets = [offset for offset in range(1, 19) if offset != 11]
    for offset in offsets:
        small(case, 410 + offset, tiles, gap_after=30)
        case.beats(0, 0, 1, sof=True, sol=True)
        case.idle(offset - 1)
        case.reset(4)
        case.idle(2)
        case.config(gm.config_beats(512, 64), last=True)
        case.idle(10)
    case.note("A complete frame and a start of frame that begins its fit, then a reset %s cycles after "
              "that start of frame, through the statistics hand-over and the fit start. Offset 11 is left "
              "out because the start-of-frame beat would leave in the cycle before reset."
              % ", ".join(str(offset) for offset in offsets))
    small(case, 430, tiles, gap_after=20)
    small(case, 431, tiles, gap_after=20)
    small(case, 432, tiles, gap_after=20)
    case.note("Three frames after the last reset: the third uses the gains of the first.")
    case.finish()
    return case


# skips

def skips(knots, outputs=False):
    case = Case("skips", knots, outputs)
    case.config(gm.config_beats(512, 64, weight=0, min_tissue=1))
    case.idle(10)
    small(case, 501, tissue_map(4096, 0.5), gap_after=20)
    case.note("Frame 0: regularization weight 0 at Td = 8 (raised to LAMBDA_MIN), every tile tissue, "
              "log level falling 0.5 per depth row. Gains written, smooth in depth.")
    small(case, 502, [constant(3000)] * 512, gap_after=20)
    case.note("Frame 1: no tissue (constant tiles are noise).")
    top = paint([constant(200)] * 512, range(0, 3), range(32), amplitude(3000))
    small(case, 503, top, gap_after=20)
    case.note("Frame 2: tissue only in depth rows 0 to 2.")
    single = paint([constant(200)] * 512, [4], range(32), amplitude(3000))
    small(case, 504, single, edits={40: {"config_at": 0, "words": gm.config_beats(512, 64, noise_floor=0,
                                                                                  min_tissue=1)}},
          gap_after=20)
    case.note("Frame 3: tissue in depth row 4 only. Its line 40 sets a noise floor of 0 for frame 4.")
    zero = paint(tissue_map(2000, 0.3), range(8), range(0, 6), constant(0))
    small(case, 505, zero, gap_after=20)
    case.note("Frame 4: noise floor 0 and a region of zero samples in columns 0 to 5, which is anechoic.")
    small(case, 506, tissue_map(2000, 0.3), gap_after=20)
    small(case, 507, tissue_map(2000, 0.3), gap_after=20)
    case.note("Frames 5 and 6 show which gains are in use after the skips.")
    deep_rows(case)
    case.finish()
    return case


# review cases

def review_swap(knots, outputs=False):
    case = Case("review_swap", knots, outputs)
    case.config(gm.config_beats(512, 64))
    case.idle(4)
    for index, (top, fall) in enumerate([(3000, 0.3), (800, 0.1), (6000, 0.5), (1500, 0.2)]):
        tiles = tissue_map(top, fall)
        paint(tiles, range(8), [7], amplitude(top * 4))
        small(case, 601 + index, tiles, gap_after=0 if index < 3 else 20)
    case.note("Four frames back to back, no idle cycle between them, each with a bright last column, so "
              "the last tile writes of every frame are in flight at the set swap. Frames 2 and 3 use "
              "the gains of frames 0 and 1. The packets of frames 0 to 2 are lost.")
    case.finish()
    return case


def review_columns(knots, outputs=False):
    case = Case("review_columns", knots, outputs)
    case.config(gm.config_beats(512, 64))
    case.idle(4)
    levels = [(12000, 0.1), (9000, 0.2), (900, 0.4), (700, 0.3), (1800, 0.2), (1500, 0.25)]
    for index, (top, fall) in enumerate(levels):
        tiles = tissue_map(top, fall)
        for column in range(8):
            paint(tiles, range(8), [column], amplitude(top * (1 + column % 3) / 2))
        small(case, 701 + index, tiles, gap_after=20)
    case.note("Six frames with 8 tile columns each. Frames 0 and 1 are about 22 dB brighter than frames 2 "
              "and 3, so a tile word that is added onto instead of written at the first line of its "
              "column changes the fits of frames 2 and 3, which frames 4 and 5 use.")
    case.finish()
    return case


def rounding_seeds(base, lines=64):
    # a seed per line that gives tile (0, 0) a sum of squares of 2 mod 4
    tile_map = [amplitude(1.5)] * 512
    seeds = []
    for line in range(lines):
        seed = base + 1000 * line
        while True:
            values = gm.line_samples(seed, tile_map, line, 0, 64)
            if sum(v * v for v in values) % 4 == 2:
                break
            seed += 1
        seeds.append(seed)
    return tile_map, seeds


def review_rounding(knots, outputs=False):
    case = Case("review_rounding", knots, outputs)
    tile_map, seeds = rounding_seeds(0x5EED)
    stats = gm.StatisticsSet()
    for line in range(8):
        values = gm.line_samples(seeds[line], tile_map, line, 0, 64)
        stats.add_line(line, {0: (sum(values), sum(v * v for v in values))})
    total, squares = gm.split_word(stats.word(0, 0))
    variance = 2048 * squares - total * total
    high = (128 * variance + total * total - 1) // (total * total)
    low = (128 * variance) // (total * total)
    assert low * total * total <= 128 * variance <= high * total * total
    assert 128 * (variance + 2048 * 4) > high * total * total
    assert 128 * (variance - 2048 * 4) < low * total * total
    case.config(gm.config_beats(512, 64, noise_floor=1, speckle_low=low, speckle_high=high, min_tissue=1))
    case.idle(4)
    for frame in range(3):
        for line in range(64):
            if line < 8:
                case.map(seeds[line], tile_map)
            elif line == 8:
                case.map(0x7000 + frame, tile_map)
            case.beats(line, 0, 256, sof=line == 0, sol=True, last=True)
        case.idle(20)
    case.note("Every tile has samples 0 to 3 (mean about 1.5) and the noise floor is 1. Lines 0 to 7 of "
              "every frame use seeds for which tile (0, 0) has a sum of squares of 2 mod 4 on each line. "
              "Its word holds Q = %d and S = %d. The speckle band is set to %d..%d/128, so tile (0, 0) is "
              "tissue only with the word rounded once: rounding each line gives Q + 4, and dropping the "
              "remainders gives Q - 4, both of which make it noise. The tissue count in the status "
              "packets shows the result." % (squares, total, low, high))
    case.finish()
    return case


def review_tie(knots, outputs=False):
    case = Case("review_tie", knots, outputs)
    case.config(gm.config_beats(512, 256))
    case.idle(4)
    tiles = tissue_map(1024)
    paint(tiles, range(16), [31], constant(1024))
    case.map(801, tiles)
    case.frame(512, 256, gap_after=20)
    case.map(802, tissue_map(1024))
    case.frame(512, 256, gap_after=20)
    case.map(803, tiles)
    case.frame(512, 256, gap_after=20)
    result = case.model.fits_run[0].result
    tissue_gain = sum(result.column_gain[:31]) / 31
    case.note("Frame 0 is 512x256 with 31 tile columns of uniform tissue at mean 1024 and column 31 "
              "without tissue. The fitted column gains of the tissue columns average %.1f (Q5.10) and "
              "range from %d to %d, and the empty column gets %d, so it is within %.2f dB of the "
              "average lateral gain. Frame 2 uses these gains." % (
                  tissue_gain, min(result.column_gain[:31]), max(result.column_gain[:31]),
                  result.column_gain[31], abs(result.column_gain[31] - tissue_gain) * 6.0206 / 1024))
    case.finish()
    return case


def review_cut(knots, outputs=False):
    case = Case("review_cut", knots, outputs)
    case.config(gm.config_beats(512, 64))
    case.idle(4)
    small(case, 901, tissue_map(2000, 0.3), gap_after=20)
    case.map(902, tissue_map(600, 0.1))
    case.frame(512, 64, send_lines=1, edits={0: {"beats": 200}})
    case.idle(30)
    small(case, 903, tissue_map(3000, 0.4), gap_after=20)
    small(case, 904, tissue_map(2000, 0.3), gap_after=20)
    small(case, 905, tissue_map(2000, 0.3), gap_after=20)
    case.note("Frame 0 is complete. Frame 1 stops after 200 beats and frame 2 starts 30 cycles later, "
              "while frame 0 is fitted. The sets do not swap at frame 2, which refills frame 1's set, "
              "and the fit of frame 0 keeps its set. Frame 3 uses the gains of frame 0 and frame 4 those "
              "of frame 2.")
    case.finish()
    return case


# fit fields of the status packet while a fit runs

def one_beat_lines(case, seed, tile_map, gap_after):
    # a frame of one beat a line, ended by the start of line after its last line (incomplete, short lines)
    case.map(seed, tile_map)
    case.frame(512, 64, edits={line: {"beats": 1} for line in range(64)})
    case.beats(64, 0, 1, sol=True)
    case.idle(gap_after)


def status_fit(knots, outputs=False):
    case = Case("status_fit", knots, outputs)
    case.config(gm.config_beats(512, 64))
    case.idle(10)
    tiles = paint(tissue_map(2500, 0.3), range(5, 8), range(2, 4), 6)
    small(case, 1401, tiles, gap_after=4)
    one_beat_lines(case, 1402, tiles, 30)
    case.note("Frame 0 is complete, followed by four idle cycles. Frame 1 starts on the fifth cycle after frame "
              "0's last beat, which swaps the statistics sets and starts the first fit after reset, on frame 0. "
              "Frame 1 has one beat a line and ends with the start of line after its 64th line, so it is "
              "incomplete; its status packet leaves while that fit runs and gives beats 2 and 3 as zero, in "
              "full, since no fit has ended.")
    small(case, 1403, tissue_map(3000, 0.35), gap_after=5)
    case.note("Frame 2 is complete and starts 30 cycles after frame 1's packet: no swap, as frame 1 is "
              "incomplete. Frame 0's fit ended during frame 2, after frame 1 had ended, so frame 2's packet "
              "reports frame 0's fit with the length window from frame 0's end to its swap.")
    one_beat_lines(case, 1404, tiles, 30)
    case.note("Frame 3 starts on the sixth cycle after frame 2's last beat, swaps the sets and starts the fit of "
              "frame 2. It has one beat a line, so its packet leaves while that fit runs and reports frame 0's "
              "fit, its fields compared in full and its length against the window.")
    case.idle(16384)
    small(case, 1405, tissue_map(2000, 0.3), gap_after=20)
    case.note("After 16,384 idle cycles, in which frame 2's fit ends, frame 4 is complete, starts no fit "
              "(frame 3 is incomplete) and its packet reports frame 2's fit.")
    case.finish()
    return case


# The fit of a 1024 x 256 frame outlasts a 512 x 64 frame only at K = 24, so this case is built at K = 24 whatever
# the other cases use, and runs on the RTL built with DEPTH_KNOTS = 24.
def status_fit_k24(knots, outputs=False):
    case = Case("status_fit_k24", 24, outputs)
    case.config(gm.config_beats(1024, 256))
    case.idle(10)
    body = paint(tissue_map(6000, 0.3), range(4, 8), range(12, 18), 6)
    paint(body, range(10, 16), range(0, 6), amplitude(60))
    case.map(1501, body)
    case.frame(1024, 256, edits={0: {"config_at": 300, "words": gm.config_beats(512, 64)}}, gap_after=4)
    case.note("Frame 0 is 1024x256 with tissue in most tiles and a configuration packet for 512x64 before beat 300 "
              "of line 0. Four idle cycles follow its last beat.")
    case.map(1502, tissue_map(2500, 0.25))
    case.frame(512, 64, gap_after=1833)
    case.note("Frame 1 (512x64) starts on the fifth cycle after frame 0's last beat, swaps the statistics sets and "
              "starts the fit of frame 0, which takes {:,} fit cycles and ends after frame 1 has ended. Frame 1's "
              "packet leaves while that fit runs, so its fit fields are masked.".format(gm.FIT_LENGTH[24][(16, 32)]))
    one_beat_lines(case, 1503, tissue_map(2500, 0.3), 30)
    case.note("Frame 2 starts 1,834 cycles after frame 1's last beat, once frame 0's fit has ended, swaps the sets "
              "and starts the fit of frame 1. It has one beat a line and is incomplete, and its packet reports frame "
              "0's fit with the length window from frame 0's end.")
    small(case, 1504, tissue_map(3000, 0.35), gap_after=5)
    case.note("Frame 3 is complete and starts no fit (frame 2 is incomplete). Frame 1's fit ends during frame 3, "
              "and frame 3's packet reports it with the length window from frame 1's end, not frame 0's.")
    small(case, 1505, tissue_map(2000, 0.3), gap_after=20)
    case.note("Frame 4 starts on the sixth cycle after frame 3's last beat, swaps the sets, starts the fit of frame 3 "
              "and uses the gains of frame 1. Its packet reports frame 3's fit.")
    case.finish()
    return case


# extremes

def extremes(knots, outputs=False):
    case = Case("extremes", knots, outputs)
    case.config(gm.config_beats(512, 64, noise_floor=2, weight=0xFFFF, min_tissue=0, target=28 * 1024))
    case.idle(10)
    levels = [40000, 20000, 6000, 3000, 2500, 4000, 9000, 2000]
    curved = [amplitude(levels[min(row, 7)]) for row in range(16) for column in range(32)]
    small(case, 1001, curved, edits={30: {"config_at": 0, "words": gm.config_beats(
        512, 64, noise_floor=2, min_tissue=0, target=0x8000)}}, gap_after=20)
    small(case, 1002, tissue_map(3000, 0.3), edits={30: {"config_at": 0, "words": gm.config_beats(
        512, 64, noise_floor=2, weight=100)}}, gap_after=20)
    columns = [24, 40, 90, 300, 24, 1200, 60, 5000]
    varied = [amplitude(columns[column % 8] * 2 ** (-0.2 * row)) for row in range(16) for column in range(32)]
    small(case, 1003, varied, edits={30: {"config_at": 0, "words": gm.config_beats(
        512, 64, noise_floor=2, min_tissue=0)}}, gap_after=20)
    noise = [constant(40000 if (row + column) % 3 else 20000) for row in range(16) for column in range(32)]
    small(case, 1004, noise, gap_after=20)
    lengths = [1, 2, 1, 1, 2, 2, 3]
    case.map(1005, tissue_map(400, 0.2))
    case.frame(512, 64, edits={line: {"beats": lengths[line % 7]} for line in range(63)}, gap_after=20)
    small(case, 1006, tissue_map(400, 0.2), gap_after=20)
    case.finish()

    high = case.model.tables[1].result
    gains = [high.depth_gain[z] + high.line_gain[line] for line in range(64) for z in range(512)]
    outputs = [gm.apply_gain(value, high.depth_gain[z] + high.line_gain[line])
               for line in range(64) for z, value in enumerate(gm.line_samples(1003, varied, line, 0, 512))]
    saturated = sum(value == (1 << 20) - 1 for value in outputs)
    case.note("Frame 0 has a curved depth profile, target level 28.0 and a weight of 0xffff, which is lowered to "
              "LAMBDA_MAX. Its gains (depth plus line) run from %d to %d, and of the 32,768 samples of a frame "
              "%d lie below 15.0, %d from 15.0 to 16.0 (no shift after the product) and %d above the upper clamp."
              % (min(gains), max(gains), sum(gain < 15360 for gain in gains),
                 sum(15360 <= gain <= 16383 for gain in gains), sum(gain > 16383 for gain in gains)))
    low = case.model.tables[2].result.knot_gain
    case.note("Frame 1 has target level -32.0, so its knot gains run from %d to %d, below the lower clamp."
              % (min(low), max(low)))
    case.note("Frame 2 uses the gains of frame 0. Its column means run from 12 to 2500, so %d of its samples "
              "saturate and %d do not. Its weight of 100 is raised to LAMBDA_MIN, and its fit gives line gains "
              "from %d to %d." % (saturated, len(outputs) - saturated, min(case.model.tables[3].result.column_gain),
                                  max(case.model.tables[3].result.column_gain)))
    case.note("Frame 3 uses the gains of frame 1 (every output 0 or 1) and has no tissue. Its minimum tissue "
              "count of 0 is raised to 1, so its fit is skipped for too few tissue tiles.")
    case.note("Frame 4 uses the gains of frame 2. Lines 0 to 62 hold 1, 2 or 3 beats each, back to back, so a "
              "line starts before the line gain read at the start of the line before it has landed. Line 63 is "
              "whole and ends the frame.")
    case.note("Frame 5 still uses the gains of frame 2, and its status packet reports the skipped fit of frame 3.")
    return case


# scan clock

def scan_clock(knots, outputs=False):
    case = Case("scan_clock", knots, outputs)
    rng = random.Random(1101)
    case.mode(True)
    case.idle(8)
    for index in range(16):
        case.map(1101 + index, [rng.choice([40, 3000, 20000, 65535])] * 512)
        for _ in range(rng.randint(1, 3)):
            case.beats(0, 0, 1, sof=True, sol=rng.random() < 0.5, last=rng.random() < 0.5)
            case.idle(rng.randint(0, 3))
    case.idle(20)
    case.note("With test_mode high the block runs on scan_clk and core_clk is stopped. Every clock gate is then "
              "held open, so the registers behind them (configuration, frame number, gain-table words) load on "
              "every edge, and only beats that open a frame have a defined result. Each beat carries a start of "
              "frame, cuts the frame before it and passes at unity gain 10 scan_clk cycles later.")
    case.mode(False)
    case.reset(4)
    case.idle(2)
    case.config(gm.config_beats(512, 64))
    case.idle(10)
    small(case, 1120, tissue_map(2500, 0.3), gap_after=20)
    case.note("Back on core_clk, a reset and a 512x64 frame show that the block works as before.")
    case.finish()
    return case


# stream of the shortest frames

def short_frames(knots, outputs=False):
    case = Case("short_frames", knots, outputs)
    case.config(gm.config_beats(512, 64))
    case.idle(4)
    levels = [(2500, 0.25), (4000, 0.3), (1800, 0.2), (3000, 0.35)]
    for index in range(8):
        top, fall = levels[index % len(levels)]
        small(case, 1301 + index, paint(tissue_map(top, fall), range(5, 8), range(2, 4), 6),
              gap_after=4)
    case.note("Eight 512x64 frames, each followed by four idle cycles, so every frame is fitted while the next "
              "one streams and the fit domain is busy about a quarter of the time. Depth rows 5 to 7 of "
              "columns 2 and 3 are anechoic in every frame. Frame N uses the gains fitted on frame N-2 from "
              "frame 2 on. This case gives the activity for the power of a stream of the shortest frames.")
    case.finish()
    return case


# deep rows without tissue

def deep_rows(case):
    # each part starts at a reset, so the first fit after it is on a frame whose deepest rows hold no tissue
    case.idle(64)
    case.reset(4)
    case.idle(2)
    case.config(gm.config_beats(512, 64, weight=0, min_tissue=1))
    case.idle(10)
    first = len(case.model.fits_run)
    shallow = [(range(6, 8), amplitude(12)), (range(4, 8), constant(200)), (range(1, 8), amplitude(12))]
    for index, (rows, value) in enumerate(shallow):
        small(case, 1201 + index, paint(tissue_map(3000, 0.4), rows, range(32), value), gap_after=20)
    small(case, 1204, tissue_map(3000, 0.4), gap_after=20)
    small(case, 1205, tissue_map(3000, 0.4), gap_after=20)
    case.note("After a reset, frames 0 to 2 are 512x64 (Td = 8) at weight 0, raised to LAMBDA_MIN, with tissue "
              "falling 0.4 per depth row above deepest rows that hold none: rows 6 and 7 anechoic, rows 4 to 7 "
              "noise, and rows 1 to 7 anechoic. Each is fitted, and frames 2 to 4 use those gains. Smallest "
              "pivots of the three fits: %d, %d and %d." % tuple(
                  min(job.result.trace["pivot"]) for job in case.model.fits_run[first:first + 3]))

    case.idle(64)
    case.reset(4)
    case.idle(2)
    case.config(gm.config_beats(1024, 64, min_tissue=1))
    case.idle(10)
    first = len(case.model.fits_run)
    deep = [(range(8, 16), amplitude(12)), (range(1, 16), constant(200))]
    for index, (rows, value) in enumerate(deep):
        case.map(1210 + index, paint(tissue_map(5000, 0.3), rows, range(32), value))
        case.frame(1024, 64, gap_after=20)
    for index in range(2):
        case.map(1212 + index, tissue_map(5000, 0.3))
        case.frame(1024, 64, gap_after=20)
    case.note("After another reset, frames 0 and 1 are 1024x64 (Td = 16) with rows 8 to 15 anechoic and rows 1 "
              "to 15 noise. Frames 2 and 3 have tissue in every row and use the gains fitted on frames 0 and 1. "
              "Smallest pivots of those two fits: %d and %d." % tuple(
                  min(job.result.trace["pivot"]) for job in case.model.fits_run[first:first + 2]))

BUILDERS = {
    "workload": workload,
    "geometry": geometry,
    "errors": errors,
    "reset": reset,
    "skips": skips,
    "review_swap": review_swap,
    "review_columns": review_columns,
    "review_rounding": review_rounding,
    "review_tie": review_tie,
    "review_cut": review_cut,
    "extremes": extremes,
    "scan_clock": scan_clock,
    "short_frames": short_frames,
    "status_fit": status_fit,
    "status_fit_k24": status_fit_k24,
}


def main():
    global CASES
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--knots", type=int, default=gm.DEPTH_KNOTS)
    parser.add_argument("--outputs", action="store_true")
    parser.add_argument("--out", default=CASES, help="folder for the case files")
    args = parser.parse_args()
    CASES = args.out
    os.makedirs(CASES, exist_ok=True)
    folder = os.path.join(ROOT, "build", "model", "cases")
    if args.outputs:
        os.makedirs(folder, exist_ok=True)
    total = 0
    for name in args.names or BUILDERS:
        case = BUILDERS[name](args.knots, args.outputs)
        words = case.write()
        case.summary()
        if args.outputs:
            case.write_outputs(folder)
        total += case.total
        print("%-16s %8d cycles %7d words %3d packets %2d fits" % (
            name, case.total, words, len(case.model.packets), len(case.model.fits_run)))
    print("%-16s %8d cycles" % ("total", total))


if __name__ == "__main__":
    main()
