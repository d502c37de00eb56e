# Out-of-context timing of the fit cluster units

The fitter engine, the fill unit and the parameter calculator were each
synthesized with `synth_ecp5 -nowidelut` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`,
constrained to 133 MHz, which is the 100 MHz fit clock plus about a third.
Every unit was run on seeds 1 and 2 side by side. The fixed-point shifts
are those of `rtl/include/fixed_point.vh` at the time of the runs
(R_SHIFT 16, T_SHIFT 15, F_SHIFT 14).

## 1. Results

The final figures of each unit are given in the following table. LUTs are
nextpnr's TRELLIS_COMB count, which includes both halves of each CCU2C and
the LUTs used as distributed RAM.

| Unit                 | LUTs  | FFs   | EBR | Multipliers | Fmax seed 1 | Fmax seed 2 |
|----------------------|-------|-------|-----|-------------|-------------|-------------|
| fitter_engine        | 2,389 | 4,416 | 6   | 13          | 156.05 MHz  | 155.33 MHz  |
| fill_unit            | 2,273 | 3,202 | 0   | 8           | 169.49 MHz  | 167.03 MHz  |
| parameter_calculator | 1,126 | 1,559 | 6   | 4           | 166.00 MHz  | 163.16 MHz  |

The whole cluster synthesizes to 89 MULT18X18D (5 x 13 + 2 x 8 + 2 x 4),
42 EBR, 10,908 LUT4, 2,386 CCU2C, 777 TRELLIS_DPR16X4 and 28,830 flip-flops
(yosys `stat`). Its placement is recorded in section 4.

In all three units the worst path is now a fabric register through the
multiplier into the product register, or the block-RAM output into a
register:

```
fitter_engine seed 1, 156.05 MHz
clk-to-q  0.40   0.40  s_operand_TRELLIS_FF_Q_46.Q
routing   1.54   1.93  -> product[2]_..._MULT18X18D_P9.A10
logic     3.07   5.00  MULT18X18D A10 -> P33
routing   1.41   6.41  -> product[2]_TRELLIS_FF_Q_25.M

