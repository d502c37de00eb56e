.. ===========================================================================
.. design_review.rst  Review findings against the plan and their closure
.. ===========================================================================

========================================
Extension-and-Refit Stage: Design Review
========================================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. Each finding below gives the
failing case, its severity, the fix now in the specification, and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 32-bit dealer at 75 MHz carries 75 M words/s against 84 to 96 M
       needed for 14- to 16-word seeds, capping the stage at 4.7 to 5.4 M
       seeds/s. The collector caps near 5.0 M/s.
     - serious
     - Port-buffer read side, scheduler and collector are 72 bits wide (8
       and 10 rows per slot, 64 % and 80 % load).
     - Full-rate Verilator runs at the pins, 60,000 seeds each: balanced
       and all on one port, 6.03 M seeds/s with busy 0 % (runs/rate-balanced,
       runs/rate-one-port, cd4e948).
   * - 2
     - Seeds from the two ports finishing within one acc cycle are ordered
       by clock phase, so a whole-stream comparison fails from run to run.
     - serious
     - The cross-port interleave is free. Each port's order is kept and
       every record carries its port and group.
     - Top-level testbench compares per-port substreams, with the port
       clocks drifting.
   * - 3
     - Seed-level merging interleaves the groups of both ports, so headers
       alone misattribute tracks, and two constant slots stall the fitters
       at every group change.
     - serious
     - Port and group index in every track record. Four constant slots in
       every fitter, fill unit and parameter calculator.
     - Scheduler unit test with overlapping groups. Full-rate runs with the
       groups of both ports open at once: every track's port and group
       match the model, fitter rotation stalls 0 (runs/rate-balanced).
   * - 4
     - Correcting already rounded residuals keeps their rounding error, so
       the filled chi-square can differ by one LSB from a direct refit.
     - moderate
     - The correction adds to the full-precision partial residuals and
       rounds once. t is rounded to 18 bits before the product with the
       reciprocal.
     - Model unit test: fill against direct refit on every filled set.
   * - 5
     - A fixed split of four candidates per layer overflows on 97.8 % of
       seeds when 12 noise hits are spread at random.
     - moderate
     - Each of the 16 candidates carries a 2-bit layer tag.
     - Model efficiency run with noise spread over the layers at random.
   * - 6
     - Resetting one side of a half-full FIFO restarts the reader
       mid-record, and a write-side reset under a stopped clock makes the
       Gray count jump.
     - serious
     - Every FIFO has a flush handshake. Neither side is ready until both
       have acknowledged.
     - Top-level cases in CI: each of the seven domain resets alone in
       mid-traffic with an access in the first cycle after the release
       (resets), a port clock stopped for 5 us inside a record
       (lost_clock). Dual-clock FIFO unit test with 500 random one-sided
       resets. The FIFO levels at the reset are those of the traffic and
       are not forced to half full.
   * - 7
     - A synchronous quad-SPI reset releases only inside the next
       transfer, so its opcode is misdecoded, and a read during a
       fit-domain reset returns stale data.
     - serious
     - The front end is held in reset while CS_N is high. Reads answer
       "not ready" while the fit domain is in reset.
     - Register-port unit testbench: qspi reset, first transfer after it,
       read during a fit reset.
   * - 8
     - A swap crossing in 0.2 us overtakes up to 82 us of queued loader
       words, so groups read half-written sets.
     - serious
     - The swap travels through the loader FIFO as a marker. Writes after
       it are refused until the old bank is released.
     - Bank protocol model (planted swap bypassing the FIFO is caught).
       Top-level case bank-swap-bypass: last set, swap and new load back
       to back with the SDRAM busy with set reads.
   * - 9
     - A cache line (S, bank 0) survives a swap to bank 1, bank 0 is
       reloaded and swapped back, and S hits the old constants. The
       engines' slots have the same fault.
     - serious
     - A bank's lines and slots are invalidated when it becomes standby,
       before its first loader write.
     - Bank protocol model (planted missing invalidation is caught).
       Top-level cases bank-no-invalidate and pipe-no-slot-invalidate.
   * - 10
     - With port B 5 us behind port A, a swap at A's boundary gives B's
       remaining groups of the same event the new bank.
     - serious
     - The swap event E is the newest event seen on either port plus one.
     - Bank protocol model (planted E = newest is caught). Scheduler unit
       test with port B 5 us behind.
   * - 11
     - A port resuming at group 3 of an event reports it complete, and a
       long outage leaves status records waiting until relock.
     - moderate
     - Resume only at group index 0. An unlocked port's status is closed as
       incomplete when the other port closes the event.
     - Top-level cases lost_clock (clock stopped inside a record) and
       bank-relock-replay (port A down from event 100 to 200). Link unit
       test with a clock stopped for good. Not run: an outage longer than
       the event-number wrap.
   * - 12
     - At the minimum refresh rate any SDRAM reset pushes some row past its
       64 ms deadline.
     - moderate
     - Refresh at twice the minimum rate, 32 ms of slack, table marked
       invalid beyond it.
     - SDRAM unit testbench: 1 ms and 40 ms resets against a model that
       tracks each row's refresh age.
   * - 13
     - The fill budget omitted the squares of the corrected residuals: 22
       products per fill, 96 % load on two 6-multiplier units.
     - serious
     - Eight multipliers per fill unit, three cycles per fill, 72 % load.
       Any fitter may use either unit.
     - Fit cluster unit test with every set filled. Full-rate run with one
       outer layer empty in every seed: 6.03 M seeds/s, latency at most
       4.68 us (runs/rate-empty-layer, cd4e948).
   * - 14
     - Copying each set to nine consumers separately costs 164 % of the fit
       clock at the rated load.
     - moderate
     - One broadcast write of 12 words a cycle, 14 beats per set.
     - Full-rate run with 6-seed groups and a new sector in every group:
       6.03 M seeds/s with the broadcast busy 14.1 % (runs/rate-new-sector,
       cd4e948).
   * - 15
     - An 8-word output record leaves 6 bits after control, parameters and
       CRC, too few for the hit set and chi-square.
     - moderate
     - A 12-word track record (62 % output load).
     - Top-level testbench compares the output records with the model.
   * - 16
     - nextpnr does not time the paths between unrelated clocks, so meeting
       every clock says nothing about the crossings.
     - moderate
     - Each crossing's bound is derived in the specification and checked
       against the routed design's detailed timing report.
     - Crossing check self-test in CI, which must catch a planted 8 ns
       crossing. Not run: the check against a routed report of the whole
       design, which does not exist yet.

2. Second review
================

