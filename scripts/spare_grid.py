#!/usr/bin/env python3
# Spare-cell grid of a level, laid over a routed DEF: the groups that the place
# stage would make there, each register's distance to its nearest group, and
# the gates that the groups near a functional ECO's new cells offer against
# what that ECO needed.

import argparse
import math
import re
import sys
from collections import Counter

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# ECO MAPPING
# Each cone cell maps onto the spare gate of its family with the output
# inverted (AND onto NAND2, AO onto AOI22), and the inversion folds into the
# next gate of the cone. Unused inputs go to the group's tie nets.
MAPPING = [
    (re.compile(r"^(INV|CKINV)"), "INV"),
    (re.compile(r"^(BUF|HB)"), "BUF"),
    (re.compile(r"^N?AND\d"), "NAND2"),
    (re.compile(r"^N?OR\d"), "NOR2"),
    (re.compile(r"^AOI?\d"), "AOI22"),
    (re.compile(r"^OAI?\d"), "OAI22"),
    (re.compile(r"^XN?OR\d"), "XOR2"),
]
KINDS = ["INV", "BUF", "NAND2", "NOR2", "AOI22", "OAI22", "XOR2"]


def kind_of(master):
    for pattern, kind in MAPPING:
        if pattern.match(master):
            return kind
    sys.exit(f"spare_grid: no spare kind for {master}")


def settings(path):
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^(SPARE_\w+)\s*\??=\s*(.*?)\s*(#.*)?$", line)
        if match:
            values[match.group(1)] = match.group(2).split()
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path, encoding="utf-8", errors="replace").read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def registers_of(layout, prefix):
    return [(name, centre(box)) for name, (master, box) in layout.cells.items()
            if REGISTER.match(master) and not name.startswith(prefix)]


class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            left = int(x) / units
            self.rows.append((int(y) / units, left, left + int(count) * int(step) / units))
        self.row_height = min(b - a for a, b in zip(sorted({r[0] for r in self.rows}), sorted({r[0] for r in self.rows})[1:]))
        self.core = (min(r[1] for r in self.rows), min(r[0] for r in self.rows),
                     max(r[2] for r in self.rows), max(r[0] for r in self.rows) + self.row_height)

        self.cells = {}
        self.macros = []
        block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", block):
            name, master, x, y, orientation = match.groups()
            if SKIPPED.match(master):
                continue
            if master not in sizes:
                sys.exit(f"spare_grid: no size for {master}")
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(x) / units, int(y) / units
            box = (left, bottom, left + width, bottom + height)
            if "_ASAP7_" in master:
                self.cells[name.replace("\\", "")] = (master, box)
            else:
                self.macros.append((master, box))


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def box_distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


# GRID
# Grid lines run at about the pitch over the core's height, at half a pitch
# from its edges, each on the row it falls in. Every row segment there gets
# groups spaced evenly at about the pitch, at least one. Groups within the
# keep-out of a listed macro are dropped.
def grid(layout, pitch_x, pitch_y, keepout):
    left, bottom, right, top = layout.core
    lines = max(1, round((top - bottom) / pitch_y))
    points = []
    for index in range(lines):
        y = bottom + (index + 0.5) * (top - bottom) / lines
        row_y = max(r[0] for r in layout.rows if r[0] <= y)
        for _, start, end in sorted(r for r in layout.rows if r[0] == row_y):
            width = end - start
            count = max(1, round(width / pitch_x))
            for slot in range(count):
                point = (start + (slot + 0.5) * width / count, row_y + layout.row_height / 2)
                if not in_keepout(point, layout, keepout):
                    points.append(point)
    return points


def nearest(point, groups):
    return min(math.hypot(point[0] - g[0], point[1] - g[1]) for g in groups)


# Only a group with a register in its region (the registers nearest to it)
# gets flops.
def flopped_groups(points, registers):
    owners = set()
    for point in registers:
        owners.add(min(range(len(points)), key=lambda index: math.hypot(point[0] - points[index][0], point[1] - points[index][1])))
    return [points[index] for index in sorted(owners)]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def eco_cells(changes, prefix):
    found = []
    for line in open(changes):
        words = line.split()
        if len(words) >= 3 and words[0] == "added" and words[1].startswith(prefix):
            found.append((words[1], words[2]))
    if not found:
        sys.exit(f"spare_grid: no added {prefix}* cells in {changes}")
    return found


def placed_groups(layout, prefix):
    members = {}
    for name, (master, box) in layout.cells.items():
        match = re.match(rf"{re.escape(prefix)}(\d+)_", name)
        if match:
            members.setdefault(match.group(1), []).append(centre(box))
    return [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) for points in members.values()]


