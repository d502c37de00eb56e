# Grade 7, starting point: the grade-8 release netlist on grade 7

The netlist of 961d80e, which met every clock on grade 8 on all four seeds,
was placed and routed on the LFE5U-85F-7BG381 with the flow of cd56752
(`SPEED_GRADE=7 PNR_ALLOW_FAIL=1 make pnr SEEDS="1 2"`). Allow-fail was set
because this is a diagnostic run: it only turns nextpnr's error into a
warning, and `flow/timing_summary.py` still failed both seeds. The
floorplan is the "rows" plan of 961d80e with its cache and quad-SPI
regions. No bitstream was packed.

## 1. Clocks

The achieved frequencies are given in the following table (MHz, from
report.json). Hold was met on every clock of both seeds.

| Clock | Target | Seed 1 | Seed 2 | Grade 8, seeds 1 to 4 |
|---|---|---|---|---|
| acc | 75 | 79.86 | 72.98 FAIL | 85.05 to 95.90 |
| fit | 100 | 92.95 FAIL | 83.71 FAIL | 101.32 to 105.05 |
| sdram | 100 | 92.40 FAIL | 95.18 FAIL | 105.67 to 111.73 |
| rx_a | 120 | 123.82 | 112.46 FAIL | 127.86 to 140.02 |
| rx_b | 120 | 115.75 FAIL | 110.31 FAIL | 121.62 to 137.63 |
| tx | 120 | 128.60 | 125.88 | 131.04 to 158.81 |
| qspi | 50 | 161.11 | 150.08 | 172.56 to 182.98 |

Placement took 405 and 401 s, routing 3,154 and 2,276 s. The image is
that of the grade-8 release: 56,294 logic cells, 55,454 flip-flops, 146
DP16KD and 97 MULT18X18D.

## 2. Worst paths

Each failing clock's worst path is given below, with its logic steps
(LUTs and carry cells) and the routing share of its delay.

| Seed | Clock | Path | Delay | Logic steps | Routing |
|---|---|---|---|---|---|
| 2 | acc | engine 3 extraction, `column_take` to `no_later` and the `unit` enable | 13.70 ns | 6 | 88 % |
| 1 | fit | parameter calculator 1, `accumulator` to `parameter_value` | 10.76 ns | 6 | 84 % |
| 2 | fit | framer `port_header_lost` through `capture`, `take` to `port_to` | 11.95 ns | 9 | 80 % |
| 1 | sdram | loader `item_level` through the response FIFO's `write_enable`, `standby_bank`, the controller's `command_address` to the `sdram_address[10]` pin register | 10.82 ns | 11 | 77 % |
| 1 | rx_b | training `verify_pass` from `record_check` | 8.64 ns | 9 | 73 % |
| 2 | rx_a, rx_b | port buffer `write_pointer` and flush request through a carry chain to the block builder's `block_next` | 8.89, 9.07 ns | 19, 18 | 64, 66 % |

The routing share is 64 to 88 % on every failing path. The endpoint list
(`flow/endpoint_report.py`, inputs within 1 ns of the period) names the
following families on the fit clock of seed 2, beside the framer and
parameter calculator: the fitters' `best_xhat`, `best_key`,
`gather_set_count` and `result_word`, the fill units' `corrected`, the
cache's `seed_refs_next`, `two_free`, `victim_line` and `join_a`, the
register file's counter store and `threshold_word`, and fitter block RAM
address inputs (`seed_store` ADB9). On sdram they are the 12 address pin
registers, the loader's `item_taken`, `handled` and `data_refused`, the
controller's `command_address` and `ready`, and the synchronous resets
(LSR) of the loader and response FIFOs' pointers and flush handshakes.

## 3. Cells per unit

The logic cells (LUT, flip-flop and LUT RAM cells) of the largest units in
the placed netlist of seed 1 are given in the following table, with the
span of the middle 80 % of each unit's cells.

| Unit | Cells | x (10 to 90 %) | y (10 to 90 %) |
|---|---|---|---|
| Accumulator engine 0 to 3 | 8,096 to 8,296 each | 8 to 112 | 42 to 92 |
| Constant cache | 7,294 | 61 to 98 | 4 to 29 |
| Port B | 6,999 | 4 to 106 | 29 to 86 |
| Port A | 6,366 | 4 to 80 | 5 to 45 |
| Fitter 0 to 4 | 4,262 to 4,383 each | about 30 columns round its sites | |
| Fill unit 0, 1 | 3,989, 3,870 | 41 to 74 | 27 to 64 |
| Fit cluster buses and control | 8,462 | 29 to 115 | 13 to 63 |
| Output framer | 2,938 | 91 to 122 | 7 to 32 |
| Parameter calculator 0, 1 | 2,380, 2,362 | | |
| Register file | 2,292 | 2 to 22 | 24 to 75 |
| Table store | 2,232 | 7 to 101 | 3 to 77 |

Each accumulator engine's block RAMs and multipliers are locked within
x 4 to 37, but its logic spreads over most of the die's width, which is
why the acc path inside one engine is 88 % routing.

## 4. What follows

Every clock but qspi, tx and, on one seed, acc and rx_a failed. The grade-8
estimate of about 15 % holds. The paths are the families that grade 8
already listed within 1 ns of its period, so the next round shortens them
in the RTL (block RAM and multiplier registers, registered compares and
counts in the framer, fitters, parameter calculator, cache, loader,
controller and receiver training), and gives the large units regions
(flow/floorplan.py, plan "regions").
