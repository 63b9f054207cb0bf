#!/usr/bin/env python3
# Spare cells of a routed level: count and area by master from its DEF, and
# their leakage and the spare flops' power from sign-off's per-instance
# power report of the same layout.

import argparse
import csv
import gzip
import re
import sys
from collections import defaultdict

SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


# The cell that drives each spare flop's clock net in the routed netlist.
def clock_drivers(netlist, flops):
    wanted = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(open(netlist).read()):
        name = name.lstrip("\\")
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if pin in ("Y", "GCLK"):
                drivers[net] = (name, master)
            if name in flops and pin == "CLK":
                wanted[name] = net
    return {flop: (wanted.get(flop), drivers.get(wanted.get(flop))) for flop in flops}


# A spare is used once a pin other than its clock is on a net that is not
# one of its group's tie nets. Spares that no ECO has touched have their
# inputs on those nets and their outputs open.
def used_spares(netlist, spares, prefix):
    tie = re.compile(rf"^{re.escape(prefix)}\d+_(low|high)$")
    used = set()
    found = set()
    for master, name, pins in INSTANCE.findall(open(netlist).read()):
        name = name.lstrip("\\")
        if name not in spares:
            continue
        found.add(name)
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if pin != "CLK" and net and not tie.match(net):
                used.add(name)
    missing = sorted(set(spares) - found)
    if missing:
        sys.exit(f"spare_report: {len(missing)} spare cells are not in {netlist}, such as {missing[0]}")
    return used


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path, encoding="utf-8", errors="replace").read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def clock_capacitance(libraries, cell):
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        pin = re.search(r"pin \(CLK\)\s*\{[^}]*?capacitance : ([\d.]+);", text[start:], re.S)
        if pin:
            return float(pin.group(1))
    sys.exit(f"spare_report: no CLK capacitance of {cell} in the libraries")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv of the same layout")
    parser.add_argument("--lib", nargs="+", required=True, help="the power corner's libraries")
    parser.add_argument("--flop", required=True)
    parser.add_argument("--netlist", required=True, help="the routed netlist of the same layout")
    parser.add_argument("--tree-cells", nargs="+", required=True, help="the masters that the tree builder uses")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares = {}
    placed = 0
    placed_area = 0.0
    for name, master in re.findall(r"^\s*- (\S+) (\S+) ", block, re.M):
        if SKIPPED.match(master) or "_ASAP7_" not in master:
            continue
        placed += 1
        placed_area += sizes[master]
        if name.startswith(args.prefix):
            spares[name] = master
    if not spares:
        sys.exit(f"spare_report: no {args.prefix}* cells in {args.def_file}")

    try:
        with open(args.power, newline="") as stream:
            rows = {row["instance"]: row for row in csv.DictReader(stream, delimiter="\t")}
    except (OSError, KeyError) as error:
        sys.exit(f"spare_report: can't read the power report {args.power}: {error}")
    missing = [name for name in spares if name not in rows]
    if missing:
        sys.exit(f"spare_report: {len(missing)} spare cells are not in {args.power}, such as {missing[0]}")
    level_leakage = sum(float(row["leakage_w"]) for row in rows.values())
    level_total = sum(float(row["total_w"]) for row in rows.values())

    used = used_spares(args.netlist, spares, args.prefix)
    by_master = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0])
    for name, master in spares.items():
        entry = by_master[master]
        entry[0] += 1
        entry[1] += sizes[master]
        entry[2] += float(rows[name]["leakage_w"])
        entry[3] += float(rows[name]["total_w"])
        entry[4] += name in used
    groups = {re.match(rf"{re.escape(args.prefix)}(\d+)_", name).group(1) for name in spares}

    lines = [f"Spare cells of {args.level}: {args.def_file}, power from {args.power}", "",
             f"{'master':24s} {'count':>6s} {'used':>5s} {'area um2':>9s} {'leakage nW':>11s} {'total uW':>9s}"]
    totals = [0, 0.0, 0.0, 0.0, 0]
    for master in sorted(by_master):
        count, area, leakage, total, taken = by_master[master]
        lines.append(f"{master:24s} {count:6d} {taken:5d} {area:9.2f} {leakage * 1e9:11.2f} {total * 1e6:9.3f}")
        totals = [a + b for a, b in zip(totals, by_master[master])]
    lines.append(f"{'all spares':24s} {totals[0]:6d} {totals[4]:5d} {totals[1]:9.2f} {totals[2] * 1e9:11.2f} "
                 f"{totals[3] * 1e6:9.3f}")
    lines.append("")

    flops = [name for name, master in spares.items() if master == args.flop]
    internal = sum(float(rows[name]["internal_w"]) for name in flops)
    capacitance = clock_capacitance(args.lib, args.flop)
    lines += [
        f"groups: {len(groups)}",
        f"used: {totals[4]} of {totals[0]} spare cells are wired into the logic, {totals[0] - totals[4]} are left",
        f"share of the level: {totals[0]} of {placed} placed instances ({100.0 * totals[0] / placed:.2f}%), "
        f"{totals[1]:.1f} of {placed_area:.1f} um2 of cells ({100.0 * totals[1] / placed_area:.2f}%)",
        f"leakage: {totals[2] * 1e9:.2f} nW of the level's {level_leakage * 1e9:.1f} nW ({100.0 * totals[2] / level_leakage:.3f}%)",
        f"spare flops' clock pins: {len(flops)} flops take {internal * 1e6:.3f} uW inside the cells on the workload "
        f"({100.0 * internal / level_total:.3f}% of the level's {level_total * 1e3:.3f} mW), "
        f"and load the tree's leaves with {len(flops)} x {capacitance:.3f} fF",
    ]

    # A spare flop is on a built tree when a buffer of the tree builder's
    # drives its clock pin.
    leaves = defaultdict(int)
    off_tree = []
    for flop, (net, driver) in sorted(clock_drivers(args.netlist, set(flops)).items()):
        if driver is None or driver[1] not in args.tree_cells:
            off_tree.append(f"{flop} on {net} from {driver[0] + ' ' + driver[1] if driver else 'no cell'}")
        else:
            leaves[driver[1]] += 1
    lines.append(f"clock trees: {len(flops) - len(off_tree)} of {len(flops)} spare flops hang on a leaf of a built tree ("
                 + ", ".join(f"{count} behind {master}" for master, count in sorted(leaves.items())) + ")")
    for entry in off_tree:
        lines.append(f"FAIL tree: {entry}")
    report = "\n".join(lines) + "\n"
    with open(args.out, "w") as stream:
        stream.write(report)
    print(report, end="")
    return 1 if off_tree else 0


if __name__ == "__main__":
    sys.exit(main())
