# Out-of-context timing of the output framer, record FIFO and register file on grade 7

The output framer, the record FIFO and the register file were synthesized
with `flow/synth.tcl` and placed and routed alone on the LFE5U-85F-7BG381
with `OOC_UNITS=<unit> OOC_SEEDS="1 2" flow/ooc_units.sh`, one unit at a
time. The targets are the fit clock plus a third (133 MHz) and, for the
FIFO's read side, the tx word clock plus a third (160 MHz). The
transmitter was timed on its pins with `tb/link/par.sh transmitter 1 2`,
which holds the transmitter, the record FIFO and the transmit clocks.

## 1. Cause

On cd56752 the record FIFO missed its read clock on both seeds (154.18 and
159.64 MHz). Seed 1 ran from the block RAM through the output word select:

```
clk-to-q  5.05  5.05 Source fifo.memory.0.0.DOB11
 routing  1.11  6.16 Net fifo.memory_data[11]
   logic  0.21  6.36 Source fifo.fetch_LUT4_D_Z_..._LUT4_Z_1.F
   setup  0.00  6.49 Source fifo.output_data_TRELLIS_FF_Q_11.DI
```

The block RAM has no output register there, so its 5.05 ns clock to
output leaves about 1 ns for everything behind it. The other read path
decoded the synchronized Gray write pointer (3 LUT levels) ahead of the
level sum, a carry chain of 11 bits, and the empty compare. The pin run
missed 160 MHz on both paths (152.58 and 146.93 MHz).

The framer met 133 MHz (138.18 and 133.56 MHz) with 7 LUT levels into
its closed events and fill targets (the grade-8 release's port_to and
closed_event family), the plan freshness flags and the record sequence.
Each ran from the record path state through the take, and the event
registers then selected among four sources, two of them 16-bit rewind
compares. The take also loaded about 250 held-result flip-flops.

The register file met 133 MHz with a wide margin (195.35 and 195.54 MHz).
Its worst inputs are the counter bank's pending counts (5.12 ns), and no
read multiplexer input is within 3 ns of the period, so it was left as it
is.

## 2. Fix

fd4795c gives `dual_clock_fifo` an `OUTPUT_REGISTER` setting, used only by
the record FIFO. The block RAM word goes straight into a register and then
into a queue of four words, and a fetch needs a free queue place for every
word in flight. Emptiness is compared on the Gray codes and the level
takes the decoded write pointer one cycle late. The memory holds one word
less, so the FIFO still holds DEPTH + 2 words. a93efc5 registers the
rewind compares and the event before the held one, keeps the CRC word
flag with the word index, and feeds each closed event and fill target from
registers, with the action only gating its enable. The queue places pick
their load from registers. cec67c5 lets the held result follow the input
register between records and takes the take from one combined plan flag.

Latency seen outside changes in two places. A record written into an
empty record FIFO reaches the transmitter one tx word cycle later, and a
rewind after a transmitter reset is applied one fit cycle later. The
quad-SPI read path is unchanged, so a register read still answers within
8 fit cycles, 80 ns at 100 MHz against the 120 ns that the 8 dummy cycles
leave at an SCK of 50 MHz (register specification, section 2.2), a margin
of 40 ns.

## 3. Results

The figures are given in the following table. LUT4 and FF are yosys
`synth_ecp5 -nowidelut` counts from each run's `*.stat.txt`. Before is
cd56752, after is cec67c5.

| Unit             | Clock   | Target (MHz) | Seed | Before (MHz) | After (MHz) | LUT4 before | LUT4 after | FF before | FF after |
|------------------|---------|--------------|------|--------------|-------------|-------------|------------|-----------|----------|
| output_framer    | fit     | 133          | 1    | 138.18       | 152.30      | 1,167       | 1,110      | 1,348     | 1,403    |
| output_framer    | fit     | 133          | 2    | 133.56       | 153.49      | 1,167       | 1,110      | 1,348     | 1,403    |
| record_fifo      | write   | 133          | 1    | 154.54       | 152.84      | 222         | 255        | 205       | 276      |
| record_fifo      | read    | 160          | 1    | 154.18       | 168.27      | 222         | 255        | 205       | 276      |
| record_fifo      | write   | 133          | 2    | 162.15       | 155.84      | 222         | 255        | 205       | 276      |
| record_fifo      | read    | 160          | 2    | 159.64       | 167.48      | 222         | 255        | 205       | 276      |
| register_file    | fit     | 133          | 1    | 195.35       | unchanged   | 846         | 846        | 1,216     | 1,216    |
| register_file    | fit     | 133          | 2    | 195.54       | unchanged   | 846         | 846        | 1,216     | 1,216    |
| transmitter pins | tx word | 160          | 1    | 152.58       | 165.04      |             |            |           |          |
| transmitter pins | tx word | 160          | 2    | 146.93       | 164.50      |             |            |           |          |
| transmitter pins | fit     | 133          | 1    | 136.57       | 150.49      |             |            |           |          |
| transmitter pins | fit     | 133          | 2    | 150.56       | 149.81      |             |            |           |          |

The framer's deepest input is now 6 LUT levels (`flow/lut_depth.py`, 48
inputs, the candidates of the event registers, which no action reaches),
where it was 7 on 66 inputs. The framer figures of a93efc5 alone were
132.14 and 136.04 MHz, and seed 1 then failed on the take into the record
sequence. The record FIFO figures are those of a93efc5, whose FIFO is that
of the record. The pin runs of both seeds now end on the block RAM output
into its register (6.06 and 6.08 ns, of which 5.05 ns clock to output).

## 4. Tests and what was not run

The output bench reads the record FIFO at the transmitter's pace (a record
starts only when the level shows all of it and is then taken one word a
cycle), with and without the register, and runs the FIFO testbench under
flushes with it. A fetch that waits for three free places instead of four
is caught as a gap in a record. On cec67c5 `make lint bench-output
bench-control top-smoke top-stalls top-errors top-resets top-phase -j2`
passed (control 23, stalls 11, smoke 10, errors 21, phase 30 and resets 90
checks), and so did `make bench-link` (49 checks), whose FIFO runs keep
the setting off.

`make synth pack` on cec67c5 packs the whole design into 56,284
TRELLIS_COMB cells, 55,580 flip-flops, 146 DP16KD and 97 MULT18X18D,
against 56,294 cells and 55,454 flip-flops of the grade-8 release run
(runs/pnr-grade8-loader-push), with the other units' RTL unchanged.

The whole design was not placed and routed, so the routed effect on the
grade-7 image is not known. The transmitter's start decode (4 LUT levels
from the head word to the FIFO's read ready) is the next read-side path
after the block RAM, and on the pins the block RAM output into its
register leaves about 0.2 ns at 160 MHz.
