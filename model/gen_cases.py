#!/usr/bin/env python3
# BALASORE-BDET testbench case generator

import argparse
import importlib.util
import os
import sys
from dataclasses import dataclass, replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bdet_model as model  # noqa: E402

GENERATOR = "model/gen_cases.py"
NOISE_SIGMA = 224.0
PREAMBLE_AMPLITUDE = 448
INTERPOLATION_HALF_SPAN = 16


# Signal model

def make_preamble(seed, length=model.HOP_LENGTH, amplitude=PREAMBLE_AMPLITUDE):
    rng = np.random.default_rng(seed)
    bits_i = rng.integers(0, 2, length) * 2 - 1
    bits_q = rng.integers(0, 2, length) * 2 - 1
    return (bits_i + 1j * bits_q) * amplitude


def conjugate_spectrum(preamble):
    padded = np.zeros(model.SIZE, dtype=complex)
    padded[:len(preamble)] = preamble
    spectrum = np.conj(np.fft.fft(padded))
    largest = max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
    scaled = spectrum * (32767.0 / largest)
    re = model.round_half_away(scaled.real)
    im = model.round_half_away(scaled.imag)
    assert np.abs(re).max() <= 32767 and np.abs(im).max() <= 32767
    return re, im


@dataclass
class Burst:
    start: float                 # first preamble sample, in samples of the carrier's stream
    doppler: float               # offset in bins of the 256-point window
    preamble: np.ndarray
    gain: float = 1.0
    payload: int = 0             # QPSK samples after the preamble
    phase: float = 0.0
    label: str = ""
    carrier: int = 0
    hypothesis: float = 0.0      # doppler in hypothesis steps


def fractional_pulse(offset):
    """Band-limited interpolation taps for a delay of offset samples (0 <= offset < 1)."""
    taps = np.arange(-INTERPOLATION_HALF_SPAN, INTERPOLATION_HALF_SPAN + 1)
    if offset == 0:
        return taps, (taps == 0).astype(float)
    x = taps - offset
    window = 0.5 + 0.5 * np.cos(np.pi * x / (INTERPOLATION_HALF_SPAN + 1))
    return taps, np.sinc(x) * window


class CarrierStream:
    """Continuous sample stream of one carrier, cut into 128-sample hops."""

    def __init__(self, hops, seed, sigma=NOISE_SIGMA, quiet=False):
        self.hops = hops
        self.rng = np.random.default_rng(seed)
        self.sigma = sigma
        self.quiet = quiet
        self.bursts = []
        self.clipped = 0
        self._samples = None

    def add(self, burst):
        self.bursts.append(burst)
        self._samples = None
        return burst

    def build(self):
        length = self.hops * model.HOP_LENGTH
        noise_rng = np.random.default_rng(self.rng.integers(1 << 62))
        signal = np.zeros(length, dtype=complex)
        if not self.quiet:
            signal += noise_rng.normal(0, self.sigma, length) + 1j * noise_rng.normal(0, self.sigma, length)

        for burst in self.bursts:
            symbols = burst.preamble
            if burst.payload:
                payload_rng = np.random.default_rng(int(burst.start * 64) + 7)
                data = (payload_rng.integers(0, 2, burst.payload) * 2 - 1) \
                    + 1j * (payload_rng.integers(0, 2, burst.payload) * 2 - 1)
                symbols = np.concatenate([symbols, data * np.abs(burst.preamble[0].real)])
            whole = int(np.floor(burst.start))
            taps, pulse = fractional_pulse(burst.start - whole)
            contribution = np.zeros(length, dtype=complex)
            for tap, weight in zip(taps, pulse):
                if weight == 0:
                    continue
                first = whole + tap
                lo = max(first, 0)
                hi = min(first + len(symbols), length)
                if hi > lo:
                    contribution[lo:hi] += weight * symbols[lo - first:hi - first]
            n = np.arange(length)
            signal += burst.gain * contribution * np.exp(1j * (2 * np.pi * burst.doppler * n / model.SIZE
                                                               + burst.phase))

        re = np.round(signal.real)
        im = np.round(signal.imag)
        self.clipped = int(np.sum((re < -2048) | (re > 2047)) + np.sum((im < -2048) | (im > 2047)))
        self._samples = (np.clip(re, -2048, 2047).astype(np.int64), np.clip(im, -2048, 2047).astype(np.int64))

    def hop(self, index):
        if self._samples is None:
            self.build()
        lo = index * model.HOP_LENGTH
        return self._samples[0][lo:lo + model.HOP_LENGTH], self._samples[1][lo:lo + model.HOP_LENGTH]


# Case builder

@dataclass
class HopInfo:
    carrier: int
    stream_index: int
    beats: int
    tuser: int
    note: str = ""


class Case:
    def __init__(self, name, title, purpose, carriers, timing):
        self.name = name
        self.title = title
        self.purpose = purpose
        self.carriers = carriers
        self.timing = timing
        self.commands = []
        self.hop_info = {}
        self.streams = {}
        self.stream_carriers = {}
        self.bursts = []
        self.writes = []
        self.first_use = []
        self.checks = []
        self.allow_unmatched = False
        self.allowed_notes = ()
        self.base_relation = None
        self.runner = model.Runner(carriers, timing)

    # stimulus
    def add(self, opcode, argument=0, payload=()):
        command = model.Command(opcode, argument, list(payload))
        self.commands.append(command)
        self.runner.execute(len(self.commands) - 1, command)
        return len(self.commands) - 1

    def stream(self, carrier, hops, seed, quiet=False, source_of=None, sigma=NOISE_SIGMA):
        """A sample stream, keyed by its carrier, or by another number when it is a second stream of source_of."""
        self.streams[carrier] = CarrierStream(hops, seed, sigma=sigma, quiet=quiet)
        if source_of is not None:
            self.stream_carriers[carrier] = source_of
        return self.streams[carrier]

    def burst(self, carrier, window, delay, hypothesis, span, preamble, gain=1.0, payload=0, phase=0.0,
              label=""):
        start = model.HOP_LENGTH * (window - 1) + delay
        burst = Burst(start=start, doppler=hypothesis * span, preamble=preamble, gain=gain, payload=payload,
                      phase=phase, label=label or f"c{carrier} w{window}", carrier=carrier,
                      hypothesis=hypothesis)
        self.streams[carrier].add(burst)
        self.bursts.append(burst)
        return burst

    def reg_write(self, address, value, note=""):
        index = self.add(model.OP_REG_WRITE, address, [value])
        self.writes.append((index, address, value, note))
        return index

    def reg_read(self, address):
        expected = self.runner.read_register(address)
        return self.add(model.OP_REG_READ, address, [expected])

    def load_preamble(self, spectrum, bins=range(model.SIZE)):
        re, im = spectrum
        for k in bins:
            self.add(model.OP_PRE_WRITE, k, [model.complex_word(re[k], im[k])])

    def setup(self, spectrum, enables, span=1, threshold=64, peak_mean=40, min_floor=16):
        self.reg_write(model.SPAN, span)
        self.reg_write(model.THRESHOLD, threshold)
        self.reg_write(model.PEAK_MEAN, peak_mean)
        self.reg_write(model.MIN_FLOOR, min_floor)
        if spectrum is not None:
            self.load_preamble(spectrum)
        self.reg_write(model.CARRIER_EN, enables)

    def hop(self, carrier, index, beats=model.HOP_LENGTH, tuser=None, upper_rng=None, note=""):
        re, im = self.streams[carrier].hop(index)
        values = list(zip(re, im))
        if beats > len(values):
            extra = np.random.default_rng(7919 * index + carrier).normal(0, NOISE_SIGMA, (beats - len(values), 2))
            values += [(int(np.clip(np.round(a), -2048, 2047)), int(np.clip(np.round(b), -2048, 2047)))
                       for a, b in extra]
        values = values[:beats]
        words = []
        for a, b in values:
            upper = int(upper_rng.integers(1, 256)) if upper_rng is not None else 0
            words.append(model.sample_word(a, b, upper))
        tuser = carrier if tuser is None else tuser
        command = self.add(model.OP_HOP, ((beats & 0xFFF) << 8) | (tuser & 0xF), words)
        self.hop_info[command] = HopInfo(carrier, index, beats, tuser, note)
        return command

    def wait(self, cycles):
        return self.add(model.OP_WAIT, cycles)

    def wait_idle(self, margin=200):
        """Wait until the engine is idle and every hop decided, at the slowest of the timings."""
        needed = 0
        for timing in (self.timing,) + model.CORNERS:
            result, bench = self.forecast(timing)
            busy = [hop.start + timing.engine_period for hop in result.hops if hop.start is not None]
            busy += [hop.decision_time for hop in result.hops if hop.decision_time is not None]
            needed = max(needed, max(busy, default=0) - bench)
        return self.wait(needed + margin)

    def expected_so_far(self):
        return len(self.forecast()[0].descriptors)

    def wait_desc(self):
        return self.add(model.OP_WAIT_DESC, self.expected_so_far())

    def desc_ready(self, level):
        return self.add(model.OP_DESC_READY, level)

    def reset_core(self, cycles):
        return self.add(model.OP_RESET_CORE, cycles)

    def mark(self, identifier):
        return self.add(model.OP_MARK, identifier)

    def forecast(self, timing=None):
        runner = model.Runner(self.carriers, timing or self.timing)
        for index, command in enumerate(self.commands):
            runner.execute(index, command)
        bench = runner.bench
        runner.execute(len(self.commands), model.Command(model.OP_END, 0))
        return runner.result(), bench

    def expect_first_use(self, write_index, carrier, stream_index):
        self.first_use.append((write_index, carrier, stream_index))

    def check(self, text, function):
        self.checks.append((text, function))

    def notes(self, result):
        """Model notes that the case does not expect."""
        return [note for note in result.notes if not any(allowed in note for allowed in self.allowed_notes)]

    def without(self, removed, timing=None):
        """Run the case without one command, and find each remaining hop under its own command index."""
        kept = [command for index, command in enumerate(self.commands) if index != removed]
        result = model.run(kept, self.carriers, timing or self.timing)
        return {hop.command + (hop.command >= removed): hop for hop in result.hops}

    def finish(self):
        self.add(model.OP_END, 0)
        return model.encode(self.commands)


