011 Whole sign-off of the 12-bit layout, the baseline before 24 bits
====================================================================

Before the chip moved to 24 channel bits, the layout of run 008 went through
a whole sign-off run for the first time. We rebuilt it from the committed
files of commit f7b836f (``make gds THREADS=8``, the same RTL, constraints and
layout settings as run 008, with routing's top layer now at TopMetal2 in the
locked limits) and ran the sign-off command in a clean clone of that commit,
with the build copied in:

::

    signoff run signoff/altaya_wfd.toml -j 6 --record --out build/so_whole9

It took 4 h 11 min (10:18 to 14:30), 2 h 57 min of it (11:24 to 14:21) in
the kit's density deck, which runs on one core.

::

    PASS  crossings    15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          25 of 25 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 15070 s
            note: not counted: 974 markers inside black boxes, where a bond pad
            meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    figures: synth_cells=16457 cell_area_um2=4.5153e+05 wire_length_um=2.4203e+06
             power_mw=38.91 setup_slack_ns=0.77322 hold_slack_ns=0.042213
    SIGNOFF PASS altaya_wfd: 28 passed; not applicable: lock, frozen, rebuilt,
             levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 007 (commit e66e731)
     - this run (commit f7b836f)
   * - verdict
     - FAIL, only from a stale pending row for drc
     - PASS, 28 checks
   * - routing's top layer
     - tool row, 44 ports above Metal5
     - pass, limit at TopMetal2
   * - setup, hold
     - +0.658, +0.080 ns
     - +0.773, +0.042 ns
   * - density, Activ and GatPoly
     - 39.13%, 22.64%
     - 39.14%, 22.63%
   * - density, Metal1 to Metal5
     - 42.84, 41.25, 49.63, 51.83, 48.05%
     - 42.86, 41.25, 49.58, 51.81, 48.08%
   * - density, TopMetal1 and TopMetal2
     - 38.56%, 36.06%
     - 38.56%, 36.06%

Notes
-----

* The lock check was not applicable in the clone, which had no locked copy
  of the limits beside it, so this run compared nothing there. The limits of
  f7b836f are a verbatim copy of the locked ones.
* The kit's extra DRC rules were left out, as the configuration sets for a
  design of over 10,000 cells.
* ``--record`` wrote the clone's ``runs/signoff.csv``. The committed file
  holds the figures of the 24-bit layout (run 012) instead.
* The baseline is the 12-bit chip. The chip at 24 bits has had no whole
  sign-off run yet (run 012).
