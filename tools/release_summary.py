#!/usr/bin/env python3
"""Summary of a release run: every clock of every seed, and every check."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

FREQ = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")
HOLD_CHECK = re.compile(r"^hold: (PASS|FAIL), (\d+) connections, (\d+) failing, worst slack (-?[\d.]+) ns "
                        r"with clock skew, (-?[\d.]+) ns without$", re.MULTILINE)
PATH_REPORT = re.compile(r"Critical path report for (clock|cross-domain path)")
ROUTED = ("Routing complete", "router2 time", "Finished routing")
CLOCK_NAME = re.compile(r"^\$glbnet\$([^$]+)")


def clock_label(name):
    match = CLOCK_NAME.match(name)
    return match.group(1) if match else name


def read_hold(log, hold_log):
    """Hold result of one seed from the nextpnr log and the hold check log."""
    problems = []

    # nextpnr prints the count only when it is above zero, and its path
    # reports after routing come from the same analysis
    routed_at = max(log.rfind(marker) for marker in ROUTED)
    if routed_at < 0 or not PATH_REPORT.search(log, routed_at):
        problems.append("no nextpnr timing analysis after routing")
    holds = [int(count) for count in HOLD.findall(log)]
    if holds and holds[-1]:
        problems.append(f"{holds[-1]} hold violations")

    if hold_log is None or not hold_log.is_file():
        problems.append(f"hold check not run ({hold_log or 'no log'} missing)")
        return None, problems
    results = HOLD_CHECK.findall(hold_log.read_text(errors="replace"))
    if not results:
        problems.append(f"hold check did not finish ({hold_log})")
        return None, problems
    verdict, connections, failing, worst, bare = results[-1]
    if verdict != "PASS" or float(worst) < 0:
        problems.append(f"hold check: {failing} of {connections} connections fail, worst slack {worst} ns "
                        f"({bare} ns without clock skew)")
    return float(worst), problems


def read_seed(log, hold_log=None):
    """Clocks after routing, hold slack and a verdict for one seed's log."""
    if not log.is_file():
        return {}, None, [f"{log} is missing"], [f"{log} is missing"]
    text = log.read_text(errors="replace")
    problems = []
    clocks = {}
    # the last report of each clock is the one after routing
    for name, fmax, verdict, target in FREQ.findall(text):
        clocks[clock_label(name)] = (float(fmax), float(target), verdict)
    if not clocks:
        problems.append("no clock frequency report")
    if not any(marker in text for marker in ROUTED):
        problems.append("routing did not finish")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    problems += errors[:3]
    hold, hold_problems = read_hold(text, hold_log)
    problems += hold_problems
    for name, (fmax, target, verdict) in clocks.items():
        if verdict != "PASS" or fmax < target:
            problems.append(f"{name} at {fmax:.2f} MHz, target {target:.2f}")
    return clocks, hold, hold_problems, problems


def read_checks(path, expected):
    rows = {}
    if path.is_file():
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[1] not in ("PASS", "FAIL") or not fields[2].isdigit():
                rows[f"line {number}"] = ("FAIL", 0, f"unparsed line {line!r}")
                continue
            rows[fields[0]] = (fields[1], int(fields[2]), "")
    for step in expected:
        if step not in rows:
            rows[step] = ("FAIL", 0, "not run")
    return rows


