#!/usr/bin/env python3
"""Write the testbench's stimulus, expected output and parameter files."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chip
import recording
import stimulus
import wobble

GENERATOR = "model/make_cases.py"
FRAME_ENTRIES = recording.FRAME_BITS // 12
LISTED_WORDS = 8
SPOILED_FLAG = 1 << 31
READOUT_FRAMES = 380
LEAD_FRAMES = 62


def mid_segment_bytes(count, offset):
    """Row bytes well inside LDC segments, away from BIS bytes and edges."""
    starts = [8, 47, 86, 125]
    return [starts[index % 4] + (offset + 5 * index) % 22 for index in range(count)]


def workload():
    frames = LEAD_FRAMES + 3 * recording.CLUSTER_ROWS + READOUT_FRAMES
    return dict(seed=11, cluster=0x03FF, unit=14, frame=0, frames=frames, cut=7,
                faults=stimulus.Faults(), first_adip_address=0x04A000, adip_unit=20)


def seek():
    frames = 11 * recording.UNIT_FRAMES + recording.CLUSTER_ROWS + READOUT_FRAMES
    first = 11 * recording.UNIT_FRAMES
    faults = stimulus.Faults(late_syncs=[(first + 100, 10)])
    return dict(seed=12, cluster=0xFFFFF, unit=5, frame=0, frames=frames, cut=0,
                faults=faults, first_adip_address=0x0B0000, adip_unit=47)


def erasure():
    frames = LEAD_FRAMES + 2 * recording.CLUSTER_ROWS + READOUT_FRAMES
    first = LEAD_FRAMES
    second = LEAD_FRAMES + recording.CLUSTER_ROWS
    rows = [(first, 17), (first, 211), (first, 400)]
    rows += [(second, row) for row in range(6, 330, 9)]
    rows += [(second, 420), (second, 495)]
    bytes_ = mid_segment_bytes(len(rows), 3)
    faults = stimulus.Faults(illegal_runs=[(start + row, byte) for (start, row), byte in zip(rows, bytes_)])
    return dict(seed=13, cluster=0x0620, unit=14, frame=0, frames=frames, cut=3,
                faults=faults, first_adip_address=0x0C1000, adip_unit=5)


def coast():
    frames = LEAD_FRAMES + 2 * recording.CLUSTER_ROWS + READOUT_FRAMES
    first = LEAD_FRAMES
    missed = [first + 40, first + 41, first + 100, first + 101, first + 102, first + 201]
    missed += [first + row for row in range(300, 306)] + [first + 310]
    faults = stimulus.Faults(missed_syncs=missed, dropped_rows=[first + 150], garbled_ids=[first + 250])
    return dict(seed=14, cluster=0x0730, unit=14, frame=0, frames=frames, cut=10,
                faults=faults, first_adip_address=0x0D2000, adip_unit=70)


def adip():
    slips = [wobble.Slip(113, True), wobble.Slip(216, False), wobble.Slip(259, True), wobble.Slip(300, False)]
    spoils = [wobble.Spoil(2, 1), wobble.Spoil(4, 0)]
    return dict(seed=15, cluster=0x0840, unit=5, frame=0, frames=750, cut=5,
                faults=stimulus.Faults(), first_adip_address=0x0E3000, adip_unit=60,
                slips=slips, spoils=spoils, amplitude=48, noise=4.0)


# The fault cases stream one cluster and a little more. Their run stops
# rc_clk after the last entry, so they need no frames for the read-out.
TAIL_FRAMES = 4


def sync_id():
    # Two bit errors turn FS3 of unit 12, frame 23 into FS0
    frames = LEAD_FRAMES + recording.CLUSTER_ROWS + 150
    row = LEAD_FRAMES + recording.UNIT_FRAMES * 12 + 23
    faults = stimulus.Faults(replaced_ids=[(row, 0)])
    return dict(seed=16, cluster=0x0950, unit=14, frame=0, frames=frames, cut=4,
                faults=faults, first_adip_address=0x0F1000, adip_unit=33)


def fields():
    # Bit 1 of field byte 1 of unit 2 inverted and coded with legal runs, and
    # six channel bits before the sync of unit 9, frame 0
    frames = LEAD_FRAMES + recording.CLUSTER_ROWS + TAIL_FRAMES
    faults = stimulus.Faults(field_bits=[(LEAD_FRAMES + recording.UNIT_FRAMES * 2, 1, 1)],
                             late_syncs=[(LEAD_FRAMES + recording.UNIT_FRAMES * 9, 6)])
    return dict(seed=17, cluster=0x0A60, unit=14, frame=0, frames=frames, cut=8,
                faults=faults, first_adip_address=0x102000, adip_unit=12)


def lock_id():
    # Filler without syncs up to frame 11 of unit 14, whose sync is the first
    # one seen. Two bit errors turn FS3 of frame 12, the sync that gives lock,
    # into FS0. After the number is trusted, four missed syncs from frame 18
    # lose lock, and the relock on frames 22 and 23 reads FS1 in place of FS3
    # at frame 23, again two bit errors, naming frame 9.
    frames = LEAD_FRAMES + recording.CLUSTER_ROWS + TAIL_FRAMES
    faults = stimulus.Faults(dropped_rows=range(11), replaced_ids=[(12, 0), (23, 1)],
                             missed_syncs=[18, 19, 20, 21])
    return dict(seed=20, cluster=0x0D90, unit=14, frame=0, frames=frames, cut=1,
                faults=faults, first_adip_address=0x136000, adip_unit=21)


def unit_jump():
    # In lock and on time, the track goes on from frame 30 of unit 2 with
    # frame 0 of unit 5, and from frame 30 of unit 8 with frame 0 of unit 7
    first = LEAD_FRAMES + 3 * recording.UNIT_FRAMES
    second = first + 4 * recording.UNIT_FRAMES
    frames = second + 3 + TAIL_FRAMES
    faults = stimulus.Faults(unit_jumps=[(first, 5), (second, 7)])
    return dict(seed=21, cluster=0x0EA0, unit=14, frame=0, frames=frames, cut=11,
                faults=faults, first_adip_address=0x148000, adip_unit=40)


# Rows that read out erased in the one cluster that a case stores, and rows
# that hold another row's bytes. In unit_jump the count stores rows 0 and 1
# of units 5 and 7 as rows 93, 94, 279 and 280, the field of unit 5 resumes
# storage at row 158, and that of unit 7 ends the cluster.
ERASED_ROWS = {
    "lock_id": set(),
    "unit_jump": set(range(95, 158)) | set(range(281, recording.CLUSTER_ROWS)),
}
MOVED_ROWS = {
    "unit_jump": {93: 155, 94: 156, 279: 217, 280: 218},
}


def flush():
    # A clean stream whose syncs start at bit 8 of an entry. With syncs at
    # bit 5, as in workload, none of the flushes we tried made eac4eab count
    # a flagged byte.
    frames = LEAD_FRAMES + recording.CLUSTER_ROWS + TAIL_FRAMES
    return dict(seed=19, cluster=0x0C80, unit=14, frame=0, frames=frames, cut=4,
                faults=stimulus.Faults(), first_adip_address=0x124000, adip_unit=7)


SCENARIOS = {
    "workload": workload,
    "seek": seek,
    "erasure": erasure,
    "coast": coast,
    "adip": adip,
    "sync_id": sync_id,
    "fields": fields,
    "lock_id": lock_id,
    "unit_jump": unit_jump,
}


def header(name, what):
    return "// %s %s, generated by %s\n" % (name, what, GENERATOR)


def pack_output(kind, first, last, erasure, data):
    return (kind << 11) | (first << 10) | (last << 9) | (erasure << 8) | data


def write_stimulus(path, name, case):
    with open(path, "w") as handle:
        handle.write(header(name, "stimulus {rc_data, rc_wobble}"))
        handle.write("".join("%05x\n" % value for value in case.entry_values()))


def write_expected(path, name, clusters):
    with open(path, "w") as handle:
        handle.write(header(name, "output bytes {kind, first, last, erasure, data}"))
        for cluster in clusters:
            handle.write("// cluster %07x half %d\n" % (cluster.number, cluster.half))
            handle.write("".join("%03x\n" % pack_output(*map(int, item)) for item in cluster.output()))


def parameters(case, model, clusters, settings, entries=None):
    entries = case.entries if entries is None else entries
    words = [word for word in case.adip_words if word[1] <= 12 * entries]
    first_sync = min(record.start for record in case.records if record.start >= 0)
    values = [
        ("stimulus entries", entries),
        ("output bytes", len(clusters) * chip.READ_CYCLES),
        ("clusters out", len(clusters)),
        ("clusters dropped", len(model.dropped)),
        ("FLYWHEEL.coast", model.coast),
        ("bytes with a run-length flag in decoded rows", model.illegal_runs),
        ("illegal runs injected", len(case.injected)),
        ("rows coasted", model.coasted),
        ("lock losses", model.losses),
        ("complete ADIP words", len(words)),
        ("first complete ADIP address", words[0][0] if words else 0),
        ("last complete ADIP address", words[-1][0] if words else 0),
        ("entry that ends the last complete ADIP word", words[-1][1] // 12 if words else 0),
        ("sync start bit in an entry, 0 is rc_data[11]", first_sync % 12),
        ("wobble amplitude", settings.get("amplitude", 64)),
        ("rows decoded", model.rows_seen),
    ]
    for index in range(4):
        if index < len(clusters):
            values.append(("cluster %d number" % index, clusters[index].number))
            values.append(("cluster %d entry that ends its fill" % index, clusters[index].end // 12))
        else:
            values.append(("cluster %d number" % index, 0))
            values.append(("cluster %d entry that ends its fill" % index, 0))
    listed = [word for word in case.all_adip_words if word[1] <= 12 * entries][:LISTED_WORDS]
    for index in range(LISTED_WORDS):
        if index < len(listed):
            address, end = listed[index]
            flag = SPOILED_FLAG if address in case.spoiled_words else 0
            values.append(("ADIP word %d address, bit 31 when spoiled" % index, address | flag))
            values.append(("ADIP word %d end entry" % index, end // 12))
        else:
            values.append(("ADIP word %d address, bit 31 when spoiled" % index, 0))
            values.append(("ADIP word %d end entry" % index, 0))
    return values


def write_parameters(path, name, values):
    with open(path, "w") as handle:
        handle.write(header(name, "parameters, one value a line"))
        for slot, (label, value) in enumerate(values):
            handle.write("// %d %s\n%08x\n" % (slot, label, value))


def check_round_trip(name, case, clusters, moved=None):
    """Every byte not flagged as erased must equal the byte written."""
    for cluster in clusters:
        written = case.writer.cluster(cluster.number).codeword_order(moved)
        for position, item in enumerate(cluster.output()):
            if not item[3] and item[4] != written[position]:
                raise SystemExit("%s: cluster %x byte %d decoded %02x, written %02x"
                                 % (name, cluster.number, position, item[4], written[position]))


def check_erased_rows(name, clusters, erased):
    """The one stored cluster must read out erased in exactly the given rows."""
    if len(clusters) != 1:
        raise SystemExit("%s: %d clusters read out, not one" % (name, len(clusters)))
    rows = set()
    for position, item in enumerate(clusters[0].output()[:recording.LDC_CODEWORDS * recording.LDC_LENGTH]):
        if item[3]:
            codeword, index = divmod(position, recording.LDC_LENGTH)
            rows.add(recording.ldc_position(codeword, index)[0])
    if rows != erased:
        raise SystemExit("%s: rows %s read out erased and should not, rows %s should and do not"
                         % (name, sorted(rows - erased), sorted(erased - rows)))


# Lines of the reset_rc run. The testbench starts its write of
# CONTROL.rc_soft_reset at the first line and checks that it takes effect by
# the second, and likewise for the release at the third and fourth. Both
# windows lie inside one row (rows 246 and 252 of cluster 0x400), so the cut
# row and the syncs of the relock do not depend on where in them the reset
# falls. The cut may come some entries after the reset took effect, once the
# read side sees it, and the stream resumes some entries after the release,
# once both sides have seen each other ready.
RESET_RC_WINDOW = (49607, 49707, 50558, 50658)
CUT_MARGIN = 20
RESUME_MARGIN = 40


def reset_rc_clusters(case, cut, resume):
    model = chip.Chip(coast=3).run(case.nrz, breaks=[(cut, resume - cut)])
    return model, model.output_clusters()[:1]


def build_reset_rc(directory):
    """Expected output of the workload stream with a read-channel reset in it."""
    name = "reset_rc"
    settings = workload()
    case = stimulus.Stimulus(**settings)
    first, last, release_first, release_last = RESET_RC_WINDOW
    corners = [(first, release_first), (last + CUT_MARGIN, release_first),
               (first, release_last + RESUME_MARGIN), (last + CUT_MARGIN, release_last + RESUME_MARGIN)]
    model, clusters = reset_rc_clusters(case, *corners[0])
    reference = [cluster.output() for cluster in clusters]
    for corner in corners[1:]:
        _, others = reset_rc_clusters(case, *corner)
        if [cluster.output() for cluster in others] != reference:
            raise SystemExit("%s: the output depends on where in %s the reset falls" % (name, corner))
    check_round_trip(name, case, clusters)

    write_expected(os.path.join(directory, name + "_expected.hex"), name, clusters)
    values = parameters(case, model, clusters, settings)
    values[0] = ("stimulus entries, from the workload case", case.entries)
    values += [("line at which the reset starts", first), ("last line at which it takes effect", last),
               ("first line at which it is released", release_first), ("last line at which it is released", release_last)]
    write_parameters(os.path.join(directory, name + "_parameters.hex"), name, values)
    return values


# The slow run streams the erasure case with the core at 25.25 ns, five
# thirds of the read-channel period, and stops the stream right after the
# lookahead entry of the second cluster's last row. The expected bytes are
# those of the erasure case, so only the parameters are written.
SLOW_CORE_PERIOD = 25.25
SLOW_ZEROS_BEFORE_BREAK = 4


def build_slow(directory):
    name = "slow"
    settings = erasure()
    case = stimulus.Stimulus(**settings)
    reference = [cluster.output() for cluster in chip.Chip(coast=3).run(case.nrz).output_clusters()]

    # The next sync starts where the last row's code ends, and less than its
    # 24-bit body may reach the decoder, or a third cluster could begin
    full = chip.Chip(coast=3, core_period=SLOW_CORE_PERIOD).run(case.nrz)
    end = full.output_clusters()[1].end
    entries = -(-(end + 12) // 12)
    if 12 * entries - end >= 24:
        raise SystemExit("%s: the stream would end after the next sync body" % name)

    model = chip.Chip(coast=3, core_period=SLOW_CORE_PERIOD).run(case.nrz[:12 * entries])
    clusters = model.output_clusters()
    if [cluster.output() for cluster in clusters] != reference or model.dropped:
        raise SystemExit("%s: the stopped stream does not give the erasure case's two clusters" % name)

    # The testbench ends the stream with a read-channel break that lets up to
    # SLOW_ZEROS_BEFORE_BREAK entries of zeros through, and zeros follow it
    for zeros in range(SLOW_ZEROS_BEFORE_BREAK + 1):
        ended = case.nrz[:12 * entries] + "0" * (12 * (zeros + 300))
        broken = chip.Chip(coast=3, core_period=SLOW_CORE_PERIOD).run(ended, breaks=[(entries + zeros, 0)])
        if ([cluster.output() for cluster in broken.output_clusters()] != reference or broken.dropped
                or broken.illegal_runs != model.illegal_runs):
            raise SystemExit("%s: a break after %d entries of zeros changes the output" % (name, zeros))
    check_round_trip(name, case, clusters)

    values = parameters(case, model, clusters, settings, entries)
    values[0] = ("stimulus entries, from the erasure case, up to the lookahead of cluster 1's last row", entries)
    values += [("not used by this case", 0)] * (44 - len(values))
    values += [("core period assumed, ps", round(1000 * SLOW_CORE_PERIOD))]
    values += [("last entry with code of cluster %d's last row" % index, (cluster.end - 1) // 12)
               for index, cluster in enumerate(clusters)]
    write_parameters(os.path.join(directory, name + "_parameters.hex"), name, values)
    return values


# Read-channel flushes in the flush case. Each one starts in row r of the
# stored cluster and is released in row r + 22, so it is held for 52 to 56
# us (3422 to 3682 entries) while STATUS is read, lock is taken again on the
# syncs of rows r + 23 and r + 24, and storage resumes after the next field.
# The testbench writes CONTROL at the line that the case gives and checks
# that the write has taken effect 100 lines later, as in reset_rc. Both
# windows lie well inside one row. Cuts 10 entries into these rows made the
# decoder of eac4eab, which let bits from after a gap into the row before
# it, count flagged bytes at either width and at both core clocks.
FLUSH_ROWS = (40, 160, 280)
FLUSH_HOLD_ROWS = 22
FLUSH_CUT_OFFSET = 10
FLUSH_RELEASE_OFFSET = 15
FLUSH_WRITE_LINES = 100


def flush_windows(case, number):
    syncs = {record.unit * recording.UNIT_FRAMES + record.frame: record.start // 12
             for record in case.records if record.cluster == number}
    windows = []
    for row in FLUSH_ROWS:
        first = syncs[row] + FLUSH_CUT_OFFSET
        release = syncs[row + FLUSH_HOLD_ROWS] + FLUSH_RELEASE_OFFSET
        windows.append((first, first + FLUSH_WRITE_LINES, release, release + FLUSH_WRITE_LINES))
    return windows


def flush_clusters(case, corner):
    breaks = [(cut, resume - cut) for cut, resume in corner]
    model = chip.Chip(coast=3).run(case.nrz, breaks=breaks)
    return model, model.output_clusters()


def build_flush(directory):
    """A clean cluster through long read-channel flushes."""
    name = "flush"
    settings = flush()
    case = stimulus.Stimulus(**settings)
    windows = flush_windows(case, settings["cluster"] + 1)

    # The flushes lie far apart, so each one is moved through the corners of
    # its cut and resumption with the others at their earliest, and then all
    # of them together to their latest
    ends = [[(first, release_first), (last + CUT_MARGIN, release_first),
             (first, release_last + RESUME_MARGIN), (last + CUT_MARGIN, release_last + RESUME_MARGIN)]
            for first, last, release_first, release_last in windows]
    earliest = [corners[0] for corners in ends]
    corners = [earliest[:index] + [end] + earliest[index + 1:] for index, own in enumerate(ends) for end in own[1:]]
    corners = [earliest] + corners + [[own[-1] for own in ends]]
    model, clusters = flush_clusters(case, corners[0])
    reference = [cluster.output() for cluster in clusters]
    for corner in corners[1:]:
        other, others = flush_clusters(case, corner)
        if [cluster.output() for cluster in others] != reference or other.illegal_runs != model.illegal_runs:
            raise SystemExit("%s: the output depends on where in %s the flushes fall" % (name, corner))
    if model.illegal_runs:
        raise SystemExit("%s: %d flagged bytes in a clean stream" % (name, model.illegal_runs))
    check_round_trip(name, case, clusters)

    write_stimulus(os.path.join(directory, name + "_stimulus.hex"), name, case)
    write_expected(os.path.join(directory, name + "_expected.hex"), name, clusters)
    values = parameters(case, model, clusters, settings)
    values += [("not used by this case", 0)] * (40 - len(values))
    for index, window in enumerate(windows):
        labels = ["line at which flush %d starts" % index, "last line at which it takes effect",
                  "first line at which it is released", "last line at which it is released"]
        values += list(zip(labels, window))
    write_parameters(os.path.join(directory, name + "_parameters.hex"), name, values)
    return values


def build(name, directory):
    settings = SCENARIOS[name]()
    case = stimulus.Stimulus(**settings)
    model = chip.Chip(coast=3).run(case.nrz)
    clusters = model.output_clusters()
    check_round_trip(name, case, clusters, MOVED_ROWS.get(name))
    if name in ERASED_ROWS:
        check_erased_rows(name, clusters, ERASED_ROWS[name])

    write_stimulus(os.path.join(directory, name + "_stimulus.hex"), name, case)
    write_expected(os.path.join(directory, name + "_expected.hex"), name, clusters)
    values = parameters(case, model, clusters, settings)
    write_parameters(os.path.join(directory, name + "_parameters.hex"), name, values)
    return values


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases in tests/cases.")
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("directory", nargs="?", default=default)
    parser.add_argument("--only", nargs="*", choices=sorted(SCENARIOS) + ["reset_rc", "slow", "flush"])
    arguments = parser.parse_args()

    os.makedirs(arguments.directory, exist_ok=True)
    for name in arguments.only or list(SCENARIOS) + ["reset_rc", "slow", "flush"]:
        if name == "reset_rc":
            values = build_reset_rc(arguments.directory)
        elif name == "slow":
            values = build_slow(arguments.directory)
        elif name == "flush":
            values = build_flush(arguments.directory)
        else:
            values = build(name, arguments.directory)
        summary = ", ".join("%s %d" % (label, value) for label, value in values[:10])
        print("%s: %s" % (name, summary))


if __name__ == "__main__":
    main()
