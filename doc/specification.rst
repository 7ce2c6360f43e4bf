Altaya-WFD specification
========================

Altaya-WFD is the wobble address and data-frame decoder of a Blu-ray drive,
built as one chip in IHP SG13G2. It sits between the read channel and the
drive's main controller. Every read-channel clock brings 12 detected channel
bits and one 8-bit wobble sample. The chip recovers the ADIP address from the
groove wobble, finds frame sync, decodes 17PP into bytes and collects each
physical cluster in a double-buffered store. The controller's Reed-Solomon
decoder receives the LDC bytes of a finished cluster in codeword order on a
source-synchronous output bus, followed by its BIS bytes. Control and status
go through a serial register ring on its own 25 MHz clock.

The format facts that the decoder relies on (frame sync, 17PP, DC-control
bits, cluster layout, wobble and ADIP) are collected in the format notes
(``format.rst``). The ports, registers and ring protocol are in the interface
description (``interface.rst``). This page describes the units, their
pipeline, the memories, clocks, resets and modes, and derives the main sizes.

Design level and units
----------------------

The chip is one level, ``altaya_wfd``, laid out flat. It holds the pad ring
and the core logic ``wfd_core``. One core cycle carries up to ``CHANNEL_BITS``
channel bits, a parameter of ``wfd_core`` that may be 12 or 24 (any other
value stops elaboration). ``altaya_wfd`` sets 24, so a core cycle takes one or
two 12-bit entries, that is one or two bytes of 17PP.

The requirements accept 12 to 24 channel bits per cycle and name it as the
parameter that moves area most, and the plan takes whichever value lands
nearer their estimate of 32,000 cells. The first synthesis at 12 bits gave
15,432 logic cells. At 24 every unit from the FIFO's read side to the cluster
buffer's write side handles two entries a cycle, the wobble path included, so
the chip is built at 24. The planned size is corrected to the count at 24,
with no logic added or removed to reach any figure: 22,327 cells from
synthesis (4,197 registers) and 20,933 logic cells in the routed layout,
buffers and ties aside (run 012).

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``rc_fifo``
     - rc_clk to core_clk
     - 16-entry FIFO of {12 channel bits, wobble sample} in an even and an
       odd bank, a Gray pointer pair per bank, one or two entries a cycle on
       the read side, reset handshake between its sides, sticky overflow flag
   * - ``wobble_loop``
     - core
     - NCO, two sample lanes each with cosine, sine and harmonic lookup and
       three mixers, PI loop filter on both lanes' errors, lock detector
   * - ``adip_demod``
     - core
     - MSK and saw-tooth (HMW) correlators per wobble, up to two samples a
       cycle
   * - ``adip_assembler``
     - core
     - ADIP unit sync, unit classification, word assembly with slip
       tolerance of one wobble
   * - ``sync_search``
     - core
     - NRZI to NRZ, frame sync body search at 24 alignments a cycle, sync ID
   * - ``flywheel``
     - core
     - frame timing counted in entries by lane, sync window, lock and coast,
       frame number in its address unit
   * - ``decoder_17pp``
     - core
     - 17PP decoding in two byte lanes, DC-control bit removal, run-length
       check
   * - ``row_splitter``
     - core
     - up to two bytes a cycle into LDC segments and BIS bytes, segment
       erasure flags, address unit number from BIS, cluster alignment
   * - ``cluster_buffer``
     - core
     - write side in row order, read side in codeword order, buffer swap,
       erasure flag store, 13 macro wrappers
   * - ``output_port``
     - core
     - output bus registers and forwarded clock
   * - ``mbist``
     - core
     - March C- on all 13 macros at once through their BIST ports
   * - ``ring_node``, ``ring_registers``
     - ring_clk
     - serial ring protocol, register bank, status snapshot
   * - ``clock_reset``
     - all
     - test clock muxes, reset synchronizers, soft resets

Wrappers: ``sram_2048x64``, ``sram_512x32``, ``sram_256x16`` (macros),
``clock_gate`` (sg13g2_slgcp_1), ``clock_mux`` (kit mux cell), ``sync_2ff``
(two-flop synchronizer) and ``reset_sync`` (asynchronous assert, synchronous
release).

Data path
---------

Read-channel input
~~~~~~~~~~~~~~~~~~

``rc_data[11]`` is the earliest channel bit of a clock and ``rc_data[0]`` the
latest. Channel bits are NRZI: a 1 on the disc side is a change of level.
``rc_wobble`` is a signed two's-complement sample taken once per read-channel
clock, so one sample every 12 channel bits.

The FIFO registers both buses on rc_clk and writes them as one 20-bit entry,
in turn into an even and an odd bank of eight. Each bank has its own Gray
write and read pointer, and each pointer crosses through its own two-flop
synchronizer. The read side takes the next entry as soon as that bank's
synchronized write pointer shows it, and with two lanes also the entry after
it from the other bank. It never waits for a pair. A lone entry comes from
whichever bank is next, and a pair takes one entry from each bank, so no
pointer moves by more than one Gray code a clock. With a 40 MHz core against
a 66 MHz read channel, for example, the read side takes a pair in about two
cycles of three.

The second entry is only taken behind the first. Should the other bank's
pointer arrive a cycle before the next bank's, its entry waits, so the order
holds whatever the synchronizers resolve. The core takes every entry that is
offered, so the decoder never stalls. An entry that finds its bank full is
dropped and sets the sticky overflow flag.

