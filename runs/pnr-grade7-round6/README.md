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
| 1 | 864,431 | 85,926 | RESULT1 |
| 2 | 871,643 | 163,719 | stopped at 3,759 s |
| 3 | 833,902 | 63,917 | RESULT3 |
| 4 | 895,356 | 105,842 | stopped at 3,797 s |

At about 4,000 s rows seed 1 of 110fa1f, which finished after 16,736 s,
had 62,186 overused wires, and rows seed 1 of d527f24, which finished
after 7,359 s, had 36,241 (runs/pnr-grade7-round4, section 4). Seeds 2
and 4 were stopped to free their cores for the spread plan below.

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

SPREADRESULTS
