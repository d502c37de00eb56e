# Out-of-context timing of the table loader and sector scheduler

The routed run of c6081e1 (runs/pnr-grade8-resolver, section 1) missed two
clocks that the release run had met. The SDRAM clock failed on the CE of
the table loader's head entry (table_loader.v line 146, 10.93 ns on seed
3), an 11-level path from the controller's write_accept through
write_done, sample_skip and item_skip into head_taken. The acc clock
failed on the scheduler's request registers (sector_scheduler.v line 419,
14.06 ns on seed 3), an 11-level path from row_accept through head_last and
row_group_last into admit_group.

## 1. Changes

fa4bdf2 turns the loader's head and spare registers into two entries with
a write and a read pointer of their own. The 36 entry flip-flops load only
when an item is taken, so the SDRAM write handshake reaches only the read
pointer and the valid flags. The command check at the head uses a quiet
test without the write_accept and write_done terms. That is the same test,
because a command at the head rules out a write accept and every write done
follows an accept that cleared the quiet count (QUIET_CYCLES is above 0).
d57e9d7 forms each port's accept, descriptor and admission terms from that
port's own head registers and picks between the ports at the end. The
request fields load in every cycle that the request register is free, and
only request_valid waits for admit_group. Neither unit changes a cycle at
its ports. The request fields now follow the chosen row while
request_valid is low, and the cache takes them only with valid.

## 2. Results

`flow/ooc_units.sh` with one unit and one seed a run gave the following
figures (MHz). The table store runs on its SDRAM, fit and quad-SPI clocks
at 133, 133 and 67 MHz.

| Unit | Seed | Target | b46b19e | After | LUT4 before, after |
|---|---|---|---|---|---|
| table_memory | 1 | 133 | 117.97 (miss) | 139.04 (fa4bdf2) | 1,452, 1,471 |
| table_memory | 2 | 133 | 134.83 | 147.78 (fa4bdf2) | 1,452, 1,471 |
| sector_scheduler | 1 | 100 | 125.94 | 139.80 (d57e9d7) | 1,787, 1,791 |
| sector_scheduler | 2 | 100 | 131.91 | 137.32 (d57e9d7) | 1,787, 1,791 |

`flow/lut_depth.py` (block RAMs removed from a copy of the netlist) puts
the head entry's enable at 2 LUT levels, down from 9. About 115 inputs of
the table store are still at 8 levels, the controller's command and state
registers and the loader's handled, sample and read pointer registers,
all fed by write_accept, whose 14-bit row compare is not registered. The
scheduler's request field enables went from 7 levels to 1, its inputs at 8
levels from 103 to 13, but request_valid and request_bank are still at 7
through the swap and origin event compares. The deepest input, at 9
levels, is the Gray to binary conversion of the synchronized counts, off
the admission path.

## 3. Tests and what was not run

tb/sdram (11 of 11, set read rate under load 0.970 M sets/s, deepest FIFO
level 20, as before) and the top cases smoke, stalls, swap and the eight
reset cases passed on fa4bdf2. tb/scheduler with its planted faults, lint,
the planted-fault rows M03 and M05, and the top cases smoke, stalls, swap,
the eight reset cases, bank-swap-event, bank-swap-after-acc-reset,
bank-stalled-port and bank-keep-swap-event passed on d57e9d7. The
remaining bank and pipe cases, the four-state run and the full-rate runs
were run on the merged design and are given in runs/pnr-grade8-resolver.
