# Full place and route on grade 8: seeds, router1, fit reset and two floorplans

This record follows runs/pnr-grade8-floorplan. Every run used nextpnr-ecp5
0.11.1 through `flow/pnr.sh NETLIST SEED DIR` with the committed LPF, that
is `--85k --package CABGA381 --speed 8 --placer static --no-tmdriv
--timing-allow-fail`, the sites of `flow/floorplan.py` and, unless
router1 is named, router2 with `--router2-alt-weights` and a bounding-box
margin of 20 tiles. Trial settings came from `PNR_ROUTER`, `PNR_OPTIONS`
and `FLOORPLAN_PLAN`, as listed. The runs ran side by side, one core each,
five to ten at a time on a 15-core machine with 47 GB.

Netlists (`make synth`):

- A: commit 92d8e71, the design of b4e3f67, 39,386 LUT4, 49,186 flip-flops.
- B: commit 34e35e3, A with the fit reset on a global line (2,813 LSR
  inputs that had been routed through the fabric), 39,343 LUT4.

## 1. Runs

| Run | Netlist | Plan | Router | Seed | Purpose |
|---|---|---|---|---|---|
| seed1 to seed4 | A | rows (committed) | router2 | 1 to 4 | the committed flow; seed 1 repeats c-v3 of the earlier record |
| router1-seed1 to -seed3 | A | rows | router1 | 1 to 3 | the other router on the same placements |
| heat-seed1 | A | rows | router2, `--router2-heatmap` | 1 | congestion maps by wire type, tile and net |
| stacked-seed1, -seed2 | A | stacked | router2 | 1, 2 | squarer fitter blocks against the overused long horizontal wires |
| fr-seed1, fr-seed3 | B | rows | router2 | 1, 3 | fit reset on a global line |
| fr-router1-seed1 to -seed3 | B | rows | router1 | 1 to 3 | the same with router1 |
| fr-open-seed1, fr-open-router1-seed1 | B | open | router2, router1 | 1 | space above fill unit 0 freed |

Placement took 9 to 11 minutes in every run (static placer, then 320 to
400 s of annealing refinement at zero temperature). seed1 reproduced c-v3
of the earlier record iteration for iteration (55,506, 40,578, 32,843 ...),
so the flow is deterministic for a given netlist, plan and seed.

## 2. Router2 overuse by iteration

Overused wires after the router2 iterations named are given in the
following table (`flow/router_progress.py nextpnr.log`).

| Run | 1 | 2 | 3 | 5 | 10 | 20 | 30 | Last (iteration) |
|---|---|---|---|---|---|---|---|---|
| seed1 | 55,506 | 40,578 | 32,843 | 25,566 | 19,384 | 14,778 | 13,610 | 12,880 (43), unfinished |
| seed2 | 55,965 | 41,648 | 33,582 | 26,659 | 20,263 | 16,936 | 15,813 | 15,863 (31), stopped |
| seed3 | 55,432 | 40,667 | 33,112 | 25,507 | 19,190 | 14,999 | 13,292 | 11,712 (47), unfinished, the lowest |
| seed4 | 56,334 | 41,552 | 33,630 | 26,698 | 20,173 | 16,619 | 15,008 | 14,629 (33), stopped |
| stacked-seed1 | 57,955 | 44,712 | 38,343 | 32,453 | 27,132 | | | 26,463 (11), stopped |
| stacked-seed2 | 58,311 | 44,976 | 38,434 | 32,274 | | | | 32,274 (5), stopped |
| fr-seed1 | 56,769 | 42,743 | 35,374 | 27,943 | 22,083 | 18,265 | | 17,271 (27), unfinished |
| fr-seed3 | 55,316 | 40,478 | 32,713 | 25,109 | 18,674 | 15,116 | 13,703 | 13,703 (30), unfinished |
| fr-open-seed1 | 55,933 | 41,697 | 33,828 | 27,072 | 20,709 | 17,407 | 15,300 | 15,300 (30), unfinished |