A second reading of the plan found the cases below. Each is settled in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - A port that relocks after a long outage replays events that were
       already closed as incomplete, and fits those before the swap event
       from a bank that was released and is being overwritten.
     - serious
     - After relock, records are discarded until group 0 of an event later
       than the last one closed for that port. Discarded events are
       reported incomplete once. The old bank is released only after the
       status records of E - 1 have left for both ports.
     - Bank protocol model (planted relock replay is caught). Top-level
       case bank-relock-replay.
   * - 18
     - CS_N rising half a period after the last clock edge resets a request
       toggle, so the fit domain misses the command or sees it twice.
     - serious
     - CS_N resets only the bit counter and the command decoder. The
       request toggle and the held command survive CS_N high.
     - Register-port unit testbench: single swap command with a short and
       a long CS_N hold.
   * - 19
     - A beam-spot fit over thirteen coordinates needs eight residual rows.
       Seven rows leave directions with zero residual, so inconsistent sets
       pass.
     - moderate
     - The beam-spot table is planned with an 8 x 13 matrix (186 words, 105
       SDRAM words) and nine multipliers per fill unit.
     - Arithmetic recorded in the specification, section 7.1. Not built
       yet.
   * - 20
     - The first swap after power-up has no event number to start from, and
       a board joining a running experiment fits with the unloaded bank.
     - serious
     - With no event seen since reset, the swap applies at once to every
       group and releases the old bank at once.
     - Bank protocol model (planted missing rule is caught). Scheduler
       unit test with a swap before any event.
   * - 21
     - An SDRAM-domain reset during a table load drops accepted loader words
       or a queued swap marker without any flag.
     - serious
     - Sticky load-error status whenever a reset discards loader words or a
       swap marker or interrupts a write. Swaps are refused until cleared.
     - Bank protocol model (planted reset without error is caught). SDRAM
       unit testbench: reset in mid-load.
   * - 22
     - Ten rows a fit slot, not nine, are needed to carry eight 20-bit set
       descriptors with the seed, raising the collector load to 80 %.
     - minor
     - Accepted. The collector keeps a 20 % margin at the rated load.
     - Full-rate runs: the collector keeps up at 6.03 M seeds/s
       (runs/rate-balanced).
   * - 23
     - A port that is retraining counts as passed E - 1, so the old bank is
       released while the port can still resume inside event E - 1, and
       that event uses two banks.
     - serious
     - Release only after the status records of E - 1 have left for both
       ports.
     - Bank protocol model, found while writing it.
   * - 24
     - E is kept after both ports pass it and ages past the wrap-safe range
       while the old bank's last groups drain, so later events take the
       wrong bank.
     - serious
     - E is dropped once both ports have passed E - 1.
     - Bank protocol model, found while writing it.
   * - 25
     - A load-error clear written directly to a register lets a swap that
       was queued before it pass with an incomplete bank.
     - serious
     - The clear travels through the loader FIFO in order.
     - Bank protocol model, found while writing it.

3. Review of the bank protocol changes
======================================

