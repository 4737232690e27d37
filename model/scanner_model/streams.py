# Live subband and grid stream packets
import math
import struct

from . import consts
from .report import MAGIC, VERSION
from .sequencer import MARGIN_FRAMES

TYPE_LIVE = 0x03
TYPE_GRID = 0x04
LIVE_SAMPLES = 256
LIVE_BYTES = 16 + 4 * LIVE_SAMPLES
GRID_HEADER_BYTES = 24
GRID_PACKET_TIMINGS = 96
VISIT_TIMINGS = consts.BLOCK

STREAM_CONTROL, LIVE_RASTER, GRID_RASTER = 0x0020, 0x0021, 0x0022

# A stream packet leaves within this many frames (100 us) of its last sample.
LEAVE_FRAMES = 200

# The image keeps the channelizer history through a datapath reset, so the
# frames that still read it may differ after every reset but the first.
HISTORY_FRAMES = 32


def kind(payload):
    if len(payload) >= 4 and struct.unpack(">HB", payload[:3]) == (MAGIC, VERSION):
        return payload[3]
    return None


def streams_used(run_plan):
    return any(address == STREAM_CONTROL and data for _, address, data in run_plan.registers.writes)


def on_periods(run_plan, bit, epoch):
    """(first frame, end frame) of every stretch of an epoch in which a stream bit is set, as estimated."""
    clock = epoch.clock
    start_us = clock.start_us + clock.c0 / 32.0
    periods = []
    on_since = None
    if run_plan.registers.value(STREAM_CONTROL, start_us) >> bit & 1:
        on_since = 0.0
    for time, address, data in run_plan.registers.writes:
        if address != STREAM_CONTROL or time >= epoch.end_us:
            continue
        frame = max(0.0, clock.frame_at(time))
        if time < start_us:
            on_since = 0.0 if data >> bit & 1 else None
        elif data >> bit & 1 and on_since is None:
            on_since = frame
        elif not data >> bit & 1 and on_since is not None:
            periods.append((on_since, frame))
            on_since = None
    if on_since is not None:
        periods.append((on_since, clock.frame_at(epoch.end_us)))
    return periods


def raster_values(run_plan, address, epoch, low_frame, high_frame):
    """Values that a raster register holds at any time between two frames, with the margin."""
    clock = epoch.clock
    low_us = clock.frame_end_us(low_frame - MARGIN_FRAMES)
    high_us = clock.frame_end_us(high_frame + MARGIN_FRAMES)
    values = {run_plan.registers.value(address, low_us)}
    values |= {data for time, where, data in run_plan.registers.writes if where == address and low_us < time <= high_us}
    return values


# live subband

def live_payload(sequence, first, raster, after_reset, yi, yq):
    header = struct.pack(">HBBIIBBH", MAGIC, VERSION, TYPE_LIVE, sequence, first, raster, int(after_reset),
                         LIVE_SAMPLES)
    body = b"".join(struct.pack(">hh", int(i), int(q)) for i, q in zip(yi, yq))
    return header + body


def raster_changes(run_plan, epoch):
    """Frames at whose end LIVE_RASTER changes, as estimated."""
    clock = epoch.clock
    return [math.floor(clock.frame_at(time)) for time, address, _ in run_plan.registers.writes
            if address == LIVE_RASTER and clock.start_us + clock.c0 / 32.0 < time < epoch.end_us]


def live_expected(run_plan, results):
    """Live packets as the model places them: 256 frames from the frame after the stream was set or its raster
    changed, the packet being filled at a change dropped."""
    packets = []
    for epoch, result in zip(run_plan.epochs, results):
        if result.subbands is None:
            continue
        yi, yq = result.subbands
        flagged = True
        changes = raster_changes(run_plan, epoch)
        for on, off in on_periods(run_plan, 0, epoch):
            first = 0 if on <= 0 else math.floor(on) + 1
            while first + LIVE_SAMPLES <= min(off, len(yi)):
                cut = [change for change in changes if first <= change < first + LIVE_SAMPLES - 1]
                if cut:
                    first = cut[-1] + 1
                    continue
                raster = run_plan.registers.value(LIVE_RASTER, epoch.clock.frame_end_us(first))
                if raster < yi.shape[1]:
                    packets.append((result.index, first, raster, flagged,
                                    yi[first:first + LIVE_SAMPLES, raster], yq[first:first + LIVE_SAMPLES, raster]))
                    flagged = False
                first += LIVE_SAMPLES
    return packets


