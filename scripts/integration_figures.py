#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
PORTS = (0, 1, 2, 3)
LEVELS = ("fcle_port", "zinnia_fcle")
SUMMARY = re.compile(r"^\d+ passed, \d+ failed$")


class Missing(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Missing(f"{what} is not a number: {text!r}")


def ps(value):
    return f"{value:.1f} ps"


def per_corner(values, unit=" ps"):
    return ", ".join(f"{corner} {value}" for corner, value in values) + unit


# RUN FOLDER
class Run:
    def __init__(self, build, layouts, handoff):
        self.build = Path(build)
        self.root = self.build / layouts
        self.handoff = Path(handoff) if handoff else self.build / "handoff"
        self.cache = {}

    def once(self, key, make):
        if key not in self.cache:
            self.cache[key] = make()
        return self.cache[key]

    def need(self, path):
        if not path.is_file():
            raise Missing(f"no file {path}")
        return path

    # Sign-off reports
    def report_path(self, level):
        return self.root / "signoff" / level / "report.json"

    def report(self, level):
        def load():
            path = self.need(self.report_path(level))
            try:
                return json.loads(path.read_text())
            except json.JSONDecodeError as error:
                raise Missing(f"{path} is not JSON: {error}")
        return self.once(("report", level), load)

    def figure(self, level, key):
        figures = self.report(level).get("figures")
        if not isinstance(figures, dict):
            raise Missing(f"{self.report_path(level)} has no figures")
        if key not in figures:
            raise Missing(f"{self.report_path(level)} has no figure {key}")
        return number(figures[key], f"figure {key} of {self.report_path(level)}")

    def check(self, level, name):
        checks = self.report(level).get("checks", {})
        if name not in checks:
            raise Missing(f"{self.report_path(level)} has no check {name}")
        return checks[name]

    def item(self, level, check, name):
        for item in self.check(level, check).get("items", []):
            if item.get("name") == name:
                return item
        raise Missing(f"{self.report_path(level)} has no item {check}/{name}")

    # Measurement reports
    def measure_path(self, name):
        folder = "final" if name.startswith(("clocks_", "flat_timing", "vt_")) else ""
        return self.root / "measure" / folder / f"{name}.txt"

    def measure(self, name):
        def load():
            path = self.need(self.measure_path(name))
            lines = path.read_text().splitlines()
            if name != "power_share" and not (lines and SUMMARY.match(lines[-1])):
                raise Missing(f"{path} does not end on its count, the measurement did not finish")
            return lines
        return self.once(("measure", name), load)

    def line(self, name, pattern):
        expression = re.compile(pattern)
        for text in self.measure(name):
            found = expression.search(text)
            if found:
                return found
        raise Missing(f"no line /{pattern}/ in {self.measure_path(name)}")

    def lines(self, name, pattern):
        expression = re.compile(pattern)
        found = [match for match in map(expression.search, self.measure(name)) if match]
        if not found:
            raise Missing(f"no line /{pattern}/ in {self.measure_path(name)}")
        return found

    # Hand-off views
    def lef(self, level):
        return self.once(("lef", level), lambda: read_lef(self.need(self.handoff / "lef" / f"{level}.lef")))

    def sdc(self, name):
        return self.once(("sdc", name), lambda: self.need(self.handoff / "sdc" / f"{name}.sdc").read_text())

    # Sign-off's own copy of the layout that it judged
    def def_path(self, level):
        return self.root / "signoff" / level / "layout" / "final.def"

    def layout(self, level):
        return self.once(("def", level), lambda: read_def(self.need(self.def_path(level))))


# LEF
def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Missing(f"no SIZE in {path}")
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in found.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, *map(float, words[1:5])))
        use = re.search(r"USE\s+(\w+)", found.group(2))
        pins[found.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise Missing(f"no PIN in {path}")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                blocked.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return {"path": path, "width": float(size.group(1)), "height": float(size.group(2)), "pins": pins,
            "blocked": blocked}


def pin_place(lef, name):
    if name not in lef["pins"] or not lef["pins"][name]["shapes"]:
        raise Missing(f"no pin {name} in {lef['path']}")
    layer, x1, y1, x2, y2 = lef["pins"][name]["shapes"][0]
    width, height = lef["width"], lef["height"]
    if x1 <= 0.001:
        return "west", layer, (y1 + y2) / 2
    if x2 >= width - 0.001:
        return "east", layer, (y1 + y2) / 2
    if y1 <= 0.001:
        return "south", layer, (x1 + x2) / 2
    if y2 >= height - 0.001:
        return "north", layer, (x1 + x2) / 2
    raise Missing(f"pin {name} of {lef['path']} is on no edge")


def pin_group(lef, pattern):
    names = [name for name in lef["pins"] if re.fullmatch(pattern, name)]
    if not names:
        raise Missing(f"no pin matches {pattern} in {lef['path']}")
    places = [pin_place(lef, name) for name in names]
    edges = sorted({place[0] for place in places})
    layers = sorted({place[1] for place in places})
    positions = [place[2] for place in places]
    return len(names), "/".join(edges), "/".join(layers), positions


def metal_layers(names):
    numbers = sorted(int(name[1:]) for name in names if re.fullmatch(r"M\d+", name))
    if not numbers:
        return "none"
    if numbers == list(range(numbers[0], numbers[-1] + 1)):
        return f"M{numbers[0]} to M{numbers[-1]}"
    return ", ".join(f"M{value}" for value in numbers)


# DEF
# Only the outline, the components and the supply shapes are read, so the
# file is left at the NETS section.
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SHAPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                   r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    units = None
    section = None
    net = None
    components = {}
    shapes = defaultdict(list)
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "NETS":
                break
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                found = SHAPE.search(line)
                if found and net:
                    layer, width, kind, x1, y1, x2, y2 = found.groups()
                    if int(width) == 0 or kind not in ("STRIPE", "FOLLOWPIN"):
                        continue
                    vertical = x2 == "*" or x2 == x1
                    place = int(x1) if vertical else int(y1)
                    shapes[net, layer].append((kind, int(width), "vertical" if vertical else "horizontal", place))
    if units is None or not components:
        raise Missing(f"{path} has no units or no components")
    return {"path": path, "units": units, "components": components, "shapes": shapes}


def grid_of(layout, net):
    rails = set()
    straps = {}
    for (shape_net, layer), shapes in layout["shapes"].items():
        if shape_net != net:
            continue
        stripes = [shape for shape in shapes if shape[0] == "STRIPE"]
        if any(shape[0] == "FOLLOWPIN" for shape in shapes):
            rails.add(layer)
        if not stripes:
            continue
        direction = Counter(shape[2] for shape in stripes).most_common(1)[0][0]
        places = sorted({shape[3] for shape in stripes if shape[2] == direction})
        steps = Counter(after - before for before, after in zip(places, places[1:]))
        pitch = steps.most_common(1)[0][0] / layout["units"] if steps else None
        width = Counter(shape[1] for shape in stripes).most_common(1)[0][0] / layout["units"]
        straps[layer] = (direction, width, pitch)
    if not rails and not straps:
        raise Missing(f"no supply shapes of {net} in {layout['path']}")
    return rails, straps


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    drivers = {}
    ports = {}
    for master, name, body in INSTANCE.findall(path.read_text()):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        if master == "fcle_port":
            ports[name] = pins
        elif "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = (master, name, pins["A"])
    if not ports:
        raise Missing(f"no fcle_port instance in {path}")
    return drivers, ports


# OUTPUT
class Notes:
    def __init__(self, run):
        self.run = run
        self.count = 0
        self.failed = 0
        self.section = ""

    def heading(self, title):
        self.section = title
        print(f"\n{title}")

    def __call__(self, name, read):
        self.count += 1
        try:
            value, source = read()
        except Missing as error:
            self.failed += 1
            print(f"FAIL {self.section} / {name}: {error}")
            return
        except (KeyError, IndexError, ValueError, TypeError, ZeroDivisionError, OSError) as error:
            self.failed += 1
            print(f"FAIL {self.section} / {name}: unreadable, {type(error).__name__} {error}")
            return
        print(f"  {name}: {value}  [{source}]")


# FIGURES
def outline(run, level):
    width = run.figure(level, "die_width_um")
    height = run.figure(level, "die_height_um")
    return f"{width:g} x {height:g} um", f"{run.report_path(level)} die_width_um, die_height_um"


def core_margin(run, level):
    x = (run.figure(level, "die_width_um") - run.figure(level, "core_width_um")) / 2
    y = (run.figure(level, "die_height_um") - run.figure(level, "core_height_um")) / 2
    value = f"{x:.2f} um" if abs(x - y) < 0.0005 else f"{x:.2f} um left and right, {y:.2f} um top and bottom"
    return value, f"{run.report_path(level)} die_width_um, core_width_um, die_height_um, core_height_um"


def components(run, master):
    layout = run.layout("zinnia_fcle")
    found = {name: value for name, value in layout["components"].items() if value[0] == master}
    if not found:
        raise Missing(f"no {master} in {layout['path']}")
    return found, layout


def clock_item(run, level, clock, domain, mode, corner, kind="insertion"):
    if kind == "insertion":
        pattern = rf"^(?:PASS|FAIL) insertion/{re.escape(clock)}/{mode}/{corner}: ([\d.]+) ps|" \
                  rf"^INFO insertion {re.escape(clock)}/{mode}/{corner}: ([\d.]+) ps"
    else:
        pattern = rf"^(?:PASS|FAIL|INFO) skew/{re.escape(clock)}/{domain}/{mode}/{corner}: ([\d.]+) ps"
    found = run.line(f"clocks_{level}", pattern)
    return float(next(group for group in found.groups() if group is not None))


def corner_row(run, level, read):
    values = [(label, read(corner)) for label, corner in CORNERS]
    return values, run.measure_path(f"clocks_{level}")


def row(run, level, read, fmt=lambda value: f"{value:.1f}", unit=" ps"):
    values, source = corner_row(run, level, read)
    return per_corner([(label, fmt(value)) for label, value in values], unit), source


def ranged(values):
    return f"{min(values):.1f}-{max(values):.1f}"


def mean_arrival(run, level, clock, mode):
    values = [(label, f"{1000 * run.figure(level, f'clock_arrival_{clock}_{mode}_{label}_ns'):.1f}")
              for label, _ in CORNERS]
    return per_corner(values), f"{run.report_path(level)} clock_arrival_{clock}_{mode}_CORNER_ns"


def sdc_fraction(run, name, pattern):
    text = run.sdc(name)
    found = re.search(pattern, text, re.M)
    if not found:
        raise Missing(f"no line /{pattern}/ in {run.handoff / 'sdc' / (name + '.sdc')}")
    return found


def sdc_variable(run, name, variable):
    found = sdc_fraction(run, name, rf"^set\s+{variable}\s+([\d.]+)\s*$")
    return float(found.group(1))


def setup_uncertainty(run, name, period):
    found = sdc_fraction(run, name, r"set_clock_uncertainty -setup \[expr \{ceil\(([\d.]+) \* \$period\) / ([\d.]+)\}\]")
    return math.ceil(float(found.group(1)) * period) / float(found.group(2))


def ir_drop(run, level, net):
    item = run.item(level, "ir", f"drop/{net}")
    found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item.get("text", ""))
    if not found:
        raise Missing(f"unparsed ir item drop/{net} of {run.report_path(level)}: {item.get('text')!r}")
    return float(found.group(1)), float(found.group(2)), float(found.group(3)), found.group(4)


