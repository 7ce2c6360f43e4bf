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
testbench's clocks and writes a VCD of one window. The run ends with the
window, because the timer spreads a file's activity over all of its time:

* read: the workload case from 1.50 to 1.54 ms, where half 0 is read out
  (``out_valid`` high in all 3,500 cycles) while half 1 fills (2,640
  read-channel entries),
* bist: 5.5 us inside March C- element 4, where all 13 macros access in
  every cycle (see below).

``scripts/power_grid.tcl`` reads the final DEF against the technology LEF,
so that the grid has the kit's sheet and via resistances, extracts the
wires, reads the VCD and solves VDD and VSS. Each rail is fed at the pad
ring bus pin of its six supply pads. Pads are left out of the load.

The SRAM Liberty ties the access energy to A_MEN, A_WEN and A_REN alone, so
an access through the BIST port costs nothing there, and the timer treats
the enables as independent, which mixes reads and writes that never share a
cycle. We therefore count the accesses at every clock edge of the window
(``scripts/power_grid.py macros``) and correct each macro's power to the
exact figure. The same count gives the number of macros that read or write
in each cycle. ``scripts/power_grid.py check`` fails a rail with no voltage
map, no current or no drop, fails the bist workload when any cycle of its
window has fewer than 13 active macros, and fails either workload when the
count is missing. ``macros`` also fails on a dump that goes on after
``$dumpoff``.

``scripts/current_density.py`` checks every segment of the solution. It
finds the shape that holds the segment and divides the segment's current
by that shape's width, or by the number of cuts for a via. The shapes are
the grid's wires and vias, the metal of each grid via, and the supply pins
of every instance (``pin_shapes.csv``). A segment that runs from one shape
into a touching one is given the narrower width of the two. A segment on no
shape of its net fails the check.

BIST window
~~~~~~~~~~~

The sequencer in ``rtl/mbist.sv`` broadcasts one address to all macros, and
a macro takes only the addresses below its depth, so all 13 macros access
together only while the address is below 256. March C- has six elements of
2,048 addresses. Elements 0 and 5 make one access per address, elements 1
to 4 a read and then a write, and no cycle is left idle between elements.
The stretches with the address below 256 are:

.. list-table::
   :header-rows: 1

   * - element
     - operations
     - order
     - March cycles below address 256
   * - 0
     - w0
     - up
     - 0 to 255
   * - 1
     - r0 w1
     - up
     - 2,048 to 2,559
   * - 2
     - r1 w0
     - up
     - 6,144 to 6,655
   * - 3
     - r0 w1
     - down
     - 13,824 to 14,335
   * - 4
     - r1 w0
     - down
     - 17,920 to 18,431
   * - 5
     - r0
     - up
     - 18,432 to 18,687

The harness writes the BIST command and then reads STATUS once, and fails
unless BIST is busy. That read ends at 8,341.9 ns, and ``+start_ns`` counts from
there. The command's last bit is taken at the ring clock edge at 4,451.9 ns.
The request then passes a two-stage synchronizer and becomes the start
pulse, and the sequencer goes through ENTER and OPEN and registers the
enables, so the first access of the March is at core clock edge 397
(4,540 ns). March cycle c is at 4,540 + 11.428 c ns.

We use element 4, because element 5 follows it at address 0, so a window
that ends a few cycles late still has all 13 macros active. The window starts at
``+start_ns=201200`` (cycle 17,939, address 246) and lasts 5,500 ns (481
cycles, to address 6). That is 19 cycles after the stretch begins and 12
before element 5. A 9.4 us dump from ``+start_ns=200800`` confirms the
timing: 13 macros access from March cycle 17,920 to 18,687 and fewer on
either side. The old window (40 us from 100 us) lay in elements 2 and
3 at addresses above 511, where only the ten 2048x64 macros access.

Results
-------

The figures are from ``make check-ir check-em`` in run 017 (``make signoff``
from a clean checkout of commit 833a6cb).

