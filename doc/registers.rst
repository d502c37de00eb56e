.. ===========================================================================
.. registers.rst  Register port, register map and table store
.. ===========================================================================

================================================
Extension-and-Refit Stage: Registers and Tables
================================================

1. Design
=========

The board controller reaches the stage through a quad-SPI slave on bank 8.
Its front end runs on ``qspi_sck`` and decodes the commands of the interface
specification, section 5.1. Every register access is handed to the fit
domain, where the register file holds the configuration, the status, the
interrupt and the event counters. Table words and swap requests go from the
front end straight into the loader FIFO. The table loader in the SDRAM
domain writes them into the standby bank, passes each swap marker on behind
the words written before it, and checks that every item the front end tried
to push has been handled.

The units and their clock domains are listed in the following table.

=====================  =================  ==================================================
Unit                   Domain             Function
=====================  =================  ==================================================
``qspi_port``          qspi, fit          front end, command and answer crossings
``register_file``      fit                registers, status, interrupt, counter read-out
``counter_bank``       fit                sixteen 32-bit counters in distributed RAM
``table_memory``       sdram, fit, qspi   loader, request and response FIFOs
``table_loader``       sdram              standby-bank writes, swap marker, load check
``sdram_controller``   sdram              initialization, refresh, set reads, loader writes
=====================  =================  ==================================================

2. Quad-SPI transfers
=====================

2.1 Timing
----------

Transfers use SPI mode 0. SCK idles low, the host changes IO after a
falling edge, and both sides sample on the rising edge. Commands, addresses
and data are sent most significant nibble first. The front end sends each
read nibble on the rising edge at which the host takes the nibble before,
half a period ahead of the falling edge, because SCK reaches the front end
through the fabric. The host must sample read data on the rising edge, and
a host that delays its sample point by half a cycle takes the following
nibble. The host must meet the following figures.

===================================================  ============
Figure                                               Value
===================================================  ============
SCK frequency                                        50 MHz max
CS_N low to the first rising SCK edge                10 ns min
Last rising SCK edge to CS_N high                    5 ns min
CS_N high between transfers                          20 ns min
IO released after the last address nibble's edge     160 ns max
Read data setup at the host, at 50 MHz               9.9 ns max
Setup of the first read nibble, at 50 MHz            5.7 ns max
Read data hold at the host                           4.0 ns max
===================================================  ============

The read data figures follow from the grade-7 database and assumed delays
of the I/O timing specification, section 6.3, where read data changes at
the host's pins between 4.0 ns and 10.04 ns after each rising edge. The
first nibble after the dummy cycles leaves with the IO enable, whose
fabric path is not constrained in place and route, so its figure is that
of the slowest grade-7 route read so far (14.22 ns after the edge) and
must be read again from each released route.

The front end is held in reset while CS_N is high, and it is armed by the
falling edge of CS_N. A quad-SPI reset (``qspi_reset_n``) disarms it at
once. A transfer that is under way when the reset ends is ignored, and the
next transfer is decoded from its first edge. ``qspi_reset_n`` must
therefore come straight from the board reset, not through a ``reset_sync``
on SCK, which would release only inside a transfer. Neither CS_N nor the
quad-SPI reset clears a command that has been handed over.

A table word or a queued CONTROL write is pushed into the loader FIFO on
the rising edge that samples its last nibble, because SCK may stop after
it. The push cannot be registered, so the front end decodes the kind of
item on the edge before, and only the last nibble passes through logic
between the IO pins and the FIFO. The push does not depend on that nibble,
so every CONTROL word that is taken is pushed, also one with SWAP and
CLEAR_LOAD_ERROR both clear. Such an item takes a FIFO entry like any
other, and the loader passes it without action and leaves its table
address unchanged.

2.2 Commands
------------

A register write (0x02) applies each complete data word to the register at
the current address, which then advances by 4. A word cut short by CS_N is
discarded.

A register read (0x0B) fetches the first word as soon as its address is
complete. The status byte after the 8 dummy cycles is 0xA5 when that word
is valid and 0x5A when the fit domain is in reset, was reset during the
access, or did not answer in time. The first word is taken together with
the status byte, so the two always agree. Each further word is fetched
while the word before it is shifted out, and a further word whose answer is
missing reads as 0x5A5A5A5A. A host that must be certain of a word reads it
as the first word of a transfer. Reads have no side effects.

