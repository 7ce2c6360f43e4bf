Format notes
============

The decoder reads a Blu-ray track as two signals: the channel bits of the
recorded data, cut into recording frames, and the groove wobble, which carries
the ADIP address. This page gives the format of both as far as the decoder
depends on it. It follows the public white paper *White Paper Blu-ray Disc
Format, 1.B Physical Format Specifications for BD-R* (section 3.1, Modulation
Code; section 3.2, Error Correction Format; section 4, Address Format Using
Groove Wobbles). The white paper gives the structure and the main figures but
not every bit pattern. Where it stops, this page fixes the pattern as this
design's own convention and says so. The Python model in ``model/`` and the
test vectors in ``tests/cases/`` follow these notes. A drive that reads real
discs would need the licensed format book for those patterns.

Channel bits are counted from the start of a frame's sync. NRZ means a 1 for
every change of level on the disc, which is what the decoder works on after
it has converted the NRZI stream from ``rc_data``.

Recording frame
---------------

A recording frame is 1932 channel bits (white paper 1.B, section 3.2). It
begins with a 30-bit frame sync and carries 1268 data bits in the remaining
1902 channel bits, three channel bits for every two data bits.

.. list-table::
   :header-rows: 1

   * - channel bits
     - field
   * - 0 to 23
     - sync body
   * - 24 to 29
     - sync ID
   * - 30 to 1931
     - 17PP code of 1268 data bits (634 triples)

Sync body
~~~~~~~~~

The body holds two runs of nine channel bits (9T), which the 17PP code never
produces, because its longest run is 8T. In NRZ the body is::

    #01 010 000 000 010 000 000 010

The ones sit at bits 2, 4, 13 and 22, so bits 4 to 13 and 13 to 22 are the two
9T runs. The first bit ``#`` tells the decoder how the previous frame's data
ended. It is 1 when the previous frame's 17PP code ended in a termination
word and 0 otherwise (see termination below). Sync search must therefore
compare the 23 bits from bit 1 to bit 23 and ignore bit 0, and the 17PP
decoder of the previous frame needs bit 0. The bit pattern and the meaning of
``#`` are this design's convention.

Sync IDs
~~~~~~~~

The six bits after the body name one of seven syncs, FS0 to FS6. The white
paper uses seven sync IDs and an ID sequence that identifies the frame within
its address unit. The codes below are this design's. Each has two ones, so
any two differ in at least two bits, and each keeps d = 1 and k = 7 against
the body before it and any 17PP code after it. The limit of six minimum runs
can be broken where an ID meets the code. FS0 (ending ``101``) followed by the
legal code ``010 101 010 101``, for example, gives seven minimum runs in a row.

.. list-table::
   :header-rows: 1

   * - sync
     - ID bits 24 to 29
   * - FS0
     - ``000 101``
   * - FS1
     - ``001 001``
   * - FS2
     - ``001 010``
   * - FS3
     - ``010 001``
   * - FS4
     - ``010 010``
   * - FS5
     - ``010 100``
   * - FS6
     - ``100 100``

Any other six bits after a body are not a valid ID.

Frame number in the address unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An address unit is 31 frames, numbered 0 to 30. Frame 0 carries FS0 and no
other frame does. Frames 1 to 30 carry FS1 to FS6 in an order in which no
sync repeats in two neighbouring frames and every ordered pair (previous ID,
current ID) occurs once, so the pair names the frame.

.. list-table::
   :header-rows: 1

   * - frames
     - sync IDs in frame order
   * - 0 to 10
     - 0, 1, 2, 1, 3, 1, 4, 1, 5, 1, 6
   * - 11 to 20
     - 2, 3, 2, 4, 2, 5, 2, 6, 3, 4
   * - 21 to 30
     - 3, 5, 3, 6, 4, 5, 4, 6, 5, 6

The frame number follows from the current ID and the ID of the sync one frame
earlier.

* Current ID FS0 gives frame 0, whatever came before.
* Previous ID FS0 gives frame 1.
* Otherwise the pair (previous, current) is looked up in the sequence above.
  For example, FS2 after FS1 is frame 2, FS1 after FS2 is frame 3, and FS6
  after FS5 is frame 30.

