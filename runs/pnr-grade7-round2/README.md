# Grade 7, second round

The RTL of 98b4d7d adds to the first round's (runs/pnr-grade7-round1) the
counter clear taken a cycle late, the receiver's payload words written a
cycle after they are taken, the sdram reset on a global line, the second
fit cluster round (fill unit operands from registers, collector flags in
flip-flops, dealer stall flag registered), the loader's credit counted in
words, and, in the "engines" plan, parameter calculator 1's multipliers
above its block RAMs. It was placed and routed on grade 7 with
`flow/pnr.sh`, without allow-fail, plan "rows" on seeds 1 to 4 and plan
"engines" on seed 1, five runs side by side with the rate runs and CI on
the same machine. The image packs to 57,450 logic cells and 61,880
flip-flops, 146 DP16KD and 97 MULT18X18D, and uses all 16 global
networks.

## 1. Clocks

The achieved frequencies (MHz) of the runs that finished are given in the
following table. Hold was met on every clock, and the crossing check
passed on every finished seed (940 crossing paths, 23 reset nets). No seed
met every clock, so no bitstream was packed.

| Plan, seed | acc | fit | sdram | rx_a | rx_b | tx | Routing |
|---|---|---|---|---|---|---|---|
| rows, 3 | 70.58 FAIL | 105.13 | 105.65 | 137.59 | 123.55 | 158.43 | 5,105 s |
| rows, 4 | 76.65 | 104.57 | 102.43 | 122.65 | 109.37 FAIL | 156.52 | 4,418 s |
| engines, 1 | 82.71 | 97.25 FAIL | 105.23 | 130.86 | 115.29 FAIL | 145.56 | 4,256 s |
| rows, 1 and 2 | not finished: still routing after more than 6,000 s with 27,000 and 19,000 overused wires when this record was written | | | | | | |

The fit clock met on both finished "rows" seeds, with 0.49 and 0.44 ns of
slack, against a miss on both first-round seeds that finished fit in
"rows" (seed 2, 94.27 MHz). Each finished seed now misses one or two
clocks. The rows seed 3 acc miss and the rows seed 4 rx_b miss were not
read path by path before this record; their reports are in the run
folders of the next round's rebuild (`make pnr` on 98b4d7d).

## 2. What was not done

- The worst paths of rows seeds 3 and 4 on acc and rx_b were not read.
- Rows seeds 1 and 2 had not finished routing when the runs were stopped.
- No third round was run.
