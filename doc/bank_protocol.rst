.. ===========================================================================
.. bank_protocol.rst  Constant bank protocol and its model checks
.. ===========================================================================

========================================
Extension-and-Refit Stage: Bank Protocol
========================================

1. Design
=========

The constant table has two banks in SDRAM. One bank is active and the other
is standby. The host loads the standby bank through the loader FIFO and then
requests a swap at an event boundary. Every sector group carries the bank it
was given, and the cache tags and the fitters' constant slots hold
(sector, bank), so a group cannot read a set of the other bank.

Each decision has one owner, which makes it in the order of its inputs.

=====================  ==========  =================================================
Owner                  Domain      Decides
=====================  ==========  =================================================
Table loader           sdram       every table word, swap request and error clear,
                                   in loader FIFO order
Sector scheduler       acc         the swap event, the bank of each group, the
                                   release of the old bank
Constant cache         fit         tag and slot allocation, invalidation of a
                                   released bank, reopening it to the loader
=====================  ==========  =================================================

A bank passes through the states in the following table. Only the loader
writes a bank, and only in the state Open.

===========  ================================================================
State        Meaning
===========  ================================================================
Open         Standby and writable. No group, cache line or slot refers to it.
Requested    Standby. The swap request has passed the loader and is on its
             way to the scheduler. Loader writes are refused.
Active       Groups of the swap event E and later get this bank.
Draining     Former active bank. Groups of events before E get it until E is
             dropped, and the groups that have it are still in flight.
Released     No group refers to it. The cache invalidates its lines and slots
             and then reopens it, which makes it Open.
===========  ================================================================

After a whole-device reset the loader is open on bank 1 and no bank is
active, so ACTIVE_BANK reads 0 until the first swap, which makes bank 1
active. Both ports keep busy raised until the scheduler has applied the
first swap, so no group is ever fitted from a bank that was never loaded.

2. Loader
=========

2.1 Loader FIFO entries
-----------------------

The loader FIFO carries table words and two control entries, the swap
request and the error clear. The quad-SPI front end writes them in command
order, so a swap request is queued behind every table word written before
it, and an error clear behind every earlier request. A table word leaves
the FIFO only when its SDRAM write has completed.

2.2 Loader state
----------------

The loader keeps three registers: open (the standby bank is writable), the
standby bank number and the sticky load error. The SDRAM-domain reset does
not clear them, because they are the only record of what the FIFO has
already delivered. The action taken at the head of the FIFO is given in the
following table.

===============  =========================  =======================  =========================
Entry            Open, no load error        Open, load error         Not open
===============  =========================  =======================  =========================
Table word       written to the standby     written to the standby   refused, counted, load
                 bank                       bank                     error set
Swap request     passed to the scheduler,   refused and counted      refused, counted, load
                 loader no longer open                               error set
Error clear      load error cleared         load error cleared       load error cleared
===============  =========================  =======================  =========================

The loader opens again only when the cache reports that the released bank
has been invalidated (section 3.3), or when the scheduler refuses the swap
(section 6). The host reads open as the standby
writable status bit, the load error as a sticky status bit, and the numbers
of refused entries as counters.

2.3 Host sequence
-----------------

The host waits until the standby bank is writable, writes every sector of
it and requests the swap. The swap has completed when the status shows the
new active bank, no swap pending and the standby bank writable. The open
flag alone does not show it, because it stays set until the request
reaches the head of the FIFO, so the register file counts the request as
pending from the moment it is written. If the load error is set, the host queues an error clear,
reloads the whole standby bank and requests the swap again. Because the
clear travels through the loader FIFO, a swap request that was queued
before it is still refused, and the words written before the clear are
replaced by the reload.

3. Swap and release
===================

3.1 Swap event
--------------

When the scheduler takes a swap, the new bank becomes active. If no event
has been merged since power-up, or no table is valid after a table loss
(section 6), the swap applies at once to every group and the old bank is
released at once. Otherwise the swap event E is the newest event seen on
either port plus one. The newest event is the later of the two ports' open
events, or of their last closed events for a port with no open event. It is
kept with the bank state through an acc-domain reset, so E never lands at
or below an event whose groups have already reached the fitters. Event
numbers are compared wrap-safe: a is later than b when (a - b) mod 2^16
lies in 1 ... 2^15 - 1.

3.2 Bank of each group
----------------------

While E is pending, a group of event e gets the old bank when E is later
than e, and the new bank otherwise. E is dropped as soon as both ports'
status records for E - 1 have been emitted, because no group of an earlier
event can be accepted after that (section 4). From then on every group gets
the new bank. Dropping E keeps it from ageing out of the wrap-safe range
while the old bank's last groups drain. The scheduler reads the emitted
status from the output framer, whose copy in the acc domain can only lag,
and a swap event and a drain in progress are kept through an acc-domain
reset.

