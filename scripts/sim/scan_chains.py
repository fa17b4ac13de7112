#!/usr/bin/env python3
"""Trace every scan chain of a gate netlist from scan_out back to scan_in."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")
DIRECTIONS = ("input", "output", "inout")
NON_INVERTING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class ChainError(Exception):
    pass


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    # A connection expression as a list of bit names, most significant first
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            return [f"const:{value}"] * int(width)
        name = name_of(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return bit_names(name, (msb, lsb))
        return bit_names(name, module.widths.get(name))

    def declaration(self, module, direction):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.range()
        while True:
            name = name_of(self.take())
            module.widths[name] = width
            if direction in DIRECTIONS:
                for bit in bit_names(name, width):
                    module.ports[bit] = direction
            if self.peek() == ",":
                self.take(",")
                if self.peek() in DIRECTIONS:
                    return
                continue
            return

    def ansi_header(self, module):
        direction = None
        self.take("(")
        while self.peek() != ")":
            token = self.peek()
            if token in DIRECTIONS:
                direction = self.take()
                self.declaration(module, direction)
            else:
                self.take()
        self.take(")")

    def module(self, models_only):
        module = Module(name_of(self.take()))
        if self.peek() == "#":
            self.take("#")
            self.skip_parenthesized()
        if self.peek() == "(":
            if self.peek(1) in DIRECTIONS:
                self.ansi_header(module)
            else:
                self.skip_parenthesized()
        self.take(";")
        statement_start = True
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token == "specify":
                self.skip_to("endspecify")
                statement_start = True
                continue
            if statement_start and token in DIRECTIONS:
                self.declaration(module, token)
                self.take(";")
                continue
            if models_only:
                statement_start = token in (";", "begin", "end")
                continue
            if token == "wire":
                self.declaration(module, token)
                self.take(";")
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns += list(zip(target, source))
            else:
                self.instance(module, name_of(token))

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_parenthesized()
        name = name_of(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = name_of(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_parenthesized(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def modules(self, models_only=False):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                module = self.module(models_only)
                found[module.name] = module
            elif token == "primitive":
                self.skip_to("endprimitive")
        return found


def bit_names(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Design:
    def __init__(self, netlists, models):
        self.cells = {}
        for path in models:
            self.cells.update(Parser(tokens_of(path)).modules(models_only=True))
        self.modules = {}
        for path in netlists:
            self.modules.update(Parser(tokens_of(path)).modules())
        self.drivers = {}
        self.pin_bits = {}
        for module in self.modules.values():
            self.index(module)
        self.port_memo = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        if cell in self.cells:
            return self.cells[cell].ports.get(pin)
        raise ChainError(f"no model for cell {cell}")

    # Bit names of a pin of a hierarchical instance, most significant first
    def bits_of_pin(self, cell, pin):
        widths = self.modules[cell].widths
        return bit_names(pin, widths.get(pin))

    def index(self, module):
        drivers = {}
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                if cell in self.modules:
                    pin_bits = self.bits_of_pin(cell, pin)
                    if len(pin_bits) != len(nets):
                        raise ChainError(f"{module.name}: {name}.{pin} has {len(nets)} bits for {len(pin_bits)}")
                else:
                    pin_bits = [pin]
                for pin_bit, net in zip(pin_bits, nets):
                    if self.direction(cell, pin_bit) == "output":
                        if net in drivers:
                            raise ChainError(f"{module.name}: net {net} has two drivers")
                        drivers[net] = (cell, name, pin_bit, pins)
        for target, source in module.assigns:
            drivers[target] = ("assign", source, None, None)
        self.drivers[module.name] = drivers

    def flop_count(self, module_name):
        total = 0
        other = 0
        for cell, _, _ in self.modules[module_name].instances:
            if cell in self.modules:
                scan, plain = self.flop_count(cell)
                total += scan
                other += plain
            elif SEQUENTIAL.match(cell):
                if cell.startswith("SDF"):
                    total += 1
                else:
                    other += 1
        return total, other

    # Walks back from a net to a port of the module, listing the scan flops passed
    def trace(self, module_name, net, prefix):
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        flops = []
        inversions = 0
        steps = 0
        while True:
            steps += 1
            if steps > 10 * len(module.instances) + 10:
                raise ChainError(f"{module_name}: the chain loops at net {net}")
            if net.startswith("const:"):
                raise ChainError(f"{prefix or module_name}: the chain reaches a constant")
            if module.ports.get(net) == "input":
                return net, flops, inversions
            if net not in drivers:
                raise ChainError(f"{prefix or module_name}: net {net} has no driver")
            cell, name, pin, pins = drivers[net]
            path = prefix + name
            if cell == "assign":
                net = name
            elif cell in self.modules:
                port, inner_flops, inner_inversions = self.port_trace(cell, pin)
                flops += [path + "/" + flop for flop in inner_flops]
                inversions += inner_inversions
                port_name = port.split("[")[0]
                port_bits = self.bits_of_pin(cell, port_name)
                net = pins[port_name][port_bits.index(port)]
            elif "SI" in pins and "SE" in pins:
                flops.append(path)
                inversions += pin == "QN"
                net = pins["SI"][0]
            elif len(pins) == 2 and NON_INVERTING.match(cell):
                net = next(nets[0] for input_pin, nets in pins.items() if input_pin != pin)
            elif len(pins) == 2 and INVERTING.match(cell):
                inversions += 1
                net = next(nets[0] for input_pin, nets in pins.items() if input_pin != pin)
            else:
                raise ChainError(f"{path} ({cell}) drives the chain at net {net}, and it is neither a scan flop nor a buffer")

    def port_trace(self, module_name, port):
        key = (module_name, port)
        if key not in self.port_memo:
            self.port_memo[key] = self.trace(module_name, port, "")
        return self.port_memo[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell or macro model file")
    parser.add_argument("--include", required=True, help="SystemVerilog include written for the testbench")
    parser.add_argument("--listing", required=True, help="chain listing, one flop a line")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlists, arguments.model)
    except (ChainError, SyntaxError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1
    if arguments.top not in design.modules:
        print(f"SCAN TRACE FAIL: no module {arguments.top} in {' '.join(arguments.netlists)}")
        return 1
    top = design.modules[arguments.top]
    outputs = sorted((port for port in top.ports if port.startswith("scan_out[")), key=lambda p: int(p[9:-1]))
    if not outputs:
        print(f"SCAN TRACE FAIL: {arguments.top} has no scan_out port")
        return 1

    failures = 0
    chains = []
    seen = {}
    for chain, output in enumerate(outputs):
        try:
            start, flops, inversions = design.trace(arguments.top, output, "")
        except ChainError as error:
            print(f"chain {chain}: {error}")
            failures += 1
            chains.append(None)
            continue
        if start != f"scan_in[{chain}]":
            print(f"chain {chain}: {output} is reached from {start}, not scan_in[{chain}]")
            failures += 1
        flops.reverse()
        for flop in flops:
            seen[flop] = seen.get(flop, 0) + 1
        chains.append((start, flops, inversions))

    # Every scan flop on exactly one chain
    scan_flops, other_flops = design.flop_count(arguments.top)
    on_chains = sum(len(chain[1]) for chain in chains if chain)
    repeated = sum(1 for count in seen.values() if count > 1)
    print(f"{'chain':<6} {'from':<13} {'to':<13} {'flops':>6} {'inversions':>11}  scan_out")
    for chain, found in enumerate(chains):
        if found:
            start, flops, inversions = found
            polarity = "inverted" if inversions % 2 else "true"
            print(f"{chain:<6} {start:<13} {outputs[chain]:<13} {len(flops):>6} {inversions:>11}  {polarity}")
    print(f"scan flops in the netlist {scan_flops}, on chains {on_chains}, distinct {len(seen)}, "
          f"on two or more chains {repeated}, flops and latches without scan {other_flops}")
    if scan_flops != len(seen) or repeated:
        print(f"SCAN TRACE FAIL: {scan_flops - len(seen)} scan flops on no chain, {repeated} on more than one")
        failures += 1
    if other_flops:
        print(f"SCAN TRACE FAIL: {other_flops} flops or latches have no scan input")
        failures += 1

    with open(arguments.listing, "w") as listing:
        for chain, found in enumerate(chains):
            if found:
                for position, flop in enumerate(found[1], 1):
                    listing.write(f"{chain} {position} {flop}\n")

    # The testbench needs a length for every chain, so it is written only when each chain resolved.
    if all(chains):
        with open(arguments.include, "w") as include:
            include.write(f"// Written by scan_chains.py from {' '.join(arguments.netlists)}\n")
            include.write(f"localparam int CHAINS = {len(chains)};\n")
            include.write(f"localparam int MAX_LENGTH = {max(len(chain[1]) for chain in chains)};\n")
            polarities = "".join(str(chain[2] % 2) for chain in reversed(chains))
            include.write(f"localparam bit [CHAINS-1:0] INVERTED = {len(chains)}'b{polarities};\n")
            include.write("function automatic int chain_length(int chain);\n  case (chain)\n")
            for chain, found in enumerate(chains):
                include.write(f"    {chain}: return {len(found[1])};\n")
            include.write("  endcase\n  return 0;\nendfunction\n")
    print("SCAN TRACE PASS" if failures == 0 else "SCAN TRACE FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
