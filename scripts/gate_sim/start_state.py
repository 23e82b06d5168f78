#!/usr/bin/env python3
"""Start state of a netlist's flops for the gate-level runs.

Registers that the RTL resets start unknown, so that the run shows the reset clearing them. Registers without a
reset start from a random value, as the silicon would, so that no unknown of theirs is left for the simulator to
carry into logic that the real circuit resolves. A register bit counts as reset where synthesis of the RTL finds a
synchronous reset on it whose signal is a synchronized reset, or the OR of one with another term.
A flop that starts at 0 or 1 takes the model of that name with _start0 or _start1 added, in a copy of the netlist and
in copies of its SDF files, whose delays stay as they are.
"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

RESETS = ("core_reset", "reg_reset")
FLOP = re.compile(r"^(\s*)((?:DFFHQN|DFFHQ|DFFLQN|DFFLQ|SDFH|SDFL)\w*_ASAP7_75t_\w+)\s+(\S+)(\s*\()", re.M)
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_bits(path):
    design = json.loads(Path(path).read_text())
    module = design["modules"].get("rebun_tlp")
    if module is None:
        sys.exit(f"start_state: {path} holds no rebun_tlp")
    names = {}
    for name, net in module["netnames"].items():
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index + offset, len(net["bits"])))
    drivers = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = cell

    # the bits along the buffers that the process step leaves
    def chain(bit):
        found = [bit]
        for _ in range(100):
            cell = drivers.get(bit)
            if cell is None or cell["type"] not in ("$buf", "$pos"):
                return found
            bit = cell["connections"]["A"][cell["connections"]["Y"].index(bit)]
            found.append(bit)
        sys.exit("start_state: a loop of buffers")

    def source(bit):
        return chain(bit)[-1]

    def is_reset(bit):
        return any(name in RESETS for step in chain(bit) for name, _, _ in names.get(step, []))

    def resets_on(bit):
        if is_reset(bit):
            return True
        cell = drivers.get(source(bit))
        if cell is None or cell["type"] not in ("$logic_or", "$or", "$reduce_or"):
            return False
        return any(is_reset(b) for port, bits in cell["connections"].items()
                   if cell["port_directions"][port] == "input" for b in bits)

    bits = {}
    classes = {}
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"):
            reset = "SRST" in cell["connections"] and resets_on(cell["connections"]["SRST"][0])
            for bit in cell["connections"]["Q"]:
                if not isinstance(bit, int):
                    continue
                for name, index, width in names.get(bit, []):
                    label = f"{name}[{index}]" if width > 1 or index else name
                    bits[label] = reset
                    classes.setdefault(name, set()).add(reset)
                    if width == 1 and index == 0:
                        bits[f"{name}[0]"] = reset
        elif kind.startswith("$") and ("dff" in kind or "dlatch" in kind) and kind != "$dlatch":
            sys.exit(f"start_state: register cell {kind} is not handled")
    # a register that the RTL holds constant keeps no flop there, and has no reset
    for name, net in module["netnames"].items():
        if net["bits"] and all(isinstance(bit, str) for bit in net["bits"]):
            offset = net.get("offset", 0)
            for index in range(len(net["bits"])):
                bits.setdefault(f"{name}[{index + offset}]", False)
            bits.setdefault(name, False)

    # an unpacked array's elements come flat, so an element takes its array's class where every bit shares it
    for name, found in classes.items():
        if len(found) == 1:
            bits.setdefault(f"{name}[*]", found.pop())
    return bits


def lookup(bits, register):
    if register in bits:
        return bits[register]
    base = re.sub(r"(\[\d+\])+$", "", register)
    return bits.get(f"{base}[*]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="the RTL after synthesis's process and flatten steps, as JSON")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--sdf", nargs="*", default=[], type=Path, help="the SDF files, each copied to OUTPUT_NAME")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--unmatched", default="u_core_reset.,u_reg_reset.",
                        help="prefixes of flops with no RTL register of their own, which start random")
    parser.add_argument("--output", required=True, type=Path, help="the netlist with its start state")
    parser.add_argument("--list", required=True, type=Path, help="each flop and how it starts")
    args = parser.parse_args()

    bits = register_bits(args.rtl)
    rng = random.Random(args.seed)
    unmatched_prefixes = tuple(prefix for prefix in args.unmatched.split(",") if prefix)
    starts = {}
    missing = []
    rows = []

    def start(match):
        indent, cell, instance, opening = match.groups()
        name = instance.lstrip("\\")
        register = SUFFIX.sub("", name)
        if name.startswith(args.spare_prefix) or register.startswith(unmatched_prefixes):
            reset = False
        else:
            reset = lookup(bits, register)
        if reset is None:
            missing.append(name)
            return match.group(0)
        if reset:
            rows.append(f"{name} unknown")
            return match.group(0)
        value = rng.randrange(2)
        starts[name] = value
        rows.append(f"{name} {value}")
        return f"{indent}{cell}_start{value} {instance}{opening}"

    text = FLOP.sub(start, args.netlist.read_text())
    if missing:
        sys.exit(f"start_state: {len(missing)} flops match no RTL register, the first {missing[0]}")
    unknown = len(rows) - len(starts)
    if unknown == 0 or not starts:
        sys.exit(f"start_state: {unknown} flops unknown and {len(starts)} random is no plausible split")
    args.output.write_text(text)
    args.list.write_text("\n".join(rows) + "\n")

    # the SDF names each cell's type, which must follow the netlist
    escaped = {re.sub(r"([.\[\]$])", r"\\\1", name): value for name, value in starts.items()}
    cell = re.compile(r'\(CELLTYPE "(\w+)"\)\n  \(INSTANCE ([^)\n]*)\)')
    for path in args.sdf:
        renamed = 0

        def retype(match):
            nonlocal renamed
            value = escaped.get(match.group(2))
            if value is None:
                return match.group(0)
            renamed += 1
            return f'(CELLTYPE "{match.group(1)}_start{value}")\n  (INSTANCE {match.group(2)})'

        copy = cell.sub(retype, path.read_text())
        if renamed != len(starts):
            sys.exit(f"start_state: {path} names {renamed} of the {len(starts)} flops that start known")
        target = args.output.parent / f"{args.output.stem}_{path.name}"
        target.write_text(copy)
    print(f"start_state: {unknown} flops start unknown, {len(starts)} random (seed {args.seed})")


if __name__ == "__main__":
    main()
