#!/usr/bin/env python3
"""Hold the tile's final layout to its floorplan targets."""

import argparse
import json
import math
import sys
import tkinter
import tomllib
from pathlib import Path

from check_floorplan import EPSILON, Checker, layer_number, read_make, read_tcl, tcl_list, tcl_namespace

ROOT = Path(__file__).resolve().parents[1]


def read_settings(tile_dir, lane_dir):
    setup = read_tcl(tile_dir / "setup.tcl")
    settings = tcl_namespace(setup, "tile")
    settings["lanes"] = tcl_list(setup, "::tile::lanes")
    settings["lane_orients"] = tcl_list(setup, "::tile::lane_orients")

    order = read_tcl(tile_dir / "pin_order.tcl")
    settings["south_segments"] = []
    for segment in tcl_list(order, "south_segments"):
        anchor, pins = order.splitlist(segment)
        settings["south_segments"].append((list(order.splitlist(anchor)), list(order.splitlist(pins))))
    settings["west_pins"] = tcl_list(order, "west_pins")
    settings["east_pins"] = tcl_list(order, "east_pins")
    settings["spine_pins"] = tcl_list(read_tcl(lane_dir / "pin_order.tcl"), "east_pins")
    return settings, read_make(tile_dir / "config.mk"), read_make(lane_dir / "config.mk")


def frozen_area(limits):
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return goal["max"]
    raise ValueError("no die_area_um2 goal in the limits")


def centre(box, axis):
    return (box[axis] + box[axis + 2]) / 2


