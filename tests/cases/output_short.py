#!/usr/bin/env python3
import argparse
import re
import sys

# A tie-high cell is added on the output's net. Wherever the real driver
# drives 0 the two fight, so the output reads unknown in four states.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    if not re.search(r"^\s*output\s+" + re.escape(arguments.output) + r"\s*;", text, re.M):
        sys.exit(f"output_short: {arguments.netlist} has no scalar output {arguments.output}")
    end = text.rfind("endmodule")
    if end < 0 or text.count("endmodule") != 1:
        sys.exit(f"output_short: {arguments.netlist} must hold exactly one module")
    short = f" TIEHIx1_ASAP7_75t_R short_{arguments.output} (.H({arguments.output}));\n"

    with open(arguments.copy, "w") as copy:
        copy.write(text[:end] + short + text[end:])
    print(f"output_short: {arguments.output} tied high beside its driver in {arguments.copy}")


if __name__ == "__main__":
    main()
