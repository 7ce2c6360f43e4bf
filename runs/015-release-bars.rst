015 Release bars on release 1.0
===============================

Release 1.0 (commit f0e744d) had passed a whole ``--record`` run from a clean
checkout (run 013), but not the sign-off command's release bars, which can
only be applied in a run of their own. We ran them on the same clean clone
and the same build folder that run 013 had made, beside the locked limits:

::

    signoff run signoff/altaya_wfd.toml --release -j 8 --out build/signoff/release

The run started at 21:35 and ended at 01:22 (3 h 47 min). Nothing was
rebuilt: the report names the same final DEF, GDS and synthesis netlist as
run 013 (SHA-256 of the DEF 4f2a3688...). The clone had no local change,
and ``signoff/pending`` was empty.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 388 s
    PASS  coverage     3 of 3 items passed, 398 s
    PASS  slack        78 of 78 items passed, 508 s
    PASS  routing      6 of 6 items passed, 1605 s
    PASS  gatesim      22 of 22 items passed, 1907 s
    PASS  rtl          7 of 7 items passed, 4936 s
    PASS  mutants      2 of 2 items passed, 5229 s
    PASS  lvs          25 of 25 items passed, 5499 s
    PASS  drc          3 of 3 items passed, 13603 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
            note: not counted: 974 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_channel_mbps=1050 synth_cells=22327 die_area_um2=1.1779e+07
             core_area_um2=7.2573e+06 cell_area_um2=5.4105e+05
             wire_length_um=2.7565e+06 power_mw=42.015 period_ns=11.428
             setup_slack_ns=0.4064 hold_slack_ns=0.069388
             timed_endpoints=55076 exceptions=23 excepted_endpoints=2256
             max_delays_ns=26.579
    SIGNOFF PASS altaya_wfd: 30 passed; not applicable: frozen, rebuilt,
             levels, faults

Every check has the same items as in run 013, and every figure of the report
is the same. The record check, which ``--record`` had left out in run 013,
now compares the 14 figures with ``runs/signoff.csv`` and finds each equal to
the recorded value. The goal check holds the bench at 1050 Mbit/s or more.
Besides the record check's, the only note that changed is drc's: in a release run the kit's extra rules
are left out for a design of this size by the command itself, not by the
configuration.

The checks took longer than in run 013 because other runs shared the machine:
drc with the density deck on the layout of run 014, and the netlist checks and
unit proofs that ran at the same time. drc took 13,603 s against 11,078 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 013 (``--record``)
     - this run (``--release``)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - record
     - not applicable, 14 figures written
     - 16 of 16 items, every figure equal to the record
   * - setup, hold
     - +0.406, +0.069 ns
     - +0.406, +0.069 ns
   * - power, wire length
     - 42.0 mW, 2.76 m
     - 42.0 mW, 2.76 m
   * - drc time
     - 11,078 s
     - 13,603 s, beside another drc
   * - sign-off run
     - about 3 h 5 min
     - 3 h 47 min

Not run or open
---------------

* The project's own checks were not run again here. They ran in the same
  ``make signoff`` as run 013 on this build and all passed.
* The limits plan 64,000 logic cells where the requirements estimate about
  32,000 (20,933 here). The limits are locked and were not edited.
* This is release 1.0's layout, with the 5 tracks of global-route overflow
  that detailed routing then cleared. The layout of run 014 removes them and
  has not yet had a whole sign-off run.
