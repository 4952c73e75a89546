import fractions
import random

import pytest

import btr_model as model
import channel


def recovered(syms):
    """Hard decisions of a burst's soft symbols, in order."""
    out = []
    for count, data in syms:
        out += [1 if s >= 0 else -1 for s in model.unpack_soft(data, count)]
    return out


def run_burst(words=120, phase=0.3, ppm=0.0, drift=0.0, sample_bits=model.SAMPLE_BITS, **options):
    stream, burst = channel.single_burst(words=words, phase=phase, ppm=ppm, drift=drift, **options)
    syms, end = model.process_burst(stream[burst.start - 1:burst.start + words + 1], sample_bits)
    return burst, syms, end


def symbol_errors(burst, syms):
    """Decision errors against the sent symbols from the first after the burst start.

    A phase within a hair of a whole symbol may put the first symbol into the word before, so
    the sequence is also compared one symbol early and late.
    """
    hard = recovered(syms)
    return min(sum(1 for got, sent in zip(hard, burst.sent(first, len(hard))) if got != sent)
               for first in (0, 1, 2))


def phase_error(estimate, truth):
    return (estimate / model.PHASE_ONE - truth + 0.5) % 1.0 - 0.5


# ESTIMATOR AND LOCK

@pytest.mark.parametrize("phase", [0.0, 0.01, 0.125, 0.25, 0.375, 0.5, 0.625, 0.75, 0.875, 0.99, 0.9999])
def test_lock_from_any_preamble_phase(phase):
    burst, syms, end = run_burst(phase=phase, seed=int(phase * 1000) + 3)
    assert abs(phase_error(end["est_phase"], phase)) < 0.02
    assert end["locked"]
    assert symbol_errors(burst, syms) == 0


@pytest.mark.parametrize("ppm, drift", [(100, 1), (-100, -1), (100, -1), (-100, 1)])
def test_tracking_at_100_ppm_with_drift(ppm, drift):
    burst, syms, end = run_burst(words=3000, phase=0.6, ppm=ppm, drift=drift, seed=11)
    assert end["locked"]
    assert symbol_errors(burst, syms) == 0
    final_ppm = ppm + drift * 3.0
    assert abs(end["freq"] - final_ppm * 1e-6 * 11.7097 * model.PHASE_ONE) < 12


@pytest.mark.parametrize("sample_bits", [7, 8, 9, 10])
def test_every_sample_precision_locks(sample_bits):
    burst, syms, end = run_burst(words=400, phase=0.8, ppm=-100, drift=1, sample_bits=sample_bits, seed=5)
    assert end["locked"]
    assert symbol_errors(burst, syms) == 0


def test_silent_burst_fails_the_lock_test():
    for seed in range(5):
        burst, syms, end = run_burst(words=64, silent=True, noise=6.0, seed=seed)
        assert end["line"] < model.LOCK_LINE_DEFAULT
        assert not end["locked"]


def test_weak_burst_starts_from_the_table_phase():
    stream, burst = channel.single_burst(words=64, phase=0.3, silent=True, seed=2)
    syms, end = model.process_burst(stream[1:67], start_phase=1000, start_ref=500)
    assert end["theta0"] == 1500


def test_slipping_loop_fails_the_error_test():
    burst, syms, end = run_burst(words=300, phase=0.3, ppm=3000, seed=8)
    assert end["line"] >= model.LOCK_LINE_DEFAULT
    assert not end["locked"]


# THROUGHPUT AND LANES

def test_throughput():
    burst, syms, end = run_burst(words=4000, phase=0.2, seed=4)
    counts = [count for count, data in syms]
    assert set(counts) == {11, 12}
    assert sum(counts[1:-1]) / (len(counts) - 2) == pytest.approx(11.7097, abs=0.0005)


def test_lanes_are_one_symbol_apart_across_words():
    rng = random.Random(9)
    for trial in range(2000):
        theta = rng.randrange(model.PHASE_ONE) if trial else 0
        increment = model.F_FRAC + rng.randrange(-600, 600)
        total = theta + increment
        count = 11 + (total >> 16)
        here = [(2 * k + offset) + mu / (1 << model.SAMPLE_BITS) for k, (offset, mu) in enumerate(model.lane_positions(theta))]
        there = [(2 * k + offset) + mu / (1 << model.SAMPLE_BITS) for k, (offset, mu) in enumerate(model.lane_positions(total % model.PHASE_ONE))]
        period = 24 / (11 + increment / model.PHASE_ONE)
        assert 0 <= here[0] < here[count - 1] < 24.05
        assert abs(24 + there[0] - here[count - 1] - period) < 0.03


def test_delta_runs_from_one_lsb_to_one_symbol():
    assert model.lane_positions(0)[0][0] == 2
    assert model.lane_positions(model.PHASE_ONE - 1)[0] == (0, 0)


# PORT AND GEARBOX

def test_ref_accumulates_f_frac():
    assert model.ref(0) == 0
    assert model.ref(1) == model.F_FRAC
    assert model.ref(3) == (3 * model.F_FRAC) % model.PHASE_ONE


def test_running_ref_adds_f_ref_to_two_to_the_minus_24():
    assert model.running_ref(0) == (0, 0)
    assert model.running_ref(1) == (model.F_REF, model.F_REF_FRACTION)
    assert model.running_ref(2) == ((2 * model.F_REF + 1) % model.PHASE_ONE, 2 * model.F_REF_FRACTION - 256)
    exact = fractions.Fraction(124416, 10625) - 11
    assert abs(model.REF_STEP / model.REF_ONE - exact) < 2 ** -24
    for cycles in (132812, 265625, 398438, 1 << 20):
        integer, fraction = model.running_ref(cycles)
        assert (integer << 8 | fraction) == (cycles * model.REF_STEP) % model.REF_ONE


