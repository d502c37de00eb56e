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

The budgets are those of speed grade 7. Every figure in them is marked as
one of four kinds. A database figure is a cell delay of the Trellis timing
database that nextpnr 0.11.1 uses for speed grade 7 (``speed_7``). It
holds one figure per delay, which the budgets take as the slow corner. An
assumed figure is device or board data that the project does not have,
the fast-corner minimum of every database delay included. No data sheet
of the FPGA, the SDRAM, the host controller or the board is on hand, so
each database and assumed figure must be replaced by the data sheet value
before sign-off. A derived figure is arithmetic of this document. A routed
figure is read from the nextpnr report of a full-design route on grade 7,
named by its report line, run, seed and commit (section 7). Route D of
section 7 is the committed seed of RTL that meets every clock, and the
other three routes quoted come from earlier RTL.
A term that the report does not give keeps its database or assumed
figure, marked as such.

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

2.2 FPGA figures
----------------

The budgets use the FPGA figures of the following table. Ranges run from
the fast to the slow corner. The slow end of a database figure is the
largest of its entries, and its fast end is assumed at the figure assumed
for grade 8. The database gives no drive strength or slew rate for
LVCMOS33, and its global networks have no delay. t_SCK and t_CS cross
the fabric and are not cell delays, so their slow ends are the grade-8
assumptions raised by 14 %, the ratio of the interconnect delays of the
two grades in the database.

=========  ========================================================  ============  ==================
Symbol     Figure                                                    ns            Kind
=========  ========================================================  ============  ==================
t_IBUF     LVCMOS33 input buffer, ball to the I/O cell               0.5 to 1.06   assumed, database
t_OBUF     LVCMOS33 output buffer, I/O cell to the ball              1.5 to 2.43   assumed, database
t_OEN      LVCMOS33 buffer enable, I/O cell to the ball              2.78          database
t_IOCO     output register (OREG) clock to output buffer             0.3 to 1.11   assumed, database
t_DDRCO    ODDRX1F clock to output buffer                            0.86 to 0.87  database
t_ISU      input register (IREG) setup                               0.38          database
t_IH       input register (IREG) hold                                0.29          database
t_SU       fabric register setup                                     0.2           assumed
t_H        fabric register hold                                      0.3           assumed
t_GSKEW    skew of a global clock between any two loads              0.3           assumed
t_SCK      qspi_sck ball to the loads of its global network          2.0 to 5.7    assumed
t_CS       qspi_cs_n ball to the reset pins of the front end         1.5 to 6.8    assumed
b          board trace of one signal                                 0.1 to 0.4    assumed
=========  ========================================================  ============  ==================

For comparison, the grade-8 database gives t_IBUF 0.97, t_OBUF 2.19,
t_IOCO 1.02, t_DDRCO 0.74, t_ISU 0.32 and t_IH 0.26 ns.

3. SDRAM interface
==================

3.1 Clocking and registers
--------------------------

Every command, address and write data output leaves an I/O register
clocked by CLKOS2 (``sdram_core_clock``), and read data is taken by the
input register of each DQ pad on the same clock. The pin clock
``sdram_clock`` leaves an ODDRX1F in the I/O cell of ball C11 with D0 = 1
and D1 = 0, clocked by CLKOS3 (``sdram_pin_clock``) on a global network.
CLKOS3 lags CLKOS2 by φ = 255 degrees, which is 7.08 ns (pin specification,
section 2.2), so the pin clock takes the same kind of network, register and
output buffer as the commands, shifted by φ. The device therefore takes each
command 7.08 ns after it leaves and 2.92 ns before the next one. Read data is
taken on the third edge after the edge that sends the READ, at CAS latency
2 (register specification, section 11, which also gives the device's
assumed tAC and tOH).

The registers were found in the I/O cells of the runs of the following
table. ``tb/sdram/io_registers.py`` lists the mode and registers of every
I/O logic cell from inside nextpnr, and ``tb/sdram/check_io_registers.py``
compares the list with the pads and checks that nextpnr promotes
``sdram_pin_clock`` to a global network. ``tb/sdram/clock_insertion.py``
lists the routed delay of each SDRAM and quad-SPI clock to its loads.

