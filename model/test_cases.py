import filecmp
import os
import subprocess
import sys

import numpy as np
import pytest

from gen_cases import balance_cases
from pcc_model import Geometry, leader, sweep_pair, words_to_samples

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")


def listed():
    path = os.path.join(CASES, "cases.txt")
    if not os.path.exists(path):
        pytest.fail("tests/cases/cases.txt is missing; run python3 model/gen_cases.py")
    return [line.split() for line in open(path) if line.strip()]


def read_hex(path, digits):
    values = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        assert len(text) == digits, f"{path} line {number}: {text!r}"
        values.append(int(text, 16))
    return values


def test_case_list_is_complete():
    names = {name for name, _ in listed()}
    assert len(names) >= 19
    files = {f for f in os.listdir(CASES) if f.endswith(".hex")}
    assert files == {n + ".adc.hex" for n in names} | {n + ".expect.hex" for n in names}


def test_expected_results_follow_from_the_streams():
    for name, lines in listed():
        expect = read_hex(os.path.join(CASES, name + ".expect.hex"), 8)
        words = read_hex(os.path.join(CASES, name + ".adc.hex"), 6)
        assert len(expect) == 9 and len(words) == int(lines)
        full, fold, threshold, floor, result, score, decided, same, q_top = expect
        g = Geometry(bool(full), fold)
        assert len(words) % g.words_per_frame == 0 and len(words) >= 2 * g.words_per_frame
        assert all(w >> 20 == 1 for w in words)
        if not full:
            assert all((w >> 10) & 0x3FF == 0 for w in words)
        i, q = words_to_samples(np.array(words), bool(full))
        r = sweep_pair(i, q, 0, g, threshold, floor)
        assert (r.result, r.score, int(r.decided)) == (result, score, decided), name
        top, _ = leader(r.codes)
        assert q_top == top.q and (not decided or top.code == result & 0x1F), name
        assert same in (0, 1)


def test_generator_rewrites_the_cases_byte_for_byte(tmp_path):
    subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(os.listdir(CASES))
    match, mismatch, errors = filecmp.cmpfiles(CASES, tmp_path, names, shallow=False)
    assert not mismatch and not errors


@pytest.fixture(scope="module")
def release_1_4(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases_1_4")
    subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--rule", "1.4", "--out", str(folder)],
                   check=True, capture_output=True)
    return str(folder)


def first_sweep(folder, name, lines, rule):
    expect = read_hex(os.path.join(folder, name + ".expect.hex"), 8)
    words = read_hex(os.path.join(folder, name + ".adc.hex"), 6)
    assert len(expect) == 9 and len(words) == int(lines)
    full, fold, threshold, floor, result, score, decided, same, q_top = expect
    g = Geometry(bool(full), fold)
    assert len(words) % g.words_per_frame == 0 and len(words) >= 2 * g.words_per_frame
    assert all(w >> 20 == 1 for w in words)
    if not full:
        assert all((w >> 10) & 0x3FF == 0 for w in words)
    i, q = words_to_samples(np.array(words), bool(full))
    r = sweep_pair(i, q, 0, g, threshold, floor, rule)
    assert (r.result, r.score, int(r.decided)) == (result, score, decided), name
    top, _ = leader(r.codes)
    assert q_top == top.q and (not decided or top.code == result & 0x1F), name
    assert same in (0, 1)
    return r, i, q, g, threshold, floor


def test_release_1_4_expected_results_follow_from_the_streams(release_1_4):
    rows = [line.split() for line in open(os.path.join(release_1_4, "cases.txt")) if line.strip()]
    names = [name for name, _ in rows]
    locked = [name for name, _ in listed()]
    assert names == locked + [c.name for c in balance_cases()]
    assert set(names) >= {"full_wrong_code", "full_wrong_offset", "listen_wrong_offset", "listen_wrong_code",
                          "full_wrong_prf", "full_weak_code11"}
    files = {f for f in os.listdir(release_1_4) if f.endswith(".hex")}
    assert files == {n + ".adc.hex" for n in names} | {n + ".expect.hex" for n in names}
    for name, lines in rows:
        first_sweep(release_1_4, name, lines, "1.4")
        if name in locked:
            assert filecmp.cmp(os.path.join(CASES, name + ".adc.hex"), os.path.join(release_1_4, name + ".adc.hex"),
                               shallow=False), name


def test_release_1_4_cases_do_what_their_names_say(release_1_4):
    lines = dict(line.split() for line in open(os.path.join(release_1_4, "cases.txt")) if line.strip())
    kinds = {"code": lambda w, c: w.code != c.code and (w.code <= 8) == (c.code <= 8),
             "offset": lambda w, c: w.code == c.code and (w.phase, w.offset) != (c.phase, c.offset),
             "prf": lambda w, c: (w.code <= 8) != (c.code <= 8)}
    for case in balance_cases():
        new, i, q, g, threshold, floor = first_sweep(release_1_4, case.name, lines[case.name], "1.4")
        old = sweep_pair(i, q, 0, g, threshold, floor, "1.3")
        assert not new.decided or new.fields() == (case.code, case.phase, case.offset), case.name
        if case.stationary:
            assert case.start == 0 and old.result == new.result and new.decided
            assert new.fields() == (case.code, case.phase, case.offset) and leader(new.codes)[0].q <= 0xFFF
            continue
        assert case.start < 2 * g.frame and case.amplitude in (8, 15) and case.sigma == 1, case.name
        kind = case.name.split("_")[-1]
        assert old.decided and kinds[kind](old.winner, case), case.name


def test_weak_case_is_the_first_to_decide_with_a_twelve_bit_q(release_1_4):
    for name, lines in (line.split() for line in open(os.path.join(release_1_4, "cases.txt")) if line.strip()):
        expect = read_hex(os.path.join(release_1_4, name + ".expect.hex"), 8)
        if expect[6] and 0 < expect[8] <= 0xFFF:
            assert name == "full_weak_code11"
            return
    pytest.fail("no case decides with a Q of at most 0xFFF")
