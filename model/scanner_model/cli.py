# Command-line interface
import argparse
import pathlib
import struct
import sys
import time
import tomllib

import numpy as np

from . import consts, host as hosts, scenario as scenarios, snapshot, streams
from .sequencer import SequenceError
from .streams import streams_used
from .capture import capture, segments_capture
from .report import DEVICE_PORT, REPORT_PORT, HEADER_BYTES, Report, is_report, is_status
from .run import EpochSpec, plan_run, run_capture, simulate, simulate_epochs

MAX_FAILURE_LINES = 20
STAMP_BYTES = slice(24, 32)
HEADER_FIELDS = [(0, "magic"), (2, "version"), (3, "type"), (4, "report sequence"), (8, "dwell"),
                 (12, "interval"), (16, "first sample"), (20, "c0"), (24, "stamp seconds"),
                 (28, "stamp word"), (32, "rasters"), (34, "bursts"), (35, "flags")]


class InputError(Exception):
    pass


def say(message):
    print(f"model: {message}", flush=True)


def describe_offset(offset):
    if offset < HEADER_BYTES:
        name = [field for start, field in HEADER_FIELDS if start <= offset][-1]
        return f"byte {offset} ({name})"
    raster, within = divmod(offset - HEADER_BYTES, 44)
    word = within // 4
    part = f"noise sum {word}" if word < 3 else f"peak {word - 3}"
    return f"byte {offset} (raster {raster} {part})"


# output writers

def grid_lines(result):
    for interval in result.intervals:
        for raster, v in enumerate(interval.grids):
            for sequence in range(consts.SEQUENCES):
                for timing in range(consts.TIMINGS):
                    yield f"{interval.index} {raster} {sequence} {timing} {int(v[sequence, timing])}\n"


def udp_lines(result):
    for interval in result.intervals:
        yield f"{REPORT_PORT} {DEVICE_PORT} {interval.report.to_bytes().hex()}\n"


def load_scenario(args):
    scenario = scenarios.load(args.scenario)
    if args.setup_us:
        scenarios.add_setup_frames(scenario, args.setup_us)
    return scenario


def command_stimulus(args):
    scenario = load_scenario(args)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    say(f"{scenario.name}: {scenario.adc_cycles} ADC cycles, {len(scenario.cells)} cells, c0 {args.c0}")

    epochs = read_epochs(pathlib.Path(args.epochs)) if args.epochs else None
    if epochs:
        lengths = scenario.segment_lengths()
        i14, q14 = run_capture(scenario, epochs, plan_run(scenario, epochs, lengths))
        say(f"{len(epochs)} datapath epochs, segment starts (c0, n_dwell) {segment_starts(scenario, epochs)}")
    elif scenario.dropouts:
        i14, q14 = segments_capture(scenario, [(args.c0, 768)] * len(scenario.segment_lengths()))
    elif scenario.sequence:
        # The runner's first call only needs bench.toml, and its c0 of 0 may not give a plan.
        epochs = [EpochSpec(0, args.c0)]
        try:
            i14, q14 = run_capture(scenario, epochs, plan_run(scenario, epochs, scenario.segment_lengths()))
        except SequenceError as error:
            say(f"no dwell plan for c0 {args.c0} ({error}), so adc.bin leaves out the cells of later dwells")
            i14, q14 = capture(scenario, args.c0)
    else:
        i14, q14 = capture(scenario, args.c0)
    np.stack([i14, q14], axis=1).astype("<i2").tofile(out / "adc.bin")
    say(f"wrote {out / 'adc.bin'}")

    # clock stops, counted in ADC cycles delivered since power-up
    delivered = 0
    lines = []
    for dropout in scenario.dropouts:
        delivered += dropout.cycle
        lines.append(f"{delivered} {float(dropout.duration_us)!r}{' commit' if dropout.on_commit else ''}\n")
    (out / "clock.txt").write_text("".join(lines))
    say(f"wrote {out / 'clock.txt'} ({len(lines)} clock stops)")
    host_plan = hosts.plan(scenario)
    (out / "host.txt").write_text(hosts.host_frames_text(host_plan))
    say(f"wrote {out / 'host.txt'} ({len(host_plan.frames)} host frames, {len(host_plan.expected)} answers expected)")
    edges = scenario.pps_edges(args.c0)
    (out / "pps.txt").write_text("".join(f"{cycle}\n" for cycle in edges))
    say(f"wrote {out / 'pps.txt'} ({len(edges)} edges)")
    (out / "bench.toml").write_text(scenarios.bench_text(scenario))
    say(f"wrote {out / 'bench.toml'}")
    return 0


