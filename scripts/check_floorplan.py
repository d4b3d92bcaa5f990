#!/usr/bin/env python3
"""Hold a placed partition to its floorplan and scan targets."""

import argparse
import json
import re
import sys
import tkinter
from pathlib import Path

EPSILON = 0.0015


def read_tcl(*files):
    tcl = tkinter.Tcl()
    for file in files:
        tcl.eval(f"source {{{file}}}")
    return tcl


def tcl_namespace(tcl, namespace):
    return {name.split("::")[-1]: tcl.eval(f"set {name}") for name in tcl.eval(f"info vars ::{namespace}::*").split()}


def tcl_list(tcl, name):
    return list(tcl.splitlist(tcl.eval(f"set {name}")))


def read_make(path):
    make = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            make[match.group(1)] = match.group(2)
    return make


def read_settings(block_dir):
    tcl = read_tcl(block_dir / "setup.tcl", block_dir / "pin_order.tcl")
    settings = tcl_namespace(tcl, "lane")
    settings["east_pins"] = tcl_list(tcl, "east_pins")
    settings["south_pins"] = tcl_list(tcl, "south_pins")
    return settings, read_make(block_dir / "config.mk")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)

    def verdict(self, title):
        for failure in self.failures:
            print(f"FAIL: {failure}")
        if self.failures:
            print(f"{title} FAIL: {len(self.failures)} of {self.passes + len(self.failures)} items")
            return 1
        print(f"{title} PASS: {self.passes} items")
        return 0


