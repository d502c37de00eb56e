# Full place and route on grade 8, DSP registers, locked sites and router weights

This record follows runs/pnr-grade8-congestion. Every run used nextpnr-ecp5
0.11.1 with `--85k --package CABGA381 --speed 8 --seed 1 --timing-allow-fail
--placer static --router router2` and the committed LPF, and ran side by
side with the others on one core each (router2 with its default threads).
The netlists are `make synth` of the commit named.

## 1. Changes

The changes listed in the following table went in, each against a cause
found in the earlier runs.

| Commit | Change | Reason |
|---|---|---|
| 9c77c44 | Fit multipliers through `dsp_multiply` with the A, B and output registers inside the MULT18X18D | Yosys had absorbed none of them, so each operand and product bit made two hops between the DSP row and the fabric. 55,478 to 48,987 flip-flops after synthesis. |
| ba98532 | `flow/floorplan.py` locks each fitter's, fill unit's, parameter calculator's and engine's multipliers and block RAMs to whole DSP blocks of its own, logic free | The fitters' multipliers were spread along the rows among each other's, so the fitters interleaved over half of the die. |
| e4d6fc0 | The acc, framer and bank, and port resets on global lines (DCCA) | Four nets of 1,461 to about 4,085 LSR sinks were routed through the fabric from one inverter LUT each. |
| f7670db, bb4951d | `flow/pnr.sh` places without timing weights on the locked sites and routes with `--router2-alt-weights` and a bounding-box margin of 20 tiles | router2 flattened out while 35 to 50 % of the general wires were still unused, because it searches each net only within its box plus 3 tiles. |
| b57c17d | The fill units' column constants pass down a chain of seven stages | The 72-bit beats fanned out to all seven column memories of a fill unit and held 39 % of the overuse of the busiest unit (g2-v3, iteration 11). |

A netlist with wide LUTs (`synth_ecp5` without `-nowidelut`) was also made
and dropped: it gave 40,002 LUT4 and 3,937 PFUMX against 39,455 LUT4.
The first locked run stopped with "DSP block containing MULT18X18D ... has
more than four distinct CE signals", because a fitter's multipliers shared
a block with another's. Every unit now starts on a block of four sites.

## 2. Router2 overuse by iteration

Overused wires after router2 iterations are listed in the following table.
"No timing" marks placement with `--no-tmdriv`. The congestion weights are
router2's `histCongWeight` and `currCongWeightMult` (defaults 1 and 2),
set in the netlist's settings together with the margin.

| Run | Netlist | Placement | Router settings | Iterations 1, 2, 3, 4 | Later (iteration) |
|---|---|---|---|---|---|
| rA | 3eb9b93 | r5 placement (static, timing) | defaults | 109,403, 72,638, 54,880, 45,871 | 41,754 (7), 47,646 (10) |
| rB | 3eb9b93 | r5 placement | alt weights | 65,916, 57,259, 50,853, 47,070 | 40,148 (8), 36,769 (14) |
| s1 | 9c77c44 | static, timing | alt | 70,084, 64,326, 59,727, 57,548 | stopped |
| s3 | 9c77c44 | static, no timing | alt | 59,091, 47,695, 41,249, 37,677 | 29,319 (12), 27,690 (25), flat from 21 |
| f1 | 9c77c44 | sites locked, first plan, no timing | alt | 56,694, 44,319, 37,466, 33,592 | 25,894 (11), 24,690 (18) |
| f3 | 9c77c44 | sites locked, second plan, no timing | alt | 56,325, 43,729, 36,658, 32,684 | 23,929 (12), 22,257 (18) |
| m10 | 9c77c44 | as f3 | alt, margin 10 | 56,619, 43,630, 36,550, 32,646 | 24,719 (12), 24,066 (13) |
| m20 | 9c77c44 | as f3 | alt, margin 20 | 57,256, 42,868, 36,033, 32,010 | 22,583 (12), 19,676 (19), 19,834 (20) |
| w1 | 9c77c44 | as f3 | alt, margin 20, weights 3 and 3 | 57,256, 36,368, 30,652, 29,434 | stopped |
| w2 | 9c77c44 | as f3 | alt, margin 60, weights 2 and 2 | 59,155, 37,536, 29,581, 26,838 | 25,356 (5), 25,590 (6) |
| h | 9c77c44 | heap at densities 0.65 and 0.8 (identical), second plan | alt | 57,865, 46,386 | stopped |
| g1 | e4d6fc0 | as f3 | alt, margin 20 | 58,077, 43,769, 36,830, 32,573 | stopped |
| g2-v3 | e4d6fc0 | sites locked, third plan, no timing | alt, margin 20 | 57,341, 43,443, 35,794, 31,931 | 22,095 (11), 18,779 (20), unfinished |
| q1 | e4d6fc0 | as g1 | alt, margin 20, weights 3 and 3 | 59,584, 37,286, 31,289, 29,632 | stopped |
| q2 | e4d6fc0 | as g1 | alt, margin 20, weights 5 and 4 | 59,584, 36,741, 32,416 | stopped |
| q3 | e4d6fc0 | as g1 | alt, margin 60, weights 2 and 2 | 61,276, 37,799, 29,624, 26,624 | 25,210 (6), flat after it, unfinished |
| q4 | e4d6fc0 | as g1 | alt, margin 60, weights 3 and 3 | 61,276, 36,827, 30,185 | stopped |
| c-v2 | b57c17d | as f3 | alt, margin 20 | 56,280, 41,832, 34,019, 29,664 | 18,104 (16), unfinished |
| c-v3 | b57c17d | as g2-v3 | alt, margin 20 | 55,506, 40,578, 32,843, 28,371 | 23,706 (6), 19,994 (9), 17,865 (12), unfinished |

