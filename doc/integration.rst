Chip integration
================

Altaya-WFD is one flat die in IHP SG13G2: a ring of 72 pads around a core
with 13 SRAM macros, bonded at 70 um square bond pads on TopMetal2. This
page gives what the package, the board and the tester need to place and
connect it. Every figure names the layout it comes from. The figures below
come from the layout of run 017 (commit 833a6cb), at 24 channel bits a core
clock, which ``make signoff`` signed off from a clean checkout. It is release
1.0.1 (commit 346e0eb), whose release run (run 018) rebuilt the same layout.
The layout of run 020 (commit 8b48156), also signed off from a clean
checkout, keeps its pads, pad order, outline and macro places and changes
the interrupt polarity (see Reset and mode pins); its timing, power and scan
figures are in its run record. The 12-bit layout of run 008 (commit
05b912c) is kept beside it where the figures changed.

All views for the hand-off are written by ``make views`` into
``build/views/`` from the routed database (see Views below). The views of
runs 017 and 018 (release 1.0.1) and of run 020 (the layout of commit
8b48156, with ``ring_irq`` active low) passed ``make check-views`` and
``make pin-order``; the pad order is the same in both. The scan and BIST
results of the 12-bit layout come from run 009
(``runs/009-hand-off-views.rst``), and those at 24 bits from the own checks
of runs 017 and 020.

Release 1.0 (commit f0e744d) has the layout of run 012. It differs from
run 017's in its rail vias, its scan order and the place of its output
registers, and its pads, pin order and outline are the same. Its scan and
BIST figures were those given here for run 017, but for the capture
patterns, which compared 4,197 bits each.

Die and core
------------

Coordinates are die coordinates in microns, with the origin at the lower
left corner of the die and the die seen from above. The seal ring lies in
the 70 um band along the die edge, inside the outline below.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (05b912c, 12 bits)
     - run 017 (833a6cb, 24 bits)
   * - die outline
     - 4100.16 x 2812.32 um
     - 4100.16 x 2872.80 um
   * - core area
     - (360, 362.88) to (3740.16, 2449.44), 3380.16 x 2086.56 um
     - (360, 362.88) to (3740.16, 2509.92), 3380.16 x 2147.04 um
   * - notch kept free (south-west of the core)
     - (360, 362.88) to (1205.28, 884.52), 845.28 x 521.64 um
     - (360, 362.88) to (1205.28, 914.76), 845.28 x 551.88 um
   * - pads
     - 72 (44 signal, 28 supply)
     - same
   * - bond pads
     - 70 x 70 um on TopMetal2, centres 105 um from the die edge
     - same

From the die edge inward there are 70 um of seal ring space, the bond pads
and the 180 um deep pad cells. The core starts 40 um further in, where the
TopMetal1 and TopMetal2 supply ring runs.

Bond pads
---------

Pads are numbered counter-clockwise, seen from above, starting with the
westmost pad of the south side. So the south side runs west to east, the
east side south to north, the north side east to west and the west side
north to south. The pitch is 100 um on the south and north sides, 95 um on
the east side and 260 um on the west side. The corners have no pads.

``make pin-order`` reads the bond pads from the routed DEF and fails when
their order or position differs from the pad table in ``flow/settings.tcl``,
which is the one place where the pad order is set. It also writes
``build/views/pin_order.csv`` with the columns of the table below.

.. pin order begin

The two tables below are written by ``make pin-order-doc`` (``scripts/pin_order.py``) from the
routed DEF (``build/flow/final/final.def``, die 4100.16 x 2872.80 um). To move a pad,
edit the pad table in ``flow/settings.tcl`` and rebuild the layout, not these tables.

.. list-table:: Pads per side
   :header-rows: 1

   * - side
     - IOVDD
     - IOVSS
     - VDD
     - VSS
     - signal pads
   * - south
     - 2
     - 2
     - 0
     - 0
     - 21
   * - east
     - 2
     - 2
     - 2
     - 2
     - 14
   * - north
     - 2
     - 2
     - 2
     - 2
     - 9
   * - west
     - 2
     - 2
     - 2
     - 2
     - 0

