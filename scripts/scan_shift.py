#!/usr/bin/env python3
"""Cell models, net driver check and expected chains for the scan shift testbench."""

import argparse
import glob
import gzip
import os
import re
import sys


def fail(message):
    sys.exit(f"scan_shift: {message}")


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")
    with open(path) as source:
        return source.read()


# Verilog

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(
    r"^\s*(input|output|inout|wire)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]*?)\s*[;,]?\s*$", re.M)
INSTANCE = re.compile(r"^ +([A-Za-z_]\w*) +(\\\S+|[A-Za-z_][\w$]*) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(.*?);", re.M | re.S)
CONSTANT = re.compile(r"^\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+$")
SELECT = re.compile(r"^([A-Za-z_][\w$]*)\[(\d+)(?::(\d+))?\]$")
HEADER = re.compile(r"^\s*\([^;]*\);")


class Module:
    def __init__(self, name, body, detail):
        self.name = name
        self.directions = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []
        for kind, high, low, names in DECLARATION.findall(body):
            for item in names.split(","):
                item = item.strip()
                if not item:
                    continue
                if kind != "wire":
                    self.directions[item] = kind
                if high:
                    self.vectors[item] = (int(high), int(low))
        if detail:
            for master, instance, connections in INSTANCE.findall(body):
                pins = [(pin, self.bits(expression)) for pin, expression in PIN.findall(connections)]
                self.instances.append((master, instance.strip(), pins))
            for left, right in ASSIGN.findall(body):
                self.assigns.append((self.bits(left), self.bits(right)))

            # Anything left over is a statement that the check would miss
            rest = HEADER.sub("", body, count=1)
            for pattern in (INSTANCE, ASSIGN, DECLARATION):
                rest = pattern.sub("", rest)
            if rest.strip():
                fail(f"{name}: cannot read '{rest.strip()[:80]}'")

    def bits(self, expression):
        """Single-bit net names in an expression of names, selects and concatenations."""
        names = []
        for element in expression.strip().strip("{}").split(","):
            element = element.strip()
            if not element or CONSTANT.match(element):
                continue
            if element.startswith("\\"):
                names.append(element)
                continue
            select = SELECT.match(element)
            if select:
                name, high, low = select.group(1), int(select.group(2)), select.group(3)
                low = high if low is None else int(low)
                names.extend(f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1))
            elif element in self.vectors:
                high, low = self.vectors[element]
                names.extend(f"{element}[{i}]" for i in range(min(high, low), max(high, low) + 1))
            elif re.match(r"^[A-Za-z_][\w$]*$", element):
                names.append(element)
            else:
                fail(f"{self.name}: cannot read the connection '{element}'")
        return names

    def port_bits(self, direction):
        found = []
        for name, kind in self.directions.items():
            if kind == direction:
                found.extend(self.bits(name))
        return found


def read_modules(paths, detail):
    modules = {}
    for path in paths:
        for name, body in MODULE.findall(read_text(path, "Verilog file")):
            modules[name] = Module(name, body, detail)
    return modules


# Liberty

BRACE = re.compile(r"[{}]")
GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")


def group_body(text, start):
    """Text between the brace at start and its partner."""
    depth = 0
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start + 1:brace.start()]
    fail("unbalanced braces in a Liberty file")


def subgroups(body):
    """Groups one level down: (kind, name, body)."""
    found = []
    position = 0
    while True:
        match = GROUP.search(body, position)
        if not match:
            return found
        inner = group_body(body, match.end() - 1)
        found.append((match.group(1), match.group(2).strip().strip('"'), inner))
        position = match.end() + len(inner) + 1


def attribute(body, name):
    # Nested groups are cut out first, so only the group's own attribute is found
    flat = body
    for _, _, inner in subgroups(body):
        flat = flat.replace(inner, "")
    match = re.search(r"\b" + name + r'\s*:\s*"?([^";]*)"?\s*;', flat)
    return match.group(1).strip() if match else None