A later review worked concrete cases through the specification of the
last bank protocol changes (two outstanding set reads with a slot claimed
later, the fit-domain lost-clock monitor, the release after both ports'
status for E - 1, an unlocked port counted as down and busy until the
first swap). Row numbers are 25 plus the number of the review's finding.
Where the RTL already handled a case, the fix is in the specification, a
directed test shows the behaviour, and the same test with the rule planted
out fails. Rows 39 to 43 are weaknesses of the release and event handling
that were known before the review, row 44 was found later in the RTL of
the table loss, row 45 in the quad-SPI front end and row 46 by the cycle
model of the two-cycle lookup. Runs named "before" used the testbench of this section
on the design of 9dede46, except in rows 44 and 45.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - An acc-domain reset ends the only group on a slot whose set read is
       still outstanding. The slot counts as free, a group of another
       sector takes it, and the late read fills it with the wrong set.
     - serious
     - None needed in the RTL, which never counts a filling slot as free,
       so the slot stays in use until its read has filled it. The
       specification now states it.
     - Constant cache testbench, case 8: three slots held in the fitters,
       the fourth slot's read held in the SDRAM across an acc reset, then
       a new sector. Passes on 9dede46, and fails with the filling slot
       counted as free.
   * - 27
     - After a fit-domain reset the SDRAM still returns the rest of the
       set it was reading, and a read issued after the reset takes those
       words.
     - serious
     - None needed in the RTL. The cache drops words while no read is
       issued and issues its first read only after 512 fit cycles without
       a word. The controller takes a request only when it starts the
       read. The specification now states both.
     - Top-level case reset_fit_reads: a 290 ns fit reset while the SDRAM
       reads the older of two set reads. The late words are dropped and
       every record equals the model's. Fails with the first read issued
       at once after the reset (plant_no_quiet_wait).
   * - 28
     - An acc reset makes the scheduler forget the newest event. A swap
       marker held through the reset then applies at once, and port B's rest
       of event 6 gets the new bank while port A's event 6 used the old one.
     - data integrity
     - The newest event, whether any event was merged, the first event and
       the ports' start flags travel in the bank state copy and are taken
       back after the reset. The swap applies at once only when no event has
       been merged since power-up or after a table loss.
     - Top-level case bank-swap-after-acc-reset: before, "event 6 has group
       headers of both banks"; after, 13 checks pass (5b3e60b).
   * - 29
     - A reset of one side of the swap, release or reopen handshake invents
       or loses a message.
     - deadlock, data integrity
     - The SDRAM side of the swap and reopen handshakes and the fit side of
       all three were already reset only with the whole device, and the swap
       marker is a level held until the copy shows its bank. The release now
       travels in the bank state copy, and the scheduler takes that copy
       back only after its handshake has been flushed, because a word on its
       way could land during the flush.
     - Top-level case bank-handshake-resets (acc, fit and sdram resets after
       the first swap, a marker held through an acc reset, an sdram reset
       behind the marker and a fit reset at the release): 15 checks pass
       before and after (9dede46, 5b3e60b). The flush race was found in the
       RTL, not by the case.
   * - 30
     - A locked port whose upstream stops inside an event holds E for ever.
       The swap never completes, and after 32,768 events of the other port
       its groups get the old bank again.
     - deadlock, data integrity
     - A locked port with an empty buffer that holds E is retrained after
       STALL_CYCLES = 16,384 acc cycles (218 us). It is then down and closes
       with the other port's next event, so E stays within 2,048 events. A
       port that lost lock inside a group never counted as down, because the
       framer closes that group only once the port is down. One open group
       with no seed in flight now counts as drained. The message model lets
       an upstream stop for good and retrains the port, and the planted
       bank-stalled-port is caught as a deadlock.
     - Top-level case bank-stalled-port: before, the swap is still pending
       1,000 us after the request with port B locked; after, port B is
       retrained 218 us after the request and 13 checks pass (6a6051f).
       Scheduler testbench, stall. Message model, all runs pass and
       bank-stalled-port is caught (f57e6ae).
   * - 31
     - An acc-domain reset flushes the last seeds of a group whose first
       seeds are in the fitters. The group never ends, so its slot is
       never freed, and four such resets stop every lookup.
     - serious
     - None needed in the RTL. A queued group holds a group reference,
       which the reset clears, and each dispatched seed holds a seed
       reference until it retires. The framer reports the event
       incomplete.
     - Constant cache testbench, case 9: reset after 6 of 12 seeds, then
       every slot free and four new sectors in the fitters at once. Fails
       with the group references kept through the reset. Top-level case
       reset_acc for the incomplete event.
   * - 32
     - An SDRAM-domain reset held for 30 us, followed by the 200 us
       initialization, repeats each lost read after every quiet spell of
       512 cycles, and a repeated set is taken for the next read.
     - serious
     - None needed in the RTL, which marks a read for reissue only on an
       SDRAM-domain reset or a set of the wrong length, so each lost read
       is repeated once. The rule and the initialization time are now
       stated.
     - Constant cache testbench, case 10: exactly two requests after the
       reset, with the SDRAM silent for 200 us. Fails with a repeat after
       every quiet spell.
   * - 33
     - Both receivers accept their first group 0 before the first event F
       exists. Port A's event 1000 reaches the framer first, and port B's
       event 999 then leaves with records but no status record on either
       port.
     - deadlock or misleading status
     - F is the event of the first slot that the scheduler merges. A port
       that brings events before F afterwards has their slots passed on as
       end-of-event slots of closed events, which no unit fits or reports,
       until it brings F or later or is down. The specification now gives
       this one definition.
     - Scheduler testbench, early_port (port B at 998 and 999 while port A
       starts at 1000): before, 578 errors, the first being port B's slot of
       event 998 leaving as a seed; after, passes with three seeds
       (5b3e60b). Planted late_start caught.
   * - 34
     - Stall S2 as written stops the prefetch read of a group that finds
       no free slot, on which the SDRAM budget of 6-seed groups relies.
     - minor
     - S2 applies only when the set is in a valid line or its read is
       outstanding, as built.
     - Constant cache testbench, case 1, which counts the reads started
       without a slot and claimed later.
   * - 35
     - The message table and the ownership property call the prefetch
       read, the stale read and the release after an acc reset errors.
     - minor
     - The table and the property state these cases as expected and give
       the conditions that remain errors.
     - Constant cache testbench, case 7. The Murphi models have no acc or
       fit reset and are unchanged.
   * - 36
     - An SDRAM reset beyond the refresh slack leaves groups fitted from the
       active bank, whose contents are lost, with complete status.
     - misleading status
     - A table loss stops the merge, raises busy as before the first swap,
       ends a drain in progress and makes the next swap apply at once.
       Groups admitted before the loss was seen can still be fitted from the
       lost bank and are not marked incomplete.
     - Scheduler testbench, table_lost: before, the table stays valid and
       event 5 is merged with the table lost; after, passes with three seeds
       (5b3e60b). Planted table_kept caught. Not run at the pins, because
       the reset would exceed the 20 ms simulation limit.
   * - 37
     - Four figures did not follow from their inputs: the broadcast budget
       per seed, the read time of a 105-word set, the loader FIFO time,
       and a BUSY_PORT_GROUPS that the busy rules did not define.
     - minor
     - 16.7 beats a seed. 109 cycles a set, 1.10 us, 55 % and group
       sizes of 6.6 and 7.2 seeds at the SDRAM limit for the beam-spot
       table. 82 us. The per-port thresholds are now part of the busy
       rules.
     - Arithmetic in the specification, sections 3.1, 5.1, 6 and 7.1.
   * - 38
     - A swap written in the last SCK cycles before an SDRAM-domain reset
       is flushed from the loader FIFO, but its command reaches the
       register file after the reset, so it stays shown as pending.
     - moderate
     - The pending count stays at zero for 8 fit cycles after the reset.
       The flushed command arrives at most 6 cycles after its marker, and
       a marker written after the reset waits at least 9 SCK edges.
     - Register-port testbench: reset placed 1 to 25 ns after the marker.
       Stuck pending at 2 and 3 ns before the fix and never after. Fails
       with the hold forced to zero.
   * - 39
     - An acc reset within a few cycles of the scheduler's release loses the
       release or sends it twice. A second release flips the loader's
       standby bank, so the next load is written into the active bank.
     - data integrity
     - The fit side sends the release from the bank state copy, which is the
       state the scheduler takes back after the reset, so the release is
       sent exactly once.
     - Top-level case bank-release-acc-reset, acc reset 0, 2, 4, 6, 8 and 12
       acc cycles after the drain ends: before, three reopens and a failed
       swap back at 4 and 6 cycles; after, one reopen at every offset and 84
       checks pass (5b3e60b).
   * - 40
     - A transmitter reset flushes the status record of an event reached by
       an upstream numbering jump of more than 256, and it is not written
       again.
     - misleading status
     - Not fixed. The specification bounds it to one status record per port,
       and only for a transmitter reset within 9 us of the jump.
     - Specification, section 12.1. No directed case.
   * - 41
     - The swap-event comparison gives the wrong bank to a slot 2^15 events
       or more away from E.
     - data integrity
     - E is pending for at most STALL_CYCLES plus a drain (row 30), so a port
       that sends passes at most 2,048 events. A port that keeps its lock
       and sends nothing while the other runs 2^15 events on before a swap
       is requested is not covered, and the specification states it.
     - Specification, section 13. Top-level case bank-stalled-port.
   * - 42
     - A group 0 that arrives within about 0.4 us of relock is discarded and
       its event reported incomplete.
     - minor
     - Not changed. The resume hold and two decided events end at most 0.4
       us after lock, so at most the first event after relock is lost.
     - Specification, section 12.3. Link testbench: events closed by the
       framer 150 ns after lock discarded.
   * - 43
     - A stopped port clock is seen only after up to 2.64 us.
     - minor
     - Not changed. The records of that time end in a lost frame or an
       incomplete status, so no damaged event passes as complete.
     - Specification, section 12.2. Top-level case lost_clock.
   * - 44
     - An SDRAM-domain reset of 40 ms, then CONTROL = 0x3 within the 200 us
       initialization. The clear cannot act before refresh resumes, the
       swap passes the loader, and the scheduler drops the marker because
       it sees the table lost. The marker stays up and blocked, so the
       loader refuses every later swap and table word until an acc-domain
       reset. A swap that passes just before the loss is flagged meets the
       same fault.
     - deadlock
     - A marker fixed while the table is lost is refused. The refusal is a
       toggle in the bank state copy, which ends the marker and reopens the
       loader on the same standby bank, with the swap counted in
       REFUSED_SWAPS and LOAD_ERROR set. The fit side takes a changed active
       bank alone as a swap, so a swap that a loss follows before its copy
       has crossed still releases the old bank.
     - Scheduler testbench, table_lost with the loss ending at acc cycles
       1300, 1301 and 1400 against a marker fixed at 1301: before (5b9ab67,
       its own testbench), 1302 and 1400 time out with 64 of 125 seeds
       merged; after, all three pass, 1301 and 1400 with the marker refused
       and the swap requested again (648a0d0). Planted refusal_dropped
       caught. Table store testbench, main: the refusal counted and the
       standby bank kept, failing with the loader deaf to it. Not run at
       the pins, because the reset would exceed the 20 ms simulation limit.
       The release after a swap that a loss follows has no directed case.
   * - 45
     - The fit domain alone is held in reset and the host writes CONTROL =
       0x1. The front end pushes the marker whatever the fit state, the
       loader passes it because the bank state is reset only with the
       device, and the swap is applied while the register file, in reset,
       never counts it. With table words queued ahead of the marker, STATUS
       shows STANDBY_WRITABLE high and SWAP_PENDING low after the reset
       until the loader reaches it.
     - serious
     - The fit reset state crosses into SCK through a two-flop synchronizer,
       and a CONTROL word decided while it shows the reset is refused whole,
       with neither a marker nor a register write. A swap already queued, or
       pushed within 3 SCK periods of the reset's start, still loses its
       pending count, which the register specification, section 6, states.
     - Control testbench: swap during a fit-domain reset refused, failing on
       5bb8f38 and with the planted swap_fit_reset. Swap right after the
       reset applied, a SWAP with CLEAR_RESET_SEEN meeting the release at
       31 times taken or refused whole, and a reset at 31 times around the
       last nibble bounded, each with its planted fault (94eac65).
   * - 46
     - An acc-domain reset ends the only group of a set read. The read
       leaves the queue, and the release of its bank lands one cycle later,
       in the cycle of the late tag write. The RTL skips that write, so the
       line stays fetching with no read to end it and is lost to the cache
       until a fit-domain reset. Four such lines in a row, with no invalid
       line, would stop every miss.
     - moderate
     - The specification makes the line invalid (bank protocol, section
       5.2), and so does the RTL since 3750b39.
     - Cycle model, prefetch_pipeline.resets: no error, and the RTL's rule
       planted as pipe-release-late-fill caught (b9fe40a). Release fill
       testbench: the line is left fetching with the release 1 cycle after
       the read leaves, and the releases while it is outstanding and 2 and
       3 cycles after pass (45fa700). On 3750b39 all four pass, and a copy
       with the old rule planted back fails at 1 cycle; both run in the
       cache bench.

