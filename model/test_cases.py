import filecmp
import os
import subprocess
import sys

import numpy as np
import pytest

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
