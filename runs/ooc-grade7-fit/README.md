# Grade-7 timing of the fit cluster units

The fitter engine, the fill unit and the parameter calculator were timed
out of context on the LFE5U-85F-7BG381 with
`OOC_UNITS="fitter_engine fill_unit parameter_calculator" flow/ooc_units.sh`
at 133 MHz, the 100 MHz fit clock plus a third, on seeds 1 and 2. The whole
cluster was placed in its few-pin harness with `make fit-harness`
(`flow/fit_harness.sh`, 133 MHz, seeds 1 and 2, grade 7, no floorplan).
The starting point is the RTL of cd56752 (run from 7b4abec, which only
moves the harness into the flow), and the end point is 43b5f58.

## 1. Cause

On grade 7 a DP16KD takes 5.05 ns from clock to output without its output
register, so every block RAM output that fed logic failed. The worst paths
of the starting RTL were:

```
fitter_engine seed 1, 115.45 MHz
clk-to-q  5.05   5.05  set_info.0.2.DOB3
routing   1.50   6.54  -> track_LUT4_C_Z_LUT4_Z.B
logic     0.21   6.75
...                    3 LUT levels through the track context
setup     0.00   8.66  result_word_TRELLIS_FF_Q_79.DI

fill_unit seed 1, 121.20 MHz
clk-to-q  5.05   5.05  residual_delay.0.6.DOB6
routing   1.14   6.18  -> corrected[6] CCU2C chain
carry     1.95   8.13
setup     0.00   8.25  corrected[6]_TRELLIS_FF_Q_23.DI
```

The other failing inputs of the fitter were all behind the seed store
(gather_outer, gather_hits, the read lane and hit, the set count and the
seed store's own address) and the S rows into the row multipliers (up to
7.37 ns). The parameter calculator met 133 MHz, but its worst input was
also a block RAM output into a register (7.23 ns).

## 2. Fix

Every block RAM of the cluster whose output feeds logic is now read
through a fabric output register, and the multipliers keep their operand
and product registers in the MULT18X18D (`rtl/common/dsp_multiply.v`,
unchanged). The added cycles went into the control as follows.

| Unit                 | Block RAM        | How the cycle is taken up |
|----------------------|------------------|---------------------------|
| fitter_engine        | seed store       | gather rebuilt as address, RAM and output stages; set words kept in LUT RAM, first candidate read with its set word, so a set still takes six cycles |
| fitter_engine        | S rows, offsets  | stage tokens and the x load start one cycle later; a set may be pushed in the cycle that releases the one before |
| fitter_engine        | request beats    | beats read two cycles ahead (beat 0 while idle, beat 1 on the grant), no added latency |
| fitter_engine        | best set record  | completion flag delayed one cycle |
| fill_unit            | residual delay   | read on phase 0 and registered on phase 1, a cycle before use, no added latency |
| parameter_calculator | B and q rows     | tokens, row load and offsets one cycle later, one more idle step a job |

The compares that ended the next paths were split. The fitter compares a
key with the best key a cycle before it is applied, with a bypass for two
updates of one context in consecutive cycles, and compares the cut as a
result enters its holding register. Its residual is rounded into a
register ahead of the squarer (7.24 ns on seed 2 before). The fill unit
rounds and saturates its projection operands on phase 0, and the
parameter calculator shifts and saturates its row sums in two stages.

## 3. Results

The out-of-context figures are given in the following table. TRELLIS_COMB
is nextpnr's count, and LUT4, FF, DP16KD and MULT18X18D are those of yosys
`stat` after `flow/synth.tcl`.

| Unit                 | Commit  | Seed 1 (MHz) | Seed 2 (MHz) | TRELLIS_COMB | LUT4  | FF    | DP16KD | MULT18X18D |
|----------------------|---------|--------------|--------------|--------------|-------|-------|--------|------------|
| fitter_engine        | cd56752 | 115.45       | 118.76       | 1,994        | 992   | 2,408 | 16     | 13         |
| fitter_engine        | 43b5f58 | 153.26       | 153.82       | 2,276        | 1,072 | 3,068 | 16     | 13         |
| fill_unit            | cd56752 | 121.20       | 116.27       | 2,064        | 1,190 | 1,832 | 8      | 8          |
| fill_unit            | 43b5f58 | 144.15       | 149.63       | 2,064        | 1,190 | 2,215 | 8      | 8          |
| parameter_calculator | cd56752 | 138.37       | 142.05       | 1,122        | 786   | 1,282 | 6      | 4          |
| parameter_calculator | 43b5f58 | 154.92       | 155.96       | 1,155        | 819   | 1,539 | 6      | 4          |