4. Review of the grade-7 plan
=============================

The grade-7 plan (clocks kept at their grade-8 frequencies, pipeline
registers, logic regions, read capture) was reviewed against the budgets at
grade 7 and for the beam-spot release. Its seven findings are listed below
with the test or run that covers each on the RTL of b16ce73, the
integration of the grade-7 changes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 47
     - Beam-spot sets are read in 1.10 us (1.20 us during a load). A burst
       of 1-seed groups that all miss the cache admits 23.8 groups at
       BUSY_GROUPS = 4, so the last seed leaves after 26.2 us, or 28.5 us
       during a load.
     - serious
     - The busy thresholds are re-derived for the beam-spot set reads, or
       the upstream reaction time R is specified tighter.
     - Open, because the beam-spot release is not built and the
       specification, section 5.1, derives the thresholds for set reads of
       0.95 and 1.03 us only. With the window of row 54, BUSY_GROUPS = 4
       at 1.20 us needs R of 0.52 us or less (derived). R is now specified
       at 0.5 us (row 59), which gives 24.6 us at 1.20 us, derived only.
   * - 48
     - Each pipeline register in front of admission lengthens the window
       W. A receiver widened to 60 MHz gives 26.1 us and four added acc
       cycles 25.2 us at BUSY_GROUPS = 4 with the loader running.
     - serious
     - Any change of a clock or of the cycles in front of admission is
       checked against the group bound, with the thresholds re-derived.
     - No register was added. Link bench, receiver_latency: 316.62 to
       366.75 ns from a record's CRC word to its block's last row in the
       port buffer, on 1-seed groups of 16 candidates, the same on 1f8bcd7
       and b16ce73, and 375.08 ns (caught) with the staging commit a cycle
       late (3d2773d). The port buffer keeps its two-word read side and
       the scheduler is unchanged. Full-rate 1-seed run on b16ce73 with
       the loader idle: latency maximum 21.141 us (row 55). The burst during a table load has no
       run here (row 54).
   * - 49
     - With every set filled, two fill units at three cycles a fill are
       loaded to 90 % at a fit clock of 80 MHz and 82 % at 88 MHz.
     - serious
     - A lower fit clock is taken only as fit at 90 MHz or more with five
       fitters and two fill units, or 80 MHz or more with six fitters and
       three fill units.
     - Not triggered, because fit stays at 100 MHz (the 600 MHz VCO
       divided by 6) with five fitters and two fill units on b16ce73. Fit
       bench on b16ce73, directed-fill: three cycles a fill, 5,123 cycles
       for 400 seeds with every set filled, against the fill units' limit
       of 12 cycles a seed, which is 72 % at 6 M seeds/s.
   * - 50
     - The loader's share moves 16 words in every 256 SDRAM cycles, so at
       97 MHz the 512-word loader FIFO overruns 2.7 ms into a load, and
       105-word sets need 98 MHz or more for the group bound.
     - serious
     - The SDRAM clock is fixed at 100 MHz.
     - sdram stays at 100 MHz (divider 6) on b16ce73. SDRAM bench on
       b16ce73: 0.970 M set reads/s while a table load streams, deepest
       loader FIFO level 20. The full-rate table load run on the grade-7
       RTL is not in this review, and with the testbench of b16ce73 it
       cannot match the model (row 55).
   * - 51
     - At 270 degrees the grade-7 read setup is about 0.0 to -0.2 ns.
       Input delay on DQ makes late data later, and 255 degrees fails the
       top-level testbench, which had no board delay.
     - moderate
     - The pin clock moves to 255 degrees after the testbenches get a
       board delay of at least 2.5 ns, and input delay is not used.
     - I/O timing specification, sections 3.4 and 3.5, recomputed: read
       setup 1.437 - Δmax and hold 1.693 + Δmin ns with φ = 7.083 ns, so
       1.18 and 0.94 ns at 255 degrees against the 1.19 and 0.95 ns given.
       SDRAM bench on b16ce73: K = 2.5 and 5.4 ns pass, K = 0 caught.
       Top-level smoke case at 255 degrees: K = 2.5 ns on 64f2b35, and
       K = 5.4 ns on b16ce73, 10 checks pass. Open: the routed read capture
       terms, since no full-design route of the grade-7 RTL exists.
   * - 52
     - The image fills 67 % of the device, so regions at a fixed 80 % fill
       would cover more than the device once the beam-spot fitters or a
       sixth fitter are added.
     - moderate
     - Regions are sized from each unit's measured cells, and the grade-7
       image grows only by pipeline registers.
     - flow/floorplan.py (1f8bcd7) sizes each region from the unit's packed
       logic cells at 55 % for the accumulator engines and 45 % for the
       others. With every region the placer did not legalise, and with the
       engines' regions alone it did (runs/pnr-grade7-floorplan). Open: the
       cells per unit of a grade-7 image against the grade-8 release, since
       the pipelined RTL has not been placed. Out of context a fitter grew
       from 2,408 to 3,068 flip-flops (runs/ooc-grade7-fit).
   * - 53
     - The accumulator row gave 38 of 50 cycles, the measured worst case,
       while 40 are allowed and the collector uses 10 of 12.5, so one cycle
       more a seed takes a stage past 80 %.
     - moderate
     - The row gives both figures, and pipeline registers in the
       accumulator add latency but not occupancy.
     - Accumulator bench on b16ce73: step-cap case 7,649 cycles for 200
       slots on one engine, 38.44 a seed and the bench's limit (77 % of 50).
       Collector 1,999 cycles for 200 slots, 10 rows a slot (80 %). Sixteen
       votes into one cell a row, 31 cycles from the first vote of row 0
       to the last of row 15, no stall. The vote loop is unchanged, so no
       forwarding was added.

5. Review of the grade-7 changes
================================

