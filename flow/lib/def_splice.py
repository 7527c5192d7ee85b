# Splice of routed nets into a DEF

import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*-\s+(\S+)", re.M)


def plain(name):
    return name.replace("\\", "")


def nets_section(text):
    match = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit("splice: no NETS section")
    return match


def entries(body):
    starts = [match.start() for match in ENTRY_START.finditer(body)]
    result = {}
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(body)
        text = body[start:end]
        result[plain(ENTRY_START.match(text).group(1))] = text
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="the layout with the ECO's connections and no wires on the changed nets")
    parser.add_argument("routed", help="the session that routed the changed nets alone")
    parser.add_argument("nets", help="the changed nets, one a line")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    with open(arguments.patched) as handle:
        patched = handle.read()
    with open(arguments.routed) as handle:
        routed = handle.read()

    patched_match = nets_section(patched)
    patched_entries = entries(patched_match.group(1))
    routed_entries = entries(nets_section(routed).group(1))

    # Replace each changed net's entry, which must have the same pins in both
    spliced = 0
    for name in changed:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"splice: net {name} is missing from the patched or the routed DEF")
        old = patched_entries[name]
        new = routed_entries[name]
        pins_old = old.split("+")[0].split()
        pins_new = new.split("+")[0].split()
        if sorted(pins_old) != sorted(pins_new):
            sys.exit(f"splice: net {name} has other pins in the routed DEF")
        patched_entries[name] = new if new.endswith("\n") else new + "\n"
        spliced += 1

    body = "".join(patched_entries.values())
    text = patched[:patched_match.start(1)] + body + patched[patched_match.end(1):]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"splice: {spliced} routed nets spliced into {arguments.out}")


if __name__ == "__main__":
    main()