def check_live(tally, run_plan, results, payloads):
    packets = [p for p in payloads if kind(p) == TYPE_LIVE]
    epochs_on = [k for k, epoch in enumerate(run_plan.epochs) if on_periods(run_plan, 0, epoch)]
    if not epochs_on:
        tally.record(not packets, f"live subband: {len(packets)} packets, but the stream is never on")
        return
    epoch_index = -1
    previous = None
    seen = {}
    for index, payload in enumerate(packets):
        label = f"live packet {index}"
        if len(payload) != LIVE_BYTES:
            tally.record(False, f"{label}: {len(payload)} bytes, expected {LIVE_BYTES}")
            continue
        _, _, _, _, first, raster, flags, count = struct.unpack(">HBBIIBBH", payload[:16])
        if flags & 1:
            epoch_index += 1
            previous = None
        if epoch_index < 0 or epoch_index >= len(epochs_on) or count != LIVE_SAMPLES:
            tally.record(False, f"{label}: sample {first}, flags {flags:#x}, count {count} belongs to no epoch "
                                "in which the model has the stream on")
            continue
        k = epochs_on[epoch_index]
        epoch, result = run_plan.epochs[k], results[k]
        yi, yq = result.subbands
        if first + LIVE_SAMPLES > len(yi):
            tally.record(False, f"{label}: samples {first} on lie beyond the model's epoch {k}")
            continue
        allowed = raster_values(run_plan, LIVE_RASTER, epoch, first, first + LIVE_SAMPLES)
        if raster not in allowed:
            tally.record(False, f"{label}: raster {raster}, LIVE_RASTER holds {sorted(allowed)}")
            continue

        # packets of one raster follow each other, and a raster change drops at most the packet being filled
        if previous is not None:
            step = first - previous[0]
            if raster == previous[1] and step != LIVE_SAMPLES or not 0 < step < 2 * LIVE_SAMPLES + MARGIN_FRAMES:
                tally.record(False, f"{label}: starts at sample {first}, {step} samples after the packet before")
        previous = (first, raster)
        got = struct.unpack(f">{2 * LIVE_SAMPLES}h", payload[16:])
        kept_history = HISTORY_FRAMES - first if k > 0 else 0
        differ = [n for n in range(max(0, kept_history), LIVE_SAMPLES) if got[2 * n] != yi[first + n, raster]
                  or got[2 * n + 1] != yq[first + n, raster]]
        if differ:
            n = differ[0]
            tally.record(False, f"{label} (epoch {k} sample {first} raster {raster}): {len(differ)} samples "
                                f"differ, first sample {first + n}: ({got[2 * n]}, {got[2 * n + 1]}), model "
                                f"({yi[first + n, raster]}, {yq[first + n, raster]})")
        elif kept_history > 0:
            tally.record(True, f"{label} (epoch {k}): samples {HISTORY_FRAMES} on, the history before them kept "
                               "from the last epoch")
        else:
            tally.record(True, label)
        seen.setdefault(k, []).append(first)

    # the packets begin where the stream was set and run on to the end
    for k in epochs_on:
        epoch = run_plan.epochs[k]
        for on, off in on_periods(run_plan, 0, epoch):
            start = 0 if on <= 0 else math.floor(on) + 1
            firsts = [f for f in seen.get(k, []) if on - MARGIN_FRAMES <= f <= off]
            end = min(off, epoch.clock.frame_at(epoch.end_us)) - LEAVE_FRAMES
            if not firsts or abs(min(firsts) - start) > MARGIN_FRAMES:
                tally.record(False, f"live subband: epoch {k}: no packet starts within {MARGIN_FRAMES} frames "
                                    f"of frame {start}, where the stream was set")
            elif max(firsts) + 2 * LIVE_SAMPLES < end:
                tally.record(False, f"live subband: epoch {k}: the last packet starts at sample {max(firsts)}, "
                                    f"the stream runs to about {end:.0f}")
            else:
                tally.record(True, f"live subband: epoch {k}: {len(firsts)} packets from sample {min(firsts)}")


