#!/usr/bin/env python3
import re
import sys
from pathlib import Path

FIGURES = re.compile(r"^INFO figures (\S+) (\S+) (\S+) setup_wns_ps (\S+) setup_tns_ps (\S+) hold_wns_ps (\S+) hold_tns_ps (\S+)$")
VIEWS = ("flat", "fcle_port", "zinnia_fcle")


def main():
    parts, out, modes, corners = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3].split(), sys.argv[4].split()
    found = {}
    for view in VIEWS:
        for mode in modes:
            for corner in corners:
                part = parts / f"timing_{view}_{mode}_{corner}.part"
                if not part.is_file():
                    continue
                for line in part.read_text().splitlines():
                    match = FIGURES.match(line)
                    if match:
                        found[match.group(1), mode, corner] = [float(value) for value in match.groups()[3:]]
    lines = ["INFO compare: mode/corner check  flat  fcle_port alone  zinnia_fcle alone (WNS, ps)"]
    for mode in modes:
        for corner in corners:
            missing = [view for view in VIEWS if (view, mode, corner) not in found]
            if missing:
                lines.append(f"FAIL compare/{mode}/{corner}: no figures of {', '.join(missing)}")
                continue
            for index, check in ((0, "setup"), (2, "hold")):
                row = "  ".join(f"{found[view, mode, corner][index]:9.1f}" for view in VIEWS)
                lines.append(f"INFO compare: {mode}/{corner} {check:5} {row}")
    out.write_text("\n".join(lines + [f"END {out.stem}"]) + "\n")


main()
