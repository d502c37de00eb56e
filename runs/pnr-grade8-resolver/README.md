# Grade 8, fifth routed attempt at the fit clock

## 1. Loader FIFO beside bank 8 (c6081e1)

`make pnr` ran on a clean clone of c6081e1 (seeds 1 to 4, router1,
timing-driven placement, no allow-fail option). It is the RTL of the
release (fe7f788) with the fit-reset CONTROL refusal and the delivery count
block merged after it, and with the quad-SPI loader FIFO's block RAM locked
at x 4 of row 82, the row nearest the quad-SPI pads. Seed 4 was stopped
with 19,435 arcs left after 6,332 s of routing. The three seeds that
finished routed in 3,712 to 4,991 s, against 3,098 to 3,628 s in the
release run, and reached the following frequencies (MHz).

| Seed | acc | fit | sdram | rx_a | rx_b | tx | qspi |
|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 |
| 1 | 74.38 | 88.87 | 98.59 | 128.30 | 123.14 | 121.32 | 146.03 |
| 2 | 79.31 | 84.03 | 107.35 | 135.56 | 115.55 | 142.96 | 153.80 |
| 3 | 71.13 | 86.36 | 91.49 | 134.93 | 124.56 | 120.42 | 138.52 |

The quad-SPI write path from the pads (r_q,max of the I/O timing
specification, section 6.2) fell from 10.35 to 10.51 ns to 7.06 to 7.78
ns, with 1.38 to 1.57 ns in the first route. Its end was no longer the
FIFO but the attempt and drop counts of the quad-SPI port (qspi_port.v
line 218), which count an item on the edge of its last nibble and which
their synchronizers had pulled to y 8 to 20:

    source    0.00                     TRELLIS_IO  (6, 95)
    routing   1.38 loader_data[0]      -> (5, 89)
    routing   1.98                     -> (21, 71)
    routing   1.10 loader_valid        -> (13, 59)
    routing   2.35                     -> TRELLIS_FF (14, 20)  qspi_port.v:218

The fit failures were the three families of the release run, led by the
cache's reference events (constant_cache.v line 1441, 11.25 to 11.90 ns).
Two clocks that the release run met now failed on some seeds. sdram failed
on the table loader's head enable (table_loader.v line 146, 10.14 and
10.93 ns on seeds 1 and 3), an 11-level path from the controller's
write_accept through item_skip and the loader FIFO's read side. acc failed
on the scheduler's request registers (sector_scheduler.v line 419, 13.44
and 14.06 ns), an 11-level path from row_accept to admit_group across x 10
to 78. The crossing check passed on the three seeds (940 paths, 23 reset
nets). The fixes that followed are in section 2: every SCK flip-flop kept
in a region beside bank 8, the cache's decode taken from match flags
(runs/ooc-cache-fitclock, section 8), and the register file's writes and
readback, the block builder's row load and the extractor's hold-off taken
from registers (runs/ooc-regrx).

## 2. Fifth attempt (b46b19e)

`make release` ran on a clean clone of b46b19e with an empty HOME. That
commit adds to c6081e1 the cache's match flags (runs/ooc-cache-fitclock,
section 8), the register file, block builder and extractor changes of
runs/ooc-regrx, and the quad-SPI region of `flow/floorplan.py`. The
netlist packs to 56,347 logic cells, 55,451 flip-flops, 146 DP16KD, 97
MULT18X18D and 1,116 distributed RAM cells. Placement took 610 s of
annealing on seed 3. The machine ran four to eight nextpnr processes
beside the checks and rate runs, and routing was slower than in the
release run.

| Seed | acc | fit | sdram | rx_a | rx_b | tx | qspi | Routing |
|---|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 | |
| 3 | 91.38 | 105.26 | 88.71 | 142.35 | 137.67 | 139.94 | 176.77 | 5,822 s |

Seeds 1, 2 and 4 were stopped unrouted (section 4).

Seed 3 meets the fit clock, 105.26 MHz against 100, and every other clock
but sdram. Its fit inputs within 1 ns of the period are led by the cache's
slot buffer enables (constant_cache.v line 721, 9.50 ns), with the
reference events at 9.32 ns, where they were 11.13 to 12.40 ns on the
release run. The worst fit path now starts at the fit cluster's register
copy of the row input and crosses from x 87 to x 28 (4.08 ns) into the
half write of the slot buffer. The register file's read multiplexer no
longer appears.

sdram fails at 88.71 MHz on the table loader's head enable
(table_loader.v line 146, 11.27 ns), the path of section 1, with the
loader now drawn between the controller at the top (x 56, y 4) and the
loader FIFO at the bottom left:

    clk-to-q  0.40                       (14, 27)  table_loader.v:410
    routing   3.10 command_address       -> (56, 4)
    routing   3.10 write_accept          -> (14, 26)
    routing   0.32 item_skip             -> (15, 26)
    routing   1.95                       -> (15, 29)  table_loader.v:146

The loader's head stage of fa4bdf2 takes that enable down from 9 LUT
levels to 2 (runs/ooc-loader-scheduler). It is in the netlist of 6b733e4,
whose routing is given in section 3.

The quad-SPI write path from the pads routes r_q,max = 5.20 ns on seed 3,
against the 5.3 ns of the I/O timing specification, section 6.2, so it
meets with 0.1 ns in hand. It ends at the loader FIFO's write side at
x 4, y 83. The crossing check passes on seed 3 (940 crossing paths, 23
reset nets). The placement picture of seed 3 was replaced by that of section 4.

## 3. Loader and scheduler paths (6b733e4)