def scan_log(run):
    def load():
        path = run.need(run.root / "scan_shift" / "zinnia_fcle" / "sim.log")
        text = path.read_text()
        header = re.search(r"scan shift: \S+, (\d+) chains, longest (\d+) flops, (\d+) cycles of (\d+) ns", text)
        verdict = re.search(r"SCAN SHIFT (PASS|FAIL): \S+, (\d+) chains, (\d+) bits compared", text)
        chains = {int(found[0]): (int(found[1]), int(found[2]), int(found[3]), int(found[4]), found[5])
                  for found in re.findall(r"chain\s+(\d+):\s+(\d+) flops,\s+(\d+) bits compared, (\d+) wrong, "
                                          r"(\d+) unknown, output (\w+)", text)}
        if not header or not verdict or len(chains) != int(header.group(1)):
            raise Missing(f"{path} lacks its header, its verdict or a chain line")
        return path, header, verdict, chains
    return run.once("scan", load)


def rate_switch_log(run, name):
    path = run.need(run.root / "rate_switch" / f"{name}.log")
    text = path.read_text()
    if not re.search(r"^RATE SWITCH (PASS|FAIL)", text, re.M):
        raise Missing(f"{path} has no verdict")
    return path, text


def search(text, pattern, path):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Missing(f"no line /{pattern}/ in {path}")
    return found


