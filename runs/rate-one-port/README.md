# Full-rate run: all traffic on one port

Commit: 99f023f, with the constant cache keeping two set reads
outstanding (`runs/rate-new-sector`, section 2). A rerun on 304f6e2, which
adds the framer's event status rules, gave the same figures. The earlier
figures are from 0975c98 (RTL of 3eb9b93) and, before the transmitter fix, from
780d11e.

Command:

    tb/performance/run.sh one_port

The whole of `refit_top` was simulated in Verilator 5.046 from the input
lanes to the output lanes, as in `runs/rate-balanced`. The stimulus held
60,000 seeds at full occupancy in 4,997 groups of 6 to 18 seeds (mean
12.01) over 1,662 events, every group on a new sector, all offered on
port A at 6.03 M seeds/s. That is about 105 M of the link's 120 M words/s.
Port B was locked and idle. The last run took 906 s of wall time for
10.2 ms of simulated time (source digest `2f53a90c27e20f83`).

## 1. Results

The figures of the run are given in the following table, together with the
same run before the transmitter fix of `runs/rate-balanced`, section 2
(source digest `adba060283176026`), and after it, before the cache change
(source digest `417058899c1a6c51`).

| Figure                                   | Before the fix  | After the fix   | Two set reads   | Target   |
|------------------------------------------|-----------------|-----------------|-----------------|----------|
| seeds                                    | 60,000          | 60,000          | 60,000          | 20,000   |
| offered rate (M seeds/s)                 | 6.030           | 6.030           | 6.030           | 6.0      |
| accepted rate at the input pins          | 6.030           | 6.030           | 6.030           |          |
| delivered rate at the output pins        | 6.022           | 6.030           | 6.030           |          |
| sustained rate (M seeds/s)               | 6.022           | 6.030           | 6.030           | 6.0 min  |
| busy duty, port A / port B               | 0 % / 0 %       | 0 % / 0 %       | 0 % / 0 %       | 0 %      |
| largest upstream lag behind schedule (us)| 0.21            | 0.21            | 0.21            |          |
| latency max (us)                         | 4.075           | 4.100           | 4.009           | 25 max   |
| latency 99.9th percentile (us)           | 3.942           | 3.942           | 3.934           |          |
| latency mean (us)                        | 3.711           | 3.711           | 3.711           |          |
| seeds without a record                   | 81              | 0               | 0               | 0        |
| records lost on the output link          | 95              | 0               | 0               | 0        |
| output CRC errors                        | 93              | 0               | 0               | 0        |
| records differing from the model         | 0               | 0               | 0               | 0        |
| SDRAM rows open                          | 46.2 %          | 46.2 %          | 46.2 %          |          |
| SDRAM set read interval, min (ns)        |                 |                 | 940             |          |
| verdict                                  | fail            | pass            | pass            |          |

The cache change leaves this case as it was, because at 12-seed groups the
SDRAM is half loaded.

Port A alone carries the rated load without busy, so the 72-bit port
buffer read, scheduler and collector keep up. Before the fix the run lost
records to the `link_transmitter` fault of `runs/rate-balanced`, section 2:

    ERROR output record b695 1402 5d80 5d80 d95a 8003 1315 2cfc fb31 fb31 cd7f : CRC aee5, expected 14cb at 342.198 us

## 2. Output

    10227.848 us: last seed sent
    10236.564 us: end of run (all_records), 60000 + 0 seeds in, 60000 + 0 seed records out, 0 errors
    - Verilator: $finish at 10ms; walltime 905.622 s; speed 11.354 us/s
    PASS sustained rate at least 6.0 M seeds/s with 6.030 M seeds/s offered
    PASS every seed answered within 25 us

## 3. Not covered

As in `runs/rate-balanced`: preloaded table with the loader idle, no swap,
error, reset or lost clock, every group a cache miss, RTL only at the
grade-8 clocks. Port B carried no record, so the merge of two busy ports is
covered by the balanced run only.

## Rerun on cd4e948

The same command on cd4e948, which sends the fit cluster's fill requests
and results in beats, gave a sustained rate of 6.030 M seeds/s, a busy duty
of 0.00 %, and a latency of 4.142 us at most and 4.051 us at the 99.9th
percentile. The beats add a few fit cycles to each seed's path.

## Rerun on 08165e2

The same command was run on 08165e2, the integrated design after the
scheduler, block buffers, constant cache, fit cluster buses, output framer,
record FIFO, link receiver and table loader were pipelined for timing
(source digest `6ca415f2a651eee4`, 1,050 s of wall time). Its figures are
compared with those of cd4e948 in the following table.

| Figure                           | cd4e948   | 08165e2        | Target  |
|----------------------------------|-----------|----------------|---------|
| sustained rate (M seeds/s)       | 6.030     | 6.030          | 6.0 min |
| busy duty, port A / port B       | 0 % / 0 % | 0 % / 0 %      |         |
| latency max (us)                 | 4.142     | 4.275          | 25 max  |
| latency 99.9th percentile (us)   | 4.051     | 4.218          |         |
| latency mean (us)                |           | 3.999          |         |
| records differing from the model | 0         | 0              | 0       |
| SDRAM set reads                  |           | 4,997          |         |
| set read interval min / median   |           | 940 / 2,000 ns |         |
| verdict                          | pass      | pass           |         |

Every record of the 60,000 seeds equals the model's.
