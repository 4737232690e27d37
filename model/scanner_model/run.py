# Model run of one scenario
from dataclasses import dataclass, field

import numpy as np

from . import consts, dsp, grid, host as hosts, sequencer
from .capture import capture, default_dwell
from .report import Report, Stamp
from .timebase import Timebase, bench_settings

# A report must leave within 1 ms of its interval's last sample, so an
# interval that ended this long before the end of the run must be complete.
REPORT_DEADLINE_CYCLES = 32_000


@dataclass
class Interval:
    index: int
    first_sample: int
    last_cycle: int
    required: bool
    grids: list = field(default_factory=list)
    report: Report = None
    dwell: int = None


@dataclass
class Result:
    c0: int
    cycles: int
    dwell: grid.Dwell
    intervals: list


def energies(scenario, i14, q14, frames=None, progress=None, loads=()):
    """Best-bin energies [frames, rasters, 3] of the datapath samples i14, q14.

    The scenario's correction is in force from sample 0. Each later dwell load
    (m_load, matrix, DC enable) brings its own from frame m_load on."""
    if frames is not None:
        i14, q14 = i14[:frames * consts.DECIMATION], q14[:frames * consts.DECIMATION]
    i16, q16 = dsp.dc_iq_correct(i14, q14, scenario.correction, scenario.dc_enable, dsp.load_changes(loads))
    yi, yq = dsp.channelize(i16, q16, scenario.num_rasters)
    out = np.zeros((len(yi), scenario.num_rasters, consts.SEQUENCES), dtype=np.int64)
    for r in range(scenario.num_rasters):
        si, sq = dsp.segment_sums(dsp.requantize(yi[:, r], scenario.requant_shift),
                                  dsp.requantize(yq[:, r], scenario.requant_shift))
        out[:, r] = dsp.combine(si, sq, scenario.energy_shift)
        if progress and (r % 5 == 4 or r == scenario.num_rasters - 1):
            progress(f"rasters up to {r} correlated")
    return out


def simulate(scenario, c0, cycles=None, timebase_built=False, progress=None):
    """Final grids and reports of every interval that ends within ADC cycles 0 .. cycles-1."""
    if cycles is None or cycles > scenario.adc_cycles:
        cycles = scenario.adc_cycles
    if not 0 <= c0 < cycles:
        raise ValueError(f"c0 = {c0} is outside the run of {cycles} cycles")
    dwell = default_dwell(scenario)
    frames = (cycles - c0) // consts.DECIMATION
    count = dwell.completed_intervals(frames)
    if progress:
        progress(f"c0 {c0}, {frames} frames, n_dwell {dwell.n_dwell}, {count} intervals complete")

    # signal path up to the last complete interval
    i14, q14 = capture(scenario, c0)
    used = dwell.interval_start(count) if count else 0
    energy = energies(scenario, i14[c0:cycles], q14[c0:cycles], used, progress) if count else None

    # stamps of the intervals' first samples
    firsts = [dwell.interval_start(j) for j in range(count)]
    if timebase_built:
        edges = [cycle - c0 for cycle in scenario.pps_edges(c0)]
        timebase = Timebase(edges, scenario.start_seconds, **bench_settings(scenario.bench))
        stamps = timebase.stamps([consts.DECIMATION * n for n in firsts])
    else:
        stamps = [Stamp() for _ in firsts]

    # grids and reports
    per_raster = [grid.final_grids(energy[:, r], dwell) for r in range(scenario.num_rasters)] if count else []
    intervals = []
    for j in range(count):
        last_cycle = c0 + consts.DECIMATION * (dwell.interval_start(j + 1) - 1) + consts.DECIMATION - 1
        grids = [per_raster[r][j] for r in range(scenario.num_rasters)]
        records = [grid.raster_record(v, scenario.threshold) for v in grids]
        report = Report(sequence=j, dwell=scenario.dwell_number, interval=j, first_sample=firsts[j], c0=c0,
                        stamp=stamps[j], bursts=scenario.bursts, rasters=records)
        required = last_cycle + REPORT_DEADLINE_CYCLES < cycles
        intervals.append(Interval(j, firsts[j], last_cycle, required, grids, report))
    return Result(c0, cycles, dwell, intervals)


