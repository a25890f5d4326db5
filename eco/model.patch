diff -ruN a/model/fei_model.py b/model/fei_model.py
--- a/model/fei_model.py
+++ b/model/fei_model.py
@@ -755,3 +755,181 @@
         self.allowed = False
         self.running = False
         return []
+
+
+# event log
+
+LOG_ENTRIES = 128
+LOG_WORDS = 4
+
+STATUS_LOG_FULL = (1 << 8, 1 << 9)
+STATUS_LOG_DROP = (1 << 10, 1 << 11)
+STATUS_LOG_FILL = (1 << 15, 1 << 16)
+
+
+def record_words(record):
+    """A log record as its four words, from a LogRecord or a sequence of words."""
+    if isinstance(record, LogRecord):
+        return tuple(record.words())
+    words = tuple(word & MASK32 for word in record)
+    if len(words) != LOG_WORDS:
+        raise ValueError("a log record has four words")
+    return words
+
+
+@dataclass
+class LogCycle:
+    """What one cycle did to the log. Records are word tuples, stored as (entry, words)."""
+    stored: list = field(default_factory=list)
+    waiting: tuple = None
+    dropped: list = field(default_factory=list)
+    lost: list = field(default_factory=list)
+    overwritten: tuple = None
+    released: int = 0
+    full_event: bool = False
+
+
+class EventLog:
+    """One direction's event log, one call of cycle() for each link cycle."""
+
+    def __init__(self, direction=DOWNSTREAM):
+        self.direction = direction
+        self.memory = [None] * LOG_ENTRIES
+        self.reset()
+
+    def reset(self):
+        """Link reset. The memory keeps its contents."""
+        self.enable = False
+        self.wrap = False
+        self.threshold = 0
+        self.next_entry = 0
+        self.held = 0
+        self.dropped = 0
+        self.overwrites = 0
+        self.buffer = None
+        self.holding = None
+        self.status = 0
+
+    # registers
+
+    @property
+    def full(self):
+        return self.held == LOG_ENTRIES
+
+    @property
+    def state(self):
+        """LOG_STATE as a read in the next cycle gives it."""
+        return self.held | (self.next_entry << 8) | (int(self.full) << 15) | (self.dropped << 16)
+
+    @property
+    def oldest(self):
+        """LOG_OLDEST as a read in the next cycle gives it."""
+        return (self.next_entry - self.held) % LOG_ENTRIES
+
+    @property
+    def control(self):
+        return int(self.enable) | (int(self.wrap) << 1) | (self.threshold << 8)
+
+    @control.setter
+    def control(self, word):
+        # the clear bit is a cycle input, see cycle()
+        self.enable = bool(word & 1)
+        self.wrap = bool(word & 2)
+        self.threshold = field_of(word, 15, 8)
+
+    def holding_word(self, word):
+        return self.holding[word]
+
+    # one link cycle
+
+    def cycle(self, record=None, read=None, clear=False, consume=0, oldest_read=False,
+              status_clear=0):
+        """record: the record presented in this cycle. read: the entry of a word-0
+        read whose access cycle this is. clear: this is the cycle of a clear.
+        consume: n when this is a consume cycle. oldest_read: this is the access
+        cycle of a LOG_OLDEST read. status_clear: the data of a STATUS write that
+        takes effect at the end of this cycle."""
+        consume &= 0xFF
+        transfers = (read is not None) + bool(clear) + bool(consume) + bool(oldest_read)
+        if transfers > 1:
+            raise ValueError("reads, clears and consumes come from one transfer at a time")
+
+        result = LogCycle()
+        fill = self.threshold != 0 and self.held >= self.threshold and not clear
+
+        incoming = None
+        if record is not None:
+            incoming = record_words(record)
+            if not self.enable:
+                result.lost.append(incoming)
+                incoming = None
+
+        if clear:
+            result.lost += [words for words in (self.buffer, incoming) if words is not None]
+            self.next_entry = 0
+            self.held = 0
+            self.dropped = 0
+            self.overwrites = 0
+            self.buffer = None
+            self.update_status(result, fill, status_clear)
+            return result
+
+        # the read goes first
+        write = None
+        if read is not None:
+            self.holding = self.memory[read % LOG_ENTRIES]
+            if incoming is not None and self.buffer is None:
+                self.buffer = incoming
+                result.waiting = incoming
+            elif incoming is not None:
+                self.drop(result, incoming)
+        elif self.buffer is not None:
+            write = self.buffer
+            self.buffer = incoming
+            result.waiting = incoming
+        else:
+            write = incoming
+
+        # Each overwrite since the mark has already taken one of the n records that
+        # software counted from there, so only n less the overwrites are released.
+        result.released = min(max(consume - self.overwrites, 0), self.held)
+
+        # Whether the record is stored depends on the records held at the start of
+        # the cycle, and the release counts only those, never the record itself.
+        kept = self.held - result.released
+        overwrite = False
+        if write is not None and self.full and not self.wrap:
+            self.drop(result, write)
+        elif write is not None:
+            overwrite = kept == LOG_ENTRIES
+            if overwrite:
+                result.overwritten = self.memory[self.next_entry]
+            self.memory[self.next_entry] = write
+            result.stored.append((self.next_entry, write))
+            result.full_event = kept == LOG_ENTRIES - 1
+            self.next_entry = (self.next_entry + 1) % LOG_ENTRIES
+            kept = min(kept + 1, LOG_ENTRIES)
+        self.held = kept
+
+        # new mark
+        if consume or oldest_read:
+            self.overwrites = int(overwrite)
+        else:
+            self.overwrites += int(overwrite)
+
+        self.update_status(result, fill, status_clear)
+        return result
+
+    def drop(self, result, words):
+        result.dropped.append(words)
+        self.dropped = min(self.dropped + 1, COUNT_MAX)
+
+    def update_status(self, result, fill, status_clear):
+        events = 0
+        if result.full_event:
+            events |= STATUS_LOG_FULL[self.direction]
+        if result.dropped:
+            events |= STATUS_LOG_DROP[self.direction]
+        if fill:
+            events |= STATUS_LOG_FILL[self.direction]
+        self.status = (self.status & ~status_clear) | events
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Self-tests of the reference model against independent computations."""
 
+import collections
 import os
 import random
 import sys
@@ -685,6 +686,810 @@
         assert value >> 320 == crc_by_table(bits, 0)
 
 
+# event log
+
+FULL = fei.STATUS_LOG_FULL[fei.DOWNSTREAM]
+DROP = fei.STATUS_LOG_DROP[fei.DOWNSTREAM]
+FILL = fei.STATUS_LOG_FILL[fei.DOWNSTREAM]
+
+
+def log_record(number):
+    """Four words that carry the record's own number in word 3, where TIME goes."""
+    return (number & 0xFF, (number << 8) & 0x0FFFFFFF, 0x1000 | (number & 0xFF), number)
+
+
+def new_log(wrap=False, threshold=0):
+    log = fei.EventLog(fei.DOWNSTREAM)
+    log.control = 1 | (int(wrap) << 1) | (threshold << 8)
+    return log
+
+
+def present(log, first, count):
+    return [log.cycle(log_record(number)) for number in range(first, first + count)]
+
+
+def held_numbers(log):
+    return [log.memory[(log.oldest + i) % 128][3] for i in range(log.held)]
+
+
+def state_fields(log):
+    """LOG_STATE decoded: records held, next entry, full, records dropped."""
+    state = log.state
+    return state & 0xFF, (state >> 8) & 0x7F, (state >> 15) & 1, state >> 16
+
+
+def numbers_of(records):
+    return [words[3] for words in records]
+
+
+def stored_numbers(result):
+    return [words[3] for _, words in result.stored]
+
+
+def read_oldest(log, record=None):
+    """A LOG_OLDEST read, which gives the log as it stands at the start of its cycle."""
+    oldest = log.oldest
+    return oldest, log.cycle(record, oldest_read=True)
+
+
+def read_entry(log, entry):
+    """A word-0 read of the entry and a word-3 read of the holding register."""
+    log.cycle(read=entry)
+    log.cycle()
+    return log.holding_word(3)
+
+
+class LogLedger:
+    """The records held, oldest first, as (serial, number), where the serial counts
+    the writes since the clear. A consume of n releases what is still held of the
+    n records from the one that was oldest at the mark."""
+
+    def __init__(self, wrap=False):
+        self.wrap = wrap
+        self.held = collections.deque()
+        self.entries = {}
+        self.waiting = None
+        self.stored = 0
+        self.mark = 0
+        self.dropped = []
+        self.released = []
+        self.overwritten = []
+
+    def numbers(self):
+        return [number for _, number in self.held]
+
+    def next_entry(self):
+        return self.stored % 128
+
+    def oldest_serial(self):
+        return self.held[0][0] if self.held else self.stored
+
+    def cycle(self, number=None, read=False, consume=0, oldest_read=False):
+        """Returns the number stored, the numbers dropped, the numbers released, the
+        number overwritten and whether the full status is set."""
+        full = len(self.held) == 128
+        if oldest_read:
+            self.mark = self.oldest_serial()
+
+        released = []
+        if consume:
+            while self.held and self.held[0][0] < self.mark + consume:
+                released.append(self.held.popleft()[1])
+            self.mark = self.oldest_serial()
+        self.released += released
+
+        dropped = []
+        write = None
+        if read:
+            if number is not None and self.waiting is None:
+                self.waiting = number
+            elif number is not None:
+                dropped.append(number)
+        elif self.waiting is not None:
+            write, self.waiting = self.waiting, number
+        else:
+            write = number
+
+        full_event = False
+        overwritten = None
+        if write is not None and full and not self.wrap:
+            dropped.append(write)
+            write = None
+        elif write is not None:
+            full_event = len(self.held) == 127
+            if len(self.held) == 128:
+                overwritten = self.held.popleft()[1]
+                self.overwritten.append(overwritten)
+            self.held.append((self.stored, write))
+            self.entries[self.next_entry()] = write
+            self.stored += 1
+        self.dropped += dropped
+        return write, dropped, released, overwritten, full_event
+
+
+def check_with_ledger(log, ledger, result, expected):
+    write, dropped, released, overwritten, full_event = expected
+    assert stored_numbers(result) == ([] if write is None else [write])
+    assert numbers_of(result.dropped) == dropped
+    assert result.released == len(released)
+    assert (None if result.overwritten is None else result.overwritten[3]) == overwritten
+    assert result.full_event == full_event
+    held, next_entry, full, count = state_fields(log)
+    assert (held, next_entry, full) == (len(ledger.held), ledger.next_entry(), int(held == 128))
+    assert count == min(len(ledger.dropped), 0xFFFF)
+    assert held_numbers(log) == ledger.numbers()
+
+
+# release 1.0 behaviour
+
+def test_log_stop_mode_without_consume():
+    log = new_log()
+    results = present(log, 0, 150)
+    assert state_fields(log) == (128, 0, 1, 22)
+    assert log.oldest == 0
+    assert [log.memory[i][3] for i in range(128)] == list(range(128))
+    assert [n for n, result in enumerate(results) if result.full_event] == [127]
+    assert [n for n, result in enumerate(results) if result.dropped] == list(range(128, 150))
+    assert log.status == FULL | DROP
+
+
+def test_log_wrap_mode_without_consume():
+    log = new_log(wrap=True)
+    results = present(log, 0, 150)
+    assert state_fields(log) == (128, 22, 1, 0)
+    assert log.oldest == 22
+    assert [log.memory[i][3] for i in range(128)] == list(range(128, 150)) + list(range(22, 128))
+    assert [n for n, result in enumerate(results) if result.full_event] == [127]
+    assert numbers_of(result.overwritten for result in results[128:]) == list(range(22))
+    assert log.status == FULL
+
+
+def test_log_release_1_0_run():
+    for wrap in (False, True):
+        rng = random.Random(12 + wrap)
+        log = new_log(wrap=wrap)
+        ledger = LogLedger(wrap)
+        quiet = 0
+        for number in range(600):
+            record = number if rng.random() < 0.7 else None
+            read = quiet >= 5 and rng.random() < 0.3
+            entry = rng.randrange(128) if read else None
+            before = log.memory[entry] if read else None
+            quiet = 0 if read else quiet + 1
+
+            expected = ledger.cycle(record, read)
+            result = log.cycle(None if record is None else log_record(record), read=entry)
+            check_with_ledger(log, ledger, result, expected)
+            if read:
+                assert log.holding == before
+            assert log.oldest == (ledger.next_entry() if log.full else 0)
+        assert ledger.overwritten if wrap else ledger.dropped
+
+
+def test_log_read_meets_record():
+    log = new_log()
+    present(log, 0, 10)
+    result = log.cycle(log_record(10), read=3)
+    assert result.waiting == log_record(10) and result.stored == []
+    assert log.holding == log_record(3) and log.held == 10
+
+    # the waiting record is written in the next cycle, and the buffer takes the one there
+    result = log.cycle(log_record(11))
+    assert result.stored == [(10, log_record(10))] and result.waiting == log_record(11)
+    assert result.dropped == [] and state_fields(log) == (11, 11, 0, 0)
+    result = log.cycle()
+    assert result.stored == [(11, log_record(11))] and log.buffer is None
+    assert log.cycle(log_record(12)).stored == [(12, log_record(12))]
+
+
+def test_record_write_timing():
+    # a record presented in cycle t carries TIME t - 7 in word 3
+    log = new_log()
+    reads = {100: 5, 103: 6}
+    delays = {}
+    dropped = []
+    for cycle in range(95, 110):
+        record = None if cycle in (105, 107, 108, 109) else log_record(cycle - 7)
+        result = log.cycle(record, read=reads.get(cycle))
+        delays.update((words[3], cycle - words[3]) for _, words in result.stored)
+        dropped += numbers_of(result.dropped)
+
+    assert delays == {88: 7, 89: 7, 90: 7, 91: 7, 92: 7, 93: 8, 94: 8, 95: 9, 97: 8, 99: 7}
+    assert dropped == [96]
+    assert state_fields(log) == (10, 10, 0, 1) and log.status == DROP
+    assert numbers_of(log.memory[:10]) == list(range(88, 96)) + [97, 99]
+
+
+def test_log_clear_and_disable():
+    log = new_log()
+    present(log, 0, 130)
+    result = log.cycle(log_record(130), clear=True)
+    assert result.lost == [log_record(130)] and result.dropped == []
+    assert log.state == 0 and log.oldest == 0
+    assert log.status == FULL | DROP
+    assert log.cycle(log_record(131)).stored == [(0, log_record(131))]
+
+    log.control = 0
+    result = log.cycle(log_record(132))
+    assert result.lost == [log_record(132)] and state_fields(log) == (1, 1, 0, 0)
+
+
+def test_clear_returns_next_entry_to_zero():
+    for wrap in (False, True):
+        log = new_log(wrap=wrap)
+        present(log, 0, 50)
+        log.cycle(read=7)
+        log.cycle(log_record(50))
+        result = log.cycle(log_record(51), clear=True)
+        assert result.lost == [log_record(51)]
+        assert log.state == 0 and log.oldest == 0 and log.buffer is None
+        assert log.cycle(log_record(52)).stored == [(0, log_record(52))]
+
+    # a clear is a mark, so overwrites before it do not count
+    log = new_log(wrap=True)
+    present(log, 0, 128)
+    read_oldest(log)
+    present(log, 128, 30)
+    log.cycle(clear=True)
+    present(log, 200, 10)
+    assert log.cycle(consume=10).released == 10 and log.held == 0
+
+
+def test_log_drop_count_saturates():
+    log = new_log()
+    present(log, 0, 128 + 65540)
+    assert state_fields(log) == (128, 0, 1, 0xFFFF)
+
+
+# release 1.1 consume
+
+def test_consume_zero_changes_nothing():
+    log = new_log()
+    present(log, 0, 20)
+    before = (log.state, log.oldest, list(log.memory))
+    result = log.cycle(consume=0)
+    assert result.released == 0
+    assert (log.state, log.oldest, list(log.memory)) == before
+
+    for wrap in (False, True):
+        plain = new_log(wrap=wrap)
+        consumed = new_log(wrap=wrap)
+        for number in range(140):
+            assert plain.cycle(log_record(number)) == consumed.cycle(log_record(number), consume=0)
+            assert (plain.state, plain.oldest, plain.status) == \
+                (consumed.state, consumed.oldest, consumed.status)
+
+
+def test_consume_above_held_releases_all():
+    log = new_log()
+    present(log, 0, 20)
+    result = log.cycle(consume=21)
+    assert result.released == 20
+    assert state_fields(log) == (0, 20, 0, 0) and log.oldest == 20
+
+    log = new_log()
+    present(log, 0, 130)
+    assert log.cycle(consume=255).released == 128
+    assert state_fields(log) == (0, 0, 0, 2) and log.oldest == 0
+    assert log.cycle(consume=1).released == 0
+
+
+def test_consume_and_record_write_in_one_cycle():
+    log = new_log()
+    present(log, 0, 10)
+    result = log.cycle(log_record(10), consume=4)
+    assert result.released == 4 and result.stored == [(10, log_record(10))]
+    assert state_fields(log) == (7, 11, 0, 0) and log.oldest == 4
+    assert held_numbers(log) == list(range(4, 11))
+
+    # a consume of everything still keeps the record of its own cycle
+    result = log.cycle(log_record(11), consume=255)
+    assert result.released == 7
+    assert held_numbers(log) == [11] and log.oldest == 11
+
+
+def test_consume_meets_buffered_record():
+    log = new_log()
+    present(log, 0, 10)
+    log.cycle(log_record(10), read=0)
+    present(log, 11, 37)
+    assert log.buffer == log_record(47) and log.held == 47
+
+    result = log.cycle(log_record(48), consume=5)
+    assert result.released == 5
+    assert result.stored == [(47, log_record(47))] and result.waiting == log_record(48)
+    assert state_fields(log) == (43, 48, 0, 0) and log.oldest == 5
+    assert held_numbers(log) == list(range(5, 48))
+
+    # a consume of everything keeps the buffered record written in its cycle
+    log.cycle(log_record(49), read=1)
+    result = log.cycle(log_record(50), consume=255)
+    assert result.released == 43 and result.stored == [(48, log_record(48))]
+    assert held_numbers(log) == [48] and log.buffer == log_record(50)
+    assert result.dropped == [] and log.dropped == 1
+    log.cycle()
+    assert held_numbers(log) == [48, 50] and log.buffer is None
+
+
+def test_consume_full_stop_mode_with_record():
+    for n in (1, 5, 127, 128, 255):
+        log = new_log()
+        present(log, 0, 128)
+        result = log.cycle(log_record(128), consume=n)
+        released = min(n, 128)
+        assert result.released == released and result.stored == []
+        assert result.dropped == [log_record(128)] and not result.full_event
+        assert state_fields(log) == (128 - released, 0, int(released == 0), 1)
+        assert log.oldest == released % 128
+
+        # the released entries take records from the next cycle on
+        result = log.cycle(log_record(129))
+        assert result.stored == [(0, log_record(129))]
+        assert result.full_event == (released == 1)
+        assert held_numbers(log) == list(range(released, 128)) + [129]
+
+
+def test_consume_full_wrap_mode_with_record():
+    for n in (0, 1, 2, 64, 127, 128, 129, 255):
+        log = new_log(wrap=True)
+        present(log, 0, 130)
+        assert read_oldest(log)[0] == 2 and log.full
+        result = log.cycle(log_record(130), consume=n)
+        assert result.released == min(n, 128)
+        assert result.stored == [(2, log_record(130))] and result.dropped == []
+        assert (result.overwritten is None) == (n != 0)
+
+        if n == 0:
+            held = 128
+            numbers = list(range(3, 131))
+        else:
+            held = max(129 - n, 1)
+            numbers = list(range(2 + n, 130)) + [130]
+        assert state_fields(log) == (held, 3, int(held == 128), 0)
+        assert held_numbers(log) == numbers
+        assert log.oldest == (3 - held) % 128
+        assert result.full_event == (n == 1)
+
+
+def test_consume_after_clear():
+    log = new_log()
+    present(log, 0, 50)
+    log.cycle(log_record(50), clear=True)
+    assert log.cycle(consume=5).released == 0
+    present(log, 100, 10)
+    result = log.cycle(consume=255)
+    assert result.released == 10
+    assert state_fields(log) == (0, 10, 0, 0) and log.oldest == 10
+
+
+def test_consume_keeps_holding_register():
+    log = new_log()
+    present(log, 0, 128)
+    log.cycle(read=0)
+    assert [log.holding_word(word) for word in range(4)] == list(log_record(0))
+    log.cycle()
+    assert log.cycle(consume=1).released == 1
+    assert log.holding == log_record(0)
+
+    # the entry takes a new record, and words 1 to 3 still give the old one
+    assert log.cycle(log_record(200)).stored == [(0, log_record(200))]
+    assert [log.holding_word(word) for word in (1, 2, 3)] == list(log_record(0)[1:])
+    log.cycle(read=0)
+    assert log.holding == log_record(200)
+
+    # in wrap mode the record of the consume cycle itself takes the entry
+    log = new_log(wrap=True)
+    present(log, 0, 130)
+    read_oldest(log)
+    log.cycle(read=2)
+    log.cycle()
+    assert log.cycle(log_record(130), consume=3).stored == [(2, log_record(130))]
+    assert log.holding == log_record(2)
+
+
+def test_oldest_after_wrap_around():
+    log = new_log()
+    present(log, 0, 100)
+    log.cycle(consume=90)
+    assert log.oldest == 90
+    present(log, 100, 60)
+    assert state_fields(log) == (70, 32, 0, 0) and log.oldest == 90
+    assert held_numbers(log) == list(range(90, 160))
+
+    log.cycle(consume=40)
+    assert log.oldest == 2 and log.memory[2][3] == 130
+    log.cycle(consume=30)
+    assert log.held == 0 and log.oldest == 32
+
+    log = new_log(wrap=True)
+    present(log, 0, 200)
+    assert read_oldest(log)[0] == 72
+    log.cycle(consume=100)
+    assert log.oldest == 44 and log.memory[44][3] == 172
+    assert held_numbers(log) == list(range(172, 200))
+
+
+# release 1.1 marks and overwrites
+
+def test_drain_wrap_mode_with_overwrites():
+    log = new_log(wrap=True)
+    present(log, 1, 100)
+    oldest, _ = read_oldest(log)
+    assert (oldest, log.state & 0xFF) == (0, 100)
+    read = [read_entry(log, entry) for entry in range(50)]
+
+    results = present(log, 101, 40)
+    assert numbers_of(result.overwritten for result in results[28:]) == list(range(1, 13))
+    assert state_fields(log) == (128, 12, 1, 0)
+    read += [read_entry(log, entry) for entry in range(50, 100)]
+    assert read == list(range(1, 101))
+
+    result = log.cycle(consume=100)
+    assert result.released == 88
+    assert state_fields(log) == (40, 12, 0, 0) and log.oldest == 100
+    assert held_numbers(log) == list(range(101, 141))
+
+
+def test_mark_at_reset():
+    log = new_log(wrap=True)
+    present(log, 0, 130)
+    assert log.cycle(consume=128).released == 126
+    assert held_numbers(log) == [128, 129]
+
+    log.reset()
+    log.control = 3
+    present(log, 300, 10)
+    assert log.cycle(consume=10).released == 10
+
+
+def test_consume_within_overwrites():
+    for n, released in ((1, 0), (12, 0), (20, 0), (21, 1), (128, 108)):
+        log = new_log(wrap=True)
+        present(log, 0, 128)
+        assert read_oldest(log)[0] == 0
+        present(log, 128, 20)
+        result = log.cycle(consume=n)
+        assert result.released == released
+        assert state_fields(log) == (128 - released, 20, int(released == 0), 0)
+        assert log.oldest == (20 + released) % 128
+
+    # the consume that released nothing is itself the mark for the next one
+    log = new_log(wrap=True)
+    present(log, 0, 128)
+    read_oldest(log)
+    present(log, 128, 20)
+    log.cycle(consume=20)
+    log.cycle()
+    assert log.cycle(consume=5).released == 5
+    assert held_numbers(log) == list(range(25, 148))
+
+    # the count of overwrites has no ceiling
+    log = new_log(wrap=True)
+    present(log, 0, 128)
+    read_oldest(log)
+    present(log, 128, 300)
+    assert log.cycle(consume=255).released == 0
+    assert log.held == 128 and log.oldest == 44
+
+
+def test_overwrite_in_oldest_read_cycle():
+    log = new_log(wrap=True)
+    present(log, 0, 128)
+    oldest, result = read_oldest(log, log_record(128))
+    assert oldest == 0 and result.overwritten == log_record(0)
+    read = [read_entry(log, (oldest + i) % 128) for i in range(128)]
+    assert read == [128] + list(range(1, 128))
+
+    # record 128 came after the mark and was read in entry 0 ahead of its turn
+    result = log.cycle(consume=128)
+    assert result.released == 127
+    assert held_numbers(log) == [128] and log.oldest == 0
+
+    # one cycle earlier the overwrite is behind the mark
+    log = new_log(wrap=True)
+    present(log, 0, 129)
+    oldest, result = read_oldest(log)
+    assert oldest == 1 and result.overwritten is None
+    read = [read_entry(log, (oldest + i) % 128) for i in range(128)]
+    assert read == list(range(1, 129))
+    assert log.cycle(consume=128).released == 128 and log.held == 0
+
+
+def test_overwrite_in_consume_cycle():
+    log = new_log(wrap=True)
+    present(log, 0, 128)
+    read_oldest(log)
+    present(log, 128, 5)
+    result = log.cycle(log_record(133), consume=5)
+    assert result.released == 0 and result.overwritten == log_record(5)
+    assert result.stored == [(5, log_record(133))] and not result.full_event
+    assert state_fields(log) == (128, 6, 1, 0)
+
+    # that overwrite counts against the next consume, which marks from record 5
+    log.cycle()
+    result = log.cycle(consume=10)
+    assert result.released == 9
+    assert held_numbers(log) == list(range(15, 134)) and log.oldest == 15
+
+
+def test_overwrites_count_after_switch_to_stop_mode():
+    for overwrites, n, released in ((0, 5, 5), (9, 5, 0), (9, 9, 0), (9, 10, 1), (20, 50, 30),
+                                    (3, 128, 125), (200, 201, 1), (300, 255, 0)):
+        log = new_log(wrap=True)
+        present(log, 0, 128 + overwrites)
+        log.control = 1
+
+        # stop mode drops without counting overwrites
+        results = present(log, 1000, 2)
+        assert all(result.dropped and result.overwritten is None for result in results)
+        result = log.cycle(consume=n)
+        assert result.released == released
+        next_entry = overwrites % 128
+        assert state_fields(log) == (128 - released, next_entry, int(released == 0), 2)
+        assert log.oldest == (next_entry + released) % 128
+
+        # the released entries take records, the rest are dropped
+        results = present(log, 2000, released + 2)
+        assert [(entry, words[3]) for result in results for entry, words in result.stored] == \
+            [((next_entry + i) % 128, 2000 + i) for i in range(released)]
+        assert numbers_of(words for result in results[released:] for words in result.dropped) == \
+            [2000 + released, 2001 + released]
+        assert state_fields(log) == (128, (next_entry + released) % 128, 1, 4)
+        assert held_numbers(log) == list(range(overwrites + released, 128 + overwrites)) + \
+            list(range(2000, 2000 + released))
+
+        # the consume was a mark
+        assert log.cycle(consume=3).released == 3
+        assert log.oldest == (next_entry + released + 3) % 128
+
+    # a LOG_OLDEST read after the switch is a mark, a consume of 0 is none
+    log = new_log(wrap=True)
+    present(log, 0, 137)
+    log.control = 1
+    assert read_oldest(log)[0] == 9
+    assert log.cycle(consume=5).released == 5
+
+    log = new_log(wrap=True)
+    present(log, 0, 137)
+    log.control = 1
+    log.cycle(consume=0)
+    assert log.cycle(consume=5).released == 0
+    assert log.cycle(consume=5).released == 5
+
+
+def test_full_status_after_release():
+    log = new_log()
+    results = present(log, 0, 128)
+    assert [n for n, result in enumerate(results) if result.full_event] == [127]
+    log.cycle(status_clear=FULL)
+    assert log.status == 0
+
+    log.cycle(consume=1)
+    assert log.cycle(log_record(128)).full_event and log.status == FULL
+    log.cycle(status_clear=FULL)
+
+    log.cycle(consume=2)
+    assert not log.cycle(log_record(129)).full_event
+    assert log.cycle(log_record(130)).full_event
+
+    # dropped in the consume cycle, so the next record fills the log
+    result = log.cycle(log_record(131), consume=1)
+    assert result.dropped and not result.full_event
+    assert log.cycle(log_record(132)).full_event
+
+    log = new_log(wrap=True)
+    present(log, 0, 130)
+    read_oldest(log)
+    assert log.cycle(log_record(130), consume=1).full_event
+    assert not log.cycle(log_record(131)).full_event
+
+
+def test_full_status_not_set_by_overwrite():
+    log = new_log(wrap=True)
+    results = present(log, 0, 300)
+    assert [n for n, result in enumerate(results) if result.full_event] == [127]
+    log.cycle(status_clear=FULL)
+    present(log, 300, 50)
+    assert not log.status & FULL
+
+    # n less the overwrites releases one, so the consume cycle's record fills the log again
+    read_oldest(log)
+    present(log, 350, 3)
+    result = log.cycle(log_record(353), consume=4)
+    assert result.released == 1 and result.overwritten is None
+    assert result.full_event and log.status == FULL
+    log.cycle(status_clear=FULL)
+
+    # released nothing, so the record overwrites
+    read_oldest(log)
+    present(log, 354, 3)
+    result = log.cycle(log_record(357), consume=3)
+    assert result.released == 0 and result.overwritten is not None
+    assert not result.full_event and not log.status & FULL
+
+
+def test_fill_threshold():
+    log = new_log(threshold=0)
+    for _ in range(140):
+        log.cycle(log_record(0))
+    assert log.full and not log.status & FILL
+
+    # set at the end of the cycle whose LOG_STATE read gives 10 held
+    log = new_log(threshold=10)
+    assert log.control == 0x0A01
+    present(log, 0, 10)
+    assert log.held == 10 and not log.status & FILL
+    log.cycle()
+    assert log.status & FILL
+    log.cycle(status_clear=FILL)
+    assert log.status & FILL
+
+    # left once a consume takes the log below the threshold
+    log.cycle(consume=1)
+    assert log.status & FILL
+    log.cycle(status_clear=FILL)
+    assert not log.status & FILL
+    log.cycle()
+    assert not log.status & FILL
+
+    log = new_log(threshold=128)
+    present(log, 0, 128)
+    assert not log.status & FILL
+    log.cycle()
+    assert log.status & FILL
+
+    for threshold in (129, 200, 255):
+        log = new_log(threshold=threshold)
+        present(log, 0, 140)
+        log.cycle()
+        assert log.full and not log.status & FILL
+
+
+def test_clear_with_threshold():
+    log = new_log()
+    present(log, 0, 100)
+    assert log.status == 0
+
+    log.control = 1 | (64 << 8)
+    log.cycle(log_record(100), clear=True)
+    assert log.state == 0 and not log.status & FILL
+    log.cycle()
+    assert not log.status & FILL
+
+    present(log, 0, 64)
+    assert not log.status & FILL
+    log.cycle()
+    assert log.status & FILL
+
+
+# random drain runs
+
+def drain_software(rng, overrun):
+    """Software draining the log, one yield for each transfer, receiving its read data.
+    With overrun it sometimes consumes more than it read."""
+    while True:
+        oldest = yield ("oldest",)
+        held = (yield ("state",)) & 0xFF
+        count = rng.choice([held, held, rng.randint(0, held)])
+        for i in range(count):
+            entry = (oldest + i) % 128
+            yield ("read", entry, i)
+            yield ("word", 3, i)
+        if overrun:
+            yield ("consume", rng.choice([count, count, count, 0, count + rng.randint(1, 3), 255]))
+        else:
+            yield ("consume", rng.choice([count, count, count, 0, rng.randint(0, count)]))
+
+
+def drain_run(wrap, seed, overrun, cycles):
+    rng = random.Random(seed)
+    threshold = 96
+    log = new_log(wrap=wrap, threshold=threshold)
+    ledger = LogLedger(wrap)
+    software = drain_software(rng, overrun)
+    transfer = next(software)
+    access = 5
+    consume_cycle = None
+    consume_count = 0
+    presented = []
+    read_by_software = set()
+    seen = collections.Counter()
+    rate = 0.0
+
+    for cycle in range(cycles):
+        if cycle % 400 == 0:
+            rate = rng.choice([0.0, 0.01, 0.03, 0.06, 0.1, 0.5, 1.0]) if cycle < cycles - 12000 else 0.0
+        number = len(presented) if rng.random() < rate else None
+        if number is not None:
+            presented.append(number)
+
+        read = None
+        oldest_read = False
+        consume = consume_count if cycle == consume_cycle else 0
+        data = None
+        if cycle == access:
+            kind = transfer[0]
+            if kind == "oldest":
+                data = log.oldest
+                oldest_read = True
+            elif kind == "state":
+                data = log.state
+            elif kind == "read":
+                read = transfer[1]
+            elif kind == "word":
+                data = log.holding_word(transfer[1])
+                read_by_software.add(data)
+                if not wrap:
+                    assert data == ledger.numbers()[transfer[2]]
+            else:
+                consume_cycle = cycle + 1
+                consume_count = transfer[1]
+
+        held_at_start = log.held
+        buffered = log.buffer is not None
+        overwrites = log.overwrites
+        releasable = held_numbers(log) if consume else []
+        expected = ledger.cycle(number, read is not None, consume, oldest_read)
+        record = None if number is None else log_record(number)
+        result = log.cycle(record, read=read, consume=consume, oldest_read=oldest_read)
+        check_with_ledger(log, ledger, result, expected)
+        released = releasable[:result.released]
+        assert released == expected[2]
+        if held_at_start >= threshold:
+            assert log.status & FILL
+        if not log.status & DROP:
+            assert not ledger.dropped
+        if wrap and not overrun:
+            assert read_by_software.issuperset(released)
+
+        # what the cycle covered
+        if consume:
+            seen["consume"] += 1
+            seen["consume above held"] += consume > held_at_start
+            seen["consume with record"] += bool(result.stored)
+            seen["consume with buffered record"] += buffered and bool(result.stored)
+            seen["consume drops buffered record"] += buffered and bool(result.dropped)
+            seen["consume of full log"] += held_at_start == 128
+            seen["consume after overwrites"] += overwrites > 0 and result.released > 0
+            seen["consume within overwrites"] += overwrites >= consume
+            seen["overwrite in consume cycle"] += result.overwritten is not None
+        if oldest_read:
+            seen["overwrite in oldest read cycle"] += result.overwritten is not None
+        if result.dropped:
+            seen["buffer drop" if read is not None else "full drop"] += 1
+        if read is not None:
+            assert log.holding == log_record(ledger.entries[read])
+            seen["read of newer record"] += log.holding[3] != ledger.numbers()[transfer[2]]
+        if cycle == access:
+            transfer = software.send(data)
+            access = cycle + rng.randint(5, 8)
+
+    assert not ledger.held and log.held == 0
+    assert sorted(ledger.released + ledger.dropped + ledger.overwritten) == presented
+    assert ledger.released == sorted(ledger.released)
+    assert log.dropped == len(ledger.dropped)
+    return ledger, seen
+
+
+def test_drain_random_stop_mode():
+    ledger, seen = drain_run(wrap=False, seed=13, overrun=True, cycles=120000)
+    assert not ledger.overwritten
+    assert all(seen[name] for name in ("consume above held", "consume with record",
+                                       "consume with buffered record",
+                                       "consume drops buffered record", "consume of full log",
+                                       "buffer drop", "full drop"))
+
+
+def test_drain_random_wrap_mode():
+    ledger, seen = drain_run(wrap=True, seed=14, overrun=False, cycles=120000)
+    assert ledger.overwritten and ledger.released
+    assert all(seen[name] for name in ("consume with record", "consume with buffered record",
+                                       "consume of full log", "consume after overwrites",
+                                       "consume within overwrites", "overwrite in consume cycle",
+                                       "overwrite in oldest read cycle", "read of newer record",
+                                       "buffer drop"))
+
+
 def main():
     tests = [(name, item) for name, item in sorted(globals().items())
              if name.startswith("test_") and callable(item)]