============  =======  =====  ===================================================
Run           Commit   Grade  What was run
============  =======  =====  ===================================================
whole design  146ef62  8      ``make pack`` netlist, nextpnr 0.11.1 to placement
pin harness   146ef62  8      ``tb/sdram/par.sh``, seed 1, placed and routed
pin harness   64f2b35  7      ``tb/sdram/par.sh``, seed 1, placed and routed
whole design  110fa1f  7      ``flow/pnr.sh``, plan rows, seeds 4 and 1, routed
whole design  d527f24  7      ``flow/pnr.sh``, plan rows, seed 1, routed
whole design  7cc9409  7      ``flow/pnr.sh``, plan rows, seed 1, routed
============  =======  =====  ===================================================

The four grade-7 routes place the pads as given in the following table.
Every I/O logic cell is an SIOLOGIC, in bank 0 or 1 for the SDRAM and in
bank 8 for the quad-SPI port. The modes were listed in the first three
runs. The grade-7 routes hold the same I/O logic cells on the same sites,
and their reports time the fabric inputs of the output registers and the
outputs of the input registers (section 7).

========================  =====  =============  ===================================
Pads                      Count  Mode           Registers
========================  =====  =============  ===================================
sdram_clock (C11)         1      IDDRX1_ODDRX1  ODDRX1F on ``sdram_pin_clock``
command and address       17     IREG_OREG      output register
sdram_ba                  2      none           constant low in the netlist
sdram_dq                  32     IREG_OREG      output and input register
sdram_dqm                 4      none           tied low
qspi_io                   4      IREG_OREG      output register
========================  =====  =============  ===================================

The first three runs listed 19 command and address pads with an output
register, the bank select pads included. In the netlists of 110fa1f,
d527f24 and 7cc9409 both ``sdram_ba`` pads are driven by a constant 0, because
synthesis finds the bank bits of the command address constant, so they
have no I/O register and carry no timing, like DQM.

Note that the utilization table of ``make pack`` counts one SIOLOGIC per
pad, whatever registers it holds, so only the listing shows whether the
capture registers are packed. They already were in aa70153, before the pin
clock change.

In the grade-7 harness run both SDRAM clocks reach their global buffers
0.15 ns after the PLL, and nextpnr gives every load of a global network
the same delay as the buffer output. The skew between CLKOS2 and CLKOS3 at
the I/O cells is therefore not in the routed figures, and t_GSKEW stays
assumed.

3.2 Terms
---------

Times are counted from a rising edge n of CLKOS2 at the PLL. The budget
uses the following terms.

* Δ is the delay of the pin clock from the PLL to the device pin, less the
  delay of a command from CLKOS2 at the PLL to the device pin. It is taken
  per command, address and data pin.
* K = t_IOCO + t_OBUF + 2b + t_IBUF is the rest of the read round trip,
  2.5 ns at least and 5.40 ns at most (derived from section 2.2).

The input register takes the output of the pad's buffer directly, so no
fabric route enters the read path. Because the pin clock and the commands
leave alike, Δ is made of the mismatches of the following table. The
ODDRX1F sends the clock 0.24 to 0.25 ns earlier than an output register
sends a command.

==================================================  ==============  ========
Item                                                ns              Kind
==================================================  ==============  ========
CLKOS3 against CLKOS2 at the I/O cells (t_GSKEW)    ±0.3            assumed
ODDRX1F against an output register                  -0.25 to -0.24  database
output buffer of the clock against a command        ±0.1            assumed
board trace of the clock against a command          ±0.1            assumed
Δ                                                   -0.75 to +0.26  derived
==================================================  ==============  ========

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

================  ==============================  ============  ==============  ========
Check             Expression                      Margin (ns)   Δ from section  Kind
                                                                3.2
================  ==============================  ============  ==============  ========
setup at device   φ + Δmin - tIS                  5.58 + Δmin   4.84            derived
hold at device    T - φ - Δmax - tIH              2.12 - Δmax   1.86            derived
================  ==============================  ============  ==============  ========

