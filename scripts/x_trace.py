#!/usr/bin/env python3
"""Find cells that a four-state gate-level run leaves unknown although their Liberty function is settled."""

import argparse
import gzip
import re
import sys
from pathlib import Path


class TraceError(Exception):
    pass


# liberty functions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            if symbol not in "!'*&+|^()":
                raise TraceError(f"function '{text}': cannot read '{symbol}'")
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_of_terms():
        node = product()
        while peek() in (("op", "+"), ("op", "|"), ("op", "^")):
            operator = take()[1]
            node = ("xor" if operator == "^" else "or", node, product())
        return node

    def product():
        node = factor()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "!"), ("op", "("))):
                return node
            node = ("and", node, factor())

    def factor():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            node = ("not", factor())
        elif (kind, value) == ("op", "("):
            node = sum_of_terms()
            if take() != ("op", ")"):
                raise TraceError(f"function '{text}': unbalanced parentheses")
        elif kind == "name":
            node = ("pin", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise TraceError(f"function '{text}': unexpected {value!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = sum_of_terms()
    if position != len(tokens):
        raise TraceError(f"function '{text}': text left after {tokens[position - 1][1]!r}")
    return tree


def evaluate(node, values, full=1):
    """Evaluate over bit masks, one bit for each completion of the unknowns, full having every bit set."""
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return full if node[1] else 0
    if kind == "not":
        return full ^ evaluate(node[1], values, full)
    left, right = evaluate(node[1], values, full), evaluate(node[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


def completions(count):
    """Return the mask of all completions of count unknowns and one mask for each unknown."""
    full = (1 << (1 << count)) - 1
    patterns = []
    for index in range(count):
        width = 1 << index
        repeat = full // ((1 << (2 * width)) - 1)
        patterns.append(repeat * (((1 << width) - 1) << width))
    return full, patterns


def settled(mask, full):
    return 0 if mask == 0 else 1 if mask == full else None


def settled_value(tree, values):
    """Return the output if every completion of the unknown pins gives the same one, else None."""
    used = sorted(pins_of(tree))
    unknown = [pin for pin in used if values.get(pin, "x") not in "01"]
    full, patterns = completions(len(unknown))
    masks = {pin: full if values[pin] == "1" else 0 for pin in used if pin not in unknown}
    masks.update(zip(unknown, patterns))
    return settled(evaluate(tree, masks, full), full)


# liberty cells

GROUP = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_]+)\s*:\s*(.*?)\s*;?\s*$")
STRING = re.compile(r'"(?:[^"\\]|\\.)*"')


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        stack = []
        cell = pin = None
        with open_text(path) as handle:
            pending = ""
            for number, line in enumerate(handle, 1):
                if line.rstrip().endswith("\\"):
                    pending += line.rstrip()[:-1]
                    continue
                line, pending = pending + line, ""
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).replace('"', "").strip()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = None
                        if name in wanted:
                            cell = cells.setdefault(name, {"pins": {}, "state": None, "memory": False})
                    elif cell is not None and len(stack) == 3:
                        if kind in ("pin", "bus"):
                            pin = cell["pins"].setdefault(name, {})
                        elif kind == "ff":
                            cell["state"] = {"kind": "ff", "nodes": [part.strip() for part in name.split(",")]}
                        elif kind in ("latch", "statetable"):
                            cell["state"] = {"kind": kind}
                        elif kind == "memory":
                            cell["memory"] = True
                elif cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and len(stack) == 3 and stack[2] in ("pin", "bus"):
                        key, value = attribute.groups()
                        if key in ("direction", "function", "state_function"):
                            pin[key] = value.strip('"')
                    elif attribute and len(stack) == 3 and stack[2] == "ff":
                        key, value = attribute.groups()
                        if key in ("next_state", "clocked_on"):
                            cell["state"][key] = value.strip('"')
                braces = STRING.sub("", line)
                stack.extend(["?"] * (braces.count("{") - (1 if group else 0)))
                for _ in range(braces.count("}")):
                    if not stack:
                        raise TraceError(f"{path}:{number}: closing brace without a group")
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
        if stack:
            raise TraceError(f"{path}: {len(stack)} groups left open at the end")

    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise TraceError(f"no Liberty cell for {', '.join(missing)}")
    for name, cell in cells.items():
        for pin_name, pin in cell["pins"].items():
            if "direction" not in pin:
                raise TraceError(f"cell {name} pin {pin_name} has no direction")
            source = pin.get("function") or pin.get("state_function")
            if pin["direction"] == "output":
                if source:
                    pin["tree"] = parse_function(source)
                elif not cell["memory"]:
                    raise TraceError(f"cell {name} output {pin_name} has no function")
        state = cell["state"]
        if state and state["kind"] == "ff":
            if "next_state" not in state or "clocked_on" not in state:
                raise TraceError(f"cell {name}: ff group without next_state or clocked_on")
            state["tree"] = parse_function(state["next_state"])
            state["clock"] = state["clocked_on"]
    return cells


# netlist

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
NET = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\[\d+\])?$")