The fill unit and parameter calculator figures of 43b5f58 were run on
49fb80a, whose sources of those two units are the same. The worst paths
of 43b5f58 are the fill unit's xhat (rounding carry chain and saturation
from the fill product, 6.94 ns on seed 1), the fitter's cut flag into the
update stage and the fabric output registers of the block RAMs (5.05 ns
clock to output plus 1.3 to 1.6 ns of routing).

The harness figures are given in the following table.

| Harness | Seed 1             | Seed 2             | LUT4   | FF     | CCU2C | DP16KD | MULT18X18D |
|---------|--------------------|--------------------|--------|--------|-------|--------|------------|
| cd56752 | 74.40 (placement)  | 75.31 (placement)  | 10,005 | 25,373 | 2,272 | 108    | 89         |
| 43b5f58 | 84.77 (placement)  | 85.24 (placement)  | 10,453 | 29,953 | 2,552 | 108    | 89         |

No harness run routed within the time available, so the table holds
nextpnr's estimates after placement, which give no path. Routing of
cd56752 was stopped after 63 minutes with 90,730 (seed 1) and 66,931
(seed 2) overused wires. Routing of 43b5f58 converged much faster but had
not finished when this record was written:

```
seed 1  Info:     257000 |    81029     173144 |  379   621 |       299|      88.15    2645.11|
seed 2  Info:      61000 |    26760      34239 |  348   652 |     99099|      44.76    2788.77|
```

All runs shared two cores. On grade 8 the estimate of the harness was
102.87 MHz for a run that routed at 112.92 MHz, so the estimate alone does
not show whether 133 MHz is met. Whether the harness meets 133 MHz on
grade 7, and which paths limit it, is therefore not known.

## 4. Cycles

The fit testbench (`make bench-fit`) passes every case on 43b5f58. Cycles
from the first row to the last result without stalls are given in the
following table, before on cd56752 and after on 43b5f58.

| Case            | Before        | After         | Change |
|-----------------|---------------|---------------|--------|
| directed-rate   | 4,733 (11.19) | 4,757 (11.25) | +0.5 % |
| directed-fill   | 5,085 (12.02) | 5,123 (12.11) | +0.7 % |

A set occupies its fitter for seven row cycles before and after, and a
seed for seven cycles a set, since the gather still takes six cycles a
set and runs ahead of the row issue. The fill unit keeps three cycles a
fill. The parameter calculator takes 20 cycles a job instead of 19, which
raises its load at 6 M tracks/s from 57 % to 60 %. With the beam-spot
coordinate the fitter needs eight row cycles a set (64 cycles for eight
sets, 77 % of the 83-cycle budget), and the gather's six cycles still fit.
The difference in the table is the longer path of the last seeds: the
fitter's is three cycles longer for a filled set and four for a
four-layer set, and the parameter calculator's two cycles longer. A first
version with a seven-cycle gather and the push held until the release
took 4,821 cycles on directed-rate (+1.9 %), which is why the set words
moved to LUT RAM.

## 5. Checks

`make lint bench-fit top-smoke top-stalls top-errors top-resets top-phase
-j2` ran on 43b5f58 and passed: lint clean, bench-fit 57 of 57 runs,
top-smoke 10, top-stalls 11, top-errors 21, top-resets 90 and top-phase 30
checks. The DSP model tests (`flow/tests/test_dsp_model.py`, 13 tests)
pass, and `rtl/common/dsp_multiply.v` and its model are unchanged. The best-key testbench
(`tb/fit/best_key_tb.sv`, added to `tb/fit/run.sh` in 6c25629) drives
100,000 random updates into the fitter's update stage, 28,353 of them
right behind an update of the same context, and compares the best key
with a running minimum every cycle. With the bypass removed it fails with
11,348 mismatches, while every fit case still passes, since no case makes
two results of one seed meet in consecutive cycles. `flow/fit_harness.sh`
stops with exit status 2 on SPEED_GRADE=9.

## 6. Not done or not checked

- The routed harness figure of either commit on either seed, see
  section 3. The floorplan of `runs/ooc-fit` was not tried.
- The before figures of the fit testbench exist for directed-rate and
  directed-fill only.
- The DP16KD's own output register is not used, since yosys does not map
  it. The fabric register after each block RAM leaves the 5.05 ns clock to
  output in the path, with 1.3 to 1.6 ns of routing to spare out of
  context. Instantiating DP16KD with REGMODE OUTREG would need the block
  RAM model of `tb/primitives` to support it.
- The logic grew beside the registers: per fitter 80 LUT4, 56 CCU2C (the
  bypass compare and the two cut compares) and 13 LUT RAM blocks (the set
  words), per parameter calculator 33 LUT4.
- The fill unit's xhat path (6.94 ns) is the tightest compare left in the
  cluster. It cannot take another cycle without a fourth frame.
- Hold time is not reported by nextpnr for these runs.

## 7. Second round on the routed harness

