# Grade 7, third round

## 1. Causes read from the second round

The worst paths of the second round's failing clocks were read from the
reports of 98b4d7d (`flow/endpoint_report.py --margin 1.0` and the
critical paths of report.json). Routing was 75 to 91 % of every failing
path, so the fixes shorten the logic in front of wide enables and long
carry chains. The paths are given in the following table.

| Clock, run | Path | Delay | Levels, routing |
|---|---|---|---|
| acc, rows 3 | extraction finder of engine 0: cell_take, column_take, unit_take, send_end, start, unit_valid (55 endpoints) | 14.17 ns | 7, 86 % |
| acc, rows 4 | the same path in engine 3 | 13.05 ns | 7, 85 % |
| rx_b, rows 4 | block builder: payload_write_index, carry compare, valid_mask (29 endpoints) | 9.14 ns | 8, 77 % |
| rx_b, engines 1 | training: eye_next, carry compare, CE of the 352 eye ring flip-flops | 8.67 ns | 8, 79 % |
| rx_b, rows 3 | record check framing_error (up to 74 endpoints) | 8.09 ns | 7, 76 % |
| fit, engines 1 | parameter calculator 1: lane_group through two LUTs into multiplier 3's B inputs | 10.22 ns | 2, 91 % |
| fit, engines 1 | framer: fill step into the CE of 148 held-result flip-flops (port_same_event) | 10.03 ns | 5 |
| fit, rows 3 | parameter calculator 1: token_row, token_group, 26-step carry chain, accumulator | 9.51 ns | 29 steps, 71 % |
| fit, rows 4 | parameter calculator 1: step_product, read_address, bq_store address | 9.56 ns | 9, 75 % |
| sdram, rows 4 | loader head_taken, controller write_accept, item_taken (18 endpoints) | 9.76 ns | 5, 85 % |
| sdram, rows 4 | sdram_address[10] at its pad register | 9.60 ns | |

## 2. Fixes

Every fix keeps the arithmetic and the records bit-exact and adds no cycle
in front of admission.

- Accumulator extraction: the finder's idle flag is a register loaded from
  the next values of the stage flags, so start and send_end depend on six
  registers. A simulation check compares it with the flags every cycle.
  The accumulator bench gives 38.44 cycles a seed on an engine, as before.
- Block builder: the candidate mask is loaded when payload word 4 is
  taken, from the staging block RAM's output register.
- Training: the eye ring steps on eight registered copies of the step, one
  per lane, and the head compares are registered a lane ahead.
- Parameter calculator: the row and coordinates are loaded on group 0 and
  shifted by four lanes on groups 1 and 2, so lanes 0 to 3 feed the
  multiplier input registers from flip-flops. The block RAM address is
  registered from the next step, the row offset of the accumulator is
  loaded a stage early, and the range check before saturation has a
  register. A job takes 28 fit cycles instead of 27 and still occupies the
  calculator for 20.
- Framer: the held-result registers load on the emitting register alone.
- Table loader: the head age and check enables see a take through a
  registered copy of head_taken. SDRAM controller: a fabric command stage
  feeds every pad register from a flip-flop, so each SDRAM command and set
  word is one sdram cycle later, and the set read interval stays 94
  cycles.

