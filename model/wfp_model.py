import math
from dataclasses import dataclass, field


# integer arithmetic

def clamp(value, low, high):
    return max(low, min(high, value))


def saturate(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def sat8(value):
    return clamp(value, -128, 127)


def sat16(value):
    return saturate(value, 16)


def sat32(value):
    return saturate(value, 32)


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def bitlen(value):
    return abs(value).bit_length()


def signed_length(value):
    # the bits beside the sign: bitlen(x) for x >= 0, bitlen(-x - 1) otherwise
    return (~value).bit_length() if value < 0 else value.bit_length()


def scale(value, k):
    # python's >> on a negative int rounds towards minus infinity, as >>> does
    if k >= 0:
        return value >> k
    return value << -k


def ceil_half(value):
    return -((-value) // 2)


# configuration registers

REGISTER_ADDRESS = {
    "CONTROL": 0x01,
    "FIRE_PERIOD": 0x05,
    "GATE_DELAY": 0x06,
    "DIG_LATENCY": 0x07,
    "SEARCH_STEP": 0x08,
    "GROUND_TARGET": 0x09,
    "GATE_TOL": 0x0A,
    "TRACK_GAINS": 0x0B,
    "TRACK_COUNTS": 0x0C,
    "BG_CONTROL": 0x0D,
    "THR_GAIN": 0x0E,
    "THR_MIN": 0x0F,
    "FILT_SHIFT": 0x10,
    "FIT_CONTROL": 0x11,
    "SIGMA_INIT": 0x12,
}


FIELD_LIMITS = {
    "enable": 1, "track": 1, "fire_period": 0x7FFF, "gate_delay": 0xFFFF, "dig_latency": 0xFF,
    "search_step": 0xFFFF, "ground_target": 0x3FF, "gate_tol": 0x3FF, "alpha": 0xFF, "beta": 0xFF,
    "hold_shots": 0xF, "miss_limit": 0xF, "tc_shift": 0xF, "force_shots": 0xF, "thr_gain": 0xFF,
    "thr_min": 0x7FFF, "filt_shift": 0x7, "sweeps": 0x3F, "lambda_shift": 0xF, "sigma_init": 0x1FFF,
}


@dataclass(frozen=True)
class Config:
    enable: int = 0
    track: int = 0
    fire_period: int = 10000
    gate_delay: int = 0
    dig_latency: int = 16
    search_step: int = 448
    ground_target: int = 480
    gate_tol: int = 128
    alpha: int = 0x80
    beta: int = 0x20
    hold_shots: int = 3
    miss_limit: int = 4
    tc_shift: int = 4
    force_shots: int = 8
    thr_gain: int = 0x40
    thr_min: int = 64
    filt_shift: int = 3
    sweeps: int = 10
    lambda_shift: int = 4
    sigma_init: int = 1024
    fit_lanes: int = 2

    def __post_init__(self):
        # the chip sees only the register's bits, so every field must fit them
        for name, limit in FIELD_LIMITS.items():
            assert 0 <= getattr(self, name) <= limit, name
        assert 1 <= self.fit_lanes <= 3

    def registers(self):
        """Register values in the interface specification's layout."""
        return {
            "CONTROL": (self.enable & 1) | ((self.track & 1) << 1),
            "FIRE_PERIOD": self.fire_period & 0x7FFF,
            "GATE_DELAY": self.gate_delay & 0xFFFF,
            "DIG_LATENCY": self.dig_latency & 0xFF,
            "SEARCH_STEP": self.search_step & 0xFFFF,
            "GROUND_TARGET": self.ground_target & 0x3FF,
            "GATE_TOL": self.gate_tol & 0x3FF,
            "TRACK_GAINS": (self.alpha & 0xFF) | ((self.beta & 0xFF) << 8),
            "TRACK_COUNTS": (self.hold_shots & 0xF) | ((self.miss_limit & 0xF) << 4),
            "BG_CONTROL": (self.tc_shift & 0xF) | ((self.force_shots & 0xF) << 8),
            "THR_GAIN": self.thr_gain & 0xFF,
            "THR_MIN": self.thr_min & 0x7FFF,
            "FILT_SHIFT": self.filt_shift & 0x7,
            "FIT_CONTROL": (self.sweeps & 0x3F) | ((self.lambda_shift & 0xF) << 8),
            "SIGMA_INIT": self.sigma_init & 0x1FFF,
        }


RESET_CONFIG = Config()


# samples and the window

WINDOW_SAMPLES = 1024
TRANSMIT_SAMPLES = 64
RETURN_SAMPLES = 960
WINDOW_WORDS = 512


def transmit_record(window):
    return window[:TRANSMIT_SAMPLES]


def return_samples(window):
    return window[TRANSMIT_SAMPLES:]


def window_words(window):
    return [window[2 * i] | (window[2 * i + 1] << 8) for i in range(WINDOW_WORDS)]


# background

@dataclass(frozen=True)
class ShotStatistics:
    mean_q4: int
    mad_q4: int


def background_statistics(window):
    samples = return_samples(window)[:64]
    total = sum(samples)
    mean_q4 = total >> 2
    deviation = sum(abs(16 * x - mean_q4) for x in samples)
    return ShotStatistics(mean_q4=mean_q4, mad_q4=deviation >> 6)


class BackgroundAverages:
    BLOCKED_MAX = 15
    LATE_CROSSING = 72

    def __init__(self):
        self.reset()

    def reset(self):
        self.mean_q12 = 0
        self.noise_q12 = 0
        self.primed = False
        self.blocked = 0

    @property
    def mean_q4(self):
        return self.mean_q12 >> 8

    @property
    def noise_q4(self):
        return self.noise_q12 >> 8

    @property
    def bg(self):
        return (self.mean_q4 + 8) >> 4

    def prime(self, stats):
        self.mean_q12 = stats.mean_q4 << 8
        self.noise_q12 = stats.mad_q4 << 8
        self.primed = True

    def update(self, stats, first_crossing, config):
        """Decide and apply the update after a shot's peak search; True when applied."""
        unblocked = first_crossing is None or first_crossing > self.LATE_CROSSING
        forced = self.blocked >= config.force_shots
        if not (unblocked or forced):
            self.blocked = min(self.blocked + 1, self.BLOCKED_MAX)
            return False

        self.mean_q12 += ((stats.mean_q4 << 8) - self.mean_q12) >> config.tc_shift
        self.noise_q12 += ((stats.mad_q4 << 8) - self.noise_q12) >> config.tc_shift

        # a forced update keeps the blocked count, so every shot updates until one passes
        if unblocked:
            self.blocked = 0
        return True


# matched filter

def transmit_taps(window, bg):
    transmit = transmit_record(window)
    peak = transmit.index(max(transmit))
    start = clamp(peak - 3, 0, 56)
    taps = [transmit[start + k] - bg for k in range(8)]
    return taps, sum(abs(h) for h in taps)


def matched_filter(window, taps, bg, filt_shift):
    samples = [x - bg for x in return_samples(window)]
    filtered = []
    for n in range(RETURN_SAMPLES):
        total = 0
        for k in range(8):
            m = n + k - 3
            if 0 <= m < RETURN_SAMPLES:
                total += taps[k] * samples[m]
        filtered.append(sat16(total >> filt_shift))
    return filtered


# peak finder

MAX_COMPONENTS = 6


def threshold(noise_q4, hsum, config):
    product = (noise_q4 * hsum * config.thr_gain) >> (8 + config.filt_shift)
    return max(config.thr_min, min(32767, product))


def canopy_top(filtered, level):
    for n, value in enumerate(filtered):
        if value > level:
            return n
    return None


def find_peaks(filtered, level):
    peaks = []
    for n in range(1, RETURN_SAMPLES - 1):
        value = filtered[n]
        if value > level and value >= filtered[n - 1] and value > filtered[n + 1]:
            peaks.append(n)
    return peaks


def select_seeds(peaks, filtered):
    if len(peaks) <= MAX_COMPONENTS:
        return list(peaks)

    # the last peak is the ground candidate and is never dropped
    last = peaks[-1]
    others = sorted(peaks[:-1], key=lambda n: (-filtered[n], n))
    return sorted(others[:MAX_COMPONENTS - 1] + [last])


@dataclass
class Component:
    amplitude: int
    center: int
    inverse_width: int


def seed_components(seeds, filtered, config):
    s = clamp(config.sigma_init, 64, 4096)
    return [Component(clamp(filtered[n], 1, 32767), n << 6, s) for n in seeds]


# fit engine

EXP = [int(math.floor(65535 * math.exp(-(2 * i + 1) / 64) + 0.5)) for i in range(256)]

MU_MAX = 61439
WINDOW_LENGTH = 64


def window_start(center):
    return clamp((center >> 6) - 32, 0, 896) & ~3


@dataclass(frozen=True)
class Evaluation:
    d: int
    t: int
    i: int
    e: int
    g: int


def evaluate(n, amplitude, center, inverse_width):
    d = 64 * n - center
    t = clamp((d * inverse_width) >> 10, -1023, 1023)
    i = (t * t) >> 12
    e = EXP[i]
    g = (amplitude * e) >> 16
    return Evaluation(d, t, i, e, g)


def add_pass(model, component):
    w0 = window_start(component.center)
    for n in range(w0, w0 + WINDOW_LENGTH):
        g = evaluate(n, component.amplitude, component.center, component.inverse_width).g
        model[n] = sat16(model[n] + g)


def amplitude_exponent(amplitude):
    return 14 - (amplitude.bit_length() - 1)


ACCUMULATOR_BITS = 40
ACCUMULATOR_NAMES = ("h00", "h01", "h02", "h11", "h12", "h22", "b0", "b1", "b2")


class FitLane:
    def __init__(self):
        self.clear()

    def clear(self):
        self.acc = dict.fromkeys(ACCUMULATOR_NAMES, 0)

    def accumulate(self, ja, jm, jw, r):
        products = {
            "h00": ja * ja, "h01": ja * jm, "h02": ja * jw,
            "h11": jm * jm, "h12": jm * jw, "h22": jw * jw,
            "b0": ja * r, "b1": jm * r, "b2": jw * r,
        }
        for name, product in products.items():
            total = self.acc[name] + product
            # a 40-bit register wraps; the widest sum over a window stays below 2^37
            assert fits_signed(total, ACCUMULATOR_BITS), (name, total)
            self.acc[name] = wrap_signed(total, ACCUMULATOR_BITS)


@dataclass(frozen=True)
class Jacobian:
    ja: int
    jm: int
    jw: int


def jacobian(evaluation, amplitude_normalized, inverse_width):
    gain = (amplitude_normalized * evaluation.e) >> 23
    width = inverse_width >> 5
    ja = evaluation.e >> 9
    jm = sat8((gain * evaluation.t * width) >> 16)
    jw = sat8((gain * ((evaluation.t * evaluation.t) >> 9)) >> 8)
    return Jacobian(ja, jm, jw)


def accumulate_pass(filtered, model, component, lanes):
    """Normal equations over the old window, removing the old component from the model."""
    for lane in lanes:
        lane.clear()
    ea = amplitude_exponent(component.amplitude)
    an = component.amplitude << ea
    w0 = window_start(component.center)

    for k in range(WINDOW_LENGTH):
        n = w0 + k
        ev = evaluate(n, component.amplitude, component.center, component.inverse_width)
        jac = jacobian(ev, an, component.inverse_width)
        r = sat16(filtered[n] - model[n])
        lanes[k % len(lanes)].accumulate(jac.ja, jac.jm, jac.jw, r)
        model[n] = sat16(model[n] - ev.g)

    sums = {}
    for name in ACCUMULATOR_NAMES:
        sums[name] = sum(lane.acc[name] for lane in lanes)
        assert fits_signed(sums[name], 42)
    return sums, ea


@dataclass(frozen=True)
class SolverTrace:
    d: tuple
    k: tuple
    s: tuple
    c: tuple
    kb: int
    v: tuple
    cofactors: tuple
    det: int
    q: tuple
    e: tuple
    step: tuple
    clamped: tuple


def solve(sums, ea, component, config):
    """Solver steps 1 to 9; returns the new component and the intermediate values."""
    h = [[sums["h00"], sums["h01"], sums["h02"]],
         [sums["h01"], sums["h11"], sums["h12"]],
         [sums["h02"], sums["h12"], sums["h22"]]]
    b = [sums["b0"], sums["b1"], sums["b2"]]

    # 1 damping
    d = [h[i][i] + (h[i][i] >> config.lambda_shift) + 1 for i in range(3)]

    # 2 column exponents
    k = [ceil_half(bitlen(d[i]) - 11) for i in range(3)]

    # 3 scaled matrix
    s = [[0] * 3 for _ in range(3)]
    for i in range(3):
        for j in range(3):
            if i == j:
                s[i][j] = scale(d[i], 2 * k[i])
            else:
                s[i][j] = scale(h[i][j], k[i] + k[j])
            assert fits_signed(s[i][j], 12), (i, j, s[i][j])

    # 4 right side
    c = [scale(b[i], k[i]) for i in range(3)]
    kb = max(0, max(signed_length(x) for x in c) - 11)
    v = [x >> kb for x in c]
    for x in v:
        assert fits_signed(x, 12)

    # 5 cofactors
    c00 = s[1][1] * s[2][2] - s[1][2] * s[1][2]
    c11 = s[0][0] * s[2][2] - s[0][2] * s[0][2]
    c22 = s[0][0] * s[1][1] - s[0][1] * s[0][1]
    c01 = s[0][2] * s[1][2] - s[0][1] * s[2][2]
    c02 = s[0][1] * s[1][2] - s[0][2] * s[1][1]
    c12 = s[0][1] * s[0][2] - s[0][0] * s[1][2]
    det = s[0][0] * c00 + s[0][1] * c01 + s[0][2] * c02
    cof = [[c00, c01, c02], [c01, c11, c12], [c02, c12, c22]]

    # 6 quotients, through a 12-bit reciprocal of the determinant
    q = [0, 0, 0]
    if det > 0:
        det_length = bitlen(det)
        det_mantissa = scale(det, det_length - 12)
        reciprocal = (1 << 23) // det_mantissa
        for i in range(3):
            numerator = cof[i][0] * v[0] + cof[i][1] * v[1] + cof[i][2] * v[2]
            assert fits_signed(numerator, 37)
            if numerator == 0:
                continue
            length = bitlen(numerator)
            mantissa = scale(abs(numerator), length - 12)
            magnitude = min(scale(mantissa * reciprocal, det_length + 8 - length), (1 << 23) - 1)
            q[i] = -magnitude if numerator < 0 else magnitude

    # 7 steps
    e = [kb - k[0] - 9, kb - k[1] + ea - 18, kb - k[2] + ea - 12]
    step = [sat32(scale(q[i], -e[i])) for i in range(3)]

    # 8 clamps
    a = component.amplitude
    da = clamp(step[0], -(a >> 1), a >> 1)
    dmu = clamp(step[1], -128, 128)
    dw = clamp(step[2], -512, 512)

    # 9 new parameters
    inverse_width = component.inverse_width
    new = Component(
        amplitude=clamp(a + da, 1, 32767),
        center=clamp(component.center + dmu, 0, MU_MAX),
        inverse_width=clamp(inverse_width - ((inverse_width * dw) >> 12), 64, 4096),
    )
    trace = SolverTrace(
        d=tuple(d), k=tuple(k), s=tuple(tuple(row) for row in s), c=tuple(c), kb=kb,
        v=tuple(v), cofactors=(c00, c11, c22, c01, c02, c12), det=det, q=tuple(q),
        e=tuple(e), step=tuple(step), clamped=(da, dmu, dw),
    )
    return new, trace


def fit(filtered, components, config, trace=None):
    """Model set-up and the sweeps; components are updated in place and returned."""
    model = [0] * RETURN_SAMPLES
    for component in components:
        add_pass(model, component)

    lanes = [FitLane() for _ in range(config.fit_lanes)]
    for sweep in range(config.sweeps):
        for index, component in enumerate(components):
            sums, ea = accumulate_pass(filtered, model, component, lanes)
            new, solver_trace = solve(sums, ea, component, config)
            add_pass(model, new)
            components[index] = new
            if trace is not None:
                trace.append((sweep, index, sums, solver_trace, new))
    return components, model


def choose_ground(components, level):
    ground = None
    for index, component in enumerate(components):
        if component.amplitude > level:
            if ground is None or component.center >= components[ground].center:
                ground = index
    return ground


def sigma_q8(inverse_width):
    return (1 << 20) // inverse_width


# range-gate tracker

SEARCH, ACQUIRE, TRACK = 0, 1, 2

# 512 cycles of gate spacing and 32 for a fire interval that comes short
RETURN_MARGIN = 544


def search_delay(last_delay, returning, fire_period, search_step):
    """Next delay in search and the new return flag: an ascending step, a return hop, or 0."""
    if not returning and last_delay + search_step < fire_period:
        return last_delay + search_step, 0
    hop = fire_period - RETURN_MARGIN
    if fire_period > RETURN_MARGIN and last_delay > hop:
        return (last_delay - hop) % fire_period, 1
    return 0, 0


@dataclass(frozen=True)
class IssuedDelay:
    fire_id: int
    delay: int
    placed: int


class GateTracker:
    def __init__(self, config):
        self.reset(config)

    def reset(self, config):
        self.state = SEARCH
        self.range_q4 = 0
        self.velocity = 0
        self.hold = 0
        self.miss = 0
        self.last_fire = None
        self.last_delay = None
        self.returning = 0

    def wrap_range(self, value, config):
        return value % (32 * config.fire_period)

    def wrap(self, value, config):
        half = 16 * config.fire_period
        return ((value + half) % (2 * half)) - half

    def measure(self, delay, center, config):
        return (32 * delay + (center >> 2)) % (32 * config.fire_period)

    def update(self, fire_id, delay, placed, ground_center, config):
        """Run once for a shot that reached the back end; returns the delay for fire_id + 2."""
        ignored = self.state != SEARCH and not placed
        if not ignored:
            self.step_state(fire_id, delay, ground_center, config)
            self.last_fire = fire_id
        return self.issue(fire_id, config)

    def step_state(self, fire_id, delay, ground_center, config):
        if self.last_fire is None:
            steps = 1
        else:
            steps = clamp((fire_id - self.last_fire) % 65536, 1, 3)
        predicted = self.wrap_range(self.range_q4 + steps * self.velocity, config)

        hit = ground_center is not None
        if hit:
            z = self.measure(delay, ground_center, config)
            error = self.wrap(z - predicted, config)
            if self.state != SEARCH and abs(error) > 16 * config.gate_tol:
                hit = False

        if self.state == SEARCH:
            if hit:
                self.range_q4 = z
                self.velocity = 0
                self.hold = 1
                self.state = ACQUIRE
            return

        if hit:
            self.range_q4 = self.wrap_range(predicted + ((config.alpha * error) >> 8), config)
            self.velocity = sat16(self.velocity + ((config.beta * error) >> 8))

        if self.state == ACQUIRE:
            if hit:
                self.hold += 1
                if self.hold >= config.hold_shots:
                    self.state = TRACK
                    self.miss = 0
            else:
                self.state = SEARCH
            return

        if hit:
            self.miss = 0
        else:
            self.range_q4 = predicted
            self.miss += 1
            if self.miss >= config.miss_limit:
                self.state = SEARCH

    def issue(self, fire_id, config):
        if self.state == SEARCH:
            # GATE_DELAY as it stands stays the last delay until the first one is issued
            last = config.gate_delay if self.last_delay is None else self.last_delay
            delay, self.returning = search_delay(last, self.returning, config.fire_period, config.search_step)
            placed = 0
        else:
            target = self.range_q4 + 2 * self.velocity - 16 * config.ground_target
            delay = (target >> 5) % config.fire_period
            placed = 1
            self.returning = 0
        self.last_delay = delay
        return IssuedDelay((fire_id + 2) % 65536, delay, placed)


# output record

RECORD_WORDS = 304
SYNC_WORD = 0x5746
NO_CANOPY = 0xFFFF
SHOT_CYCLES_WORD = 16


def excerpt_start(canopy, ground_center):
    ground_sample = None if ground_center is None else ground_center >> 6
    if canopy is not None and ground_sample is not None:
        center = (canopy + ground_sample) >> 1
    elif canopy is not None:
        center = canopy
    elif ground_sample is not None:
        center = ground_sample
    else:
        center = 480
    return clamp(center - 256, 0, 448) & ~1


@dataclass
class ShotMeta:
    fire_id: int
    delay: int
    late: int = 0
    placed: int = 0
    drop_count: int = 0
    skip_count: int = 0


@dataclass
class ShotResult:
    meta: ShotMeta
    stats: ShotStatistics
    bg_mean_q4: int
    bg_noise_q4: int
    bg: int
    taps: list
    hsum: int
    threshold: int
    filtered: list
    canopy: object
    peaks: list
    seeds: list
    components: list
    ground: object
    primed: bool
    updated: bool
    issued: IssuedDelay
    tracker_state: int
    range_q4: int
    velocity: int
    record: list = field(default_factory=list)


def assemble_record(result, window):
    words = [0] * RECORD_WORDS
    ground = result.ground
    components = result.components
    ground_center = None if ground is None else components[ground].center

    flags = 0
    flags |= (ground is not None) << 0
    flags |= (result.canopy is not None) << 1
    flags |= (result.meta.late & 1) << 2
    flags |= (result.meta.placed & 1) << 3
    flags |= result.tracker_state << 4
    flags |= len(components) << 6
    flags |= (0 if ground is None else ground) << 9
    flags |= int(result.updated) << 12
    flags |= int(result.primed) << 13

    start = excerpt_start(result.canopy, ground_center)

    words[0] = SYNC_WORD
    words[1] = result.meta.fire_id & 0xFFFF
    words[2] = flags
    words[3] = result.meta.delay & 0xFFFF
    words[4] = start
    words[5] = result.bg_mean_q4
    words[6] = result.bg_noise_q4
    words[7] = result.threshold
    words[8] = NO_CANOPY if result.canopy is None else result.canopy
    words[9] = 0 if ground is None else components[ground].center
    words[10] = 0 if ground is None else components[ground].amplitude
    words[11] = result.issued.delay
    words[12] = (result.range_q4 >> 4) & 0xFFFF
    words[13] = result.velocity & 0xFFFF
    words[14] = min(result.meta.drop_count, 0xFFFF)
    words[15] = min(result.meta.skip_count, 0xFFFF)

    for c, component in enumerate(components):
        base = 24 + 4 * c
        words[base] = component.amplitude
        words[base + 1] = component.center
        words[base + 2] = sigma_q8(component.inverse_width)
        words[base + 3] = int(component.amplitude > result.threshold) | (int(c == ground) << 1)

    samples = return_samples(window)
    for k in range(256):
        words[48 + k] = samples[start + 2 * k] | (samples[start + 2 * k + 1] << 8)

    for word in words:
        assert 0 <= word <= 0xFFFF
    return words


# core pipeline

class CoreModel:
    """The core side in shot order: front end, back end and the framer's record."""

    def __init__(self, config):
        self.config = config
        self.background = BackgroundAverages()
        self.tracker = GateTracker(config)

    def reset(self):
        self.background.reset()
        self.tracker.reset(self.config)

    def process(self, window, meta, fit_trace=None):
        config = self.config
        assert len(window) == WINDOW_SAMPLES
        assert all(0 <= x <= 255 for x in window)

        # front end
        stats = background_statistics(window)
        primed = not self.background.primed
        if primed:
            self.background.prime(stats)
        bg_mean_q4 = self.background.mean_q4
        bg_noise_q4 = self.background.noise_q4
        bg = self.background.bg
        taps, hsum = transmit_taps(window, bg)
        filtered = matched_filter(window, taps, bg, config.filt_shift)

        # peak search and background update
        level = threshold(bg_noise_q4, hsum, config)
        top = canopy_top(filtered, level)
        peaks = find_peaks(filtered, level)
        seeds = select_seeds(peaks, filtered)
        updated = False
        if not primed:
            updated = self.background.update(stats, top, config)

        # fit and ground
        components = seed_components(seeds, filtered, config)
        fit(filtered, components, config, fit_trace)
        ground = choose_ground(components, level)
        ground_center = None if ground is None else components[ground].center

        # tracker
        issued = self.tracker.update(meta.fire_id, meta.delay, meta.placed, ground_center, config)

        result = ShotResult(
            meta=meta, stats=stats, bg_mean_q4=bg_mean_q4, bg_noise_q4=bg_noise_q4, bg=bg,
            taps=taps, hsum=hsum, threshold=level, filtered=filtered, canopy=top, peaks=peaks,
            seeds=seeds, components=components, ground=ground, primed=primed, updated=updated,
            issued=issued, tracker_state=self.tracker.state, range_q4=self.tracker.range_q4,
            velocity=self.tracker.velocity,
        )
        result.record = assemble_record(result, window)
        return result


# gate timer

GATE_OFFSET = 4
GATE_SPACING = 512

GATED, DROPPED, UNSURE_CAPTURE, SUPPRESSED, NOT_GATED, NO_GATE = range(6)


@dataclass(frozen=True)
class GateDecision:
    fire_id: int
    outcome: int
    delay: int = 0
    placed: int = 0
    late: int = 0
    gate_edge: int = None
    skip_count: int = 0


class GateTimer:
    """The dig side's gate scheduling, one call per detected fire, in digitizer edges.

    The dig side loads enable, track, GATE_DELAY and DIG_LATENCY when it leaves reset, and a run changes none
    of them afterwards, so config holds what the timer uses from its first edge, however late dig_clk starts.
    """

    def __init__(self, config):
        self.config = config
        self.skip_count = 0
        self.reset()

    def reset(self):
        self.fire_id = 0
        self.pending = []
        self.last_gate = None
        self.issued = {}
        self.latest = IssuedDelay(None, self.config.gate_delay, 0)

    def receive(self, issued):
        """An issued delay reaches the dig side."""
        self.issued[issued.fire_id] = issued

    def delay_for(self, fire_id):
        config = self.config
        if not config.track:
            return config.gate_delay, 0, 0
        issued = self.issued.pop(fire_id, None)
        if issued is None:
            # a fire without its own delay repeats the last scheduled fire's, which does not depend on core speed
            return self.latest.delay, self.latest.placed, 1
        self.latest = issued
        return issued.delay, issued.placed, 0

    def fire(self, edge):
        config = self.config
        fire_id = self.fire_id
        self.fire_id = (self.fire_id + 1) % 65536
        if not config.enable:
            return GateDecision(fire_id, NO_GATE)

        # a gate is pending from its fire until the edge at which it rises
        self.pending = [gate for gate in self.pending if gate > edge]
        if len(self.pending) >= 2:
            return GateDecision(fire_id, NOT_GATED)

        delay, placed, late = self.delay_for(fire_id)
        gate = edge + GATE_OFFSET + delay

        # suppression is decided at the fire, against the last gate that was scheduled to rise
        if self.last_gate is not None and gate - self.last_gate < GATE_SPACING:
            self.skip_count = min(self.skip_count + 1, 0xFFFF)
            return GateDecision(fire_id, SUPPRESSED, delay, placed, late, gate, self.skip_count)

        self.pending.append(gate)
        self.last_gate = gate
        return GateDecision(fire_id, GATED, delay, placed, late, gate, self.skip_count)
