004 Outline closed for setup, slew and the BIST drop
====================================================

Run 003 reached the 52% outline with three misses: setup -0.711 ns in the
read select path of channel A, one buffer over its capacitance limit, and a
BIST VDD drop of 24.9 mV at 1.25 x against 24 mV. This run (flow of commit
4dc62d7, ``build/flow_outline``) fixes all three.

Setup and slew. Scaling the stage RC by 1.12, as sign-off extracts at the
slow corner, and adding 0.3 ns of setup margin at global route was not
enough. That run signed off at -0.052 ns on one endpoint while the flow's
extraction read +0.425 ns, because weak cells (``a22oi_1``, ``nand2_1``,
``buf_1``) still drove the long read select wires with 1.1 to 2 ns of slew. A
1 ns slew limit from global route on fixed it: the repair there inserted 804
buffers and resized 994 cells. The post-route electrical repair now runs
for two rounds. Its third round crashed the layout tool (an index one past
the last row) at both 80 and 81 um channels, for a cause we have
not found.

Grid. Re-solving the previous layout with only the mesh redrawn gave 24.98
mV at a 75.6 um pitch and 14.96 mV at 37.8 um, since the finer pitch also
doubles the vias down to the SRAM stripes. Wider stripes at the old pitch
did less. No Metal5 was added in the channels.

Channels. With the new repair the 80 um outline read 53.7% (29,419 cells),
so the channels went to 81 um.

.. list-table::
   :header-rows: 1

   * - check
     - run 003
     - run 004
   * - sign-off setup, slow corner
     - -0.711 ns
     - +0.658 ns
   * - sign-off hold, fast corner
     - +0.022 ns
     - +0.080 ns
   * - electrical
     - 1 capacitance miss
     - pass
   * - BIST drop at 1.25 x, VDD and VSS
     - 24.9, 11.3 mV
     - 14.9, 7.6 mV
   * - read drop at 1.25 x, VDD and VSS
     - 4.3, 2.4 mV
     - 2.4, 1.5 mV
   * - worst current density (BIST)
     - 30.8%
     - 23.1% (VSS TopMetal2 ring)
   * - utilization
     - 52.01%
     - 51.51%
   * - router markers
     - 0
     - 0

::

    PASS  placement 3/3, grid 11/11, antenna 1/1, macros 15/15
    PASS  electrical 37 of 37
    PASS  slack 78 of 78
    FAIL  routing 5 of 6 (top_layer: 44 nets above Metal5)
    figures: core_area_um2=7.0529e+06 cell_area_um2=4.4621e+05 setup_slack_ns=0.658 hold_slack_ns=0.0797

Port-register clock arrival passes the bar with macros (3% or 500 ps) at both
corners; at the slow corner core_clk (0.324 ns off the mean) and ring_clk
(0.936 ns) are over the tighter bar for registers without macros.

Not run here: density and the DRC and LVS decks, which the whole sign-off run
on this layout covers. The floorplan check passes on the placed DEF; on the
final DEF it reports chain balance and scan_en findings, because repair adds
buffers there, and it is not meant for that stage.
