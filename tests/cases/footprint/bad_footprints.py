#!/usr/bin/env python3
"""Faulty copies of a footprint DEF, one for each of the floorplan's checks against it."""

import argparse
import os
import re


def grown_die(lines):
    at = next(index for index, line in enumerate(lines) if line.startswith("DIEAREA"))
    numbers = re.findall(r"-?\d+", lines[at])
    lines[at] = f"DIEAREA ( {numbers[0]} {numbers[1]} ) ( {int(numbers[2]) + 54} {numbers[3]} ) ;\n"


def missing_row(lines):
    at = max(index for index, line in enumerate(lines) if line.startswith("ROW "))
    del lines[at]


def moved_macro(lines):
    at = lines.index(next(line for line in lines if line.startswith("COMPONENTS"))) + 1
    lines[at] = re.sub(r"\( (-?\d+) ", lambda found: f"( {int(found[1]) + 54} ", lines[at], count=1)


def pin_statement(lines):
    start = lines.index(next(line for line in lines if line.startswith("PINS"))) + 1
    end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(";"))
    return start, end


def missing_pin(lines):
    start, end = pin_statement(lines)
    del lines[start:end + 1]
    at = start - 1
    count = int(lines[at].split()[1])
    lines[at] = f"PINS {count - 1} ;\n"


def stranger_pin(lines):
    start, _ = pin_statement(lines)
    name = lines[start].split()[1]
    lines[start] = lines[start].replace(f" {name} ", " no_such_port ")


FAULTS = {
    "die": grown_die,
    "row": missing_row,
    "macro": moved_macro,
    "pin_missing": missing_pin,
    "pin_stranger": stranger_pin,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("footprint")
    parser.add_argument("-o", "--output", required=True, help="folder for the copies")
    args = parser.parse_args()

    with open(args.footprint) as handle:
        original = handle.readlines()
    os.makedirs(args.output, exist_ok=True)
    for name, fault in FAULTS.items():
        lines = list(original)
        fault(lines)
        path = os.path.join(args.output, f"{name}.def")
        with open(path, "w") as handle:
            handle.writelines(lines)
        print(path)


if __name__ == "__main__":
    main()
