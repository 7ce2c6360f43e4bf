# Altaya-WFD

Altaya-WFD is the wobble address and data-frame decoder of a Blu-ray drive,
built as a full chip in IHP SG13G2 with its pad ring. It takes 12 channel bits
and one wobble sample on every read-channel clock and decodes up to two such
entries (24 channel bits) per core cycle. It recovers the ADIP address
from the groove wobble, finds frame sync, decodes 17PP and collects each
physical cluster in a double-buffered store of 13 SRAM macros. The drive's
controller receives the LDC bytes of a finished cluster in codeword order on a
source-synchronous output bus, followed by the BIS bytes. Control and status
go through a serial register ring. The core runs at 87.5 MHz.

![placed layout](runs/layout.png)

The design is **not signed off**. The status below is that of the commit
named in each row; open items are listed in `signoff/pending`.

## Status

Figures are from commit 05b912c (run 008 in `runs/`): the layout rebuilt
after the read-channel break fixes of commits 9613fe7 and c76ed72, judged by
a sign-off run of every check but mutants, drc and lvs (so_rec, which also
wrote `runs/signoff.csv`), a run of the mutants (so_mut4), and the
project's own checks (run at 60da16c, whose RTL, constraints and layout are
the same). A run of lvs and drc on this layout (so_decks2) passed lvs and
gave the front-end, well and back-end decks' reports, and was stopped in
the density deck, which needs three more hours.

The layout before the fixes (run 004, commit e66e731) went through a whole
sign-off run, run 007. Every check passed, the kit's density deck included,
but routing's top_layer item (a tool row). Its verdict read FAIL only
because `signoff/pending` still listed drc, and that row is gone now.

CI figures are from a clean checkout of the final commit through `make ci`.
The RTL was frozen at commit e50d59b and changed after it only where a
failing test called for it (listed in the specification).

| target | specification | measured | source |
|---|---|---|---|
| decode rate, sustained 12x | at least 1050 Mbit/s | 1050.05 | bench run `test=workload` |
| testbench, RTL and both netlists | every run passes | 12 of 12; gate simulation 24 of 24 | sign-off bench, gatesim |
| coverage, lines and branches | 90% | 98.2% and 97.5% | sign-off coverage |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 15 of 20 | sign-off mutants, `make mutants` |
| logic cells at 12 channel bits | about 32,000 planned | 15,406 (planned size corrected, `runs/001`) | synthesis |
| equivalence and RTL match of the routed netlist | proved | pass | sign-off equiv, rtl |
| setup, every mode, slow corner, extracted | no negative slack | +0.773 ns | sign-off slack |
| hold, every mode and corner | no negative slack | +0.042 ns (fast corner) | sign-off slack |
| clock-domain crossings, constraints, exceptions | every one listed and bounded | pass | sign-off crossings, sdc, constrained, exceptions |
| utilization of the area free of macros, halos and notch | 52% | 52.1% | `scripts/utilization.py` |
| static IR drop at 1.25 x peak, BIST on all 13 macros | at most 24 mV per rail | VDD 15.0, VSS 7.4 mV | `make check-ir` |
| static IR drop at 1.25 x peak, sustained read | at most 24 mV per rail | VDD 2.5, VSS 1.6 mV | `make check-ir` |
| supply current density, both workloads | under 70% of the DC limit | worst 23.1% of that bar | `make check-em` |
| port-register clock arrival | 3% or 500 ps of the mean (with macros) | worst 0.347 ns core_clk, 1.059 ns ring_clk (bar 1.2) | `make check-skew` |
| signal layers | Metal1 to Metal5 (sign-off's routing limit is TopMetal2, since it counts the ports, which are TopMetal2 bond pads) | pass | `make check-layers`, part of `make signoff` |
| scan chains | 8, balanced, shift through each | 8 of 456 to 457 flops, shift and 4 capture patterns against the RTL pass on the placed and routed netlists (at e898d9c) | `make check-scan` |
| memory BIST through the ring, routed netlist | clean run reads no fail, stuck bits are found | BIST_FAIL 0x0000, and 0x1080 with two stuck bits (at ceca885) | `make check-bist` |
| outputs known after reset (four-state) | none unknown | pass on RTL and netlist | `make check-reset` |
| router markers, antennas | none | 0, 0 | sign-off routing, antenna |
| LVS | clean | 25 of 25 items pass (so_decks2; also on run 007's layout) | sign-off lvs |
| DRC with density | clean | this layout: front-end and well decks no marker, back-end deck only the kit's 974 bond-pad Pad.fR markers, density deck stopped unfinished (so_decks2, drc not judged); on run 007's layout no marker in the front-end, well, back-end and density decks but the kit's 974 bond-pad Pad.fR markers, which sign-off does not count (Activ 39.1%, GatPoly 22.6%, Metal1 to Metal5 41.3 to 51.8%) | sign-off drc |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the RTL lint,
the testbench and its mutants through the sign-off command, synthesis and
equivalence, the four-state reset check, the layout through detailed
placement with scan stitching, the early sign-off run on the placed design,
the floorplan and scan checks and the scan shift simulation.

| target | what it does |
|---|---|
| `make cases` | regenerates the bench stimulus from the reference model (`model/`) |
| `make bench` | testbench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make equiv`, `make equiv-placed` | the synthesized and the placed netlist proved equal to the RTL |
| `make place` | floorplan, pads, macros, grid, scan and placement into `build/flow/` |
| `make checks` | scan shift and capture patterns through every chain, and the four-state reset check |
| `make check-bist` | memory BIST started and read through the ring on the routed netlist |
| `make signoff` | every stage to GDS, the whole sign-off run and the project's own checks |
| `make views` | hand-off views of the routed chip into `build/views/` (GDS, LEF abstract, netlists, SPEF, Liberty models, SDC of every mode, pin order), then checks that none is missing or empty |
| `make check-views` | the check of `make views` alone, on what `build/views/` holds |
| `make pin-order` | bond-pad order of the routed DEF against the pad table of `flow/settings.tcl` |
| `make pin-order-doc` | rewrites the pad tables of `doc/integration.rst` from the routed DEF |

`build/` may be a link to a cache folder; a clean checkout starts empty.
Each layout stage, synthesis and the GDS merge is redone when the content of
one of its inputs changes, not its date (checksums in `build/stamps/`).
A whole `signoff run` takes about four hours on this die (run 007), three
of them in the kit's density deck, which runs on one core (`patience = 3` in
the configuration).

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
its sign-off, and the IHP SG13G2 kit under `$PDK_ROOT`. Synthesis, the router,
the simulator and the equivalence checker are named in `tools/`, whose
README gives their versions and which step each one runs. Open tools do the
rest: Verilator for the bench, Yosys for lint, KLayout for pictures and the
GDS.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | Python reference model and stimulus generator |
| `tests/cases/` | generated bench stimulus and expected output |
| `tests/unit/`, `tests/scan/`, `tests/reset/` | unit benches and the project's own checks |
| `constraints/` | SDC by mode (func, bist, shift, capture) |
| `flow/` | layout scripts by stage |
| `scripts/` | analysis and floorplan checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, format notes, interface, floorplan, power, integration, review |
| `runs/` | run table, records and the layout picture |
