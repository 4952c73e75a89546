import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import btr_model as model  # noqa: E402
import channel  # noqa: E402

LEAD_WORDS = 40
TAIL_WORDS = 60


def burst_plan(case, rng):
    """(length, guard after, burst options) of each burst in a case."""
    plan = []
    if case == "guard":
        for index in range(10):
            length = int(rng.choice([32, 33, 40, 57, 96]))
            plan.append((length, 4, {"phase": float(rng.random()), "ppm": float(rng.uniform(-100, 100)),
                                     "drift": float(rng.choice([-1, 1])), "amplitude": float(rng.uniform(20, 60))}))
    elif case == "phases":
        for index in range(16):
            plan.append((48, int(rng.integers(4, 20)), {"phase": (index + 0.5) / 16, "amplitude": 40.0}))
    elif case == "drift":
        for ppm, drift in ((100, 1), (-100, -1), (100, -1), (-100, 1)):
            plan.append((700, 4, {"phase": float(rng.random()), "ppm": ppm, "drift": drift, "amplitude": 36.0}))
    elif case == "weak":
        plan.append((64, 4, {"phase": 0.3, "silent": True}))
        plan.append((64, 4, {"phase": 0.6, "amplitude": 4.0}))
        plan.append((64, 4, {"phase": 0.8, "amplitude": 63.0, "bandwidth": 0.9}))
        plan.append((64, 4, {"phase": 0.1, "silent": True}))
        plan.append((80, 4, {"phase": 0.45, "ppm": 900.0, "amplitude": 50.0}))
    elif case == "gains":
        for index in range(8):
            plan.append((64, 4, {"phase": float(rng.random()), "ppm": float(rng.uniform(-300, 300)),
                                 "amplitude": float(rng.uniform(10, 63))}))
    else:
        raise ValueError(case)
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("out")
    parser.add_argument("--sample-bits", type=int, default=model.SAMPLE_BITS)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    config = {"kp": model.KP_DEFAULT, "ki": model.KI_DEFAULT,
              "lock_line": model.LOCK_LINE_DEFAULT, "lock_err": model.LOCK_ERR_DEFAULT}
    if args.case == "gains":
        config = {"kp": 15, "ki": 15, "lock_line": 1000, "lock_err": 3}

    # BURST PLACEMENT
    plan = burst_plan(args.case, rng)
    bursts = []
    start = LEAD_WORDS
    for index, (length, guard, options) in enumerate(plan):
        bursts.append(channel.Burst(start, length, seed=args.seed * 100 + index, **options))
        start += length + guard
    total = start + TAIL_WORDS
    words = channel.stream(total, bursts, noise=2.0, seed=args.seed)

    # MODEL
    # Every odd burst that follows the previous one closely enough is flagged live. It then starts
    # from the previous burst's live values if that burst's line reached LOCK_LINE.
    starts = []
    estimates = []
    syms = []
    ends = []
    previous = None
    for index, burst in enumerate(bursts):
        freq = int(rng.integers(-700, 700)) if args.case != "gains" else int(rng.integers(-32768, 32768))
        phase = int(rng.integers(0, 1 << 16))
        reference = int(rng.integers(0, 1 << 16))
        live = 0
        shown = (freq, phase)
        if previous is not None and index % 2 == 1:
            word = burst.start - model.TAKE_LEAD - (previous[0].start + previous[0].words - 1)
            if word <= model.LOOP_DELAY:
                live = 1
                if previous[1]["line"] >= config["lock_line"]:
                    freq, phase = previous[1]["live"][word]
        window = words[burst.start - 1:burst.start + burst.words + 1]
        sym_words, end = model.process_burst(window, args.sample_bits, freq, phase, reference, **config)
        previous = (burst, end)
        starts.append((live, shown[0] & 0xFFFF, shown[1], reference))
        estimates.append((end["est_phase"], end["est_line"]))
        for index, (count, data) in enumerate(sym_words):
            syms.append((index == 0, index == burst.words - 1, count, data))
        ends.append((end["freq"] & 0xFFFF, end["phase"], int(end["locked"]), end["line"], end["err"]))

    # FILES
    os.makedirs(args.out, exist_ok=True)
    flags = [0] * total
    for burst in bursts:
        for n in range(burst.start, burst.start + burst.words):
            flags[n] = 1
        flags[burst.start] |= 2
        flags[burst.start + burst.words - 1] |= 4
    with open(os.path.join(args.out, "stim.hex"), "w") as out:
        for word, flag in zip(words, flags):
            out.write("%x\n" % (flag << 168 | word))
    with open(os.path.join(args.out, "starts.hex"), "w") as out:
        for live, freq, phase, reference in starts:
            out.write("%013x\n" % (live << 48 | freq << 32 | phase << 16 | reference))
    with open(os.path.join(args.out, "est.hex"), "w") as out:
        for phase, line in estimates:
            out.write("%08x\n" % (phase << 16 | line))
    with open(os.path.join(args.out, "sym.hex"), "w") as out:
        for first, last, count, data in syms:
            out.write("%x\n" % (int(first) << 65 | int(last) << 64 | count << 60 | data))
    with open(os.path.join(args.out, "ends.hex"), "w") as out:
        for freq, phase, locked, line, err in ends:
            out.write("%x\n" % (freq << 43 | phase << 27 | locked << 26 | line << 10 | err))
    with open(os.path.join(args.out, "config.hex"), "w") as out:
        out.write("%x\n%x\n%x\n%x\n%x\n%x\n%x\n" % (config["kp"], config["ki"], config["lock_line"],
                                                 config["lock_err"], total, len(bursts), len(syms)))
    locked = sum(e[2] for e in ends)
    print("case %s: %d words, %d bursts, %d locked, S=%d" % (args.case, total, len(bursts), locked, args.sample_bits))


if __name__ == "__main__":
    main()
