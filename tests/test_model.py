import math
import os

import numpy as np
import pytest

from model import amp
from model import gen_cases
from model import rutile_model as rm

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")


# dither lfsr

def test_lfsr_period_is_65535():
    state = rm.LFSR_SEED
    seen = set()
    for _ in range(70000):
        seen.add(state)
        state, _ = rm.lfsr_step(state)
        if state == rm.LFSR_SEED:
            break
    assert len(seen) == 65535
    assert 0 not in seen


def test_lfsr_output_follows_thesis_taps():
    # every output bit is the parity of the bits 16, 14, 13 and 5 steps earlier
    state = rm.LFSR_SEED
    out = []
    for _ in range(4000):
        state, bit = rm.lfsr_step(state)
        out.append(bit)
    for n in range(16, len(out)):
        assert out[n] == out[n - 16] ^ out[n - 14] ^ out[n - 13] ^ out[n - 5]


def test_lfsr_signs_per_update():
    lfsr = rm.DitherLfsr()
    state = rm.LFSR_SEED
    for _ in range(8):
        signs = lfsr.advance()
        for i in range(16):
            state, bit = rm.lfsr_step(state)
            assert signs[i] == (1 if bit else -1)
        assert lfsr.state == state


# transmit path

def test_hybrid_matrix_is_unitary_up_to_eight():
    h = rm.hybrid_matrix()
    assert set(np.round(h.flatten()).tolist()) <= {1, -1, 1j, -1j}
    assert np.allclose(h.conj().T @ h, 8 * np.eye(8))


def test_hybrid_network_matches_matrix_and_width():
    generator = np.random.default_rng(1)
    beam_i = generator.integers(-2048, 2048, (200, 8))
    beam_q = generator.integers(-2048, 2048, (200, 8))
    path_i, path_q = rm.hybrid_network(beam_i, beam_q)
    expected = (beam_i + 1j * beam_q) @ rm.hybrid_matrix().T
    assert np.array_equal(path_i, np.round(expected.real).astype(np.int64))
    assert np.array_equal(path_q, np.round(expected.imag).astype(np.int64))
    corner_i, corner_q = rm.hybrid_network([-2048] * 8, [-2048] * 8)
    assert max(np.abs(corner_i).max(), np.abs(corner_q).max()) <= 1 << 14


def test_multiplier_rounds_half_up_and_saturates():
    for value in range(-(1 << 14), 1 << 14, 37):
        for weight in (-512, -300, -1, 0, 1, 256, 511):
            real, _ = rm.weight_multiply([value], [0], [weight], [0])
            exact = math.floor(value * weight / 2048 + 0.5)
            assert real[0] == max(-2048, min(2047, exact))
    ties = [rm.weight_multiply([a], [0], [256], [0])[0][0] for a in (4, -4, 12, -12)]
    assert ties == [1, 0, 2, -1]


def test_unity_weights_divide_by_eight():
    generator = np.random.default_rng(2)
    beam_i = generator.integers(-2048, 2048, 8)
    beam_q = generator.integers(-2048, 2048, 8)
    path_i, path_q = rm.hybrid_network(beam_i, beam_q)
    dac_i, dac_q = rm.transmit(beam_i, beam_q, [256] * 8, [0] * 8)
    assert np.array_equal(dac_i, (path_i + 4) >> 3)
    assert np.array_equal(dac_q, (path_q + 4) >> 3)


def test_bus_packing_round_trip():
    generator = np.random.default_rng(3)
    element_i = generator.integers(-2048, 2048, 8).tolist()
    element_q = generator.integers(-2048, 2048, 8).tolist()
    word = rm.pack_bus(element_i, element_q)
    assert word < 1 << 192
    assert rm.unpack_bus(word) == (element_i, element_q)
    assert (word >> 12) & 0xFFF == element_i[0] & 0xFFF
    assert word >> 180 == element_i[7] & 0xFFF


