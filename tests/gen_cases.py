#!/usr/bin/env python3
import argparse
import random
import sys
from math import sqrt
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

import rcb_model as rm  # noqa: E402


class CaseError(Exception):
    pass


# STREAM WRITER
# Every command goes to the model as it is written, so the model fills in the expected values of READ
# lines and drain responses. A value given by the case itself is checked against the model.

class Stream:
    def __init__(self, name, lanes):
        self.name = name
        self.model = rm.RcbTop(lanes)
        self.words = []

    def sector(self, sector):
        self.model.reference = sector.x

    def cycle(self, **fields):
        self.model.cycle(**fields)
        self.words.append(rm.encode_cycle(**fields))

    def idle(self, cycles):
        self.model.idle(cycles)
        self.words.append(rm.OP_IDLE << 120 | cycles)

    def write(self, address, data):
        self.model.write(address, data)
        self.words.append(rm.OP_WRITE << 120 | address << 32 | data)

    def write_async(self, address, data):
        self.model.write(address, data, blocking=False)
        self.words.append(rm.OP_WRITE_ASYNC << 120 | address << 32 | data)

    def read(self, address, expect=None, mask=0xFFFFFFFF):
        value = self.model.read_register(address, mask)
        if expect is not None and expect & mask != value:
            raise CaseError(f"{self.name}: READ 0x{address:03x} case expects 0x{expect & mask:x}, model 0x{value:x}")
        self.words.append(rm.OP_READ << 120 | mask << 64 | address << 32 | value)
        return value

    def wait_state(self, code):
        self.model.wait_state(code)
        self.words.append(rm.OP_WAIT_STATE << 120 | code)

    def core_reset(self, cycles, background=False):
        self.model.core_reset(cycles, blocking=not background)
        opcode = rm.OP_CORE_RESET_ASYNC if background else rm.OP_CORE_RESET
        self.words.append(opcode << 120 | cycles)

    def err_access(self, address, write, size, data=0):
        self.model.err_access(address, write, size)
        self.words.append(rm.OP_ERR_ACCESS << 120 | size << 67 | write << 64 | address << 32 | data)

    def tolerance(self, value):
        self.model.set_tolerance(value)
        self.words.append(rm.OP_TOLERANCE << 120 | value)

    def save(self, folder):
        self.words.append(rm.OP_END << 120)
        stim = [rm.HEADER] + [f"{word:032x}" for word in self.words]
        exp = [rm.HEADER] + [f"{reference:08x}{soft:08x}" for soft, reference in self.model.drains]
        (folder / f"{self.name}.stim").write_text("\n".join(stim) + "\n")
        (folder / f"{self.name}.exp").write_text("\n".join(exp) + "\n")

    def cycles_estimate(self):
        # blocking register accesses about 12 clk cycles, a wait about one close
        estimate = self.model.clock.low
        for word in self.words:
            opcode = word >> 120
            if opcode in (rm.OP_WRITE, rm.OP_READ, rm.OP_ERR_ACCESS):
                estimate += 8
            elif opcode == rm.OP_WAIT_STATE:
                estimate += 640
        return estimate


# SIGNAL

def target_word(taps):
    return (taps[0] & 0xFF) | (taps[1] & 0xFF) << 8 | (taps[2] & 0xFF) << 16


class Sector:
    def __init__(self, rng, segments, taps):
        self.segments = segments
        self.positions = segments * rm.SEGMENT_POSITIONS
        self.taps = taps
        self.bits = [rng.choice((-1, 1)) for _ in range(self.positions + 2)]
        self.x = [taps[0] * self.bits[k + 2] + taps[1] * self.bits[k + 1] + taps[2] * self.bits[k]
                  for k in range(self.positions)]
        if max(abs(value) for value in self.x) > 127:
            raise CaseError("noiseless samples exceed eight bits")

    def samples(self, rng, noise_of_segment, bound=None):
        result = []
        for segment in range(self.segments):
            sigma1, sigma2, rho = noise_of_segment(segment)
            for position in range(segment * rm.SEGMENT_POSITIONS, (segment + 1) * rm.SEGMENT_POSITIONS):
                z1 = rng.gauss(0.0, 1.0)
                z2 = rng.gauss(0.0, 1.0)
                n1 = round(sigma1 * z1)
                n2 = round(sigma2 * (rho * z1 + sqrt(1.0 - rho * rho) * z2))
                if bound is not None:
                    n1 = rm.sat(n1, -bound, bound)
                    n2 = rm.sat(n2, -bound, bound)
                value = self.x[position]
                result.append((rm.sat(value + n1, -128, 127), rm.sat(value + n2, -128, 127)))
        return result

    def decisions(self, rng, erase_rate=0.0, wrong_rate=0.0, erased=(), wrong=(), erased_right=()):
        count = rm.decision_words_needed(self.segments) * rm.DEC_POSITIONS
        decisions = self.bits[2:] + [-1] * (count - self.positions)
        flags = [False] * count
        for position in range(self.positions):
            if rng.random() < erase_rate:
                flags[position] = True
                decisions[position] = -decisions[position]
            elif rng.random() < wrong_rate:
                decisions[position] = -decisions[position]
        for position in erased:
            flags[position] = True
            decisions[position] = -self.bits[position + 2]
        for position in erased_right:
            flags[position] = True
            decisions[position] = self.bits[position + 2]
        for position in wrong:
            decisions[position] = -self.bits[position + 2]
        return [rm.decision_word(decisions[start:start + rm.DEC_POSITIONS], flags[start:start + rm.DEC_POSITIONS])
                for start in range(0, count, rm.DEC_POSITIONS)]


