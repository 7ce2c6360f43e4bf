014 Global route without overflow
=================================

The layout of run 012 ended global routing with 5 tracks of overflow on 5
gcell edges. The first route of the stage ended at 2 tracks, and the route
after the repair on global routes swung between 5 and 9 tracks for 19
rounds. Detailed routing still finished clean. Every overflowing edge lay in
channel A between x 2016 and 2722 um and y 1764 and 1807 um, above M3
(``ldc_store[7]``) and at the mouth of the M2/M3 corridor. This run finds
the cause and removes it (commits 0a59336 and 4dd56bc).

Cause
-----

Each of the four upright edges belongs to a gcell that holds a rail via
stack. The Metal1 rails reach the TopMetal1 mesh at every stripe, one stack
every 18.9 um along a rail, and the stacks were as wide as the 5 um stripe
on Metal2 to Metal5. A 7.2 um gcell with one of them kept 5 to 7 upright
tracks on Metal2 and Metal4 together, against 23 in a clear gcell, and the
report gave capacities of 5, 5, 5 and 7 on those edges:

::

    comment: capacity:5 usage:6 congestion:1
    bbox = (2714.4000, 1800.0000) - (2721.6000, 1807.2000) on Layer -

The stacks at x 2017.9, 2055.7 and 2717.2 sit in those gcells. The fifth
edge runs along the channel at the corner of the corridor and M3's halo
(capacity 27, usage 28), beside the stack at x 2074.6, whose pads also take
Metal3 and Metal5 tracks. Over the channels the stacks took about 30% of
the upright tracks.

The stretch above M3 also carries the most upright wiring in channel A. The
corridor brings 178 upright wires through row M into the channel at
x 1990 to 2070, and the port logic of ``ldc_store[7]`` and ``ldc_store[2]``
shares the stretch with the 64 read registers of ``ldc_store[4]`` in S2,
which the placer pulls up the corridor towards the read side. From the
route guides of the run 012 layout, with capacities as we estimate them
from the tracks that the stacks leave:

.. list-table:: Upright wires per gcell column, channel A rows
   :header-rows: 1

   * - stretch (x, um)
     - mean use
     - stack edges at or over capacity
   * - 981 to 1781 (over M2)
     - 4.1 to 5.3
     - 8 to 19 of about 160
   * - 1981 to 2781 (over M3)
     - 6.0 to 8.1
     - 20 to 34 of about 160
   * - 2781 to 3181 (over M4)
     - 4.5 to 4.7
     - 14 to 17 of about 160

The lower half of the channel over M3 was 95% full at global route, against
53% for the upper half. Global placement put 59% there, and the repair
buffers (15%), hold cells (9%), SRAM pin diodes (6%), tie cells (3%) and
clock buffers (3%) filled it later. The full rows did not draw more upright
wires, though. The lower rows carried 9.7 to 10.2 per column and the middle
rows 8.4 to 10.1, and clock nets made up 4% of them. A density cap near the
corridor mouths had already made routing far worse in run 003, so we left
placement as it was.

Fix
---

The rail vias are held to four cuts across (``add_pdn_connect -max_columns
4``, ``rail_via_columns`` in ``flow/settings.tcl``), which makes the stacks
1.4 um wide. A gcell with a stack now keeps about 17 upright tracks. On the
new routes 208 of the 690 stack edges above M3 carry more wires than a full
stack would have let through, by the same estimate, and none is over the
new capacity. Each cut
level of a rail stack has 5 ohm instead of 1.7, and the busiest rail stack
carries 27 uA at 1.25 times the BIST power, 2.4% of the limit that
``make check-em`` applies to its cuts.

The router writes its congestion report only when a route overflows, so the
stage now removes the report of an earlier run before it routes. A clean
route used to leave run 012's report in place.

