# ===========================================================================
# test_platform.py  Tests of the pin check, timing summary and clocking
# ===========================================================================

import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
LPF = ROOT / "constraints" / "refit_top.lpf"
PLAN = ROOT / "doc" / "pins.rst"
PRIMITIVES = ROOT / "tb" / "primitives"
CLOCKING = ROOT / "rtl" / "clocking"

# Top-level ports of refit_top
PORTS = """
module refit_top (
    input  wire        board_clock,
    input  wire        reset_n,
    output wire        irq,
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    input  wire [7:0]  rx_a_data,
    input  wire        rx_a_clock,
    output wire        rx_a_busy,
    input  wire [7:0]  rx_b_data,
    input  wire        rx_b_clock,
    output wire        rx_b_busy,
    output wire [3:0]  tx_data,
    output wire        tx_clock,
    output wire        sdram_clock,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [11:0] sdram_address,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);
endmodule
"""


def run(*command, cwd=ROOT):
    return subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True, text=True)


# ---------------------------------------------------------------------------
# Pin check
# ---------------------------------------------------------------------------

@pytest.fixture
def top(tmp_path):
    path = tmp_path / "refit_top_ports.v"
    path.write_text(PORTS)
    return path


def check_pins(top, lpf):
    return run(sys.executable, "flow/check_pins.py", "--verilog", top, "--lpf", lpf, "--plan", PLAN)


def mutated(tmp_path, old, new):
    text = LPF.read_text()
    assert old in text
    path = tmp_path / "mutated.lpf"
    path.write_text(text.replace(old, new, 1))
    return path


def test_pins_pass(top):
    result = check_pins(top, LPF)
    assert result.returncode == 0, result.stderr
    assert "90 port bits on 113 balls" in result.stdout


def test_pins_bad_bank(top):
    result = check_pins(top, ROOT / "tests" / "cases" / "bad_bank.lpf")
    assert result.returncode == 1
    assert "rx_b_busy: ball B5 is in bank 7, plan says bank 6" in result.stderr


@pytest.mark.parametrize("old, new, message", [
    ('SITE "E20"', 'SITE "A12"', "tx_clock: LVDS output on ball A12"),
    ('SITE "E20"', 'SITE "F19"', "is the complement pin B"),
    ('SITE "C20"', 'SITE "E20"', "ball E20 is also used by"),
    ('SITE "G2" ', 'SITE "F1" ', "is the complement pin B"),
    ('"rx_a_data[0]"       IO_TYPE=LVDS', '"rx_a_data[0]"       IO_TYPE=LVDS25', "not an ECP5 I/O type"),
    ('"rx_a_busy"          IO_TYPE=LVCMOS25', '"rx_a_busy"          IO_TYPE=LVCMOS33', "needs 3.3 V, bank 7"),
    ('"rx_a_busy"          IO_TYPE=LVCMOS25', '"rx_a_busy"          IO_TYPE=LVCMOS25 DRIVE=4', "DRIVE is ignored"),
    ('LOCATE COMP "irq"', 'LOCATE COMP "irq_n"', "irq: no LOCATE"),
    ("CONFIG_IOVOLTAGE=3.3", "CONFIG_IOVOLTAGE=2.5", "CONFIG_IOVOLTAGE"),
    ('FREQUENCY PORT "qspi_sck" 50 MHZ;', 'FREQUENCY PORT "qspi_sck" 25 MHZ;',
     "qspi_sck: FREQUENCY 25 MHz, the clock plan says 50 MHz"),
])
def test_pins_mutations(top, tmp_path, old, new, message):
    result = check_pins(top, mutated(tmp_path, old, new))
    assert result.returncode == 1
    assert message in result.stderr


