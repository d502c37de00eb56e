.. ===========================================================================
.. interface.rst  Pins, links, records, tables and registers
.. ===========================================================================

======================================
Extension-and-Refit Stage: Interfaces
======================================

1. Input links
==============

1.1 Lanes and words
-------------------

Each input port has eight LVDS data pairs at 480 Mb/s, a forwarded 240 MHz
DDR clock and a busy output. The receiver gears each lane 4:1, so one
cycle of the 120 MHz port clock carries one 32-bit link word. Lane i carries
word bits [4i+3:4i], most significant bit first in time.

1.2 Idle and training pattern
-----------------------------

Between records the transmitter sends idle words, which repeat with a period
of four words. The first word of each period is 0xEEEEEEEE (nibble 1110 on
every lane) and the other three are 0xCCCCCCCC (nibble 1100). Nibble 1100 has
a unique rotation, so the bit alignment of a lane is found from idle alone,
and the 1110 nibble marks the word boundary for lane alignment. The
receiver may start a record only on an idle period boundary or directly
after another record.

1.3 Control word and CRC
------------------------

Every record starts with a control word and ends with a CRC word.

===========  ========================================================
Bits         Field
===========  ========================================================
[31:24]      marker, 0xD5
[23:22]      type: 0 group header, 1 seed, 2 end of event, 3 reserved
[21:16]      payload length in words (control and CRC words excluded)
[15:12]      reserved, 0
[11:0]       sequence number, one more than the previous record's
===========  ========================================================

The receiver takes the sequence number of the first record after it locks
as the start of the count. The model starts every port at 0.

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection and no final inversion, computed over the control and payload
words, each most significant bit first.

1.4 Records
-----------

The group header payload has two words.

======  =======  ====================================================
Word    Bits     Field
======  =======  ====================================================
1       [31:16]  event number
1       [15:8]   group index within the event
1       [6:0]    seed count, 1 ... 64
2       [11:0]   sector
======  =======  ====================================================

The seed payload is a bit stream packed from bit 0 of payload word 1
upwards, with unused bits at the top of the last word set to 0.

============================  ==============================================
Stream bits                   Field
============================  ==============================================
[18j+17 : 18j], j = 0 ... 7   inner coordinate x_j
[148:144]                     candidate count n, 0 ... 16
[149+20i +: 20], i < n        candidate i: coordinate [17:0], layer tag [19:18]
============================  ==============================================

The payload therefore has ceil((149 + 20n) / 32) words, 5 for n = 0 and 15
for n = 16. The end-of-event payload has one word: event number [31:16] and
group count [15:8]. A group header is followed by exactly its seed count of
seeds, then by another group header or an end of event. An event without
seeds on a port is sent as its end-of-event record alone, with group count 0,
directly after the previous event's end. Between events the receiver takes
that record by the event rule of a group header with group index 0: its
event must be later than every event whose status the port has already been
given. Events skipped in the numbering before it are closed as incomplete,
and a gap above 256 events is a jump (specification, section 12.1).

Any other order, a length that does not match, a wrong marker, sequence
number or CRC is a frame error. So are a group index other than 0 at the
start of an event or other than one more than the previous group's, a group
header of another event before the open event's end of event, and an
end-of-event record between events whose group count is not 0 or whose
event is not later than every event whose status the port has been given.

1.5 Busy and lost input
-----------------------

Busy is raised from the backlog (specification, section 5) and whenever
the port is not locked. An upstream board must stop sending within 0.5 us
of busy rising at its pins, the record it is sending included, because the
busy thresholds are derived for that reaction time. The cases of lost input and what the pins show are
given in the following table.

=========================  ===================================================
Case                       Seen at the pins
=========================  ===================================================
Frame error                Busy raised. The port retrains, and the events
                           open or skipped on it get incomplete status
                           records.
Forwarded clock stopped    Busy raised at most 2.7 us after the last clock
                           edge, and the port is retrained from reset once the
                           clock runs again.
Port never locked          Busy stays raised, and every event of the other
                           port gets an incomplete status record for this
                           port.
Relock                     No record is accepted for 32 port cycles after
                           lock and until the output framer's decided event
                           has been received twice. The port then resumes at
                           a group header with group index 0 of an event
                           later than every event whose status it has
                           already been given. An end-of-event record with
                           group count 0 of such an event closes that event
                           as complete before then.