The grade-7 changes (b16ce73 against 1f8bcd7) were reviewed by working
cases through the changed pipelines, clocks, busy thresholds, read capture
and floorplan. The unit benches of the accumulator, fit cluster, link, SDRAM
and constant cache pass on b16ce73 (the SDRAM bench before the run of row 58
was added), and the receiver takes the same cycles as before. The cases
below were found. Rows 54 and 58 predate the changes and hold on 1f8bcd7
too, row 55 is in the full-rate testbench, and rows 56 and 57 are in the
documents.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 54
     - A burst of 1-seed groups of 16 candidates. The receiver commits a
       record to staging at its CRC word, and the block builder then reads
       its 17 entries and writes eight rows, so a seed's block is in the
       port buffer 316.6 to 333.3 ns after its CRC word (366.8 ns for an
       end-of-event block). The latency table and the window W count 0.12 us
       for that step. W is then 1.59 us instead of 1.38 us, the burst lets in
       18.2 groups during W instead of 15.7, and at BUSY_GROUPS = 4 the
       bound is 26.2 groups, 24.9 us with the loader idle and 27.0 us with
       its share (24.7 groups and 25.5 us at 3).
     - serious
     - Fixed by row 59. The receiver's measured figure is taken into W,
       and R is specified at 0.5 us.
     - Link bench, receiver_latency (3d2773d), the same on 1f8bcd7 and
       b16ce73. The full-rate 1-seed run with the loader idle measures
       21.141 us (row 55). The burst during a table load has no run in this
       review.
   * - 55
     - The full-rate testbench connects the SDRAM model to the pins without
       a board delay. With the pin clock at 255 degrees (64f2b35) the read
       data changes 0.22 ns before the capture edge, so constant words are
       read wrongly, and the 1-seed run on b16ce73 gives 6,000 of 6,000
       records differing from the model, with zero chi-square and
       parameters. Every full-rate run of the grade-7 RTL fails alike.
     - serious
     - The full-rate testbench takes the board model of the top-level
       testbench, now one module (tb/models/sdram_board.v) with K = 2.5 ns.
       571f56c made the same fix with a copy of the delays.
     - Full-rate 1-seed run (tb/performance/run.sh single_seed) on
       b16ce73: 6,000 records differing before. With the board, 0 of 6,000
       differ and all 6 checks pass, latency maximum 21.141 us at
       BUSY_GROUPS = 4 with the loader idle (20.859 us on the grade-8
       design), busy 90.2 %, set reads every 940 ns.
   * - 56
     - Row 46 and the README's known issue on the two-cycle lookup stated
       that the RTL leaves the line fetching. 3750b39 makes the line
       invalid, and the cache bench runs the release fill testbench.
     - minor
     - Row 46 and the known issue state the fix (e89d0a5).
     - Cache bench on b16ce73: the release fill testbench passes 15
       checks, and the old rule planted as late_write_skipped fails 2.
   * - 57
     - The unloaded path of the specification, section 4 (4.48 us) keeps
       the grade-8 cycles. The grade-7 registers add about 0.09 us (one acc
       cycle in the accumulator, three or four fitter cycles, two in the
       parameter calculator, one fit cycle before an idle cache's lookup,
       one tx word in the record FIFO), besides the 0.21 us of row 54. The
       fit-to-output path of item 3 of the group bound becomes about
       1.6 us, still two groups at set reads of 0.95 us or more.
     - minor
     - Not fixed. The table is to be summed again with the figures of
       sections 4 and 4.1.
     - Arithmetic of this row. The 1-seed run of row 55 measures 21.141 us
       against 20.859 us on the grade-8 design.
   * - 58
     - A table load as a host writes it, one table write of 90 words a set
       at 50 MHz with the shortest CS_N gaps (14.6 us a set), while set
       reads saturate the SDRAM, as 1-seed groups that miss the cache do.
       The end of each set ends the loader's burst, so its share of one
       burst in every 256 cycles moves 90 words in six windows, 5.86 M
       words/s against the host's 6.16 M words/s, and the 512-word loader
       FIFO overruns about 1.7 ms into the load. The register
       specification, section 7.1 gives the share as 6.25 M words/s, and
       the SDRAM bench had checked it with one 1,500-word transfer only.
     - serious
     - Fixed in cefc665. The loader's credit is counted in words, so a
       burst cut at a row or set end keeps the rest of its 16 words for
       the next one.
     - SDRAM bench, set_transfers (this review): 200 sets, 430 words
       dropped and the FIFO full on b16ce73, 495 dropped on 1f8bcd7. The
       same load without set reads passes (0 dropped). The run passes on
       9df017e, and the loader's share is 6.256 M words/s
       (runs/sdram-loader-share, cefc665).
   * - 59
     - With the receiver time of row 54 and the upstream reaction of 1 us,
       the group bound at BUSY_GROUPS = 4 is 27.1 us with the loader's
       share. BUSY_GROUPS = 2 keeps 25 us (23.9 us), but 6-seed groups on
       new sectors then raise busy for 65 % of the time and sustain only
       4.751 M seeds/s.
     - serious
     - The upstream reaction R is specified at 0.5 us, the record in
       flight included (interface specification, section 1.5), and W is
       taken with the measured receiver time, 1.09 us. BUSY_GROUPS stays
       4, with a bound of 21.2 us with the loader's share and 24.6 us for
       beam-spot set reads during a load (specification, section 5.1).
     - Full-rate runs on the RTL of e68d249 with the testbench's upstream
       model reacting in 0.85 us plus the record in flight: new_sector at
       BUSY_GROUPS = 2 sustains 4.751 M seeds/s (fails its rate check),
       busy 65.2 %, latency maximum 8.22 us; at 4 it sustains 6.021 M
       seeds/s, busy 53.0 %, latency maximum 13.10 us; single_seed at 4
       measures 21.159 us.

6. Review of the closure rounds
===============================

The second and third grade-7 closure rounds (b16ce73 against 00058ad) were
reviewed by working cases through each changed pipeline cycle by cycle. The
following changes were found to keep the behaviour of b16ce73 in every cycle.

* The SDRAM command stage delays the command, address, bank, write data and
  driver enable by one register each, so their spacing at the pins is
  unchanged. An ACTIVE decoded in cycle t is at the pins at edge t + 2 and
  its READ or WRITE at edge t + 4 (tRCD of 2). tRP, tRFC, tWR, tRAS and the
  refresh interval are counted on the decoded command, which every command
  leaves one cycle later. A READ decoded in cycle t is at the pins at edge
  t + 2 and its word is captured at edge t + 5, which the read pipe of
  CAPTURE_LATENCY + 1 stages matches. The precharge after a reset still
  reaches the pins eleven cycles or more after the last command.
* The loader's registered taken copy gives the same urgency and check flag
  as before. After a take in cycle t the check is masked in t + 1, and it is
  cleared in t + 2 because the take has ended the quiet spell.
* The extraction finder's next-state terms keep the old priorities (start,
  then abort, then a take), and a simulation assertion compares the
  registered finder_idle with the stage flags in every cycle.
* The training's registered ring step equals the next cycle's step in all
  four cases of the turn counters (window close, turn under way, final turn
  start, idle), the head compares follow eyes[0] at every step, and a
  simulation assertion compares the two.
* The block builder writes a payload word a cycle after taking it, and the
  closing descriptor word comes at least two cycles after the last payload
  word. The mask is taken from bits 20 to 16 of payload word 4, the bits it
  read before from the payload register.
* The parameter calculator's registered address equals the old address in
  every cycle of a job, the shifted lanes present groups 0, 1 and 2 of a
  row in the three cycles after its load, and the row offset taken a stage
  early belongs to the accumulating token. A result is valid 28 cycles
  after the job is accepted.
* The framer's held fields take the fill values in the cycle of a fill
  step and the input values in the cycle of a take, and a status record
  reads only fields of the first group.
* The fitter's registered result fields are loaded from values that have
  been settled since the last best-key update, which lies at least three
  cycles before output_load.

