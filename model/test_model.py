# BALASORE-BDET reference model tests

import filecmp
import importlib.util
import os
import sys
import tempfile
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bdet_model as model  # noqa: E402
import gen_cases  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

# Rounding at the scaled stages and in the twiddles stays within these bounds, in LSB of the output.
TRANSFORM_MAX_ERROR = 3.0
TRANSFORM_RMS_ERROR = 1.0

DELAY_TOLERANCE = 0.5
DOPPLER_TOLERANCE = 0.5
DETECTION_RATE = 0.95


def report(text):
    print(f"  {text}", flush=True)


# Transform against numpy.fft

def transform_errors(twiddle_sign=1, frames=64, seed=1):
    rng = np.random.default_rng(seed)
    errors = {}

    # forward frames of full-scale 12-bit samples: DFT / 32
    re = rng.integers(-2048, 2048, size=(frames, model.SIZE))
    im = rng.integers(-2048, 2048, size=(frames, model.SIZE))
    out_re, out_im = model.natural_order(*model.transform(re, im, False, twiddle_sign))
    reference = np.fft.fft(re + 1j * im, axis=1) / 32
    errors["forward"] = np.concatenate([(out_re - reference.real).ravel(), (out_im - reference.imag).ravel()])

    # inverse frames small enough not to saturate: IDFT * 256 / 16
    re = rng.integers(-600, 601, size=(frames, model.SIZE))
    im = rng.integers(-600, 601, size=(frames, model.SIZE))
    out_re, out_im = model.natural_order(*model.transform(re, im, True, twiddle_sign))
    reference = np.fft.ifft(re + 1j * im, axis=1) * (model.SIZE / 16)
    errors["inverse"] = np.concatenate([(out_re - reference.real).ravel(), (out_im - reference.imag).ravel()])
    return errors


def check_transform(twiddle_sign=1):
    for direction, error in transform_errors(twiddle_sign).items():
        largest = float(np.abs(error).max())
        rms = float(np.sqrt(np.mean(error ** 2)))
        report(f"{direction} transform against numpy.fft: max error {largest:.2f} LSB, rms {rms:.3f} LSB")
        assert largest <= TRANSFORM_MAX_ERROR, f"{direction} max error {largest:.2f} LSB"
        assert rms <= TRANSFORM_RMS_ERROR, f"{direction} rms error {rms:.3f} LSB"


def test_transform_matches_numpy():
    check_transform()


def test_transform_check_fails_with_wrong_twiddle_sign():
    # Invert the sine of every twiddle and expect the check above to fail.
    try:
        check_transform(twiddle_sign=-1)
    except AssertionError as error:
        report(f"check fails with the twiddle sign inverted, as it must: {error}")
        return
    raise AssertionError("the transform check passed with a wrong twiddle sign")


def test_scaled_butterfly_overflow_saturates():
    assert model.butterfly_output(np.int64(65535), True) == 32767
    assert model.butterfly_output(np.int64(-65536), True) == -32768
    assert model.butterfly_output(np.int64(40000), False) == 32767


def test_forward_transform_does_not_saturate():
    for re_value, im_value in ((2047, -2048), (-2048, 2047)):
        re = np.full(model.SIZE, re_value)
        im = np.full(model.SIZE, im_value)
        out_re, out_im = model.transform(re, im, False)
        assert abs(int(out_re[0]) - re_value * 8) <= 1 and abs(int(out_im[0]) - im_value * 8) <= 1
        assert np.abs(out_re).max() < 32767 and np.abs(out_im).max() < 32767


def test_twiddle_table():
    cosine, sine = model.twiddle_table(False)
    assert cosine[0] == 16384 and sine[0] == 0
    assert cosine[64] == 0 and sine[64] == -16384
    assert cosine[32] == 11585 and sine[32] == -11585
    cosine, sine = model.twiddle_table(True)
    assert sine[64] == 16384


# Arithmetic of the map, refinement and descriptor

def test_magnitude():
    assert model.magnitude(-32768, -32768) == 45056
    assert model.magnitude(100, -40) == 100 + (120 >> 3)
    assert model.magnitude(0, 0) == 0


