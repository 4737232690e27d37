#!/usr/bin/env python3
"""Show that every reset check of the harness fails on a bad input."""

import argparse
import concurrent.futures
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tools"))
from run_scenario import bench_arguments  # noqa: E402

SUMMARY = re.compile(r"^harness: (\d+) passed, (\d+) failed(?:, \d+ skipped)?$")
SCENARIOS = {"receive": "reset_rx_pipeline", "transmit": "reset_tx_pipeline", "lock": "reset_pll_a_unlock",
             "eth": "reset_pll_b_unlock", "report": "reset_pll_b_report"}
CHECKS = ("FAIL domain resets", "FAIL engine reset", "FAIL status packets kept or counted", "FAIL frames sent again")

# the held frame of reset_rx_pipeline, and the request of reset_pll_a_unlock
# that reaches the register file in the first clk_ref cycle after the hold
HELD_US = 2004.2
TIMED_US = 3028.3

# Loss of lock of PLL B just after the report frame of reset_pll_b_report
# has left, inside its inter-frame gap, so the report is sent a second time.
# The 64 reads move to 5,000 us, so no answer is being written then.
GAP_UNLOCK_US = 5096.29
READS_US = 5077.492
REPORT_CYCLES = 165_000


def stimulus(name, folder, python, c0=0):
    """Host frames, bench settings and ADC samples of one scenario from the model."""
    folder.mkdir(parents=True, exist_ok=True)
    command = [python, "-m", "scanner_model", "stimulus", str(ROOT / "tests/cases" / f"{name}.toml"), "--c0", str(c0),
               "--out", str(folder)]
    print(f"reset-selftest: model stimulus for {name}", flush=True)
    done = subprocess.run(command, capture_output=True, text=True, timeout=600, cwd=ROOT)
    if done.returncode != 0:
        raise SystemExit(f"reset-selftest: the model's stimulus for {name} failed:\n{done.stdout}{done.stderr}")
    with open(folder / "bench.toml", "rb") as handle:
        bench = tomllib.load(handle)["bench"]
    return bench


def moved(source, target, from_us, to_us):
    """Copy a host file with the frame at from_us moved to to_us, kept in time order."""
    lines = source.read_text().splitlines()
    stamp = str(round(from_us * 1e6))
    hits = [k for k, line in enumerate(lines) if line.split()[0] == stamp]
    if len(hits) != 1:
        raise SystemExit(f"reset-selftest: {source} holds {len(hits)} frames at {from_us} us")
    fields = lines[hits[0]].split(" ", 1)
    lines[hits[0]] = f"{round(to_us * 1e6)} {fields[1]}"
    lines.sort(key=lambda line: int(line.split()[0]))
    target.write_text("\n".join(lines) + "\n")
    return target