def test_dr8_weights_at_rails_saturate():
    d = 8
    for weight, up, expected in ((503, 1, 511), (511, 1, 511), (-503, 0, -511), (-512, 0, -512),
                                 (511, 0, 503), (-512, 1, -504)):
        eff_i, eff_q = rm.effective_from_up([weight] * 8, [weight] * 8, [up] * 8, [up] * 8, d)
        assert eff_i.tolist() == [expected] * 8
        assert eff_q.tolist() == [expected] * 8

    # a wrap would flip the path, reading 519 as -505
    dac_high, _ = rm.weight_multiply([8000], [0], [rm.effective_from_up([511], [0], [1], [1], d)[0][0]], [0])
    assert dac_high[0] > 0

    # updates that push outward stop at +-(511 - d)
    weight_i = [503, -503] * 4
    weight_q = [-503, 503] * 4
    signs = [1, -1, -1, 1] * 4
    for _ in range(5):
        weight_i, weight_q, _, _, _, _ = rm.update_weights(weight_i, weight_q, signs, -(1 << 30), d, 0, 255, 0, 0)
        assert max(map(abs, weight_i + weight_q)) <= 511 - d


# twiddles

def test_twiddle_tables():
    assert len(rm.COS_TABLE) == 128
    assert rm.COS_TABLE[0] == 131071
    assert rm.SIN_TABLE[0] == 0
    for phase in range(512):
        c, s = rm.twiddle(phase)
        assert c == math.floor(131071 * math.cos(2 * math.pi * phase / 512) + 0.5)
        assert s == math.floor(131071 * math.sin(2 * math.pi * phase / 512) + 0.5)
        assert -(1 << 17) <= c < 1 << 17
        assert -(1 << 17) <= s < 1 << 17


# dr-2: bin engine against a direct dft

def reference_twiddle(phase):
    angle = 2 * math.pi * (phase % 512) / 512
    return math.floor(131071 * math.cos(angle) + 0.5), math.floor(131071 * math.sin(angle) + 0.5)


def direct_sum(x_i, x_q, first, last, start, bin_index):
    acc_i = acc_q = 0
    for m in range(first, last + 1):
        c, s = reference_twiddle(bin_index * (m - start))
        acc_i += int(x_i[m]) * c + int(x_q[m]) * s
        acc_q += int(x_q[m]) * c - int(x_i[m]) * s
    return acc_i, acc_q


