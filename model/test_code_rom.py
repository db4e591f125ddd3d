import os
import re
import shutil
import subprocess

import pytest

from pcc_codes import CODE_TEXT, chips

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROM = os.path.join(ROOT, "rtl", "pcc_code_rom.sv")

# 16 chips a word, chip n in bits 2n+1:2n (01 is +1, 11 is -1, 00 is 0); codes 1 to 8 take two
# words each from address 0 and codes 9 to 24 eight words each from address 16
WORDS = 144
CHIP_BITS = {1: 0b01, 0: 0b00, -1: 0b11}

DUMP_BENCH = """\
module rom_dump;
  logic clk = 1'b0;
  logic rd_en = 1'b1;
  logic [7:0] rd_addr = '0;
  logic [31:0] rd_data;
  pcc_code_rom rom (.clk(clk), .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data));
  initial begin
    for (int a = 0; a < 160; a++) begin
      rd_addr = 8'(a);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      $display("%0d %08x", a, rd_data);
    end
    $finish;
  end
endmodule
"""


def rom_source():
    if not os.path.exists(ROM):
        pytest.fail("rtl/pcc_code_rom.sv is missing, so the code ROM cannot be checked")
    return open(ROM).read()


def expected_words():
    words = []
    for address in range(WORDS):
        if address < 16:
            code, word = 1 + address // 2, address % 2
        else:
            code, word = 9 + (address - 16) // 8, (address - 16) % 8
        c = chips(code)
        value = 0
        for n in range(16):
            value |= CHIP_BITS[c[(16 * word + n) % len(c)]] << (2 * n)
        words.append(value)
    return words


def test_rom_code_text_matches_the_table():
    text = dict((int(i), s) for i, s in re.findall(r'^\s*(\d+)\s*:\s*code_text\s*=\s*"([-+0]+)"\s*;', rom_source(),
                                                      re.MULTILINE))
    assert text == CODE_TEXT


def test_rom_words_match_the_table(tmp_path):
    rom_source()
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator is not on PATH, so the ROM words cannot be read")
    (tmp_path / "rom_dump.sv").write_text(DUMP_BENCH)
    build = subprocess.run([verilator, "--binary", "-j", "2", "--top-module", "rom_dump", "-Wno-fatal",
                            "--Mdir", str(tmp_path / "obj"), str(tmp_path / "rom_dump.sv"), ROM],
                           capture_output=True, text=True)
    assert build.returncode == 0, build.stderr[-3000:]
    run = subprocess.run([str(tmp_path / "obj" / "Vrom_dump")], capture_output=True, text=True)
    assert run.returncode == 0, run.stderr[-3000:]
    read = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit():
            read[int(fields[0])] = int(fields[1], 16)
    assert len(read) == 160, run.stdout[-2000:]
    expected = expected_words()
    wrong = [(a, hex(read[a]), hex(expected[a])) for a in range(WORDS) if read[a] != expected[a]]
    assert not wrong, f"words that differ (address, read, expected): {wrong[:8]}"
    assert all(read[a] == 0 for a in range(WORDS, 160))


def test_expected_words_decode_to_the_codes():
    words = expected_words()
    for code in range(1, 25):
        length = 31 if code <= 8 else 127
        base = 2 * (code - 1) if code <= 8 else 16 + 8 * (code - 9)
        decoded = []
        for position in range(length):
            bits = (words[base + position // 16] >> (2 * (position % 16))) & 3
            decoded.append({0b01: 1, 0b00: 0, 0b11: -1}[bits])
        assert decoded == chips(code)
