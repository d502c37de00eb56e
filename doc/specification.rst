.. ===========================================================================
.. specification.rst  Design specification of the extension-and-refit stage
.. ===========================================================================

==========================================
Extension-and-Refit Stage: Specification
==========================================

1. Design
=========

The stage receives seeds from two upstream link ports, finds up to eight
hit sets per seed with a local Hough accumulator, fits every set with
per-sector constants and sends the best track of each seed on one output
link. It is built for the LFE5U-85F-7BG381, speed grade 7, with the pins,
seed rate, latency and table format of the first release, which was
closed on the LFE5U-85F-8BG381. The flow still places and routes for
grade 8 when asked.

A seed carries eight inner coordinates (four pixel layers, r-phi and z) and
up to 16 candidate hits on four outer strip layers (r-phi only). Each
candidate carries its own 2-bit layer tag, so any split of the 16
candidates over the layers is accepted. Seeds arrive grouped by detector
sector. Every record, stream and table format is given in the interface
specification, and every rounding, cap and tie-break in the arithmetic
specification.

The seed path is as follows.

1. Each link receiver trains, aligns and checks its port and writes seed
   blocks into its port buffer.
2. The sector scheduler merges the two ports slot by slot in arrival order,
   gives each group its constant bank, requests the group's constant set
   and passes the slots to the accumulator cluster.
3. The accumulator cluster deals the slots to four engines in strict
   rotation. Each engine votes the candidates, scans the accumulator and
   extracts up to eight hit sets. A collector in the same rotation writes
   the fit slots into the fit FIFO.
4. The fit cluster deals the slots to five fitters in rotation. Each fitter
   computes the chi-square rows of every set, hands three-layer sets to
   either of two fill units and selects the best passing set. Two parameter
   calculators compute the track parameters of the best set.
5. The output framer writes one record per seed and the group and event
   records, and the transmitter sends them on four LVDS pairs.

Each port's order holds by construction, because every dealer and its
collector use the same rotation and every slot, empty or not, keeps its
place. No reorder buffer is needed. The interleave of the two ports depends
on the phase of their clocks and is free. Every output record carries its
port and group index.

2. Units and resources
======================

The units and their clock domains are listed in the following table. The
LUT counts are the customer's estimates and are not targets.

===============================================  =====  ======  ===========  ============
Unit                                             Count  Clock   Estimate     Multipliers
                                                                (LUT)        (planned)
===============================================  =====  ======  ===========  ============
Link receiver, deskew, framing                   2      rx      4,400        0
Seed/hit buffer and sector scheduler             1      acc     4,000        0
Accumulator engine with hit-set extraction       4      acc     12,800       8
Sector constant cache and prefetch               1      fit     2,500        0
SDRAM controller and table loader                1      sdram   1,800        0
Chi-square fitter engine                         5      fit     16,000       65
Missing-coordinate fill                          2      fit     4,000        16
Parameter calculator, best-track select, framer  2      fit/tx  4,400        8
Register bus, counters, link transmitter         1      qspi    2,500        0
===============================================  =====  ======  ===========  ============

The planned total is 97 of the device's 156 multipliers. The customer's
table allows 60 for the fitters and 12 for the fill. The row-parallel
fitter needs one squarer beyond its twelve row multipliers (65 in five
fitters), and each fill unit needs eight multipliers instead of six because
it also squares the corrected residuals (section 3.3).

3. Rates
========

3.1 Stage budgets
-----------------

The rated load is 6 M seeds/s with sector groups that average 12 seeds.
The capacity of each stage and its budget per seed at the rated load are
given in the following table.

================================  ======================  =====================  ====================  =====
Stage                             Capacity                Budget at 6 M/s        Planned worst case    Load
================================  ======================  =====================  ====================  =====
Input link, per port              120 M words/s           20 words (all on one   17.3 words            87 %
                                                          port)
Port buffer read and scheduler    75 M rows/s             12.5 cycles            8 cycles              64 %
Accumulator, 4 engines            300 M cycles/s          50 cycles per engine   40 cycles per stage   80 %
Collector into the fit FIFO       75 M rows/s             12.5 cycles            10 cycles             80 %
Fitter, 5 engines                 500 M cycles/s          83 cycles per engine   56 cycles             67 %
Fill, 2 units                     66.7 M fills/s          48 M fills/s           3 cycles per fill     72 %
Parameter calculator, 2 units     10 M tracks/s           6 M tracks/s           20 cycles             60 %
Constant broadcast                100 M beats/s           16.7 beats per seed    14 beats per group    7 %
SDRAM (set reads)                 1.05 M sets/s           0.5 M groups/s         94 cycles per set     48 %
Output link                       120 M words/s           20 words               12.4 words            62 %
================================  ======================  =====================  ====================  =====

The input link figure counts a 17-word seed (16 candidates) and a 4-word
group header shared by 12 seeds. The fitter figure is eight sets of seven
rows. The next seed's slot is loaded while the current seed is fitted, so
the load adds no cycles. The fill figure assumes every set of
every seed is a three-layer set. The output link figure counts a 12-word
track record and a 5-word group header per 12 seeds. The broadcast figure
is 14 beats for a 12-seed group, or 1.17 beats a seed against the 16.7 that
100 M beats/s leave for each of 6 M seeds/s.

The accumulator figure is the allowance. On the step-cap stress case of the
accumulator testbench, where every seed is cut at 32 steps, one engine takes
38.44 cycles a seed (at 3723f1d, as at the grade-8 release), and the
testbench fails above that figure. Single seeds take up to 40 cycles on that
case, and 41 on the bin-gap case, from the end of one extraction to the
next, and the seeds after them take fewer.

3.2 Small groups
----------------

Groups smaller than 12 seeds raise the per-seed load of the group header
and of the constant fetch. When every group misses the cache, the SDRAM
must read one set per group.

The constant cache keeps up to two set reads outstanding, so the SDRAM
reads sets back to back. The second read is issued while the first set is
still being read, and a group that finds no free engine slot still starts
its read into a cache line and claims a slot later. Back-to-back set reads
take 94 SDRAM cycles each (activate, 90 column reads, precharge and tRP),
because the CAS latency of one read overlaps the activate of the next. The
fetch rates that follow are given in the following table.

==========================================  =================  ========  ==================
Load on the SDRAM                           Set read interval  Sets/s    Group size at the
                                                                         SDRAM limit
==========================================  =================  ========  ==================
Set reads and refresh                       0.95 us            1.05 M    5.7 seeds
Set reads, refresh and the loader's share   1.035 us           0.966 M   6.2 seeds
==========================================  =================  ========  ==================

The loader's share is 16 words in every 256 cycles on average (section
8). A loader burst ends at every row end and at the address of every
sector, so the 90 words of a sector take five bursts of 16 words and one
of 10. The second figure is the interval that the share testbench of the
SDRAM controller measures over 400 windows with a set read requested in
every cycle and the loader writing whole sectors on its credit alone
(``make bench-sdram`` on 307417b). At 6 M seeds/s, groups of 6 seeds
that all miss the cache therefore keep the rate only while no table load
runs. Smaller groups, or 6-seed groups during a load, make the SDRAM the
limit. Busy is then raised (section 5), and no seed is dropped.

