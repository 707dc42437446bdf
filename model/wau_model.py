#!/usr/bin/env python3
"""Reference model of the window aggregate unit, as seen at its ports and in its tree words."""

import argparse
import random
import sys

MASK64 = (1 << 64) - 1

OP_SUM = 0
OP_MIN = 1
OP_MAX = 2
OP_NAMES = {OP_SUM: "SUM", OP_MIN: "MIN", OP_MAX: "MAX"}

IDENTITY = {
    OP_SUM: 0,
    OP_MIN: 0x7FFF_FFFF_FFFF_FFFF,
    OP_MAX: 0x8000_0000_0000_0000,
}

ROWS_MAX = 4096
LEVELS = 6
LEVEL_BASE = (0, 256, 320, 336, 340, 341)
BANKS = 4

# APB map
ADDR_CTRL = 0x000
ADDR_STATUS = 0x004
ADDR_ROWS = 0x008
ADDR_ROUND_TRIP = 0x00C
ADDR_ID = 0x010
ID_VALUE = 0x5741_5503

STATUS_OVERFLOW = 1 << 0
STATUS_RANGE = 1 << 1
STATUS_TLAST = 1 << 2


def signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


def combine(op, a, b):
    if op == OP_SUM:
        return (a + b) & MASK64
    if op == OP_MIN:
        return a if signed64(a) < signed64(b) else b
    if op == OP_MAX:
        return b if signed64(a) < signed64(b) else a
    raise ValueError(f"op {op} is never stored")


def reduce(op, values):
    result = IDENTITY[op]
    for value in values:
        result = combine(op, result, value)
    return result


def direct(values, op, first, last):
    return reduce(op, values[first:last + 1])


# tree

