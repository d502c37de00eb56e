.. ===========================================================================
.. verification.rst  Testbenches, planted faults and open checks
.. ===========================================================================

=======================================
Extension-and-Refit Stage: Verification
=======================================

1. Method
=========

The Python model is the reference. Every unit testbench and the top-level
testbench reads the model's vectors (``tests/cases/*``, written by
``trackmodel.vectors``) or builds its expectations with the model, and
compares bit for bit. The top-level testbench compares each port's
substream of the output link record by record, because the interleave of
the two ports is free. Each testbench exits non-zero on any mismatch,
missing or extra record, and each was seen to fail once on a corrupted
expected file or a planted fault in a copy of its unit. The top-level
testbench was written from the specification by a writer who did not write
the design.

2. Testbenches in CI
====================

The testbenches that ``make test`` runs are listed in the following table.

=====================  ==================================================================
Testbench              Checks
=====================  ==================================================================
tb/accumulator         14 model cases and 5 stress cases through one engine and the
                       cluster with input gaps and output stalls, 16 back-to-back votes
                       into one cell, a reset in mid-traffic, the finder stop held to
                       the sequence compare in every cycle
tb/fit                 model fit slots and constant sets through the fit cluster with
                       stalls, every set filled, chi-square ties, no passing set
tb/link                dual-clock FIFO with 500 random one-sided resets at five clock
                       ratios, toggle handshake, CRC known answers, receiver on 14 model
                       cases with one word of lane skew and 200 ppm drift, CRC and
                       sequence errors with retraining, a stopped clock seen lost
                       within 264 fit cycles with the port held in reset and
                       retrained, a running clock never seen lost, overflow, events
                       already closed by the framer discarded, events closed by the
                       framer 150 ns after lock discarded, transmitter loopback
tb/control             register read-back, busy threshold reset values, first transfer
                       after a quad-SPI reset, "not ready" during a fit reset, one swap
                       taken exactly once with a 10 ns and a 1 us CS_N hold, interrupt,
                       clear against increment
tb/sdram               table words from quad-SPI into the SDRAM model, set reads during a
                       25 MB/s load, refresh count, 1 ms and 40 ms SDRAM resets against
                       per-row refresh ages
tb/scheduler           overlapping groups on both ports, port B 5 us behind with a swap,
                       the same with an acc reset while the old bank drains, a swap
                       before any event with busy raised on both ports until it is
                       applied, 1-seed groups, merge rate, port B never
                       locked through a swap, port B locked and silent through a swap
                       (resynchronizing), E dropped and the bank released only after
                       the framer has emitted E - 1 for both ports, port B's events
                       before the first event passed on as closed end-of-event slots,
                       a table loss stopping the merge until a swap at once, port B
                       stopped inside an event and retrained 16,384 cycles after the
                       swap
tb/output              framer records against the model for every committed case, port
                       down, port B down from power-up, stale end-of-event slots, wrap
                       of event numbers, skipped events, a lost end of event and a
                       lost seed, record FIFO flushes in three places with the lost
                       status records written again, the decided event never moving
                       back
tb/constants           set fill against the model, slot reuse after retire, two set reads
                       outstanding, reads started without a slot and claimed later, the
                       stale line after a swap and reload, a release between two
                       outstanding reads, SDRAM, fit and acc resets, every lookup
                       decision against the tables of its own cycle
tb/top smoke, stalls   both ports through the whole design at the pins, bit for bit
tb/top errors          a CRC error and a port clock stopped for 5 us inside a port A
                       record
tb/top resets          each of the seven domain resets alone for 2 us in mid-traffic,
                       with an access in the first cycle after the release
tb/top phase           port B started 0, 1.234 and 5 us after port A with different
                       ppm offsets and drift
tb/primitives          dsp_multiply with each operand enable setting under Icarus and
                       Verilator: zero after configuration, two-clock latency, held
                       operands, signed extremes, 4,000 random pairs; the multiplier
                       model stopping on every setting it does not model
=====================  ==================================================================

3. Top-level cases
==================

The cases of the top-level testbench and their results on the design as
committed are listed in the following table. errors, resets and phase also
run in CI. A failing case stays in and is a listed miss.

=================  ======  ===========================================================
Case               Result  Incomplete events reported (port A / port B)
=================  ======  ===========================================================
missing_layer      pass
phase (3 offsets)  pass
swap               pass
crc_error          pass    4, 5 and 6 / none
lost_clock         pass    4 / none
reset_rx_a         pass    4 and 5 / none
reset_rx_b         pass    none / 2 and 3
reset_acc          pass    3 and 4 / 2
reset_fit          pass    2, 3 and 4 / 1 and 2
reset_sdram        pass
reset_tx           pass    2 / 1
reset_qspi         pass
xcheck (Icarus)    pass    four-state run, no unknown control output after reset
=================  ======  ===========================================================

