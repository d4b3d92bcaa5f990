#!/usr/bin/env python3
"""Rewrite a partition timing view from write_timing_model with the figures
that abstract.tcl timed with the OCV derates.

The figures file holds lines of three kinds, times in ps:
  margin PIN setup|hold RISE FALL   check margin of an input, by data edge
  output PIN early|late RISE FALL   clock-to-output at the load outside
  load PIN LOAD                     that load outside the partition (fF)
An input's setup and hold margins replace the view's. An output's clock-to-
output arc becomes two arcs, early and late, named by their sdf_cond, each
giving its figure at the load outside. The clock pin's tree latencies stay as
written. A pin that has an arc but no figure is an error."""
import re
import sys


def blocks(text, pattern):
    """(start, end) of every brace group whose head matches pattern"""
    found = []
    for match in re.finditer(pattern, text):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match, match.start(), end + 1))
                    break
        else:
            sys.exit(f"view_ocv: unbalanced group at {match.group(0)}")
    return found


def set_values(group, table, value):
    """replace the single value of a scalar table in a timing group"""
    pattern = re.compile(table + r'\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\);')
    if len(pattern.findall(group)) != 1:
        sys.exit(f"view_ocv: no single scalar {table} in {group[:80]}")
    return pattern.sub(lambda match: match.group(0).replace(match.group(1), f"{value:.5f}"), group)


def read_table(group, table):
    """index and values of a delay table of a timing group"""
    match = re.search(table + r'\([^)]*\)\s*\{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);', group)
    if not match:
        sys.exit(f"view_ocv: no {table} table in {group[:80]}")
    return [float(value) for value in match.group(1).split(",")], [float(value) for value in match.group(2).split(",")]


def table_at(loads, values, load):
    """a table read at a load, linear between points and beyond the last two"""
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            share = (load - loads[index - 1]) / (loads[index] - loads[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])


def shift_table(group, table, load, figure):
    """shift a delay table so that it gives figure at a load"""
    loads, values = read_table(group, table)
    offset = figure - table_at(loads, values, load)
    pattern = re.compile(r"(" + table + r'\([^)]*\)\s*\{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))')
    numbers = ",".join(f"{value + offset:.5f}" for value in values)
    result, count = pattern.subn(lambda match: match.group(1) + numbers + match.group(3), group)
    if count != 1:
        sys.exit(f"view_ocv: {count} {table} tables in {group[:80]}")
    return result


view, figures_path = sys.argv[1:]
figures = {}
for number, line in enumerate(open(figures_path), 1):
    fields = line.split()
    if not fields:
        continue
    try:
        if fields[0] in ("margin", "output") and len(fields) == 5:
            figures[(fields[0], fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "load" and len(fields) == 3:
            figures[("load", fields[1])] = float(fields[2])
        else:
            raise ValueError
    except ValueError:
        sys.exit(f"view_ocv: {figures_path}:{number} unreadable: {line.strip()}")

text = open(view).read()
pieces = []
last = 0
margins = outputs = 0
for match, start, end in blocks(text, r'pin\("([^"]+)"\)\s*\{'):
    pin = match.group(1)
    body = text[start:end]
    groups = blocks(body, r"timing\(\)\s*\{")
    new_body = body
    for timing, group_start, group_end in reversed(groups):
        group = body[group_start:group_end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        kind = kind.group(1) if kind else "combinational"
        if kind in ("setup_rising", "hold_rising"):
            check = kind.split("_")[0]
            key = ("margin", pin, check)
            if key not in figures:
                sys.exit(f"view_ocv: no {check} margin for {pin}")
            rise, fall = figures[key]
            group = set_values(set_values(group, "rise_constraint", rise), "fall_constraint", fall)
            margins += 1
            new_body = new_body[:group_start] + group + new_body[group_end:]
        elif kind == "rising_edge":
            if ("load", pin) not in figures:
                sys.exit(f"view_ocv: no load for {pin}")
            # the table is read at the load outside and the pin's own
            # capacitance, the wire and pins inside
            own = re.search(r"capacitance\s*:\s*([-0-9.eE+]+)\s*;", body)
            load = figures[("load", pin)] + float(own.group(1))
            arcs = []
            for side in ("late", "early"):
                key = ("output", pin, side)
                if key not in figures:
                    sys.exit(f"view_ocv: no {side} clock-to-output for {pin}")
                rise, fall = figures[key]
                arc = shift_table(shift_table(group, "cell_rise", load, rise), "cell_fall", load, fall)
                # Two arcs of one kind between the same pins count as one
                # unless a condition tells them apart. sdf_cond does so
                # without limiting either arc, so min paths take the early
                # arc and max paths the late one.
                arc, count = re.subn(r"(timing_type\s*:\s*rising_edge\s*;)", rf'\1\n        sdf_cond : "{side}";', arc)
                if count != 1:
                    sys.exit(f"view_ocv: no clock-to-output arc type in {pin}")
                arcs.append(arc)
            outputs += 1
            indent = "\n      "
            new_body = new_body[:group_start] + indent.join(arcs) + new_body[group_end:]
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        else:
            sys.exit(f"view_ocv: {pin} has a {kind} arc, which this step does not time")
    pieces.append(text[last:start])
    pieces.append(new_body)
    last = end
pieces.append(text[last:])
open(view, "w").write("".join(pieces))
print(f"view_ocv: {view}: {margins} check arcs timed again, {outputs} outputs given early and late arcs")
