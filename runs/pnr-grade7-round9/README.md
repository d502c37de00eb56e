# Grade 7, ninth round: the record check, transmit reset, framer and Gray count mends laid out

## 1. Changes

Five faults of the RTL of c0fad8d broke rules of the documents on input
that the documents allow (design review, section 10). They are mended
together in df3d7ac, and this round lays that RTL out once.

The receiver's record check clears its store flag at the record's end, so
a frame error in the next control word no longer rolls back a finished
end of event or seed. A slot that closes an event on an error carries
group count 0, and an end-of-event record of the next event with group
count 0, outside an open event, closes that event as complete (e9af85c).
The sent-record state is reset with the framer and no longer by the
transmit PLL's lock, and the transmit start-up sequence stops the edge
clock at once on a loss of lock and resets the tx domain two board cycles
later. The framer rewrites every flushed status record after a rewind and
passes over a numbering jump among them (028d6db). The table loader
counts the second of two swap refusals in one cycle a cycle later, so its
Gray count steps by one code at most, and every Gray-crossed count has a
simulation check of that (115a292).

Each fault has a case that fails on c0fad8d and passes on df3d7ac: the
six new receiver cases of tb/link, reset_tx of tb/top entered through the
transmit lock synchronizer, flush_long and the jumps flushes of
tb/output, and queue_refusal_meets_swap of tb/control.

## 2. Units

The changed units were timed alone on grade 7 on df3d7ac (MHz, targets a
third above their clocks).

| Unit | Target | c0fad8d or earlier | df3d7ac |
|---|---|---|---|
| receiver on its pins (port clock) | 160 | 161.19, 159.41 (f2ef87d) | 165.70, 165.43 |
| transmitter on its pins (tx word clock) | 160 | 162.81, 158.25, 161.11 (seeds 1 to 3) | 165.10, 158.50 FAIL, 158.30 FAIL |
| output framer | 133 | 152.30, 153.49 (cec67c5) | 156.67, 151.77 |
| table store | 133, 133, 67 | 153.92, 149.32 (f13f295) | 150.88, 151.15 |

The receiver's record check gained no logic level, and its worst path is
still the staging buffer's free count into the room flag. The
transmitter's worst path on seeds 2 and 3 runs from the record FIFO's
output register through six LUT levels into its fetch enable (6.31 ns on
seed 2), in rtl/common/dual_clock_fifo.v, which these changes did not
alter for synthesis. c0fad8d misses on seed 2 the same way (158.25 MHz),
so the miss predates these changes. The transmitter had not been timed
again since 7df3f2e (165.04, 164.50 MHz), and which change since then
brought the miss was not traced. In the whole design the tx clock runs at 120 MHz.

`make ooc` on df3d7ac met every target as one run, 28 of 28, with the
constant cache at 144.09 and 139.18 MHz, where 669904a had missed at
132.28. The accumulator cluster, at 112.16 and 118.47 MHz, keeps the
least margin over its 100 MHz target.

## 3. Routes

The netlist of df3d7ac was placed with `flow/pnr.sh` on the spread plan
with the wider cache region, seeds 1 to 4, and on the rows plan, seeds 1
and 2, from 19:28 on the machine's clock, beside the full-rate runs and
the other checks. Spread seeds 1, 2 and 3 stayed in the static placer's
strict legaliser (last log line "Strict legalising 76595 cells...") for
about 35 minutes and were stopped at 20:07, when seeds 5, 6 and 7 were
started in their place. Seeds 5 and 6 stayed there for over 20 minutes
and were stopped too. On the netlist of 5fae976 all four spread seeds had
legalised at once, so the hang depends on the seed and the netlist, as in
the sixth round.

Spread seed 4 finished routing after 8,658 s. It meets every clock but
acc, holds on every clock, and fails the crossing check on one path, so
the round has no seed that passes. Its figures are given in the following
table (MHz), beside the best earlier spread seeds.

| Plan, seed, commit | acc | fit | sdram | rx_a | rx_b | tx | qspi | Placement wirelength |
|---|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 | |
| spread 1, 16c712b | 89.86 | 97.52 FAIL | 111.05 | 134.16 | 131.48 | 148.88 | 143.04 | 803,933 |
| spread 4, df3d7ac | 72.87 FAIL | 101.69 | 101.58 | 162.68 | 125.53 | 157.28 | 144.91 | 809,814 |

The acc path runs from the fit FIFO's flush request (fit_fifo.flush) into
the enables of engine 0's fit output register (accumulator_engine.v,
16 endpoints at 13.37 ns against 13.33), five LUT levels with 11.87 of its
13.72 ns in routing: engine 0 sits in the leftmost band of the spread
plan, far from the fit FIFO. The fit clock meets with the cache's region,
with the framer's record CRC (9.82 ns), the cache's read queue (9.59 ns)
and the fit cluster's grant history (9.48 ns) as its worst inputs, and
the sdram clock meets with 0.16 ns of slack, although the loader's write
handshake has no register stage yet.

The crossing check counted 940 crossing paths and 23 reset nets, and
failed on one held-data path: port A's closed-event handshake
(port_a.closed_crossing, fit to rx_a) takes 5.09 ns from its held word
to the receiving register, against the bound of 4.17 ns. The word is
held until the acknowledge, so it settles long before it is loaded, but
the bound is the specification's (section 10) and the check fails on it.
Port B's copy of the same handshake takes 2.84 ns.

The other seeds had not finished when this record was written.

| Plan, seed | Placement wirelength | Routing |
|---|---|---|
| spread 7 | 836,338 | 77,153 overused wires after 6,719 s |
| rows 1 | 847,421 | 53,322 after 8,990 s |
| rows 2 | 846,741 | 49,989 after 8,981 s |

The placement of spread seed 4 is shown in the picture beside this record.
The rows plan placed about 37,000 units of wirelength above spread seed 4,
and its routes converge more slowly, as in the fourth to sixth rounds.

## 4. Next

The fit FIFO's flush request into the engines' output enables needs a
register stage or a copy per engine band, and the closed-event handshake
of port A needs its held word and receiving register placed together. The
two whole-bank
load cases of df3d7ac and the routes above are to be read as they finish.
