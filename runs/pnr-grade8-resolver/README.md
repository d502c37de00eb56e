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