A table write (0x32) carries a 24-bit word address within the standby bank,
sector * 128 + word. Bits 23 ... 19 are ignored. The address advances by one
for every data word. The words are written into the standby bank, whichever
bank that is when the loader reaches them.

The crossings are two-flop synchronizers. The fit domain takes a command
one cycle after it sees the request toggle, and it moves an answer one
cycle before its acknowledge, so neither word is caught while it changes.
The register file answers a read two cycles after its strobe, because its
read multiplexer is split into two register stages. The acknowledge
therefore changes at most 8 fit cycles after the SCK edge that issues the
request, as counted in the following table.

=========================================  ===========
Step                                       Fit cycles
=========================================  ===========
Request toggle through its synchronizer    2
Toggle seen                                1
Command taken and bus strobe               1
Register file read stages                  2
Answer taken                               1
Acknowledge                                1
Total                                      8
=========================================  ===========

The status byte and every further word of a burst leave 8 SCK periods
after their request, and the acknowledge must reach the first synchronizer
flop 2 periods before that, within 120 ns at 50 MHz. The port therefore
needs a fit clock of at least 8 / 120 ns = 66.7 MHz at an SCK of 50 MHz.
At the fit clock of 100 MHz the acknowledge arrives within 80 ns, 40 ns
inside that limit. A register write that finds the previous command not
yet acknowledged is lost.

The register file applies a write to a configuration register one cycle
after its strobe, because the strobe is decoded into one register per
address and the data word is registered beside it. That is still two
cycles ahead of the acknowledge, so a later read returns the written value.
CONTROL and the clear of IRQ_PENDING act on the strobe itself.

3. Register map
===============

All registers are 32 bits wide at word-aligned byte addresses. Unused bits
read 0, and writes to them are ignored. Addresses outside the map read 0,
and writes to them are ignored. The 18-bit registers read back sign
extended. Reset values written as ``DEFAULT_...`` are those of
``rtl/include/fixed_point.vh``. The register map is given in the following
table.

=========  =================  ======  =============================  =================================================
Address    Name               Access  Reset                          Meaning
=========  =================  ======  =============================  =================================================
0x000      ID                 R       0x58520100                     design identifier and version 1.0
0x004      CONTROL            W       0                              commands, section 4.1; reads 0
0x008      STATUS             R       see section 4.2                status, section 4.2
0x00C      IRQ_ENABLE         RW      0                              interrupt enable per STATUS bit
0x010      IRQ_PENDING        RW1C    0                              STATUS bits that changed, write 1 to clear
0x014      SCRATCH            RW      0                              free for the host
0x020      CHI2_CUT           RW      ``DEFAULT_CHI2_CUT``           chi-square cut, arithmetic specification 6
0x024      INV_R_REF          RW      ``DEFAULT_INV_R_REF``          accumulator scale, 18 bits signed
0x028      INV_R0             RW      ``DEFAULT_INV_R0``             strip layer 0 scale, 18 bits signed
0x02C      INV_R1             RW      ``DEFAULT_INV_R1``             strip layer 1 scale, 18 bits signed
0x030      INV_R2             RW      ``DEFAULT_INV_R2``             strip layer 2 scale, 18 bits signed
0x034      INV_R3             RW      ``DEFAULT_INV_R3``             strip layer 3 scale, 18 bits signed
0x038      STEP0              RW      ``DEFAULT_STEP0``              strip layer 0 half row step, 18 bits signed
0x03C      STEP1              RW      ``DEFAULT_STEP1``              strip layer 1 half row step, 18 bits signed
0x040      STEP2              RW      ``DEFAULT_STEP2``              strip layer 2 half row step, 18 bits signed
0x044      STEP3              RW      ``DEFAULT_STEP3``              strip layer 3 half row step, 18 bits signed
0x048      ANGLE_SHIFT        RW      ``DEFAULT_ANGLE_SHIFT``        angle bin width exponent, 4 bits
0x04C      MIN_LAYERS_THREE   RW      ``DEFAULT_MIN_LAYERS_THREE``   1: three-layer cells also yield sets
0x050      BUSY_SEEDS         RW      96                             seed backlog threshold, both ports, 10 bits
0x054      BUSY_GROUPS        RW      4                              group backlog threshold, both ports, 10 bits
0x058      BUSY_PORT_SEEDS    RW      96                             seed backlog threshold of one port, 10 bits
0x05C      BUSY_PORT_GROUPS   RW      4                              group backlog threshold of one port, 10 bits
0x080      counters           R       0                              sixteen counters, section 5
=========  =================  ======  =============================  =================================================