LOOP_TIMED = fractions.Fraction(124416, 10625)


@pytest.mark.parametrize("frames", [[132812], [132813], [132813, 132813], [132812, 132813, 132813]])
def test_running_reference_keeps_a_table_phase_across_frames(frames):
    phase = 0.37
    distance = sum(frames)
    later = float((fractions.Fraction(phase) + distance * LOOP_TIMED) % 1)
    locked = channel.Burst(100, 160, phase, seed=3)
    weak = channel.Burst(100, 120, later, amplitude=6.0, seed=4)
    first_frame = channel.stream(300, [locked], seed=5)
    last_frame = channel.stream(300, [weak], seed=6)

    table, carry = {}, {}
    first, = model.run_port([(7, 100, 160)], first_frame, table=table, since_anchor=0, carry=carry)
    again, = model.run_port([(7, 100, 120)], last_frame, table=table, since_anchor=distance, carry=carry)
    assert first["end"]["locked"]
    assert again["end"]["line"] < model.LOCK_LINE_DEFAULT
    assert abs(phase_error(again["end"]["theta0"], later)) < 0.03

    # release 1.0 restarts the reference at each frame, which loses the frames' share of a symbol
    table = {}
    model.run_port([(7, 100, 160)], first_frame, table=table)
    restarted, = model.run_port([(7, 100, 120)], last_frame, table=table)
    assert abs(phase_error(restarted["end"]["theta0"], later)) > 0.1


@pytest.mark.parametrize("guard, live", [(4, True), (8, True), (11, True), (12, False)])
def test_a_a_across_a_frame_start_hands_on_the_running_phase(guard, live):
    phase = 0.81
    frame_start = 100 + 160 + guard - 5
    later = float((fractions.Fraction(phase) + (frame_start + 5 - 100) * LOOP_TIMED) % 1)
    running = channel.Burst(100, 160, phase, seed=7)
    weak = channel.Burst(5, 100, later, amplitude=6.0, seed=8)

    carry = {}
    first, = model.run_port([(9, 100, 160)], channel.stream(300, [running], seed=9), since_anchor=1000,
                            carry=carry)
    again, = model.run_port([(9, 5, 100)], channel.stream(200, [weak], seed=10), since_anchor=1000 + frame_start,
                            carry=carry)
    assert first["end"]["locked"]
    handed = first["end"]["live"][guard - 1] if live else (first["end"]["freq"], first["end"]["phase"])
    assert again["start_values"][:2] == handed
    assert again["start_values"][2] == model.running_ref(1000 + frame_start + 5)[0]
    assert abs(phase_error(again["end"]["theta0"], later)) < 0.03


def test_port_table_uses_newest_locked_values():
    plan = [(7, 100, 200, 0.3), (9, 304, 64, 0.0), (7, 600, 120, 0.7)]
    bursts = [channel.Burst(start, length, phase, ppm=80, silent=(onu == 9), seed=start)
              for onu, start, length, phase in plan]
    adc = channel.stream(800, bursts)
    table = {}
    results = model.run_port([(onu, start, length) for onu, start, length, phase in plan], adc, table=table)
    first, silent, again = results
    assert first["end"]["locked"]
    assert not silent["end"]["locked"]
    assert silent["start_values"][:2] == (0, 0)
    assert again["start_values"][:2] == (first["end"]["freq"], first["end"]["phase"])
    assert 9 not in table
    assert table[7] == (again["end"]["freq"], again["end"]["phase"])
    assert first["report"] >> 22 == 7 and first["report"] >> 20 & 1 == 1


@pytest.mark.parametrize("guard, live", [(4, True), (8, True), (11, True), (12, False)])
def test_a_a_below_the_forwarding_guard_starts_from_live_values(guard, live):
    plan = [(100, 160, 0.3, False), (260 + guard, 100, 0.6, True)]
    bursts = [channel.Burst(start, length, phase, ppm=80, amplitude=6.0 if weak else 40.0, seed=start)
              for start, length, phase, weak in plan]
    adc = channel.stream(600, bursts)
    first, again = model.run_port([(7, start, length) for start, length, phase, weak in plan], adc)
    assert first["end"]["locked"]
    word = plan[1][0] - model.TAKE_LEAD - (plan[0][0] + plan[0][1] - 1)
    expected = first["end"]["live"][word] if live else (first["end"]["freq"], first["end"]["phase"])
    assert again["start_values"][:2] == expected
    assert first["end"]["live"][0] == (first["end"]["freq"], first["end"]["phase"])


def test_a_running_burst_below_lock_line_hands_nothing_on():
    plan = [(100, 160, 0.3, 40.0), (264, 100, 0.6, 6.0), (368, 100, 0.1, 6.0)]
    bursts = [channel.Burst(start, length, phase, ppm=80, amplitude=amplitude, seed=start)
              for start, length, phase, amplitude in plan]
    adc = channel.stream(600, bursts)
    first, weak, again = model.run_port([(7, start, length) for start, length, phase, amplitude in plan], adc)
    assert weak["end"]["line"] < model.LOCK_LINE_DEFAULT
    assert again["start_values"][:2] == (first["end"]["freq"], first["end"]["phase"])


def test_gearbox_packs_lane_zero_first():
    syms = [(12, sum((k + 1) << (5 * k) for k in range(12))), (11, 0x1F)]
    words = model.gearbox(syms)
    bits = "".join(format(data, "064b")[::-1] for data, first, last in words)
    assert [(first, last) for data, first, last in words] == [(True, False), (False, True)]
    assert bits[:5] == "10000"
    assert bits[5:10] == "01000"
    assert bits[55:60] == "00110"
    assert bits[60:65] == "11111"
    assert set(bits[65:]) == {"0"}
