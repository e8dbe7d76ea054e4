#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write what the shift test needs."""

import argparse
import glob
import os
import re
import sys

SCAN_CHAINS = 16
CLOCK_CHAINS = {"core_clk": 15, "reg_clk": 1}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")
NAME = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
CONSTANT = re.compile(r"\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+")
BIT = re.compile(r"(.+)\[(\d+)\]")


def fail(text):
    print(f"scan chains: {text}")
    sys.exit(1)


def plain(name):
    """Escaped identifiers lose their backslash, so that both spellings match."""
    return name[1:] if name.startswith("\\") else name


def output_pins(model_files):
    """Output pins of every cell, from the simulation models."""
    outputs = {}
    for path in model_files:
        module = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*module\s+(\S+?)\s*[(;#]", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^]]*\]\s*)?([^;)]*)", line)
                if module and found:
                    for pin in found.group(1).split(","):
                        if pin.strip():
                            outputs[module].add(pin.strip())
    return outputs


class Netlist:
    def __init__(self, path):
        with open(path) as text:
            self.tokens = TOKEN.findall(text.read())
        self.inputs = []
        self.outputs = []
        self.ports = []
        self.vectors = {}
        self.escaped_bits = set()
        self.instances = {}
        self.aliases = []
        self.parse()
        del self.tokens

    def parse(self):
        tokens = self.tokens
        index = 0
        count = len(tokens)
        modules = 0
        while index < count:
            word = tokens[index]
            if word == "module":
                modules += 1
                if modules > 1:
                    fail("the netlist holds more than one module; it must be flat")
                while tokens[index] != ";":
                    if tokens[index] in ("input", "output", "inout"):
                        fail("ports declared in the module header are not read")
                    index += 1
                index += 1
            elif word in ("input", "output", "inout", "wire"):
                index += 1
                if word != "wire" and tokens[index] == "wire":
                    index += 1
                span = None
                if tokens[index] == "[":
                    span, index = self.read_range(index)
                names = []
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        if not NAME.fullmatch(tokens[index]) or tokens[index] in ("reg", "logic", "signed", "tri"):
                            fail(f"cannot read the {word} declaration near {tokens[index]}")
                        names.append(plain(tokens[index]))
                    index += 1
                index += 1
                for name in names:
                    if span:
                        self.vectors[name] = span
                    if word != "wire":
                        self.declare(word, name, span)
            elif word == "assign":
                target, index = self.reference(index + 1)
                if tokens[index] != "=":
                    fail(f"assign to {target} is not a plain alias")
                source, index = self.reference(index + 1)
                if tokens[index] != ";":
                    fail(f"assign to {target} is not a plain alias")
                self.aliases.append((target, source))
                index += 1
            elif word == "endmodule":
                index += 1
            else:
                cell = word
                name = plain(tokens[index + 1])
                if tokens[index + 2] != "(":
                    fail(f"cannot read the statement at {cell} {name}")
                index += 3
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != "." or tokens[index + 2] != "(":
                        fail(f"positional connection in {name}")
                    pin = tokens[index + 1]
                    index += 3
                    nets = []
                    depth = 0
                    while True:
                        token = tokens[index]
                        if token in ("(", "{"):
                            depth += 1
                        elif token in (")", "}"):
                            if depth == 0:
                                break
                            depth -= 1
                        elif token != ",":
                            net, index = self.reference(index)
                            nets.append(net)
                            continue
                        index += 1
                    index += 1
                    pins[pin] = nets
                self.instances[name] = (cell, pins)
                if tokens[index + 1] != ";":
                    fail(f"cannot read the end of {name}")
                index += 2

        # An escaped name such as \cmd_data[3] is a net of its own, apart from
        # bit 3 of a vector cmd_data, but both read as cmd_data[3] here.
        for name in self.escaped_bits:
            found = BIT.fullmatch(name)
            if found and found.group(1) in self.vectors:
                fail(f"escaped net {name} and a bit of the vector {found.group(1)} share one name")

    def read_range(self, index):
        tokens = self.tokens
        if not (tokens[index + 1].isdigit() and tokens[index + 2] == ":" and tokens[index + 3].isdigit()
                and tokens[index + 4] == "]"):
            fail(f"cannot read the range near {' '.join(tokens[index - 1:index + 5])}")
        return (int(tokens[index + 1]), int(tokens[index + 3])), index + 5

    def reference(self, index):
        """One net: a scalar or escaped name, a bit of a vector, or a constant."""
        tokens = self.tokens
        word = tokens[index]
        if CONSTANT.fullmatch(word):
            return word, index + 1
        if not NAME.fullmatch(word):
            fail(f"cannot read the net at {' '.join(tokens[index - 2:index + 3])}")
        name = plain(word)
        if tokens[index + 1] == "[":
            if name not in self.vectors:
                fail(f"bit-select of {name}, which is not declared as a vector")
            if not (tokens[index + 2].isdigit() and tokens[index + 3] == "]"):
                fail(f"part-select or unreadable select of {name}")
            bit = int(tokens[index + 2])
            if not min(self.vectors[name]) <= bit <= max(self.vectors[name]):
                fail(f"bit {bit} is outside the vector {name}")
            return f"{name}[{bit}]", index + 4
        if name in self.vectors:
            fail(f"the vector {name} is connected whole; only single bits are read")
        if word.startswith("\\") and name.endswith("]"):
            self.escaped_bits.add(name)
        return name, index + 1

    def declare(self, direction, name, span):
        """Vector ports are expanded to their bits, named base[i]."""
        self.ports.append((direction, name, span))
        if span:
            bits = [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)]
        else:
            bits = [name]
        (self.inputs if direction == "input" else self.outputs).extend(bits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    model_files = []
    for pattern in args.models:
        model_files.extend(sorted(glob.glob(pattern)))
    outputs = output_pins(model_files)
    netlist = Netlist(args.netlist)
    print(f"netlist {args.netlist}: {len(netlist.instances)} instances, "
          f"{len(netlist.inputs)} input and {len(netlist.outputs)} output bits")

    # Nets joined by assigns
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for target, source in netlist.aliases:
        root[find(target)] = find(source)

    drivers = {}
    loads = {}
    missing = set()
    for name, (cell, pins) in netlist.instances.items():
        if cell not in outputs:
            missing.add(cell)
            continue
        for pin, nets in pins.items():
            for net in nets:
                net = find(net)
                if pin in outputs[cell]:
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    if missing:
        fail("no model for " + ", ".join(sorted(missing)))
    port_of = {}
    for port in netlist.outputs:
        port_of.setdefault(find(port), []).append(port)

    def kind(name):
        cell = netlist.instances[name][0]
        if cell.startswith("SDFH"):
            return "flop"
        if cell.startswith(("BUF", "HB")):
            return "buffer"
        if cell.startswith(("INV", "CKINV")):
            return "inverter"
        if cell.startswith("ICG"):
            return "gate"
        return "other"

    def out_net(name, pin):
        nets = netlist.instances[name][1].get(pin, [])
        return find(nets[0]) if nets else None

    # The scan targets reached from a net through buffers and inverters
    def scan_targets(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in port_of.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for name, pin in loads.get(net, []):
                what = kind(name)
                if what == "flop" and pin == "SI":
                    found.append(("flop", name, inverted))
                elif what in ("buffer", "inverter"):
                    following = out_net(name, "Y")
                    if following is not None:
                        stack.append((following, inverted ^ (what == "inverter")))
        return found

    # Source port of a clock or enable net, through buffers and clock gates.
    # The walk ends at a loop, not at a depth: repair_design leaves chains of
    # 64 buffers and more on scan_en.
    def source_port(net, through_gates):
        inverted = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in netlist.inputs:
                return net, inverted
            if net not in drivers:
                return None, inverted
            name, _pin = drivers[net]
            what = kind(name)
            if what == "buffer":
                net = find(netlist.instances[name][1]["A"][0])
            elif what == "inverter":
                net = find(netlist.instances[name][1]["A"][0])
                inverted ^= 1
            elif what == "gate" and through_gates:
                net = find(netlist.instances[name][1]["CLK"][0])
            else:
                return None, inverted
        return None, inverted

    flops = sorted(name for name in netlist.instances if kind(name) == "flop")
    problems = []
    for name, (cell, _pins) in sorted(netlist.instances.items()):
        if cell.startswith(("DFF", "DHL", "DLL", "SDFL")):
            problems.append(f"{name} is a {cell}, which no chain can hold")

    # Scan enable
    for name in flops + sorted(name for name in netlist.instances if kind(name) == "gate"):
        pins = netlist.instances[name][1]
        port, inverted = source_port(find(pins["SE"][0]), False) if "SE" in pins else (None, 0)
        if port != "scan_en" or inverted:
            problems.append(f"SE of {name} does not come from scan_en through buffers")

    # Chains
    on_chain = {}
    chains = []
    orders = []
    for number in range(SCAN_CHAINS):
        in_port = f"scan_in[{number}]"
        if in_port not in netlist.inputs:
            fail(f"no port {in_port}")
        net = find(in_port)
        inverted = 0
        members = []
        clocks = set()
        end = None
        while True:
            targets = scan_targets(net)
            if len(targets) != 1:
                where = members[-1] if members else in_port
                text = ", ".join(f"{what} {name}" for what, name, _ in targets) or "nothing"
                problems.append(f"chain {number}: after {where} the scan path reaches {text}")
                break
            what, name, polarity = targets[0]
            inverted ^= polarity
            if what == "port":
                end = name
                break
            if name in on_chain:
                problems.append(f"chain {number}: {name} is already on chain {on_chain[name]}")
                break
            on_chain[name] = number
            members.append(name)
            clock, clock_inverted = source_port(find(netlist.instances[name][1]["CLK"][0]), True)
            clocks.add(f"{clock}{' inverted' if clock_inverted else ''}" if clock else "no port")
            inverted ^= 1
            net = out_net(name, "QN")
            if net is None:
                problems.append(f"chain {number}: {name} has no QN net")
                break
        if end is not None and end != f"scan_out[{number}]":
            problems.append(f"chain {number}: scan_in[{number}] reaches {end}")
        if len(clocks) != 1:
            problems.append(f"chain {number}: flops on clocks {', '.join(sorted(clocks)) or 'none'}")
        chains.append((number, len(members), inverted, ",".join(sorted(clocks)), end))
        orders.append(members)

    unchained = [name for name in flops if name not in on_chain]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, e.g. {unchained[0]}")
    by_clock = {}
    for _number, _length, _inverted, clock, _end in chains:
        by_clock[clock] = by_clock.get(clock, 0) + 1
    if by_clock != CLOCK_CHAINS:
        problems.append(f"chains per clock {by_clock}, expected {CLOCK_CHAINS}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.tsv"), "w") as table:
        table.write("chain\tlength\tinverting\tclock\tend\n")
        for number, length, inverted, clock, end in chains:
            table.write(f"{number}\t{length}\t{inverted}\t{clock}\t{end}\n")
            print(f"chain {number:2d}: {length:5d} flops, {'inverting' if inverted else 'non-inverting'}, "
                  f"{clock}, ends at {end}")
    print(f"{len(on_chain)} of {len(flops)} scan flops on chains")

    with open(os.path.join(args.out, "members.tsv"), "w") as table:
        table.write("chain\tposition\tflop\n")
        for number, members in enumerate(orders):
            for position, name in enumerate(members):
                table.write(f"{number}\t{position}\t{name}\n")

    # Expected lengths and polarities for the testbench
    with open(os.path.join(args.out, "chains.hex"), "w") as table:
        for number, length, inverted, _clock, _end in chains:
            table.write(f"{inverted:x}{length:08x}\n")

    # Vector ports for the testbench around the netlist
    write_shim(netlist, os.path.join(args.out, "rse_ports.v"))

    if problems:
        for text in problems[:40]:
            print(f"scan chains: {text}")
        if len(problems) > 40:
            print(f"scan chains: {len(problems) - 40} more problems")
        sys.exit(1)


def write_shim(netlist, path):
    """Vector ports pass through; escaped bit ports are gathered into vectors."""
    buses = {}
    for direction, name, span in netlist.ports:
        found = None if span else re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = found.group(1) if found else name
        bit = int(found.group(2)) if found else None
        if base in buses:
            known_direction, _span, bits = buses[base]
            if bit is None or bit in bits or not bits or direction != known_direction:
                fail(f"port {base} is declared twice, in two forms or in two directions")
        entry = buses.setdefault(base, [direction, span, set()])
        if found:
            entry[2].add(bit)
    with open(path, "w") as text:
        text.write("// generated by scripts/scan_chains.py: vector ports around the netlist\n")
        text.write("module rse_ports (\n")
        declarations = []
        for base, (direction, span, bits) in buses.items():
            width = f" [{span[0]}:{span[1]}]" if span else f" [{max(bits)}:0]" if bits else ""
            declarations.append(f"  {direction} wire{width} {base}")
        text.write(",\n".join(declarations) + "\n);\n\n  rse u_netlist (\n")
        connections = []
        for base, (direction, span, bits) in buses.items():
            if bits:
                for bit in sorted(bits):
                    connections.append(f"    .\\{base}[{bit}] ({base}[{bit}])")
            else:
                connections.append(f"    .{base}({base})")
        text.write(",\n".join(connections) + "\n  );\n\nendmodule\n")


if __name__ == "__main__":
    main()
