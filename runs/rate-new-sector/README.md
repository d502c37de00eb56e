# Full-rate run: 6-seed groups, a new sector in every group

Commit: 99f023f. A rerun on 304f6e2, which adds the framer's event status
rules, gave the same figures. The figures before the change are from
0975c98 (RTL of 3eb9b93), and those before the transmitter fix from
780d11e.

Command:

    tb/performance/run.sh new_sector

This is the constant-fetch case. The stimulus held 40,000 seeds at full
occupancy in 6,668 groups of exactly 6 seeds over 1,116 events, every group
on a new sector, offered at 6.03 M seeds/s with half on each port. Every
group needs its own constant set from the SDRAM, 1.005 M sets/s. The whole
of `refit_top` was simulated from the input lanes to the output lanes as in
`runs/rate-balanced`. The last run took 624 s of wall time for 6.9 ms of
simulated time (source digest `2f53a90c27e20f83`).

## 1. Results

The figures are given in the following table for the design before the
transmitter fix (source digest `adba060283176026`), after it with one set
read outstanding (`417058899c1a6c51`), and with two set reads and the
prefetch into a line of section 2 (`2f53a90c27e20f83`).

| Figure                                   | Before the fix   | One set read     | Two set reads    | Target        |
|------------------------------------------|------------------|------------------|------------------|---------------|
| seeds                                    | 40,000           | 40,000           | 40,000           |               |
| offered rate (M seeds/s)                 | 6.030            | 6.030            | 6.030            | 6.0           |
| accepted rate at the input pins          | 5.150            | 5.150            | 6.030            |               |
| sustained rate (M seeds/s)               | 5.147            | 5.149            | 6.029            | 6.0 min       |
| busy duty, port A / port B               | 59.8 % / 59.8 %  | 59.8 % / 59.8 %  | 0 % / 0 %        |               |
| latency max (us)                         | 12.675           | 12.691           | 4.684            | 25 max        |
| latency 99.9th percentile (us)           | 12.241           | 12.234           | 4.608            |               |
| latency mean (us)                        | 7.575            | 7.575            | 4.266            |               |
| seeds without a record                   | 15               | 0                | 0                | 0             |
| records lost on the output link          | 45               | 0                | 0                | 0             |
| records differing from the model         | 0                | 0                | 0                | 0             |
| SDRAM set reads                          | 6,664            | 6,664            | 6,665            |               |
| SDRAM set read interval, min / median    | 1,130 / 1,130 ns | 1,130 / 1,130 ns | 940 / 980 ns     | 980 ns (plan) |
| SDRAM rows open                          | 78.9 %           | 78.9 %           | 92.4 %           |               |
| constant broadcast busy                  | 12.0 %           | 12.0 %           | 14.1 %           |               |
| verdict                                  | fail             | fail             | pass             |               |

The case now passes. The rated load enters without busy, every record
equals the model's, and every latency stays below 4.7 us.

## 2. Cause and fix

With one set read outstanding the reads ran back to back at 1,130 ns while
busy was raised. `constant_cache` took a miss only with no read under way,
so the request crossing into the SDRAM domain, the read data crossing back
and the lookup added to every set. The fetch was capped at 0.885 M sets/s
and 6-seed groups at 5.31 M seeds/s.

The cache now keeps a read queue of two entries. The second read is issued
while the first set is still streaming, and the words of the second set
wait in the SDRAM read data FIFO until the first has been broadcast. The
SDRAM controller needed no change, because it takes a request whenever it
returns to idle with room for two sets in the read data FIFO. Back-to-back
reads take 94 SDRAM cycles, since the CAS latency of one overlaps the
activate of the next.