@pytest.mark.parametrize("old, new, message", [
    ("IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;", "IO_TYPE=LVCMOS33 DRIVE=8 PULLMODE=KEEPER;", "PULLMODE=KEEPER"),
    ('FREQUENCY PORT "qspi_sck" 50 MHZ;', 'FREQUENCY PORT "qspi_sck" 50 MHZ', "cannot parse"),
    ("SYSCONFIG CONFIG_IOVOLTAGE=3.3;", "BLOCK RESETPATHS;", "unsupported statement"),
])
def test_pins_unreadable_lpf(top, tmp_path, old, new, message):
    result = check_pins(top, mutated(tmp_path, old, new))
    assert result.returncode == 2
    assert message in result.stderr


def test_pins_plan_without_tables(top, tmp_path):
    plan = tmp_path / "pins.rst"
    plan.write_text("Pins\n====\n\nNo tables.\n")
    result = run(sys.executable, "flow/check_pins.py", "--verilog", top, "--lpf", LPF, "--plan", plan)
    assert result.returncode == 2
    assert "no pin table" in result.stderr


# ---------------------------------------------------------------------------
# Timing summary
# ---------------------------------------------------------------------------

CLOCKS = {"$glbnet$acc_clock": (75.0, 140.0), "$glbnet$fit_clock": (100.0, 120.0)}


def write_run(tmp_path, clocks=CLOCKS, hold="", drop=None, routed=True):
    report = {
        "utilization": {"TRELLIS_FF": {"used": 10, "available": 100}},
        "fmax": {name: {"constraint": target, "achieved": achieved}
                 for name, (target, achieved) in clocks.items()},
        "critical_paths": [],
        "detailed_net_timings": [],
    }
    if drop:
        del report[drop]
    report_path = tmp_path / "report.json"
    report_path.write_text(json.dumps(report))
    lines = ["Info: Routing..."]
    if routed:
        lines.append("Info: Routing complete.")
    lines += hold.splitlines()
    for name, (target, achieved) in clocks.items():
        verdict = "PASS" if achieved > target else "FAIL"
        lines.append(f"Info: Max frequency for clock '{name}': {achieved:.2f} MHz ({verdict} at {target:.2f} MHz)")
    log_path = tmp_path / "nextpnr.log"
    log_path.write_text("\n".join(lines) + "\n")
    return report_path, log_path


def summary(report, log, *extra):
    return run(sys.executable, "flow/timing_summary.py", report, "--log", log, *extra)


def test_timing_pass(tmp_path):
    result = summary(*write_run(tmp_path), "--expect", "100,75")
    assert result.returncode == 0, result.stderr
    assert "2 clocks pass setup and hold" in result.stdout


def test_timing_truncated_report(tmp_path):
    report, log = write_run(tmp_path)
    report.write_text(report.read_text()[:60])
    result = summary(report, log)
    assert result.returncode == 2
    assert "not a complete JSON report" in result.stderr


def test_timing_missed_clock(tmp_path):
    clocks = dict(CLOCKS, **{"$glbnet$fit_clock": (100.0, 97.5)})
    result = summary(*write_run(tmp_path, clocks))
    assert result.returncode == 1
    assert "fit_clock reaches 97.50 MHz against 100.00 MHz" in result.stderr


@pytest.mark.parametrize("section", ["fmax", "detailed_net_timings"])
def test_timing_missing_section(tmp_path, section):
    result = summary(*write_run(tmp_path, drop=section))
    assert result.returncode == 2
    assert f"lacks section(s) {section}" in result.stderr


def test_timing_log_not_routed(tmp_path):
    result = summary(*write_run(tmp_path, routed=False))
    assert result.returncode == 2
    assert "no completed routing" in result.stderr


def test_timing_hold_violation(tmp_path):
    hold = """Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for clock 'posedge $glbnet$fit_clock':
Info:       type curr  total name
Info:   clk-to-q  0.52  0.52 Source a_reg.Q
Info:    routing  0.10  0.62 Net a (10,12) -> (10,13)
Info:                          Sink b_reg.DI
Info:       hold -0.70 -0.08 Source b_reg.DI
Info: 0.52 ns logic, 0.10 ns routing"""
    result = summary(*write_run(tmp_path, hold=hold))
    assert result.returncode == 1
    assert "FAIL 1 listed, worst -0.08 ns" in result.stdout