def test_dr2_engine_equals_direct_dft():
    settle = 16
    dwell = settle + rm.WINDOW
    dwells = 104
    frames = dwell * dwells
    generator = np.random.default_rng(4)
    n = np.arange(frames)
    bins = [40, 96, 333, 0]

    # lane 0 a steady tone on its own bin, lane 1 noise and tones, lane 2 a tone between bins,
    # lane 3 full-scale noise with a restart to a new bin part way
    tone = 1000 * np.exp(1j * (2 * np.pi * bins[0] * n / 512 + 0.3))
    mixed = (4000 * np.exp(1j * 2 * np.pi * bins[1] * n / 512) + 2000 * np.exp(1j * 2 * np.pi * 17 * n / 512)
             + generator.normal(0, 2000, frames) + 1j * generator.normal(0, 2000, frames))
    between = 12000 * np.exp(1j * 2 * np.pi * 333.37 * n / 512)
    noise = generator.integers(-16384, 16384, frames) + 1j * generator.integers(-16384, 16384, frames)
    signals = [tone, mixed, between, noise]
    x_i = [rm.saturate(rm.round_half_up(s.real), 15) for s in signals]
    x_q = [rm.saturate(rm.round_half_up(s.imag), 15) for s in signals]

    restart_frame = 37 * dwell + 200
    restart_bin = 511
    stores = [rm.WindowStore([tuple(v) for v in generator.integers(-16384, 16384, (512, 2)).tolist()])
              for _ in range(4)]
    engine = rm.BinEngine()
    starts = [0] * 4
    current = list(bins)
    tone_powers = []
    checked = 0
    for frame in range(frames):
        for lane in range(4):
            start = frame == 0 or (lane == 3 and frame == restart_frame)
            if lane == 3 and frame == restart_frame:
                current[lane] = restart_bin
            if start:
                starts[lane] = frame
            old = stores[lane].step(frame % 512, int(x_i[lane][frame]), int(x_q[lane][frame]), start)
            acc_i, acc_q = engine.step(lane, start, int(x_i[lane][frame]), int(x_q[lane][frame]), *old,
                                       bin_index=current[lane])
            if frame % dwell != dwell - 1:
                continue
            first = max(starts[lane], frame - 511)
            assert (acc_i, acc_q) == direct_sum(x_i[lane], x_q[lane], first, frame, starts[lane], current[lane])

            # float dft rotated to the fill start, with every twiddle part within 0.5 of its true value
            offsets = np.arange(first, frame + 1)
            window = x_i[lane][first:frame + 1] + 1j * x_q[lane][first:frame + 1]
            exact = 131071 * np.sum(window * np.exp(-2j * np.pi * current[lane] * (offsets - starts[lane]) / 512))
            bound = 0.5 * np.sum(np.abs(window.real) + np.abs(window.imag)) + 1e-6 * abs(exact)
            assert abs(acc_i - exact.real) <= bound
            assert abs(acc_q - exact.imag) <= bound
            assert abs(acc_i) < 1 << 43 and abs(acc_q) < 1 << 43
            if lane == 0:
                tone_powers.append(rm.bin_power(acc_i, acc_q))
            checked += 1
    assert checked == 4 * dwells
    assert len(tone_powers) == dwells
    assert len(set(tone_powers)) == 1
    assert tone_powers[0] == pytest.approx(4096 * 1000 ** 2 * (512 * 131071 / 2 ** 26) ** 2, rel=1e-3)


def test_window_sum_equals_engine():
    # the closed loop takes each dwell's power from window_sum instead of stepping the engine
    generator = np.random.default_rng(6)
    x_i = generator.integers(-16384, 16384, 1700)
    x_q = generator.integers(-16384, 16384, 1700)
    store = rm.WindowStore()
    engine = rm.BinEngine(lanes=1)
    for n in range(1700):
        old = store.step(n % 512, int(x_i[n]), int(x_q[n]), n == 0)
        acc = engine.step(0, n == 0, int(x_i[n]), int(x_q[n]), *old, bin_index=205)
        if n >= 511 and n % 97 == 0:
            assert acc == rm.window_sum(x_i[n - 511:n + 1], x_q[n - 511:n + 1], 205, n - 511)


def test_fill_rule_ignores_stale_memory():
    store = rm.WindowStore([(12345, -12345)] * 512)
    olds = [store.step(index % 512, index, -index, index == 0) for index in range(1100)]
    assert all(old == (0, 0) for old in olds[:512])
    assert olds[512:] == [(index - 512, -(index - 512)) for index in range(512, 1100)]


def test_bin_power_scaling_and_saturation():
    assert rm.bin_power(0, 0) == 0
    assert rm.bin_power(-1, 0) == 1
    assert rm.bin_power((1 << 20) - 1, 0) == 0
    assert rm.bin_power(-(1 << 20) - 1, 0) == 4
    assert rm.bin_power(3 << 20, 4 << 20) == 25
    assert rm.bin_power(3 << 20, 4 << 20, 2) == 6
    assert rm.bin_power(1 << 40, 1 << 40) == (1 << 32) - 1
    assert rm.bin_power(-(1 << 43), -(1 << 43), 31) == 1 << 16
    assert rm.bin_power(-(1 << 43), -(1 << 43), 15) == (1 << 32) - 1


# dr-3: update rule

def leakage_pair(eff_i, eff_q):
    return int((eff_i[0] - eff_i[1]) ** 2 + (eff_q[0] - eff_q[1]) ** 2)


