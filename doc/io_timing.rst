.. ===========================================================================
.. io_timing.rst  Timing budgets of the external interfaces
.. ===========================================================================

=====================================
Extension-and-Refit Stage: I/O Timing
=====================================

1. Design
=========

The stage has four external interfaces. The SDRAM runs on the core PLL,
and its pin clock is a phase-shifted copy of the controller clock. The two
input ports and the output link are source synchronous, each with a
forwarded clock on an edge clock. The quad-SPI port runs on the host's SCK,
which enters through a general-purpose pin and the fabric. The interfaces
are listed in the following table, and their pins, banks and clocks are
given in the pin specification, sections 2 and 3.

============  ========  =====================================  ===================================
Interface     Rate      Timing reference                       Capture
============  ========  =====================================  ===================================
SDRAM         100 MHz   core PLL CLKOS2, pin clock CLKOS3      read data three edges after READ
Input ports   480 Mb/s  forwarded 240 MHz clock, ECLKSYNCB     DELAYF and IDDRX2F, trained per lane
Output link   480 Mb/s  transmit PLL, ECLKSYNCB of bank 2      at the receiving board
Quad-SPI      50 MHz    host SCK through the fabric            rising SCK, read data one edge ahead
============  ========  =====================================  ===================================

Every figure in the budgets is marked as one of three kinds. An assumed
figure is device or board data that the project does not have. No data
sheet of the FPGA, the SDRAM, the host controller or the board is on hand,
so each assumed figure must be replaced by the data sheet value before
sign-off. A derived figure is arithmetic of this document. A routed figure
is read from the nextpnr report of the run of 961d80e that meets every
clock (section 7), named by its report line, and where the pin harness of section 3.1
gives it as well, that figure is quoted with its run.

2. Sources of the figures
=========================

2.1 The routed report
---------------------

nextpnr 0.11.1 times the register-to-register paths of each clock, which
include the paths into and out of the I/O registers and gearing cells on
their fabric side. A path between a pad and a fabric register is listed
as an ``<async>`` path with its maximum delay only. That delay is the
clock-to-output time and the routing, without the input or output buffer
and without a constraint. The insertion delays of the clock networks are
not in the report, and a clock net whose only load is a pad is neither
timed nor listed. These properties were read from the report and log of a
small design with pad registers on the same device and package. Which
figures of the budgets the report gives is listed in the following table.

=================================================  ====================  ===========
Figure                                             Interfaces            In report
=================================================  ====================  ===========
register-to-register paths of each clock           all                   yes
pad to fabric register, maximum                    quad-SPI              yes
fabric register to pad, maximum                    SDRAM, quad-SPI       yes
minimum delay of any pad path                      SDRAM, quad-SPI       no
pad to I/O register, I/O register to pad           SDRAM, quad-SPI       no
input and output buffers                           all                   no
insertion delay of a global or edge clock          all                   no
DELAYF to IDDRX2F against the edge clock           input ports           no
ODDRX2F to pad                                     output link           no
=================================================  ====================  ===========

2.2 Assumed FPGA figures
------------------------

The budgets use the FPGA figures of the following table for speed grade 8.
They are assumed, and the data sheet figures must replace them. Ranges run
from the fast to the slow corner.

=========  ========================================================  ============
Symbol     Figure                                                    ns
=========  ========================================================  ============
t_IBUF     LVCMOS33 input buffer, ball to fabric                     0.5 to 1.2
t_OBUF     LVCMOS33 output buffer, 8 mA, fast slew, to the ball      1.5 to 3.0
t_IOCO     I/O register clock to output buffer                       0.3 to 0.6
t_SU       register setup                                            0.2
t_H        register hold                                             0.3
t_GSKEW    skew of a global clock between any two loads              0.3
t_SCK      qspi_sck ball to the loads of its global network          2.0 to 5.0
t_CS       qspi_cs_n ball to the reset pins of the front end         1.5 to 6.0
b          board trace of one signal                                 0.1 to 0.4
=========  ========================================================  ============

3. SDRAM interface
==================

3.1 Clocking and registers
--------------------------

