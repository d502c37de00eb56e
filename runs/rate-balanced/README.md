# Full-rate run: balanced ports

Commit: 99f023f, with the constant cache keeping two set reads
outstanding (section 3). A rerun on 304f6e2, which adds the framer's
event status rules, gave the same figures. The earlier figures are from
0975c98 (RTL of 3eb9b93) and, before the transmitter fix, from 780d11e.

Command:

    tb/performance/run.sh balanced

The whole of `refit_top` was simulated in Verilator 5.046 with the board
models, from the serial lanes of both input ports to the serial lanes of
the output link (harness in `tb/performance/README.rst`). The stimulus held
60,000 seeds at full occupancy (16 candidates, 12 of them noise) in 5,000
groups of 6 to 18 seeds (mean 12.00) over 842 events, every group on a new
sector, offered at 6.03 M seeds/s with half on each port. The constant sets
were preloaded into the SDRAM model, and every set was read through the
SDRAM controller. The last run took 883 s of wall time for 10.2 ms of
simulated time (source digest `2f53a90c27e20f83` of `run.sh`).

## 1. Results

The figures of the run are given in the following table, together with the
same run on the design before the transmitter fix of section 2 (source
digest `adba060283176026`) and after it, before the cache change (source
digest `417058899c1a6c51`).

| Figure                                   | Before the fix  | After the fix   | Two set reads   | Target   |
|------------------------------------------|-----------------|-----------------|-----------------|----------|
| seeds                                    | 60,000          | 60,000          | 60,000          | 20,000   |
| offered rate (M seeds/s)                 | 6.030           | 6.030           | 6.030           | 6.0      |
| accepted rate at the input pins          | 6.030           | 6.030           | 6.030           |          |
| delivered rate at the output pins        | 6.024           | 6.029           | 6.030           |          |
| sustained rate (M seeds/s)               | 6.024           | 6.029           | 6.030           | 6.0 min  |
| busy duty, port A / port B               | 0 % / 0 %       | 0 % / 0 %       | 0 % / 0 %       | 0 %      |
| latency max (us)                         | 5.316           | 5.324           | 4.650           | 25 max   |
| latency 99.9th percentile (us)           | 4.825           | 4.817           | 4.533           |          |
| latency mean (us)                        | 3.851           | 3.851           | 3.792           |          |
| seeds without a record                   | 50              | 0               | 0               | 0        |
| records lost on the output link          | 66              | 0               | 0               | 0        |
| output CRC errors                        | 64              | 0               | 0               | 0        |
| records differing from the model         | 0               | 0               | 0               | 0        |
| fitter rotation stalls                   | 0               | 0               | 0               |          |
| SDRAM rows open                          | 46.2 %          | 46.2 %          | 46.2 %          |          |
| constant broadcast busy                  | 7.0 %           | 7.0 %           | 7.0 %           |          |
| SDRAM set read interval, min (ns)        | 1,130           | 1,130           | 940             |          |
| verdict                                  | fail            | pass            | pass            |          |

The design sustains the rated load with no busy and a worst latency of
4.7 us. Every record equals the model's, including the port and group of
each track, with groups of both ports open at once, and the fitter rotation
never stalled.

## 2. Cause and fix

Before the fix, 66 records were lost. Each had words repeated on the output
link, so its CRC failed and the sink dropped it:

    ERROR output record b6a8 1800 1ae0 d466 d466 0001 fa7f 2365 0071 89e0 89e0 : CRC e15f, expected 4a0f at 526.489 us
    ERROR port A: 1 records lost before record 825 at 526.856 us

