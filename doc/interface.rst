Altaya-WFD interface
====================

The chip has three input clocks and a forwarded output clock. The read
channel delivers 12 channel bits and one wobble sample on every ``rc_clk``
edge, the decoded clusters leave on the output bus with ``out_clk``, and the
drive controller reads and writes 16-bit registers through a serial ring on
``ring_clk``. Every signal has its own pad, and all of them are listed below.
The behaviour at the ports and registers is specified here fully enough to
verify it without looking at the RTL.

Ports
-----

All inputs are sampled and all outputs launched on rising clock edges. The
budgets are those of the functional mode. In the shift and capture modes every
port is timed at 10 ns input and 10 ns output delay against ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 26 40

   * - port
     - dir
     - clock
     - timing budget
     - function
   * - ``rc_clk``
     - in
     -
     - up to 66 MHz
     - Read-channel clock, asynchronous to the other clocks
   * - ``rc_data[11:0]``
     - in
     - rc_clk
     - valid 6.5 ns after rc_clk, hold 0
     - 12 NRZI channel bits a clock, ``rc_data[11]`` earliest. Scan inputs
       in test mode (bits 7 to 0)
   * - ``rc_wobble[7:0]``
     - in
     - rc_clk
     - valid 6.5 ns after rc_clk, hold 0
     - Wobble sample, signed two's complement
   * - ``core_clk``
     - in
     -
     - 87.5 MHz (11.428 ns), 25 MHz in shift and capture
     - Core clock, also the only clock in test mode. Must be faster than half
       of rc_clk (specification, section "FIFO reset handshake")
   * - ``rst_n``
     - in
     - none
     - asynchronous
     - Chip reset, active low, asserts every domain reset at once
   * - ``test_mode``
     - in
     - none
     - static
     - High for scan and capture. Feeds core_clk to the read-channel and
       ring domains and takes every domain reset from ``rst_n``
   * - ``scan_en``
     - in
     - core_clk
     - 10 ns (shift)
     - Scan shift enable, also the test enable of every clock gate
   * - ``ring_clk``
     - in
     -
     - 25 MHz (40 ns)
     - Ring clock, asynchronous to the other clocks
   * - ``ring_frame``
     - in
     - ring_clk
     - valid 18 ns after ring_clk, hold 0
     - High for the first bit of each frame. High for 16 clocks resets the
       ring domain
   * - ``ring_din``
     - in
     - ring_clk
     - valid 18 ns after ring_clk, hold 0
     - Command bits, MSB first
   * - ``ring_dout``
     - out
     - ring_clk
     - valid 20 ns after ring_clk
     - Response bits, MSB first, one frame after the command
   * - ``ring_irq``
     - out
     - ring_clk
     - valid 20 ns after ring_clk
     - Interrupt. From release 1.1, low while any STATUS bit is set whose
       IRQ_ENABLE bit is set, and high otherwise (see Interrupt polarity)
   * - ``out_clk``
     - out
     -
     - as core_clk
     - core_clk forwarded through its pad
   * - ``out_data[7:0]``
     - out
     - out_clk
     - valid 5.0 ns before the next out_clk edge, hold 0
     - Output byte. Scan outputs in test mode
   * - ``out_valid``
     - out
     - out_clk
     - as out_data
     - High for every byte of a cluster being read out
   * - ``out_first``
     - out
     - out_clk
     - as out_data
     - First byte of a codeword
   * - ``out_last``
     - out
     - out_clk
     - as out_data
     - Last byte of a codeword
   * - ``out_erasure``
     - out
     - out_clk
     - as out_data
     - The byte's 38-byte row segment is an erasure
   * - ``out_kind``
     - out
     - out_clk
     - as out_data
     - Low for LDC bytes, high for BIS bytes

A cluster is read out as 304 LDC codewords of 248 bytes and then 24 BIS
codewords of 62 bytes, one byte every core clock, 76,880 bytes in all.
``out_valid`` stays high for the whole cluster and is low between clusters.

Register ring
-------------

The ring carries one 32-bit frame at a time on ``ring_din`` and the response
to the previous frame on ``ring_dout``, both MSB first. ``ring_frame`` is
high for exactly the clock that carries bit 31 of a frame and low for the
other 31 bits. Frames may follow each other directly or with any number of
idle clocks between them, and ring_clk may stop between frames.