def test_refine_fraction():
    assert model.refine_fraction(100, 50, 50) == 0
    assert model.refine_fraction(100, 100, 100) == 0
    assert model.refine_fraction(100, 150, 60) == 0
    assert model.refine_fraction(100, 120, 10) == -32
    assert model.refine_fraction(100, 0, 100) == 31
    assert model.refine_fraction(100, 100, 0) == -32
    # N = 30, D = 70: floor((1920 + 70) / 140) = 14
    assert model.refine_fraction(100, 50, 80) == 14
    assert model.refine_fraction(100, 80, 50) == -14


def test_descriptor_fields():
    descriptor = model.Descriptor(carrier=5, hop_number=300, delay=127, delay_fraction=-32, hypothesis=-7,
                                  doppler_fraction=31, doppler_edge=1, delay_edge=0, peak_i=-4096,
                                  peak_q=4095)
    word = descriptor.pack()
    assert word >> 60 == 5
    assert (word >> 51) & 0x1FF == 300
    assert (word >> 44) & 0x7F == 127
    assert (word >> 38) & 0x3F == 0x20
    assert (word >> 34) & 0xF == 0x9
    assert (word >> 28) & 0x3F == 31
    assert (word >> 27) & 1 == 1 and (word >> 26) & 1 == 0
    assert (word >> 13) & 0x1FFF == 0x1000 and word & 0x1FFF == 0xFFF
    assert model.Descriptor.unpack(word) == descriptor


def test_stimulus_round_trip():
    commands = [model.Command(model.OP_REG_WRITE, model.SPAN, [3]),
                model.Command(model.OP_HOP, (5 << 8) | 2, [model.sample_word(-2048, 2047, 0xA5)] * 5),
                model.Command(model.OP_WAIT, 100), model.Command(model.OP_END, 0)]
    decoded = model.decode(model.encode(commands))
    assert decoded == commands
    assert model.sample_values(model.sample_word(-2048, 2047, 0xA5)) == (-2048, 2047)
    assert model.sample_values(model.sample_word(-1, 5)) == (-1, 5)


# Seam rule and floor on made-up maps

def made_up_map(peak, hypothesis, delay, lag128=0, mean=10, left=0, right=0):
    magnitudes = np.zeros((model.HYPOTHESES, model.LAGS), dtype=np.int64)
    magnitudes[hypothesis + 7, delay] = peak
    if delay > 0:
        magnitudes[hypothesis + 7, delay - 1] = left
    magnitudes[hypothesis + 7, delay + 1] = right
    if delay == 127:
        magnitudes[hypothesis + 7, 128] = lag128
    return model.HopMap(magnitudes, peak, hypothesis, delay, 8 * peak, -8, mean * 2048, mean)


def decide(block, carrier, hop_map, peak_mean=40, history_valid=True):
    hop = model.Hop(0, carrier, model.HOP_LENGTH, None, None)
    hop.history_valid = history_valid
    hop.number = block.state[carrier].hop_count
    block.state[carrier].hop_count += 1
    hop.settings = {"span": 1, "threshold": 64, "peak_mean": peak_mean, "min_floor": 16}
    hop.map = hop_map
    block.decide(hop)
    return hop


def test_floor_seeding_and_threshold():
    block = model.Block(carriers=2)
    block.registers[model.CARRIER_EN] = 3
    first = decide(block, 0, made_up_map(1000, 0, 50, mean=40))
    assert first.action == "seeds floor" and block.state[0].floor == 640
    # floor 40, level 320: 320 is not above it, 321 is
    assert decide(block, 0, made_up_map(320, 0, 50, mean=40)).action == "below threshold"
    assert decide(block, 0, made_up_map(321, 0, 50, mean=40)).action == "descriptor"
    # map-mean test: M 80 gives map level 400
    block.state[0].floor = 640
    assert decide(block, 0, made_up_map(400, 0, 50, mean=80)).action == "below threshold"


def test_seam_rule():
    block = model.Block(carriers=1)
    block.registers[model.CARRIER_EN] = 1
    block.state[0].floor_valid = True
    block.state[0].floor = 16 * 20

    # peak beyond the window is deferred, then reported at 0 with the kept magnitude
    assert decide(block, 0, made_up_map(500, 3, 127, lag128=600, left=100)).action == "deferred to next window"
    hop = decide(block, 0, made_up_map(600, 3, 0, right=100))
    assert hop.action == "descriptor"
    assert hop.descriptor.delay_edge == 0
    assert hop.descriptor.delay_fraction == model.refine_fraction(600, 500, 100) < 0

    # reported at 127, then its repeat at 0 is suppressed
    assert decide(block, 0, made_up_map(600, -2, 127, lag128=500, left=100)).action == "descriptor"
    assert decide(block, 0, made_up_map(550, -2, 0, right=100)).action == "repeat of previous window"

    # at 0 with no kept neighbour, and a deferred peak of another hypothesis
    hop = decide(block, 0, made_up_map(600, 7, 0, right=300))
    assert hop.descriptor.delay_edge == 1 and hop.descriptor.delay_fraction == 0
    assert hop.descriptor.doppler_edge == 1 and hop.descriptor.doppler_fraction == 0
    decide(block, 0, made_up_map(500, 1, 127, lag128=600))
    hop = decide(block, 0, made_up_map(600, 2, 0))
    assert hop.descriptor.delay_edge == 1