def net_name(text, where):
    text = text.strip()
    if not NET.match(text):
        raise TraceError(f"{where}: cannot read net '{text}'")
    return text.lstrip("\\")


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b[^;]*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise TraceError(f"{path}: module {top} not found")
    ports, cells = {}, {}
    for statement in match.group(1).split(";"):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = net_name(name, f"{path}: {kind}")
                if kind == "wire":
                    continue
                if high is None:
                    ports[name] = kind
                else:
                    step = 1 if int(low) <= int(high) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = kind
            continue
        if statement.strip().startswith("assign"):
            raise TraceError(f"{path}: assign statements are not handled ('{statement.strip()[:60]}')")
        instance = INSTANCE.match(statement)
        if not instance:
            raise TraceError(f"{path}: cannot read statement '{statement.strip()[:80]}'")
        cell_type, name, body = instance.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                pins[pin] = [net_name(part, f"{path}: {name}") for part in net[1:-1].split(",")]
            elif net:
                pins[pin] = net_name(net, f"{path}: {name}")
        if len(CONNECTION.findall(body)) != len(re.findall(r"\.\s*[A-Za-z_]\w*\s*\(", body)):
            raise TraceError(f"{path}: cannot read the connections of {name}")
        cells[name.lstrip("\\")] = {"type": cell_type, "pins": pins}
    return ports, cells


# value dump

