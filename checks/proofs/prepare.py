# Miter preparation for the mutant proofs

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flat JSON netlist of the miter")
parser.add_argument("output", help="JSON netlist to write")
parser.add_argument("--top", required=True)
parser.add_argument("--copies", nargs="*", default=[], help="instance names of the design's and the mutant's copy")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    netlist = json.load(handle)
module = netlist["modules"][arguments.top]
cells = module["cells"]
netnames = module["netnames"]
next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))


def new_bits(count):
    global next_bit
    bits = list(range(next_bit, next_bit + count))
    next_bit += count
    return bits


def add_cell(name, kind, parameters, directions, connections):
    cells[name] = {
        "hide_name": 1,
        "type": kind,
        "parameters": {key: format(value, "032b") if isinstance(value, int) else value for key, value in parameters.items()},
        "attributes": {},
        "port_directions": directions,
        "connections": connections,
    }


def replace_bits(mapping):
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [mapping.get(bit, bit) for bit in bits]
    for net in netnames.values():
        net["bits"] = [mapping.get(bit, bit) for bit in net["bits"]]


def drivers():
    driven = set()
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                driven.update(bit for bit in bits if isinstance(bit, int))
    return driven


# Turn each clock gate into an enable of the registers behind it. With the enable latched
# while the clock is low, a register on the gated clock takes its input at exactly the
# clock edges at which that enable is 1, as a register with that enable would.
gates = {name: cell for name, cell in cells.items() if cell["type"] == "ICGx1_ASAP7_75t_R"}
gated = {cell["connections"]["GCLK"][0]: name for name, cell in gates.items()}
converted = 0
for name, gate in gates.items():
    if gate["connections"]["CLK"][0] in gated:
        sys.exit(f"prepare: clock gate {name} is fed by another clock gate")
    enable = new_bits(1)
    add_cell(f"$proof_enable${name}", "$or",
             {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
             {"A": "input", "B": "input", "Y": "output"},
             {"A": gate["connections"]["ENA"], "B": gate["connections"]["SE"], "Y": enable})
    gate["proof_enable"] = enable
for name in gates:
    del cells[name]

for name, cell in list(cells.items()):
    clock = cell["connections"].get("CLK")
    if not clock or clock[0] not in gated:
        continue
    gate = gates[gated[clock[0]]]
    enable = gate["proof_enable"]
    kind = cell["type"]
    if kind in ("$dff", "$adff"):
        cell["type"] = kind + "e"
        cell["parameters"]["EN_POLARITY"] = format(1, "032b")
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = enable
    elif kind in ("$dffe", "$adffe"):
        both = new_bits(1)
        own = cell["connections"]["EN"]
        if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
            inverted = new_bits(1)
            add_cell(f"$proof_invert${name}", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                     {"A": "input", "Y": "output"}, {"A": own, "Y": inverted})
            own = inverted
        add_cell(f"$proof_and${name}", "$and",
                 {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": "input", "B": "input", "Y": "output"}, {"A": own, "B": enable, "Y": both})
        cell["parameters"]["EN_POLARITY"] = format(1, "032b")
        cell["connections"]["EN"] = both
    else:
        sys.exit(f"prepare: {kind} {name} on a gated clock has no conversion")
    cell["connections"]["CLK"] = gate["connections"]["CLK"]
    converted += 1

for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if any(bit in gated for bit in bits):
            sys.exit(f"prepare: {name} still reads a gated clock on {port}")
print(f"prepare: {len(gates)} clock gates, {converted} registers now take their enable")

# Bind every kept SRAM row to the miter's one kept address
models = sorted(name for name in netnames if name.endswith(".kept_address"))
kept = netnames.get("kept_address")
if models and not kept:
    kept = {"hide_name": 0, "bits": new_bits(8), "attributes": {}}
    netnames["kept_address"] = kept
    add_cell("$proof_kept_address", "$anyconst", {"WIDTH": 8}, {"Y": "output"}, {"Y": kept["bits"]})
mapping = {}
for name in models:
    mapping.update(zip(netnames[name]["bits"], kept["bits"]))

# Give each kept row one power-up value, the same in every copy
starts = {}
for name in sorted(netnames):
    if not name.endswith(".kept_start"):
        continue
    place = name
    for copy in arguments.copies:
        if name.startswith(copy + "."):
            place = name[len(copy) + 1:]
    starts.setdefault(place, []).append(name)
for place, names in starts.items():
    first = netnames[names[0]]["bits"]
    start = new_bits(len(first))
    add_cell(f"$proof_start${place}", "$anyconst", {"WIDTH": len(first)}, {"Y": "output"}, {"Y": start})
    for name in names:
        mapping.update(zip(netnames[name]["bits"], start))
driven = drivers()
if any(bit in driven for bit in mapping):
    sys.exit("prepare: a kept address or power-up row of an SRAM model is driven inside the model")
replace_bits(mapping)
if models:
    print(f"prepare: {len(models)} SRAM models keep one row at kept_address, {len(starts)} power-up rows")

# Start the mutant's registers in the power-up state of the design's registers of the same name
registers = set()
for cell in cells.values():
    if cell["type"] in ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe"):
        registers.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
pairs = {}
if len(arguments.copies) > 1:
    design = arguments.copies[0] + "."
    for name, net in netnames.items():
        if net.get("hide_name") or not name.startswith(design):
            continue
        for copy in arguments.copies[1:]:
            twin = netnames.get(copy + "." + name[len(design):])
            if not twin or len(twin["bits"]) != len(net["bits"]):
                continue
            for ours, theirs in zip(net["bits"], twin["bits"]):
                if ours in registers and theirs in registers and ours != theirs:
                    pairs[theirs] = ours
if pairs:
    first = new_bits(1)
    same = new_bits(1)
    add_cell("$proof_initial_state", "$initstate", {}, {"Y": "output"}, {"Y": first})
    add_cell("$proof_same_start", "$eq",
             {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(pairs), "B_WIDTH": len(pairs), "Y_WIDTH": 1},
             {"A": "input", "B": "input", "Y": "output"},
             {"A": list(pairs.values()), "B": list(pairs.keys()), "Y": same})
    add_cell("$proof_same_start_assume", "$assume", {}, {"A": "input", "EN": "input"}, {"A": same, "EN": first})
    print(f"prepare: {len(pairs)} register bits of the mutant start as the design's")

with open(arguments.output, "w") as handle:
    json.dump(netlist, handle)
