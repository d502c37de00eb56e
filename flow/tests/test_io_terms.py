# ===========================================================================
# test_io_terms.py  Tests of the I/O budget term extraction
# ===========================================================================

import copy
import json
import subprocess
import sys
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "io_terms.py"

CLOCK_NETS = {"sdram": "$glbnet$sdram_core_clock", "rx_a": "$glbnet$rx_a_word_clock",
              "rx_b": "$glbnet$rx_b_word_clock", "tx": "$glbnet$tx_word_clock",
              "qspi": "$glbnet$qspi_sck$TRELLIS_IO_IN"}

CELLS = [
    ("TRELLIS_IO", 114, 0, 0, "sdram_dq[28]$tr_io"),
    ("SIOLOGIC", 114, 0, 1, "sdram_dq[28]$tr_io$IOL"),
    ("TRELLIS_IO", 6, 95, 0, "qspi_io[0]$tr_io"),
    ("SIOLOGIC", 6, 95, 1, "qspi_io[0]$tr_io$IOL"),
    ("TRELLIS_FF", 52, 5, 0, "table_store.controller.sdram_dq_enable_TRELLIS_FF_Q"),
    ("TRELLIS_FF", 3, 93, 0, "qspi.shift_TRELLIS_FF_Q"),
    ("TRELLIS_FF", 5, 93, 1, "qspi.qspi_io_enable_TRELLIS_FF_Q"),
]


def event(clock):
    return "posedge " + CLOCK_NETS[clock]


def segment(kind, delay, source, sink):
    return {"type": kind, "delay": delay,
            "from": {"cell": source[0], "port": source[1], "loc": source[2]},
            "to": {"cell": sink[0], "port": sink[1], "loc": sink[2]}}


def path(start, end, source, sink, delays):
    steps = [segment("routing", delay, source, sink) for delay in delays]
    return {"from": start, "to": end, "path": steps}


def net(clock, driver, port, cell, sink_port, arrival):
    return {"driver": driver, "port": port, "event": event(clock), "net": driver + "_net",
            "endpoints": [{"cell": cell, "port": sink_port, "event": event(clock), "delay": [1.0, arrival]}]}


def report():
    enable = ("table_store.controller.sdram_dq_enable_TRELLIS_FF_Q", "Q", [52, 5])
    dq_pad = ("sdram_dq[28]$tr_io", "T", [114, 0])
    qspi_pad = ("qspi_io[0]$tr_io", "O", [6, 95])
    shift = ("qspi.shift_TRELLIS_FF_Q", "DI", [3, 93])
    io_enable = ("qspi.qspi_io_enable_TRELLIS_FF_Q", "Q", [5, 93])
    qspi_t = ("qspi_io[0]$tr_io", "T", [6, 95])
    return {
        "utilization": {},
        "fmax": {
            CLOCK_NETS["sdram"]: {"achieved": 117.6, "constraint": 100.0},
            CLOCK_NETS["rx_a"]: {"achieved": 127.1, "constraint": 120.02},
            CLOCK_NETS["rx_b"]: {"achieved": 118.0, "constraint": 120.02},
            CLOCK_NETS["tx"]: {"achieved": 148.1, "constraint": 120.02},
            CLOCK_NETS["qspi"]: {"achieved": 153.6, "constraint": 50.0},
        },
        "critical_paths": [
            path(event("sdram"), "<async>", enable, dq_pad, [0.46, 5.0]),
            path("<async>", event("qspi"), qspi_pad, shift, [1.5, 2.0]),
            path(event("qspi"), "<async>", io_enable, qspi_t, [0.46, 2.0]),
        ],
        "detailed_net_timings": [
            net("sdram", "table_store.controller.address_out_TRELLIS_FF_Q", "Q",
                "sdram_address[3]$tr_io$IOL", "TXDATA0", 2.7),
            net("sdram", "table_store.controller.data_out_TRELLIS_FF_Q", "Q",
                "sdram_dq[28]$tr_io$IOL", "TXDATA0", 5.5),
            net("sdram", "sdram_dq[28]$tr_io$IOL", "INFF",
                "table_store.controller.response_data_TRELLIS_FF_Q", "M", 4.0),
            net("qspi", "qspi.qspi_io_out_LUT4_Z", "F", "qspi_io[0]$tr_io$IOL", "TXDATA0", 5.0),
            net("tx", "transmitter.word_TRELLIS_FF_Q", "Q", "tx_data[0]$tr_io$IOL", "TXDATA3", 2.0),
            net("rx_a", "rx_a_data[0]$tr_io$IOL", "RXDATA2", "port_a.capture_TRELLIS_FF_Q", "M", 2.9),
            net("rx_b", "rx_b_data[0]$tr_io$IOL", "RXDATA1", "port_b.capture_TRELLIS_FF_Q", "M", 3.2),
        ],
    }