A port that is down has its status closed along with the other port, so it
passes E - 1 when the other port does. A port is down whenever it is not
locked and nothing of it is left in its buffer or in flight, so an unused
port that never locks does not hold a swap back. A group cut short by the
loss of lock does not count once its seeds have left the framer, because
the framer closes it only when the port is down. A port that has locked and
is still discarding records must emit its own status for E - 1.

A locked port can stop bringing slots for good, for example when its
upstream aborts a run inside an event and keeps sending idle words, or when
a resyncing upstream never sends a group 0 after the decided event. While E
waits for such a port's status of E - 1 and its buffer is empty, the
scheduler counts acc cycles, and after STALL_CYCLES = 16,384 (218 us) it
retrains the port through the port's reset. The port is then down, its
status closes with the other port's next event, and E is dropped. While the
other port sends nothing either, E stays, which cannot age it. The
scheduler merges at most one slot in 8 acc cycles and every event has at
least its end-of-event slot, so the other port passes at most 2,048 events
in STALL_CYCLES, far inside the wrap-safe range. The host sees the swap
pending during that time and the port's lock bit fall.

3.3 Release
-----------

The old bank is released when E has been dropped and no queued or in-flight
group refers to it. The scheduler decides it by ending the drain, and the
release reaches the cache through the copy of the bank state held in the
fit domain. The fit side owes a release from the copy that shows a swap and
sends it when a copy shows no drain. A copy shows a swap when its active
bank differs from the fit side's, whatever its table flag, because a table
loss a few cycles after the swap can clear the flag before any copy has
shown it set. Because the scheduler takes back
exactly this copy after an acc-domain reset, a release decided just before
the reset is either in the copy, and sent, or not, and decided again, so it
is never lost or sent twice. The cache invalidates every line and every
slot tagged with the old bank and then reopens the bank to the loader. The
cache registers the release at its input and invalidates one fit cycle
after the bank state decides, and the bank state tells the loader on the
edge that ends the invalidation. Only after that are loader writes into it
accepted. A second swap cannot start before the reopen, because a swap
request that reaches a loader that is not open is refused.

4. Event status and relock
==========================

Every port emits one status record per event number, in order. The
behaviour of a port's status in each link state is given in the following
table.

==========  ====================================================================
Link state  Status records
==========  ====================================================================
Locked      The event is closed at its end-of-event record.
Unlocked    On loss of lock the open event is closed as incomplete and the
            port catches up with the other port's status. From then on every
            event the other port closes is closed here as incomplete. A port
            that has not locked since power-up is unlocked too.
Resync      Locked, before the first accepted group 0. Records are discarded
            until group 0 of an event later than the port's last decided
            event. On resuming, the events between are closed as incomplete.
            The status does not follow the other port, so a port that
            relocks behind the other one can still resume.
==========  ====================================================================

After power-up a port is unlocked until it locks, and in resync from then
until its first accepted group 0. No decided event exists before the first
event, so each receiver accepts its first group 0 of any event. The first
event F is the event of the first slot that the scheduler merges, which is
also the first event to reach the framer, and both ports' status starts
at F. A port that was already streaming then may still bring events before
F. The scheduler passes their slots on as end-of-event slots of closed
events, which no later unit fits or reports, until that port brings its
first slot of F or later or is down. That port therefore starts at F, and
a port that is still unlocked follows the other port from F on.

A relocked port compares with the framer's decided event, which includes a
fill still in progress, and only with one that the framer sent after it
had seen the lock (specification, section 12.3). Otherwise the framer
could close the port's status along with the other port just after the
port had resumed at that event.

A relocked port does not replay an event whose status has been emitted. For
example, port A loses lock in event 100 while port B runs on to 200, and
A's status for 101 ... 200 is emitted as incomplete along with B's. A swap
with E = 150 completes and the old bank is reloaded. When A relocks and its
upstream resumes at event 101, every record up to event 200 is discarded,
because none of those events is later than A's last closed event. A resumes
at group 0 of event 201 with the new bank, and no second status record is
emitted. The resume rule needs no comparison with the swap event of an
earlier swap, which would have to be kept for an unbounded time.

5. Constant cache and prefetch
==============================

5.1 Tables
----------

The prefetch pipeline runs in the fit domain and holds the tables in the
following table.

================  ============================================================
Table             Entry
================  ============================================================
Group queue       sector, bank, stage (queued, action, slotted) and slot,
                  kept in arrival order