def read_dump_header(handle, scope):
    path, codes = [], {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and ".".join(path) == scope:
            code, name = words[3], words[4].lstrip("\\")
            if words[5] == "$end":
                codes[name] = (code, None)
            elif ":" not in words[5]:
                codes[name + words[5]] = (code, None)
            else:
                high, low = (int(part) for part in words[5].strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    codes[f"{name}[{bit}]"] = (code, abs(high - bit) if high >= low else bit - high)
        elif words[0] == "$enddefinitions":
            return codes
    raise TraceError("value dump ends before $enddefinitions")


def read_changes(handle, wanted, widths):
    """Yield each time step with the next step's time, the values after it and the old values of what it changed."""
    values = {code: "x" * widths[code] for code in wanted}
    time, changed = None, {}
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line[0] == "$":
            continue
        if line[0] == "#":
            if time is not None:
                yield time, int(line[1:]), values, changed
            time, changed = int(line[1:]), {}
            continue
        if line[0] in "01xXzZ":
            value, code = line[0].lower(), line[1:]
        elif line[0] in "bB":
            value, _, code = line[1:].partition(" ")
            value = value.lower()
        elif line[0] in "rR":
            continue
        else:
            raise TraceError(f"value dump: cannot read '{line[:60]}'")
        if code in values:
            width = widths[code]
            if len(value) < width:
                value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
            if value != values[code]:
                changed.setdefault(code, values[code])
                values[code] = value
    if time is not None:
        yield time, None, values, changed


# tracing

class Design:
    def __init__(self, ports, cells, library, codes):
        self.ports, self.cells, self.library, self.codes = ports, cells, library, codes
        self.driver, self.readers = {}, {}
        for name, cell in cells.items():
            kind = library[cell["type"]]
            for pin, nets in cell["pins"].items():
                if pin not in kind["pins"]:
                    raise TraceError(f"{name}: {cell['type']} has no pin {pin}")
                output = kind["pins"][pin]["direction"] == "output"
                for net in nets if isinstance(nets, list) else [nets]:
                    if output:
                        self.driver[net] = name
                    else:
                        self.readers.setdefault(net, []).append(name)
        for net in set(self.driver) | set(self.readers) | set(ports):
            if net not in codes:
                raise TraceError(f"net {net} is not in the value dump")
        self.levels()

    def sequential(self, name):
        kind = self.library[self.cells[name]["type"]]
        return kind["state"] is not None or kind["memory"]

    def levels(self):
        fanin, fanout = {}, {}
        for name in self.cells:
            drivers = set() if self.sequential(name) else {self.driver.get(net) for net in self.inputs(name)}
            drivers = {driver for driver in drivers if driver is not None and not self.sequential(driver)}
            fanin[name] = len(drivers)
            for driver in drivers:
                fanout.setdefault(driver, []).append(name)
        self.level = {name: 1 for name, count in fanin.items() if count == 0}
        ready = list(self.level)
        while ready:
            name = ready.pop()
            for reader in fanout.get(name, []):
                self.level[reader] = max(self.level.get(reader, 0), self.level[name] + 1)
                fanin[reader] -= 1
                if fanin[reader] == 0:
                    ready.append(reader)
        looped = [name for name, count in fanin.items() if count > 0]
        if looped:
            raise TraceError(f"combinational loop through {len(looped)} cells, such as {looped[0]}")

    def inputs(self, name):
        cell = self.cells[name]
        pins = self.library[cell["type"]]["pins"]
        return [net for pin, net in cell["pins"].items() if pins[pin]["direction"] != "output" and isinstance(net, str)]

    def value(self, values, net):
        code, bit = self.codes[net]
        return values[code] if bit is None else values[code][bit]

    def pin_values(self, values, name, old=None):
        result = {}
        for pin, net in self.cells[name]["pins"].items():
            if isinstance(net, str):
                code, bit = self.codes[net]
                value = old[code] if old and code in old else values[code]
                result[pin] = value if bit is None else value[bit]
        return result

    def outputs(self, name):
        cell = self.cells[name]
        pins = self.library[cell["type"]]["pins"]
        return [(pin, net) for pin, net in cell["pins"].items() if pins[pin]["direction"] == "output" and isinstance(net, str)]

    def unknown(self, values, net):
        return self.value(values, net) not in "01"

    def check_cell(self, values, name):
        """Return (output pin, settled value) for a cell left unknown against its function, or None."""
        kind = self.library[self.cells[name]["type"]]
        pins = self.pin_values(values, name)
        for pin, net in self.outputs(name):
            if pins[pin] in "01" or "tree" not in kind["pins"][pin]:
                continue
            value = settled_value(kind["pins"][pin]["tree"], pins)
            if value is not None:
                return pin, value
        return None

    def fanin(self, values, nets):
        """Return the unknown combinational cells behind nets, lowest level first, and their unknown sources."""
        cells, sources, seen = set(), [], set()
        pending = [net for net in nets if self.unknown(values, net)]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or self.sequential(driver):
                sources.append(net)
                continue
            cells.add(driver)
            pending.extend(child for child in self.inputs(driver) if self.unknown(values, child))
        return sorted(cells, key=lambda name: (self.level[name], name)), sorted(sources)

    def cone_masks(self, values, cells, sources):
        """Evaluate the cone once for every completion of its unknown sources, as bit masks."""
        full, patterns = completions(len(sources))
        masks = dict(zip(sources, patterns))

        def mask(net):
            if net in masks:
                return masks[net]
            return full if self.value(values, net) == "1" else 0

        for name in cells:
            kind = self.library[self.cells[name]["type"]]
            inputs = {pin: mask(net) for pin, net in self.cells[name]["pins"].items()
                      if isinstance(net, str) and kind["pins"][pin]["direction"] != "output"}
            for pin, net in self.outputs(name):
                if self.unknown(values, net):
                    masks[net] = evaluate(kind["pins"][pin]["tree"], inputs, full)
        return full, masks

    def captured(self, values, old, name):
        """For a flop that lost a known state at this clock edge, return its next state over the sources."""
        kind = self.library[self.cells[name]["type"]]
        state = kind["state"]
        if not state or state["kind"] != "ff":
            return None
        before, after = self.pin_values(values, name, old), self.pin_values(values, name)
        if before.get(state["clock"]) != "0" or after.get(state["clock"]) != "1":
            return None
        outputs = [pin for pin, net in self.outputs(name)]
        if not all(before[pin] in "01" and after[pin] not in "01" for pin in outputs):
            return None
        sampled = {**values, **old}
        pins = {pin: net for pin, net in self.cells[name]["pins"].items()
                if pin in pins_of(state["tree"])}
        cells, sources = self.fanin(sampled, pins.values())
        return sampled, pins, cells, sources

    def reach(self, values, net, memo):
        """Return the unknown sources that reach net."""
        if net in memo:
            return memo[net]
        driver = self.driver.get(net)
        if not self.unknown(values, net):
            found = set()
        elif driver is None or self.sequential(driver):
            found = {net}
        else:
            memo[net] = set()
            found = set().union(*(self.reach(values, child, memo) for child in self.inputs(driver)))
        memo[net] = found
        return found

    def source_name(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return f"port {net}"
        return f"{net} from {driver} ({self.cells[driver]['type']})"

    def print_cell(self, values, name, memo, indent="  "):
        pins = self.pin_values(values, name)
        print(f"{indent}{name} ({self.cells[name]['type']}, level {self.level[name]}) "
              + " ".join(f"{pin}={value}" for pin, value in pins.items()))
        reached = {}
        for pin, net in self.cells[name]["pins"].items():
            if isinstance(net, str) and net in self.inputs(name):
                for source in self.reach(values, net, memo):
                    reached.setdefault(source, []).append(pin)
        for source, input_pins in sorted(reached.items()):
            shared = ", reconverges" if len(input_pins) > 1 else ""
            print(f"{indent}  {self.source_name(source)} reaches {' '.join(input_pins)}{shared}")

    def print_fanin(self, values, nets, depth):
        print("  unknown fan-in:")
        seen = set()

        def walk(net, indent):
            driver = self.driver.get(net)
            line = f"{'  ' * indent}{net} = {self.value(values, net)}"
            if driver is None:
                print(f"{line}  input port")
            elif self.sequential(driver):
                print(f"{line}  <- {driver} ({self.cells[driver]['type']}, state unknown)")
            elif net in seen or indent - 2 >= depth:
                print(f"{line}  <- {driver} ...")
            else:
                seen.add(net)
                print(f"{line}  <- {driver} ({self.cells[driver]['type']})")
                for child in self.inputs(driver):
                    if self.unknown(values, child):
                        walk(child, indent + 1)

        for net in nets:
            if self.unknown(values, net):
                walk(net, 2)


def report_cell(design, values, time, name, pin, value, depth):
    print(f"{time} ps  {name} ({design.cells[name]['type']}) {pin} unknown, its function gives {value}")
    design.print_cell(values, name, {})
    design.print_fanin(values, design.inputs(name), depth)
    print()


def check_flop(design, name, capture, limit):
    """Return the settled next state of a flop that took an unknown one, None if the unknown is real."""
    sampled, pins, cells, sources = capture
    if len(sources) > limit:
        raise TraceError(f"{name}: {len(sources)} unknown sources, above --sources {limit}")
    full, masks = design.cone_masks(sampled, cells, sources)
    inputs = {pin: masks.get(net, full if design.value(sampled, net) == "1" else 0) for pin, net in pins.items()}
    tree = design.library[design.cells[name]["type"]]["state"]["tree"]
    return settled(evaluate(tree, inputs, full), full), full, masks


def report_flop(design, time, name, capture, result, depth):
    sampled, pins, cells, sources = capture
    value, full, masks = result
    kind = design.library[design.cells[name]["type"]]
    nodes = kind["state"]["nodes"]
    state = {nodes[0]: value, **({nodes[1]: 1 - value} if len(nodes) > 1 else {})}
    settles = " ".join(f"{pin}={evaluate(kind['pins'][pin]['tree'], state)}" for pin, net in design.outputs(name))
    print(f"{time} ps  {name} ({design.cells[name]['type']}) took an unknown state, "
          f"but every value of its {len(sources)} unknown sources gives {settles}")
    design.print_cell(sampled, name, {})
    memo = {}
    for cell in cells:
        outputs = [net for pin, net in design.outputs(cell) if net in masks]
        inputs = [net for net in design.inputs(cell) if net in masks and settled(masks[net], full) is None]
        if any(settled(masks[net], full) is not None for net in outputs) and inputs:
            print("  first cell that its sources settle, left unknown:")
            design.print_cell(sampled, cell, memo, "    ")
            break
    design.print_fanin(sampled, pins.values(), depth)
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rebun_tlp")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--dump", required=True, help="VCD of the run")
    parser.add_argument("--scope", required=True, help="dotted scope of the block in the dump, such as rebun_tlp_tb.dut")
    parser.add_argument("--time", type=int, help="ps; list every such cell at this time instead of the first ones")
    parser.add_argument("--count", type=int, default=5, help="findings to list from the whole run")
    parser.add_argument("--sources", type=int, default=22, help="most unknown sources of a flop's cone to enumerate")
    parser.add_argument("--depth", type=int, default=12, help="levels of fan-in to print")
    parser.add_argument("--flops", default="", help="check the cones only of flops whose names contain this")
    args = parser.parse_args()

    unchecked, real, real_flops = [], 0, []
    try:
        ports, cells = read_netlist(args.netlist, args.top)
        library = read_liberty(args.liberty, {cell["type"] for cell in cells.values()})
        with open_text(args.dump) as handle:
            codes = read_dump_header(handle, args.scope)
            if not codes:
                raise TraceError(f"value dump has no scope {args.scope}")
            design = Design(ports, cells, library, codes)
            widths = {}
            for code, bit in codes.values():
                widths[code] = max(widths.get(code, 1), (bit or 0) + 1)
            watchers = {}
            for net in set(design.driver) | set(design.readers):
                code = codes[net][0]
                watchers.setdefault(code, set()).update(design.readers.get(net, []))
                if net in design.driver:
                    watchers[code].add(design.driver[net])

            found, last, first, reported = 0, None, True, set()
            for time, following, values, changed in read_changes(handle, set(widths), widths):
                last = time
                if args.time is not None:
                    if following is not None and following <= args.time:
                        continue
                    if time > args.time:
                        raise TraceError(f"value dump starts at {time} ps, after {args.time} ps")
                    if following is None and time < args.time:
                        raise TraceError(f"value dump ends at {time} ps, before {args.time} ps")
                if args.time is not None or first:
                    candidates, first = cells, False
                else:
                    candidates = set().union(*(watchers.get(code, ()) for code in changed)) if changed else set()

                hits = []
                for name in candidates:
                    if name in reported and args.time is None:
                        continue
                    result = design.check_cell(values, name)
                    if result:
                        hits.append((design.level[name], name, "cell", result))
                    elif changed and args.flops in name:
                        capture = design.captured(values, changed, name)
                        if not capture:
                            continue
                        try:
                            result = check_flop(design, name, capture, args.sources)
                        except TraceError as error:
                            unchecked.append(f"{time} ps {error}")
                            continue
                        if result[0] is None:
                            real += 1
                            if len(real_flops) < args.count:
                                real_flops.append(f"  {time} ps {name}")
                        else:
                            hits.append((design.level[name], name, "flop", (capture, result)))
                for level, name, kind, result in sorted(hits, key=lambda hit: hit[:2]):
                    if kind == "cell":
                        report_cell(design, values, time, name, *result, args.depth)
                    else:
                        report_flop(design, time, name, *result, args.depth)
                    reported.add(name)
                    found += 1
                if args.time is not None or found >= args.count:
                    break
            if last is None:
                raise TraceError("value dump has no time steps")
    except (TraceError, OSError, ValueError, KeyError) as error:
        print(f"x_trace: {error}", file=sys.stderr)
        sys.exit(2)
    if found == 0:
        print(f"no cell or flop left unknown against its function up to {last} ps")
    print(f"{real} flops took a real unknown in place of a known state")
    if real_flops:
        print("\n".join(real_flops))
    if unchecked:
        print("\n".join(unchecked), file=sys.stderr)
        print(f"x_trace: {len(unchecked)} flop cones not checked", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
