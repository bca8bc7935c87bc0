#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_latency_trial.py : latency with the store low, case latency_trial
# -----------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gen_cases import (Case, FIG_FULL_LATENCY, FIG_LATENCY, OP_FIG_BEGIN, OP_FIG_END, OP_WAIT_CYCLES,  # noqa: E402
                       OP_WAIT_SENT, SINK_HIGH, closing, opening)
from bru_model import Alpdu, fragmented, label_tag  # noqa: E402


def run_latency_trial(name="latency_trial", seed=9, open_starts=116, short_ends=16, period=4, tail=96,
                      table_rows=16, table_delay=20):
    """Case 9 of the labels run with open_starts starts left open. From about the 97th on, fewer than 32
    cells are free, and each start or full PPDU waits for the full PPDU before it. The last short_ends
    packets are then ended by one-word end PPDUs, each taken behind a held one-word full PPDU."""
    case = Case(name, seed)
    opening(case, 0, 30, 0)
    case.sink(SINK_HIGH)
    rng = case.rng
    case.load_random_labels(12)
    short = [label for kind, label in case.label_pool if kind == 1]
    absent = case.random_label(3)
    case.clear_rows([absent])

    def full(index, label, kind, words=2):
        low, high = (1, 6 - len(label)) if words == 1 else (max(1, 7 - len(label)), 14 - len(label))
        pdu = bytes(rng.randrange(256) for _ in range(rng.randint(low, high)))
        return case.full_frame(index % 64, Alpdu(pdu, label, kind, b""))

    # labelled starts, the last short_ends of them ended later by one word
    contexts = rng.sample(range(512), open_starts)
    starts, ends = [], []
    for number, index in enumerate(contexts):
        kind, label = rng.choice(case.label_pool)
        first = rng.randint(max(len(label) + 1, 5), 12)
        last = rng.randint(5, 6) if number >= open_starts - short_ends else rng.randint(7, 14)
        alpdu = Alpdu(bytes(rng.randrange(256) for _ in range(first + last - len(label) - 4)), label, kind, b"")
        start, end = fragmented(alpdu, index & 7, [first], True)
        starts.append((index >> 3, start))
        ends.append((index >> 3, end))

    # Full PPDUs back to back, nearly all misses. After the last start, the found
    # one in each group of 16 has two words, one word, or one word behind two
    # one-word misses, in turn.
    frames = []
    for index in range(open_starts * period + tail):
        place = index % 16
        shape = index // 16 % 3 if index >= open_starts * period else 0
        if index % period == 0 and index // period < open_starts:
            frames.append(starts[index // period])
        elif place == 10 and shape:
            frames.append(full(index, rng.choice(short), 1, 1))
        elif place == 10:
            kind, label = rng.choice(case.label_pool)
            frames.append(full(index, label, kind))
        else:
            frames.append(full(index, absent, 1, 1 if shape == 2 and place in (8, 9) else 2))
    assert case.model.free_cells >= 8

    # chained row writes and read-backs against the lookups
    case.cmd(OP_FIG_BEGIN, FIG_FULL_LATENCY)
    case.send(frames)
    case.cmd(OP_WAIT_CYCLES, table_delay)
    pool_tags = {label_tag(label) for _, label in case.label_pool}
    spare = [row for row in range(512) if row not in case.loaded][:table_rows]
    for step, row in enumerate(spare):
        value = rng.randrange(1 << 32)
        if value & 0xFFFFFF in pool_tags:
            value ^= 1
        case.apb_write(case.row_address(row), value, chain=True)
        case.apb_read(case.row_address(row), chain=step < len(spare) - 1)
    case.cmd(OP_WAIT_SENT)
    case.cmd(OP_FIG_END, FIG_FULL_LATENCY, 0)

    # one-word ends, each taken while the one-word miss before it is held
    if short_ends:
        case.cmd(OP_FIG_BEGIN, FIG_LATENCY)
        frames = []
        for index in range(open_starts - short_ends, open_starts):
            frames += [full(index, absent, 1, 1), full(index + 1, absent, 1, 1), ends[index]]
        assert all(len(data) <= 8 for _, data in frames)
        case.send(frames)
        case.settle(40)
        case.cmd(OP_FIG_END, FIG_LATENCY, 0)

    case.send(ends[:open_starts - short_ends])
    case.settle()
    closing(case)
    return case


def main():
    parser = argparse.ArgumentParser(description="Writes tests/cases/NAME.*.hex for the latency trial.")
    parser.add_argument("--name", default="latency_trial")
    parser.add_argument("--seed", type=int, default=9)
    parser.add_argument("--open-starts", type=int, default=116)
    parser.add_argument("--short-ends", type=int, default=16)
    parser.add_argument("--tail", type=int, default=96, help="PPDUs after the last start")
    parser.add_argument("--table-rows", type=int, default=16, help="rows written and read back")
    parser.add_argument("--table-delay", type=int, default=20, help="cycles before the first table access")
    options = parser.parse_args()
    case = run_latency_trial(options.name, options.seed, options.open_starts, options.short_ends, tail=options.tail,
                             table_rows=options.table_rows, table_delay=options.table_delay)
    beats, out = case.write()
    print("%-15s %6d beats in, %6d beats out, %4d packets" % (case.name, beats, out, len(case.descriptors)))


if __name__ == "__main__":
    main()