The four engine slots set a second limit. A group holds its slot from the
lookup until its last seed retires. A seed retires once no unit reads its
slot any more. A seed without a track retires when its result drains from
the collector's held register, at least ten fit cycles after the result is
taken from its fitter and only while the collector's entry queue has room,
so a held output also holds slots. A seed with a track retires in the cycle
after its parameter calculator has read the last row of B. The fit cluster
sends the retire from there, and not when the seed's result leaves the
cluster in seed order, which for the last seed of a group with a track is
10 fit cycles later when the output is not held.
In the 6-seed run of 08165e2 (runs/rate-new-sector), where seeds retired
at the output, a slot was held 3.97 us on average, so four slots carry
1.008 M groups/s against the 1.005 M groups/s of 6-seed groups at
6.03 M seeds/s. That run keeps the rate but raises busy for half of the
time, although the SDRAM still has slack. Every cycle added to the path of
a seed from the lookup of its group to its retire lowers this limit. The
fit pipeline of section 4.1 adds up to eight fit cycles (80 ns) to that
time, which gives 4 / 4.05 us = 0.988 M groups/s, just below the 6-seed
groups' 1.005 M groups/s (derived, not measured), so those groups raise
busy somewhat more often. The
six further seeds of a 12-seed group arrive over another 2 us at a port's
3 M seeds/s, so a slot is held about 6 us and four slots carry about
0.67 M groups/s against the 0.5 M groups/s of the rated load (derived, not
measured).

The grade-7 pipeline of the constant cache adds no cycle between the lookup
and the fitter. Its one added cycle lies in front of the lookup, because the
tables are compared with a registered copy of the request. A request that
reaches an idle cache is therefore probed one fit cycle after it arrives,
and a request that waits for a free slot is probed without delay (bank
protocol specification, section 5.2). The line store takes each set word
in the cycle after it is cut from the SDRAM word, and the broadcast of a
returned set starts in the same cycle as in the grade-8 release.

Some of the cache's state is held a second time in registers that are
loaded from the next state of their source, which shortens the logic in
front of them and adds no cycle. These are the head entry of the
assignment queue, the fetching state of each line, the ready of the set
read FIFO and one copy of the lookup key for each group of eight lines.
The first three are compared with their source in every cycle of
simulation, and a difference stops the run.

4. Latency
==========

The latency of a seed is the time from its last link word at the receiver
pins to the last word of its track record at the transmitter pins. It must
not exceed 25 us. The unloaded path is given in the following table.

===================================================  ============
Step                                                 Time (us)
===================================================  ============
Receiver pipeline, CRC check, seed block write       0.12
Port buffer crossing and read (8 rows at 75 MHz)     0.18
Accumulator: vote, scan, extract (3 x 40 cycles)     1.60
Collector and fit FIFO crossing (10 rows)            0.18
Constant set fetch when it misses the cache          1.00
Fitter with fill                                     0.88
Parameter calculator                                 0.22
Framer, record FIFO, transmitter (12 words, idle)    0.30
**Total**                                            **4.48**
===================================================  ============

The remaining 20.5 us is the queueing allowance, which the busy
thresholds of section 5 keep.

The receiver takes as many port cycles from the pins to the port buffer on
grade 7 as on grade 8, so its row of the table is unchanged. The window W
of section 5.1 is now taken from an end-to-end measurement, which is longer
than the earlier sum on either grade. The staging buffer is read through the block RAM's own
output register, which stands where the fabric register stood, and the
record check registers its CRC compare in the place of the end-of-record
flag. The training works out each lane's centring target in two registered
steps during the last turn of the eye ring, which lengthens every training
attempt by eight port cycles (67 ns) and leaves the seed path alone.

Both read ports of an accumulator engine's seed store have an output
register. The vote issues its reads one cycle earlier and keeps its
schedule, and the fit slot output takes one more acc cycle (13.3 ns). On
the first seed of the eight-sets case of the accumulator testbench, which
waits for its frame, the first fit row leaves the engine 98 cycles after
the seed's last row was taken (97 before the register, at 34ff70f and
abec312), against the 120 cycles of the accumulator row above.

4.1 Fit pipeline
----------------

Every block RAM of the fit cluster whose output feeds logic is read
through an output register, a fabric register beside the RAM, and every
multiplier uses its operand and product registers. The fill unit's
multipliers are also fed from fabric operand registers, loaded a cycle
ahead, so that no LUT or LUT RAM read lies in front of a multiplier input.
The steps of the fit path in fit cycles are given in the following table.

===================================================  ======
Step                                                 Cycles
===================================================  ======
Fitter: seed store address to the row in the gather  3
Fitter: gather of one set                            6
Fitter: row issue to residual sum                    8
Fitter: residual sum to the squarer operands         1
Fitter: best-key compare, then update                2
Fitter: last update of a seed to the result load     3
Fill unit: last request beat to result valid         23
Fill unit: occupancy of one fill                     3
Parameter calculator: job accepted to result valid   27
Parameter calculator: occupancy of one job           20
===================================================  ======

A set still occupies its fitter for seven row cycles (eight with the
beam-spot coordinate of section 7.1), because the gather of the next set
overlaps the row issue. The gather forms the candidate addresses from a
LUT RAM copy of the set words, so that the three-cycle read does not
lengthen it. The fitter's path is three cycles longer than in the
grade-8 release for a four-layer set, the parameter calculator's is two
cycles longer, and the fill unit keeps its three-cycle frame. The
calculator's last parameter goes into its result queue straight from the
saturation stage. A calculator reports each job in the cycle after the
job has read the last row of B, 17 cycles after the job is accepted, and
that report retires the seed (section 3.2). The fill
unit's latency is three cycles longer (23 instead of 20), because the
saturated fill_t, the rounding of xhat and the correction operands each
take a register, and the fill loop must stay a whole number of frames
longer. A set with a fill therefore takes six cycles more than in the
grade-8 release, three in the fitter and three in the fill unit.

5. Busy
=======

5.1 Thresholds
--------------

Busy is raised from the backlog, not from buffer space, so that the
latency limit holds at any group size. Two backlogs are counted over both
ports together: admitted seeds that have not yet left the output framer
(BUSY_SEEDS), and admitted groups whose constant set has not yet been
delivered to the fitters (BUSY_GROUPS). Both busy outputs are raised while
either backlog is at or above its threshold. A port's own busy is also
raised while that port is not locked, and while its own share of either
backlog is at or above BUSY_PORT_SEEDS or BUSY_PORT_GROUPS. A port's share
never exceeds the sum, so at the default values, which equal those of the
sums, the port thresholds raise busy no earlier than the sums do, and the
bounds below hold for them too. Both are raised until the first swap after
reset has been applied, and from a table loss until the next swap
(section 13).

The upstream boards must stop sending within a reaction time R of 0.5 us
after busy rises at their pins, the record in flight included (interface
specification, section 1.5). A group is counted only when the scheduler
admits it, and busy reaches the pins after a further delay. Every group
that reaches the pins before upstream has stopped is still let in. The
delays that open this window are given in the following table.

===========================================================  =========
Delay                                                        us
===========================================================  =========
Pins to admission (receiver, port and block buffers, merge)  0.711
Backlog count to the busy pin (four acc registers)           0.053
Upstream reaction R                                          0.500
**Window W**                                                 **1.264**
===========================================================  =========

