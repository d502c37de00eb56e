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
                       into one cell, a reset in mid-traffic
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
                       the framer has emitted E - 1 for both ports
tb/output              framer records against the model for every committed case, port
                       down, port B down from power-up, stale end-of-event slots, wrap
                       of event numbers, skipped events, a lost end of event and a
                       lost seed, record FIFO flushes in three places with the lost
                       status records written again, the decided event never moving
                       back
tb/constants           set fill against the model, slot reuse after retire, two set reads
                       outstanding, reads started without a slot and claimed later, the
                       stale line after a swap and reload, a release between two
                       outstanding reads, SDRAM, fit and acc resets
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
                       model stopping on every setting it does not model; the block RAM
                       model in its 36-bit and 18-bit read-before-write modes against a
                       reference array for 4,000 random cycles, with three faults
                       planted in a copy of the model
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
xcheck (Icarus)    pass    four-state run, section 3.1
netlist_smoke      pass    smoke case on the synthesized netlist, section 3.2
=================  ======  ===========================================================

The status records come from the output framer, which closes every event
that a slot loss left open or skipped (specification, section 12.1). The
incomplete events listed are those of the runs recorded here, and which
events are hit depends on where the fault falls in the traffic.

The fourteen bank protocol cases (``tb/top/run.sh bank``, tb/top/README.rst
section 5) all pass on 11b80d5, with 180 checks in about 10 minutes of
wall time. missing_layer was last run on cd4e948, xcheck and netlist_smoke
on the commits given in sections 3.1 and 3.2, the other cases of the table
on ff8f5e9 or in CI.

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
* The netlist runs only the smoke case, because the other cases force or
  watch signals inside the design that the flat netlist does not keep. It
  runs without delays, so it shows nothing about timing.
* The four-state run starts from reset_n alone and reads no constant set
  from the SDRAM, so DQ is not sampled around a read and no domain reset
  other than reset_n is run in four states.
* The netlist plant of section 3.2 was run once by hand and is not kept
  as a case.
* Place and route on four seeds, and the crossing check against a routed
  report of the whole design (the check itself is exercised by its
  self-test with a planted 8 ns crossing).
* The top-level fault cases hold the other port until the faulted port has
  relocked, so the other port closing the faulted port's events and the
  receiver discarding those events after relock are covered only by the
  framer and link unit testbenches.
* The top-level lost_clock case stops port A's clock for 5 us. A clock
  stopped for good and a port that never starts are covered only by the
  link, scheduler and framer unit testbenches.
* Grade 7 and the beam-spot coordinate.
