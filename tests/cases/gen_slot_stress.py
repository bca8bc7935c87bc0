#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_slot_stress.py : short-fragment stimulus for the slot occupancy check
# -----------------------------------------------------------------------------
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gen_cases import Case, OP_SEND, SINK_RANDOM, closing, opening  # noqa: E402
from bru_model import Alpdu, fragmented, label_rows  # noqa: E402


def short_packet(case, index, one_word):
    """A start and an end of one context; a 3-byte label lets the start fit one word."""
    rng = case.rng
    pool = [entry for entry in case.label_pool if entry[0] == 1] if one_word else case.label_pool
    kind, label = rng.choice(pool)
    first = len(label) + 1 if one_word else rng.randint(max(len(label) + 1, 5), 12)
    last = rng.randint(5, 14)
    pdu = bytes(rng.randrange(256) for _ in range(first + last - len(label) - 4))
    start, end = fragmented(Alpdu(pdu, label, kind, b""), index & 7, [first], True)
    return (index >> 3, start), (index >> 3, end)


def run_slot_stress():
    case = Case("slot_stress", 29)
    opening(case, 0, 4, 1)
    case.load_random_labels(8)
    case.sink(SINK_RANDOM, 60, 50)
    rng = case.rng
    rows = sorted(case.loaded)

    # Bursts of labelled starts, then their ends in another order. Bubbles and
    # table reads during the bursts hold the input now and then.
    for burst in range(120):
        contexts = rng.sample(range(512), rng.randint(3, 14))
        starts, ends = [], []
        for index in contexts:
            start, end = short_packet(case, index, rng.random() < 0.6)
            starts.append(start)
            ends.append(end)
        if rng.random() < 0.5:
            frames = [frame for pair in zip(starts, ends) for frame in pair]
        else:
            rng.shuffle(ends)
            frames = starts + ends
        for terminal, data in frames:
            case.frame(terminal, data)
        case.cmd(OP_SEND, case.fragments, 0, rng.choice([0, 0, 5, 20]))
        reads = rng.sample(rows, rng.randint(0, 3))
        for number, row in enumerate(reads):
            case.apb_read(case.row_address(row), chain=number < len(reads) - 1)
        if burst % 8 == 7:
            case.settle()

    case.settle()
    closing(case)
    return case


def main():
    case = run_slot_stress()
    beats, out = case.write()
    print("%-15s %6d beats in, %6d beats out, %4d packets" % (case.name, beats, out, len(case.descriptors)))


if __name__ == "__main__":
    main()
