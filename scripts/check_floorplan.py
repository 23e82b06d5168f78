#!/usr/bin/env python3
"""Hold a placed Rebun-TLP layout to its floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.6
ASPECT_TOLERANCE = 0.1
BANK = "fakeregfile_128x64"
BANK_COUNT = 8
HALO = 1.08
MIN_CHANNEL = 14.0 + 2 * HALO
M5_PITCH = 0.048
CORE_CHAINS = 11
TOP_LAYER = 7
CLOCK_CORNER_SHARE = 0.1
SOUTH_PORT_SHARE = 0.33


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}, "special_layers": set()}
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = match.groups()
        x0 = float(x) / units
        y0 = float(y) / units
        width = int(count_x) * float(step_x) / units
        design["rows"].append((x0, y0, x0 + width, y0 + 0.27))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            status, x, y, orientation = place.groups()
            design["components"][name] = (master, float(x) / units, float(y) / units, orientation, status)
        else:
            design["components"][name] = (master, None, None, None, "UNPLACED")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(PLACED|FIXED) \( (\S+) (\S+) \)", block)
        if place:
            design["pins"][name] = (layer.group(1) if layer else None, float(place.group(2)) / units, float(place.group(3)) / units)
        else:
            design["pins"][name] = (layer.group(1) if layer else None, None, None)

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages.group(1), re.S):
            kind = "soft" if "SOFT" in match.group(1) else "hard"
            box = tuple(float(value) / units for value in match.groups()[1:])
            design["blockages"].append((kind, box))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"\b(M\d+)\b", special.group(1)))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for block in re.split(r"\n\s*- ", nets)[1:]:
        head = block.split("\n", 1)[0]
        name = head.split()[0]
        connections = re.split(r"\s\+\s", block.split(";")[0])[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", connections)
    return design


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 99


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, message):
        print(("pass  " if passed else "FAIL  ") + message)
        if not passed:
            self.failures.append(message)


def check_outline(design, sizes, report, target):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    width = core[2] - core[0]
    height = core[3] - core[1]
    area = 0.0
    for master, *_ in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            report.check(False, f"no LEF size for {master}")
            continue
        size_x, size_y = sizes[master]
        area += size_x * size_y
    utilization = area / (width * height)
    report.check(abs(utilization - target.utilization) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1%} of a {width:.2f} x {height:.2f} um core (target {target.utilization:.0%})")
    report.check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE, f"aspect {width / height:.3f} (target {ASPECT})")
    if target.max_die_area:
        die_area = (die_x1 - die_x0) * (die_y1 - die_y0)
        report.check(die_area <= target.max_die_area,
                     f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, {die_area:,.1f} um2 (at most {target.max_die_area:,.0f})")
    return core


def check_banks(design, sizes, core, report):
    banks = [(name, x, y, orientation) for name, (master, x, y, orientation, status) in design["components"].items()
             if master == BANK]
    report.check(len(banks) == BANK_COUNT, f"{len(banks)} banks placed")
    if not banks:
        return []
    width, height = sizes[BANK]
    channels = []
    for row_name, edge in (("south", core[1]), ("north", core[3] - height)):
        row = sorted((bank for bank in banks if abs(bank[2] - edge) < 0.001), key=lambda bank: bank[1])
        report.check(len(row) == BANK_COUNT // 2, f"{len(row)} banks flush with the {row_name} core edge")
        for index, (name, x, y, orientation) in enumerate(row):
            expected = "FN" if index % 2 == 0 else "N"
            report.check(orientation == expected, f"{name} at ({x:.2f}, {y:.2f}) is {orientation}, expected {expected}")
        for left, right in zip(row[0::2], row[1::2]):
            gap = right[1] - (left[1] + width)
            report.check(gap >= MIN_CHANNEL, f"channel of {gap:.2f} um between the pin edges of {left[0]} and {right[0]}")
            channels.append((left[1] + width, right[1], row_name, y))
        for right, left in zip(row[1::2], row[2::2]):
            gap = left[1] - (right[1] + width)
            report.check(0 <= gap < 2 * M5_PITCH or gap >= MIN_CHANNEL, f"back-to-back gap of {gap:.2f} um between {right[0]} and {left[0]}")
    for name, x, y, orientation in banks:
        crowded = [row for row in design["rows"]
                   if row[0] < x + width + HALO - 0.001 and row[2] > x - HALO + 0.001
                   and row[1] < y + height + HALO - 0.001 and row[3] > y - HALO + 0.001]
        report.check(not crowded, f"halo of {HALO} um around {name} is free of rows")
    return channels


def check_keepouts(design, channels, sizes, report):
    height = sizes[BANK][1]
    soft = [box for kind, box in design["blockages"] if kind == "soft"]
    for x0, x1, row_name, y in channels:
        mouth = y + height if row_name == "south" else y
        covered = [box for box in soft if box[0] <= x0 + 0.001 and box[2] >= x1 - 0.001 and box[1] < mouth < box[3]]
        report.check(bool(covered), f"soft blockage over the {row_name} channel mouth at x {x0:.2f} to {x1:.2f}")


def check_pins(design, report):
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    def edge(x, y):
        if abs(x - die_x0) < 0.5:
            return "west"
        if abs(x - die_x1) < 0.5:
            return "east"
        if abs(y - die_y0) < 0.5:
            return "south"
        if abs(y - die_y1) < 0.5:
            return "north"
        return "inside"

    misplaced = defaultdict(list)
    for name, (layer, x, y) in design["pins"].items():
        if x is None:
            if name not in ("VDD", "VSS"):
                misplaced["unplaced"].append(name)
            continue
        if name in ("VDD", "VSS"):
            continue
        side = edge(x, y)
        base = name.split("[")[0]
        if base.startswith("s_axis_"):
            wanted = side == "west"
        elif base.startswith("operand_"):
            wanted = side == "east"
        elif base in ("clk_core", "rst_core_n"):
            wanted = side == "west" and y - die_y0 < CLOCK_CORNER_SHARE * (die_y1 - die_y0)
        elif base in ("clk_reg", "rst_reg_n"):
            wanted = side == "south" and x - die_x0 < CLOCK_CORNER_SHARE * (die_x1 - die_x0)
        elif base.startswith(("reg_", "scan_")):
            wanted = side == "south" and x - die_x0 < SOUTH_PORT_SHARE * (die_x1 - die_x0)
        else:
            wanted = False
        if not wanted:
            misplaced[name].append(f"{side} ({x:.2f}, {y:.2f})")
        if layer_number(layer) > TOP_LAYER:
            misplaced[name].append(f"on {layer}")
    report.check(not misplaced, "every pin on its edge" + ("" if not misplaced else ": " + ", ".join(
        f"{name} {' '.join(where)}" for name, where in sorted(misplaced.items())[:10])))


def check_layers(design, flow_dir, report):
    layers = design["special_layers"]
    report.check(all(layer_number(layer) <= TOP_LAYER for layer in layers), f"supply wires on {', '.join(sorted(layers))}")
    found = []
    for name in sorted(os.listdir(flow_dir)):
        if not name.endswith(".tcl"):
            continue
        with open(os.path.join(flow_dir, name)) as stream:
            for match in re.finditer(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", stream.read()):
                found.append((name, match.group(1), match.group(2)))
    report.check(bool(found), "the flow sets its routing layers")
    for name, low, high in found:
        report.check(layer_number(low) >= 1 and layer_number(high) <= TOP_LAYER, f"{name} routes signals on {low} to {high}")


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("  "):
                chains[-1]["flops"].append(line.strip())
            else:
                number, clock, length, inverted = line.split()
                chains.append({"number": int(number), "clock": clock, "length": int(length),
                               "inverted": int(inverted), "flops": []})
    return chains


def check_chains(design, chains, report, spare_prefix):
    report.check(len(chains) == CORE_CHAINS + 1, f"{len(chains)} scan chains")
    core = [chain for chain in chains if chain["clock"] == "clk_core"]
    register = [chain for chain in chains if chain["clock"] == "clk_reg"]
    report.check(len(core) == CORE_CHAINS and len(register) == 1, f"{len(core)} chains on clk_core and {len(register)} on clk_reg")
    if core:
        lengths = [chain["length"] for chain in core]
        report.check(max(lengths) - min(lengths) <= 1, f"clk_core chains of {min(lengths)} to {max(lengths)} flops")

    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    scan_flops = {name for name, (master, *_) in design["components"].items()
                  if master.startswith("SDFH") and not name.startswith(spare_prefix)}
    listed = [flop for chain in chains for flop in chain["flops"]]
    report.check(len(listed) == len(set(listed)) and set(listed) == scan_flops,
                 f"{len(set(listed))} chained flops against {len(scan_flops)} scan flops in the layout")

    clock_of = clock_roots(design, pin_net)
    for chain in chains:
        number = chain["number"]
        flops = chain["flops"]
        broken = []
        nets = buffered(design, pin_net, pin_net.get(("PIN", f"scan_in[{number}]")))
        for flop in flops:
            if pin_net.get((flop, "SI")) not in nets:
                broken.append(flop)
                break
            nets = buffered(design, pin_net, pin_net.get((flop, "QN")))
        enable_nets = buffered(design, pin_net, pin_net.get(("PIN", "scan_enable")))
        gated = {pin_net.get((owner, "Y")) for net in nets for owner, pin in design["nets"].get(net, [])
                 if pin == "A" and design["components"].get(owner, ("",))[0].startswith("AND2")
                 and pin_net.get((owner, "B")) in enable_nets}
        outputs = set().union(*(buffered(design, pin_net, net) for net in gated)) if gated else set()
        reaches = pin_net.get(("PIN", f"scan_out[{number}]")) in outputs
        domains = {clock_of.get(flop) for flop in flops}
        report.check(not broken and reaches and len(flops) == chain["length"],
                     f"chain {number} connected from scan_in[{number}] through {len(flops)} flops and the scan_enable gate to scan_out[{number}]"
                     + (f", broken at {broken[0]}" if broken else ""))
        report.check(domains == {chain["clock"]}, f"chain {number} stays on {chain['clock']} ({', '.join(sorted(str(d) for d in domains))})")
        report.check(bool(flops) and "first_stage" not in flops[-1], f"chain {number} does not end on a synchronizer's first stage")
        report.check(chain["inverted"] == chain["length"] % 2, f"chain {number} inversion recorded as {chain['inverted']}")


def buffered(design, pin_net, net):
    """The net and every net that buffers repeat it."""
    found = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current in found:
            continue
        found.add(current)
        for owner, pin in design["nets"].get(current, []):
            master = design["components"].get(owner, ("",))[0]
            if pin == "A" and master.startswith(("BUF", "HB")):
                pending.append(pin_net.get((owner, "Y")))
    return found


def clock_roots(design, pin_net):
    driver_pins = {"GCLK": "CLK", "Y": "A"}
    components = design["components"]
    roots = {}
    for name, (master, *_) in components.items():
        if not master.startswith("SDFH"):
            continue
        net = pin_net.get((name, "CLK"))
        root = None
        for _ in range(24):
            connections = design["nets"].get(net, [])
            ports = [pin for owner, pin in connections if owner == "PIN"]
            if ports:
                root = ports[0]
                break
            drivers = [(owner, pin) for owner, pin in connections
                       if pin in driver_pins and components.get(owner, ("",))[0].startswith(("ICG", "BUF", "CKINV", "HB"))]
            if not drivers:
                break
            owner, pin = drivers[0]
            net = pin_net.get((owner, driver_pins[pin]))
        roots[name] = root
    return roots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--max-die-area", type=float, default=0.0)
    parser.add_argument("--spare-prefix", default="spare_", help="spare flops, which no chain takes")
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = arguments.lef or [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")] + \
        [os.path.join(lef_dir, BANK + ".lef")]
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    report = Report()

    core = check_outline(design, sizes, report, arguments)
    channels = check_banks(design, sizes, core, report)
    check_keepouts(design, channels, sizes, report)
    check_pins(design, report)
    check_layers(design, arguments.flow, report)
    check_chains(design, read_chains(arguments.chains), report, arguments.spare_prefix)

    if report.failures:
        print(f"floorplan check: {len(report.failures)} failed")
        return 1
    print("floorplan check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
