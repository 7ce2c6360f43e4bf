012 Chip at 24 channel bits per cycle, laid out at the derived outline
=====================================================================

Every unit from the FIFO's read side to the cluster write now takes two
lanes, and ``altaya_wfd`` sets ``CHANNEL_BITS`` to 24. Lint is clean at 12
and 24. Each unit has a lane bench under ``tests/unit`` that runs it at one
and two lanes on the same stream and compares the flattened outputs, and the
flywheel's pairs are also proved equal to two single entries
(``tests/unit/decoder_chain/proof.sh``).

Synthesis and placed timing
---------------------------

The first synthesis at 24 put two paths of the wobble path far over the
clock: the loop filter's lane sum, shift, integrator add and saturation in
stage 3, and the lock detector's closing add, compare and count. The ADIP
demodulator's decision followed once those were split. Placement then showed
the multiply, lane sum and shift of stage 2 as the only failing paths.

.. list-table::
   :header-rows: 1

   * - commit
     - cells, registers (synthesis)
     - worst slack, synthesis estimate
     - worst slack, placed (slow corner, scan flops, OCV, uncertainty)
   * - f7b836f (12 bits, same script)
     - 16,498, 3,654
     - +0.446 (output pads)
     - +0.161 (output pads)
   * - 4228032 (24 bits, first)
     - 22,287, 4,105
     - +0.079 (wobble integrator)
     - not placed
   * - 3405382 (scaling beside the multiply, lock and MSK decisions a cycle later)
     - 22,467, 4,220
     - +0.430 (output pads)
     - -1.301 (40 endpoints, all ``wobble.s2_integral`` and ``s2_proportional``)
   * - 7b2941e (shifts back in stage 3, lane sum beside the multiply)
     - 22,411, 4,197
     - not recorded
     - +0.164 (output pads; internal paths +0.31 and more)

The placed figures come from ``make flow-report``. The loop still corrects
the NCO four register stages after a sample leaves the FIFO, and the unit's
assertions hold that for both lanes.

Outline
-------

The channels were derived again from routed layouts at 24 bits, with the L,
the slots and the corridors unchanged. The free area grows by 6338 um2 per
micron of both channels, and the core must stay a whole number of rows.

.. list-table::
   :header-rows: 1

   * - channels
     - free area (mm2)
     - routed cell area (mm2)
     - utilization
   * - 81 um (12-bit outline, 12-bit logic)
     - 0.8662
     - 0.4515
     - 52.13%
   * - 105.57 um (first try, RTL of 4228032)
     - 1.0135
     - 0.5330
     - 52.59%
   * - 109.35 um
     - 1.0329
     - 0.5395
     - 52.23%
   * - 111.24 um (built, 04e7ced)
     - 1.0457
     - 0.5385
     - 51.50%
   * - 111.24 um, final RTL and hold margin at the BIST clock pins (490fefd)
     - 1.0457
     - 0.5411
     - 51.74%

The core is 3380.16 x 2147.04 um (584 rows) and the die 4100.16 x 2872.80 um.

A bug found by the slow-core run
--------------------------------

The new ``slow`` bench run ends the stream with a read-channel break right
after the lookahead of cluster 0x622's last row, on a stream whose syncs
start at bit 9. That row read out erased and the cluster never completed.
A lost mark carried the alignment of the entry before it (mostly 0), so the
decoder timed the cut as for a sync at bit 6 or below, one entry early.
Commit 9f26a9b makes a lost mark carry the cut row's alignment. The run fails
without the fix and passes with it, and the fault was there at 12 bits too.

Sign-off and own checks on the layout of 490fefd
------------------------------------------------

``so_rec24`` ran every check but mutants, drc and lvs with ``--record``, and
wrote ``runs/signoff.csv``:

::

    PASS  crossings    15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        78 of 78 items passed
    FAIL  gatesim      20 of 22 items passed
    PASS  rtl          7 of 7 items passed
    figures: synth_cells=22327 cell_area_um2=5.4105e+05 wire_length_um=2.7565e+06
             power_mw=42.015 setup_slack_ns=0.4064 hold_slack_ns=0.069388
    SIGNOFF FAIL altaya_wfd (not signed off): 25 passed; failed: gatesim;
             not run: mutants, drc, lvs

The gate-level failure was the bench's: the reset case's parameter file
stops before the core-period slot, and gate simulation fills the unread
slots with random values. Commit 23aa2c7 clears them first, and gatesim then
passed 22 of 22 (so_gate24, with lock, design and bench). The rtl check
passed with 48 of 15,856 compare points (``core.wobble.s2_error`` and
others) resting on 20,000 random cycles rather than a proof.

.. list-table::
   :header-rows: 1

   * - check
     - 12 bits (run 008)
     - 24 bits (490fefd)
   * - logic cells (sign-off size)
     - 15,406
     - 20,933
   * - setup, slow corner, extracted
     - +0.773 ns
     - +0.406 ns (``crossing.loop_gain`` to ``wobble.integrator``)
   * - hold, every corner
     - +0.042 ns
     - +0.069 ns
   * - power
     - 38.9 mW
     - 42.0 mW
   * - coverage, lines and branches
     - 98.16%, 97.53%
     - 98.65%, 98.03%
   * - static IR drop at 1.25 x, BIST (VDD, VSS)
     - 14.97, 7.40 mV
     - 15.08, 7.49 mV
   * - static IR drop at 1.25 x, read (VDD, VSS)
     - 2.47, 1.55 mV
     - 2.60, 1.58 mV
   * - worst current density, share of the DC limit
     - 23.1%
     - 23.5% (VSS TopMetal2)
   * - port-register clock arrival, slow corner, worst off the mean
     - core_clk 0.347, ring_clk 1.059 ns
     - core_clk 0.242, ring_clk 1.087 ns (bars 0.5 and 1.2 with macros)
   * - scan chains
     - 8 of 456 to 457 flops
     - 8 of 524 to 525 flops, shift and four capture patterns pass on the
       placed and the routed netlist
   * - four-state reset, RTL and netlist
     - pass
     - pass
   * - signal layers Metal1 to Metal5
     - pass
     - pass

Open
----

* The mutant check at 24 bits first failed its bars on the bench of 9f26a9b
  (so_mut24): 25 of 30 caught over all modules and 11 of 20 in control
  logic, against 26 and 14. The mutants drawn are new, since the RTL
  changed. New checks in the seek, coast and ring runs catch six of the
  survivors, and so_mut24b (commit 1deae4d) passes with 27 of 30 and 15 of
  20, with bench, coverage (98.65%, 98.03%) and gate simulation (22 of 22).
  The eight survivors are listed in the specification with a reason each,
  which rests on a reading of the RTL and not on a proof.
* lvs passed on this layout afterwards (so_lvs24, ``--only lvs``, 73
  minutes: ``PASS lvs 25 of 25 items passed``). drc was not run, so there
  is no whole sign-off run at 24 bits yet.
* Global routing of the final layout left 5 tracks of overflow on 5 gcell
  edges (1 track at 04e7ced). Detailed routing ended with no violation and
  sign-off's routing check passed, but routing was started with overflow.
* ring_clk's port registers sit 1.087 ns off their mean, inside the bar of
  1.2 ns that allows for the macros but over the 0.8 ns without them.