def answer_frame(want):
    """The frame that carries one expected answer, with IPv4 identification 0."""
    from .report import ethernet_frame, ipv4_packet
    if want.kind == "arp":
        return ethernet_frame(want.destination_mac, want.source_mac, 0x0806, want.data)
    if want.kind == "icmp":
        return ethernet_frame(want.destination_mac, want.source_mac, 0x0800,
                              ipv4_packet(want.source_ip, want.destination_ip, 1, want.data, 0))
    udp = struct.pack(">HHHH", want.source_port, want.destination_port, 8 + len(want.data), 0) + want.data
    return ethernet_frame(want.destination_mac, want.source_mac, 0x0800,
                          ipv4_packet(want.source_ip, want.destination_ip, 17, udp, 0))


def command_expect_epochs(scenario, args, out):
    """Expected output of a run with dropouts, resets or host traffic, every optional item sent."""
    epochs = read_epochs(pathlib.Path(args.epochs)) if args.epochs else [EpochSpec(0, args.c0)]
    lengths = scenario.segment_lengths()
    if args.cycles:
        lengths[-1] = args.cycles - sum(lengths[:-1])
    run_plan = plan_run(scenario, epochs, lengths)
    results = simulate_epochs(scenario, epochs, lengths, progress=say, run_plan=run_plan,
                              subbands=streams_used(run_plan))
    with open(out / "grid.txt", "w") as handle:
        for result in results:
            for interval in result.intervals:
                tail = f" {result.index} {interval.dwell}" if len(result.dwells) > 1 else \
                    f" {result.index}" if result.index else ""
                for raster, v in enumerate(interval.grids):
                    for sequence in range(consts.SEQUENCES):
                        for timing in range(consts.TIMINGS):
                            handle.write(f"{interval.index} {raster} {sequence} {timing} "
                                         f"{int(v[sequence, timing])}{tail}\n")
    reports = [interval.report for result in results for interval in result.intervals]
    status = [item.packet for result in results for item in result.status]
    host_plan = hosts.plan(scenario)
    with open(out / "udp.txt", "w") as handle:
        for index, report in enumerate(reports):
            report.sequence = index
            handle.write(f"{REPORT_PORT} {DEVICE_PORT} {report.to_bytes().hex()}\n")
        for index, packet in enumerate(status):
            packet.sequence = index
            handle.write(f"{REPORT_PORT} {DEVICE_PORT} {packet.to_bytes().hex()}\n")
        for want in host_plan.expected:
            if want.kind == "udp":
                handle.write(f"{want.destination_port} {want.source_port} {want.data.hex()}\n")
        for payload in streams.expected_payloads(scenario, run_plan, results):
            handle.write(f"{REPORT_PORT} {DEVICE_PORT} {payload.hex()}\n")
        for payload in snapshot.expected_payloads(scenario, run_plan.host, *run_capture(scenario, epochs, run_plan)):
            handle.write(f"{REPORT_PORT} {DEVICE_PORT} {payload.hex()}\n")
    with open(out / "spi.txt", "w") as handle:
        for frame in run_plan.spi:
            digits = 6 if frame.bus == "adc" else 8
            handle.write(f"{round(frame.time_us * 1e6)} {frame.bus} {frame.word:0{digits}x}\n")
    with open(out / "frames.txt", "w") as handle:
        for want in host_plan.expected:
            handle.write(f"0 {answer_frame(want).hex()}\n")
    lines = [f"c0 = {epochs[0].c0}", f"adc_cycles_run = {sum(lengths)}", f"segment_cycles = {lengths}"]
    for epoch in epochs:
        lines += ["", "[[epoch]]", f"segment = {epoch.segment}", f"c0 = {epoch.c0}"]
        lines += [f"end = {epoch.end}"] if epoch.end is not None else []
    (out / "run.toml").write_text("\n".join(lines) + "\n")
    say(f"wrote {len(reports)} reports, {len(status)} status packets and {len(host_plan.expected)} answers to {out}")
    return 0