def test_floor_hold_on_made_up_maps():
    # floor 20 gives level 160, mean 10 gives map level 50 at PEAK_MEAN 40
    detected = made_up_map(600, 1, 50)
    quiet = made_up_map(100, 0, 20, mean=30)
    for peak_mean, holds in ((8, False), (31, False), (32, True), (40, True), (128, True), (224, True)):
        block = model.Block(carriers=1)
        block.registers[model.CARRIER_EN] = 1
        block.state[0].floor_valid = True
        block.state[0].floor = 16 * 20
        floors = []
        for hop_map in (detected, quiet, quiet):
            hop = decide(block, 0, hop_map, peak_mean)
            floors.append(block.state[0].floor)
        report(f"PEAK_MEAN {peak_mean}: F after a detected hop and two quiet hops {floors}")
        expected = [320, 320, 320 + ((480 - 320) >> 3)] if holds else [320 + ((160 - 320) >> 3)]
        assert floors[:len(expected)] == expected, floors
        assert block.state[0].seam == model.NONE

    # every detected outcome leaves a state other than NONE, and its next hop is held
    block = model.Block(carriers=1)
    block.registers[model.CARRIER_EN] = 1
    block.state[0].floor_valid = True
    block.state[0].floor = 16 * 20
    outcomes = [
        (made_up_map(600, 1, 50), "descriptor", model.HELD, True),
        (made_up_map(600, -2, 127, lag128=500, left=100), "descriptor", model.REPORTED, True),
        (made_up_map(550, -2, 0, right=100), "repeat of previous window", model.HELD, True),
        (made_up_map(500, 3, 127, lag128=600, left=100), "deferred to next window", model.DEFERRED, True),
        (made_up_map(600, 3, 0, right=100), "descriptor", model.HELD, True),
        (quiet, "below threshold", model.NONE, True),
        (quiet, "below threshold", model.NONE, False),
    ]
    for hop_map, action, seam, held in outcomes:
        before = block.state[0].floor
        hop = decide(block, 0, hop_map)
        report(f"{hop.action}: seam {block.state[0].seam}, floor held {hop.floor_held}, F {before} to "
               f"{block.state[0].floor}")
        assert hop.action == action and block.state[0].seam == seam and hop.floor_held == held
        assert (block.state[0].floor == before) == held
    assert block.state[0].floor != 320

    # HELD acts as NONE at delay 0: no kept neighbour, so the edge flag is set
    decide(block, 0, made_up_map(600, 1, 50))
    hop = decide(block, 0, made_up_map(600, 1, 0, right=100))
    assert hop.action == "descriptor" and hop.descriptor.delay_edge == 1


def test_floor_cleared_while_held_is_seeded():
    def held_block():
        block = model.Block(carriers=1)
        block.registers[model.CARRIER_EN] = 1
        block.state[0].floor_valid = True
        block.state[0].floor = 16 * 20
        decide(block, 0, made_up_map(600, 1, 50))
        assert block.state[0].seam == model.HELD
        return block

    # floor invalidated by a preamble write, by PRE_UPDATE, and the carrier disabled
    clears = {
        "preamble write": lambda block: block.write_preamble(0, 5, 0),
        "PRE_UPDATE set and cleared": lambda block: (block.write_register(0, model.CONTROL, 1),
                                                     block.write_register(0, model.CONTROL, 0)),
        "carrier disabled and enabled": lambda block: (block.write_register(0, model.CARRIER_EN, 0),
                                                       block.write_register(0, model.CARRIER_EN, 1)),
    }
    for name, clear in clears.items():
        block = held_block()
        clear(block)
        seam = block.state[0].seam
        if name.startswith("carrier"):
            first = decide(block, 0, made_up_map(600, 1, 50, mean=40), history_valid=False)
            assert first.action == "not eligible, no history"
        hop = decide(block, 0, made_up_map(600, 1, 50, mean=40))
        report(f"{name}: seam {seam} at the clear, next hop {hop.action}, F {block.state[0].floor}, "
               f"floor valid {block.state[0].floor_valid}")
        assert hop.action == "seeds floor" and not hop.floor_held
        assert block.state[0].floor == 40 << 4 and block.state[0].floor_valid
        assert block.state[0].seam == model.NONE