Tags              sector, bank, state (invalid, fetching, valid)
Slots             sector, bank, state (empty, filling, ready), user count
Read queue        sector, bank, target line, owning slot (or none) and
                  state (stale or not) of up to two outstanding set
                  reads, oldest first
Broadcast bus     target slot, beats left
================  ============================================================

A slot's user count has two parts. Each slotted group in the queue or in
dispatch holds one group reference until its last seed is dispatched, and
each seed dispatched to the fitters holds one seed reference until it
retires. A slot is free when both counts are 0, it is not filling and no
broadcast into it is under way, even when it still holds a ready set. A
slot that a read will fill therefore stays in use until the read's
broadcast into it has ended, whether or not a group still refers to it.

5.2 Stages
----------

The lookup takes two cycles. In the probe cycle the oldest queued group is
compared with the slot, tag and read tables, and the results are
registered. The tables are compared with a registered copy of the group's
(sector, bank), so a group that reaches an idle cache is probed one fit
cycle after it arrives. In the decision cycle the group's choice is made from them. If
a slot holds its (sector, bank), the group joins it. Otherwise the group
takes a free slot and, on a tag hit, requests a broadcast from the line.
If a read of its set is outstanding without a slot, the group attaches its
slot to that read. On a miss it takes a line that is not being fetched and
issues a set read. In the next cycle the action stage writes the slot
(filling, user count 1), the tag (fetching on a miss), the read queue
entry, or starts the broadcast. User counts move one cycle after their
events, and a slot taken by the action stage is not free while its count
is still on the way. A tag leaves the fetching state one cycle after its
read leaves the read queue. A release of its bank in that cycle makes the
tag invalid, because the set it was read for is no longer wanted.

A group that finds no free slot still issues its set read on a miss, into a
line and with no slot (a prefetch), and stays queued. It attaches a slot
when one is freed. The set read of the next group therefore does not wait
for the fitters to release a slot, which at 6-seed groups happens only
about one group time before the slot is needed.

The reads leave for the SDRAM in queue order, and the second is issued
while the first is still being read, so the SDRAM reads sets back to back.
The SDRAM returns them in the same order. Returned set data are written
into the line of the oldest entry. If the read has a slot, the line is
broadcast into it in one pass of 14 beats, and the slot becomes ready after
the last beat. A read without a slot only makes its line valid, and its
group later finds a tag hit. Words of the next set wait in the SDRAM read
data FIFO until the oldest read has left the queue. The head group of the
queue is dispatched to the fitters when its slot is ready. Each seed that
the fit cluster retires drops its seed reference, and the group reference
is dropped when the group's last seed is dispatched. A seed without a track
is retired when its result drains from the collector's held register, and
a seed with a track in the cycle after its parameter calculator has read
the last row of B (specification, section 3.2). The bank release counts
the retires of the output framer, which are not moved by this.

5.3 Stalls
----------

The pipeline has only the stalls in the following table.

====  ============================================================================
No.   Stall
====  ============================================================================
S1    Lookup waits while a group is in the action stage. A probe is dropped
      when the action stage, a read leaving the read queue or an invalidation
      wrote the tables in its cycle or in the cycle before.
S2    Lookup waits when no slot holds the set, no slot is free and the set
      is in a valid line or a read of it is outstanding. A group whose set
      is in neither issues a prefetch read (section 5.2), subject to S3.
S3    Lookup waits on a miss while two set reads are outstanding, and in a
      cycle in which a read leaves the read queue.
S4    A broadcast from a tag hit waits while the bus is busy or a fill takes it
      in the same cycle.
S5    A returned fill waits while the bus is busy, and the next set waits
      behind it in the SDRAM read data FIFO. A read leaves the read queue in
      no cycle of an invalidation.
S6    Dispatch waits until the head group's slot is ready. Groups are
      dispatched in queue order.
S7    The scheduler's request waits while the group queue is full.
====  ============================================================================

S1 makes every decision see the tables after the previous group's writes.
The only writes that can fall between a probe and its decision free a slot
or make a line usable, so a decision can miss a chance but never takes a
slot or line that is in use. The unit testbench checks at every decision
that the join, tag hit and attach results still hold and that the chosen
slot and line are still usable. A lookup every fourth cycle is far above
the rate of one group per 200 fit cycles. The second part of S3 keeps a lookup from attaching a slot to a
read that leaves the queue without a slot in the same cycle, which the
cycle model found (section 9).

5.4 Bypasses and priorities
---------------------------

The pipeline has only the bypasses and same-cycle priorities in the
following table.

====  ============================================================================
No.   Rule
====  ============================================================================
B1    A group joins a slot that holds its set in any state, filling or ready,
      with or without users, so a set is fetched into the slots only once.
