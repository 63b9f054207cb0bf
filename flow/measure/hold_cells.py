#!/usr/bin/env python3
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

FIELDS = ("cell master kind mode corner start start_kind start_pin start_clock end end_kind end_pin end_clock "
          "slack_ps hold_delay_ps hold_count launch_ps capture_ps launch_root capture_root endpoints").split()
FUNCTIONAL = ("gfc64", "gfc32")
CLASSES = {
    "a": "level port with a -min 0 delay",
    "b": "scan chain or shift",
    "c": "SRAM pin",
    "d": "port macro pin",
    "e": "register to register, one root",
    "f": "other",
}


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_session(part):
    """Records of one mode and corner, and the faults met in reading them."""
    faults = []
    text = part.read_text().splitlines() if part.is_file() else []
    if not text or text[-1] != f"END {part.stem}":
        faults.append(f"the session {part.stem} did not finish")
    records = part.with_suffix(".tsv")
    if not records.is_file():
        return [], faults + [f"no records {records.name}"]
    lines = records.read_text().splitlines()
    if not lines or lines[0].split("\t") != FIELDS:
        return [], faults + [f"{records.name} has no header line"]
    found = []
    for number_of_line, line in enumerate(lines[1:], 2):
        values = line.split("\t")
        if len(values) != len(FIELDS):
            faults.append(f"{records.name}:{number_of_line}: unparsed line")
            continue
        record = dict(zip(FIELDS, values))
        if record["start_kind"] != "none":
            for key in ("slack_ps", "hold_delay_ps"):
                record[key] = number(record[key])
                if record[key] is None:
                    faults.append(f"{records.name}:{number_of_line}: unreadable {key}")
            if record["slack_ps"] is not None and record["hold_delay_ps"] is not None:
                record["without_ps"] = record["slack_ps"] - record["hold_delay_ps"]
        found.append(record)
    return found, faults


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"^pcs\d+_", "pcsN_", base)


