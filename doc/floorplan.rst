Floorplan
=========

The die is 4100.16 x 2872.80 um. A ring of 72 IO pads surrounds a core of
3380.16 x 2147.04 um (7042 sites by 568 rows), whose south-west quarter is
left empty for the wobble ADC and PLL of the next version. The thirteen SRAMs
sit in three rows, and the logic fills the two channels between them, the
corridors through the rows and slot S1. All coordinates below are die
coordinates in microns. The settings live in ``flow/settings.tcl``, one block
per stage, and the stage scripts find every pad and macro in the netlist by
its port, master or hierarchical name.

Sizes
-----

From the die edge inward we have 70 um of seal ring space, the 70 um bond
pads and the 180 um deep pad cells, 320 um in all. The core starts 40 um
further in, which leaves room for the supply ring. Its lower edge is moved up
to the next row boundary (96 rows of 3.78 um, 362.88 um), so the bottom margin
is 42.88 um.

The width comes from row M. Four 2048x64 macros (784.48 um each), two 80 um
corridors and one 40 um gap take 3337.92 um, and 21.12 um on each side keeps
the 20 um halos inside the core. The height is three macro rows (626.7 um),
two 111.24 um channels and the edge margins (20 um at the bottom, 24.46 um at the
top, which rounds the core to whole rows). The channel height is derived
below from the routed cell area.

.. list-table::
   :header-rows: 1

   * - row or channel
     - y (um)
     - contents
   * - row N
     - 1858.76 to 2485.46
     - N1 to N4, LDC half 0, R0, pins south
   * - channel A
     - 1747.52 to 1858.76
     - buffer controller, output port, BIST sequencer, port registers of rows N and M
   * - row M
     - 1120.82 to 1747.52
     - M1 to M4, LDC half 1, MX, pins north
   * - channel B
     - 1009.58 to 1120.82
     - decoder datapath, BIST repeater slice, port registers of row S
   * - row S
     - 382.88 to 1009.58
     - notch, S1, S2 and S3, all MX, pins north

The notch covers the quarter of the core by width and height, rounded out to
whole sites and rows: 845.28 x 551.88 um (146 rows), from (360, 362.88) to
(1205.28, 914.76). Above it, channel B widens down to the notch, and the
rows there join channel B at its west end. It has no rows and a hard placement blockage.

Macros
------

.. list-table::
   :header-rows: 1

   * - slot
     - macro (end of the instance name)
     - lower left (um)
     - orientation
   * - N1, N2, N3, N4
     - ``ldc_store[0]`` to ``ldc_store[3]``
     - x 381.12, 1205.60, 2070.08, 2934.56, y 1858.76
     - R0
   * - M1, M2, M3, M4
     - ``ldc_store[5]`` to ``ldc_store[8]``
     - same x, y 1120.82
     - MX
   * - S2, S3
     - ``ldc_store[4]``, ``ldc_store[9]``
     - x 2070.08, 2934.56, y 382.88
     - MX
   * - S1, north edge
     - ``bis_store[0]``, ``erasure_store``
     - (1205.60, 818.24), (1662.24, 890.80)
     - MX
   * - S1, below
     - ``bis_store[1]``
     - (1205.60, 546.90)
     - MX

LDC macros 0 to 4 form half 0 and 5 to 9 half 1, as the wrappers are
numbered. In S1 the first BIS macro and the erasure macro stand side by side
with a 40 um gap (693.44 um together), their top edges level with S2 and S3.
The second BIS macro sits 80 um below the first, so the two face each other
across a 40 um strip of rows between their halos. That strip opens east under
the erasure macro and joins channel B through the 171 um gap between S1 and
S2. The FIFO's write side takes the rows along the south edge of S1.

Every macro has a 20 um halo, which the rows are cut around. The cut leaves
rows of two sites between the core edge and the outer macros' halos, which
the macro stage removes, because no cell fits there. Macro pins lie
off the routing grid in any case, so the positions are only held to the
0.005 um manufacturing grid.

Free area and utilization
-------------------------

The free area is the core less the union of the notch and every macro grown
by its halo. ``scripts/utilization.py`` computes it from a DEF and divides
the area of every cell but fillers into it. Antenna diodes count, because
they take sites like any other cell.

