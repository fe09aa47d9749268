#!/usr/bin/env python3

import argparse
import re
import sys

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=#])",
    re.S,
)

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: unreadable text {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        tokens.append((kind, value))
    if position != len(text):
        raise NetlistError(f"unreadable text at the end: {text[position:position + 30]!r}")
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None)
        return self.tokens[self.index]

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("netlist ends early")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' (token {self.index})")
        self.index += 1
        return token

    def take_name(self):
        kind, value = self.take()
        if kind != "name":
            raise NetlistError(f"expected a name, found '{value}' (token {self.index})")
        return value

    def take_number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"expected an integer, found '{value}' (token {self.index})")
        return int(value)

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


def parse_range(parser):
    parser.take("[")
    msb = parser.take_number()
    parser.take(":")
    lsb = parser.take_number()
    parser.take("]")
    return msb, lsb


def parse_expression(parser, module):
    """Bits of an expression, most significant first; constants give None."""
    kind, value = parser.peek()
    if value == "{":
        parser.take("{")
        bits = []
        while True:
            bits.extend(parse_expression(parser, module))
            if parser.take()[1] == "}":
                return bits
    if kind == "number":
        parser.take()
        width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
        return [None] * width
    if kind != "name":
        raise NetlistError(f"expected a net, found '{value}' (token {parser.index})")
    name = parser.take_name()
    if parser.peek()[1] != "[":
        return module.bits(name)
    parser.take("[")
    first = parser.take_number()
    if parser.peek()[1] == ":":
        parser.take(":")
        second = parser.take_number()
        parser.take("]")
        step = -1 if first >= second else 1
        return [(name, index) for index in range(first, second + step, step)]
    parser.take("]")
    return [(name, first)]


def parse_module(parser):
    parser.take("module")
    module = Module(parser.take_name())
    if parser.peek()[1] == "(":
        parser.take("(")
        while parser.peek()[1] != ")":
            kind, value = parser.take()
            if kind == "name" and value not in DECLARATIONS:
                module.ports.append(value)
        parser.take(")")
    parser.take(";")
    while True:
        kind, value = parser.peek()
        if value == "endmodule":
            parser.take()
            return module
        if value in DECLARATIONS:
            parser.take()
            if parser.peek()[1] in ("wire", "reg", "logic"):
                parser.take()
            declared_range = parse_range(parser) if parser.peek()[1] == "[" else None
            while True:
                name = parser.take_name()
                if value in ("input", "output", "inout"):
                    module.directions[name] = value
                if declared_range is not None:
                    module.ranges[name] = declared_range
                if parser.take()[1] == ";":
                    break
            continue
        if value == "assign":
            parser.take()
            left = parse_expression(parser, module)
            parser.take("=")
            right = parse_expression(parser, module)
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.extend(zip(left, right))
            continue
        if kind != "name":
            raise NetlistError(f"unexpected '{value}' in module {module.name} (token {parser.index})")
        cell = parser.take_name()
        if parser.peek()[1] == "#":
            raise NetlistError(f"parameterised instance of {cell} in {module.name}")
        instance = parser.take_name()
        parser.take("(")
        pins = {}
        while parser.peek()[1] != ")":
            parser.take(".")
            pin = parser.take_name()
            parser.take("(")
            bits = [] if parser.peek()[1] == ")" else parse_expression(parser, module)
            parser.take(")")
            pins[pin] = bits
            if parser.peek()[1] == ",":
                parser.take(",")
        parser.take(")")
        parser.take(";")
        module.instances.append((cell, instance, pins))


def read_netlist(path, top):
    with open(path) as handle:
        parser = Parser(tokenize(handle.read()))
    modules = {}
    while parser.peek()[0] is not None:
        if parser.peek()[1] != "module":
            raise NetlistError(f"unexpected '{parser.peek()[1]}' outside a module")
        module = parse_module(parser)
        modules[module.name] = module
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    for cell, instance, _ in modules[top].instances:
        if cell in modules:
            raise NetlistError(f"{instance} instantiates module {cell}: the netlist must be flat")
    return modules[top]


def is_spare(instance):
    return instance.startswith("spare_")


def base_name(cell):
    return CELL_SUFFIX.sub("", cell)


def kind_of(cell):
    base = base_name(cell)
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("SDFH"):
        return "scan_flop"
    if base.startswith("SDFL"):
        return "scan_flop_negative"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith("AND2"):
        return "and_gate"
    return "other"


