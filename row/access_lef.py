"""Row access abstract of the slice.

The slice's released abstract cuts each pin out of its obstructions with less room than the kit's
spacing to a wide shape, so every row wire or strap that reaches a pin is a spacing fault against
the obstruction beside it. This writes a copy whose obstructions stand back from each pin by the
widest spacing of the pin's layer; pins, size and all else stay as released.
"""

import argparse
import re
import sys


def layer_spacings(tech_path):
    spacings = {}
    layer = None
    in_table = False
    with open(tech_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                in_table = False
            elif layer and words[0] == "SPACING" and len(words) >= 2 and re.fullmatch(r"[0-9.]+", words[1]):
                spacings[layer] = max(spacings.get(layer, 0.0), float(words[1]))
            elif layer and words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH":
                values = [float(word) for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
                spacings[layer] = max([spacings.get(layer, 0.0)] + values[1:])
                if words[-1] == ";" or line.rstrip().endswith(";"):
                    in_table = False
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
                in_table = False
    return spacings


def subtract(box, cut):
    x0, y0, x1, y1 = box
    c0, d0, c1, d1 = cut
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [box]
    pieces = []
    if d0 > y0:
        pieces.append((x0, y0, x1, d0))
    if d1 < y1:
        pieces.append((x0, d1, x1, y1))
    middle0, middle1 = max(y0, d0), min(y1, d1)
    if c0 > x0:
        pieces.append((x0, middle0, c0, middle1))
    if c1 < x1:
        pieces.append((c1, middle0, x1, middle1))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech_lef")
    parser.add_argument("slice_lef")
    parser.add_argument("output")
    arguments = parser.parse_args()
    spacings = layer_spacings(arguments.tech_lef)

    with open(arguments.slice_lef) as handle:
        lines = handle.readlines()

    # Collect pin shapes by layer
    pins = {}
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif pin and words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))

    # Rewrite the obstructions, each layer's shapes less a halo round that layer's pins
    output = []
    in_obstruction = False
    layer = None
    trimmed = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstruction and words[:1] == ["RECT"] and layer in pins:
            if layer not in spacings:
                sys.exit(f"access_lef: no spacing for {layer} in {arguments.tech_lef}")
            halo = spacings[layer]
            boxes = [tuple(float(value) for value in words[1:5])]
            for x0, y0, x1, y1 in pins[layer]:
                cut = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
                boxes = [piece for box in boxes for piece in subtract(box, cut)]
            if len(boxes) != 1 or boxes[0] != tuple(float(value) for value in words[1:5]):
                trimmed += 1
            indent = line[: len(line) - len(line.lstrip())]
            for box in boxes:
                if box[2] - box[0] > 1e-6 and box[3] - box[1] > 1e-6:
                    output.append(f"{indent}RECT {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;\n")
            continue
        output.append(line)

    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    print(f"access_lef: {trimmed} obstruction shapes trimmed round the pins, halos "
          + ", ".join(f"{name} {spacings[name]:.3f}" for name in sorted(pins) if name in spacings))


if __name__ == "__main__":
    main()
