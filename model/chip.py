"""Reference model of the decoder: NRZ channel bits in, output bus bytes out.

The model finds syncs, runs the flywheel, decodes 17PP rows, aligns them to
clusters from the address field and reads each finished cluster out in
codeword order. It works on whole frames rather than cycles, and it times
clusters only to the extent needed to decide which half a cluster gets.

The core takes one or two entries a cycle, as the FIFO offers them, and the
model never forms those pairs. Its bytes, flags and counts depend only on the
order of the entries, not on how they were paired into core cycles, so they
hold for any core clock at which the FIFO does not overflow. Only the cluster
timing (read-out start and end, and the half that a cluster gets) follows the
core period given to ``Chip``.
"""

import channel_code
import galois
import recording

CORE_PERIOD = 11.428
RC_PERIOD = 15.151
READ_CYCLES = 76880
CLEAR_CYCLES = 496
PIPELINE_CYCLES = 18
MARGIN_NS = 20000.0
SYNC_WINDOW = 2
TRUSTED_AFTER = 2


class Row:
    def __init__(self, start, frame, coasted):
        self.start = start
        self.frame = frame
        self.coasted = coasted
        self.data = []
        self.bad = []


class Lost:
    def __init__(self, position):
        self.position = position


def find_syncs(nrz):
    pattern = recording.SYNC_BODY[1:]
    positions = []
    found = nrz.find(pattern)
    while found >= 0:
        if found >= 1:
            positions.append(found - 1)
        found = nrz.find(pattern, found + 1)
    return positions


def sync_id(nrz, start):
    bits = nrz[start + 24:start + 30]
    if bits in recording.SYNC_IDS:
        return recording.SYNC_IDS.index(bits)
    return None


