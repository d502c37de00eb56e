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
tb/accumulator         14 model cases and 6 stress cases through one engine and the
                       cluster with input gaps and output stalls, 16 back-to-back votes
                       into one cell, votes into cells voted 1, 2 and 3 cycles before
                       with every bank mask checked, at most 38.44 cycles a slot on the
                       step-cap case, a reset in mid-traffic, the finder stop held to
                       the sequence compare in every cycle
tb/fit                 model fit slots and constant sets through the fit cluster with
                       stalls, every set filled, chi-square ties, no passing set
tb/link                dual-clock FIFO with 500 random one-sided resets at five clock
                       ratios, toggle handshake, CRC known answers, receiver on 14 model
                       cases with one word of lane skew and 200 ppm drift, CRC and
                       sequence errors with retraining, a control word with a wrong
                       marker, length or type directly after an end of event or a
                       seed, an event without its end of event, an event without
                       seeds and no retraining for it, also after a gap of 8
                       events, after a jump of the numbering, on port B, after a
                       relock and after a framer's decided event in the gap, a
                       lone end of event with a group count or with the previous
                       event's number taken as a frame error, a stopped clock seen
                       lost within 264 fit cycles with the port held in reset and
                       retrained, a running clock never seen lost, overflow, events
                       already closed by the framer discarded, events closed by the
                       framer 150 ns after lock discarded, at most 370 ns from a
                       record's CRC word to its block's last row in the port buffer
                       on 1-seed groups, transmitter loopback
tb/control             register read-back, busy threshold reset values, first transfer
                       after a quad-SPI reset, "not ready" during a fit reset, one swap
                       taken exactly once with a 10 ns and a 1 us CS_N hold, interrupt,
                       clear against increment, read data within the host's setup and
                       hold with 4.0 ns and 9.4 ns from SCK to the host's pins,
                       a swap whose marker an SDRAM reset
                       flushes 1 to 25 ns after it was written, never left pending,
                       a swap written during a fit-domain reset refused and one in
                       the first transfer after it applied, a SWAP with
                       CLEAR_RESET_SEEN meeting the end of that reset at 31 times
                       taken or refused whole, a fit reset at 31 times around a
                       swap's last nibble refusing it from 3 SCK periods before, the
                       second of two swaps refused, a swap dropped at a flushing
                       loader FIFO and counted, a CONTROL word without SWAP or
                       CLEAR_LOAD_ERROR passed without action between table words
                       and dropped at a flushing FIFO, counted in REFUSED_WRITES
                       with LOAD_ERROR set and its register write acting, table
                       words after a refused table address written from the
                       running address across such a word, an interrupt clear
                       in the cycle of a change of the same bit, every check
                       again at a fit clock
                       of 67.1 MHz, and a failing first read at 64.9 MHz, below the
                       port's minimum; in ``loader_queue_tb``, a table load that
                       fills the loader FIFO behind the SDRAM initialization, its
                       last word dropped and a SWAP with CLEAR_LOAD_ERROR written
                       after it, at 15 offsets around the end of the
                       initialization (section 2.1), and a SWAP queued behind the
                       initialization through a fit-domain reset, with STATUS
                       read in the window until the loader passes the marker and
                       after the release, and a scheduler refusal arriving in the
                       cycle in which a queued SWAP is refused at the FIFO head, at
                       16 fit-clock phases with the bits that change second delayed
                       by 4.5 ns, checking every Gray step, REFUSED_SWAPS and
                       IRQ_PENDING
tb/sdram               table words from quad-SPI into the SDRAM model, set reads during a
                       25 MB/s load, refresh count, 1 ms and 40 ms SDRAM resets against
                       per-row refresh ages, set reads with a board round trip of 0, 2.5
                       and 5.6 ns, a swap refused by the scheduler reopening the same
                       standby bank, 200 sets loaded one transfer each while set
                       reads saturate the SDRAM; in ``share_tb``, the controller alone
                       with set reads requested in every cycle and 90-word sectors
                       loaded two to a row, the loader at 6.16 M words/s or more, the
                       set read interval at 1.05 us or less, and the credit capped
                       after an idle spell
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
                       swap, and the loss ending just before, in and 100 cycles after
                       the cycle in which the swap marker is fixed, the marker refused
                       in the last two and requested again
