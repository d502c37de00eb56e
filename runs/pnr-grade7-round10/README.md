# Grade 7, tenth round: the lone end-of-event mend laid out

## 1. Change

An event without seeds on a port is sent as its end-of-event record
alone, with group count 0. The receiver's record check took such a
record between events only for the event after the port's last one, so
one that followed a gap in the port's numbering, or a jump of the
upstream numbering, was a frame error: the port retrained for about
54 us and lost the events after it. Taken before the port resumed after
a relock, such a record closed its event as incomplete. In 7cc9409 the
record takes the event rule of a group header with group index 0 (an
event later than the resume point) and closes its event as complete in
both cases (design review, row 80). The change removes the next-event
register and its compare and adds the resume compare, which the record
check already made for a discarded end of event, to the close decision.

The five positive receiver cases of the change fail on 0ca3bd2 and pass
on 7cc9409, and tb/link passes 70 of 70 (tb/output all checks).

## 2. Units

Only the record check changed, so the receiver was timed alone on its
pins again (`tb/link/par.sh receiver 1 2 3`, MHz, target a third above
the 120 MHz port clock).

| Unit | Target | df3d7ac | 1fdd970 | 7cc9409 |
|---|---|---|---|---|
| receiver on its pins (port clock) | 160 | 165.70, 165.43 | 159.59 FAIL, 166.83 | 160.51, 166.44, 166.31 |

On 1fdd970, the first of the two commits, seed 1 missed on the lane
training's eye compare into the reset of target_offset, which the change
did not touch. On 7cc9409 seed 1 is limited by the harness's status output
register (4.52 of 6.23 ns in routing), seed 2 by the port buffer's write
pointer into write_ready_q and seed 3 by the staging buffer's free
count (rtl/link/link_staging.v line 25) into a record-check register,
as on df3d7ac. The resume
compare in the close decision is not among the worst paths. No other
unit's sources changed since df3d7ac, so `make ooc` and the transmitter
were not run again.

## 3. Routes

The netlist of 7cc9409 was placed with `flow/pnr.sh` on the spread plan
with the wider cache region, seeds 1 to 6, and on the rows plan, seed 1,
from 00:06 on the machine's clock, beside the full-rate runs, the
coverage and bank runs and CI. Spread seeds 4 and 5 stayed in the static
placer's strict legaliser ("Strict legalising 76487 cells..." as the last
log line) for 18 minutes and were stopped; seeds 7 and 9, started in
their place, stayed there 20 and 23 minutes and were stopped too. Seeds
8 and 10 legalised.

Figures of the finished seeds are given in the following table (MHz),
with spread seed 4 of df3d7ac for comparison. Hold is met on every clock
of every finished seed.

| Plan, seed, commit | acc | fit | sdram | rx_a | rx_b | tx | qspi | Placement wirelength | Crossing check |
|---|---|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 | | |
| spread 4, df3d7ac | 72.87 FAIL | 101.69 | 101.58 | 162.68 | 125.53 | 157.28 | 144.91 | 809,814 | FAIL, 5.09 ns |
| rows 1, 7cc9409 | 86.87 | 102.74 | 111.74 | 154.99 | 144.43 | 151.49 | 160.36 | 830,292 | pass |
| spread 1, 7cc9409 | 90.61 | 100.02 | 107.84 | 148.68 | 119.08 FAIL | 142.88 | 156.49 | 829,963 | pass |
| spread 2, 7cc9409 | 88.95 | 103.15 | 99.44 FAIL | 158.53 | 149.28 | 164.26 | 145.94 | 805,519 | pass |
| spread 3, 7cc9409 | 91.32 | 99.59 FAIL | 89.94 FAIL | 147.15 | 133.90 | 159.16 | 161.13 | 802,239 | pass |
| spread 6, 7cc9409 | 85.53 | 96.07 FAIL | 102.90 | 137.06 | 147.38 | 156.13 | 150.15 | 825,749 | pass |

Rows seed 1, the committed plan and seed, meets every clock, setup and
hold, passes the crossing check (940 crossing paths and 23 reset nets,
worst held-data path 2.65 ns against 4.17 ns) and packed its bitstream,
after 10,483 s of routing. Its report gives:

    $glbnet$acc_clock                     75.00     86.87     1.821 ns  pass   pass
    $glbnet$fit_clock                    100.00    102.74     0.267 ns  pass   pass
    $glbnet$sdram_core_clock             100.00    111.74     1.051 ns  pass   pass
    $glbnet$rx_b_word_clock              120.02    144.43     1.408 ns  pass   pass
    timing_summary: 8 clocks pass setup and hold
    check_crossings: 940 crossing paths and 23 reset nets pass

It takes 57,864 LUT4 and 62,927 flip-flops (69 % and 75 %), 146 DP16KD
and 97 multipliers. Its fit inputs within 1 ns of the period are the
constant cache's read count and seed references and the fit FIFO's
output words (9.73 ns at most). The placement is shown in the picture
beside this record.

Each finished spread seed misses one or two clocks, each on a path
known from earlier rounds: spread 1 rx_b on port B's lane training tap
enables (rtl/link/link_training.v line 390, 8.40 ns against 8.33),
spread 2 sdram on the loader's write handshake into the controller
(rtl/sdram/table_loader.v line 338, 10.06 ns), spread 3 fit on the
framer's take enable in the fit cluster (rtl/fit/fit_cluster.v line 609,
10.04 ns) and sdram on the loader's head address (11.12 ns), and spread
6 fit on the enables of the fit cluster's result registers (line 836,
10.41 ns) and the same take enable (10.30 ns). The crossing check passes on all
five finished seeds. The worst held-data path from fit into rx_a, where
port A's closed-event handshake failed on spread seed 4 of df3d7ac at
5.09 ns, takes 2.49 to 4.09 ns here, so spread seed 3 keeps only 0.08 ns
to the bound.

Spread seeds 8 and 10, started later, were still routing when this was
written (34,689 and 10,826 arcs left at 04:54).

## 4. I/O terms

`flow/io_terms.py` read the route of rows seed 1 (route D of the I/O
timing specification, section 7). Every budget with a routed term is met.

| Term | 7cc9409 rows 1 | Earlier grade-7 routes |
|---|---|---|
| r_oe, DQ enable to pads (ns, limit 7.22) | 5.28 | 5.41 to 5.88 |
| r_q,max, quad-SPI pads to front end (ns, limit 5.4) | 4.56 | 3.40 to 4.45 |
| r_en, quad-SPI IO enable (ns) | 3.18 | 2.60 to 4.94 |

The quad-SPI capture setup is left with 0.84 ns, the least of the four
routes. The r_q,max path runs from qspi_io[0] through three LUTs of the
phase and issue decode into a front-end register at y 90, as on the
earlier routes.

## 5. Not run

A second seed of the rows plan was not placed, because a route takes
about three hours and would not have finished in time, so the release
rule of the committed seed and one other is not met yet. `make ooc` and
the transmitter on its pins were not run again, since no unit of theirs
changed since df3d7ac.
