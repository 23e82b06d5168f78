#!/usr/bin/env python3
"""Deliberate test bugs for the revision's own checks, planted in a copy of its DEF or netlist."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")


def write(path, text, output):
    # a new file replaces the old one, so a linked build file is never written through
    target = Path(output or path)
    temporary = target.with_name(target.name + ".damaged")
    temporary.write_text(text)
    os.replace(temporary, target)


def components(text, path):
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit(f"eco_damage: no COMPONENTS section in {path}")
    return match


def resize(arguments):
    text = Path(arguments.layout).read_text()
    section = components(text, arguments.layout)
    lines = section.group(1).split("\n")
    logical = [index for index, line in enumerate(lines)
               if re.match(r"\s*- \S+ \S+_ASAP7_75t_\w+ ", line) and not PHYSICAL_ONLY.match(line.split()[2])]
    wanted = math.ceil(len(logical) * arguments.percent / 100)
    changed = 0
    for index in logical:
        if changed == wanted:
            break
        line = lines[index]
        if re.match(r"\s*- \S+ \S+_ASAP7_75t_L ", line):
            lines[index] = line.replace("_ASAP7_75t_L ", "_ASAP7_75t_SL ", 1)
            changed += 1
    if changed < wanted:
        sys.exit(f"eco_damage: {changed} LVT cells in {arguments.layout}, {wanted} wanted")
    write(arguments.layout, text[:section.start(1)] + "\n".join(lines) + text[section.end(1):], arguments.output)
    print(f"eco_damage: {changed} of {len(logical)} cells given another master")


def move_macro(arguments):
    text = Path(arguments.layout).read_text()
    section = components(text, arguments.layout)
    macro = re.search(rf"^\s*- (\S+) {arguments.master} [^;]*?\+ (?:FIXED|PLACED) \( (\S+) \S+ \)",
                      section.group(1), re.M)
    if not macro:
        sys.exit(f"eco_damage: no placed {arguments.master} in {arguments.layout}")
    start = section.start(1) + macro.start(2)
    x = int(macro.group(2)) + arguments.east
    write(arguments.layout, text[:start] + str(x) + text[section.start(1) + macro.end(2):], arguments.output)
    print(f"eco_damage: {macro.group(1)} moved {arguments.east} database units east")


def delete_strap(arguments):
    text = Path(arguments.layout).read_text()
    grid = re.search(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS", text, re.M | re.S)
    if not grid:
        sys.exit(f"eco_damage: no SPECIALNETS section in {arguments.layout}")
    net = re.compile(rf"^\s*- {arguments.net} .*?;\n", re.M | re.S).search(text, grid.start(), grid.end())
    if not net:
        sys.exit(f"eco_damage: no special net {arguments.net} in {arguments.layout}")
    strap = re.compile(rf"^\s*NEW {arguments.layer} \d+ \+ SHAPE STRIPE \( [^)]* \) \( [^)]* \)\n", re.M)
    match = strap.search(text, net.start(), net.end())
    if not match:
        sys.exit(f"eco_damage: no {arguments.layer} strap of {arguments.net} in {arguments.layout}")
    write(arguments.layout, text[:match.start()] + text[match.end():], arguments.output)
    print(f"eco_damage: {arguments.net} strap deleted: {match.group(0).strip()}")


def invert_gate(arguments):
    text = Path(arguments.netlist).read_text()
    gate = re.search(r"^ AND2x2_ASAP7_75t_(\w+) (\S+) \(", text, re.M)
    if not gate:
        sys.exit(f"eco_damage: no AND2x2 in {arguments.netlist}")
    replaced = f" NAND2xp5_ASAP7_75t_{gate.group(1)} {gate.group(2)} ("
    write(arguments.netlist, text[:gate.start()] + replaced + text[gate.end():], arguments.output)
    print(f"eco_damage: {gate.group(2)} turned from AND2x2 into NAND2xp5")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--output", help="write here and leave the input as it is")

    command = commands.add_parser("resize", parents=[common], help="give a share of a DEF's cells the SLVT master of their kind")
    command.add_argument("layout")
    command.add_argument("--percent", type=int, default=5)
    command.set_defaults(damage=resize)

    command = commands.add_parser("move-macro", parents=[common], help="move the first macro of a DEF")
    command.add_argument("layout")
    command.add_argument("--master", default="fakeregfile_128x64")
    command.add_argument("--east", type=int, default=54, help="database units")
    command.set_defaults(damage=move_macro)

    command = commands.add_parser("delete-strap", parents=[common], help="delete one power strap of a DEF")
    command.add_argument("layout")
    command.add_argument("--net", default="VDD")
    command.add_argument("--layer", default="M5")
    command.set_defaults(damage=delete_strap)

    command = commands.add_parser("invert-gate", parents=[common], help="turn the first AND2x2 of a netlist into a NAND2xp5")
    command.add_argument("netlist")
    command.set_defaults(damage=invert_gate)

    arguments = parser.parse_args()
    arguments.damage(arguments)


if __name__ == "__main__":
    main()
