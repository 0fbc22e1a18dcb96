import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

from scenes import Pulse, Scene, Surface, range_for_return_sample
from wfp_model import (
    REGISTER_ADDRESS, RESET_CONFIG, TRANSMIT_SAMPLES, WINDOW_SAMPLES, Config, window_words,
)
from wfp_system import (
    CHIP_RESET, CORE_RESET, DIG_HOLD, DIG_NS, DIG_RESET, INF, Event, System,
)
from wfp_system import CHIP_RESET_ACROSS, DIG_RESET_ACROSS, PULSE_LENGTH

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

SHOT_COUNT, DROP_COUNT, SKIP_COUNT = 0x13, 0x14, 0x15
TRACK_RANGE, LAST_GROUND, BG_MEAN, BG_NOISE, STATUS = 0x16, 0x17, 0x18, 0x19, 0x02


@dataclass
class Case:
    name: str
    config: Config
    scene: object
    fire_edges: list
    events: list = field(default_factory=list)
    overrun: bool = False
    peak: tuple = None
    dig_clock_start_ns: int = 0

    def window(self, index, delay):
        if callable(self.scene):
            return self.scene(index, delay)
        return self.scene.window(index, delay, self.config.fire_period, self.config.dig_latency)


def regular_fires(count, period, start=1000):
    return [start + k * period for k in range(count)]


# cases

def workload():
    """Sustained 10 kHz, six components a shot, ten sweeps, ground near a 97 us gate. The peak-load window
    takes shots 4 to 23, after the tracker has held the ground for a shot."""
    config = Config(enable=1, track=1, gate_delay=9500)
    ground = range_for_return_sample(480, 9700, config.dig_latency, intervals=33)
    layers = [(0, 40, 1.2), (60, 25, 2.0), (110, 30, 1.5), (170, 20, 3.0), (230, 35, 2.0), (290, 25, 1.5)]
    surfaces = [Surface(ground - offset, amplitude, sigma) for offset, amplitude, sigma in layers]
    scene = Scene(seed=11, surfaces=surfaces, background=18.0, noise=1.2)
    return Case("workload", config, scene, regular_fires(25, config.fire_period), peak=(4, 20))


def tracker():
    """Search, acquire, track a ground that drifts across the fire-interval wrap, lose it under cloud, re-acquire."""
    config = Config(enable=1, track=1, fire_period=5000, gate_delay=4000, gate_tol=300, sweeps=3)
    start = 8900.0
    ground = Surface(start, 45.0, 1.5, drift=100.0)
    canopy = Surface(start - 70.0, 20.0, 3.0, drift=100.0)
    clouds = frozenset(range(24, 28))
    scene = Scene(seed=23, surfaces=[canopy, ground], background=15.0, noise=1.0, cloud_fires=clouds)
    return Case("tracker", config, scene, regular_fires(40, config.fire_period))


def noiseless_window(background, transmit, returns):
    """Window without noise: a transmit pulse and returns (amplitude, return sample, sigma) over a flat background."""
    signal = [float(background)] * WINDOW_SAMPLES
    for k in range(TRANSMIT_SAMPLES):
        signal[k] += transmit.peak * math.exp(-0.5 * ((k - transmit.position) / transmit.sigma) ** 2)
    for amplitude, sample, sigma in returns:
        for m in range(WINDOW_SAMPLES - TRANSMIT_SAMPLES):
            signal[TRANSMIT_SAMPLES + m] += amplitude * math.exp(-0.5 * ((m - sample) / sigma) ** 2)
    return [max(0, min(255, int(math.floor(value + 0.5)))) for value in signal]


def gate_delay_max():
    """The largest gate delay with tracking off, whose measurement 32 * D + (mu >> 2) exceeds 2^21 before the
    modulus; the shot's ground is its seed at return sample 500."""
    config = Config(enable=1, track=0, fire_period=10000, gate_delay=65535, sweeps=0)
    window = noiseless_window(10, Pulse(200.0, 20.0, 1.5), [(150.0, 500, 2.0)])
    return Case("gate_delay_max", config, lambda index, delay: window, [1000])


def search_wrap():
    """A fire period of 20 search steps with the ground 250 cycles after each fire, which only a gate with a
    delay of 0 to about 198 shows; the search must reach it within one pass and go on to acquire and track."""
    config = Config(enable=1, track=1, fire_period=8960, gate_delay=448, sweeps=1)
    ground = Surface(500.0, 50.0, 1.5)
    scene = Scene(seed=113, surfaces=[ground], background=15.0, noise=1.0)
    return Case("search_wrap", config, scene, regular_fires(64, config.fire_period))