Write data follows the same arithmetic, since it leaves I/O registers on
the same clock. DQM is held low, so the byte masks carry no timing.

3.4 Read capture
----------------

The device drives a word from tAC after the pin clock edge that ends the
CAS latency until tOH after the next edge. The word reaches the input
register after K, and the register takes it on edge n + 3. The arithmetic
is given in the following table.

=====================  ===========================================  ===============  ==============  ========
Quantity               Expression                                   Value (ns)       Δ from section  Kind
                                                                                     3.2
=====================  ===========================================  ===============  ==============  ========
data valid from        φ + T + tAC + Δ + K                          22.48 + Δ + K                    derived
data valid until       φ + 2T + tOH + Δ + K                         29.78 + Δ + K                    derived
capture edge           3T                                           30.0                             derived
setup at capture       3T - t_ISU - t_GSKEW - (valid from)max       1.44 - Δmax      1.19            derived
hold at capture        (valid until)min - 3T - t_IH - t_GSKEW       1.70 + Δmin      0.95            derived
=====================  ===========================================  ===============  ==============  ========

3.5 Window for the pin clock
----------------------------

Sections 3.3 and 3.4 together hold at 255 degrees when Δ lies between
-1.70 ns and 1.44 ns, and the read capture sets both ends. The structure
of section 3.1 keeps Δ within -0.75 to +0.26 ns, so every SDRAM margin is
positive at the figures of section 2.2, and the smallest is the read hold
of 0.95 ns.

The phase moves the whole read window in steps of 7.5 degrees (208 ps).
The margins at the steps near the window's centre are given in the
following table (derived).

=======  ==========  ==========  =============  =============
Phase    Read setup  Read hold   Command setup  Command hold
=======  ==========  ==========  =============  =============
247.5    1.39        0.74        4.63           2.07
255.0    1.19        0.95        4.84           1.86
262.5    0.98        1.16        5.04           1.65
270.0    0.77        1.37        5.25           1.44
=======  ==========  ==========  =============  =============

The read setup moves with the slow-corner delays of the round trip, which
grow with each slower speed grade and with the load on the board, while
the read hold depends on the fast corner. The pin clock is therefore set
to 255 degrees rather than the 270 degrees of the grade-8 release. There
the read setup holds for K up to 6.58 ns, 1.19 ns above the slow end of
section 3.2, and the read hold for K down to 1.55 ns.

The board model of the SDRAM testbench gives the pin clock, the commands
and the written data one output delay and the read data one input delay,
so Δ = 0 (and t_ISU, t_IH and t_GSKEW are 0). Its main test runs at 255
degrees with K = 2.5 ns (1.9 ns out, 0.6 ns in) and K = 5.4 ns (3.94 ns
out, 1.46 ns in), and both pass on 64f2b35. Without board delay the
word goes 0.22 ns before the capture edge, and the testbench runs that
build as a planted fault, which fails the set read check. The top-level
testbench has the same board model, with K = 2.5 ns by default
(``SDRAM_OUT_DELAY_PS``, ``SDRAM_IN_DELAY_PS``). At 255 degrees its smoke
case passes on 64f2b35 and fails with K = 0, where both ports' records
differ from the model because constant words are read wrongly.

3.6 Data bus turnaround
-----------------------

The DQ drivers are enabled by one fabric register (``sdram_dq_enable``), a
cycle before the first write of a burst and a cycle after the last. Its
path to the 32 pads is the ``posedge sdram_core_clock -> <async>`` path of
the report and must stay below T - t_OEN = 7.22 ns (derived). The four
grade-7 routes of section 7 give r_oe = 5.28 to 5.88 ns (routed), which
leaves 1.34 to 1.94 ns. The register is placed at x 46 to 54, y 3 to 6,
and the worst pad is ``sdram_dq[28]`` (x 114), ``sdram_dq[26]`` (x 112)
or ``sdram_dq[31]`` (x 119) in bank 1, 61 to 66 columns away. That route
takes 3.73 to 4.58 ns of r_oe. The pin harness of section 3.1 routed 5.91 ns on
grade 7 (seed 1), and the run of 961d80e 4.53 to 5.27 ns on grade 8.
Because a row is closed between a read and a write, the enable turns on
four edges after the last READ. At the FPGA balls that is 40 - 29.78 -
Δmax - 2bmax = 9.4 - Δmax ns after the device has stopped driving, taking
the enable and command paths as equal (derived).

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
IDDRX2F sampling window (setup plus hold)       420 ps      database
smallest eye accepted, 16 taps                  400 ps      derived
half eye used for an eye cut off by the range   950 ps      derived
==============================================  ==========  ========

