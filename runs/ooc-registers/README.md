# Out-of-context timing of the register file and quad-SPI port, fit-clock splits

In the routed whole design of 08165e2 two register-file families failed
the fit clock on all four seeds (runs/pnr-grade8-closure, section 3). The
swap-outstanding count took the bus decode of a SWAP write, the sum of the
loader's passed and refused deltas, the increment, a compare and a
subtraction in one cycle, with three carry chains in series. The read
multiplexer took the whole register map and the counter RAM into
`bus_read_data` in one cycle, from 15 to 27 inputs a bit. Both meet 133 MHz
alone, so the runs below judge them by their logic depth as well as by
their frequency.

e50d2dd registers the SWAP request and the settled sum, then their
difference, so the count itself takes one subtraction and a clamp. Every
stage is cleared under the SDRAM flush, which drops the same swaps as
before. 7805ac0 registers one word per group of eight addresses and the
counter word, and picks the group one cycle after the read strobe. The
quad-SPI port takes the answer one fit cycle later, which raises its
minimum fit clock from 58.3 MHz to 66.7 MHz (register specification,
section 2.2).

## 1. Results

Both units were run with `OOC_UNITS=register_file` and `OOC_UNITS=qspi_port`
through `flow/ooc_units.sh` on seeds 1 and 2, at 133 MHz fit and 67 MHz
qspi. LUTs are nextpnr's TRELLIS_COMB count. The levels are those of
`flow/lut_depth.py` on the synthesized netlist, where a carry chain counts
one level. The figures are given in the following table.

| Unit          | Commit  | LUTs  | FFs | Seed 1 (MHz)            | Seed 2 (MHz)            | Deepest levels | Met |
|---------------|---------|-------|-----|-------------------------|-------------------------|----------------|-----|
| register_file | 691fbfd | 1,217 | 788 | 211.51                  | 208.07                  | 8              | yes |
| register_file | 7805ac0 | 1,322 | 927 | 230.20                  | 220.56                  | 4              | yes |
| qspi_port     | 691fbfd | 417   | 457 | qspi 228.78, fit 532.48 | qspi 211.33, fit 606.06 | 5              | yes |
| qspi_port     | 7805ac0 | 418   | 458 | qspi 214.36, fit 501.76 | qspi 207.21, fit 601.68 | 5              | yes |

On 691fbfd the register file had 23 inputs at 7 or 8 levels, all of them
`bus_read_data`, and the 8 inputs of the swap count were at 6 levels. On 7805ac0 the deepest
inputs are at 4 levels, the write decode of the configuration registers
from the bus address. The deepest path of the quad-SPI port is on the SCK
side and did not change.

The worst path of seed 1 on 691fbfd ran 23 steps from the deltas through
three carry chains into the swap count, and that of seed 2 from the counter
bank's registers through the counter read and the read multiplexer (lines
of 691fbfd):

```
691fbfd seed 1  clock 211.51 MHz  4.73 ns, 10 logic cells, routing 2.67 ns
                deltas (register_file.v:158) -> swaps_outstanding (register_file.v:265)
691fbfd seed 2  clock 208.07 MHz  4.81 ns, 5 logic cells, routing 3.51 ns
                counter_bank.v:44 -> bus_read_data (register_file.v:394)
```

On 7805ac0 the worst path on both seeds runs 19 steps from the deltas through the
sum of refused and dropped table words into a counter's pending count
(counter_bank.v:32), two carry chains and 3 levels:

```
7805ac0 seed 1  clock 230.20 MHz  4.34 ns, 8 logic cells, routing 2.36 ns
7805ac0 seed 2  clock 220.56 MHz  4.53 ns, 8 logic cells, routing 2.57 ns
```

yosys `ltp -noff` walks through TRELLIS_FF cells, so it was run with them
and the distributed RAMs left out of the selection
(`ltp -noff t:TRELLIS_FF t:TRELLIS_DPR16X4 %u %n`). It gives 16 for the
register file and 12 for the quad-SPI port on both commits. Those are the
counter RAM's 32-bit update adder and the 12-bit loader attempt count,
single carry chains of 16 and 12 CCU2C cells.

## 2. Port timing and tests

A read now leaves `bus_read_data` two fit cycles after `bus_read` instead of
one, and the acknowledge comes at most 8 fit cycles after the request
instead of 7. The swap count takes a SWAP write 3 fit cycles after it
reaches the register file instead of 1, and a passed or refused swap at
most 7 fit cycles after the loader's count instead of 5. The control bench
runs every check at a fit clock of 67.1 MHz as well, and its first read
fails at 64.9 MHz, as it must below the new minimum. With the RTL and
bench of 691fbfd the register transfers pass at 60.6 MHz and fail at 57.1
MHz, below the old minimum. That bench also failed its clear-and-increment
check at 60.6 and 67.1 MHz, because it let the event go before the write
reached the fit domain, and 7805ac0 makes it wait for the write.

On 7805ac0 `tb/control/run.sh` (13 of 13), `make lint` and the top-level
cases smoke, stalls and registers pass. The resets (8 runs), swap,
registers and the 23 runs of the bank cases passed on the same RTL with a
comment not yet reworded, 305 checks in the bank cases. The whole
design was not placed and routed, so the routed effect of both changes
is not yet known.
