Wobble loop and ADIP path
=========================

The wobble path turns the read channel's wobble samples into ADIP addresses.
``wobble_loop`` locks a numerically controlled oscillator (NCO) to the groove
wobble, ``adip_demod`` measures every wobble against the locked phase, and
``adip_assembler`` finds the ADIP units, classifies them and assembles 83-unit
words. All three run on core_clk and are reset by ``datapath_rst_n``. They take
one sample per FIFO entry, so one sample per 12 channel bits, and a wobble of
69 channel bits lasts 5.75 samples. The loop and the demodulator take up to two
samples a cycle, in lanes 0 and 1 as the FIFO offers them, with lane 0 the
older. The assembler sees one wobble at a time.

Phase convention
----------------

The NCO phase is a 16-bit unsigned number in which 65536 is one wobble. The
shapes are those of the format notes, with ``phi`` running from 0 at the
positive peak where a wobble starts. At lock the wobble follows the sine of the
NCO phase, so the phase is ``phi`` plus 16384 and the wobble start lies a
quarter turn after the phase wraps.

The loop marks a new wobble (``wob_wrap``) where the phase wraps, which is the
rising zero crossing a quarter wobble before the wobble start. Every per-wobble
sum therefore runs from a quarter wobble before the wobble to a quarter wobble
before the next one. We keep that window because its edge samples are near
zero. With the window on the peaks, the samples that fall on the wrong side of
a boundary are large, and in the noise tests the MSK decisions failed at half
the noise level.

The in-phase reference is ``sin`` of the NCO phase, which is ``cos(phi)``. A
1.5 times wobble has no correlation with it over a wobble, so within an MSK
mark only the middle wobble stands out, with the sign of a monotone wobble
inverted. The harmonic reference is ``sin`` of twice the NCO phase plus half a
turn, which is ``sin(2 phi)``, so a saw-tooth bit 1 gives a positive sum.

Wobble loop
-----------

The phase register advances by ``NCO_INC`` for every sample that the FIFO
offers, so by twice ``NCO_INC`` in a cycle with a pair. Lane 0's tables are
addressed with the phase register and lane 1's with the phase plus
``NCO_INC``, through an adder in front of lane 1's tables. The nominal step is 11397, which is 65536 x 12 / 69 rounded down, so
the loop's integrator takes up the remaining 0.56 per sample. The sine table
has 64 entries of 8 bits (peak 127) and is addressed with the phase rounded to
its top six bits, so the phase error from the table is at most 2.8 degrees.

The correction must reach the phase register no later than four cycles after
the sample leaves the FIFO. The loop is built as exactly four register stages,
and two assertions in the unit hold that latency.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - work
   * - 1
     - per lane: sample, cosine, sine and harmonic reference of its phase, wrap
     - lane 1's phase adder, table lookups, wrap when the phase's top bit falls
       between two samples
   * - 2
     - per lane: quadrature product, ``wob_*`` outputs; the cycle's error
     - three 8 x 8 signed multiplies per lane, sum of the lanes' quadrature
       products
   * - 3
     - proportional term, integrator
     - both shifts, the integrator add and its saturation
   * - 4
     - phase
     - phase + step + proportional + integrator / 256

The mixer multiplies the sample with the cosine of its phase. At lock the
wobble is in phase with the sine, so the product averages ``A x 127 / 2 x sin(e)``
for a sample amplitude ``A`` and a phase error ``e``, and the loop adds it to
the phase with a positive sign. The error of a cycle is the sum of its lanes'
products (17 bits with two lanes). The proportional term is the error
shifted right by ``kp_shift``. The integrator is 24 bits wide, adds the error
shifted right by ``ki_shift`` in every cycle with samples, saturates instead
of wrapping, and contributes its value divided by 256 to every phase update
of such a cycle.

A pair is therefore not handled exactly as two single samples. Lane 1's
phase lacks the correction that a single sample would have received one
cycle later, and the pair's error is shifted once as a sum. The loop locks
and decodes as before (see the unit tests), but the two lane counts do not
give the same sample stream bit for bit.

