#!/usr/bin/env python3
"""Toggle rates per clock cycle from sign-off activity files."""

import argparse
import re
import sys

# Groups by the pin's name, escapes taken out
GROUPS = [
    ("stream inputs s_axis_tdata", r"^s_axis_tdata\[\d+\]$"),
    ("MAC lane samples input_sample", r"^gen_lane\[\d+\]\.u_mac_lane\.input_sample\[\d+\]\S*\.QN?$"),
    ("MAC lane coefficients input_coefficient", r"^gen_lane\[\d+\]\.u_mac_lane\.input_coefficient\[\d+\]\S*\.QN?$"),
    ("MAC lane half products", r"^gen_lane\[\d+\]\.u_mac_lane\.(low|high)_product\[\d+\]\S*\.QN?$"),
    ("MAC lane row sums", r"^gen_lane\[\d+\]\.u_mac_lane\.gen_row\[\d+\]\.row_sum\[\d+\]\S*\.QN?$"),
    ("stream capture registers", r"^u_stream_input\.capture_(low|high)\[\d+\]\S*\.QN?$"),
    ("matrix read registers", r"^u_matrix_memory\.gen_read_register\[\d+\]\.data\[\d+\]\S*\.QN?$"),
    ("weight read registers", r"^u_weight_memory\.gen_lane\[\d+\]\.(wide|narrow)_data\[\d+\]\S*\.QN?$"),
    ("scoring lane operands", r"^u_score_lane_[ab]\.operand\[\d+\]\[\d+\]\S*\.QN?$"),
    ("scoring lane weights", r"^u_score_lane_[ab]\.weight\[\d+\]\[\d+\]\S*\.QN?$"),
    ("scoring lane half products", r"^u_score_lane_[ab]\.(low|high)_product\[\d+\]\[\d+\]\S*\.QN?$"),
]

LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Each pin's transitions per second; the applying script after the pin lines is skipped."""
    rates = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            break
        match = LINE.match(line)
        if not match:
            sys.exit(f"toggle_rates: line {number} of {path} cannot be read: {line!r}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            rates[name] = float(match.group(2))
        except ValueError:
            sys.exit(f"toggle_rates: line {number} of {path} has no rate: {line!r}")
    if "clk" not in rates or rates["clk"] <= 0:
        sys.exit(f"toggle_rates: {path} has no activity of clk")
    return rates


def main():
    parser = argparse.ArgumentParser(description="Mean transitions per clk cycle of each group's pins in each "
                                     "activity.tcl of the power check. A register counts by its Q or QN pin.")
    parser.add_argument("activity", nargs="+", help="LABEL=PATH of an activity.tcl")
    parser.add_argument("--group", action="append", default=[], help="LABEL=REGEX, in place of the default groups")
    args = parser.parse_args()

    groups = [tuple(g.split("=", 1)) for g in args.group] or GROUPS
    columns = []
    for entry in args.activity:
        if "=" not in entry:
            sys.exit(f"toggle_rates: {entry} is not LABEL=PATH")
        label, path = entry.split("=", 1)
        print(f"toggle_rates: reading {label} from {path}")
        columns.append((label, read_activity(path)))

    # Rates per cycle, each group in each file
    print(f"\n  {'group':<42} {'pins':>6} " + " ".join(f"{label:>14}" for label, _ in columns))
    for name, pattern in groups:
        regex = re.compile(pattern)
        cells = []
        counts = set()
        for label, rates in columns:
            pins = [pin for pin in rates if regex.match(pin)]
            if not pins:
                sys.exit(f"toggle_rates: group {name} matches no pin in {label}")
            counts.add(len(pins))
            cycles_per_second = rates["clk"] / 2.0
            cells.append(sum(rates[pin] for pin in pins) / len(pins) / cycles_per_second)
        count = "/".join(str(c) for c in sorted(counts))
        print(f"  {name:<42} {count:>6} " + " ".join(f"{value:>14.4f}" for value in cells))
    print("\ntoggle_rates: mean transitions per clk cycle of each pin of the group")


if __name__ == "__main__":
    main()
