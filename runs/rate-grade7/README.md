# Full-rate runs on the grade-7 RTL

The cases of `tb/performance/run.sh` ran on the RTL of e68d249 (source
digest `ec9aa9282c80cd4b`), with the testbench's upstream model reacting
to busy in 0.85 us plus the record in flight and the SDRAM board delays
of the I/O timing specification. The new_sector case also ran with
BUSY_GROUPS = 2 (`TB_ARGS=+busy_groups=2 RUN_SUFFIX=-groups2`), to see
whether a lower group threshold could keep the latency bound with the
1 us upstream reaction assumed before.

    JOBS=3 tb/performance/run.sh new_sector single_seed_load single_seed table_load
    JOBS=2 TB_ARGS=+busy_groups=2 RUN_SUFFIX=-groups2 tb/performance/run.sh new_sector single_seed_load

The figures are given in the following table. Every record equalled the
model's and no seed went without a record in every run shown.

| Case | Seeds | Sustained (M/s) | Busy | Latency max | 99.9th | Verdict |
|---|---|---|---|---|---|---|
| new_sector, BUSY_GROUPS 4 | 40,000 | 6.021 | 53.0 % | 13.099 us | 12.658 us | pass |
| new_sector, BUSY_GROUPS 2 | 40,000 | 4.751 | 65.2 % | 8.217 us | 7.975 us | FAIL, rate below 6.0 |
| single_seed, 4 | 6,000 | 1.054 | 90.2 % | 21.159 us | 21.142 us | pass |
| single_seed_load, 4 | 64,000 | 0.975 | 91.2 % | 23.267 us | 23.173 us | pass |

In single_seed_load the whole bank (368,640 words) was loaded behind
1-seed groups that all missed the cache, at 6.160 M words/s in 59.8 ms,
with no word lost and the swap done 123.3 us after its request. Set reads
ran every 940 ns in every case.

BUSY_GROUPS = 2 keeps the group bound within 25 us with a 1 us upstream
reaction, but the rate of 6-seed groups on new sectors falls to 4.751 M
seeds/s, so it was not taken. The upstream reaction was specified at
0.5 us instead (specification, section 5.1, design review, row 59). The
single_seed_load run with BUSY_GROUPS = 2 was stopped unfinished once
that was decided. The 12-seed table load (table_load) had not finished
when this record was written. The balanced, one port and one empty layer
cases ran on 98b4d7d (README, grade-7 table).

On the RTL of b185e35 (the third closure round) the balanced and one port
cases ran with `JOBS=2 tb/performance/run.sh balanced one_port empty_layer
new_sector single_seed`: balanced 60,000 seeds at 6.030 M seeds/s, busy
0 %, latency maximum 5.117 us, and one port 6.030 M seeds/s, busy 0 %,
4.375 us; one outer layer empty 50,000 seeds at 6.030 M seeds/s, busy
0 %, 5.016 us; single_seed 1.054 M seeds/s, busy 90.2 %, 21.175 us. Every
record equalled the model's. new_sector fails its rate check on b185e35:
40,000 seeds at 5.964 M seeds/s sustained, busy 54.1 %, latency maximum
13.350 us, where e68d249 sustained 6.021. In that case the four engine
slots are the limit (a group holds its slot about 3.97 us, so they carry
about 1.008 M groups/s against 1.005 M offered), and b185e35 adds one fit
cycle to the parameter calculator and one sdram cycle to every set read,
which is enough to push it below the offered rate. The failure stays
listed until either cycle is taken back or the slots are changed.

## Early slot retire

7504a39 retires a seed's constant slot in the cycle after its parameter
calculator has read the last row of B (a seed with a track), or when its
result drains from the collector (no track), instead of when the result
leaves the fit cluster, and takes the calculator's range-check cycle back
(specification, section 3.2, design review, row 60). A per-slot monitor in
a scratch testbench (not committed) gave, over 8,000-seed new_sector runs,
a mean of 1.800 us from the last seed's commit to its retire on the RTL of
b185e35 and 1.622 us on 7504a39. The full runs are given in the following
table. Every record equalled the model's.

