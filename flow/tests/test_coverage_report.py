# ===========================================================================
# test_coverage_report.py  Tests of the line coverage report
# ===========================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "coverage_report.py"

COUNTER = """module counter(input clock, input enable, output reg [3:0] value);
    always @(posedge clock) begin
        if (enable)
            value <= value + 1;
        else
            value <= 0;
    end
endmodule
"""

WRAPPER = """module wrapper(input clock, output [3:0] value);
    counter inner (.clock(clock), .enable(1'b1), .value(value));
endmodule
"""

UNITS = ["link receiver", "scheduler", "accumulator", "cache", "fit cluster", "framer",
         "transmitter", "SDRAM", "control"]
INSTANCES = ["port_a", "scheduler", "accumulators", "cache", "fitters", "framer",
             "transmitter", "table_store", "qspi"]


def point(file, line, column, kind, lines, hierarchy, count, page="v_line/counter"):
    fields = {"f": file, "l": str(line), "n": str(column), "t": "line", "page": page,
              "o": kind, "S": lines, "h": hierarchy}
    text = "".join(f"\x01{key}\x02{value}" for key, value in fields.items())
    return f"C '{text}' {count}\n"


def counter_points(hierarchy, if_count=3, else_count=2):
    return [point("rtl/counter.v", 2, 5, "block", "2", hierarchy, 5),
            point("rtl/counter.v", 3, 9, "if", "3-4", hierarchy, if_count, "v_branch/counter"),
            point("rtl/counter.v", 3, 9, "else", "5-6", hierarchy, else_count, "v_branch/counter")]


def setup(tmp_path, points, header="# SystemC::Coverage-3\n", counter=COUNTER):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "counter.v").write_text(counter)
    (tmp_path / "rtl" / "wrapper.v").write_text(WRAPPER)
    (tmp_path / "files.f").write_text("# sources\nrtl/wrapper.v\nrtl/counter.v\n")
    (tmp_path / "coverage.dat").write_text(header + "".join(points))


def every_unit(**counts):
    points = []
    for instance in INSTANCES:
        points += counter_points(f"refit_top_tb.dut.{instance}.inner", **counts)
    return points + counter_points("refit_top_tb.dut.status", **counts)


def run(tmp_path, *data, minimum="90", exclusions=None):
    arguments = [sys.executable, str(SCRIPT), "--file-list", "files.f", "--minimum", minimum,
                 "--uncovered", "uncovered.txt", "--table", "table.txt"]
    if exclusions is not None:
        (tmp_path / "exclusions.tsv").write_text(exclusions)
        arguments += ["--exclusions", "exclusions.tsv"]
    arguments += list(data) or ["coverage.dat"]
    return subprocess.run(arguments, cwd=tmp_path, capture_output=True, text=True)


def row(output, name):
    """Covered, coverable, percent, excluded and any mark of a unit or file."""
    for line in output.splitlines():
        if line.startswith(name + " "):
            fields = line[len(name):].split()
            while fields and not fields[0][0].isdigit():
                fields.pop(0)
            return fields
    raise AssertionError(f"no row for {name} in\n{output}")


def test_every_unit_covered(tmp_path):
    setup(tmp_path, every_unit())
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    for unit in UNITS:
        assert row(result.stdout, unit) == ["5", "5", "100.0%", "0"]
    assert row(result.stdout, "top glue") == ["5", "5", "100.0%", "0"]
    assert row(result.stdout, "rtl/counter.v") == ["5", "5", "100.0%", "0"]
    assert "instances only" in " ".join(row(result.stdout, "rtl/wrapper.v"))
    assert (tmp_path / "table.txt").read_text() == result.stdout


def test_missed_branch_fails_its_unit(tmp_path):
    points = every_unit()
    points += counter_points("refit_top_tb.dut.cache.second", else_count=0)
    setup(tmp_path, points)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert row(result.stdout, "cache") == ["5", "5", "100.0%", "0"]

    # A miss in every instance of the unit leaves lines 5 and 6 uncovered
    points = [p for p in every_unit() if "dut.fitters" not in p]
    points += counter_points("refit_top_tb.dut.fitters.inner", else_count=0)
    points += counter_points("refit_top_tb.dut.fitters.other*", else_count=0)
    setup_again(tmp_path, points)
    result = run(tmp_path)
    assert result.returncode == 1
    assert row(result.stdout, "fit cluster") == ["3", "5", "60.0%", "0", "below"]
    assert "FAIL fit cluster: 60.0 % below 90 %" in result.stdout
    listing = (tmp_path / "uncovered.txt").read_text()
    assert "rtl/counter.v:5     else      " in listing
    assert "value <= 0;" in listing


