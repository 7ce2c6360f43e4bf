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

![routed layout of commit 833a6cb](runs/layout.png)

**Release 1.0.1 is commit 346e0eb.** `make signoff` from a clean checkout
of its layout (commit 833a6cb, whose design files 346e0eb keeps unchanged)
gave SIGNOFF PASS with 29 checks, the die-area goal included, and every one
of the project's own checks passed in the same run (run 017). `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of 346e0eb rebuilt the same
layout and gave SIGNOFF PASS with the release bars, every own check passing
again (run 018). Check out 346e0eb and run `make signoff` to rebuild it.

**Release 1.0 is commit f0e744d.** `make signoff` from a clean checkout of
that commit gave SIGNOFF PASS with 29 checks (run 013), and the release bars
on the same build gave SIGNOFF PASS with 30 checks (run 015). Check out
f0e744d and run `make signoff` to rebuild it.

**ECO 1, for release 1.1, is built but not signed off.** It turns the
interrupt pin `ring_irq` active low by one inverter on release 1.0.1's
routed database (run 019). Its own checks pass and so does every sign-off
check of its configuration but drc, which had not finished when the run was
stopped; the checks ran in three parts, not yet as one whole run. `signoff/pending` lists one own item, the routed
utilization (see Open below).

## Status

The table gives release 1.0.1 (commit 346e0eb, the layout of 833a6cb): the
chip at 24 channel bits per cycle, the RTL frozen at 9f26a9b, laid out at
the outline derived for 52% utilization. Every figure comes from run 017
unless the row names another run, and run 018 gave the same figures with the
release bars.