def summarize(pnr_dir, seeds, committed, checks_path, expected, hold_dir=None, out=print):
    failed = False

    # clocks per seed, with the hold slack in ns as its own row
    out("release: place and route, every clock after routing")
    out(f"release: {'seed':<6} {'clock':<24} {'Fmax MHz':>9} {'target':>8}  verdict")
    met, setup_met = {}, {}
    for seed in seeds:
        hold_log = Path(hold_dir) / f"seed{seed}.log" if hold_dir else None
        clocks, hold, hold_problems, problems = read_seed(Path(pnr_dir) / f"seed{seed}" / "pnr.log", hold_log)
        for name, (fmax, target, verdict) in sorted(clocks.items()):
            out(f"release: {seed:<6} {name:<24} {fmax:9.2f} {target:8.2f}  {verdict}")
        slack = f"{hold:9.3f}" if hold is not None else f"{'none':>9}"
        out(f"release: {seed:<6} {'hold slack ns':<24} {slack} {'0.000':>8}  "
            f"{'FAIL' if hold_problems else 'PASS'}")
        met[seed] = not problems
        setup_met[seed] = not [problem for problem in problems if problem not in hold_problems]
        note = "" if met[seed] else ": " + "; ".join(problems)
        mark = " (committed)" if seed == committed else ""
        out(f"release: seed {seed}{mark} {'meets every clock' if met[seed] else 'FAILS'}{note}")

    # committed seed and one other
    others = [seed for seed in seeds if seed != committed and met.get(seed)]
    rule = met.get(committed, False) and bool(others)
    out(f"release: rule, committed seed {committed} and at least one other meet every clock: "
        f"{'PASS' if rule else 'FAIL'} (others meeting: {', '.join(others) if others else 'none'})")
    failed |= not rule

    # Report the rule on setup alone as well, without a vote in the verdict,
    # because hold rests on an assumed clock-tree skew.
    setup_others = [seed for seed in seeds if seed != committed and setup_met.get(seed)]
    setup_rule = setup_met.get(committed, False) and bool(setup_others)
    out(f"release: rule on setup alone, hold not counted: {'PASS' if setup_rule else 'FAIL'} "
        f"(others meeting: {', '.join(setup_others) if setup_others else 'none'})")

    # checks
    rows = read_checks(Path(checks_path), expected)
    out(f"release: {'check':<28} {'verdict':<7} {'seconds':>7}")
    for step in expected + [step for step in rows if step not in expected]:
        verdict, seconds, note = rows[step]
        out(f"release: {step:<28} {verdict:<7} {seconds:7d}{'  ' + note if note else ''}")
        failed |= verdict != "PASS"
    out(f"release: {'PASS' if not failed else 'FAIL'}")
    return not failed


