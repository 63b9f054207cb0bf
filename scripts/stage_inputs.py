#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

ENV_NAME = re.compile(r"env\(([A-Z0-9_]+)\)")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def is_project_path(token):
    # Relative paths are the project's sources or its build; installed kit and
    # tool files are named by their absolute paths and recorded by name alone.
    return not os.path.isabs(token) and os.path.isfile(token)


def describe_value(name, value):
    # The checkout's own path is left out, so a checkout elsewhere keeps its record.
    value = value.replace(os.getcwd() + "/", "")
    lines = [f"setting {name} = {value}"]
    for token in value.split():
        if is_project_path(token):
            lines.append(f"file {token} {file_digest(token)} (in {name})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("--scripts", nargs="*", default=[],
                        help="scripts whose content counts, with the settings that they read")
    parser.add_argument("--files", nargs="*", default=[], help="other files whose content counts")
    parser.add_argument("--values", nargs="*", default=[], help="NAME=VALUE settings that count")
    parser.add_argument("--optional-scripts", nargs="*", default=[],
                        help="hook scripts that count where they exist")
    args = parser.parse_args()

    lines = []
    names = set()
    for script in args.scripts + [path for path in args.optional_scripts if os.path.isfile(path)]:
        if not os.path.isfile(script):
            print(f"stage_inputs: script {script} is missing", file=sys.stderr)
            return 1
        lines.append(f"script {script} {file_digest(script)}")
        with open(script, encoding="utf-8") as stream:
            names.update(ENV_NAME.findall(stream.read()))
    for path in args.optional_scripts:
        if not os.path.isfile(path):
            lines.append(f"script {path} absent")

    for path in args.files:
        if not os.path.isfile(path):
            print(f"stage_inputs: input {path} is missing", file=sys.stderr)
            return 1
        lines.append(f"file {path} {file_digest(path)}")

    for name in sorted(names):
        value = os.environ.get(name)
        if value is None:
            lines.append(f"setting {name} unset")
        else:
            lines.extend(describe_value(name, " ".join(value.split())))

    for pair in args.values:
        name, _, value = pair.partition("=")
        lines.extend(describe_value(name, " ".join(value.split())))

    text = "\n".join(lines) + "\n"
    old = None
    if os.path.isfile(args.record):
        with open(args.record, encoding="utf-8") as stream:
            old = stream.read()
    if text == old:
        return 0

    stage = os.path.basename(args.record)
    if old is None:
        print(f"inputs: {stage} recorded first")
    else:
        before = set(old.splitlines())
        changed = [line for line in lines if line not in before]
        removed = [line for line in old.splitlines() if line not in set(lines)]
        for line in changed[:6]:
            print(f"inputs: {stage} changed: {line[:160]}")
        for line in removed[:6]:
            if not any(line.split(" ")[:2] == new.split(" ")[:2] for new in changed):
                print(f"inputs: {stage} dropped: {line[:160]}")
    os.makedirs(os.path.dirname(args.record) or ".", exist_ok=True)
    temporary = args.record + ".new"
    with open(temporary, "w", encoding="utf-8") as stream:
        stream.write(text)
    os.replace(temporary, args.record)
    return 0


if __name__ == "__main__":
    sys.exit(main())