def review():
    """Folded range with differing pulses, first-64 return in search, strong pulse and weak ground,
    seven peaks, a shot without return."""
    config = Config(enable=1, track=1, fire_period=5000, gate_delay=4000, sweeps=4)
    ground_range = range_for_return_sample(30, config.gate_delay, config.dig_latency, intervals=33,
                                           fire_period=config.fire_period)
    ground = Surface(ground_range, 45.0, 1.5)
    canopy = Surface(ground_range - 90.0, 25.0, 2.5)
    seven = [Surface(ground_range - 40.0 * k, 60.0 + 5.0 * (k % 3), 1.5) for k in range(6, 0, -1)]
    scene = Scene(
        seed=31, surfaces=[canopy, ground], background=14.0, noise=0.8,
        cloud_fires=frozenset({0, 9}),
        pulse_override={
            5: Pulse(250.0, 22.0, 1.1),
            7: Pulse(230.0, 26.0, 1.0),
            8: Pulse(205.0, 31.0, 2.3),
        },
        surface_override={
            1: [Surface(ground_range, 60.0, 1.5)],
            5: [Surface(ground_range, 12.0, 1.5)],
            6: seven + [Surface(ground_range, 18.0, 1.5)],
        },
    )
    return Case("review", config, scene, regular_fires(12, config.fire_period))


def background():
    """Night-to-day step of background mean and noise with a fixed gate."""
    config = Config(enable=1, track=0, fire_period=3000, gate_delay=1000, sweeps=1,
                    force_shots=2, tc_shift=2)
    ground = Surface(range_for_return_sample(500, 1000, config.dig_latency), 60.0, 2.0)
    scene = Scene(seed=41, surfaces=[ground], background=12.0, noise=0.6, noise_step=(3, 30.0, 4.0))
    return Case("background", config, scene, regular_fires(14, config.fire_period))


def reset_core():
    """Core soft reset in mid-shot while tracking; the shot after the release primes and searches."""
    config = Config(enable=1, track=1, fire_period=5000, gate_delay=1500, sweeps=2)
    ground_range = range_for_return_sample(700, config.gate_delay, config.dig_latency, intervals=12,
                                           fire_period=config.fire_period)
    surfaces = [Surface(ground_range - 50.0, 25.0, 2.0), Surface(ground_range, 50.0, 1.5)]
    scene = Scene(seed=53, surfaces=surfaces, background=20.0, noise=1.0)
    events = [Event(CORE_RESET, 5, 6)]
    return Case("reset_core", config, scene, regular_fires(11, config.fire_period), events)


def reset_dig():
    """Dig soft reset in mid-window while an earlier shot is still in the core; tracking off."""
    config = Config(enable=1, track=0, fire_period=5000, gate_delay=100, sweeps=2)
    ground = Surface(range_for_return_sample(400, 100, config.dig_latency), 50.0, 1.5)
    canopy = Surface(range_for_return_sample(340, 100, config.dig_latency), 22.0, 2.5)
    scene = Scene(seed=61, surfaces=[canopy, ground], background=25.0, noise=1.5)
    fires = regular_fires(4, config.fire_period)
    fires.append(fires[-1] + 700)
    fires += [fires[-1] + 4000 + k * config.fire_period for k in range(4)]
    events = [Event(DIG_RESET, 4, 5)]
    return Case("reset_dig", config, scene, fires, events)


def reset_chip():
    """Chip reset in mid-window; everything restarts on the same fire schedule."""
    config = Config(enable=1, track=1, fire_period=5000, gate_delay=400, sweeps=2)
    ground_range = range_for_return_sample(650, config.gate_delay, config.dig_latency, intervals=20,
                                           fire_period=config.fire_period)
    surfaces = [Surface(ground_range - 80.0, 30.0, 2.0), Surface(ground_range, 55.0, 1.5)]
    scene = Scene(seed=71, surfaces=surfaces, background=16.0, noise=1.0)
    fires = regular_fires(5, config.fire_period)
    fires += [fires[-1] + 6000 + k * config.fire_period for k in range(6)]
    events = [Event(CHIP_RESET, 4)]
    return Case("reset_chip", config, scene, fires, events)