def check_outline(check, report, tile_limits, lane_limits):
    die = report["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    area = width * height
    frozen = frozen_area(tile_limits)
    print(f"die {width:.3f} x {height:.3f} um, {area:.3f} um2, outline at freeze {frozen} um2")
    check.expect(abs(width - height) < EPSILON, f"die {width:.3f} x {height:.3f} um is not square")

    # the frozen outline is the die area rounded up to a whole um2
    check.expect(math.ceil(round(area, 6)) == frozen, f"die area {area:.3f} um2 is not the outline at freeze, {frozen} um2")

    width, height = report["abstract"]["size"]
    area = width * height
    frozen = frozen_area(lane_limits)
    print(f"partition {width:.3f} x {height:.3f} um, {area:.3f} um2, outline at freeze {frozen} um2")
    check.expect(math.ceil(round(area, 6)) == frozen,
                 f"partition area {area:.3f} um2 is not the outline at freeze, {frozen} um2")


def check_partitions(check, report, settings):
    lanes = settings["lanes"]
    found = {partition["name"]: partition for partition in report["partitions"]}
    check.expect(sorted(found) == sorted(lanes), f"partitions {sorted(found)}, expected {lanes}")
    placed = [found[name] for name in lanes if name in found]
    for partition in placed:
        name = partition["name"]
        check.expect(partition["master"] == settings["lane_master"],
                     f"{name} is a {partition['master']}, not a {settings['lane_master']}")
        check.expect(partition["status"] in ("FIRM", "LOCKED", "COVER"), f"{name} is {partition['status']}, not fixed")
    for partition, orient in zip(placed, settings["lane_orients"]):
        check.expect(partition["orient"] == orient, f"{partition['name']} is {partition['orient']}, not {orient}")

    # channels, west to east
    limit = float(settings["channel_limit"])
    channels = {}
    for west, east in zip(placed, placed[1:]):
        width = east["box"][0] - west["box"][2]
        channels[west["name"], east["name"]] = width
        print(f"channel {west['name']} {east['name']} {width:.3f} um (limit {limit:.1f})")
        check.expect(width > 0, f"{east['name']} is not east of {west['name']}")
        check.expect(width <= limit + EPSILON,
                     f"channel {west['name']} {east['name']} is {width:.3f} um wide, over {limit:.1f} um")

    # each port edge faces a spine, in the spine's bit order from south to north
    gap_limit = float(settings["gap_limit"])
    for index, partition in enumerate(placed):
        name = partition["name"]
        x0, _, x1, _ = partition["box"]
        pins = {pin["name"]: pin for pin in partition["pins"]}
        missing = [pin for pin in settings["spine_pins"] if pin not in pins]
        check.expect(not missing, f"{name} has no pins {missing[:5]}")
        boxes = [pins[pin]["box"] for pin in settings["spine_pins"] if pin in pins]
        edges = set()
        for box in boxes:
            if abs(box[2] - x1) < EPSILON:
                edges.add("east")
            elif abs(box[0] - x0) < EPSILON:
                edges.add("west")
            else:
                edges.add("inside")
        check.expect(len(edges) == 1 and "inside" not in edges,
                     f"the port pins of {name} lie on {sorted(edges)}, not on one edge")
        rising = all(centre(a, 1) < centre(b, 1) for a, b in zip(boxes, boxes[1:]))
        check.expect(rising, f"the port pins of {name} are not in the spine's order from south to north")
        if len(edges) != 1:
            continue
        edge = edges.pop()
        neighbour = index + 1 if edge == "east" else index - 1
        if not 0 <= neighbour < len(placed):
            check.expect(False, f"the port edge of {name} faces the die's {edge} edge")
            continue
        other = placed[neighbour]["name"]
        pair = (name, other) if edge == "east" else (other, name)
        width = channels[pair]
        print(f"{name} {partition['orient']}, port edge {edge}, faces {other} across {width:.3f} um")
        check.expect(width >= gap_limit,
                     f"the port edge of {name} faces {other} across {width:.3f} um, under the spine's {gap_limit:.1f} um")


def check_ports(check, report, settings):
    die = report["die"]
    ports = {}
    for port in report["ports"]:
        ports.setdefault(port["name"], []).append(port)
    south = [pin for _, pins in settings["south_segments"] for pin in pins]
    listed = south + settings["west_pins"] + settings["east_pins"]
    check.expect(len(set(listed)) == len(listed), "a pin is listed twice in the pin order")
    check.expect(set(ports) == set(listed),
                 f"ports not in the pin order: {sorted(set(ports) - set(listed))[:5]}, "
                 f"listed but missing: {sorted(set(listed) - set(ports))[:5]}")
    for name, boxes in ports.items():
        check.expect(len(boxes) == 1 and boxes[0]["box"] is not None, f"port {name} is not placed once")

    def placed(names):
        return [(name, ports[name][0]) for name in names if name in ports and ports[name][0]["box"] is not None]

    # fabric links on the south edge, west to east in the mesh stop's order
    layer = settings["south_layer"]
    for name, port in placed(south):
        check.expect(abs(port["box"][1] - die[1]) < EPSILON, f"port {name} is not on the south edge")
        check.expect(port["layer"] == layer, f"port {name} is on {port['layer']}, not {layer}")
    line = placed(south)
    for (name_a, port_a), (name_b, port_b) in zip(line, line[1:]):
        check.expect(centre(port_b["box"], 0) > centre(port_a["box"], 0),
                     f"south pins out of order: {name_b} is not east of {name_a}")

    partitions = {partition["name"]: partition["box"] for partition in report["partitions"]}
    for anchor, pins in settings["south_segments"]:
        xs = [centre(port["box"], 0) for _, port in placed(pins)]
        if not xs or any(name not in partitions for name in anchor):
            check.expect(False, f"the south pins under {' '.join(anchor)} cannot be placed against it")
            continue
        if len(anchor) == 1:
            x0, _, x1, _ = partitions[anchor[0]]
            check.expect(x0 <= min(xs) and max(xs) <= x1, f"the south pins of {anchor[0]} are not under it")
        else:
            gap = (partitions[anchor[0]][2] + partitions[anchor[1]][0]) / 2
            pitch = float(settings["south_result_pitch"])
            middle = (min(xs) + max(xs)) / 2
            check.expect(abs(middle - gap) <= pitch,
                         f"the south pins between {anchor[0]} and {anchor[1]} are centred at x {middle:.3f}, "
                         f"the gap at {gap:.3f}")
        print(f"south pins under {' '.join(anchor)}: {len(xs)} from x {min(xs):.3f} to {max(xs):.3f} um")

    # register port, clock, reset and scan beside the band, south to north
    layer = settings["side_layer"]
    for names, edge, index, x in ((settings["west_pins"], "west", 0, die[0]), (settings["east_pins"], "east", 2, die[2])):
        line = placed(names)
        for name, port in line:
            check.expect(abs(port["box"][index] - x) < EPSILON, f"port {name} is not on the {edge} edge")
            check.expect(port["layer"] == layer, f"port {name} is on {port['layer']}, not {layer}")
        for (name_a, port_a), (name_b, port_b) in zip(line, line[1:]):
            check.expect(centre(port_b["box"], 1) > centre(port_a["box"], 1),
                         f"{edge} pins out of order: {name_b} is not north of {name_a}")


def check_layers(check, report, tile_make, lane_make, tile_limits):
    lowest = layer_number(tile_make.get("MIN_ROUTING_LAYER"))
    highest = layer_number(tile_make.get("MAX_ROUTING_LAYER"))
    top_layer = tile_limits["routing"]["top_layer"]
    check.expect(lowest is not None and highest is not None,
                 f"tile routing layers {tile_make.get('MIN_ROUTING_LAYER')} to {tile_make.get('MAX_ROUTING_LAYER')}")
    check.expect(tile_make.get("MAX_ROUTING_LAYER") == top_layer,
                 f"MAX_ROUTING_LAYER is {tile_make.get('MAX_ROUTING_LAYER')}, the limits' top layer is {top_layer}")
    if lowest is None or highest is None:
        return

    # Pin access reaches the layer below the lowest routing layer only through a
    # via or a patch, never with a wire segment.
    routing = report["signal_routing"]
    check.expect(routing["routed_nets"] > 0, "no signal net is routed")
    check.expect(routing["unrouted_nets"] == 0, f"{routing['unrouted_nets']} signal nets have no wire")
    for layer, count in routing["segments"].items():
        number = layer_number(layer)
        check.expect(number is not None and lowest <= number <= highest,
                     f"{count} signal wire segments on {layer}, outside M{lowest} to M{highest}")
    for layer, count in routing["patches"].items():
        number = layer_number(layer)
        check.expect(number is not None and lowest - 1 <= number <= highest,
                     f"{count} signal patches on {layer}, outside M{lowest - 1} to M{highest}")
    for cut, count in routing["vias"].items():
        bottom, top = (layer_number(layer) for layer in cut.split("-"))
        check.expect(bottom is not None and top is not None and lowest - 1 <= bottom and top <= highest,
                     f"{count} signal vias {cut}, outside M{lowest - 1} to M{highest}")
    print("signal wire segments: " + ", ".join(f"{layer} {count}" for layer, count in routing["segments"].items()))
    print("signal vias: " + ", ".join(f"{cut} {count}" for cut, count in routing["vias"].items()))

    # the partition owns every layer up to its own top, and nothing above
    lane_top = layer_number(lane_make.get("MAX_ROUTING_LAYER"))
    check.expect(lane_top is not None and lane_top < highest,
                 f"partition MAX_ROUTING_LAYER {lane_make.get('MAX_ROUTING_LAYER')} leaves the top no layer above it")
    if lane_top is None:
        return
    abstract = report["abstract"]
    for layer in abstract["pin_layers"]:
        number = layer_number(layer)
        check.expect(number is not None and number <= lane_top, f"partition pins on {layer}, above M{lane_top}")
    blocked = sorted(n for n in (layer_number(layer) for layer in abstract["obstruction_layers"]) if n is not None)
    check.expect(blocked == list(range(1, lane_top + 1)),
                 f"partition obstructs {['M%d' % n for n in blocked]}, not M1 to M{lane_top}")
    print(f"partition pins on {', '.join(abstract['pin_layers'])}, obstructions M{blocked[0] if blocked else '-'} "
          f"to M{blocked[-1] if blocked else '-'}")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="The report comes from scripts/tile_floorplan_report.tcl. Exit status 1 on a miss, 2 on an unreadable input.")
    parser.add_argument("--report", required=True, type=Path, help="report of the final tile database")
    parser.add_argument("--tile", default=ROOT / "flow/spmv_tile", type=Path, help="the tile's flow folder")
    parser.add_argument("--lane", default=ROOT / "flow/spmv_lane", type=Path, help="the partition's flow folder")
    parser.add_argument("--limits", default=ROOT / "signoff/spmv_tile.limits.toml", type=Path)
    parser.add_argument("--lane-limits", default=ROOT / "signoff/spmv_lane.limits.toml", type=Path)
    args = parser.parse_args()
    try:
        report = json.loads(args.report.read_text())
        settings, tile_make, lane_make = read_settings(args.tile, args.lane)
        tile_limits = tomllib.loads(args.limits.read_text())
        lane_limits = tomllib.loads(args.lane_limits.read_text())
    except (OSError, ValueError, tkinter.TclError) as error:
        print(f"TILE FLOORPLAN CHECK ERROR: {error}")
        return 2

    check = Checker()
    try:
        check_outline(check, report, tile_limits, lane_limits)
        check_partitions(check, report, settings)
        check_ports(check, report, settings)
        check_layers(check, report, tile_make, lane_make, tile_limits)
    except (KeyError, TypeError, IndexError, ValueError, AttributeError) as error:
        print(f"TILE FLOORPLAN CHECK ERROR: unreadable report or settings ({error!r})")
        return 2
    return check.verdict("TILE FLOORPLAN CHECK")


if __name__ == "__main__":
    sys.exit(main())
