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
| `doc/specification.rst` | design, rates, latency, busy thresholds, buffers, clocks, crossings, resets |
| `doc/interface.rst` | links, records, internal streams, constant table, quad-SPI commands |
| `doc/arithmetic.rst` | bit-exact arithmetic of vote, extraction, fit, fill and parameters |
| `doc/registers.rst` | register map and SDRAM timing derivations |
| `doc/pins.rst` | pin, bank and clock plan |
| `doc/bank_protocol.rst` | constant bank protocol and its Murphi models |
| `doc/model.rst` | toy geometry, generator, constants by regression, vector formats |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/verification.rst` | testbenches, planted faults, what was run and what was not |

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
| `make ooc` | out-of-context timing of the accumulator engine and cluster, fitter engine, fill unit and parameter calculator, two seeds each |
| `make pnr SEEDS="1 2 3 4"` | full place and route on grade 8, four seeds side by side |
| `make probe` | placement only, with the wiring demand per unit, the longest nets and a placement picture in `build/probe` |
| `make release` | `make test`, `make model`, `make ooc` and `make pnr`, then the five full-length rate runs, summarized in `build/release/summary.txt` |

`build/` is a work folder and is not committed. Every stage reruns when the
content of its inputs changes.

## Status

The figures below come from the runs named, each with the commit of the
sources it ran on. Targets are the customer's and are not eased.

| Item | Target | Result | Met | Run, commit |
|---|---|---|---|---|
| True hit set is best track, full occupancy | at least 95 % | 98.82 +- 0.08 % of 20,000 tracks | yes | runs/model-efficiency, 4bde0d4 |
| Fixed-point parameters within a tenth of resolution of the double fit | at least 99 % | 100 % for each of the five parameters (worst 0.056 of resolution) | yes | runs/model-parameters, 4bde0d4 |
| True hit set is best track, one outer layer missing | none stated | 89.23 +- 0.31 % | reported | runs/model-missing-layer, 4bde0d4 |
| Fill equals a direct twelve-coordinate refit | zero differences | zero on every filled set | yes | model/tests, CI |
| RTL bit-exact against the model at the pins | every record | smoke, stalls, CRC error, stopped clock, each domain reset alone and three phase offsets pass on both ports; every record of the full-rate runs equals the model's | yes | tb/top, CI on af31022; runs/rate-* |
| Bank protocol counterexamples as top-level cases | each one a test | all fourteen cases pass (180 checks); three faults planted later in the Murphi models are checked in unit testbenches only | yes | tb/top bank, 11b80d5 |
| Accumulator engine alone, out of context | 100 MHz | 121.94 and 124.25 MHz (two seeds), 4,922 logic cells | yes | runs/ooc-accumulator-size, fa30d8e |
| Accumulator cluster, out of context | 100 MHz | 117.65 and 111.16 MHz (two seeds, make ooc), 19,955 logic cells | yes | runs/ooc-accumulator-size, 8880651 |
| Fitter engine, fill unit, parameter calculator, out of context | 133 MHz | 140.13, 139.57 and 166.67 MHz (worst of two seeds each, make ooc), with the multiplier registers inside the DSP blocks | yes | make ooc, 6c173a2 (fitter, fill unit), f92a230 (parameter calculator) |
| Constant cache, out of context | 133 MHz | 143.55 and 137.80 MHz (two seeds), 4,314 logic cells | yes | runs/ooc-cache, a483fe3 |
| Fit cluster in its harness, routed | 133 MHz | 118.6 MHz (router1, seed 1), one step before the final fit RTL; not rerun with the DSP registers | no | runs/ooc-fit section 5, c39225b |
| Sector scheduler and block buffer, out of context | 100 MHz (block buffer acc 100, port 160 MHz) | scheduler 137.53 and 133.56 MHz, block buffer 224.97 and 237.42 MHz on acc and 460.41 and 484.50 MHz on the port clock (two seeds, 1,949 LUTs for the scheduler and both block buffers) | yes | runs/ooc-scheduler, 0deaf5b |
| Output framer, out of context | 133 MHz | 141.44 and 141.92 MHz (seeds 1 and 2, flow/ooc_units.sh), up from 122.31 and 122.09 MHz | yes | runs/ooc-output, 5828e26 |
| Record FIFO, out of context | write 133, read 160 MHz | write 190.26 and 168.15, read 183.42 and 177.37 MHz (seeds 1 and 2, flow/ooc_units.sh) | yes | runs/ooc-output |
| Transmitter and record FIFO on pins | tx word 160, fit 133 MHz | tx word 166.67 and 179.31, fit 156.79 and 167.22 MHz (seeds 1 and 2, tb/link/par.sh transmitter) | yes | runs/ooc-output |
| Accumulator stage time | at most 40 cycles a seed | 38 cycles worst case | yes | tb/accumulator, 6c6aeb1 |
| Whole design on grade 8, every clock | acc 75, fit 100, sdram 100, tx and rx 120 MHz | routed (router1, seed 1, 4,566 s of routing); acc 51.12, fit 48.57, sdram 77.66, rx_a 131.79, rx_b 99.57, tx 115.21, qspi 92.89 MHz, placed without timing weights | no | runs/pnr-grade8-fitdomain, 6c173a2 |
| Hold, whole design routed | every clock | met on all eight clocks | yes | runs/pnr-grade8-fitdomain, 6c173a2 |
| Clock crossings on routed delays | each synchronized and within half the shorter period | 1 failure: rx_b into acc 4.69 ns against 4.17 ns; the 75 flops flagged before are held handshake data, 16 reset nets enter reset synchronizers and 5 are gearing resets | no | runs/crossings-grade8-seed1, check of 9fb940c on the run of 6c173a2 |
| 6 M seeds/s within 25 us, 12-seed groups, balanced ports | 6 M/s, 25 us | 6.03 M/s sustained, busy 0 %, latency max 4.98 us, 99.9th percentile 4.85 us, 60,000 seeds at the pins | yes | runs/rate-balanced, 08165e2 |
| The same, all traffic on one port | 6 M/s, 25 us | 6.03 M/s, busy 0 %, latency max 4.28 us, 60,000 seeds | yes | runs/rate-one-port, 08165e2 |
| The same, every set filled (one outer layer empty) | 6 M/s, 25 us | 6.03 M/s, busy 0 %, latency max 4.89 us, 50,000 seeds | yes | runs/rate-empty-layer, 08165e2 |
| 6-seed groups, new sector in every group | SDRAM the limit, not the copy; none dropped | 6.02 M/s, none dropped, latency max 12.85 us, but busy 53 % with the four engine slots the limit, not the SDRAM, 40,000 seeds | no | runs/rate-new-sector, 08165e2 |
| Whole table bank loaded over quad-SPI under traffic, then swapped, 12-seed groups | 6 M/s, 25 us, every event on one bank | 6.03 M/s, busy 0 %, latency max 5.07 us, load 59.8 ms, swap at event 5016, every record equal to its bank's model, 368,000 seeds | yes | runs/rate-table-load, 27a6594 |
| 1-seed groups | busy raised, none dropped, 25 us | none dropped, busy 90 %, 1.05 M seeds/s, latency max 21.08 us at the default BUSY_GROUPS of 4 | yes | runs/rate-single-seed, 08165e2 |
| Constant bank protocol, Murphi | no error, under 5 min a model | four runs pass (0.56 to 5.6 M states, at most 78 s), 17 planted faults caught | yes | make model, f3148e6 |
| Planted faults caught by CI | every one | 4 of 4 caught, 1 shown equivalent | yes | CI on ff8f5e9 |
| Multipliers | 156 on the device | 97 | yes | runs/pnr-grade8-fitdomain, 6c173a2 |
| Block RAMs | customer's estimate 114, 208 on the device | 146 | over the estimate | runs/pnr-grade8-fitdomain, 6c173a2 |
| LUTs | customer's estimate 52,400 | 58,481 logic cells and 45,806 flip-flops after packing (70 % and 55 % of the device) | over the estimate | runs/pnr-grade8-fitdomain, 6c173a2 |
| CI time | about 20 minutes | 904 s (15.1 minutes), 19 checks passed on a clean clone with an empty HOME | yes | .ci/run, af31022 |

## Known issues

Each open item has its reason. None of the targets has been eased.

1. The whole design routes on grade 8 but misses timing. The run of
   runs/pnr-grade8-fitdomain (6c173a2, router1, seed 1) finished routing
   after 4,566 s, with hold met on every clock, and reached acc 51.12,
   fit 48.57, sdram 77.66, rx_b 99.57 and tx 115.21 MHz against 75, 100,
   100, 120 and 120 MHz, so `flow/pnr.sh` stops before packing. Routing
   takes 74 to 89 % of each failing path, because placement still runs
   without timing weights, which were turned off while the design did not
   route. What made it route was halving the fill request buses between
   the five fitters and the fill units (30a76ac); moving 4,500 logic
   cells of fitter memories into block RAM before that had not lowered
   the overuse. router2 still flattens out (7,324 overused wires after
   62 iterations), so router1 is now the flow's router. Seeds 2 and 3 and
   the open floorplan were still routing when the figures were written
   (seed 3 with 335 arcs left after 8,399 s).
   No seed has met every clock, which the release needs on the committed
   seed and one of three others.
2. The design takes 58,481 logic cells and 146 block RAMs after packing
   against the customer's estimates of 52,400 LUTs and 114 RAMs. The
   accumulator engine packs to 4,922 logic cells out of context against
   3,200 (5,471 before its extraction and bin store were trimmed, see
   runs/ooc-accumulator-size, not yet in a whole-design run), and each
   link receiver about 3,270 against 2,200. A receiver alone now
   synthesizes to 3,020 LUTs (9d90cbf), of which the block builder's row
   selection takes about 490 (run record "Timing and size of one link
   receiver"). The constant cache takes 4,314 logic cells out of context
   against 2,500 (runs/ooc-cache). The fitters' seed, request, offset and
   set memories sit in block RAM (16 DP16KD a fitter instead of 6), which
   freed logic cells but not routing.
3. The fit cluster in its harness routes at 118.6 MHz against the 133 MHz
   that leaves a third in hand (one seed). It was not rerun after the
   multiplier registers moved into the DSP blocks. The fitter, fill unit,
   parameter calculator and output framer alone meet 133 MHz (make ooc).
   Every bus between the cluster's units is now registered at both ends,
   and that cluster has not yet been routed in its harness.
4. The fourteen bank protocol cases (tb/top bank, about 10 minutes) run
   outside CI to keep it near 20 minutes. A swap request written in the
   few SCK cycles before the loader FIFO sees an SDRAM-reset flush could
   be counted after the reset and stay shown as pending. No case
   exercises that window.
5. The last changes of the bank protocol (two outstanding set reads with a
   slot claimed later, the lost-clock monitor, the release after both
   ports' status, the rule that an unlocked port is down and busy until the
   first swap) were checked
   in Murphi and by unit and top-level tests, but have not been through an
   independent design review, and doc/design_review.rst has no rows for
   them. The same holds for the two-cycle lookup of the constant cache
   (bank protocol, section 5.2), which the Murphi cycle model does not
   contain and which is checked only by the unit testbench.
6. Three planted faults added to the Murphi models later
   (pipe-attach-leaving, pipe-victim-fetching, bank-down-not-closed) are
   covered by the unit testbenches of the cache, scheduler and framer but
   have no directed top-level case.
7. Weaknesses found and not fixed: the status record of an event reached by
   an upstream numbering jump of more than 256 is not written again when a
   transmitter reset flushes it; a release can be lost or sent twice if an
   acc reset falls within a few cycles of it; the swap-event comparison
   assumes the two ports stay within 2^15 events of each other; a group 0
   that arrives within about 0.4 us of relock is discarded and its event
   reported incomplete; a stopped port clock is seen after at most 2.64 us.
8. Release checks not run: line coverage and the smoke test on the
   netlist. The crossing check, which now reads the netlist as well, fails
   on the routed run of 6c173a2 in one place: port B's lock flag reaches
   its acc synchronizer in 4.69 ns against 4.17 ns. The 75 capture flops
   flagged before are held handshake data (specification, section 10.2).
   The lock flag has its own source flop since e88aa8b, which needs a
   routed run to confirm (runs/crossings-grade8-seed1), as does the bank
   state copy from acc into fit, which now crosses in a toggle handshake.
9. Grade 7 and the beam-spot coordinate are not started. The beam-spot
   arithmetic (an 8 x 13 matrix, 186 words a set) is recorded in the
   specification, section 7.1.
10. The quad-SPI port needs a fit clock of at least 90 MHz, which limits
    any change of the fit clock for grade 7.
11. nextpnr does not time the path from DELAYF to IDDRX2F against the edge
    clock. The receiver relies on its per-lane training for that path.
12. The SDRAM interface's timing budget is derived with assumed device
    figures (doc/registers.rst) and has not been checked against routed
    delays.
13. 6-seed groups that all miss the cache keep 6 M seeds/s only while no
    table load runs. During a load the SDRAM gives 0.97 M sets/s, so busy
    is raised (specification, section 3.2). The load has been streamed
    under traffic with 12-seed groups only (runs/rate-table-load).
    On 08165e2 the run of 6-seed groups on new sectors sustains 6.02 M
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
