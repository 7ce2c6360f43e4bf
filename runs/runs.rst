Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner in the func mode unless the record says otherwise. Area is the
standard-cell area without macros and pads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
   * - 001 first placement
     - 1e7adb2
     - detailed placement, scan stitched
     - +0.096
     - 0
     - not judged (ideal clocks)
     - not run
     - not run
     - 0.391
   * - 002 first route
     - ee81b2d
     - routed, GDS merged
     - -0.097
     - -0.097
     - +0.086
     - 0
     - 0 router markers
     - 0.440
   * - 003 52% outline
     - cb48d51
     - routed, GDS merged
     - -0.711
     - not recorded
     - +0.022
     - 0
     - 0 router markers
     - 0.444
   * - 004 outline closed
     - 4dc62d7
     - routed, GDS merged
     - +0.658
     - 0
     - +0.080
     - 0
     - 0 router markers
     - 0.446
   * - 005 whole sign-off
     - 4dc62d7
     - sign-off of run 004
     - +0.658
     - 0
     - +0.080
     - 0
     - drc not finished; lvs clean
     - 0.446
   * - 006 fill and decks
     - fc38aea
     - GDS of run 004 with Active and gap fill; every check but drc
       (so_all), drc alone (so_drc3)
     - +0.658
     - 0
     - +0.080
     - 0
     - front, well and back-end decks clean but the kit's Pad.fR; density
       deck not finished; lvs clean
     - 0.446

   * - 007 whole sign-off
     - e66e731
     - whole sign-off run of run 004's layout with the fill of run 006
     - +0.658
     - 0
     - +0.080
     - 0
     - clean, density deck included (Pad.fR of the kit's pads not
       counted); lvs clean
     - 0.446
   * - 008 break fixes
     - 05b912c
     - RTL fixes for read-channel breaks, layout rebuilt to GDS; every
       check but drc and lvs
     - +0.773
     - 0
     - +0.042
     - 0
     - 0 router markers; front-end, well and back-end decks clean but
       the kit's Pad.fR; density deck not run to the end; lvs clean
     - 0.452
   * - 009 hand-off views
     - e898d9c
     - views, pin order, scan capture and memory BIST on run 008's
       routed database; no sign-off run
     - as run 008
     - as run 008
     - as run 008
     - as run 008
     - as run 008
     - 0.452
   * - 010 routed repair uncapped
     - 1edce82
     - layout rebuilt to GDS with the repair on extracted wires uncapped
       (the same final DEF as run 008); slack and electrical
     - +0.773
     - 0
     - +0.042
     - as run 008
     - 0 router markers, 0 after fill
     - 0.452
   * - 011 whole sign-off, 12 bits
     - f7b836f
     - whole sign-off of run 008's layout with --record: SIGNOFF PASS,
       28 checks, density deck included
     - +0.773
     - 0
     - +0.042
     - as run 008
     - drc pass (974 bond-pad Pad.fR markers not counted)
     - 0.452
   * - 012 24 channel bits
     - 490fefd
     - routed, GDS merged at the derived outline; sign-off but mutants,
       drc and lvs (so_rec24); mutants missed on 9f26a9b (so_mut24) and
       met on 1deae4d (so_mut24b); lvs 25 of 25 (so_lvs24)
     - +0.406
     - 0
     - +0.069
     - 5 tracks on 5 gcell edges at global route
     - 0 router markers
     - 0.541
   * - 013 whole sign-off, 24 bits
     - f0e744d
     - ``make signoff`` from a clean checkout: layout of run 012 rebuilt
       byte for byte, SIGNOFF PASS with 29 checks (density deck, lvs,
       mutants, lock) and every own check passing; release 1.0
     - +0.406
     - 0
     - +0.069
     - 5 tracks on 5 gcell edges at global route
     - drc pass (974 bond-pad Pad.fR markers not counted)
     - 0.541
   * - 014 global route without overflow
     - 4dd56bc
     - rail vias four cuts wide, routed and merged; own checks; every
       sign-off check that reads the layout or the netlist passes in
       separate ``--only`` runs (drc with the density deck 11,490 s), no
       whole run yet
     - +0.757 (flow's extraction)
     - 0
     - +0.037 (flow's extraction)
     - 0
     - 0 router markers
     - 0.542
   * - 015 release bars on release 1.0
     - f0e744d
     - ``signoff run --release`` on run 013's build: SIGNOFF PASS with 30
       checks, every figure equal to the record
     - +0.406
     - 0
     - +0.069
     - 5 tracks on 5 gcell edges at global route (as run 013)
     - drc pass (974 bond-pad Pad.fR markers not counted)
     - 0.541
   * - 016 excepted endpoints and output registers' clock
     - 656ee16
     - scan chains grouped by clock, output registers gathered in channel
       A; routed and merged; sign-off exceptions, slack, electrical and
       clocks checks pass (excepted endpoints 1,148)
     - +0.523
     - 0
     - +0.095
     - 0
     - 0 router markers
     - 0.544
   * - 017 whole sign-off for release 1.0.1
     - 833a6cb
     - ``make signoff`` from a clean checkout: SIGNOFF PASS with 29 checks
       (density deck, lvs, mutants, lock, die-area goal) and every own
       check passing; release bars not yet applied
     - +0.523
     - 0
     - +0.095
     - 0
     - drc pass (974 bond-pad Pad.fR markers not counted)
     - 0.544
   * - 018 release bars on release 1.0.1
     - 346e0eb
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout:
       SIGNOFF PASS with 30 checks, every figure equal to the record, every
       own check passing; release 1.0.1
     - +0.523
     - 0
     - +0.095
     - 0
     - drc pass (974 bond-pad Pad.fR markers not counted)
     - 0.544
   * - 019 ECO 1, ring_irq active low
     - e1cee9e
     - one inverter on 1.0.1's routed database, 3 nets rerouted; own
       checks pass; every sign-off check but drc passes, in three runs with
       ``--only``; drc not finished
     - +0.523
     - 0
     - +0.095
     - not run (incremental route)
     - 0 router markers, lvs clean, drc not finished
     - 0.544
   * - 020 decoder mends, ring_irq active low
     - 8b48156
     - whole ``make signoff`` from a clean checkout, SIGNOFF PASS with 29
       checks; bench, coverage, mutants and gate simulation again on
       c16b9d3 with the ``faults`` run
     - +0.745
     - 0
     - +0.092
     - 0
     - 0 router markers, lvs clean, drc pass
     - 0.543
   * - 021 second decoder mends
     - 8a0cb6f
     - routed and merged in the working tree; ``signoff run --only
       slack,electrical`` only; utilization 52.50%, over the target
     - +0.591
     - 0
     - +0.089
     - 1 track on 1 gcell edge
     - not run
     - 0.549
   * - 022 whole sign-off of the second decoder mends
     - 9ab9e2f
     - whole ``make signoff`` from a clean checkout, SIGNOFF PASS with 29
       checks, own checks pass; SRAM clocks 0.3 ns ahead, utilization 51.90%
     - +0.779
     - 0
     - +0.088
     - 0 edges short of tracks (2 tracks over the adjusted capacity)
     - 0 router markers, lvs clean, drc pass
     - 0.543

``signoff.csv`` is generated: ``signoff run signoff/altaya_wfd.toml --record``
wrote it in run 006 (so_all, every check but drc), again with the same
figures in run 007, and in run 008 (so_rec, every check but mutants, drc and
lvs) for the rebuilt layout, and in run 012 (so_rec24) for the 24-bit
layout. The record check of later whole runs holds their main figures to
it. Run 013 wrote the same 14 figures again, and run 015, with the release
bars, found each of them equal to the record. Run 017 wrote the figures of
the layout of run 016, whose excepted endpoints, slack, power, cell area and
wire differ from release 1.0's. Run 020 wrote the figures of the layout of
commit 8b48156, whose RTL differs from release 1.0.1's, and run 022 those of
commit 9ab9e2f.
