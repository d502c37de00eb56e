# Full place and route on grade 8: fit domain memories, fill unit and request buses

This record follows runs/pnr-grade8-route. Every run used nextpnr-ecp5
0.11.1 through `flow/pnr.sh NETLIST SEED DIR` with the committed LPF, as
described there, and ran side by side with three to eleven others, one
core each, on a 15-core machine with 47 GB. Trial settings came from
`PNR_PLACER`, `PNR_ROUTER`, `PNR_OPTIONS` and `FLOORPLAN_PLAN`.

## 1. Netlists

The netlists are listed in the following table (`make synth`; logic
cells, flip-flops and distributed RAM blocks from the nextpnr log after
packing).

| Netlist | Commit | Change | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|---|
| B | 34e35e3 | fit reset on a global line (previous record) | 63,563 | 49,103 | 1,616 | 80 |
| bd | aae5828 | fill units' residual delay line in block RAM | 63,553 | 47,203 | 1,616 | 96 |
| C | d4289dd | fitters' seed store, request slots, offsets and set records in block RAM, 16 sites a fitter | 59,039 | 47,104 | 1,116 | 146 |
| D | 6327da0 | C with one sum tree for the fill units' projections and squares | 58,572 | 46,366 | 1,116 | 146 |
| E | 893d89e | D with the seed contexts in block RAM, 22 sites a fitter (taken back in 6c173a2) | 56,958 | 46,366 | 846 | 176 |
| G | 6c173a2 | D with one fill request beat register a fitter (30a76ac) | 58,481 | 45,806 | 1,116 | 146 |
| probe | none | bd with four fitters instead of five, a diagnostic only | 60,275 | 44,652 | 1,460 | 90 |

The probe netlist is not a design: it was built from a working copy with
`FITTERS = 4` in the fit cluster and a plan without fitter 4, to measure
how far the overuse falls when the fit domain loses a fifth of its
fitters and of the buses between them.

## 2. Router2 overuse by iteration

Overused wires after the router2 iterations named are given in the
following table (`flow/router_progress.py nextpnr.log`, rows plan unless
named).

| Run | Netlist | Seed | 1 | 2 | 3 | 5 | 8 | 10 | 15 | 20 | Last (iteration) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| seed3 (previous record) | A | 3 | 55,432 | 40,667 | 33,112 | 25,507 | 20,852 | 19,190 | | 14,999 | 11,712 (47) |
| s2-bd-open-seed2 | bd, open plan | 2 | 56,614 | 43,006 | 35,832 | 28,934 | 24,809 | 23,186 | 20,481 | | 20,481 (15), stopped |
| c-seed1 | C | 1 | 53,910 | 39,453 | 32,028 | 25,322 | 20,837 | 19,416 | 17,812 | | 17,812 (15), stopped |
| c-seed3 | C | 3 | 54,526 | 39,874 | 32,239 | 25,631 | 21,450 | | | | 21,450 (8), stopped |
| c-open-seed1 | C, open plan | 1 | 55,736 | 41,917 | 34,554 | 28,216 | 24,090 | | | | 23,272 (9), stopped |
| d-heat-seed1 | D, heat maps | 1 | 52,606 | 38,141 | 30,766 | 23,756 | 19,682 | 18,250 | 16,058 | 15,241 | 15,241 (20), stopped |
| d-seed3 | D | 3 | 53,878 | 39,123 | 31,979 | 25,023 | 20,452 | 19,324 | 16,889 | | 16,128 (18), stopped |
| d-open-seed1 | D, open plan | 1 | 55,008 | 41,493 | 34,936 | 27,955 | 23,642 | | | | 23,208 (9), stopped |
| e-seed1 | E | 1 | 57,603 | 44,571 | 38,014 | 32,001 | 27,937 | | | | 27,937 (8), stopped |
| e-seed3 | E | 3 | 57,437 | 44,512 | 37,994 | 31,820 | 27,494 | | | | 27,494 (8), stopped |
| g-seed1 | G | 1 | 50,891 | 35,181 | 27,542 | 20,488 | 16,163 | 14,627 | 12,107 | 10,890 | 7,324 (62), stopped |
| g-seed3 | G | 3 | 53,012 | 37,911 | 30,452 | 23,642 | 19,101 | 17,283 | 15,264 | 13,884 | 11,715 (37), stopped |
| probe4-seed1 | probe | 1 | 49,831 | 35,092 | 27,239 | 20,200 | 15,625 | 14,064 | 11,674 | 10,759 | 10,274 (23), stopped |
| probe4-seed3 | probe | 3 | 49,845 | 35,032 | 27,265 | 20,246 | 15,156 | 13,836 | 11,479 | 10,655 | 10,212 (23), stopped |

## 3. Router1 arcs left