def command_expect(args):
    scenario = load_scenario(args)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if scenario.dropouts or scenario.host or args.epochs:
        return command_expect_epochs(scenario, args, out)
    if scenario.expected_c0 is not None and abs(args.c0 - scenario.expected_c0) > scenario.c0_tolerance:
        raise InputError(f"c0 {args.c0} differs from the {scenario.expected_c0} that the scenario assumes")
    result = simulate(scenario, args.c0, args.cycles, timebase_built=True, progress=say)
    with open(out / "grid.txt", "w") as handle:
        handle.writelines(grid_lines(result))
    with open(out / "udp.txt", "w") as handle:
        handle.writelines(udp_lines(result))
    say(f"wrote {len(result.intervals)} intervals to {out / 'grid.txt'} and {out / 'udp.txt'}")
    return 0


# testbench output readers

def read_epochs(path):
    """Datapath epochs of a run record or of the runner's epoch file."""
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}") from error
    epochs = []
    for index, entry in enumerate(data.get("epoch", [])):
        try:
            spec = EpochSpec(segment=entry["segment"], c0=entry["c0"], n_dwell=entry.get("n_dwell", 768),
                             end=entry.get("end"))
        except (KeyError, TypeError) as error:
            raise InputError(f"{path}: epoch {index} lacks {error}") from error
        values = [spec.segment, spec.c0, spec.n_dwell] + ([spec.end] if spec.end is not None else [])
        if not all(isinstance(v, int) and v >= 0 for v in values):
            raise InputError(f"{path}: epoch {index} holds a value that is not a non-negative integer")
        epochs.append(spec)
    return epochs


def segment_starts(scenario, epochs):
    """(c0, n_dwell) of the first epoch of every clock segment."""
    starts = []
    for segment in range(len(scenario.segment_lengths())):
        first = next((e for e in epochs if e.segment == segment), None)
        starts.append((first.c0, first.n_dwell) if first else (0, 768))
    return starts


def read_frames(path):
    frames = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(str(error)) from error
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 2:
                raise ValueError("expected two fields")
            frames.append((int(fields[0]), bytes.fromhex(fields[1])))
        except ValueError as error:
            raise InputError(f"{path}:{number}: cannot parse {line[:60]!r} ({error})") from error
    return frames

def read_run(path):
    try:
        data = tomllib.loads(path.read_text())
        c0, cycles = data["c0"], data["adc_cycles_run"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{path}: {error}") from error
    if not all(isinstance(v, int) and v >= 0 for v in (c0, cycles)):
        raise InputError(f"{path}: c0 and adc_cycles_run must be non-negative integers")
    return c0, cycles


def read_spi(path):
    """(time in ps, bus, word) of every SPI frame that the harness logged."""
    frames = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(str(error)) from error
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 3 or fields[1] not in ("adc", "tuner"):
                raise ValueError("expected the time, adc or tuner, and the frame")
            frames.append((int(fields[0]), fields[1], int(fields[2], 16)))
        except ValueError as error:
            raise InputError(f"{path}:{number}: cannot parse {line!r} ({error})") from error
    return frames


def check_spi(tally, scenario, run_plan, frames, segment_cycles):
    """ADC and tuner words in order. A tuner word that the model sends near the end of the run may be missing."""
    from .sequencer import segment_starts_us
    run_end_us = segment_starts_us(scenario, segment_cycles)[-1] + segment_cycles[-1] / 32.0
    for bus in ("adc", "tuner"):
        want = [frame for frame in run_plan.spi if frame.bus == bus]
        got = [word for _, where, word in frames if where == bus]
        say(f"{len(got)} {bus} SPI frames logged, model {len(want)}")
        for index, word in enumerate(got):
            if index >= len(want):
                tally.record(False, f"{bus} SPI frame {index}: {word:#x}, the model sends no more")
                continue
            tally.record(word == want[index].word, f"{bus} SPI frame {index} ({want[index].label}): {word:#x}, "
                                                   f"model {want[index].word:#x}")
        for frame in want[len(got):]:
            if frame.time_us < run_end_us - 50.0:
                tally.record(False, f"{bus} SPI frame ({frame.label}, {frame.word:#x}): not sent")


def read_udp(path):
    datagrams = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(str(error)) from error
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) == 2:
                fields.append("")
            destination, source, payload = int(fields[0]), int(fields[1]), bytes.fromhex(fields[2])
            if len(fields) != 3:
                raise ValueError("expected three fields")
        except (ValueError, IndexError) as error:
            raise InputError(f"{path}:{number}: cannot parse {line!r} ({error})") from error
        datagrams.append((destination, source, payload))
    return datagrams


