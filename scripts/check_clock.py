#!/usr/bin/env python3
"""Insertion delay and skew per clock domain, SRAM clock pins counted in the insertion, trunk arrival at the
regional gates and the gate beside each SRAM clock pin, from the clock report."""

import argparse
import json
import os
import re

from design_files import ROOT, Report, Unreadable, open_text, run

INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
ARRIVAL_LOW = 120.0
ARRIVAL_HIGH = 170.0
SPREAD_LIMIT = 25.0
GATE_DISTANCE_LIMIT = 10.0
# two per FIFO macro, one per replay and header macro
SRAM_CLOCK_PINS = {"ufp": 14, "ufp_7200": 14, "ufp_r2": 12}
REGIONS = ["ingress", "replay", "assembly", "response"]

# the layout of scripts/clock_report.tcl's report
NUMBER = r"-?\d+(?:\.\d+)?"
TABLES = {
    "gate": (re.compile(r"^region\s+gate\s+trunk\s+gate\s+flops\s+leaf lo\s+leaf hi\s+leaf sp\s+ENA setup\s+ENA hold"
                        r"\s+enable um$"),
             re.compile(rf"^(?P<region>\S+)\s+(?P<gate>\S+)\s+(?P<early>{NUMBER}):\s*(?P<late>{NUMBER})\s+{NUMBER}"
                        rf"\s+\d+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+\S+\s+\S+\s+\S+$")),
    "branch": (re.compile(r"^clock\s+branch\s+flops\s+earliest\s+latest\s+mean\s+spread$"),
               re.compile(rf"^\S+\s+\S+\s+\d+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")),
    "domain": (re.compile(r"^clock\s+flops\s+registers\s+sram\s+insertion\s+earliest\s+skew\s+worst$"),
               re.compile(rf"^(?P<clock>\S+)\s+(?P<flops>\d+)\s+(?P<registers>{NUMBER})\s+(?P<sram>{NUMBER}|-)"
                          rf"\s+(?P<insertion>{NUMBER})\s+{NUMBER}\s+(?P<skew>{NUMBER})\s+(?P<worst>{NUMBER})$")),
    "macro": (re.compile(r"^macro clock pin\s+clock\s+arrival\s+gate\s+gate in\s+gate\s+gate um\s+slew"
                         r"\s+ENA setup\s+ENA hold$"),
              re.compile(rf"^(?P<pin>\S+)\s+(?P<clock>\S+)\s+(?:(?P<early>{NUMBER}):\s*(?P<late>{NUMBER})\s+"
                         rf"(?P<gate>\S+)\s+(?P<input>\S+)\s+(?P<delay>\S+)\s+(?P<distance>\S+)\s+(?P<slew>{NUMBER})"
                         rf"\s+\S+\s+\S+|-\s+unclocked)$")),
}
TITLE = re.compile(r"^clock tree of (?P<stage>\S+) at the (?P<corner>\S+) corner(?: \(\S+ scene\))?, times in ps$")
LINES = [
    TITLE,
    re.compile(r"^arrival is early:late, latency midway between them$"),
    re.compile(rf"^trunk arrival spread {NUMBER} ps$"),
    re.compile(r"^gate in is the arrival at the gate's clock pin, gate its delay between the midpoints$"),
    re.compile(r"^registers and sram are the latest late arrivals at each, insertion the later of the two$"),
    re.compile(r"^skew is the spread of the register latencies, worst is the insertion less the earliest early arrival$"),
    re.compile(rf"^core_clk flops behind a regional gate: \d+ of \d+, {NUMBER}%$"),
    re.compile(r"^limits: .+$"),
    re.compile(r"^all within the limits$"),
    re.compile(r"^outside the limits:$"),
]
FAULT = re.compile(r"^  \S.*$")


