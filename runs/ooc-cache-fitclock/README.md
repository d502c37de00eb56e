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
| (last)  | delivery counts of 3a38683 taken back | none, see section 5 |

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
bank-release-acc-reset fail at all six offsets, 0 to 12 (load 1 first seen at event 8,
allowed 2 to 7), and the case passed at offset 0 with only that change
taken back (offsets 0 to 8 passed on that source), so the last commit restores the pending counts fed straight
from the action stage. That path into the count carry chain is open again,
and the figures of section 3 were not rerun without it. The top-level
smoke, stalls and resets cases ran on 3ce459c only.

The full-rate new-sector case (`tb/performance/run.sh new_sector`) was not
rerun. The resolver's group match (descriptor against the port's open
group), the line state and waiting count updates, the tag compares of the
probe and the set fill's place chain still reach 7 or 8 LUT levels in the
synthesized netlist. The Murphi cycle model was not extended to the
registered copies.