def read_grid(path, num_rasters):
    """Final grids by (epoch, dwell, interval, raster), each a list of the grids read in order.

    The dwell is None when the lines do not give it. A cell read again under
    the same key starts the next grid, which belongs to a later dwell."""
    cells = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(str(error)) from error
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        try:
            fields = [int(x) for x in line.split()]
            if len(fields) not in (5, 6, 7):
                raise ValueError("expected five to seven fields")
            interval, raster, sequence, timing, value = fields[:5]
            epoch = fields[5] if len(fields) >= 6 else 0
            dwell = fields[6] if len(fields) == 7 else None
        except ValueError as error:
            raise InputError(f"{path}:{number}: cannot parse {line!r}") from error
        if not (interval >= 0 and 0 <= raster < num_rasters and 0 <= sequence < consts.SEQUENCES
                and 0 <= timing < consts.TIMINGS and 0 <= value <= consts.GRID_MAX):
            raise InputError(f"{path}:{number}: field out of range in {line!r}")
        grids = cells.setdefault((epoch, dwell, interval, raster), [{}])
        if (sequence, timing) in grids[-1]:
            if dwell is not None:
                raise InputError(f"{path}:{number}: cell read twice in {line!r}")
            grids.append({})
        grids[-1][(sequence, timing)] = value
    return cells


def grid_seen(cells, result, interval, raster):
    """The grid read for one interval of a dwell, withdrawn or not, or None."""
    named = cells.get((result.index, interval.dwell, interval.index, raster))
    if named:
        return named[0]
    earlier = sum(1 for other in result.intervals + result.withdrawn
                  if other.index == interval.index and other.dwell != interval.dwell
                  and result.dwells and [d.number for d in result.dwells].index(other.dwell)
                  < [d.number for d in result.dwells].index(interval.dwell))
    grids = cells.get((result.index, None, interval.index, raster), [])
    return grids[earlier] if earlier < len(grids) else None


# comparison

class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, ok, message):
        if ok:
            self.passed += 1
            return
        self.failed += 1
        if self.failed <= MAX_FAILURE_LINES:
            print(f"FAIL {message}", flush=True)
        elif self.failed == MAX_FAILURE_LINES + 1:
            print("FAIL ... further failures not listed", flush=True)


def compare_grid(tally, interval, raster, expected, seen, where=""):
    label = f"{where}interval {interval.index} raster {raster} grid"
    if seen is None:
        tally.record(False, f"{label}: no cells read")
        return
    missing = consts.SEQUENCES * consts.TIMINGS - len(seen)
    wrong = [(s, t, value, int(expected[s, t])) for (s, t), value in sorted(seen.items())
             if value != expected[s, t]]
    if missing or wrong:
        detail = f"{missing} cells missing" if missing else ""
        if wrong:
            s, t, value, want = wrong[0]
            detail += f"{', ' if detail else ''}{len(wrong)} cells differ, first sequence {s} timing {t}: " \
                      f"{value}, model {want}"
        tally.record(False, f"{label}: {detail}")
    else:
        tally.record(True, label)


def compare_cut_grid(tally, withdrawn, raster, seen, where=""):
    """The timings that a cut interval finalised before the cut, and no others."""
    label = f"{where}withdrawn interval {withdrawn.index} raster {raster} grid"
    expected = withdrawn.cells[raster]
    count = expected.shape[1]
    want = {(s, t) for s in range(consts.SEQUENCES) for t in range(count)}
    if set(seen) != want:
        tally.record(False, f"{label}: {len(seen)} cells read, timings 0 to {count - 1} of "
                            f"{consts.SEQUENCES} sequences expected")
        return
    wrong = [(s, t, value, int(expected[s, t])) for (s, t), value in sorted(seen.items())
             if value != expected[s, t]]
    if wrong:
        s, t, value, want_value = wrong[0]
        tally.record(False, f"{label}: {len(wrong)} cells differ, first sequence {s} timing {t}: {value}, "
                            f"model {want_value}")
    else:
        tally.record(True, label)