class Design:
    def __init__(self, module):
        self.module = module
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.assigned_to = {}
        self.assigned_from = {}
        for cell, instance, pins in module.instances:
            self.cells[instance] = cell
            self.pins[instance] = pins
            kind = kind_of(cell)
            for pin, bits in pins.items():
                if len(bits) != 1 or bits[0] is None:
                    continue
                bit = bits[0]
                if self.is_output(kind, pin):
                    if bit in self.drivers:
                        raise NetlistError(f"{bit_text(bit)} has two drivers")
                    self.drivers[bit] = (instance, pin)
                else:
                    self.loads.setdefault(bit, []).append((instance, pin))
        for left, right in module.assigns:
            if left is None or right is None:
                continue
            self.assigned_to.setdefault(right, []).append(left)
            self.assigned_from[left] = right
        self.output_ports = set()
        for name, direction in module.directions.items():
            if direction == "output":
                self.output_ports.update(module.bits(name))

    @staticmethod
    def is_output(kind, pin):
        if kind in ("buffer", "inverter"):
            return pin == "Y"
        if kind in ("scan_flop", "scan_flop_negative"):
            return pin == "QN"
        if kind == "clock_gate":
            return pin == "GCLK"
        return pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")

    def bit_of(self, instance, pin):
        bits = self.pins[instance].get(pin)
        if not bits or len(bits) != 1 or bits[0] is None:
            raise NetlistError(f"{instance} ({self.cells[instance]}) has no net on {pin}")
        return bits[0]

    def driven_by_port(self, bit, port):
        """Whether a bit comes from an input port through buffers."""
        for _ in range(64):
            if bit[0] == port and self.module.directions.get(port) == "input":
                return True
            if bit in self.assigned_from:
                bit = self.assigned_from[bit]
                continue
            if bit not in self.drivers:
                return False
            driver, _ = self.drivers[bit]
            if kind_of(self.cells[driver]) != "buffer":
                return False
            bit = self.bit_of(driver, "A")
        return False

    def scan_endpoints(self, start, scan_out, scan_mode="scan_mode"):
        """Scan inputs and scan output ports reached from a bit through buffers, inverters and scan_mode gates."""
        endpoints = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            bit, inversion = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.output_ports and bit[0] == scan_out:
                endpoints.append(("port", bit, inversion))
            for target in self.assigned_to.get(bit, []):
                pending.append((target, inversion))
            for instance, pin in self.loads.get(bit, []):
                kind = kind_of(self.cells[instance])
                if kind in ("buffer", "inverter") and pin == "A":
                    pending.append((self.bit_of(instance, "Y"), inversion ^ (kind == "inverter")))
                elif kind in ("scan_flop", "scan_flop_negative") and pin == "SI":
                    endpoints.append(("flop", instance, inversion))
                elif kind == "and_gate" and pin in ("A", "B"):
                    # the gate that holds a scan output at 0 outside the test mode
                    other = self.pins[instance].get("B" if pin == "A" else "A")
                    if other and len(other) == 1 and other[0] is not None and self.driven_by_port(other[0], scan_mode):
                        pending.append((self.bit_of(instance, "Y"), inversion))
        return endpoints

    def clock_root(self, instance, pin, memo):
        """Port that clocks a pin, and whether the path inverts it."""
        bit = self.bit_of(instance, pin)
        path = []
        inversion = 0
        while True:
            if bit in memo:
                root, tail = memo[bit]
                inversion ^= tail
                break
            path.append((bit, inversion))
            if bit in self.assigned_from:
                bit = self.assigned_from[bit]
                continue
            if bit in self.drivers:
                driver, driver_pin = self.drivers[bit]
                kind = kind_of(self.cells[driver])
                if kind in ("buffer", "inverter"):
                    inversion ^= kind == "inverter"
                    bit = self.bit_of(driver, "A")
                    continue
                if kind == "clock_gate":
                    bit = self.bit_of(driver, "CLK")
                    continue
                raise NetlistError(f"clock of {instance} comes from {driver} ({self.cells[driver]}), "
                                   "which is no buffer, inverter or clock gate")
            if self.module.directions.get(bit[0]) == "input":
                root = bit_text(bit)
                break
            raise NetlistError(f"clock of {instance} ends at {bit_text(bit)}, which has no driver")
        for step_bit, step_inversion in path:
            memo[step_bit] = (root, inversion ^ step_inversion)
        return root, inversion


