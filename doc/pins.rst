.. ===========================================================================
.. pins.rst  Pin, bank and clock plan of refit_top
.. ===========================================================================

=========================================
Extension-and-Refit Stage: Pins and Banks
=========================================

1. Bank plan
============

The stage is placed in the LFE5U-85F-7BG381, with the pins of the grade-8
release on the LFE5U-85F-8BG381, whose package is the same. The two input ports take the
left banks and the output link takes the upper right bank, all at 2.5 V.
Only banks 2, 3, 6 and 7 have true LVDS drivers and the X2 gearing that the
links use. The SDRAM and the board oscillator take the top banks at 3.3 V.
The quad-SPI port, reset and interrupt share bank 8 with the configuration
pins. Every pin in this document is taken from the package data of the
Trellis database and is checked against it by ``flow/check_pins.py``.

The bank voltages and uses are given in the following table. Bank 3 carries
no signal, and its supply follows bank 2.

====  ======  ===============  ===================================================
Bank  Side    VCCIO            Use
====  ======  ===============  ===================================================
0     top     3.3 V            SDRAM data bytes 0 and 1, commands and clock
1     top     3.3 V            SDRAM address and data bytes 2 and 3, board clock
2     right   2.5 V            output link, 5 true-LVDS pairs
3     right   2.5 V            unused
6     left    2.5 V            input port B, 9 LVDS pairs and busy
7     left    2.5 V            input port A, 9 LVDS pairs and busy
8     bottom  3.3 V (assumed)  quad-SPI port, reset, interrupt
====  ======  ===============  ===================================================

Bank 8 has thirteen user pins, five of which connect the quad configuration
flash (CSSPIN and D0 to D3), so the eight that remain carry the control
port exactly. The following table counts the balls used in each bank,
complements of differential pairs included.

====  =========  ====  ==========================================
Bank  User pins  Used  Left free
====  =========  ====  ==========================================
0     27         26    A6 (ULC_GPLL1T_IN)
1     33         31    B19, and B20 beside the oscillator input
2     34         10    24
6     33         19    14
7     32         19    13
8     13         8     none (5 taken by the configuration flash)
====  =========  ====  ==========================================

2. Clocks
=========

2.1 Clock plan
--------------

Every clock of the stage is listed in the following table. The LPF
constrains only the four input clocks, and nextpnr derives the PLL, edge
clock and divider outputs from them. The derived constraints appear in the
place-and-route log with the text "Derived frequency constraint".

===============  ==========  =========================================  ==============
Clock            Frequency   Source                                     Network
===============  ==========  =========================================  ==============
board_clock      25 MHz      oscillator (assumed), ball A19             global
acc              75 MHz      core PLL CLKOP                             global
fit              100 MHz     core PLL CLKOS                             global
sdram            100 MHz     core PLL CLKOS2                            global
sdram, shifted   100 MHz     core PLL CLKOS3, 255 degrees               global
rx_a edge        240 MHz     rx_a_clock, ECLKSYNC0 of bank 7            bank 7 ECLK0
rx_a             120 MHz     left CLKDIV0, divide by 2                  global
rx_b edge        240 MHz     rx_b_clock, left ECLKBRIDGECS, ECLKSYNC1   bank 6 ECLK1
rx_b             120 MHz     left CLKDIV1, divide by 2                  global
tx edge          240 MHz     transmit PLL CLKOP, ECLKSYNC0 of bank 2    bank 2 ECLK0
tx               120 MHz     right CLKDIV0, divide by 2                 global
qspi             50 MHz      qspi_sck, ball T2, through the fabric      global
===============  ==========  =========================================  ==============

2.2 PLL settings
----------------

The PLL settings are found with ``ecppll`` and written into
``rtl/clocking``. The output frequency is f_in / CLKI_DIV x CLKFB_DIV x
D_fb / D, where D_fb is the divider of the feedback output, and the VCO runs
at f_in / CLKI_DIV x CLKFB_DIV x D_fb. The settings are given in the
following table.

==============  ========  =========  ========  =======  ========  =======================
PLL             CLKI_DIV  CLKFB_DIV  Feedback  PFD      VCO       Outputs (divider, MHz)
==============  ========  =========  ========  =======  ========  =======================
core            1         3          CLKOP     25 MHz   600 MHz   OP 8, 75; OS 6, 100;
                                                                  OS2 6, 100; OS3 6, 100
transmit        5         48         CLKOP     5 MHz    480 MHz   OP 2, 240
==============  ========  =========  ========  =======  ========  =======================