Lanes
~~~~~

The entries taken in one cycle travel through the core side by side as lane 0
and lane 1. Lane 0 always holds the older entry, and lane 1 is valid only
together with lane 0. Every unit with state that spans entries (NRZI level,
sync window, entry counter, 17PP window and code state, byte packer, row and
cluster state) hands lane 1 the state that lane 0 leaves in the same cycle, so
a pair gives exactly the result of the same two entries taken one after the
other. The same holds downstream for bytes: the decoder delivers up to two
bytes a cycle, lane 0 first in stream order.

At 24 bits the core's capacity is 2.1 Gbit/s of channel data. At the rated
clocks (core 87.5 MHz, read channel 66 MHz) the synchronized write pointer
advances at most once per core cycle, so lane 1 carries data only in the
cycle or two after the core has fallen behind, for instance after the FIFO's
reset handshake. Lane 1 carries data mainly when the core clock runs below the
read-channel clock: at a core clock of 40 MHz against 66 MHz about two cycles
in three take a pair. With two entries a cycle the decoder keeps pace with a
66 MHz read channel at any core clock above 33 MHz, the same bound that the
FIFO reset handshake sets (section "FIFO reset handshake"). The throughput
figure printed by the testbench (``FIGURE channel_mbps``) keeps its
definition: channel bits accepted, over the cycles in which the read side
offered at least one entry, at the bench's core period. Only the sustained run
at 87.5 MHz prints it.

Counters and tables count entries and bytes in stream order, lane 0 before
lane 1. ``ACCEPTED`` adds one for each entry that the FIFO's read side delivers
(the pad entries of a break are not counted), and ``OFFERED`` one for each
cycle in which the read side offered at least one entry, as the throughput
figure needs, so at 12 channel bits the two are equal,
``ILLEGAL_RUNS`` adds one for each flagged byte of either lane, and a frame
boundary, sync, row end (155 is odd, so rows end in either lane), segment
end, write-word boundary, cluster boundary or wobble wrap may fall in either
lane.

A reset of one domain treats a pair as one unit. When the core datapath
leaves reset, the FIFO's read side first completes its handshake (at least 63
cycles in ``STOPPED``), and in its first cycle in ``RUN`` it takes whatever is
offered, which may already be a pair, whose lane 0 is the first entry written
after the handshake. When the read-channel side is flushed, the read side
leaves ``RUN`` in the cycle in which it sees the write side's ready flag
fall, and takes nothing in that cycle, so both entries of a pair are dropped
together and lane 1 is never taken without lane 0. A reset of the ring domain
alone does not touch the data path.

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

Each side has a ready flag that the other side sees through a two-flop
synchronizer, and a state of ``STOPPED``, ``ARMED`` or ``RUN``. The pointers
themselves are reset by ``rst_n`` only. A domain's soft reset reaches its
side of the FIFO as a synchronous flush.

* A side in ``RUN`` goes to ``STOPPED`` when it is flushed or when the other
  side's ready flag falls.
* In ``STOPPED`` (ready low) a side waits until the other side's ready is low,
  then clears its own pointers in both banks. It then waits until it is no
  longer flushed and the other side's synchronized pointers are both zero, and
  goes to ``ARMED`` (ready high).
* In ``ARMED`` it goes to ``RUN`` when the other side's ready is high, and
  back to ``STOPPED`` if it is flushed.
* The read side stays in ``STOPPED`` for at least 63 core cycles. A read
  channel at 1x speed clocks at about 5.5 MHz, and a shorter ready-low pulse
  could be missed by the write side while its pointer happens to be zero,
  which would deadlock the pair. The dwell covers rc_clk down to 2.8 MHz.
* core_clk must be faster than half of rc_clk, which the FIFO reset
  handshake needs. After a core soft reset the write side can hold its ready
  low for only two rc_clk periods, and a read side that misses that pulse
  stays in ``STOPPED`` until the next read-channel reset.
* The write side writes, and the read side compares pointers and offers
  entries, only in ``RUN``. Entries written in any other state are dropped.
  Overflow is only flagged in ``RUN``.

A pointer is therefore only cleared while the other side ignores it, so no
Gray jump is ever sampled by a side that uses it, and the core never sees a
stale or repeated entry after either reset. A reset never sets the overflow
flag.

Decoder chain
~~~~~~~~~~~~~