| Case, RTL | Seeds | Sustained (M/s) | Busy | Latency max | 99.9th | Verdict |
|---|---|---|---|---|---|---|
| new_sector, b185e35 | 40,000 | 5.964 | 54.1 % | 13.350 us | | FAIL, rate |
| new_sector, 8,000 seeds, b185e35 | 8,000 | 5.846 | 54.7 % | 13.217 us | 12.859 us | FAIL, rate |
| new_sector, 8,000 seeds, 7504a39 | 8,000 | 6.017 | 26.2 % | 7.383 us | 7.226 us | pass |
| new_sector, 7504a39 | 40,000 | 6.028 | 28.5 % | 7.642 us | 7.425 us | pass |
| new_sector, 110fa1f | 40,000 | 6.028 | 28.5 % | 7.642 us | 7.425 us | pass |

The run on 110fa1f (source digest `04192cb7168c63bc`, 1,702 s of wall
time) is the one on the RTL routed in the fourth round
(runs/pnr-grade7-round4). The short runs end in a tail of the stream, so
only the full runs decide. The four slots still limit 6-seed groups, now
with busy raised 28.5 % of the time.

The other cases on the RTL of 110fa1f ran with `JOBS=3
tb/performance/run.sh table_load new_sector single_seed_load balanced
one_port empty_layer single_seed`, beside eight place and route runs.
balanced: 60,000 seeds at 6.030 M seeds/s, busy 0 %, latency maximum
5.084 us, 99.9th percentile 4.959 us. one_port: 60,000 seeds at 6.030 M
seeds/s, busy 0 %, 4.375 us, 4.318 us. empty_layer: 50,000 seeds at
6.030 M seeds/s, busy 0 %, 5.016 us, 4.900 us. single_seed: 6,000
1-seed groups that all miss the cache, 1.054 M seeds/s with busy 90.2 %,
latency maximum 21.167 us, 99.9th percentile 21.142 us, none without a
record. Every record equalled the model's.

table_load on the RTL of 110fa1f: 368,000 seeds in 12-seed groups at
6.030 M seeds/s while the whole bank was loaded over quad-SPI in
59.843 ms (6.160 M words/s), busy 0 % on both ports during the load,
latency maximum 5.165 us, 99.9th percentile 5.048 us, no seed without a
record, every record equal to its bank's model, no table word wrong in the
SDRAM, the swap done 71.2 us after its request at event 5016 (5011 to
5021 allowed), 5,015 events on the old bank and 97 on the new. The run
took 15,639 s of wall time beside the place and route runs.

single_seed_load on the RTL of 110fa1f: 64,000 1-seed groups that all
miss the cache while the whole bank was loaded in 59.843 ms (6.160 M
words/s), 0.975 M seeds/s with busy 91.2 %, latency maximum 23.248 us,
99.9th percentile 23.168 us, no seed without a record, every record equal
to the model, no table word wrong, the swap done 123.3 us after its
request without a load error. The run took 17,048 s of wall time. With
it, all seven cases have passed on 110fa1f; d527f24 changes only the
block builder's row select and was not run at full length.