The macros fix the width and the height of all three macro rows, so only
the two channels are left to size. Slot S1 has about 0.32 mm2 free beside
and below its three macros, but S2 and S3 set the height of row S, so that
area can't be taken out. The core edge margins leave 1 to 3 um free beyond
the halos, and the row M corridors stay at 80, 40 and 80 um for the
crossing nets. Each micron taken from both channels removes 2 x 3380.16 um2
of free area, and the notch (a quarter of the core height) gives 423 um2
back, so the free area falls by 6338 um2 per micron of channel height.

We size the channels from the routed cell area. At 12 channel bits per cycle
the first routed layout had 180 um channels, and the derivation gave 78.3 um,
built as 81 um (0.4462 mm2 of cells in 0.8662 mm2, 51.51%). At 24 bits the
logic grows by about a fifth, and we derived the channels again from routed
layouts at 24 bits, with the same L, slots and corridors.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - free area at 81 um (12-bit outline)
     - 0.8662 mm2
   * - routed cell area at 24 bits, 105.57 um channels
     - 0.5330 mm2, 52.59% of 1.0135 mm2
   * - routed cell area at 24 bits, 109.35 um channels
     - 0.5395 mm2, 52.23% of 1.0329 mm2
   * - free area for 52%
     - 0.5395 / 0.52 = 1.0375 mm2
   * - channel height for 52%
     - 109.35 + (1.0375 - 1.0329) / 0.006338 = 110.1 um
   * - channel height built, A and B
     - 111.24 um, the next height at which the core is a whole number of rows
   * - free area at 111.24 um
     - 1.0457 mm2
   * - routed cell area at 111.24 um
     - 0.5385 mm2, 51.50%
   * - core
     - 3380.16 x 2147.04 um (568 rows)
   * - die
     - 4100.16 x 2872.80 um

The core must stay a whole number of rows of 3.78 um, so the two channels
grow together in steps of 1.89 um, and the top margin stays at 24.46 um. The
notch remains a quarter of the core's height, rounded out to 146 rows. The
placed design has these areas:

.. list-table::
   :header-rows: 1

   * - area
     - mm2
   * - core
     - 7.2573
   * - notch
     - 0.4665
   * - macros
     - 5.1039
   * - free of macros, halos and notch
     - 1.0457
   * - placement rows in it
     - 1.0056

The corridor blockages take about 0.08 mm2 of the rows, so the placer's
target density is set to 0.70.

Pads
----

Pads are placed by their lower-left position along their side, south and
north from west to east, east and west from south to north. Positions are
whole microns, because the pad rows have 1 um sites. The read-channel pads
start at the notch's east edge, so their wires reach S1 through the south
margin and the S1/S2 gap. The north signal pads are centred on the N2/N3
corridor (x 1990.08 to 2070.08), where ``core_clk`` sits (1990 to 2070). The
output bus sits on the east side around channel A. Supply pads are spread with
IO fillers between them and their neighbours, because some of the kit's
supply pads break its rules where they abut another pad.

.. list-table:: South, pitch 100 um
   :header-rows: 1

   * - position (um)
     - pads
   * - 1210, 1310
     - IOVSS, IOVDD
   * - 1410 to 2510
     - ``rc_data[11]`` down to ``rc_data[0]``
   * - 2610
     - ``rc_clk``
   * - 2710 to 3410
     - ``rc_wobble[7]`` down to ``rc_wobble[0]``
   * - 3510, 3610
     - IOVDD, IOVSS

.. list-table:: East, pitch 95 um
   :header-rows: 1

   * - position (um)
     - pads
   * - 345 to 820
     - VDD, VSS, IOVDD, IOVSS, VSS, VDD
   * - 915 to 1295
     - ``out_kind``, ``out_erasure``, ``out_last``, ``out_first``, ``out_valid``
   * - 1390 to 2055
     - ``out_data[0]`` up to ``out_data[7]``
   * - 2150
     - ``out_clk``
   * - 2245, 2340
     - IOVSS, IOVDD

