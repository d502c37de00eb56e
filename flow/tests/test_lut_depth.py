# ===========================================================================
# test_lut_depth.py  Tests of the LUT level count
# ===========================================================================

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "lut_depth.py"

LUT = {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"}
FF = {"CLK": "input", "DI": "input", "CE": "input", "LSR": "input", "Q": "output"}
CARRY = {pin: "input" for pin in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN")}
CARRY.update({"S0": "output", "S1": "output", "COUT": "output"})


def cell(kind, directions, **connections):
    full = {pin: connections.get(pin, ["0"]) for pin in directions}
    return {"type": kind, "port_directions": directions, "connections": full}


def netlist():
    # Flop 2 feeds two LUTs in series, then a two-cell carry chain whose
    # second cell takes the second LUT, into flop 10
    cells = {
        "source": cell("TRELLIS_FF", FF, Q=[2]),
        "first": cell("LUT4", LUT, A=[2], Z=[3]),
        "second": cell("LUT4", LUT, A=[3], Z=[4]),
        "low": cell("CCU2C", CARRY, A0=[2], S0=[5], COUT=[6]),
        "high": cell("CCU2C", CARRY, A0=[4], CIN=[6], S0=[7]),
        "sink": cell("TRELLIS_FF", FF, DI=[7], Q=[8]),
        "near": cell("TRELLIS_FF", FF, DI=[5], Q=[9]),
    }
    ports = {"result": {"direction": "output", "bits": [8]}}
    return {"modules": {"unit": {"ports": ports, "cells": cells}}}


def run(tmp_path, design, *options):
    path = tmp_path / "unit.json"
    path.write_text(json.dumps(design))
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *options],
                          capture_output=True, text=True)


def test_luts_and_chain(tmp_path):
    result = run(tmp_path, netlist(), "--top", "unit")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0].startswith("deepest 3 levels")
    assert lines[1].split() == ["3", "sink.DI"]
    assert ["1", "near.DI"] in [line.split() for line in lines]


def test_match(tmp_path):
    result = run(tmp_path, netlist(), "--top", "unit", "--match", "near")
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines()[1].split() == ["1", "near.DI"]


def test_unknown_cell_fails(tmp_path):
    design = netlist()
    design["modules"]["unit"]["cells"]["second"]["type"] = "PFUMX"
    result = run(tmp_path, design, "--top", "unit")
    assert result.returncode == 1
    assert "PFUMX" in result.stderr


def test_missing_module_fails(tmp_path):
    result = run(tmp_path, netlist(), "--top", "other")
    assert result.returncode == 1
    assert "no module other" in result.stderr