.. list-table:: Bond pads, counter-clockwise from the west end of the south side
   :header-rows: 1

   * - pad
     - side
     - x (um)
     - y (um)
     - port or supply net
     - direction
     - pad cell
   * - 1
     - south
     - 1250.00
     - 105.00
     - IOVSS
     - ground
     - ``sg13g2_IOPadIOVss``
   * - 2
     - south
     - 1350.00
     - 105.00
     - IOVDD
     - power
     - ``sg13g2_IOPadIOVdd``
   * - 3
     - south
     - 1450.00
     - 105.00
     - ``rc_data[11]``
     - input
     - ``sg13g2_IOPadIn``
   * - 4
     - south
     - 1550.00
     - 105.00
     - ``rc_data[10]``
     - input
     - ``sg13g2_IOPadIn``
   * - 5
     - south
     - 1650.00
     - 105.00
     - ``rc_data[9]``
     - input
     - ``sg13g2_IOPadIn``
   * - 6
     - south
     - 1750.00
     - 105.00
     - ``rc_data[8]``
     - input
     - ``sg13g2_IOPadIn``
   * - 7
     - south
     - 1850.00
     - 105.00
     - ``rc_data[7]``
     - input
     - ``sg13g2_IOPadIn``
   * - 8
     - south
     - 1950.00
     - 105.00
     - ``rc_data[6]``
     - input
     - ``sg13g2_IOPadIn``
   * - 9
     - south
     - 2050.00
     - 105.00
     - ``rc_data[5]``
     - input
     - ``sg13g2_IOPadIn``
   * - 10
     - south
     - 2150.00
     - 105.00
     - ``rc_data[4]``
     - input
     - ``sg13g2_IOPadIn``
   * - 11
     - south
     - 2250.00
     - 105.00
     - ``rc_data[3]``
     - input
     - ``sg13g2_IOPadIn``
   * - 12
     - south
     - 2350.00
     - 105.00
     - ``rc_data[2]``
     - input
     - ``sg13g2_IOPadIn``
   * - 13
     - south
     - 2450.00
     - 105.00
     - ``rc_data[1]``
     - input
     - ``sg13g2_IOPadIn``
   * - 14
     - south
     - 2550.00
     - 105.00
     - ``rc_data[0]``
     - input
     - ``sg13g2_IOPadIn``
   * - 15
     - south
     - 2650.00
     - 105.00
     - ``rc_clk``
     - input
     - ``sg13g2_IOPadIn``
   * - 16
     - south
     - 2750.00
     - 105.00
     - ``rc_wobble[7]``
     - input
     - ``sg13g2_IOPadIn``
   * - 17
     - south
     - 2850.00
     - 105.00
     - ``rc_wobble[6]``
     - input
     - ``sg13g2_IOPadIn``
   * - 18
     - south
     - 2950.00
     - 105.00
     - ``rc_wobble[5]``
     - input
     - ``sg13g2_IOPadIn``
   * - 19
     - south
     - 3050.00
     - 105.00
     - ``rc_wobble[4]``
     - input
     - ``sg13g2_IOPadIn``
   * - 20
     - south
     - 3150.00
     - 105.00
     - ``rc_wobble[3]``
     - input
     - ``sg13g2_IOPadIn``
   * - 21
     - south
     - 3250.00
     - 105.00
     - ``rc_wobble[2]``
     - input
     - ``sg13g2_IOPadIn``
   * - 22
     - south
     - 3350.00
     - 105.00
     - ``rc_wobble[1]``
     - input
     - ``sg13g2_IOPadIn``
   * - 23
     - south
     - 3450.00
     - 105.00
     - ``rc_wobble[0]``
     - input
     - ``sg13g2_IOPadIn``
   * - 24
     - south
     - 3550.00
     - 105.00
     - IOVDD
     - power
     - ``sg13g2_IOPadIOVdd``
   * - 25
     - south
     - 3650.00
     - 105.00
     - IOVSS
     - ground
     - ``sg13g2_IOPadIOVss``
   * - 26
     - east
     - 3995.00
     - 385.00
     - VDD
     - power
     - ``sg13g2_IOPadVdd``
   * - 27
     - east
     - 3995.00
     - 480.00
     - VSS
     - ground
     - ``sg13g2_IOPadVss``
   * - 28
     - east
     - 3995.00
     - 575.00
     - IOVDD
     - power
     - ``sg13g2_IOPadIOVdd``
   * - 29
     - east
     - 3995.00
     - 670.00
     - IOVSS
     - ground
     - ``sg13g2_IOPadIOVss``
   * - 30
     - east
     - 3995.00
     - 765.00
     - VSS
     - ground
     - ``sg13g2_IOPadVss``
   * - 31
     - east
     - 3995.00
     - 860.00
     - VDD
     - power
     - ``sg13g2_IOPadVdd``
   * - 32
     - east
     - 3995.00
     - 955.00
     - ``out_kind``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 33
     - east
     - 3995.00
     - 1050.00
     - ``out_erasure``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 34
     - east
     - 3995.00
     - 1145.00
     - ``out_last``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 35
     - east
     - 3995.00
     - 1240.00
     - ``out_first``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 36
     - east
     - 3995.00
     - 1335.00
     - ``out_valid``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 37
     - east
     - 3995.00
     - 1430.00
     - ``out_data[0]``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 38
     - east
     - 3995.00
     - 1525.00
     - ``out_data[1]``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 39
     - east
     - 3995.00
     - 1620.00
     - ``out_data[2]``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 40
     - east
     - 3995.00
     - 1715.00
     - ``out_data[3]``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 41
     - east
     - 3995.00
     - 1810.00
     - ``out_data[4]``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 42
     - east
     - 3995.00
     - 1905.00
     - ``out_data[5]``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 43
     - east
     - 3995.00
     - 2000.00
     - ``out_data[6]``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 44
     - east
     - 3995.00
     - 2095.00
     - ``out_data[7]``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 45
     - east
     - 3995.00
     - 2190.00
     - ``out_clk``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 46
     - east
     - 3995.00
     - 2285.00
     - IOVSS
     - ground
     - ``sg13g2_IOPadIOVss``
   * - 47
     - east
     - 3995.00
     - 2380.00
     - IOVDD
     - power
     - ``sg13g2_IOPadIOVdd``
   * - 48
     - north
     - 2830.00
     - 2767.00
     - IOVDD
     - power
     - ``sg13g2_IOPadIOVdd``
   * - 49
     - north
     - 2730.00
     - 2767.00
     - IOVSS
     - ground
     - ``sg13g2_IOPadIOVss``
   * - 50
     - north
     - 2630.00
     - 2767.00
     - VDD
     - power
     - ``sg13g2_IOPadVdd``
   * - 51
     - north
     - 2530.00
     - 2767.00
     - VSS
     - ground
     - ``sg13g2_IOPadVss``
   * - 52
     - north
     - 2430.00
     - 2767.00
     - ``scan_en``
     - input
     - ``sg13g2_IOPadIn``
   * - 53
     - north
     - 2330.00
     - 2767.00
     - ``test_mode``
     - input
     - ``sg13g2_IOPadIn``
   * - 54
     - north
     - 2230.00
     - 2767.00
     - ``rst_n``
     - input
     - ``sg13g2_IOPadIn``
   * - 55
     - north
     - 2130.00
     - 2767.00
     - ``ring_clk``
     - input
     - ``sg13g2_IOPadIn``
   * - 56
     - north
     - 2030.00
     - 2767.00
     - ``core_clk``
     - input
     - ``sg13g2_IOPadIn``
   * - 57
     - north
     - 1930.00
     - 2767.00
     - ``ring_frame``
     - input
     - ``sg13g2_IOPadIn``
   * - 58
     - north
     - 1830.00
     - 2767.00
     - ``ring_irq``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 59
     - north
     - 1730.00
     - 2767.00
     - ``ring_dout``
     - output
     - ``sg13g2_IOPadOut16mA``
   * - 60
     - north
     - 1630.00
     - 2767.00
     - ``ring_din``
     - input
     - ``sg13g2_IOPadIn``
   * - 61
     - north
     - 1530.00
     - 2767.00
     - VSS
     - ground
     - ``sg13g2_IOPadVss``
   * - 62
     - north
     - 1430.00
     - 2767.00
     - VDD
     - power
     - ``sg13g2_IOPadVdd``
   * - 63
     - north
     - 1330.00
     - 2767.00
     - IOVSS
     - ground
     - ``sg13g2_IOPadIOVss``
   * - 64
     - north
     - 1230.00
     - 2767.00
     - IOVDD
     - power
     - ``sg13g2_IOPadIOVdd``
   * - 65
     - west
     - 105.00
     - 2310.00
     - IOVSS
     - ground
     - ``sg13g2_IOPadIOVss``
   * - 66
     - west
     - 105.00
     - 2050.00
     - IOVDD
     - power
     - ``sg13g2_IOPadIOVdd``
   * - 67
     - west
     - 105.00
     - 1790.00
     - VDD
     - power
     - ``sg13g2_IOPadVdd``
   * - 68
     - west
     - 105.00
     - 1530.00
     - VSS
     - ground
     - ``sg13g2_IOPadVss``
   * - 69
     - west
     - 105.00
     - 1270.00
     - VDD
     - power
     - ``sg13g2_IOPadVdd``
   * - 70
     - west
     - 105.00
     - 1010.00
     - VSS
     - ground
     - ``sg13g2_IOPadVss``
   * - 71
     - west
     - 105.00
     - 750.00
     - IOVDD
     - power
     - ``sg13g2_IOPadIOVdd``
   * - 72
     - west
     - 105.00
     - 490.00
     - IOVSS
     - ground
     - ``sg13g2_IOPadIOVss``

