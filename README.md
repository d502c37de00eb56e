# Extension-and-refit stage

Verilog design and Python model of the extension-and-refit stage of a
hardware tracking processor, built for the LFE5U-85F-8BG381. Seeds arrive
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
| `make model` | the two Murphi models of the constant bank protocol (rumur) |
| `make table` | one constant table bank for all 4,096 sectors |
| `make ooc` | out-of-context timing of the thirteen units of `flow/ooc_units.sh` (accumulator engine and cluster, constant cache, fitter engine, fill unit, parameter calculator, scheduler, block buffer, table store, quad-SPI port, register file, output framer, record FIFO), two seeds each; the link receiver and transmitter are timed on their pins with `tb/link/par.sh` |
| `make pnr SEEDS="1 2 3 4"` | full place and route on grade 8, four seeds side by side |
| `make probe` | placement only, with the wiring demand per unit, the longest nets and a placement picture in `build/probe` |
| `make coverage` | line coverage of the RTL by 26 top-level runs, per unit and per file, in `build/coverage` (about 18 minutes on two cores) |
| `make top-xcheck` | the four-state run of the whole design under Icarus, and the same run on a planted copy that must fail |
| `make top-netlist` | the top-level smoke case on the synthesized netlist in Verilator |
| `make release` | synthesis, then `make pnr` and the six full-length rate runs beside `make test`, `make model`, `make ooc`, `make top-xcheck` and `make top-netlist`; every stage runs when another fails, and each one's result, each seed's clocks, crossing check and bitstream, and the rate figures go into `build/release/summary.txt` (about 2.5 hours) |

`build/` is a work folder and is not committed. Every stage reruns when the
content of its inputs changes.

## Status

The figures below come from the runs named, each with the commit of the
sources it ran on. Targets are the customer's and are not eased.
Release 1.0 of the grade-8 image is the run of `make release` on a clean
clone of fe7f788 (runs/release-1.0). It does not meet the fit clock, which
misses on every seed after four full routed attempts (best 89.87 MHz,
known issue 1), so `make pnr` packed no bitstream, and its quad-SPI write
path is over budget (known issue 12). Everything else that the release
checks passed, apart from a testbench fault of the netlist stage, fixed in
52972fa and rerun. The RTL changed after fe7f788 by the refusal of a
CONTROL write during a fit-domain reset and by a delivery count block
with the same cycle timing. The fifth routed attempt, `make release` on
a clean clone of b46b19e (runs/pnr-grade8-resolver, section 2), takes the
cache's resolver decode from match flags and keeps the quad-SPI front end
beside its pads. Its seed 3 meets fit (105.26 MHz) and the quad-SPI write
budget, and every clock but sdram, which misses on the table loader's
head enable (known issue 17). Seeds 1, 2 and 4 had not finished routing after 8,700 s and were stopped. On 6b733e4, which adds the table loader and scheduler changes, seed 2 meets all eight clocks, setup and hold (fit 101.34, sdram 107.30, acc 80.91 MHz), the crossing check passes and `make pnr` packed its bitstream, but the quad-SPI write path routes 5.35 ns against 5.3 and the committed seed 1 had not finished routing when it was stopped (runs/pnr-grade8-resolver, section 3). Every stage of that release run but place and route
passed, and the rate runs on b46b19e and on 6b733e4 gave the figures of
fe7f788 (all six on b46b19e, five on 6b733e4, whose table load run was stopped unfinished). Grade 7 and the beam-spot coordinate are not started.