The first two rows are measured end to end on refit_top, in the window
case of the top-level testbench (e40d682, RTL of 57c9935), where both ports
stream the top_events vectors. A group is timed from the end of the CRC
word of its first seed record at the upstream source to the acc edge at
which the group backlog takes its admission. The scheduler admits a group
with the descriptor of its first seed block, so that CRC word is the last
word the admission waits for, and an upstream board that stops at a record
end has sent it before it stops. A header alone is never admitted. Timing
from the header's CRC word (919 ns at most) would add the first seed record
to W, although R already ends with that record.

Over the 21 groups of the run the time is 578.7 to 711.0 ns. The receiver
takes at most 316.8 ns to the descriptor row in the port buffer, the port
buffer and the block buffer at most 367.6 ns until the scheduler takes that
row, and the merge and the admission and backlog registers at most
26.7 ns. The block buffer offers a block only once its eight rows are in,
so the rows pass at the acc rate twice, and a block can also wait behind
the block of the other port and an end-of-event block. The largest time is
that of the first group of an event on port B. The link testbench's
receiver_latency check gives 316.62 to 366.75 ns for the receiver alone
(370 ns limit).

Busy is retimed in acc, which keeps running when a port clock stops. The
backlog count therefore reaches the pin through the scheduler's busy
register, two synchronizer flip-flops and the output flip-flop, four acc
cycles. The run measures 53.33 ns at most over the 10 rises that started
from a low pin. The window
case checks the two figures against 0.568 us and 0.05 us, the limits at
which the beam-spot bound during a table load holds at BUSY_GROUPS = 4,
and fails both (design review, section 8, row 71).

R was 1 us in the grade-8 release. With the measured receiver time that
gives W = 1.59 us and a group bound of 27.1 us at BUSY_GROUPS = 4 with the
loader's share of the SDRAM. Lower thresholds cost rate: at BUSY_GROUPS =
2, which keeps 25 us with R = 1 us, 6-seed groups on new sectors sustain
only 4.75 M seeds/s (design review, section 5, row 59). The upstream boards
are the team's own, so R is specified instead. A board that samples busy
through two registers and stops at the end of its current record (at most
17 words, 142 ns) reacts well inside 0.5 us. The full-rate testbench's
upstream model is slower than that, 0.85 us plus the record in flight, so
its latencies are on the safe side.

The seed backlog drains at the rate of the slowest seed stage, 7.5 M
seeds/s. The seed sums take one more acc register than the group count,
so the seed window is 1.28 us. Both ports can send 2 x 120 words in each
microsecond, which is 18 seeds of 17 words in that window beyond
BUSY_SEEDS, so (96 + 18) / 7.5 M/s = 15.2 us of queue plus the 4.48 us
unloaded path give 19.7 us.

The group threshold matters when the groups are small and each needs its
own set, so that the SDRAM is the slowest stage. The worst case is a burst
of 1-seed groups at the full link rate, 2 x 120 M words/s over 21 words a
group (header and seed), or 11.4 M groups/s. A seed then leaves behind
every group that arrived before it, one set read interval t_set after the
group ahead of it. The latency of the last seed let in is therefore at most
(N + 1) x t_set, where N + 1 counts its own group and the groups ahead of
it as follows:

1. Groups of the burst that arrive before the backlog count reaches the
   threshold. The accumulator cluster admits at most 7.5 M seeds/s, so the
   count reaches BUSY_GROUPS only after BUSY_GROUPS / 7.5 M/s, while
   11.4 / 7.5 x BUSY_GROUPS groups arrive at the pins. The rest wait
   uncounted in the port buffers.
2. Groups that arrive in the window W after that, 11.4 M/s x 1.264 us =
   14.4 groups, part of them also uncounted in the port buffers.
3. Groups whose set has been delivered but whose seeds are still in the fit
   cluster, parameter calculators, framer and transmitter. That path takes
   about 1.50 us, which is 2 groups at t_set of 0.95 us or more.

A burst that starts with an empty backlog gives the largest N, because the
port buffers fill faster than the count. The resulting latencies are given
in the following table, for the set read intervals of section 3.2.

===========  ========================  ==============  ==============  ==========
BUSY_GROUPS  N + 1                     Loader idle     Loader share    Verdict
                                       (0.95 us)       (1.035 us)
===========  ========================  ==============  ==============  ==========
3            4.6 + 14.4 + 2 = 21.0     20.0 us         21.7 us         met
4            6.1 + 14.4 + 2 = 22.5     21.4 us         23.3 us         met
5            7.6 + 14.4 + 2 = 24.0     22.8 us         24.8 us         met
6            9.1 + 14.4 + 2 = 25.5     24.2 us         26.4 us         missed
===========  ========================  ==============  ==============  ==========

At BUSY_GROUPS of 4 the bound keeps 25 us for set read intervals up to
25 us / 22.5 = 1.11 us. That covers the beam-spot set reads of section 7.1
with the loader idle (1.10 us, 24.8 us), but not during a load (1.20 us,
27.0 us). During a load the beam-spot sets keep 25 us only at BUSY_GROUPS
= 2 (3.0 + 14.4 + 2 = 19.4, 23.3 us), because 3 gives 25.2 us. The share
testbench fails above 1.05 us, the limit of the grade-8 derivation, and is
kept at that figure.

BUSY_GROUPS and BUSY_PORT_GROUPS default to 4, which keeps 25 us with the
loader running for the 90-word sets. A larger
threshold would help only the 6-seed groups of section 3.2, which keep the
rate at 4. The full-rate runs of 1-seed groups measure 21.16 us at 4 with
the loader idle on the grade-7 RTL (e68d249), with the slower upstream
model above. At the rated load busy stays low. Both thresholds
are registers, and the full-rate runs report the busy duty and the latency
distribution.

6. Buffers
==========

The buffer depths and the reasons for them are listed in the following
table. Each port buffer must hold that port's share of the seed backlog
plus its reaction-time overrun. A short record gives more rows than words
(a seed without candidates is 7 words and 8 rows), so each receiver stages
a record's rows, with commit and rollback on its CRC, ahead of the port
buffer.

==================  ======  ======  =========================================  =====
Buffer              Width   Depth   Holds                                      EBR
==================  ======  ======  =========================================  =====
Port buffer (x2)    72      1,024   128 seeds, above 96 + 7                    4
Receiver staging    34      512     a seed's rows, written one row a cycle     1
Fit FIFO            72      512     51 fit slots                               2
Constant request    22      16      16 group requests                          LUT
SDRAM read data     33      512     5 constant sets                            1
Loader FIFO         35      512     82 us of a 25 MB/s stream                  1
Record FIFO         16      1,024   85 track records                           1
==================  ======  ======  =========================================  =====

The record FIFO's block RAM output goes straight into a register, and from
there into a queue of four words in front of the transmitter. A fetch
waits for a free queue place for each word in flight, so a record leaves
at one word a cycle once the transmitter has started it. The memory holds
one word less to pay for the register, and the FIFO still holds 1,026
words in all. A record written into an empty FIFO reaches the transmitter
one tx word cycle (8.3 ns) later than without the register.

7. Arithmetic and constants
===========================

The arithmetic is specified bit for bit in the arithmetic specification,
and the constant set layout in the interface specification, section 4. A
set holds 160 words of 18 bits (S 7 x 12, h 7, B 5 x 12, q 5 and four fill
reciprocals), 2,880 bits or 360 bytes, packed into 90 SDRAM words at a
stride of 128 words.

