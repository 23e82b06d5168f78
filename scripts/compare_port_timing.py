#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

GROUPS = [
    ("s_axis inputs", r"s_axis_t(data|valid|user)(\[\d+\])?", True),
    ("s_axis_tready", r"s_axis_tready", True),
    ("operand outputs", r"operand_(data|valid|last|frame_end)(\[\d+\])?", True),
    ("operand_ready", r"operand_ready", True),
    ("reg_* inputs", r"reg_(req|write|addr|wdata)(\[\d+\])?", True),
    ("reg_* outputs", r"reg_(ack|rdata|error)(\[\d+\])?", True),
    ("scan inputs", r"scan_(in\[\d+\]|enable)", True),
    ("scan outputs", r"scan_out\[\d+\]", True),
    ("resets", r"rst_(core|reg)_n", False),
]


def number(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    if math.isinf(value) or abs(value) > 1e20:
        return None
    return value


def read_slacks(path):
    with open(path, newline="") as handle:
        return {row["port"]: {key: number(value) for key, value in row.items() if key not in ("port", "direction")}
                for row in csv.DictReader(handle, delimiter="\t")}


def group_of(port):
    for name, pattern, compared in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "untimed" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="port-path slacks of the block's views in a parent against flat timing")
    parser.add_argument("folder", type=Path, help="the parent check's folder, with view_CORNER.tsv and flat_CORNER.tsv")
    parser.add_argument("--check", action="append", dest="checks", metavar="CORNER:CHECK",
                        help="corner and check to compare, such as SS:setup (default SS:setup and FF:hold)")
    parser.add_argument("--bound", type=float, default=5.0, help="largest difference in ps that needs no explanation")
    parser.add_argument("--name", help="the name of the check in its verdict line (default the folder's name)")
    parser.add_argument("--timed", action="append", default=[], metavar="GROUP",
                        help="a port group that must be timed at every check, such as the scan ports in shift mode")
    args = parser.parse_args()
    checks = args.checks or ["SS:setup", "FF:hold"]
    names = [name for name, pattern, compared in GROUPS]
    unknown = [name for name in args.timed if name not in names]
    if unknown:
        parser.error(f"no port group {unknown}: the groups are {names}")

    rows = []
    failures = []
    credited = []
    for item in checks:
        corner, check = item.split(":")
        label = f"{corner} {check}"
        view = read_slacks(args.folder / f"view_{corner}.tsv")
        flat = read_slacks(args.folder / f"flat_{corner}.tsv")
        if not flat:
            failures.append(f"{label}: the block's flat timing has no ports")
        if set(view) != set(flat):
            failures.append(f"{label}: the parent and the block differ in ports: {sorted(set(view) ^ set(flat))[:8]}")
        strays = sorted(port for port in flat if group_of(port) is None)
        if strays:
            failures.append(f"{label}: ports in no group: {strays[:8]}")

        for name, pattern, compared in GROUPS:
            ports = sorted(port for port in flat if group_of(port) == name and port in view)
            view_worst = worst(view[port][check] for port in ports)
            flat_worst = worst(flat[port][check] for port in ports)
            uncredited = worst(flat[port][f"{check}_without_credit"] for port in ports)
            mismatched = [port for port in ports if (view[port][check] is None) != (flat[port][check] is None)]
            largest = None
            for port in ports:
                a, b = view[port][check], flat[port][check]
                if a is not None and b is not None and (largest is None or abs(a - b) > abs(largest[0])):
                    largest = (a - b, port)
            difference = None if view_worst is None or flat_worst is None else view_worst - flat_worst

            if not compared:
                verdict = "reported only"
            elif mismatched:
                verdict = "FAIL"
                failures.append(f"{label} {name}: timed on one side only: {mismatched[:8]}")
            elif difference is None and name in args.timed:
                verdict = "FAIL"
                failures.append(f"{label} {name}: untimed on both sides, and this mode must time them")
            elif difference is None:
                verdict = "untimed"
            elif abs(difference) <= args.bound:
                verdict = "ok"
            elif difference < 0 and abs(view_worst - uncredited) <= args.bound:
                verdict = f"ok, credit {flat_worst - uncredited:.1f}"
                credited.append(f"{name} at {label}")
            else:
                verdict = "FAIL"
                failures.append(f"{label} {name}: view {show(view_worst)} ps, flat {show(flat_worst)} ps "
                                f"({show(uncredited)} ps without clock reconvergence credit), "
                                f"{difference:+.1f} ps is over {args.bound:g} ps")
            port_text = "" if largest is None else f"{largest[0]:+.1f} ({largest[1]})"
            rows.append([label, name, str(len(ports)), show(view_worst), show(flat_worst), show(uncredited),
                         "" if difference is None else f"{difference:+.1f}", port_text, verdict])

    header = ["check", "ports", "count", "view (ps)", "flat (ps)", "flat, no credit", "view - flat",
              "largest by port", "verdict"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if credited:
        print(f"note: {', '.join(credited)}: the view is lower than flat timing by the clock reconvergence credit "
              f"between the launching register and the block's reference register, which a parent cannot take, "
              f"and within {args.bound:g} ps of flat timing without it")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"parent check {verdict}: {args.name or args.folder.name}, worst slack by port group, bound {args.bound:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