The tap is that of the testbench's DELAYF model. The window is the setup
(365 ps) and hold (55 ps) of IDDRX2F against the edge clock in the
database, while the testbench's IDDRX2F model samples in 120 ps.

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
IDDRX2F sampling window                                420.0      database
eye at the sampler                                     1,313.3    derived
half eye                                               656.7      derived
tap quantization, half a tap                           12.5       derived
drift of taps and clock path after training            100.0      assumed
margin each side of the centred sample                 544.2      derived
offset of a cut-off eye's sample (950 - 656.7)         293.3      derived
margin toward the far edge of a cut-off eye            250.8      derived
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
In the four grade-7 routes of section 7, rx_a reaches 127.10 to 154.99
MHz and rx_b 122.74 to 144.43 MHz against 120 MHz (routed), and the
IDDRX2F outputs arrive at their capture registers 2.78 to 3.65 ns after
the port clock edge, against its 8.33 ns period. The grade-8 run of
961d80e gave rx_a 127.86 to 140.02 MHz and rx_b 121.62 to 137.63 MHz
(seeds 1 to 4).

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
ODDRX2F edge clock to output (1,131 to 1,141 ps)           ±5         database
LVDS output buffer mismatch                                ±50        assumed
package trace mismatch between the five pairs              ±50        assumed
lane to clock at the balls                                 ±155       derived
board trace mismatch between pairs                         ±100       assumed
lane to clock at the receiving board                       ±255       derived
jitter of data against the forwarded clock                 100        assumed
eye at the receiving board (2,083 - 2 x 255 - 100)         1,473      derived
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
lane to clock offset                                 ±255 ps plus its own skew
eye at its pins                                      1,473 ps for its sampling window
                                                     and its drift
word boundary                                        found from the idle pattern
                                                     (interface specification,
                                                     section 3.1)
forwarded clock stopped at start-up or relock        while the transmit PLL is unlocked
                                                     and about 26 board clock cycles
                                                     (1.04 us) after its lock returns,
                                                     then idle words
===================================================  ===================================

The report times the tx clock into the ODDRX2F data inputs, with a setup
of 0.10 ns in the database. In the four grade-7 routes of section 7, tx
reaches 147.38 to 157.28 MHz against 120 MHz (routed), and the data
arrives at the ODDRX2F inputs 1.80 to 2.55 ns after the clock edge. The
grade-8 run of 961d80e gave 131.04 to 158.81 MHz. Nothing after the
ODDRX2F cells is timed.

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
setup at the front end    H - t_HV - bmax + bmin + t_SCK,min             5.4 - r_q,max       derived
                          - t_IBUF,max - r_q,max - t_SU
hold at the front end     H + t_HO + bmin - bmax - t_SCK,max             4.2 + r_q,min       derived
                          + t_IBUF,min + r_q,min - t_H
========================  =============================================  ==================  ========

The four grade-7 routes of section 7 give r_q,max = 3.40 to 4.56 ns
(routed), which leaves 0.84 to 2.00 ns of setup. The report gives no
minimum of a pad path, so the hold margin is taken with r_q,min = 0. In
each route the worst path runs from an IO pad through three LUTs of the
phase and issue decode into a front-end register, not through the single
LUT of the FIFO push described below. That register is placed at y 93
beside the pads (y 95) on seed 4 of 110fa1f and seed 1 of d527f24, at
y 90 on seed 1 of 7cc9409, and at y 75 on seed 1 of 110fa1f, whose front end spreads further down the
floorplan's quad-SPI region (x 2 to 30, y 66 to 94). There the route of
the first LUT input alone takes 2.21 ns.

