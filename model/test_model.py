import math
import random

import pytest

import gen_cases
from gen_exp_table import exp_table
from scenes import Pulse, Scene, Surface, range_for_return_sample
from wfp_model import (
    EXP, GATE_SPACING, GATED, RETURN_MARGIN, SEARCH, SUPPRESSED, TRACK,
    BackgroundAverages, Config, CoreModel, GateTimer, GateTracker, IssuedDelay, ShotMeta,
    canopy_top, find_peaks, fit, sat16, search_delay, seed_components, select_seeds,
)


def gaussian_samples(components, noise=0.0, seed=1):
    rng = random.Random(seed)
    samples = []
    for n in range(960):
        value = sum(a * math.exp(-0.5 * ((n - mu) / sigma) ** 2) for a, mu, sigma in components)
        samples.append(sat16(int(round(value + rng.gauss(0.0, noise)))))
    return samples


# fit engine

def fit_matches(components, truth):
    if len(components) != len(truth):
        return False
    for component, (a, mu, sigma) in zip(components, truth):
        fitted_sigma = 4096 / component.inverse_width
        if abs(component.amplitude - a) > 0.03 * a:
            return False
        if abs(component.center / 64 - mu) > 0.1:
            return False
        if abs(fitted_sigma - sigma) > 0.05 * sigma:
            return False
    return True


def fit_gaussians(truth, config):
    filtered = gaussian_samples(truth, noise=3.0)
    seeds = select_seeds(find_peaks(filtered, 200), filtered)
    components = seed_components(seeds, filtered, config)
    fit(filtered, components, config)
    return components


TRUTH = [(1500, 120.3, 2.5), (9000, 300.7, 4.2), (20000, 520.45, 3.1), (600, 800.2, 5.5)]


def test_exp_table():
    assert EXP == exp_table()
    assert EXP[0] == 64519 and EXP[1] == 62534 and EXP[255] == 22
    assert all(EXP[i] >= EXP[i + 1] for i in range(255))


def test_fit_recovers_gaussians():
    assert fit_matches(fit_gaussians(TRUTH, Config()), TRUTH)


def test_fit_check_catches_unfitted_seeds():
    assert not fit_matches(fit_gaussians(TRUTH, Config(sweeps=0)), TRUTH)


def test_lane_count_does_not_change_the_fit():
    results = []
    for lanes in (1, 2, 3):
        components = fit_gaussians(TRUTH, Config(fit_lanes=lanes, sweeps=3))
        results.append([(c.amplitude, c.center, c.inverse_width) for c in components])
    assert results[0] == results[1] == results[2]


# peak finder

SEVEN = [(8000, 100, 3), (9000, 200, 3), (7000, 300, 3), (9500, 400, 3), (8500, 500, 3),
         (7500, 600, 3), (900, 800, 3)]


def six_largest(peaks, filtered):
    return sorted(sorted(peaks, key=lambda n: -filtered[n])[:6])


def keeps_ground(seeds, peaks):
    return len(seeds) == 6 and peaks[-1] in seeds


def test_seven_peaks_keep_the_last():
    filtered = gaussian_samples(SEVEN)
    peaks = find_peaks(filtered, 300)
    assert len(peaks) == 7
    seeds = select_seeds(peaks, filtered)
    assert keeps_ground(seeds, peaks)
    assert seeds == peaks[:2] + peaks[3:]


def test_seven_peaks_check_catches_largest_six():
    filtered = gaussian_samples(SEVEN)
    peaks = find_peaks(filtered, 300)
    assert not keeps_ground(six_largest(peaks, filtered), peaks)


# background

class ClearingBackground(BackgroundAverages):
    """Variant in which a forced update clears the blocked count."""

    def update(self, stats, first_crossing, config):
        updated = super().update(stats, first_crossing, config)
        if updated:
            self.blocked = 0
        return updated


def noise_step_run(background_class):
    config = Config(sweeps=0)
    delay = 2000
    ground = Surface(range_for_return_sample(500, delay, config.dig_latency), 80.0, 2.0)
    step = 4
    scene = Scene(seed=3, surfaces=[ground], background=12.0, noise=0.6, noise_step=(step, 30.0, 4.0))
    core = CoreModel(config)
    core.background = background_class()
    averages = []
    for fire_id in range(step + config.force_shots + (1 << config.tc_shift) + 1):
        window = scene.window(fire_id, delay, config.fire_period, config.dig_latency)
        result = core.process(window, ShotMeta(fire_id, delay))
        averages.append((core.background.mean_q4, core.background.noise_q4, result.stats))
    return averages, step