Every stage was rerun from the floorplan with ``make``. The narrower stacks
changed global placement, which took one round of room for wires (181
iterations instead of 129). The tree builder then made a larger tree from
that placement (1,189 buffers in 18 levels, against 765 in 16), and hold
repair needed fewer cells. We have not found why the tree grew. An identical
rerun of the old scripts reproduced run 012's global route exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - run 012 layout
     - this run
   * - overflow, first global route
     - 2 tracks after 9 rounds
     - 0 after 5 rounds
   * - overflow after the repair on routes
     - 5 tracks on 5 edges
     - 0 after 5 rounds
   * - setup, func slow, global route (ns)
     - +0.459
     - +0.544
   * - hold, worst scene, global route (ns)
     - -0.118
     - -0.014
   * - cells at global route, utilization
     - 35,401, 51.64%
     - 35,497, 51.79%
   * - hold cells, hold stage and global route
     - 511, 1,122
     - 572, 493
   * - router markers, final
     - 0
     - 0
   * - setup, func slow, extracted (ns)
     - +0.460
     - +0.757
   * - hold, worst scene, extracted (ns)
     - +0.069
     - +0.037
   * - utilization, final
     - 51.74%
     - 51.87%
   * - cells added on extracted wires
     - 131
     - 87
   * - global route and detailed route run time
     - 55 s, 56 s
     - 42 s, 34 s
   * - IR drop at 1.25 x, BIST, VDD and VSS (mV)
     - 15.1, 7.5
     - 15.2, 7.6
   * - worst current density
     - 23.5% of the limit
     - 23.5% of the limit
   * - port registers, slow corner, core_clk and ring_clk (ns)
     - 0.272, 1.161
     - 0.415, 1.100

The worst hold endpoint after routing is a BIST address input of
``erasure_store``, whose figure includes the SRAM inputs' extra 0.1 ns. The
floorplan, signal-layer, skew, IR and current-density checks pass on the
new layout, and ``make equiv-routed`` proves its netlist equal to the RTL. The whole flow from the floorplan to the final DEF took about
two minutes.

Sign-off on this layout, in part
--------------------------------

We then ran the sign-off command on this layout with ``--only``, in two
runs of four cores beside the whole run 013 (commit 2191090, the layout
built from the same flow files):

::

    PASS  electrical   37 of 37 items passed, 154 s
    PASS  slack        78 of 78 items passed, 154 s
    figures: period_ns=11.428 setup_slack_ns=0.66419 hold_slack_ns=0.053445

    PASS  placement    3 of 3 items passed, 12 s
    PASS  grid         11 of 11 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  macros       15 of 15 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 204 s
    PASS  corners      18 of 18 items passed, 204 s
    PASS  power        5 of 5 items passed, 247 s
    PASS  ir           2 of 2 items passed, 313 s
    PASS  clocks       32 of 32 items passed, 316 s
    figures: die_area_um2=1.1779e+07 core_area_um2=7.2573e+06
             cell_area_um2=5.4236e+05 power_mw=42.199

Sign-off reads setup at +0.664 ns (run 013 on the old layout: +0.406) and
hold at +0.053 ns (+0.069).

After run 013 we merged this layout's GDS (``make gds``, the final DEF
unchanged) and ran the checks that read the GDS and the routed netlist, with
eight cores:

::

    PASS  antenna      1 of 1 items passed, 167 s
    PASS  gatesim      22 of 22 items passed, 874 s
    PASS  routing      6 of 6 items passed, 3197 s
    PASS  lvs          25 of 25 items passed, 3765 s

Later, beside the ``--release`` run of release 1.0 (run 015), we ran the
checks that were still missing on this layout, each with its own ``--out``:
drc with the density deck on four cores, and the netlist, constraint and
crossing checks in a run of four cores held to 12 GB of memory.

::

    PASS  drc          3 of 3 items passed, 11490 s
            note: the kit's extra rules were not run: decks.extra_rules is
            false in a design of over 10,000 cells
            note: not counted: 974 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  crossings    15 of 15 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  exceptions   3 of 3 items passed, 338 s
    PASS  constrained  33 of 33 items passed, 338 s
    PASS  sdc          40 of 40 items passed, 339 s
    PASS  rtl          7 of 7 items passed, 545 s
    figures: synth_cells=22327 timed_endpoints=55076 exceptions=23
             excepted_endpoints=2296 max_delays_ns=26.579

The equivalence checker also proved this layout's routed netlist equal to the
RTL again (the command of ``make equiv-routed``, 31 s). Drc leaves out 974
markers, as on release 1.0's layout. The excepted endpoints rose from 2,256 to
2,296, and we have not yet looked at which endpoints were added.

Every sign-off check has now passed on this layout, but in separate
``--only`` runs, so none of them is a sign-off. The bench, coverage and
mutant checks were not repeated: they read only the RTL and the testbench,
which this change leaves as they were, and they passed on them in run 015.
No whole sign-off run has judged this layout yet. core_clk's port registers
now sit 0.415 ns off their mean at the slow corner, inside the 0.5 ns bar
with macros but over the 0.3 ns bar without.