# Synthetic logs must be judged as their names say, and fail for the reason given.
def selftest(cases):
    def log(clocks, routed=True, hold=0, analysed=True):
        lines = [f"Info: Max frequency for clock '$glbnet${name}': {fmax:.2f} MHz "
                 f"({'PASS' if fmax >= target else 'FAIL'} at {target:.2f} MHz)" for name, fmax, target in clocks]
        if routed:
            lines.insert(0, "Info: Routing complete.")
        if analysed:
            lines.insert(1, "Info: Critical path report for clock '$glbnet$clk_dp' (posedge -> posedge):")
        if hold:
            lines.append(f"Info: {hold} Hold/min time violations (showing 10 worst paths):")
        return "\n".join(lines) + "\n"

    def hold_log(worst=0.412, failing=0):
        return (f"hold: {'PASS' if worst >= 0 else 'FAIL'}, 96652 connections, {failing} failing, "
                f"worst slack {worst:.3f} ns with clock skew, {worst + 0.6:.3f} ns without\n")

    good = log([("clk_dp", 100.1, 96.0), ("clk_eth", 134.4, 125.0)])
    slow = log([("clk_dp", 92.3, 96.0), ("clk_eth", 134.4, 125.0)])
    early = (Path(cases) / "early_launch_pnr.log").read_text()
    passing = [hold_log()] * 4
    cases = {
        "all_meet": ([good, good, good, good], passing, True, ""),
        "committed_fails": ([slow, good, good, good], passing, False, "clk_dp at 92.30 MHz"),
        "only_committed": ([good, slow, slow, slow], passing, False, "others meeting: none"),
        "hold_violation": ([log([("clk_dp", 100.1, 96.0)], hold=3), good, good, good], passing, False,
                           "3 hold violations"),
        "nextpnr_hold_log": ([early, good, good, good], passing, False, "1 hold violations"),
        "hold_not_analysed": ([log([("clk_dp", 100.1, 96.0)], analysed=False), good, good, good], passing, False,
                              "no nextpnr timing analysis after routing"),
        "hold_check_fails": ([good] * 4, [hold_log(-0.226, 36)] + passing[1:], False,
                             "36 of 96652 connections fail"),
        "hold_fails_setup_met": ([good] * 4, [hold_log(-0.226, 36)] * 4, False,
                                 "rule on setup alone, hold not counted: PASS (others meeting: 2, 3, 4)"),
        "only_committed_setup": ([good, slow, slow, slow], [hold_log(-0.226, 36)] * 4, False,
                                 "rule on setup alone, hold not counted: FAIL"),
        "hold_check_missing": ([good] * 4, [None] + passing[1:], False, "hold check not run"),
        "hold_check_unfinished": ([good] * 4, ["FAIL [unparsed] cut short\nhold: FAIL, not analysed\n"] + passing[1:],
                                  False, "hold check did not finish"),
        "not_routed": ([log([("clk_dp", 100.1, 96.0)], routed=False), good, slow, slow], passing, False,
                       "routing did not finish"),
        "no_clock_report": (["Info: Routing complete.\n", good, good, good], passing, False, "no clock frequency report"),
        "missing_log": ([None, good, good, good], passing, False, "is missing"),
    }
    steps = ["test", "coverage"]
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (logs, holds, expect, reason) in cases.items():
            root = Path(folder) / name
            (root / "hold").mkdir(parents=True)
            for seed, (text, hold_text) in enumerate(zip(logs, holds), 1):
                (root / f"seed{seed}").mkdir(parents=True)
                if text is not None:
                    (root / f"seed{seed}" / "pnr.log").write_text(text)
                if hold_text is not None:
                    (root / "hold" / f"seed{seed}.log").write_text(hold_text)
            (root / "checks.txt").write_text("test PASS 10\ncoverage PASS 20\n")
            lines = []
            verdict = summarize(root, ["1", "2", "3", "4"], "1", root / "checks.txt", steps, root / "hold",
                                out=lines.append)
            ok = verdict == expect and (not reason or any(reason in line for line in lines))
            wrong += not ok
            print(f"release-selftest: {name} judged {'PASS' if verdict else 'FAIL'}, "
                  f"expected {'PASS' if expect else 'FAIL'}{' with ' + repr(reason) if reason else ''}: "
                  f"{'ok' if ok else 'WRONG'}")
        # a failed or missing check fails the release
        root = Path(folder) / "all_meet"
        for text, label in (("test PASS 10\ncoverage FAIL 20\n", "failed_check"), ("test PASS 10\n", "missing_check"),
                            ("test PASS ten\ncoverage PASS 20\n", "unparsed_check")):
            (root / "checks.txt").write_text(text)
            verdict = summarize(root, ["1", "2", "3", "4"], "1", root / "checks.txt", steps, root / "hold",
                                out=lambda line: None)
            wrong += verdict
            print(f"release-selftest: {label} judged {'PASS' if verdict else 'FAIL'}, expected FAIL: "
                  f"{'WRONG' if verdict else 'ok'}")
    print(f"release-selftest: {'PASS' if not wrong else 'FAIL'}")
    return wrong == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr-dir", help="folder holding seed<N>/pnr.log")
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--committed", default="1")
    parser.add_argument("--checks", help="file of 'step verdict seconds' lines")
    parser.add_argument("--hold-dir", help="folder holding the hold check log seed<N>.log of every seed")
    parser.add_argument("--expect", default="", help="steps that must appear in the checks file")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--cases", default="tests/cases/hold", help="folder of the self-test's nextpnr log")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest(args.cases) else 1
    if not args.pnr_dir or not args.checks:
        parser.error("--pnr-dir and --checks are required")
    seeds = args.seeds.split()
    if args.committed not in seeds:
        print(f"release: committed seed {args.committed} is not among the seeds {args.seeds}")
        return 1
    return 0 if summarize(args.pnr_dir, seeds, args.committed, args.checks, args.expect.split(),
                          args.hold_dir) else 1


if __name__ == "__main__":
    sys.exit(main())