Arcs left to route after the routing time named are given in the
following table. router1 routes about 301,000 arcs on netlist B and
275,000 to 277,000 on C, D and G.

| Run | Netlist, plan | 1,000 s | 2,000 s | 4,000 s | 8,000 s | Last |
|---|---|---|---|---|---|---|
| fr-open-router1-seed1 (previous record) | B, open | 124,881 | 90,872 | 63,869 | 33,674 | 22,679 (10,064 s), ended by the machine stop |
| s2-fr-open-router1-seed1 | B, open | 131,850 | 101,510 | 71,131 | 41,147 | 4,259 (18,281 s), unfinished |
| s2-bd-open-router1-seed2 | bd, open | 174,283 | 147,766 | 113,900 | | 106,624 (4,476 s), stopped |
| c-router1-seed1 | C, rows | 120,736 | 99,374 | 71,643 | | 61,914 (4,877 s), stopped |
| d-router1-seed3 | D, rows | 126,471 | 95,381 | 64,430 | | 61,077 (4,267 s), stopped |
| e-router1-seed1 | E, rows | | | | | 135,469 (929 s), stopped |
| g-open-router1-seed1 | G, open | 105,502 | 76,284 | 54,157 | 22,471 | 16,719 (9,602 s), unfinished |
| g-router1-seed1 | G, rows | 67,351 | 37,282 | 7,560 | | 0 (4,566 s), routed |
| g-router1-seed2 | G, rows | 99,458 | 69,191 | 43,943 | 17,727 | 15,018 (8,408 s), unfinished |
| g-router1-seed3 | G, rows | 94,987 | 69,050 | 30,790 | 424 | 335 (8,399 s), unfinished |

The first run on netlist B had gone on after the previous record was
written and reached 22,679 arcs left after 10,064 s, when the machine
stopped; its log was read afterwards. The same run started again here
(s2-fr-open-router1-seed1) followed it arc for arc but about a fifth
slower in wall time, with more runs beside it.

## 4. Placement with the annealing placer

Two runs placed netlist bd with `--placer sa` (seeds 1 and 2) instead of
the static placer. After 80 and 85 annealing iterations, about 37
minutes, their wire length estimate stood at 8,277,746 and 8,209,171
against 592,015 for the static placement after its refinement, falling
by about 2 % every five iterations at a temperature of 0.001, so they
were stopped.

## 5. Where the overuse is

Counted by net after eight router2 iterations of d-heat-seed1, the
largest shares of the overused wires (40,680 in all) are given in the
following table.

| Nets | Overuse | Share |
|---|---|---|
| constant broadcast of the fit cluster (`broadcast_data`, 216 bits to nine units) | 1,905 | 4.7 % |
| fitter products into the first adder level | 1,384 | 3.4 % |
| fitter request slot read (`read_beat`, block RAM output to two beat registers) | 1,124 | 2.8 % |
| fitter S rows from block RAM to the multipliers | 725 | 1.8 % |
| fill unit 0 products | 714 | 1.8 % |
| seed store output into the candidate select (`candidate_word`, `read_data`) | 1,229 | 3.0 % |
| accumulator vote rows (`row_slope`, `row_angle`, `angle_next`) | 1,743 | 4.3 % |
| fitter result beats and shift register | 1,137 | 2.8 % |

By unit the cluster glue of the fit domain now holds 14.7 %, fill unit 0
11.9 % and fill unit 1 6.1 % (16.4, 7.4 and 8.9 % after nine iterations
of heat-seed1 on netlist A). Along the die the overuse spreads over
y 20 to 60, with its peak at y 29 to 36, round the middle multiplier row,
rather than in one box.

## 6. Findings

1. Taking 3,000 to 4,500 logic cells of distributed RAM out of the fit
   domain into block RAM (C, D) did not lower router2's overuse beyond
   the spread between seeds of netlist A, and router1 on C and D ran
   like router1 on B. The wiring moved to the block RAM rows: the
   outputs of the seed store, request slots and S rows are among the
   most congested nets. With the seed contexts in block RAM as well and
   22 sites a fitter (E), router2 started 40 % higher, so that change was
   taken back.
2. Removing one fitter (probe) lowered the overuse by a fifth from the
   first iteration on, although the probe keeps more logic cells than C
   (60,275 against 59,039). It also removes a fifth of the buses between
   the fitters and the units they share, and it still flattened out near
   10,000 overused wires after 23 iterations. The long buses of the fit
   cluster (constants to nine units, fill requests from five fitters,
   results to the collector, coordinates to five fitters) are therefore
   where the demand must fall, more than the logic cell count.
