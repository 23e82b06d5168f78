#!/usr/bin/env python3
"""Repair buffers by class and by the mode and corner whose hold check the bare path fails."""
import collections
import re
import sys

MODES = ("func", "shift")
CORNERS = ("fast", "slow")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$")


def read_report(path):
    slacks = {}
    text = open(path).read()
    if "min_delay/hold" not in text and "No paths found" not in text:
        sys.exit(f"hold_causes: {path} holds no hold report")
    for line in text.splitlines():
        match = ENDPOINT.match(line.strip())
        if match:
            slacks[match[1]] = float(match[4])
        elif "(VIOLATED)" in line:
            sys.exit(f"hold_causes: unreadable line in {path}: {line[:80]}")
    return slacks


def read_slacks(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0] != "buffer\tslack":
        sys.exit(f"hold_causes: {path} has no slack table")
    slacks = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"hold_causes: unreadable line in {path}: {line[:80]}")
        slacks[fields[0]] = float(fields[1]) if fields[1] else None
    return slacks


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_causes.py WORK")
    work = sys.argv[1]
    bare = {(mode, corner): read_report(f"{work}/bare_{mode}_{corner}.rpt") for mode in MODES for corner in CORNERS}
    through = {(mode, corner): read_slacks(f"{work}/bare_{mode}_{corner}.tsv") for mode in MODES for corner in CORNERS}

    lines = open(f"{work}/buffers.tsv").read().splitlines()
    if not lines or not lines[0].startswith("buffer\tmaster\tclass"):
        sys.exit(f"hold_causes: {work}/buffers.tsv has no buffer table")
    by_class = collections.Counter()
    by_demand = collections.Counter()
    by_master = collections.Counter()
    gates = collections.Counter()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"hold_causes: unreadable line: {line[:80]}")
        name, master, kind, endpoints, same_gate = fields
        by_class[kind] += 1
        by_master[(kind, master)] += 1
        if kind in ("scan_shift", "mixed"):
            gates[(kind, same_gate or "not a flop")] += 1
        if any(name not in slacks for slacks in through.values()):
            sys.exit(f"hold_causes: {name} has no bare slack")
        demanded = [f"{mode} {corner}" for mode in MODES for corner in CORNERS
                    if through[(mode, corner)][name] is not None and through[(mode, corner)][name] < 0]
        untimed = all(slacks[name] is None for slacks in through.values())
        by_demand[(kind, ", ".join(demanded) or ("untimed" if untimed else "margin only"))] += 1

    total = sum(by_class.values())
    print(f"repair buffers {total}")
    print("\nclass\tbuffers")
    for kind, count in by_class.most_common():
        print(f"{kind}\t{count}")
    print("\nclass\tbare hold miss in\tbuffers")
    for (kind, demand), count in sorted(by_demand.items()):
        print(f"{kind}\t{demand}\t{count}")
    print("\nclass\tmaster\tbuffers")
    for (kind, master), count in sorted(by_master.items()):
        print(f"{kind}\t{master}\t{count}")
    print("\nshift path\tclock gates of the two flops\tbuffers")
    for (kind, gate), count in sorted(gates.items()):
        print(f"{kind}\t{gate}\t{count}")
    for (mode, corner), slacks in sorted(bare.items()):
        worst = min(slacks.values()) if slacks else 0.0
        print(f"\nbare paths {mode} {corner}: {len(slacks)} hold misses, worst {worst:.1f} ps")


main()
