# Out-of-context timing of the accumulator on grade 7

## 1. Setup

The accumulator engine and the four-engine cluster were synthesized alone and placed and
routed out of context on the LFE5U-85F-7BG381 at 100 MHz, the 75 MHz acc clock plus a third,
on seeds 1 and 2. One unit was run at a time, so no more than two nextpnr processes ran.

```sh
OOC_UNITS=accumulator_cluster OOC_SEEDS="1 2" flow/ooc_units.sh build/ooc
OOC_UNITS=accumulator_engine  OOC_SEEDS="1 2" flow/ooc_units.sh build/ooc
```

Tools: Yosys 0.69 (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--speed 7`). The
submodule counts of section 4 come from `synth_ecp5 -noflatten` on the engine.

## 2. Results

The achieved frequency of each commit is given in the following table. Logic cells are
nextpnr's TRELLIS_COMB count, which includes both halves of every CCU2C and the cells used
as distributed RAM. At cd56752 the RTL of the accumulator is that of the grade-8 release.

| Commit  | Unit    | Seed 1 (MHz) | Seed 2 (MHz) | Logic cells | Worst path |
|---------|---------|-------------:|-------------:|------------:|------------|
| cd56752 | engine  | 105.08       | 106.38       | 4,930       | duplicate compare into the set registers; search empty flag through the carry chain |
| cd56752 | cluster | 97.46        | 94.73        | 19,953      | 32-bit priority encoder into the finder unit; duplicate compare into the set count |
| 9af554b | engine  | 113.44       | 111.38       | 5,084       | |
| 9af554b | cluster | 104.53       | 102.65       | 20,606      | step set compare into the duplicate register; finder start into the unit enable |
| (a)     | cluster | 85.33        | 98.88        | 20,502      | finder start with 3.54 and 2.71 ns routes; bin store read into the candidate lists |
| e87cb0c | engine  | 106.28       | 118.67       | 4,985       | |
| e87cb0c | cluster | 102.02       | 115.81       | 20,510      | flag summary into the first-unit encoder, 9 LUT levels; search encoder |
| 3723f1d | engine  | 129.43       | 127.68       | 5,020       | bin store read into the lists, 7.73 ns; scan read into the flag register, 7.83 ns |
| 3723f1d | cluster | 111.73       | 101.05       | 20,319      | frame commit, 8.95 ns; finder end into the cell queue, 9.90 ns with 8.40 ns of routing |
| 34ff70f | engine  | 118.55       | 125.61       | 5,031       | bin store read into the lists, 8.44 and 7.96 ns |
| 34ff70f | cluster | 111.67       | 115.38       | 20,337      | bin store read into the lists, 8.96 ns; vote phase into the frame commit, 8.67 ns |

(a) is 9af554b with the duplicate compare registered per set slot, the first half of
e87cb0c, and was not committed alone. Hold passes on every run. The engine netlist of
abec312, which changes a comment, is identical to that of 3723f1d.

## 3. Causes and fixes

Every failing path at cd56752 lay in the extraction, with 10 or 11 LUT levels and about
three quarters of the delay in routing. The count of stored sets fed a compare of the new
set against eight stored sets of 20 bits, which enabled the set registers:

```
clk-to-q  0.46   0.46  engine[0].accumulator.extract.count
routing   1.03   1.49  engine[0].accumulator.result_count[2]
  (nine more LUT levels)
routing   1.15  10.56  ... extract.stored[0].set (CE)          94.73 MHz
```

The duplicate test is now made one cycle early: each stored set is compared with the step
set that becomes the next emitted set, into one register a slot, and the set stored in that
cycle is compared with the emitted set instead, so only an 8-input OR is left in front of
the set count. The priority encoders of the finder and the search were chains, which Yosys
mapped to 9 to 11 levels. They are trees now, with the index inside each 4- or 8-bit group
found beside the group's presence, and the search's empty flags use an at-most-one-bit tree
instead of the carry chain of the remaining candidates. The finder's `seed_available` is
registered from the next state of `flag_full`, and the bin store compares each of its three
buffers with the cell column before a one-hot buffer select. Two simulation checks stop the
testbench if the registered `seed_available` ever differs from the select it replaces or if
the finder stop differs from its sequence compare. The first fired when the clear term was
left out of the next state of `flag_full`.

The vote's read-modify-write with the asynchronous LUT RAM read was never the worst path.
Its write data reaches the bank 8.18 and 8.44 ns after the clock at cd56752, and 7.73 and
8.21 ns at 34ff70f (cluster, seeds 1 and 2, from the detailed net timings), against the
10 ns period, so the bank read was not registered and no vote is forwarded. The accumulator
keeps one vote a cycle.

Both seed stores of the engine (two DP16KD each) fed logic straight from the block RAM's
read register. At 34ff70f each has a plain output register, `store_word` in the
vote and `staged_word` in the fit slot output. The vote issues its reads one phase earlier,
so every row arrives on its old phase, and the fit slot output gets a pending stage, which
adds one acc cycle to a seed's path through the engine (98 instead of 97 cycles from the
last row of the first seed of the eight-sets case to its first fit row).

No other cycle count changed. Every case of `tb/accumulator/run.sh` gives the same rows and the
same stage figures as at cd56752, and the step-cap case still takes 38.44 cycles a slot on
one engine. The testbench now fails above that figure, and it did fail (39.16 cycles a slot)
with the finder's restart delayed by one cycle. The same-cell testbench has a third seed that
votes every cell again 1, 2 and 3 cycles after its previous vote in every row, and a bin-gap
stress case does the same against the model. Both failed with a bank that forwards only the
write of the cycle before (64 bank mask errors, and 64 row mismatches).

At 34ff70f `make lint bench-accumulator` passes, and `make top-smoke top-stalls top-errors
top-resets top-phase` passes with 10, 11, 21, 90 and 30 checks.

## 4. Size

The per-unit counts before and after are given in the following table (Yosys, flat).

| Unit    | Commit  | LUT4   | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | Logic cells |
|---------|---------|-------:|------:|----------------:|-----------:|------------:|
| engine  | cd56752 | 3,130  | 413   | 144             | 3,351      | 4,930       |
| engine  | 3723f1d | 3,220  | 413   | 144             | 3,372      | 5,020       |
| engine  | 34ff70f | 3,231  | 413   | 144             | 3,583      | 5,031       |
| cluster | cd56752 | 12,759 | 1,652 | 576             | 13,082     | 19,953      |
| cluster | 3723f1d | 13,125 | 1,652 | 576             | 13,166     | 20,319      |
| cluster | 34ff70f | 13,143 | 1,652 | 576             | 14,010     | 20,337      |

The engine grew by 101 logic cells, mostly the slot compares of the duplicate test and the
three buffer compares of the bin store, and by 232 flip-flops, of which the two store output
registers and the pending stage take 211. The submodules were counted with their hierarchy
kept, as given in the next table.

| Submodule                            | LUT4 at cd56752 | LUT4 at 34ff70f | Other at 34ff70f                 |
|--------------------------------------|----------------:|----------------:|----------------------------------|
| vote                                 | 1,614           | 1,681           | 335 CCU2C, 128 DPR16X4, 2,122 FF |
| extraction                           | 1,217           | 1,228           | 78 CCU2C, 16 DPR16X4, 730 FF     |
| engine control and fit slot output   | 299             | 304             | 731 FF                           |

Parts of the vote of cd56752 were removed one at a time in trial syntheses of the vote alone
to size them: the last two rotation levels of the bin store lanes take 160 LUT4, the scan and
clear multiplexers of the 32 banks 128, and the read select over the three bin buffers 115
more than a plain 3-input function of the same bits.

The engine stays about 57 % over the 3,200 LUTs of the customer's estimate. The excess is
the structure that the vote needs to keep one vote a cycle with no stall: 144 distributed
RAMs (about 950 cells), 16 row adders of 39 bits (320 CCU2C), the rotation of the row
results into candidate lanes and the three bin buffers, which let the extraction of one seed
overlap the vote of the next two. No logic was found that no function needs. Two changes were
considered and not made, because their arithmetic shows no saving: a layer field kept in lane
registers leaves a 5-bit word, which still takes two RAMs a lane, and a slope looked up by
layer in every row takes a 34-bit multiplexer a row in place of 34 flip-flops.

## 5. Not done or not checked

The engine and the cluster were not placed in the whole design on grade 7 here. The cluster
reached between 101.05 and 115.81 MHz on the last three commits, and the low figures come
from paths with 75 to 85 % of their delay in routing, so a placement of the four engines
without the floorplan regions of the whole design stays close to the target.
Single seeds of the step-cap and bin-gap cases take up to 40 and 41 cycles from one end of
extraction to the next, as at cd56752, and only the mean of 38.44 cycles a slot is checked.
The size goal of 3,200 LUTs an engine is not met.
