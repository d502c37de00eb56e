#!/usr/bin/env python3
# ===========================================================================
# router_progress.py  Routing progress of a nextpnr-ecp5 run, from its log
# ===========================================================================
#
# flow/router_progress.py nextpnr.log [--every N]
#
# Prints one line per router2 iteration (iteration, wires in use, overused
# wires, total overuse) and one per router1 batch (iterations, arcs left,
# seconds), then whether routing finished. Exits with 2 when the log cannot
# be read or holds no routing progress at all.

import argparse
import re
import sys

ROUTER2 = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)")
ROUTER1 = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+-?\d+\s+-?\d+ \|\s+(\d+)\|\s+([0-9.]+)\s+([0-9.]+)\|")
FINISHED = re.compile(r"^Info: Routing complete\.")
ROUTER2_TIME = re.compile(r"Router2 time ([0-9.]+)s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--every", type=int, default=1,
                        help="print every Nth router1 batch (default: all)")
    args = parser.parse_args()
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"router_progress.py: {args.log}: cannot read: {error.strerror}", file=sys.stderr)
        return 2

    router2 = []
    router1 = []
    finished = False
    router2_time = None
    for line in lines:
        match = ROUTER2.search(line)
        if match:
            router2.append(tuple(int(value) for value in match.groups()))
            continue
        match = ROUTER1.match(line)
        if match:
            router1.append((int(match.group(1)), int(match.group(2)), float(match.group(4))))
            continue
        match = ROUTER2_TIME.search(line)
        if match:
            router2_time = float(match.group(1))
        if FINISHED.match(line):
            finished = True

    if not router2 and not router1:
        print(f"router_progress.py: {args.log}: no router2 iteration and no router1 batch",
              file=sys.stderr)
        return 2
    if router2:
        print("router2\titeration\twires\toverused\toveruse")
        for iteration, wires, overused, overuse in router2:
            print(f"router2\t{iteration}\t{wires}\t{overused}\t{overuse}")
        if router2_time is not None:
            print(f"router2\ttime\t{router2_time:.0f} s")
    if router1:
        print("router1\titerations\tarcs left\tseconds")
        for index, (count, left, seconds) in enumerate(router1):
            if index % args.every == 0 or index == len(router1) - 1:
                print(f"router1\t{count}\t{left}\t{seconds:.0f}")
    print("routing finished" if finished else "routing not finished")
    return 0


if __name__ == "__main__":
    sys.exit(main())
