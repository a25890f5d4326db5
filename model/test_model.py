#!/usr/bin/env python3
"""Self-tests of the reference model against independent computations."""

import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import fei_model as fei
import gen_vectors

CASES = os.environ.get("FEI_CASES", os.path.join(HERE, "..", "tests", "cases"))


# independent helpers

def reverse_byte(value):
    return int(format(value, "08b")[::-1], 2)


def crc_table():
    table = []
    for top in range(256):
        c = top << 8
        for _ in range(8):
            c = ((c << 1) ^ 0x1021) if c & 0x8000 else (c << 1)
        table.append(c & 0xFFFF)
    return table


CRC_TABLE = crc_table()


def crc_by_table(bits, start):
    # bit 0 goes first, so each byte enters the msb-first table reversed
    c = start
    for index in range(38):
        byte = reverse_byte((bits >> (8 * index)) & 0xFF)
        c = ((c << 8) & 0xFFFF) ^ CRC_TABLE[(c >> 8) ^ byte]
    return c


def carryless_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return product


def alpha_power(power):
    value = 1
    for _ in range(power):
        value = carryless_multiply(value, 2)
    return value


ALPHA = [alpha_power(i) for i in range(18)]


def slow_syndromes(symbols):
    s0 = 0
    s1 = 0
    for i, symbol in enumerate(symbols):
        s0 ^= symbol
        s1 ^= carryless_multiply(ALPHA[i], symbol)
    return s0, s1


def rs_by_search(symbols):
    """Decodes by trying every single-symbol correction."""
    if not any(symbols):
        return fei.NO_ERROR, False
    s0, s1 = slow_syndromes(symbols)
    if (s0, s1) == (0, 0):
        return fei.NO_ERROR, True

    # the syndromes are linear, so a trial adds those of its own correction
    for i in range(18):
        for value in range(1, 256):
            if s0 == value and s1 == carryless_multiply(ALPHA[i], value):
                trial = list(symbols)
                trial[i] ^= value
                return fei.CORRECTED, any(trial)
    return fei.UNCORRECTABLE, False


def parity_rows():
    rows = []
    for k in range(8):
        row = 0
        for j, column in enumerate(fei.HSIAO_COLUMNS):
            if (column >> k) & 1:
                row |= 1 << j
        rows.append(row)
    return rows


ROWS = parity_rows()


def syndrome_by_rows(beat):
    return sum((bin(beat & row).count("1") & 1) << k for k, row in enumerate(ROWS))


def secded_by_search(error):
    if syndrome_by_rows(error) == 0:
        return fei.NO_ERROR, (error & fei.BEAT_DATA_ALL) != 0
    for j in range(72):
        if syndrome_by_rows(error ^ (1 << j)) == 0:
            return fei.CORRECTED, ((error ^ (1 << j)) & fei.BEAT_DATA_ALL) != 0
    return fei.UNCORRECTABLE, False


def step_by_list(v):
    bits = [(v >> i) & 1 for i in range(32)]
    feedback = bits[31] ^ bits[21] ^ bits[1] ^ bits[0]
    bits = [feedback] + bits[:31]
    return sum(bit << i for i, bit in enumerate(bits))


def read_vectors(name):
    with open(os.path.join(CASES, name)) as source:
        lines = [line.strip() for line in source if line.strip()]
    assert lines[0].startswith("//"), name
    return [int(line, 16) for line in lines[1:]]


# crc

def test_crc_table_equals_bitwise():
    rng = random.Random(1)
    for _ in range(200):
        bits = rng.getrandbits(304)
        assert fei.crc16(bits, 0xFFFF) == crc_by_table(bits, 0xFFFF)
        assert fei.linear_crc(bits) == crc_by_table(bits, 0)


def test_crc_is_affine():
    rng = random.Random(2)
    for _ in range(100):
        x = rng.getrandbits(304)
        m = rng.getrandbits(304)
        assert fei.flit_crc(x ^ m) == fei.flit_crc(x) ^ fei.linear_crc(m)


