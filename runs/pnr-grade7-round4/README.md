# Grade 7, fourth round

## 1. Causes read from the third round

The worst inputs of the third round's failing clocks were read from the
reports of b185e35 (`flow/endpoint_report.py --margin 1.0` and the
critical paths of report.json, rows seeds 2 to 4 and engines seed 2).
They are given in the following table.

| Clock, run | Path | Delay | Levels, routing |
|---|---|---|---|
| rx_b, rows 4 | staging block RAM output register, count_entry, mask compare, valid_mask (19 endpoints) | 9.21 ns | 3, 84 % |
| rx_b, rows 3 | record check: the error decision `fail` into accepting, store, entry_valid, the closing slot's 64 descriptor bits, event_open, last_closed (24 to 48 endpoints) | 8.74 ns | 7, 78 % |
| rx_b, rows 2 | block builder: block_rows through the 8-to-1 row multiplexer into row_data | 8.39 ns | 3, 87 % |
| rx_a, rows 3 | record check: resume_after through the 16-bit subtraction of later() and the zero test of its difference, into field_later | 8.50 ns | 9, 69 % |
| fit, engines 2 | parameter calculator 1: step_group reset from job_fire and the step compare | 9.62 ns | LSR |
| fit, engines 2 | constant cache: seed_refs_next, free_found | 9.59, 9.28 ns | |

The cells of port B lay far apart on rows seed 4: its record check at
x 27 to 42, y 25 to 31, its block builder at x 84 to 101, y 78 to 91 and
its training at x 4 to 16, y 20 to 64 (10th to 90th percentile of the
placed cells).

The 6-seed run on new sectors missed its rate on b185e35 (5.964 M
seeds/s, runs/rate-grade7). A group held its engine slot until its last
seed's result left the fit cluster in seed order, 28 fit cycles after the
parameter calculator's job started, although the calculator last reads
the slot at cycle 16 (design review, row 60).

## 2. Fixes

Every fix keeps the records bit-exact and adds no cycle between the pins
and admission.

- Record check: the header's two outcomes (continue the event, open an
  event) are registered a cycle before the end of the record, when the
  field flags are already settled, and the closing slot's descriptor is
  loaded in every cycle in which no closing slot is pending. Simulation
  checks compare the registered outcomes with the original expressions at
  every header end, and assert that no event is open while a closing slot
  is pending. later() takes the inequality from its operands beside the
  subtraction, so only the sign waits for the carry chain.
- Block builder: the candidate mask is taken from the registered payload
  write, a cycle later, as the payload words are. The output row is chosen
  by a one-hot register loaded with the next row index and end-slot flag,
  so the row register sees an AND-OR of registers. A simulation check
  compares the select with the row index at every row sent.
- Slot retire: a seed's constant slot is retired by the fit cluster when
  its result is taken from its fitter (no track), or in the cycle after
  its parameter calculator has read the last row of B (track), instead of
  when the result leaves the cluster. The calculator's last parameter goes
  into its result queue straight from the saturation stage (27 fit cycles
  a job instead of 28), and its row and group counters are cleared by a
  registered step_first flag.
- Floorplan: a new plan, "receivers", keeps the sites of "rows" and gives
  the two input ports regions of x 2 to 36 beside their banks (port A
  y 17 to 46, port B y 50 to 79, 45 % of their tiles). It placed and
  legalised on the netlist of b185e35 (seed 1), where the placer's
  estimate for rx_b rose from 112.16 to 127.36 MHz and that for tx fell to
  93.73 MHz.

Each simulation check was seen to fail once on a planted copy: the row
select with a stale end-slot flag stopped the smoke case, a header opening
on a nonzero group stopped the link bench, and an event kept open after an
error stopped the CRC error case.

Not fixed: the block builder's rows_open and end_slot, the training's
reference_ok, the record check's last_closed, which still takes the error
decision as its enable, the constant cache paths (a registered queue head
gave 133.80 and 131.15 MHz out of context on seeds 1 and 2, and was not
taken) and the framer's port_to and seeds_b.

## 3. Runs

The RTL of 110fa1f was synthesized once (`make synth`) and placed and
routed on grade 7 with `flow/pnr.sh`, without allow-fail: plan "rows"
(the committed plan) on seeds 1 to 4, and plans "engines" and
"receivers" on seeds 1 and 2, eight runs side by side with the full-rate
runs, the unit benches and two reviews on the same machine. The image
takes 57,436 logic cells, 62,467 flip-flops, 1,180 LUT RAM write cells,
146 block RAMs and 97 multipliers after packing. The picture is the
placement of rows seed 4.

The four runs of "engines" and "receivers" were still in the static
placer's strict legaliser after 70 minutes and were stopped at 20:50 on
the machine's clock, although "receivers" had legalised within about ten
minutes on the netlist of b185e35 with fewer runs beside it. The four
"rows" runs placed in about 12 minutes.

Rows seed 4 routed in 3,493 s and meets every clock, setup and hold. The
crossing check passed (940 crossing paths, 23 reset nets) and the
bitstream packed (1,723,501 bytes). Its figures are given in the
following table (MHz) beside those of the third round.

| Plan, seed, commit | acc | fit | sdram | rx_a | rx_b | tx | qspi |
|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 |
| rows 4, b185e35 | 84.65 | 109.48 | 118.67 | 129.94 | 108.53 FAIL | 158.73 | 149.77 |
| rows 4, 110fa1f | 90.93 | 108.44 | 117.65 | 127.10 | 128.62 | 148.06 | 153.63 |

