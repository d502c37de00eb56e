# Constant cache paths of the routed fit clock

This record follows runs/ooc-cache and runs/pnr-grade8-closure. On all four
routed seeds of netlist 08165e2 the constant cache held most of the failing
fit-clock register inputs. The cache was changed to take these paths down
to fewer LUT levels, and it was measured out of context only. The whole
design was not placed and routed with the new cache.

## 1. Cause

The worst fit path of seed 1 (11.69 ns) started at the release register of
the bank state, routed 1.56 ns into the cache and ran through head_stale,
the fill start, the action stage's hit and the queue push into the carry
chain of the delivery counts. Seed 2 had the same path (13.63 ns) with a
release register placed 43 tiles away. The other failing families of the
cache were the enables of the request skid register (its out_ready was the
whole lookup decision), orphan_valid, the action and queue registers, the
reference count events and the probe register.

## 2. Fix

Each change is listed in the following table with what it cuts.

| Commit  | Change | Path cut |
|---------|--------|----------|
| 20cbc75 | release registered at the cache input, release_toggle delayed one cycle in the bank state | cross-die release into head_stale and the table writes |
| e128005 | head flags (fill, park, drop) registered one cycle ahead, decision held one-hot, pop waits out an invalidation | read queue head and bus into the action stage |
| 3a38683 | arrivals registered before the delivery counts | action stage into the count carry chains |
| 177dc5d | held request popped and orphan cleared one cycle after the decision | decision into the skid enables and orphan_valid |
| 2f8a90e | queue empty, reference count zero flags and read room registered | queue and reference count compares into the decision and slot_free |
| 53f12d8 | invalid lines kept as the lowest one of each group of eight | 32-line priority encoder into the victim pick |
| bb2fb79 | registered fetch bit for action_read | decision bits into the line table writes |
| b8e597d | one-hot action slot, filled line and finished slot | decoders into the slot and line table writes |
| 3ce459c | victim index and arrival sums written at their widths | none, lint only |
| c8319b9 | delivery counts of 3a38683 taken back | none, see section 5 |
| 0658021 | delivering join registered, broadcast arrivals kept in the pending count | action stage into the count carry chains, see section 6 |

## 3. Results

Every run used `OOC_UNITS=constant_cache flow/ooc_units.sh DIR` at the
133 MHz target on seeds 1 and 2. TRELLIS_COMB is nextpnr's count of logic
cells, and LUT4 and FFs are the counts of synthesis. LUT levels are the
length that `ltp -noff` reports after the flip-flops and RAM blocks are
deleted from the synthesized netlist, in which a carry step counts as a
level.

| Commit  | Seed 1     | Seed 2     | TRELLIS_COMB | LUT4  | FFs   | LUT levels |
|---------|------------|------------|--------------|-------|-------|------------|
| 691fbfd | 143.55 MHz | 137.80 MHz | 4,314        | 3,736 | 2,913 | 10         |
| 2f8a90e | 150.06 MHz | 146.52 MHz | 4,311        | 3,749 | 2,948 | 8          |
| b8e597d | 140.75 MHz | 139.65 MHz | 4,277        | 3,715 | 2,998 | 8          |
| 3ce459c | 143.14 MHz | 147.47 MHz | 4,266        | 3,704 | 2,998 | 8          |
| 5bb8f38 | 138.01 MHz | 153.52 MHz | 4,310        | 3,732 | 2,980 | not run    |
| 0658021 | 140.79 MHz | 140.41 MHz | 4,302        | 3,744 | 2,982 | not run    |

The worst path of 691fbfd on both seeds still ended in the delivery count
chain. On 3ce459c the worst path of seed 1 runs from action_valid through
the action stage into the queue head enable (6.99 ns, 5.33 ns of it
routing, seven LUTs), and that of seed 2 is the set fill, from the place
state through the two chained place steps (6.78 ns, eight LUTs):

