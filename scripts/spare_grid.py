#!/usr/bin/env python3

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
    return None


def settings(path):
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^(?:export\s+)?(SPARE_\w+)\s*\??=\s*(.*?)\s*(#.*)?$", line)
        if match:
            values[match.group(1)] = match.group(2).split()
    return values


def kind_counts(words, name):
    counts = Counter()
    for kind, count in zip(words[0::2], words[1::2]):
        if kind not in KINDS:
            sys.exit(f"spare_grid: {name} names {kind}, not a spare kind")
        counts[kind] += int(count)
    return counts


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path, encoding="utf-8", errors="replace").read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            left = int(x) / units
            self.rows.append((int(y) / units, left, left + int(count) * int(step) / units))
        if not self.rows:
            sys.exit(f"spare_grid: no rows in {path}")
        heights = sorted({r[0] for r in self.rows})
        self.row_height = min(b - a for a, b in zip(heights, heights[1:]))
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


def in_keepout(point, layout, keepout):
    return any(master in keepout and box_distance(point, box) < keepout[master] for master, box in layout.macros)


def registers_of(layout, prefix):
    return [(name, centre(box)) for name, (master, box) in layout.cells.items()
            if REGISTER.match(master) and not name.startswith(prefix)]


def nearest(point, groups):
    return min(math.hypot(point[0] - g[0], point[1] - g[1]) for g in groups)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


# GRID
# The place stage's first step: grid lines at about the pitch over the
# core's height, half a pitch from its edges, each on the row it falls in.
# Every row segment there gets points spaced evenly at about the pitch, and
# points within the keep-out of a listed macro are dropped. Each point
# offers a full group.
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


# A group is the centre of its cells as placed, with the gates that it
# still offers by kind. A gate with an output on a net is taken.
def placed_groups(layout, prefix, used):
    members = {}
    for name, (master, box) in layout.cells.items():
        match = re.match(rf"{re.escape(prefix)}(\d+)_", name)
        if match:
            entry = members.setdefault(int(match.group(1)), {"points": [], "kinds": Counter()})
            entry["points"].append(centre(box))
            kind = kind_of(master)
            if kind and name not in used:
                entry["kinds"][kind] += 1
    groups = []
    for number in sorted(members):
        points = members[number]["points"]
        groups.append((number, (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)),
                       members[number]["kinds"]))
    return groups


# Spare cells whose output drives a net. A DEF without nets has none.
def used_spares(path, prefix):
    text = open(path).read()
    if "\nNETS" not in text:
        return set()
    used = set()
    for net in re.finditer(r"\n\s*- (\S+)(.*?);", text[text.index("\nNETS"):], re.S):
        if re.match(rf"{re.escape(prefix)}\d+_(low|high)$", net.group(1)):
            continue
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(2)):
            if cell.startswith(prefix) and pin in ("Y", "QN", "H", "L"):
                used.add(cell.replace("\\", ""))
    return used


# Groups by where they lie: west of every macro, north of every macro, at the
# edge of a keep-out, or among the macros.
def regions(points, layout, keepout, reach):
    if not layout.macros:
        return Counter({"core": len(points)})
    west = min(box[0] for _, box in layout.macros)
    north = max(box[3] for _, box in layout.macros)
    found = Counter()
    for point in points:
        edge = [box_distance(point, box) - keepout[master] for master, box in layout.macros if master in keepout]
        if point[0] < west:
            found["west strip"] += 1
        elif point[1] > north:
            found["north band"] += 1
        elif edge and min(edge) < reach / 4:
            found["keep-out edge"] += 1
        else:
            found["macro channels"] += 1
    return found


