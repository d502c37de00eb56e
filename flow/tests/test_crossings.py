# ===========================================================================
# test_crossings.py  Tests of the clock crossing check
# ===========================================================================

import importlib.util
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "check_crossings.py"

specification = importlib.util.spec_from_file_location("check_crossings", SCRIPT)
check_crossings = importlib.util.module_from_spec(specification)
specification.loader.exec_module(check_crossings)


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT)] + [str(argument) for argument in arguments],
                          cwd=ROOT, capture_output=True, text=True)


def write(tmp_path, build):
    report, netlist = build.documents()
    report_path, netlist_path = tmp_path / "report.json", tmp_path / "netlist.json"
    report_path.write_text(json.dumps(report))
    netlist_path.write_text(json.dumps(netlist))
    return report_path, netlist_path


def test_self_test():
    result = run("--self-test")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "planted 8 ns" in result.stdout


def test_handshake_passes(tmp_path):
    report, netlist = write(tmp_path, check_crossings.handshake())
    result = run(report, "--netlist", netlist, "--list", tmp_path / "list.txt")
    assert result.returncode == 0, result.stdout
    assert "handshake data" in result.stdout
    assert "held -> captured.DI" in (tmp_path / "list.txt").read_text()


def test_capture_without_synchronized_request_fails(tmp_path):
    report, netlist = write(tmp_path, check_crossings.handshake(capture_enable_synchronized=False))
    result = run(report, "--netlist", netlist)
    assert result.returncode == 1
    assert "FAIL acc -> fit: capture flop captured" in result.stdout


def test_planted_delay_fails(tmp_path):
    report, netlist = write(tmp_path, check_crossings.handshake())
    result = run(report, "--netlist", netlist, "--plant", "8")
    assert result.returncode == 1
    assert "bound 5.00 ns" in result.stdout


def test_missing_netlist_cannot_check(tmp_path):
    report, _ = write(tmp_path, check_crossings.handshake())
    assert run(report).returncode == 2
    assert run(report, "--netlist", tmp_path / "absent.json").returncode == 2


def test_report_without_detail_cannot_check(tmp_path):
    _, netlist = write(tmp_path, check_crossings.handshake())
    path = tmp_path / "bare.json"
    path.write_text('{"fmax": {}, "critical_paths": []}')
    result = run(path, "--netlist", netlist)
    assert result.returncode == 2
    assert "cannot check" in result.stdout


def test_undriven_net_cannot_check(tmp_path):
    build = check_crossings.handshake()
    build.flop("floating", "fit", 9999)
    report, netlist = write(tmp_path, build)
    result = run(report, "--netlist", netlist)
    assert result.returncode == 2
    assert "no driver" in result.stdout
