# Full-rate run: one strip layer empty in every seed

Commit: 99f023f, with the constant cache keeping two set reads
outstanding (`runs/rate-new-sector`, section 2). A rerun on 304f6e2, which
adds the framer's event status rules, gave the same figures. The earlier
figures are from 0975c98 (RTL of 3eb9b93) and, before the transmitter fix, from
780d11e.

Command:

    tb/performance/run.sh empty_layer

This is the fill-load case. Every seed has one strip layer, drawn at random,
without any candidate: its three track hits and 13 noise hits lie on the
other three layers (16 candidates). Every set that the accumulator extracts
is therefore a three-layer set and goes through a fill unit. The stimulus
held 50,000 seeds in 4,156 groups of 6 to 18 seeds (mean 12.03) over 695
events, every group on a new sector, offered at 6.03 M seeds/s with half on
each port. The model gives 3.60 sets per seed, all filled, which is
21.7 M fills/s. The whole of `refit_top` was simulated from the input lanes
to the output lanes as in `runs/rate-balanced`. The last run took 739 s of
wall time for 8.6 ms of simulated time (source digest `2f53a90c27e20f83`).

## 1. Results

The figures of the run are given in the following table, together with the
same run before the transmitter fix of `runs/rate-balanced`, section 2
(source digest `adba060283176026`), and after it, before the cache change
(source digest `417058899c1a6c51`).

| Figure                                   | Before the fix  | After the fix   | Two set reads   | Target   |
|------------------------------------------|-----------------|-----------------|-----------------|----------|
| seeds                                    | 50,000          | 50,000          | 50,000          |          |
| offered rate (M seeds/s)                 | 6.030           | 6.030           | 6.030           | 6.0      |
| sustained rate (M seeds/s)               | 6.023           | 6.030           | 6.030           | 6.0 min  |
| busy duty, port A / port B               | 0 % / 0 %       | 0 % / 0 %       | 0 % / 0 %       | low      |
| latency max (us)                         | 4.767           | 4.775           | 4.583           | 25 max   |
| latency 99.9th percentile (us)           | 4.659           | 4.658           | 4.476           |          |
| latency mean (us)                        | 3.735           | 3.735           | 3.677           |          |
| seeds without a record                   | 53              | 0               | 0               | 0        |
| records lost on the output link          | 67              | 0               | 0               | 0        |
| output CRC errors                        | 66              | 0               | 0               | 0        |
| records differing from the model         | 0               | 0               | 0               | 0        |
| fitter rotation stalls                   | 0               | 0               | 0               |          |
| SDRAM set read interval, min (ns)        |                 |                 | 940             |          |
| verdict                                  | fail            | pass            | pass            |          |

Every filled track matched the model bit for bit, and the fill load raised
neither busy nor latency. The cache change took 0.19 us off the worst
latency, for the reason given in `runs/rate-balanced`, section 3. Before the fix the run lost records to the
`link_transmitter` fault of `runs/rate-balanced`, section 2:

    ERROR output record b692 1605 1fac 1fac 0e82 8002 c1bc dcc3 0828 0828 1020 : CRC 2875, expected c800 at 360.798 us

## 2. Output

    8569.374 us: last seed sent
    8578.331 us: end of run (all_records), 25000 + 25000 seeds in, 25000 + 25000 seed records out, 0 errors
    - Verilator: $finish at 9ms; walltime 739.200 s; speed 11.662 us/s
    PASS every record equal to the model
    PASS sustained rate at least 6.0 M seeds/s with 6.030 M seeds/s offered
    PASS every seed answered within 25 us

## 3. Not covered

The generator gives 3.60 filled sets per seed, not eight, so the fill units
ran at 21.7 M of the 48 M fills/s that the fill budget is sized for. A
stimulus with eight three-layer sets in every seed would be needed to load
them fully. The other gaps are those of `runs/rate-balanced`, section 5.

## Rerun on cd4e948

The same command on cd4e948, which sends the fit cluster's fill requests
and results in beats, gave a sustained rate of 6.030 M seeds/s, a busy duty
of 0.00 %, and a latency of 4.683 us at most and 4.592 us at the 99.9th
percentile. The beats add a few fit cycles to each seed's path.

## Rerun on 08165e2

The same command was run on 08165e2, the integrated design after the
scheduler, block buffers, constant cache, fit cluster buses, output framer,
record FIFO, link receiver and table loader were pipelined for timing
(source digest `6ca415f2a651eee4`, 930 s of wall time). Its figures are
compared with those of cd4e948 in the following table.

| Figure                           | cd4e948   | 08165e2        | Target  |
|----------------------------------|-----------|----------------|---------|
| sustained rate (M seeds/s)       | 6.029     | 6.030          | 6.0 min |
| busy duty, port A / port B       | 0 % / 0 % | 0 % / 0 %      |         |
| latency max (us)                 | 4.825     | 4.892          | 25 max  |
| latency 99.9th percentile (us)   | 4.724     | 4.792          |         |
| latency mean (us)                |           | 3.974          |         |
| records differing from the model | 0         | 0              | 0       |
| SDRAM set reads                  |           | 4,156          |         |
| set read interval min / median   |           | 940 / 1,760 ns |         |
| verdict                          | pass      | pass           |         |

Every record of the 50,000 seeds, all of whose sets are filled, equals the
model's.