.. list-table:: North, pitch 100 um
   :header-rows: 1

   * - position (um)
     - pads
   * - 1190 to 1490
     - IOVDD, IOVSS, VDD, VSS
   * - 1590 to 1890
     - ``ring_din``, ``ring_dout``, ``ring_irq``, ``ring_frame``
   * - 1990
     - ``core_clk``
   * - 2090 to 2390
     - ``ring_clk``, ``rst_n``, ``test_mode``, ``scan_en``
   * - 2490 to 2790
     - VSS, VDD, IOVSS, IOVDD

.. list-table:: West, pitch 260 um
   :header-rows: 1

   * - position (um)
     - pads
   * - 450 to 2270
     - IOVSS, IOVDD, VSS, VDD, VSS, VDD, IOVDD, IOVSS

Corridors and crossing nets
---------------------------

Over a macro only Metal5 is free for signals, and it runs east-west, so every
net between channel B and channel A crosses row M in a corridor, and every net
from the north pads crosses row N in the N2/N3 corridor. Metal1 to Metal5
tracks follow the site width (0.48 um) and a ninth of the row height
(0.42 um), so every cell pin is on a track, and a corridor carries one upright
track per 0.48 um on each of Metal2 and Metal4.

.. list-table::
   :header-rows: 1

   * - corridor
     - width (um)
     - tracks on Metal2 and Metal4 together
   * - N2/N3
     - 80
     - 332
   * - M1/M2
     - 40
     - 166
   * - M2/M3
     - 80
     - 332
   * - M3/M4
     - 80
     - 332

Row M thus offers 830 upright tracks. The report stage counts a net as
crossing a row when it has pins on both sides of it. On the first placement
386 nets crossed row M and 6 crossed row N. That is more than the 280 we
planned, because the count also takes in the scan chains, the scan enable
tree and the resets.

The first global route still overflowed in the corridors, by about 60
upright tracks across the M2/M3 corridor, because the placer had filled
the 40 um of rows between the halos with logic whose pins took Metal2. The
corridors of rows N and M now carry a hard placement blockage from halo to
halo, so every track in them serves a crossing net, and the route has no
overflow.

With 80 um channels the crossing nets fan out into 40 um of rows. The first
global route of that outline overflowed by 19 to 64 horizontal tracks on
Metal3 and Metal5, all within about 200 um of the M2/M3 corridor's two
mouths (around (2080, 1040) in channel B and (2240, 1740) in channel A).
Lowering the capacity cut there to 0.2 on Metal3 and 0.05 on Metal5 cleared
it. A placement density limit of 45% around the mouths made the route far
worse, because it pushed the port registers away from the macro pins.

Power grid
----------

The core ring runs on TopMetal1 and TopMetal2 in the 40 um between the core
and the pads (two 10 um wires per layer, 3 um apart, 6 um off the core) and
connects to the supply pins of the pads. A mesh of 5 um stripes at a 37.8 um
pitch on TopMetal1 and TopMetal2 covers the core. The Metal1 rails follow the
rows and reach TopMetal1 through via stacks, so no Metal5 is drawn over the
channels. The rails stop at the core edge. When they ran on to the ring they
formed a path from the ring to the first mesh stripe in parallel with the
mesh, and in BIST a west rail in channel A carried 116% of its Metal1 limit
over the 75 um from the ring to the first VDD stripe.

With the rails cut back and the mesh at a 75.6 um pitch, the VDD drop at
1.25 times the BIST power was 24.89 mV, over the 24 mV limit. The worst
points lay in channel A between N2/N3 and M2/M3, at the SRAMs' ``VDD!`` pins
and the logic around them, far from every pad. We solved the grid of that
layout again with only the mesh redrawn:

.. list-table:: BIST VDD drop at 1.25 x with the mesh redrawn
   :header-rows: 1

   * - TopMetal1 and TopMetal2 mesh
     - VDD drop (mV)
   * - 5 um at 75.6 um (as built)
     - 24.98
   * - 5 um at 37.8 um
     - 14.96

