#!/usr/bin/env python3
"""Shift a random sequence through every scan chain of a stitched netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

CHAINS = 8
SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__s(e)?df\w+\s+(\\\S+|\S+)\s*\(", re.M)
MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")


def chain_lengths(report):
    lengths = {}
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[1])
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"{report}: expected chains 0 to {CHAINS - 1}, found {sorted(lengths)}")
    return [lengths[chain] for chain in range(CHAINS)]


def macro_models(kit, out):
    """Run-time copies of the SRAM models for Icarus, which needs the memory
    declared before its first use. The models' report of every access is
    switched off."""
    paths = []
    for macro in MACROS:
        with open(f"{kit}/sky130_sram_macros/verilog/{macro}.v") as source:
            text = source.read()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\] *mem.*\n", text, re.M)
        if not declaration:
            sys.exit(f"{macro}: memory declaration not found")
        text = text.replace(declaration.group(0), "")
        text = text.replace("  reg  csb0_reg;", declaration.group(0) + "  reg  csb0_reg;", 1)
        text = re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
        path = f"{out}/{macro}.v"
        with open(path, "w") as copy:
            copy.write(text)
        paths.append(path)
    return paths


def cut_netlist(netlist, order, chain, out):
    """Copy of the netlist with the scan input of the middle flip-flop of one
    chain tied low."""
    members = []
    with open(order) as lines:
        for line in lines:
            fields = line.split()
            if int(fields[0]) == chain:
                members.append(fields[1].replace("\\", ""))
    victim = members[len(members) // 2]
    with open(netlist) as source:
        text = source.read()
    found = re.search(rf"\s\\?{re.escape(victim)}\s+\(", text)
    if not found:
        sys.exit(f"{victim} not found in {netlist}")
    start = found.start()
    end = text.find(");", start)
    instance, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"{victim}: no scan input to cut")
    path = f"{out}/cut_netlist.v"
    with open(path, "w") as copy:
        copy.write(text[:start] + instance + text[end:])
    print(f"cut: chain {chain}, scan input of {victim} (position {len(members) // 2}) tied low")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report of the stitching stage")
    parser.add_argument("--order", help="chain order of the stitching stage (default: beside the chain report)")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="break one link of this chain in a copy")
    args = parser.parse_args()

    kit = os.environ.get("PDK_ROOT", "") + "/sky130A/libs.ref"
    os.makedirs(args.out, exist_ok=True)
    lengths = chain_lengths(args.chains)

    # Every scan flip-flop sits on a chain
    with open(args.netlist) as source:
        flops = len(SCAN_FLOP.findall(source.read()))
    print(f"scan flip-flops in the netlist: {flops}, on the chains: {sum(lengths)}")
    if flops != sum(lengths):
        print("SCAN SHIFT FAIL: the chains do not hold every scan flip-flop")
        return 1

    netlist = args.netlist
    if args.cut is not None:
        order = args.order or os.path.join(os.path.dirname(args.chains), "scan_order.txt")
        netlist = cut_netlist(args.netlist, order, args.cut, args.out)

    # Random bits into every chain, for the longest chain and then a sequence
    # longer than it, so that each output shows more than a chain's worth
    longest = max(lengths)
    cycles = 2 * longest + 64
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_file = f"{args.out}/pattern.txt"
    with open(pattern_file, "w") as file:
        for bits in pattern:
            file.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")

    cells = f"{kit}/sky130_fd_sc_hd/verilog"
    program = f"{args.out}/scan_shift.vvp"
    started = time.time()
    subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", program, "-s", "scan_shift_tb",
                    f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v", *macro_models(kit, args.out),
                    netlist, "tb/scan_shift_tb.sv"], check=True)
    compiled = time.time()
    trace_file = f"{args.out}/trace.txt"
    with open(f"{args.out}/simulation.log", "w") as log:
        subprocess.run(["vvp", "-n", program, f"+patterns={pattern_file}", f"+trace={trace_file}",
                        f"+cycles={cycles}"], check=True, stdout=log, stderr=subprocess.STDOUT)
    print(f"Icarus: {cycles} shift cycles, compiled in {compiled - started:.0f} s, "
          f"simulated in {time.time() - compiled:.0f} s")

    with open(trace_file) as file:
        trace = [line.strip() for line in file if line.strip()]
    if len(trace) != cycles:
        print(f"SCAN SHIFT FAIL: the trace holds {len(trace)} of {cycles} cycles")
        return 1

    # Output bit k must be input bit k - length, known and equal, from the
    # cycle after the chain has filled to the end of the run
    failed = 0
    print(f"{'chain':>5} {'length':>7} {'checked':>8} {'mismatches':>11} {'seen after':>11}")
    for chain, length in enumerate(lengths):
        sent = [pattern[cycle][chain] for cycle in range(cycles)]
        seen = [trace[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
        mismatches = sum(1 for cycle in range(length, cycles) if seen[cycle] != str(sent[cycle - length]))
        delay = next((shift for shift in range(cycles - 64)
                      if all(seen[cycle] == str(sent[cycle - shift]) for cycle in range(shift, cycles))), None)
        print(f"{chain:>5} {length:>7} {cycles - length:>8} {mismatches:>11} {delay if delay is not None else 'never':>11}")
        failed += mismatches > 0
    if failed:
        print(f"SCAN SHIFT FAIL: {failed} of {CHAINS} chains broken")
        return 1
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {sum(lengths)} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
