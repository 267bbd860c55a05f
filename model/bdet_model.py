# BALASORE-BDET reference model

import hashlib
from dataclasses import dataclass, field

import numpy as np

SIZE = 256
HOP_LENGTH = 128
HYPOTHESES = 15
LAGS = 129
SEARCHED_DELAYS = 128
FIFO_DEPTH = 4
HOP_NUMBER_MODULUS = 512

CARRIER_EN = 0x00
THRESHOLD = 0x01
PEAK_MEAN = 0x02
MIN_FLOOR = 0x03
SPAN = 0x04
CONTROL = 0x05
STATUS = 0x06

REGISTER_MASKS = {
    CARRIER_EN: 0xFF,
    THRESHOLD: 0xFF,
    PEAK_MEAN: 0xFF,
    MIN_FLOOR: 0xFFFF,
    SPAN: 0x1F,
    CONTROL: 0x1,
}
RESET_VALUES = {
    CARRIER_EN: 0,
    THRESHOLD: 64,
    PEAK_MEAN: 0,
    MIN_FLOOR: 16,
    SPAN: 1,
    CONTROL: 0,
}

SCALED_FORWARD = frozenset(range(4, 9))
SCALED_INVERSE = frozenset(range(5, 9))

BITREV8 = np.array([int(f"{p:08b}"[::-1], 2) for p in range(SIZE)], dtype=np.int64)


# Arithmetic primitives

def sat16(value):
    return np.clip(value, -32768, 32767)


def round_half_away(value):
    return np.where(value >= 0, np.floor(value + 0.5), -np.floor(-value + 0.5)).astype(np.int64)


def twiddle_table(inverse, twiddle_sign=1):
    angle = 2.0 * np.pi * np.arange(SIZE) / SIZE
    cosine = round_half_away(16384.0 * np.cos(angle))
    sine = round_half_away(16384.0 * np.sin(angle))

    # The sign option exists only to show that the transform check catches a wrong twiddle.
    if inverse:
        return cosine, twiddle_sign * sine
    return cosine, -twiddle_sign * sine


def butterfly_output(value, scaled):
    # A scaled difference of 32767 and -32768 rounds to 32768, which is held as 32767.
    if scaled:
        return sat16((value + 1) >> 1)
    return sat16(value)


def rotate(re, im, inverse):
    if inverse:
        return sat16(-im), re.copy()
    return im.copy(), sat16(-re)


def complex_product(a_re, a_im, b_re, b_im, shift):
    half = 1 << (shift - 1)
    re = a_re * b_re - a_im * b_im
    im = a_re * b_im + a_im * b_re
    return sat16((re + half) >> shift), sat16((im + half) >> shift)