Every command, address and write data output leaves an I/O register
clocked by CLKOS2 (``sdram_core_clock``), and read data is taken by the
input register of each DQ pad on the same clock. The pin clock
``sdram_clock`` leaves an ODDRX1F in the I/O cell of ball C11 with D0 = 1
and D1 = 0, clocked by CLKOS3 (``sdram_pin_clock``) on a global network.
CLKOS3 lags CLKOS2 by φ = 270 degrees, which is 7.5 ns (pin specification,
section 2.2), so the pin clock takes the same kind of network, register and
output buffer as the commands, shifted by φ. The device therefore takes each
command 7.5 ns after it leaves and 2.5 ns before the next one. Read data is
taken on the third edge after the edge that sends the READ, at CAS latency
2 (register specification, section 11, which also gives the device's
assumed tAC and tOH).

The registers were found in the I/O cells of the two runs of the following
table. ``tb/sdram/io_registers.py`` lists the mode and registers of every
I/O logic cell from inside nextpnr, and ``tb/sdram/check_io_registers.py``
compares the list with the pads and checks that nextpnr promotes
``sdram_pin_clock`` to a global network.

============  =======  ===================================================
Run           Commit   What was run
============  =======  ===================================================
whole design  146ef62  ``make pack`` netlist, nextpnr 0.11.1 to placement
pin harness   146ef62  ``tb/sdram/par.sh``, seed 1, placed and routed
============  =======  ===================================================

Both runs placed the pads as given in the following table. Every cell is
an SIOLOGIC, in bank 0 or 1 for the SDRAM and in bank 8 for the quad-SPI
port.

====================  =====  =============  ===================================
Pads                  Count  Mode           Registers
====================  =====  =============  ===================================
sdram_clock (C11)     1      IDDRX1_ODDRX1  ODDRX1F on ``sdram_pin_clock``
command and address   19     IREG_OREG      output register
sdram_dq              32     IREG_OREG      output and input register
sdram_dqm             4      none           tied low
qspi_io               4      IREG_OREG      output register
====================  =====  =============  ===================================

Note that the utilization table of ``make pack`` counts one SIOLOGIC per
pad, whatever registers it holds, so only the listing shows whether the
capture registers are packed. They already were in aa70153, before the pin
clock change.

3.2 Terms
---------

Times are counted from a rising edge n of CLKOS2 at the PLL. The budget
uses the following terms.

* Δ is the delay of the pin clock from the PLL to the device pin, less the
  delay of a command from CLKOS2 at the PLL to the device pin. It is taken
  per command, address and data pin.
* K = t_IOCO + t_OBUF + 2b + t_IBUF is the rest of the read round trip,
  2.5 ns at least and 5.6 ns at most (derived from section 2.2).

The input register takes the output of the pad's buffer directly, so no
fabric route enters the read path. Because the pin clock and the commands
leave alike, Δ is made of the mismatches of the following table.

==================================================  =====  ========
Item                                                ns     Kind
==================================================  =====  ========
CLKOS3 against CLKOS2 at the I/O cells (t_GSKEW)    ±0.3   assumed
ODDRX1F against an output register, with buffers    ±0.1   assumed
board trace of the clock against a command          ±0.1   assumed
Δ                                                   ±0.5   derived
==================================================  =====  ========

The device figures that are not in the register specification are given
in the following table.

========  ============================================  =====  ========
Symbol    Figure                                        ns     Kind
========  ============================================  =====  ========
tIS       command, address and data input setup         1.5    assumed
tIH       command, address and data input hold          0.8    assumed
========  ============================================  =====  ========

3.3 Commands, address and write data
------------------------------------

A command launched on edge n reaches the device pin and is sampled by the
pin clock edge φ + Δ later. The next command follows one period after the
first. The arithmetic is given in the following table, with T = 10 ns.

================  ==============================  ===========  ===========  ========
Check             Expression                      Margin (ns)  Δ = ±0.5 ns  Kind
================  ==============================  ===========  ===========  ========
setup at device   φ + Δmin - tIS                  6.0 + Δmin   5.5          derived
hold at device    T - φ - Δmax - tIH              1.7 - Δmax   1.2          derived
================  ==============================  ===========  ===========  ========