The group bound of the specification, section 5.1 was recomputed from its
own figures: 11.4 M groups/s x 1.09 us = 12.4 groups in W, 4 x 11.4 / 7.5 =
6.1 groups before the count reaches BUSY_GROUPS = 4, and N + 1 = 20.5, so
19.5 us at a set read interval of 0.95 us and 21.2 us at 1.035 us. The
busy path from the backlog register is the busy register in acc, two
synchronizer flip-flops and the output register in the port clock, about
0.05 us. The cases below were found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 60
     - 6-seed groups on new sectors at 6.03 M seeds/s. The constant cache
       retires a seed's slot reference when the fit cluster's result for
       that seed is taken, which for a seed with a track comes 28 fit cycles
       after its parameter job is accepted, and later when the collector
       waits. The parameter calculator reads the slot's B and q rows for
       the last time at step 15, 16 cycles after the job is accepted, so a
       slot is held about 12 fit cycles (0.12 us) after its last read, and
       the range check stage of 6ab286b is one of them. The specification,
       section 3.2 states that the hold ends when the last seed leaves a
       fitter. The 5.964 M seeds/s of b185e35 implies a hold of 4.02 us
       (four slots at 0.994 M groups/s). A retire at the last read would
       give about 3.90 us and 1.025 M groups/s against the 1.005 M
       offered (derived).
     - moderate
     - Not fixed here. The specification, section 3.2 should state the
       retire point. An earlier retire changes the bank release, which
       waits on the retire count (README, known issue 15), so it needs a
       design review and the cycle model of the bank protocol.
     - Fixed in 7504a39, which retires a seed with a track in the cycle
       after its calculator's last read of B and takes the range check's
       cycle back (27 fit cycles a job). The bank release is not moved
       (row 69). The full new_sector run passes on 7504a39 and on the RTL
       of 110fa1f: 40,000 seeds at 6.028 M seeds/s, busy 28.5 %, latency
       maximum 7.642 us, every record equal to the model's
       (runs/rate-grade7). The fit bench's slot check of row 67 covers
       the retire point.
   * - 61
     - Beam-spot set reads during a table load (1.20 us). At BUSY_GROUPS =
       4 the bound (6.1 + 11.4 x W + 2) x 1.20 us stays within 25 us only
       for W up to 1.118 us, 28 ns above the 1.09 us of the specification,
       section 5.1, or about two acc cycles. Of the 0.54 us from the
       pins to admission only the receiver's 366.75 ns is measured. The
       rest (write pointer register, two synchronizer flip-flops, eight
       row reads and the admission and backlog registers) is summed, and a
       sum cannot confirm a margin of two cycles.
     - moderate
     - Not fixed. The time from a group's first CRC word at the pins to
       its backlog count should be measured end to end in the top-level
       testbench, with a limit of 0.568 us, before the beam-spot
       thresholds are fixed.
     - Open, because no such measurement exists. The 90-word bound (21.2
       us with the loader's share) keeps 3.8 us of margin, so it is not
       at risk.
   * - 62
     - Rows 48 and 53 cite runs on b16ce73. The closure rounds changed the
       block builder in front of admission (a9cd9a0, eace366) and the
       extraction finder (a90e4f1).
     - minor
     - The rows' checks were run again on 00058ad.
     - Link bench on 00058ad: receiver_latency 316.62 to 366.75 ns over
       90 blocks (370 ns limit), as on b16ce73, and 375.08 ns (caught)
       with the staging commit planted a cycle late. The port buffer and
       the scheduler are unchanged since b16ce73. Accumulator bench on
       00058ad: step-cap case 7,649 cycles for 200 slots, 38.44 a seed
       as on b16ce73 (corrected by row 72), all tests pass. Full-rate single_seed on
       b185e35: 21.175 us at BUSY_GROUPS = 4 (runs/rate-grade7).
   * - 63
     - Rows 50 and 51 cite the SDRAM bench on b16ce73. The command stage
       (60ab591) moves every command and the read capture by one sdram
       cycle, and the loader credit is counted in words (cefc665).
     - minor
     - The SDRAM bench was run again on 00058ad, and a copy with the read
       pipe of b16ce73 (READ_DELAY = CAPTURE_LATENCY) was planted.
     - SDRAM bench on 00058ad: 19 passed, 0.970 M set reads/s during a
       load with the deepest loader FIFO level 20 (K = 5.4 ns), share
       6.256 M words/s and a set read interval of 1.0354 us, every
       planted fault caught. The planted read pipe fails 'set reads
       return their 90 words during a load' and 'set reads correct after
       a 1 ms reset'. sdram stays at 100 MHz.
   * - 64
     - Row 47 rests on W = 1.09 us, and row 59 gives its beam-spot bound
       as 24.6 us at 1.20 us.
     - minor
     - Row 61 gives the margin that this bound has left.
     - Open, as row 61.
   * - 65
     - Row 49 cites the fit bench on b16ce73. The fill unit's operand
       registers (3455b32) lengthen a fill by three cycles of latency and
       must keep its three-cycle occupancy.
     - minor
     - The fit bench was run again on 00058ad.
     - Fit bench on 00058ad, directed-fill: 423 results of 423 with 0
       mismatches, 3,200 fills, 5,196 cycles from the first row to the
       last result (12.28 a slot) against the fill units' limit of 12
       cycles a seed, and the same with stalls and a reset. 58 cases
       pass. fit stays at 100 MHz with five fitters and two fill units.
   * - 66
     - Rows 51 and 52 are open because no full-design route of the grade-7
       RTL existed. The second and third rounds have routed it.
     - minor
     - The routed figures that exist are cited here. The cells of each
       unit and the routed read capture terms are still to be taken from
       those routes.
     - runs/pnr-grade7-round2 (98b4d7d): 57,450 logic cells, 61,880
       flip-flops, 146 DP16KD and 97 MULT18X18D, against 56,294 logic
       cells on the grade-8 release (961d80e), so the image grew by 1,156
       cells. Open: the cells per unit and the routed read capture terms
       of the grade-7 I/O budget, which neither round records.

7. Review of the slot retire and receiver changes
=================================================

The fourth closure round (110fa1f against 00058ad) was reviewed by working
cases through the slot retire, the parameter calculator's result path, the
record check, the block builder and the receivers floorplan plan. The fit
and link benches pass on 110fa1f (58 and 51 runs). The following changes
were found to keep the behaviour that the specification gives.

* A seed with a track is accepted by its calculator in cycle J. The q row
  is read at the edge that ends step 0 (J + 1) and row 4 of B at the edge
  that ends step 13 (J + 14), so the row register holds the last row from
  then on. The report comes in J + 17 and the retire leaves the cluster in
  J + 19, and the cache counts it in J + 20. A new broadcast then still
  needs the lookup, the action stage and four registers of the cluster's
  broadcast tree before any store is written. A seed without a track
  retires after the collector has drained its result, and the fitter
  loads a result only when every set is decided, fill returns included.
  The entry queue, the result registers and the framer carry the
  descriptor only, and seeds never read a cache line.
* Held results drain at least ten cycles apart, since a take waits for
  the nine-stage collect timer, so the two calculators report at least ten
  cycles apart. A drain that meets a report waits one cycle in
  retire_held, and nothing can meet it there.
* The cache and the cluster share the fit-domain reset, so a retire in
  flight is dropped together with the counts. The scheduler's bank release
  counts the framer's retired seeds and groups (retired_seeds_a_gray and
  the others), not the cache's retire, so 7504a39 does not move the
  release. Both Murphi models take a retire as the end of every read of a
  slot, at any cycle after dispatch and at most one a cycle. The RTL now
  retires at that point, so the models still match and were not run again.
* The calculator's result is valid 27 cycles after the job is accepted
  (push at the end of J + 26), and step_first is high exactly in step 0,
  which the simulation check confirmed in every fit bench run. The last
  parameter is taken from the saturation stage in the cycle of the push,
  and rows 0 to 3 are held until then.
* header_continue and header_opens are registered from the field flags,
  which are written only by payload word 0 of a record, two cycles before
  its CRC check, and next by payload word 0 of the following record, at
  least three cycles after its end event. A header with a bad count fails
  in both branches, as before. A closing slot is taken from the context
  while none is pending, and an error that closes an event can only come
  with none pending. later() is unchanged.
* A seed of five payload words has payload word 4 written a cycle after it
  is taken, with its candidate mask. The low descriptor word follows, so
  the closing word comes two cycles after payload word 4 or later, and the
  rows load in that cycle. An error anywhere in a record rolls back its
  staged entries, so the builder sees only committed records. A flush
  clears the row index and blocks a close, and the one-hot select then
  equals the decode of row 0. An end-of-event block selects only row 7.