The denser mesh also doubles the TopVia1 connections to the SRAMs' Metal5
stripes, so it does better than wider stripes of the same metal area. With
the logic's load alone, 10 um stripes at 75.6 um cut the drop by 27% and
5 um stripes at 37.8 um by 37%. The denser mesh costs twice the via stacks
from Metal1, one every 18.9 um along each rail. A stack as wide as the
stripe closed 10 to 12 of the 15 upright Metal2 and Metal4 tracks of the
7.2 um gcell that held it, and at 24 channel bits global routing overflowed
on such gcells in channel A (run 014). The rail vias are therefore four cuts
wide (1.4 um), which gives each of those gcells about seven tracks a layer
back. A cut level of a rail stack then has 5 ohm instead of 1.7, and the
busiest stack carries 27 uA at 1.25 times the BIST power, 2.4% of the
limit that ``make check-em`` applies to its cuts.

Each macro gets its own grid of 4 um Metal5 stripes at a 50 um pitch that
cross its upright Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and reach
the TopMetal1 mesh. The short ``VDD!`` pins run only 38.8 um in from the pin
edge, so a VDD stripe must land in that band. The stripes count from the
macro's lower edge in either orientation, VDD first, and an 8 um offset is
the value that serves all three sizes in R0 and MX: the nearest VDD stripe
ends 12 um from the pin edge in R0, and 18.7, 33.3 and 10.8 um from it in MX
for the 2048x64, 512x32 and 256x16. An offset that misses one of them (such
as VSS first) leaves the short pins of every MX 2048x64 unconnected, which
the floorplan check reports. No core supply pad sits on the south
side, so row S and channel B are fed through the mesh from the west, north
and east.

Scan
----

After the floorplan every flop is replaced by its scan twin
(``sg13g2_dfrbp_1`` by ``sg13g2_sdfrbp_1``, ``sg13g2_dfrbpq_1`` by
``sg13g2_sdfrbpq_1`` and likewise for the 2x sizes) under its own name, with
the test enable on ``scan_en``. After global placement the flops are
grouped by their functional clock (rc_clk, then ring_clk, then core_clk),
each group is ordered in 60 um bands from south to north, alternately east
and west, and the whole order is cut into eight chains whose lengths differ
by one at most. Chain ``k`` starts at the read-channel input register that
``rc_data[k]`` already feeds and ends at the output register of
``out_data[k]``. The scan-in path thus stays within rc_clk in the functional
modes, and no chain ends on a synchronizer's first stage.

The grouping by clock matters in the functional modes. A scan data pin is
timed whatever ``scan_en`` holds, because the flop's Liberty gives its setup
and hold arcs no condition, so a chain link from a flop of one clock to a
flop of another is a path between the two clocks, and the crossing
exceptions cover it. An order by placement alone made about 290 such links,
and their number moved with every change of placement. The four-cut rail
vias of run 014 added ten, and each is counted under the bound and under
the hold exception of its crossing in func and in bist, which gave 40 more
excepted endpoints. Grouped by clock, the chains have ten links between
clocks, and the count depends only on how many flops each clock has. They
lie where a chain head meets a group of another clock, at the two
boundaries between groups, and where chain 0 leaves its ring_clk flops for
its output register. The stitch stage prints the count for every chain.

``scan_en`` reaches every
enable through a buffer tree of fanout 8 grouped by placement.

Clock trees
-----------

core_clk and ring_clk enter through their north pads and the N2/N3
corridor, and rc_clk through its south pad next to S1. In functional mode the muxes in ``clock_reset`` pass rc_clk
and ring_clk to their own registers, and in test mode they pass core_clk to
every register. The tree builder follows core_clk through both muxes, so a
single tree balances every sink (the flops, the 13 clock gates and the
13 SRAM clock pins), and shift mode sees one balanced clock. rc_clk and
ring_clk only get a short trunk each up to their mux.

The kit's Liberty limits every net to a fanout of 8, clock nets included, so
leaf clusters hold 8 sinks at most. The tree buffers its trunk about every
150 um (the least distance the builder takes). The corridors have no free
rows, so where the trunk crosses row M one wire runs about 1 mm between
buffers. Skew is bounded to 0.25 ns, because sign-off holds the registers on port paths to 300 ps of the
mean arrival. ``out_clk`` is core_clk forwarded through its pad and is no sink
of the tree. The output bus is timed against the out_clk pad, whose own delay
into 5 pF makes out_clk arrive about 3 ns after the output registers' clock,
so the output bus has ample setup and hold (2.47 ns setup slack at the slow
corner, 0.251 ns hold slack at the fast one).

