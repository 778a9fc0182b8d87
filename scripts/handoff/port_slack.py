"""doc/port_slack.rst from the key files of the four port slack sessions."""
import argparse
import os
import sys
import textwrap

# Group, interface, direction and budget in the functional mode
INTERFACES = [(f"serdes_{i}", f"SerDes lane {i}", "in", "50 to 600 ps") for i in range(8)] + [
    ("cw", "codewords", "out", "470 ps"),
    ("fec", "corrected blocks", "in", "520 ps"),
    ("mac", "MAC", "out", "375 ps"),
    ("ring", "ring", "in and out", "4 ns"),
]
SCAN = ("scan", "scan", "in and out", "3 ns")
GROUP_KEYS = ["ports", "port_count"] + [f"{check}_{item}" for check in ["setup", "hold"]
                                         for item in ["ps", "port", "register"]]


def fail(message):
    print(f"port_slack: ERROR: {message}")
    sys.exit(1)


def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


class Session:
    def __init__(self, path, mode, corner):
        self.path = path
        self.keys = {}
        try:
            with open(path) as stream:
                for number, line in enumerate(stream, 1):
                    line = line.rstrip("\n")
                    if not line or line.startswith("#"):
                        continue
                    if "=" not in line:
                        fail(f"{path}:{number}: no key in '{line}'")
                    key, value = line.split("=", 1)
                    self.keys[key] = value
        except OSError as error:
            fail(f"{path} can't be read: {error.strerror}")
        if (self["mode"], self["corner"]) != (mode, corner):
            fail(f"{path} holds {self['mode']} at {self['corner']}, not {mode} at {corner}")
        groups = [group for group, _, _, _ in INTERFACES] + (["scan"] if mode == "shift" else [])
        for key in ["netlist", "spef", "sdc", "block_libraries"] + [f"{group}.{item}" for group in groups
                                                                    for item in GROUP_KEYS]:
            self[key]

    def __getitem__(self, key):
        if key not in self.keys:
            fail(f"{self.path} has no key {key}")
        return self.keys[key]

    def slack(self, group, check):
        try:
            return float(self[f"{group}.{check}_ps"])
        except ValueError:
            fail(f"{self.path}: {group}.{check}_ps is not a number")


def worst_port(sessions, group, check):
    session = min(sessions, key=lambda item: item.slack(group, check))
    return f"``{session[f'{group}.{check}_port']}``"


def table(interfaces, slow, fast):
    header = ["Interface", "Ports", "Budget", "Setup SS", "Setup FF", "Hold SS", "Hold FF",
              "Worst setup", "Worst hold"]
    rows = []
    for group, name, direction, budget in interfaces:
        if slow[f"{group}.port_count"] != fast[f"{group}.port_count"]:
            fail(f"{group} has {slow[f'{group}.port_count']} ports at SS and {fast[f'{group}.port_count']} at FF")
        ports = " ".join(f"``{pattern}``" for pattern in slow[f"{group}.ports"].split())
        rows.append([name, f"{ports} ({slow[f'{group}.port_count']})", f"{direction}, {budget}",
                     f"{slow.slack(group, 'setup'):+.1f}", f"{fast.slack(group, 'setup'):+.1f}",
                     f"{slow.slack(group, 'hold'):+.1f}", f"{fast.slack(group, 'hold'):+.1f}",
                     worst_port([slow, fast], group, "setup"), worst_port([slow, fast], group, "hold")])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def reference(session, clock):
    pin = session[f"reference.{clock}"]
    return "its port" if pin == "port" else f"``{pin}``"


def lane_references(sessions):
    pins = {session[f"reference.lane_clk_{i}"] for session in sessions for i in range(8)}
    if pins == {"port"}:
        return "each lane clock's from its port, since the top has no register on it."
    return "the lane clocks' from " + ", ".join(sorted(f"``{pin}``" for pin in pins)) + "."


parser = argparse.ArgumentParser()
parser.add_argument("func_slow")
parser.add_argument("func_fast")
parser.add_argument("shift_slow")
parser.add_argument("shift_fast")
parser.add_argument("output")
parser.add_argument("--database", action="append", default=[], help="a routed database the views were written from")
parser.add_argument("--command", default="make handoff-top-port-slack")
arguments = parser.parse_args()

func_slow = Session(arguments.func_slow, "func", "slow")
func_fast = Session(arguments.func_fast, "func", "fast")
shift_slow = Session(arguments.shift_slow, "shift", "slow")
shift_fast = Session(arguments.shift_fast, "shift", "fast")
sessions = [func_slow, func_fast, shift_slow, shift_fast]

folders = {}
for key in ["netlist", "spef", "sdc", "block_libraries"]:
    for session in sessions:
        for path in session[key].split():
            names = folders.setdefault(os.path.dirname(shown(path)), [])
            if os.path.basename(path) not in names:
                names.append(os.path.basename(path))
views = "; ".join(f"{folder}: {', '.join(names)}" for folder, names in folders.items())
databases = " and ".join(shown(path) for path in arguments.database) or "databases not named"
header = textwrap.wrap(f'Generated by "{arguments.command}" (scripts/handoff/port_slack.py) from the views {views}, '
                       f"written from {databases}. Do not edit.", 100)

lines = [
    f".. {header[0]}",
    *[f"   {line}" for line in header[1:]],
    "",
    "Port slack",
    "==========",
    "",
    "These are the routed slacks of ``pcs_rx`` at its ports against the port budgets of",
    "doc/integration.rst. They are timed in OpenSTA on the hand-off netlist, SPEF and SDC",
    "of each corner and mode, with the partition's Liberty model of the same corner, one",
    "session each. A figure is the worst over the interface's ports, from an input port",
    "to the register or partition pin that takes it, or from a register to an output port.",
    "Slacks are in ps. Port delays count from the mean clock arrival at the top's own",
    "registers, as in sign-off, which leaves the partitions and SRAMs out of the mean.",
    f"In the functional mode ``core_clk`` budgets count from {reference(func_slow, 'core_clk')}",
    f"at SS and from {reference(func_fast, 'core_clk')} at FF, and",
    lane_references([func_slow, func_fast]),
    "The worst port of each check is the one of the corner with less slack.",
    "",
    "Functional mode",
    "---------------",
    "",
    *table(INTERFACES, func_slow, func_fast),
    "",
    "Shift mode",
    "----------",
    "",
    "The tester drives and strobes every port with ``scan_clk``, 3 ns outside. ``scan_en``",
    "is held at 1, so the scan figures come from the chain inputs and outputs alone.",
    f"The budgets count from {reference(shift_slow, 'scan_clk')} at SS and from",
    f"{reference(shift_fast, 'scan_clk')} at FF.",
    "",
    *table([(group, name, direction, "3 ns") for group, name, direction, _ in INTERFACES] + [SCAN],
           shift_slow, shift_fast),
]
with open(arguments.output, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"port_slack: wrote {arguments.output}")
