#!/usr/bin/env python3
"""Self-checks of the format model: 17PP, sync IDs, check symbols, wobble, chip."""

import os
import random
import sys

import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel_code
import chip
import galois
import recording
import stimulus
import wobble


def check_frame_code(data, identifier):
    channel, terminated = channel_code.encode(data, identifier[-1])
    assert len(channel) == 3 * len(data) // 2
    assert channel_code.decode(channel, identifier, terminated) == data, (identifier, data)

    full = identifier + channel
    assert not channel_code.run_violations(full, 6, len(full)), (identifier, data)
    if "1" in channel:
        trailing = len(channel) - 1 - channel.rindex("1")
        assert trailing <= (7 if terminated else 5), (identifier, data)
        gap = full.index("1", 6) - identifier.rindex("1") - 1
        assert 1 <= gap <= 7, (identifier, data)


def random_frames(count):
    generator = random.Random(7)
    patterns = ["11", "01", "0111", "110111", "10", "00", "0000", "000010", "1101", "0011"]
    for index in range(count):
        if index % 4 == 0:
            pieces = []
            while sum(map(len, pieces)) < recording.DATA_BITS:
                pieces.append(generator.choice(patterns))
            yield "".join(pieces)[:recording.DATA_BITS]
        else:
            density = generator.choice([0.5, 0.5, 0.8, 0.2, 0.65, 0.35])
            yield "".join("1" if generator.random() < density else "0" for _ in range(recording.DATA_BITS))


def check_17pp(frames):
    generator = random.Random(3)
    for data in random_frames(frames):
        check_frame_code(data, generator.choice(recording.SYNC_IDS))
    for identifier in recording.SYNC_IDS:
        for value in range(1 << 16):
            data = format(value, "016b")
            check_frame_code(data, identifier)
            check_frame_code("0110" + data, identifier)
    print("17PP: %d random frames and every 16-bit frame round-trip within the run limits" % frames)


def check_sync_ids():
    ids = recording.SYNC_IDS
    assert min(sum(a != b for a, b in zip(left, right))
               for left in ids for right in ids if left != right) >= 2
    for frame in range(recording.UNIT_FRAMES):
        previous = recording.SYNC_SEQUENCE[frame - 1] if frame else 6
        assert recording.frame_from_ids(previous, recording.SYNC_SEQUENCE[frame]) == frame
    print("sync IDs: distance 2 or more, every frame named by its ID pair")


def check_fields():
    for unit_number in (0, 0x12345, 0xFFFFFFFF):
        field = recording.address_field(unit_number)
        assert galois.syndromes(galois.BYTE_FIELD, field, 4) == [0] * 4
    for address in (0, 0x0E3001, 0xFFFFFF):
        assert galois.syndromes(galois.NIBBLE_FIELD, wobble.word_nibbles(address), 6) == [0] * 6
    print("check symbols: address field and ADIP word syndromes are zero")


def classify_units(samples, start_bits, units):
    """Unit types from an ideal, phase-aware look at the samples."""
    bits = start_bits + 12 * numpy.arange(len(samples))
    index = bits // wobble.WOBBLE_BITS
    phase = 2 * numpy.pi * (bits % wobble.WOBBLE_BITS) / wobble.WOBBLE_BITS
    count = index.max() + 1
    fundamental = numpy.bincount(index, samples * numpy.cos(phase), count)
    harmonic = numpy.bincount(index, samples * numpy.sin(2 * phase), count)

    threshold = -0.5 * numpy.median(fundamental)
    marks = {12: "data1", 14: "data0", 16: "sync0", 18: "sync1", 20: "sync2", 22: "sync3"}
    kinds = []
    for unit in range(units):
        base = unit * wobble.UNIT_WOBBLES
        inverted = [offset - 1 for offset in range(wobble.UNIT_WOBBLES) if fundamental[base + offset] < threshold]
        second = [offset for offset in inverted if offset > 0]
        if second:
            kinds.append(marks[second[0]])
        elif harmonic[base + 18:base + 55].sum() < 37 * wobble.HARMONIC * threshold:
            kinds.append("reference")
        else:
            kinds.append("monotone")
    return kinds


