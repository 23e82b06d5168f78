"""Reading of the DEF sections that the revision's checks compare with the frozen base."""

import re
from collections import Counter, namedtuple

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACEMENT_KINDS = ("PLACED", "FIXED", "COVER")
WIRING_KINDS = ("ROUTED", "FIXED", "COVER", "SHIELD")

Component = namedtuple("Component", "master status location orientation")


class DefError(Exception):
    pass


def statements(path, sections):
    """Yield (section, tokens) for each statement of the named sections, stopping after the last one."""
    wanted = set(sections)
    current = None
    expected = 0
    found = Counter()
    buffer = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if current is None:
                words = stripped.split()
                if len(words) == 3 and words[0] in wanted and words[2] == ";":
                    current = words[0]
                    expected = int(words[1])
                continue
            if stripped == f"END {current}":
                if buffer:
                    raise DefError(f"{path}:{number}: {current} ends inside a statement")
                if found[current] != expected:
                    raise DefError(f"{path}: {current} declares {expected} entries and holds {found[current]}")
                wanted.discard(current)
                current = None
                if not wanted:
                    return
                continue
            buffer.extend(stripped.split())
            if buffer and buffer[-1] == ";":
                if buffer[0] != "-":
                    raise DefError(f"{path}:{number}: cannot read {current} entry '{' '.join(buffer[:6])}'")
                found[current] += 1
                yield current, buffer[1:-1]
                buffer = []
    if current:
        raise DefError(f"{path}: {current} has no END")
    if wanted:
        raise DefError(f"{path}: no {', '.join(sorted(wanted))} section")


def component(tokens):
    if len(tokens) < 2:
        raise DefError(f"cannot read component '{' '.join(tokens)}'")
    status = location = orientation = None
    for index, token in enumerate(tokens):
        if token != "+" or index + 1 >= len(tokens):
            continue
        keyword = tokens[index + 1]
        if keyword in PLACEMENT_KINDS:
            point = tokens[index + 2:index + 7]
            if len(point) != 5 or point[0] != "(" or point[3] != ")":
                raise DefError(f"cannot read the place of component {tokens[0]}")
            status = keyword
            location = (int(point[1]), int(point[2]))
            orientation = point[4]
        elif keyword == "UNPLACED":
            status = keyword
    return tokens[0], Component(tokens[1], status, location, orientation)


def components(path):
    table = {}
    for _, tokens in statements(path, ["COMPONENTS"]):
        name, entry = component(tokens)
        if name in table:
            raise DefError(f"{path}: component {name} listed twice")
        table[name] = entry
    if not table:
        raise DefError(f"{path}: no components")
    return table


def wiring_chunks(tokens):
    """Cut one special net into its parts: the connections, each attribute and each wire or via.

    A '*' in a point repeats the previous point's coordinate, so points are written out in full, and a
    wire written first under ROUTED and one written later after NEW compare alike.
    """
    chunks = []
    current = []
    kind = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token == "NEW" and kind:
            chunks.append(current)
            current = [kind]
            index += 1
            continue
        if token == "+" and following not in ("SHAPE", "STYLE", "MASK"):
            chunks.append(current)
            if following in WIRING_KINDS:
                kind = following
                step = 3 if following == "SHIELD" else 2
                current = tokens[index + 1:index + step]
                index += step
                continue
            kind = None
            current = []
            index += 1
            continue
        current.append(token)
        index += 1
    chunks.append(current)

    resolved = []
    for chunk in chunks:
        if not chunk:
            continue
        if chunk[0] in WIRING_KINDS:
            chunk = full_points(chunk)
        resolved.append(" ".join(chunk))
    return resolved


def full_points(chunk):
    result = []
    previous = None
    index = 0
    while index < len(chunk):
        if chunk[index] == "(" and ")" in chunk[index:]:
            end = chunk.index(")", index)
            point = chunk[index + 1:end]
            if len(point) >= 2 and previous is not None:
                point = [previous[axis] if value == "*" else value for axis, value in enumerate(point[:2])] + point[2:]
            if len(point) >= 2:
                previous = point[:2]
            result.extend(["("] + point + [")"])
            index = end + 1
            continue
        result.append(chunk[index])
        index += 1
    return result


def power_grid(path, nets):
    """The special wiring and pins of the given nets, and the via definitions of the design."""
    wiring = {}
    pins = {}
    vias = {}
    for section, tokens in statements(path, ["VIAS", "PINS", "SPECIALNETS"]):
        if section == "VIAS":
            vias[tokens[0]] = " ".join(tokens[1:])
        elif section == "PINS":
            net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
            if net in nets:
                pins.setdefault(net, Counter())[" ".join(tokens)] += 1
        elif tokens[0] in nets:
            if tokens[0] in wiring:
                raise DefError(f"{path}: special net {tokens[0]} listed twice")
            wiring[tokens[0]] = Counter(wiring_chunks(tokens[1:]))
    return wiring, pins, vias


def block_macros(lef_paths):
    names = set()
    for lef in lef_paths:
        text = open(lef).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                names.add(name)
    return names