def run(binary, folder, arguments, name):
    folder.mkdir(parents=True, exist_ok=True)
    command = [binary, f"+out={folder}"] + arguments
    print(f"reset-selftest: {name}: {' '.join(command[1:])}", flush=True)
    done = subprocess.run(command, capture_output=True, text=True, timeout=900)
    (folder / "harness.log").write_text(done.stdout + done.stderr)
    failures = [line for line in done.stdout.splitlines() if line.startswith("[tb] FAIL")]
    for line in failures:
        print(f"reset-selftest: {name}| {line}", flush=True)
    summary = [match for match in map(SUMMARY.match, done.stdout.splitlines()) if match]
    return (int(summary[-1].group(2)) if summary else None), failures, done.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="harness runs at once")
    parser.add_argument("--python", default=sys.executable)
    args = parser.parse_args()
    build = Path(args.build)

    # stimulus of the three scenarios
    # The report scenario's ADC samples are placed for its own c0, because the
    # time at which its report leaves depends on them.
    with open(ROOT / "tests/cases" / f"{SCENARIOS['report']}.toml", "rb") as handle:
        report = tomllib.load(handle)
    report_c0, report_cycles = report["check"]["c0"], report["run"]["adc_cycles"]
    bench, folders, settings = {}, {}, {}
    for key, name in SCENARIOS.items():
        folders[key] = build / "stimulus" / name
        settings[key] = stimulus(name, folders[key], args.python, report_c0 if key == "report" else 0)
        bench[key] = bench_arguments(settings[key])

    def probe(key, until_us, host=None):
        return ["+mode=probe", f"+probe_until_us={until_us}", f"+host={host or folders[key] / 'host.txt'}",
                f"+clock={folders[key] / 'clock.txt'}"] + bench[key]

    def full(key, cycles, host=None, c0=1, arguments=None):
        return ["+mode=full", f"+adc={folders[key] / 'adc.bin'}", f"+pps={folders[key] / 'pps.txt'}",
                f"+adc_cycles={cycles}", f"+c0={c0}", f"+host={host or folders[key] / 'host.txt'}",
                f"+clock={folders[key] / 'clock.txt'}"] + (arguments or bench[key])

    # the report scenario with the loss of lock in the report's gap, and no
    # cut, timed access or refused answers required
    in_gap = dict(settings["report"], pll_b_unlock_us=GAP_UNLOCK_US)
    for key in ("eth_cut_type", "eth_first_access_cycles", "eth_refused_answers"):
        in_gap.pop(key)

    late_held = moved(folders["receive"] / "host.txt", build / "host_held_late.txt", HELD_US, HELD_US + 5.0)
    early_read = moved(folders["lock"] / "host.txt", build / "host_read_early.txt", TIMED_US, TIMED_US + 1.7)
    early_reads = moved(folders["report"] / "host.txt", build / "host_reads_early.txt", READS_US, 5000.0)

    # Each case is a name, the harness arguments and the failure it must
    # print, or None for a run that must pass.
    cases = [
        ("receive reset up to the held frame", probe("receive", 2100.0), None),
        ("receive reset of five cycles expected", probe("receive", 2100.0) + ["+plant=reset_cycles"],
         "lasted 4 cycles, 5 expected"),
        ("closed frame FIFO counted as a fault", probe("receive", 100.0) + ["+plant=reset_fifo"],
         "entered the receive frame FIFO"),
        ("held frame a byte late", probe("receive", 2100.0) + ["+plant=held_late"],
         "ns after the receive reset ended"),
        ("held frame due after the reset", full("receive", 70_000, late_held), "that never ended"),
        ("two receive resets expected", full("receive", 70_000) + ["+rx_resets=2"],
         "receive frame-pipeline resets: 1 seen, 2 expected"),
        ("closed transmit ports counted as a fault", probe("transmit", 3560.0) + ["+plant=reset_ports"],
         "in the transmit frame-pipeline reset"),
        ("three transmit resets after a frame in flight", full("transmit", 141_000) + ["+tx_waits=3"],
         "2 transmit resets waited for a frame in flight, 3 expected"),
        ("first-cycle offer before any transmit reset",
         full("transmit", 113_000) + ["+tx_resets=-1", "+tx_waits=-1", "+tx_first_offer=1"],
         "no port offered a transfer"),
        ("register answers of the other side of the hold", probe("lock", 3040.0) + ["+plant=reset_status"],
         "while the datapath hold was set"),
        ("first access late after the hold", full("lock", 98_000, early_read), "the scenario needs cycle 0"),
        ("engine released after the first lock of PLL B counted as a fault",
         probe("lock", 100.0) + ["+pll_b_lock_us=1", "+plant=engine_early"], "left reset after the first lock"),
        ("clk_eth counter answers of the other side of the reset", probe("eth", 4300.0) + ["+plant=eth_status"],
         "the clk_eth reset"),
        ("STATUS_DROPPED reads required", full("lock", 98_000) + ["+status_accounting=1"],
         "two or more needed"),
        ("status packet received but left uncounted", full("eth", 172_000) + ["+plant=status_lost"],
         "status packets written since the first read are missing"),
        ("report that had left whole sent again in its gap",
         full("report", report_cycles, early_reads, c0=report_c0, arguments=bench_arguments(in_gap)), None),
        ("cut report expected with the next sequence number",
         full("report", REPORT_CYCLES) + ["+plant=resent_sequence"], "had sequence number 1, the next report has 0"),
        ("a report sent twice", full("report", REPORT_CYCLES) + ["+plant=frame_twice"], "sent twice"),
        ("cut status frame expected", full("report", REPORT_CYCLES) + ["+eth_cut_type=2"],
         "cut no frame of payload type 2"),
        ("more DOMAIN_IN_RESET answers expected", full("report", REPORT_CYCLES) + ["+eth_refused_answers=60"],
         "the scenario needs 60 or more"),
    ]

    # the gap control must see the report come twice
    needed = {"report that had left whole sent again in its gap": "1 datagrams sent twice"}

    def one(case):
        name, arguments, wanted = case
        failed, failures, lines = run(args.binary, build / re.sub(r"\W+", "_", name), arguments, name)
        return name, failed, failures, wanted, lines

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, failed, failures, wanted, lines in pool.map(one, cases):
            ok = failed is not None and (failed == 0) == (wanted is None) and \
                (wanted is None or any(line.startswith(CHECKS) and wanted in line
                                      for line in (failure.removeprefix("[tb] ") for failure in failures))) and \
                (name not in needed or any(needed[name] in line for line in lines))
            print(f"reset-selftest: {'PASS' if ok else 'FAIL'} {name}", flush=True)
            results.append(ok)

    passed = sum(results)
    print(f"reset-selftest: {passed} passed, {len(results) - passed} failed", flush=True)
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
