#!/usr/bin/env python3
"""Deliberate test bugs, planted in a copy of the built layout or the sign-off configuration for the sign-off faults."""

import argparse
import os
import re
import sys
from pathlib import Path


def rewrite(path, text):
    # a new file replaces the old one, so a build file that is a link is never written through
    temporary = Path(f"{path}.fault")
    temporary.write_text(text)
    os.replace(temporary, path)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"plant: no {name} section in {path}")
    return match


def clock_root(arguments):
    text = Path(arguments.spef).read_text()
    mapped = re.search(rf"^\*(\d+) {re.escape(arguments.net)}$", text, re.M)
    name = rf"\*{mapped.group(1)}" if mapped else re.escape(arguments.net)
    net = re.search(rf"^\*D_NET {name} ", text, re.M)
    end = text.find("\n*END", net.end()) if net else -1
    resistors = text.find("\n*RES\n", net.end(), end) if net else -1
    if resistors < 0:
        sys.exit(f"plant: no resistors of {arguments.net} in {arguments.spef}")
    start = resistors + len("\n*RES\n")

    def scale(line):
        fields = line.group(0).split()
        fields[3] = f"{float(fields[3]) * arguments.factor:g}"
        return " ".join(fields)

    scaled, count = re.subn(r"^\d+ \S+ \S+ \S+$", scale, text[start:end + 1], flags=re.M)
    if not count:
        sys.exit(f"plant: no resistors of {arguments.net} in {arguments.spef}")
    rewrite(arguments.spef, text[:start] + scaled + text[end + 1:])
    print(f"plant: {count} resistors of {arguments.net} scaled by {arguments.factor:g}")


def slvt(arguments):
    text = Path(arguments.def_file).read_text()
    components = section(text, "COMPONENTS", arguments.def_file)
    lines = components.group(1).split("\n")
    changed = 0
    for index, line in enumerate(lines):
        if index % arguments.every == 0 and re.match(r"\s*- \S+ (?!TAPCELL|FILLER|DECAP)\S+_ASAP7_75t_L ", line):
            lines[index] = re.sub(r"_ASAP7_75t_L ", "_ASAP7_75t_SL ", line, count=1)
            changed += 1
    if not changed:
        sys.exit(f"plant: no LVT cell in {arguments.def_file}")
    rewrite(arguments.def_file, text[:components.start(1)] + "\n".join(lines) + text[components.end(1):])
    print(f"plant: {changed} cells set to SLVT masters")


def move_bank(arguments):
    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = section(text, "COMPONENTS", arguments.def_file)
    bank = re.search(rf"^(\s*- \S+ {arguments.master} \+ (?:FIXED|PLACED) \( \S+ )(\S+)( \))",
                     components.group(1), re.M)
    if not bank:
        sys.exit(f"plant: no placed {arguments.master} in {arguments.def_file}")
    y = int(bank.group(2)) + round(arguments.north * units)
    start = components.start(1)
    rewrite(arguments.def_file, text[:start + bank.start(2)] + str(y) + text[start + bank.end(2):])
    print(f"plant: {bank.group(1).split()[1]} moved {arguments.north} um north")


def swap_scan_inputs(arguments):
    text = Path(arguments.netlist).read_text()
    inputs = list(re.finditer(r"\.SI\(([^)]*)\)", text))
    first, second = arguments.positions
    if len(inputs) <= max(first, second):
        sys.exit(f"plant: {len(inputs)} scan inputs in {arguments.netlist}")
    low, high = inputs[first], inputs[second]
    rewrite(arguments.netlist, text[:low.start(1)] + high.group(1) + text[low.end(1):high.start(1)]
            + low.group(1) + text[high.end(1):])
    print(f"plant: scan inputs {low.group(1)} and {high.group(1)} exchanged")


def macro_power(arguments):
    text = Path(arguments.config).read_text()
    key = re.escape(f"macro_mw.{arguments.macro}")
    changed, count = re.subn(rf"^({key}\s*=\s*)\S+", rf"\g<1>{arguments.milliwatts:g}", text, flags=re.M)
    if not count:
        sys.exit(f"plant: no macro_mw.{arguments.macro} in {arguments.config}")
    rewrite(arguments.config, changed)
    print(f"plant: macro_mw.{arguments.macro} set to {arguments.milliwatts:g}")


def untie_spare(arguments):
    text = Path(arguments.def_file).read_text()
    nets = section(text, "NETS", arguments.def_file)
    connection = re.search(rf" \( {re.escape(arguments.instance)} {re.escape(arguments.pin)} \)", nets.group(1))
    if not connection:
        sys.exit(f"plant: {arguments.instance} {arguments.pin} is on no net of {arguments.def_file}")
    start = nets.start(1)
    rewrite(arguments.def_file, text[:start + connection.start()] + text[start + connection.end():])
    print(f"plant: {arguments.instance} {arguments.pin} taken off its net")


def drop_line(arguments):
    lines = Path(arguments.file).read_text().splitlines(keepends=True)
    kept = [line for line in lines if arguments.word not in line.split()]
    if len(kept) != len(lines) - 1:
        sys.exit(f"plant: {arguments.word} is not on exactly one line of {arguments.file}")
    rewrite(arguments.file, "".join(kept))
    print(f"plant: the line of {arguments.word} taken out of {arguments.file}")


def sdf_name(pin):
    instance, _, port = pin.rpartition("/")
    return re.sub(r"([.\[\]$])", r"\\\1", instance) + "." + port


def timing_path(path):
    import json
    checks = json.loads(Path(path).read_text()).get("checks", [])
    if len(checks) != 1 or not checks[0].get("source_path"):
        sys.exit(f"plant: {path} holds no single timing path")
    return checks[0]


