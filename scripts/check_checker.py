#!/usr/bin/env python3
"""Hold a flat netlist's accumulator checkers to their structure (design review R1)."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
CONSTANT = re.compile(r"^\d*'[bhd][01xzXZ]+$|^1'b[01]$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)

# Cells per accumulator rail: 13 check carries, their inverters, a 13-input two-rail tree
PER_RAIL = {"majority": 13, "inverter": 13, "two_rail": 24}


def clean(net):
    # An escaped name ends at white space, and a bit select may follow it
    return re.sub(r"\s+", "", net.strip())


class Netlist:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.alias = {}
        body = text
        for statement in body.split(";"):
            if re.match(r"^\s*(module|endmodule|input|output|inout|wire|reg)\b", statement):
                statement = re.sub(r"^\s*endmodule\b", "", statement)
                if not statement.strip() or re.match(r"^\s*(module|input|output|inout|wire|reg)\b", statement):
                    continue
            match = ASSIGN.match(statement)
            if match:
                self.union(clean(match.group(1)), clean(match.group(2)))
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            master, name, pins = match.groups()
            connections = {}
            for pin, net in PIN.findall(pins):
                connections[pin] = clean(net)
            self.cells[name.lstrip("\\").strip()] = (master, connections)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if not net:
                    continue
                net = self.find(net)
                if pin in OUTPUT_PINS:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # Constants win, so that an alias of a constant reads as one
        if CONSTANT.match(left):
            self.alias[right] = left
        else:
            self.alias[left] = right

    def is_constant(self, net):
        net = self.find(net)
        if CONSTANT.match(net):
            return True
        return any(self.cells[name][0].endswith("conb_1") for name, _ in self.drivers.get(net, []))


def rail_of(name):
    match = re.match(r"(.*?)[._](check|carry_checker)[._\[]", name)
    return match.group(1) if match else None


def kind_of(name, master):
    if master.startswith("sky130_fd_sc_hd__maj3") and "majority" in name:
        return "majority"
    if master.startswith("sky130_fd_sc_hd__inv") and "inverter" in name and ".check" in name.replace("_check", ".check"):
        return "inverter"
    if master.startswith("sky130_fd_sc_hd__a22o") and "two_rail" in name:
        return "two_rail"
    return None


def check(netlist, hypotheses):
    faults = []
    rails = defaultdict(lambda: defaultdict(list))
    for name, (master, _) in netlist.cells.items():
        kind = kind_of(name, master)
        if kind:
            rail = rail_of(name)
            if rail is None:
                faults.append(f"{name}: checker cell outside an accumulator rail")
                continue
            rails[rail][kind].append(name)

    expected_rails = 2 * hypotheses
    if len(rails) != expected_rails:
        faults.append(f"{len(rails)} accumulator rails carry checker cells, expected {expected_rails}")

    for rail, kinds in sorted(rails.items()):
        for kind, count in PER_RAIL.items():
            if len(kinds[kind]) != count:
                faults.append(f"{rail}: {len(kinds[kind])} {kind} cells, expected {count}")

        for name in kinds["majority"]:
            _, pins = netlist.cells[name]
            carry = netlist.find(pins.get("X", ""))
            drivers = netlist.drivers.get(carry, [])
            if drivers != [(name, "X")]:
                faults.append(f"{name}: check carry {carry} has drivers {drivers}")
            if not any(kind_of(load, netlist.cells[load][0]) == "inverter" for load, _ in netlist.loads.get(carry, [])):
                faults.append(f"{name}: check carry drives no checker inverter")
            for pin in ("A", "B", "C"):
                net = pins.get(pin, "")
                slice_zero = pin == "C" and re.search(r"check[._\[]0[\]._]", name)
                if not net or (netlist.is_constant(net) and not slice_zero):
                    faults.append(f"{name}: input {pin} is constant or open ({net})")

        for name in kinds["inverter"] + kinds["two_rail"]:
            _, pins = netlist.cells[name]
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if not netlist.loads.get(netlist.find(net)):
                        faults.append(f"{name}: output {pin} drives nothing")
                elif not net or netlist.is_constant(net):
                    faults.append(f"{name}: input {pin} is constant or open ({net})")

        roots = [name for name in kinds["two_rail"] if re.search(r"two_rail[._\[]0[\]._]", name)]
        if len(roots) != 2:
            faults.append(f"{rail}: {len(roots)} root cells of the checker tree, expected 2")
        for name in roots:
            net = netlist.find(netlist.cells[name][1].get("X", ""))
            if netlist.is_constant(net):
                faults.append(f"{name}: checker output is constant")
            flops = [load for load, _ in netlist.loads.get(net, []) if "df" in netlist.cells[load][0]]
            if not flops:
                faults.append(f"{name}: checker output reaches no register")
    return faults


def merge_one_carry(text):
    """Replace the first check carry cell by a buffer of its normal carry input."""
    match = re.search(r"sky130_fd_sc_hd__maj3_1\s+(\\\S+majority)\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit("no check carry cell to merge")
    pins = dict(PIN.findall(match.group(2)))
    merged = f"assign {pins['X'].strip()} = {pins['C'].strip()};"
    return text[:match.start()] + merged + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--hypotheses", type=int, default=16)
    parser.add_argument("--merge-one", action="store_true",
                        help="first join one check carry to its normal carry, as synthesis would, to see the check fail")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.merge_one:
        text = merge_one_carry(text)
    netlist = Netlist(text)
    if not netlist.cells:
        sys.exit(f"no cell instances read from {args.netlist}")
    faults = check(netlist, args.hypotheses)
    for fault in faults[:20]:
        print("FAIL", fault)
    if faults:
        print(f"checker netlist check FAILED: {len(faults)} faults in {args.netlist}")
        sys.exit(1)
    print(f"checker netlist check passed: {2 * args.hypotheses} rails in {args.netlist}")


if __name__ == "__main__":
    main()