The 13 registers behind the ``out_`` pads are moved after global placement
into channel A, in rows of five westward from x 3300, where the channel's
other flops end, and detailed placement legalizes them with the rest. Left
where the placer put them, they lay up to 1.8 mm apart, on branches of the
tree about 0.2 ns apart. Gathered, they share three leaves under one buffer.
Gathered further east, by the ``out_data`` pads, they formed a cluster of
their own, the builder reached it through a branch of weak buffers, and
balancing the rest against that branch made the whole tree about 1.2 ns
later (3.77 to 4.01 ns estimated after the tree, against 2.63 to 2.73 ns at
x 3300).

.. list-table:: Tree of core_clk after the tree stage, commit 656ee16
   :header-rows: 1

   * - figure
     - value
   * - sinks, as the tree builder counts them
     - 4,225
   * - buffers and inverters
     - 1,012
   * - levels
     - 22
   * - insertion delay, estimated
     - 2.63 to 2.73 ns
   * - skew, estimated, clock gates and SRAMs included
     - 0.10 ns
   * - largest slew at a register
     - 85 ps

With 80 um channels the rows lie up to 980 um apart across a macro row, so
the trunk needs more levels than it did with 180 um channels (13 levels,
about 2.1 ns).

The SRAM clock pins (``A_CLK`` and ``A_BIST_CLK`` of all 13 macros) are
built 0.3 ns ahead of the registers at the slow corner. A macro input needs
0.3 to 0.4 ns of hold at the fast corner, against 0.15 ns of clock-to-output
from the flop that drives it, so on a balanced tree almost every
flop-driven macro input took delay cells. The read path, which binds setup,
gains the same 0.3 ns, and write data, address and enables keep several ns
to spare. The tree stage gives those pins a clock latency of -0.3 ns, which
the tree builder builds into the tree as skew and then drops from the SDC.
That saves about 200 hold cells, and 0.6 points of utilization after
routing (run 022). Larger advances saved more hold cells but made the tree
itself larger.

Sign-off's clocks check holds the registers on port paths to a spread
around their mean clock arrival, at every corner. Because the design has
macros, the bar for each clock is 3% of its period or 500 ps, whichever is
larger. That gives 0.5 ns for core_clk and rc_clk and 1.2 ns for ring_clk,
whose period is 40 ns. The check reads the arrival at each register's clock
pin. On the layout of commit 656ee16 it gave:

.. list-table:: Port registers, worst distance from the mean arrival (ns), sign-off clocks check
   :header-rows: 1

   * - clock
     - registers
     - slow
     - typical
     - fast
     - bar
   * - core_clk
     - 13
     - 0.007 (``out_erasure``)
     - 0.006
     - 0.005
     - 0.5
   * - rc_clk
     - 20
     - 0.004 (``input_wobble[4]``)
     - 0.005
     - 0.005
     - 0.5
   * - ring_clk
     - 170
     - 0.091 (``ring_irq``)
     - 0.035
     - 0.021
     - 1.2

Every figure also meets the tighter bar without macros (2% or 300 ps). The
same check gave 0.088, 0.019 and 0.065 ns at the slow corner on release
1.0's layout (run 013), and 0.213 ns for core_clk on the layout with
four-cut rail vias (run 014), where ``out_data[4]`` to ``out_data[7]`` hung
on a branch in which a ``sg13g2_buf_1`` drove seven leaf buffers.

Up to commit 76e6e50 the project also measured these arrivals with a script
of its own, which read an output register at its output pin and so added
its clock-to-output delay into the pad wire (0.34 to 0.87 ns at the slow
corner). That inflated core_clk to 0.415 ns and ring_clk to 1.1 ns on run
014's layout. The script repeated the sign-off check and was dropped.

After the tree the stage sets ``clock_tree_built``, reads the functional SDC
again for the port budgets, propagates the clocks and repairs setup to a
margin of 0.1 ns.

Hold
----

