import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases as cases  # noqa: E402
import make_eco_cases as eco_cases  # noqa: E402
import pcc_model as model  # noqa: E402

BLOCK = model.BLOCK


# STIMULUS AND MEASURES

def echo_run(blocks, paths, writes, rate=0, noise=2.0, rms=3000.0, seed=1, scale=None,
             mute=None, canceller=None, later=()):
    """Runs the canceller on a carrier and its echo, configured before t(0)
    and by the (block, writes) pairs of later, which apply at t(block)."""
    rng = np.random.default_rng(seed)
    count = blocks * BLOCK
    length = 1 << int(np.ceil(np.log2(count + 2048)))
    signal = cases.Signal(rng, length, rms)
    reference = signal.delayed(0, count + 1024)
    received = cases.echo(signal, count, paths, rate)
    if scale is not None:
        reference = reference * scale(np.arange(count + 1024) + 0)
        delay = int(round(paths[0][1]))
        received = received * scale(np.arange(count) - delay)
    if mute is not None:
        first, last = mute
        reference[first * BLOCK:last * BLOCK] = 0
        delay = int(round(paths[0][1]))
        silent = (np.arange(count) - delay >= first * BLOCK) & (np.arange(count) - delay < last * BLOCK)
        received[silent] = 0
    received = received + noise * (rng.normal(size=count) + 1j * rng.normal(size=count))
    reference = cases.quantize(reference)
    received = cases.quantize(received)
    words = []
    for group in range(0, len(writes), 4):
        words += [(1, w) for w in model.packet(writes[group:group + 4])]
    periods = [0] * len(words)
    for block, block_writes in later:
        packet = model.packet(block_writes)
        words += [(1, w) for w in packet]
        periods += [block] * len(packet)
    words += [(0, model.pack_word(*s)) for s in reference]
    periods += [0] * len(reference)
    if canceller is None:
        canceller = model.Canceller()
    results = canceller.run(received, words, periods)
    return results, received, canceller


def depth(results, received, first, last=None):
    last = len(results) if last is None else last
    error = sum(float(np.sum(r.errors.astype(float) ** 2)) for r in results[first:last])
    carrier = float(np.sum(received[first * BLOCK:last * BLOCK].astype(float) ** 2))
    return 10 * np.log10(max(error, 1.0) / carrier)


def block_depths(results, received):
    return [depth(results, received, k, k + 1) for k in range(len(results))]


def adapt(step=1, smooth=0, freeze=0, leak=0):
    return cases.adapt(step, smooth, freeze, leak)


def taps_of(canceller):
    spectrum = np.zeros(model.POINTS, dtype=complex)
    spectrum[model.bitrev9(np.arange(model.POINTS))] = canceller.weights_r + 1j * canceller.weights_i
    return np.fft.ifft(spectrum) / 2.0 ** 22


def load_taps(canceller, taps):
    spectrum = np.fft.fft(taps) * 2.0 ** 22
    addresses = model.bitrev9(np.arange(model.POINTS))
    canceller.weights_r = np.floor(spectrum.real[addresses] + 0.5).astype(np.int64)
    canceller.weights_i = np.floor(spectrum.imag[addresses] + 0.5).astype(np.int64)


# UNITS

def test_transform_matches_float_fft():
    rng = np.random.default_rng(3)
    x = rng.integers(-20000, 20000, size=(model.POINTS, 2))
    spectrum, shift, _ = model.fft_forward(x, model.peakbits(x))
    got = np.zeros(model.POINTS, dtype=complex)
    got[model.bitrev9(np.arange(model.POINTS))] = (spectrum[:, 0] + 1j * spectrum[:, 1]) * 2.0 ** shift
    exact = np.fft.fft(x[:, 0] + 1j * x[:, 1])
    forward_error = np.abs(got - exact).max() / np.abs(exact).max()
    back, back_shift, _ = model.fft_inverse(spectrum, model.peakbits(spectrum))
    restored = (back[:, 0] + 1j * back[:, 1]) * 2.0 ** (shift + back_shift - 9)
    inverse_error = np.abs(restored - (x[:, 0] + 1j * x[:, 1])).max()
    print("forward error %.2e of peak, round trip error %.1f LSB" % (forward_error, inverse_error))
    assert forward_error < 1e-3
    assert inverse_error < 200


def test_power_format_round_trip():
    values = np.array([0, 1, 4095, 4096, 123456, 2 ** 30 + 12345, 2 ** 42])
    codes = model.power_encode(values)
    back = model.power_value(codes)
    print("power codes", [hex(int(c)) for c in codes])
    assert int(codes[-1]) == 0xFFFF
    assert np.all(np.abs(back[:-1] - values[:-1]) <= np.maximum(values[:-1] >> 11, 0))