A first run with two reads and no other change was stopped after 4.5 ms of
simulated time. It accepted about 5.4 M seeds/s. Its activate intervals
were 940 ns at the shortest, 990 ns at the median and above 1,230 ns for a
quarter of the reads, a mean of 0.84 M sets/s. The SDRAM now waited for
engine slots. A group takes its slot at lookup and keeps it until its last
seed leaves a fitter, which spans the accumulator stage, the dispatch of
its six seeds and the fit of the last one. The four slots were often all
held, and the next group could then neither look up nor start its read. The lookup therefore now starts the set read of a group that
finds no free slot into a cache line alone (a prefetch). The group stays at
the head of the request queue and attaches a slot to that read when one is
freed, or finds the line valid. With this change the median interval is
980 ns and busy stays low.

The same prefetch and release rules were added to the cycle model of the
constant pipeline, which found one more hazard: a lookup could attach a
slot to a read that left the queue without a slot in the same cycle. The
lookup now waits in that cycle (bank protocol specification, sections 5.3
and 9).

The first run of the two-read cache stopped on an SDRAM model error:

    %Error: sdram_model.v:137: Assertion failed in performance_tb.sdram.fail: sdram_model: read within tRCD at 1048594166667

The controller's activate and read were two cycles apart, exactly tRCD, but
the model compared two times in ns near 1 ms as doubles and got
19.999999999884 ns. The model now checks each minimum 1 ps short. Its
planted tRCD fault in `tb/sdram` is still caught.

## 3. Busy threshold

A 12,000-seed run with BUSY_GROUPS = 3 (`TB_ARGS=+busy_groups=3`) also
reached 6.028 M seeds/s, but raised busy 999 times for 12.3 % of the time.
At the default of 4, busy never rose. The threshold of the specification,
section 5.1, therefore costs this case nothing.

## 4. Output

    6911.023 us: last seed sent
    6920.414 us: end of run (all_records), 20000 + 20000 seeds in, 20000 + 20000 seed records out, 0 errors
    - Verilator: $finish at 7ms; walltime 623.578 s; speed 11.841 us/s
    PASS sustained rate at least 6.0 M seeds/s with 6.030 M seeds/s offered
    PASS every seed answered within 25 us

## 5. Not covered

The loader was idle, so the SDRAM had no loader bursts to serve. With the
quad-SPI port streaming a bank, the set reads lose one 21-cycle burst in
256 cycles, the SDRAM delivers 0.97 M sets/s (`tb/sdram`), and 6-seed groups
that all miss the cache raise busy. The other gaps are those of
`runs/rate-balanced`, section 5.

## Rerun on cd4e948

The same command on cd4e948, which sends the fit cluster's fill requests
and results in beats, gave a sustained rate of 6.029 M seeds/s, a busy duty
of 0.00 %, and a latency of 4.825 us at most and 4.724 us at the 99.9th
percentile. The beats add a few fit cycles to each seed's path.

## Rerun on 08165e2

The same command was run on 08165e2, the integrated design after the
scheduler, block buffers, constant cache, fit cluster buses, output framer,
record FIFO, link receiver and table loader were pipelined for timing
(source digest `6ca415f2a651eee4`, 812 s of wall time). Its figures are
compared in the following table with those of cd4e948 and with the run of
the pipelined cache alone on a780d88 (runs/ooc-cache, section 5).

| Figure                           | cd4e948   | a780d88           | 08165e2           | Target  |
|----------------------------------|-----------|-------------------|-------------------|---------|
| sustained rate (M seeds/s)       | 6.029     | 6.028             | 6.020             | 6.0 min |
| accepted rate at the input pins  |           | 6.030             | 6.025             |         |
| busy duty, port A / port B       | 0 % / 0 % | 16.68 % / 16.68 % | 53.12 % / 53.12 % |         |
| busy rises, each port            |           |                   | 1,843             |         |
| latency max (us)                 | 4.825     | 6.701             | 12.850            | 25 max  |
| latency 99.9th percentile (us)   | 4.724     |                   | 12.359            |         |
| latency mean (us)                |           | 5.424             | 7.545             |         |
| records differing from the model | 0         | 0                 | 0                 | 0       |
| SDRAM set reads                  |           |                   | 6,661             |         |
| set read interval min / median   |           | 940 / 940 ns      | 940 / 940 ns      |         |
| verdict                          | pass      | pass              | pass              |         |