def test_outgoing_syndrome_equals_direct():
    rng = random.Random(3)
    for _ in range(300):
        incoming = rng.getrandbits(320)
        mask = rng.getrandbits(320) if rng.random() < 0.5 else 1 << rng.randrange(320)
        fixup = rng.random() < 0.5
        outgoing = fei.outgoing_flit(incoming, mask, fixup)
        direct = fei.syndrome_of(outgoing)
        assert direct == fei.outgoing_syndrome(fei.syndrome_of(incoming), mask, fixup)


def test_fixup_passes_crc():
    flit = fei.with_crc(fei.make_header(fei.TYPE_DATA, 5) | (0x1234 << 16))
    for bit in range(16, 304):
        assert fei.syndrome_of(fei.outgoing_flit(flit, 1 << bit, True)) == 0
        assert fei.syndrome_of(fei.outgoing_flit(flit, 1 << bit, False)) != 0


# sec-ded

def test_hsiao_columns():
    columns = fei.HSIAO_COLUMNS
    assert columns[:5] == [0x07, 0x0B, 0x0D, 0x0E, 0x13]
    assert columns[56:64] == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]
    assert columns[64:] == [1 << k for k in range(8)]
    assert len(set(columns)) == 72


def test_secded_against_search():
    rng = random.Random(4)
    errors = [1 << j for j in range(72)]
    errors += [(1 << a) | (1 << b) for a in range(72) for b in range(a + 1, 72) if rng.random() < 0.1]
    errors += [sum(1 << j for j in rng.sample(range(72), rng.randrange(3, 8))) for _ in range(400)]
    for error in errors:
        assert fei.secded_outcome(error) == secded_by_search(error), hex(error)


def test_every_double_is_uncorrectable():
    for a in range(72):
        for b in range(a + 1, 72):
            assert fei.secded_outcome((1 << a) | (1 << b))[0] == fei.UNCORRECTABLE


# symbol code

def test_gf_tables_against_carryless():
    rng = random.Random(5)
    for _ in range(2000):
        a = rng.randrange(256)
        b = rng.randrange(256)
        assert fei.gf_multiply(a, b) == carryless_multiply(a, b)


def test_rs_against_search():
    rng = random.Random(6)
    cases = []
    for count in (1, 2, 2, 2, 3):
        for _ in range(40):
            symbols = [0] * 18
            for i in rng.sample(range(18), count):
                symbols[i] = rng.randrange(1, 256)
            cases.append(symbols)
    for symbols in cases:
        assert fei.rs_outcome(symbols) == rs_by_search(symbols), symbols


# generator and pointers

def test_generator_step():
    rng = random.Random(7)
    for _ in range(1000):
        v = rng.getrandbits(32)
        assert fei.generator_step(v) == step_by_list(v)
    assert fei.generator_load(0) == 1
    assert fei.generator_step(1) == 3


def test_pointer_ranges():
    rng = random.Random(8)
    for _ in range(5000):
        v = rng.getrandbits(32)
        single = fei.single_pointers(v)
        assert 0 <= single.byte0 < 40 and bin(single.vector0).count("1") == 1

        double = fei.double_pointers(v)
        assert (double.byte0 - 2) // 9 == (double.byte1 - 2) // 9
        mask = fei.mask_from_pointers(double)
        assert bin(mask).count("1") == 2

        symbol = fei.symbol_pointers(v)
        assert 2 <= symbol.byte0 < 38 and symbol.vector0 != 0


def test_fixed_pointers_above_39_add_nothing():
    pos = 45 | (0xFF << 6) | (39 << 14) | (0x81 << 20)
    assert fei.mask_from_pointers(fei.fixed_pointers(pos)) == 0x81 << 312


# rules

def test_every_and_limit():
    config = fei.RuleConfig(kind=fei.KIND_SINGLE, every=3, limit=2, seed=9,
                            match_value=0x1000, match_mask=0xF000)
    rule = fei.Rule(config)
    hits = [rule.examine(0x1000 | n) is not None for n in range(12)]
    assert hits == [False, False, True, False, False, True] + [False] * 6
    assert rule.counts_word() == 12 | (2 << 16)
    assert rule.examine(0x2000) is None and rule.matches == 12


def test_sequence_window_wraps():
    config = fei.RuleConfig(window=True, sequence_low=250, sequence_high=3)
    inside = [n for n in range(256) if fei.rule_matches(config, n)]
    assert inside == [0, 1, 2, 3, 250, 251, 252, 253, 254, 255]