Seed 1 of the harness on 43b5f58 routed at 112.91 MHz (8.86 ns against
7.52 ns). Its worst path ran from a phase copy through the column address
select and a LUT RAM read into the fill unit's operand select, and then
4.62 ns of routing to the MULT18X18D, so 87 % of it was routing:

```
clk-to-q  0.46   0.46  cluster.fill1.phase_copy[0]
routing   1.46   1.92  -> column_address_read LUT4
logic     0.21   2.12
routing   1.08   3.21  -> column[6].memory DPRAM_COMB
logic     0.21   3.41
routing   0.56   3.97  -> shared_multiplier[6].multiplier.a LUT4
logic     0.21   4.18
routing   4.62   8.79  -> shared_multiplier[6] MULT18X18D A12
setup     0.06   8.86
```

Seed 2 of that run was still routing when this section was written
(68,969 overused wires after 7,572 s), so only seed 1 gives a list. Its
report (`--detailed-timing-report`) gives the arrival at every register
input. The inputs within 1.5 ns of the period (arrival of 6.02 ns or more)
fall into the groups of the following table, which gather 138 register
families by cause.

| Group                                    | Worst (ns) | Inputs | Families | Changed here     |
|------------------------------------------|------------|--------|----------|------------------|
| Fill unit operand into a multiplier      | 8.79       | 209    | 18       | yes              |
| Fill unit xhat and fill_t                | 8.20       | 51     | 3        | yes              |
| Fitter result word (data, reset, enable) | 7.92       | 1,848  | 15       | data and reset   |
| Fitter adder after a row product         | 7.53       | 179    | 8        | no               |
| Collector and cluster outputs            | 7.45       | 231    | 8        | track flag       |
| Block RAM output into its register       | 7.32       | 1,597  | 30       | no               |
| Parameter calculator                     | 7.26       | 62     | 6        | no               |
| Fill unit adders after a product         | 7.25       | 181    | 12       | no               |
| Block RAM inputs                         | 7.24       | 57     | 7        | no               |
| Fitter gather and control                | 7.20       | 60     | 26       | no               |
| Fill unit projection and column write    | 6.62       | 27     | 3        | projection       |
| Harness signature and reset              | 6.27       | 3      | 2        | no               |

The fill unit's lane multipliers now take both operands from fabric
registers loaded a cycle ahead, one pair a lane, with nothing between
those registers and the MULT18X18D inputs. The column words are read a
phase earlier for them: on phase 0 from the address of the request on the
bus for the projection, and on phase 2 from the stage address for the
correction. The projection operands are rounded and saturated straight
into the operand registers, which replaces the projection register. The
reciprocal has its own read address and register. fill_t is saturated
into a register before the fill multiplier, and xhat is taken in two
steps, the rounding subtraction into a register and then the shift and
saturation. The correction therefore starts two cycles later, and because
each lane multiplier serves the three product groups on fixed phases, the
loop was lengthened to a whole frame: the correction operands also take a
register, the residual ring holds eight frames and is read four ahead,
and the tag and valid stages are one frame longer. A fill still takes
three cycles, its latency goes from 20 to 23 cycles, and the results are
unchanged.

The fitter registers every field of its result that comes from the
output context or its key (descriptor, set count, inner coordinates,
track flag, set index, saturated chi-square, xhat and the four-layer
flag) in every cycle. Key and context are settled at least two cycles
before the result load, so the registered copies are those of the load
cycle, and only the best set's record is used in the cycle it arrives.
This removes the LUT RAM read of the inner coordinates and the track
gating from the result word's data and reset inputs. The collector keeps
the track flag of each queued entry in flip-flops beside the LUT RAM
queue, because the pop that enables the cluster outputs read it from the
LUT RAM.

Out of context, every unit still meets 133 MHz on both seeds, as the
following table shows (grade 7, `flow/ooc_units.sh`, LUT4 and FF from yosys
`stat` after `flow/synth.tcl`). The figures of 3455b32 were run on the
worktree of c6dce9c, whose unit sources are the same. The parameter
calculator is unchanged.

| Unit                 | Commit  | Seed 1 (MHz) | Seed 2 (MHz) | TRELLIS_COMB | LUT4  | FF    |
|----------------------|---------|--------------|--------------|--------------|-------|-------|
| fitter_engine        | 43b5f58 | 153.26       | 153.82       | 2,276        | 1,072 | 3,068 |
| fitter_engine        | 3455b32 | 153.96       | 155.40       | 2,277        | 1,073 | 3,335 |
| fill_unit            | 43b5f58 | 144.15       | 149.63       | 2,064        | 1,190 | 2,215 |
| fill_unit            | 3455b32 | 155.91       | 154.08       | 2,184        | 1,310 | 2,378 |
| parameter_calculator | 3455b32 | 154.92       | 155.96       | 1,155        | 819   | 1,539 |

