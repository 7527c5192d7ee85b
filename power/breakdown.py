#!/usr/bin/env python3
"""Power breakdown of a signed-off block by unit and by cell function.

Reads the sign-off's power/instances.tsv (one row per instance: internal, switching, leakage and total
power in watts) and the netlist that it was computed on, traces every flip-flop's clock pin back
through the clock tree to its clock gate or to the clock port, and prints:

  - the power of each unit (MAC lanes, accumulator file, write-back, scoring lanes, decide, the memories'
    registers and macros, ring, clock tree buffers and gates, the rest), split into internal, switching
    and leakage;
  - the power of each cell function: clock buffers, clock gates, flip-flops on the free clock and behind
    a gate, each with and without a load enable (a feedback multiplexer), hold and delay cells,
    combinational cells, SRAM macros;
  - the clock gates with the flip-flops that each one clocks and their power.

Every instance of the netlist must appear in the table and every table row in the netlist, but for fill
and tap cells, which only the layout holds; a row that
cannot be read, or an instance that matches no group, stops the script with an error.

Usage: breakdown.py --netlist NETLIST.v --instances instances.tsv [--gates N] [--tsv OUT.tsv]
"""

import argparse
import collections
import re
import sys

# Output pins of the kit's cells that can drive a net
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}
# Clock-path cells: buffers and inverters pass the clock on, gates start a gated branch
PASS_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE_CELLS = re.compile(r"^ICG")
FLOP_CELLS = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
MACRO_CELLS = re.compile(r"^fakeram")
DELAY_CELLS = re.compile(r"^HB")
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Units by the first level of the instance's name; synthesized names are grouped by function only
UNITS = [
    ("MAC lanes", re.compile(r"^gen_lane\[\d+\]\.u_mac_lane\.")),
    ("accumulator file", re.compile(r"^u_accumulator_file\.")),
    ("write-back", re.compile(r"^u_write_back\.")),
    ("scoring lanes", re.compile(r"^u_score_lane_[ab]\.")),
    ("decide", re.compile(r"^u_decide\.")),
    ("score sequencer", re.compile(r"^u_score_sequencer\.")),
    ("stream input", re.compile(r"^u_stream_input\.")),
    ("matrix memory macros", re.compile(r"^u_matrix_memory\.gen_bank\[\d+\]\.u_bank\.u_macro$")),
    ("weight memory macros", re.compile(r"^u_weight_memory\.gen_lane\[\d+\]\.u_(wide|narrow)\.u_macro$")),
    ("matrix memory registers", re.compile(r"^u_matrix_memory\.")),
    ("weight memory registers", re.compile(r"^u_weight_memory\.")),
    ("control and status", re.compile(r"^u_control_status\.")),
    ("ring", re.compile(r"^(u_ring_agent|u_ring_bridge)\.")),
    ("reset synchronizers", re.compile(r"^u_.*reset.*\.")),
]


def register_group(name):
    """A register's name without its bit and lane indices and its synthesis suffix."""
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[]", name))


