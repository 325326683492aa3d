import math
import random
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

from chp_model import (
    Config, ChpModel, lag_sum, lag_weights, levinson, normalize, pack_beat, predict_sample, reciprocal,
    rnd, sat, scale_taps, solve, stored_delta, stored_mu, stored_users, tap_gains, unpack_beat,
    update_correlations,
)

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"

MU_LAMBDA_09 = 0xF2DD
MU_LAMBDA_08 = 0xE4FA


# channel helpers

def beats_of(samples):
    return [pack_beat(samples[4 * b:4 * b + 4]) for b in range(len(samples) // 4)]


def complex_samples(beats):
    return np.array([complex(i, q) for beat in beats for i, q in unpack_beat(beat)])


def quantize(values):
    parts = np.clip(np.round(np.stack([values.real, values.imag], axis=-1)), -32768, 32767).astype(int)
    return [tuple(pair) for pair in parts.tolist()]


def fading_channel(seed, snapshots, users, doppler, rms, paths=16):
    """Rayleigh fading by a sum of sinusoids, one independent process per coefficient."""
    generator = np.random.default_rng(seed)
    coefficients = 256 * users
    arrival = generator.uniform(0, 2 * np.pi, (coefficients, paths, 1))
    phase = generator.uniform(0, 2 * np.pi, (coefficients, paths, 1))
    time = np.arange(snapshots)[None, None, :]
    channel = np.exp(1j * (2 * np.pi * doppler * np.cos(arrival) * time + phase)).sum(axis=1) * rms / math.sqrt(paths)
    return [beats_of(quantize(channel[:, n])) for n in range(snapshots)]


def rotating_channel(seed, snapshots, users, step, amplitude):
    generator = np.random.default_rng(seed)
    start = amplitude * np.exp(1j * generator.uniform(0, 2 * np.pi, 256 * users))
    return [beats_of(quantize(start * np.exp(1j * step * n))) for n in range(snapshots)]


def constant_beats(seed, users, amplitude):
    generator = random.Random(seed)
    samples = [(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
               for _ in range(256 * users)]
    return beats_of(samples)


def full_scale_beats(generator, users):
    samples = [(generator.choice((-32768, 32767)), generator.choice((-32768, 32767))) for _ in range(256 * users)]
    return beats_of(samples)


def max_error(predicted, actual):
    difference = complex_samples(predicted) - complex_samples(actual)
    return int(max(np.max(np.abs(difference.real)), np.max(np.abs(difference.imag))))


def run_phases(model, config, beats):
    snapshot = model.ingest(config, beats)
    model.absorb(snapshot)
    solutions = model.solve(snapshot)
    return snapshot, solutions, model.predict(snapshot)


def reflection_magnitudes(solutions):
    return [math.hypot(k_i, k_q) / 2 ** 17 for solution in solutions for k_i, k_q in solution.reflections]


def toeplitz(correlations, delta):
    lags = np.array([complex(i, q) for i, q in correlations])
    matrix = np.empty((8, 8), complex)
    for j in range(8):
        for k in range(8):
            matrix[j, k] = lags[j - k] if j >= k else np.conj(lags[k - j])
    return matrix + delta * np.eye(8), lags[1:9]


def autocorrelation_system(generator, length=24, scale=1 << 21):
    """r_0 to r_8 of a random complex AR(1) sequence, as integers of the correlation store."""
    pole = 0.9 * np.exp(1j * generator.uniform(-np.pi, np.pi))
    noise = generator.standard_normal(length) + 1j * generator.standard_normal(length)
    sequence = np.zeros(length, complex)
    for t in range(length):
        sequence[t] = noise[t] + (pole * sequence[t - 1] if t else 0)
    lags = [np.sum(sequence[k:] * np.conj(sequence[:length - k])) for k in range(9)]
    unit = scale / lags[0].real
    correlations = [(int(round(lag.real * unit)), int(round(lag.imag * unit))) for lag in lags]
    correlations[0] = (correlations[0][0], 0)
    return correlations


# notation and formats

def test_rounding_and_saturation():
    assert [rnd(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert rnd(-(1 << 16), 17) == 0
    assert rnd(1 << 16, 17) == 1
    assert sat(1 << 20, 18) == (1 << 17) - 1
    assert sat(-(1 << 20), 18) == -(1 << 17)
    assert sat(-5, 18) == -5


def test_beat_layout():
    word = pack_beat([(1, -1), (-32768, 32767), (0x1234, 0), (0, -2)])
    assert word & 0xFFFFFFFF == 0xFFFF0001
    assert (word >> 32) & 0xFFFFFFFF == 0x7FFF8000
    assert (word >> 64) & 0xFFFFFFFF == 0x00001234
    assert word >> 96 == 0xFFFE0000
    assert unpack_beat(word) == [(1, -1), (-32768, 32767), (0x1234, 0), (0, -2)]


def test_register_values_as_stored():
    assert [stored_users(v) for v in (0, 1, 5, 8, 9, 15)] == [1, 1, 5, 8, 8, 8]
    assert stored_mu(0x8000) == 0xC000
    assert stored_mu(0xBFFF) == 0xC000
    assert stored_mu(0xC001) == 0xC001
    assert stored_mu(0xFF00) == 0xFF00
    assert stored_mu(0xFFFF) == 0xFF00
    assert stored_delta(0x1FFFFFF) == 0xFFFFFF
    assert Config.written(users=0, forget=0x1234) == Config(users=1, mu=0xC000, delta=0x100)


def test_lag_sum_is_x_times_conjugate_y():
    generator = np.random.default_rng(11)
    x = [tuple(v) for v in generator.integers(-32768, 32768, (16, 2)).tolist()]
    y = [tuple(v) for v in generator.integers(-32768, 32768, (16, 2)).tolist()]
    exact = sum(complex(*a) * complex(*b).conjugate() for a, b in zip(x, y))
    s_i, s_q = lag_sum(x, y)
    assert abs(s_i - exact.real / 2 ** 17) <= 0.5
    assert abs(s_q - exact.imag / 2 ** 17) <= 0.5
    assert lag_sum(x, x)[1] == 0


def test_lag_weights_are_powers_of_mu():
    for mu in (0xC000, MU_LAMBDA_08, MU_LAMBDA_09, 0xFFFF):
        weights = lag_weights(mu)
        assert weights[0] == 1 << 17
        for k, weight in enumerate(weights):
            assert abs(weight - (mu / 2 ** 16) ** k * 2 ** 17) <= k
    assert lag_weights(MU_LAMBDA_09)[2] == pytest.approx(0.9 * 2 ** 17, abs=2)


def test_tap_gains_are_inverse_powers_of_mu():
    for mu in (0xC000, MU_LAMBDA_09, 0xFFFF):
        gains = tap_gains(mu)
        for k, gain in enumerate(gains):
            assert gain == pytest.approx((2 ** 16 / mu) ** k * 2 ** 14, rel=2e-4)
        assert gains[8] < 10 << 14


def test_divider_range():
    assert reciprocal(1 << 16) == 1 << 17
    assert reciprocal((1 << 17) - 1) == 1 << 16
    with pytest.raises(ValueError):
        reciprocal((1 << 16) - 1)


def test_saturated_entry_is_halved_as_a_whole():
    weights = lag_weights(0xFFFF)
    stored = [((1 << 23) - 100, 0)] + [(1000 * k, -1000 * k) for k in range(1, 9)]
    sums = [(1 << 18, 0)] + [(0, 0)] * 8
    updated, saturated = update_correlations(stored, sums, weights)
    assert saturated
    plain, _ = update_correlations([(0, 0)] * 9, [(0, 0)] * 9, weights)
    assert plain == [(0, 0)] * 9
    forget = weights[2]
    for (r_i, r_q), (s_i, s_q), c, (new_i, new_q) in zip(stored, sums, weights, updated):
        assert new_i == sat((rnd(forget * r_i, 17) + rnd(c * s_i, 17)) >> 1, 24)
        assert new_q == sat((rnd(forget * r_q, 17) + rnd(c * s_q, 17)) >> 1, 24)


# floating-point cross-check of the solve

def test_solve_matches_float_toeplitz_solution():
    generator = np.random.default_rng(3)
    for _ in range(150):
        correlations = autocorrelation_system(generator)
        delta = correlations[0][0] // 8
        solution = solve(correlations, delta, MU_LAMBDA_09)
        assert not solution.stopped and solution.order == 8

        matrix, right = toeplitz(correlations, delta)
        expected = np.linalg.solve(matrix, right)
        taps = np.array([complex(i, q) for i, q in solution.taps]) / 2 ** 13
        assert np.max(np.abs(taps - expected)) < 2 ** -10

        # the conjugate convention is the one that matters on these complex systems
        transposed = np.linalg.solve(matrix.T, right)
        assert np.max(np.abs(transposed - expected)) > 2 ** -6


def test_tap_scaling_carries_inverse_powers_of_mu():
    generator = np.random.default_rng(4)
    correlations = autocorrelation_system(generator)
    solution = solve(correlations, correlations[0][0] // 8, 0xC000)
    assert solution.weights == scale_taps(solution.taps, 0xC000)
    for k, ((a_i, a_q), (w_i, w_q)) in enumerate(zip(solution.taps, solution.weights), start=1):
        gain = (2 ** 16 / 0xC000) ** k
        assert abs(w_i / 2 ** 12 - a_i / 2 ** 13 * gain) < 2 ** -11
        assert abs(w_q / 2 ** 12 - a_q / 2 ** 13 * gain) < 2 ** -11


def test_predict_sample_is_exact_sum():
    generator = np.random.default_rng(5)
    weights = [tuple(v) for v in generator.integers(-4096, 4096, (8, 2)).tolist()]
    history = [tuple(v) for v in generator.integers(-32768, 32768, (8, 2)).tolist()]
    exact = sum(complex(*w) * complex(*y) for w, y in zip(weights, history))
    assert predict_sample(weights, history) == (sat(rnd(int(exact.real), 12), 16), sat(rnd(int(exact.imag), 12), 16))


# design review cases, fading and forgetting

def test_constant_channel_at_lambda_08_stays_stable():
    model = ChpModel()
    config = Config.written(users=1, forget=MU_LAMBDA_08)
    beats = constant_beats(21, 1, 20000)
    for _ in range(40):
        _, solutions, predicted = run_phases(model, config, beats)
        assert max(reflection_magnitudes(solutions)) < 1
    assert model.solver_stops == 0
    assert max_error(predicted, beats) <= 16


def test_rayleigh_fading_at_lambda_09_stays_stable():
    snapshots = fading_channel(5, 50, 2, 0.05, 6000)
    model = ChpModel()
    config = Config.written(users=2, forget=MU_LAMBDA_09)
    prediction_error = repeat_error = power = 0.0
    for n in range(len(snapshots) - 1):
        _, solutions, predicted = run_phases(model, config, snapshots[n])
        assert max(reflection_magnitudes(solutions)) < 1
        if n >= 12:
            actual = complex_samples(snapshots[n + 1])
            error = np.sum(np.abs(complex_samples(predicted) - actual) ** 2)
            assert error < np.sum(np.abs(actual) ** 2) / 10
            prediction_error += error
            repeat_error += np.sum(np.abs(complex_samples(snapshots[n]) - actual) ** 2)
            power += np.sum(np.abs(actual) ** 2)
    assert model.solver_stops == 0
    assert model.corr_saturations == 0
    assert prediction_error < power / 30
    assert prediction_error < repeat_error / 2


def test_full_scale_user_saturates_and_stays_defined():
    generator = random.Random(7)
    model = ChpModel()
    config = Config.written(users=1, forget=0xFFFF)
    static = full_scale_beats(generator, 1)
    counts = []
    for n in range(40):
        beats = static if n % 2 else full_scale_beats(generator, 1)
        run_phases(model, config, beats)
        counts.append(model.corr_saturations)
        for entry in model.correlations[:16]:
            r_0 = entry[0][0]
            assert 0 <= r_0 < 1 << 23 and entry[0][1] == 0
            assert all(abs(part) <= r_0 for lag in entry[1:] for part in lag)
    # s_0 is 2^18 at full scale and FORGET is held at 0xFF00, so the 24-bit store first overflows on the 37th snapshot
    assert counts[35] == 0
    assert counts[36] == 16
    assert counts[-1] == 16


def test_static_channel_converges_without_stops():
    model = ChpModel()
    config = Config.written(users=1)
    beats = full_scale_beats(random.Random(8), 1)
    for _ in range(60):
        predicted = model.process(config, beats)
    assert model.solver_stops == 0
    assert max_error(predicted, beats) <= 64


def test_static_channel_at_largest_mu_stops_at_order_zero():
    # converged correlations of a static channel, r_k = r_0 mu^k, leave an order-1 error under the floor
    weights = lag_weights(0xFFFF)
    correlations = [(rnd(c << 22, 17), 0) for c in weights]
    solution = solve(correlations, 0x100, 0xFFFF)
    assert solution.stopped and solution.order == 0
    assert solution.weights == [(0, 0)] * 8
    assert solution.reflections == [(0, 0)] * 8


def test_zero_regularization_and_zero_history_are_degenerate():
    model = ChpModel()
    config = Config.written(users=2, regularize=0)
    silent = [0] * 128
    for n in range(3):
        predicted = model.process(config, silent)
        assert predicted == [0] * 128
        assert model.solver_stops == 32 * (n + 1)
    assert model.corr_saturations == 0
    assert model.saturation_register() == 96 << 16

    solution = solve([(0, 0)] * 9, 0, MU_LAMBDA_09)
    assert solution.degenerate and solution.stopped and solution.weights == [(0, 0)] * 8


def test_zero_regularization_on_fading_is_defined():
    snapshots = fading_channel(9, 20, 1, 0.05, 6000)
    model = ChpModel()
    config = Config.written(users=1, regularize=0)
    stops = 0
    for beats in snapshots:
        _, solutions, predicted = run_phases(model, config, beats)
        assert len(predicted) == 64
        stops += sum(solution.stopped for solution in solutions)
        assert all(solution.order == 8 for solution in solutions if not solution.stopped)
    assert model.solver_stops == stops


def test_error_floor_stops_the_recursion():
    # r_1 equal to r_0 makes the order-1 error zero
    rho = normalize([(1 << 20, 0), (1 << 20, 0)] + [(0, 0)] * 7, 0)
    solution = levinson(rho)
    assert solution.stopped and solution.order == 0
    assert solution.reflections == [(0, 0)] * 8

    # an AR(1) sequence leaves an order-1 error of 2^16 (1 - pole^2), about 183 and 26 here
    for pole, order in ((0.9986, 8), (0.9998, 0)):
        rho = normalize([(round(2 ** 16 * pole ** k), 0) for k in range(9)], 0)
        assert levinson(rho).order == order


# prediction quality

def test_constant_channel_is_predicted_at_full_value():
    model = ChpModel()
    config = Config.written(users=1, forget=MU_LAMBDA_09)
    beats = constant_beats(1, 1, 20000)
    for _ in range(110):
        predicted = model.process(config, beats)
    assert max_error(predicted, beats) <= 16
    # the taps of a constant channel sum to one, where unscaled taps would give mu (3887)
    for weights in model.taps[:16]:
        assert abs(sum(w_i for w_i, _ in weights) - 4096) <= 16


def test_rotating_channel_beats_repetition():
    snapshots = rotating_channel(2, 40, 1, 2 * math.pi * 0.03, 12000)
    model = ChpModel()
    config = Config.written(users=1)
    prediction_error = repeat_error = 0.0
    for n in range(len(snapshots) - 1):
        predicted = model.process(config, snapshots[n])
        if n >= 20:
            actual = complex_samples(snapshots[n + 1])
            prediction_error += np.sum(np.abs(complex_samples(predicted) - actual) ** 2)
            repeat_error += np.sum(np.abs(complex_samples(snapshots[n]) - actual) ** 2)
    assert prediction_error < repeat_error / 20


def test_alternating_channel_after_a_drop_is_fresh():
    base = constant_beats(3, 1, 15000)
    negated = beats_of([(-i, -q) for beat in base for i, q in unpack_beat(beat)])
    model = ChpModel()
    config = Config.written(users=1, forget=MU_LAMBDA_09)

    for n in range(60):
        predicted = model.process(config, base if n % 2 == 0 else negated)
    assert max_error(predicted, base) <= 32

    assert model.ingest(config, negated[:40]) is None
    assert model.dropped == 1

    snapshot = model.ingest(config, negated)
    assert snapshot.fresh
    assert snapshot.valid == 1 << snapshot.base
    model.absorb(snapshot)
    model.solve(snapshot)
    assert model.predict(snapshot) == [0] * 64

    history = [base, negated] * 30
    for beats in history[:-1]:
        predicted = model.process(config, beats)
    assert max_error(predicted, history[-1]) <= 32
    assert model.snapshots == 61 + 59


# history, head and masks

def test_masks_grow_to_every_slot_and_head_rotates():
    model = ChpModel()
    config = Config.written(users=1)
    beats = constant_beats(4, 1, 1000)
    bases = []
    for n in range(12):
        snapshot = model.ingest(config, beats)
        bases.append(snapshot.base)
        assert snapshot.fresh == (n == 0)
        assert bin(snapshot.valid).count("1") == min(n + 1, 9)
        model.absorb(snapshot)
        model.solve(snapshot)
        model.predict(snapshot)
    assert all((b - a) % 9 == 1 for a, b in zip(bases, bases[1:]))


def test_dropped_snapshots_keep_the_head():
    model = ChpModel()
    config = Config.written(users=2)
    beats = constant_beats(5, 2, 1000)
    kept = model.ingest(config, beats)
    extra = constant_beats(6, 1, 1000)
    assert model.ingest(config, beats[:127]) is None
    assert model.ingest(config, beats + extra[:3]) is None
    assert model.head == kept.base
    assert model.dropped == 2
    assert model.errors_register() == 2
    assert model.status_snapshots() == 1
    snapshot = model.ingest(config, beats)
    assert snapshot.base == (kept.base + 1) % 9 and snapshot.fresh


def test_restart_pending_across_a_dropped_snapshot():
    model = ChpModel()
    plain = Config.written(users=1)
    restart = Config.written(users=1, restart=True)
    beats = constant_beats(7, 1, 1000)
    for _ in range(3):
        model.process(plain, beats)

    assert model.ingest(restart, beats[:10]) is None
    assert model.restart_pending
    snapshot = model.ingest(plain, beats)
    assert snapshot.fresh and not model.restart_pending
    model.absorb(snapshot)
    assert not model.ingest(plain, beats).fresh

    snapshot = model.ingest(restart, beats)
    assert snapshot.fresh and snapshot.valid == 1 << snapshot.base


def test_user_count_is_compared_with_the_last_kept_snapshot():
    model = ChpModel()
    one = Config.written(users=1)
    two = Config.written(users=2)
    beats = constant_beats(8, 2, 1000)
    freshness = []
    for config, count in ((two, 128), (two, 128), (one, 64), (one, 64), (two, 64), (one, 64), (one, 64)):
        snapshot = model.ingest(config, beats[:count])
        if snapshot is None:
            freshness.append(None)
            assert model.previous_users == 1
            continue
        freshness.append(snapshot.fresh)
        model.absorb(snapshot)
        model.solve(snapshot)
        model.predict(snapshot)
    assert freshness == [True, False, True, False, None, True, False]


def test_fewer_users_give_the_same_entries():
    first = fading_channel(10, 14, 1, 0.05, 6000)
    second = fading_channel(11, 14, 1, 0.05, 6000)
    single = ChpModel()
    double = ChpModel()
    for beats, other in zip(first, second):
        alone = single.process(Config.written(users=1), beats)
        together = double.process(Config.written(users=2), beats + other)
        assert len(alone) == 64 and len(together) == 128
        assert together[:64] == alone


def test_core_reset_clears_counters_and_keeps_memories():
    model = ChpModel()
    config = Config.written(users=1, regularize=0)
    beats = constant_beats(9, 1, 1000)
    model.process(config, [0] * 64)
    model.ingest(config, beats[:5])
    assert model.dropped == 1 and model.solver_stops == 16
    stored = list(model.slots[0])
    model.core_reset()
    assert (model.snapshots, model.dropped, model.corr_saturations, model.solver_stops) == (0, 0, 0, 0)
    assert model.slots[0] == stored
    assert model.ingest(config, beats).fresh


def test_counters_wrap_at_16_bits():
    model = ChpModel()
    model.dropped = 0xFFFF
    model.ingest(Config.written(users=1), [0] * 3)
    assert model.errors_register() == 0


def test_no_result_reads_power_up_contents():
    generator = random.Random(12)
    model = ChpModel()
    for _ in range(120):
        users = generator.choice((1, 1, 2, 3))
        config = Config.written(users=users, restart=generator.random() < 0.05,
                                forget=generator.choice((0xC000, MU_LAMBDA_09, 0xFFFF)))
        if generator.random() < 0.03:
            model.core_reset()
        count = 64 * users if generator.random() < 0.8 else generator.randint(1, 64 * users + 8)
        beats = [generator.getrandbits(128) for _ in range(count)]
        predicted = model.process(config, beats)
        assert predicted is None or len(predicted) == 64 * users


def test_disabled_block_opens_no_snapshot():
    with pytest.raises(ValueError):
        ChpModel().ingest(Config(enable=False), [0] * 512)



# vector files

def hex_words(path):
    return [int(line.split("//")[0], 16) for line in path.read_text().splitlines() if line.split("//")[0].strip()]


def test_vector_files_are_current(tmp_path):
    subprocess.run([sys.executable, str(CASES / "gen_vectors.py"), "--output", str(tmp_path)], check=True,
                   capture_output=True)
    written = sorted(path.name for path in tmp_path.glob("*.hex"))
    assert written == sorted(path.name for path in CASES.glob("*.hex"))
    for name in written:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def test_vector_files_replay_through_the_model():
    index = hex_words(CASES / "index.hex")
    assert index[0] == len(list(CASES.glob("case*_snap.hex")))
    for case in range(index[0]):
        snapshots, input_beats, output_beats = index[1 + 3 * case:4 + 3 * case]
        records = hex_words(CASES / f"case{case}_snap.hex")
        inputs = hex_words(CASES / f"case{case}_in.hex")
        outputs = hex_words(CASES / f"case{case}_out.hex")
        assert (len(records), len(inputs), len(outputs)) == (8 * snapshots, input_beats, output_beats)

        model = ChpModel()
        expected = iter(outputs)
        sent = 0
        for n in range(snapshots):
            count, flags, users, forget, regularize, status, errors, saturation = records[8 * n:8 * n + 8]
            if flags & 1:
                model.core_reset()
            config = Config.written(users, forget, regularize, restart=bool(flags & 2))
            snapshot = model.ingest(config, inputs[sent:sent + count])
            sent += count
            assert (snapshot is not None) == bool(flags & 4)
            if snapshot is not None:
                assert snapshot.fresh == bool(flags & 8)
                model.absorb(snapshot)
                model.solve(snapshot)
                assert model.predict(snapshot) == [next(expected) for _ in range(64 * snapshot.users)]
            assert (model.status_snapshots(), model.errors_register(), model.saturation_register()) == (
                status, errors, saturation)
        assert sent == input_beats
        assert next(expected, None) is None