def group_counts(rows):
    counts = [(rows + 3) // 4]
    for _ in range(1, LEVELS):
        counts.append((counts[-1] + 3) // 4)
    return counts


def place(level, group):
    """Bank and word address of group `group` of level `level`."""
    return group % BANKS, LEVEL_BASE[level] + group // BANKS


def pack(lanes):
    word = 0
    for j, lane in enumerate(lanes):
        word |= (lane & MASK64) << (64 * j)
    return word


def unpack(word):
    return [(word >> (64 * j)) & MASK64 for j in range(4)]


def build_tree(values, op):
    """Words written by a build, as {(bank, address): 256-bit word}, and each level's group aggregates."""
    rows = len(values)
    if not 1 <= rows <= ROWS_MAX:
        raise ValueError(f"partition of {rows} rows")
    identity = IDENTITY[op]
    counts = group_counts(rows)
    words = {}
    children = [v & MASK64 for v in values]
    aggregates = []
    for level in range(LEVELS):
        level_aggregates = []
        for group in range(counts[level]):
            lanes = children[4 * group:4 * group + 4]
            lanes += [identity] * (4 - len(lanes))
            words[place(level, group)] = pack(lanes)
            level_aggregates.append(reduce(op, lanes))
        aggregates.append(level_aggregates)
        children = level_aggregates
    return words, aggregates


def decompose(first, last):
    """Reads of a valid frame: (level, group, bank, address, mask) in issue order.

    A boundary group that the frame covers whole is not read at its own level but taken as one
    lane of its parent, except at the root level, which has no parent.
    """
    reads = []
    a, b = first, last
    for level in range(LEVELS):
        if a > b:
            break
        ga, gb = a >> 2, b >> 2
        whole_left = (a & 3) == 0
        whole_right = (b & 3) == 3
        if ga == gb:
            if whole_left and whole_right and level < LEVELS - 1:
                a, b = ga, gb
                continue
            reads.append((level, ga, lane_mask(a & 3, b & 3)))
            break
        if not whole_left:
            reads.append((level, ga, lane_mask(a & 3, 3)))
        if not whole_right:
            reads.append((level, gb, lane_mask(0, b & 3)))
        a = ga if whole_left else ga + 1
        b = gb if whole_right else gb - 1
    return [(level, group) + place(level, group) + (mask,) for level, group, mask in reads]


def lane_mask(low, high):
    return sum(1 << j for j in range(low, high + 1))


def bank_load(reads):
    load = [0] * BANKS
    for read in reads:
        load[read[2]] += 1
    return load


def read_word(words, op, bank, address, mask):
    lanes = unpack(words[(bank, address)])
    return reduce(op, [lane for j, lane in enumerate(lanes) if mask >> j & 1])


def query(words, op, first, last):
    result = IDENTITY[op]
    for _, _, bank, address, mask in decompose(first, last):
        result = combine(op, result, read_word(words, op, bank, address, mask))
    return result


# frames

def frame_word(first, last, junk=0):
    """s_frame_tdata: first in [11:0], last in [27:16]; `junk` fills the ignored bits."""
    return (first & 0xFFF) | ((last & 0xFFF) << 16) | (junk & 0xF000_F000)


def frame_fields(data):
    return data & 0xFFF, (data >> 16) & 0xFFF


# streams

class Partition:
    def __init__(self):
        self.rows = 0
        self.op = OP_SUM
        self.overflow = False
        self.range_error = False
        self.tlast_error = False
        self.row_start = 0
        self.rows_taken = 0
        self.frame_start = 0
        self.frames_taken = 0
        self.results = []
        self.words = {}

    @property
    def status(self):
        return ((STATUS_OVERFLOW if self.overflow else 0)
                | (STATUS_RANGE if self.range_error else 0)
                | (STATUS_TLAST if self.tlast_error else 0))


def run_streams(rows, frames, ops):
    """Cut the row and frame streams into partitions as the unit does.

    rows: list of (value, tlast); frames: list of (tdata, tlast); ops: the operation that each
    partition latches. Returns the partitions with their results as (value, tlast).
    """
    partitions = []
    row_index = 0
    frame_index = 0
    for op in ops:
        part = Partition()
        part.op = op
        part.row_start = row_index
        part.frame_start = frame_index

        # rows up to TLAST, or closed at the last row that fits
        values = []
        while True:
            value, last = rows[row_index]
            row_index += 1
            values.append(value & MASK64)
            if last:
                break
            if len(values) == ROWS_MAX:
                part.overflow = True
                break
        if part.overflow:
            while not rows[row_index][1]:
                row_index += 1
            row_index += 1
        part.rows = len(values)
        part.rows_taken = row_index - part.row_start
        part.words, _ = build_tree(values, op)

        # exactly N frames, then the overflow discard
        n = part.rows
        for k in range(n):
            data, last = frames[frame_index]
            frame_index += 1
            first, final = frame_fields(data)
            if first > final or final >= n:
                part.range_error = True
                result = IDENTITY[op]
            else:
                result = query(part.words, op, first, final)
            if last != (k == n - 1):
                part.tlast_error = True
            part.results.append((result, k == n - 1))
        if part.overflow and not frames[frame_index - 1][1]:
            while not frames[frame_index][1]:
                frame_index += 1
            frame_index += 1
        part.frames_taken = frame_index - part.frame_start
        part.values = values
        partitions.append(part)
    if row_index != len(rows) or frame_index != len(frames):
        raise ValueError(f"streams not used up: rows {row_index}/{len(rows)}, frames {frame_index}/{len(frames)}")
    return partitions


class Registers:
    """APB register view of the core, updated at partition boundaries."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = OP_SUM
        self.status = 0
        self.rows = 0
        self.round_trip = 0

    def write(self, address, data):
        """Returns pslverr."""
        if address == ADDR_CTRL:
            if data & 3 == 3:
                return True
            self.ctrl = data & 3
            return False
        if address == ADDR_STATUS:
            self.status &= ~(data & 7)
            # a clear of either query bit clears both
            if data & (STATUS_RANGE | STATUS_TLAST):
                self.status &= ~(STATUS_RANGE | STATUS_TLAST)
            return False
        if address == ADDR_ROUND_TRIP:
            self.round_trip = 0
            return False
        if address in (ADDR_ROWS, ADDR_ID):
            return False
        return True

    def read(self, address, query_active=False, build_active=False):
        """Returns (data, pslverr)."""
        if address == ADDR_CTRL:
            return self.ctrl, False
        if address == ADDR_STATUS:
            return self.status | (query_active << 8) | (build_active << 9), False
        if address == ADDR_ROWS:
            return self.rows, False
        if address == ADDR_ROUND_TRIP:
            return self.round_trip, False
        if address == ADDR_ID:
            return ID_VALUE, False
        return 0, True

    def partition_done(self, part):
        self.status |= part.status
        self.rows = part.rows


# self-test

def self_test(seed, rounds):
    rng = random.Random(seed)
    failures = 0
    checked = 0

    # tree reads against direct reduction
    for _ in range(rounds):
        op = rng.choice((OP_SUM, OP_MIN, OP_MAX))
        rows = rng.choice((1, 2, 3, 4, 5, 15, 16, 17, 63, 64, 65, 1023, 1024, 1025, 4095, 4096,
                           rng.randint(1, ROWS_MAX)))
        values = [random_value(rng) for _ in range(rows)]
        words, aggregates = build_tree(values, op)
        if aggregates[LEVELS - 1][0] != reduce(op, values):
            print(f"FAIL root: rows {rows} op {OP_NAMES[op]}")
            failures += 1
        for _ in range(200):
            first = rng.randrange(rows)
            last = rng.randrange(first, rows)
            reads = decompose(first, last)
            if len(reads) > 11:
                print(f"FAIL {len(reads)} reads for {first}..{last}")
                failures += 1
            got = query(words, op, first, last)
            want = direct(values, op, first, last)
            checked += 1
            if got != want:
                print(f"FAIL rows {rows} op {OP_NAMES[op]} frame {first}..{last}: tree {got:016x} direct {want:016x}")
                failures += 1

    # the heaviest single-bank frame named in the specification
    load = bank_load(decompose(1365, 3412))
    if load[1] != 9:
        print(f"FAIL frame 1365..3412 loads bank 1 with {load[1]} reads")
        failures += 1

    print(f"self-test: {checked} frames, {failures} failures")
    return failures == 0


def random_value(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice((0, 1, MASK64, 0x7FFF_FFFF_FFFF_FFFF, 0x8000_0000_0000_0000))
    if pick < 0.4:
        return rng.randint(-1000, 1000) & MASK64
    return rng.getrandbits(64)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="tree reads against direct reduction")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=40)
    parser.add_argument("--reads", nargs=3, type=int, metavar=("ROWS", "FIRST", "LAST"),
                        help="print the reads of one frame")
    args = parser.parse_args()

    if args.reads:
        rows, first, last = args.reads
        if first > last or last >= rows:
            print("range error: identity, no reads")
            return 0
        for level, group, bank, address, mask in decompose(first, last):
            print(f"level {level} group {group:4d} bank {bank} address {address:3d} mask {mask:04b}")
        print("reads per bank", bank_load(decompose(first, last)))
        return 0

    if args.self_test:
        return 0 if self_test(args.seed, args.rounds) else 1

    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