On the RTL of 669904a (the extraction's remaining_single register and the
scheduler's spare row enable) the seven cases ran with `JOBS=7
tb/performance/run.sh table_load single_seed_load single_seed new_sector
balanced one_port empty_layer`, beside the sixth round's place and route
runs. The five shorter cases gave the figures of 110fa1f to the last
digit, as the unchanged cycle counts of the accumulator bench lead one to
expect. balanced: 6.030 M seeds/s, busy 0 %, latency maximum 5.084 us.
one_port: 6.030, 0 %, 4.375 us. empty_layer: 6.030, 0 %, 5.016 us.
new_sector: 6.028 M seeds/s, busy 28.5 %, 7.642 us. single_seed: 1.054 M
seeds/s, busy 90.2 %, 21.167 us. Every seed had its record and every
record equalled the model's in all five.

table_load on 669904a (source digest `8ecf450cc53b5f45`, 15,237 s of wall
time): 368,000 seeds at 6.030 M seeds/s while the whole bank was loaded
in 59.843 ms, busy 0 %, latency maximum 5.165 us, the swap done 71.2 us
after its request at event 5016, no table word wrong, every record equal
to its bank's model, all nine checks passed, the same figures as on
110fa1f. single_seed_load on 669904a (16,064 s): 64,000
1-seed groups that all miss the cache during the whole-bank load, 0.975 M
seeds/s with busy 91.2 %, latency maximum 23.248 us, 99.9th percentile
23.168 us, no table word wrong, the swap done 123.3 us after its request
without a load error, all nine checks passed. All seven cases have
therefore passed on 669904a.

On the RTL of f13f295 (the loader, cache and receiver changes of the
seventh and eighth runs, runs/pnr-grade7-round7), `JOBS=2
tb/performance/run.sh new_sector single_seed` gave new_sector 6.028 M
seeds/s, busy 28.5 %, latency maximum 7.642 us, and single_seed 1.054 M
seeds/s, busy 90.2 %, 21.167 us, both passing with every record equal to
the model, the figures of 669904a. Its other five cases, the loads among
them, were not run.

On the RTL of df3d7ac (the five mends of runs/pnr-grade7-round9) `JOBS=7
tb/performance/run.sh all` ran beside the ninth round's place and route
runs. The five shorter cases gave the figures of 669904a to the last
digit. balanced: 6.030 M seeds/s, busy 0 %, latency maximum 5.084 us.
one_port: 6.030, 0 %, 4.375 us. empty_layer: 6.030, 0 %, 5.016 us.
new_sector: 6.028 M seeds/s, busy 28.5 %, 7.642 us. single_seed: 1.054 M
seeds/s, busy 90.2 %, 21.167 us. Every seed had its record and every
record equalled the model's in all five, and all five passed.
Its two whole-bank load cases were ended unfinished.

On the RTL of 7cc9409 (the lone end-of-event mend of
runs/pnr-grade7-round10) `JOBS=6 tb/performance/run.sh table_load
single_seed_load balanced one_port empty_layer new_sector single_seed`
ran beside the tenth round's place and route runs. The five shorter cases
gave the figures of 669904a to the last digit. balanced: 6.030 M
seeds/s, busy 0 %, latency maximum 5.084 us (2,396 s of wall time).
one_port: 6.030, 0 %, 4.375 us. empty_layer: 6.030, 0 %, 5.016 us.
new_sector: 6.028 M seeds/s, busy 28.5 %, 7.642 us. single_seed: 1.054 M
seeds/s, busy 90.2 %, 21.167 us. Every seed had its record and every
record equalled the model's in all five, and all five passed. The
vectors of these cases hold no event without seeds, so they exercise the
mended record check only in its unchanged paths.

table_load on 7cc9409 (source digest `120910f92b8ddc49`, 15,206 s of
wall time): 368,000 seeds at 6.030 M seeds/s while the whole bank was
loaded in 59.843 ms, busy 0 %, latency maximum 5.165 us, the swap done
71.2 us after its request at event 5016, no table word wrong, every
record equal to its bank's model, all nine checks passed, the figures of
669904a. single_seed_load on 7cc9409 (16,777 s): 64,000 1-seed groups
that all miss the cache during the whole-bank load, 0.975 M seeds/s with
busy 91.2 %, latency maximum 23.248 us, 99.9th percentile 23.168 us, no
table word wrong, the swap done 123.3 us after its request without a
load error, all nine checks passed. All seven cases have therefore
passed on 7cc9409.
