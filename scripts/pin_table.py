#!/usr/bin/env python3
import re
import sys

GROUPS = [
    ("timer pins", r"pin_(in|out|oe)\[\d+\]"),
    ("interrupts, DMA", r"(irq|dma_req)\[\d+\]"),
    ("clocks, resets", r"clk_timer|rst_timer_n|clk_host|rst_host_n"),
    ("host port", r"host_\w+(\[\d+\])?"),
    ("JTAG", r"tck|trst_n|tms|tdi|tdo"),
    ("scan", r"scan_en|test_mode|scan_(in|out)\[\d+\]"),
    ("VDD", r"VDD"),
    ("VSS", r"VSS"),
]

# Order of the listed ports along each edge
DIRECTIONS = {"west": "north to south", "east": "north to south",
              "north": "west to east", "south": "west to east"}


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")

    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    if box[0] != 0 or box[1] != 0:
        fail("the die does not start at the origin")

    pins = parse_pins(section.group(2), scale)
    if len(pins) != int(section.group(1)):
        fail(f"PINS declares {section.group(1)} pins, {len(pins)} read")
    return box[2], box[3], pins


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        fail(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2])


def transform(shape, location, orient):
    (x0, y0), (x1, y1) = shape
    corners = [(x0, y0), (x1, y1)]
    rotations = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in rotations:
        fail(f"unknown orientation {orient}")
    moved = [rotations[orient](x, y) for x, y in corners]
    xs = [x + location[0] for x, _ in moved]
    ys = [y + location[1] for _, y in moved]
    return min(xs), min(ys), max(xs), max(ys)


def parse_pins(body, scale):
    pins = []
    for statement in body.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            fail(f"unparsed pin statement '{' '.join(tokens[:6])}'")
        name = tokens[1]
        shapes = []
        layer = shape = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                fail(f"unparsed token '{tokens[index]}' in pin {name}")
            keyword = tokens[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                index += 3
            elif keyword in ("PORT", "SPECIAL"):
                index += 2
            elif keyword == "LAYER":
                layer = tokens[index + 2]
                shape = (point(tokens, index + 3), point(tokens, index + 7))
                index += 11
            elif keyword in ("FIXED", "PLACED", "COVER"):
                if layer is None:
                    fail(f"pin {name} is placed before its layer")
                location = point(tokens, index + 2)
                bounds = transform(shape, location, tokens[index + 6])
                shapes.append((layer, [value / scale for value in bounds]))
                layer = shape = None
                index += 7
            else:
                fail(f"unparsed keyword '{keyword}' in pin {name}")
        if not shapes:
            fail(f"pin {name} has no placed shape")
        pins.append((name, shapes))
    return pins


def edge_of(bounds, width, height):
    x0, y0, x1, y1 = bounds
    edges = []
    if x0 == 0:
        edges.append("west")
    if x1 == width:
        edges.append("east")
    if y0 == 0:
        edges.append("south")
    if y1 == height:
        edges.append("north")
    if len(edges) != 1:
        fail(f"a pin shape at {bounds} touches {len(edges)} die edges")
    return edges[0]


def group_of(name):
    for label, pattern in GROUPS:
        if re.fullmatch(pattern, name):
            return label
    fail(f"port {name} belongs to no group")


def bus_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def sequence(names):
    parts = [bus_of(name) for name in names]

    # Buses interleaved bit by bit, as the timer pins are
    buses = []
    for bus, _ in parts:
        if bus in buses:
            break
        buses.append(bus)
    period = len(buses)
    if period > 1 and len(parts) > period and len(parts) % period == 0 and all(
            index is not None and bus == buses[position % period]
            and index == parts[0][1] + position // period
            for position, (bus, index) in enumerate(parts)):
        first = parts[0][1]
        last = parts[-1][1]
        return ", ".join(f"{bus}[k]" for bus in buses) + f" for k = {first} to {last}"

    # Runs of one bus in bit order, or of one repeated name
    runs = []
    for bus, index in parts:
        run = runs[-1] if runs and runs[-1]["bus"] == bus else None
        if run and index is None and run["first"] is None:
            run["count"] += 1
            continue
        if run and index is not None and run["last"] is not None:
            step = index - run["last"]
            if step in (1, -1) and (run["count"] == 1 or step == run["step"]):
                run.update(last=index, count=run["count"] + 1, step=step)
                continue
        runs.append({"bus": bus, "first": index, "last": index, "count": 1, "step": 0})

    text = []
    for run in runs:
        if run["first"] is None:
            text.append(run["bus"] if run["count"] == 1 else f"{run['bus']} ({run['count']})")
        elif run["count"] == 1:
            text.append(f"{run['bus']}[{run['first']}]")
        else:
            text.append(f"{run['bus']}[{run['first']}:{run['last']}]")
    return ", ".join(text)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py DEF")
    width, height, pins = read_def(sys.argv[1])

    # Shapes by group, edge and layer
    rows = {}
    for name, shapes in pins:
        group = group_of(name)
        for layer, bounds in shapes:
            edge = edge_of(bounds, width, height)
            if edge in ("west", "east"):
                along = (bounds[1] + bounds[3]) / 2
                size = (round(bounds[3] - bounds[1], 3), round(bounds[2] - bounds[0], 3))
            else:
                along = (bounds[0] + bounds[2]) / 2
                size = (round(bounds[2] - bounds[0], 3), round(bounds[3] - bounds[1], 3))
            rows.setdefault((group, edge, layer), []).append((along, name, size))

    # List table in group order
    order = [label for label, _ in GROUPS]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["group", "ports", "edge", "layer", "size (um)", "span (um)", "pitch (um)", "order"]
    print("   * - " + "\n     - ".join(header))
    for group, edge, layer in sorted(rows, key=lambda key: (order.index(key[0]), key[1], key[2])):
        entries = rows[(group, edge, layer)]
        entries.sort(key=lambda entry: -entry[0] if edge in ("west", "east") else entry[0])
        sizes = {entry[2] for entry in entries}
        size = ", ".join(f"{along:g} x {depth:g}" for along, depth in sorted(sizes))
        first = entries[0][0]
        last = entries[-1][0]
        listed = sequence([entry[1] for entry in entries])
        steps = [abs(later[0] - earlier[0]) for earlier, later in zip(entries, entries[1:])]
        if not steps:
            pitch = ""
        elif max(steps) - min(steps) < 0.005:
            pitch = f"{steps[0]:,.2f}"
        else:
            pitch = f"{min(steps):,.2f} to {max(steps):,.2f}"
        cells = [group, str(len(entries)), edge, layer, size,
                 f"{first:,.2f} to {last:,.2f}", pitch, f"{DIRECTIONS[edge]}: {listed}"]
        print("   * - " + "\n     - ".join(cells))


if __name__ == "__main__":
    main()
