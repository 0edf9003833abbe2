import re
from math import ceil, comb, inf
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

# GEOMETRY
SEGMENT_POSITIONS = 512
SEGMENT_BEATS = 128
MAX_SEGMENTS = 72
BANKS = 4
MAX_READS = 8
DEC_WORDS = 2048
DEC_POSITIONS = 18
REC_WORDS = 256
SUM_INDICES = 128 * 18
QUIET_CYCLES = 256
DRAIN_LATENCY = 9

# REGISTER OFFSETS
ID = 0x000
CTRL = 0x004
SEGMENTS = 0x008
TARGET = 0x00C
LEAK = 0x010
VREF = 0x014
DET_FLOOR = 0x018
COV_INIT11 = 0x01C
COV_INIT22 = 0x020
COV_INIT12 = 0x024
STATUS = 0x028
ERROR = 0x02C
REC_ADDR = 0x030
REC_DATA0 = 0x034
REC_DATA1 = 0x038
LAST_OFFSET = REC_DATA1
ID_VALUE = 0x52434231

CONFIG_RESET = {
    SEGMENTS: 72,
    TARGET: 0,
    LEAK: 6,
    VREF: 256,
    DET_FLOOR: 0,
    COV_INIT11: 2048,
    COV_INIT22: 2048,
    COV_INIT12: 0,
}
CONFIG_MASK = {
    SEGMENTS: 0x7F,
    TARGET: 0xFFFFFF,
    LEAK: 0xF,
    VREF: 0xFFFF,
    DET_FLOOR: 0xFFFFFFFF,
    COV_INIT11: 0x1FFFFF,
    COV_INIT22: 0x1FFFFF,
    COV_INIT12: 0x3FFFFF,
}

# ERROR BITS
ERR_BEAT = 1 << 0
ERR_LOAD = 1 << 1
ERR_DRAIN = 1 << 2
ERR_NINTH = 1 << 3
ERR_SEGMENT = 1 << 4
ERR_CONFIG = 1 << 5
ERR_SAT = 1 << 8
ERR_FLOOR = 1 << 9
ERR_ALL = 0x33F

# STATE CODES
IDLE, START, OPEN, READ, CLOSE, ABORT = range(6)


class GeneratorError(Exception):
    pass


def read_lanes(path=REPO / "rtl" / "rcb_pkg.sv"):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no LANES localparam in {path}")
    lanes = int(match.group(1))
    if lanes not in (2, 4):
        raise ValueError(f"LANES = {lanes} is not offered")
    return lanes


# BIT HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, low, high):
    return max(low, min(high, value))


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# UNIT FUNCTIONS

def noise(sample, decisions, taps):
    target = sum(tap * decision for tap, decision in zip(taps, decisions))
    return max(-511, sample - target)


def cov_group_update(cov, products, valid, leak):
    count = sum(1 for flag in valid if flag)
    result = []
    for index, value in enumerate(cov):
        drive = 0
        after = count
        for lane, flag in enumerate(valid):
            if not flag:
                continue
            after -= 1
            scaled = 256 * products[lane][index]
            drive += (scaled >> leak) - after * (scaled >> (2 * leak))
        value = value - count * (value >> leak) + comb(count, 2) * (value >> (2 * leak)) + drive
        if not fits_signed(value, 28):
            raise OverflowError(f"covariance loop value {value} does not fit 28 bits")
        result.append(value)
    return tuple(result)


def snapshot(cov):
    c11, c22, c12 = (value >> 5 for value in cov)
    if not (0 <= c11 < 1 << 21 and 0 <= c22 < 1 << 21 and fits_signed(c12, 22)):
        raise OverflowError(f"record covariance {c11}, {c22}, {c12} out of range")
    return c11, c22, c12


def seed(record):
    return tuple(value << 5 for value in record)


def invert(c11, c22, c12, vref, det_floor):
    det = c11 * c22 - c12 * c12
    if det <= 64 * det_floor:
        return 1024, 1024, True
    u1 = c22 - c12
    u2 = c11 - c12
    total = abs(u1) + abs(u2)
    weights = []
    for u in (u1, u2):
        if 4 * vref * total > det:
            magnitude = 2048 * abs(u) // total
        else:
            magnitude = 8192 * vref * abs(u) // det
        weights.append(-magnitude if u < 0 else magnitude)
    return weights[0], weights[1], False