The receiver items rest on this reading and on the link bench. A bounded
equivalence check of the record check of 00058ad against that of 110fa1f
(yosys miter and sat over 14 cycles from reset) ran out of its 1,500 s
limit without an answer, so it decides nothing. The cases below were
found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 67
     - A retire sent before a unit's last read of the slot. The fit bench
       checks only that every seed retires once and no later than its
       result leaves the cluster, and its stimulus rewrites a slot only
       after a count of results, so it cannot see an early retire. On
       110fa1f with the report moved from step 15 to step 9, or with every
       seed retired at the drain, the bench passes with 0 mismatches and
       0 retire errors.
     - moderate
     - The stalled runs of the fit bench invert every constant store entry
       of a slot (fitters, fill units, calculators) from the cycle its
       last dispatched seed retires until a seed or a constant beat for it
       arrives (828ff89).
     - Fit bench on 110fa1f with the inversion: 58 runs pass. Planted
       report at step 9: 42 mismatches on directed-random (caught). Every
       seed retired at the drain: 58 mismatches (caught). Report at step
       10 passes, so the calculator retires six cycles later than needed
       even if the cache could write at once.
   * - 68
     - The specification, section 3.2 says a seed without a track retires
       when its result is taken from its fitter. The RTL retires it when
       the collector's held register drains, at least ten cycles after
       the take, and only once the entry queue has room. While the output
       is held with eight entries queued, no seed retires and the slots
       stay held.
     - minor
     - The specification, section 3.2 now gives the drain as the retire
       point and states that a held output also holds slots.
     - Closed by the document change.
   * - 69
     - Row 60 expects an earlier retire to move the bank release, and the
       Bank Protocol, section 5.2 says that each seed a fitter retires
       drops its reference. The release counts the framer's retires, which
       7504a39 leaves at the output, and a seed with a track is now retired
       by its calculator.
     - minor
     - Row 60's concern does not apply to 7504a39. The Bank Protocol,
       section 5.2 should name the calculator's report.
     - Reading of sector_scheduler.v and refit_top.v on 110fa1f. The Bank
       Protocol, section 5.2 now names the collector's drain and the
       calculator's report, and that the release counts the framer's
       retires. Neither top-resets nor make model was run in this review.
   * - 70
     - The port B region of the "receivers" plan is centred on row 65,
       while its clock and data pairs 0 to 6 sit in rows 47 to 56 of bank
       6 and data pair 7 in row 83. On the netlist of 110fa1f it spans
       x 2 to 36, y 50 to 80 (7,260 cells, 45 %), so the clock pair and
       data pairs 0 and 7 lie outside it. Port A's region (y 18 to 45,
       6,468 cells) holds all its pins (rows 20 to 44 of bank 7). The
       port B region also overlaps the quad-SPI region (x 2 to 30, y 66 to
       94, 333 flip-flops) in y 66 to 80.
     - minor
     - Anchor each port's region on the rows of its own pins (about row
       53 for port B). The plan keeps the board's rule: input pairs on
       the left at 2.5 V in banks 7 and 6, no pin moved.
     - nextpnr-ecp5 --pre-place flow/floorplan.py with FLOORPLAN_PLAN=
       receivers on the netlist of 110fa1f, stopped after the floorplan
       was printed. Pin rows from the Trellis I/O database. Open: the plan
       has not been placed or routed in this review.

8. Measurement of the busy window
=================================

Row 61 asked for the time from the pins to admission to be measured end to
end. The top-level testbench now measures it, and the result is given
below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 71
     - Beam-spot set reads during a table load (1.20 us) at BUSY_GROUPS =
       4, with W measured end to end as row 61 asks. A group takes 578.7
       to 711.0 ns from the end of its first seed's CRC word at the source
       to its backlog count, against the 0.54 us summed. The block buffer
       gathers the eight rows of a block before it offers the first, so
       the rows pass at the acc rate twice, where the sum counted one
       pass, and a block also waits behind the other port's block and an
       end-of-event block. The count reaches the busy pin through four acc
       registers, 53.33 ns against 0.05 us. W is 1.264 us against the
       1.118 us at which the bound holds, and the bound is (6.1 + 14.4 + 2)
       x 1.20 us = 27.0 us.
     - moderate
     - Not fixed. The specification, section 5.1 takes the measured W:
       the 90-word bound is 23.3 us with the loader's share, and beam-spot
       sets during a load keep 25 us only at BUSY_GROUPS = 2 (23.3 us),
       which costs rate on 6-seed groups (row 59). Meeting 1.118 us at 4
       needs about 150 ns off W, more than the block buffer's second pass
       of eight acc cycles (107 ns, derived).
     - Row 61 is closed by the window case of the top-level testbench
       (e40d682, RTL of 57c9935), 21 groups on both ports: both checks
       fail, 710.99 ns against 568 ns and 53.33 ns against 50 ns over 10
       rises. With the limits at 711 ns and 53.4 ns the same run passes
       its 12 checks. The smoke case gives 578.74 to 684.60 ns over 5
       groups and the stalls case 580.20 to 591.13 ns. Open as a listed
       miss, with row 64.

9. Review of the row select and finder changes
==============================================

Two later closure changes were reviewed by working cases through them cycle
by cycle: the block builder's row select, which now follows the row index
alone while the rows of an end-of-event block are cleared at the output
register (d527f24), and the extraction finder's remaining_single register
with the scheduler's spare row written on every take (669904a). The
following were found to keep the behaviour of the earlier RTL in every
cycle.

* The row select is reset to row 0 and loaded with the decode of the next
  row index, so it equals the decode of row_index in every cycle. The
  end-of-event flag changes only when a record closes, which needs an
  empty block, while a row is emitted only from a full one, so each
  emitted row is cleared by the flag of its own block. A yosys equivalence
  run (equiv_make of link_block_builder at 524ffc1 and at d527f24 with
  row_select and row_next unmatched, equiv_simple and equiv_induct over two
  cycles) proved all 2,122 remaining points equal, row_data, row_valid and
  entry_ready among them. With the clear removed, or with row 6 of an
  end-of-event block kept, 72 points stay unproven.
* Worked cases on d527f24. A seed of five payload words has count 0, so
  its mask is 0 and rows 2 to 6 carry only zeros, whatever payload words 5
  to 14 still hold. A seed of 16 candidates fills all 15 words and every
  row. An end-of-event block loads the last seed's rows into rows 0 to 6,
  and all seven are sent as zeros. A seed block after it reloads all seven
  rows at its close. A closing entry that waits is taken in the cycle after
  row 7 is emitted, and the rows load on that edge because rows_open was
  set on the edge of the emit, so one cycle without an emit separates two
  blocks, as before.
  After a reset the select is row 0 and no row is valid in the first cycle.
* remaining_single is updated with the priorities of remaining: a start
  loads later_single with later_units, both registered from the same
  summary, an abort loads 1 with 0, a take loads single32 of
  remaining_rest with remaining_rest, and a hold keeps both. A reset gives 1
  with 0. A start and an abort in one cycle take the start, and a start in
  the cycle of a normal send_end overrides the take that the idle finder
  also has. The empty flag after a take therefore equals that of the
  earlier RTL in every cycle, and no cycle count can change. The accumulator bench gives
  identical logs on 669904a and on its parent 18524d8, step-cap 7,649
  cycles for 200 slots (38.44 a seed), occupancy at most 40 cycles a seed.
  The simulation check catches each of seven planted update paths (start
  value 1, abort value 0, take one step late, abort before start, start on
  a normal send_end ignored, hold value 1, reset value 0). No engine run of
  the bench starts on a normal send_end, but the cluster runs do, and seven
  of them fail with that start ignored.