tb/output              framer records against the model for every committed case, port
                       down, port B down from power-up, stale end-of-event slots, wrap
                       of event numbers, skipped events, a lost end of event and a
                       lost seed, record FIFO flushes in three places, of one port,
                       after 260 events and over numbering jumps, with the lost
                       status records written again and no status for a skipped
                       event, an end-of-event slot alone after a gap of 8 events
                       and after a jump, the decided event never moving back
tb/constants           set fill against the model, slot reuse after retire, two set reads
                       outstanding, reads started without a slot and claimed later, the
                       stale line after a swap and reload, a release between two
                       outstanding reads, SDRAM, fit and acc resets, an acc reset with
                       a read outstanding into the only free slot, an acc reset inside
                       a dispatched group, an SDRAM reset of 30 us with a 200 us
                       initialization, every lookup decision against the tables of its
                       own cycle, and three copies with a rule planted out. release_fill.sh
                       releases a bank 1, 2 or 3 cycles after a set read leaves the
                       queue, or while it is outstanding, and must fail on a copy
                       that keeps the line fetching
tb/top smoke, stalls   both ports through the whole design at the pins, bit for bit
tb/top errors          a CRC error and a port clock stopped for 5 us inside a port A
                       record
tb/top resets          each of the seven domain resets alone for 2 us in mid-traffic,
                       with an access in the first cycle after the release, and a
                       290 ns fit reset while two set reads are in flight
tb/top phase           port B started 0, 1.234 and 5 us after port A with different
                       ppm offsets and drift
tb/primitives          dsp_multiply with each operand enable setting under Icarus and
                       Verilator: zero after configuration, two-clock latency, held
                       operands, signed extremes, 4,000 random pairs; the multiplier
                       model stopping on every setting it does not model; the block RAM
                       model in its 36-bit and 18-bit read-before-write modes against a
                       reference array for 4,000 random cycles, with three faults
                       planted in a copy of the model
=====================  ==================================================================

2.1 Full loader FIFO
--------------------

The loader FIFO and the loader's head stage take 517 items before one is
dropped, so a table transfer of 515 words written while the SDRAM
initialization holds the loader leaves room for one item. A second transfer
of one word, followed by CONTROL with SWAP and CLEAR_LOAD_ERROR, is
started at 15 times from 350 ns before to 350 ns after the end of the
200 us initialization. Each run falls into one of four classes, and
``drop_clear`` requires at least one run of each. The checks of each class
are listed in the following table (register specification, sections 4.1,
6 and 7.2).

==========================================  ==================================================
Class                                       Checks
==========================================  ==================================================
CONTROL dropped too (FIFO still full)       both items counted in REFUSED_WRITES, LOAD_ERROR
                                            set, no marker passed, active bank unchanged
loss reported before the CONTROL item was   the word counted in REFUSED_WRITES and LOAD_ERROR
taken                                       raised (IRQ_PENDING), the 515 words written, then
                                            cleared by the CLEAR, and the swap applied
loss not reported when the CONTROL item     the word counted in REFUSED_WRITES, LOAD_ERROR
was taken                                   raised and still set, the swap refused
                                            (REFUSED_SWAPS up by one, no marker passed, active
                                            bank unchanged, STANDBY_WRITABLE high,
                                            SWAP_PENDING low)
last word taken                             516 words written, swap applied, no error
==========================================  ==================================================

The report time of the loss is taken from the loader's LOAD_ERROR output
and compared with the SCK edge that takes the CONTROL item. In every run
of both RTL versions below, a loss was reported either 185 ns before that
edge, while the loader was still held, or only once the CONTROL item had
reached the loader's head, so no run lies near the boundary of the rule.

The results of ``drop_clear`` are listed in the following table. The
testbench of 9d27fd5 ran with the loader of
cd56752 (a copy in place of ``rtl/sdram/table_loader.v``), with that of
0ac697d, which keeps a loss reported while a clear is queued, and with the
planted fault. The class counts are the same in all three: three runs with
the CONTROL item dropped too, two reported, five not reported and five with
the last word taken.

========================  ===========================================================
RTL                       Runs not reported when the CONTROL item was taken
========================  ===========================================================
cd56752                   all five fail: LOAD_ERROR never raised (IRQ_PENDING 0x087),
                          the marker passed and the bank switched, REFUSED_WRITES up
                          by one, REFUSED_SWAPS unchanged