def compare_report(tally, index, expected, payload, where=None):
    label = f"report {index} ({where or f'interval {expected.interval}'})"
    want = expected.to_bytes()
    if len(payload) != len(want):
        tally.record(False, f"{label}: {len(payload)} bytes, model {len(want)}")
        return
    differ = [k for k in range(len(want)) if want[k] != payload[k]]
    if differ:
        k = differ[0]
        tally.record(False, f"{label}: {len(differ)} bytes differ, first {describe_offset(k)}: "
                            f"0x{payload[k]:02x}, model 0x{want[k]:02x}")
    else:
        tally.record(True, label)


def match_stream(tally, what, expected, received, key, compare):
    """Compare received items in order with the expected ones, which may skip optional entries.

    `expected` holds (item, required, label). An optional item is skipped
    when the received one does not carry its key.
    """
    position = 0
    for index, got in enumerate(received):
        probe = position
        while probe < len(expected) and not expected[probe][1] and not key(expected[probe][0], got, index):
            probe += 1
        if probe >= len(expected):
            tally.record(False, f"{what} {index}: the model predicts no {what} here")
            continue
        compare(tally, index, expected[probe], got)
        position = probe + 1
    for item, required, label in expected[position:]:
        if required:
            tally.record(False, f"{label}: not sent")


def match_keyed(tally, what, expected, received, key, compare, counted=0):
    """Compare received items with the expected ones that carry their keys, in any order.

    Up to `counted` required items may be missing, because the image counted them as lost."""
    used = {}
    for index, got in enumerate(received):
        found = next((n for n, item in enumerate(expected) if n not in used and key(item[0], got, index)), None)
        if found is None:
            tally.record(False, f"{what} {index}: the model predicts no {what} like it")
            continue
        used[found] = index
        compare(tally, index, expected[found], got)
    for n, (item, required, label) in enumerate(expected):
        if n not in used and required and counted > 0:
            counted -= 1
            say(f"{label}: not sent, counted in STATUS_DROPPED")
        elif n not in used and required:
            tally.record(False, f"{label}: not sent")
    return used


def report_key(report, payload, index):
    return payload[8:16] == report.to_bytes()[8:16]


def check_reports(tally, results, reports):
    expected = []
    for result in results:
        for interval in result.intervals:
            where = f"interval {interval.index}" if result.index == 0 else \
                f"epoch {result.index} interval {interval.index}"
            expected.append((interval.report, interval.required, f"report {len(expected)} ({where})"))

    def compare(tally, index, entry, payload):
        report, required, label = entry
        report.sequence = index
        # a report in flight at a reset may carry the cut-short flag
        if not required and len(payload) > 35 and payload[35] in (0, 1):
            report.flags = payload[35]
        compare_report(tally, index, report, payload, label.split(" (", 1)[1].rstrip(")"))

    match_stream(tally, "report", expected, reports, report_key, compare)