def read_cells(library_dir, wanted):
    paths = sorted(glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_TT_*.lib*")))
    paths = [path for path in paths if "FAKE" not in path and "SRAM" not in path]
    if not paths:
        fail(f"no ASAP7 typical-corner Liberty files in {library_dir}")
    cells = {}
    header = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        for match in header.finditer(text):
            if match.group(1) in wanted and match.group(1) not in cells:
                cells[match.group(1)] = group_body(text, match.end() - 1)
    return cells


# Cell models

TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def verilog_expression(function, known, cell):
    """Liberty function in Verilog. Only ! * & + | ^ and brackets are taken."""
    out = []
    previous_operand = False
    for name, constant, symbol in TOKEN.findall(function.strip()):
        if name or constant:
            if previous_operand:
                fail(f"{cell}: implicit AND in '{function}' is not handled")
            if name and name not in known:
                fail(f"{cell}: '{name}' in '{function}' is not a pin or state")
            out.append(name if name else f"1'b{constant}")
            previous_operand = True
        elif symbol and symbol in "!*&+|^(":
            out.append({"!": "~", "*": " & ", "&": " & ", "+": " | ", "|": " | ",
                        "^": " ^ ", "(": "("}[symbol])
            previous_operand = False
        elif symbol == ")":
            out.append(")")
            previous_operand = True
        elif symbol.strip():
            fail(f"{cell}: cannot read '{symbol}' in '{function}'")
    return "".join(out)


def cell_pins(name, body):
    pins = {}
    for kind, group_name, inner in subgroups(body):
        if kind == "pin":
            direction = attribute(inner, "direction")
            if direction in ("input", "output"):
                pins[group_name] = (direction, attribute(inner, "function"), inner)
    if not pins:
        fail(f"{name} has no signal pins in its Liberty view")
    return pins


def cell_model(name, body):
    pins = cell_pins(name, body)
    states = {}
    inverses = {}
    for kind, group_name, inner in subgroups(body):
        if kind in ("latch", "statetable", "ff_bank", "latch_bank"):
            fail(f"{name} has a {kind} group, so it needs a model of its own")
        if kind != "ff":
            continue
        if attribute(inner, "clear") or attribute(inner, "preset"):
            fail(f"{name} has an asynchronous clear or preset, which is not handled")
        state, inverse = [part.strip() for part in group_name.split(",")]
        clock = attribute(inner, "clocked_on")
        edge = "posedge"
        if clock.startswith("!"):
            edge, clock = "negedge", clock[1:].strip()
        if clock not in pins:
            fail(f"{name}: clock '{clock}' is not a pin")
        states[state] = (edge, clock, attribute(inner, "next_state"))
        inverses[inverse] = state

    known = set(pins) | set(states) | set(inverses)
    lines = [f"module {name} ({', '.join(sorted(pins))});"]
    for pin in sorted(pins):
        lines.append(f"  {pins[pin][0]} {pin};")
    for state, (edge, clock, next_state) in states.items():
        lines.append(f"  reg {state};")
        lines.append(f"  always @({edge} {clock}) {state} <= "
                     f"{verilog_expression(next_state, known, name)};")
    for pin, (direction, function, _) in sorted(pins.items()):
        if direction != "output":
            continue
        if function is None:
            fail(f"{name}: output {pin} has no function")
        expression = verilog_expression(function, known, name)
        for inverse, state in inverses.items():
            expression = re.sub(r"\b" + inverse + r"\b", f"~{state}", expression)
        if expression in pins:
            # A bare assign, and Icarus's buf, pass a floating input on as z where the cell gives x
            expression += " & 1'b1"
        lines.append(f"  assign {pin} = {expression};")
    lines.append("endmodule")
    return "\n".join(lines)


# Net drivers
# A net with two drivers, or with loads and no driver, would show up in the
# shift only as X at the chain outputs, so it is named here first.

def check_drivers(netlist, pin_directions):
    problems = []
    for module in netlist.values():
        drivers = {}
        loads = {}
        for net in module.port_bits("input"):
            drivers.setdefault(net, []).append("input port")
        for net in module.port_bits("output"):
            loads[net] = loads.get(net, 0) + 1
        for master, instance, pins in module.instances:
            for pin, nets in pins:
                direction = pin_directions.get(master, {}).get(pin)
                if direction is None:
                    fail(f"{module.name}: no direction for pin {pin} of {master}")
                for net in nets:
                    if direction == "input":
                        loads[net] = loads.get(net, 0) + 1
                    else:
                        drivers.setdefault(net, []).append(f"{instance} ({master}) pin {pin}")
        for left, right in module.assigns:
            for net in left:
                drivers.setdefault(net, []).append("an assign")
            for net in right:
                loads[net] = loads.get(net, 0) + 1
        for net, sources in sorted(drivers.items()):
            if len(sources) > 1:
                problems.append(f"{module.name}: net {net} has {len(sources)} drivers: "
                                + ", ".join(sources))
        for net in sorted(loads):
            if net not in drivers:
                problems.append(f"{module.name}: net {net} has loads and no driver")
    return problems


def write_models(arguments):
    netlist = read_modules(arguments.netlist, detail=True)
    supplied = read_modules(arguments.supplied, detail=False)
    masters = {}
    for module in netlist.values():
        for master, _, pins in module.instances:
            masters[master] = masters.get(master, True) and not pins
    wanted = {master for master in masters if master not in supplied and master not in netlist}
    cells = read_cells(arguments.liberty_dir, wanted)

    models = ["// Functional ASAP7 cell models from the Liberty views, zero delay",
              "`timescale 1ns/1ps"]
    pin_directions = {name: module.directions for name, module in {**supplied, **netlist}.items()}
    physical = 0
    for master in sorted(wanted):
        if master in cells:
            models.append(cell_model(master, cells[master]))
            pin_directions[master] = {pin: direction for pin, (direction, _, _)
                                      in cell_pins(master, cells[master]).items()}
        elif masters[master]:
            # Fillers, decaps and tap cells have no Liberty view and no signal pins
            models.append(f"module {master} ();\nendmodule")
            physical += 1
        else:
            fail(f"no Liberty view and no model for {master}")
    with open(arguments.out, "w") as out:
        out.write("\n\n".join(models) + "\n")
    print(f"scan_shift: {len(wanted) - physical} cell models and "
          f"{physical} physical-only cells in {arguments.out}")

    problems = check_drivers(netlist, pin_directions)
    for problem in problems[:50]:
        print(f"scan_shift: {problem}", flush=True)
    if problems:
        count = len(problems)
        fail(f"{count} net{'s' if count > 1 else ''} with no driver or more than one")


# Expected chains

CHAIN_LINE = re.compile(r"^chain (\d+) flops (\d+) inversions (\d+)((?: \S+:\d+)*) *$")


def read_chains(path):
    chains = {}
    for number, line in enumerate(read_text(path, "chain table").splitlines(), 1):
        match = CHAIN_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        segments = [(part.split(":")[0], int(part.split(":")[1])) for part in match.group(4).split()]
        chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), segments)
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to n-1")
    return chains


