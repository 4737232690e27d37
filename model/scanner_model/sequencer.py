# Dwell sequencer walk
import math
from dataclasses import dataclass, field

from . import consts
from .grid import Dwell

# The harness starts the ADC clock 0.1 us into the run.
ADC_START_US = 0.1

# Latencies of the image, in microseconds. A frame's dwell start or end
# reaches clk_ref this long after the frame's last sample entered the ADC
# pins. The entry read and the 32-bit tuner frame take TUNE_US before the
# settle time starts, and a load reaches clk_dp and its next frame edge
# within LOAD_US.
EVENT_US = 2.0
TUNE_US = 5.6
LOAD_US = 0.5

# A load must fall this many frames (8 us) or more away from a block
# boundary, so that the latencies above need not be exact.
MARGIN_FRAMES = 16

TABLE_BASE = 0x1000
SEQ_CONTROL, SEQ_FIRST, SEQ_LAST = 0x0002, 0x0003, 0x0004
CORRECTION_ADDRESSES = (0x0050, 0x0051, 0x0052, 0x0053)
DC_CONTROL = 0x0054
ADC_SETUP_COUNT, ADC_SETUP = 0x0088, 0x0090
PATTERN_ON, PATTERN_OFF = 0x000d04, 0x000d00


class SequenceError(ValueError):
    pass


def signed16(value):
    return value - (1 << 16) if value & 0x8000 else value


@dataclass(frozen=True)
class Entry:
    index: int
    plan: int
    tuner: int
    requant_shift: int
    energy_shift: int
    bursts: int
    intervals: int
    threshold: int
    settle_us: int

    @classmethod
    def from_words(cls, index, words):
        plan, tuner, settings, limits = words
        return cls(index, plan, tuner, settings & 0xF, settings >> 4 & 0x1F, settings >> 9 & 0x1F,
                   settings >> 14 & 0xFFFF, limits & 0xFF, limits >> 8 & 0xFFFF)


class Registers:
    """Register values over time, from the reset values and every executed write."""

    def __init__(self, registers, writes):
        self.reset = {address: register.reset for address, register in registers.items()}
        self.writes = sorted(writes, key=lambda write: write[0])

    def value(self, address, time_us):
        value = self.reset.get(address, 0)
        for time, where, data in self.writes:
            if time > time_us:
                break
            if where == address:
                value = data
        return value

    def entry(self, index, time_us):
        base = TABLE_BASE + 4 * index
        return Entry.from_words(index, [self.value(base + word, time_us) for word in range(4)])

    def correction(self, time_us):
        matrix = tuple(signed16(self.value(address, time_us)) for address in CORRECTION_ADDRESSES)
        return matrix, bool(self.value(DC_CONTROL, time_us) & 1)

    def adc_setup(self, time_us):
        count = self.value(ADC_SETUP_COUNT, time_us)
        return [self.value(ADC_SETUP + k, time_us) for k in range(count)]

    def writes_to(self, addresses):
        return [write for write in self.writes if write[1] in addresses]


@dataclass
class Clock:
    """Times of one clock segment: ADC cycle c enters the pins at start_us + c / 32."""
    start_us: float
    c0: int

    def frame_end_us(self, frame):
        return self.start_us + (self.c0 + consts.DECIMATION * (frame + 1)) / 32.0

    def frame_at(self, time_us):
        return ((time_us - self.start_us) * 32.0 - self.c0) / consts.DECIMATION

    def cycle_at(self, time_us):
        return (time_us - self.start_us) * 32.0


@dataclass
class PlannedDwell:
    number: int
    entry: Entry
    correction: tuple
    dc_enable: bool
    m_load: int
    load_us: float = None        # None for the load at frame 0
    end: int = None              # first sample after the dwell, when something ended it
    cut: bool = False            # ended by the next dwell's start
    kept: bool = False           # loaded again after a reset before it started
    kept_unstarted: bool = False  # not started when its epoch's reset came

    @property
    def grid(self):
        return Dwell(m_load=self.m_load, bursts=self.entry.bursts, intervals=self.entry.intervals)

    @property
    def n_q(self):
        return self.grid.n_q

    @property
    def n_dwell(self):
        return self.grid.n_dwell

    @property
    def n_end(self):
        return self.grid.n_end

    @property
    def stop(self):
        """First sample that the dwell no longer updates, None while it runs on."""
        return self.end if self.end is not None else self.n_end