def read_report(path):
    rows = {table: [] for table in TABLES}
    title = None
    section = None
    faults = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                section = None
                continue
            header = next((table for table, (pattern, _) in TABLES.items() if pattern.match(line)), None)
            if header:
                section = header
                continue
            match = TABLES[section][1].match(line) if section else None
            if match:
                rows[section].append(match.groupdict())
                continue
            section = None
            if faults and FAULT.match(line):
                continue
            known = next((pattern.match(line) for pattern in LINES if pattern.match(line)), None)
            if known is None:
                raise Unreadable(f"{path}:{number}: line not understood: {line.strip()}")
            faults = line == "outside the limits:"
            if known.re is TITLE:
                title = known
    if title is None:
        raise Unreadable(f"{path}: no title line")
    return title, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock report of scripts/clock_report.tcl")
    parser.add_argument("--grade", choices=sorted(SRAM_CLOCK_PINS), default="ufp", help="configuration built")
    args = parser.parse_args()

    title, rows = read_report(args.report)
    with open(os.path.join(ROOT, "design.json")) as handle:
        clocks = [clock["port"] for clock in json.load(handle)["clocks"]]
    domains = {row["clock"]: row for row in rows["domain"]}
    gates = {row["region"]: row for row in rows["gate"]}
    missing = [clock for clock in clocks if clock not in domains]
    missing += [f"the {region} gate" for region in REGIONS if region not in gates]
    if missing:
        raise Unreadable(f"{args.report}: nothing on {', '.join(missing)}")

    latest = {}
    for clock in clocks:
        domain = domains[clock]
        macros = [row for row in rows["macro"] if row["clock"] == clock and row["late"] is not None]
        latest[clock] = max(macros, key=lambda row: float(row["late"])) if macros else None
        sram = "-" if latest[clock] is None else f"{float(latest[clock]['late']):.1f}"
        if domain["sram"] != sram:
            raise Unreadable(f"{args.report}: {clock}'s latest SRAM clock pin is {sram}, the domain table has {domain['sram']}")
        sinks = [float(domain["registers"])] + ([float(sram)] if latest[clock] else [])
        if abs(float(domain["insertion"]) - max(sinks)) > 0.05:
            raise Unreadable(f"{args.report}: {clock} insertion {domain['insertion']} is not its latest sink")

    report = Report("clock check")
    report.info("layout", f"{title['stage']}, {title['corner']} corner, {args.grade}")
    for clock in clocks:
        domain, pin = domains[clock], latest[clock]
        insertion, skew = float(domain["insertion"]), float(domain["skew"])
        where = f" at {pin['pin']}" if pin and float(pin["late"]) > float(domain["registers"]) else ""
        report.figure(f"{clock} insertion", f"{insertion:.1f} ps{where}", f"at most {INSERTION_LIMIT:.0f} ps",
                      insertion <= INSERTION_LIMIT)
        report.figure(f"{clock} skew", f"{skew:.1f} ps", f"at most {SKEW_LIMIT:.0f} ps", skew <= SKEW_LIMIT)
        report.info(f"{clock} insertion less earliest early", f"{float(domain['worst']):.1f} ps")
        if pin:
            report.info(f"{clock} latest SRAM clock pin, in the insertion", f"{float(pin['late']):.1f} ps at {pin['pin']}")
    arrivals = []
    for region in REGIONS:
        row = gates[region]
        arrival = (float(row["early"]) + float(row["late"])) / 2
        arrivals.append(arrival)
        report.figure(f"trunk arrival at {row['gate']}", f"{arrival:.1f} ps",
                      f"{ARRIVAL_LOW:.0f} to {ARRIVAL_HIGH:.0f} ps", ARRIVAL_LOW <= arrival <= ARRIVAL_HIGH)
    spread = max(arrivals) - min(arrivals)
    pins = SRAM_CLOCK_PINS[args.grade]
    report.figure("SRAM clock pins", f"{len(rows['macro'])}", f"{pins}", len(rows["macro"]) == pins)
    for row in rows["macro"]:
        distance = row["distance"]
        near = distance not in (None, "-") and float(distance) <= GATE_DISTANCE_LIMIT
        where = f"{row['gate']} at {distance} um" if row["gate"] not in (None, "-") else "no gate of its own"
        report.figure(f"gate beside {row['pin']}", where, f"its own gate within {GATE_DISTANCE_LIMIT:.0f} um", near)
    report.figure("trunk arrival spread", f"{spread:.1f} ps", f"at most {SPREAD_LIMIT:.0f} ps", spread <= SPREAD_LIMIT)
    return report.finish()


if __name__ == "__main__":
    run("clock check", main)
