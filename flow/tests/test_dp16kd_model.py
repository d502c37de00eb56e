# ===========================================================================
# test_dp16kd_model.py  Tests of the block RAM model
# ===========================================================================

import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
PRIMITIVES = ROOT / "tb" / "primitives"
BENCH = PRIMITIVES / "dp16kd_tb.sv"
MODEL = PRIMITIVES / "DP16KD.v"

CYCLES = 4000
PASSED = ["PASS wide 36-bit ports", "PASS dual 18-bit port A", "PASS dual 18-bit port B",
          f"PASS dp16kd_tb: {CYCLES} cycles"]


def run(*command, cwd=ROOT):
    return subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True, text=True)


def simulate_icarus(tmp_path, model=MODEL):
    image = tmp_path / "dp16kd_tb.vvp"
    build = run("iverilog", "-g2012", "-s", "dp16kd_tb", "-o", image, BENCH, model)
    assert build.returncode == 0, build.stderr
    return run("vvp", "-n", image)


def simulate_verilator(tmp_path, model=MODEL):
    build = run("verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--top-module", "dp16kd_tb", "-Mdir", tmp_path / "obj", "-o", "dp16kd_tb", BENCH, model)
    assert build.returncode == 0, build.stderr[-3000:]
    return run(tmp_path / "obj" / "dp16kd_tb")


def assert_passed(result):
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert "FAIL" not in result.stdout, result.stdout
    for line in PASSED:
        assert line in result.stdout, result.stdout


def test_dp16kd_icarus(tmp_path):
    assert_passed(simulate_icarus(tmp_path))


def test_dp16kd_verilator(tmp_path):
    assert_passed(simulate_verilator(tmp_path))


# ---------------------------------------------------------------------------
# Planted faults in a copy of the model
# ---------------------------------------------------------------------------

FAULTS = {
    "read before write gives the new word": (
        ': (WRITEMODE_A == "READBEFOREWRITE") ? read_a & keep_a : out_a;',
        ': (WRITEMODE_A == "READBEFOREWRITE") ? through_a & keep_a : out_a;',
        "FAIL dual 18-bit port A"),
    "halves of the wide word swapped": (
        "{out_b, out_a} <= {memory[{row_b, 1'b1}], memory[{row_b, 1'b0}]};",
        "{out_b, out_a} <= {memory[{row_b, 1'b0}], memory[{row_b, 1'b1}]};",
        "FAIL wide 36-bit ports"),
    "initial rows at an 18-bit pitch": (
        "memory[word] = INITIAL_ROWS[20 * word +: 18];",
        "memory[word] = INITIAL_ROWS[18 * word +: 18];",
        "FAIL wide 36-bit ports"),
}


def planted(tmp_path, old, new):
    text = MODEL.read_text()
    assert old in text, f"the model no longer contains {old!r}"
    folder = tmp_path / "planted"
    folder.mkdir()
    path = folder / "DP16KD.v"
    path.write_text(text.replace(old, new, 1))
    return path


@pytest.mark.parametrize("fault", FAULTS)
def test_dp16kd_catches_fault(tmp_path, fault):
    old, new, failing = FAULTS[fault]
    result = simulate_icarus(tmp_path, planted(tmp_path, old, new))
    assert result.returncode != 0, result.stdout
    assert "FAIL dp16kd_tb:" in result.stdout + result.stderr, result.stdout + result.stderr
    assert failing in result.stdout, result.stdout
