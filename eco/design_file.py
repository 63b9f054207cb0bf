#!/usr/bin/env python3
"""Write a level's design file for the patched sources of a functional ECO."""

import argparse
import json
import tomllib


def moved(value, source):
    if isinstance(value, str) and value.startswith(("rtl/", "tb/")):
        return f"{source}/{value}"
    if isinstance(value, list):
        return [moved(item, source) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, source) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the level's own sign-off configuration")
    parser.add_argument("--source", required=True, help="the folder that holds the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as stream:
        design_path = tomllib.load(stream).get("design")
    if not design_path:
        raise SystemExit(f"design_file: {args.config} names no design file")
    with open(design_path, encoding="utf-8") as stream:
        design = json.load(stream)

    with open(args.out, "w", encoding="utf-8") as stream:
        json.dump(moved(design, args.source.rstrip("/")), stream, indent=2)
        stream.write("\n")
    print(f"design_file: {args.out} from {design_path}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
