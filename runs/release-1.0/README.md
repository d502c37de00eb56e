# Release 1.0 of the grade-8 image

`make release` ran on a clean clone of fe7f788 with an empty HOME, on the
15-core machine beside other simulations. It synthesized the design once
and then ran `make pnr` (seeds 1 to 4, nextpnr-ecp5 0.11.1, router1,
timing-driven placement, rows plan of `flow/floorplan.py`, no allow-fail
option) and the six full-length rate runs beside `make test`, `make model`,
`make ooc`, `make top-xcheck` and `make top-netlist`. The summary is
`build/release/summary.txt` of that clone, and its figures are given below.
This is the fourth full routed attempt at the fit clock (the first three
are in runs/pnr-grade8-fitdomain and runs/pnr-grade8-closure).

## 1. Place and route

The netlist packs to 56,357 logic cells (67 %), 55,133 flip-flops (65 %),
146 DP16KD, 97 MULT18X18D and 1,116 distributed RAM cells. Placement took
13 to 15 minutes of annealing per seed and routing 3,098 to 3,628 s. The
achieved frequencies are given in the following table (MHz). Hold is met
on every clock of every seed.

| Seed | acc | fit | sdram | rx_a | rx_b | tx | qspi | Routing |
|---|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 | |
| 1 (committed) | 75.02 | 81.75 | 112.36 | 120.86 | 122.76 | 146.18 | 115.39 | 3,203 s |
| 2 | 100.12 | 80.67 | 116.16 | 116.31 | 130.06 | 150.49 | 121.71 | 3,469 s |
| 3 | 94.00 | 86.17 | 127.91 | 134.90 | 126.90 | 136.95 | 120.70 | 3,098 s |
| 4 | 83.47 | 89.87 | 121.17 | 132.14 | 131.72 | 129.53 | 122.97 | 3,628 s |

Every seed misses fit, and seed 2 misses rx_a as well, so `make pnr`
failed and packed no bitstream. nextpnr ends such a run with an error
after it has written its report and its configuration, so the endpoint
list and the crossing check ran on every seed. The configuration of seed 3
was packed by hand with the command of `flow/pnr.sh` (`ecppack --compress
--spimode qspi --freq 38.8`), which gave a 1,666,663-byte bitstream. That
shows the image packs, but the bitstream misses the fit clock and is not a
release bitstream.

The fit clock fails on only three register families on every seed, where
netlist 08165e2 failed on 11 to 21 (`flow/endpoint_report.py --margin 1.0`,
RTL lines of fe7f788):

    rtl/constants/constant_cache.v:1441  cache.seed_refs_next[3]     4   12.23  DI
    rtl/constants/constant_cache.v:707   cache.queue_DO              2   11.77  CE
    rtl/constants/constant_cache.v:707   cache.rows_DO               2   10.11  CE
    rtl/control/register_file.v:435      registers.threshold_word   15   10.07  DI

These are the cache's group and seed reference events (group_closed_open,
seed_taken, at line 1441), the enables of its slot buffer and dispatch
state (line 707), and the first stage of the register file's split read
multiplexer (line 435). The worst path of seed 1 starts at the slot
buffer's half select, runs through the descriptor multiplexer (d_port) and
the port state of the resolver into the reference events, and is 9.5 ns of
routing in 12.2 ns: the cache logic still spans x 25 to 100 (tenth to
ninetieth percentile of its cells), because its slot buffer sits beside
the fitters on the left while its line memory is locked at x 87 to 98.
The four places of runs/pnr-grade8-closure, section 3 (delivery counts,
skid enables, register file swap count and read multiplexer, framer
retire counts, fill arbiter) no longer appear. The delivery count block
still ends a path at 9.32 ns on seed 3, because its registered form was
taken back after it failed a bank case.

The rx_a miss of seed 2 ends on the LSR input of a block row register of
the receiver's block builder (8.60 ns with setup, from the staging
register through the port buffer's ready and the builder's close). The
endpoint list does not count it as failing, because the report gives the
arrival without the register's setup time (0.29 ns here), so an input
within its setup time of the period is listed only inside the margin.