def run(tmp_path, content, cells=CELLS):
    directory = tmp_path / "run"
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "report.json").write_text(json.dumps(content))
    (directory / "cells.tsv").write_text("".join("\t".join(map(str, cell)) + "\n" for cell in cells))
    return subprocess.run([sys.executable, str(SCRIPT), str(directory)], capture_output=True, text=True)


def rows(output):
    table = {}
    for line in output.splitlines()[1:]:
        term, value = line.rsplit("  ", 1)
        table[term.strip()] = value.strip()
    return table


def test_terms_of_one_run(tmp_path):
    result = run(tmp_path, report())
    assert result.returncode == 0, result.stderr
    table = rows(result.stdout)
    assert table["r_oe (ns)"] == "5.46"
    assert table["r_oe pad"] == "sdram_dq[28]"
    assert table["r_q,max (ns)"] == "3.50"
    assert table["r_q,max fabric end (x, y)"] == "3, 93"
    assert table["r_en (ns)"] == "2.46"
    assert table["rx_b fmax (MHz, target 120.02)"] == "118.00 FAIL"
    assert table["sdram write data in, arrival (ns)"] == "5.50"
    assert table["I/O cells placed"] == "4"


def test_missing_section_fails(tmp_path):
    for section in ("critical_paths", "detailed_net_timings", "fmax"):
        content = report()
        del content[section]
        result = run(tmp_path, content)
        assert result.returncode == 2
        assert f"lacks section(s) {section}" in result.stderr


def test_missing_path_fails(tmp_path):
    content = report()
    content["critical_paths"] = content["critical_paths"][1:]
    result = run(tmp_path, content)
    assert result.returncode == 2
    assert "0 critical paths from posedge $glbnet$sdram_core_clock to <async>" in result.stderr


def test_capture_path_from_another_pad_fails(tmp_path):
    content = report()
    content["critical_paths"][1]["path"][0]["from"]["cell"] = "reset_n$tr_io"
    result = run(tmp_path, content)
    assert result.returncode == 2
    assert "not an IO pad" in result.stderr


def test_missing_register_group_fails(tmp_path):
    content = report()
    content["detailed_net_timings"] = [entry for entry in content["detailed_net_timings"]
                                       if not entry["driver"].startswith("transmitter")]
    result = run(tmp_path, content)
    assert result.returncode == 2
    assert "tx data in" in result.stderr


def test_moved_io_cell_is_counted(tmp_path):
    first = tmp_path / "first"
    second = tmp_path / "second"
    moved = [cell if cell[4] != "qspi_io[0]$tr_io$IOL" else ("SIOLOGIC", 4, 95, 1, cell[4]) for cell in CELLS]
    for directory, cells in ((first, CELLS), (second, moved)):
        run(directory, copy.deepcopy(report()), cells)
    result = subprocess.run([sys.executable, str(SCRIPT), str(first / "run"), str(second / "run")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    last = [line for line in result.stdout.splitlines() if line.startswith("I/O cells moved")][0]
    assert last.split()[-2:] == ["0", "1"]


def test_unreadable_cells_fail(tmp_path):
    result = run(tmp_path, report(), cells=[("TRELLIS_IO", 1, 2, "qspi_io[0]$tr_io")])
    assert result.returncode == 2
    assert "expected five fields" in result.stderr