When the previous sync was missed, or the pair does not occur in the sequence
(a corrupted ID), the IDs name no frame. Two bit errors turn one valid ID into
another, so one pair can name a wrong frame, and so can the next pair, which
shares its ID. The decoder therefore takes the number from the IDs until two
pairs in a row have named the number that it predicts, and only then counts
frames on without them (specification, section "Decoder chain").

17PP modulation
---------------

The data bits of a frame are coded with 17PP (white paper 1.B, section 3.1),
a rate 2/3 code with run-length limits d = 1 and k = 7. In NRZ every one is
followed by at least one and at most seven zeros before the next one, so runs
are 2T to 8T. At most six minimum runs (2T) may follow each other. The code
keeps the parity of the data, so each DC-control bit flips the level of
everything after it (see DC-control bits below).

The white paper names the code and its limits. The table, the substitution
and the termination words below are this design's own 17PP, checked by the
model against every limit.

Encoding
~~~~~~~~

The encoder parses a frame's 1268 data bits from the start into words of two
to eight bits and writes three channel bits for every two data bits. At each
word boundary it takes the first rule that applies:

1. Substitution: data ``110111`` becomes ``001 000 000`` when the data after
   those six bits begins with ``01``, ``001`` or ``00000``, or is exactly
   ``0000`` at the end of the frame.
2. Data ``00001000`` and ``00000000`` use their 8-bit words.
3. Otherwise the shortest word of the table that matches is used.
4. At the end of the frame, leftover ``00`` or ``0000`` that forms no word is
   coded with a termination word, and the next sync's ``#`` is set to 1.

.. list-table::
   :header-rows: 1

   * - data
     - channel
     - note
   * - ``11``
     - ``101`` or ``000``
     - ``000`` when the channel bit before it is 1
   * - ``10``
     - ``001``
     -
   * - ``01``
     - ``010``
     -
   * - ``0011``
     - ``010 100``
     -
   * - ``0010``
     - ``010 000``
     -
   * - ``0001``
     - ``000 100``
     -
   * - ``000011``
     - ``000 100 100``
     -
   * - ``000010``
     - ``000 100 000``
     -
   * - ``000001``
     - ``010 100 100``
     -
   * - ``000000``
     - ``010 100 000``
     -
   * - ``00001000``
     - ``000 100 100 100``
     - keeps k = 7 where ``000010`` meets a word that begins ``000``
   * - ``00000000``
     - ``010 100 100 100``
     - keeps k = 7 where ``000000`` meets a word that begins ``000``
   * - ``110111``
     - ``001 000 000``
     - substitution, limits successive 2T runs to six
   * - ``00``
     - ``000``
     - termination, sets the next ``#``
   * - ``0000``
     - ``010 100``
     - termination, sets the next ``#``

For the first word of a frame, the channel bit before it is the last bit of
the sync ID. Every word keeps the parity of its data, and every word other
than ``11`` is independent of the bit before it.

Note that a frame's code never ends with the substitution word (its six
trailing zeros would meet the next sync body too early), and that without a
termination word the code ends with at most five zeros, so the ``#01`` of the
next body keeps the run within 8T.

Decoding
~~~~~~~~

The decoder works on the 634 triples of a frame's code. Triple ``c`` decodes
into two data bits from itself, the two triples before it (``b2``, then
``b1`` next to ``c``) and the three after it (``a1`` next to ``c``, then
``a2`` and ``a3``). That is 18 channel bits, so a 12-bit cycle needs the last
6 bits of the previous cycle and 9 bits of the next one.

The neighbours are taken as follows.

* Before the first triple, ``b2`` and ``b1`` are the two triples of the sync
  ID.
* After the last data word, every lookahead triple is read as ``101``.
* When the next sync's ``#`` is 1, the frame ends in a termination word: one
  triple if the last triple is ``000``, otherwise the last two triples. Those
  triples decode to ``00`` each and count as past the last data word for the
  lookahead of the triples before them.