| Item | Target | Result | Met | Run, commit |
|---|---|---|---|---|
| True hit set is best track, full occupancy | at least 95 % | 98.82 +- 0.08 % of 20,000 tracks | yes | runs/model-efficiency, 4bde0d4 |
| Fixed-point parameters within a tenth of resolution of the double fit | at least 99 % | 100 % for each of the five parameters (worst 0.056 of resolution) | yes | runs/model-parameters, 4bde0d4 |
| True hit set is best track, one outer layer missing | none stated | 89.23 +- 0.31 % | reported | runs/model-missing-layer, 4bde0d4 |
| Fill equals a direct twelve-coordinate refit | zero differences | zero on every filled set | yes | model/tests, CI |
| RTL bit-exact against the model at the pins | every record | smoke, stalls, CRC error, stopped clock, each domain reset alone and three phase offsets pass on both ports; every record of the six full-rate runs equals the model's | yes | tb/top, make test in the release run of fe7f788; runs/release-1.0 section 2, fe7f788 |
| Line coverage of the RTL by the top-level testbench | at least 90 % | every unit 96.8 % or more, 97.9 % of 4,830 lines, 36 lines excluded as unreachable | yes | make coverage, de4732f |
| Smoke test on the synthesized netlist | passes bit for bit | all 10 checks, both ports record for record against the model, on the release netlist; the release run's own netlist stage failed to build its testbench, fixed in 52972fa | yes | runs/release-1.0 section 3, netlist of fe7f788, testbench of 52972fa |
| Four-state run after reset (Icarus) | no unknown control output | none in 240 us on the busy lines, output lanes, SDRAM pins including DQ, quad-SPI data and irq; a planted reset fault caught | yes | runs/release-1.0 section 3, fe7f788 |
| Bank protocol counterexamples as top-level cases | each one a test | all eighteen cases pass in 23 runs (306 checks), the four added after the review of the bank protocol changes included; three faults planted later in the Murphi models are checked in unit testbenches only | yes | tb/top bank, 6b733e4 |
| Accumulator engine alone, out of context | 100 MHz | 121.94 and 124.25 MHz (two seeds), 4,922 logic cells | yes | runs/ooc-accumulator-size, fa30d8e |
| Accumulator cluster, out of context | 100 MHz | 117.65 and 111.16 MHz (two seeds, make ooc), 19,955 logic cells | yes | runs/ooc-accumulator-size, 8880651 |
| Fitter engine, fill unit, parameter calculator, out of context | 133 MHz | 140.13, 139.57 and 166.67 MHz (worst of two seeds each, make ooc), with the multiplier registers inside the DSP blocks | yes | make ooc, 6c173a2 (fitter, fill unit), f92a230 (parameter calculator) |
| Constant cache, out of context | 133 MHz | 146.20 MHz (seed 1), 4,320 LUT4, with the resolver decode from match flags; 140.79 and 140.41 MHz on 0658021 | yes | runs/ooc-cache-fitclock sections 6 and 8, c95d58d |
| Fit cluster in its harness, routed | 133 MHz | 118.6 MHz (router1, seed 1), one step before the final fit RTL; not rerun with the DSP registers | no | runs/ooc-fit section 5, c39225b |
| Sector scheduler and block buffer, out of context | 100 MHz (block buffer acc 100, port 160 MHz) | scheduler 140.83 and 136.59 MHz (1,785 LUTs, 9c41a11), block buffer 224.97 and 237.42 MHz on acc and 460.41 and 484.50 MHz on the port clock (0deaf5b), two seeds each | yes | runs/ooc-scheduler, 9c41a11 and 0deaf5b |
| Output framer, out of context | 133 MHz | 141.44 and 141.92 MHz (seeds 1 and 2, flow/ooc_units.sh), up from 122.31 and 122.09 MHz | yes | runs/ooc-output, 5828e26 |
| Record FIFO, out of context | write 133, read 160 MHz | write 190.26 and 168.15, read 183.42 and 177.37 MHz (seeds 1 and 2, flow/ooc_units.sh) | yes | runs/ooc-output |
| Transmitter and record FIFO on pins | tx word 160, fit 133 MHz | tx word 166.67 and 179.31, fit 156.79 and 167.22 MHz (seeds 1 and 2, tb/link/par.sh transmitter) | yes | runs/ooc-output |
| SDRAM and quad-SPI pin registers | every SDRAM and quad-SPI data register in its I/O cell, SDRAM pin clock on a global network | ODDRX1F on sdram_clock, 19 output and 32 input and output SDRAM pads, 4 quad-SPI output pads, pin clock promoted, in the packed whole design and the routed pin harness | yes | runs/sdram-io-registers, 146ef62 |
| Accumulator stage time | at most 40 cycles a seed | 38 cycles worst case | yes | tb/accumulator, 6c6aeb1 |
| Whole design on grade 8, every clock | acc 75, fit 100, sdram 100, tx and rx 120, qspi 50 MHz | seed 3 meets fit at 105.26 MHz and acc 91.38, rx_a 142.35, rx_b 137.67, tx 139.94, qspi 176.77 MHz, but misses sdram at 88.71 MHz; seeds 1, 2 and 4 stopped unrouted after 8,700 s; on 6b733e4 seed 2 meets every clock (acc 80.91, fit 101.34, sdram 107.30, rx_a 144.72, rx_b 132.50, tx 136.93, qspi 170.79 MHz), seed 1 stopped unrouted (make pnr without allow-fail) | no | runs/pnr-grade8-resolver section 2, b46b19e |
| The same, release run | as above | fit missed on every seed: 81.75, 80.67, 86.17 and 89.87 MHz; every other clock met on seeds 1, 3 and 4 (acc 75.02, 94.00, 83.47, sdram 112.36, 127.91, 121.17, rx_a 120.86, 134.90, 132.14, rx_b 122.76, 126.90, 131.72, tx 146.18, 136.95, 129.53 MHz) and on seed 2 all but rx_a at 116.31 MHz (seeds 1 to 4, make pnr without allow-fail) | no | runs/release-1.0 section 1, fe7f788 |
| Hold, whole design routed | every clock | met on all eight clocks of every seed of the release run and of seed 3 of b46b19e | yes | runs/release-1.0 section 1, fe7f788; runs/pnr-grade8-resolver section 2, b46b19e |
| Clock crossings on routed delays | each synchronized and within half the shorter period | pass on every seed: 939 crossing paths (synchronizers, held handshake data, memory reads) and 23 reset nets, worst 2.21 ns against 5.00 ns; on seed 3 of b46b19e 940 paths and 23 reset nets, worst 2.23 ns | yes | runs/release-1.0 section 1, fe7f788; runs/pnr-grade8-resolver section 2, b46b19e |
| 6 M seeds/s within 25 us, 12-seed groups, balanced ports | 6 M/s, 25 us | 6.03 M/s sustained, busy 0 %, latency max 4.98 us, 99.9th percentile 4.85 us, 60,000 seeds at the pins | yes | runs/release-1.0 section 2, fe7f788 |
| The same, all traffic on one port | 6 M/s, 25 us | 6.03 M/s, busy 0 %, latency max 4.28 us, 99.9th percentile 4.22 us, 60,000 seeds | yes | runs/release-1.0 section 2, fe7f788 |
| The same, every set filled (one outer layer empty) | 6 M/s, 25 us | 6.03 M/s, busy 0 %, latency max 4.89 us, 99.9th percentile 4.79 us, 50,000 seeds | yes | runs/release-1.0 section 2, fe7f788 |
| 6-seed groups, new sector in every group | SDRAM the limit, not the copy; none dropped | 6.02 M/s, none dropped, latency max 12.85 us, 99.9th percentile 12.36 us, but busy 53 % with the four engine slots the limit, not the SDRAM, 40,000 seeds | no | runs/release-1.0 section 2, fe7f788 |
| Whole table bank loaded over quad-SPI under traffic, then swapped, 12-seed groups | 6 M/s, 25 us, every event on one bank | 6.03 M/s, busy 0 %, latency max 5.07 us, 99.9th percentile 4.94 us, load 59.8 ms, swap at event 5016, every record equal to its bank's model, 368,000 seeds | yes | runs/release-1.0 section 2, fe7f788 |
| 1-seed groups | busy raised, none dropped, 25 us | none dropped, busy 90 %, 1.05 M seeds/s, latency max 21.08 us at the default BUSY_GROUPS of 4 | yes | runs/release-1.0 section 2, fe7f788 |
| Constant bank protocol, Murphi | no error, under 5 min a model | four runs pass (0.56 to 10.2 M states, at most 128 s), 18 planted faults caught | yes | make model in the release run of fe7f788 |
| Planted faults caught by CI | every one | 4 of 4 caught, 1 shown equivalent | yes | CI on ff8f5e9 |
| Multipliers | 156 on the device | 97 | yes | runs/release-1.0 section 1, fe7f788 |
| Block RAMs | customer's estimate 114, 208 on the device | 146 | over the estimate | runs/release-1.0 section 1, fe7f788 |
| LUTs | customer's estimate 52,400 | 56,347 logic cells and 55,451 flip-flops after packing (67 % and 66 % of the device) | over the estimate | runs/pnr-grade8-resolver section 2, b46b19e |
| CI time | about 20 minutes | 1,159 s (19.3 minutes), 19 checks passed on a clean clone with an empty HOME | yes | .ci/run, 86ed131 |

