#!/usr/bin/env python3
"""Write the testbench's cases (tests/cases/*.hex) from the reference model."""

import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wau_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

SUM, MIN, MAX = model.OP_SUM, model.OP_MIN, model.OP_MAX


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.rows = []
        self.frames = []
        self.ops = []

    def partition(self, values, frames, op, row_tlast=None, frame_tlast=None):
        """Append one partition; frames are (first, last) or (first, last, ignored bits)."""
        if row_tlast is None:
            row_tlast = len(values) - 1
        if frame_tlast is None:
            frame_tlast = [len(frames) - 1]
        for index, value in enumerate(values):
            self.rows.append((value & model.MASK64, index == row_tlast))
        for index, frame in enumerate(frames):
            self.frames.append((model.frame_word(*frame), index in frame_tlast))
        self.ops.append(op)

    def values(self, count):
        return [model.random_value(self.rng) for _ in range(count)]

    def random_frames(self, rows, count=None, range_errors=0.0, junk=False):
        frames = []
        for _ in range(rows if count is None else count):
            pick = self.rng.random()
            if pick < range_errors:
                frames.append(self.range_error(rows))
                continue
            if pick < 0.15:
                first, last = 0, rows - 1
            elif pick < 0.35:
                first = self.rng.randrange(rows)
                last = first
            elif pick < 0.7:
                first = self.rng.randrange(rows)
                last = min(rows - 1, first + self.rng.randrange(120))
            else:
                first = self.rng.randrange(rows)
                last = self.rng.randrange(first, rows)
            frames.append((first, last, self.rng.getrandbits(32) if junk else 0))
        return frames

    def range_error(self, rows):
        if rows < 4096 and self.rng.random() < 0.5:
            last = self.rng.randrange(rows, 4096)
            first = self.rng.randrange(0, last + 1)
        elif rows > 1:
            first = self.rng.randrange(1, rows)
            last = self.rng.randrange(0, first)
        else:
            first, last = 1, 0
        return (first, last, 0)


def sliding(rows, width):
    return [(max(0, i - width + 1), i) for i in range(rows)]