Phase is set per output in coarse steps of one VCO cycle (CPHASE) and fine
steps of an eighth of a cycle (FPHASE). As ``ecppll`` sets them, CLKOP sits
half an output period late (CPHASE 4 on the core PLL, 1 on the transmit
PLL), and every other output counts its phase from that point. The shifted
SDRAM clock is a parameter of ``core_clocks`` (``SDRAM_CLOCK_PHASE``, in
degrees from 0 to 359, default 270). Its step is 7.5 degrees (208 ps at 100 MHz).
``refit_top`` sets 255 degrees, which gives CPHASE 8 and FPHASE 2 on
CLKOS3, 7.08 ns after CLKOS2. With a capture latency of three cycles it
captures read data at CAS latency 2 with the assumed access time and the
grade-7 delays (derivation in the register specification, section 11).

The shifted clock has one load, the ODDRX1F in the I/O cell of
``sdram_clock`` (ball C11), which sends it with D0 = 1 and D1 = 0. That
load makes nextpnr promote the clock to a global network, so it reaches
the pad the way CLKOS2 reaches the command registers. Driven straight to
the pad, it would stay in general routing, which nextpnr neither promotes
nor times. In the packed netlist of 98b4d7d, nextpnr promotes 16 nets to
the 16 global networks of the device: nine clocks (board, acc, fit, sdram,
shifted sdram, rx_a, rx_b, tx and qspi) and seven resets. The sdram
reset took the last one on grade 7, where its local net routed 9.4 ns to
the loader's synchronizers (run record "Grade 7, first round with the
pipelined RTL"), so none is left.

Both PLLs take the board clock. The transmit PLL is fixed on the upper-right
site, whose GPLL input is ball A19 and whose CLKOP reaches the bank 2 edge
clock on dedicated routing. The core PLL is placed by nextpnr on a free
site (the lower-right one in the trial runs). Because the start-up sequence
of the transmit clocks also runs on the board clock, nextpnr 0.11 promotes
it to the global network and feeds both PLL inputs from there, and the
dedicated path from A19 stays unused. It takes that path only when the pin
drives nothing but PLL inputs.

2.3 Edge clocks
---------------

Each side of the device has two edge clock dividers. CLKDIV0 divides edge
clock 0 of either bank on its side, and CLKDIV1 divides edge clock 1.
nextpnr 0.11 gives each bank's first edge clock index 0, so the two input
ports would both need CLKDIV0 of the left side, and placement fails. Port B
therefore enters its ECLKSYNCB through the left ECLKBRIDGECS, with both
bridge inputs on rx_b_clock and SEL held low, and nextpnr then puts it on
edge clock 1 and CLKDIV1. The bridge is dedicated clock routing and the
receiver deskew absorbs its delay.

The transmit gearing starts from a fixed phase. The sequence in
``transmit_clocks`` runs on the board clock and counts board cycles from
the release of the PLL's lock through ``transmit.lock_sync``. The edge clock
is held stopped by ECLKSYNCB until cycle 24. The divider and the ODDRX2F
reset (``gearing_reset``) is released at cycle 16, while the edge clock is
stopped, and ``locked`` rises at cycle 32.

A loss of lock stops the edge clock at once. ``gearing_reset`` rises and
``locked`` falls on the second board clock edge after it (40 to 80 ns), so
the tx clock has stopped on a whole cycle before the tx domain enters
reset. The sequence then waits for the lock and starts again.

2.4 Resets
----------

Every clock domain takes its reset through its own ``reset_sync``, which
asserts asynchronously and releases after two flops of that domain
(``STAGES``, default 2). The ``locked`` outputs of ``core_clocks`` and
``transmit_clocks`` belong to no domain of their users, so they enter
``reset_sync`` as part of ``reset_in_n`` together with ``reset_n``.

The reset plan is given in the following table. Each synchronizer drives
its output low as soon as its request is low and releases it on the
second edge of its clock after the request has risen. A reset on a global
line goes through a DCCA. The effect of a reset of each domain alone is
given in the specification, section 11, and the reset nets that cross
between domains in section 11.1.

===============================  =====  ===================================  ==================================  ========
Reset                            Clock  Synchronizer                         Request low while                   Network
===============================  =====  ===================================  ==================================  ========
``acc_reset_n``                  acc    ``acc_reset``                        ``reset_n`` low or core PLL         global
                                                                             unlocked