``sync_search`` converts NRZI to NRZ and tests every entry for the 24-bit
sync body at all 12 of its bit positions, against the 48 NRZ bits that begin
with it. A sync that starts anywhere in the entry then lies wholly inside that
window, so an entry is reported three entries after it arrives. A hit gives
the alignment (0 to 11, the position of the sync's first bit in the entry) and
the 6-bit sync ID that follows the body.

With two lanes the unit keeps this cycle's entries beside the three entries
before them, and tests both lanes' entries, so 24 alignments are tested a
cycle. Lane 1 continues the NRZI conversion from lane 0's last level. Each
lane reports exactly what one entry a cycle would give for the same entry.
The output valids repeat the input valids three cycles later, and each lane
then carries the entry that lay three entries earlier in the stream. At a
break in the stream, the three pad entries described below take the place of
input entries.

``flywheel`` counts entries from the last accepted sync, one for each valid
lane, and a frame boundary can fall in either lane. A recording
frame is 1932 channel bits, so the next sync is expected 161 entries later at
the same alignment (1932 = 161 x 12). The frame's data starts 30 bits after
its sync, so the byte boundaries move by 6 bits from one frame to the next.
A sync is accepted inside a window of plus or minus 2 channel bits around the
expected position while locked. Two syncs exactly 1932 bits apart at the
same alignment give lock, whatever their IDs, and the second sync's row is the
first one decoded. In lock, a missing sync is replaced by the predicted
position (coasting) up to the number of missed syncs programmed in
``FLYWHEEL.coast``, and one more loses lock. A sync in the entry where lock is
lost does not count toward the next lock.

Lock is also lost whenever the FIFO's read side leaves ``RUN`` (a read-channel
soft reset, or the FIFO stopping), because entries may have been dropped and
the bit count no longer holds. The loss does not wait for the next entry
(interface description, section "Resets"). Eight cycles into the break the
sync search pushes the three entries that it holds on with three pad entries
of zeros, so that every entry taken before the gap reaches the flywheel. At 14
cycles the flywheel marks its held entry, the last before the gap, with a cut
mark, and two pad entries follow it. The decoder ends the row in progress at
the second pad's group: a row is kept when its code, which ends 6 bits into
the next sync, came in before the gap, and a row that had not is abandoned,
with none of its bytes stored. No bit from after the gap takes part in a byte
or in a run check of a row from before it. After the gap the decoder sees the
three pad entries and then the new entries, and lock is found as from a cold
start.

Every row carries its frame number within the address unit. The number is
invalid after reset and whenever lock is lost or a new candidate is taken. The
predicted number is the previous frame's number plus one (30 wraps to 0), and
coasted rows take it. From the second sync that gives lock, each accepted
sync's ID pair that names a frame (format notes, section "Frame number in the
address unit") acts on the number until it is confirmed:

* while the number is invalid, the pair's number is taken and made valid;
* a pair that names the predicted number confirms it once more;
* a pair that names another number replaces it and clears the confirmations.

A pair that names no frame, and a coasted frame, neither confirm nor clear.
After two confirming pairs in a row the number is trusted: while lock holds,
the IDs are ignored and every row takes the predicted number, so one wrong ID
in lock does not renumber the frames. The first confirming pair shares the
second ID of the pair that set the number and may agree with it by chance; the
second shares neither of its IDs. A wrong ID at the sync that gives lock
therefore costs a few frames: the pair after the next one corrects the number,
and two more confirm it.

Every entry is marked one entry late, so that a coasted frame can be marked
at its predicted entry. With two lanes, lane 0 marks the entry held from the
last valid lane of the previous cycle with entries, and lane 1 marks lane 0's
entry. Lane 0 decides against the registered state and lane 1 against the
state that lane 0 leaves, and the entry count steps by the number of valid
lanes. The marks of a pair are therefore exactly those of two single entries,
whichever lane a sync, an accept, a coast or a loss falls in.

Lane 1's sync window costs little extra depth. An accept, a coast or a new
candidate in lane 0 sets the count to 1 or 2, and a loss, a timed-out
candidate or a break leaves lane 1 no window either. Lane 1 can therefore only meet its window
when lane 0 changed nothing, and it tests the window against the registered
count one entry on. The lane bench (``tests/unit/decoder_chain/lanes.sh``)
runs both units at one and at two lanes on the same entry streams and compares
the sync and mark streams. For the flywheel, ``proof.sh`` in the same folder
also proves from any state that one cycle at two lanes gives the state and
marks of the same entries taken one a cycle.

``decoder_17pp`` takes the NRZ bits of each frame after its 30-bit sync,
decodes 1902 channel bits into 1268 bits, drops the 28 DC-control bits and
delivers 155 bytes, up to two a cycle, each with the run-length flag defined
in the format notes (section "Run-length check"). The ``ILLEGAL_RUNS``
register counts flagged bytes.

``row_splitter`` splits the 155 bytes of a row into four 38-byte LDC segments
and three BIS bytes, in the order LDC 0 to 37, BIS 0, LDC 38 to 75, BIS 1, LDC
76 to 113, BIS 2, LDC 114 to 151. A segment is marked as an erasure when any
of its bytes has a run-length flag, or when the row is coasted (no sync seen).
It reads the address unit number from the address field that the first three
rows of each address unit carry in their BIS bytes (format notes, section
"Address field"), and sets the row number in the cluster to
``31 x unit + frame``. A field acts (on the unit number, a cluster's start, end and
resumption, and the unit count) only when its nine bytes carry no run-length
flag, come from locked frames with valid frame numbers, and form a codeword of
the RS(9,5) code, that is, all four syndromes (roots alpha^0 to alpha^3) are
zero. Any other field is ignored. Storage begins at the next row 0, so a
buffer never holds parts of two clusters.

While lock holds, the unit number is counted on at each row whose frame
number is lower than that of the row before, and each new field is compared
with the count. When lock is lost and regained, nothing is stored until the
next good field. A field is complete when BIS byte 2 of its unit's row 2 (row
byte 116) is decoded. Row 2 of that unit is therefore not stored after a
relock, nor when its field disagrees with the count, nor when its field ends
the open cluster. A field that disagrees with the count while lock holds is
treated as a relock: the row in progress is not stored, and the field decides
as after a relock. If the field names the open cluster, storage resumes at the
next row (``31 x unit + 3``), and the rows in between read out as erased. If
it names another cluster, or its next row is lower than the last one stored,
the open cluster ends at the field, and the new one starts at its next row 0.
A frame without a valid frame number is skipped but keeps the unit count.

