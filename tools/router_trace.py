#!/usr/bin/env python3
"""Router1 search effort by net and tile"""
import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

ARC = re.compile(r"^Routing arc (\d+) on net (.+) \((\d+) arcs total\):$")
SINK = re.compile(r"^  sink \.+ X(\d+)/Y(\d+)/(\S+)$")
VISITED = re.compile(r"^  total number of visited nodes: (\d+)$")
RIPUP = re.compile(r"^ +ripup (wire|pip) X(\d+)/Y(\d+)/")
BATCH = re.compile(r"^Info: +(\d+) \| +(\d+) +(\d+) \| +(\d+) +(\d+) \| +(\d+)\| +([\d.]+) +([\d.]+)\|")


class Period:
    """Effort counted over a run of router batches."""

    def __init__(self):
        self.arcs = Counter()
        self.visits = Counter()
        self.tiles = Counter()
        self.ripups = Counter()
        self.fanout = {}
        self.failed = Counter()

    def add(self, other):
        for name in ("arcs", "visits", "tiles", "ripups", "failed"):
            getattr(self, name).update(getattr(other, name))
        self.fanout.update(other.fanout)


def block_of(x, y, block):
    return (x // block * block, y // block * block)


def report(path, batches, slow, fast, block, top):
    lines = [f"{len(batches)} batches of 1000 iterations, {sum(1 for b in batches if b['slow'])} slow"]
    lines.append("iterations  ripup  remaining  batch(s)  total(s)")
    for batch in batches:
        lines.append(f"{batch['iterations']:10d} {batch['ripup']:6d} {batch['remaining']:10d} "
                     f"{batch['seconds']:9.2f} {batch['total']:9.2f}{'  slow' if batch['slow'] else ''}")
    for title, period in (("slow batches", slow), ("other batches", fast)):
        total = sum(period.visits.values()) or 1
        lines.append("")
        lines.append(f"In {title}: {sum(period.arcs.values())} arcs routed, {total} nodes visited, "
                     f"{sum(period.failed.values())} arcs without a route")
        lines.append("  nets by visited nodes (share, arcs routed, sinks)")
        for name, visits in period.visits.most_common(top):
            lines.append(f"  {100 * visits / total:5.1f}%  {period.arcs[name]:7d}  {period.fanout.get(name, 0):6d}  {name}")
        lines.append(f"  sink blocks of {block} x {block} tiles by visited nodes")
        for (x, y), visits in period.tiles.most_common(top):
            lines.append(f"  {100 * visits / total:5.1f}%  X{x}-{x + block - 1} Y{y}-{y + block - 1}")
        lines.append(f"  blocks of {block} x {block} tiles by ripped wires and pips")
        for (x, y), count in period.ripups.most_common(top):
            lines.append(f"  {count:8d}  X{x}-{x + block - 1} Y{y}-{y + block - 1}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="summary, rewritten after every batch")
    parser.add_argument("--slow", type=float, default=20.0, help="seconds above which a batch counts as slow")
    parser.add_argument("--block", type=int, default=6)
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    batches = []
    current = Period()
    slow, fast = Period(), Period()
    net = None
    arcs_seen = 0
    started = time.time()
    for line in sys.stdin:
        line = line.rstrip("\n")
        match = ARC.match(line)
        if match:
            net = match.group(2)
            current.arcs[net] += 1
            current.fanout[net] = int(match.group(3))
            arcs_seen += 1
            continue
        match = SINK.match(line)
        if match and net:
            sink = block_of(int(match.group(1)), int(match.group(2)), args.block)
            continue
        match = VISITED.match(line)
        if match and net:
            visits = int(match.group(1))
            current.visits[net] += visits
            current.tiles[sink] += visits
            continue
        if line.endswith("no route found for this arc") and net:
            current.failed[net] += 1
            continue
        match = RIPUP.match(line)
        if match:
            current.ripups[block_of(int(match.group(2)), int(match.group(3)), args.block)] += 1
            continue
        match = BATCH.match(line)
        if match:
            seconds = float(match.group(7))
            batch = {"iterations": int(match.group(1)), "ripup": int(match.group(4)),
                     "remaining": int(match.group(6)), "seconds": seconds, "total": float(match.group(8)),
                     "slow": seconds > args.slow}
            batches.append(batch)
            (slow if batch["slow"] else fast).add(current)
            current = Period()
            report(args.out, batches, slow, fast, args.block, args.top)
            if len(batches) % 10 == 0:
                print(f"router trace: {batch['iterations']} iterations, {batch['remaining']} arcs left, "
                      f"{time.time() - started:.0f} s", flush=True)
    if not batches:
        sys.exit(f"router trace: no router batch line in the input ({arcs_seen} arcs seen); "
                 "was nextpnr run with --debug-router?")
    print(f"router trace: input ended after {len(batches)} batches, summary in {args.out}")


if __name__ == "__main__":
    main()
