#!/usr/bin/env python3
"""Reads the simulator's SDF summary and timing-check report of one run and prints them in the project's terms.

Output lines: 'annotated FILE cells N', one 'violation TIME_FS REFERENCE_FS INSTANCE CHECK' per violation, and
'violations N'. The SDF must annotate every cell, path, wire and check, and the report must agree with the log's
count, or the script exits 1.
"""

import re
import sys
from pathlib import Path

SDF = re.compile(r"^\[sdf\] (\S+) \((\w+), scope (\S+)\): cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); "
                 r"IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); "
                 r"TIMINGCHECK (\d+) \((\d+) applied\);.*?skipped constructs (\d+); parse errors (\d+);.*?"
                 r"macro shells: (\d+)/(\d+) matched")
SUMMARY = re.compile(r"^\[tchk\] timing checks \([^,]+, unit 1fs\): (\d+) violation\(s\) on (\d+) instance\(s\)")
HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def fail(reason):
    print(f"timing report FAIL: {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: timing_report.py LOG REPORT")
    log = Path(sys.argv[1])
    report = Path(sys.argv[2])
    if not log.exists():
        fail(f"{log} is missing")
    lines = log.read_text(errors="replace").splitlines()

    annotations = [SDF.match(line) for line in lines if line.startswith("[sdf] ")]
    if not annotations or not all(annotations):
        fail(f"{log}: no SDF summary, or one that can't be read")
    for match in annotations:
        (path, _, _, matched, cells, not_found, mismatch, iopath, iopath_applied, wires, wires_applied, unresolved,
         checks, checks_applied, skipped, errors, shells, shells_matched) = match.groups()
        if (matched != cells or int(not_found) or int(mismatch) or iopath != iopath_applied or wires != wires_applied
                or int(unresolved) or checks != checks_applied or int(skipped) or int(errors) or shells != shells_matched):
            fail(f"{path} is not wholly annotated: {match.group(0)[:300]}")
        print(f"annotated {path} cells {cells}")

    summaries = [SUMMARY.match(line) for line in lines if line.startswith("[tchk] ")]
    if len(summaries) != 1 or not summaries[0]:
        fail(f"{log}: no timing-check summary, or more than one")
    expected = int(summaries[0].group(1))

    if not report.exists():
        fail(f"{report} is missing")
    rows = report.read_text().splitlines()
    if not rows or rows[0].split("\t") != HEADER:
        fail(f"{report}: unexpected header")
    count = 0
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[4].lstrip("-").isdigit():
            fail(f"{report}: can't read '{row}'")
        print(f"violation {fields[0]} {fields[4]} {fields[1]} {fields[3].lstrip('$')}")
        count += 1
    if count != expected:
        fail(f"{report} holds {count} violations, the log counts {expected}")
    print(f"violations {count}")


if __name__ == "__main__":
    main()
