#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 8

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
BUFFER = re.compile(r"__(clk)?(buf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|dlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"__(clk)?(inv|invlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"__s(e)?df\w*_\d+$")
LATCH = re.compile(r"__dl(x|r)\w*_\d+$")
AND_GATE = re.compile(r"__and2_\d+$")
# and2b: X = !A_N & B. Repair remaps an AND of data with an inverted scan_mode into one.
AND_GATE_INVERTED_A = re.compile(r"__and2b_\d+$")
# Repair also remaps the AND with scan_mode into a nand2 and an inverter.
NAND_GATE = re.compile(r"__nand2_\d+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[(){},;.\[\]:]|\S")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(3)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = net_name(name.strip())
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[net_name(left)] = net_name(right)

    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            nets = [net_name(item.strip()) for item in expression.strip().strip("{}").split(",") if item.strip()]
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        instances[net_name(name)] = (cell, pins)
    return ports, aliases, instances


class Netlist:
    def __init__(self, path):
        self.ports, aliases, self.instances = parse_netlist(path)
        self.sinks = defaultdict(list)
        self.drivers = {}
        self.port_of_net = defaultdict(list)

        def resolve(net):
            while net in aliases:
                net = aliases[net]
            return net

        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = resolve(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.port_of_net[resolve(port)].append(port)
        self.resolve = resolve

    def cell(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    # scan sinks of a net, through buffers and inverters: (kind, name, inverted)
    def scan_sinks(self, net, inverted=False, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = [("port", port, inverted) for port in self.port_of_net.get(net, []) if port.startswith("scan_out[")]
        for name, pin in self.sinks.get(net, []):
            cell = self.cell(name)
            if pin == "SCD" and SCAN_FLOP.search(cell):
                found.append(("flop", name, inverted))
            elif pin == "D" and LATCH.search(cell):
                found.append(("latch", name, inverted))
            elif pin == "A" and BUFFER.search(cell):
                found += self.scan_sinks(self.pin_net(name, "X"), inverted, seen)
            elif pin == "A" and INVERTER.search(cell):
                found += self.scan_sinks(self.pin_net(name, "Y"), not inverted, seen)
            elif pin in ("A", "B") and AND_GATE.search(cell) and self.opened_by_scan(name, "B" if pin == "A" else "A"):
                found += self.scan_sinks(self.pin_net(name, "X"), inverted, seen)
            elif pin == "B" and AND_GATE_INVERTED_A.search(cell) and self.opened_by_scan(name, "A_N", True):
                found += self.scan_sinks(self.pin_net(name, "X"), inverted, seen)
            elif pin in ("A", "B") and NAND_GATE.search(cell) and self.opened_by_scan(name, "B" if pin == "A" else "A"):
                found += self.scan_sinks(self.pin_net(name, "Y"), not inverted, seen)
        return found

    # an AND or NAND gate that scan_mode or scan_en holds open during shift, such as one that keeps scan_out low in func
    # (an and2b gate's A_N pin is open when its source is inverted)
    def opened_by_scan(self, name, other_pin, active_low=False):
        source, inverted = self.source_port(self.pin_net(name, other_pin))
        return source in ("scan_mode", "scan_en") and inverted == active_low

    # port that drives a net through buffers and inverters, with its polarity
    def source_port(self, net):
        inverted = False
        for _ in range(100):
            if net in self.ports and self.ports[net] == "input":
                return net, inverted
            if net not in self.drivers:
                return None, inverted
            name, pin = self.drivers[net]
            cell = self.cell(name)
            if BUFFER.search(cell):
                net = self.pin_net(name, "A")
            elif INVERTER.search(cell):
                net = self.pin_net(name, "A")
                inverted = not inverted
            else:
                return f"{name}/{pin}", inverted
        return None, inverted


def trace(netlist, chain, failures):
    start = f"scan_in[{chain}]"
    if start not in netlist.ports:
        failures.append(f"no port {start}")
        return None
    net = netlist.resolve(start)
    inverted = False
    flops = []
    latches = []
    while True:
        sinks = netlist.scan_sinks(net, inverted)
        if len(sinks) != 1:
            where = flops[-1] if flops else start
            what = ", ".join(f"{kind} {name}" for kind, name, _ in sinks) or "nothing"
            failures.append(f"chain {chain}: after {len(flops)} flops ({where}) the chain reaches {what}")
            return None
        kind, name, inverted = sinks[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                failures.append(f"chain {chain}: scan_in[{chain}] reaches {name} after {len(flops)} flops")
                return None
            break
        if kind == "flop":
            flops.append(name)
            enable, enable_inverted = netlist.source_port(netlist.pin_net(name, "SCE"))
            if enable != "scan_en" or enable_inverted:
                failures.append(f"chain {chain}: SCE of {name} comes from {enable}")
        else:
            latches.append(name)
        output = "Q" if netlist.pin_net(name, "Q") else "Q_N"
        if output == "Q_N":
            inverted = not inverted
        net = netlist.pin_net(name, output)
        if net is None:
            failures.append(f"chain {chain}: {name} has no output connected")
            return None
    return flops, latches, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="file for the chain lengths, as plusargs of the testbench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    failures = []
    chain_ports = [port for port in netlist.ports if port.startswith("scan_in[")]
    if len(chain_ports) != CHAIN_COUNT:
        failures.append(f"{len(chain_ports)} scan_in ports, expected {CHAIN_COUNT}")

    lengths = []
    visited = set()
    for chain in range(len(chain_ports)):
        result = trace(netlist, chain, failures)
        if result is None:
            continue
        flops, latches, inverted = result
        visited.update(flops)
        lengths.append(len(flops))
        polarity = ", inverted" if inverted else ""
        print(f"chain {chain}: {len(flops)} flops, {len(latches)} lockup latches{polarity}")
        if inverted:
            failures.append(f"chain {chain} inverts its data")

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.search(cell)}
    print(f"{len(lengths)} chains, {len(visited)} of {len(scan_flops)} scan flops")
    if len(lengths) == CHAIN_COUNT and max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths spread from {min(lengths)} to {max(lengths)}")
    if len(lengths) == CHAIN_COUNT and visited != scan_flops:
        failures.append(f"{len(scan_flops - visited)} scan flops are on no chain")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            for chain, length in enumerate(lengths):
                plusargs.write(f"+chain_length_{chain}={length}\n")


if __name__ == "__main__":
    main()
