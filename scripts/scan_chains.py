#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
TYPES = {"wire", "reg", "logic", "signed"}


def statements(text):
    statement = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        if value == ";":
            yield statement
            statement = []
        elif value == "endmodule":
            yield statement
            yield [(kind, value)]
            statement = []
        else:
            statement.append((kind, value))
    if statement:
        yield statement


def output_pins(paths):
    outputs = {}
    for path in paths:
        with open(path) as model:
            text = model.read()
        module = None
        for statement in statements(text):
            if not statement:
                continue
            if statement[0][1] == "module":
                module = statement[1][1]
                outputs[module] = set()
            elif statement[0][1] == "endmodule":
                module = None
            if module is None:
                continue
            direction = None
            depth = 0
            for kind, value in statement:
                if value == "[":
                    depth += 1
                elif value == "]":
                    depth -= 1
                elif depth:
                    continue
                elif value in ("input", "output", "inout"):
                    direction = value
                elif value == ")":
                    direction = None
                elif kind in ("name", "escaped") and value not in TYPES and direction == "output":
                    outputs[module].add(value)
    return outputs


class Netlist:

    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        self.module = None
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        for statement in statements(text):
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                if self.module is not None:
                    raise SyntaxError("the netlist holds more than one module")
                self.module = statement[1][1]
            elif head == "endmodule":
                continue
            elif head in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif head == "assign":
                target, index = self.expression(statement, 1)
                source, _ = self.expression(statement, index + 1)
                self.assigns += zip(target, source)
            else:
                self.instance(statement)

    def declare(self, statement):
        index = 1
        bits = None
        if statement[index][1] == "[":
            msb, lsb = int(statement[index + 1][1]), int(statement[index + 3][1])
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
            index += 5
        for kind, value in statement[index:]:
            if kind in ("name", "escaped") and value not in TYPES:
                if bits is not None:
                    self.ranges[value] = bits
                if statement[0][1] != "wire":
                    self.ports[value] = statement[0][1]

    def bits(self, name):
        if name in self.ranges:
            return [f"{name}[{bit}]" for bit in self.ranges[name]]
        return [name]

    def expression(self, statement, index):
        kind, value = statement[index]
        if value == "{":
            bits = []
            index += 1
            while statement[index][1] != "}":
                part, index = self.expression(statement, index)
                bits += part
                if statement[index][1] == ",":
                    index += 1
            return bits, index + 1
        if kind == "constant":
            width = value.split("'")[0]
            return [f"constant {value}"] * (int(width) if width else 1), index + 1
        if kind in ("name", "escaped"):
            if index + 1 < len(statement) and statement[index + 1][1] == "[":
                if statement[index + 3][1] == "]":
                    return [f"{value}[{statement[index + 2][1]}]"], index + 4
                msb, lsb = int(statement[index + 2][1]), int(statement[index + 4][1])
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)], index + 6
            return self.bits(value), index + 1
        raise SyntaxError(f"unexpected {value!r} in an expression")

    def instance(self, statement):
        cell, name = statement[0][1], statement[1][1]
        if name == "#":
            raise SyntaxError(f"parameters on an instance of {cell}")
        pins = {}
        index = 3
        while index < len(statement) and statement[index][1] == ".":
            pin = statement[index + 1][1]
            if statement[index + 3][1] == ")":
                pins[pin] = []
                index += 4
            else:
                pins[pin], index = self.expression(statement, index + 3)
                index += 1
            if statement[index][1] == ",":
                index += 1
        self.instances[name] = (cell, pins)


