import numpy as np
import pytest

from pcc_codes import CODE_TEXT, chips
from pcc_model import (CodeStats, Geometry, active_cells, balance, cfar, chain_steps, choose, correlate, fold_frame,
                       fold_words, hypothesis_order, leader, magnitude, samples_to_words, scheduled_hypotheses, sweep,
                       sweep_cycles, sweep_cycles_formula, sweep_pair, sweep_times, tasks, words_to_samples)
from pcc_signal import noise, preamble, quantize, rotate

FULL = Geometry(True, 1)
LISTEN = Geometry(False, 1)


def periodic_autocorrelation(c):
    c = np.array(c)
    return [int(np.dot(c, np.roll(c, k))) for k in range(len(c))]


def code_is_perfect(c, nonzero):
    a = periodic_autocorrelation(c)
    return a[0] == nonzero and all(v == 0 for v in a[1:]) and np.count_nonzero(c) == nonzero


def silent(geometry, frames=2):
    n = frames * geometry.frame
    return np.zeros(n, dtype=np.int64), np.zeros(n, dtype=np.int64)


def clean_preamble(geometry, code, phase, offset, amplitude, frames=2):
    """Single-sample pulses on I only, so the sums can be worked out by hand."""
    n = frames * geometry.frame
    length = geometry.length(code)
    spacing = geometry.spacing(code)
    c = chips(code)
    i = np.zeros(n, dtype=np.int64)
    for m in range((n - offset + spacing - 1) // spacing):
        i[offset + m * spacing] = amplitude * c[(m + phase) % length]
    return i, np.zeros(n, dtype=np.int64)


# codes

def test_code_table():
    assert sorted(CODE_TEXT) == list(range(1, 25))
    for index in range(1, 25):
        assert set(CODE_TEXT[index]) <= set("+-0")
        assert len(chips(index)) == (31 if index <= 8 else 127)


@pytest.mark.parametrize("index", range(1, 25))
def test_code_is_perfect(index):
    assert code_is_perfect(chips(index), 16 if index <= 8 else 64)


def test_perfect_check_rejects_a_changed_chip():
    c = chips(9)
    c[3] = -c[3]
    assert not code_is_perfect(c, 64)
    c = chips(2)
    c[c.index(0)] = 1
    assert not code_is_perfect(c, 16)


# schedule

@pytest.mark.parametrize("lanes,full,cycles", [
    (3, True, 25328), (3, False, 12664),
    (4, True, 18240), (4, False, 9120),
    (5, True, 15192), (5, False, 7596),
])
def test_sweep_cycles(lanes, full, cycles):
    assert sweep_cycles(lanes, full) == cycles
    assert sweep_cycles_formula(lanes, full) == cycles


@pytest.mark.parametrize("lanes,full,scaled", [
    (3, True, 18996), (3, False, 9498), (5, True, 18990), (5, False, 9495),
])
def test_sweep_cycles_scaled_to_128(lanes, full, scaled):
    assert sweep_cycles(lanes, full) * lanes // 4 == scaled


@pytest.mark.parametrize("lanes", [3, 4, 5])
@pytest.mark.parametrize("geometry", [FULL, LISTEN])
def test_hypotheses_per_code(lanes, geometry):
    tested = scheduled_hypotheses(lanes, geometry)
    assert len(tested) == len(set(tested))
    for code in range(1, 25):
        mine = {(p, s) for c, p, s in tested if c == code}
        assert len(mine) == geometry.hypotheses(code)
        assert mine == {(p, s) for p in range(geometry.length(code)) for s in range(geometry.spacing(code))}
        phases, offsets = hypothesis_order(code, geometry)
        assert len(phases) == geometry.hypotheses(code)
        assert set(zip(phases.tolist(), offsets.tolist())) == mine


def test_hypothesis_counts():
    assert [FULL.hypotheses(c) for c in (1, 9)] == [992, 1016]
    assert [LISTEN.hypotheses(c) for c in (1, 9)] == [496, 508]


def test_idle_cells():
    assert list(active_cells(31, 0)) == list(range(31))
    assert list(active_cells(127, 2)) == list(range(32))
    assert list(active_cells(127, 3)) == list(range(31))
    assert tasks(3)[2][1] == [(7, 0), (8, 0), None]
    assert tasks(5)[-1][1] == [(24, 0), (24, 1), (24, 2), (24, 3), None]


def test_cfar_order_is_quarter_offset_cell():
    phases, offsets = hypothesis_order(10, FULL)
    assert list(phases[:33]) == list(range(32)) + [0]
    assert list(offsets[:33]) == [0] * 32 + [1]
    assert phases[8 * 32] == 32 and offsets[8 * 32] == 0
    assert phases[-1] == 126 and offsets[-1] == 7


@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_code_chain_rules(lanes):
    for task in tasks(lanes):
        length, row = task
        for step, cells in enumerate(chain_steps(lanes, task)):
            for lane, slot in enumerate(row):
                if slot is None:
                    continue
                code, quarter = slot
                for cell in active_cells(length, quarter):
                    assert cells[lane][cell] == chips(code)[(32 * quarter + cell + step) % length]


def test_feed_streams_per_task():
    for lanes in (3, 4, 5):
        for length, row in tasks(lanes):
            if length == 127:
                assert len({slot[0] for slot in row if slot}) <= 2


# samples and words

def test_word_packing():
    i = np.array([1, -1, -16, 15])
    q = np.array([-2, 3, 0, -16])
    assert list(samples_to_words(i, q, True)) == [0x100000 | 0x01 | 0x1E << 5 | (0x1F | 0x03 << 5) << 10,
                                                  0x100000 | 0x10 | (0x0F | 0x10 << 5) << 10]
    assert samples_to_words(i, q, False)[0] == 0x100000 | 0x01 | 0x1E << 5
    for full in (True, False):
        back_i, back_q = words_to_samples(samples_to_words(i, q, full), full)
        assert list(back_i) == list(i) and list(back_q) == list(q)


def test_listen_ignores_upper_sample():
    words = np.array([0x100000 | 0x3FF << 10 | 0x021])
    i, q = words_to_samples(words, False)
    assert (list(i), list(q)) == ([1], [1])


def test_sram_word_layout():
    fold_i = np.array([1, -1, 127, -127, 0, 0, 0, 5])
    fold_q = np.array([2, -2, 0, 0, 0, 0, 0, -5])
    words = fold_words(fold_i, fold_q)
    assert words[0] == 0x01 | 0x02 << 8 | 0xFF << 16 | 0xFE << 24 | 0x7F << 32 | 0x81 << 48
    assert words[1] == 0x05 << 48 | 0xFB << 56
    assert len(fold_words(np.zeros(1016), np.zeros(1016))) == 254


# fold

def test_fold_single_symbol():
    i = np.arange(FULL.frame) % 7
    q = -(np.arange(FULL.frame) % 5)
    folds = fold_frame(i, q, 0, FULL)
    assert list(folds[127][0]) == list(i)
    assert list(folds[31][0]) == list(i[:992])
    assert list(folds[31][1]) == list(q[:992])


def test_fold31_ignores_the_end_of_the_frame():
    i = np.zeros(LISTEN.frame, dtype=np.int64)
    i[496:] = 9
    folds = fold_frame(i, i, 0, LISTEN)
    assert not folds[31][0].any()
    assert folds[127][0][:12].tolist() == [0] * 12


def test_fold31_bins_count_from_the_restart():
    n = 4 * FULL.frame
    t = np.arange(n)
    i = (t % 992) % 13 - 6
    for frame in range(4):
        folds = fold_frame(i[frame * 1016:(frame + 1) * 1016], i[frame * 1016:(frame + 1) * 1016], frame, FULL)
        assert list(folds[31][0]) == [b % 13 - 6 for b in range(992)]
    folds = fold_frame(i[1016:2032], i[1016:2032], 1, FULL)
    assert folds[31][0][24] == i[1016]


def test_fold_saturates_symmetrically():
    g = Geometry(False, 8)
    low = np.full(g.frame, -16, dtype=np.int64)
    high = np.full(g.frame, 15, dtype=np.int64)
    folds = fold_frame(low, high, 0, g)
    assert set(folds[127][0].tolist()) == {-127}
    assert set(folds[127][1].tolist()) == {120}
    assert set(folds[31][0].tolist()) == {-127}
    seven = fold_frame(low[: 7 * 508], high[: 7 * 508], 0, Geometry(False, 7))
    assert set(seven[127][0].tolist()) == {-112}


def test_fold_adds_every_symbol():
    g = Geometry(True, 3)
    i = np.zeros(g.frame, dtype=np.int64)
    i[[5, 1016 + 5, 2032 + 5]] = [3, 4, -2]
    i[[7, 992 + 7, 1984 + 7]] = [1, 1, 1]
    folds = fold_frame(i, np.zeros_like(i), 0, g)
    assert folds[127][0][5] == 5
    assert (folds[31][0][5], folds[31][0][29], folds[31][0][53]) == (3, 4, -2)
    assert folds[31][0][7] == 3


# statistic and cfar

def test_magnitude():
    i = np.array([3, -7, 1, 0, -8128, 5])
    q = np.array([4, 2, 1, -9, -8128, 0])
    assert magnitude(i, q).tolist() == [5, 8, 1, 9, 12192, 5]


def test_cfar_strictly_greater_and_pass_rule():
    phases = np.arange(4)
    offsets = np.zeros(4, dtype=int)
    scores = np.array([3, 7, 7, 1])
    s = cfar(scores, phases, offsets, 1, threshold=23, peak_floor=7)
    assert (s.peak, s.phase, s.total, s.count, s.q) == (7, 1, 18, 4, 24)
    assert s.passed
    assert not cfar(scores, phases, offsets, 1, threshold=0, peak_floor=8).passed

    # Q floors 24.9 to 24, so THRESHOLD 24 fails although 16 x H x peak exceeds 24 x sum
    assert not cfar(scores, phases, offsets, 1, threshold=24, peak_floor=0).passed

    single = cfar(np.array([9, 0, 0, 0]), phases, offsets, 1, threshold=63, peak_floor=0)
    assert single.q == 64 and single.passed
    assert not cfar(np.array([9, 0, 0, 0]), phases, offsets, 1, threshold=64, peak_floor=0).passed


def test_cfar_zero_sum_gives_zero_q():
    s = cfar(np.zeros(4, dtype=int), np.arange(4), np.zeros(4, dtype=int), 1, threshold=0, peak_floor=0)
    assert (s.peak, s.total, s.q, s.passed) == (0, 0, 0, False)


def test_cfar_q_reaches_16_h():
    phases, offsets = hypothesis_order(9, FULL)
    scores = np.zeros(len(phases), dtype=np.int64)
    scores[-1] = 12192 ** 2
    s = cfar(scores, phases, offsets, 9, threshold=4095, peak_floor=0)
    assert s.q == 16 * 1016 and s.q < 1 << 14 and s.passed


def stats(code, q, passed=True):
    return CodeStats(code, 100, 0, 0, 1, 1, q, passed)


def others(q):
    return [stats(code, q, False) for code in range(13, 25)]


def test_choose_highest_q_not_highest_peak():
    strong = CodeStats(5, 9000, 0, 0, 1, 1, 300, True)
    sharp = CodeStats(11, 400, 0, 0, 1, 1, 700, True)
    assert choose([strong, sharp] + others(0)) is sharp


def test_choose_tie_takes_the_lower_code_and_decides_nothing():
    low, high = stats(2, 500), stats(7, 500)
    top, q_next = leader([high, low] + others(10))
    assert top is low and q_next == 500
    assert choose([high, low] + others(10)) is None


def test_choose_needs_the_top_code_to_pass():
    failing = stats(3, 900, passed=False)
    assert choose([failing, stats(4, 100)] + others(0)) is None
    assert choose([stats(3, 900), stats(4, 100)] + others(0)).code == 3


@pytest.mark.parametrize("q_next,decided", [(199, True), (200, False), (201, False)])
def test_choose_margin(q_next, decided):
    top = stats(6, 300)
    chosen = choose([stats(9, q_next, False), top] + others(q_next // 2))
    assert (chosen is top) == decided


def test_choose_margin_counts_codes_that_fail():
    top = stats(6, 300)
    assert choose([top, stats(20, 250, passed=False)]) is None
    assert choose([top] + [stats(code, 0, False) for code in range(7, 25)]) is top


# sweeps on hand-checkable inputs

def test_silent_input_passes_nothing():
    for g in (FULL, LISTEN, Geometry(True, 8)):
        i, q = silent(g)
        r = sweep_pair(i, q, 0, g, threshold=0, peak_floor=0)
        assert not r.decided and r.result == 0 and r.score == 0
        assert all(s.peak == 0 and s.total == 0 for s in r.codes)


def test_pulse_in_one_frame_gives_zero_scores():
    i, q = silent(FULL)
    i[100] = 15
    r = sweep_pair(i, q, 0, FULL, threshold=0, peak_floor=0)
    assert not r.decided and all(s.peak == 0 for s in r.codes)


def test_single_pulse_length127():
    i, q = silent(FULL)
    i[[40, 1016 + 40]] = 15
    for s in sweep_pair(i, q, 0, FULL, 0, 0).codes:
        expected = (0, 0, 0) if s.code <= 8 else (225, 225 * 64, 254)
        assert (s.peak, s.total, s.q) == expected

    for threshold, floor, passed in ((254, 0, False), (253, 225, True), (253, 226, False)):
        r = sweep_pair(i, q, 0, FULL, threshold, floor)
        assert [s.passed for s in r.codes[8:]] == [passed] * 16

    # a pulse correlates alike with every code of its PRF, so the tie leaves no margin
    r = sweep_pair(i, q, 0, FULL, 253, 0)
    c9 = chips(9)
    first_phase = min(p for p in range(127) if c9[(p + 5) % 127])
    top, q_next = leader(r.codes)
    assert (top.code, top.phase, top.offset, top.peak, q_next) == (9, first_phase, 0, 225, 254)
    assert not r.decided


def test_single_pulse_length31():
    i, q = silent(FULL)
    i[[40, 992 + 40]] = 15
    c1 = chips(1)
    first_phase = min(p for p in range(31) if c1[(p + 1) % 31])
    r = sweep_pair(i, q, 0, FULL, 256, 1)
    for s in r.codes[:8]:
        assert (s.peak, s.total, s.q, s.passed) == (225, 225 * 16, 992, True)
    top, q_next = leader(r.codes)
    assert (top.code, top.phase, top.offset, top.peak, q_next) == (1, first_phase, 8, 225, 992)
    assert not r.decided
    assert not any(s.passed for s in sweep_pair(i, q, 0, FULL).codes)


def preamble_and_pulse(geometry, code, phase, offset, amplitude, pulse):
    """Clean preamble plus a pulse of 15 at another offset in the same bin of both folds.

    Only the pulse adds to the sum of the code sent, so Q = 16 H P / (P + N x 225) with
    P = (N x amplitude)^2 and N the number of nonzero chips.
    """
    i, q = clean_preamble(geometry, code, phase, offset, amplitude)
    symbol = geometry.nb31 if code <= 8 else geometry.nb127
    assert (pulse - offset) % geometry.spacing(code)
    i[[pulse, pulse + symbol]] += 15
    nonzero = 16 if code <= 8 else 64
    peak = (nonzero * amplitude) ** 2
    return i, q, peak, 16 * geometry.hypotheses(code) * peak // (peak + nonzero * 225)


@pytest.mark.parametrize("geometry,code,phase,offset,amplitude,expected", [
    (FULL, 13, 50, 3, 1, 3599), (LISTEN, 13, 50, 3, 1, 1799), (FULL, 4, 7, 21, 2, 3514),
])
def test_decision_at_the_q_boundary(geometry, code, phase, offset, amplitude, expected):
    i, q, peak, q_sent = preamble_and_pulse(geometry, code, phase, offset, amplitude, 40)
    assert q_sent == expected
    r = sweep_pair(i, q, 0, geometry, 0, 0)
    top, q_next = leader(r.codes)
    assert (top.code, top.phase, top.offset, top.peak, top.q) == (code, phase, offset, peak, q_sent)
    assert 2 * q_sent > 3 * q_next
    for threshold, floor, decided in ((q_sent - 1, peak, True), (q_sent, 0, False), (q_sent - 1, peak + 1, False)):
        r = sweep_pair(i, q, 0, geometry, threshold, floor)
        assert r.decided == decided
        if decided:
            assert r.fields() == (code, phase, offset)


def test_passing_code_without_margin_decides_nothing():
    i, q, peak, q_sent = preamble_and_pulse(FULL, 4, 7, 21, 1, 40)
    r = sweep_pair(i, q, 0, FULL)
    top, q_next = leader(r.codes)
    assert (top.code, top.q, top.passed) == (4, q_sent, False)
    r = sweep_pair(i, q, 0, FULL, 256, 0)
    top, q_next = leader(r.codes)
    assert (top.code, top.q, top.passed) == (4, 1053, True)
    assert 2 * top.q <= 3 * q_next and not r.decided


@pytest.mark.parametrize("geometry", [FULL, LISTEN, Geometry(True, 2), Geometry(False, 5)])
@pytest.mark.parametrize("code,phase,offset", [(1, 0, 0), (3, 5, 7), (8, 30, 15), (9, 0, 3), (16, 77, 1),
                                               (24, 126, 3)])
def test_known_code_phase_offset(geometry, code, phase, offset):
    offset %= geometry.spacing(code)
    amplitude = 5
    i, q = clean_preamble(geometry, code, phase, offset, amplitude, frames=3)
    nonzero = 16 if code <= 8 else 64
    peak = (nonzero * min(127, amplitude * geometry.fold_symbols)) ** 2
    for first in (0, 1):
        r = sweep_pair(i, q, first, geometry)
        assert r.decided
        assert (r.winner.code, r.winner.phase, r.winner.offset, r.winner.peak) == (code, phase, offset, peak)
        assert r.result == code | (code > 8) << 5 | phase << 8 | offset << 16 | geometry.hypotheses(code) << 21
        assert r.score == peak


def test_correlation_sum_by_hand():
    g = LISTEN
    fold_i = np.zeros(g.nb127, dtype=np.int64)
    fold_i[2 + 4 * 10] = 7
    a_i, a_q = correlate((fold_i, np.zeros_like(fold_i)), 9, g)
    c = chips(9)
    for p in range(127):
        assert a_i[p, 2] == 7 * c[(p + 10) % 127]
    assert not a_i[:, [0, 1, 3]].any() and not a_q.any()


def test_widest_sums():
    g = LISTEN
    c = np.array(chips(10))
    grid = np.repeat(127 * c[:, None], 4, axis=1).reshape(-1)
    fold = (grid, -grid)
    a_i, a_q = correlate(fold, 10, g)
    assert (a_i[0, 0], a_q[0, 0]) == (8128, -8128)
    r = sweep(fold_of(fold), fold_of(fold), g, 0, 0)
    assert r.codes[9].peak == 12192 ** 2
    assert r.codes[9].peak < 1 << 28 and r.codes[9].total < 1 << 38


def fold_of(fold127):
    return {31: (np.zeros(496, dtype=np.int64), np.zeros(496, dtype=np.int64)), 127: fold127}


# signal model and reset values

def noisy_preamble(geometry, rng, code, amplitude):
    n = 2 * geometry.frame
    phase = int(rng.integers(geometry.length(code)))
    offset = int(rng.integers(geometry.spacing(code)))
    x = rotate(preamble(n, geometry, code, phase, offset, amplitude), geometry, rng.uniform(0, 2 * np.pi))
    i, q = quantize(x + noise(rng, n, 1.0))
    return i, q, (code, phase, offset)


@pytest.mark.parametrize("geometry", [FULL, LISTEN])
def test_preamble_at_amplitude_8_decides(geometry):
    rng = np.random.default_rng(11)
    for code in range(1, 25):
        i, q, truth = noisy_preamble(geometry, rng, code, 8)
        r = sweep_pair(i, q, 0, geometry)
        assert r.decided and r.fields() == truth


@pytest.mark.parametrize("geometry", [FULL, LISTEN])
def test_noise_alone_never_decides(geometry):
    rng = np.random.default_rng(12)
    for _ in range(100):
        i, q = quantize(noise(rng, 2 * geometry.frame, 1.0))
        assert not sweep_pair(i, q, 0, geometry).decided


def test_carrier_offset_40ppm_decides():
    rng = np.random.default_rng(13)
    n = 2 * FULL.frame
    for code in (3, 10):
        x = rotate(preamble(n, FULL, code, 7, 1, 8), FULL, 0.3, 40e-6 * 7987.2e6)
        i, q = quantize(x + noise(rng, n, 1.0))
        r = sweep_pair(i, q, 0, FULL)
        assert r.decided and r.fields() == (code, 7, 1)


def test_strong_length31_preamble_never_decides_as_length127():
    rng = np.random.default_rng(14)
    n = 2 * FULL.frame
    wrong = []
    for start in range(0, n, 64):
        x = rotate(preamble(n, FULL, 2, 20, 30, 15, start), FULL, rng.uniform(0, 2 * np.pi))
        i, q = quantize(x + noise(rng, n, 1.0))
        r = sweep_pair(i, q, 0, FULL)
        if r.decided and r.winner.code > 8:
            wrong.append((start, r.fields()))
    assert not wrong, f"decided as a length-127 code for starts {wrong}"


def test_partial_preamble_never_decides_a_wrong_code():
    rng = np.random.default_rng(15)
    n = 2 * FULL.frame
    wrong = []
    for start in range(0, n, 64):
        x = rotate(preamble(n, FULL, 12, 40, 2, 8, start), FULL, rng.uniform(0, 2 * np.pi))
        i, q = quantize(x + noise(rng, n, 1.0))
        r = sweep_pair(i, q, 0, FULL)
        if r.decided and r.fields() != (12, 40, 2):
            wrong.append((start, r.fields()))
    assert not wrong, f"wrong decisions for starts {wrong}"


# timing

def test_sweep_times():
    t = sweep_times(4, FULL, 3)
    assert t[0].first_frame == 0
    assert t[0].release_us == pytest.approx(2 * 1016 / 998.4 + 18240 * 0.943e-3)
    assert t[1].first_frame == 18 and t[2].first_frame == 36
    t = sweep_times(4, LISTEN, 2, tail=100)
    assert t[0].result_us == pytest.approx(2 * 508 / 499.2 + 9220 / 499.2)
    assert t[1].first_frame == 19


# balance rule of release 1.4

def two_frame_preamble(geometry, code, phase, offset, amplitude_a, amplitude_b, bump=0):
    """Clean preamble at one amplitude in frame 0 and another in frame 1; bump adds to one chip of frame 0."""
    i, q = clean_preamble(geometry, code, phase, offset, 1)
    n = geometry.frame
    i[:n] *= amplitude_a
    i[n:] *= amplitude_b
    first = np.flatnonzero(i[:n])[0]
    i[first] += bump * np.sign(i[first])
    return i, q


def test_balance_bit_is_taken_at_the_first_peak():
    phases = np.arange(5)
    offsets = np.zeros(5, dtype=int)
    scores = np.array([2, 9, 4, 9, 1])
    for balanced in ([False, True, False, False, False], [True, False, True, True, True]):
        s = cfar(scores, phases, offsets, 1, 0, 0, np.array(balanced), rule="1.4")
        assert (s.phase, s.balanced, s.passed) == (1, balanced[1], balanced[1])


def test_balance_bit_is_clear_without_a_peak():
    phases = np.arange(4)
    offsets = np.zeros(4, dtype=int)
    zeros = np.zeros(4, dtype=np.int64)
    assert balance(zeros, zeros).all()
    for rule in ("1.3", "1.4"):
        s = cfar(zeros, phases, offsets, 1, 0, 0, balance(zeros, zeros), rule)
        assert (s.peak, s.balanced, s.passed) == (0, False, False)


def test_balance_rule_boundary():
    m = np.array([1, 7, 500, 6096])
    assert balance(2 * m, m).all() and balance(m, 2 * m).all()
    assert not balance(2 * m + 1, m).any() and not balance(m, 2 * m + 1).any()
    assert balance(np.array([0]), np.array([0])).all()
    assert not balance(np.array([1]), np.array([0])).any()


def test_unbalanced_code_passes_only_under_release_1_3():
    phases = np.arange(4)
    offsets = np.zeros(4, dtype=int)
    scores = np.array([3, 7, 7, 1])
    balanced = np.array([True, False, True, True])
    old = cfar(scores, phases, offsets, 1, 23, 7, balanced, "1.3")
    new = cfar(scores, phases, offsets, 1, 23, 7, balanced, "1.4")
    assert (old.q, old.passed, old.balanced) == (24, True, False)
    assert (new.q, new.passed, new.balanced) == (24, False, False)


@pytest.mark.parametrize("geometry", [FULL, LISTEN])
@pytest.mark.parametrize("amplitude_a,amplitude_b,bump,balanced", [
    (10, 5, 0, True), (10, 5, 1, False), (5, 15, 0, False), (4, 8, 0, True), (3, 9, 0, False),
])
def test_fold_magnitudes_at_the_peak_decide_the_balance(geometry, amplitude_a, amplitude_b, bump, balanced):
    code, phase, offset = 13, 50, 3
    i, q = two_frame_preamble(geometry, code, phase, offset, amplitude_a, amplitude_b, bump)
    old = sweep_pair(i, q, 0, geometry, rule="1.3")
    new = sweep_pair(i, q, 0, geometry, rule="1.4")
    peak = 64 ** 2 * amplitude_b * amplitude_a + 64 * amplitude_b * bump
    assert old.fields() == (code, phase, offset) and old.winner.peak == peak
    assert old.winner.balanced == balanced
    assert new.decided == balanced
    if balanced:
        assert new.result == old.result and new.score == old.score


@pytest.mark.parametrize("geometry", [FULL, LISTEN])
def test_stationary_preambles_decide_alike_under_both_rules(geometry):
    rng = np.random.default_rng(11)
    for amplitude in (8, 3, 2):
        for code in range(1, 25):
            i, q, truth = noisy_preamble(geometry, rng, code, amplitude)
            old = sweep_pair(i, q, 0, geometry, rule="1.3")
            new = sweep_pair(i, q, 0, geometry, rule="1.4")
            assert (new.result, new.score) == (old.result, old.score), (amplitude, code)
            if amplitude == 8:
                assert new.decided and new.fields() == truth


@pytest.mark.parametrize("geometry", [FULL, LISTEN])
def test_noise_alone_never_decides_under_release_1_4(geometry):
    rng = np.random.default_rng(16)
    for _ in range(100):
        i, q = quantize(noise(rng, 2 * geometry.frame, 1.0))
        assert not sweep_pair(i, q, 0, geometry, rule="1.4").decided


def test_partial_preamble_decides_no_wrong_code_under_release_1_4():
    rng = np.random.default_rng(15)
    n = 2 * FULL.frame
    wrong = {"1.3": [], "1.4": []}
    for code, phase, offset in ((12, 40, 2), (2, 20, 30)):
        for start in range(0, n, 16):
            x = rotate(preamble(n, FULL, code, phase, offset, 15, start), FULL, rng.uniform(0, 2 * np.pi))
            i, q = quantize(x + noise(rng, n, 1.0))
            old = sweep_pair(i, q, 0, FULL, rule="1.3")
            new = sweep_pair(i, q, 0, FULL, rule="1.4")
            assert not new.decided or new.result == old.result
            for rule, r in (("1.3", old), ("1.4", new)):
                if r.decided and r.fields() != (code, phase, offset):
                    wrong[rule].append((code, start, r.fields()))
    assert not wrong["1.4"], f"wrong decisions for codes and starts {wrong['1.4']}"
    assert wrong["1.3"], "the draws hold no wrong decision under release 1.3"
