# ===========================================================================
# test_router_progress.py  Tests of the routing progress report
# ===========================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "router_progress.py"

# Lines in the form nextpnr-ecp5 0.11 writes them
ROUTER2_LOG = """Info: Running main router loop...
Info:     iter=1 wires=812345 overused=55506 overuse=70123 archfail=NA
Info:     iter=2 wires=790001 overused=40578 overuse=49000 archfail=NA
Info:     iter=3 wires=780000 overused=0 overuse=0 archfail=0
Info: Router2 time 4321.50s
Info: Running router1 to check that route is legal...
Info: Routing complete.
"""

ROUTER1_LOG = """Info: Routing..
Info:            |   (re-)routed   |  delta    | remaining|       time spent     |
Info:    IterCnt |  w/ripup wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:       1000 |        0      1000 |    0  1000 |    300195|       0.38       0.38|
Info:       2000 |       12      1988 |   12   988 |    299207|       0.41       0.79|
"""


def run(tmp_path, text):
    log = tmp_path / "nextpnr.log"
    log.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(log)],
                          capture_output=True, text=True)


def test_router2_iterations_and_finish(tmp_path):
    result = run(tmp_path, ROUTER2_LOG)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert "router2\t1\t812345\t55506\t70123" in lines
    assert "router2\t3\t780000\t0\t0" in lines
    assert "router2\ttime\t4322 s" in lines
    assert lines[-1] == "routing finished"


def test_router1_batches_unfinished(tmp_path):
    result = run(tmp_path, ROUTER1_LOG)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert "router1\t2000\t299207\t1" in lines
    assert lines[-1] == "routing not finished"


def test_log_without_routing_fails(tmp_path):
    result = run(tmp_path, "Info: Placed 1000 cells\n")
    assert result.returncode == 2
    assert "no router2 iteration" in result.stderr


def test_missing_log_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.log")],
                            capture_output=True, text=True)
    assert result.returncode == 2