def single_group_frames(rng, rows, count, bank):
    """Frames whose only read is one level-0 group in `bank`."""
    groups = [g for g in range((rows + 3) // 4) if g % 4 == bank and 4 * g + 3 < rows]
    frames = []
    for _ in range(count):
        group = rng.choice(groups)
        first = 4 * group + rng.randrange(4)
        last = rng.randrange(first, 4 * group + 4)
        frames.append((first, last))
    return frames


# cases

def case_workload():
    case = Case("workload", 101)
    case.partition(case.values(4096), sliding(4096, 100), SUM)
    return case


def case_latency():
    case = Case("latency", 102)
    case.partition(case.values(32), single_group_frames(case.rng, 32, 32, 0), SUM)
    case.partition(case.values(32), single_group_frames(case.rng, 32, 32, 3), MIN)
    return case


def case_minmax():
    case = Case("minmax", 103)
    case.partition(case.values(700), case.random_frames(700), MIN)
    case.partition(case.values(500), case.random_frames(500), MAX)
    for index, rows in enumerate((1, 2, 3, 4, 5, 16, 17, 64, 65, 257)):
        case.partition(case.values(rows), case.random_frames(rows), MAX if index % 2 else MIN)
    return case


def case_random(seed):
    case = Case(f"random{seed}", seed)
    total = 0
    for _ in range(10):
        pick = case.rng.random()
        if pick < 0.3 or total > 5000:
            rows = case.rng.randint(1, 20)
        elif pick < 0.85:
            rows = case.rng.randint(21, 700)
        else:
            rows = case.rng.randint(701, 4096)
        total += rows
        op = case.rng.choice((SUM, MIN, MAX))
        case.partition(case.values(rows), case.random_frames(rows, range_errors=0.03, junk=True), op)
    return case


def case_backpressure():
    case = Case("backpressure", 104)
    for rows, op in ((100, SUM), (130, MAX), (4096, SUM), (1, MIN)):
        frames = [(max(0, i - case.rng.randrange(40)), i) for i in range(rows)]
        case.partition(case.values(rows), frames, op)

    # The output buffer's slot counter runs on across partitions, so 128 one-row partitions
    # put a TLAST result into every slot once.
    for _ in range(128):
        case.partition(case.values(1), [(0, 0)], MIN)

    # Held off by the bench until the buffer is full: the oldest slot then holds a one-row
    # partition's TLAST result while a frame of the 300-row partition waits for that slot.
    for _ in range(8):
        case.partition(case.values(1), [(0, 0)], MIN)
    case.partition(case.values(300), sliding(300, 50), SUM)

    # Then taken one result at a time with the buffer kept full. Since 128 is 2 modulo 3, a
    # waiting frame of a three-row partition and the result in its slot differ in TLAST two
    # times in three, and the waits walk through every slot.
    for _ in range(120):
        case.partition(case.values(3), case.random_frames(3), SUM)
    return case


def case_errors():
    case = Case("errors", 105)
    # range errors among valid frames
    frames = case.random_frames(50)
    for index in (3, 17, 30, 49):
        frames[index] = case.range_error(50)
    frames[10] = (0, 50)
    frames[11] = (7, 6)
    case.partition(case.values(50), frames, SUM)

    # TLAST early, then missing
    case.partition(case.values(40), case.random_frames(40), SUM, frame_tlast=[10, 39])
    case.partition(case.values(40), case.random_frames(40), SUM, frame_tlast=[])
    case.partition(case.values(30), case.random_frames(30), SUM)

    # TLAST late: it arrives on the next partition's first frame
    case.partition(case.values(20), case.random_frames(20), SUM, frame_tlast=[])
    case.partition(case.values(25), case.random_frames(25), SUM, frame_tlast=[0, 24])

    # the operation changes while a long partition builds
    case.partition(case.values(600), case.random_frames(600), SUM)
    frames = case.random_frames(100)
    frames[5] = (9, 2)
    case.partition(case.values(100), frames, MAX)
    frames = case.random_frames(50)
    frames[6] = (3, 60)
    case.partition(case.values(50), frames, MIN)
    return case


def case_overflow():
    case = Case("overflow", 106)
    case.partition(case.values(4096), sliding(4096, 16), SUM)

    # 4,100 rows and frames, TLAST only on the 4,100th
    frames = sliding(4096, 40) + [(row, row) for row in range(4096, 4100)]
    case.partition(case.values(4100), frames, MAX, row_tlast=4099)

    case.partition(case.values(100), case.random_frames(100), SUM)
    return case


def case_ordering():
    case = Case("ordering", 107)

    # every frame of a 17-row partition
    pairs = [(first, last) for first in range(17) for last in range(first, 17)]
    case.rng.shuffle(pairs)
    for index in range(9):
        case.partition(case.values(17), pairs[17 * index:17 * index + 17], (SUM, MIN, MAX)[index % 3])

    # nine reads in bank 1, then frames N-2 on bank 3 and N-1 on bank 0
    frames = [(k, k) for k in range(4096)]
    for k in range(0, 4096, 256):
        frames[k] = (1365, 3412)
    # a burst of them back to back fills bank 1's issue queue
    for k in range(1000, 1032):
        frames[k] = (1365, 3412)
    frames[4094] = (12, 15)
    frames[4095] = (1, 2)
    case.partition(case.values(4096), frames, SUM)
    case.partition(case.values(64), case.random_frames(64), SUM)

    # Sent without gaps, 271 rows end with the last level-1 word completing one cycle before a
    # level-3 word does, so the close of level 1 comes two cycles after that level's last issue.
    case.partition(case.values(271), case.random_frames(271), MAX)
    return case


def case_core_reset():
    case = Case("core_reset", 108)
    # restarts after a reset land on SUM partitions, which need no CTRL write first
    for index, (rows, op) in enumerate(((700, SUM), (700, SUM), (300, MAX), (200, SUM))):
        values = case.values(rows)
        frames = case.random_frames(rows)
        if index == 0:
            # a range error ahead of the reset in mid-query, which must clear it
            frames[60] = (650, 20)
        case.partition(values, frames, op)
    return case


def case_apb():
    case = Case("apb", 109)

    # overflow with TLAST in place on frame N-1: one row discarded, no frame discarded
    frames = [(k, k) for k in range(4096)]
    case.partition(case.values(4097), frames, SUM, row_tlast=4096)

    frames = case.random_frames(50)
    frames[33] = (40, 52)
    case.partition(case.values(50), frames, MAX, frame_tlast=[20, 49])

    case.partition(case.values(300), case.random_frames(300), SUM)
    return case


def case_apb_reset():
    case = Case("apb_reset", 110)
    case.partition(case.values(64), case.random_frames(64), SUM)
    case.partition(case.values(64), case.random_frames(64), MIN)
    return case


def case_reset_min():
    case = Case("reset_min", 111)
    for _ in range(8):
        rows = case.rng.randint(100, 400)
        case.partition(case.values(rows), case.random_frames(rows), SUM)
    case.partition(case.values(150), case.random_frames(150), MAX)
    return case


CASE_BUILDERS = [
    case_workload,
    case_latency,
    case_minmax,
    lambda: case_random(1),
    case_backpressure,
    case_errors,
    case_overflow,
    case_ordering,
    case_core_reset,
    case_apb,
    case_apb_reset,
    case_reset_min,
]


# files

SENTINEL_WIDE = 1 << 66
SENTINEL_FRAME = 1 << 34


def header(path, case, fields):
    name = os.path.basename(path)
    return [f"// {name}: generated by model/gen_cases.py from the reference model, seed {case.seed}; do not edit",
            f"// {fields}"]


def write_case(case, folder):
    parts = model.run_streams(case.rows, case.frames, case.ops)
    results = [result for part in parts for result in part.results]
    written = []

    path = os.path.join(folder, f"{case.name}_parts.hex")
    lines = header(path, case, "partitions, rows, frames, results; then per partition: "
                               "N, rows taken, frames taken, op, status bits [2:0], index")
    lines.append(f"{len(parts):08x} {len(case.rows):08x} {len(case.frames):08x} {len(results):08x}")
    for index, part in enumerate(parts):
        lines.append(f"// partition {index}: N {part.rows}, {model.OP_NAMES[part.op]}, "
                     f"rows {part.row_start}.., frames {part.frame_start}..")
        lines.append(f"{part.rows:08x} {part.rows_taken:08x} {part.frames_taken:08x} "
                     f"{part.op:08x} {part.status:08x} {index:08x}")
    written.append((path, lines))

    path = os.path.join(folder, f"{case.name}_rows.hex")
    lines = header(path, case, "s_row: {tlast, tdata[63:0]}, then an end marker")
    lines += [f"{(last << 64) | value:017x}" for value, last in case.rows]
    lines.append(f"{SENTINEL_WIDE:017x}")
    written.append((path, lines))

    path = os.path.join(folder, f"{case.name}_frames.hex")
    lines = header(path, case, "s_frame: {tlast, tdata[31:0]}, then an end marker")
    lines += [f"{(last << 32) | data:09x}" for data, last in case.frames]
    lines.append(f"{SENTINEL_FRAME:09x}")
    written.append((path, lines))

    path = os.path.join(folder, f"{case.name}_results.hex")
    lines = header(path, case, "m_result: {tlast, tdata[63:0]} in order, then an end marker")
    lines += [f"{(last << 64) | value:017x}" for value, last in results]
    lines.append(f"{SENTINEL_WIDE:017x}")
    written.append((path, lines))

    for path, lines in written:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return [path for path, _ in written], parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args()

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            differ = []
            for builder in CASE_BUILDERS:
                paths, _ = write_case(builder(), scratch)
                for path in paths:
                    committed = os.path.join(CASES, os.path.basename(path))
                    if not os.path.exists(committed) or not filecmp.cmp(path, committed, shallow=False):
                        differ.append(committed)
            for path in differ:
                print(f"differs from a fresh run: {os.path.relpath(path, ROOT)}")
            print(f"{'FAIL' if differ else 'PASS'}: {len(differ)} case files differ")
            return 1 if differ else 0

    os.makedirs(args.out, exist_ok=True)
    for builder in CASE_BUILDERS:
        case = builder()
        paths, parts = write_case(case, args.out)
        rows = sum(part.rows for part in parts)
        print(f"{case.name}: {len(parts)} partitions, {rows} rows in trees, "
              f"{len(case.frames)} frames, status bits {[part.status for part in parts]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