The rate and the latency limit are still met and every record equals the
model's, but busy is now raised for half of the time. Groups this small may
raise busy (section 3.2 of the specification), but the reason given there,
the SDRAM, is not what holds them back.

### Cause

Busy follows the count of admitted groups whose set has not been delivered,
which stood at the threshold of 4 for 51 % of the time in the trace below.
A trace of the cache was taken in a 12,000-seed run of the same case on
08165e2, with a monitor added to a scratch copy of the testbench (busy
51.0 %, latency max 12.85 us). Its figures are given in the following
table.

| Figure                                            | Value                |
|---------------------------------------------------|----------------------|
| set read interval, min / median / mean            | 940 / 940 / 1,000 ns |
| first SDRAM word to set complete in the cache     | 900 ns, every set    |
| broadcast                                         | 14 cycles a set      |
| fit cycles with no free engine slot               | 96.8 %               |
| groups that found no free slot at lookup          | 1,991 of 1,995       |
| prefetch to slot taken, mean                      | 0.92 us              |
| slot taken to broadcast done, mean                | 0.73 us              |
| broadcast done to last seed committed, mean       | 1.51 us              |
| last seed committed to slot free, mean            | 1.73 us              |
| slot held, mean / median                          | 3.97 / 4.01 us       |
| last retire to slot free, free to next slot taken | 2 and 3 cycles       |

The SDRAM side keeps pace. A set takes 94 SDRAM cycles, the fill takes 90
fit cycles from the first word to the complete set, and the broadcast 14.
The limit is the four engine slots. A group holds its slot from the lookup
until its last seed leaves a fitter, 3.97 us on average, so the four slots
carry at most 4 / 3.97 us = 1.008 M groups/s against the 1.005 M groups/s
of 6.03 M seeds/s in 6-seed groups. Because every slot is nearly always
held, a group starts its set read as a prefetch and stays at the head of
the request queue, and no later group can start a read. When a slot frees,
the group takes it while its own read is still under way in 1,828 of the
1,995 groups, so the set read (0.78 us of it on average) falls inside the
slot time as well. Every cycle added anywhere between the lookup and the
retire of a group's last seed therefore lowers the group rate, and the
backlog of groups rises to the busy threshold.

The pipelined cache adds five fit cycles to every slot turnaround inside
the cache (two from the last retire to a free slot and three from a free
slot to the next one taken) and two to the path of every seed (the skid
registers of the slot rows in and out). The rest of the pipelining on
08165e2 lengthens the seed path further. The share of each was measured
with 12,000-seed runs of the case on 08165e2, given in the following table.

| Constant cache                                      | Busy    | Sustained rate | Latency max |
|-----------------------------------------------------|---------|----------------|-------------|
| 99f023f, before the pipelining                      | 41.50 % | 6.001 M/s      | 12.109 us   |
| 08165e2, pipelined                                  | 50.98 % | 6.000 M/s      | 12.850 us   |
| trial: slot free in the cycle its last seed retires | 51.90 % | 5.996 M/s      | 12.641 us   |

The cache of 99f023f on the design of 08165e2 also raises busy for 41.5 %
of the time, so most of the rise comes from the longer seed path of the
whole design and the rest from the cycles of the cache. The trial saved one
of the five cycles and changed nothing beyond the run-to-run spread, and
it was not committed. A short run ends with a tail of delivered records, so
the rates of these runs are not a measure of the rate target.

No change of a few cycles in `constant_cache.v` gives the group rate back.
The slot time would have to drop by several hundred nanoseconds, either
with more engine slots in the fitters or with a lookup that can start the
reads of groups behind one that waits for a slot. Both change the fit
cluster or the bank protocol and need their own design review, so neither
was made.
