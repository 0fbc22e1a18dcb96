import copy
from dataclasses import dataclass

from wfp_model import (
    CoreModel, GateTimer, ShotMeta, WINDOW_WORDS, RECORD_WORDS,
    GATED, DROPPED, UNSURE_CAPTURE, NO_GATE,
)

INF = float("inf")
DIG_NS = 10.0
CORE_NS = 1000.0 / 120.0
PORT_GAP = 2
RECORD_MASK_ALL = 0xFFFEFFFF
DROP_WORD = 14

CORE_RESET, DIG_RESET, CHIP_RESET, DIG_HOLD = 2, 3, 4, 5
PULSE_LENGTH, DIG_RESET_ACROSS, CHIP_RESET_ACROSS = 6, 7, 8
PULSE_EDGES = 4


@dataclass(frozen=True)
class TimingBounds:
    """Shortest and longest core-side durations, in core cycles unless named _ns or _edges."""
    sync_ns: tuple = (20.0, 60.0)
    front_end: tuple = (500, 1000)
    search: tuple = (480, 600)
    setup: tuple = (30, 60)
    update: tuple = (100, 145)
    finish: tuple = (60, 300)
    framer: tuple = (250, 800)
    poll_edges: tuple = (0, 600)
    margin_ns: float = 500.0
    reset_edges: tuple = (0, 20)


class TimingTooClose(Exception):
    pass


@dataclass(frozen=True)
class Event:
    kind: int
    fire_index: int
    argument: int = 0


@dataclass
class ShotTiming:
    window_end: float = 0.0
    hand_over: float = INF
    issue: float = INF
    framer_done: float = INF
    port_end: float = INF
    frame: int = 0


class Timeline:
    """Core and port occupancy under one bound (0 shortest, 1 longest)."""

    def __init__(self, index, bounds):
        self.index = index
        self.bounds = bounds
        self.core_free = -INF
        self.search_done = -INF
        self.hand_over = -INF
        self.framer_done = -INF
        self.port_end = -INF
        self.port_free = -INF
        self.raw_release = [-INF, -INF]
        self.frame_release = [-INF, -INF]
        self.next_raw = 0
        self.next_frame = 0
        self.drop_count = 0

    def cycles(self, name, count=1):
        return getattr(self.bounds, name)[self.index] * count * CORE_NS

    def sync(self):
        return self.bounds.sync_ns[self.index]

    def take_raw_bank(self):
        bank = self.next_raw
        self.next_raw ^= 1
        return bank

    def process(self, window_end_ns, bank, components, sweeps):
        timing = ShotTiming(window_end=window_end_ns)
        front_start = max(window_end_ns + self.sync(), self.search_done, self.core_free)
        front_done = front_start + self.cycles("front_end")
        back_start = max(front_done, self.hand_over, self.core_free)
        self.search_done = back_start + self.cycles("search")
        fit = components * (self.cycles("setup") + sweeps * self.cycles("update"))
        results = self.search_done + fit + self.cycles("finish")
        timing.issue = results + self.sync()

        frame = self.next_frame
        self.next_frame ^= 1
        timing.frame = frame
        self.hand_over = max(results, self.framer_done, self.frame_release[frame])
        timing.hand_over = self.hand_over
        self.framer_done = self.hand_over + self.cycles("framer")
        timing.framer_done = self.framer_done
        self.raw_release[bank] = self.framer_done + self.sync()

        port_start = max(self.framer_done + self.sync(), self.port_end + PORT_GAP * DIG_NS, self.port_free)
        self.port_end = port_start + RECORD_WORDS * DIG_NS
        timing.port_end = self.port_end
        self.frame_release[frame] = self.port_end + self.sync()
        return timing


@dataclass
class FireEntry:
    index: int
    edge: int
    outcome: int = NO_GATE
    delay: int = 0
    fire_id: int = None
    window: int = 0


