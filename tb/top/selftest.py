#!/usr/bin/env python3
"""Show that every check of the harness fails on a bad input."""

import argparse
import concurrent.futures
import re
import subprocess
import sys
from pathlib import Path

BENCH = ["+pll_lock_us=60", "+adc_ppm=20", "+adc_drift_period_us=3000", "+ref_ppm=-30", "+phy_ppm=50"]
SUMMARY = re.compile(r"^harness: (\d+) passed, (\d+) failed(?:, \d+ skipped)?$")
# a 100 us dropout after 60,000 cycles, just after c0, and a short run after it
STOP_CYCLES = 60_000
RUN_CYCLES = 130_000
PROBE_US = 4500.0
# c0 comes about 1,670 us after power-up, once deskew training has ended
AFTER_C0_US = 2100.0
SETUP_US = 1800.0
# Armed after interval 0 ends near cycle 129,800, a 100 us stop lands on the
# commit of its report near cycle 138,000, and the restart ends by 6,200 us.
COMMIT_ARM_CYCLES = 120_000
COMMIT_PROBE_US = 6500.0


def run(binary, folder, arguments, name):
    folder.mkdir(parents=True, exist_ok=True)
    command = [binary, f"+out={folder}"] + BENCH + arguments
    print(f"selftest: {name}: {' '.join(command[1:])}", flush=True)
    done = subprocess.run(command, capture_output=True, text=True, timeout=900)
    (folder / "harness.log").write_text(done.stdout + done.stderr)
    failures = [line for line in done.stdout.splitlines() if line.startswith("[tb] FAIL")]
    for line in failures:
        print(f"selftest: {name}| {line}", flush=True)
    summary = [SUMMARY.match(line) for line in done.stdout.splitlines()]
    summary = [match for match in summary if match]
    if not summary:
        return None, failures
    return int(summary[-1].group(2)), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="harness runs at once")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    results = []

    def expect(name, failed, failures, wanted):
        ok = failed is not None and (failed == 0) == (wanted is None) and \
            (wanted is None or any(wanted in line for line in failures))
        print(f"selftest: {'PASS' if ok else 'FAIL'} {name}", flush=True)
        results.append(ok)

    # event files
    clock = build / "clock.txt"
    clock.write_text(f"{STOP_CYCLES} 100.0\n")
    no_host = build / "host_none.txt"
    no_host.write_text("")
    late_host = build / "host_late.txt"
    frame = bytes.fromhex("ffffffffffff02484f535401080600010800060400010248") + bytes(40)
    late_host.write_text(f"{10 ** 12} {frame.hex()}\n")
    zeros = build / "adc.bin"
    zeros.write_bytes(bytes(4 * RUN_CYCLES))
    pps = build / "pps.txt"
    pps.write_text("")
    events = [f"+clock={clock}"]
    after_c0 = ["+mode=probe", f"+probe_until_us={AFTER_C0_US}", f"+host={no_host}"]
    commit_clock = build / "clock_commit.txt"
    commit_clock.write_text(f"{COMMIT_ARM_CYCLES} 100.0 commit\n")
    on_commit = ["+mode=probe", f"+probe_until_us={COMMIT_PROBE_US}", f"+host={no_host}", f"+clock={commit_clock}"]

    # a dropout that restarts within the limit
    failed, failures = run(args.binary, build / "good", ["+mode=probe", f"+probe_until_us={PROBE_US}",
                                                         f"+host={no_host}"] + events, "dropout within the limit")
    expect("dropout within the limit", failed, failures, None)
    record = (build / "good" / "run.toml").read_text() if (build / "good" / "run.toml").is_file() else ""
    c0 = ",".join(re.findall(r"^c0 = (\d+)$", record, re.M)[1:])
    full = ["+mode=full", f"+adc={zeros}", f"+pps={pps}", f"+adc_cycles={RUN_CYCLES}"] + events

    # Each case is a name, the harness arguments and the failure line it
    # must print, or None for a run that must pass.
    cases = [
        ("restart limit of 300 us", ["+mode=probe", f"+probe_until_us={PROBE_US}", "+restart_limit_us=300",
                                     f"+host={no_host}"] + events, "FAIL restart limit"),
        ("wrong c0 list", full + [f"+host={no_host}", "+c0=1,2"], "FAIL c0"),
        ("host frame after the end", full + [f"+host={late_host}", f"+c0={c0 or 1}"], "FAIL host frames"),
        ("SRAM clock enable raised", after_c0 + ["+plant=sram_cke", "+plant_us=1700"], "FAIL run"),
        ("tuner frame cut short", after_c0 + ["+plant=tuner_frame", "+plant_us=0"], "FAIL run"),
        ("sample hidden from the tap", after_c0 + ["+plant=sample_skip", "+plant_us=1800"], "FAIL ADC samples"),
        ("eye centres moved by two codes", after_c0 + ["+plant=eye_centre"], "FAIL deskew codes"),
        ("bench requests", ["+mode=probe", "+probe_until_us=3000", f"+host={no_host}",
                            f"+setup_us={SETUP_US}"], None),
        ("request in an unopened session", ["+mode=probe", "+probe_until_us=3000", f"+host={no_host}",
                                            f"+setup_us={SETUP_US}", "+plant=setup_session"],
         "FAIL bench requests"),
        ("two SRAM words expected per sample", ["+mode=probe", "+probe_until_us=3000", f"+host={no_host}",
                                                f"+setup_us={SETUP_US}", "+plant=sram_rate"], "FAIL SRAM writes"),
        ("stop on a report commit", on_commit, None),
        ("stop one ADC cycle after the commit", on_commit + ["+plant=commit_late"],
         "FAIL clock stop on a report commit"),
        ("counted report kept from the host", on_commit + ["+plant=report_unsent"], "FAIL reports counted"),
    ]

    def one(case):
        name, arguments, wanted = case
        folder = build / re.sub(r"\W+", "_", name)
        failed, failures = run(args.binary, folder, arguments, name)
        return name, failed, failures, wanted

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, failed, failures, wanted in pool.map(one, cases):
            expect(name, failed, failures, wanted)

    # an unparsed clock file
    bad_clock = build / "clock_bad.txt"
    bad_clock.write_text("20000 soon\n")
    failed, failures = run(args.binary, build / "bad_clock", ["+mode=probe", f"+clock={bad_clock}",
                                                              f"+host={no_host}"], "unparsed clock file")
    expect("unparsed clock file", failed, ["[tb] FAIL setup"] if failed else failures, "FAIL setup")

    passed = sum(results)
    print(f"selftest: {passed} passed, {len(results) - passed} failed", flush=True)
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
