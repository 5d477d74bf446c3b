#!/usr/bin/env python3
"""Floorplan DEF of a final layout: its die, rows, macros and signal pins, as the floorplans of both
speed grades take them."""

import argparse
import hashlib
import shlex
import sys

from design_files import DEF_SECTIONS, Unreadable, design_macros, open_text, run

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
SECTIONS = DEF_SECTIONS | {"COMPONENTS", "PINS", "NETS"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")


def statements(handle, path):
    """Statements with their words and their lines as written."""
    words, lines, start = [], [], None
    for number, line in enumerate(handle, 1):
        split = line.split()
        if not split or (not words and split[0].startswith("#")):
            continue
        if not words:
            start = number
        words += split
        lines.append(line)
        if split[-1] == ";" or words[0] == "END":
            yield start, words, lines
            words, lines = [], []
    if words:
        raise Unreadable(f"{path}: statement at line {start} never ends")


def plus(words, keyword):
    return any(words[at] == "+" and words[at + 1] == keyword for at in range(len(words) - 1))


def single(path, line, words):
    if words.count(";") != 1:
        raise Unreadable(f"{path}:{line}: {' '.join(words[:2])} shares its lines with another statement")


class Layout:
    def __init__(self):
        self.header = {}
        self.rows = []
        self.macros = {}
        self.pins = {}


def read_layout(path, masters):
    layout = Layout()
    declared, pin_count = None, 0
    section = None
    done = False
    with open_text(path) as handle:
        for line, words, lines in statements(handle, path):
            keyword = words[0]
            if section:
                if keyword == "END":
                    if words[1:] != [section]:
                        raise Unreadable(f"{path}:{line}: END {' '.join(words[1:])} inside {section}")
                    section = None
                elif section == "COMPONENTS" and len(words) > 2 and words[2] in masters:
                    read_entry(path, line, words, lines, "macro", layout.macros)
                elif section == "PINS":
                    pin_count += 1
                    if not plus(words, "SPECIAL"):
                        read_pin(path, line, words, lines, layout.pins)
                continue
            if keyword == "END" and words[1:] == ["DESIGN"]:
                done = True
                break
            if keyword in HEADER:
                single(path, line, words)
                layout.header[keyword] = lines
            elif keyword == "ROW":
                single(path, line, words)
                layout.rows.append(lines)
            elif keyword in SECTIONS:
                section = keyword
                if keyword == "PINS":
                    if len(words) != 3 or not words[1].isdigit():
                        raise Unreadable(f"{path}:{line}: PINS without a count")
                    declared = int(words[1])
            elif keyword == "END":
                raise Unreadable(f"{path}:{line}: END {' '.join(words[1:])} outside its section")
    if section:
        raise Unreadable(f"{path}: {section} never ends")
    if not done:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    missing = [keyword for keyword in HEADER if keyword not in layout.header]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    if not layout.rows:
        raise Unreadable(f"{path}: no rows")
    if not layout.macros:
        raise Unreadable(f"{path}: no macro of {', '.join(sorted(masters))}")
    if declared is None:
        raise Unreadable(f"{path}: no PINS section")
    if pin_count != declared:
        raise Unreadable(f"{path}: PINS says {declared} pins, {pin_count} read")
    if not layout.pins:
        raise Unreadable(f"{path}: no signal pins")
    return layout


def read_entry(path, line, words, lines, kind, entries):
    single(path, line, words)
    name = words[1]
    if name in entries:
        raise Unreadable(f"{path}:{line}: {kind} {name} twice")
    if not any(word in PLACEMENTS for word in words):
        raise Unreadable(f"{path}:{line}: {kind} {name} is not placed")
    entries[name] = lines


def read_pin(path, line, words, lines, pins):
    if words[0] != "-" or len(words) < 3:
        raise Unreadable(f"{path}:{line}: pin not understood")
    shapes = words.count("LAYER")
    if shapes != 1 or words.count("PORT") > 1:
        raise Unreadable(f"{path}:{line}: pin {words[1]} has {shapes} shapes, where one is read")
    read_entry(path, line, words, lines, "pin", pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final layout DEF")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--source", default="", help="the release and run that the layout comes from")
    parser.add_argument("--macros", nargs="+", default=None, help="macro masters (default: those of design.json)")
    args = parser.parse_args()

    # The macros are kept because sign-off's frozen check also reads the footprint as a netlist, and
    # cannot run on one without cells.
    layout = read_layout(args.layout, set(args.macros or design_macros()))
    digest = hashlib.sha256()
    with open(args.layout, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)

    source = f"{args.layout} (sha256 {digest.hexdigest()})"
    if args.source:
        source += f", {args.source}"
    text = [
        "# generated by scripts/footprint_def.py, not to be edited by hand\n",
        f"# command: {shlex.join(['python3', *sys.argv])}\n",
        f"# layout: {source}\n",
    ]
    for keyword in HEADER:
        text += layout.header[keyword]
    for row in layout.rows:
        text += row
    for section, entries in (("COMPONENTS", layout.macros), ("PINS", layout.pins)):
        text.append(f"{section} {len(entries)} ;\n")
        for lines in entries.values():
            text += lines
        text.append(f"END {section}\n")
    text.append("END DESIGN\n")
    with open(args.output, "w") as handle:
        handle.writelines(text)
    print(f"{args.output}: die, {len(layout.rows)} rows, {len(layout.macros)} macros and {len(layout.pins)} signal pins "
          f"of {args.layout}")
    return 0


if __name__ == "__main__":
    run("footprint", main)