=========================  ===================================================

2. Internal streams
===================

2.1 Row streams
---------------

Units on the seed path pass 72-bit rows with valid, ready and last (last
row of a slot). A transfer happens when valid and ready are both high.

2.2 Seed block
--------------

The port buffers, the scheduler and the accumulator inputs carry a seed
block of eight rows.

=====  ===================================================================
Row    Contents
=====  ===================================================================
0      x0 [17:0], x1 [35:18], x2 [53:36], x3 [71:54]
1      x4 ... x7, same layout
2      candidate coordinates 0 ... 3, same layout (0 where not valid)
3      candidates 4 ... 7
4      candidates 8 ... 11
5      candidates 12 ... 15
6      layer tags [31:0] (candidate i at [2i+1:2i]), valid mask [47:32]
7      slot descriptor, section 2.4
=====  ===================================================================

2.3 Fit slot
------------

The accumulator outputs, the fit FIFO and the fitter inputs carry a fit slot
of ten rows. Rows 0 to 5 are those of the seed block. Rows 6, 7 and 8 hold
the hit sets, three to a row at [19:0], [39:20] and [59:40] (row 8 holds sets
6 and 7). Row 9 is the slot descriptor with the set count filled in. A hit
set descriptor has five bits per strip layer l at [5l+4:5l]: valid [4] and
candidate index [3:0]. A missing layer has valid 0 and index 0.

2.4 Slot descriptor
-------------------

The last row of every seed block and fit slot is the slot descriptor.

=========  ================================================================
Bits       Field
=========  ================================================================
[15:0]     event number
[23:16]    group index
[35:24]    sector
[36]       port, 0 for A and 1 for B
[37]       constant bank
[38]       first seed of its group
[39]       last seed of its group
[45:40]    seed index in its group
[52:46]    seed count of its group
[54:53]    kind: 0 seed, 1 end of event
[55]       incomplete (end of event only)
[63:56]    group count (end of event only)
[67:64]    set count (fit slot only)
[69:68]    constant slot (set by the constant cache at dispatch)
[71:70]    reserved, 0
=========  ================================================================

An end-of-event slot has as many rows as a seed block or fit slot and
carries only its descriptor. Its other rows are 0.

2.5 Constant broadcast
----------------------

The constant cache writes a set into the local stores of every fitter,
fill unit and parameter calculator in 14 beats of up to twelve 18-bit words
(word w at [18w+17:18w] of a 216-bit bus), with the slot number (0 ... 3)
and the beat number.

======  =====================================================
Beat    Words
======  =====================================================
0 - 6   S row k = beat, words 0 ... 11
7       h0 ... h6 in words 0 ... 6, q0 ... q4 in words 7 ... 11
8 - 12  B row i = beat - 8, words 0 ... 11
13      RC0 ... RC3 in words 0 ... 3
======  =====================================================

3. Output link
==============

3.1 Lanes and words
-------------------

The output has four LVDS data pairs at 480 Mb/s and a forwarded 240 MHz
DDR clock. Each 120 MHz cycle carries one 16-bit word, lane i carrying bits
[4i+3:4i], most significant bit first. Idle words follow section 1.2 with
0xEEEE and 0xCCCC.

3.2 Control word and CRC
------------------------

===========  =======================================================
Bits         Field
===========  =======================================================
[15:12]      marker, 0xB
[11:10]      type: 0 group header, 1 track, 2 no track, 3 event status
[9:6]        payload length in words
[5:0]        sequence number
===========  =======================================================

The CRC word is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final inversion, over the control and payload words.

3.3 Records
-----------

Every output record is one control word, its payload and a CRC word. The
payloads are listed below; multi-word fields are packed from bit 0 of the
first payload word upwards.

==============  =======  ====================================================
Record          Words    Payload fields (bit positions in the payload)
==============  =======  ====================================================
group header    3        port [0], group index [8:1], seed count [15:9],
                         event number [31:16], sector [43:32], bank [44]
track           10       port [0], group index [8:1], seed index [15:9],
                         set index [18:16], hit set [38:19], chi2 [62:39],
                         p0 [80:63], p1 [98:81], p2 [116:99], p3 [134:117],
                         p4 [152:135]