def delay_chain(run, instance):
    path = run.handoff / "verilog" / "zinnia_fcle.v"
    drivers, ports = run.once("netlist", lambda: read_netlist(run.need(path)))
    if instance not in ports or "rx_rst_n" not in ports[instance]:
        raise Missing(f"no {instance}.rx_rst_n in {path}")
    net = ports[instance]["rx_rst_n"]
    chain = []
    while net in drivers and len(chain) < 8 and re.match(r"(BUF|HB)", drivers[net][0]):
        master, name, net = drivers[net]
        chain.append((master, name))
    delay = [master for master, _ in chain if master.startswith("HB")]
    if not delay:
        raise Missing(f"no delay cell in front of {instance}/rx_rst_n in {path}")
    return delay[0], " then ".join(f"{master} {name}" for master, name in reversed(chain)), path


def document(run, notes):
    top, port = "zinnia_fcle", "fcle_port"

    notes.heading("Opening")
    notes("outline of zinnia_fcle", lambda: outline(run, top))
    notes("outline of fcle_port", lambda: outline(run, port))

    def count(master):
        found, layout = components(run, master)
        return str(len(found)), f"{layout['path']} COMPONENTS of {master}"
    notes("placements of fcle_port", lambda: count("fcle_port"))
    notes("SRAMs fakeram_256x128", lambda: count("fakeram_256x128"))

    notes.heading("Run")

    def commit():
        path = run.need(run.handoff / "MANIFEST.txt")
        text = path.read_text()
        found = search(text, r"^# commit (\w+)", path)
        tree = search(text, r"^# (tree .*)$", path)
        return f"{found.group(1)[:7]} ({tree.group(1)})", path
    notes("commit of the hand-off folder", commit)

    def verdict(level):
        report = run.report(level)
        if "verdict" not in report or "release" not in report:
            raise Missing(f"{run.report_path(level)} has no verdict or release flag")
        bars = "release bars" if report["release"] else "without the release bars"
        return f"SIGNOFF {report['verdict']} {report.get('name', level)}, {bars}", run.report_path(level)
    notes("sign-off of fcle_port", lambda: verdict(port))
    notes("sign-off of zinnia_fcle", lambda: verdict(top))

    def size():
        item = run.item(top, "size", "cells")
        found = re.match(r"(\d+) cells \(at most ([\d.e+]+)\)", item.get("text", ""))
        if not found:
            raise Missing(f"unparsed size item of {run.report_path(top)}: {item.get('text')!r}")
        return (f"{int(found.group(1)):,} cells against {float(found.group(2)):,.0f} allowed, {item['status']}",
                f"{run.report_path(top)} size/cells")
    notes("size check of the top", size)

    def levels():
        check = run.check(top, "levels")
        items = check.get("items", [])
        if not items:
            raise Missing(f"{run.report_path(top)} levels check has no item")
        return f"{check.get('status')}: " + "; ".join(item.get("text", "") for item in items), \
            f"{run.report_path(top)} levels"
    notes("levels check of the top", levels)

    def flat_hold():
        found = run.line("flat_timing", r"^(?:PASS|FAIL) hold/shift/fast: WNS (-?[\d.]+) ps")
        return ps(float(found.group(1))), run.measure_path("flat_timing")
    notes("flat timing, hold in shift at FF", flat_hold)

    notes.heading("Outline and placement")
    notes("die of fcle_port", lambda: outline(run, port))
    notes("die of zinnia_fcle", lambda: outline(run, top))
    notes("core margin of fcle_port", lambda: core_margin(run, port))
    notes("core margin of zinnia_fcle", lambda: core_margin(run, top))

    def orientation():
        found, layout = components(run, "fcle_port")
        orients = sorted({value[3] for value in found.values()})
        names = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
        return f"{len(found)} times, in " + ", ".join(names.get(orient, orient) for orient in orients), \
            f"{layout['path']} COMPONENTS"
    notes("placement of fcle_port", orientation)

    def origins():
        found, layout = components(run, "fcle_port")
        units = layout["units"]
        xs = sorted({value[1] / units for value in found.values()})
        ys = [f"{name} {found[name][2] / units:g}" for name in sorted(found, reverse=True)]
        return f"x {', '.join(f'{x:g}' for x in xs)} um; y " + ", ".join(ys) + " um", f"{layout['path']} COMPONENTS"
    notes("port origins in the top", origins)

    notes.heading("Clocks")

    def clock_pin(name, period_key=None):
        def read():
            edge, layer, position = pin_place(run.lef(top), name)
            text = f"{edge}, {layer}, y {position:.2f} um"
            source = str(run.lef(top)["path"])
            if period_key:
                period = run.figure(top, period_key)
                text = (f"{period:g} ns, " if period >= 10 else f"{1000 * period:g} ps, ") + text
                source += f"; {run.report_path(top)} {period_key}"
            return text, source
        return read
    notes("core_clk", clock_pin("core_clk", "period_core_clk_ns"))
    notes("lclk64", clock_pin("lclk64", "period_lclk64_ns"))
    notes("lclk32", clock_pin("lclk32", "period_lclk32_ns"))
    notes("ring_clk", clock_pin("ring_clk", "period_ring_clk_ns"))
    notes("scan_clk", clock_pin("scan_clk", "period_scan_clk_ns"))

    def port_pins(kind, with_period):
        def read():
            places = [pin_place(run.lef(top), f"pcs{index}_{kind}") for index in PORTS]
            text = f"{places[0][0]}, {places[0][1]}, y " + ", ".join(f"{place[2]:.2f}" for place in places) + " um"
            source = str(run.lef(top)["path"])
            if with_period:
                periods = sorted({run.figure(top, f"period_pcs{index}_{kind}_ns") for index in PORTS})
                text = "shortest period " + "/".join(f"{1000 * period:g}" for period in periods) + " ps, " + text
                source += f"; {run.report_path(top)} period_pcsN_{kind}_ns"
            return text, source
        return read
    notes("pcsN_rx_clk, ports 0 to 3", port_pins("rx_clk", True))
    notes("pcsN_tx_clk, ports 0 to 3", port_pins("tx_clk", False))

    notes.heading("Insertion and skew at the top (gfc64 unless named)")
    clocks = "clocks_zinnia_fcle"

    def top_row(read, fmt=lambda value: f"{value:.1f}"):
        return lambda: row(run, top, read, fmt)

    notes("core_clk, worst sink", top_row(lambda corner: clock_item(run, top, "core_clk", None, "gfc64", corner)))
    notes("core_clk skew, top's registers",
          top_row(lambda corner: clock_item(run, top, "core_clk", top, "gfc64", corner, "skew")))
    notes("core_clk skew within each port", top_row(lambda corner: max(
        clock_item(run, top, "core_clk", f"u_port{index}", "gfc64", corner, "skew") for index in PORTS)))

    def sram_pins(corner):
        found = run.line(clocks, rf"^INFO sram core_clk/zinnia_fcle/gfc64/{corner}: (\d+) clock pins at ([\d.]+) to ([\d.]+) ps")
        return int(found.group(1)), float(found.group(2)), float(found.group(3))
    notes("core_clk at the SRAM clock pins", top_row(sram_pins, lambda value: f"{value[0]} pins {value[1]:.1f}-{value[2]:.1f}"))

    def lclk(mode):
        return lambda corner: [clock_item(run, top, f"lclk_u_port{index}", None, mode, corner) for index in PORTS]
    notes("lclk through the mux, gfc64", top_row(lclk("gfc64"), ranged))
    notes("lclk through the mux, gfc32", top_row(lclk("gfc32"), ranged))
    notes("lclk, worst sink in either mode", top_row(lambda corner: max(lclk("gfc64")(corner) + lclk("gfc32")(corner))))
    notes("lclk skew within each port", top_row(lambda corner: max(
        clock_item(run, top, f"lclk_u_port{index}", f"u_port{index}", "gfc64", corner, "skew") for index in PORTS)))
    notes("lclk64 at the mux synchronizers", top_row(lambda corner: clock_item(run, top, "lclk64", None, "gfc64", corner)))
    notes("lclk32 at the mux synchronizers", top_row(lambda corner: clock_item(run, top, "lclk32", None, "gfc64", corner)))
    notes("pcsN_rx_clk, worst sink", top_row(
        lambda corner: [clock_item(run, top, f"pcs{index}_rx_clk", None, "gfc64", corner) for index in PORTS], ranged))
    notes("pcsN_rx_clk skew within its port", top_row(lambda corner: max(
        clock_item(run, top, f"pcs{index}_rx_clk", f"u_port{index}", "gfc64", corner, "skew") for index in PORTS)))
    notes("ring_clk, worst sink", top_row(lambda corner: clock_item(run, top, "ring_clk", None, "gfc64", corner)))

    def flow_reading():
        path = run.need(run.root / top / "reports" / "clock_latency.txt")
        values = {}
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) == 2:
                values[words[0]] = number(words[1], f"{words[0]} in {path}")
        wanted = ["core_clk", "ring_clk", "lclk64", "lclk32"] + [f"pcs{index}_rx_clk" for index in PORTS]
        absent = [name for name in wanted if name not in values]
        if absent:
            raise Missing(f"no {', '.join(absent)} in {path}")
        return ", ".join(f"{name} {values[name]:.1f}" for name in wanted) + " ps", path
    notes("the flow's own mean arrival at SS", flow_reading)

    notes("mean arrival, core_clk", lambda: mean_arrival(run, top, "core_clk", "gfc64"))
    notes("mean arrival, ring_clk", lambda: mean_arrival(run, top, "ring_clk", "gfc64"))
    notes("mean arrival, scan_clk in shift", lambda: mean_arrival(run, top, "scan_clk", "shift"))

    notes("ring_clk skew, top's registers",
          top_row(lambda corner: clock_item(run, top, "ring_clk", top, "gfc64", corner, "skew")))
    notes("scan_clk in shift, worst sink", top_row(lambda corner: clock_item(run, top, "scan_clk", None, "shift", corner)))
    notes("scan_clk in shift, skew of the top's registers",
          top_row(lambda corner: clock_item(run, top, "scan_clk", top, "shift", corner, "skew")))
    notes("scan_clk in shift, skew within each port", top_row(lambda corner: max(
        clock_item(run, top, "scan_clk", f"u_port{index}", "shift", corner, "skew") for index in PORTS)))

    def trunk_spread(corner):
        return max(float(run.line(clocks, rf"^INFO pins u_port{index}/scan_clk/shift/{corner}: ([\d.]+) ps apart").group(1))
                   for index in PORTS)
    notes("scan_clk in shift at each port's core_clk, lclk64, lclk32 and scan_clk pins, largest spread",
          top_row(trunk_spread))

    def core_at_port_pins(corner):
        return [float(run.line(clocks, rf"^INFO pin u_port{index}/core_clk/shift/{corner}: scan_clk at ([\d.]+) ps").group(1))
                for index in PORTS]
    notes("scan_clk in shift at the ports' core_clk pins", top_row(core_at_port_pins, ranged))

    def forwarded(mode, level=top, clock="pcs{index}_tx_clk"):
        def read(corner):
            values = []
            for index in (PORTS if level == top else (0,)):
                name = clock.format(index=index)
                found = run.line(f"clocks_{level}", rf"^INFO forwarded {name}/{mode}/{corner}: ([\d.]+) ps late, ([\d.]+) ps early")
                values.append((float(found.group(1)), float(found.group(2))))
            return values
        return read

    def late_early(values):
        return f"late {ranged([value[0] for value in values])}, early {ranged([value[1] for value in values])}"
    notes("lclk64 to pcsN_tx_clk, gfc64", top_row(forwarded("gfc64"), late_early))
    notes("lclk32 to pcsN_tx_clk, gfc32", top_row(forwarded("gfc32"), late_early))
    notes("scan_clk to pcsN_tx_clk, shift", top_row(forwarded("shift"), late_early))

    def sram_lead(corner):
        found = run.line(clocks, rf"^INFO sram_lead core_clk/gfc64/{corner}: (-?[\d.]+) ps")
        return float(found.group(1))
    notes("SRAM clock pins ahead of the registers that drive them", top_row(sram_lead))

    notes.heading("Clocks of the port (gfc64 unless named)")

    def lclk_gfc32_earlier():
        return row(run, port, lambda corner: clock_item(run, port, "lclk", None, "gfc64", corner)
                   - clock_item(run, port, "lclk", None, "gfc32", corner))
    notes("lclk worst sink, gfc64 less gfc32", lclk_gfc32_earlier)

    def port_clock(clock, pin, mode="gfc64"):
        def read():
            place = ""
            source = []
            if pin:
                edge, layer, position = pin_place(run.lef(port), pin)
                place = f"{edge}, {layer}, y {position:.2f} um; "
                source.append(str(run.lef(port)["path"]))
            values = []
            for label, corner in CORNERS:
                worst = clock_item(run, port, clock, None, mode, corner)
                skew = clock_item(run, port, clock, port, mode, corner, "skew")
                mean = 1000 * run.figure(port, f"clock_arrival_{clock}_{mode}_{label}_ns")
                values.append(f"{label} {worst:.1f}, {skew:.1f}, {mean:.1f}")
            source += [str(run.measure_path(f"clocks_{port}")), f"{run.report_path(port)} clock_arrival_{clock}_{mode}_CORNER_ns"]
            return place + "worst, skew, mean " + "; ".join(values) + " ps", "; ".join(source)
        return read
    notes("core_clk", port_clock("core_clk", "core_clk"))
    notes("lclk64", port_clock("lclk64", "lclk64"))
    notes("lclk32", port_clock("lclk32", "lclk32"))
    notes("lclk (mux)", port_clock("lclk", None))
    notes("rx_clk", port_clock("rx_clk", "rx_clk"))
    notes("scan_clk in shift", port_clock("scan_clk", "scan_clk", "shift"))

    def port_tx_clk():
        edge, layer, position = pin_place(run.lef(port), "pcs_tx_clk")
        values = []
        for label, corner in CORNERS:
            late64 = forwarded("gfc64", port, "pcs_tx_clk")(corner)[0][0]
            late32 = forwarded("gfc32", port, "pcs_tx_clk")(corner)[0][0]
            values.append(f"{label} {late64:.1f}, {late32:.1f}")
        return (f"{edge}, {layer}, y {position:.2f} um; late arrival from lclk64 (gfc64), from lclk32 (gfc32) "
                + "; ".join(values) + " ps", f"{run.lef(port)['path']}; {run.measure_path('clocks_' + port)}")
    notes("pcs_tx_clk", port_tx_clk)

    def delay_cells():
        found = [delay_chain(run, f"u_port{index}") for index in PORTS]
        masters = sorted({cell for cell, _, _ in found})
        return f"{', '.join(masters)} at every port ({found[0][1]} at u_port0)", found[0][2]
    notes("delay cell in front of each port's rx_rst_n", delay_cells)

    notes.heading("Resets")

    def reset_pin(pattern, label):
        def read():
            number_of, edge, layer, positions = pin_group(run.lef(top), pattern)
            if number_of == 1:
                text = f"y {positions[0]:.2f} um"
            elif label == "span":
                text = f"y {min(positions):.2f} to {max(positions):.2f} um"
            else:
                ordered = [pin_place(run.lef(top), f"pcs{index}_rx_rst_n")[2] for index in PORTS]
                text = "y " + ", ".join(f"{value:.2f}" for value in ordered) + " um"
            return f"{edge}, {layer}, {text}", run.lef(top)["path"]
        return read
    notes("core_rst_n", reset_pin(r"core_rst_n", "one"))
    notes("link_rst_n[3:0]", reset_pin(r"link_rst_n\[\d+\]", "span"))
    notes("pcsN_rx_rst_n", reset_pin(r"pcs\d_rx_rst_n", "each"))
    notes("ring_rst_n", reset_pin(r"ring_rst_n", "one"))

    def reset_bound():
        sdc_fraction(run, "zinnia_fcle_functional", r"^set_max_delay \$core_period -from \$async_resets")
        return f"{sdc_variable(run, 'zinnia_fcle_functional', 'core_period'):g} ps", \
            run.handoff / "sdc" / "zinnia_fcle_functional.sdc"
    notes("reset pin to synchronizer bound", reset_bound)

    notes.heading("PCS interface")
    functional = "zinnia_fcle_functional"
    functional_path = run.handoff / "sdc" / f"{functional}.sdc"

    def pcs_budget(direction, clock):
        def read():
            found = sdc_fraction(run, functional, rf"set_{direction}_delay -clock pcs\$\{{port\}}_{clock} -max "
                                                  r"\[expr \{([\d.]+) \* \$line_period\}\]")
            minimum = sdc_fraction(run, functional, rf"set_{direction}_delay -clock pcs\$\{{port\}}_{clock} -min (\S+)")
            fraction = float(found.group(1))
            periods = [sdc_variable(run, functional, name) for name in ("lclk64_period", "lclk32_period")]
            return (f"{100 * fraction:g}% of the period: 64GFC {fraction * periods[0]:.1f} ps, "
                    f"32GFC {fraction * periods[1]:.1f} ps; minimum {minimum.group(1)} ps"), functional_path
        return read
    notes("receive data valid after pcsN_rx_clk (input delay)", pcs_budget("input", "rx_clk"))
    notes("PCS setup before pcsN_tx_clk (output delay)", pcs_budget("output", "tx_clk"))

    def pcs_uncertainty():
        periods = [sdc_variable(run, functional, name) for name in ("lclk64_period", "lclk32_period")]
        hold = sdc_fraction(run, functional, r"set_clock_uncertainty -hold ([\d.]+)")
        return (f"setup 64GFC {setup_uncertainty(run, functional, periods[0]):.1f} ps, "
                f"32GFC {setup_uncertainty(run, functional, periods[1]):.1f} ps; hold {float(hold.group(1)):g} ps"), \
            functional_path

    notes("PCS uncertainty", pcs_uncertainty)

    def port_budget():
        found = sdc_fraction(run, "fcle_port_functional",
                             r"set_input_delay -clock rx_clk -max \[expr \{([\d.]+) \* \$line_period\}\]")
        output = sdc_fraction(run, "fcle_port_functional",
                              r"set_output_delay -clock pcs_tx_clk -max \[expr \{([\d.]+) \* \$line_period\}\]")
        return f"input {100 * float(found.group(1)):g}%, output {100 * float(output.group(1)):g}% of the line period", \
            run.handoff / "sdc" / "fcle_port_functional.sdc"
    notes("port's own PCS budget", port_budget)

    def rate_switch():
        path, text = rate_switch_log(run, "rate_switch")
        phase = search(text, r"^minimum phase\s+([\d.]+) ps", path)
        recovery = search(text, r"^max recovery\s+([\d.]+) lclk32 cycles", path)
        limits = search(text, r"^limits\s+phase ([\d.]+) ps, recovery ([\d.]+) lclk32 cycles", path)
        result = search(text, r"^RATE SWITCH (\w+)", path)
        return (f"{result.group(1)}, no phase under {phase.group(1)} ps (limit {limits.group(1)}), "
                f"recovery {recovery.group(1)} lclk32 cycles (limit {limits.group(2)})"), path
    notes("rate switch, zero delay", rate_switch)

    def rate_switch_sdf():
        path, text = rate_switch_log(run, "rate_switch_sdf")
        distortion = search(text, r"^distortion\s+mux output: shortest high ([\d.]+) ps, shortest low ([\d.]+) ps", path)
        recovery = search(text, r"^max recovery\s+([\d.]+) lclk32 cycles", path)
        result = search(text, r"^RATE SWITCH (\w+)", path)
        return (f"{result.group(1)}, mux output shortest high {distortion.group(1)} ps, shortest low "
                f"{distortion.group(2)} ps, recovery {recovery.group(1)} lclk32 cycles"), path
    notes("rate switch with the SDF at SS", rate_switch_sdf)

    def pulse_width():
        items = {}
        for level in LEVELS:
            found = [item for item in run.check(level, "slack").get("items", [])
                     if item.get("name", "").startswith("pulse_width/")]
            if not found:
                raise Missing(f"no pulse_width item in {run.report_path(level)}")
            items[level] = found
        return "; ".join(f"{level} {sum(item['status'] == 'pass' for item in found)} of {len(found)} pass"
                         for level, found in items.items()), " and ".join(str(run.report_path(level)) for level in LEVELS)
    notes("pulse-width check", pulse_width)

    notes.heading("Host streams")

    def group_span(pattern):
        def read():
            number_of, edge, layer, positions = pin_group(run.lef(top), pattern)
            axis = "y" if edge in ("west", "east") else "x"
            return f"{number_of} pins, {edge}, {layer}, {axis} {min(positions):.1f} to {max(positions):.1f} um", \
                run.lef(top)["path"]
        return read
    notes("s_axis_*, m_axis_*", group_span(r"[sm]_axis_\w+(\[\d+\])?"))

    def io_budget(name, clock_variable, period_variable):
        def read():
            found = sdc_fraction(run, name, rf"set_input_delay \{{\*\}}\${clock_variable} -max "
                                            rf"\[expr \{{([\d.]+) \* \${period_variable}\}}\]")
            output = sdc_fraction(run, name, rf"set_output_delay \{{\*\}}\${clock_variable} -max "
                                             rf"\[expr \{{([\d.]+) \* \${period_variable}\}}\]")
            minimum = sdc_fraction(run, name, rf"set_input_delay \{{\*\}}\${clock_variable} -min (\S+)")
            period = sdc_variable(run, name, period_variable)
            fraction = float(found.group(1))
            if abs(float(output.group(1)) - fraction) > 1e-9:
                raise Missing(f"input and output budgets differ in {name}.sdc")
            return f"{100 * fraction:g}% of {period:g} ps, {fraction * period:.1f} ps; minimum {minimum.group(1)} ps", \
                run.handoff / "sdc" / f"{name}.sdc"
        return read
    notes("host bus budget", io_budget(functional, "core_clock", "core_period"))
    notes("mean arrival of core_clk at SS", lambda: (
        ps(1000 * run.figure(top, "clock_arrival_core_clk_gfc64_SS_ns")),
        f"{run.report_path(top)} clock_arrival_core_clk_gfc64_SS_ns"))
    notes("core_clk setup uncertainty", lambda: (
        ps(setup_uncertainty(run, functional, sdc_variable(run, functional, "core_period"))), functional_path))

    notes.heading("Register ring")
    notes("ring_in_*, ring_out_*", group_span(r"ring_(in|out)_\w+(\[\d+\])?"))
    notes("ring budget", io_budget(functional, "ring_clock", "ring_period"))
    notes("mean arrival of ring_clk at SS", lambda: (
        ps(1000 * run.figure(top, "clock_arrival_ring_clk_gfc64_SS_ns")),
        f"{run.report_path(top)} clock_arrival_ring_clk_gfc64_SS_ns"))

    notes.heading("Scan")

    def chains():
        path, header, verdict, found = scan_log(run)
        return f"{header.group(1)} chains, {verdict.group(1)}", path
    notes("scan chains", chains)
    notes("scan_in, scan_out", group_span(r"scan_(in|out)\[\d+\]"))
    notes("scan_en", lambda: (f"{', '.join(map(str, pin_place(run.lef(top), 'scan_en')[:2]))}, "
                              f"y {pin_place(run.lef(top), 'scan_en')[2]:.2f} um", run.lef(top)["path"]))
    notes("shift budget", io_budget("zinnia_fcle_shift", "scan_clock", "scan_period"))

    def chain_rows(indices, label):
        def read():
            path, header, verdict, found = scan_log(run)
            missing = [index for index in indices if index not in found]
            if missing:
                raise Missing(f"no chain {missing} in {path}")
            rows = [f"{found[index][0]} {found[index][4]}" for index in indices]
            return f"{label}: " + ", ".join(rows), path
        return read
    for offset, label in enumerate(("4p, receive clock bypass", "4p+1, lclk bypass, first half",
                                    "4p+2, lclk bypass, second half", "4p+3, core_clk")):
        notes(f"chain {label}", chain_rows([4 * index + offset for index in PORTS], "flops and output, ports 0 to 3"))
    for index, label in ((16, "core_clk bypass, first third"), (17, "core_clk bypass, second third"),
                         (18, "core_clk bypass, last third"), (19, "ring_clk bypass")):
        notes(f"chain {index}, {label}", chain_rows([index], "flops and output"))

    def shifted():
        path, header, verdict, found = scan_log(run)
        wrong = sum(value[2] for value in found.values())
        unknown = sum(value[3] for value in found.values())
        return (f"{int(verdict.group(3)):,} bits through {verdict.group(2)} chains in {int(header.group(3)):,} cycles, "
                f"{wrong} wrong, {unknown} unknown"), path
    notes("scan shift simulation", shifted)

    notes.heading("Power")

    def supply_pins(level):
        def read():
            lef = run.lef(level)
            text = []
            for net in ("VDD", "VSS"):
                shapes = lef["pins"].get(net, {}).get("shapes", [])
                if not shapes:
                    raise Missing(f"no {net} pin shapes in {lef['path']}")
                layers = sorted({shape[0] for shape in shapes})
                widths = sorted({round(min(shape[3] - shape[1], shape[4] - shape[2]), 3) for shape in shapes})
                vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in shapes)
                places = sorted({round(shape[1] if vertical else shape[2], 3) for shape in shapes})
                steps = Counter(round(after - before, 3) for before, after in zip(places, places[1:]))
                pitch = steps.most_common(1)[0][0] if steps else 0.0
                text.append(f"{net} {'/'.join(layers)} {len(shapes)} {'north to south' if vertical else 'east to west'}, "
                            f"{'/'.join(f'{width:g}' for width in widths)} um wide, {pitch:g} um apart")
            return "; ".join(text), lef["path"]
        return read
    notes("supply pins of zinnia_fcle", supply_pins(top))
    notes("supply pins of fcle_port", supply_pins(port))

    def grid(level):
        def read():
            layout = run.layout(level)
            rails, straps = grid_of(layout, "VDD")
            text = f"rails on {', '.join(sorted(rails))}; straps " + ", ".join(
                f"{layer} {direction} {width:g} um every {pitch:g} um" if pitch else f"{layer} {direction} {width:g} um"
                for layer, (direction, width, pitch) in sorted(straps.items(), key=lambda entry: int(entry[0][1:])))
            top_layer = max(straps, key=lambda name: int(name[1:])) if straps else "none"
            return f"{text}; ends on {top_layer}", f"{layout['path']} SPECIALNETS VDD"
        return read
    notes("grid of zinnia_fcle", grid(top))
    notes("grid of fcle_port", grid(port))

    def port_power():
        return f"{run.figure(port, 'power_mw'):.2f} mW", f"{run.report_path(port)} power_mw"

    def sram_share():
        found = run.line("power_share", r"(\d+) SRAMs take ([\d.]+) mW of ([\d.]+) mW \(([\d.]+)%\), ([\d.]+) mW each")
        return [float(value) for value in found.groups()]

    notes("each port", port_power)
    notes("SRAMs", lambda: (f"{int(sram_share()[0])} SRAMs, {sram_share()[1]:.2f} mW, {sram_share()[4]:.2f} mW each",
                            run.measure_path("power_share")))
    notes("rest of the top", lambda: (f"{sram_share()[2] - sram_share()[1]:.2f} mW",
                                      f"{run.measure_path('power_share')}, the top's own less the SRAMs"))
    notes("top's own power", lambda: (f"{sram_share()[2]:.2f} mW", run.measure_path("power_share")))
    notes("whole block", lambda: (f"{run.figure(top, 'power_mw'):.2f} mW", f"{run.report_path(top)} power_mw"))

    def ir_row(level):
        def read():
            values = [ir_drop(run, level, net) for net in ("VDD", "VSS")]
            return (f"VDD {values[0][0]:.2f}% ({values[0][2]:.2f} mV), VSS {values[1][0]:.2f}% ({values[1][2]:.2f} mV), "
                    f"share {values[0][1]:g}%"), f"{run.report_path(level)} ir drop/VDD, drop/VSS"
        return read
    notes("static drop of fcle_port", ir_row(port))
    notes("static drop of zinnia_fcle", ir_row(top))

    def ir_sum():
        found = run.line("ir", r"ir/sum: ([\d.]+)% port and top together, limit ([\d.]+)%")
        return f"{found.group(1)}% (limit {found.group(2)}%)", run.measure_path("ir")
    notes("sum of the drops", ir_sum)

    def port_current():
        notes_of_power = run.check(top, "power").get("notes", [])
        for text in notes_of_power:
            found = re.search(r"each fcle_port counts with the ([\d.]+) mW of its own run", text)
            if found:
                return f"{found.group(1)} mW", f"{run.report_path(top)} power notes"
        raise Missing(f"no note on the port's power in {run.report_path(top)}")
    notes("power of each port instance in the top's analysis", port_current)

    def worst_drop():
        value = ir_drop(run, top, "VDD")
        return f"{value[2]:.2f} mV at {value[3]}", f"{run.report_path(top)} ir drop/VDD"
    notes("top's worst drop", worst_drop)

    notes.heading("Routing layers and keep-outs")

    def routing(level):
        def read():
            figures = run.report(level).get("figures", {})
            layers = sorted((int(key[len("wire_length_M"):-len("_um")]), value) for key, value in figures.items()
                            if re.fullmatch(r"wire_length_M\d+_um", key))
            used = [(layer, value) for layer, value in layers if value > 0]
            if not used:
                raise Missing(f"no wire length by layer in {run.report_path(level)}")
            return (f"M{used[0][0]} to M{used[-1][0]}; " + ", ".join(f"M{layer} {value:,.0f}" for layer, value in used)
                    + " um"), f"{run.report_path(level)} wire_length_MN_um"
        return read
    notes("signal routing and wire of fcle_port", routing(port))
    notes("signal routing and wire of zinnia_fcle", routing(top))

    def blocked(level):
        def read():
            lef = run.lef(level)
            whole = [layer for layer, rects in lef["blocked"].items()
                     if any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= lef["width"] and rect[3] >= lef["height"]
                            for rect in rects)]
            if not whole:
                raise Missing(f"no obstruction over the outline in {lef['path']}")
            return f"{metal_layers(whole)} over the whole outline", f"{lef['path']} OBS"
        return read
    notes("abstract blocks of fcle_port", blocked(port))
    notes("abstract blocks of zinnia_fcle", blocked(top))

    def channels():
        found = run.lines("floorplan_zinnia_fcle", r"^(?:PASS|FAIL) channel/\S+: ([\d.]+) um, .*limit ([\d.]+) um")
        return f"widest {max(float(match.group(1)) for match in found):.2f} um (limit {found[0].group(2)} um)", \
            run.measure_path("floorplan_zinnia_fcle")
    notes("channels beside the SRAMs", channels)

    for index in PORTS:
        notes(f"pcs{index}_*", group_span(rf"pcs{index}_\w+(\[\d+\])?"))
    notes("s_axis_*, m_axis_*", group_span(r"[sm]_axis_\w+(\[\d+\])?"))
    notes("ring_in_*, ring_out_*", group_span(r"ring_(in|out)_\w+(\[\d+\])?"))
    notes("clocks, resets, test and scan pins", group_span(
        r"(core_clk|lclk64|lclk32|ring_clk|scan_clk|core_rst_n|ring_rst_n|test_mode|scan_en|link_rst_n\[\d+\]|"
        r"scan_(in|out)\[\d+\])"))

    def port_layers():
        lef = run.lef(port)
        layers = Counter(shape[0] for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                         for shape in pin["shapes"])
        if not layers:
            raise Missing(f"no signal pin shapes in {lef['path']}")
        return ", ".join(f"{layer} ({count} shapes)" for layer, count in sorted(layers.items())), lef["path"]
    notes("signal pin layers of fcle_port", port_layers)

    notes.heading("Estimates resting on the SRAM view")
    notes("SRAM lead at SS", lambda: (ps(sram_lead("slow")), run.measure_path(clocks)))
    notes("SRAMs, top and block power", lambda: (
        f"{sram_share()[1]:.2f} mW, {sram_share()[2]:.2f} mW, {run.figure(top, 'power_mw'):.2f} mW",
        f"{run.measure_path('power_share')}; {run.report_path(top)} power_mw"))


def main():
    parser = argparse.ArgumentParser(description="Figures of the integration notes from one release run")
    parser.add_argument("--build", default="build", help="the run's build folder")
    parser.add_argument("--layouts", default=".", help="folder under --build with the layouts, sign-off runs and measurements")
    parser.add_argument("--handoff", help="hand-off folder (default: BUILD/handoff)")
    arguments = parser.parse_args()

    run = Run(arguments.build, arguments.layouts, arguments.handoff)
    print(f"Figures of the integration notes from {run.root}, hand-off {run.handoff}")
    notes = Notes(run)
    document(run, notes)
    print(f"\n{notes.count - notes.failed} figures read, {notes.failed} failed")
    sys.exit(1 if notes.failed else 0)


main()