B2    A fill writes the line and the slot in one broadcast.
P1    A returned fill takes the bus before a broadcast from a tag hit.
P2    When an invalidation clears a slot or line in the cycle in which the
      action stage allocates it, the allocation is written last, so the entry
      holds the new set.
====  ============================================================================

Slots are granted in queue order. A group that holds a slot therefore does not
wait for a younger one, and the head of the queue always gets a slot when
the in-flight groups finish.

6. Resets
=========

An SDRAM-domain reset flushes the loader FIFO. If any entry was queued,
including a word whose write was interrupted, the load error is set and
swaps are refused until the host clears it and reloads the bank. A swap
request that had already passed the loader is kept by the swap crossing,
and one still queued is lost with the bank left open and standby. The lost
request is never applied and is no longer shown as pending. A swap whose
command was still on its way to the register file when the marker was
flushed is dropped from the pending count too (specification, section 11).

While the SDRAM domain is in reset, the cache marks every read that has not
returned as not issued and holds its quiet count at zero. Once the domain
runs and no set word has arrived for 512 fit cycles, it issues those reads
again in their order. A read is marked for reissue only by a new
SDRAM-domain reset or by a set of the wrong length, and never because its
words are late, so each lost read is repeated exactly once however long the
SDRAM takes to initialize (200.3 us, specification, section 8). The
repeated requests wait in the set read request FIFO meanwhile.

A fit-domain reset empties the read queue and flushes both set read FIFOs,
but the SDRAM domain runs on. The controller takes a request from its FIFO
only when it starts the read, so the tail of the set being read, and at
most one whole set taken in the cycles before the flush reached the SDRAM
side, can still arrive. The cache drops every word that arrives while no
read is issued, and it issues its first read only after 512 fit cycles
without a word, so no word of a read from before the reset is taken for a
later one. The late words follow each other with gaps of a few cycles, far
below 512.

A reset longer than the refresh slack marks the table lost (specification,
section 8). Both banks have then lost their contents. The scheduler stops
merging and raises busy, as before the first swap, and ends a drain in
progress, which releases the old bank at once. The host clears the load
error, reloads the standby bank and requests a swap, which applies at once.
Groups admitted before the loss was seen can still be fitted from the lost
bank.

A swap marker that the scheduler fixes while it sees the table lost is
refused, because the bank it names has lost its contents too. The bank
state is left as it was, and the refusal travels in the bank state copy to
the fit side, where it ends the marker, and on to the loader. The loader
opens again on the same standby bank, counts the swap as refused and sets
the load error, so the host sees the refusal and SWAP_PENDING falls. The
refusal is a toggle in the copy, which the scheduler takes back after an
acc-domain reset as it does the release, so a refusal is never lost or
repeated. A marker meets the loss when SWAP and CLEAR_LOAD_ERROR are written
together in the initialization after an SDRAM-domain reset that lost the
table, because the clear cannot act before refresh resumes while the swap
still passes. It also meets it when a swap passes the loader in that
initialization in the few cycles before the loss is flagged. The host then
clears the error once SDRAM_READY is set, reloads the standby bank and
requests the swap again.

An acc-domain reset keeps the bank state in the fit domain, with the newest
event, the first event F and which ports have started. The scheduler takes
it back once the handshake that copies it has been flushed, because a copy
already on its way can still land in the fit domain during the flush. The
swap marker is a level that stays up until the copy shows its bank, so a
marker taken just before the reset is taken again after it, and one that
arrives during the reset is taken once it ends. The reopen sender and the
SDRAM side of both handshakes are reset only with the whole device, so a
reset of one domain alone neither invents nor loses a message.

An acc-domain reset drops the groups that have not reached the fitters but
not their set reads. It clears every group reference, so a group whose
last seeds were flushed frees its slot as soon as the seeds it had
dispatched retire, and its event is reported incomplete by the framer
(specification, section 12.1). A slot that an outstanding read will fill
is not free (section 5.1), so the first group after the reset cannot take
it. The read fills it as usual, and the slot becomes free and ready with
the set it was read for. A release can then arrive while a read of the
released bank is still outstanding. That read is marked stale. Its words
are still taken in order, but its set is not broadcast, its slot, already
emptied by the release, is not marked ready, and its line is made invalid
one cycle after the read leaves the queue. The line stays fetching until
then, so no newer read can have taken it. A slot also stays unusable while
a broadcast into it is under way, so that a broadcast never lands in a slot
given to another set.

7. Messages
===========

The messages between the owners are listed in the following table. A
message that arrives in a state that does not expect it is a design error,
and the models stop on it.

=============  ==================  ===========================================
Message        From, to            Not expected when
=============  ==================  ===========================================
Swap           loader, scheduler   a swap is in flight or the old bank is still
                                   draining, or the bank is already active