.. list-table::
   :header-rows: 1

   * - bits
     - command
     - response
   * - 31
     - 1 for a write, 0 for a read
     - as the command
   * - 30:24
     - register address
     - as the command
   * - 23:16
     - zero
     - as the command
   * - 15:0
     - write data, ignored for a read
     - read value, or for a write the data of the command

The node executes the command on the clock edge that samples bit 0, and from
then on ``ring_dout`` shows bit 31 of the response. It holds that bit through
any idle clocks and shifts out bits 30 to 0 on the edges that sample bits 31
to 1 of the next frame. So the controller sees response bit ``n`` in the same
clock period as it drives command bit ``n`` of the following frame, and can
sample both with one edge. A write takes effect in the ring domain on the
edge that samples bit 0.

Example
~~~~~~~

We write 0x2C85 to NCO_INC (0x06) and read it back. The first frame is
0x8600_2C85, the second is a read of NCO_INC (0x0600_0000), and a third frame
(here a read of ID) is needed to bring back the read value.

.. list-table::
   :header-rows: 1

   * - frame
     - ring_din
     - ring_dout during the frame
   * - 1
     - 0x8600_2C85 (write 0x2C85 to 0x06)
     - response to the frame before
   * - 2
     - 0x0600_0000 (read 0x06)
     - 0x8600_2C85
   * - 3
     - 0x0000_0000 (read ID)
     - 0x0600_2C85

Bit by bit, frame 1 starts with ``ring_frame`` and ``ring_din`` high in the
same clock (bit 31, write), followed by 0000110 (address), eight zeros and
0010 1100 1000 0101. Bit 31 of frame 2's response, a 1 here, is on
``ring_dout`` from the last clock of frame 1 until the first clock of frame 2.

The ring domain resets when ``ring_frame`` is sampled high on 16 consecutive
clocks. Its reset is released two clocks after ``ring_frame`` is sampled low
again, and a frame may start on the next clock. While the ring domain is in
reset it ignores frames and ``ring_dout`` is low. After a ring reset the first
frame returns an all-zero response. A frame that is cut short by a new
``ring_frame`` pulse is dropped, and the responses shifted out during it and
during the frame that cut it are not defined.

Registers
---------

Registers are 16 bits wide. Unused bits read 0. Other addresses read 0, and
writes to them or to read-only registers are ignored, but they still return
the usual response.

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 14 56

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - ro
     - 0x57FD
     - Chip identification
   * - 0x01
     - CONTROL
     - rw
     - 0
     - [0] core_soft_reset, [1] rc_soft_reset
   * - 0x02
     - COMMAND
     - wo
     - reads 0
     - [0] bist_start, a 1 requests a memory BIST run
   * - 0x03
     - STATUS
     - ro
     -
     - Status bits, see below
   * - 0x04
     - IRQ_ENABLE
     - rw
     - 0
     - [13:0] one enable per STATUS bit
   * - 0x05
     - FLYWHEEL
     - rw, core
     - 3
     - [3:0] coast, missed syncs bridged before lock is lost
   * - 0x06
     - NCO_INC
     - rw, core
     - 11397
     - Nominal phase step of the wobble NCO
   * - 0x07
     - LOOP_GAIN
     - rw, core
     - 0x55
     - [3:0] kp_shift, [7:4] ki_shift
   * - 0x08
     - ADIP_HI
     - ro
     - 0
     - [7:0] address[23:16] of the last good ADIP word, [15:8] good word
       count (wraps)
   * - 0x09
     - ADIP_LO
     - ro
     - 0
     - address[15:0], captured at the last read of ADIP_HI
   * - 0x0A
     - BIST_FAIL
     - ro
     - 0
     - [12:0] fail flag per macro
   * - 0x0B
     - CLUSTERS_OUT
     - ro
     - 0
     - Clusters read out, each counted when its last byte has left
   * - 0x0C
     - CLUSTERS_DROPPED
     - ro
     - 0
     - Clusters dropped for lack of an empty half
   * - 0x0D
     - ILLEGAL_RUNS
     - ro
     - 0
     - Run-length violations (saturating)
   * - 0x0E
     - OFFERED_HI
     - ro
     - 0
     - [31:16] of the count of core cycles in which the FIFO offered at
       least one entry
   * - 0x0F
     - OFFERED_LO
     - ro
     - 0
     - [15:0] of that count, captured at the last read of OFFERED_HI
   * - 0x10
     - ACCEPTED_HI
     - ro
     - 0
     - [31:16] of the count of entries taken by the decoder from the FIFO,
       up to two a core cycle; the pad entries of a read-channel break are
       not counted
   * - 0x11
     - ACCEPTED_LO
     - ro
     - 0
     - [15:0] of that count, captured at the last read of ACCEPTED_HI

