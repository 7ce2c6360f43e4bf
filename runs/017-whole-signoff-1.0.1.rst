017 Whole sign-off of the layout for release 1.0.1
==================================================

This is the whole sign-off run of the layout with four-cut rail vias (run
014), scan chains grouped by clock and the output registers gathered in
channel A (run 016). We cloned commit 833a6cb into a fresh folder beside the
locked limits, with an empty build folder, and ran

::

    make signoff THREADS=8

which synthesizes, proves the netlist equal to the RTL, lays the chip out to
the merged GDS, runs ``signoff run signoff/altaya_wfd.toml -j 8 --record``
and then the project's own checks. It started at 05:47 and ended at 09:01
(3 h 13 min). Drc with the density deck took 10,787 s, on one core, with
nothing beside it. The largest process held 37.0 GB resident (``time -v``
on the make command). The rebuilt final DEF is byte for byte the one of the
working build of commit 656ee16 that run 016 judged.

The locked limits now hold the die area as a goal (at most 11,779,000 um2),
and this is the first whole run that judged it.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
            note: the design has 20933 of the 64000 cells planned
    PASS  structure    6 of 6 items passed, 27 s
    PASS  placement    3 of 3 items passed, 326 s
    PASS  equiv        6 of 6 items passed, 352 s
    PASS  crossings    15 of 15 items passed, 362 s
    PASS  antenna      1 of 1 items passed, 376 s
    PASS  bench        16 of 16 items passed, 395 s
    PASS  coverage     3 of 3 items passed, 423 s
    PASS  grid         11 of 11 items passed, 429 s
    PASS  parasitics   3 of 3 items passed, 441 s
    PASS  electrical   37 of 37 items passed, 443 s
    PASS  corners      18 of 18 items passed, 444 s
    PASS  slack        78 of 78 items passed, 445 s
    PASS  clocks       32 of 32 items passed, 1311 s
    PASS  constrained  33 of 33 items passed, 1311 s
    PASS  exceptions   3 of 3 items passed, 1312 s
    PASS  sdc          40 of 40 items passed, 1312 s
    PASS  gatesim      22 of 22 items passed, 1353 s
    PASS  macros       15 of 15 items passed, 1406 s
    PASS  power        5 of 5 items passed, 2872 s
    PASS  routing      6 of 6 items passed, 3937 s
    PASS  ir           2 of 2 items passed, 3971 s
    PASS  rtl          7 of 7 items passed, 4183 s
            note: not a full proof: 47 of 15856 compare points rest on
            20000 random cycles (core.wobble.s2_error[10], ... and 44 more)
    PASS  mutants      2 of 2 items passed, 4433 s
    PASS  lvs          25 of 25 items passed, 4559 s
    PASS  drc          3 of 3 items passed, 10787 s
            note: the kit's extra rules were not run: decks.extra_rules is
            false in a design of over 10,000 cells
            note: not counted: 974 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_channel_mbps=1050 synth_cells=22327 die_area_um2=1.1779e+07
             core_area_um2=7.2573e+06 cell_area_um2=5.4427e+05
             wire_length_um=2.7442e+06 power_mw=43.068 period_ns=11.428
             setup_slack_ns=0.52317 hold_slack_ns=0.095263
             timed_endpoints=55076 exceptions=23 excepted_endpoints=1148
             max_delays_ns=26.579
    SIGNOFF PASS altaya_wfd: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The goals check read ``die_area_um2 1.1779e+07 (at most 1.1779e+07)``; the
die is 4100.16 x 2872.80 um, 11,778,940 um2. The record check does not apply
to a run that writes the record, and ``runs/signoff.csv`` now holds this
run's figures.

Own checks
----------

Every one passed in the same make command:

::

    SCAN PASS                   8 chains of 524 to 525 flops; 4 capture
                                patterns, 4,193 to 4,197 bits compared, 0 mismatches
    RESET PASS                  RTL and routed netlist
    BENCH PASS                  BIST through the ring: clean 0x0000,
                                two stuck bits 0x1080
    IR PASS read, IR PASS bist
    EM PASS read, EM PASS bist
    signal layers PASS
    equivalence of build/flow/final/final.v: exit 0 (only 0 is a proof)

The supply figures at 1.25 times the workload's power:

.. list-table::
   :header-rows: 1

   * - workload
     - grid power
     - VDD drop
     - VSS drop
     - worst segment (of 0.7 x DC limit)
     - macros accessing per cycle
   * - bist
     - 257.4 mW (214.5 mA)
     - 18.41 mV
     - 9.54 mV
     - 28.4% (VSS TopMetal2 ring)
     - 13 in all 481 cycles
   * - read
     - 31.6 mW (26.3 mA)
     - 2.83 mV
     - 1.89 mV
     - 5.4% (VDD Metal1 rail)
     - 1 to 4

The capture patterns now compare 4,193 to 4,197 bits each and leave out 3
to 7 bits that the RTL model holds unknown. ``make views`` on this run's
database wrote all 15 hand-off views and ``make check-views`` and ``make
pin-order`` passed on them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 013 (release 1.0, f0e744d)
     - run 017 (833a6cb)
   * - setup, every mode, slow corner
     - +0.406 ns
     - +0.523 ns
   * - hold, every mode and corner
     - +0.069 ns
     - +0.095 ns
   * - excepted endpoints
     - 2,256
     - 1,148
   * - port registers off their mean, slow corner (sign-off clocks)
     - core_clk 0.088, rc_clk 0.019, ring_clk 0.065 ns
     - core_clk 0.007, rc_clk 0.004, ring_clk 0.091 ns
   * - power (sign-off)
     - 42.0 mW
     - 43.1 mW
   * - cell area (sign-off)
     - 541,050 um2
     - 544,275 um2
   * - utilization of the free area
     - 51.74%
     - 52.05%
   * - wire
     - 2.76 m
     - 2.74 m
   * - global route overflow
     - 5 tracks on 5 gcell edges
     - 0
   * - BIST IR drop VDD, VSS at 1.25 x
     - 15.08, 7.49 mV (window with 10 macros active)
     - 18.41, 9.54 mV (13 macros in every cycle)
   * - worst supply segment, BIST
     - 23.5% (grid wires only)
     - 28.4% (every solved segment)
   * - whole run
     - 3 h 19 min
     - 3 h 13 min

What is still open
------------------

* The release bars (``make signoff SIGNOFF_FLAGS=--release``) have not yet
  been applied to this build.
* The routed utilization is 52.05% against the 52% of the outline's
  derivation (run 016).
* ring_clk's port registers reach 0.091 ns off their mean, where release
  1.0 had 0.065 ns, inside both bars.