# grid stream

def grid_payloads(dwell, interval, raster, v, offset=0):
    """Packets of one interval's grid: visits of up to 384 timings, each in packets of 96 and a shorter last.

    Timing 0 of the final pass sits at position `offset` of its block, so the first visit holds the rest of
    that block."""
    out = []
    edges = [0] + list(range(VISIT_TIMINGS - offset if offset else VISIT_TIMINGS, consts.TIMINGS, VISIT_TIMINGS))
    for visit, visit_end in zip(edges, edges[1:] + [consts.TIMINGS]):
        for first in range(visit, visit_end, GRID_PACKET_TIMINGS):
            count = min(GRID_PACKET_TIMINGS, visit_end - first)
            header = struct.pack(">HBBIIIBBHHH", MAGIC, VERSION, TYPE_GRID, 0, dwell, interval, raster, 0, first,
                                 count, 0)
            body = b"".join(struct.pack(">3I", *(int(v[s, t]) for s in range(consts.SEQUENCES)))
                            for t in range(first, first + count))
            out.append(header + body)
    return out


def grid_intervals(run_plan, results):
    """(result, interval, required) of every interval that the grid stream must or may send."""
    out = []
    for epoch, result in zip(run_plan.epochs, results):
        periods = on_periods(run_plan, 1, epoch)
        for interval in result.intervals:
            last_burst = interval.first_sample + consts.TIMINGS * (interval.report.bursts - 1)
            for on, off in periods:
                if on + consts.BLOCK + MARGIN_FRAMES < interval.first_sample and last_burst + consts.BLOCK < off:
                    out.append((result, interval, interval.required))
                    break
                if on - MARGIN_FRAMES < last_burst and interval.first_sample - consts.BLOCK < off:
                    out.append((result, interval, False))
                    break
    return out


def check_grid(tally, run_plan, results, payloads):
    packets = [p for p in payloads if kind(p) == TYPE_GRID]
    wanted = grid_intervals(run_plan, results)
    if not wanted and not any(on_periods(run_plan, 1, e) for e in run_plan.epochs):
        tally.record(not packets, f"grid stream: {len(packets)} packets, but the stream is never on")
        return
    by_key = {(interval.dwell, interval.index): (result, interval, required) for result, interval, required in wanted}
    # an interval cut in its final pass, or whose report never leaves, sends the visits read before the cut
    cut = {(withdrawn.dwell, withdrawn.index): (result, withdrawn) for result in results
           for withdrawn in result.withdrawn + result.unreported}
    covered = {}
    for index, payload in enumerate(packets):
        label = f"grid packet {index}"
        if len(payload) < GRID_HEADER_BYTES:
            tally.record(False, f"{label}: {len(payload)} bytes")
            continue
        _, _, _, _, dwell, interval_index, raster, _, first, count, _ = struct.unpack(
            ">HBBIIIBBHHH", payload[:GRID_HEADER_BYTES])
        found = by_key.get((dwell, interval_index))
        if found is None and (dwell, interval_index) in cut:
            check_cut_grid(tally, run_plan, label, payload, *cut[(dwell, interval_index)])
            continue
        if found is None:
            tally.record(False, f"{label}: dwell {dwell} interval {interval_index} is not one the model streams")
            continue
        result, interval, _ = found
        epoch = run_plan.epochs[result.index]
        allowed = raster_values(run_plan, GRID_RASTER, epoch, interval.first_sample,
                                interval.first_sample + consts.TIMINGS * interval.report.bursts)
        if raster not in allowed or raster >= len(interval.grids):
            tally.record(False, f"{label}: raster {raster}, GRID_RASTER holds {sorted(allowed)}")
            continue
        if len(payload) != GRID_HEADER_BYTES + 12 * count or count == 0 or first + count > consts.TIMINGS:
            tally.record(False, f"{label}: {count} timings from {first} in {len(payload)} bytes")
            continue
        v = interval.grids[raster]
        words = struct.unpack(f">{3 * count}I", payload[GRID_HEADER_BYTES:])
        differ = [(t, s) for t in range(count) for s in range(consts.SEQUENCES) if words[3 * t + s] != v[s, first + t]]
        where = f"{label} (dwell {dwell} interval {interval_index} raster {raster} timings {first} to " \
                f"{first + count - 1})"
        if differ:
            t, s = differ[0]
            tally.record(False, f"{where}: {len(differ)} values differ, first sequence {s} timing {first + t}: "
                                f"{words[3 * t + s]}, model {int(v[s, first + t])}")
        else:
            tally.record(True, where)
        timings = covered.setdefault((dwell, interval_index), [])
        timings.extend(range(first, first + count))

    for (dwell, interval_index), (result, interval, required) in by_key.items():
        timings = covered.get((dwell, interval_index), [])
        if not timings and not required:
            continue
        whole = sorted(timings) == list(range(consts.TIMINGS))
        tally.record(whole, f"grid stream: dwell {dwell} interval {interval_index}: {len(set(timings))} of "
                            f"{consts.TIMINGS} timings, {len(timings) - len(set(timings))} sent twice")


