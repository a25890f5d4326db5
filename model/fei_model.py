"""Bit-exact reference model of Aricant-FEI.

Flits, masks and beats are plain integers, bit 0 being flit bit 0.
"""

from dataclasses import dataclass, field

FLIT_BITS = 320
CRC_COVERED_BITS = 304
FLIT_BYTES = 40
BEATS = 4
BEAT_BITS = 72
BEAT_DATA_BITS = 64
PAIRS = 2
PAIR_SYMBOLS = 18
RULES = 10

FLIT_ALL = (1 << FLIT_BITS) - 1
CRC_COVERED_ALL = (1 << CRC_COVERED_BITS) - 1
BEAT_ALL = (1 << BEAT_BITS) - 1
BEAT_DATA_ALL = (1 << BEAT_DATA_BITS) - 1

TYPE_IDLE = 0
TYPE_DATA = 1
TYPE_ACK = 2
TYPE_NAK = 3

HEADER_POISON = 1 << 10
HEADER_REPLAY = 1 << 11

KIND_SINGLE = 0
KIND_DOUBLE = 1
KIND_SYMBOL = 2
KIND_SINGLE_ALT = 3

VERDICT_CORRECT = 0
VERDICT_POISON = 1
VERDICT_MISCORRECT = 2
VERDICT_DETECT = 3

NO_ERROR = "no error"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"

COUNT_MAX = 0xFFFF
MASK32 = 0xFFFFFFFF


# flit fields

def header_of(flit):
    return flit & 0xFFFF


def sequence_of(header):
    return header & 0xFF


def type_of(header):
    return (header >> 12) & 0xF


def is_data(header):
    return type_of(header) == TYPE_DATA


def is_control(header):
    return not is_data(header)


def crc_field_of(flit):
    return (flit >> CRC_COVERED_BITS) & 0xFFFF


def named_sequence_of(flit):
    return (flit >> 16) & 0xFF


def beat_of(flit, beat):
    return (flit >> (16 + BEAT_BITS * beat)) & BEAT_ALL


def byte_of(flit, index):
    return (flit >> (8 * index)) & 0xFF


def pair_symbols_of(flit, pair):
    return [byte_of(flit, 2 + PAIR_SYMBOLS * pair + i) for i in range(PAIR_SYMBOLS)]


def make_header(flit_type, sequence=0, flit_class=0, poison=False, replay=False):
    return ((flit_type & 0xF) << 12) | (int(replay) << 11) | (int(poison) << 10) \
        | ((flit_class & 3) << 8) | (sequence & 0xFF)


# crc

def crc16(bits, start, length=CRC_COVERED_BITS):
    c = start
    for i in range(length):
        f = ((c >> 15) ^ (bits >> i)) & 1
        c = ((c << 1) & 0xFFFF) ^ (0x1021 if f else 0)
    return c


def flit_crc(flit):
    return crc16(flit & CRC_COVERED_ALL, 0xFFFF)


def linear_crc(mask):
    return crc16(mask & CRC_COVERED_ALL, 0)


def with_crc(flit):
    body = flit & CRC_COVERED_ALL
    return body | (flit_crc(body) << CRC_COVERED_BITS)


def syndrome_of(flit):
    return flit_crc(flit) ^ crc_field_of(flit)


def outgoing_flit(incoming, mask, fixup):
    flit = (incoming ^ mask) & FLIT_ALL
    if fixup:
        flit ^= linear_crc(mask) << CRC_COVERED_BITS
    return flit


def outgoing_syndrome(arrival_syndrome, mask, fixup):
    # CRC(x ^ m) = CRC(x) ^ L(m), so fix-up cancels L(m) exactly
    syndrome = arrival_syndrome ^ crc_field_of(mask)
    if not fixup:
        syndrome ^= linear_crc(mask)
    return syndrome


# sec-ded

def _bytes_of_weight(weight):
    return [value for value in range(256) if bin(value).count("1") == weight]


HSIAO_COLUMNS = (_bytes_of_weight(3)[:56] + _bytes_of_weight(5)[:8]
                 + [1 << k for k in range(8)])
HSIAO_BIT_OF_COLUMN = {column: j for j, column in enumerate(HSIAO_COLUMNS)}


def secded_syndrome(beat_bits):
    syndrome = 0
    for j in range(BEAT_BITS):
        if (beat_bits >> j) & 1:
            syndrome ^= HSIAO_COLUMNS[j]
    return syndrome


