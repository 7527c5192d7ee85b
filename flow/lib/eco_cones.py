# Functional ECO cones

import argparse
import re
import sys

# Netlist reading
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
REGISTER = re.compile(r"^(DFF|SDF)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections)}
        instances[plain(name)] = (master, pins)
    return instances


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--keep-nets", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = read_netlist(arguments.changed)
    layout = read_netlist(arguments.layout)
    directions = read_directions(arguments.lef)
    print(f"eco-cones: {len(changed)} cells in the changed netlist, {len(layout)} in the layout")

    # Drivers and readers of each net of the changed netlist
    def is_output(master, pin):
        direction = directions.get(master, {}).get(pin)
        if direction is None:
            sys.exit(f"eco-cones: no direction for {master}/{pin}")
        return direction == "OUTPUT"

    driver = {}
    readers = {}
    for name, (master, pins) in changed.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                driver[net] = (name, pin)
            else:
                readers.setdefault(net, []).append((name, pin))

    registers = {name for name, (master, _) in changed.items() if REGISTER.match(master)}
    layout_registers = {name for name, (master, _) in layout.items() if REGISTER.match(master)}
    macros = {name for name, (master, _) in changed.items() if master.startswith("fakeram")}
    new_registers = sorted(registers - layout_registers)
    lost = sorted(r for r in layout_registers - registers if not r.startswith("scan_"))
    if lost:
        print(f"eco-cones: {len(lost)} layout registers are not in the changed netlist, such as {lost[:4]}")
    print(f"eco-cones: {len(new_registers)} new registers")

    # Walk a register's data inputs back to registers, ports, macro outputs and the nets that synthesis keeps
    def cone(register):
        cells = set()
        boundary = set()
        master, pins = changed[register]
        todo = [net for pin, net in pins.items() if pin not in ("CLK", "QN", "Q")]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None or net in arguments.keep_nets:
                boundary.add(net)
                continue
            cell, pin = source
            if cell in registers or cell in macros or changed[cell][0].startswith("ICG"):
                boundary.add(net)
                continue
            cells.add(cell)
            for input_pin, input_net in changed[cell][1].items():
                if not is_output(changed[cell][0], input_pin):
                    todo.append(input_net)
        return cells, boundary

    # Registers that read a new register through logic change too
    cones = {register: cone(register) for register in registers}
    new_outputs = {changed[r][1]["QN"] for r in new_registers}
    changed_registers = sorted(r for r in registers - set(new_registers) if cones[r][1] & new_outputs)
    print(f"eco-cones: {len(changed_registers)} existing registers read a new one")

    targets = new_registers + changed_registers
    cells = set()
    boundary = set()
    for register in targets:
        cells |= cones[register][0]
        boundary |= cones[register][1]

    # Each boundary net is a register output, a port or a kept net of the layout
    def boundary_source(net):
        source = driver.get(net)
        if net in arguments.keep_nets:
            return ["net", net]
        if source is None:
            return ["port", net]
        cell, pin = source
        if cell in new_registers:
            return ["new", cell, pin]
        if cell not in layout:
            sys.exit(f"eco-cones: boundary cell {cell} is not in the layout")
        return ["cell", cell, pin]

    # Sibling of each new register: an existing register on the same clock net
    def sibling(register):
        clock = changed[register][1]["CLK"]
        for name, pin in readers.get(clock, []):
            if name in registers and name not in new_registers and pin == "CLK":
                return name
        sys.exit(f"eco-cones: new register {register} has no existing register on its clock")

    # A cone cell keeps its unit's prefix, so that fences and checks by unit still find it
    def layout_name(cell):
        unit, dot, leaf = cell.rpartition(".")
        name = f"{unit}{dot}eco{leaf}" if leaf.startswith("_") else f"{unit}{dot}eco_{leaf}"
        if name in layout:
            sys.exit(f"eco-cones: {name} is already in the layout")
        return name

    def tcl(word):
        return "{" + word + "}"

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by flow/lib/eco_cones.py from {arguments.changed} and {arguments.layout}\n")
        out.write("set eco_new_registers {\n")
        for register in new_registers:
            master, pins = changed[register]
            connections = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl(register)} {master} {tcl(sibling(register))} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for register in changed_registers:
            master, pins = changed[register]
            out.write(f"  {{{tcl(register)} {tcl(pins['D'])}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell in sorted(cells):
            master, pins = changed[cell]
            connections = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl(cell)} {tcl(layout_name(cell))} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for net in sorted(boundary):
            out.write(f"  {tcl(net)} {{{' '.join(tcl(word) for word in boundary_source(net))}}}\n")
        out.write("}\n")
    print(f"eco-cones: {len(cells)} cone cells, {len(boundary)} boundary nets, written to {arguments.out}")


if __name__ == "__main__":
    main()
