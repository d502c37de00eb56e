# Grade 7, first round with the pipelined RTL

The RTL of b16ce73 (the grade-7 pipelining of the fit cluster, accumulator,
constant cache, framer and record FIFO, SDRAM controller and loader, and
receiver, with the loader fault fix) was placed and routed on grade 7 with
`flow/pnr.sh`, without allow-fail, in two floorplan plans, two seeds each
(`FLOORPLAN_PLAN=rows|engines`). The "engines" plan spreads the
accumulator engines' sites along the bottom and keeps each engine's logic
in a region (runs/pnr-grade7-floorplan). No seed met every clock, so no
bitstream was packed. The image packs to 57,391 logic cells and 60,128
flip-flops, against 56,294 and 55,454 in the grade-8 release.

## 1. Clocks

The achieved frequencies (MHz) are given in the following table. Hold was
met on every clock, and the crossing check passed on every seed (940
crossing paths, 23 reset nets).

| Plan, seed | acc | fit | sdram | rx_a | rx_b | tx | Routing |
|---|---|---|---|---|---|---|---|
| rows, 1 | 85.76 | 100.78 | 103.92 | 131.61 | 117.90 FAIL | 160.51 | 3,306 s |
| rows, 2 | 90.73 | 94.27 FAIL | 104.37 | 139.47 | 127.73 | 160.05 | 4,797 s |
| engines, 1 | 83.26 | 91.80 FAIL | 108.72 | 134.37 | 124.05 | 156.20 | 2,856 s |
| engines, 2 | 78.97 | 89.80 FAIL | 95.65 FAIL | 146.48 | 108.31 FAIL | 166.20 | 2,567 s |

Against the starting run (runs/pnr-grade7-start, seed 1: fit 92.95,
sdram 92.40, rx_b 115.75) the pipelining moved fit, sdram, tx and acc up,
and rows seed 1 missed only rx_b, by 0.15 ns.

## 2. Worst paths and fixes

| Run | Clock | Path | Delay | Fix in the next round |
|---|---|---|---|---|
| rows 1 | rx_b | staging block RAM output through the entry kind decode to the enables of the block builder's 480 payload flip-flops | 8.48 ns, 83 % routing | payload words written a cycle after they are taken, the candidate count bypassing a word 4 still on its way; no cycle in front of admission |
| engines 1 | fit | register file's bus decode through `clear_counters` to the counter bank's enables | 10.89 ns, 81 % routing, 8 steps | clear taken a cycle after the write |
| engines 1, 2 | fit | parameter calculator 1's multiplier B inputs | 11.07 ns | the "engines" plan had moved its multipliers to x 40 to 46, 18 columns from its block RAMs; they now sit above them |
| engines 2 | sdram | sdram reset chain to the loader's synchronizers and FIFO pointers (LSR) | 10.45 ns, 90 % routing | sdram reset on the last global line |
| engines 2 | rx_b | eye ring shift enable in the receiver training to 352 flip-flops | 9.23 ns, 86 % routing | none yet; met on the three other seeds |
| rows 2 | fit | constant cache `victim_found`, parameter calculator 1's `step_group` reset (LSR) | 10.30, 10.25 ns | none yet |

The fit inputs within 1 ns of the period on rows seed 1 were parameter
calculator 1's accumulator and multiplier inputs, the cache's
`key_orphan` and the counter clear. The second fit cluster round
(fill unit LUT RAM reads into the multipliers, collector flags, dealer
stall flag, from the cluster harness) and the loader's credit counted in
words (runs/rate-single-seed-load) joined the next round as well.