Cluster buffer
~~~~~~~~~~~~~~

The buffer has two halves, one per cluster. Each half is five 2048x64 LDC
macros, one 512x32 BIS macro, and 124 words of the shared 256x16 erasure
macro.

.. list-table::
   :header-rows: 1

   * - store
     - address of a byte
   * - LDC
     - word ``w = 19 x row + column / 8``, macro ``w / 2048``, address
       ``w mod 2048``, byte lane ``column mod 8`` (lane 0 in bits 7:0)
   * - BIS
     - word ``row``, byte lane ``b`` (0 to 2)
   * - erasure
     - word ``128 x half + row / 4``, bits ``4 x (row mod 4) + segment``

The write side packs eight LDC bytes into one word and writes it when the
word is full. It takes up to two bytes a cycle, and a pair may straddle two
words (byte lane 7 of one and lane 0 of the next), so a word is written at
most once every four cycles and never spans two rows. The three BIS bytes of a row are written as one word. A
finished row's four erasure flags are written in the next free cycle with a
bit mask, without a read. The BIS word holds the row's three BIS bytes in bits
23:0 and their erasure flags in bits 26:24. The BIS word and the erasure
flags are written only at the row's last byte, so an abandoned row stays
erased whole.

Each half is ``CLEARING``, ``EMPTY``, ``FILLING``, ``FULL`` or ``READING``.
Before a half may fill, all its 124 erasure words and its 496 BIS words are
written to all ones (erased). This happens after reset, after memory BIST
and after each read-out, so a row that never arrives is read out as erased.
Clearing takes about 500 cycles after a read-out and about 1,000 after a
reset, and a cluster that begins while no half is ``EMPTY`` is an overrun. A
cluster begins, and takes a half, at the first byte of its row 0, even if
that row is then abandoned. A new cluster goes to the half that is
``EMPTY``, the lower half first. A cluster that finds no empty half is dropped
whole and sets the sticky overrun flag. A half becomes ``FULL`` when its row
495 has been written or its cluster has ended, and the read side starts the
oldest full half when it is idle.

The read side reads one word per output byte. LDC codewords come first, then
BIS codewords. LDC codeword ``k`` (0 to 303), byte ``j`` (0 to 247) lies in row
``2j + (k mod 2)`` at column ``(k / 2 + j) mod 152``. BIS codeword ``m``
(0 to 23), byte ``j`` (0 to 61) lies in row ``8j + m / 3``, BIS byte
``m mod 3``. ``out_erasure`` is the flag of the byte's segment, and for a BIS
byte the flag stored beside it in the BIS word. The read side keeps the
current erasure word and reads a new one only when the row number divided by
four changes, which in LDC codeword order is at most every second byte. BIS
codewords step by eight rows, so their flags come from the BIS word itself
and the erasure macro is not read for them. Erasure reads have priority, and
writes wait for a free cycle. The data of a byte whose row was never written
since power-up is undefined, and ``out_erasure`` is high for it.

Byte lanes into the cluster buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With two lanes the decoder, the row splitter and the write side each take
``LANES`` items a cycle, lane 0 the older, and pass their state from lane 0
to lane 1 within the cycle. Each mark lane yields at most one decoder event:
a byte, the loss of the row in progress, or both, in which case the loss
comes after the byte. Events leave the decoder compacted, so lane 1 carries
one only when lane 0 does. A lane without an event shows the frame state
after the whole cycle, which makes lane 1's ``frame_locked`` the lock status
that the ring reads.

The splitter compacts its LDC bytes the same way and gives each one its own
row number, because a pair can hold the last byte of one row and the first
of the next. The row end travels with the row's last LDC byte (index 154,
column 151), flagged by that lane's ``bis_valid`` and ``row_valid``. For
example, a pair of bytes 154 and 0 ends row 37 in lane 0 and opens row 38
in lane 1, and a pair of bytes 38 and 39 sends the BIS byte to the BIS word
and LDC column 38 out in lane 0.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``byte_valid``, ``frame_lost``
     - per lane
     - decoder event: a byte, a lost row, or both
   * - ``byte_data``, ``byte_index``, ``byte_bad``
     - per lane
     - the byte, its index in the row (0 to 154) and its run-length flag
   * - ``frame_number``, ``frame_number_valid``, ``frame_coasted``, ``frame_locked``
     - per lane
     - frame state as of the lane's event
   * - ``ldc_valid``, ``ldc_data``, ``ldc_column``, ``row``
     - per lane
     - LDC byte with its column (0 to 151) and row in the cluster (0 to 495)
   * - ``bis_valid``, ``row_valid``
     - per lane
     - the lane's byte ends its row
   * - ``bis_data``, ``bis_erasure``, ``row_erasure``
     - shared
     - BIS bytes and erasure flags of the row that ends
   * - ``cluster_begin``, ``cluster_end``
     - shared
     - cluster events of the cycle, an end taking effect before a begin