The crossing check (`flow/check_crossings.py`) passes on every seed: 939
crossing paths and 23 reset nets, worst 2.21 ns against 5.00 ns (fit into
acc synchronizers on seed 1, acc into fit memory read on seed 2). The
routed I/O terms of doc/io_timing.rst are: the SDRAM DQ enable path
(`posedge sdram_core_clock -> <async>`) 4.51 to 4.61 ns against 7.0 ns,
and the quad-SPI write capture path (`<async> -> posedge qspi_sck`) 10.35
to 10.51 ns, from the IO pads at (6, 95) to the front end at y 17 to 23,
with 6.35 to 6.83 ns in the first route. That leaves -5.2 ns of setup at
50 MHz, so writes over quad-SPI do not meet their budget on this
placement.

The placement of seed 1 is shown below (`flow/placement_picture.py
--cells`), with the same colours as in runs/pnr-grade8-closure.

![placement](placement.png)

## 2. Rate runs

The six full-length runs of `tb/performance/run.sh` (Verilator 5.046) are
given in the following table. Every record at the output pins equals the
model's in every case, and the table load case ran 61 ms of simulated
time in 5,858 s.

| Case | Seeds | Rate (M/s) | Busy A / B | Latency max (us) | 99.9th (us) | Rate target | Result |
|---|---|---|---|---|---|---|---|
| balanced | 60,000 | 6.030 | 0 % / 0 % | 4.984 | 4.850 | 6.0 | pass |
| one_port | 60,000 | 6.030 | 0 % / 0 % | 4.275 | 4.218 | 6.0 | pass |
| empty_layer | 50,000 | 6.030 | 0 % / 0 % | 4.892 | 4.792 | 6.0 | pass |
| new_sector | 40,000 | 6.020 | 53.12 % / 53.12 % | 12.850 | 12.359 | 6.0 | pass |
| single_seed | 6,000 | 1.054 | 90.19 % / 90.19 % | 21.075 | 21.058 | none | pass |
| table_load | 368,000 | 6.030 | 0 % / 0 % | 5.065 | 4.940 | 6.0 | pass |

The table load took 59.843 ms over quad-SPI, busy stayed at 0 % during it,
and the swap fell on event 5016, inside the allowed 5011 to 5021. The
new_sector case meets its rate and latency, but busy is raised for 53 % of
the time, the same figure as on 08165e2 (README, known issue 13), so the
cache changes of this release added no cycle to an engine slot's hold.

## 3. Other stages

The stage results of the summary are given in the following table.

| Stage | Result | Figures |
|---|---|---|
| synth | pass | 36,631 LUT4 and 55,220 flip-flops before packing |
| test | pass | all 19 CI checks |
| model | pass | every Murphi model and planted fault |
| ooc | pass | 26 runs, 25 met; table_memory seed 1 reaches 117.97 MHz against 133 MHz on its SDRAM clock (seed 2 134.83 MHz) |
| top-xcheck | pass | 4 checks, the planted reset fault caught |
| top-netlist | FAIL | the testbench did not build |
| pnr | FAIL | fit missed on every seed, rx_a on seed 2 (section 1) |

The netlist smoke build stopped on `dut.cache`, because the bank state
probes added to the top-level testbench after b2cea69 had no definition
for the flat netlist. 52972fa points them at idle signals, and the netlist
case then passed all 10 checks on the release netlist of fe7f788
(`NETLIST_JSON` set to that netlist, outside the release run). The
table_memory miss out of context stands beside an SDRAM clock of 112.36 to
127.91 MHz in the whole design, so it is listed and not a release blocker.

## 4. What the release does not meet

The fit clock misses on all four seeds after four full routed attempts,
with 89.87 MHz on seed 4 the best figure, and the README lists it with its
cause (known issue 1). `make pnr` therefore packed no bitstream. The
quad-SPI write capture path is 5.2 ns over its budget (known issue 12).
Seed 2 also misses rx_a. The RTL merged after fe7f788 (the refusal of a
CONTROL write during a fit-domain reset and the delivery count block
without the action stage in its adders) has not been placed and routed or
run at full rate.