def spread(rng, sigma_low, sigma_high, rho_low, rho_high):
    table = {}

    def noise_of_segment(segment):
        if segment not in table:
            table[segment] = (rng.uniform(sigma_low, sigma_high), rng.uniform(sigma_low, sigma_high),
                              rng.uniform(rho_low, rho_high))
        return table[segment]
    return noise_of_segment


# STREAM STEPS

def configure(stream, segments, taps, **others):
    stream.write(rm.SEGMENTS, segments)
    stream.write(rm.TARGET, target_word(taps))
    for name, value in others.items():
        stream.write(getattr(rm, name.upper()), value)


def start(stream):
    stream.write(rm.CTRL, 1)
    stream.wait_state(rm.OPEN)


def load(stream, words):
    for word in words:
        stream.cycle(dec_valid=1, dec_data=word)


def drain(stream, count, words=()):
    for index in range(max(count, len(words))):
        fields = {}
        if index < count:
            fields["drain"] = 1
        if index < len(words):
            fields["dec_valid"] = 1
            fields["dec_data"] = words[index]
        stream.cycle(**fields)
    stream.idle(16)


def segment_beats(samples, segment, count=rm.SEGMENT_BEATS, first=0):
    base = segment * rm.SEGMENT_POSITIONS
    for beat in range(first, first + count):
        pairs = samples[base + 4 * beat:base + 4 * beat + 4]
        yield segment, beat, beat == 0, rm.beat_word(pairs)


def read_plan(samples, segments, lengths=None):
    for segment in range(segments):
        count = rm.SEGMENT_BEATS if lengths is None else lengths.get(segment, rm.SEGMENT_BEATS)
        yield from segment_beats(samples, segment, count)


def play(stream, beats, hooks=None):
    hooks = hooks or {}
    for segment, beat, first, data in beats:
        extra = {}
        hook = hooks.get((segment, beat))
        if hook is not None:
            extra = hook(stream) or {}
        stream.cycle(rc_valid=1, seg_start=int(first), rc_data=data, **extra)


def check_errors(stream, expect=None):
    value = stream.read(rm.ERROR, expect)
    if value:
        stream.write(rm.ERROR, rm.ERR_ALL)
        stream.read(rm.ERROR, 0)
    return value


def check_records(stream, segments):
    for segment in segments:
        for word in (2 * segment, 2 * segment + 1):
            stream.write(rm.REC_ADDR, word)
            stream.idle(20)
            stream.read(rm.REC_DATA0)
            stream.read(rm.REC_DATA1)


def check_covariance(stream, segments):
    for segment in segments:
        stream.write(rm.REC_ADDR, 2 * segment)
        stream.idle(20)
        stream.read(rm.REC_DATA0)
        stream.read(rm.REC_DATA1)


# Periods of five segments: a full one, three of one beat that their banks drop, and after
# `gaps[period]` idle cycles a second full one for the first one's bank, which is still busy with the
# first. The idle stretch after a period lets that bank finish before it gets a short segment again.
def paired_segments(segments, gaps):
    lengths = {}
    hooks = {}
    for period, first in enumerate(range(0, segments - 4, 5)):
        for segment in range(first + 1, first + 4):
            lengths[segment] = 1
        if gaps[period]:
            hooks[(first + 4, 0)] = lambda stream, cycles=gaps[period]: stream.idle(cycles)
        if first + 5 < segments:
            hooks[(first + 5, 0)] = lambda stream: stream.idle(200)
    return lengths, hooks


def status(stream, state, reads, loaded):
    value = state | reads << 4 | 0xF << 8 | loaded << 12
    stream.read(rm.STATUS, value)


def opening(stream):
    stream.idle(32)
    stream.read(rm.ID, rm.ID_VALUE)


def log_of(stream, sector, read):
    return {entry["segment"]: entry for entry in stream.model.segment_log
            if entry["sector"] == sector and entry["read"] == read}


# CASES