0ac697d                   all five pass: LOAD_ERROR raised and set at the end, the
                          swap refused (REFUSED_SWAPS up by one), bank unchanged
0ac697d, clear_queued     all five fail: LOAD_ERROR raised and cleared again
(section 4)               (IRQ_PENDING 0x08F), the marker passed and the bank switched
========================  ===========================================================

2.2 Queued swap through a fit-domain reset
------------------------------------------

``fit_reset_window`` writes 256 table words and SWAP while the SDRAM
initialization holds the loader, resets the fit domain alone for 2 us and
reads STATUS every 10 us until SDRAM_READY is set (15 reads). Each read must
show STANDBY_WRITABLE high, SWAP_PENDING low, the old bank and no load
error (register specification, section 6). Once the loader has passed the
marker, with the release held, STATUS must show SWAP_PENDING high and
STANDBY_WRITABLE low. After the release the new bank must be active with
the 256 words in it and no refused write or swap. The case passes on the
RTL of cd56752 and of 0ac697d. Two faults forced in the testbench are
caught: the loader's writable flag held high (``writable_stuck``, caught
after the marker passes) and the pending count kept through the reset
(``count_kept``, caught in the window).

With both cases and the planted loader, ``tb/control/run.sh`` passed 28 of
28 runs on 9d27fd5 in 5 min 39 s on one core, against 4 min 10 s for the 23
runs before. ``drop_clear`` takes about 45 s a run and ``fit_reset_window``
about 2 s. With the loader of dc21f25, which only widens an operand of
0ac697d, the script passed 28 of 28 runs again on afb615c in 6 min 14 s.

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
frame_sequence     pass    4 and 5 / none
frame_reserved     pass    4 and 5 / none
frame_candidates   pass    4, 5 and 6 / none
frame_event        pass    4, 5 and 6 / none
frame_count        pass    4 / none
frame_group        pass    4 and 5 / none
frame_first        pass    4 / none
registers          pass
lost_clock         pass    4 / none
reset_rx_a         pass    4 and 5 / none
reset_rx_b         pass    none / 2 and 3
reset_acc          pass    3 and 4 / 2
reset_fit          pass    2, 3 and 4 / 1 and 2
reset_sdram        pass
reset_tx           pass    2 / 1 (a3986b5)
reset_qspi         pass
reset_fit_reads    pass    none (no slot was in the fit domain at the reset)
xcheck (Icarus)    pass    four-state run, section 3.1
netlist_smoke      pass    smoke case on the synthesized netlist, section 3.2
=================  ======  ===========================================================

The status records come from the output framer, which closes every event
that a slot loss left open or skipped (specification, section 12.1). The
incomplete events listed are those of the runs recorded here, and which
events are hit depends on where the fault falls in the traffic.

The eighteen bank protocol cases (``tb/top/run.sh bank``, tb/top/README.rst
section 5) all pass on cdbc78f in 23 runs, with 306 checks in 1,160 s of
wall time on one job, and on 0cf3e14 with the testbench of cdbc78f (306
checks). Smoke and the seven domain resets passed on 9c41a11.
The resets group with reset_fit_reads passed on 59db813 (90
checks). missing_layer was last run on cd4e948, xcheck and netlist_smoke
on the commits given in sections 3.1 and 3.2, the other cases of the table
on ff8f5e9 or in CI. The frame and
register cases ran on eb63fb2 in the coverage build of section 6, and
there they passed in the ordinary build too, together with smoke, stalls,
errors, resets and phase (22 runs). Their checks were seen
to fail once on eb63fb2 with faults planted in copies of the RTL:
registers failed on its interrupt check with IRQ_ENABLE writes dropped in
``register_file.v``, and frame_sequence failed on its counters with a
sequence error counted as a framing error in ``link_record_check.v``,
while the other six frame cases passed.

3.1 Four-state run
------------------

The xcheck case runs the whole design under Icarus, where every register
without a reset or an initial value starts unknown. Once both PLLs are
locked and 200 ns have passed for the reset synchronizers, the outputs of
the following table are sampled at every change and every board clock edge
for 240 us. Register reads and writes run in that window. One set of 90
table words is also written at its start, which waits in the loader until
the SDRAM is ready at about 210 us and is then written, so the DQ drivers
are switched on and off inside the window. The case fails on any unknown
sample, and unless all 90 words reach the SDRAM model without a command or
timing error.