def test_counts_saturate():
    rule = fei.Rule(fei.RuleConfig())
    for _ in range(65540):
        rule.examine(0)
    assert rule.counts_word() == 0xFFFFFFFF


def test_lane_ors_masks_and_logs_lowest():
    lane = fei.Lane()
    lane.arm(3, fei.RuleConfig(fixed=True, pos=5 | (0x01 << 6)))
    lane.arm(7, fei.RuleConfig(fixed=True, fixup=True, pos=5 | (0x02 << 6), kind=2))
    flit = fei.with_crc(fei.make_header(fei.TYPE_DATA, 9))
    result = lane.pass_flit(flit, time=77)
    assert result.mask == 0x03 << 40
    assert fei.syndrome_of(result.flit) == 0
    words = result.record.words()
    assert words[0] == fei.VERDICT_POISON | (fei.VERDICT_CORRECT << 2) | 0x10 | 0x20 \
        | (3 << 8) | (0x88 << 16)
    assert words[1] == 5 | (0x01 << 6)
    assert words[2] == 0x1009
    assert words[3] == 77


# tracker

TIMEOUT = 64


def data_flit(number, replay=False, poison=False, payload=0):
    return fei.with_crc(fei.make_header(fei.TYPE_DATA, number, replay=replay, poison=poison)
                        | (payload << 16))


def control_flit(flit_type, number):
    return fei.with_crc(fei.make_header(flit_type) | (number << 16))


def original(number, payload=None):
    return data_flit(number, payload=number if payload is None else payload)


def replayed(number, payload=None):
    return data_flit(number, replay=True, payload=number if payload is None else payload)


def ack(number):
    return control_flit(fei.TYPE_ACK, number)


def nak(number):
    return control_flit(fei.TYPE_NAK, number)


def arrived_damaged(flit):
    return flit ^ (1 << 100)


def through_rule(flit, byte_index, vector, fixup):
    lane = fei.Lane()
    lane.arm(0, fei.RuleConfig(fixed=True, fixup=fixup, pos=byte_index | (vector << 6)))
    return lane.pass_flit(flit).flit


def run_traffic(tracker, downstream=None, upstream=None, last=0, timeouts=None):
    """Tracker cycles numbered as the flit's cycle on w_ds_flit or w_us_flit,
    since both are 2 cycles ahead of the tracker. timeouts maps the first tracker
    cycle that uses a written TRK_TIMEOUT to its value. Returns (cycle, event)."""
    downstream = downstream or {}
    upstream = upstream or {}
    timeouts = timeouts or {}
    first = min([0] + list(downstream) + list(upstream))
    seen = []
    for cycle in range(first, last + 1):
        if cycle in timeouts:
            tracker.timeout = timeouts[cycle]
        result = tracker.cycle(downstream.get(cycle), upstream.get(cycle))
        seen += [(cycle, event) for event in result.events]
    return seen


def test_nak_and_replay():
    tracker = fei.Tracker()
    for n in range(4):
        assert tracker.cycle(data_flit(n, payload=n)).events == []
    assert tracker.cycle(upstream=nak(1)).events == []
    assert tracker.allowed and tracker.replay_next == 2
    assert tracker.cycle(data_flit(2, replay=True, payload=2)).events == []
    assert tracker.running and tracker.replay_next == 3
    result = tracker.cycle(data_flit(3, replay=True, poison=True, payload=5))
    assert result.events == [(fei.EVENT_DATA_MISMATCH, 3), (fei.EVENT_POISON_MISMATCH, 3)]
    assert result.port == (fei.EVENT_DATA_MISMATCH, 3) and result.drops == 0
    assert tracker.counts[:2] == [1, 1] and tracker.replays == 2
    assert tracker.allowed and not tracker.running

    # past E, so outside the window
    assert tracker.cycle(data_flit(4, replay=True)).events == []
    assert tracker.copy[4]


def test_gap_overflow_and_window():
    tracker = fei.Tracker()
    assert tracker.cycle(data_flit(2)).events == [(fei.EVENT_SEQUENCE_GAP, 2)]
    assert not tracker.copy[0] and not tracker.copy[1] and tracker.expected == 3
    result = tracker.cycle(data_flit(3), ack(9))
    assert result.port == (fei.EVENT_OUTSIDE_WINDOW, 9) and result.drops == 0

    tracker = fei.Tracker()
    for n in range(255):
        tracker.cycle(data_flit(n))
    assert tracker.outstanding() == 255
    assert tracker.cycle(data_flit(255)).port == (fei.EVENT_WINDOW_OVERFLOW, 255)