def overrun():
    """Raw banks overrun by a burst, two pending gates with both windows captured, suppressed gates, then a dig hold
    until both frame banks are full."""
    config = Config(enable=1, track=0, fire_period=10000, gate_delay=600)
    ground = range_for_return_sample(520, 600, config.dig_latency)
    layers = [(0, 45, 1.5), (50, 25, 2.0), (100, 30, 1.5), (160, 20, 2.5), (220, 30, 2.0), (280, 25, 1.5)]
    surfaces = [Surface(ground - offset, amplitude, sigma) for offset, amplitude, sigma in layers]
    scene = Scene(seed=83, surfaces=surfaces, background=22.0, noise=1.0)
    window = scene.window(0, config.gate_delay, config.fire_period, config.dig_latency)

    fires = [1000, 2500, 4000, 4520, 4560, 4700, 6000, 7500]
    # two pending gates, both captured, the second window starting right after the first one's last word
    fires += [25000, 25512]

    # an odd number of records before the hold, so that bank 1 is still full while bank 0 is written
    fires += [45000, 58000, 58700]
    hold_fire = len(fires) - 1
    fires += [fires[-1] + 30000 + k * 13000 for k in range(3)]
    events = [Event(DIG_HOLD, hold_fire, 40000)]
    return Case("overrun", config, lambda index, delay: window, fires, events, overrun=True)


def fit():
    """Fit engine corners: strong components 60 samples apart, a later component that ends left of an
    earlier one, amplitudes over every exponent from weak, medium and strong transmit pulses, two strong
    returns whose seeds saturate the model sum, and a transmit peak at the end of the record."""
    config = Config(enable=1, track=0, fire_period=10000, gate_delay=200, sweeps=10, thr_min=2, sigma_init=256)

    def at(sample):
        return range_for_return_sample(sample, config.gate_delay, config.dig_latency)

    # each pass starts in the last words of the previous pass's window while they are written back
    tails = [Surface(at(300 + 60 * k), 110.0, 1.5) for k in range(4)]

    # wide starting widths pull both components onto one surface, where the later one ends to the left
    crossing = [Surface(at(480), 98.0, 0.9), Surface(at(488), 110.0, 2.4)]

    weak = [Surface(at(200 + 90 * k), amplitude, 1.5) for k, amplitude in enumerate((2, 4, 8, 16, 32, 64))]
    medium = [Surface(at(200 + 100 * k), amplitude, 1.5) for k, amplitude in enumerate((4, 8, 16, 32, 64, 128))]
    strong = [Surface(at(250 + 120 * k), amplitude, 3.0) for k, amplitude in enumerate((240, 100, 40, 15))]

    # two strong returns close enough that the model sum saturates where the wide seeds overlap
    overlapping = [Surface(at(400), 240.0, 1.5), Surface(at(414), 240.0, 1.5), Surface(at(520), 60.0, 1.5)]

    # a transmit peak in the last four samples of the record puts the taps at their highest start
    late_pulse = [Surface(at(450), 60.0, 1.5)]

    scene = Scene(
        seed=97, background=14.0, noise=0.4,
        pulse_override={2: Pulse(12.0, 28.0, 1.2), 3: Pulse(60.0, 28.0, 1.2), 4: Pulse(250.0, 28.0, 2.0),
                        5: Pulse(250.0, 28.0, 2.0), 6: Pulse(230.0, 61.0, 1.2)},
        surface_override={0: tails, 1: crossing, 2: weak, 3: medium, 4: strong, 5: overlapping, 6: late_pulse},
    )

    return Case("fit", config, scene, regular_fires(7, config.fire_period))


