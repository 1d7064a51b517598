#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced back from each scan output to its scan input."""
import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
CLAMP = re.compile(r"AND2x\w+_ASAP7_75t_(R|L|SL)$")


class Netlist:
    """Instances and their pin connections, one bit a pin."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not match:
            sys.exit(f"{path}: no module")
        self.name = match.group(1)
        body = match.group(3)
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.drivers = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output"):
                self._ports(keyword, statement)
            elif keyword in ("wire", "assign"):
                if keyword == "assign":
                    sys.exit(f"{path}: assign statements are not handled: {statement[:80]}")
            else:
                self._instance(path, statement)

    def _ports(self, keyword, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if keyword == "input" else self.outputs).update(bits)

    def _instance(self, path, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"{path}: cannot read the statement '{statement[:80]}'")
        cell, name, pins_text = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", pins_text):
            if value.startswith("{"):
                bits = [bit.strip() for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif value:
                pins[pin] = value
        self.instances[name] = (cell, pins)

    def find_drivers(self, output_pins_of):
        for name, (cell, pins) in self.instances.items():
            outputs = output_pins_of(cell)
            for pin, net in pins.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    if net in self.drivers:
                        sys.exit(f"{self.name}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)


def walk(netlist, net, target, lane_chains=None):
    """Flops, inversions and flop names from a chain net back to the scan input named target. The flops
    inside a lane instance are counted but not named."""
    length = 0
    invert = 0
    flops = []
    seen = set()
    while net != target:
        if net in seen:
            raise ValueError(f"loop at {net}")
        seen.add(net)
        if net not in netlist.drivers:
            raise ValueError(f"net {net} has no driver")
        name, pin = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            invert ^= 1
            net = pins["A"]
        elif SCAN_FLOP.match(cell):
            length += 1
            invert ^= 1
            flops.append(name)
            net = pins["SI"]
        elif CLAMP.match(cell):
            # A lane output clamp: the chain goes on through whichever input reaches the scan input
            for side in ("A", "B"):
                try:
                    rest = walk(netlist, pins[side], target, lane_chains)
                except ValueError:
                    continue
                return length + rest[0], invert ^ rest[1], flops + rest[2]
            raise ValueError(f"no input of clamp {name} reaches {target}")
        elif lane_chains is not None and cell == "lmh_lane" and pin.startswith("scan_out["):
            chain = int(pin[9:-1])
            length += lane_chains[chain][0]
            invert ^= lane_chains[chain][1]
            net = pins[f"scan_in[{chain}]"]
        else:
            raise ValueError(f"unexpected cell {cell} ({name}) at {net}")
    return length, invert, flops


def trace(netlist, port, lane_chains=None):
    try:
        return walk(netlist, f"scan_out[{port}]", f"scan_in[{port}]", lane_chains)
    except ValueError as error:
        raise ValueError(f"{netlist.name} chain {port}: {error}") from None


def output_pins(lane_outputs):
    def pins_of(cell):
        return lane_outputs if cell == "lmh_lane" else OUTPUT_PINS
    return pins_of


def lane_output_pins(lane):
    return {bit.split("[")[0] for bit in lane.outputs}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="first:last scan port indices")
    args = parser.parse_args()
    first, last = (int(value) for value in args.chains.split(":"))
    netlist = Netlist(args.netlist)
    netlist.find_drivers(output_pins(set()))
    for port in range(first, last + 1):
        length, invert, _ = trace(netlist, port)
        print(f"chain {port}: {length} flops, {'inverting' if invert else 'not inverting'}")


if __name__ == "__main__":
    main()