def secded_outcome(error):
    """Indication and wrong-data flag of one beat's error."""
    syndrome = secded_syndrome(error)
    if syndrome == 0:
        return NO_ERROR, (error & BEAT_DATA_ALL) != 0
    if syndrome in HSIAO_BIT_OF_COLUMN:
        corrected = error ^ (1 << HSIAO_BIT_OF_COLUMN[syndrome])
        return CORRECTED, (corrected & BEAT_DATA_ALL) != 0
    return UNCORRECTABLE, False


# gf(2^8) and rs(18,16)

GF_POLYNOMIAL = 0x11D
GF_EXP = [0] * 510
GF_LOG = [0] * 256


def _build_gf_tables():
    value = 1
    for power in range(255):
        GF_EXP[power] = value
        GF_LOG[value] = power
        value <<= 1
        if value & 0x100:
            value ^= GF_POLYNOMIAL
    for power in range(255, 510):
        GF_EXP[power] = GF_EXP[power - 255]


_build_gf_tables()


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def rs_syndromes(symbols):
    s0 = 0
    s1 = 0
    for i, symbol in enumerate(symbols):
        s0 ^= symbol
        s1 ^= gf_multiply(GF_EXP[i], symbol)
    return s0, s1


def rs_outcome(symbols):
    """Indication and wrong-data flag of one pair's symbol errors."""
    nonzero = sum(1 for symbol in symbols if symbol)
    if nonzero == 0:
        return NO_ERROR, False
    if nonzero == 1:
        return CORRECTED, False
    s0, s1 = rs_syndromes(symbols)
    if s0 == 0 and s1 == 0:
        return NO_ERROR, True
    if s0 != 0 and s1 != 0 and (GF_LOG[s1] - GF_LOG[s0]) % 255 < PAIR_SYMBOLS:
        return CORRECTED, True
    return UNCORRECTABLE, False


# predicted outcome

def beat_outcomes(mask):
    return [secded_outcome(beat_of(mask, b)) for b in range(BEATS)]


def pair_outcomes(mask):
    return [rs_outcome(pair_symbols_of(mask, k)) for k in range(PAIRS)]


def verdict(mask, incoming_header, syndrome, outcomes):
    if syndrome != 0:
        return VERDICT_DETECT
    if mask & 0xFFFF:
        return VERDICT_MISCORRECT
    if is_control(incoming_header):
        return VERDICT_MISCORRECT if mask & CRC_COVERED_ALL else VERDICT_CORRECT
    if any(wrong for _, wrong in outcomes):
        return VERDICT_MISCORRECT
    if any(indication == UNCORRECTABLE for indication, _ in outcomes):
        return VERDICT_POISON
    return VERDICT_CORRECT


def secded_verdict(mask, incoming_header, syndrome):
    return verdict(mask, incoming_header, syndrome, beat_outcomes(mask))


def symbol_verdict(mask, incoming_header, syndrome):
    return verdict(mask, incoming_header, syndrome, pair_outcomes(mask))


def verdicts(mask, incoming_header, syndrome):
    """Verdicts in log word 0 format, [1:0] SEC-DED and [3:2] symbol code."""
    return secded_verdict(mask, incoming_header, syndrome) \
        | (symbol_verdict(mask, incoming_header, syndrome) << 2)


# pattern generator

def generator_load(seed):
    seed &= MASK32
    return seed if seed else 1


def generator_step(v):
    feedback = ((v >> 31) ^ (v >> 21) ^ (v >> 1) ^ v) & 1
    return ((v << 1) & MASK32) | feedback


def field_of(v, high, low):
    return (v >> low) & ((1 << (high - low + 1)) - 1)


def reduce_once(x, modulus):
    return x - modulus if x >= modulus else x


# pointers and masks

@dataclass(frozen=True)
class Pointers:
    byte0: int = 0
    vector0: int = 0
    byte1: int = 0
    vector1: int = 0

    def word(self, kind):
        """Log word 1 format."""
        return (self.byte0 & 0x3F) | ((self.vector0 & 0xFF) << 6) \
            | ((self.byte1 & 0x3F) << 14) | ((self.vector1 & 0xFF) << 20) \
            | ((kind & 3) << 28)


def single_pointers(v):
    return Pointers(reduce_once(field_of(v, 5, 0), 40), 1 << field_of(v, 8, 6))


def double_pointers(v):
    b = field_of(v, 1, 0)
    a = reduce_once(field_of(v, 5, 2), 9)
    c = field_of(v, 8, 6)
    d = reduce_once(field_of(v, 12, 9), 9)
    e = field_of(v, 15, 13)
    if d == a and e == c:
        e = c ^ 1
    return Pointers(2 + 9 * b + a, 1 << c, 2 + 9 * b + d, 1 << e)


