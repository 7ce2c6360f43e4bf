019 ECO 1, ring_irq active low, on release 1.0.1's routed database
==================================================================

The drive's main controller takes its interrupt input active low, so
``ring_irq`` must be low while an enabled STATUS bit is set and high
otherwise, in and after every reset too. We made the change as a functional
ECO on the routed database of release 1.0.1 and left the release's RTL,
scripts and build as they were. This record covers the ECO's build, its
own checks and sign-off runs of its configuration in three parts, on the
build of commit e1cee9e, in which every check but drc passed. The whole
sign-off run of the ECO's configuration has not been made yet.

The change
----------

``eco/ring_irq_active_low.patch`` changes one RTL file and the benches that
read the pin. The register ``core.registers.ring_irq`` keeps its name,
reset and next state, and the top drives the pad from its inverse. The
benches expect the new level wherever they read the pin, the reset check
expects the pin high after reset, and a new case in the ring run checks the
pin in every ring clock around the end of each domain's reset (rst_n, the
ring's frame reset, the core and read-channel soft resets), with the
matching IRQ_ENABLE bit set and clear. That case failed on two bad RTL
copies (the interrupt flop fed before the synchronizer, and the flop not
reset) that all eleven earlier runs passed, and the reset check failed on
the release's RTL ("ring_irq reads 0, 1 expected").

``make eco`` copies the project, applies the patch, synthesizes the copy and
proves the netlist equal to the patched RTL. ``scripts/eco_cone.py`` then
compares the frozen and the patched synthesized netlists endpoint by
endpoint on 1,024 random vectors of the named start points, because a new
synthesis restructures logic far from the change (the patched netlist has
22,350 cells against 22,368, and a structural comparison had found 5,208
endpoints changed):

::

    endpoints compared: 15956 on 1024 random vectors, changed: 1
    gate _18872_ (sg13g2_inv_1): A pin {core.registers.ring_irq$_DFF_PN0_} Q, Y net {_00819_}
    endpoint pad_ring_irq/c2p: now net {_00819_} through 1 gates, was pin \core.registers.ring_irq$_DFF_PN0_/Q

On a patched netlist with the register renamed, the script stops with
"the netlists differ in their endpoints".

``flow/eco.tcl`` reads release 1.0.1's ``final.odb``, adds the inverter at
the nearest row to the pad's pin, takes room from two fillers, places it
with every other cell locked, refills the gap, reroutes the nets whose pins
changed and checks antennas:

::

    eco endpoint pad_ring_irq/c2p: from net2829 to eco1_net_00819
    eco fillers removed: 2 (FILLER_567_3438 FILLER_567_3446)
    eco gate eco1_18872 placed at 2010.24 2506.14
    eco nets rerouted: 3 (core.registers.ring_irq net2829 eco1_net_00819)
    eco cells added: 1
    antenna nets after routing, round 1: 0
    eco path func_slow setup through eco1_18872: slack 13.091 ns
    eco path func_fast hold through eco1_18872: slack 1.772 ns
    eco 9.14 s

From a clean clone of commit e1cee9e, ``make eco`` built the release's
layout and then the ECO in 9 minutes, and wrote the same ECO DEF as the
working build (SHA-256 8c76d501...), on the release DEF of runs 017 and 018
(a88eb815...).

The inverter takes the register's own output net, which passes closer to it
than the buffered copy that fed the pad, so that copy (net2829) now only
feeds the next flop of the scan chain. The router reported no violations.
The GDS merge with fill took about four minutes.

Sign-off of the ECO's configuration
-----------------------------------

``signoff/altaya_wfd_eco1.toml`` includes the same locked limits and the
chip's common settings, reads the patched copy's RTL and bench, and has a
``[frozen]`` table that starts from release 1.0.1's routed DEF and keeps
ports, pins, pin order, outline, clock tree and placement. No ``except`` was
needed: the two removed fillers and three new ones do not count as cells.
Its goals bound the cells added to one and the nets rerouted to three.

The release run of run 018 held the machine, so we first ran the ECO's
checks in two parts of their own, each with ``--only``, and left out drc,
lvs, grid, routing, power and ir, which hold 25 GB or more in one process:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
            note: the design has 20908 of the 64000 cells planned
    PASS  structure    6 of 6 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  crossings    15 of 15 items passed, 139 s
    PASS  bench        16 of 16 items passed, 219 s
    PASS  frozen       6 of 6 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  gatesim      22 of 22 items passed, 332 s
    PASS  rtl          7 of 7 items passed, 466 s
            note: not a full proof: 50 of 15856 compare points rest on
            20000 random cycles (core.wobble.s2_error[10], ... and 47 more)
    PASS  mutants      2 of 2 items passed, 721 s

    PASS  placement    3 of 3 items passed, 17 s
    PASS  antenna      1 of 1 items passed, 54 s
    PASS  frozen       6 of 6 items passed, 92 s
    PASS  macros       15 of 15 items passed, 166 s
    PASS  parasitics   3 of 3 items passed, 196 s
    PASS  electrical   37 of 37 items passed, 196 s
    PASS  corners      18 of 18 items passed, 199 s
    PASS  slack        78 of 78 items passed, 199 s
    PASS  constrained  33 of 33 items passed, 311 s
    PASS  exceptions   3 of 3 items passed, 311 s
    PASS  clocks       32 of 32 items passed, 311 s
    PASS  sdc          40 of 40 items passed, 311 s

