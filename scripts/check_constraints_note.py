#!/usr/bin/env python3
import argparse
import difflib
import glob
import os
import re
import sys

EXCEPTIONS = {
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
    "unset_case_analysis", "set_clock_groups", "set_disable_timing", "set_clock_sense", "set_sense",
    "set_data_check", "set_logic_zero", "set_logic_one", "set_logic_dc", "reset_path",
}
EXCEPTION_WORD = re.compile(r"\b(" + "|".join(sorted(EXCEPTIONS)) + r")\b")
SIBLING_SOURCE = re.compile(r"^source\s+\[file\s+join\s+\[file\s+dirname\s+\[info\s+script\]\]\s+(\S+?)\]$")
PLAIN_SOURCE = re.compile(r"^source\s+([^\s\[\]{}$]+)$")


def stop(message):
    print(f"check_constraints_note: {message}", file=sys.stderr)
    sys.exit(2)


def squeeze(text):
    return " ".join(text.split())


# Tcl commands at the outer level of a file, each with its first line. Brackets,
# braces and quotes may span lines; a backslash at the end of a line joins it
# to the next.
def commands(path):
    text = open(path).read().replace("\\\n", " \n")
    found = []
    start = None
    depth = 0
    quoted = False
    line = 1
    index = 0
    while index < len(text):
        char = text[index]
        if start is None:
            if char in " \t;":
                index += 1
                continue
            if char == "\n":
                line += 1
                index += 1
                continue
            if char == "#":
                end = text.find("\n", index)
                index = len(text) if end < 0 else end
                continue
            start = index
            first_line = line
        if char == "\\":
            index += 2
            continue
        if char == "\n":
            line += 1
        if char == '"' and depth == 0:
            quoted = not quoted
        elif not quoted and char in "[{":
            depth += 1
        elif not quoted and char in "]}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"{path}:{line}: unbalanced '{char}'")
        elif depth == 0 and not quoted and char in "\n;":
            found.append((first_line, squeeze(text[start:index])))
            start = None
        index += 1
    if depth or quoted:
        raise ValueError(f"{path}: unbalanced brackets, braces or quotes at the end")
    if start is not None:
        found.append((first_line, squeeze(text[start:])))
    return found


def sourced_path(path, command):
    match = SIBLING_SOURCE.match(command)
    if match:
        return os.path.join(os.path.dirname(path), match.group(1))
    match = PLAIN_SOURCE.match(command)
    if match:
        return match.group(1)
    raise ValueError(f"{path}: can't follow '{command}'")


# The exception commands of one file in order, and the files it sources.
def exceptions(path):
    listed = []
    sources = []
    for line, command in commands(path):
        word = command.split()[0]
        if word == "source":
            sources.append(sourced_path(path, command))
        elif word in EXCEPTIONS:
            listed.append((line, command))
        elif EXCEPTION_WORD.search(command):
            raise ValueError(f"{path}:{line}: an exception inside '{word}' can't be matched line for line")
    return listed, sources


# Rows of every list-table whose title names an SDC: the command of the first
# column, and whether the reason and proof columns are filled in.
def note_tables(path):
    tables = {}
    current = None
    row = None
    for number, raw in enumerate(open(path), 1):
        text = raw.rstrip("\n")
        title = re.match(r"^\.\. list-table::\s+(\S+\.sdc)\s*$", text)
        if title:
            if title.group(1) in tables:
                raise ValueError(f"{path}:{number}: a second table for {title.group(1)}")
            current = tables[title.group(1)] = []
            header_rows = 0
            row = None
            continue
        if current is None:
            continue
        if text and not text.startswith(" "):
            current = None
            continue
        option = re.match(r"^\s+:header-rows:\s+(\d+)\s*$", text)
        first_cell = re.match(r"^( +)\* - (.*)$", text)
        other_cell = re.match(r"^( +)- (.*)$", text)
        if other_cell and (row is None or len(other_cell.group(1)) != row["indent"] + 2):
            other_cell = None
        if option:
            header_rows = int(option.group(1))
        elif first_cell and header_rows:
            header_rows -= 1
            row = None
        elif first_cell:
            literal = re.fullmatch(r"``(.+)``", first_cell.group(2).strip())
            row = {"line": number, "command": squeeze(literal.group(1)) if literal else None, "cells": 1,
                   "empty": False, "indent": len(first_cell.group(1))}
            current.append(row)
        elif other_cell and row is not None:
            row["cells"] += 1
            row["empty"] = row["empty"] or not other_cell.group(2).strip()
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--note", default="doc/constraints.rst")
    parser.add_argument("--sdc", default="constraints/*.sdc")
    parser.add_argument("--replace", action="append", default=[], metavar="NAME=PATH",
                        help="check PATH against the note's table of the SDC named NAME")
    arguments = parser.parse_args()

    files = {os.path.basename(path): path for path in sorted(glob.glob(arguments.sdc))}
    if not files:
        stop(f"no SDC matches {arguments.sdc}")
    for replacement in arguments.replace:
        name, _, path = replacement.partition("=")
        if name not in files or not path:
            stop(f"--replace {replacement} names no checked SDC")
        files[name] = path
    try:
        tables = note_tables(arguments.note)
    except (OSError, ValueError) as error:
        stop(f"can't read the note: {error}")

    faults = []
    checked = dict(files)
    pending = list(files.items())
    counts = {}
    while pending:
        name, path = pending.pop(0)
        try:
            listed, sources = exceptions(path)
        except (OSError, ValueError) as error:
            faults.append(f"FAIL {name}: {error}")
            continue
        counts[name] = len(listed)

        # A sourced file that is not checked under its own name is checked here.
        for source in sources:
            if not os.path.isfile(source):
                faults.append(f"FAIL {name}: sources {source}, which is missing")
                continue
            if os.path.basename(source) in checked:
                continue
            checked[os.path.basename(source)] = source
            pending.append((os.path.basename(source), source))

        rows = tables.get(name, [])
        for row in rows:
            if row["command"] is None:
                faults.append(f"FAIL {name}: note line {row['line']} has no command as a literal")
            elif row["cells"] != 3 or row["empty"]:
                faults.append(f"FAIL {name}: note line {row['line']} needs a command, a reason and a proof or check")
        in_note = [row["command"] for row in rows]
        in_sdc = [command for _, command in listed]
        if sorted(in_note, key=str) == sorted(in_sdc) and in_note != in_sdc:
            faults.append(f"FAIL {name}: the note lists the exceptions in another order than the SDC")
            continue
        matcher = difflib.SequenceMatcher(a=in_sdc, b=in_note, autojunk=False)
        for kind, sdc_start, sdc_end, note_start, note_end in matcher.get_opcodes():
            if kind == "equal":
                continue
            for line, command in listed[sdc_start:sdc_end]:
                faults.append(f"FAIL {name}: line {line} is not in the note: {command}")
            for row in rows[note_start:note_end]:
                if row["command"] is not None:
                    faults.append(f"FAIL {name}: note line {row['line']} is not in the SDC: {row['command']}")

    for name in sorted(set(tables) - set(checked)):
        faults.append(f"FAIL {name}: the note has a table for an SDC that is not checked")

    for name in sorted(counts):
        print(f"{name}: {counts[name]} exceptions, {len(tables.get(name, []))} in the note")
    for fault in faults:
        print(fault)
    if faults:
        print(f"constraints note: {len(faults)} mismatches")
        sys.exit(1)
    print(f"constraints note: {sum(counts.values())} exceptions in {len(counts)} files match")


if __name__ == "__main__":
    main()
