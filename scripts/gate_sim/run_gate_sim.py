#!/usr/bin/env python3
"""Gate-level runs of a routed netlist with its extracted delays: the bench's tests and scan shift, at SS and FF."""

import argparse
import concurrent.futures
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH_TESTS = ("reset_core", "reset_reg", "reset_both", "regport", "control", "workload")
CORNERS = {"slow": ("SS", "max"), "fast": ("FF", "min")}
# a little above the specification's 5 ns, so that the register clock's phase against clk_core moves in every run;
# each run must see it move through one whole clk_core period at least
REG_PERIOD_NS = 5.006
PHASE_SWEEP_PERIODS = 1.0
# the bench's clk_reg starts 0.3 ns late; the scan bench's starts a quarter period late
BENCH_REG_START_NS = 0.3
SCAN_PERIOD_NS = 10.0


def bench_time(value_ns):
    # the bench rounds each half period to its precision of 1 ps
    return round(value_ns * 1000.0 + 1.0e-9) / 1000.0


def read_arrivals(path):
    means = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("clk_core", "clk_reg"):
            raise ValueError(f"{path}: can't read '{line}'")
        means[fields[0]] = float(fields[2]) / 1000.0
    if set(means) != {"clk_core", "clk_reg"}:
        raise ValueError(f"{path}: both clocks are needed")
    return means