## Known issues

Each open item has its reason. None of the targets has been eased.

1. No seed yet meets every clock together with the committed seed. The
   fifth attempt (runs/pnr-grade8-resolver) met fit on seed 3 of b46b19e
   (105.26 MHz, sdram missed at 88.71 MHz) and every clock on seed 2 of
   6b733e4 (fit 101.34 MHz), while the committed seed 1 of both was
   stopped unrouted. The figures below are those of the four earlier
   attempts, which ran in full:
   placement without timing weights (fit 48.57 MHz,
   runs/pnr-grade8-fitdomain), timing weights on the same netlist (58.33
   MHz), the pipelined units with registered buses (85.54 MHz on the
   committed seed, 08165e2, runs/pnr-grade8-closure) and the release run
   with the cache's release input, read queue head, decision and victim
   pick registered, the register file's swap count and read multiplexer
   split, the framer's retire events registered, a one-hot fill arbiter
   and the cache's line memory locked beside the bank state (81.75, 80.67,
   86.17 and 89.87 MHz on seeds 1 to 4, fe7f788, runs/release-1.0). The
   best figure is 89.87 MHz (seed 4). On the release run the failing
   inputs are down to three families on every seed, worst 11.13 to 12.40
   ns: the cache's group and seed reference events (constant_cache.v line
   1441, fed from the slot buffer's descriptor multiplexer and the
   resolver's port state), the enables of its slot buffer and dispatch
   state (line 707), and the first stage of the register file's read
   multiplexer (register_file.v line 435, 0.07 to 0.25 ns over). About
   three quarters of the worst path is routing, because the cache's
   logic still spans x 25 to 100. The next attempt must register the
   descriptor and the resolver's port state ahead of the reference
   events, take the slot buffer's enables from registers, and keep a
   copy of each register that the read multiplexer reads beside the
   register file. Seed 2 also misses rx_a by 0.27 ns, on an LSR input of
   the receiver's block builder, and acc on seed 1 meets with 4 ps to
   spare. No bitstream was packed by `make pnr`. The configuration of
   seed 3 packs by hand (runs/release-1.0, section 1) but misses fit.