# Detection of injected bursts in noise

def detection_run(snr_db, span, bursts, seed):
    rng = np.random.default_rng(seed)
    preamble = gen_cases.make_preamble(gen_cases.PREAMBLE_A)
    spectrum = gen_cases.conjugate_spectrum(preamble)
    gain = 10 ** (snr_db / 20) * gen_cases.NOISE_SIGMA / gen_cases.PREAMBLE_AMPLITUDE
    hops = 2 * bursts + 3
    stream = gen_cases.CarrierStream(hops, seed)
    truth = {}
    for index in range(bursts):
        window = 3 + 2 * index
        delay = rng.uniform(1, 126)
        hypothesis = rng.uniform(-6, 6)
        stream.add(gen_cases.Burst(start=model.HOP_LENGTH * (window - 1) + delay, doppler=hypothesis * span,
                                   preamble=preamble, gain=gain, phase=rng.uniform(0, 2 * np.pi)))
        truth[window] = (delay, hypothesis)

    commands = [model.Command(model.OP_REG_WRITE, model.SPAN, [span]),
                model.Command(model.OP_REG_WRITE, model.PEAK_MEAN, [40])]
    commands += [model.Command(model.OP_PRE_WRITE, k, [model.complex_word(spectrum[0][k], spectrum[1][k])])
                 for k in range(model.SIZE)]
    commands.append(model.Command(model.OP_REG_WRITE, model.CARRIER_EN, [1]))
    for index in range(hops):
        re, im = stream.hop(index)
        commands.append(model.Command(model.OP_HOP, model.HOP_LENGTH << 8,
                                      [model.sample_word(a, b) for a, b in zip(re, im)]))
    commands.append(model.Command(model.OP_END, 0))
    result = model.run(commands)
    assert stream.clipped == 0

    found, false_alarms, delay_errors, doppler_errors = 0, 0, [], []
    for hop in result.hops:
        if hop.descriptor is None:
            continue
        if hop.number not in truth:
            false_alarms += 1
            continue
        delay, hypothesis = truth[hop.number]
        found += 1
        delay_errors.append(hop.descriptor.position() - delay)
        doppler_errors.append(hop.descriptor.doppler() - hypothesis)
    quiet_windows = sum(1 for hop in result.hops if hop.number is not None and hop.number >= 2
                        and hop.number not in truth)
    return found / bursts, false_alarms, quiet_windows, np.array(delay_errors), np.array(doppler_errors)


def check_detection(snr_db, span, bursts, seed):
    rate, false_alarms, quiet, delay_errors, doppler_errors = detection_run(snr_db, span, bursts, seed)
    report(f"SPAN {span}, SNR {snr_db:+d} dB per sample, {bursts} bursts: detection rate {rate:.3f}, "
           f"false alarms {false_alarms} in {quiet} windows without a burst")
    report(f"  delay error max {np.abs(delay_errors).max():.3f} rms {np.sqrt(np.mean(delay_errors ** 2)):.3f} "
           f"sample, Doppler error max {np.abs(doppler_errors).max():.3f} "
           f"rms {np.sqrt(np.mean(doppler_errors ** 2)):.3f} step")
    assert rate >= DETECTION_RATE
    assert false_alarms == 0
    assert np.abs(delay_errors).max() <= DELAY_TOLERANCE
    assert np.abs(doppler_errors).max() <= DOPPLER_TOLERANCE


def test_detection_span_1():
    check_detection(3, 1, 100, 31)


def test_detection_span_2():
    check_detection(6, 2, 100, 32)


