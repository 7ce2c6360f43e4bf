#!/usr/bin/env python3
"""Stimulus and expected bytes for the decoder chain testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import channel_code, galois  # noqa: E402

BODY = "01010000000010000000010"
SYNC_IDS = ["000101", "001001", "001010", "010001", "010010", "010100", "100100"]
ID_SEQUENCE = [0, 1, 2, 1, 3, 1, 4, 1, 5, 1, 6, 2, 3, 2, 4, 2, 5, 2, 6, 3, 4,
               3, 5, 3, 6, 4, 5, 4, 6, 5, 6]
FRAME_BITS = 1932
DATA_BITS = 1268


def is_dc_bit(frame_bit):
    return frame_bit >= 25 and (frame_bit - 25) % 46 == 0


def row_bit_of(frame_bit):
    if frame_bit < 25:
        return frame_bit
    return frame_bit - 1 - (frame_bit - 26) // 46


def frame_data(row, rng):
    row_bits = "".join(format(value, "08b") for value in row)
    bits = []
    row_position = 0
    for frame_bit in range(DATA_BITS):
        if is_dc_bit(frame_bit):
            bits.append(rng.choice("01"))
        else:
            bits.append(row_bits[row_position])
            row_position += 1
    return "".join(bits)


def row_from_data(data):
    row_bits = "".join(bit for position, bit in enumerate(data) if not is_dc_bit(position))
    return [int(row_bits[8 * index:8 * index + 8], 2) for index in range(155)]


class Stream:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.bits = []
        self.frames = []

    def preamble(self, length):
        data = "".join(self.rng.choice("01") for _ in range(2 * length))
        code, _ = channel_code.encode(data, "0")
        self.bits.extend(code[:length])

    def add_frames(self, count, first_number, address=None):
        terminated = False
        for offset in range(count):
            number = (first_number + offset) % 31
            sync_id = SYNC_IDS[ID_SEQUENCE[number]]
            row = [self.rng.randrange(256) for _ in range(155)]
            if address is not None:
                # The address field: the unit number, a zero byte and the four check bytes
                unit = address + (first_number + offset) // 31
                message = [(unit >> (8 * (3 - position))) & 0xFF for position in range(4)] + [0]
                field_bytes = message + galois.check_symbols(galois.BYTE_FIELD, message, 4)
                for segment, index in enumerate((38, 77, 116)):
                    if number < 3:
                        row[index] = field_bytes[3 * number + segment]
            data = frame_data(row, self.rng)
            code, next_terminated = channel_code.encode(data, sync_id[-1])
            assert len(code) == 1902
            start = len(self.bits)
            self.bits.extend(("1" if terminated else "0") + BODY + sync_id + code)
            self.frames.append({"start": start, "number": number, "errors": [], "missed": False})
            terminated = next_terminated
        # End seven entries past the next sync, enough to flush the last row
        # but too early for a coasted row after it to give bytes.
        end = (len(self.bits) // 12 + 7) * 12
        self.bits.extend(("1" if terminated else "0") + BODY[:6])
        self.preamble(end - len(self.bits))

    def corrupt_sync(self, frame_index):
        frame = self.frames[frame_index]
        position = frame["start"] + 13
        self.bits[position] = "0"
        frame["missed"] = True

    def inject_error(self, frame_index, offset, pattern):
        frame = self.frames[frame_index]
        for index, bit in enumerate(pattern):
            self.bits[frame["start"] + offset + index] = bit
        frame["errors"].append(offset)

    def slip(self, frame_index, amount):
        # Repeat or drop the termination bit in front of a sync, so the frame
        # before it still decodes the same.
        start = self.frames[frame_index]["start"]
        if amount > 0:
            self.bits[start:start] = [self.bits[start]] * amount
        else:
            assert self.bits[start] == "0"
            del self.bits[start]
        for later in self.frames[frame_index:]:
            later["start"] += amount


def expected_rows(stream, coast):
    """Rows that the chain delivers, with the lock rules of the flywheel."""
    events = []
    bits = "".join(stream.bits)
    state = "search"
    missed = 0
    previous_seen = False
    for index, frame in enumerate(stream.frames):
        seen = not frame["missed"]
        deliver = False
        coasted = False
        if state == "search":
            if seen:
                state = "candidate"
        elif state == "candidate":
            if seen:
                state = "locked"
                deliver = True
                missed = 0
            else:
                state = "search"
        else:
            if seen:
                deliver = True
                missed = 0
            elif missed < coast:
                deliver = True
                coasted = True
                missed += 1
            else:
                events.append({"kind": 1})
                state = "search"
                missed = 0
        if deliver:
            events.extend(frame_events(bits, frame, index, coasted))
        previous_seen = seen
    del previous_seen
    return events


def frame_events(bits, frame, index, coasted):
    start = frame["start"]
    channel = bits[start:start + FRAME_BITS]
    context = channel[24:30]
    terminated = bits[start + FRAME_BITS] == "1"
    data = channel_code.decode(channel[30:], context, terminated)
    row = row_from_data(data)

    bad_bytes = set()
    for position in channel_code.run_violations(channel, 30, FRAME_BITS):
        triple = (position - 30) // 3
        for frame_bit in (2 * triple, 2 * triple + 1):
            if not is_dc_bit(frame_bit):
                bad_bytes.add(row_bit_of(frame_bit) // 8)

    events = []
    for byte_index, value in enumerate(row):
        last_bit = max(position for position in range(DATA_BITS)
                       if not is_dc_bit(position) and row_bit_of(position) // 8 == byte_index)
        last_channel = start + 30 + 3 * (last_bit // 2) + 2
        events.append({"kind": 0, "index": byte_index, "data": value,
                       "bad": byte_index in bad_bytes, "number": frame["number"],
                       "coasted": coasted, "channel": last_channel})
    return events


def write(stream, events, directory, gap_rate, rng):
    os.makedirs(directory, exist_ok=True)
    bits = stream.bits[:len(stream.bits) - len(stream.bits) % 12]
    levels = []
    level = 0
    for bit in bits:
        level ^= int(bit)
        levels.append(level)

    lines = []
    entry_line = []
    for entry in range(len(levels) // 12):
        while rng.random() < gap_rate:
            lines.append(0)
        value = 0
        for bit in levels[12 * entry:12 * entry + 12]:
            value = (value << 1) | bit
        entry_line.append(len(lines))
        lines.append((1 << 12) | value)

    with open(os.path.join(directory, "entries.hex"), "w") as handle:
        handle.write("".join(f"{line:04x}\n" for line in lines))

    # Entry of each sync's first bit, counted without gaps, for the lane bench's breaks
    with open(os.path.join(directory, "syncs.hex"), "w") as handle:
        handle.write("".join(f"{frame['start'] // 12:05x}\n" for frame in stream.frames))

    bad_count = 0
    with open(os.path.join(directory, "events.hex"), "w") as handle:
        for event in events:
            if event["kind"] == 1:
                word = 1 << 60
            else:
                word = (event["index"] << 48) | (event["data"] << 40) | (int(event["bad"]) << 36)
                word |= (event["number"] << 29) | (1 << 28) | (int(event["coasted"]) << 24)
                word |= entry_line[event["channel"] // 12]
                bad_count += int(event["bad"])
            handle.write(f"{word:016x}\n")
    return len(lines), len(events), bad_count, len(stream.frames)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cases = {}

    stream = Stream(1)
    stream.preamble(157)
    stream.add_frames(8, 27)
    cases["clean"] = (stream, 3, 0.0)

    stream = Stream(2)
    stream.preamble(64)
    stream.add_frames(10, 5)
    stream.inject_error(2, 400, "11")
    stream.inject_error(3, 900, "1000000001")
    stream.inject_error(4, 1200, "101010101010101")
    stream.inject_error(5, 31, "1")
    stream.inject_error(6, 1925, "1")
    stream.slip(7, 1)
    stream.slip(8, 2)
    terminated_free = [index for index in (9,) if stream.bits[stream.frames[index]["start"]] == "0"]
    for index in terminated_free:
        stream.slip(index, -1)
    cases["errors"] = (stream, 3, 0.3)

    # Slips across entry boundaries, with no coasting allowed
    stream = Stream(6)
    stream.preamble(120)
    stream.add_frames(10, 29)
    early = next(index for index in range(2, 10) if stream.bits[stream.frames[index]["start"]] == "0")
    stream.slip(early, -1)
    stream.slip(early + 2, 1)
    stream.slip(early + 4, 2)
    cases["slips"] = (stream, 0, 0.1)

    stream = Stream(5)
    stream.preamble(33)
    stream.add_frames(12, 20)
    flips = random.Random(5)
    for index in range(2, 12):
        for _ in range(6):
            offset = flips.choice([flips.randrange(30, 50), flips.randrange(1910, 1932),
                                   flips.randrange(30, 1932)])
            position = stream.frames[index]["start"] + offset
            stream.bits[position] = "1" if stream.bits[position] == "0" else "0"
    cases["flips"] = (stream, 3, 0.2)

    stream = Stream(3)
    stream.preamble(20)
    stream.add_frames(16, 0)
    stream.corrupt_sync(3)
    stream.corrupt_sync(4)
    for index in range(7, 11):
        stream.corrupt_sync(index)
    cases["coast"] = (stream, 3, 0.1)

    stream = Stream(4)
    stream.preamble(100)
    stream.add_frames(7, 12)
    stream.corrupt_sync(3)
    cases["coast_zero"] = (stream, 0, 0.0)

    rng = random.Random(9)
    for name, (stream, coast, gap_rate) in cases.items():
        events = expected_rows(stream, coast)
        directory = os.path.join(arguments.out, name)
        entries, event_total, bad, frames = write(stream, events, directory, gap_rate, rng)
        with open(os.path.join(directory, "plusargs"), "w") as handle:
            handle.write(f"+vectors={directory} +coast={coast} +entries={entries} +events={event_total} +bad={bad}"
                         f" +frames={frames}\n")
        print(name, entries, event_total, bad)


if __name__ == "__main__":
    main()