def test_damaged_flit_hides_gap():
    tracker = fei.Tracker()
    tracker.cycle(data_flit(0))
    tracker.cycle(arrived_damaged(data_flit(1)))
    assert tracker.damaged and tracker.status == fei.STATUS_ARRIVAL_ERROR[fei.DOWNSTREAM]
    assert tracker.cycle(data_flit(2)).events == []
    assert not tracker.copy[1] and not tracker.damaged
    assert tracker.cycle(data_flit(4)).events == [(fei.EVENT_SEQUENCE_GAP, 4)]


def test_damaged_control_flit_counts_as_damaged():
    tracker = fei.Tracker()
    tracker.cycle(arrived_damaged(control_flit(fei.TYPE_IDLE, 0)))
    assert tracker.status == fei.STATUS_ARRIVAL_ERROR[fei.DOWNSTREAM]
    assert tracker.damaged


def test_nak_leaves_the_run():
    tracker = fei.Tracker()
    downstream = {n: original(n) for n in range(5)}
    downstream.update({20 + n: replayed(n) for n in range(3)})
    downstream.update({30 + n: replayed(n) for n in range(1, 5)})
    downstream[24] = replayed(3)
    seen = run_traffic(tracker, downstream, {10: nak(255), 23: nak(0)}, last=40)
    assert seen == [] and tracker.replay_next == 5 and not tracker.running


def test_timeout_and_drop():
    tracker = fei.Tracker(timeout=3)
    tracker.cycle(data_flit(0))
    tracker.cycle()
    tracker.cycle()
    result = tracker.cycle(upstream=ack(200))
    assert result.port == (fei.EVENT_OUTSIDE_WINDOW, 200)
    assert result.events[-1] == (fei.EVENT_TIMEOUT, 0) and result.drops == 1
    assert tracker.allowed and tracker.replay_next == 0


def test_two_drops_in_one_cycle():
    tracker = fei.Tracker(timeout=2)
    tracker.cycle(data_flit(0))
    tracker.cycle()
    result = tracker.cycle(data_flit(5), ack(200))
    assert [code for code, _ in result.events] == [4, 5, 6]
    assert result.port == (fei.EVENT_SEQUENCE_GAP, 5) and result.drops == 2
    assert tracker.mon_drops == 2 and tracker.status & fei.STATUS_MONITOR_DROP


def test_idle_expiry_ends_the_licence():
    tracker = fei.Tracker(timeout=2)
    tracker.cycle(data_flit(0))
    tracker.cycle(upstream=nak(0))
    assert tracker.allowed and tracker.outstanding() == 0
    assert tracker.cycle(data_flit(0, replay=True)).events == []
    assert tracker.cycle().events == []
    assert not tracker.allowed and not tracker.running
    tracker.cycle(data_flit(1))
    assert tracker.cycle(data_flit(1, replay=True)).port == (fei.EVENT_UNASKED_REPLAY, 1)


def test_ack_naming_a_restarts_timer():
    tracker = fei.Tracker(timeout=3)
    tracker.cycle(data_flit(0))
    tracker.cycle()
    assert tracker.cycle(upstream=ack(255)).events == []
    assert tracker.timer == 0 and tracker.acknowledged == 255
    assert run_traffic(tracker, last=2) == [(2, (fei.EVENT_TIMEOUT, 0))]


def test_timer_off_keeps_licence():
    tracker = fei.Tracker()
    tracker.cycle(data_flit(0))
    tracker.cycle(upstream=nak(0))
    for _ in range(1000):
        tracker.cycle()
    assert tracker.allowed and tracker.timer == 1000


def test_disabled_tracker_follows_traffic():
    tracker = fei.Tracker(enabled=False)
    assert tracker.cycle(data_flit(7)).port is None
    assert tracker.expected == 8

    tracker.cycle(upstream=nak(6))
    result = tracker.cycle(data_flit(7, replay=True, payload=1))
    assert result.events == [] and result.compared
    assert tracker.replays == 1 and tracker.counts == [0] * 8 and tracker.status == 0


