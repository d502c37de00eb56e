#!/usr/bin/env python3
# ============================================================================
# endpoint_report.py  Failing register inputs of a nextpnr run, by family
# ============================================================================

import argparse
import collections
import json
import re
import sys

CAPTURE_PORTS = {"TRELLIS_FF": {"DI", "M", "CE", "LSR"}}
PRIMITIVE = re.compile(r"_(LUT4|TRELLIS_FF|TRELLIS_DPR16X4|TRELLIS_COMB|CCU2C|DP16KD|MULT18X18D|ALU54B)(_|\$|$)")


class CheckError(Exception):
    pass


def family(cell):
    """Register or signal family of a yosys cell name (bits and primitive suffixes dropped)."""
    cut = PRIMITIVE.search(cell)
    name = cell[:cut.start()] if cut else cell.split("$")[0]
    name = re.sub(r"(\.\d+)+", "", name)
    name = re.sub(r"_DO_\d+$", "", name)
    return name


def source_lines(netlist_path):
    """RTL source of every cell of a yosys netlist, the first design file of its src attribute."""
    try:
        with open(netlist_path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {netlist_path}: {error}")
    tops = [module for module in netlist.get("modules", {}).values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise CheckError(f"{netlist_path} has no single top module")
    sources = {}
    for name, cell in tops[0].get("cells", {}).items():
        src = cell.get("attributes", {}).get("src", "")
        design = [part for part in src.split("|") if part.startswith("rtl/")]
        line = re.match(r"(rtl/[^:]+:\d+)", design[0]) if design else None
        if line:
            sources[name] = line.group(1)
    if not sources:
        raise CheckError(f"{netlist_path}: no cell carries an rtl/ source")
    return sources


def load(report_path, cells_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {report_path}: {error}")
    for key in ("fmax", "detailed_net_timings"):
        if key not in report:
            raise CheckError(f"{report_path} has no {key} section (run nextpnr with --detailed-timing-report)")
    if not report["detailed_net_timings"]:
        raise CheckError(f"{report_path}: detailed_net_timings is empty")

    types = {name: place[0] for name, place in read_cells(cells_path).items()}
    return report, types


def read_cells(cells_path):
    """Placed cells written by flow/write_cells.py, as name: (type, x, y, z)."""
    cells = {}
    try:
        with open(cells_path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise CheckError(f"{cells_path}:{number}: expected five fields, got {len(fields)}")
                try:
                    cells[fields[4]] = (fields[0], *map(int, fields[1:4]))
                except ValueError:
                    raise CheckError(f"{cells_path}:{number}: site is not numeric")
    except OSError as error:
        raise CheckError(f"cannot read {cells_path}: {error}")
    if not cells:
        raise CheckError(f"{cells_path} lists no cell")
    return cells


def analyse(report, types, margin=0.0):
    # nextpnr lists the arrival at every register input, with the launch
    # event on the net and the capture event on the input
    arrivals = []
    for net in report["detailed_net_timings"]:
        try:
            for endpoint in net["endpoints"]:
                if endpoint["event"] == net["event"]:
                    arrivals.append((endpoint["cell"], endpoint["port"], endpoint["event"], endpoint["delay"][1]))
        except (KeyError, IndexError, TypeError):
            raise CheckError(f"net entry not understood: {str(net)[:200]}")

    periods = {}
    for clock, figures in report["fmax"].items():
        try:
            periods[clock] = 1000.0 / figures["constraint"]
        except (KeyError, TypeError, ZeroDivisionError):
            raise CheckError(f"fmax entry of {clock} not understood")

    # Inputs captured on the clock that launched them
    failing = collections.defaultdict(list)
    worst = {}
    for cell, port, event, arrival in arrivals:
        kind = types.get(cell)
        if kind is None:
            raise CheckError(f"cell {cell} is not in the placed cells")
        if kind in CAPTURE_PORTS and port not in CAPTURE_PORTS[kind]:
            continue
        clock = event.split(" ", 1)[1] if " " in event else None
        if clock not in periods:
            continue
        worst[clock] = max(worst.get(clock, 0.0), arrival)
        if arrival > periods[clock] - margin:
            failing[clock].append((arrival, cell, port))
    return periods, worst, failing


def main():
    parser = argparse.ArgumentParser(description="List every endpoint over its clock period, by register family.")
    parser.add_argument("report", help="JSON written by nextpnr --report with --detailed-timing-report")
    parser.add_argument("--cells", required=True, help="placed cells (type, x, y, z, name) from flow/write_cells.py")
    parser.add_argument("--families", type=int, default=60, help="families listed per clock")
    parser.add_argument("--netlist", help="netlist JSON given to nextpnr, to name each family by its RTL line")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="also list the inputs within this many ns of their period")
    args = parser.parse_args()
    if args.margin < 0:
        parser.error("--margin must not be negative")

    try:
        report, types = load(args.report, args.cells)
        periods, worst, failing = analyse(report, types, args.margin)
        sources = source_lines(args.netlist) if args.netlist else {}
    except CheckError as error:
        print(f"endpoint_report: FAIL: {error}", file=sys.stderr)
        return 2
    if not worst:
        print("endpoint_report: FAIL: no endpoint matched a constrained clock", file=sys.stderr)
        return 2

    # Summary by clock
    print(f"{'clock':40s} {'period':>7s} {'worst':>7s} {'failing':>8s} {'families':>9s}")
    for clock in sorted(periods):
        if clock not in worst:
            continue
        over = [entry for entry in failing.get(clock, []) if entry[0] > periods[clock]]
        families = {family(cell) for _arrival, cell, _port in over}
        print(f"{clock:40s} {periods[clock]:7.2f} {worst[clock]:7.2f} {len(over):8d} "
              f"{len(families):9d}")

    # Families
    for clock in sorted(failing):
        groups = collections.defaultdict(list)
        for entry in failing[clock]:
            name = family(entry[1])
            if sources:
                name = sources.get(entry[1], "no source") + "  " + name
            groups[name].append(entry)
        ranked = sorted(groups.items(), key=lambda item: -max(item[1])[0])
        heading = f"period {periods[clock]:.2f} ns"
        if args.margin:
            heading += f", inputs over {periods[clock] - args.margin:.2f} ns"
        print(f"\n{clock} ({heading})")
        print(f"  {'endpoint family':70s} {'count':>6s} {'worst':>7s}  ports")
        for name, entries in ranked[:args.families]:
            ports = ",".join(sorted({port for _arrival, _cell, port in entries}))
            print(f"  {name[:70]:70s} {len(entries):6d} {max(entries)[0]:7.2f}  {ports}")
        if len(ranked) > args.families:
            print(f"  ... {len(ranked) - args.families} more families")
    return 0


if __name__ == "__main__":
    sys.exit(main())
