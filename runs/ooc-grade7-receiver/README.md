# Link receiver on grade 7

## 1. Setup

Port A's input (`port_input`) was placed and routed on its board pins with
the pin harness on the LFE5U-85F-7BG381, seeds 1 and 2 side by side, and
the block builder and block buffer out of context. The targets are a third
above each clock: port_clock 160 MHz, acc 100 MHz, fit 133 MHz.

```sh
tb/link/par.sh receiver 1 2
OOC_UNITS=link_block_builder OOC_SEEDS="1 2" flow/ooc_units.sh build/ooc
OOC_UNITS=block_buffer OOC_SEEDS="1 2" flow/ooc_units.sh build/ooc
```

## 2. Results

The runs are given in the following table. cd56752 is the grade-8 RTL.

| Commit  | Seed | port_clock (MHz) | acc (MHz) | fit (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---------|-----:|-----------------:|----------:|----------:|-------------:|-----------:|
| cd56752 | 1    | 153.05 (miss)    | 139.39    | 299.40    | 3,503        | 3,373      |
| cd56752 | 2    | 139.88 (miss)    | 145.20    | 259.74    | 3,503        | 3,373      |
| 79dbe1a | 1    | 164.07           | 142.47    | 296.30    | 3,444        | 3,357      |
| 79dbe1a | 2    | 155.59 (miss)    | 146.24    | 295.42    | 3,444        | 3,357      |

The block builder (160 MHz target) reached 222.92 and 225.12 MHz and the
block buffer (100 and 160 MHz) 196.46 and 200.04 MHz on cd56752, with 670
and 173 LUT4. Their RTL is unchanged in 79dbe1a.

## 3. Causes and fixes

On cd56752 the port clock failed on two paths. Seed 1 read the staging
block RAM into a fabric register ten rows away, 5.05 ns of clock to output
and 1.49 ns of routing. Seed 2 ran seven LUTs inside the record stage of the
record check, and a rerun with named cells showed the centring target of the
training (eye compare, select and add, 6.70 ns) as the next path.

- The staging buffer instantiates its DP16KD with the output register
  (OUTREG), which takes the place of the fabric register, so the read keeps
  its cycle count. nextpnr gives the registered output 0.84 ns against
  5.05 ns. The DP16KD model now takes OUTREG.
- The last turn of the eye ring runs at a third of the rate, and the target
  is worked out in two registered steps. CENTER_LOAD waits 40 cycles
  instead of 32. CENTER_LOAD reads a registered AND of the eye flags.
- The port buffer's write level is taken from the registered read pointer,
  which keeps the Gray decode off the level register (6.52 to 7.16 ns
  before).
- The record check registers its CRC compare where the end-of-record flag
  was, so the end and CRC events keep their cycle. The count word of a seed
  and the pending-seed flag are registers beside their counters.

No register was added between the pins and the port buffer, so the window W
of the specification's section 5.1 is unchanged. Each training attempt
takes eight port cycles more.

## 4. Remaining miss

Seed 2 of 79dbe1a fails on the record stage, from `resume_after` through
the 16-bit event order subtract into `field_later` (6.43 ns, one carry chain
and five LUTs). The named-cell reruns also showed the header decision from
`field_zero` and `field_count_ok` into the synthetic descriptor and
`high_word` enables (6.66 ns). Both are compare and select paths of the
record stage that were not split.

## 5. Size

Per-unit figures were taken with `synth_ecp5 -nowidelut` of each module
alone (LUTs count a CCU2C twice).

| Unit                      | LUTs cd56752 | LUTs 79dbe1a | FF cd56752 | FF 79dbe1a |
|---------------------------|-------------:|-------------:|-----------:|-----------:|
| link_lane (x8)            | 114          | 114          | 70         | 70         |
| link_training             | 391          | 392          | 557        | 573        |
| link_record_check         | 721          | 746          | 407        | 409        |
| link_block_builder        | 637          | 637          | 1,151      | 1,151      |
| link_staging              | 89           | 89           | 66         | 32         |
| dual_clock_fifo (1,024)   | 387          | 357          | 317        | 317        |
| **port_input, flat**      | **3,222**    | **3,198**    | **3,416**  | **3,400**  |

The receiver stays about 1,000 LUTs above the estimate of 2,200. The
largest shares are the eight lanes (912), the record check with its CRC
network (746) and the block builder (637), whose seven-way row select takes
about 490. No part was found that no function needs. Removing the candidate
masking of the block builder saves only 33 LUT4, because it maps onto the
flops' synchronous resets.

## 6. Tests and what was not run

On 79dbe1a `make lint bench-link top-smoke top-stalls top-errors
top-resets top-phase` passed: bench-link 49 of 49, smoke 10, stalls 11,
errors 21, phase 30 and resets 90 checks.

The whole design was not placed and routed on grade 7 with these changes,
and seeds 3 and 4 of the harness were not run.