def limits():
    """Threshold at its ceiling, a miss in acquire, a first tracked shot across the fire-interval wrap, the
    model sum and the residual saturated by strong layers fitted from the widest starting width, and the
    solver's largest reciprocal."""
    config = Config(enable=1, track=1, fire_period=5000, gate_delay=4102, gate_tol=1023, tc_shift=0, sweeps=4,
                    sigma_init=64)

    # the search finds the ground at fire 2, fire 4 is a cloud so that acquire misses, and the search finds
    # it again at fire 5 just below the wrap, which the next placed shot crosses
    drift = 100.0
    start = range_for_return_sample(500, config.gate_delay + config.search_step, config.dig_latency) - 2 * drift
    ground = Surface(start, 50.0, 1.5, drift=drift)
    canopy = Surface(start - 60.0, 25.0, 2.5, drift=drift)
    scene = Scene(seed=101, surfaces=[canopy, ground], background=18.0, noise=1.0, cloud_fires=frozenset({4}))

    # full-scale noise in the first window primes the background noise so high that the threshold stays
    # at its ceiling for that shot and the next
    noise = random.Random(scene.seed * 1000003 + 7)
    full_scale = [noise.choice((0, 255)) for _ in range(WINDOW_SAMPLES)]

    # strong layers at fixed return samples for fire 11, whose wide seeds saturate the model sum and take
    # the residual past both of its limits
    strong = [(300, 60.0, 1.0), (324, 240.0, 10.0), (354, 250.0, 3.0), (378, 240.0, 1.0), (406, 240.0, 1.5),
              (428, 250.0, 1.0)]

    # fire 12 gives the solver a determinant whose 12-bit mantissa is 2048, so that the reciprocal is 4096
    exact = [(151, 10.0, 1.5), (170, 120.0, 1.0), (396, 60.0, 6.0), (569, 25.0, 6.0), (681, 10.0, 3.0),
             (713, 25.0, 6.0)]

    def layered(index, delay, layers, **pulse):
        surfaces = [Surface(range_for_return_sample(sample, delay, config.dig_latency), amplitude, sigma)
                    for sample, amplitude, sigma in layers]
        return Scene(seed=101, surfaces=surfaces, background=18.0, noise=1.0, **pulse).window(
            index, delay, config.fire_period, config.dig_latency)

    def window(index, delay):
        if index == 0:
            return full_scale
        if index == 11:
            return layered(index, delay, strong, transmit_peak=(250.0, 250.0), transmit_sigma=(2.0, 2.0),
                           transmit_position=(28.0, 28.0))
        if index == 12:
            return layered(index, delay, exact)
        return scene.window(index, delay, config.fire_period, config.dig_latency)

    # the last fire comes 600 cycles late, because its issued delay lies at the start of the fire interval
    # and its gate would otherwise rise within 512 cycles of the previous one
    fires = regular_fires(12, config.fire_period)
    fires.append(fires[-1] + 5600)
    return Case("limits", config, window, fires)


def late_dig_clock():
    """dig_clk starts 2 us after GATE_DELAY = 20 and CONTROL = 0x0001 are written, an even number of changes
    to the dig side's fields, and the first fire comes 40 cycles after its first edge."""
    config = Config(enable=1, gate_delay=20)
    ground = Surface(range_for_return_sample(420, config.gate_delay, config.dig_latency), 55.0, 1.5)
    canopy = Surface(range_for_return_sample(360, config.gate_delay, config.dig_latency), 25.0, 2.5)
    scene = Scene(seed=113, surfaces=[canopy, ground], background=17.0, noise=1.0)
    return Case("late_dig_clock", config, scene, [40, 10040], dig_clock_start_ns=2000)


def fire_at_release():
    """laser_fire high across the release of rst_n and of a dig soft reset: neither pulse is a fire, and the
    next rise after each release is fire 0."""
    config = Config(enable=1, track=0, gate_delay=0, sweeps=2)
    ground = Surface(range_for_return_sample(300, config.gate_delay, config.dig_latency), 50.0, 1.5)
    canopy = Surface(range_for_return_sample(240, config.gate_delay, config.dig_latency), 22.0, 2.5)
    scene = Scene(seed=127, surfaces=[canopy, ground], background=21.0, noise=1.2)

    # rst_n falls 10 cycles before fire 2 rises and rises 10 after, with the pulse 100 long and gating off
    # until the start's writes are made again; the dig soft reset write ends 60 cycles before fire 5 rises
    # and the release write 150 after, while the pulse lasts 600
    fires = [1000, 11000, 21000, 26000, 36000, 46000, 48000, 58000]
    events = [
        Event(PULSE_LENGTH, 2, 100),
        Event(CHIP_RESET_ACROSS, 2, (10 << 16) | 10),
        Event(PULSE_LENGTH, 5, 600),
        Event(DIG_RESET_ACROSS, 5, (150 << 16) | 60),
    ]
    return Case("fire_at_release", config, scene, fires, events)


CASES = {
    "workload": workload,
    "tracker": tracker,
    "gate_delay_max": gate_delay_max,
    "search_wrap": search_wrap,
    "review": review,
    "background": background,
    "reset_core": reset_core,
    "reset_dig": reset_dig,
    "reset_chip": reset_chip,
    "overrun": overrun,
    "fit": fit,
    "limits": limits,
    "late_dig_clock": late_dig_clock,
    "fire_at_release": fire_at_release,
}


# expected outcome

def simulate(case):
    return System(case.config, case.window, overrun=case.overrun).run(case.fire_edges, case.events)


