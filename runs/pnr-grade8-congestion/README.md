# Full place and route on grade 8, routing congestion

Netlist: `make synth` of 3eb9b93 on a clean clone (the RTL of b01cea9 is
the same). LPF: constraints/refit_top.lpf. Every run used nextpnr-ecp5
0.11 with `--85k --package CABGA381 --speed 8 --seed 1 --timing-allow-fail`
and ran side by side with the others on one core each.

## Result

No run finished routing, so there is still no routed timing report, no
worst-path list and no crossing check of the whole design. router2 stalls
between 31,000 and 57,000 overused wires in every configuration tried, and
router1 was still routing after two hours. The runs are listed in the
following table.

| Run | Placer | Router | Placement (s) | Overused wires by router2 iteration | End |
|---|---|---|---|---|---|
| r1 | static | router1 | 1,063 | (router1: 301,195 arcs, 156,266 left after 6,854 s and 137,927 after 11,128 s) | stopped |
| r2 | heap, `--placer-heap-beta 0.7` | router2 | 919 | 106,975, 75,462, 60,879, 54,754, 53,724, 54,435, 56,867 | stopped, rising |
| r3 | static | router2 | 959 | 104,299, 70,412, 54,097, 45,795, 42,622, 41,936, 42,462 | stopped, flat |
| r7 | static, `--no-tmdriv` | router2 | 526 | 97,614, 61,347, 43,397, 35,320, 31,720, 31,087, 30,993, 32,071 | stopped, flat |
| r6 | static, netlist without flattening | none | more than 3,000 | | stopped in strict legalisation |

The estimates after placement are given in the following table (MHz).

| Clock | Target | r1/r3 (static) | r2 (heap 0.7) | r7 (no timing) |
|---|---|---|---|---|
| acc | 75 | 64.34 | 78.33 | 59.11 |
| fit | 100 | 54.34 | 51.66 | 46.11 |
| sdram | 100 | 77.58 | 64.98 | 60.34 |
| rx_a | 120 | 112.17 | 143.10 | 113.11 |
| rx_b | 120 | 131.15 | 137.02 | 99.74 |
| tx | 120 | 160.80 | 171.76 | 131.77 |
| qspi | 50 | 86.39 | 108.81 | 74.68 |

Utilization after packing: 59,888 TRELLIS_COMB (71 %), 55,395 TRELLIS_FF
(66 %), 1,451 TRELLIS_RAMW, 5,804 of the 10,455 LUTs that can be RAM
(55 %), 80 DP16KD, 97 MULT18X18D.

## Cause

The placement was probed before routing with `flow/placement_probe.py`
(`units.tsv`, `long_nets.txt`, `cells.tsv`), and the picture
`placement.png` was drawn from it with `flow/placement_picture.py --cells`.
The fitters are red, orange, yellow, brown and pink, the fill units and
parameter calculators purple, the accumulator engines blue and cyan, the
link ports green, the cache light green and the SDRAM side brown.

![placement](placement.png)

The five fitters hold 39 % of the half-perimeter wire length and the two
fill units another 11 %, against 23 % for the four accumulator engines.
Each fitter is spread over about half of the die and the fitters are
interleaved, so their wide stage registers are driven across it. Every
fitter's request, middle and collect registers (about 290 flip-flops each)
take their enable from one LUT, and these nets span 178 to 197 of the 221
tiles of the die's half perimeter.

    unit                     nets    hpwl   share
    fitters.fitter[1]        8371   58519     8.4
    fitters.fitter[3]        8192   57197     8.2
    accumulators.engine[3]  10425   42227     6.1
    fitters.fill0            6735   38874     5.6

The nets with most overuse after router2 iteration 2 of r3 were the fit
reset (457), the constant-0 net (400), the collector's and the fill
arbiter's selects (234 to 333), fill0_ready (287) and the fitters' stage
enables (157 to 178). Of the 1,500 nets with the longest estimated delay,
139 run from one engine or fitter into another. Synthesis merged
equivalent registers of different instances (opt_merge after flattening):
the accumulator engines share one copy of their held configuration
(angle_shift_held, fanout 193 to 265 into engines 2 and 3) and fitter 1's
registered constant words drive the block RAMs of fitter 4. The constant-0
net has 5,569 sinks, 4,226 of them unused carry inputs of CCU2C cells.

A netlist synthesized without flattening (`-noflatten`, then flattened
with only `opt_clean`) keeps a copy per instance, at 2,389 more LUTs and
3,591 more flip-flops. At 74 % of the logic cells the static placer did not
finish strict legalisation of it in 50 minutes (r6).

## Later runs

The fit cluster was then reworked (c39225b): fill requests and results in
beats, request buffers in LUT RAM slots, registered and kept enable copies
and one reset register per unit. Alone in its harness the cluster now
routes (118.6 MHz with router1, runs/ooc-fit section 5), which it never did
before. The whole design of cd4e948 (r13, static placer, router2, seed 1)
did not gain: it takes 63,651 TRELLIS_COMB (76 %) against 59,888, the
estimates after placement were acc 64.86, fit 56.02, sdram 79.25, rx_a
106.32, rx_b 103.46 and tx 130.91 MHz, and router2 started higher, at
115,452, 83,966, 70,507 and 65,842 overused wires in its first four
iterations.

Region constraints (flow/floorplan.py, a band of the multiplier rows per
fitter and per engine) did not give a placement. With the static placer
the strict legaliser ran for more than 25 minutes in each of three runs
(r8, r11, r12), also after the fill units shared one region. The heap
placer stopped with "Unable to find legal placement" for a fitter LUT
(r11) and, after cells that share a slice were given one region (12
cells), for an accumulator LUT (r12). The region runs were stopped.

## What the next run must fix

Router2 stalls at 2 to 4 % overuse. The cluster-level rework cut the
glue wiring but raised the logic cells by 2,054 and did not lower the
overuse of the whole design, so the wire demand inside the fitters
themselves must fall: each fitter carries 13 products of 36 bits into a
fabric adder tree, and summing product pairs in the DSP blocks (MULT18X18D
with ALU54B) would halve those wires. The placement also needs locality
that the static placer does not give unaided, either through regions that
its legaliser can meet (looser bands, checked at lower fill first) or
through fewer, larger units. The logic cells must come down towards the
estimate as well, since every change so far added to them. Then route to
completion and read the worst paths per clock.

Not run: a routed timing report, the crossing check on routed delays, hold
analysis, the picture of a routed configuration, and seeds other than 1.