def case_workload(lanes):
    stream = Stream("workload", lanes)
    rng = random.Random(101)
    segments = 72
    taps = (40, 25, -12)
    sector = Sector(rng, segments, taps)
    stream.sector(sector)
    noise_table = spread(rng, 5.0, 18.0, -0.5, 0.85)

    # A few segments with near-singular covariance take the determinant floor, and a few with very
    # unequal readers give a negative weight.
    def noise_of_segment(segment):
        if segment in (13, 50):
            return 4.0, 4.0, 0.995
        if segment in (7, 31, 66):
            return 4.0, 24.0, 0.7
        return noise_table(segment)

    rates = [(0.02, 0.01), (0.01, 0.005), (0.005, 0.002), (0.005, 0.002)]
    decisions = [sector.decisions(rng, *rate) for rate in rates]

    opening(stream)
    configure(stream, segments, taps, det_floor=50)
    start(stream)
    load(stream, decisions[0])
    for read in range(1, 4):
        samples = sector.samples(rng, noise_of_segment)
        play(stream, read_plan(samples, segments))
        stream.wait_state(rm.OPEN)
        status(stream, rm.OPEN, read, 0)
        drain(stream, segments * rm.SEGMENT_BEATS, decisions[read])
        check_errors(stream)
    status(stream, rm.OPEN, 3, 2048)
    check_records(stream, range(segments))

    log = [entry for entry in stream.model.segment_log if entry["sector"] == 1]
    if len(log) != 3 * segments:
        raise CaseError("workload: not every segment was combined")
    if not any(entry["floored"] for entry in log):
        raise CaseError("workload: no segment took the determinant floor")
    if not any(min(entry["w1"], entry["w2"]) < 0 for entry in log):
        raise CaseError("workload: no negative weight")
    return stream


QUIET_BOUND = 12


def case_quiet(lanes):
    stream = Stream("quiet", lanes)
    rng = random.Random(202)
    opening(stream)

    # Sector A: every segment well below VREF, so the weight bound holds on every read.
    segments = 8
    taps = (60, 30, 10)
    sector = Sector(rng, segments, taps)
    stream.sector(sector)
    noise_of_segment = spread(rng, 4.0, 6.0, -0.3, 0.3)
    configure(stream, segments, taps, vref=256, leak=6)
    start(stream)
    load(stream, sector.decisions(rng))
    stream.tolerance(QUIET_BOUND + 1)
    for read in range(1, 9):
        stream.idle(300)
        play(stream, read_plan(sector.samples(rng, noise_of_segment, QUIET_BOUND), segments))
        stream.wait_state(rm.OPEN)
        drain(stream, segments * rm.SEGMENT_BEATS)
    check_errors(stream, 0)
    status(stream, rm.OPEN, 8, 0)
    check_records(stream, range(segments))

    # ninth read, refused whole
    stream.idle(300)
    play(stream, read_plan(sector.samples(rng, noise_of_segment, QUIET_BOUND), segments))
    stream.idle(300)
    stream.wait_state(rm.OPEN)
    check_errors(stream, rm.ERR_NINTH | rm.ERR_BEAT)
    status(stream, rm.OPEN, 8, 0)
    drain(stream, segments * rm.SEGMENT_BEATS)

    for entry in stream.model.segment_log:
        w1, w2 = entry["w1"], entry["w2"]
        c11, c22, c12 = entry["record"]
        det = c11 * c22 - c12 * c12
        scaled = 4 * 256 * (abs(c22 - c12) + abs(c11 - c12)) > det
        if min(w1, w2) < 0 or w1 + w2 < 1024 or not scaled or entry["floored"]:
            raise CaseError(f"quiet: segment {entry['segment']} read {entry['read']} is not a bounded quiet segment")

    # Sector B: VREF 100, a read at the reference variance, then a cleaner one.
    segments = 4
    sector = Sector(rng, segments, taps)
    stream.sector(sector)
    stream.tolerance(0)
    configure(stream, segments, taps, vref=100)
    start(stream)
    load(stream, sector.decisions(rng))
    bounds = {1: (10.0, 30), 2: (sqrt(24.0), 15)}
    stream.tolerance(max(bound for _, bound in bounds.values()) + 1)
    for read, (sigma, bound) in bounds.items():
        stream.idle(300)
        play(stream, read_plan(sector.samples(rng, lambda segment: (sigma, sigma, 0.0), bound), segments))
        stream.wait_state(rm.OPEN)
        check_records(stream, range(segments))
        drain(stream, segments * rm.SEGMENT_BEATS)
    check_errors(stream, 0)

    first, second = log_of(stream, 2, 1), log_of(stream, 2, 2)
    for segment in range(segments):
        noisy = first[segment]["w1"] + first[segment]["w2"]
        clean = second[segment]["w1"] + second[segment]["w2"]
        weights = (first[segment]["w1"], first[segment]["w2"], second[segment]["w1"], second[segment]["w2"])
        if clean < noisy - 2 or min(weights) < 0:
            raise CaseError(f"quiet: segment {segment} cleaner read weighs {clean} against {noisy}")
    return stream