.. pin order end

Supplies
--------

The core runs from VDD at 1.2 V (1.08 to 1.32 V over the corners) and the
pad ring from IOVDD at 3.3 V (3.0 to 3.6 V). The pad cells abut, so their
VDD, VSS, IOVDD and IOVSS buses run round the whole die, and every supply
pad feeds its bus. The core pads (VDD, VSS) also feed the supply ring round
the core, which carries a TopMetal1 and TopMetal2 mesh over the whole core.
The south side has IO supply pads only, so row S and the read-channel logic
are fed through the mesh from the other three sides. All supply pads of one
net must be bonded, because the IR drop figures in ``doc/power.rst`` count
every pad as a source (15.0 mV on VDD at 1.25 times the BIST power, run
008). Each VDD pad has a VSS pad next to it, and each IOVDD pad an IOVSS
pad.

Clocks and port budgets
-----------------------

The chip has three input clocks, which are asynchronous to each other, and
forwards core_clk on ``out_clk``. Every port is sampled or launched on a
rising edge. In the functional and BIST modes the board must meet these
budgets, counted at the bond pad:

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - ports
     - budget at the pads
   * - ``core_clk``
     - 11.428 ns (87.5 MHz)
     - none, the core domain has no port of its own
     -
   * - ``rc_clk``
     - 15.151 ns (up to 66 MHz)
     - ``rc_data[11:0]``, ``rc_wobble[7:0]``
     - valid from 6.5 ns after the rc_clk edge until the next one
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - ``ring_frame``, ``ring_din``
     - valid from 18 ns after the ring_clk edge until the next one
   * - ``ring_clk``
     - 40 ns
     - ``ring_dout``, ``ring_irq``
     - valid 20 ns after the ring_clk edge
   * - ``out_clk``
     - as core_clk
     - ``out_data[7:0]``, ``out_valid``, ``out_first``, ``out_last``,
       ``out_erasure``, ``out_kind``
     - valid 5.0 ns before the next out_clk edge, held until that edge

