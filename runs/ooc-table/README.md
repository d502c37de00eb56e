# Out-of-context timing of the table store, quad-SPI port and register file

The table store (`table_memory`, with the table loader, the SDRAM
controller and its three FIFOs), the quad-SPI port and the register file
were each synthesized with `flow/synth.tcl` and placed and routed alone
with `flow/ooc.sh` on seeds 1 and 2, with the clock periods of
`flow/table_memory.sdc` and `flow/qspi_port.sdc`. Every target is the
unit's clock plus a third: sdram and fit 133 MHz, qspi 67 MHz. The
`syn_useioff` attribute of the SDRAM pin registers was removed from the
netlist first, as `flow/ooc_units.sh` does, because nextpnr can only meet
it at a pad.

## 1. Results

The final figures are given in the following table. LUTs are nextpnr's
TRELLIS_COMB count. The quad-SPI port figure is for a half period, because
its read data leaves on the falling edge of SCK.

| Unit          | Commit  | LUTs  | FFs | Seed 1 (MHz)                          | Seed 2 (MHz)                          | Met |
|---------------|---------|-------|-----|---------------------------------------|---------------------------------------|-----|
| table_memory  | b6669ec | 1,184 | 946 | sdram 133.82, fit 186.43, qspi 220.70 | sdram 135.94, fit 185.70, qspi 224.32 | yes |
| qspi_port     | 22d8398 | 384   | 455 | qspi 125.98, fit 527.98               | qspi 114.89, fit 497.27               | yes |
| register_file | 22d8398 | 1,210 | 784 | 198.89                                | 183.32                                | yes |

The worst SDRAM-clock path of the table store is now the controller's own
command decision in the idle state, eight LUTs with 75 % of the delay in
routing:

```
table_memory seed 1, sdram_clock 133.82 MHz, 7.47 ns
clk-to-q  0.395  controller.command_..._TRELLIS_FF.Q
logic     8 x 0.18 through command, command_address and state decode
routing   5.64
setup           controller.state_..._TRELLIS_FF_CE.CE
```

## 2. Deciding runs

The runs that changed the design are listed in the following table. The
first row is the design of 54be312 with only the DQ tristate moved into
`refit_top`, which is needed before the store can be placed alone.

| Run | Design                                | sdram seed 1 | sdram seed 2 | LUTs  | Worst SDRAM path                                                |
|-----|---------------------------------------|--------------|--------------|-------|-----------------------------------------------------------------|
| 1   | 54be312, DQ tristate in the top level | 133.26       | 134.59       | 1,135 | swap toggle, loader head decode, write accept, command, state   |
| 2   | loader head stage                     | 138.37       | 149.37       | 1,183 | open row compare, write accept, load check, handled count       |
| 3   | shortfall flag registered (22d8398)   | 123.85       | 127.24       | 1,183 | open row compare, state, write accept, head stage enable        |
| 4   | controller write window registered    | 129.48       | 134.17       | 1,198 | release synchronizer, writable, write accept, head stage enable |
| 5   | writable flag registered (b6669ec)    | 133.82       | 135.94       | 1,184 | controller command decision in the idle state                   |

In the routed whole design of 6c173a2 the worst SDRAM-clock path ran 29
steps from the loader's release synchronizer through the head decode, the
write accept and the FIFO's pop logic back into the loader, at 12.88 ns.
Run 2 put a two-entry registered head stage between the FIFO and the
loader, so the FIFO is popped from a flop and that loop is gone. The
write accept still reached the head stage enable through the open row
compare and the state decode, and run 3 missed on both seeds with that
path. Run 4 keeps `state == STATE_WRITE && count != LOADER_BURST` as a
register (`write_window`), and run 5 registers the loader's writable flag
from the next swap toggle. The flag still falls in the cycle the toggle
flips, and it now rises one cycle after a release, together with the
standby bank.

On the quad-SPI side the routed path of 11.99 ns ran from the `qspi_io`
pads through the item decode into the loader FIFO's write pointer. The
item is pushed on the edge that samples its last nibble, because SCK may
stop after it, so the push cannot be registered. The front end now
decodes the item kind on the nibble before, and the pads reach
`loader_valid` through one LUT. The rest of that path is inside the FIFO
and is timed only in the whole design.

## 3. Logic cells

The cell counts of synthesis at b6669ec (`synth_ecp5 -nowidelut -noflatten`)
are given in the following table, with each CCU2C counted as two LUTs.
The table loader and the SDRAM controller together take 649 LUTs against
the 1,800 of the customer's estimate, and the whole table store with its
three FIFOs takes 1,184 LUTs after placement and 2 of the 4 block RAMs
estimated. The register file, the counter bank and the quad-SPI port
together take 1,594 LUTs after placement, against 2,500 estimated for the
register bus, the counters and the link transmitter together.

| Module           | LUT4 | CCU2C | LUTs in all | FFs | RAM            |
|------------------|------|-------|-------------|-----|----------------|
| table_loader     | 223  | 72    | 367         | 297 | none           |
| sdram_controller | 230  | 26    | 282         | 225 | none           |
| register_file    | 389  | 42    | 473         | 487 | none           |
| counter_bank     | 415  | 83    | 581         | 193 | 16 DPR16X4     |
| qspi_port        | 297  | 36    | 369         | 458 | none           |

No logic was found that no function needs. The shortfall of the load check
became a one-bit flag (eleven flip-flops fewer). The pending counts of the
counter bank are 8 bits wide for every counter, although a one-bit event
source can add at most 16 between two updates, so 5 bits would do for the
twelve single-event counters. That was not changed.

## 4. Not done or not checked

The table store meets its targets by 0.05 ns (seed 1) and 0.16 ns (seed 2),
so the margin is thin. The idle-state command decision of the controller
(timer, refresh, read and write requests) is eight LUTs deep and was not
pipelined. The FIFO-driven ports of `table_memory` (`loader_ready`,
`request_ready`, `response_valid`) are the AND of two flops inside
`dual_clock_fifo` rather than one flop. `loader_valid` and `loader_data`
of the quad-SPI port stay combinational for the reason above. None of the
units was placed and routed in the whole design.

## 5. Register file with the swap settle count

The register file gained a 4-bit count that holds the pending swap count at
zero for 8 fit cycles after an SDRAM-domain reset. It was run again with
`OOC_UNITS=register_file OOC_SEEDS="1 2" flow/ooc_units.sh`, and the file
of 9dede46 with `flow/ooc.sh` on the same seeds for the figures before.
The results are given in the following table (target 133 MHz).

| Commit  | LUTs  | Seed 1 (MHz) | Seed 2 (MHz) | Met |
|---------|-------|--------------|--------------|-----|
| 9dede46 | 1,210 | 198.89       | 183.32       | yes |
| d405964 | 1,217 | 211.51       | 208.07       | yes |

Both targets are still met. The worst path of every run starts at a flop
that synthesis named after the event counter inputs (sequence_error_a
before, cache_miss after). Why the runs after the change are faster was
not analysed.
