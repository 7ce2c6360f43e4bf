Power grid and IR drop
======================

The core is fed by six VDD/VSS pad pairs, two each on the north, east and
west edges. A TopMetal1 and TopMetal2 ring in the 40 um between the core and
the pads takes their pad ring bus pins, a 5 um TopMetal1 and TopMetal2 mesh
at 37.8 um pitch covers the core, Metal1 rails follow the rows and reach the
mesh through via stacks, and 4 um Metal5 stripes at 50 um pitch cross the
SRAMs' Metal4 supply pins. VDDARRAY! of every SRAM is tied to VDD, so the
grid has two rails.

Budget
------

Memory BIST on all 13 macros is the heavier workload. A 2048x64 access costs
122 pJ (read) or 155 pJ (write) at the typical corner, so ten of them at
87.5 MHz draw about 120 mW, and with the logic we expected 160 to 180 mW. The
limits are:

.. list-table::
   :header-rows: 1

   * - quantity
     - limit
   * - static drop per rail at 1.25 times peak power
     - 2% of 1.2 V, 24 mV
   * - wire current
     - 0.7 x DCCURRENTDENSITY of the technology LEF (Metal1 0.7 mA/um,
       Metal2 to Metal5 1.4 mA/um, TopMetal1 10.5, TopMetal2 11.2)
   * - via current
     - 0.7 x the LEF value per cut (Via1 to Via4 0.28 mA, TopVia1 0.98 mA,
       TopVia2 7 mA)

Static drop is linear in current, so we solve the grid at the workload's own
power and multiply the worst drop by 1.25. Segment currents are multiplied
by 1.25 in the same way before they are compared with the limits.

Method
------

A harness (``tests/power/power_tb.sv``) runs the final netlist on the
testbench's clocks and writes a VCD of one window:

* read: the workload case from 1.50 to 1.54 ms, where half 0 is read out
  (``out_valid`` high in all 3,500 cycles) while half 1 fills (2,640
  read-channel entries),
* bist: 40 us from 100 us after the BIST command, inside March C-.

``scripts/power_grid.tcl`` reads the final DEF against the technology LEF,
so that the grid has the kit's sheet and via resistances, extracts the
wires, reads the VCD and solves VDD and VSS. Each rail is fed at the pad
ring bus pin of its six supply pads. Pads are left out of the load.

The SRAM Liberty ties the access energy to A_MEN, A_WEN and A_REN alone, so
an access through the BIST port costs nothing there, and the timer treats
the enables as independent, which mixes reads and writes that never share a
cycle. We therefore count the accesses at every clock edge of the window
(``scripts/power_grid.py macros``) and correct each macro's power to the
exact figure. ``scripts/power_grid.py check`` fails a rail with no voltage
map, no current or no drop. ``scripts/current_density.py`` matches every
solved segment to its grid wire or via and divides by its width or by its
number of cuts.

Results
-------

Database: the routed and filled layout of run 012 (commit 490fefd, 24
channel bits, 111.24 um channels), which release 1.0 rebuilds byte for byte.
Run with ``make check-ir check-em``. Run 013 (``make signoff`` on a clean
checkout of f0e744d) gave the same figures.

.. list-table::
   :header-rows: 1

   * - workload
     - grid power
     - VDD drop at 1.25 x
     - VSS drop at 1.25 x
     - worst wire use (0.7 x limit)
   * - bist
     - 210.2 mW (175.2 mA)
     - 15.08 mV
     - 7.49 mV
     - 23.5% (VSS TopMetal2)
   * - read
     - 30.6 mW (25.5 mA)
     - 2.60 mV
     - 1.58 mV
     - 17.7% (VDD TopMetal2)

The 12-bit layout gave 14.94 and 7.59 mV for BIST and 2.37 and 1.50 mV for
the read, with 23.1% as the worst wire use. The wider logic adds little
current, and the grid is the same.

.. image:: bist_drop_vdd.png
   :width: 600
   :alt: VDD drop map in BIST at 1.25 x power

The map shows the VDD drop at 1.25 times the BIST power, at every cell and
macro supply pin, in 20 um cells from blue (no drop) through green and
yellow to red at the 24 mV limit. It is written by
``scripts/drop_map.py build/flow/power/bist/VDD.voltage.csv doc/bist_drop_vdd.png``.

Both workloads meet the IR and current limits. On the 12-bit layout, with the mesh at a 75.6 um
pitch the BIST drop on VDD was 24.89 mV, because the SRAMs and the logic of
channel A between N2/N3 and M2/M3 lie far from every pad. Halving the mesh
pitch to 37.8 um brought it to 14.94 mV, which leaves 9 mV under the limit.
The heaviest wire is the TopMetal2 ring by the north VSS pad at x 2490,
and every via is under 10% of its limit. The read window is far below the
plan's estimate of half the BIST power, because the read side reads one
word per output byte and the write side writes one word in eight.

Clock arrival at the port registers
-----------------------------------

``scripts/clock_skew.tcl`` finds the registers behind the ``rc_`` and
``ring_`` inputs and in front of the ``out_`` and ``ring_`` outputs by their
paths, and writes each one's clock insertion delay. It runs once for each of
the slow, typical and fast corners, each in a session of its own, on the
routed layout's parasitics scaled to that corner's extraction corner.
``scripts/clock_skew.py`` compares the worst distance from the mean with the
specification's bar (2% of the period or 300 ps, and 3% or 500 ps with
macros), and fails when a corner or a clock has no register. Run with
``make check-skew``. The figures are those of commit f2a9f00's check on the
layout of run 012 (commit 490fefd).

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - registers
     - mean insertion ns
     - worst off mean ns
     - bar ns (with macros)
   * - slow
     - core_clk
     - 13
     - 4.959
     - 0.272
     - 0.300 (0.500)
   * - slow
     - rc_clk
     - 20
     - 3.567
     - 0.011
     - 0.303 (0.500)
   * - slow
     - ring_clk
     - 104
     - 3.549
     - 1.161
     - 0.800 (1.200)
   * - typical
     - core_clk
     - 13
     - 3.006
     - 0.134
     - 0.300 (0.500)
   * - typical
     - rc_clk
     - 20
     - 2.130
     - 0.006
     - 0.303 (0.500)
   * - typical
     - ring_clk
     - 104
     - 2.106
     - 0.673
     - 0.800 (1.200)
   * - fast
     - core_clk
     - 13
     - 1.872
     - 0.071
     - 0.300 (0.500)
   * - fast
     - rc_clk
     - 20
     - 1.298
     - 0.004
     - 0.303 (0.500)
   * - fast
     - ring_clk
     - 104
     - 1.269
     - 0.409
     - 0.800 (1.200)

The check passes on the bar with macros at every corner. At the slow corner
ring_clk exceeds the tighter bar (``ring_irq`` arrives 1.161 ns after the
mean, 39 ps inside 1.2 ns), and core_clk meets it.

What is not checked
-------------------

* About a fifth of the solved segments lie on cell and macro pin shapes
  rather than on grid wires, and the current density check skips them.
* In the BIST window the address is above 511, so the 512x32 and 256x16
  macros are idle. With all 13 accessing at once the load is about 7 mW
  higher.
* Power is taken at the typical corner, as for the sign-off figure. The
  1.25 factor is meant to cover the fast corner's higher supply.
