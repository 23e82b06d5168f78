#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the placed netlist and check what comes out."""

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

CHAIN_COUNT = 12
CLOCKS = ("clk_core", "clk_reg")
PATTERN_LENGTH = 16 * 16 + 64


def read_chains(path):
    chains = {}
    names = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith(" "):
            if current is None:
                raise ValueError(f"{path}: flop listed before any chain")
            names[current] += 1
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"{path}: cannot read chain line '{line}'")
        index, clock, length, inverted = int(fields[0]), fields[1], int(fields[2]), int(fields[3])
        if index in chains:
            raise ValueError(f"{path}: chain {index} listed twice")
        if clock not in CLOCKS:
            raise ValueError(f"{path}: chain {index} on unknown clock {clock}")
        if length < 1:
            raise ValueError(f"{path}: chain {index} has a length of {length}")
        chains[index] = {"clock": clock, "length": length, "inverted": inverted}
        names[index] = 0
        current = index
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ValueError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for index, chain in chains.items():
        if names[index] and names[index] != chain["length"]:
            raise ValueError(f"{path}: chain {index} lists {names[index]} flops for a length of {chain['length']}")
    return chains


def pattern(rng):
    # walking one through a 16-bit word, then a random 64-bit word
    bits = []
    for position in range(16):
        bits.extend("1" if bit == position else "0" for bit in range(16))
    bits.extend(rng.choice("01") for _ in range(64))
    return "".join(bits)


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def find_pattern(actual, sources, cycles, minimum_overlap):
    for length in range(1, cycles - minimum_overlap + 2):
        observed = actual[length - 1:cycles]
        for source, stimulus in sources.items():
            sent = stimulus[:cycles - length + 1]
            if observed == sent:
                return source, length, 0
            if observed == invert(sent):
                return source, length, 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command line that compiles and runs WORK/files.f with top scan_shift_tb")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-prefix", default="spare_", help="spare flops, which no chain takes")
    parser.add_argument("--core-period", type=float, default=10.0, help="ns")
    parser.add_argument("--reg-period", type=float, default=10.0, help="ns")
    parser.add_argument("sources", nargs="+", help="netlist, cell and macro models and the testbench, in compile order")
    args = parser.parse_args()

    started = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    def fail(reason):
        print(f"scan-sim FAIL: {reason} ({time.monotonic() - started:.1f} s)")
        sys.exit(1)

    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        fail(str(error))

    # every scan flop of the netlist but the spares must sit on a chain
    netlist_flops = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            match = re.match(r"\s*SDFH\w*_ASAP7_75t_\w+\s+(\S+)", line)
            if match and not match.group(1).startswith(args.spare_prefix):
                netlist_flops += 1
    chain_flops = sum(chain["length"] for chain in chains.values())
    if netlist_flops != chain_flops:
        fail(f"netlist has {netlist_flops} scan flops, chains hold {chain_flops}")

    # stimulus
    rng = random.Random(args.seed)
    cycles = {}
    for clock in CLOCKS:
        lengths = [chain["length"] for chain in chains.values() if chain["clock"] == clock]
        cycles[clock] = max(lengths) + PATTERN_LENGTH if lengths else 0
    depth = max(cycles.values()) + 1
    for index in range(CHAIN_COUNT):
        chain = chains[index]
        bits = pattern(rng)
        bits += "".join(rng.choice("01") for _ in range(depth - len(bits)))
        chain["stimulus"] = bits

    stimulus_file = work / "stimulus.txt"
    response_file = work / "response.txt"
    with open(stimulus_file, "w") as out:
        for cycle in range(depth):
            out.write("".join(chains[index]["stimulus"][cycle] for index in reversed(range(CHAIN_COUNT))) + "\n")
    reg_mask = "".join("1" if chains[index]["clock"] == "clk_reg" else "0" for index in reversed(range(CHAIN_COUNT)))

    setup = work / "scan_shift_setup.sv"
    setup.write_text(
        "package scan_shift_setup;\n"
        "  timeunit 1ns;\n"
        "  timeprecision 1ps;\n"
        f"  localparam int CORE_CYCLES = {cycles['clk_core']};\n"
        f"  localparam int REG_CYCLES = {cycles['clk_reg']};\n"
        f"  localparam int STIMULUS_DEPTH = {depth};\n"
        f"  localparam logic [11:0] REG_CHAINS = 12'b{reg_mask};\n"
        f"  localparam real CORE_PERIOD = {args.core_period};\n"
        f"  localparam real REG_PERIOD = {args.reg_period};\n"
        f"  localparam string STIMULUS_FILE = \"{stimulus_file}\";\n"
        f"  localparam string RESPONSE_FILE = \"{response_file}\";\n"
        "endpackage\n")
    (work / "files.f").write_text("\n".join([str(setup)] + args.sources) + "\n")

    # simulation
    response_file.unlink(missing_ok=True)
    simulation_log = work / "simulation.log"
    simulation_start = time.monotonic()
    with open(simulation_log, "w") as log:
        status = subprocess.run(args.simulator, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    simulation_time = time.monotonic() - simulation_start
    if status != 0:
        print("\n".join(simulation_log.read_text().splitlines()[-15:]))
        fail(f"the simulator exited with {status}, see {simulation_log}")
    if not response_file.exists():
        fail(f"the simulation wrote no {response_file}")

    # responses by clock, cycle 1 first
    observed = {clock: [] for clock in CLOCKS}
    ended = False
    for line in response_file.read_text().splitlines():
        fields = line.split()
        if fields == ["end"]:
            ended = True
            continue
        if len(fields) != 3 or fields[0] not in ("core", "reg"):
            fail(f"{response_file}: unexpected line '{line}'")
        clock = "clk_core" if fields[0] == "core" else "clk_reg"
        if int(fields[1]) != len(observed[clock]) + 1 or len(fields[2]) != CHAIN_COUNT:
            fail(f"{response_file}: unexpected line '{line}'")
        observed[clock].append(fields[2].lower())
    if not ended:
        fail(f"{response_file} ends early")
    for clock in CLOCKS:
        if len(observed[clock]) != cycles[clock]:
            fail(f"{len(observed[clock])} {clock} cycles recorded, {cycles[clock]} expected")

    # comparison
    # the output after shift edge k carries the bit sent before edge k - length + 1
    compared = mismatches = unknown = 0
    failed = []
    for index in range(CHAIN_COUNT):
        chain = chains[index]
        clock, length, inverted = chain["clock"], chain["length"], chain["inverted"]
        total = cycles[clock]
        actual = "".join(word[CHAIN_COUNT - 1 - index] for word in observed[clock])
        sent = chain["stimulus"][:total - length + 1]
        expected = invert(sent) if inverted else sent
        received = actual[length - 1:total]
        chain_mismatches = sum(1 for got, want in zip(received, expected) if got != want)
        chain_unknown = sum(1 for got in received if got not in "01")
        compared += len(expected)
        mismatches += chain_mismatches
        unknown += chain_unknown
        summary = (f"chain {index:2d} {clock} length {length} inverted {inverted}: "
                   f"{len(expected)} bits compared, {chain_mismatches} mismatches, {chain_unknown} unknown")
        if chain_mismatches:
            failed.append(index)
            sources = {other: chains[other]["stimulus"] for other in chains if chains[other]["clock"] == clock}
            found = find_pattern(actual, sources, total, 64)
            if found is None:
                summary += ", no pattern found at the output"
            else:
                source, found_length, found_inverted = found
                summary += f", scan_in[{source}] found after {found_length} flops, inverted {found_inverted}"
            first = next(position for position, (got, want) in enumerate(zip(received, expected)) if got != want)
            summary += f", first at {clock} cycle {length + first}"
        print(summary)

    figures = (f"{CHAIN_COUNT} chains, {chain_flops} flops, {compared} bits compared, {mismatches} mismatches, "
               f"{unknown} unknown, {cycles['clk_core']} clk_core and {cycles['clk_reg']} clk_reg cycles, "
               f"simulation {simulation_time:.1f} s, total {time.monotonic() - started:.1f} s")
    if failed:
        print(f"scan-sim FAIL: chains {', '.join(str(index) for index in failed)}; {figures}")
        sys.exit(1)
    print(f"scan-sim PASS: {figures}")


if __name__ == "__main__":
    main()
