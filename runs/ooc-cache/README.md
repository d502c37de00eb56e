# Out-of-context timing of the constant cache

The constant cache (`constant_cache` with `constant_cache_skid`) was
synthesized alone with `flow/synth.tcl` and placed and routed with
`flow/ooc.sh` at 133 MHz, which is the 100 MHz fit clock plus about a
third, on seeds 1 and 2. The unit is listed in `flow/ooc_units.sh`, so
`OOC_UNITS=constant_cache flow/ooc_units.sh DIR` repeats the runs.

## 1. Results

The figures before and after the change are given in the following table.
LUTs are nextpnr's TRELLIS_COMB count, which includes both halves of each
CCU2C and the LUTs used as distributed RAM, and LUT4 is the count of
synthesis (yosys `stat`).

| Commit  | Seed | Target  | Achieved   | TRELLIS_COMB | LUT4  | FFs   | DP16KD |
|---------|------|---------|------------|--------------|-------|-------|--------|
| 54be312 | 1    | 133 MHz | 65.39 MHz  | 4,217        | 3,641 | 2,080 | 6      |
| 54be312 | 2    | 133 MHz | 57.99 MHz  | 4,217        | 3,641 | 2,080 | 6      |
| a483fe3 | 1    | 133 MHz | 143.55 MHz | 4,314        | 3,736 | 2,913 | 6      |
| a483fe3 | 2    | 133 MHz | 137.80 MHz | 4,314        | 3,736 | 2,913 | 6      |

The worst path of a483fe3 is about eight LUT levels and a short carry
chain into a counter register, 7.26 ns on seed 2:

```
clk-to-q  0.395   0.395
logic     0.180   2.140  free_slot_pick_...
logic     0.355   6.699  ..._CCU2C$CCU2_COMB0.FCO
setup     0.000   7.257
```

The customer's estimate for the cache and prefetch is 2,500 LUTs. The
cache takes 4,314 logic cells out of context, about 1,800 over it, and
3,641 LUT4 already before the change. The count was not broken down by
block. By reading the RTL, the largest parts are the set fill, which merges
up to two 18-bit set words a cycle into a 216-bit beat and holds the
offsets h of beat 7 in a 126-bit register, and the 32 tag compares of the
lookup. No logic without a function was found. The 833 flip-flops added by
the change are the skid registers of the four hand-offs, the probe
register, the victim window and the fill pair register.

## 2. Cause

Before the change the worst path of seed 1 ran from the action stage
through the whole lookup in one cycle, 15.29 ns:

```
clk-to-q  0.395   0.395  attach_entry_...TRELLIS_FF.Q
logic     0.328   2.223  request_ready_..._CCU2.F
logic     0.180  13.799  request_ready_..._LUT4_D.F
logic     0.328  15.174  request_ready_..._CCU2C_B0$CCU2_COMB0.F
setup     0.000  15.292  attach_entry_...TRELLIS_FF.DI
```

The lookup compared the request straight from the input port with the
slot, tag and read tables, encoded the line hit and the first invalid line
as 32-deep chains of multiplexers, counted the free slots with an adder,
and drove request_ready back to the request FIFO. The routed whole design
showed the same kind of path in the resolver, from the held slot
descriptor through the queue match into the queue counters and on into
the broadcast start.

## 3. Fix

The runs that changed the design are listed in the following table. A
trial is a run on sources that were changed again before they were
committed.

