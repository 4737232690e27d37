#!/usr/bin/env python3
"""Power-up runs of the image with every flop that has no initial value started at random."""

import argparse
import concurrent.futures
import re
import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
from scanner_model.report import DEVICE_IP, DEVICE_MAC, ethernet_frame, ipv4_packet, udp_segment  # noqa: E402

MAGIC, VERSION = 0x5353, 1
TYPE_LIVE, TYPE_GRID = 0x03, 0x04
TYPE_OPEN, TYPE_OPEN_ANSWER, TYPE_REQUEST, TYPE_ANSWER = 0x10, 0x11, 0x12, 0x13
HOST_MAC = bytes([0x02, 0x48, 0x4f, 0x53, 0x54, 0x01])
HOST_IP = bytes([192, 168, 50, 1])
HOST_PORT, DEVICE_PORT = 6000, 5000
NONCE = 0x50550001
SESSION = 1

SNAP_CONTROL, SNAP_TRIGGER_SOURCE, SNAP_POST_COUNT = 0x0060, 0x0061, 0x0062
SNAP_STATUS, SNAP_STOP_ADDRESS, STREAM_CONTROL = 0x0063, 0x0064, 0x0020
ARM, REGISTER_TRIGGER, STOP = 1, 2, 4
STOPPED_BY_TRIGGER, STOPPED_BY_STOP = 0x08, 0x40
RING_WORDS = 1 << 21

# The ADC clock starts at 20 us. clk_sram leaves its power-up reset with the
# datapath at about 1.3 ms, so the host waits until 2.5 ms.
ADC_START_US = 20.0
OPEN_US = 2500.0
END_US = 3000.0
PLL_LOCK_US = 60.0
BENCH = [f"+pll_lock_us={PLL_LOCK_US:g}", "+adc_ppm=0", "+adc_drift_period_us=0", "+ref_ppm=0", "+phy_ppm=0"]

# seed and the post count of its register trigger
SEEDS = [(1, 1), (2, 400), (3, 37), (4, 256), (5, 2), (6, 399), (7, 120), (8, 64), (9, 3), (10, 200), (11, 11),
         (12, 300)]

# Every domain has seen its power-up reset by the time PLL A locks, 60 us
# after the ADC clock starts. The c0, sample and deskew checks need a full
# run and look at taps that the random start fills before the resets.
RESETS_IN_US = ADC_START_US + PLL_LOCK_US
END_CHECKS = ("c0", "ADC samples", "deskew codes")
HARNESS_FAIL = re.compile(r"^\[tb\] FAIL ([^:]+): (\d+ times, first at ([0-9.]+) us: .*)$")
VIOLATION = re.compile(r"^\w+: VIOLATION .* at (\d+)$")
ASSERTION = re.compile(r"^\[(\d+)\] (%Error: .*)$")
WRITE_PAUSE = re.compile(r"^\[tb\]\s+([0-9.]+) us  SRAM writes pause after address 0x([0-9a-f]+), (\d+) words")
SUMMARY = re.compile(r"^harness: (\d+) passed, (\d+) failed")


def request(sequence, operations):
    payload = struct.pack(">HBBIHHI", MAGIC, VERSION, TYPE_REQUEST, SESSION, sequence, len(operations), NONCE)
    for address, data in operations:
        write = data is not None
        payload += struct.pack(">BBHI", int(write), 0, address, data if write else 0)
    return payload


def host_requests(post_count, plant):
    """(time in us, label, payload, operations) of the host's requests."""
    opened = struct.pack(">HBBIIB", MAGIC, VERSION, TYPE_OPEN, NONCE, 0, 0)
    steps = [
        (2600.0, "arm", [(SNAP_TRIGGER_SOURCE, 1), (SNAP_POST_COUNT, post_count), (SNAP_CONTROL, ARM)]),
        (2700.0, "register trigger", [(SNAP_CONTROL, REGISTER_TRIGGER)]),
        (2760.0, "read after the trigger", [(SNAP_STATUS, None), (SNAP_STOP_ADDRESS, None)]),
        (2800.0, "arm again", [(SNAP_CONTROL, ARM)]),
        (2900.0, "stop", [(SNAP_CONTROL, STOP)]),
        (2960.0, "read after the stop", [(SNAP_STATUS, None), (SNAP_STOP_ADDRESS, None)]),
    ]
    # the planted stream is started by the host, which the check must not know of
    if plant == "stream":
        steps[0] = (steps[0][0], steps[0][1], steps[0][2] + [(STREAM_CONTROL, 1)])
    requests = [(OPEN_US, "open", opened, [])]
    for sequence, (time_us, label, operations) in enumerate(steps, start=1):
        requests.append((time_us, label, request(sequence, operations), operations))
    return requests