def check_status(tally, results, packets, skip_stamp, counted=0):
    """Status packets against the model. The harness has found `counted` packets missing and counted in
    STATUS_DROPPED, so that many may be missing here, and the sequence numbers are then its to judge."""
    expected = [(status, status.required, status.label) for result in results for status in result.status]

    def key(status, payload, index):
        return payload[8:13] == status.packet.to_bytes()[8:13]

    def compare(tally, index, entry, payload):
        status, _, label = entry
        status.packet.sequence = index
        want = bytearray(status.packet.to_bytes())
        got = bytearray(payload)
        if counted and len(got) == len(want):
            want[4:8] = got[4:8]
        if len(got) == len(want):
            # accept any intervals-completed value that the reset's timing allows
            seen = int.from_bytes(got[28:32], "big")
            if seen in status.intervals:
                want[28:32] = got[28:32]
            if skip_stamp:
                want[36:44] = got[36:44]
        name = f"status {index} ({label})"
        if len(got) != len(want):
            tally.record(False, f"{name}: {len(got)} bytes, model {len(want)}")
            return
        differ = [k for k in range(len(want)) if want[k] != got[k]]
        fields = {4: "sequence", 8: "dwell", 12: "event", 13: "entry", 16: "raster plan", 20: "n_dwell", 24: "c0",
                  28: "intervals completed", 32: "replacement", 36: "stamp"}
        if differ:
            k = differ[0]
            field = [name for start, name in sorted(fields.items()) if start <= k][-1] if k >= 4 else "magic"
            tally.record(False, f"{name}: {len(differ)} bytes differ, first byte {k} ({field}): 0x{got[k]:02x}, "
                                f"model 0x{want[k]:02x}")
        else:
            tally.record(True, name)

    # Packets of different dwells may leave in either order, but a dwell starts before it ends.
    used = match_keyed(tally, "status", expected, packets, key, compare, counted)
    started = {expected[n][0].packet.dwell: index for n, index in used.items()
               if expected[n][0].packet.event == 1}
    for n, index in used.items():
        packet = expected[n][0].packet
        if packet.event != 1 and started.get(packet.dwell, -1) > index:
            tally.record(False, f"status {index} ({expected[n][2]}): sent before the dwell's start")


def split_frames(frames):
    """ARP replies, ICMP echo replies and UDP answers among the frames that the image sent."""
    arp, icmp, answers = [], [], []
    for time_ps, frame in frames:
        ethertype = int.from_bytes(frame[12:14], "big")
        if ethertype == 0x0806 and len(frame) >= 42 and frame[20:22] == b"\0\2":
            arp.append(frame)
        elif ethertype == 0x0800 and len(frame) >= 34:
            ip = frame[14:]
            total = int.from_bytes(ip[2:4], "big")
            if ip[9] == 1 and ip[20] == 0:
                icmp.append(frame[:14 + total])
            elif ip[9] == 17 and total >= 32 and ip[28:30] == b"\x53\x53" and ip[31] in (hosts.TYPE_OPEN_ANSWER,
                                                                                        hosts.TYPE_ANSWER):
                answers.append(frame[:14 + total])
    return arp, icmp, answers


def check_host(tally, host_plan, frames):
    arp, icmp, answers = split_frames(frames)
    say(f"{len(arp)} ARP replies, {len(icmp)} echo replies and {len(answers)} register answers on the wire")

    def differ(name, pairs):
        for field, got, want in pairs:
            if got != want:
                tally.record(False, f"{name}: {field} {got.hex() if isinstance(got, bytes) else got}, model "
                                    f"{want.hex() if isinstance(want, bytes) else want}")
                return
        tally.record(True, name)

    def compare_arp(tally, index, entry, frame):
        want = entry[0]
        differ(f"ARP reply {index} ({want.label})", [
            ("destination MAC", frame[0:6], want.destination_mac), ("source MAC", frame[6:12], want.source_mac),
            ("ARP message", frame[14:42], want.data)])

    def compare_icmp(tally, index, entry, frame):
        want = entry[0]
        differ(f"echo reply {index} ({want.label})", [
            ("destination MAC", frame[0:6], want.destination_mac), ("source MAC", frame[6:12], want.source_mac),
            ("source IP", frame[26:30], want.source_ip), ("destination IP", frame[30:34], want.destination_ip),
            ("ICMP message", frame[34:], want.data)])

    def compare_answer(tally, index, entry, frame):
        want = entry[0]
        payload = frame[42:]
        data = bytearray(want.data)
        for k in want.unchecked:
            if k < min(len(data), len(payload)):
                data[k] = payload[k]
        data = bytes(data)
        pairs = [("destination MAC", frame[0:6], want.destination_mac), ("source MAC", frame[6:12], want.source_mac),
                 ("source IP", frame[26:30], want.source_ip), ("destination IP", frame[30:34], want.destination_ip),
                 ("source port", int.from_bytes(frame[34:36], "big"), want.source_port),
                 ("destination port", int.from_bytes(frame[36:38], "big"), want.destination_port)]
        if payload != data:
            k = next((k for k in range(min(len(payload), len(data))) if payload[k] != data[k]),
                     min(len(payload), len(data)))
            pairs.append((f"payload byte {k} of {len(payload)}", payload[k:k + 1], data[k:k + 1]))
        differ(f"answer {index} ({want.label})", pairs)

    def icmp_key(want, frame, index):
        return frame[38:42] == want.data[4:8]

    for what, kind, received, compare, key in (
            ("ARP reply", "arp", arp, compare_arp, lambda want, frame, index: True),
            ("echo reply", "icmp", icmp, compare_icmp, icmp_key),
            ("answer", "udp", answers, compare_answer, lambda want, frame, index: True)):
        expected = [(want, want.required, f"{what} ({want.label})") for want in host_plan.expected if want.kind == kind]
        match_stream(tally, what, expected, received, key, compare)


