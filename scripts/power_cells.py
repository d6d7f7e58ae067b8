#!/usr/bin/env python3
# Usage: scripts/power_cells.py LIBERTY NETLIST OUTPUT; writes a zero-delay
# model of every standard cell that the netlist instantiates.
import re
import sys


# LIBERTY GROUPS

def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\{)|(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;)')
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise SystemExit("power_cells: cannot parse Liberty near: " + text[position:position + 80])
        position = match.end()
        if match.group(2):
            stack.pop()
        elif match.group(3):
            name = match.group(4).strip().strip('"')
            if match.group(5) == "{":
                group = {"kind": match.group(3), "name": name, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            else:
                stack[-1]["attributes"].setdefault(match.group(3), name)
        elif match.group(6):
            stack[-1]["attributes"][match.group(6)] = match.group(7).strip().strip('"')
    return root


def find_groups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


# BOOLEAN EXPRESSIONS
# Liberty writes NOT as a prefix ! or a postfix ', AND as *, & or a space,
# OR as + or |, and XOR as ^.

def expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "~" + primary()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise SystemExit("power_cells: unbalanced expression " + text)
            value = "(" + inner + ")"
        elif token in ("0", "1"):
            value = "1'b" + token
        elif token and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise SystemExit("power_cells: bad expression " + text)
        while peek() == "'":
            take()
            value = "~" + value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = value + " & " + primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = value + " ^ " + conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = value + " | " + exclusive()
        return value

    result = disjunction()
    if position != len(tokens):
        raise SystemExit("power_cells: trailing tokens in " + text)
    return result


# CELL MODELS

def model(cell):
    name = cell["name"]
    pins = find_groups(cell, "pin")
    ports = []
    lines = []
    internal = set()
    for pin in pins:
        direction = pin["attributes"].get("direction", "").strip('"')
        if direction == "input":
            ports.append("input " + pin["name"])
        elif direction == "output":
            ports.append("output " + pin["name"])
        elif direction == "internal":
            internal.add(pin["name"])

    for storage in find_groups(cell, "ff"):
        state, inverse = [part.strip() for part in storage["name"].split(",")]
        attributes = storage["attributes"]
        clock = attributes["clocked_on"]
        edge = "negedge" if re.fullmatch(r"\s*(!\s*\w+|\w+\s*')\s*", clock) else "posedge"
        clock_net = re.sub(r"[!'\s]", "", clock)
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        events = [f"{edge} {clock_net}"]
        body = []
        if "clear" in attributes:
            lines.append(f"  wire clear_active = {expression(attributes['clear'])};")
            events.append("posedge clear_active")
            body.append(f"if (clear_active) {state} <= 1'b0;")
        if "preset" in attributes:
            lines.append(f"  wire preset_active = {expression(attributes['preset'])};")
            events.append("posedge preset_active")
            body.append(("else " if body else "") + f"if (preset_active) {state} <= 1'b1;")
        body.append(("else " if body else "") + f"{state} <= {expression(attributes['next_state'])};")
        lines.append(f"  always @({' or '.join(events)}) " + " ".join(body))

    for storage in find_groups(cell, "latch"):
        state, inverse = [part.strip() for part in storage["name"].split(",")]
        attributes = storage["attributes"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        body = []
        if "clear" in attributes:
            body.append(f"if ({expression(attributes['clear'])}) {state} = 1'b0;")
        if "preset" in attributes:
            body.append(("else " if body else "") + f"if ({expression(attributes['preset'])}) {state} = 1'b1;")
        body.append(("else " if body else "") +
                    f"if ({expression(attributes['enable'])}) {state} = {expression(attributes['data_in'])};")
        lines.append("  always_latch " + " ".join(body))

    # The integrated clock gates carry a statetable. Their latch is open while
    # the clock is low and takes the OR of the enable and test pins.
    gating = cell["attributes"].get("clock_gating_integrated_cell", "").strip('"')
    if gating:
        if not gating.startswith("latch_posedge"):
            raise SystemExit(f"power_cells: {name} is a {gating} clock gate")
        roles = {}
        for pin in pins:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if pin["attributes"].get(role, "").strip('"') == "true":
                    roles[role] = pin["name"]
        for state in internal:
            lines.append(f"  reg {state};")
            enable = roles["clock_gate_enable_pin"]
            if "clock_gate_test_pin" in roles:
                enable += " | " + roles["clock_gate_test_pin"]
            lines.append(f"  always_latch if (!{roles['clock_gate_clock_pin']}) {state} = {enable};")
    elif find_groups(cell, "statetable"):
        raise SystemExit(f"power_cells: {name} has a statetable that is not a clock gate")

    for pin in pins:
        attributes = pin["attributes"]
        function = attributes.get("function", attributes.get("state_function"))
        if attributes.get("direction", "").strip('"') != "output" or function is None:
            continue
        value = expression(function.strip('"'))
        if "three_state" in attributes:
            value = f"({expression(attributes['three_state'])}) ? 1'bz : {value}"
        lines.append(f"  assign {pin['name']} = {value};")

    return f"module {name} ({', '.join(ports)});\n" + "\n".join(lines) + "\nendmodule\n"


# NETLIST CELLS

def main():
    liberty, netlist, output = sys.argv[1:4]
    library = find_groups(parse_groups(open(liberty).read()), "library")[0]
    cells = {cell["name"]: cell for cell in find_groups(library, "cell")}
    used = set(re.findall(r"^\s*(sg13g2_\w+)\s", open(netlist).read(), flags=re.M))
    missing = sorted(used - set(cells))
    if missing:
        raise SystemExit("power_cells: no Liberty cell for " + " ".join(missing))
    with open(output, "w") as file:
        file.write("`timescale 1ns/1ps\n")
        for name in sorted(used):
            file.write(model(cells[name]))
    print(f"power_cells: {len(used)} cell models written to {output}")


main()