def check_cut_grid(tally, run_plan, label, payload, result, withdrawn):
    """A grid packet of an interval that no report follows against the timings finalised before the cut."""
    _, _, _, _, dwell, interval_index, raster, _, first, count, _ = struct.unpack(">HBBIIIBBHHH",
                                                                                 payload[:GRID_HEADER_BYTES])
    epoch = run_plan.epochs[result.index]
    owner = next(d for d in result.dwells if d.number == withdrawn.dwell)
    start = owner.grid.interval_start(withdrawn.index)
    allowed = raster_values(run_plan, GRID_RASTER, epoch, start, start + consts.TIMINGS * owner.grid.bursts)
    where = f"{label} (dwell {dwell} interval {interval_index}, not reported)"
    if raster not in allowed or raster >= len(withdrawn.cells):
        tally.record(False, f"{where}: raster {raster}, GRID_RASTER holds {sorted(allowed)}")
        return
    v = withdrawn.cells[raster]
    if len(payload) != GRID_HEADER_BYTES + 12 * count or count == 0 or first + count > v.shape[1]:
        tally.record(False, f"{where}: {count} timings from {first}, but the cut left timings 0 to "
                            f"{v.shape[1] - 1} final")
        return
    words = struct.unpack(f">{3 * count}I", payload[GRID_HEADER_BYTES:])
    differ = [(t, s) for t in range(count) for s in range(consts.SEQUENCES) if words[3 * t + s] != v[s, first + t]]
    if differ:
        t, s = differ[0]
        tally.record(False, f"{where}: {len(differ)} values differ, first sequence {s} timing {first + t}: "
                            f"{words[3 * t + s]}, model {int(v[s, first + t])}")
    else:
        tally.record(True, where)


def expected_payloads(scenario, run_plan, results):
    """Stream packets that a correct image would send, for the expect command, sequence numbers counted in order."""
    out = []
    live = live_expected(run_plan, results)
    for sequence, (_, first, raster, flagged, yi, yq) in enumerate(live):
        out.append(live_payload(sequence, first, raster, flagged, yi, yq))
    grids = []
    for result, interval, _ in grid_intervals(run_plan, results):
        epoch = run_plan.epochs[result.index]
        raster = run_plan.registers.value(GRID_RASTER, epoch.clock.frame_end_us(interval.first_sample))
        final_pass = interval.first_sample + consts.TIMINGS * (interval.report.bursts - 1)
        grids += grid_payloads(interval.dwell, interval.index, raster, interval.grids[raster],
                               final_pass % VISIT_TIMINGS)
    for sequence, payload in enumerate(grids):
        out.append(payload[:4] + struct.pack(">I", sequence) + payload[8:])
    return out


def check_streams(tally, run_plan, results, payloads):
    check_live(tally, run_plan, results, payloads)
    check_grid(tally, run_plan, results, payloads)