* A scheduler port takes a row only while in_space is high, and in_space
  is registered from the inverse of spare_next, so a take never meets a
  valid spare. The spare is therefore written only while it is invalid,
  and spare_valid rises only on an edge that also writes it. The head reads
  the spare only when spare_valid is high. The reset clears spare_valid and
  in_space, a fall of retire_stable stops takes a cycle later without
  touching the spare, and the two ports write their own slices. The
  scheduler bench with the head planted to read the spare on every take
  fails all 13 tests (seed 1) with an unknown scheduler output at the first
  take.

A testbench of the block builder alone (tb_block_builder, in the link
bench) sends seeds of 0 to 16 candidates and end-of-event records with
random gaps and stalls, and port buffer flushes and resets at chosen points
and at random. Every row taken is compared with the record's expected row.
The cases below were found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 72
     - Row 62 gives the step-cap case on 00058ad as 7,465 cycles for 200
       slots, 37.51 a seed. That is the engine run with a reset at cycle
       777, which the bench prints last. The step-cap run itself gives
       7,649 cycles and 38.44 a seed, exactly the bench's limit.
     - minor
     - Row 62 now gives 38.44. The engine keeps no cycle of margin on the
       step-cap case.
     - Accumulator bench on 18524d8 and 669904a, identical logs: step_cap
       engine 7,649 cycles (38.44), step_cap with +reset_at=777 7,465
       cycles (37.51). The accumulator RTL, bench, model and cases do not
       differ between 00058ad and 18524d8.
   * - 73
     - In 22 receiver runs of the link bench (its directed, reset,
       overflow, latency and model cases) the port buffer is flushed once,
       in the middle of a seed block (receiver_acc_reset). No run flushes
       it during or after an end-of-event block, or with the last row of a
       block waiting, where the builder does not send the block again
       because it is no longer full. That slot is lost, and its event ends
       incomplete through the lost flag or through the next slot.
     - minor
     - tb_block_builder covers these cases, and the block sent again or
       lost follows the rule above.
     - Link bench on 669904a with tb_block_builder, seeds 1 and 2: 586 and
       588 blocks, every row equal, 2 and 5 blocks lost with the last row
       waiting, 21 and 15 flushes in seed blocks, 10 and 9 in or after
       end-of-event blocks, 12 and 11 resets. The planted builders with the
       end-of-event rows kept, the mask from payload word 5, or no mark on
       a block sent again after a flush each fail.
   * - 74
     - A flush sets the lost flag, which marks the next end-of-event slot
       incomplete. When the last record closed before the flush was an end
       of event, the flush can lose rows of that event only. Example: the
       end of event N closes in cycle c and its eight rows are taken by
       c + 9, an acc reset drops row_ready in c + 12 and the flush
       follows, and every row of event N + 1 reaches the port buffer after
       it. The end of event N + 1 still closes with bit 55 set, so a
       complete event is reported incomplete. Event N is closed as
       incomplete by the next slot, as the specification, section 12.1
       gives.
     - minor
     - Not fixed, because the RTL is outside this review. Setting lost
       only when the last closed record was a seed would keep the rule of
       the specification, section 11 for an acc reset. The first-flush rule
       of tb_link_receiver would change with it.
     - Open. tb_block_builder counts such slots: 8, 10 and 7 on seeds 1 to
       3 of its run on 669904a. With the flush planted to set lost only
       after a seed (lost <= lost || !block_end_slot), receiver_acc_reset
       still passes, and tb_block_builder, which checks the present rule,
       fails with 6, 9 and 6 errors, each on bit 55 of an end-of-event
       descriptor.

10. Faults in the record check, transmit reset and Gray counts
==============================================================

Five faults of the RTL of c0fad8d each broke a rule of the documents on
input that the documents allow. Each was mended at its cause, and each
has a case that fails on c0fad8d and passes on the mended RTL. They are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 75
     - A framing error in the control word directly after an end of event
       or a seed rolled back that record's pending descriptor, because the
       record's store flag was still set after its CRC word. The finished
       event was reported incomplete with group count 0, or the seed block
       was lost.
     - serious
     - The store flag is cleared at the record's end event, so a rollback
       undoes only the record that the error belongs to.
     - tb/link: receiver_end_then_bad_marker, _bad_length, _type_3 and
       receiver_seed_then_type_3, each failing on c0fad8d.
   * - 76
     - The slot that closes an event on an error carried the groups
       received in its group-count field, against the interface
       specification, section 3.3.
     - minor
     - The closing slot carries group count 0.
     - tb/link: receiver_missing_end and receiver_errors (with
       verilator_receiver_errors), whose expected rows now give group
       count 0.
   * - 77
     - An event without seeds on a port, sent as its end-of-event record
       alone, was taken as a frame error. The port retrained for about
       58 us and the events after it on that port were lost.
     - serious
     - Outside an open event, an end-of-event record with group count 0
       closes its event as complete, under the event rule of row 80. The
       interface specification, section 1.4, states how such an event is
       sent.
     - tb/link: receiver_event_without_seeds (no frame error, no loss of
       lock, the later events complete).
   * - 78
     - A loss of transmit PLL lock cleared the sent-record state with the
       tx domain, so the sequence restarted at 0 and the flushed status
       records were not written again. Above 256 events the fill took the
       rewind as a numbering jump.
     - serious
     - The sent-record state is reset with the framer only. The transmit
       start-up sequence stops the edge clock at once on a loss of lock
       and resets the tx domain two board cycles later.
     - tb/top reset_tx, now entered at the transmit lock synchronizer
       with the PLL output stopped, and without the tolerance of a
       sequence that restarts at 0. tb/output flush_long with its planted
       sent_cleared fault for the case above 256 events.
   * - 79
     - Two refusals in one SDRAM cycle (a SWAP refused at the loader FIFO
       head and a marker refused by the scheduler) stepped the Gray-crossed
       refused-swap count by two codes. A fit-domain sample could read a
       code of neither value, so REFUSED_SWAPS jumped by 258 and
       SWAP_PENDING fell while a swap was queued.
     - serious
     - The second refusal of a cycle is counted one cycle later. Every
       Gray-crossed count has a simulation check that it moves by at most
       one code a cycle.
     - tb/control queue_refusal_meets_swap, which delays the bits that
       change second within the crossing bound and checks the Gray step,
       REFUSED_SWAPS and IRQ_PENDING.

11. Event without seeds after a gap
===================================

The mend of row 77 left one case of the same fault, listed in the
following table. The case fails on 0ca3bd2 and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 80
     - An event without seeds whose end-of-event record came after a gap in
       the port's numbering (event 113 after 104, or 23970 after 104 as a
       jump of the upstream numbering) was taken as a frame error, because
       only the event after the port's last one was accepted. The port
       retrained for about 54 us and lost the events after it. While the
       port waited to resume after a relock, such a record closed its
       event as incomplete, although the event had no groups to lose.
     - serious
     - A lone end-of-event record takes the event rule of a group header
       with group index 0 (interface specification, section 1.4): an event
       later than the resume point, with group count 0. Before the port
       resumes it closes its event as complete and the port still waits
       for a group header. The output framer already closed the events in
       the gap as incomplete and left a jump unfilled.
     - tb/link: receiver_gap_without_seeds, receiver_jump_without_seeds,
       receiver_b_gap_without_seeds, receiver_relock_then_without_seeds
       and receiver_framer_closed_in_gap, each failing on 0ca3bd2;
       receiver_gap_end_with_groups and receiver_repeated_end, frame
       errors on both. tb/output: gap_without_seeds.