def test_parser_rules():
    parser = model.Parser()
    for tag, word in [(1, w) for w in model.packet([(0, adapt(step=0))])]:
        parser.word(tag, word, 0)
    assert len(parser.drops) == 1 and parser.staged == []
    for word in model.packet([(1, 5), (2, 6), (3, 7)]) + model.packet([(4, 1), (4, 2)]):
        parser.word(1, word, 1)
    assert len(parser.drops) == 2 and len(parser.staged) == 3
    config = model.Config()
    parser.apply(config)
    assert config.doppler == 0x60005 and config.delay == 7 and config.frac == 0


def test_rotation_saturates_at_full_scale():
    corners = [(32767, 32767), (-32768, -32768), (32767, -32768)]
    for phase in (128, 384, 640, 896, 100):
        for sample in corners:
            rotated = model.rotate(sample, phase)
            exact = (sample[0] + 1j * sample[1]) * np.exp(2j * np.pi * phase / 1024)
            print("phase %4d %-16s -> %-16s exact (%.0f, %.0f)" % (phase, sample, rotated,
                                                                  exact.real, exact.imag))
            for part, value in zip(rotated, (exact.real, exact.imag)):
                assert -32768 <= part <= 32767
                if abs(value) > 32767:
                    assert part == (32767 if value > 0 else -32768)
    assert model.rotate((32767, 32767), 128) == (0, 32767)


# CANCELLATION

def test_cancels_integer_delay():
    results, received, _ = echo_run(48, [(0.6 * np.exp(0.5j), 37.0)],
                                    [(0, adapt(step=1, smooth=0)), (3, 37)])
    measured = depth(results, received, 40)
    print("integer delay: residual %.1f dB below the carrier" % -measured)
    assert measured < -40


def test_cancels_half_sample_delay():
    results, received, canceller = echo_run(48, [(0.6 * np.exp(-0.3j), 37.5)],
                                            [(0, adapt(step=1, smooth=0)), (3, 38), (4, 0x80)])
    measured = depth(results, received, 40)
    energy = np.abs(taps_of(canceller)) ** 2
    share = energy[model.WINDOW_OFFSET] / energy.sum()
    print("half-sample delay, DELAY 38 and FRAC -128: residual %.1f dB below the carrier, %.3f of the tap energy on tap 128"
          % (-measured, share))
    assert measured < -35
    assert share > 0.7


def test_cancels_doppler_rate():
    rate = 0x0006_8DB8
    results, received, _ = echo_run(48, [(0.6, 37.0)],
                                    [(0, adapt(step=1, smooth=0)), (3, 37),
                                     (1, rate & 0xFFFF), (2, rate >> 16)], rate=rate)
    measured = depth(results, received, 40)
    print("Doppler %.2e turns a sample: residual %.1f dB below the carrier"
          % (rate / 2.0 ** 32, -measured))
    assert measured < -35


def test_loop_stable_over_step_range():
    for step in range(1, 16):
        results, received, canceller = echo_run(24, [(0.9, 20.0)],
                                                [(0, adapt(step=step, smooth=0)), (3, 20)], seed=step)
        depths = block_depths(results, received)
        largest = max(np.abs(canceller.weights_r).max(), np.abs(canceller.weights_i).max())
        print("STEP %2d: last block %6.1f dB, worst block %5.1f dB, largest weight %.3f"
              % (step, depths[-1], max(depths), largest / 2.0 ** 22))
        assert max(depths) <= 0.5
        assert largest < (1 << 23) - 1
        if step <= 2:
            assert depths[-1] < -10


def test_step_zero_is_refused():
    canceller = model.Canceller()
    echo_run(2, [(0.5, 10.0)], [(0, adapt(step=0, smooth=0))], canceller=canceller)
    print("ADAPT after a STEP 0 write: %04x" % canceller.config.adapt)
    assert canceller.config.step == 4


# DESIGN REVIEW CASES

def test_weak_bin_from_reset_keeps_weights_bounded():
    """DR-1: a 40 LSB bin at SMOOTH 6 from reset, run until P has settled."""
    blocks = 1800
    count = blocks * BLOCK
    rng = np.random.default_rng(11)
    n = np.arange(count + 1024)
    tone = 1.3 * np.exp(2j * np.pi * 37 * n / 512)
    reference = cases.quantize(tone)
    received = cases.quantize(0.8 * np.exp(1j) * np.concatenate([np.zeros(25), tone])[:count]
                              + 3.0 * (rng.normal(size=count) + 1j * rng.normal(size=count)))
    words = [(1, w) for w in model.packet([(0, adapt(step=1, smooth=6)), (3, 25)])]
    words += [(0, model.pack_word(*s)) for s in reference]
    canceller = model.Canceller()
    results = canceller.run(received, words, [0] * len(words))
    address = int(np.nonzero(model.bitrev9(np.arange(512)) == 37)[0][0])
    power = int(model.power_value(canceller.power[address]))
    spectrum = canceller.r_mem[address]
    largest = max(np.abs(canceller.weights_r).max(), np.abs(canceller.weights_i).max())
    print("bin 37: |X'| %d LSB, P %d, largest weight %.3f, last block %.1f dB"
          % (np.hypot(*spectrum), power, largest / 2.0 ** 22, depth(results, received, blocks - 8)))
    assert 20 < power < 200
    assert largest < 1 << 21