Release        scheduler, cache    a group admitted since the last acc-domain
                                   reset still refers to the bank, or a
                                   reopen is in flight
Reopen         cache, loader       the loader is open
Refusal        scheduler, loader   no swap is in flight
Set read       cache, SDRAM        two reads are outstanding
Set data       SDRAM, cache        its read is not the oldest outstanding
                                   one, or its line has been given to
                                   another set
=============  ==================  ===========================================

Three cases of these messages are expected. A release after an acc-domain
reset can meet a read of the bank that is still outstanding, which becomes
stale (section 6), and seeds of the bank that are still in the fitters,
which keep their own copy of the set. Set data of a prefetch read has no
slot and only makes its line valid, and set data of a stale read is taken
and discarded. Set data that arrives with no read issued is expected only
after a fit-domain or SDRAM-domain reset and is dropped (section 6).

8. Model checks
===============

8.1 Models
----------

The protocol is checked with Rumur in two Murphi models. The message model
formal/murphi/bank_messages.m contains the host, the loader FIFO with its
control entries, the SDRAM writes and reads, the scheduler with per-port
event tracking, loss and relock, a port that is unlocked from power-up, an
upstream that stops for good while its port keeps the lock and the
scheduler's retrain of a port that holds E, the cache tags, the slots and
the fitters. The retrain timer is not modelled. A port that still sends
brings a slot far sooner than the timer expires, so the retrain comes at
any time after the upstream has stopped while E waits for the port.
The cycle model formal/murphi/prefetch_pipeline.m contains the pipeline of
section 5 cycle by cycle, with the scheduler's requests, the SDRAM, the
fitters and the bank releases as its environment. Its lookup takes the two
cycles of section 5.2, with the probe register, victim candidates one cycle
old, user counts that move one cycle after their events and the late end
of the fetching state. A switch adds acc-domain resets, which end the
queued groups while their set reads run on, so that a release can meet a
read of its own bank and make it stale. The run with resets is cut to a
queue of two groups, one fitter and one set read, which still lets two
lookups, a fill and a release meet in consecutive cycles. The sizes checked
are given in the following table.

====================  ====================================================
Parameter             Message model / cycle model
====================  ====================================================
Sectors               2 / 2
Banks                 2 / 2
Ports                 2 / not modelled
Event numbers         modulo 16, live numbers within 2 of each other
                      (4 once the environment falls quiet) / none
Groups in flight      2 (1 in the combined run) / queue of 3 and 2 fitters
                      (2 and 1 with resets)
Cache lines           1 / 2
Slots                 2 (1 in the combined run) / 2
Set reads             one step / up to 2 outstanding, answered in order
                      (1 with resets)
Loader FIFO depth     2 / not modelled
Broadcast             one step / 2 beats
====================  ====================================================

Data are modelled as a generation bit per (bank, sector), toggled when the
bank reopens. In the cycle model every line, slot and broadcast also
carries the sector and bank of the words it holds, apart from its tag.

8.2 Properties
--------------

The properties checked are given in the following table.

=============  ==============================================================
Property       Check
=============  ==============================================================
Ownership      The loader writes only an open bank. It does not write the
               active bank or a bank that a queued group, a valid or
               fetching line, a slot or a read that is not stale refers
               to. A stale read of the bank may still be in flight,
               because none of its words is kept.
Data           A swap makes a bank active only when every sector was
               written since it was opened or since the last clear. Every
               group is fitted with words of its own sector and bank from
               the current generation.
Order          Every event gets one bank on both ports. Every port emits one
               status record per event. A slot holds one set and is not
               overwritten while a group uses it. No two lines hold one
               set, unless one of them waits for a stale read, and a line
               is fetching only while its read is queued and in the cycle
               after.
Messages       Every message of section 7 in an unexpected state is an
               error.
Progress       The environment may fall quiet in any state. From then on the
               host sends nothing, no reset, loss or relock happens, and
               upstream sends only events already seen, except that a
               resyncing port may still resume. Every path must then
               reach the settled state (no group, read or swap in flight,
               loader open, statuses caught up), otherwise a deadlock is
               reported. In the cycle model the scheduler stops sending and
               releasing, and a state short of the settled one in which no
               rule changes anything is reported as a deadlock.
=============  ==============================================================

8.3 Results
-----------

The full message model, with link loss, host faults and SDRAM resets
together and two groups in flight, had explored 12.4 million states with
450,000 still queued when the five-minute budget ran out. It is therefore
checked as three configurations of the same file. The runs are listed in
the following table (Rumur 2025.02.02, compile time not included, one run
on a shared machine). make model runs them on three threads, or on the
number given in MODEL_THREADS. The figures below come from make model with
MODEL_THREADS=2 on b9fe40a, because only two cores were free. The whole
make model, planted bugs and compilation included, took 15 min 31 s.

