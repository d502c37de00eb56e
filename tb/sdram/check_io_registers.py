#!/usr/bin/env python3
# ============================================================================
# check_io_registers.py  SDRAM and quad-SPI pin registers in I/O cells
# ============================================================================
#
# check_io_registers.py IO_REGISTERS_TSV NEXTPNR_LOG

import re
import sys

PIN_CLOCK_NET = "sdram_pin_clock"


def expected():
    pads = {"sdram_clock": "ddr"}
    for name in ("sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"):
        pads[name] = "output"
    for bit in range(2):
        pads["sdram_ba[%d]" % bit] = "output"
    for bit in range(12):
        pads["sdram_address[%d]" % bit] = "output"
    for bit in range(32):
        pads["sdram_dq[%d]" % bit] = "both"
    for bit in range(4):
        pads["qspi_io[%d]" % bit] = "output"
    return pads


def read_cells(path):
    cells = {}
    with open(path) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        if header != ["type", "site", "pad", "mode", "input", "output", "tristate"]:
            raise ValueError("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(listing, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ValueError("%s:%d: cannot parse %r" % (path, number, line))
            cells[fields[2]] = dict(zip(header, fields))
    return cells


def kind_of(cell):
    if cell["mode"] == "IDDRX1_ODDRX1":
        return "ddr"
    input_register = cell["input"] == "FF"
    output_register = cell["output"] == "FF"
    if input_register and output_register:
        return "both"
    if output_register:
        return "output"
    if input_register:
        return "input"
    return "none"


def main():
    if len(sys.argv) != 3:
        print("usage: check_io_registers.py IO_REGISTERS_TSV NEXTPNR_LOG", file=sys.stderr)
        return 2
    try:
        cells = read_cells(sys.argv[1])
        with open(sys.argv[2]) as handle:
            log = handle.read()
    except (OSError, ValueError) as error:
        print("check_io_registers: %s" % error, file=sys.stderr)
        return 1

    failures = []
    counts = {}
    for pad, kind in expected().items():
        cell = cells.get(pad)
        found = kind_of(cell) if cell else "none"
        if found != kind:
            failures.append("%s: %s register expected, %s placed" % (pad, kind, found))
        else:
            counts[kind] = counts.get(kind, 0) + 1

    # The pin clock must reach its I/O cell on a global network
    promoted = re.search(r"promoting clock net \S*%s to global network" % PIN_CLOCK_NET, log)
    if not promoted:
        failures.append("%s is not promoted to a global network" % PIN_CLOCK_NET)

    for failure in failures:
        print("check_io_registers: %s" % failure)
    print("check_io_registers: %d DDR, %d output, %d input and output pads in I/O cells, "
          "pin clock %son a global network" % (counts.get("ddr", 0), counts.get("output", 0),
                                               counts.get("both", 0), "" if promoted else "not "))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