def test_timing_clock_plan(tmp_path):
    result = summary(*write_run(tmp_path), "--expect", "75,100,120")
    assert result.returncode == 1
    assert "no clock with a 120 MHz target" in result.stderr


# ---------------------------------------------------------------------------
# Clocking modules on the PLL model
# ---------------------------------------------------------------------------

CLOCKING_TESTBENCH = """
`timescale 1ns / 1ps
module clocking_tb;
    reg board_clock;
    reg board_running;
    initial begin
        board_clock = 1'b0;
        board_running = 1'b1;
    end
    always begin
        #20.0;
        if (board_running)
            board_clock = ~board_clock;
    end

    wire acc_clock, fit_clock, sdram_clock, sdram_clock_shifted, core_locked;
    core_clocks core (
        .board_clock(board_clock), .acc_clock(acc_clock), .fit_clock(fit_clock),
        .sdram_clock(sdram_clock), .sdram_clock_shifted(sdram_clock_shifted), .locked(core_locked));

    wire quarter_sdram, quarter_shifted;
    core_clocks #(.SDRAM_CLOCK_PHASE(90)) quarter (
        .board_clock(board_clock), .acc_clock(), .fit_clock(),
        .sdram_clock(quarter_sdram), .sdram_clock_shifted(quarter_shifted), .locked());

    real start, finish;

    task measure(input [63:0] name, input real measured, input real expected);
        if (measured < expected - 0.01 || measured > expected + 0.01)
            $display("FAIL %0s %0.4f ns, expected %0.4f ns", name, measured, expected);
        else
            $display("ok %0s %0.4f ns", name, measured);
    endtask

    initial begin
        wait (core_locked);
        if ($realtime > 20000.0)
            $display("FAIL lock after %0.1f ns", $realtime);
        @(posedge acc_clock) start = $realtime;
        repeat (75) @(posedge acc_clock);
        finish = $realtime;
        measure("acc", (finish - start) / 75.0, 1000.0 / 75.0);
        @(posedge fit_clock) start = $realtime;
        repeat (100) @(posedge fit_clock);
        finish = $realtime;
        measure("fit", (finish - start) / 100.0, 10.0);
        @(posedge sdram_clock) start = $realtime;
        repeat (100) @(posedge sdram_clock);
        finish = $realtime;
        measure("sdram", (finish - start) / 100.0, 10.0);
        @(posedge sdram_clock) start = $realtime;
        @(posedge sdram_clock_shifted) finish = $realtime;
        measure("shift270", finish - start, 7.5);
        @(posedge quarter_sdram) start = $realtime;
        @(posedge quarter_shifted) finish = $realtime;
        measure("shift90", finish - start, 2.5);

        board_running = 1'b0;
        #1000.0;
        if (core_locked)
            $display("FAIL lock held with the board clock stopped");
        board_running = 1'b1;
        wait (core_locked);
        $display("DONE");
        $finish;
    end

    initial begin
        #200000.0;
        $display("FAIL time-out");
        $finish;
    end
endmodule
"""

TRANSMIT_TESTBENCH = """
`timescale 1ns / 1ps
module transmit_tb;
    reg board_clock;
    initial board_clock = 1'b0;
    always #20.0 board_clock = ~board_clock;

    wire edge_clock, tx_clock, gearing_reset, locked;
    transmit_clocks dut (
        .board_clock(board_clock), .edge_clock(edge_clock), .tx_clock(tx_clock),
        .gearing_reset(gearing_reset), .locked(locked));

    real start, finish;
    initial begin
        wait (locked);
        if (gearing_reset)
            $display("FAIL gearing reset held after lock");
        @(posedge edge_clock) start = $realtime;
        repeat (240) @(posedge edge_clock);
        finish = $realtime;
        if ((finish - start) / 240.0 < 4.1567 || (finish - start) / 240.0 > 4.1767)
            $display("FAIL edge clock period %0.4f ns", (finish - start) / 240.0);
        @(posedge tx_clock) start = $realtime;
        repeat (120) @(posedge tx_clock);
        finish = $realtime;
        if ((finish - start) / 120.0 < 8.3233 || (finish - start) / 120.0 > 8.3433)
            $display("FAIL tx clock period %0.4f ns", (finish - start) / 120.0);
        $display("DONE");
        $finish;
    end

    initial begin
        #100000.0;
        $display("FAIL time-out");
        $finish;
    end
endmodule
"""

