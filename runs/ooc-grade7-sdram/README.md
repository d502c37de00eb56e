# Grade 7: table store timing and SDRAM read capture

The table store (`table_memory`: table loader, SDRAM controller and three
FIFOs) was synthesized with `flow/synth.tcl` and placed and routed alone on
speed grade 7 with `flow/ooc.sh`, seeds 1 and 2, against sdram 133, fit 133
and qspi 67 MHz (`flow/table_memory.sdc`):

    OOC_UNITS=table_memory OOC_SEEDS="1 2" flow/ooc_units.sh build/ooc

The worst endpoints were listed with `flow/endpoint_report.py --margin 1.0`
on a rerun of each seed with `flow/write_cells.py`.

## 1. Cause

On cd56752 (the RTL of the grade-8 release) the sdram clock reached 112.65
and 123.09 MHz. Every input within 1 ns of the period belonged to the
controller's command decision or to the loader logic behind `write_accept`:

```
sdram_clock (period 7.52 ns, inputs over 6.52 ns), seed 1
  rtl/sdram/sdram_controller.v:247  controller.command_address   22    8.88  CE,DI,M
  rtl/sdram/sdram_controller.v:247  controller.state             14    8.85  CE,DI
  rtl/sdram/sdram_controller.v:247  controller.command           19    8.82  CE,DI
  rtl/sdram/sdram_controller.v:247  controller.write_accept       1    8.65  CE
  rtl/sdram/table_loader.v:350      loader.handled               12    8.10  DI
```

The critical path of seed 1 ran from the loader's head-stage flops through
its valid decode, the idle choice, the command and the state decode into
the open row, seven LUTs with 6.7 of its 8.9 ns in routing. The live row
compare of the head word (14 bits) sat in front of `write_accept`, which
fed both the WRITE command and the loader's pop, pointer and handled count.

## 2. Fix

The idle choice uses registered copies of the loader's valid and urgency
flags, so a loader word starts a burst a cycle later. The timer, the
refresh interval and the last column of a set read are kept as flags.
The row of the head word is compared a cycle ahead (`row_match`), and a
word is accepted in the cycle before its WRITE, which then leaves from
flops (`write_done`, `issue_column`, `issue_data`). `write_accept` is the
AND of four controller flops, the live standby bank bit and the loader's
valid flag. The burst timing is unchanged: tRCD 2, one WRITE a cycle, tWR
2 and 21 cycles for 16 words (register specification, section 11).

A first attempt made `write_accept` a flop itself. The loader pops its head
on the accept, so a flop can only accept a word that it has seen for a
cycle, and bursts fell to one write every other cycle (36 cycles for 16
words). It met timing (145.62 and 146.89 MHz), but the SDRAM testbench
measured 0.908 M sets/s during a load instead of 0.970, a set read
interval of about 1.10 us, which puts the latency bound of specification
section 5.1 at BUSY_GROUPS = 4 at 23.8 x 1.10 = 26.3 us, over 25 us. It
was dropped. A second attempt issued the WRITE from the live accept and
reached 123.73 MHz on seed 1, with the accept feeding the command and the
burst count's enable.

## 3. Results

LUT4 and FF are the yosys `synth_ecp5` counts of the unit (stat of
`flow/synth.tcl`). 6506711 holds the fix. c5771ee only reorders three
register assignments, which changed the LUT mapping, and left seed 2 at
141.22 MHz with the controller's idle choice nearest. 63e3483 makes the
burst count share the read's incrementer (four CCU2C fewer, which had
brought seed 2 down to 133.37 MHz) and loads the row registers in every
idle cycle, so that the idle choice no longer drives their enables.

| Commit  | LUT4 | FF    | Seed | sdram (MHz) | fit (MHz) | qspi (MHz) | Met |
|---------|------|-------|------|-------------|-----------|------------|-----|
| cd56752 | 921  | 1,093 | 1    | 112.65      | 150.01    | 177.24     | no  |
| cd56752 | 921  | 1,093 | 2    | 123.09      | 146.11    | 185.19     | no  |
| 6506711 | 934  | 1,139 | 1    | 144.30      | 157.16    | 178.54     | yes |
| 6506711 | 934  | 1,139 | 2    | 152.35      | 157.16    | 153.66     | yes |
| c5771ee | 940  | 1,139 | 1    | 152.51      | 159.54    | 152.00     | yes |
| c5771ee | 940  | 1,139 | 2    | 141.22      | 158.18    | 160.80     | yes |
| 63e3483 | 931  | 1,135 | 1    | 139.30      | 157.93    | 165.54     | yes |
| 63e3483 | 931  | 1,135 | 2    | 137.27      | 156.79    | 169.66     | yes |

