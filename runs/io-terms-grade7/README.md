# Routed I/O terms of the grade-7 routes

The routed terms of the I/O timing budgets had been quoted from the pin
harness, the grade-8 routes and three routes of b185e35 of the third round.
They were read again from the three full-design grade-7 routes that had
finished with the committed LPF and floorplan (plan rows, `flow/pnr.sh`):
seed 4 of 110fa1f (A, every clock met), the committed seed 1 of d527f24
(B, acc 73.76 MHz) and seed 1 of 110fa1f (C, sdram 95.66 MHz). No place
and route was run for this record.

## 1. Extraction

`flow/io_terms.py A B C` read report.json and cells.tsv of each route.
The lines that set the budgets are given in the following table.

| Term | A | B | C |
|---|---|---|---|
| sdram fmax (MHz, target 100.00) | 117.65 | 120.95 | 95.66 FAIL |
| rx_a fmax (MHz, target 120.02) | 127.10 | 151.61 | 127.71 |
| rx_b fmax (MHz, target 120.02) | 128.62 | 126.60 | 122.74 |
| tx fmax (MHz, target 120.02) | 148.06 | 147.38 | 157.28 |
| qspi fmax (MHz, target 50.00) | 153.63 | 161.81 | 149.28 |
| r_oe (ns) | 5.84 | 5.41 | 5.88 |
| r_oe pad, register (x, y) | sdram_dq[28], 52, 5 | sdram_dq[28], 53, 6 | sdram_dq[26], 46, 4 |
| r_q,max (ns) | 4.45 | 3.40 | 4.43 |
| r_q,max pad, end (x, y) | qspi_io[0], 3, 93 | qspi_io[2], 4, 93 | qspi_io[3], 5, 75 |
| r_en (ns) | 2.60 | 2.76 | 4.94 |
| r_en pad, register (x, y) | qspi_io[0], 5, 93 | qspi_io[3], 4, 93 | qspi_io[2], 5, 74 |
| qspi flip-flops, y (10 to 90 %) | 80 to 93 | 79 to 92 | 68 to 90 |
| I/O cells placed, moved from A | 165, 0 | 165, 0 | 165, 0 |

Every r_oe path leaves `table_store.controller.sdram_dq_enable`, every
r_q,max path runs from a `qspi_io` pad through three LUTs into a
front-end register, and every r_en path leaves `qspi.qspi_io_enable`. On C
the route from `qspi_io[3]` to the first LUT at y 76 alone takes 2.21 ns.

## 2. Outcome

The margins, recomputed in the I/O timing, section 7, are met on all
three routes: SDRAM enable 1.34 to 1.81 ns, quad-SPI capture setup 0.95
to 2.00 ns, first read nibble 3.78 to 6.12 ns and drivers off 4.68 to
7.02 ns. The SDRAM budget is not met on C only because its clock misses
in the table loader (item_taken, 10.45 ns), not at a pad register.

Reading the routes gave two findings. r_en, the enable path that the drivers-off
check had assumed at 1.8 ns, routes 2.60 to 4.94 ns, and it also bounds
the first read nibble after the dummy cycles, which the read budget had
not checked. The two `sdram_ba` pads are driven by a constant 0 in both
netlists and have no I/O register, where the pad table had counted 19
command and address output registers.

## 3. Checks

The script failed as expected (status 2, "report lacks section(s)
critical_paths") on a copy of the report of B with its critical_paths
section removed. Its tests (`flow/tests/test_io_terms.py`) also remove
each section in turn, drop a path and a pad register group, start the
capture path at another pad and move an I/O cell.

Not read: no figure of the report bounds a pad path from below, t_SCK,
t_CS or t_GSKEW, and these stay assumed. The routes are not from RTL
that closes every clock on the committed seed, so every term must be read
again from the routes that close.
