# Out-of-context timing of the output framer, record FIFO and transmitter

The output framer and the record FIFO (16 bits, depth 1,024) were
synthesized with `flow/synth.tcl` and placed and routed alone with
`flow/ooc_units.sh` on seeds 1 and 2. The framer is constrained to 133 MHz
and the FIFO to 133 MHz on its write clock and 160 MHz on its read clock
(`flow/record_fifo.sdc`). The transmitter drives ODDRX2F gearing, which
nextpnr packs only next to a real output pin, so it was timed on pins with
`tb/link/par.sh transmitter 1 2`. That run contains the transmitter, the
record FIFO and the transmit clocks, with the tx word clock constrained to
160 MHz and the fit clock to 133 MHz.

## 1. Cause

In the routed whole design the tx word clock reached 115.21 MHz. Its
worst path (8.68 ns, 21 steps) ran from a register of the transmitter
through its record ready, the FIFO's advance and fetch into the enable of
the FIFO's block RAM:

```
routing   1.472 record_fifo.fetch_LUT4_Z.F -> record_fifo.memory.0.0.CEB
setup     0.256 record_fifo.memory.0.0.CEB -> record_fifo.memory.0.0.CEB
```

The framer alone reached 122.31 MHz. Its worst path ran from a closed
event through the port select, the span subtraction of the fill step and
the comparison with the fill limit into the fill plan registers.

## 2. Fix

The FIFO decides its fetch from registers alone and keeps two output words
behind the block RAM, so a reader's ready only moves words between fabric
registers. Its levels, read valid and write ready are registered with the
values that the combinational outputs had, and the memory holds one word
less, which keeps the total at DEPTH + 2. The framer registers the port
view of the held result and of the fill step, with their event distances,
one cycle ahead of the plans. Its level check is registered one word
short, and its record words, result ready and closed and decided events
leave from registers.

## 3. Results

The figures before (commit 54be312) and after are given in the following
table. The framer figures after are those of commit 5828e26, and the FIFO
and pin figures after are those of the last commit of the FIFO, in which
the fetch also reads a registered not-empty flag. LUTs are nextpnr's
TRELLIS_COMB count.

| Unit             | Clock   | Target (MHz) | Seed | Before (MHz) | After (MHz) | LUTs before | LUTs after |
|------------------|---------|--------------|------|--------------|-------------|-------------|------------|
| output_framer    | fit     | 133          | 1    | 122.31       | 141.44      | 1,803       | 1,786      |
| output_framer    | fit     | 133          | 2    | 122.09       | 141.92      | 1,803       | 1,786      |
| record_fifo      | write   | 133          | 1    | 233.05       | 190.26      | 226         | 380        |
| record_fifo      | read    | 160          | 1    | 196.31       | 183.42      | 226         | 380        |
| record_fifo      | write   | 133          | 2    | 229.15       | 168.15      | 226         | 380        |
| record_fifo      | read    | 160          | 2    | 190.80       | 177.37      | 226         | 380        |
| transmitter pins | tx word | 160          | 1    | 169.43       | 166.67      | 334         | 497        |
| transmitter pins | tx word | 160          | 2    | 164.47       | 179.31      | 334         | 497        |
| transmitter pins | fit     | 133          | 1    | 172.24       | 156.79      | 334         | 497        |
| transmitter pins | fit     | 133          | 2    | 159.90       | 167.22      | 334         | 497        |

The transmitter itself synthesizes to 45 LUT4, 16 CCU2C, 27 flip-flops
and 5 ODDRX2F (yosys `stat`).

The FIFO grows by 154 LUTs for the spare output word, the two
level sums and the registered outputs. Before its not-empty flag was
registered (commit 7819ca3) the pin run reached 158.08 and 176.80 MHz on
the tx word clock, and seed 1 missed 160 MHz on a path from the read
pointer through the empty comparison and the fetch into the read pointer's
gray code.

## 4. Retire counts

In the routed whole design of 08165e2 the framer's Gray-coded retire
counts failed the fit clock on all four seeds, worst 11.35 ns on seed 3
(retired_groups_b_gray, 10 register inputs). The retire events were decoded
from the record end, the take and the fill step, added into the counts and
Gray coded in the same cycle, which made 6 LUT levels and a carry chain.

The parts of every event (record end with its port and group flags, take
and fill step with their close flag and port) are now registered first.
The events are combined and counted from these registers, and the Gray
codes are taken from the registered counts. On the yosys netlist of
0e06fff, with a carry chain counted as one level, the deepest retire path
is 4 LUT levels (the take and record end themselves), the counts are at most 4
levels behind the registered parts and the Gray registers 1 level behind
the counts. An intermediate step (183b894) registered only the combined
events, which left 6 levels into the event registers.

The figures are given in the following table, from `flow/ooc_units.sh`
(seeds 1 and 2) and `flow/ooc.sh` (seeds 3 and 4) at 133 MHz. LUTs are
nextpnr's TRELLIS_COMB count.

| Commit             | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Seed 4 (MHz) | LUTs  |
|--------------------|--------------|--------------|--------------|--------------|-------|
| 691fbfd (before)   | 141.44       | 141.92       | 150.56       | 146.65       | 1,786 |
| 183b894            | 147.02       | 130.75       | 159.77       | 151.63       | 1,785 |
| 0e06fff            | 153.82       | 157.65       | 154.66       | 157.08       | 1,775 |

Seed 2 of 183b894 missed by 0.129 ns on a path of 7 LUTs from the record
sequence through the take into the plan registers.

The cycles at the framer's outputs change as given in the following
table, counted from the cycle in which the record end, take or fill step
is asserted.

| Output                                          | Before | After |
|-------------------------------------------------|--------|-------|
| retire_seed_a/b, retire_group_a/b               | 1      | 2     |
| retired_seeds_a/b_gray, retired_groups_a/b_gray | 1      | 3     |

The scheduler differentiates the counts, so a later count only delays a
step of a backlog or of the bank release and never repeats one. Each
count still moves by at most one step per fit cycle. The framer testbench
compares every Gray count with the retire pulses up to the cycle before,
and it fails on the framers of 691fbfd and 183b894.

## 5. Not checked

The transmitter's record ready is still decoded from the head word in the
same cycle. It ends only in fabric registers of the FIFO and of the
sent-record parser, and the pin run above meets 160 MHz with it, but it is
not driven from a flip-flop. The whole design was not placed and routed
with these changes.
