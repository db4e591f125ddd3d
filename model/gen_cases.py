#!/usr/bin/env python3
import argparse
import zlib
import math
import os
import textwrap
from dataclasses import dataclass, field

import numpy as np

from pcc_model import (BALANCE, PEAK_FLOOR_RESET, RULES, SYMBOL_US, THRESHOLD_RESET, Geometry, fold_frame, leader,
                       samples_to_words, sweep, sweep_pair, sweep_times, words_to_samples)
from pcc_signal import noise, preamble, quantize, rotate

SEED = 1
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CHANNEL9_HZ = 7987.2e6
LATENCY_FRAMES = 64


@dataclass
class Case:
    name: str
    full: bool
    summary: str
    fold_symbols: int = 1
    frames: int = 2
    code: int = 0
    phase: int = 0
    offset: int = 0
    amplitude: float = 8.0
    sigma: float = 1.0
    start: int = 0
    ppm: float = 0.0
    threshold: int = THRESHOLD_RESET
    peak_floor: int = PEAK_FLOOR_RESET
    stationary: bool = True
    latency: bool = False
    outcome: dict = field(default_factory=dict)

    @property
    def geometry(self):
        return Geometry(self.full, self.fold_symbols)


def case_list(rule="1.3"):
    nf = 1016
    cases = [
        Case("full_code03", True, "length-31 code", frames=124, code=3, phase=5, offset=7),
        Case("full_code06", True, "length-31 code", frames=124, code=6, phase=29, offset=22),
        Case("full_code09", True, "length-127 code", code=9, phase=100, offset=3),
        Case("full_code20", True, "length-127 code, last phase", code=20, phase=126, offset=7),
        Case("listen_code07", False, "length-31 code", frames=124, code=7, phase=17, offset=13),
        Case("listen_code15", False, "length-127 code", code=15, phase=64, offset=2),
        Case("full_fold3_code17", True, "length-127 code, FOLD_SYMBOLS 3", fold_symbols=3, code=17, phase=77, offset=4),
        Case("listen_fold8_code05", False, "length-31 code at full scale, bins saturate", fold_symbols=8, code=5,
             phase=11, offset=9, amplitude=20.0),
        Case("listen_fold8_code04", False, "length-31 code in the last bin of each word, low bins saturate",
             fold_symbols=8, code=4, phase=11, offset=3, amplitude=16.0),
        Case("full_silent", True, "zeros with adc_valid high", amplitude=0.0, sigma=0.0),
        Case("listen_silent", False, "zeros with adc_valid high", amplitude=0.0, sigma=0.0),
        Case("full_noise", True, "noise only", amplitude=0.0),
        Case("listen_noise", False, "noise only", amplitude=0.0),
        Case("full_noise_low_threshold", True, "noise only, THRESHOLD 5.0 and PEAK_FLOOR 0", amplitude=0.0,
             threshold=0x050, peak_floor=0),
        Case("full_cfo40_code10", True, "length-127 code, 40 ppm carrier offset on channel 9", code=10, phase=58,
             offset=6, ppm=40.0),
        Case("full_arrive_q1", True, "length-127 code arriving a quarter into frame 0", code=12, phase=40,
             offset=2, start=nf // 4, stationary=False, latency=True),
        Case("full_arrive_half", True, "length-127 code arriving half-way into frame 0", code=12, phase=40,
             offset=2, start=nf // 2, stationary=False, latency=True),
        Case("full_arrive_frame1", True, "length-127 code arriving at the start of frame 1", code=12, phase=40,
             offset=2, start=nf, stationary=False, latency=True),
        Case("full_arrive_late", True, "length-127 code arriving half-way into frame 1", code=12, phase=40,
             offset=2, start=nf + nf // 2, stationary=False, latency=True),
        Case("full_arrive_frame2", True, "length-127 code arriving at the start of frame 2, during the first sweep",
             code=12, phase=40, offset=2, start=2 * nf, stationary=False, latency=True),
        Case("full_midpair_code02", True, "strong length-31 code arriving at the middle of the pair", code=2,
             phase=20, offset=30, amplitude=15.0, start=nf, stationary=False),
    ]
    if rule == "1.4":
        cases += balance_cases()
    return cases


def balance_cases():
    return [
        Case("full_wrong_code", True, "length-127 code arriving in frame 1, another code under release 1.3",
             code=11, phase=65, offset=2, start=1404, stationary=False, latency=True),
        Case("full_wrong_offset", True, "length-127 code arriving in frame 1, a wrong offset under release 1.3",
             code=14, phase=3, offset=2, start=1100, stationary=False, latency=True),
        Case("listen_wrong_offset", False, "length-31 code arriving in frame 1, a wrong phase under release 1.3",
             code=1, phase=6, offset=12, amplitude=15.0, start=736, stationary=False, latency=True),
        Case("listen_wrong_code", False, "length-127 code arriving in frame 1, another code under release 1.3",
             code=16, phase=33, offset=2, start=670, stationary=False, latency=True),
        Case("full_wrong_prf", True, "length-127 code arriving in frame 1, a length-31 code under release 1.3",
             code=22, phase=16, offset=3, amplitude=15.0, start=1084, stationary=False, latency=True),
        Case("full_weak_code11", True, "weak length-127 code, Q within the range of THRESHOLD", code=11, phase=63,
             offset=5, amplitude=2.0),
    ]


def build_samples(case, frames):
    g = case.geometry
    rng = np.random.default_rng([SEED, zlib.crc32(case.name.encode())])
    n = frames * g.frame
    carrier = rng.uniform(0, 2 * np.pi)
    x = np.zeros(n, dtype=complex)
    if case.amplitude:
        x = preamble(n, g, case.code, case.phase, case.offset, case.amplitude, case.start)
    x = rotate(x, g, carrier, case.ppm * 1e-6 * CHANNEL9_HZ)
    if case.sigma:
        x = x + noise(rng, n, case.sigma)
    return quantize(x)


def looped_outcomes(i, q, case, rule):
    """Outcome of every frame pair of the file played in a loop, over one full period."""
    g = case.geometry
    n = g.frame
    count = len(i) // n
    cycle31 = g.nb31 // math.gcd(n, g.nb31)
    period = count * cycle31 // math.gcd(count, cycle31)
    folds = {}

    def fold(k):
        key = (k % count, k % cycle31)
        if key not in folds:
            span = slice((k % count) * n, (k % count + 1) * n)
            folds[key] = fold_frame(i[span], q[span], k, g)
        return folds[key]

    return [sweep(fold(k), fold(k + 1), g, case.threshold, case.peak_floor, rule).fields() for k in range(period)]


def latency(case, rule):
    i, q = build_samples(case, LATENCY_FRAMES)
    g = case.geometry
    rows = {}
    for lanes in (3, 4, 5):
        for t in sweep_times(lanes, g, 4):
            if t.first_frame + 2 > LATENCY_FRAMES:
                break
            r = sweep_pair(i, q, t.first_frame, g, case.threshold, case.peak_floor, rule)
            if r.decided:
                arrival_us = case.start * g.sample_period_ns / 1e3
                rows[lanes] = (t.index, t.first_frame, r.fields(), (t.result_us - arrival_us) / SYMBOL_US,
                               (t.result_us - t.first_frame * g.frame_us) / SYMBOL_US)
                break
    return rows


def hex_lines(values, digits):
    return "".join(f"{int(v):0{digits}x}\n" for v in values)


def write_case(case, folder, rule):
    g = case.geometry
    i, q = build_samples(case, case.frames)
    words = samples_to_words(i, q, case.full)
    check_i, check_q = words_to_samples(words, case.full)
    assert (check_i == i).all() and (check_q == q).all()

    first = sweep_pair(i, q, 0, g, case.threshold, case.peak_floor, rule)
    same = 0
    if case.stationary:
        outcomes = looped_outcomes(i, q, case, rule)
        same = int(all(o == outcomes[0] for o in outcomes))
        assert outcomes[0] == first.fields()

    expect = [int(case.full), case.fold_symbols, case.threshold, case.peak_floor, first.result, first.score,
              int(first.decided), same, leader(first.codes)[0].q]
    with open(os.path.join(folder, case.name + ".adc.hex"), "w") as f:
        f.write(hex_lines(words, 6))
    with open(os.path.join(folder, case.name + ".expect.hex"), "w") as f:
        f.write(hex_lines(expect, 8))

    case.outcome = {"result": first, "same": same, "lines": len(words)}
    if rule != "1.3":
        case.outcome["release_1_3"] = sweep_pair(i, q, 0, g, case.threshold, case.peak_floor, "1.3")
    if case.latency:
        case.outcome["latency"] = latency(case, rule)


def describe_signal(case):
    if not case.amplitude:
        return "none" if not case.sigma else "noise"
    text = f"code {case.code}, phase {case.phase}, offset {case.offset}, amplitude {case.amplitude:g}"
    if case.start:
        text += f", from sample {case.start}"
    if case.ppm:
        text += f", {case.ppm:g} ppm"
    return text


def wrong_code(r, case):
    return r.decided and case.amplitude and r.fields() != (case.code, case.phase, case.offset)


def describe_result(r, case=None):
    if not r.decided:
        return "no decision"
    w = r.winner
    text = f"code {w.code}, phase {w.phase}, offset {w.offset}, score {w.peak}"
    if case is not None and wrong_code(r, case):
        text += " (not the code sent)"
    return text


def describe_q(r):
    top, q_next = leader(r.codes)
    return f"{top.q} (code {top.code}), {q_next}"


def describe_error(r, case):
    w = r.winner
    if (w.code <= 8) != (case.code <= 8):
        return "a code of the other PRF"
    if w.code != case.code:
        return "another code of the same PRF"
    return "the code sent at a wrong phase or offset"


def describe_change(r, case):
    if not wrong_code(r, case):
        return describe_result(r)
    return f"{describe_result(r)}, {describe_error(r, case)}"


def changed(case):
    earlier = case.outcome.get("release_1_3")
    return earlier is not None and earlier.result != case.outcome["result"].result


def notes(cases):
    text = ""
    unbalanced = []
    for case in cases:
        r = case.outcome["result"]
        top, q_next = leader(r.codes)
        if wrong_code(r, case):
            note = (f"In ``{case.name}`` the first frame of the pair holds no preamble, so every score is a noise "
                    f"sum times a fold-B sum and the code sent has no advantage over the other codes of its PRF. "
                    f"Code {top.code} leads with a Q of {top.q} against {q_next}, a ratio of "
                    f"{top.q / q_next:.2f}, which clears the margin of 1.5.")
        elif top.passed and not r.decided:
            note = (f"In ``{case.name}`` code {top.code} has the highest Q ({top.q}) and passes the threshold, "
                    f"but the next Q of {q_next} leaves it short of the margin, so no decision is made.")
        else:
            if top.q > case.threshold and top.peak >= case.peak_floor and not top.passed:
                unbalanced.append(f"``{case.name}``")
            continue
        text += "\n" + textwrap.fill(note, 104) + "\n"

    if unbalanced:
        names = " and ".join([", ".join(unbalanced[:-1]), unbalanced[-1]] if len(unbalanced) > 1 else unbalanced)
        note = (f"In {names} the code with the highest Q clears THRESHOLD and PEAK_FLOOR, but its two fold "
                f"magnitudes at the peak differ by more than a factor of {BALANCE}, so it does not pass and no "
                f"decision is made.")
        text += "\n" + textwrap.fill(note, 104) + "\n"
    return text


INTRO = {
    "1.3": """\
Test cases
==========

Every file in this folder, this one included, is written by ``model/gen_cases.py`` from a fixed
seed, and ``python3 model/gen_cases.py`` rewrites them byte for byte. Each case is an ADC stream and
the result that the reference model (``model/pcc_model.py``) gives for the first sweep after a restart.
""",
    "1.4": f"""\
Test cases of release 1.4
=========================

Every file in this folder, this one included, is written by ``model/gen_cases.py`` from a fixed
seed, and ``python3 model/gen_cases.py --rule 1.4`` rewrites them byte for byte. Each case is an ADC
stream and the result that the reference model (``model/pcc_model.py``) gives for the first sweep after
a restart under the decision rule of release 1.4: a code passes only if its Q and peak clear THRESHOLD
and PEAK_FLOOR and the magnitudes of its two folds at the peak are within a factor of {BALANCE} of each other.
""",
}

README_HEAD = """
ADC stream
----------

``NAME.adc.hex`` holds one line per ``clk_adc`` cycle, six hexadecimal digits read by ``$readmemh``:
bit 20 is ``adc_valid`` and bits 19:0 are ``adc_data``. Every line has ``adc_valid`` set. Full-rate
cases use both samples of a word, listen cases only bits 9:0, with bits 19:10 zero. Line 0 holds
sample 0, the first sample after the restart, so the testbench must restart the folds (for example by a
cycle with ``adc_valid`` low) just before it plays line 0. A file covers whole frames (508 x
FOLD_SYMBOLS lines a frame in both modes) and is meant to be played in a loop without a gap.

``cases.txt`` lists every case with its number of lines.

Expected results
----------------

``NAME.expect.hex`` holds nine 32-bit words, one a line:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - mode: 1 full rate, 0 listen
   * - 1
     - FOLD_SYMBOLS (1 to 8)
   * - 2
     - THRESHOLD to program
   * - 3
     - PEAK_FLOOR to program
   * - 4
     - RESULT after the first sweep, on frames 0 and 1 of the file
   * - 5
     - SCORE after the first sweep
   * - 6
     - 1 if the first sweep decides, else 0
   * - 7
     - 1 if every later sweep must give the same outcome: the same CODE, PRF, PHASE and OFFSET, or no
       decision when word 6 is 0
   * - 8
     - highest Q of the first sweep, that of the decided code when word 6 is 1

When word 6 is 0, words 4 and 5 are 0, the reset values that RESULT and SCORE keep. Word 7 is 1 only
where the model gave the same outcome for every pair of consecutive frames of the looped file over a
whole period, which includes the drift of the length-31 bin phase against the frames (124 frames at
FOLD_SYMBOLS 1). SCORE may differ between later sweeps, because the noise differs between frames.

Signal
------

A preamble repeats its code symbol after symbol. The pulse of chip slot ``m`` is placed at sample
``offset + m x D`` with the sign of chip ``(m + phase) mod L``, so the fold peaks at that phase and
offset. At full rate a pulse is two samples, the amplitude and half of it; in listen mode it is one
sample. The preamble is present from its start sample on and is turned by a random carrier phase and,
where stated, by a carrier offset of the given ppm of channel 9 (7,987.2 MHz). Complex Gaussian noise
of standard deviation 1 in each of I and Q is added (none in the silent cases). I and Q are rounded to
the nearest integer and saturated to -16 to +15.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Purpose
     - Mode
     - F
     - Frames
     - Signal
     - First sweep
     - Highest Q, next Q
     - Later sweeps
"""

WRONG_NOTE = """
Q is the peak-to-mean ratio of a code in units of 1/16, as the CFAR computes it, and the next Q is the
highest Q of the other 23 codes. A decision marked "not the code sent" is what the specified statistic
and CFAR give for that stream, and the RTL must give the same.
"""

Q_NOTE = """
Q is the peak-to-mean ratio of a code in units of 1/16, as the CFAR computes it, and the next Q is the
highest Q of the other 23 codes.
"""

BALANCE_HEAD = """
Cases of release 1.4
--------------------

``full_weak_code11`` is a weak preamble present from sample 0 that both rules decide with a Q of at most
0xFFF, so that THRESHOLD can be set at and just below the decided code's Q. The other new cases start
inside the pair that the first sweep reads, where release 1.3's rule decides wrongly. Fold A holds little
or none of the preamble there, so the code that release 1.3 decides fails the balance test under release
1.4's rule; it still has the highest Q, no other code can lead it by the margin, and the sweep decides
nothing. The table lists every case whose first sweep differs between the two rules.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.3
     - Release 1.4
     - Highest Q, next Q
"""


LATENCY_HEAD = """
Decision latency
----------------

For the arrival cases the model also played the same signal on, without a loop, and found the first
sweep that decides, with the sweep timing of the specification, no start delay and a ``T_TAIL`` of 0.
Each entry gives that sweep (0 is the first) and the latency from the arrival to its result in symbol
periods of 1.0176 us. The decision is the same for every N_CORR unless stated.

.. list-table::
   :header-rows: 1

   * - Case
     - Arrival (sample)
     - Decision
     - N_CORR 96
     - N_CORR 128
     - N_CORR 160
"""


def write_readme(cases, folder, rule):
    text = INTRO[rule] + README_HEAD
    for case in cases:
        o = case.outcome
        later = "same" if o["same"] else "not checked"
        text += (f"   * - ``{case.name}``\n     - {case.summary}\n     - {'full' if case.full else 'listen'}\n"
                 f"     - {case.fold_symbols}\n"
                 f"     - {case.frames}\n     - {describe_signal(case)}\n     - {describe_result(o['result'], case)}\n"
                 f"     - {describe_q(o['result'])}\n     - {later}\n")
    text += WRONG_NOTE if any(wrong_code(c.outcome["result"], c) for c in cases) else Q_NOTE
    text += notes(cases)
    if rule == "1.4":
        text += BALANCE_HEAD
        for case in filter(changed, cases):
            o = case.outcome
            text += (f"   * - ``{case.name}``\n     - {describe_change(o['release_1_3'], case)}\n"
                     f"     - {describe_change(o['result'], case)}\n     - {describe_q(o['result'])}\n")
    text += LATENCY_HEAD
    for case in cases:
        rows = case.outcome.get("latency")
        if not rows:
            continue
        decisions = {fields for _, _, fields, _, _ in rows.values()}
        decision = "; ".join(f"code {c}, phase {p}, offset {o}" for c, p, o in sorted(decisions))
        text += f"   * - ``{case.name}``\n     - {case.start}\n     - {decision}\n"
        for lanes in (3, 4, 5):
            if lanes in rows:
                index, _, fields, from_arrival, _ = rows[lanes]
                text += f"     - sweep {index}, {from_arrival:.1f}\n"
            else:
                text += "     - none\n"
    with open(os.path.join(folder, "README.rst"), "w") as f:
        f.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--rule", choices=RULES, default="1.3")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cases = case_list(args.rule)
    for case in cases:
        write_case(case, args.out, args.rule)
        print(f"{case.name:28s} {describe_result(case.outcome['result'], case):68s} later {case.outcome['same']}")

    with open(os.path.join(args.out, "cases.txt"), "w") as f:
        f.write("".join(f"{c.name} {c.outcome['lines']}\n" for c in cases))
    write_readme(cases, args.out, args.rule)

    if args.rule != "1.3":
        new = {c.name for c in balance_cases()}
        print(f"\n{'case':28s} {'release 1.3':68s} {'release ' + args.rule:68s} top Q, next Q")
        for case in cases:
            if case.name in new or changed(case):
                o = case.outcome
                print(f"{case.name:28s} {describe_result(o['release_1_3'], case):68s} "
                      f"{describe_result(o['result'], case):68s} {describe_q(o['result'])}")


if __name__ == "__main__":
    main()
