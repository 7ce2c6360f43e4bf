008 Read-channel break fixes and the layout rebuilt
===================================================

A new bench run, ``break``, stops the read channel on a chosen entry of the
workload, seeks, and checks that cluster 0x400 reads out with every row
before the cut whole and every row from it erased. We swept the break over
every entry from 10780 to 10960, one row period, with the bench built from
the RTL of commit e66e731. It failed at two offsets in each row:

::

    break at entry 10949, byte 250 of cluster 0x400, row 5: out_erasure 1
    break at entry 10950, byte 3 of cluster 0x400, row 6: out_erasure 0
    break at entry 10950, byte 17 of cluster 0x400, row 34: out_erasure 0

The second is a real fault. A sync accepted in the first entry after the
break was still passed on as a row start one entry after the loss, which
cancelled it, so rows of the new track were stored into cluster 0x400 as
rows 34 onward with no erasure flag. Commit 9613fe7 lets no such sync start
a row. The first is a row whose code and lookahead entry had arrived before
the break, which the reference model keeps and the decoder cut. Commit
c76ed72 makes a lost mark cut the row one entry later than a row start. With
both, all 181 break entries pass, and the specification now says when a
break keeps a row.

The run breaks one, two and three entries after row 5's end, with a
power-on reset between. The first of these also catches a mutant that had
survived (the lost cut on a countdown of 0), and a second read of OFFERED in
the overflow run catches the inverted snapshot request synchronizer. A check
at a core clock of twice the ring period caught nothing under sign-off's own
mutant and was dropped.

Layout
------

``make gds`` rebuilt synthesis and every layout stage from the new RTL with
the settings of run 004, in about five minutes of layout and five of GDS
merge. The repair added more buffers this time (``buf_1`` to ``buf_16``
+533) and fewer delay cells (-196), so the cell area grew by 1.2%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004 (e66e731)
     - run 008
   * - synthesized logic cells
     - 15,432
     - 15,406
   * - placed cells, cell area
     - 28,522, 0.446 mm2
     - 28,846, 0.452 mm2
   * - utilization of the free area (target 52%)
     - 51.5%
     - 52.1%
   * - sign-off setup, slow corner
     - +0.658 ns
     - +0.773 ns
   * - sign-off hold, fast corner
     - +0.080 ns
     - +0.042 ns
   * - wire length
     - 2.35 m
     - 2.42 m
   * - power, read window
     - 38.6 mW
     - 38.9 mW
   * - BIST drop at 1.25 x, VDD and VSS
     - 14.9, 7.6 mV
     - 15.0, 7.4 mV
   * - read drop at 1.25 x, VDD and VSS
     - 2.4, 1.5 mV
     - 2.5, 1.6 mV
   * - worst current density
     - 23.1% of the bar
     - 23.1% of the bar
   * - clock arrival off the mean, slow corner (bar with macros)
     - core_clk 0.324, ring_clk 0.936 ns
     - core_clk 0.347, ring_clk 1.059 ns (0.5, 1.2)
   * - bench, gate simulation
     - 11 runs, 22 items
     - 12 runs, 24 items
   * - coverage, lines and branches
     - 97.9%, 97.5%
     - 98.2%, 97.5%
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 15 of 20

Runs
----

.. list-table::
   :header-rows: 1

   * - run (out folder)
     - commit, command
     - result
   * - so_rest
     - 60da16c, ``signoff run signoff/altaya_wfd.toml --only`` every check
       but mutants, drc and lvs, ``-j 4``
     - 25 pass; routing open only on its top_layer item (tool row)
   * - so_bench3
     - 05b912c, ``--only lock,design,bench,coverage,gatesim -j 4``
     - 5 pass: 12 runs, 24 gate-simulation items
   * - so_rec
     - 05b912c, the checks of so_rest, ``-j 4 --record``
     - the same 25 pass and the same figures; wrote the 14 figures of
       ``runs/signoff.csv``
   * - so_mut4
     - 05b912c, ``--only mutants -j 4``
     - pass: 27 of 30 (90%), 15 of 20 (75%)
   * - own checks
     - 60da16c, ``make check-ir check-em check-skew check-layers
       check-scan check-reset check-placed check-floorplan``
     - every one passes

Commit 60da16c differs from 05b912c only in the testbench, so the layout
and every check of so_rest but bench, coverage and gatesim hold for both.

lvs and drc first hold the GDS to the database, a step of about 24 GB
that could not run beside run 007, which held as much. They ran once run
007 had ended (so_decks2, ``--only lvs,drc -j 8``, on this
layout): the database step took 58 minutes, lvs passed 25 of 25 items,
the front-end and well decks gave no marker and the back-end deck only the
kit's 974 bond-pad Pad.fR markers (572 on Metal2, 72 on each of Metal3 to
TopMetal1, 114 on TopMetal2), as on run 007's layout. The run was stopped
in the density deck, which needs about three hours, so sign-off gave no
drc verdict for this layout.

The survivors left are a high counter bit (bit 14 of the clusters-out
count), the BIST compare of one BIS macro, which only a faulty macro shows,
the test-mode reset select of the ring power bypass, the snapshot
acknowledge compare stuck at 1, which only tears a snapshot under real
metastability, and four that a reading of the RTL suggests are equivalent
at the ports (the BIS lane register without reset, two config-write decodes
that reload the same values, and the field-done condition without its byte
term). No proof was run for those four.
