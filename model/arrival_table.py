#!/usr/bin/env python3
import os

# one BLAS thread a process, because the pool already takes the cores it is given
os.environ["OPENBLAS_NUM_THREADS"] = "1"
os.environ["OMP_NUM_THREADS"] = "1"

import argparse
import json
import shlex
import statistics
import sys
import textwrap
import time
from multiprocessing import Pool

import numpy as np

from gen_cases import CHANNEL9_HZ, ROOT, SEED
from pcc_model import (PEAK_FLOOR_RESET, RULES, SYMBOL_US, THRESHOLD_RESET, Geometry, cfar, correlate, fold_stream,
                       hypothesis_order, leader, magnitude, sweep_pair, sweep_times)
from pcc_signal import noise, preamble, quantize, rotate

LANES = 3
TAIL = 64
START_DELAY = 60
GRID = [1.0 + 0.25 * k for k in range(13)]
WRONG = "CPO"
KINDS = {"R": "right", "N": "nothing", "C": "code", "P": "PRF", "O": "phase/offset"}

# each variant only tightens 1.3's pass test or margin, so it decides 1.3's winner or nothing
VARIANTS = {
    "1.3": {},
    "1.4": {"balance": 2},
    "balance 3": {"balance": 3},
    "balance 4": {"balance": 4},
    "per-fold": {"per_fold": 4},
    "margin 2": {"margin": (2, 1)},
}


# signal

def starts(geometry):
    return range(0, 2 * geometry.frame, 16 * geometry.fold_symbols)


def signal(row, draw, start, frames):
    code, amplitude, full, fold, ppm = row
    g = Geometry(full, fold)
    rng = np.random.default_rng([SEED, code, round(100 * amplitude), int(full), fold, round(ppm), draw, start])
    n = frames * g.frame
    phase = int(rng.integers(g.length(code)))
    offset = int(rng.integers(g.spacing(code)))
    carrier = rng.uniform(0, 2 * np.pi)
    x = rotate(preamble(n, g, code, phase, offset, amplitude, start), g, carrier, ppm * 1e-6 * CHANNEL9_HZ)
    i, q = quantize(x + noise(rng, n, 1.0))
    return i, q, (code, phase, offset)


# decisions

def fold_magnitudes(i, q, first, geometry):
    fold_a = fold_stream(i, q, first, geometry)
    fold_b = fold_stream(i, q, first + 1, geometry)
    mags = {}
    for code in range(1, 25):
        prf = geometry.length(code)
        phases, offsets = hypothesis_order(code, geometry)
        ma = magnitude(*correlate(fold_a[prf], code, geometry))[phases, offsets]
        mb = magnitude(*correlate(fold_b[prf], code, geometry))[phases, offsets]
        mags[code] = (ma, mb)
    return mags


def decide(mags, geometry, balance=None, per_fold=None, margin=(3, 2)):
    stats = []
    at_peak = {}
    for code, (ma, mb) in mags.items():
        phases, offsets = hypothesis_order(code, geometry)
        scores = ma * mb
        balanced = (ma <= balance * mb) & (mb <= balance * ma) if balance else None
        s = cfar(scores, phases, offsets, code, THRESHOLD_RESET, PEAK_FLOOR_RESET, balanced,
                 "1.4" if balance else "1.3")
        best = int(np.argmax(scores))
        if per_fold:
            h = len(scores)
            s.passed = s.passed and h * ma[best] > per_fold * ma.sum() and h * mb[best] > per_fold * mb.sum()
        stats.append(s)
        at_peak[code] = (int(ma[best]), int(mb[best]))

    top, q_next = leader(stats)
    figures = {"q": top.q, "q_next": q_next, "m_a": at_peak[top.code][0], "m_b": at_peak[top.code][1]}
    over, under = margin
    if top.passed and under * top.q > over * q_next:
        return (top.code, top.phase, top.offset), figures
    return None, figures