def check_wobble():
    address = 0x0A0B0C
    unit_bits = wobble.UNIT_WOBBLES * wobble.WOBBLE_BITS
    bit_count = 2 * wobble.WORD_UNITS * unit_bits
    track = wobble.WobbleTrack(address, 0, bit_count)
    samples = track.samples(bit_count // 12, 64, 2.0, 1)
    kinds = classify_units(samples, 0, 2 * wobble.WORD_UNITS)
    assert kinds == wobble.word_units(address) + wobble.word_units(address + 1)
    assert [word for word, _ in track.complete_words(bit_count)] == [address, address + 1]

    slips = [wobble.Slip(20, True), wobble.Slip(120, False)]
    slipped = wobble.WobbleTrack(address, 0, bit_count, slips)
    ends = [end for _, end in slipped.word_ends[:2]]
    nominal = [end for _, end in track.word_ends[:2]]
    assert ends == [nominal[0] + wobble.WOBBLE_BITS, nominal[1]]
    first = 20 * wobble.UNIT_WOBBLES
    expected = [wobble.MONOTONE] + wobble.unit_wobbles(wobble.word_units(address)[20])[:3]
    assert slipped.shapes[first:first + 4] == expected
    print("wobble: both ADIP words read back from noisy samples, slips move later units")


def sawtooth_sum(samples, start_bits, first_wobble):
    """Saw-tooth sum of a unit over wobbles 18 to 54, as the assembler forms it.

    Each wobble's window starts a quarter wobble before the wobble, and its
    harmonic sum is divided by 8 before the unit sum is formed.
    """
    bits = start_bits + 12 * numpy.arange(len(samples))
    phase = 2 * numpy.pi * (bits % wobble.WOBBLE_BITS) / wobble.WOBBLE_BITS
    window = (bits + wobble.WOBBLE_BITS // 4) // wobble.WOBBLE_BITS
    products = samples * numpy.rint(127 * numpy.sin(2 * phase))
    total = 0
    for index in range(first_wobble + 18, first_wobble + 55):
        total += int(products[window == index].sum()) >> 3
    return total


def check_spoils():
    address = 0x0A0B0C
    bit_count = 4 * wobble.WORD_UNITS * wobble.UNIT_WOBBLES * wobble.WOBBLE_BITS
    spoils = [wobble.Spoil(1, 1), wobble.Spoil(3, 0)]
    track = wobble.WobbleTrack(address, 0, bit_count, (), spoils)
    samples = track.samples(bit_count // 12, 48, 4.0, 2)
    assert [word for word, _ in track.complete_words(bit_count)] == [address, address + 2]

    sums = [sawtooth_sum(samples, 0, first) for first in track.spoiled_units]
    assert all(abs(total) < 700 for total in sums), sums
    flat = numpy.array(track.shapes)[(12 * numpy.arange(len(samples))) // wobble.WOBBLE_BITS] == wobble.HMW_FLAT
    phase = 2 * numpy.pi * ((12 * numpy.arange(len(samples))) % wobble.WOBBLE_BITS) / wobble.WOBBLE_BITS
    wanted = numpy.where(numpy.sin(2 * phase) > 0, 0, 2)
    assert ((samples[flat] & 2) == wanted[flat]).all()

    normal = sawtooth_sum(samples, 0, 8 * wobble.UNIT_WOBBLES + wobble.UNIT_WOBBLES)
    assert abs(normal) > 4000, normal
    print("spoiled units: saw-tooth sums %s inside the unclear band, a normal unit %d" % (sums, normal))


def erased_rows(output):
    rows = set()
    for position, item in enumerate(output[:recording.LDC_CODEWORDS * recording.LDC_LENGTH]):
        if item[3]:
            codeword, index = divmod(position, recording.LDC_LENGTH)
            rows.add(recording.ldc_position(codeword, index)[0])
    return rows


def check_readout(model, case, number, erased, moved=None):
    clusters = model.output_clusters()
    assert [cluster.number for cluster in clusters] == [number]
    output = clusters[0].output()
    written = case.writer.cluster(number).codeword_order(moved)
    assert all(item[3] or item[4] == byte for item, byte in zip(output, written))
    assert erased_rows(output) == erased, sorted(erased_rows(output) ^ erased)


def check_chip():
    lead = 62
    case = stimulus.Stimulus(seed=5, cluster=0x10, unit=14, frame=0, frames=lead + recording.CLUSTER_ROWS + 20,
                             cut=9, faults=stimulus.Faults(), first_adip_address=0, adip_unit=0)
    clean = case.nrz
    check_readout(chip.Chip().run(clean), case, 0x11, set())

    # Four missed syncs from row 100 lose lock, the syncs of rows 104 and 105
    # relock, and the field of unit 4 (rows 124 to 126) resumes storage
    missed = clean
    for row in range(100, 104):
        missed = stimulus.set_bits(missed, case.records[lead + row].start + 13, "0")
    model = chip.Chip().run(missed)
    assert model.losses == 1 and model.coasted == 3
    check_readout(model, case, 0x11, set(range(100, 127)))

    # A read-side reset in row 200 drops 400 entries, the track resumes in
    # row 202 and relocks on rows 203 and 204, and unit 7 (rows 217 to 219)
    # resumes storage
    entry = (case.records[lead + 200].start + 900) // 12
    model = chip.Chip().run(clean, breaks=[(entry, 400)])
    assert model.losses == 1
    check_readout(model, case, 0x11, set(range(200, 220)))

    # Two bit errors turn FS3 of row 395 into FS0. In lock the row keeps its
    # predicted number, so nothing is renumbered.
    renamed = stimulus.set_bits(clean, case.records[lead + 395].start + 24, recording.SYNC_IDS[0])
    check_readout(chip.Chip().run(renamed), case, 0x11, set())

    # A relock whose second sync has a corrupted ID locks without a frame
    # number. Rows are skipped until an accepted sync's ID pair names one.
    garbled = missed
    start = case.records[lead + 105].start + 24
    garbled = stimulus.set_bits(garbled, start, stimulus.garbled_id(garbled[start:start + 6]))
    events = chip.flywheel(garbled, 3)
    lost = next(index for index, event in enumerate(events) if isinstance(event, chip.Lost))
    assert [event.frame for event in events[lost + 1:lost + 4]] == [None, None, 107 % 31]
    check_readout(chip.Chip().run(garbled), case, 0x11, set(range(100, 127)))

    # The relock of rows 104 and 105 reads FS0 in place of FS3 at row 105
    # (frame 12), so the number is set to 0. Row 106's pair agrees by chance,
    # row 107's sets 14, and rows 108 and 109 confirm it.
    relocked = stimulus.set_bits(missed, case.records[lead + 105].start + 24, recording.SYNC_IDS[0])
    events = chip.flywheel(relocked, 3)
    lost = next(index for index, event in enumerate(events) if isinstance(event, chip.Lost))
    assert [event.frame for event in events[lost + 1:lost + 7]] == [0, 1, 14, 15, 16, 17]
    check_readout(chip.Chip().run(relocked), case, 0x11, set(range(100, 127)))

    # In lock the track goes on from the end of unit 2 with unit 5. The count
    # stores unit 5's rows 0 and 1 as rows 93 and 94, the field of unit 5
    # leaves row 95 unstored and resumes storage at row 158.
    faults = stimulus.Faults(unit_jumps=[(lead + 3 * recording.UNIT_FRAMES, 5)])
    jumped = stimulus.Stimulus(seed=5, cluster=0x10, unit=14, frame=0, frames=lead + recording.CLUSTER_ROWS + 20,
                               cut=9, faults=faults, first_adip_address=0, adip_unit=0)
    check_readout(chip.Chip().run(jumped.nrz), jumped, 0x11, set(range(95, 158)), {93: 155, 94: 156})

    # Back from the end of unit 8 to unit 7: rows 279 and 280 hold unit 7's
    # rows 0 and 1, and the field, whose next row 220 lies behind row 280,
    # ends the cluster with row 281 unstored.
    faults = stimulus.Faults(unit_jumps=[(lead + 9 * recording.UNIT_FRAMES, 7)])
    jumped = stimulus.Stimulus(seed=5, cluster=0x10, unit=14, frame=0, frames=lead + 9 * recording.UNIT_FRAMES + 10,
                               cut=9, faults=faults, first_adip_address=0, adip_unit=0)
    check_readout(chip.Chip().run(jumped.nrz), jumped, 0x11, set(range(281, recording.CLUSTER_ROWS)),
                  {279: 217, 280: 218})

    # Bit 1 of field byte 1 of unit 4, coded with legal runs. The field fails
    # its check bytes and is ignored, and the changed byte is stored.
    faults = stimulus.Faults(field_bits=[(lead + 4 * recording.UNIT_FRAMES, 1, 1)])
    flipped = stimulus.Stimulus(seed=5, cluster=0x10, unit=14, frame=0, frames=lead + recording.CLUSTER_ROWS + 20,
                                cut=9, faults=faults, first_adip_address=0, adip_unit=0)
    check_readout(chip.Chip().run(flipped.nrz), flipped, 0x11, set())

    # Six bits before the sync of unit 9, frame 0. Rows 279 to 281 are
    # coasted at the old alignment and their field fails its check bytes,
    # lock is lost and taken again, and the field of unit 10 resumes storage.
    faults = stimulus.Faults(late_syncs=[(lead + 9 * recording.UNIT_FRAMES, 6)])
    slipped = stimulus.Stimulus(seed=5, cluster=0x10, unit=14, frame=0, frames=lead + recording.CLUSTER_ROWS + 20,
                                cut=9, faults=faults, first_adip_address=0, adip_unit=0)
    model = chip.Chip().run(slipped.nrz)
    assert model.losses == 1 and model.coasted == 3
    check_readout(model, slipped, 0x11, set(range(279, 313)))

    # A run closing in triple 16 flags bytes 3 and 4, which share that triple
    start = case.records[lead].start + recording.SYNC_BITS + 3 * 16
    position = next(start + offset for offset in range(3) if clean[start + offset - 1:start + offset + 2] == "100")
    damaged = stimulus.set_bits(clean, position, "1")
    row = chip.Row(case.records[lead].start, 0, False)
    chip.decode_row(damaged, row)
    flagged = [index for index, bad in enumerate(row.bad) if bad]
    assert flagged == [3, 4], flagged
    assert chip.Chip().run(damaged).illegal_runs == 2
    print("chip model: clean, relocked and reset clusters read out as written, IDs confirmed and fields checked"
          " in lock, runs flag bytes")


def main():
    frames = int(sys.argv[1]) if len(sys.argv) > 1 else 3000
    check_sync_ids()
    check_fields()
    check_wobble()
    check_spoils()
    check_chip()
    check_17pp(frames)


if __name__ == "__main__":
    main()
