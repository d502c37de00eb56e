# Extension-and-refit stage

Verilog design and Python model of the extension-and-refit stage of a
hardware tracking processor, built for the LFE5U-85F-7BG381 (speed grade 7;
release 1.0 was closed on the LFE5U-85F-8BG381 with the same pins). Seeds arrive
on two 8-lane LVDS ports at 480 Mb/s. Each seed's candidate hits are voted
into a local Hough accumulator, up to eight hit sets are extracted, every
set is fitted with per-sector chi-square constants (a missing outer
coordinate is filled by minimizing chi-square), and the best track per seed
leaves in each port's input order on a 4-lane LVDS output. The constants
live in a 32-bit SDR SDRAM and are loaded over a quad-SPI register port
into a standby bank.

The documents are in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | design, rates, latency, busy thresholds, buffers, clocks, crossings, resets, floorplan |
| `doc/interface.rst` | links, records, internal streams, constant table, quad-SPI commands |
| `doc/arithmetic.rst` | bit-exact arithmetic of vote, extraction, fit, fill and parameters |
| `doc/registers.rst` | register map and SDRAM timing derivations |
| `doc/pins.rst` | pin, bank, clock and reset plan |
| `doc/io_timing.rst` | timing budgets of the SDRAM, input, output and quad-SPI interfaces |
| `doc/bank_protocol.rst` | constant bank protocol and its Murphi models |
| `doc/model.rst` | toy geometry, generator, constants by regression, vector formats |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/verification.rst` | testbenches, planted faults, what was run and what was not |

The hand-off is found as follows.

| Item | Place |
|---|---|
| Pin and bank plan | `doc/pins.rst`, sections 1 and 3 |
| Clock and reset plan | `doc/pins.rst`, section 2 |
| Floorplan | `doc/specification.rst`, section 14 |
| Timing budget of each external interface | `doc/io_timing.rst` |

## Test command

```
make test
```

runs, in order: Verilator lint of the whole design, the model and flow unit
tests (pytest), every unit testbench, the top-level testbench (smoke and
stall cases, CRC errors, a stopped port clock, a reset of each clock domain
alone in mid-traffic, and drifting port clocks at three phase offsets), the
pin and constraint check, synthesis of the whole design
with `synth_ecp5`, nextpnr packing for the device, and the planted-fault
check. `.ci/run` installs what is missing and calls it.

Runs outside CI:

| Command | What it does |
|---|---|
| `make model` | the two Murphi models of the constant bank protocol (rumur, from Debian's packages) |
| `make table` | one constant table bank for all 4,096 sectors |
| `make ooc` | out-of-context timing of the fourteen units of `flow/ooc_units.sh` (accumulator engine and cluster, constant cache, fitter engine, fill unit, parameter calculator, scheduler, block buffer, table store, quad-SPI port, register file, output framer, record FIFO, link block builder), two seeds each, failing on any missed target or run without a figure; the link receiver and transmitter are timed on their pins with `tb/link/par.sh` |
| `make pnr SEEDS="1 2 3 4"` | full place and route, four seeds side by side, in `build/pnr/gradeN`; every nextpnr run is on grade 7 unless `SPEED_GRADE=8` is given |
| `make fit-harness` | the fit cluster placed and routed in its few-pin harness at 133 MHz, seeds 1 and 2 |
| `make probe` | placement only, with the wiring demand per unit, the longest nets and a placement picture in `build/probe` |
| `make coverage` | line coverage of the RTL by 27 top-level runs, per unit and per file, in `build/coverage` (about 18 minutes on two cores) |
| `make top-xcheck` | the four-state run of the whole design under Icarus, and the same run on a planted copy that must fail |
| `make top-netlist` | the top-level smoke case on the synthesized netlist in Verilator |
| `make release` | synthesis, then `make pnr` on grade 7 with the four seeds, a grade-8 reference route of the same netlist on the committed seed and the seven full-length rate runs beside `make test`, `make model`, `make ooc`, `make top-xcheck`, `make top-netlist` and `make coverage`; every stage runs when another fails, and each one's result, each seed's clocks, crossing check and bitstream, the reference clocks (not a release result), the out-of-context misses, the coverage per unit and the rate figures go into `build/release/summary.txt` (flow/README.rst, section 5). A stage that did not run or gave no figure fails, and place and route passes when every seed is reported and the committed seed and one other meet every clock. The whole target has not been run with the coverage and reference stages |

`build/` is a work folder and is not committed. Every stage reruns when the
content of its inputs changes.

## Status

The figures below come from the runs named, each with the commit of the
sources it ran on. Targets are the customer's and are not eased.

The design now targets grade 7, and release 2.0 is not made. The
grade-7 pipelining of every unit, the loader fault fix, the cache line
fix, the loader's credit in words and the SDRAM pin clock at 255 degrees
are on main, with the grade-7 figures in the first table. The second grade-7 round has no seed that meets every clock: each finished seed misses one or two clocks (runs/pnr-grade7-round2). The third round (b185e35) shortens the paths that failed there. Its engines seed 2 is the first grade-7 route that meets every clock, with 0.02 ns of slack on fit and rx_b, but the committed rows plan still misses rx_b on seeds 2, 3 and 4 (runs/pnr-grade7-round3). The fourth round (110fa1f) shortens the receiver's record check and block builder and retires a seed's constant slot after its parameter calculator's last read. Its rows seed 4 meets every clock, the first route of the committed plan to do so, and rows seed 3 misses rx_a and rx_b by 0.002 and 0.148 ns on a path that the builder's new row select added, which d527f24 removes. On d527f24 the committed seed 1 misses acc only, at 73.76 MHz, in an accumulator engine's extraction (runs/pnr-grade7-round4). The 6-seed groups on new sectors keep 6 M seeds/s again. The upstream busy reaction is specified at 0.5 us, and the window W of the busy bound, now measured end to end, gives a group bound of 23.3 us with the loader's share, but beam-spot set reads during a load would miss 25 us at BUSY_GROUPS = 4 (known issues 18 and 19). Five faults of the RTL of c0fad8d, in the receiver's record check, the transmit reset, the framer's rewrite after a flush and the refused-swap Gray count, are mended in df3d7ac, each with a case that fails on c0fad8d (design review, section 10), and the ninth round lays that RTL out (runs/pnr-grade7-round9). An event without seeds after a gap in a port's numbering was still taken as a frame error, and one taken before its port resumed was reported incomplete. Both are mended in 7cc9409, with cases that fail on 0ca3bd2 (design review, section 11). The tenth round lays that RTL out, and its committed rows seed 1 meets every clock, setup and hold, passes the crossing check and packs its bitstream, the first grade-7 commit whose committed seed does so. No second rows seed was routed, and the spread seeds that finished each miss one or two clocks (runs/pnr-grade7-round10).

Release 1.0 on grade 8 (961d80e) stays as it was. `make pnr` on a clean
clone of 961d80e met all eight clocks, setup and hold, on the committed
seed 1 and on seeds 2, 3 and 4, without the allow-fail or
allow-unconstrained options, with the crossing check passing and all four
bitstreams packed (runs/pnr-grade8-loader-push, section 3). Its figures
are in the second table. The beam-spot coordinate is not started.

### Grade 7

The grade-7 work has not made release 2.0 yet. Its figures are given in
the following table, each with its run and commit.

| Item | Target | Result | Met | Run, commit |
|---|---|---|---|---|
| Whole design on grade 7, tenth round | as below | rows seed 1, the committed plan and seed (placed at 830,292 of wirelength), meets every clock, setup and hold: acc 86.87, fit 102.74, sdram 111.74, rx_a 154.99, rx_b 144.43, tx 151.49, qspi 160.36 MHz; crossing check passed (940 crossing paths, 23 reset nets); bitstream packed. Spread seed 1 misses rx_b only (119.08 MHz), seed 2 sdram only (99.44 MHz), seed 3 fit (99.59) and sdram (89.94 MHz), seed 6 fit only (96.07 MHz), each with hold met and the crossing check passed; spread seeds 8 and 10 were still routing when this was written; spread seeds 4, 5, 7 and 9 stayed in the strict legaliser and were stopped. No second seed of the rows plan was routed | committed seed met, one other not run | runs/pnr-grade7-round10, 7cc9409 |
| Whole design on grade 7, ninth round | as below | spread plan with the wider cache region: seed 4 (placed at 809,814 of wirelength) misses acc only, 72.87 MHz, on the fit FIFO's flush request into engine 0's output enables; fit 101.69, sdram 101.58, rx_a 162.68, rx_b 125.53, tx 157.28, qspi 144.91 MHz, hold met; the crossing check fails on one held-data path of port A's closed-event handshake, 5.09 ns against 4.17 ns. Seed 7 and rows seeds 1 and 2 had not finished routing when this was written; spread seeds 1, 2, 3, 5 and 6 stayed in the strict legaliser and were stopped | no | runs/pnr-grade7-round9, df3d7ac |
| Whole design on grade 7, eighth round | as below | spread plan with the wider cache region; seeds 1 to 4 placed at 803,961 to 836,149 of wirelength and were ended unfinished, without timing figures | no result | runs/pnr-grade7-round7 section 2, 5fae976 |
| Whole design on grade 7, seventh round | as below | spread plan without the cache's region: seeds 1, 2 and 4 miss fit only (97.52, 97.01, 91.35 MHz) in the constant cache, acc 89.09 to 89.86, sdram 104.90 to 111.05, rx_a 125.75 to 142.41, rx_b 131.48 to 135.69 MHz; seed 3 misses fit (99.46) and sdram (93.64 MHz, the loader's handshake across the die); hold met and crossing check passed on all four | no | runs/pnr-grade7-round7, 16c712b |
| Whole design on grade 7, sixth round | as below | spread plan without the cache's region: seeds 1 to 3 miss fit only (91.44, 93.12, 92.46 MHz), acc 86.15 to 90.20 MHz; seed 4 did not legalise. Rows plan: seed 3 misses rx_b only (118.41 MHz), acc 80.24, fit 109.69; seeds 1, 2 and 4 placed at 864,431 to 895,356 of wirelength and were stopped while routing | no | runs/pnr-grade7-round6, 669904a |
| Whole design on grade 7, committed seed after the fourth round | as below | rows seed 1 misses acc only (acc 73.76, fit 110.22, sdram 120.95, rx_a 151.61, rx_b 126.60, tx 147.38, qspi 161.81 MHz), hold met, crossing check passed; seeds 2 to 4 unfinished after 7,450 s | no | runs/pnr-grade7-round4 section 4, d527f24 |
| Whole design on grade 7, fourth round | as below | rows seed 4 meets every clock, setup and hold (acc 90.93, fit 108.44, sdram 117.65, rx_a 127.10, rx_b 128.62, tx 148.06, qspi 153.63 MHz), crossing check passed, bitstream packed. Rows seed 3 misses rx_a (119.99) and rx_b (117.92). Rows seeds 1 and 2 were still routing after 7,800 s (33,953 and 74,180 overused wires). The engines and receivers plans did not legalise in 70 minutes and were stopped. Not met on the committed seed | no | runs/pnr-grade7-round4, 110fa1f |
| Whole design on grade 7, third round | as below | engines seed 2 meets every clock, setup and hold (acc 89.97, fit 100.20, sdram 114.74, rx_a 136.84, rx_b 120.38, tx 151.61, qspi 156.49 MHz), crossing check passed, bitstream packed. Rows seed 2 misses rx_b only (119.23), rows seed 3 rx_a (117.61) and rx_b (114.36), rows seed 4 rx_b only (108.53). Rows seed 1 still routing after 9,400 s; engines seed 1 did not legalise and was stopped. Not the committed plan and seed, so not closed | no | runs/pnr-grade7-round3, b185e35 |
| Whole design on grade 7, every clock | acc 75, fit 100, sdram 100, tx and rx 120, qspi 50 MHz, on the committed seed and one other | not met. Rows seed 3 misses acc only (70.58 MHz), rows seed 4 rx_b only (109.37 MHz); the fit clock meets on both (105.13, 104.57 MHz). Engines seed 1 misses fit (97.25) and rx_b (115.29). Rows seeds 1 and 2 had not finished routing | no | runs/pnr-grade7-round2, 98b4d7d |
| The same, first round | as above | no seed met every clock; rows seed 1 missed rx_b only (117.90 MHz), rows seed 2 fit only (94.27 MHz) | no | runs/pnr-grade7-round1, b16ce73 |
| The grade-8 release netlist on grade 7 | as above | fit 92.95 and 83.71, sdram 92.40 and 95.18, rx_b 115.75 and 110.31 MHz (seeds 1, 2) | no | runs/pnr-grade7-start, 961d80e |
| Every unit of `make ooc` on grade 7, two seeds each | its clock plus a third | 28 of 28 met as one run. Worst of two seeds: accumulator cluster 112.16, accumulator engine 120.57, sector scheduler 118.79, constant cache 139.18, parameter calculator 150.24, output framer 151.77, table store 150.88, fill unit 154.08, fitter engine 153.96, record FIFO 167.20, quad-SPI port 179.53, block buffer 196.46, register file 200.32, block builder 248.14 MHz. On 669904a 27 of 28 met, the constant cache missing at 132.28 MHz | yes | make ooc, df3d7ac, whose unit sources 7cc9409 keeps unchanged; make ooc, 669904a |
| Line coverage of the RTL by the top-level testbench, per unit | 90 % | 95.1 to 100 % per unit, 97.9 % in all (5,390 of 5,505 lines), the 115 uncovered lines listed by `make coverage`, 302 checks passed; 97.9 % (5,392 of 5,507) on df3d7ac | yes | make coverage, 7cc9409 |
| Fit cluster in its harness, grade 7 | 133 MHz | 120.08 and 132.93 MHz (seeds 1, 2) on c6dce9c, 117.54 on seed 1 of 4ab216d; limited by block RAM outputs (4.85 to 5.05 ns clock to output) into fabric registers | no | runs/ooc-grade7-fit section 7 |
| Receiver on its pins, grade 7 | port clock 160 MHz | 160.51, 166.44 and 166.31 MHz (seeds 1 to 3), seed 1 limited by the harness's status output and seeds 2 and 3 by the buffer write pointers; 165.70 and 165.43 on df3d7ac | yes | runs/pnr-grade7-round10 section 2, 7cc9409 |
| Transmitter on its pins, grade 7 | tx word 160, fit 133 MHz | tx word 165.10, 158.50 and 158.30 MHz (seeds 1 to 3), fit 174.55, 178.57 and 168.92 MHz, tx word limited by the record FIFO's fetch enable, six LUT levels from its output register; c0fad8d 162.81, 158.25 and 161.11; 165.04 and 164.50 on 7df3f2e | no | runs/pnr-grade7-round9 section 2, df3d7ac, whose transmitter sources 7cc9409 keeps unchanged |
| Loader share with set reads saturating the SDRAM | 6.16 M words/s or more | 6.256 M words/s, set read interval 1.035 us | yes | runs/sdram-loader-share, cefc665 |
| A table word dropped at a full loader FIFO before CLEAR_LOAD_ERROR and SWAP | LOAD_ERROR raised, SWAP refused | all 15 runs of drop_clear pass, the planted clear_queued fails; failed on 961d80e | yes | tb/control, 0ac697d and later |
| STATUS after a fit-domain reset with a swap queued | as the register specification, section 6 | fit_reset_window passes, two forced faults caught | yes | tb/control, d681af6 |
| Cache two-cycle lookup in the Murphi cycle model | no error, under 5 min a run | five runs pass, 22 planted faults caught; the resets run found a line left fetching, fixed in 3750b39 with its case | yes | make model with MODEL_THREADS=2, b9fe40a |
| Full-rate runs on the grade-7 RTL | as in release 1.0 | balanced 6.03 M/s, latency max 5.08 us; one port 6.03 M/s, 4.38 us; one outer layer empty 6.03 M/s, 5.01 us (98b4d7d). 6-seed groups on new sectors 6.021 M/s, busy 53.0 %, 13.10 us; 1-seed groups 1.054 M/s with busy 90.2 %, 21.16 us; 1-seed groups during a whole-bank load 0.975 M/s, 23.27 us, 368,640 table words written, none lost, swap done (e68d249). On b185e35 balanced 6.030 M/s, busy 0 %, 5.12 us; one port 6.030 M/s, 4.38 us; one outer layer empty 6.030 M/s, 5.02 us; 1-seed groups 1.054 M/s, 21.18 us; but 6-seed groups on new sectors FAIL at 5.964 M/s (busy 54.1 %, 13.35 us), see known issue 13. Every record equal to the model in each. On 110fa1f balanced 6.030 M/s, busy 0 %, 5.08 us; one port 6.030 M/s, 4.38 us; one outer layer empty 6.030 M/s, 5.02 us; 6-seed groups on new sectors 6.028 M/s, busy 28.5 %, 7.64 us, pass (known issue 13); 1-seed groups 1.054 M/s, busy 90.2 %, 21.17 us; whole-bank table load under 12-seed groups 6.030 M/s, busy 0 %, 5.17 us, load 59.84 ms, swap done, every record equal to its bank's model. 1-seed groups during a whole-bank load 0.975 M/s, busy 91.2 %, 23.25 us, swap done. Every case passes on 110fa1f; d527f24 was not run at full length. On 669904a the five shorter cases and the whole-bank table load under 12-seed groups give the figures of 110fa1f to the last digit, and 1-seed groups during a whole-bank load 0.975 M/s, busy 91.2 %, 23.25 us, swap done, so every case passes on 669904a. On f13f295 6-seed groups on new sectors 6.028 M/s, busy 28.5 %, 7.64 us and 1-seed groups 1.054 M/s, 21.17 us, both pass; its other five cases were not run. On df3d7ac balanced, one port, one outer layer empty, 6-seed groups on new sectors and 1-seed groups give the figures of 669904a to the last digit and pass; its whole-bank load cases were not finished. On 7cc9409 balanced (6.030 M/s, busy 0 %, 5.08 us), one port (4.38 us), one outer layer empty (5.02 us) and 6-seed groups on new sectors (6.028 M/s, busy 28.5 %, 7.64 us) give the figures of 669904a to the last digit and pass, as do 1-seed groups (1.054 M/s, busy 90.2 %, 21.17 us), every record equal to the model. The whole-bank table load under 12-seed groups gives 6.030 M/s, busy 0 %, 5.17 us, load 59.84 ms, swap done, every record equal to its bank's model, the figures of 669904a; 1-seed groups during a whole-bank load 0.975 M/s, busy 91.2 %, 23.25 us, swap done, so every case passes on 7cc9409 | yes on 110fa1f, 669904a and 7cc9409 | tb/performance, RTL of 98b4d7d, e68d249, b185e35, 110fa1f, 669904a, f13f295, df3d7ac and 7cc9409 (runs/rate-grade7) |
| Four-state run, netlist smoke and bank cases on the mended RTL | as in release 1.0 | four-state run under Icarus 4 passed, its planted reset fault caught; smoke case on the synthesized netlist 10 passed, record for record; the eighteen bank protocol cases 306 passed in 23 runs. The same counts on df3d7ac, whose four-state testbench was mended in a3986b5 | yes | make top-xcheck, make top-netlist and tb/top bank, 7cc9409 |
| CI | about 20 minutes | 1,055 s (17.6 minutes), 19 checks passed on a clean clone with an empty HOME, while seven place and route runs, six full-rate runs and the bank cases shared the machine; 900 s on cf4b1a0 | yes | .ci/run, 9e9d78b |
| Logic cells | customer's estimate 52,400 LUTs | 57,450 logic cells and 61,880 flip-flops after packing (68 % and 73 %) | over the estimate | runs/pnr-grade7-round2, 98b4d7d |

### Release 1.0, grade 8

| Item | Target | Result | Met | Run, commit |
|---|---|---|---|---|
| True hit set is best track, full occupancy | at least 95 % | 98.82 +- 0.08 % of 20,000 tracks | yes | runs/model-efficiency, 4bde0d4 |
| Fixed-point parameters within a tenth of resolution of the double fit | at least 99 % | 100 % for each of the five parameters (worst 0.056 of resolution) | yes | runs/model-parameters, 4bde0d4 |
| True hit set is best track, one outer layer missing | none stated | 89.23 +- 0.31 % | reported | runs/model-missing-layer, 4bde0d4 |
| Fill equals a direct twelve-coordinate refit | zero differences | zero on every filled set | yes | model/tests, CI |
| RTL bit-exact against the model at the pins | every record | smoke, stalls, CRC error, stopped clock, each domain reset alone and three phase offsets pass on both ports; every record of the six full-rate runs equals the model's | yes | tb/top, CI on 8ff1686; runs/release-1.0 section 2, fe7f788, and the full-rate runs on 65aae0d (RTL of 961d80e), runs/pnr-grade8-loader-push section 3 |
| Line coverage of the RTL by the top-level testbench | at least 90 % | every unit 95.1 % or more, 97.7 % of 5,030 lines, 36 lines excluded as unreachable | yes | make coverage, 95968b2 (RTL of 961d80e) and 6b733e4 |
| Smoke test on the synthesized netlist | passes bit for bit | all 10 checks, both ports record for record against the model | yes | make top-netlist, netlist of 65aae0d (that of 961d80e); also on 6b733e4 |
| Four-state run after reset (Icarus) | no unknown control output | none in 240 us on the busy lines, output lanes, SDRAM pins including DQ, quad-SPI data and irq; a planted reset fault caught (4 checks) | yes | make top-xcheck, 95968b2 (RTL of 961d80e) |
| Bank protocol counterexamples as top-level cases | each one a test | all eighteen cases pass in 23 runs (306 checks), the four added after the review of the bank protocol changes included; three faults planted later in the Murphi models are checked in unit testbenches only | yes | tb/top bank, 95968b2 (RTL of 961d80e) |
| Every unit of `make ooc`, out of context, two seeds each | its clock plus a third (acc 100, fit 133, port 160, quad-SPI 67 MHz) | 28 of 28 met; worst of two seeds: accumulator engine 114.61 (4,930 LUT4), accumulator cluster 108.61 (19,953 LUT4), constant cache 138.10 (4,328 LUT4), fitter engine 136.52, fill unit 139.57, parameter calculator 166.67, sector scheduler 137.32, block buffer 224.97, table store 139.04, quad-SPI port 203.79, register file 209.78, output framer 153.82, record FIFO 168.15, link block builder 245.64 MHz | yes | make ooc, 6b733e4; the quad-SPI port and table store, the two units changed since, again on 95968b2 (RTL of 961d80e) |
| Fit cluster in its harness, routed | 133 MHz | grade 7: not routed yet, estimates after placement 84.77 and 85.24 MHz (seeds 1 and 2, 43b5f58) against 74.40 and 75.31 MHz before; grade 8: 112.92 and 102.90 MHz routed (6b733e4), both from a fitter block RAM output without register | no | runs/ooc-grade7-fit section 3; runs/ooc-fit section 9 |
| Transmitter and record FIFO on pins | tx word 160, fit 133 MHz | tx word 166.67 and 179.31, fit 156.79 and 167.22 MHz (seeds 1 and 2, tb/link/par.sh transmitter) | yes | runs/ooc-output |
| SDRAM and quad-SPI pin registers | every SDRAM and quad-SPI data register in its I/O cell, SDRAM pin clock on a global network | ODDRX1F on sdram_clock, 19 output and 32 input and output SDRAM pads, 4 quad-SPI output pads, pin clock promoted, in the packed whole design and the routed pin harness | yes | runs/sdram-io-registers, 146ef62 |
| Accumulator stage time | at most 40 cycles a seed | 38 cycles worst case | yes | tb/accumulator, 6c6aeb1 |
| Whole design on grade 8, every clock | acc 75, fit 100, sdram 100, tx and rx 120, qspi 50 MHz | met on all four seeds. Seed 1: acc 86.74, fit 104.81, sdram 105.67, rx_a 132.07, rx_b 137.63, tx 158.81, qspi 182.98 MHz. Over seeds 1 to 4: acc 85.05 to 95.90, fit 101.32 to 105.05, sdram 105.67 to 111.73, rx_a 127.86 to 140.02, rx_b 121.62 to 137.63, tx 131.04 to 158.81 MHz (make pnr without allow-fail, four bitstreams packed) | yes | runs/pnr-grade8-loader-push section 3, 961d80e |
| Hold, whole design routed | every clock | met on all eight clocks of every seed | yes | runs/pnr-grade8-loader-push section 3, 961d80e |
| Clock crossings on routed delays | each synchronized and within half the shorter period | pass on every seed: 940 crossing paths (synchronizers, held handshake data, memory reads) and 23 reset nets, worst 2.09 to 2.90 ns against 5.00 ns | yes | runs/pnr-grade8-loader-push section 3, 961d80e |
| 6 M seeds/s within 25 us, 12-seed groups, balanced ports | 6 M/s, 25 us | 6.03 M/s sustained, busy 0 %, latency max 4.98 us, 99.9th percentile 4.85 us, 60,000 seeds at the pins | yes | runs/release-1.0 section 2, fe7f788; the same figures on 65aae0d (RTL of 961d80e), runs/pnr-grade8-loader-push section 3 |
| The same, all traffic on one port | 6 M/s, 25 us | 6.03 M/s, busy 0 %, latency max 4.28 us, 99.9th percentile 4.22 us, 60,000 seeds | yes | runs/release-1.0 section 2, fe7f788; the same figures on 65aae0d (RTL of 961d80e), runs/pnr-grade8-loader-push section 3 |
| The same, every set filled (one outer layer empty) | 6 M/s, 25 us | 6.03 M/s, busy 0 %, latency max 4.89 us, 99.9th percentile 4.79 us, 50,000 seeds | yes | runs/release-1.0 section 2, fe7f788; the same figures on 65aae0d (RTL of 961d80e), runs/pnr-grade8-loader-push section 3 |
| 6-seed groups, new sector in every group | SDRAM the limit, not the copy; none dropped | 6.02 M/s, none dropped, latency max 12.85 us, 99.9th percentile 12.36 us, but busy 53 % with the four engine slots the limit, not the SDRAM, 40,000 seeds | no | runs/release-1.0 section 2, fe7f788; the same figures on 65aae0d (RTL of 961d80e), runs/pnr-grade8-loader-push section 3 |
| Whole table bank loaded over quad-SPI under traffic, then swapped, 12-seed groups | 6 M/s, 25 us, every event on one bank | 6.03 M/s, busy 0 %, latency max 5.07 us, 99.9th percentile 4.94 us, load 59.8 ms, swap at event 5016, every record equal to its bank's model, 368,000 seeds | yes | runs/release-1.0 section 2, fe7f788; the same figures on 65aae0d (RTL of 961d80e), runs/pnr-grade8-loader-push section 3 |
| 1-seed groups | busy raised, none dropped, 25 us | none dropped, busy 90 %, 1.05 M seeds/s, latency max 21.08 us at the default BUSY_GROUPS of 4 | yes | runs/release-1.0 section 2, fe7f788; the same figures on 65aae0d (RTL of 961d80e), runs/pnr-grade8-loader-push section 3 |
| 1-seed groups during a whole table load, then the swap | busy raised, none dropped, 25 us, whole bank written, every event on one bank | none dropped, busy 91 %, 0.98 M seeds/s, latency max 23.20 us, 99.9th percentile 23.07 us, every record equal to the model, 64,000 seeds; but 20,530 table words lost, LOAD_ERROR set and no swap (known issue 17) | no | runs/rate-single-seed-load, 2ac179b (RTL of b2024ca) |
| Constant bank protocol, Murphi | no error, under 5 min a model | five runs pass (2.3 to 10.2 M states, at most 135 s on two threads), 22 planted faults caught | yes | make model with MODEL_THREADS=2, b9fe40a |
| Planted faults caught by CI | every one | 4 of 4 caught, 1 shown equivalent | yes | CI on ff8f5e9 |
| Multipliers | 156 on the device | 97 | yes | runs/pnr-grade8-loader-push section 3, 961d80e |
| Block RAMs | customer's estimate 114, 208 on the device | 146 | over the estimate | runs/pnr-grade8-loader-push section 3, 961d80e |
| LUTs | customer's estimate 52,400 | 56,294 logic cells and 55,454 flip-flops after packing (67 % and 66 % of the device) | over the estimate | runs/pnr-grade8-loader-push section 3, 961d80e |
| CI time | about 20 minutes | 539 s (9.0 minutes), 19 checks passed on a clean clone with an empty HOME | yes | .ci/run, 8ff1686 |

## Known issues

Each open item has its reason. None of the targets has been eased.

1. Grade 7 is not closed. No commit has yet met every clock on the
   committed seed and one other. On 7cc9409 the committed rows seed 1
   meets every clock, setup and hold, and passes the crossing check, but
   no other rows seed was routed. The spread seeds that finished each miss
   one or two clocks on paths known from earlier rounds: port B's lane
   training tap enables (rx_b 119.08 MHz), the loader's write handshake
   into the SDRAM controller (sdram 99.44 and 89.94 MHz), and the
   framer's take enable and the result register enables in the fit
   cluster (fit 99.59 and 96.07 MHz). Four of the ten spread
   seeds started did not leave the static placer's strict legaliser
   (runs/pnr-grade7-round10, section 3). The ninth run lays out df3d7ac (the five
   mends of design review, section 10) on the spread plan with the wider
   cache region and on the rows plan. Its spread seed 4 meets fit (101.69)
   and sdram (101.58 MHz), the first spread route to meet both, but
   misses acc (72.87 MHz) on the fit FIFO's flush request into engine
   0's output enables, mostly routing from the leftmost engine band, and
   fails the crossing check on port A's closed-event handshake (5.09 ns
   against 4.17 ns). Its other seeds had not finished routing when this
   was written, and five of the seven spread seeds did not leave the
   strict legaliser (runs/pnr-grade7-round9, section 3). The eighth run
   (5fae976) was ended unfinished and gave no timing figures.
   In the seventh run (16c712b, spread plan without the cache's region)
   seeds 1, 2 and 4 miss fit only (97.52, 97.01, 91.35 MHz), inside the
   constant cache, and seed 3 fit (99.46) and sdram (93.64 MHz), where
   the loader's write handshake crosses about 70 tiles from the loader
   FIFO beside the quad-SPI pads to the controller beside the SDRAM pins, and in the sixth (669904a) the spread seeds 1 to 3
   miss fit only (91.44, 93.12, 92.46 MHz) for the same reason, while acc
   meets on all six with 1.7 to 2.2 ns of slack (runs/pnr-grade7-round7,
   runs/pnr-grade7-round6). On 669904a the rows plan placed every seed at
   834,000 to 895,000 of wirelength; only seed 3 finished routing, after
   12,802 s, and it misses rx_b only (118.41 MHz) on the builder's row
   index, which the receiver changes of 4e80957 replace. How long a
   route takes follows the placement's wirelength (runs/pnr-grade7-round4,
   section 4), and the static placer's strict legaliser did not finish on
   some seeds whose cells lay far from their regions. The best figures so
   far: rows seed 4 of 110fa1f meets every clock (acc 90.93, fit 108.44,
   sdram 117.65, rx_a 127.10, rx_b 128.62, tx 148.06, qspi 153.63 MHz),
   but its committed seed 1 misses sdram (95.66 MHz), and rows seed 1 of
   d527f24 misses acc only (73.76 MHz). The earlier rounds are recorded
   in runs/pnr-grade7-round1 to round4. The receiver alone on its pins
   reaches 161.19 and 159.41 MHz against 160 (f2ef87d), limited by the
   staging buffer's free count and the port buffer's write_ready_q, which
   were not changed. The fit cluster harness is limited by block RAM
   outputs into fabric registers (4.85 to 5.05 ns clock to output),
   because yosys does not map the DP16KD output register and the block RAM
   model used by the fit benches does not check it. The grade-8 notes
   follow. Every clock is met on every seed of
   961d80e, but with little in hand.
   The fit clock has 0.13 to 0.48 ns of slack, sdram 0.54 to 1.05 ns and
   rx_b 0.11 to 1.07 ns (runs/pnr-grade8-loader-push, section 3). The
   closure rests on the constant cache's region: the same RTL without it
   (65aae0d) missed fit on all four seeds (87.09 to 92.10 MHz), on the
   cache's seed references and slot enables, whose paths crossed the gap
   between its slot buffer at x 13 to 24 and its resolver at x 64 to 100
   two or three times. The fit inputs within 1 ns of the period are now
   the framer's port_to and closed_event, the fitters' best_key and
   best_xhat, the parameter calculator and the cache's two_free. The
   sdram inputs within 1 ns are the controller's command and state and the
   loader's handled count, fed by the controller's unregistered row
   compare of write_accept, and rx_b's include the training's verify_pass,
   9 LUT levels, which failed at 116.14 MHz on one seed of a233200. A
   change elsewhere in the design can therefore lose the closure, and
   these paths should be shortened before the next change is released.
   The attempts before are given in runs/pnr-grade8-resolver,
   runs/release-1.0, runs/pnr-grade8-closure and runs/pnr-grade8-fitdomain.
2. The design takes 56,294 logic cells and 146 block RAMs after packing
   (961d80e) against the customer's estimates of 52,400 LUTs and 114 RAMs.
   The accumulator engine takes 4,930 LUT4 out of context against 3,200
   (make ooc, 6b733e4), a link receiver synthesizes to 3,020 LUTs against
   2,200 (runs/ooc-receiver), of which the block builder's row selection
   takes about 490, and the constant cache takes 4,328 LUT4 against 2,500
   (make ooc, 6b733e4). The registered buses
   of the fit cluster added about 6,500 flip-flops.
3. The fit cluster in its harness (`make fit-harness`, no
   floorplan, 133 MHz) routed at 112.92 and 102.90 MHz on seeds 1 and 2
   on grade 8 (6b733e4, runs/ooc-fit, section 9), with both worst paths
   from a fitter block RAM output without register. Every such output now
   has a register, and on grade 7 the fitter, fill unit and parameter
   calculator alone meet 133 MHz on both seeds (43b5f58). The harness on
   grade 7 has only estimates after placement, 84.77 and 85.24 MHz, since
   its routing did not finish (runs/ooc-grade7-fit, section 3).
4. The eighteen bank protocol cases (tb/top bank, about 10 minutes) run
   outside CI to keep it near 20 minutes.
5. The two-cycle lookup of the pipelined constant cache (bank protocol,
   section 5.2) had no review of its own. The Murphi cycle model now
   contains it, and acc-domain resets in a cut-down run, which found that
   a release landing in the cycle after a set read leaves the queue, once
   an acc-domain reset has ended the read's group, left the read's line
   fetching until a fit-domain reset (design review, section 3, row 46).
   Since 3750b39 the line is made invalid, and the release fill testbench
   (tb/constants/release_fill.sh) runs in the cache bench with a planted
   copy of the old rule, which it catches.
6. Seven planted faults added to the Murphi models later
   (pipe-attach-leaving, pipe-victim-fetching, bank-down-not-closed and
   the four of the two-cycle lookup, pipe-probe-after-write,
   pipe-probe-on-pop, pipe-probe-after-pop and pipe-release-late-fill) are
   covered by the unit testbenches of the cache, scheduler and framer but
   have no directed top-level case.
7. Weaknesses that are bounded but not removed (design review, section 3,
   rows 36, 40 to 43 and 45). A transmitter reset within 9 us of an upstream
   numbering jump of more than 256 loses the status record of the event
   reached by the jump, one per port. A port that keeps its lock and sends
   nothing while the other port runs 2^15 events on before a swap is
   requested can give a slot in the first 218 us of the swap the new bank.
   A group 0 that arrives within 0.4 us of relock is discarded and its event
   reported incomplete. A stopped port clock is seen after at most 2.64 us.
   Groups admitted before a table loss is seen can still be fitted from the
   lost bank with complete status. A port retrained for holding a swap
   closes its status only with the other port's next event, so the swap
   stays pending while the other port sends nothing. A swap already in the
   loader FIFO when the fit domain alone is reset, or pushed within 3 SCK
   periods after the reset starts, is applied, but the reset clears its
   pending count, so STATUS shows STANDBY_WRITABLE high and SWAP_PENDING
   low until the loader reaches the marker, at most a full FIFO of 512
   words later (register specification, section 6). The register port
   testbench checks that window and the swap after it (tb/control,
   fit_reset_window). The release at an acc reset is fixed
   (bank-release-acc-reset).
8. `flow/endpoint_report.py` compares each register input's arrival with
   the period without the register's setup time, which the report does not
   give per input (0.29 ns on the rx_a path of release seed 2), so an
   input within its setup time of the period is listed only inside the
   margin and not counted as failing. The crossing check passes on every
   seed of 961d80e. It cannot
   tell a gray-coded word from a held one behind synchronizers, nor which
   synchronizer in a handshake's enable carries the request
   (specification, section 10.1), so those two points rest on the crossing
   table. The netlist smoke case runs only the smoke vectors and its
   planted fault was run once by hand; the four-state run starts from
   reset_n alone (doc/verification.rst, section 7).
9. Grade 7 is in progress (known issue 1) and the beam-spot coordinate is
   not started. The beam-spot
   arithmetic (an 8 x 13 matrix, 186 words a set) is recorded in the
   specification, section 7.1.
10. The quad-SPI port needs a fit clock of at least 66.7 MHz at an SCK of
    50 MHz (register specification, section 2.2), which bounds any change
    of the fit clock for grade 7.
11. nextpnr does not time the path from DELAYF to IDDRX2F against the edge
    clock. The receiver relies on its per-lane training for that path.
12. The I/O timing budgets (doc/io_timing.rst) rest on assumed device
    figures. The SDRAM pin clock leaves an ODDRX1F on a global network,
    and every SDRAM and quad-SPI data register sits in its pad's I/O
    cell, which leaves the SDRAM 1.19 ns of read setup and the quad-SPI
    read 8.0 ns at the grade-7 figures. The quad-SPI host must sample read
    data on the rising edge, because read data now leaves on that edge
    (register specification, section 2.1). On grade 7 the DQ enable path
    routes 5.28 ns against 7.22 ns, the quad-SPI write path from the IO
    pads 4.56 ns against 5.4 ns and the quad-SPI IO enable 3.18 ns on the
    committed seed 1 of 7cc9409, which closes every clock
    (runs/pnr-grade7-round10, section 4), and 5.41 to 5.88, 3.40 to 4.45
    and 2.60 to 4.94 ns on seed 4 of 110fa1f and seed 1 of 110fa1f and
    d527f24 (runs/io-terms-grade7). The first read nibble after the
    dummy cycles leaves with the IO enable, whose fabric path is not
    constrained, so it reaches the host 11.88 to 14.22 ns after the edge
    on those routes (12.46 ns on 7cc9409), and the host's setup for it is
    limited to 5.7 ns (register specification, section 2.1), the figure
    of the slowest route read.
    To keep the write path short, every
    CONTROL word that is taken enters the loader FIFO, also one without SWAP or
    CLEAR_LOAD_ERROR, and such a word dropped at a full or flushing FIFO
    is counted in REFUSED_WRITES and sets LOAD_ERROR (register
    specification, section 6).
13. 6-seed groups that all miss the cache keep 6 M seeds/s only while no
    table load runs. During a load the SDRAM gives 0.97 M sets/s, so busy
    is raised (specification, section 3.2). The load has been streamed
    under traffic with 12-seed groups only (runs/rate-table-load).
    On 08165e2, fe7f788 and 65aae0d the run of 6-seed groups on new
    sectors sustains 6.02 M
    seeds/s with every record equal to the model's, but busy is raised for
    53 % of the time and the latency maximum is 12.85 us, up from 0 % and
    4.83 us on cd4e948. On the grade-7 RTL of e68d249 it sustains 6.021 M
    seeds/s with busy 53.0 % and a latency maximum of 13.10 us. On
    b185e35 it failed its rate check at 5.964 M seeds/s (busy 54.1 %,
    13.35 us): the parameter calculator's added fit cycle and the SDRAM
    command stage's added sdram cycle lengthened the time a group holds
    its slot. Since 7504a39 a seed with a track retires its slot in the
    cycle after its calculator's last read, and the run passes on the RTL
    of 110fa1f at 6.028 M seeds/s, busy 28.5 %, latency maximum 7.64 us
    (runs/rate-grade7, design review, row 60). The four engine slots are
    still the limit, which is why busy is raised. More slots in the
    fitters or reads started for groups behind one that waits for a slot
    would lift it, and both need a design review.

14. The MULT18X18D simulation model (tb/primitives) follows the
    primitive's parameter list and the sysDSP documents of earlier
    families, because the ECP5 sysDSP usage guide was not at hand. Its
    test checks latency, signed products, held operands and the value
    after configuration. How the sign controls and the resets behave with
    the input registers is not confirmed, and the design ties them to
    constants.

15. The retire term of the scheduler's bank release has no top-level check
    of its own, because the fault that removes it alone
    (plant_keep_swap_event of `tb/top/bank_plants.sh`) is equivalent. The
    release also waits for the swap event E to be dropped, and E drops only
    once the output framer has emitted the status of E - 1 on both ports.
    The framer writes a port's status only after the records of every
    earlier slot of that port, so every old-bank group has retired by then.
    The status also leaves the framer no earlier than the last retire count
    and passes six acc registers on its way to the release, against four for
    the counts. The fault stays listed, and bank-keep-swap-event must pass
    with it. plant_early_release, which also drops E at once, takes its
    place and is caught. On cdbc78f, and on 0cf3e14 with the testbench of
    cdbc78f, `bank_plants.sh` catches all 13 of its active faults and the
    case passes with the equivalent one (top testbench, section 5).

16. A table word dropped at a full loader FIFO and followed closely by
    CLEAR_LOAD_ERROR was cleared with it on 961d80e, and a SWAP in the same
    CONTROL item passed over the incomplete bank. Since 0ac697d a clear
    clears only the losses reported before its CONTROL word was taken
    (register specification, section 6), the loss raises LOAD_ERROR and
    the SWAP is refused. The register port case drop_clear fills the FIFO
    behind the SDRAM's initialization and sweeps the CONTROL word across
    the loss in 15 runs: on 961d80e's loader the 5 runs of that class
    failed, on 0ac697d and later all 15 pass, and the planted copy
    clear_queued fails (tb/control). What remains is the rule itself: a
    loss reported in the SDRAM cycles before the loader sees the CONTROL
    word, while its transfer is still under way at the port (185 ns in two
    runs of the sweep), is cleared by it, and the SWAP passes over a bank
    that misses a word. The host sees that loss only in IRQ_PENDING and
    REFUSED_WRITES, so it must read them before a CLEAR_LOAD_ERROR with a
    SWAP.

17. A table loaded one transfer a set at 50 MHz while set reads saturated
    the SDRAM overran the loader FIFO on every commit up to b16ce73: each
    set ended the loader's burst, so one burst in 256 cycles moved 90
    words in six windows, 5.86 M words/s against the host's 6.16 M words/s
    (design review, row 58). The loader's credit is now counted in words
    (cefc665), so a burst cut at a row or set end keeps the rest of its 16
    words for the next one. The SDRAM bench's set_transfers run, which
    dropped 430 of 18,000 words on b16ce73, passes on 9df017e. The
    full-rate single_seed_load run, which loads the whole bank behind
    1-seed groups that all miss the cache, lost 20,530 of 368,640 words on
    b2024ca and refused the swap (runs/rate-single-seed-load).

18. The group bound on latency holds only if the upstream boards stop
    within 0.5 us of busy, the record in flight included (interface
    specification, section 1.5). With the receiver's measured 0.37 us
    taken into the window W, the 1 us reaction assumed before gave 27.1 us
    at BUSY_GROUPS = 4 with the loader's share, and BUSY_GROUPS = 2, which
    keeps 25 us at 1 us, cuts 6-seed groups on new sectors to 4.751 M
    seeds/s (design review, row 59, full-rate run on e68d249). With 0.5 us
    and W measured end to end (known issue 19) the bound is 23.3 us, and
    27.0 us for beam-spot set reads during a load (specification, section
    5.1). No upstream board exists here to
    measure its reaction. The full-rate testbench's upstream model reacts
    in 0.85 us plus the record in flight, slower than specified, and its
    1-seed runs stay within 23.27 us.
19. The window W of the busy bound is 1.264 us measured, against the
    1.118 us that beam-spot set reads during a table load allow at
    BUSY_GROUPS = 4. A group takes up to 711.0 ns from its first seed's
    CRC word at the source to its backlog count, against 568 ns, and the
    count reaches the busy pin in 53.33 ns, against 50 ns (`make
    top-window` fails both, e40d682). Those reads keep 25 us only at
    BUSY_GROUPS = 2 (design review, row 71).
20. Weaknesses found in the fourth round and not removed. The constant
    cache bench still passes with a wrong assignment-queue head planted,
    which only a simulation check of a trial change caught, and no run of
    it pushes and pops a one-entry queue in the same cycle. The bounded
    equivalence check of the new record check against the old one ran
    out of its 1,500 s without an answer, so the record check's changes
    rest on the link bench, the top-level cases and their simulation
    checks (design review, section 7). The receivers plan's port B
    region leaves its clock pair and two data pairs outside (design
    review, row 70). The fitters and fill units have no check of their
    own that a slot is not read after its retire; the fit bench's slot
    inversion (row 67) is their only cover. The window measurement covers
    21 groups of one case and only the total group threshold. Every
    flush of a port's block builder marks the port's next end-of-event
    record incomplete, also when nothing of that event was lost (design
    review, row 74), so an event that arrives whole after an acc-domain
    reset or a retrain can be reported incomplete. The accumulator's
    step-cap case takes 38.44 cycles a seed, exactly its bench limit
    (row 72). The constant cache bench never takes a victim from the victim
    window, never pushes and pops a one-entry assignment queue in one
    cycle, and never holds one set in two line groups, so faults there
    pass it; a fault in the queue head pointer itself still passes, since
    the new check compares the head register with the entry at that
    pointer, and the check that a new read never meets a line whose fill
    is ending was not seen to fail. The cache grew by 80 LUT4 besides its
    registers (6ce5c9c). The receiver's deskew wait of six port cycles has
    no assertion, and the rule that a closing record without payload is an
    end-of-event slot is checked in simulation only (f2ef87d). The loader
    FIFO's block RAM output still passes a LUT before its register in
    rtl/common/dual_clock_fifo.v. These loader, cache and receiver changes (207a3dc,
    6ce5c9c, f2ef87d) have had no review by anyone outside them.
21. Weaknesses of the mends of df3d7ac and 7cc9409 (design review,
    sections 10 and 11). An event without seeds sent as its end-of-event
    record alone is tested in the link bench directly after an end, after
    a gap of 8 events, after a jump, after a relock and after the framer's
    decided event, and with a group count or a repeated event number as a
    frame error, but never twice in a row, and in the framer bench after
    a gap and a jump. The model's vector writer sends nothing on a port
    for an event without seeds there, rather than that record, so no
    top-level or full-rate case sends one. Before its port resumes, such
    a record closes its event as complete while the port still waits for
    a group header, and only the link bench covers that. The sent-record state counts a
    record as sent one cycle after its CRC word leaves the record FIFO,
    so a loss of transmit lock within a cycle or two of that can count a
    record as sent that never reached the wire, and a status record lost
    that way is not written again; glitches of the PLL output before its
    lock flag falls cannot be guarded against in the RTL. The top-level
    tx reset case flushes one status record, and the framer bench's
    flush points are tied to vector seed 1 and skip seven record numbers
    at which its own count of cut records is wrong. A numbering jump now
    waits until every record written before it has been sent, at most
    about 9 us. The refused-swap carry holds only because refusals of
    each kind are many cycles apart, which is argued from the RTL and
    backed by a simulation check, not by construction, and the framer's
    retired counts have no check of their Gray step. The control bench's
    case needs a third refused swap to see the fault through SWAP_PENDING,
    and REFUSED_SWAPS shows it in 1 of its 16 runs, so the Gray step check
    is its main cover.
22. The transmitter on its pins misses its 160 MHz target on seeds 2 and 3
    (158.50 and 158.30 MHz on df3d7ac, 158.25 on seed 2 of c0fad8d), on
    the record FIFO's fetch enable, six LUT levels from its output
    register in rtl/common/dual_clock_fifo.v. It met on 7df3f2e (165.04,
    164.50 MHz), and the change that lost it was not traced. The whole
    design runs the tx clock at 120 MHz (runs/pnr-grade7-round9,
    section 2).
