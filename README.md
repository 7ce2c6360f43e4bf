# Altaya-WFD

Altaya-WFD is the wobble address and data-frame decoder of a Blu-ray drive,
built as a full chip in IHP SG13G2 with its pad ring. It takes 12 channel bits
and one wobble sample on every read-channel clock, recovers the ADIP address
from the groove wobble, finds frame sync, decodes 17PP and collects each
physical cluster in a double-buffered store of 13 SRAM macros. The drive's
controller receives the LDC bytes of a finished cluster in codeword order on a
source-synchronous output bus, followed by the BIS bytes. Control and status
go through a serial register ring. The core runs at 87.5 MHz.

![placed layout](runs/layout.png)

The design is **not signed off**. The status below is that of the commit
named in each row; open items are listed in `signoff/pending`.

## Status

Layout figures are from commit fc38aea (run 006 in `runs/`): the routed
layout of run 004 with the fill of commits 2ecc556 and fc38aea, judged by a
sign-off run of every check but drc (`--only`, build/so_all, which also wrote
`runs/signoff.csv`) and a drc run of its own (build/so_drc3). The project's
own layout checks (IR, current density, clock arrival, layers) were run
again at commit 7b9b532 on that routed DEF, which is run 004's, with the
same figures. Bench, mutant and CI figures are from a
clean checkout of the final commit through `make ci`. The RTL is frozen at
commit e50d59b.

| target | specification | measured | source |
|---|---|---|---|
| decode rate, sustained 12x | at least 1050 Mbit/s | 1050.05 | bench run `test=workload` |
| testbench, RTL and both netlists | every run passes | 11 of 11; gate simulation 22 of 22 | sign-off bench, gatesim |
| coverage, lines and branches | 90% | 97.9% and 97.5% | sign-off coverage |
| mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 14 of 20 | sign-off mutants, `make mutants` |
| logic cells at 12 channel bits | about 32,000 planned | 15,432 (planned size corrected, `runs/001`) | synthesis |
| equivalence and RTL match of the routed netlist | proved | pass | sign-off equiv, rtl |
| setup, every mode, slow corner, extracted | no negative slack | +0.658 ns | sign-off slack |
| hold, every mode and corner | no negative slack | +0.080 ns (fast corner) | sign-off slack |
| clock-domain crossings, constraints, exceptions | every one listed and bounded | pass | sign-off crossings, sdc, constrained, exceptions |
| utilization of the area free of macros, halos and notch | 52% | 51.5% | `scripts/utilization.py` |
| static IR drop at 1.25 x peak, BIST on all 13 macros | at most 24 mV per rail | VDD 14.9, VSS 7.6 mV | `make check-ir` |
| static IR drop at 1.25 x peak, sustained read | at most 24 mV per rail | VDD 2.4, VSS 1.5 mV | `make check-ir` |
| supply current density, both workloads | under 70% of the DC limit | worst 23.1% of that bar | `make check-em` |
| port-register clock arrival | 3% or 500 ps of the mean (with macros) | worst 0.324 ns core_clk, 0.936 ns ring_clk (bar 1.2) | `make check-skew` |
| signal layers | Metal1 to Metal5 | pass; sign-off's top_layer item counts the bond-pad ports (tool row) | `make check-layers` |
| scan chains | 8, balanced, shift through each | 8 of 456 to 457 flops, shift passes | `make check-scan` |
| outputs known after reset (four-state) | none unknown | pass on RTL and netlist | `make check-reset` |
| router markers, antennas | none | 0, 0 | sign-off routing, antenna |
| LVS | clean | 25 of 25 items pass | sign-off lvs |
| DRC with density | clean | front-end, well and back-end decks: no marker but the kit's 974 bond-pad Pad.fR markers, which sign-off does not count; density deck not finished (an estimated six hours on one core; pending) | sign-off drc |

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
| `make place` | floorplan, pads, macros, grid, scan and placement into `build/flow/` |
| `make checks` | scan shift through every chain and the four-state reset check |
| `make signoff` | every stage to GDS, the whole sign-off run and the project's own checks |

`build/` may be a link to a cache folder; a clean checkout starts empty.
Each layout stage, synthesis and the GDS merge is redone when the content of
one of its inputs changes, not its date (checksums in `build/stamps/`).
A whole `signoff run` takes hours on this die, most of it in the kit's
density deck, which runs on one core (`patience = 3` in the configuration).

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
| `doc/` | specification, format notes, interface, floorplan, review |
| `runs/` | run table, records and the layout picture |
