# Out-of-context timing of the constant cache on grade 7

The constant cache (`constant_cache` with `constant_cache_skid`) was
synthesized alone with `flow/synth.tcl` and placed and routed for the
LFE5U-85F-7 at 133 MHz, the fit clock plus a third, on seeds 1 and 2:

    OOC_UNITS=constant_cache OOC_SEEDS="1 2" flow/ooc_units.sh build/ooc

## 1. Results

The figures of each commit are given in the following table. TRELLIS_COMB
and FFs are nextpnr's counts, LUT4 is the count of yosys `stat`
(`synth_ecp5 -nowidelut`). The first row is the cache of cd56752, which is
the RTL of the grade-8 release. Every row has 6 DP16KD and 42
TRELLIS_DPR16X4.

| Commit  | Seed 1     | Seed 2     | TRELLIS_COMB | LUT4  | FFs   |
|---------|------------|------------|--------------|-------|-------|
| cd56752 | 127.00 MHz | 114.59 MHz | 4,328        | 3,770 | 2,991 |
| 69f8e19 | 131.30 MHz | 127.08 MHz | 3,524        | 2,966 | 1,966 |
| 762aeb3 | 133.30 MHz | 143.31 MHz | 3,566        | 3,008 | 1,982 |
| 128c5de | 126.04 MHz | 131.96 MHz | 3,592        | 3,034 | 1,990 |
| 831411f | 134.26 MHz | 129.62 MHz | 3,599        | 3,021 | 1,995 |
| 54ce60d | 135.30 MHz | 133.33 MHz | 3,600        | 3,042 | 1,995 |
| 0fcbcf3 | 136.35 MHz | 141.66 MHz | 3,571        | 3,013 | 1,994 |

At 0fcbcf3 both seeds meet 133 MHz, with 0.18 and 0.46 ns of slack. The
cache takes 757 logic cells (17 %) and 997 flip-flops (33 %) less than
before, and 757 LUT4 less in synthesis. The customer's estimate of 2,500
LUTs is still exceeded, by 513 LUT4 or 1,071 logic cells.

## 2. Cause

On cd56752 seed 1 failed in the lookup and seed 2 in the set fill:

```
seed 1  d_bank FF -> lookup_bank (request select) -> line_match x5 -> probe FF   7.87 ns, routing 5.96 ns
seed 2  place_position FF -> closes0 -> position1 -> closes1 -> hold1 x3 -> FF   8.73 ns, routing 6.60 ns
```

The lookup selected between the held request and the orphan register in
front of 38 tag compares, so the select's output was routed to every
compare. The set fill found the places of two set words a cycle with two
chained steps of a place state machine and gathered each beat in a 216-bit
register, with the offsets h of beat 7 held in a further 126-bit register.

Per-unit synthesis showed where the cells go. Counting LUT4 by output net,
the beat merge (merged0, merged1, beat_data, h_hold) took about 1,000 LUT4
and the gather, h and line write registers 558 flip-flops. The line store's
read port was declared non-transparent, which block RAMs in this mode cannot
give, so yosys added 216 LUT4 of collision logic. None of this serves a
function. Synthesis with 16 instead of 32 lines takes 495 LUT4 and 309
flip-flops less (3,001 against 2,506 LUT4 at LINE_BITS 5 and 4), so the 32
tag lines cost about 31 LUT4 each. The lines are kept, because the
replacement and hit behaviour of the bank protocol specification rests on
them, and they make most of the remaining excess.

## 3. Fix

1. 69f8e19: each set word is written straight to its place. The line store
   is six block RAMs of two positions each, every one with its own address,
   because the two words of a pair can fall into two beats. The places come
   from a table indexed by the SDRAM word number, the last word clears
   positions 4 to 11 of beat 13, and the read port carries `no_rw_check`.
   The unit testbench checks that a line is never written while it is
   broadcast.
2. 762aeb3: the tables are compared with a registered copy of the request,
   each decision bit implies action_valid, head_valid, second_valid and
   read_room are registered with read_count, and the fill pair registers
   load in every cycle.
3. 128c5de: the probe registers the per-slot match, free and empty vectors,
   and the slot choice is encoded in the decision cycle.
4. 831411f and 54ce60d: hits, attaches and misses reach the slot waiting
   counts one cycle after the action, joins at once, and the resolver
   compares its three candidates apart before selecting.
5. 0fcbcf3: the gear shifts by even counts only, because the bits left
   over from an SDRAM word are always even, so its shifter has one stage
   less.

The output register of the line store is the fabric register const_data,
which was already in place. The two distributed RAMs (slot rows, group
queue) are read asynchronously and were left as they are.

## 4. Cycles on the path from lookup to fitter

None is added. The request copy adds one fit cycle in front of the probe,
and only for a request that reaches an idle cache; a request that waits for
a free slot is probed at once. The decisions, read-count flags and slot
vectors are exact registered copies. The late waiting count moves no
delivery. Set words reach the line store one cycle earlier than before,
and the broadcast of a returned set starts in the same cycle as before.
The 6-seed new-sector rate run (README, known issue 13) was not rerun.

## 5. Tests

On 2b0686a, which is the RTL of 0fcbcf3 with one comment reworded, the
following command passed:

    make lint bench-constants top-smoke top-stalls top-errors top-resets top-phase -j2

Lint was clean, the three unit runs passed and all nine planted faults of
the constant cache testbench failed as they must, and the top-level cases
passed 10, 11, 21, 90 and 30 checks with none failed.
Two checks were added to the unit testbench, each failing on a planted
fault in `tb/constants/run.sh`: no line is written while it is broadcast
(a tag hit on a fetching line), and no late waiting count meets the end of
its slot's broadcast (a late count forced onto a finishing slot). The
second plant is artificial, because the testbench traffic never brings a
join to its slot's last broadcast cycle.

The set word places are a table that yosys builds from an initial block.
Its 128 entries, read from the netlist after `proc` and `memory_collect`,
equal the set layout of the broadcast beats (S in beats 0 to 6, h and q
in beat 7, B in beats 8 to 12, the reciprocals in beat 13) on every
entry. `make synth` of the whole design
passed on 54ce60d.

## 6. Remaining paths and what was not run

The worst path of 0fcbcf3 on seed 1 runs through the word-accept logic of
the set fill (fill_word and memory_running) into a clock enable, six LUT
levels in 7.33 ns with 5.63 ns of routing. On seed 2 it ends in the tag
compares, 7.06 ns.
On 54ce60d they were the line table and victim logic from bus_line
(7.39 ns) and the action stage from the registered release through
action_done and queue_push (7.50 ns), six or seven LUT levels each.
Placement moved the figures by up to 11 MHz between consecutive commits,
so the unit must be checked again in the full design.

Not run: the full-design place and route on grade 7, seeds other than 1
and 2, the Murphi models (the request copy, the read-count flags and the
late waiting counts are not in them and are covered by the unit testbench
checks), and the rate runs.