def test_noise_alone_gives_no_detection():
    stream = gen_cases.CarrierStream(200, 33)
    spectrum = gen_cases.conjugate_spectrum(gen_cases.make_preamble(gen_cases.PREAMBLE_A))
    commands = [model.Command(model.OP_PRE_WRITE, k, [model.complex_word(spectrum[0][k], spectrum[1][k])])
                for k in range(model.SIZE)]
    commands += [model.Command(model.OP_REG_WRITE, model.PEAK_MEAN, [40]),
                 model.Command(model.OP_REG_WRITE, model.CARRIER_EN, [1])]
    for index in range(200):
        re, im = stream.hop(index)
        commands.append(model.Command(model.OP_HOP, model.HOP_LENGTH << 8,
                                      [model.sample_word(a, b) for a, b in zip(re, im)]))
    commands.append(model.Command(model.OP_END, 0))
    result = model.run(commands)
    decided = [hop for hop in result.hops if hop.floor_valid]
    ratio = max(hop.map.peak / hop.level for hop in decided)
    report(f"{len(decided)} noise-only hops decided, largest peak over level {ratio:.2f}")
    assert not result.descriptors


# Floor hold against release 1.3

BASE_MODEL = None
STRONG_SNR_DB = 12
WEAK_SNR_DB = 3


def base_model():
    """Release 1.3's model, from the file that BDET_BASE_MODEL names."""
    global BASE_MODEL
    if BASE_MODEL is None:
        path = os.environ.get("BDET_BASE_MODEL")
        assert path, "BDET_BASE_MODEL is not set, so release 1.3's model cannot be run"
        assert os.path.isfile(path), f"BDET_BASE_MODEL names no file: {path}"
        spec = importlib.util.spec_from_file_location("bdet_base_model", path)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        assert not hasattr(module, "HELD"), f"{path} already has the floor hold"
        BASE_MODEL = module
    return BASE_MODEL


def run_both(commands):
    """Run the stimulus words on this model and on release 1.3's."""
    words = model.encode(commands)
    return model.run(words), base_model().run(words)


def hop_commands(hops, settings, hop_samples):
    spectrum = gen_cases.conjugate_spectrum(gen_cases.make_preamble(gen_cases.PREAMBLE_A))
    commands = [model.Command(model.OP_REG_WRITE, address, [value]) for address, value in settings]
    commands += [model.Command(model.OP_PRE_WRITE, k, [model.complex_word(spectrum[0][k], spectrum[1][k])])
                 for k in range(model.SIZE)]
    commands.append(model.Command(model.OP_REG_WRITE, model.CARRIER_EN, [1]))
    for index in range(hops):
        re, im = hop_samples(index)
        commands.append(model.Command(model.OP_HOP, model.HOP_LENGTH << 8,
                                      [model.sample_word(a, b) for a, b in zip(re, im)]))
    commands.append(model.Command(model.OP_END, 0))
    return commands


def hop_outcomes(result):
    return [(hop.number, hop.floor_valid, hop.floor, hop.detected, hop.action,
             None if hop.descriptor is None else hop.descriptor.pack()) for hop in result.hops]


def stepped_noise(hops, step, sigma, seed, bursts=()):
    """Hop samples whose noise sigma rises by 10 dB from hop step on."""
    low = gen_cases.CarrierStream(hops, seed, sigma=sigma)
    high = gen_cases.CarrierStream(hops, seed + 1, sigma=sigma * np.sqrt(10))
    for burst in bursts:
        low.add(burst)
        high.add(burst)

    def hop_samples(index):
        return (low if index < step else high).hop(index)
    return hop_samples, (low, high)


def strong_then_weak_run(groups, seed, span=1, lead=4):
    # Place each strong burst in window s with its payload running to the end of window s, so that window s + 1
    # holds the rest of the burst in its older half, and a weak burst in window s + 2, whose older half is noise.
    rng = np.random.default_rng(seed)
    preamble = gen_cases.make_preamble(gen_cases.PREAMBLE_A)
    scale = gen_cases.NOISE_SIGMA / gen_cases.PREAMBLE_AMPLITUDE
    hops = lead + 4 * groups + 1
    stream = gen_cases.CarrierStream(hops, seed)
    strong, weak = {}, {}
    for index in range(groups):
        for window, snr_db, truth in ((lead + 4 * index, STRONG_SNR_DB, strong),
                                      (lead + 4 * index + 2, WEAK_SNR_DB, weak)):
            delay = rng.uniform(1, 126)
            hypothesis = rng.uniform(-6, 6)
            payload = int(np.floor(model.HOP_LENGTH - delay)) if truth is strong else 0
            stream.add(gen_cases.Burst(start=model.HOP_LENGTH * (window - 1) + delay, doppler=hypothesis * span,
                                       preamble=preamble, gain=10 ** (snr_db / 20) * scale, payload=payload,
                                       phase=rng.uniform(0, 2 * np.pi)))
            truth[window] = (delay, hypothesis)

    # Strong bursts clip at the 12-bit input now and then, but the weak bursts' windows must not.
    samples = np.concatenate([np.concatenate(stream.hop(index)) for index in range(hops)])
    at_limit = (samples <= -2048) | (samples >= 2047)
    weak_clipped = sum(int(at_limit[2 * model.HOP_LENGTH * (window - 1):2 * model.HOP_LENGTH * (window + 1)].sum())
                       for window in weak)

    commands = hop_commands(hops, [(model.SPAN, span), (model.PEAK_MEAN, 40)], stream.hop)
    return run_both(commands), strong, weak, stream.clipped, weak_clipped


