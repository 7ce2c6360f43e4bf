#!/usr/bin/env python3
"""Mark streams for the lane bench of the decoder, row splitter and cluster write."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(__file__))

from make_vectors import Stream  # noqa: E402


def write_marks(stream, directory, lost_frames, coasted_frames):
    """Marks as the flywheel gives them in lock: a start at every sync, a lost
    mark in place of a start where lock goes, and no mark in the frame after
    it, while two syncs find lock again."""
    os.makedirs(directory, exist_ok=True)
    entries = len(stream.bits) // 12
    flags = {}
    for index, frame in enumerate(stream.frames):
        if index - 1 in lost_frames:
            continue
        entry, alignment = divmod(frame["start"], 12)
        if entry >= entries:
            continue
        kind = 1 << 17 if index in lost_frames else 1 << 16
        coasted = index in coasted_frames or frame["missed"]
        flags[entry] = kind | alignment << 12 | int(coasted) << 18 | frame["number"] << 19 | 1 << 24
    with open(os.path.join(directory, "marks.hex"), "w") as handle:
        for entry in range(entries):
            word = int("".join(stream.bits[12 * entry:12 * entry + 12]), 2) | flags.get(entry, 0)
            handle.write(f"{word:07x}\n")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # A whole cluster with its address fields: the last unit of cluster 40,
    # all of cluster 41 and the start of cluster 42, with illegal runs,
    # coasted rows and one loss of lock in unit 5 of cluster 41.
    stream = Stream(7)
    stream.preamble(90)
    stream.add_frames(31 + 496 + 4, 0, address=40 * 16 + 15)
    for index in (40, 41, 200, 330, 495, 526):
        stream.inject_error(index, 37 + 8 * (index % 97), "11")
    cases = {"cluster": (stream, {31 + 5 * 31 + 10}, {100, 101, 402})}

    # Many bit errors and slips, without address fields
    stream = Stream(8)
    stream.preamble(50)
    stream.add_frames(24, 3)
    flips = random.Random(8)
    for index in range(1, 24):
        for _ in range(10):
            position = stream.frames[index]["start"] + flips.randrange(30, 1932)
            stream.bits[position] = "1" if stream.bits[position] == "0" else "0"
    stream.slip(6, 1)
    stream.slip(13, 2)
    cases["errors"] = (stream, {18}, {9})

    for name, (stream, lost, coasted) in cases.items():
        directory = os.path.join(arguments.out, name)
        entries = write_marks(stream, directory, lost, coasted)
        with open(os.path.join(directory, "plusargs"), "w") as handle:
            handle.write(f"+vectors={directory} +marks={entries}" + (" +clusters" if name == "cluster" else "") + "\n")
        print(name, entries)


if __name__ == "__main__":
    main()
