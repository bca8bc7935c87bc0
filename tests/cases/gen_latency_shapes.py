#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_latency_shapes.py : two-word PPDUs behind held one-word PPDUs
# -----------------------------------------------------------------------------
import sys
from pathlib import Path

# The case is built with the case builder and model of revision 1.1, from the
# copy that 'make eco1-src' writes, and runs on that copy's testbench.
COPY = Path(__file__).resolve().parents[2] / "build/eco1/src"
sys.path.insert(0, str(COPY / "tests/cases"))
sys.path.insert(0, str(COPY / "model"))
import gen_cases as cases  # noqa: E402
from bru_model import Alpdu, fragmented  # noqa: E402


def run_latency_shapes(name="latency_shapes", seed=21, open_starts=116, ends_late=16, tail=96):
    """With the store low, found two-word full PPDUs behind two one-word misses, then two-word end PPDUs
    behind two one-word misses, each window with its limit raised so that it prints its worst latency."""
    case = cases.Case(name, seed)
    cases.opening(case, 0, 30, 0)
    case.sink(cases.SINK_HIGH)
    rng = case.rng
    case.load_random_labels(6)
    absent = case.random_label(3)
    case.clear_rows([absent])

    def full(index, label, kind, words=2):
        low, high = (1, 6 - len(label)) if words == 1 else (max(1, 7 - len(label)), 14 - len(label))
        pdu = bytes(rng.randrange(256) for _ in range(rng.randint(low, high)))
        return case.full_frame(index % 64, Alpdu(pdu, label, kind, b""))

    # labelled starts, whose ends all take two words
    contexts = rng.sample(range(512), open_starts)
    starts, ends = [], []
    for index in contexts:
        kind, label = rng.choice(case.label_pool)
        first = rng.randint(max(len(label) + 1, 5), 12)
        alpdu = Alpdu(bytes(rng.randrange(256) for _ in range(first + rng.randint(9, 14) - len(label) - 4)),
                      label, kind, b"")
        start, end = fragmented(alpdu, index & 7, [first], True)
        starts.append((index >> 3, start))
        ends.append((index >> 3, end))

    # full PPDUs, one in 16 found and of two words, first among the starts,
    # then behind two one-word misses
    count = 0
    for behind_short in (False, True):
        frames = []
        for _ in range(open_starts * 4 + tail if not behind_short else tail):
            place = count % 16
            if not behind_short and count % 4 == 0 and count // 4 < open_starts:
                frames.append(starts[count // 4])
            elif place == 10:
                kind, label = rng.choice(case.label_pool)
                frames.append(full(count, label, kind))
            else:
                frames.append(full(count, absent, 1, 1 if behind_short and place in (8, 9) else 2))
            count += 1
        case.cmd(cases.OP_FIG_BEGIN, cases.FIG_FULL_LATENCY, 60)
        case.send(frames)
        case.settle(40)
        case.cmd(cases.OP_FIG_END, cases.FIG_FULL_LATENCY, 0)

    # two-word ends, each behind two one-word misses
    case.cmd(cases.OP_FIG_BEGIN, cases.FIG_LATENCY, 60)
    frames = []
    for index in range(open_starts - ends_late, open_starts):
        frames += [full(index, absent, 1, 1), full(index + 1, absent, 1, 1), ends[index]]
    case.send(frames)
    case.settle(40)
    case.cmd(cases.OP_FIG_END, cases.FIG_LATENCY, 0)

    case.send(ends[:open_starts - ends_late])
    case.settle()
    cases.closing(case)
    return case


if __name__ == "__main__":
    beats, out = run_latency_shapes().write()
    print("latency_shapes  %6d beats in, %6d beats out" % (beats, out))