# Truth and descriptors

def descriptor_position(case, hop):
    """Absolute stream position and Doppler of the descriptor of a processed hop."""
    info = case.hop_info[hop.command]
    descriptor = hop.descriptor
    return (model.HOP_LENGTH * (info.stream_index - 1) + descriptor.position(), descriptor.doppler())


def match_bursts(case, result):
    matches = {id(burst): [] for burst in case.bursts}
    unmatched = []
    for hop in result.hops:
        if hop.descriptor is None:
            continue
        carrier = case.hop_info[hop.command].carrier
        position, doppler = descriptor_position(case, hop)
        best = None
        for burst in case.bursts:
            if burst.carrier != carrier or abs(position - burst.start) > 2.0:
                continue
            if best is None or abs(position - burst.start) < abs(position - best.start):
                best = burst
        if best is None:
            unmatched.append(hop)
        else:
            matches[id(best)].append((hop, position - best.start, doppler - best.hypothesis))
    return matches, unmatched


# Corner comparison

def hop_trace(result):
    return [hop.summary() for hop in result.hops]


def verify_corners(case, words, nominal_result):
    reference_words = [word for _, word in nominal_result.descriptors]
    reference_trace = hop_trace(nominal_result)
    for timing in model.CORNERS:
        if timing.name == case.timing.name:
            continue
        result = model.run(words, case.carriers, timing)
        if case.notes(result):
            raise RuntimeError(f"{case.name}: timing {timing.name}: " + "; ".join(case.notes(result)))
        words_here = [word for _, word in result.descriptors]
        if words_here != reference_words:
            raise RuntimeError(f"{case.name}: descriptors differ at timing {timing.name}")
        trace = hop_trace(result)
        for mine, theirs in zip(reference_trace, trace):
            if mine != theirs:
                raise RuntimeError(f"{case.name}: hop of command {mine[0]} differs at timing "
                                   f"{timing.name}: {mine} against {theirs}")
        if len(trace) != len(reference_trace):
            raise RuntimeError(f"{case.name}: hop count differs at timing {timing.name}")


# Case text

REGISTER_NAMES = {model.CARRIER_EN: "CARRIER_EN", model.THRESHOLD: "THRESHOLD", model.PEAK_MEAN: "PEAK_MEAN",
                  model.MIN_FLOOR: "MIN_FLOOR", model.SPAN: "SPAN", model.CONTROL: "CONTROL",
                  model.STATUS: "STATUS"}


def describe(case, words, result, settings_text):
    lines = []
    hops = [hop for hop in result.hops]
    processed = [hop for hop in hops if hop.outcome == "processed"]
    cycles = case_cycles(result)
    lines.append(f"Generated by {GENERATOR} with the reference model model/bdet_model.py "
                 f"({settings_text}). Do not edit. Regenerate with make cases.")
    lines.append("")
    lines.append(f"Case {case.name}: {case.title}")
    lines.append("")
    lines.extend(case.purpose)
    lines.append("")
    lines.append(f"CARRIERS = {case.carriers}. Stimulus {len(words)} words, {len(hops)} hop commands "
                 f"({len(processed)} processed), {len(result.descriptors)} expected descriptors, "
                 f"about {cycles} clk cycles at the {case.timing.name} timing.")
    timing = case.timing
    lines.append(f"{timing.name.capitalize()} timing: start delay {timing.start_delay}, "
                 f"engine period {timing.engine_period}, "
                 f"decision {timing.decision} cycles after the forward-frame start, ring packet "
                 f"{timing.ring_command} cycles, write applied {timing.ring_apply} cycles after the packet "
                 f"starts. The expected descriptors are the same at the timings "
                 + ", ".join(corner.name for corner in model.CORNERS) + ".")
    lines.append("")

    if case.writes:
        lines.append("Register writes:")
        for index, address, value, note in case.writes:
            name = REGISTER_NAMES.get(address, f"{address:#04x}")
            text = f"  command {index:5d}  {name} = {value:#x}"
            first = first_hop_after(result, index)
            if first is not None:
                info = case.hop_info[first.command]
                text += f", first used by command {first.command} (carrier {info.carrier} hop {info.stream_index})"
            if note:
                text += f", {note}"
            lines.append(text)
        lines.append("")

    lines.append("Hops (stream is the index in the carrier's sample stream, or source/index for samples taken")
    lines.append("from another stream; number is the hop number):")
    lines.append("  command carrier stream beats  outcome, number, history, taint, decision")
    for hop in hops:
        info = case.hop_info[hop.command]
        stream = (f"{info.stream_index}" if info.carrier == info.tuser
                  else f"{info.carrier}/{info.stream_index}")
        text = f"  {hop.command:7d} {info.tuser:7d} {stream:>6s} {info.beats:5d}  {hop.outcome}"
        if hop.outcome == "processed":
            text += f", number {hop.number}, history {'valid' if hop.history_valid else 'none'}"
            if hop.tainted:
                text += f", tainted ({hop.taint_reason})"
            text += f", span {hop.settings['span']} threshold {hop.settings['threshold']}"
            text += f" peak_mean {hop.settings['peak_mean']} min_floor {hop.settings['min_floor']}"
            if hop.level is not None:
                text += f", m0 {hop.map.peak} at ({hop.map.peak_hypothesis:+d}, {hop.map.peak_delay})"
                text += f" mean {hop.map.mean} level {hop.level} map_level {hop.map_level}"
            text += f", {hop.action}"
            if hop.floor_held:
                text += ", floor held"
        if info.note:
            text += f" [{info.note}]"
        lines.append(text)
    lines.append("")

    matches, unmatched = match_bursts(case, result)
    if case.bursts:
        lines.append("Bursts (start in stream samples, Doppler in hypothesis steps):")
        for burst in case.bursts:
            found = matches[id(burst)]
            carrier = case.stream_carriers.get(burst.carrier, burst.carrier)
            text = (f"  {burst.label:24s} carrier {carrier} start {burst.start:9.2f} "
                    f"hyp {burst.hypothesis:+6.2f} gain {burst.gain:4.2f}")
            if found:
                for hop, delay_error, doppler_error in found:
                    text += (f" -> descriptor of command {hop.command}, delay error {delay_error:+.3f}, "
                             f"Doppler error {doppler_error:+.3f}")
            else:
                text += " -> no descriptor"
            lines.append(text)
        lines.append("")
    if unmatched:
        lines.append("Descriptors with no burst: " + ", ".join(f"command {hop.command}" for hop in unmatched))
        lines.append("")

    lines.append("Expected descriptors:")
    for position, (time, word) in enumerate(result.descriptors):
        lines.append(f"  {position:3d}  {word:016X}  {model.Descriptor.unpack(word).text()}")
    if result.reads:
        lines.append("")
        lines.append("Register reads:")
        for index, address, expected, _ in result.reads:
            lines.append(f"  command {index:5d}  {REGISTER_NAMES.get(address, hex(address))} reads {expected:#x}")
    if result.marks:
        lines.append("")
        lines.append("Marks: " + ", ".join(f"MARK {key} at cycle {value}" for key, value in
                                         sorted(result.marks.items())))
    return "\n".join(lines) + "\n"


def first_hop_after(result, write_index):
    hops = {hop.command: hop for hop in result.hops}
    seen = False
    for kind, command, _ in result.log:
        if kind == "write" and command == write_index:
            seen = True
        elif kind == "start" and seen:
            return hops[command]
    return None


# Cases

PREAMBLE_A = 11
PREAMBLE_B = 23
ALL_ON = 0xFF

# Sustained input: the channelizer's 2.3 Msps over all carriers at the 80 MHz clock
SUSTAINED_KSPS = 2300
CLOCK_KHZ = 80000
PACED_ROUNDS = 6
BACK_TO_BACK_ROUNDS = 2
BACK_TO_BACK_MINIMUM = 12
BURST_STEP = 16


def hops_by_stream(case, result):
    return {(case.hop_info[hop.command].carrier, case.hop_info[hop.command].stream_index): hop
            for hop in result.hops}