After iteration 20 every router2 run lost less than 1 % of its overuse an
iteration (seed3: 13,292 at iteration 30, 11,712 at 47), and an iteration
took 5 to 10 minutes. At that rate none of them reaches zero within a
day. "Stopped" runs were ended to free a core once they were behind the
others.

## 3. Router1

Arcs left to route at the first batch report after the routing time named
are given in the following table. router1 routes every arc once and then
rips up and reroutes; the count falls fast at first and then slows.

| Run | 1,000 s | 2,000 s | 4,000 s | 8,000 s | Last |
|---|---|---|---|---|---|
| router1-seed1 | 201,391 | 180,024 | 127,032 | 87,123 | 76,014 (13,097 s), unfinished |
| router1-seed2, -seed3 | 224,866 and 269,151 at 640 and 767 s | | | | stopped to free cores for netlist B |
| fr-router1-seed1 | 166,474 | 135,548 | 109,230 | | 84,263 (6,682 s), unfinished |
| fr-router1-seed2 | 157,638 | 107,420 | 74,608 | | 73,108 (4,157 s), unfinished |
| fr-router1-seed3 | 152,251 | 108,763 | 76,573 | | 73,025 (4,214 s), unfinished |
| fr-open-router1-seed1 | 124,881 | 90,872 | 63,869 | 33,674 | 22,679 (10,064 s), unfinished, the lowest |

## 4. Where the overuse is

heat-seed1 wrote router2's congestion maps each iteration. The overused
share of each kind of routing wire is given in the following table
("none" are the wires inside a tile, such as the input multiplexers).

| Wire | Count | Overused, iteration 3 | Iteration 9 | Iteration 20 |
|---|---|---|---|---|
| H00 | 47,000 | 4.44 % | 2.68 % | 1.86 % |
| H01 | 68,604 | 6.31 % | 3.05 % | 1.97 % |
| H02 | 191,008 | 1.06 % | 0.98 % | 0.96 % |
| H06 | 95,504 | 5.06 % | 3.93 % | 3.01 % |
| V00 | 47,000 | 0.69 % | 0.64 % | 0.50 % |
| V01 | 47,500 | 4.33 % | 2.42 % | 1.65 % |
| V02 | 192,000 | 3.47 % | 2.33 % | 1.68 % |
| V06 | 96,000 | 0.63 % | 0.60 % | 0.61 % |
| none | 1,349,704 | 0.74 % | 0.34 % | 0.22 % |

The six-tile horizontal wires stay the most overused, while the six-tile
vertical ones are nearly free, and the short wires are overused in both
directions. The stacked plan, which gives each fitter a block as tall as
it is wide, was meant to move demand from the horizontal to the vertical
wires; it routed worse from the first iteration (table of section 2).

By tile, after 20 iterations 65 % of the overuse lies in the upper half of
the die (y below 48), where the fit clock domain sits, and 30 % in the box
x 40 to 80, y 10 to 40, a tenth of the die. The logic cells in that box are
62 % fill unit 0 and 19 % fitter 1, whose multipliers and block RAMs are
locked directly above the fill unit. The fill unit holds 3,291 flip-flops
against 2,467 logic cells, and its most congested nets are its product and
stage registers, the column constants (low and high halves) and the
replicated phase enables. Counted by the unit that drives each congested
net, fill unit 0 holds 18.2 % of the congestion after 9 iterations and
20.1 % after 20, fill unit 1 9.1 % and 10.0 %, fitter 1 7.1 % and 8.5 %,
and no other unit more than 7 %.

The "open" plan moves fitter 1 to the right half of the top rows, so that
the space above fill unit 0 stays free. On the same netlist and seed,
fr-open-seed1 ran below fr-seed1 from iteration 5 on (15,300 against
17,271 overused wires at iterations 30 and 27) and its router1 run had
the fewest arcs left of all, but its router2 overuse stayed above that of
fr-seed3 and seed3, so the plan is not committed as the default.