The write side finishes at most one LDC word a cycle, since only one byte of
a pair can sit in byte lane 7. Row starts, row ends and the last byte of an
address field are decided from the splitter's state as the cycle began,
corrected only for a row end or a lost row in an earlier lane, to keep two
row decisions out of one timing path. This is exact because a 155-byte row
never brings two of these bytes into one pair, and the RTL asserts it. The
splitter also asserts that a cycle ends one row at most, and the write side
that it finishes one word at most.

Output bus
~~~~~~~~~~

The bus carries one byte a cycle while a half is read out: 75,392 LDC bytes
and then 1,488 BIS bytes, 76,880 cycles in all. ``out_first`` and ``out_last``
mark the first and last byte of each codeword, ``out_kind`` is low for LDC and
high for BIS, and ``out_valid`` is low between clusters and whenever the core
datapath is in reset. All outputs change on the rising edge of core_clk, and
``out_clk`` is core_clk forwarded through its pad.

Wobble and ADIP
~~~~~~~~~~~~~~~

One wobble is 69 channel bits, so 5.75 samples. ``wobble_loop`` keeps a 16-bit
phase accumulator. Its nominal step is ``NCO_INC`` (11397, which is 65536 x
12 / 69), and it advances by one step for each sample, so by two for a pair.
Lane 1 looks up its tables at the phase plus one step. The loop is exactly
four register stages from the FIFO output to the NCO update for both lanes:
the sample and the cosine of its phase are registered (stage 1), multiplied
and summed over the lanes (stage 2), scaled into the proportional term and
added into the integrator (stage 3), and summed into the
correction that the phase register adds with the nominal steps (stage 4). Assertions in the unit hold
this latency. The detailed arithmetic is in the unit description of the wobble
loop (``wobble.rst``).

ADIP units are 56 wobbles, two recording frames. The demodulator correlates
each wobble with the loop's cosine for MSK marks and with the second harmonic
for the saw-tooth (HMW) bit. The assembler finds the bit-sync MSK at wobble 0
of each unit, accepts it one wobble early or late, classifies each unit and
assembles 83-unit ADIP words. The last good word's address is read through
the ring.

Memories
--------

All 13 macros are the kit's single-port RAMs with BIST pins. Each wrapper
registers the read data at the macro, ties A_DLY high, and passes the
A_BIST_* pins to ``mbist``. The read data register is clocked through a clock
gate that opens only in the cycle after a read.

.. list-table::
   :header-rows: 1

   * - macros
     - use
   * - 10 x RM_IHPSG13_1P_2048x64_c2_bm_bist
     - LDC, five per cluster half
   * - 2 x RM_IHPSG13_1P_512x32_c2_bm_bist
     - BIS, one per half
   * - 1 x RM_IHPSG13_1P_256x16_c2_bm_bist
     - erasure flags of both halves

Memory BIST
~~~~~~~~~~~

``mbist`` runs March C- (write 0 up; read 0 write 1 up; read 1 write 0 up;
read 0 write 1 down; read 1 write 0 down; read 0) on all 13 macros at once,
with a background of all zeros and all ones. Addresses run over 2048 words,
and a macro only takes the accesses below its own depth. Each wrapper compares
its read data with the expected word and keeps a sticky fail flag. ``mbist``
holds A_MEN and A_BIST_MEN low for one cycle on each side of every A_BIST_EN
edge.

A start request is taken only while the core datapath is held in its soft
reset; otherwise it is refused and sets the sticky ``bist_refused`` flag.
While BIST runs, the datapath is held in reset by hardware whatever the ring
says. When it ends, both halves are marked empty and their erasure words are
set to erased. ``mbist``, its comparators and the macro port registers are
reset by ``rst_n`` only.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func and bist
     - shift and capture
   * - core_clk
     - pad ``core_clk``
     - 87.5 MHz (11.428 ns)
     - 25 MHz (40 ns)
   * - rc_clk
     - pad ``rc_clk``
     - up to 66 MHz (15.151 ns)
     - replaced by core_clk
   * - ring_clk
     - pad ``ring_clk``
     - 25 MHz (40 ns)
     - replaced by core_clk
   * - out_clk
     - generated on port ``out_clk``
     - as core_clk
     - as core_clk

The source clocks are asynchronous to each other. Every crossing uses a
two-flop synchronizer, a Gray-coded pointer, or data held stable under a
synchronized handshake.

Resets
~~~~~~

``rst_n`` asserts all domain resets at once, and each releases synchronously
in its own domain. The core domain has two resets: ``core_rst_n`` from
``rst_n`` alone (``mbist``, macro wrappers, crossing logic, FIFO read
pointer) and ``datapath_rst_n``, which is also asserted by the ring's core
soft-reset bit and while BIST runs. The read-channel domain has ``rc_rst_n``
from ``rst_n`` and a flush from the ring's read-channel soft-reset bit. The
ring domain resets when ``rst_n`` is low or ``ring_frame`` has been high for
16 ring clocks. In test mode every domain reset is taken from ``rst_n``
directly, after the synchronizers and the soft-reset logic, and ``rst_n`` is
held inactive during shift.

Modes
~~~~~

The SDC modes are ``func``, ``bist``, ``shift`` and ``capture``. In test mode
(``test_mode`` high) the clock muxes in ``clock_reset`` feed core_clk to the
read-channel and ring domains. Scan has eight chains with ``rc_data[7:0]`` as
scan inputs and ``out_data[7:0]`` as scan outputs; the output registers of
``out_data`` are the last flops of the chains. Every clock gate's test enable
takes ``scan_en``.