2. The design takes 56,357 logic cells and 146 block RAMs after packing
   (fe7f788) against the customer's estimates of 52,400 LUTs and 114 RAMs.
   The accumulator engine packs to 4,922 logic cells out of context
   against 3,200 (runs/ooc-accumulator-size), a link receiver synthesizes
   to 3,020 LUTs against 2,200 (runs/ooc-receiver), of which the block
   builder's row selection takes about 490, and the constant cache takes
   4,302 logic cells against 2,500 (runs/ooc-cache-fitclock, 0658021). The registered buses
   of the fit cluster added about 6,500 flip-flops.
3. The fit cluster in its harness last routed at 118.6 MHz against the 133
   MHz that leaves a third in hand (runs/ooc-fit section 5, c39225b). With
   every bus between its units registered (1791f39) it was placed at an
   estimated 102.87 MHz (seed 1), and its routing was stopped with 5,129
   arcs left after 4,166 s, so there is no routed figure. The fitter, fill
   unit, parameter calculator and output framer alone meet 133 MHz.
4. The eighteen bank protocol cases (tb/top bank, about 10 minutes) run
   outside CI to keep it near 20 minutes.
5. The review of the bank protocol changes (doc/design_review.rst,
   section 3) has its rows and cases. The two-cycle lookup of the
   pipelined constant cache (bank protocol, section 5.2) had no review of
   its own, and the Murphi cycle model does not contain it, so it is
   checked only by the unit testbench.
