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

![routed layout of commit 9ab9e2f](runs/layout.png)

**The current layout is that of commit 9ab9e2f, signed off by run 022.**
It carries the decoder mends of commits 8d2d044 and 8a0cb6f (see What
changed from release 1.0.1), and its SRAM clock pins are built 0.3 ns ahead
of the registers. `make signoff` from a clean checkout of 9ab9e2f gave
SIGNOFF PASS with 29 checks, the die-area goal included, and every one of
the project's own checks passed in the same make command (run 022). The
routed layout fills 51.90% of the free area. Release 1.1 is not declared,
because the release bars have not been run on this layout.

The layout of commit 8b48156 (run 020) is the one before the second decoder
mends. Check it out and run `make signoff` to rebuild it.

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

## Status

The table gives the layout of commit 9ab9e2f: the chip at 24 channel bits
per cycle, with the second decoder mends and the SRAM clock pins built
ahead of the registers, laid out at the outline derived for 52%
utilization. Every figure comes from run 022, the whole `make signoff` from
a clean checkout of that commit, unless the row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| decode rate, sustained 12x | at least 1050 Mbit/s | 1050 | bench run `test=workload`, sign-off goals |
| testbench, RTL and routed netlist | every run passes | 12 of 12 runs with the `faults` run, 17 of 17 items; gate simulation 24 of 24 | sign-off bench and gatesim |
| coverage, lines and branches | 90% | 98.71% and 97.86% | sign-off coverage |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 14 of 20. Of the nine survivors, unit benches catch four and proofs show five equivalent where they are read (`tests/unit/mutants`, `make units`) | sign-off mutants, `make units` |
| logic cells at 24 channel bits | the count that synthesis gives, 22,873 (the first estimate was about 32,000) | 21,459 routed, buffers and ties aside; 22,873 from synthesis | sign-off size, synthesis |
| equivalence and RTL match of the routed netlist | proved | pass; the rtl check rests 49 of 16,000 points on 20,000 random cycles, and the equivalence checker proves the whole routed netlist | sign-off equiv and rtl, `make equiv-routed` |
| setup, every mode, slow corner, extracted | no negative slack | +0.779 ns | sign-off slack |
| hold, every mode and corner | no negative slack | +0.088 ns | sign-off slack |
| clock-domain crossings, constraints, exceptions | every one listed and bounded | pass; 1,148 excepted endpoints | sign-off crossings, sdc, constrained, exceptions |
| port-register clock arrival, every corner | 3% or 500 ps of the mean (with macros) | pass; largest spread 0.127 ns in the functional mode (`out_valid`, slow corner), 0.182 ns in capture | sign-off clocks |
| die and core | derived for 52%; die area at most 11,779,000 um2 | die 4100.16 x 2872.80 um (11,778,940 um2), core 3380.16 x 2147.04 um (568 rows) with a 845.28 x 551.88 um notch | sign-off size and goals |
| utilization of the area free of macros, halos and notch | 52% | 51.90% routed, 46.44% placed | `scripts/utilization.py` |
| static IR drop at 1.25 x peak, BIST on all 13 macros | at most 24 mV per rail | VDD 18.53, VSS 9.30 mV, with all 13 macros accessing in each of the window's 481 cycles | `make check-ir` |
| static IR drop at 1.25 x peak, sustained read | at most 24 mV per rail | VDD 2.87, VSS 1.87 mV | `make check-ir` |
| supply current density at 1.25 x peak | under 70% of the DC limit | BIST 28.3%, read 5.9% of that limit, every solved segment checked | `make check-em` |
| signal layers | Metal1 to Metal5 (sign-off's routing limit is TopMetal2, since it counts the ports, which are TopMetal2 bond pads) | pass | `make check-layers` |
| scan chains | 8, balanced, shift through each | 8 of 530 to 531 flops, grouped by clock; shift and 4 capture patterns of 4,242 to 4,245 bits pass | `make check-scan` |
| memory BIST through the ring | runs and reports | fail flags 0x0000 clean, 0x1080 with two faulty macros | `make check-bist` |
| outputs known after reset (four-state) | none unknown | pass on RTL and netlist | `make check-reset` |
| global route overflow, router markers, antennas | none | no gcell edge short of tracks (2 tracks over the router's adjusted capacity on 2 edges that have free tracks), 0 router markers, 0 antenna faults | flow log, sign-off routing and antenna |
| LVS | clean | 25 of 25 | sign-off lvs |
| DRC with density | clean | pass (the kit's 974 bond-pad Pad.fR markers inside the pad cells not counted; extra rules off above 10,000 cells) | sign-off drc |
| hand-off views | every view, pin order as the pad table | 15 views, pin order pass (on the build of run 022, after the make command) | `make views check-views pin-order` |

Open:

* Release 1.1 is not declared: the release bars need a run of their own on
  this layout.
* The rtl check rests 49 of 16,000 points on random cycles; the `faults`
  cases compare the first 5,000 output bytes; the `counts` case paces the
  read channel so that no pair comes at 24 bits, and the model does not
  model the counters. No case replaces a frame number while the unit count
  is known, and the `lock_id` relock variant is masked by the first fault
  on the RTL before 8d2d044.
* The sign-off mutant check runs only the chip testbench, so it still counts
  nine survivors; the unit checks in `tests/unit/mutants` catch four and
  prove five equivalent where they are read.

## ECO 1 (not released)

ECO 1 turned `ring_irq` active low by one inverter on release 1.0.1's routed
database (run 019). Its drc had not finished when that run was stopped, and
it was never released. The current RTL carries the same polarity, so the
layout above needs no ECO. The ECO's patch (`eco/`), script
(`flow/eco.tcl`), make file (`flow/eco.mk`), cone finder
(`scripts/eco_cone.py`, `scripts/eco_design.py`) and configuration
(`signoff/altaya_wfd_eco1.toml`) stay in the tree, outside the build and CI,
and run at commit fd35ea2 (`make eco` there).

## What changed from release 1.0.1

The RTL of 8b48156 changed in four ways, each called for by a report (specification,
section "Outline and RTL freeze"):

* `ring_irq` is low while an enabled STATUS bit is set and high otherwise,
  in and after every reset (commit eac4eab).
* While the flywheel is locked with a valid frame number, every row takes
  the predicted number, and a sync ID pair that contradicts it no longer
  renumbers the frames (commit 2cbccea).
* An address field acts only when its nine bytes are a codeword of its
  RS(9,5) code, so a slip's coasted rows or one wrong AUN byte with legal
  code no longer end or misplace the open cluster (commit 2cbccea).
* When the FIFO's read side leaves RUN, lock and cluster alignment drop
  about 25 core clocks into the break, and the row in progress is kept only
  if its code came in before the gap; no entry from after the gap takes part
  in it (commit 2cbccea).

The layout was rebuilt from synthesis with release 1.0.1's floorplan, scan
order and scripts. The repair on extracted wires stops after two rounds
(`tools/`). The logic grew by 367 cells from synthesis, and the routed
layout fills 51.89% of the free area, under the 52% target that 1.0.1 missed
by 0.05 points. `make signoff` judges one configuration again.

The RTL of the current layout adds three more mends:

* A frame number taken from the sync ID pairs is trusted only once two
  pairs in a row have named the predicted number; one wrong ID at the sync
  that gives lock no longer stops all storage (commit 8d2d044).
* `ACCEPTED` counts only the entries that the FIFO delivers, not the pad
  entries of a break, so at 12 channel bits it equals `OFFERED` (commits
  8d2d044 and 8a0cb6f).
* An address field that disagrees with the unit count leaves its unit's
  row 2 unstored, and ends the open cluster when its next row lies behind
  the last row stored (commit 8d2d044).

The layout of these mends was built with the same floorplan and scripts,
except that the SRAM clock pins are now built 0.3 ns ahead of the
registers, which saves about 200 hold cells at the macro inputs (commit
9ab9e2f, run 022). The logic grew by 179 cells from synthesis, and the
routed layout fills 51.90% of the free area.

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
| `make signoff` | every stage to GDS, then the whole sign-off run with `--record` and the project's own checks, which run even when the sign-off run fails (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make views` | hand-off views of the routed chip into `build/views/` (GDS, LEF abstract, netlists, SPEF, Liberty models, SDC of every mode, pin order), then checks that none is missing or empty |
| `make check-views` | the check of `make views` alone, on what `build/views/` holds |
| `make pin-order` | bond-pad order of the routed DEF against the pad table of `flow/settings.tcl` |
| `make pin-order-doc` | rewrites the pad tables of `doc/integration.rst` from the routed DEF |

`build/` may be a link to a cache folder; a clean checkout starts empty.
Each layout stage, synthesis and the GDS merge is redone when the content of
one of its inputs changes, not its date (checksums in `build/stamps/`).
`make signoff` took about 3 h 31 min from a clean checkout (run 022), the
layout 9 minutes of it and the sign-off run's drc about three hours, whose
density deck runs on one core (`patience = 3` in the configuration). The
sign-off command's own process holds 25 to 37 GB for most of the run (runs
017, 018, 020 and 022), so run one at a time on a 47 GB machine.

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
| `signoff/` | sign-off configuration, its common settings, locked limits, pending items, and ECO 1's configuration (run at fd35ea2) |
| `eco/` | RTL and bench patch of ECO 1, which `make eco` applies to a copy at commit fd35ea2 |
| `doc/` | specification, format notes, interface, floorplan, power, integration, review |
| `runs/` | run table, records and the layout picture |
