# ===========================================================================
# test_endpoint_report.py  Tests of the failing endpoint report
# ===========================================================================

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "endpoint_report.py"

CELLS = [
    ("TRELLIS_FF", "cache.bus_active_TRELLIS_FF_Q"),
    ("TRELLIS_FF", "cache.bus_active_TRELLIS_FF_Q_1"),
    ("TRELLIS_FF", "cache.queue.0.5_DO_3_TRELLIS_FF_Q"),
    ("TRELLIS_FF", "port_a.sync.meta_TRELLIS_FF_Q"),
    ("TRELLIS_COMB", "cache.bus_active_LUT4_Z"),
]


def endpoint(cell, port, event, arrival):
    return {"cell": cell, "port": port, "event": event, "delay": [arrival / 2, arrival]}


def report(**changes):
    fit = "posedge $glbnet$fit_clock"
    tx = "posedge $glbnet$tx_word_clock"
    content = {
        "fmax": {"$glbnet$fit_clock": {"achieved": 48.6, "constraint": 100.0},
                 "$glbnet$tx_word_clock": {"achieved": 130.0, "constraint": 120.0}},
        "detailed_net_timings": [
            {"driver": "cache.bus_active_LUT4_Z", "port": "F", "event": fit, "net": "n1",
             "endpoints": [endpoint("cache.bus_active_TRELLIS_FF_Q", "DI", fit, 12.5),
                           endpoint("cache.bus_active_TRELLIS_FF_Q_1", "CE", fit, 10.2),
                           endpoint("cache.queue.0.5_DO_3_TRELLIS_FF_Q", "DI", fit, 9.1)]},
            {"driver": "cache.bus_active_TRELLIS_FF_Q", "port": "Q", "event": fit, "net": "n2",
             "endpoints": [endpoint("port_a.sync.meta_TRELLIS_FF_Q", "DI", tx, 11.0)]},
            {"driver": "port_a.sync.meta_TRELLIS_FF_Q", "port": "Q", "event": tx, "net": "n3",
             "endpoints": []},
        ],
    }
    content.update(changes)
    return content


def run(tmp_path, content, cells=CELLS):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(content))
    listing = tmp_path / "cells.tsv"
    listing.write_text("".join(f"{kind}\t1\t2\t0\t{name}\n" for kind, name in cells))
    return subprocess.run([sys.executable, str(SCRIPT), str(path), "--cells", str(listing)],
                          capture_output=True, text=True)


def test_failing_endpoints_by_family(tmp_path):
    result = run(tmp_path, report())
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    fit = next(line for line in lines if line.startswith("$glbnet$fit_clock "))
    assert fit.split()[1:] == ["10.00", "12.50", "2", "1"]
    family = next(line for line in lines if line.strip().startswith("cache.bus_active "))
    assert family.split()[1:] == ["2", "12.50", "CE,DI"]


def test_crossing_into_another_clock_is_not_counted(tmp_path):
    result = run(tmp_path, report())
    assert result.returncode == 0, result.stderr
    assert "port_a.sync.meta" not in result.stdout


def test_report_without_net_timings_fails(tmp_path):
    content = report()
    del content["detailed_net_timings"]
    result = run(tmp_path, content)
    assert result.returncode == 2
    assert "detailed_net_timings" in result.stderr


def test_cell_missing_from_placement_fails(tmp_path):
    result = run(tmp_path, report(), cells=CELLS[1:])
    assert result.returncode == 2
    assert "not in the placed cells" in result.stderr


def test_unparsed_cells_line_fails(tmp_path):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report()))
    listing = tmp_path / "cells.tsv"
    listing.write_text("TRELLIS_FF 1 2 0 cache.bus_active_TRELLIS_FF_Q\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--cells", str(listing)],
                            capture_output=True, text=True)
    assert result.returncode == 2


def netlist(cells):
    return {"modules": {"refit_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                      "cells": cells}}}


def run_with_netlist(tmp_path, content):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(content))
    report_path = tmp_path / "report.json"
    report_path.write_text(json.dumps(report()))
    listing = tmp_path / "cells.tsv"
    listing.write_text("".join(f"{kind}\t1\t2\t0\t{name}\n" for kind, name in CELLS))
    return subprocess.run([sys.executable, str(SCRIPT), str(report_path), "--cells", str(listing),
                           "--netlist", str(path)], capture_output=True, text=True)


def test_families_named_by_source_line(tmp_path):
    result = run_with_netlist(tmp_path, netlist({
        "cache.bus_active_TRELLIS_FF_Q": {"attributes": {"src": "rtl/constants/constant_cache.v:377.5-390.8|cells_map_trellis.v:63.1-63.2"}},
        "cache.bus_active_TRELLIS_FF_Q_1": {"attributes": {"src": "rtl/constants/constant_cache.v:1454.5-1470.8"}},
    }))
    assert result.returncode == 0, result.stderr
    assert "rtl/constants/constant_cache.v:377  cache.bus_active" in result.stdout
    assert "rtl/constants/constant_cache.v:1454  cache.bus_active" in result.stdout


def test_netlist_without_top_fails(tmp_path):
    result = run_with_netlist(tmp_path, {"modules": {"refit_top": {"cells": {}}}})
    assert result.returncode == 2
    assert "no single top module" in result.stderr


def test_margin_lists_near_inputs_but_counts_only_failures(tmp_path):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report()))
    listing = tmp_path / "cells.tsv"
    listing.write_text("".join(f"{kind}\t1\t2\t0\t{name}\n" for kind, name in CELLS))
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--cells", str(listing),
                             "--margin", "1.0"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    fit = next(line for line in lines if line.startswith("$glbnet$fit_clock "))
    assert fit.split()[1:] == ["10.00", "12.50", "2", "1"]
    assert "inputs over 9.00 ns" in result.stdout
    near = next(line for line in lines if line.strip().startswith("cache.queue"))
    assert near.split()[1:] == ["1", "9.10", "DI"]