Verification
------------

The top-level testbench (``tb/altaya_wfd_tb.sv``) works at the chip's ports
only. It drives the read channel from a case file, reads and writes registers
through the ring, and compares every byte on the output bus with the
reference model's expected bytes, in order. The timing of the bytes is free,
and the data of a byte flagged as an erasure is not compared. The cases are
written by ``model/make_cases.py`` and described with their files in
``tests/cases/README.rst``.

A run is chosen by ``+test=NAME``. The sign-off command adds
``+period_ns=11.428``, the rated core period, to every run, so the runs at a
slow core clock give their own period with ``+core_period_ns=25.25``. Every
run has a watchdog, and its last line is ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 64

   * - run
     - core clock
     - stream
     - checks
   * - ``workload``
     - 87.5 MHz
     - workload
     - every byte of clusters 0x400 to 0x402 (half 0 filled twice), the last
       ADIP word, ILLEGAL_RUNS, CLUSTERS_OUT and CLUSTERS_DROPPED, no overflow
       or overrun, ACCEPTED at most 128 below the entries driven, both
       counters growing by exactly the rc_clk edges after a pause once the
       FIFO runs, and the decode rate
   * - ``slow``
     - 39.6 MHz
     - erasure, ended by a read-channel break right after the lookahead of
       cluster 0x622's last row, whose syncs start at bit 9 of an entry
     - every byte and flag of both clusters with 41 illegal runs, 38 of them
       written while the other half is read out, ILLEGAL_RUNS and
       illegal_run_seen, the cluster counts, no overflow or overrun, lock and
       alignment mid-stream, the last ADIP word, and the entry counters at
       every pause of the stream
   * - ``bist``
     - 87.5 MHz
     - none
     - BIST started under the core soft reset, a second start refused, the
       datapath held after the soft reset is released during the run, no
       fail flag
   * - ``reset``
     - 39.6 MHz
     - workload
     - a read-channel reset in the fill of cluster 0x400, checked on its
       first 12,000 bytes, a BIST request refused in traffic, a core reset
       with a BIST run inside it during the read-out, checked on the first
       4,000 bytes of cluster 0x402, the entry counters cleared in core
       reset, a core register written in the first frame after the release,
       and ring resets in the fill of cluster 0x402 (a write during the
       reset ignored, defaults after it, a frame in its first clock, wobble
       lock lost on bad loop settings and regained on the defaults)
   * - ``coast``
     - 87.5 MHz, and 39.6 MHz in a second run
     - coast
     - the first 4,000 bytes after missed syncs, a lost lock and a relock,
       with the coast count written while core_clk is stopped and followed
       by a write to IRQ_ENABLE, and at 25.25 ns the first field after the
       relock ending in lane 1
   * - ``adip``
     - 87.5 MHz
     - adip
     - ADIP_HI and ADIP_LO after every complete word, through slips and two
       spoiled words
   * - ``seek``
     - 87.5 MHz
     - seek
     - the first 5,000 bytes of the cluster stored after a seek, whose row 0
       is found by a unit count that carries into bit 24, with every sync
       from row 100 on 10 channel bits late, so outside the window
   * - ``overflow``
     - 29.2 MHz
     - workload
     - overflow flagged, cleared by a read-channel reset and flagged again,
       with OFFERED still moving
   * - ``ring``
     - 87.5 MHz
     - none
     - register defaults, unused addresses, writes, core registers
       unchanged in core reset, the interrupt, soft resets in STATUS, and
       the read-channel domain leaving reset two rc_clk edges after
       ``rst_n`` rises, and a frame reset request counted in test mode that
       resets the ring domain when test mode ends
   * - ``break``
     - 87.5 MHz
     - workload, then seek
     - read-channel breaks on row 5's last code entry of cluster 0x400 and
       one, two and three entries after it, with every row from the cut on
       read out erased, and at 25.25 ns a break right after row 5's lookahead
   * - ``faults``
     - 87.5 MHz and 39.6 MHz
     - ``sync_id``, ``fields``, ``flush``, ``lock_id``, ``unit_jump`` and
       ``counts`` (see Test cases)
     - FS0 read in place of FS3 at unit 12, frame 23 of a stored cluster,
       with no row stored under a wrong number; an AUN byte changed before
       coding and a 6-bit slip at frame 0 of unit 9, with the fields refused;
       three read-channel flushes of 52 to 56 us with STATUS read throughout,
       frame_locked and cluster_aligned clear and ILLEGAL_RUNS at 0; FS0 for
       FS3 at the sync that gives lock and FS1 for FS3 at a relock, with the
       next cluster stored whole; jumps in lock from unit 2 to unit 5 and from
       unit 8 back to unit 7, with rows 95 and 281 erased and the cluster ended
       at the second field; ACCEPTED equal to OFFERED at 87.5 MHz across two
       read-channel resets

The workload run alone prints ``FIGURE channel_mbps`` (section "Lanes"),
12 x ACCEPTED / (OFFERED x core period), which must be at least
1050 Mbit/s. Before its pause the run allows up to 16 more entries than
cycles, the most that the backlog of the FIFO's first handshake can hold.

Entries in pairs
~~~~~~~~~~~~~~~~