==========================================  ============================================
Output                                      Sampled
==========================================  ============================================
rx_a_busy, rx_b_busy                        always
tx_data[3:0], tx_clock                      always
sdram_clock                                 always
sdram_cke, sdram_cs_n, sdram_ras_n,         always
sdram_cas_n, sdram_we_n
sdram_ba[1:0], sdram_address[11:0]          always
sdram_dqm[3:0]                              always
sdram_dq[31:0]                              while the SDRAM model does not drive it
qspi_io[3:0]                                while the quad-SPI master does not drive it
irq                                         always
==========================================  ============================================

sdram_dq is pulled down and qspi_io pulled up on the board model, so a
released pin reads as a known level. Either one is unknown only when the
design drives an unknown value, leaves its output enable unknown or drives
against the other side. Both are left out while the other side drives,
because the SDRAM model drives X until its read data is valid. No set is
read from the SDRAM in the window, so DQ is seen released only when idle
and between writes.

The case keeps its own planted fault, which must be caught every time it
runs. ``tb/top/run.sh xcheck`` copies ``rtl/link/link_transmitter.v`` into
``build/top/plant`` with the reset of the idle counter (``idle_phase``)
removed, puts the copy in the file list in place of the original, builds
it apart and runs the same check on it as ``xcheck_no_reset``. The counter
then stays unknown, and so do the output lanes. The copy is made from the
current file at every run, and the run fails if the reset line is not found.
The results are listed in the following table. The two runs of b2cea69
followed each other (``JOBS=1``) while a Verilator build took the other
core.

===============  ========  ======================================================  =========
Run              Commit    Result                                                  Wall time
===============  ========  ======================================================  =========
xcheck           6ba5f91   pass, before DQ was sampled and table words written     284 s
xcheck           b2cea69   pass, 3 checks, 90 of 90 words written, 0 SDRAM errors  271 s
xcheck_no_reset  b2cea69   caught, 40,830 unknown samples from 11.803 us on, the   332 s
                           first with tx_data xxxx
===============  ========  ======================================================  =========

``make top-xcheck`` runs both, side by side unless ``JOBS`` is 1, and took
606 s with ``JOBS=1`` on b2cea69. It is part of ``make release`` and not
of CI.

3.2 Smoke test on the netlist
-----------------------------

``tb/top/run.sh netlist`` runs the smoke case on the netlist of ``make
synth``. The JSON netlist (``build/synth/refit_top.json``) is written out
with ``write_verilog -noattr`` and simulated in Verilator with the same
vectors and checks as the RTL smoke case, so it must match the model bit
for bit on both ports. The cells of the netlist are simulated with the
models listed in the following table. The yosys models are read from the
installed data folder (``yosys-config --datdir``).

==============================================  =========  ===============================================
Cells                                           Count      Model
==============================================  =========  ===============================================
LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4        90,597     yosys, ``ecp5/common_sim.vh`` and
                                                           ``ecp5/ccu2c_sim.vh``
$_TBUF_ (sdram_dq, qspi_io)                     36         yosys, ``simcells.v``
DP16KD                                          146        ``tb/primitives/DP16KD.v``
MULT18X18D                                      97         ``tb/primitives/MULT18X18D.v``
EHXPLLL, IDDRX2F, ODDRX2F, DELAYF, CLKDIVF,     52         ``tb/primitives``, as in the RTL run
ECLKSYNCB, ECLKBRIDGECS, DCCA
==============================================  =========  ===============================================

``ecp5/cells_sim.v`` itself is not read, because its DP16KD is an empty
black box that would clash with the project's model. The netlist's block
RAMs use two modes of DP16KD.v: 132 have a 36-bit write port and a 36-bit
read port, and 14 have two 18-bit ports that read before write. Only these
two are covered by its testbench. The model also takes narrower widths and
the other write modes, and stops on an output register, a chip select
decode or mixed port widths below 9 bits. The netlist is flat, so the
testbench's paths into the design (resets, PLL lock, dispatch and cache
probes) point at idle testbench signals under the define ``NETLIST``, and
only the pin-level smoke case can run on it.

On b2cea69 the netlist passed the smoke case with all 10 checks, both
ports record for record against the model:

