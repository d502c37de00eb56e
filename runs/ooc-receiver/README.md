# Timing and size of one link receiver

## 1. Setup

One input port (`port_input` with its lanes, training, record check, staging,
block builder and port buffer) was synthesized with Yosys 0.69
(`synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11.1 on the
LFE5U-85F, speed grade 8, CABGA381. nextpnr cannot pack the receiver out of
context, because every DELAYF and IDDRX2F must sit at a top-level pin:

```
ERROR: DELAYF 'receiver.lanes[7].input_lane.delay' must be connected directly to top level input or output
```

The port was therefore placed on the port A pins of the board constraints with
the pin harness, two seeds side by side. The harness folds the outputs into a
few parity flops, so no logic is removed, and gives the fit clock its own pin.
The targets are a third above each clock: port_clock 160 MHz, acc 100 MHz and
fit 133 MHz.

```sh
tb/link/par.sh receiver 1 2
```

The figures of each submodule come from a flat synthesis of that module alone,
for example:

```sh
yosys -p "read_verilog rtl/link/link_lane.v; synth_ecp5 -top link_lane -nowidelut; stat"
```

## 2. Results

The placed and routed runs are given in the following table. The runs of
54be312 used the harness of 907f73e.

| Commit  | Seed | port_clock (MHz) | acc (MHz) | fit (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---------|-----:|-----------------:|----------:|----------:|-------------:|-----------:|
| 54be312 | 1    | 170.65           | 167.08    | 340.02    | 4,057        | 3,067      |
| 54be312 | 2    | 178.16           | 173.40    | 334.45    | 4,057        | 3,067      |
| 907f73e | 1    | 169.15           | 179.73    | 337.72    | 3,245        | 3,215      |
| 907f73e | 2    | 161.50           | 171.47    | 343.64    | 3,245        | 3,215      |
| 9d90cbf | 1    | 175.56           | 170.30    | 342.00    | 3,265        | 3,247      |
| 9d90cbf | 2    | 167.08           | 174.46    | 323.00    | 3,265        | 3,247      |

Every clock meets its target on every seed, and no hold violation is reported.
On 9d90cbf the worst path of seed 1 runs inside the record stage of the record
check, from one of its registers through six LUTs to another, and that of
seed 2 from the staging block RAM into its fabric output register:

```
seed 1
Info: Max frequency for clock              '$glbnet$port_clock': 175.56 MHz (PASS at 160.00 MHz)
Info: 1.48 ns logic, 4.22 ns routing
seed 2
Info: Max frequency for clock              '$glbnet$port_clock': 167.08 MHz (PASS at 160.00 MHz)
Info: 4.26 ns logic, 1.72 ns routing
```

The 4.26 ns of seed 2 are the block RAM's clock to output.

The size of each submodule is given in the following table for 54be312 and
9d90cbf. LUTs count a LUT4 once and a CCU2C twice. The record check includes
its CRC network.

| Submodule            | Count | LUTs before | LUTs after | FFs before | FFs after |
|----------------------|------:|------------:|-----------:|-----------:|----------:|
| link_lane            | 8     | 209         | 114        | 115        | 70        |
| link_training        | 1     | 242         | 393        | 143        | 557       |
| link_record_check    | 1     | 872         | 717        | 439        | 407       |
| link_block_builder   | 1     | 619         | 620        | 1,144      | 1,144     |
| link_staging         | 1     | 87          | 89         | 66         | 66        |
| dual_clock_fifo      | 1     | 200         | 198        | 141        | 141       |
| **port_input, flat** | 1     | **3,662**   | **3,020**  | **3,106**  | **3,286** |

## 3. Changes

The largest share was the eye search that every lane kept for itself (85 LUTs a
lane). Its registers now form one ring of eight entries in the training, which
turns through a single update stage after each sweep window, one lane a cycle.
After the last window a second turn at half rate registers each lane's centring
target from the ring head. CENTER_LOAD waits 32 cycles instead of 4 so that
both turns end before the targets are taken. The centring targets of the long
link case are 42 77 25 42 26 52 84 67 for lanes 0 to 7 before and after.

The record check computed the CRC of the data word in the decode stage and the
CRC of the state in the loop, which is two full parity networks. Because the
word is as wide as the CRC, the word is now XORed into the state ahead of one
network (155 LUTs less).

The training takes its idle compare from its own copy of the aligned word, so
the word register that failed in the routed design feeds the record check
alone. Yosys merged the copy into the word register while it was only marked
`keep` (907f73e), so the copy now has a reset, which keeps it apart.

Rows, level and busy now leave `port_input` from flops. The rows pass an
output register with a skid register, so block_ready no longer reaches the
port buffer, and the level counts the staged rows.

Three trials were dropped. Clearing the candidate slots on the way out of the
block builder instead of at the load gave 631 against 587 LUT4. Working out the
centring target in the update stage itself limited the port clock to
155.57/149.01 MHz. Resolving the event order from a registered difference moved
two levels into the record stage and gave 153.82/153.52 MHz.

## 4. Port timing

The changes seen at the ports of `port_input` are listed in the following
table.

| Signal       | Change                                              |
|--------------|-----------------------------------------------------|
| block_valid  | one acc cycle later, driven from a flop             |
| block_data   | one acc cycle later, driven from a flop             |
| block_level  | counts the two staged rows, driven from a flop      |
| rx_busy      | one acc cycle later, preset while acc is in reset   |
| locked       | 28 port cycles later in each training attempt       |

## 5. Open points

The receiver stays above the customer's estimate of 2,200 LUTs. The block
builder selects one of seven 72-bit rows by row index, which takes about 490
LUT4. A rotating row register would need one LUT per stored bit (504) and was
not tried. The eight lanes keep their four slip checks and their delay lines.
port_reset_n leaves through the global line of the reset synchronizer and its
inverter.

The whole design was not placed and routed again, so the 99.57 MHz of rx_b in
the routed design has not been measured after these changes. The shared eye
search was compared with the lanes' own only through the centring targets of
the link testbench. The latency table of the specification does not yet hold
the extra acc cycle (13 ns) of the row output register or of busy.
