020 Whole sign-off of the layout with the decoder mends and ring_irq active low
===============================================================================

The RTL takes ECO 1's polarity of ``ring_irq`` (commit eac4eab) and three
decoder mends (commit 2cbccea): the flywheel keeps the predicted frame number
while it is locked with a valid number, the row splitter takes an address
field only when its four RS(9,5) syndromes are zero, and a break in the
entry stream drops lock and cuts the row in progress before any entry from
after the gap. The chip was laid out again from synthesis with the floorplan
of release 1.0.1. The repair on extracted wires stops after two rounds
(tools/), since its undone second round otherwise led into a third that
stops the router with LPN-0009.

We cloned commit 8b48156 into a fresh folder beside the locked limits, with
an empty build folder, and ran

::

    make signoff THREADS=8

It started at 03:43 and the sign-off run's drc ended at 07:10 (drc 12,019 s into the run, SIGNOFF PASS at 07:11). The layout
took 8 minutes from synthesis to the merged GDS. The final DEF (SHA-256
9bbbb8f2f5e0f1d3...) is byte for byte that of the working build from which
the layout was first judged. The largest process held 36.9 GB resident
(``time -v`` on the make command).

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 12 s
            note: the design has 21309 of the 64000 cells planned
    PASS  structure    6 of 6 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 205 s
    PASS  placement    3 of 3 items passed, 300 s
    PASS  grid         11 of 11 items passed, 329 s
    PASS  crossings    15 of 15 items passed, 350 s
    PASS  equiv        6 of 6 items passed, 354 s
    PASS  bench        16 of 16 items passed, 393 s
    PASS  parasitics   3 of 3 items passed, 394 s
    PASS  electrical   37 of 37 items passed, 400 s
    PASS  corners      18 of 18 items passed, 405 s
    PASS  slack        78 of 78 items passed, 407 s
    PASS  coverage     3 of 3 items passed, 812 s
    PASS  macros       15 of 15 items passed, 818 s
    PASS  gatesim      22 of 22 items passed, 1486 s
    PASS  exceptions   3 of 3 items passed, 1486 s
    PASS  clocks       32 of 32 items passed, 1486 s
    PASS  constrained  33 of 33 items passed, 1487 s
    PASS  power        5 of 5 items passed, 1487 s
    PASS  sdc          40 of 40 items passed, 1488 s
    PASS  ir           2 of 2 items passed, 3545 s
    PASS  routing      6 of 6 items passed, 3683 s
    PASS  rtl          7 of 7 items passed, 3890 s
            note: not a full proof: 50 of 15988 compare points rest on 
            20000 random cycles (core.wobble.s2_error[10], core.wobble.s2_error[11], 
            core.wobble.s2_error[12] and 47 more)
    PASS  mutants      2 of 2 items passed, 4106 s
    PASS  lvs          25 of 25 items passed, 4444 s
    PASS  drc          3 of 3 items passed, 12019 s
            note: the kit's extra rules were not run: decks.extra_rules is 
            false in a design of over 10,000 cells
            note: not counted: 974 markers inside black boxes, where a bond 
            pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, 
            Pad.fR_TM1, Pad.fR_TM2)
    N/A   levels       no macro is a hardened block with a gds and no 
            netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not 
            compared
    figures: bench_channel_mbps=1050.1 synth_cells=22694 
            die_area_um2=1.1779e+07 core_area_um2=7.2573e+06 cell_area_um2=5.4259e+05 
            wire_length_um=2.7881e+06 power_mw=42.168 period_ns=11.428 
            setup_slack_ns=0.74501 hold_slack_ns=0.092233 timed_endpoints=55558 
            exceptions=23 excepted_endpoints=1152 max_delays_ns=26.579
    SIGNOFF PASS altaya_wfd: 29 passed; not applicable: frozen, rebuilt, 
            levels, faults, record

Own checks
----------

After SIGNOFF PASS the make command ran the project's own checks: scan and
reset passed, and check-bist was stopped by a kill meant for a copy of the
same checks that we had started beside the sign-off run's drc. We ran the
rest on the same build at once (``make -k check-bist check-ir check-em
equiv-routed check-layers THREADS=8``), and every one passed:

::

    SCAN PASS                   8 chains of 530 to 531 flops; 4 capture
                                patterns, 4,240 to 4,241 bits compared, 0 mismatches
    RESET PASS                  RTL and routed netlist, ring_irq high
    BENCH PASS                  BIST through the ring: clean 0x0000,
                                two stuck bits 0x1080
    IR PASS read, IR PASS bist
    EM PASS read, EM PASS bist
    signal layers PASS
    equivalence of build/flow/final/final.v: exit 0 (only 0 is a proof)

Bench cases of the mends (second part)
--------------------------------------

The commits after 8b48156 add the bench run ``faults`` with the cases
``sync_id``, ``fields`` and ``flush``, each seen to fail on the RTL of
eac4eab and to pass on that of 2cbccea, and bring the model, the unit
benches and the documents in step. They leave the RTL, the constraints and
the layout scripts as they are. On commit c16b9d3, in the working build
whose final DEF is the one above, we ran

::

    signoff run signoff/altaya_wfd.toml --only lock,design,bench,coverage,mutants,gatesim -j 6

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  gatesim      24 of 24 items passed, 345 s
    PASS  mutants      2 of 2 items passed, 748 s
    figures: bench_channel_mbps=1050.1
    SIGNOFF PARTIAL altaya_wfd (not signed off): 6 passed

Coverage is 98.70% of lines (2,204 of 2,233) and 97.71% of branches (768 of
786). The mutants caught are 27 of 30 and 15 of 20. The survivors are 0, 13,
19, 90, 91, 94, 105 and 107: ``make units`` catches 13, 19 and 94 with
benches and proves 0, 90, 91 and 105 equivalent where they are read, and 107
(the row splitter's test of a field byte's position, held true) has no check
yet. ``.ci/run`` passed on a clean clone of 655f7f4 with an empty HOME in
1,699 s.

Hand-off views
--------------

``make views check-views pin-order`` in the working build, whose final DEF
is byte for byte this run's, wrote all 15 hand-off views: VIEWS PASS and
PIN ORDER PASS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 017 (release 1.0.1)
     - run 020 (8b48156)
   * - cells from synthesis, routed
     - 22,327, 20,933
     - 22,694, 21,309
   * - setup, every mode, slow corner
     - +0.523 ns
     - +0.745 ns
   * - hold, every mode and corner
     - +0.095 ns
     - +0.092 ns
   * - utilization of the free area, routed
     - 52.05%
     - 51.89%
   * - rtl check points on random cycles
     - 47 of 15,856
     - 50 of 15,988
   * - bench runs
     - 11
     - 11 (12 with ``faults``, second part)
   * - excepted endpoints
     - 1,148
     - 1,152
   * - power (sign-off)
     - 43.07 mW
     - 42.17 mW
   * - IR drop at 1.25 x, BIST (VDD, VSS)
     - 18.41, 9.54 mV
     - 18.39, 9.20 mV
   * - IR drop at 1.25 x, read (VDD, VSS)
     - 2.83, 1.89 mV
     - 2.74, 1.71 mV
   * - worst supply segment, BIST and read
     - 28.4%, 5.4%
     - 28.3%, 6.0%
   * - scan chains
     - 8 of 524 to 525 flops
     - 8 of 530 to 531 flops
