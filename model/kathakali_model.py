# Kathakali-EQT reference model

from dataclasses import dataclass, field

SUBCARRIERS = 2048
MINISLOT_WIDTH = 8
MINISLOTS = SUBCARRIERS // MINISLOT_WIDTH
MAX_BURSTS = 16
MAP_MARKER = 0xA5
MAP_SLOTS = 4
CONTEXTS_PER_WORD = 6
CONTEXT_WORDS = 43
REPORT_HALF_SIZE = 128
SMP_CYCLES_PER_TICK = 10
ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

ROLE_DATA = 0
ROLE_PILOT = 1
ROLE_PREAMBLE = 2
ROLE_FIRST = 3
ROLE_SECOND = 4
CODE_PILOT = 13
CODE_PREAMBLE = 14

REG_ID = 0x00
REG_CONTROL = 0x04
REG_INGRESS_LATENCY = 0x08
REG_SYMBOL_HALF = 0x0C
REG_PREAMBLE_MASK = 0x10
REG_PILOT_AMPLITUDE = 0x14
REG_STATUS = 0x18
REG_IRQ_STATUS = 0x1C
REG_IRQ_ENABLE = 0x20
REG_REPORT_STATUS = 0x24
REG_DROP_COUNT = 0x28
REG_OVERFLOW_COUNT = 0x2C
REG_REPORT_LOST_COUNT = 0x30
REG_TIMESTAMP = 0x34

STATUS_MAP_REJECTED = 1
STATUS_MAP_LATE = 2
STATUS_FIFO_OVERFLOW = 4
STATUS_REPORT_LOST = 8


class ModelError(Exception):
    """The stimulus leaves an outcome that the specification does not fix."""


# Arithmetic

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return max(low, min(high, x))


def wrap(x, n):
    x &= (1 << n) - 1
    if x >> (n - 1):
        x -= 1 << n
    return x


def plog(x):
    if x <= 0:
        return 0
    e = x.bit_length() - 1
    m = ((x << 3) >> e) & 7
    return 8 * e + m


def parity(value):
    return bin(value).count("1") & 1


def negated(k, mask):
    return parity(k & mask) == 1


def sign_of(k, mask):
    return -1 if negated(k, mask) else 1


def leading_zeros32(value):
    return 32 - value.bit_length()


# Equalizer, slicer and weight update

def equalize(w, y):
    zi = sat(rnd(w[0] * y[0] - w[1] * y[1], 12), 16)
    zq = sat(rnd(w[0] * y[1] + w[1] * y[0], 12), 16)
    return (zi, zq)


def decide_axis(z, n):
    if n == 0:
        return 0
    u = z + 32768
    low = 16 - n
    return (((u >> low) << low) | (1 << (low - 1))) - 32768