def write_expected(arguments):
    level = read_chains(arguments.chains)
    partition = read_chains(arguments.partition) if arguments.partition else None

    # The level's own chains come first, then chain c of partition i at
    # own + 8i + c (doc/interface.rst).
    own = sum(1 for c in level if not level[c][2])
    lengths = []
    for c in sorted(level):
        flops, inversions, segments = level[c]
        if c < own and segments or c >= own and len(segments) != 1:
            fail(f"chain {c} runs through {segments or 'no partition'}, "
                 f"and the first {own} chains are the level's own")
        for instance, inner in segments:
            index = c - own
            if partition is None:
                fail(f"chain {c} runs through {instance}, and no partition table was given")
            if instance != f"u_lane_{index // 8}" or inner != index % 8:
                fail(f"chain {c} runs through chain {inner} of {instance}, "
                     f"where chain {index % 8} of u_lane_{index // 8} belongs")
            inner_flops, inner_inversions, inner_segments = partition[inner]
            if inner_segments:
                fail(f"partition chain {inner} runs through partitions of its own")
            flops += inner_flops
            inversions += inner_inversions
        if flops == 0:
            fail(f"chain {c} holds no flops")
        # Every SDFH flop inverts, since it has only a QN output
        lengths.append((flops, (flops + inversions) % 2))

    expected_path = os.path.abspath(os.path.join(arguments.out_dir, "expected.hex"))
    with open(expected_path, "w") as out:
        for flops, parity in lengths:
            out.write(f"{flops * 2 + parity:05x}\n")
    with open(os.path.join(arguments.out_dir, "scan_shift.vh"), "w") as out:
        out.write(f"`define SCAN_CHAINS {len(lengths)}\n")
        out.write(f"`define SCAN_MAX_LENGTH {max(flops for flops, _ in lengths)}\n")
        out.write(f"`define SCAN_EXPECTED \"{expected_path}\"\n")
        if arguments.top:
            out.write("`define SCAN_TOP\n")
    print(f"scan_shift: {len(lengths)} chains ({own} own), "
          f"{sum(flops for flops, _ in lengths)} flops expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="cell models for the netlists, and their net drivers")
    models.add_argument("--netlist", nargs="+", required=True)
    models.add_argument("--supplied", nargs="*", default=[],
                        help="Verilog files with models of their own, such as the clock gate")
    models.add_argument("--liberty-dir", required=True)
    models.add_argument("--out", required=True)

    expected = commands.add_parser("expected", help="chain lengths and parities for the testbench")
    expected.add_argument("--chains", required=True)
    expected.add_argument("--partition")
    expected.add_argument("--top", action="store_true")
    expected.add_argument("--out-dir", required=True)

    arguments = parser.parse_args()
    if arguments.command == "models":
        write_models(arguments)
    else:
        write_expected(arguments)


if __name__ == "__main__":
    main()
