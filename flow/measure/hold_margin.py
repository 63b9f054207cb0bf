#!/usr/bin/env python3
"""Hold slack of the flow's wires against sign-off's, endpoint by endpoint."""

import argparse
import collections
import csv
import pathlib
import statistics
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, type=pathlib.Path, help="hold_margin.tsv of the level")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="sign-off's timing folder of the level")
    parser.add_argument("--near", type=float, default=40.0, help="endpoints under this sign-off slack, in ps")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    faults = []
    flow = collections.defaultdict(dict)
    if not arguments.flow.is_file():
        faults.append(f"no flow slacks {arguments.flow}")
    else:
        for row in csv.reader(arguments.flow.open(), delimiter="\t"):
            if len(row) != 4:
                faults.append(f"unparsed line in {arguments.flow}: {row}")
                continue
            flow[(row[0], row[1])][row[2]] = float(row[3])

    # Sign-off's table gives slacks in ns, a line for each check of an endpoint.
    signoff = {}
    for scene in sorted({scene for _, scene in flow}):
        mode, corner = scene.rsplit("_", 1)
        table = arguments.signoff / mode / CORNERS[corner] / "sta.tsv"
        if not table.is_file():
            faults.append(f"no sign-off timing {table}")
            continue
        slacks = {}
        for line in table.open():
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                value = float(fields[4]) * 1000.0
                slacks[fields[5]] = min(value, slacks.get(fields[5], value))
        signoff[scene] = slacks

    lines = ["wires         scene        endpoints  median    p90    p99    max  (flow less sign-off, ps)"]
    for wires in ("placement", "global_route", "extracted"):
        for scene in sorted(signoff):
            values = flow.get((wires, scene), {})
            differences = [values[end] - slack for end, slack in signoff[scene].items()
                           if end in values and slack < arguments.near]
            if not differences:
                lines.append(f"{wires:<13} {scene:<11}  none under {arguments.near:g} ps")
                continue
            lines.append(f"{wires:<13} {scene:<11}  {len(differences):>9}  {statistics.median(differences):+6.1f} "
                         f"{quantile(differences, 0.9):+6.1f} {quantile(differences, 0.99):+6.1f} "
                         f"{max(differences):+6.1f}")
    lines += [f"FAIL {fault}" for fault in faults]
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