def case_workload(carriers, timing):
    sample_cycles = CLOCK_KHZ / SUSTAINED_KSPS
    windows = PACED_ROUNDS + BACK_TO_BACK_ROUNDS
    paced = replace(timing, name="paced", beat_gap=sample_cycles - 1)
    case = Case("workload", "sustained workload on every carrier", [
        f"Every carrier is enabled. GAPS with the paced bit then sends {PACED_ROUNDS} rounds of hops, carriers in",
        f"turn, as the channelizer delivers them at {SUSTAINED_KSPS / 1000:g} Msps over all carriers (one sample every",
        f"{sample_cycles:.2f} clk cycles on average), so each hop finds the engine idle. From the third round on",
        "every hop carries a burst and gives a descriptor, which the testbench times for the latency",
        f"figure. Then {BACK_TO_BACK_ROUNDS} more rounds are sent back to back between MARK 1 and MARK 2, so the hop",
        "buffer fills and the engine period sets the hop spacing. Each burst of a carrier starts",
        f"{BURST_STEP} samples after the end of the previous one, at a random Doppler offset. The model takes",
        f"the pacing as {sample_cycles - 1:.2f} idle cycles between transfers.",
    ], carriers, paced)
    rng = np.random.default_rng(101)
    preamble = make_preamble(PREAMBLE_A)
    for carrier in range(carriers):
        case.stream(carrier, windows, seed=1000 + carrier)
        first = rng.uniform(3, 18)
        for window in range(2, windows):
            case.burst(carrier, window, first + BURST_STEP * (window - 2), rng.uniform(-6, 6), 1, preamble,
                       gain=rng.uniform(0.8, 1.0), phase=rng.uniform(0, 6.28))

    case.setup(conjugate_spectrum(preamble), ALL_ON)
    case.reg_read(model.CARRIER_EN)
    case.add(model.OP_GAPS, (SUSTAINED_KSPS << 8) | 0x3)
    for index in range(PACED_ROUNDS):
        for carrier in range(carriers):
            case.hop(carrier, index, note="paced")
    case.add(model.OP_GAPS, 0)
    case.mark(1)
    for index in range(PACED_ROUNDS, windows):
        for carrier in range(carriers):
            case.hop(carrier, index, note="back to back")
    case.mark(2)
    case.wait_desc()

    def engine_idle(result):
        hops = hops_by_stream(case, result)
        return all(hops[(carrier, index)].start == hops[(carrier, index)].complete + paced.start_delay
                   for carrier in range(carriers) for index in range(PACED_ROUNDS))

    def every_hop_timed(result):
        hops = hops_by_stream(case, result)
        return all(hops[(carrier, index)].descriptor is not None
                   for carrier in range(carriers) for index in range(2, PACED_ROUNDS))

    def measured(result):
        marked = [hop for hop in result.hops if result.marks[1] <= hop.first_beat <= result.marks[2]]
        starts = sorted(hop.start for hop in marked)
        return len(marked) >= BACK_TO_BACK_MINIMUM and all(
            later - earlier == paced.engine_period for earlier, later in zip(starts[2:], starts[3:]))

    def found(result):
        matches, unmatched = match_bursts(case, result)
        return all(len(hits) == 1 for hits in matches.values()) and not unmatched
    case.check("every paced hop finds the engine idle", engine_idle)
    case.check("every paced hop from the third round on gives a descriptor", every_hop_timed)
    case.check(f"at least {BACK_TO_BACK_MINIMUM} back-to-back hops between MARK 1 and MARK 2", measured)
    case.check("every burst gives exactly one descriptor and nothing else is reported", found)
    return case


def case_frame_gaps(carriers, timing):
    case = Case("frame_gaps", "idle gaps between frames", [
        "Valid gaps are off. Hops of carrier 0 are timed so that the engine sees idle gaps of 0, 1, 9",
        "and 285 cycles between the last inverse frame of one hop and the forward frame of the next,",
        "and gap 0 (an inverse frame followed directly by a forward frame) twice more at the end. The",
        "gaps hold for the nominal timing below (start delay, engine period and one testbench cycle",
        "between commands). Other timings give other gaps and the same descriptors.",
    ], carriers, timing)
    preamble = make_preamble(PREAMBLE_A)
    rng = np.random.default_rng(202)
    case.stream(0, 7, seed=2000)
    for window in range(2, 7):
        case.burst(0, window, rng.uniform(10, 100), rng.uniform(-5, 5), 1, preamble, phase=rng.uniform(0, 6.28))

    case.add(model.OP_GAPS, 0)
    case.setup(conjugate_spectrum(preamble), 0x01)
    case.hop(0, 0)
    case.gaps = {case.hop(0, 1, note="gap 0 after the previous hop"): 0}
    for index, gap in ((2, 1), (3, 9), (4, 285)):
        result, bench = case.forecast()
        last = max(hop.start for hop in result.hops if hop.start is not None)
        engine_free = last + timing.engine_period
        wait = engine_free + gap - timing.start_delay - (model.HOP_LENGTH - 1) - bench - timing.command_overhead
        if wait < 0:
            raise RuntimeError("frame_gaps: the hop cannot arrive late enough")
        case.wait(wait)
        case.gaps[case.hop(0, index, note=f"gap {gap} after the previous hop")] = gap
    case.gaps[case.hop(0, 5, note="gap 0 after the previous hop")] = 0
    case.gaps[case.hop(0, 6, note="gap 0 after the previous hop")] = 0
    case.wait_desc()

    def gaps(result):
        starts = sorted((hop.start, hop.command) for hop in result.hops if hop.start is not None)
        seen = {}
        for (previous, _), (start, command) in zip(starts, starts[1:]):
            seen[command] = start - previous - timing.engine_period
        return all(seen.get(command) == gap for command, gap in case.gaps.items())
    case.check("the planned gaps occur at the nominal timing", gaps)
    return case


def case_first_hop(carriers, timing):
    case = Case("first_hop", "first hop after reset and after re-enable, and a quiet carrier", [
        "Carriers 0 to 3 are enabled and carrier 3 carries only zero samples. The first hop of each",
        "carrier has no history and the second seeds the floor, so neither sends a descriptor even",
        "when a burst lies in its window. Carrier 1 is then disabled, sent one hop (discarded) and",
        "enabled again, and its next two hops again send nothing. Carrier 3 stays at zero for one more",
        "hop, so its floor is seeded at 0 and updated at 0 twice, and MIN_FLOOR sets its level. A burst",
        "without noise then starts in its fifth hop and is reported from the window of its sixth. After",
        "a core reset the registers are written again but the preamble is not reloaded, and carrier 0",
        "starts over at hop number 0. The first hop after a dropped hop is in the case malformed.",
    ], carriers, timing)
    preamble = make_preamble(PREAMBLE_A)
    rng = np.random.default_rng(303)
    case.stream(0, 7, seed=3000)
    case.stream(1, 7, seed=3001)
    case.stream(2, 3, seed=3002)
    case.stream(3, 6, seed=3003, quiet=True)
    for carrier in range(3):
        case.burst(carrier, 2, rng.uniform(5, 60), rng.uniform(-5, 5), 1, preamble, label=f"c{carrier} w2")
    case.burst(0, 3, 90.0, -3.0, 1, preamble, label="c0 w3")
    case.burst(0, 4, 110.0, 1.0, 1, preamble, label="c0 w4 lost to reset")
    case.burst(0, 5, 30.0, -1.0, 1, preamble, label="c0 w5 floor seeding")
    case.burst(0, 6, 70.0, 4.0, 1, preamble, label="c0 w6 after reset")
    case.burst(1, 4, 80.0, 3.0, 1, preamble, label="c1 w4 while disabled")
    case.burst(1, 5, 100.0, -2.0, 1, preamble, label="c1 w5 floor seeding")
    case.burst(1, 6, 120.0, 5.0, 1, preamble, label="c1 w6 after re-enable")
    case.burst(3, 5, 110.0, 2.0, 1, preamble, label="c3 w5 on a zero floor")

    case.setup(conjugate_spectrum(preamble), 0x0F)
    for index in range(3):
        for carrier in range(4):
            case.hop(carrier, index)
    case.wait_desc()

    case.reg_write(model.CARRIER_EN, 0x0D, "carrier 1 disabled")
    case.hop(1, 3, note="carrier disabled")
    case.hop(0, 3)
    case.reg_write(model.CARRIER_EN, 0x0F, "carrier 1 enabled again")
    case.hop(1, 4, note="first hop after enable")
    case.hop(3, 3, note="zero samples, floor updated at 0")
    case.hop(1, 5)
    case.hop(3, 4, note="burst begins after the window")
    case.hop(1, 6)
    case.hop(3, 5, note="burst on a floor of 0")
    case.wait_desc()
    case.wait_idle()

    case.reset_core(16)
    case.reg_read(model.PEAK_MEAN)
    case.setup(None, 0x0F)
    case.hop(0, 4, note="first hop after core reset")
    case.hop(0, 5)
    case.hop(0, 6)
    case.wait_desc()

    def quiet(result):
        hops = hops_by_stream(case, result)
        silent = [hop for key, hop in hops.items() if key[0] == 3 and key[1] < 5]
        return (all(hop.descriptor is None for hop in silent)
                and all(hops[(3, index)].map.mean == 0 for index in (1, 2, 3))
                and hops[(3, 5)].descriptor is not None)

    def numbers(result):
        hops = hops_by_stream(case, result)
        return hops[(1, 6)].number == 5 and hops[(0, 6)].number == 2
    case.check("the quiet carrier sends nothing until the burst on its zero floor", quiet)
    case.check("hop numbers count processed hops and restart after the reset", numbers)
    return case


