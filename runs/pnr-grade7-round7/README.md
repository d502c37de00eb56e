# Grade 7, seventh and eighth rounds: the cache, loader and receiver paths on the spread sites

## 1. Fixes

Three sets of changes followed the routes of the fourth to sixth rounds.
Each keeps the cycle behaviour at the unit's ports, and each unit's bench
and the top-level smoke, stalls, errors and resets cases pass on it.

The table loader holds the kind of its head item in five flags, loaded
with the entry that becomes the head, and the item kinds are decoded in
the quad-SPI domain before the loader FIFO (35 bits instead of 33, still
one block RAM), so write_valid, item_skip and the controller's
write_accept start at flip-flops. The controller's wait timer is 4 bits,
with the power-up wait in a counter of its own, and its refresh and
activate decisions are registered flags (207a3dc). A per-cycle trace of
the SDRAM pins and the handshake matched the earlier RTL on 307,662,
4,050,960 and 316,322 cycles of three SDRAM bench tests. This answers rows
seed 1 of 110fa1f, which missed sdram at 95.66 MHz on the entry handshake
(runs/pnr-grade7-round4, section 4).

The constant cache registers its assignment queue's head, keeps the
victim window's line numbers and a fetching flag per line in registers,
gives each group of eight lines its own copy of the lookup key, and picks
the hit line with a flat AND-OR (9062d06, 6ce5c9c). Its bench carries a
planted queue head that misses a pop, which the new simulation check
catches.

The receiver's record check registers its end decisions a cycle ahead,
splits the error decision, closes an event ended by an error a cycle later
so that the error no longer drives the 16 enables of last_closed, and
merges the framing and sequence events into one flag. The block builder's
row select is a rotating one-hot register, and the training's eye flag and
reference-lane check take one more register each (4e80957, c5c4139,
f2ef87d). No cycle is added between the pins and the port buffer. A
training attempt takes one port cycle more.

Out of context on grade 7 the three units give the following figures
(MHz, two seeds, targets a third above their clocks).

| Unit | Target | Before (669904a) | After |
|---|---|---|---|
| constant cache | 133 | 132.28, 136.46 | 144.09, 139.18 (6ce5c9c) |
| table store (sdram clock) | 133 | 153.07, 152.49 | 153.92, 149.32 (207a3dc) |
| receiver on its pins (port clock) | 160 | 155.86, 159.26 | 161.19, 159.41 (f2ef87d) |

The receiver still misses by 0.02 ns on seed 2, on the staging buffer's
free count into its room flag (link_staging.v) and the port buffer's
write_ready_q (dual_clock_fifo.v), neither of which was changed. The
cache's worst path on seed 2 is now the SDRAM word unpacking (7.18 ns).

## 2. Routes

The seventh run places the netlist of 16c712b (loader and cache changes,
the RTL of 669904a otherwise) on the spread plan of 8f87f89, without the
cache's region, seeds 1 to 4, from 03:21 on the machine's clock. The
eighth run places the netlist of 5fae976 (with the receiver changes) on
the spread plan with the wider cache region, seeds 1 to 4, from 04:08.

The seventh run's seeds 1, 2 and 4 routed in 5,768, 4,049 and 5,727 s
and miss the fit clock only, again inside the unregioned constant cache,
by less than on 669904a. Seed 3 had 5,457 overused wires left after
5,791 s, when this record was written. Hold is met and the crossing check
passed (940 crossing paths, 23 reset nets) on all three. The figures are
given in the following table (MHz).

| Plan, seed, commit | acc | fit | sdram | rx_a | rx_b | tx | qspi | Placement wirelength |
|---|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 | |
| spread 1, 669904a | 86.15 | 91.44 FAIL | 103.62 | 157.11 | 132.59 | 148.35 | 138.70 | 787,155 |
| spread 1, 16c712b | 89.86 | 97.52 FAIL | 111.05 | 134.16 | 131.48 | 148.88 | 143.04 | 803,933 |
| spread 2, 16c712b | 89.09 | 97.01 FAIL | 104.90 | 142.41 | 135.69 | 139.53 | 149.66 | 797,273 |
| spread 4, 16c712b | 89.78 | 91.35 FAIL | 106.00 | 125.75 | 134.68 | 144.68 | 140.04 | 804,584 |

The fit inputs past the period are the cache's read_room (10.31 and
10.95 ns on seeds 2 and 4, from the descriptor through the bank compare),
seed_refs_next (10.15 to 10.30 ns) and two_free. The cache's changes took
the queue, victim and read FIFO families off the top of the list, but
without its region its worst fit input stays at 10.25 to 10.95 ns. The sdram clock meets on every
seed, with the loader's item_taken family at 9.25 ns or less.

Seed 3 of the seventh run finished after 6,151 s and misses fit (99.46
MHz, the cache's seed_refs_next, 10.05 ns) and sdram (93.64 MHz). Its
sdram path runs from the loader's swap_toggle through the controller's
write_valid and write_accept and the loader's head_taken into the head
address enable, only 4 levels but 10.68 ns, 88 % of it routing. On that
seed the loader's cells lie at x 7, y 40 on average (standard deviation
20 rows), between its FIFO's block RAM, locked in row 82 beside the
quad-SPI pads, and the SDRAM controller at x 44, y 6 beside the SDRAM
pins, so the write handshake crosses about 70 tiles within one sdram
cycle. The loader's registered head flags (207a3dc) shortened its logic
but not that distance. A register stage in the write handshake, with the
credit counted so that the loader's share is unchanged, would cut it.

The eighth run's four seeds legalised at once with the wider cache region
and placed at 803,961, 827,190, 821,400 and 836,149 of wirelength. They
were still routing when this record was written, at 05:25 on the
machine's clock (seed 1 with 35,678 overused wires after 3,716 s, seed 4
with 82,950 after 3,498 s), and at 06:09 seed 1 had 3,576 overused wires
left after 6,329 s, seed 3 9,336 after 6,414 s, seed 2 40,524 and seed 4
66,640, so none had finished. They were ended unfinished when every run
on the machine was stopped, and their reports were not kept, so the
eighth run gave no timing figures. Their placement is shown in the picture
beside this record (seed 1), with the engines in four bands along the
bottom and the cache in the upper right.

## 3. Next

The eighth run was not repeated, because the RTL changed after it
(runs/pnr-grade7-round9). The spread
plan keeps the engines and the acc clock well placed, and the fit clock
needs the cache's region, so it stays with its wider region unless the
eighth run shows the cache's paths failing inside it. The loader's write
handshake gets a register stage between the loader and the controller.
The receiver's staging free count and the port buffer's write_ready_q
are the next port-clock paths. The RTL that closes then needs the seven
full-rate cases, `make ooc` as one run, and the I/O terms read again with
flow/io_terms.py from its routes.