The status records come from the output framer, which closes every event
that a slot loss left open or skipped (specification, section 12.1). The
incomplete events listed are those of the runs recorded here, and which
events are hit depends on where the fault falls in the traffic.

The eighteen bank protocol cases (``tb/top/run.sh bank``, tb/top/README.rst
section 5) all pass on 9c41a11 in 23 runs, with 305 checks in 610 s of wall
time on two jobs, and smoke and the seven domain resets pass on the same
commit. missing_layer was last run on cd4e948 and xcheck (Icarus) on
f3148e6, the other cases of the table on ff8f5e9 or in CI.

4. Planted faults
=================

``flow/mutate.py`` draws design lines and constraint lines at random from
the committed files and applies one operator from a fixed list (relational,
arithmetic, logical, constant, condition; io_type, site, frequency). The
table ``tests/cases/mutants.tsv`` was committed before its first run, and
rows are only added. Each fault is located by the text of its line, so a
moved line keeps its fault. Every check is first run on the unfaulted tree,
so a check that fails without a fault cannot count as a caught fault.

==========  ================================  ==========  =====================================
Fault       File                              Operator    Result
==========  ================================  ==========  =====================================
M01         rtl/control/register_file.v       constant    equivalent, listed and not run
M02         rtl/output/output_framer.v        logical     caught by tb/output
M03         rtl/scheduler/sector_scheduler.v  condition   caught by tb/scheduler
M04         constraints/refit_top.lpf         frequency   caught by the pin and clock check
M05         rtl/scheduler/sector_scheduler.v  condition   caught by tb/scheduler
==========  ================================  ==========  =====================================

M01 changes ``bus_write_data[17:0]`` to ``bus_write_data[18:0]`` in an
assignment to the 18-bit register ``inv_r2``. The assignment keeps the low
18 bits, which are the same in both, so the fault cannot change any
behaviour. M05 was drawn in its place.

Apart from the drawn faults, the unit testbenches plant directed design
faults in copies of a design file, and each must be caught. They are
listed in the following table.

====================  ============  ===================================================
Fault                 Testbench     Planted fault and check that catches it
====================  ============  ===================================================
resync_passed         tb/scheduler  a locked port with an empty buffer counts as past
                                    E - 1, caught as E dropped early and one event
                                    given two banks
never_locked_open     tb/scheduler  a port that is down is not closed with the other
                      tb/output     port, caught as no bank release and as wrong
                                    status records
early_release         tb/scheduler  E dropped at once and retire counts ignored,
                                    caught by the release checks
closed_export         tb/output     the receivers get the last status written instead
                                    of the decided event, caught as a decided event
                                    moving back in a flush
framer_current_early  tb/link       the framer's word taken as current at lock, caught
                                    as events accepted that the framer closed after
                                    lock
busy_before_table     tb/scheduler  busy left to the lock and the backlogs before the
                                    first swap, caught as busy low before the first
                                    swap
late_start            tb/scheduler  slots before the first event passed on as seeds,
                                    caught as a wrong descriptor kind
table_kept            tb/scheduler  a table loss ignored, caught as the table still
                                    valid after the loss
never_retrained       tb/scheduler  no retrain of a port that holds the swap event,
                                    caught as a time-out with no release
====================  ============  ===================================================

The planted retire_early fault of tb/scheduler, which reported port B's
groups retired early, is no longer caught alone, because the release now
also waits for the status of E - 1 on both ports, which the framer emits
only after the groups of that event have retired. early_release takes its
place.

5. Full-rate runs
=================

``tb/performance/run.sh CASE`` simulates the whole of ``refit_top`` in
Verilator from the serial input lanes to the serial output lanes, with
the constant sets preloaded into the SDRAM model. Its cases (balanced
ports, one port, every set filled, 6-seed groups with a new sector each,
1-seed groups) and their figures are recorded in ``runs/rate-*``. They are
outside CI because each takes about 20 minutes. The quad-SPI table load,
swaps, errors and resets are not part of these runs.

6. Not run
==========

The following checks of a release have not been run on this design.

* Line coverage of the testbenches (target 90 %).
* The smoke test on the synthesized netlist.
* Place and route on four seeds. The crossing check ran on one routed
  report of the whole design (runs/crossings-grade8-seed1) and not on a
  run that contains the lock flag copy of e88aa8b. Its self-test plants
  the faults listed in the specification, section 10.1.
* The top-level fault cases hold the other port until the faulted port has
  relocked, so the other port closing the faulted port's events and the
  receiver discarding those events after relock are covered only by the
  framer and link unit testbenches.
* The top-level lost_clock case stops port A's clock for 5 us. A clock
  stopped for good and a port that never starts are covered only by the
  link, scheduler and framer unit testbenches.
* Grade 7 and the beam-spot coordinate.