@dataclass
class SpiFrame:
    bus: str
    word: int
    time_us: float
    label: str = ""


@dataclass
class EpochPlan:
    clock: Clock
    end_us: float
    dwells: list = field(default_factory=list)


def segment_starts_us(scenario, segment_cycles):
    """Time of ADC cycle 0 of every clock segment."""
    starts = [ADC_START_US]
    for dropout, cycles in zip(scenario.dropouts, segment_cycles):
        starts.append(starts[-1] + cycles / 32.0 + dropout.duration_us)
    return starts


class Sequencer:
    """The walk of the dwell table between resets, and the choice of the load after each reset."""

    def __init__(self, scenario, registers):
        self.scenario = scenario
        self.registers = registers
        self.control = sorted(registers.writes_to({SEQ_CONTROL, SEQ_FIRST, SEQ_LAST}), key=lambda w: w[0])
        self.position = 0
        self.run = self.loop = self.first_pending = self.walk_done = False
        self.starting = False
        self.first = self.last = 0
        self.entry = 0
        self.tuned = None
        self.newest = None
        self.spi = []

    # sequencer registers up to a time
    def _apply_until(self, time_us):
        while self.position < len(self.control) and self.control[self.position][0] <= time_us:
            _, address, data = self.control[self.position]
            if address == SEQ_CONTROL:
                if data & 1 and not self.run:
                    self.first_pending = True
                self.run, self.loop = bool(data & 1), bool(data & 2)
            elif address == SEQ_FIRST:
                self.first = data & 0x7F
            else:
                self.last = data & 0x7F
            self.position += 1

    def _next_control_us(self):
        return self.control[self.position][0] if self.position < len(self.control) else math.inf

    def _tune(self, word, time_us, label):
        self.spi.append(SpiFrame("tuner", word, time_us, label))

    # the load at frame 0 of an epoch
    def restart(self, clock, n_dwell, after_dropout, open_dwells, power_up):
        """The dwell that an epoch loads at frame 0."""
        time_us = clock.start_us + clock.c0 / 32.0
        if power_up or after_dropout:
            self.tuned = None
        if power_up:
            number, entry, kept = self.scenario.dwell_number, self.registers.entry(0, 0.0), None
        elif self.newest.kept_unstarted and not open_dwells:
            number, entry, kept = self.newest.number, self.newest.entry, self.newest
        else:
            # A restart of another entry while the walk is starting from SEQ_FIRST arms the start again.
            if open_dwells and self.starting and open_dwells[0].entry.index != self.entry:
                self.first_pending = True
            self.entry = open_dwells[0].entry.index if open_dwells else self.entry
            number = self.newest.number + int(not self.newest.kept_unstarted)
            entry, kept = self.registers.entry(self.entry, time_us), None
        self.entry = entry.index
        if self.tuned != entry.tuner:
            self._tune(entry.tuner, time_us, f"dwell {number} at frame 0")
        self.tuned = entry.tuner
        correction, dc_enable = (kept.correction, kept.dc_enable) if kept else self.registers.correction(time_us)
        dwell = PlannedDwell(number, entry, correction, dc_enable, m_load=n_dwell - 768, kept=kept is not None)
        self.newest = dwell
        self._apply_until(time_us)
        return dwell

    def _started_us(self, clock, dwell):
        return clock.frame_end_us(dwell.n_dwell) + EVENT_US

    def walk(self, clock, first_dwell, end_us):
        """Dwells loaded between resets, after first_dwell, up to end_us."""
        dwells = [first_dwell]
        now = clock.start_us + clock.c0 / 32.0
        while True:
            newest = dwells[-1]
            started = self._started_us(clock, newest)
            if self.run and self.first_pending:
                act = max(now, started)
            elif self.run and not self.walk_done and newest.n_end is not None and not newest.cut:
                act = max(now, clock.frame_end_us(newest.n_end - 1) + EVENT_US)
            else:
                act = math.inf
            following = self._next_control_us()
            if following <= act and following < end_us:
                self._apply_until(following)
                now = following
                continue
            if act >= end_us:
                break
            now = act

            # choose the entry
            if self.first_pending:
                self.first_pending = False
                self.walk_done = False
                self.starting = True
                self.entry = self.first
            elif self.entry == self.last and not self.loop:
                self.walk_done = True
                self.starting = False
                continue
            else:
                self.starting = False
                self.entry = self.first if self.entry == self.last else (self.entry + 1) & 0x7F
            entry = self.registers.entry(self.entry, now)
            number = newest.number + 1
            self.tuned = None
            self._tune(entry.tuner, now, f"dwell {number}")
            load_us = now + TUNE_US + entry.settle_us

            # a clear of the run bit during the settle time cancels the load
            while self._next_control_us() < min(load_us, end_us):
                self._apply_until(self._next_control_us())
            if load_us >= end_us:
                break
            self._apply_until(load_us)
            now = load_us
            self.tuned = entry.tuner
            if not self.run:
                continue

            # the load
            estimate = clock.frame_at(load_us + LOAD_US)
            m_load = math.floor(estimate) + 1
            low, high = math.floor(estimate - MARGIN_FRAMES) + 1, math.floor(estimate + MARGIN_FRAMES) + 1
            if low // consts.BLOCK != high // consts.BLOCK:
                raise SequenceError(
                    f"dwell {number} (entry {entry.index}) loads at about subband frame {estimate:.0f}, within "
                    f"{MARGIN_FRAMES // 2} us of a block boundary; change a settle time or the time of a write")
            correction, dc_enable = self.registers.correction(load_us)
            if dc_enable and not newest.dc_enable:
                raise SequenceError(
                    f"dwell {number} turns the DC removal on between resets, which makes its estimate depend on "
                    "the exact load frame; request a datapath reset after the write instead")
            dwell = PlannedDwell(number, entry, correction, dc_enable, m_load, load_us)
            if newest.n_end is None or newest.n_end > dwell.n_dwell:
                newest.end, newest.cut = dwell.n_dwell, True
            dwells.append(dwell)
            self.newest = dwell

        # a load that has not started by the reset is loaded again
        last = dwells[-1]
        last.kept_unstarted = self._started_us(clock, last) >= end_us
        self._apply_until(end_us)
        return dwells


