#!/usr/bin/env python3
import argparse
import random
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True

from gate_sim import (CHANNEL_NETLIST, ROOT, TOP_NETLIST, SimError, compile_bench, fail, need,
                      run_bench)

TOKEN = re.compile(r"\\(\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
# a lockup latch passes scan data from D to Q, half a cycle later
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
EXTRA_CYCLES = 256
CHANNELS = 4


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.cells = {}
        self.alias = {}
        self.loads = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, other = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif constant is not None:
            yield "const", constant
        elif word is not None:
            yield "name", word
        elif number is not None:
            yield "number", number
        else:
            yield "punct", other


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise SimError("netlist ends early")
        kind, value = self.items[self.at]
        if expected is not None and value != expected:
            raise SimError(f"netlist: expected '{expected}', found '{value}'")
        self.at += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # one connection as a list of bits, most significant first
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.at]
        self.at += 1
        if kind == "const":
            return [f"const:{value}"]
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise SimError(f"netlist: part select of {value} is not supported")
            self.take("]")
            return [f"{value}[{index}]"]
        return module.bits(value)

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise SimError(f"netlist: assign of {len(right)} bits to {len(left)}")
                for a, b in zip(left, right):
                    a, b = module.find(a), module.find(b)
                    if a != b:
                        module.alias[a] = b
            else:
                cell, name = word, self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


def read_netlist(path):
    parser = Parser(need(path).read_text())
    modules = {}
    try:
        while parser.peek() is not None:
            parser.take("module")
            module = parser.module()
            modules[module.name] = module
    except (SimError, ValueError) as error:
        raise SimError(f"{path} near token {parser.at}: {error}")
    for module in modules.values():
        module.cells = {name: (cell, pins) for cell, name, pins in module.instances}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    load = (cell, name, pin, position)
                    module.loads.setdefault(module.find(bit), []).append(load)
    return modules


def pin_net(module, pins, pin, position=0):
    bits = pins.get(pin, [])
    return module.find(bits[position]) if position < len(bits) else None


def reach(module, net):
    # the net and the nets behind its buffers and inverters, with their inversion
    found = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop()
        for cell, name, pin, position in module.loads.get(current, []):
            if LOCKUP.match(cell) and pin == "D":
                output = pin_net(module, module.cells[name][1], "Q")
            elif pin != "A" or not (BUFFER.match(cell) or INVERTER.match(cell)):
                continue
            else:
                output = pin_net(module, module.cells[name][1], "X" if BUFFER.match(cell) else "Y")
            if output is not None and output not in found:
                found[output] = found[current] ^ (1 if INVERTER.match(cell) else 0)
                queue.append(output)
    return found


def trace(module, start, end, channel_chains, label):
    # along SCD from net start to net end, as (flops, inversion, route, own flops)
    net, end = module.find(start), module.find(end)
    parity, flops, own, route, members, visited = 0, 0, 0, [], [], set()
    while True:
        found = reach(module, net)
        sinks = []
        for load_net, inversion in found.items():
            for cell, name, pin, position in module.loads.get(load_net, []):
                flop = pin == "SCD" and SCAN_FLOP.match(cell)
                if flop or cell == "sfc_channel" and pin == "scan_in":
                    sinks.append((cell, name, position, inversion))
        if end in found and not sinks:
            if own:
                route.append(f"{own} own flops")
            return flops, parity ^ found[end], route, members
        if end in found:
            raise SimError(f"{label}: the scan output also feeds a scan input, at net {net}")
        if len(sinks) != 1:
            what = f"branches to {len(sinks)} scan inputs" if sinks else "stops"
            raise SimError(f"{label}: chain {what} after {flops} flops, at net {net}")
        cell, name, position, inversion = sinks[0]
        if (name, position) in visited:
            raise SimError(f"{label}: chain loops at {name}")
        visited.add((name, position))
        parity ^= inversion
        pins = module.cells[name][1]
        if cell != "sfc_channel":
            members.append(name)
            flops += 1
            own += 1
            net = pin_net(module, pins, "Q")
            if net is None:
                raise SimError(f"{label}: {name} has no Q net")
            continue

        # through a channel chain, buses are listed most significant bit first
        chain = len(pins["scan_in"]) - 1 - position
        if chain not in channel_chains:
            raise SimError(f"{label}: {name} scan_in[{chain}] has no traced channel chain")
        length, inverted = channel_chains[chain][:2]
        if own:
            route.append(f"{own} own flops")
        route.append(f"{length} {name} chain {chain}")
        flops += length
        own = 0
        parity ^= inverted
        net = pin_net(module, pins, "scan_out", len(pins["scan_out"]) - 1 - chain)
        if net is None:
            raise SimError(f"{label}: {name} scan_out[{chain}] is unconnected")