7.1 Beam-spot coordinate
------------------------

The beam-spot constraint is added later as a thirteenth coordinate. Twelve
coordinates less five parameters give seven residual rows, and thirteen
give eight. A 7 x 13 chi-square matrix would leave six directions with zero
residual while tracks span only five, so some inconsistent hit sets would
get a chi-square of zero. The beam-spot table is therefore planned with an
8 x 13 chi-square matrix and eight offsets::

    8 x 13 + 8 + 5 x 13 + 5 + 4 = 186 words = 3,348 bits = 419 bytes

which is 105 SDRAM words, within the 128-word stride. The customer's
figure of 387 bytes per set corresponds to 172 words (one column added to
the seven rows) and is too small for a correct fit. The external figure of
the SDRAM budget is kept. With two reads outstanding, back-to-back reads of
105 words take 2 + 105 + 2 = 109 cycles (activate and tRCD, the column
reads, tRP), as 2 + 90 + 2 = 94 do for the 90-word set (section 3.2). The rates that
follow are given in the following table.

==========================================  =================  ========  ==================
Load on the SDRAM, 105-word sets            Set read interval  Sets/s    Group size at the
                                                                         SDRAM limit
==========================================  =================  ========  ==================
Set reads and refresh                       1.10 us            0.91 M    6.6 seeds
Set reads, refresh and the loader's share   1.20 us            0.83 M    7.2 seeds
==========================================  =================  ========  ==================

The interval is 1.09 us / 0.99 with refresh, and 1.10 us x 256 / 235 with
the loader's 21 cycles in every 256. At 0.5 M groups/s of 12 seeds the set
reads use 55 % of the SDRAM, and groups of 6 seeds that all miss the cache
no longer keep 6 M seeds/s. A fill then takes
8 + 1 + 8 + 8 = 25 products, so each fill unit needs nine multipliers to
keep three cycles per fill, and each fitter needs eight row cycles per set
(64 cycles for eight sets).

8. SDRAM
========

The SDRAM is an assumed 4M x 32 SDR part (4 banks, 4,096 rows, 256
columns) at 100 MHz with CAS latency 2. Its timing figures are listed in
the following table and are all assumed.

==========  =======  =======
Parameter   ns       cycles
==========  =======  =======
tRCD        20       2
tRP         20       2
tRAS        45       5
tRC         65       7
tWR         15       2
tRFC        70       7
tREFI       7,800    780 (twice the minimum rate)
==========  =======  =======

A set read is one activate, 90 back-to-back column reads, the CAS latency
and a precharge, about 98 cycles alone (90 reads and 8 cycles of
overhead). The cache keeps two reads outstanding, so the CAS latency of
one read overlaps the activate of the next and back-to-back reads take 94
cycles (section 3.2). Refresh at twice the minimum rate costs about 1 % of
the cycles and leaves 32 ms of slack, so an SDRAM-domain reset shorter
than 32 ms keeps the table. A longer reset marks the table lost and
raises the load-error status, and the scheduler then stops merging until
the next swap (section 13). After power-up and after every SDRAM-domain
reset the controller waits 20,000 cycles (200 us) and then precharges,
refreshes twice and writes the mode register, so no set word arrives for
about 200.3 us after the reset ends.

The controller decides each command one cycle before a fabric register of
its command stage takes it, and the I/O registers of the pins take it from
there one cycle later. The command stage adds one SDRAM cycle to every
command at the pins and to the arrival of each set word, and changes
neither the 94-cycle set read interval nor the loader's share.

A loader word is accepted in the cycle before its WRITE, so a burst writes
one word every cycle. The accept is formed in the same cycle from flags
held in registers: the controller's burst flags and the loader's flags for
the kind of its head item. The kind of every item (table word, address,
swap or clear, other command) is decoded in the quad-SPI domain before the
loader FIFO, which carries it in two bits beside the 33-bit item, and the
decode adds no cycle to the path from the FIFO to the SDRAM.

The loader is guaranteed 16 words in every 256 cycles on average
(6.25 M words/s, the full 25 MB/s of the quad-SPI port) even while the
reads saturate the SDRAM. Its credit is counted in words and capped at two
bursts (register specification, section 11), so a burst cut short at a row
end or at a sector's address leaves the rest of its credit to the next
one. The quad-SPI transfers of whole sectors deliver 6.16 M words/s, and
the share testbench measures 6.256 M words/s for the loader with set reads
saturating (``make bench-sdram`` on 307417b). The testbench fails below
6.16 M words/s.

9. Clocks
=========

The clocks are listed in the following table.

=========  ==========  ===================================================
Clock      Frequency   Source
=========  ==========  ===================================================
rx_a       120 MHz     port A forwarded clock, ECLKSYNCB, CLKDIVF by 2
rx_b       120 MHz     port B forwarded clock, ECLKSYNCB, CLKDIVF by 2
acc        75 MHz      core PLL
fit        100 MHz     core PLL
sdram      100 MHz     core PLL, with a shifted copy for the SDRAM clock pin
tx         120 MHz     transmit PLL at 240 MHz, ECLKSYNCB, CLKDIVF by 2
qspi       50 MHz      board controller, only during transfers
=========  ==========  ===================================================

Every crossing is asynchronous in the RTL, so any frequency can change.

10. Clock crossings
===================

nextpnr-ecp5 treats the clocks as unrelated and does not time the paths
between them. Each crossing is therefore made only through the cells of
rtl/common (dual-clock FIFO, two-flop synchronizer, toggle handshake) and
the reset synchronizer, and the routed arrival at every flop that captures
from another clock is bounded. The arrival is counted from the launching
clock edge, so it contains the clock-to-output time of the source flop. The
bound is half the shorter of the two periods, 4.17 ns between a 120 MHz
clock and any other and 5.00 ns otherwise. It keeps a Gray-coded pointer's
skew well below one launching period, and it leaves a held word at least
one and a half capture periods of settling before it is loaded.

The crossings are listed in the following table. The last column gives
what keeps a word from being caught half way.

