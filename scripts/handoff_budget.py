#!/usr/bin/env python3
"""Write the partition's port budget, clocks and port-register latency as a plain file."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

LATENCY = re.compile(r"^(\w+): (\d+) port registers, clock latency mean ([\d.]+) ps, "
                     r"earliest ([\d.]+), latest ([\d.]+)$")
CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]")
UNCERTAINTY = re.compile(r"^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks\s+(\S+)\]")


def fail(message):
    print(f"HANDOFF_BUDGET FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def lef_ports(path, macro):
    """Signal pins of the macro with their direction, in the LEF's order."""
    ports = {}
    inside = False
    pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif inside and words[0] == "PIN":
            pin = words[1]
        elif pin and words[0] == "DIRECTION":
            ports[pin] = words[1].lower()
        elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            ports.pop(pin, None)
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if not ports:
        fail(f"{path} has no signal pins of {macro}")
    return ports


def matches(pattern, name):
    # a bus bit such as scan_in[8] names one port, not a character class
    return pattern == name or fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def port_budget(entries, mode, port):
    """The binding budget: every later entry that matches can only tighten the first."""
    budget = {}
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not matches(entry["name"], port):
            continue
        for key in ("input_ns", "output_ns"):
            if key in entry:
                low, high = entry[key]
                if key in budget:
                    low = min(low, budget[key][0])
                    high = max(high, budget[key][1])
                budget[key] = (low, high)
        for key in ("driver", "load_ff"):
            if key in entry:
                budget[key] = entry[key]
    return budget


def sdc_clocks(path):
    clocks = {}
    for line in read_text(path).splitlines():
        match = CLOCK.match(line)
        if match:
            clocks[match.group(1)] = {"period": float(match.group(2)), "port": match.group(3)}
        match = UNCERTAINTY.match(line)
        if match and match.group(3) in clocks:
            clocks[match.group(3)][match.group(1)] = float(match.group(2))
    if not clocks:
        fail(f"{path} creates no clock")
    return clocks


def picoseconds(value):
    return f"{1000 * value:g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/spmv_lane.toml")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reports", required=True, help="folder of the abstract's latency reports")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--macro", default="spmv_lane")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        config = tomllib.loads(read_text(args.config))
    except tomllib.TOMLDecodeError as error:
        fail(f"{args.config}: {error}")
    entries = config.get("timing", {}).get("port", [])
    modes = config.get("mode", [])
    if not entries or not modes:
        fail(f"{args.config} has no [[timing.port]] or no [[mode]]")
    ports = lef_ports(args.lef, args.macro)

    lines = [f"# {args.macro} budget from {args.config} and the abstract's latency reports, times in ps",
             "# Port delays count from the mean clock arrival at the partition's registers and apply to all "
             "four placements.",
             "# An input's delay is spent outside the partition before its pin, an output's after it. "
             "A negative minimum output delay is the receiver's hold time with its margin.",
             ""]

    lines.append("clock mode period setup_uncertainty hold_uncertainty")
    clock_ports = set()
    for mode in modes:
        for sdc in mode["sdc"]:
            for name, clock in sdc_clocks(sdc).items():
                missing = [key for key in ("setup", "hold") if key not in clock]
                if missing:
                    fail(f"{sdc} sets no {' or '.join(missing)} uncertainty on {name}")
                lines.append(f"{name} {mode['name']} {clock['period']:g} {clock['setup']:g} {clock['hold']:g}")
                clock_ports.add(clock["port"])
    lines.append("")

    lines.append("corner port_registers latency_mean latency_earliest latency_latest")
    for corner in args.corners:
        path = Path(args.reports) / f"abstract_latency_{corner}.txt"
        match = LATENCY.match(read_text(path).strip())
        if not match or match.group(1) != corner:
            fail(f"{path} does not hold the {corner} latency line")
        lines.append(" ".join(match.groups()))
    lines.append("")

    lines.append("port mode direction input_min input_max output_min output_max driver load_ff")
    for mode in modes:
        for port, direction in ports.items():
            budget = port_budget(entries, mode["name"], port)
            key = "input_ns" if direction == "input" else "output_ns"
            if key not in budget:
                fail(f"{args.config} gives {direction} {port} no budget in {mode['name']}")
            low, high = budget[key]
            delays = [picoseconds(low), picoseconds(high), "-", "-"]
            if direction == "output":
                delays = delays[2:] + delays[:2]
            # a clock port takes its driver only, since its delay is the tree's latency above
            if port in clock_ports:
                delays = ["-"] * 4
            driver = budget.get("driver", "-") if direction == "input" else "-"
            load = budget.get("load_ff", "-") if direction == "output" else "-"
            lines.append(" ".join([port, mode["name"], direction, *delays, str(driver), str(load)]))

    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"HANDOFF_BUDGET PASS: {len(ports)} ports in {len(modes)} modes written to {args.output}")


if __name__ == "__main__":
    main()