def run_pair_updates(shared_sign, updates=10, d=8, scale=64, step_shift=12, step_max=8):
    weight_i = [276] + [256] * 7
    weight_q = [0] * 8
    lfsr = rm.DitherLfsr()
    carry_i = carry_q = 0
    history = [leakage_pair(weight_i, weight_q)]
    for _ in range(updates):
        signs = lfsr.advance()
        if shared_sign:
            signs = [signs[0]] * 16
        plus = leakage_pair(*rm.effective_weights(weight_i, weight_q, signs, d, 1))
        minus = leakage_pair(*rm.effective_weights(weight_i, weight_q, signs, d, -1))
        difference = scale * (plus - minus)
        weight_i, weight_q, _, _, carry_i, carry_q = rm.update_weights(
            weight_i, weight_q, signs, difference, d, step_shift, step_max, carry_i, carry_q)
        history.append(leakage_pair(weight_i, weight_q))
    return history


def test_dr3_each_part_steps_against_its_own_sign():
    signs = [1, -1, -1, -1, 1, 1, -1, 1, 1, 1, -1, -1, 1, -1, -1, 1]
    _, _, step_i, step_q, carry_i, carry_q = rm.update_weights([0] * 8, [0] * 8, signs, 5 << 10, 8, 10, 8, 0, 0)
    assert [step_i, step_q] == [[-5 * s for s in signs[0::2]], [-5 * s for s in signs[1::2]]]
    assert (carry_i, carry_q) == (0, 0)


def test_dr3_leakage_pair_falls():
    assert run_pair_updates(shared_sign=True) == [400] * 11
    history = run_pair_updates(shared_sign=False)
    assert history[0] == 400
    assert history[-1] < 100


def test_difference_floors_and_clamps():
    signs = [1] * 16
    for difference, shift, limit, expected in ((-1, 22, 8, -1), (0, 22, 8, 0), ((1 << 22) - 1, 22, 8, 0),
                                               (5 << 22, 22, 8, 5), (-(9 << 22), 22, 8, -8), ((1 << 37) - 1, 0, 255, 255)):
        _, _, step_i, _, carry_i, _ = rm.update_weights([0] * 8, [0] * 8, signs, difference, 8, shift, limit, 0, 0)
        # all raw steps are -L, so the mean takes them all and the carry is zero
        assert carry_i == 0
        assert step_i == [0] * 8
        _, _, step_i, _, _, _ = rm.update_weights([0] * 8, [0] * 8, [1, 1, -1, -1] * 4, difference, 8, shift, limit,
                                                  0, 0)
        assert step_i == [-expected, expected] * 4


# zero-mean step

def test_zero_mean_keeps_weight_sum_within_carry():
    generator = np.random.default_rng(5)
    lfsr = rm.DitherLfsr()
    weight_i = [256] * 8
    weight_q = [0] * 8
    carry_i = carry_q = 0
    for _ in range(1000):
        difference = int(generator.integers(-(1 << 23), 1 << 23))
        weight_i, weight_q, step_i, step_q, carry_i, carry_q = rm.update_weights(
            weight_i, weight_q, lfsr.advance(), difference, 4, 22, 8, carry_i, carry_q)
        assert 0 <= carry_i <= 7 and 0 <= carry_q <= 7
        assert max(map(abs, weight_i + weight_q)) < 507
        assert sum(weight_i) - 8 * 256 == carry_i
        assert sum(weight_q) == carry_q


# closed loop

SEEDS = range(1, 9)


def leakage_falls(history, margin_db=1.0):
    return history[-1]["measured_db"] <= history[1]["measured_db"] - margin_db


def test_leakage_falls_over_ten_updates():
    for seed in SEEDS:
        history = amp.closed_loop(seed, updates=10)
        assert len(history) == 11
        assert leakage_falls(history), seed
        assert history[-1]["tracked_db"] < history[0]["tracked_db"] - 1.0, seed
        for record in history:
            assert abs(record["wanted_db"] - history[0]["wanted_db"]) < 1.0
            assert abs(sum(record["weight_i"]) - 8 * 256) <= 7
            assert abs(sum(record["weight_q"])) <= 7


