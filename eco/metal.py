#!/usr/bin/env python3

import argparse
import itertools
import math
import random
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402

MASK = cones.MASK
# A changed register's new D and old D depend on at most this many register
# outputs and input ports, over every value of which the delta is compared.
EXHAUSTIVE_VARIABLES = 22
SPARE = re.compile(r"^spare_(\d+)_([a-z]+[0-9]*)_(\d+)$")

# Gate kinds of the spare groups, with their function over input words.
KINDS = {
    "inv": (("A",), lambda a: ~a),
    "buf": (("A",), lambda a: a),
    "nand2": (("A", "B"), lambda a, b: ~(a & b)),
    "nor2": (("A", "B"), lambda a, b: ~(a | b)),
    "xor2": (("A", "B"), lambda a, b: a ^ b),
    "aoi22": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: ~((a1 & a2) | (b1 & b2))),
    "oai22": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: ~((a1 | a2) & (b1 | b2))),
}
SMALL_KINDS = ("inv", "buf", "nand2", "nor2", "xor2")
WIDE_KINDS = ("aoi22", "oai22")
MAX_GATES = 6


def fail(message):
    raise SystemExit(f"metal: {message}")


def fail_all(messages):
    raise SystemExit("\n".join(f"metal: {message}" for message in messages))


# LAYOUT
def layer_order(tech_lef):
    layers = []
    current = None
    with open(tech_lef, encoding="utf-8", errors="replace") as stream:
        for line in stream:
            start = re.match(r"^LAYER (\S+)\s*$", line)
            words = line.split()
            if start:
                current = start.group(1)
            elif current and len(words) >= 2 and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
                layers.append(current)
            elif current and words[:2] == ["END", current]:
                current = None
    return layers