def case_malformed(carriers, timing):
    case = Case("malformed", "malformed, out-of-range and disabled hops", [
        "Carriers 0 and 1 are enabled and carrier 2 is not. Between good hops the case sends a hop on",
        "carrier index CARRIERS and one on 15 (discarded), a hop on disabled carrier 2 (discarded),",
        "hops whose hop_tlast comes on transfer 127 and on transfer 1, and one with hop_tlast on",
        "transfer 130. A dropped hop takes the carrier's history, so its next hop sends nothing,",
        "while discarded hops change nothing. The floor survives the drop.",
        "Then each carrier continues on a second sample stream. A hop of carrier 1 with hop_tlast on",
        "transfer 200 is dropped, so the next hop of carrier 1 sends nothing although its window holds",
        "a burst. A hop of carrier 0 with hop_tlast on transfer 5 arrives while a complete hop of",
        "carrier 0 waits in the hop buffer, so the waiting hop starts without history and sends nothing",
        "either, although its window holds a burst. The hop after each sends its descriptor.",
    ], carriers, timing)
    case.allowed_notes = ("is dropped while a hop of its carrier waits",)
    preamble = make_preamble(PREAMBLE_A)
    case.stream(0, 8, seed=4000)
    case.stream(1, 7, seed=4001)
    case.stream(2, 1, seed=4002)
    case.stream(3, 2, seed=4003)
    case.burst(0, 2, 20.0, 1.0, 1, preamble, label="c0 w2")
    case.burst(0, 3, 60.0, -2.0, 1, preamble, label="c0 w3 across discards")
    case.burst(0, 5, 100.0, 3.0, 1, preamble, label="c0 w5 lost to the drop")
    case.burst(0, 6, 10.0, -4.0, 1, preamble, label="c0 w6 after the drop")
    case.burst(0, 7, 50.0, 0.0, 1, preamble, label="c0 w7")
    case.burst(1, 2, 40.0, 2.0, 1, preamble, label="c1 w2")
    case.burst(1, 4, 70.0, -1.0, 1, preamble, label="c1 w4 lost to the drop")
    case.burst(1, 5, 90.0, 5.0, 1, preamble, label="c1 w5 after the drop")
    case.burst(3, 1, 64.0, 0.0, 1, preamble, label="out-of-range carrier")

    case.setup(conjugate_spectrum(preamble), 0x03)
    for index in range(3):
        case.hop(0, index)
        case.hop(1, index)
    case.hop(3, 1, tuser=carriers, note="carrier out of range")
    case.hop(2, 0, note="carrier disabled")
    case.hop(0, 3)
    case.hop(1, 3, beats=127, note="hop_tlast early")
    case.hop(3, 0, beats=1, tuser=15, note="hop_tlast early, carrier out of range")
    case.hop(1, 4, note="no history after the drop")
    case.hop(0, 4, beats=130, note="hop_tlast late")
    case.hop(0, 5, note="no history after the drop")
    case.hop(1, 5)
    case.hop(0, 6)
    case.hop(1, 6, beats=1, note="hop_tlast on the first transfer")
    case.hop(0, 7)
    case.wait_desc()

    # Continue on second streams (10 for carrier 0, 11 for carrier 1, 12 for the dropped hops)
    case.stream(10, 3, seed=4010, source_of=0)
    case.stream(11, 3, seed=4011, source_of=1)
    case.stream(12, 2, seed=4012)
    case.burst(11, 1, 40.0, -2.0, 1, preamble, label="c1 lost to late drop")
    case.burst(11, 2, 75.0, 3.0, 1, preamble, label="c1 after late drop")
    case.burst(10, 1, 30.0, 1.0, 1, preamble, label="c0 lost to waiting drop")
    case.burst(10, 2, 95.0, -3.0, 1, preamble, label="c0 after waiting drop")

    # Drop a late hop of carrier 1 right after the hop that starts its history
    case.hop(11, 0, tuser=1, note="starts the history of carrier 1")
    late = case.hop(12, 1, beats=200, tuser=1, note="hop_tlast late, after the history starts")
    case.hop(10, 0, tuser=0)
    case.hop(11, 1, tuser=1, note="no history after the late drop")

    # Drop a short hop of carrier 0 while a complete hop of carrier 0 waits
    case.hop(10, 1, tuser=0, note="waits while a hop of its carrier is dropped")
    short = case.hop(12, 0, beats=5, tuser=0, note="hop_tlast early, a hop of carrier 0 waiting")
    case.hop(10, 2, tuser=0)
    case.hop(11, 2, tuser=1)
    case.wait_desc()

    def recovered(result):
        hops = hops_by_stream(case, result)
        return (hops[(0, 5)].descriptor is None and hops[(0, 6)].descriptor is not None
                and hops[(1, 4)].descriptor is None and hops[(1, 5)].descriptor is not None
                and hops[(0, 3)].descriptor is not None)

    def later_drops(result):
        hops = hops_by_stream(case, result)
        waiting = hops[(10, 1)]
        return (hops[(11, 1)].history_valid is False and hops[(11, 1)].descriptor is None
                and waiting.history_valid is False and waiting.descriptor is None
                and waiting.complete < hops[(12, 0)].complete < waiting.start
                and hops[(10, 2)].descriptor is not None and hops[(11, 2)].descriptor is not None)

    # Each of the two drops alone decides that its burst goes unreported
    def drops_decide(result):
        without_late = case.without(late)
        without_short = case.without(short)
        return (without_late[hops_by_stream(case, result)[(11, 1)].command].descriptor is not None
                and without_short[hops_by_stream(case, result)[(10, 1)].command].descriptor is not None)
    case.check("dropped hops take the history and discarded hops change nothing", recovered)
    case.check("a late drop and a drop behind a waiting hop take the history", later_drops)
    case.check("without the drop, the hop after it would report its burst", drops_decide)
    return case


EDGE_PLAN = (
    # carrier, (delay, hypothesis) in window 2, (delay, hypothesis) in window 3
    (0, (0.0, -7.0), (126.0, 6.0)),
    (1, (1.0, -6.0), (127.0, 7.0)),
    (2, (0.0, 6.0), (126.0, -7.0)),
    (3, (1.0, 7.0), (127.0, -6.0)),
)


def case_edges(carriers, timing):
    case = Case("edges", "bursts at the edges of the map", [
        "Four carriers each carry a burst in window 2 at delay 0 or 1 and one in window 3 at delay",
        "126 or 127, at hypotheses -7, -6, +6 and +7, so that every pairing of an edge delay with an",
        "edge hypothesis occurs twice. Every burst must give exactly one descriptor.",
    ], carriers, timing)
    preamble = make_preamble(PREAMBLE_A)
    rng = np.random.default_rng(505)
    for carrier, early, late in EDGE_PLAN:
        case.stream(carrier, 4, seed=5000 + carrier)
        for window, (delay, hypothesis) in ((2, early), (3, late)):
            case.burst(carrier, window, delay, hypothesis, 1, preamble, phase=rng.uniform(0, 6.28),
                       label=f"c{carrier} delay {delay:g} hyp {hypothesis:+g}")

    case.setup(conjugate_spectrum(preamble), 0x0F)
    for index in range(4):
        for carrier in range(4):
            case.hop(carrier, index)
    case.wait_desc()

    def found(result):
        matches, unmatched = match_bursts(case, result)
        return all(len(hits) == 1 for hits in matches.values()) and not unmatched
    case.check("every burst gives exactly one descriptor and nothing else is reported", found)
    return case


SEAM_PLAN = (
    # carrier, (start within window 2, hypothesis, gain), (start within window 4, hypothesis, gain)
    (0, (126.0, 2.0, 1.0), (127.5, 0.0, 1.0)),
    (1, (126.5, -4.0, 1.0), (127.35, -3.0, 1.4)),
    (2, (127.0, 3.0, 1.0), (128.5, 1.5, 1.0)),
    (3, (128.0, -5.0, 1.0), (129.0, 4.0, 1.0)),
)


def case_seam(carriers, timing):
    case = Case("seam", "bursts across the seam between windows", [
        "Four carriers each carry two bursts that start between delay 126 and 129 of a window, that is",
        "between -2 and +1 of the next window: 126, 126.5, 127, 127.35, 127.5, 128, 128.5 and 129. The",
        "seam rule reports each of them exactly once, from whichever window it picks. Between them they",
        "take every path of the rule: reported at 127 with nothing in the next window, reported at 127",
        "and repeated at 0 of the next window, deferred and reported at 0 with the kept magnitude, and",
        "found only at 0 with the delay edge flag.",
    ], carriers, timing)
    preamble = make_preamble(PREAMBLE_A)
    rng = np.random.default_rng(515)
    case.seam = []
    for carrier, first, second in SEAM_PLAN:
        case.stream(carrier, 6, seed=5100 + carrier)
        for window, (delay, hypothesis, gain) in ((2, first), (4, second)):
            case.seam.append(case.burst(carrier, window, delay, hypothesis, 1, preamble, gain=gain,
                                        phase=rng.uniform(0, 6.28), label=f"c{carrier} seam {delay:g}"))

    case.setup(conjugate_spectrum(preamble), 0x0F)
    for index in range(6):
        for carrier in range(4):
            case.hop(carrier, index)
    case.wait_desc()

    def once(result):
        matches, unmatched = match_bursts(case, result)
        return all(len(matches[id(burst)]) == 1 for burst in case.seam) and not unmatched

    def paths(result):
        actions = [hop.action for hop in result.hops]
        edge = any(hop.descriptor is not None and hop.descriptor.delay_edge for hop in result.hops)
        return "deferred to next window" in actions and "repeat of previous window" in actions and edge
    case.check("every seam burst gives exactly one descriptor", once)
    case.check("the seam rule defers, suppresses a repeat and flags an edge", paths)
    return case