def test_state_word():
    tracker = fei.Tracker()
    tracker.cycle(data_flit(0))
    tracker.cycle(data_flit(1))
    tracker.cycle(upstream=nak(255))
    tracker.cycle(data_flit(0, replay=True))
    tracker.cycle(arrived_damaged(data_flit(2)))
    assert tracker.state_word() == 2 | (255 << 8) | (1 << 16) | (7 << 24)


# cases from the protocol models

def test_case_originals_behind_a_nak():
    tracker = fei.Tracker(timeout=TIMEOUT)
    downstream = {n: original(n) for n in range(4)}
    downstream.update({21: original(4), 30: replayed(2), 31: replayed(3), 32: replayed(4),
                       33: original(5)})
    assert run_traffic(tracker, downstream, {20: nak(1)}, last=40) == []
    assert tracker.replays == 3 and tracker.expected == 6


def test_case_two_answers_to_one_rollback_point():
    tracker = fei.Tracker(timeout=TIMEOUT)
    sent = through_rule(original(0), 2, 0x01, False)
    assert fei.syndrome_of(sent) != 0
    downstream = {0: original(0), 74: replayed(0), 94: replayed(0)}
    seen = run_traffic(tracker, downstream, {69: nak(255)}, last=120)
    assert seen == [(TIMEOUT, (fei.EVENT_TIMEOUT, 0))]
    assert tracker.replays == 2


def test_case_original_on_its_way_at_expiry():
    tracker = fei.Tracker(timeout=TIMEOUT)
    downstream = {0: original(0), 68: original(1), 69: replayed(0), 70: replayed(1)}
    seen = run_traffic(tracker, downstream, {66: ack(0)}, last=80)
    assert seen == [(TIMEOUT, (fei.EVENT_TIMEOUT, 0))]
    assert tracker.replays == 1 and tracker.replay_next == 2


def test_case_ack_ends_a_replay_run():
    tracker = fei.Tracker(timeout=TIMEOUT)
    lost_ack = through_rule(ack(0), 2, 0x01, False)
    downstream = {0: original(0), 1: original(1), 70: replayed(0), 80: original(2)}
    seen = run_traffic(tracker, downstream, {10: lost_ack, 75: ack(1)}, last=90)
    assert seen == [(TIMEOUT, (fei.EVENT_TIMEOUT, 0))]
    assert tracker.expected == 3 and not tracker.running


def test_case_replay_behind_its_ack():
    tracker = fei.Tracker(timeout=TIMEOUT)
    downstream = {0: original(0), 1: original(1), 70: replayed(0), 71: replayed(1)}
    seen = run_traffic(tracker, downstream, {66: ack(0)}, last=80)
    assert seen == [(TIMEOUT, (fei.EVENT_TIMEOUT, 0))]
    assert tracker.replays == 1 and tracker.replay_next == 2


def test_case_damaged_original_and_lost_nak():
    tracker = fei.Tracker(timeout=TIMEOUT)
    lost_nak = through_rule(nak(255), 2, 0x01, False)
    downstream = {0: arrived_damaged(original(0)), TIMEOUT + 10: replayed(0)}
    seen = run_traffic(tracker, downstream, {20: lost_nak}, last=TIMEOUT + 20)

    # the timer has counted since reset, so it runs out in cycle T - 1
    assert seen == [(TIMEOUT - 1, (fei.EVENT_TIMEOUT, 0))]
    assert tracker.status == fei.STATUS_ARRIVAL_ERROR[fei.DOWNSTREAM] | (1 << fei.EVENT_TIMEOUT)
    assert tracker.memory[0] == replayed(0) and tracker.expected == 1
    assert not tracker.copy[0]


def test_case_nak_just_behind_a_damaged_original():
    tracker = fei.Tracker(timeout=TIMEOUT)
    downstream = {0: original(0), 1: arrived_damaged(original(1)), 30: replayed(1),
                  31: original(2)}
    assert run_traffic(tracker, downstream, {20: nak(0)}, last=40) == []
    assert tracker.status == fei.STATUS_ARRIVAL_ERROR[fei.DOWNSTREAM]
    assert tracker.expected == 3


