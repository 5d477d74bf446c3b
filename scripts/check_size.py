#!/usr/bin/env python3
"""Placed instance count, outline and starting utilization of the layout."""

import argparse
import re

from design_files import SETTINGS, Report, Unreadable, kit_lefs, read_def, read_lef, read_settings, run

INSTANCE_ESTIMATE = 39000
ASPECT = 1.5
UTILIZATION = 0.65
UTILIZATION_SETTING = 0.652
FILL = re.compile(r"^(FILLER|DECAP)")


def core_of(design, sizes):
    """The rows' bounding box, which is the core as the placer sees it."""
    if not design.rows:
        raise Unreadable(f"{design.path}: no rows")
    sites = {row[0] for row in design.rows}
    if len(sites) != 1 or not sites <= set(sizes):
        raise Unreadable(f"{design.path}: rows of sites {', '.join(sorted(sites))}")
    site_width, row_height = (round(size * design.dbu) for size in sizes[sites.pop()])
    lx = min(row[1] for row in design.rows)
    ly = min(row[2] for row in design.rows)
    ux = max(row[1] + (row[3] - 1) * row[4] + site_width for row in design.rows)
    uy = max(row[2] for row in design.rows) + row_height
    return (lx, ly, ux, uy), site_width, row_height


def area_of(design, sizes, macros):
    cells = macro_area = 0.0
    for master, *_ in design.components.values():
        if master not in sizes:
            raise Unreadable(f"{design.path}: no size for {master}")
        width, height = sizes[master]
        if master in macros:
            macro_area += width * height
        elif not FILL.match(master):
            cells += width * height
    return cells, macro_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or final DEF")
    parser.add_argument("--start", required=True, help="DEF from before placement repair")
    parser.add_argument("--settings", default=SETTINGS)
    args = parser.parse_args()

    settings = read_settings(["kit_dir", "vt_flavors", "macro_masters", "utilization", "aspect_ratio"], args.settings)
    sizes = read_lef(kit_lefs(settings))
    macros = set(settings["macro_masters"].split())
    layout = read_def(args.layout)
    start = read_def(args.start)
    report = Report("size check")

    # instances
    placed = fill = 0
    unplaced = []
    for name, (master, status, *_) in layout.components.items():
        if status == "UNPLACED":
            unplaced.append(name)
        elif FILL.match(master):
            fill += 1
        else:
            placed += 1
    report.info("fill cells left out", fill)
    report.info("placed instances", f"{placed} (estimate about {INSTANCE_ESTIMATE})")
    report.figure("unplaced instances", len(unplaced), "0", not unplaced)

    # outline
    (lx, ly, ux, uy), site_width, row_height = core_of(layout, sizes)
    if core_of(start, sizes)[0] != (lx, ly, ux, uy):
        raise Unreadable(f"{args.start} and {args.layout} have different cores")
    width, height = (ux - lx) / layout.dbu, (uy - ly) / layout.dbu
    slack = (site_width / 2 + ASPECT * row_height / 2) / (uy - ly)
    ratio = width / height
    report.info("core", f"{width:.3f} x {height:.3f} um")
    report.figure("core width/height", f"{ratio:.4f}", f"{ASPECT} +- {slack:.4f}", abs(ratio - ASPECT) <= slack)
    setting = float(settings["aspect_ratio"])
    report.figure("aspect ratio setting", f"{setting:.4f}", f"{ASPECT}", abs(setting - ASPECT) < 1e-9)

    # starting utilization
    cells, macro_area = area_of(start, sizes, macros)
    utilization = (cells + macro_area) / (width * height)
    report.info("areas before repair", f"cells and taps {cells:.1f} um2, macros {macro_area:.1f} um2")
    # The outline was derived from the setting on release 1.3's netlist, and the floor keeps the die's
    # cost. Since both grades share one footprint, the outline no longer follows the netlist, so cells
    # added since raise the figure, which is reported against the setting. The footprint itself is
    # held by sign-off's frozen check.
    setting = float(settings["utilization"])
    report.figure("utilization before repair", f"{100 * utilization:.2f}%",
                  f"{100 * UTILIZATION:.1f}% to 100%", UTILIZATION <= utilization <= 1.0)
    report.info("growth since the outline", f"{100 * (utilization - setting):+.2f} points over the {100 * setting:.1f}% "
                "it was derived from")
    report.figure("utilization setting", f"{100 * setting:.1f}%", f"{100 * UTILIZATION_SETTING:.1f}%",
                  abs(setting - UTILIZATION_SETTING) < 1e-9)
    cells, macro_area = area_of(layout, sizes, macros)
    report.info("utilization of the layout", f"{100 * (cells + macro_area) / (width * height):.2f}%")
    return report.finish()


if __name__ == "__main__":
    run("size check", main)
