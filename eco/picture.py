#!/usr/bin/env python3
"""Picture of a level: macros, cells, and the cells of one name prefix marked (an ECO's new cells, the spares)."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

LAYERS = {"macro": (1, 0, "#8080a0"), "cell": (2, 0, "#c8c8c8"), "new": (3, 0, "#e00000"), "die": (4, 0, "#000000"),
          "named": (5, 0, "#0000e0")}


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path, encoding="utf-8", errors="replace") as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--names", nargs="*", default=[], help="cells marked apart, larger, such as the spares that an ECO used")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    index = {key: layout.layer(number, datatype) for key, (number, datatype, _) in LAYERS.items()}

    with open(args.def_file, encoding="utf-8") as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = 1000 / units
    box = db.Box(int(die[0] * scale), int(die[1] * scale), int(die[2] * scale), int(die[3] * scale))
    top.shapes(index["die"]).insert(db.Path([db.Point(box.left, box.bottom), db.Point(box.right, box.bottom),
                                              db.Point(box.right, box.top), db.Point(box.left, box.top),
                                              db.Point(box.left, box.bottom)], 200))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = {"macro": 0, "cell": 0, "new": 0, "named": 0}
    names = set(args.names)
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orientation = match.groups()
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "new" if name.startswith(args.prefix) else ("cell" if "_ASAP7_" in master else "macro")
        if name.replace("\\", "") in names:
            kind = "named"
        counts[kind] += 1
        left = int(int(x) * scale)
        bottom = int(int(y) * scale)
        shape = db.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000))
        if kind == "new":
            shape = shape.enlarged(600, 600)
        elif kind == "named":
            shape = shape.enlarged(1200, 1200)
        top.shapes(index[kind]).insert(shape)

    view = lay.LayoutView()
    cell_view = view.create_layout(True)
    view.cellview(cell_view).layout().assign(layout)
    view.select_cell(view.cellview(cell_view).layout().cell("level").cell_index(), cell_view)
    for key in ("die", "macro", "cell", "new", "named"):
        number, datatype, color = LAYERS[key]
        properties = lay.LayerProperties()
        properties.source = f"{number}/{datatype}@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    if len(names) != counts["named"]:
        raise SystemExit(f"picture: {len(names) - counts['named']} of the named cells are not in {args.def_file}")
    named = f", {counts['named']} named cells marked apart" if names else ""
    print(f"picture: {counts['new']} cells marked ({args.prefix}*){named}, {counts['cell']} other cells, {counts['macro']} macros in {args.out}")


if __name__ == "__main__":
    main()
