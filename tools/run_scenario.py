#!/usr/bin/env python3
"""Run top-level scenarios through the bit-exact model and the Verilator testbench."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_KEYS = ("pll_lock_us", "adc_ppm", "adc_drift_period_us", "ref_ppm", "phy_ppm")
# optional [bench] keys: losses of lock in PLL A and PLL B, a first lock of PLL B of its own, and the
# resets of single domains and the status packets that the harness counts
RESET_KEYS = ("pll_a_unlock_us", "pll_a_unlock_for_us", "pll_b_lock_us", "pll_b_unlock_us", "pll_b_unlock_for_us",
              "tx_resets", "rx_resets", "rx_domain_resets", "datapath_holds", "eth_resets", "tx_first_offer",
              "tx_waits", "first_access_cycles", "eth_first_access_cycles", "status_accounting",
              "eth_refused_answers", "eth_cut_type")
# optional [bench] key: the phase of the first clk_ref edge, in ns
PHASE_KEYS = ("ref_phase_ns",)
DWELL_PARAMETERS = ("RESET_REQUANT_SHIFT", "RESET_ENERGY_SHIFT", "RESET_BURSTS", "RESET_INTERVALS",
                    "RESET_THRESHOLD")
# [bench] keys that set image parameters, with the image's defaults
TIMEBASE_PARAMETERS = {"pps_second_samples": ("PPS_SECOND_SAMPLES", 32_000_000),
                       "pps_tolerance_samples": ("PPS_TOLERANCE_SAMPLES", 3_200)}
BUILD_LIMIT_S = 1800.0
# the probe runs this long past the last clock return or host frame, to see the new epoch's dwell start
PROBE_TAIL_US = 4000.0
SUMMARY = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$")

print_lock = threading.Lock()
variant_locks = {}
variant_guard = threading.Lock()
variants_checked = {}


class ScenarioError(Exception):
    pass


def say(name, text):
    with print_lock:
        print(f"[{name}] {text}", flush=True)


def run_step(name, label, command, timeout, env, log_path, echo=lambda line: True):
    """Run one step, echo its progress lines, and return its output."""
    say(name, f"{label}: {' '.join(str(part) for part in command)}")
    start = time.monotonic()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=env,
                                   cwd=ROOT)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if echo(line):
                    say(name, f"{label}| {line.rstrip()}")
            process.wait()
        finally:
            timer.cancel()
    elapsed = time.monotonic() - start
    if elapsed >= timeout:
        raise ScenarioError(f"{label} passed its wall-clock limit of {timeout:.0f} s")
    if process.returncode < 0:
        raise ScenarioError(f"{label} died on signal {-process.returncode}")
    return process.returncode, lines, elapsed


def read_toml(path, what):
    if not path.is_file():
        raise ScenarioError(f"{what} {path} is missing")
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise ScenarioError(f"{what} {path} does not parse: {error}") from error


def summary_counts(lines, what):
    for line in reversed(lines):
        match = SUMMARY.match(line.strip())
        if match:
            return int(match.group(1)), int(match.group(2))
    raise ScenarioError(f"{what} printed no 'N passed, M failed' line")


def package_defaults():
    """Reset values of the dwell settings from the generated constants package."""
    path = ROOT / "rtl/gen/scanner_consts_pkg.sv"
    if not path.is_file():
        raise ScenarioError(f"{path} is missing")
    text = path.read_text()
    values = {}
    for parameter in DWELL_PARAMETERS:
        match = re.search(rf"\b{parameter}\s*=\s*(\d+)\s*[;,]", text)
        if not match:
            raise ScenarioError(f"{parameter} not found in {path}")
        values[parameter] = int(match.group(1))
    return values


def binary_parameters(binary):
    """Parameters that the testbench binary was built with."""
    path = Path(binary).parent / "params.txt"
    if not path.is_file():
        raise ScenarioError(f"{path} is missing; rebuild with make tb-build")
    values = package_defaults()
    values.update({parameter: default for parameter, default in TIMEBASE_PARAMETERS.values()})
    for token in path.read_text().split():
        match = re.fullmatch(r"-G(\w+)=(\d+)", token)
        if not match:
            raise ScenarioError(f"unparsed token '{token}' in {path}")
        values[match.group(1)] = int(match.group(2))
    return values


def dwell_parameters(dwell, base):
    """Map the scenario's [dwell] table onto the image's reset-value parameters."""
    wanted = dict(base)
    for key, value in dwell.items():
        if key == "number":
            # the image always loads dwell 0 after a reset
            if value != 0:
                raise ScenarioError(f"dwell number {value} cannot be set in the image, which starts with dwell 0")
            continue
        parameter = "RESET_" + key.upper()
        if parameter not in DWELL_PARAMETERS:
            raise ScenarioError(f"dwell setting '{key}' has no reset-value parameter in the image")
        if not isinstance(value, int) or isinstance(value, bool):
            raise ScenarioError(f"dwell setting '{key}' is not an integer")
        wanted[parameter] = value
    return wanted


def binary_for(name, binary, build_root, settings, timeout, env):
    """Return a testbench binary whose parameters match the scenario."""
    built = binary_parameters(binary)
    wanted = dwell_parameters(settings.get("dwell", {}), built)
    bench = settings.get("bench", {})
    for key, (parameter, default) in TIMEBASE_PARAMETERS.items():
        # a scenario without 1PPS edges takes whatever second the binary has
        value = bench.get(key, built.get(parameter, default))
        if not isinstance(value, int) or isinstance(value, bool):
            raise ScenarioError(f"bench setting '{key}' is not an integer")
        wanted[parameter] = value
    rasters = settings.get("run", {}).get("num_rasters", built.get("NUM_RASTERS"))
    if rasters != built.get("NUM_RASTERS"):
        raise ScenarioError(f"the scenario wants {rasters} rasters, the testbench was built with "
                            f"{built.get('NUM_RASTERS')}")
    if wanted == built:
        return binary

    # build a variant once per distinct setting
    params = " ".join(f"-G{key}={value}" for key, value in sorted(wanted.items()) if key in DWELL_PARAMETERS or key.startswith("PPS_"))
    key = hashlib.sha1(f"{rasters} {params}".encode()).hexdigest()[:10]
    variant_dir = Path(build_root) / "variants" / key
    with variant_guard:
        lock = variant_locks.setdefault(key, threading.Lock())
    with lock:
        variant = variant_dir / "Vtb_top"
        if key not in variants_checked:
            # make brings the variant up to date with the sources
            variant_dir.mkdir(parents=True, exist_ok=True)
            command = ["make", "--no-print-directory", "tb-build", f"TB_DIR={variant_dir}", f"TB_PARAMS={params}",
                       f"NUM_RASTERS={rasters}"]
            code, _, _ = run_step(name, "variant", command, max(timeout, BUILD_LIMIT_S), env,
                                  variant_dir / "build.log",
                                  echo=lambda line: line.startswith(("tb-build", "%", "make:")))
            variants_checked[key] = code == 0 and variant.is_file()
        if not variants_checked[key]:
            raise ScenarioError(f"building the testbench variant with {params} failed")
    return str(variant)


def bench_arguments(bench):
    missing = [key for key in BENCH_KEYS if key not in bench]
    if missing:
        raise ScenarioError(f"bench.toml lacks {', '.join(missing)}")
    return [f"+{key}={float(bench[key])!r}" for key in BENCH_KEYS] + \
        [f"+{key}={float(bench[key])!r}" for key in RESET_KEYS + PHASE_KEYS if key in bench]


def event_files(folder):
    """Harness arguments for the clock stops and host frames, and the time of the last event in us."""
    last_us = 0.0
    elapsed_us = 0.1
    delivered = 0
    clock = folder / "clock.txt"
    host = folder / "host.txt"
    for path in (clock, host):
        if not path.is_file():
            raise ScenarioError(f"the model wrote no {path.name}")
    for line in clock.read_text().splitlines():
        try:
            cycles, duration = int(line.split()[0]), float(line.split()[1])
        except (ValueError, IndexError) as error:
            raise ScenarioError(f"unparsed line in {clock}: {line!r}") from error
        elapsed_us += (cycles - delivered) / 32.0 + duration
        delivered = cycles
        last_us = max(last_us, elapsed_us)
    for line in host.read_text().splitlines():
        try:
            last_us = max(last_us, int(line.split()[0]) / 1e6)
        except (ValueError, IndexError) as error:
            raise ScenarioError(f"unparsed line in {host}") from error
    return [f"+clock={clock}", f"+host={host}"], last_us, elapsed_us - delivered / 32.0


def probe_epochs(probe_dir):
    """Epochs of the probe run, with n_dwell from the dwell status packets that started them."""
    record = read_toml(probe_dir / "run.toml", "probe record")
    epochs = record.get("epoch", [])
    started = []
    for line in (probe_dir / "udp.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            continue
        payload = bytes.fromhex(fields[2])
        if len(payload) == 48 and payload[:4] == bytes([0x53, 0x53, 1, 2]) and payload[12] == 1:
            started.append((int.from_bytes(payload[24:28], "big"), int.from_bytes(payload[20:24], "big")))
    notes = []
    for index, epoch in enumerate(epochs):
        match = next((k for k, (c0, _) in enumerate(started) if c0 == epoch.get("c0")), None)
        if match is None:
            epoch["n_dwell"] = 768
            notes.append(f"epoch {index}: no dwell status packet, n_dwell taken as 768")
        else:
            epoch["n_dwell"] = started.pop(match)[1]
    return epochs, notes


def write_epochs(path, epochs):
    lines = []
    for epoch in epochs:
        lines += ["[[epoch]]"] + [f"{key} = {epoch[key]}" for key in ("segment", "c0", "n_dwell", "end")
                                  if key in epoch] + [""]
    path.write_text("\n".join(lines))


def run_scenario(scenario, build_root, binary, timeout, env, setup_us=0.0):
    name = Path(scenario).stem
    work = Path(build_root) / name
    if work.exists():
        shutil.rmtree(work)
    probe_dir = work / "probe"
    stimulus_dir = work / "stimulus"
    sim_dir = work / "sim"
    for folder in (probe_dir, stimulus_dir, sim_dir):
        folder.mkdir(parents=True)
    model = [sys.executable, "-m", "scanner_model"]
    harness_limit = [f"+timeout_s={max(timeout - 30, 10)}"]
    if setup_us > 0:
        # the bench's own requests: arm the snapshot ring and start the streams
        harness_limit.append(f"+setup_us={setup_us}")
    figures = {}

    # bench settings for the probe
    command = model + ["stimulus", str(scenario), "--c0", "0", "--out", str(probe_dir)]
    code, _, _ = run_step(name, "bench", command, timeout, env, work / "bench.log")
    if code != 0:
        raise ScenarioError(f"the model's stimulus command failed with exit code {code}")
    probe_bench = read_toml(probe_dir / "bench.toml", "bench file")
    bench = probe_bench.get("bench")
    if not isinstance(bench, dict):
        raise ScenarioError("bench.toml has no [bench] table")
    arguments = bench_arguments(bench)
    image = binary_for(name, binary, build_root, probe_bench, timeout, env)

    # Probe for c0. With dropouts or host frames the probe runs past the last
    # of them, so that it sees every datapath epoch and its dwell start.
    events, last_event_us, run_us = event_files(probe_dir)
    cycles = probe_bench.get("run", {}).get("adc_cycles", 0)
    probe_until = []
    if last_event_us > 0:
        probe_until = [f"+probe_until_us={min(last_event_us + PROBE_TAIL_US, run_us + cycles / 32.0):.1f}"]
    command = [image, "+mode=probe", f"+out={probe_dir}"] + arguments + events + probe_until + harness_limit
    code, lines, _ = run_step(name, "probe", command, timeout, env, work / "probe.log")
    passed, failed = summary_counts(lines, "the probe run")
    if code != 0 or failed or not passed:
        raise ScenarioError(f"the probe run failed ({passed} passed, {failed} failed, exit code {code})")
    c0 = read_toml(probe_dir / "run.toml", "probe record").get("c0")
    if not isinstance(c0, int) or c0 <= 0:
        raise ScenarioError(f"the probe found no c0 (got {c0!r})")
    epochs, notes = probe_epochs(probe_dir)
    for note in notes:
        say(name, f"probe: {note}")
    if not epochs:
        raise ScenarioError("the probe recorded no datapath epoch")
    epoch_file = work / "epochs.toml"
    write_epochs(epoch_file, epochs)
    c0_list = ",".join(str(epoch["c0"]) for epoch in epochs)
    say(name, f"probe: c0 = {c0_list}, n_dwell = {','.join(str(epoch['n_dwell']) for epoch in epochs)}")

    # stimulus aligned to every epoch
    command = model + ["stimulus", str(scenario), "--c0", str(c0), "--epochs", str(epoch_file), "--out",
                       str(stimulus_dir)]
    code, _, _ = run_step(name, "stimulus", command, timeout, env, work / "stimulus.log")
    if code != 0:
        raise ScenarioError(f"the model's stimulus command failed with exit code {code}")
    stimulus_bench = read_toml(stimulus_dir / "bench.toml", "bench file")
    if stimulus_bench.get("bench") != bench or stimulus_bench.get("dwell") != probe_bench.get("dwell"):
        raise ScenarioError("the bench settings changed between the probe and the full run")
    cycles = stimulus_bench.get("run", {}).get("adc_cycles")
    if not isinstance(cycles, int) or cycles <= 0:
        raise ScenarioError("bench.toml gives no run.adc_cycles")
    for required in ("adc.bin", "pps.txt"):
        if not (stimulus_dir / required).is_file():
            raise ScenarioError(f"the model wrote no {required}")

    # full run
    command = [image, "+mode=full", f"+out={sim_dir}", f"+adc={stimulus_dir / 'adc.bin'}",
               f"+pps={stimulus_dir / 'pps.txt'}", f"+adc_cycles={cycles}", f"+c0={c0_list}"] + arguments + \
        event_files(stimulus_dir)[0] + harness_limit
    code, lines, elapsed = run_step(name, "sim", command, timeout, env, work / "sim.log")
    passed, failed = summary_counts(lines, "the full run")
    figures["sim_s"] = elapsed
    figures["sim_us"] = cycles / 32.0
    if code != 0 or failed or not passed:
        raise ScenarioError(f"the full run failed ({passed} passed, {failed} failed, exit code {code})")
    record = read_toml(sim_dir / "run.toml", "run record")
    if record.get("c0") != c0 or record.get("adc_cycles_run") != cycles:
        raise ScenarioError(f"run record {record} does not match c0 {c0} and {cycles} cycles")

    # compare with the model
    command = model + ["check", str(scenario), "--sim", str(sim_dir), "--epochs", str(epoch_file)]
    code, lines, _ = run_step(name, "check", command, timeout, env, work / "check.log")
    passed, failed = summary_counts(lines, "the model check")
    if code != 0 or failed or not passed:
        raise ScenarioError(f"the model check failed ({passed} passed, {failed} failed, exit code {code})")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenarios", nargs="*", help="scenario files (tests/cases/top_*.toml)")
    parser.add_argument("--build", required=True, help="folder for the runs")
    parser.add_argument("--binary", default=str(ROOT / "build/tb/Vtb_top"), help="testbench binary")
    parser.add_argument("--jobs", type=int, default=1, help="scenarios run at once")
    parser.add_argument("--timeout", type=float, default=900.0, help="wall-clock limit of each step, seconds")
    parser.add_argument("--model", default=str(ROOT / "model"), help="folder holding the scanner_model package")
    parser.add_argument("--misses", help="TOML list of scenarios known to fail, each with its reason")
    parser.add_argument("--setup-us", type=float, default=0.0,
                        help="time of the bench's own requests (snapshot arm, streams), for scenarios without host "
                             "frames; 0 sends none")
    args = parser.parse_args()

    if not args.scenarios:
        print("run_scenario: no scenario given")
        print("run_scenario: 0 passed, 1 failed")
        return 1
    if shutil.which("make") is None:
        print("run_scenario: make is not on PATH")
        print(f"run_scenario: 0 passed, {len(args.scenarios)} failed")
        return 1
    if not os.access(args.binary, os.X_OK):
        print(f"run_scenario: testbench binary {args.binary} is missing; run make tb-build")
        print(f"run_scenario: 0 passed, {len(args.scenarios)} failed")
        return 1

    env = dict(os.environ)
    env["PYTHONPATH"] = os.pathsep.join(filter(None, [str(Path(args.model).resolve()), env.get("PYTHONPATH")]))
    Path(args.build).mkdir(parents=True, exist_ok=True)
    binary = str(Path(args.binary).resolve())
    build_root = str(Path(args.build).resolve())

    def one(scenario):
        name = Path(scenario).stem
        start = time.monotonic()
        try:
            if not Path(scenario).is_file():
                raise ScenarioError(f"scenario {scenario} is missing")
            figures = run_scenario(Path(scenario).resolve(), build_root, binary, args.timeout, env, args.setup_us)
            verdict, note = True, ""
            if figures.get("sim_s"):
                note = f"{figures['sim_us']:.0f} us simulated at {figures['sim_us'] / figures['sim_s']:.1f} us/s"
        except ScenarioError as error:
            verdict, note = False, str(error)
        except Exception as error:  # a crash of the runner itself is a failure too
            verdict, note = False, f"runner error: {error!r}"
        elapsed = time.monotonic() - start
        say(name, f"{'PASS' if verdict else 'FAIL'} in {elapsed:.0f} s{': ' + note if note else ''}")
        return name, verdict, note, elapsed

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(one, args.scenarios))

    # A listed miss that fails is reported, not counted; one that passes is
    # a failure until it leaves the list.
    misses = {}
    if args.misses:
        with open(args.misses, "rb") as handle:
            misses = {entry["scenario"]: entry["reason"] for entry in tomllib.load(handle).get("miss", [])}
    passed = failed = listed = 0
    for name, verdict, note, elapsed in results:
        if name in misses and not verdict:
            listed += 1
            print(f"run_scenario: MISS {name} ({elapsed:.0f} s) {note}; listed: {misses[name]}")
        elif name in misses:
            failed += 1
            print(f"run_scenario: FAIL {name} passes but is listed as a miss; take it off {args.misses}")
        elif verdict:
            passed += 1
            print(f"run_scenario: PASS {name} ({elapsed:.0f} s){' ' + note if note else ''}")
        else:
            failed += 1
            print(f"run_scenario: FAIL {name} ({elapsed:.0f} s){' ' + note if note else ''}")
    if listed:
        print(f"run_scenario: {listed} listed misses (known issues, see {args.misses})")
    print(f"run_scenario: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
