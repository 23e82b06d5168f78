#!/usr/bin/env python3
"""Run-time copy of the cell models with two more forms of every flop, one starting at 0 and one at 1.

The kit's flops keep their state in the altos_dff table, which starts unknown. The form NAME_start0 or NAME_start1
is the same model with a copy of the table that begins at 0 or at 1.
"""

import argparse
import re
import sys
from pathlib import Path

TABLE = re.compile(r"^primitive altos_dff \(q, v, clk, d, xcr\);\n.*?^endprimitive\n", re.M | re.S)
MODULE = re.compile(r"^module (\w+) \(([^)]*)\);\n(.*?)^endmodule\n", re.M | re.S)
STATE = re.compile(r"^(\s*)altos_dff \(", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    text = args.models.read_text()
    table = TABLE.search(text)
    if not table:
        sys.exit("start_models: no altos_dff table in the models")

    # tables that begin known
    extra = []
    for value in (0, 1):
        copy = table.group(0).replace("primitive altos_dff ", f"primitive altos_dff_start{value} ", 1)
        copy = copy.replace("\n\ttable\n", f"\n\tinitial q = 1'b{value};\n\n\ttable\n", 1)
        if copy.count("initial q") != 1:
            sys.exit("start_models: the altos_dff table has an unexpected layout")
        extra.append(copy)

    # flops that begin known
    flops = 0
    for match in MODULE.finditer(text):
        name, ports, body = match.groups()
        states = STATE.findall(body)
        if not states:
            continue
        if len(states) != 1:
            sys.exit(f"start_models: {name} holds {len(states)} altos_dff tables")
        for value in (0, 1):
            form = STATE.sub(rf"\g<1>altos_dff_start{value} (", body, count=1)
            extra.append(f"`timescale 1ns/10ps\n`celldefine\nmodule {name}_start{value} ({ports});\n{form}endmodule\n`endcelldefine\n")
        flops += 1
    if flops == 0:
        sys.exit("start_models: no flop model found")
    args.output.write_text(text + "\n" + "\n".join(extra))
    print(f"start_models: {flops} flop models, each with a form starting at 0 and one at 1")


if __name__ == "__main__":
    main()