def classify(fields, truth, geometry):
    if fields is None:
        return "N"
    if truth is None:
        return "D"
    if fields == truth:
        return "R"
    if fields[0] == truth[0]:
        return "O"
    if geometry.length(fields[0]) == geometry.length(truth[0]):
        return "C"
    return "P"


def judge(i, q, first, geometry, truth):
    mags = fold_magnitudes(i, q, first, geometry)
    decisions = {}
    outcomes = {}
    for name, options in VARIANTS.items():
        fields, figures = decide(mags, geometry, **options)
        if name == "1.3":
            base = dict(figures, decided=fields)
        assert fields is None or fields == base["decided"]
        decisions[name] = fields
        outcomes[name] = classify(fields, truth, geometry)

    # the model's own sweep must agree with the copy of its two rules above
    for rule in RULES:
        assert sweep_pair(i, q, first, geometry, rule=rule).fields() == decisions[rule]
    return outcomes, base


# workers

def run_row(task):
    index, row, draw = task
    code, amplitude, full, fold, ppm = row
    g = Geometry(full, fold)
    second = sweep_times(LANES, g, 2)[1].first_frame
    first_out = {name: "" for name in VARIANTS}
    second_out = {name: "" for name in VARIANTS}
    events = []
    for start in starts(g):
        i, q, truth = signal(row, draw, start, second + 2)
        outcomes, base = judge(i, q, 0, g, truth)
        later, later_base = {}, None
        if any(o != "R" for o in outcomes.values()):
            later, later_base = judge(i, q, second, g, truth)
        for name in VARIANTS:
            first_out[name] += outcomes[name]
            second_out[name] += "-" if outcomes[name] == "R" else later[name]

        # 1.3's winner where it is wrong, at start 0, and where the balance rule holds it back
        keep = outcomes["1.3"] in WRONG or (outcomes["1.3"] == "R" and (start == 0 or outcomes["1.4"] != "R"))
        if keep:
            events.append(event(index, draw, start, 0, outcomes, base, truth))
        if later_base is not None and later["1.3"] in WRONG:
            events.append(event(index, draw, start, 1, later, later_base, truth))
    return index, draw, first_out, second_out, events


def event(index, draw, start, sweep, outcomes, base, truth):
    kind = outcomes["1.3"]
    return {"row": index, "draw": draw, "start": start, "sweep": sweep, "kind": KINDS[kind],
            "sent": list(truth), "decided": list(base["decided"]), "q": base["q"], "q_next": base["q_next"],
            "m_a": base["m_a"], "m_b": base["m_b"],
            "same_decision": [name for name, o in outcomes.items() if o == kind]}


def run_grid(task):
    full, amplitude, code, draw = task
    g = Geometry(full, 1)
    i, q, truth = signal((code, amplitude, full, 1, 0.0), draw, 0, 2)
    outcomes, _ = judge(i, q, 0, g, truth)
    return task, outcomes


def run_noise(task):
    full, begin, count = task
    g = Geometry(full, 1)
    decided = {name: 0 for name in VARIANTS}
    highest = 0
    for index in range(begin, begin + count):
        rng = np.random.default_rng([SEED, 0, 0, int(full), 1, 0, index])
        i, q = quantize(noise(rng, 2 * g.frame, 1.0))
        outcomes, base = judge(i, q, 0, g, None)
        highest = max(highest, base["q"])
        for name, o in outcomes.items():
            decided[name] += o == "D"
    return full, count, decided, highest


# tallies

def mode_name(full):
    return "full" if full else "listen"


def tally(first, second, base_first, frame_index):
    """Counts of one draw of one row and variant; frame_index is the first arrival in frame 1."""
    counts = {KINDS[k]: first.count(k) for k in "RNCPO"}
    counts["second right"] = second.count("R")
    counts["second nothing"] = second.count("N")
    counts["second wrong"] = sum(second.count(k) for k in WRONG)
    counts["wrong"] = sum(first.count(k) for k in WRONG) + counts["second wrong"]
    counts["neither"] = sum(a != "R" and b != "R" for a, b in zip(first, second))
    moved = [k for k, (a, b) in enumerate(zip(base_first, first)) if a == "R" and b != "R"]
    counts["moved"] = len(moved)
    counts["moved frame 1"] = sum(k >= frame_index for k in moved)
    counts["moved second right"] = sum(second[k] == "R" for k in moved)
    counts["start 0 lost"] = int(base_first[0] == "R" and first[0] != "R")
    return counts