The added registers are the 40 bits of the issued word and column and six
flags, less four that synthesis merged. The ten extra LUTs compute the
registered flags (row end, burst room, timer, refresh tick and last column)
next to the compares that they replace. On 63e3483 no controller input is
among the worst. The closest sdram inputs are the loader's handled-count
adder behind `head_taken` (7.18 ns on seed 1) and the write side of the
response FIFO (7.28 ns on seed 2), both outside the controller. The
seed-to-seed spread of these figures is several MHz, so a margin of 3 %
(seed 2) is thin.

## 4. Read capture phase

The I/O timing specification, section 3, was recomputed with the cell
delays of the Trellis timing database for grade 7 (`speed_7/cells.json`:
OREG 1.109 ns, ODDRX1F 0.865 ns, IREG setup 0.378 ns and hold 0.285 ns,
LVCMOS33 output 2.433 ns and input 1.055 ns) and the assumed figures marked
there. The round trip K is 2.5 to 5.40 ns and Δ is -0.75 to +0.26 ns. The
margins are given in the following table, in ns.

| Phase (degrees) | Read setup | Read hold | Command setup | Command hold |
|-----------------|------------|-----------|---------------|--------------|
| 247.5           | 1.39       | 0.74      | 4.63          | 2.07         |
| 255.0           | 1.19       | 0.95      | 4.84          | 1.86         |
| 262.5           | 0.98       | 1.16      | 5.04          | 1.65         |
| 270.0           | 0.77       | 1.37      | 5.25          | 1.44         |

With the database figures 270 degrees keeps 0.77 ns of read setup. With
every grade-8 assumption of that section raised by 15 % instead (K up to
6.32 ns, Δ ±0.58 ns), it falls to -0.37 ns, and 255 degrees keeps
0.05 ns. The read setup grows
with every slow-corner delay, and the hold depends only on the fast
corner, so the pin clock was moved to 255 degrees (CPHASE 8, FPHASE 2 on
CLKOS3), which holds the read setup for K up to 6.58 ns.

## 5. Testbenches and pin harness

The commands and results of the runs of 64f2b35 are given in the
following table.

| Run                                                  | Result                                                 |
|------------------------------------------------------|--------------------------------------------------------|
| `make bench-sdram`, 255 degrees, K = 2.5 and 5.4 ns  | 12 passed, 0 failed, 0.970 M sets/s during a load      |
| same, K = 0 (planted)                                | set read check fails, as expected                      |
| `make top-smoke`, 255 degrees, K = 2.5 ns            | 10 passed, 0 failed                                    |
| `tb/top/run.sh smoke` with K = 0 (`TB_PARAMETERS`)   | 8 passed, 2 failed: records of both ports differ       |
| `make lint top-stalls top-phase top-resets`          | clean, 11, 30 and 90 passed, 0 failed                  |
| `make top-errors top-xcheck` (four-state, Icarus)    | 21 and 4 passed, 0 failed                              |
| `tb/sdram/par.sh 1` on grade 7                       | clocks and I/O registers below                         |

The pin harness on grade 7, seed 1, placed every SDRAM and quad-SPI pad
register in its I/O cell (`check_io_registers: 1 DDR, 23 output, 32 input
and output pads in I/O cells, pin clock on a global network`). Its clocks
reached qspi 111.50, sdram 127.13 and fit 134.86 MHz against 50, 100 and
100 MHz. Both SDRAM clocks reach their global buffers 0.15 ns after the
PLL, and nextpnr gives the global network itself no delay, so the skew
between them stays an assumed figure. The DQ enable routes 5.91 ns to the
pads (7.22 ns allowed), and the quad-SPI pad to front end path 7.39 ns
(5.4 ns allowed), because the harness has no floorplan.

On e8a02a7 (the controller of 63e3483), `make lint bench-sdram top-smoke
top-stalls top-errors top-resets top-phase` passed (12, 10, 11, 21, 90 and
30 passed, 0 failed), and `make synth check-constraints pack` packed the
whole design on grade 7 into 56,362 TRELLIS_COMB and 55,498 TRELLIS_FF,
against 56,294 and 55,454 on cd56752. In the flattened yosys netlist the
LUT4 count rose by 68 (36,588 to 36,656), of which the table store alone
accounts for 10, and the FF count by 42.

## 6. Not run

The full design was not placed and routed on grade 7, so the routed terms
of the I/O budgets are still to be taken from that route. The control
testbench still models the pin clock at 270 degrees and read data of the
quad-SPI port at 9.4 ns at most, below the grade-7 figure of 10.04 ns. The
full-rate runs were not repeated with the new controller.
