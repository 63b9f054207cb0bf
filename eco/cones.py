#!/usr/bin/env python3
"""Compare a level's new netlist with its frozen one, register by register,
and write the fan-in cones of the changed registers as an ECO patch."""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# LIBRARY
def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path, encoding="utf-8", errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def read_liberty_functions(paths):
    """Output functions of every combinational cell."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8", errors="replace") as stream:
            text = stream.read()
        for cell, body in groups(text, "cell"):
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*\(", body):
                continue
            outputs = {}
            for pin, block in groups(body, "pin"):
                top = re.sub(r"\{[^{}]*\}", "", block)
                while re.search(r"\{[^{}]*\}", top):
                    top = re.sub(r"\{[^{}]*\}", "", top)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", top)
                if function and re.search(r"\bdirection\s*:\s*output", top):
                    outputs[pin] = function.group(1)
            if outputs:
                functions[cell] = outputs
    return functions


def groups(text, kind):
    """(name, body) of each group of a kind at any depth, by brace matching."""
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def python_expression(function):
    text = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    return text


# NETLIST
class Netlist:
    def __init__(self, path, lef_pins):
        self.path = path
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}           # name: (master, {pin: net})
        self.driver = {}              # net: (instance or None, pin or port)
        self.read(path, lef_pins)

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if expression.startswith("\\"):
            return [expression.split()[0]]
        select = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)\]", expression)
        if select:
            return [f"{select.group(1)}[{select.group(2)}]"]
        if expression in self.widths:
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]

    def read(self, path, lef_pins):
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = split_statements(text)
        for statement in statements:
            statement = statement.strip()
            words = statement.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "wire", "inout"):
                body = statement[len(keyword):].strip()
                width = None
                range_match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body, re.S)
                if range_match:
                    width = (int(range_match.group(1)), int(range_match.group(2)))
                    body = range_match.group(3)
                for name in [part.strip() for part in body.split(",") if part.strip()]:
                    name = name.split()[0]
                    if width:
                        self.widths[name] = width
                    if keyword == "input":
                        self.inputs.append(name)
                    elif keyword == "output":
                        self.outputs.append(name)
                continue
            if keyword == "assign":
                raise SystemExit(f"cones: {path} holds an assign, which this script does not read: {statement[:80]}")
            self.read_instance(statement, lef_pins)

        for name in self.inputs:
            for bit in self.bits(name):
                self.driver[bit] = (None, bit)

    def read_instance(self, statement, lef_pins):
        match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"cones: unread statement in {self.path}: {statement[:80]}")
        master, name, body = match.group(1), match.group(2), match.group(3)
        name = name.lstrip("\\")
        if master not in lef_pins:
            raise SystemExit(f"cones: no LEF for {master} of {name}")
        directions = lef_pins[master]
        buses = defaultdict(list)
        for pin in directions:
            bus = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if bus:
                buses[bus.group(1)].append(int(bus.group(2)))
        pins = {}
        for connection in split_top(body):
            pin_match = re.fullmatch(r"\.\s*([A-Za-z0-9_]+)\s*\((.*)\)", connection.strip(), re.S)
            if not pin_match:
                raise SystemExit(f"cones: unread connection of {name}: {connection[:60]}")
            pin, expression = pin_match.group(1), pin_match.group(2).strip()
            if not expression:
                continue
            bits = self.bits(expression)
            if pin in buses:
                indices = sorted(buses[pin], reverse=True)
                if len(indices) != len(bits):
                    raise SystemExit(f"cones: {name}.{pin} has {len(bits)} bits, its LEF {len(indices)}")
                for index, bit in zip(indices, bits):
                    pins[f"{pin}[{index}]"] = bit
            else:
                if len(bits) != 1:
                    raise SystemExit(f"cones: {name}.{pin} is one bit, connected to {len(bits)}")
                pins[pin] = bits[0]
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                if net in self.driver:
                    raise SystemExit(f"cones: net {net} has two drivers")
                self.driver[net] = (name, pin)
        self.instances[name] = (master, pins)


def split_statements(text):
    statements = []
    current = []
    depth = 0
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        if character == ";" and depth == 0:
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    return statements


def split_top(text):
    parts = []
    current = []
    depth = 0
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def base_name(name):
    return name.split("$")[0]


def is_boundary(master):
    return SEQUENTIAL.match(master) or not KIT_CELL.search(master)


# SIMULATION
# Register outputs, macro outputs and input ports take the same random
# words in both netlists; every register input, macro input and output port
# is then compared.
class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.compiled = {}

    def source_key(self, net):
        instance, pin = self.netlist.driver[net]
        if instance is None:
            return ("port", pin)
        return ("output", base_name(instance), pin)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                raise SystemExit(f"cones: net {current} of {self.netlist.path} has no driver")
            instance, pin = self.netlist.driver[current]
            if instance is None or is_boundary(self.netlist.instances[instance][0]):
                self.values[current] = boundary_word(self.source_key(current))
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            inputs = {name: net for name, net in pins.items() if name not in self.functions[master]}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.compiled.get((master, pin))
            if function is None:
                expression = python_expression(self.functions[master][pin])
                names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"MASK"})
                function = (names, eval(f"lambda {', '.join(names + ['MASK'])}: ({expression}) & MASK"))
                self.compiled[(master, pin)] = function
            names, evaluate = function
            arguments = [self.values[inputs[name]] for name in names]
            self.values[current] = evaluate(*arguments, MASK)
            stack.pop()
        return self.values[net]


def boundary_word(key):
    generator = random.Random(repr(key))
    return generator.getrandbits(WIDTH)


def endpoints(netlist, lef_pins):
    """Register and macro inputs, and output ports, by a name common to both netlists."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if not is_boundary(master):
            continue
        for pin, net in pins.items():
            if lef_pins[master].get(pin) == "input":
                found[("input", base_name(name), pin)] = (name, pin, net)
    for port in netlist.outputs:
        for bit in netlist.bits(port):
            found[("port", bit)] = (None, bit, bit)
    return found


