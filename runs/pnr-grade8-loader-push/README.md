# Grade 8, quad-SPI loader push from flops

The run of 6b733e4 (runs/pnr-grade8-resolver, section 4) meets every clock
on every seed, but its quad-SPI write capture path (r_q,max, I/O timing
specification, section 6.2) routes 4.77 to 6.48 ns against 5.3 ns, so
only seed 1 is within the budget. On the failing seeds the path runs from
a pad through the CONTROL action decode (qspi_io[1:0] of the last nibble)
into the push, loader_valid, and from there into the loader FIFO's write
enable, pointers and room flag, four LUT levels. The runs below take the
pads off the push and the counts, and section 3 gives the run that meets
every clock with them.

## 1. Push from flops (a233200)

a233200 pushes every CONTROL word that is taken, also one with SWAP and
CLEAR_LOAD_ERROR both clear, which the loader passes without action, so
loader_valid comes from three flops. The attempt and drop counts still
left a dropped action-less word out, so their enables kept the last
nibble. A testbench check written for this change found that the first
form of it (986a109) tagged an action-less CONTROL item as a table
address, which moved the loader's table pointer; the layout is now chosen
by the CONTROL flop as well. `make pnr` ran on a clean clone of a233200,
seeds 1 to 4, beside the run of section 4 of the other record.

| Seed | acc | fit | sdram | rx_a | rx_b | tx | qspi | Routing | r_q,max | r_oe |
|---|---|---|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 | | 5.3 | 7.0 |
| 1 | 78.92 | 107.64 | 98.64 (miss) | 137.48 | 116.14 (miss) | 137.08 | 170.01 | 2,161 s | 5.19 | 4.40 |
| 3 | 94.71 | 102.09 | 104.54 | 134.92 | 124.77 | 135.69 | 178.83 | 2,232 s | 4.53 | 4.62 |
| 4 | 79.92 | 98.57 (miss) | 104.48 | 129.87 | 127.37 | 147.49 | 180.28 | 2,860 s | 4.03 | 5.05 |

Seed 2 had 45,749 arcs left after 3,019 s of routing and was stopped. The
crossing check passes on seeds 1, 3 and 4 (940 paths, 23 reset nets).

The write capture path met its budget on the three routed seeds, but on
seed 1 it now ended on the attempt count, through the drop decision of
an action-less word (5.19 ns):

    source    0.00                       (6, 95)   qspi_io[1]
    routing   2.05                       -> (7, 85)
    routing   1.52                       -> (16, 71)  item_counted
    routing   1.04 item_counted          -> (20, 66)  loader_attempts_gray

The three misses are on paths that were within 1 ns of the period on the
run of 6b733e4 as well: sdram on the controller's device_initialized and
command registers from the loader's swap state through write_accept (8
LUT levels, 10.14 ns), rx_b on the training's verify_pass through the
record check's framing error (9 LUT levels, 8.61 ns), and fit on the
constant cache's slot rows and descriptor from the descriptor registers
through the read queue (8 LUT levels across x 18 to 72, 10.15 ns). The
change itself touches none of them. It moved the placement, and these
paths have too little slack to survive that.

The fix that followed counts every push and every drop from flops
(section 2).

## 2. Counts from flops (65aae0d)

65aae0d counts every push and every drop from flops as well. A dropped
CONTROL item without SWAP or CLEAR_LOAD_ERROR is now counted in
REFUSED_WRITES and sets LOAD_ERROR like any other dropped item, which is
the rule of the register specification's special-case table. The last
nibble now reaches only the data multiplexer in front of the FIFO, the
shift, command and address registers and the held handshake word. `make
pnr` ran on a clean clone of it, seeds 1 to 4.

| Seed | acc | fit | sdram | rx_a | rx_b | tx | qspi | Routing | r_q,max | r_oe |
|---|---|---|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 | | 5.3 | 7.0 |
| 1 | 84.57 | 89.80 (miss) | 100.95 | 142.33 | 134.97 | 143.45 | 179.63 | 4,557 s | 3.03 | 4.81 |
| 2 | 88.94 | 87.09 (miss) | 105.83 | 122.80 | 135.39 | 144.45 | 178.09 | 2,835 s | 3.29 | 5.06 |
| 3 | 90.34 | 91.22 (miss) | 99.91 (miss) | 142.76 | 130.98 | 149.88 | 181.62 | 4,916 s | 2.58 | 4.56 |
| 4 | 96.09 | 92.10 (miss) | 106.58 | 132.70 | 136.99 | 144.57 | 169.64 | 2,647 s | 3.00 | 4.70 |

The write capture path is now 2.58 to 3.29 ns on every seed, 2.0 ns or
more inside its budget, from a pad through one LUT into the FIFO's block
RAM:

    source    0.00                       (4, 95)   qspi_io[3]
    routing   2.06                       -> (4, 83)  loader_data
    routing   0.61 loader_data[3]        -> (4, 82)  loader_fifo.memory