Write data follows the same arithmetic, since it leaves I/O registers on
the same clock. DQM is held low, so the byte masks carry no timing.

3.4 Read capture
----------------

The device drives a word from tAC after the pin clock edge that ends the
CAS latency until tOH after the next edge. The word reaches the input
register after K, and the register takes it on edge n + 3. The arithmetic
is given in the following table.

=====================  ===========================================  ===============  ===========  ========
Quantity               Expression                                   Value (ns)       Δ = ±0.5 ns  Kind
=====================  ===========================================  ===============  ===========  ========
data valid from        φ + T + tAC + Δ + K                          22.9 + Δ + K                  derived
data valid until       φ + 2T + tOH + Δ + K                         30.2 + Δ + K                  derived
capture edge           3T                                           30.0                          derived
setup at capture       3T - t_SU - t_GSKEW - (valid from)max        1.0 - Δmax       0.5          derived
hold at capture        (valid until)min - 3T - t_H - t_GSKEW        2.1 + Δmin       1.6          derived
=====================  ===========================================  ===============  ===========  ========

3.5 Window for the pin clock
----------------------------

Sections 3.3 and 3.4 together hold at 270 degrees when Δ lies between
-2.1 ns and 1.0 ns, and the read capture sets both ends. The structure of
section 3.1 keeps Δ within ±0.5 ns, so every SDRAM margin is positive at
the assumed figures, and the smallest is the read setup of 0.5 ns.

The phase moves the whole read window in steps of 7.5 degrees (208 ps).
Read setup and hold would balance at 250 degrees (φ = 6.95 ns), with
about 1.0 ns each. The board model of the SDRAM testbench gives the pin
clock, the commands and the written data one output delay and the read
data one input delay, so Δ = 0 (and t_SU, t_H and t_GSKEW are 0). Its main
test is run with K = 0, 2.5 and 5.6 ns, and all three pass at 270 degrees
on a2c7dcd. With K = 10 ns, outside the window, the set reads fail. The
top-level testbench models no board delay, and with K = 0 section 3.4
holds a capture edge only from 263 degrees up, which is 270 degrees in the
PLL's steps. The main SDRAM test on 9dede46 with the pin clock 7.29 ns
late (262.5 degrees) read unknown words and failed two checks. The phase
therefore stays at 270 degrees until the top-level testbench has the
board delay as well.

3.6 Data bus turnaround
-----------------------

The DQ drivers are enabled by one fabric register (``sdram_dq_enable``), a
cycle before the first write of a burst and a cycle after the last. Its
path to the 32 pads is the ``posedge sdram_core_clock -> <async>`` path of
the report and must stay below T - t_OBUF,max = 7.0 ns (derived). The pin
harness of section 3.1 routes it in 4.70 ns (routed, seed 1), from the
register through the buffer's enable inverter to ``sdram_dq[29]``, and the
run of 961d80e in 4.73 ns on seed 1 and 4.53 to 5.27 ns on seeds 1 to 4
(section 7). Because
a row is closed between a read and a write, the enable turns on four
edges after the last READ. At the FPGA balls that is 40 - 30.2 - Δmax -
2bmax = 9.0 - Δmax ns after the device has stopped driving, taking the
enable and command paths as equal (derived).

4. Input ports
==============

4.1 Clocking and gearing
------------------------

Each port's forwarded clock enters a PCLK pin and drives the bank's edge
clock through ECLKSYNCB at 240 MHz, and CLKDIVF divides it by 2 onto a
global network as the 120 MHz port clock. Port B reaches its ECLKSYNCB
through the left ECLKBRIDGECS (pin specification, section 2.3). Every
lane passes a DELAYF of 128 taps and an IDDRX2F, which samples on both
edge clock edges and hands four bits (Q0 earliest) to the fabric on the
port clock. The slip and word alignment are made in the fabric, so the
ALIGNWD input and the gearing resets are tied low.

The figures of the lane are given in the following table. The unit
interval (UI) is 2.083 ns.

