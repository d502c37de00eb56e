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


# ---------------------------------------------------------------------------
# Block RAMs and multipliers
# ---------------------------------------------------------------------------
RAM = {"CLKA": "input", "ADA0": "input", "DIA0": "input", "WEA": "input", "DOA0": "output"}
MULTIPLIER = {"CLK0": "input", "A0": "input", "B0": "input", "SIGNEDA": "input", "P0": "output"}
REGISTERED = {"REG_INPUTA_CLK": "CLK0", "REG_INPUTB_CLK": "CLK0", "REG_OUTPUT_CLK": "CLK0"}


def block_netlist(multiplier_parameters=REGISTERED):
    # Flop 2 reaches the RAM address through two LUTs and the multiplier
    # through one. The RAM output feeds one LUT into flop 10, and the
    # product goes straight into flop 11.
    cells = {
        "source": cell("TRELLIS_FF", FF, Q=[2]),
        "first": cell("LUT4", LUT, A=[2], Z=[3]),
        "second": cell("LUT4", LUT, A=[3], Z=[4]),
        "ram": cell("DP16KD", RAM, CLKA=[2], ADA0=[4], DIA0=[2], WEA=["1"], DOA0=[5]),
        "after_ram": cell("LUT4", LUT, A=[5], B=[2], Z=[6]),
        "ram_sink": cell("TRELLIS_FF", FF, DI=[6], Q=[10]),
        "multiplier": cell("MULT18X18D", MULTIPLIER, CLK0=[2], A0=[3], B0=[2], SIGNEDA=["0"], P0=[7]),
        "product_sink": cell("TRELLIS_FF", FF, DI=[7], Q=[11]),
    }
    cells["multiplier"]["parameters"] = dict(multiplier_parameters)
    return {"modules": {"unit": {"ports": {}, "cells": cells}}}


def endpoints(result):
    return {line.split()[1]: int(line.split()[0]) for line in result.stdout.splitlines()[1:]}


def test_blocks_end_and_start_paths(tmp_path):
    result = run(tmp_path, block_netlist(), "--top", "unit", "--count", "20")
    assert result.returncode == 0, result.stderr
    found = endpoints(result)
    assert result.stdout.startswith("deepest 2 levels")
    assert found["ram.ADA0"] == 2
    assert found["ram.DIA0"] == 0
    assert found["ram_sink.DI"] == 1
    assert found["multiplier.A0"] == 1
    assert found["product_sink.DI"] == 0
    assert "ram.CLKA" not in found and "ram.WEA" not in found
    assert "multiplier.CLK0" not in found and "multiplier.SIGNEDA" not in found


def test_output_register_alone_qualifies(tmp_path):
    result = run(tmp_path, block_netlist({"REG_OUTPUT_CLK": "CLK0"}), "--top", "unit")
    assert result.returncode == 0, result.stderr


def test_combinational_multiplier_fails(tmp_path):
    parameters = {"REG_INPUTA_CLK": "CLK0", "REG_INPUTB_CLK": "NONE", "REG_OUTPUT_CLK": "NONE"}
    result = run(tmp_path, block_netlist(parameters), "--top", "unit")
    assert result.returncode == 1
    assert "MULT18X18D multiplier has a path without a register stage" in result.stderr


def test_block_without_directions_fails(tmp_path):
    design = block_netlist()
    del design["modules"]["unit"]["cells"]["ram"]["port_directions"]
    result = run(tmp_path, design, "--top", "unit")
    assert result.returncode == 1
    assert "DP16KD ram has no port directions" in result.stderr
