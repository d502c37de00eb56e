#!/usr/bin/env python3
# ===========================================================================
# io_terms.py  Routed terms of the I/O budgets from nextpnr runs
# ===========================================================================

import argparse
import pathlib
import re
import sys

from endpoint_report import CheckError as CellsError, read_cells
from timing_summary import CheckError, load_report

CLOCKS = (("sdram", "sdram_core_clock"), ("rx_a", "rx_a_word_clock"), ("rx_b", "rx_b_word_clock"),
          ("tx", "tx_word_clock"), ("qspi", "qspi_sck"))
IO_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")

# Pad register groups: (label, clock, pad pattern, direction)
REGISTER_GROUPS = (
    ("sdram command and address in", "sdram", r"sdram_(address|ras_n|cas_n|we_n|cs_n|cke)", "in"),
    ("sdram write data in", "sdram", r"sdram_dq", "in"),
    ("sdram read data out", "sdram", r"sdram_dq", "out"),
    ("qspi read data in", "qspi", r"qspi_io", "in"),
    ("tx data in", "tx", r"tx_data", "in"),
    ("rx_a data out", "rx_a", r"rx_a_data", "out"),
    ("rx_b data out", "rx_b", r"rx_b_data", "out"),
)


def load_run(directory):
    report = load_report(directory / "report.json")
    for section in ("critical_paths", "detailed_net_timings"):
        if not report[section]:
            raise CheckError(f"{directory / 'report.json'}: section {section} is empty")
    return report, read_cells(directory / "cells.tsv")


def clock_of(report, key):
    names = [name for name in report["fmax"] if name.endswith(key) or key + "$" in name]
    if len(names) != 1:
        raise CheckError(f"fmax names {len(names)} clocks for {key}")
    entry = report["fmax"][names[0]]
    try:
        return names[0], float(entry["achieved"]), float(entry["constraint"])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"fmax entry of {names[0]} is incomplete")


def event_of(report, key):
    return "<async>" if key == "<async>" else "posedge " + clock_of(report, key)[0]


def critical_path(report, launch, capture):
    start, end = event_of(report, launch), event_of(report, capture)
    found = [entry for entry in report["critical_paths"]
             if entry.get("from") == start and entry.get("to") == end]
    if len(found) != 1:
        raise CheckError(f"{len(found)} critical paths from {start} to {end}")
    segments = found[0].get("path")
    try:
        total = sum(float(segment["delay"]) for segment in segments)
        first, last = segments[0]["from"], segments[-1]["to"]
        fabric = first["loc"] if launch != "<async>" else last["loc"]
        return total, first["cell"], first["port"], last["cell"], last["port"], tuple(fabric)
    except (KeyError, IndexError, TypeError, ValueError):
        raise CheckError(f"critical path from {start} to {end} not understood")


def pad_of(cell, pattern):
    match = re.fullmatch(rf"({pattern}(\[\d+\])?)\$tr_io", cell)
    return match.group(1) if match else None


def async_terms(report):
    terms = {}

    # DQ output enable
    total, start, _, end, port, loc = critical_path(report, "sdram_core_clock", "<async>")
    pad = pad_of(end, "sdram_dq")
    if "sdram_dq_enable" not in start or pad is None or port != "T":
        raise CheckError(f"worst sdram path to a pad runs from {start} to {end}.{port}, not the DQ enable")
    terms["r_oe"] = (total, pad, loc)

    # Quad-SPI pads into the SCK domain
    total, start, port, _, _, loc = critical_path(report, "<async>", "qspi_sck")
    pad = pad_of(start, "qspi_io")
    if pad is None or port != "O":
        raise CheckError(f"worst path into the qspi_sck domain starts at {start}.{port}, not an IO pad")
    terms["r_q,max"] = (total, pad, loc)

    # Quad-SPI IO enable
    total, start, _, end, port, loc = critical_path(report, "qspi_sck", "<async>")
    pad = pad_of(end, "qspi_io")
    if "qspi_io_enable" not in start or pad is None or port != "T":
        raise CheckError(f"worst qspi_sck path to a pad runs from {start} to {end}.{port}, not the IO enable")
    terms["r_en"] = (total, pad, loc)
    return terms


