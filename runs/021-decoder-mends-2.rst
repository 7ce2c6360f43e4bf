021 Second decoder mends: RTL, bench cases and a working layout
=================================================================

Three decoder faults remained after the mends of run 020: a wrong valid
sync ID at the sync that gives lock stopped all storage, ``ACCEPTED``
counted the decoder's pad entries, and a field that disagreed with the unit
count stored its unit's row 2 under the count's row number. Commits 8d2d044
and 8a0cb6f mend them (specification, section "Outline and RTL freeze"),
and the ``faults`` bench run gained the cases ``lock_id``, ``unit_jump`` and
``counts``. This record covers the checks run on that RTL and a layout built
from it in the working tree. No whole ``make signoff`` was made, so the
layout is not signed off.

Bench and unit checks
---------------------

On dfa0f53 (RTL of 8a0cb6f with the new cases):

* ``make bench`` (sign-off lock, design, bench, coverage): 17 of 17 items,
  coverage 98.71% of lines and 97.86% of branches.
* ``make mutants``: 27 of 30 and 14 of 20 caught, each at its bar. The
  survivors are 0, 13, 19, 90, 91, 94, 105, 107 and the new 110
  (``field_behind`` stuck at 0 in ``row_splitter``). Mutant 110 changes only
  when the cluster ends: the row in progress is already unstored by the
  disagreement, and the next row start ends the cluster one row later, so
  no case has yet told the two apart. It has no check.
* The ``faults`` run at 12 channel bits with the core at 11.428 ns, in the
  simulator with ``CHANNEL_BITS`` set to 12 in a copy of the top: BENCH PASS.
* ``make units`` on 8a0cb6f: every script passes, the flywheel's pair proof
  with the new confirmation count included. The proof failed when lane 1
  cleared the count in place of counting on.

Each new case failed on 1daea74 at 24 and at 12 bits (messages in commits
dec98d8, bfc6886 and bbca657) and passes on the mended RTL.

Working layout
--------------

The flow from synthesis to GDS, with the committed scripts, on the RTL of
8a0cb6f (build of the working tree):

.. list-table::
   :header-rows: 1

   * - figure
     - run 020 (8b48156)
     - this build
   * - cells from synthesis
     - 22,694 (22,735 in the working build)
     - 22,873
   * - utilization of the free area, placed and routed
     - 46.27%, 51.89%
     - 46.44%, 52.50%
   * - core_clk tree latency, slow corner, after the tree
     - 2.03 to 2.31 ns, 14 levels
     - 2.73 to 2.96 ns, 21 levels
   * - hold buffers, hold and global-route stages
     - 988
     - 1,118
   * - setup and hold, ``signoff run --only slack,electrical``
     - +0.745 ns, +0.092 ns (whole run)
     - +0.591 ns, +0.089 ns, electrical pass

The routed layout misses the 52% utilization target by 0.50 points, and the
die is at its area goal, so the outline cannot grow. The first build of
8d2d044 gave 53.51%: its synthesis had 520 cells more than run 020's
working build, and ``ACCEPTED``'s ripple carry, fed from the FIFO's valid
nets, missed the clock by 4.3 ns at placement. In 8a0cb6f the field compares
read registered state, which took 326 of those cells away (53.02%), and the
accepted entries are registered before the count (52.50%). The rest
follows the clock tree, which came out 0.7 ns later and seven levels deeper
than in run 020, and the hold repair that it brought. Bounding the tree
builder's skew on purpose to none, in the whole flow and in a trial of the
tree alone, built the same tree, so that is not the cause; the cause is not
found yet. Global routing reports an overflow of 1 track on 1 gcell edge,
as the log of run 020's build also does.

Open
----

* A layout of the mended RTL under 52% and its whole ``make signoff`` from a
  clean checkout.
* Mutant 110 has no check.
