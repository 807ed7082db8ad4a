import cmath
import copy
import itertools
import math
import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import mcc_model as model

FS = 32768
EXTREMES = (-32768, 32767)


def lagrange(h, x):
    h0, h1, h2, h3 = h
    return (-h0 * x * (x - 1) * (x - 2) / 6 + h1 * (x + 1) * (x - 1) * (x - 2) / 2
            - h2 * (x + 1) * x * (x - 2) / 2 + h3 * (x + 1) * x * (x - 1) / 6)


def config(step=0x800000, gain=0x4000, freq=0, loop=False, kp=0, ki=0, window=0x40, time=1000):
    writes = [(model.TIME, time), (model.WINDOW, window)]
    for c in range(model.N_CARRIERS):
        base = 0x100 + 0x10 * c
        writes += [(base, freq), (base + 4, step), (base + 8, gain & 0xFFFF),
                   (base + 12, kp | ki << 8 | int(loop) << 16)]
    writes.append((model.ENABLE, 0x3F))
    return model.config_from_writes(writes)


def packet(timestamp, count, carrier=0, value=1000):
    return model.Packet(carrier, timestamp, [(value, -value)] * count)


# INTERPOLATOR

def test_farrow_follows_lagrange():
    rng = random.Random(11)
    worst = 0.0
    for n in range(20000):
        if n % 4:
            h = [rng.randint(-32768, 32767) for _ in range(4)]
        else:
            h = [rng.choice(EXTREMES) for _ in range(4)]
        mu = rng.randrange(1 << 24)
        error = abs(model.farrow(*h, mu) - lagrange(h, (mu >> 8) / 65536))
        worst = max(worst, error)
    assert worst <= 2.0


def test_farrow_hits_samples_at_zero_phase():
    rng = random.Random(12)
    for _ in range(1000):
        h = [rng.randint(-32768, 32767) for _ in range(4)]
        assert model.farrow(*h, 0) == h[1]


def test_horner_sums_stay_within_claims():
    peaks = dict.fromkeys(("c3", "c2", "c1", "s2", "s1", "y"), 0)
    for h0, h1, h2, h3 in itertools.product(EXTREMES, repeat=4):
        d = (h3 - h0) + 3 * (h1 - h2)
        c3 = (d * 10923 + (1 << 15)) >> 16
        c2 = ((h0 + h2) >> 1) - h1
        c1 = (h2 - h1) - c2 - c3
        peaks["c3"] = max(peaks["c3"], abs(c3))
        peaks["c2"] = max(peaks["c2"], abs(c2))
        peaks["c1"] = max(peaks["c1"], abs(c1))
        for m in range(0, 65536, 3):
            s2 = c2 + ((c3 * m + (1 << 15)) >> 16)
            s1 = c1 + ((s2 * m + (1 << 15)) >> 16)
            y = h1 + ((s1 * m + (1 << 15)) >> 16)
            peaks["s2"] = max(peaks["s2"], abs(s2))
            peaks["s1"] = max(peaks["s1"], abs(s1))
            peaks["y"] = max(peaks["y"], abs(y))

    assert max(peaks["c3"], peaks["c2"], peaks["c1"]) <= 2 * FS
    assert max(peaks["s2"], peaks["s1"]) <= 2.25 * FS
    assert peaks["s1"] > 2.2 * FS
    assert peaks["y"] <= 1.25 * FS
    assert 2.25 * FS < 1 << (model.COEFFICIENT_BITS - 1)


def test_random_interior_stays_within_claims():
    rng = random.Random(13)
    model.peaks = {}
    try:
        for _ in range(20000):
            h = [rng.randint(-32768, 32767) for _ in range(4)]
            model.farrow(*h, rng.randrange(1 << 24))
        peaks = model.peaks
    finally:
        model.peaks = None
    assert max(peaks["s2"], peaks["s1"]) <= 2.25 * FS
    assert peaks["y"] <= 1.25 * FS


def test_narrow_coefficients_are_caught():
    worst = (32767, -32768, 32767, -32768)
    assert model.farrow(*worst, 0xFF0000) == model.farrow(*worst, 0xFF0000, coefficient_bits=18)
    with pytest.raises(model.WidthError):
        model.farrow(*worst, 0xFF0000, coefficient_bits=17)


def test_out_of_range_sample_is_caught():
    with pytest.raises(model.WidthError):
        model.farrow(0, 32768, 0, 0, 0)
    with pytest.raises(model.WidthError):
        model.farrow(0, 0, 0, 0, 1 << 24)


# ROTATOR

