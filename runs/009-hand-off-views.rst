009 Hand-off views, pin order, capture and BIST on run 008's layout
===================================================================

The layout is run 008's. ``make gds`` rebuilt it at f7b836f, whose RTL,
constraints and flow scripts are those of 05b912c, and the views and checks
below were run on that database. The settings changed after it only in the
north pad start and in blocks that no layout stage reads, so the layout was
not rebuilt (``make views -o`` on the final DEF, database and GDS).

Views
-----

``make views`` took 35 s on 4 threads from an empty ``build/views``: one
layout session for the netlists, abstract, extraction and SDCs (4.0 s), the
SPEF scaling, one session per Liberty model (2.8 to 3.2 s each), the pin
order and the check. We compared the slow and fast models with flat timing
of the routed design (same SDC, same parasitics), read through a wrapper of
the model:

.. list-table::
   :header-rows: 1

   * - path, corner
     - flat slack (ns)
     - model slack (ns)
   * - ``rc_data[0]`` setup, slow
     - 4.47
     - 4.47
   * - ``rc_data[0]`` hold, slow
     - 2.20
     - 2.20
   * - ``out_data[0]`` setup, slow
     - 2.79
     - 2.72
   * - ``ring_dout`` setup, slow
     - 12.18
     - 12.18
   * - ``rc_data[0]`` hold, fast
     - 0.93
     - 0.93
   * - ``out_data[0]`` hold, fast
     - 0.39
     - 0.36

The models are at most 70 ps tighter than flat timing, on the forwarded
out_clk paths.

Findings
--------

The first pin order check failed on every north pad:

::

    error: north pad 9: layout has core_clk at 1990.00, settings core_clk at 1990.08
    PIN ORDER FAIL: 17 differences

The pad rows have 1 um sites, and the pad placer rounds down to them. The
north start in the settings is now 1190 um, where the pads already were.

The chain tracer stopped early on every routed chain, after 1 to 456 of its
456 or 457 flops, and left 2,056 scan flops on no chain, because repair
after placement had put inverter pairs on some scan paths. It now follows
inverters and fails on an odd count. The routed chains equal the placed
ones, and the shift check passes on both netlists.

The first capture run gave 39, 36, 27 and 23 mismatches in the four
patterns, all in registers that reset to 1 (``$_DFF_PN1_`` and the like)
and in their fan-out, such as ``core.decoder.aligned`` behind
``core.decoder.offset``. The kit's scan flops all reset to 0, so synthesis
keeps those registers inverted, and the RTL bench now inverts them too.

The ring and chip BIST unit benches did not compile, because their file
lists missed ``rtl/reset_mux.sv``.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - pin order against the settings
     - 17 north pads 0.08 um off
     - pass
   * - chains traced on the routed netlist
     - 1 to 456 flops, 2,056 flops on no chain
     - 8 chains of 456 to 457, as placed
   * - capture patterns, routed netlist
     - 39, 36, 27, 23 mismatches
     - none in 3,653 to 3,654 bits each
   * - chip BIST bench
     - did not compile
     - passes on the RTL and the routed netlist (61 s)

Fail-once runs
--------------

Each check was run once on a damaged input:

* ``make views VIEWS_DIR=...`` on a copy of the views whose typical model
  was emptied afterwards, so that make left it alone: ``FAIL
  altaya_wfd_typ.lib 0 bytes empty``, ``VIEWS FAIL: 1 of 15 views``.
* ``make check-views VIEWS_DIR=...`` on a copy of the views with
  ``shift.sdc`` removed, the typical model emptied and the max SPEF cut to
  1 MB: 3 of 15 views fail (missing, empty, no ``*D_NET`` and ``*END``).
* ``make pin-order FINAL_DEF=...`` on a copy of the DEF with the pads,
  bond pads and ports of ``rc_clk`` and ``rc_data[0]`` swapped: 2
  differences.
* ``make check-scan SCAN_NETLIST=...`` on a copy of the routed netlist with
  the D inputs of ``core.decoder.held_index[0]`` and ``[1]`` swapped: every
  chain shifts, and three of four capture patterns fail with 2 mismatches
  each.

Not checked
-----------

* The LEF abstract was not read by a package or board tool.
* The min and max SPEF are the nominal extraction scaled, as sign-off does,
  not separate extractions.
* The models' voltage map gives IOVDD the core voltage.
* No sign-off run was made on this commit, and the layout was not rebuilt
  after the settings change.
