#!/usr/bin/env python3
"""Share of the frozen base's instances that the revision adds, removes, resizes or moves, against a limit."""

import argparse
import sys
import time

from eco_def import PHYSICAL_ONLY, DefError, block_macros, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the frozen base")
    parser.add_argument("--revision", required=True, help="DEF of the revision")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF files of the macros, which eco-fixed holds")
    parser.add_argument("--max-share", type=float, default=4.0, help="percent of the base's standard cells")
    parser.add_argument("--examples", type=int, default=5)
    args = parser.parse_args()

    started = time.monotonic()
    try:
        macros = block_macros(args.macro_lef)
        base = components(args.base)
        revision = components(args.revision)
    except (OSError, DefError, ValueError) as error:
        print(f"eco-touch FAIL: {error}")
        sys.exit(1)

    # physical-only cells and macros
    # fill and decap are taken out around each touched cell and put back, so they follow the touched cells and
    # would count one change several times, and taps stay where the floorplan put them. none of them counts, on
    # either side, as in the routed cell count of the run records; the macros are held in place by eco-fixed.
    def logical(table):
        return {name: entry for name, entry in table.items()
                if not PHYSICAL_ONLY.match(entry.master) and entry.master not in macros}

    base_cells = logical(base)
    revision_cells = logical(revision)
    if not base_cells:
        print(f"eco-touch FAIL: {args.base} holds no standard cell but physical-only ones")
        sys.exit(1)
    unplaced = sorted(name for name, entry in revision_cells.items() if entry.location is None)
    if unplaced:
        print(f"eco-touch FAIL: {len(unplaced)} cells of the revision have no place, e.g. {unplaced[0]}")
        sys.exit(1)

    added = sorted(set(revision_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(revision_cells))
    kept = sorted(set(base_cells) & set(revision_cells))
    resized = [name for name in kept if base_cells[name].master != revision_cells[name].master]
    moved = [name for name in kept
             if (base_cells[name].location, base_cells[name].orientation)
             != (revision_cells[name].location, revision_cells[name].orientation)]
    touched = len(added) + len(removed) + len(set(resized) | set(moved))
    share = 100.0 * touched / len(base_cells)

    print(f"standard cells {len(base_cells)} in the base, {len(revision_cells)} in the revision")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        example = ""
        if names:
            shown = names[:args.examples]
            if kind == "resized":
                shown = [f"{name} {base_cells[name].master} -> {revision_cells[name].master}" for name in shown]
            elif kind == "moved":
                shown = [f"{name} {base_cells[name].location} {base_cells[name].orientation} -> "
                         f"{revision_cells[name].location} {revision_cells[name].orientation}" for name in shown]
            example = f" (e.g. {'; '.join(shown)})"
        print(f"{kind:8s} {len(names)}{example}")
    print(f"resized and moved {len(set(resized) & set(moved))}, counted once")

    physical = {side: sum(1 for entry in table.values() if PHYSICAL_ONLY.match(entry.master))
                for side, table in (("base", base), ("revision", revision))}
    taps = {side: {name: entry for name, entry in table.items() if entry.master.startswith("TAPCELL")}
            for side, table in (("base", base), ("revision", revision))}
    taps_changed = sum(1 for name in set(taps["base"]) | set(taps["revision"])
                       if taps["base"].get(name) != taps["revision"].get(name))
    print(f"physical-only cells, not counted: {physical['base']} in the base, {physical['revision']} in the revision, "
          f"{taps_changed} taps differ")

    figures = (f"{touched} of {len(base_cells)} cells touched, {share:.2f}%, limit {args.max_share:g}% "
               f"({time.monotonic() - started:.1f} s)")
    if share > args.max_share:
        print(f"eco-touch FAIL: {figures}")
        sys.exit(1)
    print(f"eco-touch PASS: {figures}")


if __name__ == "__main__":
    main()