The pin harness of section 3.1 places the front end without the floorplan and
routes r_q,max = 7.39 ns on grade 7 and 8.48 ns on grade 8 (routed, seed
1), and the release run of fe7f788, which placed the front end at y 17 to
23, far from the pads at y 95, routed 10.35 to 10.51 ns, so writes at 50
MHz need the front end beside bank 8 (specification, section 14.2). The
push into the loader FIFO and the attempt and drop counts are taken from
flops alone, so the last nibble passes through one LUT, the multiplexer
in front of the FIFO's data input, or into the front end's own shift,
command and address registers. The grade-8 run of 961d80e routes r_q,max
= 2.79 ns on its committed seed 1 and 2.58 to 3.41 ns over the four seeds
of it and of 65aae0d, which would leave at least 2.0 ns of setup at the
grade-7 figures. With the push and
the counts decoded from the last nibble (6b733e4) the path ran through
four LUT levels and routed 4.77 to 6.48 ns.

6.3 Read data
-------------

Read data leaves an output register in the I/O cell of each IO pad
(section 3.1 lists them) on the rising SCK edge at which the host takes
the nibble before. The path runs from the host's rising edge over the
board to ball T2, through t_SCK, t_IOCO and t_OBUF, and back over the
board. At the host's pins the data is valid 0.4 + 5.7 + 1.11 + 2.43 + 0.4
= 10.04 ns after the host's rising edge at most, and it changes no earlier
than 0.1 + 2.0 + 0.3 + 1.5 + 0.1 = 4.0 ns after it (derived). The host
samples it one SCK period T later, so the duty cycle does not enter. The
arithmetic is given in the following table, with T = 20 ns.

==================  ========================  ===========  ========
Check               Expression                Margin (ns)  Kind
==================  ========================  ===========  ========
setup at the host   T - 10.04 - t_HSU         8.0          derived
hold at the host    4.0 - t_HH                3.0          derived
==================  ========================  ===========  ========

The first nibble after the dummy cycles leaves on the edge that also sets
the IO enable register (``qspi_io_enable``), so its valid time at the
host is bounded by the enable path as well. With r_en, the enable path
of section 6.4, its setup at the host is T - (2 bmax + t_SCK,max + r_en
+ t_OEN) - t_HSU = 8.72 - r_en (derived), which is 3.78 to 6.12 ns at
the four grade-7 routes (routed). The first nibble is therefore valid at
the host up to 9.28 + r_en = 11.88 to 14.22 ns after the rising edge,
later than the other nibbles. The register specification, section 2.1,
gives the host a figure of its own for it, from the slowest of these
routes. The enable path is not constrained in place and route, so the
figure holds only for routes read with flow/io_terms.py.

Launched on the falling edge, the same path left -1.8 ns of setup at
50 MHz, because it does not fit in half a period. A host that samples read
data half a cycle late now takes the next nibble and is not supported. At
the grade-7 figures a host that samples on the rising edge can read at up
to 1 / (10.04 + 2.0 ns) = 83 MHz (derived). Writes are not affected.

The board model of the control testbench delays read data by 4.0 ns and,
in a second build, by 9.4 ns, and counts every nibble that changes within
t_HSU before or t_HH after a rising edge at the host. Both builds pass on
7aacc05. The falling-edge launch of aa70153 fails the same check at
9.4 ns. The slow build has not been moved to the grade-7 figure of
10.04 ns.

6.4 Select and turnaround
-------------------------

CS_N acts on the front end through t_CS. The report gives no path from
the ``qspi_cs_n`` ball, whose net clocks the front end's arming register
(``armed``) and is therefore not timed as data, and the second check
below needs a minimum, which the report never gives. t_CS therefore stays
assumed. The IO drivers are switched off by the asynchronous reset of
``qspi_io_enable``. Its path to the buffer enable of the four IO pads is
the ``posedge qspi_sck -> <async>`` path of the report, r_en, which
includes the register's clock-to-output (0.46 ns, database) in place of
its reset-to-output. The four grade-7 routes of section 7 give r_en =
2.60 to 4.94 ns (routed), more than the 1.8 ns assumed before them. The
checks are given in the following table.