def plan_epochs(scenario, registers, epochs, segment_cycles, judge):
    """Dwells of every datapath epoch.

    `judge(index, dwells, end)` returns the dwells still open when the
    epoch's reset began, older first, and is called for every epoch that a
    reset ends.
    """
    starts = segment_starts_us(scenario, segment_cycles)
    sequencer = Sequencer(scenario, registers)
    plans = []
    open_dwells = []
    for index, spec in enumerate(epochs):
        clock = Clock(starts[spec.segment], spec.c0)
        end = spec.end if spec.end is not None else segment_cycles[spec.segment]
        end_us = clock.start_us + end / 32.0
        after_dropout = index > 0 and spec.segment != epochs[index - 1].segment
        first = sequencer.restart(clock, spec.n_dwell, after_dropout, open_dwells, power_up=index == 0)
        dwells = sequencer.walk(clock, first, end_us)
        plans.append(EpochPlan(clock, end_us, dwells))
        open_dwells = judge(index, dwells, end) if spec.end is not None else []
    return plans, sequencer.spi


def adc_frames(scenario, registers, epochs, segment_cycles):
    """ADC SPI frames: the setup at power-up with the start-up training, and the setup after every dropout."""
    starts = segment_starts_us(scenario, segment_cycles)
    frames = [SpiFrame("adc", word, starts[0], "setup at power-up") for word in registers.adc_setup(0.0)]
    frames += [SpiFrame("adc", PATTERN_ON, starts[0], "start-up training"),
               SpiFrame("adc", PATTERN_OFF, starts[0], "start-up training")]
    for segment in range(1, len(starts)):
        frames += [SpiFrame("adc", word, starts[segment], f"setup after dropout {segment - 1}")
                   for word in registers.adc_setup(starts[segment])]
    return frames