def add(total, counts):
    for key, value in counts.items():
        total[key] = total.get(key, 0) + value


def lowest_decided(grid, name, modes, codes, draws):
    """Lowest grid amplitude at which every code and draw of the given modes decides correctly."""
    passing = [a for a in GRID
               if all(grid[(full, a, code, draw)][name] == "R" for full in modes for code in codes for draw in draws)]
    return (passing[0] if passing else None), passing


# text

def number(value):
    if value is None:
        return "none"
    return f"{value:,}" if isinstance(value, int) else f"{value:g}"


def paragraph(text):
    return textwrap.fill(text, 118) + "\n\n"


def section(title):
    return f"{title}\n{'-' * len(title)}\n\n"


def list_table(title, header, rows):
    text = f".. list-table:: {title}\n   :header-rows: 1\n\n"
    for row in [header] + rows:
        text += f"   * - {row[0]}\n" + "".join(f"     - {cell}\n" if cell != "" else "     -\n" for cell in row[1:])
    return text + "\n"


def row_cells(row):
    code, amplitude, full, fold, ppm = row
    return [str(code), number(amplitude), mode_name(full), str(fold), number(ppm)]


def ratio_cells(events):
    values = [e["m_a"] / e["m_b"] for e in events if e["m_b"]]
    margins = [e["q"] / e["q_next"] for e in events if e["q_next"]]
    if not values:
        return [number(len(events)), "", "", "", "", ""]
    inside = sum(0.5 <= v <= 2 for v in values)
    return [number(len(events)), f"{statistics.median(values):.2f}", f"{min(values):.2f}", f"{max(values):.2f}",
            number(inside), f"{statistics.median(margins):.2f}" if margins else ""]


# run