def test_sine_table_against_math():
    table = model.sine_table()
    assert len(table) == 1024
    for k, value in enumerate(table):
        exact = 65535 * math.sin(math.pi / 2 * (k + 0.5) / 1024)
        assert abs(value - exact) <= 0.5
        assert abs(exact % 1 - 0.5) > 1e-6
        assert 0 <= value <= 65535
    assert table == sorted(table)


def test_quadrants_mirror():
    for k in range(0, 1024, 7):
        values = [model.sine_cosine(q << 30 | k << 20) for q in range(4)]
        assert values[2] == (-values[0][0], -values[0][1])
        assert values[1] == (values[0][1], -values[0][0])
        assert values[3] == (-values[0][1], values[0][0])


def test_rotator_follows_complex_rotation():
    rng = random.Random(14)
    worst = 0.0
    for _ in range(20000):
        y_i = rng.randint(-40960, 40960)
        y_q = rng.randint(-40960, 40960)
        theta = rng.randrange(1 << 32)
        angle = 2 * math.pi * ((theta >> 20) + 0.5) / 4096
        exact = complex(y_i, y_q) * cmath.exp(1j * angle) * 65535 / 65536
        r_i, r_q = model.rotate(y_i, y_q, theta)
        worst = max(worst, abs(r_i - exact.real), abs(r_q - exact.imag))
    assert worst <= 1.5


def test_rotated_peak_fits():
    peak = 0
    for y_i, y_q in itertools.product((-40960, 40960), repeat=2):
        for theta in range(0, 1 << 32, 1 << 20):
            r_i, r_q = model.rotate(y_i, y_q, theta)
            peak = max(peak, abs(r_i), abs(r_q))
    assert peak <= 1.77 * FS


# GAIN AND SUMMER

def test_gain_extremes():
    rng = random.Random(15)
    for _ in range(5000):
        r_i = rng.randint(-58000, 58000)
        r_q = rng.randint(-58000, 58000)
        assert model.gain(r_i, r_q, -32768) == (-r_i, -r_q)
        z_i, z_q = model.gain(r_i, r_q, 32767)
        assert abs(z_i - r_i * 32767 / 32768) <= 0.5
        assert abs(z_q - r_q * 32767 / 32768) <= 0.5
    assert model.gain(1, -1, 0x4000) == (1, 0)


def test_summer_saturates_once():
    assert model.summer([(57926, -57926)] * 6) == (32767, -32768, True)
    assert model.summer([(10000, -10000)] * 3 + [(-10000, 10000)] * 3) == (0, 0, False)
    assert model.summer([(32767, -32768)] + [(0, 0)] * 5) == (32767, -32768, False)
    assert model.summer([(32767, 0), (1, 0)] + [(0, 0)] * 4) == (32767, 0, True)


# RATE LOOP

def test_loop_update_and_clamp():
    assert model.loop_update(3, 0, 4, 2) == (3 * 16 + 3 * 4, 12, False)
    trim, integrator, clamped = model.loop_update(100, 500, 15, 0)
    assert (trim, integrator, clamped) == (model.TRIM_LIMIT, 500, True)
    assert model.loop_update(-10 ** 9, 0, 0, 0) == (-65536, -32768, False)
    trim, integrator, clamped = model.loop_update(-10 ** 9, 0, 3, 3)
    assert (trim, integrator, clamped) == (-model.TRIM_LIMIT, 0, True)
    assert model.loop_update(8, -8, 15, 0) == (model.TRIM_LIMIT, 0, False)


# SCHEDULING

def run_until(combiner, rotations):
    return [combiner.step() for _ in range(rotations)]


def test_packet_starts_when_due_and_underflows():
    combiner = model.Combiner(config(step=0x800000), [packet(1010, 4)])
    rotations = run_until(combiner, 30)

    # the first sample enters at 1011 as h3, and mu = 0 reads h1
    assert [r.tau for r in rotations if r.word][0] == 1012
    assert combiner.carriers[0].playing is None
    ends = [r.tau for r in rotations if "UNDERFLOW 0" in r.events]
    assert ends == [1010 + 7]
    assert combiner.register(model.EVENTS) == 1


def test_follow_updates_loop():
    packets = [packet(1010, 4), packet(1018, 4)]
    combiner = model.Combiner(config(step=0x800000, loop=True, kp=4, ki=2), packets)
    run_until(combiner, 30)
    assert [p.fate for p in packets] == ["start", "follow"]
    assert combiner.carriers[0].trim == -1 * 16 + -1 * 4


