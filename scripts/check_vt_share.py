#!/usr/bin/env python3
"""Share of SLVT standard cells in a placed or routed DEF, against the specification's cap of 32%."""
import re
import sys

CAP_PCT = 32.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp|fakeregfile|fakeram)", re.I)


def count(def_path):
    text = open(def_path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"check_vt_share: no COMPONENTS section in {def_path}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M)
    if not masters:
        sys.exit(f"check_vt_share: no components in {def_path}")
    cells = [master for master in masters if not PHYSICAL_ONLY.match(master)]
    slvt = [master for master in cells if master.endswith("_ASAP7_75t_SL")]
    unknown = [master for master in cells if not re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master)]
    if unknown:
        sys.exit(f"check_vt_share: cells of no known flavour, e.g. {unknown[0]}")
    return len(cells), len(slvt)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt_share.py LAYOUT.def")
    cells, slvt = count(sys.argv[1])
    share = 100.0 * slvt / cells
    print(f"slvt_cells {slvt}")
    print(f"standard_cells {cells}")
    print(f"slvt_share_pct {share:.2f}")
    if share > CAP_PCT:
        print(f"FAIL slvt share {share:.2f}% is over {CAP_PCT:.0f}%")
        sys.exit(1)
    print("PASS slvt share")


main()
