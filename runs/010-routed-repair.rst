010 Repair on extracted wires without the two-round cap
=======================================================

The repair on extracted wires, which runs between the two detailed routes,
was held to two rounds, because a third round had stopped the layout tool
with an internal error about a row index one past the last row. This run
reproduces the error on copies of the routed database, rules out the rows of
the floorplan as its cause, lifts the cap, and rebuilds the layout with
``make gds THREADS=4`` (flow of commit 1edce82). The layout tool's messages,
the panic text and the stress script are kept in ``tools/``.

Reproduction
------------

A scripted stage loaded a copy of the ``detailed_route`` database (run 008's
layout, rebuilt from commit f7b836f), set up timing as the stage does and ran
the repair with six or more rounds. With the flow's settings it ended after
two rounds by itself, from the ``antenna`` database as well as from the
routed one. Larger setup or hold margins, and a repair that takes any gain,
still ended by themselves. A slew limit of 0.6 ns in place of 1 ns leaves the
repair more than two rounds can finish. Its third round then has to repair
slews and loads one net at a time, and the layout tool stopped at the start
of that repair with an index equal to the length of its row table (553).

Cause
-----

We changed the rows of the copy and ran the same stress each time:

.. list-table::
   :header-rows: 1

   * - rows of the copy
     - result of the third round
   * - as built, top row at the core's top edge (552 row levels)
     - stops, table length 553
   * - sorted by y and x (the notch and the cut rows left them out of order)
     - stops, 553
   * - top two row levels removed, their six cells placed again
     - stops, 551
   * - top row laid across the whole core (the cut leaves it only in the two
       40 um gaps of row N)
     - stops, 553
   * - one more row above the core's top edge, under a blockage
     - stops, 554
   * - board loads taken off the output ports, or every pad cell and pad net
       held
     - stops, 553
   * - as built, the repair's plain rounds only (20 at most), as the flow
       now runs it
     - stops, 553

The failing index always equals the table's length, and the length is one
more than the number of row levels up to the highest row, whatever the rows
look like. No row sits off the site grid, every row has sites (83 at least,
after the pieces under 10 um are removed), no piece runs past the core or
its neighbour, and sorting changed nothing. The fault is in the layout
tool's lookup, which runs one past its own table in the rounds that repair
one net at a time or change a few cells near by, so the floorplan and macro
scripts stay as they are. The tool enters
those rounds only when a round's repair of all nets at once does not route,
or when a round is undone. With the flow's margins and its 1 ns slew limit
neither happens on this layout.

Fix
---

The repair now runs up to 20 rounds and ends when a round mends nothing
more. On the rebuilt layout it stopped after two rounds by itself and added
88 cells, as the capped repair had. ``make gds`` redid every stage from the
floorplan with the new scripts, and the final DEF came out the same byte for
byte, so the GDS merge had nothing to redo. The repair's own count of pins at
or over its limits (its 1 ns slew limit included) went from 331 after the
first route to 184, of which 72 are the pad pins that face the board.

::

    detailed_route hold func_fast: worst 0.042 ns, total 0.000 ns
    detailed_route setup func_slow: worst 0.483 ns, total 0.000 ns
    PASS  electrical   37 of 37 items passed
    PASS  slack        78 of 78 items passed
    figures: period_ns=11.428 setup_slack_ns=0.77322 hold_slack_ns=0.042213

.. list-table:: ``signoff run --only slack,electrical -j 4``
   :header-rows: 1

   * - figure
     - before (so_before, two rounds)
     - after (so_after, uncapped)
   * - setup, slow corner
     - +0.773 ns
     - +0.773 ns
   * - hold, fast corner
     - +0.042 ns
     - +0.042 ns
   * - hold, slow corner
     - +0.235 ns
     - +0.235 ns
   * - slew, every corner
     - 0 pins over, worst 0.177 of 0.38 ns (fast)
     - 0 pins over, worst 0.177 of 0.38 ns (fast)
   * - capacitance, every corner
     - 0 pins over, worst 37.0 of 64 fF (fast)
     - 0 pins over, worst 37.0 of 64 fF (fast)
   * - repair rounds, cells added
     - 2 (cap), 88
     - 2 (ended by itself), 88

Both runs list the 16 board-facing pad pins as held to their tables' range.
The two layouts are the same, so the table shows that lifting the cap costs
nothing here, not that it gains anything.

Hold
----

The worst hold paths end at the BIST port of S2 (``ldc_store[4]``) in every
mode. At the fast corner ``bist_addr[9]`` reaches ``A_BIST_ADDR[9]`` through
``load_slew1057`` and ``hold6026``:

.. list-table:: Worst hold path, fast corner (ns)
   :header-rows: 1

   * - item
     - value
   * - launch clock at ``bist_addr[9]``
     - 0.839
   * - clock to Q, two buffers and wire
     - 0.424
   * - capture clock at ``A_BIST_CLK``
     - 0.933
   * - uncertainty
     - 0.050
   * - reconvergence pessimism given back
     - 0.099
   * - macro hold time
     - 0.336
   * - slack
     - +0.042

The data arrives 0.424 ns after the launching clock. The macro asks for
0.336 ns of hold after its own clock, which comes 94 ps after the flop's,
and the common path gives 99 ps back, so the 50 ps of uncertainty leaves
+0.042 ns. At the slow corner the worst path is ``bist_wen`` to
``A_BIST_WEN`` of the same macro, +0.235 ns, with a hold time of 0.346 ns.

.. list-table:: SRAM input hold by port (ns)
   :header-rows: 1

   * - corner
     - functional port, worst
     - BIST port, worst
     - BIST pins under 0.1
   * - slow
     - +0.382 (``bis_store[0]`` ``A_DIN[17]``)
     - +0.235 (``ldc_store[4]`` ``A_BIST_WEN``)
     - 0
   * - fast
     - +0.125 (``bis_store[0]`` ``A_DIN[14]``)
     - +0.042 (``ldc_store[4]`` ``A_BIST_ADDR[9]``)
     - 3

The macro-input budget (every SRAM input keeps 0.1 ns beyond the SDC's 50
ps) holds for the functional port and not for the BIST port. The flow puts
its 0.15 ns of hold uncertainty only on ``A_CLK``, while the BIST inputs are
checked against ``A_BIST_CLK``, which keeps the clock's 50 ps. The flow's own
report of the same path shows 0.050 ns of uncertainty and +0.064 ns of slack,
so hold repair only held these pins to its 30 ps margin. Three S2 pins
(``A_BIST_ADDR[9]``, ``A_BIST_WEN``, ``A_BIST_ADDR[1]``) keep 0.042 to 0.087
ns at the fast corner. Giving ``A_BIST_CLK`` the same uncertainty and
rebuilding from the hold stage is left open.

Not checked
-----------

The fault is still there for a layout whose repair needs the rounds that
take one net at a time. The detailed_route stage will then stop, where the
cap used to end the repair short without a word. The IR, current density,
drc and lvs checks were not run on this layout, which is the same as run
008's. The power script now reads its extraction through SPEF and its
activity through a hook. It ran to the end on a dummy activity file, but
its figures were not compared with run 008's.