def combine_value(w1, w2, y1, y2):
    return (w1 * y1 + w2 * y2 + 512) >> 10


def accumulate(total, value, first):
    if first:
        return value, False
    clipped = sat(total + value, -2048, 2047)
    return clipped, clipped != total + value


def reciprocal(weight_sum):
    return min(65535, (1 << 24) // weight_sum)


def normalize_sample(total, recip):
    return sat((total * recip + 8192) >> 14, -128, 127)


# RECORD WORDS

def pack_cov(c11, c22, c12):
    return c11 | c22 << 21 | (c12 & 0x3FFFFF) << 42


def unpack_cov(word):
    return word & 0x1FFFFF, (word >> 21) & 0x1FFFFF, signed(word >> 42, 22)


def pack_weights(w1, w2, weight_sum):
    return (w1 & 0x1FFF) | (w2 & 0x1FFF) << 13 | weight_sum << 26


def unpack_weights(word):
    return signed(word, 13), signed(word >> 13, 13), (word >> 26) & 0xFFFF


# DATA LAYOUTS

def beat_word(pairs):
    word = 0
    for index, (y1, y2) in enumerate(pairs):
        word |= (y1 & 0xFF) << 16 * index | (y2 & 0xFF) << (16 * index + 8)
    return word


def beat_pairs(word):
    return [(signed(word >> 16 * index, 8), signed(word >> (16 * index + 8), 8)) for index in range(4)]


def decision_word(decisions, erasures):
    word = 0
    for index, (decision, erased) in enumerate(zip(decisions, erasures)):
        word |= (decision > 0) << 2 * index | bool(erased) << (2 * index + 1)
    return word


def soft_word(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0xFF) << 8 * index
    return word


def decision_words_needed(segments):
    return ceil(segments * SEGMENT_POSITIONS / DEC_POSITIONS)


def sum_place(segment, position):
    index = 128 * (segment // 4) + position // 4
    return segment % 4, position % 4, index


# BANK SEGMENT PASS

class Config:
    def __init__(self, registers):
        self.segments = registers[SEGMENTS]
        target = registers[TARGET]
        self.taps = (signed(target, 8), signed(target >> 8, 8), signed(target >> 16, 8))
        self.leak = registers[LEAK]
        self.vref = registers[VREF]
        self.det_floor = registers[DET_FLOOR]
        self.cov_init = (registers[COV_INIT11], registers[COV_INIT22], signed(registers[COV_INIT12], 22))


def segment_pass(segment, samples, decision_at, seed_record, config, lanes):
    first_position = SEGMENT_POSITIONS * segment

    def usable(position):
        return all(position - back >= 0 and not decision_at(position - back)[1] for back in range(3))

    cov = seed(seed_record)
    for group in range(0, SEGMENT_POSITIONS, lanes):
        products = []
        valid = []
        for lane in range(lanes):
            position = first_position + group + lane
            if usable(position):
                decisions = [decision_at(position - back)[0] for back in range(3)]
                y1, y2 = samples[group + lane]
                n1 = noise(y1, decisions, config.taps)
                n2 = noise(y2, decisions, config.taps)
                products.append((n1 * n1, n2 * n2, n1 * n2))
                valid.append(True)
            else:
                products.append((0, 0, 0))
                valid.append(False)
        cov = cov_group_update(cov, products, valid, config.leak)
    record = snapshot(cov)
    w1, w2, floored = invert(*record, config.vref, config.det_floor)
    values = [combine_value(w1, w2, y1, y2) for y1, y2 in samples]
    return record, w1, w2, floored, values


# CYCLE BOOKKEEPING
# Blocking AHB commands, waits and resets take a number of clk cycles that the stream does not fix, so
# time is kept as a lower and an upper bound. An outcome that depends on where inside that range an
# event falls is a stream fault and raises GeneratorError.

AHB_CYCLES = (4, 64)
ASYNC_LAND = 64
MARGIN = 16


class Clock:
    def __init__(self):
        self.low = 0
        self.high = 0
        self.unbounded = 0

    def advance(self, low, high=None):
        self.low += low
        if high is None:
            self.unbounded += 1
        else:
            self.high += high

    def stamp(self):
        return self.low, self.high, self.unbounded

    def elapsed(self, stamp):
        high = self.high - stamp[1] if self.unbounded == stamp[2] else inf
        return self.low - stamp[0], high


class Window:
    def __init__(self, kind, conditions, possible, final, earliest=()):
        self.kind = kind
        self.conditions = conditions
        self.possible = set(possible)
        self.final = final
        self.earliest = list(earliest)


class Held:
    def __init__(self, segment):
        self.segment = segment
        self.last = None
        self.latency_low = 0
        self.latency_high = 0
        self.computed = False
        self.events = 0


class ReadPass:
    def __init__(self):
        self.segment = -1
        self.beats = 0
        self.refused = False
        self.samples = []
        self.cleared = set()


# TOP MODEL

class RcbTop:
    def __init__(self, lanes=None):
        self.lanes = read_lanes() if lanes is None else lanes
        self.clock = Clock()
        self.registers = dict(CONFIG_RESET)
        self.active = Config(self.registers)
        self.err_certain = 0
        self.err_maybe = 0
        self.state = IDLE
        self.window = None
        self.read = None
        self.doomed = None
        self.read_count = 0
        self.load_ptr = 0
        self.drain_ptr = 0
        self.sector = 0
        self.dec_mem = [None] * DEC_WORDS
        self.rec_mem = [None] * REC_WORDS
        self.sums = [[[None] * SUM_INDICES for _ in range(4)] for _ in range(BANKS)]
        self.held = [[] for _ in range(BANKS)]
        self.rec_addr = 0
        self.rec_data = 0
        self.rec_stamp = None
        self.last_valid = None
        self.last_valid_certain = False
        self.quiet_origin = (self.clock.stamp(), 0)
        self.last_drain = None
        self.ahb_guard = (self.clock.stamp(), 20)
        self.async_stamp = None
        self.tolerance = 0
        self.reference = None
        self.drains = []
        self.drain_tolerance = []
        self.segment_log = []

    # ERROR BITS

    def _error(self, bits, certain=True):
        if certain:
            self.err_certain |= bits
        else:
            self.err_maybe |= bits & ~self.err_certain

    # WINDOWS AND BANK TIMING

    def _settle(self):
        if self.window is not None:
            if all(self.clock.elapsed(stamp)[0] >= latency for stamp, latency in self.window.conditions):
                self.window = None
                self.doomed = None
        return self.window is None

    def _state_name(self):
        return {IDLE: "idle", OPEN: "open", READ: "read"}[self.state]

    def _possible(self):
        if self._settle():
            return {self._state_name()}
        possible = set(self.window.possible)
        if not all(self.clock.elapsed(stamp)[1] >= latency for stamp, latency in self.window.earliest):
            possible.discard(self.window.final)
        return possible

    def _surely_done(self, held):
        return held.last is not None and self.clock.elapsed(held.last)[0] >= held.latency_high

    def _surely_held(self, held):
        return held.last is None or self.clock.elapsed(held.last)[1] < held.latency_low

    def _retire(self, everything=False):
        for bank in range(BANKS):
            keep = []
            for held in self.held[bank]:
                if everything or self._surely_done(held):
                    self._error(held.events)
                else:
                    keep.append(held)
            self.held[bank] = keep

    def _pending_events(self):
        bits = 0
        for bank in self.held:
            for held in bank:
                bits |= held.events
        return bits

    def _forget_segment(self, segment, keep_weights=False):
        self.rec_mem[2 * segment] = None
        if not keep_weights:
            self.rec_mem[2 * segment + 1] = None
        for position in range(SEGMENT_POSITIONS):
            bank, macro, index = sum_place(segment, position)
            self.sums[bank][macro][index] = None

    def _doom(self, cleared):
        for bank in range(BANKS):
            for held in self.held[bank]:
                if self._surely_done(held):
                    self._error(held.events)
                elif held.computed:
                    self._forget_segment(held.segment, held.segment in cleared)
                    self._error(held.events, certain=False)
            self.held[bank] = []
        if self.read is not None:
            self.read.cleared = cleared
            self.doomed = self.read
            self.read = None

    def _quiet(self):
        ok = True
        surely_not = False
        if self.last_valid is not None:
            low, high = self.clock.elapsed(self.last_valid)
            if low < QUIET_CYCLES:
                ok = False
            if self.last_valid_certain and high < QUIET_CYCLES:
                surely_not = True
        if self.quiet_origin is not None:
            origin, extra = self.quiet_origin
            if self.clock.elapsed(origin)[0] < extra + QUIET_CYCLES:
                ok = False
        if ok:
            return True
        if surely_not:
            return False
        return None

    # CLOCK-SIDE INPUTS

    def cycle(self, rc_valid=0, seg_start=0, rc_data=0, dec_valid=0, dec_data=0, drain=0):
        # Loads and drains see the window as it stands at the start of the cycle, so a request in the
        # cycle of the beat that opens a read is still taken.
        if dec_valid:
            self._load(dec_data)
        if drain:
            self._drain()
        if rc_valid:
            self._beat(bool(seg_start), rc_data)
        self.clock.advance(1, 1)
        if rc_valid:
            self.last_valid = self.clock.stamp()
            self.last_valid_certain = self._settle() or "reset" not in self.window.possible
            if self.last_valid_certain:
                self.quiet_origin = None

    def idle(self, cycles):
        self.clock.advance(cycles, cycles)

    def _beat_outcome(self, name, seg_start):
        if name == "reset":
            return "ignore"
        if name == "read":
            return "read"
        if name != "open" or not seg_start:
            return "refuse"
        quiet = self._quiet()
        if quiet is None:
            return "uncertain"
        if not quiet:
            return "refuse"
        return "ninth" if self.read_count >= MAX_READS else "open"

    def _beat(self, seg_start, data):
        possible = self._possible()
        outcomes = {self._beat_outcome(name, seg_start) for name in possible}
        if self.window is not None:
            if not outcomes <= {"ignore", "refuse", "read"}:
                raise GeneratorError(f"beat at cycle {self.clock.low} may open a read while the state is uncertain")
            if "read" in outcomes:
                self._doomed_beat(seg_start)
            if outcomes == {"refuse"}:
                self._error(ERR_BEAT)
            elif "refuse" in outcomes:
                self._error(ERR_BEAT, certain=False)
            return
        (outcome,) = outcomes
        if outcome == "uncertain":
            raise GeneratorError(f"segment start at cycle {self.clock.low}: quiet rule undecided")
        if outcome == "refuse":
            self._error(ERR_BEAT)
        elif outcome == "ninth":
            self._error(ERR_NINTH)
        elif outcome == "open":
            self.state = READ
            self.read = ReadPass()
            self._read_beat(seg_start, data)
        else:
            self._read_beat(seg_start, data)

    def _doomed_beat(self, seg_start):
        read = self.doomed
        if read is None:
            raise GeneratorError("beat for a read that the model no longer holds")
        if seg_start:
            if 0 <= read.segment and read.beats < SEGMENT_BEATS:
                self._error(ERR_SEGMENT, certain=False)
            read.segment += 1
            read.beats = 0
        elif read.beats >= SEGMENT_BEATS:
            self._error(ERR_BEAT, certain=False)
            return
        read.beats += 1
        if read.beats == SEGMENT_BEATS and read.segment < MAX_SEGMENTS:
            self._forget_segment(read.segment, read.segment in read.cleared)

    def _read_beat(self, seg_start, data):
        read = self.read
        stamp = self.clock.stamp()
        last_segment = self.active.segments - 1
        if seg_start:
            if read.segment >= 0 and read.beats < SEGMENT_BEATS:
                self._error(ERR_SEGMENT)
                if not read.refused:
                    held = self.held[read.segment % BANKS][-1]
                    held.last = stamp
                    held.latency_low = 0
                    held.latency_high = 8
                if read.segment == last_segment:
                    self._error(ERR_BEAT)
                    self._input_complete(stamp)
                    return
            read.segment += 1
            read.beats = 0
            read.samples = []
            bank = read.segment % BANKS
            surely = sum(1 for held in self.held[bank] if self._surely_held(held))
            maybe = sum(1 for held in self.held[bank] if not self._surely_done(held)) - surely
            if surely >= 2:
                read.refused = True
                self._error(ERR_SEGMENT)
            elif surely + maybe < 2:
                read.refused = False
                self.held[bank].append(Held(read.segment))
            else:
                raise GeneratorError(f"segment {read.segment}: bank {bank} may or may not hold two segments")
        elif read.beats >= SEGMENT_BEATS:
            self._error(ERR_BEAT)
            return
        read.beats += 1
        if read.refused:
            self._error(ERR_BEAT)
        else:
            read.samples.extend(beat_pairs(data))
        if read.beats == SEGMENT_BEATS:
            if not read.refused:
                self._complete_segment(read.segment, read.samples, stamp)
            if read.segment == last_segment:
                self._input_complete(stamp)

    def _decision_at(self, position):
        word = self.dec_mem[position // DEC_POSITIONS]
        if word is None:
            raise GeneratorError(f"decision word {position // DEC_POSITIONS} was never loaded")
        bit = 2 * (position % DEC_POSITIONS)
        return (1 if word >> bit & 1 else -1), bool(word >> (bit + 1) & 1)

    def _complete_segment(self, segment, samples, stamp):
        bank = segment % BANKS
        held = self.held[bank][-1]
        weights = self.rec_mem[2 * segment + 1]
        if weights is None:
            raise GeneratorError(f"segment {segment}: weight record unknown at the seed")
        weight_sum = unpack_weights(weights)[2]
        first = weight_sum == 0
        if first:
            seed_record = self.active.cov_init
        else:
            if self.rec_mem[2 * segment] is None:
                raise GeneratorError(f"segment {segment}: covariance record unknown at the seed")
            seed_record = unpack_cov(self.rec_mem[2 * segment])
        record, w1, w2, floored, values = segment_pass(
            segment, samples, self._decision_at, seed_record, self.active, self.lanes)
        events = ERR_FLOOR if floored else 0
        for position, value in enumerate(values):
            bank_index, macro, index = sum_place(segment, position)
            old = self.sums[bank_index][macro][index]
            if not first and old is None:
                raise GeneratorError(f"segment {segment}: sum {position} unknown before the add")
            total, clipped = accumulate(old, value, first)
            self.sums[bank_index][macro][index] = total
            if clipped:
                events |= ERR_SAT
        new_sum = weight_sum + w1 + w2
        self.rec_mem[2 * segment] = pack_cov(*record)
        self.rec_mem[2 * segment + 1] = pack_weights(w1, w2, new_sum)
        # A segment that queues behind the bank's previous one finishes at most one pass after it.
        latency = 1024 // self.lanes + 128 + MARGIN
        for other in self.held[bank][:-1]:
            if other.last is not None and not self._surely_done(other):
                remaining = other.latency_high - (stamp[0] - other.last[0])
                latency = max(latency, remaining + SEGMENT_POSITIONS // self.lanes + 64)
        held.last = stamp
        held.computed = True
        held.events = events
        held.latency_low = 2 * SEGMENT_POSITIONS // self.lanes
        held.latency_high = latency
        self.segment_log.append({
            "sector": self.sector, "read": self.read_count + 1, "segment": segment, "record": record,
            "w1": w1, "w2": w2, "floored": floored, "first": first, "weight_sum": new_sum,
        })

    def _input_complete(self, stamp):
        conditions = [(stamp, 1024 // self.lanes + 128 + MARGIN)]
        earliest = []
        for bank in self.held:
            for held in bank:
                if held.last is not None and not self._surely_done(held):
                    conditions.append((held.last, held.latency_high + MARGIN))
                    earliest.append((held.last, held.latency_low))
        self.read = None
        self.state = OPEN
        self.read_count += 1
        self.load_ptr = 0
        self.drain_ptr = 0
        self.window = Window("close", conditions, {"close", "open"}, "open", earliest)

    def _load(self, data):
        outcomes = set()
        for name in self._possible():
            outcomes.add({"reset": "ignore", "open": "accept"}.get(name, "refuse"))
        if self.window is not None:
            if "accept" in outcomes:
                raise GeneratorError(f"load at cycle {self.clock.low} while the window state is uncertain")
            self._error(ERR_LOAD, certain=outcomes == {"refuse"})
            return
        if self.state == OPEN and self.load_ptr < decision_words_needed(self.active.segments):
            self.dec_mem[self.load_ptr] = data & ((1 << 36) - 1)
            self.load_ptr += 1
        else:
            self._error(ERR_LOAD)

    def _drain(self):
        outcomes = set()
        for name in self._possible():
            outcomes.add({"reset": "lost", "open": "accept"}.get(name, "refuse"))
        if outcomes != {"refuse"} and (self.window is not None or "lost" in outcomes):
            raise GeneratorError(f"drain at cycle {self.clock.low} while the window state is uncertain")
        self.last_drain = self.clock.stamp()
        self.drain_tolerance.append(self.tolerance)
        if outcomes == {"refuse"}:
            self._error(ERR_DRAIN)
            self.drains.append((0, 0))
            return
        index = self.drain_ptr
        self.drain_ptr = (index + 1) % (self.active.segments * SEGMENT_BEATS)
        segment = index // SEGMENT_BEATS
        weights = self.rec_mem[2 * segment + 1]
        if weights is None:
            raise GeneratorError(f"drain {index}: weight record unknown")
        weight_sum = unpack_weights(weights)[2]
        if weight_sum == 0:
            self.drains.append((0, 0))
            return
        recip = reciprocal(weight_sum)
        samples = []
        for macro in range(4):
            bank, _, place = sum_place(segment, 4 * (index % SEGMENT_BEATS) + macro)
            total = self.sums[bank][macro][place]
            if total is None:
                raise GeneratorError(f"drain {index}: sum unknown")
            samples.append(normalize_sample(total, recip))
        reference = [0] * 4
        if self.reference is not None:
            reference = list(self.reference[4 * index:4 * index + 4])
        if self.tolerance and self.reference is not None:
            for got, want in zip(samples, reference):
                if abs(got - want) > self.tolerance:
                    raise GeneratorError(f"drain {index}: sample {got} against reference {want} beyond tolerance")
        self.drains.append((soft_word(samples), soft_word(reference)))

    # REGISTER BUS

    def _check_guard(self):
        if self.clock.elapsed(self.ahb_guard[0])[0] < self.ahb_guard[1]:
            raise GeneratorError(f"register access at cycle {self.clock.low} too soon after a reset")

    def _ahb_begin(self, blocking=True):
        self._check_guard()
        high = AHB_CYCLES[1]
        if self.async_stamp is not None:
            if self.clock.elapsed(self.async_stamp)[0] < ASYNC_LAND:
                if not blocking:
                    raise GeneratorError("background write issued while another may be in flight")
                high += ASYNC_LAND
        if blocking:
            self.clock.advance(AHB_CYCLES[0], high)

    @staticmethod
    def _offset(address):
        offset = address & 0xFFF
        if address & 3 or offset > LAST_OFFSET:
            raise GeneratorError(f"access to 0x{address:x} gets an ERROR response")
        return offset

    def write(self, address, data, blocking=True):
        offset = self._offset(address)
        self._ahb_begin(blocking)
        stamp = self.clock.stamp()
        if not blocking:
            if offset not in CONFIG_RESET and offset != CTRL:
                raise GeneratorError("background writes are limited to configuration registers and CTRL")
            self.async_stamp = stamp
        if offset == CTRL:
            if data & 1:
                self._start(stamp, 0 if blocking else ASYNC_LAND, blocking)
        elif offset in CONFIG_RESET:
            if self.window is not None and self.window.kind == "start" and not self._settle():
                raise GeneratorError("configuration write while a sector start is still copying it")
            value = data & CONFIG_MASK[offset]
            legal = True
            if offset == SEGMENTS:
                legal = 4 <= value <= MAX_SEGMENTS and value % 4 == 0
            elif offset == LEAK:
                legal = 2 <= value <= 10
            if legal:
                self.registers[offset] = value
            else:
                self._error(ERR_CONFIG)
        elif offset == ERROR:
            if not self._settle():
                raise GeneratorError("ERROR cleared while the state is uncertain")
            self._retire()
            if self._pending_events():
                raise GeneratorError("ERROR cleared while segment events are still pending")
            self.err_certain &= ~data
            self.err_maybe &= ~data
        elif offset == REC_ADDR:
            if not self._settle() or self.state == READ:
                raise GeneratorError("record read-back outside a quiet point")
            self.rec_addr = data & 0xFF
            self.rec_data = self.rec_mem[self.rec_addr]
            self.rec_stamp = stamp

    def _start(self, stamp, land, blocking):
        prior = self._possible()
        if self.window is not None and self.window.kind != "close":
            raise GeneratorError("START while a start or reset is still uncertain")
        if self.last_drain is not None and self.clock.elapsed(self.last_drain)[0] < 12:
            raise GeneratorError("START too close behind a drain request")
        aborting = self.state == READ or self.window is not None
        self.active = Config(self.registers)
        cleared = set(range(self.active.segments))
        self._doom(cleared)
        self.sector += 1
        self.read_count = 0
        self.load_ptr = 0
        self.drain_ptr = 0
        for segment in cleared:
            self.rec_mem[2 * segment + 1] = 0
        self.state = OPEN
        possible = {"start", "open"}
        if aborting:
            possible.add("abort")
        if not blocking:
            possible |= prior
        latency = land + (168 if aborting else 128) + MARGIN
        self.window = Window("start", [(stamp, latency)], possible, "open")

    def read_register(self, address, mask=0xFFFFFFFF):
        offset = self._offset(address)
        self._ahb_begin()
        known = 0xFFFFFFFF
        if offset == ID:
            value = ID_VALUE
        elif offset == CTRL:
            value = 0
        elif offset in CONFIG_RESET:
            value = self.registers[offset]
        elif offset == STATUS:
            if not self._settle():
                known = 0
                value = 0
            else:
                idle_banks = 0xF if self.state != READ else 0
                if self.state == READ:
                    known &= ~0xF00
                value = self.state | self.read_count << 4 | idle_banks << 8 | self.load_ptr << 12
        elif offset == ERROR:
            maybe = self.err_maybe
            if not self._settle():
                maybe = ERR_ALL
            self._retire()
            maybe |= self._pending_events()
            known &= ~(maybe & ~self.err_certain)
            value = self.err_certain
        elif offset == REC_ADDR:
            value = self.rec_addr
        else:
            if self.rec_stamp is not None and self.clock.elapsed(self.rec_stamp)[0] < 16:
                raise GeneratorError("record data read before it is held")
            word = self.rec_data
            if word is None:
                known = 0
                value = 0
            else:
                value = word & 0xFFFFFFFF if offset == REC_DATA0 else word >> 32
        if mask & ~known:
            raise GeneratorError(f"read of 0x{offset:03x} at cycle {self.clock.low}: value not fixed by the stream")
        return value & mask

    def err_access(self, address, write, size):
        if size == 2 and not address & 3 and (address & 0xFFF) <= LAST_OFFSET:
            raise GeneratorError(f"access to 0x{address:x} would get OKAY")
        high = AHB_CYCLES[1]
        if self.async_stamp is not None and self.clock.elapsed(self.async_stamp)[0] < ASYNC_LAND:
            high += ASYNC_LAND
        self.clock.advance(AHB_CYCLES[0], high)

    def wait_state(self, code):
        self._check_guard()
        final = self.state
        if final != code:
            raise GeneratorError(f"WAIT_STATE {code} while the state settles at {final}")
        self.window = None
        self.doomed = None
        if final != READ:
            self._retire(everything=True)
        self.clock.advance(AHB_CYCLES[0])

    # RESETS

    def core_reset(self, cycles, blocking=True):
        if self.window is not None and self.window.kind != "close" and not self._settle():
            raise GeneratorError("core reset while a start or reset is still uncertain")
        if self.last_drain is not None and self.clock.elapsed(self.last_drain)[0] < 12:
            raise GeneratorError("core reset while a drain response is due")
        prior = self._possible()
        self._doom(set())
        if blocking:
            self.clock.advance(cycles, cycles + MARGIN)
        stamp = self.clock.stamp()
        settle = 4 if blocking else cycles + 8
        self.registers = dict(CONFIG_RESET)
        self.err_certain = 0
        self.err_maybe = 0
        self.state = IDLE
        self.read_count = 0
        self.load_ptr = 0
        self.drain_ptr = 0
        self.rec_addr = 0
        self.rec_data = 0
        self.last_valid_certain = False
        self.quiet_origin = (stamp, settle)
        self.ahb_guard = (stamp, settle + 20)
        possible = {"reset", "idle"}
        if not blocking:
            possible |= prior
        self.window = Window("reset", [(stamp, settle)], possible, "idle")

    def fabric_reset(self, cycles):
        if self.async_stamp is not None and self.clock.elapsed(self.async_stamp)[0] < ASYNC_LAND:
            raise GeneratorError("fabric reset while a background write may be in flight")
        self.clock.advance(2 * cycles, 2 * cycles + MARGIN)
        self.ahb_guard = (self.clock.stamp(), 16)

    def set_tolerance(self, value):
        self.tolerance = value


# STREAM ENCODING

OP_CYCLE = 0x01
OP_IDLE = 0x02
OP_WRITE = 0x03
OP_READ = 0x04
OP_WAIT_STATE = 0x05
OP_CORE_RESET = 0x06
OP_FABRIC_RESET = 0x07
OP_ERR_ACCESS = 0x08
OP_WRITE_ASYNC = 0x09
OP_CORE_RESET_ASYNC = 0x0A
OP_TOLERANCE = 0x0B
OP_END = 0xFF

HEADER = "// generated by tests/gen_cases.py"


def encode_cycle(rc_valid=0, seg_start=0, rc_data=0, dec_valid=0, dec_data=0, drain=0):
    return (OP_CYCLE << 120 | drain << 103 | dec_valid << 102 | seg_start << 101 | rc_valid << 100
            | dec_data << 64 | rc_data)


def decode_cycle(word):
    return {
        "rc_valid": word >> 100 & 1,
        "seg_start": word >> 101 & 1,
        "rc_data": word & ((1 << 64) - 1),
        "dec_valid": word >> 102 & 1,
        "dec_data": word >> 64 & ((1 << 36) - 1),
        "drain": word >> 103 & 1,
    }


def replay(stim_path, exp_path, lanes=None):
    model = RcbTop(lanes)
    failures = []
    words = [int(line, 16) for line in Path(stim_path).read_text().splitlines() if line and not line.startswith("//")]
    for number, word in enumerate(words):
        opcode = word >> 120
        low = word & 0xFFFFFFFF
        address = word >> 32 & 0xFFFFFFFF
        if opcode == OP_CYCLE:
            model.cycle(**decode_cycle(word))
        elif opcode == OP_IDLE:
            model.idle(low)
        elif opcode in (OP_WRITE, OP_WRITE_ASYNC):
            model.write(address, low, blocking=opcode == OP_WRITE)
        elif opcode == OP_READ:
            mask = word >> 64 & 0xFFFFFFFF
            value = model.read_register(address, mask)
            if value != low & mask:
                failures.append(f"line {number}: READ 0x{address:03x} model 0x{value:08x} stream 0x{low & mask:08x}")
        elif opcode == OP_WAIT_STATE:
            model.wait_state(low & 7)
        elif opcode in (OP_CORE_RESET, OP_CORE_RESET_ASYNC):
            model.core_reset(low, blocking=opcode == OP_CORE_RESET)
        elif opcode == OP_FABRIC_RESET:
            model.fabric_reset(low)
        elif opcode == OP_ERR_ACCESS:
            model.err_access(address, word >> 64 & 1, word >> 67 & 7)
        elif opcode == OP_TOLERANCE:
            model.set_tolerance(low & 0xFF)
        elif opcode == OP_END:
            break
        else:
            raise ValueError(f"line {number}: unknown opcode 0x{opcode:02x}")
    expected = [int(line, 16) for line in Path(exp_path).read_text().splitlines() if line and not line.startswith("//")]
    if len(expected) != len(model.drains):
        failures.append(f"{len(model.drains)} drain responses from the model, {len(expected)} in the file")
    for index, (want, (soft, _)) in enumerate(zip(expected, model.drains)):
        if want & 0xFFFFFFFF != soft:
            failures.append(f"drain {index}: model 0x{soft:08x} file 0x{want & 0xFFFFFFFF:08x}")
            break
        tolerance = model.drain_tolerance[index]
        for sample in range(4 if tolerance else 0):
            got = signed(soft >> 8 * sample, 8)
            reference = signed(want >> (32 + 8 * sample), 8)
            if abs(got - reference) > tolerance:
                failures.append(f"drain {index}: sample {got} beyond {tolerance} of reference {reference}")
                break
    return failures