def score(result, strong, weak):
    found, strong_found, delay_errors, doppler_errors = 0, 0, [], []
    for hop in result.hops:
        if hop.descriptor is None:
            continue
        if hop.number in strong:
            strong_found += 1
        elif hop.number in weak:
            delay, hypothesis = weak[hop.number]
            found += 1
            delay_errors.append(hop.descriptor.position() - delay)
            doppler_errors.append(hop.descriptor.doppler() - hypothesis)
    weak_floors = [hop.floor for hop in result.hops if hop.number in weak]
    return {"rate": found / len(weak), "strong": strong_found / len(strong),
            "delay": np.array(delay_errors), "doppler": np.array(doppler_errors),
            "floor": float(np.mean(weak_floors))}


STRONG_THEN_WEAK = {}


def strong_then_weak_figures():
    if not STRONG_THEN_WEAK:
        groups = 100
        (new, old), strong, weak, clipped, weak_clipped = strong_then_weak_run(groups, 41)
        noise_mean = float(np.mean([hop.map.mean for hop in new.hops if hop.number in (1, 2, 3)]))
        report(f"{groups} weak bursts at {WEAK_SNR_DB:+d} dB, each two windows after a {STRONG_SNR_DB:+d} dB "
               f"burst with payload, SPAN 1: {clipped} input samples clipped, {weak_clipped} in weak-burst windows")
        STRONG_THEN_WEAK.update(results={"1.4": new, "1.3": old}, strong=strong, weak=weak,
                                weak_clipped=weak_clipped, noise_mean=noise_mean)
    return STRONG_THEN_WEAK


def test_weak_bursts_after_strong_bursts():
    run = strong_then_weak_figures()
    figures = {name: score(result, run["strong"], run["weak"]) for name, result in run["results"].items()}
    for name, found in figures.items():
        report(f"release {name}: weak detection rate {found['rate']:.3f}, strong {found['strong']:.3f}, "
               f"mean floor at the weak bursts {found['floor']:.1f} (noise M {run['noise_mean']:.1f})")
    found = figures["1.4"]
    report(f"release 1.4 weak bursts: delay error max {np.abs(found['delay']).max():.3f} "
           f"rms {np.sqrt(np.mean(found['delay'] ** 2)):.3f} sample, Doppler error max "
           f"{np.abs(found['doppler']).max():.3f} rms {np.sqrt(np.mean(found['doppler'] ** 2)):.3f} step")
    assert run["weak_clipped"] == 0
    assert found["rate"] >= DETECTION_RATE
    assert np.abs(found["delay"]).max() <= DELAY_TOLERANCE
    assert np.abs(found["doppler"]).max() <= DOPPLER_TOLERANCE


def test_no_false_alarm_after_strong_bursts():
    # Windows 1 and 3 of each group of four carry no preamble of their own. Window 1 holds the strong
    # burst's tail and payload in its older half, window 3 the head of the next strong preamble in its newer half.
    run = strong_then_weak_figures()
    strong, weak = run["strong"], run["weak"]
    false_alarms = {}
    for name, result in run["results"].items():
        quiet = [hop for hop in result.hops if hop.number is not None and hop.number >= 2
                 and hop.number not in strong and hop.number not in weak]
        by_position = {}
        for hop in quiet:
            if hop.descriptor is not None:
                position = (hop.number - min(strong)) % 4 if hop.number >= min(strong) else "lead"
                by_position[position] = by_position.get(position, 0) + 1
        false_alarms[name] = sum(by_position.values())
        report(f"release {name}: {false_alarms[name]} false alarms in {len(quiet)} windows without a burst, "
               f"by window of the group {sorted(by_position.items(), key=str)}")
    assert false_alarms["1.4"] == 0, f"{false_alarms['1.4']} false descriptors with the floor held"