The slow, reset and second coast runs, and the last break of the break run,
clock the core at 25.25 ns and take rc_clk from a second source at
15.150 ns, exactly three fifths of the core period, which the bench starts at
a chosen time. Started 12.5 ns after a core edge, it gives the core cycles
one entry, then two, two, one, two, two and so on, and no rc_clk edge comes
within 2.4 ns of a core edge. The bench can also send pairs alone, two rc_clk
edges in one core cycle and none in the next.

The bench counts rc_clk edges and the core cycles that saw at least one.
Once the FIFO runs, every edge writes exactly one entry, whatever the FIFO's
input latency. At each pause of the stream the bench lets the FIFO drain and
reads both counters. ACCEPTED must have grown by the edges since the last
pause and OFFERED by the core cycles that saw an edge. This shows that no
entry was lost or repeated and that both entries of a pair were taken in
one cycle.

The ports do not show which lane an entry took, so the lane cases below are
placed by the bench's clocks. Those marked by count hold however the FIFO's
input latency shifts the stream against the pairing.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - case
     - run
     - placement
   * - row end, segment end, frame sync in lane 1
     - slow, reset
     - by count: rows are 161 entries apart, one more than a multiple of
       five, so two rows in every five put these in lane 1
   * - coast in lane 1
     - coast at 25.25 ns
     - by count: of the coasted rows 100 to 102, and of rows 300 to 302, at
       least one each
   * - wobble wrap in lane 1
     - slow, reset
     - by count: one wrap every 5.75 entries
   * - illegal run length in lane 1
     - slow
     - by pairing: about 16 of the 41 runs, which ones depending on the
       input latency
   * - cluster end in lane 1
     - slow
     - deterministic: pairs alone over each cluster's last row end, started
       one entry later for cluster 0x622, so in one cluster the last code
       entry and its lookahead share a cycle and in the other the last code
       entry is the second of its pair
   * - last byte of an address field in lane 1
     - coast at 25.25 ns
     - deterministic: pairs alone from entry 60319 on, which bring BIS byte 2
       of row 312 out in lane 1
   * - row end in lane 1 just before a break
     - break
     - deterministic: row 5's last code entry is the second of a pair and
       its lookahead the next entry written before the break
   * - one entry, then two
     - slow, reset
     - deterministic: every restart after a pause
   * - each domain's reset with a pair in flight
     - reset
     - by pairing: any three cycles before the reset take two pairs, but the
       cycle in which the reset lands is set by its synchronizer
   * - access in the first cycle after a reset
     - reset
     - deterministic for the ring (a frame in the first ring clock) and the
       read channel (every rc_clk edge carries an entry). The core's FIFO
       needs its handshake after the release, so the first frame after the
       release writes a core register instead

Deterministic placement of each event in each lane is left to the unit
benches.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic, and the draw is fixed by the RTL. The nine mutants below survive the
chip testbench. ``tests/unit/mutants`` (run by ``make units``) catches four
of them with unit benches and proves the other five equivalent, by
k-induction, at the ports of the units that read what they change. Each proof has a control copy
with a real difference, which must fail. The sign-off check runs only the
chip testbench, so it still counts all nine as survivors. Numbers are those
of the sign-off's mutant table for the RTL of commit 8a0cb6f.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - check
   * - 0
     - ``decoder_17pp.sv:787``, bit 7 of lane 1's byte stuck at 0 in the
       compaction mux
     - Proved: the decoder differs only in a slot byte whose valid bit is
       low, and the row splitter's outputs do not depend on such a byte.
   * - 13
     - ``ring_crossing.sv:105``, bit 14 of the held CLUSTERS_OUT stuck at 0
     - Caught by the snapshot bench, which walks every bit of every snapshot
       value and reads it through the ring. The chip bench would need 16,384
       clusters.
   * - 19
     - ``sram_512x32.sv:64``, BIS macro compare enable stuck at 0
     - Caught by the BIS fault bench: a stuck cell written into the macro
       model's array must set the BIST fail flag under March C-.
   * - 90
     - ``cluster_read.sv:54``, ``bis_lane`` without reset
     - Proved: every read-side output equals the RTL's with ``bis_lane`` free
       at power-up and during reset.
   * - 91
     - ``row_splitter.sv:300``, field count ignored for ``unit_known``
     - Proved in either lane while bytes arrive in row order, and the decoder
       is proved to deliver them in that order.
   * - 94
     - ``ring_registers.sv:230``, CLUSTERS_OUT copied in every ring clock
     - Caught by the snapshot bench, which reads counters while they move.
       The first ring edge after a change of the hold register sees a mix of
       old and new bits, so an unsynchronized copy returns values that the
       counter never held.
   * - 100 (earlier draw)
     - ``row_splitter.sv``, a loss in lane 0 ignored for the row number
     - No longer drawn, and its proof is kept. Proved in three steps. The
       splitter changes only the row number of a
       lane that carries no byte, row or BIS valid. Two cluster buffers fed
       such rows drive equal outputs and equal macro inputs, except a BIS
       macro's address while its A_MEN is low, and the kit's 512x32 model
       ignores that address. The buffer proof assumes that the BIST done
       pulse never comes while the buffer is out of reset, and that is
       proved on the core with test mode off.
   * - 105
     - ``decoder_17pp.sv:241``, frame-number valid flag taken early
     - Proved: every decoder output equals the RTL's, with the change in
       either lane.
   * - 107
     - ``row_splitter.sv:344``, a field byte's position test held true where
       it feeds the field syndrome
     - Proved in either lane: every splitter output equals the RTL's. The
       syndromes differ only while the field count is zero, and the next
       field that counts starts at position 0, which reloads the syndrome.
   * - 110
     - ``row_splitter.sv:239``, ``field_behind`` stuck at 0
     - Caught by the cluster jump bench: a field that jumps back within the
       open cluster must end it at the field, in lock in either lane and
       after a relock, and not again at the next row start.

