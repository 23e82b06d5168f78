"""Model every clock gate of a flattened design as a clock enable.

Reads a Yosys JSON netlist in which each ICGx1_ASAP7_75t_L cell is still a
black box, and writes one in which every flip-flop clocked by a gate's GCLK is
clocked by the gate's CLK instead and takes (ENA | SE) as its clock enable.
The ICG latches its enable while CLK is low, so a flop behind it loads at a
rising edge of CLK exactly when ENA | SE was high before that edge: the same
as a flop with a clock enable on CLK. The gate cells are then removed.

Flops clocked by the output of a formal_global_clock black box become $ff
cells, which step with the solver's global clock: a miter uses them to watch
clocks and pins between clock edges.

    python3 gate_to_enable.py IN.json OUT.json
"""

import json
import sys

GATE = "ICGx1_ASAP7_75t_L"
PLAIN = {"$dff": "$dffe", "$sdff": "$sdffe", "$adff": "$adffe", "$dffsr": "$dffsre", "$aldff": "$aldffe"}


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        design = json.load(handle)

    converted = 0
    for name, module in design["modules"].items():
        cells = module.get("cells", {})
        gates = {key: cell for key, cell in cells.items() if cell["type"] == GATE}
        if not gates:
            continue
        largest = 1
        for net in module.get("netnames", {}).values():
            largest = max([largest] + [bit for bit in net["bits"] if isinstance(bit, int)])
        for cell in cells.values():
            for bits in cell["connections"].values():
                largest = max([largest] + [bit for bit in bits if isinstance(bit, int)])

        # one enable net per gate: ENA | SE
        by_clock = {}
        for key, gate in gates.items():
            connections = gate["connections"]
            gated = connections["GCLK"][0]
            largest += 1
            enable = largest
            cells[key + "$enable"] = {
                "hide_name": 1, "type": "$or",
                "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": connections["ENA"], "B": connections["SE"], "Y": [enable]},
            }
            module["netnames"][key + "$enable_net"] = {"hide_name": 1, "bits": [enable], "attributes": {}}
            by_clock[gated] = (connections["CLK"][0], enable)
        for clock, _ in by_clock.values():
            if clock in by_clock:
                sys.exit(f"gate_to_enable.py: a gated clock drives another gate in {name}")

        # buffers pass a gated clock on unchanged
        buffers = {key: cell for key, cell in cells.items() if cell["type"] in ("$buf", "$pos")}
        grown = True
        while grown:
            grown = False
            for key, cell in buffers.items():
                inputs = cell["connections"]["A"]
                outputs = cell["connections"]["Y"]
                for source, sink in zip(inputs, outputs):
                    if source in by_clock and sink not in by_clock:
                        by_clock[sink] = by_clock[source]
                        grown = True
        for key, cell in buffers.items():
            if any(bit in by_clock for bit in cell["connections"]["A"]):
                if not all(bit in by_clock for bit in cell["connections"]["A"]):
                    sys.exit(f"gate_to_enable.py: buffer {key} mixes a gated clock with other bits in {name}")
                del cells[key]

        for key, cell in list(cells.items()):
            if cell["type"] == GATE or "CLK" not in cell["connections"]:
                continue
            clock = cell["connections"]["CLK"][0]
            if clock not in by_clock:
                continue
            if cell["type"] not in PLAIN:
                sys.exit(f"gate_to_enable.py: {cell['type']} {key} behind a gate in {name} is not handled")
            base, enable = by_clock[clock]
            cell["type"] = PLAIN[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = [base]
            cell["connections"]["EN"] = [enable]
            converted += 1

        for key in gates:
            del cells[key]
        for key, cell in cells.items():
            for port, bits in cell["connections"].items():
                if any(bit in by_clock for bit in bits):
                    sys.exit(f"gate_to_enable.py: gated clock still reaches {cell['type']} {key} pin {port} in {name}")

    # flops on the global clock of the proof
    for name, module in design["modules"].items():
        cells = module.get("cells", {})
        sources = {cell["connections"]["clock"][0]: key for key, cell in cells.items()
                   if cell["type"] == "formal_global_clock"}
        for key, cell in cells.items():
            if cell["type"] == "formal_global_clock" or "CLK" not in cell["connections"]:
                continue
            if cell["connections"]["CLK"][0] not in sources:
                continue
            if cell["type"] != "$dff":
                sys.exit(f"gate_to_enable.py: {cell['type']} {key} on the global clock in {name} is not handled")
            cell["type"] = "$ff"
            del cell["connections"]["CLK"]
            del cell["port_directions"]["CLK"]
            del cell["parameters"]["CLK_POLARITY"]
            converted += 1
        for key in set(sources.values()):
            del cells[key]
        for key, cell in cells.items():
            for port, bits in cell["connections"].items():
                if any(bit in sources for bit in bits):
                    sys.exit(f"gate_to_enable.py: the global clock reaches {cell['type']} {key} pin {port} in {name}")

    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"gate_to_enable.py: {converted} flip-flop cells moved behind clock enables")


if __name__ == "__main__":
    main()