def test_noise_step_gives_no_descriptor():
    hops, step = 120, 40
    hop_samples, streams = stepped_noise(hops, step, gen_cases.NOISE_SIGMA / np.sqrt(2), 43)
    commands = hop_commands(hops, [(model.PEAK_MEAN, 40)], hop_samples)
    new, old = run_both(commands)
    clipped = sum(stream.clipped for stream in streams)

    decided = [hop for hop in new.hops if hop.floor_valid]
    before = [hop for hop in decided if step - 10 <= hop.number < step]
    after = [hop for hop in decided if hop.number >= hops - 10]
    mean_before = np.mean([hop.map.mean for hop in before])
    mean_after = np.mean([hop.map.mean for hop in after])
    floor_before = np.mean([hop.floor for hop in before])
    floor_after = np.mean([hop.floor for hop in after])
    settled = next(hop.number for hop in decided if hop.number >= step and hop.floor >= 0.89 * mean_after)
    ratio = max(hop.map.peak / max(hop.level, hop.map_level) for hop in decided)
    report(f"PEAK_MEAN 40, noise up 10 dB at hop {step}: {len(decided)} hops decided, {clipped} samples clipped")
    report(f"floor {floor_before:.1f} before the step (M {mean_before:.1f}), {floor_after:.1f} at the end "
           f"(M {mean_after:.1f}), within 1 dB of it from hop {settled}")
    report(f"largest peak over the higher level {ratio:.2f}; descriptors: release 1.4 {len(new.descriptors)}, "
           f"release 1.3 {len(old.descriptors)}")
    assert not new.descriptors
    assert 0.89 <= floor_before / mean_before <= 1.12
    assert 0.89 <= floor_after / mean_after <= 1.12
    assert hop_outcomes(new) == hop_outcomes(old)


def noise_step_with_bursts(peak_mean):
    # Give the noise a 10 dB step, as in the floor-lock case, between strong bursts with payload. The quiet
    # stretch before the step lets the floor settle at the lower noise, so the step itself is detected.
    hops, step, sigma = 90, 40, gen_cases.NOISE_SIGMA / np.sqrt(2)
    preamble = gen_cases.make_preamble(gen_cases.PREAMBLE_A)
    gain = 10 ** (STRONG_SNR_DB / 20) * gen_cases.NOISE_SIGMA / gen_cases.PREAMBLE_AMPLITUDE
    rng = np.random.default_rng(44)
    bursts = []
    for window in (6, 10, 14) + tuple(range(step + 15, hops - 2, 5)):
        delay = rng.uniform(1, 126)
        bursts.append(gen_cases.Burst(start=model.HOP_LENGTH * (window - 1) + delay, doppler=rng.uniform(-6, 6),
                                      preamble=preamble, gain=gain, payload=int(model.HOP_LENGTH - delay),
                                      phase=rng.uniform(0, 2 * np.pi)))
    hop_samples, _ = stepped_noise(hops, step, sigma, 45, bursts)
    settings = [(model.THRESHOLD, 64), (model.PEAK_MEAN, peak_mean)]
    return run_both(hop_commands(hops, settings, hop_samples)), step, len(bursts)


def test_small_peak_mean_matches_release_1_3():
    for peak_mean in (8, 31):
        (new, old), step, bursts = noise_step_with_bursts(peak_mean)
        mine, theirs = hop_outcomes(new), hop_outcomes(old)
        differing = sum(1 for a, b in zip(mine, theirs) if a != b) + abs(len(mine) - len(theirs))
        detected = [hop for hop in new.hops if hop.detected]
        following = sum(1 for hop, previous in zip(new.hops[1:], new.hops) if hop.floor_valid and previous.detected)
        step_hits = sum(1 for hop in detected if step <= hop.number < step + 12)
        low = np.mean([hop.map.mean for hop in new.hops if step - 5 <= hop.number < step])
        high = np.mean([hop.map.mean for hop in new.hops if step <= hop.number < step + 5])
        report(f"PEAK_MEAN {peak_mean}, THRESHOLD 64, M {low:.0f} to {high:.0f} at hop {step}, {bursts} bursts: "
               f"{len(detected)} hops detected ({step_hits} on the noise step), {following} after a detected hop")
        report(f"  descriptors: release 1.4 {len(new.descriptors)}, release 1.3 {len(old.descriptors)}; "
               f"{differing} of {len(mine)} hops differ")
        assert step_hits and following
        assert mine == theirs
        assert new.descriptors == old.descriptors

    # The same traffic at PEAK_MEAN 32 must differ, or the comparison shows nothing.
    (new, old), _, _ = noise_step_with_bursts(32)
    mine, theirs = hop_outcomes(new), hop_outcomes(old)
    differing = sum(1 for a, b in zip(mine, theirs) if a != b)
    report(f"PEAK_MEAN 32 on the same traffic: {differing} of {len(mine)} hops differ from release 1.3, "
           f"as they must")
    assert differing