def case_preamble_reload(carriers, timing):
    case = Case("preamble_reload", "preamble writes and reloads during traffic", [
        "Carriers 0 and 1 run with preamble A. One preamble write (the same value again) lands in the",
        "inverse frames of a hop, which then sends no descriptor, and every floor is seeded again.",
        "Next PRE_UPDATE is set while a hop runs and another waits, preamble B is written in full,",
        "STATUS is read and PRE_UPDATE is cleared. Bursts of B are then found and bursts of A are not.",
        "Last, preamble A is written back in two pieces without PRE_UPDATE. A hop runs between the",
        "pieces with a mixed preamble and only seeds the floor, and the hop that the second piece",
        "overlaps is tainted.",
    ], carriers, timing)
    preamble_a = make_preamble(PREAMBLE_A)
    preamble_b = make_preamble(PREAMBLE_B)
    spectrum_a = conjugate_spectrum(preamble_a)
    spectrum_b = conjugate_spectrum(preamble_b)
    rng = np.random.default_rng(606)
    case.stream(0, 11, seed=6000)
    case.stream(1, 11, seed=6001)
    plan = {
        (0, 2): preamble_a, (1, 2): preamble_a, (0, 3): preamble_a, (1, 4): preamble_a,
        (0, 5): preamble_a, (0, 7): preamble_b, (1, 7): preamble_a, (0, 10): preamble_a, (1, 10): preamble_a,
    }
    for (carrier, window), preamble in plan.items():
        name = "A" if preamble is preamble_a else "B"
        case.burst(carrier, window, rng.uniform(5, 120), rng.uniform(-5, 5), 1, preamble,
                   phase=rng.uniform(0, 6.28), label=f"c{carrier} w{window} preamble {name}")

    case.setup(spectrum_a, 0x03)
    for index in range(3):
        case.hop(0, index)
        case.hop(1, index)
    case.wait_idle()

    # single write inside the inverse frames of a hop
    case.hop(0, 3, note="preamble write during its inverse frames")
    case.wait(1500)
    case.load_preamble(spectrum_a, [5])
    case.hop(1, 3)
    case.hop(0, 4)
    case.hop(1, 4)
    case.wait_idle()

    # full reload under PRE_UPDATE
    case.hop(0, 5, note="PRE_UPDATE set during the hop")
    case.hop(1, 5, note="starts with PRE_UPDATE set")
    case.reg_write(model.CONTROL, 1, "PRE_UPDATE set")
    case.load_preamble(spectrum_b)
    case.wait(200)
    case.reg_read(model.STATUS)
    case.reg_write(model.CONTROL, 0, "PRE_UPDATE cleared")
    for index in (6, 7):
        case.hop(0, index)
        case.hop(1, index)
    case.wait_idle()

    # reload in two pieces with a pause
    case.load_preamble(spectrum_a, range(0, 128))
    case.hop(0, 8, note="between the pieces, mixed preamble")
    case.wait_idle()
    case.hop(1, 8, note="second piece during the hop")
    case.wait(1200)
    case.load_preamble(spectrum_a, range(128, 256))
    for index in (9, 10):
        case.hop(0, index)
        case.hop(1, index)
    case.wait_desc()

    def marked(result):
        hops = hops_by_stream(case, result)
        tainted = {key for key, hop in hops.items() if hop.tainted}
        return (tainted == {(0, 3), (0, 5), (1, 5), (1, 8)}
                and hops[(0, 7)].descriptor is not None and hops[(1, 7)].descriptor is None
                and hops[(0, 8)].action == "seeds floor")
    case.check("the intended hops are tainted and preamble B replaces A", marked)
    return case


def case_settings(carriers, timing):
    case = Case("settings", "settings changed during traffic", [
        "Each setting is written while one hop runs and the next waits in the buffer, so the write",
        "applies to the waiting hop: SPAN from 1 to 2, THRESHOLD to 255 and back, and MIN_FLOOR to",
        "4000 and back. desc_tready is randomized throughout.",
    ], carriers, timing)
    preamble = make_preamble(PREAMBLE_A)
    rng = np.random.default_rng(707)
    case.stream(0, 7, seed=7000)
    case.stream(1, 7, seed=7001)
    bursts = {
        (0, 2): (1, 3.0), (1, 2): (1, -2.0),
        (0, 3): (1, 3.0), (1, 3): (2, 3.0),
        (0, 4): (2, -4.0), (1, 4): (2, 5.0),
        (0, 5): (2, 1.0), (1, 5): (2, -1.0),
        (0, 6): (2, 2.0), (1, 6): (2, 2.5),
    }
    for (carrier, window), (span, hypothesis) in bursts.items():
        case.burst(carrier, window, rng.uniform(5, 110), hypothesis, span, preamble,
                   phase=rng.uniform(0, 6.28), label=f"c{carrier} w{window} span {span}")

    case.desc_ready(3)
    case.setup(conjugate_spectrum(preamble), 0x03)
    for index in range(3):
        case.hop(0, index)
        case.hop(1, index)

    def change(running, waiting, writes):
        case.wait_idle()
        case.hop(*running)
        case.hop(*waiting)
        case.wait(1500)
        for address, value, note in writes:
            case.expect_first_use(case.reg_write(address, value, note), *waiting)

    change((0, 3), (1, 3), [(model.SPAN, 2, "")])
    change((0, 4), (1, 4), [(model.THRESHOLD, 255, "")])
    change((0, 5), (1, 5), [(model.THRESHOLD, 64, "back to the reset value"), (model.MIN_FLOOR, 4000, "")])
    change((0, 6), (1, 6), [(model.MIN_FLOOR, 16, "back")])
    case.reg_read(model.SPAN)
    case.reg_read(model.MIN_FLOOR)
    case.wait_desc()

    def effects(result):
        hops = hops_by_stream(case, result)
        return (hops[(0, 3)].descriptor.hypothesis == 3 and hops[(1, 3)].descriptor.hypothesis == 3
                and hops[(0, 4)].descriptor is not None and hops[(1, 4)].descriptor is None
                and hops[(0, 5)].descriptor is None and hops[(1, 5)].descriptor is None
                and hops[(0, 6)].descriptor is None and hops[(1, 6)].descriptor is not None)
    case.check("each setting changes the outcome of the hop that first uses it", effects)
    return case


def case_payload_mean(carriers, timing):
    case = Case("payload_mean", "payload after a burst and the map-mean test", [
        "Carriers 0 and 1 each carry a strong burst followed by payload at the same level. With",
        "PEAK_MEAN 0 the first payload window of carrier 0 clears the threshold and is reported. With",
        "PEAK_MEAN 40 the map-mean test rejects the same window of carrier 1, although its peak is",
        "over the threshold.",
    ], carriers, timing)
    case.allow_unmatched = True
    preamble = make_preamble(PREAMBLE_A)
    case.stream(0, 5, seed=7002)
    case.stream(1, 5, seed=7003)
    case.payload_bursts = [
        case.burst(carrier, 3, 100.0, hypothesis, 2, preamble, gain=1.6, payload=3 * model.HOP_LENGTH,
                   label=f"c{carrier} w3 with payload")
        for carrier, hypothesis in ((0, 2.0), (1, -3.0))]

    case.setup(conjugate_spectrum(preamble), 0x03, span=2, peak_mean=0)
    for index in range(3):
        case.hop(0, index)
        case.hop(1, index)
    case.hop(0, 3, note="burst")
    case.hop(0, 4, note="payload, map-mean test off")
    case.wait_idle()
    case.reg_write(model.PEAK_MEAN, 40, "map-mean test on")
    case.hop(1, 3, note="burst")
    case.hop(1, 4, note="payload, map-mean test on")
    case.wait_desc()

    def payload(result):
        hops = hops_by_stream(case, result)
        matches, _ = match_bursts(case, result)
        off, on = hops[(0, 4)], hops[(1, 4)]
        return (all(len(matches[id(burst)]) == 1 for burst in case.payload_bursts)
                and off.descriptor is not None and off.map.peak <= (off.map.mean * 40) >> 3
                and on.descriptor is None and on.map.peak > on.level)
    case.check("payload reported with PEAK_MEAN 0 and rejected by the map-mean test with 40", payload)
    return case


def case_backpressure(carriers, timing):
    case = Case("backpressure", "long desc_tready back-pressure", [
        "After two descriptors, desc_tready is held low for 15,000 cycles (DESC_PAUSE) while six hops",
        "with bursts are sent. Four hops are processed and their descriptors fill the FIFO, the other",
        "two wait in the hop buffer and hop_tready falls. When desc_tready rises every descriptor",
        "leaves in order. Two more hops follow.",
    ], carriers, timing)
    preamble = make_preamble(PREAMBLE_A)
    rng = np.random.default_rng(808)
    case.stream(0, 7, seed=8000)
    case.stream(1, 7, seed=8001)
    for carrier in range(2):
        for window in range(2, 7):
            case.burst(carrier, window, 10.0 + 12 * (window - 2) + rng.uniform(0, 6), rng.uniform(-5, 5), 1,
                       preamble, phase=rng.uniform(0, 6.28))

    case.setup(conjugate_spectrum(preamble), 0x03)
    for index in range(3):
        case.hop(0, index)
        case.hop(1, index)
    case.wait_desc()
    case.add(model.OP_DESC_PAUSE, 15000)
    for index in range(3, 6):
        case.hop(0, index)
        case.hop(1, index)
    case.hop(0, 6)
    case.hop(1, 6)
    case.wait_desc()

    def stalled(result):
        waiting = [hop for hop in result.hops if hop.start is not None and hop.start - hop.complete > 5000]
        return len(waiting) >= 2
    case.check("hops wait in the buffer during back-pressure", stalled)
    return case


def reset_base_case(carriers, timing, name, alternative):
    case = Case(name, "short case that the reset runs replay", [
        "Registers and all 256 preamble bins are written, then three hops of carrier 0 follow, and",
        "only the last one gives a descriptor.",
    ], carriers, timing)
    if alternative:
        case.purpose.append(f"The stimulus equals reset_base except the data of the PRE_WRITE to bin "
                            f"{RESET_ALT_BIN}, and the descriptor differs.")
    preamble = make_preamble(PREAMBLE_A)
    spectrum = conjugate_spectrum(preamble)
    if alternative:
        spectrum = (spectrum[0].copy(), spectrum[1].copy())
        spectrum[0][RESET_ALT_BIN], spectrum[1][RESET_ALT_BIN] = RESET_ALT_VALUE
    case.stream(0, 3, seed=9000)
    case.burst(0, 2, 40.0, 2.0, 1, preamble, phase=1.0)
    case.setup(spectrum, 0x01)
    for index in range(3):
        case.hop(0, index)
    case.wait_desc()
    return case