The high-fanout nets of netlist A were counted from the synthesized
netlist. The fit reset reached 2,813 LSR inputs (cache, register file,
FIFOs) from an inverter LUT: synthesis merges the fit, bank and framer
reset synchronizers, which take the same request, so the earlier change
that put the bank and framer resets on DCCAs left the fit reset's own
users in the fabric. Netlist B puts it on a global line (14 of 16). It did
not change the router2 overuse beyond the spread between seeds.

## 5. Result

No run finished routing, so the closure failed: there is no routed timing
report, no worst-path list, no hold result, no routed crossing check and
no bitstream. When this record was written the lowest router2 overuse was
11,712 wires (seed3, iteration 47, 0.84 % of the 1.39 M wires in use) and
the lowest router1 count 64,993 of about 302,700 arcs (fr-open-router1-seed1,
after 3,894 s of routing; the run went on until the machine stopped, at
22,679 arcs left after 10,064 s, as its log showed afterwards). Netlist B's router1 runs moved faster than
netlist A's (seed 1: 109,230 against 127,032 arcs left after 4,000 s), but
each slows as it goes: fr-open-router1-seed1 cleared 44 arcs a second at
1,200 s, 26 at 2,000 s and 12 at 3,900 s. The runs of netlist A had run
for about four hours, those of netlist B for one to two and a half.

Utilization after packing (netlist B, nextpnr log): 63,563 of 83,640
TRELLIS_COMB (76 %), 49,103 TRELLIS_FF (58 %), 1,616 TRELLIS_RAMW (15 %),
80 of 208 DP16KD, 97 of 156 MULT18X18D, 2 of 4 EHXPLLL, 14 DCCA. Netlist A
takes 63,604 TRELLIS_COMB and 13 DCCA.

Post-placement estimates, in MHz, are given in the following table. The
placements were made without timing weights.

| Clock | Target | seed1 (A) | fr-seed1 (B) | fr-seed3 (B) |
|---|---|---|---|---|
| acc | 75 | 31.27 | 30.36 | 31.82 |
| fit | 100 | 40.16 | 43.25 | 37.43 |
| sdram | 100 | 38.29 | 51.36 | 40.50 |
| rx_a | 120 | 115.30 | 117.83 | 119.73 |
| rx_b | 120 | 83.54 | 106.62 | 98.30 |
| tx | 120 | 112.32 | 100.49 | 104.18 |
| qspi | 50 | 83.91 | 83.04 | 78.31 |
| board | 25 | 280.35 | 278.55 | 264.83 |

The placement of fr-seed1 (netlist B, committed plan and seed) is shown
below (`flow/placement_picture.py --cells` on the cells that
`flow/write_cells.py` wrote before routing). The fitters are red, orange,
yellow, brown and pink, the fill units and parameter calculators purple,
the accumulator engines blue and cyan, the ports green.

![placement](placement.png)

## 6. What the next run must fix

1. Lower the wiring demand round fill unit 0 in the RTL, since two
   floorplans did not: its residual delay line holds four stages of 280
   bits (1,120 flip-flops) and its column chain 504 more, which a block RAM
   delay would take out of the fabric (128 DP16KD are free). The five
   fitters' 780 distributed RAM blocks (TRELLIS_RAMW) are candidates for
   block RAM too. Both change the cycle timing and need the unit and
   top-level testbenches again. The residual delay line went into block
   RAM after these runs (aae5828, with the fit cluster bench passing:
   47,203 flip-flops and 96 DP16KD after packing). Two runs of it (rows
   plan, seeds 1 and 3) gave 56,702 and 56,968 overused wires after the
   first router2 iteration, no lower than netlist B; they ended there,
   so later iterations are unknown. The column chain has not been
   changed.
2. Let router1 run to its end on the placement with the fewest arcs left
   (fr-open-router1-seed1) and record its timing.
3. Once routing converges, place with timing weights again: without them
   the post-placement estimates of acc and fit are 30 to 43 MHz against
   75 and 100.