Registers marked core hold configuration of the core datapath. A write to
them is ignored while the core datapath is in reset (STATUS bit 11), and
otherwise reaches the core within five core clocks of the frame's last bit.
After a reset of the ring domain alone the core takes the defaults again.

The 32-bit counters and the ADIP address are split over two addresses. Read
the HI register first, because the LO register returns the half that was
captured together with the last HI read. The BIST_FAIL order is bits 0 to 4
for the LDC macros M0 to M4 of half 0, bits 5 to 9 for those of half 1,
bits 10 and 11 for the BIS macros of halves 0 and 1, and bit 12 for the
erasure macro.

.. list-table:: STATUS (0x03)
   :header-rows: 1
   :widths: 8 22 16 54

   * - bit
     - name
     - cleared by
     - meaning
   * - 0
     - wobble_locked
     - level
     - The wobble loop is locked
   * - 1
     - adip_unit_sync
     - level
     - ADIP unit sync found
   * - 2
     - frame_locked
     - level
     - Frame sync is locked
   * - 3
     - cluster_aligned
     - level
     - Rows are being stored from a true row 0
   * - 4
     - adip_word_seen
     - core reset
     - A good ADIP word has been assembled
   * - 5
     - fifo_overflow
     - read-channel reset
     - An entry found the FIFO full and was dropped
   * - 6
     - cluster_overrun
     - core reset
     - A cluster found no empty half and was dropped
   * - 7
     - illegal_run_seen
     - core reset
     - A run-length violation was seen
   * - 8
     - bist_busy
     - level
     - Memory BIST is running
   * - 9
     - bist_done
     - next BIST start
     - Memory BIST has finished
   * - 10
     - bist_fail_any
     - next BIST start
     - Any bit of BIST_FAIL is set
   * - 11
     - core_in_reset
     - level
     - The core datapath is in reset (hard, soft or by BIST)
   * - 12
     - rc_in_reset
     - level
     - The read-channel domain is in reset or soft reset
   * - 13
     - bist_refused
     - rst_n
     - A BIST start was refused

Status bits are sampled in the ring domain through two-flop synchronizers, so
a read shows the state of about three ring clocks earlier. The multi-bit
values are copied by a free-running snapshot that refreshes every few ring
clocks, and each snapshot is consistent in itself. ``ring_irq`` follows
the synchronized STATUS one ring clock later.

Interrupt polarity
~~~~~~~~~~~~~~~~~~

The interrupt is asserted while any STATUS bit is set whose IRQ_ENABLE bit
is set. Its level at the pin depends on the release, because the drive's
main controller takes its interrupt input active low.

.. list-table::
   :header-rows: 1

   * - release
     - ``ring_irq`` asserted
     - ``ring_irq`` in and after every reset
   * - 1.0, 1.0.1
     - high
     - low
   * - 1.1
     - low
     - high

The register behind the pin is the same in every release. Release 1.1
drives the pad from its inverse, so the pin changes on the same ring clock
edge as before.

Resets
------

``rst_n`` resets all three domains at once. Each domain then leaves reset on
its own clock, the core and read-channel domains two clocks after ``rst_n``
rises and the ring domain four ring clocks after it, because the ring's
frame-reset synchronizer follows its power-on one. A domain can also be reset
alone, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - how
     - effect
   * - core datapath
     - CONTROL.core_soft_reset = 1
     - Every datapath unit from the wobble loop to the output port is held
       in reset, and the FIFO read side is flushed. ``out_valid`` goes low
       and any cluster in the buffer is lost. Config registers, the snapshot
       and BIST keep their state. Sticky core flags, the entry counters,
       CLUSTERS_OUT, CLUSTERS_DROPPED, ILLEGAL_RUNS and the ADIP word
       clear. The FIFO write side drops entries until the read side runs
       again, without flagging overflow.
   * - read channel
     - CONTROL.rc_soft_reset = 1
     - The FIFO write side is flushed and its overflow flag clears. Entries
       arriving meanwhile are dropped, and the core sees no stale or repeated
       entry afterwards. Frame lock is lost at once, so within about 25 core
       clocks STATUS shows frame_locked and cluster_aligned clear. The row
       in progress is kept only if its code came in before the gap
       (specification, section "Decoder chain"). Lock is regained as from a
       cold start once entries flow again.
   * - ring
     - ``ring_frame`` high for 16 ring clocks
     - CONTROL, IRQ_ENABLE and the config registers return to their
       defaults, and the LO captures clear. The core takes the default
       config. Because CONTROL clears, a soft reset of the core or read
       channel that was set is released. BIST and the datapath otherwise run
       on.
   * - BIST
     - a BIST run
     - The datapath is held in reset for the whole run, whatever CONTROL
       says.