==============================================  ==========  ========
Figure                                          Value       Kind
==============================================  ==========  ========
DELAYF tap                                      25 ps       assumed
tap range, 127 steps                            3.18 ns     derived
IDDRX2F sampling window (setup plus hold)       120 ps      assumed
smallest eye accepted, 16 taps                  400 ps      derived
half eye used for an eye cut off by the range   950 ps      derived
==============================================  ==========  ========

The tap and window are those of the testbench's DELAYF and IDDRX2F models.

4.2 What the training absorbs
-----------------------------

The training sweeps each lane over the whole tap range against the idle
pattern (interface specification, section 1.2), centres the tap in the
longest passing run, and then aligns the lanes by bit slip and word
delay. Any static offset between the forwarded clock and a lane is
absorbed, because the tap range exceeds one UI. The lanes are aligned to
the latest lane, and each other lane must sit less than 8 bit positions
ahead of it after its tap. The taps differ between lanes by at most 3.18 ns, so the
lanes may arrive at the balls up to 7 UI - 3.18 ns = 11.4 ns apart
(derived). The top-level testbench runs lanes up to 8.3 ns apart.

The clock insertion of ECLKSYNCB, the bridge of port B, the package and
the board enter only as such static offsets. What the training cannot
absorb is the part that moves after it, which must fit in the eye as given
in the following table.

=====================================================  =========  ========
Item                                                   ps         Kind
=====================================================  =========  ========
unit interval                                          2,083.3    derived
jitter and inter-symbol closure at the balls           350.0      assumed
IDDRX2F sampling window                                120.0      assumed
eye at the sampler                                     1,613.3    derived
half eye                                               806.7      derived
tap quantization, half a tap                           12.5       derived
drift of taps and clock path after training            100.0      assumed
margin each side of the centred sample                 694.2      derived
offset of a cut-off eye's sample (950 - 806.7)         143.3      derived
margin toward the far edge of a cut-off eye            550.8      derived
=====================================================  =========  ========

A lane is not retrained while it runs, so the drift after training must
stay within the margin until the next loss of lock.

4.3 What the report gives
-------------------------

nextpnr does not time the path from DELAYF through IDDRX2F against the
edge clock. The derived 240 MHz constraints of the edge clocks appear in
the log but reach no timed path, so the sampling margin of section 4.2
rests on the training alone. The report times the port clocks (rx_a and
rx_b), which includes the IDDRX2F outputs into their capture registers.
In the run of 961d80e rx_a reached 127.86 to 140.02 MHz and rx_b 121.62
to 137.63 MHz against 120 MHz (seeds 1 to 4, section 7).

5. Output link
==============

5.1 Clocking
------------

The transmit PLL's 240 MHz output drives the bank 2 edge clock through
ECLKSYNCB, and CLKDIVF divides it onto a global network as the 120 MHz tx
clock. Four data lanes and the forwarded clock leave ODDRX2F cells on that
edge clock. The clock lane sends 1, 0, 1, 0, so its edges fall on the bit
boundaries and the clock is edge aligned with the data. The start-up
sequence releases the divider and the ODDRX2F cells while the edge clock is
stopped (pin specification, section 2.3), so all five lanes start on one
edge.

5.2 Skew between pairs
----------------------

The skew of a data lane against the forwarded clock is given in the
following table. All items vary between pairs and are counted as bounds.

=========================================================  =========  ========
Item                                                       ps         Kind
=========================================================  =========  ========
edge clock skew across the five I/O cells of bank 2        ±50        assumed
LVDS output buffer mismatch                                ±50        assumed
package trace mismatch between the five pairs              ±50        assumed
lane to clock at the balls                                 ±150       derived
board trace mismatch between pairs                         ±100       assumed
lane to clock at the receiving board                       ±250       derived
jitter of data against the forwarded clock                 100        assumed
eye at the receiving board (2,083 - 2 x 250 - 100)         1,483      derived
=========================================================  =========  ========

5.3 Receiving board
-------------------

The receiving board must tolerate what is listed in the following table.

===================================================  ===================================
Condition                                            Requirement
===================================================  ===================================
clock edge aligned with data                         sample about half a UI (1.04 ns)
                                                     after each clock edge, or train
                                                     each lane as section 4.2 does
