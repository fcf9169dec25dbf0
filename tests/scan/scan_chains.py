#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist and writes the shift bench's setup."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.alias = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def root(self, bit):
        for _ in range(len(self.alias) + 1):
            if bit not in self.alias:
                return bit
            bit = self.alias[bit]
        raise NetlistError(f"{self.name} assigns {bit} in a loop")


def constant_bits(text):
    width, _, rest = text.partition("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xz?" else f"{int(digit, 16):04b}" for digit in digits)
    elif base == "o":
        bits = "".join("xxx" if digit in "xz?" else f"{int(digit, 8):03b}" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return [f"#{bit}" for bit in bits]


def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'more text'}, found {item or 'the end'}")
        self.position += 1
        return item

    def name(self, item):
        return item.rstrip() if item.startswith("\\") else item

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        if not found:
            raise NetlistError(f"{self.path}: no module found")
        return found

    def module(self):
        module = Module(self.name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if item in ("input", "output", "inout"):
                    self.declaration(module, item, header=True)
                    continue
                if item != ",":
                    module.ports.append(self.name(item))
            self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire", "reg", "tri"):
                self.declaration(module, item)
            elif item == "assign":
                self.assign(module)
            elif item in ("supply0", "supply1", "parameter", "localparam", "defparam"):
                while self.take() != ";":
                    pass
            else:
                self.instance(module, item)

    def declaration(self, module, kind, header=False):
        width = None
        while self.peek() in ("wire", "reg", "signed", "logic"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.name(self.take())
            if width:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
                if header:
                    module.ports.append(name)
            if self.peek() == "=":
                self.take("=")
                module.alias.update(zip(module.bits(name), self.expression(module)))
            if self.peek() != ",":
                break
            self.take(",")
            if header and self.peek() in ("input", "output", "inout"):
                return
        if not header:
            self.take(";")

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: {module.name} assigns {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if target != source:
                    module.alias[target] = source
            if self.take() == ";":
                return

    def instance(self, module, cell):
        cell = self.name(cell)
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.name(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.name(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            item = self.take()
            depth += {"(": 1, ")": -1}.get(item, 0)
            if depth == 0:
                return

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                if re.fullmatch(r"\d+", self.peek()) and self.items[self.position + 1] == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in item:
            return constant_bits(item)
        if re.fullmatch(r"\d+", item):
            return constant_bits(f"32'd{item}")
        name = self.name(item)
        if self.peek() == "[" and not name.startswith("\\"):
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.bits(name)


class Design:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            for name, module in Parser(path).modules().items():
                if name in self.modules:
                    raise NetlistError(f"module {name} is defined twice")
                self.modules[name] = module
        self.loads = {}
        self.drivers = {}
        self.pin_bits = {}
        for module in self.modules.values():
            loads = defaultdict(list)
            drivers = {}
            for cell, name, pins in module.instances:
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        if self.is_input(cell, pin):
                            loads[module.root(bit)].append((cell, name, pin, index))
                        else:
                            drivers[module.root(bit)] = (cell, name, pin)
            self.loads[module.name] = loads
            self.drivers[module.name] = drivers
            self.pin_bits[module.name] = {name: {pin: [module.root(bit) for bit in bits] for pin, bits in pins.items()}
                                          for _, name, pins in module.instances}

    def is_input(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin) == "input"
        return pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out")

    def top(self):
        used = {cell for module in self.modules.values() for cell, _, _ in module.instances}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"cannot tell the top module among {sorted(tops)}")
        return tops[0]


def kind(cell):
    match = KIT_CELL.match(cell)
    return match.group(1) if match else None


class Tracer:
    def __init__(self, design):
        self.design = design
        self.inside = {}
        self.clocks = {}

    def step(self, module, bit):
        """Follows a net through buffers and inverters to every scan input or port that it reaches."""
        ends, seen, pending = [], set(), [(bit, 0)]
        # A flop at a port drives its functional output too, so only scan_out ends a chain.
        names = {module.root(port_bit): port_bit for port_bit in module.bits("scan_out")}
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in names:
                ends.append(("port", names[net], parity))
            for cell, name, pin, index in self.design.loads[module.name].get(net, []):
                base = kind(cell) or ""
                if base.startswith("SDFH") and pin == "SI":
                    ends.append(("flop", name, parity))
                elif re.match(r"(BUF|HB|INV)", base) and pin == "A":
                    for output in self.design.pin_bits[module.name][name].get("Y", []):
                        pending.append((output, parity ^ base.startswith("INV")))
                elif cell in self.design.modules and pin == "scan_in":
                    ends.append(("child", name, parity, cell, pin, index))
        return ends

    def clock_root(self, module, net):
        """The input port bit that clocks a net through buffers, inverters and clock gates, or the cell
        where the clock path stops."""
        key = (module.name, net)
        if key not in self.clocks:
            inputs = {module.root(port_bit): port_bit for port in module.ports
                      if module.direction.get(port) == "input" for port_bit in module.bits(port)}
            source, seen = None, set()
            while source is None:
                if net in inputs:
                    source = ("port", inputs[net])
                elif net in seen or net not in self.design.drivers[module.name]:
                    source = ("net", net)
                else:
                    seen.add(net)
                    cell, name, _ = self.design.drivers[module.name][net]
                    base = kind(cell) or ""
                    pins = self.design.pin_bits[module.name][name]
                    if re.match(r"(BUF|HB|INV|CKINV)", base) and pins.get("A"):
                        net = pins["A"][0]
                    elif base.startswith("ICG") and pins.get("CLK"):
                        net = pins["CLK"][0]
                    else:
                        source = ("cell", f"{name} ({cell})")
            self.clocks[key] = source
        return self.clocks[key]

    def chain(self, module, bit, label):
        """Flops (path names), inversions, the output port bit of the chain that starts at bit, and
        the clock source of each flop."""
        flops, clocks, parity, visited, net = [], [], 0, set(), module.root(bit)
        while True:
            ends = self.step(module, net)
            if not ends:
                raise NetlistError(f"{label} ends after {len(flops)} flops in {module.name} at net {net}, "
                                   "which reaches no scan input or output port")
            if len(ends) > 1:
                where = ", ".join(f"{end[0]} {end[1]}" for end in ends[:4])
                raise NetlistError(f"{label} forks after {len(flops)} flops in {module.name}: {where}")
            end = ends[0]
            parity ^= end[2]
            if end[0] == "port":
                return flops, parity, end[1], clocks
            if end[0] == "flop":
                if end[1] in visited:
                    raise NetlistError(f"{label} loops back to {end[1]}")
                visited.add(end[1])
                flops.append(end[1])
                clock_pin = self.design.pin_bits[module.name][end[1]].get("CLK", [])
                clocks.append(self.clock_root(module, clock_pin[0]) if clock_pin else ("cell", f"{end[1]} (no clock)"))
                parity ^= 1
                outputs = self.design.pin_bits[module.name][end[1]].get("QN", [])
                if not outputs:
                    raise NetlistError(f"{label} stops at {end[1]}, whose QN is not connected")
                net = outputs[0]
                continue
            _, name, _, cell, pin, index = end
            child = self.design.modules[cell]
            port_bit = child.bits(pin)[index]
            key = (cell, port_bit)
            if key not in self.inside:
                self.inside[key] = self.chain(child, port_bit, f"{label} in {cell}")
            inner, inner_parity, out_bit, inner_clocks = self.inside[key]
            flops += [f"{name}/{flop}" for flop in inner]
            clocks += [self.outer_clock(module, name, child, clock) for clock in inner_clocks]
            parity ^= inner_parity
            out_port, _, out_index = out_bit.partition("[")
            out_bits = child.bits(out_port)
            connected = self.design.pin_bits[module.name][name].get(out_port)
            if not connected:
                raise NetlistError(f"{label} leaves {name} at {out_bit}, which is not connected")
            net = connected[out_bits.index(out_bit)]

    def outer_clock(self, module, name, child, clock):
        """A child's clock source as seen from the module that holds the child instance."""
        if clock[0] != "port":
            return (clock[0], f"{name}/{clock[1]}")
        port = clock[1].partition("[")[0]
        connected = self.design.pin_bits[module.name][name].get(port)
        if not connected:
            return ("cell", f"{name}/{clock[1]} (not connected)")
        return self.clock_root(module, connected[child.bits(port).index(clock[1])])

    def sequential(self, module_name, prefix=""):
        """Every sequential kit cell below the module, by path name, with its cell kind."""
        found = {}
        for cell, name, _ in self.design.modules[module_name].instances:
            if cell in self.design.modules:
                found.update(self.sequential(cell, f"{prefix}{name}/"))
            elif SEQUENTIAL.match(kind(cell) or ""):
                found[prefix + name] = kind(cell)
        return found

    def enable_reach(self, module_name, nets):
        """Scan and clock gate enables below the module that the given nets do not drive."""
        module = self.design.modules[module_name]
        driven, pending, missed = set(), list(nets), []
        children = defaultdict(set)
        while pending:
            net = pending.pop()
            if net in driven:
                continue
            driven.add(net)
            for cell, name, pin, index in self.design.loads[module_name].get(net, []):
                base = kind(cell) or ""
                if re.match(r"(BUF|HB)", base) and pin == "A":
                    pending.append(self.design.pin_bits[module_name][name]["Y"][0])
                elif cell in self.design.modules:
                    children[name].add(self.design.modules[cell].bits(pin)[index])
        for cell, name, pins in module.instances:
            if cell in self.design.modules:
                child = self.design.modules[cell]
                inner = self.enable_reach(cell, [child.root(bit) for bit in children.get(name, ())])
                missed += [f"{name}/{entry}" for entry in inner]
            elif re.match(r"(SDFH|ICG)", kind(cell) or "") and module.root(pins.get("SE", ["#x"])[0]) not in driven:
                missed.append(f"{name}.SE")
        return missed


def setup_files(design, top, chains, clocks, held, folder):
    module = design.modules[top]
    count = len(chains)
    longest = max(length for _, length, _ in chains)
    lines = [f"localparam integer CHAINS = {count};", f"localparam integer LONGEST = {longest};",
             "integer length [0:CHAINS-1];", "reg invert [0:CHAINS-1];", "initial begin"]
    for index, (_, length, parity) in enumerate(chains):
        lines.append(f"  length[{index}] = {length};")
        lines.append(f"  invert[{index}] = 1'b{parity};")
    lines.append("end")
    (folder / "scan_chains.vh").write_text("\n".join(lines) + "\n")

    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        width = len(module.bits(port))
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port in held:
            value = f"{width}'d{held[port]}"
        else:
            value = f"{width}'d0"
        connections.append(f"  .{port} ({value})")
    text = f"{top} dut (\n" + ",\n".join(connections) + "\n);\n"
    (folder / "scan_dut.vh").write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the bench's setup files")
    parser.add_argument("--clock", action="append", default=[], help="clock port (default: inputs named clk*)")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        for path in arguments.netlists:
            if not Path(path).is_file():
                raise NetlistError(f"{path} does not exist")
        design = Design(arguments.netlists)
        top = design.top()
        module = design.modules[top]
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in module.direction:
                raise NetlistError(f"{top} has no {port} port")
        if len(module.bits("scan_in")) != len(module.bits("scan_out")):
            raise NetlistError(f"{top} has {len(module.bits('scan_in'))} scan inputs and {len(module.bits('scan_out'))} outputs")

        clocks = arguments.clock or [port for port in module.ports
                                     if module.direction.get(port) == "input" and port.startswith("clk")]
        if not clocks:
            raise NetlistError(f"{top} has no clock port")

        tracer = Tracer(design)
        chains, failures, on_chain = [], [], set()
        for index, bit in enumerate(reversed(module.bits("scan_in"))):
            label = f"chain {index}"
            try:
                flops, parity, end, flop_clocks = tracer.chain(module, bit, label)
            except NetlistError as error:
                failures.append(str(error))
                chains.append((label, 0, 0))
                continue
            expected = f"scan_out[{index}]"
            if end != expected:
                failures.append(f"{label} ends at {end}, not at {expected}")
            if not flops:
                failures.append(f"{label} holds no flop")
            twice = on_chain.intersection(flops)
            if twice:
                failures.append(f"{label} shares {len(twice)} flops with another chain, such as {sorted(twice)[0]}")
            on_chain.update(flops)
            chains.append((label, len(flops), parity))

            # A chain must stay within one clock domain. The shift bench drives every clock from
            # one source, so only this check can see a chain that mixes them.
            sources = defaultdict(list)
            for flop, source in zip(flops, flop_clocks):
                sources[source[1]].append(flop)
            domain = ", ".join(f"{name} ({len(members)} flops)" for name, members in sorted(sources.items()))
            if len(sources) > 1:
                failures.append(f"{label} mixes clocks: {domain}")
            for name, members in sorted(sources.items()):
                if name not in clocks:
                    failures.append(f"{label} has {len(members)} flops clocked from {name}, not from a clock "
                                    f"port, such as {members[0]}")
            if len(sources) == 1:
                domain = next(iter(sources))
            print(f"{label}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}, clock {domain or '-'}, "
                  f"{flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")

        sequential = tracer.sequential(top)
        off = sorted(name for name, base in sequential.items() if base.startswith("SDF") and name not in on_chain)
        synchronizers = sorted(name for name, base in sequential.items() if base.startswith("DFFASR"))
        plain = sorted(name for name, base in sequential.items()
                       if not re.match(r"(SDF|ICG|DFFASR)", base))
        scan_total = sum(1 for base in sequential.values() if base.startswith("SDF"))
        print(f"scan flops: {scan_total}, on chains: {len(on_chain)}, off chains: {len(off)}")
        print(f"flops with an asynchronous clear (reset synchronizers, off chains): {len(synchronizers)}")
        if off:
            failures.append(f"{len(off)} scan flops are on no chain, such as {', '.join(off[:3])}")
        if plain:
            failures.append(f"{len(plain)} flops or latches have no scan input, such as {', '.join(plain[:3])}")

        enable = [module.root(bit) for bit in module.bits("scan_en")]
        missed = tracer.enable_reach(top, enable)
        if missed:
            failures.append(f"{len(missed)} scan or clock gate enables are not driven by scan_en, such as {', '.join(missed[:3])}")

        # The chains that could be traced are shifted even when others failed.
        if any(length for _, length, _ in chains):
            folder = Path(arguments.out)
            folder.mkdir(parents=True, exist_ok=True)
            held = {"scan_en": 1}
            if "test_mode" in module.direction:
                held["test_mode"] = 1
            for entry in arguments.hold:
                port, _, value = entry.partition("=")
                if port not in module.direction or not value.isdigit():
                    raise NetlistError(f"--hold {entry}: no such input, or no value")
                held[port] = int(value)
            setup_files(design, top, chains, clocks, held, folder)
            print(f"{top}: {len(chains)} chains to shift, clocks {', '.join(clocks)}, held {held}")

        for failure in failures:
            print(f"error: {failure}")
        return 1 if failures else 0
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