A monitor of the record FIFO's read side, added to a scratch copy of the
testbench for a 1,500-seed run of the empty-layer case, showed the cause:

    430.0321 TX v0 r0 d700d lvl2 left0 wordcccc ov0 mv1 rp935 wps936
    430.0404 TX v1 r1 db0df lvl2 left0 wordcccc ov1 mv1 rp936 wps936
    430.0487 TX v1 r1 d1203 lvl2 left4 wordb0df ov1 mv0 rp936 wps937
    430.0571 TX v0 r1 d1203 lvl2 left3 word1203 ov0 mv1 rp937 wps938
    430.0654 TX v1 r1 d000e lvl3 left2 word1203 ov1 mv1 rp938 wps939

`link_transmitter` registered `head_whole` from the level and the length
field of `record_data` one cycle ahead of the start, also while the FIFO was
empty and showed the last word taken. In the first line the head is not
valid (`v0`), its stale length of 0 meets the level of 2, and in the second
line a 5-word group header starts with two words present. In the fourth
line the transmitter takes a word that is not there, so 1203 leaves twice.
The fix compares only a valid head:

    head_whole <= record_valid
                  && record_level >= {{(LEVEL_WIDTH - 5){1'b0}}, record_words};

A 24,000-seed run with only this line changed passed every check before the
fix went into `rtl/link/link_transmitter.v`.

## 3. Constant cache with two set reads

The constant cache now keeps two set reads outstanding and starts a read
before a slot is free (`runs/rate-new-sector`, section 2). At 12-seed
groups the SDRAM is not the limit, so the rate is unchanged. A set that
misses the cache arrives sooner when a read is already under way, which
takes 0.67 us off the worst latency. The shortest interval between two
set reads fell from 1,130 to 940 ns.

## 4. Output

    10227.748 us: last seed sent
    10237.373 us: end of run (all_records), 30000 + 30000 seeds in, 30000 + 30000 seed records out, 0 errors
    - Verilator: $finish at 10ms; walltime 882.942 s; speed 11.640 us/s
    PASS every seed sent and answered by exactly one record
    PASS every record equal to the model
    PASS sustained rate at least 6.0 M seeds/s with 6.030 M seeds/s offered
    PASS every seed answered within 25 us

## 5. Not covered

The table was preloaded into the SDRAM model, so the quad-SPI table load and
the loader's share of the SDRAM are absent. There was no bank swap, error,
reset or lost clock. The source clocks started at +100 and -100 ppm and
drifted by 20 ppm/us within 150 ppm. Every group missed the cache. The run
is RTL in Verilator with two-state logic, at the clock frequencies of the
grade-8 design.

## Rerun on cd4e948

The same command on cd4e948, which sends the fit cluster's fill requests
and results in beats, gave a sustained rate of 6.030 M seeds/s, a busy duty
of 0.00 %, and a latency of 4.784 us at most and 4.642 us at the 99.9th
percentile. The beats add a few fit cycles to each seed's path.

## Rerun on 08165e2

The same command was run on 08165e2, the integrated design after the
scheduler, block buffers, constant cache, fit cluster buses, output framer,
record FIFO, link receiver and table loader were pipelined for timing
(source digest `6ca415f2a651eee4`, 1,127 s of wall time for 10.2 ms of
simulated time). Its figures are compared with those of cd4e948 in the
following table.

| Figure                           | cd4e948   | 08165e2        | Target  |
|----------------------------------|-----------|----------------|---------|
| sustained rate (M seeds/s)       | 6.030     | 6.030          | 6.0 min |
| busy duty, port A / port B       | 0 % / 0 % | 0 % / 0 %      |         |
| latency max (us)                 | 4.784     | 4.984          | 25 max  |
| latency 99.9th percentile (us)   | 4.642     | 4.850          |         |
| latency mean (us)                |           | 4.089          |         |
| records differing from the model | 0         | 0              | 0       |
| SDRAM set reads                  |           | 4,998          |         |
| set read interval min / median   |           | 940 / 1,760 ns |         |
| verdict                          | pass      | pass           |         |

Every record of the 60,000 seeds equals the model's. The registers added
by the pipelining lengthen each seed's path by about 0.2 us.