Hold is repaired in the functional mode and in both scan modes at once, each
at the slow and fast corner. In shift and capture the scan inputs
(``rc_data[7:0]``) and ``rst_n`` reach their first registers ahead of a
4 ns tree, so their paths need about 1.7 ns of delay at the slow corner. The
SRAM clock pins get 0.15 ns of hold uncertainty instead of the SDC's 50 ps,
so every macro input keeps 0.1 ns beyond what the estimate shows, and the
rest of the design keeps 30 ps. Both clock pins of each macro get it, the
functional ``A_CLK`` and ``A_BIST_CLK``, against which the BIST inputs are
checked. With ``A_CLK`` alone, three of S2's BIST inputs kept only 0.04 to
0.09 ns at the fast corner (run 010). Hold is repaired three times, because every step that makes
wires more exact makes some short paths shorter.

.. list-table:: Hold cells
   :header-rows: 1

   * - step
     - cells added
   * - after the tree, on placement estimates
     - 519
   * - on global routes
     - 617
   * - on extracted wires, with setup and slew repair
     - 88 cells of every kind
   * - in the final design, named ``hold*``
     - 1,166, of which 790 are delay cells

That is fewer than the one delay cell per flop-driven SRAM input that the
budget allowed, because most SRAM inputs are driven through the BIST and
functional selection logic rather than straight from a flop.

The constraints carry no exception on the scan data pins. Each scan input
reaches its chain's first scan data pin as it reaches that register's data
pin, so the path is timed against rc_clk in the functional modes, and the
delay that shift and capture hold needs there is repaired within that
budget. The flow reads the same constraints as sign-off.

Routing
-------

Signals route on Metal2 to Metal5, with Metal1 for pin access only. Global
routing cuts the capacity of Metal2 by 30%, of Metal3 by 20%, of Metal4 by
10% and of Metal5 by 5% to leave room for pin access and the detailed
router. Cuts of 65% and 50%, as the kit's notes suggest for speed, left the
row M corridors short of upright tracks.

The SRAM LEFs carry no antenna values, so the router can't see the gate
area behind an SRAM input or a gate that an SRAM drives. Before global
routing, every such pin gets an ``sg13g2_antennanp`` diode next to it (4,002
diodes). After global routing the remaining antenna nets are repaired with
diodes at a 10% ratio margin, and the detailed router cures the rest.

.. list-table:: Layout stages with 81 um channels
   :header-rows: 1

   * - stage
     - run time (s)
     - result
   * - cts
     - 38
     - setup slack 0.97 ns (slow), hold still open
   * - hold
     - 9
     - hold slack 0.19 ns (slow), 0.05 ns (fast)
   * - global_route
     - 76
     - 12 tracks of overflow after the first pass and 65 after the repair,
       most of them on Metal3 in channel A, setup slack 0.72 ns, hold
       0.16 and -0.01 ns
   * - antenna
     - 2
     - three antenna nets, one left to the detailed router
   * - detailed_route
     - 82
     - no router markers, no antenna nets, 88 cells added on extracted wires
   * - fill
     - 3
     - filler cells only

Every stage from the tree on times the wires with the platform's layer and
via RC scaled by 1.12, which is how sign-off derives its slow-corner
extraction. Sign-off still read the buffer's read-side paths (``side_data``
to ``byte_data``) about 0.5 ns worse than the flow's own extraction, because
there an ``a22oi_1``, a ``nand2_1`` and a ``buf_1`` each drove a long wire
with 1.1 to 2 ns of slew. From global routing on, the repair therefore
works to a slew limit of 1 ns, well below the kit's. At global route it
found 727 nets over that limit and 466 over the fanout limit, inserted 804
buffers and resized 994 cells. Setup is repaired there to a margin of
0.3 ns, which the estimate already met, and on extracted wires to 0.4 ns.
The detailed routes read 0.99 ns of setup slack before that repair, against
-0.37 ns without the slew limit.

The repair on extracted wires also mends slew and capacitance. It runs
until a round mends nothing more, which takes two rounds on the current
layout (run 010). A round that has to repair slews one net at a time, or
change a few cells near by, stops the layout tool with an internal error in
its site lookup. That happened with 80 and 81 um channels, and run 010 shows
that the rows of the floorplan play no part in it. The fault is described
in ``tools/README.rst``.