def test_long_run_keeps_wanted_level():
    # the loop as built, one engine, over 200 updates
    for seed in range(1, 5):
        history = amp.closed_loop(seed, updates=200, engines=1)
        for record in history:
            assert abs(record["wanted_db"] - history[0]["wanted_db"]) < 1.0, seed
            assert abs(sum(record["weight_i"]) - 8 * 256) <= 7, seed
            assert abs(sum(record["weight_q"])) <= 7, seed
        assert history[-1]["tracked_db"] < history[10]["tracked_db"], seed


def test_long_run_check_rejects_plain_step(monkeypatch):
    # without the zero-mean step the weight sums wander, and the check above must see it
    def plain_step(weight_i, weight_q, signs, difference, d, step_shift, step_max, carry_i, carry_q):
        limited = max(-step_max, min(step_max, difference >> step_shift))
        raw = [-limited if s > 0 else limited for s in signs]
        limit = 511 - d
        new_i = [max(-limit, min(limit, w + u)) for w, u in zip(weight_i, raw[0::2])]
        new_q = [max(-limit, min(limit, w + u)) for w, u in zip(weight_q, raw[1::2])]
        return new_i, new_q, raw[0::2], raw[1::2], 0, 0

    monkeypatch.setattr(rm, "update_weights", plain_step)
    with pytest.raises(AssertionError):
        test_long_run_keeps_wanted_level()


def test_loop_check_rejects_unstable_gain():
    # the step shift of 16 saturates every step at step_max, so the loop does not descend
    results = [leakage_falls(amp.closed_loop(seed, updates=10, d=8, step_shift=16)) for seed in SEEDS]
    assert not all(results)


# bin index schedule

def test_rotation_covers_every_pair():
    seen = set()
    for step in range(7):
        pairs = amp.schedule_pairs(amp.rotating_bins(step))
        assert len({lane ^ beam for lane, beam in pairs}) == 4, step
        seen.update(pairs)
    assert seen == {(lane, beam) for lane in range(4) for beam in range(8) if beam != lane}
    assert amp.rotating_bins(7) == amp.rotating_bins(0)
    assert amp.rotating_schedule(0) == amp.rotating_schedule(1) == amp.rotating_bins(0)
    assert amp.rotating_schedule(9) == amp.rotating_bins(8)


def test_leakage_pattern_depends_on_port_xor_beam():
    bank = amp.AmplifierBank(7)
    generator = np.random.default_rng(7)
    power = np.abs(bank.coupling(generator.integers(200, 300, 8), generator.integers(-60, 60, 8))) ** 2
    for pattern in range(1, 8):
        assert np.allclose([power[port, port ^ pattern] for port in range(8)], power[0, pattern])


def check_every_pair_falls(schedule):
    # reset loop settings for one engine, steps 0 to 19 of the rotation
    for seed in range(1, 41):
        history = amp.closed_loop(seed, updates=21, step_shift=21, engines=1, schedule=schedule)
        assert history[-1]["all_db"] < history[0]["all_db"], seed
        for record in history:
            assert abs(record["wanted_db"] - history[0]["wanted_db"]) < 1.0, seed


def test_rotation_nulls_every_pair():
    check_every_pair_falls(amp.rotating_schedule)


def test_every_pair_check_rejects_fixed_bins():
    # with fixed bins leakage over all 56 pairs rises in 3 of the 40 seeds
    with pytest.raises(AssertionError):
        check_every_pair_falls(amp.fixed_schedule)


# bin index rotation in hardware

COMMIT = rm.PAIR_COMMIT


def test_hardware_rotation_repeats_software_schedule():
    steps = rm.pair_steps([COMMIT] * 30)
    assert steps[:4] == [0, 0, 1, 2]
    for pair, step in enumerate(steps):
        assert amp.rotating_schedule(pair) == amp.rotating_bins(step), pair
        assert amp.hardware_schedule(pair) == amp.rotating_schedule(pair), pair


