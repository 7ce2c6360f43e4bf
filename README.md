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

![routed layout of release 1.0](runs/layout.png)

**Release 1.0 is commit f0e744d.** `make signoff` from a clean checkout of
that commit gave SIGNOFF PASS with 29 checks, the density deck, lvs, the
mutants and the lock check included, and every one of the project's own
checks passed in the same run (run 013 in `runs/`, 3 h 19 min). The sign-off
command's release bars, applied to the same build in a run of their own, gave
SIGNOFF PASS with 30 checks, every figure equal to the record (run 015).
`signoff/pending` lists no item.

## Status

The table gives release 1.0: the chip at 24 channel bits per cycle, the RTL
frozen at 9f26a9b, laid out at the outline derived for 52% utilization. Every
figure comes from run 013 at commit f0e744d unless the row names another run.

| target | specification | measured | source |
|---|---|---|---|
| decode rate, sustained 12x | at least 1050 Mbit/s | 1050.05 | bench run `test=workload` (run 013) |
| testbench, RTL and routed netlist | every run passes | 11 of 11; gate simulation 22 of 22 | sign-off bench and gatesim |
| coverage, lines and branches | 90% | 98.65% and 98.03% | sign-off coverage |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 15 of 20. Of the eight survivors, unit benches catch three and proofs show the other five equivalent where they are read (after release, `tests/unit/mutants`) | sign-off mutants, `make units` |
| logic cells at 24 channel bits | about 32,000 planned | 20,933 routed, 22,327 from synthesis (planned size corrected, run 012) | sign-off size, synthesis |
| equivalence and RTL match of the routed netlist | proved | pass; the rtl check rests 48 of 15,856 points on 20,000 random cycles, and the equivalence checker proves the whole routed netlist (`make equiv-routed`, after release) | sign-off equiv, rtl |
| setup, every mode, slow corner, extracted | no negative slack | +0.406 ns | sign-off slack |
| hold, every mode and corner | no negative slack | +0.069 ns (scan hop at the fast corner); SRAM inputs +0.132 ns | sign-off slack, `scripts/hold_summary.py` |
| clock-domain crossings, constraints, exceptions | every one listed and bounded | pass | sign-off crossings, sdc, constrained, exceptions |
| die and core | derived for 52% | die 4100.16 x 2872.80 um, core 3380.16 x 2147.04 um with a 845.28 x 551.88 um notch | sign-off size (run 012 derivation) |
| utilization of the area free of macros, halos and notch | 52% | 51.74% | `scripts/utilization.py` |
| static IR drop at 1.25 x peak, BIST on all 13 macros | at most 24 mV per rail | VDD 15.08, VSS 7.49 mV (margins 8.9 and 16.5 mV) | `make check-ir` |
| static IR drop at 1.25 x peak, sustained read | at most 24 mV per rail | VDD 2.60, VSS 1.58 mV (margins 21.4 and 22.4 mV) | `make check-ir` |
| supply current density at 1.25 x peak | under 70% of the DC limit | BIST 23.5%, read 10.5% of that limit | `make check-em` |
| port-register clock arrival | 3% or 500 ps of the mean (with macros) | slow corner core_clk 0.242, ring_clk 1.087 ns (bar 1.2); the per-corner check after release reads 0.272 and 1.161 ns | `make check-skew` |
| signal layers | Metal1 to Metal5 (sign-off's routing limit is TopMetal2, since it counts the ports, which are TopMetal2 bond pads) | pass | `make check-layers` |
| scan chains | 8, balanced, shift through each | 8 of 524 to 525 flops, shift and 4 capture patterns pass on the routed netlist | `make check-scan` |
| memory BIST through the ring | runs and reports | fail flags 0x0000 clean, 0x1080 with two faulty macros | `make check-bist` |
| outputs known after reset (four-state) | none unknown | pass on RTL and netlist | `make check-reset` |
| router markers, antennas | none | 0, 0 (global route left 5 tracks of overflow) | sign-off routing, antenna |
| LVS | clean | 25 of 25 | sign-off lvs |
| DRC with density | clean | pass (the kit's 974 bond-pad Pad.fR markers inside the pad cells not counted; extra rules off above 10,000 cells) | sign-off drc |

Open in release 1.0:

* Global routing left 5 tracks of overflow on 5 gcell edges, and detailed
  routing then finished clean.
* ring_clk's port registers are 1.161 ns off their mean at the slow corner
  (per-corner check), inside the 1.2 ns bar with macros but over the 0.8 ns
  bar without.
* Mutant 100 survived the sign-off draw with no proof in release 1.0. After
  the release, `tests/unit/mutants` proves it equivalent where the cluster
  buffer reads it.
* The sign-off size check plans 64,000 logic cells, where the requirements
  estimate about 32,000 and the chip has 20,933. The limits are locked and
  were not edited.

## After release 1.0

The commits after f0e744d change no RTL. They add the per-corner skew check,
`make equiv-routed` and `scripts/hold_summary.py` to the own checks, the
mutant benches and proofs in `tests/unit/mutants`, and one layout change:
the rail vias are four cuts wide, which removes the global-route overflow
(run 014). Every sign-off check that reads that layout or its netlist has
passed on it in separate `--only` runs, drc with the density deck included
(setup +0.664 ns, hold +0.053 ns), but no whole sign-off run has judged it,
and its core_clk port registers sit 0.415 ns off their mean (bar 0.5 with
macros). `make signoff` on the current commit builds that new
layout, not release 1.0's; check out f0e744d to rebuild the release.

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
| `make units` | unit benches: every datapath unit at one and two lanes on the same streams, the flywheel's pair proof, the ring, reset and BIST benches, and the benches and proofs of the surviving mutants |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make equiv`, `make equiv-placed`, `make equiv-routed` | the synthesized, placed and routed netlists proved equal to the RTL |
| `make place` | floorplan, pads, macros, grid, scan and placement into `build/flow/` |
| `make checks` | scan shift and capture patterns through every chain, and the four-state reset check |
| `make check-bist` | memory BIST started and read through the ring on the routed netlist |
| `make signoff` | every stage to GDS, the whole sign-off run with `--record` and the project's own checks, which run even when the sign-off run fails (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make views` | hand-off views of the routed chip into `build/views/` (GDS, LEF abstract, netlists, SPEF, Liberty models, SDC of every mode, pin order), then checks that none is missing or empty |
| `make check-views` | the check of `make views` alone, on what `build/views/` holds |
| `make pin-order` | bond-pad order of the routed DEF against the pad table of `flow/settings.tcl` |
| `make pin-order-doc` | rewrites the pad tables of `doc/integration.rst` from the routed DEF |

`build/` may be a link to a cache folder; a clean checkout starts empty.
Each layout stage, synthesis and the GDS merge is redone when the content of
one of its inputs changes, not its date (checksums in `build/stamps/`).
`make signoff` from a clean checkout took 3 h 19 min on this die (run 013),
three hours of it in the sign-off run's drc, whose density deck runs on one
core (`patience = 3` in the configuration).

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
