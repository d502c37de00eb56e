# ===========================================================================
# test_release_summary.py  Release summary on synthetic run folders
# ===========================================================================

import json
import os
import pathlib
import subprocess
import time

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "release.sh"
STAGES = ("synth", "pnr", "pnr-grade8", "test", "model", "ooc", "top-xcheck", "top-netlist", "coverage")

FIGURES = """seeds  24000
sustained rate (M seeds/s)  6.030
latency max (us)  5.120
latency 99.9th percentile (us)  4.870
busy duty port A  0.00 %
busy duty port B  0.00 %
"""

OOC_TABLE = """unit                    seed  target (MHz)  achieved (MHz)    LUT4  result
---------------------- ----- ------------- --------------- -------  ------
block_buffer               1       100,160          196.46     173  met
constant_cache             1           133          132.28    4300  miss
2 runs: 1 met, 1 missed, 0 failed
"""

UNITS_TABLE = """Unit              Covered  Coverable  Percent  Excluded
scheduler             950       1000    95.0%         0
all                  5172       5281    97.9%       109

File  Covered  Coverable  Percent  Excluded
"""


# ---------------------------------------------------------------------------
# Synthetic run
# ---------------------------------------------------------------------------

def route(build, grade, seed, achieved=None, stamped=False):
    """One seed: its make output, and a report and log unless achieved is None."""
    directory = build / "pnr" / f"grade{grade}" / f"seed{seed}"
    directory.mkdir(parents=True, exist_ok=True)
    (build / "pnr" / f"grade{grade}-seed{seed}.out").write_text("pnr.sh\n")
    if achieved is None:
        return
    report = {"utilization": {}, "critical_paths": [], "detailed_net_timings": [],
              "fmax": {"fit": {"achieved": achieved, "constraint": 100.0}}}
    (directory / "report.json").write_text(json.dumps(report))
    verdict = "PASS" if achieved > 100.0 else "FAIL"
    (directory / "nextpnr.log").write_text(
        "Info: Routing complete.\n"
        f"Info: Max frequency for clock 'fit': {achieved:.2f} MHz ({verdict} at 100.00 MHz)\n")
    (directory / "crossings.txt").write_text("check_crossings: 40 crossing paths and 9 reset nets pass\n")
    if stamped:
        (directory / "inputs.sha256").write_text("stamp\n")
        (directory / "refit_top.bit").write_bytes(b"\xff" * 16)


def routes_met(build):
    for seed in (1, 2, 3, 4):
        route(build, 7, seed, 101.0, stamped=True)
    route(build, 8, 1, 110.0, stamped=True)


def release_run(tmp_path, statuses=None):
    build = tmp_path / "build"
    release = build / "release"
    release.mkdir(parents=True)
    started = release / "started"
    started.write_text("0123abc\n")
    past = time.time() - 3600
    os.utime(started, (past, past))

    statuses = statuses or {}
    for name in STAGES:
        code = statuses.get(name, 0)
        if code is not None:
            (release / f"{name}.status").write_text(f"{code}\n")
    (release / "performance.status").write_text("0\n")
    (release / "balanced.figures.txt").write_text(FIGURES)
    (release / "balanced.verdict").write_text("pass\n")
    (build / "ooc").mkdir()
    (build / "ooc" / "summary.txt").write_text(OOC_TABLE)
    (build / "coverage").mkdir()
    (build / "coverage" / "units.txt").write_text(UNITS_TABLE)
    return build


def summarize(build, seeds="1 2 3 4"):
    environment = dict(os.environ, SEED="1", SEEDS=seeds, SPEED_GRADE="7")
    result = subprocess.run(["bash", str(SCRIPT), "--summary", str(build), "balanced"],
                            capture_output=True, text=True, env=environment, cwd=ROOT)
    summary = (build / "release" / "summary.txt").read_text()
    return result, summary


def stage_row(summary, name):
    rows = [line.split() for line in summary.splitlines() if line.split()[:1] == [name]]
    assert len(rows) == 1, summary
    return rows[0]


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def test_committed_seed_and_one_other_pass(tmp_path):
    build = release_run(tmp_path, {"pnr": 1})
    route(build, 7, 1, 101.0, stamped=True)
    route(build, 7, 2, 97.0)
    route(build, 7, 3, 102.0, stamped=True)
    route(build, 7, 4, 96.0)
    route(build, 8, 1, 99.0)
    result, summary = summarize(build)
    assert result.returncode == 0, summary
    assert stage_row(summary, "pnr")[1] == "pass"
    assert stage_row(summary, "pnr-grade8")[1:3] == ["missed", "release/pnr-grade8.log"]
    assert "Place and route grade 8 seed 1 (reference, not a release result)" in summary
    assert "release: every stage passed" in summary
    assert summary.startswith("Release stages of refit_top, commit 0123abc\n")