The rules are checked in order for the current triple ``c``. The first that
matches gives the data bits.

.. list-table::
   :header-rows: 1

   * - ``c``
     - condition
     - data
   * - ``101``
     - always
     - ``11``
   * - ``001``
     - ``a1 = 000``, ``a2 = 000`` and ``a3`` is not ``100``
     - ``11``
   * - ``001``
     - otherwise
     - ``10``
   * - ``010``
     - ``a1 = 100``
     - ``00``
   * - ``010``
     - ``a1 = 000`` and ``a2`` is not ``100``
     - ``00``
   * - ``010``
     - otherwise
     - ``01``
   * - ``100``
     - ``b1 = 010`` and the word ends at ``c``
     - ``11``
   * - ``100``
     - ``b1 = 000`` and the word ends at ``c``
     - ``01``
   * - ``100``
     - ``b2 b1 = 000 100`` and ``a1 = 100``
     - ``10``
   * - ``100``
     - ``b2 b1 = 000 100``
     - ``11``
   * - ``100``
     - ``b2 b1 = 010 100`` and ``a1`` is not ``100``
     - ``01``
   * - ``100``
     - otherwise
     - ``00``
   * - ``000``
     - ``a1 = 100``
     - ``00``
   * - ``000``
     - ``b1 = 001``, ``a1 = 000`` and ``a2`` is not ``100``
     - ``01``
   * - ``000``
     - ``b1 = 001`` or ``b1 = 101``
     - ``11``
   * - ``000``
     - ``b1 = 010``
     - ``10``
   * - ``000``
     - ``b2 b1 = 000 100``
     - ``10``
   * - ``000``
     - ``b2 b1 = 001 000``
     - ``11``
   * - ``000``
     - otherwise
     - ``00``
   * - ``011``, ``110``, ``111``
     - never produced by the encoder
     - ``00``

"The word ends at ``c``" means the next triple starts a new word, which holds
unless ``a1 = 100``, or ``a1 = 000`` with ``a2`` other than ``100``.

Two examples. Data ``0011 10`` codes as ``010 100 001``. The triple ``010``
sees ``a1 = 100`` and gives ``00``. The triple ``100`` sees ``b1 = 010`` and
``a1 = 001``, so its word ends there and it gives ``11``. The last triple
``001`` gives ``10``. In the second example, data ``10 110111 01`` codes as
``001 001 000 000 010``. The first ``001`` sees ``a1 = 001`` and gives
``10``. The second sees ``000 000 010`` after it, which is the substitution,
and gives ``11``. The two ``000`` triples give ``01`` (after ``001``) and
``11`` (after ``001 000``), and ``010`` gives ``01``.

The model's encoder and this decoder were run against each other over 3,000
random and patterned frames (3.8 million data bits) and over every 16-bit
frame and every 20-bit frame starting ``0110``, with every sync ID before
them. All decoded bits matched, and no code broke a run-length limit
(``model/check_model.py``). The test vectors add about 7,000 frames that go
through the whole chain, from row bytes to NRZI and back.

Run-length check
~~~~~~~~~~~~~~~~

The decoder flags an illegal run on the NRZ data bits of a frame, channel
bits 30 to 1931. A run counts when both ones that bound it lie in that range.
It is illegal when it has no zero or more than seven zeros, or when it is the
seventh or any later minimum run (one zero) in a row. Runs that reach into the
sync are not checked, because the body itself holds 9T runs.

A run flags the byte or bytes that the triple holding its closing one decodes
into, so a triple that straddles two bytes flags both. For example, triple 16
(frame bits 32 and 33) decodes into bit 0 of row byte 3 and bit 7 of row byte
4, and a run that closes in it flags both bytes. Triple 12 (frame bits 24 and
25) holds one row bit and DC-control bit 0, and flags row byte 3 alone.

Frame data layout
-----------------

DC-control bits
~~~~~~~~~~~~~~~