RESET_ALT_BIN = 37
RESET_ALT_VALUE = (-32767, 32767)


def case_reset_base(carriers, timing):
    return reset_base_case(carriers, timing, "reset_base", False)


def case_reset_base_alt(carriers, timing):
    case = reset_base_case(carriers, timing, "reset_base_alt", True)

    def differs(result):
        base = reset_base_case(carriers, timing, "reset_base", False)
        base_result = model.run(base.finish(), carriers, timing)
        changed = [index for index, (mine, theirs) in enumerate(zip(case.commands, base.commands))
                   if mine != theirs]
        first_preamble = next(index for index, command in enumerate(base.commands)
                              if command.opcode == model.OP_PRE_WRITE)
        mine = [word for _, word in result.descriptors]
        theirs = [word for _, word in base_result.descriptors]
        return (len(case.commands) == len(base.commands) and len(changed) == 1
                and case.commands[changed[0]].opcode == model.OP_PRE_WRITE and changed[0] != first_preamble
                and len(mine) == len(theirs) == 1 and mine != theirs)
    case.check("one PRE_WRITE data word differs from reset_base and so does the descriptor", differs)
    return case


# Burst levels of the floor hold cases, +12 and +3 dB per sample
STRONG_GAIN = 2.0
WEAK_GAIN = 10 ** (-3 / 20)


def strong_train(case, carrier, windows, rng, preamble):
    """Strong bursts whose payload runs to the end of the hop after the one they start in."""
    bursts = []
    for window in windows:
        # Start late in the window, so that little of the preamble falls in the window before.
        # On a held floor a +12 dB preamble half in that window passes both tests and is reported.
        delay = float(rng.integers(90, 120))
        bursts.append(case.burst(carrier, window, delay, rng.uniform(-5, 5), 1, preamble, gain=STRONG_GAIN,
                                 payload=model.HOP_LENGTH - int(delay), phase=rng.uniform(0, 6.28),
                                 label=f"c{carrier} w{window} strong"))
    return bursts


def weak_bursts(case, carrier, windows, rng, preamble):
    return [case.burst(carrier, window, rng.uniform(1, 126), rng.uniform(-6, 6), 1, preamble, gain=WEAK_GAIN,
                       phase=rng.uniform(0, 6.28), label=f"c{carrier} w{window} weak")
            for window in windows]


def found_once(case, result, bursts):
    matches, unmatched = match_bursts(case, result)
    return all(len(matches[id(burst)]) == 1 for burst in bursts) and not unmatched


def case_floor_hold(carriers, timing):
    case = Case("floor_hold", "weak bursts after strong bursts, floor held", [
        "Carriers 0 and 1 each carry five strong bursts (+12 dB per sample) in windows 3 to 11,",
        "whose payload runs to the end of the hop after the one they start in, so the next window",
        "holds the rest of the burst. Weak bursts (+3 dB) follow in windows 13, 15 and 17. Every hop",
        "from window 3 on is detected or follows a detected hop, so the floor holds at its value",
        "from before the strong bursts and every weak burst is reported. Release 1.3 updates the",
        "floor in every window and misses weak bursts here.",
    ], carriers, timing)
    case.base_relation = "differs"
    preamble = make_preamble(PREAMBLE_A)
    rng = np.random.default_rng(910)
    bursts = []
    for carrier in range(2):
        case.stream(carrier, 19, seed=9160 + carrier)
        bursts += strong_train(case, carrier, (3, 5, 7, 9, 11), rng, preamble)
        bursts += weak_bursts(case, carrier, (13, 15, 17), rng, preamble)

    case.setup(conjugate_spectrum(preamble), 0x03)
    for index in range(19):
        for carrier in range(2):
            case.hop(carrier, index)
    case.wait_desc()

    def held(result):
        hops = hops_by_stream(case, result)
        return all(hops[(carrier, index)].floor_held and hops[(carrier, index)].floor == hops[(carrier, 3)].floor
                   for carrier in range(2) for index in range(3, 19))
    case.check("every burst gives exactly one descriptor and nothing else is reported",
               lambda result: found_once(case, result, bursts))
    case.check("the floor holds from window 3 to the end", held)
    return case


def case_floor_hold_seam(carriers, timing):
    case = Case("floor_hold_seam", "seam burst after strong bursts, floor held", [
        "Carriers 0 and 1 each carry two strong bursts as in floor_hold, in windows 3 and 5, and then",
        "a burst at delay 127.65 of window 7 at +7.6 dB, with its Doppler on a hypothesis. On the held",
        "floor its peak at delay 127 clears the threshold and is deferred, and window 8 reports it at",
        "delay 0 with the kept magnitude and a delay fraction. Release 1.3 has raised the floor above",
        "that peak, and reports the burst from window 8 alone, with the delay edge flag and fraction 0.",
    ], carriers, timing)
    case.base_relation = "differs"
    preamble = make_preamble(PREAMBLE_A)
    rng = np.random.default_rng(921)
    for carrier in range(2):
        case.stream(carrier, 9, seed=9200 + carrier)
        strong_train(case, carrier, (3, 5), rng, preamble)
        case.burst(carrier, 7, 127.65, float(rng.integers(-5, 6)), 1, preamble, gain=1.2,
                   phase=rng.uniform(0, 6.28), label=f"c{carrier} w7 seam 127.65")

    case.setup(conjugate_spectrum(preamble), 0x03)
    for index in range(9):
        for carrier in range(2):
            case.hop(carrier, index)
    case.wait_desc()

    def deferred(result):
        hops = hops_by_stream(case, result)
        return all(hops[(carrier, 7)].action == "deferred to next window"
                   and hops[(carrier, 8)].descriptor is not None
                   and hops[(carrier, 8)].descriptor.delay == 0
                   and hops[(carrier, 8)].descriptor.delay_edge == 0
                   for carrier in range(2))
    case.check("every burst gives exactly one descriptor and nothing else is reported",
               lambda result: found_once(case, result, case.bursts))
    case.check("each seam burst is deferred and reported with the kept magnitude", deferred)
    return case


NOISE_STEP_SIGMA = 100.0
NOISE_STEP_HOP = 7


def case_noise_step(carriers, timing):
    case = Case("noise_step", "noise step with PEAK_MEAN 8", [
        "PEAK_MEAN is 8, below the floor hold's bound of 32. Carrier 0 runs at a noise of",
        f"{NOISE_STEP_SIGMA:g} in I and Q with two bursts, one of them with payload to the end of the next hop.",
        "The map-mean test at this setting passes the payload window, which is reported too. Then the",
        f"noise rises by 14 dB from hop {NOISE_STEP_HOP} on. Noise windows after the step clear the threshold and",
        "the map-mean test and are reported, and the floor follows the noise until the reports stop.",
        "No hop holds its floor, so the descriptors and every hop outcome equal those of release 1.3.",
    ], carriers, timing)
    case.base_relation = "equal"
    case.allow_unmatched = True
    preamble = make_preamble(PREAMBLE_A)
    rng = np.random.default_rng(930)
    case.stream(0, NOISE_STEP_HOP, seed=9300, sigma=NOISE_STEP_SIGMA)
    case.stream(10, 8, seed=9301, sigma=5 * NOISE_STEP_SIGMA, source_of=0)
    case.burst(0, 3, rng.uniform(5, 120), rng.uniform(-5, 5), 1, preamble, gain=0.5,
               phase=rng.uniform(0, 6.28), label="c0 w3")
    delay = float(rng.integers(90, 120))
    case.burst(0, 5, delay, rng.uniform(-5, 5), 1, preamble, gain=1.0, payload=model.HOP_LENGTH - int(delay),
               phase=rng.uniform(0, 6.28), label="c0 w5 with payload")

    case.setup(conjugate_spectrum(preamble), 0x01, peak_mean=8)
    for index in range(NOISE_STEP_HOP):
        case.hop(0, index)
    for index in range(8):
        case.hop(10, index, tuser=0, note="noise 14 dB up")
    case.wait_desc()

    def followed(result):
        hops = hops_by_stream(case, result)
        step = [hops[(10, index)] for index in range(8)]
        alarms = [index for index, hop in enumerate(step) if hop.descriptor is not None]
        return (not any(hop.floor_held for hop in result.hops)
                and alarms and alarms[0] == 0 and alarms[-1] < 5
                and step[-1].floor > 2 * hops[(0, NOISE_STEP_HOP - 1)].floor
                and all(len(hits) == 1 for hits in match_bursts(case, result)[0].values()))
    case.check("the noise step is reported, the floor follows it, and no floor is held", followed)
    return case