def register_paths(report):
    # Endpoints are listed once per launch clock under the event of the
    # net's first one, so only same-clock rows of same-clock nets count.
    worst = {}
    for label, clock, pattern, direction in REGISTER_GROUPS:
        event = event_of(report, dict(CLOCKS)[clock])
        arrival = None
        for net in report["detailed_net_timings"]:
            try:
                if net["event"] != event:
                    continue
                driver = net["driver"]
                for endpoint in net["endpoints"]:
                    if endpoint["event"] != event:
                        continue
                    if direction == "in":
                        cell, port = endpoint["cell"], endpoint["port"]
                    else:
                        cell, port = driver, net["port"]
                    if not re.fullmatch(rf"{pattern}(\[\d+\])?\$tr_io\$IOL", cell):
                        continue
                    if not re.fullmatch(r"TXDATA\d" if direction == "in" else r"RXDATA\d|INFF", port):
                        continue
                    arrival = max(arrival or 0.0, float(endpoint["delay"][1]))
            except (KeyError, IndexError, TypeError, ValueError):
                raise CheckError(f"net entry not understood: {str(net)[:200]}")
        if arrival is None:
            raise CheckError(f"no timed path {'into' if direction == 'in' else 'out of'} the {label.split()[0]} "
                             f"pad registers ({label})")
        worst[label] = arrival
    return worst


def placement(cells):
    sites = {name: place for name, place in cells.items() if place[0] in IO_TYPES}
    if not sites:
        raise CheckError("cells.tsv lists no I/O cell")
    front = sorted((place[1], place[2]) for name, place in cells.items()
                   if place[0] == "TRELLIS_FF" and name.startswith("qspi."))
    if not front:
        raise CheckError("cells.tsv lists no quad-SPI flip-flop")
    return sites, front


def percentile_span(values):
    values = sorted(values)
    low = values[int(0.1 * (len(values) - 1))]
    high = values[int(0.9 * (len(values) - 1))]
    return f"{low} to {high}"


def main():
    parser = argparse.ArgumentParser(description="Routed terms of the I/O budgets from nextpnr runs.")
    parser.add_argument("runs", nargs="+", type=pathlib.Path,
                        help="run directories holding report.json (--report --detailed-timing-report) and cells.tsv")
    args = parser.parse_args()

    rows = {}
    sites_of = {}
    try:
        for directory in args.runs:
            report, cells = load_run(directory)
            column = {}
            for name, key in CLOCKS:
                _, achieved, target = clock_of(report, key)
                verdict = "" if achieved > target else " FAIL"
                column[f"{name} fmax (MHz, target {target:.2f})"] = f"{achieved:.2f}{verdict}"
            for term, (total, pad, where) in async_terms(report).items():
                column[f"{term} (ns)"] = f"{total:.2f}"
                column[f"{term} pad"] = pad
                column[f"{term} fabric end (x, y)"] = f"{where[0]}, {where[1]}"
            for label, arrival in register_paths(report).items():
                column[f"{label}, arrival (ns)"] = f"{arrival:.2f}"
            sites, front = placement(cells)
            sites_of[directory] = sites
            column["I/O cells placed"] = str(len(sites))
            column["qspi flip-flops x (10 to 90 %)"] = percentile_span(x for x, _ in front)
            column["qspi flip-flops y (10 to 90 %)"] = percentile_span(y for _, y in front)
            rows[directory] = column
    except (CheckError, CellsError) as error:
        print(f"io_terms: FAIL: {directory}: {error}", file=sys.stderr)
        return 2

    # I/O sites against the first run
    first = args.runs[0]
    for directory in args.runs:
        moved = [name for name, place in sites_of[first].items() if sites_of[directory].get(name) != place]
        extra = set(sites_of[directory]) - set(sites_of[first])
        rows[directory][f"I/O cells moved from {first.name}"] = str(len(moved) + len(extra))

    names = [directory.name for directory in args.runs]
    width = max(len(term) for term in rows[first])
    columns = [max(len(name), *(len(rows[d][term]) for term in rows[d])) for name, d in zip(names, args.runs)]
    print(f"{'term':<{width}}  " + "  ".join(f"{name:>{size}}" for name, size in zip(names, columns)))
    for term in rows[first]:
        print(f"{term:<{width}}  " + "  ".join(f"{rows[d][term]:>{size}}" for d, size in zip(args.runs, columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