def decide(z, bits):
    return (decide_axis(z[0], (bits + 1) // 2), decide_axis(z[1], bits // 2))


def pilot_decision(k, config):
    return (sign_of(k, config.preamble_mask) * config.pilot_amplitude, 0)


def lms(w, y, z, d, mu_shift):
    e8i = sat((d[0] - z[0]) >> 6, 8)
    e8q = sat((d[1] - z[1]) >> 6, 8)
    y8i = y[0] >> 8
    y8q = y[1] >> 8
    gi = e8i * y8i + e8q * y8q
    gq = e8q * y8i - e8i * y8q
    wi = sat(w[0] + rnd(gi, 4 + mu_shift), 16)
    wq = sat(w[1] + rnd(gq, 4 + mu_shift), 16)
    return (wi, wq), (e8i, e8q)


# Channel estimate and weight

def estimate(y, k, mask):
    s = sign_of(k, mask)
    return (sat(s * y[0], 16), sat(s * y[1], 16))


def average(h1, p):
    return ((h1[0] + p[0]) >> 1, (h1[1] + p[1]) >> 1)


def _scale(value, s):
    # Take floor(v + 1/2) of value * 2**(s-14), exact for s >= 14.
    if s >= 14:
        return sat(value << (s - 14), 16)
    return sat(rnd(value, 14 - s), 16)


def coef(h):
    power = h[0] * h[0] + h[1] * h[1]
    if power == 0:
        return (0, 0)

    # P = 2**31 (both components -32768) gives s = 0, which the formula still covers
    s = leading_zeros32(power)
    normal = ((power << s) & 0xFFFFFFFF) >> 22
    reciprocal = (1 << 19) // normal
    return (_scale(h[0] * reciprocal, s), _scale(-h[1] * reciprocal, s))


def weight_summary(w):
    return (abs(w[0]) + abs(w[1])) >> 9


# Burst sums

def reduce8(v):
    return (v[0] >> 8, v[1] >> 8)


def product_term(a, b):
    return ((a[0] * b[0] + a[1] * b[1]) >> 4, (a[1] * b[0] - a[0] * b[1]) >> 4)


def normalize(x, y):
    s = 0
    while not (-1024 <= (x >> s) <= 1023 and -1024 <= (y >> s) <= 1023):
        s += 1
    return (x >> s, y >> s)


def cordic(xn, yn):
    if xn == 0 and yn == 0:
        return 0
    x = 16 * xn
    y = 16 * yn

    # Rotate into the right half plane
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, 16384
        else:
            x, y, z = -y, x, -16384
    else:
        z = 0

    # Iterate toward y = 0
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = wrap(x, 20)
        y = wrap(y, 20)
        z = wrap(z, 16)
    return z


# Word formats

def bank_word(v):
    return ((v[0] & 0xFFFF) << 16) | (v[1] & 0xFFFF)


def bank_pair(word):
    return (wrap(word >> 16, 16), wrap(word, 16))


def demapper_word(i, q, k, code, start):
    return ((i & 0xFFFF) << 32) | ((q & 0xFFFF) << 16) | (k << 5) | (code << 1) | start


def report_words(timing, frequency, modem, probe, frozen, power, mer):
    word0 = ((timing & 0xFFFF) << 16) | (frequency & 0xFFFF)
    word1 = (modem << 23) | (probe << 22) | (frozen << 21) | ((power & 0x1FF) << 12) | ((mer & 0x1FF) << 3)
    return word0, word1


def modem_high_word(power, summary):
    return ((power & 0x1FF) << 16) | (summary & 0xFF)


# Configuration

@dataclass
class Config:
    mu_shift: int = 4
    report_threshold: int = 1
    ingress_latency: int = 0
    symbol_half: int = 102
    preamble_mask: int = 0x5A5
    pilot_amplitude: int = 0x5A82
    irq_enable: int = 0

    def write(self, address, data):
        if address == REG_CONTROL:
            self.mu_shift = data & 0xF
            self.report_threshold = (data >> 8) & 0xFF
        elif address == REG_INGRESS_LATENCY:
            self.ingress_latency = data & 0xFFFFFFFF
        elif address == REG_SYMBOL_HALF:
            self.symbol_half = data & 0xFFFF
        elif address == REG_PREAMBLE_MASK:
            self.preamble_mask = data & 0x7FF
        elif address == REG_PILOT_AMPLITUDE:
            self.pilot_amplitude = data & 0x7FFF
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & 0x3

    @classmethod
    def from_writes(cls, writes):
        config = cls()
        for address, data in writes:
            config.write(address, data)
        return config


# Burst map

@dataclass
class Descriptor:
    modem: int
    bits: int
    preamble: int
    probe: int = 0

    def word(self):
        return self.modem | (self.bits << 9) | (self.preamble << 13) | (self.probe << 15)


@dataclass
class BurstMap:
    start: int
    frames: int
    descriptors: list
    contexts: list
    number: int = 0

    def header(self):
        return (MAP_MARKER << 24) | (len(self.descriptors) << 16) | (self.frames << 8)

    def words(self):
        words = [self.header(), self.start & 0xFFFFFFFF]
        words += [d.word() for d in self.descriptors]
        words += context_words(self.contexts)
        words.append(check_word(words))
        return words


def context_words(contexts):
    words = []
    for i in range(CONTEXT_WORDS):
        word = 0
        for j in range(CONTEXTS_PER_WORD):
            minislot = CONTEXTS_PER_WORD * i + j
            if minislot < MINISLOTS and contexts[minislot] is not None:
                word |= (0x10 | contexts[minislot]) << (5 * j)
        words.append(word)
    return words


def check_word(words):
    value = 0
    for word in words:
        value ^= word
    return value


def header_fault(word):
    bursts = (word >> 16) & 0x1F
    frames = (word >> 8) & 0xFF
    if word >> 24 != MAP_MARKER:
        return "marker"
    if word & 0x00E000FF:
        return "header reserved bits"
    if not 1 <= bursts <= MAX_BURSTS:
        return "burst count"
    if frames == 0:
        return "frame length"
    return None


def decode_map(words):
    """Return (BurstMap, None) or (None, reason) for one whole map."""
    bursts = (words[0] >> 16) & 0x1F
    frames = (words[0] >> 8) & 0xFF
    descriptors = []
    for word in words[2:2 + bursts]:
        bits = (word >> 9) & 0xF
        preamble = (word >> 13) & 0x3
        if word >> 16:
            return None, "descriptor high bits"
        if not 1 <= bits <= 12:
            return None, "bits"
        if preamble not in (1, 2):
            return None, "preamble length"
        descriptors.append(Descriptor(word & 0x1FF, bits, preamble, (word >> 15) & 1))

    contexts = []
    for i, word in enumerate(words[2 + bursts:2 + bursts + CONTEXT_WORDS]):
        if word >> 30:
            return None, "context reserved bits"
        for j in range(CONTEXTS_PER_WORD):
            field = (word >> (5 * j)) & 0x1F
            if CONTEXTS_PER_WORD * i + j >= MINISLOTS:
                if field:
                    return None, "context reserved bits"
                continue
            if field & 0x10:
                if field & 0xF >= bursts:
                    return None, "context burst number"
                contexts.append(field & 0xF)
            else:
                contexts.append(None)

    contexts += [None] * (MINISLOTS - len(contexts))

    # Check each burst's minislots form one run
    seen = set()
    previous = None
    for burst in contexts:
        if burst is not None and burst != previous and burst in seen:
            return None, "burst not contiguous"
        if burst is not None:
            seen.add(burst)
        previous = burst

    if words[-1] != check_word(words[:-1]):
        return None, "check word"
    return BurstMap(words[1], frames, descriptors, contexts), None


class MapLoader:
    """Take maps off the MAP stream one at a time, as slots allow."""

    def __init__(self, words):
        self.words = list(words)
        self.position = 0
        self.resync = False
        self.accepted = 0
        self.log = []

    def more(self):
        return self.position < len(self.words)

    def next_map(self):
        while self.position < len(self.words):
            header = self.words[self.position]
            self.position += 1
            if self.resync and header >> 24 != MAP_MARKER:
                continue
            self.resync = False

            # Reject a bad header and hunt for the next marker
            fault = header_fault(header)
            if fault:
                self.resync = True
                self.log.append(("rejected", fault))
                return None, fault

            # Take the whole map
            length = 3 + ((header >> 16) & 0x1F) + CONTEXT_WORDS
            if self.position - 1 + length > len(self.words):
                self.position = len(self.words)
                self.log.append(("incomplete", None))
                return None, None
            words = self.words[self.position - 1:self.position - 1 + length]
            self.position += length - 1
            burst_map, fault = decode_map(words)
            if burst_map is None:
                self.log.append(("rejected", fault))
                return None, fault
            burst_map.number = self.accepted
            self.accepted += 1
            self.log.append(("accepted", burst_map.number))
            return burst_map, None
        return None, None


# Ingress pair packing

@dataclass
class FftRecord:
    gap: int
    pause: int
    index: int
    i: int
    q: int


@dataclass
class Entry:
    pair: int
    even: tuple = None
    odd: tuple = None
    symbol_start: bool = False
    overflow: bool = False
    cycle: int = 0
    pause: bool = False


def pack_pairs(records, full_at=()):
    """Pack bins into FIFO entries. full_at lists record numbers that find the FIFO full."""
    entries = []
    pending = None
    previous_index = None
    cycle = -1
    dropping = False
    overflow_mark = False
    overflow_count = 0

    def emit(entry, record_number):
        nonlocal dropping, overflow_mark, overflow_count
        if entry.symbol_start:
            dropping = False
        if dropping:
            return
        if record_number in full_at:
            dropping = True
            overflow_count += 1
            return
        if overflow_mark:
            entry.overflow = True
            overflow_mark = False
        entries.append(entry)

    for number, record in enumerate(records):
        cycle += 1 + record.gap
        gap_before = record.gap > 0 or record.pause
        start = previous_index is None or record.index <= previous_index
        if start and dropping:
            overflow_mark = True
        sample = (number, record.index, record.i, record.q)

        # Close or complete the pending even bin
        if pending is not None:
            entry, pending_number = pending
            pending = None
            if not gap_before and not start and record.index == entry.even[1] + 1:
                entry.odd = sample
                emit(entry, number)
                previous_index = record.index
                continue
            emit(entry, pending_number)

        entry = Entry(record.index >> 1, symbol_start=start, cycle=cycle, pause=bool(record.pause))
        if record.index & 1:
            entry.odd = sample
            emit(entry, number)
        else:
            entry.even = sample
            pending = (entry, number)
        previous_index = record.index

    if pending is not None:
        emit(*pending)
    return entries, overflow_count


# Report queue

class ReportQueue:
    """Two halves; software is taken to release a ready half before the next frame starts."""

    def __init__(self, threshold):
        self.threshold = max(threshold, 1)  # REPORT_THRESHOLD 0 acts as 1
        self.filling = 0
        self.count = [0, 0]
        self.released = [True, True]
        self.lost = 0
        self.placements = []

    def place(self, bursts):
        for half in (0, 1):
            if not self.released[half]:
                self.released[half] = True
                self.count[half] = 0

        half = self.filling
        if self.count[half] >= self.threshold or self.count[half] + bursts > REPORT_HALF_SIZE:
            self.released[half] = False
            half = 1 - half
            if not self.released[half]:
                self.lost += bursts
                self.placements.append(None)
                return None
            self.filling = half
        self.count[half] += bursts
        self.placements.append(half)
        return half


# Engine

@dataclass
class BurstState:
    descriptor: Descriptor
    slope: list = field(default_factory=lambda: [0, 0])
    rotation: list = field(default_factory=lambda: [0, 0])
    power: int = 0
    count: int = 0
    summary: int = 0
    error: int = 0
    reference: int = 0
    frozen: int = 0
    last_index: int = -2
    last_reduced: tuple = (0, 0)


class Frame:
    def __init__(self, burst_map, number):
        self.map = burst_map
        self.number = number
        self.symbol = 0
        self.bursts = [BurstState(d) for d in burst_map.descriptors]


class Engine:
    def __init__(self, config, map_words, t0=0, strict=True):
        self.config = config
        self.loader = MapLoader(map_words)
        self.t0 = t0
        self.strict = strict
        self.pending = []
        self.current = None
        self.frames = 0
        self.symbol = -1
        self.timing_known = True
        self.banks = [None] * SUBCARRIERS
        self.frozen = False
        self.probe_open = None
        self.lane_started = [False, False]
        self.lanes = [[], []]
        self.reports = []
        self.modems = {}
        self.queue = ReportQueue(config.report_threshold)
        self.drop_count = 0
        self.overflow_count = 0
        self.status = 0
        self.snapshots = []
        self.bins = {}
        self.frame_log = []
        self.notes = []

    # Map slots

    def _load_maps(self):
        while self.loader.more() and len(self.pending) + (self.current is not None) < MAP_SLOTS:
            burst_map, fault = self.loader.next_map()
            if fault:
                self.status |= STATUS_MAP_REJECTED
            elif burst_map is not None:
                self.pending.append(burst_map)

    def _classify_stamp(self, burst_map, cycle):
        if not self.timing_known:
            raise ModelError("a map is compared after a pause, so its stamp is unknown")
        half = self.config.symbol_half
        outcomes = set()

        # Allow for the bench's start and the ingress delay
        for slack in (-10, 40):
            ticks = (self.t0 * SMP_CYCLES_PER_TICK + cycle + slack) // SMP_CYCLES_PER_TICK
            stamp = (ticks - self.config.ingress_latency) & 0xFFFFFFFF
            d = wrap(stamp - burst_map.start, 32)
            if d >= half:
                outcomes.add("late")
            elif d >= -half:
                outcomes.add("current")
            else:
                outcomes.add("wait")
        if len(outcomes) > 1:
            raise ModelError("map %d start %d is within the timing slack of a window edge"
                             % (burst_map.number, burst_map.start))
        return outcomes.pop()

    def _symbol_start(self, cycle):
        self.symbol += 1
        self.lane_started = [False, False]
        if self.current is not None:
            self.current.symbol += 1
            if self.current.symbol == self.current.map.frames:
                self._end_frame()

        # Compare the oldest pending map
        while self.pending:
            burst_map = self.pending[0]
            outcome = self._classify_stamp(burst_map, cycle)
            if outcome == "wait":
                break
            self.pending.pop(0)
            if outcome == "late":
                self.status |= STATUS_MAP_LATE
                self.frame_log.append(("late", burst_map.number, self.symbol))
                continue
            if self.current is not None:
                self._end_frame()
            self._start_frame(burst_map)
            break

        # Refill freed slots, which serve from the next symbol on
        before = len(self.pending)
        self._load_maps()
        for burst_map in self.pending[before:]:
            if self._classify_stamp(burst_map, cycle) != "wait":
                raise ModelError("map %d arrives too close to its start" % burst_map.number)

    def _start_frame(self, burst_map):
        self.current = Frame(burst_map, self.frames)
        self.frames += 1
        self.current.half = self.queue.place(len(burst_map.descriptors))
        if self.current.half is None:
            self.status |= STATUS_REPORT_LOST
        self.frame_log.append(("start", burst_map.number, self.symbol))

    def _end_frame(self):
        frame = self.current
        self.current = None
        self.frame_log.append(("end", frame.map.number, self.symbol))
        for number, state in enumerate(frame.bursts):
            descriptor = state.descriptor
            if state.count == 0:
                self.notes.append("map %d burst %d has no final-preamble bin" % (frame.map.number, number))
                if self.strict:
                    raise ModelError(self.notes[-1])
            timing = cordic(*normalize(*state.slope))
            frequency = cordic(*normalize(*state.rotation))
            power = plog(state.power) - plog(state.count)
            mer = plog(state.reference) - plog(state.error) + 48
            word0, word1 = report_words(timing, frequency, descriptor.modem, descriptor.probe,
                                        state.frozen, power, mer)
            if frame.half is not None:
                self.reports.append((word1, word0))
                self.modems[descriptor.modem] = (modem_high_word(power, state.summary), word0)

    # Bins

    def _read_bank(self, k):
        if self.banks[k] is None:
            raise ModelError("subcarrier %d is read before it was written" % k)
        return bank_pair(self.banks[k])

    def _write_bank(self, k, value):
        if not self.frozen:
            self.banks[k] = bank_word(value)

    def _drop(self, number):
        self.drop_count = min(self.drop_count + 1, 0xFFFF)
        self.bins[number] = None

    def _bin(self, sample):
        number, k, yi, yq = sample
        y = (yi, yq)
        frame = self.current
        burst = None
        role = None
        if frame is not None:
            burst = frame.map.contexts[k >> 3]
        if burst is not None:
            descriptor = frame.map.descriptors[burst]
            if frame.symbol < descriptor.preamble:
                if descriptor.preamble == 1:
                    role = ROLE_PREAMBLE
                else:
                    role = ROLE_FIRST if frame.symbol == 0 else ROLE_SECOND
            else:
                data_symbol = frame.symbol - descriptor.preamble
                pilot = k % MINISLOT_WIDTH == 0 and data_symbol % 4 == 0
                role = ROLE_PILOT if pilot else ROLE_DATA
        final = role in (ROLE_PREAMBLE, ROLE_SECOND)

        # Freeze from the first bin after a probe's final preamble
        if self.probe_open is not None and self.probe_open != (self.symbol, frame, burst, final):
            self.frozen = True
            self.probe_open = None

        if burst is None:
            self._drop(number)
            return

        state = frame.bursts[burst]
        if self.frozen:
            state.frozen = 1
        lane = k & 1
        start = 0 if self.lane_started[lane] else 1
        self.lane_started[lane] = True
        self.bins[number] = (frame.map.number, burst, role)
        mask = self.config.preamble_mask

        if role in (ROLE_DATA, ROLE_PILOT):
            w = self._read_bank(k)
            z = equalize(w, y)
            if role == ROLE_PILOT:
                d = pilot_decision(k, self.config)
            else:
                d = decide(z, descriptor.bits)
            w, e8 = lms(w, y, z, d, self.config.mu_shift)
            self._write_bank(k, w)
            if role == ROLE_DATA:
                rd = reduce8(d)
                state.error = min(state.error + e8[0] ** 2 + e8[1] ** 2, (1 << 24) - 1)
                state.reference = min(state.reference + ((rd[0] ** 2 + rd[1] ** 2) >> 6), (1 << 24) - 1)
            code = CODE_PILOT if role == ROLE_PILOT else descriptor.bits
            self.lanes[lane].append(demapper_word(z[0], z[1], k, code, start))
            return

        self.lanes[lane].append(demapper_word(yi, yq, k, CODE_PREAMBLE, start))
        p = estimate(y, k, mask)
        if role == ROLE_FIRST:
            self._write_bank(k, p)
            return

        h1 = None
        h = p
        if role == ROLE_SECOND:
            h1 = self._read_bank(k)
            h = average(h1, p)
        w = coef(h)
        self._write_bank(k, h if descriptor.probe else w)
        state.summary = max(state.summary, weight_summary(w))

        # Sum slope, rotation and power
        reduced = reduce8(h)
        if state.last_index == k - 1:
            term = product_term(reduced, state.last_reduced)
            state.slope[0] += term[0]
            state.slope[1] += term[1]
        state.last_index = k
        state.last_reduced = reduced
        if role == ROLE_SECOND:
            term = product_term(reduce8(p), reduce8(h1))
            state.rotation[0] += term[0]
            state.rotation[1] += term[1]
        state.power += (reduced[0] ** 2 + reduced[1] ** 2) >> 4
        state.count += 1
        for total in state.slope + state.rotation:
            if not -(1 << 23) <= total < (1 << 23):
                raise ModelError("a 24-bit sum overflows")

        if descriptor.probe:
            self.probe_open = (self.symbol, frame, burst, True)

    def _action(self, kind):
        if kind == 1:
            if not self.frozen:
                raise ModelError("a probe action comes before the banks are frozen")
            self.snapshots.append(list(self.banks))
            self.frozen = False
        elif kind != 2:
            raise ModelError("unknown action kind %d" % kind)
        self.timing_known = False

    def run(self, records, actions=()):
        entries, overflow = pack_pairs(records)
        self.overflow_count = overflow
        if overflow:
            self.status |= STATUS_FIFO_OVERFLOW
        actions = list(actions)
        self._load_maps()
        for entry in entries:
            if entry.pause:
                self._action(actions.pop(0)[0])
            if entry.symbol_start:
                self._symbol_start(entry.cycle)
            if entry.even is not None:
                self._bin(entry.even)
            if entry.odd is not None:
                self._bin(entry.odd)
        if actions:
            raise ModelError("more actions than pause bits")
        return self

    def sticky_status(self):
        return self.status
