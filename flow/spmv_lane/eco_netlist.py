#!/usr/bin/env python3
import argparse
import re
import sys

ROW_FAILED = r"\u_check.row_failed "
CHECK_FAIL = r"\u_check.check_fail "
ROW_FAILED_N = "_00052_"

# new gates: name, cell, inputs, output net
NEW_CELLS = [
    ("eco_mismatch_mask", "OR2x2_ASAP7_75t_R", {"A": "_10862_", "B": ROW_FAILED}, "eco_pass_term"),
    ("eco_forced_mask", "OR2x2_ASAP7_75t_R", {"A": "_10680_", "B": ROW_FAILED}, "eco_unforced_term"),
    ("eco_forced_active", "AND2x2_ASAP7_75t_R", {"A": "_04175_", "B": ROW_FAILED_N}, "eco_forced_term"),
    ("eco_first_fail", "AND2x2_ASAP7_75t_R", {"A": CHECK_FAIL, "B": ROW_FAILED_N}, "eco_replay_fail"),
]

# moved inputs: instance, pin, net in the frozen netlist, new net
MOVES = [(instance, pin, "_10862_", "eco_pass_term") for instance, pin in [
    ("_21022_", "A2"), ("_21077_", "A2"), ("_21092_", "A2"), ("_28094_", "D"), ("_28099_", "A1"),
    ("_28103_", "A1"), ("_28111_", "B"), ("_28114_", "A1"), ("_28192_", "A2")]]
MOVES += [
    ("_28096_", "E", "_10680_", "eco_unforced_term"),
    ("_28109_", "C", "_10680_", "eco_unforced_term"),
    ("_28098_", "A2", "_04175_", "eco_forced_term"),
    ("_28113_", "A2", "_04175_", "eco_forced_term"),
    ("_28093_", "B", CHECK_FAIL, "eco_replay_fail"),
    ("_28025_", "A1", CHECK_FAIL, "eco_replay_fail"),
]

# The AND3 of check_active and not forced keeps its output net. Its forced term
# now comes from eco_forced_mask, so two of its inputs drop out.
SWAPS = [
    ("_21021_", "AND3x1_ASAP7_75t_R", "AND2x2_ASAP7_75t_R", {"A": "_10678_", "B": "eco_unforced_term"}, "Y"),
]

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def read_cells(text):
    cells = {}
    pattern = re.compile(r"^\s+(\S+)\s+(\S+)\s*\((.*?)\);\n", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name] = (cell, {pin: net.strip() for pin, net in pins.items()}, match)
    return cells


def key(net):
    return net.strip()


def family(cell):
    return re.sub(r"x[0-9p]+_ASAP7_75t_[A-Z]+$", "", cell)


def database_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
        name = name.replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(word):
    return "{%s}" % word if re.search(r"[\[\]\\$\s;\"]", word) else word


def tcl_list(words):
    return " ".join(tcl_word(word) for word in words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("netlist")
    parser.add_argument("change")
    args = parser.parse_args()

    text = open(args.frozen).read()
    cells = read_cells(text)
    drivers = {}
    for name, (cell, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[key(net)] = (name, pin, cell)

    errors = []
    new_nets = {output for _, _, _, output in NEW_CELLS}
    used = set()

    # the frozen netlist must be the one the change was written for
    for instance, pin, old, _ in MOVES:
        if instance not in cells:
            errors.append("no instance %s" % instance)
        elif key(cells[instance][1].get(pin, "")) != key(old):
            errors.append("%s/%s is on %s, not %s" % (instance, pin, cells[instance][1].get(pin), old))
        used.add(key(old))
    for instance, cell, _, pins, output in SWAPS:
        if instance not in cells or cells[instance][0] != cell:
            errors.append("%s is not a %s" % (instance, cell))
            continue
        used.update(key(net) for pin, net in cells[instance][1].items() if pin != output)
        used.update(key(net) for net in pins.values() if net not in new_nets)
    for _, _, inputs, _ in NEW_CELLS:
        used.update(key(net) for net in inputs.values())
    for net in sorted(used):
        if net not in drivers:
            errors.append("no driver of %s" % net)
    for net in new_nets:
        if re.search(r"\b%s\b" % re.escape(net), text):
            errors.append("%s is already in the netlist" % net)
    if errors:
        sys.exit("eco_netlist: " + "; ".join(errors))

    # rewire, last instance in the file first so that earlier offsets stay valid
    blocks = {}
    for instance, pin, _, new in MOVES:
        block = blocks.get(instance, cells[instance][2].group(0))
        block, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, new), block)
        assert count == 1, (instance, pin)
        blocks[instance] = block
    for instance, _, cell, pins, output in SWAPS:
        assert instance not in blocks, instance
        connections = list(pins.items()) + [(output, cells[instance][1][output])]
        body = ",\n".join("    .%s(%s)" % connection for connection in connections)
        blocks[instance] = "  %s %s (\n%s\n  );\n" % (cell, instance, body)
    for instance in sorted(blocks, key=lambda name: cells[name][2].start(), reverse=True):
        match = cells[instance][2]
        text = text[:match.start()] + blocks[instance] + text[match.end():]

    # new gates at the end of the module, their nets at its head
    tail = text.rindex("endmodule")
    gates = ""
    for name, cell, inputs, output in NEW_CELLS:
        connections = list(inputs.items()) + [("Y", output)]
        gates += "  %s %s (\n%s\n  );\n" % (cell, name, ",\n".join("    .%s(%s)" % c for c in connections))
    text = text[:tail] + gates + text[tail:]
    head = re.search(r"^module \S+\(.*?\);\n", text, re.S | re.M)
    text = text[:head.end()] + "".join("  wire %s;\n" % net for _, _, _, net in NEW_CELLS) + text[head.end():]
    with open(args.netlist, "w") as out:
        out.write(text)

    # the same change for the layout, in the database's names
    with open(args.change, "w") as out:
        out.write("set eco_drivers {\n")
        for net in sorted(used):
            instance, pin, cell = drivers[net]
            out.write("  {%s}\n" % tcl_list([database_name(net), database_name(instance), pin, family(cell)]))
        out.write("}\n\nset eco_cells {\n")
        for name, cell, inputs, output in NEW_CELLS:
            pins = [word for pin, net in list(inputs.items()) + [("Y", output)] for word in (pin, database_name(net))]
            out.write("  {%s {%s}}\n" % (tcl_list([name, cell]), tcl_list(pins)))
        out.write("}\n\nset eco_moves {\n")
        for instance, pin, old, new in MOVES:
            out.write("  {%s}\n" % tcl_list([instance, family(cells[instance][0]), pin, database_name(old), new]))
        out.write("}\n\nset eco_swaps {\n")
        for instance, old_cell, cell, pins, output in SWAPS:
            old_pins = [word for pin, net in cells[instance][1].items() for word in (pin, database_name(net))]
            new_pins = [word for pin, net in list(pins.items()) + [(output, cells[instance][1][output])]
                        for word in (pin, database_name(net))]
            out.write("  {%s {%s} %s {%s}}\n" % (tcl_list([instance, family(old_cell)]), tcl_list(old_pins),
                                                 cell, tcl_list(new_pins)))
        out.write("}\n")

    print("eco_netlist: %d cells added, %d changed, %d inputs moved" % (len(NEW_CELLS), len(SWAPS), len(MOVES)))


if __name__ == "__main__":
    main()