The accumulator registers are explained in the arithmetic specification,
section 3.1, and the busy thresholds in the specification, section 5.1.
Their reset values are the thresholds derived there. A BUSY_GROUPS above 4
lets 1-seed groups exceed the 25 us latency limit while a table load takes
its share of the SDRAM. A port's backlog cannot exceed the total, so the
per-port thresholds have no effect until they are set below the totals.

4. Control and status
=====================

4.1 CONTROL
-----------

CONTROL takes one-shot commands. Several may be given in one write. The
bits are listed in the following table.

=====  =================  ===================================================================
Bit    Name               Action
=====  =================  ===================================================================
0      SWAP               queue a swap marker behind every table word written before it
1      CLEAR_LOAD_ERROR   clear LOAD_ERROR and TABLE_LOST, in order with the table words
2      CLEAR_COUNTERS     set every counter to zero
3      CLEAR_RESET_SEEN   clear RESET_SEEN
=====  =================  ===================================================================

SWAP and CLEAR_LOAD_ERROR travel through the loader FIFO as one item. When
both are set, the clear acts first, so the swap is judged on the cleared
state.

4.2 STATUS
----------

The STATUS bits are listed in the following table. Bits 0, 2, 3, 4 and 7
come from the SDRAM domain through two-flop synchronizers and lag it by up
to three fit cycles. The reset column gives the value once those have
settled after a reset. After a whole-device reset the loader is open on
bank 1 and no bank is active. ACTIVE_BANK reads 0 until the first swap,
which makes bank 1 active.

=====  ==================  ======================  ===========================================================
Bit    Name                Reset                   Meaning
=====  ==================  ======================  ===========================================================
0      STANDBY_WRITABLE    1                       table words are written, not refused, and no swap is queued
1      ACTIVE_BANK         0                       bank used by new groups
2      SWAP_PENDING        0                       a swap is queued or its old bank is not yet released
3      LOAD_ERROR          0 after configuration,  sticky: accepted loader work was lost, section 7.2
                           kept through every
                           reset (section 7.2)
4      TABLE_LOST          0 after configuration,  sticky: refresh stopped for longer than the slack, section 8
                           kept through every
                           reset (section 7.2)
5      PORT_A_LOCKED       0                       port A is locked, 0 while its clock is lost
6      PORT_B_LOCKED       0                       port B is locked, 0 while its clock is lost
7      SDRAM_READY         0                       the SDRAM is initialized
8      RESET_SEEN          1                       sticky: the fit domain has been reset since the last clear
=====  ==================  ======================  ===========================================================

4.3 Interrupt
-------------

A change of a STATUS bit in either direction sets its bit in IRQ_PENDING.
``irq`` is high while any pending bit is also set in IRQ_ENABLE. It is
registered and follows IRQ_PENDING by one fit cycle. Changes in the first
six cycles after a fit-domain reset are not recorded.

5. Counters
===========

The counters are 32 bits wide and wrap. The host reads them and clears them
all with CLEAR_COUNTERS. They are listed in the following table.

=========  ==================  ==============================================================
Address    Name                Counts
=========  ==================  ==============================================================
0x080      SEEDS_IN_A          seeds admitted from port A
0x084      SEEDS_IN_B          seeds admitted from port B
0x088      TRACKS_OUT          track records sent
0x08C      NO_TRACKS_OUT       no-track records sent
0x090      CRC_ERRORS_A        CRC errors on port A
0x094      CRC_ERRORS_B        CRC errors on port B
0x098      SEQUENCE_ERRORS_A   sequence-number errors on port A
0x09C      SEQUENCE_ERRORS_B   sequence-number errors on port B
0x0A0      FRAMING_ERRORS_A    framing errors on port A
0x0A4      FRAMING_ERRORS_B    framing errors on port B
0x0A8      REFUSED_WRITES      table words refused by the loader, items dropped at the FIFO
0x0AC      LOADER_WORDS        table words written into the SDRAM
0x0B0      SDRAM_REFRESHES     auto-refresh commands, those of the initialization included
0x0B4      CACHE_HITS          constant set requests served by the cache
0x0B8      CACHE_MISSES        constant set requests read from the SDRAM
0x0BC      REFUSED_SWAPS       swap markers refused, section 7.2
=========  ==================  ==============================================================

