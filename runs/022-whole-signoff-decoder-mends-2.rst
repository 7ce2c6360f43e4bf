022 Whole sign-off of the second decoder mends
===============================================

Run 021 left the layout of the RTL of commit 8a0cb6f at 52.50% of the free
area, over the 52% target, with a core_clk tree 0.7 ns later and 7 levels
deeper than run 020's and 1,118 hold cells against 988. We rebuilt run 020's
RTL (8b48156) to the hold stage beside the new one and compared them stage
by stage.

Cause
-----

The two layouts part at hold repair, not at the tree:

.. list-table:: Utilization of the free area by stage, same scripts
   :header-rows: 1

   * - stage
     - RTL of 8b48156
     - RTL of 8a0cb6f
     - 8a0cb6f, SRAM clocks ahead
   * - detailed placement
     - 46.27%
     - 46.44%
     - 46.44%
   * - clock tree and setup repair
     - 47.11%
     - 47.20%
     - not taken
   * - hold repair after the tree
     - 47.74% (463 hold cells)
     - 48.37% (810)
     - 48.09% (606)
   * - global route and its repair
     - not taken
     - 52.47%
     - 51.85%
   * - routed
     - 51.89% (run 020)
     - 52.50% (run 021)
     - 51.90%

After the tree, 265 SRAM inputs of the ten 2048x64 macros missed hold at the
fast corner on placement estimates, against 25 with the RTL of 8b48156. In
the path we read, ``ldc_address[12]`` to ``A_ADDR[1]`` of ``ldc_store[6]``,
the placement repair had left the flop driving the macro pin directly, where
it had put a buffer before. The macro's own hold is 0.29 to 0.37 ns at the
fast corner, and its clock pin sat 0.07 ns after the flop's in the old tree
and 0.26 ns after it in the new one, so that path missed by 0.37 ns against
0.10 ns before.

The deeper tree follows the placement too. The test mux of rc_clk was
placed 840 um further east than before and that of ring_clk 240 um, and the
ring registers behind it about 900 um (mean x), away from the trunk, which
runs south from the core_clk pad at x of about 2 mm. The rc_clk and ring_clk
registers are sinks of core_clk in test mode, 19 and 20 cells from its pad,
against 12 to 15 for the rest. Trials of the tree stage alone showed that it is not
the builder's skew on purpose: ``-max_skew`` of 0 and 0.335 ns, and timing
left out of the build, gave the same or a later tree. Moving the two muxes
back to their old places gave 11 levels in place of 21, but the same
latency and 48.42% after hold repair, so we left the placement alone.
Hanging the SRAM clock pins on the nearest leaves after the tree cut the
latency to 2.31 to 2.43 ns, but not the hold misses (290), and cost setup.

Fix
---

The SRAM clock pins (``A_CLK`` and ``A_BIST_CLK`` of all 13 macros) are now
built 0.3 ns ahead of the registers (commit 9ab9e2f and the tree hook in
tools/). The tree stage sets a clock latency of -0.3 ns on them, which the
tree builder builds into the tree as skew and then drops from the SDC. The
macros then need fewer hold cells, and the read path, which binds setup,
gains 0.3 ns. Tree-stage trials at 0.2, 0.4 and 0.5 ns gave 48.19%, 48.33%
and 48.41% after hold repair, against 48.09% at 0.3 ns: the larger advances
saved more hold cells (581 and 488) but built a larger tree (up to 1,066
buffers). 0.3 ns also gave the best setup slack after hold repair
(+0.681 ns, against +0.483, +0.386 and +0.328 ns).

Sign-off
--------

We cloned commit 9ab9e2f into a fresh folder beside the locked limits, with
an empty build folder, and ran

::

    make signoff THREADS=8