def run_epochs(sim, record, args):
    """Epochs of the run with n_dwell from the runner's epoch file, if given."""
    epochs = read_epochs(sim / "run.toml")
    if not epochs:
        epochs = [EpochSpec(segment=0, c0=record["c0"])]
    if args.epochs:
        aligned = read_epochs(pathlib.Path(args.epochs))
        if [(e.segment, e.c0) for e in aligned] != [(e.segment, e.c0) for e in epochs]:
            raise InputError(f"the run's epochs {[(e.segment, e.c0) for e in epochs]} differ from the probe's "
                             f"{[(e.segment, e.c0) for e in aligned]}")
        for epoch, probe in zip(epochs, aligned):
            epoch.n_dwell = probe.n_dwell
    return epochs


def command_check(args):
    started = time.time()
    scenario = load_scenario(args)
    sim = pathlib.Path(args.sim)
    c0, cycles = read_run(sim / "run.toml")
    record = tomllib.loads((sim / "run.toml").read_text())
    segment_cycles = record.get("segment_cycles", [cycles])
    datagrams = read_udp(sim / "udp.txt")
    cells = read_grid(sim / "grid.txt", scenario.num_rasters)
    busy = bool(scenario.dropouts or scenario.host)
    frames = read_frames(sim / "frames.txt") if busy else []
    say(f"{scenario.name}: c0 {c0}, {cycles} cycles run, {len(datagrams)} datagrams, "
        f"{sum(len(g) for grids in cells.values() for g in grids)} grid cells read")

    epochs = run_epochs(sim, record, args)
    host_plan = hosts.plan(scenario)
    tally = Tally()
    if scenario.expected_c0 is not None:
        tally.record(abs(c0 - scenario.expected_c0) <= scenario.c0_tolerance,
                     f"c0: the image gives {c0}, the scenario assumes {scenario.expected_c0} "
                     f"within {scenario.c0_tolerance} cycles")

    # one epoch per reset: power-up, each dropout, each datapath reset request and a loss of lock in PLL A
    if busy:
        unlocks = int("pll_a_unlock_us" in scenario.bench)
        want = 1 + len(scenario.dropouts) + len(host_plan.resets_us) + unlocks
        tally.record(len(epochs) == want, f"datapath epochs: {len(epochs)} seen, model {want} (power-up, "
                                          f"{len(scenario.dropouts)} dropouts, {len(host_plan.resets_us)} reset "
                                          f"requests, {unlocks} losses of lock)")
        epochs = epochs[:want]
    run_plan = plan_run(scenario, epochs, segment_cycles)
    results = simulate_epochs(scenario, epochs, segment_cycles, progress=say, run_plan=run_plan,
                              subbands=streams_used(run_plan))

    # final grids
    for (epoch, dwell, index, raster), grids in sorted(cells.items(), key=lambda item: str(item[0])):
        result = next((r for r in results if r.index == epoch), None)
        have = [i for i in result.intervals + result.withdrawn
                if i.index == index and dwell in (None, i.dwell)] if result else []
        if len(grids) > len(have):
            tally.record(False, f"epoch {epoch} interval {index} raster {raster} grid: read {len(grids)} times, "
                                f"the model has {len(have)} such intervals")
    for result in results:
        for interval in result.intervals:
            for raster in range(scenario.num_rasters):
                seen = grid_seen(cells, result, interval, raster)
                where = "" if result.index == 0 else f"epoch {result.index} "
                if len(result.dwells) > 1:
                    where += f"dwell {interval.dwell} "
                if seen is None and not interval.required:
                    say(f"{where}interval {interval.index} raster {raster}: ended within 1 ms of the end, not read")
                    continue
                compare_grid(tally, interval, raster, interval.grids[raster], seen, where)
        for withdrawn in result.withdrawn:
            where = ("" if result.index == 0 else f"epoch {result.index} ") + f"dwell {withdrawn.dwell} "
            for raster in range(scenario.num_rasters):
                seen = grid_seen(cells, result, withdrawn, raster)
                if seen is None and not withdrawn.required:
                    say(f"{where}withdrawn interval {withdrawn.index} raster {raster}: cut near the end, not read")
                    continue
                if seen is None:
                    tally.record(False, f"{where}withdrawn interval {withdrawn.index} raster {raster} grid: "
                                        "no cells read")
                    continue
                compare_cut_grid(tally, withdrawn, raster, seen, where)

    # reports and dwell status in order
    reports = [payload for destination, source, payload in datagrams if is_report(payload)]
    status = [payload for destination, source, payload in datagrams if is_status(payload)]
    say(f"{len(reports)} report datagrams, {len(status)} dwell status, "
        f"{len(datagrams) - len(reports) - len(status)} other datagrams")
    check_reports(tally, results, reports)
    if busy or status:
        counted = record.get("status_counted", 0)
        if not isinstance(counted, int) or counted < 0:
            raise InputError(f"{sim / 'run.toml'}: status_counted is not a non-negative integer")
        check_status(tally, results, status, skip_stamp=bool(scenario.pps or scenario.pps_samples),
                     counted=counted)
    if scenario.host:
        check_host(tally, host_plan, frames)
    payloads = [payload for destination, source, payload in datagrams]
    if streams_used(run_plan) or any(streams.kind(p) in (streams.TYPE_LIVE, streams.TYPE_GRID) for p in payloads):
        streams.check_streams(tally, run_plan, results, payloads)
    if scenario.check_spi:
        check_spi(tally, scenario, run_plan, read_spi(sim / "spi.txt"), segment_cycles)
    if run_plan.host.readbacks or any(streams.kind(p) == snapshot.TYPE_SNAPSHOT for p in payloads):
        i14, q14 = run_capture(scenario, epochs, run_plan)
        snapshot.check_snapshot(tally, scenario, run_plan.host, i14, q14, payloads)

    if tally.passed + tally.failed == 0:
        tally.record(False, "nothing to check: the run completed no interval")
    say(f"checked in {time.time() - started:.1f} s")
    print(f"{tally.passed} passed, {tally.failed} failed", flush=True)
    return 1 if tally.failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m scanner_model")
    commands = parser.add_subparsers(dest="command", required=True)

    stimulus = commands.add_parser("stimulus", help="write adc.bin, pps.txt and bench.toml")
    stimulus.add_argument("scenario")
    stimulus.add_argument("--c0", type=int, required=True)
    stimulus.add_argument("--out", required=True)
    stimulus.add_argument("--epochs", help="epoch file of the probe (c0 and n_dwell of every datapath epoch)")

    check = commands.add_parser("check", help="compare a testbench run with the model")
    check.add_argument("scenario")
    check.add_argument("--sim", required=True)
    check.add_argument("--epochs", help="epoch file of the probe, for n_dwell")

    expect = commands.add_parser("expect", help="write the expected grid.txt and udp.txt")
    expect.add_argument("scenario")
    expect.add_argument("--c0", type=int, required=True)
    expect.add_argument("--out", required=True)
    expect.add_argument("--cycles", type=int, help="ADC cycles run (default: the scenario's)")
    expect.add_argument("--epochs", help="epoch file (c0, n_dwell and end of every datapath epoch)")

    for command in (stimulus, check, expect):
        command.add_argument("--setup-us", type=float, default=0.0,
                             help="time of the bench's own requests (snapshot arm and streams), 0 for none")
    args = parser.parse_args(argv)
    handler = {"stimulus": command_stimulus, "check": command_check, "expect": command_expect}[args.command]
    try:
        return handler(args)
    except (InputError, scenarios.ScenarioError, ValueError, OSError) as error:
        print(f"model: error: {error}", flush=True)
        if args.command == "check":
            print("0 passed, 1 failed", flush=True)
        return 1