==========================  =====================================  ==========  =======  ========
Run                         Configuration                          States      Threads  Time
==========================  =====================================  ==========  =======  ========
bank_messages.links         link loss and relock, host follows     6,683,448   2        124 s
                            the load sequence, no SDRAM reset
bank_messages.loads         host faults and SDRAM resets, links    4,503,828   2        83 s
                            never lost
bank_messages.both          both, one group in flight, one slot    10,173,620  2        135 s
prefetch_pipeline           two-cycle lookup, as in section 8.1    3,652,647   2        122 s
prefetch_pipeline.resets    acc-domain resets, queue of 2, one     2,335,785   2        66 s
                            fitter, one set read
==========================  =====================================  ==========  =======  ========

All five runs end with no error. The message model has not changed since
f57e6ae, where the same state counts were reached. A port that
is unlocked from power-up added 56,912 states to the links run and 236,624
to the both run. The upstream that stops with its port locked, and the
retrain of that port, raised the links run from 4,129,800 states and the
both run from 5,648,672. The loads run, which has no link loss, is
unchanged. On one thread the links run does not finish within the budget
(6.2 million states in 290 s).
Before the second set read was added, the cycle model was also run once by
hand with three slots, a queue of four and otherwise the same sizes. It
explored 4,977,481 states in 314 s with no error, which is over the budget,
so it is not part of make. The two-cycle lookup raised the cycle model
from 564,429 states to 3,652,647. With acc-domain resets at the sizes of
the lookup run it had explored 4.89 million states with 883,000 still
queued when the budget ran out, and with a queue of two and one fitter
4.9 million with 132,000 queued (model of 49e77e5, one thread, by hand),
so the resets run also has a single set read.

8.4 What the models leave out
-----------------------------

The message model leaves out the resets of the acc and fit domains, SDRAM
resets longer than the refresh slack (the table loss of section 6) and with
them the refusal of a swap at a table loss, the
start at F of a port that was streaming before it, the counters, and the
rates and latencies. The acc-domain reset with a read outstanding into a slot, the
acc-domain reset inside a dispatched group and the SDRAM-domain reset held
for 30 us are cases 8 to 10 of the constant cache testbench, and the
fit-domain reset with two reads in flight is the top-level case
reset_fit_reads. The directed cases bank-release-acc-reset,
bank-swap-after-acc-reset and bank-handshake-resets and the scheduler
testbench cases early_port and table_lost cover the other resets and rules.
The refusal is covered by the scheduler testbench, table_lost with the loss
held past the marker, and by the table store testbench, which checks the
loader's side.
Each port sends one group per event, so two groups of one
event come from the two ports. While a port is locked, upstream sends every
event in order. A set is one loader word. The host writes each sector once per
load and follows the host sequence, except that the loads configuration
lets it write and request swaps while the bank is not open. Link loss is
combined with load faults only with one group in flight. Progress is shown
for a quiet environment and not under fairness. A status closed along with
the other port and a relock are single steps, so the resume hold of the
receivers (specification, section 12.3) is not modelled, and neither is the
lag of the framer's status on its way to the scheduler, which can only
delay the drop of E.

The cycle model leaves out the seeds themselves (a group is dispatched as a
whole), the fit-domain and SDRAM-domain resets, and the crossing of the
requests from the acc domain. An acc-domain reset is a single step between
two cycles that ends every queued group, the one in the action stage
included, and it is checked only at the reduced sizes of the resets run.
The model has two slots instead of the four planned, so that all slots are
in use with a queue of three. Deadlock freedom rests on the grant order and
not on the number of slots.

The lookup leaves out the orphan requests and the slot kept free for them
while the cache recovers from an acc-domain reset, and the round-robin
pointers and window of four victim lines, for which the allocator may pick
any usable slot and line. A broadcast takes its line's words when it
starts, so the model cannot show that a line being broadcast from must not
be a victim. The RTL excludes it, and the decision check of the constant
cache testbench fails if it is taken. Nor does the model hold the
registered timing copies of the RTL: the head flags of the read queue,
registered one cycle ahead, the release registered at the cache input,
the registered copy of the request that the probe compares, the read count
flags registered with the count, the slot waiting counts that take hits,
attaches and misses one cycle late, and the held request popped one cycle
after its decision. The testbench checks the head flags against the read
queue in every cycle. The mask of a slot whose user count is still on the
way makes no difference in the model, because the probe is already
dropped in the cycle after every action. With the mask taken out, the
lookup run still ends with no error after the same 3,652,647 states
(model of b9fe40a, one thread, by hand), so it is not a planted bug.

