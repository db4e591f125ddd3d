import math
from dataclasses import dataclass
from functools import lru_cache

import numpy as np

from pcc_codes import chips

BIN_MAX = 127
ACC_LIMIT = 1 << 13
MAG_LIMIT = 1 << 14
SCORE_LIMIT = 1 << 28
SUM_LIMIT = 1 << 38
Q_LIMIT = 1 << 14

THRESHOLD_RESET = 0x180
PEAK_FLOOR_RESET = 0x400

# decision rules by release: 1.4 also needs the two fold magnitudes at a code's peak within a factor of
# BALANCE of each other
RULES = ("1.3", "1.4")
BALANCE = 2

PLL_PERIOD_NS = 0.943
ADC_PERIOD_NS = 1e3 / 499.2
SYMBOL_US = 508 / 499.2


@dataclass(frozen=True)
class Geometry:
    full: bool
    fold_symbols: int

    @property
    def nb31(self):
        return 992 if self.full else 496

    @property
    def nb127(self):
        return 1016 if self.full else 508

    @property
    def d31(self):
        return self.nb31 // 31

    @property
    def d127(self):
        return self.nb127 // 127

    @property
    def frame(self):
        return self.nb127 * self.fold_symbols

    @property
    def words_per_frame(self):
        return self.frame // 2 if self.full else self.frame

    @property
    def sample_period_ns(self):
        return ADC_PERIOD_NS / 2 if self.full else ADC_PERIOD_NS

    @property
    def core_period_ns(self):
        return PLL_PERIOD_NS if self.full else ADC_PERIOD_NS

    @property
    def frame_us(self):
        return self.frame * self.sample_period_ns / 1e3

    def length(self, code):
        return 31 if code <= 8 else 127

    def spacing(self, code):
        return self.d31 if code <= 8 else self.d127

    def hypotheses(self, code):
        return self.length(code) * self.spacing(code)


# samples and ADC words

def sample_fields(value):
    i = value & 0x1F
    q = (value >> 5) & 0x1F
    return i - 32 * (i >> 4), q - 32 * (q >> 4)


def sample_value(i, q):
    return (int(i) & 0x1F) | ((int(q) & 0x1F) << 5)


def words_to_samples(words, full):
    words = np.asarray(words, dtype=np.int64)
    valid = (words >> 20) & 1
    if not valid.all():
        raise ValueError("the stream holds a word with adc_valid low")
    if full:
        fields = np.stack([words & 0x3FF, (words >> 10) & 0x3FF], axis=1).reshape(-1)
    else:
        fields = words & 0x3FF
    i = fields & 0x1F
    q = (fields >> 5) & 0x1F
    return (i - 32 * (i >> 4)).astype(np.int64), (q - 32 * (q >> 4)).astype(np.int64)


def samples_to_words(i, q, full):
    fields = (np.asarray(i, dtype=np.int64) & 0x1F) | ((np.asarray(q, dtype=np.int64) & 0x1F) << 5)
    if full:
        pairs = fields.reshape(-1, 2)
        return (1 << 20) | pairs[:, 0] | (pairs[:, 1] << 10)
    return (1 << 20) | fields


# fold

def accumulate(rows):
    total = rows[0].copy()
    for row in rows[1:]:
        total = np.clip(total + row, -BIN_MAX, BIN_MAX)
    return total


def fold_frame(i, q, frame, geometry):
    g = geometry
    n = g.frame
    assert len(i) == n and len(q) == n
    f = g.fold_symbols

    fold127 = [accumulate(np.asarray(x).reshape(f, g.nb127)) for x in (i, q)]

    # bins of the length-31 fold are counted from the restart, not from the frame
    start_bin = (frame * n) % g.nb31
    fold31 = [np.roll(accumulate(np.asarray(x[: f * g.nb31]).reshape(f, g.nb31)), start_bin) for x in (i, q)]

    return {31: tuple(fold31), 127: tuple(fold127)}


def fold_stream(i, q, frame, geometry):
    n = geometry.frame
    span = slice(frame * n, (frame + 1) * n)
    return fold_frame(i[span], q[span], frame, geometry)


