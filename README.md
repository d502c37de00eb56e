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
| `make ooc` | out-of-context timing of each unit |
| `make pnr SEEDS="1 2 3 4"` | full place and route on grade 8, four seeds side by side |
| `make probe` | placement only, with the wiring demand per unit, the longest nets and a placement picture in `build/probe` |
| `make release` | everything above plus the full-length runs |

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
| RTL bit-exact against the model at the pins | every record | smoke and stall cases pass on both ports; every record of the full-rate runs equals the model's | yes | tb/top, CI on 3eb9b93; runs/rate-* |
| Accumulator engine alone, out of context | 100 MHz | 117.9 and 109.6 MHz (two seeds) | yes | runs/ooc-accumulator, 6c6aeb1 |
| Accumulator cluster, out of context | 100 MHz | 108.9 and 109.1 MHz | yes | runs/ooc-accumulator, 6c6aeb1 |
| Fitter engine, fill unit, parameter calculator, out of context | 133 MHz | 155.3, 167.0 and 163.2 MHz (worst seed) | yes | runs/ooc-fit, 780d11e |
| Accumulator stage time | at most 40 cycles a seed | 38 cycles worst case | yes | tb/accumulator, 6c6aeb1 |
| Whole design on grade 8, every clock | acc 75, fit 100, sdram 100, tx and rx 120 MHz | routing not finished; after placement acc 55.8, fit 56.8, sdram 60.3, tx 160.8, rx_a 127.1, rx_b 109.8 MHz | no | runs/pnr-grade8-seed1, 780d11e |
| 6 M seeds/s within 25 us, 12-seed groups, balanced ports | 6 M/s, 25 us | 6.03 M/s sustained, busy 0 %, latency max 5.32 us, 60,000 seeds at the pins | yes | runs/rate-balanced, 0975c98 |
| The same, all traffic on one port | 6 M/s, 25 us | 6.03 M/s, busy 0 %, latency max 4.10 us, 60,000 seeds | yes | runs/rate-one-port, 0975c98 |
| The same, every set filled (one outer layer empty) | 6 M/s, 25 us | 6.03 M/s, busy 0 %, latency max 4.78 us, 50,000 seeds (3.6 filled sets a seed, not a full fill load) | yes | runs/rate-empty-layer, 0975c98 |
| 6-seed groups, new sector in every group | SDRAM the limit, not the copy | 5.15 M/s, busy 60 %, limited by set reads at 113 SDRAM cycles each, broadcast busy 12 % | rate not reached | runs/rate-new-sector, 0975c98 |
| 1-seed groups | busy raised, none dropped, 25 us | none dropped, busy 92 %, latency max 25.04 us (20 of 6,000 seeds above 25 us); 23.94 us with BUSY_GROUPS set to 3 | no, at the default threshold | runs/rate-single-seed, 0975c98 |
| Constant bank protocol, Murphi | no error, under 5 min a model | four runs pass (0.37 to 5.4 M states, at most 101 s), 14 planted faults caught | yes | make model, 361fdaa |
| Planted faults caught by CI | every one | 4 of 4 caught, 1 shown equivalent | yes | CI on 3eb9b93 |
| Multipliers | 156 on the device | 97 | yes | make pack, 780d11e |
| LUTs | customer's estimate 52,400 | 59,944 logic cells after packing (72 % of the device) | over the estimate | make pack, 780d11e |


## Known issues

Each open item has its reason. None of the targets has been eased.

1. The whole design does not meet timing on grade 8 yet, and no full
   place and route has finished: placement takes about 23 minutes and
   router2 about 5 to 7 minutes an iteration at 71 % fill
   (runs/pnr-grade8-seed1; router1 was slower, runs/pnr-grade8-router1).
   The post-placement estimates are 56 to 60 MHz for acc, fit and sdram.
   The units meet their out-of-context targets alone, so the loss is in
   the full-device placement. No placement picture has been made yet,
   because the picture script reads the routed configuration.
2. With the default BUSY_GROUPS of 4, 1-seed groups leave 20 of 6,000
   seeds above 25 us (worst 25.04 us). A threshold of 3 gave 23.94 us. The
   default and its derivation in the specification (section 5.1) must be
   corrected.
3. 6-seed groups with a new sector in every group reach 5.15 M seeds/s.
   The constant cache keeps one set read outstanding, so each read takes
   113 SDRAM cycles instead of 98. Overlapping the next request would give
   about 1.02 M sets/s, which is within 2 % of what this case needs.
4. Seven fault and reset cases of the top-level testbench fail and stay in
   as listed misses (doc/verification.rst, section 3). Events skipped after
   a CRC error, a lost clock or an rx reset get no status record. Events
   lost in an acc, fit or tx reset are not reported incomplete, and a fit
   reset restarts the output sequence number.
5. The relock rule of the specification (section 12) is not wired: the
   framer's last closed event per port does not reach the receivers.
6. An acc-domain reset loses a pending swap in the scheduler, so the old
   bank is not released until the next swap.
7. The counterexamples of the bank protocol models are listed as directed
   top-level tests (doc/bank_protocol.rst, section 9) but are not written
   yet.
8. The design takes 59,944 logic cells after packing against the
   customer's estimate of 52,400 LUTs. The accumulator engine is 5,363
   LUTs against 3,200 and each link receiver about 3,990 against 2,200.
9. Synthesis of the whole design takes about 22 minutes, 46 % of it in
   yosys memory_libmap, so CI took 1,262 s (21 minutes) on a clean clone
   of 3eb9b93 with an empty HOME, against the aim of 20 minutes.
10. Release checks not run: line coverage, the smoke test on the netlist,
    four seeds of place and route, and the crossing check against a routed
    report of the whole design.
11. Grade 7 and the beam-spot coordinate are not started. The beam-spot
    arithmetic (an 8 x 13 matrix, 186 words a set) is recorded in the
    specification, section 7.1.
12. The quad-SPI port needs a fit clock of at least 90 MHz, which limits
    any change of the fit clock for grade 7.
13. nextpnr does not time the path from DELAYF to IDDRX2F against the edge
    clock. The receiver relies on its per-lane training for that path.
14. The SDRAM interface's timing budget is derived with assumed device
    figures (doc/registers.rst) and has not been checked against routed
    delays.

