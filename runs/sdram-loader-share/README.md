# SDRAM loader share under saturating set reads

Commits: cefc665 (RTL) and 307417b (share testbench), on 571f56c.

## 1. Cause

With 1-seed groups that all miss the cache, set reads keep the SDRAM busy
and the loader writes only on its priority credit. On 571f56c that credit
was one burst per 256-cycle window, whatever the length of the burst. A
burst ends at the first cycle without a word, and the table loader shows
one address item in front of every 90-word sector, so a sector took five
bursts of 16 words and one of 10, six credits for 5.6 windows' worth of
words. The loader then drained 5.87 M words/s against the 6.16 M words/s
of the quad-SPI transfers, and its 512-word FIFO overflowed during a
whole-bank load (`runs/rate-single-seed-load`).

## 2. Fix

The credit is counted in words (`credit_words`). Every window adds 16
words, up to a cap of 32, and a burst opened on credit (`burst_paid`)
spends one word for every `write_done`. What a short burst leaves is kept
for the next one, and the cap limits what an idle loader saves up. The
idle choice still reads one flag (`loader_credit`, credit of 16 words or
more), registered from the next count, so `write_accept` and the command
path are unchanged.

## 3. Results

`make bench-sdram` runs the share testbench (`tb/sdram/share_tb.v`): the
controller and the device model alone, a set read requested in every
cycle, the loader urgent throughout and writing 90-word sectors behind
one-cycle address items, measured over 400 windows. The old credit was
reproduced by a planted fault that clears the count at the end of every
paid burst, and gives the same figures as the controller of 571f56c
compiled into the same testbench. The figures are given in the following
table.

| Figure                                   | 571f56c       | cefc665       | Pass mark  |
|------------------------------------------|---------------|---------------|------------|
| loader words in 400 windows              | 6,014         | 6,406         |            |
| loader rate (M words/s)                  | 5.873         | 6.256         | 6.16 min   |
| set read interval (us)                   | 1.0291        | 1.0354        | 1.05 max   |
| longest run of loader words between reads| 16            | 32            | 48 max     |

The loader's extra activations lengthen the set read interval from 1.029
to 1.035 us. The latency bound of the specification, section 5.1, at
BUSY_GROUPS = 4 becomes 23.8 x 1.035 = 24.6 us (24.5 us before), below
25 us, which holds up to 1.050 us.

The rest of `make bench-sdram` (18 passed, 0 failed) is unchanged: 0.970
M sets/s during a contiguous load and a deepest loader FIFO level of 20.
Planted faults caught by the new testbench: the per-burst credit, a credit
without its cap (48 words after three idle windows), a wrong write column,
a loader window of 128 cycles (set read interval 1.140 us) and a device
with a longer tRCD.

## 4. Shortened table load under 1-seed groups

The full-rate case `single_seed_load` of `runs/rate-single-seed-load` was
run on the RTL of cefc665 with a load of 400 sectors, as the trials of
that record (source digest `87bd8ef3db17fa18`, 1,469 s of wall time):

    TB_ARGS="+load_sectors=400 +max_time_us=7000" JOBS=2 tb/performance/run.sh single_seed_load

The figures are compared with the trial of b2024ca in that record in the
following table.

| Figure                          | b2024ca             | cefc665               |
|---------------------------------|---------------------|-----------------------|
| SDRAM write commands            | 34,449 of 36,000    | 36,000 of 36,000      |
| first wrong table word          | sector 113, word 61 | sector 400 (not loaded) |
| table load time / rate          |                     | 5.844 ms, 6.160 M words/s |
| swap                            | not done            | done 59 us after SWAP, STATUS 0x1e1 |
| latency max during the load     |                     | 23.192 us             |
| busy duty during the load       |                     | 91.32 %               |

Every word of the 400 sectors reached the SDRAM, LOAD_ERROR stayed clear
and the swap was applied at event 951, inside the allowed range of 939 to
965. The verdict of the run is still a fail in six checks, as expected of
a shortened load: the stimulus models the swap of a whole bank (events
8,441 to 10,662), so the 973 records after event 951 differ from the
model, 329,445 table words differ from the new table, the first of them
word 0 of sector 400, because sectors 400 to 4,095 were never loaded, and
the run stopped at 7 ms with 57,417 seeds unsent.

## 5. Out-of-context timing

`table_memory` was placed and routed alone on grade 7 against sdram 133,
fit 133 and qspi 67 MHz, seeds 1 to 4 one at a time:

    OOC_UNITS=table_memory OOC_SEEDS="1" flow/ooc_units.sh build/ooc

The results are given in the following table (MHz, yosys counts).

| Commit  | LUT4 | FF    | Seed | sdram  | fit    | qspi   | Met |
|---------|------|-------|------|--------|--------|--------|-----|
| 571f56c | 938  | 1,160 | 1    | 126.06 | 156.20 | 164.61 | no  |
| 571f56c | 938  | 1,160 | 2    | 150.67 | 156.10 | 177.46 | yes |
| 571f56c | 938  | 1,160 | 3    | 150.26 | 156.79 | 166.47 | yes |
| 571f56c | 938  | 1,160 | 4    | 141.64 | 159.06 | 169.75 | yes |
| cefc665 | 939  | 1,167 | 1    | 148.35 | 157.70 | 160.51 | yes |
| cefc665 | 939  | 1,167 | 2    | 153.75 | 157.80 | 167.93 | yes |
| cefc665 | 939  | 1,167 | 3    | 147.43 | 157.06 | 165.18 | yes |
| cefc665 | 939  | 1,167 | 4    | 143.27 | 157.93 | 166.09 | yes |

On 571f56c seed 1 misses on the loader's path from its head stage through
`write_accept` and `head_taken` to a clock enable, outside the controller.
On cefc665 seed 1 the worst sdram path is the new credit sum, from
`credit_words` through the adder and the cap to `loader_credit` (6.74 ns).
A variant that registered `loader_credit` from the old count and tested
the cap beside the sum (not committed) reached 144.74, 134.64, 148.52 and
131.79 MHz on seeds 1 to 4, with the idle choice worst, and was dropped.
The spread between seeds is 10 MHz or more on both commits, so these
figures show that the fix keeps 133 MHz, not that it gains.

## 6. Not covered

The whole-bank load of `single_seed_load` (65.7 ms, about 70 minutes of
wall time) was not rerun, so the records of the new bank after a full
load and the latency with the loader taking its full share to the end are
not known. The share testbench requests set reads in every cycle, which
is at least as hard on the loader as the cache's two outstanding reads.
No independent review of the change has been held.
