# Compare two releases' abstracts and outlines

import re
import sys


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"shapes": []}
            elif pin and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0]] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
    return size, pins


def read_outline(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA[^;]*;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    pins = {}
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) > 1 and words[0] == "-":
                pins[words[1]] = " ".join(words)
    return (" ".join(die.group(0).split()) if die else None), pins


def main():
    old_dir, new_dir, design = sys.argv[1:4]
    faults = []

    # Obstructions and wiring may differ, since the slots read only the size and the pins

    # Abstract: size, pins, shapes
    old_size, old_pins = read_abstract(f"{old_dir}/{design}.lef")
    new_size, new_pins = read_abstract(f"{new_dir}/{design}.lef")
    print(f"views-same: abstracts {old_dir}/{design}.lef and {new_dir}/{design}.lef, {len(old_pins)} and {len(new_pins)} pins")
    if old_size is None or new_size is None:
        faults.append("an abstract has no SIZE")
    elif old_size != new_size:
        faults.append(f"abstract size {new_size} against {old_size}")
    for pin in sorted(set(old_pins) | set(new_pins)):
        if pin not in new_pins or pin not in old_pins:
            faults.append(f"pin {pin} is in only one abstract")
        elif old_pins[pin] != new_pins[pin]:
            faults.append(f"pin {pin} differs in the abstract: {new_pins[pin]} against {old_pins[pin]}")

    # Outline: die area, pins and their places
    old_die, old_outline = read_outline(f"{old_dir}/{design}_outline.def")
    new_die, new_outline = read_outline(f"{new_dir}/{design}_outline.def")
    print(f"views-same: outlines with {len(old_outline)} and {len(new_outline)} pins")
    if old_die is None or new_die is None:
        faults.append("an outline has no DIEAREA")
    elif old_die != new_die:
        faults.append(f"die area {new_die} against {old_die}")
    if not old_outline or not new_outline:
        faults.append("an outline has no pins")
    for pin in sorted(set(old_outline) | set(new_outline)):
        if old_outline.get(pin) != new_outline.get(pin):
            faults.append(f"pin {pin} differs in the outline")

    for fault in faults[:20]:
        print(f"views-same: FAULT {fault}")
    if faults:
        print(f"views-same: FAIL, {len(faults)} differences")
        sys.exit(1)
    print(f"views-same: PASS, size {new_size[0]} x {new_size[1]} um, {len(new_pins)} pins with the same shapes, "
          f"the same die area and {len(new_outline)} pin places")


if __name__ == "__main__":
    main()
