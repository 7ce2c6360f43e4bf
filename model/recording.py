"""Recording frames, clusters and the channel-bit stream of a disc track."""

import random

import channel_code
import galois

FRAME_BITS = 1932
SYNC_BITS = 30
DATA_BITS = 1268
DATA_TRIPLES = 634
ROW_BYTES = 155
LDC_COLUMNS = 152
CLUSTER_ROWS = 496
UNIT_FRAMES = 31
CLUSTER_UNITS = 16
LDC_CODEWORDS = 304
LDC_LENGTH = 248
BIS_CODEWORDS = 24
BIS_LENGTH = 62

SYNC_BODY = "001010000000010000000010"
SYNC_IDS = ["000101", "001001", "001010", "010001", "010010", "010100", "100100"]
SYNC_SEQUENCE = [0, 1, 2, 1, 3, 1, 4, 1, 5, 1, 6,
                 2, 3, 2, 4, 2, 5, 2, 6, 3, 4,
                 3, 5, 3, 6, 4, 5, 4, 6, 5, 6]
DC_POSITIONS = [25 + 46 * block for block in range(28)]

PAIR_TO_FRAME = {(SYNC_SEQUENCE[frame - 1], SYNC_SEQUENCE[frame]): frame for frame in range(2, 31)}


def frame_from_ids(previous_id, current_id):
    """Frame number from two sync IDs, or None when they do not name one."""
    if current_id == 0:
        return 0
    if previous_id == 0 and current_id is not None:
        return 1
    return PAIR_TO_FRAME.get((previous_id, current_id))


def row_bit_position(row_bit):
    if row_bit < 25:
        return row_bit
    return row_bit + 1 + (row_bit - 25) // 45