def test_rotation_replaces_slot_zero_only():
    rotation = rm.BinRotation(amp.beam_bins())
    bin_index = [[7 + lane, 300 + lane] for lane in range(4)]
    assert rotation.indices(bin_index) == bin_index
    rotation.set_run(True)
    rotation.set_rotate(True)
    for step in range(8):
        table = rotation.indices(bin_index)
        assert [slots[0] for slots in table] == [slots[0] for slots in amp.rotating_bins(step % 7)]
        assert [slots[1] for slots in table] == [300 + lane for lane in range(4)]
        assert bin_index[0][0] == 7
        rotation.commit()
    assert amp.hardware_schedule(5, engines=2)[2][1] == amp.fixed_schedule(5, engines=2)[2][1]


def test_rotation_step_clears_with_run_rotate_and_core_reset():
    rotation = rm.BinRotation(amp.beam_bins())
    rotation.commit()
    assert rotation.step == 0
    rotation.set_run(True)
    rotation.set_rotate(True)
    for _ in range(9):
        rotation.commit()
    assert rotation.step == 2
    rotation.core_reset()
    assert rotation.step == 0 and rotation.rotate
    rotation.commit()
    rotation.set_run(False)
    assert rotation.step == 0
    rotation.commit()
    assert rotation.step == 0
    rotation.set_run(True)
    rotation.commit()
    rotation.set_rotate(True)
    assert rotation.step == 1
    rotation.set_rotate(False)
    rotation.commit()
    assert rotation.step == 0
    rotation.set_rotate(True)
    rotation.commit()
    rotation.cfg_reset()
    assert (rotation.step, rotation.rotate, rotation.run, rotation.beam_bin) == (0, False, False, [0] * 8)


def test_rotation_step_holds_without_commit():
    dropped = [COMMIT] * 3 + [rm.PAIR_DROPPED] + [COMMIT] * 2 + [rm.PAIR_ABANDONED] + [COMMIT] * 2
    assert rm.pair_steps(dropped) == [0, 0, 1, 2, 3, 3, 4, 5, 5]
    lost = [COMMIT] * 4 + [rm.PAIR_LOST, rm.PAIR_CUT] + [COMMIT] * 3
    assert rm.pair_steps(lost) == [0, 0, 1, 2, 3, 4, 4, 4, 5]
    with pytest.raises(ValueError):
        rm.pair_steps([9])


def sample_point_advance(pairs):
    # u advanced at the sample point, with the copy loaded before the engines take the index
    step = 0
    copy = None
    engines = None
    result = []
    for pair in range(pairs):
        if copy is None or step != copy:
            engines = None
        copy = step
        if pair > 0:
            step = (step + 1) % 7
        if engines is None:
            engines = step
        result.append(engines)
    return result


def test_dr13_step_sequence_rejects_advance_at_sample_point():
    hazard = sample_point_advance(6)
    assert hazard[:4] != rm.pair_steps([COMMIT] * 4)
    assert hazard[2] == 2 and hazard[1] == 0


def test_coupled_ports_follow_coupling_matrix():
    bank = amp.AmplifierBank(1)
    vectors = np.arange(64)
    beam_i, beam_q = bank.beams(vectors)
    dac_i, dac_q = rm.transmit(beam_i, beam_q, [256] * 8, [0] * 8)
    lane_i, lane_q = bank.coupled_ports(dac_i, dac_q)
    coupling = bank.coupling([256] * 8, [0] * 8)
    expected = (beam_i + 1j * beam_q) @ coupling.T[:, :4]
    assert np.max(np.abs(lane_i + 1j * lane_q - expected)) < 12


# vectors