def symbol_pointers(v):
    vector = field_of(v, 13, 6)
    return Pointers(2 + reduce_once(field_of(v, 5, 0), 36), vector if vector else 1)


def random_pointers(v, kind):
    if kind == KIND_DOUBLE:
        return double_pointers(v)
    if kind == KIND_SYMBOL:
        return symbol_pointers(v)
    return single_pointers(v)


def fixed_pointers(pos):
    return Pointers(field_of(pos, 5, 0), field_of(pos, 13, 6),
                    field_of(pos, 19, 14), field_of(pos, 27, 20))


def pointer_mask(byte_index, vector):
    if byte_index >= FLIT_BYTES:
        return 0
    return (vector & 0xFF) << (8 * byte_index)


def mask_from_pointers(pointers):
    return pointer_mask(pointers.byte0, pointers.vector0) \
        | pointer_mask(pointers.byte1, pointers.vector1)


# injection rules

@dataclass
class RuleConfig:
    fixup: bool = False
    kind: int = KIND_SINGLE
    fixed: bool = False
    window: bool = False
    match_value: int = 0
    match_mask: int = 0
    sequence_low: int = 0
    sequence_high: int = 0
    every: int = 1
    limit: int = 0
    seed: int = 0
    pos: int = 0

    @classmethod
    def from_words(cls, ctrl, match=0, seq=0, count=0, seed=0, pos=0):
        return cls(fixup=bool(ctrl & 2), kind=field_of(ctrl, 3, 2),
                   fixed=bool(ctrl & 0x10), window=bool(ctrl & 0x20),
                   match_value=field_of(match, 15, 0), match_mask=field_of(match, 31, 16),
                   sequence_low=field_of(seq, 7, 0), sequence_high=field_of(seq, 15, 8),
                   every=field_of(count, 15, 0), limit=field_of(count, 31, 16),
                   seed=seed & MASK32, pos=pos & 0x0FFFFFFF)


def header_matches(config, header):
    return (header & config.match_mask) == (config.match_value & config.match_mask)


def in_sequence_window(config, header):
    if not config.window:
        return True
    offset = (sequence_of(header) - config.sequence_low) % 256
    return offset <= (config.sequence_high - config.sequence_low) % 256


def rule_matches(config, header):
    return header_matches(config, header) and in_sequence_window(config, header)


class Rule:
    """One armed rule. Arming is the construction of the object."""

    def __init__(self, config):
        self.config = config
        self.generator = generator_load(config.seed)
        self.skip = 0
        self.matches = 0
        self.injections = 0

    def current_pointers(self):
        if self.config.fixed:
            return fixed_pointers(self.config.pos)
        return random_pointers(self.generator, self.config.kind)

    def counts_word(self):
        return self.matches | (self.injections << 16)

    def examine(self, header):
        """Takes one valid flit's header, returns the pointers of a hit or None."""
        if not rule_matches(self.config, header):
            return None
        self.matches = min(self.matches + 1, COUNT_MAX)

        every = self.config.every if self.config.every else 1
        if self.skip != every - 1:
            self.skip += 1
            return None
        self.skip = 0

        if self.config.limit and self.injections >= self.config.limit:
            return None
        pointers = self.current_pointers()
        self.injections = min(self.injections + 1, COUNT_MAX)
        self.generator = generator_step(self.generator)
        return pointers


# log record

@dataclass
class LogRecord:
    secded: int
    symbol: int
    hits: int
    fixup: bool
    arrival_error: bool
    pointers_word: int
    incoming_header: int
    syndrome: int
    time: int

    def lowest_rule(self):
        return (self.hits & -self.hits).bit_length() - 1

    def several(self):
        return bin(self.hits).count("1") > 1

    def words(self):
        word0 = self.secded | (self.symbol << 2) | (int(self.several()) << 4) \
            | (int(self.fixup) << 5) | (int(self.arrival_error) << 6) \
            | (self.lowest_rule() << 8) | (self.hits << 16)
        word2 = self.incoming_header | (self.syndrome << 16)
        return [word0, self.pointers_word, word2, self.time & MASK32]


# lane

@dataclass
class Injection:
    flit: int
    mask: int = 0
    record: LogRecord = None