def check_utilization(check, floorplan, settings):
    die = floorplan["die"]
    core = floorplan["core"]
    area = floorplan["area_um2"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = area["cells"] + area["taps"] + area["macros"]
    utilization = used / core_area
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    print(f"starting utilization {100 * utilization:.2f}% (target {100 * target:.0f}% +- "
          f"{100 * tolerance:.0f}), die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    check.expect(abs(utilization - target) <= tolerance,
                 f"starting utilization {100 * utilization:.2f}% is not within "
                 f"{100 * tolerance:.0f} points of {100 * target:.0f}%")


def check_keepouts(check, floorplan, placed):
    for macro in placed["macros"]:
        halo = macro["halo"]
        check.expect(halo is not None and min(halo) > 0, f"macro {macro['name']} has no halo on every side")
    check.expect(not floorplan["rows_in_keepouts"],
                 f"rows inside macro keep-outs: {floorplan['rows_in_keepouts'][:5]}")
    check.expect(not placed["cells_in_keepouts"],
                 f"placed cells inside macro keep-outs: {placed['cells_in_keepouts'][:5]}")


def check_macros(check, placed, settings):
    core = placed["core"]
    grid = placed["manufacturing_grid_um"]
    rows = int(settings["bank_rows"])
    banks = [m for m in placed["macros"] if m["master"] == settings["bank_master"]]
    replays = [m for m in placed["macros"] if m["master"] == settings["replay_master"]]
    check.expect(len(banks) == 2 * rows, f"{len(banks)} {settings['bank_master']}, expected {2 * rows}")
    check.expect(len(replays) == 2, f"{len(replays)} {settings['replay_master']}, expected 2")
    for macro in placed["macros"]:
        name = macro["name"]
        check.expect(macro["orient"] in ("R0", "MY"), f"macro {name} is {macro['orient']}, not R0 or MY")
        check.expect(macro["orient"] == settings["macro_orient"],
                     f"macro {name} is {macro['orient']}, the floorplan puts every macro {settings['macro_orient']}")
        check.expect(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"macro {name} is {macro['status']}, not fixed")
        for value in macro["box"][:2]:
            check.expect(abs(value / grid - round(value / grid)) < 1e-3, f"macro {name} is off the manufacturing grid")

    # two columns of banks, the west one against the core's west edge
    columns = {}
    for bank in banks:
        columns.setdefault(round(bank["box"][0], 3), []).append(bank)
    check.expect(len(columns) == 2 and all(len(c) == rows for c in columns.values()),
                 f"x banks stand in columns of {[len(c) for c in columns.values()]}, expected two of {rows}")
    if len(columns) == 2:
        west, east = sorted(columns)
        check.expect(abs(west - core[0]) < EPSILON, f"west bank column at x {west}, core edge at {core[0]}")
        for x in (west, east):
            boxes = sorted(b["box"] for b in columns[x])
            check.expect(all(a[3] <= b[1] + EPSILON for a, b in zip(boxes, boxes[1:])),
                         f"banks of the column at x {x} overlap")
    top_of_banks = max(b["box"][3] for b in banks) if banks else 0
    for replay in replays:
        check.expect(replay["box"][1] >= top_of_banks - EPSILON,
                     f"replay macro {replay['name']} is not north of the banks")
        check.expect(round(replay["box"][0], 3) in columns, f"replay macro {replay['name']} is outside the bank columns")


def check_pins(check, placed, settings):
    die = placed["die"]
    pins = {}
    for pin in placed["pins"]:
        pins.setdefault(pin["name"], []).append(pin)
    east = settings["east_pins"]
    south = settings["south_pins"]
    listed = set(east) | set(south)
    check.expect(len(listed) == len(east) + len(south), "a pin is listed twice in the pin order")
    check.expect(set(pins) == listed,
                 f"ports not in the pin order: {sorted(set(pins) - listed)[:5]}, "
                 f"listed but missing: {sorted(listed - set(pins))[:5]}")
    for name, boxes in pins.items():
        check.expect(len(boxes) == 1 and boxes[0]["box"] is not None, f"pin {name} is not placed once")

    # wide ports on the east edge, south to north in the documented order
    pitch = float(settings["east_pitch"])
    centres = []
    for name in east:
        if name not in pins or pins[name][0]["box"] is None:
            continue
        pin = pins[name][0]
        box = pin["box"]
        check.expect(abs(box[2] - die[2]) < EPSILON, f"pin {name} is not on the east edge")
        check.expect(pin["layer"] == settings["east_layer"], f"pin {name} is on {pin['layer']}, not {settings['east_layer']}")
        centres.append((name, (box[1] + box[3]) / 2))
    for (name_a, y_a), (name_b, y_b) in zip(centres, centres[1:]):
        check.expect(y_b > y_a, f"east pins out of order: {name_b} is not north of {name_a}")
    if centres:
        middle = (centres[0][1] + centres[-1][1]) / 2
        mid_height = (die[1] + die[3]) / 2
        check.expect(abs(middle - mid_height) <= pitch,
                     f"east pins centred at y {middle:.3f}, the edge's middle is {mid_height:.3f}")

    # clock, reset, scan, control and status on the south edge
    for name in south:
        if name not in pins or pins[name][0]["box"] is None:
            continue
        pin = pins[name][0]
        check.expect(abs(pin["box"][1] - die[1]) < EPSILON, f"pin {name} is not on the south edge")
        check.expect(pin["layer"] == settings["south_layer"], f"pin {name} is on {pin['layer']}, not {settings['south_layer']}")


def check_chains(check, placed, settings):
    chains = int(settings["scan_chains"])
    found = {chain["in"]: chain for chain in placed["chains"]}
    total = 0
    lengths = []
    for index in range(chains):
        scan_in = f"{settings['scan_in']}[{index}]"
        chain = found.get(scan_in)
        check.expect(chain is not None, f"no chain starts at {scan_in}")
        if chain is None:
            continue
        expected_out = f"{settings['scan_out']}[{index}]"
        check.expect(chain["out"] == expected_out, f"chain from {scan_in} ends at '{chain['out']}', not {expected_out}")
        check.expect(chain["flops"] > 0, f"chain from {scan_in} holds no scan flop")
        check.expect(chain["clocks"] == [settings["scan_clock"]],
                     f"chain from {scan_in} is clocked from {chain['clocks']}, not {settings['scan_clock']} alone")
        total += chain["flops"]
        lengths.append(chain["flops"])
    check.expect(len(found) == chains, f"{len(found)} chains, expected {chains}")
    check.expect(total == placed["scan_flops"], f"chains hold {total} of {placed['scan_flops']} scan flops")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by more than one")
        print(f"scan chains: {len(lengths)}, lengths {min(lengths)} to {max(lengths)}, {total} scan flops")


def check_layers(check, placed, make):
    check.expect(make.get("MAX_ROUTING_LAYER") == "M6",
                 f"MAX_ROUTING_LAYER is {make.get('MAX_ROUTING_LAYER')}, not M6")
    check.expect(layer_number(make.get("MIN_ROUTING_LAYER")) in (1, 2),
                 f"MIN_ROUTING_LAYER is {make.get('MIN_ROUTING_LAYER')}")
    for pin in placed["pins"]:
        number = layer_number(pin["layer"])
        check.expect(number is not None and number <= 6, f"pin {pin['name']} is on {pin['layer']}, above M6")
    supply_layers = {pin["layer"] for pin in placed["supply_pins"]}
    check.expect(supply_layers == {"M6"}, f"supply pins on {sorted(supply_layers)}, not M6 alone")
    for layer in placed["supply_layers"]:
        number = layer_number(layer)
        check.expect(number is not None and number <= 6, f"supply shapes on {layer}, above M6")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="The reports come from flow/lib/floorplan_report.tcl. Exit status 1 on a miss, 2 on an unreadable input.")
    parser.add_argument("--floorplan", required=True, type=Path, help="report of the floorplan database")
    parser.add_argument("--placed", required=True, type=Path, help="report of the placed database")
    parser.add_argument("--block", default=Path("flow/spmv_lane"), type=Path, help="the block's flow folder")
    args = parser.parse_args()
    try:
        floorplan = json.loads(args.floorplan.read_text())
        placed = json.loads(args.placed.read_text())
        settings, make = read_settings(args.block)
    except (OSError, ValueError, tkinter.TclError) as error:
        print(f"FLOORPLAN CHECK ERROR: {error}")
        return 2

    check = Checker()
    try:
        check_utilization(check, floorplan, settings)
        check_keepouts(check, floorplan, placed)
        check_macros(check, placed, settings)
        check_pins(check, placed, settings)
        check_chains(check, placed, settings)
        check_layers(check, placed, make)
    except (KeyError, TypeError, IndexError, ValueError) as error:
        print(f"FLOORPLAN CHECK ERROR: unreadable report ({error!r})")
        return 2
    return check.verdict("FLOORPLAN CHECK")


if __name__ == "__main__":
    sys.exit(main())