def test_case_damaged_replay_then_original():
    tracker = fei.Tracker(timeout=TIMEOUT)
    downstream = {0: original(0), 1: original(1), 20: replayed(0),
                  21: arrived_damaged(replayed(1)), 22: original(2)}
    assert run_traffic(tracker, downstream, {10: nak(255)}, last=30) == []
    assert tracker.status == fei.STATUS_ARRIVAL_ERROR[fei.DOWNSTREAM]


def test_case_nak_number_moved_ahead():
    tracker = fei.Tracker(timeout=TIMEOUT)
    moved_nak = through_rule(nak(255), 2, 0xFF, True)
    assert fei.syndrome_of(moved_nak) == 0 and fei.named_sequence_of(moved_nak) == 0
    downstream = {0: arrived_damaged(original(0)), 12: original(1), 20: replayed(1)}
    seen = run_traffic(tracker, downstream, {10: moved_nak}, last=30)
    assert seen == [(10, (fei.EVENT_OUTSIDE_WINDOW, 0)), (20, (fei.EVENT_UNASKED_REPLAY, 1))]


def test_case_original_with_number_in_window():
    tracker = fei.Tracker(timeout=TIMEOUT)
    downstream = {0: original(0), 1: original(1), 2: original(2), 3: original(1, payload=9),
                  20: replayed(1, payload=9)}
    seen = run_traffic(tracker, downstream, {10: nak(0)}, last=30)
    assert seen == [(3, (fei.EVENT_SEQUENCE_GAP, 1))]
    assert tracker.expected == 3 and tracker.replays == 1
    assert all(tracker.copy[n] for n in range(3))


def test_case_overflow():
    tracker = fei.Tracker()
    downstream = {n: original(n) for n in range(256)}
    seen = run_traffic(tracker, downstream, last=255)
    assert seen == [(255, (fei.EVENT_WINDOW_OVERFLOW, 255))]
    assert tracker.expected == 255 and tracker.outstanding() == 255


def test_case_gap_clear_and_next_replay():
    tracker = fei.Tracker(timeout=TIMEOUT)
    downstream = {0: replayed(0, payload=0x58), 1: original(1), 2: replayed(0, payload=0x59)}
    seen = run_traffic(tracker, downstream, {-1: nak(255)}, last=10)
    assert seen == [(1, (fei.EVENT_SEQUENCE_GAP, 1))]
    assert tracker.replays == 0
    assert tracker.copy[0] and tracker.memory[0] == replayed(0, payload=0x59)


def test_case_flag_clear_of_damaged_original():
    tracker = fei.Tracker(timeout=TIMEOUT)
    downstream = {0: arrived_damaged(original(0)), 1: replayed(0), 2: replayed(0)}
    assert run_traffic(tracker, downstream, {-1: nak(255)}, last=10) == []
    assert tracker.status == fei.STATUS_ARRIVAL_ERROR[fei.DOWNSTREAM]
    assert tracker.replays == 0 and tracker.copy[0]


# a host 20 cycles away each way, with a timeout of 1000, sends 10 to 20 from cycle 0

def ack_across_timeout(timeout, ack_cycle):
    tracker = fei.Tracker(timeout=timeout)
    downstream = {n - 60: original(n) for n in range(10)}
    downstream.update({20 + n - 10: original(n) for n in range(10, 21)})

    # the host replays from cycle 1000 and moves on to 16 when ack 15 reaches it
    number = 10
    for cycle in range(1000, 1011):
        if cycle >= ack_cycle + 20 and number <= 15:
            number = 16
        if number <= 20:
            downstream[cycle + 20] = replayed(number)
            number += 1

    upstream = {-40: ack(9), ack_cycle: ack(15), 1060: ack(20)}
    seen = run_traffic(tracker, downstream, upstream, last=1100)
    return tracker, seen


def test_ack_across_timeout_replay():
    tracker, seen = ack_across_timeout(960, 990)
    assert seen == [(980, (fei.EVENT_TIMEOUT, 10))]
    assert tracker.replays == 5 and tracker.acknowledged == 20