``fit_reset_n``                  fit    ``fit_reset``                        as acc                              global
``bank_reset_n``                 fit    ``bank_reset``                       as acc, whole device only           global
``framer_reset_n``               fit    ``framer_reset``                     as ``bank_reset_n``                 global
``sdram_reset_n``                sdram  ``sdram_reset``                      as acc                              global
bank state, SDRAM side           sdram  ``table_store.bank_reset``           as ``bank_reset_n``                 local
``rx_a_reset_n``                 rx_a   ``port_a.port_reset``                ``reset_n`` low or port A clock     global
                                                                             lost
``rx_b_reset_n``                 rx_b   ``port_b.port_reset``                ``reset_n`` low or port B clock     global
                                                                             lost
clock monitor toggle             rx_a,  ``port_a.monitor.activity_reset``,   ``reset_n`` low                     local
                                 rx_b   ``port_b.monitor.activity_reset``
``tx_reset_n``                   tx     ``tx_reset``                         ``reset_n`` low or transmit PLL     local
                                                                             unlocked
``sent_reset_n``                 tx     ``sent_reset``                       as ``bank_reset_n``                 local
quad-SPI front end               qspi   none, armed by the falling CS_N      ``reset_n`` low or CS_N high        local
quad-SPI handshake side          qspi   ``qspi.link_reset``                  ``fit_reset_n`` low                 local
loader FIFO write side           qspi   ``table_store.loader_write_reset``   ``sdram_reset_n`` low               local
transmit start-up sequence       board  ``transmit.lock_sync``               transmit PLL unlocked               local
===============================  =====  ===================================  ==================================  ========

``sent_reset_n`` clears the sent state that the framer rebuilds from
after a tx-domain reset, so it takes the framer's request and not the
transmit PLL's lock. A loss of that lock is the only reset of the tx
domain alone, and the sent state holds while the tx clock is stopped.

The SDRAM pin registers have no reset and follow a synchronized copy of
``sdram_reset_n`` (register specification, section 11). The transmit
gearing reset (``gearing_reset``) comes from the start-up sequence of
section 2.3, and the input gearing and dividers have none.

3. Pins
=======

3.1 Board clock and control
---------------------------

The board clock takes the GPLL input of the upper-right PLL, beside the
transmit PLL and bank 2. Bank 8 has no clock-capable pin. Its configuration pins that stay inputs
during configuration take the board controller's inputs, and the interrupt,
an output, takes DOUT/CSON, which the device may drive while it configures.
reset_n is pulled up.

===========  ====  ====  ========  ====  =============================================
Port         Ball  Bank  Standard  Pair  Reason
===========  ====  ====  ========  ====  =============================================
board_clock  A19   1     LVCMOS33  -     URC_GPLL1T_IN, GPLL input of the UR PLL
reset_n      T3    8     LVCMOS33  -     WRITEN, an input during configuration
irq          R3    8     LVCMOS33  -     DOUT/CSON, may be driven during configuration
===========  ====  ====  ========  ====  =============================================

3.2 Input ports
---------------

Each port takes nine LVDS pairs of one left bank. The forwarded clock sits
on a PCLK pair that feeds the bank's edge clock directly, and the data pairs
take the pairs nearest to it. LVDS inputs are placed by the true pin of the
pair (A or C), and only that pin appears in the LPF. The inputs are
terminated on the die (DIFFRESISTOR=100), which the left and right banks
offer, and the board is assumed to carry no termination resistor. The busy line is a single-ended 2.5 V output.

Port A uses bank 7, as the following table gives.

============  ====  ====  ========  ====  ==========================
Port          Ball  Bank  Standard  Pair  Reason
============  ====  ====  ========  ====  ==========================
rx_a_clock    F2    7     LVDS      E2    PCLKT7_0, edge clock input
rx_a_data[0]  G3    7     LVDS      F3    pair A/B, PCLKT7_1
rx_a_data[1]  H4    7     LVDS      G5    pair A/B, GR_PCLK7_1
rx_a_data[2]  H5    7     LVDS      H3    pair C/D, GR_PCLK7_0
rx_a_data[3]  C1    7     LVDS      D1    pair A/B
rx_a_data[4]  D2    7     LVDS      E1    pair C/D
rx_a_data[5]  A2    7     LVDS      B1    pair A/B
rx_a_data[6]  B2    7     LVDS      C2    pair C/D, VREF1_7
rx_a_data[7]  F4    7     LVDS      E3    pair A/B
rx_a_busy     E5    7     LVCMOS25  -     single-ended status
============  ====  ====  ========  ====  ==========================

Port B uses bank 6, as the following table gives. Ball M5 is the only pin
of its PIO group in this package and carries the busy line.

