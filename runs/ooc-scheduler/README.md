# Out-of-context timing of the sector scheduler and block buffer

## 1. Setup

The sector scheduler and one block buffer were each synthesized alone and placed and routed
out of context on the LFE5U-85F, speed grade 8, CABGA381, on seeds 1 and 2. The scheduler
target is 100 MHz, the 75 MHz acc clock plus a third. The block buffer has two clocks and
takes `flow/block_buffer.sdc` (acc side 100 MHz, port side 160 MHz).

```sh
OOC_UNITS=sector_scheduler flow/ooc_units.sh build/ooc-scheduler-sector_scheduler
OOC_UNITS=block_buffer flow/ooc_units.sh build/ooc-scheduler-block_buffer
```

The runs of 54be312 used `flow/ooc.sh` on the same netlists, since the units were not yet
registered in `flow/ooc_units.sh`. The summary of the final runs reads:

```
sector_scheduler           1           100          137.53    1603  met
sector_scheduler           2           100          133.56    1603  met
block_buffer               1       100,160          224.97     173  met
block_buffer               2       100,160          237.42     173  met
```

Tools: Yosys 0.69 (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--out-of-context
--placer static`). Logic levels were counted on the Yosys netlists as LUT4 and carry entries
between flip-flops, with carry-through steps not counted.

## 2. Cause

The worst acc path of the routed whole design (netlist of commit 6c173a2, seed 1) was
19.56 ns in 43 steps:

```
clk-to-q  0.395 merged_seed_a_bit_CCU2C_B0_A0_CCU2C_A0_COUT_CCU2C_CIN_B1_TRELLIS_FF_Q_2.Q
logic     0.355 blocks_a.read_LUT4_Z_B_LUT4_D_B_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB1.A
routing   1.282 scheduler.select_b_LUT4_Z.F -> scheduler.row_data_LUT4_Z_16.D
routing   2.244 scheduler.row_data_LUT4_Z_16.F -> scheduler.row_bank_..._CCU2C_S1$CCU2_COMB1.B
routing   1.678 scheduler.row_bank_LUT4_Z.F -> scheduler.active_bank_LUT4_C.D
setup     0.000 scheduler.swap_draining_LUT4_C_Z_TRELLIS_FF_Q.DI
```

The start register carries a name that Yosys derived from the merged seed count, but its
input is the read-level arithmetic of port A's port buffer, so it is the block buffer's
level register. The path is the slot start of the scheduler: the level compare against
eight rows, the port choice, the 72-bit row multiplexer, the wrap-safe compare of the
selected event with the swap event and the bank of the group. It ends in a register fed
by the group's bank and the active bank, which by its inputs is one of the old-bank
admission registers. The block buffer's read and the scheduler's ready closed the same loop
in the other direction, because the ready of each port was combinational and the block
data came straight from distributed RAM.

The synthesized whole design also had one running flag for the scheduler, the bank state,
the domain status and the accumulators, because Yosys merges identical registers.

## 3. Fix

Each port of the scheduler has a head and a spare row register, and its ready is a
flip-flop. The new-group compare is made as a descriptor enters and is kept with the row,
which is safe because the previous descriptor of the same port left at least seven rows
earlier. The compares with the swap event and the newest event run on both heads in
parallel, and only their one-bit results pass the port multiplexer. The slot start uses a
registered level test of the port's level plus the rows held in the input registers. The
swap marker ready is registered. The block buffer loads its output from the distributed
RAM into a register, and its row ready is registered from the next state of its half
flags. The running flags of the scheduler, the bank state and the domain status carry
`keep`.

With the merge path cut, the seed backlog became the worst path of the scheduler (three
carry chains from the backlog registers into busy, 121.45 and 115.87 MHz at f1816b9). The
per-port seed sums are now registered. The group sums were registered too in a first
version (9e2a907) and were taken back, because that cycle widens the window of the
1-seed-group bound.

## 4. Results

The achieved frequencies before and after are given in the following table. LUTs are
nextpnr's TRELLIS_COMB count, which includes the carry cells and the distributed RAM.
Levels are the deepest register-to-register path of the unit's Yosys netlist.

| Unit             | Commit  | Seed | Target (MHz) | Achieved (MHz)  | LUTs  | FFs   | Levels |
|------------------|---------|-----:|-------------:|----------------:|------:|------:|-------:|
| sector_scheduler | 54be312 | 1    | 100          | 119.50          | 1,393 | 675   | 11     |
| sector_scheduler | 54be312 | 2    | 100          | 116.39          | 1,393 | 675   | 11     |
| sector_scheduler | 0deaf5b | 1    | 100          | 137.53          | 1,603 | 1,030 | 9      |
| sector_scheduler | 0deaf5b | 2    | 100          | 133.56          | 1,603 | 1,030 | 9      |
| sector_scheduler | 9c41a11 | 1    | 100          | 140.83          | 1,785 | 1,080 | -      |
| sector_scheduler | 9c41a11 | 2    | 100          | 136.59          | 1,785 | 1,080 | -      |
| block_buffer     | 54be312 | 1    | 100, 160     | 235.63, 458.30  | 172   | 28    | 4      |
| block_buffer     | 54be312 | 2    | 100, 160     | 225.89, 481.93  | 172   | 28    | 4      |
| block_buffer     | 0deaf5b | 1    | 100, 160     | 224.97, 460.41  | 173   | 104   | 4      |
| block_buffer     | 0deaf5b | 2    | 100, 160     | 237.42, 484.50  | 173   | 104   | 4      |

Hold passes on every run. The runs of 9c41a11 add the first-event compare, the stall timer of
each port and the wider held state, which cost 182 LUTs and 50 flip-flops. Their levels
were not counted. The deepest scheduler path left is the Gray-to-binary decode of
the retire counts. In the synthesized whole design (6af3187) the deepest acc path that
touches the scheduler or a block buffer has 12 levels, from a head register through the
port choice and the group admission into the enable of the request registers, against 16
at 54be312.

One scheduler and two block buffers take 1,949 LUTs, against the 4,000 LUTs of the
customer's estimate for the seed/hit buffer and sector scheduler. The port buffers inside
the link receivers are not counted here.

## 5. Cycles at the ports

A block reaches the scheduler two acc cycles later than before, one in the block buffer's
output register and one in the scheduler's head register. Both streams keep one row a
cycle, and the scheduler still starts a slot of the other port in the cycle after a
descriptor, so 8 cycles per slot hold (the unit testbench's rate case measures 78 slots in
616 cycles). The level used for the slot start, the seed backlog and the port-down test is
one acc cycle later, and the seed busy one more. The group busy is unchanged after
admission. The swap marker ready rises one acc cycle later after a swap or a release. The
busy windows of the specification grow to 1.38 us for groups and 1.39 us for seeds, which
leaves the 1-seed-group bound with BUSY_GROUPS = 4 at 24.5 us with the loader running.

## 6. Tests

On 0deaf5b the unit testbench (`tb/scheduler/run.sh`) and the top-level cases smoke,
stalls, resets and bank passed (10, 11, 78 and 180 checks), and the planted faults M03 and
M05 were caught.

## 7. Not run

The whole design was not placed and routed with these changes. The full-rate runs of the
rate records were not repeated, so their latency figures, and the 1-seed-group latencies
quoted in the busy section of the specification, are those of earlier commits. Yosys folds
the running flags of units without `keep` (the accumulators, the event crossings, the
table store) into one of the kept copies.