Each counter gathers its events in an 8-bit pending count and takes it into
its RAM word once every 16 fit cycles, so a read lags the events by up to
16 cycles. The counters of SDRAM-domain events cross as Gray codes and lag
by up to three more cycles. A SWAP refused at the loader and a swap marker
refused by the scheduler that arrive in the same SDRAM cycle are counted in
REFUSED_SWAPS one SDRAM cycle apart, because each Gray count moves by at
most one a cycle.

Each sector group counts once in CACHE_HITS or CACHE_MISSES, when it takes
its constant slot. It is a hit when a slot or a valid cache line holds its
set, and a miss when it issues a set read or joins one that is outstanding.
A set read issued for a group that found no free slot counts only through
that group, so CACHE_MISSES can be below the number of set reads.

6. Requests that meet
=====================

The outcome wherever two requests meet on one register or resource is given
in the following table.

==============================================  ====================================================
Case                                            Outcome
==============================================  ====================================================
CLEAR_COUNTERS and a counted event in one       The event is counted after the clear (reads 1).
cycle                                           Events of up to 15 cycles before the clear, and
                                                SDRAM-domain events up to three cycles earlier still
                                                (section 5), may also be counted after it. None is
                                                lost or counted twice.
Host write to a counter address                 Ignored.
Read in the cycle that the register changes     The value before the change is returned. STATUS and
(STATUS, IRQ_PENDING, a counter)                the counters lag their events as given in sections
                                                4.2 and 5.
Read of an address written by the previous      The read is fetched only after the write has been
transfer                                        acknowledged, so it returns the written value. A
                                                read that finds the write unacknowledged answers
                                                0x5A.
Register write that finds the previous          The write is lost. A SWAP or CLEAR_LOAD_ERROR in it
command not yet acknowledged (fit clock below   still enters the loader FIFO and acts there, and
the bound of section 2.2)                       such a swap is not counted as pending.
Write 1 to IRQ_PENDING and a STATUS change of   The bit stays set.
that bit in one cycle
CLEAR_RESET_SEEN during a fit-domain reset      Lost with the reset. RESET_SEEN stays 1.
Register write while the fit domain is in       Discarded, and RESET_SEEN shows the reset. A CONTROL
reset                                           word is refused whole, so its SWAP and
                                                CLEAR_LOAD_ERROR never enter the loader FIFO. The
                                                front end takes the reset state through a two-flop
                                                synchronizer on SCK. A CONTROL word is refused when
                                                the reset was asserted 3 SCK periods or more before
                                                the edge of its last nibble. After the reset it is
                                                taken when the reset ended 3 fit cycles and 3 SCK
                                                periods or more before that edge, and refused when
                                                it ended less than 2 fit cycles and 3 SCK periods
                                                before it.
SWAP in the loader FIFO when a fit-domain       The loader judges it as usual, but the reset clears
reset starts, or pushed within 3 SCK periods    the register file's count of pending swaps, so
after that                                      SWAP_PENDING shows the swap only once the loader has
                                                passed it, and STANDBY_WRITABLE is high until then.
Configuration register written while seeds are  The accumulator registers and the busy thresholds
in flight                                       reach the acc domain together with the next copy of
                                                the configuration word, and CHI2_CUT reaches the
                                                fitters a few fit cycles after the write. Every
                                                seed admitted more than 0.25 us after the write's
                                                acknowledge uses the new values. That bound is a
                                                copy already under way plus a new one, each at most
                                                six acc cycles, and the return between them, at
                                                most five fit cycles. Neither copy waits for a seed
                                                boundary, so a seed in flight can use old and new
                                                values and then differs from the model. The host
                                                writes them while no seed is in flight, for example
                                                before the first swap.
Busy threshold written while busy is raised     Busy follows the backlog against the new threshold
                                                from the next copy of the configuration word. No
                                                admitted group is dropped.
