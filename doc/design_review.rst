Design review
=============

The plan was reviewed against the requirements before any design work, in
passes that each looked for one kind of fault (ordinary operation, limits and
mode changes, budgets). A second reading of the plan added four cases (D1 to
D4). Each row gives the failing case, its severity, the fix that the
specification now carries, and the testbench run or flow step that covers it.
Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Filling a cluster only after the other buffer was read out left one
       buffer idle, so every second cluster was dropped at 12x.
     - serious
     - A half may fill once its own previous cluster has been read out.
     - ``workload`` (two clusters per half, no overrun)
   * - R2
     - Flag writes of the filling cluster met flag reads of the draining one
       in the single-port erasure macro, losing flags.
     - serious
     - Reads have priority, a flag word is read only when the read side
       leaves its four rows, and a finished row's flags are written with a
       bit mask in a free cycle.
     - ``slow``
   * - R3
     - Row M's corridors did not fit the core width and carried too few
       tracks for the nets between channels A and B.
     - serious
     - Row S has its own port logic in channel B, BIS and erasure reads are
       reduced to bytes there, row M has two 80 um corridors (core 3.38 mm).
     - floorplan script report of corridor widths and crossing nets; global
       route without overflow
   * - R4
     - The free area ignored the 20 um halos on the pin edges.
     - serious
     - Free area recomputed with the halos; channel height set from the
       placed cell area.
     - ``scripts/utilization.py`` on every placement
   * - R5
     - Shifting a 1 into a soft-reset bit reset the core registers in the
       middle of a scan load.
     - serious
     - In test mode every domain reset comes from ``rst_n`` after the
       synchronizers and soft-reset logic.
     - scan shift simulation through all eight chains with 1 in every
       soft-reset bit
   * - R6
     - A reset of one FIFO side alone replayed stale entries or set a false
       overflow flag.
     - serious
     - Pointers reset by ``rst_n`` only, soft resets as flushes, and a
       ready handshake that clears a pointer only while the other side
       ignores it.
     - ``reset``
   * - R7
     - BIST started in traffic corrupted the output and broke the macro's
       enable rules, and deep addresses aliased onto the small macros.
     - serious
     - BIST starts only under the core soft reset, holds the datapath in
       reset while it runs, keeps the enables low around A_BIST_EN edges and
       masks addresses by depth.
     - ``bist``
   * - R8
     - The throughput figure could read 792 or pass while bytes were lost.
     - serious
     - The figure counts cycles in which the FIFO's read side offered an
       entry, and the same run checks every byte.
     - ``workload`` (``FIGURE channel_mbps``)
   * - R9
     - At 24 channel bits a cycle the datapath could not be fed from 12-bit
       entries.
     - serious
     - The cell count at 12 decides the value, and at 24 the FIFO's read
       side would take one or two entries as offered.
     - cell count at the first synthesis (``runs/``)
   * - R10
     - Slot S1 was too narrow for the three small macros and the 21
       read-channel pads.
     - minor
     - Two small macros side by side at S1's north edge, the third below,
       and the read-channel pads east of the notch.
     - floorplan script and layout picture
   * - R11
     - Hold into the macro inputs needed about 0.7 ns at the slow corner,
       far more than budgeted.
     - minor
     - One delay cell per flop-driven macro input, placed in the band next
       to the pins.
     - post-tree timing at both corners with the hold repair count
   * - D1
     - The sync IDs repeat in every address unit, so after a seek the
       buffer took parts of two clusters.
     - serious
     - ``row_splitter`` reads the address unit number from the BIS address
       field, sets the row from it and the sync ID, and stores from the next
       true row 0.
     - ``seek``
   * - D2
     - Rows lost beyond the coast count kept the previous cluster's bytes
       with clean erasure flags.
     - serious
     - Every erasure word of a half is set to erased after reset, after BIST
       and after each read-out, before the half may fill.
     - ``coast``
   * - D3
     - Clearing the soft reset during BIST let the datapath write through the
       functional ports, and a soft reset of the whole core domain would
       stop BIST itself.
     - serious
     - ``mbist``, its comparators and the macro port registers are reset by
       ``rst_n`` only, and the datapath is held in reset while BIST runs.
     - ``bist``
   * - D4
     - A 2.1 ms sustained run never read buffer 1 or refilled buffer 0, and
       gave too little read activity for power.
     - serious
     - The sustained run lasts at least 4.6 ms, and power is taken from a
       window with one half filling while the other is read.
     - ``workload``

Change to 24 channel bits per cycle
-----------------------------------

The first synthesis at 12 bits gave about half the estimated cell count, so
the chip moved to 24 channel bits per cycle, the value nearer the estimate.
The change was reviewed in the same way, against the requirements, the plan
and this specification, for faults that two entries a cycle bring in ordinary
operation, at limits and mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With the core behind, the FIFO's read side takes two entries and its
       single Gray pointer steps by two codes (00011 to 00110). The write
       side's synchronizer can catch 00111, see room that is not there,
       overwrite the unread entry 4, and the core reads entry 20 twice and
       entry 4 never. A step from 1 to 3 can read as 0 and give a false
       full. An RTL simulation samples cleanly and shows neither.
     - serious
     - The FIFO holds an even and an odd bank of eight entries, each with its
       own Gray pointer pair, written in turn. A pair takes one entry from
       each bank, so every pointer that crosses moves by at most one code a
       clock. An assertion per pointer holds it.
     - sign-off crossing check on the new FIFO; the FIFO's unit bench with
       tagged entries at a 40 MHz core against 66 MHz; the slow-core bench
       run (every byte of two clusters, offered and accepted counts)
   * - C2
     - At 66 MHz against 87.5 MHz the synchronized write pointer advances at
       most once a core cycle, so in the sustained run lane 1 carries data
       only in a cycle or two after a FIFO handshake.
     - serious
     - Not fixed. The requirements set channel bits per cycle between 12 and
       24 as the sizing parameter, and 24 is nearer the estimate. Waiting
       for pairs would put lane 1 to work but pull the throughput figure
       under 1050 (R9). The specification states where lane 1 carries data,
       and the tests exercise it on purpose.
     - slow-core bench run; lane benches of the units with directed lane
       cases; specification, section "Lanes"
   * - C3
     - A slow-core run at 50 MHz gives pairs in only 32% of cycles. A cluster
       fills in 1.210 ms and reads out in 1.538 ms, so with a continuous
       stream the third cluster finds no empty half, and a figure from that
       run would read 792.
     - serious
     - The slow-core run clocks the core at about 40 MHz (pairs in about
       two cycles of three), stops the stream after the second cluster's
       last row and runs on until that cluster is read out. Only the 87.5 MHz
       run prints the figure.
     - slow-core bench run
   * - C4
     - Each sample needs three lookups (cosine, sine, harmonic) and three
       8 x 8 products, because the lock detector and the ADIP correlators use
       the sine and harmonic products. Two lookups and two mixers for two
       samples leave lane 1 without them, and the size estimate left out the
       wobble path, the FIFO's second read port and the two-byte write side.
     - minor
     - Three lookups and three products per lane, a phase adder in front of
       lane 1's tables, and a loop filter that adds both lanes' errors. The
       count at 24 is taken from synthesis.
     - wobble loop latency assertions for both lanes and the lock and ADIP
       checks with samples in both lanes (wobble unit bench, slow-core bench
       run); the synthesized count at 24