============  ====  ====  ========  ====  ==========================
Port          Ball  Bank  Standard  Pair  Reason
============  ====  ====  ========  ====  ==========================
rx_b_clock    H2    6     LVDS      G1    PCLKT6_0, edge clock input
rx_b_data[0]  G2    6     LVDS      F1    pair A/B, PCLKT6_1
rx_b_data[1]  J4    6     LVDS      J5    pair A/B, GR_PCLK6_0
rx_b_data[2]  J3    6     LVDS      K3    pair C/D, GR_PCLK6_1
rx_b_data[3]  K2    6     LVDS      J1    pair A/B
rx_b_data[4]  H1    6     LVDS      K1    pair C/D
rx_b_data[5]  K4    6     LVDS      K5    pair A/B
rx_b_data[6]  L4    6     LVDS      L5    pair C/D
rx_b_data[7]  M4    6     LVDS      N5    pair A/B
rx_b_busy     M5    6     LVCMOS25  -     single-ended status
============  ====  ====  ========  ====  ==========================

3.3 Output link
---------------

The output link takes five true-LVDS A/B pairs of bank 2, beside the
upper-right PLL that clocks it. The forwarded clock is the middle pair. The
A/B pair at the bank's top (C18, URC_GPLL0T_IN) is left free.

==========  ====  ====  ========  ====  ==============================
Port        Ball  Bank  Standard  Pair  Reason
==========  ====  ====  ========  ====  ==============================
tx_clock    E20   2     LVDS      F19   true-LVDS A/B pair
tx_data[0]  K16   2     LVDS      K17   true-LVDS A/B pair
tx_data[1]  C20   2     LVDS      D19   true-LVDS A/B pair
tx_data[2]  G19   2     LVDS      H20   true-LVDS A/B pair, GR_PCLK2_1
tx_data[3]  J19   2     LVDS      K19   true-LVDS A/B pair, PCLKT2_1
==========  ====  ====  ========  ====  ==============================

3.4 SDRAM
---------

The SDRAM takes banks 0 and 1. Commands, bank select and the clock sit at
the inner end of bank 0, next to the address in bank 1, and the data bytes
take the outer ends with their masks. The outputs drive 8 mA with fast
slew, and the data pins keep the default weak pull-down between bursts,
since the Trellis database offers no bus keeper on these pins.

=================  ====  ====  ========  ====  ================================
Port               Ball  Bank  Standard  Pair  Reason
=================  ====  ====  ========  ====  ================================
sdram_clock        C11   0     LVCMOS33  -     forwarded clock, next to address
sdram_cke          B11   0     LVCMOS33  -     command
sdram_cs_n         A9    0     LVCMOS33  -     command
sdram_ras_n        B10   0     LVCMOS33  -     command
sdram_cas_n        A10   0     LVCMOS33  -     command
sdram_we_n         A11   0     LVCMOS33  -     command
sdram_ba[0]        B9    0     LVCMOS33  -     bank select
sdram_ba[1]        C10   0     LVCMOS33  -     bank select
sdram_address[0]   D11   1     LVCMOS33  -     address
sdram_address[1]   E11   1     LVCMOS33  -     address
sdram_address[2]   B12   1     LVCMOS33  -     address
sdram_address[3]   C12   1     LVCMOS33  -     address
sdram_address[4]   D12   1     LVCMOS33  -     address
sdram_address[5]   E12   1     LVCMOS33  -     address
sdram_address[6]   A12   1     LVCMOS33  -     address
sdram_address[7]   A13   1     LVCMOS33  -     address
sdram_address[8]   B13   1     LVCMOS33  -     address
sdram_address[9]   C13   1     LVCMOS33  -     address
sdram_address[10]  D13   1     LVCMOS33  -     address
sdram_address[11]  E13   1     LVCMOS33  -     address
sdram_dqm[0]       D10   0     LVCMOS33  -     mask, byte 0
sdram_dqm[1]       E10   0     LVCMOS33  -     mask, byte 1
sdram_dqm[2]       A14   1     LVCMOS33  -     mask, byte 2
sdram_dqm[3]       C14   1     LVCMOS33  -     mask, byte 3
sdram_dq[0]        B6    0     LVCMOS33  -     data, byte 0
sdram_dq[1]        E6    0     LVCMOS33  -     data, byte 0
sdram_dq[2]        D6    0     LVCMOS33  -     data, byte 0
sdram_dq[3]        E7    0     LVCMOS33  -     data, byte 0
sdram_dq[4]        D7    0     LVCMOS33  -     data, byte 0
sdram_dq[5]        C6    0     LVCMOS33  -     data, byte 0
sdram_dq[6]        C7    0     LVCMOS33  -     data, byte 0
sdram_dq[7]        E8    0     LVCMOS33  -     data, byte 0
sdram_dq[8]        D8    0     LVCMOS33  -     data, byte 1
sdram_dq[9]        C8    0     LVCMOS33  -     data, byte 1
sdram_dq[10]       B8    0     LVCMOS33  -     data, byte 1
sdram_dq[11]       A7    0     LVCMOS33  -     data, byte 1
sdram_dq[12]       A8    0     LVCMOS33  -     data, byte 1
sdram_dq[13]       D9    0     LVCMOS33  -     data, byte 1
sdram_dq[14]       E9    0     LVCMOS33  -     data, byte 1
sdram_dq[15]       C9    0     LVCMOS33  -     data, byte 1
sdram_dq[16]       D14   1     LVCMOS33  -     data, byte 2
sdram_dq[17]       E14   1     LVCMOS33  -     data, byte 2
sdram_dq[18]       A15   1     LVCMOS33  -     data, byte 2
sdram_dq[19]       B15   1     LVCMOS33  -     data, byte 2
sdram_dq[20]       C15   1     LVCMOS33  -     data, byte 2
sdram_dq[21]       D15   1     LVCMOS33  -     data, byte 2
sdram_dq[22]       E15   1     LVCMOS33  -     data, byte 2
sdram_dq[23]       A16   1     LVCMOS33  -     data, byte 2
sdram_dq[24]       B16   1     LVCMOS33  -     data, byte 3
sdram_dq[25]       C16   1     LVCMOS33  -     data, byte 3
sdram_dq[26]       D16   1     LVCMOS33  -     data, byte 3
sdram_dq[27]       B17   1     LVCMOS33  -     data, byte 3
sdram_dq[28]       C17   1     LVCMOS33  -     data, byte 3
sdram_dq[29]       A17   1     LVCMOS33  -     data, byte 3
sdram_dq[30]       B18   1     LVCMOS33  -     data, byte 3
sdram_dq[31]       A18   1     LVCMOS33  -     data, byte 3
=================  ====  ====  ========  ====  ================================