=====================  ==========  ==========  =====================  ==========  ================================
Crossing               From        To          Cell                   Bound (ns)  Word held by
=====================  ==========  ==========  =====================  ==========  ================================
Port buffer A          rx_a        acc         dual-clock FIFO        4.17        Gray pointers
Port buffer B          rx_b        acc         dual-clock FIFO        4.17        Gray pointers
Lock status            rx_a, rx_b  acc, fit    two-flop synchronizer  4.17        single bit
Clock activity         rx_a, rx_b  fit         two-flop synchronizer  4.17        single bit
Lost clock             fit         rx_a, rx_b  reset synchronizer     reset       single bit
Fit FIFO               acc         fit         dual-clock FIFO        5.00        Gray pointers
Constant request       acc         fit         dual-clock FIFO        5.00        Gray pointers
Retire and delivery    fit         acc         two-flop sync (Gray)   5.00        Gray counts
Accumulator registers  fit         acc         toggle handshake       5.00        source until acknowledge
Swap toggle            sdram       fit         two-flop sync (word)   5.00        bank set before the toggle
Swap marker            fit         acc         two-flop sync (word)   5.00        bank set before the level
Bank reopen            fit         sdram       two-flop synchronizer  5.00        single toggle
Swap refusal           fit         sdram       two-flop synchronizer  5.00        single toggle
Table lost             sdram       acc         two-flop synchronizer  5.00        single bit
Port retrain           acc         rx_a, rx_b  reset synchronizer     reset       single bit
Set read request       fit         sdram       dual-clock FIFO        5.00        Gray pointers
Set read data          sdram       fit         dual-clock FIFO        5.00        Gray pointers
Bank state copy        acc         fit         toggle handshake       5.00        source until acknowledge
Held bank state        fit         acc         two-flop synchronizer  5.00        taken after the copy's flush
Decided event          fit         rx_a, rx_b  toggle handshake       4.17        source until acknowledge
Emitted status         fit         acc         toggle handshake       5.00        source until acknowledge
Records sent           tx          fit         toggle handshake       4.17        source until acknowledge
Loader FIFO            qspi        sdram       dual-clock FIFO        5.00        Gray pointers
Register command       qspi        fit         two-flop sync (word)   5.00        held until acknowledge
Register answer        fit         qspi        two-flop sync (word)   5.00        set a cycle before acknowledge
Fit reset state        fit         qspi        two-flop synchronizer  5.00        single bit
Loader attempt count   qspi        sdram       two-flop sync (Gray)   5.00        Gray count
SDRAM status           sdram       fit         two-flop synchronizer  5.00        single bits
SDRAM event counts     sdram       fit         two-flop sync (Gray)   5.00        Gray counts
Record FIFO            fit         tx          dual-clock FIFO        4.17        Gray pointers
=====================  ==========  ==========  =====================  ==========  ================================

Every FIFO has a flush handshake, so a reset on either side clears both
pointers, and neither side is ready until both have acknowledged.

10.1 Crossing check
-------------------

flow/check_crossings.py reads the routed report (nextpnr ``--report`` with
``--detailed-timing-report``) and the netlist that was routed. The netlist
is walked back from every data, enable and asynchronous reset pin of every
flip-flop through the combinational cells to the flops, memories and
inputs that drive it. A pin that reaches a flop or memory of another clock
is a crossing. The report names only one launching clock per net, so a
crossing is found in the netlist and timed from the report, and a crossing
of the report that the netlist does not explain fails. Each crossing must
fall into one of the classes of the following table and, except for the
resets, stay within its bound.

==========================  ===============================================================
Class                       Structure in the netlist
==========================  ===============================================================
synchronizer                capture flop fed straight from a flop of the launching clock,
                            with no enable, whose output goes only to data pins of flops
                            of its own clock
handshake data              capture flop fed straight from a source flop of the launching
                            clock, whose enable comes only from flops of its own clock, one
                            of them a synchronizer output from the launching clock, and
                            whose source is enabled only through a synchronizer output from
                            the capturing clock (the returning acknowledge)
memory read                 capture flop whose only sources in the launching clock are
                            FIFO memories written on that clock
reset synchronizer input    asynchronous reset pin of a reset synchronizer stage (no
                            enable, loaded with one or from the stage before it)
gearing reset               reset of an IDDRX2F, ODDRX2F or CLKDIVF from a flop of the
                            clock that also stops the edge clock (ECLKSYNCB STOP)
==========================  ===============================================================

Any other crossing fails, as does a crossing without a routed arrival, an
enable fed from another clock, and an asynchronous reset of domain D that
does not come from a reset synchronizer clocked by D. The check cannot tell
whether the word behind a group of synchronizers is Gray-coded or held,
nor which of the synchronizers in a handshake's enable carries the request.
The table above records both for each crossing. ``--self-test`` plants an
unsynchronized flag, a capture that loads without the synchronized request,
a source that does not hold, a crossing through logic, a foreign reset, a
missing arrival and an 8 ns delay, and fails unless each is caught.

10.2 Held words
---------------

The toggle handshake (rtl/common/toggle_handshake.v) loads ``held`` and
toggles ``request`` on the same source edge, and only while ``request``
equals ``acknowledge_seen``, the acknowledge after its two-flop
synchronizer and one more flop. The destination loads ``destination_data``
from ``held`` only in the cycle in which ``request_seen`` (the request
after its two-flop synchronizer and one more flop) differs from
``acknowledge``, and sets ``acknowledge`` on that same edge. ``held`` has
therefore been stable for at least two destination cycles when it is
loaded, and it cannot change until the acknowledge has crossed back, so
the capture never sees it move. A flush clears the request and the
acknowledge on both sides and loads nothing. The capture registers of the
following instances are of this kind. The flop counts are those of the
routed run g-router1-seed1 (netlist of 6c173a2), where synthesis named
some of them after the logic they feed.

=============================  ======  ======  =====  ==========================================
Instance                       From    To      Flops  Names in the routed netlist
=============================  ======  ======  =====  ==========================================
sent.report_crossing           tx      fit     41     framer.flush_start..., framer.seed_intact...,
                                                      port_b.closed_seen...
closed_crossing                fit     acc     34     scheduler.swap_accept...
config_copy.handshake          fit     acc     207    config_copy.handshake.destination_data...
port_a.closed_crossing         fit     rx_a    17     port_a.closed_crossing.destination_data...
port_b.closed_crossing         fit     rx_b    17     port_b.closed_crossing.destination_data...
banks.release_crossing         acc     fit     1      banks.release_crossing.destination_data
=============================  ======  ======  =====  ==========================================

The bank state copy from acc into fit (banks.scheduler_copy, 55 bits) is a
toggle handshake of the same kind and is not in that netlist. It replaced a
two-flop synchronizer word that was taken on two agreeing samples, which
could pass a torn word when the state changed on two successive acc cycles
and its bits arrived up to the bound apart. The copy now also carries the
release, so banks.release_crossing no longer exists.

The register command word of the quad-SPI port is loaded with its toggle
and held until the acknowledge returns, and the fit side takes it one cycle
after it sees the toggle, when every bit has passed its own synchronizer.
The register answer is moved one fit cycle before the acknowledge. The held
bank state changes during an acc reset only when a copy that was already
on its way lands, so the scheduler takes it back in every cycle after the
reset until the copy handshake has been flushed and three more cycles have
passed, and it runs only then.

11. Resets
==========

Each domain has its own reset, asserted asynchronously and released
synchronously. No crossing accepts a transfer while either of its sides is
in reset, work lost in a reset is reported and never silently dropped, and
an SDRAM-domain reset shorter than the refresh slack keeps the table. The
effect of a reset of one domain alone is given in the following table.

=======  =====================================================================
Domain   Effect of a reset of this domain alone
=======  =====================================================================
rx_a     Port A retrains. Port buffer A is flushed. Every open event of port A
         is reported incomplete for port A, busy A stays raised until relock,
         and port A resumes at a group header with group index 0. Port B runs
         on. A stopped port A clock raises this reset by itself (section 12).
rx_b     As rx_a, for port B.
acc      Both port buffers, the scheduler, the accumulators and the fit FIFO
         are flushed. Every open event on both ports is reported incomplete.
         The bank state is held in the fit domain and is kept, a swap whose
         old bank is still draining included. Once the handshake that copies
         it has been flushed, the scheduler takes back the active bank, the
         swap event, whether E has been dropped, whether the drain has ended,
         the newest event, the first event and which ports have started, so
         the old bank is released exactly once and a swap after the reset
         falls after every event already admitted. The framer's status word
         is sent to acc again after the reset. Groups admitted before the
         reset no longer hold the release back, because the reset ends every
         group that has not reached the fitters, and the fitters keep their
         sets in their own slots.