def aggregate(rows, draws, first_out, second_out):
    record = []
    totals = {name: {d: {} for d in draws} for name in VARIANTS}
    eighths = {name: [{} for _ in range(8)] for name in VARIANTS}
    missed = {name: [] for name in VARIANTS}
    for index, row in enumerate(rows):
        code, amplitude, full, fold, ppm = row
        g = Geometry(full, fold)
        arrivals = list(starts(g))
        frame_index = next(k for k, s in enumerate(arrivals) if s >= g.frame)
        second = sweep_times(LANES, g, 2)[1].first_frame
        entry = {"code": code, "amplitude": amplitude, "mode": mode_name(full), "fold_symbols": fold, "ppm": ppm,
                 "arrivals": len(arrivals), "step": 16 * fold, "second_pair": [second, second + 1], "counts": {},
                 "outcomes": {}}
        for name in VARIANTS:
            by_draw = []
            for draw in draws:
                first, later = first_out[index, draw][name], second_out[index, draw][name]
                counts = tally(first, later, first_out[index, draw]["1.3"], frame_index)
                by_draw.append(counts)
                add(totals[name][draw], counts)
                for k, start in enumerate(arrivals):
                    tail = {"arrivals": 1, KINDS[first[k]]: 1}
                    if later[k] != "-":
                        tail["second " + ("wrong" if later[k] in WRONG else KINDS[later[k]])] = 1
                    add(eighths[name][start * 8 // (2 * g.frame)], tail)
                    if first[k] != "R" and later[k] != "R":
                        missed[name].append((index, draw, start))
            entry["counts"][name] = {key: [c[key] for c in by_draw] for key in by_draw[0]}
            entry["outcomes"][name] = {"first": [first_out[index, d][name] for d in draws],
                                       "second": [second_out[index, d][name] for d in draws]}
        record.append(entry)
    return record, totals, eighths, missed


def criteria(data, rows, total, grid, first_out, missed, a_min):
    lowest = data["lowest_decided"]
    noise_info = data["noise"]
    draws = data["draws"]
    modes = ("full", "listen")

    rows_lost = total("1.4", "start 0 lost")
    rows_right = sum(first_out[index, d]["1.3"][0] == "R" for index in range(len(rows)) for d in draws)
    grid_lost = sum(o["1.3"] == "R" and o["1.4"] != "R" for o in grid.values())
    grid_right = sum(o["1.3"] == "R" for o in grid.values())
    low = ", ".join(f"{m} {number(lowest['1.3'][m])} (1.3) and {number(lowest['1.4'][m])} (1.4)" for m in modes)
    low_kept = all(lowest["1.4"][m] is not None and lowest["1.3"][m] is not None and lowest["1.4"][m] <= lowest["1.3"][m]
                   for m in modes)
    noise_text = ", ".join(f"{noise_info['decided'][m]['1.4']} of {number(noise_info['sweeps'][m])} ({m})"
                           for m in modes)
    noise_clean = all(noise_info["decided"][m]["1.4"] == 0 and noise_info["sweeps"][m] >= 2000 for m in modes)

    base_missed = set(missed["1.3"])
    added = [m for m in missed["1.4"] if m not in base_missed]
    outside = [m for m in missed["1.4"] if rows[m[0]][1] != a_min]
    worst = {m: sweep_times(LANES, Geometry(m == "full", 1), 2, TAIL, START_DELAY)[1].result_us / SYMBOL_US
             for m in modes}
    missed_text = (f"{number(len(missed['1.4']))} arrivals missed by both sweeps, {number(len(added))} of them "
                   f"decided correctly by 1.3 ({number(len(missed['1.3']))} missed under 1.3), "
                   f"{number(len(outside))} outside the A_min rows; the second sweep's result comes "
                   f"{worst['full']:.1f} (full rate) and {worst['listen']:.1f} (listen) symbol periods after the "
                   f"start of frame 0")
    return [
        ("no wrong decision in any row, first or second sweep", f"{number(total('1.4', 'wrong'))} wrong",
         total("1.4", "wrong") == 0),
        ("at start 0 the same decision as 1.3 wherever 1.3 decides correctly",
         f"{rows_lost} lost of {number(rows_right)} in the rows, {grid_lost} of {number(grid_right)} on the "
         f"amplitude grid", rows_lost == 0 and grid_lost == 0),
        ("the lowest amplitude decided at start 0 does not rise", low, low_kept),
        ("noise alone decides nothing", noise_text, noise_clean),
        ("every arrival decided correctly by the first or the second sweep", missed_text, not missed["1.4"]),
    ]


TITLE = """\
R17 tables: decision rules of releases 1.3 and 1.4 over arrival time
====================================================================

Written by model/arrival_table.py from its run, whose command is below; the file is not edited by hand.

"""


def summary(data, rows, total, early, late, chosen):
    codes = data["codes"]
    draws = data["draws"]
    events = data["events"]
    lowest = data["lowest_decided"]
    noise_info = data["noise"]
    modes = ("full", "listen")
    code_text = "all 24 codes" if len(codes) == 24 else "codes " + ", ".join(map(str, codes))

    pairs = []
    for fold in sorted({row[3] for row in rows}):
        full, listen = (sweep_times(LANES, Geometry(m, fold), 2)[1].first_frame for m in (True, False))
        pairs.append(f"frames {full} and {full + 1} at full rate and {listen} and {listen + 1} in listen mode at "
                     f"F {fold}")
    first_sweeps = sum(len(starts(Geometry(r[2], r[3]))) for r in rows) * len(draws)

    text = paragraph(
        f"The reference model played the preamble of each row from arrival times every 16 x F samples across the "
        f"first pair of frames, 127 arrivals a draw at full rate and 64 in listen mode at every F, with noise draws "
        f"{', '.join(map(str, draws))} (standard deviation 1 in I and Q), THRESHOLD 0x180 and PEAK_FLOOR 0x400. "
        f"Each arrival takes its code phase, sample offset, carrier phase and noise from a generator seeded with "
        f"[{data['seed']}, code, 100 x amplitude, mode (1 full rate, 0 listen), F, ppm, draw, start sample]. The "
        f"first sweep decides on frames 0 and 1. Where it does not decide correctly, the second sweep decides on the "
        f"pair that the sweep timing at 96 correlators gives without tail or start delay ({'; '.join(pairs)}), in "
        f"which the preamble is present throughout. A wrong decision names another code of the same PRF (code), a "
        f"code of the other PRF (PRF), or the right code at a wrong phase or offset (phase/offset), and the counts "
        f"add the wrong decisions of both sweeps.")
    text += paragraph(
        f"The rows are {code_text} at amplitudes 8, 15 and A_min = {number(data['a_min'])} in both modes at F 1, "
        f"and at amplitude 8 in both modes at F 2, at F 8, and with a carrier offset of 40 ppm of channel 9 "
        f"(7,987.2 MHz) at F 1: {number(len(rows))} rows and {number(first_sweeps)} first sweeps under each rule. "
        f"The run took {data['seconds'] / 60:.1f} minutes in {data['jobs']} processes::")
    text += f"    {data['command']}\n\n"
    text += paragraph(
        f"A_min is the lowest amplitude of a grid from 1.0 to 4.0 in steps of 0.25 at which release 1.3's rule "
        f"decides a preamble that starts with frame 0 correctly for {code_text} in both modes on every draw; it "
        f"does so at {', '.join(number(a) for a in data['a_min_passing']) or 'no amplitude'}.")
    text += list_table("Lowest amplitude decided correctly at start 0, every code and draw",
                       ["Rule", "Full rate", "Listen"],
                       [[name] + [number(lowest[name][m]) for m in modes] for name in ("1.3", "1.4")])

    # wrong decisions by row
    listed = []
    for index, row in enumerate(rows):
        counts = data["rows"][index]["counts"]
        base = {key: sum(values) for key, values in counts["1.3"].items()}
        after = sum(counts["1.4"]["wrong"])
        if base["wrong"] or after:
            listed.append(row_cells(row) + [number(base[k]) for k in ("code", "PRF", "phase/offset", "second wrong")]
                          + [number(after)])
    text += section("Wrong decisions")
    text += paragraph(
        f"{number(len(rows) - len(listed))} of {number(len(rows))} rows had no wrong decision under either rule on "
        f"any draw. Release 1.3's rule made {number(total('1.3', 'wrong'))} wrong decisions in "
        f"{number(len(listed))} rows ({number(total('1.3', 'code'))} code, {number(total('1.3', 'PRF'))} PRF and "
        f"{number(total('1.3', 'phase/offset'))} phase/offset in the first sweep, "
        f"{number(total('1.3', 'second wrong'))} in the second), the balance rule {number(total('1.4', 'wrong'))}.")
    if listed:
        text += list_table("Rows with a wrong decision, all draws",
                           ["Code", "Amplitude", "Mode", "F", "ppm", "1.3 code", "1.3 PRF", "1.3 phase/offset",
                            "1.3 second sweep", "1.4 wrong"], listed)

    # arrival position
    text += section("Arrival position")
    text += paragraph(
        "The arrivals are binned in eighths of the pair and summed over all rows and draws. Arrivals in eighths 4 to "
        "7 start in frame 1, so fold A of the first pair holds only noise. The second sweep runs where the first "
        "does not decide correctly.")
    for name in ("1.3", "1.4"):
        lines = []
        for k, b in enumerate(data["eighths"][name]):
            wrong = sum(b.get(KINDS[w], 0) for w in WRONG)
            lines.append([f"{k}/8 to {k + 1}/8"] + [number(b.get(key, 0)) for key in ("arrivals", "right", "nothing")]
                         + [number(wrong)]
                         + [number(b.get(key, 0)) for key in ("second right", "second nothing", "second wrong")])
        text += list_table(f"First sweep by arrival position, rule {name}",
                           ["Arrival", "Sweeps", "Right", "Nothing", "Wrong", "Second right", "Second nothing",
                            "Second wrong"], lines)

    # balance constant and the rejected rules
    def figures(name):
        def both(key):
            return f"{number(total(name, key, early))} / {number(total(name, key, late))}"
        return [both("wrong"), both("start 0 lost"), both("moved"), number(total(name, "neither")),
                " / ".join(number(noise_info["decided"][m][name]) for m in modes)]

    header = ["Wrong, draws 0-1 / 2-3", "Start-0 rights lost, 0-1 / 2-3", "Moved to the second sweep, 0-1 / 2-3",
              "Missed by both sweeps", "Noise decisions, full / listen"]
    text += section("Balance constant")
    text += paragraph(
        f"The constant is chosen on draws 0 and 1 as the largest with no wrong decision there, and draws 2 and 3 "
        f"check the choice. A moved arrival is one that 1.3 decided correctly in the first sweep and the rule leaves "
        f"to the second. The noise decisions are out of {number(noise_info['sweeps']['full'])} noise-only sweeps at "
        f"full rate and {number(noise_info['sweeps']['listen'])} in listen mode, whose highest Q was "
        f"{noise_info['highest_q']['full']} and {noise_info['highest_q']['listen']} against a THRESHOLD of 384.")
    text += list_table("Balance constant", ["BALANCE"] + header,
                       [["none (1.3)"] + figures("1.3"), ["2"] + figures("1.4"), ["3"] + figures("balance 3"),
                        ["4"] + figures("balance 4")])
    if chosen:
        name = "1.4" if chosen == 2 else f"balance {chosen}"
        late_wrong = total(name, "wrong", late)
        text += paragraph(f"The choice on draws 0 and 1 is BALANCE {chosen}, which makes {number(late_wrong)} wrong "
                          f"decision{'' if late_wrong == 1 else 's'} on draws 2 and 3.")
    else:
        text += paragraph("No constant is free of wrong decisions on draws 0 and 1.")

    text += section("Rules rejected in R03")
    text += paragraph(
        "The per-fold test passes a code under 1.3's rule only if each fold's magnitude at the code's peak is more "
        "than 4 times that fold's mean magnitude over the code's hypotheses. The margin of 2 decides only if Q_top > "
        "2 x Q_next instead of 1.5 x Q_next.")
    text += list_table("Decision rules on the same sweeps", ["Rule"] + header + ["Lowest amplitude at start 0"],
                       [[label] + figures(name) + [" / ".join(number(lowest[name][m]) for m in modes)]
                        for label, name in (("1.3", "1.3"), ("1.4, BALANCE 2", "1.4"), ("per-fold test", "per-fold"),
                                            ("margin 2", "margin 2"))])

    # cause
    def in_frame_1(e):
        return e["start"] >= Geometry(rows[e["row"]][2], rows[e["row"]][3]).frame

    wrong_first = [e for e in events if e["sweep"] == 0 and e["kind"] != "right"]
    held = [e for e in events if e["kind"] == "right" and "1.4" not in e["same_decision"]]
    groups = [("wrong, first sweep", wrong_first)]
    groups += [(f"wrong, first sweep, {kind}", [e for e in wrong_first if e["kind"] == kind])
               for kind in ("phase/offset", "code", "PRF")]
    groups += [("wrong, second sweep", [e for e in events if e["sweep"] == 1]),
               ("right at start 0", [e for e in events if e["kind"] == "right" and e["start"] == 0]),
               ("right, held back by 1.4, arrival in frame 0", [e for e in held if not in_frame_1(e)]),
               ("right, held back by 1.4, arrival in frame 1", [e for e in held if in_frame_1(e)])]
    text += section("Cause")
    text += paragraph(
        "m_A and m_B are the two folds' magnitudes at the winner's peak under release 1.3's rule, and Q_top / Q_next "
        "is the winner's margin over the next code.")
    text += list_table("Fold magnitudes at the winner's peak, rule 1.3",
                       ["Decisions", "Count", "Median m_A/m_B", "Lowest", "Highest", "Within 1/2 to 2",
                        "Median Q_top/Q_next"],
                       [[label] + ratio_cells(group) for label, group in groups])

    kept = [e for e in events if e["kind"] != "right" and "1.4" in e["same_decision"]]
    if kept:
        text += paragraph("The balance rule kept these wrong decisions of release 1.3's rule.")
        text += list_table("Wrong decisions of the balance rule",
                           ["Code", "Amplitude", "Mode", "F", "ppm", "Draw", "Start", "Sweep", "Sent", "Decided",
                            "m_A, m_B", "Q_top, Q_next"],
                           [row_cells(rows[e["row"]]) + [str(e["draw"]), number(e["start"]), str(e["sweep"] + 1),
                                                         "code {}, phase {}, offset {}".format(*e["sent"]),
                                                         "code {}, phase {}, offset {}".format(*e["decided"]),
                                                         f"{e['m_a']}, {e['m_b']}", f"{e['q']}, {e['q_next']}"]
                            for e in kept])

    # pass criteria
    text += section("Pass criteria of the balance rule")
    text += list_table("Balance rule, BALANCE 2, all draws", ["Criterion", "Result", "Verdict"],
                       [[c, r, "PASS" if p else "FAIL"] for c, r, p in data_criteria(data)])
    text += paragraph(
        f"The balance rule moves {number(total('1.4', 'moved'))} arrivals, of {number(total('1.3', 'right'))} that "
        f"release 1.3's rule decided correctly in the first sweep, to the second sweep, which decides "
        f"{number(total('1.4', 'moved second right'))} of them correctly. Of these 1.3 decisions, "
        f"{number(total('1.4', 'moved frame 1'))} came from arrivals in frame 1, where fold A held only noise.")
    missed = data["missed"]["1.4"]
    if missed:
        base = {tuple(m) for m in data["missed"]["1.3"]}
        by_row = {}
        for index, draw, start in missed:
            g = Geometry(rows[index][2], rows[index][3])
            counts = by_row.setdefault(index, [0, 0, 0, [0] * len(draws)])
            counts[0] += 1
            counts[1] += (index, draw, start) in base
            counts[2] += start >= g.frame
            counts[3][draws.index(draw)] += 1
        lines = [row_cells(rows[index]) + [number(c[0]), number(c[1]), number(c[2]), " / ".join(map(number, c[3]))]
                 for index, c in by_row.items()]
        text += list_table("Arrivals that neither sweep decides correctly under 1.4",
                           ["Code", "Amplitude", "Mode", "F", "ppm", "Arrivals", "Also missed by 1.3",
                            "Arriving in frame 1", "By draw"], lines)
    return text


def data_criteria(data):
    return [(c["criterion"], c["result"], c["pass"]) for c in data["criteria"]]


def main():
    parser = argparse.ArgumentParser(
        description="Arrival-time run of the decision rules of releases 1.3 and 1.4 in the reference model; "
                    "writes rows.json and summary.rst into --out.")
    parser.add_argument("--codes", default="1-24", help="codes, for example 1-24 or 2,12")
    parser.add_argument("--draws", type=int, default=4, help="noise draws per arrival, numbered from 0")
    parser.add_argument("--jobs", type=int, default=8, help="worker processes")
    parser.add_argument("--noise", type=int, default=2000, help="noise-only sweeps per mode")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "model_table"))
    args = parser.parse_args()

    codes = []
    for part in args.codes.split(","):
        low, _, high = part.partition("-")
        codes += list(range(int(low), int(high or low) + 1))
    draws = list(range(args.draws))
    command = shlex.join(["python3", os.path.relpath(os.path.abspath(__file__), ROOT)] + sys.argv[1:])
    os.makedirs(args.out, exist_ok=True)
    began = time.monotonic()

    # amplitude grid at start 0 and noise alone
    grid_tasks = [(full, a, code, draw) for full in (True, False) for a in GRID for code in codes for draw in draws]
    noise_tasks = [(full, begin, min(100, args.noise - begin)) for full in (True, False)
                   for begin in range(0, args.noise, 100)]
    grid = {}
    noise_info = {"sweeps": {}, "decided": {}, "highest_q": {}}
    for full in (True, False):
        noise_info["sweeps"][mode_name(full)] = 0
        noise_info["decided"][mode_name(full)] = {name: 0 for name in VARIANTS}
        noise_info["highest_q"][mode_name(full)] = 0
    with Pool(args.jobs) as pool:
        for task, outcomes in pool.imap_unordered(run_grid, grid_tasks, chunksize=8):
            grid[task] = outcomes
        for full, count, decided, highest in pool.imap_unordered(run_noise, noise_tasks):
            mode = mode_name(full)
            noise_info["sweeps"][mode] += count
            noise_info["highest_q"][mode] = max(noise_info["highest_q"][mode], highest)
            add(noise_info["decided"][mode], decided)
    print(f"amplitude grid and noise done after {time.monotonic() - began:.0f} s", flush=True)

    lowest = {name: {mode_name(full): lowest_decided(grid, name, [full], codes, draws)[0] for full in (True, False)}
              for name in VARIANTS}
    a_min, a_passing = lowest_decided(grid, "1.3", [True, False], codes, draws)

    # rows
    rows = []
    for full in (True, False):
        for a in [8.0, 15.0] + ([a_min] if a_min is not None else []):
            rows += [(code, a, full, 1, 0.0) for code in codes]
    for fold, ppm in ((2, 0.0), (8, 0.0), (1, 40.0)):
        for full in (True, False):
            rows += [(code, 8.0, full, fold, ppm) for code in codes]
    tasks = [(index, row, draw) for index, row in enumerate(rows) for draw in draws]
    tasks.sort(key=lambda t: (not t[1][2], t[1][3]))
    first_out = {}
    second_out = {}
    events = []
    with Pool(args.jobs) as pool:
        for done, (index, draw, first, second, found) in enumerate(pool.imap_unordered(run_row, tasks), 1):
            first_out[index, draw] = first
            second_out[index, draw] = second
            events += found
            if done % max(1, len(tasks) // 20) == 0:
                print(f"{done} of {len(tasks)} row draws after {time.monotonic() - began:.0f} s", flush=True)
    seconds = time.monotonic() - began
    events.sort(key=lambda e: (e["row"], e["draw"], e["start"], e["sweep"]))

    record, totals, eighths, missed = aggregate(rows, draws, first_out, second_out)

    def total(name, key, chosen=None):
        return sum(totals[name][d].get(key, 0) for d in (draws if chosen is None else chosen))

    early = [d for d in draws if d < 2]
    late = [d for d in draws if d >= 2]
    safe = [k for k, name in ((2, "1.4"), (3, "balance 3"), (4, "balance 4")) if total(name, "wrong", early) == 0]

    data = {"command": command, "seconds": round(seconds, 1), "jobs": args.jobs, "seed": SEED, "codes": codes,
            "draws": draws, "a_min": a_min, "a_min_passing": a_passing, "lowest_decided": lowest,
            "balance_chosen": max(safe) if safe else None, "noise": noise_info,
            "totals": totals, "eighths": eighths, "missed": missed, "events": events,
            "grid": [{"mode": mode_name(t[0]), "amplitude": t[1], "code": t[2], "draw": t[3], "first": o}
                     for t, o in sorted(grid.items())],
            "rows": record}
    data["criteria"] = [{"criterion": c, "result": r, "pass": p}
                        for c, r, p in criteria(data, rows, total, grid, first_out, missed, a_min)]
    with open(os.path.join(args.out, "rows.json"), "w") as f:
        json.dump(data, f, indent=1)
    with open(os.path.join(args.out, "summary.rst"), "w") as f:
        f.write(TITLE + summary(data, rows, total, early, late, data["balance_chosen"]))

    print(f"{seconds / 60:.1f} min, A_min {number(a_min)}, BALANCE chosen {data['balance_chosen']}")
    for c, r, p in data_criteria(data):
        print(f"{'PASS' if p else 'FAIL'}  {c}: {r}")


if __name__ == "__main__":
    main()
