#!/usr/bin/env python3
"""Each SRAM instance's power in the sign-off workload, Liberty's share plus power.macro_mw, against 3 mW."""
import sys
import tomllib

FLOOR_MW = 3.0
MACRO = "fakeregfile_128x64"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_sram_power.py SIGNOFF.toml power/instances.tsv")
    with open(sys.argv[1], "rb") as handle:
        config = tomllib.load(handle)
    added_mw = config.get("power", {}).get("macro_mw", {}).get(MACRO)
    if added_mw is None:
        sys.exit(f"check_sram_power: power.macro_mw.{MACRO} is not set in {sys.argv[1]}")

    lines = open(sys.argv[2]).read().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        sys.exit(f"check_sram_power: {sys.argv[2]} has no instance table")
    columns = lines[0].split("\t")
    total = columns.index("total_w")
    banks = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            sys.exit(f"check_sram_power: unreadable line: {line[:80]}")
        if fields[1] == MACRO:
            banks.append((fields[0], float(fields[total]) * 1e3 + added_mw))
    if len(banks) != 8:
        sys.exit(f"check_sram_power: {len(banks)} instances of {MACRO}, expected 8")

    failed = 0
    for name, milliwatts in sorted(banks):
        verdict = "PASS" if milliwatts >= FLOOR_MW else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {name} {milliwatts:.3f} mW")
    print(f"sram_power_min_mw {min(mw for _, mw in banks):.3f}")
    sys.exit(1 if failed else 0)


main()
