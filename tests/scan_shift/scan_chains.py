#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")


class TraceError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}          # declared name -> (msb, lsb), or None for a scalar
        self.directions = {}      # port bit -> input or output
        self.ports = []
        self.instances = {}       # instance -> (cell, {pin: [bits, msb first]})
        self.parent = {}          # alias classes from assign statements

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise TraceError(f"{self.path}: expected {expected or 'more text'}, found {token}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token[1:] if token.startswith("\\") else token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module, token[1:] if token.startswith("\\") else token)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.name()
            module.widths[name] = width
            if kind in ("input", "output"):
                for bit in module.bits(name):
                    module.directions[bit] = kind
            if self.take() == ";":
                return

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise TraceError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
        for target, source in zip(left, right):
            module.join(target, source)

    def instance(self, module, cell):
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take()
                    continue
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            size, value = token.split("'")
            digits = value.lstrip("sS")[1:].replace("_", "")
            if digits.isdigit() and value.lstrip("sS")[0] in "bB":
                bits = [f"'{digit}" for digit in digits]
                return ["'0"] * (int(size or len(bits)) - len(bits)) + bits
            raise TraceError(f"{self.path}: constant {token} not understood")
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)


# TRACE
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.outputs = {}
        self.chains = {}

    def load_map(self, module):
        if module.name not in self.loads:
            loads = {}
            for instance, (cell, pins) in module.instances.items():
                for pin, bits in pins.items():
                    for offset, bit in enumerate(bits):
                        loads.setdefault(module.find(bit), []).append((instance, pin, offset))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def scan_out_of(self, module, net):
        if module.name not in self.outputs:
            self.outputs[module.name] = {
                module.find(bit): int(bit[len("scan_out["):-1])
                for bit, direction in module.directions.items()
                if direction == "output" and bit.startswith("scan_out[")}
        return self.outputs[module.name].get(net)

    def follow(self, module, net, inverted, seen):
        net = module.find(net)
        if net in seen:
            return []
        seen.add(net)
        ends = []
        chain_out = self.scan_out_of(module, net)
        if chain_out is not None:
            ends.append(("out", chain_out, None, inverted))
        for instance, pin, offset in self.load_map(module).get(net, []):
            cell, pins = module.instances[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                ends.append(("flop", instance, None, inverted))
            elif cell in self.modules and pin == "scan_in":
                width = len(pins[pin])
                ends.append(("block", instance, width - 1 - offset, inverted))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                inverts = bool(INVERTER.match(cell))
                for output in pins.get("Y", []):
                    ends.extend(self.follow(module, output, inverted ^ inverts, seen))
        return ends

    def chain(self, module_name, index):
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        start = f"scan_in[{index}]"
        if module.directions.get(start) != "input":
            raise TraceError(f"{module_name} has no input {start}")
        net, inverted, flops, members = start, False, 0, []
        while True:
            ends = self.follow(module, net, inverted, set())
            if not ends:
                raise TraceError(f"{module_name} chain {index} breaks after {flops} flops: "
                                 f"no scan input follows net {net}")
            if len(ends) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in ends[:4])
                raise TraceError(f"{module_name} chain {index} branches after {flops} flops at net {net}: {names}")
            kind, name, bit, inverted = ends[0]
            if kind == "out":
                if name != index:
                    raise TraceError(f"{module_name} chain {index} ends at scan_out[{name}]")
                if flops == 0:
                    raise TraceError(f"{module_name} chain {index} holds no flop")
                break
            cell, pins = module.instances[name]
            if kind == "flop":
                if name in members:
                    raise TraceError(f"{module_name} chain {index} loops back to {name}")
                members.append(name)
                flops += 1
                inverted = not inverted
                outputs = pins.get("QN", [])
                if len(outputs) != 1:
                    raise TraceError(f"{module_name} chain {index}: {name} drives nothing from QN")
                net = outputs[0]
            else:
                inner = self.chain(cell, bit)
                members.append(f"{name}/chain{bit}")
                flops += inner["flops"]
                inverted ^= inner["inverted"]
                outputs = pins.get("scan_out", [])
                if len(outputs) <= bit:
                    raise TraceError(f"{module_name} chain {index}: {name} scan_out[{bit}] is not connected")
                net = outputs[len(outputs) - 1 - bit]
        result = {"flops": flops, "inverted": inverted, "members": members}
        self.chains[key] = result
        return result

    def scan_flops(self, module_name):
        count = 0
        for cell, _ in self.modules[module_name].instances.values():
            if SCAN_FLOP.match(cell):
                count += 1
            elif cell in self.modules:
                count += self.scan_flops(cell)
        return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--header", required=True, help="SystemVerilog include with the chain table")
    parser.add_argument("--report", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    failures = []
    modules = {}
    for path in arguments.netlists:
        try:
            modules.update(Parser(open(path).read(), path).modules())
        except OSError as error:
            failures.append(f"netlist {path} can't be read: {error.strerror}")
        except TraceError as error:
            failures.append(str(error))

    tracer = Tracer(modules)
    results = []
    if not failures and arguments.top not in modules:
        failures.append(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
    if not failures:
        top = modules[arguments.top]
        width = top.widths.get("scan_in")
        if width is None or top.widths.get("scan_out") != width:
            failures.append(f"{arguments.top} has no scan_in and scan_out buses of one width")
        else:
            for index in range(min(width), max(width) + 1):
                try:
                    results.append((index, tracer.chain(arguments.top, index)))
                except TraceError as error:
                    failures.append(str(error))

    if not failures:
        on_chains = sum(chain["flops"] for _, chain in results)
        total = tracer.scan_flops(arguments.top)
        if on_chains != total:
            failures.append(f"{total - on_chains} of {total} scan flops are on no chain")

    with open(arguments.report, "w") as report:
        report.write(f"scan chains of {arguments.top} in {' '.join(arguments.netlists)}\n\n")
        report.write(f"{'chain':>5}  {'flops':>6}  {'output':<8}  through\n")
        for index, chain in results:
            polarity = "inverted" if chain["inverted"] else "true"
            blocks = [member for member in chain["members"] if "/chain" in member]
            report.write(f"{index:>5}  {chain['flops']:>6}  {polarity:<8}  {' '.join(blocks) or '-'}\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")

    for failure in failures:
        print(f"scan chains: FAIL {failure}")
    if failures:
        return 1

    lengths = ", ".join(str(chain["flops"]) for _, chain in results)
    inverted = "".join("1" if chain["inverted"] else "0" for _, chain in reversed(results))
    with open(arguments.header, "w") as header:
        header.write(f"// Generated by tests/scan_shift/scan_chains.py from {' '.join(arguments.netlists)}.\n")
        header.write(f"localparam int CHAINS = {len(results)};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit [CHAINS-1:0] CHAIN_INVERTED = {len(results)}'b{inverted};\n")
    print(f"scan chains: {arguments.top}, {len(results)} chains of {lengths} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