6. Three planted faults added to the Murphi models later
   (pipe-attach-leaving, pipe-victim-fetching, bank-down-not-closed) are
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
   words later (register specification, section 6). That STATUS window is
   not tested. The release at an acc reset is fixed
   (bank-release-acc-reset).
8. `flow/endpoint_report.py` compares each register input's arrival with
   the period without the register's setup time, which the report does not
   give per input (0.29 ns on the rx_a path of release seed 2), so an
   input within its setup time of the period is listed only inside the
   margin and not counted as failing. The crossing check passes on every seed of the release run (fe7f788). It cannot
   tell a gray-coded word from a held one behind synchronizers, nor which
   synchronizer in a handshake's enable carries the request
   (specification, section 10.1), so those two points rest on the crossing
   table. The netlist smoke case runs only the smoke vectors and its
   planted fault was run once by hand; the four-state run starts from
   reset_n alone (doc/verification.rst, section 7).
9. Grade 7 and the beam-spot coordinate are not started. The beam-spot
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
    cell, which leaves the SDRAM 0.5 ns of read setup and the quad-SPI
    read 8.6 ns at those figures. The quad-SPI host must sample read data
    on the rising edge, because read data now leaves on that edge
    (register specification, section 2.1). In the release run the DQ
    enable path routes 4.51 to 4.61 ns against 7.0 ns, but the quad-SPI
    write path from the IO pads to the front end routes 10.35 to 10.51
    ns (seeds 1 to 4, fe7f788), because the front end is placed at y 17
    to 23, far from its pads at y 95. That is 5.2 ns over the budget, so
    quad-SPI writes do not meet 50 MHz on this placement. The front end
    must be placed beside bank 8. With the loader FIFO locked in row 82
    and every SCK flip-flop kept beside bank 8, the path routes 5.20 ns
    on seed 3 of b46b19e and 5.35 ns on seed 2 of 6b733e4, against 5.3 ns
    (runs/pnr-grade8-resolver), so it is at the budget, not within it.
13. 6-seed groups that all miss the cache keep 6 M seeds/s only while no
    table load runs. During a load the SDRAM gives 0.97 M sets/s, so busy
    is raised (specification, section 3.2). The load has been streamed
    under traffic with 12-seed groups only (runs/rate-table-load).
    On 08165e2 and again on fe7f788 the run of 6-seed groups on new sectors sustains 6.02 M
    seeds/s with every record equal to the model's, but busy is raised for
    53 % of the time and the latency maximum is 12.85 us, up from 0 % and
    4.83 us on cd4e948. The four engine slots are the limit. A group holds
    its slot 3.97 us, so they carry 1.008 M groups/s against the 1.005 M
    offered, and every cycle that the pipelining added to the path from the
    lookup to the fitter counts (runs/rate-new-sector, rerun on 08165e2).
    No small change of the cache gives the rate back. More slots in the
    fitters or reads started for groups behind one that waits for a slot
    would, and both need a design review.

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

16. The table store (table_memory: SDRAM controller, table loader and
    loader FIFO) misses its out-of-context target of 133 MHz on its SDRAM
    clock on one of two seeds: 117.97 and 134.83 MHz (make ooc in the
    release run of fe7f788; 126.28 and 119.67 MHz on 5b9ab67). In the
    whole design the SDRAM clock meets 100 MHz on every seed (112.36 to
    127.91 MHz), so only the third in hand is short.