.. code-block:: text

   PASS port A records against the model: 11 of 11 records, 0 events incomplete, 0 faults
   PASS port B records against the model: 18 of 18 records, 0 events incomplete, 0 faults
   PASS output link CRC, sequence and framing: 29 records, CRC 0, sequence 0, length 0, ...
   PASS SDRAM commands and timing: 0 violations, 450 reads, 450 writes
   - Verilator: $finish at 398us; walltime 105.713 s; speed 3.768 us/s

The RTL smoke case took 22 s of simulation on 0890f1b, so the netlist
runs about five times slower. The run is zero-delay, so it checks the
mapping and the cell models, not timing. Every TRELLIS_FF starts at its set or reset value, as after
configuration. No cell model needed a fix.

The steps and their wall times are listed in the following table.

=============================================  ==========  =========
Step                                           Commit      Wall time
=============================================  ==========  =========
make synth                                     6ba5f91     457 s
write_verilog -noattr of the JSON              6ba5f91     13 s
Verilator, netlist to C++                      b2cea69     964 s
gcc, 363 files on two cores                    b2cea69     about 1,035 s
Simulation of the smoke case                   b2cea69     106 s
make top-netlist with synthesis up to date     b2cea69     2,106 s
=============================================  ==========  =========

The design sources of b2cea69 are those of 6ba5f91. Without
``--output-split-cfuncs``, Verilator wrote the netlist as 202 files of one
function each (about 1 MB of C++ a file), and gcc took about a minute a
file. Only 34 objects were built after 15 minutes on two cores, so that
build was stopped. Split into functions of at most 1,000 statements, the
363 files compiled in about 17 minutes.

To show that the netlist run can fail, the LUT4 ``framer.crc_next_LUT4_Z_9``,
which feeds a flop of the output framer's CRC, was inverted in a copy of
the JSON, and that copy was run the same way (``NETLIST_JSON`` and its own
``BUILD_ROOT``). On b2cea69 it failed 4 of the 10 checks after a build of
1,860 s and 120 s of simulation:

.. code-block:: text

   FAIL progress: timeout, nothing sent or received for 100 us while waiting for the last records
   FAIL port A records against the model: 0 of 11 records, 0 events incomplete, 2 faults, ...
   FAIL port B records against the model: 0 of 18 records, 0 events incomplete, 2 faults, ...
   FAIL output link CRC, sequence and framing: 0 records, CRC 29, sequence 0, length 0, ...

The case is not part of CI. Its build alone takes 33 minutes on two
cores, more than the whole CI budget of about 20 minutes, of which CI uses
about 15 now. It runs in ``make release`` through ``make top-netlist``.

4. Planted faults
=================

``flow/mutate.py`` draws design lines and constraint lines at random from
the committed files and applies one operator from a fixed list (relational,
arithmetic, logical, constant, condition; io_type, site, frequency). The
table ``tests/cases/mutants.tsv`` was committed before its first run, and
rows are only added. Each fault is located by the text of its line, so a
moved line keeps its fault. Every check is first run on the unfaulted tree,
so a check that fails without a fault cannot count as a caught fault.
On a faulted tree the unit scripts of tb/scheduler and tb/output stop at
their first failing test (``STOP_AT_FAILURE``), because one failure is
enough to catch the fault, while the unfaulted runs go through every test.

==========  ================================  ==========  =====================================
Fault       File                              Operator    Result
==========  ================================  ==========  =====================================
M01         rtl/control/register_file.v       constant    equivalent, listed and not run
M02         rtl/output/output_framer.v        logical     caught by tb/output
M03         rtl/scheduler/sector_scheduler.v  condition   caught by tb/scheduler
M04         constraints/refit_top.lpf         frequency   caught by the pin and clock check
M05         rtl/scheduler/sector_scheduler.v  condition   caught by tb/scheduler
==========  ================================  ==========  =====================================

M01 changes ``write_data[17:0]`` to ``write_data[18:0]`` in an
assignment to ``inv_r2_copy``, the 18-bit copy of INV_R2 that drives the
units (the line wrote ``inv_r2`` from ``bus_write_data`` when the row was
drawn). The assignment keeps the low 18 bits, which are the same in both,
so the fault cannot change any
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
jump_filled           tb/output     the events of a numbering jump written again after
                                    a flush, caught as status records that the model
                                    does not write
sent_cleared          tb/output     the sent state cleared at a flush after 1,260
                                    events, caught as the sequence restarting at 0 and
                                    flushed status records not written again
closed_export         tb/output     the receivers get the last status written instead
                                    of the decided event, caught as a decided event
                                    moving back in a flush