The 1268 data bits of a frame (numbered 0 to 1267 in channel order) are 155
bytes of row data and 28 DC-control bits. The first block is 25 row bits and
its DC-control bit, and each of the 27 further blocks is 45 row bits and its
DC-control bit, which follows the block.

.. list-table::
   :header-rows: 1

   * - frame bits
     - content
   * - 0 to 24
     - row bits 0 to 24
   * - 25
     - DC-control bit 0
   * - 26 + 46 (k - 1) to 70 + 46 (k - 1)
     - row bits 25 + 45 (k - 1) to 69 + 45 (k - 1), block k = 1 to 27
   * - 25 + 46 k
     - DC-control bit k, the last one at frame bit 1267

So row bit ``r`` lies at frame bit ``r`` for ``r < 25`` and at
``r + 1 + (r - 25) / 45`` (integer division) above. Row bit ``8 m + i`` is
bit ``7 - i`` of row byte ``m``, so bytes are sent MSB first. Frame bit ``f``
is coded in triple ``f / 2``, which is channel bits ``30 + 3 (f / 2)`` to
``32 + 3 (f / 2)`` of the frame.

For example, row byte 3 is row bits 24 to 31. Bit 7 lies at frame bit 24,
triple 12, and bits 6 to 0 at frame bits 26 to 32, after DC-control bit 0.

The decoder drops the DC-control bits whatever their value. The model chooses
each one to bring the running digital sum of the NRZI level towards zero. It
first codes the frame with every DC-control bit at 0, then sets each bit in
turn so that the next block's own sum, taken with the polarity that the bit
gives it, reduces the magnitude of the running sum. Ties give 0.

Row layout
~~~~~~~~~~

The 155 bytes of a row are four 38-byte LDC segments and three BIS bytes.

.. list-table::
   :header-rows: 1

   * - row bytes
     - content
     - segment
   * - 0 to 37
     - LDC columns 0 to 37
     - 0
   * - 38
     - BIS byte 0
     - 0
   * - 39 to 76
     - LDC columns 38 to 75
     - 1
   * - 77
     - BIS byte 1
     - 1
   * - 78 to 115
     - LDC columns 76 to 113
     - 2
   * - 116
     - BIS byte 2
     - 2
   * - 117 to 154
     - LDC columns 114 to 151
     - 3

BIS byte ``b`` belongs to segment ``b``, which gives its ``out_erasure``.

Address field
-------------

Each address unit of 31 frames starts with a 9-byte address field in the BIS
bytes of its first three rows (white paper 1.B, section 3.2, where the BIS
carries the address units of a cluster). The field bytes are taken in row
order, so field byte ``3 r + b`` is BIS byte ``b`` of frame ``r`` (r = 0 to
2). The layout of the field is this design's convention.

.. list-table::
   :header-rows: 1

   * - field bytes
     - content
   * - 0 to 3
     - address unit number (AUN), MSB first
   * - 4
     - flags, 0 in the test vectors
   * - 5 to 8
     - check bytes, RS(9,5) over GF(256) on bytes 0 to 4

A cluster is 16 address units, and the AUN is ``16 x cluster + unit``, so its
low four bits are the unit index in the cluster and the row of frame ``f`` is
``31 x unit + f``. For example, AUN ``0x00012345`` is unit 5 of cluster
``0x1234``, and its frame 7 is row 162 of that cluster.

The check bytes use the field polynomial x^8 + x^4 + x^3 + x^2 + 1 and the
generator with roots alpha^0 to alpha^3. Field byte 0 is the highest power, so
all four syndromes of the nine bytes are zero. The decoder ignores a field
whose syndromes are not all zero (specification, section "Decoder chain").

Wobble
------

The groove wobbles once every 69 channel bits (white paper 1.B, section 4).
The read channel delivers one signed 8-bit wobble sample with every 12
channel bits, so a wobble lasts 5.75 samples and the wobble loop's nominal
phase step is 65536 x 12 / 69 = 11397.6 per sample (``NCO_INC`` 11397).