lane to clock offset                                 ±250 ps plus its own skew
eye at its pins                                      1,483 ps for its sampling window
                                                     and its drift
word boundary                                        found from the idle pattern
                                                     (interface specification,
                                                     section 3.1)
forwarded clock stopped at start-up or relock        up to 16 board clock cycles
                                                     (640 ns), then idle words
===================================================  ===================================

The report times the tx clock into the ODDRX2F data inputs (routed, 131.04
to 158.81 MHz against 120 MHz in the run of 961d80e, section 7). Nothing
after the ODDRX2F cells is timed.

6. Quad-SPI port
================

6.1 Clocking
------------

``qspi_sck`` enters on ball T2, which is not clock capable, and reaches a
global network through the fabric, so its insertion delay t_SCK sits in
every budget of the port. The front end samples IO on the rising edge and
drives read data from I/O registers on the rising edge as well, one
nibble ahead (register specification, section 2.1). A table word is pushed on the rising edge that samples its last
nibble, through logic from the pad to the loader FIFO. CS_N high holds the
front end in reset asynchronously and switches the IO drivers off. The
host figures of the register specification, section 2.1 are used with the
assumed host figures of the following table.

==========  ==================================================  =====  ========
Symbol      Figure                                              ns     Kind
==========  ==================================================  =====  ========
H           SCK half period at 50 MHz, 45 to 55 % duty          9.0    assumed
t_HV        host IO valid after its falling SCK edge            4.0    assumed
t_HO        host IO held after its falling SCK edge             1.0    assumed
t_HSU       host input setup                                    2.0    assumed
t_HH        host input hold                                     1.0    assumed
t_OE        IO enable register, reset to the pads               1.6    assumed
==========  ==================================================  =====  ========

6.2 Commands, addresses and write data
--------------------------------------

The host launches IO on a falling edge and the front end takes it on the
next rising edge, H later. r_q is the routing and logic from an IO pad to
a register or to the loader FIFO, the ``<async> -> posedge qspi_sck`` path
of the report (routed, section 7). The arithmetic is given in the
following table.

========================  =============================================  ==================  ========
Check                     Expression                                     Margin (ns)         Kind
========================  =============================================  ==================  ========
setup at the front end    H - t_HV - bmax + bmin + t_SCK,min             5.3 - r_q,max       derived
                          - t_IBUF,max - r_q,max - t_SU
hold at the front end     H + t_HO + bmin - bmax - t_SCK,max             4.9 + r_q,min       derived
                          + t_IBUF,min + r_q,min - t_H
========================  =============================================  ==================  ========

The pin harness of section 3.1 routes r_q,max = 8.48 ns (routed, seed 1),
and the release run of fe7f788, which placed the front end at y 17 to 23,
far from the pads at y 95, routed 10.35 to 10.51 ns, so writes at 50 MHz
need the front end beside bank 8 (specification, section 14.2). The push
into the loader FIFO and the attempt and drop counts are taken from flops
alone, so the last nibble passes through one LUT, the multiplexer in
front of the FIFO's data input, or into the front end's own shift,
command and address registers. The run of 961d80e routes r_q,max = 2.79
ns on its committed seed 1 and 2.58 to 3.41 ns over the four seeds of it
and of 65aae0d, which leaves at least 1.8 ns of setup. With the push and
the counts decoded from the last nibble (6b733e4) the path ran through
four LUT levels and routed 4.77 to 6.48 ns.

6.3 Read data
-------------

Read data leaves an output register in the I/O cell of each IO pad
(section 3.1 lists them) on the rising SCK edge at which the host takes
the nibble before. The path runs from the host's rising edge over the
board to ball T2, through t_SCK, t_IOCO and t_OBUF, and back over the
board. At the host's pins the data is valid 0.4 + 5.0 + 0.6 + 3.0 + 0.4 =
9.4 ns after the host's rising edge at most, and it changes no earlier
than 0.1 + 2.0 + 0.3 + 1.5 + 0.1 = 4.0 ns after it (derived). The host
samples it one SCK period T later, so the duty cycle does not enter. The
arithmetic is given in the following table, with T = 20 ns.

