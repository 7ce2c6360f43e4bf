018 Release bars on release 1.0.1
=================================

Run 017 signed off the layout of commit 833a6cb with ``--record``. The
release bars need a run of their own, and the machine of run 017 had been
replaced, so its build was gone. We cloned commit 346e0eb, which holds run
017's records and the same design files as 833a6cb, into a fresh folder
beside the locked limits, with an empty build folder, and ran

::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

which rebuilt every level, ran ``signoff run signoff/altaya_wfd.toml -j 8
--release`` and then the project's own checks. It started at 13:22 and ended
at 16:30 (3 h 08 min), exit 0. The largest process, the sign-off command's
own, held 36.7 GB resident at its peak, about 40 minutes into the run, and
25 to 29 GB through drc. The rebuilt final DEF is byte for byte run 017's
(SHA-256 a88eb815...), and ``signoff/pending`` was empty.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  placement    3 of 3 items passed, 245 s
    PASS  bench        16 of 16 items passed, 280 s
    PASS  crossings    15 of 15 items passed, 284 s
    PASS  antenna      1 of 1 items passed, 315 s
    PASS  parasitics   3 of 3 items passed, 327 s
    PASS  electrical   37 of 37 items passed, 330 s
    PASS  corners      18 of 18 items passed, 336 s
    PASS  slack        78 of 78 items passed, 338 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  grid         11 of 11 items passed, 648 s
    ...
    PASS  exceptions   3 of 3 items passed, 1185 s
    PASS  sdc          40 of 40 items passed, 1186 s
    PASS  gatesim      22 of 22 items passed, 1224 s
    PASS  power        5 of 5 items passed, 1265 s
    PASS  routing      6 of 6 items passed, 3017 s
    PASS  rtl          7 of 7 items passed, 3123 s
    PASS  mutants      2 of 2 items passed, 3349 s
    PASS  lvs          25 of 25 items passed, 3480 s
    PASS  drc          3 of 3 items passed, 10418 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
            note: not counted: 974 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_channel_mbps=1050 synth_cells=22327 die_area_um2=1.1779e+07
             core_area_um2=7.2573e+06 cell_area_um2=5.4427e+05
             wire_length_um=2.7442e+06 power_mw=43.068 period_ns=11.428
             setup_slack_ns=0.52317 hold_slack_ns=0.095263
             timed_endpoints=55076 exceptions=23 excepted_endpoints=1148
             max_delays_ns=26.579
    SIGNOFF PASS altaya_wfd: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The lines left out (``...``) are macros, ir, clocks and constrained, each
passing with the items of run 017. The record check found each of run 017's
figures within its bar, and every figure of the report equals run 017's.

Own checks
----------

Every one passed in the same make command, with the figures of run 017:

::

    SCAN PASS                   placed netlist, 8 chains of 524 to 525
                                flops; 4 capture patterns, 4,193 to 4,197
                                bits, 0 mismatches
    RESET PASS                  RTL and synthesized netlist
    BENCH PASS                  BIST through the ring: clean 0x0000,
                                two stuck bits 0x1080
    IR PASS read, IR PASS bist  bist VDD 18.41 mV, VSS 9.54 mV (214.5 mA);
                                read VDD 2.83 mV, VSS 1.89 mV (26.3 mA)
    EM PASS read, EM PASS bist  worst segment 5.4% and 28.4% of 0.7 x the
                                DC limit at 1.25 x
    signal layers PASS
    equivalence of build/flow/final/final.v: exit 0 (only 0 is a proof)

After the run, ``make views check-views pin-order`` on the same build wrote
and checked the 15 hand-off views ("VIEWS PASS: 15 views in build/views")
and the pin order ("PIN ORDER PASS: the layout matches the pad table of the
settings"), in 50 seconds.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 013 (release 1.0, ``--record``)
     - run 017 (``--record``)
     - this run (``--release``)
   * - commit
     - f0e744d
     - 833a6cb
     - 346e0eb, same design files as 833a6cb
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - goals
     - bench only
     - bench and die area
     - bench and die area
   * - setup, hold
     - +0.406, +0.069 ns
     - +0.523, +0.095 ns
     - +0.523, +0.095 ns
   * - excepted endpoints
     - 2,256
     - 1,148
     - 1,148
   * - power, wire length
     - 42.0 mW, 2.76 m
     - 43.1 mW, 2.74 m
     - 43.1 mW, 2.74 m
   * - cell area
     - 541,050 um2
     - 544,275 um2
     - 544,275 um2
   * - drc time
     - 11,078 s
     - 10,787 s
     - 10,418 s
   * - BIST IR window, VDD drop at 1.25 x
     - 15.08 mV, 10 of 13 macros active
     - 18.41 mV, 13 of 13
     - 18.41 mV, 13 of 13
   * - whole make command
     - 3 h 19 min
     - 3 h 13 min
     - 3 h 08 min

Run 013's BIST window lay at addresses above 511, where the 512x32 and
256x16 macros are idle. Run 013 did not judge the die-area goal, which the locked limits
gained later.

Not checked here: the kit's extra rules, which the sign-off command leaves
out of a release of this size.
