#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist from scan_in[k] to scan_out[k]."""

import argparse
import os
import re
import sys

CORE_CHAINS = 11
FABRIC_CHAINS = 1

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

# Cells that pass their input unchanged, by the name stem after the library prefix
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|bufbuf)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"__(sdlclkp|dlclkp)_\d+$")
AND2 = re.compile(r"__and2_\d+$")


def pin_directions(paths):
    """Module name to {pin: direction} from Verilog models or black boxes."""
    directions = {}
    module = None
    for path in paths:
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
                if match:
                    module = directions.setdefault(match.group(1), {})
                    continue
                match = re.match(r"\s*(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*([\w\s,]+);", line)
                if match and module is not None:
                    for name in match.group(3).split(","):
                        module[name.strip()] = match.group(1)
    return directions


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        with open(path) as source:
            text = source.read()
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def skip_to(self, end):
        while self.next() != end:
            pass

    def declared_range(self):
        self.next()
        high = int(self.next())
        self.next()
        low = int(self.next())
        self.next()
        return high, low

    # One expression of a port connection or assignment, bit by bit with
    # the most significant first. Constants become '0', '1' or 'x'.
    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "").lower()
            if base == "b":
                bits = list(digits)
            elif base == "h":
                bits = list("".join(format(int(d, 16), "04b") if d not in "xz" else d * 4 for d in digits))
            else:
                bits = list(format(int(digits), "b"))
            width = int(width) if width else len(bits)
            bits = (["0"] * width + bits)[-width:]
            return ["=" + bit for bit in bits]
        net = self.name(token)
        if self.peek() == "[":
            high, low = self.select()
            step = -1 if high >= low else 1
            return ["%s[%d]" % (net, index) for index in range(high, low + step, step)]
        if net in self.widths:
            high, low = self.widths[net]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (net, index) for index in range(high, low + step, step)]
        return [net]

    def select(self):
        self.next()
        high = int(self.next())
        low = high
        if self.peek() == ":":
            self.next()
            low = int(self.next())
        self.next()
        return high, low

    def parse(self):
        while self.peek() is not None:
            token = self.next()
            if token == "module":
                self.skip_to(";")
            elif token in ("input", "output", "inout"):
                width = self.declared_range() if self.peek() == "[" else None
                while True:
                    name = self.name(self.next())
                    self.ports[name] = (token, width)
                    if width is not None:
                        self.widths[name] = width
                    if self.next() == ";":
                        break
            elif token in ("wire", "reg", "tri"):
                width = self.declared_range() if self.peek() == "[" else None
                while True:
                    name = self.name(self.next())
                    if width is not None:
                        self.widths[name] = width
                    if self.next() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.next()
                right = self.expression()
                self.next()
                self.assigns += list(zip(left, right))
            elif token == "endmodule":
                break
            else:
                cell = token
                instance = self.name(self.next())
                self.next()
                pins = {}
                while self.peek() != ")":
                    if self.next() == ",":
                        continue
                    pin = self.next()
                    self.next()
                    pins[pin] = [] if self.peek() == ")" else self.expression()
                    self.next()
                self.next()
                self.next()
                self.instances[instance] = (cell, pins)

    def port_bits(self, direction):
        bits = []
        for port, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width is None:
                bits.append(port)
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits += ["%s[%d]" % (port, index) for index in range(high, low + step, step)]
        return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the chain lengths as simulator plusargs")
    parser.add_argument("--members", help="write each chain's registers, scan input first")
    arguments = parser.parse_args()

    library = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
    directions = pin_directions([
        os.path.join(library, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd__blackbox.v"),
        os.path.join(library, "sky130_sram_macros", "verilog", "sky130_sram_2kbyte_1rw1r_32x512_8.v"),
        os.path.join(library, "sky130_sram_macros", "verilog", "sky130_sram_1kbyte_1rw1r_32x256_8.v"),
    ])
    netlist = Netlist(arguments.netlist)

    # Drivers and loads of every net
    drivers = {}
    loads = {}
    for bit in netlist.port_bits("input"):
        drivers.setdefault(bit, []).append(("port", bit))
    for bit in netlist.port_bits("output"):
        loads.setdefault(bit, []).append(("port", bit))
    for left, right in netlist.assigns:
        drivers.setdefault(left, []).append(("assign", right))
        loads.setdefault(right, []).append(("assign", left))
    unknown = set()
    for instance, (cell, pins) in netlist.instances.items():
        if cell not in directions:
            unknown.add(cell)
            continue
        for pin, bits in pins.items():
            table = drivers if directions[cell].get(pin) == "output" else loads
            for bit in bits:
                if not bit.startswith("="):
                    table.setdefault(bit, []).append((instance, pin))

    errors = []
    if unknown:
        errors.append("cells without a model: " + " ".join(sorted(unknown)))

    def cell_of(instance):
        return netlist.instances[instance][0]

    def pin_net(instance, pin):
        bits = netlist.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 and not bits[0].startswith("=") else None

    # Registers, and flops or latches that were never given a scan input
    def sequential(cell):
        pins = directions.get(cell, {})
        return bool({"CLK", "CLK_N", "GATE", "GATE_N"} & set(pins)) and not CLOCK_GATE.search(cell)

    registers = {name for name, (cell, _) in netlist.instances.items() if "SCD" in directions.get(cell, {})}
    plain_registers = sorted(name for name, (cell, _) in netlist.instances.items()
                             if sequential(cell) and "SCD" not in directions[cell])

    # Clock of a register, traced back through buffers, inverters and clock gates
    def clock_root(instance):
        net = pin_net(instance, "CLK") or pin_net(instance, "CLK_N")
        for _ in range(64):
            if net is None:
                return "none"
            sources = drivers.get(net, [])
            if len(sources) != 1:
                return "none"
            source, pin = sources[0]
            if source == "port":
                return re.sub(r"\[\d+\]$", "", pin)
            if source == "assign":
                net = pin
                continue
            cell = cell_of(source)
            if BUFFER.search(cell) or INVERTER.search(cell):
                net = pin_net(source, "A")
            elif CLOCK_GATE.search(cell):
                net = pin_net(source, "CLK")
            else:
                return "none"
        return "none"

    # Input port behind a net, through buffers
    def port_behind(net):
        for _ in range(64):
            sources = drivers.get(net, [])
            if len(sources) != 1:
                return None
            source, pin = sources[0]
            if source == "port":
                return pin
            if source == "assign":
                net = pin
            elif BUFFER.search(cell_of(source)):
                net = pin_net(source, "A")
            else:
                return None
        return None

    # Successors of a chain net: scan inputs and output ports reached
    # through buffers, and through the and2 with scan_mode that holds each
    # scan_out low in functional mode. Each net passed on the way must have
    # one driver.
    def successors(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(drivers.get(current, [])) != 1:
                errors.append("net %s has %d drivers" % (current, len(drivers.get(current, []))))
            for sink, pin in loads.get(current, []):
                if sink == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                elif sink == "assign":
                    pending.append(pin)
                elif pin == "SCD":
                    found.append((sink, pin))
                elif pin == "A" and BUFFER.search(cell_of(sink)):
                    output = pin_net(sink, "X")
                    if output:
                        pending.append(output)
                elif pin in ("A", "B") and AND2.search(cell_of(sink)):
                    other = pin_net(sink, "B" if pin == "A" else "A")
                    output = pin_net(sink, "X")
                    if output and other and port_behind(other) == "scan_mode":
                        pending.append(output)
        return found

    chains = []
    chained = set()
    for index in range(CORE_CHAINS + FABRIC_CHAINS):
        scan_in = "scan_in[%d]" % index
        scan_out = "scan_out[%d]" % index
        members = []
        net = scan_in
        problem = None
        if scan_in not in drivers or scan_out not in loads:
            problem = "no %s or %s port" % (scan_in, scan_out)
        while problem is None:
            found = successors(net)
            scan_inputs = [sink for sink, pin in found if pin == "SCD"]
            ports = [pin for sink, pin in found if sink == "port"]
            if ports and ports != [scan_out]:
                problem = "reaches port %s" % " ".join(ports)
            elif ports and not scan_inputs:
                break
            elif not found:
                problem = "ends at net %s" % net
            elif len(found) > 1:
                problem = "forks at net %s to %s" % (net, " ".join(sink if sink != "port" else pin for sink, pin in found))
            elif scan_inputs[0] in chained:
                problem = "re-enters register %s" % scan_inputs[0]
            else:
                register = scan_inputs[0]
                members.append(register)
                chained.add(register)
                net = pin_net(register, "Q")
                if net is None:
                    problem = "register %s has no Q net" % register
        clocks = sorted({clock_root(register) for register in members})
        expected = "clk" if index < CORE_CHAINS else "hclk"
        if problem is None and not members:
            problem = "has no registers"
        if problem is None and clocks != [expected]:
            problem = "clocked by %s, expected %s" % (" ".join(clocks), expected)
        chains.append((index, members, clocks, problem))

    # Report
    total = 0
    for index, members, clocks, problem in chains:
        total += len(members)
        status = "broken, " + problem if problem else "ok"
        print("chain %2d  length %5d  clock %-5s  %s" % (index, len(members), ",".join(clocks) or "-", status))
        if problem:
            errors.append("chain %d %s" % (index, problem))
    outside = sorted(registers - chained)
    print("total     length %5d  of %d scan registers, %d outside the chains, %d without scan"
          % (total, len(registers), len(outside), len(plain_registers)))
    if outside:
        errors.append("%d scan registers on no chain, for example %s" % (len(outside), " ".join(outside[:3])))
    if plain_registers:
        errors.append("%d registers without scan, for example %s" % (len(plain_registers), " ".join(plain_registers[:3])))

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            output.write(" ".join("+length%d=%d" % (index, len(members)) for index, members, _, _ in chains) + "\n")
    if arguments.members:
        with open(arguments.members, "w") as output:
            for index, members, _, _ in chains:
                output.write("%d %s\n" % (index, " ".join(members)))

    for error in dict.fromkeys(errors):
        print("error: " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
