#!/usr/bin/env python3
# ============================================================================
# mutate.py  Planted-fault draw and check runner
# ============================================================================
"""Draws faults into copies of the design and checks that the tests catch them.

    mutate.py draw  --table T --seed S --count N --kind design|flow
    mutate.py run   --table T [--only ID] [--jobs J]

A row holds the file, the text of the faulted line (its anchor), the
occurrence of that text in the file, the operator and the faulted text. The
anchor, not the line number, locates the fault, so a moved line keeps its
fault. A row whose anchor is no longer found stops the run with an error:
the row must then be updated to follow its line.
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIELDS = ["id", "file", "occurrence", "operator", "check", "status", "anchor", "fault"]

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------

SWAPS = {
    "relational": [("==", "!="), ("!=", "=="), (">=", "<"), ("<=", ">"),
                   (" < ", " >= "), (" > ", " <= ")],
    "arithmetic": [(" + ", " - "), (" - ", " + ")],
    "logical":    [("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")],
}


def depth_at(line, index):
    return line[:index].count("(") - line[:index].count(")")


def apply_swap(line, pairs):
    """Swaps the first operator found inside parentheses, so that a
    non-blocking assignment is never taken for a comparison."""
    for old, new in pairs:
        start = 0
        while True:
            index = line.find(old, start)
            if index < 0 or is_comment(line, index):
                break
            if depth_at(line, index) > 0:
                return line[:index] + new + line[index + len(old):]
            start = index + len(old)
    return None


DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg|parameter|localparam|integer|genvar)\b")


def is_comment(line, index):
    comment = line.find("//")
    if comment < 0:
        comment = line.find("#")
    return 0 <= comment <= index


def op_constant(line):
    if DECLARATION.match(line):
        return None
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w.'])", line):
        if is_comment(line, match.start()):
            return None
        value = int(match.group(1))
        return line[:match.start()] + str(value + 1) + line[match.end():]
    return None


def op_condition(line):
    match = re.search(r"\bif\s*\((.*)\)", line)
    if not match or is_comment(line, match.start()):
        return None
    inner = match.group(1)
    if inner.count("(") != inner.count(")"):
        return None
    return line[:match.start(1)] + "!(" + inner + ")" + line[match.end(1):]


def op_iotype(line):
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS33")
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")
    if "IO_TYPE=LVCMOS25" in line:
        return line.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")
    return None


def op_site(line):
    match = re.search(r'SITE\s+"([A-Z]+)(\d+)"', line)
    if not match:
        return None
    row, column = match.group(1), int(match.group(2))
    return line[:match.start(2)] + str(column + 1) + line[match.end(2):]


def op_frequency(line):
    match = re.search(r"FREQUENCY\s+(PORT|NET)\s+\"[^\"]+\"\s+([\d.]+)", line)
    if not match:
        return None
    value = float(match.group(2))
    return line[:match.start(2)] + ("%g" % (value / 2)) + line[match.end(2):]


DESIGN_OPERATORS = {
    "relational": lambda line: apply_swap(line, SWAPS["relational"]),
    "arithmetic": lambda line: apply_swap(line, SWAPS["arithmetic"]),
    "logical":    lambda line: apply_swap(line, SWAPS["logical"]),
    "constant":   op_constant,
    "condition":  op_condition,
}
FLOW_OPERATORS = {
    "io_type":   op_iotype,
    "site":      op_site,
    "frequency": op_frequency,
}

FLOW_CHECK = "/usr/bin/python3 flow/check_pins.py --verilog rtl/refit_top.v"
BENCH_OF_AREA = {"common": "link", "top": "top"}


def design_check(name):
    """The testbench that covers a design file: its area's own, else the top's."""
    parts = name.split("/")
    area = parts[1] if len(parts) > 2 else "top"
    bench = BENCH_OF_AREA.get(area, area)
    if os.path.exists(os.path.join(ROOT, "tb", bench, "run.sh")) and bench != "top":
        return "tb/%s/run.sh" % bench
    return "tb/top/run.sh smoke"

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            values = line.rstrip("\n").split("\t")
            if len(values) != len(FIELDS):
                sys.exit("mutate: unparsed table line: %r" % line)
            rows.append(dict(zip(FIELDS, values)))
    return rows


def write_table(path, rows):
    with open(path, "w") as handle:
        handle.write("# Planted faults, drawn by flow/mutate.py draw; rows are only added.\n")
        handle.write("# " + "\t".join(FIELDS) + "\n")
        for row in rows:
            handle.write("\t".join(row[name] for name in FIELDS) + "\n")


def candidate_files(kind):
    listing = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True,
                             text=True, check=True).stdout.split()
    if kind == "design":
        return sorted(name for name in listing
                      if name.startswith("rtl/") and name.endswith(".v")
                      and not name.startswith("rtl/clocking/"))
    return sorted(name for name in listing if name.startswith("constraints/")
                  and name.endswith(".lpf"))


def code_line(text):
    stripped = text.strip()
    return stripped and not stripped.startswith(("//", "#", "*", "/*", "`"))


def draw(arguments):
    rows = read_table(arguments.table)
    generator = random.Random(arguments.seed)
    operators = DESIGN_OPERATORS if arguments.kind == "design" else FLOW_OPERATORS
    files = candidate_files(arguments.kind)
    if not files:
        sys.exit("mutate: no %s files to draw from" % arguments.kind)
    added = 0
    attempts = 0
    while added < arguments.count:
        attempts += 1
        if attempts > 10000:
            sys.exit("mutate: no applicable line found")
        name = generator.choice(files)
        with open(os.path.join(ROOT, name)) as handle:
            lines = handle.read().split("\n")
        number = generator.randrange(len(lines))
        text = lines[number]
        if not code_line(text):
            continue
        names = sorted(operators)
        generator.shuffle(names)
        for operator in names:
            fault = operators[operator](text)
            if fault is None or fault == text:
                continue
            occurrence = sum(1 for earlier in lines[:number] if earlier == text)
            check = design_check(name) if arguments.kind == "design" else FLOW_CHECK
            rows.append({"id": "M%02d" % (len(rows) + 1), "file": name,
                         "occurrence": str(occurrence), "operator": operator,
                         "check": check, "status": "open",
                         "anchor": text, "fault": fault})
            added += 1
            break
    write_table(arguments.table, rows)
    for row in rows[-added:]:
        print("%s %s [%s] %s" % (row["id"], row["file"], row["operator"], row["fault"].strip()))

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------


def plant(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    seen = 0
    for number, text in enumerate(lines):
        if text == row["anchor"]:
            if seen == int(row["occurrence"]):
                lines[number] = row["fault"]
                with open(path, "w") as handle:
                    handle.write("\n".join(lines))
                return number + 1
            seen += 1
    sys.exit("mutate: %s: anchor not found in %s; the row must follow its line"
             % (row["id"], row["file"]))


def copy_tree(tree):
    if os.path.exists(tree):
        shutil.rmtree(tree)
    listing = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True,
                             text=True, check=True).stdout.split()
    for name in listing:
        target = os.path.join(tree, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), target)


def run(arguments):
    rows = read_table(arguments.table)
    if not rows:
        sys.exit("mutate: table %s has no rows" % arguments.table)
    base = os.path.join(os.environ.get("BUILD_ROOT", os.path.join(ROOT, "build")), "mutants")
    missed = []
    started = []

    # Baseline
    # Every check must pass on the unfaulted tree, or a failing check would
    # count as a caught fault.
    checks = sorted(set(row["check"] for row in rows if row["status"] != "equivalent"
                        and (not arguments.only or row["id"] in arguments.only)))
    baseline = []
    for number, check in enumerate(checks):
        tree = os.path.join(base, "baseline%d" % number)
        copy_tree(tree)
        log = open(os.path.join(base, "baseline%d.log" % number), "w")
        process = subprocess.Popen(check, shell=True, cwd=tree, stdout=log, stderr=subprocess.STDOUT,
                                   env=dict(os.environ, BUILD_ROOT=os.path.join(tree, "build")))
        baseline.append((check, process, log))
    for row in rows:
        if arguments.only and row["id"] not in arguments.only:
            continue
        if row["status"] == "equivalent":
            print("%s equivalent, listed and not run" % row["id"])
            continue
        tree = os.path.join(base, row["id"])
        copy_tree(tree)
        line = plant(row, tree)
        log = open(os.path.join(base, row["id"] + ".log"), "w")
        # A faulted tree is caught at its first failing test, so the unit
        # scripts are told to stop there
        process = subprocess.Popen(row["check"], shell=True, cwd=tree, stdout=log,
                                   stderr=subprocess.STDOUT,
                                   env=dict(os.environ, BUILD_ROOT=os.path.join(tree, "build"),
                                            STOP_AT_FAILURE="1"))
        started.append((row, line, process, time.time(), log))
    failed_baseline = []
    for check, process, log in baseline:
        try:
            code = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            code = None
        log.close()
        print("baseline %s: %s" % (check, "passed" if code == 0 else "FAILED"))
        if code != 0:
            failed_baseline.append(check)
    for row, line, process, start, log in started:
        try:
            code = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            code = None
        log.close()
        elapsed = time.time() - start
        if code is None:
            verdict = "TIMED OUT"
        else:
            verdict = "caught" if code != 0 else "MISSED"
        print("%s %s:%d [%s] %s in %.0f s (%s)" % (row["id"], row["file"], line, row["operator"],
                                                    verdict, elapsed, row["check"]))
        if verdict != "caught":
            missed.append(row["id"])
    if failed_baseline:
        print("mutate: %d check(s) fail without a planted fault, so no verdict stands"
              % len(failed_baseline))
        return 2
    if missed:
        print("mutate: %d planted fault(s) not caught: %s" % (len(missed), " ".join(missed)))
        return 1
    print("mutate: every planted fault caught")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--table", required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--kind", choices=["design", "flow"], required=True)
    running = sub.add_parser("run")
    running.add_argument("--table", required=True)
    running.add_argument("--only", nargs="*")
    running.add_argument("--timeout", type=float, default=1800)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
