# Timing closure on grade 8

This record follows runs/pnr-grade8-fitdomain. Every run used nextpnr-ecp5
0.11.1 through `flow/pnr.sh NETLIST SEED DIR` with the committed LPF, the
rows plan of `flow/floorplan.py` and router1, side by side with other runs
on a 15-core machine, one core each. All of them ran with
`PNR_ALLOW_FAIL=1` to get a report of the missed clocks, so none of them
is a release run. The failing register inputs come from
`flow/endpoint_report.py`, which reads the arrival at every register input
from the report.

## 1. Timing-driven placement on netlist G

The routed run of the previous record (g-router1-seed1) placed netlist G
(6c173a2) without timing weights, which had been turned off while the
design did not route. The same netlist was placed again with timing
weights (the default of `flow/pnr.sh` from e83bc4f), seeds 1 to 3.

The post-placement estimates and the routed result are given in the
following table (MHz).

| Run | acc | fit | sdram | rx_a | rx_b | tx | Routing |
|---|---|---|---|---|---|---|---|
| g-router1-seed1, no timing weights, routed | 51.12 | 48.57 | 77.66 | 131.79 | 99.57 | 115.21 | 4,566 s |
| g-td-seed1, estimate after placement | 62.61 | 52.52 | 77.50 | 140.61 | 144.15 | 122.35 | |
| g-td-seed1, routed | 68.96 | 58.33 | 88.41 | 140.10 | 161.06 | 117.14 | 6,319 s |
| g-td-seed2, estimate after placement | 65.12 | 51.83 | 82.67 | 138.10 | 144.15 | 138.33 | stopped, 3,770 arcs left after 6,321 s |
| g-td-seed3, estimate after placement | 66.74 | 54.59 | 84.74 | 117.98 | 117.74 | 149.90 | stopped, 75,422 arcs left after 4,232 s |

g-td-seed1 placed in 17 minutes (634 s of annealing refinement) and met
hold on every clock. Routing took 38 % longer than without timing weights,
and every clock gained: acc by 35 %, fit by 20 %, sdram by 14 %, rx_b by
62 %. The failing register inputs of both routed runs are counted in the
following table.

| Clock | g-router1-seed1 | g-td-seed1 |
|---|---|---|
| acc | 200 in 27 families, worst 19.56 ns | 4 in 4 families, worst 14.50 ns |
| fit | 2,457 in 137 families, worst 20.59 ns | 1,280 in 71 families, worst 17.14 ns |
| sdram | 93 in 10 families, worst 12.88 ns | 71 in 7 families, worst 11.31 ns |
| rx_b | 12 in 2 families, worst 10.04 ns | none |
| tx | 11 in 3 families, worst 8.43 ns | 7 in 2 families, worst 8.54 ns |