class Lane:
    """One direction: the rules, the ORed mask, the outgoing flit and its record."""

    def __init__(self, rules=None):
        self.rules = list(rules) if rules else [None] * RULES

    def arm(self, index, config):
        self.rules[index] = Rule(config)

    def disarm(self, index):
        self.rules[index] = None

    def pass_flit(self, incoming, time=0):
        header = header_of(incoming)
        hits = 0
        mask = 0
        fixup = False
        lowest_word = 0
        for index, rule in enumerate(self.rules):
            if rule is None:
                continue
            pointers = rule.examine(header)
            if pointers is None:
                continue
            if not hits:
                lowest_word = pointers.word(rule.config.kind)
            hits |= 1 << index
            mask |= mask_from_pointers(pointers)
            fixup = fixup or rule.config.fixup

        if not hits:
            return Injection(incoming)

        arrival = syndrome_of(incoming)
        syndrome = outgoing_syndrome(arrival, mask, fixup)
        record = LogRecord(secded=secded_verdict(mask, header, syndrome),
                           symbol=symbol_verdict(mask, header, syndrome),
                           hits=hits, fixup=fixup, arrival_error=arrival != 0,
                           pointers_word=lowest_word, incoming_header=header,
                           syndrome=syndrome, time=time)
        return Injection(outgoing_flit(incoming, mask, fixup), mask, record)


# tracker

EVENT_DATA_MISMATCH = 0
EVENT_POISON_MISMATCH = 1
EVENT_UNASKED_REPLAY = 2
EVENT_REPLAY_ORDER = 3
EVENT_SEQUENCE_GAP = 4
EVENT_OUTSIDE_WINDOW = 5
EVENT_TIMEOUT = 6
EVENT_WINDOW_OVERFLOW = 7

STATUS_MONITOR_DROP = 1 << 12
STATUS_ARRIVAL_ERROR = (1 << 13, 1 << 14)

DOWNSTREAM = 0
UPSTREAM = 1

REPLAY_COMPARED_BITS = (CRC_COVERED_ALL & ~0xFFFF) | 0xF3FF


def saturating_add(count, increment):
    return min(count + increment, MASK32)


def arrival_status(flit, direction):
    """STATUS bit of a valid flit as it arrives, whatever its type."""
    return STATUS_ARRIVAL_ERROR[direction] if syndrome_of(flit) != 0 else 0


@dataclass
class TrackerCycle:
    events: list = field(default_factory=list)
    port: tuple = None
    drops: int = 0
    compared: bool = False


