# Grade 7, sixth round: the extraction's empty flag and the spread plan

## 1. Fix

On the committed seed 1 of d527f24 the acc clock missed at 73.76 MHz in
accumulator engine 0's extraction, where the finder's empty flag took a
32-bit at-most-one-bit tree behind the take chain (13.56 ns, 8 levels,
84 % routing, runs/pnr-grade7-round4, section 4). 669904a keeps that
tree's value for the remaining units in hand in a register of its own,
remaining_single, loaded from the summary at a start and from the rest
after a take, so the empty flag after a take is a register. A simulation
check compares the register with the tree in every cycle and stopped the
accumulator bench on a planted wrong start value. The scheduler's spare
row registers, the next acc family (15 endpoints at 12.64 ns), are now
written on every take instead of waiting on head_pop, since the spare is
read only while it is valid. The accumulator bench gives the same cycle
counts as before (step-cap case 38.44 cycles a seed), and the CI run of
669904a passed (19 checks). The full-rate cases on 669904a are given in
runs/rate-grade7.

## 2. Rows routes

The netlist of 669904a was placed and routed on rows seeds 1 to 4 from
01:04 on the machine's clock. The placements ended at higher wirelength
than any route of the earlier rounds that finished in time, and after
about 3,800 s of routing every seed still had more overused wires than
the routes of earlier rounds that finished, at the same point. The
following table gives the figures.

| Seed | Placement wirelength | Overused wires at about 3,800 s | End |
|---|---|---|---|
| 1 | 864,431 | 85,926 | stopped at 7,048 s with 68,594 |
| 2 | 871,643 | 163,719 | stopped at 3,759 s |
| 3 | 833,902 | 63,917 | done, 12,802 s, misses rx_b only |
| 4 | 895,356 | 105,842 | stopped at 3,797 s |

At about 4,000 s rows seed 1 of 110fa1f, which finished after 16,736 s,
had 62,186 overused wires, and rows seed 1 of d527f24, which finished
after 7,359 s, had 36,241 (runs/pnr-grade7-round4, section 4). Seeds 2
and 4 were stopped to free their cores for the spread plan below, and
seed 1 later for the seventh and eighth runs (runs/pnr-grade7-round7).

Rows seed 3 finished after 12,802 s and misses rx_b only, at 118.41 MHz
(slack -0.113 ns), on the block builder's row_index_next (8 endpoints,
8.44 ns), the family that 4e80957 replaces with a rotating one-hot row
select. acc 80.24, fit 109.69, sdram 108.42, rx_a 137.29, tx 149.28 and
qspi 159.54 MHz meet, hold is met, and the crossing check passed. The acc
clock meets here with 0.87 ns of slack, and its worst input is no longer
in the extraction.

## 3. Engines' sites spread

In the rows plan the four engines' block RAMs and multipliers share
x 4 to 37, while each engine's 8,500 placed cells (logic, flip-flops and
distributed RAM) spread with a standard deviation of 22 to 37 columns
(every finished route of the fourth to sixth rounds). The plan "sites",
which moves each engine's memories into a band of its own along the
bottom of the die, was placed without routing on the same netlist, four
seeds. Seeds 2 and 3 placed at 797,548 and 809,253 of wirelength, and
seeds 1 and 4 did not leave the strict legaliser within 30 minutes. Seed
1 was placed twice more with a copy of flow/floorplan.py: without the
quad-SPI region it was still legalising after 15 minutes, and without the
constant cache's region it legalised at once and placed at 788,253. The
cache's region (x 60 to 105, y 2 to 45) lies among the sites of fitters
1 and 3, fill unit 0 and parameter calculator 0, and the legaliser could
not always find room in it for the cache's 5,685 cells.

The plan "spread" (8f87f89) is therefore "sites" without the cache's
region. Whether the fit clock closes without that region, which was
needed on grade 8 before the cache was pipelined, is what its routes
show. They were started at 02:25 on the machine's clock, seeds 1 to 4.

Seeds 1, 2 and 3 routed in 4,374, 5,330 and 6,233 s and miss the fit
clock only, inside the constant cache, and seed 4 did not leave the
strict legaliser within 35 minutes (stopped). The acc clock now meets
with 1.7 to 2.2 ns of slack, the extraction's family no longer among its
inputs within 1 ns. Hold is met and the crossing check passed (940
crossing paths, 23 reset nets) on all three. The figures are given in the following table (MHz).

| Plan, seed, commit | acc | fit | sdram | rx_a | rx_b | tx | qspi | Placement wirelength |
|---|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 | |
| rows 1, d527f24 | 73.76 FAIL | 110.22 | 120.95 | 151.61 | 126.60 | 147.38 | 161.81 | 800,861 |
| spread 1, 669904a | 86.15 | 91.44 FAIL | 103.62 | 157.11 | 132.59 | 148.35 | 138.70 | 787,155 |
| spread 2, 669904a | 89.04 | 93.12 FAIL | 108.18 | 149.93 | 149.25 | 155.55 | 139.14 | 789,134 |
| spread 3, 669904a | 90.20 | 92.46 FAIL | 109.03 | 147.47 | 136.86 | 165.23 | 135.32 | 798,433 |
| rows 3, 669904a | 80.24 | 109.69 | 108.42 | 137.29 | 118.41 FAIL | 149.28 | 159.54 | 833,902 |

The fit inputs past the period are all in the constant cache. On seed 1
the worst is the assignment queue's write, from the half_write register
through the descriptor, the lookup sector and bank compare into the
queue (constant_cache.v line 706, 10.94 ns, 8 levels, 81 % routing),
followed by seed_refs_next (10.63 ns) and the descriptor's enable (61
endpoints, 10.33 ns). On seed 2 the read FIFO's out_stays enable (19
endpoints, 10.74 ns), victim_found (10.71), free_found (10.39) and the
queue (10.15) lead. Without its region the cache's 5,319 cells spread
over a standard deviation of 15.6 columns and 24.7 rows on seed 1, against
12.2 and 11.0 on rows seed 1 of d527f24, while the engines' spread fell
from 25 to 32 columns to 10 to 17.

```
rows 1, d527f24  acc   13.56 ns  accumulator_extract.v:250  unit_valid_next  8 levels  84 % routing
spread 1, 669904a fit  10.94 ns  constant_cache.v:706       cache.queue      8 levels  81 % routing
```

## 4. Next

The legaliser searches for each cell round the place that the solver gave
it, which ignores regions, in a radius that grows by one every ten tries
per tile of radius, so a region far from its cells' solved places takes
hours to fill. A wider cache region, x 48 to 117 and y 2 to 52, legalised
at once on seeds 1 and 4 of the later netlist that the old region had
held in the legaliser with the spread sites (placement only, wirelength
807,284 and 833,935), and is given to the spread plan in 5fae976. The
cache's own paths are shortened in the same netlist (runs/ooc-grade7-cache).
