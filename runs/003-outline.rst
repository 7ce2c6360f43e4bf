003 Layout at the 52% outline
=============================

Run 002 routed clean at 180 um channels, but its placed and routed cells
filled only about 30% of the area free of macros, halos and the notch. This
run builds the outline that the specification's 52% gives, from the routed
cell area of run 002 (``build/flow_outline``, flow of commit cb48d51).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - routed cell area at 180 um channels
     - 0.4396 mm2
   * - free area needed at 52%
     - 0.8453 mm2
   * - free area per micron of both channels
     - 6,338 um2
   * - channel height for exactly 52%
     - 78.3 um, built at 80 um for channels A and B
   * - core, die
     - 3380.16 x 2082.78 um, 4100.16 x 2808.54 um
   * - final utilization
     - 52.01% (placed 45.7%)

Only the channels can give the area. Row S's height is fixed by S2 and S3, so
the spare corner of slot S1 stays, and the edge margins have 1 to 3 um
spare. The shorter die needed the east pad pitch cut from 105 to 95 um and
the west from 290 to 260 um.

The first global routes overflowed by 15 to 64 tracks within about 200 um of
the row M corridor mouths. Lowering the capacity cut to 0.2 on Metal3 and
0.05 on Metal5 cleared it; a placement density cap around the mouths made it
far worse (52,764). Channels of 110 and 90 um routed without overflow at
about 46%, to global route only.

The Metal1 rails now stop at the core edge. Joined to the core ring, they
carried ring current in parallel with the mesh to the first stripe 75 um in,
which gave the 116% current-density miss of run 002; the worst BIST Metal1
use is now 15.4%.

.. list-table::
   :header-rows: 1

   * - check
     - run 002 (180 um)
     - run 003 (80 um)
   * - global route overflow
     - 0
     - 0, one Metal2 track after hold repair
   * - router markers
     - 0
     - 0
   * - sign-off setup, slow corner
     - -0.097 ns
     - -0.711 ns (7 endpoints)
   * - BIST VDD drop at 1.25 x
     - 21.5 mV
     - 24.9 mV (limit 24)
   * - worst current density, BIST
     - 116%
     - 30.8% (TopMetal2)
   * - hold cells
     - 913
     - 1,536

The setup and capacitance misses come from a workaround. The post-route
electrical repair crashed the layout tool on this outline (an index out of
range in its site lookup), so it was skipped, and the read select
path in channel A kept slews of 1.5 to 1.75 ns. The flow's own report read
+0.120 ns there. The next pass repairs slew and setup before detailed
routing, with sign-off's RC, and widens the mesh for the BIST drop.