The worst path of every unit is now a block RAM clock to output (5.05 ns)
and its routing into the fabric output register (fill unit 6.41 and
6.49 ns, residual ring into stage4_residuals; fitter 6.50 and 6.44 ns,
h and S stores). The fill unit's xhat path, 6.94 ns before, no longer
appears among them.

The harness (`make fit-harness`, pinned to two cores) gave the figures of
the following table.

| Harness | Seed 1             | Seed 2             | LUT4   | FF     | CCU2C | DP16KD | MULT18X18D |
|---------|--------------------|--------------------|--------|--------|-------|--------|------------|
| 43b5f58 | 112.91             | not finished       | 10,453 | 29,953 | 2,552 | 108    | 89         |
| c6dce9c | 120.08             | 132.93             | 10,483 | 31,622 | 2,552 | 108    | 89         |
| 4ab216d | 117.54             | not run            | 10,477 | 31,623 | 2,552 | 108    | 89         |

On seed 1 of c6dce9c no multiplier input, xhat or fill_t input of the
fill units is left within 1.5 ns of the period (6.02 ns). The operand
registers' own inputs reach 6.73 ns (projection saturation and select),
and the fitter's result word data inputs are below 6.02 ns, with its
reset inputs at 6.64 ns. The worst path became the enable of the rotation
stall counters, which only the harness and the testbench read:

```
clk-to-q  0.46   0.46  cluster.fitter[1].ready_out
routing   1.04   1.50  -> ready view select LUT4
logic     0.21   1.71
routing   0.71   2.42  -> row_take LUT4
logic     0.21   2.63
routing   0.53   3.16  -> stalled LUT4
logic     0.21   3.37
routing   1.39   4.76  -> stalled LUT4
logic     0.21   4.96
routing   2.45   7.42  -> counter enable LUT4
logic     0.21   7.63
routing   0.70   8.33  -> CE of a stall counter bit
```

Seed 2 of c6dce9c misses by 0.004 ns. Its worst path is a block RAM
output of a fitter's S store into its fabric register:

```
clk-to-q  4.85   4.85  cluster.fitter[2].engine.s_store.0.2.DOA12
routing   2.67   7.52  -> s_row_data M
```

4ab216d registers the stall flag in front of the counters, so they count
one cycle later and reach the same totals. Its seed 1 no longer shows the
counter path, but reaches only 117.54 MHz, because this placement put a
fill unit's residual ring far from its output register, and the fitters'
request memories behind it (8.21 ns):

```
clk-to-q  4.85   4.85  cluster.fill1.residual_delay.0.5.DOA17
routing   3.65   8.51  -> stage4_residuals M
```

With the block RAM clock to output at 4.85 to 5.05 ns, any of the
block RAM families can end a path over 7.52 ns when the placer moves its
register away, so the harness is not expected to hold 133 MHz on every seed until
these RAMs use the DP16KD's own output register.

The next families of seed 1 of c6dce9c, which this round leaves as they
are, are the fitter's request memory read address behind the cluster's
fill grant (7.43 ns, 8 inputs), the fill unit's first adder level after
the lane products (7.30 ns) and the correction adders (7.06 ns), the
parameter calculator's row read and accumulator (7.17 and 7.16 ns), the
enable of the fitter's result word (output_load into 340 bits, 7.05 ns and
7.37 ns on seed 2) and the block RAM outputs into their fabric registers
(up to 6.80 ns, 7.52 ns on seed 2). The harness's own reset input reaches
7.81 ns on its asynchronous path, which nextpnr does not count in the
clock's figure.

The fit testbench takes 5,195 cycles from the first row to the last
result on directed-fill without stalls (5,123 on 43b5f58, +1.4 %) and
4,757 on directed-rate (unchanged). The fill unit's latency, 23 cycles
from the last request beat to the result, was measured with a one-fill
stimulus on fill_unit alone (20 cycles on 43b5f58).

`make lint bench-fit top-smoke top-stalls top-errors top-resets top-phase
-j2` ran on 4ab216d and passed: lint clean, bench-fit 57 of 57 runs and
the best-key testbench, top-smoke 10, top-stalls 11, top-errors 21,
top-resets 90 and top-phase 30 checks.

Not done or not checked in this round:

- Seed 2 of 43b5f58, so the family list above comes from seed 1 only.
- The families listed above as left, among them the block RAM outputs,
  which need the DP16KD's own output register (section 6).
- The fill unit grew by 120 LUT4 out of context besides its 163 added
  flip-flops, while the harness grew by 30 LUT4 in all. The cause was not
  traced. The likely one is the projection's saturation, which now shares
  a cycle with the operand select instead of having a register of its own.
- No harness run with the floorplan of `runs/ooc-fit`.
