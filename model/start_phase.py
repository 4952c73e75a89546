import argparse
import math
from fractions import Fraction

import btr_model as model
import channel

# NOMINAL SYMBOL CLOCK
# 12.4416 GBd against the 1.0625 GHz core clock: 124416/10625 symbols a core cycle.
SYMBOLS_PER_CYCLE = Fraction(124416, 10625)
REF_BITS = 24
F_REF = 46513 << 8 | 153
FRAME_LENGTHS = (132812, 132813)

STRONG = dict(amplitude=40.0)
WEAK = dict(amplitude=6.0)
ONU_PHASE = Fraction(3, 10)
LOCKED_LENGTH = 200
RETURN_LENGTH = 80
PAYLOAD_WORD = channel.PREAMBLE_WORDS


def true_phase(cycle, ppm=0):
    """Symbol phase of the ONU at sample 0 of the word of core cycle ``cycle``; loop-timed at ppm 0."""
    return (ONU_PHASE + cycle * SYMBOLS_PER_CYCLE * (1 + Fraction(ppm) / 1000000)) % 1


def ref_10(cycle, frame_start):
    """Release 1.0: 16 bits, restarting at 0 on every frame cycle 0."""
    return ((cycle - frame_start) * model.F_FRAC) % model.PHASE_ONE


def ref_11(cycle):
    """Release 1.1: 24 bits from the anchor at cycle 0, running on; its top 16 bits."""
    return ((cycle * F_REF) % (1 << REF_BITS)) >> 8


def reference_11(start_cycle, words):
    """The loop's reference of release 1.1, ``words`` words after the burst's first word."""
    return (((start_cycle * F_REF) % (1 << REF_BITS) + words * F_REF) % (1 << REF_BITS)) >> 8


def burst_words(cycle, length, options, seed, ppm=0):
    """The burst's words from the word before it to the word after it, and the channel burst."""
    stream, burst = channel.single_burst(words=length, phase=float(true_phase(cycle, ppm)), ppm=float(ppm), noise=2.0,
                                         seed=seed, before=1, after=1, **options)
    return stream, burst


def locked_burst(cycle, seed, ppm=0):
    """A strong burst: the end dict of the model."""
    words, _ = burst_words(cycle, LOCKED_LENGTH, STRONG, seed, ppm)
    _, end = model.process_burst(words, start_ref=0)
    if not end["locked"]:
        raise RuntimeError("the locked burst at cycle %d did not lock" % cycle)
    return end


def weak_return(cycle, theta0, seed, ppm=0):
    """Errors of a weak return started at ``theta0``: at its first word and at its first payload word."""
    words, _ = burst_words(cycle, RETURN_LENGTH, WEAK, seed, ppm)
    _, end = model.process_burst(words, start_phase=theta0, start_ref=0)
    if end["line"] >= model.LOCK_LINE_DEFAULT:
        raise RuntimeError("the weak return at cycle %d passed LOCK_LINE" % cycle)
    errors = []
    for word in (0, PAYLOAD_WORD):
        error = Fraction(end["theta"][word], model.PHASE_ONE) - true_phase(cycle + word, ppm)
        errors.append(float((error + Fraction(1, 2)) % 1 - Fraction(1, 2)))
    return errors


def frames_from(first_length, count):
    """Frame start cycles of ``count`` frames that alternate in length, the first ``first_length`` long."""
    starts = [0]
    length = first_length
    for _ in range(count):
        starts.append(starts[-1] + length)
        length = FRAME_LENGTHS[0] + FRAME_LENGTHS[1] - length
    return starts


# ROWS
def table_returns(seed):
    """A locked burst at frame cycle 1,000 and a weak return 1, 2 and 3 frames later, at the same frame
    cycle and, one frame later, half a frame further on."""
    rows = []
    position = 1000
    moved = 67000
    for first_length in FRAME_LENGTHS:
        starts = frames_from(first_length, 3)
        first = starts[0] + position
        end = locked_burst(first, seed)
        last = first + LOCKED_LENGTH - 1
        theta_last = end["theta"][-1]
        phase_10 = (theta_last - ref_10(last, starts[0])) % model.PHASE_ONE
        phase_11 = (theta_last - reference_11(first, LOCKED_LENGTH - 1)) % model.PHASE_ONE
        for later in (1, 2, 3):
            cycle = starts[later] + position
            ending = " + ".join("{:,}".format(starts[k + 1] - starts[k]) for k in range(later))
            theta_10 = (ref_10(cycle, starts[later]) + phase_10) % model.PHASE_ONE
            theta_11 = (ref_11(cycle) + phase_11) % model.PHASE_ONE
            rows.append(("table, %d later" % later, ending, weak_return(cycle, theta_10, seed + later),
                         weak_return(cycle, theta_11, seed + later)))
        cycle = starts[1] + moved
        theta_10 = (ref_10(cycle, starts[1]) + phase_10) % model.PHASE_ONE
        theta_11 = (ref_11(cycle) + phase_11) % model.PHASE_ONE
        rows.append(("table, 1 later at cycle {:,}".format(moved), "{:,}".format(first_length),
                     weak_return(cycle, theta_10, seed + 7), weak_return(cycle, theta_11, seed + 7)))
    rows += offset_returns(seed)
    return rows