# CONE
def cone(netlist, nets):
    """Combinational instances behind the nets, up to registers, macros and ports."""
    instances = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        instance, _ = netlist.driver[net]
        if instance is None or instance in seen:
            continue
        master, pins = netlist.instances[instance]
        if is_boundary(master):
            continue
        seen.add(instance)
        instances.append(instance)
        for pin, input_net in pins.items():
            if netlist.driver.get(input_net, (None, None))[0] != instance:
                stack.append(input_net)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="the frozen level's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--patch", required=True, help="the patch for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    frozen = Netlist(args.frozen, lef_pins)
    new = Netlist(args.new, lef_pins)
    for netlist in (frozen, new):
        for master, _ in netlist.instances.values():
            if not is_boundary(master) and master not in functions:
                raise SystemExit(f"cones: no function for {master}")

    # Registers are paired by their RTL names; synthesis adds the kind of
    # register after the '$', which a changed enable or reset may change.
    frozen_registers = {base_name(name): name for name, (master, _) in frozen.instances.items() if is_boundary(master)}
    new_registers = {base_name(name): name for name, (master, _) in new.instances.items() if is_boundary(master)}
    only_frozen = sorted(set(frozen_registers) - set(new_registers))
    only_new = sorted(set(new_registers) - set(frozen_registers))
    if only_new:
        raise SystemExit(f"cones: registers only in the new netlist: {only_new[:10]}")

    frozen_ends = endpoints(frozen, lef_pins)
    new_ends = endpoints(new, lef_pins)
    missing = sorted(set(new_ends) - set(frozen_ends))
    if missing:
        raise SystemExit(f"cones: inputs only in the new netlist: {missing[:10]}")
    frozen_simulator = Simulator(frozen, functions)
    new_simulator = Simulator(new, functions)
    changed = []
    for key in sorted(new_ends, key=repr):
        _, _, new_net = new_ends[key]
        _, _, frozen_net = frozen_ends[key]
        if new_simulator.value(new_net) != frozen_simulator.value(frozen_net):
            changed.append(key)

    # PATCH
    # New cells take the new netlist's masters. A net inside the cone is new;
    # a net at its edge is a register's or macro's output or an input port,
    # which the layout script finds by name.
    changed_nets = [new_ends[key][2] for key in changed]
    instances = cone(new, changed_nets)
    instances.sort()
    cell_names = {instance: f"{args.prefix}_cell_{index}" for index, instance in enumerate(instances)}
    net_names = {}

    def net_reference(net):
        instance, pin = new.driver[net]
        if instance is None:
            return f"port {pin}"
        if instance in cell_names:
            if net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
            return f"new {net_names[net]}"
        base = base_name(instance)
        if base not in frozen_registers and is_boundary(new.instances[instance][0]) and KIT_CELL.search(new.instances[instance][0]):
            raise SystemExit(f"cones: register {instance} has no frozen twin")
        target = frozen_registers.get(base, instance)
        return f"output {target} {pin}"

    lines = [f"# Generated by eco/cones.py from {args.frozen} and {args.new}; do not edit."]
    for instance in instances:
        master, _ = new.instances[instance]
        lines.append(f"cell {cell_names[instance]} {master}")
    for instance in instances:
        master, pins = new.instances[instance]
        for pin, net in sorted(pins.items()):
            lines.append(f"pin {cell_names[instance]} {pin} {net_reference(net)}")
    for key in changed:
        name, pin, net = new_ends[key]
        if name is None:
            raise SystemExit(f"cones: output port {pin} changed, which this patch format does not carry")
        target = frozen_registers[base_name(name)]
        lines.append(f"endpoint {target} {pin} {net_reference(net)}")
    with open(args.patch, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for instance in instances:
        masters[new.instances[instance][0]] += 1
    report = [
        f"frozen netlist {args.frozen}: {len(frozen.instances)} instances, {len(frozen_registers)} registers and macros",
        f"new netlist {args.new}: {len(new.instances)} instances, {len(new_registers)} registers and macros",
        f"registers only in the frozen netlist: {len(only_frozen)}",
    ]
    report += [f"  {name}" for name in only_frozen]
    report.append(f"compared inputs of registers, macros and output ports: {len(new_ends)}, on {WIDTH} random states")
    report.append(f"changed inputs: {len(changed)}")
    for key in changed:
        name, pin, _ = new_ends[key]
        report.append(f"  {frozen_registers.get(base_name(name), name)}/{pin}")
    report.append(f"cone cells to add: {len(instances)}")
    for master in sorted(masters):
        report.append(f"  {master} {masters[master]}")
    with open(args.report, "w", encoding="utf-8") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report[:3] + [line for line in report if line.startswith(("changed", "cone"))]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