.. list-table::
   :header-rows: 1

   * - workload
     - grid power
     - VDD drop at 1.25 x
     - VSS drop at 1.25 x
     - worst segment (of 0.7 x limit)
     - active macros per cycle
   * - bist
     - 257.4 mW (214.5 mA)
     - 18.41 mV
     - 9.54 mV
     - 28.4% (VSS TopMetal2)
     - 13 in all 481 cycles
   * - read
     - 31.6 mW (26.3 mA)
     - 2.83 mV
     - 1.89 mV
     - 5.4% (VDD Metal1)
     - 1 to 4 (1,580, 1,754, 159 and 7 of 3,500 cycles)

On the layout of run 014 (commit 835878f) the old BIST window gave 210.2 mW, 15.22 and 7.64 mV,
and 23.5% on the worst wire. Part of the difference is the dump. The
harness used to read the status after the window, so the VCD went on for
2.6 us after ``$dumpoff`` and the activity was spread over 42.6 us. With
the dump ending on the window, the old window gives 240.8 mW and 17.43 and
8.67 mV. The rest is the 512x32 and 256x16 macros, which are active in the
new window, which gave 256.4 mW and 18.36 and 9.38 mV on that layout.

Every solved segment is now checked. The shapes that carry them in the
BIST solution are:

.. list-table::
   :header-rows: 1

   * - shape
     - layers
     - VDD segments
     - VSS segments
     - worst (of 0.7 x limit)
   * - grid wires
     - Metal1, Metal5, TopMetal1, TopMetal2
     - 47,030
     - 45,504
     - 28.4%
   * - grid vias
     - Via1 to TopVia2
     - 75,590
     - 73,036
     - 11.7%
   * - via landings
     - Metal4, Metal5, TopMetal1
     - 16,333
     - 15,959
     - 16.3%
   * - SRAM pins (VDD!, VDDARRAY!, VSS!)
     - Metal4
     - 7,696
     - 7,716
     - 6.8%
   * - pad ring pins
     - TopMetal1, TopMetal2
     - 75
     - 9
     - 14.2%
   * - two touching pad ring pins
     - Metal2 to TopMetal2
     - 1,108
     - 1,108
     - 28.2%
   * - standard cell pins
     -
     - 0
     - 0
     -

The rows from the via landings down, about 17% of the segments, were
skipped before. Via
landings are the metal of the rail via stacks and of the Metal5 stripes'
vias onto the SRAM pins. Every Metal1 segment lies on a followpin rail, so
no segment is carried by a standard cell pin alone. The segments between
touching pad ring pins run through the ring's Metal2 to TopMetal2 buses
from one pad or filler into the next. One VSS segment runs from a pad ring
pin into a via landing.

.. image:: bist_drop_vdd.png
   :width: 600
   :alt: VDD drop map in BIST at 1.25 x power

The map shows the VDD drop at 1.25 times the BIST power, at every cell and
macro supply pin, in 20 um cells from blue (no drop) through green and
yellow to red at the 24 mV limit. It is written from the run above by
``scripts/drop_map.py build/flow/power/bist/VDD.voltage.csv doc/bist_drop_vdd.png``.

Both workloads meet the IR and current limits. The BIST drop on VDD leaves
5.6 mV under the limit, and its worst pin is in channel A at x 2342,
y 1819. On the 12-bit layout, with the mesh at a 75.6 um pitch, the old
BIST window gave 24.89 mV on VDD, because the SRAMs and the logic of
channel A between N2/N3 and M2/M3 lie far from every pad. Halving the mesh
pitch to 37.8 um brought it to 14.94 mV. The heaviest wire is the TopMetal2
ring by the north VSS pad at x 2528. The heaviest pin shape is the Metal4
bus of the pad ring by the east VDD pad at y 860 (28.2%), and every via is
under 12% of its limit. The read window is far below the plan's estimate
of half the BIST power, because the read side reads one word per output
byte and the write side writes one word in eight.

What is not checked
-------------------

* The BIST window holds element 4's reads and writes. Element 0 writes in
  every cycle, which costs 155 pJ against an average of 139 pJ per
  2048x64 access, but its 256 cycles below address 256 end before the
  harness has read the status.
* Power is taken at the typical corner, as for the sign-off figure. The
  1.25 factor is meant to cover the fast corner's higher supply.