# Runs with dropouts and datapath resets

# A report cannot be committed until the round of visits after the block that
# holds its interval's last sample has reached the last raster (133 us with
# 20 rasters). A datapath reset within this many ADC cycles of that block's
# end therefore always loses the report.
NEVER_COMMITTED_CYCLES = 100 * 32

# A status packet goes out within microseconds of its event, but allow 100 us
# before a reset makes it required.
STATUS_MARGIN_CYCLES = 100 * 32


@dataclass
class EpochSpec:
    """One datapath epoch: from the release of a datapath reset to the next one."""
    segment: int
    c0: int
    n_dwell: int = 768
    end: int = None          # ADC cycle of its clock segment where the next reset came, None at the run's end


@dataclass
class ExpectedStatus:
    packet: object
    required: bool = True
    intervals: tuple = ()      # other accepted values of the intervals-completed field
    label: str = ""


@dataclass
class EpochResult:
    index: int
    spec: EpochSpec
    dwell_number: int
    dwell: grid.Dwell
    intervals: list
    status: list
    dwells: list = field(default_factory=list)
    subbands: tuple = None       # channelizer output (yi, yq) over the epoch, when asked for
    withdrawn: list = field(default_factory=list)
    unreported: list = field(default_factory=list)  # with the subbands, final passes that no report follows


@dataclass
class Withdrawn:
    """An interval that a load cut inside its final pass. It is never reported, but its
    timings finalised before the cut are read like those of any other final grid."""
    index: int
    dwell: int
    required: bool
    cells: list                  # per raster, [3, count] for timings 0 to count - 1


@dataclass
class RunPlan:
    """What the host frames set up: the register timeline, the dwells of every epoch and the SPI frames."""
    host: object
    registers: object
    epochs: list
    spi: list


