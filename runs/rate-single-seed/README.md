# Full-rate run: 1-seed groups

Commit: 99f023f. A rerun on 304f6e2, which adds the framer's event status
rules, gave the same figures. The figures before the change are from
0975c98 (RTL of 3eb9b93), and those before the transmitter fix from
780d11e.

Command:

    tb/performance/run.sh single_seed

Every group holds one seed on a new sector, so every seed needs its own
constant set. The stimulus held 6,000 seeds at full occupancy in 6,000
groups over 1,006 events, offered at 6.03 M seeds/s with half on each port.
The SDRAM cannot deliver that many sets, so busy must rise, and no seed may
be dropped or take longer than 25 us. The whole of `refit_top` was
simulated from the input lanes to the output lanes as in
`runs/rate-balanced`. The last run took 560 s of wall time for 6.0 ms of
simulated time (source digest `2f53a90c27e20f83`).

## 1. Results

The figures are given in the following table for the design with one set
read outstanding (source digest `417058899c1a6c51`), at the default
BUSY_GROUPS of 4 and at 3, and for the design with two set reads
(`2f53a90c27e20f83`), at the default of 4 and at 5. A threshold other than
the default was written over the register port (`TB_ARGS=+busy_groups=N`,
which sets BUSY_GROUPS and BUSY_PORT_GROUPS).

| Figure                                   | One read, 4      | One read, 3      | Two reads, 4     | Two reads, 5     | Target   |
|------------------------------------------|------------------|------------------|------------------|------------------|----------|
| seeds                                    | 6,000            | 6,000            | 6,000            | 6,000            |          |
| offered rate (M seeds/s)                 | 6.031            | 6.031            | 6.031            | 6.031            |          |
| sustained rate (M seeds/s)               | 0.885            | 0.885            | 1.054            | 1.054            |          |
| busy duty, each port                     | 92.2 %           | 92.2 %           | 90.6 %           | 90.6 %           | raised   |
| latency max (us)                         | 25.041           | 23.941           | 20.859           | 21.800           | 25 max   |
| latency 99.9th percentile (us)           | 25.017           | 23.892           | 20.825           | 21.775           |          |
| latency mean (us)                        | 14.755           | 13.623           | 12.307           | 13.269           |          |
| seeds above 25 us                        | 20               | 0                | 0                | 0                | 0        |
| seeds without a record                   | 0                | 0                | 0                | 0                | 0        |
| records differing from the model         | 0                | 0                | 0                | 0                | 0        |
| SDRAM set read interval, min / median    | 1,130 / 1,130 ns | 1,130 / 1,130 ns | 940 / 940 ns     | 940 / 940 ns     |          |
| bound of the specification, section 5.1  | 26.6 us          | 24.9 us          | 22.3 us          | 23.8 us          |          |
| verdict                                  | fail             | pass             | pass             | pass             |          |

At the default threshold every seed now leaves within 20.9 us, busy rises
as it should and nothing is dropped. The bound row is (N + 1) x t_set of the
specification, section 5.1, with t_set of 1.13 us measured on the one-read
design and 0.95 us from section 3.2 for the two-read design. Every measured
latency lies below it.

## 2. Cause and fix

With one set read outstanding the set reads ran back to back at 1,130 ns
each, and the old derivation of section 5.1 counted only the threshold and
12 groups of upstream reaction, 16 groups at 0.85 M sets/s, 23.2 us. The
seeds that took about 25 us found 20 to 22 earlier seeds still on their
way to the output when they arrived, counted from `seeds.txt`.

The same count on the two-read run shows where these seeds come from. The
ten slowest seeds found 20 or 21 seeds ahead of them, and 16 or 17 of those
had arrived within the 1.5 us before them, a burst at nearly the full link
rate of both ports. Over the seeds with more than five ahead, a least-squares
fit gives 0.95 us per seed ahead plus 0.47 us, so each seed ahead costs
about one set read interval. The groups of such a burst reach
the backlog count only at the accumulators' 7.5 M seeds/s, so they wait
uncounted in the port buffers, and those that arrive while busy travels
to upstream and upstream reacts are all let in. Two more groups have their
sets but are still in the fit cluster and framer. Section 5.1 now counts
all three, which gives N + 1 = 23.5 groups at a threshold of 4.

The cache change of `runs/rate-new-sector`, section 2, shortened the set
read interval to 940 ns, so the same count of groups now takes 20.9 us.
With the loader taking its share the interval is 1.03 us and the bound is
24.2 us at 4 and 25.8 us at 5, so the default stays at 4. A larger
threshold would not help the rate of any case, because 6-seed groups reach
6 M seeds/s without busy at 4 (`runs/rate-new-sector`, section 3).

## 3. Output

    5966.247 us: last seed sent
    5976.756 us: end of run (all_records), 3000 + 3000 seeds in, 3000 + 3000 seed records out, 0 errors
    - Verilator: $finish at 6ms; walltime 559.659 s; speed 11.775 us/s
    PASS busy raised
    PASS every seed answered within 25 us

## 4. Not covered

The loader was idle. With a table load running, the set reads lose their
share to the loader and every latency grows by about a tenth, which the
bound of the specification covers but no full-rate run has shown. The
other gaps are those of `runs/rate-balanced`, section 5.

## Rerun on cd4e948

The same command on cd4e948, which sends the fit cluster's fill requests
and results in beats, gave a sustained rate of 1.054 M seeds/s, a busy duty
of 90.60 %, and a latency of 20.975 us at most and 20.934 us at the 99.9th
percentile. The beats add a few fit cycles to each seed's path.

## Rerun on 08165e2

The same command was run on 08165e2, the integrated design after the
scheduler, block buffers, constant cache, fit cluster buses, output framer,
record FIFO, link receiver and table loader were pipelined for timing
(source digest `6ca415f2a651eee4`, 560 s of wall time). Its figures are
compared with those of cd4e948 in the following table.

| Figure                           | cd4e948 | 08165e2      | Target |
|----------------------------------|---------|--------------|--------|
| sustained rate (M seeds/s)       | 1.054   | 1.054        |        |
| busy duty, each port             | 90.60 % | 90.19 %      | raised |
| latency max (us)                 | 20.975  | 21.075       | 25 max |
| latency 99.9th percentile (us)   | 20.934  | 21.058       |        |
| latency mean (us)                |         | 12.651       |        |
| seeds without a record           | 0       | 0            | 0      |
| records differing from the model | 0       | 0            | 0      |
| SDRAM set reads                  |         | 5,993        |        |
| set read interval min / median   |         | 940 / 940 ns |        |
| verdict                          | pass    | pass         |        |

Busy rises as it should, no seed is dropped, and every seed leaves within
21.1 us, below the 22.6 us bound of the specification, section 5.1.