no track        2        port [0], group index [8:1], seed index [15:9],
                         set count [19:16]
event status    3        event number [15:0], port [16], incomplete [17],
                         groups received [25:18], group count [33:26]
==============  =======  ====================================================

Groups received is the number of group headers received on that port for
the event. Group count is the count of the end-of-event record received
intact, also of one discarded while the port resumed, and 0 when none
arrived intact. The two are equal for a complete event.

The group header leaves before the first seed record of its group. Each
seed gives exactly one track or no-track record. Each port's records leave
in that port's input order. The interleave of the two ports is free.

4. Constant table
=================

4.1 Constant set
----------------

A constant set holds 160 words of 18 bits in the following order.

=============  ===========  =============================================
Word index     Count        Contents
=============  ===========  =============================================
0 ... 83       84           S[k][j] at 12k + j (k = 0 ... 6, j = 0 ... 11)
84 ... 90      7            h0 ... h6
91 ... 150     60           B[i][j] at 91 + 12i + j (i = 0 ... 4)
151 ... 155    5            q0 ... q4
156 ... 159    4            RC0 ... RC3
=============  ===========  =============================================

4.2 SDRAM packing
-----------------

The 160 words are packed as a bit stream, word n at stream bits
[18n+17:18n], into 90 SDRAM words of 32 bits (SDRAM word w holds stream bits
[32w+31:32w]). A set occupies a stride of 128 SDRAM words, so the layout
does not change when the beam-spot column is added. Set (bank b, sector s)
starts at SDRAM word address b * 2^19 + s * 128. The SDRAM word address maps
to column [7:0], row [19:8] and SDRAM bank [21:20], so a set never crosses
a row.

4.3 Table file
--------------

The model writes a table bank as a text file of 2^19 lines, one SDRAM word
per line as eight hexadecimal digits, in address order from sector 0 word
0. Words 90 ... 127 of each stride are 0.

5. Register port
================

5.1 Quad-SPI commands
---------------------

Every transfer starts with CS_N low and sends an 8-bit command, then an
address, on all four IO lines, most significant nibble first.

=======  ===================  =========  ============================================
Code     Command              Address    Then
=======  ===================  =========  ============================================
0x02     write registers      16 bits    32-bit words, address increments by 4
0x0B     read registers       16 bits    8 dummy cycles, status byte, 32-bit words
0x32     write table          24 bits    32-bit words into the standby bank
=======  ===================  =========  ============================================

The read status byte is 0xA5 when the data is valid and 0x5A when it is not
(the fit domain is in reset or the answer was late). The table address is
the word address within a bank, sector * 128 + word.

5.2 Registers
-------------

The register map, the quad-SPI commands and the status bits are given in
Extension-and-Refit Stage: Registers and Tables, sections 2 to 4.

6. Requests that meet
=====================

Where two requests can meet on one port, register or resource, the outcome
is given once, in the following table or in the place that it names.

=========================================  ==================================================
Requests                                   Outcome
=========================================  ==================================================
Slots of both input ports ready for the    The slot that has waited longer is merged first,
scheduler in one acc cycle                 port A on a tie. A slot is merged whole, so the
                                           rows of two slots never interleave.
Groups of one event number on both ports   Both get the bank of that event, because both are
                                           compared with the one swap event (Extension-and-Refit
                                           Stage: Bank Protocol, section 3.2).
Groups of one sector and bank, on one      Bank Protocol, sections 5.2 and 5.4
port or both
Records of the two input ports on the      section 3.3
output link
Register accesses, counter and interrupt   Extension-and-Refit Stage: Registers and Tables,
clears, configuration writes, swaps and    section 6
table words against events, resets and
each other
Set reads of the cache, loader writes and  Registers and Tables, section 11
refresh on the SDRAM
A swap against the traffic of both ports,  Bank Protocol, sections 3, 4 and 6, with the event
the release of the old bank, a table loss  boundary at which the swap applies
and a reset of one domain
Loss of lock of one port while a swap      Bank Protocol, section 3.2
waits for its status
Lost input on one port while the other     section 1.5 and the specification, section 12
runs
=========================================  ==================================================