def test_early_and_late_next_packets():
    packets = [packet(1010, 4), packet(1017 + 0x41, 4), packet(1100, 2, carrier=1),
               packet(1000, 2, carrier=1)]
    combiner = model.Combiner(config(step=0x800000), packets)
    rotations = run_until(combiner, 120)
    assert [p.fate for p in packets] == ["start", "start", "start", "late"]
    assert packets[1].decided == 1017 + 0x41 - 1000
    assert any("LATE 1" in r.events for r in rotations)


def test_one_sample_packet_at_full_step():
    packets = [packet(1010, 1), packet(1011, 1)]
    combiner = model.Combiner(config(step=model.STEP_LIMIT, loop=True, kp=15), packets)
    run_until(combiner, 20)
    assert [p.fate for p in packets] == ["start", "follow"]


def test_discard_until_time_written():
    settings = config()
    settings.time_valid = False
    packets = [packet(5, 4)]
    combiner = model.Combiner(settings, packets)
    rotations = run_until(combiner, 10)
    assert packets[0].fate == "late"
    assert not any(r.word for r in rotations)


def test_disable_clears_carrier():
    settings = config(step=0x400000)
    packets = [packet(1002, 16), packet(1100, 16)]
    combiner = model.Combiner(settings, packets)
    run_until(combiner, 10)
    assert combiner.carriers[0].playing is not None
    model.apply_write(settings, model.ENABLE, 0x3E)
    rotations = run_until(combiner, 5)
    assert not any(r.word for r in rotations)
    assert combiner.carriers[0].state() == 0
    assert combiner.carriers[0].history == [(0, 0)] * 4
    assert packets[1].fate == "disabled"


def single_carrier(step, loop=False, kp=0, ki=0, window=0x40, time=1000):
    writes = [(model.TIME, time), (model.WINDOW, window), (model.STEP, step), (model.GAIN, 0x4000),
              (model.LOOP, kp | ki << 8 | int(loop) << 16), (model.ENABLE, 0x01)]
    return model.config_from_writes(writes)


def test_zero_step_advances_at_floor():
    packets = [packet(1010, 3)]
    combiner, rotations = model.run(single_carrier(0), packets)
    assert packets[0].fate == "start"
    visits = 3 * model.STEP_ONE // model.STEP_FLOOR
    assert packets[0].boundary - packets[0].decided == visits - 1
    assert any("UNDERFLOW 0" in r.events for r in rotations)
    assert any(r.word for r in rotations)


@pytest.mark.parametrize("step", [0x3FFFF, 0x20000, 0x8000])
def test_clamped_trim_keeps_small_step_advancing(step):
    settings = single_carrier(step, loop=True, kp=15, window=0xFFFF)
    first = packet(1300, 3)
    probe = copy.deepcopy(first)
    model.run(copy.deepcopy(settings), [probe])
    boundary = 1000 + probe.boundary

    packets = [first, packet(boundary + 100, 3)]
    combiner, rotations = model.run(settings, packets)
    assert [p.fate for p in packets] == ["start", "follow"]
    assert packets[0].boundary == probe.boundary
    clamps = [r for r in rotations if "CLAMP 0" in r.events]
    assert [r.tau for r in clamps] == [boundary]
    assert combiner.carriers[0].trim == -model.TRIM_LIMIT
    visits = packets[1].boundary - packets[0].boundary
    per_sample = model.STEP_ONE // model.STEP_FLOOR
    assert 2 * per_sample < visits <= 3 * per_sample
    assert any("UNDERFLOW 0" in r.events for r in rotations[packets[1].boundary:])
    assert combiner.register(model.STATE) == 0


def test_step_register_holds_limit():
    settings = model.config_from_writes([(model.STEP, 0x1FFFFFF)])
    assert settings.carriers[0].step == model.STEP_LIMIT


def test_packet_seen_late_starts_one_visit_after_fetch():
    packets = [packet(900, 4), packet(1000, 4)]
    combiner = model.Combiner(config(step=0x800000), packets)
    run_until(combiner, 10)
    assert [p.fate for p in packets] == ["late", "start"]
    assert [p.decided for p in packets] == [0, 2]


# CASE FILES

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def replay(folder):
    command = [sys.executable, os.path.join(ROOT, "model", "mcc_model.py"), folder, "--check"]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.mark.parametrize("case", ["workload", "formats", "boundary", "ring", "step_one"])
def test_generated_case_replays(case):
    result = replay(os.path.join(ROOT, "tests", "cases", case))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "CHECK PASS"


def test_wrong_sample_fails_replay():
    result = replay(os.path.join(ROOT, "tests", "bad", "model_mismatch"))
    assert result.returncode == 1
    assert "FAIL sample 2" in result.stdout