def cell_type(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def read_netlist(path):
    """Instances with their master and pin-to-net map, and each net's driving instance."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+\S+.*?;(.*)\bendmodule", text, re.S)
    if not body:
        sys.exit(f"breakdown: no module in {path}")
    instances = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(body.group(1)):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").strip()
        instances[name] = (master, {p: n.strip().lstrip("\\") for p, n in pin.findall(pins)})
    driver = {}
    for name, (master, pins) in instances.items():
        for p, net in pins.items():
            if p in OUTPUT_PINS:
                driver[net] = name
    return instances, driver


def clock_source(instances, driver, net, seen):
    """The clock gate or port at the head of a clock net, and the buffers on the way."""
    buffers = []
    for _ in range(64):
        head = driver.get(net)
        if head is None:
            return ("port " + net, buffers)
        master, pins = instances[head]
        kind = cell_type(master)
        if GATE_CELLS.match(kind):
            return (head, buffers)
        if PASS_CELLS.match(kind) and "A" in pins:
            buffers.append(head)
            net = pins["A"]
            continue
        return ("logic " + head, buffers)
    sys.exit(f"breakdown: clock path from {net} longer than 64 cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--gates", type=int, default=20, help="clock gates listed, by power")
    parser.add_argument("--tsv", help="write each instance's unit and function here")
    parser.add_argument("--registers", action="store_true",
                        help="group by register (the name without bit and lane indices) instead of by unit")
    args = parser.parse_args()

    instances, driver = read_netlist(args.netlist)
    power = {}
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"breakdown: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"breakdown: line {number} of {args.instances} cannot be read: {line!r}")
            try:
                power[fields[0].lstrip("\\")] = (fields[1], *(float(v) for v in fields[2:6]))
            except ValueError:
                sys.exit(f"breakdown: line {number} of {args.instances} cannot be read: {line!r}")

    missing = [n for n in instances if n not in power]
    # Fill and tap cells are in the layout but not in the netlist; they are counted from the table
    physical = [n for n in power if n not in instances and PHYSICAL_CELLS.match(cell_type(power[n][0]))]
    for name in physical:
        instances[name] = (power[name][0], {})
    extra = [n for n in power if n not in instances]
    if missing or extra:
        sys.exit(f"breakdown: {len(missing)} netlist instances not in the table (first {missing[:3]}), "
                 f"{len(extra)} table rows not in the netlist (first {extra[:3]})")

    # Clock nets: trace each flip-flop, gate and macro clock pin
    clock_buffers = set()
    gate_of = {}
    gate_flops = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        kind = cell_type(master)
        if FLOP_CELLS.match(kind) or GATE_CELLS.match(kind) or MACRO_CELLS.match(kind):
            net = pins.get("CLK") or pins.get("clk")
            if net is None:
                sys.exit(f"breakdown: {name} ({master}) has no clock pin")
            source, buffers = clock_source(instances, driver, net, set())
            clock_buffers.update(buffers)
            gate_of[name] = source
            if FLOP_CELLS.match(kind):
                gate_flops[source].append(name)

    def function(name, master):
        kind = cell_type(master)
        if MACRO_CELLS.match(kind):
            return "SRAM macros"
        if GATE_CELLS.match(kind):
            return "clock gates"
        if name in clock_buffers:
            return "clock buffers"
        if FLOP_CELLS.match(kind):
            gated = "behind a gate" if not gate_of[name].startswith("port ") else "on the free clock"
            enable = "load enable" if re.search(r"\$_S?DFFE_", name) else "no enable"
            return f"flip-flops {gated}, {enable}"
        if DELAY_CELLS.match(kind):
            return "hold and delay cells"
        if PHYSICAL_CELLS.match(kind):
            return "fill and taps"
        if kind.startswith("TIE"):
            return "tie cells"
        return "combinational cells"

    def unit(name, func):
        if func in ("clock buffers", "clock gates") and not any(u.match(name) for _, u in UNITS):
            return "clock tree buffers and gates"
        for label, pattern in UNITS:
            if pattern.match(name):
                return register_group(name) if args.registers else label
        return "synthesized and repair cells (no unit name)"

    # Cells without a unit's name (synthesized logic, repair buffers) are shared among the units whose named
    # cells they feed, found forward through other unnamed cells; what feeds only ports stays unattributed
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for p, net in pins.items():
            if p not in OUTPUT_PINS:
                loads[net].append(name)
    named_unit = {}
    for name, (master, pins) in instances.items():
        for label, pattern in UNITS:
            if pattern.match(name):
                named_unit[name] = register_group(name) if args.registers else label
                break
    reach = {}

    def sinks(name):
        if name in named_unit:
            return frozenset([named_unit[name]])
        if name in reach:
            return reach[name]
        reach[name] = frozenset()
        master, pins = instances[name]
        kind = cell_type(master)
        found = set()
        if not (FLOP_CELLS.match(kind) or GATE_CELLS.match(kind) or name in clock_buffers):
            for p, net in pins.items():
                if p in OUTPUT_PINS:
                    for load in loads.get(net, []):
                        found |= sinks(load)
        reach[name] = frozenset(found)
        return reach[name]

    sys.setrecursionlimit(200000)
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_function = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    rows = []
    for name, (master, pins) in instances.items():
        cell, internal, switching, leakage, total = power[name]
        func = function(name, master)
        where = unit(name, func)
        shares = [(where, 1.0)]
        if where.startswith("synthesized"):
            units = sorted(sinks(name))
            where = " + ".join(units) if len(units) <= 2 else "shared by three units or more"
            shares = [(f"{u} (synthesized logic)", 1.0 / len(units)) for u in units] or [
                ("synthesized logic feeding only ports or nothing", 1.0)]
        for label, share in shares:
            table = by_unit[label]
            table[0] += share
            table[1] += internal * share
            table[2] += switching * share
            table[3] += leakage * share
            table[4] += total * share
        table = by_function[func]
        table[0] += 1
        table[1] += internal
        table[2] += switching
        table[3] += leakage
        table[4] += total
        rows.append((name, master, where, func, total))

    grand = sum(v[4] for v in by_function.values())
    macros = by_function["SRAM macros"][4]

    def show(title, groups):
        print(f"\n{title}")
        print(f"  {'group':<46} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
        for label, (count, internal, switching, leakage, total) in sorted(groups.items(), key=lambda g: -g[1][4]):
            print(f"  {label:<46} {count:>7.0f} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} "
                  f"{leakage * 1e3:>9.3f} {total * 1e3:>9.3f}")

    print(f"breakdown: {len(instances)} instances, all in the table; views' total {grand * 1e3:.3f} mW, "
          f"of it the macros' views {macros * 1e3:.3f} mW and the standard cells {(grand - macros) * 1e3:.3f} mW")
    print("breakdown: the sign-off's power_mw also holds the macros' stated power, which is in no instance row")
    show("By unit (mW)", by_unit)
    show("By cell function (mW)", by_function)

    print(f"\nClock gates and clock sources by the power of the flip-flops that they clock (first {args.gates})")
    print(f"  {'gate or source':<56} {'flops':>6} {'flops mW':>9} {'gate mW':>8}")
    gate_rows = []
    for source, flops in gate_flops.items():
        flop_power = sum(power[f][4] for f in flops)
        gate_power = power[source][4] if source in power else 0.0
        gate_rows.append((flop_power + gate_power, source, len(flops), flop_power, gate_power))
    for _, source, count, flop_power, gate_power in sorted(gate_rows, reverse=True)[:args.gates]:
        print(f"  {source:<56} {count:>6} {flop_power * 1e3:>9.3f} {gate_power * 1e3:>8.3f}")

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("instance\tcell\tunit\tfunction\ttotal_w\n")
            for row in rows:
                out.write("\t".join(str(v) for v in row) + "\n")


if __name__ == "__main__":
    main()