def host_file(path, requests):
    lines = []
    for identification, (time_us, _, payload, _) in enumerate(requests):
        segment = udp_segment(HOST_IP, DEVICE_IP, HOST_PORT, DEVICE_PORT, payload)
        frame = ethernet_frame(DEVICE_MAC, HOST_MAC, 0x0800, ipv4_packet(HOST_IP, DEVICE_IP, 17, segment,
                                                                         identification))
        lines.append(f"{round(time_us * 1e6)} {frame.hex()}\n")
    path.write_text("".join(lines))


def datagrams(path):
    """(time in us, destination port, payload) of every UDP datagram that the image sent."""
    found = []
    for line in path.read_text().splitlines():
        stamp, text = line.split()
        frame = bytes.fromhex(text)
        if len(frame) < 46 or frame[12:14] != b"\x08\x00" or frame[23] != 17:
            continue
        length = struct.unpack(">H", frame[38:40])[0]
        found.append((int(stamp) / 1e6, struct.unpack(">H", frame[36:38])[0], frame[42:34 + length]))
    return found


def judge(folder, requests, stdout, plant):
    """Faults and notes of one run, each a line of text."""
    faults = []
    lines = stdout.splitlines()

    # no stream packet, because no stream was ever started
    sent = datagrams(folder / "frames.txt")
    for time_us, _, payload in sent:
        if len(payload) >= 12 and payload[:3] == bytes([0x53, 0x53, VERSION]) and payload[3] in (TYPE_LIVE, TYPE_GRID):
            kind = "live" if payload[3] == TYPE_LIVE else "grid"
            faults.append(f"{kind} packet at {time_us:.1f} us with STREAM_CONTROL 0: sequence "
                          f"{struct.unpack('>I', payload[4:8])[0]}, words 0x{payload[8:12].hex()} 0x{payload[12:16].hex()}")

    # answers of the host's requests
    answers = {}
    for time_us, port, payload in sent:
        if port != HOST_PORT or len(payload) < 13 or payload[:3] != bytes([0x53, 0x53, VERSION]):
            continue
        if payload[3] == TYPE_OPEN_ANSWER:
            answers[0] = payload
        elif payload[3] == TYPE_ANSWER and len(payload) >= 16:
            answers[struct.unpack(">H", payload[8:10])[0]] = payload
    opened = answers.get(0)
    if opened is None or struct.unpack(">IIB", opened[4:13]) != (NONCE, SESSION, 0):
        faults.append("no open answer with session 1")
    values = {}
    for sequence, (time_us, label, _, operations) in enumerate(requests[1:], start=1):
        answer = answers.get(sequence)
        if answer is None or answer[12] != 0 or struct.unpack(">H", answer[10:12])[0] != len(operations):
            faults.append(f"request {sequence} ({label}) was not executed")
            continue
        for index, (address, _) in enumerate(operations):
            _, status, echoed, value = struct.unpack(">BBHI", answer[16 + 8 * index:24 + 8 * index])
            if status != 0 or echoed != address:
                faults.append(f"request {sequence} ({label}): register 0x{address:04x} answered status {status}")
            values[(sequence, address)] = value

    # SNAP_STOP_ADDRESS against the last word written at the pins before each read
    pauses = [(float(m.group(1)), int(m.group(2), 16)) for m in map(WRITE_PAUSE.match, lines) if m]
    for sequence, (time_us, label, _, operations) in enumerate(requests[1:], start=1):
        if (sequence, SNAP_STOP_ADDRESS) not in values:
            continue
        status = values.get((sequence, SNAP_STATUS))
        wanted_status = STOPPED_BY_TRIGGER if "trigger" in label else STOPPED_BY_STOP
        if status != wanted_status:
            faults.append(f"{label}: SNAP_STATUS 0x{status:02x}, expected 0x{wanted_status:02x}")
        before = [address for pause_us, address in pauses if pause_us < time_us]
        if not before:
            faults.append(f"{label}: no SRAM word was written before the read at {time_us:.0f} us")
            continue
        wanted = (before[-1] + 1 + (plant == "stop_address")) % RING_WORDS
        stop = values[(sequence, SNAP_STOP_ADDRESS)]
        if stop != wanted:
            faults.append(f"{label}: SNAP_STOP_ADDRESS 0x{stop:06x}, the last write at the pins was at "
                          f"0x{before[-1]:06x}")

    # The harness's checks, the models' violations and the RTL's assertions.
    # Those first seen while the resets are still coming in are notes,
    # because the device starts such flops at their reset values.
    notes = []
    summary = [m for m in map(SUMMARY.match, lines) if m]
    if not summary:
        faults.append("the harness printed no summary")
    for line in lines:
        failed = HARNESS_FAIL.match(line)
        violation = VIOLATION.match(line)
        assertion = ASSERTION.match(line)
        if failed and failed.group(1) in END_CHECKS:
            notes.append(f"harness check {failed.group(1)}: {failed.group(2)}")
        elif failed:
            (faults if float(failed.group(3)) >= RESETS_IN_US else notes).append(
                f"harness check {failed.group(1)}: {failed.group(2)}")
        elif violation:
            (faults if int(violation.group(1)) / 1e6 >= RESETS_IN_US else notes).append(line)
        elif assertion:
            (faults if int(assertion.group(1)) / 1e6 >= RESETS_IN_US else notes).append(assertion.group(2))
    return faults, notes