def fold_words(fold_i, fold_q):
    """SRAM words of one fold: bin 4a+j in word a, I at bits 16j+7:16j and Q at 16j+15:16j+8."""
    words = []
    for a in range(len(fold_i) // 4):
        word = 0
        for j in range(4):
            pair = (int(fold_i[4 * a + j]) & 0xFF) | ((int(fold_q[4 * a + j]) & 0xFF) << 8)
            word |= pair << (16 * j)
        words.append(word)
    return words


# correlation and statistic

@lru_cache(maxsize=None)
def circulant(code):
    c = np.array(chips(code), dtype=np.int64)
    length = len(c)
    index = (np.arange(length)[:, None] + np.arange(length)[None, :]) % length
    table = c[index]
    table.setflags(write=False)
    return table


def correlate(fold, code, geometry):
    """Sums [phase, offset] of chip_c[(p + j) mod L] x fold[s + j D] for I and Q."""
    length = geometry.length(code)
    spacing = geometry.spacing(code)
    table = circulant(code).astype(float)
    grid = np.concatenate([np.asarray(part, dtype=np.int64).reshape(length, spacing) for part in fold], axis=1)

    # the float product is exact for sums this small and much faster than an integer one
    total = (table @ grid).astype(np.int64)
    assert np.abs(total).max() < ACC_LIMIT
    return tuple(np.hsplit(total, len(fold)))


def magnitude(i, q):
    a = np.abs(i)
    b = np.abs(q)
    return np.maximum(a, b) + np.minimum(a, b) // 2


@lru_cache(maxsize=None)
def hypothesis_order(code, geometry):
    """Phases and offsets in the CFAR order: quarter, offset, cell."""
    length = geometry.length(code)
    spacing = geometry.spacing(code)
    phases = []
    offsets = []
    for quarter in range(4 if length == 127 else 1):
        for offset in range(spacing):
            for cell in range(32):
                phase = 32 * quarter + cell
                if phase < length:
                    phases.append(phase)
                    offsets.append(offset)
    phases = np.array(phases)
    offsets = np.array(offsets)
    phases.setflags(write=False)
    offsets.setflags(write=False)
    return phases, offsets


@dataclass
class CodeStats:
    code: int
    peak: int
    phase: int
    offset: int
    total: int
    count: int
    q: int
    passed: bool
    balanced: bool = False


@dataclass
class SweepResult:
    codes: list
    decided: bool
    winner: CodeStats

    @property
    def result(self):
        if not self.decided:
            return 0
        w = self.winner
        return w.code | (int(w.code > 8) << 5) | (w.phase << 8) | (w.offset << 16) | (w.count << 21)

    @property
    def score(self):
        return self.winner.peak if self.decided else 0

    def fields(self):
        return (self.winner.code, self.winner.phase, self.winner.offset) if self.decided else None


def code_scores(fold_a, fold_b, code, geometry):
    a_i, a_q = correlate(fold_a, code, geometry)
    b_i, b_q = correlate(fold_b, code, geometry)
    phases, offsets = hypothesis_order(code, geometry)
    ma = magnitude(a_i, a_q)[phases, offsets]
    mb = magnitude(b_i, b_q)[phases, offsets]
    assert ma.max() < MAG_LIMIT and mb.max() < MAG_LIMIT
    return ma * mb, phases, offsets, balance(ma, mb)


def balance(ma, mb):
    return (ma <= BALANCE * mb) & (mb <= BALANCE * ma)


def cfar(scores, phases, offsets, code, threshold, peak_floor, balanced=None, rule="1.3"):
    assert rule in RULES
    assert scores.max() < SCORE_LIMIT
    best = int(np.argmax(scores))
    peak = int(scores[best])
    total = int(scores.sum())
    count = len(scores)
    assert total < SUM_LIMIT

    # peak to mean ratio in 1/16
    q = 16 * count * peak // total if total else 0
    assert q < Q_LIMIT
    passed = q > threshold and peak >= peak_floor

    # the peak tracker starts at zero with the bit clear and moves only to a higher score
    even = bool(balanced[best]) if balanced is not None and peak > 0 else False
    if rule == "1.4":
        passed = passed and even
    return CodeStats(code, peak, int(phases[best]), int(offsets[best]), total, count, q, passed, even)


def sweep(fold_a, fold_b, geometry, threshold=THRESHOLD_RESET, peak_floor=PEAK_FLOOR_RESET, rule="1.3"):
    """fold_a holds the folds of both PRFs of the older frame, fold_b those of the newer."""
    stats = []
    for code in range(1, 25):
        prf = geometry.length(code)
        scores, phases, offsets, balanced = code_scores(fold_a[prf], fold_b[prf], code, geometry)
        stats.append(cfar(scores, phases, offsets, code, threshold, peak_floor, balanced, rule))

    winner = choose(stats)
    return SweepResult(stats, winner is not None, winner)


def leader(stats):
    """Code with the highest Q, the lower index on a tie, and the highest Q of the others."""
    ranked = sorted(stats, key=lambda s: (-s.q, s.code))
    return ranked[0], max((s.q for s in ranked[1:]), default=0)


def choose(stats):
    top, q_next = leader(stats)
    if top.passed and 2 * top.q > 3 * q_next:
        return top
    return None


def sweep_pair(i, q, first, geometry, threshold=THRESHOLD_RESET, peak_floor=PEAK_FLOOR_RESET, rule="1.3"):
    fold_a = fold_stream(i, q, first, geometry)
    fold_b = fold_stream(i, q, first + 1, geometry)
    return sweep(fold_a, fold_b, geometry, threshold, peak_floor, rule)


# schedule

def tasks(lanes):
    """Each task is (L, [(code, quarter) or None for each lane])."""
    schedule = []
    for g in range(math.ceil(8 / lanes)):
        row = []
        for lane in range(lanes):
            code = 1 + lanes * g + lane
            row.append((code, 0) if code <= 8 else None)
        schedule.append((31, row))
    for g in range(math.ceil(64 / lanes)):
        row = []
        for lane in range(lanes):
            n = lanes * g + lane
            row.append((9 + n // 4, n % 4) if n < 64 else None)
        schedule.append((127, row))
    return schedule


def active_cells(length, quarter):
    if length == 31:
        return range(31)
    return range(31) if quarter == 3 else range(32)


def scheduled_hypotheses(lanes, geometry):
    tested = []
    for length, row in tasks(lanes):
        spacing = geometry.d31 if length == 31 else geometry.d127
        for offset in range(spacing):
            for slot in row:
                if slot is None:
                    continue
                code, quarter = slot
                for cell in active_cells(length, quarter):
                    tested.append((code, 32 * quarter + cell, offset))
    return tested


def sweep_cycles(lanes, full):
    g = Geometry(full, 1)
    cycles = 0
    for length, row in tasks(lanes):
        spacing = g.d31 if length == 31 else g.d127
        cycles += spacing * length
    return cycles


def sweep_cycles_formula(lanes, full):
    g = Geometry(full, 1)
    return math.ceil(8 / lanes) * g.d31 * 31 + math.ceil(64 / lanes) * g.d127 * 127


def chain_steps(lanes, task):
    """Chip seen by each active cell at each step of a pass, from the code chain rules."""
    length, row = task
    rom = {code: chips(code) for code in range(1, 25)}
    chain = []
    for slot in row:
        if slot is None:
            chain.append(None)
        else:
            code, quarter = slot
            chain.append([rom[code][(32 * quarter + k) % length] for k in range(32)])

    seen = []
    for step in range(length):
        seen.append([None if c is None else list(c) for c in chain])
        leaving = [None if c is None else c[0] for c in chain]
        for lane, slot in enumerate(row):
            if slot is None:
                continue
            code, quarter = slot
            cells = chain[lane]
            if length == 31:
                top, entry = 30, leaving[lane]
            else:
                above = row[lane + 1] if lane + 1 < len(row) else None
                top = 31
                if above is not None and above == (code, quarter + 1):
                    entry = leaving[lane + 1]
                else:
                    entry = rom[code][(32 * (quarter + 1) + step) % 127]
            cells[:top] = cells[1 : top + 1]
            cells[top] = entry
    return seen


# timing

@dataclass
class SweepTime:
    index: int
    first_frame: int
    start_us: float
    release_us: float
    result_us: float


def sweep_times(lanes, geometry, count, tail=0, start_delay=0):
    """Start, release and result of the first `count` sweeps after a restart at time 0.

    A sweep starts when its newer frame ends (plus start_delay cycles), releases its buffers
    after its passes, and has its result after the tail. The frame running at the release is
    written but has no consecutive predecessor, so the next sweep takes it and the frame after.
    """
    frame_us = geometry.frame_us
    core_us = geometry.core_period_ns / 1e3
    passes = sweep_cycles(lanes, geometry.full)
    times = []
    first = 0
    for index in range(count):
        start = (first + 2) * frame_us + start_delay * core_us
        release = start + passes * core_us
        result = release + tail * core_us
        times.append(SweepTime(index, first, start, release, result))
        first = int(release // frame_us)
    return times