framer_current_early  tb/link       the framer's word taken as current at lock, caught
                                    as events accepted that the framer closed after
                                    lock
staging_commit_late   tb/link       the staging commit taken a cycle late, caught as
                                    375.08 ns from a CRC word to the port buffer
busy_before_table     tb/scheduler  busy left to the lock and the backlogs before the
                                    first swap, caught as busy low before the first
                                    swap
late_start            tb/scheduler  slots before the first event passed on as seeds,
                                    caught as a wrong descriptor kind
table_kept            tb/scheduler  a table loss ignored, caught as the table still
                                    valid after the loss
never_retrained       tb/scheduler  no retrain of a port that holds the swap event,
                                    caught as a time-out with no release
clear_queued          tb/control    a CLEAR_LOAD_ERROR also clears a loss reported
                                    while it was queued, caught by ``drop_clear`` as
                                    the swap passing over the bank that lost a word
====================  ============  ===================================================

The planted retire_early fault of tb/scheduler, which reported port B's
groups retired early, is no longer caught alone, because the release now
also waits for the status of E - 1 on both ports, which the framer emits
only after the groups of that event have retired. early_release takes its
place. For the same reason the top-level bank plant plant_keep_swap_event,
which ignores the retire counts alone, is equivalent. It stays listed, its
case must pass with it, and plant_early_release is caught in its place
(top testbench, section 5).

5. Full-rate runs
=================

``tb/performance/run.sh CASE`` simulates the whole of ``refit_top`` in
Verilator from the serial input lanes to the serial output lanes, with
the constant sets preloaded into the SDRAM model. Its cases (balanced
ports, one port, every set filled, 6-seed groups with a new sector each,
1-seed groups) and their figures are recorded in ``runs/rate-*``. They are
outside CI because each takes about 20 minutes. The quad-SPI table load,
swaps, errors and resets are not part of these runs.

6. Line coverage
================

6.1 Measurement
---------------

``make coverage`` builds the top-level testbench with Verilator line
coverage (``--coverage-line``, toggle coverage off) under
``build/coverage``, runs the ``coverage`` group of ``tb/top/run.sh`` two
runs at a time, merges the data of the runs with ``verilator_coverage
--write`` and passes it to ``flow/coverage_report.py``. The script writes
the figures per unit and per file of ``flow/refit_top.f`` to
``build/coverage/units.txt`` and every uncovered line with its source text
to ``build/coverage/uncovered.txt``. It fails when a unit is below 90 %,
when a file with procedural code has no coverage data, when a data file
is missing or cannot be parsed, and when an excluded line has run. A run
without its coverage file fails in ``run.sh``. The tests of the script
(``flow/tests/test_coverage_report.py``) feed it a missing, an empty, a
foreign and an unparsable data file, a unit and a source without data, and
stale, ambiguous and executed exclusions, each of which must fail. They
were seen to fail with the script changed to skip an unreadable file. The
runs of the group are listed in the following table.

===========================  ====  ==========================================
Group                        Runs  Cases
===========================  ====  ==========================================
smoke, stalls                2     the CI cases of the same name
errors                       2     crc_error, lost_clock
resets                       7     each domain reset alone in mid-traffic
phase                        3     the three port B offsets
swap                         1     swap in traffic
frame_errors                 7     sequence number, reserved bits, candidate
                                   count, end-of-event number, seed count
                                   and group indices of one record
registers                    1     register and command checks, then smoke
bank-reset-no-error,         2     the bank protocol cases of the same name
bank-direct-clear
accumulator_step_cap         1     the model's directed step-cap case
===========================  ====  ==========================================

Verilator places a coverage point on each block, on each branch of an if
or case statement and on each arm of a conditional operator, and gives
each point the source lines that it covers. A line counts as covered only
when every point on it was hit. The coverage build keeps one point per
instance (``tb/top/coverage_main.cpp``), because Verilator otherwise merges
the instances of a module across units. The counts of a point are summed
over the instances of one unit, so a line of a module with several
instances in that unit is covered when any of them runs it. Continuous
assignments without a conditional operator and port maps carry no point,
so ``core_clocks.v`` and ``dsp_multiply.v``, which hold only instances,
have no line to count. Points outside ``refit_top`` are not counted.

Each point belongs to the unit of the top-level instance that holds it, as
given in the following table.

