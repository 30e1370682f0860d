import math
import shutil
import subprocess
import sys
from pathlib import Path

from model.tcr_model import ATAN, SINCOS, tables

ROOT = Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "scripts" / "gen_tables.py"


def test_sincos_formula():
    for index, (c, s) in enumerate(SINCOS):
        angle = 2 * math.pi * index / 1024
        assert c == math.floor(16383 * math.cos(angle) + 0.5)
        assert s == math.floor(16383 * math.sin(angle) + 0.5)


def test_sincos_anchors():
    assert SINCOS[0] == (16383, 0)
    assert SINCOS[128] == (11585, 11585)
    assert SINCOS[256] == (0, 16383)
    assert SINCOS[512] == (-16383, 0)
    assert SINCOS[768] == (0, -16383)


def test_atan_formula():
    scale = 2**16 / (2 * math.pi)
    for row in range(32):
        assert ATAN[row][0] == 0
        for column in range(1, 64):
            expected = math.floor(scale * math.atan((column + 0.5) / (row + 32.5)) + 0.5)
            assert ATAN[row][column] == expected


def test_atan_reachable_entries_within_octant():
    for row in range(32):
        for column in range(row + 33):
            assert 0 <= ATAN[row][column] <= 8192
    assert ATAN[0][32] == 8192


def test_generator_is_deterministic(tmp_path):
    first = tmp_path / "first"
    second = tmp_path / "second"
    for folder in (first, second):
        folder.mkdir()
        subprocess.run([sys.executable, str(GENERATOR), "--rtl-dir", str(folder)], check=True)
    for name in ("tcr_sincos_rom.sv", "tcr_atan_rom.sv"):
        assert (first / name).read_bytes() == (second / name).read_bytes()
        assert (first / name).read_text().splitlines()[0] == tables.GENERATED_LINE


def test_committed_roms_are_current():
    result = subprocess.run([sys.executable, str(GENERATOR), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_check_fails_on_edited_rom(tmp_path):
    subprocess.run([sys.executable, str(GENERATOR), "--rtl-dir", str(tmp_path)], check=True)
    rom = tmp_path / "tcr_atan_rom.sv"
    rom.write_text(rom.read_text().replace("11'd100: angle = 14'd", "11'd100: angle = 14'd1"))
    result = subprocess.run(
        [sys.executable, str(GENERATOR), "--check", "--rtl-dir", str(tmp_path)], capture_output=True, text=True
    )
    assert result.returncode == 1


ROM_BENCH = """
module rom_bench;
  logic [9:0] index;
  logic signed [14:0] cos_value;
  logic signed [14:0] sin_value;
  logic [4:0] iu;
  logic [5:0] iv;
  logic [13:0] angle;

  tcr_sincos_rom u_sincos (.index(index), .cos_value(cos_value), .sin_value(sin_value));
  tcr_atan_rom u_atan (.iu(iu), .iv(iv), .angle(angle));

  initial begin
    for (int i = 0; i < 1024; i++) begin
      index = i[9:0];
      #1;
      $display("S %0d %0d %0d", i, cos_value, sin_value);
    end
    for (int i = 0; i < 2048; i++) begin
      {iu, iv} = i[10:0];
      #1;
      $display("A %0d %0d", i, angle);
    end
    $finish;
  end
endmodule
"""


def test_rtl_roms_match_tables(tmp_path):
    verilator = shutil.which("verilator")
    assert verilator, "verilator is needed to simulate the generated tables"
    bench = tmp_path / "rom_bench.sv"
    bench.write_text(ROM_BENCH)
    build = subprocess.run(
        [
            verilator,
            "--binary",
            "--timing",
            "-j",
            "2",
            "--top-module",
            "rom_bench",
            "--Mdir",
            str(tmp_path / "obj"),
            str(bench),
            str(ROOT / "rtl" / "tcr_sincos_rom.sv"),
            str(ROOT / "rtl" / "tcr_atan_rom.sv"),
        ],
        capture_output=True,
        text=True,
    )
    assert build.returncode == 0, build.stderr[-2000:]
    run = subprocess.run([str(tmp_path / "obj" / "Vrom_bench")], capture_output=True, text=True, timeout=120)
    assert run.returncode == 0
    sincos = {}
    atan = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "S":
            sincos[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields and fields[0] == "A":
            atan[int(fields[1])] = int(fields[2])
    assert len(sincos) == 1024 and len(atan) == 2048
    for index in range(1024):
        assert sincos[index] == SINCOS[index], index
    for address in range(2048):
        assert atan[address] == ATAN[address >> 6][address & 63], address