.. list-table:: Slack on extracted wires after detailed routing (ns)
   :header-rows: 1

   * - mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - func
     - 0.965
     - 4.672
     - 0.231
     - 0.049
   * - shift
     - 17.65
     - 24.14
     - 0.213
     - 0.049
   * - capture
     - 15.86
     - 23.43
     - 0.213
     - 0.049

Total negative slack is zero in every scene by the flow's own extraction.
The SRAM inputs' hold slack includes their extra 0.1 ns.

Sign-off (slack, electrical, placement, macros, grid, routing and antenna)
passes timing and every slew and load limit on this layout. The layout
before the slew limit read -0.052 ns there on one read-side endpoint,
against 0.425 ns by the flow's own extraction.

.. list-table:: Sign-off slack, worst of every mode (ns)
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - slow
     - 0.658 (func and bist)
     - 0.196 (shift and capture)
   * - typical
     - 3.941 (func and bist)
     - 0.133 (shift)
   * - fast
     - 4.715 (func and bist)
     - 0.080 (every mode)

The worst setup path is still the read side's ``side_data[10]`` to
``byte_data[5]``. The only failing item is the routing check's count of the
44 bond-pad nets on TopMetal2, which the pad ring needs.

Filler cells and GDS
--------------------

Every gap in the rows gets a plain filler cell (``sg13g2_fill_1`` to
``sg13g2_fill_8``). The kit's decap cells are left out, because they break
rule M1.b.

``scripts/gds_merge.py`` reads the final DEF with the kit's LEF files and
layer map, takes every cell from the kit's GDS (standard cells, pads, bond
pads and the three SRAMs), places the kit's seal ring at the origin and adds
fill in the design's top cell, in tiles, inside the seal ring's inner edge:

* Metal fill: a grid of squares, 5 um on Metal1 to Metal5 and 10 um on
  TopMetal1 and TopMetal2, which covers about half of the free area. The
  squares keep 1.2 um (3 um on the top metals) from any shape of their
  layer. They stay off the outlines of standard cells on Metal1, where the
  rails and pins leave no room, and of SRAMs up to Metal4, which carry their
  own; pads, bond pads, vias and the seal ring are read by their shapes, so
  the free parts of the pad ring are filled too (the I/O fillers have no
  Metal2).
* Gap fill on Metal2 to Metal4: a second grid of 2 um squares, 0.6 um from
  every shape of the layer, the first grid's squares included, which fills
  the gaps that the routing leaves over the logic. It is there for the
  800 um windows over the small SRAMs and the logic of slot S1, whose
  routing layers sat closest to the 25% window minimum.
* Active fill: a 4.3 um GatPoly filler square with a 3.9 um Activ filler
  square centred in it, on a 5.2 um grid, wherever no standard cell, SRAM or
  pad lies within 2 um (the cells' NWell reaches 0.39 um beyond their
  outline) and no drawn Activ, GatPoly, Cont, implant, well, TRANS or block
  mark lies within 1.2 um. It lands in the notch, the halos and the
  margins around the core and the pad ring. The sizes keep the filler
  rules (Activ filler width 1 to 5 um and space 0.42 um, GatPoly filler
  width 0.7 to 5 um and space 0.8 um, GatPoly over Activ filler 0.18 um, 1.1
  um to drawn diffusion, poly and contacts, 1.0 um to NWell). The standard
  cells' own filler cells carry diffusion and poly, so the rows need none;
  without this fill the die's Activ and GatPoly stayed under the kit's
  global minimums of 35% and 15%, because the notch and the margins are
  empty.

The kit's own fill script did not finish its metal step in ten minutes, and
reading every cell's shapes on Metal1 was as slow, so the outlines stand in
for them. Reading the pads' shapes for the Active fill was as slow (their
contact arrays), so the pads' outlines keep it away. The whole merge takes
about five minutes on 8 threads.

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF and these settings to the
plan and fails on the first of these that is broken: utilization above 52%,
a row or cell in the notch, a cell in a halo or outside the core, a pad out of
its side or order, a macro out of its slot, turned, off the manufacturing grid
or overlapping another, a row of macros that is not level, a flop left
unswapped, a chain that does not run from ``rc_data[k]`` to the ``out_data[k]``
register, chains out of balance, a ``scan_en`` net with fanout above 8,
signal layers outside Metal1 to Metal5, and Metal5 stripes outside the
macros.