def in_keepout(point, layout, keepout):
    return any(master in keepout and box_distance(point, box) < keepout[master] for master, box in layout.macros)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_files", nargs="+", required=True, help="routed DEFs whose registers count")
    parser.add_argument("--eco-def", help="the ECO's routed DEF, default the first of --def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", help="the level's make settings, default flow/LEVEL.mk")
    parser.add_argument("--changes", required=True, help="the ECO's list of changes")
    parser.add_argument("--eco-prefix", default="eco_cell_")
    parser.add_argument("--placed", action="store_true", help="groups from the spare cells in each DEF, not from the grid")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--reach", type=float, required=True, help="um from every register to a group")
    parser.add_argument("--pitch", type=float, nargs=2, help="another pitch to try, x and y in um")
    parser.add_argument("--table", type=float, nargs="*", help="pitches to compare, one value for both axes")
    arguments = parser.parse_args()

    values = settings(arguments.settings or f"flow/{arguments.level}.mk")
    pitch_x, pitch_y = arguments.pitch or [float(v) for v in values["SPARE_PITCH"]]
    keepout = dict(zip(values.get("SPARE_KEEPOUT", [])[0::2], map(float, values.get("SPARE_KEEPOUT", [])[1::2])))
    gates = dict(zip(values["SPARE_GATES"][0::2], map(int, values["SPARE_GATES"][1::2])))
    flops = int(values["SPARE_FLOPS"][0])
    offered = Counter({kind_of(master): count for master, count in gates.items()})
    group_gates = sum(gates.values())

    def cell_count(points, layout):
        registers = [point for name, point in registers_of(layout, arguments.spare_prefix)]
        return len(points) * (group_gates + 2) + flops * len(flopped_groups(points, registers))

    sizes = lef_sizes(arguments.lef)
    layouts = [Layout(path, sizes) for path in arguments.def_files]
    first = layouts[0]
    print(f"level {arguments.level}: core {first.core[0]:.2f} {first.core[1]:.2f} {first.core[2]:.2f} {first.core[3]:.2f} um, "
          f"group of {group_gates} gates and 2 ties, and {flops} flop{'s' if flops > 1 else ''} where its region holds a register")

    # ECO
    eco = Layout(arguments.eco_def, sizes) if arguments.eco_def else first
    cells = eco_cells(arguments.changes, arguments.eco_prefix)
    boxes = [eco.cells[name][1] for name, _ in cells]
    region = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    needed = Counter(kind_of(master) for _, master in cells)

    def near_region(points):
        return [p for p in points if box_distance(p, region) <= arguments.reach]

    def short_kinds(count):
        return [kind for kind in KINDS if needed[kind] > offered[kind] * count]

    # PITCHES
    if arguments.table:
        print(f"pitch  groups  cells  share  worst register  beyond {arguments.reach:g} um  near ECO  gates  short")
        for pitch in arguments.table:
            points = grid(first, pitch, pitch, keepout)
            distances = [nearest(point, points) for name, point in registers_of(first, arguments.spare_prefix) if not in_keepout(point, first, keepout)]
            cells_added = cell_count(points, first)
            near = near_region(points)
            print(f"{pitch:5.1f}  {len(points):6d}  {cells_added:5d}  {100.0 * cells_added / len(first.cells):4.2f}%"
                  f"  {max(distances):9.1f} um  {sum(d > arguments.reach for d in distances):9d}  {len(near):8d}"
                  f"  {group_gates * len(near):5d}  {', '.join(short_kinds(len(near))) or '-'}")

    # REGISTERS
    failed = False
    for path, layout in zip(arguments.def_files, layouts):
        if arguments.placed:
            points = placed_groups(layout, arguments.spare_prefix)
            spares = sum(name.startswith(arguments.spare_prefix) for name in layout.cells)
            source = "spare cells as placed"
        else:
            points = grid(layout, pitch_x, pitch_y, keepout)
            spares = cell_count(points, layout)
            source = f"grid at {pitch_x:g} x {pitch_y:g} um"
        if not points:
            print(f"FAIL {path}: no spare groups")
            return 1
        measured = [(nearest(point, points), name, in_keepout(point, layout, keepout)) for name, point in registers_of(layout, arguments.spare_prefix)]
        judged = sorted(entry[:2] for entry in measured if not entry[2])
        kept_out = sorted(entry[:2] for entry in measured if entry[2])
        placed = len(layout.cells)
        worst, worst_name = judged[-1]
        beyond = sum(distance > arguments.reach for distance, _ in judged)
        print(f"{path} ({source}): {len(points)} groups, {spares} spare cells, {100.0 * spares / placed:.2f}% of "
              f"{placed} placed instances")
        print(f"  {len(judged)} registers: nearest group median {judged[len(judged) // 2][0]:.1f} um, 99% within "
              f"{percentile([d for d, _ in judged], 0.99):.1f} um, worst {worst:.1f} um ({worst_name}), "
              f"{beyond} beyond {arguments.reach:g} um")
        if kept_out:
            print(f"  {len(kept_out)} registers in the keep-out of {', '.join(keepout)}: worst {kept_out[-1][0]:.1f} um, "
                  f"{sum(d > arguments.reach for d, _ in kept_out)} beyond {arguments.reach:g} um")
        if beyond:
            print(f"FAIL reach: {beyond} registers of {path} lie over {arguments.reach:g} um from a group")
            failed = True

    # ECO
    points = placed_groups(first, arguments.spare_prefix) if arguments.placed else grid(first, pitch_x, pitch_y, keepout)
    near = near_region(points)
    registers = [point for name, point in registers_of(first, arguments.spare_prefix)]
    near_flops = flops * len(near_region(flopped_groups(points, registers)))
    print(f"eco: {len(cells)} cone cells in {region[0]:.1f} {region[1]:.1f} {region[2]:.1f} {region[3]:.1f} um; "
          f"{len(near)} groups within {arguments.reach:g} um of that box offer {group_gates * len(near)} gates "
          f"and {near_flops} flops")
    print("  kind    cone  offered")
    for kind in KINDS:
        print(f"  {kind:6s} {needed[kind]:5d}  {offered[kind] * len(near):7d}")
    short = short_kinds(len(near))
    if group_gates * len(near) < len(cells):
        print(f"FAIL eco: {group_gates * len(near)} gates near the ECO's cells, {len(cells)} cone cells")
        failed = True
    if short:
        print(f"FAIL mapping: too few {', '.join(short)} near the ECO's cells")
        failed = True
    if not failed:
        print("PASS spare grid")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