class Tracer:

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits(port):
                    self.drivers.setdefault(bit, []).append(("port", bit, None))
        for target, source in netlist.assigns:
            self.drivers.setdefault(target, []).append(("assign", source, None))
        for name, (cell, pins) in netlist.instances.items():
            for pin in outputs.get(cell, ()):
                for bit in pins.get(pin, []):
                    self.drivers.setdefault(bit, []).append(("cell", name, pin))

    def describe(self, driver):
        kind, name, pin = driver
        if kind == "cell":
            return f"{self.netlist.instances[name][0]} {name} ({pin})"
        if kind == "assign":
            return f"assign from {name}"
        return f"port {name}"

    def step(self, driver, start):
        """What one driver adds to the chain, the net before it, or why the chain cannot pass it."""
        kind, name, pin = driver
        if kind == "assign":
            if name.startswith("constant "):
                return None, None, f"is tied to {name.split()[1]}"
            return "assign", name, None
        if kind == "port":
            if name == start:
                return "start", None, None
            return None, None, f"starts at {name}, not {start}"
        cell, pins = self.netlist.instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            return "flop", (pins.get("SI") or [f"unconnected SI of {name}"])[0], None
        if BUFFER.match(cell):
            return "buffer", (pins.get("A") or [f"unconnected A of {name}"])[0], None
        if INVERTER.match(cell):
            return "inverter", (pins.get("A") or [f"unconnected A of {name}"])[0], None
        return None, None, f"passes through {cell} {name} ({pin})"

    def follow(self, net, start, seen, faults):
        """Steps from scan_out back to start. Where a net has several drivers, the fault is noted and
        the driver that leads to start is followed."""
        steps = []
        while True:
            if net in seen:
                return None, f"loops at net {net}"
            seen.add(net)
            found = self.drivers.get(net, [])
            if not found:
                return None, f"has no driver on net {net}"
            if len(found) > 1:
                faults.append(f"net {net} has {len(found)} drivers: "
                              + ", ".join(self.describe(driver) for driver in found))
            reasons = []
            for driver in found:
                kind, before, reason = self.step(driver, start)
                if kind is None:
                    reasons.append(reason)
                    continue
                if kind == "start":
                    return steps, None
                if len(found) == 1:
                    steps.append((kind, driver))
                    net = before
                    break
                rest, reason = self.follow(before, start, set(seen), faults)
                if rest is not None:
                    return steps + [(kind, driver)] + rest, None
                reasons.append(reason)
            else:
                return None, "; ".join(reasons)

    def trace(self, chain):
        faults = []
        steps, reason = self.follow(f"scan_out[{chain}]", f"scan_in[{chain}]", set(), faults)
        if steps is not None:
            steps.reverse()
        return steps, reason, list(dict.fromkeys(faults))


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a gate-level wmu netlist")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--physical", required=True)
    parser.add_argument("--chains", type=int)
    arguments = parser.parse_args()

    outputs = output_pins(arguments.models)
    netlist = Netlist(arguments.netlist)
    failed = False

    # Cells without a model are given an empty one when no instance has a connection (taps, fillers,
    # decaps); any other leaves the build to fail on the missing module.
    physical = set()
    missing = set()
    for cell, pins in netlist.instances.values():
        if cell not in outputs:
            (missing if any(pins.values()) else physical).add(cell)
    with open(arguments.physical, "w") as models:
        for cell in sorted(physical - missing):
            models.write(f"module {cell};\nendmodule\n\n")
    for cell in sorted(missing):
        print(f"no model for {cell}, which has connections")
        failed = True

    chains = len(netlist.ranges.get("scan_out", []))
    if chains == 0:
        print("the netlist has no scan_out port")
        sys.exit(1)
    if arguments.chains is not None and chains != arguments.chains:
        print(f"the netlist has {chains} scan outputs, the flow {arguments.chains} chains")
        failed = True

    tracer = Tracer(netlist, outputs)
    lengths, inverters, traced, faulty = [], [], [], []
    owner = {}
    for chain in range(chains):
        steps, reason, faults = tracer.trace(chain)
        for fault in faults:
            print(f"chain {chain:2d}: {fault}")
        if steps is None:
            print(f"chain {chain:2d}: cannot be traced, it {reason}")
            lengths.append(0)
            inverters.append(0)
            traced.append(0)
            faulty.append(1)
            failed = True
            continue
        flops = [driver[1] for kind, driver in steps if kind == "flop"]
        count = sum(1 for kind, driver in steps if kind == "inverter")
        buffers = sum(1 for kind, driver in steps if kind == "buffer")
        print(f"chain {chain:2d}: {len(flops)} flops, {count} inverters, {buffers} buffers")
        for flop in flops:
            if flop in owner:
                faults.append(f"{flop} is also in chain {owner[flop]}")
                print(f"chain {chain:2d}: {faults[-1]}")
            owner[flop] = chain
        lengths.append(len(flops))
        inverters.append(count)
        traced.append(1)
        faulty.append(1 if faults else 0)
        failed |= bool(faults)

    scan_flops = [name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    outside = [name for name in scan_flops if name not in owner]
    print(f"scan flops: {len(scan_flops)}, {len(owner)} in chains")
    for name in outside[:10]:
        print(f"scan flop {name} is in no chain")
    failed |= bool(outside)

    def values(items):
        return "'{" + ", ".join(str(item) for item in items) + "}"
    with open(arguments.include, "w") as include:
        include.write(f"// written by scripts/scan_chains.py from {arguments.netlist}\n")
        include.write(f"localparam int CHAINS = {chains};\n")
        include.write(f"localparam int LONGEST = {max(lengths)};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = {values(lengths)};\n")
        include.write(f"localparam int CHAIN_INVERTERS [CHAINS] = {values(inverters)};\n")
        include.write(f"localparam bit CHAIN_TRACED [CHAINS] = {values(traced)};\n")
        include.write(f"localparam bit CHAIN_FAULT [CHAINS] = {values(faulty)};\n")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