==================  ========================  ===========  ========
Check               Expression                Margin (ns)  Kind
==================  ========================  ===========  ========
setup at the host   T - 9.4 - t_HSU           8.6          derived
hold at the host    4.0 - t_HH                3.0          derived
==================  ========================  ===========  ========

Launched on the falling edge, the same path left -1.8 ns of setup at
50 MHz, because it does not fit in half a period. A host that samples read
data half a cycle late now takes the next nibble and is not supported. At
the assumed figures a host that samples on the rising edge can read at up
to 1 / (9.4 + 2.0 ns) = 87 MHz (derived). Writes are not affected.

The board model of the control testbench delays read data by 4.0 ns and,
in a second build, by 9.4 ns, and counts every nibble that changes within
t_HSU before or t_HH after a rising edge at the host. Both builds pass on
7aacc05. The falling-edge launch of aa70153 fails the same check at
9.4 ns.

6.4 Select and turnaround
-------------------------

CS_N acts on the front end through t_CS. The report gives at most the
maximum of its routing, and the second check below needs its minimum, so
t_CS is assumed throughout. The checks are given in the following table.

==========================================  ==================================================  ===========  ========
Check                                       Expression                                          Margin (ns)  Kind
==========================================  ==================================================  ===========  ========
reset released before the first rising SCK  10 + t_SCK,min - t_CS,max - (bmax - bmin) - t_SU    5.5          derived
last rising SCK before the reset arrives    5 + t_CS,min - t_SCK,max - (bmax - bmin) - t_H      0.9          derived
IO drivers off before the next transfer     20 - (2 bmax + t_CS,max + t_OE + t_OBUF,max)        8.6          derived
==========================================  ==================================================  ===========  ========

The first two use the host's 10 ns and 5 ns of the register
specification, section 2.1, and the third its 20 ns of CS_N high. The
second check guards the table word pushed on the last edge, whose write
enable is cleared by the reset. The front end drives IO from the rising
edge of the eighth dummy cycle, eight SCK periods (160 ns) after the
rising edge that takes the last address nibble, and the host must have
released IO by then. The dummy cycles also cover the answer from the fit
domain (register specification, section 2.2).

7. Results
==========

The margins at the assumed figures are given in the following table.
Every routed term is taken from the report line named in its section on
the committed seed 1 of the run of 961d80e that meets every clock (run
record "Grade 8, quad-SPI loader push from flops", section 3), which gave
r_oe = 4.73 ns and r_q,max = 2.79 ns. Over its four seeds r_oe is 4.53 to
5.27 ns and r_q,max 2.79 to 3.41 ns.

============  ============================  ========================  ==========================================
Interface     Check                         Margin (ns)               Status
============  ============================  ========================  ==========================================
SDRAM         command setup and hold        5.5, 1.2                  met at the assumed figures
SDRAM         read setup and hold           0.5, 1.6                  met at the assumed figures
SDRAM         enable to pads                7.0 - r_oe                2.3, met on seed 1, at least 1.7 on each seed
Input ports   sample each side              0.69 (0.55 cut off eye)   rests on training, not timed
Output link   eye at the receiving board    1.483 ns wide             receiving board to meet 5.3
Quad-SPI      capture setup and hold        5.3 - r_q,max, 4.9        2.5, met on seed 1, at least 1.8 on each seed
Quad-SPI      read, rising-edge sampling    8.6, 3.0                  met at the assumed figures
Quad-SPI      CS_N recovery and removal     5.5, 0.9                  assumed delays only
Quad-SPI      drivers off after CS_N        8.6                       assumed delays only
============  ============================  ========================  ==========================================

The routed figures are listed in the following table, each with the
report line that gives it. The SDRAM pin
clock and the read data of both interfaces pass only through I/O
registers, whose pad paths are not in the report, so they add no routed
term.

==========================================  ===========================================  =========
Term                                        Report line                                  Section
==========================================  ===========================================  =========
r_oe                                        ``posedge sdram_core_clock -> <async>``      3.6
r_q,max                                     ``<async> -> posedge qspi_sck``              6.2
sdram, rx_a, rx_b, tx and qspi frequencies  maximum frequency of each clock              3, 4, 5, 6
==========================================  ===========================================  =========