BAD_SETTINGS_TESTBENCH = """
`timescale 1ns / 1ps
module bad_settings_tb;
    reg clock;
    initial clock = 1'b0;
    always #20.0 clock = ~clock;
    wire output_clock, locked;
    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(10), .CLKOP_DIV(8)) pll (
        .CLKI(clock), .CLKFB(output_clock), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
        .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(output_clock), .CLKOS(), .CLKOS2(),
        .CLKOS3(), .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB());
    initial begin
        #50000.0;
        if (locked)
            $display("FAIL locked with a 2000 MHz VCO");
        $display("DONE");
        $finish;
    end
endmodule
"""


def simulate_icarus(tmp_path, testbench, top, sources):
    bench = tmp_path / f"{top}.v"
    bench.write_text(testbench)
    image = tmp_path / f"{top}.vvp"
    build = run("iverilog", "-g2005", "-s", top, "-o", image, bench, *sources)
    assert build.returncode == 0, build.stderr
    result = run("vvp", "-n", image)
    assert result.returncode == 0, result.stderr
    return result.stdout


def simulate_verilator(tmp_path, testbench, top, sources):
    bench = tmp_path / f"{top}.v"
    bench.write_text(testbench)
    build = run("verilator", "--binary", "--timing", "-Wall", "-Wno-DECLFILENAME", "-Wno-UNUSEDSIGNAL",
                "-Wno-UNUSEDPARAM", "-Wno-PINCONNECTEMPTY", "--top-module", top,
                "-Mdir", tmp_path / "obj", "-o", top, bench, *sources)
    assert build.returncode == 0, build.stderr[-3000:]
    result = run(tmp_path / "obj" / top)
    assert result.returncode == 0, result.stderr
    return result.stdout


def assert_passed(output):
    assert "DONE" in output, output
    assert "FAIL" not in output, output


CORE_SOURCES = [CLOCKING / "core_clocks.v", PRIMITIVES / "EHXPLLL.v"]


def test_core_clocks_icarus(tmp_path):
    output = simulate_icarus(tmp_path, CLOCKING_TESTBENCH, "clocking_tb", CORE_SOURCES)
    assert_passed(output)
    assert "ok shift270 7.5000 ns" in output


def test_core_clocks_verilator(tmp_path):
    output = simulate_verilator(tmp_path, CLOCKING_TESTBENCH, "clocking_tb", CORE_SOURCES)
    assert_passed(output)
    assert "ok shift90 2.5000 ns" in output


def test_transmit_clocks_icarus(tmp_path):
    # The edge clock models come with the link primitives.
    sources = [CLOCKING / "transmit_clocks.v", CLOCKING / "reset_sync.v", PRIMITIVES / "EHXPLLL.v",
               PRIMITIVES / "ECLKSYNCB.v", PRIMITIVES / "CLKDIVF.v"]
    missing = [str(source) for source in sources if not source.exists()]
    assert not missing, f"missing models: {missing}"
    assert_passed(simulate_icarus(tmp_path, TRANSMIT_TESTBENCH, "transmit_tb", sources))


def test_pll_model_refuses_bad_settings(tmp_path):
    output = simulate_icarus(tmp_path, BAD_SETTINGS_TESTBENCH, "bad_settings_tb", [PRIMITIVES / "EHXPLLL.v"])
    assert_passed(output)
    assert "out of range, no lock" in output