A wrap can fall in either lane. A wrap in lane 1 lies between lane 0's
sample and lane 1's, which is where two single samples would put it. Two
wraps in one cycle can't happen, because a wrap needs the phase's top bit to
be set just before it.

LOOP_GAIN defaults
~~~~~~~~~~~~~~~~~~

The register LOOP_GAIN resets to 0x55 (``kp_shift`` 5, ``ki_shift`` 5). The
defaults were chosen with a model of the loop at an amplitude of 100, a random
25% of cycles without a sample and Gaussian noise of 20. For amplitude 100 the
phase detector gain is about 6350 per radian and one radian is 10430 phase
steps, so ``kp_shift`` 5 gives a proportional gain of 0.019 per sample (a time
constant of about 53 samples, nine wobbles). The integral gain is then
``0.61 / 2^13`` per sample, which gives a damping factor of about 1.1.

.. list-table::
   :header-rows: 1

   * - kp_shift, ki_shift
     - settled after (samples), frequency offset 0, +1%, -2%
     - phase jitter (degrees rms)
   * - 5, 5
     - 123, 242, 467
     - 1.9
   * - 6, 6
     - 563, 796, 1437
     - 1.4
   * - 7, 7
     - 964, 1825, 6009
     - 1.2

Larger shifts give less jitter but lock slowly and lose a 2% offset. The gain
scales with the wobble amplitude, so at the test vectors' amplitude of 64 it is
0.64 of the figures above, and a read channel that delivers a smaller wobble
should use a ``kp_shift`` one lower for every halving.

Lock detector
~~~~~~~~~~~~~

Over every wobble, from one wrap to the next, the detector sums the in-phase
product (sample times sine) and the quadrature product of both lanes. A wrap
in lane 1 closes the wobble after lane 0's products are added. A wobble is good when
its in-phase sum exceeds 4096 and twice the magnitude of its quadrature sum.
The sums of a closed wobble are registered and judged in the next cycle,
which keeps the add, the compare and the count out of one path. Good wobbles
are counted over windows of 32 wobbles, and the first window ends at the 32nd
wrap after reset. At the end of a window ``wobble_locked`` is set when at
least 20 were good and cleared when fewer than 12 were good, and otherwise it
keeps its value. MSK marks cost at most 12 good wobbles in a window, so a
locked loop never drops lock on the sync units.

Lock can therefore come no earlier than the end of the first window, about
180 samples after the first sample. With the test vectors' amplitude of 64
and noise up to 30% of it, it typically comes at the end of the second
window, about 370 samples after the first sample. How late it can come
depends on the wobble phase at which the loop starts. A start about half a
wobble from lock puts the loop near its unstable point, which it leaves
slowly. We measured this with the wobble bench (section "Unit tests") at
amplitude 64, noise 2 and 19 in equal parts, the default ``LOOP_GAIN`` and
``NCO_INC``, no frequency offset and two words a run, with its generator
changed to start at a chosen channel bit of the wobble and at a random sample
of the ADIP word.

.. list-table::
   :header-rows: 1

   * - starting points
     - lanes
     - runs
     - lock at the end of window
     - samples after the first sample
   * - whole wobble, 0.5-bit steps
     - 1
     - 3,312
     - 1 to 7 (86% by the second)
     - 186 to 1,296
   * - whole wobble, 0.5-bit steps
     - 2
     - 3,312
     - 1 to 5 (86% by the second)
     - 187 to 934
   * - within 3 bits of the slowest start, 0.01 to 0.05-bit steps
     - 1
     - 4,336
     - 2 to 8
     - 369 to 1,480
   * - within 3 bits of the slowest start, 0.01 to 0.05-bit steps
     - 2
     - 4,336
     - 2 to 9
     - 376 to 1,669