3. G halves the fill request buses (600 instead of 1,200 nets, each
   fitter's single beat register steered by the cluster). Its router2
   overuse after eight iterations fell to 16,163 (seed 1, against 19,682
   for D), close to the probe, and router1 on seed 1 finished: 67,351
   arcs left after 1,000 s against 120,000 to 132,000 for every earlier
   netlist. router2 still flattens out (7,324 overused wires after 62
   iterations), so router1 becomes the router of `flow/pnr.sh`.

## 7. Result

g-router1-seed1 (netlist G, commit 6c173a2, rows plan, router1, seed 1,
the committed seed) routed the whole design. Placement took 10.4 minutes
(static placer, then 307 s of annealing refinement), routing 4,566 s,
and the run 87 minutes in all, beside five to eight other runs. It ran
with the trial setting `PNR_ROUTER=router1`, which is now the default of
`flow/pnr.sh`, so `make pnr SEEDS=1` gives the same nextpnr command on
this netlist; that repeat has not been run.

    Info: Routing 275191 arcs.
    Info:     548226 |   143047     398183 |   46   165 |         0|       3.65    4566.22|
    Info: Routing complete.
    Info: Router1 time 4566.22s

Utilization after packing: 58,481 of 83,640 TRELLIS_COMB (70 %), 45,806
TRELLIS_FF (55 %), 1,116 TRELLIS_RAMW, 146 of 208 DP16KD, 97 of 156
MULT18X18D, 2 of 4 EHXPLLL. The achieved frequencies after routing
(`flow/timing_summary.py`) are given in the following table. Hold is met
on every clock. Setup is missed on five of the eight clocks, so
`flow/pnr.sh` failed the run before packing. The configuration was then
packed by hand with the same `ecppack` options, to show that it packs
(1,658,816 bytes); that bitstream is not a deliverable.

| Clock | Target (MHz) | Achieved (MHz) | Setup slack (ns) | Setup | Hold |
|---|---|---|---|---|---|
| board | 25.00 | 314.96 | 36.825 | met | met |
| qspi | 50.00 | 92.89 | 9.234 | met | met |
| acc | 75.00 | 51.12 | -6.230 | missed | met |
| fit | 100.00 | 48.57 | -10.589 | missed | met |
| sdram | 100.00 | 77.66 | -2.876 | missed | met |
| rx_a | 120.02 | 131.79 | 0.744 | met | met |
| rx_b | 120.02 | 99.57 | -1.711 | missed | met |
| tx | 120.02 | 115.21 | -0.348 | missed | met |

The worst path of each missed clock is given in the following table
(nextpnr report, critical paths). Routing takes 74 to 89 % of every one,
which follows from the placement without timing weights.

| Clock | From | To | Delay (ns) | Logic (ns) | Path steps |
|---|---|---|---|---|---|
| fit | constant cache row memory output | cache `bus_active` | 20.59 | 3.50 | 41 |
| acc | merged seed bit of port A | scheduler `swap_draining` | 19.56 | 4.34 | 43 |
| sdram | table loader `release_sync` | loader `item_skip` enable | 12.88 | 2.74 | 29 |
| rx_b | link training `word` | `word_is_marker` | 10.04 | 1.12 | 11 |
| tx | record FIFO fetch | record FIFO memory | 8.68 | 2.27 | 21 |

`flow/check_crossings.py` on the routed report failed with 78 of the
crossings it lists. 75 capture flops are not seen as synchronizer stages
(41 from tx into fit, in the output framer's flush and seed status
crossings and port B's closed flag, and 34 from fit into acc, in the
scheduler's swap accept), because their outputs drive logic; whether
they are handshake data registers that are stable when sampled or
missing synchronizers has not been read from the RTL. Three crossings
exceed half the shorter period: fit into rx_a 4.36 ns against 4.17 ns
(port A's closed flag data), and rx_a and rx_b into acc (4.51 and 5.29 ns
against 4.17 ns). Reset nets into LSR pins of other domains (21) are
listed and not bounded.

The placement of the routed run is shown below (`flow/placement_picture.py
--cells` on the cells written before routing). The fitters are red,
orange, yellow, brown and pink, the fill units and parameter calculators
purple, the accumulator engines blue and cyan, the ports green.

![placement](placement.png)

## 8. What the next run must fix

1. Timing. Place with timing weights again on netlist G, now that the
   design routes, since routing delay dominates every failing path, and
   then shorten the worst logic: the constant cache's lookup into
   `bus_active` and the scheduler's swap control.
2. The buses of the fit cluster, which decide routability: the constant
   broadcast (216 bits to nine units, the most congested nets of D) and
   the two fill return buses to five fitters are the next largest.
3. The crossing check: read the 75 flagged capture flops against the RTL,
   then either add synchronizers or teach the check the handshake data
   registers, and fix the three slow crossings.
4. The committed seed and at least one of three others must meet every
   clock: seeds 2 and 3 of netlist G (router1) were still routing when
   this record was written, seed 3 with 335 arcs left after 8,399 s but
   slowing to a few arcs a minute.