8.5 Planted bugs
----------------

Every check is shown to fail on a planted bug. Each bug is a sed script in
formal/plants that is applied to a copy of a model under build/formal, and
the run fails unless the copy differs from the model and the checker
reports the expected error. The planted bugs are listed in the following
table.

=========================  ========================  ===============================================================
Planted bug                Run                       Error reported
=========================  ========================  ===============================================================
bank-swap-bypass           loads                     swap activates a bank whose load is incomplete
bank-no-invalidate         links                     invariant "open standby bank is idle" failed
bank-swap-event            links                     one event given two banks
bank-relock-replay         links                     second status record for one event and port
bank-no-first-swap-rule    loads                     read of undefined value in port[p].closed
bank-reset-no-error        loads                     swap activates a bank whose load is incomplete
bank-no-reopen             loads                     deadlock
bank-keep-swap-event       links                     event numbers too far apart for a wrap-safe compare
bank-release-resyncing     links                     one event given two banks
bank-direct-clear          loads                     swap activates a bank whose load is incomplete
bank-down-not-closed       links                     deadlock
bank-stalled-port          links                     deadlock
pipe-no-slot-invalidate    prefetch_pipeline         invariant "ready slots and valid lines hold current data" failed
pipe-no-lookup-stall       prefetch_pipeline         slot overwritten while a group uses it
pipe-dispatch-early        prefetch_pipeline         group dispatched before its set is in the slot
pipe-slot-not-recycled     prefetch_pipeline         deadlock
pipe-victim-fetching       prefetch_pipeline         victim line is still being filled
pipe-attach-leaving        prefetch_pipeline         slot attached to a read that has gone
pipe-probe-after-write     prefetch_pipeline         victim line is still being filled
pipe-probe-on-pop          prefetch_pipeline         slot attached to a read that has gone
pipe-probe-after-pop       prefetch_pipeline         invariant "one line per set" failed
pipe-release-late-fill     prefetch_pipeline.resets  invariant "fetching lines have a read or a late write" failed
=========================  ========================  ===============================================================

9. Counterexamples and directed tests
=====================================

Four counterexamples were found while the protocol was written, and each
changed a rule. The first version kept the swap event until the old bank
had drained. With a group of the old bank held in the queue, both ports ran
on past E, and the release compared E - 1 with statuses more than half the
wrap apart (bank-keep-swap-event). E is now dropped when both ports have
passed E - 1. The first release rule counted a port that was not locked as
past E - 1. A port still in resync after power-up then resumed at an event
before E after E had been dropped, and gave that event the new bank while
the other port had used the old one (bank-release-resyncing). A
resyncing port now has to emit its own status for E - 1. The first RTL of
the scheduler had the same fault in another form. It counted a port that
was not locked and had an empty buffer as past E - 1, while the framer did
not close the status of a port that had never locked. A port that is not
locked is now down whatever its history, and the scheduler takes E - 1
only from the framer's emitted status. The first error
clear acted at once on the register. After an SDRAM reset had dropped two
table words, a swap request queued before the clear was passed with an
incomplete bank (bank-direct-clear). The clear now travels through the
loader FIFO. The first prefetch rule let a lookup attach a slot to a read
without a slot in the cycle in which that read left the queue, so the slot
never became ready (pipe-attach-leaving). The lookup now waits in that
cycle.

A fifth was found when the two-cycle lookup and the acc-domain reset were
added to the cycle model (pipe-release-late-fill). A group of (S, bank 0)
misses and its read fills slot 1 and line 1. The read leaves the queue and
the broadcast into slot 1 starts, while line 1 stays fetching for one more
cycle. An acc-domain reset then ends the group, the scheduler releases bank
0, and the invalidation lands in the cycle of the late tag write. The RTL
skips the late write when a release of the line's bank meets it, so line 1
stays fetching with no read left to end it. It is neither hit nor chosen
as a victim again until a fit-domain reset. Four such lines in a row, with
no invalid line, would stop every miss, because a victim is an invalid
line or one of the four lines after the last line read into. Section 5.2 now makes the line
invalid. The RTL does not follow that rule yet, and the directed test
fails.

Every counterexample, planted or found, becomes a directed test. The
scenarios are listed in the following table. Each is a case of the same
name in the top-level testbench, except bank-down-not-closed and the
pipe-victim-fetching, pipe-attach-leaving and pipe-probe rows and
pipe-release-late-fill, which are checked only in the unit testbenches
named in their rows.

=========================  ===================================================================
Counterexample             Directed test and expected result
=========================  ===================================================================
bank-swap-bypass           With the SDRAM saturated by set reads, write the last set of the
                           standby bank, request the swap and start a new load at once.
                           Every group after the swap event is fitted with the new words,
                           and the new load's words are refused and counted.