But fit misses on every seed, at 87.09 to 92.10 MHz. The failing inputs
are the constant cache's seed references (constant_cache.v line 1487,
10.88 to 11.48 ns) and its slot rows, descriptor and two_free enables
(line 721, up to 11.14 ns), and on seed 4 a fitter's best_key (10.86 ns).
The cache's logic spans x 13 to 102 (fifth to ninety-fifth percentile of
its 7,294 cells), with the slot buffer at x 13 to 24 and the resolver,
queue and references at x 64 to 100, and the worst path of seed 2 crosses
that gap three times:

    clk-to-q  0.40                       (20, 33)  descriptor, d_bank
    routing   2.34                       -> (73, 33)  d_port
    routing   2.15 d_port                -> (27, 33)  half_write
    ...
    routing   2.31                       -> (79, 32)  seed_refs_next[1]

The RTL of the fit domain is that of 6b733e4, which met fit on all four
seeds, so the misses come from the placement of the cache. The crossing
check passes on every seed (940 paths, 23 reset nets). The full-rate
runs passed on 65aae0d with the figures of fe7f788 (all six, the table
load at 6.030 M seeds/s and a latency maximum of 5.065 us). The register
port testbench passes 23 of 23 builds and faults with the checks of
this change: an action-less CONTROL word passed without action between
table words, dropped and counted at a flushing FIFO, table words after a
refused table address written from the running address across such a
word, and three planted faults (action_attempts, action_drop_count,
action_layout), each caught.

The fix that followed keeps the cache's logic in a region round its line
memory (section 3).

## 3. Constant cache region (961d80e)

961d80e keeps every logic cell of the constant cache (7,294 in the
netlist of 65aae0d) in a region of x 60 to 105, y 2 to 45, round its line
memory in row 22 (`flow/floorplan.py`). The RTL and the netlist are those
of 65aae0d. `make pnr` ran on a clean clone of 961d80e, seeds 1 to 4, and
ended with status 0: every seed meets every clock, setup and hold, the
crossing check passes on each (940 paths, 23 reset nets, worst 2.09 to
2.90 ns against 5.00 ns) and all four bitstreams pack. The netlist packs
to 56,294 logic cells, 55,454 flip-flops, 146 DP16KD and 97 MULT18X18D.

| Seed | acc | fit | sdram | rx_a | rx_b | tx | qspi | Placement | Routing | r_q,max | r_oe |
|---|---|---|---|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 | | | 5.3 | 7.0 |
| 1 | 86.74 | 104.81 | 105.67 | 132.07 | 137.63 | 158.81 | 182.98 | 443 s | 2,858 s | 2.79 | 4.73 |
| 2 | 85.05 | 105.05 | 106.77 | 140.02 | 132.78 | 134.50 | 174.16 | 392 s | 2,555 s | 3.16 | 4.53 |
| 3 | 87.35 | 101.63 | 107.62 | 137.19 | 121.62 | 131.04 | 179.47 | 286 s | 3,127 s | 3.32 | 4.93 |
| 4 | 95.90 | 101.32 | 111.73 | 127.86 | 130.70 | 131.06 | 172.56 | 308 s | 3,146 s | 3.41 | 5.27 |

The cache's seed references and slot enables, which failed fit on every
seed of section 2, are no longer the worst fit inputs. Those within 1 ns
of the period are now spread over units: the output framer's port_to and
closed_event (output_framer.v line 555, 9.52 ns on seed 2), the fitters'
best_key and best_xhat (fitter_engine.v line 826, 9.84 and 9.87 ns on
seeds 3 and 4), the parameter calculator and the cache's two_free (9.31
ns on seed 1). The sdram inputs within 1 ns are the controller's command
and state and the loader's handled count (9.37 ns), and the SDRAM address
pins' output registers. Fit has 0.13 to 0.48 ns of slack, sdram 0.54 to
1.05 ns and rx_b 0.11 to 1.07 ns.

The quad-SPI write capture path routes 2.79 to 3.41 ns, within its 5.3 ns
budget on every seed, and the DQ enable path 4.53 to 5.27 ns against 7.0
ns. `placement.png` is the placement of seed 1.

The other release stages were run on clean clones of 65aae0d and 95968b2,
whose RTL is that of 961d80e: the six full-rate runs (the figures of
fe7f788, table load 3,689 s of wall time), CI (19 checks, 536 s), `make
top-xcheck` (4 checks), `make top-netlist` (10 checks), the bank cases (23
runs, 306 checks), `make ooc` for the two changed units (quad-SPI port
224.97 and 203.79 MHz, table store 139.04 and 147.78 MHz) and `make
coverage` (27 runs, 299 checks, 97.7 % of 5,030 lines). The other units'
RTL is that of 6b733e4, whose `make ooc` met all 28 runs, and the Murphi
models are unchanged since `make model` passed on 6b733e4.