def interval_state(c0, dwell, j, end, reset):
    """'required', 'optional' or 'never' for the report of interval j of an epoch that ends at `end`."""
    last_sample = dwell.interval_start(j + 1) - 1
    last_cycle = c0 + consts.DECIMATION * (last_sample + 1) - 1
    if last_cycle >= end:
        return "never"
    if last_cycle + REPORT_DEADLINE_CYCLES < end:
        return "required"
    block_end = (last_sample // consts.BLOCK + 1) * consts.BLOCK
    if reset and end < c0 + consts.DECIMATION * block_end + NEVER_COMMITTED_CYCLES:
        return "never"
    return "optional"


def dwell_energies(scenario, i14, q14, dwells, frames, progress=None):
    """Channelizer output and best-bin energies [frames, rasters, 3] of an epoch whose dwells load as planned.

    The first dwell's correction is in force from sample 0, and each later
    dwell brings its own from its frame m_load. The requantizer takes a
    dwell's shift at its n_q and the combiner its energy shift at its n_dwell."""
    i14, q14 = i14[:consts.DECIMATION * frames], q14[:consts.DECIMATION * frames]
    first = dwells[0]
    changes = dsp.load_changes([(d.m_load, d.correction, d.dc_enable) for d in dwells[1:]])
    i16, q16 = dsp.dc_iq_correct(i14, q14, first.correction, first.dc_enable, changes)
    yi, yq = dsp.channelize(i16, q16, scenario.num_rasters)
    requant = np.full(len(yi), first.entry.requant_shift, dtype=np.int64)
    energy_shift = np.full(len(yi), first.entry.energy_shift, dtype=np.int64)
    for dwell in dwells[1:]:
        requant[dwell.n_q:] = dwell.entry.requant_shift
        energy_shift[dwell.n_dwell:] = dwell.entry.energy_shift
    out = np.zeros((len(yi), scenario.num_rasters, consts.SEQUENCES), dtype=np.int64)
    for r in range(scenario.num_rasters):
        si, sq = dsp.segment_sums(dsp.requantize(yi[:, r], requant), dsp.requantize(yq[:, r], requant))
        out[:, r] = dsp.combine(si, sq, energy_shift)
        if progress and (r % 5 == 4 or r == scenario.num_rasters - 1):
            progress(f"rasters up to {r} correlated")
    return (yi, yq), out


def dwell_states(c0, dwell, end, reset):
    """Outcome of every interval of a planned dwell whose epoch ends at ADC cycle `end`."""
    length = dwell.grid.interval_length
    if dwell.stop is not None and c0 + consts.DECIMATION * dwell.stop <= end:
        limit = (dwell.stop - dwell.n_dwell) // length
    else:
        limit = dwell.entry.intervals or None
    states = []
    while limit is None or len(states) < limit:
        state = interval_state(c0, dwell.grid, len(states), end, reset)
        if state == "never":
            break
        states.append(state)
    return states


def dwell_closed(c0, dwell, states, end, reset, index):
    """True when the dwell ended and its last report was committed before `end`."""
    if c0 + consts.DECIMATION * dwell.n_dwell >= end:
        return None
    ended = dwell.stop is not None and c0 + consts.DECIMATION * dwell.stop <= end
    if not ended:
        return False
    finished = len(states) == (dwell.stop - dwell.n_dwell) // dwell.grid.interval_length
    if not finished:
        return False
    if states and states[-1] == "optional" and reset:
        raise ValueError(f"epoch {index}: the reset comes while dwell {dwell.number}'s last report may or may "
                         "not be committed, so the dwell may or may not be open; move it")
    return not states or states[-1] == "required"


def plan_run(scenario, epochs, segment_cycles):
    """The register timeline and the dwells of every datapath epoch."""
    if len(segment_cycles) != len(scenario.segment_lengths()):
        raise ValueError(f"the run has {len(segment_cycles)} clock segments, the scenario "
                         f"{len(scenario.segment_lengths())}")
    for index, spec in enumerate(epochs):
        if spec.n_dwell < 768 or spec.n_dwell % consts.BLOCK:
            raise ValueError(f"epoch {index}: n_dwell {spec.n_dwell} is not a block boundary from 768 on")
    host_plan = hosts.plan(scenario)
    registers = sequencer.Registers(hosts.register_map(scenario), host_plan.writes)

    def judge(index, dwells, end):
        c0 = epochs[index].c0
        open_dwells = []
        for dwell in dwells:
            states = dwell_states(c0, dwell, end, True)
            if dwell_closed(c0, dwell, states, end, True, index) is False:
                open_dwells.append(dwell)
        return open_dwells

    plans, tuner = sequencer.plan_epochs(scenario, registers, epochs, segment_cycles, judge)
    spi = sequencer.adc_frames(scenario, registers, epochs, segment_cycles) + tuner
    return RunPlan(host_plan, registers, plans, spi)


def dwell_places(epochs, run_plan):
    """(segment, c0, n_dwell, bursts) of every planned dwell, for the cells that name a dwell."""
    places = {}
    for spec, epoch in zip(epochs, run_plan.epochs):
        for dwell in epoch.dwells:
            bursts = None if dwell.stop is None else (dwell.stop - dwell.n_dwell) // consts.TIMINGS
            places[dwell.number] = (spec.segment, spec.c0, dwell.n_dwell, bursts)
    return places


def run_capture(scenario, epochs, run_plan):
    """ADC samples of the whole run, every cell placed for its dwell."""
    from .capture import segments_capture
    starts = []
    for segment in range(len(scenario.segment_lengths())):
        first = next((e for e in epochs if e.segment == segment), None)
        starts.append((first.c0, first.n_dwell) if first else (0, 768))
    return segments_capture(scenario, starts, dwell_places(epochs, run_plan))


def seconds_writes(run_plan, clock):
    """(datapath sample, value) of every SECONDS write, in the numbering of the epoch's clock."""
    return [(round(clock.cycle_at(time)) - clock.c0, data) for time, address, data in run_plan.registers.writes
            if address == 0x0030]


def simulate_epochs(scenario, epochs, segment_cycles, progress=None, run_plan=None, subbands=False):
    """Grids, reports and dwell status packets of every datapath epoch of a run."""
    from .report import EVENT_ENDED, EVENT_INVALID, EVENT_STARTED, StatusPacket

    if run_plan is None:
        run_plan = plan_run(scenario, epochs, segment_cycles)
    i14, q14 = run_capture(scenario, epochs, run_plan)
    bases = [sum(segment_cycles[:s]) for s in range(len(segment_cycles))]
    pps = scenario.pps_edges(epochs[0].c0) if epochs else []

    results = []
    for index, (spec, epoch) in enumerate(zip(epochs, run_plan.epochs)):
        reset = spec.end is not None
        end = spec.end if reset else segment_cycles[spec.segment]
        dwells = epoch.dwells
        newest = dwells[-1]
        resume = newest.number + int(spec.c0 + consts.DECIMATION * newest.n_dwell < end)

        # intervals whose report may leave
        outcomes = [dwell_states(spec.c0, dwell, end, reset) for dwell in dwells]
        count = sum(len(states) for states in outcomes)
        if progress:
            described = ", ".join(f"dwell {d.number} (entry {d.entry.index}) at n_dwell {d.n_dwell} with "
                                  f"{len(states)} intervals" for d, states in zip(dwells, outcomes))
            progress(f"epoch {index}: clock segment {spec.segment}, c0 {spec.c0}, {described}")
        used = max([d.grid.interval_start(len(states)) for d, states in zip(dwells, outcomes) if states],
                   default=0)
        cut = [d for d in dwells if d.cut and spec.c0 + consts.DECIMATION * d.stop <= end]
        used = max([used] + [d.stop for d in cut])
        frames = used
        if subbands:
            frames = max(frames, (end - spec.c0) // consts.DECIMATION)
        first = bases[spec.segment] + spec.c0
        subband, energy = (None, None)
        if frames > 0:
            subband, energy = dwell_energies(scenario, i14[first:first + consts.DECIMATION * frames],
                                             q14[first:first + consts.DECIMATION * frames], dwells, frames,
                                             progress)

        # 1PPS stamps are modelled for a run of one epoch only
        starts = sorted((d.grid.interval_start(j), k, j) for k, (d, states) in enumerate(zip(dwells, outcomes))
                        for j in range(len(states)))
        stamps = {}
        if pps and starts:
            if len(epochs) > 1:
                raise ValueError("1PPS edges together with datapath resets are not modelled")
            timebase = Timebase([cycle - spec.c0 for cycle in pps], scenario.start_seconds,
                                writes=seconds_writes(run_plan, epoch.clock), **bench_settings(scenario.bench))
            values = timebase.stamps([consts.DECIMATION * n for n, _, _ in starts])
            stamps = {(k, j): stamp for (_, k, j), stamp in zip(starts, values)}

        intervals, status, withdrawn, unreported = [], [], [], []
        for k, (dwell, states) in enumerate(zip(dwells, outcomes)):
            settings = dwell.entry
            if dwell in cut:
                cells = [grid.cut_final_cells(energy[:, r], dwell.grid, dwell.stop)
                         for r in range(scenario.num_rasters)]
                if cells[0] is not None:
                    withdrawn.append(Withdrawn((dwell.stop - dwell.n_dwell) // dwell.grid.interval_length,
                                               dwell.number,
                                               spec.c0 + consts.DECIMATION * dwell.stop + REPORT_DEADLINE_CYCLES
                                               < end, cells))
            per_raster = [grid.final_grids(energy[:, r], dwell.grid, dwell.grid.interval_start(len(states)))
                          for r in range(scenario.num_rasters)] if states else []
            listed = any(w.dwell == dwell.number and w.index == len(states) for w in withdrawn)
            if subbands and energy is not None and not listed:
                cells = unreported_cells(energy, dwell, len(states), scenario.num_rasters)
                if cells is not None:
                    unreported.append(Withdrawn(len(states), dwell.number, False, cells))
            for j, state in enumerate(states):
                first_sample = dwell.grid.interval_start(j)
                last_cycle = spec.c0 + consts.DECIMATION * dwell.grid.interval_start(j + 1) - 1
                grids = [per_raster[r][j] for r in range(scenario.num_rasters)]
                records = [grid.raster_record(v, settings.threshold) for v in grids]
                report = Report(sequence=0, dwell=dwell.number, interval=j, first_sample=first_sample, c0=spec.c0,
                                stamp=stamps.get((k, j), Stamp()), bursts=settings.bursts, rasters=records)
                intervals.append(Interval(j, first_sample, last_cycle, state == "required", grids, report,
                                          dwell.number))

            # dwell status: started, then ended or marked invalid
            started_cycle = spec.c0 + consts.DECIMATION * dwell.n_dwell
            if started_cycle >= end:
                continue
            fields = dict(entry=settings.index, plan=settings.plan)
            status.append(ExpectedStatus(
                StatusPacket(0, dwell.number, EVENT_STARTED, dwell.n_dwell, spec.c0, **fields),
                required=started_cycle + STATUS_MARGIN_CYCLES < end, label=f"dwell {dwell.number} started"))
            closed = dwell_closed(spec.c0, dwell, states, end, reset, index)
            ended_cycle = spec.c0 + consts.DECIMATION * dwell.stop if dwell.stop is not None else None
            if closed or (not reset and ended_cycle is not None and ended_cycle < end
                          and len(states) == (dwell.stop - dwell.n_dwell) // dwell.grid.interval_length):
                required = bool(closed) and ended_cycle + STATUS_MARGIN_CYCLES < end
                status.append(ExpectedStatus(
                    StatusPacket(0, dwell.number, EVENT_ENDED, dwell.n_dwell, spec.c0, intervals=len(states),
                                 **fields),
                    required=required, label=f"dwell {dwell.number} ended"))
            elif reset:
                committed = states.count("required")
                status.append(ExpectedStatus(
                    StatusPacket(0, dwell.number, EVENT_INVALID, dwell.n_dwell, spec.c0, intervals=committed,
                                 replacement=resume, stamp=Stamp(reference=True), **fields),
                    intervals=tuple(range(committed, len(states) + 1)), label=f"dwell {dwell.number} invalid"))
        results.append(EpochResult(index, spec, dwells[0].number, dwells[0].grid, intervals, status, dwells,
                                   subband if subbands else None, withdrawn, unreported))
    return results


def unreported_cells(energy, dwell, j, num_rasters):
    """Per raster, cells [3, count] of the final pass of interval j that the epoch's samples finish, or None.

    The grid stream reads a final pass as it runs, so a reset or a load
    after it has begun leaves a grid that no report follows."""
    if dwell.entry.intervals and j >= dwell.entry.intervals:
        return None
    bursts = dwell.grid.bursts
    start = dwell.grid.interval_start(j)
    final = start + consts.TIMINGS * (bursts - 1)
    limit = len(energy) if dwell.stop is None else min(len(energy), dwell.stop)
    count = min(limit - final, consts.TIMINGS)
    if count <= 0:
        return None
    cells = []
    for r in range(num_rasters):
        totals = sum(energy[start + consts.TIMINGS * u:start + consts.TIMINGS * u + count, r]
                     for u in range(bursts))
        cells.append(np.minimum(totals, consts.GRID_MAX).T.copy())
    return cells
