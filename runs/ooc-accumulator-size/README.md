# Size of the accumulator engine

## 1. Setup

The engine was synthesized once with its hierarchy kept, to count each submodule, and once
flat with `flow/synth.tcl`, which is what `flow/ooc.sh` places. The hierarchical count is
that of Yosys after mapping, without flattening:

```sh
yosys -p 'read_verilog -defer rtl/accumulator/accumulator_lutram.v ... accumulator_engine.v;
          synth_ecp5 -top accumulator_engine -nowidelut -noflatten; stat'
TOP=accumulator_engine FILE_LIST=rtl/accumulator/accumulator.f \
    JSON=build/v5/engine.json yosys -q -c flow/synth.tcl
sh flow/ooc.sh build/v5/engine.json 100 1 build/v5/seed1 &
sh flow/ooc.sh build/v5/engine.json 100 2 build/v5/seed2 &
```

The cluster runs use `TOP=accumulator_cluster` in the same commands. The logic cells of the
cluster at 54be312 were counted with `nextpnr-ecp5 --pack-only` and the cluster was not placed
at that commit. Tools: Yosys 0.69, nextpnr-ecp5 0.11.1.

## 2. Where the cells were

The engine at 54be312 packed to 5,471 logic cells against a quarter of the customer's
12,800 LUTs. The submodules are given in the following table. The distributed RAM primitives
are counted with the submodule that holds them, and each packs to about 6.6 logic cells.

| Submodule       | LUT4  | CCU2C | TRELLIS_DPR16X4 | Flip-flops | Other       |
|-----------------|------:|------:|----------------:|-----------:|-------------|
| vote            | 1,928 | 324   | 128             | 1,985      | 2 MULT18X18D |
| extraction      | 1,423 | 142   | 16              | 778        |             |
| seed stores     | 0     | 0     | 0               | 0          | 4 DP16KD    |
| engine control  | 307   | 0     | 0               | 593        |             |

Most of the vote is fixed by its structure: 32 bank rows of 16x4 and 96 bin store RAMs of
16x4 (about 850 cells), the 16 row adders of 39 bits (640 cells in carry chains), the
rotation of the row results into candidate lanes (about 320 LUT4) and the read multiplexer
over three bin buffers. The logic that no function needed was the following:

- a second priority encoder and carry chain per layer of the combination search, one for
  the list at a load and one for the remaining candidates at a step, although the two never
  work in the same cycle,
- the first unit, its presence and the remaining units precomputed for both flag buffers,
  although only the next buffer can start,
- two encoders and two carry chains in series in the cell finder,
- a one-hot layer mask stored in every row of the bin store, where the 2-bit layer and one
  present bit carry the same information,
- a range test that compared 21 bits for all ones or all zeros,
- a subtractor and a 3-way decoder in each of the 16 bin store lanes for the write address
  and enables.

## 3. Changes

The combination search feeds one encoder a layer with the list on a load and with the
remaining candidates on a step, and the finder feeds one encoder with the column in hand or
with the rows left. The first unit is kept for the flag buffer that starts next, and a start
is held for three cycles after the previous one while the select settles. A bin store word
is the column, the layer and a present bit (7 bits instead of 8). The reference angle is
lowered by 8 bins, so the range test of a row is a test for zero over 20 bits and the banks
and bin store are addressed with the column as it is. The write address and buffer enables
pass from each lane to the next through registers, since lane j runs one cycle behind lane
j - 1.

Two changes were made for timing alone. A set count of 8 is held in a register, and the
finder stop is dropped only when an end token was sent in the cycle before, instead of
comparing sequence numbers. A simulation check in the extraction stops the testbench if the
two forms of the stop ever differ, and it did stop on the step-cap case when the stop was
planted without that condition. The cluster's `seed_ready` now comes from a flip-flop.

## 4. Results

The submodules after the change (fa30d8e) are given in the following table.

| Submodule       | LUT4 before | LUT4 after | CCU2C before | CCU2C after | Flip-flops after |
|-----------------|------------:|-----------:|-------------:|------------:|-----------------:|
| vote            | 1,928       | 1,614      | 324          | 335         | 2,050            |
| extraction      | 1,423       | 1,226      | 142          | 78          | 710              |
| engine control  | 307         | 299        | 0            | 0           | 591              |

The RAM primitives are unchanged (144 TRELLIS_DPR16X4, 4 DP16KD). The out-of-context runs
are given in the next table, with nextpnr's logic cell count (TRELLIS_COMB).

| Unit    | Commit  | Seed | Target (MHz) | Achieved (MHz) | Logic cells |
|---------|---------|-----:|-------------:|---------------:|------------:|
| engine  | 54be312 | 1    | 100          | 124.56         | 5,471       |
| engine  | 54be312 | 2    | 100          | 105.64         | 5,471       |
| engine  | 6849fc5 | 1    | 100          | 122.46         | 5,067       |
| engine  | 6849fc5 | 2    | 100          | 130.43         | 5,067       |
| engine  | fa30d8e | 1    | 100          | 121.94         | 4,922       |
| engine  | fa30d8e | 2    | 100          | 124.25         | 4,922       |
| cluster | 54be312 | 1, 2 | 100          | 108.93, 109.10 | 22,145      |
| cluster | 6849fc5 | 1    | 100          | 112.69         | 20,498      |
| cluster | 6849fc5 | 2    | 100          | 92.06          | 20,498      |
| cluster | fa30d8e | 1    | 100          | 105.54         | 19,986      |
| cluster | fa30d8e | 2    | 100          | 110.23         | 19,986      |
| cluster | 8880651 | 1    | 100          | 117.65         | 19,955      |
| cluster | 8880651 | 2    | 100          | 111.16         | 19,955      |

The cluster figures of 54be312 are those of runs/ooc-accumulator (RTL of 6c6aeb1, which is
the same). At 6849fc5 seed 2 missed on the finder stop, whose sequence compare ran into the
start of the next seed and the load of the remaining units, with 8.7 ns of its 10.86 ns in
routing across one engine's extraction (cell names resolved to their nets in the netlist):

```
clk-to-q  0.40   0.40  engine[1]...extract.finder_active
routing   2.30   2.69  ...
routing   1.83   7.97  ... extract.send_end -> extract.start
setup     0.00  10.86  engine[1]...extract.remaining[10]    92.06 MHz
```

At fa30d8e the worst path of both cluster seeds is the duplicate compare of a new set
against the stored sets into the set registers, ten LUT levels from `emit_set`
(105.54 MHz on seed 1). The runs of 8880651, which only renames a wire in the vote, come
from `OOC_UNITS=accumulator_cluster flow/ooc_units.sh build/ooc`, where the cluster is now
listed. Their worst paths lie in the finder of the extraction, through a carry chain and
about ten LUT levels. Hold passes on every run. Every case of `tb/accumulator/run.sh`
gives the same cycle counts and stage figures as at 54be312.

## 5. Not done or not checked

The engine is still 4,922 logic cells against 3,200, and the cluster 19,955 against 12,800.
The remainder is the structure listed in section 2, and none of it was changed here. The
vote rows keep their 39-bit angle and 34-bit slope registers, so their share of the routing
demand in the whole design falls only with the smaller range test. The whole design was not
placed and routed with these changes, and the cluster at 54be312 was not placed again with
the current tools.