=============  =============================================================
Unit           Instances of refit_top
=============  =============================================================
link receiver  port_a, port_b
scheduler      scheduler, blocks_a, blocks_b
accumulator    accumulators
cache          cache
fit cluster    fitters
framer         framer, sent
transmitter    transmitter
SDRAM          table_store
control        qspi, registers
top glue       every other instance and the lines of refit_top itself
=============  =============================================================

6.2 Results
-----------

The figures of the following table come from ``make coverage`` on
6b733e4, and the run on 95968b2, which has the RTL of 961d80e, gave the
same figures. All 27 runs passed (299 checks) on both.

=============  =======  =========  =======  ========
Unit           Covered  Coverable  Percent  Excluded
=============  =======  =========  =======  ========
link receiver  970      999        97.1     19
scheduler      372      391        95.1     0
accumulator    560      568        98.6     13
cache          721      739        97.6     0
fit cluster    908      915        99.2     2
framer         594      613        96.9     0
transmitter    26       26         100.0    0
SDRAM          505      516        97.9     2
control        338      344        98.3     0
top glue       282      282        100.0    0
all            4913     5030       97.7     36
=============  =======  =========  =======  ========

On 7cc9409 ``make coverage`` gave 97.9 % of all lines (5,390 of 5,505,
33 excluded), with every unit at 95.1 % or more and the scheduler lowest,
and all 27 runs passed (302 checks). df3d7ac had given 5,392 of 5,507
lines, and the two lines fewer are in the record check, the only file
changed. Its 115 uncovered lines were not sorted into the table of
section 6.4, which lists those of 6b733e4. Among them are the framer's
lines that pass over a numbering jump in a rewrite, which the framer bench
covers.

The CI cases alone (smoke, stalls, errors, resets and phase, 14 runs) gave
95.0 % over all lines on 8da5c4f, before any exclusion, with the scheduler
lowest at 90.2 %. The swap case raised the scheduler to 95.9 %, the frame
cases the link receiver by 29 lines, the register case control by 13 lines
and the two bank cases SDRAM by 14 lines. missing_layer, the other seven
accumulator cases of ``directed``, pipe-no-lookup-stall, bank-no-invalidate
and bank-swap-bypass were also measured and add at most three lines each,
so they are left out. The fit cases of ``directed``, the other bank cases
and xcheck were not measured.

6.3 Excluded lines
------------------

Lines that cannot run by construction are listed in
``tb/top/coverage_exclusions.tsv``, each found by its text, so that a row
follows its lines when they move. They are given in the following table.

=====================  ===========================  =====  ==============================================
File                   Lines                        Count  Reason
=====================  ===========================  =====  ==============================================
crc32_word.v           functions step and feeding   14     constant functions, evaluated only at
                                                           elaboration for the localparam masks
accumulator_cluster.v  error branches of the order  13     simulation-only check, runs only on a faulty
                       check                               design
link_training.v        default of the state case    4      state only takes the 14 listed encodings
fitter_engine.v        default of the gather case   2      gather_state only takes the 7 listed encodings
sdram_controller.v     default of the state case    2      state only takes the 12 listed encodings
=====================  ===========================  =====  ==============================================

6.4 Uncovered lines
-------------------

The 106 lines that stay uncovered, and what would reach them, are given in
the following table. Lines are named by their code because their numbers
move.

=============  ========================================  ===================================================
Unit           Lines                                     Reason
=============  ========================================  ===================================================
link receiver  link_training.v: the four returns to      a lane without an eye, a centering time-out, no
               HOLDOFF on a failed step (14)             deskew or slip found, or a failed verify; the
                                                         board model's lanes always train
link receiver  link_lane.v: default of the slip case     no single slip matching in a window, which needs a
               (1)                                       lane with a bad eye
link receiver  link_record_check.v: overflow when a      an upstream that keeps sending while busy is
               record or an event start finds no room    raised; the board model stops within 1 us
               (6)
link receiver  link_record_check.v: a record out of      a header or end of event before the group's last
               order (3)                                 seed, a seed after it, or an end of event between
                                                         events; the frame cases change fields, not the
                                                         order of records
link receiver  link_record_check.v: a word that is       an upstream that sends a record before the first
               neither idle nor marker before sync (3)   idle marker after lock
link receiver  link_block_builder.v: a row flush with    a port flush in the cycles where a block's end
               the block's end slot pending (2)          slot is pending