From any starting phase, lock therefore came at the end of the first to the
ninth window (about 180 to 1,670 samples), most often the second. The slowest
start is near channel bit 17 of the wobble, where the NCO begins half a turn
from lock. The upper end is a measured figure and not a bound, since a start
closer still to that point can take longer.

Demodulator
-----------

``adip_demod`` sums the in-phase and the second-harmonic products over every
wobble window and reports both when the next wobble begins. It adds lane 0
and then lane 1, and a wrap in lane 1 closes the wobble after lane 0's sample,
so a pair gives exactly what two single samples give. A
wobble is an MSK wobble when its in-phase sum is below minus half of the
running mean of the positive sums. The mean follows the wobble amplitude with
a time constant of 16 wobbles, so no gain setting is needed. The harmonic sum
leaves the unit divided by 8.

ADIP units
----------

An ADIP unit is 56 wobbles, and its types are those of the format notes. Every
unit begins with the bit-sync MSK mark at wobbles 0 to 2, which the assembler
sees in wobble 1. Data and sync units add a second mark starting at wobble 12
(data 1), 14 (data 0), 16, 18, 20 or 22 (sync 0 to 3), which shows in wobble
13, 15, 17, 19, 21 or 23.

Unit sync and slip
~~~~~~~~~~~~~~~~~~

The assembler counts wobbles from 0 to 55. While it has no unit sync, the first
MSK wobble it sees is taken as wobble 1 of a unit, and the next units must show
their bit sync in wobbles 0 to 2. A data mark can repeat at the unit spacing
for up to four units, so ``adip_unit_sync`` is only asserted with the bit sync
of the fifth unit in a row. A missing bit sync restarts the search.

In sync, a bit sync in wobble 0 (one early), 1 or 2 (one late) is accepted and
the count is set so that the MSK wobble becomes wobble 1. A unit of 55 or 57
wobbles is therefore followed without loss. When three units in a row show no
bit sync, ``adip_unit_sync`` is cleared and the search starts again. The units
without a bit sync keep their counted position, so a single lost mark costs no
word.

Classification
~~~~~~~~~~~~~~

At wobble 55 the unit is classified from the marks seen in the odd wobbles 13
to 23. No mark there makes a monotone or reference unit, exactly one mark gives
the type above, and two or more make the unit unknown. The saw-tooth sum over wobbles
18 to 54 counts as 1 above 1024, as 0 below -1024, and as unclear in between.

Word assembly
~~~~~~~~~~~~~

An ADIP word is 83 units, eight sync units and 15 nibbles of a reference unit
and four data units, as the format notes give them. The first six nibbles
carry the address, most significant bit first.

A sync unit sets the unit number (sync_k is unit 2k + 1). The first sync unit
after ``adip_unit_sync`` aligns the word, and a sync unit that disagrees with
the count re-aligns it and spoils the current word. A data unit gives its bit
from the MSK position (mark at 12 for 1, at 14 for 0). The bit is also carried
by the saw-tooth sign, and the unit is good only when both agree. The RS(15,9) check
nibbles are not checked, so this double decision is what keeps a wrong address
out.

At the end of unit 82 a word is reported when the word was aligned before unit
8, every one of its 60 data units was good and unit sync held throughout. Then
``adip_word_valid`` is high for one cycle, ``adip_word_address`` takes the
address and ``adip_word_count`` counts up by one (it wraps at 256). A bad word
changes none of the three.

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``wob_valid[LANES-1:0]``
     - loop, demodulator
     - a lane's sample passed stage 2, two cycles after its ``sample_valid``
   * - ``wob_wrap[LANES-1:0]``
     - loop, demodulator
     - the lane's sample is the first after the phase wrapped
   * - ``wob_inphase[LANES-1:0][15:0]``
     - loop, demodulator
     - sample times ``cos(phi)``, signed, per lane
   * - ``wob_harmonic[LANES-1:0][15:0]``
     - loop, demodulator
     - sample times ``sin(2 phi)``, signed, per lane
   * - ``wobble_locked``
     - loop, status
     - lock detector output
   * - ``wobble_valid``
     - demodulator, assembler
     - a wobble ended, one cycle after its successor's first ``wob_valid``
   * - ``wobble_msk``
     - demodulator, assembler
     - the wobble was an MSK wobble
   * - ``wobble_harmonic[15:0]``
     - demodulator, assembler
     - second-harmonic sum of the wobble divided by 8, signed
   * - ``adip_unit_sync``
     - assembler, status
     - unit sync held
   * - ``adip_word_valid``
     - assembler, status
     - a good word ended (pulse)
   * - ``adip_word_address[23:0]``
     - assembler, ring
     - address of the last good word
   * - ``adip_word_count[7:0]``
     - assembler, ring
     - good words since reset, wrapping