def follows_step(averages, step):
    before_mean, before_noise, _ = averages[step - 1]
    stats = [a[2] for a in averages[step:]]
    target_mean = sum(s.mean_q4 for s in stats) / len(stats)
    target_noise = sum(s.mad_q4 for s in stats) / len(stats)
    mean, noise, _ = averages[-1]
    return (mean - before_mean > 0.5 * (target_mean - before_mean)
            and noise - before_noise > 0.5 * (target_noise - before_noise))


def test_background_follows_night_to_day_step():
    averages, step = noise_step_run(BackgroundAverages)
    assert follows_step(averages, step)


def test_background_check_catches_lock_out():
    averages, step = noise_step_run(ClearingBackground)
    assert not follows_step(averages, step)


# range-gate tracker

class UnwrappedTracker(GateTracker):
    """Variant that keeps the range and its differences without the fire-interval modulus."""

    def wrap_range(self, value, config):
        return value

    def wrap(self, value, config):
        return value


def drifting_ground(tracker_class, shots=40):
    """Closed loop over the tracker alone; the ground drifts across the fire-interval wrap."""
    config = Config(enable=1, track=1, fire_period=4000, gate_delay=3000)
    interval = 2 * config.fire_period
    offset = 2 * (4 + config.dig_latency + 32)
    tracker = tracker_class(config)
    delays = {0: config.gate_delay, 1: config.gate_delay}
    states = []
    for fire_id in range(shots):
        if fire_id not in delays:
            delays[fire_id] = delays[fire_id - 1]
        delay = delays[fire_id]
        position = (7000.0 + 45.0 * fire_id) % interval
        sample = (position - 2 * delay - offset) % interval
        center = int(round(sample * 64)) if sample < 959 else None
        placed = int(fire_id >= 2 and tracker.state != SEARCH)
        issued = tracker.update(fire_id, delay, placed, center, config)
        delays[issued.fire_id] = issued.delay
        states.append((tracker.state, center, tracker.range_q4))
    return states


def tracks_through_wrap(states):
    first = next(i for i, s in enumerate(states) if s[0] == TRACK)
    ranges = [s[2] for s in states[first:]]
    wrapped = any(later < earlier for earlier, later in zip(ranges, ranges[1:]))
    return wrapped and all(s[0] == TRACK for s in states[first:])


def test_tracker_follows_ground_across_wrap():
    assert tracks_through_wrap(drifting_ground(GateTracker))


def test_tracker_check_catches_plain_differences():
    assert not tracks_through_wrap(drifting_ground(UnwrappedTracker))


# search pass

RETURN_CYCLES = 480
SEARCH_STEPS = range(1, RETURN_CYCLES + 1)
FIRE_PERIODS = list(range(RETURN_MARGIN + 1, 2201)) + sorted(
    {int(2200 * 1.06 ** k) for k in range(1, 47)} | {4000, 8960, 9408, 9856, 10000, 10304, 32767})


def step_modulo(last_delay, returning, fire_period, search_step):
    """Variant with the earlier rule, the step taken modulo the fire interval."""
    return (last_delay + search_step) % fire_period, 0