def ldc_position(codeword, index):
    """(row, column) of byte index of LDC codeword."""
    row = 2 * index + codeword % 2
    column = (codeword // 2 + index) % LDC_COLUMNS
    return row, column


def bis_position(codeword, index):
    """(row, BIS byte) of byte index of BIS codeword."""
    return 8 * index + codeword // 3, codeword % 3


def column_to_row_byte(column):
    return column + column // 38


BIS_ROW_BYTES = [38, 77, 116]


def segment_of_row_byte(row_byte):
    return min(row_byte // 39, 3)


def address_field(unit_number):
    message = [(unit_number >> shift) & 0xFF for shift in (24, 16, 8, 0)] + [0]
    return message + galois.check_symbols(galois.BYTE_FIELD, message, 4)


class Cluster:
    """One cluster's LDC and BIS bytes, built from codewords of random bytes."""

    def __init__(self, number, seed):
        generator = random.Random(seed * 1000003 + number)
        self.number = number
        self.ldc = [[0] * LDC_COLUMNS for _ in range(CLUSTER_ROWS)]
        self.bis = [[0] * 3 for _ in range(CLUSTER_ROWS)]

        for codeword in range(LDC_CODEWORDS):
            for index in range(LDC_LENGTH):
                row, column = ldc_position(codeword, index)
                self.ldc[row][column] = generator.randrange(256)

        for codeword in range(BIS_CODEWORDS):
            for index in range(BIS_LENGTH):
                row, lane = bis_position(codeword, index)
                self.bis[row][lane] = generator.randrange(256)

        for unit in range(CLUSTER_UNITS):
            field = address_field(CLUSTER_UNITS * number + unit)
            for position, value in enumerate(field):
                self.bis[UNIT_FRAMES * unit + position // 3][position % 3] = value

    def row_bytes(self, row):
        data = []
        for column in range(LDC_COLUMNS):
            data.append(self.ldc[row][column])
            if column % 38 == 37 and column < 151:
                data.append(self.bis[row][column // 38])
        return data

    def codeword_order(self, moved=None):
        """Bytes in output order: LDC codewords, then BIS codewords.

        moved maps a row to the row whose bytes it holds instead.
        """
        moved = moved or {}
        stream = []
        for codeword in range(LDC_CODEWORDS):
            for index in range(LDC_LENGTH):
                row, column = ldc_position(codeword, index)
                stream.append(self.ldc[moved.get(row, row)][column])
        for codeword in range(BIS_CODEWORDS):
            for index in range(BIS_LENGTH):
                row, lane = bis_position(codeword, index)
                stream.append(self.bis[moved.get(row, row)][lane])
        return stream


def row_bits(row_bytes):
    return "".join(format(value, "08b") for value in row_bytes)


def frame_data(row_bytes, dc_bits):
    bits = row_bits(row_bytes)
    pieces = []
    start = 0
    for block, position in enumerate(DC_POSITIONS):
        length = position - start - block
        pieces.append(bits[start:start + length])
        pieces.append(dc_bits[block])
        start += length
    return "".join(pieces)


def nrzi_levels(channel, level):
    levels = []
    for bit in channel:
        if bit == "1":
            level ^= 1
        levels.append(level)
    return levels


def choose_dc_bits(row_bytes, previous_bit, level, running_sum):
    """DC-control bits that steer the running digital sum towards zero.

    Each block's own sum is estimated from one encoding with every
    DC-control bit at 0, because 17PP keeps parity and a 1 only flips the
    polarity of what follows.
    """
    trial, _ = channel_code.encode(frame_data(row_bytes, "0" * 28), previous_bit)
    levels = nrzi_levels(trial, level)
    edges = [0] + [3 * (position // 2) + 3 for position in DC_POSITIONS]
    sums = [sum(2 * value - 1 for value in levels[edges[block]:edges[block + 1]])
            for block in range(len(edges) - 1)]

    running_sum += sums[0]
    polarity = 1
    chosen = []
    for block in range(28):
        following = sums[block + 1] if block + 1 < len(sums) else 0
        keep = running_sum + polarity * following
        flip = running_sum - polarity * following
        if abs(flip) < abs(keep):
            chosen.append("1")
            polarity = -polarity
            running_sum = flip
        else:
            chosen.append("0")
            running_sum = keep
    return "".join(chosen)


class FrameRecord:
    """Where one frame sits in the NRZ stream and what it carries."""

    def __init__(self, start, cluster, unit, frame, terminated):
        self.start = start
        self.cluster = cluster
        self.unit = unit
        self.frame = frame
        self.terminated = terminated


class TrackWriter:
    """Writes consecutive frames of a track from a given address unit on."""

    def __init__(self, seed):
        self.seed = seed
        self.clusters = {}
        self.level = 0
        self.running_sum = 0

    def cluster(self, number):
        if number not in self.clusters:
            self.clusters[number] = Cluster(number, self.seed)
        return self.clusters[number]

    def write(self, cluster, unit, frame, count, jumps=None):
        """Return the NRZ stream and FrameRecords of count frames.

        jumps maps a frame index to a unit of the same cluster, whose frame 0
        the track goes on with at that index.
        """
        jumps = jumps or {}
        pieces = []
        records = []
        terminated = False
        position = 0

        for index in range(count):
            if index in jumps:
                unit = jumps[index]
                frame = 0
            row = UNIT_FRAMES * unit + frame
            row_bytes = self.cluster(cluster).row_bytes(row)
            sync = ("1" if terminated else "0") + SYNC_BODY[1:] + SYNC_IDS[SYNC_SEQUENCE[frame]]
            sync_levels = nrzi_levels(sync, self.level)
            sync_sum = sum(2 * value - 1 for value in sync_levels)
            dc_bits = choose_dc_bits(row_bytes, sync[-1], sync_levels[-1], self.running_sum + sync_sum)
            code, next_terminated = channel_code.encode(frame_data(row_bytes, dc_bits), sync[-1])

            frame_bits = sync + code
            levels = nrzi_levels(frame_bits, self.level)
            self.level = levels[-1]
            self.running_sum += sum(2 * value - 1 for value in levels)

            records.append(FrameRecord(position, cluster, unit, frame, terminated))
            pieces.append(frame_bits)
            position += FRAME_BITS
            terminated = next_terminated

            frame += 1
            if frame == UNIT_FRAMES:
                frame = 0
                unit += 1
                if unit == CLUSTER_UNITS:
                    unit = 0
                    cluster += 1

        return "".join(pieces), records
