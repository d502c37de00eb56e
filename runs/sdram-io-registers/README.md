# SDRAM and quad-SPI pin registers in I/O cells

The SDRAM pin clock was driven from core PLL CLKOS3 straight to ball C11.
Its only load was the pad, so nextpnr left it in general routing from the
lower-right PLL, without a global network and without timing. It now
leaves an ODDRX1F in the I/O cell of C11 (D0 = 1, D1 = 0) clocked by
CLKOS3, which nextpnr then promotes to a global network. The phase stays at
270 degrees, and CLKOS3 stays in use, because at 180 degrees the read hold
margin is negative at the fast corner (register specification, section
11).

The 32 read capture registers had been taken to stay in the fabric, from
the 51 SIOLOGIC of the utilization table. An SIOLOGIC holds both registers
of its pad, so that count cannot tell. A listing of the I/O logic cells of
the packed netlist of aa70153 shows every DQ pad with its input and output
register (`FF.INREGMODE` and `OUTREG.OUTREGMODE` set), and no flip-flop
named `dq_capture` is left outside them. No RTL change was needed for the
capture.

Quad-SPI read data left a fabric register on the falling SCK edge and had
-1.8 ns of setup at a host that samples on the rising edge at 50 MHz. It
now leaves output registers in the I/O cells of `qspi_io` on the rising
edge, one nibble ahead, which gives 8.6 ns of setup and 3.0 ns of hold at
the assumed figures.

## 1. Runs

`tb/sdram/io_registers.py` was run inside nextpnr-ecp5 0.11.1 and its list
compared with `tb/sdram/check_io_registers.py`. The runs are given in the
following table.

| Run | Commit | Netlist | nextpnr | Check |
|---|---|---|---|---|
| whole design, before | aa70153 | `flow/synth.tcl` of refit_top | `--pre-place`, stopped | fails, as listed below |
| whole design, after | 146ef62 | `make pack` | `--pre-place`, stopped | passes |
| pin harness | 146ef62 | `tb/sdram/par.sh` | seed 1, routed | passes |

The check of aa70153 fails on the pin clock and the quad-SPI data:

```
check_io_registers: sdram_clock: ddr register expected, none placed
check_io_registers: qspi_io[0]: output register expected, none placed
...
check_io_registers: sdram_pin_clock is not promoted to a global network
check_io_registers: 0 DDR, 19 output, 32 input and output pads in I/O cells, pin clock not on a global network
```

and passes on 146ef62:

```
Info:     promoting clock net sdram_pin_clock to global network
SIOLOGIC  X65/Y0/SIOLOGICB  sdram_clock  IDDRX1_ODDRX1  -   -   -
SIOLOGIC  X4/Y0/SIOLOGICB   sdram_dq[0]  IREG_OREG      FF  FF  -
SIOLOGIC  X6/Y95/SIOLOGICB  qspi_io[0]   IREG_OREG      -   FF  -
check_io_registers: 1 DDR, 23 output, 32 input and output pads in I/O cells, pin clock on a global network
```

The packed whole design uses 56 SIOLOGIC instead of 51 and 15 of the 16
global networks instead of 14.

## 2. Margins

The margins at the assumed figures of the I/O timing specification before
and after are given in the following table.

| Check | Before (ns) | After (ns) |
|---|---|---|
| SDRAM command setup, hold | 6.0 + Δmin, 1.7 - Δmax, Δ unknown | 5.5, 1.2 |
| SDRAM read setup, hold | 1.0 - Δmax - r_in, 2.1 + Δmin, Δ unknown | 0.5, 1.6 |
| SDRAM enable to pads | 7.0 - r_oe | 2.3 in the pin harness |
| quad-SPI read, host samples on the rising edge | -1.8 - r_o, 11.7 | 8.6, 3.0 |
| quad-SPI capture setup | 5.3 - r_q | -3.2 in the pin harness |

The pin harness routes the path from `qspi_io[0]` through the loader item
decode to the drop counter's enable in 8.48 ns, 5.09 ns of it in the first
route from the pad. The harness has no floorplan, so this
figure is not the whole design's, but the write capture is not closed.

The control testbench of 7aacc05 delays read data from the front end's
clock edge to the host's pins by 9.4 ns, and by 4.0 ns in a second build,
and checks the host's 2.0 ns setup and 1.0 ns hold on every read nibble.
The results are given in the following table.

| RTL | 9.4 ns | 4.0 ns |
|---|---|---|
| rising-edge launch, 7aacc05 | 20 passed | 20 passed |
| falling-edge launch, qspi_port.v of aa70153 | setup and hold check fails | 20 passed |
| planted fault read_late, data 10 ns later | check fails, caught | not run |

## 3. Fit clock of the quad-SPI answer

Launching read data half a period earlier takes 20 ns from the status
byte's answer. The control testbench was run with `FIT_PERIOD` changed in
a copy of `control_tb.v`, on the RTL of aa70153 and of aaa2143. The read
checks (scratch read back, burst reads, not-ready answers) are given in the
following table. The check "clear and increment in one cycle leave 1"
fails at most periods other than 10.13 ns and 11.5 ns for both, because it
aligns a seed event with a write by counting fit cycles, and is left out.

| Fit period (ns) | aa70153 | aaa2143 |
|---|---|---|
| 10.13 to 16.5 | pass | pass |
| 17.0 | pass | pass |
| 17.5 | pass | fails 2 |
| 18.0 | fails 2 | fails 7 |

The acknowledge changes at most 7 fit cycles after the request edge and
must reach its first synchronizer flop within 120 ns, which gives the
58.3 MHz (17.1 ns) of the register specification, section 2.2. The
testbench agrees with that bound for aaa2143.

## 4. Out-of-context timing

`flow/ooc_units.sh` was run on seed 1 for the quad-SPI port. Its worst
qspi path was a half period before and is a full period after.

| Unit | Commit | Target (MHz) | qspi (MHz) | fit (MHz) | LUT4 |
|---|---|---|---|---|---|
| qspi_port | aa70153 | 67, 133 | 125.98 | 527.98 | 384 |
| qspi_port | aaa2143 | 67, 133 | 228.78 | 532.48 | 417 |

`table_memory`, which this change does not touch, reached 126.28 MHz on
the sdram clock against 133 MHz on seed 1 of aaa2143.

## 5. Board round trip in the SDRAM testbench

The SDRAM testbench of a2c7dcd delays the pin clock, the commands and the
written data by one output delay and the read data by one input delay.
Its main test was run at 270 degrees with the following round trips.

| Output (ns) | Input (ns) | K (ns) | Main test |
|---|---|---|---|
| 0 | 0 | 0 | 17 passed |
| 1.9 | 0.6 | 2.5 | 17 passed |
| 4.0 | 1.6 | 5.6 | 17 passed |
| 8.0 | 2.0 | 10.0 | 2 failed (set reads during a load and after a 1 ms reset), run by hand |

## 6. Not checked

No release run was made, so the enable path and the quad-SPI capture path
of the whole design are not routed. Δ, K and every pad, buffer and
insertion delay are assumed, since nextpnr reports none of them. The
SDRAM testbench takes Δ, setup, hold and clock skew as 0, and the
top-level testbench models no board delay at all.