Table word, table address or CONTROL item       Dropped, counted in REFUSED_WRITES, and LOAD_ERROR
while the loader FIFO is full or flushing       is set, also for a CONTROL item with SWAP and
                                                CLEAR_LOAD_ERROR both clear, whose register write
                                                still acts. A dropped SWAP is neither applied nor
                                                counted as pending, and a dropped CLEAR_LOAD_ERROR
                                                does not act. Words after a dropped table address
                                                are written from the running address of the
                                                previous transfer, or refused if there was none
                                                since an SDRAM-domain reset.
Loss at the loader FIFO and a                   CLEAR_LOAD_ERROR clears only the losses that the
CLEAR_LOAD_ERROR written after it               loader reported (section 7.2) before the CLEAR word
                                                was taken at the port. A loss reported later, also
                                                that of a word dropped just before the CLEAR,
                                                leaves LOAD_ERROR set after the clear has acted,
                                                and a SWAP in the same item is refused. A clear
                                                therefore never clears a loss that happened after
                                                its CLEAR word was taken.
Table word while the standby bank is not        Refused, counted in REFUSED_WRITES, and LOAD_ERROR is
writable, from the passing of a swap marker     set, because the bank it was meant for stays
until its release                               incomplete.
Two table words to one address                  The later one in command order is kept.
SWAP while LOAD_ERROR or TABLE_LOST is set, or  Refused, counted in REFUSED_SWAPS, and LOAD_ERROR is
while an earlier swap awaits its release        set.
Two SWAP writes back to back                    The first passes. The second is refused unless the
                                                first has been released in between.
SWAP or table words still queued at an          Flushed and reported as given in section 7.2.
SDRAM-domain reset
CLEAR_LOAD_ERROR in the initialization after    LOAD_ERROR and TABLE_LOST stay set, because refresh
an SDRAM-domain reset that lost the table       has not resumed. A SWAP in the same write still
                                                passes the loader and is refused by the scheduler
                                                (bank protocol specification, section 6).
SWAP queued behind a swap that the scheduler    The later swap is not shown by SWAP_PENDING from
refuses                                         the refusal until the loader reaches it, because
                                                the first swap counts as passed and as refused.
                                                STANDBY_WRITABLE is high meanwhile. The loader
                                                then judges the later swap as usual.
==============================================  ====================================================

7. Table loading
================

7.1 Normal operation
--------------------

After a start, the host waits for SDRAM_READY and STANDBY_WRITABLE, writes
the standby bank with table-write commands, and writes SWAP. The marker
reaches the loader behind the last word and passes on once every earlier
word is in the SDRAM. SWAP_PENDING stays set until the scheduler has moved
every new event to the new bank and the old bank has been released and
invalidated. The old bank is then the standby bank and STANDBY_WRITABLE is
set again. A swap has therefore completed when STATUS shows the new bank in
ACTIVE_BANK with SWAP_PENDING low and STANDBY_WRITABLE high. The loader
keeps the standby bank writable until the marker reaches the head of its
FIFO, so the register file holds SWAP_PENDING from the SWAP write on. A
swap still queued when the fit domain is reset is the exception (section 6).
The register file's count of pending swaps takes a SWAP write 3 fit cycles after the write
reaches the register file, long before the host can start its next
transfer. A swap that the loader passes or refuses leaves the count at most
7 fit cycles after the loader's own count changes. The lag can only hold
SWAP_PENDING high and STANDBY_WRITABLE low for longer. It cannot pass or
refuse a swap, because the loader alone decides that.

The loader takes SDRAM slots in bursts of up to 16 words in one row, in
the order of section 11. Its priority credit of 16 words in every 256
cycles gives 6.25 M words/s, the full 25 MB/s of the quad-SPI port, even
while reads saturate the SDRAM. The testbench keeps the loader FIFO at or
below 22 of its 512 words in that case.

7.2 Load check
--------------