Timing seen by a testbench
--------------------------

For input that begins at unit 0 of a word with a wobble amplitude of 64, the
loop settles within the first unit, ``adip_unit_sync`` rises in unit 4 and the
word is aligned by the sync_2 unit (unit 5). The first ``adip_word_valid``
then comes at the end of that same word, a few cycles after the last sample of
its unit 82 has left the FIFO. Input that begins elsewhere gives its first word
at the end of the first word whose unit 7 follows the rise of
``adip_unit_sync``, which is at most two words (166 units) after the start.

Unit tests
----------

The benches in ``tests/unit/wobble`` run in Verilator with assertions on, and
``run.sh`` builds and runs each at one and at two lanes.

The FIFO bench runs rc_clk at 66 MHz with a random phase against core_clk at
40 MHz (two lanes only), at 87.5 MHz with short dips to 30 MHz that give
bursts of pairs, and at 25 MHz to fill the FIFO. It flushes each side alone
in mid-traffic, at 40 MHz in a cycle with a pair on the read side, both
together, and one during the other's recovery. It checks that every tag
arrives once and in order across the lanes, that lane 1 is never valid
alone, that tags are lost only across a flush, that no tag from before a
core flush or from a read-channel flush arrives, and that only a slow core
sets the overflow flag. The FIFO must also offer one entry and then two in
the next cycle at least once. At 40 MHz it takes 390 pairs in 600 cycles.

The wobble bench generates ADIP words at the shapes above, one sample per
12 channel bits. A quarter of the cycles carry no sample, and the rest carry
singles, pairs and bursts of up to 24 pairs. It checks every reported
address against the words sent. It also checks the loop latency of each
lane with two extra loops fed the same samples but for one sample of that
lane, whose phases must part at the fourth clock edge after that sample left
the FIFO and not before.

.. list-table::
   :header-rows: 1

   * - wobble bench case (amplitude 64)
     - words sent, decoded at one lane
     - at two lanes
   * - clean
     - 5, 5
     - 5, 5
   * - noise 2, as in the test vectors
     - 5, 5
     - 5, 5
   * - slips every 3 units, noise 13, frequency -0.3%
     - 5, 5
     - 5, 5
   * - slips every 5 units, noise 10
     - 5, 5
     - 5, 5
   * - noise 26
     - 5, 0 (every word refused, no wrong address)
     - 5, 0 (every word refused, no wrong address)

Noise 19 (30% of the amplitude) is the edge. Over seeds 1 to 6 one lane
decoded 4, 3, 4, 4, 3 and 2 of 5 words and two lanes 2, 2, 2, 3, 2 and 4,
with no wrong address, so it is not part of the run. At noise 16 both
decode 5 words for five seeds of six.

The lane bench (``lanes_tb``) feeds the same entry stream to the demodulator,
the entry counters and the wobble loop at one lane as singles and at two
lanes as random singles, pairs and bursts of pairs, in eight rounds with new
streams and NCO steps. The demodulator's decisions, flattened to one stream,
must be the same at both lane counts, and so must the final counts. The loop
runs on zero samples there, so its phase depends on the sample count alone,
and its table lookups and wraps must match as well. The first wrap of every
round falls in lane 1 of the first pair, and wraps in lane 0 and lane 1 of a
pair and in a single entry must all occur.