parameter_calculator seed 2, 163.16 MHz
clk-to-q  4.26   4.26  bq_store.0.5.DOB4
routing   0.96   5.23  -> read_data_LUT4_Z_201.B
logic     0.18   5.41
routing   0.72   6.13  -> offset[4]_TRELLIS_FF_Q_4.M
```

## 2. Deciding runs

The runs that changed the design are listed in the following table. Each
figure is seed 1 unless two are given.

| Run | Unit                 | Fmax              | Worst path                                                  | Fix that followed |
|-----|----------------------|-------------------|-------------------------------------------------------------|-------------------|
| 1   | fitter_engine        | 73.93 MHz         | set-info read, a MULT18X18D, a carry chain, result register | variable part-selects rewritten as case muxes |
| 2   | fitter_engine        | 123.73 MHz        | 37-bit chi2 compare through the context mux in one cycle   | best-track key, cut compared a stage earlier |
| 2   | fill_unit            | 128.34 MHz        | saturation comparators, then xhat fanned out to 7 operands | equality saturation, xhat registered |
| 2   | parameter_calculator | 159.06 MHz        | multiplier                                                  | equality saturation as in the fill unit |
| 3   | fitter_engine        | 134.95 MHz        | gather state, read address, LUT RAM, candidate lane mux    | read address and lane registered ahead |
| 3   | fill_unit            | 161.71 MHz        | multiplier                                                  | none |
| 4   | fitter_engine        | 153.16/152.98 MHz | multiplier                                                  | none for timing; a third fill buffer added for throughput |
| 5   | fitter_engine        | 143.14/155.18 MHz | output hand-off: context, set-count LUT RAM, compare, load | completion flag registered per context |
| 5   | parameter_calculator | 166.00 MHz        | multiplier                                                  | none, final logic |
| 6   | fitter_engine        | 156.05/155.33 MHz | multiplier                                                  | final |
| 6   | fill_unit, seed 2    | 158.70 MHz        | multiplier                                                  | staging counter simplified |
| 6   | parameter_calculator, seed 2 | 163.16 MHz | block-RAM output into the offset register                 | final |
| 7   | fill_unit            | 169.49/167.03 MHz | multiplier                                                  | final |

Run 1 used 15 multipliers instead of 13. Yosys scales a variable index
such as `x[18*layer +: 18]` with a `$mul` cell and maps it to a DSP, and
that cell sat on the result path:

```
logic     3.07   6.71  set_info..._MULT18X18D_P5.B1 -> P0
carry     ...          best_xhat ... CCU2C chain
routing   1.02  10.17  -> set_info.0.7_DO_1_LUT4_Z_2.D
```

Run 2 in the fitter compared a new set with the context's best set in the
same cycle as the update, through the two-way context mux:

```
clk-to-q  0.40   0.40  update_context_TRELLIS_FF_Q.Q
routing   1.13   2.57  -> update_four_..._CCU2C_COUT$CCU2_COMB1.B
carry                  37-bit compare chain, then the best-set enables
```

The best-track order is now one 41-bit key (three-layer flag, chi2, set
index) whose minimum is the best track, each context has its own
comparator, and the cut compare moved to the stage before.

Run 2 in the fill unit saturated with magnitude comparators, which yosys
builds as carry chains, and drove xhat from that logic straight into seven
operand registers:

```
clk-to-q  0.40   0.40  fill_numerator_TRELLIS_FF_Q_3.Q
carry     1.13   2.37  saturation compare
routing   1.52   5.21  -> xhat_LUT4_Z_C_LUT4_Z_1_D_LUT4_D_Z_LUT4_Z_1.C
routing   1.54   6.93  -> xhat_LUT4_Z_15_..._LUT4_Z.D
routing   0.12   7.79  -> operand_b[3]_TRELLIS_FF_Q_10.DI
```

Saturation now checks that every bit above bit 17 of the shifted value
equals the sign, and xhat is registered on the phase before the
correction products.

Run 5 followed the change to three fill-request buffers. The output
hand-off read the set count from LUT RAM and compared it with the done
count in the cycle that loads the result register:

```
clk-to-q  0.40   0.40  output_context_TRELLIS_FF_Q.Q
routing   1.23   1.63  -> context_set_count.0.0$DPRAM_COMB1.D
routing   1.24   4.22  -> output_load_LUT4_Z.C
routing   1.44   6.70  -> result_chi2_TRELLIS_FF_Q_22.LSR
```

## 3. Not done or not checked

Hold time is not reported by nextpnr for these runs. The multipliers use
no internal register of the MULT18X18D, since yosys does not pack
registers into ECP5 DSPs. If the placed cluster needs more margin, the
next step is a wrapper that instantiates MULT18X18D with its input and
output registers, which the 251 MHz of a single registered multiplier in
a trial placement suggests. Placement near the multiplier columns was not
constrained; the placer found it unaided in every run.

## 4. Whole cluster

The first placement of the whole cluster estimated 51.27 MHz (seed 1) and
40.46 MHz (seed 2) after placement, and routing still had about 36,500
overused wires after 44 minutes, when it was stopped. The cluster glue
then closed three round trips across the die in one cycle each: the fill
arbiter took the fitters' request valids, chose a grant, drove it back as
ready into each fitter's 280-bit request buffers and selected a 290-bit
request into both fill units; the collector took the parameter units'
ready, decided a take and drove it back into the fitter's result load;
and the dealer drove a fitter's ready straight to the input port.

In run 2 every hand-off between units is registered. The fill grant is
chosen one cycle ahead from registered state and acknowledged one cycle
after the unit takes the request, and a fitter is masked for the two
cycles in which its request still looks valid. The collector takes a
result into a register and acknowledges it a cycle later, which is safe
because the rotation has moved to the next fitter. The dealer uses a
one-cycle-old copy of each fitter's ready, since that ready falls only
after the dealer's own last row into that fitter. The input row, the
constant broadcast and the cut are registered once before they fan out.
Throughput in the testbench stayed within 1 % (11.99 instead of 11.87
cycles a slot with every set filled).

Run 2 estimated 67.29 MHz (seed 1) and 75.73 MHz (seed 2) after placement,
and routing again did not converge (about 69,000 and 50,000 overused wires
after 35 minutes, stopped). Out of context nextpnr promotes no clock to a
global network (DCCA 0/56), so the 28,830 clock sinks of the cluster are
routed on general wires, against about 4,400 in one fitter. A DCCA placed
in front of the clock did not help: router1 stopped on an assertion and
router2 could not reach the buffer's edge site. The placement estimate
gives no path, so the remaining cause of the low estimate is not known
from these runs.

The cluster is therefore also placed in the normal flow inside a few-pin
harness, which now lives in the flow as `tb/fit/fit_cluster_harness.v` and
`flow/fit_harness.sh` (`make fit-harness`).
Every cluster input comes from a register of a serial chain, and every
output is folded into a pipelined XOR signature, so the harness adds no
path longer than the cluster's own and the clock is promoted to a global.

Harness run 1 still estimated 72.43 MHz (seed 1) and 66.46 MHz (seed 2)
after placement with a global clock, 68.98 MHz with the heap placer, and
neither router1 nor router2 converged (router2 stalled near 7,000 overused
wires). The placed netlist showed the cause. Every fitter was spread over
the whole die, and its 13 multipliers over two or three of the three
multiplier rows:

| Unit      | Cells | Centroid (x, y) | x range | y range | Multiplier rows |
|-----------|-------|-----------------|---------|---------|-----------------|
| fitter[0] | 6,455 | (50.6, 36.2)    | 2-123   | 10-77   | 10, 34          |
| fitter[1] | 6,445 | (45.3, 40.2)    | 2-124   | 10-78   | 10, 34, 58      |
| fitter[2] | 6,454 | (51.6, 46.6)    | 2-124   | 9-79    | 10, 58          |
| fill0     | 6,003 | (96.1, 53.9)    | 12-123  | 14-77   | 58              |

The fix is a floorplan (`runs/ooc-fit/floorplan.py`, a pre-place script).
The device has three rows of 52 MULT18X18D at y = 10, 34 and 58. Each
fitter gets one half-row band, the two fill units share the right half of
the middle band, and each parameter calculator shares a band with a
fitter.

## 5. Narrow hand-offs

The whole design placed at about 71 % of the LUTs and then did not route,
with router2 stalled near 46,000 overused wires. In its congestion map the
cluster's worst nets were the collector's and the fill arbiter's select
nets (234 to 333 overused wires each), the fill units' ready, the selected
fill request and the load enables of the fitters' 290-bit request buffers.
The longest nets after placement were the same enables (fanout 290, 7.4
to 9.1 ns), the frame step of a fill unit (fanout 1,459, 7.9 ns) and the
fit reset (fanout 4,113, 8.25 ns).

Every wide hand-off now moves in beats behind a one-hot, registered grant,
and every wide register is loaded from a registered enable. The changes
are listed in the following table.

| Hand-off               | Committed design                                                   | Now |
|------------------------|--------------------------------------------------------------------|-----|
| Fill request           | five 290-bit requests selected by a binary grant into both units, ready back to the fitters | one-hot grant per fitter and unit, three 120-bit beats, ORed and registered once per unit |
| Fitter request buffers | three 288-bit register stages moved by combinational enables       | four request slots in LUT RAM, written row by row, moved by pointers only |
| Result                 | five 340-bit results selected by a binary index, acknowledged back | one-hot grant, four 85-bit beats, ORed, registered and shifted into the held register |
| Wide enables           | x operand load (217), fill frame step (1,459), parameter row load   | registered, in kept copies of 70 to 280 loads |
| Reset                  | one net to every flip-flop of the cluster                          | twelve kept reset registers, one per unit |
| Fill-unit constants    | beat decode and words taken from the broadcast                     | registered in the unit first |
| Parameter units        | ready and valid used in the cycle they change                      | one-cycle-old views |

A fill request now enters its unit five cycles after the grant instead of
one, and a result reaches the held register eight cycles after the take.
The fitter counts a request as gone when it is granted, so the extra
latency does not cost throughput. The fit testbench, with every case
passing, gives the following cycles from the first row to the last result
without stalls. The model cases take 8 to 13 cycles longer for every
point at which the stimulus waits for results (54 cycles in top_events,
which waits 17 times), which is the added latency.

| Case            | Committed     | Now           | Change  |
|-----------------|---------------|---------------|---------|
| directed-fill   | 5,071 (11.99) | 5,036 (11.91) | -0.7 %  |
| directed-random | 4,334 (10.25) | 4,352 (10.29) | +0.4 %  |
| directed-rate   | 4,717 (11.15) | 4,726 (11.17) | +0.2 %  |

The placement runs used seed 1 and the static placer. The harness runs
were placed without the floorplan at 133 MHz, since with
`runs/ooc-fit/floorplan.py` both the committed and the new cluster stayed
in strict legalisation for 25 minutes and were stopped. The first version
kept the request buffers in flip-flops and loaded them by shifting. It
raised the harness estimate, but in the whole design it added 2,866
flip-flops and 1,583 LUTs, and the half-perimeter wire length after
legalisation grew from 0.81 to 1.15 million. The request slots were then
moved to LUT RAM. The estimates after placement are given in the
following table.

| Run                               | fit (MHz) | acc (MHz) | sdram (MHz) | rx_a (MHz) | rx_b (MHz) | TRELLIS_COMB    | TRELLIS_FF      |
|-----------------------------------|-----------|-----------|-------------|------------|------------|-----------------|-----------------|
| harness, committed                | 72.43     |           |             |            |            | 20,660          | 29,249          |
| harness, request buffers in FFs   | 88.76     |           |             |            |            | 22,229          | 32,071          |
| harness, request slots in LUT RAM | 83.70     |           |             |            |            | 22,728          | 28,095          |
| whole design, committed           | 54.34     | 64.34     | 77.58       | 112.17     | 131.15     | 59,888 (71 %)   | 55,395 (66 %)   |
| whole design, request buffers in FFs | 51.24  | 62.39     | 93.66       | 152.88     | 64.33      | 61,471 (73 %)   | 58,261 (69 %)   |
| whole design, request slots in LUT RAM | 57.85 | 53.63   | 86.98       | 97.33      | 127.10     | 61,937 (74 %)   | 54,285 (65 %)   |
| whole design, final               | 62.32     | 73.35     | 76.65       | 107.74     | 109.94     | 61,942 (74 %)   | 54,435 (65 %)   |

The cluster in its harness now routes. With the request slots in LUT RAM
router1 finished in 36 minutes at 118.60 MHz, where the committed cluster
had not converged with either router. Its worst path is a multiplier of a
fitter whose product register was placed 40 columns away:

```
clk-to-q  0.40   0.40  fitter[0].engine.s_operand_TRELLIS_FF_Q_91.Q
routing   1.66   2.05  -> ..._MULT18X18D_P9.A8
logic     3.07   5.12  MULT18X18D A8 -> P17
routing   3.32   8.43  -> fitter[0].engine.product[1]_TRELLIS_FF_Q_5.M
```

In the whole design the request slots in LUT RAM took the flip-flops
below the committed count, while the LUTs rose by about 2,000, most of
them in the fitters, whose result register now also shifts, and in the
LUT RAM of the request slots. The long-net listing
of that placement showed that synthesis had merged the constant-column
registers of the two fill units into one set, which again spanned both
units (fanout 22, 7.6 to 8.6 ns). Those registers are now kept apart, and
the frame step of a fill unit (fanout 195, 8.1 ns) has two more copies.
With these the fit estimate of the whole design is 62.32 MHz against
54.34 MHz for the committed design, still far from 100 MHz, and the
cluster takes 960 fewer flip-flops and 2,054 more LUTs than before.

```
Info: Max frequency for clock                 '$glbnet$fit_clock': 62.32 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                 '$glbnet$acc_clock': 73.35 MHz (FAIL at 75.00 MHz)
Info: Max frequency for clock          '$glbnet$sdram_core_clock': 76.65 MHz (FAIL at 100.00 MHz)
Info:          TRELLIS_COMB:   61942/  83640    74%
```

The following was not done or not checked. The whole design was not
routed. A router1 run of the version with the request slots in LUT RAM
was stopped after 25 minutes of routing with 230,577 overused wires at
iteration 165,000, close to the committed design's 226,853 at iteration
161,000, so it shows no gain yet. Placement without routing reports no
path, so the path that sets each estimate is not known. Every figure comes from one seed, and the
estimates of untouched domains moved by up to a factor of two between
runs (rx_b 131.15 and 64.33 MHz, tx 160.80 and 107.24 MHz), so a
difference of a few MHz says little. The routed harness run used the
version before the last two changes, which only keep registers apart and
add two enable copies. The unit figures of sections 1 and 2 predate this change and were
not rerun. The constant broadcast still leaves one register per bit for
nine units, and its nets were the longest of the cluster in the harness
(6.6 to 7.4 ns). The config_copy handshake enable in `rtl/top` (fanout
209, 9.9 ns) is outside the cluster and unchanged.

## 6. Buses registered at both ends

The routed whole design of netlist G still had the cluster's buses among
its most congested nets (the broadcast 4.7 % of all overuse, the result
beats and held register 2.8 %, then the fill products and returns). Every
bus between units is therefore now registered at its source and again at
each consumer, with the consumer copies marked `(* keep *)` so that yosys
does not merge them. No combinational path runs from one unit into
another. The registers that were added are listed in the following table.

| Bus                         | Source register                  | Consumer copies                                              |
|-----------------------------|----------------------------------|--------------------------------------------------------------|
| Constant broadcast and cut  | input register                   | one per band of units (3), then one per fitter and parameter calculator; the fill units register the band copy themselves |
| Rows                        | dealer row register              | one per fitter                                               |
| Fitter ready                | one per fitter                   | dealer view                                                  |
| Fill grants                 | arbiter grant                    | one per fitter                                               |
| Fill request count          | fitter `waiting` (new port `fill_waiting`) | arbiter view                                       |
| Fill request beats          | fitter beat register             | all five beats copied at each fill unit, then ORed and registered |
| Fill returns                | fill unit return register        | one per fitter, valid decoded by source                      |
| Result grant                | collector grant                  | one per fitter                                               |
| Result valid                | one per fitter                   | collector view                                               |
| Result beats                | fitter beat register             | all five copied at the collector, then ORed and registered   |
| Parameter jobs              | held register                    | one per parameter calculator                                 |
| Parameter results and ready | calculator queue                 | collector copy; the acknowledge is registered                |

The cycle alignments change as given in the following table. Each is
checked by the fit testbench, which compares every result with the model
and counts a hazard for a fill request off its unit's accept phase, a
grant to a fitter without a waiting request, two senders on one bus, a
result beat into a full held register and a parameter hand-off without
ready or valid.

| Alignment                                   | Before              | After               |
|---------------------------------------------|---------------------|---------------------|
| Grant to the fill unit's request_valid      | 5 cycles            | 7 cycles            |
| Arbiter phase that chooses unit 0, unit 1   | 0, 2                | 1, 0                |
| Beat selects after the grant                | 2 to 4 cycles       | 4 to 6 cycles       |
| Fitter left out after a choice              | 1 cycle, then its own request valid | 3 cycles, then its waiting count two cycles old |
| Take to whole result in the held register   | 8 cycles            | 10 cycles           |
| Age of the ready and valid views            | 1 cycle             | 2 to 3 cycles       |
| Pops of one parameter calculator            | any cycle           | at least 3 cycles apart |

The arbiter no longer reads the fitters' request valids, which fall while
a fitter sends and would be three cycles stale. It reads the registered
count of waiting requests instead, and a fitter is left out for the three
cycles after a choice, which covers both the count's age and the three
beats that must leave before a fitter can take its next grant. With the
stale valid instead of the count, directed-fill took 14.60 cycles a slot.

The fit testbench (`tb/fit/run.sh`) passes every case with stalls of 0
and 30 % and with a reset in mid-traffic. Cycles from the first row to the
last result without stalls are given in the following table. The model
cases take 6 to 11 cycles longer for every point at which the stimulus
waits for results (51 cycles in top_events), which is the added latency.

| Case            | Before (54be312) | After (1791f39) | Change  |
|-----------------|------------------|-----------------|---------|
| directed-fill   | 5,036 (11.91)    | 5,085 (12.02)   | +1.0 %  |
| directed-random | 4,352 (10.29)    | 4,495 (10.63)   | +3.3 %  |
| directed-rate   | 4,726 (11.17)    | 4,733 (11.19)   | +0.1 %  |
| top_events      | 1,002            | 1,053           | +5.1 %  |

The harness was synthesized with `runs/ooc-fit/harness.sh` and the cell
counts of nextpnr's packing are given in the following table.

| Netlist          | TRELLIS_COMB | TRELLIS_FF | LUT4  | DP16KD | MULT18X18D |
|------------------|--------------|------------|-------|--------|------------|
| before (54be312) | 17,593       | 18,829     | 9,921 | 108    | 89         |
| after (1791f39)  | 17,641       | 25,380     | 9,969 | 108    | 89         |

The harness of 1791f39 was placed with timing weights and routed with
router1 at 133 MHz, without the floorplan, which had kept the placement of
54be312 in strict legalisation for more than 15 minutes before it was
stopped. The placement estimates were 102.87 MHz (seed 1) and 98.69 MHz
(seed 2), against 83.70 MHz for the estimate of the run that later routed
at 118.60 MHz. Routing was still under way when this record was written:

```
seed 1  Info:     294000 |   120329     171337 |  627   372 |      7172|      19.87    3547.83|
seed 2  Info:     125000 |    44072      80176 |  286   657 |     54729|       7.23    1704.21|
```

Seed 2 was stopped after 28 minutes of routing to free a core for the
top-level tests.
No routed figure of the new cluster exists yet, so whether it meets
133 MHz, and which paths limit it, is not known. The harness of 54be312
was not routed either. The planted faults below were run on directed-fill with 30 % stalls and
then removed.

| Planted fault                                 | Result                                                        |
|-----------------------------------------------|---------------------------------------------------------------|
| unit 0 chosen on arbiter phase 0              | 3,200 requests off the accept phase, 3,200 grants without a waiting request, FAIL |
| fitter left out for one cycle after a choice  | 116,943 grants without a waiting request, full request buffers, mismatches, FAIL |
| parameter calculator popped again two cycles after its last pop | PASS on directed-fill and directed-random, because no case backs up three tracks in the entry queue; this guard is not covered |

## 7. Rerunning

From the repository root, `runs/ooc-fit/ooc.sh TOP 1 2` synthesizes TOP
from `rtl/fit/` and places it on seeds 1 and 2 side by side, with products
in `build/fit/ooc/TOP/`. `make fit-harness` places the cluster
in its harness on seeds 1 and 2 with `flow/fit_harness.sh`, with products in
`build/fit-harness/`. The runs recorded here used the earlier copy of that
script in this folder.
`runs/ooc-fit/critical_path.py REPORT.json`
prints the worst path of one report with its carry chains folded into one
line.

## 8. Fill arbiter

In the routed whole design of 08165e2 the fill arbiter's grants failed the
fit clock on seeds 3 and 4, worst 11.70 ns on seed 4 (grant1, 8 register
inputs), with grant_index at 10.72 ns. The rotating choice ran from the
waiting view through the recent-grant mask, a modulo candidate loop over
the pointer and the one-hot decode into the grants.

The arbiter now registers each fitter's waiting flag with the grants of
the two cycles before already masked, and it keeps the turn as a
thermometer of the fitters after the last choice. Each grant is the
fitter that waits with no waiting fitter before it in turn, and the grant
of the cycle before is masked at the new grant. That fitter was the last
choice and comes last in turn, so the mask drops a grant only when that
fitter alone waits. The units' request sources are encoded from the grant
registers, so grant_index is gone.

The LUT levels were taken from fit_cluster synthesized with
`synth_ecp5 -nowidelut`, with the fitter, fill unit and parameter
calculator read as black boxes. The grant figures are those of `ltp -noff`
over the logic cone of the grant registers with the flip-flops removed,
and the others were counted on the same netlist by a script that was not
committed. They are given in the following table.

| Registers                              | Before (691fbfd) | After (f608291) |
|----------------------------------------|------------------|-----------------|
| grant0, grant1                         | 8                | 5               |
| turn (fill_pointer, after_last)        | 8                | 4               |
| grant_index                            | 7                | removed         |
| request source, stage 0                | 0                | 1               |
| waiting view (from the fitter's count) | 0                | 1               |

The black-boxed cluster has 1,170 LUT4 and 7,195 flip-flops before and
1,131 LUT4 and 7,188 flip-flops after (yosys `stat`). No out-of-context
place and route of the cluster was run.

Grants, request lines and, after a grant, request sources are the same in
every cycle as before. Both arbiters were cut out of the two versions of
`rtl/fit/fit_cluster.v`, and a yosys `sat -tempinduct` miter proved them
equal from reset at induction length 26. The same pair ran 2,000,000
random cycles with a reset every 250,000 cycles and 1,083,915 grants
without a difference. With the mask of the cycle before left out, the
proof failed at step 5 and the random run gave 7,420 differences. The
harness was not committed. The fit testbench passes all 57 runs, and each
of them reports the same cycles, fills and stalls with both arbiters.

## 9. Harness on 6b733e4

`runs/ooc-fit/harness.sh 1 2` ran on a clean clone of 6b733e4, the commit
whose whole design meets the fit clock on every seed, beside other place
and route runs. The harness packs to 9,995 LUT4, 25,373 flip-flops, 108
DP16KD and 89 MULT18X18D, and was placed without the floorplan at 133 MHz.

| Seed | Placement | Routing | Fmax (MHz) | Target |
|---|---|---|---|---|
| 1 | 191 s | 2,830 s | 112.92 | 133 |
| 2 | 138 s | 4,981 s | 102.90 | 133 |

Both worst paths start at a fitter block RAM whose output has no register,
4.26 ns from clock to output. On seed 1 it runs from set_info through the
track context into the result word (8.86 ns, 3 LUT levels). On seed 2 it
runs from s_store straight into a row multiplier placed 60 columns away
(5.41 ns of routing), because the harness has no floorplan and the
fitter's block RAMs and multipliers were placed apart. In the whole design
the floorplan keeps each fitter's block RAMs and multipliers in adjacent
rows, and these paths are not among the fit inputs within 1 ns of the
period. The block RAM output registers (OUTREG) would take the 4.26 ns
off these paths at one more cycle of read latency, which the fitter's
schedule would have to absorb. That was not tried.