==========================================  ==================================================  ===========  ========
Check                                       Expression                                          Margin (ns)  Kind
==========================================  ==================================================  ===========  ========
reset released before the first rising SCK  10 + t_SCK,min - t_CS,max - (bmax - bmin) - t_SU    4.7          derived
last rising SCK before the reset arrives    5 + t_CS,min - t_SCK,max - (bmax - bmin) - t_H      0.2          derived
IO drivers off before the next transfer     20 - (2 bmax + t_CS,max + r_en + t_OEN)             9.62 - r_en  derived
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

The routed terms are read from four full-design routes on grade 7 with
the committed LPF and floorplan (``flow/pnr.sh``, plan rows, nextpnr
0.11.1 with ``--report`` and ``--detailed-timing-report``), which are
given in the following table. Route D is the committed seed of RTL that
meets every clock there. Routes A to C come from earlier RTL and show how
far the terms move between placements.

=====  =======  ====  ======================================================
Route  Commit   Seed  Outcome
=====  =======  ====  ======================================================
A      110fa1f  4     every clock met, setup and hold, crossing check
                      passed, bitstream packed
B      d527f24  1     committed seed, every clock met but acc (73.76 MHz),
                      hold met, crossing check passed
C      110fa1f  1     every clock met but sdram (95.66 MHz)
D      7cc9409  1     committed seed, every clock met, setup and hold,
                      crossing check passed, bitstream packed
=====  =======  ====  ======================================================

``flow/io_terms.py`` prints every routed term below from the
``report.json`` and ``cells.tsv`` of each route, and fails when a report
section, one of the named paths or a group of pad registers is missing,
or when a named path does not start and end where its term requires.

7.1 Routed terms
----------------

The routed terms are given in the following table, each with the report
line that gives it and the figure that this document quoted before
routes A to C.

==============  ==========================================  =====================  ======  ======  ======  ======
Term            Report line                                 Before                 A       B       C       D
==============  ==========================================  =====================  ======  ======  ======  ======
r_oe (ns)       ``posedge sdram_core_clock -> <async>``     6.44 to 6.79 (1)       5.84    5.41    5.88    5.28
r_q,max (ns)    ``<async> -> posedge qspi_sck``             3.27 to 4.60 (1)       4.45    3.40    4.43    4.56
r_en (ns)       ``posedge qspi_sck -> <async>``             t_OE 1.8, assumed      2.60    2.76    4.94    3.18
sdram (MHz)     maximum frequency, target 100               none quoted            117.65  120.95  95.66   111.74
rx_a (MHz)      maximum frequency, target 120               127.86 to 140.02 (2)   127.10  151.61  127.71  154.99
rx_b (MHz)      maximum frequency, target 120               121.62 to 137.63 (2)   128.62  126.60  122.74  144.43
tx (MHz)        maximum frequency, target 120               131.04 to 158.81 (2)   148.06  147.38  157.28  151.49
qspi (MHz)      maximum frequency, target 50                none quoted            153.63  161.81  149.28  160.36
==============  ==========================================  =====================  ======  ======  ======  ======

