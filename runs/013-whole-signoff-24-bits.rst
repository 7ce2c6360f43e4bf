013 Whole sign-off of the chip at 24 channel bits, from a clean checkout
=========================================================================

This is the first whole sign-off run of the 24-bit chip, and the one that
release 1.0 rests on. We cloned commit f0e744d into a fresh folder beside the
locked limits, with an empty build folder, and ran

::

    make signoff THREADS=8

which synthesizes, proves the netlist equal to the RTL, lays the chip out to
the merged GDS, runs ``signoff run signoff/altaya_wfd.toml -j 8 --record``
and then the project's own checks. It started at 16:19 and ended at 19:38
(3 h 19 min). The sign-off run itself took about 3 h 5 min, of which drc
with the density deck took 11,078 s on one core.

The layout is the one of run 012. The rebuilt synthesis netlist and final
DEF are byte for byte those of commit 490fefd's build (same checksums), so
the flow repeats exactly at its pinned thread counts.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 291 s
    PASS  coverage     3 of 3 items passed, 418 s
    PASS  slack        78 of 78 items passed, 436 s
    PASS  gatesim      22 of 22 items passed, 1391 s
    PASS  routing      6 of 6 items passed, 3339 s
    PASS  rtl          7 of 7 items passed, 3707 s
            note: not a full proof: 48 of 15856 compare points rest on 20000
            random cycles (core.wobble.s2_error[10], ... and 45 more)
    PASS  mutants      2 of 2 items passed, 3964 s
    PASS  lvs          25 of 25 items passed, 4225 s
    PASS  drc          3 of 3 items passed, 11078 s
            note: the kit's extra rules were not run: decks.extra_rules is
            false in a design of over 10,000 cells
            note: not counted: 974 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_channel_mbps=1050 synth_cells=22327 die_area_um2=1.1779e+07
             core_area_um2=7.2573e+06 cell_area_um2=5.4105e+05
             wire_length_um=2.7565e+06 power_mw=42.015 period_ns=11.428
             setup_slack_ns=0.4064 hold_slack_ns=0.069388
             timed_endpoints=55076 exceptions=23 excepted_endpoints=2256
             max_delays_ns=26.579
    SIGNOFF PASS altaya_wfd: 29 passed; not applicable: frozen, rebuilt,
             levels, faults, record

The 14 figures that ``--record`` wrote are the ones already committed in
``runs/signoff.csv`` (from so_rec24 on the same layout), so the file did not
change. The size check notes 20,933 logic cells against the 64,000 that the
locked limits plan. The mutant check's eight survivors are those listed in
the specification.

Own checks
----------

Every own check of ``make signoff`` passed in the same run:

::

    chain 0: length 525, first known output after 525 shifts, 2105 bits compared, 0 mismatches
    ...
    chain 7: length 524, first known output after 524 shifts, 2106 bits compared, 0 mismatches
    capture 0: 4197 bits compared, 3 unknown in the RTL, 0 mismatches
    SCAN PASS
    RESET PASS                      (RTL and routed netlist, 5246 core cycles)
    clean run: BIST_FAIL 0x0000
    faulty run: BIST_FAIL 0x1080
    rail       pins  current mA  drop 1x mV  drop 1.25x mV  limit mV
    VDD       72074       175.2       12.07          15.08      24.0
    VSS       72061       175.2        5.99           7.49      24.0
    IR PASS bist
    VDD       72074        25.5        2.08           2.60      24.0
    VSS       72061        25.5        1.27           1.58      24.0
    IR PASS read
    EM PASS read: every wire and via under 70% of the DC limit at 1.25 x
    EM PASS bist: every wire and via under 70% of the DC limit at 1.25 x
    slow   ring_clk    104    3.277   3.187   4.364           1.087   0.800            1.200
    SKEW PASS final
    signal layers PASS

The worst current density is 23.5% of the DC limit (VSS, TopMetal2 at the
north VSS pad, BIST) and 10.5% in the read workload. The skew check of this
commit still loaded the slow and fast corners in one session and read
nominal parasitics at both. The per-corner check of commit f2a9f00 gives
1.161 ns for ring_clk at the slow corner on the same layout (floorplan
notes, section on the clock tree).

Hold
----

``scripts/hold_summary.py`` reads the worst hold slack of each mode and
corner from the run's timing tables, split by endpoint kind:

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - slow corner
     - fast corner
     - worst path at the fast corner
   * - scan data pin, shift and capture
     - +0.227
     - +0.069
     - ``registers.snapshot_acknowledge_sync_2ff.meta`` to
       ``crossing.snapshot_request_sync_2ff.meta`` (SCD)
   * - scan data pin, func and bist
     - +0.227
     - +0.105
     - ``buffer.bis_data_out[39]`` to ``bis_store[1].ram.read_data[0]``
   * - other register pins
     - +0.327
     - +0.086
     - ``registers.snapshot_request`` to
       ``crossing.snapshot_request_sync_2ff.meta`` (D), test modes
   * - SRAM inputs, every mode
     - +0.387
     - +0.132
     - ``erasure_address[3]`` to ``erasure_store`` ``A_ADDR[3]``

The margin goes to the scan hops from the ring-clock registers into the
core, in the test modes. There the ring registers take core_clk through the
ring clock mux, whose branch is shorter than the core tree's, so the
launching flop sees its clock 0.17 ns ahead of the capturing one at the fast
corner (0.826 against 0.996 ns). The flow repairs hold in the shift and
capture modes to its 30 ps margin, and sign-off reads +0.069 ns there.

The macro-input hold budget still holds. The flow keeps every SRAM input
0.1 ns beyond the SDC's uncertainty (0.15 ns at the macros' clock pins), and
sign-off reads the worst SRAM input at +0.132 ns at the fast corner, the
erasure store's address, and +0.148 ns at a BIST address pin.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 011 (12 bits, commit f7b836f)
     - this run (24 bits, commit f0e744d)
   * - verdict
     - SIGNOFF PASS, 28 checks, lock not applicable in the clone
     - SIGNOFF PASS, 29 checks, lock compared
   * - how it was run
     - ``signoff run --record`` on a copied build
     - ``make signoff`` from a clean checkout
   * - synthesis cells
     - 16,457
     - 22,327
   * - setup, hold
     - +0.773, +0.042 ns
     - +0.406, +0.069 ns
   * - power
     - 38.9 mW
     - 42.0 mW
   * - wire length
     - 2.42 m
     - 2.76 m
   * - drc time (density deck on one core)
     - 15,070 s
     - 11,078 s
   * - whole run
     - 4 h 11 min
     - 3 h 19 min with synthesis, layout and own checks

Not run or open
---------------

* ``--release`` was not tried on this commit. A release run applies the
  release bars and needs every check again, about three hours, and the
  database step of the first run held about 24 GB until its end, so a second
  whole run could not go beside it on this machine.
* The global route of this layout left 5 tracks of overflow on 5 gcell
  edges, and detailed routing then finished clean. Run 014 finds the cause
  and removes it, on a layout that has not been signed off.
* The rtl check rests 48 of 15,856 compare points on random cycles.
  ``make equiv-routed`` (commit 778c8c9) proves the same routed netlist equal
  to the RTL with the equivalence checker.