The worst families of g-td-seed1 were the read side of the request FIFO
into the constant cache (17.14 ns, the cache's request ready reaching the
FIFO's fetch), the cache's request queue (253 inputs, 16.34 ns), its action
stage and bus arbitration, the framer's retired group counters, the loader
FIFO's read side into the table loader (11.31 ns), and the record FIFO's
read pointer (8.54 ns). These are the paths that the pipelining of section
2 takes apart. Timing weights stay on.

## 2. Pipelined units and registered buses

Netlist R2 is commit 08165e2, which merges the pipelining of every unit
timed alone (scheduler and block buffers, constant cache, table loader,
quad-SPI port, output framer, record FIFO, link receiver, accumulator
engines) and the fit cluster with every bus between its units registered
at both ends, each with its run record under runs/ooc-*. It packs to
55,979 logic cells (67 %) and 54,707 flip-flops (65 %) against 58,481 and
45,806 for netlist G, with the same 146 DP16KD and 97 multipliers. Seeds 1
to 4 ran side by side with timing weights, beside seven other jobs.

The routed results are given in the following table (MHz; hold met on
every clock of every routed seed).

| Run | acc | fit | sdram | rx_a | rx_b | tx | qspi | Placement, routing |
|---|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 | |
| r2-seed1 | 92.00 | 85.54 | 123.47 | 141.44 | 136.65 | 131.68 | 117.73 | 42 min, 5,856 s |
| r2-seed2 | 85.54 | 73.37 | 114.96 | 137.55 | 137.23 | 130.82 | 114.92 | 32 min, 4,315 s |
| r2-seed3 | 87.05 | 84.33 | 118.26 | 128.44 | 130.70 | 142.41 | 122.19 | 32 min, 4,842 s |
| r2-seed4 | 99.53 | 75.07 | 129.00 | 124.13 | 133.01 | 128.40 | 116.31 | 37 min, 8,147 s |

Every clock but fit now meets on every routed seed, and the crossing check
(`flow/check_crossings.py` of 7f5cdc9, read on each run's report and
netlist) passes on each: 873 crossing paths and 15 reset nets, with the
worst rx_b into acc path at 1.37, 1.64, 1.23 and 1.15 ns on seeds 1 to 4
(4.69 ns on netlist G). The committed seed 1 gives the best fit figure, 85.54 MHz,
with 83 failing inputs in 11 families (worst 11.69 ns), all in the same
four places as below. Seed 4 fails 143 inputs in 21 families (worst 13.32
ns), again led by the cache's delivery block, the register file's read
multiplexer and the fill arbiter. The fit
clock's failing register inputs are listed below for r2-seed3
(`flow/endpoint_report.py --netlist`, RTL lines of 08165e2).

    rtl/control/register_file.v:256  registers.flags_sync.meta          8   11.86  DI
    rtl/constants/constant_cache.v:1454  cache.bus_pending_last         7   11.71  DI
    rtl/output/output_framer.v:962  framer.retired_groups_b_gray       10   11.35  DI
    rtl/control/register_file.v:379  registers.bus_read_data           15   11.24  DI
    rtl/constants/constant_cache.v:1454  cache.action_read              7   11.12  DI
    rtl/constants/constant_cache_skid.v:31  cache.queue                15   10.90  CE
    rtl/output/output_framer.v:962  framer.retired_seeds_b_gray         9   10.66  DI
    rtl/fit/fit_cluster.v:386  fitters.grant1                           8   10.60  DI

In all, 111 inputs in 15 families fail on r2-seed3 (worst 11.86 ns) and
110 in 14 families on r2-seed2 (worst 13.63 ns). The family names are the
nets yosys named the flip-flops after, which can lie several cells
downstream of the register, so the RTL line is the reliable part. Four
places remain: the constant cache's swap-count and delivery block (line
1454) and the enables of its skid registers, the register file's swap count
(line 256, a gray decode, two subtractions and an add into one register)
and its read multiplexer (line 379), the framer's gray-coded retire counts
(line 962), and the fit cluster's fill arbiter (line 386). The worst path
of r2-seed2 starts at the bank state's release register and crosses the
die from (96, 56) to (79, 13), then runs through eight levels of cache logic
spread between x 45 and x 88, so the cache's input registers and its
placement beside the fit cluster are part of the fix as well.

The placement of r2-seed1, the committed seed, is shown below (`flow/placement_picture.py
--cells`). The fitters are red, orange, yellow, brown and pink, the fill
units and parameter calculators purple, the accumulator engines blue and
cyan, the ports dark green and the constant cache light green.

![placement](placement.png)

## 3. What the next run must fix, and what went unchecked

1. The four places of section 2, which hold every failing input of the fit
   clock on all routed seeds: register the constant cache's inputs from the
   bank state, split its delivery block (line 1454 of 08165e2) and the
   enables of its skid registers, register the register file's swap-count
   deltas and split its read multiplexer, register the framer's retire
   counts ahead of their gray coding, and take one level out of the fill
   arbiter. The cache should be placed beside the fit cluster, either by
   its own block RAM sites in `flow/floorplan.py` or by shorter paths from
   the bank state.
2. The RTL merged after 08165e2 (the review fixes in the bank state,
   scheduler and register file, the SDRAM pin clock from an ODDRX1F and the
   quad-SPI I/O registers) has not been placed and routed with the whole
   design, so these figures do not cover it.
3. Every run here was a diagnostic run with `PNR_ALLOW_FAIL=1`. No run of
   `make pnr` without allow-fail, and so no bitstream, has been made.
4. The pipelined design keeps every full-rate case but one (runs/rate-*,
   rerun on 08165e2). 6-seed groups on new sectors keep 6.02 M seeds/s
   within 25 us with none dropped, but raise busy for 53 % of the time,
   because the four engine slots, not the SDRAM, now set the rate.

The fixes of items 1 to 3 were made and routed in the release run of
fe7f788 (runs/release-1.0), which is the next attempt after this record.
