#!/usr/bin/env python3
"""Run every bench run of design.json on the RTL with the probes of tb/despreader_probe_tb.sv."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed")


def sram_models(out):
    """Run-time copies of the kit's SRAM models with their access report off."""
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/verilog"
    paths = []
    for macro in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"):
        text = (kit / f"{macro}.v").read_text()
        quiet = re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
        if quiet == text:
            sys.exit(f"{macro}.v: no VERBOSE parameter to switch off")
        path = out / f"{macro}.v"
        path.write_text(quiet)
        paths.append(str(path))
    return paths


def build(design, rtl, out, threads):
    files = []
    for name in design["files"]:
        if rtl != "rtl" and name.startswith("rtl/"):
            name = f"{rtl}/{name[4:]}"
        files.append(name)
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--Mdir", str(out / "obj"), "-o", "probes", "--top-module", "despreader_probe_tb",
               *sram_models(out), "tb/kit_cells.sv", *files, *bench["files"], "tb/despreader_probe_tb.sv"]
    log = out / "build.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        sys.exit(f"FAIL build: verilator exited {result.returncode}, see {log}")
    return out / "obj" / "probes"


def run(program, plusargs, period, out, seconds):
    name = ",".join(argument.lstrip("+") for argument in plusargs.split())
    log = out / f"run.{name}.log"
    start = time.time()
    try:
        result = subprocess.run([str(program), *plusargs.split(), f"+period_ns={period}"], cwd=ROOT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=seconds)
        text = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + f"\ntime-out after {seconds} s\n"
        code = -1
    log.write_text(text)
    lines = [line for line in text.splitlines() if line.strip()]
    failures = [line for line in lines if FAILURE.search(line)]
    # Verilator's closing report and the probes' count follow the bench's last line
    bench_lines = [line for line in lines if not line.startswith(("- ", "probe:"))]
    passed = code == 0 and not failures and bench_lines and bench_lines[-1].strip() == "BENCH PASS"
    if passed:
        reason = next((line for line in lines if line.startswith("probe:")), "")
    elif failures:
        reason = failures[0]
    else:
        reason = lines[-1] if lines else "no output"
    return name, passed, reason, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/, such as a copy with a fault")
    parser.add_argument("--out", help="build folder (default build/probes/NAME of the RTL folder)")
    parser.add_argument("--only", action="append", default=[], help="run only runs whose plusargs hold this text")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=300, help="time-out of one run")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    out = pathlib.Path(args.out) if args.out else ROOT / "build/probes" / re.sub(r"[^\w]+", "_", args.rtl)
    out = out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    program = build(design, args.rtl, out, args.jobs)

    period = design["clocks"][0]["period_ns"]
    runs = [entry for entry in design["bench"]["plusargs"] if not args.only or any(text in entry for text in args.only)]
    if not runs:
        sys.exit("FAIL no run matches --only")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda entry: run(program, entry, period, out, args.seconds), runs))

    passed = 0
    for name, ok, reason, seconds in results:
        print(f"{'PASS' if ok else 'FAIL'} {name} ({seconds:.1f} s) {reason}")
        passed += ok
    print(f"probes: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