def read_synchronizers(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    if not names:
        raise ValueError(f"{path} lists no synchronizer")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--netlist", required=True, help="the netlist with its start state")
    parser.add_argument("--scan-netlist", required=True, help="the final netlist, whose scan flops the scan run counts")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True, nargs="+", help="cell and macro models")
    parser.add_argument("--bench", required=True, nargs="+", help="the bench's files, top last")
    parser.add_argument("--scan-bench", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--sdf", required=True, nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--arrivals", required=True, nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--period", required=True, type=float, help="signed-off clk_core period in ns")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command template with {files} {bench} {defines} {delays} {scope} {sdf} {report}")
    parser.add_argument("--define-flag", required=True)
    parser.add_argument("--reader", required=True, help="command that reads a run's LOG and REPORT")
    parser.add_argument("--scan-runner", required=True, help="the scan shift script")
    parser.add_argument("--runs", default="all", help="all, or CORNER:TEST,... with TEST a bench test or scan")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    args = parser.parse_args()

    started = time.monotonic()
    args.work.mkdir(parents=True, exist_ok=True)
    try:
        arrivals = {corner: read_arrivals(path) for corner, path in zip(CORNERS, args.arrivals)}
        synchronizers = read_synchronizers(args.synchronizers)
    except (OSError, ValueError) as error:
        print(f"gate-sim FAIL: {error}")
        return 1
    sdf = dict(zip(CORNERS, args.sdf))
    for path in list(sdf.values()) + [args.netlist, args.scan_netlist, args.chains, args.harness, args.scan_bench] + args.models + args.bench:
        if not Path(path).exists():
            print(f"gate-sim FAIL: {path} is missing")
            return 1
    # every listed synchronizer flop must be in the netlist
    netlist_text = Path(args.scan_netlist).read_text()
    for name in synchronizers:
        if not re.search(r"\\" + re.escape(name) + r"\$_\w+_ ", netlist_text):
            print(f"gate-sim FAIL: synchronizer flop {name} is not in {args.scan_netlist}")
            return 1

    runs = [(corner, test) for corner in CORNERS for test in BENCH_TESTS + ("scan",)]
    if args.runs != "all":
        wanted = [tuple(item.split(":")) for item in args.runs.split(",")]
        unknown = [item for item in wanted if item not in runs]
        if unknown:
            print(f"gate-sim FAIL: unknown runs {unknown}")
            return 1
        runs = wanted

    defines = " ".join(args.define_flag + name for name in args.define)

    def simulate(corner, test):
        work = args.work / f"{corner}_{test}"
        work.mkdir(parents=True, exist_ok=True)
        log = work / "simulation.log"
        report = work / "violations.tsv"
        for stale in (log, report):
            stale.unlink(missing_ok=True)
        means = arrivals[corner]
        if test == "scan":
            period = SCAN_PERIOD_NS
            clocks = (f"+core_period_ns={period} +core_first_rise_ns={period / 2} +core_advance_ns={means['clk_core']:.4f} "
                      f"+reg_period_ns={period} +reg_first_rise_ns={period / 4 + period / 2} +reg_advance_ns={means['clk_reg']:.4f}")
            command = args.simulator.format(files=work / "files.f", bench="scan_shift_tb",
                                            defines=f"{defines} {args.define_flag}GATE_SIM_BENCH=scan_shift_tb".strip(),
                                            delays=CORNERS[corner][1], scope="scan_shift_tb.dut", sdf=sdf[corner], report=report)
            command = (f"python3 {args.scan_runner} --netlist {args.scan_netlist} --chains {args.chains} --work {work} "
                       f"--core-period {period} --reg-period {period} "
                       f"--simulator {shlex.quote(command + ' ' + clocks)} "
                       + " ".join([args.netlist] + args.models + [args.harness, args.scan_bench]))
            output = work / "scan.log"
        else:
            core = 2 * bench_time(args.period / 2)
            reg = 2 * bench_time(REG_PERIOD_NS / 2)
            clocks = (f"+core_period_ns={core:.4f} +core_first_rise_ns={core / 2:.4f} +core_advance_ns={means['clk_core']:.4f} "
                      f"+reg_period_ns={reg:.4f} +reg_first_rise_ns={BENCH_REG_START_NS + reg / 2:.4f} "
                      f"+reg_advance_ns={means['clk_reg']:.4f}")
            (work / "files.f").write_text("\n".join(args.models + [args.netlist] + args.bench + [args.harness]) + "\n")
            command = args.simulator.format(files=work / "files.f", bench="rebun_tlp_tb",
                                            defines=f"{defines} {args.define_flag}GATE_SIM_REG_PERIOD=reg_period".strip(),
                                            delays=CORNERS[corner][1], scope="rebun_tlp_tb.dut", sdf=sdf[corner], report=report)
            command += f" +test={test} +period_ns={args.period} {clocks}"
            output = log
        begun = time.monotonic()
        try:
            with open(output, "w") as stream:
                status = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return judge(corner, test, work, None, time.monotonic() - begun, f"timed out after {args.timeout} s")
        return judge(corner, test, work, status, time.monotonic() - begun, None)

    def judge(corner, test, work, status, seconds, problem):
        log = work / "simulation.log"
        report = work / "violations.tsv"
        result = {"corner": corner, "test": test, "seconds": seconds, "problems": [], "line": "",
                  "counted": 0, "excluded": {}, "startup": 0, "sweep": None}
        if problem:
            result["problems"].append(problem)
            return result
        text = log.read_text(errors="replace") if log.exists() else ""
        if test == "scan":
            scan_log = (work / "scan.log").read_text(errors="replace").splitlines()
            result["line"] = scan_log[-1] if scan_log else ""
            if status != 0 or not result["line"].startswith("scan-sim PASS"):
                result["problems"].append(f"scan shift: {result['line'] or 'no result'}")
        else:
            lines = text.splitlines()
            passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
            found = [line for line in lines if re.search(r"\d+ beats accepted in \d+ clk_core cycles", line)]
            result["line"] = found[-1] if found else ""
            if not passed:
                errors = [line for line in lines if line.startswith("ERROR")]
                result["problems"].append(f"bench: {errors[0] if errors else 'no BENCH PASS'}")
        sweep = re.search(r"^GATE_SIM clk_reg phase against clk_core moved ([\d.]+) clk_core periods over (\d+) clk_reg cycles",
                          text, re.M)
        if sweep:
            result["sweep"] = float(sweep.group(1))
        elif test != "scan":
            result["problems"].append("the register clock's phase line is missing from the log")
        if test != "scan" and sweep and result["sweep"] < PHASE_SWEEP_PERIODS:
            result["problems"].append(f"the register clock's phase moved {result['sweep']:.3f} clk_core periods, "
                                      f"less than {PHASE_SWEEP_PERIODS:.0f}")
        edge = re.search(r"^GATE_SIM first clock edge at the ports ([\d.]+) ns", text, re.M)
        periods = re.search(r"^GATE_SIM clocks: clk_core period ([\d.]+) ns", text, re.M)
        if not edge or not periods:
            result["problems"].append("the clocks' set-up lines are missing from the log")
            return result
        # the first edge meets the start state still settling from time zero
        settled_fs = (float(edge.group(1)) + float(periods.group(1))) * 1.0e6
        reader = subprocess.run(f"{args.reader} {log} {report}", shell=True, capture_output=True, text=True)
        if reader.returncode != 0:
            result["problems"].append((reader.stdout + reader.stderr).strip().splitlines()[-1])
            return result
        for line in reader.stdout.splitlines():
            fields = line.split()
            if fields[0] != "violation":
                continue
            _, at, reference, instance, check = fields
            flop = re.sub(r"\$_\w+_$", "", instance.split(".", 2)[-1] if instance.startswith(("rebun_tlp_tb.dut.", "scan_shift_tb.dut.")) else instance)
            if int(reference) < settled_fs:
                result["startup"] += 1
            elif flop in synchronizers:
                result["excluded"][flop] = result["excluded"].get(flop, 0) + 1
            else:
                result["counted"] += 1
                if len(result["problems"]) < 5:
                    result["problems"].append(f"{check} violation at {flop}, {int(at) / 1.0e6:.3f} ns")
        return result

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, corner, test) for corner, test in runs]
        for future in futures:
            results.append(future.result())

    # summary
    rows = [f"# clk_reg at {2 * bench_time(REG_PERIOD_NS / 2):.3f} ns in the bench's runs, {SCAN_PERIOD_NS:.0f} ns in the scan shift; "
            f"phase: how many clk_core periods the register clock's phase moved through",
            f"{'corner':6} {'run':10} {'result':6} {'seconds':>7} {'counted':>7} {'synchronizers':>13} {'first edge':>10} "
            f"{'phase':>6}  line"]
    failed = 0
    for result in results:
        ok = not result["problems"]
        failed += not ok
        excluded = sum(result["excluded"].values())
        rows.append(f"{CORNERS[result['corner']][0]:6} {result['test']:10} {'pass' if ok else 'FAIL':6} {result['seconds']:7.0f} "
                    f"{result['counted']:7d} {excluded:13d} {result['startup']:10d} "
                    f"{'-' if result['sweep'] is None else format(result['sweep'], '.2f'):>6}  {result['line']}")
        for problem in result["problems"]:
            rows.append(f"    {problem}")
        for flop, count in sorted(result["excluded"].items()):
            rows.append(f"    excluded: {count} at {flop}")
    summary = "\n".join(rows)
    (args.work / "summary.txt").write_text(summary + "\n")
    print(summary)
    elapsed = time.monotonic() - started
    if failed:
        print(f"gate-sim {args.name} FAIL: {failed} of {len(results)} runs ({elapsed:.0f} s)")
        return 1
    print(f"gate-sim {args.name} PASS: {len(results)} runs ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
