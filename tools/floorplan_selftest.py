#!/usr/bin/env python3
"""Floorplan self-test"""
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# each fault: a replacement in flow/floorplan.py and the message it must raise
FAULTS = {
    "missing_net": ('net_drivers = {"rst_ref": "timebase"}', 'net_drivers = {"rst_ref_absent": "timebase"}',
                    "floorplan: net rst_ref_absent not found"),
    "driver_not_flop": ('net_drivers = {"rst_ref": "timebase"}',
                        'net_drivers = {"rst_ref": "timebase", "$PACKER_VCC_NET": "timebase"}',
                        "not by a flip-flop"),
    "prefix_claims_nothing": ('"reset_ref.": "timebase"', '"reset_ref_absent.": "timebase"',
                              "prefix reset_ref_absent. claims no cell"),
}


def run(name, script, work, netlist, device, lpf):
    log = work / f"{name}.txt"
    env = dict(os.environ, FLOORPLAN=str(script))
    command = ["nextpnr-ecp5"] + device.split() + ["--lpf", lpf, "--json", netlist,
                                                   "--run", str(Path("flow/floorplan_check.py").resolve())]
    with open(log, "w") as out:
        code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=1800).returncode
    return code, log.read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--device", required=True, help="nextpnr-ecp5 device options")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    source = Path("flow/floorplan.py").read_text()

    # write one faulty copy of the script per fault
    scripts = {"good": Path("flow/floorplan.py").resolve()}
    for name, (old, new, _) in FAULTS.items():
        if source.count(old) != 1:
            print(f"floorplan-selftest: FAIL {name}: the text to replace is not in flow/floorplan.py once")
            return 1
        scripts[name] = work / f"{name}.py"
        scripts[name].write_text(source.replace(old, new))

    print(f"floorplan-selftest: running {len(scripts)} checks side by side")
    with ThreadPoolExecutor(max_workers=len(scripts)) as pool:
        results = dict(zip(scripts, pool.map(lambda name: run(name, scripts[name], work, args.netlist, args.device, args.lpf),
                                             scripts)))

    # judge each run
    failed = 0
    code, text = results["good"]
    if code != 0 or "floorplan: region timebase" not in text:
        print(f"floorplan-selftest: FAIL good: exit code {code}")
        failed += 1
    else:
        print("floorplan-selftest: good floorplan passed")
    for name, (_, _, message) in FAULTS.items():
        code, text = results[name]
        if code != 0 and message in text:
            print(f"floorplan-selftest: {name} caught ({message})")
        else:
            print(f"floorplan-selftest: FAIL {name}: exit code {code}, message not found")
            failed += 1
    print(f"floorplan-selftest: {len(scripts) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
