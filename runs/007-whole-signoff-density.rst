007 Whole sign-off run with the density deck
============================================

A whole sign-off run read the layout of run 004 with the fill of run 006
(commit e66e731, ``signoff run signoff/altaya_wfd.toml -j 8 --record``,
build/so_whole6), in every mode at the slow, typical and fast corners with
extracted parasitics. It is the first run in which the kit's density deck
finished. It ran from 02:56 to 07:10, 15,115 s, most of it in the density deck.

.. list-table::
   :header-rows: 1

   * - group
     - checks
     - result
   * - function
     - bench, coverage, mutants, gatesim
     - pass: 11 runs on the RTL, 22 gate-simulation items, 26 of 30 and 14
       of 20 mutants
   * - logic
     - size, equiv, rtl, structure, crossings
     - pass
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass: setup +0.658 ns, hold +0.080 ns
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
     - pass, apart from routing's top_layer item (open, tool row)
   * - decks
     - drc, lvs
     - lvs passes (25 of 25). drc: the GDS holds the database's cells and
       wires, and the deck item passes (591 KLayout rules and the density
       rules, no marker counted; the kit's 974 bond-pad Pad.fR markers are
       noted and not counted). The one failing item is the stale pending
       row for drc, which sign-off asks to remove

The run's lines for drc and routing (times and black-box notes left out)::

    FAIL  drc          3 of 4 items passed, 15115 s
            fail pending/*: nothing fails under the pending row altaya_wfd:drc: remove the row
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 974 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    OPEN  routing      5 of 6 items passed, 1672 s
            fail top_layer: 44 nets above Metal5: core_clk on TopMetal2 at 2030.000 2707.000 um, ...
    PASS  lvs          25 of 25 items passed, 5171 s
    SIGNOFF FAIL altaya_wfd (not signed off): 27 passed; failed: drc; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The verdict is FAIL only because ``signoff/pending`` still listed drc. The
row is removed now, which leaves routing's top_layer item, a tool row, as
the only open item of that layout. The ``--record`` of this run wrote the
same 14 figures as run 006 (no change to ``runs/signoff.csv``).

The density deck's table:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - kit's bounds
   * - Activ
     - 39.13%
     - 35 to 55%
   * - GatPoly
     - 22.64%
     - at least 15%
   * - Metal1
     - 42.84%
     - 35 to 60%
   * - Metal2
     - 41.25%
     - 35 to 60%
   * - Metal3
     - 49.63%
     - 35 to 60%
   * - Metal4
     - 51.83%
     - 35 to 60%
   * - Metal5
     - 48.05%
     - 35 to 60%
   * - TopMetal1
     - 38.56%
     - 25 to 70%
   * - TopMetal2
     - 36.06%
     - 25 to 70%

No 800 um window broke the kit's window bounds (25 to 65% for Activ, 25 to
75% for the metals); ``density.lyrdb`` holds no marker.

Timing of the density deck
--------------------------

The deck ran on one core as before. The database step ahead of the decks
took 75 minutes in this run, with the mutants and the IR check beside it,
and the front-end, well and back-end decks then took eight minutes.

.. list-table::
   :header-rows: 1

   * - step of the density deck
     - start
   * - Activ area, 800 um Activ windows
     - 04:11
   * - GatPoly, Metal1 to Metal5 areas
     - 04:39
   * - first 800 um Metal1 window rule (M1Fil.h)
     - 05:10
   * - second (M1Fil.k)
     - 05:41
   * - Metal2 window rules
     - 06:15
   * - Metal3 to Metal5 window rules, TopMetal areas
     - 06:48
   * - slit rules (Slt.i) on every metal
     - 06:56
   * - end
     - 07:10

Each Metal1 window rule took about half an hour, each Metal2 one 17
minutes, and the deck 2 hours 57 minutes in all.

The fixes of run 008 came after this run, so its figures are those of the
layout before them.