def shift_values(entry, change):
    def shifted(match):
        return "(" + "::".join(f"{change(float(value)):.3f}" if value else "" for value in match.group(1).split("::")) + ")"
    return re.sub(r"\(([-\d.:]+)\)", shifted, entry)


def cell_block(text, instance):
    start = text.find(f"(INSTANCE {instance})")
    if start < 0:
        sys.exit(f"plant: no cell {instance} in the SDF")
    end = text.find("(CELL", start)
    return start, (end if end > 0 else len(text))


def sdf_late(arguments):
    # the last wire into the endpoint is lengthened until the data reach the middle of its setup window
    path = timing_path(arguments.path)
    pins = [point["pin"] for point in path["source_path"]]
    capture_ps = float(Path(f"{arguments.path}.clock").read_text().split()[0])
    target_ps = capture_ps + arguments.period_ps - path["margin"] * 1.0e12 / 2.0
    added = target_ps - path["data_arrival_time"] * 1.0e12
    text = Path(arguments.sdf).read_text()
    wire = re.compile(rf"\(INTERCONNECT {re.escape(sdf_name(pins[-2]))} {re.escape(sdf_name(pins[-1]))} [^\n]*\)")
    found = wire.findall(text)
    if len(found) != 1:
        sys.exit(f"plant: {len(found)} wires from {pins[-2]} to {pins[-1]} in the SDF")
    text = wire.sub(lambda match: shift_values(match.group(0), lambda value: value + added), text, count=1)
    rewrite(arguments.sdf, text)
    print(f"plant: {added:.1f} ps added to the wire into {pins[-1]}, which now arrives at {target_ps:.1f} ps")


def sdf_short(arguments):
    # every cell and wire of the path from the launching clock pin to the endpoint takes no time
    path = timing_path(arguments.path)
    pins = [path["source_clock_path"][-1]["pin"]] + [point["pin"] for point in path["source_path"]]
    text = Path(arguments.sdf).read_text()
    zeroed = 0
    for source, load in zip(pins, pins[1:]):
        source_instance, _, source_port = source.rpartition("/")
        load_instance, _, load_port = load.rpartition("/")
        if source_instance == load_instance:
            instance = sdf_name(source).rpartition(".")[0]
            start, end = cell_block(text, instance)
            arc = re.compile(rf"\(IOPATH (?:\((?:posedge|negedge) )?{re.escape(source_port)}\)? {re.escape(load_port)} [^\n]*\)")
            block, count = arc.subn(lambda match: shift_values(match.group(0), lambda value: 0.0), text[start:end])
            text = text[:start] + block + text[end:]
        else:
            wire = re.compile(rf"\(INTERCONNECT {re.escape(sdf_name(source))} {re.escape(sdf_name(load))} [^\n]*\)")
            text, count = wire.subn(lambda match: shift_values(match.group(0), lambda value: 0.0), text)
        if count == 0:
            sys.exit(f"plant: no delay from {source} to {load} in the SDF")
        zeroed += count
    rewrite(arguments.sdf, text)
    print(f"plant: {zeroed} delays from {pins[0]} to {pins[-1]} set to zero")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(required=True)

    command = commands.add_parser("clock-root", help="scale the resistors of a clock port's net in a SPEF")
    command.add_argument("spef")
    command.add_argument("--net", default="clk_core")
    command.add_argument("--factor", type=float, default=1000.0)
    command.set_defaults(plant=clock_root)

    command = commands.add_parser("slvt", help="set SLVT masters on every Nth LVT cell of a DEF")
    command.add_argument("def_file")
    command.add_argument("--every", type=int, default=2)
    command.set_defaults(plant=slvt)

    command = commands.add_parser("move-bank", help="move the first bank of a DEF off its row")
    command.add_argument("def_file")
    command.add_argument("--master", default="fakeregfile_128x64")
    command.add_argument("--north", type=float, default=10.0, help="um")
    command.set_defaults(plant=move_bank)

    command = commands.add_parser("swap-scan-inputs", help="exchange the scan inputs of two flops of a netlist")
    command.add_argument("netlist")
    command.add_argument("--positions", type=int, nargs=2, default=(100, 5000))
    command.set_defaults(plant=swap_scan_inputs)

    command = commands.add_parser("macro-power", help="set a macro's added power in a sign-off configuration")
    command.add_argument("config")
    command.add_argument("--macro", default="fakeregfile_128x64")
    command.add_argument("--milliwatts", type=float, default=0.0)
    command.set_defaults(plant=macro_power)

    command = commands.add_parser("untie-spare", help="take one input of a spare cell off its tie net in a DEF")
    command.add_argument("def_file")
    command.add_argument("--instance", default="spare_r0_c0_nand2")
    command.add_argument("--pin", default="A")
    command.set_defaults(plant=untie_spare)

    command = commands.add_parser("drop-line", help="take the line that holds a word out of a list")
    command.add_argument("file")
    command.add_argument("--word", required=True)
    command.set_defaults(plant=drop_line)

    command = commands.add_parser("sdf-late", help="lengthen the last wire of a timing path in an SDF past the period")
    command.add_argument("sdf")
    command.add_argument("--path", required=True, help="the path, as the timer's JSON report")
    command.add_argument("--period-ps", type=float, required=True)
    command.set_defaults(plant=sdf_late)

    command = commands.add_parser("sdf-short", help="take every delay of a timing path in an SDF to zero")
    command.add_argument("sdf")
    command.add_argument("--path", required=True, help="the path, as the timer's JSON report")
    command.set_defaults(plant=sdf_short)

    arguments = parser.parse_args()
    arguments.plant(arguments)


if __name__ == "__main__":
    main()