def read_records(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by python3 -m model.gen_cases")
    return [int(line, 16) for line in lines[1:]]


def test_cases_are_current(tmp_path):
    counts = gen_cases.generate(str(tmp_path))
    for name, count in counts.items():
        with open(os.path.join(CASES, name)) as committed, open(tmp_path / name) as fresh:
            assert committed.read() == fresh.read(), name
        assert len(read_records(os.path.join(CASES, name))) == count


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def signed_array(word, count, bits):
    return [rm.wrap(field(word, bits * index, bits), bits) for index in range(count)]


def test_transmit_cases_decode():
    records = read_records(os.path.join(CASES, "transmit.hex"))
    for word in records:
        assert word < 1 << 728
        beam = field(word, 536, 192)
        weight_i = signed_array(field(word, 456, 80), 8, 10)
        weight_q = signed_array(field(word, 376, 80), 8, 10)
        up_i = [field(word, 368 + p, 1) for p in range(8)]
        up_q = [field(word, 360 + p, 1) for p in range(8)]
        d = field(word, 352, 8)
        eff_i = signed_array(field(word, 272, 80), 8, 10)
        eff_q = signed_array(field(word, 192, 80), 8, 10)
        dac = field(word, 0, 192)
        beam_i, beam_q = rm.unpack_bus(beam)
        expected_i, expected_q = rm.effective_from_up(weight_i, weight_q, up_i, up_q, d)
        assert (eff_i, eff_q) == (expected_i.tolist(), expected_q.tolist())
        dac_i, dac_q = rm.transmit(beam_i, beam_q, eff_i, eff_q)
        assert dac == rm.pack_bus(dac_i.tolist(), dac_q.tolist())


def test_update_cases_chain_from_reset():
    updates = read_records(os.path.join(CASES, "update.hex"))
    lfsr = read_records(os.path.join(CASES, "lfsr.hex"))
    assert field(updates[0], 496, 80) == gen_cases.pack_array([256] * 8, 10)
    assert field(updates[0], 416, 80) == 0
    for n in range(224):
        assert field(updates[n], 400, 16) == field(lfsr[n], 16, 16)
        if n + 1 < 224:
            assert field(updates[n], 168, 160) == field(updates[n + 1], 416, 160)
            assert field(updates[n], 0, 8) == field(updates[n + 1], 328, 8)


def test_engine_cases_fill_rule():
    records = read_records(os.path.join(CASES, "engine.hex"))
    starts = {}
    for position, word in enumerate(records):
        lane = field(word, 176, 4)
        assert lane == position % 4
        assert field(word, 164, 12) == (position // 4) % 512
        if field(word, 180, 4):
            starts[lane] = position // 4
        if position // 4 - starts[lane] < 512:
            assert field(word, 88, 32) == 0
    assert sorted(starts) == [0, 1, 2, 3] and starts[2] == 900


def test_rotation_cases_follow_model():
    table = read_records(os.path.join(CASES, "rotation.hex"))
    assert len(table) == 28
    for word in table:
        step, lane = field(word, 12, 4), field(word, 8, 4)
        assert field(word, 4, 4) == rm.rotation_pattern(lane, step)
        assert field(word, 0, 4) == lane ^ field(word, 4, 4)
    pairs = read_records(os.path.join(CASES, "rotation_pairs.hex"))
    scenarios = {}
    for word in pairs:
        scenarios.setdefault(field(word, 32, 4), []).append(word)
    assert sorted(scenarios) == [0, 1]
    for scenario, words in scenarios.items():
        assert [field(word, 24, 8) for word in words] == list(range(len(words)))
        steps = rm.pair_steps([field(word, 20, 4) for word in words])
        assert [field(word, 16, 4) for word in words] == steps
        for word in words:
            assert [field(word, 12 - 4 * lane, 4) for lane in range(4)] == [
                rm.rotation_beam(lane, field(word, 16, 4)) for lane in range(4)]
    run = [field(word, 20, 4) for word in scenarios[0]]
    assert sum(1 for outcome in run if outcome == COMMIT) >= 14
    assert {rm.PAIR_DROPPED, rm.PAIR_ABANDONED, rm.PAIR_LOST} <= set(run)
    beams = {index: beam for beam, index in enumerate(amp.beam_bins())}
    for pair, word in enumerate(scenarios[1]):
        software = [beams[slots[0]] for slots in amp.rotating_schedule(pair)]
        assert [field(word, 12 - 4 * lane, 4) for lane in range(4)] == software