def case_held_clear(carriers, timing):
    case = Case("held_clear", "floor cleared while the seam state is HELD", [
        "Carriers 0, 1 and 2 each get a strong burst in turn, whose payload runs to the end of the next",
        "hop, and the seam state is HELD after its decision. The floor is then cleared: for carrier 0",
        "by a preamble write (the same value again), for carrier 1 by setting and clearing PRE_UPDATE,",
        "and for carrier 2 by disabling and enabling it. The next eligible hop seeds the floor instead",
        "of holding it. For carriers 0 and 1 that hop's window holds the payload, so the seeded floor",
        "is high and the weak burst after it is not reported. A floor kept from before the clear would",
        "report it. The preamble write and PRE_UPDATE clear every floor, so the other carriers seed",
        "again too.",
    ], carriers, timing)
    case.base_relation = "same descriptors"
    preamble = make_preamble(PREAMBLE_A)
    spectrum = conjugate_spectrum(preamble)
    rng = np.random.default_rng(940)
    case.stream(0, 6, seed=9400)
    case.stream(1, 8, seed=9401)
    case.stream(2, 11, seed=9402)
    strong_train(case, 0, (3,), rng, preamble)
    weak_bursts(case, 0, (5,), rng, preamble)
    strong_train(case, 1, (5,), rng, preamble)
    weak_bursts(case, 1, (7,), rng, preamble)
    strong_train(case, 2, (7,), rng, preamble)
    weak_bursts(case, 2, (10,), rng, preamble)

    case.setup(spectrum, 0x07)
    for index in range(3):
        for carrier in range(3):
            case.hop(carrier, index)

    # preamble write
    case.hop(0, 3, note="strong burst")
    case.wait_idle()
    case.load_preamble(spectrum, [5])
    case.hop(0, 4, note="seeds the floor after the preamble write")
    case.hop(0, 5, note="weak burst")
    for index in (3, 4):
        case.hop(1, index)
        case.hop(2, index)

    # PRE_UPDATE
    case.hop(1, 5, note="strong burst")
    case.wait_idle()
    case.reg_write(model.CONTROL, 1, "PRE_UPDATE set")
    case.reg_write(model.CONTROL, 0, "PRE_UPDATE cleared")
    case.hop(1, 6, note="seeds the floor after PRE_UPDATE")
    case.hop(1, 7, note="weak burst")
    case.hop(2, 5)
    case.hop(2, 6)

    # carrier disabled
    case.hop(2, 7, note="strong burst")
    case.wait_idle()
    case.reg_write(model.CARRIER_EN, 0x03, "carrier 2 disabled")
    case.reg_write(model.CARRIER_EN, 0x07, "carrier 2 enabled again")
    case.hop(2, 8, note="first hop after enable")
    case.hop(2, 9, note="seeds the floor")
    case.hop(2, 10, note="weak burst")
    case.wait_desc()

    def seeded(result):
        hops = hops_by_stream(case, result)
        plan = (((0, 3), (0, 4), (0, 5), False), ((1, 5), (1, 6), (1, 7), False), ((2, 7), (2, 9), (2, 10), True))
        return all(hops[strong].descriptor is not None and hops[seed].action == "seeds floor"
                   and (hops[weak].descriptor is not None) == reported
                   for strong, seed, weak, reported in plan) and hops[(2, 8)].history_valid is False
    case.check("the hop after each clear seeds the floor, and the weak burst after a high seed is lost", seeded)
    return case


def case_held_seam(carriers, timing):
    case = Case("held_seam", "seam rule after HELD", [
        "Carrier 0: a burst at delay 127.35 of window 3 is reported at 127, and its repeat at delay 0",
        "of window 4 is suppressed and leaves HELD. A burst at delay 0 of window 5 is then reported",
        "with the delay edge flag and fraction 0, as after NONE.",
        "Carrier 1: a burst in window 3 leaves HELD, and a burst at delay 127.6 of window 4 is",
        "deferred and reported from window 5 with the kept magnitude, which leaves HELD again. A burst",
        "at delay 0 of window 6 on the same hypothesis is then reported with the delay edge flag,",
        "because the kept magnitude belongs to DEFERRED alone.",
        "Carrier 2: a strong burst in window 3 leaves HELD. Its payload runs to the end of hop 7, so",
        "window 4 is below threshold, holds the floor and writes NONE, and windows 5 to 8 update the",
        "floor from the payload. Weak bursts follow in windows 9 and 11, and one of them is lost on",
        "the raised floor. A hold that went on after window 4 would report it.",
        "Carrier 3: a burst at delay 127 of window 3 is reported there and leaves REPORTED, and a burst",
        "at delay 60 of window 4 is reported too, since only a peak at delay 0 can be a repeat.",
    ], carriers, timing)
    case.base_relation = "same descriptors"
    preamble = make_preamble(PREAMBLE_A)
    rng = np.random.default_rng(950)
    case.stream(0, 6, seed=9500)
    case.stream(1, 7, seed=9501)
    case.stream(2, 12, seed=9502)
    case.burst(0, 3, 127.35, rng.uniform(-5, 5), 1, preamble, gain=1.4, phase=rng.uniform(0, 6.28),
               label="c0 w3 seam 127.35")
    case.burst(0, 5, 0.0, rng.uniform(-5, 5), 1, preamble, phase=rng.uniform(0, 6.28), label="c0 w5 delay 0")
    case.burst(1, 3, rng.uniform(10, 30), rng.uniform(-5, 5), 1, preamble, phase=rng.uniform(0, 6.28),
               label="c1 w3")
    hypothesis = float(rng.integers(-5, 6))
    case.burst(1, 4, 127.6, hypothesis, 1, preamble, gain=1.3, phase=rng.uniform(0, 6.28), label="c1 w4 seam 127.6")
    case.burst(1, 6, 0.0, hypothesis, 1, preamble, phase=rng.uniform(0, 6.28), label="c1 w6 delay 0")
    rng = np.random.default_rng(951)
    delay = float(rng.integers(90, 120))
    case.burst(2, 3, delay, rng.uniform(-5, 5), 1, preamble, gain=STRONG_GAIN,
               payload=5 * model.HOP_LENGTH - int(delay), phase=rng.uniform(0, 6.28), label="c2 w3 long payload")
    weak_bursts(case, 2, (9, 11), rng, preamble)
    rng = np.random.default_rng(960)
    case.stream(3, 5, seed=9503)
    case.burst(3, 3, 127.0, rng.uniform(-5, 5), 1, preamble, phase=rng.uniform(0, 6.28), label="c3 w3 delay 127")
    case.burst(3, 4, 60.0, rng.uniform(-5, 5), 1, preamble, phase=rng.uniform(0, 6.28), label="c3 w4 delay 60")

    case.setup(conjugate_spectrum(preamble), 0x0F)
    for index in range(12):
        for carrier, hops in ((0, 6), (1, 7), (2, 12), (3, 5)):
            if index < hops:
                case.hop(carrier, index)
    case.wait_desc()

    def paths(result):
        hops = hops_by_stream(case, result)
        zero = hops[(0, 5)].descriptor
        kept = hops[(1, 5)].descriptor
        return (hops[(0, 3)].descriptor is not None and hops[(0, 3)].descriptor.delay == 127
                and hops[(0, 4)].action == "repeat of previous window"
                and zero is not None and zero.delay == 0 and zero.delay_edge == 1 and zero.delay_fraction == 0
                and hops[(1, 3)].descriptor is not None
                and hops[(1, 4)].action == "deferred to next window"
                and kept is not None and kept.delay == 0 and kept.delay_edge == 0
                and hops[(1, 6)].descriptor is not None and hops[(1, 6)].descriptor.delay_edge == 1
                and hops[(1, 6)].descriptor.hypothesis == kept.hypothesis
                and hops[(3, 3)].descriptor is not None and hops[(3, 3)].descriptor.delay == 127
                and hops[(3, 4)].descriptor is not None and hops[(3, 4)].descriptor.delay == 60
                and hops[(2, 3)].descriptor is not None and hops[(2, 4)].action == "below threshold"
                and hops[(2, 4)].floor_held and not any(hops[(2, index)].floor_held for index in (5, 6, 7, 8))
                and any(hops[(2, index)].descriptor is None and hops[(2, index)].map.peak > hops[(2, 3)].level
                        for index in (9, 11)))
    case.check("HELD acts as NONE in the seam rule and a hop below threshold ends it", paths)
    return case


CASES = (case_workload, case_frame_gaps, case_first_hop, case_edges, case_seam, case_preamble_reload,
         case_settings, case_backpressure, case_malformed, case_payload_mean, case_reset_base,
         case_reset_base_alt, case_floor_hold, case_floor_hold_seam, case_noise_step,
         case_held_clear, case_held_seam)


# Output

def compare_with_base(case, words, result, base):
    """Hold a case to what it states about release 1.3's model: equal outcome, or other descriptors."""
    mine = [word for _, word in result.descriptors]
    if case.base_relation == "equal":
        base_result = base.run(words, case.carriers, case.timing)
        if [word for _, word in base_result.descriptors] != mine or hop_trace(base_result) != hop_trace(result):
            raise RuntimeError(f"{case.name}: release 1.3's model gives another outcome")
        return "descriptors and hop outcomes equal to release 1.3"
    if case.base_relation == "same descriptors":
        base_result = base.run(words, case.carriers, case.timing)
        if [word for _, word in base_result.descriptors] != mine:
            raise RuntimeError(f"{case.name}: release 1.3's model gives other descriptors")
        return "descriptors equal to release 1.3, floors not compared"

    # Leave out WAIT_DESC, whose count release 1.3 may never reach
    commands = [command for command in model.decode(words) if command.opcode != model.OP_WAIT_DESC]
    base_result = base.run(base.encode(commands), case.carriers, case.timing)
    theirs = [word for _, word in base_result.descriptors]
    if theirs == mine:
        raise RuntimeError(f"{case.name}: release 1.3's model gives the same descriptors")
    first = next((index for index, (a, b) in enumerate(zip(mine, theirs)) if a != b), min(len(mine), len(theirs)))
    return (f"release 1.3's model gives {len(theirs)} descriptors against {len(mine)}, "
            f"{len(set(mine) - set(theirs))} expected here are missing, the first difference at descriptor {first}")