The proof for mutant 100 also showed a weakness in the cluster buffer. Its
restart on the BIST done pulse is never taken in normal operation, because the
pulse always falls inside the datapath reset. From a reading of the RTL, with
no trace made, a restart taken during a read-out would let the read side run
on and mark a half for clearing while a new fill writes it. Any change to the
reset or BIST sequencing must keep the done pulse inside the datapath reset,
and ``done_in_reset`` checks that.

Outline and RTL freeze
----------------------

The RTL at 24 channel bits was frozen at commit 9f26a9b and reopened three
times, each time for a report (table below). The freeze at 12 bits (commit e50d59b) was reopened for the
move to 24 bits, for the reason given in the design review (section "Change
to 24 channel bits per cycle"). After the freeze an RTL change needs a reason
from a report, a review or a failing test. At the freeze the bench passes all
eleven runs, coverage meets 90% of lines and branches, and the sign-off
command proves the synthesized and the routed netlist equal to the RTL
(run 012 in ``runs/`` gives the figures and what was still open).

Changes after the freeze at 12 bits, each called for by a failing test:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - failing test
   * - 9613fe7
     - ``flywheel``: a sync in the first entry after a read-channel break
       starts no row
     - bench run ``break`` at entry 10950: lock loss was cancelled, and rows
       of the new track were stored into cluster 0x400 with no erasure flag
   * - c76ed72
     - ``decoder_17pp``: a lost mark cuts the row one entry later than a row
       start would
     - bench run ``break`` at entry 10949: a row whose code and lookahead had
       arrived before the break read out erased
   * - 9f26a9b
     - ``flywheel``: a lost mark carries the alignment of the row that it
       cuts, not that of the entry before it
     - bench run ``slow``, ended right after the lookahead of a row whose
       sync starts at bit 9: the decoder timed the cut as for an alignment
       under 7 and the last row of cluster 0x622 read out erased, so the
       cluster was never complete (also at 12 bits)

Changes after the freeze at 24 bits:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - report
   * - eac4eab
     - ``altaya_wfd``: ``ring_irq`` is active low
     - the drive's main controller takes its interrupt input active low
   * - 2cbccea
     - ``flywheel``, ``row_splitter``, ``sync_search``, ``decoder_17pp``:
       the frame number follows the prediction in lock, an address field
       acts only as a codeword of its RS(9,5) code, and lock and the row in
       progress drop when the FIFO's read side leaves ``RUN``
     - simulation at the ports: a wrong but valid sync ID, a slip at frame 0
       of a unit, one wrong AUN byte with legal code and a long read-channel
       flush each lost or misplaced rows
   * - 8d2d044
     - ``flywheel``, ``row_splitter``, ``wfd_core``: the frame number is
       trusted only after two confirming ID pairs, ``ACCEPTED`` counts the
       FIFO's entries, and a field that disagrees with the count leaves its
       unit's row 2 unstored
     - simulation at the ports: a wrong valid ID at the sync that gives lock
       stopped all storage, ``ACCEPTED`` counted the pad entries, and a jump
       in lock to another unit of the open cluster stored that unit's row 2

The outline follows from the routed cell area and the 52% utilization
target, with the L, the macro slots and the corridors as at 12 bits. Only the
two channels between the macro rows can give area: row S's height is set by
its macros, and the row M corridors keep their 80 and 40 um for routing. Each
micron added to both channels adds 6,338 um2 of free area.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - routed cell area at 24 bits, 109.35 um channels
     - 0.5395 mm2
   * - free area needed at 52%
     - 1.0375 mm2
   * - channel height for 52%
     - 110.1 um
   * - channel height built
     - 111.24 um (the next whole-row step)
   * - core
     - 3380.16 x 2147.04 um (568 rows), from (360, 362.88) to (3740.16,
       2509.92), with the south-west notch of 845.28 x 551.88 um
   * - die
     - 4100.16 x 2872.80 um
   * - utilization of the routed layout
     - 51.50% (0.5385 mm2 of cells in 1.0457 mm2)

The floorplan notes give the rows, corridors, pad order and grid in full.

The chip signs off at this outline (run 013, commit f0e744d, release 1.0,
and run 017, commit 833a6cb). Run 017's routed layout uses 52.05% of the free
area. Both supply workloads keep their margins at 1.25 times their peak
power (run 017):

.. list-table::
   :header-rows: 1

   * - workload
     - IR drop VDD, VSS (limit 24 mV)
     - margin VDD, VSS
     - worst current density (limit 70% of DC)
   * - memory BIST, all 13 macros accessing in every cycle
     - 18.41, 9.54 mV
     - 5.59, 14.46 mV
     - 28.4% (VSS, TopMetal2 at the north VSS pad)
   * - sustained 12x read, both buffers busy
     - 2.83, 1.89 mV
     - 21.17, 22.11 mV
     - 5.4% (VDD, Metal1 rail)
