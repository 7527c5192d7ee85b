# Scan port timing into the block's Liberty

import argparse
import os
import re
import sys

GROUP = re.compile(r'^[ \t]*(pin|lu_table_template)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', re.M)
TABLE = re.compile(r'\b(\w+)\((\w+)\)(\s*\{)')

# The writer's hints on constant and combinational pins hold in one mode only: scan_out is constant in the
# functional mode and a copy of a ring output in the shift mode
MODE_HINTS = re.compile(r'^[ \t]*(same_signal|ways_through)\s*:.*\n', re.M)


def group_end(text, brace):
    depth = 0
    quoted = False
    for index in range(brace, len(text)):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                end = index + 1
                return end + 1 if text[end:end + 1] == "\n" else end
    raise ValueError(f"unclosed group at character {brace}")


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    templates = {}
    for match in GROUP.finditer(text):
        end = group_end(text, match.end() - 1)
        kind, name = match.group(1), match.group(2)
        if kind == "pin":
            if name in pins:
                raise ValueError(f"{path}: pin {name} stands twice")
            pins[name] = (match.start(), end)
        else:
            templates[name] = (match.start(), end)
    return text, pins, templates


def body(text, span):
    start, end = span
    return " ".join(text[text.index("{", start):end].split())


def library_settings(text):
    start = text.index("library")
    end = GROUP.search(text, start).start()
    settings = set()
    for line in text[start:end].splitlines()[1:]:
        words = " ".join(line.split())
        if words and not words.startswith(("comment", "define", "/*")):
            settings.add(words)
    return settings


def port_pins(pins, port):
    return sorted(name for name in pins if name == port or re.fullmatch(re.escape(port) + r"\[\d+\]", name))


def first_value(group, table):
    values = re.search(table + r"\(\w+\)\s*\{\s*values\(\s*\"([^\",]+)", group)
    return float(values.group(1)) if values else None


# Return {(related pin, timing type, early): {table: first value}} of a pin's timing groups
def pin_arcs(text):
    arcs = {}
    for match in re.finditer(r"timing\(\)\s*\{", text):
        group = text[match.start():group_end(text, match.end() - 1)]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        key = (related.group(1) if related else "", kind.group(1) if kind else "combinational", "sdf_cond" in group)
        arcs[key] = {table: first_value(group, table)
                     for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
    return arcs


def worst(values):
    present = [value for value in values if value is not None]
    return max(present) if present else float("nan")


def describe(name, text):
    clocks = {}
    for (related, kind, early), tables in pin_arcs(text).items():
        if kind.startswith(("setup", "hold")):
            label = kind.split("_")[0]
            clocks.setdefault(related, []).append(
                f"{label} {worst([tables['rise_constraint'], tables['fall_constraint']]):.1f}")
        elif kind.endswith("edge"):
            label = "early" if early else "late"
            clocks.setdefault(related, []).append(f"{label} {worst([tables['cell_rise'], tables['cell_fall']]):.1f}")
    if not clocks:
        return f"views: {name} has no arcs"
    return "views: " + name + " " + "; ".join(f"from {clock}: {', '.join(sorted(parts))} ps"
                                              for clock, parts in sorted(clocks.items()))


def main():
    parser = argparse.ArgumentParser(description="Replace ports' pin groups in a Liberty with those of other models")
    parser.add_argument("functional", help="Liberty whose other pins stay as they are")
    parser.add_argument("output")
    parser.add_argument("--take", nargs="+", action="append", required=True, metavar=("MODEL", "PORT"),
                        help="a model and the ports (or buses) whose pin groups it gives")
    arguments = parser.parse_args()

    text, pins, templates = read_liberty(arguments.functional)
    settings = library_settings(text)
    template_bodies = {body(text, span): name for name, span in templates.items()}
    numbers = [int(name.split("_")[-1]) for name in templates if re.fullmatch(r"template_\d+", name)]
    next_template = max(numbers, default=0) + 1
    replacements = []
    added_templates = []
    taken = set()

    print("views: scan arcs at their tables' first point, the least slew and load, worst of rise and fall")
    for model, *ports in arguments.take:
        model_text, model_pins, model_templates = read_liberty(model)
        if library_settings(model_text) != settings:
            difference = sorted(library_settings(model_text) ^ settings)
            sys.exit(f"views: {model} has other library settings than {arguments.functional}: {difference}")

        # Map the model's tables onto the functional file's, adding those that it lacks
        renamed = {}
        for port in ports:
            names = port_pins(model_pins, port)
            if not names or names != port_pins(pins, port):
                sys.exit(f"views: port {port} has pins {names} in {model} and {port_pins(pins, port)} "
                         f"in {arguments.functional}")
            for name in names:
                if name in taken:
                    sys.exit(f"views: pin {name} is taken twice")
                taken.add(name)
                start, end = model_pins[name]
                group = MODE_HINTS.sub("", model_text[start:end])
                for table in set(match.group(2) for match in TABLE.finditer(group)):
                    if table not in model_templates:
                        continue
                    if table not in renamed:
                        shape = body(model_text, model_templates[table])
                        if shape not in template_bodies:
                            new_name = f"template_{next_template}"
                            next_template += 1
                            template_start, template_end = model_templates[table]
                            added_templates.append(re.sub(r"\(\s*" + table + r"\s*\)", f"({new_name})",
                                                          model_text[template_start:template_end], count=1))
                            template_bodies[shape] = new_name
                        renamed[table] = template_bodies[shape]
                group = TABLE.sub(lambda match: f"{match.group(1)}({renamed.get(match.group(2), match.group(2))})"
                                  f"{match.group(3)}", group)
                replacements.append((pins[name], group))
                print(describe(name, group))

    # Replace from the end, then add the tables after the functional file's last one
    for (start, end), group in sorted(replacements, reverse=True):
        text = text[:start] + group + text[end:]
    last_template = max(end for start, end in templates.values())
    text = text[:last_template] + "".join(added_templates) + text[last_template:]

    # Write the result and read its groups back, which stops on an unbalanced brace
    with open(arguments.output + ".new", "w") as handle:
        handle.write(text)
    read_liberty(arguments.output + ".new")
    os.replace(arguments.output + ".new", arguments.output)
    print(f"views: wrote {arguments.output} with {len(taken)} scan pins from the shift mode and "
          f"{len(added_templates)} added tables")


if __name__ == "__main__":
    main()