def write_case(case, directory, settings_text, base=None):
    words = case.finish()
    result = model.run(words, case.carriers, case.timing)
    if case.notes(result):
        raise RuntimeError(f"{case.name}: " + "; ".join(case.notes(result)))
    for text, function in case.checks:
        if not function(result):
            raise RuntimeError(f"{case.name}: check failed: {text}")
    for write, carrier, stream_index in case.first_use:
        hop = first_hop_after(result, write)
        info = case.hop_info[hop.command] if hop is not None else None
        if info is None or (info.carrier, info.stream_index) != (carrier, stream_index):
            raise RuntimeError(f"{case.name}: write of command {write} is first used by the wrong hop")
    matches, unmatched = match_bursts(case, result)
    if unmatched and not case.allow_unmatched:
        raise RuntimeError(f"{case.name}: descriptors with no burst: "
                           + ", ".join(f"command {hop.command}" for hop in unmatched))
    for stream in case.streams.values():
        if stream.clipped:
            raise RuntimeError(f"{case.name}: {stream.clipped} samples clipped")
    verify_corners(case, words, result)
    if base is not None and case.base_relation is not None:
        print(f"case {case.name}: {compare_with_base(case, words, result, base)}", flush=True)

    with open(os.path.join(directory, f"{case.name}.stim.hex"), "w") as handle:
        handle.write("".join(f"{word:08X}\n" for word in words))
    with open(os.path.join(directory, f"{case.name}.expect.hex"), "w") as handle:
        handle.write("".join(f"{word:016X}\n" for _, word in result.descriptors))
        handle.write(f"{model.END_OF_DESCRIPTORS:016X}\n")
    with open(os.path.join(directory, f"{case.name}.txt"), "w") as handle:
        handle.write(describe(case, words, result, settings_text))
    return words, result


def write_readme(directory, rows, carriers):
    lines = [
        "Testbench cases",
        "===============",
        "",
        f".. Generated by {GENERATOR}. Do not edit. Regenerate with make cases.",
        "",
        f"Every file in this folder is generated by {GENERATOR} from the reference model in",
        "model/bdet_model.py, and is committed with them. Do not edit the files by hand. After a change to",
        "the model, the generator or the specification, run ``make cases`` and commit the result. The",
        "model test (``make model-test``) fails while the files here differ from a fresh generation.",
        "",
        "Each case NAME has three files:",
        "",
        "=================  ============================================================================",
        "file               contents",
        "=================  ============================================================================",
        "NAME.stim.hex      stimulus for the testbench, one 32-bit word a line",
        "NAME.expect.hex    expected descriptors in order, one 64-bit word a line, then FFFFFFFFFFFFFFFF",
        "NAME.txt           what the case covers, every hop as the model sees it, the injected bursts with",
        "                   their delay and Doppler errors, and the decoded descriptors",
        "=================  ============================================================================",
        "",
        "Cases",
        "-----",
        "",
        f"The counts are for CARRIERS = {carriers}. Cycles are clk cycles at the model's nominal timing, and",
        "for workload at its paced input, without the testbench's drain at the end of a case.",
        "",
        "===============  ====  ===========  =======  ==================================================",
        "case             hops  descriptors  cycles   covers",
        "===============  ====  ===========  =======  ==================================================",
    ]
    for name, hops, descriptors, cycles, title in rows:
        lines.append(f"{name:15s}  {hops:4d}  {descriptors:11d}  {cycles:7d}  {title}")
    lines += [
        "===============  ====  ===========  =======  ==================================================",
        "",
        "Stimulus",
        "--------",
        "",
        "A command word holds the opcode in bits [31:24] and the argument in [23:0]. Payload words follow",
        "it. The testbench runs the commands in order.",
        "",
        "====  ==============  ==========================================  ===============================",
        "op    name            argument                                    payload",
        "====  ==============  ==========================================  ===============================",
        "0x01  HOP             [3:0] hop_tuser, [19:8] transfers N         N hop_tdata words",
        "0x02  REG_WRITE       [7:0] register address                      value",
        "0x03  PRE_WRITE       [7:0] bin k                                 C[k], I in [15:0], Q in [31:16]",
        "0x04  REG_READ        [7:0] register address                      expected value",
        "0x05  WAIT            [23:0] clk cycles",
        "0x06  WAIT_DESC       [23:0] descriptors received in the case",
        "0x07  DESC_READY      [0] desc_tready level, [1] randomize",
        "0x08  RESET_CORE      [23:0] clk cycles of rst_n low",
        "0x09  RESET_RING      [23:0] ring_clk cycles of ring_rst_n low",
        "0x0A  MARK            [23:0] 1 opens, 2 closes the window",
        "0x0B  WAIT_HOPS_IDLE  [23:0] clk cycles of hop_tready high",
        "0x0C  GAPS            [0] gaps on, [1] paced, [23:8] ksps",
        "0x0D  RESET_BOTH      [23:0] ring_clk cycles of both resets low",
        "0x0E  DESC_PAUSE      [23:0] clk cycles of desc_tready low",
        "0xFF  END",
        "====  ==============  ==========================================  ===============================",
        "",
        "Injected bursts",
        "---------------",
        "",
        f"A burst is a preamble of 128 QPSK symbols of amplitude {PREAMBLE_AMPLITUDE} in I and Q, in complex",
        f"Gaussian noise of {NOISE_SIGMA:g} in I and Q on the whole carrier (+6 dB per sample at gain 1). It",
        "is placed at a fractional delay by band-limited interpolation and turned by a Doppler offset of",
        "(hypothesis x SPAN) bins of the 256-point window. The conjugate preamble spectrum that the cases",
        "load is the conjugate of the FFT of the zero-padded preamble, scaled so that its largest part is",
        "32767. No sample clips. Unless a case says otherwise it runs with SPAN 1, THRESHOLD 64, PEAK_MEAN 40",
        "and MIN_FLOOR 16. With these settings no window of noise alone is reported, in the cases or in the",
        "model test.",
        "",
        "The floor hold cases send strong bursts at gain 2 (+12 dB per sample) and weak bursts at +3 dB.",
        "A strong burst carries payload at its own level to the end of the hop after the one it starts",
        "in, so the carrier's next window holds the rest of the burst.",
        "",
        "Release 1.3",
        "-----------",
        "",
        "Release 1.3 updates the floor on every eligible hop. The cases floor_hold and floor_hold_seam",
        "expect other descriptors than release 1.3's reference model gives for the same stimulus, so",
        "they fail on release 1.3's RTL and netlists. The case noise_step expects the same descriptors",
        "and hop outcomes as release 1.3, and held_clear and held_seam the same descriptors with other",
        "floors. The generator checks these relations when it is given release 1.3's bdet_model.py with",
        "``--base-model`` or in BDET_BASE_MODEL, and otherwise says that it did not.",
        "",
        "Timing",
        "------",
        "",
        "The model orders ring writes, hop starts and decisions with a nominal timing. The generator",
        "builds every case again at four more timings, with faster and slower engine, ring packets,",
        "testbench and descriptor handshake, and rejects a case whose descriptors or hop outcomes differ",
        "between them. So the expected descriptors do not depend on the exact cycle counts of the RTL or",
        "the testbench. Only the idle gaps of frame_gaps depend on the nominal start delay and hop",
        "period, which NAME.txt states.",
        "",
        "Paced input",
        "-----------",
        "",
        "GAPS with bits [1:0] set paces the hop input as a channelizer delivers its samples. Sample n",
        "after the command is offered n x 10^6 / R ns after the first, rounded down to a whole clk cycle,",
        "where R in bits [23:8] is the rate in ksps over all carriers. Between samples hop_tvalid is low",
        "and the other hop inputs hold their values. GAPS without bit 1 ends the pacing, and its bit 0",
        "turns the testbench's random gaps of 1 to 3 cycles on or off. The model takes the pacing as its",
        "average gap between transfers, so it leaves out the gap before the first transfer of each hop.",
    ]
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases and their expected descriptors.")
    parser.add_argument("--out", default=os.path.normpath(os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")))
    parser.add_argument("--carriers", type=int, default=8, choices=range(6, 9))
    parser.add_argument("--start-delay", type=int, default=model.NOMINAL.start_delay)
    parser.add_argument("--engine-period", type=int, default=model.NOMINAL.engine_period)
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--base-model", default=os.environ.get("BDET_BASE_MODEL"),
                        help="release 1.3's bdet_model.py, to check the cases that state their relation to it")
    args = parser.parse_args()

    # Load release 1.3's model beside this one
    base = None
    if args.base_model:
        spec = importlib.util.spec_from_file_location("bdet_base_model", args.base_model)
        base = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(base)
        print(f"release 1.3 model: {args.base_model}", flush=True)
    else:
        print("release 1.3 model not given (--base-model or BDET_BASE_MODEL), so no case is compared with it",
              flush=True)

    timing = model.Timing("nominal", start_delay=args.start_delay, engine_period=args.engine_period)
    os.makedirs(args.out, exist_ok=True)
    settings_text = f"CARRIERS {args.carriers}, start delay {args.start_delay}, engine period {args.engine_period}"
    rows = []
    for builder in CASES:
        name = builder.__name__[len("case_"):]
        if args.only and name not in args.only:
            continue
        print(f"case {name}: building", flush=True)
        case = builder(args.carriers, timing)
        words, result = write_case(case, args.out, settings_text, base)
        hops = sum(1 for command in case.commands if command.opcode == model.OP_HOP)
        cycles = case_cycles(result)
        rows.append((name, hops, len(result.descriptors), cycles, case.title))
        print(f"case {name}: {len(words)} words, {hops} hops, {len(result.descriptors)} expected "
              f"descriptors, about {cycles} cycles", flush=True)
    if not args.only:
        write_readme(args.out, rows, args.carriers)
        print(f"wrote {len(rows)} cases and README.rst to {args.out}")


def case_cycles(result):
    return max([result.end_time] + [time for time, _ in result.descriptors])


if __name__ == "__main__":
    main()
