#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
from scan_chains import Parser, TraceError, Tracer  # noqa: E402

# The flop in the middle of the chain is broken, so that flops stand on both
# sides of the fault. tied_si cuts the chain there. tied_se keeps the chain
# whole but lets that flop take its functional input, which holds its unknown
# start value, while the others shift. stuck_data also ties that input high,
# so the flop shifts out known wrong bits.
TIES = {
    "tied_si": {"SI": "1'b0"},
    "tied_se": {"SE": "1'b0"},
    "stuck_data": {"SE": "1'b0", "D": "1'b1"},
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(TIES), required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    try:
        modules = Parser(text, arguments.netlist).modules()
        if len(modules) != 1:
            raise TraceError(f"{arguments.netlist} holds {len(modules)} modules, not one level")
        top = next(iter(modules))
        members = Tracer(modules).chain(top, arguments.chain)["members"]
    except TraceError as error:
        sys.exit(f"scan_chain_fault: {error}")

    victim = members[len(members) // 2]
    name = re.escape("\\" + victim + " ") if re.search(r"[^\w]", victim) else re.escape(victim) + r"\s"
    header = re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, re.M)
    if header is None:
        sys.exit(f"scan_chain_fault: instance {victim} not found in the text")
    end = text.index(";", header.end())
    body = text[header.end():end]
    for pin, value in TIES[arguments.fault].items():
        body, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({value})", body)
        if count != 1:
            sys.exit(f"scan_chain_fault: {victim} has {count} {pin} pins")

    with open(arguments.copy, "w") as copy:
        copy.write(text[:header.end()] + body + text[end:])
    ties = ", ".join(f"{pin} to {value}" for pin, value in TIES[arguments.fault].items())
    print(f"scan_chain_fault: {victim}, flop {len(members) // 2 + 1} of {len(members)} on chain "
          f"{arguments.chain}, {ties} in {arguments.copy}")


if __name__ == "__main__":
    main()
