#!/usr/bin/env python3
# ============================================================================
# coverage_report.py  Line coverage of the RTL per unit and file
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

# Instances below the design scope, by unit. Any other instance belongs to
# the top glue, so a new top-level instance is never dropped.
UNITS = [
    ("link receiver", ["port_a", "port_b"]),
    ("scheduler",     ["scheduler", "blocks_a", "blocks_b"]),
    ("accumulator",   ["accumulators"]),
    ("cache",         ["cache"]),
    ("fit cluster",   ["fitters"]),
    ("framer",        ["framer", "sent"]),
    ("transmitter",   ["transmitter"]),
    ("SDRAM",         ["table_store"]),
    ("control",       ["qspi", "registers"]),
]
TOP_GLUE = "top glue"

HEADER = "# SystemC::Coverage-3"
RECORD = re.compile(r"^C '(.*)' (\d+)$")
LINE_PAGES = ("v_line/", "v_branch/")
PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial|function|task)\b")


class CoverageError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_file_list(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CoverageError(f"{path}: cannot read: {error.strerror}")
    files = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            files.append(line.split()[0])
    if not files:
        raise CoverageError(f"{path}: names no source file")
    return files


def parse_lines(text):
    lines = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        if not first.isdigit() or (last and not last.isdigit()):
            raise ValueError(part)
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(path):
    """Coverage points of one Verilator data file as (keys, count)."""
    try:
        text = pathlib.Path(path).read_text(errors="replace")
    except OSError as error:
        raise CoverageError(f"{path}: cannot read: {error.strerror}")
    rows = text.splitlines()
    if not rows or rows[0].strip() != HEADER:
        raise CoverageError(f"{path}: not a Verilator coverage file (first line is not '{HEADER}')")

    points = []
    for number, row in enumerate(rows[1:], 2):
        if not row.strip() or row.startswith("#"):
            continue
        match = RECORD.match(row)
        if not match:
            raise CoverageError(f"{path}:{number}: unparsable line: {row[:80]!r}")
        keys = {}
        for field in match.group(1).split("\x01")[1:]:
            key, separator, value = field.partition("\x02")
            if not separator:
                raise CoverageError(f"{path}:{number}: field without a value: {field[:40]!r}")
            keys[key] = value
        for key in ("f", "l", "page", "h"):
            if key not in keys:
                raise CoverageError(f"{path}:{number}: point without '{key}'")
        try:
            keys["lines"] = parse_lines(keys["S"]) if keys.get("S") else set()
        except ValueError as error:
            raise CoverageError(f"{path}:{number}: unparsable line set {keys['S']!r} ({error})")
        points.append((keys, int(match.group(2))))
    if not points:
        raise CoverageError(f"{path}: holds no coverage point")
    return points


def read_exclusions(path, files):
    """Rows of excluded lines as (row, file, lines, reason).

    A row names a file, the text of a line (without its indentation), the
    number of lines from that line on, and the reason. The text must occur
    exactly once in the file, so a row follows its lines when they move.
    """
    try:
        rows = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise CoverageError(f"{path}: cannot read: {error.strerror}")
    excluded = []
    for number, row in enumerate(rows, 1):
        if not row.strip() or row.startswith("#"):
            continue
        fields = row.split("\t")
        if len(fields) != 4 or not fields[2].isdigit() or int(fields[2]) < 1 or not fields[3].strip():
            raise CoverageError(f"{path}:{number}: expected file, line text, line count and reason")
        name, anchor, count, reason = fields[0], fields[1].strip(), int(fields[2]), fields[3]
        if name not in files:
            raise CoverageError(f"{path}:{number}: {name} is not in the file list")
        try:
            source = pathlib.Path(name).read_text().splitlines()
        except OSError as error:
            raise CoverageError(f"{path}:{number}: {name}: cannot read: {error.strerror}")
        found = [index + 1 for index, text in enumerate(source) if text.strip() == anchor]
        if len(found) != 1:
            raise CoverageError(f"{path}:{number}: '{anchor}' occurs {len(found)} times in {name}, not once")
        excluded.append((f"{path}:{number}", name, range(found[0], found[0] + count), reason))
    return excluded


def unit_of(hierarchy, scope):
    """Unit of a design point, or None when the point lies outside the design."""
    if hierarchy == scope:
        return TOP_GLUE
    if not hierarchy.startswith(scope + "."):
        return None
    instance = hierarchy[len(scope) + 1:].split(".")[0]
    for unit, instances in UNITS:
        if instance in instances:
            return unit
    return TOP_GLUE


# ----------------------------------------------------------------------------
# Line coverage
# ----------------------------------------------------------------------------
# Counts of a point are summed over every instance of the group, so a line
# of a shared module is covered when any instance of the group executes it.
# A line is covered only when every point on it was hit.

def collect(points, files, scope):
    wanted = {str(pathlib.PurePosixPath(name)) for name in files}
    by_unit = collections.defaultdict(lambda: collections.defaultdict(int))
    by_file = collections.defaultdict(lambda: collections.defaultdict(int))
    for keys, count in points:
        if not keys["page"].startswith(LINE_PAGES):
            continue
        name = str(pathlib.PurePosixPath(keys["f"]))
        if name not in wanted:
            continue
        unit = unit_of(keys["h"], scope)
        if unit is None:
            continue
        point = (name, int(keys["l"]), keys.get("n", ""), keys.get("o", ""), keys.get("S", ""))
        by_unit[unit][point] += count
        by_file[name][point] += count
    return by_unit, by_file


def line_table(point_counts):
    """Per (file, line): list of (kind, count) of the points on it."""
    lines = collections.defaultdict(list)
    for (name, _, _, kind, line_set), count in point_counts.items():
        for line in parse_lines(line_set) if line_set else ():
            lines[(name, line)].append((kind, count))
    return lines


def summary(lines):
    covered = sum(1 for entries in lines.values() if all(count > 0 for _, count in entries))
    return covered, len(lines)


def structural(path):
    """True when a source holds no procedural code, so Verilator has no line to count."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CoverageError(f"{path}: cannot read: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return not PROCEDURAL.search(text)


def percent(covered, coverable):
    return 100.0 * covered / coverable if coverable else 0.0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Line coverage of the RTL per unit and per file")
    parser.add_argument("data", nargs="+", help="Verilator coverage files (coverage.dat)")
    parser.add_argument("--file-list", default="flow/refit_top.f")
    parser.add_argument("--scope", default="refit_top_tb.dut", help="hierarchy of the design")
    parser.add_argument("--minimum", type=float, default=90.0, help="percent a unit needs")
    parser.add_argument("--table", help="write the tables to this file as well")
    parser.add_argument("--uncovered", help="write the uncovered lines with their source here")
    parser.add_argument("--exclusions", help="lines that cannot execute by construction, with reasons")
    args = parser.parse_args()

    try:
        files = read_file_list(args.file_list)
        points = []
        for path in args.data:
            points.extend(read_points(path))
        by_unit, by_file = collect(points, files, args.scope)
        rows = read_exclusions(args.exclusions, files) if args.exclusions else []
        no_data = [name for name in files if name not in by_file and not structural(name)]
        empty = [name for name in files if name not in by_file and name not in no_data]
    except CoverageError as error:
        print(f"coverage_report.py: {error}", file=sys.stderr)
        return 2

    report = []
    failures = []

    # An excluded line that ran disproves its reason. A row that matches no
    # coverable line is stale.
    all_lines = line_table({point: count for counts in by_file.values() for point, count in counts.items()})
    excluded = {}
    for row, name, lines, reason in rows:
        keys = [(name, line) for line in lines if (name, line) in all_lines]
        if not keys:
            failures.append(f"{row}: exclusion '{reason}' matches no coverable line")
        for key in keys:
            excluded[key] = reason
            if any(count > 0 for _, count in all_lines[key]):
                failures.append(f"{name}:{key[1]}: excluded line executed ({reason})")

    def without_excluded(lines):
        kept = {key: entries for key, entries in lines.items() if key not in excluded}
        return kept, len(lines) - len(kept)

    # Per unit
    unit_lines = {}
    unit_excluded = {}
    for unit, counts in by_unit.items():
        unit_lines[unit], unit_excluded[unit] = without_excluded(line_table(counts))
    report.append(f"{'Unit':<16}{'Covered':>9}{'Coverable':>11}{'Percent':>9}{'Excluded':>10}")
    for unit in [name for name, _ in UNITS] + [TOP_GLUE]:
        covered, coverable = summary(unit_lines.get(unit, {}))
        value = percent(covered, coverable)
        mark = f"{unit_excluded.get(unit, 0):>10}"
        if coverable == 0:
            mark += "  no data"
            failures.append(f"{unit}: no coverage data")
        elif value < args.minimum:
            mark += "  below"
            failures.append(f"{unit}: {value:.1f} % below {args.minimum:g} %")
        report.append(f"{unit:<16}{covered:>9}{coverable:>11}{value:>8.1f}%{mark}")
    kept, dropped = without_excluded(all_lines)
    covered, coverable = summary(kept)
    report.append(f"{'all':<16}{covered:>9}{coverable:>11}{percent(covered, coverable):>8.1f}%{dropped:>10}")
    report.append("")

    # Per file
    width = max(len(name) for name in files) + 2
    report.append(f"{'File':<{width}}{'Covered':>9}{'Coverable':>11}{'Percent':>9}{'Excluded':>10}")
    for name in files:
        if name in no_data:
            report.append(f"{name:<{width}}{'':>9}{'':>11}{'':>9}  no coverage data")
            failures.append(f"{name}: no coverage data")
            continue
        if name in empty:
            report.append(f"{name:<{width}}{0:>9}{0:>11}{'':>9}  instances only, no line to count")
            continue
        kept, dropped = without_excluded(line_table(by_file[name]))
        covered, coverable = summary(kept)
        if coverable == 0:
            report.append(f"{name:<{width}}{0:>9}{0:>11}{'':>9}{dropped:>10}  every line excluded")
            continue
        report.append(f"{name:<{width}}{covered:>9}{coverable:>11}{percent(covered, coverable):>8.1f}%"
                      f"{dropped:>10}")

    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.table:
        pathlib.Path(args.table).write_text(text)

    if args.uncovered:
        listing = []
        sources = {}
        for unit in [name for name, _ in UNITS] + [TOP_GLUE]:
            missed = sorted(key for key, entries in unit_lines.get(unit, {}).items()
                            if not all(count > 0 for _, count in entries))
            listing.append(f"==== {unit}: {len(missed)} lines not covered")
            for name, line in missed:
                if name not in sources:
                    sources[name] = pathlib.Path(name).read_text(errors="replace").splitlines()
                source = sources[name][line - 1].rstrip() if line <= len(sources[name]) else ""
                kinds = ",".join(sorted({kind for kind, count in unit_lines[unit][(name, line)]
                                         if count == 0}))
                listing.append(f"{name}:{line:<6}{kinds:<10}{source}")
            listing.append("")
        pathlib.Path(args.uncovered).write_text("\n".join(listing))

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
