#!/usr/bin/env python3
import sys
from pathlib import Path


def read_part(path):
    lines = []
    faults = []
    if not path.is_file():
        return lines, [f"FAIL part/{path.stem}: the session wrote no report"]
    text = path.read_text().splitlines()
    if not text or text[-1] != f"END {path.stem}":
        faults.append(f"FAIL part/{path.stem}: the report stops early, the session did not finish")
    for line in text:
        word = line.split(" ", 1)[0]
        if word == "END":
            continue
        if word not in ("PASS", "FAIL", "INFO"):
            faults.append(f"FAIL part/{path.stem}: unparsed line '{line}'")
            continue
        lines.append(line)
    return lines, faults


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: collect.py REPORT TITLE PART...")
    report = Path(sys.argv[1])
    title = sys.argv[2]
    body = []
    for name in sys.argv[3:]:
        lines, faults = read_part(Path(name))
        body += [line for line in lines if not (line.startswith("INFO ") and line in body)] + faults
    passed = sum(line.startswith("PASS ") for line in body)
    failed = sum(line.startswith("FAIL ") for line in body)
    if passed + failed == 0:
        body.append("FAIL report: no item was measured")
        failed = 1
    summary = f"{passed} passed, {failed} failed"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join([title, ""] + body + ["", summary]) + "\n")
    for line in body:
        if not line.startswith("INFO "):
            print(line)
    print(f"{report}: {summary}")
    sys.exit(1 if failed else 0)


main()