def case_sectors(lanes):
    stream = Stream("sectors", lanes)
    rng = random.Random(303)
    opening(stream)

    segments = 8
    taps = (45, 20, -10)
    sector = Sector(rng, segments, taps)
    stream.sector(sector)
    noise_of_segment = spread(rng, 6.0, 16.0, -0.4, 0.7)
    configure(stream, segments, taps)
    start(stream)
    words = [sector.decisions(rng, 0.01, 0.01) for _ in range(4)]
    load(stream, words[0])
    for read in range(1, 4):
        stream.idle(300)
        play(stream, read_plan(sector.samples(rng, noise_of_segment), segments))
        stream.wait_state(rm.OPEN)
        drain(stream, segments * rm.SEGMENT_BEATS, words[read])
    check_errors(stream, 0)
    check_records(stream, range(segments))

    # second sector straight after, other data, target and seed
    segments = 12
    taps = (-30, 50, 15)
    sector = Sector(rng, segments, taps)
    stream.sector(sector)
    noise_of_segment = spread(rng, 6.0, 16.0, -0.4, 0.7)
    configure(stream, segments, taps, leak=5, cov_init11=900, cov_init22=1500, cov_init12=(-200) & 0x3FFFFF)
    start(stream)
    status(stream, rm.OPEN, 0, 0)
    words = [sector.decisions(rng, 0.01, 0.01) for _ in range(3)]
    load(stream, words[0])
    stream.idle(300)
    play(stream, read_plan(sector.samples(rng, noise_of_segment), segments, {5: 70}))
    stream.wait_state(rm.OPEN)
    check_errors(stream, rm.ERR_SEGMENT)
    check_records(stream, [5])
    drain(stream, segments * rm.SEGMENT_BEATS, words[1])
    stream.idle(300)
    play(stream, read_plan(sector.samples(rng, noise_of_segment), segments))
    stream.wait_state(rm.OPEN)
    check_errors(stream, 0)
    check_records(stream, range(segments))
    drain(stream, segments * rm.SEGMENT_BEATS)

    first, second = log_of(stream, 2, 1), log_of(stream, 2, 2)
    if 5 in first or not second[5]["first"] or second[5]["weight_sum"] != second[5]["w1"] + second[5]["w2"]:
        raise CaseError("sectors: segment 5 is not written fresh on the second read")
    if any(entry["first"] for segment, entry in second.items() if segment != 5):
        raise CaseError("sectors: a segment other than 5 was written fresh on the second read")
    if not all(entry["first"] for entry in first.values()):
        raise CaseError("sectors: the second sector's first read added to old sums")

    # third sector at LEAK 10, so that each read's seed still shows in its record
    segments = 40
    taps = (40, -20, 15)
    sector = Sector(rng, segments, taps)
    stream.sector(sector)
    noise_of_segment = spread(rng, 6.0, 14.0, -0.3, 0.6)
    configure(stream, segments, taps, leak=10, cov_init11=1200, cov_init22=1800, cov_init12=300)
    start(stream)
    load(stream, sector.decisions(rng, 0.01, 0.005))
    for read in range(4):
        stream.idle(300)
        gaps = [3 * (4 * read + bank) for bank in range(4)] + [50 + 7 * (4 * read + bank) for bank in range(4)]
        lengths, hooks = paired_segments(segments, gaps)
        play(stream, read_plan(sector.samples(rng, noise_of_segment), segments, lengths), hooks)
        stream.wait_state(rm.OPEN)
        check_errors(stream, rm.ERR_SEGMENT)
        check_covariance(stream, [segment for segment in range(segments) if segment not in lengths])
    drain(stream, segments * rm.SEGMENT_BEATS)

    third = [entry for entry in stream.model.segment_log if entry["sector"] == 3]
    if len(third) != 4 * 2 * segments // 5 or any(entry["first"] for entry in third if entry["read"] > 1):
        raise CaseError("sectors: the paired segments were not all combined")

    # fourth sector, the same pairs over 72 segments
    # A second segment of index 44 or more is still locating its first decision word when its estimate
    # pass starts, so the pass takes groups while the first answers arrive and a queue pop meets a push.
    segments = 72
    taps = (-35, 25, 40)
    sector = Sector(rng, segments, taps)
    stream.sector(sector)
    noise_of_segment = spread(rng, 6.0, 14.0, -0.3, 0.6)
    configure(stream, segments, taps, leak=8)
    start(stream)
    load(stream, sector.decisions(rng, 0.01, 0.005))
    stream.idle(300)
    lengths, hooks = paired_segments(segments, [3 * period for period in range(14)])
    play(stream, read_plan(sector.samples(rng, noise_of_segment), segments, lengths), hooks)
    stream.wait_state(rm.OPEN)
    check_errors(stream, rm.ERR_SEGMENT)
    drain(stream, segments * rm.SEGMENT_BEATS)
    return stream


