# Out-of-context timing of the register file, block builder and accumulator engine

The release run of fe7f788 left four families of these units at or over
their period (runs/release-1.0). The first stage of the register file's
read multiplexer read configuration registers that the placer had put
beside their loads across the die (10.07 to 10.25 ns on every seed). The
enables of the configuration registers came from the bus decode through
the same fanout (9.43 to 9.54 ns). The block builder loaded its 504 row
bits on `close`, one LUT level behind the staging output, through LSR
with a fanout of about 500 (8.60 ns against 8.33 ns on rx_a, seed 2). The
extractor's worst acc path on seed 1 ran from `flag_release`, placed
beside its load in the engine at x 122, through the finder's start and
unit enables to x 38, five LUT levels and 11.4 ns of routing.

## 1. Changes

b5a6403 lets the builder's rows follow the staged record while the block
is empty, each 72-bit row enabled by its own kept copy of the empty flag,
so the last load is that of the closing entry and nothing waits on
`close`. 5595a22 keeps the extractor's stop and start hold-off as
registers of their own, loaded one cycle early with the same values, so
the finder no longer reads `flag_release` and `seed_taken`. 78c04b9
registers the write strobe (one register per address) and the write data,
and holds every configuration register in two kept copies, one for the
units and one for the read multiplexer. A configuration write takes effect
one fit cycle later, and the read latency is unchanged (register
specification, section 2.2).

## 2. Results

Every unit was run with `OOC_UNITS` set through `flow/ooc_units.sh`, one
seed at a time, before on c6081e1 and after on 78c04b9. LUTs are
nextpnr's TRELLIS_COMB count. The levels are those of `flow/lut_depth.py`
on the synthesized netlist for the endpoints named. The figures are given
in the following table.

| Unit               | Target (MHz) | Commit  | LUTs  | Seed 1 (MHz) | Seed 2 (MHz) | Levels of the named endpoints          |
|--------------------|--------------|---------|-------|--------------|--------------|----------------------------------------|
| register_file      | 133          | c6081e1 | 1,322 | 230.20       | 220.56       | configuration CE 4, threshold_word 4   |
| register_file      | 133          | 78c04b9 | 1,310 | 221.43       | 209.78       | configuration CE and D 0, threshold_word 4 |
| link_block_builder | 160          | c6081e1 | 653   | 248.32       | 254.07       | block_rows CE 3, LSR 3                 |
| link_block_builder | 160          | 78c04b9 | 670   | 271.96       | 245.64       | block_rows CE 0, LSR 1                 |
| accumulator_engine | 100          | c6081e1 | 4,922 | 121.27       | 124.83       | not measured                           |
| accumulator_engine | 100          | 78c04b9 | 4,930 | 114.61       | 128.83       | not measured                           |

Every run meets its target. The worst path of the register file is in
the counter bank's adders on both commits, and that of the builder ends at
`row_data`, so neither figure moves with these changes beyond placement
noise. The worst paths of the accumulator engine on both commits are in
the extractor's set emission (the duplicate compare of the stored sets
into their enables, 10 levels) and its combination search (7 levels),
which these changes do not touch:

```
c6081e1 seed 1  emit_set -> duplicate compare -> count -> stored[1].set CE   10 levels
78c04b9 seed 1  result_sets[31] -> duplicate compare -> stored set CE        10 levels
```

The link receiver cannot be placed out of context, so it was placed on
the port A pins with `tb/link/par.sh receiver 2` (runs/ooc-receiver), on
seed 2 only. It meets 160 MHz on both commits, 175.81 MHz with 3,480
TRELLIS_COMB on c6081e1 and 164.93 MHz with 3,503 on 78c04b9. The worst
port_clock path of c6081e1 runs through the port buffer's flush request
into `write_ready_q` (10 levels), and that of 78c04b9 from the staging
write enable into the record check's `last_closed` (7 levels). Neither
passes through the builder.

## 3. Not run

`flow/lut_depth.py` has no level rule for DP16KD and MULT18X18D, so the
engine has no level figures. The receiver was placed on seed 2 alone.
Only a place and route of the whole design shows whether the release
paths are gone.