def lef_vias(paths, layers):
    vias = {}
    for path in paths:
        name = None
        with open(path, encoding="utf-8", errors="replace") as stream:
            for line in stream:
                start = re.match(r"^VIA (\S+)", line)
                words = line.split()
                if start:
                    name = start.group(1)
                    vias[name] = set()
                elif name and len(words) >= 2 and words[0] == "LAYER" and words[1] in layers:
                    vias[name].add(words[1])
                elif name and words[:2] == ["END", name]:
                    name = None
    return vias


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path, encoding="utf-8", errors="replace") as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_section(text, name):
    start = re.search(r"^" + name + r" \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.index("\nEND " + name, start.end())
    return text[start.end():end]


def entries(section):
    for chunk in re.split(r"\n\s*- ", "\n" + section):
        chunk = chunk.strip()
        if chunk:
            yield chunk


class Layout:
    def __init__(self, def_file, tech_lef, lefs):
        with open(def_file, encoding="utf-8") as stream:
            text = stream.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.layers = layer_order(tech_lef)
        self.vias = lef_vias([tech_lef], set(self.layers))
        for chunk in entries(def_section(text, "VIAS")):
            words = chunk.replace(";", " ").split()
            self.vias[words[0]] = {word for word in words if word in self.layers}
        sizes = lef_sizes(lefs)
        self.places = {}
        for chunk in entries(def_section(text, "COMPONENTS")):
            match = re.match(r"(\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", chunk, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.places[cones_name(name)] = (int(x) / self.units + width / 2, int(y) / self.units + height / 2)
        self.net_layers = {}
        for chunk in entries(def_section(text, "NETS")):
            name = cones_name(chunk.split()[0])
            found = set()
            for word in re.split(r"[\s()]+", chunk):
                if word in self.layers:
                    found.add(word)
                elif word in self.vias:
                    found |= self.vias[word]
            self.net_layers[name] = found

    def location(self, instance):
        if instance not in self.places:
            fail(f"{instance} is not placed in the start DEF")
        return self.places[instance]


def cones_name(name):
    return name.replace("\\", "")


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


# FUNCTIONS
# Every function of up to three inputs that a few spare gates make, as a
# truth table over the minterms of the inputs, with the cheapest tree of
# gates for it. Ties give the constants; wide gates take leaves only.
def truth_word(variables, index):
    return sum(1 << minterm for minterm in range(1 << variables) if minterm >> index & 1)


def gate_trees(variables):
    full = (1 << (1 << variables)) - 1
    best = {}
    leaves = [(truth_word(variables, index), ("input", index)) for index in range(variables)]
    leaves += [(0, ("tie", 0)), (full, ("tie", 1))]
    for table, tree in leaves:
        best.setdefault(table, (0, tree))
    leaf_items = list(best.items())
    for size in range(1, MAX_GATES + 1):
        found = {}
        items = list(best.items())
        for kind in SMALL_KINDS:
            pins, function = KINDS[kind]
            for children in itertools.product(items, repeat=len(pins)):
                cost = 1 + sum(child[1][0] for child in children)
                if cost != size:
                    continue
                table = function(*[child[0] for child in children]) & full
                if table not in best and (table not in found or found[table][0] > cost):
                    found[table] = (cost, (kind,) + tuple(child[1][1] for child in children))
        if size == 1:
            for kind in WIDE_KINDS:
                pins, function = KINDS[kind]
                for children in itertools.product(leaf_items, repeat=4):
                    table = function(*[child[0] for child in children]) & full
                    if table not in best and table not in found:
                        found[table] = (1, (kind,) + tuple(child[1][1] for child in children))
        best.update(found)
    return best


def tree_kinds(tree, counts=None):
    counts = defaultdict(int) if counts is None else counts
    if tree[0] in KINDS:
        counts[tree[0]] += 1
        for child in tree[1:]:
            tree_kinds(child, counts)
    return counts


def care_table(words, target):
    """The target's truth table over the words, with the minterms that no state reaches free; None if it is no function of them."""
    ones = 0
    free = 0
    for minterm in range(1 << len(words)):
        mask = MASK
        for index, word in enumerate(words):
            mask &= word if minterm >> index & 1 else ~word & MASK
        if mask == 0:
            free |= 1 << minterm
        elif target & mask == mask:
            ones |= 1 << minterm
        elif target & mask:
            return None
    return ones, free


def cheapest(trees, ones, free):
    best = None
    positions = [bit for bit in range(16) if free >> bit & 1]
    for choice in range(1 << len(positions)):
        table = ones
        for index, bit in enumerate(positions):
            if choice >> index & 1:
                table |= 1 << bit
        if table in trees and (best is None or trees[table][0] < best[0]):
            best = trees[table]
    return best


# SPARE CELLS
class Spares:
    def __init__(self, netlist, layout, lef_pins):
        self.free = defaultdict(list)       # kind: [(group, name)]
        self.groups = {}
        for name, (master, pins) in netlist.instances.items():
            match = SPARE.match(name)
            if not match or match.group(2) not in KINDS:
                continue
            group, kind = int(match.group(1)), match.group(2)
            low = f"spare_{group}_low"
            inputs = [pin for pin, direction in lef_pins[master].items() if direction == "input"]
            outputs = [pin for pin, direction in lef_pins[master].items() if direction == "output"]
            if all(pins.get(pin) == low for pin in inputs) and not any(pins.get(pin) for pin in outputs):
                self.free[kind].append((group, name))
                self.groups.setdefault(group, layout.location(name))
        self.layout = layout
        self.masters = {name: master for name, (master, _) in netlist.instances.items() if SPARE.match(name)}
        self.total = {kind: len(names) for kind, names in self.free.items()}

    def take(self, kind, anchors, reach):
        """The free spare of a kind nearest to its farthest anchor, within reach."""
        best = None
        for group, name in self.free[kind]:
            place = self.layout.location(name)
            far = max(distance(place, anchor) for anchor in anchors)
            if far <= reach and (best is None or far < best[0]):
                best = (far, group, name)
        if best is None:
            return None
        self.free[kind].remove((best[1], best[2]))
        return best


# DELTA
def support(netlist, net, functions, memo, within=None):
    """The boundary keys that a net depends on, or None once one falls outside 'within'."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        instance, pin = netlist.driver[current]
        if instance is None or cones.is_boundary(netlist.instances[instance][0]):
            key = ("port", pin) if instance is None else ("output", cones.base_name(instance), pin)
            memo[current] = frozenset([key]) if within is None or key in within else None
            stack.pop()
            continue
        master, pins = netlist.instances[instance]
        inputs = [name for pin_name, name in pins.items() if pin_name not in functions[master]]
        missing = [name for name in inputs if name not in memo]
        if missing:
            stack.extend(missing)
            continue
        keys = set()
        for name in inputs:
            if memo[name] is None:
                keys = None
                break
            keys |= memo[name]
        memo[current] = None if keys is None else frozenset(keys)
        stack.pop()
    return memo[net]


def exhaustive_simulator(netlist, functions, variables, held_low):
    """A simulator whose words run through every value of the variables; other boundary nets get random words."""
    width = 1 << len(variables)
    position = {key: index for index, key in enumerate(variables)}
    simulator = cones.Simulator(netlist, functions)
    for net, (instance, pin) in netlist.driver.items():
        if instance is not None and not cones.is_boundary(netlist.instances[instance][0]):
            continue
        key = simulator.source_key(net)
        if key in position:
            period = 1 << position[key]
            word = ((1 << period) - 1) << period
            length = 2 * period
            while length < width:
                word |= word << length
                length *= 2
            simulator.values[net] = word & ((1 << width) - 1)
        elif key[0] == "port" and key[1] in held_low:
            simulator.values[net] = 0
        else:
            simulator.values[net] = random.Random(repr(key)).getrandbits(width)
    return simulator


def main():
    global MASK
    random_mask = MASK
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-synth", required=True, help="the start build's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--start-netlist", required=True, help="the start build's routed netlist")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold-low", nargs="*", default=[], help="input ports held at 0, such as the scan enable")
    parser.add_argument("--route-layers", nargs="+", required=True, help="layers that the new wires may use")
    parser.add_argument("--reach", type=float, required=True, help="farthest spare from a cell that it joins, in um")
    parser.add_argument("--prefix", default="metal")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_pins = cones.read_lef_pins(args.lef)
    functions = cones.read_liberty_functions(args.liberty)
    frozen = cones.Netlist(args.start_synth, lef_pins)
    new = cones.Netlist(args.new, lef_pins)
    start = cones.Netlist(args.start_netlist, lef_pins)
    for netlist in (frozen, new, start):
        for master, _ in netlist.instances.values():
            if not cones.is_boundary(master) and master not in functions:
                fail(f"no function for {master}")
    layout = Layout(args.start_def, args.tech_lef, args.lef)

    # CHANGED REGISTERS
    # The kit's comparison: the start synthesis against the new one, on the
    # same random words at the registers' outputs and the input ports.
    simulators = {}
    for label, netlist in (("frozen", frozen), ("new", new), ("start", start)):
        simulator = cones.Simulator(netlist, functions)
        for port in args.hold_low:
            if port in netlist.driver:
                simulator.values[port] = 0
        simulators[label] = simulator
    frozen_registers = {cones.base_name(name): name for name, (master, _) in frozen.instances.items() if cones.is_boundary(master)}
    new_registers = {cones.base_name(name): name for name, (master, _) in new.instances.items() if cones.is_boundary(master)}
    start_registers = {cones.base_name(name): name for name, (master, _) in start.instances.items()
                       if cones.is_boundary(master) and not SPARE.match(name)}
    only_new = sorted(set(new_registers) - set(frozen_registers))
    if only_new:
        fail(f"the patch adds registers ({', '.join(only_new[:5])}), which need spare flops; the metal-only step takes none")
    frozen_ends = cones.endpoints(frozen, lef_pins)
    new_ends = cones.endpoints(new, lef_pins)
    changed = []
    for key in sorted(new_ends, key=repr):
        if key not in frozen_ends:
            fail(f"input {key} is only in the new netlist")
        if simulators["new"].value(new_ends[key][2]) != simulators["frozen"].value(frozen_ends[key][2]):
            changed.append(key)
    if not changed:
        fail("the patch changes no register input")
    for key in changed:
        if key[0] != "input" or key[2] != "D":
            fail(f"{key} changed; the metal-only step rewires register D inputs alone")

    # START NETS
    # Nets of the routed netlist that the new wires may join: no spare or tie
    # net, no clock, and no wire on a held layer.
    allowed = set(args.route_layers)
    unknown = sorted(allowed - set(layout.layers))
    if unknown or not layout.vias:
        fail(f"the technology LEF gives no layer {', '.join(unknown)} or no via")
    held = set(layout.layers) - allowed

    def held_shapes(net):
        return sorted(layout.net_layers.get(net, set()) & held)

    def skip(net):
        instance, _ = start.driver[net]
        if instance is not None and (SPARE.match(instance) or instance.startswith("spare_")):
            return True
        return net.startswith("spare_") or net.startswith("clknet")

    trees = {variables: gate_trees(variables) for variables in (1, 2, 3)}
    spares = Spares(start, layout, lef_pins)

    def driver_place(net):
        instance, pin = start.driver[net]
        if instance is None:
            return None
        return layout.location(instance)

    # RECTIFICATION
    # Each changed register's new D as the cheapest function of its old D net
    # and at most two start nets that equal signals of its new cone (or their
    # complements), over every value of the cone's support. A register that
    # can't be changed is listed, and the others go on to the spares, so that
    # one run gives every reason.
    changes = []
    problems = []
    for key in changed:
        register = frozen_registers[key[1]]
        start_name = start_registers.get(key[1])
        if start_name is None:
            fail(f"register {register} is not in the routed netlist")
        old_net = start.instances[start_name][1].get("D")
        MASK = cones.MASK = random_mask
        frozen_d = simulators["frozen"].value(frozen_ends[key][2])
        old_word = simulators["start"].value(old_net)
        if old_word != frozen_d:
            fail(f"{start_name}/D of the routed netlist differs from the start synthesis")
        register_place = layout.location(start_name)
        if held_shapes(old_net):
            problems.append(f"the D net {old_net} of {start_name} has wires on {', '.join(held_shapes(old_net))}, "
                            f"which stay as they are")
            continue

        # Random states miss rare register values, so the words of this
        # register run through every value of the outputs and ports that its
        # new and old D depend on. Only start nets within that support can
        # then equal a cone signal, and the function found is exact.
        variables = set(support(new, new_ends[key][2], functions, {}))
        variables |= support(start, old_net, functions, {})
        variables = sorted(entry for entry in variables if not (entry[0] == "port" and entry[1] in args.hold_low))
        if len(variables) > EXHAUSTIVE_VARIABLES:
            problems.append(f"the new and old D of {start_name} depend on {len(variables)} register outputs and ports, "
                            f"more than the {EXHAUSTIVE_VARIABLES} whose every value the step compares")
            continue
        MASK = cones.MASK = (1 << (1 << len(variables))) - 1
        exhaustive_new = exhaustive_simulator(new, functions, variables, args.hold_low)
        exhaustive_start = exhaustive_simulator(start, functions, variables, args.hold_low)
        within = set(variables)
        memo = {}
        index = defaultdict(list)
        for net in start.driver:
            if not skip(net) and support(start, net, functions, memo, within) is not None:
                index[exhaustive_start.value(net)].append(net)
        old_word = exhaustive_start.value(old_net)
        target = exhaustive_new.value(new_ends[key][2])

        cone_nets = set()
        for instance in cones.cone(new, [new_ends[key][2]]):
            cone_nets.update(new.instances[instance][1].values())
        for net in list(cone_nets):
            if net not in new.driver:
                cone_nets.discard(net)
        candidates = {}
        rejected = set()
        for net in sorted(cone_nets):
            word = exhaustive_new.value(net)
            for value in (word, ~word & MASK):
                if value in (0, MASK) or value in candidates or value == old_word:
                    continue
                options = [name for name in index.get(value, []) if name != old_net]
                usable = [name for name in options if not held_shapes(name)]
                rejected.update(name for name in options if held_shapes(name))
                if not usable:
                    continue

                def nearness(name):
                    place = driver_place(name)
                    return distance(place, register_place) if place else 0.0
                candidates[value] = min(usable, key=nearness)

        best = None
        words = list(candidates)
        for count in (0, 1, 2):
            for chosen in itertools.combinations(words, count):
                table = care_table([old_word] + list(chosen), target)
                if table is None:
                    continue
                found = cheapest(trees[1 + count], *table)
                if found is None:
                    continue
                reach = sum(distance(driver_place(candidates[word]) or register_place, register_place) for word in chosen)
                cost = (found[0], count, reach)
                if best is None or cost < best[0]:
                    best = (cost, [old_net] + [candidates[word] for word in chosen], found[1])
            if best is not None and best[0][0] <= count + 1:
                break
        if best is None:
            problems.append(f"no function of {old_net} and up to two start nets of its new cone gives the new D of "
                            f"{start_name} ({len(candidates)} start nets equal cone signals, {len(rejected)} more have "
                            f"wires on held layers)")
            continue
        (cost, _, _), inputs, tree = best
        changes.append({"register": start_name, "old": old_net, "inputs": inputs, "tree": tree, "gates": cost,
                        "candidates": len(candidates), "rejected": len(rejected), "place": register_place})

    # SPARES BY DISTANCE
    # Each gate takes the nearest free spare of its kind to the cells that it
    # joins: the register for the gate on D, the drivers of the start nets
    # for gates that read them. A gate between gates joins the anchors of
    # the gates around it.
    plan = [f"# Generated by eco/metal.py from {args.start_netlist} and {args.new}; do not edit."]
    report = []
    net_count = 0
    used = []
    missing = defaultdict(int)
    for change in changes:
        inputs = change["inputs"]
        tree = change["tree"]
        start_name = change["register"]
        input_places = [driver_place(net) for net in inputs]

        def anchors(node, parent_anchor):
            result = [parent_anchor] if parent_anchor else []
            for child in node[1:]:
                if child[0] == "input" and input_places[child[1]]:
                    result.append(input_places[child[1]])
            return result

        lines = []

        def build(node, parent_anchor, output_net):
            nonlocal net_count
            if node[0] == "input":
                return ("start", inputs[node[1]])
            if node[0] == "tie":
                return ("tie", node[1])
            kind = node[0]
            points = anchors(node, parent_anchor) or [change["place"]]
            taken = spares.take(kind, points, args.reach)
            if taken is None:
                missing[kind] += 1
                for child in node[1:]:
                    build(child, points[0], None)
                return ("missing", kind)
            far, group, name = taken
            here = layout.location(name)
            if output_net is None:
                output_net = f"{args.prefix}_net_{net_count}"
                net_count += 1
                lines.append(f"net {output_net}")
            pins = KINDS[kind][0]
            connections = [build(child, here, None) for child in node[1:]]
            for pin, connection in zip(pins, connections):
                if connection[0] == "start":
                    lines.append(f"pin {name} {pin} {connection[1]}")
                elif connection[0] == "tie" and connection[1]:
                    lines.append(f"pin {name} {pin} spare_{group}_high")
                elif connection[0] == "new":
                    lines.append(f"pin {name} {pin} {connection[1]}")
            lines.append(f"output {name} Y {output_net}")
            used.append((name, kind, group, far, start_name))
            return ("new", output_net)

        if tree[0] == "input":
            source = inputs[tree[1]]
            lines.append(f"endpoint {start_name} D {source}")
        elif tree[0] == "tie":
            problems.append(f"the new D of {start_name} is a constant, which the metal-only step does not tie")
            continue
        else:
            root = f"{args.prefix}_net_{net_count}"
            net_count += 1
            lines.append(f"net {root}")
            build(tree, change["place"], root)
            lines.append(f"endpoint {start_name} D {root}")
        if not uses_input(tree, 0):
            lines.append(f"dead {change['old']}")
        plan += lines
        change["lines"] = lines

    # One line a kind that ran short, with what the whole port holds: a delta
    # that needs more than that fails wherever the groups stand.
    needed = count_by(used, 1)
    for kind, count in sorted(missing.items()):
        needed[kind] += count
        problems.append(f"capacity: {count} {kind} more needed than the spare groups within {args.reach:g} um of the "
                        f"changed registers and their source nets hold; the delta needs {needed[kind]} {kind}, and "
                        f"the port has {spares.total.get(kind, 0)} free in all")
    if problems:
        fail_all(problems)

    with open(args.plan, "w", encoding="utf-8") as stream:
        stream.write("\n".join(plan) + "\n")

    report.append(f"changed register inputs: {len(changed)}")
    for change in changes:
        report.append(f"  {change['register']}/D: old D net {change['old']}, new D = {describe(change['tree'], change['inputs'])}, "
                      f"{change['gates']} gates ({change['candidates']} start nets equal cone signals, "
                      f"{change['rejected']} more have wires on held layers)")
    report.append(f"spares used: {len(used)}")
    for name, kind, group, far, register in used:
        report.append(f"  {name} {spares.masters[name]} group {group}, {far:.1f} um from the farthest cell it joins, for {register}")
    report.append("spares used by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(count_by(used, 1).items())))
    report.append("spares used by group: " + ", ".join(f"{group} {count}" for group, count in sorted(count_by(used, 2).items())))
    report.append("spares left by kind: " + ", ".join(f"{kind} {len(names)}" for kind, names in sorted(spares.free.items())))
    left = defaultdict(int)
    for names in spares.free.values():
        for group, _ in names:
            left[group] += 1
    report.append("spare gates left by group: " + ", ".join(f"{group} {left[group]}" for group in sorted(spares.groups)))
    report.append(f"new nets: {net_count}")
    with open(args.report, "w", encoding="utf-8") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


def uses_input(tree, index):
    if tree[0] == "input":
        return tree[1] == index
    if tree[0] == "tie":
        return False
    return any(uses_input(child, index) for child in tree[1:])


def describe(tree, inputs):
    if tree[0] == "input":
        return inputs[tree[1]]
    if tree[0] == "tie":
        return str(tree[1])
    return f"{tree[0].upper()}({', '.join(describe(child, inputs) for child in tree[1:])})"


def count_by(used, field):
    counts = defaultdict(int)
    for entry in used:
        counts[entry[field]] += 1
    return counts


if __name__ == "__main__":
    sys.exit(main())
