#!/usr/bin/env python3
import json
import sys
from pathlib import Path


def read_limits(path):
    limits = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = line.split()
            limits[key] = float(value)
    return limits


def read_run(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        return None, f"no sign-off report {report}"
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        return None, f"unreadable {report}: {error}"
    figure = data.get("figures", {}).get("ir_drop_pct")
    check = data.get("checks", {}).get("ir", {})
    if figure is None:
        figure = check.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        return None, f"{report} has no figure ir_drop_pct (ir not run: {'ir' in data.get('not_run', [])})"
    layouts = [name for name in data.get("inputs", {}) if name.endswith((".def", ".odb"))]
    context = f"run {data.get('verdict', '?')}, its ir check {check.get('status', 'absent')}, layout {', '.join(layouts) or 'unnamed'}"
    return float(figure), context


def main():
    limits_path, port_folder, top_folder, part_path = sys.argv[1:5]
    part = Path(part_path)
    part.parent.mkdir(parents=True, exist_ok=True)
    lines = []
    try:
        limits = read_limits(limits_path)
        shares = {"fcle_port": limits["ir_fcle_port_pct"], "zinnia_fcle": limits["ir_zinnia_fcle_pct"]}
        total_limit = limits["ir_total_pct"]
    except (OSError, ValueError, KeyError) as error:
        part.write_text(f"FAIL limits: unreadable {limits_path}: {error}\nEND {part.stem}\n")
        return

    figures = {}
    for level, folder in (("fcle_port", port_folder), ("zinnia_fcle", top_folder)):
        figure, context = read_run(folder)
        if figure is None:
            lines.append(f"FAIL ir/{level}: {context}")
            continue
        figures[level] = figure
        lines.append(f"INFO ir/{level}: {context}")
        verdict = "PASS" if figure <= shares[level] else "FAIL"
        relation = "share" if verdict == "PASS" else "over the share of"
        lines.append(f"{verdict} ir/{level}: {figure:.2f}% of the supply, {relation} {shares[level]:.1f}%")

    if len(figures) == 2:
        total = sum(figures.values())
        verdict = "PASS" if total <= total_limit else "FAIL"
        lines.append(f"{verdict} ir/sum: {total:.2f}% port and top together, limit {total_limit:.1f}%")
    else:
        lines.append("FAIL ir/sum: needs the figures of both levels")
    part.write_text("\n".join(lines + [f"END {part.stem}"]) + "\n")


main()