Sample ``n`` of a stream belongs to the clock whose ``rc_data[11]`` is channel
bit ``12 n`` of the stream, and it is the wobble signal at that channel bit.
Let ``u`` be the position of that bit within its wobble (0 to 68) and
``phi = 2 pi u / 69``. A wobble starts at a positive peak. The sample is::

    rc_wobble = clip(round(A x shape(phi) + noise), -128, 127)

with amplitude ``A`` and Gaussian noise. Most test vectors use an amplitude of
64 and a standard deviation of 2. The shapes are these.

.. list-table::
   :header-rows: 1

   * - wobble
     - shape
   * - monotone
     - ``cos(phi)``
   * - MSK mark, first wobble
     - ``cos(1.5 phi)``
   * - MSK mark, second wobble
     - ``-cos(phi)``
   * - MSK mark, third wobble
     - ``-cos(1.5 phi)``
   * - HMW bit 1
     - ``cos(phi) + sin(2 phi) / 4``
   * - HMW bit 0
     - ``cos(phi) - sin(2 phi) / 4``

An MSK mark is three wobbles (white paper 1.B, section 4, minimum shift
keying). Its middle wobble is inverted and its outer wobbles run at 1.5 times
the wobble frequency, so the signal stays continuous and the mark ends at a
positive peak like a monotone wobble. The saw-tooth (HMW) wobble adds a
second harmonic of a quarter of the amplitude, whose sign is the bit. The
amplitude of the harmonic is this design's convention.

ADIP unit
~~~~~~~~~

An ADIP unit is 56 wobbles (white paper 1.B, section 4), which is 3864
channel bits or exactly two recording frames. Wobbles are numbered 0 to 55 in
the unit. Every unit begins with the bit-sync MSK mark on wobbles 0 to 2, and
the unit type is given by the position of a second mark and by the HMW
wobbles. The positions below are this design's convention.

.. list-table::
   :header-rows: 1

   * - unit type
     - second MSK mark
     - HMW wobbles 18 to 54
   * - monotone
     - none
     - none
   * - reference
     - none
     - bit 0
   * - data 1
     - wobbles 12 to 14
     - bit 1
   * - data 0
     - wobbles 14 to 16
     - bit 0
   * - sync 0
     - wobbles 16 to 18
     - none
   * - sync 1
     - wobbles 18 to 20
     - none
   * - sync 2
     - wobbles 20 to 22
     - none
   * - sync 3
     - wobbles 22 to 24
     - none

All wobbles not named are monotone. A demodulator can tell the types apart
by the inverted middle wobble of the second mark (13, 15, 17, 19, 21 or 23)
and by the sign of the second harmonic over wobbles 18 to 54.

ADIP word
~~~~~~~~~

An ADIP word is 83 units (white paper 1.B, section 4): eight sync units and
15 nibbles of five units each. The sync part is monotone, sync 0, monotone,
sync 1, monotone, sync 2, monotone, sync 3 (units 0 to 7). Nibble ``k``
(0 to 14) is a reference unit at unit ``8 + 5 k`` followed by four data units
that carry its bits MSB first.

.. list-table::
   :header-rows: 1

   * - nibbles
     - content
   * - 0 to 5
     - ADIP address bits 23 to 0, MSB first
   * - 6 to 8
     - auxiliary bits, 0 in the test vectors
   * - 9 to 14
     - check nibbles, RS(15,9) over GF(16) on nibbles 0 to 8

The check nibbles use the field polynomial x^4 + x + 1 and the generator with
roots alpha^0 to alpha^5, nibble 0 being the highest power. The white paper
gives the word's size and its address, auxiliary and parity parts. The order
of the units, the nibble layout and the code are this design's convention.

A word takes 83 x 56 x 69 = 320,712 channel bits, or 26,726 read-channel
clocks, which is 0.405 ms at 66 MHz.

Slips
~~~~~

A bit slip moves every later unit by one wobble. In the test vectors a late
slip inserts one monotone wobble between two units, and an early slip drops
the last wobble (wobble 55, monotone) of a unit. The marks themselves are
never cut, and the assembler must accept the next bit sync one wobble early
or late and keep the word.