The front end counts every item it tries to push into the loader FIFO, and
the loader counts every item it has handled. The loader takes items from
the FIFO into a two-entry head stage, so that the FIFO is popped from a
register and the SDRAM write handshake never reaches the FIFO pointers.
Items in that stage count as still in the FIFO. Whenever nothing has moved
for 8 SDRAM cycles, the loader compares the attempts with the items handled
and those still in the FIFO. A shortfall means that items were dropped at a full
or flushing FIFO, flushed by an SDRAM-domain reset, or popped for a write
that a reset interrupted. The loader then sets LOAD_ERROR and takes the
shortfall as reported. A swap marker waits at the head of the FIFO for such
a check, so it never passes a loss that has not been reported.

A table word that the loader refuses, because the standby bank is not
writable or because its place is unknown after an SDRAM-domain reset cut a
transfer, and a swap marker that it refuses also set LOAD_ERROR, since the
bank they were meant for is left incomplete. A marker that the scheduler
refuses because the table was lost on its way (bank protocol specification,
section 6) is counted in REFUSED_SWAPS and sets LOAD_ERROR in the same way,
and the standby bank stays writable with the same number. The attempt and handled
counts, LOAD_ERROR and TABLE_LOST have no reset and survive every domain
reset.

After a load error the host clears it with CLEAR_LOAD_ERROR, reloads the
standby bank and swaps again. Swaps are refused while the error is set.

A swap marker still in the loader FIFO at an SDRAM-domain reset is flushed
with it and never applied. While that domain is in reset, the register file
drops every swap that the loader has not yet passed or refused from its
count of pending swaps. SWAP_PENDING therefore falls and STANDBY_WRITABLE
is set again within three fit cycles of the reset, unless a swap had
already passed the loader, and LOAD_ERROR reports the loss.

8. Refresh and the table-lost threshold
=======================================

The controller refreshes every 780 cycles (7.8 us), twice the minimum rate,
and a refresh that a burst delays is made up afterwards. The device's
refresh counter keeps its place through a controller reset, so every row
goes 4,096 x 7.8 us = 31.95 ms between refreshes plus the longest gap
between two refresh commands. The 64 ms retention time therefore allows a
gap of 32.05 ms. The loader times the gap in SDRAM cycles, through any
SDRAM-domain reset and the 200 us initialization after it, and sets
TABLE_LOST and LOAD_ERROR when it reaches 31.5 ms (3,150,000 cycles). A
reset of 1 ms keeps the table, and a reset of 40 ms loses it and is
reported.

A reset of the fit domain alone keeps the table, because refresh goes on.
When the SDRAM clock stops, the gap is not timed, and the host must treat
the table as lost after any loss of the core PLL lock.

9. Resets
=========

The effect of a reset of each domain alone at this port is given in the
following table.

=======  ==========================================================================
Domain   Effect at the register port and the table store
=======  ==========================================================================
qspi     Clears the bit counter and the command decoder only. A command already
         handed over is kept.
fit      Registers, counters and interrupt return to their reset values and
         RESET_SEEN is set. Reads answer 0x5A and register writes, CONTROL
         included, are discarded until the reset has ended. Table words go on
         into the loader (section 6).
sdram    The SDRAM is initialized again. The loader FIFO, the set requests and
         the set data are flushed. Lost loader work sets LOAD_ERROR. The table
         is kept unless TABLE_LOST is set.
=======  ==========================================================================

After an SDRAM-domain reset the loader FIFO completes its flush only while
SCK runs, within the first eight edges of the next transfer. A host that
polls SDRAM_READY before it writes the table never loses a word to it.

10. Interface to the constant cache and the bank logic
======================================================

``table_memory`` serves the constant cache in the fit domain. The cache
writes the set address {bank, sector} into a 16-entry request FIFO, and the
90 words of each set come back, in request order, through a 512-word
response FIFO with a last flag on word 89 (interface specification, section
4.2). The controller starts a read only when the response FIFO has room for
two sets, so the cache may hold the response back without stalling the
SDRAM for other work. An SDRAM-domain reset flushes both FIFOs and the
cache repeats every read that had not delivered its last word.

The swap marker leaves the loader as ``swap_toggle``, which flips once for
each marker passed on. The bank logic flips ``release_toggle`` once the old
bank has been released and its cache lines and engine slots are
invalidated. The loader refuses table words and further markers while the
two differ, and each release makes the other bank the standby bank. Both
toggles and the standby bank are reset with the bank logic's domain only.

11. SDRAM interface
===================

