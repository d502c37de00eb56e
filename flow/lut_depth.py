#!/usr/bin/env python3
# ===========================================================================
# lut_depth.py  LUT levels between registers of an ECP5 netlist
# ===========================================================================

import argparse
import json
import re
import sys

# A LUT4 and a distributed RAM read count one level each. A CCU2C chain
# counts one level above its deepest data input, and its carry is free,
# because the carry path is a fraction of a LUT delay.
ENDPOINTS = {"TRELLIS_FF": ("DI", "CE", "LSR"), "TRELLIS_DPR16X4": ("DI", "WAD", "WRE")}
CARRY_DATA = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
KNOWN = {"LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D", "$scopeinfo"}

# Block RAMs and multipliers end a path at every connected input and start
# one at level 0 on every output. The block RAM read is always registered. A
# multiplier qualifies only when a register stage lies on each of its paths,
# so a combinational product is refused rather than counted as a register.
BLOCKS = ("DP16KD", "MULT18X18D")
CLOCK_PIN = re.compile(r"^CLK[AB0-9]?$")


class NetlistError(Exception):
    pass


def load_module(path, top):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = netlist.get("modules", {})
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    module = modules[top]
    unknown = sorted({cell["type"] for cell in module["cells"].values()} - KNOWN)
    if unknown:
        raise NetlistError(f"cell types without a level rule: {', '.join(unknown)}")
    for name, cell in module["cells"].items():
        if cell["type"] in BLOCKS and not cell.get("port_directions"):
            raise NetlistError(f"{cell['type']} {name} has no port directions")
        if cell["type"] == "MULT18X18D" and not registered_multiplier(cell):
            raise NetlistError(f"MULT18X18D {name} has a path without a register stage")
    return module


def registered_multiplier(cell):
    parameters = cell.get("parameters", {})

    def clocked(stage):
        return parameters.get(f"REG_{stage}_CLK", "NONE").strip() not in ("", "NONE")

    inputs = clocked("INPUTA") and clocked("INPUTB")
    return inputs or clocked("PIPELINE") or clocked("OUTPUT")


def levels(module):
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    depth = {}

    def deepest(bits):
        return max((level(bit) for bit in bits), default=0)

    def level(bit):
        if not isinstance(bit, int) or bit not in driver:
            return 0
        if bit in depth:
            return depth[bit]
        name, port = driver[bit]
        cell = cells[name]
        connections = cell["connections"]
        if cell["type"] == "LUT4":
            result = deepest(connections[pin][0] for pin in "ABCD") + 1
        elif cell["type"] == "CCU2C":
            data = deepest(connections[pin][0] for pin in CARRY_DATA) + 1
            result = max(data, level(connections["CIN"][0]))
        elif cell["type"] == "TRELLIS_DPR16X4" and port == "DO":
            result = deepest(connections["RAD"]) + 1
        else:
            result = 0
        depth[bit] = result
        return result

    results = []
    for name, cell in cells.items():
        for pin in ENDPOINTS.get(cell["type"], ()):
            for bit in cell["connections"].get(pin, []):
                results.append((level(bit), f"{name}.{pin}"))

    # Block inputs, constants and clocks left out
    for name, cell in cells.items():
        if cell["type"] not in BLOCKS:
            continue
        for pin, direction in cell["port_directions"].items():
            if direction != "input" or CLOCK_PIN.match(pin):
                continue
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int):
                    results.append((level(bit), f"{name}.{pin}"))
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                results.append((level(bit), f"port {name}"))
    return results


def main():
    parser = argparse.ArgumentParser(description="List the deepest register inputs of a netlist.")
    parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", required=True, help="module to measure")
    parser.add_argument("--count", type=int, default=10, help="endpoints to list")
    parser.add_argument("--match", help="list only endpoints whose name matches this expression")
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    try:
        results = levels(load_module(arguments.netlist, arguments.top))
    except NetlistError as error:
        print(f"lut_depth: {error}", file=sys.stderr)
        return 1
    if not results:
        print("lut_depth: no register input or output port found", file=sys.stderr)
        return 1
    if arguments.match:
        results = [entry for entry in results if re.search(arguments.match, entry[1])]
    results.sort(key=lambda entry: (-entry[0], entry[1]))

    histogram = {}
    for entry in results:
        histogram[entry[0]] = histogram.get(entry[0], 0) + 1
    print(f"deepest {results[0][0] if results else 0} levels; endpoints by level: "
          + ", ".join(f"{key}: {histogram[key]}" for key in sorted(histogram, reverse=True)))
    for value, name in results[:arguments.count]:
        print(f"{value:3d}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
