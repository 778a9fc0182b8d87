#!/usr/bin/env python3
"""Copies of a partition netlist, each with one scan chain damaged at its middle flop."""

import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import INSTANCE, MODULE, Module  # noqa: E402

# Case, chain and damage
CASES = {
    "loop": 3,     # SI from the flop's own QN, so X never leaves it
    "bypass": 5,   # the next flop takes this flop's SI, so the chain is one short
    "tie": 1,      # SI tied low
    "open": 6,     # SI on a net with no driver
    "short": 2,    # QN onto the scan_en port net
}


def fail(message):
    sys.exit(f"scan_chain_faults: {message}")


def chain_flops(module, chain):
    """Flops of a chain, from scan_out back to scan_in, with their SI and QN nets."""
    drivers = {}
    pins_of = {}
    for master, instance, pins in module.instances:
        pins_of[instance] = dict(pins)
        for pin, nets in pins:
            if pin in ("QN", "Y") and nets:
                drivers[nets[0]] = (instance, master)
    for left, right in module.assigns:
        if len(left) == 1 and len(right) == 1:
            drivers[left[0]] = ("assign", right[0])

    flops = []
    net = f"scan_out[{chain}]"
    while net in drivers:
        instance, master = drivers[net]
        if instance == "assign":
            net = master
        elif master.startswith("SDFH"):
            flops.append((instance, pins_of[instance]["SI"][0], pins_of[instance]["QN"][0]))
            net = pins_of[instance]["SI"][0]
        elif re.match(r"^(BUF|HB)", master):
            net = pins_of[instance]["A"][0]
        else:
            break
    if len(flops) < 3:
        fail(f"chain {chain} has {len(flops)} flops in the netlist")
    return flops


def rewire(text, instance, net, pin="SI"):
    """The netlist with one pin of an instance on another net."""
    if net.startswith("\\"):
        net += " "
    for match in INSTANCE.finditer(text):
        if match.group(2).strip() == instance:
            block = match.group(0)
            changed, count = re.subn(r"\." + pin + r"\(((?:\\\S+\s|[^()\\])*)\)", f".{pin}({net})", block)
            if count != 1:
                fail(f"{instance} has {count} {pin} pins")
            return text[:match.start()] + changed + text[match.end():]
    fail(f"no instance {instance}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chain_faults.py NETLIST OUT_DIR")
    text = pathlib.Path(sys.argv[1]).read_text()
    modules = MODULE.findall(text)
    if len(modules) != 1:
        fail(f"{sys.argv[1]} holds {len(modules)} modules, not one")
    module = Module(modules[0][0], modules[0][1], detail=True)

    for case, chain in CASES.items():
        flops = chain_flops(module, chain)
        middle = len(flops) // 2
        instance, scan_in, scan_out = flops[middle]
        if case == "loop":
            damaged = rewire(text, instance, scan_out)
        elif case == "bypass":
            # flops run from scan_out backwards, so the next flop is the one before
            damaged = rewire(text, flops[middle - 1][0], scan_in)
        elif case == "tie":
            damaged = rewire(text, instance, "1'b0")
        elif case == "open":
            damaged = rewire(text, instance, "scan_cut")
        else:
            damaged = rewire(text, instance, "scan_en", pin="QN")

        case_dir = os.path.join(sys.argv[2], case)
        os.makedirs(case_dir, exist_ok=True)
        pathlib.Path(case_dir, "netlist.v").write_text(damaged)
        name = instance.lstrip("\\")
        print(f"scan_chain_faults: {case}, chain {chain} at {name} "
              f"(flop {len(flops) - middle} of {len(flops)})")


if __name__ == "__main__":
    main()