fit      The fit cluster, the constant cache and the register file return to
         their reset values. The host must rewrite the configuration. Reads
         from the quad-SPI port answer "not ready" and register writes are
         discarded during the reset, so no SWAP or CLEAR_LOAD_ERROR enters
         the loader FIFO then (register specification, section 6). The table
         in SDRAM is kept. The output framer, the write side of the record
         FIFO and the two clock monitors are reset only with the whole
         device, so every record already written leaves, the sequence number
         runs on and a stopped port clock stays detected. Every event with
         slots lost in the fit domain is reported incomplete (section 12).
         Set words of reads issued before the reset are dropped when they
         arrive (bank protocol specification, section 6).
sdram    The SDRAM is re-initialized. Reads in flight are repeated once by
         the cache (bank protocol specification, section 6). Loader words
         or a swap marker discarded by the reset, or an interrupted write,
         set the sticky load-error status, and swaps are refused until the
         host clears it and reloads the bank. The loader's open flag,
         standby bank and load error and the swap handshake are kept through
         the reset. The loader FIFO's write side runs on the quad-SPI clock,
         which stops between transfers, so its flush completes during the
         next transfer. The register file drops every swap still queued
         from its pending count, and keeps the count at zero for 8 fit
         cycles after the reset, so a swap whose marker the reset flushed
         while its command was still crossing is not left pending. A marker
         written after the reset waits for the loader FIFO's flush, at
         least 9 SCK edges (180 ns), so it is always counted.
tx       Only a loss of lock of the transmit PLL resets this domain alone.
         The tx clock stops on a whole cycle before the reset is asserted
         (pin specification, section 2.4). The transmitter restarts with
         idle words. The record FIFO is flushed. The sequence number of the
         last record sent and the event of the last status record sent for
         each port are reset only with the framer, so they are kept through
         the reset and hold while the tx clock is stopped. The framer
         continues the sequence from there and writes the status records
         lost in the flush again, marked incomplete (section 12.1). An event
         that was open is reported incomplete when the flush took any of its
         records, and the header of its open group is written again before
         the group's next seed when the flush took that header.
qspi     The front end is held in reset while CS_N is high. A reset clears
         only the bit counter and the command decoder. A command that was
         complete has already been handed over and is kept.
=======  =====================================================================

11.1 Reset nets between domains
-------------------------------

Every flop with an asynchronous reset takes it from the reset synchronizer
(rtl/clocking/reset_sync.v) of its own clock, whose chain is cleared at
once and released by two edges of that clock. A reset net of another
domain enters only at the asynchronous clear of such a chain. The reset
nets that cross into another domain in spread seed 4 of the ninth grade-7
run are listed in the following table. The crossing check requires this structure
for every asynchronous reset pin and does not bound these nets.

=======================================  ======  ======  =======  ===================================================
Net                                      From    To      Pins     Release
=======================================  ======  ======  =======  ===================================================
tx_reset request (transmit lock)         board   tx      2        tx_reset chain, released on tx
port_a.port_reset request (lost clock)   fit     rx_a    2        port_a.port_reset chain, released on rx_a
port_b.port_reset request (lost clock)   fit     rx_b    2        port_b.port_reset chain, released on rx_b
qspi.link_reset request (fit reset)      fit     qspi    2        qspi.link_reset chain, released on qspi SCK
loader_write_reset request (sdram)       sdram   qspi    2        table_store.loader_write_reset chain, released on
                                                                  qspi SCK
tx_gearing_reset                         board   tx      5        ODDRX2F and CLKDIVF, released while the edge clock
                                                                  is stopped
=======================================  ======  ======  =======  ===================================================

The retrain requests of the scheduler (section 13) are not in the table.
They are the acc-to-rx nets of that run, four pins a port. Each is an acc
flop that joins the port's reset request and enters only the asynchronous
clear of the port_reset chain, in the same way as the lost clock flag.

The transmit gearing is reset by transmit_clocks on the board clock. The
edge clock is stopped by ECLKSYNCB from a loss of lock until 24 board
cycles after the lock returns, and the gearing reset is released at cycle
16 of that count, eight cycles before the edge clock restarts, so the
divider and the five ODDRX2F cells start on the same first edge and no tx
edge meets the release.

12. Lost input
==============

A lost clock is detected in the fit domain from the port clock's activity
(section 12.2), and a lost frame from a CRC, sequence or framing error. The
port then reports every open or skipped event as incomplete for that port,
keeps busy raised, retrains without the host and resumes only at a group
header with group index 0, so an event that lost its first groups is never
reported complete. An event without seeds, sent as its end-of-event record
alone with group count 0, has no groups to lose, so that record closes its
event as complete also before the port resumes. The other port runs on, and for every event number seen
on either port the output carries one status record per port. Relock takes
well under 1 ms. Event numbers are compared with wrap-safe arithmetic: a is
later than b when (a - b) mod 2^16 lies in 1 ... 2^15 - 1.

A port is down while it is not locked and none of its records is left in
its port buffer or in flight, whatever its history. A group cut short when
the port lost lock does not count once its seeds have left the framer,
because the framer closes it only when the port is down. An unused port
that never locks is therefore down from power-up. The status of a port that
is down is closed as incomplete for every event that the other port closes.
A port is resynchronizing only while it is locked and waits for its first
accepted group 0 after power-up or after relock. Its status does not follow
the other port, so it can still resume at an event that the other port has
already passed.

12.1 Event status
-----------------

The output framer owns the status of both ports and keeps it through a
reset of any single domain. Upstream numbers the events of each port
consecutively, so a port's status normally advances one event number at a
time. A gap in a port's numbering is closed as the table below gives.
The first event F is the event of the first slot that the scheduler merges
on either port. It is also the first event to reach the framer, which sets
the last closed event of both ports to F - 1. Before F no decided event
exists, so each receiver accepts its first group 0 of any event. The slots
of events before F that a port brings after F has been fixed leave the
scheduler as end-of-event slots of closed events, which no later unit fits
or reports, until the port brings a slot of F or later or is down. Such a
port therefore starts at F, and those earlier events have no status record
on either port. The rules are given in the following table.

=======================  ==================================================
Case                     Status records written
=======================  ==================================================
End of event             One for the event. It is complete only when the
                         end-of-event slot says so, the groups arrived from
                         group 0 with consecutive indices, the seeds of
                         each group arrived in order up to its last seed,
                         and the groups received equal the group count.
Slot of a later event    The events between the last closed event and the
                         slot's event are closed first as incomplete, the
                         port's open event with the groups received so far.
Other port closes an     The events up to that event are closed as
event, this port down    incomplete.
Gap above 256 events     Not filled. It is taken as a jump of the upstream
                         numbering, and only the open event is closed.
Record FIFO flushed      The status records after the last one sent are
                         written again as incomplete, whatever their span,
                         and a jump among them is passed over. The open
                         event is reported incomplete when the flush took
                         any of its records.
=======================  ==================================================

A slot lost in any domain therefore ends in an incomplete status, whatever
the cause. A lost end-of-event slot is closed when the port's next slot
arrives, or along with the other port once this port is down. The limit of
256 is far above the events that can be lost in flight, because the busy
thresholds hold the backlog below 110 seeds, and a port that is down
follows the other port's status.

