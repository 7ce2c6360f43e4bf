006 Active fill, the decks and the recorded figures
====================================================

The layout is run 004's (the same routed DEF); only the GDS merge changed.
Commit 2ecc556 added Active fill (GatPoly filler squares with Activ filler
squares in them) in the notch, halos and margins, let metal fill into the
free parts of the pad ring and filled the routing gaps on Metal2 to Metal4
with 2 um squares. Commit fc38aea made each fill tile read the shapes beyond
its edge. The merge takes about five minutes on 8 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (out folder)
     - commit, command
     - result
   * - so_drc2
     - 2ecc556, ``signoff run signoff/altaya_wfd.toml --only drc -j 8``
     - front-end and well decks: no marker. Back-end deck: 121 M2Fil.c,
       64 M3Fil.c and 58 M4Fil.c markers (filler squares within 0.42 um of
       drawn metal), all on fill tile lines, and the kit's 974 Pad.fR
       markers. Density deck stopped unfinished after 110 minutes.
   * - so_drc3
     - fc38aea, ``--only drc -j 4``
     - front-end and well decks: no marker. Back-end deck: only the kit's
       974 Pad.fR markers (572 on Metal2, 72 on each of Metal3 to
       TopMetal1, 114 on TopMetal2), which sign-off notes and does not
       count. Density deck still running when the runs were stopped.
   * - so_all
     - fc38aea, every check but drc, ``-j 8 --record`` (4,701 s)
     - 27 pass, routing open on its top_layer item (tool row), frozen,
       rebuilt, levels and faults not applicable; record wrote 14 figures
       to ``runs/signoff.csv``

Lines of the so_all report (times left out)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        78 of 78 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 44 nets above Metal5: core_clk on TopMetal2 at 2030.000 2707.000 um, ...
    PASS  gatesim      22 of 22 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 19 of 14227 compare points rest on 20000 random cycles ...
    PASS  mutants      2 of 2 items passed
    PASS  lvs          25 of 25 items passed
    SIGNOFF PARTIAL altaya_wfd (not signed off): 27 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

Figures from its report.json:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - decode rate (bench_channel_mbps)
     - 1050.05
   * - lines and branches covered
     - 97.9% and 97.5%
   * - mutants caught, all and control
     - 86.7% (26 of 30) and 70.0% (14 of 20)
   * - setup slack, worst mode and corner
     - +0.658 ns (func and bist, slow corner)
   * - hold slack, worst mode and corner
     - +0.080 ns (fast corner)
   * - power, read workload window
     - 38.6 mW
   * - IR drop, sign-off's own (1 x, pads as sources)
     - 1.59 mV (0.13%)
   * - wire length, vias, router markers
     - 2,350,865 um, 235,863, 0

Density
-------

The kit's density deck runs on one core. In so_drc2 it took 7 minutes for
Activ's area, 10 and 13 minutes for the two 800 um Activ window rules, 4
for GatPoly, 20 for Metal1's area, 15 for the other metals' areas together
and 31 for the first 800 um Metal1 window rule; with ten such metal window
rules the deck needs an estimated six hours. The decks' time-out on a large
die is three hours, so the configuration now sets ``patience = 3``. No
density result is in yet; drc stays in ``signoff/pending``.

Before the Active fill the die's drawn Activ was 29.6% and its GatPoly
11.0% of the die (measured with KLayout on the run 004 GDS), under the
kit's global minimums of 35% and 15%, because the notch and the margins
hold no cells. The fill adds 72,589 squares, or 1.10 mm2 of Activ and
1.34 mm2 of GatPoly (9.6 and 11.6% of the die).

``routing:top_layer`` was tried again with signoff 1.6d (so_all and a
separate ``--only routing`` run): it still counts the 44 ports on the
TopMetal2 bond pads, and stays a tool row.
