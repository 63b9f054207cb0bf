#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
INDEX = re.compile(r"\[\d+\]")


def folded(name):
    return INDEX.sub("[*]", name)


# The top's own registers and the registers that a unit holds directly are
# listed apart from its sub-units.
def unit_and_part(instance):
    path = instance.lstrip("\\").split(".")
    if len(path) == 1:
        return "(top)", "(own registers)"
    if len(path) == 2:
        return folded(path[0]), "(own registers)"
    return folded(path[0]), folded(path[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/zinnia_fcle/synth.v")
    parser.add_argument("--depth", type=int, choices=[1, 2], default=2)
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        sys.exit(f"count_flops: can't read the netlist: {error}")

    # A netlist with sub-modules would hide flops behind their instances.
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        sys.exit(f"count_flops: {arguments.netlist} holds {len(modules)} modules, expected one flat module")

    units = defaultdict(Counter)
    for cell, instance in INSTANCE.findall(text):
        if FLOP_CELL.match(cell):
            unit, part = unit_and_part(instance)
            units[unit][part] += 1

    total = sum(sum(parts.values()) for parts in units.values())
    if total == 0:
        sys.exit(f"count_flops: no flop cell (DFF*, SDF*, ASYNC_DFF*) in {arguments.netlist}")

    print(f"flops of {modules[0]} in {arguments.netlist}")
    print(f"{'unit':24s} {'part':24s} {'flops':>7s} {'share':>6s}")
    for unit, parts in sorted(units.items(), key=lambda item: (-sum(item[1].values()), item[0])):
        count = sum(parts.values())
        print(f"{unit:24s} {'':24s} {count:7d} {100.0 * count / total:5.1f}%")
        if arguments.depth == 2 and len(parts) > 1:
            for part, part_count in sorted(parts.items(), key=lambda item: (-item[1], item[0])):
                print(f"{'':24s} {part:24s} {part_count:7d} {100.0 * part_count / total:5.1f}%")
    print(f"{'total':24s} {'':24s} {total:7d}")


if __name__ == "__main__":
    main()