The constraints assume a 5 pF load on every output and a board driver of
about the kit's ``sg13g2_buf_4`` on every input. The output pads are 16 mA
cells, whose delay tables reach 15 pF. Because ``out_clk`` leaves through
the same kind of pad as the data, the output bus is source-synchronous, and
the controller should sample it with ``out_clk``. The Liberty models in
``build/views`` give the chip's own setup, hold and clock-to-output times at
each corner.

Reset and mode pins
-------------------

.. list-table::
   :header-rows: 1

   * - pin
     - normal operation
     - scan shift
     - scan capture
   * - ``rst_n``
     - low at power-up, then high
     - high
     - high, or low to test the reset
   * - ``test_mode``
     - low (tie to IOVSS on the board)
     - high
     - high
   * - ``scan_en``
     - low (tie to IOVSS on the board)
     - high
     - low

``rst_n`` is asynchronous. It asserts every domain reset at once, and each
domain leaves reset on its own clock, the core and read channel two clocks
after ``rst_n`` rises and the ring four ring clocks after it, so every clock
must run for the release to finish. ``test_mode`` and ``scan_en`` must be
driven or tied on the board, because an open input pad floats. While
``test_mode`` is high, core_clk clocks every register and rc_clk and
ring_clk are ignored.

The interrupt pin ``ring_irq`` changed polarity in release 1.1, because the
drive's main controller takes its interrupt input active low. A board for
either release needs no pull resistor on it, since the output pad always
drives.

