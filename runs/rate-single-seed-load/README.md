# Full-rate run: 1-seed groups during a table load

Commit: 2ac179b, with the RTL of b2024ca.

Command:

    JOBS=2 tb/performance/run.sh single_seed_load

The whole of `refit_top` was simulated in Verilator 5.046 from the input
lanes to the output lanes as in `runs/rate-balanced`. The stimulus held
64,000 seeds at full occupancy in 64,000 groups of one seed over 10,662
events, every group on a new sector, offered at 6.03 M seeds/s with half on
each port. As in `runs/rate-table-load`, both SDRAM banks were preloaded
with the sets of constants seed 1 and bank 1 was active, and 20 us after
the stream had started the testbench wrote the whole of a bank of
constants seed 2 into the standby bank 0 over quad-SPI at an SCK of
50 MHz, then wrote SWAP and read STATUS until the swap completed or 2 ms
had passed. Events 8,441 to 10,662 were modelled with both banks. The
simulation took 4,363 s of wall time for 65.7 ms of simulated time (source
digest `841fec05eb4cbb43`).

## 1. Results

The figures of the run are given in the following table.

| Figure                            | Whole run      | During the load | Target  |
|-----------------------------------|----------------|-----------------|---------|
| seeds                             | 64,000         | 58,160          |         |
| offered rate (M seeds/s)          | 6.030          |                 |         |
| sustained rate (M seeds/s)        | 0.979          | 0.972           | none    |
| busy duty, each port              | 91.16 %        | 91.25 %         | raised  |
| latency max (us)                  | 23.200         | 23.200          | 25 max  |
| latency 99.9th percentile (us)    | 23.065         | 23.074          |         |
| latency mean (us)                 | 13.655         |                 |         |
| seeds without a record            | 0              |                 | 0       |
| records differing from the model  | 0              |                 | 0       |
| output link and SDRAM errors      | 0              |                 | 0       |
| SDRAM set reads                   | 63,984         |                 |         |
| set read interval min / median    | 940 / 940 ns   |                 |         |
| table load time                   | 59.843 ms      |                 | 100 ms  |
| SDRAM write commands              | 348,110        |                 | 368,640 |
| table words wrong in the SDRAM    | 217,969        |                 | 0       |
| STATUS 2 ms after SWAP            | 0x1eb          |                 | 0x1e1   |
| swap event / allowed / modelled   | none / 9,679 ... 10,053 / 8,441 ... 10,662 | |   |
| events on the old / new bank      | 10,662 / 0     |                 |         |
| verdict                           | fail           |                 |         |

Busy is raised, no seed is dropped, every record equals the model of the
old bank, and the worst latency of 23.2 us lies below the 24.5 us bound
of the specification, section 5.1, for BUSY_GROUPS of 4 with the loader's
share. The table load fails. 20,530 of the 368,640 table words never
reached the SDRAM, LOAD_ERROR was set, and the swap was refused, so the
stream never used the new bank. Three checks fail: whole table bank
written, swap done without load error, and one bank per event.

## 2. Cause

The first wrong word is word 61 of sector 113, written about 1.65 ms into
the load. The specification, section 8, gives the loader one burst of
16 words in every 256 cycles, 6.25 M words/s, against the 6.16 M words/s
that the quad-SPI transfers deliver. While set reads keep the SDRAM busy,
only the urgent bursts on this credit write. A burst ends at the end of an
SDRAM row, and one row of 256 words holds the 180 set words of two
sectors. A row therefore takes 12 credits, 11 full bursts and one of
4 words, so the share falls to about 15 words per credit, or 5.86 M
words/s. The 512-word loader FIFO then fills in about 1.7 ms, which
matches sector 113, and every later shortfall drops words. This follows
from reading `sdram_controller.v` and from the two trials below. No
waveform was taken.

A trial load of 400 sectors (`TB_ARGS="+load_sectors=400
+max_time_us=7000"`, same stimulus) was run on the RTL of b2024ca and with
LOADER_WINDOW set to 240 in a copy of `sdram_controller.v`
(`SOURCE_OVERRIDE`). The trials are compared in the following table.

| Figure                          | LOADER_WINDOW 256 | LOADER_WINDOW 240 |
|---------------------------------|-------------------|-------------------|
| SDRAM write commands            | 34,449 of 36,000  | 36,000 of 36,000  |
| first wrong table word          | sector 113, word 61 | sector 400 (not loaded) |
| swap                            | not done          | done, STATUS 0x1e1 |

With 16 words in every 240 cycles the rounded share covers the quad-SPI
rate and no word is lost. That trial is no fix. It raises the loader's
share of the SDRAM, which lengthens the set read interval that the latency
bound of the specification, section 5.1, rests on, and the records after
its swap differ from the stimulus, which modelled the swap of a full load.
A burst that continues into the next row, or a credit counted in words,
would keep the share at its specified figure. Either changes the
SDRAM controller and needs a design review.

## 3. Output

    297.611 us: table load of 4096 sectors into bank 0
    60140.171 us: table load done
    ERROR swap to bank 0 not seen, status 000001eb at 62140.741 us
    ERROR table bank 0 sector 113 word 61: 8003d0ed, expected f3838fff
    65677.464 us: end of run (all_records), 32000 + 32000 seeds in, 32000 + 32000 seed records out, 1 errors
    - Verilator: $finish at 66ms; walltime 4363.008 s; speed 15.057 us/s
    PASS busy raised
    PASS every seed answered within 25 us
    FAIL whole table bank written and equal to the table
    FAIL swap done without load error
    FAIL one bank per event, old before the swap event and new from it

## 4. Checks of the checks

A copy of the run with one seed answered 25.001 us after its input fails
the latency check, and a copy with no busy time fails the busy check.

## 5. Not covered

The records of the new bank after a swap were not compared, because no
swap happened. The latency with the loader taking its full share after a
fix is not known. `evaluate.py` gives the 2 ms time-out of the STATUS
polling as "swap request to swap done" when the swap is never seen. The
trials ran 400 sectors only and stopped at 7 ms.