def final_checks(system):
    core = system.core
    checks = []
    if not system.shot_count_unsure and system.shot_count[0] == system.shot_count[1]:
        checks.append((SHOT_COUNT, 0xFFFF, system.shot_count[0] & 0xFFFF))
    if system.last_drops is not None and system.last_drops[0] == system.last_drops[1]:
        checks.append((DROP_COUNT, 0xFFFF, system.last_drops[0]))
    if system.last_skip is not None:
        checks.append((SKIP_COUNT, 0xFFFF, system.last_skip))
    checks.append((TRACK_RANGE, 0xFFFF, (core.tracker.range_q4 >> 4) & 0xFFFF))
    ground = system.last_ground()
    if ground is not None:
        checks.append((LAST_GROUND, 0xFFFF, ground))
    checks.append((BG_MEAN, 0xFFFF, core.background.mean_q4))
    checks.append((BG_NOISE, 0xFFFF, core.background.noise_q4))
    checks.append((STATUS, 0x0003, core.tracker.state))
    return checks


# every shot of the window and the one after it tracked, gated by the tracker and fitted with six components
def check_peak(case, system):
    first, shots = case.peak
    if first + shots >= len(system.records):
        sys.exit(f"{case.name}: the peak window needs the record of shot {first + shots}")
    for index in range(first, first + shots + 1):
        record = system.records[index]
        flags = record.words[2]
        if record.optional or (flags >> 6) & 7 != 6 or (flags >> 4) & 3 != 2 or (flags >> 2) & 3 != 2:
            sys.exit(f"{case.name}: shot {index} of the peak window is not a tracked shot of six components")


def end_edge(system):
    last = max(system.fire_edges)
    finish = [t.port_end for record in system.records for t in record.timing if t is not None]
    finish = [value for value in finish if value < INF]
    latest = max(finish) / DIG_NS if finish else last
    return int(max(latest, last + 12000)) + 3000


# files

def write_lines(path, values, digits):
    if not values:
        return
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def setup_writes(config):
    registers = config.registers()
    defaults = RESET_CONFIG.registers()
    writes = []
    for name, value in registers.items():
        if name != "CONTROL" and value != defaults[name]:
            writes.append((REGISTER_ADDRESS[name] << 16) | value)
    return writes


def write_case(case, system, directory):
    directory.mkdir(parents=True, exist_ok=True)
    for stale in directory.glob("*.hex"):
        stale.unlink()

    setup = setup_writes(case.config)
    fires = [entry.delay | (entry.outcome << 16) | (entry.window << 21) for entry in system.fires]
    windows = [word for window in system.windows for word in window_words(list(window))]
    records = []
    for record in system.records:
        words = list(record.words)
        words[16] = 0
        records += words
    flags = [int(record.optional) for record in system.records]
    masks = [record.mask for record in system.records]
    finals = [(address << 32) | (mask << 16) | value for address, mask, value in final_checks(system)]
    events = [(event.kind << 56) | (event.fire_index << 40) | event.argument for event in case.events]

    run = [0] * 16
    run[0] = len(setup)
    run[1] = len(system.fires)
    run[2] = len(system.windows)
    run[3] = len(system.records)
    run[4] = len(finals)
    run[5] = len(events)
    run[6] = case.config.registers()["CONTROL"]
    run[7] = end_edge(system)
    if case.peak:
        check_peak(case, system)
        run[8], run[9] = case.peak
    run[10] = case.dig_clock_start_ns

    write_lines(directory / "run.hex", run, 8)
    write_lines(directory / "setup.hex", setup, 6)
    write_lines(directory / "fire_time.hex", system.fire_edges, 8)
    write_lines(directory / "fire_gate.hex", fires, 8)
    write_lines(directory / "windows.hex", windows, 4)
    write_lines(directory / "records.hex", records, 4)
    write_lines(directory / "record_flags.hex", flags, 8)
    write_lines(directory / "record_mask.hex", masks, 8)
    write_lines(directory / "final.hex", finals, 10)
    write_lines(directory / "events.hex", events, 16)


def summary(case, system):
    outcomes = "".join(str(entry.outcome) for entry in system.fires)
    states = "".join("sat"[record.result.tracker_state] for record in system.records)
    optional = sum(record.optional for record in system.records)
    return (f"{case.name}: {len(system.fires)} fires (outcomes {outcomes}), {len(system.windows)} windows, "
            f"{len(system.records)} records ({optional} optional, states {states}), end edge {end_edge(system)}")


def main(names):
    for name in names or CASES:
        case = CASES[name]()
        system = simulate(case)
        write_case(case, system, CASES_DIR / name)
        print(summary(case, system))


if __name__ == "__main__":
    main(sys.argv[1:])