def transform(re, im, inverse=False, twiddle_sign=1):
    """Return the engine output in position order for frames of shape (..., 256)."""
    x_re = np.array(re, dtype=np.int64)
    shape = x_re.shape
    x_re = x_re.reshape(-1, SIZE).copy()
    x_im = np.array(im, dtype=np.int64).reshape(-1, SIZE).copy()
    batch = x_re.shape[0]
    scaled = SCALED_INVERSE if inverse else SCALED_FORWARD
    w_re, w_im = twiddle_table(inverse, twiddle_sign)

    for pair in range(1, 5):
        block = SIZE >> (2 * (pair - 1))
        quarter = block // 4
        blocks = SIZE // block

        # first butterfly, elements i and i + 2Q
        first = 2 * pair - 1
        r = x_re.reshape(batch, blocks, 2, 2 * quarter)
        i = x_im.reshape(batch, blocks, 2, 2 * quarter)
        x_re = np.stack([butterfly_output(r[:, :, 0] + r[:, :, 1], first in scaled),
                         butterfly_output(r[:, :, 0] - r[:, :, 1], first in scaled)], axis=2)
        x_im = np.stack([butterfly_output(i[:, :, 0] + i[:, :, 1], first in scaled),
                         butterfly_output(i[:, :, 0] - i[:, :, 1], first in scaled)], axis=2)

        # second butterfly, -j or +j on the lower half
        second = 2 * pair
        r = x_re.reshape(batch, blocks, 2, 2, quarter)
        i = x_im.reshape(batch, blocks, 2, 2, quarter)
        a_re, a_im = r[:, :, :, 0], i[:, :, :, 0]
        c_re, c_im = r[:, :, :, 1].copy(), i[:, :, :, 1].copy()
        c_re[:, :, 1], c_im[:, :, 1] = rotate(c_re[:, :, 1], c_im[:, :, 1], inverse)
        x_re = np.stack([butterfly_output(a_re + c_re, second in scaled),
                         butterfly_output(a_re - c_re, second in scaled)], axis=3)
        x_im = np.stack([butterfly_output(a_im + c_im, second in scaled),
                         butterfly_output(a_im - c_im, second in scaled)], axis=3)

        # twiddle e = i (H + 2K) (256 / B), every element multiplied
        if pair < 4:
            half_index = np.arange(2).reshape(2, 1, 1)
            quarter_index = np.arange(2).reshape(1, 2, 1)
            element = np.arange(quarter).reshape(1, 1, quarter)
            exponent = element * (half_index + 2 * quarter_index) * (SIZE // block)
            x_re, x_im = complex_product(x_re, x_im, w_re[exponent], w_im[exponent], 14)

        x_re = x_re.reshape(batch, SIZE)
        x_im = x_im.reshape(batch, SIZE)

    return x_re.reshape(shape), x_im.reshape(shape)


def natural_order(re, im):
    """Reorder position-order engine output into bin or time order."""
    return re[..., BITREV8], im[..., BITREV8]


def spectral_multiply(x_re, x_im, c_re, c_im, span):
    hypotheses = np.arange(-7, 8).reshape(HYPOTHESES, 1)
    bins = np.arange(SIZE).reshape(1, SIZE)
    rotated = (bins + hypotheses * span) % SIZE
    return complex_product(x_re[rotated], x_im[rotated], c_re.reshape(1, SIZE),
                           c_im.reshape(1, SIZE), 15)


def magnitude(re, im):
    a = np.abs(np.asarray(re, dtype=np.int64))
    b = np.abs(np.asarray(im, dtype=np.int64))
    return np.maximum(a, b) + ((3 * np.minimum(a, b)) >> 3)


# Hop map, running peak and noise sum

@dataclass
class HopMap:
    magnitudes: np.ndarray      # (15, 129), row h + 7, column t
    peak: int
    peak_hypothesis: int
    peak_delay: int
    peak_re: int
    peak_im: int
    noise_sum: int
    mean: int


def hop_map(window_re, window_im, preamble_re, preamble_im, span, twiddle_sign=1):
    forward_re, forward_im = transform(window_re, window_im, False, twiddle_sign)
    spectrum_re, spectrum_im = natural_order(forward_re, forward_im)
    y_re, y_im = spectral_multiply(spectrum_re, spectrum_im, preamble_re, preamble_im, span)
    z_re, z_im = transform(y_re, y_im, True, twiddle_sign)

    # cells in arrival order: hypothesis -7 first, then output position
    delays = BITREV8
    valid = delays < SEARCHED_DELAYS
    cells = magnitude(z_re, z_im)
    arrival = cells[:, valid]
    first = int(np.argmax(arrival.reshape(-1)))
    row, column = divmod(first, arrival.shape[1])
    position = np.flatnonzero(valid)[column]

    time_re, time_im = natural_order(z_re, z_im)
    magnitudes = magnitude(time_re[:, :LAGS], time_im[:, :LAGS])
    noise_sum = int(arrival.sum())
    return HopMap(
        magnitudes=magnitudes,
        peak=int(arrival[row, column]),
        peak_hypothesis=row - 7,
        peak_delay=int(delays[position]),
        peak_re=int(z_re[row, position]),
        peak_im=int(z_im[row, position]),
        noise_sum=noise_sum,
        mean=noise_sum >> 11,
    )


# Refinement and descriptor

def refine_fraction(center, minus, plus):
    numerator = plus - minus
    denominator = 2 * center - minus - plus
    if denominator <= 0:
        return 0
    quotient = (64 * abs(numerator) + denominator) // (2 * denominator)
    if numerator >= 0:
        return min(quotient, 31)
    return -min(quotient, 32)


@dataclass
class Descriptor:
    carrier: int
    hop_number: int
    delay: int
    delay_fraction: int
    hypothesis: int
    doppler_fraction: int
    doppler_edge: int
    delay_edge: int
    peak_i: int
    peak_q: int

    def pack(self):
        word = (self.carrier & 0xF) << 60
        word |= (self.hop_number & 0x1FF) << 51
        word |= (self.delay & 0x7F) << 44
        word |= (self.delay_fraction & 0x3F) << 38
        word |= (self.hypothesis & 0xF) << 34
        word |= (self.doppler_fraction & 0x3F) << 28
        word |= (self.doppler_edge & 1) << 27
        word |= (self.delay_edge & 1) << 26
        word |= (self.peak_i & 0x1FFF) << 13
        word |= self.peak_q & 0x1FFF
        return word

    @staticmethod
    def unpack(word):
        def signed(value, bits):
            return value - (1 << bits) if value >> (bits - 1) else value

        return Descriptor(
            carrier=(word >> 60) & 0xF,
            hop_number=(word >> 51) & 0x1FF,
            delay=(word >> 44) & 0x7F,
            delay_fraction=signed((word >> 38) & 0x3F, 6),
            hypothesis=signed((word >> 34) & 0xF, 4),
            doppler_fraction=signed((word >> 28) & 0x3F, 6),
            doppler_edge=(word >> 27) & 1,
            delay_edge=(word >> 26) & 1,
            peak_i=signed((word >> 13) & 0x1FFF, 13),
            peak_q=signed(word & 0x1FFF, 13),
        )

    def position(self):
        return self.delay + self.delay_fraction / 64.0

    def doppler(self):
        return self.hypothesis + self.doppler_fraction / 64.0

    def text(self):
        return (f"carrier {self.carrier} hop {self.hop_number} delay {self.delay}{self.delay_fraction:+d}/64 "
                f"hyp {self.hypothesis:+d}{self.doppler_fraction:+d}/64 "
                f"edges {self.doppler_edge}{self.delay_edge} peak ({self.peak_i}, {self.peak_q})")


# Stimulus commands

OP_HOP = 0x01
OP_REG_WRITE = 0x02
OP_PRE_WRITE = 0x03
OP_REG_READ = 0x04
OP_WAIT = 0x05
OP_WAIT_DESC = 0x06
OP_DESC_READY = 0x07
OP_RESET_CORE = 0x08
OP_RESET_RING = 0x09
OP_MARK = 0x0A
OP_WAIT_HOPS_IDLE = 0x0B
OP_GAPS = 0x0C
OP_RESET_BOTH = 0x0D
OP_DESC_PAUSE = 0x0E
OP_END = 0xFF

OPCODE_NAMES = {
    OP_HOP: "HOP", OP_REG_WRITE: "REG_WRITE", OP_PRE_WRITE: "PRE_WRITE", OP_REG_READ: "REG_READ",
    OP_WAIT: "WAIT", OP_WAIT_DESC: "WAIT_DESC", OP_DESC_READY: "DESC_READY",
    OP_RESET_CORE: "RESET_CORE", OP_RESET_RING: "RESET_RING", OP_MARK: "MARK",
    OP_WAIT_HOPS_IDLE: "WAIT_HOPS_IDLE", OP_GAPS: "GAPS", OP_RESET_BOTH: "RESET_BOTH",
    OP_DESC_PAUSE: "DESC_PAUSE", OP_END: "END",
}
PAYLOAD_WORDS = {OP_REG_WRITE: 1, OP_PRE_WRITE: 1, OP_REG_READ: 1}

END_OF_DESCRIPTORS = 0xFFFFFFFFFFFFFFFF


@dataclass
class Command:
    opcode: int
    argument: int
    payload: list = field(default_factory=list)

    def name(self):
        return OPCODE_NAMES[self.opcode]


def sample_word(re, im, upper=0):
    """Pack one hop sample; upper fills bits [15:12] and [31:28], which the block ignores."""
    i_half = (int(re) & 0xFFF) | ((upper & 0xF) << 12 if upper else (int(re) & 0xF000))
    q_half = (int(im) & 0xFFF) | (((upper >> 4) & 0xF) << 12 if upper else (int(im) & 0xF000))
    return (q_half << 16) | i_half


def sample_values(word):
    def sign12(value):
        value &= 0xFFF
        return value - 4096 if value & 0x800 else value

    return sign12(word), sign12(word >> 16)


def complex_word(re, im):
    return ((int(im) & 0xFFFF) << 16) | (int(re) & 0xFFFF)


def encode(commands):
    words = []
    for command in commands:
        words.append(((command.opcode & 0xFF) << 24) | (command.argument & 0xFFFFFF))
        words.extend(word & 0xFFFFFFFF for word in command.payload)
    return words


def decode(words):
    commands = []
    index = 0
    while index < len(words):
        opcode = (words[index] >> 24) & 0xFF
        argument = words[index] & 0xFFFFFF
        if opcode not in OPCODE_NAMES:
            raise ValueError(f"word {index}: unknown opcode {opcode:#04x}")
        if opcode == OP_HOP:
            count = (argument >> 8) & 0xFFF
        else:
            count = PAYLOAD_WORDS.get(opcode, 0)
        payload = list(words[index + 1:index + 1 + count])
        if len(payload) != count:
            raise ValueError(f"word {index}: {OPCODE_NAMES[opcode]} payload cut short")
        commands.append(Command(opcode, argument, payload))
        index += 1 + count
        if opcode == OP_END:
            break
    if not commands or commands[-1].opcode != OP_END:
        raise ValueError("stimulus has no END command")
    return commands


# Timing assumptions that order events at transaction level

@dataclass(frozen=True)
class Timing:
    name: str = "nominal"
    start_delay: int = 3          # hop_tlast accepted to forward-frame start, engine idle
    engine_period: int = 4391     # forward-frame start to the next forward-frame start
    decision: int = 4700          # forward-frame start to the decision
    slot_release: int = 256       # forward-frame start to the hop buffer slot being free
    descriptor_delay: int = 2     # decision to the first cycle the descriptor can be taken
    ring_command: int = 28        # testbench cycles for one ring packet to come back
    ring_apply: int = 32          # ring packet start to the write applied in the core
    beat_gap: float = 0.5         # average idle cycles between beats while gaps are on
    command_overhead: int = 1     # testbench cycles between commands
    reset_release: int = 16       # reset release to core and link ready

    @property
    def last_read(self):
        return self.engine_period - 1


NOMINAL = Timing()
CORNERS = (
    NOMINAL,
    Timing("fast", start_delay=1, engine_period=4356, decision=4560, slot_release=200, descriptor_delay=1,
           ring_command=19, ring_apply=22, beat_gap=0.0, command_overhead=0, reset_release=12),
    Timing("slow", start_delay=10, engine_period=4391, decision=5000, slot_release=300, descriptor_delay=8,
           ring_command=42, ring_apply=48, beat_gap=1.5, command_overhead=45, reset_release=40),
    Timing("fast_engine_slow_bench", start_delay=1, engine_period=4356, decision=4560, slot_release=200,
           descriptor_delay=1, ring_command=42, ring_apply=48, beat_gap=1.5, command_overhead=45,
           reset_release=40),
    Timing("slow_engine_fast_bench", start_delay=10, engine_period=4391, decision=5000, slot_release=300,
           descriptor_delay=8, ring_command=19, ring_apply=22, beat_gap=0.0, command_overhead=0,
           reset_release=12),
)


# Block state

# HELD is written by a detected hop that leaves no seam record, and acts as NONE in the seam rule.
NONE, REPORTED, DEFERRED, HELD = "NONE", "REPORTED", "DEFERRED", "HELD"

# Maps depend only on the window, the preamble and SPAN, so runs at several timings share them.
MAP_CACHE = {}


@dataclass
class CarrierState:
    history_valid: bool = False
    history_re: np.ndarray = None
    history_im: np.ndarray = None
    hop_count: int = 0
    floor: int = 0
    floor_valid: bool = False
    seam: str = NONE
    seam_hypothesis: int = 0
    seam_magnitude: int = 0


@dataclass
class Hop:
    command: int
    carrier: int
    beats: int
    samples_re: np.ndarray
    samples_im: np.ndarray
    first_beat: int = 0
    complete: int = 0
    outcome: str = "receiving"
    release: float = None
    number: int = None
    start: int = None
    decision_time: int = None
    history_valid: bool = None
    tainted: bool = False
    taint_reason: str = ""
    settings: dict = None
    map: HopMap = None
    floor_valid: bool = None
    floor: int = None
    level: int = None
    map_level: int = None
    detected: bool = None
    floor_held: bool = None
    action: str = ""
    descriptor: Descriptor = None

    def summary(self):
        return (self.command, self.carrier, self.beats, self.outcome, self.number, self.history_valid,
                self.tainted, None if self.settings is None else tuple(sorted(self.settings.items())),
                self.floor_valid, self.floor, self.detected, self.action,
                None if self.descriptor is None else self.descriptor.pack())


class Block:
    def __init__(self, carriers=8, timing=NOMINAL, twiddle_sign=1):
        self.carriers = carriers
        self.timing = timing
        self.twiddle_sign = twiddle_sign
        self.preamble_re = np.zeros(SIZE, dtype=np.int64)
        self.preamble_im = np.zeros(SIZE, dtype=np.int64)
        self.preamble_written = np.zeros(SIZE, dtype=bool)
        self.now = 0
        self.accepted = []
        self.hops = []
        self.notes = []
        self.desc_ready = True
        self.ready_since = 0
        self.log = []
        self.reset_core(0, 0)
        self.core_ready = 0

    # state cleared by a core reset, together with the link reset
    def reset_core(self, time, length):
        for hop in getattr(self, "inflight", []):
            hop.action = "lost in core reset"
        for hop in getattr(self, "queue", []):
            hop.outcome = "lost in core reset"
        self.registers = dict(RESET_VALUES)
        self.state = [CarrierState() for _ in range(self.carriers)]
        self.buffer = []
        self.queue = []
        self.inflight = []
        self.fifo = []
        self.engine_free = 0
        self.last_accept = -1
        self.core_ready = time + length + self.timing.reset_release

    def reset_ring(self, time, length):
        self.write_register(time, CARRIER_EN, 0)
        self.write_register(time, CONTROL, 0)
        self.registers = dict(RESET_VALUES)
        self.core_ready = max(self.core_ready, time + length + self.timing.reset_release)

    def note(self, text):
        self.notes.append(f"cycle {self.now}: {text}")

    def enabled(self, carrier):
        return carrier < self.carriers and (self.registers[CARRIER_EN] >> carrier) & 1 == 1

    # internal events: decisions, descriptor transfers and hop starts
    def next_event(self):
        candidates = []
        if self.inflight:
            candidates.append((self.inflight[0].decision_time, 0))
        if self.fifo and self.desc_ready:
            ready = max(self.fifo[0][0], self.last_accept + 1, self.ready_since)
            candidates.append((ready, 1))
        if self.queue and len(self.inflight) + len(self.fifo) < FIFO_DEPTH:
            hop = self.queue[0]
            candidates.append((max(hop.complete + self.timing.start_delay, self.engine_free,
                                   self.now), 2))
        return min(candidates) if candidates else None

    def advance(self, until):
        while True:
            event = self.next_event()
            if event is None or event[0] > until:
                break
            self.now = event[0]
            if event[1] == 0:
                self.decide(self.inflight.pop(0))
            elif event[1] == 1:
                self.accepted.append((self.now, self.fifo.pop(0)[1]))
                self.last_accept = self.now
            else:
                self.start(self.queue.pop(0))
        if until != float("inf"):
            self.now = max(self.now, until)

    def slots_used(self, time):
        return sum(1 for hop in self.buffer
                   if hop.first_beat <= time and (hop.release is None or hop.release > time))

    def next_release(self, time):
        releases = [hop.release for hop in self.buffer if hop.release is not None and hop.release > time]
        return min(releases) if releases else None

    # hop input
    def hop_complete(self, hop):
        self.hops.append(hop)
        state = self.state[hop.carrier] if hop.carrier < self.carriers else None
        if hop.beats != HOP_LENGTH:
            hop.outcome = "dropped, hop_tlast early" if hop.beats < HOP_LENGTH else "dropped, hop_tlast late"
            if state is not None and self.enabled(hop.carrier):
                state.history_valid = False
                if any(waiting.carrier == hop.carrier for waiting in self.queue):
                    self.note(f"hop of command {hop.command} is dropped while a hop of its carrier waits")
            hop.release = hop.complete
        elif hop.carrier >= self.carriers:
            hop.outcome = "discarded, carrier out of range"
            hop.release = hop.complete
        elif not self.enabled(hop.carrier):
            hop.outcome = "discarded, carrier disabled"
            hop.release = hop.complete
        else:
            hop.outcome = "queued"
            self.queue.append(hop)

    def start(self, hop):
        if not self.enabled(hop.carrier):
            hop.outcome = "discarded at start, carrier disabled"
            hop.release = self.now
            return

        state = self.state[hop.carrier]
        hop.outcome = "processed"
        hop.start = self.now
        self.log.append(("start", hop.command, self.now))
        hop.release = self.now + self.timing.slot_release
        hop.decision_time = self.now + self.timing.decision
        hop.number = state.hop_count % HOP_NUMBER_MODULUS
        state.hop_count += 1
        hop.history_valid = state.history_valid
        if self.registers[CONTROL]:
            hop.tainted = True
            hop.taint_reason = "PRE_UPDATE set at start"
        hop.settings = {"span": self.registers[SPAN], "threshold": self.registers[THRESHOLD],
                        "peak_mean": self.registers[PEAK_MEAN], "min_floor": self.registers[MIN_FLOOR]}

        # window of the previous hop and the new hop
        if state.history_valid:
            window_re = np.concatenate([state.history_re, hop.samples_re])
            window_im = np.concatenate([state.history_im, hop.samples_im])
        else:
            window_re = np.concatenate([np.zeros(HOP_LENGTH, dtype=np.int64), hop.samples_re])
            window_im = np.concatenate([np.zeros(HOP_LENGTH, dtype=np.int64), hop.samples_im])
        if not self.preamble_written.all() and not hop.tainted:
            self.note(f"hop of command {hop.command} reads preamble bins never written")
        hop.map = self.cached_map(window_re, window_im, hop.settings["span"])

        state.history_re = hop.samples_re
        state.history_im = hop.samples_im
        state.history_valid = True
        self.engine_free = self.now + self.timing.engine_period
        self.inflight.append(hop)

    def cached_map(self, window_re, window_im, span):
        digest = hashlib.sha1()
        for array in (window_re, window_im, self.preamble_re, self.preamble_im):
            digest.update(np.ascontiguousarray(array, dtype=np.int64).tobytes())
        key = (digest.hexdigest(), span, self.twiddle_sign)
        if key not in MAP_CACHE:
            MAP_CACHE[key] = hop_map(window_re, window_im, self.preamble_re, self.preamble_im,
                                     span, self.twiddle_sign)
        return MAP_CACHE[key]

    # floor, threshold, seam rule and descriptor
    def decide(self, hop):
        state = self.state[hop.carrier]
        settings = hop.settings
        result = hop.map
        if not self.enabled(hop.carrier):
            hop.action = "no decision, carrier disabled in flight"
            self.note(f"hop of command {hop.command} decided after its carrier was disabled")
            return
        if not hop.history_valid or hop.tainted:
            hop.action = "not eligible, " + ("tainted" if hop.tainted else "no history")
            state.seam = NONE
            return

        pre_update = self.registers[CONTROL] == 1
        if pre_update:
            self.note(f"hop of command {hop.command} decided while PRE_UPDATE is set")
        hop.floor_valid = state.floor_valid and not pre_update
        floor = max(state.floor >> 4, settings["min_floor"])
        hop.floor = floor
        hop.level = (floor * settings["threshold"]) >> 3
        hop.map_level = (result.mean * settings["peak_mean"]) >> 3
        hop.detected = hop.floor_valid and result.peak > hop.level and result.peak > hop.map_level

        # Hold the floor over a detected hop and the carrier's next processed hop. Below a PEAK_MEAN of 32
        # a rise of the noise passes the map-mean test, and a held floor would never move again.
        hop.floor_held = (hop.floor_valid and (settings["peak_mean"] & 0xE0) != 0
                          and (hop.detected or state.seam != NONE))

        # floor update after the decision
        if not pre_update and not hop.floor_held:
            if state.floor_valid:
                state.floor += ((result.mean << 4) - state.floor) >> 3
            else:
                state.floor = result.mean << 4
                state.floor_valid = True

        if not hop.detected:
            hop.action = "seeds floor" if not hop.floor_valid else "below threshold"
            state.seam = NONE
            return

        delay = result.peak_delay
        hypothesis = result.peak_hypothesis
        row = result.magnitudes[hypothesis + 7]
        if delay == 127 and row[128] > result.peak:
            hop.action = "deferred to next window"
            state.seam = DEFERRED
            state.seam_hypothesis = hypothesis
            state.seam_magnitude = result.peak
            return
        if delay == 0 and state.seam == REPORTED:
            hop.action = "repeat of previous window"
            state.seam = HELD
            return

        # delay fraction
        delay_edge = 0
        if delay == 0:
            if state.seam == DEFERRED and state.seam_hypothesis == hypothesis:
                delay_fraction = refine_fraction(result.peak, state.seam_magnitude, int(row[1]))
            else:
                delay_fraction = 0
                delay_edge = 1
        else:
            delay_fraction = refine_fraction(result.peak, int(row[delay - 1]), int(row[delay + 1]))

        # Doppler fraction
        doppler_edge = 0
        if hypothesis in (-7, 7):
            doppler_fraction = 0
            doppler_edge = 1
        else:
            doppler_fraction = refine_fraction(result.peak,
                                               int(result.magnitudes[hypothesis + 6, delay]),
                                               int(result.magnitudes[hypothesis + 8, delay]))

        state.seam = REPORTED if delay == 127 else HELD
        hop.action = "descriptor"
        hop.descriptor = Descriptor(
            carrier=hop.carrier, hop_number=hop.number, delay=delay, delay_fraction=delay_fraction,
            hypothesis=hypothesis, doppler_fraction=doppler_fraction, doppler_edge=doppler_edge,
            delay_edge=delay_edge, peak_i=result.peak_re >> 3, peak_q=result.peak_im >> 3)
        self.fifo.append((self.now + self.timing.descriptor_delay, hop.descriptor.pack()))

    # ring writes as they reach the core
    def write_register(self, time, address, value):
        if address not in REGISTER_MASKS:
            return
        value &= REGISTER_MASKS[address]
        if address == CARRIER_EN:
            value &= (1 << self.carriers) - 1
            for carrier in range(self.carriers):
                if not (value >> carrier) & 1:
                    state = self.state[carrier]
                    state.history_valid = False
                    state.floor_valid = False
                    state.seam = NONE
        if address == CONTROL and value == 1 and self.registers[CONTROL] == 0:
            self.invalidate_floors(time, "PRE_UPDATE set")
        self.registers[address] = value

    def write_preamble(self, time, bin_index, word):
        re, im = sample_word_to_complex(word)
        self.preamble_re[bin_index] = re
        self.preamble_im[bin_index] = im
        self.preamble_written[bin_index] = True
        self.invalidate_floors(time, "preamble write")

    def invalidate_floors(self, time, reason):
        for state in self.state:
            state.floor_valid = False
        for hop in self.inflight:
            if hop.start <= time <= hop.start + self.timing.last_read and not hop.tainted:
                hop.tainted = True
                hop.taint_reason = reason

    def apply_write(self, time, command, action):
        self.log.append(("write", command, time))
        action()

    def set_desc_ready(self, time, level):
        self.desc_ready = bool(level)
        self.ready_since = time


def sample_word_to_complex(word):
    def sign16(value):
        value &= 0xFFFF
        return value - 65536 if value & 0x8000 else value

    return sign16(word), sign16(word >> 16)


# Testbench behaviour at transaction level

@dataclass
class RunResult:
    descriptors: list
    hops: list
    notes: list
    marks: dict
    end_time: int
    reads: list
    bench_before_end: int
    log: list


class Runner:
    def __init__(self, carriers=8, timing=NOMINAL, twiddle_sign=1):
        self.block = Block(carriers, timing, twiddle_sign)
        self.timing = timing
        self.bench = 0
        self.pending = []
        self.ring_copy = dict(RESET_VALUES)
        self.ring_ready = 0
        self.marks = {}
        self.reads = []
        self.sequence = 0
        self.gaps = True
        self.window_gaps = None
        self.desc_level = 1

    def schedule(self, time, action):
        self.sequence += 1
        self.pending.append((time, self.sequence, action))
        self.pending.sort(key=lambda item: (item[0], item[1]))

    def sync(self, time):
        while self.pending and self.pending[0][0] <= time:
            event_time, _, action = self.pending.pop(0)
            self.block.advance(event_time)
            action(event_time)
        self.block.advance(time)

    def next_time(self, time):
        candidates = []
        event = self.block.next_event()
        if event is not None:
            candidates.append(event[0])
        release = self.block.next_release(time)
        if release is not None:
            candidates.append(release)
        if self.pending:
            candidates.append(self.pending[0][0])
        if self.block.core_ready > time:
            candidates.append(self.block.core_ready)
        later = [candidate for candidate in candidates if candidate > time]
        return min(later) if later else None

    def wait_for_slot(self, time, what):
        while True:
            self.sync(time)
            if time >= self.block.core_ready and self.block.slots_used(time) < 2:
                return time
            following = self.next_time(time)
            if following is None:
                raise RuntimeError(f"{what}: hop_tready never rises, the testbench would stall")
            time = following

    def execute(self, index, command):
        timing = self.timing
        block = self.block
        opcode = command.opcode
        if opcode == OP_HOP:
            carrier = command.argument & 0xF
            beats = (command.argument >> 8) & 0xFFF
            values = [sample_values(word) for word in command.payload]
            usable = values[:HOP_LENGTH] + [(0, 0)] * max(0, HOP_LENGTH - len(values))
            hop = Hop(index, carrier, beats, np.array([v[0] for v in usable], dtype=np.int64),
                      np.array([v[1] for v in usable], dtype=np.int64))
            hop.first_beat = self.wait_for_slot(self.bench, f"command {index} HOP")
            gap = timing.beat_gap if self.gaps else 0.0
            hop.complete = hop.first_beat + int(round((beats - 1) * (1 + gap)))
            block.buffer.append(hop)
            self.sync(hop.complete)
            block.hop_complete(hop)
            self.bench = hop.complete + 1
        elif opcode in (OP_REG_WRITE, OP_PRE_WRITE, OP_REG_READ):
            self.ring_command(index, command)
        elif opcode == OP_WAIT:
            self.bench += command.argument
        elif opcode == OP_WAIT_DESC:
            time = self.bench
            while len(block.accepted) < command.argument:
                self.sync(time)
                if len(block.accepted) >= command.argument:
                    break
                following = self.next_time(time)
                if following is None:
                    raise RuntimeError(f"command {index} WAIT_DESC {command.argument}: only "
                                       f"{len(block.accepted)} descriptors ever come")
                time = following
            self.bench = max(self.bench, block.accepted[command.argument - 1][0] + 1) \
                if command.argument else self.bench
        elif opcode == OP_DESC_READY:
            self.sync(self.bench)
            self.desc_level = command.argument & 1
            block.set_desc_ready(self.bench, self.desc_level)
        elif opcode == OP_DESC_PAUSE:
            self.sync(self.bench)
            block.set_desc_ready(self.bench, 0)
            self.schedule(self.bench + command.argument,
                          lambda time, level=self.desc_level: block.set_desc_ready(time, level))
        elif opcode in (OP_RESET_CORE, OP_RESET_RING, OP_RESET_BOTH):
            self.sync(self.bench)
            length = command.argument if opcode == OP_RESET_CORE else command.argument * 32 // 10
            if opcode != OP_RESET_RING:
                self.check_reset_loss(index, "core")
                block.reset_core(self.bench, length)
            if opcode != OP_RESET_CORE:
                if self.pending:
                    block.note(f"command {index}: ring reset with writes in flight")
                block.reset_ring(self.bench, length)
            self.ring_copy = dict(RESET_VALUES)
            self.pending = []
            self.ring_ready = block.core_ready

            # the testbench polls STATUS until the core is ready
            self.bench = max(self.bench + length, block.core_ready) + timing.ring_command
        elif opcode == OP_GAPS:
            self.gaps = bool(command.argument & 1)
        elif opcode == OP_MARK:
            self.marks[command.argument] = self.bench

            # the testbench turns gaps off inside the throughput window
            if command.argument == 1:
                self.window_gaps = self.gaps
                self.gaps = False
            elif command.argument == 2 and self.window_gaps is not None:
                self.gaps = self.window_gaps
        elif opcode == OP_WAIT_HOPS_IDLE:
            self.bench = self.wait_for_slot(self.bench, f"command {index} WAIT_HOPS_IDLE") \
                + command.argument
        elif opcode == OP_END:
            self.end_bench = self.bench
            self.sync(float("inf"))
            if block.fifo or block.queue or block.inflight:
                raise RuntimeError("END with descriptors or hops that never finish")
        self.bench += timing.command_overhead

    def ring_command(self, index, command):
        timing = self.timing
        block = self.block
        start = self.bench
        applied = start + timing.ring_apply
        if applied < self.ring_ready:
            block.note(f"command {index} {command.name()}: ring packet before the link reset is released")
        address = command.argument & 0xFF
        value = command.payload[0]
        if command.opcode == OP_REG_WRITE:
            if address in REGISTER_MASKS:
                masked = value & REGISTER_MASKS[address]
                if address == CARRIER_EN:
                    masked &= (1 << block.carriers) - 1
                self.ring_copy[address] = masked
            self.schedule(applied, lambda time, a=address, v=value, i=index: block.apply_write(
                time, i, lambda: block.write_register(time, a, v)))
        elif command.opcode == OP_PRE_WRITE:
            self.schedule(applied, lambda time, k=address, v=value, i=index: block.apply_write(
                time, i, lambda: block.write_preamble(time, k, v)))
        else:
            self.sync(applied)
            if address == STATUS:
                expected = (1 if applied >= block.core_ready else 0) | (0 if self.pending else 2)
            else:
                expected = self.ring_copy.get(address, 0)
            self.reads.append((index, address, expected, value))
            if expected != value:
                block.note(f"command {index} REG_READ {address:#04x}: model reads {expected:#x}, "
                           f"stimulus expects {value:#x}")
        self.bench = start + timing.ring_command

    def check_reset_loss(self, index, which):
        block = self.block
        if block.fifo or block.inflight or block.queue or self.pending:
            block.note(f"command {index}: {which} reset drops descriptors, hops or writes in flight")

    def read_register(self, address):
        if address == STATUS:
            return 3
        return self.ring_copy.get(address, 0)

    def result(self):
        return RunResult(
            descriptors=list(self.block.accepted), hops=list(self.block.hops), notes=list(self.block.notes),
            marks=dict(self.marks), end_time=self.bench, reads=list(self.reads),
            bench_before_end=getattr(self, "end_bench", self.bench), log=list(self.block.log))


def run(words_or_commands, carriers=8, timing=NOMINAL, twiddle_sign=1):
    commands = words_or_commands
    if commands and not isinstance(commands[0], Command):
        commands = decode(commands)
    runner = Runner(carriers, timing, twiddle_sign)
    for index, command in enumerate(commands):
        runner.execute(index, command)
    return runner.result()