.. list-table::
   :header-rows: 1

   * - release
     - ``ring_irq`` asserted
     - ``ring_irq`` in and after reset
   * - 1.0 (f0e744d), 1.0.1
     - high
     - low
   * - 1.1
     - low
     - high

Scan test
---------

Every flop is a scan flop, and the flops form eight chains of nearly equal
length, which take the flops of rc_clk, ring_clk and core_clk in that order.
Chain ``k`` enters at ``rc_data[k]`` and leaves at ``out_data[k]``,
so the tester needs ``rc_data[7:0]``, ``out_data[7:0]``, core_clk and the
three mode pins, and holds the other inputs at fixed values. The test clock
is core_clk at up to 25 MHz (40 ns). Inputs must be valid 10 ns after the
core_clk edge and outputs are valid 10 ns before the next one
(``constraints/shift.sdc`` and ``capture.sdc``).

A pattern is loaded with ``test_mode`` and ``scan_en`` high and ``rst_n``
high, one shift per core_clk period, as many shifts as the longest chain.
The capture takes one core_clk pulse with ``scan_en`` low, and the response
is shifted out while the next pattern shifts in. The first bit of a chain
shows at ``out_data[k]`` before the first shift, because the last flop of
each chain is the output register of its port.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (05b912c, 12 bits)
     - run 017 (833a6cb, 24 bits)
   * - chains
     - 8
     - 8
   * - flops per chain
     - 456 to 457
     - 524 to 525
   * - shift through every chain, placed and routed netlists
     - passes
     - passes
   * - capture patterns, placed and routed netlists
     - 4 of 4 pass, 3,653 to 3,654 bits compared in each, no mismatch
     - 4 of 4 pass, 4,193 to 4,197 bits compared in each (3 to 7 bits
       unknown in the RTL left out), no mismatch
   * - stuck-at coverage
     - none, no ATPG tool is installed
     - none

``make check-scan`` runs both on the placed netlist, and with
``SCAN_NETLIST=build/flow/final/final.v`` on the routed one. The shift part
proves that every chain shifts and that a load of the reset control flops
cannot reset the chip in test mode. Each capture pattern is a random load of
every chain with random values on the other inputs, one capture clock and
the unload. The expected response comes from an RTL simulation that puts the
same values into the registers the flops are named after, with the SRAMs'
read data forced to the same word in both runs. Registers that reset to 1
are held inverted in the netlist, because the kit's scan flops all reset to
0, and the RTL bench takes that into account. A copy of the routed netlist
with the D inputs of two flops swapped still shifts, but fails three of the
four capture patterns.

The capture patterns check the netlist against the RTL. They are no
production test, and no stuck-at coverage figure exists, because no ATPG
tool is installed here.

Memory BIST through the ring
----------------------------

The 13 SRAMs are tested by the on-chip March C- engine, started and read
through the register ring in functional mode (``test_mode`` and ``scan_en``
low), with core_clk at its full 87.5 MHz and ring_clk at 25 MHz. A run takes
10 x 2048 core clocks, about 234 us. The ring protocol is described in
``doc/interface.rst``. Each frame is 32 ring clocks, and the response to a
frame comes back during the next one.