The first plan put three fitters in the top multiplier row and two with the
fill units in the middle one. The second (ba98532) puts two fitters in
each of the top and middle rows and the fifth in the bottom row, with the
fill units and one parameter calculator in the middle of the die, so that
accumulator logic fills the space round the bottom row. The third
(b4e3f67, committed) moves one fill unit to the bottom row and a fitter to
the middle of the top row.
Runs q1 to q4 routed the placement of g1 from a saved netlist, and a run
marked "stopped" was ended to free its core once a better setting was
known. Higher congestion weights lowered the first iterations faster, but
flattened out earlier than the defaults.

## 3. Where the overuse is

After 21 iterations of s3 almost all remaining overuse was in the fit
clock domain (fitters 57 %, fill units 17 %, parameter calculators 11 %,
cluster glue 7 %, cache 7 %), and the accumulator engines were nearly
clear. Inside a fitter the seed path (seed store reads, set information,
context and gather registers, 32 %) weighed more than the products and
adder tree (20 %) and the constant rows (10 %). With the sites locked
(m20, iteration 13) the fill units led with 29 %, followed by the
fitters (30 % together), the cache and the cluster glue, in the middle of
the die where all five fitters meet the fill units and the collector.

The placement of the second plan is shown below, drawn from the cells of a
pre-route probe of the f3 placement with `flow/placement_picture.py
--cells`. The fitters are red, orange, yellow, brown and pink, the fill
units and parameter calculators purple, the accumulator engines blue and
cyan, the ports green. Each fitter now sits in one block round its own
multipliers.

![placement](placement.png)

Post-placement estimates of s3 (no locked sites) and f3 (second plan), in
MHz, are given in the following table. Both placements were made without
timing weights.

| Clock | Target | s3 | f3 |
|---|---|---|---|
| acc | 75 | 59.76 | 53.96 |
| fit | 100 | 44.37 | 43.68 |
| sdram | 100 | 72.82 | 54.03 |
| rx_a | 120 | 96.17 | 80.68 |
| rx_b | 120 | 107.02 | 58.21 |
| tx | 120 | 80.77 | 102.32 |
| qspi | 50 | 61.59 | 92.38 |

## 4. Result

None of these runs finished routing. The runs marked "unfinished" were
still routing when the build machine was replaced; their logs went with
it, and their figures were read from the logs while they ran. c-v3, the
third plan on the netlist of b57c17d (the design of b4e3f67), was the
lowest: 17,865 overused wires after 12 iterations, still falling by 3 to
5 % an iteration. The runs that followed, on b4e3f67 with the same
settings and several seeds, are recorded in runs/pnr-grade8-route.

## 5. Not run

Placement with timing weights on the locked sites (one run, f2, was stopped
to free its core after s1 showed that timing weights raise the overuse),
seeds other than 1, the heap placer beyond its first two iterations (two
runs at densities 0.65 and 0.8 gave identical placements, 57,865 and 46,386
overused wires, and were stopped).
