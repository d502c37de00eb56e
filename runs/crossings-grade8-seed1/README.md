# Clock crossings of the routed whole design, grade 8

The crossing check was run on the routed report and netlist of
g-router1-seed1 (netlist G of 6c173a2, router1, seed 1, recorded in
runs/pnr-grade8-fitdomain), once with the check of 54be312 and once with
the check of 9fb940c, which reads the netlist as well:

    flow/check_crossings.py report.json --netlist netlist.json --list crossings.txt

No place and route was run for this record. The RTL change of e88aa8b is
not in that netlist.

## 1. Cause

The earlier check called a capture flop a synchronizer stage only when the
report listed a net driven by it into flops of its own clock. The report
lists only nets into timed endpoints, so every capture flop whose output
goes into logic was flagged, 75 in all. Read against the RTL and the src
attributes of the netlist, every one of them is a destination_data flop of
a toggle handshake, loaded from the held word:

| Instance | From | To | Flops flagged | Named after synthesis |
|---|---|---|---|---|
| sent.report_crossing | tx | fit | 41 | framer.flush_start, framer.seed_intact, port_b.closed_seen |
| closed_crossing | fit | acc | 34 | scheduler.swap_accept |

The handshake loads them only on the synchronized request while the source
holds the word until the acknowledge returns (specification, section
10.2), so none needed a synchronizer. The check also added 0.6 ns of
clock-to-output to an arrival that already contains it (0.395 ns in the
report's own cross-domain paths), and it took the launching clock of a net
from its first endpoint only, which hid 22 request FIFO reads from acc into
fit.

## 2. Fix

The check now finds crossings by walking the netlist and classes each
capture flop by its structure (specification, section 10.1). The handshake
data class needs an enable from synchronizer outputs of the same clock pair
and a source enabled through the returning acknowledge. Resets into other
domains must enter a reset synchronizer of the capturing clock. The lock
flag of each port gets its own source flop into the acc synchronizer
(e88aa8b), because the receiver's flag also feeds fit and the port logic.

## 3. Result

The crossings before and after are given in the following table (worst
arrival in ns).

| From | To | Before | After | Bound |
|---|---|---|---|---|
| fit | rx_a | 4.36, failed | 3.76 (handshake data) | 4.17 |
| rx_a | acc | 4.51, failed | 3.91 (synchronizer) | 4.17 |
| rx_b | acc | 5.29, failed | 4.69 (synchronizer), failed | 4.17 |
| tx | fit | 41 flops flagged | 41 handshake data, 2.21 | 4.17 |
| fit | acc | 34 flops flagged | 241 handshake data, 2.04 | 5.00 |
| acc | fit | 61 paths | 60 synchronizer, 22 memory read, 1 handshake data | 5.00 |
| resets | other domains | 21 entries, not checked | 16 reset synchronizer inputs, 5 gearing resets | none |

The check of 9fb940c reports one failure on this run:

    FAIL rx_b -> acc: port_b.receiver.training.locked_TRELLIS_FF_Q into port_b.lock_sync.meta_TRELLIS_FF_Q takes 4.69 ns, bound 4.17 ns
    check_crossings: 1 crossing(s) failed

## 4. Not checked

The lock flag copy of e88aa8b is confirmed only by the next routed run.
It needs the crossing check on that run's report.json and netlist.json.
Rx_a into acc has 0.26 ns of margin and fit into rx_a 0.41 ns on this
seed. The bank state copy from acc into fit was a word taken when two
samples agree, which is not a hold. It now crosses in a toggle handshake,
which is not in the routed netlist either.