| target | specification | measured | source |
|---|---|---|---|
| decode rate, sustained 12x | at least 1050 Mbit/s | 1050.05 | bench run `test=workload`, sign-off goals |
| testbench, RTL and routed netlist | every run passes | 11 of 11; gate simulation 22 of 22 | sign-off bench and gatesim |
| coverage, lines and branches | 90% | 98.65% and 98.03% | sign-off coverage |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 15 of 20. Of the eight survivors, unit benches catch three and proofs show the other five equivalent where they are read (`tests/unit/mutants`) | sign-off mutants, `make units` |
| logic cells at 24 channel bits | the count that synthesis gives, 22,327 (the first estimate was about 32,000) | 20,933 routed, 22,327 from synthesis | sign-off size, synthesis |
| equivalence and RTL match of the routed netlist | proved | pass; the rtl check rests 47 of 15,856 points on 20,000 random cycles, and the equivalence checker proves the whole routed netlist | sign-off equiv and rtl, `make equiv-routed` |
| setup, every mode, slow corner, extracted | no negative slack | +0.523 ns | sign-off slack |
| hold, every mode and corner | no negative slack | +0.095 ns | sign-off slack |
| clock-domain crossings, constraints, exceptions | every one listed and bounded | pass; 1,148 excepted endpoints | sign-off crossings, sdc, constrained, exceptions |
| port-register clock arrival, every corner | 3% or 500 ps of the mean (with macros) | slow corner core_clk 0.007, rc_clk 0.004, ring_clk 0.091 ns | sign-off clocks |
| die and core | derived for 52%; die area at most 11,779,000 um2 | die 4100.16 x 2872.80 um (11,778,940 um2), core 3380.16 x 2147.04 um with a 845.28 x 551.88 um notch | sign-off size and goals |
| utilization of the area free of macros, halos and notch | 52% | 52.05% (0.05 points over, see below) | `scripts/utilization.py` |
| static IR drop at 1.25 x peak, BIST on all 13 macros | at most 24 mV per rail | VDD 18.41, VSS 9.54 mV, with all 13 macros accessing in each of the window's 481 cycles | `make check-ir` |
| static IR drop at 1.25 x peak, sustained read | at most 24 mV per rail | VDD 2.83, VSS 1.89 mV | `make check-ir` |
| supply current density at 1.25 x peak | under 70% of the DC limit | BIST 28.4%, read 5.4% of that limit, every solved segment checked | `make check-em` |
| signal layers | Metal1 to Metal5 (sign-off's routing limit is TopMetal2, since it counts the ports, which are TopMetal2 bond pads) | pass | `make check-layers` |
| scan chains | 8, balanced, shift through each | 8 of 524 to 525 flops, grouped by clock; shift and 4 capture patterns pass | `make check-scan` |
| memory BIST through the ring | runs and reports | fail flags 0x0000 clean, 0x1080 with two faulty macros | `make check-bist` |
| outputs known after reset (four-state) | none unknown | pass on RTL and netlist | `make check-reset` |
| global route overflow, router markers, antennas | none | 0, 0, 0 | flow logs, sign-off routing and antenna |
| LVS | clean | 25 of 25 | sign-off lvs |
| DRC with density | clean | pass (the kit's 974 bond-pad Pad.fR markers inside the pad cells not counted; extra rules off above 10,000 cells) | sign-off drc |

Open:

* The routed layout fills 52.05% of the free area, 0.05 points over the 52%
  that the outline was derived for (listed in `signoff/pending`). The placed
  design fills 45.66%, and the repair after the clock tree varied the
  routed figure between 52.04% and 52.48% over the four layouts that run
  016 tried.
* ECO 1 has not had a whole sign-off run of its configuration, and release
  1.1 waits for a `make signoff` that passes both configurations.

## ECO 1: ring_irq active low (release 1.1, not yet declared)

The drive's main controller takes its interrupt input active low. ECO 1
drives the `ring_irq` pad from the inverse of the unchanged interrupt
register, so the pin is low while an enabled STATUS bit is set and high
otherwise, in and after every reset too. Nothing else at the ports or in the
register map changes. The RTL and bench change is `eco/ring_irq_active_low.patch`,
which `make eco` applies to a copy of the project, and the layout change is
`flow/eco.tcl` on release 1.0.1's routed database, with its own sign-off
configuration `signoff/altaya_wfd_eco1.toml`. Figures are from run 019.

| item | measured |
|---|---|
| changed cones, by random simulation of both synthesized netlists | 1 endpoint (`pad_ring_irq/c2p`), 1 inverter |
| cells added, nets rerouted | 1 and 3 (sign-off frozen figures, at most 1 and 3 by the ECO's goals) |
| ports, pins, pin order, outline, clock tree, placement | unchanged (sign-off frozen) |
| slack, every mode and corner | equal to the release's to 1 ps; the new path has 13.09 ns setup and 1.77 ns hold slack |
| testbench on the patched RTL, coverage, mutants | 11 of 11 runs with a new reset-end case; 98.65% and 98.03%; 27 of 30 and 15 of 20 |
| equivalence of the ECO's routed netlist with the patched RTL | proved |
| own checks on the ECO's routed netlist | scan, reset (pin high after reset), BIST through the ring, IR and current density of both workloads, layers: all pass |
| hand-off views | 15 views, pin order identical to the release's |
| grid, power, IR, routing, lvs | pass (sign-off, third part of run 019) |
| drc | not judged; the run was stopped during the density deck, which takes about two hours |

## What changed from release 1.0 to 1.0.1

No RTL changed. The layout differs in three ways. The rail vias are four
cuts wide, which removes the global-route overflow (run 014). The scan
chains take the flops clock by clock, so that only ten chain links cross
between clocks; ordered by placement alone they had about 290, which the
crossing exceptions covered (run 016). The 13 output-bus registers are
gathered in channel A, so that they share three leaves of the clock tree
(run 016). The BIST power window now has all 13 macros accessing in every
cycle, and the current density check covers every solved segment. The
project's own port-register arrival check was dropped, because the sign-off
clocks check judges the same arrivals, and it had read output registers at
their outputs. The locked limits gained the die-area goal, and their cell
count is a ceiling at twice the first estimate.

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
| `make signoff` | every stage to GDS, the ECO, and for each of the two configurations (release, then ECO) the whole sign-off run with `--record` and the project's own checks, which run even when the sign-off run fails (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make signoff-release`, `make signoff-eco` | the two halves of `make signoff`, one configuration each |
| `make eco` | ECO 1 on the release's routed database into `build/eco/`: patched copy of the project (`eco/*.patch`), its synthesis and proof, the changed cones, the change on the routed database and the merged GDS |
| `make eco-checks` | the project's own checks on the ECO's routed netlist, run in the patched copy |
| `make eco-views` | hand-off views of the ECO's database into `build/eco/views/`, and the pin order compared with the release's |
| `make views` | hand-off views of the routed chip into `build/views/` (GDS, LEF abstract, netlists, SPEF, Liberty models, SDC of every mode, pin order), then checks that none is missing or empty |
| `make check-views` | the check of `make views` alone, on what `build/views/` holds |
| `make pin-order` | bond-pad order of the routed DEF against the pad table of `flow/settings.tcl` |
| `make pin-order-doc` | rewrites the pad tables of `doc/integration.rst` from the routed DEF |

`build/` may be a link to a cache folder; a clean checkout starts empty.
Each layout stage, synthesis and the GDS merge is redone when the content of
one of its inputs changes, not its date (checksums in `build/stamps/`).
The release's half of `make signoff` took 3 h 13 min from a clean checkout
(run 017), three hours of it in the sign-off run's drc, whose density deck
runs on one core (`patience = 3` in the configuration). The sign-off
command's own process held 25 to 37 GB from about half an hour into the run
until its end (runs 017 and 018), so the two configurations are judged one
after the other, and the whole `make signoff` is expected to take about 6.5
hours on a 47 GB machine; the ECO's half has not yet been run whole. `make
eco` alone takes 9 minutes from a clean checkout (run 019).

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
| `signoff/` | sign-off configurations of the release and of ECO 1, their common settings, locked limits, pending items |
| `eco/` | RTL and bench patches of ECO 1, which `make eco` applies to a copy |
| `doc/` | specification, format notes, interface, floorplan, power, integration, review |
| `runs/` | run table, records and the layout picture |