It started at 18:29 and ended at 21:59 (3 h 31 min), exit 0. The layout took
about 9 minutes from synthesis to the merged GDS, and the sign-off run's drc
11,712 s. The largest process held 36.2 GB resident (``time -v`` on the make
command). The final DEF (SHA-256 974e78687eb4f73b...) is byte for byte that
of the working build from which the fix was judged, in which ``signoff run
--only slack,electrical`` had given setup +0.779 ns and hold +0.088 ns.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
            note: the design has 21459 of the 64000 cells planned
    PASS  structure    6 of 6 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 318 s
    PASS  placement    3 of 3 items passed, 333 s
    PASS  grid         11 of 11 items passed, 373 s
    PASS  bench        17 of 17 items passed, 387 s
    PASS  equiv        6 of 6 items passed, 388 s
    PASS  crossings    15 of 15 items passed, 410 s
    PASS  parasitics   3 of 3 items passed, 435 s
    PASS  electrical   37 of 37 items passed, 440 s
    PASS  corners      18 of 18 items passed, 476 s
    PASS  slack        78 of 78 items passed, 477 s
    PASS  coverage     3 of 3 items passed, 508 s
    PASS  exceptions   3 of 3 items passed, 631 s
    PASS  constrained  33 of 33 items passed, 631 s
    PASS  clocks       32 of 32 items passed, 631 s
    PASS  sdc          40 of 40 items passed, 632 s
    PASS  macros       15 of 15 items passed, 1250 s
    PASS  power        5 of 5 items passed, 1585 s
    PASS  gatesim      24 of 24 items passed, 1642 s
    PASS  routing      6 of 6 items passed, 2020 s
    PASS  ir           2 of 2 items passed, 3860 s
    PASS  rtl          7 of 7 items passed, 4148 s
            note: not a full proof: 49 of 16000 compare points rest on
            20000 random cycles (core.wobble.s2_error[10], core.wobble.s2_error[11],
            core.wobble.s2_error[12] and 46 more)
    PASS  mutants      2 of 2 items passed, 4552 s
    PASS  lvs          25 of 25 items passed, 4681 s
    PASS  drc          3 of 3 items passed, 11712 s
            note: the kit's extra rules were not run: decks.extra_rules is
            false in a design of over 10,000 cells
            note: not counted: 974 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
            Pad.fR_TM1, Pad.fR_TM2)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_channel_mbps=1050 synth_cells=22832 die_area_um2=1.1779e+07
            core_area_um2=7.2573e+06 cell_area_um2=5.4273e+05 wire_length_um=2.7759e+06
            power_mw=42.559 period_ns=11.428 setup_slack_ns=0.77929
            hold_slack_ns=0.087625 timed_endpoints=55600 exceptions=23
            excepted_endpoints=1148 max_delays_ns=26.579
    SIGNOFF PASS altaya_wfd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage is 98.71% of lines (2,223 of 2,252) and 97.86% of branches (779 of
796). The mutants caught are 27 of 30 and 14 of 20. The survivors are 0, 13,
19, 90, 91, 94, 105, 107 and 110. ``make units`` now catches 110 with the
``cluster_jump`` bench, which failed on the mutated copy with "0 cluster ends
by the field, expected 1", and proves 107 equivalent at the row splitter's
ports (``field_syndrome``, whose control fails). ``runs/signoff.csv`` holds
the figures that this run recorded.

Own checks
----------

Every one passed in the same make command:

::

    SCAN PASS                   8 chains of 530 to 531 flops; 4 capture
                                patterns, 4,242 to 4,245 bits compared, 0 mismatches
    RESET PASS                  RTL and routed netlist
    BENCH PASS                  BIST through the ring: clean 0x0000,
                                two faulty macros 0x1080
    IR PASS read                VDD 2.87, VSS 1.87 mV at 1.25 x
    IR PASS bist                VDD 18.53, VSS 9.30 mV at 1.25 x
    EM PASS read, EM PASS bist  worst segment 5.9% and 28.3% of the DC limit
    signal layers PASS
    equivalence of build/flow/final/final.v: exit 0 (only 0 is a proof)
    make signoff: sign-off run and own checks exit 0

After the make command, ``make views check-views pin-order THREADS=4`` on the
same build gave VIEWS PASS (15 views) and PIN ORDER PASS.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - RTL of 8a0cb6f, balanced tree (rebuilt for this analysis)
     - run 022 (9ab9e2f)
   * - core_clk tree latency, slow corner, after the tree
     - 2.73 to 2.96 ns, 21 levels
     - 2.47 to 2.82 ns, 21 levels
   * - hold cells, after the tree and on the global routes
     - 810 and 247
     - 606 and 225
   * - utilization, placed and routed
     - 46.44%, 52.50%
     - 46.44%, 51.90%
   * - setup and hold, sign-off
     - +0.591 ns, +0.089 ns (run 021, slack and electrical only)
     - +0.779 ns, +0.088 ns

Global routing ends with 2 tracks over the router's adjusted capacity on 2
gcell edges, with no edge short of real tracks, and the detailed router
leaves no marker. ``.ci/run`` passed on a clean clone of 9ab9e2f with an
empty HOME in 1,604 s. Not run: the release bars, which need a run of their
own, so release 1.1 is not declared.