bank-no-invalidate         Fit sector S from bank 0, swap to bank 1, reload bank 0 with new
                           constants for S, swap back and fit S. The result matches the
                           model with the new constants.
bank-swap-event            Run port B 5 us behind port A and request a swap while A is one
                           event ahead. Every event's groups on both ports use one bank.
bank-relock-replay         Drop port A's clock in event 100, run port B to event 200, swap
                           and reload the old bank, then restore A with its upstream
                           resuming at event 101. Port A resumes at event 201 and no
                           event has two status records.
bank-no-first-swap-rule    After power-up, load a bank and swap before any event. The
                           swap completes and the other bank becomes writable.
bank-reset-no-error        Reset the SDRAM domain with table words queued, then request
                           the swap. The load error is set and the swap is refused.
bank-no-reopen             Swap with both ports running and then stop all traffic. The
                           standby bank becomes writable again.
bank-keep-swap-event       Stall the fitters so that the old bank's last group stays
                           queued, swap, and run both ports on. New groups get the new
                           bank and the old bank is released once the group drains.
bank-release-resyncing     Keep port B's clock stopped from reset while port A runs to
                           event 10, swap, reload, swap again, then lock port B with its
                           upstream starting at the first event. B is down, so its events
                           up to 10 close as incomplete with A's and the old bank is
                           released. B resumes after its last closed event, and its first
                           event uses the bank that A used for it, or is reported
                           incomplete. A locked port that waits for its first group 0
                           is covered by the scheduler testbench, resync case, with the
                           fault planted as resync_passed.
bank-down-not-closed       Leave port B unlocked from power-up, run port A and swap.
                           Every event gets a status record for B and the old bank is
                           released (scheduler testbench, down case, and framer
                           testbench, never_locked case).
bank-stalled-port          Lock both ports, stop port B's upstream inside its fifth event
                           with its lock kept, run port A two events on and swap. The
                           swap completes and port B's stopped event is reported
                           incomplete.
bank-direct-clear          Queue two table words and a swap, reset the SDRAM domain, then
                           clear the load error, reload and swap. The first swap is lost
                           in the reset and never applied, and the second completes with
                           the reloaded words.
pipe-no-slot-invalidate    As bank-no-invalidate, with the groups of S kept in one slot.
pipe-no-lookup-stall       Send two groups of one new sector back to back. One set read
                           is issued and both groups use one slot.
pipe-dispatch-early        Send groups on new sets while the SDRAM is busy with set reads.
                           The first seed reaches a fitter only after the last broadcast
                           beat.
pipe-slot-not-recycled     Send groups of more distinct sets than there are slots, with
                           slow fitters. Every group is fitted and busy clears.
pipe-victim-fetching       Hold the SDRAM and send groups of two new sectors. Both reads
                           are outstanding at once, and each group is fitted with its
                           own set (constant cache testbench, case 7).
pipe-attach-leaving        Send groups of new sectors with every slot in use, so that
                           reads start without a slot and are claimed later. Every group
                           is fitted with its own set (constant cache testbench, case 1,
                           which counts the reads started without a slot and claimed).
pipe-probe-after-write     Every decision of the constant cache testbench takes a line that
                           is neither being filled nor broadcast from (decision check).
pipe-probe-on-pop          Every attach decision of the constant cache testbench finds the
                           read that its probe found (decision check, with case 1).
pipe-probe-after-pop       Every decision of the constant cache testbench sees the line hit
                           that its probe saw (decision check).
pipe-release-late-fill     End the group of a set read with an acc-domain reset and release
                           its bank 1, 2 or 3 cycles after the read leaves the queue, or
                           while it is outstanding. Every line of the bank is invalid
                           afterwards (release fill testbench, tb/constants/release_fill.sh,
                           run by the cache bench). Failed on the RTL at 1 cycle before
                           3750b39, which makes the line invalid.
=========================  ===================================================================

10. Running the checks
======================

The checks run outside CI with make -C formal, which calls formal/run.sh.
The script generates the configurations and the planted copies under
build/formal, compiles each checker with cc -O2 -mcx16 and runs it with a
limit of 300 s. It fails when Rumur or the compiler is missing or fails,
when a run exceeds the limit or prints no state count, when a model reports
an error, and when a planted bug is not caught with its expected error.
build/formal/summary.txt lists the states, rules and seconds of every run.
A run is repeated only when the text of its model, the flags or the tool
versions change. A full run from a clean build took about 10 minutes on
three cores before the two-cycle lookup was modelled, about a third of it
in the C compiler, and 15 min 31 s on two cores with it (b9fe40a).