On rows seed 4 the worst rx_b input is now the builder's row select,
from the staging block RAM's output register through the closing-entry
decode into end_slot_next (7.78 ns, 5 levels, 76 % routing), and the
worst rx_a input a register of the record check's record stage
(link_record_check.v line 383, 7.87 ns, 9 levels), which the report names
after the training's verify_pass net. The
fit inputs within 1 ns of the period are the fit FIFO's fetch (9.22 ns)
and parameter calculator 0's result_valid (9.21 ns). The block builder of
port B still lies at x 80 to 102, y 77 to 91, away from its record check
at x 37 to 46, y 28 to 38.

Out of context on 110fa1f, the block builder reaches 190.08 and 207.64
MHz (seeds 1 and 2, `OOC_UNITS=link_block_builder flow/ooc_units.sh`,
target 160 MHz), and the receiver on its pins 153.30 and 154.87 MHz
(`tb/link/par.sh receiver 1 2`), against 146.13 and 152.44 MHz on
00058ad, so it still misses its 160 MHz target.

Rows seed 3 routed in about 6,100 s and misses both port clocks: rx_a
reaches 119.99 MHz (slack -0.002 ns) and rx_b 117.92 MHz (-0.148 ns).
acc 84.62, fit 114.03, sdram 113.51, tx 139.06 and qspi 173.34 MHz meet,
hold is met and the crossing check passed. Both failing families are the
block builder's new row select (7 endpoints on each port, 8.33 and
8.48 ns, 5 to 6 levels, 75 to 78 % routing), fed from the staging block
RAM's output register through the closing-entry decode and the end-slot
flag. Rows seeds 1 and 2 were still routing after 7,800 s, with 33,953 and
74,180 overused wires.

## 4. Fix and fifth run

d527f24 keeps the end-slot flag out of the row select, which now follows
the row index alone, and clears the rows of an end-of-event block at the
output register instead. The link bench and the top-level smoke, stalls,
errors, phase and resets cases pass on it, and the select check stopped
the smoke case on a planted copy whose select lags the row index. Its
netlist was placed and routed on rows seeds 1 to 4 from 21:47 on the
machine's clock, beside the two unfinished routes of this round.

The committed seed 1 routed in 7,359 s and misses the acc clock only. Its
figures are given in the following table (MHz). Hold was met on every
clock and the crossing check passed (940 crossing paths, 23 reset nets).

| Plan, seed, commit | acc | fit | sdram | rx_a | rx_b | tx | qspi |
|---|---|---|---|---|---|---|---|
| rows 1, d527f24 | 73.76 FAIL | 110.22 | 120.95 | 151.61 | 126.60 | 147.38 | 161.81 |

The failing acc input is in accumulator engine 0's extraction, from
cell_single through column_take and the next-state logic of
remaining_empty into unit_valid_next (accumulator_extract.v line 250,
13.56 ns against 13.33, 8 levels, 84 % routing), the family that missed
on rows seed 3 of the second round before its finder was registered. The
next acc inputs are the scheduler's spare_data enables (15 endpoints,
12.64 ns). Seeds 2, 3 and 4 of d527f24 still had 59,916 to 85,255
overused wires after about 7,450 s of routing, and rows seed 1 of
110fa1f 4,665 after 15,470 s, when this record was written at 00:10 on
the machine's clock. The port clocks meet on the committed seed with
0.43 ns (rx_b) and 1.74 ns (rx_a) of slack.

Rows seed 1 of 110fa1f finished routing after 16,736 s and misses the
sdram clock only, at 95.66 MHz (slack -0.454 ns). acc 90.69, fit 110.75,
rx_a 127.71, rx_b 122.74, tx 157.28 and qspi 149.28 MHz meet, hold is met
and the crossing check passed (940 crossing paths, 23 reset nets). The
failing family is the table loader's entry handshake, from item_taken
through swap_toggle, the controller's write_valid and write_accept and
the loader's head_taken back into the entry registers (table_loader.v
line 143, 10.45 ns, 6 levels, 84 % routing). The same family passed with
1.7 ns or more on every other finished route, so it is placement spread
and not depth alone that failed it.

How long a route takes follows the wirelength that the placer leaves.
The following table gives the final wirelength of the placement and the
end of routing for every rows route of the third to fifth runs.

| Run | Commit | Seed | Placement wirelength | Routing |
|---|---|---|---|---|
| third | b185e35 | 3 | 795,090 | done, 5,925 s |
| third | b185e35 | 2 | 799,063 | done, 6,033 s |
| third | b185e35 | 1 | 801,438 | 26,715 overused wires at 9,471 s, stopped |
| third | b185e35 | 4 | 814,765 | done, 9,444 s |
| fourth | 110fa1f | 4 | 769,181 | done, 3,493 s |
| fourth | 110fa1f | 3 | 813,431 | done, 6,221 s |
| fourth | 110fa1f | 1 | 838,752 | done, 16,736 s |
| fourth | 110fa1f | 2 | 861,376 | 71,123 overused wires at 9,223 s, stopped |
| fifth | d527f24 | 1 | 800,861 | done, 7,359 s |
| fifth | d527f24 | 4 | 862,383 | 43,977 overused wires at 9,548 s, stopped |
| fifth | d527f24 | 3 | 845,591 | 77,982 overused wires at 9,637 s, stopped |
| fifth | d527f24 | 2 | 855,563 | 57,275 overused wires at 9,634 s, stopped |

Below about 815,000 every route but one finished within 9,500 s, and
above 835,000 only one finished, after 4.6 hours. The stopped routes
were ended by hand, not by the router.

## 5. Next

The extraction's column and cell selection (column_take, the
remaining_empty update) ends in unit_valid_next through eight levels, so
it is the next path to split. A registered column choice a cycle ahead,
as the finder's idle flag was registered in the third round, must keep
the stage time within 40 cycles a seed (38 measured). The routes of the
committed seed take about two hours here, so a round needs about three
hours with placement and the records.