| Sources               | Seed 1 / seed 2     | Worst path                                              | Fix that followed |
|-----------------------|---------------------|---------------------------------------------------------|-------------------|
| 54be312               | 65.39 / 57.99 MHz   | lookup in one cycle from the request port               | request held in a skid register, compares registered, decision one cycle later, free count as a two-free flag |
| trial before 88db692  | 72.33 / 70.43 MHz   | victim and line hit as 32-deep multiplexer chains       | tree encoder for the line hit and the first invalid line, line states registered for the victim |
| 88db692               | 117.45 / 117.74 MHz | lookup source mux, 32 tag compares, tree encoder; gather registers through both merges into the line store | hit line encoded after the probe register, line store written one cycle after a beat closes |
| 06115b4               | 114.25 / 119.93 MHz | descriptor, queue match, queue pop, queue counters; SDRAM word, gear, two chained places, merge | queue match registered, orphan after two cycles without a match, gear and merge split |
| trial before 0da3037  | 112.96 / 120.34 MHz | place state, two chained places, merge, line store      | places found in the gear stage |
| 0da3037               | 128.34 / 131.01 MHz | read pop into the line table writes; lookup source mux into the line hit | line leaves fetching one cycle after the pop, line hit kept as four group flags |
| 82b91fc               | 132.50 / 127.29 MHz | decision into the action fields and the line pointer; read pop into the queue counters | action fields loaded whenever the stage is empty, pointers moved in the action stage |
| trial before a483fe3  | 129.42 / 123.93 MHz | read pop through the read room into the line table      | read room taken from registers only |
| a483fe3               | 143.55 / 137.80 MHz | counter update, eight LUT levels                        | none |

Every change passed `tb/constants/run.sh` before it was committed. The
testbench now also checks every decision against the tables as they stand
when it is taken, and that check fails on all three seeds when the probe is
kept after a table write.

## 4. Cycles added at the ports

The cycles that the change adds are given in the following table.

| Port or path                         | Added cycles | Note |
|--------------------------------------|--------------|------|
| request to action stage              | 2            | skid register, probe register |
| lookup after a table write           | up to 2      | a probe is dropped for two cycles after an action, a pop or a release |
| slot rows in                         | 1            | skid register |
| slot rows out                        | 1            | output register |
| SDRAM word to line store             | 3            | skid register, gear and merge stages, line store write register |
| last SDRAM word to broadcast start   | 2            | merge stage and the late end of the fetching state |
| miss with a full read queue          | 1            | room only in the cycle after the pop |
| new group at the resolver            | 1            | registered queue match |
| group without a request              | 1            | orphan declared after two cycles without a match |
| retire or group close to a free slot | 1            | reference counts move one cycle late |

A seed that misses the cache therefore waits about 8 fit cycles (80 ns)
longer, against more than 20 us of margin in the latency budget. The gear
takes one SDRAM word a cycle and pauses two cycles between sets, so a set
of 90 words takes 92 fit cycles against the 94 SDRAM cycles of a set read.
This figure is derived and not measured.

## 5. Full-rate run

`tb/performance/run.sh new_sector` was run on a780d88, whose RTL differs
from a483fe3 only in a comment (source digest `2b3df24c1648223c`, 729 s
of wall time). Its figures are compared in the following table with those
of runs/rate-new-sector (two set reads, digest `2f53a90c27e20f83`).

| Figure                          | Before    | a780d88   | Target  |
|---------------------------------|-----------|-----------|---------|
| sustained rate (M seeds/s)      | 6.029     | 6.028     | 6.0 min |
| accepted rate at the input pins | 6.030     | 6.030     |         |
| busy duty, port A / port B      | 0 % / 0 % | 16.68 % / 16.68 % |  |
| latency max (us)                | 4.684     | 6.701     | 25 max  |
| latency mean (us)               | 4.266     | 5.424     |         |
| records differing from the model | 0        | 0         | 0       |
| set read interval min / median  |           | 940 / 940 ns |      |

The rate and the latency limit are still met and every record equals the
model's, but busy is now raised on a sixth of the time and the mean latency
grew by 1.16 us, far more than the cycles of section 4. The fill is not
the cause. A trace of the same case on 08165e2 shows 90 fit cycles from
the first SDRAM word to the complete set and reads 94 SDRAM cycles apart.
The engine slots are the limit. They are held 3.97 us per group, so four
slots carry 1.008 M groups/s against the 1.005 M offered, and the cycles
that section 4 adds to every slot turnaround push the case over that limit
(runs/rate-new-sector, rerun on 08165e2).

## 6. Not run or not met

The Murphi cycle model still has a one-cycle lookup and was not extended to
the probe register or rerun. The change of the lookup pipeline has not been
through an independent design review, and doc/design_review.rst has no
row for it. The whole design was not placed and routed with the new cache.