3.5 Quad-SPI port
-----------------

The quad-SPI port takes the six remaining configuration pins of bank 8,
none of which the quad flash uses once the device is configured. The clock
reaches the global network through the fabric, so its input delay is part
of the port's timing budget. The select and data lines are pulled up, so
the front end stays in reset while the board controller does not drive it.

==========  ====  ====  ========  ====  =======================================
Port        Ball  Bank  Standard  Pair  Reason
==========  ====  ====  ========  ====  =======================================
qspi_sck    T2    8     LVCMOS33  -     SN/CSN (free after configuration)
qspi_cs_n   U2    8     LVCMOS33  -     CS1N (free after configuration)
qspi_io[0]  V1    8     LVCMOS33  -     D4/MOSI2/IO4 (free after configuration)
qspi_io[1]  U1    8     LVCMOS33  -     D5/MISO2/IO5 (free after configuration)
qspi_io[2]  T1    8     LVCMOS33  -     D6/IO6 (free after configuration)
qspi_io[3]  R1    8     LVCMOS33  -     D7/IO7 (free after configuration)
==========  ====  ====  ========  ====  =======================================

4. Assumed figures
==================

The plan rests on the figures in the following table, none of which the
device data can confirm.

=====================================  ======================================
Figure                                 Assumed value
=====================================  ======================================
board oscillator                       25 MHz, 3.3 V CMOS
bank 8 VCCIO                           3.3 V (LPF SYSCONFIG CONFIG_IOVOLTAGE)
LVDS input termination                 on the die, none on the board
configuration flash                    quad SPI on CSSPIN and D0 to D3
=====================================  ======================================

5. Checks
=========

``flow/check_pins.py`` reads the LPF, the top-level ports (from the yosys
JSON or the Verilog of the top) and the package data, and takes the port,
ball, bank, standard and pair columns of the tables in section 3 and the
VCCIO column of section 1 as the plan. It fails unless every port bit has a
pin and an IO_TYPE that nextpnr knows, every ball exists and lies in the
planned bank, the standard matches the bank's VCCIO, differential inputs sit
on the true pin of a pair in banks 2, 3, 6 or 7, LVDS outputs sit on the A
pin of an A/B pair in those banks, no ball or pair complement is used twice,
and DRIVE is set only on 3.3 V pins (nextpnr ignores it elsewhere). The
standard is named as the LPF names it, so LVDS means LVDS at 2.5 V.