def test_ack_across_timeout_replay_bounds():
    tracker, seen = ack_across_timeout(960, 981)
    assert seen == [(980, (fei.EVENT_TIMEOUT, 10))]
    tracker, seen = ack_across_timeout(41, 990)
    assert [event for _, event in seen] == [(fei.EVENT_TIMEOUT, 10)] * 23 + [(fei.EVENT_TIMEOUT, 16)]

    # at 961 the ack restarts the timer in the cycle of its expiry
    tracker, seen = ack_across_timeout(961, 981)
    assert seen == [(1021 + n - 16, (fei.EVENT_UNASKED_REPLAY, n)) for n in range(16, 21)]


# TRK_TIMEOUT written while the timer runs, with the host as above but timing out after 1500

def timeout_replay(timeout, write_cycle, written):
    tracker = fei.Tracker(timeout=timeout)
    downstream = {0: original(0), 1500: replayed(0)}
    seen = run_traffic(tracker, downstream, last=1600, timeouts={write_cycle: written})
    return tracker, seen


def test_timeout_written_below_the_count():
    tracker, seen = timeout_replay(1000, 500, 200)
    assert seen == [(cycle, (fei.EVENT_TIMEOUT, 0)) for cycle in range(500, 1600, 200)]
    assert tracker.replays == 1 and tracker.replay_next == 1 and tracker.allowed


def test_timeout_written_from_zero():
    # the count runs from the restart in cycle 0, not from the write
    tracker, seen = timeout_replay(0, 950, 1000)
    assert seen == [(1000, (fei.EVENT_TIMEOUT, 0))]
    assert tracker.replays == 1 and tracker.replay_next == 1 and tracker.allowed


def test_timer_saturates():
    tracker = fei.Tracker()
    tracker.cycle(original(0))
    tracker.timer = 0xFFFFFD
    assert run_traffic(tracker, last=4) == []
    assert tracker.timer == 0xFFFFFF

    tracker.timeout = 0xFFFFFF
    assert tracker.cycle().events == [(fei.EVENT_TIMEOUT, 0)]
    assert tracker.timer == 0


# vector files

def test_vector_files_are_current():
    with tempfile.TemporaryDirectory() as scratch:
        gen_vectors.main_into(scratch)
        for name in ("verdict_vectors.hex", "generator_vectors.hex", "crc_vectors.hex"):
            with open(os.path.join(scratch, name)) as fresh, open(os.path.join(CASES, name)) as kept:
                assert fresh.read() == kept.read(), name


def test_verdict_vectors_recomputed():
    vectors = read_vectors("verdict_vectors.hex")
    assert len(vectors) >= 400
    for value in vectors:
        mask = value & fei.FLIT_ALL
        header = (value >> 320) & 0xFFFF
        arrival = (value >> 336) & 0xFFFF
        fixup = bool((value >> 352) & 1)
        assert (value >> 353) & 0x7F == 0 and value >> 384 == 0

        incoming = fei.with_crc(header) ^ (arrival << 304)
        outgoing = fei.outgoing_flit(incoming, mask, fixup)
        syndrome = fei.syndrome_of(outgoing)
        assert (value >> 368) & 0xFFFF == syndrome

        secded = [secded_by_search(fei.beat_of(mask, b)) for b in range(4)]
        symbol = [rs_by_search(fei.pair_symbols_of(mask, k)) for k in range(2)]
        expected = fei.verdict(mask, header, syndrome, secded) \
            | (fei.verdict(mask, header, syndrome, symbol) << 2)
        assert (value >> 360) & 0xFF == expected, hex(value)


def test_generator_vectors_recomputed():
    vectors = read_vectors("generator_vectors.hex")
    for value in vectors:
        seed = value & fei.MASK32
        kind = (value >> 32) & 3
        assert (value >> 34) & ((1 << 30) - 1) == 0
        v = seed if seed else 1
        for k in range(8):
            word = (value >> (64 + 32 * k)) & fei.MASK32
            assert word == fei.random_pointers(v, kind).word(kind)
            v = step_by_list(v)


def test_crc_vectors_recomputed():
    for value in read_vectors("crc_vectors.hex"):
        bits = value & fei.CRC_COVERED_ALL
        assert (value >> 304) & 0xFFFF == crc_by_table(bits, 0xFFFF)
        assert value >> 320 == crc_by_table(bits, 0)


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, repr(error)[:300])
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