scheduler      output skid register (7)                  the accumulator cluster refusing a row while the
                                                         output register is full, which the short vector
                                                         sets never cause
scheduler      backlog saturation (4)                    backlog counts above 1023, far beyond the 110
                                                         seeds that the busy thresholds allow
                                                         (specification, section 12.1)
scheduler      old bank for a row before the swap        a group of an event before E arriving after the
               event (1)                                 swap is fixed, which bank-swap-bypass makes
accumulator    accumulator_cluster.v: spare input        two seeds queued while all four engines are busy
               register (8)
accumulator    accumulator_engine.v: crossed arms of     scan_bank and scan_flag_buffer are reset and
               the flag selection (4)                    toggled together, so these arms cannot be taken;
                                                         the lines run, so they are not excluded
cache          acc reset with a committed half (6)       an acc reset while a committed slot waits to be
                                                         sent
cache          slot of more than 15 rows (3)             a slot that runs past 15 rows, which no case made
cache          second hold register of the merge (2)     hold1 without hold0, which no case made
cache          release of a queued read (2)              a bank release while a set read of that bank is
                                                         queued
cache          fill dropped (2)                          a set fill dropped before it completes
fit cluster    saturation of 18-bit results in the       a result out of the 18-bit range, which the
               fitter, fill unit and parameter           model's constants and tracks never give
               calculator (3)
fit cluster    rotation stall counters (4)               a slot that waits for the fitter in turn, which
                                                         needs a higher slot rate than the vector sets
framer         port closed along with the other port     a port down while the other port closes events;
               (5)                                       the fault cases hold the other port until relock
framer         rewind of closed events after a           a transmitter reset that flushes status records
               transmitter reset (10)                    not yet sent
framer         sequence number with nothing sent (1)     a transmitter reset before the first record has
                                                         left
framer         fill stop and fill of an open event (3)   a fill that ends in the cycle it is ready, and a
                                                         fill that closes the open event
SDRAM          precharge straight from a write (5)       with T_WR = 2 the cycle after a write never meets
                                                         close_ok, and a row opened without a write is
                                                         short of T_RAS, so the row always closes through
                                                         STATE_CLOSE
SDRAM          table words refused (2)                   table words written while the standby bank is
                                                         closed, which bank-swap-bypass makes
SDRAM          table lost (2)                            refresh stopped longer than the slack, which takes
                                                         an SDRAM reset of 40 ms as in tb/sdram
control        loader drops (3)                          a table write into a full loader FIFO, which needs
                                                         the SDRAM or a closed bank to hold the loader
                                                         longer than the FIFO lasts at the quad-SPI rate
=============  ========================================  ===================================================

7. Not run
==========

The following checks of a release have not been run on this design.

* Line coverage of the unit testbenches, and of any RTL later than
  6b733e4 (section 6 counts the top-level testbench only).
* ``make pnr`` without allow-fail meets every clock on the four seeds of
  961d80e, and the crossing check passes on each (run record "Grade 8,
  quad-SPI loader push from flops", section 3). The whole release target
  (``make release``) was not run on that commit as one run. Its stages
  were run one by one on clean clones of 961d80e and of 65aae0d and
  95968b2, which have its RTL: place and route, the six full-rate runs,
  ``make top-xcheck``, ``make top-netlist``, the bank cases, ``make
  coverage`` and CI. ``make ooc`` ran in full on 6b733e4 and again for the
  two units changed since, and ``make model`` on 6b733e4, whose Murphi
  models are those of 961d80e.
* The netlist runs only the smoke case, because the other cases force or
  watch signals inside the design that the flat netlist does not keep. It
  runs without delays, so it shows nothing about timing.
* The four-state run starts from reset_n alone and reads no constant set
  from the SDRAM, so DQ is not sampled around a read and no domain reset
  other than reset_n is run in four states.
* The netlist plant of section 3.2 was run once by hand and is not kept
  as a case.
* The top-level fault cases hold the other port until the faulted port has
  relocked, so the other port closing the faulted port's events and the
  receiver discarding those events after relock are covered only by the
  framer and link unit testbenches.
* The top-level lost_clock case stops port A's clock for 5 us. A clock
  stopped for good and a port that never starts are covered only by the
  link, scheduler and framer unit testbenches.
* Grade 7 and the beam-spot coordinate.
