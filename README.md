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
named in each row, and the open items follow the table. `signoff/pending`
lists no item at present.

## Status

The chip now decodes 24 channel bits per core cycle (run 012 in `runs/`).
Layout figures are from commit 490fefd: the RTL frozen at 9f26a9b, laid out
at the outline derived for 52% at 24 bits, and judged by a sign-off run of
every check but mutants, drc and lvs (so_rec24, which also wrote
`runs/signoff.csv`) and by the project's own checks. Its only failure, the
reset run in gate simulation, came from the bench and passes since commit
23aa2c7. The bench, coverage, gate simulation and mutants were run again on
the final bench (so_mut24b, commit 1deae4d; the layout is unchanged since
490fefd). lvs passed on this layout (so_lvs24), but drc has not run on it,
so there is no whole sign-off run at 24 bits yet.

The 12-bit layout of run 008 went through a whole sign-off run at commit
f7b836f (run 011), as the baseline before the change: SIGNOFF PASS with 28
checks, the density deck and lvs included (the lock check had no locked
copy beside the clone it ran in).

CI figures are from a clean checkout of the final commit through `make ci`.
The RTL at 24 bits is frozen at commit 9f26a9b (specification, section
"Outline and RTL freeze").

| target | specification | measured | source |
|---|---|---|---|
| decode rate, sustained 12x | at least 1050 Mbit/s | 1050.05 | bench run `test=workload` |
| testbench, RTL and both netlists | every run passes | 11 of 11; gate simulation 22 of 22 | sign-off bench and gatesim (so_mut24b, commit 1deae4d) |
| coverage, lines and branches | 90% | 98.7% and 98.0% | sign-off coverage (so_mut24b) |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 15 of 20 (eight survivors listed with reasons in the specification) | sign-off mutants (so_mut24b, commit 1deae4d) |
| logic cells at 24 channel bits | about 32,000 planned | 20,933 routed, 22,327 from synthesis (planned size corrected, run 012) | sign-off size, synthesis |
| equivalence and RTL match of the routed netlist | proved | pass (48 of 15,856 compare points by 20,000 random cycles) | sign-off equiv, rtl |
| setup, every mode, slow corner, extracted | no negative slack | +0.406 ns | sign-off slack |
| hold, every mode and corner | no negative slack | +0.069 ns | sign-off slack |
| clock-domain crossings, constraints, exceptions | every one listed and bounded | pass | sign-off crossings, sdc, constrained, exceptions |
| utilization of the area free of macros, halos and notch | 52% | 51.74% | `scripts/utilization.py` |
| static IR drop at 1.25 x peak, BIST on all 13 macros | at most 24 mV per rail | VDD 15.1, VSS 7.5 mV | `make check-ir` |
| static IR drop at 1.25 x peak, sustained read | at most 24 mV per rail | VDD 2.6, VSS 1.6 mV | `make check-ir` |
| supply current density, both workloads | under 70% of the DC limit | worst 23.5% of that limit | `make check-em` |
| port-register clock arrival | 3% or 500 ps of the mean (with macros) | worst at the slow corner 0.272 ns core_clk, 1.161 ns ring_clk (bar 1.2); typical and fast lower (layout of 490fefd, check of f2a9f00) | `make check-skew` |
| signal layers | Metal1 to Metal5 (sign-off's routing limit is TopMetal2, since it counts the ports, which are TopMetal2 bond pads) | pass | `make check-layers`, part of `make signoff` |
| scan chains | 8, balanced, shift through each | 8 of 524 to 525 flops, shift and 4 capture patterns pass on the placed and routed netlists | `make check-scan` |
| outputs known after reset (four-state) | none unknown | pass on RTL and netlist | `make check-reset` |
| router markers, antennas | none | 0, 0 (global route left 5 tracks of overflow) | sign-off routing, antenna |
| LVS | clean | 25 of 25 (so_lvs24, layout of 490fefd); also 25 of 25 on the 12-bit layout (run 011) | sign-off lvs |
| DRC with density | clean | not run at 24 bits; pass on the 12-bit layout (run 011, so_whole9; the kit's 974 bond-pad Pad.fR markers not counted) | sign-off drc |

Open at 24 channel bits:

* No whole sign-off run yet: drc (with the density deck, about three hours)
  has not run on this layout; lvs has, and passes.
* Global routing of the 490fefd layout left 5 tracks of overflow on 5 gcell
  edges. Narrower rail vias remove it (run 014). The layout of run 014 has
  not been through sign-off, and its core_clk port registers sit 0.415 ns
  off their mean at the slow corner (bar 0.5 with macros, 0.3 without).
* ring_clk's port registers are 1.161 ns off their mean at the slow corner,
  inside the 1.2 ns bar with macros but over the 0.8 ns bar without.
* Eight mutants survive, each with a reason in the specification that rests
  on reading the RTL, not on a proof.
* The rtl check compares 48 of 15,856 points by 20,000 random cycles rather
  than by proof.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the RTL lint
at 24 and at 12 channel bits, the testbench, the unit benches and the
testbench's mutants through the sign-off command, synthesis and
equivalence, the four-state reset check, the layout through detailed
placement with scan stitching, the early sign-off run on the placed design,
the floorplan and scan checks and the scan shift simulation.

| target | what it does |
|---|---|
| `make cases` | regenerates the bench stimulus from the reference model (`model/`) |
| `make bench` | testbench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make units` | unit benches: every datapath unit at one and two lanes on the same streams, the flywheel's pair proof, and the ring, reset and BIST benches |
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