```
seed 1  action_valid_TRELLIS_FF_Q -> queue_head_TRELLIS_FF_Q_CE_LUT4_C_Z_TRELLIS_FF_DI
seed 2  place_position_TRELLIS_FF_Q_1 -> position1_LUT4_Z_1_D_LUT4_D_Z_..._LUT4_Z_B_LUT4
```

The set fill path lies inside the set fill and was not among the routed
failures. The figures of 2f8a90e, b8e597d and 3ce459c differ by up to
10 MHz, although the changes between them did not touch the worst paths,
which shows the spread of LUT mapping and placement from one netlist to
the next.

## 4. Cycles at the ports

The port traces of the unit testbench (seeds 1 to 3) were written by a
trace module that is not in the repository and compared cycle by cycle
between 691fbfd and each commit. Broadcasts, set reads, slot rows
and the hit and miss flags are the same in every cycle. Two ports changed,
as given in the following table.

| Port or path                       | Change |
|------------------------------------|--------|
| delivered_groups_a/b_gray          | unchanged in the last commit |
| request_ready                      | rises one cycle later after a pop while requests are queued |
| request to first broadcast beat    | no cycle added |
| broadcast end to slot free         | no cycle added |
| release to loader reopen           | one fit cycle added |
| read queue pop in the cycle of a release | waits one cycle |

## 5. Not run or not met

The registered delivery counts of 3a38683 made the top-level case
bank-release-acc-reset fail at all six offsets, so c8319b9 took them back.
Section 6 gives the cause, which lies in the load check of the testbench,
and the form of the counts in 0658021 that keeps their timing. The rows of
5bb8f38 and 0658021 in section 3 were not measured with `ltp`. The top-level
stalls and resets cases ran on 3ce459c only.

The full-rate new-sector case (`tb/performance/run.sh new_sector`) was not
rerun. The resolver's group match (descriptor against the port's open
group), the line state and waiting count updates, the tag compares of the
probe and the set fill's place chain still reach 7 or 8 LUT levels in the
synthesized netlist. The Murphi cycle model was not extended to the
registered copies.

## 6. Delivery counts and bank-release-acc-reset

The case bank-release-acc-reset was run at offset 0 on the design of
5bb8f38 and on the same design with the counts of 3a38683, with probes on
the scheduler that were not committed. Both runs took the swap at event 6
and ended the drain at 474.04 us, where the acc reset started. The first
difference was the fall of the scheduler's waiting group count at
467.92 us, one acc cycle later with the registered counts, and busy fell
one acc cycle later with it. The upstream sources then sent the next
groups of event 6 later, so that they met the busy raised at 468.44 us and
waited until 471.17 us. Event 7 therefore entered the scheduler at
473.77 us, before the reset, and the reset cut it as well as event 6.

```
5bb8f38   note: port A event 6 reported incomplete after 6 of 11 records
3a38683   note: port A event 6 reported incomplete after 4 of 11 records
3a38683   note: port A event 7 reported incomplete after 5 of 9 records
3a38683   ERROR load 1 starts at event 8, allowed 2 ... 7
```

The group headers of events 6 and 7 carried bank 1, so the swap event was
inside its range and no protocol rule was broken. The load check took the
first complete event of a load as its switch. An event that is cut on both
ports matches no load, so the check failed whenever a reset cut every event
from the swap event to the newest event sent when ACTIVE_BANK showed the
new bank. The check (d397c79) now places the switch after the last event of
an earlier load and at or before the first event of the new load, and that
interval must meet the range.

The counts of 0658021 register a delivering join, which takes the next
step, while the broadcast arrivals wait in the pending count, which steps
down only when no join is registered. The pending count plus the join
register equals the former pending count in every cycle. A temporal
induction with `sat -tempinduct` in yosys on a miter of the two forms (not
committed) proved the delivered counts equal under the bound of the 7-bit
pending count, and it failed when the join term was taken out of the
step-down. The miter leaves the arrivals and the join free. The LUT levels
in front of the delivery count registers, from `flow/lut_depth.py` after
the block RAMs are deleted from the synthesized netlist, are given in the
following table.

