#!/usr/bin/env python3
"""Hold the spare cells of a layout to their scheme: count, mix, spread, tied inputs, open outputs, no chain."""

import argparse
import os
import re
import sys
from collections import defaultdict

from check_floorplan import Report, read_def

KINDS = {"inv_a", "inv_b", "buf", "nand2", "nor2", "aoi21", "oai21", "ao22", "xor2", "inv_x4", "buf_x4", "flop", "clock_gate",
         "tie_a", "tie_b"}
TIES = ("tie_a", "tie_b")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
NAME = re.compile(r"^(spare_r(\d+)_c(\d+))_(\w+)$")


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[macro][pin]["direction"] = words[1]
                elif pin and len(words) >= 2 and words[0] == "USE":
                    pins[macro][pin]["use"] = words[1]
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return pins


def read_chained(path):
    chained = set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("  "):
                chained.add(line.strip())
    return chained


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--min-share", type=float, default=0.008, help="spare gates over the standard cells")
    parser.add_argument("--max-share", type=float, default=0.015)
    parser.add_argument("--max-distance", type=float, default=25.0,
                        help="um from any point of the core outside the bank rows to a cluster")
    parser.add_argument("--used", help="a metal revision's list of the spares that it uses (third column)")
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = arguments.lef or [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    lefs = lefs if arguments.lef else lefs + [os.path.join(lef_dir, "fakeregfile_128x64.lef")]
    pins = read_lef_pins(lefs)
    design = read_def(arguments.def_file)
    report = Report()
    components = design["components"]

    # clusters by name
    clusters = defaultdict(dict)
    for name, (master, x, y, orientation, status) in components.items():
        match = NAME.match(name)
        if match:
            clusters[match.group(1)][match.group(4)] = name
    spares = [name for members in clusters.values() for kind, name in members.items() if kind not in TIES]
    cells = [name for name, (master, *_) in components.items() if not master.startswith(PHYSICAL) and master in pins
             and not master.startswith("fakeregfile")]
    share = len(spares) / len(cells) if cells else 0.0
    report.check(arguments.min_share <= share <= arguments.max_share,
                 f"{len(spares)} spare gates and flops in {len(clusters)} clusters, {share:.2%} of {len(cells)} standard cells")
    odd = {cluster: sorted(KINDS ^ set(members)) for cluster, members in clusters.items() if set(members) != KINDS}
    report.check(bool(clusters) and not odd, "every cluster holds " + ", ".join(sorted(KINDS))
                 + ("" if not odd else ": " + ", ".join(f"{cluster} {kinds}" for cluster, kinds in sorted(odd.items())[:5])))

    # placement and spread
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    unplaced = [name for members in clusters.values() for name in members.values()
                if components[name][4] not in ("PLACED", "FIXED")
                or not (core[0] <= components[name][1] <= core[2] and core[1] <= components[name][2] <= core[3])]
    report.check(not unplaced, "every spare placed inside the core" + ("" if not unplaced else ": " + ", ".join(unplaced[:5])))
    centres = []
    for members in clusters.values():
        points = [(components[name][1], components[name][2]) for name in members.values() if components[name][1] is not None]
        if points:
            centres.append((sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)))
    # the rows of banks, channels included, hold only the banks' own pin registers and take no spares
    rows = {}
    for name, (master, x, y, orientation, status) in components.items():
        if master.startswith("fakeregfile") and x is not None:
            box = rows.get(y, (x, y, x + 8.36, y + 33.6))
            rows[y] = (min(box[0], x), y, max(box[2], x + 8.36), y + 33.6)
    macros = list(rows.values())
    worst = (0.0, None)
    step = 2.0
    y = core[1] + step / 2
    while y < core[3] and centres:
        x = core[0] + step / 2
        while x < core[2]:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
                distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
                if distance > worst[0]:
                    worst = (distance, (x, y))
            x += step
        y += step
    report.check(bool(centres) and worst[0] <= arguments.max_distance,
                 f"farthest point of the core outside the bank rows is {worst[0]:.1f} um from a cluster (at most {arguments.max_distance:g})"
                 + (f", at ({worst[1][0]:.1f}, {worst[1][1]:.1f})" if worst[1] else ""))

    # tied inputs and open outputs
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    ties = {name for members in clusters.values() for kind, name in members.items() if kind in TIES}
    listed = set()
    if arguments.used:
        with open(arguments.used) as stream:
            for line in stream:
                words = line.split()
                if words and not words[0].startswith("#"):
                    listed.add(words[2])

    # spares in use, found from their connections
    def on_tie(net):
        connections = design["nets"].get(net, [])
        drivers = [owner for owner, other in connections if owner in ties]
        strangers = [owner for owner, other in connections if not NAME.match(owner)]
        return len(drivers) == 1 and not strangers

    in_use = set()
    for name in spares:
        for pin, info in pins.get(components[name][0], {}).items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if info["direction"] == "INPUT" and not on_tie(net):
                in_use.add(name)
            elif info["direction"] == "OUTPUT" and net is not None and len(design["nets"].get(net, [])) > 1:
                in_use.add(name)
    if arguments.used:
        report.check(in_use == listed, f"the spares in use are the {len(listed)} that the round lists"
                     + ("" if in_use == listed else ": in use and not listed " + ", ".join(sorted(in_use - listed)[:5])
                        + "; listed and not in use " + ", ".join(sorted(listed - in_use)[:5])))
        outputs = [name for name in sorted(listed & set(spares))
                   if not any(len(design["nets"].get(pin_net.get((name, pin)), [])) > 1
                              for pin, info in pins.get(components[name][0], {}).items() if info["direction"] == "OUTPUT")]
        report.check(not outputs, "every spare in use drives a net" + ("" if not outputs else ": " + ", ".join(outputs[:5])))
        left = defaultdict(int)
        for name in spares:
            if name not in listed:
                left[NAME.match(name).group(4)] += 1
        print(f"spare check: {len(listed)} spares in use, {len(spares) - len(listed & set(spares))} left ("
              + ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())) + ")")

    untied = []
    driven = []
    for name in spares:
        if name in listed:
            continue
        master = components[name][0]
        for pin, info in pins.get(master, {}).items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if info["direction"] == "INPUT":
                connections = design["nets"].get(net, [])
                drivers = [owner for owner, other in connections if owner in ties]
                strangers = [owner for owner, other in connections if not NAME.match(owner)]
                if len(drivers) != 1 or strangers:
                    untied.append(f"{name} {pin}")
            elif net is not None and len(design["nets"].get(net, [])) > 1:
                driven.append(f"{name} {pin}")
    report.check(not untied, f"every spare input on its cluster's tie cell" + ("" if not untied else ": " + ", ".join(untied[:5])))
    report.check(not driven, f"every spare output open" + ("" if not driven else ": " + ", ".join(driven[:5])))

    # scan chains
    chained = read_chained(arguments.chains) & set(spares)
    report.check(not chained, "no spare in a scan chain" + ("" if not chained else ": " + ", ".join(sorted(chained)[:5])))

    if report.failures:
        print(f"spare check: {len(report.failures)} failed")
        return 1
    print("spare check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
