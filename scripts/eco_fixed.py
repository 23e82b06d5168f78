#!/usr/bin/env python3
"""Macros and the power grid of the revision against the frozen base: places, orientations, wires and vias."""

import argparse
import sys
import time

from eco_def import DefError, block_macros, components, power_grid

SUPPLIES = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the frozen base")
    parser.add_argument("--revision", required=True, help="DEF of the revision")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--examples", type=int, default=5)
    args = parser.parse_args()

    started = time.monotonic()
    differences = []
    try:
        macro_names = block_macros(args.macro_lef)
        base = components(args.base)
        revision = components(args.revision)
        base_wiring, base_pins, base_vias = power_grid(args.base, SUPPLIES)
        revision_wiring, revision_pins, revision_vias = power_grid(args.revision, SUPPLIES)
    except (OSError, DefError, ValueError) as error:
        print(f"eco-fixed FAIL: {error}")
        sys.exit(1)
    if not macro_names:
        print(f"eco-fixed FAIL: no block macro in {' '.join(args.macro_lef)}")
        sys.exit(1)

    # macros
    base_macros = {name: entry for name, entry in base.items() if entry.master in macro_names}
    revision_macros = {name: entry for name, entry in revision.items() if entry.master in macro_names}
    if not base_macros:
        print(f"eco-fixed FAIL: the base holds no instance of {', '.join(sorted(macro_names))}")
        sys.exit(1)
    for name in sorted(set(base_macros) | set(revision_macros)):
        before = base_macros.get(name)
        after = revision_macros.get(name)
        if before is None:
            differences.append(f"macro {name} ({after.master}) is new in the revision")
        elif after is None:
            differences.append(f"macro {name} is missing from the revision")
        elif before != after:
            differences.append(f"macro {name} was {before.master} {before.status} {before.location} {before.orientation}, "
                               f"is {after.master} {after.status} {after.location} {after.orientation}")
    print(f"macros {len(base_macros)} in the base, {len(revision_macros)} in the revision")

    # supply wires, vias and pins
    used = set()
    for net in SUPPLIES:
        if net not in base_wiring:
            print(f"eco-fixed FAIL: the base has no special net {net}")
            sys.exit(1)
        before = base_wiring[net]
        used |= {token for chunk in before for token in chunk.split() if token in base_vias}
        after = revision_wiring.get(net)
        if after is None:
            differences.append(f"special net {net} is missing from the revision")
            continue
        missing = sorted((before - after).elements())
        extra = sorted((after - before).elements())
        print(f"{net} {sum(before.values())} wires, vias and attributes in the base, {sum(after.values())} in the revision")
        for label, shapes in (("missing from", missing), ("new in", extra)):
            if shapes:
                shown = "; ".join(shapes[:args.examples])
                differences.append(f"{net} wiring {label} the revision: {len(shapes)}, e.g. {shown}")
        if base_pins.get(net) != revision_pins.get(net):
            differences.append(f"{net} pin shapes differ")

    for via in sorted(used):
        if revision_vias.get(via) != base_vias[via]:
            differences.append(f"via {via} of the grid is defined differently in the revision")

    elapsed = f"{time.monotonic() - started:.1f} s"
    for difference in differences:
        print(f"differs: {difference}")
    if differences:
        print(f"eco-fixed FAIL: differences from the base: {len(differences)} ({elapsed})")
        sys.exit(1)
    print(f"eco-fixed PASS: {len(base_macros)} macros and the {' and '.join(SUPPLIES)} grid as in the base ({elapsed})")


if __name__ == "__main__":
    main()
