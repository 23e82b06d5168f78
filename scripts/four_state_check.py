#!/usr/bin/env python3
"""Run the block from an all-X start through both resets and a few register accesses, and fail on unknown outputs."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

ACCESSES = 5


def cycle_pair(text):
    first, second = (int(value) for value in text.split(","))
    return first, second


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="name of the run, such as rtl or netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command line that compiles and runs WORK/files.f with top four_state_tb")
    parser.add_argument("--core-reset", type=cycle_pair, default=(8, 4),
                        help="low time of rst_core_n in clk_core and clk_reg cycles")
    parser.add_argument("--reg-reset", type=cycle_pair, default=(4, 4),
                        help="low time of rst_reg_n in clk_reg and clk_core cycles")
    parser.add_argument("--core-period", type=float, default=1.0, help="ns")
    parser.add_argument("--reg-period", type=float, default=5.0, help="ns")
    parser.add_argument("--cycles", type=int, default=600, help="clk_core cycles of the whole run")
    parser.add_argument("--reg-chains", default="11", help="scan chains on clk_reg, by index")
    parser.add_argument("sources", nargs="+", help="design, models and the testbench, in compile order")
    args = parser.parse_args()

    started = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    label = f"four-state {args.design}"

    def fail(reason):
        print(f"{label} FAIL: {reason} ({time.monotonic() - started:.1f} s)")
        sys.exit(1)

    reg_mask = 0
    for index in args.reg_chains.split(","):
        reg_mask |= 1 << int(index)

    report_file = work / "report.txt"
    setup = work / "four_state_setup.sv"
    setup.write_text(
        "package four_state_setup;\n"
        "  timeunit 1ns;\n"
        "  timeprecision 1ps;\n"
        f"  localparam real CORE_PERIOD = {args.core_period};\n"
        f"  localparam real REG_PERIOD = {args.reg_period};\n"
        f"  localparam int CORE_RESET_CORE_CYCLES = {args.core_reset[0]};\n"
        f"  localparam int CORE_RESET_REG_CYCLES = {args.core_reset[1]};\n"
        f"  localparam int REG_RESET_REG_CYCLES = {args.reg_reset[0]};\n"
        f"  localparam int REG_RESET_CORE_CYCLES = {args.reg_reset[1]};\n"
        f"  localparam int CORE_CYCLES = {args.cycles};\n"
        f"  localparam logic [11:0] REG_CHAINS = 12'h{reg_mask:03x};\n"
        f"  localparam string REPORT_FILE = \"{report_file}\";\n"
        "endpackage\n")
    (work / "files.f").write_text("\n".join([str(setup)] + args.sources) + "\n")

    # simulation
    report_file.unlink(missing_ok=True)
    simulation_log = work / "simulation.log"
    simulation_start = time.monotonic()
    with open(simulation_log, "w") as log:
        status = subprocess.run(args.simulator, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    simulation_time = time.monotonic() - simulation_start
    if status != 0:
        print("\n".join(simulation_log.read_text().splitlines()[-15:]))
        fail(f"the simulator exited with {status}, see {simulation_log}")
    if not report_file.exists():
        fail(f"the simulation wrote no {report_file}")

    # report
    summary = None
    unknown_signals = []
    for line in report_file.read_text().splitlines():
        fields = line.split()
        if fields[0] == "release" or fields[0] == "access":
            print(line)
        elif fields[0] == "unknown":
            unknown_signals.append(fields[1])
            print(f"unknown {fields[1]}: {fields[2]} samples, first at {fields[3]} ps")
        elif fields[0] == "summary":
            summary = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))
    if summary is None:
        fail(f"{report_file} has no summary")

    figures = (f"{summary['unknown']} of {summary['samples']} samples with an unknown output "
               f"({', '.join(unknown_signals) or 'none'}), "
               f"{summary['accesses']} register accesses, {summary['timeouts']} handshake timeouts, "
               f"{summary['core_cycles']} clk_core and {summary['reg_cycles']} clk_reg cycles, "
               f"simulation {simulation_time:.1f} s, total {time.monotonic() - started:.1f} s")
    if summary["unknown"] or summary["timeouts"] or summary["accesses"] != ACCESSES:
        print(f"{label} FAIL: {figures}")
        sys.exit(1)
    print(f"{label} PASS: {figures}")


if __name__ == "__main__":
    main()