@dataclass
class RecordEntry:
    fire_index: int
    words: list
    result: object
    timing: list
    optional: bool = False
    mask: int = RECORD_MASK_ALL


class System:
    """Every fire of a run through the gate timer, capture, core, framer and output port.

    The functional results depend only on the order of the shots.  The core's speed
    enters through the arrival of issued delays, the release of raw and frame banks,
    and resets against records in flight.  Each such decision is taken on two
    timelines, one with the shortest and one with the longest core durations; where
    they disagree the run either stops with TimingTooClose or, in an overrun run,
    marks the outcome free and the record optional.
    """

    def __init__(self, config, scene, bounds=TimingBounds(), overrun=False):
        self.config = config
        self.scene = scene
        self.bounds = bounds
        self.overrun = overrun
        self.fire_edges = []
        self.fires = []
        self.windows = []
        self.records = []
        self.core_resets = 0
        self.pulse_end = None
        self.fresh_start(-INF)

    def fresh_start(self, start_ns):
        self.timer = GateTimer(self.config)
        self.core = CoreModel(self.config)
        self.timelines = [Timeline(0, self.bounds), Timeline(1, self.bounds)]
        for timeline in self.timelines:
            timeline.core_free = start_ns
        self.issue_queue = []
        self.dig_blocked = None
        self.core_reset = None
        self.shot_count = [0, 0]
        self.shot_count_unsure = False
        self.last_drops = None
        self.last_skip = None
        self.epoch_records = []

    def run(self, fire_edges, events=()):
        self.fire_edges = list(fire_edges)
        by_fire = {}
        for event in events:
            by_fire.setdefault(event.fire_index, []).append(event)
        for index, edge in enumerate(self.fire_edges):
            self.fire(index, edge, by_fire.get(index, ()))
        if self.core_reset is not None:
            raise TimingTooClose("a core reset is never released")
        return self

    # timing decisions

    def before(self, values, edge_ns, what):
        """True when every timeline's event lies clearly before edge_ns, False when clearly after."""
        margin = self.bounds.margin_ns
        if all(value + margin < edge_ns for value in values):
            return True
        if all(value - margin > edge_ns for value in values):
            return False
        raise TimingTooClose(f"{what}: {[round(v) for v in values]} ns against {edge_ns:.0f} ns")

    def deliver(self, edge_ns):
        """Hand the dig side every issued delay that surely arrived before edge_ns; the rest stays queued."""
        margin = self.bounds.margin_ns
        while self.issue_queue:
            issued, arrival = self.issue_queue[0]
            if not all(value + margin < edge_ns for value in arrival):
                return
            self.timer.receive(issued)
            self.issue_queue.pop(0)

    def check_delay(self, fire_id, edge_ns, what):
        """The delay of a fire must not depend on whether a delay still in flight arrives before it."""
        if not self.config.track:
            return
        margin = self.bounds.margin_ns
        unsure = [issued for issued, arrival in self.issue_queue
                  if not all(value - margin > edge_ns for value in arrival)]
        own = fire_id in self.timer.issued
        for issued in unsure:
            if issued.fire_id == fire_id or not own:
                raise TimingTooClose(f"{what}: delay for fire {issued.fire_id} may arrive before it")

    def window_index(self, window):
        words = tuple(window)
        for index, existing in enumerate(self.windows):
            if existing == words:
                return index
        self.windows.append(words)
        return len(self.windows) - 1

    @staticmethod
    def timings(record):
        return [t for t in record.timing if t is not None]

    # one fire

    def fire(self, index, edge, events=()):
        entry = FireEntry(index, edge)
        self.fires.append(entry)
        edge_ns = edge * DIG_NS
        self.reset_across(index, edge, events)

        # only a rise sampled after the release is a fire, so a pulse that is still high when the dig
        # side leaves reset is none
        if self.dig_blocked is not None:
            low, high = self.dig_blocked
            if edge_ns < low:
                return entry
            if high > low and edge_ns <= high + self.bounds.margin_ns:
                raise TimingTooClose(f"fire {index} close to the end of a dig hold")
            self.dig_blocked = None

        self.deliver(edge_ns)
        self.check_delay(self.timer.fire_id, edge_ns, f"fire {index}")
        decision = self.timer.fire(edge)
        entry.fire_id = decision.fire_id
        entry.outcome = decision.outcome
        entry.delay = decision.delay
        if decision.outcome != GATED:
            return entry

        first_word = decision.gate_edge + self.config.dig_latency
        last_word = first_word + WINDOW_WORDS - 1
        window = self.scene(index, decision.delay)
        entry.window = self.window_index(window)
        kinds = {event.kind: event for event in events}

        # a dig or chip reset cuts this window at its word 256
        if CHIP_RESET in kinds:
            self.chip_reset((first_word + 256) * DIG_NS)
            return entry
        if DIG_RESET in kinds:
            self.dig_reset((first_word + 256) * DIG_NS, kinds[DIG_RESET])
            return entry

        captured = self.capture(entry, first_word * DIG_NS)
        if not any(captured):
            return entry

        if self.core_reset is not None:
            self.end_core_reset(index, last_word * DIG_NS)

        if CORE_RESET in kinds:
            assert all(captured)
            for timeline in self.timelines:
                timeline.raw_release[timeline.take_raw_bank()] = INF
            self.start_core_reset((last_word + 64) * DIG_NS, kinds[CORE_RESET])
            return entry

        meta = ShotMeta(
            fire_id=decision.fire_id, delay=decision.delay, late=decision.late,
            placed=decision.placed, skip_count=decision.skip_count,
        )
        self.process(index, window, meta, captured, (last_word + 1) * DIG_NS)

        if DIG_HOLD in kinds:
            self.dig_hold((last_word + 64) * DIG_NS, kinds[DIG_HOLD])
        return entry

    def capture(self, entry, first_word_ns):
        margin = self.bounds.margin_ns
        captured = []
        close = False
        for timeline in self.timelines:
            release = timeline.raw_release[timeline.next_raw]
            captured.append(release < first_word_ns)
            close = close or abs(release - first_word_ns) < margin
            if not captured[-1]:
                timeline.drop_count = min(timeline.drop_count + 1, 0xFFFF)

        if all(captured) and not close:
            entry.outcome = GATED
        elif not any(captured) and not close:
            entry.outcome = DROPPED
        elif self.overrun:
            entry.outcome = UNSURE_CAPTURE
        else:
            raise TimingTooClose(f"fire {entry.index}: capture depends on core speed")
        return captured

    def process(self, index, window, meta, captured, window_end_ns):
        drops = [timeline.drop_count for timeline in self.timelines]
        meta.drop_count = drops[1]

        if all(captured):
            result = self.core.process(window, meta)
        else:
            # taken on one timeline only: allowed when the shot cannot change the core's state
            trial = copy.deepcopy(self.core)
            result = trial.process(window, meta)
            assert not result.primed and self.core_state(trial) == self.core_state(self.core), \
                "a shot that may be dropped changes the core state"

        timings = []
        for timeline, taken in zip(self.timelines, captured):
            if taken:
                bank = timeline.take_raw_bank()
                timings.append(timeline.process(window_end_ns, bank, len(result.components), self.config.sweeps))
            else:
                timings.append(None)

        mask = RECORD_MASK_ALL
        if drops[0] != drops[1] or self.overrun:
            mask &= ~(1 << DROP_WORD)
        record = RecordEntry(index, result.record, result, timings, optional=not all(captured), mask=mask)
        self.records.append(record)
        self.epoch_records.append(record)

        for i, taken in enumerate(captured):
            if taken:
                self.shot_count[i] += 1
        self.last_drops = tuple(drops)
        self.last_skip = meta.skip_count

        issue = [timing.issue for timing in timings if timing is not None]
        self.issue_queue.append((result.issued, issue))

    def last_ground(self):
        """Ground center of the last shot with a ground, None when unknown."""
        for record in reversed(self.epoch_records):
            if record.result.ground is not None:
                if record.optional:
                    return None
                return record.result.components[record.result.ground].center
            if record.optional:
                return None
        return None

    def core_state(self, core):
        background = core.background
        tracker = core.tracker
        return (background.mean_q12, background.noise_q12, background.primed, background.blocked,
                tracker.state, tracker.range_q4, tracker.velocity, tracker.hold, tracker.miss,
                tracker.last_fire, tracker.last_delay, tracker.returning)

    # records in flight at a reset

    def mark_records(self, assert_ns, survives_if_later):
        """Records not surely sent before the assert become optional, or stay required
        when they are surely written after it and survives_if_later is set."""
        margin = self.bounds.margin_ns
        for record in self.epoch_records:
            timings = self.timings(record)
            sent = all(t.port_end + margin < assert_ns for t in timings)
            later = survives_if_later and all(t.framer_done - margin > assert_ns for t in timings)
            if not (sent or later):
                record.optional = True

    # core soft reset

    def start_core_reset(self, assert_ns, event):
        margin = self.bounds.margin_ns

        # a shot handed over before the assert is counted, a record written before it is still sent
        for record in self.epoch_records:
            for i, timing in enumerate(record.timing):
                if timing is None:
                    continue
                if timing.hand_over > assert_ns:
                    self.shot_count[i] -= 1
                if abs(timing.hand_over - assert_ns) < margin:
                    self.shot_count_unsure = True

        for record in list(self.epoch_records):
            timings = self.timings(record)
            if all(t.framer_done + margin < assert_ns for t in timings):
                continue
            if all(t.framer_done - margin > assert_ns for t in timings):
                self.records.remove(record)
                self.epoch_records.remove(record)
            else:
                record.optional = True

        self.issue_queue = [(issued, arrival) for issued, arrival in self.issue_queue
                            if self.before(arrival, assert_ns, "issue against a core reset")]
        self.core.reset()
        self.core_resets += 1
        self.core_reset = (assert_ns, event)
        for timeline in self.timelines:
            for bank in (0, 1):
                if timeline.raw_release[bank] > assert_ns:
                    timeline.raw_release[bank] = assert_ns + timeline.sync()
            timeline.core_free = INF

    def end_core_reset(self, index, last_word_ns):
        assert_ns, event = self.core_reset
        if index != event.argument:
            raise TimingTooClose(f"window of fire {index} completes inside a core reset")
        release_ns = last_word_ns - 4 * DIG_NS
        for timeline in self.timelines:
            timeline.core_free = release_ns
            timeline.search_done = release_ns
            timeline.hand_over = release_ns
        self.core_reset = None

    # dig soft reset and dig hold

    def block_dig(self, assert_ns, release_low, release_high):
        for gate in self.timer.pending:
            if abs(gate * DIG_NS - assert_ns) < 100 * DIG_NS:
                raise TimingTooClose("a gate within 100 edges of a dig reset")
        self.deliver(assert_ns)
        if self.config.track and self.issue_queue:
            raise TimingTooClose("an issued delay may arrive during a dig reset")
        self.timer.reset()
        self.dig_blocked = (release_low, release_high)
        for timeline in self.timelines:
            timeline.port_free = release_high
            timeline.port_end = -INF
            for bank in (0, 1):
                timeline.frame_release[bank] = min(timeline.frame_release[bank], assert_ns)

    def dig_reset(self, assert_ns, event):
        self.mark_records(assert_ns, survives_if_later=True)
        release_ns = (self.fire_edges[event.argument] - 16) * DIG_NS
        self.block_dig(assert_ns, release_ns, release_ns)
        self.reflow_port(assert_ns)

    def dig_hold(self, assert_ns, event):
        margin = self.bounds.margin_ns
        self.mark_records(assert_ns, survives_if_later=True)
        waiting = [record for record in self.epoch_records
                   if all(t.framer_done - margin > assert_ns for t in self.timings(record))]
        if len(waiting) >= 2:
            done = [t.framer_done for t in self.timings(waiting[1])]
        else:
            done = [assert_ns + event.argument * DIG_NS] * 2
        low = min(done) + self.bounds.poll_edges[0] * DIG_NS
        high = max(done) + self.bounds.poll_edges[1] * DIG_NS
        self.block_dig(assert_ns, low, high)
        self.reflow_port(assert_ns)

    def reflow_port(self, assert_ns):
        """Records written after a dig reset or hold are sent after its release, back to back."""
        for i, timeline in enumerate(self.timelines):
            for record in self.epoch_records:
                timing = record.timing[i]
                if timing is None or timing.framer_done <= assert_ns:
                    continue
                start = max(timing.framer_done + timeline.sync(), timeline.port_end + PORT_GAP * DIG_NS,
                            timeline.port_free)
                timing.port_end = start + RECORD_WORDS * DIG_NS
                timeline.port_end = timing.port_end
                timeline.frame_release[timing.frame] = timing.port_end + timeline.sync()

    # a reset across a laser_fire pulse

    def reset_across(self, index, edge, events):
        """A dig soft reset or rst_n that is asserted before this fire's pulse rises and released while it is
        high; the argument gives the edges from the assert to the rise (bits 15:0) and from the rise to the
        release (bits 31:16), a soft reset's edges being its write's last SPI edge."""
        kinds = {event.kind: event for event in events}
        length = kinds[PULSE_LENGTH].argument if PULSE_LENGTH in kinds else PULSE_EDGES
        if self.pulse_end is not None and self.pulse_end >= edge:
            raise TimingTooClose(f"fire {index} rises before the pulse of fire {index - 1} has fallen")

        for kind in (DIG_RESET_ACROSS, CHIP_RESET_ACROSS):
            if kind not in kinds:
                continue
            before = kinds[kind].argument & 0xFFFF
            after = kinds[kind].argument >> 16
            assert_edge = edge - before
            release_edge = edge + after
            # rst_n asserts at once, while a soft reset's assert and either release land within reset_edges
            earliest, latest = self.bounds.reset_edges
            assert_latest = 0 if kind == CHIP_RESET_ACROSS else latest
            if self.pulse_end is not None and self.pulse_end >= assert_edge:
                raise TimingTooClose(f"fire {index - 1} is high when the reset before fire {index} asserts")
            if assert_edge + assert_latest >= edge or release_edge + earliest <= edge:
                raise TimingTooClose(f"fire {index} may rise outside its reset")

            # two synchronizer stages after the dig side leaves reset
            if edge + length - 1 <= release_edge + latest + 2:
                raise TimingTooClose(f"fire {index} may fall before the dig side leaves reset")

            if kind == DIG_RESET_ACROSS:
                self.mark_records(assert_edge * DIG_NS, survives_if_later=True)
                self.block_dig(assert_edge * DIG_NS, release_edge * DIG_NS, release_edge * DIG_NS)
                self.reflow_port(assert_edge * DIG_NS)
            else:
                self.chip_reset(assert_edge * DIG_NS)
                self.dig_blocked = (release_edge * DIG_NS, release_edge * DIG_NS)
        self.pulse_end = edge + length - 1

    # chip reset

    def chip_reset(self, assert_ns):
        self.mark_records(assert_ns, survives_if_later=False)
        for record in list(self.epoch_records):
            timings = self.timings(record)
            if all(t.framer_done - self.bounds.margin_ns > assert_ns for t in timings):
                self.records.remove(record)
        self.fresh_start(assert_ns + 20 * DIG_NS)