Once run 018 had ended, a third part took the checks that need the whole
layout, with ``-j 8`` (``--only grid,routing,power,ir,lvs,drc,goals``). Its
process held 32 GB at its peak:

::

    PASS  grid         11 of 11 items passed, 310 s
    PASS  power        5 of 5 items passed, 1452 s
    PASS  ir           2 of 2 items passed, 3396 s
    PASS  routing      6 of 6 items passed, 3660 s
    PASS  lvs          25 of 25 items passed, 4328 s

Its drc started an hour into the run (17:32). The front, wells and back
decks had written their reports by 17:40, with no marker in the first two
and the 974 bond-pad markers in the back deck that release 1.0.1's reports
also hold; the sign-off command had not judged them yet. The density deck,
which took 2 h 03 min in run 018, would have ended after the time that this
session had left, so we stopped the run at 17:48. The ECO's GDS has not
passed drc.

Each part's goals check failed on the goal whose figure the other part
measures (``this run measured no figure die_area_um2``, and
``bench_channel_mbps`` in the second). Between them every goal passed:
bench 1050 Mbit/s, die area 11,778,940 um2, cells added 1, nets rerouted 3.
The size figure and the rtl check read the patched synthesis, which has
22,309 synthesized cells against the release's 22,327. The rtl check leaves
50 compare points to random cycles, three more than the release's 47.

Own checks
----------

``make eco-checks`` runs the project's own checks in the patched copy on the
ECO's routed netlist, and every one passed:

::

    SCAN PASS                   8 chains of 524 to 525 flops; 4 capture
                                patterns, 4,193 to 4,197 bits, 0 mismatches
    RESET PASS                  patched RTL and the ECO's routed netlist,
                                ring_irq high after reset
    BENCH PASS                  BIST through the ring: clean 0x0000,
                                two stuck bits 0x1080
    IR PASS read, IR PASS bist  bist VDD 18.41 mV, VSS 9.54 mV at 1.25 x,
                                13 macros in all 481 cycles
    EM PASS read, EM PASS bist
    signal layers PASS
    equivalence of the ECO's routed netlist with the patched RTL: exit 0

``make eco-views`` wrote the 15 hand-off views of the ECO's database, and
its pin order file is byte for byte the release's.

Slack before and after
----------------------

Worst slack of the sign-off slack check in each mode and corner, in ns.
The release's columns come from run 018's report, the ECO's from the
second part above. Every figure is equal to three decimals, because the
worst paths do not pass the changed nets. The new path from the interrupt
register to the pad has 13.09 ns of setup slack and 1.77 ns of hold slack
at its worst, by the ECO script's own timing on extracted wires.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, release
     - setup, ECO
     - hold, release
     - hold, ECO
   * - func
     - slow_1p08V_125C
     - +0.523
     - +0.523
     - +0.323
     - +0.323
   * - func
     - typ_1p20V_25C
     - +3.894
     - +3.894
     - +0.189
     - +0.189
   * - func
     - fast_1p32V_m40C
     - +4.681
     - +4.681
     - +0.095
     - +0.095
   * - bist
     - slow_1p08V_125C
     - +0.523
     - +0.523
     - +0.323
     - +0.323
   * - bist
     - typ_1p20V_25C
     - +3.894
     - +3.894
     - +0.189
     - +0.189
   * - bist
     - fast_1p32V_m40C
     - +4.681
     - +4.681
     - +0.095
     - +0.095
   * - shift
     - slow_1p08V_125C
     - +19.361
     - +19.361
     - +0.323
     - +0.323
   * - shift
     - typ_1p20V_25C
     - +23.035
     - +23.035
     - +0.189
     - +0.189
   * - shift
     - fast_1p32V_m40C
     - +24.933
     - +24.933
     - +0.095
     - +0.095
   * - capture
     - slow_1p08V_125C
     - +18.913
     - +18.913
     - +0.323
     - +0.323
   * - capture
     - typ_1p20V_25C
     - +22.709
     - +22.709
     - +0.189
     - +0.189
   * - capture
     - fast_1p32V_m40C
     - +24.810
     - +24.810
     - +0.095
     - +0.095

What is open
------------

* drc on the ECO's GDS, and the whole sign-off run of the ECO's
  configuration with the record of its figures.
* Release 1.1 waits for a ``make signoff`` from a clean checkout that gives
  SIGNOFF PASS for both configurations. That takes about 6.5 hours with the
  two runs one after the other, which ``signoff-release`` and
  ``signoff-eco`` split into halves.
* The bench found that the ring domain leaves reset four ring clocks after
  ``rst_n`` rises, not two as the interface document said. The RTL is
  frozen, so the document now gives four.