def run(binary, build, name, seed, post_count, plant=None):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    requests = host_requests(post_count, plant)
    host_file(folder / "host.txt", requests)
    command = [binary, "+mode=probe", f"+out={folder}", f"+probe_until_us={END_US}", f"+adc_start_us={ADC_START_US}",
               f"+host={folder / 'host.txt'}", "+progress_us=1000", "+timeout_s=300"] + BENCH + \
        ["+verilator+rand+reset+" + ("0" if seed == 0 else "2"), f"+verilator+seed+{max(seed, 1)}",
         "+verilator+error+limit+1000"]
    print(f"tb-power-up: {name}: seed {seed}, post count {post_count}{', plant ' + plant if plant else ''}",
          flush=True)
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=400)
        stdout = done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        return name, ["the run passed its time limit of 400 s"], []
    (folder / "sim.log").write_text(stdout)
    if done.returncode < 0:
        return name, [f"the harness died on signal {-done.returncode}"], []
    if not (folder / "frames.txt").is_file():
        return name, ["the harness wrote no frames.txt"], []
    return (name, *judge(folder, requests, stdout, plant))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True, help="testbench built with RANDOM_INIT=1")
    parser.add_argument("--build", required=True, help="folder for the runs")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    args = parser.parse_args()
    build = Path(args.build)
    if not Path(args.binary).is_file():
        print(f"tb-power-up: {args.binary} is missing")
        print("tb-power-up: 0 passed, 1 failed")
        return 1

    # Every seed must pass. Seed 0 starts every flop at 0, as the device
    # does, and must pass too. The planted runs must fail on their check.
    cases = [(f"seed{seed}", seed, post_count, None) for seed, post_count in SEEDS]
    cases += [("zero", 0, 100, None), ("plant_stream", 0, 100, "stream"), ("plant_stop_address", 0, 100, "stop_address")]
    planted_marks = {"stream": "live packet at", "stop_address": "SNAP_STOP_ADDRESS 0x"}

    # print each verdict as soon as the runs before it are done
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = pool.map(lambda case: run(args.binary, build, *case), cases)
        for (name, _, _, plant), (_, faults, notes) in zip(cases, results):
            for note in notes:
                print(f"tb-power-up: {name}| note: {note}")
            for fault in faults:
                print(f"tb-power-up: {name}| {fault}")
            if plant:
                ok = any(planted_marks[plant] in fault for fault in faults)
                verdict = "the planted fault was caught" if ok else "the planted fault passed, so the check is blind"
            else:
                ok = not faults
                verdict = "" if ok else f"{len(faults)} faults"
            passed, failed = passed + ok, failed + (not ok)
            print(f"tb-power-up: {'PASS' if ok else 'FAIL'} {name}{': ' + verdict if verdict else ''}", flush=True)
    print(f"tb-power-up: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
