#!/usr/bin/env python3
"""Port slacks of a stand-alone hand-off SDC against the project's SDC of the same mode."""

import argparse
import csv
import os
import re
import subprocess
import sys


def port_slacks(args, sdc, with_helper, name):
    out = os.path.join(args.out, f"{name}.tsv")
    log = os.path.join(args.out, f"{name}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, PORTS_CORNER=args.corner, PORTS_SPEF=args.spef, PORTS_SDC=sdc,
               PORTS_HELPER="1" if with_helper else "0", PORTS_OUT=out,
               PORTS_CRPR="1" if args.crpr else "0")
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/port_slacks.tcl"],
                                env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    text = open(log).read()
    if result.returncode != 0 or not os.path.exists(out) or "port_slacks: read " not in text:
        sys.exit(f"check_handoff_sdc: the session for {sdc} failed (exit {result.returncode}), see {log}")

    # Messages while the SDC is read
    reading = text.split("port_slacks: reading", 1)[1].split("port_slacks: read ", 1)[0]
    messages = [line for line in reading.splitlines() if re.search(r"\[(WARNING|ERROR)", line)]

    rows = {}
    with open(out) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[(row["port"], row["direction"], row["check"])] = row
    if not rows:
        sys.exit(f"check_handoff_sdc: {out} lists no port")
    return rows, messages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode")
    parser.add_argument("corner")
    parser.add_argument("--sdc", required=True, help="stand-alone SDC")
    parser.add_argument("--project-sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True, help="folder for the sessions' logs and tables")
    parser.add_argument("--crpr", type=int, default=1, help="0 to time both without pessimism removal")
    parser.add_argument("--tolerance-ps", type=float, default=0.1)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    project, _ = port_slacks(args, args.project_sdc, True, "project")
    handoff, messages = port_slacks(args, args.sdc, False, "handoff")

    failed = []
    for line in messages:
        failed.append(f"reading {args.sdc}: {line}")
    if set(project) != set(handoff):
        failed.append("the two tables list different ports")
    worst = 0.0
    equal = 0
    for key in sorted(set(project) & set(handoff)):
        old, new = project[key]["slack_ns"], handoff[key]["slack_ns"]
        if old == "none" or new == "none":
            if old == new:
                equal += 1
            else:
                failed.append(f"{' '.join(key)}: constrained under one SDC only ({old}, {new})")
            continue
        delta = (float(new) - float(old)) * 1000.0
        worst = max(worst, abs(delta))
        if abs(delta) <= args.tolerance_ps:
            equal += 1
        else:
            failed.append(f"{' '.join(key)}: {old} ns under {args.project_sdc}, {new} ns under {args.sdc} "
                          f"({delta:+.1f} ps; {project[key]['other_end']}, {handoff[key]['other_end']})")

    for line in failed[:40]:
        print(f"  {line}")
    if len(failed) > 40:
        print(f"  ... and {len(failed) - 40} more")
    crpr = "with" if args.crpr else "without"
    print(f"check_handoff_sdc: {args.mode} {args.corner} {crpr} pessimism removal: "
          f"{equal} of {len(project)} port checks equal within {args.tolerance_ps} ps (largest difference "
          f"{worst:.2f} ps), {len(messages)} messages while reading")
    print(f"{equal} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