| Registers            | 5bb8f38 | 0658021 |
|----------------------|---------|---------|
| pending_a, pending_b | 6       | 5       |
| joined_a, joined_b   | none    | 5       |
| delivery steps (CE)  | 2       | 3       |
| Whole cache, deepest | 8       | 8       |

The deepest pending input of 5bb8f38 ran from action_port through the
action stage into the carry chain. The worst path of 5bb8f38 on seed 1
ended in that chain. On 0658021 the worst path of seed 1 runs from
bus_active through the lookup hit, queue_push and slot_allocated into a
slot table enable (7.10 ns, 5.45 ns of it routing), and that of seed 2 ends
in the resolver's group close. The figures of both seeds lie within the
spread noted in section 3.

The following runs were made on 0658021. The unit testbench
(`tb/constants/run.sh`) passed its three seeds and caught its six planted
faults. The top-level smoke case passed 10 checks, and `tb/top/run.sh bank`
passed all 23 runs with 306 checks, bank-release-acc-reset at offsets 0 to
12 included. The delivered counts of 0658021 move as those of 5bb8f38, so
these runs do not exercise the changed check on a cut swap event. The
design with the counts of 3a38683 was not rerun with the changed check.


## 7. Resolver decode, registered (trial, not merged)

The worst fit path of every routed seed of fe7f788 (11.13 to 12.40 ns, 9
LUT levels) started at a slot buffer register, selected the descriptor of
the resolved half, selected the port state by its port, compared event and
group, and ended in group_closed_open and the other reference events. The
same decode drove the enables of the dispatch registers.

A first trial registered the descriptor of the resolved half and its
decode in every cycle, and let DECODE act only on a copy taken in an
earlier DECODE cycle without action. Out of context at 133 MHz the cache
went from 140.79 and 140.41 MHz (c6081e1, seeds 1 and 2) to 152.14 and
147.17 MHz, and group_closed_open from 8 to 4 LUT levels. DECODE then acts
one cycle after a half becomes ready, and the full-rate new-sector case,
run with 10,000 seeds, showed the cost.

| Cache                  | Sustained rate  | Busy, each port | Latency max | Rate check |
|------------------------|-----------------|-----------------|-------------|------------|
| c6081e1                | 6.007 M seeds/s | 50.47 %         | 12.850 us   | pass       |
| registered decode      | 5.999 M seeds/s | 50.22 %         | 12.426 us   | fail       |

Every record was equal to the model's in both runs. The trial was dropped
for the form of section 8, which costs no cycle.

## 8. Resolver decode from match flags (c95d58d)

The event and group compare of each half against each port's state is now
kept in four flags (port_match), with a fifth (halves_same) for the compare
of the two halves. A half is written only while it is not full and a
port's event and group only by ASSIGN, whose half is full, so the flags
move with exactly these two writes, and d_new_group reads one flag instead
of two 24-bit compares behind two multiplexers. The resolved slot is kept
one-hot as well, so the commit, seed_taken and group_closed_last need no
slot state multiplexer.

The unit testbench checks the flags and the one-hot slot against the
compares in every cycle, and the planted fault match_not_moved of its run
script (flags not moved by the ASSIGN write) fails that check. With a
per-cycle trace of every output port added to the testbench, c6081e1 and
c95d58d gave identical traces on seeds 1 to 3 (35,140, 35,289 and 35,194
cycles), so the change adds no cycle anywhere. The trace was a one-off
check and is not part of the run script.

`OOC_UNITS=constant_cache OOC_SEEDS=1 flow/ooc_units.sh` gave 146.20 MHz
at the 133 MHz target with 4,320 LUT4 (c95d58d, seed 1). The deepest input
of the cache is still 8 LUT levels (14 register inputs, `flow/lut_depth.py`
with the block RAMs removed). They are in the queue match of ASSIGN, the
action stage, the set fill and four of the reference event registers,
whose input cones were not traced to tell which event they are. The
full-rate runs on the merged design are given in runs/pnr-grade8-resolver.
