#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import copy
import json
import re
import sys

EDGES = {
    "north": ["s_axis_*"],
    "east": ["m_axis_*"],
    "south": ["s_axil_*", "irq", "parity_err"],
    "west": ["rst_n", "lite_rst_n", "clk_lite_en", "scan_en", "test_mode", "scan_in*", "scan_out*", "clk"],
}
UNROTATED = {"R0", "MX", "MY", "R180"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
MACROS = 9
CLOCK_CORNER_UM = 100.0


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)


def check(report, settings):
    """The list of failures, empty when every target is met."""
    failures = []

    # Starting utilization and outline, both taken from revision A's outline
    core = report["core"]
    die = report["die"]
    core_width = core[2] - core[0]
    core_height_a = report["core_top_a"] - core[1]
    free_a = core_width * core_height_a - report["macro_area_um2"]
    utilization = 100.0 * report["start_cell_area_um2"] / free_a
    target = float(settings["CORE_UTILIZATION"])
    if abs(utilization - target) > 2.0:
        failures.append(f"starting utilization {utilization:.1f}% is not within 2 points of {target:.0f}%")
    aspect = core_width / core_height_a
    if abs(aspect - float(settings["ASPECT_RATIO"])) > 0.1:
        failures.append(f"core aspect ratio {aspect:.2f} is not about {settings['ASPECT_RATIO']}")
    strip = report["die_height_a"] - report["die_height_b"]
    if abs(strip / report["die_height_a"] * 100.0 - float(settings["NORTH_STRIP_PCT"])) > 0.1:
        failures.append(f"revision B gives up {strip:.1f} um, not {settings['NORTH_STRIP_PCT']}% of the height")

    # Macros: all there, unrotated, fixed, and with rows kept away
    macros = report["macros"]
    if len(macros) != MACROS:
        failures.append(f"{len(macros)} macros placed, not {MACROS}")
    halo = float(settings["MACRO_HALO"])
    for macro in macros:
        if macro["orient"] not in UNROTATED:
            failures.append(f"{macro['name']} is rotated ({macro['orient']})")
        if macro["status"] not in ("LOCKED", "FIRM"):
            failures.append(f"{macro['name']} is not fixed ({macro['status']})")
        if macro["row_clearance"] < halo - 0.01:
            failures.append(f"{macro['name']} has rows {macro['row_clearance']:.2f} um away, inside its {halo} um halo")

    # Pins: sides, layers, the clock's corner and the strip that revision B gives up
    signal_pins = [pin for pin in report["pins"] if pin["use"] == "SIGNAL"]
    if not signal_pins:
        failures.append("no signal pins in the report")
    for pin in signal_pins:
        wanted = [edge for edge, patterns in EDGES.items() if matches(pin["name"], patterns)]
        if not wanted:
            failures.append(f"pin {pin['name']} belongs to no edge")
        elif pin["edge"] != wanted[0]:
            failures.append(f"pin {pin['name']} is on the {pin['edge']} edge, not the {wanted[0]}")
        if pin["layer"] not in SIGNAL_LAYERS:
            failures.append(f"pin {pin['name']} is on {pin['layer']}")
    limit = report["die_height_b"]
    for pin in report["pins"]:
        if pin["edge"] != "north" and pin["bbox"][3] > limit + 0.001:
            failures.append(f"pin {pin['name']} reaches {pin['bbox'][3]:.2f} um, inside the top {settings['NORTH_STRIP_PCT']}% of revision A")
    clock = [pin for pin in signal_pins if pin["name"] == "clk"]
    if len(clock) != 1:
        failures.append("the clock pin is missing")
    else:
        x0, y0, _, _ = clock[0]["bbox"]
        if x0 - die[0] + y0 - die[1] > CLOCK_CORNER_UM:
            failures.append(f"the clock pin at ({x0:.1f}, {y0:.1f}) is not at the southwest corner")

    # Scan
    if int(settings["SCAN_CHAINS"]) != 8:
        failures.append(f"{settings['SCAN_CHAINS']} scan chains configured, not 8")
    if report["flops"] == 0 or report["scan_flops"] != report["flops"]:
        failures.append(f"{report['scan_flops']} of {report['flops']} flip-flops are scan flip-flops")

    # Routing layers for signals
    if (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]) != (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]):
        failures.append(f"signals route on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    for layer in report["signal_layers"]:
        if layer not in SIGNAL_LAYERS:
            failures.append(f"signal wires on {layer}")
    return failures


# Defects that --inject puts into the report or the settings
def rotate(report, settings):
    report["macros"][0]["orient"] = "R90"


def wrong_side(report, settings):
    next(pin for pin in report["pins"] if pin["name"].startswith("m_axis"))["edge"] = "west"


def top_strip(report, settings):
    pin = next(pin for pin in report["pins"] if pin["edge"] == "west")
    pin["bbox"][1] = pin["bbox"][3] = report["die_height_a"] - 1.0


def crowded(report, settings):
    report["start_cell_area_um2"] *= 1.2


def chains(report, settings):
    settings["SCAN_CHAINS"] = "4"


def no_halo(report, settings):
    report["macros"][0]["row_clearance"] = 0.0


def layers(report, settings):
    settings["MAX_ROUTING_LAYER"] = "met5"


DEFECTS = {function.__name__: function for function in (rotate, wrong_side, top_strip, crowded, chains, no_halo, layers)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="floorplan.json written by flow/scripts/floorplan_report.tcl")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--inject", choices=sorted(DEFECTS), help="check a copy with this defect, which must fail")
    parser.add_argument("--selftest", action="store_true", help="check a copy with each defect; passes when every one fails")
    arguments = parser.parse_args()
    report = json.load(open(arguments.report))
    settings = read_settings(arguments.config)

    if arguments.selftest:
        missed = []
        for name, defect in DEFECTS.items():
            broken_report, broken_settings = copy.deepcopy(report), dict(settings)
            defect(broken_report, broken_settings)
            failures = check(broken_report, broken_settings)
            print(f"{name}: {'caught' if failures else 'MISSED'}" + (f" ({failures[0]})" if failures else ""))
            if not failures:
                missed.append(name)
        print(f"{len(DEFECTS) - len(missed)} passed, {len(missed)} failed")
        return 1 if missed else 0

    if arguments.inject:
        DEFECTS[arguments.inject](report, settings)
    failures = check(report, settings)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check of revision {report['revision']}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