def bit_text(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def trace(design, scan_in, scan_out):
    widths = []
    for port in (scan_in, scan_out):
        if port not in design.module.directions:
            raise NetlistError(f"no port {port}")
        widths.append(len(design.module.bits(port)))
    if widths[0] != widths[1]:
        raise NetlistError(f"{scan_in} has {widths[0]} bits and {scan_out} {widths[1]}")

    chains = []
    chained = {}
    clock_memo = {}
    for chain in range(widths[0]):
        start = (scan_in, chain) if scan_in in design.module.ranges else (scan_in, None)
        finish = (scan_out, chain) if scan_out in design.module.ranges else (scan_out, None)
        members = []
        inversion = 0
        bit = start
        while True:
            endpoints = design.scan_endpoints(bit, scan_out)
            if len(endpoints) != 1:
                found = ", ".join(bit_text(e[1]) if e[0] == "port" else e[1] for e in endpoints) or "nothing"
                where = members[-1] if members else bit_text(start)
                raise NetlistError(f"chain {chain}: after {where} the scan path reaches {found}")
            kind, target, step_inversion = endpoints[0]
            inversion ^= step_inversion
            if kind == "port":
                if target != finish:
                    raise NetlistError(f"chain {chain} ends at {bit_text(target)}")
                break
            if target in chained:
                raise NetlistError(f"{target} is in chains {chained[target]} and {chain}")
            if kind_of(design.cells[target]) != "scan_flop":
                raise NetlistError(f"chain {chain}: {target} ({design.cells[target]}) shifts on the falling edge")
            chained[target] = chain
            members.append(target)
            inversion ^= 1
            bit = design.bit_of(target, "QN")
        if not members:
            raise NetlistError(f"chain {chain} holds no flip-flop")

        clocks = {}
        for member in members:
            root, clock_inversion = design.clock_root(member, "CLK", clock_memo)
            if clock_inversion:
                raise NetlistError(f"chain {chain}: {member} is clocked by an inverted {root}")
            clocks.setdefault(root, []).append(member)
        if len(clocks) != 1:
            summary = ", ".join(f"{root} ({len(flops)})" for root, flops in clocks.items())
            raise NetlistError(f"chain {chain} mixes clocks: {summary}")
        chains.append({"chain": chain, "clock": next(iter(clocks)), "length": len(members),
                       "inversion": inversion, "first": members[0], "last": members[-1]})

    # spare flip-flops have their scan inputs tied and belong to no chain
    unchained = sorted(instance for instance, cell in design.cells.items()
                       if kind_of(cell).startswith("scan_flop") and instance not in chained
                       and not is_spare(instance))
    if unchained:
        raise NetlistError(f"{len(unchained)} scan flip-flops are in no chain, such as {unchained[0]}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a flat ASAP7 netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="maluku_l1d")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clocks", default="core_clk,fabric_clk",
                        help="clock ports in the order that the simulation numbers them")
    parser.add_argument("--plusargs", help="file for the shift simulation's plusargs")
    arguments = parser.parse_args()

    clock_ports = arguments.clocks.split(",")
    try:
        design = Design(read_netlist(arguments.netlist, arguments.top))
        chains = trace(design, arguments.scan_in, arguments.scan_out)
        for chain in chains:
            if chain["clock"] not in clock_ports:
                raise NetlistError(f"chain {chain['chain']} shifts on {chain['clock']}, "
                                   f"which is none of {arguments.clocks}")
    except (NetlistError, OSError) as error:
        print(f"scan chains: FAIL: {error}")
        return 1

    print(f"{'chain':>5}  {'clock':<12}{'length':>7}  {'inverts':<8}first / last flip-flop")
    for chain in chains:
        print(f"{chain['chain']:>5}  {chain['clock']:<12}{chain['length']:>7}  {'yes' if chain['inversion'] else 'no':<8}"
              f"{chain['first']} / {chain['last']}")
    flops = sum(chain["length"] for chain in chains)
    outside = sum(1 for cell in design.cells.values() if base_name(cell).startswith(("DFF", "DHL", "DLL")))
    spares = sum(1 for instance, cell in design.cells.items()
                 if is_spare(instance) and kind_of(cell).startswith("scan_flop"))
    print(f"scan chains: {len(chains)} chains, {flops} flip-flops, {outside} flip-flops and latches outside the chains")
    print(f"scan chains: {spares} spare scan flip-flops outside the chains")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for chain in chains:
                index = chain["chain"]
                handle.write(f"+chain_length_{index}={chain['length']}\n")
                handle.write(f"+chain_invert_{index}={chain['inversion']}\n")
                handle.write(f"+chain_clock_{index}={clock_ports.index(chain['clock'])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