Not fixed: the record check's framing_error decision, the framer's
port_same_event compare (line 313 of the framer), the register file's
threshold_word, the constant cache's free_found, out_stays and
cache_released_bank, and the scheduler path from row_accept to
spare_next. A trial plan that added regions for the two ports round their
pins to the "engines" plan did not legalise in 16 minutes with the static
placer and was stopped (the port B region overlaps engine 0's).

## 3. Runs

The RTL of b185e35 was synthesized once (`make synth`) and placed and
routed on grade 7 with `flow/pnr.sh`, without allow-fail, plan "rows" on
seeds 1 to 4 and plan "engines" on seeds 1 and 2, six runs side by side
with the rate runs, `make ooc` and `make coverage` on the same machine.
The picture is the placement of rows seed 1.

Engines seed 1 was still in the static placer's strict legaliser after
43 minutes, where the second round's engines seed 1 had legalised in the
usual time, and it was stopped. The other five runs were placed in about
10 minutes. After about 4,100 s of routing (15:47 on the machine's clock)
they still had 14,200 to 64,200 overused wires, against none left at
4,418 s on the second round's rows seed 4. No route had finished when
this record was first written.

Four routes finished, three between 5,925 and 6,033 s of routing and rows seed 4 at 9,444 s. The achieved
frequencies (MHz) are given in the following table. Hold was met on every
clock of the four, and the crossing check passed on each (940 crossing
paths, 23 reset nets).

| Plan, seed | acc | fit | sdram | rx_a | rx_b | tx | qspi | Routing |
|---|---|---|---|---|---|---|---|---|
| target | 75 | 100 | 100 | 120 | 120 | 120 | 50 | |
| engines, 2 | 89.97 | 100.20 | 114.74 | 136.84 | 120.38 | 151.61 | 156.49 | 5,998 s |
| rows, 2 | 91.14 | 114.21 | 120.67 | 125.64 | 119.23 FAIL | 159.41 | 159.44 | 6,033 s |
| rows, 3 | 88.07 | 109.27 | 117.67 | 117.61 FAIL | 114.36 FAIL | 156.62 | 140.81 | 5,925 s |
| rows, 4 | 84.65 | 109.48 | 118.67 | 129.94 | 108.53 FAIL | 158.73 | 149.77 | 9,444 s |
| rows, 1 | still routing at 9,471 s with 26,715 overused wires; stopped unfinished | | | | | | | |

Engines seed 2 is the first grade-7 route that meets every clock, setup
and hold, and its bitstream packed (1,728,135 bytes). Its slack is thin:
0.020 ns on fit (parameter calculator 1's step_group reset, 9.62 ns, and
the cache's seed_refs_next, 9.59 ns) and 0.025 ns on rx_b. It is not the
committed plan and seed, so the closure condition is not met. acc gained
12 to 20 MHz over the second round and sdram 9 to 15 MHz. The ports now
limit: the worst rx_b inputs on every route are the record check's
framing_error family (31 to 48 endpoints, 8.22 to 8.74 ns, line 362),
followed by the block builder's valid_mask and row_data, and rx_a's worst
is the training's verify_pass (7.96 to 8.50 ns). The fit input within
1 ns on rows seed 3 is the framer's port_to (9.13 ns).

The routed I/O terms of the three are r_oe = 6.44 to 6.79 ns (SDRAM DQ
enable to its pads, 7.22 ns allowed) and r_q,max = 3.27 to 4.60 ns (quad-SPI
pads into the SCK domain, 5.4 ns allowed).

## 4. Next

The record check's fail decision is the next fix, without a cycle in
front of admission: the framing decision is to be split so that the
field registers of the cycle before end_event feed a registered partial
decision. verify_pass of the training can take a cycle, since the
training runs once a lock. The fit paths within 0.1 ns of the period
(step_group's reset, seed_refs_next, free_found, port_to) follow.

The placer's estimates after placement, which the routed figures of
earlier rounds beat by 4 to 45 %, are given in the following table (MHz).

| Plan, seed | acc | fit | sdram | rx_a | rx_b |
|---|---|---|---|---|---|
| rows, 1 | 65.51 | 72.52 | 94.99 | 121.21 | 112.16 |
| rows, 2 | 65.15 | 82.64 | 91.89 | 124.35 | 84.71 |
| rows, 3 | 61.72 | 84.23 | 90.79 | 122.64 | 83.24 |
| rows, 4 | 62.86 | 77.73 | 89.60 | 140.02 | 77.57 |
| engines, 2 | 60.16 | 73.66 | 99.80 | 119.16 | 108.18 |