def classify(record):
    """Class letter and a short detail of a cell's deciding path."""
    start_kind, end_kind = record["start_kind"], record["end_kind"]
    if end_kind == "sram":
        return "c", "into SRAM " + re.sub(r"\[\d+\]$", "", record["end_pin"])
    if start_kind == "sram":
        return "c", "out of SRAM " + re.sub(r"\[\d+\]$", "", record["start_pin"])
    if end_kind == "port_macro":
        return "d", "into port pin " + port_group(record["end_pin"])
    if start_kind == "port_macro":
        return "d", "out of port pin " + port_group(record["start_pin"])
    if start_kind == "port":
        return "a", "input " + port_group(record["start"])
    if end_kind == "port":
        return "a", "output " + port_group(record["end"])
    same_root = record["launch_root"] == record["capture_root"] and record["launch_root"] != "-"
    where = f"one root ({record['capture_root']})" if same_root else \
        f"{record['launch_root']} to {record['capture_root']}"
    registers = start_kind == "register" and end_kind == "register"
    if registers and (record["end_pin"] == "SI" or record["mode"] == "shift"):
        return "b", f"to {record['end_pin']}, {where}"
    if start_kind == "register" and end_kind == "register" and same_root:
        return "e", f"to {record['end_pin']}, {where}"
    return "f", f"{start_kind} to {end_kind} {record['end_pin']}, {where}"


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def show(value):
    return "-" if value is None else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    arguments = sys.argv[1:]
    limit = None
    if arguments[:1] == ["--limit"]:
        if len(arguments) < 2 or not arguments[1].isdigit():
            sys.exit("hold_cells.py: --limit needs a whole number")
        limit = int(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 3:
        sys.exit("usage: hold_cells.py [--limit COUNT] LEVEL PART SESSION_PART...")
    level = arguments[0]
    out = Path(arguments[1])
    faults = []
    cells = defaultdict(dict)
    masters = {}
    scenes = []
    for name in arguments[2:]:
        found, read_faults = read_session(Path(name))
        faults += read_faults
        for record in found:
            scene = (record["mode"], record["corner"])
            if scene not in scenes:
                scenes.append(scene)
            cells[record["cell"]][scene] = record
            masters[record["cell"]] = (record["master"], record["kind"])
    if not cells:
        faults.append("no hold cell was read")

    # A scene where the worst path through a cell fails hold once the hold
    # cells on it are taken out needs the cell. Functional modes come first,
    # so a cell counts under shift only when no functional mode needs it.
    summary = []
    for cell, by_scene in sorted(cells.items()):
        if set(by_scene) != set(scenes):
            faults.append(f"{cell} is missing from some sessions")
        traced = {scene: record for scene, record in by_scene.items() if "without_ps" in record}
        needed = {scene for scene, record in traced.items() if record["without_ps"] < 0}
        functional = sorted({mode for mode, corner in needed if mode in FUNCTIONAL}, key=FUNCTIONAL.index)
        if functional:
            needed_in = "+".join(functional)
            pool = [scene for scene in needed if scene[0] in functional]
        elif any(mode == "shift" for mode, corner in needed):
            needed_in = "shift"
            pool = [scene for scene in needed if scene[0] == "shift"]
        elif traced:
            needed_in = "margin"
            pool = list(traced)
        else:
            summary.append(dict(cell=cell, cls="f", detail="no constrained hold path in any mode", needed_in="-",
                                corners="-", record=None, fast=None))
            continue
        deciding = min(pool, key=lambda scene: traced[scene]["without_ps"])
        record = traced[deciding]
        corners = "+".join(sorted({corner for mode, corner in needed if mode in needed_in.split("+")},
                                  reverse=True)) or "-"
        fast = traced.get((deciding[0], "fast"))
        cls, detail = classify(record)
        summary.append(dict(cell=cell, cls=cls, detail=detail, needed_in=needed_in, corners=corners,
                            record=record, fast=fast))

    # TABLES
    lines = [f"level {level}: {len(summary)} hold cells from {len(scenes)} sessions "
             f"({', '.join(f'{mode} {corner}' for mode, corner in scenes)})"]
    kinds = defaultdict(int)
    for cell, (master, kind) in masters.items():
        kinds[kind] += 1
    lines.append("kinds: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    lines.append("needed in: the modes where the worst path through the cell fails hold without the hold cells on it "
                 "(its slack less their delay); a cell needed in a functional mode is counted there, "
                 "one needed only in shift under shift; margin: no mode fails without it, so it buys the repair's margin")
    lines.append("slack figures are medians over the class at the deciding mode and corner; "
                 "clock arrivals are medians at FF in that mode: launch at the start register's clock pin "
                 "(early), or the data arrival at a port or macro pin; capture at the end's clock pin (late), "
                 "or at an output the required time, the reference pin's arrival and the 10 ps uncertainty")

    groups = defaultdict(list)
    for entry in summary:
        groups[(entry["cls"], entry["needed_in"])].append(entry)
    rows = []
    for (cls, needed_in), entries in sorted(groups.items()):
        records = [entry["record"] for entry in entries if entry["record"]]
        fast = [entry["fast"] for entry in entries if entry["fast"]]
        corners = defaultdict(int)
        for entry in entries:
            corners[entry["corners"]] += 1
        rows.append([f"({cls}) {CLASSES[cls]}", needed_in, len(entries),
                     len({record["end"] for record in records}),
                     " ".join(f"{corner}:{count}" for corner, count in sorted(corners.items())),
                     show(median(record["slack_ps"] for record in records)),
                     show(median(record["without_ps"] for record in records)),
                     show(min((record["without_ps"] for record in records), default=None)),
                     show(median(record.get("without_ps") for record in fast)),
                     show(median(number(record["launch_ps"]) for record in fast)),
                     show(median(number(record["capture_ps"]) for record in fast))])
    lines += table(["class", "needed in", "cells", "endpoints", "corners that need", "slack", "without",
                    "worst without", "without FF", "launch FF", "capture FF"], rows)

    clock_rows = defaultdict(int)
    for entry in summary:
        record = entry["record"]
        launch = record["start_clock"] if record else "-"
        capture = record["end_clock"] if record else "-"
        clock_rows[(re.sub(r"^pcs\d+_", "pcsN_", launch), re.sub(r"^pcs\d+_", "pcsN_", capture),
                    entry["needed_in"], entry["cls"])] += 1
    lines += table(["launch clock", "capture clock", "needed in", "class", "cells"],
                   [list(key) + [count] for key, count in sorted(clock_rows.items())])

    detail_rows = defaultdict(list)
    for entry in summary:
        detail_rows[(entry["cls"], entry["needed_in"], entry["detail"])].append(entry)
    rows = []
    for (cls, needed_in, detail), entries in sorted(detail_rows.items(), key=lambda item: (item[0][0], -len(item[1]))):
        records = [entry["record"] for entry in entries if entry["record"]]
        fast = [entry["fast"] for entry in entries if entry["fast"]]
        rows.append([cls, needed_in, detail, len(entries), show(median(record["without_ps"] for record in records)),
                     show(median(record.get("without_ps") for record in fast)),
                     show(median(number(record["launch_ps"]) for record in fast)),
                     show(median(number(record["capture_ps"]) for record in fast))])
    lines += table(["class", "needed in", "detail", "cells", "without", "without FF", "launch FF", "capture FF"], rows)

    # VERDICT
    untraced = [entry["cell"] for entry in summary if entry["record"] is None]
    counted = sum(len(entries) for entries in groups.values())
    items = []
    for fault in faults:
        items.append(f"FAIL hold_cells/{level}: {fault}")
    if untraced:
        items.append(f"FAIL classed/{level}: {len(untraced)} hold cells lie on no constrained hold path in any "
                     f"mode ({', '.join(untraced[:10])}{', ...' if len(untraced) > 10 else ''})")
    elif cells:
        items.append(f"PASS classed/{level}: {counted} hold cells, each on a traced hold path, in "
                     + ", ".join(f"({cls}) {sum(len(entries) for (group, _), entries in groups.items() if group == cls)}"
                                 for cls in CLASSES))
    # The level's limit on hold cells, where its settings give one.
    if limit is not None:
        verdict = "PASS" if cells and len(cells) <= limit else "FAIL"
        items.append(f"{verdict} limit/{level}: {len(cells)} hold cells, limit {limit}")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join([f"INFO {line}" for line in lines] + items + [f"END {out.stem}"]) + "\n")
    return 0


sys.exit(main())