def port_chains(module):
    count = len(module.bits("scan_in"))
    if count != len(module.bits("scan_out")):
        raise SimError(f"{module.name}: scan_in and scan_out differ in width")
    return count


def trace_level(level, channel_path, top_path):
    # traced chains by number, and a message for each broken link
    channel = read_netlist(channel_path).get("sfc_channel")
    if channel is None:
        raise SimError(f"{channel_path} holds no module sfc_channel")
    chains, errors = {}, []
    for chain in range(port_chains(channel)):
        try:
            chains[chain] = trace(channel, f"scan_in[{chain}]", f"scan_out[{chain}]", {},
                                  f"sfc_channel chain {chain}")
        except SimError as error:
            errors.append(str(error))
    if level == "sfc_channel":
        return chains, errors

    top = read_netlist(top_path).get("ramus_sfc")
    if top is None:
        raise SimError(f"{top_path} holds no module ramus_sfc")
    channel_chains, chains = chains, {}
    for chain in range(port_chains(top)):
        label = f"ramus_sfc chain {chain}"
        expected = f"u_channel{chain // CHANNELS} chain {chain % CHANNELS}"
        try:
            traced = trace(top, f"scan_in[{chain}]", f"scan_out[{chain}]", channel_chains, label)
        except SimError as error:
            errors.append(str(error))
            continue
        if not any(part.endswith(expected) for part in traced[2]):
            errors.append(f"{label} does not pass {expected}: {', '.join(traced[2])}")
            continue
        chains[chain] = traced
    return chains, errors


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("level", choices=["sfc_channel", "ramus_sfc"])
    parser.add_argument("--channel", default=CHANNEL_NETLIST, help="sfc_channel netlist")
    parser.add_argument("--top", default=TOP_NETLIST, help="ramus_sfc netlist")
    parser.add_argument("--out", help="work folder (default build/sim/LEVEL/scan)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out) if args.out else ROOT / "build/sim" / args.level / "scan"
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    try:
        chains, errors = trace_level(args.level, args.channel, args.top)
    except SimError as error:
        print(f"FAIL trace {error}")
        return 1
    for chain, (length, inverted, route, _) in sorted(chains.items()):
        detail = ", ".join(route) if len(route) > 1 else "own flops"
        print(f"chain {chain}: {length} flops{', inverted' if inverted else ''} ({detail})")
    for error in errors:
        print(f"FAIL trace {error}")
    if errors:
        print(f"{args.level} scan shift: {len(errors)} broken links, no simulation run")
        return 1
    netlists = [args.channel] + ([args.top] if args.level == "ramus_sfc" else [])

    # pattern and bench
    count = len(chains)
    cycles = max(chain[0] for chain in chains.values()) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(count) for _ in range(cycles)]
    pattern_file = out / "pattern.mem"
    pattern_file.write_text("".join(f"{word:0{count}b}\n" for word in pattern))
    result_file = out / "scan_out.txt"
    result_file.unlink(missing_ok=True)
    try:
        image = compile_bench(ROOT / "tb/gate/scan_tb.sv", netlists, "scan_tb", out,
                              defines=["TOP_RAMUS"] if args.level == "ramus_sfc" else [],
                              parameters=[f"CHAINS={count}", f"CYCLES={cycles}"])
        run_bench(image, out, [f"pattern={pattern_file}", f"result={result_file}"])
        lines = need(result_file).read_text().split()
    except SimError as error:
        print(f"FAIL simulation {error}")
        return 1
    if len(lines) != cycles or any(len(line) != count for line in lines):
        print(f"FAIL simulation {result_file} has {len(lines)} lines, not {cycles} of {count} bits")
        return 1

    # scan_out in cycle m is scan_in of cycle m - length
    failures = 0
    for chain, (length, inverted, _, _) in sorted(chains.items()):
        bit = count - 1 - chain
        bad = []
        for cycle in range(length, cycles):
            expected = str(((pattern[cycle - length] >> chain) & 1) ^ inverted)
            if lines[cycle][bit] != expected:
                bad.append((cycle, expected, lines[cycle][bit]))
        if bad:
            failures += 1
            cycle, expected, seen = bad[0]
            print(f"FAIL chain {chain} length {length}: {len(bad)} of {cycles - length} bits "
                  f"wrong, first in cycle {cycle} (expected {expected}, seen {seen})")
        else:
            print(f"PASS chain {chain} length {length}: {cycles - length} bits")
    print(f"{args.level} scan shift: {count - failures} passed, {failures} failed "
          f"({time.time() - start:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SimError as error:
        fail(error)
