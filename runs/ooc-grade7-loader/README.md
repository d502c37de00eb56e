# Out-of-context timing of the table loader on grade 7

The table store (`table_memory`, which holds the table loader, the SDRAM
controller and their FIFOs) and the quad-SPI port were placed and routed
alone on the LFE5U-85F-7 with `flow/ooc_units.sh`, seeds 1 and 2, one unit
a run (`OOC_UNITS=table_memory` and `OOC_UNITS=qspi_port`,
`OOC_SEEDS="1 2"`). The targets are the clocks plus a third: sdram and fit
133 MHz, qspi 67 MHz.

## 1. Cause

The loader's handled count was re-based in the cycle of a load check, and
the check was formed from the live write handshake. Its select reached the
twelve count registers through the quiet test, which took `write_accept`
(the controller's unregistered open-row compare), `write_done` and the
34-bit movement compare in the same cycle. `flow/lut_depth.py` on the
netlist of cd56752 (block RAMs removed from a copy) puts the twelve handled
inputs and `sample_mismatch` at 8 LUT levels, the deepest level of the unit.

## 2. Fix

b189ef9 registers the activity of the loader (`stirred`: movement, write
accept, write done, a skipped item or a check) and the end of the quiet
spell (`quiet_full`), so a check is one LUT on three registers. The
difference of attempts and queued items is registered (`balance`), the
shortfall is the equality of `balance` and the handled count, and a check
re-bases the count to `balance`. The spell holds every input steady for the
two cycles of that lag, and no item is counted in the cycle of a check, so
the count stays exact. The check and a command at the head of the loader
FIFO complete one SDRAM cycle later than before. The handled inputs are now
at 2 LUT levels, and the unit's endpoints at 8 levels fell from 115 to 88.

The commits 0ac697d and dc21f25 before it change the load check itself (a
clear keeps a loss reported while it was queued) and are included in the
after figures.

## 3. Results

The results are given in the following table. LUTs are nextpnr's
TRELLIS_COMB count and FFs its TRELLIS_FF count.

| Unit         | Commit  | Seed | sdram (MHz) | fit (MHz) | qspi (MHz) | LUTs  | FFs   | Met |
|--------------|---------|------|-------------|-----------|------------|-------|-------|-----|
| table_memory | cd56752 | 1    | 112.65      | 150.01    | 177.24     | 1,471 | 1,093 | no  |
| table_memory | cd56752 | 2    | 123.09      | 146.11    | 185.19     | 1,471 | 1,093 | no  |
| table_memory | b189ef9 | 1    | 122.25      | 158.25    | 170.39     | 1,486 | 1,118 | no  |
| table_memory | b189ef9 | 2    | 128.06      | 154.18    | 186.88     | 1,486 | 1,118 | no  |
| qspi_port    | cd56752 | 1    |             | 534.47    | 179.53     | 417   | 462   | yes |
| qspi_port    | cd56752 | 2    |             | 528.82    | 186.53     | 417   | 462   | yes |
| qspi_port    | b189ef9 | 1, 2 |             | same      | same       | 417   | 462   | yes |

The quad-SPI port is unchanged, and its netlist of b189ef9 is identical to
that of cd56752. The loader alone, synthesized with `synth_ecp5 -nowidelut`,
is listed in the following table.

| Commit  | LUT4 | CCU2C | FF  |
|---------|------|-------|-----|
| cd56752 | 230  | 72    | 330 |
| dc21f25 | 247  | 77    | 341 |
| b189ef9 | 257  | 71    | 355 |

The load check fix adds the count of items queued at a report and its flag
(11 FFs). The registered check adds 14 FFs, and the LUT count with each
CCU2C taken as two falls from 401 to 399.

## 4. What is not met

The table store still misses its SDRAM clock on both seeds, by 0.66 ns and
0.29 ns. Hold is met on every clock of both runs. The worst paths now lie
inside the SDRAM controller, from its command, bank and state registers
through the open-row compare and `write_accept` into the command decision:

```
table_memory b189ef9 seed 1, sdram_clock 122.25 MHz, 8.18 ns
clk-to-q  controller.command_bank
logic     7 LUTs: open-row compare, write_accept, command and state decode
routing   6.26 ns
setup     controller.state
```

The loader endpoints still at 7 and 8 levels are all fed by `write_accept`
(head-stage read pointer, `checked`, `stirred`), apart from the Gray to
binary decode of the synchronized attempt count and the loader FIFO's fetch
logic. The controller is changed separately to register `write_accept` at
its source. The whole design was not placed and routed on grade 7 here.