def pass_length(fire_period, step):
    ascending = -(-fire_period // step)
    last = step * (ascending - 1)
    return ascending + -(-last // (fire_period - RETURN_MARGIN)) - 1


def search_pass(rule, fire_period, step, limit):
    """Delays from 0 up to the 0 that starts the next pass, or limit + 1 delays."""
    delays = [0]
    delay, returning = 0, 0
    while len(delays) <= limit:
        delay, returning = rule(delay, returning, fire_period, step)
        delays.append(delay)
        if delay == 0 and not returning:
            break
    return delays


def pass_faults(rule, fire_period, step):
    length = pass_length(fire_period, step)
    delays = search_pass(rule, fire_period, step, length)
    faults = []
    if delays[-1] != 0:
        faults.append(f"no return to delay 0 within {length} shots")
    elif len(delays) != length + 1:
        faults.append(f"{len(delays) - 1} shots before the next pass, expected {length}")

    # consecutive gates lie the fire interval plus the change of delay apart, and the first gate fewer
    # than GATE_SPACING cycles after the previous one is suppressed
    closest = min(later - earlier for earlier, later in zip(delays, delays[1:]))
    for interval in (fire_period, fire_period - 32):
        if interval + closest < GATE_SPACING:
            faults.append(f"a gate suppressed at fire interval {interval}, {interval + closest} cycles after the previous")

    covered = 0
    for start in sorted(delays[:-1]):
        if start > covered:
            break
        covered = max(covered, start + RETURN_CYCLES)
    if covered < fire_period:
        faults.append(f"ranges from {covered} not in any window")
    return faults


def sweep_faults(rule, periods=FIRE_PERIODS, steps=SEARCH_STEPS):
    faults = {}
    for fire_period in periods:
        for step in steps:
            found = pass_faults(rule, fire_period, step)
            if found:
                faults[(fire_period, step)] = found
    return faults


def timer_outcomes(rule, fire_period, step, interval):
    """One pass through the model's gate timer, each delay issued before its fire."""
    timer = GateTimer(Config(enable=1, track=1, fire_period=fire_period, search_step=step))
    delays = search_pass(rule, fire_period, step, pass_length(fire_period, step))
    outcomes = []
    for fire_id, delay in enumerate(delays):
        timer.receive(IssuedDelay(fire_id, delay, 0))
        outcomes.append(timer.fire(1000 + fire_id * interval).outcome)
    return outcomes


def test_search_pass_covers_the_fire_interval():
    faults = sweep_faults(search_delay)
    assert not faults, list(faults.items())[:5]


def test_search_pass_check_catches_step_modulo():
    periods = [545, 1000, 4000, 8960, 10000, 32767]
    steps = [1, 100, 448, 480]
    faults = sweep_faults(step_modulo, periods, steps)
    assert len(faults) == len(periods) * len(steps)


def test_search_pass_through_gate_timer():
    for fire_period, step in ((8960, 448), (10000, 448), (545, 1), (1088, 480), (4000, 448)):
        for interval in (fire_period, fire_period - 32):
            assert set(timer_outcomes(search_delay, fire_period, step, interval)) == {GATED}
    assert SUPPRESSED in timer_outcomes(step_modulo, 8960, 448, 8960)


def test_search_pass_at_8960_and_10000():
    assert search_pass(search_delay, 8960, 448, 30) == list(range(0, 8960, 448)) + [96, 0]
    assert search_pass(search_delay, 10000, 448, 30) == list(range(0, 10000, 448)) + [400, 0]


def test_search_starts_from_gate_delay_as_it_stands():
    tracker = GateTracker(Config(gate_delay=448))
    later = Config(gate_delay=1000)
    assert tracker.issue(0, later).delay == 1448
    assert tracker.issue(1, later).delay == 1896


def test_placed_delay_clears_the_return_flag():
    config = Config(fire_period=8960, gate_delay=8512)
    tracker = GateTracker(config)
    assert tracker.update(0, 8512, 0, None, config).delay == 96
    assert tracker.returning == 1

    # a hit at return sample 200 goes to acquire, whose placed delays clear the flag
    assert tracker.update(1, 8512, 0, 200 << 6, config) == IssuedDelay(3, 8372, 1)
    assert tracker.returning == 0

    # a miss in acquire falls back to search, which ascends from the last placed delay
    assert tracker.update(3, 8372, 1, None, config) == IssuedDelay(5, 8820, 0)


# matched filter

def filtered_width(window, config=Config(sweeps=10)):
    result = CoreModel(config).process(window, ShotMeta(0, 0))
    ground = result.components[result.ground]
    return 4096 / ground.inverse_width


def tap_variance(pulse):
    taps = [math.exp(-0.5 * ((k - pulse.position) / pulse.sigma) ** 2) for k in range(64)]
    start = max(0, min(56, taps.index(max(taps)) - 3))
    weights = taps[start:start + 8]
    mean = sum(k * w for k, w in enumerate(weights)) / sum(weights)
    return sum((k - mean) ** 2 * w for k, w in enumerate(weights)) / sum(weights)


FOLDED_PULSES = {0: Pulse(230.0, 24.0, 1.0), 1: Pulse(210.0, 30.0, 2.4)}


def folded_windows():
    config = Config()
    delay = 1500
    surface = Surface(range_for_return_sample(400, delay, config.dig_latency, intervals=33), 90.0, 1.5)
    scene = Scene(seed=5, surfaces=[surface], noise=0.8, pulse_override=FOLDED_PULSES)
    windows = [scene.window(i, delay, config.fire_period, config.dig_latency) for i in (0, 1)]
    return windows, surface


def matches_own_pulse(windows, surface):
    for window, pulse in zip(windows, FOLDED_PULSES.values()):
        expected = math.sqrt(surface.sigma ** 2 + pulse.sigma ** 2 + tap_variance(pulse))
        if abs(filtered_width(window) - expected) > 0.08 * expected:
            return False
    return True


def test_folded_delay_uses_each_shots_own_pulse():
    windows, surface = folded_windows()
    assert matches_own_pulse(windows, surface)


def test_folded_delay_check_catches_another_shots_pulse():
    windows, surface = folded_windows()
    swapped = [windows[1][:64] + windows[0][64:], windows[0][:64] + windows[1][64:]]
    assert not matches_own_pulse(swapped, surface)


def strong_pulse_window():
    config = Config()
    delay = 800
    ground = Surface(range_for_return_sample(600, delay, config.dig_latency), 14.0, 1.5)
    scene = Scene(seed=9, surfaces=[ground], noise=0.8, pulse_override={0: Pulse(250.0, 20.0, 1.2)})
    return scene.window(0, delay, config.fire_period, config.dig_latency), config


def search_sees_only_ground(top, seeds):
    return top is not None and 585 <= top <= 600 and len(seeds) >= 1 and all(590 <= n <= 610 for n in seeds)


def whole_window_search(window, result, config):
    """Variant that filters the transmit record with the return, as the search saw it before the fix."""
    x = [sample - result.bg for sample in window]
    filtered = []
    for n in range(len(x)):
        total = sum(result.taps[k] * x[n + k - 3] for k in range(8) if 0 <= n + k - 3 < len(x))
        filtered.append(sat16(total >> config.filt_shift))
    top = canopy_top(filtered, result.threshold)
    peaks = [n for n in range(1, len(x) - 1) if filtered[n] > result.threshold
             and filtered[n] >= filtered[n - 1] and filtered[n] > filtered[n + 1]]
    seeds = select_seeds(peaks, filtered)
    return top - 64, [n - 64 for n in seeds]


def test_strong_pulse_weak_ground():
    window, config = strong_pulse_window()
    result = CoreModel(config).process(window, ShotMeta(0, 800))
    assert result.ground is not None
    assert search_sees_only_ground(result.canopy, result.seeds)


def test_strong_pulse_check_catches_filtered_transmit_record():
    window, config = strong_pulse_window()
    result = CoreModel(config).process(window, ShotMeta(0, 800))
    assert not search_sees_only_ground(*whole_window_search(window, result, config))


# gate timer

def test_gate_timer_pending_suppression_and_fallback():
    from wfp_model import GATED, NOT_GATED, SUPPRESSED, GateTimer, IssuedDelay
    timer = GateTimer(Config(enable=1, track=1, gate_delay=600))
    outcomes = [timer.fire(edge) for edge in (1000, 1520, 1560, 1700)]
    assert [o.outcome for o in outcomes] == [GATED, GATED, NOT_GATED, SUPPRESSED]
    assert [o.late for o in outcomes[:2]] == [1, 1]
    assert timer.skip_count == 1

    timer.receive(IssuedDelay(5, 700, 1))
    timer.receive(IssuedDelay(6, 900, 1))
    fallback = timer.fire(9000)
    own = timer.fire(20000)
    later = timer.fire(31000)
    assert (fallback.fire_id, fallback.delay, fallback.late, fallback.placed) == (4, 600, 1, 0)
    assert (own.fire_id, own.delay, own.late) == (5, 700, 0)
    assert (later.fire_id, later.delay, later.late, later.placed) == (6, 900, 0, 1)


# peak-load window of the workload case

def test_workload_peak_window_is_tracked():
    case = gen_cases.workload()
    gen_cases.check_peak(case, gen_cases.simulate(case))


def test_peak_window_check_refuses_the_acquisition():
    case = gen_cases.workload()
    case.peak = (0, 20)
    with pytest.raises(SystemExit, match="shot 0 of the peak window"):
        gen_cases.check_peak(case, gen_cases.simulate(case))


# dig side leaving reset

def test_late_dig_clock_gates_the_first_fire():
    from wfp_model import GATED
    system = gen_cases.simulate(gen_cases.late_dig_clock())
    first = system.fires[0]
    assert (first.edge, first.outcome, first.fire_id, first.delay) == (40, GATED, 0, 20)


def test_pulse_across_a_release_is_no_fire():
    system = gen_cases.simulate(gen_cases.fire_at_release())
    assert [entry.fire_id for entry in system.fires] == [0, 1, None, 0, 1, None, 0, 1]
    assert [record.words[1] for record in system.records] == [0, 1, 0, 1, 0, 1]


def test_release_check_refuses_a_pulse_that_may_fall_first():
    from wfp_system import PULSE_LENGTH, Event, TimingTooClose
    case = gen_cases.fire_at_release()
    case.events[2] = Event(PULSE_LENGTH, 5, 160)
    with pytest.raises(TimingTooClose, match="may fall before the dig side leaves reset"):
        gen_cases.simulate(case)