The controller keeps every row closed between operations. It programs
burst length 1 and CAS latency 2, reads a set with one activate and 90
back-to-back column reads, and writes a loader burst of up to 16 words in
one row. The timing figures of the device are those of the specification,
section 8. Every command, address and write data output leaves an I/O
register fed by a fabric register of the command stage with no logic
between them, and read data is taken by the input register of each DQ pad.
The pin clock leaves an ODDRX1F in the I/O cell of its ball, clocked by
the shifted clock on a global network, so it reaches the device through
the same kind of path as the commands. DQM is held low. The
data drivers are switched on one cycle before the first write of a burst
and off one cycle after the last, so their enable comes from one fabric
register without a timing concern. The tristate drivers of DQ are placed
in ``refit_top``, and ``table_memory`` has separate data out, enable and in
ports, so that it can be placed and routed out of context.

An operation once started runs to its precharge, so a set read, a loader
burst and a refresh never share an open row or overlap. In the idle state
the next operation is chosen in the order of the following table.

=====  ===============  ===================================================================
Order  Operation        Taken when
=====  ===============  ===================================================================
1      Refresh          A refresh is owed. One that an operation delays stays owed (up to
                        15) and is made up before the next read or write.
2      Loader burst     16 words are waiting or the oldest has waited 256 cycles, and the
                        loader holds a credit of at least 16 words.
3      Set read         A request is queued and the response FIFO has room for two sets.
4      Loader burst     A word is waiting.
=====  ===============  ===================================================================

The loader's credit is counted in words. It grows by 16 words at the end
of every 256 cycles up to a cap of 32 words, and a burst opened on credit
spends one word for each word that it writes. A burst that ends at a row
end or at a sector's address with fewer than 16 words leaves the rest of
the credit for the next burst, so the loader keeps 16 words in every 256
cycles on average wherever the rows and sectors end. The cap limits what
an idle loader saves up to two bursts, which can delay one set read by at
most three bursts when a grant falls between them. A burst of order 4,
taken while no set read waits, spends no credit.

A loader word is taken in the cycle before its WRITE, which then leaves
from registers, and its row is compared one cycle before it is taken. The
controller therefore takes a word only when the loader has shown a word in
the cycle before as well, and a burst ends at the first cycle without one.
A word that reaches the head of the loader while the controller is idle
reaches the pins four cycles later. Within a burst the WRITE commands follow
the activate by tRCD and each other by one cycle, and the precharge
follows the last WRITE by tWR, so a burst of 16 words occupies 21 cycles
from its activate to the next command.

The loader writes only the standby bank while it is open, and no group,
cache line or engine slot refers to that bank then, so a set read and a
loader write never meet on one set. The exceptions are a stale read of a
released bank, whose words the cache drops (bank protocol specification,
section 6), and the reads of old-bank groups admitted before a table loss,
which releases that bank to the loader at once.

The pin clock lags the controller's clock by a phase φ, and read data is
taken by the input register three edges after the edge that sends the read
(``CAPTURE_LATENCY``). The device drives data from tAC after the edge
before the CAS latency ends until tOH after its last edge, so at the pins
the data is valid from n + φ + 1 + tAC to n + φ + 2 + tOH clock periods
after the sending edge n. With the assumed tAC = 5.4 ns and tOH = 2.7 ns
and φ = 255 degrees, that is 2.25 ... 2.98 periods. The round trip from the
output registers over the board to the input register (2.5 to 5.4 ns on
grade 7) moves the window later, and edge n + 3 then takes the data 2.1 to
5.0 ns after it is valid and 2.3 to 5.2 ns before it goes. At 180 degrees
the same edge comes 0.2 ns before the data goes at the fast corner, which
is less than the hold time and clock skew of the input register, and a
testbench without board delay reads unknown data below 263 degrees.
The pin clock lags by 255 degrees, which balances the setup and hold of
the capture at the grade-7 figures. The full budget is given in the I/O
timing specification, section 3.

The controller's pin registers have no reset. They follow a synchronized
copy of the SDRAM-domain reset, so a reset in mid-operation sends no
further command and closes the open row with a precharge once tRAS, tWR
and tRFC have passed. A row left open through a long reset would break
tRAS(max). The initialization after a reset repeats the 200 us wait, the
precharge, two refreshes and the mode register write.
