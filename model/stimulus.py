"""Read-channel stimulus: a track stretch with injected faults and its wobble."""

import recording
import wobble

UNIT_BITS = wobble.UNIT_WOBBLES * wobble.WOBBLE_BITS


def garbled_id(identifier):
    # keep the last triple, so the 17PP context of the first data word holds
    last = identifier[3:]
    prefix = "000" if last == "100" else "100"
    return prefix + last


def set_bits(stream, position, bits):
    return stream[:position] + bits + stream[position + len(bits):]


class Faults:
    """Frame indices (counted from the first frame written) to damage."""

    def __init__(self, illegal_runs=(), missed_syncs=(), garbled_ids=(), dropped_rows=(), late_syncs=(),
                 replaced_ids=(), field_bits=(), unit_jumps=()):
        self.illegal_runs = list(illegal_runs)
        self.missed_syncs = list(missed_syncs)
        self.garbled_ids = list(garbled_ids)
        self.dropped_rows = list(dropped_rows)
        self.late_syncs = list(late_syncs)
        self.replaced_ids = list(replaced_ids)
        self.field_bits = list(field_bits)
        self.unit_jumps = list(unit_jumps)


def inject_illegal_run(stream, frame_start, row_byte):
    """Turn a one followed by two zeros into 11, inside the given row byte."""
    frame_bit = recording.row_bit_position(8 * row_byte)
    position = frame_start + recording.SYNC_BITS + 3 * (frame_bit // 2)
    while stream[position:position + 3] != "100":
        position += 1
    return set_bits(stream, position + 1, "1"), position + 1


def apply_faults(stream, records, faults):
    injected = []

    for index, row_byte in faults.illegal_runs:
        stream, position = inject_illegal_run(stream, records[index].start, row_byte)
        injected.append(position)

    for index in faults.missed_syncs:
        # the middle one of the body goes, so both 9T runs merge
        stream = set_bits(stream, records[index].start + 13, "0")

    for index in faults.garbled_ids:
        start = records[index].start + 24
        stream = set_bits(stream, start, garbled_id(stream[start:start + 6]))

    # another valid ID, as two bit errors can make of any ID
    for index, identifier in faults.replaced_ids:
        stream = set_bits(stream, records[index].start + 24, recording.SYNC_IDS[identifier])

    for index in faults.dropped_rows:
        # no sync and legal runs, keeping the # bit that the row before reads
        start = records[index].start
        filler = stream[start] + ("0100" * recording.FRAME_BITS)[1:recording.FRAME_BITS]
        stream = set_bits(stream, start, filler)

    # The frame's first bits are written twice, so its sync and every later
    # one come that many bits late. The row before reads the same bits after
    # its code as it did before, since they repeat the start of the sync.
    for index, bits in sorted(faults.late_syncs, reverse=True):
        start = records[index].start
        stream = stream[:start] + stream[start:start + bits] + stream[start:]
        for record in records[index:]:
            record.start += bits

    return stream, injected


def flip_field_bits(writer, cluster, unit, frame, field_bits):
    """Invert address field bits before the track is written.

    Each item is (frame index of the unit's frame 0, field byte, bit). The
    frame is coded from the changed byte, so its runs stay legal.
    """
    first = (recording.CLUSTER_UNITS * cluster + unit) * recording.UNIT_FRAMES + frame
    for index, field_byte, bit in field_bits:
        units, offset = divmod(first + index, recording.UNIT_FRAMES)
        if offset != 0:
            raise ValueError("frame %d is not frame 0 of its address unit" % index)
        number, unit_in_cluster = divmod(units, recording.CLUSTER_UNITS)
        row = recording.UNIT_FRAMES * unit_in_cluster + field_byte // 3
        writer.cluster(number).bis[row][field_byte % 3] ^= 1 << bit


class Stimulus:
    """Entries {rc_data, rc_wobble} for one test, and what went into them."""

    def __init__(self, seed, cluster, unit, frame, frames, cut, faults,
                 first_adip_address, adip_unit, slips=(), spoils=(), amplitude=64, noise=2.0):
        writer = recording.TrackWriter(seed)
        flip_field_bits(writer, cluster, unit, frame, faults.field_bits)
        stream, records = writer.write(cluster, unit, frame, frames, dict(faults.unit_jumps))
        stream, self.injected = apply_faults(stream, records, faults)

        self.writer = writer
        self.nrz = stream[cut:]
        self.records = records
        for record in records:
            record.start -= cut
        self.entries = len(self.nrz) // 12

        disc_frame = (recording.CLUSTER_UNITS * cluster + unit) * recording.UNIT_FRAMES + frame
        start_bits = adip_unit * UNIT_BITS + (disc_frame % 2) * recording.FRAME_BITS + cut
        self.wobble = wobble.WobbleTrack(first_adip_address, start_bits, 12 * self.entries, slips, spoils)
        self.samples = self.wobble.samples(self.entries, amplitude, noise, seed)
        self.adip_words = self.wobble.complete_words(12 * self.entries)
        self.all_adip_words = self.wobble.complete_words(12 * self.entries, spoiled=True)
        self.spoiled_words = self.wobble.spoiled_words

    def levels(self):
        return recording.nrzi_levels(self.nrz, 0)

    def entry_values(self):
        levels = self.levels()
        values = []
        for entry in range(self.entries):
            word = 0
            for bit in levels[12 * entry:12 * entry + 12]:
                word = (word << 1) | bit
            values.append((word << 8) | (int(self.samples[entry]) & 0xFF))
        return values