def offset_returns(seed):
    """An ONU that is not loop-timed, 0.01 and 0.1 ppm fast, returning one frame later."""
    rows = []
    starts = frames_from(FRAME_LENGTHS[0], 1)
    first = starts[0] + 1000
    last = first + LOCKED_LENGTH - 1
    cycle = starts[1] + 1000
    for ppm in ("0.01", "0.1"):
        end = locked_burst(first, seed, ppm)
        theta_last = end["theta"][-1]
        phase_10 = (theta_last - ref_10(last, starts[0])) % model.PHASE_ONE
        phase_11 = (theta_last - reference_11(first, LOCKED_LENGTH - 1)) % model.PHASE_ONE
        theta_10 = (ref_10(cycle, starts[1]) + phase_10) % model.PHASE_ONE
        theta_11 = (ref_11(cycle) + phase_11) % model.PHASE_ONE
        rows.append(("table, 1 later, ONU %s ppm fast" % ppm, "{:,}".format(FRAME_LENGTHS[0]),
                     weak_return(cycle, theta_10, seed + 9, ppm), weak_return(cycle, theta_11, seed + 9, ppm)))
    return rows


def bound_rows(seed):
    """Per start error: the worst eye of the channel there, and the worst error left at the first payload word."""
    rows = []
    for eighths in range(5):
        offset = Fraction(eighths, 16)
        main = float(channel.nrz_pulse(float(offset), 0.65))
        others = sum(abs(float(channel.nrz_pulse(float(offset) + k, 0.65))) for k in range(-6, 7) if k)
        worst = 0.0
        for run in range(8):
            cycle = 1000 + 977 * run
            theta0 = int(round((true_phase(cycle) + offset) * model.PHASE_ONE)) % model.PHASE_ONE
            worst = max(worst, abs(weak_return(cycle, theta0, seed + run)[1]))
        rows.append((float(offset), main - others, worst))
    return rows


def hand_on(seed):
    """A-A across a frame start: the locked burst ends 3 cycles before it, the weak one follows ``guard`` later."""
    rows = []
    for first_length in FRAME_LENGTHS:
        starts = frames_from(first_length, 1)
        for guard in (4, 8, 11, 12):
            first = starts[1] - 3 - LOCKED_LENGTH + 1
            last = first + LOCKED_LENGTH - 1
            cycle = last + 1 + guard
            end = locked_burst(first, seed)
            if guard + 1 < model.DELAY_LINE - model.EST_LATENCY + model.END_LATENCY + model.FORWARD_GAP:
                # live values, taken TAKE_LEAD words ahead of the new burst's first word
                # The model's phases are against a reference that starts at 0 with the burst.
                taken = cycle - model.TAKE_LEAD - last
                words = LOCKED_LENGTH - 1 + taken
                theta_taken = end["live"][taken][1] + words * model.F_FRAC
                source = "live"
            else:
                words = LOCKED_LENGTH - 1
                theta_taken = end["theta"][-1]
                source = "forward"
            phase_10 = (theta_taken - ref_10(first, starts[0]) - words * model.F_FRAC) % model.PHASE_ONE
            phase_11 = (theta_taken - reference_11(first, words)) % model.PHASE_ONE
            theta_10 = (ref_10(cycle, starts[1]) + phase_10) % model.PHASE_ONE
            theta_11 = (ref_11(cycle) + phase_11) % model.PHASE_ONE
            rows.append(("A-A guard %d (%s)" % (guard, source), "{:,}".format(first_length),
                         weak_return(cycle, theta_10, seed + guard), weak_return(cycle, theta_11, seed + guard)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="start-phase error of weak returns in releases 1.0 and 1.1")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--bound", action="store_true", help="print the eye and pull-in table instead")
    arguments = parser.parse_args()
    if arguments.bound:
        rows = bound_rows(arguments.seed)
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for cells in [("Start error (symbol)", "Eye opening", "Eye loss (dB)", "Worst error at payload")] + [
                ("%.4f" % offset, "%.3f" % eye, "%.2f" % (20 * math.log10(rows[0][1] / eye)), "%.3f" % worst)
                for offset, eye, worst in rows]:
            print("   * - " + "\n     - ".join(cells))
        return
    rows = table_returns(arguments.seed) + hand_on(arguments.seed)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in [("Case", "Frames crossed (cycles)", "1.0 at start", "1.0 at payload", "1.1 at start",
                   "1.1 at payload")] + [(case, frames, "%+.3f" % old[0], "%+.3f" % old[1], "%+.3f" % new[0],
                                          "%+.3f" % new[1]) for case, frames, old, new in rows]:
        print("   * - " + "\n     - ".join(cells))


if __name__ == "__main__":
    main()