.. list-table::
   :header-rows: 1

   * - step
     - frame on ``ring_din``
     - meaning
   * - 1
     - 0x8100_0001
     - write CONTROL = 1, hold the core datapath in soft reset
   * - 2
     - 0x8200_0001
     - write COMMAND = 1, start BIST
   * - 3
     - 0x0300_0000, repeated
     - read STATUS until bit 9 (bist_done) is set, or wait for ``ring_irq``
       to be asserted with IRQ_ENABLE bit 9 set (high in releases 1.0 and
       1.0.1, low in release 1.1)
   * - 4
     - 0x0A00_0000
     - read BIST_FAIL, one bit per macro (0 to 9 LDC, 10 and 11 BIS, 12
       erasure)
   * - 5
     - 0x8100_0000
     - write CONTROL = 0, release the datapath

A passing chip reads STATUS with bit 9 set and bit 10 (bist_fail_any)
clear, and BIST_FAIL reads 0. A start while the datapath is not in soft
reset is refused and sets STATUS bit 13.

``make check-bist`` runs this sequence on the routed netlist with the
simulator, twice: once clean and once with one read bit of
``ldc_store[7]`` held at 1 and one of the erasure macro held at 0. The second run must report
exactly those two macros (BIST_FAIL 0x1080).

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (05b912c, 12 bits)
     - run 017 (833a6cb, 24 bits)
   * - clean run on the routed netlist
     - done about 232 us after the start, BIST_FAIL 0x0000
     - done after 5,789 ring clocks of waiting (about 232 us), BIST_FAIL
       0x0000
   * - run with the two stuck bits
     - BIST_FAIL 0x1080, STATUS bit 10 set
     - BIST_FAIL 0x1080, STATUS bit 10 set

Notch for the wobble ADC and PLL
--------------------------------

The south-west quarter of the core (the notch in the table above) is kept
free of cells for the wobble ADC and the PLL of the next version. It has no
placement rows and a hard placement blockage. It is not empty, though:

* the router may run signal wires over it on Metal2 to Metal5 (in run 008
  wires of 91 nets cross it),
* the core's TopMetal1 and TopMetal2 supply mesh covers it,
* the GDS fills it with metal, Activ and GatPoly fill squares.

An analog block placed there will need a routing blockage, a cut in the
mesh and a fill keep-out over its area. The south side has no pads between
the south-west corner and x = 1210 um, the east edge of the notch, so the
analog block's own pads can go there in a later ring.

Views
-----

``make views`` builds the views below from the final routed database, and
its last step (``scripts/check_views.py``) fails when one of them is missing,
empty or cut short. Nothing in ``build/views`` is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``altaya_wfd.gds``
     - the final GDS with seal ring and fill (linked from the layout build)
   * - ``altaya_wfd.lef``
     - abstract of the die: outline, the bond pads as pins (supply pads as
       ports of VDD, VSS, IOVDD and IOVSS), every layer in use blocked
   * - ``altaya_wfd.v``, ``altaya_wfd_pg.v``
     - routed netlist without and with supply connections, core fill cells
       left out
   * - ``altaya_wfd_min.spef``, ``_nom``, ``_max``
     - parasitics of the routed wires, nominal extraction with every
       capacitance scaled by 0.88 and 1.12 for the min and max corners
   * - ``altaya_wfd_slow.lib``, ``_typ``, ``_fast``
     - timing models of the chip at its ports, functional mode, with the
       max, nominal and min parasitics
   * - ``func.sdc``, ``bist.sdc``, ``shift.sdc``, ``capture.sdc``
     - the constraints of each mode as the timer reads them on the routed
       design, clocks propagated
   * - ``pin_order.csv``
     - the bond-pad table above

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C), with the pad ring at 3.0, 3.3 and 3.6 V. Each model is
written in a layout session of its own, because with several corners
loaded the layout tool gives every model the slow corner's clock-to-output.
The models are written without driving cells on the inputs, so the reader
adds the board's own. In run 009 the slow and fast models gave the same
port slacks as flat timing of the routed design, or up to 70 ps less on the
out_clk paths. Three limits of the models are worth knowing:

* their voltage map gives IOVDD the core voltage, although the pad delays
  come from the pad library at its own IO voltage,
* exceptions with ``-to`` or ``-through`` are left out, which can only make
  the models tighter (the crossings are bounded from clock to clock),
* they cover the functional mode only, and the test modes are timed from
  ``shift.sdc`` and ``capture.sdc``.
