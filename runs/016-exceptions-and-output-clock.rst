016 Excepted endpoints and the output registers' clock
=======================================================

The layout with four-cut rail vias (run 014) changed nothing but the grid,
yet two figures moved against release 1.0. The sign-off exceptions check
counted 2,296 excepted endpoints instead of 2,256, and the project's own
port-register check put core_clk's output registers 0.415 ns off their mean
arrival at the slow corner, against 0.272 ns. This run finds both causes and
fixes them (commits ecbcd15 and 656ee16). The figures after the fixes come
from ``signoff run --only exceptions,slack,electrical,clocks`` on the
routed layout of commit 656ee16, which ``make`` rebuilds byte for byte.

Excepted endpoints
------------------

The exceptions check writes, per mode, the endpoints that each exception
covers. Run 013's tables (release 1.0) and run 014's differ only in the
crossing bounds of ``constraints/crossings.sdc``, and the same in func and
bist:

::

    exception (bound and hold)     run 013   run 014
    ring_clk to core_clk              135       139
    core_clk to ring_clk              275       279
    ring_clk to rc_clk                  5         6
    rc_clk to ring_clk                  5         6

Ten endpoints more, each under two exceptions in two modes, give the 40.
Of the 561 crossing endpoints in run 014, 264 are data pins and 297 scan
data pins (287 in run 013). The data pins did not change. Every added
endpoint is a flop's scan data pin whose chain predecessor has another
clock, for example

::

    start  ring_clk  core_clk  core.crossing.hold_offered_count[26]$_DFFE_PN0P_/SCD
                               core.registers.accepted_low_hold[11]$_DFFE_PN0P_/Q

The flop's Liberty gives its scan data setup and hold arcs no condition on
the scan enable, so a chain link is timed in the functional modes, and a
link between two clocks is a crossing that the crossing exceptions cover.
The stitch stage ordered the flops by placement alone, so about 290 links
crossed between clocks, and any change of placement moved their number. The
rail vias moved cells by a few sites, and the chains changed.

The stitch stage now takes the flops clock by clock (375 of rc_clk, 365 of
ring_clk, 3,441 of core_clk), each clock in the same serpentine order, and
cuts the whole order into eight chains as before. Ten links cross between
clocks, and their number follows from the flop counts alone. The excepted
endpoints fall to 1,148:

::

    PASS  exceptions   3 of 3 items passed, 167 s
    figures: period_ns=11.428 setup_slack_ns=0.52317 hold_slack_ns=0.095263
             exceptions=23 excepted_endpoints=1148 max_delays_ns=26.579

Scan shift and the four capture patterns pass on the routed netlist, and
the routed netlist is proved equal to the RTL. The chains' wire grows from
131.7 to 132.9 mm.

Output registers' clock
-----------------------

The 0.415 ns came from the project's own check, and most of it was the
check's. For an output register it read the arrival at the first point of
the path into the port, which is the register's output, so each figure
held the register's clock-to-output delay into its pad wire as well (0.34
to 0.87 ns at the slow corner). Read at the clock pins, run 014's layout
gives 0.169 ns, and sign-off's clocks check, which reads the clock pins
too, 0.213 ns. The same error had made ring_clk's figure 1.1 ns, where the
clock pins give 0.44 ns. The sign-off clocks check judges these arrivals at
every corner, so the project's script repeated a sign-off check, and it was
dropped (commit c099de1).

The remaining spread was the tree's. The placer spread the 13 registers
over 1.8 mm, from ``out_erasure`` at (1764, 1089) in channel B to
``out_last`` at (3584, 1769), and ``out_data[4]`` to ``out_data[7]`` hung on
a branch in which a ``sg13g2_buf_1`` drove seven leaf buffers. The registers
are now moved after global placement into channel A, in rows of five, and
legalized with the rest. Where they go mattered:

.. list-table::
   :header-rows: 1

   * - east end of the block
     - tree after the tree stage (estimated)
     - output registers, slow corner
     - utilization, routed
   * - not moved (scan fix alone)
     - 777 buffers, 2.17 to 2.41 ns
     - not measured
     - 52.48%
   * - x 3000
     - 1,350 buffers, 2.46 to 2.75 ns
     - 0.112 ns (at the clock pins)
     - 52.04%
   * - x 3300, where channel A's flops end
     - 1,012 buffers, 2.63 to 2.73 ns
     - 0.007 ns (sign-off clocks check)
     - 52.05%
   * - x 3735, the core's east edge
     - 770 buffers, 3.77 to 4.01 ns
     - 0.039 ns (sign-off clocks check)
     - 52.25%

At the core's east edge the registers made a cluster of their own, east of
the channel's last flops, and the builder reached it through a branch of
weak buffers and balanced the rest of the tree against it. At x 3300 they
share three leaves under one buffer, and the tree is as late as before.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 014 (835878f)
     - commit 656ee16
   * - excepted endpoints
     - 2,296
     - 1,148
   * - scan links between clocks
     - about 297
     - 10
   * - port registers off their mean, slow corner, sign-off clocks check
     - core_clk 0.213, ring_clk 0.067, rc_clk 0.015 ns
     - core_clk 0.007, ring_clk 0.091, rc_clk 0.004 ns
   * - setup, sign-off, slow corner
     - +0.664 ns
     - +0.523 ns
   * - hold, sign-off, worst scene
     - +0.053 ns
     - +0.095 ns
   * - output bus slack, setup slow and hold fast
     - 2.00 and 0.264 ns
     - 2.47 and 0.251 ns
   * - global route overflow, router markers
     - 0, 0
     - 0, 0
   * - utilization of the free area, routed
     - 51.87%
     - 52.05%

Not settled here
----------------

The routed utilization is 52.05% against the 52% of the outline's
derivation. The placed design is at 45.66% (45.60% in run 014), and the
difference comes from the repair after the tree, whose buffers varied by
about 0.4 points of utilization between the four layouts above. The
whole sign-off run on this layout is run 017.