class Tracker:
    """Retry tracker, one call of cycle() for each tracker cycle."""

    def __init__(self, timeout=0, enabled=True):
        self.timeout = timeout & 0xFFFFFF
        self.enabled = enabled
        self.memory = [0] * 256
        self.reset()

    def reset(self):
        self.expected = 0
        self.acknowledged = 255
        self.replay_next = 0
        self.allowed = False
        self.running = False
        self.damaged = False
        self.copy = [False] * 256
        self.timer = 0
        self.restarted = False
        self.compared = False
        self.counts = [0] * 8
        self.mon_drops = 0
        self.replays = 0
        self.status = 0

    def outstanding(self):
        return (self.expected - self.acknowledged - 1) % 256

    def distance(self, number):
        return (number - self.acknowledged) % 256

    def in_window(self, number):
        return 1 <= self.distance(number) <= self.outstanding()

    def state_word(self):
        return self.expected | (self.acknowledged << 8) | (self.replay_next << 16) \
            | (int(self.allowed) << 24) | (int(self.running) << 25) | (int(self.damaged) << 26)

    def cycle(self, downstream=None, upstream=None):
        """downstream: flit as it arrived on w_ds_flit, upstream: flit as it left on w_us_flit."""
        self.restarted = False
        self.compared = False

        flit_events = []
        if downstream is not None:
            self.status |= arrival_status(downstream, DOWNSTREAM)
            flit_events = self.take_downstream(downstream)
        ack_events = self.take_ack(upstream) if upstream is not None else []
        timer_events = self.run_timer()

        if self.compared:
            self.replays = saturating_add(self.replays, 1)
        if not self.enabled:
            return TrackerCycle(compared=self.compared)
        result = self.report(flit_events, ack_events + timer_events)
        self.count(result)
        return result

    # monitor port

    def report(self, flit_events, other_events):
        # codes 5 and 6 come in that order, so the first one left is the winner
        result = TrackerCycle(events=flit_events + other_events, compared=self.compared)
        if flit_events:
            result.port = min(flit_events)
            result.drops = len(other_events)
        elif other_events:
            result.port = other_events[0]
            result.drops = len(other_events) - 1
        return result

    def count(self, result):
        for code, _ in result.events:
            self.counts[code] = saturating_add(self.counts[code], 1)
            self.status |= 1 << code
        if result.drops:
            self.mon_drops = saturating_add(self.mon_drops, result.drops)
            self.status |= STATUS_MONITOR_DROP

    # replay memory and copy flags

    def store(self, number, flit):
        self.memory[number] = flit
        self.copy[number] = True

    def clear_gap(self, number):
        missing = self.expected
        while missing != number:
            self.copy[missing] = False
            missing = (missing + 1) % 256

    def compare(self, number, flit):
        self.compared = True
        stored = self.memory[number]
        events = []
        if (flit ^ stored) & REPLAY_COMPARED_BITS:
            events.append((EVENT_DATA_MISMATCH, number))
        if (flit ^ stored) & HEADER_POISON:
            events.append((EVENT_POISON_MISMATCH, number))
        return events

    # downstream data flits

    def take_downstream(self, flit):
        header = header_of(flit)
        if syndrome_of(flit) != 0:
            self.damaged = True
            return []
        if not is_data(header):
            return []
        if header & HEADER_REPLAY:
            return self.take_replay(flit)
        return self.take_original(flit)

    def take_original(self, flit):
        number = sequence_of(header_of(flit))
        self.store(number, flit)
        if self.outstanding() == 0:
            self.restarted = True
        left_run = self.running and self.replay_next != self.expected and not self.damaged

        events = []
        if self.outstanding() == 255:
            events.append((EVENT_WINDOW_OVERFLOW, number))
        elif self.distance(number) <= self.outstanding():
            events.append((EVENT_SEQUENCE_GAP, number))
        else:
            if number != self.expected and not self.damaged:
                events.append((EVENT_SEQUENCE_GAP, number))
            self.clear_gap(number)
            self.expected = (number + 1) % 256

        if left_run:
            events.append((EVENT_REPLAY_ORDER, number))
        self.running = False
        self.damaged = False
        return events

    def take_replay(self, flit):
        number = sequence_of(header_of(flit))
        has_copy = self.copy[number]
        if not has_copy:
            self.store(number, flit)
        inside = self.in_window(number)
        in_place = self.damaged and number == self.expected
        if not inside and not in_place:
            return []

        events = []
        in_order = False
        if not self.allowed:
            events.append((EVENT_UNASKED_REPLAY, number))
        elif self.replay_in_order(number):
            in_order = True
        else:
            events.append((EVENT_REPLAY_ORDER, number))

        if in_place:
            self.take_in_place(number)
        if in_order:
            self.continue_run(number)
        if inside and has_copy:
            events += self.compare(number, flit)
        return events

    def replay_in_order(self, number):
        return (self.running and number == self.replay_next) \
            or number == (self.acknowledged + 1) % 256 or self.damaged

    def take_in_place(self, number):
        # the flag read for this number may be left from an earlier lap, so the
        # next replay of it is stored rather than compared
        self.expected = (number + 1) % 256
        self.copy[number] = False

    def continue_run(self, number):
        self.replay_next = (number + 1) % 256
        self.running = self.replay_next != self.expected or self.damaged

    # upstream acks and naks

    def take_ack(self, flit):
        header = header_of(flit)
        if type_of(header) not in (TYPE_ACK, TYPE_NAK) or syndrome_of(flit) != 0:
            return []
        number = named_sequence_of(flit)
        if number != self.acknowledged and not self.in_window(number):
            return [(EVENT_OUTSIDE_WINDOW, number)]

        self.acknowledged = number
        self.restarted = True
        self.end_overtaken_run()
        if type_of(header) == TYPE_NAK:
            self.allowed = True
        return []

    def end_overtaken_run(self):
        rollback = (self.acknowledged + 1) % 256
        if (self.replay_next - rollback) % 256 <= (self.expected - rollback) % 256:
            return
        self.replay_next = rollback
        if self.replay_next == self.expected and not self.damaged:
            self.running = False

    # retry timer

    def run_timer(self):
        if self.restarted:
            self.timer = 0
            return []
        self.timer = min(self.timer + 1, 0xFFFFFF)

        # a count already past a newly written timeout expires at once
        if self.timeout == 0 or self.timer < self.timeout:
            return []
        self.timer = 0
        return self.expire()

    def expire(self):
        if self.outstanding() > 0 or self.damaged:
            self.allowed = True
            return [(EVENT_TIMEOUT, (self.acknowledged + 1) % 256)]
        self.allowed = False
        self.running = False
        return []