def test_ooc_miss_fails_the_release(tmp_path):
    build = release_run(tmp_path, {"ooc": 1})
    routes_met(build)
    result, summary = summarize(build)
    assert result.returncode == 1
    assert stage_row(summary, "ooc")[1] == "FAIL"
    assert "constant_cache             1           133          132.28    4300  miss" in summary
    assert stage_row(summary, "pnr-grade8")[1] == "met"
    assert "release: FAIL, 1 stage(s)" in summary


# Grade-7 seeds 1 to 4 as (achieved MHz, stamped), None for no report
FAILING_ROUTES = {
    "no figure from seed(s) 4": [(101.0, True), (102.0, True), (102.0, True), None],
    "committed seed 1 met: no": [(99.0, False), (101.0, True), (101.0, True), (101.0, True)],
    "0 of 3 others met": [(101.0, True), (99.0, False), (99.0, False), (99.0, False)],
}


@pytest.mark.parametrize("reason", sorted(FAILING_ROUTES))
def test_release_rule_fails_pnr(tmp_path, reason):
    build = release_run(tmp_path)
    for seed, outcome in enumerate(FAILING_ROUTES[reason], 1):
        if outcome is None:
            route(build, 7, seed)
        else:
            route(build, 7, seed, outcome[0], stamped=outcome[1])
    route(build, 8, 1, 110.0, stamped=True)
    result, summary = summarize(build)
    assert result.returncode == 1
    assert stage_row(summary, "pnr")[1] == "FAIL"
    assert reason in summary


def test_reference_without_run_fails(tmp_path):
    build = release_run(tmp_path)
    for seed in (1, 2, 3, 4):
        route(build, 7, seed, 101.0, stamped=True)
    result, summary = summarize(build)
    assert result.returncode == 1
    assert stage_row(summary, "pnr-grade8")[1] == "FAIL"


def test_stale_report_gives_no_figure(tmp_path):
    build = release_run(tmp_path)
    for seed in (1, 2, 3, 4):
        route(build, 7, seed, 101.0, stamped=True)
    route(build, 8, 1, 110.0)
    report = build / "pnr" / "grade8" / "seed1" / "report.json"
    past = time.time() - 7200
    os.utime(report, (past, past))
    result, summary = summarize(build)
    assert result.returncode == 1
    assert "no report of this run" in summary
    assert stage_row(summary, "pnr-grade8")[1] == "FAIL"


def test_missing_stage_and_figures_fail(tmp_path):
    build = release_run(tmp_path, {"model": None})
    routes_met(build)
    (build / "coverage" / "units.txt").unlink()
    (build / "ooc" / "summary.txt").write_text(OOC_TABLE.replace(" runs: ", " rows "))
    result, summary = summarize(build)
    assert result.returncode == 1
    assert stage_row(summary, "model")[1:] == ["FAIL", "release/model.log", "did", "not", "run"]
    assert stage_row(summary, "coverage")[1:] == ["FAIL", "release/coverage.log", "no", "figure"]
    assert stage_row(summary, "ooc")[1:] == ["FAIL", "release/ooc.log", "no", "figure"]


def test_coverage_table_in_summary(tmp_path):
    build = release_run(tmp_path)
    routes_met(build)
    result, summary = summarize(build)
    assert result.returncode == 0, summary
    assert "all                  5172       5281    97.9%       109" in summary
    assert "File  Covered" not in summary


def test_fewer_seeds_is_not_a_full_release(tmp_path):
    build = release_run(tmp_path)
    route(build, 7, 1, 101.0, stamped=True)
    route(build, 7, 2, 101.0, stamped=True)
    route(build, 8, 1, 110.0, stamped=True)
    result, summary = summarize(build, seeds="1 2")
    assert "with seed(s) 1 2 only, so this is not a full release run" in summary


def test_other_speed_grade_is_refused(tmp_path):
    build = release_run(tmp_path)
    environment = dict(os.environ, SEED="1", SEEDS="1 2 3 4", SPEED_GRADE="8")
    result = subprocess.run(["bash", str(SCRIPT), "--summary", str(build)],
                            capture_output=True, text=True, env=environment, cwd=ROOT)
    assert result.returncode == 2
    assert "runs on grade 7" in result.stderr