A jump above 256 events is never filled, in a rewrite either. The framer
keeps the start and end of each port's last jump and passes over it when it
writes the flushed status records again. A jump waits until every record
written before it has been sent, so a flush never holds a record of the
port from before its last jump, and the kept jump is enough. The wait lasts
at most as long as the record FIFO takes to drain, about 9 us for its 85
track records.

12.2 Lost clock
---------------

Each port has a clock monitor. In the port clock domain bit 2 of a
free-running three-bit counter changes every fourth port cycle, so each of
its levels lasts 33.3 ns, longer than three fit cycles, and a two-flop
synchronizer in the fit domain sees every change. The counter has its own
reset synchronizer, which the lost flag does not reach, so it runs as soon
as the clock returns. In the fit domain a count of quiet cycles restarts at
every change of the synchronized bit, and the clock counts as lost when the
count reaches LOST_CYCLES. The figures of the monitor are given in the
following table.

=========================================  ====================  ==========================
Quantity                                   Fit cycles            Time
=========================================  ====================  ==========================
Longest gap of a running 120 MHz clock     5                     43 ns
LOST_CYCLES                                256                   2.56 us
Lost flag after the last port clock edge   at most 264           2.64 us
Port reset release after the clock runs    3 plus 6 port cycles  under 100 ns
=========================================  ====================  ==========================

LOST_CYCLES is about 50 times the longest gap of a running clock, so drift
and jitter of the forwarded clock cannot trip it, and the detection uses
less than 0.3 % of the 1 ms relock limit. The rest of the relock is the
training from reset and the resume hold of section 12.3. In the link
testbench the port locks again 58 us after its clock returns, so a stop just
longer than the bound is over in about 61 us, far inside 1 ms.

A lost clock holds the port domain in reset. The flag clears the domain's
reset synchronizer asynchronously, which needs no clock, and the reset is
released two port cycles after the monitor has seen the clock run again.
The reset clears the lock at once, so busy is raised, the port buffer is
flushed (section 11), and the port goes down as soon as its records in
flight have drained. The framer then closes the port's events with the
other port's. When the clock returns the port retrains from reset. A clock
that stops for less than the bound is not detected, and the records that it
damages end in a lost frame. A stop that is detected is seen at most 2.64
us after the last edge. The records of that time end in a lost frame or in
the incomplete status of the port's open events, so the bound delays the
relock but never lets a damaged event pass as complete. The lost_clock case
of the top-level testbench stops the clock for 5 us inside a record.

12.3 Resuming after relock
--------------------------

The framer sends each port's receiver the last event whose status it has
decided for that port, which is the target of a pending fill, or else the
last status written. The decided event runs ahead of the records written,
so a fill in progress cannot let through an event whose incomplete status
is on its way. The receiver resumes at group 0 of an event later than both
the decided event and its own last closed event.

The framer can still close a relocked port's events with the other port's
until the lock has reached it, through the acc synchronizer (3 acc
cycles), the scheduler's down register (1 acc cycle), the fit synchronizer
(3 fit cycles) and the framer's registered plan (2 fit cycles). That is
about 103 ns, or 13 port cycles. After lock the receiver therefore accepts
no record for RESUME_HOLD = 32 port cycles, and then until two more decided
events have arrived. The second of them was sent after the first had
arrived, so after the hold, and it includes every status closed while the
port was down. A group 0 that arrives earlier is discarded, and its event
is reported incomplete when the port resumes. The hold of 267 ns and two
round trips of the decided event (under 70 ns each) end at most 0.4 us
after lock. An upstream that starts sending within 0.4 us of the relock
therefore loses at most its first event, which is reported incomplete.

13. Constant banks
==================

The table has two banks in SDRAM. The loader writes only the standby bank.
A swap request passes through the loader FIFO as a marker, behind every
table word written before it. When it reaches the scheduler, the swap event
E is fixed as the newest event number seen on either port plus one, and
every group of event E or later gets the new bank. The newest event is kept
with the bank state through an acc-domain reset. If no event has been
merged since power-up, or no table is valid after a table loss, the swap
applies at once to every group and the old bank is released at once. Both
ports keep busy raised until the first swap and from a table loss until the
next one.

A table loss (section 8) reaches the scheduler through a synchronizer. The
scheduler then marks the table invalid, stops merging, raises busy and ends
a drain in progress, which releases the old bank at once. Groups admitted
before the loss was seen can still be fitted from the lost bank, and their
events are not marked incomplete. A swap marker fixed while the loss is
seen is refused and the loader reopens on the same standby bank (Bank
Protocol, section 6).

E is dropped once the status records of E - 1 have been emitted for both
ports, and from then on every group gets the new bank. Dropping E keeps it
from ageing past the range of the wrap-safe comparison while the old bank's
last groups drain. The old bank becomes standby only when E has been
dropped and every group given the old bank has retired from the output
framer. The scheduler learns the framer's emitted status through a toggle
handshake that sends the last status of both ports again as soon as the
previous word has arrived. The copy in acc can only lag, which delays the
drop and never advances it. The condition "both ports have passed E - 1 in
the scheduler" is not enough, because a port that is resynchronizing would
let one event use two banks.

Every event keeps one bank on both ports, because no group of an event
before E reaches the scheduler after E has been dropped. The status of
E - 1 of a port is emitted in one of two ways, and each rules such a group
out:

* By the port's own slot (its end of event or a slot of a later event).
  Slots of one port pass the scheduler in order, so every slot of E - 1 and
  earlier had already passed it. A port that keeps its lock then sends
  consecutive events, and one that relocks resumes only after its decided
  event (section 12.3), which is at least E - 1.
* Along with the other port while the port is down. It then has nothing in
  its buffer or in flight, and when it relocks it resumes after its decided
  event, at E or later. This holds for a port that has never locked too,
  because a port that is not locked is down whatever its history.

The status of a resynchronizing port does not follow the other port, so E
stays until the port resumes. If it resumes at an event before E, that
event gets the old bank, which is the bank that the other port used for it.

A locked port whose buffer stays empty while E waits for its status of E -
1 is retrained after STALL_CYCLES = 16,384 acc cycles (218 us). This covers
an upstream that stops inside an event and keeps its lock, and a
resynchronizing port whose upstream sends no group 0 after its decided
event. The retrained port is down, so its status closes with the other
port's next event and E is dropped. While the other port sends nothing
either, E stays, which cannot age it. At one slot in 8 acc cycles the other
port passes at most 2,048 events in that time, so E stays well inside the
wrap-safe range. The comparison with E is made only while E is pending, and
it gives the right bank for every slot less than 2^15 events from E. A port
must therefore not fall 2^15 events behind the other while it keeps its
lock and sends nothing before a swap is requested, because a slot it then
brings within the first STALL_CYCLES of the swap would take the new bank.

