#!/usr/bin/env python3
"""Copy of a layout DEF with one signal pin moved along its edge by whole tracks of its layer."""

import argparse
import re
import sys

NUMBER = r"(-?\d+)"
PLACEMENT = re.compile(rf"^(\s*\+ (?:PLACED|FIXED) \( ){NUMBER} {NUMBER}( \) N ;\s*)$")
SHAPE = re.compile(rf"\+ LAYER (\S+) \( {NUMBER} {NUMBER} \) \( {NUMBER} {NUMBER} \)")


def read_pins(lines):
    """Die, track steps by layer and direction, and each signal pin's shape and placement line."""
    die, steps, pins = None, {}, {}
    name = layer = shape = None
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        elif words[0] == "TRACKS":
            steps.setdefault((words[words.index("LAYER") + 1], words[1]), int(words[words.index("STEP") + 1]))
        elif words[:1] == ["PINS"]:
            section = "PINS"
        elif words[:2] == ["END", "PINS"]:
            break
        elif section and words[0] == "-":
            name = None if "SPECIAL" in words else words[1]
        elif section and name and SHAPE.search(line):
            found = SHAPE.search(line)
            layer, shape = found[1], [int(found[at]) for at in range(2, 6)]
        elif section and name and PLACEMENT.match(line):
            found = PLACEMENT.match(line)
            pins[name] = (layer, shape, int(found[2]), int(found[3]), index)
    return die, steps, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--tracks", type=int, default=1)
    args = parser.parse_args()

    with open(args.layout) as handle:
        lines = handle.readlines()
    die, steps, pins = read_pins(lines)
    if args.pin not in pins:
        sys.exit(f"{args.layout}: no signal pin {args.pin}")
    layer, shape, x, y, index = pins[args.pin]

    # along the edge that the pin is nearest to
    distances = {"W": x - die[0], "S": y - die[1], "E": die[2] - x, "N": die[3] - y}
    edge = min(distances, key=distances.get)
    axis = "Y" if edge in "WE" else "X"
    step = args.tracks * steps[(layer, axis)]
    new_x, new_y = (x, y + step) if axis == "Y" else (x + step, y)

    box = (new_x + shape[0], new_y + shape[1], new_x + shape[2], new_y + shape[3])
    for other, (other_layer, other_shape, other_x, other_y, _) in pins.items():
        if other == args.pin or other_layer != layer:
            continue
        near = (other_x + other_shape[0], other_y + other_shape[1], other_x + other_shape[2], other_y + other_shape[3])
        if box[0] <= near[2] and near[0] <= box[2] and box[1] <= near[3] and near[1] <= box[3]:
            sys.exit(f"{args.pin} would touch {other} on {layer}")

    found = PLACEMENT.match(lines[index])
    lines[index] = f"{found[1]}{new_x} {new_y}{found[4]}"
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"{args.pin} on {layer} at the {edge} edge moved from ({x}, {y}) to ({new_x}, {new_y}), "
          f"{args.tracks} x {steps[(layer, axis)]} along {axis}")


if __name__ == "__main__":
    main()