def fit(title, needed, offered, count):
    print(f"{title}: {sum(needed.values())} cells on {count} groups offering {sum(offered.values())} gates")
    print("  kind    needed  offered")
    for kind in KINDS:
        print(f"  {kind:6s} {needed[kind]:7d}  {offered[kind]:7d}")
    short = [kind for kind in KINDS if needed[kind] > offered[kind]]
    if short:
        print(f"FAIL {title}: too few {', '.join(short)} on the groups near it")
    return not short


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_files", nargs="+", required=True, help="DEFs whose registers count")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", help="the level's make settings, default flow/LEVEL.mk")
    parser.add_argument("--placed", action="store_true", help="groups from the spare cells in each DEF, not from the grid")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--reach", type=float, help="um from every register to a group, default SPARE_REACH")
    parser.add_argument("--share-tolerance", type=float, default=0.3,
                        help="largest departure of the spare share from SPARE_SHARE, as a fraction of it")
    parser.add_argument("--pitch", type=float, nargs=2, help="another pitch to try, x and y in um")
    parser.add_argument("--table", type=float, nargs="*", help="pitches to compare, one value for both axes")
    arguments = parser.parse_args()

    values = settings(arguments.settings or f"flow/{arguments.level}.mk")
    for name in ("SPARE_PITCH", "SPARE_GATES", "SPARE_FLOPS", "SPARE_REACH", "SPARE_SHARE", "SPARE_ECO_BOX", "SPARE_ECO_CONE"):
        if name not in values:
            sys.exit(f"spare_grid: no {name} in the settings")
    reach = arguments.reach if arguments.reach is not None else float(values["SPARE_REACH"][0])
    target_share = float(values["SPARE_SHARE"][0])
    pitch_x, pitch_y = arguments.pitch or [float(v) for v in values["SPARE_PITCH"]]
    keepout = dict(zip(values.get("SPARE_KEEPOUT", [])[0::2], map(float, values.get("SPARE_KEEPOUT", [])[1::2])))
    gates = dict(zip(values["SPARE_GATES"][0::2], map(int, values["SPARE_GATES"][1::2])))
    flops = int(values["SPARE_FLOPS"][0])
    offered = Counter({kind_of(master): count for master, count in gates.items()})
    group_gates = sum(gates.values())
    group_cells = group_gates + 2 + flops

    # ECO FIGURES
    # Release 1.2's ECO, its cone cells' box and kinds, judged by the groups
    # within the reach of that box. D-1's delta, judged by the groups within
    # the port's reach of the registers that it changed.
    eco_box = [float(v) for v in values["SPARE_ECO_BOX"]]
    eco_cone = kind_counts(values["SPARE_ECO_CONE"], "SPARE_ECO_CONE")
    delta_registers = values.get("SPARE_DELTA_REGISTERS", [])
    delta = kind_counts(values.get("SPARE_DELTA", []), "SPARE_DELTA")

    sizes = lef_sizes(arguments.lef)
    layouts = [Layout(path, sizes) for path in arguments.def_files]
    first = layouts[0]
    print(f"level {arguments.level}: core {first.core[0]:.2f} {first.core[1]:.2f} {first.core[2]:.2f} {first.core[3]:.2f} um, "
          f"group of {group_gates} gates, 2 ties and {flops} flop{'s' if flops > 1 else ''}, reach {reach:g} um")

    # PITCHES
    if arguments.table:
        print(f"pitch  groups  cells  share  worst register  beyond {reach:g} um  near ECO  gates  short")
        for pitch in arguments.table:
            points = grid(first, pitch, pitch, keepout)
            distances = [nearest(point, points) for name, point in registers_of(first, arguments.spare_prefix)
                         if not in_keepout(point, first, keepout)]
            near = [p for p in points if box_distance(p, eco_box) <= reach]
            short = [kind for kind in KINDS if eco_cone[kind] > offered[kind] * len(near)]
            cells = len(points) * group_cells
            print(f"{pitch:5.1f}  {len(points):6d}  {cells:5d}  {100.0 * cells / len(first.cells):4.2f}%"
                  f"  {max(distances):9.1f} um  {sum(d > reach for d in distances):9d}  {len(near):8d}"
                  f"  {group_gates * len(near):5d}  {', '.join(short) or '-'}")

    failed = False
    for path, layout in zip(arguments.def_files, layouts):
        # GROUPS
        if arguments.placed:
            groups = placed_groups(layout, arguments.spare_prefix, used_spares(path, arguments.spare_prefix))
            spares = sum(name.startswith(arguments.spare_prefix) for name in layout.cells)
            source = "spare cells as placed"
        else:
            groups = [(index, point, Counter({kind: count for kind, count in offered.items()}))
                      for index, point in enumerate(grid(layout, pitch_x, pitch_y, keepout))]
            spares = len(groups) * group_cells
            source = f"grid at {pitch_x:g} x {pitch_y:g} um"
        if not groups:
            print(f"FAIL {path}: no spare groups")
            failed = True
            continue
        points = [point for _, point, _ in groups]
        placed = len(layout.cells)
        share = 100.0 * spares / placed
        print(f"{path} ({source}): {len(groups)} groups, {spares} spare cells, {share:.2f}% of {placed} placed instances")
        print("  groups by region: " + ", ".join(f"{name} {count}" for name, count in
                                                 sorted(regions(points, layout, keepout, reach).items())))
        if abs(share - target_share) > arguments.share_tolerance * target_share:
            print(f"FAIL share: {share:.2f}% of placed instances, against {target_share:g}% "
                  f"within {100 * arguments.share_tolerance:g}% of it")
            failed = True

        # REACH
        registers = registers_of(layout, arguments.spare_prefix)
        if not registers:
            print(f"FAIL {path}: no registers")
            failed = True
            continue
        measured = [(nearest(point, points), name, in_keepout(point, layout, keepout)) for name, point in registers]
        judged = sorted(entry[:2] for entry in measured if not entry[2])
        kept_out = sorted(entry[:2] for entry in measured if entry[2])
        worst, worst_name = judged[-1]
        beyond = sum(distance > reach for distance, _ in judged)
        print(f"  {len(judged)} registers: nearest group median {judged[len(judged) // 2][0]:.1f} um, 99% within "
              f"{percentile([d for d, _ in judged], 0.99):.1f} um, worst {worst:.1f} um ({worst_name}), "
              f"{beyond} beyond {reach:g} um")
        if kept_out:
            kept_beyond = sum(d > reach for d, _ in kept_out)
            beyond += kept_beyond
            print(f"  {len(kept_out)} registers in the keep-out of {', '.join(keepout)}: worst {kept_out[-1][0]:.1f} um "
                  f"({kept_out[-1][1]}), {kept_beyond} beyond {reach:g} um")
        if beyond:
            print(f"FAIL reach: {beyond} registers lie over {reach:g} um from a group")
            failed = True

        # GROUPS WITHOUT REGISTERS
        register_points = [point for _, point in registers]
        lonely = [number for number, point, _ in groups if nearest(point, register_points) > reach]
        if lonely:
            print(f"FAIL lonely: {len(lonely)} group{'s' if len(lonely) > 1 else ''} with no register within {reach:g} um "
                  f"(spare_{', spare_'.join(map(str, lonely[:8]))}{', ...' if len(lonely) > 8 else ''})")
            failed = True

        # RELEASE 1.2'S ECO
        near = [kinds for _, point, kinds in groups if box_distance(point, eco_box) <= reach]
        failed |= not fit(f"release 1.2's ECO in {' '.join(f'{v:g}' for v in eco_box)} um", eco_cone, sum(near, Counter()),
                          len(near))

        # D-1
        if delta_registers:
            changed = [(name, point) for name, point in registers
                       if any(name.startswith(prefix) for prefix in delta_registers)]
            if not changed:
                print(f"FAIL D-1: no register named {' or '.join(delta_registers)}")
                failed = True
                continue
            near = [kinds for _, point, kinds in groups
                    if any(math.hypot(point[0] - p[0], point[1] - p[1]) <= reach for _, p in changed)]
            failed |= not fit(f"D-1's delta on {len(changed)} registers within {reach:g} um", delta,
                              sum(near, Counter()), len(near))

    print("FAIL spare grid" if failed else "PASS spare grid")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