def case_abort(lanes):
    stream = Stream("abort", lanes)
    rng = random.Random(404)
    opening(stream)

    # configuration written in mid-read waits for the next START
    segments = 8
    taps_a = (50, -20, 10)
    taps_b = (-25, 40, 30)
    sector = Sector(rng, segments, taps_a)
    stream.sector(sector)
    noise_of_segment = spread(rng, 6.0, 14.0, -0.3, 0.6)
    configure(stream, segments, taps_a)
    start(stream)
    load(stream, sector.decisions(rng, 0.01, 0.005))
    stream.idle(300)

    def change_config(stream):
        stream.write(rm.TARGET, target_word(taps_b))
        stream.write(rm.SEGMENTS, 4)
        stream.write(rm.LEAK, 12)

    samples = sector.samples(rng, noise_of_segment)
    play(stream, read_plan(samples, segments), {(4, 37): change_config})
    stream.wait_state(rm.OPEN)
    stream.read(rm.TARGET, target_word(taps_b))
    stream.read(rm.SEGMENTS, 4)
    stream.read(rm.LEAK, 6)
    check_errors(stream, rm.ERR_CONFIG)
    status(stream, rm.OPEN, 1, 0)
    if len(log_of(stream, 1, 1)) != segments:
        raise CaseError("abort: the read in progress did not keep its segment count")
    drain(stream, segments * rm.SEGMENT_BEATS)
    start(stream)
    status(stream, rm.OPEN, 0, 0)
    sector = Sector(rng, 4, taps_b)
    stream.sector(sector)
    load(stream, sector.decisions(rng, 0.01, 0.005))
    stream.idle(300)
    play(stream, read_plan(sector.samples(rng, noise_of_segment), 4))
    stream.wait_state(rm.OPEN)
    drain(stream, 4 * rm.SEGMENT_BEATS)
    check_errors(stream, 0)

    # truncated read aborted by START with the read channel still sending; the beats that meet the
    # abort all belong to the aborted read, whose segments the START clears anyway
    segments = 16
    taps_c = (35, 35, -20)
    sector = Sector(rng, segments, taps_c)
    stream.sector(sector)
    configure(stream, segments, taps_c)
    start(stream)
    words = sector.decisions(rng, 0.01, 0.005)
    load(stream, words)
    stream.idle(300)
    play(stream, read_plan(sector.samples(rng, noise_of_segment), segments))
    stream.wait_state(rm.OPEN)
    drain(stream, segments * rm.SEGMENT_BEATS)
    stream.idle(300)

    def background_start(stream):
        stream.write_async(rm.CTRL, 1)

    samples = sector.samples(rng, noise_of_segment)
    beats = list(read_plan(samples, 9)) + list(segment_beats(samples, 9, 60))
    play(stream, beats, {(6, 0): background_start})
    stream.wait_state(rm.OPEN)
    check_errors(stream, rm.ERR_BEAT)
    status(stream, rm.OPEN, 0, 0)
    for segment in range(segments):
        stream.write(rm.REC_ADDR, 2 * segment + 1)
        stream.idle(20)
        stream.read(rm.REC_DATA0, 0)
        stream.read(rm.REC_DATA1, 0)
    drain(stream, 2 * rm.SEGMENT_BEATS)
    load(stream, words)
    stream.idle(300)
    play(stream, read_plan(sector.samples(rng, noise_of_segment), segments))
    stream.wait_state(rm.OPEN)
    drain(stream, segments * rm.SEGMENT_BEATS)
    check_errors(stream, 0)

    # core reset in mid-read; the tail keeps coming through the reset, the START and the new open
    # window, and the quiet rule keeps its segment starts from opening a read
    taps_d = (20, -45, 25)
    next_sector = Sector(rng, 8, taps_d)
    stream.sector(next_sector)
    stream.idle(300)
    settings = [(rm.SEGMENTS, 8), (rm.TARGET, target_word(taps_d)), (rm.LEAK, 4), (rm.VREF, 180), (rm.CTRL, 1)]
    hooks = {(3, 40): lambda stream: stream.core_reset(16, background=True)}
    for step, (address, data) in enumerate(settings):
        beat = 40 + 80 + 100 * step
        hooks[(3 + beat // 128, beat % 128)] = lambda stream, a=address, d=data: stream.write_async(a, d)
    play(stream, read_plan(sector.samples(rng, noise_of_segment), segments), hooks)
    stream.wait_state(rm.OPEN)
    check_errors(stream, rm.ERR_BEAT)
    status(stream, rm.OPEN, 0, 0)
    stream.read(rm.SEGMENTS, 8)
    stream.read(rm.DET_FLOOR, 0)
    stream.read(rm.COV_INIT11, 2048)
    load(stream, next_sector.decisions(rng, 0.01, 0.005))
    stream.idle(300)
    play(stream, read_plan(next_sector.samples(rng, noise_of_segment), 8))
    stream.wait_state(rm.OPEN)
    drain(stream, 8 * rm.SEGMENT_BEATS)
    check_errors(stream, 0)
    check_records(stream, range(8))

    # START just after a read's last beat, swept over the cycles in which bank 2 has sent its estimate
    # pass's last group and not yet taken the snapshot; each abort is followed by a read whose
    # covariance records show whether the estimate units took their next start cleanly
    segments = 4
    taps_e = (40, -20, 15)
    sector = Sector(rng, segments, taps_e)
    stream.sector(sector)
    configure(stream, segments, taps_e)
    start(stream)
    words = sector.decisions(rng, 0.01, 0.005)
    load(stream, words)
    for index, delay in enumerate((0, 0, 2, 2, 4, 4)):
        stream.idle(300 + index % 2)
        play(stream, read_plan(sector.samples(rng, noise_of_segment), segments))
        stream.idle(delay)
        stream.write_async(rm.CTRL, 1)
        stream.wait_state(rm.OPEN)
        load(stream, words)
        stream.idle(300)
        play(stream, read_plan(sector.samples(rng, noise_of_segment), segments))
        stream.wait_state(rm.OPEN)
        check_covariance(stream, range(segments))
    check_errors(stream, 0)
    drain(stream, segments * rm.SEGMENT_BEATS)
    return stream


def case_refusals(lanes):
    stream = Stream("refusals", lanes)
    rng = random.Random(505)
    opening(stream)
    stream.read(rm.CTRL, 0)
    status(stream, rm.IDLE, 0, 0)

    # idle refuses everything
    stream.cycle(rc_valid=1, seg_start=1, rc_data=0x0102030405060708)
    stream.cycle(dec_valid=1, dec_data=0x5)
    stream.cycle(drain=1)
    stream.idle(16)
    check_errors(stream, rm.ERR_BEAT | rm.ERR_LOAD | rm.ERR_DRAIN)

    # illegal configuration values
    for value in (0, 3, 5, 76, 100):
        stream.write(rm.SEGMENTS, value)
    stream.read(rm.SEGMENTS, 72)
    check_errors(stream, rm.ERR_CONFIG)
    for value in (0, 1, 11, 15):
        stream.write(rm.LEAK, value)
    stream.read(rm.LEAK, 6)
    check_errors(stream, rm.ERR_CONFIG)

    # bus errors: size, alignment, unmapped offsets
    stream.err_access(rm.SEGMENTS, 1, 0, 4)
    stream.err_access(rm.SEGMENTS, 1, 1, 4)
    stream.err_access(rm.SEGMENTS, 0, 0)
    stream.err_access(rm.TARGET, 1, 3, 0x11)
    stream.err_access(rm.SEGMENTS + 2, 1, 2, 4)
    stream.err_access(rm.LEAK + 1, 1, 2, 3)
    stream.err_access(rm.ID + 2, 0, 2)
    stream.err_access(0x03C, 0, 2)
    stream.err_access(0x040, 1, 2, 1)
    stream.err_access(0x100, 0, 2)
    stream.err_access(0xFFC, 1, 2, 1)
    stream.read(rm.SEGMENTS, 72)
    stream.read(rm.TARGET, 0)
    stream.read(rm.LEAK, 6)
    check_errors(stream, 0)

    # open window: early drains, load past the sector, stray beats
    segments = 4
    taps = (35, -30, 20)
    sector = Sector(rng, segments, taps)
    stream.sector(sector)
    noise_of_segment = spread(rng, 6.0, 14.0, -0.3, 0.6)
    configure(stream, segments, taps)
    start(stream)
    drain(stream, 3)
    words = sector.decisions(rng, 0.01, 0.005)
    load(stream, words + [0x3, 0xC])
    status(stream, rm.OPEN, 0, len(words))
    check_errors(stream, rm.ERR_LOAD)
    stream.cycle(rc_valid=1, rc_data=0x1111)
    stream.idle(10)
    stream.cycle(rc_valid=1, seg_start=1, rc_data=0x2222)
    stream.idle(16)
    check_errors(stream, rm.ERR_BEAT)
    stream.idle(300)

    def load_and_drain(stream):
        return {"dec_valid": 1, "dec_data": 0x15, "drain": 1}

    # read 1: load and drain in the read window, drain and beat in the close
    play(stream, read_plan(sector.samples(rng, noise_of_segment), segments), {(1, 70): load_and_drain})
    stream.idle(20)
    stream.cycle(drain=1)
    stream.cycle(rc_valid=1, rc_data=0x3333)
    stream.wait_state(rm.OPEN)
    check_errors(stream, rm.ERR_LOAD | rm.ERR_DRAIN | rm.ERR_BEAT)
    status(stream, rm.OPEN, 1, 0)
    drain(stream, segments * rm.SEGMENT_BEATS)

    # read 2: a stray beat after the 128th of segment 1
    stream.idle(300)
    samples = sector.samples(rng, noise_of_segment)
    beats = list(read_plan(samples, 2)) + [(1, 128, False, 0x4444)] + list(read_plan(samples, segments))[256:]
    play(stream, beats)
    stream.wait_state(rm.OPEN)
    check_errors(stream, rm.ERR_BEAT)
    drain(stream, segments * rm.SEGMENT_BEATS)

    # read 3: segment 2 cut short keeps its read-2 sums
    stream.idle(300)
    play(stream, read_plan(sector.samples(rng, noise_of_segment), segments, {2: 60}))
    stream.wait_state(rm.OPEN)
    check_errors(stream, rm.ERR_SEGMENT)
    check_records(stream, [2])
    drain(stream, segments * rm.SEGMENT_BEATS)

    # read 4: the last segment cut short by a segment start that is itself refused
    stream.idle(300)
    samples = sector.samples(rng, noise_of_segment)
    beats = list(read_plan(samples, segments, {3: 70})) + list(segment_beats(samples, 0, 5))
    play(stream, beats)
    stream.wait_state(rm.OPEN)
    check_errors(stream, rm.ERR_SEGMENT | rm.ERR_BEAT)
    status(stream, rm.OPEN, 4, 0)
    drain(stream, segments * rm.SEGMENT_BEATS)

    # reads 5 to 8, then a ninth segment start
    for _ in range(5, 9):
        stream.idle(300)
        play(stream, read_plan(sector.samples(rng, noise_of_segment), segments))
        stream.wait_state(rm.OPEN)
    check_errors(stream, 0)
    stream.idle(300)
    stream.cycle(rc_valid=1, seg_start=1, rc_data=0x5555)
    stream.idle(16)
    check_errors(stream, rm.ERR_NINTH)
    status(stream, rm.OPEN, 8, 0)
    drain(stream, segments * rm.SEGMENT_BEATS)

    # a bank that still holds two segments refuses the third: short segments reach bank 0 fast
    segments = 12
    sector = Sector(rng, segments, taps)
    stream.sector(sector)
    configure(stream, segments, taps)
    start(stream)
    load(stream, sector.decisions(rng, 0.01, 0.005))
    stream.idle(300)
    lengths = {1: 1, 2: 1, 3: 1, 5: 1, 6: 1, 7: 1}
    play(stream, read_plan(sector.samples(rng, noise_of_segment), segments, lengths))
    stream.wait_state(rm.OPEN)
    check_errors(stream, rm.ERR_SEGMENT | rm.ERR_BEAT)
    check_records(stream, [0, 4])
    stream.write(rm.REC_ADDR, 17)
    stream.idle(20)
    stream.read(rm.REC_DATA0, 0)
    stream.read(rm.REC_DATA1, 0)
    drain(stream, segments * rm.SEGMENT_BEATS)
    combined = sorted(log_of(stream, 2, 1))
    if combined != [0, 4, 9, 10, 11]:
        raise CaseError(f"refusals: combined segments {combined}")

    # Every other segment of a bank is cut short a few beats after its decision prefetch has located
    # its first word, which takes a cycle per segment index, so the drop finds decision reads still in
    # flight. The bank's next segment is full and must not take their late answers.
    segments = 72
    sector = Sector(rng, segments, taps)
    stream.sector(sector)
    configure(stream, segments, taps)
    start(stream)
    load(stream, sector.decisions(rng, 0.01, 0.005))
    full = [segment for segment in range(segments) if segment // 4 % 2]
    for read in range(2):
        stream.idle(300)
        lengths = {segment: segment + segment // 4 + 2 + read for segment in range(segments) if segment not in full}
        play(stream, read_plan(sector.samples(rng, noise_of_segment), segments, lengths))
        stream.wait_state(rm.OPEN)
        check_errors(stream, rm.ERR_SEGMENT)
    check_records(stream, full[-8:])
    drain(stream, segments * rm.SEGMENT_BEATS)
    if sorted(log_of(stream, 3, 2)) != full:
        raise CaseError("refusals: a full segment after a drop was not combined")
    return stream


def case_segments4(lanes):
    stream = Stream("segments4", lanes)
    rng = random.Random(606)
    opening(stream)
    segments = 4
    taps = (30, 40, -25)
    sector = Sector(rng, segments, taps)
    stream.sector(sector)
    noise_of_segment = spread(rng, 5.0, 15.0, -0.4, 0.8)
    configure(stream, segments, taps, leak=5)
    start(stream)
    words = [sector.decisions(rng, 0.02, 0.01) for _ in range(3)]
    load(stream, words[0])
    status(stream, rm.OPEN, 0, len(words[0]))
    stream.idle(300)
    play(stream, read_plan(sector.samples(rng, noise_of_segment), segments))
    stream.wait_state(rm.OPEN)
    drain(stream, 300, words[1])
    stream.idle(300)
    play(stream, read_plan(sector.samples(rng, noise_of_segment), segments))
    stream.wait_state(rm.OPEN)
    status(stream, rm.OPEN, 2, 0)
    drain(stream, segments * rm.SEGMENT_BEATS + 130, words[2])
    check_records(stream, range(segments))
    check_errors(stream, 0)
    return stream


def case_erasure(lanes):
    stream = Stream("erasure", lanes)
    rng = random.Random(707)
    opening(stream)
    segments = 8
    taps = (50, 40, 35)
    sector = Sector(rng, segments, taps)
    stream.sector(sector)
    noise_of_segment = spread(rng, 6.0, 10.0, -0.2, 0.5)

    # Wrong decisions under erasures, across segment edges and in every lane slot; segment 3 fully
    # erased keeps its seed; segment 6 erased with right decisions.
    erased = {2, 511, 1022, 1023, 1536, 2047, 2048, 2049}
    erased |= set(range(3 * 512, 4 * 512))
    erased |= set(range(5 * 512 + 200, 5 * 512 + 300))
    for start_position in range(4 * 512, 5 * 512, 37):
        erased |= set(range(start_position, start_position + (start_position // 37) % 5))
    erased_right = set(range(6 * 512 + 100, 6 * 512 + 400, 3))
    wrong = {4 * 512 + 5, 7 * 512 + 9, 7 * 512 + 10}
    first_words = sector.decisions(rng, 0.03, 0.005, erased, wrong, erased_right)
    second_words = sector.decisions(rng, 0.01, 0.002, {2, 1023, 7 * 512 + 400}, {5, 6})

    configure(stream, segments, taps, leak=9, cov_init11=600, cov_init22=800, cov_init12=100)
    start(stream)
    load(stream, first_words)
    stream.idle(300)

    # positions 0 and 1 carry a large error that would show if they updated the covariance
    samples = sector.samples(rng, noise_of_segment)
    for position in (0, 1):
        value = sector.x[position]
        samples[position] = (rm.sat(value - 110, -128, 127), rm.sat(value + 110, -128, 127))
    play(stream, read_plan(samples, segments))
    stream.wait_state(rm.OPEN)
    check_records(stream, range(segments))
    drain(stream, segments * rm.SEGMENT_BEATS, second_words)
    stream.idle(300)
    play(stream, read_plan(sector.samples(rng, noise_of_segment), segments))
    stream.wait_state(rm.OPEN)
    check_records(stream, range(segments))
    drain(stream, segments * rm.SEGMENT_BEATS)
    check_errors(stream)

    entry = log_of(stream, 1, 1)[3]
    if entry["record"] != (600, 800, 100):
        raise CaseError("erasure: a fully erased segment did not keep its seed")

    # The shortest leaks with large noise, where a single position moves the record. Stripes of groups
    # with one lane erased leave a single valid position in each of them.
    taps = (30, 25, -20)
    for leak, segments, reads in ((2, 40, 4), (3, 8, 3)):
        sector = Sector(rng, segments, taps)
        stream.sector(sector)
        noise_of_segment = spread(rng, 30.0, 60.0, -0.5, 0.6)
        configure(stream, segments, taps, leak=leak, cov_init11=16000, cov_init22=20000, cov_init12=(-3000) & 0x3FFFFF)
        start(stream)
        load(stream, sector.decisions(rng, 0.01, 0.01, single_lane_stripes(segments)))
        for read in range(reads):
            stream.idle(300)
            play(stream, read_plan(sector.samples(rng, noise_of_segment), segments))
            stream.wait_state(rm.OPEN)
            check_covariance(stream, range(segments))
        drain(stream, segments * rm.SEGMENT_BEATS)
        check_errors(stream)
    return stream


# One position of every four is erased in the first 16 of every 64, which at four lanes leaves a
# single valid position in each of those groups. The erased lane moves on from one stripe to the next.
def single_lane_stripes(segments):
    erased = set()
    for quad in range(segments * rm.SEGMENT_POSITIONS // 4):
        if quad // 4 % 4 == 0:
            erased.add(4 * quad + quad // 16 % 4)
    return erased


CASES = {
    "workload": case_workload,
    "quiet": case_quiet,
    "sectors": case_sectors,
    "abort": case_abort,
    "refusals": case_refusals,
    "segments4": case_segments4,
    "erasure": case_erasure,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=REPO / "tests" / "cases")
    parser.add_argument("--lanes", type=int, default=None)
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()
    lanes = rm.read_lanes() if args.lanes is None else args.lanes
    args.out.mkdir(parents=True, exist_ok=True)
    total = 0
    for name in args.names:
        stream = CASES[name](lanes)
        stream.save(args.out)
        cycles = stream.cycles_estimate()
        total += cycles
        size = (args.out / f"{name}.stim").stat().st_size
        print(f"{name:10s} {len(stream.model.drains):6d} drains {cycles:7d} cycles {size / 1e6:5.2f} MB")
    print(f"{'total':10s} {total:21d} cycles (LANES {lanes})")


if __name__ == "__main__":
    main()