def setup_again(tmp_path, points):
    (tmp_path / "coverage.dat").write_text("# SystemC::Coverage-3\n" + "".join(points))


def test_points_outside_the_design_are_ignored(tmp_path):
    points = every_unit() + counter_points("refit_top_tb.source", if_count=0, else_count=0)
    points += [point("tb/model.v", 7, 1, "block", "7", "refit_top_tb.dut.cache", 0)]
    setup(tmp_path, points)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert row(result.stdout, "all") == ["5", "5", "100.0%", "0"]


def test_unit_without_data_fails(tmp_path):
    setup(tmp_path, [p for p in every_unit() if "dut.table_store" not in p])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL SDRAM: no coverage data" in result.stdout


def test_source_without_data_fails(tmp_path):
    setup(tmp_path, [p.replace("rtl/counter.v", "rtl/other.v") for p in every_unit()])
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL rtl/counter.v: no coverage data" in result.stdout


def test_missing_data_file_fails(tmp_path):
    setup(tmp_path, every_unit())
    result = run(tmp_path, "coverage.dat", "absent.dat")
    assert result.returncode == 2
    assert "absent.dat: cannot read" in result.stderr


def test_unparsable_data_fails(tmp_path):
    setup(tmp_path, every_unit() + ["C 'truncated\n"])
    result = run(tmp_path)
    assert result.returncode == 2
    assert "unparsable line" in result.stderr


def test_bad_line_set_fails(tmp_path):
    setup(tmp_path, every_unit() + [point("rtl/counter.v", 9, 1, "block", "9-x",
                                          "refit_top_tb.dut.cache", 1)])
    result = run(tmp_path)
    assert result.returncode == 2
    assert "unparsable line set" in result.stderr


def test_empty_or_foreign_file_fails(tmp_path):
    setup(tmp_path, [])
    result = run(tmp_path)
    assert result.returncode == 2
    assert "holds no coverage point" in result.stderr

    (tmp_path / "coverage.dat").write_text("SF:rtl/counter.v\nDA:3,1\nend_of_record\n")
    result = run(tmp_path)
    assert result.returncode == 2
    assert "not a Verilator coverage file" in result.stderr


def missed_else():
    points = [p for p in every_unit() if "dut.fitters" not in p]
    return points + counter_points("refit_top_tb.dut.fitters.inner", else_count=0)


def test_exclusion_removes_its_lines(tmp_path):
    setup(tmp_path, every_unit(else_count=0))
    result = run(tmp_path, exclusions="# file\tline\tcount\treason\n"
                                      "rtl/counter.v\telse\t2\tnever disabled\n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert row(result.stdout, "fit cluster") == ["3", "3", "100.0%", "2"]
    assert row(result.stdout, "rtl/counter.v") == ["3", "3", "100.0%", "2"]


def test_executed_exclusion_fails(tmp_path):
    setup(tmp_path, every_unit())
    result = run(tmp_path, exclusions="rtl/counter.v\telse\t2\tnever disabled\n")
    assert result.returncode == 1
    assert "FAIL rtl/counter.v:5: excluded line executed (never disabled)" in result.stdout


def test_stale_exclusion_fails(tmp_path):
    setup(tmp_path, missed_else())
    result = run(tmp_path, exclusions="rtl/counter.v\tendmodule\t1\tnothing there\n")
    assert result.returncode == 1
    assert "exclusion 'nothing there' matches no coverable line" in result.stdout


def test_ambiguous_or_missing_anchor_fails(tmp_path):
    setup(tmp_path, missed_else(), counter=COUNTER.replace("value <= 0;", "value <= value + 1;"))
    result = run(tmp_path, exclusions="rtl/counter.v\tvalue <= value + 1;\t1\ttwo such lines\n")
    assert result.returncode == 2
    assert "occurs 2 times" in result.stderr

    result = run(tmp_path, exclusions="rtl/counter.v\tvalue <= 2;\t1\tno such line\n")
    assert result.returncode == 2
    assert "occurs 0 times" in result.stderr

    result = run(tmp_path, exclusions="rtl/counter.v\telse\ttwo\tbad count\n")
    assert result.returncode == 2
    assert "expected file, line text, line count and reason" in result.stderr