(1) The three routes of b185e35 that had finished when the run record
"Grade 7, third round" was written (rows seeds 2 and 3, engines seed 2).
(2) The four grade-8 seeds of 961d80e (run record "Grade 8, quad-SPI
loader push from flops", section 3), quoted in sections 4.3 and 5.3 in
place of a grade-7 figure.

The paths between the fabric and the pad registers are timed within
their clocks. Their worst arrivals, against periods of 10 ns (sdram),
20 ns (qspi) and 8.33 ns (tx, rx_a, rx_b), are given in the following
table (ns, routed). None of them sets a clock's maximum frequency.

====================================================  =====  =====  =====  =====
Path                                                  A      B      C      D
====================================================  =====  =====  =====  =====
into the SDRAM command and address output registers   2.76   2.80   3.46   2.83
into the SDRAM DQ output registers                    5.49   5.52   5.26   5.90
out of the SDRAM DQ input registers                   3.99   4.76   5.12   3.97
into the quad-SPI IO output registers                 5.04   4.77   5.70   5.31
into the ODDRX2F data inputs                          2.02   2.55   2.00   1.80
out of the IDDRX2F of port A                          2.93   3.12   2.99   3.65
out of the IDDRX2F of port B                          3.20   3.51   3.33   2.78
====================================================  =====  =====  =====  =====

The 165 I/O cells (90 pads and 75 I/O logic cells) are placed on the same
sites in the four routes, since the LPF fixes every pad, so the I/O
registers did not move. The terms move with their fabric ends. The DQ
enable register is placed at x 52, y 5 (A), x 53, y 6 (B), x 46, y 4 (C)
and x 54, y 3 (D). The quad-SPI flip-flops lie at y 80 to 93, 79 to 92,
68 to 90 and 73 to 91 (10th to 90th percentile), and the end of the
r_q,max path at y 93, 93, 75 and 90 and ``qspi_io_enable`` at y 93, 93,
74 and 91, so on route C both quad-SPI registers lie 18 to 19 rows below
their places in A and B.

The report does not give the following figures, which keep their
database or assumed values: the input and output buffers, every path
between a pad and its I/O register, the minimum of every pad path
(r_q,min is taken as 0), the insertion delays t_SCK and t_CS and the
skew t_GSKEW of the SDRAM clocks, the path from DELAYF through IDDRX2F
and the path from ODDRX2F to the pads.

7.2 Budgets
-----------

The margins at the routed figures and at the database and assumed figures
of speed grade 7 are given in the following table. Routed margins are
given over routes A to D.

============  ============================  =======================  ============================================
Interface     Check                         Margin (ns)              Status
============  ============================  =======================  ============================================
SDRAM         command setup and hold        4.84, 1.86               met at the database and assumed figures
SDRAM         read setup and hold           1.19, 0.95               met at the database and assumed figures
SDRAM         enable to pads                7.22 - r_oe              1.34 to 1.94, met (routed)
Input ports   sample each side              0.54 (0.25 cut off eye)  rests on training, not timed
Output link   eye at the receiving board    1.473 ns wide            receiving board to meet 5.3
Quad-SPI      capture setup and hold        5.4 - r_q,max, 4.2       0.84 to 2.00 and 4.2, met (routed)
Quad-SPI      read, rising-edge sampling    8.0, 3.0                 met at the database and assumed figures
Quad-SPI      first read nibble             8.72 - r_en              3.78 to 6.12, met (routed)
Quad-SPI      CS_N recovery and removal     4.7, 0.2                 assumed delays only
Quad-SPI      drivers off after CS_N        9.62 - r_en              4.68 to 7.02, met (routed)
============  ============================  =======================  ============================================

The outcome of each budget on each route is given in the following
table. A budget is met on a route when every check above is met and its
interface clocks reach their frequencies there. The input ports and the
output link are timed only up to their gearing cells, so for them the
table gives the clocks alone. The acc and fit clocks belong to no budget.

============  ==================  ==================  ==========================================  ==================
Budget        A                   B                   C                                           D
============  ==================  ==================  ==========================================  ==================
SDRAM         met                 met                 not met, sdram at 95.66 MHz (table loader)  met
Input ports   rx_a and rx_b met   rx_a and rx_b met   rx_a and rx_b met                           rx_a and rx_b met
Output link   tx met              tx met              tx met                                      tx met
Quad-SPI      met                 met                 met                                         met
============  ==================  ==================  ==========================================  ==================

On route C the failing sdram inputs are the table loader's item_taken and
head_taken (10.45 and 10.11 ns), not the pad registers. The quad-SPI
margins are smallest on route C, where r_en leaves 3.78 ns to the first
read nibble, and on route D, where r_q,max leaves 0.84 ns of capture
setup.
