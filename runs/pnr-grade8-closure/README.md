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