def test_power_step_across_power_of_two():
    """DR-2: the reference power doubles and halves between blocks."""
    def scale(index):
        return np.where((index // (4 * BLOCK)) % 2 == 1, 2.1, 1.0)

    results, received, canceller = echo_run(60, [(0.6, 30.0)], [(0, adapt(step=1, smooth=0)), (3, 30)],
                                            rms=2500.0, scale=scale,
                                            later=[(20, [(0, adapt(step=1, smooth=2))])])
    exponents = [trace["exp_x"] for trace in canceller.trace]
    depths = block_depths(results, received)
    print("window exponents %s" % exponents[28:])
    print("block depths from 28: %s" % " ".join("%.0f" % d for d in depths[28:]))
    assert len(set(exponents[28:])) >= 2
    assert max(depths[28:]) < -25


def test_muted_carrier_returns_without_divergence():
    results, received, canceller = echo_run(110, [(0.6, 30.0)], [(0, adapt(step=1, smooth=0)), (3, 30)],
                                            mute=(40, 100), later=[(30, [(0, adapt(step=1, smooth=2))])])
    depths = block_depths(results, received)
    largest = max(np.abs(canceller.weights_r).max(), np.abs(canceller.weights_i).max())
    print("depth before mute %.1f dB, after return %s dB, largest weight %.3f"
          % (depths[38], " ".join("%.0f" % d for d in depths[100:]), largest / 2.0 ** 22))
    assert depths[38] < -30
    assert max(depths[101:]) < -30
    assert largest < 1 << 22


def test_leak_clears_forbidden_taps():
    blocks = 300
    error_taps = np.zeros(model.POINTS, dtype=complex)
    error_taps[300] = 0.25
    error_taps[420] = -0.2j
    energies = {}
    for leak in (0, 1):
        canceller = model.Canceller()
        load_taps(canceller, error_taps)
        results, received, canceller = echo_run(blocks, [(0.6, 30.0)],
                                                [(0, adapt(step=1, smooth=0, leak=leak)), (3, 30)],
                                                canceller=canceller)
        taps = taps_of(canceller)
        energies[leak] = float(np.sum(np.abs(taps[256:]) ** 2) / np.sum(np.abs(error_taps) ** 2))
        print("LEAK %d: forbidden-tap energy after %d blocks %.3f of the start, depth %.1f dB"
              % (leak, blocks, energies[leak], depth(results, received, blocks - 8)))
    expected = (1 - 2.0 ** -11) ** (2 * blocks)
    assert energies[0] > 0.99
    assert abs(energies[1] - expected) < 0.02

    weights_r = np.full(model.POINTS, 1 << 21, dtype=np.int64)
    weights_i = np.full(model.POINTS, -(1 << 21), dtype=np.int64)
    zero = np.zeros((model.POINTS, 2), dtype=np.int64)
    for iteration in range(30000):
        weights_r, weights_i = model.pass_c(zero, weights_r, weights_i, 0, 1, 0, 1)
        if max(np.abs(weights_r).max(), np.abs(weights_i).max()) <= 1 << 10:
            break
    print("LEAK 1 alone brings weights of +-0.5 to %d and %d LSB in %d blocks"
          % (weights_r.max(), weights_i.min(), iteration + 1))
    assert max(np.abs(weights_r).max(), np.abs(weights_i).max()) <= 1 << 10


# BENCH CASES

def test_power_fall_case_sits_on_a_step_of_p():
    """The power_fall case leaves P of its bin one below a leading-one step
    after window 2, and one more unit of vN there would change the output."""
    segment = cases.case_power_fall(np.random.default_rng(7))
    info = segment["power_fall"]
    v_p = int(model.power_value(info["p_first"]))
    target = info["target"]
    p_second, shift = cases.fall_shift(v_p, target, 2, 4)
    v_n = v_p - int(model.rnd(v_p - target, 2))
    lifted = int(model.power_encode(v_n + 1))
    lifted_shift = max(int(model.leading_one(model.power_value(lifted))) - 8, 9)
    print("P %04x, v %d: vN %d encodes as %04x (n %d), vN + 1 as %04x (n %d); second tone v %d encodes as %04x"
          % (info["p_first"], target, v_n, int(p_second), int(shift), lifted, lifted_shift,
             info["carry"], int(model.power_encode(info["carry"]))))
    assert (v_p - target) % 4 == 3
    assert int(shift) == 10 and lifted_shift == 11
    assert int(model.power_encode(info["carry"])) == 0x5400 and info["carry"] < 4096 << 8

    # The same stream with P one unit higher after window 2 gives other outputs
    original = model.pass_a
    calls = []

    def lifted_pass_a(*args):
        xp, y, power, peak = original(*args)
        calls.append(1)
        if len(calls) == 2:
            assert int(power[info["address"]]) == int(p_second)
            power = power.copy()
            power[info["address"]] = lifted
        return xp, y, power, peak

    model.pass_a = lifted_pass_a
    try:
        other = cases.case_power_fall(np.random.default_rng(7))
    finally:
        model.pass_a = original
    changed = [k for k, (a, b) in enumerate(zip(segment["results"], other["results"]))
               if a.words() != b.words()]
    print("blocks changed by one unit of P: %s" % changed)
    assert changed and changed[0] <= 4



# THRESHOLD FIELD OF REVISION PCC_ECO

def test_threshold_rule_on_the_power_format():
    # value(P) = m 4**e, so 0x1400 (1024 * 4) and 0x0800 (2048) both lead at bit 11
    codes = np.array([0x0000, 0x0001, 0x0800, 0x1400, 0x1FFF, 0x2400, 0x7FFF, 0xFFFF])
    leads = model.leading_one(model.power_value(codes))
    assert list(leads) == [-1, 0, 11, 12, 13, 14, 25, 41]
    for threshold in range(16):
        skip = model.weight_skip(codes, threshold)
        assert list(skip) == [threshold > 0 and lead < threshold for lead in leads]
    assert not model.weight_skip(codes, 0).any()
    assert list(model.weight_skip(codes, 15)) == [True, True, True, True, True, True, False, False]


def test_skipped_bins_keep_their_weights():
    rng = np.random.default_rng(4)
    gc = rng.integers(-30000, 30000, size=(model.POINTS, 2))
    w_r = rng.integers(-(1 << 23), 1 << 23, size=model.POINTS)
    w_i = rng.integers(-(1 << 23), 1 << 23, size=model.POINTS)
    p16 = rng.integers(0, 1 << 16, size=model.POINTS)
    p16[:4] = [0, 0x0001, 0x03FF, 0x0FFF]
    base = model.pass_c(gc, w_r, w_i, 3, 1, 0, 2)
    for threshold in (0, 1, 9, 12, 15):
        new_r, new_i = model.pass_c(gc, w_r, w_i, 3, 1, 0, 2, p16, threshold)
        skip = model.weight_skip(p16, threshold)
        assert np.array_equal(new_r[skip], w_r[skip]) and np.array_equal(new_i[skip], w_i[skip])
        assert np.array_equal(new_r[~skip], base[0][~skip]) and np.array_equal(new_i[~skip], base[1][~skip])
    assert np.count_nonzero(model.weight_skip(p16, 12)) > 4


def test_threshold_zero_and_base_revision_are_bit_exact():
    paths = [(0.6 * np.exp(0.3j), 40.0)]
    results, received, _ = echo_run(8, paths, [(0, adapt(step=1)), (3, 40)], mute=(3, 5))
    for revision, field in (("pcc_eco", 0), ("pcc", 15), ("pcc", 6)):
        other, _, _ = echo_run(8, paths, [(0, adapt(step=1) | field << 12), (3, 40)], mute=(3, 5),
                               canceller=model.Canceller(revision))
        assert [r.words() for r in other] == [r.words() for r in results]


def test_threshold_skips_weak_bins_from_its_boundary_on():
    paths = [(0.6 * np.exp(0.3j), 40.0)]
    writes = [(0, adapt(step=1)), (3, 40)]
    later = [(3, [(0, adapt(step=1) | 15 << 12)])]
    base, received, _ = echo_run(8, paths, writes, mute=(3, 5), later=later)
    eco, _, canceller = echo_run(8, paths, writes, mute=(3, 5), later=later,
                                 canceller=model.Canceller("pcc_eco"))
    changed = [k for k, (a, b) in enumerate(zip(base, eco)) if a.words() != b.words()]
    print("blocks changed by a threshold of 15 from t(3): %s" % changed)
    assert changed and changed[0] == 5
    assert all(((r.status[3] >> 28) & 0xF) == 0 for r in eco)
    assert canceller.config.threshold == 15


def test_eco_threshold_case_tells_the_rule_apart():
    segment = eco_cases.case_threshold()
    findings = eco_cases.check_threshold(segment)
    for name, blocks in findings.items():
        print("%s: blocks %s differ" % (name, blocks))
    assert findings["against base"][0] == eco_cases.FIRST_SKIP_BLOCK + 2


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-s", "-q"]))