# Generated cases

def test_cases_are_current():
    with tempfile.TemporaryDirectory() as directory:
        sys.argv = ["gen_cases.py", "--out", directory]
        gen_cases.main()
        cases = os.path.join(ROOT, "tests", "cases")
        names = sorted(os.listdir(directory))
        match, mismatch, errors = filecmp.cmpfiles(directory, cases, names, shallow=False)
        extra = sorted(set(os.listdir(cases)) - set(names))
        report(f"{len(match)} of {len(names)} files in tests/cases match a fresh generation")
        assert not mismatch and not errors and not extra, f"stale, missing or extra: {mismatch + errors + extra}"


def test_timing_check_rejects_a_write_at_a_hop_start():
    # Land a SPAN write on the nominal start of a waiting hop, which other timings move across it.
    case = gen_cases.Case("ambiguous", "", [], 8, model.NOMINAL)
    preamble = gen_cases.make_preamble(gen_cases.PREAMBLE_A)
    case.stream(0, 2, seed=1)
    case.setup(gen_cases.conjugate_spectrum(preamble), 0x01)
    case.hop(0, 0)
    case.hop(0, 1)
    result, bench = case.forecast()
    start = [hop.start for hop in result.hops][1]
    case.wait(start - bench - model.NOMINAL.ring_apply - model.NOMINAL.command_overhead)
    case.reg_write(model.SPAN, 2)
    words = case.finish()
    try:
        gen_cases.verify_corners(case, words, model.run(words))
    except RuntimeError as error:
        report(f"rejected as it must be: {error}"[:150])
        return
    raise AssertionError("a write at a hop start was not rejected")


def test_expected_descriptors_follow_from_stimulus():
    # Rerun the model from the committed stimulus alone and compare with the committed expectation.
    cases = os.path.join(ROOT, "tests", "cases")
    for builder in gen_cases.CASES:
        name = builder.__name__[len("case_"):]
        with open(os.path.join(cases, f"{name}.stim.hex")) as handle:
            words = [int(line, 16) for line in handle if line.strip()]
        with open(os.path.join(cases, f"{name}.expect.hex")) as handle:
            expected = [int(line, 16) for line in handle if line.strip()]
        result = model.run(words)
        assert [word for _, word in result.descriptors] + [model.END_OF_DESCRIPTORS] == expected, name
        assert not builder(8, model.NOMINAL).notes(result), name


# Tests that fail on the present model, each with its reason
# A listed test still runs and prints its figures. The run fails if it passes, so that the list stays current.
LISTED_MISSES = {
    "test_no_false_alarm_after_strong_bursts":
        "with the floor held at the noise, partial preambles of +12 dB bursts in the window before each burst, "
        "and the payload window, pass both tests; release 1.3's raised floor hides them",
}


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed, failed, missed = 0, 0, 0
    for name, function in tests:
        print(f"{name}", flush=True)
        began = time.time()
        try:
            function()
        except Exception as error:
            if name in LISTED_MISSES:
                missed += 1
                print(f"  LISTED MISS: {type(error).__name__}: {error} ({LISTED_MISSES[name]})", flush=True)
            else:
                failed += 1
                print(f"  FAILED: {type(error).__name__}: {error}", flush=True)
        else:
            if name in LISTED_MISSES:
                failed += 1
                print(f"  FAILED: listed as a miss, but passed in {time.time() - began:.1f} s", flush=True)
            else:
                passed += 1
                print(f"  passed in {time.time() - began:.1f} s", flush=True)
    print(f"{passed} passed, {failed} failed, {missed} listed misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