6b733e4 adds the table loader's two-entry head stage and the scheduler's
per-port row accept (runs/ooc-loader-scheduler) to b46b19e. `make pnr` ran
on a clean clone of it, started while the run of section 2 was still
routing, so seeds 3 and 4 were stopped after placement to leave the cores
to the others. Seed 2 routed in 5,034 s and meets every clock, setup and hold: acc
80.91, fit 101.34, sdram 107.30, rx_a 144.72, rx_b 132.50, tx 136.93 and
qspi 170.79 MHz. The crossing check passes (940 paths, 23 reset nets) and
`make pnr` packed its bitstream (1,670,429 bytes). Its fit inputs within
1 ns of the period are the cache's slot buffer enables (constant_cache.v
line 721, 9.87 ns). The quad-SPI write path routes r_q,max = 5.35 ns,
0.05 ns over the 5.3 ns budget. Seed 1, the committed seed, had 22,392
arcs left after 5,597 s of routing when it was stopped, so the rule of the
committed seed and one other is not met.

On 6b733e4 the four-state run (`make top-xcheck`, 4 checks), the eighteen
bank cases (`tb/top/run.sh bank`, 23 runs, 306 checks) and the full-rate
runs balanced, one_port, empty_layer, new_sector and single_seed (the same figures as on fe7f788; table_load was stopped unfinished) passed.

## 4. 6b733e4 on all four seeds

`make pnr` ran again on a clean clone of 6b733e4 (HEAD 5987330, whose
later commits change only documents), seeds 1 to 4 side by side on an
otherwise idle machine at first, and beside a second place and route run
later. Every seed meets every clock, setup and hold, the crossing check
passes on each (940 crossing paths, 23 reset nets), and `make pnr` packed
all four bitstreams and ended with status 0. The netlist packs to 56,286
logic cells, 55,454 flip-flops, 146 DP16KD and 97 MULT18X18D. Seed 2 gave
the figures of section 3 to the last digit.

| Seed | acc | fit | sdram | rx_a | rx_b | tx | qspi | Placement | Routing | r_q,max | r_oe |
|---|---|---|---|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 | | | 5.3 | 7.0 |
| 1 | 82.60 | 102.34 | 102.56 | 138.12 | 139.18 | 141.92 | 177.12 | 340 s | 3,201 s | 4.77 | 4.32 |
| 2 | 80.91 | 101.34 | 107.30 | 144.72 | 132.50 | 136.93 | 170.79 | 400 s | 2,082 s | 5.35 | 4.65 |
| 3 | 94.00 | 110.01 | 107.22 | 130.40 | 123.56 | 133.65 | 163.75 | 279 s | 1,799 s | 6.18 | 5.12 |
| 4 | 93.64 | 102.67 | 102.06 | 145.24 | 133.76 | 133.07 | 170.94 | 324 s | 3,053 s | 6.48 | 4.81 |

Frequencies are in MHz, r_q,max (`<async> -> posedge qspi_sck`) and r_oe
(`posedge sdram_core_clock -> <async>`) in ns. Routing took 1,799 to 3,201
s, against 5,034 s and more in sections 2 and 3, where four to eight
nextpnr processes shared the machine with the checks and rate runs.

The fit inputs within 1 ns of the period are the cache's slot buffer and
descriptor enables on seeds 1, 2 and 4 (constant_cache.v line 721, 9.74 to
9.87 ns), then the fill count and slot input of its skid register, the
parameter calculator and the cache's seed references (line 1487). On seed
3 only the framer's port_to register (output_framer.v line 555, 9.09 ns)
is within 1 ns. The sdram inputs within 1 ns are the controller's state
(sdram_controller.v line 247, 9.75 ns on seed 1) and, on seed 3, the
loader's write_done and handled registers. The table loader's head
enable, which failed in section 2, no longer appears.

The quad-SPI write path meets its 5.3 ns budget only on seed 1. On the
other seeds it runs from a pad through the loader data multiplexer's
CONTROL decode, the push (loader_valid) and the FIFO's write enable into
its Gray pointer, four LUT levels across x 4 to 15 and y 71 to 95 (seed 3):

    source    0.00                                   (6, 95)  qspi_io[0]
    routing   1.17 loader_data[0]                    -> (4, 92)
    routing   1.80                                   -> (8, 71)  loader_valid
    routing   0.82 loader_valid                      -> (8, 83)  write_enable
    routing   0.91 write_enable                      -> (12, 87)
    routing   0.76                                   -> (15, 88) write_gray

The fix that followed, a push taken from flops alone, is recorded in
runs/pnr-grade8-loader-push. `placement.png` is now the placement of seed
1 of this run.

The other release stages were run on clean clones of 6b733e4 beside the
place and route. `make ooc` met all 28 of its runs (the table store at
139.04 and 147.78 MHz), `make model` passed its four runs and caught its
18 planted faults, `make coverage` passed 27 runs (299 checks) with 97.7
% of 5,030 lines, and `make top-netlist` passed its 10 checks on the
netlist that was routed. The full-rate table load run, which had been
stopped in section 3, passed all 9 checks: 6.030 M seeds/s sustained,
busy 0 %, latency maximum 5.065 us, 99.9th percentile 4.940 us, load
59.843 ms, swap at event 5016, 3,660 s of wall time, the figures of
fe7f788. The four-state run, the bank cases and the other five full-rate
runs are those of section 3.

## 5. What was not done

Seeds 1, 2 and 4 of section 2 were stopped unrouted after 8,700 s (17,489, 22,975 and 214 arcs left). A placement-only run of b46b19e (seed 1, `--no-route`) was
made to read the placed paths of the sdram clock, but nextpnr wrote no
paths without routing, so it decided nothing. The fit cluster in its
harness was rerun on 6b733e4 (runs/ooc-fit, section 9).