A soft reset takes effect in its domain about three of its clocks after the
frame that wrote it, and is released the same way. The ring accepts a frame
in the first clock after its reset ends. The FIFO drops read-channel entries
until both of its sides have left reset and seen each other ready, which
takes a few clocks of each domain, and the first entry written after that
is the first one the core sees. The output bus starts a cluster only after
the decoder has locked again and a new cluster has begun.

In test mode every domain reset follows ``rst_n`` directly and the soft
resets have no effect, so scan shift cannot reset the chip from its own
register contents. STATUS bit 12 still shows CONTROL.rc_soft_reset.
``rst_n`` must be held high during shift.

Memory BIST
-----------

BIST is started by writing 1 to COMMAND bit 0 while CONTROL.core_soft_reset
is 1. It runs March C- on all 13 macros at once (10 x 2048 accesses, about
234 us at 87.5 MHz). STATUS shows bist_busy during the run, then bist_done,
and bist_fail_any with the failing macros in BIST_FAIL. At the end both
cluster halves are marked empty and their erasure words are set to erased.
The datapath stays in reset until core_soft_reset is written back to 0.

A typical sequence is a write of 0x0001 to CONTROL, a write of 0x0001 to
COMMAND, polling STATUS until bit 9 is set (or enabling IRQ_ENABLE bit 9 and
waiting for ``ring_irq`` to be asserted), a read of BIST_FAIL and a write of 0x0000 to
CONTROL.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Erasure macro read and flag write in the same cycle
     - The read wins. The finished row's four flags wait in a register and
       are written, with a bit mask and without a read, in the next cycle in
       which the read side leaves the macro free. The read side fetches a
       flag word at most every second byte, so this always happens long
       before the next row ends (213 core clocks at 12x). No flag is lost
       and the output never stalls. Clearing writes of an emptied half take
       the cycles left over after both.
   * - LDC or BIS write and read in the same cycle
     - Cannot happen, because writes go to the filling half and reads come
       from the other.
   * - A new cluster while no half is empty
     - The cluster is dropped whole, CLUSTERS_DROPPED counts it and
       cluster_overrun is set. The half being read out is not disturbed.
   * - Read-out of a half ends as a new cluster begins
     - A half becomes empty only after its BIS and erasure words have been
       cleared, about 500 core clocks after its last byte left. A cluster
       that begins earlier finds no empty half and is dropped. The read side
       starts a full half as soon as it is idle, so halves are read out in
       the order in which they were filled.
   * - Ring write to a core config register while the core datapath is in
       reset
     - Ignored. The register keeps its old value and the core never sees the
       write. The response still echoes the data of the command.
   * - Ring write to CONTROL, IRQ_ENABLE or COMMAND while another domain is
       in reset
     - Takes effect, because these live in the ring domain. A frame that
       arrives while the ring domain itself is in reset is ignored.
   * - BIST start while the datapath is not in soft reset (during traffic)
     - Refused. bist_refused is set, no macro access is made and the output
       is not affected.
   * - BIST start while BIST runs
     - Refused and bist_refused is set. The run goes on.
   * - Second COMMAND write before the first start reached the core
     - Ignored. The start request crosses to the core within about six ring
       clocks, well inside one frame.
   * - CONTROL.core_soft_reset written to 0 during BIST
     - The run goes on and the datapath stays in reset until it ends.
   * - Read-channel entry while the FIFO is full
     - The entry is dropped and fifo_overflow is set. At 87.5 MHz against
       66 MHz the core side never lets this happen in normal operation.
   * - Read-channel entry while either FIFO side is in reset
     - Dropped, without setting fifo_overflow.
   * - LO register read without a preceding HI read
     - Returns the half captured at the last HI read of that pair.
