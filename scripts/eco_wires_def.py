#!/usr/bin/env python3
"""Copy of a final DEF in which only the nets of an ECO's used spare pins keep their wires, for a
picture of the change."""

import argparse
import re
import sys

from design_files import open_text, unescape


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--used", required=True, help="used spare pins (cell,pin,net,load)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    keep = set()
    with open(args.used) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("cell,"):
                continue
            fields = line.rstrip("\n").split(",")
            if len(fields) != 4:
                sys.exit(f"eco_wires_def: {args.used}: cannot read '{line.strip()}'")
            keep.add(fields[2])
    if not keep:
        sys.exit(f"eco_wires_def: {args.used} lists no net")

    with open_text(args.layout) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    found = set()

    def strip(match):
        statement = match.group(0)
        name = unescape(statement.split()[1])
        if name in keep:
            found.add(name)
            return statement
        return re.sub(r"\s\+ ROUTED .*?(?=\s;\s*$)", "", statement, flags=re.S)

    nets = re.sub(r"(?ms)^\s*- .*?;\s*$", strip, text[start:end])
    missing = sorted(keep - found)
    if missing:
        sys.exit(f"eco_wires_def: nets not in {args.layout}: {' '.join(missing)}")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    print(f"eco_wires_def: {len(found)} nets keep their wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