The scheduler decides the release by ending the drain, and the release
reaches the cache through the copy of the bank state in the fit domain,
which is reset only with the whole device. The fit side owes a release from
the copy that shows a swap and sends it when a copy shows no drain. The
scheduler takes back this same copy after an acc-domain reset, and only
once the handshake that carries it has been flushed, so a release decided
within a few cycles of the reset is sent exactly once. It needs no ordering
behind the constant requests, because it leaves only after every group of
the old bank has retired from the framer, and so after every request of the
old bank has left the constant request FIFO. A release queued in that FIFO
would also be lost in a fit-domain reset. The cache then invalidates the
bank's lines and engine slots and reopens the bank to the loader by a
toggle handshake. Only then does the bank accept loader writes. Writes that
arrive earlier are refused and counted and set the sticky load error. A
status bit tells the host when the standby bank is writable. A swap has
completed when the status shows the new active bank, no swap pending and
the standby bank writable. The loader keeps the bank writable until the
swap request reaches the head of the loader FIFO, so the register file
shows the swap as pending from the request on.

The loader is the single place where each table word, swap request and
error clear is accepted or refused, in FIFO order. The error clear travels
through the loader FIFO too, because a direct clear lets a swap queued
before it pass with an incomplete bank. The protocol and its model checks
are given in the bank protocol specification.

14. Floorplan
=============

14.1 Banks and data flow
------------------------

The data flow follows the banks that the board fixes (pin specification,
section 1). The die is addressed as nextpnr's grid of 127 columns (x) and
96 rows (y), with y 0 at the top edge. The input ports enter on the left
edge (port A at y 20 to 44, port B at y 47 to 83), the SDRAM along the top
edge (x 4 to 119), the output link on the right edge (y 29 to 44) and the
quad-SPI port, reset and interrupt at the bottom left (x 4 to 18). The
transmit PLL is fixed at the upper right beside bank 2, and nextpnr places
the core PLL at the lower right (``X124/Y94``). These places are those of
the pack of 9dede46.

Seeds therefore travel from the port buffers on the left into the
accumulator engines, whose sites sit in the lower left, and up through the
fit FIFO into the fitters, whose sites take the upper two multiplier rows
and the right half of the third. The constant sets come down from the
SDRAM at the top, and the records leave on the right edge. Only the sites
of section 14.2 are fixed. The logic of each unit, and the port buffers,
scheduler, constant cache, framer and register file, are placed by
nextpnr.

14.2 Multiplier and block RAM sites
-----------------------------------

``flow/floorplan.py`` locks the multipliers and block RAMs of the
fitters, fill units, parameter calculators and accumulator engines to runs
of sites of their own, and leaves their logic free to gather round them.
Its default plan ("rows") is given in the following table. The multiplier
rows are at y 10, 34 and 58, the block RAM rows at y 22, 46, 70 and 82.
Each run of multipliers starts on a DSP block of four sites, because the
sites of a block share their clock enables.

========================  ===========  =================  ===========  =================
Unit                      Multipliers  Row, x             Block RAMs   Row, x
========================  ===========  =================  ===========  =================
Fitter 0                  13           10, 4 to 31        16           22, 4 to 37
Fitter 1                  13           10, 49 to 78       16           22, 49 to 84
Parameter calculator 0    4            10, 114 to 119     6            22, 105 to 116
Fitter 2                  13           34, 4 to 31        16           46, 4 to 37
Fill unit 0               8            34, 49 to 63       8            not locked
Fitter 3                  13           34, 87 to 114      16           46, 87 to 120
Accumulator engine 0      2            58, 4 to 5         4            70, 4 to 10
Accumulator engine 1      2            58, 13 to 14       4            70, 13 to 19
Accumulator engine 2      2            58, 22 to 23       4            70, 22 to 28
Accumulator engine 3      2            58, 31 to 32       4            70, 31 to 37
Fill unit 1               8            58, 49 to 63       8            not locked
Parameter calculator 1    4            58, 69 to 74       6            70, 58 to 71
Fitter 4                  13           58, 87 to 114      16           70, 87 to 120
Constant cache            0                               6            22, 87 to 98
Quad-SPI loader FIFO      0                               1            82, 4
========================  ===========  =================  ===========  =================

The two fill units, which every fitter feeds, sit in different rows so
that their wiring does not meet in one place. The constant cache's line
memory sits beside the bank state between fitter 1 and parameter
calculator 0, because the placer had split it between x 40 and x 96 with
the cache logic spread between (runs/pnr-grade8-closure, section 2). The
block RAMs of the port buffers (5 per port), the fit FIFO (3), the record
FIFO (1), the table store's response FIFO and the fill units are placed by
nextpnr.

The quad-SPI loader FIFO takes each table word on the SCK edge that
samples its last nibble, straight from the pads, so its block RAM is
locked in row 82, the row nearest bank 8, and every flip-flop on the
quad-SPI clock (333 in the netlist of b46b19e) is kept in a region of
x 2 to 30, y 66 to 94 beside the pads. Placed freely, the FIFO went to row
22 and the write path from the pads routed 10.35 to 10.51 ns, against a
budget of 5.3 ns (I/O timing specification, section 6.2).

The constant cache's logic (7,294 cells in the netlist of 65aae0d) is
kept in a region of x 60 to 105, y 2 to 45, round its line memory. Placed
freely, its slot buffer went to x 13 to 24 beside the fitters and its
resolver, queue and references to x 64 to 100, and the fit clock's worst
paths crossed that gap two or three times, which missed fit on all four
seeds of 65aae0d (run record "Grade 8, quad-SPI loader push from flops",
sections 2 and 3).

The block RAM and multiplier counts of the table are those of the netlist
of 9dede46, and the cache's of 08165e2.

The placement of the committed seed of the run that meets every clock
(961d80e, seed 1, run record "Grade 8, quad-SPI loader push from flops",
section 3, with its picture) shows this plan: the fitters in bands across
the upper half, the fill units and parameter calculators in the middle,
the accumulator engines along the bottom, the ports at the left edge and
the constant cache in the upper right round its line memory.

14.3 Grade 7
------------

The grade-7 image keeps the "rows" plan, in which grade 7 has been
closest to its clocks (run records "Grade 7, first round with the
pipelined RTL" and "Grade 7, second round"). ``flow/floorplan.py`` also
holds the plan "engines", which moves each accumulator engine's block
RAMs to row 82 and its multipliers to row 58, one band of about 31
columns per engine, and keeps each engine's logic in a region that grows
from the bottom row until it holds the engine's cells at 55 % fill. The
engines' cells then stay within their bands, where in "rows" they spread
over most of the die's width. The plan "regions" adds regions round the
fitters, fill units and input ports, sized the same way at 45 % fill, but
nextpnr's static placer solves without regions, and its strict legaliser
did not finish with them (run record "Grade 7, logic regions for the
large units"). A fitter's cells gather round its sites without a region,
80 % of them within about 30 columns, so the fitters' regions remain
open. The placement of rows seed 1 of the second grade-7 round is shown
in that run record's picture.

The plan "spread" has the engines' sites of "engines" without any logic
region but the quad-SPI front end's and a wider constant cache region
(x 48 to 117, y 2 to 52). With the engines' sites spread, the placement's
wirelength fell from 834,000 to 895,000 to 787,000 to 809,000 on the same
netlist, and the acc clock met with about 2 ns of slack on every routed
seed. Without any cache region the fit clock missed inside the cache on
every routed seed, and with the old region the legaliser did not finish
on two seeds of four, because it searches for each cell round the place
the solver gave it and the solver ignores regions (run records "Grade 7,
sixth round: the extraction's empty flag and the spread plan" and
"Grade 7, seventh and eighth rounds: the cache, loader and receiver paths
on the spread sites").