class Flywheel:
    """Frame timing over the syncs that the search finds in a stream."""

    def __init__(self, nrz, coast, breaks=()):
        self.nrz = nrz
        self.coast = coast
        self.breaks = sorted(breaks)
        self.syncs = find_syncs(nrz)
        self.found = set(self.syncs)
        self.events = []
        self.index = 0

    def break_between(self, low, high):
        """First break in (low, high], or None."""
        for position in self.breaks:
            if low < position <= high:
                return position
        return None

    def row_end(self, position):
        return position + recording.FRAME_BITS + 12

    def break_end(self, position):
        # A break cuts the row in progress at its first group that holds a bit
        # from after the gap, so a row is kept only if its last 12-bit group,
        # which ends 6 bits into the next sync, came in before the gap
        return position + recording.FRAME_BITS + 6 - 1

    def complete(self, position):
        # a frame is decoded only if its code and lookahead are in the stream
        return self.row_end(position) <= len(self.nrz)

    def syncs_after(self, position):
        while self.index < len(self.syncs) and self.syncs[self.index] <= position:
            self.index += 1
        return self.syncs[self.index:]

    def acquire(self, after):
        """Lock on two syncs one frame apart, numbered by their ID pair if it names a frame."""
        candidate = None
        for position in self.syncs_after(after):
            if candidate is not None and self.break_between(candidate, position) is not None:
                candidate = None
            if candidate is not None and position == candidate + recording.FRAME_BITS and self.complete(position):
                return position, recording.frame_from_ids(sync_id(self.nrz, candidate), sync_id(self.nrz, position))
            candidate = position
        return None, None

    def nearest_sync(self, expected):
        hits = [expected + offset for offset in range(-SYNC_WINDOW, SYNC_WINDOW + 1) if expected + offset in self.found]
        if not hits:
            return None
        return min(hits, key=lambda hit: abs(hit - expected))

    def lose(self, position):
        self.events.append(Lost(position))
        return position

    def track(self, last, frame):
        """Follow lock from an accepted sync; return where lock was lost.

        The frame number follows the ID pairs until two pairs in a row have
        named the predicted number, and from then on the IDs are not read.
        """
        previous_id = sync_id(self.nrz, last)
        confirmations = 0
        missed = 0
        while self.complete(last + recording.FRAME_BITS):
            expected = last + recording.FRAME_BITS
            predicted = None if frame is None else (frame + 1) % recording.UNIT_FRAMES
            position = self.nearest_sync(expected)

            # a break before the next row is out abandons that row
            stop = self.break_between(last, self.break_end(expected if position is None else position))
            if stop is not None:
                return self.lose(stop)

            if position is not None:
                current_id = sync_id(self.nrz, position)
                named = recording.frame_from_ids(previous_id, current_id)
                frame = predicted
                if confirmations < TRUSTED_AFTER and named is not None:
                    if named == predicted:
                        confirmations += 1
                    else:
                        frame = named
                        confirmations = 0
                previous_id = current_id
                missed = 0
                last = position
                self.events.append(Row(position, frame, False))
                continue

            # Lock is lost in the entry after the predicted sync's, and no sync
            # up to the end of that entry counts toward the next lock
            missed += 1
            if missed > self.coast:
                return self.lose(12 * (expected // 12 + 2) - 1)
            frame = predicted
            previous_id = None
            last = expected
            self.events.append(Row(expected, frame, True))
        return None

    def run(self):
        """Rows in lock (found or coasted) and lock losses, in stream order."""
        after = -1
        while after is not None:
            position, frame = self.acquire(after)
            if position is None:
                break

            stop = self.break_between(position, self.break_end(position))
            if stop is not None:
                after = self.lose(stop)
                continue

            self.events.append(Row(position, frame, False))
            after = self.track(position, frame)
        return self.events


def flywheel(nrz, coast, breaks=()):
    return Flywheel(nrz, coast, breaks).run()


FRAME_BIT_TO_ROW_BIT = {recording.row_bit_position(bit): bit for bit in range(8 * recording.ROW_BYTES)}
DC_SET = set(recording.DC_POSITIONS)


def decode_row(nrz, row):
    start = row.start
    channel = nrz[start + recording.SYNC_BITS:start + recording.FRAME_BITS]
    context = nrz[start + 24:start + recording.SYNC_BITS]
    terminated = nrz[start + recording.FRAME_BITS] == "1"
    data = channel_code.decode(channel, context, terminated)

    bits = "".join(bit for position, bit in enumerate(data) if position not in DC_SET)
    row.data = [int(bits[8 * index:8 * index + 8], 2) for index in range(recording.ROW_BYTES)]
    row.bad = [False] * recording.ROW_BYTES

    # a run flags every byte with a bit in the triple of its closing one
    violations = channel_code.run_violations(nrz, start + recording.SYNC_BITS, start + recording.FRAME_BITS)
    for position in violations:
        triple = (position - start - recording.SYNC_BITS) // 3
        for frame_bit in (2 * triple, 2 * triple + 1):
            if frame_bit in FRAME_BIT_TO_ROW_BIT:
                row.bad[FRAME_BIT_TO_ROW_BIT[frame_bit] // 8] = True


class ClusterImage:
    """One half's content: rows of bytes and per-segment erasure flags."""

    def __init__(self, number, start):
        self.number = number
        self.start = start
        self.end = None
        self.half = None
        self.read_start = None
        self.rows = [[0] * recording.ROW_BYTES for _ in range(recording.CLUSTER_ROWS)]
        self.erased = [[True] * 4 for _ in range(recording.CLUSTER_ROWS)]
        self.written = 0

    def write(self, number, row):
        self.rows[number] = list(row.data)
        for segment in range(4):
            self.erased[number][segment] = row.coasted
        for row_byte, bad in enumerate(row.bad):
            if bad:
                self.erased[number][recording.segment_of_row_byte(row_byte)] = True
        self.written += 1

    def output(self):
        """(kind, first, last, erasure, data) for every byte in bus order."""
        result = []
        for codeword in range(recording.LDC_CODEWORDS):
            for index in range(recording.LDC_LENGTH):
                row, column = recording.ldc_position(codeword, index)
                row_byte = recording.column_to_row_byte(column)
                result.append((0, index == 0, index == recording.LDC_LENGTH - 1,
                               self.erased[row][column // 38], self.rows[row][row_byte]))
        for codeword in range(recording.BIS_CODEWORDS):
            for index in range(recording.BIS_LENGTH):
                row, lane = recording.bis_position(codeword, index)
                row_byte = recording.BIS_ROW_BYTES[lane]
                result.append((1, index == 0, index == recording.BIS_LENGTH - 1,
                               self.erased[row][lane], self.rows[row][row_byte]))
        return result


def bit_time(position, core_period):
    return (position // 12 + 1) * RC_PERIOD + PIPELINE_CYCLES * core_period


def address_field(rows):
    return [rows[position // 3].data[recording.BIS_ROW_BYTES[position % 3]] for position in range(9)]


def address_unit_number(rows):
    field = address_field(rows)
    return (field[0] << 24) | (field[1] << 16) | (field[2] << 8) | field[3]


def field_good(rows):
    """No run-length flag on the nine bytes, and all four syndromes zero."""
    if any(row.bad[index] for row in rows for index in recording.BIS_ROW_BYTES):
        return False
    return not any(galois.syndromes(galois.BYTE_FIELD, address_field(rows), 4))


PAD_BITS = 36


def splice(nrz, breaks):
    """The stream that the decoder sees when the read side leaves RUN.

    Each break is (entry, dropped): the read side leaves RUN before that
    entry and the next dropped entries never reach the decoder. The sync
    search's three pad entries of zeros follow the gap. Returns the stream and
    the break positions in it, with the bits left out at each, less the pads.
    """
    pieces = []
    cuts = []
    taken = 0
    seen = 0
    for entry, dropped in sorted(breaks):
        piece = nrz[taken:12 * entry]
        pieces.append(piece + "0" * PAD_BITS)
        seen += len(piece)
        cuts.append((seen, 12 * dropped - PAD_BITS))
        seen += PAD_BITS
        taken = 12 * (entry + dropped)
    pieces.append(nrz[taken:])
    return "".join(pieces), cuts


class Chip:
    """Cluster alignment, buffer halves and read-out over the flywheel's rows."""

    def __init__(self, coast=3, core_period=CORE_PERIOD):
        self.coast = coast
        self.core_period = core_period
        self.clusters = []
        self.dropped = []
        self.illegal_runs = 0
        self.rows_seen = 0
        self.coasted = 0
        self.losses = 0
        self.cuts = []

    def source_position(self, position):
        """Position in the stream as written, before any entries were dropped."""
        return position + sum(bits for cut, bits in self.cuts if cut <= position)

    def run(self, nrz, breaks=()):
        self.nrz, self.cuts = splice(nrz, breaks)
        unit = None
        cluster_number = None
        recent = []
        current = None
        dropping = None
        last_row = None
        previous_frame = None

        for event in flywheel(self.nrz, self.coast, [cut for cut, _ in self.cuts]):

            # A lost lock drops the unit count but leaves the open cluster open
            if isinstance(event, Lost):
                self.losses += 1
                unit = None
                previous_frame = None
                recent = []
                continue

            decode_row(self.nrz, event)
            self.rows_seen += 1
            self.coasted += event.coasted
            self.illegal_runs += sum(event.bad)

            # Unit count, which a row without a frame number leaves alone
            number = None
            if unit is not None and event.frame is not None:
                if previous_frame is not None and event.frame < previous_frame:
                    unit = (unit + 1) % recording.CLUSTER_UNITS
                    if unit == 0:
                        cluster_number += 1
                number = recording.UNIT_FRAMES * unit + event.frame
            if event.frame is not None:
                previous_frame = event.frame

            # Address field, taken at the end of frame 2 of a unit. One that
            # disagrees with the count leaves its row unstored, as after a
            # relock.
            recent = (recent + [event])[-3:]
            if [row.frame for row in recent] == [0, 1, 2] and field_good(recent):
                unit_number = address_unit_number(recent)
                field_row = recording.UNIT_FRAMES * (unit_number & 0xF) + 2
                if number != field_row or cluster_number != unit_number >> 4:
                    number = None
                open_number = current.number if current is not None else dropping
                if open_number is not None and (unit_number >> 4 != open_number or field_row + 1 < last_row):
                    if current is not None:
                        self.finish(current, event.start + recording.FRAME_BITS)
                    current = None
                    dropping = None
                    number = None
                unit = unit_number & 0xF
                cluster_number = unit_number >> 4

            # Storage
            if number is None:
                continue
            if number == 0 and current is None and dropping is None:
                current = self.begin(event.start, cluster_number)
                if current is None:
                    dropping = cluster_number
            if current is not None:
                current.write(number, event)
            last_row = number
            if number == recording.CLUSTER_ROWS - 1:
                if current is not None:
                    self.finish(current, event.start + recording.FRAME_BITS)
                current = None
                dropping = None

        return self

    def begin(self, position, number):
        position = self.source_position(position)
        start = bit_time(position, self.core_period)
        half = self.free_half(start)
        if half is None:
            self.dropped.append(number)
            return None
        image = ClusterImage(number, position)
        image.half = half
        image.start_time = start
        self.clusters.append(image)
        return image

    def finish(self, image, position):
        position = self.source_position(position)
        image.end = position
        image.end_time = bit_time(position, self.core_period)
        reader_free = max([cluster.read_end for cluster in self.clusters if cluster.read_start is not None] + [0.0])
        image.read_start = max(image.end_time, reader_free) + 4 * self.core_period
        image.read_end = image.read_start + READ_CYCLES * self.core_period
        image.free_time = image.read_end + CLEAR_CYCLES * self.core_period

    def free_half(self, time):
        for half in (0, 1):
            users = [cluster for cluster in self.clusters if cluster.half == half]
            if not users:
                return half
            last = users[-1]
            if last.read_start is None:
                continue
            if abs(last.free_time - time) < MARGIN_NS:
                raise ValueError("half %d frees within %.0f ns of a cluster start" % (half, MARGIN_NS))
            if last.free_time < time:
                return half
        return None

    def output_clusters(self):
        """Finished clusters in read-out order."""
        finished = [cluster for cluster in self.clusters if cluster.read_start is not None]
        return sorted(finished, key=lambda cluster: cluster.read_start)
